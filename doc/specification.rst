.. ============================================================================
.. specification.rst : Guarana-NSD design specification
.. ============================================================================

===================================
Guarana-NSD design specification
===================================

1. Design
=========

Guarana-NSD is the navigation symbol synchronizer and deinterleaver of a
32-channel GNSS timing receiver. It takes prompt correlator dumps for 32
channels, finds bit or secondary-code synchronization for each channel, forms
4-bit soft symbols, finds the frame preamble, deinterleaves each page and
streams it, two symbols per cycle, to an external Viterbi decoder. The decoder
returns the decoded bits, and a CRC-24Q check on them confirms frame lock.
Software configures the channels and reads status over AHB-Lite.

The block is one flat level, ``guarana_nsd``, in sky130hd with eight
sky130 SRAM macros. Its sizing parameter is ``LANES``, the number of engine
lanes, in the package ``nsd_pkg``. Section 10 gives the cell count of the
first synthesis and the resulting choice of ``LANES``.

1.1 Reference configuration
---------------------------

Galileo E1B I/NAV is the reference configuration of the tests. It uses one
4 ms dump per symbol, the 25-chip E1C secondary code on the pilot, the
10-symbol sync pattern ``0101100000``, pages of 8 rows by 30 columns in
even and odd parts, and a CRC-24Q over 196 bits of an even and odd pair. The
register values of this configuration are given in section 8.5.

The configuration also serves other signals. A pilotless signal with 1 ms
dumps and 20 ms bits (GPS L1 C/A) uses the bit-edge histogram. Page geometry
up to 8 rows by 64 columns, sync patterns up to 16 symbols and CRC words of
one or two pages are supported.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The clocks are listed in this table.

=========  =====================  ==========  ==========  =====================
Clock      Use                    ``func``    ``shift``   Relation
=========  =====================  ==========  ==========  =====================
``clk``    core                   12.219 ns   40 ns       five times 16.368 MHz
``hclk``   AHB-Lite               20 ns       40 ns       asynchronous to clk
=========  =====================  ==========  ==========  =====================

Every signal that passes between ``clk`` and ``hclk`` goes through a
synchronizer wrapper (``nsd_sync``) or is held data of the register
handshake. Each such path is bounded by one ``clk`` period in the SDC.

2.2 Resets
----------

``rst_n`` resets the core domain. It is asserted asynchronously and released
through a two-stage synchronizer on ``clk`` (``nsd_reset_sync``), which
``test_mode`` bypasses. ``hresetn`` resets the AHB domain. It is released
synchronously to ``hclk`` by the system and used directly.

A reset of one domain leaves the other running. The effect of each reset
alone is listed in this table.

=================================  =========================================
Reset                              Effect
=================================  =========================================
``rst_n``                          Clears every core register: configuration,
                                   channel enables, queues, lane valid flags
                                   and status, CRC state, page states,
                                   interrupt status and enables. SRAM contents
                                   are kept. ``dump_ready``, ``dec_ready`` and
                                   ``sym_valid`` are low while it is asserted.
                                   The AHB side sees the core in reset through
                                   a level synchronizer on ``hclk`` and
                                   answers accesses with ERROR meanwhile.
``hresetn``                        Clears the AHB slave, the request flag of
                                   the register handshake and the ``irq``
                                   flop. Configuration and status are kept. An
                                   access in flight is abandoned; its write
                                   either takes effect whole or not at all.
=================================  =========================================

The AHB side samples ``rst_n`` as a level in a two-stage synchronizer on
``hclk`` (``nsd_sync`` without a reset, so that ``hresetn`` keeps its
view). The AHB slave and the AHB
side of the register handshake read only its output, which changes at an
``hclk`` edge. The core domain counts as in reset for AHB accesses from the
second or third ``hclk`` rising edge after the assertion of ``rst_n`` until
the second or third after its release. An access taken during that time
gets an ERROR response and never waits for the core. An access in flight
when that time begins completes with OKAY if the core has acknowledged it,
and otherwise with ERROR. The core reset clears whatever such an access
wrote.

Each reset must be held low for at least 60 ns, which is three periods of
``hclk`` and more than three periods of ``clk``. That covers both two-stage
synchronizers and one full turn of the handshake flags, so that after
either reset ends no request or acknowledge is left half done.

2.3 Modes
---------

The block has two modes.

=========  ===========  =============  =========================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  =========================================
``func``   0            0              Normal operation
``shift``  1            1              Scan shift through eight chains
=========  ===========  =============  =========================================

``test_mode`` opens the test enable of every clock gate and bypasses the
core's reset synchronizer. Seven scan chains run on ``clk`` and one on ``hclk``.

3. Ports
========

Ports are grouped by interface. Each group has one edge and one clock. Port
lists, directions and delays are given in the interface specification,
section 2. This section gives the protocols.

3.1 Dump stream
---------------

A dump is taken at a rising edge of ``clk`` where ``dump_valid`` and
``dump_ready`` are both high. ``dump_ready`` is driven from a flop and is
high whenever every lane queue can take one more entry. The dump word is
laid out as in this table.

===========  =======  ===============================================
Bits         Field    Meaning
===========  =======  ===============================================
15:0         data_i   data component, in phase, signed
31:16        data_q   data component, quadrature, signed
47:32        pilot_i  pilot component, in phase, signed
63:48        pilot_q  pilot component, quadrature, signed
68:64        channel  channel number, 0 to 31
69           start    first dump of a newly assigned signal
71:70        --       ignored
===========  =======  ===============================================

A dump of a disabled channel is taken and dropped. It is queued like any
other dump, and the lane drops it when it reaches the queue head, without
starting a slot, in the cycle in which it reaches the head, also while a
slot is in flight. A start dump of an
enabled channel clears the channel's context, abandons its page in progress
and flushes its CRC state (section 7.4) before it is processed as the first
dump of the new signal.

3.2 Soft symbols
----------------

A transfer on the ``sym_*`` interface takes place at a rising edge of
``clk`` where ``sym_valid`` and ``sym_ready`` are both high. Each transfer
carries two 4-bit soft symbols of one channel from one column of a page,
the lower row in ``sym_data[3:0]`` and the next row in ``sym_data[7:4]``.
Columns are sent in order, and rows within a column from row 0 up.
``sym_first`` marks the first transfer of a page and ``sym_last`` its last.
While ``sym_valid`` is high and ``sym_ready`` low, every ``sym_*`` output
holds its value.

