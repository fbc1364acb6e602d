Release 1.1
===========

Release 1.1 of Himlung-HCS is the layout built from commit ``26341cc``, signed off on the
kit's own standard-cell Liberty (libs.ref, revision 0.1.4 of November 2025) at all three
corners. Release 1.0 (``8724f0e``) was signed off on the flow platform's copy, revision 0.1.3
of June 2025, which sign-off takes when the configuration names no Liberty. The RTL is the
same, frozen at ``2adc6ad``. What changed since 1.0:

* The sign-off configuration gives each locked corner the libs.ref Liberty of that corner,
  beside the pads' Liberty. ``signoff validate`` and ``signoff lock`` pass.
* The finish stage extracts with sign-off's extractor and binds the slow (capacitance times
  1.12) and fast (times 0.88) copies to its scenes anew at each extraction. Before, its
  summary after the ECO read the unscaled extraction at both corners (run record Extraction
  and wire estimates).
* Placement, the tree and routing estimate signal wires with the flow platform's correlation
  to the extractor, in place of the LEF's Metal2 and Metal3 values, which read 1.58 times less
  wire capacitance than extraction. Extracted func setup at slow ahead of the finish ECO rose
  from -0.686 to +0.583 ns.
* Bond pads lie on their pad cells' centre lines (Himlung-HCS integration notes, Die, core and
  seal ring).
* The TopMetal1 straps stand in pairs at 50.4 um in place of 100.8 um, each cell rail's
  stacked via is six cuts wide, and the pairs' offset keeps every strap 5.4 um clear of the
  SRAMs' edges (run record Static IR drop, section TopMetal1 pairs at half the pitch).
* The finish stage checks and repairs the nets of ``test_mode`` and ``scan_en``, which every
  mode holds, with their case analysis lifted (below).

Builds of release 1.1
---------------------

Three commits were built and signed off on clean clones before one met every criterion:

.. list-table::
   :header-rows: 1

   * - Commit
     - ``make signoff``
     - Own checks
     - Outcome
   * - ``8265690``
     - SIGNOFF PASS, 29 passed; the release bars passed too (30)
     - the vectorless IR-drop estimate failed: VDD 2.92%, VSS 2.58%
     - not released; the grid was changed
   * - ``e80368c``
     - SIGNOFF FAIL, 28 passed, failed ``electrical``
     - all passed (IR-drop estimate VDD 1.24%, VSS 1.38%)
     - not released; the finish stage was changed
   * - ``26341cc``
     - SIGNOFF PASS, 29 passed
     - all passed
     - release 1.1; the release bars passed (below)

On ``e80368c`` sign-off's electrical check found six pins over their slew limit at the slow
corner, in every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer24525/A 3.026 ns (at most 2.507), rebuffer18325/A 3.02 ns (at most 2.507)

They lie on one net of the ``test_mode`` tree, where an ``sg13g2_inv_1`` (``rebuffer18304``)
drives 0.45 pF to five inverters up to 1.5 mm apart. Every mode holds ``test_mode`` and
``scan_en`` by case analysis, so the timer gives their nets no slew, and neither the finish
stage's check nor its repair saw this net: read with the func constraints the six pins show no
slew miss, and read without them they show the same 3.02 ns. The first build's tree happened to
stay within the limit. The finish stage now counts slew, load and fanout misses with that case
analysis lifted as well, repairs them in a second pass, and reads each mode's constraints again
afterwards, which gives back the same worst slack (+0.2705 and +0.0881 ns before and after, on
that layout). On the routed database of ``26341cc`` the count before the ECO took in the six
pins (69 misses in all) and none were left after it.

Run
---

We cloned main at ``26341cc`` into an empty folder (``build`` a link to an empty folder), ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` there, committed its figures and generated
documents (``0d008fd``), pulled that commit into the clone, and ran the release bars alone on
the same build:

.. code-block:: sh

   signoff run signoff/hcs_chip.toml -j 6 --release --out build/signoff/release

The final DEF of the clean clone is the same file, byte for byte, as that of the working
tree's build of the same flow (sha256 ``0520da72...``), as it was for ``e80368c``.

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - Synthesis to GDS (``make all`` within ``make signoff``)
     - 18:53:54
     - 11 minutes 15 seconds
   * - Whole sign-off run with ``--record``
     - 19:05:10
     - 56 minutes
   * - Own checks, hand-off views, timing reports, pad map, finish against sign-off
     - 20:01:32
     - 2 minutes 37 seconds
   * - Release run
     - 20:09:40
     - 53 minutes 30 seconds

Verdicts
--------

``make signoff``, the whole run with ``--record``:

.. code-block:: text

   figures: bench_sustained_mhits_per_s=30 synth_cells=51451 die_area_um2=9.333e+06 core_area_um2=5.4218e+06 cell_area_um2=1.3369e+06 wire_length_um=3.8446e+06 power_mw=65.001 period_ns=8.316 setup_slack_ns=0.27014 hold_slack_ns=0.087863 timed_endpoints=58037 exceptions=23 excepted_endpoints=10672 max_delays_ns=8.316 multicycles=1
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` ended with exit 0: every own check passed (below).

