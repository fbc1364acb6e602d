Himlung-HCS integration notes
=============================

Himlung-HCS is one flat level, ``hcs_chip``, on a 2,994 um square die in
IHP SG13G2, with ten 512x32 SRAMs, about 39,000 standard cells from synthesis and a ring
of 78 pads on 80 pad sites. The pins, registers and resets are specified
in the interface document (Himlung-HCS interface), and the floorplan is
derived in the implementation plan (Himlung-HCS plan, sections Floorplan
and RTL freeze).

Unless another run is named, the layout figures come from release 1.7,
the layout that ``make signoff`` built on a clean clone of main at
``e6cb591`` (run record Release 1.7), the same as release 1.6's. Its timing is signed off on the kit's own standard-cell
Liberty (libs.ref, revision 0.1.4, November 2025) at the slow, typical and
fast corners. The hand-off Liberty models, their notes, the SPEF and the
timing reports come from the same Liberty files and from sign-off's
extraction. Releases 1.6 (``8c3c48c``), 1.5 (``f236e8f``), 1.4 (``2d1cd10``) and 1.3 (``f94ee62``) stand on the same die, and releases
1.2 (``211aa89``) and 1.1 (``26341cc``) on the
larger die of 3,055 um; release 1.0 (``8724f0e``) was signed off on
revision 0.1.3, the flow platform's copy.

Release 1.7
-----------

Release 1.7 is release 1.6's netlist and layout; its RTL differs only in
the SRAM wrapper's assertion of the BIST enable rule, which now counts a
change of the BIST enable only where the core reset was inactive at both
edges. A simulation of the RTL that drives ``rst_n`` during a BIST run no
longer stops there. Pins, registers, function, die, pad ring, test modes
and hand-off views are those of release 1.6.

Release 1.6
-----------

Release 1.6 keeps the pins, registers, die and pad ring of release 1.5 and
mends two faults of its function. A hit whose eighth nibble a receiver
takes in the link cycle in which a link reset reaches it now goes on to its
link FIFO, whose flush counts it as overflow or flushed; in 1.5 it was
dropped uncounted. A link reset still drops a partial hit, and a receiver
that then waits for an idle slot counts the nibbles it skips. The memory
BIST leaves its first busy cycle idle, so no port of a macro is accessed at
the edges next to a change of its BIST enable, as the macro's datasheet
asks, and a run keeps ``STATUS.busy`` high one core cycle longer (5,123
cycles). Nothing else in functional use changes; no equivalence proof with
an earlier release stands for 1.6.

Release 1.5
-----------

Release 1.5 keeps the function, pins, die and pad ring of release 1.4 and
tests the SRAMs' functional ports in production. The functional memory
enables of every macro are held low only while ``scan_en`` is high, so a
capture cycle can write and read the arrays, and the BIST port stays off
through test mode. The equivalence checker proves the 1.5 netlist equal to
the 1.4 RTL with ``test_mode`` and ``scan_en`` low (``make
equivalence-release``), so nothing changes in functional use. The hand-off
patterns (format 2) end with memory patterns of three capture edges each,
which the tester applies as one block after a run of the memory BIST and a
reset into test mode, in file order (Himlung-HCS test modes, section
Tester sequence). A rerun of any memory pattern needs the whole block
again. The ordinary patterns are applied as in 1.4. The arrays' contents
are lost in every scan test, as the BIST's are.

Release 1.4
-----------

Release 1.4 keeps the function, pins, die and pad ring of release 1.3 and
adds a scan capture cycle for production test. The 536 clock gates take
``scan_en`` on their test enable in place of ``test_mode``, so that a
capture leaves each gate to its functional enable. The equivalence checker
proves the 1.4 netlist equal to the 1.3 RTL with ``test_mode`` and
``scan_en`` low (``make equivalence-release``), so nothing changes in
functional use. A fourth timing mode, ``capture``, times the capture cycle
at the scan period of 40 ns, and the hand-off holds stuck-at patterns with
their expected responses and format (``build/handoff/patterns``, note
Himlung-HCS scan patterns), applied as the test note says (Himlung-HCS
test modes, section Tester sequence).

