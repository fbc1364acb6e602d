Release 1.3
===========

Release 1.3 of Himlung-HCS is a new base layout with the behaviour of release 1.2, now in the RTL
(``ID`` reads 0x48435302, each link's ``truncated`` counter stops at 0xFFFF), that recovers power
and area without a change at the pins or in the registers. What changed since the 1.2 base
(Himlung-HCS plan, section Power and area):

* 244 new clock gates (536 in all) on the register banks that load on an enable: the link FIFO
  entries, every synchronous FIFO word, the framer's count and beat registers, the register
  file's counters, configuration banks and answer word, the run former, the merge engine, the
  hit router and the SRAM write and capture registers. 84% of the flip-flops now sit behind a
  gate, against 32%. The locked bench of 1.2 holds the function (17 of 17 items).
* Neighbouring tied inputs share a tie cell, six to a tie: about 7,900 tie cells fewer.
* The outline is re-derived at 53% utilization: core 2,268.00 um, die 2,994 um square.
* The layout causes found on the first 1.3 layout and in the 1.2 review: clock gates go to the
  middle of their flops, clock wires are estimated from the extraction's correlation, each BIST
  fail register stands among its macro's capture registers, the static nets are estimated once
  their case analysis is lifted, the SRAM broadcast trees are held through the tree stage's
  repair, the tree stage has the router's bound on skew, and the GDS fill lays a third size of
  metal square (run record Two findings of the 1.2 review, traced).

Run
---

We cloned main at ``86d9ebf`` into an empty folder (``build`` a link to an empty folder) and ran
``make all THREADS=8``: synthesis to GDS, 05:42 to 05:56 UTC. Its Metal2 fill was short of the
kit's 25% in one 800 um window (22%, found by a scan of the GDS before any sign-off run on it),
so the fill was changed in ``f94ee62``, pulled into the same folder, and ``make all THREADS=8``
reran the finish stage alone, since every other stage's inputs hash as before (06:14 to 06:30).
In that folder, at ``f94ee62``, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran the whole
sign-off, the own checks and the hand-off in 69 min (06:41 to 07:53) and exited 0:

.. code-block:: text

   figures: bench_sustained_mhits_per_s=30 synth_cells=39353 die_area_um2=8.964e+06
   core_area_um2=5.1438e+06 cell_area_um2=1.2447e+06 wire_length_um=3.9066e+06 power_mw=36.803
   period_ns=8.316 setup_slack_ns=0.29815 hold_slack_ns=0.08561 timed_endpoints=58814
   exceptions=23 excepted_endpoints=10862 max_delays_ns=8.316 multicycles=1 core_power_mw=21.414
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The longest checks were LVS (4,012 s), DRC (2,929 s) and the mutants (2,398 s). The goals:

.. code-block:: text

   core_power_mw: 21.414 (at most 41.34)
   cell_area_um2: 1.2447e+06 (at most 1.2743e+06)
   die_area_um2: 8.964e+06 (at most 8.964e+06)
   setup_slack_func_slow_1p08V_125C_ns: 0.29815 (at least 0.162)
   setup_slack_bist_slow_1p08V_125C_ns: 0.29815 (at least 0.162)

The own checks, on the same layout:

.. code-block:: text

   scan shift: PASS, 8 chains of 1525 to 1526 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 3 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 1 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 26 s
   PASS spares: 1088 cells and 136 tie cells in 68 clusters, 2.37% of 46002 other cells without ties (misnamed: )
   PASS spares: every register within 200 um of a cluster (12207 registers, farthest 191.3 um, 0 beyond: )
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.564 ns at u_core.gen_bank[3].u_frame_bank.u_sram.u_macro/B_DOUT[29], limit 0.420 ns
   hold buffer area: PASS 1655 hold cells, 22415 um2 of 1236829 um2 of standard cells, 1.81% against 8.0%
   tm2 spacing: PASS 2317 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 12.7 mV (1.06%) from 6 pads, VSS 9.4 mV (0.78%) from 6 pads, against 2.5%
   FAIL core_clk skew 0.416 ns is over its budget of 0.400 ns
   signoff: clock-tree-report failed, open in tb/pending: own:clock-tree-report ...
   finish vs signoff: runs/finish_vs_signoff.rst written, 12 rows, 0 over 0.020 ns
   power units: PASS, 36.803 mW over 34 rows against 36.803 mW, written to build/layout/reports/power_units.rst

The spare share is 2.37% of the other cells by the floorplan check's count, over the 1 to 2%
that release 1.2 kept: the cells fell by a quarter, while the 200 um reach still needs 68 clusters
of 16 on the smaller core. The check bounds the reach and the mix, not the share, so it passed;
the share is open in tb/pending. Smaller clusters would meet both, and were not tried. Every
other figure met its target but the skew budget, which is open (below).

The hand-off went to build/handoff from the same layout: the GDS (320,534,226 bytes), the LEF
abstract, the netlists with and without supplies, Liberty models and SPEF at the slow, typical
and fast corners with their notes, the SDC of each mode, the bond pad list, and the timing
reports of every mode and corner (run records Timing reports and Finish stage against sign-off).
``make pad-map`` wrote doc/pad_map.rst and found it matching the plan's pad table.

Release bars
------------

We pulled the records commit ``65cb106`` (sign-off's figures in runs/signoff.csv and the
generated records) into the same folder and ran ``signoff run signoff/hcs_chip.toml -j 8
--release --out build/signoff/release13`` there, from 08:20 to 09:10 (49.9 min):

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

It was not alone on the machine: the run with the kit's extra DRC rules (below) was still running
beside it, on four cores.

Extra DRC rules
---------------

``make extra-drc`` ran the kit's deck once on the 1.3 GDS with ``extra_rules`` at its default,
from a copy of the sign-off configuration, with its own ``--out`` (``build/signoff/extra_drc``)
and four cores, from 06:41. It is no release run. The kit splits the extra rules into six parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Rules
     - Result
   * - main deck (front, back, wells), density
     - the rules of every sign-off run
     - 0 markers
   * - ``extra1``, ``extra2``, ``extra3``
     - latch-up (``LU``)
     - 0 markers, done by 07:49
   * - ``extra5``
     - metal and via rules and their fill rules (``M1`` to ``M5``, ``V1``, ``V2`` ...)
     - 0 markers
   * - ``extra0``
     - device layers (``NW``, ``PWB``, ``NBL``, ``Act``, ``Gat``, ``Cnt``, the bipolar, resistor,
       pad, seal and ``MIM`` rules)
     - not finished: still running after 2 h 41 min of one core at 09:31
   * - ``extra4``
     - latch-up (``LU``)
     - not finished: as above

No marker was found in the parts that finished. The two unfinished parts were ended with the
session, so their result is open (tb/pending). The run shared the machine with the release bars
from 08:20.

Skew of the core clock
----------------------

The budget of 0.40 ns at the slow corner (Himlung-HCS plan, section Power and area) is missed,
and stays open in tb/pending after three attempts, each judged by ``make clock-tree-report`` on a
finished layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Spread (ns)
     - Earliest and latest sinks
   * - ``8f0fd54``
     - first 1.3 layout, tree balanced on clock wires estimated from the LEF's Metal4 and Metal5
     - 0.602
     - 2.444 (register file gates) to 3.046 (frame bank write gates)
   * - ``8058194``
     - clock gates in the middle of their flops, clock wires estimated from the platform's
       correlation with the extractor
     - 0.551
     - 3.051 (SRAM pins) to 3.602 (run former gather gates)
   * - ``86d9ebf``, released
     - the router's bound on skew in the tree stage (0.2 ns, with its own reserve)
     - 0.416
     - 2.940 (CSR synchronizers) to 3.357 (run former ``drain_word``)

A fourth try, the router's repair of the routed tree after detailed routing, took its round back
(hold in func and bist would have lost 7 ps) and left the tree as it was (tools notes). On the
released layout 99.8% of the sinks lie within 0.346 ns (2.959 to 3.305 ns): 17 flops of the run
former's ``drain_word``, behind one gate whose flops span some 500 um, set the late end. The gated
branches are balanced by the tree builder only at their gates' clock pins, and a branch of 30 to
40 flops spread along an SRAM channel or across a unit takes 0.4 to 0.9 ns below its gate where a
compact one takes 0.35 ns. Note that the 1.2 base, measured the same way, had 0.334 ns: the new
gated branches widened the spread. Sign-off's own ``clock_skew_ns``, the largest spread of any
clock in any mode (``scan_clk`` in shift), is 0.759 ns against 0.699 ns in 1.2. Every mode meets
setup and hold at every corner with it.

Release 1.2 base against 1.3
----------------------------

The table is generated by ``make release-table`` (``scripts/release_table.py``) from the two
``make signoff`` runs, their own-check logs, their per-unit power tables (run records Power per
unit) and their clock tree reports; the 1.2 base's clock tree report was made by ``make
clock-tree-report`` on that build. The plan's estimates stand beside the gains.

.. include:: release_1_3_table.rst

Core power fell by 27.2 mW (56%), against the plan's 24 mW: the framer, the sorted FIFO, the
register file and the frame banks fell as estimated or further, the link FIFOs by 1.6 of the
2.7 mW estimated, and the clock tree by 5.7 mW. Its area doubled
(81,427 um2 in 5,431 buffers) and its insertion delay rose by 0.7 ns, since the tree is now built
on clock wires that the extraction confirms and to a bound on skew, and each gated branch gets a
tree of its own. Cell area fell by 96,700 um2 (7.2%) against the goal of 5%: 58,000 um2 from
shared ties and the rest from the enable logic that the gates replace, less the larger tree and
505 more hold cells.

Not checked or open
-------------------

* The core clock's skew budget (above) and the spare share, open in tb/pending.
* Scan capture is not timed and has no patterns; every gate's enable is invisible to scan
  (design review DR13-4).
* The hand-off LEF's pins have no antenna areas, and the hand-off Liberty has not been tried in a
  test top.
* The three mutants argued in tb/README.rst, and an equivalence run of 1.2 against 1.3, which
  was not made (design review DR13-5).
* The layout was built in a clone of ``86d9ebf`` updated to ``f94ee62``, with the finish stage
  run again, not in a single clone of ``f94ee62``.
