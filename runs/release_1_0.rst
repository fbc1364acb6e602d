Release 1.0
===========

Release 1.0 of Himlung-HCS is the layout built from commit ``8724f0e``. We cloned main at that
commit into an empty folder (``build`` a link to an empty folder), ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` there, and then the release bars on the same build:

.. code-block:: sh

   signoff run signoff/hcs_chip.toml -j 6 --release --out build/signoff/release

Times
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
   * - Synthesis to GDS (``make all`` within ``make signoff``)
     - 08:56:41
     - 14 minutes 0 seconds
   * - Whole sign-off run with ``--record``
     - 09:10
     - 75 minutes
   * - Own checks, hand-off views, timing reports, pad map
     - 10:26:12
     - 4 minutes 30 seconds
   * - Release run
     - 10:26:17
     - 90 minutes 19 seconds

A first release run, started at 09:10:56 beside the sign-off run of ``make signoff``, was
stopped by the kernel after 42 minutes, when the two runs together ran out of the machine's
47 GB (``Out of memory: Killed process ... (python3) ... anon-rss:11434488kB``). It had passed
every check that had finished by then. The release run above started once the sign-off run of
``make signoff`` had ended, and ran alone beside the own checks.

Verdicts
--------

``make signoff``, the whole run with ``--record``:

.. code-block:: text

   figures: bench_sustained_mhits_per_s=30 synth_cells=51451 die_area_um2=9.333e+06 core_area_um2=5.4218e+06 cell_area_um2=1.3258e+06 wire_length_um=3.9194e+06 power_mw=63.783 period_ns=8.316 setup_slack_ns=0.28366 hold_slack_ns=0.11669 timed_endpoints=58037 exceptions=23 excepted_endpoints=10672 max_delays_ns=8.316 multicycles=1
   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   PASS  slack        63 of 63 items passed, 878 s
   PASS  lvs          22 of 22 items passed, 4898 s
   PASS  drc          3 of 3 items passed, 5397 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   figures: bench_sustained_mhits_per_s=30 synth_cells=51451 die_area_um2=9.333e+06 core_area_um2=5.4218e+06 cell_area_um2=1.3258e+06 wire_length_um=3.9194e+06 power_mw=63.783 period_ns=8.316 setup_slack_ns=0.28366 hold_slack_ns=0.11669 timed_endpoints=58037 exceptions=23 excepted_endpoints=10672 max_delays_ns=8.316 multicycles=1
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed with nothing open, and the record check found every figure within 2% of
runs/signoff.csv (the same values).

Hand-off files
--------------

``make handoff`` wrote these into build/handoff (its own list, ``views.txt``). None of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Bytes
   * - GDS with seal ring and fill
     - ``gds/hcs_chip.gds``
     - 291,106,054
   * - LEF abstract (die outline, bond pad pins, obstructions)
     - ``lef/hcs_chip.lef``
     - 859,622
   * - Netlist with supply connections, for LVS
     - ``netlist/hcs_chip_lvs.v``
     - 54,562,106
   * - Netlist for simulation
     - ``netlist/hcs_chip.v``
     - 12,144,802
   * - Liberty model, func, slow, typical and fast
     - ``liberty/hcs_chip_{slow,typ,fast}.lib``
     - 135,425, 132,684 and 133,051
   * - Notes on the Liberty models
     - ``liberty/README.txt``
     - 6,226
   * - SPEF, slow, typical and fast
     - ``spef/hcs_chip_{slow,typ,fast}.spef``
     - 37,906,882, 37,906,879 and 37,906,882
   * - SDC as the timer reads it, func, shift and bist
     - ``sdc/{func,shift,bist}.sdc``
     - 1,444,957, 17,324 and 1,444,957
   * - Timing reports, one a mode and corner
     - ``timing/MODE_CORNER.rpt``
     - nine files, excerpt in runs/timing_reports.rst

The pad map is doc/pad_map.rst, written by ``make pad-map`` from the same layout and checked
against the plan's pad table. The test-mode description is doc/test.rst, and the integration
notes are doc/integration.rst.

What the release leaves open
----------------------------

* The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as a release does
  above 10,000 cells).
* The Liberty models and the hand-off timing reports use the kit's reference standard-cell
  Liberty, which reads the worst func setup at slow about 0.23 ns below sign-off's copy
  (runs/signoff_closure.rst, Noticed and left). They were not used in a test top or compared
  with flat timing.
* The LEF abstract's pins sit on the bond pads and carry no antenna areas.
* Scan capture is not timed, and no capture patterns exist.