The spare clusters hold 13 cells in place of 16, and the clock tree is
balanced on a closer estimate of its wires, so the layout differs from
1.3's inside the core. The hand-off LEF's pins now carry antenna areas,
taken from the pad cells on each pin's net, and the hand-off timing models
have been timed in a test top against the flat chip (``make liberty-top``).

Release 1.3
-----------

Release 1.3 has the behaviour of release 1.2 (``ID`` reads 0x48435302, and
each link's ``truncated`` counter stops at 0xFFFF), now in the RTL, and a
new base: clock gates on the register banks that load on an enable, shared
tie cells, and an outline re-derived at 53% utilization, so the die shrinks
from 3,055 to 2,994 um square. The pads keep their order and sides, at a
pitch of 117.70 um in place of 120.75 um, and the core ring, the grid and
the monitor keep-out follow the smaller core. Nothing seen at the pins or in
the registers changes. A board laid out for 1.2 needs the new pad pitch and
die size.

The base holds clusters of 16 spare cells across the core, every register
within 200 um of one (Himlung-HCS plan, section Spare cells); release 1.4
has 13 a cluster.

Die, core and seal ring
-----------------------

All coordinates are die coordinates in um, with the origin at the die's
south-west corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Extent
     - Source
   * - Die
     - (0, 0) to (2994, 2994)
     - ``DIEAREA`` of the DEF, ``flow/settings.tcl``
   * - Seal ring, metal stack
     - 32.2 to 36.4 from each die edge
     - the kit's ``sealring`` cell as ``flow/finish_gds.py`` places it,
       read from the GDS
   * - Seal ring, passivation ring
     - 25.0 to 29.2 from each die edge
     - as above
   * - Bond pads (TopMetal2, 70 x 70)
     - 63 to 140 from the die edge, opening 63 to 133
     - ``flow/finish_gds.py``
   * - Pad cells (180 deep) and corner cells
     - 140 to 320 from the die edge
     - ``flow/floorplan.tcl``
   * - Core ring, VDD line (TopMetal2)
     - 332.88 to 342.88 from the die edge
     - ``SPECIALNETS`` of the DEF
   * - Core ring, VSS line (TopMetal2)
     - 347.88 to 357.88 from the die edge
     - as above
   * - Core
     - (362.88, 362.88) to (2630.88, 2630.88), 2,268.00 square
     - ``flow/settings.tcl``, DEF rows
   * - Monitor keep-out
     - (362.88, 2330.88) to (662.88, 2630.88)
     - ``BLOCKAGES`` of the DEF

The kit's seal ring cell spans the whole die, and its edge box is the die
outline. ``flow/finish_gds.py`` sizes it to the die and keeps fill 4 um
inside it.

Each bond pad is as wide as its pad cell's pad bar, the 70 x 3 um TopMetal2
shape of the cell's pad pin on its outer edge, and centred on it. In the
kit's pad cells (``sg13g2_io.gds`` and ``sg13g2_io.lef``) that bar runs from
5 to 75 um across the 80 um cell, so the bond pads lie on the cells' centre
lines. Release 1.0 placed them 0.62 um off that line: its merge took the
width of the cells' GDS bounding box, 81.24 um since the NWell layer
reaches 0.62 um beyond the 80 um outline on both sides, for the cell's
width, and so set each bond pad 5.62 um in from the cell's origin in place
of 5 um. ``make pad-map`` now fails where an opening stands more than
0.005 um off its place; on the 1.0 layout it fails with 0.620 um.

Package and pad map
-------------------

The chip is planned for an 80-lead QFN with 20 leads a side (Himlung-HCS
plan, first section), one for each pad site. The pads stand at a pitch of
117.70 um, 20 sites on each side between the corner cells. Two sites at the
west end of the north side are reserved for the monitor and hold no pad.
The bonding diagram is not part of this project.

The pad map below is generated from the finished layout by ``make
pad-map`` and checked there against the plan's pad table.

.. include:: pad_map.rst

Monitor keep-out
----------------

The north-west 300 x 300 um of the core, (362.88, 2330.88) to (662.88,
2630.88), is kept free for a temperature and dose monitor that another
group merges at tape-out. The flow keeps it empty as follows.

* The floorplan (``flow/floorplan.tcl``) puts a hard placement blockage on
  it and an obstruction on each of Metal1 to Metal5 and TopMetal1, and cuts
  the cell rows back to its east edge, so no cell or filler cell can be
  placed there and the router draws no signal wire there.
* The grid builder stops the Metal5 and TopMetal1 straps at its edge, and
  the cell rails end with the rows, so the keep-out holds no grid.
* ``flow/finish_gds.py`` lays no fill in it, nor within 2 um of it, on any
  layer.
* The TopMetal2 core ring passes outside it, along the core's west and
  north edges, as everywhere else.

A query of the GDS of an earlier layout (the clean rebuild of commit
``2797e7e``) found no shape on Activ, GatPoly or any metal from Metal1 to
TopMetal2, drawn or fill, inside the keep-out. On release 1.2 the floorplan
check (``make floorplan-check``) found no cell, row, signal wire or supply
shape inside it, and so it did on release 1.3; their GDS was not queried
again.

The two reserved sites are sites 1 and 2 of the north side, from the
north-west corner cell (x 320 to 561.5). They hold five
``sg13g2_Filler10000`` I/O fillers, from x 320 to 570, which carry the pad
ring's supply rails across the gap by abutment as every I/O filler does.
They have no bond pad. The monitor has no port in the netlist, so today no
net leads to the keep-out or to these sites.

A merge at tape-out must do the following.

* Supply. The nearest supply is the TopMetal2 core ring beside the
  keep-out's west and north edges (VSS 5 to 15 um outside the core, VDD 20
  to 30 um outside it) and the cut ends of the Metal5 and TopMetal1 straps
  at its east and south edges. The monitor's supply straps and vias to
  these must be drawn in the merge, and the grid check and the static drop
  analysis run again with the monitor's load.
