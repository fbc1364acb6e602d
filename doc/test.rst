Himlung-HCS test modes
======================

Himlung-HCS has two test features. Scan puts every one of its 12,205
flip-flops on eight chains that shift at 25 MHz on ``clk_core``, and from
release 1.4 a capture cycle at the same period with stuck-at patterns
graded on the routed netlist. The memory
BIST runs March C- on all ten 512x32 SRAMs in parallel at the core clock
and is started and read over SPI in functional mode. The pins and
registers are specified in the interface document (Himlung-HCS interface,
sections Test modes, Registers and Memory BIST).

Scan
----

In functional use ``test_mode`` and ``scan_en`` are low. With ``test_mode``
high the chip changes as follows.

* The link and SPI clock muxes (``u_core.u_clk_rst.u_link_clock_mux`` and
  ``u_spi_clock_mux``) put both domains on ``clk_core``, so that every
  register runs on the one scan clock. ``clk_link`` and ``spi_sclk`` are
  then unused.
* The bypass mux of each reset synchronizer (core and link) passes
  ``rst_n`` straight to the registers, so the tester resets every register
  at once and asynchronously. ``rst_n`` must be held high while shifting
  and capturing.
* The 536 clock gates (``sg13g2_slgcp_1``) take ``scan_en`` on their test
  enable from release 1.4, so every gated clock runs in shift, and in a
  capture each gate follows its functional enable, which the capture
  patterns observe. In release 1.3 they took ``test_mode``, and no scan
  test observed their enables.
* The functional memory enables (``A_MEN``, ``B_MEN``) of every SRAM are
  held low while ``scan_en`` is high, so shifting never writes or reads an
  array, and follow their drivers in a capture from release 1.5. The BIST
  port is off through test mode: ``A_BIST_EN``, ``B_BIST_EN`` and the
  BIST port enables are held low. In release 1.4 and earlier
  ``test_mode`` held every memory enable low.
* ``out_data[7:0]`` carry the eight chain outputs through the output muxes
  that the stitch adds (``scan_out_mux_0`` to ``scan_out_mux_7``). The
  other outputs keep their functional drivers.

``spi_cs_n`` still resets the SPI bit counter and shift register directly,
in test mode too, so it must be held low while a chain shifts. With it high
those registers hold their part of the chain still.

``scan_en`` drives the scan enable of every scan flop. The flow replaces
each flip-flop by its scan twin after the floorplan (``sg13g2_dfrbpq_1`` by
``sg13g2_sdfrbpq_1``, 12,135 cells, and ``sg13g2_dfrbpq_2`` by
``sg13g2_sdfrbpq_2``, 60 cells), so the RTL and the synthesized netlist
have no scan logic. With ``scan_en`` high each flop takes its scan input,
and with it low its functional input, which is the capture cycle.

``test_mode`` should change only while ``rst_n`` is low. The reset of every
core and link register moves between its synchronizer and ``rst_n`` when
``test_mode`` changes, and synthesis warns that this races with a release.
With ``rst_n`` low both sides of the bypass mux are low and nothing moves.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Note
   * - ``test_mode``
     - high
     - high
     - low in functional use
   * - ``scan_en``
     - high
     - low
     - low in functional use
   * - ``clk_core``
     - scan clock, 40 ns
     - capture clock
     - clocks every register in test mode
   * - ``rst_n``
     - high
     - high
     - resets every register directly when low
   * - ``spi_cs_n``
     - low
     - low
     - high resets the SPI part of the chains
   * - ``link(k mod 6)_data[k div 6]``
     - scan input of chain k
     - held
     - chains 0 to 5 on bit 0 of links 0 to 5, chains 6 and 7 on bit 1 of
       links 0 and 1
   * - ``out_data[k]``, k = 0 to 7
     - scan output of chain k
     - scan output of chain k
     - ``out_data[11:8]`` stay functional
   * - ``clk_link``, ``spi_sclk``
     - unused
     - unused
     - held low by the scan shift test