A soft symbol is a two's complement number from -8 to +7. A positive value
stands for bit 0 and a negative value for bit 1.

3.3 Decoded bits
----------------

The decoder returns the decoded bits of each page in order, one bit per
transfer, with ``dec_channel`` the page's channel and ``dec_last`` on the
last bit of the page. A transfer takes place at a rising edge of ``clk``
where ``dec_valid`` and ``dec_ready`` are both high. ``dec_ready`` is driven
from a flop, low during the core reset and high otherwise, so the decoder
can send one bit every cycle.

The decoder must return the pages of one channel in the order in which
they were sent. Bits of pages of different channels may interleave. A page
must come back within six page periods of the channel's own symbols,
6 (R C + P) symbols, after its ``sym_last`` transfer (section 7.4 gives the
reason). The decoder is reset with ``rst_n`` and drops the pages that it
holds.

4. Data path
============

4.1 Overview
------------

Dumps enter one queue per lane. Channel ``c`` is steered to lane
``c mod LANES``, where it has the local index ``c div LANES``. Each lane
starts a slot for the dump at the head of its queue, at most one slot every
10 cycles. A slot reads the channel's 512-bit context from the lane's two
context macros, updates it with the dump and writes it back. When a slot
completes a soft symbol that belongs to a page, the lane sends it towards
the deinterleaver, paired with its row neighbour into a byte.

Each queue presents its head from registers: the input register while the
store is empty, and otherwise a head register that holds the store's oldest
entry. The slot-start decision and the lane's clock-gate enables, which
start from the head's channel, so begin at a flop and pass one 2:1
multiplexer. A full store takes no entry in the cycle of a pop, so that the
store's write enables come from registers alone. The input register holds
its entry through that cycle, in which ``dump_ready`` is low, and moves it
in the next, in which a new dump may also be taken. The setup misses of run signoff_04, 294 of 316 of
which started at a queue's read pointer or stored count and passed the
store's read multiplexer, are the reason for this structure.

The deinterleaver stores each page row-wise in four banks, reads it
column-wise through a transpose buffer and sends it out on the ``sym_*``
interface. The CRC unit checks the decoded bits that come back and returns a
confirm or reject verdict to the lane, which the lane reads at its next slot
of that channel.

4.2 Units
---------

The units are listed in this table. Each is one module in one file.

=====================  ==========================================================
Unit                   Function
=====================  ==========================================================
``nsd_dump_queue``     One FIFO per lane, ``32/LANES`` entries of 70 bits:
                       an input register and a store, whose oldest entry
                       is also held in a head register
``nsd_dispatch``       Lane steering and ``dump_ready``
``nsd_lane``           Slot control, context loop, sync, symbol forming, frame
                       sync, byte pairing
``nsd_chan_cfg``       Per-channel configuration table and channel enables
``nsd_core_regs``      Core half of the register map, interrupt status and
                       enables, status read-back
``nsd_deint``          Write arbiter, page bookkeeping, column read with
                       transpose buffer, output skid buffer
``nsd_crc24q``         CRC-24Q per channel, frame lock, verdict flags, page
                       accounting
``nsd_ahb_regs``       AHB-Lite slave on ``hclk``, ERROR responses, ``irq``
``nsd_cdc_handshake``  Request and acknowledge handshake with held data
``nsd_ctx_ram``        Wrapper of ``sky130_sram_1kbyte_1rw1r_32x256_8``
``nsd_deint_ram``      Wrapper of ``sky130_sram_2kbyte_1rw1r_32x512_8``
``nsd_clock_gate``     Wrapper of ``sky130_fd_sc_hd__sdlclkp_4``
``nsd_sync``           Two-stage synchronizer
``nsd_reset_sync``     Reset synchronizer with test bypass
=====================  ==========================================================

5. Engine lane
==============

5.1 Slot schedule
-----------------

A lane accepts a dump when it starts a slot for it. Acceptance is the
reference point of the latency limit, and the queue time before it does not
count. The table gives the schedule of one slot, with edge 0 the port
handshake of a dump that finds its queue empty and its lane idle. Edge 1 is
then the acceptance.

=========  ================================================================
Edge       Event
=========  ================================================================
0          Dump taken at the port and written into its lane's queue
1          Slot starts: dump, configuration and beat-0 read address
           registered, verdict flags of the channel read and cleared
2 to 9     Context macros sample the read address of beat k at edge 2+k
3 to 10    Read data of beat k captured at edge 3+k, with no logic before
           the flop (data is valid half a cycle after the falling edge)
4 to 13    Compute stages
7 to 14    Context macros sample the write of beat k at edge 7+k
12         Byte write request to the deinterleaver, CRC flush request
=========  ================================================================

The last write of a slot is sampled 13 cycles after acceptance, within the
14-cycle limit, with no bypass. A new slot can start every 10 cycles, so two
slots of one lane overlap at edges 11 to 14 of the first. Every stage
therefore carries its own channel, dump and configuration.

Beat k is written at edge 7+k and read for the next slot at edge 12+k at the
earliest, so every read sees the value last written, and a read and a write
never meet on one address. Reads use port 1 and writes port 0 of both
macros. Beat k of local channel ``l`` lies at row ``8 l + k`` of both
macros, the low 32 bits in macro 0 and the high 32 bits in macro 1.

5.2 Valid flag and clean start
------------------------------

Each channel has a valid flag in a flop of its lane. ``rst_n``, enabling the
channel and a start dump clear it. Clearing the context abandons the
channel's page in progress. At slot start, a channel whose flag is
clear, or a start dump, reads its whole context as zero, and the flag is
set. The first dump of a channel therefore starts from a clean context. A
slot of a disabled channel is not started, and its dump is dropped.

5.3 Context bit map
-------------------

Beats are ordered by when their new value is ready. A field may depend only
on fields of its own or earlier beats read in the same slot, and on the
dump and configuration. Unused bits are written as zero.

Beat 0 holds the counters that every dump advances.