* Signals. Any monitor pin that leaves the chip needs a pad cell in one of
  the reserved sites in place of the fillers, with a bond pad like those
  of ``flow/finish_gds.py``, and a wire from the pad's core side into the
  keep-out. Signal wires must stay on Metal1 to Metal5, which pass under
  the TopMetal2 ring, since sign-off allows no signal above Metal5.
* Fill. The monitor's layout must bring its own fill, including the 2 um
  gap around the keep-out, because the density rules are checked over the
  whole die.
* Checks. DRC with the density rules, LVS with the monitor's netlist, and
  the grid, routing and drop checks must be run again on the merged GDS.

Supplies
--------

Each of the four rails has six pads. VDD and VSS supply the core (1.2 V
at the typical corner) and IOVDD and IOVSS the pad ring.

.. list-table::
   :header-rows: 1

   * - Rail
     - West
     - South
     - East
     - North
   * - VDD
     - ``u_pad_vdd_west0``, ``u_pad_vdd_west1``
     - ``u_pad_vdd_south0``
     - ``u_pad_vdd_east0``
     - ``u_pad_vdd_north0``, ``u_pad_vdd_north1``
   * - VSS
     - ``u_pad_vss_west0``
     - ``u_pad_vss_south0``, ``u_pad_vss_south1``
     - ``u_pad_vss_east0``
     - ``u_pad_vss_north0``, ``u_pad_vss_north1``
   * - IOVDD
     - ``u_pad_iovdd_west0``
     - ``u_pad_iovdd_south0``
     - ``u_pad_iovdd_east0``, ``u_pad_iovdd_east1``
     - ``u_pad_iovdd_north0``, ``u_pad_iovdd_north1``
   * - IOVSS
     - ``u_pad_iovss_west0``
     - ``u_pad_iovss_south0``
     - ``u_pad_iovss_east0``
     - ``u_pad_iovss_north0``, ``u_pad_iovss_north1``,
       ``u_pad_iovss_north2``

The pads join their neighbours' supply rails by abutment. The core grid
(``flow/pdn.tcl``) is built as follows.

