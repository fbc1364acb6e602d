Himlung-HCS plan
================

Himlung-HCS is the readout chip of one stave of a monolithic pixel tracker.
It serves six sensors. Each sensor sends 32-bit hits at up to 5 Mhits/s on a
4-bit link. The chip files the hits into eight frame banks by timestamp,
sorts every closed frame, joins neighbouring pixels into clusters and sends
36-bit cluster words on a 12-bit bus with a forwarded clock. It sustains
30 Mhits/s at a mean cluster size of three. The pins, formats, registers
and resets are specified in the interface document (Himlung-HCS interface).
This note gives the structure, the clocks, the floorplan and the budgets
behind them.

The chip is built in IHP SG13G2 as one flat level, ``hcs_chip``, with about
32,000 standard cells in the specification's estimate (51,397 from
synthesis, see Floorplan), ten two-port 512x32 SRAMs
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) and 80 pads in a 20-a-side QFN. At
this size a flat layout is quick, and a hardened partition would add
abstracts, boundary budgets and a split IR-drop budget with nothing reused.
Timing, sign-off and the 2.5% IR-drop limit are therefore all on this one
level.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Link receiver (x6)
     - ``link_rx``
     - link
     - nibble capture, alignment, framing errors, frame stamp
   * - Link FIFO (x6)
     - ``link_fifo``
     - link, core
     - eight hits, Gray pointers, flush handshake
   * - Frame clock
     - ``frame_timer``
     - link, core
     - bunch-crossing counter, delayed Gray copy for the core
   * - Hit router
     - ``hit_router``
     - core
     - acceptance rules, per-link wait, bank state, close rule, interlock
   * - Frame bank (x8)
     - ``frame_bank``
     - core
     - SRAM with channel write, address and capture registers
   * - Run former
     - ``run_former``
     - core
     - drains a closed bank through the sorting network into the run store
   * - Sorting network
     - ``sort_network``
     - core
     - pipelined Batcher odd-even network, ``SORT_WIDTH`` inputs
   * - Merge engine
     - ``merge_engine``
     - core
     - merge passes between the sort buffers, final pass to the clusterer
   * - Sort buffer (x2)
     - ``sort_buffer``
     - core
     - SRAM with capture register
   * - Clusterer
     - ``cluster_tree``
     - core
     - eight ``region_unit`` and seven ``cluster_merge`` nodes
   * - Output framer
     - ``out_framer``
     - core
     - header, cluster words, trailer, three beats a word
   * - SPI and registers
     - ``spi_slave``, ``csr``
     - SPI, core
     - register access by toggle handshake, counters
   * - Memory BIST
     - ``mbist``
     - core
     - March C- on all ten macros through their BIST ports
   * - Clocks and resets
     - ``clk_rst``
     - all
     - test clock muxes, reset synchronizers, ``out_clk`` divider

Hits flow from the receivers through the FIFOs to the router, which writes
each accepted hit into the bank of its frame. A bank holds one frame at a
time. When a frame closes, the run former reads its bank one word a cycle,
sorts groups of ``SORT_WIDTH`` words and appends the sorted runs to sort
buffer 0, which serves as a circular run store for queued frames. The merge
engine merges the runs of the oldest frame in ``M`` passes, alternating
between the two sort buffers, and its final pass streams the frame in key
order to the clusterer. The clusterer forms clusters group by group and
hands them to the framer.

Frame schedule
--------------

Frames are 16 bunch crossings (48 core cycles) long. The frame number is
8 bits wide through the router, so that frames 8 and 16 apart never look
alike even when the banks lag far behind the link clock. Each bank is open
for exactly one frame, and reopens for the frame eight later only when it
closes. A hit for a bank that is still open for an older frame waits at the
head of its own FIFO and holds only its own link. The close rule looks at
the FIFO heads, so a waiting hit never blocks the close that it waits for.

The drain of a closed frame starts at once and leads the writes of the
next frame of that bank, because both move at most one word a cycle and
the next frame's first write comes a frame period later. The interlock only
acts when the drain is late (behind a large frame, during even merge passes,
or with the run store full). It then holds writes below the address that
the SRAM has already read, and the write path has at least as many register
stages after the comparison as the drain has before port B.

The core's copy of the frame number lags the stamping counter by four link
cycles. A hit takes at most two link cycles from its last nibble to its FIFO
write, and its Gray write pointer reaches the core at least one link cycle
before the frame number does, so a bank never closes while a hit that could
belong to it is still on its way.

Merge budget
------------

With ``M = ceil(log2(ceil(N/W)))`` passes for a frame of ``N`` hits and
width ``W``, the frame holds the merge engine for about ``N * max(M, 1)``
cycles plus some six cycles of turnaround a pass. At 30 Mhits/s a frame
holds 12 hits on average (three times a Poisson mean of four clusters).
That costs about 25 cycles of the 48-cycle frame period at ``W = 8``,
about 40 at ``W = 4`` and about 18 at ``W = 16``, so every accepted width
meets the rate. The rate holds when the clusters in each frame are Poisson
with a mean of four. A run of larger frames (at ``SORT_WIDTH`` 4, every third
frame holding 36 hits) overflows the link FIFOs, which count every hit lost.
The region units take one hit a cycle. The output carries
20.04 M words/s and needs 10 M cluster words and 5 M header and trailer
words, which is 75% of it. A 32-word output FIFO absorbs bursts.

``SORT_WIDTH`` is set within 4 to 16 to bring the chip nearest 32,000
cells, the estimate of the requirements. Of the widths 4, 8 and 16, width 4
is the setting nearest 32,000, and it is the RTL's default (run record
Sorting network width).

Fixed latencies
---------------

A read from the farthest frame bank reaches the sorter input five cycles
after the request register: the address register in the channel, the SRAM,
the capture register at its pins, the run former's read-data mux register
and the sorter input register.

The merge step's compare-and-advance is one cycle, from the capture
register at the sort buffer's read pins through the key compare and the
pointer increment to the buffer's address pins. Each run keeps two
prefetched words so that the loop issues one read a cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Modes
     - Period (ns)
     - Setup / hold uncertainty (ns)
   * - ``core_clk``
     - ``clk_core``
     - func, bist
     - 8.316
     - 0.25 / 0.05
   * - ``link_clk``
     - ``clk_link``
     - func, bist
     - 24.95
     - 0.5 / 0.05
   * - ``spi_clk``
     - ``spi_sclk``
     - func, bist
     - 100
     - 2.0 / 0.05
   * - ``out_clk``
     - ``out_clk`` (divided by two)
     - func, bist
     - 16.632
     - 0.25 / 0.05
   * - ``scan_clk``
     - ``clk_core``
     - shift
     - 40
     - 0.25 / 0.05