========  ===============  ==================================================
Bits      Field            Meaning
========  ===============  ==================================================
24:0      ``sign_buf``     pilot signs, circular, position ``chip_count``
29:25     ``chip_count``   dump count modulo L (pilot)
34:30     ``sign_fill``    signs held in ``sign_buf``, 0 to L
39:35     ``hist_idx``     dump count modulo N (pilotless)
40        ``prev_sign``    sign of the previous ``data_i`` (pilotless)
41        ``prev_valid``   ``prev_sign`` holds a sample
========  ===============  ==================================================

Beats 1 and 2 hold the 20 bins of the bit-edge histogram, 6 bits each. Bin
``b`` lies in beat ``1 + b div 10`` at bits ``6 (b mod 10) + 5`` down to
``6 (b mod 10)``.

Beat 3 holds the synchronization state and the symbol accumulator.

========  ===============  ==================================================
Bits      Field            Meaning
========  ===============  ==================================================
38:0      ``sym_acc``      symbol accumulator, signed
43:39     ``sym_idx``      dumps accumulated in the current symbol
44        ``sync_lock``    secondary-code or bit synchronization found
45        ``sym_run``      symbol boundary reached, accumulation running
50:46     ``sync_offset``  code rotation (pilot) or edge bin (pilotless)
========  ===============  ==================================================

Beat 4 holds the last 16 soft symbols, the newest in bits 3:0 and the
oldest in bits 63:60, before any polarity correction.

Beat 5 holds the frame state.

========  ===============  ==================================================
Bits      Field            Meaning
========  ===============  ==================================================
1:0       ``frame_state``  0 search, 1 candidate, 2 locked
2         ``polarity``     page symbols are negated (pilotless only)
12:3      ``page_ptr``     symbol position in the page period
15:13     ``row``          row of the next page symbol
21:16     ``col``          column of the next page symbol
25:22     ``pending``      even-column symbol waiting for its pair
30:26     ``sym_seen``     symbols in the preamble window, 0 to 16
========  ===============  ==================================================

Beats 6 and 7 are reserved and written as zero.

5.4 Pilot channels
------------------

Fixed-point widths follow the rules of the reference slides "VHDL para
procesado de señal", section "Punto fijo": a product is as wide as the sum
of its operand widths, and each sum gets a guard bit. A running sum of N
terms gets ceil(log2 N) guard bits.

======================================  =======  ============================
Quantity                                Width    Derivation
======================================  =======  ============================
Dump component                          16       input
Component product                       32       16 + 16
Re(data x conj(pilot))                  33       sum of two products
Symbol term, times the chip sign        34       product with a 2-bit sign
Symbol accumulator, up to 20 dumps      39       34 + ceil(log2 20)
Secondary correlation, 25 chips         7        2-bit terms + ceil(log2 25)
Soft symbol                             4        after shift and saturation
Preamble term                           5        4-bit symbol times a sign
Preamble correlation, 16 symbols        9        5 + ceil(log2 16)
======================================  =======  ============================

For a channel in pilot mode (``PILOT`` = 1) each dump is processed as
follows. L is ``SEC_LENGTH`` and N is ``DUMPS_PER_SYMBOL``. L of 0 or 1
means that the pilot has no secondary code. ``code[i]`` is bit ``i`` of
``SEC_CODE``, and a chip of value 1 stands for -1.

1. The cross term is ``x = data_i * pilot_i + data_q * pilot_q``, which is
   Re(data x conj(pilot)).
2. The pilot sign ``s`` is 1 where ``pilot_i`` is negative, so a zero
   counts as positive. It is written at
   position ``chip_count`` of ``sign_buf``. ``chip_count`` then advances
   modulo L, and ``sign_fill`` counts up to L.
3. Before synchronization, once ``sign_fill`` has reached L (counting this
   dump), the correlator evaluates every rotation ``r`` from 0 to L-1 of the
   code against the buffer:
   ``corr(r) = sum over i < L of (sign_buf[i] xor code[(i + r) mod L]) ? -1 : +1``.
   The rotation with the largest ``|corr(r)|`` wins, the lowest ``r`` on a
   tie. If that magnitude is at least ``SEC_THRESHOLD``, ``sync_lock`` is set
   and ``sync_offset`` takes the winning rotation. With L of 0 or 1,
   ``sync_lock`` is set at the first dump, with ``sync_offset`` 0.
4. After synchronization, the code phase of a dump is
   ``p = (chip_count + sync_offset) mod L``, with ``chip_count`` as read
   before this dump advanced it, and its chip sign is ``g = code[p]`` (0 for
   L of 0 or 1). The symbol term is ``x`` when ``g`` is 0 and ``-x`` when
   ``g`` is 1. Multiplying by the code chip rather than the observed pilot
   sign removes the carrier phase, so a pilot channel has no polarity
   ambiguity.
5. Accumulation starts at the first dump after synchronization whose code
   phase is 0 (``sym_run`` is set there). From then on each dump adds its
   term to ``sym_acc`` and advances ``sym_idx``. The dump that is the N-th of
   a symbol completes it (section 5.6), and ``sym_acc`` and ``sym_idx`` start
   again from zero.

The dump at which synchronization is found is not accumulated.

5.5 Pilotless channels
----------------------

For a channel in pilotless mode (``PILOT`` = 0) the symbol term is
``data_i``, sign-extended. The bit edge is found with a 20-bin histogram of
sign changes.

1. A transition is counted where ``prev_valid`` is set and the sign bit of
   ``data_i`` differs from ``prev_sign``. Before synchronization, a
   transition adds one to bin ``hist_idx`` (as read), saturating at 63.
2. ``hist_idx`` then advances modulo N, and ``prev_sign`` and ``prev_valid``
   take this dump.
3. Before synchronization, after the increment, the bin with the largest
   count among bins 0 to N-1 wins, the lowest index on a tie. If its count is
   at least ``HIST_THRESHOLD`` and ``prev_valid`` was set, ``sync_lock`` is
   set and ``sync_offset`` takes the winning bin.
4. After synchronization, accumulation starts at the first dump whose
   ``hist_idx`` (as read) equals ``sync_offset`` and continues as for a pilot
   channel, in blocks of N dumps. The dump at which synchronization is found
   is not accumulated, even where its ``hist_idx`` equals the winning bin.

