Clock tree skew
===============

Sign-off's clocks check gave core_clk 0.60 ns of skew, 7% of the 8.316 ns period, with about
2.15 ns of insertion delay. We read the tree of the layout in build/layout, which is a clean
rebuild of commit ``2797e7e`` (stages run from 06:53 to 06:57 UTC, ``final.odb`` written at
06:57:44, copied to build/layout by 07:12). The figures come from
``scripts/clock_tree_report.tcl`` as of commit ``ddcd688``, run by ``make clock-tree-report``
once a corner on ``final.odb`` with the finish stage's SPEF of that corner
(``final_slow.spef`` with its capacitance scaled by 1.12, ``final_fast.spef`` by 0.88), in
func and again in shift. An older build, read before the copy landed, gave the same reports to
the last digit.

The report fails where a clock it is asked for is not defined (``make clock-tree-report
CLOCK_TREE_CLOCKS="core_clk clk_core"`` stops with ``FAIL clock clk_core is not defined in mode
func``), where a loaded net has no parasitics (the route stage's SPEF on ``final.odb`` left 512),
and where a clock has no sinks, a group no paths or a named path does not exist.

Where the 0.6 ns comes from
---------------------------

Arrivals at register clock pins, latest rise with the constraints' derates (``INSERTION
DELAY`` of the report):

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Corner
     - Min (ns)
     - Median (ns)
     - Max (ns)
     - Spread (ns)
     - Late max less early min (ns)
   * - core_clk, 9,760 registers
     - slow
     - 2.159
     - 2.263
     - 2.430
     - 0.271
     - 0.571
   * - core_clk, 20 SRAM clock pins
     - slow
     - 2.228
     - 2.277
     - 2.325
     - 0.097
     - 0.394
   * - core_clk, 9,760 registers
     - fast
     - 0.920
     - 0.960
     - 1.037
     - 0.117
     - 0.250
   * - link_clk, 2,355 registers
     - slow
     - 1.895
     - 2.085
     - 2.132
     - 0.237
     - 0.496
   * - spi_clk, 82 registers
     - slow
     - 1.445
     - 1.452
     - 1.466
     - 0.021
     - 0.236

The sign-off figure is close to the last column at the slow corner, which takes the latest
arrival at the late derate less the earliest at the early derate. About 0.30 ns of it is the 5%
derate on each side of a 2.2 ns insertion delay, which the common-path credit gives back wherever
launch and capture share their branch. The tree's own spread is 0.271 ns at slow and 0.117 ns at fast.

No sink class makes that spread. Leaving a class out of core_clk shrinks it only a little:

.. code-block:: text

   clock/class                                   count      min   median      max   spread without_it
   core_clk flop                                  5824    2.181    2.285    2.430    0.249      0.210
   core_clk gated_flop                            3936    2.159    2.235    2.369    0.210      0.249
   core_clk sram                                    20    2.228    2.277    2.325    0.097      0.271

* The SRAM leaves lie inside the flops' spread, as the balance step at the tree stage meant.
* The two lockup latches are on link_clk in func (1.895 and 1.920 ns at slow) and on scan_clk in
  shift, where they are the earliest sinks, 25 ps ahead of the next flop.
* The latest pins are the frame bank registers beside the SRAM columns (``gen_bank[4]``
  ``read_data`` and ``write_data_q`` at 2.430 ns), and the earliest are the cluster front's gated
  window rows (``gen_window[10].row_q`` at 2.159 ns).
* The flops behind the RTL clock gates arrive 50 ps ahead of the plain flops on the median.

Timed on placement estimates, the finished layout's tree gives the same arrivals as the tree
stage's database to 1 ps, so no later repair has moved it. On those estimates it spreads only
0.144 ns, with the gated and plain medians 7 ps apart. Extraction adds 0.13 ns to the insertion
delay (at nominal capacitance), and more on plain branches, which carry more wire below the point
where they part from the gated ones. The tree stage estimates clock wires with the layers' own
0.090 fF/um, and the estimate needs 0.124 fF/um, 1.37 times that, to give the extracted arrivals
back (``final.odb`` with the slow Liberty, report run with ``PARASITICS=placement`` and a clock
wire setting that the report then took, and which release 1.5 replaced by the tree stage's own
estimate).

.. list-table::
   :header-rows: 1

   * - core_clk, slow Liberty
     - Layers' own values
     - 0.124 fF/um
     - Nominal extraction
   * - Plain flops, median (ns)
     - 2.075
     - 2.225
     - 2.222
   * - Gated flops, median (ns)
     - 2.068
     - 2.186
     - 2.184
   * - Register spread (ns)
     - 0.144
     - 0.198
     - 0.232

The rest of the spread, about 35 ps, no single value per micron gives back. Its latest pins are
the frame bank registers beside the SRAM columns.

Cost on the worst paths
-----------------------

The worst paths, followed by name through the report (``NAMED PATHS``). Skew is the capture
arrival less the launch arrival, both late. The timer's column adds the derates and the
common-path credit, from its full path report in the same file.

.. list-table::
   :header-rows: 1

   * - Path
     - Check, corner
     - Slack (ns)
     - Skew (ns)
     - Timer's skew (ns)
   * - ``u_cluster_collect.token_slot[2]`` to ``sum_tot[11]``
     - setup, slow
     - 0.060
     - -0.035
     - -0.208
   * - ``u_cluster_collect.token_region[0]`` to ``sum_tot[11]``
     - setup, slow
     - 0.049
     - -0.086
     - -0.258
   * - ``gen_merge[5].relabel_valid`` to ``gen_region[5].live[4]``
     - setup, slow
     - 0.041
     - -0.064
     - -0.191
   * - ``gen_window[10].row_q[8]`` to ``gen_window[12].row_q[8]/SCD``
     - hold, fast, shift
     - 0.101
     - +0.048
     - +0.094

