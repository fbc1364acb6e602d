Static IR drop
==============

The sign-off drop check takes its power from the bench's workload on the final netlist.
While that run failed at frame 74 on a cluster word, sign-off measured no drop, so we
wrote an estimate of our own. The specification's limit is 2.5% on each rail. We estimate
the drop with
``scripts/ir_drop.tcl`` (``make ir-drop``) on the finished layout, at the typical corner
(1.2 V, 25 C), with every input toggling in a tenth of the core cycles and the clocks at
their periods. The supply enters at the pad bar of each of its own six supply pads, where
the bond wires land. The pads' own current into the board's loads comes from IOVDD and is
left out.

.. code-block:: text

   Total power      : 1.29e-01 W
   Net VDD  Worstcase IR drop: 2.92e-02 V   Percentage drop : 2.43 %
   Net VSS  Worstcase IR drop: 2.28e-02 V   Percentage drop : 1.90 %
   ir drop: PASS VDD 29.2 mV (2.43%) from 6 pads, VSS 22.8 mV (1.90%) from 6 pads, against 2.5%

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.2 V
     - Limit
   * - VDD
     - 29.2 mV
     - 2.43%
     - 2.5%
   * - VSS
     - 22.8 mV
     - 1.90%
     - 2.5%

The worst VDD point lies in the upper middle of the core, near (1366, 2219) um, the logic
farthest from the VDD pads. VDD reaches the TopMetal2 ring only at the six VDD pads, while
VSS joins the ring at every pad through TopMetal1, which is why VDD drops more. The margin
on VDD is 0.07 points, and the activity is vectorless, so this is an estimate: the
workload's activity may raise or lower it. If it rises above the limit, more VDD straps
from the ring to the pads, or decap cells placed before detailed routing, are the next
steps.

The check fails where it should. With two thirds of the TopMetal1 VDD straps taken out of
a copy of the DEF the grid falls apart and the analysis stops (exit 2), and the same
layout read against a 2.0% limit fails on VDD (exit 1).

Sign-off
--------

Once the workload passed (after the FIFO between merge engine and clusterer), the whole
sign-off run on the rebuilt layout measured the drop at the workload's power, fed at the
supply pins that the finish stage now puts on the pad bars:

.. code-block:: text

   pass total: 63.78 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.53717 % (at most 2.5), 6.45 mV at _057422_ (1842.72, 1644.72)
   pass drop/VSS: 0.36467 % (at most 2.5), 4.38 mV at clkbuf_2_0_0__000662_ (1822.32, 1420.89)

.. list-table::
   :header-rows: 1

   * - Layout
     - Power
     - VDD
     - VSS
   * - Own estimate, first layout
     - 129 mW (vectorless)
     - 2.43%
     - 1.90%
   * - Own estimate, rebuilt layout
     - 136 mW (vectorless)
     - 2.22%
     - 1.96%
   * - Sign-off, rebuilt layout
     - 63.8 mW (workload)
     - 0.54%
     - 0.36%

The estimate takes twice the workload's power and the flow's layer resistances, and it
stays the pessimistic bound. The sign-off figure is the one that counts.

First build of release 1.1
--------------------------

On the layout of commit ``8265690`` (the first build of release 1.1, ``make signoff`` on a
clean clone) the own estimate fails, and sign-off passes as before:

.. code-block:: text

   ir drop: FAIL VDD 35.0 mV (2.92%) from 6 pads, VSS 31.0 mV (2.58%) from 6 pads, against 2.5%
   pass drop/VDD: 0.52892 % (at most 2.5), 6.35 mV at clkbuf_7_28_0__000658_ (2176.08, 1454.79)
   pass drop/VSS: 0.352 % (at most 2.5), 4.22 mV at clkbuf_7_37_0__000658_ (2033.24, 1473.9)

.. list-table::
   :header-rows: 1

   * - Layout
     - Power
     - VDD
     - VSS
   * - Own estimate, 1.0
     - 136 mW (vectorless)
     - 2.22%
     - 1.96%
   * - Own estimate, 1.1
     - 143 mW (vectorless)
     - 2.92%
     - 2.58%
   * - Sign-off, 1.1
     - 64.5 mW (workload)
     - 0.53%
     - 0.35%

Both rails' worst points lie in one spot, near (1445, 2383) um, where the drop stands at 31 mV
on VSS against about 10 mV along the rest of that row. The spot lies midway between two
TopMetal1 straps of each rail, and its current is high. Of the 701 cells within 35 um of it,
the eight largest consumers in the estimate are the repair buffers ``rebuffer26590`` to
``rebuffer26597``, with up to 105 uW each, where a clock tree buffer nearby takes 19 uW. They
drive nets that fan out from ``_067243_`` (an or2 gate) to gates up to 200 um away, and the
estimate gives those nets 1.44e9 transitions a second, twelve times the core clock. The
estimate propagates a toggle density through the logic from inputs that toggle in a tenth
of the cycles, and in deep reconvergent logic such as this it adds up densities that no
synchronous net of a 120.24 MHz core reaches. The same spot held the worst VSS point of 1.0
(23.5 mV at (1443, 2374)). The 1.1 placement puts the logic there closer together, so its
repair buffers sit in one place.

We left the check as it is, with its vectorless activity, and list it as failing. The
specification's limit is met with the workload's power by sign-off. A grid change for an
estimate whose hot spot comes from an activity figure of twelve transitions a cycle was not
made; had the workload shown it, more TopMetal1 straps over the upper middle of the core
would be the next step. The own estimate was not rerun with a capped activity.