The link and SPI clocks are asynchronous to the core and to each other.
``out_clk`` is a register toggling on ``core_clk``. Output beats change on
the core edge on which ``out_clk`` falls, so the receiver has a full core
period of setup before the next rising edge of ``out_clk``. With the pad's
delay the output keeps about 4.5 ns of setup margin and 6 ns of hold margin
at 10 pF.

The modes are ``func``, ``shift`` (scan shift at 25 MHz with ``test_mode``
and ``scan_en`` high) and ``bist`` (functional clocks with the BIST enable
held by case analysis).

Crossings
---------

Every crossing goes through a wrapper module:

* the six link FIFOs' Gray pointers, and their flush request and acknowledge,
* the frame number, Gray coded,
* per-link framing, skipped-nibble and overflow events, each a toggle
  through a two-flop synchronizer into the core, where all counters and
  ``out_busy`` are,
* the per-link enables and the link soft reset into the link domain,
* the SPI request and answer toggles, with holding registers that stay
  still while a toggle is in flight,
* the ``BX_LOAD`` toggle into the link domain, with ``BX_OFFSET`` still,
* the reset synchronizers of the core and link domains.

The SPI domain is reset by ``rst_n`` directly, without a synchronizer.
SCLK is stopped while ``rst_n`` rises (it must rise with ``spi_cs_n``
high), so the release can't meet a clock edge.

SRAMs
-----

All ten macros are placed in orientation N or FS, so that the horizontal
Metal5 straps cross their vertical Metal4 supply stripes. ``A_DLY`` and
``B_DLY`` are tied high, bit masks high, and the unused port halves (A read,
B write) tied off. Port A only writes and port B only reads, in functional
use and in BIST alike.

At the slow corner the read data appears 6.6 to 6.9 ns after the clock.
With 5% derate, setup and 250 ps of uncertainty this leaves about 0.7 ns in
an 8.316 ns cycle against the required 420 ps, so every read data bit goes
straight into a capture register placed at the pins. The inputs need 0.9 to
1.1 ns of hold at the slow corner (``A_DIN`` the most) and about 0.4 ns at
the fast corner. The macros' clock pins are balanced with the register
tree. We first budgeted for delay cells on the roughly 1,000 used address
and data inputs, about 2,000 cells or 4% of cell area, against the 8% limit
for hold buffers. The routed layout has 1,331 hold cells, 1.45% of its cell
area (see Floorplan).

Pads
----

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
   * - West
     - link0 (four data, strobe), VDD, IOVDD, link1, VSS, IOVSS, link2, VDD
   * - South
     - link3, VSS, IOVDD, link4, VDD, IOVSS, link5, VSS
   * - East
     - out_data[11:6], VDD, IOVDD, out_valid, out_clk, out_busy, IOVSS,
       VSS, IOVDD, out_data[5:0]
   * - North
     - two monitor sites (I/O filler), IOVSS, VDD, VSS, clk_core, IOVDD,
       clk_link, rst_n, VDD, IOVSS, spi_sclk, spi_cs_n, spi_mosi,
       spi_miso, VSS, scan_en, test_mode, IOVDD, IOVSS

That gives six pads each of VDD, VSS, IOVDD and IOVSS. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The layout may
reorder pads within a side for routing.

Floorplan
---------

Utilization is standard cell and macro area over the whole core area, the
keep-out included, without fill, decap or I/O cells. The die is set by the
core, since 20 pads a side need only 1,960 um.

We first sized the chip from an estimate: about 7,700 scan flops at 64 um2
and 24,000 other cells at 10 um2, plus 15% for the clock tree and repair,
0.84 mm2 of cells. With 1.51 mm2 of macros at 53% that gave a core of about
2,110 um and a die of about 2.65 mm. The frozen RTL is larger, and the
outline is now fixed from its measured area (see RTL freeze). The table
gives each first estimate beside the figure that replaced it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Now
     - Source of the figure
     - Why the estimate was off
   * - Flip-flops
     - 7,700
     - 12,195
     - synthesis, netlist of ``3f19369``
     - The estimate came before the units were written. The clusterer
       (4,599, of which 3,854 in its eight region units of 16 hit slots),
       the output framer with its 32-word FIFO (1,218) and the six link
       receivers and FIFOs (2,418) alone hold 8,235 (table below).
   * - Other standard cells
     - 24,000
     - 39,202 (292 clock gates, 2,517 buffers, 8,922 inverters)
     - as above
     - They grew with the registers that they write and read. The
       register file, for example, has 4,599 other cells for 1,065 flops.
   * - Cells in all
     - about 32,000, the specification's estimate
     - 51,397 at ``SORT_WIDTH`` 4
     - as above
     - the two rows above
   * - Cell area after scan, tree and repair
     - 0.84 mm2
     - 1.37 mm2 estimated from the netlist, 1.32 mm2 on the routed layout
       (1,317,931 um2)
     - floorplan log and ``make hold-buffer-area``, layout of ``2797e7e``
     - More cells. The scan flop (63.5 um2) and other cell (9.2 um2)
       areas were close, but the floorplan also counts a tie cell for each
       of 11,938 tied inputs (0.09 mm2).
   * - Core
     - about 2,110 um square
     - 2,328.48 um square, fixed
     - RTL freeze
     - the cell area
   * - Die
     - about 2.65 mm square
     - 3,055 um square, fixed
     - RTL freeze
     - the core, with 362.88 um to the die's edge on each side
   * - Scan chain length
     - about 960 flops
     - 1,524 to 1,525 flops in each of 8 chains, 2 lockup latches
     - stitch report, layout of ``2797e7e``
     - the flip-flop count
   * - Hold cells
     - about 2,000 cells, 4% of cell area
     - 1,331 cells, 19,155 um2, 1.45% of cell area
     - ``make hold-buffer-area``, run record Frozen RTL to GDS and the
       whole sign-off run, and the same on the layout of ``2797e7e``
     - Repair needed fewer cells than budgeted, on a cell area 1.6 times
       the estimate.

