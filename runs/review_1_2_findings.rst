Two findings of the 1.2 review, traced
======================================

Two findings of the release 1.2 review were traced to their cause on the finished base layout of
release 1.2 (a clean clone of ``211aa89``). Nothing in that layout or its flow was changed. Every
figure below comes from one of these scripts, run with the router's OpenROAD Tcl from the 1.2
clone (``flow/settings.tcl`` sourced for the kit's LEF and Liberty). The scripts and their logs
were working files of the trace and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Log
   * - ``path_cells.tcl``
     - ``final.odb`` (and the 1.1 ``final.odb``)
     - ``path_cells.log``, ``path_cells_11.log``, ``fanin.log``
   * - ``groups.tcl``
     - ``final.odb`` (and the 1.1 ``final.odb``)
     - ``groups.log``, ``groups_11.log``
   * - ``static_both.tcl``
     - ``final.odb``, ``parasitics/final_slow.spef``, bist constraints
     - ``static_both.log``
   * - ``static_stage.tcl``
     - ``2_place.odb``, ``3_cts.odb``, ``4_route.odb`` with placement estimates
     - ``static_2_place.log``, ``static_3_cts.log``, ``static_4_route.log``
   * - ``replay.tcl``, ``replay2.tcl``
     - ``3_cts.odb`` in the clock-tree stage's three-mode setup
     - ``replay.log``, ``replay2.log``, ``reports/``
   * - ``net_lengths.py``
     - ``final.def``, ``parasitics/final_slow.spef``
     - ``net_lengths.txt``

Worst setup path: bist_invert[1] to fail[1]
-------------------------------------------

Sign-off's bist report (``timing/bist/slow_1p08V_125C/setup.rpt``) gives the path +0.164 ns
of slack. It compares the read data of ``gen_bank[1]``. The fan-in of ``_062966_``, ``_062970_``,
``_062957_`` and ``_062972_`` reaches the 32 registers ``gen_bank[1].u_frame_bank.read_data[0..31]``,
all in the channel row at y = 588 um below that SRAM (x 1127 to 1813 um). It also reaches
``u_mbist.expect_delay2`` and, through ``rebuffer14209``, ``u_mbist.read_delay2``.

.. list-table:: Cells and nets of the path (``final.odb``, ``final.def``, ``final_slow.spef``)
   :header-rows: 1

   * - Cell
     - Place (um)
     - Output net
     - HPWL (um)
     - Routed (um)
     - Extracted wire C (fF)
   * - ``u_csr.bist_invert[1]`` (sdfrbpq_1)
     - 1923, 1355
     - ``u_csr.bist_invert[1]``
     - 4
     - 5
     - 
   * - ``rebuffer24731`` (buf_2)
     - 1934, 1355
     - ``net24732``, 4 loads
     - 757
     - 777
     - 182
   * - ``_062941_`` (xnor2_1)
     - 1394, 1181
     - ``_024035_``
     - 454
     - 463
     - 108
   * - ``rebuffer27836`` (inv_1)
     - 1104, 1019
     - ``net27837``, 4 loads
     - 651
     - 674
     - 138
   * - ``rebuffer27835`` (inv_1)
     - 1334, 603
     - ``net27836``, 7 loads
     - 108
     - 115
     - 
   * - ``_062966_``, ``_062970_`` (a22oi_1, nor4_1)
     - 1248, 607 and 1240, 607
     - ``_024064_``
     - 92
     - 89
     - 
   * - ``_062972_`` (a21oi_2)
     - 1314, 626
     - ``_024066_``
     - 646
     - 1119
     - 260
   * - ``_062973_``, ``_062974_`` (o21ai_1, inv_1)
     - 1393, 1193 and 1396, 1193
     - ``_024068_``
     - 4
     - 5
     - 
   * - ``u_mbist.fail[1]`` (sdfrbpq_1)
     - 1406, 1193
     - ``u_mbist.fail[1]``
     - 687
     - 696
     - 107

The path leaves the CSR at x = 1923 um, drops to the BIST controller at y = 1181 um, goes down
to the channel of ``gen_bank[1]`` at y = 603 um and comes back up to the BIST controller. That is
some 3,240 um of routed wire in seven nets, driven by buf_2, xnor2_1, inv_1 and a21oi_2 cells.
The return net ``_024066_`` alone is routed 1.7 times its bounding box, mostly on Metal4 and
Metal5 (Metal3 218, Metal4 565, Metal5 325 um). Its 263 fF cost 1.30 ns at ``_062972_``.

Each end is held where it is by connections that have nothing to do with this path:

- ``bist_invert[1]`` sits in the CSR's own cluster (CSR flops' centroid 2169, 1489 um, SPI unit's
  1966, 1580 um). Its D input comes from ``_057498_`` of the CSR's write decode next to it, its
  clock leaf and reset buffer are shared with other CSR flops, and ``net24732`` also feeds the
  read-back mux (``_057497_``, ``_056262_``) and the scan input of ``bist_refused``. All ten
  ``bist_invert`` flops lie within 1877 to 1939 um in x.
