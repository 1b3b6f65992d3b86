.. ============================================================================
.. interface.rst : Guarana-NSD ports and registers
.. ============================================================================

===================================
Guarana-NSD interface specification
===================================

1. Overview
===========

Guarana-NSD has a dump input on the west edge, soft-symbol output and
decoded-bit return on the east edge, and AHB-Lite with an interrupt on the
north edge. Clocks, resets and scan enter on the south edge, except
``hclk`` and ``hresetn``, which enter on the north edge. The protocols
are given in the design specification, section 3.

2. Ports
========

Delays are relative to the mean clock arrival at the block's registers.
Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs see 10 fF.

2.1 Core clock interfaces
-------------------------

These ports are timed on ``clk``.

=====================  ====  =====  ==========  ========  ============================
Port                   Dir   Edge   Input (ns)  Output    Function
=====================  ====  =====  ==========  ========  ============================
``dump_valid``         in    west   4.9                   dump offered
``dump_ready``         out   west               5.5       dump can be taken
``dump_data[71:0]``    in    west   4.9                   dump word
``sym_valid``          out   east               5.5       soft symbols offered
``sym_ready``          in    east   6.1                   decoder takes symbols
``sym_data[7:0]``      out   east               5.5       two soft symbols
``sym_channel[4:0]``   out   east               5.5       channel of the page
``sym_first``          out   east               5.5       first transfer of a page
``sym_last``           out   east               5.5       last transfer of a page
``dec_valid``          in    east   6.1                   decoded bit offered
``dec_ready``          out   east               5.5       decoded bit can be taken
``dec_bit``            in    east   6.1                   decoded bit
``dec_channel[4:0]``   in    east   6.1                   channel of the bit
``dec_last``           in    east   6.1                   last bit of a page
=====================  ====  =====  ==========  ========  ============================

2.2 AHB clock interfaces
------------------------

These ports are timed on ``hclk``.

=====================  ====  =====  ==========  ========  ============================
Port                   Dir   Edge   Input (ns)  Output    Function
=====================  ====  =====  ==========  ========  ============================
``ahb_hsel``           in    north  10.0                  slave select
``ahb_haddr[11:0]``    in    north  10.0                  byte address
``ahb_htrans[1:0]``    in    north  10.0                  transfer type
``ahb_hwrite``         in    north  10.0                  write
``ahb_hsize[2:0]``     in    north  10.0                  transfer size
``ahb_hburst[2:0]``    in    north  10.0                  burst type, ignored
``ahb_hprot[3:0]``     in    north  10.0                  protection, ignored
``ahb_hwdata[31:0]``   in    north  10.0                  write data
``ahb_hready``         in    north  10.0                  previous transfer done
``ahb_hrdata[31:0]``   out   north              9.0       read data
``ahb_hreadyout``      out   north              9.0       transfer done
``ahb_hresp``          out   north              9.0       ERROR response
``irq``                out   north              9.0       interrupt, active high
=====================  ====  =====  ==========  ========  ============================

2.3 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in this table.

=====================  ====  =====  ====================================
Port                   Dir   Edge   Function
=====================  ====  =====  ====================================
``clk``                in    south  core clock, 81.84 MHz
``rst_n``              in    south  core reset, asynchronous, active low
``hclk``               in    north  AHB clock, 50 MHz
``hresetn``            in    north  AHB reset, active low
``scan_en``            in    south  scan shift enable
``test_mode``          in    south  test mode
``scan_in[7:0]``       in    south  scan chain inputs
``scan_out[7:0]``      out   south  scan chain outputs
=====================  ====  =====  ====================================

In the RTL ``scan_out`` is driven low. Scan insertion connects the chains.

3. AHB-Lite behaviour
=====================

