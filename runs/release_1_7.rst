Release 1.7
===========

Release 1.7 of Himlung-HCS mends the SRAM wrapper's assertion of the BIST enable rule, which
release 1.6 added and which stopped every simulation of the RTL that drove ``rst_n`` during a
memory BIST run. Function, netlist, layout, pins, registers, die, pad ring and test modes are those
of release 1.6. What changed since 1.6:

* SRAM wrapper (``20132f3``): the check of the rule (no port of a macro accessed at the edge
  before or after a change of its BIST enable) counts a change only where the core reset was
  inactive at both edges. ``rst_n`` clears the BIST's ``busy`` through the core reset between two
  edges, so the enable fell just after an edge at which the march had accessed the macro, and the
  assertion failed at the next edge in all ten wrappers. The wrapper takes the core reset for the
  check; the frame banks and sort buffers pass ``rst_core_n`` to it. The frame bank's
  port-collision assertion, the only other assertion in the RTL, compares registers that the same
  reset clears and is gated by ``rst_n`` at its edge, so an asynchronous reset in mid-operation
  cannot trip it; no other RTL assertion reads ``$past``.
* Tests (``8434d68``): the bench's ``bistreset`` test, chained after ``bist`` in run 6, lowers
  ``rst_n`` at a random core cycle of three BIST runs (one within the first 600 cycles, two after a
  read of ``STATUS`` that shows the run busy), with the wrappers' assertions on; after each reset it
  reads every register's reset value and ``STATUS`` and ``BIST_FAIL`` 0, then runs a whole BIST
  (``BIST_FAIL`` 0) and sends traffic on all six links.
* Documents: the interface's Resets table says what a receiver does with the slot that it takes in
  the link cycle in which a link reset reaches it (``7399c66``), and the test note states the
  assertion's reset term (``e6cb591``).

Tests before and after the mend
-------------------------------