- ``fail[1]`` sits in the BIST controller, next to ``expect_delay2`` (1388, 1212 um), which is its
  scan predecessor (its SCD) and shares its clock leaf ``clknet_leaf_6__000661_`` with only
  ``busy``. That leaf hangs on the BIST's clock gate ``u_mbist.u_clock_gate.u_gate`` at
  (1209, 1227). Its reset net is shared with ``fail[0]`` and run former flops, and its output
  goes to the CSR read-back cell ``_056290_`` at (1901, 1370). Eight of the ten fail flops lie
  within 1365 to 1439 um in x and 1193 to 1231 um in y, about 600 um from the nearest SRAM
  channel.
- ``_062941_`` sits beside ``expect_delay2``, whose net feeds the other macros' xnor cells at the
  same spot.
- The compare cells (``_062966_`` and the nor4 tree) sit at the capture registers of
  ``gen_bank[1]``, which the placement stage fixes in the channel row before global placement
  (section "SRAM pin registers" of the placement script). The 32 read-data nets pull them there.

The placement estimate never showed this path as critical. Timed with placement estimates, the
path has +2.084 ns of slack on ``2_place.odb`` and +1.371 ns on ``final.odb``, against +0.165 ns
with the finish stage's extraction of the same database (``static_both.log``). The worst core
clock slack in the placement stage's report is 0.809 ns (``reports/place_slack.txt``), so the
timing-driven placement had no reason to weight these nets. The gap comes from wire capacitance
on these long upper-layer nets:

.. list-table:: The same nets in one session on ``final.odb``, bist mode, slow corner
   :header-rows: 1

   * - Net
     - Placement estimate C (pF)
     - Extraction C (pF)
     - Delay, estimate (ns)
     - Delay, extraction (ns)
   * - ``net24732``
     - 0.149
     - 0.198
     - 0.419
     - 0.539
   * - ``_024035_``
     - 0.082
     - 0.111
     - 1.168
     - 1.448
   * - ``_024066_``
     - 0.179
     - 0.263
     - 0.929
     - 1.305
   * - Path slack
     - 
     - 
     - +1.371
     - +0.165

The estimate takes 0.173 fF/um, while the extraction at the slow corner gives 0.21 to 0.23 fF/um
on these nets (the slow SPEF is the nominal one with its capacitance scaled by 1.12).

**Cause.** The compare for each macro is fixed at that macro's channel by its 32 capture
registers, while the register that launches into it (``bist_invert[k]``, in the CSR) and the one
that captures from it (``fail[k]``, in the BIST controller) are kept 600 to 900 um away by their
own clock leaves, scan neighbours, reset nets and the CSR's write and read-back logic. So the
path crosses the core three times. Placement estimates put it at +1.4 to +2.1 ns, and the
timing-driven placement never pulled the ends together.

In the release 1.1 layout (``final.odb`` of ``26341cc``) the ends sit in the same places: ``bist_invert[1]``
at (1935, 1382), ``fail[1]`` at (1532, 1193) next to the BIST clock gate at (1508, 1242). We did
not trace the 1.1 compare cells or its path. Its +0.270 ns comes from the release 1.1 record and
is not in the 1.1 sign-off report's listed paths, so the difference of 0.106 ns is not explained
here.

**Proposed fix (placement stage).** We propose placing each ``u_mbist.fail[k]`` flop with the SRAM
pin registers before global placement. Each one would be fixed in the channel row of the macro
whose capture registers it compares, at the mean x of those registers, and released after the
scan stitching as the pin registers are. The search can follow the fan-in of the flop's D pin back
to the capture registers, as ``fanin_registers`` in ``path_cells.tcl`` does. Then the compare, its
reduction and the fail register lie together. The path keeps one long net from the CSR
(``bist_invert[k]`` to the xnor, about 1,200 um Manhattan for bank 1) instead of four.

The cost is as follows:

- The BIST's gated clock reaches ten channels instead of one cluster. That is some millimetres of
  clock wire and one leaf buffer per channel. It toggles only while the BIST runs.
