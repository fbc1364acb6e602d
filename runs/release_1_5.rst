Release 1.5
===========

Release 1.5 of Himlung-HCS keeps the function of release 1.4 and tests the SRAMs' functional ports
in production. What changed since 1.4 (Himlung-HCS plan, section Memory ports in test, and design
review DR15):

* The functional memory enables (``A_MEN``, ``B_MEN``) of every macro are held low by ``scan_en``
  in place of ``test_mode`` (``00da859``), so a capture cycle can write and read the arrays while
  shifting never does. The BIST enable and the BIST port enables stay off through test mode
  (``a72d0ba``, DR15-1). The equivalence checker proves the 1.5 netlist equal to the 1.4 RTL with
  ``test_mode`` and ``scan_en`` low (``make equivalence-release``).
* Memory patterns (pattern file format 2): each writes a word of every macro of a group through
  port A, reads it through port B and captures it in the read-data registers, in three capture
  edges after the memory BIST has cleared the arrays. The generator models the macros as the
  kit's model behaves at a clock edge, with the unknowns that the review asked for (DR15-3 to
  DR15-6), and carries the arrays' contents through the memory patterns in file order.
* The generator is bounded by counts of blocks, solver targets and the solver's resource limit,
  not by seconds, and its grade report holds no run time.
* The serial test runs the memory BIST and the memory patterns on the routed netlist as the tester
  would, the RTL check runs them in file order, and ``make scan-broken`` shows them failing on two
  broken copies of the routed netlist. The scan enable report times ``scan_en`` into the 20
  functional memory enables, and ``make capture-power`` gives the power of a capture cycle with
  every macro writing and reading.
* Scan hold and the clock tree report on the tree stage's database estimate clock wires as the tree
  stage does (``3ba0fdd``).

Run
---

The release commit is ``f236e8f``. Every script that the run uses is in it, and the commits after
it change only records and documents that no check reads. We cloned main at ``f236e8f`` into an
empty folder (``build`` a link to an empty folder) and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from 19:33 to 21:20 UTC (107 min): synthesis to GDS in 26 min, the
whole sign-off in 64 min (the longest checks LVS 3,795 s, DRC 3,512 s and the mutants 2,400 s, 28 of
30 and 20 of 20 caught), then the own checks and the hand-off. The kit's extra DRC rules ran beside it on 4 cores
(below). Sign-off's last lines:

.. code-block:: text

   figures: bench_sustained_mhits_per_s=30 synth_cells=39420 die_area_um2=8.964e+06
   core_area_um2=5.1438e+06 cell_area_um2=1.2324e+06 wire_length_um=3.8679e+06 power_mw=35.918
   period_ns=8.316 setup_slack_ns=0.44987 hold_slack_ns=0.085445 timed_endpoints=74353
   exceptions=25 excepted_endpoints=15498 max_delays_ns=8.316 multicycles=1 core_power_mw=20.532
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same layout, as the run printed them (the equivalence checker's verdict on
the release RTL against 1.4's is not quoted here; it proved the two equal with ``scan_en`` and
``test_mode`` held at 0):

