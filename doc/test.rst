Himlung-HCS test modes
======================

Himlung-HCS has two test features. Scan puts every one of its 12,195
flip-flops on eight chains that shift at 25 MHz on ``clk_core``. The memory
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
* The 536 clock gates (``sg13g2_slgcp_1``, from release 1.3) take
  ``test_mode`` on their test enable, so every gated clock runs. Their
  functional enables are therefore not observed by scan: a fault that holds
  a gate's enable low, so that its bank can never load, passes shift and
  would pass any capture pattern. The functional tests cover those enables.
* The memory enables of both ports and both BIST ports of every SRAM are
  held low, so scan never writes or reads an array.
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

The stitch report of the clean rebuild whose flow inputs are those of
commit ``2797e7e`` (``reports/scan_chains.txt`` of ``make place``) lists
these chains:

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
     - 1,525
     - 0
   * - 1
     - ``link1_data[0]``
     - ``out_data[1]``
     - 1,524
     - 0
   * - 2
     - ``link2_data[0]``
     - ``out_data[2]``
     - 1,524
     - 0
   * - 3
     - ``link3_data[0]``
     - ``out_data[3]``
     - 1,524
     - 0
   * - 4
     - ``link4_data[0]``
     - ``out_data[4]``
     - 1,524
     - 1
   * - 5
     - ``link5_data[0]``
     - ``out_data[5]``
     - 1,524
     - 1
   * - 6
     - ``link0_data[1]``
     - ``out_data[6]``
     - 1,525
     - 0
   * - 7
     - ``link1_data[1]``
     - ``out_data[7]``
     - 1,525
     - 0

That is 12,195 flops and two lockup latches. The latch of chain 4 stands
after flop 1,442, where the chain leaves the link tree
(``u_core.gen_link[2].u_link_rx.strobe_q``) for the SPI tree
(``u_core.u_spi_slave.request_data[21]``). The latch of chain 5 stands
after flop 911, where it leaves the link tree for the core tree. A latch
adds no shift cycle, so a bit that enters chain k before a rising edge of
``clk_core`` leaves on ``out_data[k]`` after exactly as many edges as the
chain has flops.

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

Sign-off holds the same port budgets for shift in its own configuration.
The whole sign-off run on the clean rebuild of commit ``2797e7e`` (run
record Sign-off closure on a clean rebuild) met shift with 17.544 ns of
register-to-register setup slack and 5.239 ns on the recovery of ``rst_n``
at the slow corner and 0.352 ns and 0.117 ns of hold slack at the slow
and fast corners. The hold figure at the fast corner was the worst hold of
every mode.

Capture is not timed. No mode holds ``scan_en`` low with ``test_mode``
high, so the functional paths under the scan clock, and the paths between
the link, SPI and core domains that test mode makes synchronous, are not
checked at any period. The functional paths are timed only in ``func``, at
the core clock with the crossings bounded as asynchronous. A capture
period for patterns must therefore be set by the test program with margin,
or timed in a further mode before it is used.

Patterns
~~~~~~~~

The project has no capture patterns yet. Its scan test
(``tests/scan_shift``, ``make scan-shift``) shifts a random pattern
through all eight chains of the placed and stitched netlist in simulation,
without delays, and applies this sequence:

1. ``test_mode``, ``scan_en`` and ``rst_n`` high, ``spi_cs_n`` low,
   ``clk_link``, ``spi_sclk``, the strobes and the unused data inputs low.
2. 3,066 cycles of 40 ns (twice the longest chain and 16 more). In each
   cycle the eight scan inputs take the next random bit (seed 1) at the
   start, ``out_data[7:0]`` are read 10 ns later, and ``clk_core`` is high
   from 20 ns to 40 ns.
3. Every bit must be read on ``out_data[k]`` exactly the chain's length of
   cycles after it was driven, for every bit whose place is known.

The test also checks that the stitch report lists chain k from
``link(k mod 6)_data[k div 6]`` to ``out_data[k]`` and that its lengths add
up to the scan flops of the netlist. We ran it on the routed netlist of the
``2797e7e`` layout (the netlist that ``make scan-shift-final`` takes), and
all eight chains shifted intact:

.. code-block:: text

   scan shift: PASS, 8 chains of 1524 to 1525 flops with 2 lockups shifted intact at 40 ns on build/layout/final.v in 8 s

The simulation has no delays, so it checks the order, the length and the
lockup latches of each chain, not its timing, which the shift mode of
sign-off covers.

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
holds the BIST ports' enables low too.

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

Run time
~~~~~~~~

Each operation of the march takes one core cycle, and a read and the write
after it take two cycles on one address. The six elements make 1 + 2 + 2 +
2 + 2 + 1 = 10 operations on each of the 512 addresses, 5,120 cycles. An
element that turns the direction starts on the address where the last one
ended, so no cycle is lost between elements. Read data comes back two
cycles after its read, through the capture register at each macro's pins,
so the unit stays busy for two more cycles to make the last compare.
``STATUS.busy`` is therefore high for 5,122 core cycles, 42.59 us at
120.24 MHz, against the specification's bound of 12,000 cycles. The start
command takes one cycle more to reach the sequencer.

The BIST netlist test (``tests/bist_netlist``, ``make bist-netlist``)
reads ``STATUS`` in back-to-back SPI transactions of 5 us each, and prints
the time from its start command to the end of its ``BIST_FAIL`` read. On
the synthesized netlist of commit ``3f19369`` that was 55,000 ns in both
runs, ten ``STATUS`` reads and the ``BIST_FAIL`` read, which fits a run of
42.6 us but cannot resolve it more finely. A probe of the busy register in
the same simulation, outside the committed test, counted 5,122 rising edges
of ``clk_core`` with busy high in each of the two runs.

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

We ran it on the synthesized netlist of commit ``3f19369`` and on the
routed netlist of the ``2797e7e`` layout (as ``make bist-final`` does).
Both passed:

.. code-block:: text

   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/synth/hcs_chip.v in 3 s
   bist netlist: PASS, BIST_INVERT 0x000: BIST_FAIL 0x00000000; BIST_INVERT 0x259: BIST_FAIL 0x00000259, on build/layout/final.v in 71 s

Like the scan test, these simulations have no delays.

The march uses solid backgrounds only, so it does not aim at coupling
faults between bits of one word. It tests the arrays through the BIST
ports, so the functional ports and the macros' input muxes between the two
are not exercised by it. They are covered only by the functional runs of
the bench. The ``bist`` timing mode holds the BIST enable high by case
analysis and times the BIST ports at the core clock. The whole sign-off
run on the clean rebuild of commit ``2797e7e`` met it with 0.284 ns of setup slack
at the slow corner and 0.120 ns of hold slack at the fast corner.