5.6 Soft symbol
---------------

When a dump completes a symbol, the soft symbol is ``sym_acc`` (including
this dump's term) shifted right arithmetically by ``SOFT_SHIFT`` bits and
saturated to the range -8 to +7. It enters the preamble window as it is.
The symbol written to a page is negated first, saturating -8 to +7, when
``polarity`` is set.

5.7 Preamble correlation and frame sync
---------------------------------------

With P the preamble length and ``pat[k]`` bit ``k`` of ``PRE_PATTERN``
(``k`` = 0 the first symbol sent), the correlation over the window ``w``
(``w[0]`` the newest symbol) is

``corr = sum over k < P of (pat[k] ? -w[P-1-k] : w[P-1-k])``

and is computed only when ``sym_seen``, counting the new symbol, has reached
P. ``PRE_THRESHOLD`` is an unsigned number compared with the signed
correlation. A pilot channel matches where ``corr >= PRE_THRESHOLD``. A pilotless channel matches where
``|corr| >= PRE_THRESHOLD``, and the sign of ``corr`` gives the polarity.

The page period is ``R C + P`` symbols, with R rows and C columns. The
symbol after a preamble has ``page_ptr`` 0. Symbols with ``page_ptr``
below ``R C`` belong to the page, row by row, and the rest are the next
preamble.

The frame-sync state machine has three states.

=============  ==============================  ================================
State          Event                           Action
=============  ==============================  ================================
search         preamble match                  go to candidate, ``page_ptr``,
                                               ``row`` and ``col`` to 0, latch
                                               ``polarity``
candidate      symbol                          write page symbols, advance the
                                               page pointer at every symbol
candidate      confirm verdict                 go to locked
candidate,     reject verdict                  go to search, abandon the page
locked                                         in progress, flush the CRC
locked         symbol                          as in candidate
=============  ==============================  ================================

In candidate and locked states pages start at every page period whether or
not the preamble matches there, and matches elsewhere are ignored. A reject
verdict returns the channel to a full search. The second of two pages in a
row that cannot start a CRC word also gives a reject (section 7.2), so a
candidate or lock that is out of step with the pages is left at the verdict
of its second page. The verdict flags are read and
cleared at slot start and applied before the slot's symbol. A reject wins
over a confirm read in the same slot, and a confirm in the search or locked
state is ignored. A reject read in the search state changes no state but
still requests a flush. The preamble window and ``sym_seen`` are kept across
a reject, so the same slot's symbol can give a new candidate.

5.8 Byte pairing
----------------

Page symbols are paired within a row. A symbol in an even column waits in
``pending``. A symbol in an odd column forms the byte
``{symbol, pending}`` for byte index ``col div 2`` of its row. The last
symbol of a row of odd length forms the byte ``{0, symbol}`` alone. Every
row therefore starts on a new byte, and a page of R rows by C columns sends
``R ceil(C/2)`` bytes. The byte of row 0, column 0 is marked first, and the
byte holding row R-1, column C-1 is marked last. Each byte request carries
the channel, row, byte index, the marks and the page geometry.

6. Deinterleaver
================

6.1 Storage
-----------

The four banks are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, each word
holding eight 4-bit symbols, symbol ``n`` in bits ``4n+3:4n``. Each channel
owns 16 words in every bank, at addresses ``16 c`` to ``16 c + 15``, which
is 512 symbols. Writes use port 0 with the byte mask, and reads use port 1.

A page row starts on a word boundary and takes ``W = ceil(C/8)`` words.
With ``Q = ceil(W/4)``, word ``j`` of row ``r`` lies in bank
``(j + r) mod 4`` at address ``16 c + base + Q r + j div 4``.

This mapping has no collision: two words of one page in the same bank and
the same address have the same ``r`` (the address fixes ``Q r + j div 4``
and ``j div 4 < Q``) and the same ``j div 4``, and within a group of four
consecutive ``j`` the bank ``(j + r) mod 4`` takes four different values.

A page needs ``R Q`` words of each bank. Where ``R Q`` is 8 or less, the
channel has two page buffers with ``base`` 0 and 8, so a page can be written
while the previous one is read. A larger page (8 x 61, say) uses one buffer
with ``base`` 0. An 8 x 30 page takes 256 symbols and an 8 x 61 page
exactly 512.

6.2 Writes
----------

Each lane offers at most one byte at a time. The write arbiter writes each
lane's byte in the cycle after it is offered, unless two lanes address the
same bank, in which case the lower lane goes first and the other follows in
the next cycle. Both writes complete, and their order has no visible effect
because they address different channels.

The geometry of a page is latched from its first byte. Each buffer of each
channel is free, writing, full or reading. At the first byte of a page, the
channel's next buffer (the other one after a completed page, buffer 0 for a
one-buffer page) is taken if it is free or holds an abandoned page in
writing state. A one-buffer page needs both buffers so. Otherwise the page
is an overrun: the channel's overrun status and the overrun interrupt event
are set, and every byte of that page is dropped. A page write therefore
never reaches a page still being read. When the last byte of a page is
written, the buffer becomes full, the page joins the read queue in order of
completion, and the CRC unit counts one page outstanding for the channel.

6.3 Column read
---------------

The read engine takes one page at a time from the read queue. For each
group of eight columns it loads one word of every row into one half of a
double-buffered transpose buffer, four banks per cycle, and then sends the
group column by column, rows 0 and 1 first, two symbols per transfer, while
the next group loads. The last group of a page may hold fewer than eight
columns. R must be even, from 2 to 8. A page sends ``R C / 2`` transfers
with no gap while ``sym_ready`` is high. The buffer becomes free when its
last transfer has entered the output skid buffer. The output skid buffer
has two entries, so ``sym_ready`` reaches no logic but their enables.

7. CRC and frame lock
=====================

7.1 CRC word
------------

The CRC-24Q generator polynomial is 0x1864CFB, with a zero initial value and
no reflection. Each channel has 24 bits of CRC state, a bit counter and a
page index. A CRC word covers one page (``TWO_PAGES`` = 0) or two
(``TWO_PAGES`` = 1). Bits 0 to ``FIRST_BITS``-1 of the word's first page and
bits 0 to ``SECOND_BITS``-1 of its second page, which include the 24 parity
bits, are shifted through the generator. At the last bit of the word's last
page the remainder is checked: zero gives a confirm verdict and any other
value a reject. A page shorter than its coverage shifts only the bits that it
has. The mark bit (section 7.2) is checked on a word's first page only.