- Each ``fail[k]`` output to the CSR read-back grows to about 1 mm, on a path with room to spare
  (not timed here).
- The BIST scan segment is reordered by the stitching.

Raising the weight of timing-critical nets in the timing-driven placement cannot help, because
the estimate never reported this path as critical. Estimates closer to the extraction on long nets
would make the timing-driven placement see such paths. That is a larger change to the wire
estimates and is not proposed here. A region for the compare logic was not examined. Nothing here
was run through placement, so the gain is an expectation and not a measurement.

Static-net slew: placement against route and finish
-----------------------------------------------------

The reports disagree by four to five times:

.. list-table:: Static-net slew reports of the base layout (``reports/*_static_slew.txt``)
   :header-rows: 1

   * - Stage
     - test_mode worst (ns)
     - scan_en worst (ns)
     - Worst pins
   * - place
     - 0.202
     - 0.257
     - ``rebuffer18724/X``, ``rebuffer20187/X``
   * - cts
     - 0.182
     - 0.257
     - ``u_pad_test_mode/p2c``, ``rebuffer20301/X``
   * - route (finish stage, extracted)
     - 0.973
     - 1.205
     - ``rebuffer18775/A``, ``rebuffer19794/A``
   * - final (extracted)
     - 0.973
     - 1.205
     - same

**The placement and clock-tree figures are wrong.** They come from nets that carry no wire
parasitics at all. In both stages, ``estimate_parasitics -placement`` runs while every mode still
holds ``test_mode`` and ``scan_en`` by case analysis, and the estimate leaves the constant nets
without wire parasitics. ``lift_static_ports`` then removes the case analysis but does not
estimate again, so ``write_static_slew`` times those nets with pin capacitance only.

``replay.tcl`` sets up ``3_cts.odb`` as the clock-tree stage does (three modes, slow scenes,
platform wire values, one estimate). It reproduces the stage's report exactly, and then shows
the missing wire:

::

   test_mode 85 409 0.182 u_pad_test_mode/p2c 0
   scan_en 2082 14275 0.257 rebuffer20301/X 0
   NETREPORT ordinary net          Net net24732   Wire capacitance: 0.1336
   NETREPORT static net, case analysis lifted, before a new estimate
                                   Net net20617   Wire capacitance: 0.0000
   NETREPORT static net, after a new estimate
                                   Net net20617   Wire capacitance: 0.1342
   test_mode 85 409 0.875 _069958_/B 0
   scan_en 2082 14275 1.114 u_core.u_out_framer.out_data[0]$_DFFE_PN0P_/SCE 0

The last two lines are the flow's own ``write_static_slew`` after one more
``estimate_parasitics -placement`` (``reports/cts_replay_estimated_static_slew.txt``). They agree
with the extracted 0.973 and 1.205 ns to within about 10%. The per-net comparison below was made
in one session on ``final.odb`` (``static_both.tcl``, bist constraints only, case analysis lifted
before the estimate). Each net was first timed with placement estimates and then with
``final_slow.spef``.

.. list-table:: Worst static nets, estimate and extraction in one session
   :header-rows: 1

   * - Net (port)
     - Routed (um): M2 / M3 / M4 / M5
     - Estimate C (pF)
     - Extracted C (pF)
     - SPEF R sum (ohm)
     - Slew, estimate (ns)
     - Slew, extraction (ns)
   * - ``net20617`` (scan_en), ``rebuffer19794/A``
     - 842: 181 / 97 / 541 / 23
     - 0.134
     - 0.177
     - 934
     - 0.984
     - 1.199
   * - ``net18755`` (test_mode), ``rebuffer18775/A``
     - 1152: 381 / 117 / 570 / 83
     - 0.187
     - 0.265
     - 1374
     - 0.832
     - 0.966
   * - ``net26781`` (test_mode), ``_052667_/B``
     - 494: 5 / 59 / 89 / 341
     - 0.086
     - 0.125
     - 559
     - 0.728
     - 0.950
   * - ``net21057`` (scan_en), ``out_data[0]/SCE``
     - 852: 0 / 7 / 483 / 361
     - 0.147
     - 0.121
     - 796
     - 1.114
     - 0.914
   * - ``net19865`` (scan_en), ``rebuffer19879/A``
     - 772: 113 / 84 / 514 / 61
     - 0.132
     - 0.120
     - 901
     - 0.949
     - 0.872

Once the wire is there, the two methods agree to within about 25% per net, in both directions.
The estimated wire lengths (C divided by 0.173 fF/um) come within 10% of the routed lengths.
The estimate's R (2.07 ohm/um) is higher than the extracted one, because the router put most of
these nets on Metal4 and Metal5. The estimate's C is lower than the extraction on three of the
five nets and higher on two. The worst slews come from the drivers themselves (inv_1 and buf_1
cells driving 120 to 265 fF, with output slews of 0.87 to 1.19 ns), not from the wire.

The blind estimate most likely affected the repair as well. The placement stage's second
``repair_design`` runs after ``lift_static_ports`` on the same zero-wire nets, unless it estimates
them itself (not checked). ``2_place.odb`` timed with a fresh
estimate (``static_2_place.log``) shows static-net slews up to 2.487 ns (``rebuffer22827/A`` on
``net20746``), 0.02 ns under the cells' ``max_transition`` of 2.507 ns. On ``3_cts.odb`` the
worst was 1.114 ns. We did not trace which change of the clock-tree stage lowered it. The
extracted 1.205 ns at the finish stage is within
the limit, and the finish stage reported no misses.

**Proposed fix.** In the placement and clock-tree scripts, run ``estimate_parasitics -placement``
again after ``lift_static_ports`` and before both the second ``repair_design`` and
``write_static_slew``. In the 1.3 flow, the lines in question are these:

- ``flow/place.tcl``: between ``lift_static_ports`` and the second ``repair_design``, and again
  before ``write_static_slew place`` with the case analysis lifted.
- ``flow/cts.tcl``: before ``write_static_slew cts``.

The re-estimate must not go inside ``write_static_slew`` itself, because the finish stage calls it
on extracted parasitics. It costs one estimate, about 1.6 s here. The placement repair will then
buffer the static nets as the finish stage sees them. This adds some buffers, a small cost against
the area target, and the number was not measured.

Not checked
-----------

- The fixes were not run through the flow. Their effect on slack, area and power is expected but
  not measured.
- The 1.1 path's cells and its +0.270 ns were not traced. Only the positions of its ends and of
  the BIST clock gate were read.
- The per-net comparison used the bist constraints only. The stage reports take the worst over
  func, shift and bist, which accounts for 0.966 against 0.973 ns on ``rebuffer18775/A``.
- Whether ``repair_design`` estimates wire for nets that it did not change was not examined apart
  from the final result on ``2_place.odb``.
- ``net_lengths.py`` reports a net that it cannot find as ``missing``. This was tried once with a
  name that does not exist (``no_such_net``) and gave ``missing missing``.

After: the release 1.3 layout
-----------------------------

Both proposed fixes went into the flow of release 1.3, the first as proposed and the second in
the placement stage's repair and in the static-net reports of the placement and tree stages. The
figures below are from the layout that ``make all THREADS=8`` built in a clean clone of
``86d9ebf``, timed in one router session on its ``final.odb`` with the finish stage's
``final_slow.spef`` and the bist constraints.

.. list-table:: The BIST compare path, bist mode, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.2 base
     - Release 1.3 (``86d9ebf``)
   * - ``fail[1]`` placed at (um)
     - 1406, 1193, in the BIST controller
     - 1463, 605, in the channel of ``gen_bank[1]``
   * - ``bist_invert[1]`` placed at (um)
     - 1923, 1355
     - 1903, 1353
   * - Slack of ``bist_invert[1]`` to ``fail[1]``
     - +0.164 ns (sign-off), +0.165 ns (finish stage)
     - +3.576 ns
   * - Worst of the ten ``bist_invert[k]`` to ``fail[k]`` paths
     - +0.164 ns
     - +1.767 ns (macro 3)

The path now has one long net, from ``bist_invert[1]`` to its compare at the channel (0.111 pF,
0.82 ns), and the compare, its reduction and the fail register lie together. The worst setup
path of the finish stage is now a run former path at +0.297 ns.

.. list-table:: Static-net slew reports of the 1.3 layout (``reports/*_static_slew.txt``)
   :header-rows: 1

   * - Stage
     - test_mode worst (ns)
     - scan_en worst (ns)
   * - place
     - 1.312
     - 1.283
   * - cts
     - 1.576
     - 1.024
   * - route (finish stage, extracted)
     - 1.838
     - 1.361
   * - final (extracted)
     - 1.057
     - 1.361

With the nets estimated again once the case analysis is lifted, the placement and tree stages
report the static nets in the range that extraction gives, and none misses a limit. The route
stage's ``test_mode`` figure of 1.838 ns was repaired by the finish stage to 1.057 ns.
