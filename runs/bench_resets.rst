Bench: surviving mutants and placed resets
==========================================

The bench's runs now kill every mutant of the sign-off draw that an input at
the pins can tell from the design, and place ``rst_n`` and the soft resets in
each cycle of the chip's clock crossings. Every figure below comes from

.. code-block:: sh

   signoff run signoff/hcs_chip.toml -j 4 --only lock,design,bench,coverage,mutants --out build/hA/NAME -v

run on the commit named with it. Each run passed lock, design, bench,
coverage and mutants.

Mutants
-------

The run on ``292bc0e`` (before these changes) kept five survivors. Two of them
were answered with tests, and the other three survive because no input
within the specification tells them apart (Testbench, Mutants that no
input tells apart, gives the arguments).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - ``292bc0e``
     - ``ba1a813``
   * - 2 (all)
     - border 3's left cursor loses bit 0 when the right side steps
     - survived
     - caught by ``test=clusters,seed=2``
   * - 3 (all)
     - bit 6 of region 7's relabel target stuck at 1 after the root term
     - survived
     - survives, no input tells it apart
   * - 17 (all)
     - ``mbist.read_delay2`` never reset
     - survived
     - survives, no input tells it apart
   * - 25 (all)
     - ``frame_timer.frame_delay1`` never reset
     - survived
     - survives, no input tells it apart
   * - 103 (control)
     - a frame closes only when the drain can take it at once
     - survived
     - caught by ``test=late,seed=3``
   * - all modules
     -
     - 26 of 30
     - 27 of 30
   * - control logic
     -
     - 19 of 20
     - 20 of 20

Mutant 2 shows only when a border walk starts with the right side on an odd
slot, so the clusters test now has a left region whose column-127 hit is the
region's second, and a deeper hit that shares a row with the right column.
The mutant joins those two into one cluster. Mutant 103 shows only when a
frame's close time passes while the drain is still busy with the frame
before it. The late test sends sixty single hits into one frame under a
window of 5 and raises the window to 6 in the frame in which the next one
closes, then sends that frame a hit with lateness 6. The design drops it as
late, and the mutant, whose close waited, takes it. Both tests were first
run on copies of the RTL with the mutant written in by hand, which failed
(``frame 67: 27 cluster words, expected 28`` and ``frame 236: 1 cluster
words, expected 0``), while the RTL passed. The sign-off run on ``d43495d``
then caught both, and the run on ``ba1a813`` repeats that.

Coverage stayed at 100% of lines (1,135) and branches (505) with the same
three exclusions.

Placed resets
-------------

Two tests were added, ``pointers`` and ``handshakes``. The bench check
takes twelve runs at most and the list was full, so a run may now chain
tests, and the two ride in the ``resets`` and ``bxload`` runs
(``+test=resets,pointers +seed=7``, ``+test=bxload,handshakes +seed=11``).
Every ``rst_n`` is 100 ns long, moved by half a nanosecond where it would
meet a clock edge within 1 ns.

* In ``pointers``, ``rst_n`` falls in each of 15 core cycles after a hit's
  last nibble, and link and core resets take turns with edge 48 in each
  core cycle of the three link cycles after it, with three more core resets
  one link cycle later (21 in all).
* In ``handshakes``, ``rst_n`` falls in each of five core cycles after edge 8
  of a read and after edge 48 of a write, after each of SCLK edges 9 to 16,
  and at eight places of a ``BX_LOAD`` from its edge 48 to five link cycles
  later. Both soft resets are set and cleared at three core phases of the
  handshake and read back at once, and held across a load.

A probe build, in which copies of the link FIFO, SPI slave, frame timer and
chip printed each pointer, toggle and reset event (outside the repository),
ran the two tests of ``d43495d`` with seeds 13 and 12. It showed the
``rst_n`` falls of ``pointers`` at 2.5, 10.3 and 20.1 ns after the FIFO
write (the write pointer's two core stages), then at 6 to 55 ns after the
router's read (the read pointer's two link stages). The soft resets of
``pointers`` met the hit read before the flush (edge 48 offsets of -2 and -1
link cycles), and flushed during the write pointer's crossing (offsets 0 and
1). The load's falls came at 2 to 27 ns after the command's request (core
side), and at 49, 68, 94 and 122 ns, one or two in each link cycle through
the counter load at 71 ns.

After every reset the first SPI read must return ``ID``, a written register
its reset value, and the first hit that the specification allows must come
out in its frame. After ``rst_n`` that hit is a pair on one link ending on
the first and last edge of one frame, as early and as late as the window
takes it, so that a bunch-crossing count off by one crossing drops one of
them. After the last load, the frame numbers show the loaded count.