For I/NAV the first page is the even part, with 114 covered bits, and the
second the odd part, with 82 covered bits and 24 parity bits.

7.2 Word alignment
------------------

A CRC word starts only at a page whose bit ``MARK_POS`` equals
``MARK_VALUE`` when ``MARK_CHECK`` is set. Any other page at that point,
including one shorter than ``MARK_POS + 1`` bits, is unmarked. An unmarked
page gives no verdict and leaves the CRC waiting for a first page, unless
the channel's previous checked page was unmarked too. That second unmarked
page in a row gives a reject verdict. A flush clears the record of an
unmarked page, and stale and ignored pages leave it as it is. For I/NAV the
mark is bit 0, the even/odd bit, with value 0. A channel that starts in the
middle of an even page therefore finds the odd page first, gives no verdict
for it, and confirms at the next even and odd pair.

7.3 Verdicts and frame lock
---------------------------

A verdict sets the channel's confirm or reject flag, which the lane reads
and clears at its next slot of the channel. A new flag in the same cycle as
the lane's clear wins. A confirm sets the channel's ``FRAME_LOCK`` status,
and a confirm that sets it raises the confirm interrupt event. A reject
clears ``FRAME_LOCK``, raises the reject interrupt event and leaves the
channel's CRC waiting for a flush. Returned pages are ignored until then.
A slot that starts four or more cycles after the word's last ``dec_last``
transfer reads its verdict, and an earlier slot does not.

7.4 Page accounting and flush
-----------------------------

Decoded pages carry only a channel number, so pages of a channel's previous
signal must not reach the CRC check of its new one. For each channel the
CRC unit counts pages outstanding: one is added when the deinterleaver
completes a page, and one is taken off at each ``dec_last``.

A flush of a channel clears its CRC state, its flags and ``FRAME_LOCK``,
and marks every outstanding page as stale. The bits of a stale page are
ignored, and the stale count falls by one at its ``dec_last``. A flush is
requested:

- by the lane, at edge 12 of a slot that consumes a reject verdict or
  processes a start dump,
- by the register block, when software changes a channel's enable bit.

The lane's flush request comes at the same stage as its byte requests, so a
page completed by an earlier slot is always counted before the flush. A page
that a slot in flight completes after the flush of a disable is counted and
checked as usual.

At most eight pages of a channel are outstanding. Two completed pages can
wait in the deinterleaver, and six page periods at the decoder (section
3.3) hold up to six more. The outstanding count includes the stale pages,
and both counts have four bits, so neither reaches its limit of 15. A page
completion at a full count fails an assertion in simulation.

8. Configuration and registers
==============================

8.1 Register access
-------------------

The register map lives in the core domain. The AHB slave on ``hclk`` passes
each access to the core through a four-phase handshake and completes it
when the core acknowledges. The interface specification gives the map, the
AHB responses and the outcome where requests meet.

8.2 Handshake
-------------

The AHB side loads the held address, write flag, byte enables and write
data into registers that have no reset, and then raises the request. The
core synchronizes the request and performs the access. Its read data is
registered twice, once after the 32-channel multiplexers and once after the
final select, into the held read data (no reset), and the acknowledge rises
with it. The AHB side
synchronizes the acknowledge, completes the transfer and drops the request.
The core drops the acknowledge when it sees the request low. The AHB side
raises a new request only when it sees the acknowledge low.

Only the request and acknowledge flags are reset. The held words stay stable
from before the request rises until the other side has seen it fall, so a
reset of either domain alone can end the handshake early but never presents
a half-cleared address or data word to the other side. ``hresetn`` clears
the request at once, and the core sees it fall through its synchronizer. The
core's acknowledge is cleared by ``rst_n``, and the AHB side ignores it while
it sees the core in reset. The AHB side's synchronizer of the acknowledge is
cleared by ``hresetn``. The 60 ns minimum length of ``hresetn`` exceeds the
time that the core takes to see the request fall and drop its acknowledge
(at most three ``clk`` periods, 37 ns), so the acknowledge is low when the
AHB side leaves reset.

8.3 Channel configuration
-------------------------

A channel's configuration registers can be written only while the channel
is disabled. A write to an enabled channel's configuration gets an ERROR
response and changes nothing. Each lane copies the configuration of a slot's
channel at slot start and carries it through the slot, so a change after
that affects only later slots. Page geometry is latched again by the
deinterleaver at the first byte of each page.

8.4 Interrupts
--------------

Interrupt status and enables are sticky bits in the core domain. An event
sets its status bit, and a write of one clears it. An event in the same
cycle as a clear of its bit wins. The interrupt level, the OR of status and
enable, crosses to ``hclk`` through a two-stage synchronizer into the
``irq`` flop.

8.5 Reference configuration values
----------------------------------

The E1B I/NAV configuration of the tests is given in this table. The
chips of the E1C secondary code are the first 25 bits of the hexadecimal
string 380AD90, most significant bit first. ``SEC_CODE`` holds chip ``i`` in
bit ``i``, which gives 0x09B501C.

=====================  ======================================================
Field                  Value
=====================  ======================================================
``PILOT``              1
``DUMPS_PER_SYMBOL``   1
``SEC_LENGTH``         25
``SEC_THRESHOLD``      25
``PRE_PATTERN``        ``0101100000`` sent left to right, 0x01A
``PRE_LENGTH``         10
``PRE_THRESHOLD``      test-dependent, 60 for noiseless symbols at +/-7
``ROWS``, ``COLUMNS``  8, 30
``TWO_PAGES``          1
``FIRST_BITS``         114
``SECOND_BITS``        106
``MARK_POS``           0
``MARK_VALUE``         0
``MARK_CHECK``         1
=====================  ======================================================

9. Clock gating, scan and power structure
=========================================

