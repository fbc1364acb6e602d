Release 1.2: metal-only ECO through the spares
==============================================

The functional change of 1.2 is made on the finished base layout by rewiring spare cells, with
no cell added, removed, moved or resized. Each link's ``truncated`` counter stops at 0xFFFF
instead of wrapping, and a read of the ID register returns 0x48435302. The stage is
``flow/eco.tcl``, run by ``make eco-layout``, and its checks are in ``mk/eco_layout.mk``.

The layout behind every figure here is a trial base, not a committed one. We routed and
finished the placed and clock-tree layout with spares (72 clusters) through the route and
finish stage scripts, on a working tree at commit 360697d that also held the uncommitted
spare-cell placement and stage changes. The ECO ran from ``flow/eco.tcl`` as committed in
89ff06b, and the stage of 06888d5, which takes the static ports' procedures from the settings,
wrote the same final DEF (sha256 c1be54b6af59...). Every figure must be taken again on the
committed 1.2 base.

Gate-level change
-----------------

The netlist's ``truncated_event`` register of each link drives three or four gates of the
counter's next-state logic and the scan data pin of the next register in its chain. We move
every functional load to a gated event and leave the scan load on the register. The gated event
is low while all 16 count bits are one. The clear decodes only the address, so it still wins over
the event.

The answer register is loaded only on a read access, through a hold gate in front of each D pin.
Bits 0 and 1 are given a select in front of their D pins, set by a read of address 0 alone. A
read is the access (synchronized request against the answer toggle) without a write, with all
seven request address bits at zero. No other bit and no other address sees the change.

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
     - Spares
   * - Bits 0 to 10 all one
     - NAND groups of 4, 3, 2 and 2 bits into a nor4
     - nand4, nand3, 2 nand2, nor4
   * - Bits 11 to 15 all one
     - mux2 as AND (A0 tied low), nor2 as inverter, o21ai as NAND (A2 tied low), inverter, nor3
     - mux2, nor2, o21ai, inv, nor3
   * - Gated event (one per link)
     - a21oi of the two halves with the inverted event
     - inv, a21oi
   * - Read of address 0
     - xor2 for the access, nor4 and nor3 for the zero address, nand3, nor2 with the write
     - xor2, nor4, nor3, nand3, nor2
   * - ID bit 0
     - mux2 before the D pin, its tied-low input selected on the read
     - mux2
   * - ID bit 1
     - mux2 before the D pin, the read itself selected on the read
     - mux2

Each link takes 12 spares, which is the mix of one cluster but for one nor2, the buffer, the xor2
and the flop. The ID change takes 7. The stage finds every net by name from its register, picks for
each gate the free spare of its kind nearest to the centre of the pins it joins, and moves the
spare's inputs off the cluster's tie net. An input that is left on the tie net is part of the
function.

Spares used
-----------