* A core ring on TopMetal2 of two lines 10 um wide and 5 um apart, 5 um
  outside the core, VSS inside and VDD outside.
* VDD reaches the ring only at the six VDD pads, through TopMetal2 straps
  30 um wide. VSS leaves the inner line on TopMetal1 straps 10 um wide, under
  the VDD line, to the VSS rail of every pad (78 pads).
* Cell rails on Metal1, 0.44 um wide, along the rows.
* Horizontal Metal5 straps 2 um wide at a pitch of 98.28 um, each centred
  between two cell rails.
* Vertical TopMetal1 straps 5 um wide, in VSS and VDD pairs 20 um apart at
  a pitch of 50.4 um, each strap at least 5.4 um clear of the SRAMs' west
  and east edges; the rows between the SRAM columns reach a strap of each
  supply.
* Cell rails join the TopMetal1 straps through stacked vias six cuts wide
  (about 2.3 um) at every crossing.
* Over each SRAM, Metal5 straps 2 um wide at a pitch of 24 um join its
  vertical Metal4 supply stripes to the TopMetal1 straps.

The whole sign-off run of release 1.3 measured the static drop at
the power of the bench's workload run, fed at supply pins on the bars of
the supply pads:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Limit
   * - VDD
     - 0.193% (2.31 mV)
     - 2.5%
   * - VSS
     - 0.120% (1.43 mV)
     - 2.5%

The power on that run was 36.80 mW, on the run ``test=workload,seed=1``
in mode func at the corner ``typ_1p20V_25C`` (run record Release 1.3).
Release 1.2 read 0.379% and 0.252% at 64.04 mW, release 1.1 0.394% and
0.257% at 65.0 mW, and release 1.0 0.537% and 0.365% at 63.78 mW, on
TopMetal1 pairs at twice the pitch (run record Static IR drop). The
project's own vectorless estimate reads 1.06% and 0.78% on the 1.3
layout.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Note
   * - ``clk_core``
     - 120.24 MHz (8.316 ns)
     - core clock, and the scan clock at 25 MHz in test mode
   * - ``clk_link``
     - 40.08 MHz (24.95 ns)
     - bunch-crossing clock, asynchronous to the core
   * - ``spi_sclk``
     - up to 10 MHz
     - SPI mode 0, stopped and low between transactions
   * - ``out_clk`` (output)
     - 60.12 MHz
     - ``clk_core`` divided by two, forwarded with the output bus

The board must bring the chip up in this order (Himlung-HCS interface,
sections Resets and Registers).

1. Hold ``rst_n`` low, ``spi_cs_n`` high and ``spi_sclk`` low, with
   ``test_mode`` and ``scan_en`` low.
2. Start ``clk_core`` and ``clk_link``, and keep ``rst_n`` low for at least
   100 ns with both running.
3. Release ``rst_n`` while ``spi_cs_n`` is high. The SPI domain leaves
   reset at once, without a synchronizer, so ``rst_n`` must never rise
   during a transaction. The core and link domains leave reset two of their
   own clock cycles after the release, and ``out_clk`` starts.
4. Start the first SPI transaction no sooner than 100 ns after the
   release. ``spi_cs_n`` must stay high for at least 100 ns between
   transactions, and ``spi_sclk`` must be low when it falls.
5. After reset every link is disabled. To align the bunch-crossing counter,
   write ``CTRL`` with ``core_reset`` set and the links disabled, write
   ``BX_OFFSET``, then write 1 to ``COMMAND[0]``. The counter is loaded
   at one link edge within eight link cycles after the ``COMMAND`` write's
   edge 48. The memory BIST, if wanted, runs in the same
   state (Himlung-HCS test modes, section Memory BIST).
6. Write ``CTRL`` with ``core_reset`` clear and the wanted links enabled.
   Each sensor must leave an idle slot after its link is enabled.

A soft reset bit (``CTRL.core_reset`` or ``CTRL.link_reset``) must be held
for at least 1 us.

Board budgets
-------------

