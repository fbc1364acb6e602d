Release 1.6
===========

Release 1.6 of Himlung-HCS mends two faults of release 1.5's function and keeps its pins,
registers, die, pad ring and test modes. What changed since 1.5:

* Link receiver (``557ba48``): a hit whose eighth nibble is captured in the link cycle in which a
  link reset reaches the receiver goes on to the link FIFO. ``hit_valid`` is masked by the
  receiver's enable only, no longer by its one-cycle soft-reset hold, so the flush writes and
  removes the hit (``flushed``) or drops it (``overflow``). In 1.5 the hold masked it ahead of the
  FIFO and no counter saw it. The other places where a soft reset or a flush meets a hit were read
  for the same cause: the router serves no head while ``core_reset`` is set, its FIFO read is
  blocked by the flush request in the same cycle, and the FIFO counts as overflow every hit that
  it refuses, full or flushing; none drops a complete hit uncounted.
* Memory BIST (``8887117``): the first busy cycle is idle, so the first write of ``up(w0)`` comes
  at the second edge after the BIST enable rises, and no port of a macro is accessed at the edges
  next to a change of its BIST enable (the macro datasheet's Operation Tables, design review
  DR15-2). ``STATUS.busy`` is high for 5,123 core cycles, one more than in 1.5. Each SRAM wrapper
  asserts the rule on its four memory enables.
* Tests (``615b7e4``, ``8887117``): the bench's ``linkreset`` test, chained after ``links``, moves
  a link reset's SPI edge 48 by half a link cycle a round over 24 rounds across a hit's last
  nibble and checks that ``hits``, ``overflow`` and ``flushed`` account for every hit sent, less
  the one cut short when ``skipped`` is not zero; the wrapper's assertion fires in the bench's
  ``bist`` test at every start of the 1.5 BIST.
* Documents: the interface, plan, integration notes and the ``scan_en`` insertion reason of the
  sign-off configuration close the gaps that a reader had to guess (``c3e16cc``).
* The equivalence with the last release leaves ``make signoff``, since the function changes; it
  and the 1.2 ECO's scripts stand under ``retired/``, outside the build and CI, with the commit
  at which each runs (``c2360fc``, ``452183e``).

Tests before and after the mends
--------------------------------