.. code-block:: text

   scan shift: PASS, 8 chains of 1525 to 1526 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 4 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 2 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 25 s
   PASS spares: 884 cells are 1.92% of 46057 other cells (1 to 2% allowed)
   PASS spares: every register within 200 um of a cluster (12207 registers, farthest 191.2 um, 0 beyond: )
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.450 ns at u_core.gen_sort_buffer[0].u_sort_buffer.u_sram.u_macro/B_DOUT[13], limit 0.420 ns
   hold buffer area: PASS 1432 hold cells, 19407 um2 of 1224559 um2 of standard cells, 1.58% against 8.0%
   tm2 spacing: PASS 2317 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 13.0 mV (1.08%) from 6 pads, VSS 10.0 mV (0.83%) from 6 pads, against 2.5%
   SKEW BUDGET: core_clk spread 0.385 ns over 9791 sinks (2.514 to 2.900), at most 0.400 ns
   finish vs signoff: runs/finish_vs_signoff.rst written, 16 rows, 0 over 0.020 ns
   scan enable: PASS 12205 scan enables, 536 gate test enables and 20 memory enables, worst setup 17.646 ns rising and 17.552 ns falling (u_core.gen_bank[2].u_frame_bank.u_capture_gate.u_gate/SCE), worst hold 0.325 ns, scan_en 13.0 ns after the clock edge
   ir drop: PASS VDD 3.4 mV (0.28%) from 6 pads, VSS 2.3 mV (0.19%) from 6 pads, against 2.5%
   shift power: PASS 39.10 mW, IR drop VDD 0.28% VSS 0.19% against 2.5%
   scan grade: PASS, fault coverage 91.67% (91.27 to 92.04) of 20000 sampled faults, test coverage 99.44%, target 90.0%, 1367 patterns, on build/layout/final.v
   scan capture: PASS, 40 patterns (capture, cs_reset, memory, reset) of build/patterns/hcs_chip.patterns applied serially through 8 chains, memory BIST before the first memory pattern (done within 55.0 us of its start command), 483076 bits compared, on build/layout/final.v in 37 s
   scan capture: PASS, 4 patterns (shift) of build/patterns/hcs_chip_chain.patterns applied serially through 8 chains, 48884 bits compared, on build/layout/final.v in 7 s
   scan capture: PASS, 32 patterns (memory) of build/patterns/hcs_chip.patterns applied serially through 8 chains, memory BIST before the first memory pattern (done within 55.0 us of its start command), 386364 bits compared, on build/layout/final.v in 26 s
   scan broken: A_ADDR[3] of u_core.gen_bank[2].u_frame_bank.u_sram.u_macro tied to 0: 121 of 386364 bits wrong; first pattern 1327 chain 3 position 144 (u_core.gen_bank[2].u_frame_bank.read_data[1]$_DFF_P_): expected 1, read 0
   scan broken: B_DOUT[0] of u_core.gen_bank[5].u_frame_bank.u_sram.u_macro tied to 0: 8 of 386364 bits wrong; BIST_FAIL 0x00000020; first pattern 1325 chain 4 position 193 (u_core.gen_bank[5].u_frame_bank.read_data[0]$_DFF_P_): expected 1, read 0
   scan broken: PASS, the memory patterns pass on build/layout/final.v and fail on both broken copies
   ir drop: PASS VDD 4.8 mV (0.40%) from 6 pads, VSS 3.1 mV (0.26%) from 6 pads, against 2.5%
   capture power: PASS 57.33 mW, IR drop VDD 0.40% VSS 0.26% against 2.5%
   scan capture rtl: PASS, 1357 patterns (32 memory), 16341571 register bits and 21712 output bits compared, all equal; 1357 patterns of build/patterns/hcs_chip.patterns on the RTL of design.json (32 memory patterns in file order from 10 macros cleared as the memory BIST leaves them, 12205 flops mapped, 17 of them inverted, 28 RTL bits without a flop (removed_registers.txt), gate test enables on scan
   liberty top: pass, 324 port checks over 3 corners within 20.0 ps or explained (busy_latency, common_clock, reset_latency, removal_table, board_driver), table in build/handoff/liberty_top/slack_table.txt

``make signoff`` exited 0.

A first clean clone, of ``6794a8a``, ran the same command from 17:49 to 19:32 and gave ``SIGNOFF
PASS hcs_chip: 29 passed`` with every own check passing but the Liberty test top: on the 1.5 layout
the worst hold timed against the SPI clock is the chip select's removal check (0.884 ns in the
model against 0.908 ns flat at the slow corner), which the test explained for ``spi_cs_n`` only.
The explanation was extended to the SPI clock's row in ``f236e8f``, which changes no flow input,
and the release was built again from that commit in a new clone rather than patched in place. Both
clones built the same final DEF and database as the working folder of main, whose layout of
``a72d0ba`` went to the extra DRC rules (sha256 ``dd6e6a74...`` of ``final.def``). That GDS and the
release clone's are equal record by record (27,540,132 records) but for the time stamps of 284
library and cell records.

