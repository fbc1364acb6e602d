Release 1.2: metal-only ECO through the spares
==============================================

The functional change of 1.2 is made on the finished base layout by rewiring spare cells, with
no cell added, removed, moved or resized. Each link's ``truncated`` counter stops at 0xFFFF
instead of wrapping, and a read of the ID register returns 0x48435302. The stage is
``flow/eco.tcl``, run by ``make eco-layout``, and its checks are in ``mk/eco_layout.mk``.

The figures below come from the base layout of release 1.2 and its ECO as ``make`` built them
from ``b8ea054`` (stage logs and reports in the build folder, not committed). The clean build of
``211aa89`` that ``make signoff`` ran for the release wrote a byte-identical base DEF and ECO DEF
(compared with ``cmp``), so every figure holds for it too. The ECO's whole sign-off run is in the
release record (Release 1.2). A first version of this record came from a trial base routed from
an uncommitted working tree, on which scan shift had failed in the base already; that base was
not kept.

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

Of 1,152 spares, 79 were used, in 10 of the 72 clusters. Links 1 to 4 took all 12 of their gates
from one cluster each (030, 037, 039 and 036 or 038), and the ID change took its gates from
clusters 032, 036 and 029. The counters of links 0 and 5 lie further apart, and their gates came
from up to three clusters, at most 404 um from the centre of the pins each joins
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

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
   * - 030, 037, 038, 039
     - 12 each
   * - 036
     - 13
   * - 047
     - 9
   * - 032
     - 5
   * - 029
     - 2
   * - 021, 048
     - 1 each

Routing
-------

The stage rerouted 203 nets: the 79 new ones, the counter bits, events, address and request
nets that gained or lost a pin, the two old D nets and the tie-low nets of the clusters used.
The detailed router left 14 violations after its first pass, one after the second and none
after the third, and moved the wires of 9 other nets while doing so. Its check and the antenna
check of the ECO layout are empty.

``make eco-compare`` read both final DEFs (``scripts/eco_def_compare.py``):

.. code-block:: text

   cells added: 0
   cells removed: 0
   cells resized: 0
   cells moved: 0
   nets new: 79, removed: 0, with other pins: 124, with other routing: 133
   nets changed by the router outside the rerouted list: 9

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, base
     - Shapes, ECO
     - Added
     - Removed
   * - Metal1
     - 268,759
     - 268,838
     - 126
     - 47
   * - Metal2
     - 603,433
     - 603,874
     - 1,366
     - 925
   * - Metal3
     - 246,542
     - 247,269
     - 1,042
     - 315
   * - Metal4
     - 67,850
     - 68,346
     - 528
     - 32
   * - Metal5
     - 35,047
     - 35,188
     - 144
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
needed, and the top metals are untouched. Sign-off's frozen check counts 212 rerouted nets, the
203 of the stage and the router's 9, against the bound of 300 that the plan derives (Himlung-HCS
plan, section Spare cells).

Timing
------

The stage extracts and times the base and the ECO as the finish stage does. The worst slack of
every scene is unchanged within 2 ps, and there is no slew, capacitance or fanout miss on either
(``reports/eco_timing.txt``).

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, base (ns)
     - Setup, ECO (ns)
     - Hold, base (ns)
     - Hold, ECO (ns)
   * - func_slow
     - 0.165
     - 0.163
     - 0.227
     - 0.227
   * - func_fast
     - 4.935
     - 4.935
     - 0.091
     - 0.091
   * - shift_slow
     - 2.080
     - 2.080
     - 0.304
     - 0.304
   * - shift_fast
     - 5.836
     - 5.836
     - 0.097
     - 0.097
   * - bist_slow
     - 0.165
     - 0.163
     - 0.227
     - 0.227
   * - bist_fast
     - 4.935
     - 4.935
     - 0.091
     - 0.091

The registers that the change feeds lose at most 0.95 ns of setup slack and gain hold slack
(``make eco-paths``, setup at func_slow, hold at func_fast):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, base (ns)
     - Setup, ECO (ns)
     - Hold, base (ns)
     - Hold, ECO (ns)
   * - truncated counters, worst link (5)
     - 3.441
     - 3.184
     - 0.258
     - 0.320
   * - ID bit 0
     - 3.077
     - 2.240
     - 0.247
     - 0.432
   * - ID bit 1
     - 2.233
     - 1.285
     - 0.257
     - 0.476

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
     - 8.8 min, 7 of them the GDS merge and fill
   * - ``make eco-compare``
     - PASS
     - under a minute
   * - ``make eco-equivalence``
     - EQUIVALENT (exit 0) against the patched RTL, ``scan_en`` and ``test_mode`` held at 0
     - 22 s
   * - ``make eco-scan-shift``
     - PASS, 8 chains of 1,524 to 1,525 flops with 2 lockups
     - 3 s
   * - ``make eco-bist``
     - PASS
     - 37 s
   * - ``make eco-four-state``
     - PASS on the patched RTL, with the bench's expected ID raised by the patch
     - 1 s
   * - ``make eco-layout-checks``
     - PASS (hold cells 1.26%, TopMetal2 spacing, drop estimate 1.28% and 1.12%, SRAM slack
       0.512 ns)
     - under a minute

Sign-off's frozen, equiv, structure and size checks passed on this ECO layout in a ``--only``
run ahead of the release (frozen 9 of 9 items, ``nets_rerouted`` 212). In that run the goals on
the four cell counts and on ``nets_rerouted`` passed, and the two goals whose figures come from
checks left out (bench rate and die area) failed for want of a figure. The whole run
is in the release record. Before the four-state bench was added to the patches, the test failed
on the ECO with ``ID read 0x48435302, not 0x48435301``, so it does read the new value.

The checks were seen to fail on bad inputs:

* The DEF comparison failed on a copy of an ECO DEF with one cell moved by one site and one
  TopMetal2 ring segment shortened.
* A copy of the stage that moved one cell by one site and put one input pin of an unrelated
  gate on the read net failed its own check, naming both.
* A first gate design that took two clusters a link, tried on a development layout with 37
  clusters, failed the stage on a setup miss of 0.078 ns and 4 slew misses, through wires of up
  to 780 um. The design above keeps each link within one cluster where it can.