The bench was run through the sign-off command (``signoff run signoff/hcs_chip.toml -j 4 --only
lock,design,bench``) on ``615b7e4`` with ``rtl/link_rx.sv`` and ``rtl/mbist.sv`` as in ``4755ef5``
(release 1.5's), in a separate work tree, and on ``615b7e4`` itself:

.. code-block:: text

   1.5 receiver and BIST, 1.6 bench and wrapper:
   run/test=bist,seed=6 fail %Error: sram_512x32.sv:55: Assertion failed in
     hcs_tb.dut.u_core.gen_sort_buffer[0].u_sort_buffer.u_sram: 'assert' failed.
   run/test=links,linkreset,seed=9 fail BENCH FAIL: 628120.725 ns: link reset round 6: hits 9 +
     overflow 16 + flushed 0 account for 25 of 26 hits, none cut short
   SIGNOFF FAIL hcs_chip (not signed off): 1 passed; failed: bench; ...

   1.6:
   SIGNOFF PARTIAL hcs_chip (not signed off): 3 passed; ...   (bench: 17 of 17 items)

In the simulator named in tools/, the ``bist`` test on the 1.5 BIST gave 30 assertion failures, ten
macros at each of its three starts, and the ``linkreset`` test failed rounds 6 and 7 (25 of 26 hits
with ``skipped`` 0); on 1.6 both pass. The rounds of the 1.6 run read, for link 0: rounds 0 to 5
and 10 to 23 one hit cut short with 1 to 7 nibbles in ``skipped`` and 25 hits counted; rounds 6
and 7 all 26 hits counted with ``skipped`` 0; rounds 8 and 9 ``skipped`` 8 and 25 hits counted,
where the reset's hold falls on the idle slot before a hit, so that the receiver waits for the idle
slot after it and skips all of its nibbles.

Run
---

The release commit is ``8c3c48c``. Every script that the run uses is in it, and the commits after
it change only records, documents and files outside the build that no check reads. Main was
cloned at ``8c3c48c`` into an empty folder (``build`` a link to an empty folder) and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran there from 07:14 to 08:36 UTC (82 min): synthesis to GDS
in 18 min, the whole sign-off in 54 min (the longest checks DRC 3,261 s, LVS 2,724 s, the mutants
2,101 s, 28 of 30 and 20 of 20 caught, and the gate-level runs 1,740 s), then the own checks and
the hand-off. The kit's extra DRC rules ran beside it on 4 cores (below). Sign-off's last lines:

.. code-block:: text

   figures: bench_sustained_mhits_per_s=30 synth_cells=39407 die_area_um2=8.964e+06
   core_area_um2=5.1438e+06 cell_area_um2=1.2443e+06 wire_length_um=4.0009e+06 power_mw=36.282
   period_ns=8.316 setup_slack_ns=0.61677 hold_slack_ns=0.07702 timed_endpoints=74362 exceptions=25
   excepted_endpoints=15502 max_delays_ns=8.316 multicycles=1 core_power_mw=20.887
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same layout, as the run printed them:

.. code-block:: text

   scan shift: PASS, 8 chains of 1525 to 1526 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 2 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 1 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 20 s
   PASS spares: 871 cells are 1.89% of 46030 other cells (1 to 2% allowed)
   PASS spares: every register within 200 um of a cluster (12208 registers, farthest 191.4 um, 0 beyond: )
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.695 ns at u_core.gen_bank[3].u_frame_bank.u_sram.u_macro/B_DOUT[22], limit 0.420 ns
   hold buffer area: PASS 1348 hold cells, 18347 um2 of 1236474 um2 of standard cells, 1.48% against 8.0%
   tm2 spacing: PASS 2317 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 13.7 mV (1.14%) from 6 pads, VSS 9.7 mV (0.81%) from 6 pads, against 2.5%
   clock tree report: 4 clocks at the slow corner in func, written to build/layout/reports/clock_tree_slow.txt
   SKEW BUDGET: core_clk spread 0.298 ns over 9791 sinks (2.588 to 2.886), at most 0.400 ns
   finish vs signoff: runs/finish_vs_signoff.rst written, 16 rows, 0 over 0.020 ns
   scan enable: PASS 12206 scan enables, 536 gate test enables and 20 memory enables, worst setup 15.090 ns rising and 14.869 ns falling (u_core.u_out_framer.out_data[11]$_DFFE_PN0P_/SCE), worst hold 0.435 ns, scan_en 13.0 ns after the clock edge
   ir drop: PASS VDD 3.5 mV (0.29%) from 6 pads, VSS 2.4 mV (0.20%) from 6 pads, against 2.5%
   shift power: PASS 39.67 mW, IR drop VDD 0.29% VSS 0.20% against 2.5%
   scan grade: PASS, fault coverage 91.80% (91.41 to 92.17) of 20000 sampled faults, test coverage 99.64%, target 90.0%, 1380 patterns, on build/layout/final.v
   scan capture: PASS, 39 patterns (capture, cs_reset, memory, reset) of build/patterns/hcs_chip.patterns applied serially through 8 chains, memory BIST before the first memory pattern (done within 55.0 us of its start command), 470896 bits compared, on build/layout/final.v in 25 s
   scan capture: PASS, 4 patterns (shift) of build/patterns/hcs_chip_chain.patterns applied serially through 8 chains, 48888 bits compared, on build/layout/final.v in 3 s
   scan capture: PASS, 31 patterns (memory) of build/patterns/hcs_chip.patterns applied serially through 8 chains, memory BIST before the first memory pattern (done within 55.0 us of its start command), 373824 bits compared, on build/layout/final.v in 18 s
   scan broken: A_ADDR[3] of u_core.gen_bank[2].u_frame_bank.u_sram.u_macro tied to 0: 132 of 373824 bits wrong; first pattern 1338 chain 6 position 144 (u_core.gen_bank[2].u_frame_bank.read_data[1]$_DFF_P_): expected 1, read 0
   scan broken: B_DOUT[0] of u_core.gen_bank[5].u_frame_bank.u_sram.u_macro tied to 0: 8 of 373824 bits wrong; BIST_FAIL 0x00000020; first pattern 1336 chain 6 position 962 (u_core.gen_bank[5].u_frame_bank.read_data[0]$_DFF_P_): expected 1, read 0
   scan broken: PASS, the memory patterns pass on build/layout/final.v and fail on both broken copies
   ir drop: PASS VDD 4.7 mV (0.39%) from 6 pads, VSS 3.1 mV (0.26%) from 6 pads, against 2.5%
   capture power: PASS 57.90 mW, IR drop VDD 0.39% VSS 0.26% against 2.5%
   scan capture rtl: PASS, 1367 patterns (31 memory), 16469598 register bits and 21872 output bits compared, all equal; 1367 patterns of build/patterns/hcs_chip.patterns on the RTL of design.json (31 memory patterns in file order from 10 macros cleared as the memory BIST leaves them, 12206 flops mapped, 17 of them inverted, 28 RTL bits without a flop (removed_registers.txt), gate test enables on scan_en, out_data[7:0] from the chains in capture), simulated in 2 s
   pad map: 80 sites written to doc/pad_map.rst, matching doc/plan.rst
   power units: PASS, 36.282 mW over 34 rows against 36.282 mW, written to build/layout/reports/power_units.rst
   liberty top: pass, 324 port checks over 3 corners within 20.0 ps or explained (busy_latency, common_clock, reset_latency, removal_table, board_driver), table in build/handoff/liberty_top/slack_table.txt

No own check printed a failure, so ``make signoff`` ended with status 0. The clone built the same
final DEF and database as the working folder of main, byte for byte.

Commits of each run
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of its scripts and inputs
   * - ``make signoff`` with every own check and the hand-off, and the release bars
     - ``8c3c48c``, in one clean clone
   * - The bench on 1.5's receiver and BIST (above)
     - ``615b7e4`` with ``rtl/link_rx.sv`` and ``rtl/mbist.sv`` of ``4755ef5``, in a separate
       work tree
   * - ``make extra-drc``
     - ``615b7e4`` in the working folder of main, whose sign-off configuration then held the
       ``scan_en`` reason of ``c3e16cc`` uncommitted (a reason, which no DRC rule reads)
   * - The layout that the extra DRC and the repeated pattern run read
     - ``8887117`` in the working folder of main, whose layout inputs ``8c3c48c`` keeps: the same
       final DEF and database as the release clone, byte for byte, and a GDS equal to the
       clone's record by record (27,612,885 records) but for the time stamps of 286 records
   * - The repeated pattern run (4 threads)
     - ``d978f61`` in the working folder of main, whose generator and inputs are those of
       ``8c3c48c``
   * - The probe of the BIST's busy cycles (doc/test.rst)
     - ``615b7e4``, the RTL and bench in the simulator with a probe module outside the repository
   * - CI
     - ``d978f61`` and ``a99fd08``, each in a clean clone with an empty HOME

Release bars
------------

The release bars ran on the same build, after ``make signoff`` and beside the extra DRC rules' two
remaining parts (2 cores), CI and the repeated pattern run, with the clone's working tree as that
run left it: ``signoff run signoff/hcs_chip.toml -j 8 --release --out build/signoff/release``
from 08:36 to 09:26 UTC (49 min; the longest checks LVS 2,968 s, DRC 2,559 s and the mutants
2,054 s).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Timing
------

Sign-off's worst slack per mode and corner (ns), setup then hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow
     - typ
     - fast
   * - func, bist
     - +0.617 / +0.250
     - +3.443 / +0.159
     - +5.054 / +0.077
   * - shift
     - +2.825 / +0.315
     - +4.972 / +0.167
     - +6.230 / +0.093
   * - capture
     - +2.825 / +0.250
     - +4.972 / +0.159
     - +6.230 / +0.077

The worst func setup is now a run former path (``gather[35]`` into the sorting network), +0.617 ns;
the SRAM pins have at least 0.695 ns (frame bank 3 ``B_DOUT[22]``, own SRAM slack report), where
1.5's worst path was sort buffer 0's read data at 0.450 ns. The setup figure of shift and capture is
the one-period bound on ``rst_n`` into the run former's pointer gate. ``scan_en`` reaches every scan
enable, gate test enable and functional memory enable with 14.869 ns to spare at its falling edge
(own report; 17.552 ns in 1.5).

Release 1.5 against 1.6
-----------------------

The 1.5 column is taken from the committed record of its release run (run record Release 1.5 and
the sign-off figures that it committed); the 1.6 column from this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (``f236e8f``)
     - 1.6 (``8c3c48c``)
     - Target
   * - Setup, func and bist, slow (ns)
     - +0.450
     - +0.617
     - at least +0.25
   * - Worst hold (ns)
     - +0.085 (fast)
     - +0.077 (fast)
     - met
   * - Core power, workload, typical (mW)
     - 20.532
     - 20.887
     - within 3% of 1.4's 20.790 (+0.47%)
   * - Cell area (um2)
     - 1,232,424
     - 1,244,339
     - within 3% of 1.4's 1,232,273 (+0.98%)
   * - Cells from synthesis, flip-flops
     - 39,420, 12,205
     - 39,407, 12,206
     - about 32,000 (estimate)
   * - Hold cells, share of cell area
     - 1.58%
     - 1.48%
     - under 8%
   * - SRAM pin slack, func, slow (ns)
     - 0.450
     - 0.695
     - at least 0.420
   * - ``core_clk`` skew, slow, own report (ns)
     - 0.385
     - 0.298
     - at most 0.40
   * - Spares
     - 884 in 68 clusters, 1.92%, 191.2 um
     - 871 in 67 clusters, 1.89%, 191.4 um
     - 1 to 2%, within 200 um
   * - IR drop, sign-off, VDD / VSS
     - 0.214% / 0.133%
     - 0.171% / 0.113%
     - at most 2.5%
   * - Shift power, drop VDD / VSS
     - 39.10 mW, 0.28% / 0.19%
     - 39.67 mW, 0.29% / 0.20%
     - at most 2.5%
   * - Capture power (typical), drop VDD / VSS
     - 57.33 mW, 0.40% / 0.26%
     - 57.90 mW, 0.39% / 0.26%
     - at most 2.5%
   * - Fault coverage (95% interval)
     - 91.67% (91.27 to 92.04%)
     - 91.80% (91.41 to 92.17%)
     - at least 90% (plan)
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - at least 85% and 70%

Fault grade
-----------

``make scan-grade`` on the routed netlist, 20,000 faults drawn with seed 1 from 426,004:

.. code-block:: text

   scan grade: PASS, fault coverage 91.80% (91.41 to 92.17) of 20000 sampled faults, test coverage 99.64%, target 90.0%, 1380 patterns, on build/layout/final.v

1,380 patterns (1,334 capture, 1 reset, 1 chip-select reset, 31 memory, 13 chain test); 18,360
faults detected (chain test 6,167, reset 161, capture 11,608, memory 424), 1,573 untestable in
named classes, 67 neither detected nor proved, so the ceiling of this draw is 92.14%. The memory
patterns detect 424 faults that would be untestable with the memories held off (306 in logic that
feeds only SRAM inputs, 83 on SRAM pins, 35 on read data). The new ``settling`` register of the BIST
is one more scan flop (12,206, chains of 1,525 to 1,526).

The same netlist (sha256 ``9a0ebb236b46e862...`` of ``final.v``) gave byte-identical pattern files,
grade and class list at 8 threads in the release clone and at 4 threads in the working folder of
main (``make scan-grade THREADS=4``, 7 min 13 s beside the release bars and the extra DRC):

.. code-block:: text

   7d38de02be6622d2e7a65a7487613829c8e24fc14014eb2ae79cd8b680312e85  hcs_chip.patterns
   68040512a42d9f72bd64e46a52b2ce1f9075c41f89ac916757e135961b545776  hcs_chip_chain.patterns
   0f41fcf5716d364f43fbae72250402de71b36e792eb5a30b35aca77485caa8db  fault_grade.txt
   70d3ea0258b9aa467f721dc89797a47dee7c5cebf4cff84045b55663f506e11c  fault_classes.tsv

Extra DRC rules
---------------

``make extra-drc THREADS=4`` ran the kit's extra rules on the 1.6 layout of the working folder of
main (patience 6, the same layout as the release clone's, above) from 06:38 UTC, its parts from
07:12. These ended with 0 markers: extra1 (07:36), density (07:37), extra3 (08:02), extra2 (08:03),
extra5 (08:16), wells (08:18) and the main deck's front (08:27) and back (08:41) parts. The
device-layer part extra0 (181 rules from NW.a on) and the latch-up part extra4 (LU.c, LU.c1), flat
on one core each, had not ended after 4 h 46 min at 11:58 UTC; they stay open in tb/pending as a
'tool:' row, as on the 1.5 layout, with what sign-off says of the extra rules over 10,000 cells.

CI
--

.ci/run on a clean clone of ``d978f61`` (which adds to ``8c3c48c`` only files outside the build and
tools/README.rst), with an empty HOME, from 08:38 to 08:46 UTC beside the release bars and the extra
DRC rules: ``10 passed, 0 failed`` in 463 s (real 7 min 43 s). The same on a clean clone of
``a99fd08``, whose commits after ``d978f61`` hold only records and documents, from 09:27 to 09:35
beside the extra DRC rules: ``10 passed, 0 failed`` in 451 s.
