Release 1.1 review findings in the base flow
=============================================

The 1.1 review left three findings on the layout flow: the worst setup path of 1.1 runs along a
chain of buffers on the BIST write data, the nets of ``test_mode`` and ``scan_en`` are buffered
only by the finish stage's ECO, and the core clock's skew of 0.680 ns was not studied. We traced
each in the 1.1 build (layout of ``26341cc``, its reports and logs read as they were released),
fixed the first two at placement and added reports for all three.

The new figures come from two builds of the flow as committed in ``7787ccb`` and ``5127c36``,
over the spare cells of ``5e83905``:

* the base flow without spare cells, run stage by stage with the Makefile's environment from a
  copy of ``flow/`` and ``constraints/`` in which only the line that places the spares was
  left out, so that it compares with 1.1 cell for cell;
* ``make route`` and ``make finish`` in a folder of our own with the flow as committed, spares
  included.

Synthesis was shared and not run again. Where a figure below is for one named path, it comes
from an ad hoc session of the router, not kept in the repository, that reads a stage's database,
times the bist mode at the slow corner with the stage's own parasitics (placement estimates
after placement and after the tree, the extraction of the routed layout, the extraction of the
finished layout), and prints the path with its depth and its count of buffers.

BIST write data
---------------

Cause
~~~~~

The memory BIST writes the same bit to every data input of all ten SRAMs (``bist_a_din`` is
32 copies of ``element[0]``), so the synthesized netlist has one net from that register to
320 SRAM pins spread over the core. The timing-driven global placement repairs it with its own
buffers (``rebuffer*``), and it built a chain: each buffer drove five or six SRAM pins and the
next one, fourteen buffers and inverters from the register to sort buffer 0. Placement's
``repair_design`` kept it, since every buffer was within the fanout limit of 8.

The route stage then puts an antenna diode at every SRAM input pin. Each chain buffer gained one
load a pin and drove 11 or 12, over the limit. The tree stage's repair had run before the diodes
and saw nothing. The finish stage's check found these among its misses (most of the 69 pins in
``eco_before_electrical.txt`` of 1.1 are ``rebuffer*`` drivers), and its first ``repair_design``
pass, with the case analysis in place, split every chain buffer with a ``fanout*`` buffer and
sized the chain down:

.. code-block:: text

   [INFO RSZ-0035] Found 62 fanout violations.
   [INFO RSZ-0039] Resized 92 instances.
   [INFO RSZ-0038] Inserted 70 buffers in 68 nets.

That pass built the path of the finding. The pass with the static ports lifted resized one cell,
setup repair did not run (setup was +0.368 ns ahead of the ECO), and hold repair added cells
elsewhere. The two hold cells at each end of the chain came from the tree stage's hold repair.

Fix
~~~

Placement now plans a buffer tree for every net that reaches input pins of two or more SRAMs,
except clock pins: the BIST data, the nine address bits of each port, and the BIST enables and
controls, 24 nets in all. The tree is built from the SRAM pins' places, which the floorplan
fixes, by halving the widest side of each group of loads until it fits one buffer, level by level
up to the driver. An SRAM pin counts as two loads for the diode that it will get, so a leaf drives
at most four SRAM pins. The trees are built before global placement and marked dont_touch until
the timing-driven placement is done, because its own repair takes out buffers that it did not
place: a first trial without the mark lost all 252 tree buffers to a new chain, and the finish
stage then met bist at +0.166 ns along 30 buffers. The mark is lifted before placement's
``repair_design``, which may still add repeaters on long branches.

Results
~~~~~~~

The named path (``element[0]`` to ``A_BIST_DIN[0]`` of sort buffer 0), with the worst bist path
to any BIST pin, per stage at the slow corner. Slack in ns, then the cells between launch and
capture and how many of them are buffers:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1, named path
     - Without spares, named path
     - 1.1, worst to a BIST pin
     - Without spares, worst to a BIST pin
   * - Placement
     - 5.127 (14, 8)
     - 5.871 (7, 5)
     - 3.177
     - 2.366 (``B_BIST_MEN``)
   * - Tree
     - 2.866 (18, 12)
     - 4.880 (9, 5)
     - 1.911
     - 3.662
   * - Routed, extracted
     - 2.389 (18, 12)
     - 4.197 (9, 5)
     - 1.689
     - 2.966
   * - Finished, extracted
     - 0.270 (27, 21)
     - 3.438 (14, 10)
     - 0.270
     - 2.868 (``A_BIST_ADDR[4]``)

Worst setup at the slow corner from the stages' own reports (``*_slack.txt``, ``*_scenes.txt``),
and the finish stage's ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - Without spares
     - With spares (make)
   * - func and bist after the tree (ns)
     - 0.467
     - 0.585
     - 0.622
   * - func before the ECO, extracted (ns)
     - 0.368
     - 0.523
     - 0.113
   * - func after the finish stage (ns)
     - 0.368
     - 0.526
     - 0.165
   * - bist after the finish stage (ns)
     - 0.270
     - 0.526
     - 0.165
   * - Hold after the finish stage, fast (ns)
     - 0.088
     - 0.089
     - 0.091
   * - ECO line
     - 726 cells, 2947 nets
     - 643 cells, 3055 nets
     - 1806 cells, 3250 nets

