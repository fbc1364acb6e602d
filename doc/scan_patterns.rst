Himlung-HCS scan patterns
=========================

Himlung-HCS is tested for stuck-at faults through its eight scan chains.
Every pattern loads all 12,205 scan flops, applies one event with the chip
in test mode, strobes the outputs and unloads the flops. The patterns are
generated and graded on the routed netlist by our own three-valued fault
simulator (``scripts/scan_patterns``, run by ``make scan-patterns``), and a
few of them are applied serially through the chains of the same netlist in
the simulator with the kit's cell models (``make scan-capture-final``).

The chips' pins, chains and shift timing are those of the test modes note
(Himlung-HCS test modes, section Scan). This note gives what a test floor
needs to apply the patterns and how the grade is made.

Tester sequence
---------------

Every pattern is applied in three parts at the scan period of 40 ns.

1. Load. ``scan_en`` is high. Before each rising edge of ``clk_core`` the
   next bit of every chain is driven on its scan input. The longest chain
   sets the number of shift edges, and the shorter chains take their
   leading bits first, which fall out of the chain. The outputs of the
   previous pattern's unload are read in the same cycles.
2. Event. ``scan_en`` falls, the pattern's inputs are applied, and the
   outputs are strobed before the event. The event is one of these:

   * ``capture``: one rising edge of ``clk_core`` with ``scan_en`` low.
   * ``reset``: ``rst_n`` pulsed low with ``clk_core`` low.
   * ``cs_reset``: ``spi_cs_n`` pulsed high with ``clk_core`` low.
   * ``shift`` (chain-test file only): one rising edge of ``clk_core``
     with ``scan_en`` left high.

3. Unload. ``scan_en`` is high again. The flop nearest the scan output is
   read on it before the first unload edge, the next flop before the
   second edge, and so on. The next pattern is loaded at the same time.

These pins are held through load, event and unload, and they are given in
every pattern file as ``hold`` lines.

.. list-table::
   :header-rows: 1

   * - Pin
     - Value
     - Note
   * - ``test_mode``
     - 1
     - every register on ``clk_core``, resets bypassed to ``rst_n``
   * - ``rst_n``
     - 1
     - pulsed low by ``reset`` patterns
   * - ``spi_cs_n``
     - 0
     - pulsed high by ``cs_reset`` patterns
   * - ``clk_link``, ``spi_sclk``
     - 0
     - not selected by the clock muxes
   * - ``scan_en``
     - 1 in load and unload, 0 in the event
     - stays 1 in a ``shift`` event
   * - ``clk_core``
     - 0 but for the shift and capture edges
     -

The inputs listed in a pattern file's header take the pattern's values in
the event cycle. While shifting, the serial test below drives them low, but
for the scan inputs. A capture period of 40 ns is assumed. The capture
paths are timed by sign-off's capture mode, not by these patterns, which
are for stuck-at faults only.

The serial test drives each step of 40 ns as follows (times from the start
of the step). The plan's tester drops ``scan_en`` earlier, 10 ns after the
last shift edge, which the zero-delay simulation does not tell apart.

.. list-table::
   :header-rows: 1

   * - Step
     - 0 ns
     - 10 ns
     - 20 ns
     - 30 ns
     - 40 ns
   * - Shift
     - scan inputs set, ``scan_en`` high
     - chain outputs read
     - ``clk_core`` rises
     -
     - ``clk_core`` falls
   * - Capture or shift event
     - inputs set, ``scan_en`` low (high for shift)
     - outputs strobed
     - ``clk_core`` rises
     -
     - ``clk_core`` falls
   * - Reset or chip-select reset event
     - inputs set, ``scan_en`` low
     - outputs strobed
     - ``rst_n`` low or ``spi_cs_n`` high
     - ``rst_n`` or ``spi_cs_n`` back
     -

Pattern files
-------------

``make scan-patterns`` writes two files into ``build/patterns`` and copies
them, with the grade and this note, into ``build/handoff/patterns``:

* ``hcs_chip.patterns`` holds the ``capture``, ``reset`` and ``cs_reset``
  patterns. Its first six patterns are captures, followed by one reset and
  one chip-select reset, so that a short run of the first patterns applies
  every kind.
* ``hcs_chip_chain.patterns`` holds the chain test in the same format with
  the kind ``shift``. The shared format names only captures and resets, so
  the chain test has a file of its own, which a reader of the first file
  never sees. Its first four patterns load 0011 along every chain in its
  four phases, and the others random data.

