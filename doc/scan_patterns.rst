Himlung-HCS scan patterns
=========================

Himlung-HCS is tested for stuck-at faults through its eight scan chains.
Every pattern loads all 12,205 scan flops, applies one event with the chip
in test mode, strobes the outputs and unloads the flops. From release 1.5
the last patterns of the file are memory patterns, whose event is several
capture edges that write a word of every SRAM through port A and read it
back through port B, so that the functional ports of the ten macros and
the logic around them are tested too. The patterns are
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
   * ``memory``: EDGES rising edges of ``clk_core``, 40 ns apart, with
     ``scan_en`` low and the pattern's inputs held through all of them.
     The outputs are strobed once, before the first edge, and the unload
     holds the state after the last edge.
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

Before the first memory pattern the tester runs the memory BIST to its end
in functional mode, which leaves every word of every macro 0, and then
returns to test mode with no capture edge before the first load. The
memory patterns follow in file order with no other pattern between them.
A memory pattern reads only words that it wrote itself, so its expected
unload holds for any contents. The grade's credit for a stuck address or
enable, however, rests on the zeros and the writes of the memory patterns
before it, so the patterns are applied as one block from the BIST on, and
a pattern applied again needs the whole block. The test modes note gives the steps (Himlung-HCS test modes,
section Scan).

The inputs listed in a pattern file's header take the pattern's values in
the event cycle. While shifting, the serial test below drives them low, but
for the scan inputs. A capture period of 40 ns is assumed. The capture
paths are timed by sign-off's capture mode, not by these patterns, which
are for stuck-at faults only.

The serial test follows the tester's cycle of the test-mode description
(section Tester sequence). Each step of 40 ns starts 10 ns after a rising
edge of ``clk_core``, and its times count from there.

.. list-table::
   :header-rows: 1

   * - Step
     - 0 ns
     - 10 ns
     - 20 ns
     - 25 ns
     - 30 ns
   * - Shift
     - scan inputs set, ``scan_en`` high, and after a reset event ``rst_n``
       low or ``spi_cs_n`` high
     - ``clk_core`` falls
     - ``rst_n`` or ``spi_cs_n`` back
     - chain outputs read
     - ``clk_core`` rises
   * - Capture, memory or shift event
     - inputs set, ``scan_en`` low (high for shift)
     - ``clk_core`` falls
     -
     - outputs strobed (first edge only)
     - ``clk_core`` rises
   * - Reset or chip-select reset event
     - inputs set, ``scan_en`` low
     - ``clk_core`` falls
     -
     - outputs strobed
     - no edge, and the pulse follows in the first unload step

Pattern files
-------------

``make scan-patterns`` writes two files into ``build/patterns`` and copies
them, with the grade and this note, into ``build/handoff/patterns``:

* ``hcs_chip.patterns`` holds the ``capture``, ``reset``, ``cs_reset`` and
  ``memory`` patterns. Its first six patterns are captures, followed by one
  reset and one chip-select reset, so that a short run of the first
  patterns applies every single-event kind. The memory patterns stand after
  every other pattern, in the order in which they must be applied.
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
   * - ``format hcs-scan-patterns 2``
     - first line
   * - ``memory-init bist``
     - present when the file holds memory patterns: the memory BIST is run
       to its end before the first of them (see Tester sequence)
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
     - starts a pattern; numbers count from 0 in each file, through the
       memory patterns
   * - ``pattern NUMBER memory EDGES``
     - starts a memory pattern of EDGES capture edges (2 or more)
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

Version 2 differs from version 1 only in the ``memory-init`` record and
the ``memory`` kind, and the chain-test file is written as version 2 too.
A reader rejects a file whose format line it does not know, a memory
pattern in a file without ``memory-init bist``, and any other kind after a
memory pattern.

When chain K is loaded, the bit for position LENGTH-1 is shifted in first,
so that after LENGTH edges bit i sits in position i. When it is unloaded,
position LENGTH-1 appears on the scan output first, then LENGTH-2 and so
on. A lockup latch adds no shift cycle.

An expected unload bit is ``X`` where the good machine is unknown. In the
single-event patterns these are mostly the flops that capture SRAM read
data, which those patterns leave unknown.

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
* SRAM macro, in single-event patterns: its inputs go nowhere and its
  outputs are unknown.
* SRAM macro, in memory patterns: as the kit's simulation model of
  ``RM_IHPSG13_2P_512x32_c2_bm_bist`` at a rising clock. The BIST enable
  of a side chooses that side's BIST pins. A rising clock with MEN and WEN
  high writes the word at ADDR in the bits where BM is 1, and one with MEN
  and REN high reads it to DOUT, which holds until the next read.
  ``A_DLY`` and ``B_DLY`` are ignored. See Memory patterns for the unknown
  cases.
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

