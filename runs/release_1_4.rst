Release 1.4
===========

Release 1.4 of Himlung-HCS keeps the function of release 1.3 and designs scan capture in: the clock
gates' test enable, a timed capture mode, stuck-at patterns with a fault grade on the routed netlist,
and the hand-off items that 1.3 left open. What changed since 1.3 (Himlung-HCS plan, section Scan
capture, and design review DR14):

* The 536 clock gates take ``scan_en`` on their test enable in place of ``test_mode`` (``d208f82``).
  The equivalence checker proves the synthesized 1.4 netlist equal to the 1.3 RTL with both pins
  low (``make equivalence-release``).
* A fourth mode, ``capture``, with its clock and port rows in the sign-off configuration
  (``d2ce7bc``), repaired by the flow like the other three. ``scan_en``'s two edges are timed by
  an own report (``make scan-enable-timing``).
* Patterns, grade and their tests: an own three-valued fault simulator and pattern generator
  (``scripts/scan_patterns``), the serial test on the netlist and the check against the RTL.
* The finish stage's repair aims at 0.32 ns of setup (``3f0ee97``), since the first 1.4 layout
  ended at +0.124 ns, under the release's +0.25 ns.
* Spare clusters of 13 cells in place of 16 (``c2e0492``) and the tree built on a closer clock wire
  estimate (``6be6bf9``), which close the spare share and the skew budget that 1.3 left open.
* The hand-off LEF's pins carry antenna areas, and the timing models are timed in a test top.

Run
---

We cloned main at ``2d1cd10`` into an empty folder (``build`` a link to an empty folder) and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 11:58 to 13:48 UTC (110 min): synthesis to
GDS in 25 min, the whole sign-off in 74 min, then the own checks and the hand-off. The kit's extra
DRC run went on beside it on 4 cores (below). Sign-off's last lines:

.. code-block:: text

   figures: bench_sustained_mhits_per_s=30 synth_cells=39297 die_area_um2=8.964e+06
   core_area_um2=5.1438e+06 cell_area_um2=1.2323e+06 wire_length_um=3.9118e+06 power_mw=36.174
   period_ns=8.316 setup_slack_ns=0.49007 hold_slack_ns=0.081035 timed_endpoints=73813
   exceptions=25 excepted_endpoints=15498 max_delays_ns=8.316 multicycles=1 core_power_mw=20.79
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The longest checks were LVS (4,410 s), DRC (3,522 s) and the mutants (3,011 s, 28 of 30 and 20 of
20 caught). The own checks on the same layout:

.. code-block:: text

   scan shift: PASS, 8 chains of 1525 to 1526 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 6 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 2 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 39 s
   PASS spares: 858 cells are 1.86% of 46020 other cells (1 to 2% allowed)
   PASS spares: every register within 200 um of a cluster (12207 registers, farthest 193.7 um, 0 beyond: )
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.489 ns at u_core.gen_bank[7].u_frame_bank.u_sram.u_macro/B_DOUT[7], limit 0.420 ns
   hold buffer area: PASS 1573 hold cells, 20543 um2 of 1224413 um2 of standard cells, 1.68% against 8.0%
   tm2 spacing: PASS 2317 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 13.2 mV (1.10%) from 6 pads, VSS 9.5 mV (0.79%) from 6 pads, against 2.5%
   SKEW BUDGET: core_clk spread 0.324 ns over 9790 sinks (2.554 to 2.878), at most 0.400 ns
   finish vs signoff: FAIL, build/layout/reports/final_scenes.txt line 8 does not parse: 'capture_slow 4.389 0.338'
   scan enable: PASS 12205 scan enables and 536 gate test enables, worst setup 20.057 ns rising and 18.986 ns falling (u_core.gen_bank[2].u_frame_bank.u_capture_gate.u_gate/SCE), worst hold 0.517 ns, scan_en 13.0 ns after the clock edge
   shift power: PASS 39.18 mW, IR drop VDD 0.28% VSS 0.20% against 2.5%
   scan grade: FAIL, fault coverage 89.53% (89.10 to 89.95) of 20000 sampled faults, test coverage 99.83%, target 90.0%, 1324 patterns, on build/layout/final.v in 275 s
   scan capture: PASS, 8 patterns (capture, cs_reset, reset) of build/patterns/hcs_chip.patterns applied serially through 8 chains, 97064 bits compared, on build/layout/final.v in 13 s
   scan capture: PASS, 4 patterns (shift) of build/patterns/hcs_chip_chain.patterns applied serially through 8 chains, 48884 bits compared, on build/layout/final.v in 11 s
   scan capture rtl: PASS, 1312 patterns, 15804992 register bits and 20992 output bits compared, all equal
   liberty top: pass, 324 port checks over 3 corners within 20.0 ps or explained