Chains
~~~~~~

The chains are stitched by location after a first global placement
(``flow/scan_stitch.tcl`` in ``make place``). The path through the flops
visits one clock tree after another, and it is cut into eight pieces of
equal length. In scan every register is clocked from ``clk_core``, but
through three trees that are built on their own: the core tree, the tree
behind the link clock mux and the tree behind the SPI clock mux. Their skew
can exceed a hold margin, so a chain that passes from one tree to the next
does so through a lockup latch (``sg13g2_dllrq_1``, transparent while the
clock of the flop before it is low). The gated branches of one tree are
built with it, and a chain passes between them without a latch. No chain
ends on the first stage of a synchronizer, nor enters a lockup latch from
one.

The stitch report of release 1.4 (``reports/scan_chains.txt`` of ``make
place`` on ``2d1cd10``) lists these chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Lockup latches
   * - 0
     - ``link0_data[0]``
     - ``out_data[0]``
     - 1,526
     - 0
   * - 1
     - ``link1_data[0]``
     - ``out_data[1]``
     - 1,525
     - 0
   * - 2
     - ``link2_data[0]``
     - ``out_data[2]``
     - 1,526
     - 0
   * - 3
     - ``link3_data[0]``
     - ``out_data[3]``
     - 1,526
     - 0
   * - 4
     - ``link4_data[0]``
     - ``out_data[4]``
     - 1,525
     - 1
   * - 5
     - ``link5_data[0]``
     - ``out_data[5]``
     - 1,525
     - 1
   * - 6
     - ``link0_data[1]``
     - ``out_data[6]``
     - 1,526
     - 0
   * - 7
     - ``link1_data[1]``
     - ``out_data[7]``
     - 1,526
     - 0

That is 12,205 flops and two lockup latches. The latch of chain 4 stands
after flop 910, where the chain leaves the link tree
(``u_core.gen_link[0].u_link_rx.nibbles[2]``) for the core tree
(``u_core.gen_bank[0].u_frame_bank.read_address_q[8]``). The latch of chain
5 stands after flop 1,443, where it leaves the link tree for the SPI tree
(``u_core.u_spi_slave.request_data[19]``). A latch adds no shift cycle, so
a bit that enters chain k before a rising edge of ``clk_core`` leaves on
``out_data[k]`` after exactly as many edges as the chain has flops.

Shift timing
~~~~~~~~~~~~

The mode ``shift`` (the SDC sets ``timing_mode shift``) holds
``test_mode`` and ``scan_en`` high by case analysis and times every path on
the scan clock ``scan_clk``, 40 ns at ``clk_core``, with 0.25 ns of setup
and 0.05 ns of hold uncertainty and the derates of 5% of every mode. The
tester is given the budgets of the board.

.. list-table::
   :header-rows: 1

   * - Pins
     - Against
     - Budget at the pin
   * - Link inputs, ``clk_link``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``scan_clk``
     - input delay 2.0 ns minimum, 13.0 ns maximum, driven by a
       ``sg13g2_buf_4``
   * - Every output
     - ``scan_clk``
     - output delay -1.5 ns minimum (1.5 ns hold), 3.0 ns maximum (3 ns
       setup), 10 pF load
   * - ``rst_n``
     - none
     - at most one core period (8.316 ns) to every load, no hold check
   * - ``test_mode``, ``scan_en``
     - none
     - static

Sign-off holds the same port budgets for shift and capture in its own
configuration. The sign-off run of release 1.4 (run record Release 1.4)
met shift with +4.390 ns at the slow corner on the bound of ``rst_n``, the
worst setup of the mode, and +0.306 ns and +0.092 ns of hold slack at the
slow and fast corners. Between registers the finish stage's own timing
gave +17.605 ns of setup at the slow corner.

Capture timing
~~~~~~~~~~~~~~