Root clock gates (``nsd_clock_gate``) at the block centre gate each lane's
pipeline and slot control, the deinterleaver read side, the deinterleaver
write side and page queue, the configuration and queue storage, the CRC
state, the core register block and the core side of the register
handshake. Each gate's enable comes from a flop, so the gate's latch sees a
settled value, except for the terms given below the table. Register groups
with an enable get their own gates behind the root gates, inserted at
synthesis.

The conditions of the root gates are listed in this table. A condition that
goes through the gate's enable flop opens the edge that ends the cycle after
the one in which it holds. A direct term opens the edge that ends its own
cycle.

=======================  ==================================================
Root gate                Enabled while
=======================  ==================================================
lane ``n``               a dump was pushed into its queue, its queue is not
                         empty, a channel-enable write was taken, a slot is
                         in flight or a byte request is held
lane ``n`` queue         a dump is pushed or held
deinterleaver read       a page is queued, being read or in the skid
                         buffer
deinterleaver pages      a byte is offered or accepted, a page completes,
                         or the read gate's condition holds. A byte
                         offered in the same cycle is a direct term.
configuration            a register write is taken
CRC                      a decoded bit is taken or in flight, or a page
                         event is in flight
core registers           direct terms: a register request, an overrun, a
                         confirm or a reject event
handshake, core side     direct terms: a request start or a response
=======================  ==================================================

A slot starts at the edge after the queue head appears, and an empty
queue shows its head only in the cycle after the push. The lane gate's
enable flop therefore takes the push of its queue, which opens the gate for
the slot-start edge. In the same way it takes the channel-enable write,
whose enable-rise pulse clears the lane's context flags and status one
cycle later. All lane registers but the enable flop then run on the lane
gate.

Three gates take a direct term, because their loads are known only in the
cycle before the edge and no earlier signal reaches the unit. Each term is a
shallow function of a few flops (an OR of flops of neighbouring units, and
for the handshake an AND-OR of its own flags with the register block's
response flop) and reaches the gate's latch in the same cycle. The deinterleaver's accept stage takes a
byte at the edge after the lane raises ``byte_valid``, so the lanes'
``byte_valid`` flops open the pages gate directly. The core register block
loads its response on the handshake's request flop and its interrupt status
on the event flops of the deinterleaver and the CRC unit. The handshake
captures a request on its start, formed from the request synchronizer and
two flags, and holds a response on the register block's response flop. The
path to such a gate's latch starts at a leaf register and ends at the root
gate, whose clock arrives one trunk earlier, so it must be timed against
that earlier clock.

These registers stay on the free clock: the synchronizers, the gate enable
flops, the handshake flags, the register response and interrupt level flops,
the configuration write staging flags, the ``dump_ready`` flop, the input
register and occupancy count of each lane queue, and the CRC unit's input
stage, page and interrupt event registers, flush flags, verdict flags and
frame-lock bits. The lane queue's input register and the CRC input stage
load at the edge after the dump or decoded-bit handshake at the port, and a
gate enable from the port would leave the gate latch only the port budget. The CRC flags load on a lane's
slot start and on flush requests, whose decode would be a deep direct term.
The CRC unit's verdict flags and frame-lock bits load under one shared
enable, raised by a verdict, a lane's take or a flush, so that synthesis
gives them one clock gate.

Scan is full, stitched by placement into eight chains, seven on ``clk`` and
one on ``hclk``. No chain ends on a synchronizer's first stage. The scan
ports lie together at the south edge. Each ``clk`` chain begins on the free
flop nearest its ``scan_in`` pin, takes a stripe of the core in x (north
through its west half, back south through its east half), and ends on the
free flop with an asynchronous reset nearest its ``scan_out`` pin, so that
both port paths are short and the output is known from reset on. The
``hclk`` chain keeps its stripe order, since no ``hclk`` flop lies near the
south edge. The repair stage on the routed database can end a ``clk`` chain
on another flop, as given below with the tree.

The clock tree is built by the flow's own stage. Each clock port drives a
clkbuf_16 at the pin, which carries ``clk`` on met4 and met5 to the root
gates at the core centre. Below every root gate, and below a balance buffer
that stands in for one on the way to the ungated loads, the trunk halves the
core in x and y three times. The ``hclk`` trunk halves only the box around
its own loads in the north gap. A clkbuf_16 stands at every node and drives one
arm to the centre of its quadrant, so every path from a root to a region
has the same length and the same cells. The last regions measure one eighth
of the core in each direction. Each root's trunk stands off the common node
points by its own step on a 6 x 6 grid of 13.8 um, so that the buffers of
the 12 trunks (one for each of the ten root gates and one below each
balance buffer) spread over about 70 by 70 um at each node. Dense regions
take parallel buffers at a node, never an extra level.

Every register hangs on a leaf buffer (clkbuf_16, at most 16 clock pins and
80 fF) below a unit. A unit is an enable gate or a clone of it
(sdlclkp_4), or a clkbuf_4 cluster buffer where a root gate drives
registers directly, and it drives only its leaf buffers (at most 4 and
50 fF). A gate therefore sits one leaf stage above its registers, and its
clock arrives that much earlier, which its enable path must allow for. Each
SRAM clock pin has a leaf of its own. Delay cells (clkbuf_8) at the inputs
of tree cells balance what the structure leaves, at the slow corner. The
trunk, from the ports to the units, routes on met4 and met5. The global
router gives its clock layers only to nets that clock no register, and it
counts a gate's clock pin as a register clock, so the trunk nets get their
own guides. They are routed on a grid of 6.9 um routing cells with met4
(north to south) and met5 (east to west) alone, on the tracks left by the
SRAMs, the supply straps, the reserved tracks and three met4 tracks a
column for the signals. Routing cells that stay over that capacity after
six rounds are reported and left to the detailed router, which follows
the guides. Global routing itself uses met1 to met4 alone, since with met5
in its clock range it also sent signal nets across the SRAMs on met5, and a
met5 guide outside the trunk stops the stage. The tree's
cells are named ``clock_trunk_*`` and ``clock_leaf_*`` and are kept from
every later repair.