That was the state of ``8265690``. The next section replaces the grid.

TopMetal1 pairs at half the pitch
---------------------------------

The spot lies between two TopMetal1 pairs, 35 to 65 um from the nearest stacks of either
supply (VSS straps at 1378.3 and 1479.1 um, VDD at 1403.3 and 1504.1 um), and the drop there
stands 20 to 25 mV above the rest of its row, where the straps are. So most of it is taken
between the spot and the straps, along the cell rails and in their stacks, not in the straps
or the ring. Pairs at half the pitch bring every rail within about 25 um of a stack of each
supply.

``make grid-trial`` (scripts/grid_trial.tcl) draws the grid again on a finished layout with the
floorplan's own grid script and other TopMetal1 settings, takes the signal wiring out, and runs
the same estimate on it. On the layout of ``8265690`` (the 1.1 build above, 2.92% and 2.58% as
built), with the pairs' offset searched as described below:

.. list-table::
   :header-rows: 1

   * - Pitch of the pairs
     - Strap width
     - Cuts across a rail's stack
     - VDD
     - VSS
   * - 100.8 um
     - 5 um
     - 12 (as wide as the strap)
     - 2.99%, fails
     - 2.20%
   * - 50.4 um
     - 5 um
     - 12
     - 1.21%
     - 1.41%
   * - 50.4 um
     - 2.5 um
     - 6
     - 1.56%
     - 1.67%
   * - 50.4 um
     - 5 um
     - 6
     - 1.23%
     - 1.48%

The offset alone does not help (first row). Every stack from a cell rail blocks the Metal2 and
Metal4 tracks under it at each rail, so stacks as wide as the strap at half the pitch would
take twice the vertical tracks that the grid took before. Stacks of six cuts (about 2.3 um)
at half the pitch take the same share as before and give almost the drop of full stacks, so
the flow takes the last row: pairs at 50.4 um, straps 5 um wide, stacks of six cuts
(``top_strap_pitch`` and ``rail_stack_columns`` in flow/settings.tcl).

The first build with these settings kept the old offset, one pair centred between the SRAM
columns. At half the pitch that put a VDD strap across the east edge of the west column
(1048.37 um) and a VSS strap across the west edge of the east column (1128.48 um), where its
cuts to Metal5 met the SRAM grid's: detailed routing ended with 60 violations, 33 TopVia1 cut
spacing, 22 TopVia1 cut shorts and 5 Metal5 spacing, all at those two edges. The grid script
now searches the offset, in steps of 0.01 um, for the largest clearance from the SRAMs' west
and east edges inside the core: 47.79 um, every strap at least 5.40 um clear. It stops with an
error if a strap comes within the row halo (2 um) of an edge, or if the rows between the
SRAM columns miss a strap of either supply. Both were seen to fail: a trial at a pitch of
30.24 um stops with "TopMetal1 straps come within 0.18 um of an SRAM edge", and one at
120.96 um with "No VDD strap over the rows between the SRAM columns", each writing no DEF.

Rebuilt with the searched offset (commit ``e809c4b``, ``make finish THREADS=8`` in the working
tree's build), detailed routing ended clean, global routing left 639 gcell edges over the
adjusted capacity by 1,155 tracks, all with free tracks (616 and 1,055 on the first 1.1
build), and the own checks gave:

.. code-block:: text

   ir drop: PASS VDD 14.9 mV (1.24%) from 6 pads, VSS 16.6 mV (1.38%) from 6 pads, against 2.5%
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.513 ns at u_core.gen_sort_buffer[1].u_sort_buffer.u_sram.u_macro/B_DOUT[26], limit 0.420 ns
   hold buffer area: PASS 1347 hold cells, 18456 um2 of 1329003 um2 of standard cells, 1.39% against 8.0%

The finish stage's extracted figures after its ECO were setup +0.271 ns (bist, slow, the BIST
data path into ``A_BIST_DIN`` of sort buffer 0 through hold cells) and hold +0.088 ns (fast).
Release 1.1 is the build of ``26341cc``, which has this grid and a finish stage that also
repairs the nets of the held test ports (run record Release 1.1). On its clean clone,
``make signoff`` gave the same estimate and sign-off measured, at the workload's power:

.. code-block:: text

   ir drop: PASS VDD 14.9 mV (1.24%) from 6 pads, VSS 16.6 mV (1.38%) from 6 pads, against 2.5%
   pass total: 65 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
   pass drop/VDD: 0.394 % (at most 2.5), 4.73 mV at _060714_ (2279.63, 1553.25)
   pass drop/VSS: 0.25658 % (at most 2.5), 3.08 mV at clkbuf_6_26_0__000658_ (2097.08, 1587.9)

.. list-table::
   :header-rows: 1

   * - Layout
     - Own estimate (vectorless)
     - Sign-off (workload)
   * - 1.0 (``8724f0e``)
     - 2.22% / 1.96% at 136 mW
     - 0.537% / 0.365% at 63.8 mW
   * - First 1.1 build (``8265690``)
     - 2.92% / 2.58% at 143 mW, fails
     - 0.529% / 0.352% at 64.5 mW
   * - Release 1.1 (``26341cc``)
     - 1.24% / 1.38% at 144 mW
     - 0.394% / 0.257% at 65.0 mW

Figures are VDD / VSS.