The equivalence checker proved the 1.4 RTL equal to release 1.3's with ``scan_en`` and ``test_mode``
held at 0 (``make equivalence-release``); its verdict line is kept in the tools notes (Tools, section
Log excerpts).

``make signoff`` exited 2. The fault grade is open in tb/pending and was printed as open. The
comparison of the finish stage with sign-off failed because its script knew only the modes func,
shift and bist and stopped at the capture mode's line, as it should on a line it cannot read. The
script was given the capture mode (``e8c0d5f``), pulled into the same folder with no flow input
changed, and ``make finish-vs-signoff`` then passed with all 16 rows within 1 ps of sign-off. In
the same step the hand-off timing reports gained the capture mode (12 reports, every worst slack
within 5 ps of sign-off's) and the hand-off notes their warning on ``rst_n`` and ``out_busy``.

The layout of this clone is the one built in the working folder of main from the same flow inputs
at THREADS=4: the final DEF is the same file, and the GDS differs only in the time stamps of its
library and cell records (285 cell records and the library record, compared record by record).

Release bars
------------

After the records commit ``6e18541`` was pulled into the same folder (documents and generated
records only), ``signoff run signoff/hcs_chip.toml -j 8 --release --out build/signoff/release14``
ran alone on the machine: the extra DRC run's processes were stopped (SIGSTOP) for its whole
length. A first attempt at 13:51 ended after 642 s with "No space left on device", since build
folders of earlier sessions had filled the disk. They were deleted and the bars run again from the
start, 14:04 to 15:11 (3,982 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3759 s
   PASS  lvs          23 of 23 items passed, 3959 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Capture timing
--------------

Sign-off's capture mode at each corner, from its reports (``timing/capture``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup
     - Worst hold
   * - slow
     - +4.390 ns, ``rst_n`` to the run former's ``u_space_gate`` (the bound of one core period)
     - +0.337 ns, ``u_merge_engine.stream_data[17]`` to ``u_sorted_fifo.memory[187]``
   * - typical
     - +5.905 ns, the same bound
     - +0.177 ns, ``gen_link[5].u_link_rx.nibbles[20]`` to ``gen_link[5].u_link_fifo.entries[20]``
   * - fast
     - +6.750 ns, ``rst_n`` to ``u_mbist.fail[2]``
     - +0.092 ns, the same pair as at the typical corner

Between registers the finish stage's own timing gave +25.143 ns of setup at the slow corner. The
paths that test mode makes synchronous (link to core, SPI to core and back) met hold with no
exception, after the flow's hold repair in the capture mode. ``scan_en`` reaches every scan
enable and gate test enable with 18.986 ns to spare on its fall and 20.057 ns on its rise, from
13 ns after a clock edge.

Fault grade
-----------

``make scan-grade`` drew 20,000 of the 421,738 stuck-at faults on every signal pin of the routed
netlist (seed 1) and graded 1,324 patterns against them: fault coverage 89.53% (95% interval
89.10 to 89.95%), test coverage 99.83% (99.75 to 99.88%). 2,062 faults are untestable by a class
that the grade checks on each fault, which caps fault coverage at 89.69%. The classes and their
counts are in the test note (Himlung-HCS test modes, section Patterns and grade). The target of
90% was set in the plan before the first grade and is not met. The attempts, each measured with
the same seed and draw:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Netlist
     - Fault coverage
   * - Random patterns
     - routed 1.3
     - 82.48%
   * - Weighted loads and compaction
     - routed 1.3
     - 85.06%, then 85.97% with a longer weighted phase
   * - A solver's pattern for each fault left, confirmed by simulation
     - routed 1.3
     - 87.68%, with 87.8% the ceiling of the untestable classes there
   * - The same generator with the gates on ``scan_en``
     - routed 1.4
     - 89.53%

The third kind of attempt, test points in the RTL, was not made. The untestable classes that
a test point could open are the logic that feeds only SRAM inputs (520 faults) and the SRAM pins
(338). An observation point on the SRAM inputs would reach the first class only up to the hold
cells in front of each macro pin, and the pins not at all, so it was judged not to lift the
ceiling above 90% by enough to be worth the area and power.

1.3 against 1.4
---------------

The table is ``make release-table`` on the 1.3 run (its clock tree report made again from its
layout with an absolute path) and this run. Every target of the release holds: func and bist
setup +0.490 ns at the slow corner (at least +0.25), hold met in every mode and corner, core
power 2.9% and cell area 1.0% under 1.3's, hold cells 1.68% (under 8%), SRAM pin slack 0.489 ns
(at least 0.420), eight chains of 1,525 and 1,526 flops, March C- on the routed netlist, and the
core clock's spread 0.324 ns (at most 0.40). The clock tree's power fell by 7.3% and its area by
6.7%, and its insertion delay by about 0.4 ns, with the tree built on the closer wire estimate.

.. include:: release_1_4_table.rst

Extra DRC
---------

``make extra-drc`` ran in the working folder of main on the same layout: the flow inputs of
``2d1cd10``, the same final DEF, and a GDS that differs from the release clone's only in its time
stamps. The layout stages reran there first (11:31 to 11:56, since the flow had changed), and
sign-off's DRC parts started at 12:06 on 4 cores, with the kit's extra rules at their default
and every time-out six times longer. By 13:39 the density part, the well part and four of the six
extra-rule parts (extra1, extra2, extra3 and extra5) had finished with no marker. The
device-layer part (extra0) and one latch-up part (extra4), each flat on one core, and the main
deck's front-end part were stopped at 13:51, so that the release bars ran alone, and resumed at
15:12. They had not finished at 15:25, when this record was written, after 1 h 58 min of
running in all, so their result stays open in tb/pending, as it was for 1.3, where they had not
finished after 2 h 41 min. A first run on the 1.3 layout,
started at 09:53, was stopped at 10:44 to free memory for the 1.4 layouts.

CI
--

``.ci/run`` with an empty HOME in a clean clone of ``3c17cf2`` (the release commit with the
documents after it): 10 passed, 0 failed, in 588 s, while the release build (8 threads) and the
extra DRC (4) shared the machine. Again on ``6c5f437``, after the release, with the extra DRC
beside it: 10 passed, 0 failed, in 719 s, of which the bench took 222 s. Neither ran alone, and
both are over 1.3's 413 s, so CI's time with the capture test is not shown to stay within 1.3's. The short
capture test added to it simulated for 5 s and 5 s on the placed netlist, after the pattern
generator was compiled, and its RTL check compared the same three patterns. Their own times were
not measured apart.

Not run or open
---------------

* The fault coverage target (above); open in tb/pending.
* At-speed patterns are not offered (plan, section Scan capture).
* The serial capture test and the RTL check run without delays. The capture cycle's timing rests on
  sign-off's capture mode and the scan enable report.
* The pattern set can change on a slower machine, since the generator works to time budgets.
