Himlung-HCS interface
=====================

Himlung-HCS takes hits from six sensor links, files them by frame, sorts
each closed frame, forms clusters of neighbouring pixels and sends them out
as 36-bit words on a 12-bit bus with a forwarded clock. This document gives
everything that can be seen at the pins and through the register file. It
is written to be verified from, so every rule that a testbench needs is
stated here once.

Ports
-----

All signal ports pass through the kit's I/O cells (``sg13g2_IOPadIn`` for
inputs, ``sg13g2_IOPadOut16mA`` for outputs).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - core clock, 120.24 MHz (8.316 ns)
   * - ``clk_link``
     - in
     - 
     - bunch-crossing clock, 40.08 MHz (24.95 ns), asynchronous to the core
   * - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - ``link0_data[3:0]`` to ``link5_data[3:0]``
     - in
     - link
     - hit nibbles, most significant nibble first
   * - ``link0_strobe`` to ``link5_strobe``
     - in
     - link
     - nibble strobe
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, up to 10 MHz, mode 0, stopped between transactions
   * - ``spi_cs_n``
     - in
     - async
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - SPI
     - SPI data in
   * - ``spi_miso``
     - out
     - SPI
     - SPI data out
   * - ``out_data[11:0]``
     - out
     - ``out_clk``
     - output beats
   * - ``out_valid``
     - out
     - ``out_clk``
     - beat valid
   * - ``out_clk``
     - out
     - 
     - forwarded clock, core clock divided by two (60.12 MHz)
   * - ``out_busy``
     - out
     - core
     - a link FIFO is close to full
   * - ``scan_en``
     - in
     - 
     - scan shift enable, low in functional use
   * - ``test_mode``
     - in
     - 
     - test mode, low in functional use

The inputs are sampled as follows. Link inputs are system-synchronous to
``clk_link`` and are sampled on its rising edge (13 ns maximum and 2 ns
minimum input delay). SPI inputs are sampled on the rising edge of
``spi_sclk``.

Link protocol
-------------

A hit is 32 bits, ``{column[9:0], row[8:0], timestamp[7:0], tot[4:0]}``. It
is sent as eight nibbles, most significant first, one per link clock with
``linkN_strobe`` high. Hits may follow back to back with the strobe held
high. A link clock with the strobe low is an idle slot and marks a hit
boundary.

A receiver takes a first nibble only after it has seen an idle slot since
the last reset, enable or framing error. Strobed nibbles that arrive while
it waits are counted as skipped nibbles. The sensor must leave an idle slot
after its link is enabled. A ``CTRL`` write acts at the receivers within four
link cycles after its SPI edge 48, so the sensor leaves its idle slot after
that. A strobe that falls after one to seven nibbles
of a hit discards the partial hit and counts one framing error. That idle
slot counts as the boundary, so the next strobed nibble starts a new hit.

Disabled links (``CTRL.link_enable`` bit low) take no nibbles and count
nothing. A hit that was complete before the link was disabled is still
processed.

The timestamp is a bunch-crossing count modulo 256. Its bits [7:4] are the
coarse timestamp, bits [3:0] the fine timestamp, and bits [6:4] select the
frame bank. A frame spans 16 bunch crossings.

Frame numbers and lateness
--------------------------