The mode ``capture`` (``constraints/capture.sdc``) holds ``test_mode``
high and ``scan_en`` low by case analysis, clocks every register with
``scan_clk`` at 40 ns on ``clk_core`` through the three trees, and gives the
tester the same budgets as in shift. The paths between the link, SPI and
core registers are then paths of one clock and are timed for setup and
hold, with no exception. The flow repairs hold in this mode as in the
others, and sign-off times it at every corner. ``scan_en``'s two edges,
which the case analysis leaves out, are timed by ``make
scan-enable-timing`` from the pin, 13 ns after a clock edge, to every scan
enable and clock gate test enable against the next edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
   * - Capture setup, worst path
     - +4.390 ns
     - +6.750 ns
   * - Capture hold, worst path
     - +0.337 ns
     - +0.092 ns
   * - ``scan_en`` to the scan and test enables, setup, rising and falling
     - +20.057 and +18.986 ns
     - not timed
   * - ``scan_en`` to the scan and test enables, hold
     - +0.517 ns
     - not timed

The figures are sign-off's and the scan enable report's on the release 1.4
layout (run record Release 1.4). The worst capture setup is the bound of one
core period on ``rst_n``, which holds in every mode. Between registers the
finish stage's own timing gave +25.143 ns at the slow corner. The worst
capture hold at the fast corner is a link receiver's nibble register into
the link FIFO entry that it writes, within the link tree.

Tester sequence
~~~~~~~~~~~~~~~

A tester cycle is 40 ns, counted from a rising edge of ``clk_core``, which
is high for the first 20 ns. Every input that the tester drives (the scan
inputs, the capture inputs, ``scan_en``, ``rst_n`` and ``spi_cs_n``)
changes 10 ns after the edge, inside the budget of 2 to 13 ns that the
timing modes give, and every output is strobed 35 ns after the edge, 5 ns
before the next one, inside the budget of 3 ns of setup. Throughout the
pattern ``test_mode`` is high, ``clk_link`` and ``spi_sclk`` are low, and
``rst_n`` is high and ``spi_cs_n`` low but where a reset pattern pulses
them. A pattern is applied in three parts.

1. Load. ``scan_en`` is high. In each of 1,526 cycles, the length of the
   longest chain, the next bit of every chain is driven on its scan input,
   and the edge shifts it in. A shorter chain takes its first bits past
   its end, which are lost. The bit for the flop nearest the scan output
   goes first. The unload of the pattern before is strobed in the same
   cycles.
2. Event, in the cycle after the last shift edge. ``scan_en`` falls at
   10 ns with the pattern's capture inputs, and the outputs are strobed at
   35 ns. Then, by the pattern's kind:

   * ``capture``: the next rising edge of ``clk_core`` captures.
   * ``reset``: ``clk_core`` stays low for one cycle, in which ``scan_en``
     rises at 10 ns and ``rst_n`` is low from 10 ns to 30 ns. The next edge
     is the first of the unload.
   * ``cs_reset``: as ``reset``, with ``spi_cs_n`` high in place of
     ``rst_n`` low.
   * ``memory`` (release 1.5): the pattern's number of rising edges of
     ``clk_core``, 40 ns apart, with ``scan_en`` low and the capture inputs
     held. The outputs are strobed once, before the first edge.

3. Unload. ``scan_en`` rises 10 ns after the capture edge, or as above in
   a reset pattern. The flop nearest each scan output is on its
   ``out_data`` pin at the first strobe, before the first unload edge, and
   each edge brings the next.

The chain test has its own patterns, in which the event is one more shift
edge with ``scan_en`` left high, and the first four of which load 0011
along every chain in its four phases.

The memory patterns stand last in the file and write and read the SRAMs
through their functional ports. Their expected unloads assume that every
word is 0 at the first of them and that they are applied in file order, so
the tester applies them as one block:

1. After the other patterns, ``test_mode`` falls and the memory BIST runs
   over SPI as in section Memory BIST, which leaves every word 0. ``STATUS``
   must read done and not refused, and ``BIST_FAIL`` 0.