A file is text, one record a line, with fields separated by single spaces.
A line that starts with ``#`` is a comment. A bit string has one character
an item, in the order that the header gives: ``0``, ``1`` or ``X``. In a
load or inputs string ``X`` is driven low, and in an expected string it is
not compared.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``format hcs-scan-patterns 1``
     - first line
   * - ``design hcs_chip``
     - top module
   * - ``netlist PATH``
     - the netlist the patterns were generated on
   * - ``hold PORT VALUE``
     - one line a held pin
   * - ``inputs N NAME...``
     - the inputs that a pattern sets in its event cycle, in this order, bus
       bits as ``link0_data[3]``
   * - ``outputs N NAME...``
     - the outputs strobed before the event, in this order
   * - ``chain K SCAN_IN SCAN_OUT LENGTH``
     - chain K = 0 to 7, LENGTH in flops, lockup latches not counted
   * - ``cell K POSITION INSTANCE``
     - one line a scan flop; position 0 is nearest the scan input, and the
       instance is named as in the netlist, without the escape's backslash
       and closing blank
   * - ``pattern NUMBER KIND``
     - starts a pattern; numbers count from 0 in each file
   * - ``load K BITS``
     - eight lines; bit i is loaded into position i of chain K
   * - ``inputs BITS``
     - the inputs in the event cycle
   * - ``outputs BITS``
     - expected outputs at the strobe
   * - ``unload K BITS``
     - eight lines; bit i is the expected content of position i after the
       event
   * - ``end``
     - ends the pattern

When chain K is loaded, the bit for position LENGTH-1 is shifted in first,
so that after LENGTH edges bit i sits in position i. When it is unloaded,
position LENGTH-1 appears on the scan output first, then LENGTH-2 and so
on. A lockup latch adds no shift cycle.

An expected unload bit is ``X`` where the good machine is unknown, mostly
the flops that capture SRAM read data, which is unknown in test mode.

Grading
-------

Fault model
~~~~~~~~~~~

The faults are stuck-at 0 and stuck-at 1 on every signal pin, input and
output, of every cell of the routed netlist, the pads and SRAM macros
included and open pins too. Fill, pad filler and corner cells have no
signal pins and no faults. ``make scan-patterns`` draws ``SCAN_FAULTS``
faults (20,000 by default) uniformly from that population with the seed
``SCAN_SEED`` (default 1), and grades those.

Simulation
~~~~~~~~~~

The simulator reads the flat netlist and the kit's Liberty files. The
combinational cells are evaluated from their Liberty functions. The
sequential cells, pads and macros are modelled by hand, and any other cell
type, or any netlist construct that the parser does not know, stops the
run with an error.

* Scan flop: on a rising edge Q takes SCD if SCE is 1 and D if it is 0,
  and RESET_B low clears it.
* Clock gate (``sg13g2_slgcp_1``): GCLK is CLK and a latch of GATE or
  SCE, which is transparent while CLK is low. The latch's value before the
  edge decides whether a pulse passes. A CLK stuck high never opens the
  latch, so no edge passes.
* Lockup latch: transparent while GATE_N is low, cleared by RESET_B.
* Input and output pads pass their signal. Supply pads have no logic.
* SRAM macro: its inputs go nowhere and its outputs are unknown.
* Spare flops, which are on no chain, start unknown.

Values are 0, 1 or X, 64 patterns a machine word. Each pattern is
simulated in two phases: before the event, with ``clk_core`` low and the
held pins at their values, and during it, with the clock high, ``rst_n``
low or ``spi_cs_n`` high. Only the cells that the event pins reach are
evaluated again in the second phase. A flop captures when its clock is 0
before the event and 1 during it, so the clock is traced from ``clk_core``
through buffers, the clock muxes and the clock gates to every flop, and a
fault on the clock tree stops the flops behind it. Data is sampled before
the event, and an active reset in either phase clears the flop.

Loads and unloads are ideal in the simulation. The scan path itself (SCD
and SCE pins, lockup latches, ``scan_en``'s tree, the scan-out muxes, the
chain pads and the clock tree) is graded by the chain test, which is the
capture model with ``scan_en`` high: every flop takes SCD through its
lockup latch, if any, and so each scan connection is compared with the
flop before it.

A fault is detected when the good and the faulty machine give opposite
binary values at a strobed output or at an unloaded scan flop. An X never
detects. The faulty machine is simulated event-driven from the fault site,
level by level, for each undropped fault of each 64-pattern block.

Patterns
~~~~~~~~