Commits of each run
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of its scripts and inputs
   * - ``make signoff`` with every own check and the hand-off, the release bars, ``make release-table``
     - ``f236e8f``, in one clean clone
   * - The first clean clone (superseded, above)
     - ``6794a8a``
   * - ``make extra-drc`` and the layout that it read
     - ``4c478c9`` in the working folder of main (layout inputs those of ``a72d0ba``, unchanged to
       ``f236e8f``)
   * - The second pattern run for the repeatability check
     - ``6794a8a`` in the working folder of main, whose generator and inputs ``f236e8f`` keeps
   * - The 1.4 column's clock tree report
     - ``6e18541`` in the 1.4 release clone, on the 1.4 layout
   * - CI
     - ``e98ef2b``, in a clean clone

Release bars
------------

The release bars ran on the same build, after ``make signoff`` and beside only the extra DRC
rules' two remaining parts (2 cores), with the clone's working tree as that run left it:
``signoff run signoff/hcs_chip.toml -j 8 --release --out build/signoff/release`` from 21:20 to 22:20
UTC (3,575 s; LVS 3,260 s, DRC 3,558 s).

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
     - +0.450 / +0.282
     - +3.428 / +0.167
     - +5.045 / +0.085
   * - shift
     - +2.925 / +0.295
     - +5.025 / +0.179
     - +6.231 / +0.097
   * - capture
     - +2.925 / +0.282
     - +5.025 / +0.167
     - +6.231 / +0.085

The setup figure of shift and capture is the one-period bound on ``rst_n`` into the run former's
``u_space_gate`` (+4.390 ns in 1.4); register-to-register capture setup has over 25 ns. The worst
func setup is the sort buffer 0 read path (``B_DOUT[13]`` to its read-data register, 0.450 ns, own
SRAM slack report), 0.039 ns under 1.4's and above the 0.420 ns limit. The memory pins are timed in
capture at the scan clock with the rest, and ``scan_en`` reaches every scan enable, gate test enable
and functional memory enable with 17.552 ns to spare at its falling edge (own report).

Fault grade
-----------

``make scan-grade`` on the routed netlist, 20,000 faults drawn with seed 1 from 422,130:

.. code-block:: text

   scan grade: PASS, fault coverage 91.67% (91.27 to 92.04) of 20000 sampled faults, test coverage 99.44%, target 90.0%, 1367 patterns, on build/layout/final.v

.. list-table::
   :header-rows: 1

   * - Attempt
     - Netlist
     - Patterns
     - Fault coverage, 95% interval
     - Ceiling
   * - Random patterns
     - routed 1.3
     - random captures
     - 82.48%
     - not given
   * - Weighted loads and compaction
     - routed 1.3
     - random and weighted captures
     - 85.06%, then 85.97%
     - not given
   * - A solver's pattern for each fault left
     - routed 1.3
     - and a solver's pattern per left fault
     - 87.68%
     - 87.8%
   * - Release 1.4, the gates on ``scan_en``
     - routed 1.4, memories held off
     - 1,324
     - 89.53% (89.10 to 89.95%)
     - 89.69%
   * - Release 1.5, memory patterns (the first attempt at the cause)
     - routed 1.5, memories on in capture
     - 1,367, 32 of them memory patterns
     - 91.67% (91.27 to 92.04%)
     - 92.18%

The memory patterns detect 430 faults, which with the memories held off as in 1.4 would be
untestable: 293 in logic that feeds only SRAM inputs, 89 on SRAM pins and 47 on read data (one more
had no class). The faults on the memories that stay untestable in 1.5's draw are in named classes
with their reasons (``build/patterns/fault_classes.tsv``, split by ``scripts/sram_fault_sites.py``):

