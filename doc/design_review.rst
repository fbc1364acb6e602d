Design review
=============

The plan was reviewed before design work by working concrete cases through
it, and only faults that could be shown with a failing case were kept. Each
finding below was checked against the plan, and its fix is now in the plan
and in the interface specification. A second review of the frame schedule
found cases C1 to C6, which the Murphi models in ``model/`` also check.

The bench runs named here are those of design.json, and each of them ends in
BENCH PASS on the current RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - blocker
     - Holding the whole SPI slave in reset while ``spi_cs_n`` is high turns
       the request toggle back at the end of every transaction. The core then
       makes a second access at address 0, and a later read returns stale
       data. A synchronized release on the stopped SCLK also loses the first
       two bits of a transaction.
     - ``spi_cs_n`` resets only the bit counter and the shift register,
       directly. The toggles and holding registers are reset by ``rst_n``
       alone, which is released while ``spi_cs_n`` is high.
     - ``+test=registers`` (two writes and a read back with ``spi_cs_n``
       high between them, ``spi_cs_n`` rising right after the last edge),
       ``+test=resets`` (first transaction after ``rst_n``)
   * - DR-2
     - major
     - With writes allowed only below the drain's read pointer, a frame of
       5 hits leaves the pointer at 5, and the frame eight later in the same
       bank stops for good at its sixth hit and blocks all six links. The
       pointer was also two stages ahead of the SRAM, so ports A and B could
       meet on one address.
     - A write waits only while the bank's previous frame is still being
       drained and its address is not below what the drain has read. The
       write path has at least as many register stages after the comparison
       as the drain has to port B.
     - ``+test=overload`` (one bank fed 5-hit and 12-hit frames in turn),
       an assertion in every frame bank that ports A and B never address
       one word in one cycle (live in the four-state simulator's runs of the
       bench, seen to fail when inverted), model runs ``pipeline``, ``neg-pipeline-no-release``,
       ``neg-pipeline-sampled-reference`` and
       ``neg-pipeline-no-rewind-issued-short-write``
   * - DR-3
     - major
     - Counters kept in the link domain and enables sent into it crossed
       without synchronizers. A read while a count steps from 0x0FF to 0x100
       can return 0x1FF, and the crossing check fails.
     - All counters and ``out_busy`` are in the core. Link events cross as
       toggles and enables as levels, each through a two-flop synchronizer,
       and all are listed as crossings.
     - Sign-off crossing check on the final netlist, ``+test=registers``
       (counters read while they count)
   * - DR-4
     - major
     - A soft reset of one side of a link FIFO cleared one pointer only. A
       core reset then read old entries again, a link reset moved the Gray
       pointer by several bits at once, and hits held through a long reset
       came out in frames 16 newer than their own.
     - Either soft reset flushes every FIFO through a two-sided handshake,
       holds writes until the read side has acknowledged and counts the
       flushed hits.
     - ``+test=resets`` (each soft reset alone in mid-traffic with part-full
       FIFOs, at its minimum length, then an access in the first cycle after
       it ends)
   * - DR-5
     - major
     - With hits back to back the strobe stays high, so a receiver released
       or enabled in mid-stream starts on any nibble. Every later hit then
       mixes two hits, and no framing error is counted.
     - A receiver takes a first nibble only after an idle slot that follows
       a reset, an enable or a framing error, and counts the nibbles it
       skips. The sensor leaves an idle slot after an enable.
     - ``+test=links`` (link enabled and link reset released in
       mid-stream, no misaligned hit, skipped nibbles counted)
   * - DR-6
     - major
     - A hit six frames late that completes one link cycle before a frame
       boundary reaches the router after the core's frame number has moved
       on, and is dropped as seven frames late.
     - Each hit carries the frame stamp of its last nibble, and lateness is
       taken from the stamp. A bank closes only when no FIFO head can still
       belong to it.
     - ``+test=late`` (hits ending in the last link cycle of the sixth
       late frame kept, one cycle later dropped and counted), model run
       ``neg-schedule-close-ignores-heads``
   * - DR-7
     - major
     - A core soft reset after the first beat of a word leaves one beat on
       the bus. Words run back to back, so the receiver pairs beats wrongly
       from then on.
     - The framer takes the reset only at a word boundary and then holds
       ``out_valid`` low. The ``out_clk`` divider is outside the soft reset,
       and the receiver restarts its count after ``out_valid`` low.
     - ``+test=beats`` (core soft reset at each of the three beats, word
       alignment checked afterwards)
   * - DR-8
     - minor
     - Utilization was taken over the core less the keep-out, which reads 1
       to 1.5 points above the sign-off figure, and the chip was called
       pad-limited although 20 pads need only 1,960 um a side.
     - Utilization is taken over the whole core, as sign-off counts it. The
       core of about 2,110 um sets the die of about 2.65 mm.
     - Floorplan check in CI (utilization), outline at RTL freeze from the
       measured cell area
   * - DR-9
     - minor
     - SRAM input hold was taken as 0.85 ns, but the Liberty gives 0.9 to
       1.1 ns at the slow corner. An early macro clock would still need a
       delay cell on every pin and would take that time from every SRAM
       input path.
     - Macro clocks are balanced with the register tree, and about 2,000
       delay cells (4% of cell area) are budgeted against the 8% limit.
     - Hold-buffer area check on the routed layout, sign-off hold at the
       slow and fast corners