The generator starts with the chain test (four 0011 phases and 16 random
loads), a reset and a chip-select reset from all-ones loads and one of each
from random loads. It then adds blocks of 64 captures with random loads
and inputs until 16 blocks in a row detect no new fault, and then blocks
of weighted captures, where each pattern takes a 1 on every load bit and
input with a chance of 1/8, 1/4, 1/2, 3/4 or 7/8, until their yield falls
off in the same way. Both phases together run at most ``SCAN_BLOCKS``
(4,000) blocks. The first ``SCAN_TOPUP_TARGETS`` (2,000) faults that are
then left, in sample order, and that no class below proves untestable, are
given to a solver (``SCAN_SOLVER``, z3 by default). Each call is bounded
by the solver's resource limit (``rlimit``, ``SCAN_SOLVER_RLIMIT``,
20,000,000 by default) rather than a time-out, and a call that reaches it
counts as unknown. The formula is the fault's cone in the phase
before a capture, in the same three-valued logic as the simulator, over
the loads and inputs that the cone reads, and it asks for a binary
difference at a strobed output or at the value that a reached flop takes.
A reached flop behind clock gates keeps its load unless every gate's GATE
or SCE is 1, but the clock tree itself and the other events are not in the
formula, so each pattern from it, with its other bits random, is
fault-simulated like any other before it counts.

A pattern is kept only if it is the first to detect a fault, and the kept
captures are then simulated again from the last to the first, after the
chain test and resets, dropping any that detect nothing new.

Every bound of the generator is a count, so the pattern files and the
grade do not depend on the machine's speed or load. Threads split the
faults of a block by index and the solver's calls by target, and their
results are gathered in sample order, so the thread count changes nothing
either. Run times go to ``build/patterns/generate.log`` only.

The grade reads both files back, checks that every expected value is the
good machine's, and simulates every sampled fault against them. A fault is
credited to the first kind that detects it, in the order chain test,
resets, captures.

Untestable classes
~~~~~~~~~~~~~~~~~~

An undetected fault is counted as untestable only where a structural check
of its own site proves it. Constants come from one three-valued run with
only ``test_mode``, ``clk_link`` and ``spi_sclk`` set and every other input
and flop unknown, so they hold in every pattern. A pin is observable when a
path leads from it to an output or a scan flop on which no side input is a
constant that fixes the cell's output; that check enumerates the cell's
other inputs exactly. A detected fault that a class claims stops the grade
with an error.

.. list-table::
   :header-rows: 1

   * - Class
     - Check on the fault's site
   * - Antenna diodes
     - the cell has one input and no output
   * - Spare cells
     - no output of the cell has a load
   * - SRAM macro pins
     - a pin of a macro whose four memory enables are constant 0
   * - SRAM read data unknown in test mode
     - the net is SRAM read data through buffers and inverters only, or the
       SCE pin of a flop whose D is such a net
   * - Logic feeding only SRAM inputs
     - every structural path from the site ends at macro inputs
   * - Reset pins held inactive
     - the net drives RESET_B pins and is constant 1, stuck at 1
   * - Tie cells stuck at their own value
     - the net is driven by a tie cell, stuck at that value
   * - Stuck at a test-mode constant
     - any other constant net, stuck at its value
   * - Unselected functional clocks
     - in the fan-out of ``clk_link`` or ``spi_sclk`` and unobservable
   * - Clock-gate enables masked by the test enable
     - unobservable, but observable if the gates' SCE were free
   * - Blocked by a test-mode constant
     - unobservable for any other constant
   * - No path to an observed point
     - no structural path to an output or a scan flop

Three-valued logic is monotone, so a cell output that is known while one
input is X is the same for either value of that input. A fault whose site
is always X therefore never shows, which is the argument of the SRAM read
data class.

``make scan-patterns`` also writes ``build/patterns/fault_classes.tsv``
(option ``--class-list``), with one line for every sampled fault that a
class proves untestable: the class name as the grade gives it, a tab, and
the fault as ``INSTANCE/PIN (CELL) stuck-at-V``.

Fault coverage is detected over sampled faults, and test coverage is
detected over sampled faults less the untestable ones. Each is given with
its 95% Wilson score interval. The plan's target is a fault coverage of at
least 90.0% (``SCAN_TARGET`` in ``mk/scan.mk``), and ``make scan-grade``
fails below it.

Serial test
-----------

``tests/scan_capture`` applies the first patterns of a file serially to a
netlist in the simulator with the kit's cell, pad and SRAM models and no
delays, in the steps given above. It shifts all eight chains at once,
compares every unloaded bit and every strobed output that is not ``X``,
and fails on any mismatch, on a line of the file that it cannot parse, on
holds other than those it applies, and on a netlist whose scan flops are
not the file's. It checks the patterns against the kit's models, which the
fault simulator does not share, and it checks the chains' order and
lockup latches with real shifting.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Patterns run
   * - ``make scan-capture-final``
     - ``$(LAYOUT_DIR)/final.v``
     - the first ``SCAN_CAPTURE_COUNT`` (8) of the scan file and the first
       ``SCAN_CHAIN_TEST_COUNT`` (4) of the chain-test file
   * - ``make scan-capture``
     - ``$(LAYOUT_DIR)/2_place.v``
     - one capture, a reset and a chip-select reset, and one chain-test
       pattern, generated on that netlist without a grade