.. list-table::
   :header-rows: 1

   * - Class in 1.5
     - Faults
     - What is in it
   * - SRAM pins that no access uses
     - 115
     - the BIST port, held off in test mode (DR15-1), and port B's tied write data and mask
   * - SRAM pins stuck at their tie value
     - 108
     - tied ``B_DIN``, ``B_BM``, ``A_BM``, their BIST twins and the delay selects
   * - Logic feeding only unused SRAM pins
     - 168
     - 93 on the BIST port's drivers, 75 tie cells
   * - SRAM read data without a load
     - 36
     - port A's read data

Of the 103 faults neither detected nor classed, 29 are scan enables of flops (about 25 of them on
read-data registers, which would need a shift of known read data), and some are port B's read
enable and clock, whose read data starts each memory pattern unknown (DR15-5). 1,025 of the 2,097
faulty machines run through the memory patterns start from unknown words, since their fault may
change what the BIST leaves (DR15-6).

Repeatability
-------------

The same netlist (sha256 ``f02661ec...`` of ``final.v``) gave byte-identical pattern files, grade and
class list in two runs: the release clone at 8 threads (316 s) and the working folder of main at 4
threads beside the release build and the extra DRC (499 s).

.. code-block:: text

   ce540a42187bfd73e69085144510480a3f9c320e89002fac84f9a9f4bb372456  hcs_chip.patterns
   827894fd8d19ce1a17a5de0cd8578dd5b40560873134c79bded57f788838ef0b  hcs_chip_chain.patterns
   3eb51f505fdb1b1b1667219b559909bf9a2eeada06c020370883798cdefbc163  fault_grade.txt
   0cdf0bf36c89aa2af1a63509712e4254cd8ce7c27472c5af3db4e6d5b95310fa  fault_classes.tsv

Before the release, the generator's own runs on the 1.5 and 1.4 netlists at 2 and 4 threads also
gave identical files.

Memory patterns on broken netlists
----------------------------------

``make scan-broken`` runs the memory patterns on copies of the routed netlist with one pin tied. Both
copies fail, the routed netlist passes:

.. code-block:: text

   scan broken: A_ADDR[3] of u_core.gen_bank[2].u_frame_bank.u_sram.u_macro tied to 0: 121 of 386364 bits wrong; first pattern 1327 chain 3 position 144 (u_core.gen_bank[2].u_frame_bank.read_data[1]$_DFF_P_): expected 1, read 0
   scan broken: B_DOUT[0] of u_core.gen_bank[5].u_frame_bank.u_sram.u_macro tied to 0: 8 of 386364 bits wrong; BIST_FAIL 0x00000020; first pattern 1325 chain 4 position 193 (u_core.gen_bank[5].u_frame_bank.read_data[0]$_DFF_P_): expected 1, read 0
   scan broken: PASS, the memory patterns pass on build/layout/final.v and fail on both broken copies

In their development runs the same check also failed with ``A_ADDR[0]`` of bank 2 tied to 1 (117
bits) and ``B_DOUT[17]`` of bank 5 tied to 1 (10 bits), and it fails as it should with ``A_ADDR[2]``
of bank 2, which the patterns of that run never set.

Extra DRC rules
---------------

``make extra-drc`` ran the kit's extra rules, all parts, on the 1.5 layout of ``a72d0ba`` in the
working folder of main, from a copy of the sign-off configuration with the extra rules at their
default and ``patience = 6`` (each part may run nine hours or more), as one ``signoff run --only
drc`` with its own ``--out`` on 4 cores. It started at 16:33 UTC, as soon as that GDS existed, and
its parts at 16:43, after the export. It was never stopped or paused, the release builds and bars
ran on the other cores, and the machine's memory was watched (35 GB in use at the highest reading).