Frame schedule review
---------------------

The model runs are those of ``make model`` (``model/runs.txt``). A run that
starts with ``neg-`` breaks one rule on purpose and must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 7 24 20 26 18

   * - ID
     - Severity
     - Failing case
     - Fix in the specification
     - Model result
     - Covered by
   * - C1
     - blocker
     - The reuse interlock and the close rule wait on each other. A hit of
       frame F + 8 held in the common write path blocks every link, and F
       cannot close while a hit for its bank is in flight.
     - Rules 3 and 6 hold the hit in its own FIFO, ahead of the common
       write path, and only its link waits.
     - No deadlock with the wait at the FIFO head (``schedule``). The same
       wait in the write path deadlocks
       (``neg-schedule-wait-in-write-path``).
     - ``+test=overload``
   * - C2
     - major
     - The frame number can reach the core before a FIFO's last hit of the
       previous frame does. The bank closes early and rule 4 drops a hit
       inside the late window.
     - The core's frame number lags the stamping counter by four link
       cycles.
     - Without the lag a hit inside the window is dropped
       (``neg-schedule-no-stamp-guard``). The lag must cover the FIFO's
       write pointer crossing, not only the write.
     - ``+test=late``
   * - C3
     - major
     - The close rule ignores hits between a FIFO and the SRAM, so a hit
       taken by the router can be written after its bank has closed.
     - A bank closes only when nothing for it is in flight and the SRAM has
       taken the last write.
     - Without the condition the drain reads a word that was never written
       (``neg-schedule-close-ignores-flight``). With two or three write
       stages the cycle model still passes, with four the ports meet
       (``pipeline-close-ignores-flight-3-stages``,
       ``neg-pipeline-flight-4-stages``). A hit taken in the closing cycle
       must count as in flight (``neg-pipeline-close-ignores-heads``).
     - ``+test=late`` (a single-hit frame whose hit arrives at the end of
       its window is drained with its hit)
   * - C4
     - major
     - Under overload the banks lag by 16 frames, where frame numbers
       modulo 16 repeat, and hits are filed into the wrong frame.
     - 8-bit frame numbers, and each bank is reopened at close for F + 8.
     - Correct while the stamping counter is at most half the number range
       less one past the oldest open frame (``schedule``,
       ``schedule-16-frames``), and wrong at half the range
       (``neg-schedule-lag-half``, ``neg-schedule-16-frames-lag-half``).
       That is 127 frames at 8 bits, the bound that the specification now
       states.
     - ``+test=overload`` (24 frames of lag, every drop counted, every
       frame present)
   * - C5
     - major
     - Nothing aligns the bunch-crossing counter with the sensors, so every
       lateness carries an unknown offset.
     - ``BX_OFFSET`` and ``BX_LOAD`` set the counter, and the soft resets
       leave it running.
     - Outside the models, which take each hit's stamp and lateness as
       given.
     - ``+test=bxload`` (load accepted and refused, counter running
       through soft resets)
   * - C6
     - major
     - The router accepts a hit by its lateness alone, into a bank that is
       open for another frame.
     - Rule 3 holds a hit whose bank is open for an older frame, and rule 4
       drops a hit for a frame that is not open.
     - Without rules 3 and 4 a hit for a bank's next frame is written into
       the bank while it is still open for the frame before
       (``neg-schedule-lateness-alone``).
     - ``+test=late`` (late window lowered and raised, frames from before
       a core reset), ``+test=overload``

Found after RTL freeze
----------------------