So skew costs 35 to 86 ps of setup slack on the worst setup paths and 48 ps of hold slack on the
worst shift hold path, and about twice as much once the derates on the branches that the two
ends do not share are counted. ``sum_tot`` sits behind ``u_sum_gate``, which hangs behind the
sixth buffer from the clock pad, and its branch parts from the launch flops' branch after the
second. The two window rows of the hold path sit behind two row gates of their own, whose flops
arrive 48 ps apart at fast.

The slacks here are lower than sign-off's (+0.284 ns setup at slow, +0.117 ns hold at fast) and
the finish stage's (+0.264 ns), because the report reads the scaled SPEF of each corner. Reading
the unscaled ``final.spef`` in the same script gives the finish stage's +0.264 ns exactly, so the
finish stage's per-corner scenes are timed on the nominal extraction, not on the scaled files
that it writes. That belongs to the finish stage and was not changed here.

Trial at the tree stage
-----------------------

We tried the clock wire capacitance above in a copy of the tree stage. The patch is
``build/hD/clock_wire_rc.patch``: it sets ``clock_wire_resistance`` (5.15e-4 kohm/um, the layers'
own) and ``clock_wire_capacitance`` (1.24e-4 pF/um) in ``flow/settings.tcl`` and has
``flow/cts.tcl`` estimate clock wires with them. ``build/layout/2_place.odb`` was copied to
``build/hD/cts_base`` and ``build/hD/cts_fix``, and ``flow/cts.tcl`` ran in each with the
Makefile's stage environment pointing there, on 4 threads, unchanged in the first and patched in
the second. The unchanged run wrote the same ``3_cts.def`` as the layout (same SHA-256).

Both trees were then read by the report on placement estimates, once with the layers' own values
(as the flow sees them) and once with 0.124 fF/um (as extraction will see them):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Before
     - After
   * - Builder's skew and latency (its own report)
     - 705 ps, 1.81 to 2.51 ns
     - 801 ps, 1.97 to 2.77 ns
   * - SRAM clock delay buffers, hold cells
     - 13, 1,189
     - 28, 1,227
   * - Gated less plain median, slow, 0.124 fF/um (ns)
     - -0.039
     - -0.017
   * - Register spread, slow, 0.124 fF/um (ns)
     - 0.198
     - 0.206
   * - Register median, slow, 0.124 fF/um (ns)
     - 2.211
     - 2.378
   * - Skew of the three setup paths above, slow, 0.124 fF/um (ns)
     - +0.018, -0.028, -0.032
     - +0.041, +0.049, -0.015
   * - Worst core_clk setup and hold, slow, 0.124 fF/um (ns)
     - 0.627, 0.265
     - 0.611, 0.207
   * - Worst core_clk hold, fast, 0.124 fF/um (ns)
     - 0.103
     - 0.100
   * - Worst scan_clk hold, fast, 0.124 fF/um (ns)
     - 0.078
     - 0.101
   * - Worst core_clk setup and hold, slow, layers' values (ns)
     - 0.625, 0.255
     - 0.597, 0.197

The change does what it aims at. The gated branches move to within 17 ps of the plain ones, and
the three setup paths gain 17 to 77 ps of skew. It also delays the whole tree by 0.17 ns, which
adds to the derate on every unshared branch, doubles the SRAM delay buffers, and costs 58 ps of
hold on the SRAM write paths at slow, because the balance step still aims the SRAM pins at the
mean of all flops rather than at their own registers. At the tree stage the data paths are not
yet the routed ones, so the gain on the worst setup paths cannot be read off there. We propose
the patch only for a trial through routing and the finish stage, not as a change to main.

Trial through routing and sign-off
----------------------------------

We then ran the patch through the whole flow in a clean clone of ``03a862b`` with the patch
applied (``make all THREADS=6``, 12 minutes), and judged it with ``signoff run
signoff/hcs_chip.toml -j 8 --only slack,clocks,electrical``. All three checks passed, but the
figures are worse than on the layout without the patch, whose whole sign-off run is in the
closure record (Whole sign-off on the clean rebuild):

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Without the patch
     - With the patch
   * - Worst setup, func, slow (ns)
     - +0.284
     - +0.211
   * - Worst hold, every mode, fast (ns)
     - +0.117 (shift)
     - +0.116 (bist)
   * - Worst hold, func, slow (ns)
     - +0.347
     - +0.274
   * - core_clk skew (ns)
     - 0.601
     - 0.686
   * - Clock latency (ns)
     - 2.093
     - 2.240
   * - Finish stage, setup before its ECO (ns)
     - -0.686
     - -0.657

The worst setup path moved to ``gen_merge[3].u_cluster_merge.relabel_valid`` to
``gen_region[4].u_region_unit.live[2]``, one of the three paths the patch aimed at. The extra
0.15 ns of latency adds more derate on the unshared branches than the better balance removes, so
the patch was not taken into the flow. The skew stays as analysed above, and it costs the worst
paths 35 to 86 ps of setup and 48 ps of shift hold, with every mode and corner met.

Not checked
-----------

* The 0.124 fF/um value comes from this one layout and matches the medians of the classes, not
  each pin.
* The definition of sign-off's skew figure is inferred from its value, not read from the check.
* The bist mode (the same tree as func) and the typical corner were not reported.