2. ``rst_n`` is pulled low, ``test_mode`` rises while it is low, and
   ``rst_n`` rises again with ``clk_core`` stopped, so that no capture edge
   comes before the first load.
3. The memory patterns follow in file order, with no other pattern between
   them.

A memory pattern applied again, alone or at another supply voltage, needs
the whole block from step 1, since the contents that it expects are those
that the patterns before it left.

The patterns and their file format are described in the hand-off note
Himlung-HCS scan patterns, which ``make scan-patterns`` copies beside them
into ``build/handoff/patterns``. A bit marked ``X`` in an expected unload
is not compared. In the ordinary patterns these are mostly the registers
that capture SRAM read data, which is unknown since those patterns do not
set the arrays' contents.

Patterns and grade
~~~~~~~~~~~~~~~~~~

``make scan-patterns`` builds the pattern set on the routed netlist with
our own three-valued fault simulator (``scripts/scan_patterns``): random
loads and inputs, weighted loads, then a solver's pattern for each fault
that those leave, each confirmed by simulation, the reset, the chip-select
reset and the chain test, and last the memory patterns. It draws 20,000
stuck-at faults with seed 1 from the 422,000 or so stuck-at-0 and
stuck-at-1 faults on every signal pin of every cell, pads and SRAM macros
included, and grades them against the patterns. The plan's target is a
fault coverage of 90%, detected over all drawn. Generation is bounded by
counts of blocks, solver targets and the solver's resource limit, never by
time, so that the same netlist gives the same files on any machine and at
any thread count.

Each memory pattern writes one word of every macro of a group through
port A at its first edge, reads it through port B at the second and
captures it in the read-data registers at the third. A solver over the
three cycles sets the load, and the sequential simulator follows the
macros as the kit's model behaves at a clock edge, with unknown words where
a write's enable or address is unknown, on a collision of the two ports,
and in ``B_DOUT`` at the start of every pattern. The arrays' contents are
carried through the memory patterns in order from the BIST's zeros, for
the good machine and for each faulty one, and a faulty machine whose fault
may change what the BIST leaves starts from unknown words. The memory
patterns use 16 fresh addresses in each of two groups (the two sort
buffers never read together), the first two with data 0x55555555 and
0xAAAAAAAA; the generator drops a pattern that may read a word left
unknown, so release 1.6 has 31 of the 32.

The grade of the release 1.6 layout (``make scan-grade``, run record
Release 1.6):

.. list-table::
   :header-rows: 1

   * - Faults
     - Count
   * - On every signal pin, stuck-at 0 and 1
     - 426,004
   * - Drawn, seed 1
     - 20,000
   * - Detected by capture patterns
     - 11,608
   * - Detected by the memory patterns
     - 424
   * - Detected by the reset patterns
     - 161
   * - Detected by the chain test
     - 6,167
   * - Untestable: reset pins tied high on flops without a reset
     - 579
   * - Untestable: spare cells
     - 319
   * - Untestable: logic feeding only SRAM pins that no access uses
     - 174
   * - Untestable: antenna diodes
     - 121
   * - Untestable: SRAM pins that no access uses (the BIST port, held off
       in test mode, and the tied write data and mask of port B)
     - 138
   * - Untestable: SRAM pins stuck at their tie value
     - 106
   * - Untestable: tie cells stuck at their own value
     - 98
   * - Untestable: SRAM read data without a load (port A)
     - 26
   * - Untestable: no path to an observed point, test-mode constants,
       unselected functional clocks
     - 12
   * - Not detected and not proved untestable
     - 67
   * - Fault coverage, 95% interval
     - 91.80% (91.41 to 92.17%)
   * - Test coverage, 95% interval
     - 99.64% (99.54 to 99.71%)

The 1,380 patterns are 1,334 captures, one reset, one chip-select reset, 31
memory patterns and 13 of the chain test. The 424 faults that the memory
patterns detect would be untestable with the memories held off as in 1.4:
306 in logic that feeds only SRAM inputs, 83 on SRAM pins and 35 on the
read data. Release 1.4 reached 89.53% against a ceiling of 89.69%.

