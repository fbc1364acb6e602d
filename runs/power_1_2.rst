Power of the release 1.2 base
=============================

Release 1.3 starts from sign-off's power on the release 1.2 base. The run
was ``signoff run signoff/hcs_chip.toml --only power -j 4`` with its own
``--out``, in a clean clone of ``211aa89`` on that clone's finished base
layout (not the ECO), 336 s:

.. code-block:: text

   PASS  power        5 of 5 items passed, 336 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=64.031
   total: 64.03 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C

``make power-units`` split it over the units of the base's final netlist
(run record Power per unit, release 1.2). The figures by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
   * - internal
     - 40.830
   * - switching
     - 23.182
   * - leakage
     - 0.019
   * - clock (within the above)
     - 15.072
   * - sequential (within the above)
     - 32.084
   * - combinational (within the above)
     - 1.193
   * - macro (within the above)
     - 0.294
   * - pad (within the above)
     - 15.388
   * - total
     - 64.031
   * - core, total less pads
     - 48.643

The units that draw most, with their cell area on the layout beside the
synthesized area that ``make unit-size`` gave for the same RTL (the table
of ``3f19369``, committed before this release):

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Share of core
     - Layout area (um2)
     - Synthesized area (um2)
   * - clock tree
     - 14.530
     - 29.9%
     - 40,610
     - 
   * - framer
     - 5.736
     - 11.8%
     - 125,073
     - 97,793
   * - register file
     - 5.420
     - 11.1%
     - 112,047
     - 93,689
   * - clusterer
     - 4.827
     - 9.9%
     - 456,705
     - 346,152
   * - six link FIFOs
     - 4.461
     - 9.2%
     - 215,888
     - 162,749
   * - eight frame banks
     - 3.268
     - 6.7%
     - 59,667
     - 33,064
   * - merge engine
     - 2.829
     - 5.8%
     - 63,272
     - 50,341
   * - run former
     - 2.712
     - 5.6%
     - 65,822
     - 53,404
   * - sorted FIFO
     - 2.430
     - 5.0%
     - 49,533
     - 37,705
   * - hit router
     - 1.470
     - 3.0%
     - 46,052
     - 38,182

Almost all of it is internal power of flip-flops and clock buffers: the
clock tree and the sequential cells make 47 of the 48.6 mW, and logic
switching is 1.2 mW. The framer's word FIFO (1,152 flops) alone draws
5.27 mW, the register file's 768 counter flops 3.92 mW and the link FIFO
entries 2.92 mW, all of them clocked in every cycle and loaded through
enable muxes. The plan's section on power and area is derived from these
figures. The layout's cell area, 1,341,424 um2 in sign-off's figures, holds
11,250 tie cells (81,600 um2), one for each flop's unused reset and each
tied SRAM pin, which the synthesized area does not show.