The flip-flops and cells of each unit come from ``make unit-size`` on the
netlist of ``3f19369`` (run record Cells per unit). Flip-flops keep their
names from the RTL. A cell that synthesis named by a number counts in the
one unit that its output reaches, and 2,760 cells (5.4%) that reach several
units are counted apart.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - Clusterer (``u_cluster_tree``), of which 8 region units of 16 hit
       slots
     - 4,599, of which 3,854
     - 16,488, of which 5,578
   * - Link receivers and FIFOs (6 x ``gen_link``)
     - 2,418
     - 7,790
   * - Register file (``u_csr``)
     - 1,065
     - 5,664
   * - Output framer (``u_out_framer``)
     - 1,218
     - 5,616
   * - Run former with the sorting network (``u_run_former``)
     - 572
     - 3,405
   * - Merge engine (``u_merge_engine``)
     - 568
     - 3,107
   * - Hit router (``u_hit_router``)
     - 293
     - 2,828
   * - FIFO ahead of the clusterer (``u_sorted_fifo``)
     - 538
     - 1,923
   * - Frame banks (8 x ``gen_bank``)
     - 672
     - 688
   * - Sort buffers (2 x ``gen_sort_buffer``)
     - 64
     - 160
   * - Memory BIST (``u_mbist``)
     - 29
     - 455
   * - SPI slave (``u_spi_slave``)
     - 82
     - 273
   * - Frame clock (``u_frame_timer``)
     - 71
     - 132
   * - Clocks and resets (``u_clk_rst``) and the core's own level
     - 6
     - 108
   * - Shared by several units, 2,231 of them reaching both the six link
       units and the hit router
     - 0
     - 2,760
   * - Total
     - 12,195
     - 51,397

The macros form a block in the south-west corner of the core: two columns of
685.5 um with an 80 um gap and five rows. Rows 1 and 2 face channel A, rows
3 and 4 face channel B (both about 100 um high), and row 5 faces channel C
above it. Rows 1, 3 and 5 are placed FS (pins up) and rows 2 and 4 N (pins
down), so rows 2 and 3, and rows 4 and 5, stand back to back 20 um apart.
Rows 1 to 4 hold frame banks 0 to 7 and row 5 the two sort buffers. The
block is about 1,450 x 1,440 um.

* Channels A and B hold each bank's channel registers. The column gap
  carries their buses, BIST and scan north.
* The run former, sorting network and merge engine sit above channel C
  between the two sort buffers' pins.
* The router and the link FIFOs sit east of the block, where channels A
  and B open and links 3 to 5 enter. Links 0 to 2 leave about 11 ns between
  pad and capture register.
* The region units and the merge tree fill the north-east, and the framer
  sits at the middle of the east edge.
* SPI, registers, BIST control, clock muxes and reset synchronizers sit
  under the north pads.

The core's north-west 300 x 300 um is kept free for a temperature and dose
monitor that is merged at tape-out. It has a hard placement blockage and
routing blockages on Metal1 to Metal5, and the grid straps stop at its edge.

Power grid
----------

The grid has horizontal Metal5 straps and vertical TopMetal1 straps, and the
core ring is on TopMetal2 with 5 um between its lines. Signals route on
Metal1 to Metal5. Supply pads feed the ring from all four sides. The
static IR drop was estimated at 5 to 10 mV against the 30 mV (2.5%) limit.

Spare cells
-----------

From release 1.2 the base layout carries clusters of spare cells, so that a
later functional change can go in through the metal layers alone. A
typical change in this design gates an event or a count, or decodes an
address or a register field: AND and NOR trees up to four inputs wide, a
select, an inverted or rebuffered copy of a signal, and now and then one
new register. From release 1.4 each cluster holds 13 cells, the twelve
gates that one link's change of release 1.2 took and a register, with one
low and one high tie cell of its own (release 1.2 and 1.3 had 16, with a
buffer, a second NOR2 and an exclusive OR):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a change
   * - ``sg13g2_inv_1``
     - 2
     - inverted enables and polarities, and a long wire from a weak output
   * - ``sg13g2_nand2_1``
     - 2
     - gating one event by another
   * - ``sg13g2_nor2_1``
     - 1
     - gating one event by another
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_nand4_1``,
       ``sg13g2_nor4_1``
     - 1 each
     - address and state decodes
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an enable folded into an existing term
   * - ``sg13g2_mux2_1``
     - 1
     - a select, a hold path for a register, or with an inverter an
       exclusive OR
   * - ``sg13g2_dfrbp_1``
     - 1
     - a new register with reset
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the cluster's tied inputs

A cluster is 176 um2 (207 um2 with the mix of 1.2 and 1.3).

Count
~~~~~

The final DEF of release 1.1 (``26341cc``) holds 62,340 standard cells
besides 11,940 tie cells, 1,444 antenna diodes and the fill, where synthesis
gave 51,451 cells. We aim for 1 to 2% of those 62,340 cells, which is 39 to
77 clusters. Release 1.3's core was smaller and needed 68 clusters of 16 for
the reach below, 2.37% of the other cells. With 13 cells a cluster the share
stays under 2% up to 70 clusters, and the floorplan check fails a share
outside 1 to 2%, counted as spares without their ties over every other
standard cell but fill, ties and antenna diodes.

Distance
~~~~~~~~

A change wires the spare into the logic it alters, so the spare should
stand near the registers of that logic. We bound the distance from every
register of the core to its nearest cluster at 200 um, measured along the
axes between the cells' centres.