Every untestable class is checked on each fault by the structure that
makes it so, and a fault that a pattern detects while a class claims it
stops the grade. The grade report (``build/patterns/fault_grade.txt``)
gives each class and its reason in one line, and
``build/patterns/fault_classes.tsv`` lists every classed fault. Of the 67
faults neither detected nor proved untestable, 17 are on scan enables of
flops and one on a clock gate's, and 3 on port B's memory enable, whose
read data starts every memory pattern unknown (design review DR15-5). The test coverage, detected
over all drawn less the untestable, is the patterns' own figure.

Three kinds of test apply the patterns:

* ``make scan-capture-final`` runs the first eight patterns (six captures,
  a reset and a chip-select reset), the memory BIST block and all memory
  patterns, and the first four of the chain test serially through all
  eight chains of the routed netlist in the simulator, with the kit's cell
  models and no delays, and compares every strobed output and every
  unloaded bit. The bench also fails on a BIST enable high in test mode and
  on a memory enable high at a clock edge while ``scan_en`` is high.
* ``make scan-broken`` runs the memory patterns on copies of the routed
  netlist with ``A_ADDR[3]`` of frame bank 2's macro tied to 0 and with
  ``B_DOUT[0]`` of bank 5's tied to 0, and passes only if each copy fails.
* ``make scan-capture-rtl`` loads the first 4,000 patterns into the RTL,
  every pattern of the release file, each register set from the pattern by
  its netlist flop name, applies the event (the memory patterns in file
  order, from macros cleared as the BIST leaves them) and compares every
  register with the expected unload. The
  patterns so also compare the routed netlist with the RTL in every
  register and output that they observe.
* ``make scan-capture`` is the short form for CI: a capture, a reset, a
  chip-select reset, one memory pattern after the BIST block and one chain
  test pattern made on the placed netlist
  and run serially on it, and the same patterns on the RTL
  (``make scan-capture-rtl-ci``).

The scan shift test (``tests/scan_shift``, ``make scan-shift``) shifts a
random pattern through all eight chains of a netlist without delays, and
checks that every bit leaves on ``out_data[k]`` exactly the chain's length
of cycles after it entered, and that the stitch report's chains add up to
the netlist's scan flops. It also runs on the routed netlist in ``make
signoff`` (``make scan-shift-final``).

None of the simulations has delays, so they check the order, the length
and the lockup latches of each chain and the logic of a capture, not their
timing, which the shift and capture modes of sign-off cover.

Memory BIST
-----------

The BIST (``u_core.u_mbist``) writes through each macro's A_BIST port and
reads through its B_BIST port. It runs March C- with solid backgrounds of
all zeros and all ones, ``up(w0)``, ``up(r0,w1)``, ``up(r1,w0)``,
``down(r0,w1)``, ``down(r1,w0)``, ``up(r0)``, on all ten macros at once,
and compares every word of every macro with the expected word. Its clock is
gated off except from the start command until done.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits used by the BIST
   * - 0x01
     - ``CTRL``
     - [5:0] ``link_enable`` must be zero and [8] ``core_reset`` set
   * - 0x06
     - ``COMMAND``
     - write 1 to [1] for ``BIST_START``
   * - 0x07
     - ``STATUS``
     - [0] busy, [1] done, [2] refused
   * - 0x0C
     - ``BIST_FAIL``
     - [9:0] one bit a macro, set if it failed
   * - 0x0D
     - ``BIST_INVERT``
     - [9:0] invert the expected data of these macros

Macros 0 to 7 are frame banks 0 to 7 (``u_core.gen_bank[b]``), and macros
8 and 9 are sort buffers 0 and 1 (``u_core.gen_sort_buffer[n]``).

Sequence
~~~~~~~~

Every access is one SPI transaction of 48 SCLK periods in mode 0: the read
flag, seven address bits, eight turnaround bits and 32 data bits, most
significant first. ``test_mode`` and ``scan_en`` stay low, since test mode
holds the BIST port off.