The bench was run through the sign-off command (``signoff run signoff/hcs_chip.toml -j 4 --only
lock,design,bench``, ``make bench THREADS=4``) in a separate work tree at ``abff400`` (release
1.6's RTL) with the bench and design description of ``8434d68``, then in the same work tree with
the RTL of ``20132f3`` and ``rtl/mbist.sv`` of ``8887117^`` (release 1.5's BIST), and in the working
folder of main on the mended RTL:

.. code-block:: text

   1.6 RTL, new bench:
   run/test=bist,bistreset,seed=6 fail %Error: sram_512x32.sv:55: Assertion failed in
     hcs_tb.dut.u_core.gen_sort_buffer[0].u_sort_buffer.u_sram: 'assert' failed.
     (the bist test passed; bistreset: rst_n falls about 161 core cycles after the BIST start)
   SIGNOFF FAIL hcs_chip (not signed off): 1 passed; failed: bench; ...

   mended wrapper, 1.5 BIST:
   run/test=bist,bistreset,seed=6 fail %Error: sram_512x32.sv:58: Assertion failed in
     hcs_tb.dut.u_core.gen_sort_buffer[0].u_sort_buffer.u_sram: 'assert' failed.
     (at 19,814 ns, the bist test's first start)
   SIGNOFF FAIL hcs_chip (not signed off): 1 passed; failed: bench; ...

   mended RTL (1.7):
   PASS  bench        17 of 17 items passed, 104 s

In the simulator named in tools/, ``+test=bistreset`` alone: at ``SORT_WIDTH`` 4 (seed 6) the 1.6
RTL gave 30 assertion failures, ten wrappers at each of the three resets (69, 3,915 and 4,165 core
cycles after the start), and the mended RTL none; at ``SORT_WIDTH`` 8 (seed 21, the width set by a
``defparam`` module outside the repository) the 1.6 RTL gave 30 and a non-zero exit status, the
mended RTL none, exit status 0 and ``BENCH PASS``. The simulator's bench prints ``BENCH PASS`` on
the 1.6 RTL too, since the bench does not see the RTL's assertions; the simulator's exit status
and the sign-off bench do.

Probe of ``test_mode`` during a BIST run
----------------------------------------

In the simulator named in tools/, with the RTL and bench of release 1.7 (``e6cb591``), a probe
module outside the repository forced ``test_mode`` high for ten core cycles (30,000 to 30,083 ns)
inside the ``bist`` test's first run (seed 6), with ``rst_n`` high. Test mode drops the BIST enable
and the BIST port enables at once, and the wrapper's assertion failed 20 times, in each of the ten
wrappers at the rise and at the fall; the bench then failed the run (4 errors: three SPI reads and
the BIST not done). The run was repeated at ``c11ff74`` (the same RTL and bench), with the same 20
failures, beside a second probe that held ``rst_n`` low from 30,000 to 30,300 ns and raised
``test_mode`` for the same ten cycles inside that reset: no assertion failed (the bench failed on
the reset that it did not expect). The test note (section Scan) says that ``test_mode`` changes
only while ``rst_n`` is low, so the first probe's input is outside the chip's rules and the wrapper
stays as it is.

Run
---

The release commit is ``e6cb591``. Every script that the run uses is in it, and the commits after
it change only records, the generated excerpts that name the layout's commit, and documents
that no check reads. Main was cloned at ``e6cb591`` into an
empty folder (``build`` a link to an empty folder) and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran there from 13:11 to 14:29 UTC (77 min): synthesis to GDS in 17 min,
the whole sign-off in 52 min (the longest checks LVS 3,124 s, DRC 2,275 s, the mutants 2,002 s, 28
of 30 and 20 of 20 caught, and the gate-level runs 1,882 s), then the own checks and the hand-off.
CI and the kit's extra DRC rules ran beside it. Sign-off's last line:

.. code-block:: text

   SIGNOFF PASS hcs_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of release 1.6 (runs/signoff.csv is unchanged); the only differing figure
in the report is the bench's time, 116 s for the 12 runs against 131 s. Every own check passed and
printed the figures of the 1.6 run (run record Release 1.6, section Run), among them:

.. code-block:: text

   sram_slack: PASS 860 SRAM pins on 10 macros, worst 0.695 ns at u_core.gen_bank[3].u_frame_bank.u_sram.u_macro/B_DOUT[22], limit 0.420 ns
   hold buffer area: PASS 1348 hold cells, 18347 um2 of 1236474 um2 of standard cells, 1.48% against 8.0%
   ir drop: PASS VDD 13.7 mV (1.14%) from 6 pads, VSS 9.7 mV (0.81%) from 6 pads, against 2.5%
   scan enable: PASS 12206 scan enables, 536 gate test enables and 20 memory enables, worst setup 15.090 ns rising and 14.869 ns falling (u_core.u_out_framer.out_data[11]$_DFFE_PN0P_/SCE), worst hold 0.435 ns, scan_en 13.0 ns after the clock edge
   shift power: PASS 39.67 mW, IR drop VDD 0.29% VSS 0.20% against 2.5%
   scan grade: PASS, fault coverage 91.80% (91.41 to 92.17) of 20000 sampled faults, test coverage 99.64%, target 90.0%, 1380 patterns, on build/layout/final.v
   scan broken: PASS, the memory patterns pass on build/layout/final.v and fail on both broken copies
   capture power: PASS 57.90 mW, IR drop VDD 0.39% VSS 0.26% against 2.5%
   liberty top: pass, 324 port checks over 3 corners within 20.0 ps or explained (busy_latency, common_clock, reset_latency, removal_table, board_driver), table in build/handoff/liberty_top/slack_table.txt

``make signoff`` ended with status 0. The route and finish stages' own slack reports read, as on
1.6, a worst core clock setup of +0.717 and +0.616 ns (func, slow) and a worst hold of -0.135 ns
at the route stage and +0.077 ns after the finish stage's repair (runs.csv rows of this
release). The clock tree report gives ``core_clk`` a spread of 0.298
ns (2.588 to 2.886 ns over its registers and SRAMs).

Same netlist and layout as 1.6
------------------------------

The clone's files were compared with those of release 1.6's clean clone of ``8c3c48c``:

* the synthesized netlist, byte for byte (sha256 ``64fdb033b2327188...``), as in the working
  folder of main before the release;
* every layout database and DEF, from the floorplan to the final database, byte for byte;
* the final GDS record by record (27,612,885 records), equal but for the time stamps of 286
  records;
* the final netlist (sha256 ``9a0ebb236b46e862...``) and both pattern files, byte for byte.
* the hand-off folder: 121 of its 126 files byte for byte; the GDS with seal ring and fill equal
  record by record but for 286 time stamps, the test top's slack table differing only in the
  commit that it names, and the three flat-timing logs only in their run times.

So the layout of 1.6 stands unchanged, and no ECO was needed.

Commits of each run
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of its scripts and inputs
   * - ``make signoff`` with every own check and the hand-off, and the release bars
     - ``e6cb591``, in one clean clone
   * - The bench on 1.6's RTL and on 1.5's BIST (above)
     - ``abff400`` with ``tb/hcs_tests.sv`` and ``design.json`` of ``8434d68``, then the RTL of
       ``20132f3`` with ``rtl/mbist.sv`` of ``8887117^``, in a separate work tree
   * - Sign-off's rtl, equiv, structure, crossings, slack and mutants checks ahead of the release
     - ``7399c66`` in the working folder of main, whose layout was 1.6's: all six passed, the
       mutants' survivors those of 1.6
   * - The probes of ``test_mode`` during a BIST run (above)
     - the RTL and bench of ``e6cb591``, at 15:10 UTC, and again at ``c11ff74``, in the
       working folder of main, in the simulator with probe modules outside the repository
   * - ``make extra-drc``, first run
     - the configuration of ``abff400`` on the 1.6 layout of the clean clone of ``8c3c48c``,
       whose GDS the 1.7 clone rebuilt (above)
   * - ``make extra-drc``, second run
     - the configuration of ``c11ff74`` (the same as ``abff400``'s) on the layout of the clean
       clone of ``e6cb591``
   * - CI
     - ``e6cb591``, in a clean clone with an empty HOME

Release bars
------------

The release bars ran on the same build, after ``make signoff`` and beside the extra DRC rules' two
remaining parts (2 cores), with the clone's working tree as that run left it: ``signoff run
signoff/hcs_chip.toml -j 8 --release --out build/signoff/release`` from 14:29 to 15:08 UTC (39
min; the longest checks LVS 2,333 s, DRC 1,969 s and the mutants 1,708 s).

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hcs_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Extra DRC rules
---------------

The commands of ``make extra-drc`` (its copy of the sign-off configuration with the extra rules at
their default and patience 6, then ``signoff run ... -D layout=... -j 4 --only drc``) ran by hand
from 12:49 UTC on the layout folder of release 1.6's clean clone, whose GDS the 1.7 clone rebuilt
(above), so that the rules started before the 1.7 layout existed. The density, wells, extra1,
extra2, extra3 and extra5 parts and the main deck's front and back parts ended between 13:21 and
14:20 UTC with 0 markers. Both remaining parts started at 12:56:58 and ran flat on one core each.
The latch-up part extra4 (LU.c, LU.c1), which had not ended on 1.6 (4 h 46 min) or 1.5 (5 h 0
min), ended at 17:14:57 UTC after 15,482 s (4 h 18 min, 3.0 GB at its end): ``Rule LU.c: 0
error(s)``, ``Rule LU.c1: 0 error(s)``. The device-layer part extra0 (181 rules) had not ended
after 4 h 55 min, at 17:52 UTC, so its result stayed open in tb/pending ('tool:' row). That run
was stopped with the session and its end is not known.

The rules ran again, whole, on release 1.7's own layout: the commands of ``make extra-drc`` (the
same copy of the sign-off configuration, byte for byte) from the working folder of main at
``c11ff74``, with ``-D layout=`` the layout folder of the clean clone of ``e6cb591`` (above) and
``-j 4``, from 18:41:05 UTC, beside CI for its first ten minutes and otherwise alone on the machine.
The density, extra1, extra2, extra3, extra5, wells and the main deck's front and back parts ended
between 19:01 and 19:41 UTC with 0 markers. The latch-up part extra4 ended at 22:32:00 after
13,584 s (3 h 46 min), ``Rule LU.c: 0 error(s)``, ``Rule LU.c1: 0 error(s)``. The device-layer
part extra0 ended at 23:46:10 after 18,034 s (5 h 0 min, 6.5 GB at its end), every rule with 0
errors and ``Number of DRC errors for maximum rule set: 0``. Sign-off's lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 18311 s
   SIGNOFF PARTIAL hcs_chip-extra-drc (not signed off): 1 passed; not run: lock, design, ...

Its items: ``gds/wires`` 0 shapes of the database missing from the GDS, ``gds/cells`` 0 cells
differing, ``deck`` 863 KLayout rules and density, with the figure ``drc_violations`` 0. So the
'tool:' row left tb/pending, which lists nothing now. The kit's SRAM, pad, corner and pad-filler
cells are black boxes in this check, as in sign-off's DRC.

CI
--

``.ci/run`` on clean clones with an empty HOME: ``10 passed, 0 failed`` in 391 s (real 6 min 31 s)
on ``e6cb591``, beside the release build and the extra DRC rules, and in 303 s (real 5 min 3 s) on
``bd32f59``, beside the extra DRC rules. After the release: 10 passed, 0 failed in 259 s on the tree of
``c11ff74`` and in 252 s on ``81193e6``, both beside the second run of the extra DRC rules, and in
417 s on ``ade73c8``, after it.