The release run:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 582 s
   PASS  drc          3 of 3 items passed, 3136 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          22 of 22 items passed, 3195 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sustained_mhits_per_s=30 synth_cells=51451 die_area_um2=9.333e+06 core_area_um2=5.4218e+06 cell_area_um2=1.3369e+06 wire_length_um=3.8446e+06 power_mw=65.001 period_ns=8.316 setup_slack_ns=0.27014 hold_slack_ns=0.087863 timed_endpoints=58037 exceptions=23 excepted_endpoints=10672 max_delays_ns=8.316 multicycles=1
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed with nothing open, and the record check found every figure of
runs/signoff.csv again. The release run ran alone on the machine, beside no other run.

Liberty read by each check
--------------------------

In the run folder of ``make signoff`` on ``26341cc`` (``build/signoff/hcs_chip``), only three checks name a
standard-cell Liberty file in their scripts and command lines, and each names the libs.ref
files: ``timing`` the slow, typical and fast ones (``timing/MODE/CORNER/sta.tcl``, nine
sessions), ``power`` the typical one and ``crossings`` the slow one. No file of the run names
the flow platform's copy. The timing sessions read the SRAM and pad Liberty of the same
corner beside it, and each its own corner's SPEF. The first run with the new configuration,
``signoff run signoff/hcs_chip.toml --only timing`` on the 1.0 layout, read the same files.

Own checks
----------

.. code-block:: text

   scan shift: PASS, 8 chains of 1524 to 1525 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 4 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 1 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 47 s
   PASS utilization 51.1% (cells 1266337 um2, macros 1506501 um2, core 5421819 um2), target 53% within 2.5
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.513 ns at u_core.gen_sort_buffer[1].u_sort_buffer.u_sram.u_macro/B_DOUT[26], limit 0.420 ns
   hold buffer area: PASS 1347 hold cells, 18456 um2 of 1329008 um2 of standard cells, 1.39% against 8.0%
   tm2 spacing: PASS 2325 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 14.9 mV (1.24%) from 6 pads, VSS 16.6 mV (1.38%) from 6 pads, against 2.5%
   pad map: 80 sites written to doc/pad_map.rst, matching doc/plan.rst
   finish vs signoff: runs/finish_vs_signoff.rst written, 12 rows, 0 over 0.020 ns
   excerpt of 9 reports written to runs/timing_reports.rst, 0 of 18 slacks over 5 ps from sign-off

The floorplan check passed every one of its 24 lines. Sign-off measures the static drop at
0.394% on VDD and 0.257% on VSS at the workload's 65.0 mW (0.529% and 0.352% on the first
build).

The finish stage's worst slack agrees with sign-off's within 1 ps in every mode at the slow
and fast corners (run record Finish stage and sign-off timing), and the hand-off timing
reports agree with it within 2 ps in every mode and corner (Hand-off timing reports, section
Against sign-off). Neither comparison covers slew: the misses of the ``e80368c`` build were
found by sign-off alone.

1.0 against 1.1
---------------

The 1.0 column is the release 1.0 run (layout of ``8724f0e``, revision 0.1.3). The second
column is the same layout timed on revision 0.1.4 by ``signoff run --only timing``, before
any flow change (run record Extraction and wire estimates). The third is ``make signoff`` on a
clean clone of ``8265690``, the first build of 1.1, and the last is ``make signoff`` on the
clean clone of ``26341cc`` above, release 1.1. Slack in ns, with 5% OCV and the locked
uncertainties.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 on 0.1.3
     - 1.0 on 0.1.4
     - ``8265690`` on 0.1.4
     - 1.1 (``26341cc``) on 0.1.4
   * - func setup, slow / typ / fast
     - 0.284 / 3.370 / 4.992
     - 0.075 / 3.179 / 4.882
     - 0.573 / 3.491 / 4.946
     - 0.369 / 3.285 / 4.945
   * - func hold, slow / typ / fast
     - 0.347 / 0.198 / 0.123
     - 0.313 / 0.182 / 0.114
     - 0.258 / 0.158 / 0.074
     - 0.257 / 0.148 / 0.088
   * - shift setup, slow / typ / fast
     - 5.239 / 6.399 / 7.044
     - 5.217 / 6.383 / 7.030
     - 3.999 / 5.658 / 6.586
     - 3.794 / 5.508 / 6.467
   * - shift hold, slow / typ / fast
     - 0.352 / 0.203 / 0.117
     - 0.314 / 0.181 / 0.096
     - 0.294 / 0.176 / 0.095
     - 0.252 / 0.150 / 0.095
   * - bist setup, slow / typ / fast
     - 0.284 / 3.370 / 4.992
     - 0.075 / 3.179 / 4.882
     - 0.573 / 3.491 / 4.946
     - 0.270 / 3.238 / 4.945
   * - bist hold, slow / typ / fast
     - 0.347 / 0.198 / 0.120
     - 0.283 / 0.156 / 0.079
     - 0.258 / 0.158 / 0.074
     - 0.257 / 0.148 / 0.088
   * - SRAM input and read-data setup, func, slow (``make sram-slack``)
     - 0.589
     - not run
     - 0.573
     - 0.513
   * - Cells from synthesis
     - 51,451
     - same netlist
     - 51,451
     - 51,451
   * - Standard-cell area after routing (sign-off)
     - 1,325,824 um2
     - same layout
     - 1,330,362 um2
     - 1,336,868 um2
   * - Hold cells (``make hold-buffer-area``)
     - 1.45% (1,331 cells)
     - same layout
     - 1.42% (1,378 cells)
     - 1.39% (1,347 cells)
   * - Power, workload, typical (sign-off)
     - 63.78 mW
     - not run
     - 64.48 mW
     - 65.00 mW
   * - Static IR drop, VDD / VSS (sign-off)
     - 0.537% / 0.365%
     - not run
     - 0.529% / 0.352%
     - 0.394% / 0.257%
   * - Own vectorless IR-drop estimate, VDD / VSS (``make ir-drop``)
     - 2.22% / 1.96%
     - not run
     - 2.92% / 2.58% (fails)
     - 1.24% / 1.38%
   * - Clock skew on ``core_clk`` (sign-off clocks)
     - 0.601 ns
     - not run
     - 0.694 ns
     - 0.680 ns
   * - Utilization after routing (sign-off)
     - 52.24%
     - same layout
     - 52.32%
     - 52.44%