Without spares the worst path in both modes is now an SRAM read into its register
(``gen_bank[7]`` ``B_DOUT`` to ``read_data``), as it was in func in 1.1. With spares the worst is
a BIST compare, ``u_csr.bist_invert[1]`` to ``u_mbist.fail[1]`` (nine cells, one buffer), at
0.165 ns after the finish stage, against 1.437 ns on the 1.1 layout and 1.217 ns without
spares. We have not traced why spares and trees together cost that path 1 ns.

The path itself, read on the finished layout of ``b8ea054`` (bist mode, slow corner, the finish
stage's extraction, in a session of the router outside the repository), runs 680 um along the
axes from ``bist_invert[1]`` in the register file to ``fail[1]`` in the BIST controller through
cells too small for their wires. An ``sg13g2_xnor2_1`` drives 111 fF with a 1.44 ns slew, an
``sg13g2_inv_1`` from placement's repair drives 151 fF, and an ``sg13g2_a21oi_2`` 263 fF, which
together take 3.9 ns of the 7.1 ns path:

.. code-block:: text

   1    0.004    0.057    0.289    0.289 ^ u_core.u_csr.bist_invert[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   4    0.198    0.630    0.539    0.828 ^ rebuffer24731/X (sg13g2_buf_2)
   1    0.111    1.439    1.391    2.276 ^ _062941_/Y (sg13g2_xnor2_1)
   4    0.151    1.046    1.413    3.720 v rebuffer27836/Y (sg13g2_inv_1)
   1    0.263    1.276    1.302    6.767 v _062972_/Y (sg13g2_a21oi_2)
                                     0.304   slack (MET)

That session timed the ideal clock and gives +0.304 ns; with the built tree the finish stage
gives +0.165 ns. The finish stage repairs setup only below its margin of 0.05 ns, so it leaves
these cells as they are. Sign-off's slack, electrical and clocks checks (``--only`` on the
layout of ``b8ea054``) pass, with a setup slack of +0.164 ns and a ``core_clk`` skew of
0.699 ns.

The finish stage still split tree buffers without spares: its check found 31 fanout misses, most
on ``sram_broadcast*`` drivers with six SRAM pins and six diodes. Placement had left each of them
at three SRAM pins or fewer. The tree stage's setup repair reworks nets even where slack is met
(it removed 1,807 buffers and added 987 in that build, with no endpoint failing), and it merged
leaves. A trial that held the tree buffers dont_touch through that repair removed the fanout
misses at the finish stage, but the extracted routed layout then failed setup by 1.133 ns
(``u_run_former.run_frame[1]`` to ``drain_word[11]``) and the ECO had to bring it to +0.505 ns.
We did not take that change.

Static ports
------------

Cause
~~~~~

Every mode holds ``test_mode`` and ``scan_en`` by case analysis, so the timer gives their nets no
slew, and neither placement's nor the tree stage's repair checks them. In 1.1 the timing-driven
placement had still built trees for both (some 2,000 nets to 14,000 scan enables), but the
finish stage found six slew misses on the tree of ``test_mode`` with the case analysis lifted
and mended them there.

Fix
~~~

Placement runs ``repair_design`` a second time with the case analysis of both ports lifted in
every mode, as the finish stage does. The procedures that lift and restore it now stand in the
settings for every stage. Each stage writes ``<stage>_static_slew.txt``: for each port, the count
of its nets (through its pad and every buffer or inverter below), their loads, the worst slew
over the modes at the slow corner with the case analysis lifted, the pin that has it, and the
pins of those nets that miss a slew, capacitance or fanout limit. The route stage's file is
written by the finish stage from the extracted routed layout, ahead of the ECO. The report
fails where a port reaches no loads or no slew is timed on its nets.

Results
~~~~~~~

Worst slew in ns on the nets of each port with the case analysis lifted, and the misses among
their pins (limit 2.507 ns, the cells' default maximum transition at the slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.1 test_mode
     - 1.1 scan_en
     - Without spares test_mode
     - Without spares scan_en
     - With spares test_mode
     - With spares scan_en
   * - Placement
     - 0.172, 0
     - 0.257, 0
     - 0.202, 0
     - 0.257, 0
     - 0.202, 0
     - 0.257, 0
   * - Tree
     - 0.172, 0
     - 0.257, 0
     - 0.174, 0
     - 0.257, 0
     - 0.182, 0
     - 0.257, 0
   * - Routed, extracted
     - 2.932, 6
     - 1.615, 0
     - 1.038, 0
     - 1.305, 0
     - 0.973, 0
     - 1.205, 0
   * - Finished, extracted
     - 1.175, 0
     - 1.617, 0
     - 1.040, 0
     - 1.301, 0
     - 0.966, 0
     - 1.199, 0

The 1.1 figures and the placement and tree figures of the other builds come from the same
procedure run on each stage's database in a session of its own. The routed layout's misses in
1.1 are those that the finish stage mended. Placement's second repair pass changed no net in the
build without spares and one to three nets in earlier trials, so the placement trees were
already within their limits. The slews on the routed layout are four to five times the placement
estimates, which the placement repair does not see, and we did not look into those nets
further. The report fails on held nets: with the lift left out, it stops with ``static port
test_mode: no loads or no slew on its nets``.

Core clock skew and insertion delay
-----------------------------------

The tree and finish stages now write ``cts_core_clock.txt`` and ``final_core_clock.txt`` with the
timer's insertion delay and setup and hold skew of ``core_clk``, and ``make
clock-tree-report-cts`` runs the clock tree report on the tree stage's database with placement
estimates, beside ``make clock-tree-report`` on the finished layout.

From ``clock_tree_cts_slow.txt`` (``make clock-tree-report-cts`` on the build without spares,
latest rise arrivals with derates):

.. list-table::
   :header-rows: 1

   * - core_clk sinks
     - Count
     - Min (ns)
     - Median (ns)
     - Max (ns)
     - Spread (ns)
   * - Flops
     - 5,824
     - 2.072
     - 2.137
     - 2.202
     - 0.130
   * - Gated flops
     - 3,936
     - 2.034
     - 2.110
     - 2.209
     - 0.175
   * - SRAM clock pins
     - 20
     - 2.129
     - 2.153
     - 2.180
     - 0.051

The gated flops set both ends. The latest sinks are the BIST controller's registers
(``u_mbist.address``, ``element``), behind the BIST clock gate, whose cell added 0.27 ns ahead of
its own subtree on 1.1's path report. The earliest are the label registers of the region units
(``gen_region[7]`` slot 4, ``label_q``), seven flops a gate. Leaving out the gated
flops takes the spread from 0.175 to 0.130 ns. The SRAMs sit within 0.05 ns of the flops'
median, after 17 balance buffers at the tree stage. On the worst 20 setup paths the skew costs at
most 0.104 ns (an SRAM read into its register), and on the worst hold paths 0.102 ns (a write
register into an SRAM). The clock gates' own pins come 0.31 to 0.45 ns ahead of the flops that
launch their enables, which is what the timer's skew figure (1.052 ns for setup after the tree,
1.158 ns after the finish stage, uncertainty included) is made of: its pair is a flop of
``u_out_framer.u_word_fifo`` against the clock pin of ``u_cluster_collect.u_word_gate``.

The timer's insertion delay after the tree is 0.754 to 2.209 ns and after the finish stage
0.784 to 2.451 ns (``cts_core_clock.txt``, ``final_core_clock.txt``), its minimum taken with the
early derate at flops of the region units. The same report on the finished layout
(``make clock-tree-report``) failed on both corners: 76 loaded nets had no parasitics in the
finish stage's SPEF, so its figures are not given here. We did not run sign-off's clocks check,
which gave 1.1 its 0.680 ns.

Release build
-------------

The release build (``make signoff`` on a clean clone of ``211aa89``, run record Release 1.2) has
the spares and both fixes. Its stage reports give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree
     - Routed, extracted
     - Finished, extracted
   * - ``test_mode`` worst slew (ns), misses
     - 0.202, 0
     - 0.182, 0
     - 0.973, 0
     - 0.973, 0
   * - ``scan_en`` worst slew (ns), misses
     - 0.257, 0
     - 0.257, 0
     - 1.205, 0
     - 1.205, 0
   * - ``core_clk`` insertion delay, rise (ns)
     - 
     - 0.768 to 2.306
     - 
     - 0.793 to 2.534
   * - ``core_clk`` setup and hold skew, timer (ns)
     - 
     - 1.054 and 0.583
     - 
     - 1.161 and 0.672

Sign-off's clocks check gave a ``core_clk`` skew of 0.699 ns on both the base and the ECO, against
0.680 ns in 1.1. Every path into an SRAM pin in bist ends the finish stage at +2.609 ns or more.

What is left
------------

* With spares, the BIST compare path ``u_csr.bist_invert[1]`` to ``u_mbist.fail[1]`` ends the
  finish stage at +0.165 ns, below 1.1's +0.368 ns in func, through small cells on 680 um of
  wire. Why placement puts its ends that far apart with spares is not known.
* The tree stage's setup repair still merges broadcast leaves, which the finish stage then
  splits (31 fanout misses without spares). Holding the trees through it is not taken, for the
  reason above.
* The routed slews on the static nets are 1.0 to 1.3 ns against 0.26 ns estimated at
  placement, within the limit but not explained.
* The clock tree report on the finished layout fails on 76 nets without parasitics.
* Sign-off was not run on the two builds above. Its slack, electrical and clocks checks passed
  on the layout of ``b8ea054``, which has the spares and both fixes; release 1.2 gives the whole
  run.