The constraints (``constraints/``) encode these budgets at the pins. Every
input is driven through a ``sg13g2_buf_4`` and every output loaded with
10 pF. Cell and net delays take a derate of 5% late and early.

Link inputs, system-synchronous to ``clk_link`` at its pin:

.. list-table::
   :header-rows: 1

   * - Pins
     - Input delay, minimum
     - Input delay, maximum
     - Clock uncertainty, setup and hold
   * - ``link0_data[3:0]`` to ``link5_data[3:0]``, ``link0_strobe`` to
       ``link5_strobe``
     - 2.0 ns
     - 13.0 ns
     - 0.5 ns and 0.05 ns

Output bus, against the rising edge of ``out_clk`` at its own pin. Beats
change on the core edge on which ``out_clk`` falls, so the hold check is
moved back by one core period:

.. list-table::
   :header-rows: 1

   * - Pins
     - Receiver setup (output delay, maximum)
     - Receiver hold (output delay, minimum)
     - Clock uncertainty, setup and hold
   * - ``out_data[11:0]``, ``out_valid``
     - 3.0 ns
     - 1.5 ns (-1.5 ns)
     - 0.25 ns and 0.05 ns

SPI, against ``spi_sclk`` (100 ns):

.. list-table::
   :header-rows: 1

   * - Pins
     - Delay, minimum
     - Delay, maximum
     - Clock uncertainty, setup and hold
   * - ``spi_mosi``, ``spi_cs_n`` (input)
     - 0 ns
     - 45.0 ns
     - 2.0 ns and 0.05 ns
   * - ``spi_miso`` (output)
     - 0 ns
     - 45.0 ns
     - 2.0 ns and 0.05 ns

Asynchronous pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Budget
   * - ``out_busy``
     - at most one core period (8.316 ns) from its register to the pin,
       with no hold relation, since the board takes it through its own
       synchronizer
   * - ``rst_n``
     - at most one core period from the pin to every load, with no hold
       check, since its release is left to the reset synchronizers
   * - ``test_mode``, ``scan_en``
     - held low by case analysis in func and bist, high in shift, and
       ``test_mode`` high with ``scan_en`` low in capture

The tester's budgets and waveform for scan shift and capture are given in
the test note (Himlung-HCS test modes, sections Shift timing and Tester
sequence).

What was run and what was not
-----------------------------

``make signoff`` on release 1.6 gave SIGNOFF PASS with every check of the
function, logic, timing in all four modes, layout and decks, and every one
of the project's own checks passed, the fault grade at 91.80% against the
target of 90% (run record Release 1.6). These parts were left out or are
limited.

* The kit's extra DRC rules are left out of the sign-off configuration
  (``[decks] extra_rules = false``), as a release does above 10,000 cells,
  because two of their parts run flat on one core for hours on this die.
  ``make extra-drc``, which is no release run, ran them on the layout of
  release 1.7: every part found no marker (863 rules), the latch-up part
  after 3 h 46 min and the device-layer part after 5 h 0 min, each flat on
  one core (run record Release 1.7).
* The memory patterns hold only after a run of the memory BIST, applied as
  one block in file order (Himlung-HCS test modes, section Tester
  sequence). A collision of the SRAM's two ports at one address is taken
  as unknown, and the capture power assumes every macro writing and
  reading in every capture cycle.
* LVS compares the SRAMs, pads and filler cells as black boxes, at their
  pins. Their insides are the kit's and are not checked here.
* Fill is not in the extracted timing. ``flow/finish.tcl`` places the
  filler cells, writes the DEF and extracts the parasitics from it, and
  only then does ``flow/finish_gds.py`` draw the metal, Activ and GatPoly
  fill into the GDS. Sign-off reads the layout for extraction from the same
  DEF, so neither extraction sees the fill's capacitance.
* Antenna ratios are checked by the router on the nets it sees. Nets that
  continue into the SRAMs are checked only up to the macro pins.
* The capture cycle is timed for stuck-at patterns at 40 ns. At-speed
  patterns are not offered.

Open items
----------

These stand open in the README's status.

* The monitor is merged at tape-out, with the supply, pads, fill and
  checks listed above.