The shift figures at slow are ``rst_n`` recovery in every column; the register-to-register
shift paths keep +17.854 ns in 1.1 (+17.544 ns in 1.0). Release 1.1's worst setup is the BIST
data path from ``u_mbist.element[0]`` into ``A_BIST_DIN`` of sort buffer 0, at +0.270 ns.
Before the finish ECO it was not among bist's ten worst paths at slow (all of them at +0.368 ns
or more); after it, it runs through 21 buffers. Which of the ECO's repairs (slew and fanout, or
hold) lengthened it was not traced. Its worst func setup path runs from a link FIFO's read pointer to the hit
router's counters (+0.369 ns), and its worst SRAM path is a read of sort buffer 1
(``B_DOUT[26]``, 0.513 ns). The setup margin is smaller than the first build's 0.573 ns, which
came from another placement; every mode is met. Hold at the fast corner is +0.088 ns, the
finish ECO's hold margin of 0.03 ns met by 0.058 ns.

Hand-off files
--------------

``make handoff`` wrote these into build/handoff (its own list, ``views.txt``). None of them is
committed. The Liberty notes name revision 0.1.4 and each standard-cell Liberty file, and the
SPEF files are sign-off's extraction with its corner scaling.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS with seal ring and fill
     - ``gds/hcs_chip.gds``
     - 294,356,148
   * - LEF abstract (die outline, bond pad pins, obstructions)
     - ``lef/hcs_chip.lef``
     - 924,705
   * - Netlist with supply connections, for LVS
     - ``netlist/hcs_chip_lvs.v``
     - 54,521,713
   * - Netlist for simulation
     - ``netlist/hcs_chip.v``
     - 12,223,160
   * - Liberty model, func, slow, typical and fast
     - ``liberty/hcs_chip_{slow,typ,fast}.lib``
     - 135,456, 132,324 and 132,698
   * - Notes on the Liberty models
     - ``liberty/README.txt``
     - 6,707
   * - SPEF, slow, typical and fast
     - ``spef/hcs_chip_{slow,typ,fast}.spef``
     - 90,835,708, 90,835,705 and 90,835,708
   * - SDC as the timer reads it, func, shift and bist
     - ``sdc/{func,shift,bist}.sdc``
     - 1,444,957, 17,324 and 1,444,957
   * - Timing reports, one a mode and corner
     - ``timing/MODE_CORNER.rpt``
     - nine files, excerpt in the run record Hand-off timing reports

The SPEF files are larger than 1.0's (37.9 MB) because sign-off's extractor lists the coupling
capacitances between nets, where the router's extraction
wrote each net's capacitance to ground alone.

What the release leaves open
----------------------------

* Neither the finish stage's comparison with sign-off nor the timing excerpt covers slew, load
  or fanout; sign-off's electrical check is the only one that compares them.
* Clock skew on ``core_clk`` is 0.680 ns (0.601 ns in 1.0); not studied further.
* Global routing left 639 gcell edges over their adjusted capacity by 1,155 tracks, all with
  free tracks (616 on the first 1.1 build, 123 in 1.0); detailed routing is clean.
* The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as a release does
  above 10,000 cells).
* The LEF abstract's pins sit on the bond pads and carry no antenna areas. The Liberty models
  were not used in a test top or compared with flat timing.
* Scan capture is not timed, and no capture patterns exist.