1. Write ``CTRL`` = 0x0000_0100, which disables every link and holds the
   core in reset. The specification accepts ``BIST_START`` only in this
   state, and ``core_reset`` must be held for at least 1 us.
2. Write ``BIST_INVERT`` = 0 for a production test.
3. Write ``COMMAND`` = 0x0000_0002. If a link is enabled or ``core_reset``
   is clear the command is refused and ``STATUS[2]`` is set.
4. Read ``STATUS`` until [1] done is set and [0] busy is clear.
5. Read ``BIST_FAIL``. A set bit marks a macro that read a wrong word at
   least once. Bits that are clear passed.
6. Write ``CTRL`` with ``core_reset`` clear and the links wanted. The banks
   and sort buffers hold no frame data after a run, so the core must not
   leave reset before the run ends.

``BIST_FAIL`` holds its value until the next accepted start, which clears
it. A start while a run is busy restarts the march.

The macro's datasheet allows no access in the cycle before or after its
BIST enable changes. The first busy cycle is therefore idle, so the first
write of ``up(w0)`` comes in the second, and the run ends with two idle
cycles before the enable falls. Each SRAM wrapper asserts in simulation
that no port of its macro is accessed at the edges next to a change of the
BIST enable, wherever the core reset is inactive at both edges: ``rst_n``
ends a run at once, next to an access, and nothing reads the words that
the aborted run leaves. A whole run leaves every word of every macro 0.

Run time
~~~~~~~~

Each operation of the march takes one core cycle, and a read and the write
after it take two cycles on one address. The six elements make 1 + 2 + 2 +
2 + 2 + 1 = 10 operations on each of the 512 addresses, 5,120 cycles. An
element that turns the direction starts on the address where the last one
ended, so no cycle is lost between elements. Read data comes back two
cycles after its read, through the capture register at each macro's pins,
so the unit stays busy for two more cycles to make the last compare, and
the idle first cycle adds one. ``STATUS.busy`` is therefore high for 5,123
core cycles, 42.60 us at 120.24 MHz, against the specification's bound of
12,000 cycles. The start command takes one cycle more to reach the
sequencer.

The BIST netlist test (``tests/bist_netlist``, ``make bist-netlist``)
reads ``STATUS`` in back-to-back SPI transactions of 5 us each, and prints
the time from its start command to the end of its ``BIST_FAIL`` read,
which fits a run of 42.6 us but cannot resolve it more finely. A probe of
the busy register in the bench's ``bist`` test on the RTL of release 1.6,
outside the committed test, counted 5,123 rising edges of ``clk_core``
with busy high in each of the test's three runs, and the first BIST access
at the second of them.

Self-check
~~~~~~~~~~

A BIST that never reports a failure cannot be told from one that passes.
``BIST_INVERT`` inverts the expected data of the macros whose bits are set,
so that every read of those macros mismatches and their ``BIST_FAIL`` bits
must be set at the end of the run. That proves the compare and the fail
register of each macro without a faulty memory. The BIST netlist test runs
the BIST twice over SPI on the synthesized netlist, once with
``BIST_INVERT`` = 0, where every macro must pass, and once with 0x259,
where exactly macros 0, 3, 4, 6 and 9 must fail.

The release 1.6 run (``make signoff`` on a clean clone of ``8c3c48c``) ran
it on the routed netlist (``make bist-final``) and passed:

.. code-block:: text

   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 20 s

Like the scan test, these simulations have no delays.

The march uses solid backgrounds only, so it does not aim at coupling
faults between bits of one word. It tests the arrays through the BIST
ports, so the functional ports and the macros' input muxes between the two
are not exercised by it. They are covered only by the functional runs of
the bench. The ``bist`` timing mode holds the BIST enable high by case
analysis and times the BIST ports at the core clock. The whole sign-off
run of release 1.6 met it with 0.617 ns of setup slack
at the slow corner and 0.077 ns of hold slack at the fast corner.