Memory patterns
~~~~~~~~~~~~~~~

Once the captures are compacted, the generator builds the memory patterns
for the faults that are left. Each has three capture edges and, for every
macro of a group, writes one word through port A at the first edge, reads
it through port B at the second, and captures the read data in the
read-data registers at the third, which the unload observes. The solver
finds the load for a group over the three frames: the write pins (MEN,
WEN, ADDR, DIN and BM of port A) before the first edge, the read pins
(MEN, REN and ADDR of port B) before the second, and an open clock to
every scan flop whose D is ``B_DOUT`` through buffers and inverters
before the third, with both BIST enables low before the first two. A
scan flop after a frame takes its data where every clock gate on its
clock path is open and keeps its value elsewhere, as in the top-up
formula. The solver is asked first also for no read at the first edge and
no write at the second, and without those where it cannot meet them. The
macros are grouped greedily, macro by macro, where two cannot be met in
one pattern (both sort buffers are read from one enable register pair
that reads them in turn).

``SCAN_MEMORY_PATTERNS`` (16) addresses are used, each for every group,
and no address twice. The first two are 0x000 and 0x1FF with data
0x55555555 and 0xAAAAAAAA, so that every address and data bit takes both
values, and the later ones have random data. A stuck write address then
leaves the word that is read at 0 or at an earlier pattern's data, and a
stuck read address reads such a word.

The sequential simulator runs the whole netlist edge by edge, with the
good machine and 63 faulty ones in the bits of a word, and carries each
macro's contents from one memory pattern to the next in file order,
starting from all zeros. These cases give unknown values:

* ``B_DOUT`` and ``A_DOUT`` at the start of every memory pattern, since
  the last read of the pattern before is not part of the expected state.
* A read of a word that the good machine did not write earlier in the same
  pattern, for the good machine only, so that the expected values never
  depend on the earlier patterns.
* A read whose enable or address is unknown, and a read of a word that the
  other port may write at the same edge, which also makes that word
  unknown.
* Every word that a write may reach, in every bit that the mask may
  enable, where the write's enable or address is unknown. The kit's model
  skips such a write, but silicon writes some word. A pattern whose good
  machine may then read such a word is dropped.
