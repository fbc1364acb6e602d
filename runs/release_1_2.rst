Release 1.2
===========

Release 1.2 of Himlung-HCS is the layout built from commit ``211aa89``, in two configurations
that share the locked limits: the base (``signoff/hcs_chip.toml``), which is release 1.1's design
with spare cells and the fixes of the 1.1 review, and the ECO (``signoff/hcs_chip_eco.toml``,
``hcs_chip-eco``), which makes the functional change of 1.2 on the base's finished database
through the spares and metal alone. The ECO's layout is the one handed off. The RTL of the base
is still frozen at ``2adc6ad``. What changed since 1.1:

* The base layout holds 72 clusters of 16 spare gates and a flop, 1,152 cells with 144 tie
  cells, placed after the scan chains by ``flow/spares.tcl`` (Himlung-HCS plan, section Spare
  cells). The floorplan check counts them and their distance to every register.
* Placement builds a buffer tree for every net that reaches two or more SRAMs, the BIST data
  among them, and repairs the nets of ``test_mode`` and ``scan_en`` with their case analysis
  lifted. The tree and finish stages report those nets' slew and the ``core_clk`` skew and
  insertion delay (run record Release 1.1 review findings).
* Each link's ``truncated`` counter stops at 0xFFFF, and ``ID`` reads 0x48435302
  (Himlung-HCS interface, section Release 1.2). The change is kept as patches in eco/ and made by
  ``flow/eco.tcl`` on the routed base through 79 spares (run record Release 1.2 ECO).

Run
---

We cloned main at ``211aa89`` into an empty folder (``build`` a link to an empty folder) and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` there. It built the base from RTL to GDS, then
the ECO, ran the whole sign-off on the base, the own checks on the base, the whole sign-off on the
ECO, the own checks on the ECO, and the hand-off from the ECO's layout. We committed its figures
and generated files from that folder.

It ran 2 h 20 min (8,398 s) and exited with status 2, because two report scripts of the hand-off
failed on the ECO's layout (below); every check passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC, Dec 25 to 26)
     - Result
   * - Synthesis and the base layout to GDS
     - 23:21 to 23:34
     - finish stage met timing (+0.165 ns setup, +0.091 ns hold extracted)
   * - ECO stage and its GDS, patched synthesis
     - 23:34 to 23:43
     - 79 spares, 203 nets rerouted, ``ECO: passed``
   * - Whole sign-off of the base
     - 23:43 to 00:38 (LVS 3,294 s)
     - ``SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - Own checks on the base
     - to 00:40
     - all passed
   * - Whole sign-off of the ECO
     - 00:40 to 01:38 (LVS 3,496 s)
     - ``SIGNOFF PASS hcs_chip-eco: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - Own checks on the ECO
     - to 01:41
     - all passed
   * - Hand-off from the ECO's layout
     - to 01:42
     - views, timing reports and pad map written; timing excerpt and the ECO stage's table
       against sign-off failed

Own checks on the base, as the run printed them:

.. code-block:: text

   scan shift: PASS, 8 chains of 1524 to 1525 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 3 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 1 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 36 s
   PASS spares: 1152 cells and 144 tie cells in 72 clusters, 1.99% of 57762 other cells without ties (misnamed: )
   PASS spares: every register within 200 um of a cluster (12197 registers, farthest 191.4 um, 0 beyond: )
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.512 ns at u_core.gen_bank[2].u_frame_bank.u_sram.u_macro/B_DOUT[26], limit 0.420 ns
   hold buffer area: PASS 1150 hold cells, 16832 um2 of 1333564 um2 of standard cells, 1.26% against 8.0%
   tm2 spacing: PASS 2325 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 15.2 mV (1.27%) from 6 pads, VSS 13.3 mV (1.11%) from 6 pads, against 2.5%
   finish vs signoff: runs/finish_vs_signoff.rst written, 12 rows, 0 over 0.020 ns

The floorplan check passed every line (utilization 51.5%, chains of 1,524 and 1,525 flops, every
spare line). On the ECO:

.. code-block:: text

   eco compare: PASS
   scan shift: PASS, 8 chains of 1524 to 1525 flops with 2 lockups shifted intact at 40 ns on build/eco/layout/final.v in 3 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/eco/layout/final.v in 33 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of build/eco/src/design.json in 1 s
   hold buffer area: PASS 1150 hold cells, 16832 um2 of 1333564 um2 of standard cells, 1.26% against 8.0%
   tm2 spacing: PASS 2325 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 15.3 mV (1.28%) from 6 pads, VSS 13.4 mV (1.12%) from 6 pads, against 2.5%
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.512 ns at u_core.gen_bank[2].u_frame_bank.u_sram.u_macro/B_DOUT[26], limit 0.420 ns

The equivalence checker proved the ECO's final netlist equal to the patched RTL with ``scan_en``
and ``test_mode`` held at 0 (``make eco-equivalence``). Its verdict line is kept in the tools notes
(Tools, section Log excerpts).

Sign-off's frozen check on the ECO passed 9 of 9 items (ports, pins, pin order, outline,
placement, base layers, clock tree, TopMetal1, TopMetal2), with ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` all 0 and ``nets_rerouted`` 212 against
the bound of 300. Its equiv check proved the ECO's netlist equal to the patched RTL's synthesis
(51,252 cells, against 51,451 of the base's), and its gatesim check passed all 24 items with the
patched bench, whose ``saturation`` run drives every link's ``truncated`` counter past 0xFFFF on
the synthesized and the final netlists. Coverage was 100% of lines and branches on both; the
mutants caught were 27 of 30 and 20 of 20 on both, with the same three survivors as 1.1 (argued
in tb/README.rst).

The two failures were report scripts, not checks of the layout. ``scripts/timing_excerpt.tcl`` and
``scripts/finish_vs_signoff.py`` looked for the one input of the sign-off report whose name ends
in ``final.def``, and the ECO's report names two, its own and the base's, which is its frozen
start:

.. code-block:: text

   finish vs signoff: FAIL, build/signoff/hcs_chip-eco/report.json names 2 inputs ending in final.def, not one

Both now look the layout's DEF up by its path (``06c8bb8``). We ran the two targets again, with
the scripts of that commit, on the same build and the same report: the excerpt kept 0 of 18
slacks over 5 ps from sign-off, and the ECO stage's slack lay within 0.020 ns of sign-off's in all
12 rows. A whole ``make signoff`` with the fixed scripts has not been run.

A build of ``b8ea054``, made in another clone before the release run with the same flow scripts,
wrote byte-identical base and ECO DEFs. Its partial sign-off runs are in the ECO record and the
review record.

Release bars
------------

On the same build, one at a time and with nothing else running, ``signoff run
signoff/hcs_chip.toml --release`` took 56.4 min (01:43 to 02:40):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Then ``signoff run signoff/hcs_chip_eco.toml --release`` took 58.6 min (02:40 to 03:39):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hcs_chip-eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs matched the figures that the ``--record`` run wrote to runs/signoff.csv.

1.1 against 1.2
---------------

Each column names its run: 1.1 is the ``make signoff`` run on the clean clone of ``26341cc``
(run record Release 1.1), and both 1.2 columns are the run above. Setup is the worst at each
corner over all clocks of the mode, and hold likewise. The SRAM slack, hold cells and drop
estimate are the own checks of ``make signoff`` on each layout.

.. include:: release_1_2_table.rst

The worst setup in func and bist at the slow corner fell from +0.369 and +0.270 ns to +0.164 ns.
The BIST data chain of 1.1 is gone: every path into an SRAM pin in bist ends the finish stage at
+2.609 ns or more (``final_slack.txt``, group ``sram_to``), where 1.1 had +0.270 ns on
``A_BIST_DIN[0]``;
the worst path of 1.2 is a BIST compare, ``u_csr.bist_invert[1]`` to ``u_mbist.fail[1]``, through
small cells on 680 um of wire, which the finish stage's setup repair leaves alone above its
margin of 0.05 ns (run record Release 1.1 review findings, section BIST write data). The worst in
shift is ``rst_n`` recovery at a bank register, +2.082 ns against +3.794 ns. The ECO moved no
worst slack by more than 2 ps. The tree stage's hold repair added fewer cells (1,150 against
1,347), and ``core_clk`` skew rose from 0.680 to 0.699 ns. The ECO's synthesized netlist has 199
fewer cells than the base's, since the patched RTL synthesizes differently; the ECO layout holds
the base's cells.