A bench probe found one more case. It was settled in the specification,
since the design's behaviour is sound and only the close rule left it out.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - minor
     - The design holds one closed frame for the drain. While it waits, a
       later frame whose close conditions hold stays open, so after a raise
       of ``LATE_WINDOW`` it took a hit with lateness 6 that the close rule,
       under the old window of 5, said to drop as late.
     - The close rule gains the condition that no other closed frame waits
       for the drain, and a hit of a frame held open this way across a
       raise may be taken or dropped as late, with counters and output in
       agreement.
     - ``+test=late,queued`` (the held frame's hit taken, and a hit that
       must still be dropped after the waiting frame has gone)

Release 1.3 review
------------------

We reviewed the plan's section "Power and area" and the RTL of commits
``476060f`` to ``33c5eec`` and ``4df568a`` (the hit router's gates). Scan
capture, an equivalence run against release 1.2, the full sign-off command,
the clusterer's older gates, the scan scripts and the hold repair were not
reviewed or run.

The cases were worked on ``8084463`` through the locked bench (17 of 17
passed), the four-state run, March C- on the synthesized netlist (both
passed) and one layout built by ``make finish``, with one spare site that
overlapped another left out so that placement could finish (DR13-1). That
layout predates the hit router's gates, tie sharing (``8f0fd54``) and the
spare fix (``28c3f01``). On it sign-off's crossing (18 of 18), placement,
slack and clocks checks passed (port skew 0.285 ns), with a worst func setup of +0.384 ns at the slow
corner, ``make sram-slack`` passed (worst 0.635 ns), and sign-off's power on
the workload was 35.90 mW, 20.51 mW without pads, under the plan's estimate
of about 25 mW.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR13-1
     - blocker
     - At the 1.3 outline the placement stage stops at its placement check
       (``DPL-0033``). The spare site chooser clamps sites to the core's edge
       and adds cover sites without testing them against the sites already
       chosen, and cluster ``spare_063`` lands on four cells of
       ``spare_060``. ``make place`` fails on ``8084463``, and with it the
       flow that CI runs through placement.
     - A site must clear every chosen cluster (``28c3f01``), and the 200 um
       reach of every register is checked again afterwards.
     - ``make place`` at the 1.3 outline, which passes with the fix (67
       clusters), and ``make floorplan-check``, which passes: every
       register within 191.4 um of a cluster (layout of ``8f0fd54``).
   * - DR13-2
     - major
     - The ``core_clk`` skew budget of 0.40 ns is met after the tree stage
       and missed on the finished layout. ``make clock-tree-report-cts``
       gives a spread of 0.285 ns after the tree stage, with placement
       estimates, and ``make clock-tree-report`` 0.532 ns after the finish
       stage, with extracted parasitics (2.443 ns at gated region flops of the clusterer to 2.974 ns at the
       run former's ``flight_valid`` and ``drain_valid``, which are not
       gated). The derivation also starts from an SRAM read margin of
       0.7 ns, where release 1.2 measured 0.512 ns, so its 0.28 ns for an
       SRAM clock pin is not what the budget protects.
     - The budget stands. The tree is rebalanced after repair (the router's
       skew bound, or delay on the earliest leaves), and the finish stage
       runs the budget check. SRAM pins keep their own check, and the plan
       derives the budget from measured slack.
     - ``make clock-tree-report`` on the finished layout, open at 0.416 ns
       after three attempts (run record Release 1.3): 0.602 ns on the first
       layout, 0.551 ns with the gates by their flops and clock wires
       estimated from the extraction's correlation, 0.416 ns with the tree
       stage's skew bound; the router's repair of the routed tree changed
       nothing. Listed in tb/pending.
   * - DR13-3
     - major
     - The cell area goal is missed on the first layout of the 1.3 RTL.
       Sign-off's placement check gives 1,275,416 um2 of cells (fill and
       decap left out) on the finished layout, against the goal of at most
       1,274,349 um2 and the estimate of 1,235,000 um2. The step from
       synthesis plus scan flops (1,046,137 um2) to the finished layout was
       1.22, not the 1.18 of release 1.2, and utilization came to 54.1%.
     - Tie sharing (``8f0fd54``) recovers area before the next layout, and
       the outline's factor is taken from a finished layout. The outline can
       stay, since utilization is within the floorplan check's 2.5 points of
       53%.
     - Sign-off's goal ``cell_area_um2`` (run record Release 1.3). The
       layout of ``86d9ebf`` holds 1,237,440 um2 of cells by its DEF, with
       tie sharing.
   * - DR13-4
     - minor
     - Every new gate takes ``test_mode`` as its test enable, so in scan
       capture every gate is open and no pattern observes its enable. A
       stuck-at-0 on the enable of ``u_hit_limit_gate`` passes scan shift
       and any capture pattern, and ``HIT_LIMIT`` can then never be
       written. In 1.2 the same fault sat on an enable mux that capture
       could observe.
     - None in the RTL, since the project runs no capture patterns and the
       specification asks for clean shift only. The test-mode description
       says that the gates' enables are not covered by scan.
     - Open (no capture patterns). The function is covered by
       ``+test=registers``.
   * - DR13-5
     - minor
     - Six registers now hold their value in cycles in which 1.2 reloaded
       them. In a cycle without a write, 1.2's ``write_data_q`` took the
       router's bus and 1.3 keeps the last hit, and ``write_address_q``,
       ``read_address_q``, both capture registers and the run former's
       ``drain_word`` behave alike. The pins do not change, since the macro
       ignores its inputs without an enable and holds ``B_DOUT`` between
       reads, but with the SRAM as a box an equivalence run of ``3c7991a``
       against ``8084463`` cannot match these registers.
     - None in the RTL. The claim that pins and registers are unchanged
       rests on the bench and on the macro holding its read data, as the
       kit's model does. An equivalence run against 1.2 lists these
       registers as expected differences.
     - The locked bench and March C- on the netlist. Equivalence against
       1.2 open, not run.