A transfer is taken where ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. IDLE and BUSY transfers get a zero-wait OKAY response. Each taken
transfer inserts wait states until the core has acknowledged it through the
handshake. The request crosses two ``clk`` edges, the core answers in the
next cycle, and the acknowledge takes two ``hclk`` edges to synchronize. A
transfer that follows at once also waits until the previous acknowledge has
been seen low. Bursts are served as single transfers.

Sizes of byte, halfword and word are supported. A halfword must be aligned
to two bytes and a word to four. A larger size or a misaligned address gets
an ERROR response and no effect. A write updates only the bytes that it
addresses, and a read returns the whole word. For a write-one-to-clear
register only the ones in the addressed bytes clear.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low
and ``ahb_hresp`` high and the second with both high. ERROR is given for
the following cases:

- an unsupported size or a misaligned address,
- a write to a configuration register of an enabled channel,
- any access while the core domain is in reset (design specification,
  section 2.2).

Unmapped addresses read as zero and ignore writes, with an OKAY response.

4. Register map
===============

4.1 Global registers
--------------------

The global registers are listed in this table.

=======  ================  ======  =========================================
Offset   Name              Access  Function
=======  ================  ======  =========================================
0x000    ``ID``            RO      0x4E53 in bits 31:16, version 0x01 in
                                   15:8, ``LANES`` in 7:0
0x004    ``CHAN_ENABLE``   RW      bit c enables channel c, reset 0
0x008    ``IRQ_STATUS``    W1C     interrupt events, see 4.2
0x00C    ``IRQ_ENABLE``    RW      interrupt enables, same bits, reset 0
0x010    ``OVERRUN``       W1C     bit c: channel c had a page overrun
0x014    ``FRAME_LOCK``    RO      bit c: channel c has frame lock
0x018    ``SYNC_LOCK``     RO      bit c: channel c has symbol sync
=======  ================  ======  =========================================

4.2 Interrupt bits
------------------

``IRQ_STATUS`` and ``IRQ_ENABLE`` share the bit assignment in this table.

========  ============  ===================================================
Bit       Name          Event
========  ============  ===================================================
0         ``OVERRUN``   a page of any channel was dropped as an overrun
1         ``CONFIRM``   a channel gained frame lock
2         ``REJECT``    a CRC word of any channel was rejected
========  ============  ===================================================

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, after two to three ``hclk`` cycles of synchronization.

4.3 Channel registers
---------------------

Channel c has six registers at ``0x100 + 0x20 c``. All are readable.
Registers +0x00 to +0x10 are writable only while the channel is disabled.
Their fields are given in this table.

=======  ================  ======================================================
Offset   Name              Fields
=======  ================  ======================================================
+0x00    ``CFG_SYNC``      0 ``PILOT``, 5:1 ``DUMPS_PER_SYMBOL``,
                           11:6 ``SOFT_SHIFT``, 16:12 ``SEC_LENGTH``,
                           21:17 ``SEC_THRESHOLD``, 27:22 ``HIST_THRESHOLD``
+0x04    ``SEC_CODE``      24:0 secondary code, chip i in bit i
+0x08    ``PREAMBLE``      15:0 ``PRE_PATTERN``, 20:16 ``PRE_LENGTH``,
                           28:21 ``PRE_THRESHOLD``
+0x0C    ``PAGE``          3:0 ``ROWS``, 10:4 ``COLUMNS``
+0x10    ``CRC``           0 ``TWO_PAGES``, 7:1 ``FIRST_BITS``,
                           14:8 ``SECOND_BITS``, 21:15 ``MARK_POS``,
                           22 ``MARK_VALUE``, 23 ``MARK_CHECK``
+0x14    ``STATUS``        RO: 0 enable, 1 sync lock, 3:2 frame state,
                           4 frame lock, 5 overrun
=======  ================  ======================================================

Bits not listed read as zero and ignore writes. Every field resets to zero.
The supported ranges are ``DUMPS_PER_SYMBOL`` 1 to 20, ``SEC_LENGTH`` 0 to
25, ``PRE_LENGTH`` 1 to 16, ``ROWS`` 2, 4, 6 or 8, and ``COLUMNS`` 1 to
64. Other values are stored as written, and the channel's behaviour with
them is not specified.