* Every word of a faulty machine whose fault can change what the BIST
  leaves (any cell that drives a BIST pin of the macro, through registers
  too, and the macro's BIST pins), and every word of a faulty machine that
  may write the macro while the chains shift, after every load.

A memory pattern is dropped if no macro reads back its word known in the
good machine. The grade gives the number of faulty machines in each of the
last two cases.

Grade
~~~~~

The grade reads both files back, checks that every expected value is the
good machine's, and simulates every sampled fault against them. A fault is
credited to the first kind that detects it, in the order chain test,
resets, captures, memory patterns. For the faults that the memory patterns
detect, the grade also gives the class that each would take if every
memory enable were held off, as in release 1.4.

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
     - a pin of a macro whose four memory enables are constant 0 (release
       1.4 and earlier)
   * - SRAM read data without a load
     - an output pin of a macro that is on, with no net or no load (port
       A's read data)
   * - SRAM pins stuck at their tie value
     - an input pin of a macro that is on, whose net is constant, stuck at
       that value
   * - SRAM delay selects
     - ``A_DLY`` or ``B_DLY`` of a macro that is on, which set only its
       internal timing
   * - SRAM pins that no access uses
     - on a macro that is on: a pin of a BIST port whose BIST enable is
       constant 0, write data or mask of a port whose write enable is
       constant 0, or a read enable of a side whose read data has no load
   * - SRAM read data unknown in test mode
     - the net is read data of a macro that is off, through buffers and
       inverters only, or the SCE pin of a flop whose D is such a net
   * - Logic feeding only SRAM inputs
     - every structural path from the site ends at macro inputs, some of a
       macro that is off
   * - Logic feeding only unused SRAM pins
     - every structural path from the site ends at pins of the class above
       (SRAM pins that no access uses, or the delay selects)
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

A macro is on when one of its memory enables is not a test-mode constant
0, as in release 1.5. No class other than the constant ones claims a net
that reaches a pin of a macro that is on and not in the unused classes,
since a memory pattern may observe it.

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
delays, in the steps given above, and the first memory patterns after a
run of the memory BIST over SPI. It shifts all eight chains at once,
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
     - the first ``SCAN_CAPTURE_COUNT`` (8) single-event patterns of the
       scan file and ``SCAN_CAPTURE_MEMORY_COUNT`` (all) of its memory
       patterns, and the first ``SCAN_CHAIN_TEST_COUNT`` (4) of the
       chain-test file
   * - ``make scan-capture``
     - ``$(LAYOUT_DIR)/2_place.v``
     - one capture, a reset, a chip-select reset and the first memory
       pattern, and one chain-test pattern, generated on that netlist
       without a grade

Results
-------

The figures below come from the generator run with the options of ``make
scan-patterns`` (seed 1, 20,000 faults, the default counts) on 4 threads,
on the routed netlist and stitch reports of the release 1.5 layout of
commit ``4c478c9``, in which the functional memory enables follow
``scan_en`` and the BIST ports are off in test mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Fault population
     - 422,130 (stuck-at 0 and 1 on 211,065 signal pins)
   * - Sampled, seed 1
     - 20,000
   * - Detected
     - 18,333: 6,196 by the chain test, 152 by the resets, 11,555 by
       captures and 430 by memory patterns
   * - Untestable by the classes above
     - 1,564 (7.8%)
   * - Undetected and not proved
     - 103 (0.5%)
   * - Fault coverage
     - 91.67% (95% interval 91.27% to 92.04%)
   * - Test coverage
     - 99.44% (95% interval 99.32% to 99.54%)
   * - Patterns
     - 1,357 in the scan file (1,323 captures, one reset, one chip-select
       reset, 32 memory patterns of three edges), and 10 in the chain-test
       file, 35.4 MB together
   * - Run time
     - 503 s for generation and grade, 4 threads

The memory patterns use 16 addresses in two groups, nine macros in one and
the second sort buffer alone, since both sort buffers take their read
enables from one pair of registers that reads them in turn. Every macro
reads back its word in every pattern of its group. Of the faults that they
detect, 293 would be logic feeding only SRAM inputs with every memory
enable held off, 89 SRAM macro pins, 47 SRAM read data, and one is in no
class. Of the 2,097 faulty machines that the grade runs through them,
1,025 start with unknown words, because their fault lies in the BIST's
fan-in, and none may write in shift.

The SRAM classes of the 1.5 netlist are the macros' tied pins stuck at
the tie value (108), unused pins (115: the BIST ports, and port B's tied
write data and mask), port A's unloaded read data (36) and the logic that
feeds only unused pins (168: the tie cells on those pins, and buffers and
inverters of the nets that carry the BIST's address and data to the
macros). The release 1.4 netlist of ``2d1cd10``, on which the memory
enables are test-mode constants, gives 89.53% with the same generator and
no memory pattern (see Self-checks).

The serial test applied the first eight single-event patterns and all 32
memory patterns of that file to the same netlist, after the memory BIST,
with the kit's models (``tests/scan_capture`` of ``353a494``): PASS, with
483,076 bits compared in 30 s.

The undetected faults that no class claims include the read enables and
memory enables of port B stuck at 0 and the BIST enables stuck at 1. A
port B that never reads leaves ``B_DOUT`` unknown, since its content
before the pattern is not part of the expected state, and a fault on a
BIST pin counts as one that may change what the BIST leaves.

Release 1.3
~~~~~~~~~~~

On the routed netlist of the release 1.3 layout (commit ``f94ee62``), in
which every clock gate's SCE is driven from ``test_mode``, the generator
of that release gave 87.68% fault coverage (87.22% to 88.13%) and 99.89%
test coverage with 952 patterns, in 206 s on 4 threads. The grade rose in
these steps on that netlist and sample.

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

Self-checks
~~~~~~~~~~~

These checks of release 1.5 were run with the generator of this note on
the netlists named:

* On the release 1.4 netlist (``2d1cd10``), where ``test_mode`` holds
  every memory enable low, the generator makes no memory pattern, puts
  338, 520 and 68 faults in the classes SRAM macro pins, logic feeding
  only SRAM inputs and SRAM read data as in release 1.4, and the grade
  fails at 89.53% with exit 1.
* On a copy of the 1.5 netlist with ``A_ADDR[3]`` of frame bank 3 tied
  high, the grade of the 1.5 scan file stops with exit 2 and names the
  eight memory patterns whose expected values that netlist does not give.
  They are those of the nine-macro group at the eight addresses with bit 3
  low, where the faulty bank writes another word and reads back one that
  the pattern did not write.
* The reader stops with exit 2 on copies of the 1.5 scan file with the
  format line ``format hcs-scan-patterns 3``, without the ``memory-init``
  line, and with the last memory pattern moved to the front.
* Runs on 2 threads (1,031 s) and on 4 threads (503 s) on the 1.5
  netlist, with other runs on the machine, wrote byte-identical pattern
  files, grade and class list (the scan file's SHA-256 begins
  ``2f312a1c``).

The checks below were run on the release 1.3 file, and each was seen to
fail once on a bad input:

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