The chip counts bunch crossings in the link domain with a 12-bit counter.
Its bits [11:4] are the 8-bit frame number. Counting the first rising edge
of ``clk_link`` at which ``rst_n`` is high as edge 1, the link domain leaves
reset at edge 2. The counter is zero after edge 2 and steps by one at every
later edge, so after edge n it holds n - 2. The ``BX_LOAD`` command sets it
to ``{4'h0, BX_OFFSET}`` at one link edge within eight link cycles after the
``COMMAND`` write's edge 48, and it steps
on from there. Soft resets leave it running.

Every hit is stamped with the frame number ``S`` that the counter holds
right after the edge that samples the hit's last nibble. The core derives

* ``late = (S[3:0] - timestamp[7:4]) mod 16``
* the hit's frame ``F = (S - late) mod 256``
* its bank ``F[2:0]``, which equals ``timestamp[6:4]``.

The delay through the link FIFO never changes these values.

Hit acceptance
--------------

Every hit that leaves a link FIFO is counted in its link's ``hits``
counter and then judged by the following rules, in this order. The first
rule that applies decides.

1. ``tot < TOT_MIN``: dropped, counted as ``low_tot``.
2. ``late > LATE_WINDOW``: dropped, counted as ``late``.
3. The bank of ``F`` is open for an older frame than ``F``
   (``(F - bank frame) mod 256`` in 8 to 127): the hit waits in its FIFO.
   It blocks only its own link. The other links are served meanwhile.
4. The bank of ``F`` is open for a newer frame than ``F``
   (``(F - bank frame) mod 256`` in 128 to 255): dropped, counted as
   ``late``. Such a frame was closed already, or never opened since a
   reset.
5. The frame already holds ``HIT_LIMIT`` hits: dropped, counted as
   ``truncated``, and the link's truncation flag is set for that frame.
6. The bank's previous frame has not been drained completely and the word's
   address is not below the number of that frame's words that the drain has
   taken and will not read again: the hit waits in its FIFO, as in rule 3.
   A frame is drained completely when the drain has taken its last word.
7. Otherwise the hit is written to the next free word of the bank.

Among links whose head hit can be decided, the router serves them
round-robin, one hit a core cycle. A hit that waits is not counted again
while it waits. Two links never write one bank in one cycle, and the order
in which hits of different links enter a bank is free. The sorted output
does not depend on it.

The bank word is ``{fine_ts[3:0], link[2:0], column[9:0], row[8:0],
tot[4:0], 1'b0}``.

Frame schedule
--------------

Each of the eight banks is open for exactly one frame at a time. When the
core leaves reset (``rst_n`` or the core soft reset) and sees frame number
``C``, bank ``b`` is opened for the first frame ``F >= C`` (modulo 256,
within the next eight frames) with ``F[2:0] = b``.

Frames close in ascending order. The bank open for frame ``F`` closes when
all of these hold:

* the core's copy of the frame number has passed ``F + LATE_WINDOW``
  (``(frame - F) mod 256`` in ``LATE_WINDOW + 1`` to 127),
* every link FIFO is empty or holds at its head a hit stamped after
  ``F + LATE_WINDOW``,
* no hit for the bank is between a FIFO and the SRAM, and the last write has
  been taken by the SRAM,
* the previous frame of the bank has been drained completely,
* frame ``F - 1`` has closed,
* no other closed frame waits for the drain.

A hit that the router takes in a cycle still counts as at its FIFO's head
for the close rule in that cycle.

The core's copy of the frame number lags the stamping counter by four link
cycles, so that every hit stamped in an earlier frame is visible at its
FIFO's core side, with the write pointer synchronized, before the core sees
the new frame number.

At close, the bank is reopened at once for frame ``F + 8`` with no hits,
and frame ``F`` joins the drain queue with its hit count and its six
truncation flags. Writes of ``F + 8`` obey rule 6 until ``F`` has been
drained. Frames are drained, sorted and sent in ascending order.

The drain takes one closed frame at a time, and one more closed frame can
wait for it. A frame waits while the drain is busy with earlier frames, and
at the latest until the trailer of the frame before it has been sent. While
a frame waits, the next frame stays open even when its other close
conditions hold.

If the late window is raised, frames that have closed stay closed. A hit
for them is dropped by rule 4. A frame that is held open by a waiting frame
when the window is raised stays open and follows the new window. The pins do
not show when the drain takes the waiting frame, so a hit of frame ``F``
whose lateness is above the old window and not above the new one, where the
other close conditions of ``F`` held before the raise, may be accepted or
dropped as late. Counters and output must agree with the outcome: an
accepted hit is in the clusters and trailer of ``F``, and a dropped one is
counted in ``late``. If the trailer of ``F - 2`` was sent before the raise,
``F - 1`` cannot have waited, and the hit is dropped by rule 4.

The late window stays below the eight banks. With a window of eight or more,
a hit of frame ``F + 8`` stamped inside the window of ``F`` would wait at
its FIFO's head and hold the close of ``F`` for good, so ``LATE_WINDOW``
stores at most 6.

Frame numbers are compared modulo 256, so these rules assume that the
stamping counter is at most 127 frames past the oldest open frame. Under a
longer overload, rule 4 drops hits of current frames as late and a close
waits until the counter comes round again. No hit is ever written into a
frame other than its own.

Sorting and clustering
----------------------

The sorted stream of a frame is in ascending order of the bank word's bits
[31:1], so that its key is ``{fine_ts, link, column, row}`` with ToT as the
last tie-break.

A group is the set of accepted hits of one frame with one fine timestamp
and one link. Two hits of a group are neighbours when their columns differ
by at most one and their rows differ by at most one. A cluster is a
connected set of neighbours, with one exception for crowded regions: the
columns are split into eight regions of 128 (region ``column[9:7]``), and
only the first 16 hits of a group in one region, in sorted order, take part
in clustering. Every later hit of that group in that region is sent as a
cluster of its own, of size one.

For each cluster:

* the seed is the hit with the largest ToT, the first in sorted order on a
  tie,
* ``size`` is the number of hits, saturated at 63,
* ``tot_sum`` is the sum of the hits' ToT, saturated at 4095,
* ``tot_class`` is the number of the eight ``TOT_CLASS`` thresholds that
  ``tot_sum`` reaches or exceeds (0 to 8).

Within a frame, groups leave in ascending order of ``{fine_ts, link}``.
Within a group the order of the clusters is free.

Output words
------------

Each frame sends a header, its cluster words and a trailer, in that order,
including a frame with no hits. Bits [35:33] of every word give its type.

.. list-table::
   :header-rows: 1

   * - Word
     - [35:33]
     - Fields
   * - cluster
     - link (0 to 5)
     - [32:29] fine_ts, [28:19] seed column, [18:10] seed row, [9:4] size,
       [3:0] tot_class
   * - trailer
     - 6
     - [32:25] frame, [24:15] accepted hits, [14:5] clusters, [4:0] zero
   * - header
     - 7
     - [32:25] frame, [24:19] truncation flags (bit N for link N), [18:0] zero

A word goes out as three beats, bits [35:24], [23:12] and [11:0], on
``out_data`` with ``out_valid`` high, in three consecutive ``out_clk``
periods. Beats change on the core clock edge on which ``out_clk`` falls,
so the receiver samples them on its rising edge. Words may follow back to
back. A receiver counts beats from the first beat after ``out_valid`` has
been low. ``out_data`` is zero while ``out_valid`` is low.

A 32-word FIFO sits ahead of the beat serializer.

``out_busy`` is high in every core cycle in which one or more link FIFOs,
seen from the core, hold six or more hits (registered, so it follows by
one core cycle and by the synchronizer delay).

Link FIFOs
----------

Each link has an eight-hit asynchronous FIFO. A hit that completes while
its FIFO is full, or while the FIFO is being flushed, is dropped and counted
as ``overflow``.

A flush empties a FIFO without resetting its pointers. While either soft
reset bit is set, the core side requests a flush of every FIFO. The link
side then drops every new hit and acknowledges, and the core side removes
every stored hit, counting each as ``flushed``. When both soft reset bits
are clear again, the core side withdraws the request, and the link side
takes hits again once it has seen that.

SPI
---

SPI is mode 0 (SCLK idle low, data sampled on the rising edge, changed
after the falling edge by the master). Every transaction is 48 SCLK
periods with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1

   * - Bits
     - MOSI
     - MISO
   * - 1
     - read flag (1 for a read)
     - zero
   * - 2 to 8
     - word address [6:0], most significant first
     - zero
   * - 9 to 16
     - ignored (turnaround)
     - zero
   * - 17 to 48
     - write data [31:0], most significant first (ignored on a read)
     - read data [31:0], most significant first (zero on a write)

``spi_miso`` changes after a rising SCLK edge and is sampled by the master
on the next rising edge, so read data bit 31 is driven after rising edge 16
and sampled on edge 17. The read is taken in the core after edge 8. A write
is taken after edge 48, with no further SCLK edge needed. A transaction
that ends with fewer than 48 edges is discarded, except that a read has
already been taken after edge 8 (reads have no side effects). Raising
``spi_cs_n`` ends a transaction at once, and SCLK must be low when
``spi_cs_n`` falls. ``spi_cs_n`` must stay high for at least 100 ns between
transactions.

A read of an unmapped address returns zero. Writes to read-only or unmapped
addresses are ignored. A read returns a snapshot of one register taken in
one core cycle.

Registers
---------

All registers are 32 bits wide. Unused bits read zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x48435302
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [5:0] ``link_enable``, [8] ``core_reset``, [9] ``link_reset``
   * - 0x02
     - ``LATE_WINDOW``
     - RW
     - 6
     - [2:0] late window in frames; a write whose 32-bit value is above 6
       stores 6
   * - 0x03
     - ``HIT_LIMIT``
     - RW
     - 512
     - [9:0] hits per frame; a write whose 32-bit value is above 512
       stores 512
   * - 0x04
     - ``TOT_MIN``
     - RW
     - 0
     - [4:0] smallest ToT accepted
   * - 0x05
     - ``BX_OFFSET``
     - RW
     - 0
     - [7:0] value for ``BX_LOAD``
   * - 0x06
     - ``COMMAND``
     - W
     - 
     - write 1 to [0] for ``BX_LOAD``, to [1] for ``BIST_START``; reads 0
   * - 0x07
     - ``STATUS``
     - R
     - 0
     - [0] BIST busy, [1] BIST done, [2] BIST refused, [3] BX load refused
   * - 0x08 to 0x0B
     - ``TOT_CLASS0`` to ``TOT_CLASS3``
     - RW
     - see below
     - [11:0] threshold 2k, [27:16] threshold 2k+1
   * - 0x0C
     - ``BIST_FAIL``
     - R
     - 0
     - [9:0] one bit a macro, set if it failed
   * - 0x0D
     - ``BIST_INVERT``
     - RW
     - 0
     - [9:0] invert the expected data of these macros
   * - 0x0E
     - ``FRAMES``
     - RC
     - 0
     - [15:0] trailers sent
   * - 0x0F
     - ``CLUSTERS``
     - RC
     - 0
     - [15:0] cluster words sent
   * - 0x10 + 8L + K
     - link L counters
     - RC
     - 0
     - [15:0] counter K of link L, see below

The ``TOT_CLASS`` thresholds reset to 8, 16, 24, 32, 48, 64, 96 and 128.

Per-link counters, K: 0 ``hits``, 1 ``late``, 2 ``overflow``,
3 ``truncated``, 4 ``framing``, 5 ``skipped`` (nibbles), 6 ``low_tot``,
7 ``flushed``. Counters are 16 bits. The ``truncated`` counters stop at
0xFFFF, and every other counter, ``FRAMES`` and ``CLUSTERS`` included,
wraps. RC means that any write to the address clears the counter, also one
that holds 0xFFFF, and a clear wins over an increment in the same cycle.
Counters are cleared by ``rst_n`` only, not by the soft resets. Once a
link's ``truncated`` counter has stopped, its ``hits`` no longer equals the
hits accepted plus ``late``, ``truncated`` and ``low_tot``.

Macro numbers for ``BIST_FAIL`` and ``BIST_INVERT``: frame banks 0 to 7 are
macros 0 to 7, sort buffers 0 and 1 are macros 8 and 9.

``BX_LOAD`` and ``BIST_START`` are accepted only while ``link_enable`` is
zero and ``core_reset`` is set. Otherwise the command is refused and sets
its refused bit, which the next accepted command of its kind clears.
``BX_LOAD`` sets the bunch-crossing counter to ``{4'h0, BX_OFFSET}``
at one link edge within eight link cycles after the ``COMMAND`` write's
edge 48.

Memory BIST
-----------

``BIST_START`` runs March C- on all ten macros in parallel at the core clock,
with solid data backgrounds (all zeros and all ones):
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
Writes go through each macro's A_BIST port and reads through its B_BIST
port. Each read is compared with the expected word, inverted for macros
whose ``BIST_INVERT`` bit is set. A macro fails on its first mismatch. The
run takes fewer than 12,000 core cycles. ``STATUS.busy`` is set and
``STATUS.done`` cleared from the accepted command until the end, then
``STATUS.done`` is set and
``BIST_FAIL`` holds the result until the next accepted start. The frame
banks and sort buffers hold no frame data after a BIST run: release
``core_reset`` only after it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 100 ns, with ``clk_core`` and ``clk_link`` running
     - Everything, asynchronously. Core and link domains leave reset two
       of their own clock cycles after the release. The SPI domain leaves
       it at once, so ``rst_n`` must rise while ``spi_cs_n`` is high. The
       registers take their reset values and all counters clear.
   * - ``CTRL.core_reset`` set
     - 1 us
     - The router, bank state, run former, merge engine, clusterer and
       framer are held in reset. The framer stops only at a word boundary
       and then keeps ``out_valid`` low. Every link FIFO is flushed. The
       register file, counters and ``out_clk`` keep running.
   * - ``CTRL.link_reset`` set
     - 1 us
     - In the link cycle in which the reset reaches it, a receiver drops
       its partial hit and ignores the slot that it takes, counting
       neither, unless that slot completes a hit. It then waits for an idle
       slot and receives on. The flush drops every hit completed
       while the bit is set and counts it as overflow, or as flushed where
       its FIFO took it before the flush reached the FIFO's write side.
       Every link FIFO is flushed. The bunch-crossing counter keeps running.
   * - ``spi_cs_n`` high
     - 100 ns
     - Only the SPI bit counter and shift register are reset. A transfer
       already handed to the core completes.

The first access after a reset is served normally. After ``rst_n`` the
first SPI transaction may start 100 ns after the release. After a soft
reset is cleared, the first hit whose last nibble comes four link cycles
after the clearing write's edge 48 is received normally. A soft reset bit
set for less than its minimum length has the same effect but the flush of
hits then in flight is not guaranteed.

Test modes
----------

With ``test_mode`` high, every register runs on ``clk_core``, the reset
synchronizers are bypassed so that ``rst_n`` acts directly, and
``out_data[7:0]`` carry the eight scan chain outputs.
Scan chain k enters on ``link(k mod 6)_data[k div 6]`` and leaves on
``out_data[k]``. Scan shift runs at 25 MHz with ``scan_en`` high.
``spi_cs_n`` must be low while a chain shifts, because it resets the SPI
bit counter and shift register, and with it high they hold their part of
the chain still.

``scan_en`` opens every clock gate through its test input. With
``test_mode`` high and ``scan_en`` low, one rising edge of ``clk_core`` is a
capture: every register loads its functional next state, and a register
behind a clock gate loads only where the gate's enable is set. From release
1.4 on, ``scan_en`` low leaves the gates to their enables in capture. In
release 1.3 and earlier ``test_mode`` opened them, so every gated register
loaded in a capture.

The SRAMs' memory enables, of both ports and both BIST ports, are held
low while ``scan_en`` is high, so shifting never writes or reads an array.
From release 1.5 on they follow their drivers in a capture, so a capture
can write a word through port A and a later capture can read it through
port B. In release 1.4 and earlier ``test_mode`` held them low, and the
arrays kept their contents through every scan test. In functional use both
pins are low, and the chip behaves the same in every release.

Earlier releases
----------------

The behaviour above is that of release 1.2 and later, where it was first
made as a metal change. Release 1.1 and earlier differ in two registers:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1 and earlier
     - Release 1.2 and later
   * - ``ID`` (0x00)
     - 0x48435301
     - 0x48435302
   * - ``truncated`` of link L (0x10 + 8L + 3)
     - wraps from 0xFFFF to 0
     - stops at 0xFFFF