5. Where requests meet
======================

The outcome, or that the order is free, is given in this table for every
case where two requests can meet on one address or resource.

+-----------------------------------------------+---------------------------------------------+
| Case                                          | Outcome                                     |
+===============================================+=============================================+
| Configuration write to an enabled channel     | ERROR response, nothing written             |
+-----------------------------------------------+---------------------------------------------+
| Write of ``CHAN_ENABLE`` that disables a      | The slot in flight completes with the       |
| channel during its slot                       | configuration copied at its start. Later    |
|                                               | dumps of the channel are dropped at the     |
|                                               | queue head                                  |
+-----------------------------------------------+---------------------------------------------+
| Write-one-to-clear meeting a new event on     | The event wins, the bit stays set           |
| the same bit in the same cycle                |                                             |
+-----------------------------------------------+---------------------------------------------+
| Write of ``IRQ_ENABLE`` with a pending event  | ``irq`` follows the new enables             |
+-----------------------------------------------+---------------------------------------------+
| Start dump while a page of the channel is     | The page being read is sent out whole. Its  |
| read out                                      | decoded bits are ignored as stale           |
+-----------------------------------------------+---------------------------------------------+
| Start dump while a page of the channel is     | The page is abandoned, its buffer is reused |
| being written                                 | by the channel's next page                  |
+-----------------------------------------------+---------------------------------------------+
| Page write reaching a page still being read   | Overrun: status and event set, the whole    |
|                                               | page is dropped, the page being read is     |
|                                               | unaffected                                  |
+-----------------------------------------------+---------------------------------------------+
| Both lanes writing the deinterleaver in one   | Different banks: both in the same cycle.    |
| cycle                                         | The same bank: the lower lane first, the    |
|                                               | other in the next cycle. Both complete      |
+-----------------------------------------------+---------------------------------------------+
| Verdict flag set in the cycle the lane clears | The new flag wins and is read at the        |
| it                                            | channel's next slot                         |
+-----------------------------------------------+---------------------------------------------+
| Confirm and reject both pending at slot start | Reject wins                                 |
+-----------------------------------------------+---------------------------------------------+
| Flush request and a page completion of the    | The completion is counted first, so that    |
| same channel in one cycle                     | page is marked stale                        |
+-----------------------------------------------+---------------------------------------------+
| ``dec_last`` of a channel with no page        | The page's bits are checked as usual and    |
| outstanding                                   | the count stays at zero                     |
+-----------------------------------------------+---------------------------------------------+
| AHB access during a core reset                | ERROR response without waiting, from the    |
|                                               | second or third ``hclk`` edge after         |
|                                               | ``rst_n`` falls until the second or third   |
|                                               | after it rises                              |
+-----------------------------------------------+---------------------------------------------+
| ``rst_n`` during an access in flight          | OKAY or ERROR. The reset clears whatever    |
|                                               | the access wrote                            |
+-----------------------------------------------+---------------------------------------------+
| ``CHAN_ENABLE`` write and a dump of the       | The enable of the cycle in which the dump   |
| channel at the queue head                     | leaves the queue head decides. The write    |
|                                               | takes effect before its transfer completes  |
+-----------------------------------------------+---------------------------------------------+
| ``hresetn`` during an access in flight        | The access is abandoned. A write either     |
|                                               | takes effect whole or not at all. The next  |
|                                               | access waits until the acknowledge of the   |
|                                               | abandoned one has fallen                    |
+-----------------------------------------------+---------------------------------------------+
| Sub-word write                                | Only the addressed bytes change             |
+-----------------------------------------------+---------------------------------------------+
| Dump for a disabled channel                   | Taken and dropped                           |
+-----------------------------------------------+---------------------------------------------+