Results
-------

The figures below come from ``make scan-patterns scan-capture-final
SCAN_NETLIST=build/release13/final.v SCAN_CHAIN_DIR=build/release13/reports``
on 4 threads, where that folder holds the routed netlist and the stitch
reports of the release 1.3 layout (commit ``f94ee62``). In that netlist
every clock gate's SCE is driven from ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Fault population
     - 424,486 (stuck-at 0 and 1 on 212,243 signal pins)
   * - Sampled, seed 1
     - 20,000
   * - Detected
     - 17,536: 6,165 by the chain test, 145 by the resets, 11,226 by
       captures
   * - Untestable by the classes above
     - 2,445 (12.2%)
   * - Undetected and not proved
     - 19 (0.1%), 18 of them with no capture pattern in the solver's
       model
   * - Fault coverage
     - 87.68% (95% interval 87.22% to 88.13%)
   * - Test coverage
     - 99.89% (95% interval 99.83% to 99.93%)
   * - Patterns
     - 940 in the scan file (938 captures, one reset, one chip-select
       reset), 24.0 MB, and 12 in the chain-test file, 1.2 MB
   * - Run time
     - 206 s for generation and grade, 4 threads

The fault coverage misses the target of 90.0%. The untestable classes
alone take 12.2% of the sample, so no pattern set can pass 87.8% on this
netlist. The largest are the reset pins tied high on the flops without a
reset (574), the logic that feeds only SRAM inputs (509), the spare cells
(368), the SRAM pins (353) and the clock-gate enables that ``test_mode``
masks (288), which the 1.4 netlist opens to capture.

.. code-block:: text

   scan grade: FAIL, fault coverage 87.68% (87.22 to 88.13) of 20000 sampled faults, test coverage 99.89%, target 90.0%, 952 patterns, on build/release13/final.v in 206 s
   scan capture: PASS, 8 patterns (capture, cs_reset, reset) of build/patterns/hcs_chip.patterns applied serially through 8 chains, 95848 bits compared, on build/release13/final.v in 9 s
   scan capture: PASS, 4 patterns (shift) of build/patterns/hcs_chip_chain.patterns applied serially through 8 chains, 48884 bits compared, on build/release13/final.v in 6 s

The grade rose in these steps on the same netlist and sample.

.. list-table::
   :header-rows: 1

   * - Step
     - Patterns
     - Fault coverage
   * - Random captures until a block of 64 found nothing for 8 blocks,
       with 400 blocks at most, which ended the run before any weighted
       block
     - 1,243
     - 82.48%
   * - Weighted captures once random ones yield fewer than 8 faults in 16
       blocks, then reverse compaction
     - 842
     - 85.06%
   * - Both phases run until 16 blocks yield nothing
     - 897
     - 85.97%
   * - Solver top-up of the 360 faults left: 341 patterns found, each
       detecting its fault in the simulator, 18 faults without a pattern
     - 952
     - 87.68%

The serial test also passed on the last six captures of the scan file,
which come from the solver, renumbered into a file of their own (71,406
bits compared).

Self-checks
~~~~~~~~~~~

Each check was seen to fail once on a bad input:

* The fault simulator stops with exit 2 on a netlist with one cell renamed
  to an unknown type, on a netlist line with a stray character, and on a
  pattern file with an unknown record.
* The serial test fails on a copy of the scan file with one expected bit
  flipped (pattern 0, chain 3, position 700): 1 of 95,848 bits wrong, at
  unload cycle 825 as the position gives.
* The serial test fails on a copy of the routed netlist in which the D pin
  of one flop (chain 0, position 100) is tied to 1: captures 0, 1, 2, 4
  and 5, which expect a 0 there, read it wrong.
* Pin A of a NAND gate was tied high in copies of the routed netlist. The
  fault simulator, grading the scan file against each copy, found the
  expected values of captures 2 and 5 wrong among the first eight patterns
  for ``_44630_``, of capture 4 alone for ``_39242_``, and put the first
  wrong one at capture 88 for ``_35134_``. The serial test of the first
  eight patterns failed in patterns 2 and 5 on the first copy, in pattern 4
  alone on the second, and passed on the third.

The fault simulator and the serial test share no model, so these runs
also compare the hand-written cell models with the kit's.