The repair stage on the routed database changes three things. A ``clk``
chain whose output misses by less than 0.3 ns of margin ends on a scan flop
with a reset within 450 um of the port buffers, if one is left that is not
the first of its chain and whose clock lies within 0.3 ns of the mean
arrival at both corners; a chain never ends on a flop without a reset, so
that every scan output is known after reset. That flop leaves its place in
its own chain, so chain lengths differ by a few flops. The last flop of
every such chain then gets a buf_8 beside it for the wire to the pin, so
that it drives only its own loads. A register that starts a path within
0.3 ns of missing, with 1.5 ns to spare at its inputs, can move to an
earlier leaf net below a clone of its own gate, and a register within
0.5 ns of missing at its input, with 0.6 ns to spare at its output, takes a
clkdlybuf4s25_2 ahead of its clock pin. One cell serves at most two pins,
and two only where their registers stand within 20 um of each other; the
cell stands between them. Neither move puts a register on a trunk net.
A hold endpoint that timing repair leaves takes one delay cell before its
pin: the cheapest that covers the miss with 0.04 ns to spare among the
cells whose setup cost at ss leaves the endpoint 0.2 ns of setup, or else
the one with the largest hold gain within that cost. The cells' gains at
ff and costs at ss are listed in ``flow/scripts/hold_cells.tcl``.
The nets into the SRAM inputs are left out of repair, and their buffer
drivers become a buf_8 where they read over 0.9 ns of slew at ss (a logic
driver takes the next size of its function of at least drive 4). Timing
repair on the routed database sizes cells and inserts buffers, but clones
no gate.

A fix stage then mends, on the repair stage's routed database, what that
stage's repairs leave after their route. It reads the constraints again
after its own extraction, so that the port budgets are taken against the
register nearest the mean clock arrival of these wires, as sign-off takes
them. The driver of every net with over 1.2 ns of slew at ss, or over its
capacitance limit, becomes stronger (a buffer a buf_8, or a buf_16 if it is
one already; a logic cell the next size of its function of at least drive
4). Every endpoint within 0.03 ns of missing hold at any corner takes one
delay cell before its pin, chosen as in the repair stage but with 0.1 ns of
setup left: the cheapest that covers the miss with 0.04 ns to spare within
the endpoint's setup slack, or else the largest within it. An output port
within 0.1 ns of missing setup loses the plain buffers between the first
buffer of drive 8 or more on its worst path and its port buffer. The nets
of new and resized cells, and of removed buffers, lose their drawn wires
before each incremental global route ends, and the pass's detailed route
draws them again. An SRAM output over its
capacitance limit drives its net through a buf_4 at the pin. Only the new
and resized cells move in legalization. After the first pass every trunk
net gets its met4 and met5 guides again, because the incremental global
routes of the repair stages take a trunk net that ends on a gate as a
signal and give it guides on met1 to met4. The trunk nets are then routed
alone on met3 to met5 in a session of their own, their wires are copied
into the stage's database, and the block's other nets are routed around
them from their guides, with three antenna rounds. The detailed router
cannot keep the trunks to met4 and met5 alone, because the via stack at a
trunk cell's pin must then meet a free met4 track. A second pass repairs on
the new wires, the router routes what it changed in the same session, and
up to nine antenna rounds follow.

10. Synchronization state machines
==================================

The bit or secondary-code synchronization of a channel passes through three
states, held in ``sync_lock`` and ``sym_run`` of beat 3.

===============  ========================  ==================================
State            Leaves when               Next state
===============  ========================  ==================================
searching        correlation or histogram  aligning, ``sync_lock`` set
                 peak reaches its
                 threshold
aligning         a dump at code phase 0,   running, ``sym_run`` set, the dump
                 or at the edge bin        is the first of a symbol
running          never, until the context  --
                 is cleared
===============  ========================  ==================================

The frame-sync state machine is given in section 5.7. The context is
cleared by a start dump, by enabling the channel and by ``rst_n``.

11. Timing budgets
==================

11.1 Core clock
---------------

The period is 12.219 ns, with 0.37 ns setup uncertainty and 5% derating of
cells and nets, and 10% on the SRAM macros, which have only a typical view.
At the slow corner a full adder or a four-input multiplexer takes about
1.2 ns, so each pipeline stage holds at most about 8 ns of logic, one adder
tree or two to three comparator levels.

Synthesis maps each unit as a module of its own, and ABC recovers area on
every path of a module up to that module's deepest path. In the symbol
unit that path is the nibble products (about 10 ns at ss_100C_1v60 before
placement), so the 39-bit symbol accumulator was mapped to the same depth
and missed setup after routing. The accumulator's adder is therefore mapped
as a module of its own and flattened back after mapping: its path at ss
before placement is 5.8 ns, against 9.9 ns when mapped with the unit.

The context and deinterleaver reads capture the macro's data at the rising
edge after the falling edge that launches it, with no logic before the
flop, so each read path has half a period less the macro's access time.
Macro timing figures rest on the typical-only model and are estimates.

11.2 Ports
----------

Port budgets count from the mean clock arrival at the registers, so the
clock tree's insertion delay is not charged to them.

==================  ==========  ==================  =========================
Interface           External    Internal budget     Structure
==================  ==========  ==================  =========================
dump inputs         4.9 ns      6.9 ns              channel decode and queue
                                                    write enable, then flops
``dump_ready``      5.5 ns      6.3 ns              flop to port
``sym_*`` outputs   5.5 ns      6.3 ns              skid-buffer flops to port
``sym_ready``       6.1 ns      5.7 ns              skid-buffer enables only
``dec_*`` inputs    6.1 ns      5.7 ns              port flops
``dec_ready``       5.5 ns      6.3 ns              flop to port
AHB inputs          10.0 ns     9.6 ns              decode into flops
AHB outputs         9.0 ns      10.6 ns             flops to port
==================  ==========  ==================  =========================

11.3 Crossings
--------------

Every crossing between ``clk`` and ``hclk`` is a synchronizer input or held
data of the handshake. Each is bounded by a maximum delay of one ``clk``
period, without clock latency, and has no hold check. The held words are
stable for at least two periods of the receiving clock before they are
used, so the bound leaves more than one period of margin.

12. Floorplan
=============

The outline is a 1.5:1 rectangle whose core gives 46% utilization, counted
as standard cells and macros over the core area on the synthesized netlist.
The eight macros take 1.901 mm2 (four of 479.78 x 397.5 um and four of
683.1 x 416.54 um). The outline was fixed at RTL freeze from the
synthesized cell area (section 13).