Signal wires are estimated at 2.07 ohm and 0.173 fF per um (the flow
platform's correlation with extraction, which the layout stages use). At the
slow corner an ``sg13g2_nand2_1`` output falls through about 6.8 kohm (the
slope of its delay table between 23 and 39 fF), so each um of wire that it
drives costs about 1.2 ps. 200 um is 35 fF and 0.24 ns, and the wire's own
RC adds 7 ps. A change through one spare adds at most two such wires, from
the tapped net to the spare and from the spare to the register, about
0.5 ns or 6% of the 8.316 ns period. The weakest outputs of the mix (the
three- and four-input NOR gates rise through up to 18.5 kohm) take 0.64 ns
into 200 um, so a long wire goes through one of the cluster's inverters
(4.3 kohm, 0.15 ns). A change on a path with less slack than its new
wires cost must be timed before it is accepted.

Sites and exclusions
~~~~~~~~~~~~~~~~~~~~

Sites are laid on a checkerboard with a pitch of 190 um, 10 um inside the
bound so that legalization can still move a register. With a site at every
other point of a square grid, the diamonds within 190 um of each site tile
the plane, so each site reaches 0.072 mm2. The core holds about 3.4 mm2
outside the SRAM block and the keep-out, so an open lattice would need about
47 sites. A site is kept only if a register lies within reach. Where the
lattice falls into an excluded area or beyond the core's edge, registers left
out of reach get further sites from a 10 um grid on every row line, each
time the one that reaches most of them, and sites that no register needs
are then dropped. The lattice is tried at 16 offsets and the one needing
fewest sites is kept.

Clusters stay out of these areas, which the flow finds from the layout:

* the monitor keep-out (its hard placement blockage),
* each SRAM with its 2 um halo, and 10 um more at its pin edge, where the
  capture registers stand,
* the column gap between the two SRAM columns, over the block's whole
  height, since it carries every bank's bus north to the run former, with
  5 um to spare.

Channels A, B and C and the 20 um gaps between rows of SRAMs hold bank
registers and may hold clusters.

Flow
~~~~

The spares are added after the scan chains are stitched and the second
global placement, ahead of electrical repair. They are plain flip-flops
and gates, so none is swapped to a scan flop or joins a chain. The
registers are taken at the places that a trial legalization gives them,
since legalization can move a crowded register over 80 um, and every
other cell then returns to its global place.

Each cluster is laid legally in three rows around its site and fixed
there, so that detailed placement moves other cells out of its way. Every
input, the flop's clock included, is tied to the cluster's low tie cell,
and the flop's reset to its high tie cell, which a change can also use for
a constant one. Outputs are left open. A flop with a tied clock is no sink
of any clock tree. The spares and their tie nets are dont_touch, so that
repair leaves them, as the electrical repair at placement and the timing
repair after the tree did. Their power pins are joined with every other
cell's.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Spare cell
     - ``spare_<cluster>_<cell>_<index>``, such as ``spare_017_nand2_1_1``,
       with ``<cell>`` the master's name without ``sg13g2_``
   * - Tie cells
     - ``spare_<cluster>_tielo_0`` and ``spare_<cluster>_tiehi_0``
   * - Tie nets
     - ``spare_<cluster>_low`` and ``spare_<cluster>_high``

Clusters are numbered from 000 at the core's south-west, row by row.
The floorplan check counts the spares and fails unless every cluster holds
the whole mix on its own ties with its outputs open, every register lies
within 200 um of a cluster, and no spare lies in an excluded area.

ECO size
~~~~~~~~

We plan for a change of the size of release 1.2's: a handful of gates for
each of up to six registers of one unit, such as a count held at its top
value or an address decoded, and one or two gates for a constant. That
change takes 79 spares in 11 clusters (ECO record of release 1.2), 6.9% of
the spares, so the other clusters stay free for later changes and for
timing repair with the spare buffers.

A change of S spares in C clusters rewires at most S new output nets, the
existing nets that its inputs tap, and the tie-low net of each cluster it
uses. The mix has 34 inputs over its 13 cells, 2.6 a spare, so the change
touches at most S + 2.6 S + C nets. For S = 79 and C = 11 that is 295.
The detailed router may also move the wires of a few nets next to them,
so the ECO's sign-off configuration bounds ``nets_rerouted`` at 300.

Results
~~~~~~~

The release 1.2 base (``make signoff`` on ``211aa89``) holds 72 clusters
and 1,152 spares, 1.99% of the other cells without ties, with every
register within 191.4 um of a cluster (run record Release 1.2). The table
below is the first trial, ``make place`` and ``make cts`` on the flow of
``3a1f811``, against the release 1.1 layout (``26341cc``) at the same
stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - With spares
   * - Clusters and spare cells
     - none
     - 73 and 1,168 (1.87% of 62,340)
   * - Farthest register from a cluster
     - none
     - 195.5 um
   * - Utilization after placement (floorplan check)
     - 51.1%
     - 51.4%
   * - Worst func setup after placement, ``core_clk``, slow
     - +0.595 ns
     - +0.600 ns
   * - Sinks on the ``clk_core`` tree
     - 12,237
     - 12,237
   * - Worst func setup and hold after the tree, slow
     - +0.467 and +0.260 ns
     - +0.609 and +0.156 ns
   * - Worst func hold after the tree, fast
     - +0.100 ns
     - +0.101 ns
   * - Hold cells added with the tree
     - 1,092
     - 1,108
   * - Scan chains
     - 1,524 to 1,525 flops
     - 1,524 to 1,525 flops

Test
----

Scan uses eight chains, stitched by location after a first global
placement, each within 10 flops of the others. We first expected about 960
flops a chain. The layout has 1,524 or 1,525 in each, with two lockup
latches (see Floorplan).
Chain k enters on ``link(k mod 6)_data[k div 6]`` and leaves on
``out_data[k]``. With ``test_mode`` high, the clock muxes put every register
on ``clk_core``, the reset synchronizers are bypassed, SRAM enables are held
low and ``out_data[7:0]`` carry the chain outputs. ``scan_en`` enables the
clock gates through their test pin (from release 1.4; ``test_mode`` did
before), so a capture leaves each gate to its enable. No chain ends on a synchronizer's
first stage. The memory BIST runs March C- on all ten macros in parallel at
the core clock and reports pass or fail per macro over SPI.

RTL freeze
----------

The RTL is frozen at commit ``2adc6ad`` (the frame bank's port assertion,
after the FIFO ahead of the clusterer). From there on an RTL change needs a
reason from a report, a review or a failing test, given in its commit
message.

The measured figures that fix the outline, from the flow run on the frozen
RTL (runs/final_flow.rst): 51,397 cells from synthesis at ``SORT_WIDTH`` 4
(48,880 without buffers, 12,195 flip-flops), 1.37 mm2 of cells after scan,
the clock tree and repair, which with the macros' 1.51 mm2 at 53% gives a
core 2,328.48 um square and a die 3,055 um square. Placed utilization is
52.7%.

That outline is now fixed in the floorplan settings rather than sized from
each netlist, so that an ECO or a change to repair cannot move the die. Its
derivation: the core side is the square root of the cell area after scan,
tree and repair plus the macro area, over 0.53, rounded to the 30.24 um
step on which the rows (3.78 um) and sites (0.48 um) meet the Metal1 to
Metal5 tracks: 77 steps, 2,328.48 um. The core starts 362.88 um (12 steps)
from the die's edge, the first step beyond the 140 um of bond pad and seal
ring, the 180 um pad cells and a 40 um core ring; twice that plus the core
gives 3,054.24 um, rounded up to a die of 3,055 um square (9,333,025 um2,
within the specification's goal of at most 9,333,100 um2). The floorplan
still prints the side that the netlist in hand would ask for, and the
floorplan check reports utilization against 53%.

Power and area
--------------

Release 1.3 recovers power and area on a new base without changing what
the pins or the registers show. The figures to start from are sign-off's on
the release 1.2 base (``signoff run --only power`` on the layout of
``211aa89``, run record Power per unit, release 1.2): 64.03 mW on the
workload, of which 15.39 mW are pads, so 48.64 mW of core power, and
1,341,420 um2 of cells. The core power splits into 40.83 mW internal, 23.18
mW switching (13.54 of them in the pads), 0.02 mW leakage and 0.29 mW in the
SRAMs. By unit the clock tree draws 14.53 mW (30%), the framer 5.74, the
register file 5.42, the clusterer 4.83, the merge engine 2.83, the run
former 2.71, the sorted FIFO 2.43, the frame banks 3.27 and the six link
FIFOs 4.46 together.

Almost all of this is flip-flops clocked every cycle. Only the clusterer
(291 gates on 4,599 flops) and the BIST gate their clocks. Everywhere else a
register that holds its value reloads it through an enable mux, so its
clock pin, its share of the tree and the mux toggle for nothing. A FIFO
entry is written once in eight or more cycles, a counter steps once per
event and a configuration register once per SPI write.

Changes
~~~~~~~

Each bank of four or more flops that loads on an enable low in most cycles
gets a gate from the ``clock_gate`` wrapper (``sg13g2_slgcp_1``), whose
enable is exactly the condition on which the bank changed before, soft
resets and clears included, and whose test enable is ``test_mode``. The
bank then loads unconditionally on the gated clock and its enable logic
goes. Gains are estimated from the 1.2 unit power (the flops' share of a
unit, less the cycles in which the gate opens) and from synthesis of each
unit before and after.

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Gates / flops
     - Power (mW)
     - Area (um2, synthesis)
   * - one gate per link FIFO entry, on the link clock
     - link FIFOs
     - 48 / 1,920
     - -2.7
     - -37,900
   * - one gate per synchronous FIFO entry
     - sorted FIFO, framer word FIFO, cluster event queue
     - 50 / 1,748
     - -7.2
     - -35,000
   * - cluster count and beat shift registers
     - framer
     - 2 / 36
     - -0.2
     - 0
   * - one gate per counter, per configuration bank and for the answer
     - register file
     - 60 / 969
     - -4.8
     - -8,700
   * - store, descriptor, pointer, gather and write registers
     - run former
     - 14 / 291
     - -1.2
     - small
   * - queue, run, address, write, frame and stream registers
     - merge engine
     - 17 / 463
     - -2.0
     - small
   * - write channel, read address and read capture registers
     - frame banks, sort buffers
     - 26 / 720
     - -2.9
     - small
   * - write and close data, per-bank open, count and truncation registers
     - hit router
     - 27 / 240
     - -1.0
     - -2,400
   * - leaves below the new gates quiet in most cycles (48% of the sinks)
     - clock tree
     - 
     - -3.3
     - 
   * - the gates' own latches, clocked every cycle
     - all of the above
     - 
     - +0.9
     - +6,900

Together the estimate is 24 mW less core power, about 24 mW (50% under
1.2), and 97,000 um2 less synthesized area (961,716 to 864,699 um2 for the
same RTL before and after).

The layout adds one change of its own. Every flop without a reset has its
``RESET_B`` tied high, and placement gave each such input a tie cell of its
own: 11,250 ties, 81,600 um2 or 6% of the 1.2 cell area. After global
placement the tied inputs in one 50 um square now share a tie, six to a
tie so that a diode still fits under the fanout limit of 8. That removes
about 8,000 ties, some 58,000 um2. We leave three candidates alone:

* Registers without reset save nothing here. Every flop of the kit has a
  reset pin, the scan flop with reset (``sg13g2_sdfrbpq_1``) is the
  smallest one, and a flop without reset needs a tie cell.
* SRAM enables are already high only in a cycle with an access, and the
  ten SRAMs draw 0.29 mW in all.
* The register file's read multiplexer is already an AND-OR tree of the
  decoded address, close to the least logic that selects every bit, and a
  form written out by hand made the chip larger.

Risks
~~~~~

* Timing. A gate's enable is timed against the gate's own clock pin,
  which sits higher in the tree than its flops, so the enable path has less
  of the cycle. The enables are write decodes and event strobes a few
  levels deep. The output bus registers stay on the free clock: they stand
  by their pads along one side of the die, and a gate of their own put a
  2.2 mm gated net into the port paths of ``core_clk`` for 13 flops.
* Scan. Every gate is transparent with ``test_mode`` high, so every gated
  flop shifts on every scan clock, as the clusterer's already do. In
  capture, with ``test_mode`` high, a gated bank loads every cycle, which
  changes what a capture pattern would see. The project runs no capture
  patterns, and scan capture remains untimed.
* Resets. Asynchronous resets stay on the flops. A gate's enable also
  holds while the reset is asserted, so that a register with a reset value
  other than zero loads it in a two-state simulation that starts in reset.
* Crossings. The link FIFO entries are gated on the write clock by the
  write side's own decode, and are still read only below the synchronized
  write pointer. The register file's configuration gates take the same
  request handshake that selected its enable muxes before.

Layout
~~~~~~

The first 1.3 layout showed four causes in the layout itself, and the
flow now deals with each:

* Global placement pulled each clock gate towards its enable logic, a
  median 130 um from its flops and up to 470 um, so the tree below the
  gate spanned that distance on the gated clock. After global placement
  each gate goes to the middle of its flops.
* The tree was built and balanced on clock wires estimated from the LEF's
  Metal4 and Metal5, and extraction made the long gated branches at the
  SRAM channels up to 0.5 ns later than that (0.315 ns of spread after the
  tree, 0.602 ns on the finished layout). Clock wires are now estimated
  from the flow platform's correlation with the extractor, as signal wires
  already were. That line (2.49 ohm and 0.145 fF per um) still made long
  trunks slow, and their registers by the east pads came out of extraction
  up to 0.5 ns ahead of the run former's. From release 1.4 the tree stage
  builds and balances the tree on 0.631 ohm (the platform's Metal4) and
  0.130 fF per um, which put the 1.3 layout's extracted core clock arrivals
  within 10 ps on the mean and 25 ps for one standard deviation.
* Each macro's BIST fail register sat with the BIST controller, while the
  compare logic sat with the macro's capture registers in the channel and
  the ``BIST_INVERT`` bits in the register file, so release 1.2's worst
  path ran from the register file to the channel and back through 3.2 mm
  of wire. The fail register of each macro is now placed among that
  macro's capture registers before global placement, as the pin registers
  are.
* The static nets (``test_mode``, ``scan_en``) are held by case analysis,
  and a held net gets no wire estimate, so the placement stage repaired
  and reported them on pin capacitance alone, four to five times under
  their routed slew. They are estimated again once the case analysis is
  lifted.

Outline
~~~~~~~

Cell area after scan, tree and repair was 1.18 times the synthesized area
plus the scan flops' extra area on the 1.2 base (1,341,420 um2 against
959,633 + 176,828 um2). For 1.3 that gives (869,165 + 12,205 x 14.5) x 1.18
= 1,235,000 um2. With the SRAMs' 1,506,501 um2 at 53% the core would be
2,274 um on a side, 75.2 steps of 30.24 um. We take 75 steps, a core of
2,268.00 um square (53.3% at the estimate), and with the same 362.88 um to
the die's edge a die of 2,994 um square (8,964,036 um2, 4% under 1.2 and
within the specification's 9,333,100 um2). The floorplan places the pads,
the SRAM rows, the monitor keep-out, the grid and the ring from the core's
origin and side, so nothing else moves by hand. Tie sharing came after the
outline and the goals were set, and they were left as they were; with it
the cells after the tree came to 1,209,000 um2 on the first 1.3 layout.

Targets
~~~~~~~

Sign-off on the 1.3 layout is held against the 1.2 base, power on
``test=workload,seed=1`` as sign-off runs it. These are goals in the
sign-off configuration, set before the layout ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 base
     - Goal for 1.3
     - Estimate
   * - core power (``power_mw - pad_power_mw``)
     - 48.64 mW
     - at most 41.34 mW (15% less)
     - about 25 mW
   * - cell area (``cell_area_um2``)
     - 1,341,420 um2
     - at most 1,274,349 um2 (5% less)
     - about 1,235,000 um2, less the shared ties
   * - die area
     - 9,333,025 um2
     - at most 8,964,036 um2
     - 8,964,036 um2
   * - worst setup, func and bist, slow corner
     - +0.162 ns (ECO), +0.164 ns (base)
     - at least +0.162 ns
     - 
   * - ``core_clk`` skew, slow corner, finished layout
     - 0.322 ns over registers in sign-off's timing
     - at most 0.40 ns
     - 

Every other target of 1.2 stands: hold in every mode and corner, 0.420 ns
of SRAM pin slack, IR drop, hold cells, eight chains within 10 flops of
each other, March C- on the routed netlist, and spares at 1 to 2% of the
cells with every register within 200 um of one.

The skew budget follows from the margins. Hold scales with the fast
corner, where a spread of 0.40 ns at the slow corner is about 0.18 ns
(1.2's ratio of 0.140 to 0.322 ns); hold repair covered 0.14 ns at the fast
corner in 1.2 with 1.26% of the cell area in delay cells, and at 0.18 ns we
expect under 2%, against the limit of 8%. Setup loses at most the spread on
a path whose capture is early, and the worst setup paths of 1.2 had +0.16
ns at the slow corner with a spread of 0.33 ns around them, so 0.40 ns
keeps the goal of +0.162 ns within reach of repair. The SRAM pins are held
closer: an SRAM's read path keeps 0.512 ns against the 0.420 ns required
(1.2), so its clock may run at most 0.09 ns late of its capture registers,
and the tree stage puts each SRAM pin at the mean arrival of the flops.
Skew is the spread of the latest
clock arrivals at the slow corner in func over every ``core_clk`` sink
(flops, gated flops, lockup latches and SRAM clock pins), with the
finished layout's extracted parasitics, and ``make clock-tree-report``
fails above 0.40 ns. Sign-off's own ``clock_skew_ns`` of the 1.2 base,
0.699 ns, is the spread of ``scan_clk`` in shift mode, where the link and
SPI registers join the core tree through their clock muxes, and is not
this figure.

Scan capture
------------

Up to release 1.3 scan only shifts. Release 1.4 adds a capture cycle that
is timed, a stuck-at pattern set with expected responses, and a fault grade
on the routed netlist. The function stays that of 1.3.

Test enables
~~~~~~~~~~~~

Every clock gate (``clock_gate``, an ``sg13g2_slgcp_1``) takes ``scan_en``
on its test enable in place of ``test_mode``. That is all 536 gates, the
291 of the clusterer from 1.0 and the 245 that 1.3 added, wired through the
units as a ``scan_en`` input beside ``test_mode``.

* In shift ``scan_en`` is high, so every gate is open and every gated flop
  shifts, as before.
* In capture ``scan_en`` is low and each gate follows its functional
  enable, so the enables are observed. Until 1.3 a fault that held an
  enable low passed every scan test (design review DR13-4).
* In functional use ``test_mode`` and ``scan_en`` are both low, as before,
  so the gates see the same enables in every cycle.

The gates' enable paths are timed in ``func`` and ``bist`` as now, and in
capture at the 40 ns scan period. In shift the test enable holds the gates
open, so their enables are not timed there.

``scan_en`` now drives 12,205 scan enables and 536 gate test enables. The
flow buffers it like any other net. The tester drops it 10 ns after the
last shift edge, while ``clk_core`` is still high, and raises it again 10 ns
after the capture edge. Each edge must settle at every scan enable and test
enable before the next rising edge, 30 ns later. A gate's latch is closed
while the clock is high and transparent while it is low, and the gate's
output is low whenever its latch is transparent, so neither edge can
glitch a gated clock. Sign-off's capture mode holds ``scan_en`` low by case
analysis and so does not time these edges. An own report times both,
rising and falling, from the pin with the tester's input delay to every
scan enable and test enable at the slow corner with the finished layout's
parasitics.

Capture clocking
~~~~~~~~~~~~~~~~

In test mode every register is clocked from ``clk_core`` through the core
tree or through the link and SPI clock muxes, as in shift. A capture is one
rising edge of ``clk_core`` with the scan period of 40 ns. The patterns are
for stuck-at faults only.

At-speed (transition) patterns are not offered in 1.4. They would need two
capture edges 8.316 ns apart from the tester or from an on-chip clock
controller, the paths between the link, SPI and core domains met at the
core period where ``func`` only bounds them, the capture registers of those
crossings masked where they are not met, and a transition fault grade.

The capture mode of sign-off (``capture``) holds ``test_mode`` high and
``scan_en`` low, clocks every register with ``scan_clk`` at 40 ns on
``clk_core``, and gives the tester the board's budgets (inputs 2.0 to
13.0 ns after the edge, outputs strobed with 3.0 ns of setup and 1.5 ns of
hold). The paths that are crossings in functional use (Gray pointers,
toggles, the FIFO words and the SPI holding registers) then run between
registers of one clock on different trees. They are timed for setup and
hold like any other path, and the flow repairs hold in this mode as in the
others. The locked clock rows bind ``scan_clk`` in shift only, so the
configuration adds the capture mode's clock and port rows.

X sources
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Source
     - In capture
     - Handling
   * - SRAM read data
     - every memory enable is held low in test mode, so ``B_DOUT`` keeps an
       unknown word
     - unknown in the patterns; registers that capture it are masked
   * - Lockup latches
     - transparent while the clock is low, they pass only scan data, which
       no flop takes with ``scan_en`` low
     - none needed
   * - Forwarded-clock divider
     - a scan flop like any other, reset by ``rst_n`` through the bypass
     - loaded and observed
   * - ``spi_cs_n``
     - resets the SPI bit counter and shift register directly
     - held low through load, capture and unload; reset patterns pulse it
   * - ``rst_n``
     - reaches every register through the bypass muxes
     - held high; reset patterns pulse it with the clock stopped
   * - ``clk_link``, ``spi_sclk``
     - not selected by the clock muxes
     - held low
   * - Data inputs
     - reach the link and SPI registers
     - set by each pattern
   * - Outputs
     - functional drivers, chain outputs on ``out_data[7:0]``
     - strobed before the capture edge
   * - Spare flops (68, not on a chain)
     - unknown, drive nothing
     - none needed

Patterns and grade
~~~~~~~~~~~~~~~~~~

Patterns are generated and graded on the routed netlist by an own
three-valued fault simulator: random loads and inputs, weighted loads where
random ones fall short, reset patterns, and the chain test. Each capture
pattern is applied as load, one capture and unload. Faults are stuck-at-0
and stuck-at-1 on every signal pin of every cell of the routed netlist. At
least 5,000 of them are drawn with a fixed seed, and the grade gives fault
coverage (detected over all drawn) and test coverage (detected over all
drawn less those proved untestable), each with its 95% interval. Each class
counted as untestable is named, counted and argued by a structural check
on each fault.

The target is a fault coverage of at least 90%, set here before the first
grade and not moved. The point estimate is held against it, and the 95%
interval is given beside it.

The fault universe has classes that no pattern in test mode can reach,
each about one or two percent of it: the reset pins tied high on the
flops without a reset, tie cells stuck at their own value, the SRAM pins
and the cells that drive only SRAM inputs, the spare cells and the antenna
diodes. A count on the 1.3 netlist puts them at about 9% of all pin
faults, so a fault coverage of 90% leaves about one point for everything
else (design review DR14-1). The universe stays as defined, so that the
figure is comparable with any tool's, and test coverage shows what the
patterns reach of the rest.

A few patterns are run serially through the eight chains of the routed
netlist in the simulator, and the same patterns are checked against the
RTL loaded with the same register state, so that the patterns also compare
the netlist with the RTL.

Review
~~~~~~

This section goes to one reviewer who has not seen the design before, with
the requirements and the specification, to look for faults in capture
clocking, the crossings that test mode makes synchronous, resets, X sources
and the gates' enables. Findings are rows DR14-n in the design review.

Memory ports in test
--------------------

Release 1.4 tests the logic with stuck-at patterns and the arrays with
March C- through the macros' BIST ports, and no production test reaches
the functional path into and out of the ten macros: the logic from the
last register to each ``A_`` and ``B_`` pin, the pins themselves, and the
read data from ``B_DOUT`` into the read-data registers. A die with a stuck
address or write-enable bit on a functional port passes every pattern and
the BIST. Release 1.5 tests these ports with the patterns and leaves the
function of 1.4 unchanged. This section was written before any RTL,
pattern or flow change of 1.5.

Where the faults lie
~~~~~~~~~~~~~~~~~~~~

The 1.4 grade (20,000 faults drawn with seed 1 from the routed netlist)
put 926 faults in three classes that concern the memories. A trace of each
of them to the macro pins that it reaches, on the 1.4 routed netlist
(``scripts/sram_fault_sites.py`` on the generator's list of classed
faults), splits them as follows.

.. list-table::
   :header-rows: 1

   * - 1.4 class
     - Faults
     - Split
   * - Logic that feeds only SRAM inputs
     - 520
     - 325 reach functional pins (5 of them BIST pins too), 105 only BIST
       pins, 90 are tie cells at the pins tied to a constant (19 on
       ``A_BM``, 17 on ``A_BIST_BM``, 54 on ``B_BM``, ``B_DIN``, ``B_WEN``
       and their BIST twins)
   * - SRAM macro pins
     - 338
     - 84 on functional pins that a write and a read can reach (``A_DIN``
       22, ``B_DOUT`` 39, ``A_BM`` stuck-at-0 11, ``B_ADDR`` 6, ``A_ADDR``
       3, a write enable and two clocks 3), 59 on BIST pins of the same
       kinds, 195 on pins that no access observes (port A's unused read
       data 28, the tied ``B_DIN``, ``B_BM``, ``B_BIST_DIN``,
       ``B_BIST_BM`` 135, stuck-at the tie value on the tied pins 32)
   * - SRAM read data
     - 68
     - all on the path from ``B_DOUT`` to the read-data registers

So about 496 of the 926 lie on the functional ports (325 + 19 + 84 + 68),
and 181 more on the BIST ports.

Ways weighed
~~~~~~~~~~~~

Three ways were weighed with the 1.4 figures: functional SRAM pin slack
0.489 ns (``B_DOUT`` of bank 7, the read path; every address and data
input has over 6 ns), core power 20.79 mW, shift power 39.18 mW with a
drop of 0.28% and 0.20%, hold cells 1.68% of the cell area.

.. list-table::
   :header-rows: 1

   * - Way
     - Cells added
     - SRAM pin slack
     - Capture and shift power
     - Hold cells at macro pins
     - Of the 926, testable
   * - Memory-sequential patterns: enables held off in shift only, a
       pattern writes through port A and reads through port B in later
       capture cycles
     - none: the four enable gates of each macro take ``scan_en`` in place
       of ``test_mode`` (40 two-input gates, as now)
     - unchanged in ``func`` and ``bist``, where both test inputs are
       held low; capture times the macro pins at 40 ns
     - shift unchanged (memories off); each capture cycle may add up to
       ten writes and ten reads, at most about 0.8 nJ (42 pJ a write in
       the typical Liberty), about 20 mW while capturing at 25 MHz
     - none expected: the pins are already timed in capture, at the same
       tree
     - about 496
   * - Test points in the SRAM wrapper: XOR trees observe the 540
       functional inputs into scan flops, a test-mode mux sources the read
       data
     - about 540 XOR2 (7,800 um2), 20 scan flops (1,300 um2), 320 MUX2 on
       the read data (5,800 um2): 1.2% of the cell area
     - a MUX2 on the read path costs 0.2 to 0.3 ns at the slow corner,
       leaving 0.19 to 0.29 ns against the 0.420 ns limit
     - the XOR trees toggle with every functional write (added core
       power); shift adds the new flops
     - the new observation flops need their own hold
     - about 393 (the logic and the read-data registers); none of the
       macro pins
   * - A BIST pass through the functional ports: a mux in front of every
       functional input selects the BIST
     - 540 MUX2 (9,800 um2), 0.8% of the cell area
     - a mux on every input; the inputs have over 6 ns, so slack holds
     - the BIST's own, unchanged in scan
     - none in the stuck-at grade: the BIST is not fault-simulated, and
       the logic ahead of the muxes stays untested; the 84 functional pins
       only by the BIST
     -

Chosen way
~~~~~~~~~~

Memory-sequential patterns, with the functional enables of every macro
held off by ``scan_en`` instead of ``test_mode``. It adds no cell, costs no
functional slack, and tests the real ports, the macro pins included. Test
points fail the SRAM pin slack limit on the read path and leave the pins
untested; the BIST pass tests only the pins and only outside the grade.

* RTL. ``sram_512x32`` gates ``A_MEN`` and ``B_MEN`` with ``~scan_en``.
  In shift the memories are off, so scan never writes or reads an array
  and shift power stays as in 1.4. In capture they follow their enables.
  The BIST port stays off through test mode: ``A_BIST_EN`` and
  ``B_BIST_EN`` take ``bist_en & ~test_mode``, and ``A_BIST_MEN`` and
  ``B_BIST_MEN`` stay gated by ``test_mode``. The macro allows no access in
  the cycle before or after its BIST enable changes, and the BIST's busy
  register takes a new bit at every shift edge (design review DR15-1). In
  functional use and in BIST ``scan_en`` and ``test_mode`` are low, so the
  equivalence checker can prove 1.5 equal to 1.4 with both held low.
* Timing. The capture mode times the macro pins at the scan clock like any
  other path; ``scan_en`` to the enable pins joins the own scan enable
  report, which times both of its edges.
* Contents. March C- ends with ``up(r0)`` after writing zeros, so every
  word is 0 after a BIST run. The tester runs the BIST (in functional mode,
  over SPI) after the chain test and the ordinary patterns and reads its
  result, pulses ``rst_n`` with ``test_mode`` raised while it is low, and
  applies the memory patterns in their order with no other pattern between
  them and no capture edge before the first load. Shift never writes, so
  the contents at each memory pattern are the zeros less what the memory
  patterns before it wrote. A rerun of any memory pattern needs a new BIST
  run first (DR15-5).
* Patterns. A memory pattern is a load, several capture edges and an
  unload: the first edge writes word A of a macro through port A from the
  loaded channel registers, the next reads A through port B, and the next
  captures ``B_DOUT`` in the read-data register, which the unload
  observes. Each pattern reads only words that it wrote itself, so the
  good machine's responses do not depend on the contents. A stuck write
  address or enable makes the faulty machine leave A at its earlier value
  (zero where no earlier memory pattern wrote it), which the read shows.
* Fault model of the macro, as its simulation model gives it: a write at
  a rising ``A_CLK`` with ``A_MEN`` and ``A_WEN`` high, a read at a rising
  ``B_CLK`` with ``B_MEN`` and ``B_REN`` high whose data holds until the
  next read, the bit mask, the BIST enable's choice of port, and unknown
  data where the address or enable is unknown, where a word was never
  written since the BIST, and where both ports meet one address in one
  cycle. The kit's model skips a write with an unknown enable or address,
  while silicon writes some word, so such a write makes every word that it
  may reach unknown (DR15-3). ``B_DOUT`` is unknown at the start of every
  memory pattern, so that no response depends on the read of the pattern
  before (DR15-5). The generator carries each macro's contents across the
  memory patterns in order, for the good machine and for each faulty one,
  and a faulty machine that may enable a macro in shift or may change what
  the BIST leaves starts from unknown contents (DR15-6).
* Grade. The same draw and classes as 1.4. Faults in the three classes
  that no write and read can reach stay in named classes with their
  reasons (port A's unused read data, pins tied to a constant stuck at the
  tie value, the delay-select pins that only change the macro's timing,
  the BIST port held off in test mode), each judged by the pin's function
  in the macro's model and a tie by its whole fan-out (DR15-7).
* Repeatability. The generator is bounded by counts of patterns, blocks
  and solver work, not by seconds, so that two runs give the same files
  whatever the machine's speed and thread count.

The target stays a fault coverage of 90%. With about 496 of the 926
faults testable and the rest of the patterns as in 1.4, the estimate is
about 92%. The risks are the generator's: address and enable faults are
detected only against known contents, so the grade depends on the BIST
run in the tester sequence, and the memory patterns must be simulated in
their order.

Review
~~~~~~

This section goes to one reviewer who has not seen the design before, with
the requirements and the specification, to look for faults in the
memories' behaviour in capture (unknown contents, same-address collisions,
the BIST enables and the test-mode muxes), the change's effect on
functional timing and on the equivalence with 1.4, and the grade's
classes. Findings are rows DR15-n in the design review.