Of 1,152 spares, 79 were used, in 11 clusters. Links 2, 3 and 4 took 10 or 11 of their 12
gates from one cluster, and links 0 and 1 from two. The counters of link 5 lie further apart,
and its gates came from five clusters, up to 545 um from the centre of their pins
(``reports/eco_spares.txt``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
   * - nand2_1, inv_1
     - 12 each
   * - mux2_1
     - 8
   * - nand3_1, nor4_1, nor2_1, nor3_1
     - 7 each
   * - nand4_1, o21ai_1, a21oi_1
     - 6 each
   * - xor2_1
     - 1

Routing
-------

The stage rerouted 204 nets: the 79 new ones, the counter bits, events, address and request
nets that gained or lost a pin, the two old D nets and 11 tie-low nets. The detailed router
left 15 violations after its first pass and cleared them in the second, moving the wires of 9
other nets while doing so. Among them are one leaf clock net and three tie-high nets of the
clusters used. Its check and the antenna check of the ECO layout are empty.

``make eco-compare`` read both final DEFs (``scripts/eco_def_compare.py``):

.. code-block:: text

   cells added: 0
   cells removed: 0
   cells resized: 0
   cells moved: 0
   nets new: 79, removed: 0, with other pins: 125, with other routing: 134
   nets changed by the router outside the rerouted list: 9

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, base
     - Shapes, ECO
     - Added
     - Removed
   * - Metal1
     - 268,943
     - 269,022
     - 119
     - 40
   * - Metal2
     - 604,437
     - 604,931
     - 1,458
     - 964
   * - Metal3
     - 246,507
     - 247,244
     - 1,019
     - 282
   * - Metal4
     - 68,018
     - 68,534
     - 546
     - 30
   * - Metal5
     - 34,831
     - 34,983
     - 155
     - 3
   * - TopMetal1
     - 2,357
     - 2,357
     - 0
     - 0
   * - TopMetal2
     - 14
     - 14
     - 0
     - 0

Metal1 changes are the router's pin access. A mask change of Metal1 to Metal5 and their vias is
needed, and the top metals are untouched.

Timing
------

The stage extracts and times the base and the ECO as the finish stage does. The worst slack of
every scene is unchanged within 17 ps, and there is no slew, capacitance or fanout miss on either
(``reports/eco_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, base (ns)
     - Setup, ECO (ns)
     - Hold, base (ns)
     - Hold, ECO (ns)
   * - func_slow
     - 0.611
     - 0.611
     - 0.228
     - 0.228
   * - func_fast
     - 4.943
     - 4.948
     - 0.083
     - 0.083
   * - shift_slow
     - 3.823
     - 3.840
     - 0.281
     - 0.281
   * - shift_fast
     - 6.500
     - 6.506
     - 0.099
     - 0.099
   * - bist_slow
     - 0.261
     - 0.261
     - 0.228
     - 0.228
   * - bist_fast
     - 4.943
     - 4.948
     - 0.083
     - 0.083

The registers that the change feeds lose at most 0.98 ns of setup slack and gain hold slack
(``make eco-paths``, setup at func_slow, hold at func_fast):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, base (ns)
     - Setup, ECO (ns)
     - Hold, base (ns)
     - Hold, ECO (ns)
   * - truncated counters, worst link
     - 3.846
     - 3.564
     - 0.226
     - 0.270
   * - ID bit 0
     - 3.181
     - 2.418
     - 0.255
     - 0.428
   * - ID bit 1
     - 2.524
     - 1.548
     - 0.261
     - 0.473

No repair was needed, so no buffer spare was used. The stage has no repair of its own and fails
on any negative slack or added electrical miss.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make eco-layout``
     - ECO passed, GDS written
     - 643 s
   * - ``make eco-compare``
     - PASS
     - 43 s
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0) against the patched RTL, ``scan_en`` and ``test_mode`` held at 0
     - 28 s
   * - ``make eco-bist``
     - PASS
     - 40 s
   * - ``make eco-layout-checks``
     - PASS (hold cells 1.29%, TopMetal2 spacing, drop 1.30% and 1.03%, SRAM slack 0.611 ns)
     - 22 s
   * - ``make eco-scan-shift``
     - FAIL, 4 of 8 chains intact
     - 4 s
   * - ``make eco-four-state``
     - FAIL, ID read 0x48435302, not 0x48435301
     - 1 s

The scan shift fails the same way on the base before the ECO (chains 1 to 4, same bit counts).
The placed netlist of the same base passes it and its clock-tree netlist fails it, so the chains
break in the clock-tree stage of the trial base. The four-state bench compares the ID with the
1.1 value, which the patches of 1.2 do not change. Both misses stay listed until the base and the
bench are fixed. Neither sign-off nor the kit's DRC and LVS decks were run on the ECO layout.

The checks were seen to fail on bad inputs:

* The DEF comparison failed on a copy of an ECO DEF with one cell moved by one site and one
  TopMetal2 ring segment shortened.
* A copy of the stage that moved one cell by one site and put one input pin of an unrelated
  gate on the read net failed its own check, naming both.
* A first gate design that took two clusters a link, tried on a development layout with 37
  clusters, failed the stage on a setup miss of 0.078 ns and 4 slew misses, through wires of up
  to 780 um. The design above keeps each link within one cluster where it can.