Both tests pass on the RTL of ``ba1a813``, in the sign-off run and in the
simulator of tools/ with the kit's pad and SRAM models. They were seen to fail on
hand-made faults in RTL copies: a link FIFO write pointer that ``rst_n``
does not clear (``pointers``, ``frame 25: 2 cluster words, expected 1``), and
a ``BX_LOAD`` toggle that ``rst_n`` does not clear (``handshakes``,
``frame 27: 0 cluster words, expected 1``). The second passed until the
pair of hits replaced a single mid-frame hit, which is why the pair is
there. An SPI request toggle kept through ``rst_n`` passed, because the
toggles line up again after one read of ``ID`` that nothing sees.

No reset run failed on the RTL, so no RTL change was made. The runs took
31.7 s of simulation in all (``rtl_simulation_s`` on ``ba1a813``, against
23.3 s on ``292bc0e``), with the two chained runs at 8.6 and 5.6 s on a
loaded machine.

What is open
------------

* A soft reset is an SPI write, so it cannot be shorter than one
  transaction (4.9 us) or begin and end inside a ``BX_LOAD``'s crossing. The
  runs hold it across the load instead.
* The runs were not made from a random start state here. The sign-off
  gate simulation, which runs every run from three random starts, was not
  part of these runs.
* A probe found that frames whose close rule holds stay open while one
  closed frame waits for a busy drain (Testbench, Known deviation). No
  bench run covers it, and the specification or the RTL has to settle it.

Frames held open behind the drain
---------------------------------

The open item above is settled in the specification. The design lets one
closed frame wait for the drain and keeps the next frame open while it
waits, and the close rule now says so. After a window raise a hit of a frame
held open this way may be accepted or dropped as late, unless the trailer
of the frame two before it was out before the raise. The model marks such
hits as either, and the final check ties each link's ``late`` count to the
hits that reached the output. The probe became the ``queued`` test, chained
after ``late`` in run 3, and the ``late`` test now raises the window once
the trailer of B - 1 is out, so that its hit of B + 1 must still be dropped.
B holds eighty-four single hits there, up from sixty, to keep the drain
busy past the later raise.

The function run on ``cc52165``

.. code-block:: sh

   signoff run signoff/hcs_chip.toml -j 4 --only lock,design,bench,coverage,mutants --out build/hE/fn -v

passed lock, design, bench, coverage and mutants. Its log line for the
queued hit padded the outcome, so the test now prints it from a string, and
a bench run (``--only lock,design,bench``) then passed all twelve runs again:

.. code-block:: text

   pass run/test=late,queued,seed=3: BENCH PASS
   257335.1 ns: queued: the hit of frame 50 with lateness 6 was accepted
   pass lines: 100 % (at least 90), 1135 of 1135 covered
   pass branches: 100 % (at least 90), 505 of 505 covered
   103,control,caught,"test=late,queued,seed=3", ... close_valid stuck at 1 in '~close_valid' ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ba1a813``
     - ``cc52165``
   * - Mutants caught, all modules
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - Simulation time of all runs
     - 31.7 s
     - 30.1 s
   * - Wall time of run 3
     -
     - 2.7 s

A repeat of the function run on ``4aac10f`` (``--out build/hE/fn2``) passed
with the same mutant and coverage figures and 27.1 s of simulation, since
the simulation time moves with the machine's load.

The check was seen to fail twice on bad inputs, both built from copies
under the build folder. A model that expects the drop, with ``late``
counted as certain and the hit left out of its frame, failed ``queued`` with
``frame 50: 1 cluster words, expected 0``. An RTL copy whose router also
counts an accepted hit of lateness 6 in ``late`` failed with ``link 5: hits
1 differ from 1 accepted + 1 late``. A copy with mutant 103, where a frame
closes only when the drain can take it at once, passed ``late`` with the
raise at frame phase 10, where B + 1 could not yet be known to have
closed, and with sixty hits in B and the raise at phase 14, where it had
finished B before the raise. With eighty-four hits and the raise at phase
14 it fails (``frame 236: 1 cluster words, expected 0``).

The margins are small. In a run with the header times printed, the trailer
of B - 1 arrived within two link cycles ahead of edge 48 of the raise. If it comes later, the model marks the hit of B + 1
as either and the ``late`` test fails on its own verdict check, rather than
passing without the case.

The simulator of tools/ did not run the new test, and no run was made from
a random start state.
