Sign-off closure on a clean rebuild
===================================

The last whole run before closure (runs/signoff_final.rst, layout of ``34a4152``) failed on
five checks, none of them on the layout: a coverage exclusion whose text matched nothing, three
pending rows with nothing left under them (gatesim, power, ir), and ``record``, which needs
runs/signoff.csv. The exclusion and the rows had been mended since. We fixed the outline in the
floorplan settings (core 2,328.48 um, die 3,055 um, the specification's die-area goal of at most
9,333,100 um2 now in the locked limits), cloned main at ``2797e7e`` into an empty folder, built
it with ``make all THREADS=8`` (15 minutes 49 seconds) and ran the whole sign-off on it:

.. code-block:: sh

   signoff run signoff/hcs_chip.toml -j 8 --record --out build/signoff/hcs_chip

It took 69 minutes (4,135 s). Every check passed but ``record``:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 811 s
   PASS  clocks       27 of 27 items passed, 1259 s
   PASS  mutants      2 of 2 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 3682 s
   PASS  lvs          22 of 22 items passed, 4119 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row hcs_chip:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hcs_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The one failure was the pending row kept for the record itself. The run wrote runs/signoff.csv,
which was committed with the row removed (``7383bc7``), so that later runs compare their figures
with it.

Closing run
-----------