Hand-off
--------

``make signoff`` wrote the hand-off from the ECO's layout (``build/handoff/views.txt``):

.. code-block:: text

          bytes  view
      294378532  build/handoff/gds/hcs_chip.gds
         900866  build/handoff/lef/hcs_chip.lef
       54469199  build/handoff/netlist/hcs_chip_lvs.v
       12254375  build/handoff/netlist/hcs_chip.v
         134803  build/handoff/liberty/hcs_chip_slow.lib
       91421028  build/handoff/spef/hcs_chip_slow.spef
         132269  build/handoff/liberty/hcs_chip_typ.lib
       91421025  build/handoff/spef/hcs_chip_typ.spef
         132764  build/handoff/liberty/hcs_chip_fast.lib
       91421028  build/handoff/spef/hcs_chip_fast.spef
           6707  build/handoff/liberty/README.txt
        1444957  build/handoff/sdc/func.sdc
          17324  build/handoff/sdc/shift.sdc
        1444957  build/handoff/sdc/bist.sdc

The GDS is the ECO's ``final.gds``. The timing excerpt (runs/timing_reports.rst), the ECO stage
against sign-off (runs/eco_vs_signoff.rst), the finish stage against sign-off on the base
(runs/finish_vs_signoff.rst) and the pad map (doc/pad_map.rst) are the generated files of this
run, the first two written again with the scripts of ``06c8bb8`` as said above.

What failed or was not run
--------------------------

* The kit's extra DRC rules were not run on either layout (``[decks] extra_rules = false``).
* The whole ``make signoff`` was not run again after the two report scripts were fixed.
* The patched bench's ``saturation`` run simulates 13.4 ms and takes about 74 s on the RTL, so the
  bench's runs take 100 s together against the 40 s that sign-off suggests. Gatesim and mutants
  of the ECO configuration took 1,021 s and 1,683 s, against 541 s and 898 s for the base.
* Scan capture is still untimed, the LEF abstract's pins carry no antenna areas, and the
  Liberty models were not tried in a test top, as in 1.1.