The data flows west to east. The macros stand in two rows along the north
and south edges, lane 0's context macros and banks 0 and 1 in the north row,
lane 1's and banks 2 and 3 in the south row. Every macro is turned by 90
degrees, so its met4 data pins lie on vertical edges. Each macro's x
position keeps its used met4 pins furthest from the reserved met4 tracks
among the positions that meet the edge-track rule below. Met4 tracks lie at
x = 0.46 + 0.92 i um, and the tracks with i mod 5 = 0 are reserved for the
chip. In R0 no x position keeps all met4 pins of either macro off the
reserved tracks.

The x position of each macro also sets the met4 track just outside each
vertical edge. That track either lies over the edge's pins, with its centre
at most 0.10 um outside the edge, so that a 0.3 um wire on it overlaps a pin
by at least 0.05 um, or lies at least 0.45 um outside, so that such a wire
keeps the 0.3 um met4 spacing to the pins. A track 0.43 um outside the
context macros' west edges gave met4 spacing faults at their pins in the
routed layouts of runs route_05 and signoff_04. The floorplan check holds
every used met4 edge pin to this rule.

Each macro has used pins on all four edges. The read end, with ``csb1``
and three of the eight (context) or five of the nine (bank) ``addr1`` bits,
faces the central band, where the lane logic stands, because read data
follows the falling edge and has half a cycle. The read data (``dout1``),
``clk1`` and one (context) or two (bank) ``addr1`` bits lie on the side
that faces the channel between the two macros of a pair, which opens onto
the central band. The write data, ``wmask0``, the remaining ``addr1`` bits
and, on the context macros, ``clk0`` face the outer channel or the gap. The
write end, with seven ``addr0`` bits, ``csb0``, ``web0`` and, on the banks,
``clk0``, faces a routing band along the core's north or south edge. The bands hold no rows, so no
cell, rail or strap lies in the way of those pins. The table gives the
channels and the pins that face them, counted from the placed floorplan.
Vertical channels count met2 tracks at 0.46 um and met4 tracks at 0.92 um
less the reserved fifth, and the bands count met3 tracks at 0.68 um.

=========================  ============  ==========  ==========================
Channel                    Width (um)    Tracks      Pins facing it (largest)
=========================  ============  ==========  ==========================
West and east edge         114 to 115    345 to 348  41 (write data)
Inside a pair              140 to 141    425 to 427  33 and 34 (read data)
Gap                        766           2,331       41 (write data)
Routing band, south        32.11         47          9 (write controls)
Routing band, north        33.47         49          9 (write controls)
=========================  ============  ==========  ==========================

Global routing uses routing cells of 6.9 um from the origin. A macro end
that lies on a routing cell edge puts the pins along it into a routing cell
that the macro covers whole, which has no routing capacity. Every end that
faces up therefore stands at least 1.3 um past a routing cell edge (the
north row's outer ends, the banks' inner ends in the south row), so that its
pins share a routing cell with the channel in front of them. The south row's
outer ends follow from the banks' height of 99 routing cells.

Four ``addr1`` pins of each context macro, and two of each bank, stand
0.68 um apart on a long edge and leave it through a column of via3 to met3
in the space between the edge and the next reserved track (1.02 um at the
context macros' west edges, 1.68 um at their east edges, 0.69 um at banks
0 and 2 and 1.37 um at banks 1 and 3). Each row
therefore moves up by the least step that puts these pins on met3 tracks
(y = 0.34 + 0.68 i um): 0.19 um for the north row and 0.29 um for the south
row. The north row's outer ends then stand 1.49 um past a routing cell edge,
the south banks' inner ends 1.59 um and the south context macros' inner ends
5.27 um. The rows are cut around
each macro out to the first routing cell edge at least 2 um away, so that no
routing cell that a macro enters also holds cells. Every channel count above
is at least twice the pins facing it, which the floorplan script checks.

The central band holds, west to east, the dump queue and dispatcher, the
lanes beside their macros, the configuration table, the deinterleaver, and
the output and CRC logic. The AHB slave sits in a gap of the north row under
its pins, and the clock enters in the matching gap of the south row. The
root clock gates stand at the centre of the band.

Pins use met3 on the west and east edges and met2 on the north and south
edges. Signals route on met1 to met4. The grid uses met1 rails, met4
vertical straps between reserved tracks and met5 horizontal straps, one
pair of which lies on the supply bars along the macros' outer ends, and is
fed only at the block boundary. Every cell with five or more signal pins
gets one site of placement padding on each side.

13. Size
========

The first synthesis of the full RTL, with the flow's own synthesis script
(enable clock gates inserted, sky130hd at the slow corner), gave these
counts for each permitted value of ``LANES``.

=========  ===========  ======  ========================================
``LANES``  Cells        Macros  Standard-cell and macro area (mm2)
=========  ===========  ======  ========================================
1          41,993       6       2.043
2          60,367       8       2.574
3          83,027       10      3.121
=========  ===========  ======  ========================================

``LANES`` is set to 2. It is the only value that gives the eight macros of
the requirements. One lane would come nearer 37,000 cells but leaves two of
the eight macros out, and three lanes exceed both figures. The planned size
is therefore corrected to about 60,000 cells at synthesis. A lane takes about
18,000 cells, against the 8,000 first estimated, because its secondary
correlator evaluates all 25 rotations in parallel and its multipliers,
accumulator and argmax trees are pipelined over several stages to fit the
slow corner. The
configuration table takes about 9,000 cells, most of them its 3,700 flops
and the read multiplexers of its four read ports. The design is neither
padded nor cut to reach the planned figure.

The outline was fixed at RTL freeze (commit c26785d), from the synthesized
netlist of that RTL. Its standard cells take 675,221 um2 and the macros
1,901,004 um2, which is 46.01% of the core. This table gives the outline.

=========  ============================  ==============
Outline    Size (um)                     Area (um2)
=========  ============================  ==============
Die        2,925.36 x 1,950.24           5,705,154
Core       2,903.52 x 1,928.48           5,599,380
=========  ============================  ==============

The core is inset 11.04 um from the die in x and 10.88 um in y. The
synthesized netlist has 60,397 instances, the eight macros among them.