With the record committed, the bench's new tests (runs/bench_resets.rst) and the completed close
rule in place, we cloned main at ``8724f0e`` into an empty folder and ran the whole of ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` there. The build from synthesis to GDS took 14
minutes, the whole sign-off run 75 minutes, and the own checks and hand-off views 5 more, 94
minutes in all. The DEF was the same file as that of the clean rebuild of ``2797e7e``, and
runs/signoff.csv came out unchanged.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1422 s
           note: survivor 3 (all): rtl/cluster_tree.sv:199: bit 6 of the value after 'if (covers(border, region) && node_relabel_valid[border]) begin' stuck at 1, ...
           note: survivor 17 (all): rtl/mbist.sv:139: u_core.u_mbist.read_delay2 is never reset
           note: survivor 25 (all): rtl/frame_timer.sv:53: u_core.u_frame_timer.frame_delay1 is never reset
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sustained_mhits_per_s=30 synth_cells=51451 die_area_um2=9.333e+06 core_area_um2=5.4218e+06 cell_area_um2=1.3258e+06 wire_length_um=3.9194e+06 power_mw=63.783 period_ns=8.316 setup_slack_ns=0.28366 hold_slack_ns=0.11669 timed_endpoints=58037 exceptions=23 excepted_endpoints=10672 max_delays_ns=8.316 multicycles=1
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed on the same layout:

.. code-block:: text

   scan shift: PASS, 8 chains of 1524 to 1525 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 6 s
   four state: PASS, no unknown control output in 13400 ns from the fall of rst_n, 156 valid beats, RTL of design.json in 2 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 96 s
   PASS utilization 51.0% (cells 1256967 um2, macros 1506501 um2, core 5421819 um2), target 53% within 2.5
   PASS scan: 8 chains within 10 flops (lengths: 1525 1524 1524 1525 1525 1524 1524 1524)
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.589 ns at u_core.gen_bank[3].u_frame_bank.u_sram.u_macro/B_DOUT[26], limit 0.420 ns
   hold buffer area: PASS 1331 hold cells, 19155 um2 of 1317931 um2 of standard cells, 1.45% against 8.0%
   tm2 spacing: PASS 2242 TopMetal2 shapes, 100 wide parts, 0 close pairs over 50 um, 0 of them on a line wider than 5 um
   ir drop: PASS VDD 26.6 mV (2.22%) from 6 pads, VSS 23.5 mV (1.96%) from 6 pads, against 2.5%

The floorplan check reads the placed database (51.0% before the tree and repair), sign-off the
routed one (52.24%). The project's drop estimate is far above sign-off's (0.537% and 0.365%),
since it takes vectorless activity, about twice the workload's power (runs/ir_drop.rst). Sign-off's
figure, on the workload, is the one that counts. Against the run on
``2797e7e``, mutants rose to 27 of 30 over all modules and 20 of 20 in control logic with the new
tests, and coverage stayed at 100% of lines and branches.

Worst paths
-----------

Sign-off's own extraction, 5% OCV, on the clean rebuild of ``2797e7e``. Shift is timed at 25 MHz.
For shift, the worst max-delay check is the recovery of ``rst_n`` at the output register
(5.239 ns slow, 6.399 ns typical, 7.044 ns fast); register-to-register shift setup is listed below.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Setup path
     - Hold (ns)
     - Hold path
   * - func, slow
     - +0.284
     - ``u_cluster_collect.token_slot[2]`` to ``sum_tot[11]``
     - +0.347
     - ``gen_bank[0]`` ``write_address_q[3]`` to the SRAM's ``A_ADDR[3]``
   * - func, typical
     - +3.371
     - ``gen_link[0]`` FIFO ``read_pointer[0]`` to ``u_hit_router.hit_count[68]``
     - +0.198
     - as at slow
   * - func, fast
     - +5.057
     - ``gen_link[2]`` FIFO ``read_pointer[2]`` to ``hit_count[68]``
     - +0.123
     - as at slow
   * - shift, slow
     - +17.544
     - ``scan_lockup_latch_5_0`` to ``gen_sort_buffer[0]`` ``read_data[0]/SCD``
     - +0.352
     - ``u_sorted_fifo.memory[3][25]`` to ``memory[2][25]/SCD``
   * - shift, typical
     - +18.379
     - as at slow
     - +0.203
     - ``gen_link[1].u_link_rx.nibbles[3]`` to ``scan_lockup_latch_5_0/D``
   * - shift, fast
     - +18.886
     - as at slow
     - +0.117
     - ``u_out_framer.u_word_fifo.memory[13][21]`` to ``memory[16][21]/SCD``
   * - bist, slow
     - +0.284
     - as func
     - +0.347
     - as func
   * - bist, typical
     - +3.371
     - as func
     - +0.198
     - as func
   * - bist, fast
     - +5.057
     - as func
     - +0.120
     - ``u_mbist.element[0]`` to ``gen_bank[5]`` SRAM ``A_BIST_DIN[24]``

Other figures of the run: core_clk skew 0.601 ns at 2.09 ns of latency, port skew at most
0.150 ns, utilization 52.24%, cell area 1,325,824 um2, 74,683 placed cells, 51,451 cells and
12,195 registers from synthesis, 0 router violations, 0 DRC markers with density, LVS clean, drop
0.537% on VDD and 0.365% on VSS, 63.78 mW on ``test=workload,seed=1`` (func, typical). Coverage
100% of lines and branches, mutants 26 of 30 over all modules and 19 of 20 in control logic with
the bench of ``2797e7e``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Layout of ``34a4152``
     - Clean rebuild of ``2797e7e``
   * - Verdict
     - FAIL, 25 passed
     - FAIL, 29 passed, record only
   * - coverage
     - fail, exclusion matching nothing
     - pass, 100% and 100%
   * - gatesim, power, ir
     - fail, pending rows with nothing under them
     - pass, rows removed
   * - record
     - fail, no runs/signoff.csv
     - fail, pending row with nothing under it; csv written
   * - Setup, slow (ns)
     - +0.284
     - +0.284
   * - Hold, fast (ns)
     - +0.117
     - +0.117

The layout figures are the same to the last digit: the flow repeats exactly with its pinned
thread count, and the outline that the floorplan now takes from its settings is the one it
derived before.

Own checks on the same layout
-----------------------------

Run from main on a copy of the clean rebuild's build folder:

.. code-block:: text

   scan shift: PASS, 8 chains of 1524 to 1525 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 5 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 62 s
   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.589 ns at u_core.gen_bank[3].u_frame_bank.u_sram.u_macro/B_DOUT[26], limit 0.420 ns

Scan shift and BIST now run on the final routed netlist (``make scan-shift-final`` and ``make
bist-final``, after the tree, hold cells, repair and the finish ECO) in ``make signoff``. CI keeps
the placed and synthesized netlists as the quick form.

Noticed and left
----------------

* The flow times with the kit's standard-cell Liberty from its reference folder, and sign-off
  with the flow platform's copy of an earlier revision. With the same SPEF and timer, the
  reference copy reads the worst func setup at slow 0.23 ns lower (+0.041 against +0.268 ns), so
  the project's own timing reports and the SRAM slack check are the more pessimistic ones.
* The finish stage's per-corner summary reads the unscaled extraction at both corners, and its
  ECO, which times the same scenes, most likely does too (not traced further): its +0.264 ns
  equals a timing of ``final.spef``, while ``final_slow.spef`` (capacitance 1.12
  times) gives +0.041 ns with the same Liberty. Sign-off, with its own extraction and corners,
  is met in every mode, so the flow was left as it is.
* A trial of the clock tree built on the extracted clock wire capacitance made setup and skew
  worse (runs/clock_tree.rst) and was not taken.