Release 1.4 review
------------------

One reviewer new to the design read the requirements, the plan (with its
section "Scan capture" as first committed in ``86b909b``), the interface
and the test-mode description, and checked cases against the RTL and the
routed netlist of release 1.3. The reviewer timed a capture cycle on the
1.3 layout with constraints of their own (``scan_en`` held low, and in a
second run the gates' test enables held low in place of the 1.4 wiring),
and counted fault sites on its netlist with their own scripts. No
simulation and no sign-off run were part of the review.

On that layout every capture path met hold with at least 0.10 ns at the
fast corner, the crossings that test mode makes synchronous included
(link to core +0.13 ns, SPI to core +0.13 ns, core to link +0.19 ns, core
to SPI +0.16 ns), and the 87 gates whose enable comes from another clock
tree met hold. Every flop is clocked from the core, link or SPI tree, no
register drives an asynchronous reset, the lockup latches feed only scan
inputs, and all 12,205 scan enables come from the ``scan_en`` pad.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR14-1
     - major
     - The fault universe holds classes that no pattern in test mode can
       reach. On the 1.3 netlist (211,087 signal pins, 422,174 faults) they
       come to about 9%: reset pins tied high on 9,950 flops without a
       reset (2.4%), tie outputs stuck at their own value (0.95%), SRAM pins
       (1.8%), 1,932 cells whose outputs reach only SRAM inputs (1.9%),
       spare cells (1.3%) and antenna diodes (0.7%). A fault coverage of
       90% then leaves about one point for all else.
     - The universe stays as the plan defines it (every signal pin), and
       the target is not moved. The plan states the risk before the first
       grade, and the grade counts each class with the structural reason
       that makes it untestable.
     - The fault grade on the release 1.4 layout (``make scan-grade``):
       2,062 of 20,000 drawn faults untestable (10.3%), a ceiling of
       89.69%, fault coverage 89.53%. The target is missed and open.
   * - DR14-2
     - major
     - SRAM read data is unknown in test mode, so the enables of the ten
       read capture gates (``u_capture_gate`` in each frame bank and sort
       buffer, enable ``read_taken``) cannot be observed: whether the
       register takes an unknown word or keeps its loaded one shows only
       as an unknown.
     - None in the RTL for 1.4. The grade masks an unknown capture per
       pattern, not per register, so the 320 capture registers are observed
       in every pattern in which their gate stays shut. Making the read
       data known (a read before test mode, which the kit's model would
       keep) rests on silicon behaviour that the model does not promise.
     - The fault grade on the release 1.4 layout, which runs every
       pattern in three values. Its classes do not count these enables
       apart.
   * - DR14-3
     - major
     - The own ``scan_en`` report was planned for its fall only. Its rise,
       10 ns after the capture edge, must also reach every scan enable and
       gate test enable before the first unload edge, or a gate shut at
       that edge corrupts the unload of a good chip. The plan also said
       that the fall comes while the clock is low, where with the tester's
       waveform it comes while the clock is high.
     - The report times both edges and prints them apart (``fe1785c``),
       and the plan gives the tester's waveform and why neither edge can
       glitch a gate.
     - ``make scan-enable-timing`` on the release 1.4 layout: +18.986 ns
       falling and +20.057 ns rising at the slow corner.
   * - DR14-4
     - minor
     - The eight scan-out muxes select on ``test_mode``, so their
       functional input, from the framer's ``out_data[7:0]`` registers, is
       never observed in test mode (16 pin faults). The registers
       themselves are on the chains.
     - None. The stitch keeps its select, and the grade counts these pins
       as a class.
     - The fault grade's class counts.
   * - DR14-5
     - minor
     - The constraints take every mode other than shift for a functional
       one, so a capture mode added to the list of modes alone would be
       timed with ``test_mode`` low.
     - The clocks, test-mode case analysis, clock-mux arcs and tester
       budgets follow shift and capture together, and ``scan_en`` each mode
       apart (``d2ce7bc``).
     - Sign-off's capture mode on the release 1.4 layout, whose paths run
       through the clock muxes on ``clk_core``: hold +0.092 ns at the fast
       corner, every check passed.
   * - DR14-6
     - minor
     - The plan did not say which end of the 95% interval is held against
       the target. With 5,000 faults the interval is about 0.8 points each
       side of 90%.
     - The point estimate is held against the target and the interval is
       given beside it (plan, section Scan capture).
     - The fault grade report.
   * - DR14-7
     - minor
     - The test-mode description gives the chains of the ``2797e7e``
       layout (12,195 flops, 1,524 or 1,525 a chain), and the SPI clock mux
       is an ``sg13g2_mux2_1`` in the routed 1.3 netlist, not the RTL's
       ``sg13g2_mux2_2``.
     - The description is brought to the 1.4 layout. The mux's size is
       left to the repair, since any size passes the clock.
     - The test-mode description of release 1.4 (chains of 1,525 and
       1,526 flops).
   * - DR14-8
     - minor
     - 63 gates hold a reset term in their enable (``reset_active`` in the
       register file, ``~rst_n`` in the run former). Reset patterns stop
       the clock, so a stuck-at-0 on that leg cannot be seen. The
       registers behind them also have an asynchronous reset, so the fault
       does not change a reset's outcome.
     - None. The grade counts it in its classes.
     - The fault grade's class counts.

Release 1.5 review
------------------

One reviewer new to the design read the requirements, the interface, the
plan's section "Memory ports in test" as first committed in ``17da22e``
(with the sections Scan capture and the test-mode description it builds
on), the RTL of the SRAM wrapper, frame bank, sort buffer, BIST, run former
and merge engine, and the macro's datasheet, simulation model and Liberty.
Nothing was run for the review. The wrapper already gated all four enables
with ``scan_en`` (``00da859``), and the review read that as the change.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR15-1
     - major
     - The macro allows no read or write in the cycle before or after its
       BIST enable changes. ``bist_en`` is the BIST's busy register, a scan
       flop that takes a new bit at every shift edge, so it can change at
       the last shift edge and the first capture edge can write, or a
       loaded start can raise it between a write and a read. No Liberty arc
       and no model shows it.
     - ``A_BIST_EN`` and ``B_BIST_EN`` take ``bist_en & ~test_mode``, and
       the BIST port enables stay gated by ``test_mode`` as in 1.4
       (``a72d0ba``). Capture uses the functional ports only, and the BIST
       port is a test-mode constant in the grade.
     - The equivalence with 1.4 in functional use; the serial test's check
       that both BIST enables stay low in test mode; the scan enable report,
       which fails unless the 40 BIST pins are held low in capture.
   * - DR15-2
     - minor
     - The BIST's first write (word 0, element ``up(w0)``) comes in the
       first cycle after busy rises, against the same datasheet rule. A
       silently lost write can fail a good die at the next read of word 0.
       This is so since release 1.0.
     - Release 1.6: the first busy cycle is idle, so the first write comes
       at the second edge after the enable rises (``8887117``).
     - Each SRAM wrapper asserts that no port is accessed at the edges next
       to a change of its BIST enable; in the bench's ``bist`` test it fires
       at every start on the 1.5 BIST and passes on 1.6.
   * - DR15-3
     - major
     - The kit's model skips a write whose enable or address is unknown,
       and silicon writes some word. A pattern in which a read of unknown
       data sets a register that then drives a write enable or address
       could leave the array changed on silicon but not in the model, and
       later reads would be expected wrong.
     - The generator makes every word that such a write may reach unknown,
       in every bit that the mask may enable, for the good and each faulty
       machine, and drops a pattern whose good machine reads a word that
       has gone unknown.
     - The generator's model of the release pattern set, which dropped
       no memory pattern of the 32 it made.
   * - DR15-4
     - minor
     - The macro has no conflict handling. Random loads of ordinary
       patterns set a bank's write and read registers to one address about
       once in 2,048, so the frame bank's collision assertion fires in the
       RTL check, and the array now sees the collision.
     - The generator makes the read data and the written word unknown on a
       collision. The assertion holds outside test mode (``a72d0ba``).
     - The generator's model, which makes a collision unknown; the RTL
       check of the release's 1,357 patterns with the assertion held
       outside test mode.
   * - DR15-5
     - major
     - ``B_DOUT`` holds the last read until the next one, and shift never
       reads. A read-data register loaded at the first capture edge takes
       the previous pattern's word, so responses depend on pattern order,
       and a rerun, a second supply voltage or a split burst fails good
       dies. Capture edges between the BIST and the first load would also
       change the contents.
     - ``B_DOUT`` is unknown at the start of every memory pattern in the
       generator. The tester sequence gives the BIST run and its result,
       the reset with ``test_mode`` raised, no capture edge before the
       first load, the memory patterns in order and alone, and a new BIST
       before any rerun.
     - The serial test on the routed netlist, which applies that sequence.
   * - DR15-6
     - minor
     - A fault that enables a macro while ``scan_en`` is high (the gate's
       ``scan_en`` leg, a stuck enable pin) writes at random in shift, and
       a fault in the BIST's path changes what the BIST leaves. Seeding
       those faulty machines with zeros credits detections they may not
       have.
     - Those faulty machines start the memory patterns with unknown
       contents, and the first set after every load too.
     - The grade report's counts of both sets.
   * - DR15-7
     - minor
     - ``B_WEN`` stuck-at-1 turns a read into a write of the tied
       ``B_DIN`` and can be seen; a tie feeding several pins must be judged
       by all of them; ``A_DLY`` and ``B_DLY`` change only timing; the 1.4
       class for SRAM read data has no reason left.
     - Each class is argued per fault from the pin's function in the model,
       with a tie's whole fan-out. The delay-select pins get a class of
       their own, and faults that the patterns miss are not detected, not
       untestable.
     - The grade report's classes.
   * - DR15-8
     - note
     - With the BIST port enabled in capture, a BIST write of ones is never
       read back in the same pattern, so ``A_BIST_DIN`` stuck-at-0 could
       not be detected and the plan's figure of 677 testable faults was
       too high.
     - Moot after DR15-1. The plan's estimate counts the 496 faults on the
       functional ports only.
     - The grade report's classes.
   * - DR15-9
     - minor
     - The interface, the test-mode description, the X-source table and
       the pattern note say the memories are off in test mode, the tester
       sequence has one capture edge, and no pattern check runs a memory
       pattern.
     - The interface's test modes (``f91b6be``), the test-mode
       description and the pattern note describe the 1.5 behaviour and the
       multi-edge event, and the serial test and the RTL check run memory
       patterns.
     - ``make scan-capture-final``, seen to fail on a flipped expected
       bit of a memory pattern, and ``make scan-capture-rtl``, seen to fail
       on an RTL whose SRAM wrapper drops an address bit.
   * - DR15-10
     - note
     - ``scan_en`` now also reaches the macros' enable pins. If ``A_MEN``
       has not fallen by the first unload edge, that edge writes the last
       capture's address and data.
     - The own scan enable report ends at the 20 functional enable pins
       too, both edges, against the macro's setup and hold.
     - ``make scan-enable-timing``.
   * - DR15-11
     - note
     - The plan's capture energy (0.8 nJ an edge) uses the typical
       Liberty; the fast corner gives about 1.1 nJ, and a static drop
       analysis does not see a single edge's peak.
     - None needed at the 40 ns scan period, where capture setup has over
       25 ns. The capture power figure is given at the fast corner too.
     - The capture power report.
   * - DR15-12
     - note
     - The equivalence proof covers functional use only, while the plan
       says shift is unchanged.
     - A second proof with ``test_mode`` and ``scan_en`` high was tried on
       the 1.5 RTL and came back undecided twice, also from a reset, since
       the BIST enables differ in test mode by design (DR15-1). No such
       proof stands.
     - Not covered by a proof. The serial test fails on a memory enable
       high at a clock edge while ``scan_en`` is high, on the patterns it
       applies.