.. list-table::
   :header-rows: 1

   * - Part
     - From
     - To
     - Markers
   * - density
     - 16:43
     - 17:19
     - 0
   * - extra2
     - 16:43
     - 17:18
     - 0
   * - extra1
     - 16:43
     - 17:49
     - 0
   * - extra3
     - 17:18
     - 17:50
     - 0
   * - extra5
     - 17:49
     - 18:09
     - 0
   * - wells
     - 17:50
     - 18:12
     - 0
   * - main deck, front end
     - 18:09
     - 18:23
     - 0
   * - main deck, back end
     - 18:12
     - 18:40
     - 0
   * - extra0, device layers (181 rules from ``NW.a`` on), flat, one core
     - 16:43
     - not ended at 21:43, after 5 h 0 min (299 CPU minutes)
     - open
   * - extra4, latch-up (``LU.c``, ``LU.c1``), flat, one core
     - 16:43
     - not ended at 21:43, after 5 h 0 min (299 CPU minutes)
     - open

Every part that ended found no marker. The two flat parts stand in tb/pending with a reason that
starts 'tool:'. Sign-off leaves the extra rules out of a release run of over 10,000 cells and
gives them over an hour on a 3 x 3 mm die (``signoff help decks``); on this die the two flat parts
take longer than five hours on one core each. They were left running when this record was written,
and their end, if it comes, is not part of it.

Release 1.4 against 1.5
-----------------------

``make release-table`` (runs/release_1_5_table.rst) sets the two release runs side by side. Against
1.4 and its targets:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.5
     - Target
   * - func and bist setup, slow (ns)
     - +0.490
     - +0.450
     - at least +0.25
   * - Worst hold, every mode and corner (ns)
     - +0.081 (fast)
     - +0.085 (fast)
     - met
   * - SRAM pin slack, func, slow (ns)
     - 0.489
     - 0.450
     - at least 0.420
   * - Core power (mW)
     - 20.790
     - 20.532 (-1.2%)
     - within 3% of 1.4
   * - Cell area (um2)
     - 1,232,273
     - 1,232,424 (+0.0%)
     - within 3% of 1.4
   * - Hold cells, share of cell area
     - 1.68%
     - 1.58%
     - under 8%
   * - Chains
     - 8 of 1,525 to 1,526
     - 8 of 1,525 to 1,526
     - within 10 flops
   * - ``core_clk`` skew (ns)
     - 0.324
     - 0.385
     - at most 0.40
   * - Spares
     - 858, 1.86%, farthest 193.7 um
     - 884, 1.92%, farthest 191.2 um
     - 1 to 2%, within 200 um
   * - Shift power, drop VDD / VSS
     - 39.18 mW, 0.28% / 0.20%
     - 39.10 mW, 0.28% / 0.19%
     - under 2.5%
   * - Capture power, drop VDD / VSS
     - not measured
     - 57.33 mW (47.90 slow, 71.42 fast), 0.40% / 0.26%
     - under 2.5%
   * - March C- on the routed netlist
     - passes
     - passes
     - passes
   * - Fault coverage
     - 89.53%
     - 91.67%
     - at least 90%

The skew grew by 0.061 ns to 0.385 ns and the SRAM slack fell by 0.039 ns, both inside their limits,
with a layout placed anew from a netlist whose memory enable gates take ``scan_en``; the flow's
inputs are otherwise those of 1.4. Core power fell by 1.2%, mostly in the clock tree (-3.0%).

CI
--

``.ci/run`` in a clean clone of ``e98ef2b`` with an empty HOME: 10 passed, 0 failed, in 634 s beside
the extra DRC (1.4: 588 and 719 s on a loaded machine). The short capture test now makes one memory
pattern with the solver, which CI installs, and runs it after the BIST block: 6 s on the placed
netlist.

Left open or not run
--------------------

* DR15-12: a proof with ``test_mode`` and ``scan_en`` high came back undecided twice, since the BIST
  enables differ in test mode by design; no shift proof stands.
* DR15-2: the BIST's first write comes in the cycle after its enable rises, against the macro's
  datasheet, since release 1.0; not changed in 1.5.
* The serial test and the RTL check run without delays; the timing of the capture cycles rests on
  sign-off's capture mode and the scan enable report.
* A collision of the two ports is modelled as unknown, while the kit's model returns the old word.
* The capture power assumes every flop toggling with probability one half and every macro writing
  and reading in every cycle; the single edge's peak is not analysed (DR15-11).
