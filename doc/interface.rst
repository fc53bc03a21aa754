..
   ----------------------------------------------------------------------------
   interface.rst : pins, protocols and registers of Enkhuizen-JFE
   ----------------------------------------------------------------------------

==========================================
Enkhuizen-JFE interface specification
==========================================

1 Pins
======

1.1 Signal pins
---------------

Enkhuizen-JFE has 50 signal pads and 22 supply pads. The signal pins are given
in the following table. Every functional output and output enable comes from
a register beside its pad, followed only by the test-mode and reset gating of
section 1.4. The exception is ``sram_clk``, which is ``clk`` passed straight
from its input pad to its output pad.

====================  ==========================  ======  =====  ==============================================
Pin                   Pad cell                    Side    Dir    Function
====================  ==========================  ======  =====  ==============================================
``clk``               ``sg13g2_IOPadIn``          South   In     Core clock, 100 MHz
``rst_n``             ``sg13g2_IOPadIn``          North   In     Core reset, active low
``ring_clk``          ``sg13g2_IOPadIn``          North   In     Ring clock, 10 MHz, asynchronous to ``clk``
``ring_rst_n``        ``sg13g2_IOPadIn``          North   In     Ring reset, active low
``ring_rx_data``      ``sg13g2_IOPadIn``          North   In     Ring request data, sampled on the rising edge
                                                                 of ``ring_clk``
``ring_rx_sync``      ``sg13g2_IOPadIn``          North   In     High with the first bit of each request frame
``ring_tx_data``      ``sg13g2_IOPadOut4mA``      North   Out    Ring response data, changes after the rising
                                                                 edge of ``ring_clk``, 0 when idle
``ring_tx_sync``      ``sg13g2_IOPadOut4mA``      North   Out    High with the first bit of each response frame
``test_clk``          ``sg13g2_IOPadIn``          North   In     Scan clock, 25 MHz
``test_mode``         ``sg13g2_IOPadIn``          North   In     1 in ``shift`` and ``capture``
``scan_en``           ``sg13g2_IOPadIn``          North   In     1 in ``shift``
``sram_clk``          ``sg13g2_IOPadOut16mA``     South   Out    Forwarded clock, ``clk`` taken ahead of the
                                                                 clock tree
``sram_ce_n``         ``sg13g2_IOPadOut16mA``     South   Out    External SRAM chip enable, active low
``sram_we_n``         ``sg13g2_IOPadOut16mA``     South   Out    External SRAM write enable, active low
``sram_oe_n``         ``sg13g2_IOPadOut16mA``     South   Out    External SRAM output enable, active low
``sram_bw_n[1:0]``    ``sg13g2_IOPadOut16mA``     South   Out    Byte write enables, bit 0 for ``sram_dq[7:0]``
``sram_addr[4:0]``    ``sg13g2_IOPadOut16mA``     West    Out    Half-word address, bits 4 to 0
``sram_addr[9:5]``    ``sg13g2_IOPadOut16mA``     East    Out    Half-word address, bits 9 to 5
``sram_addr[16:10]``  ``sg13g2_IOPadOut16mA``     South   Out    Half-word address, bits 16 to 10
``sram_dq[7:0]``      ``sg13g2_IOPadInOut16mA``   West    InOut  Data, lower byte
``sram_dq[15:8]``     ``sg13g2_IOPadInOut16mA``   East    InOut  Data, upper byte
====================  ==========================  ======  =====  ==============================================

1.2 Pins by mode
----------------

The behaviour of the pins in each mode is given in the following table.
``test_mode`` must be static in every mode. In ``shift`` and ``capture`` the
tester holds ``clk`` and ``ring_clk`` low.

===========================================  ===========================  ==================================
Pin                                          ``func`` and ``bist``        ``shift`` and ``capture``
===========================================  ===========================  ==================================
``clk``                                      Core clock                   Held low
``test_clk``                                 Held low                     Clock of every register
``ring_clk``                                 Ring clock                   Held low, ring registers on
                                                                          ``test_clk``
``rst_n``, ``ring_rst_n``                    Synchronized resets          Reset the domain directly
                                                                          (synchronizers bypassed)
``sram_dq[7:0]``                             Data                         Scan-in of chains 0 to 7, output
                                                                          enable forced off
``sram_dq[15:8]``                            Data                         Inputs, output enable forced off
``sram_addr[7:0]``                           Address                      Scan-out of chains 0 to 7
``sram_addr[16:8]``                          Address                      Address register, not used
``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``  External SRAM controls       Held high
``sram_bw_n[1:0]``                           Byte write enables           Register value, not used
``sram_clk``                                 ``clk``                      Low (``clk`` is held low)
``ring_tx_data``, ``ring_tx_sync``           Ring responses               Ring register values
===========================================  ===========================  ==================================

A core reset releases the data bus and raises ``sram_ce_n``, ``sram_we_n``
and ``sram_oe_n`` together, on the rising edge of ``clk`` on which the reset
asserts (section 7), because the data drivers come from pad registers like
the strobes. A write cycle on the pins at that edge is therefore sampled by
the SRAM with its data, and no write cycle reaches the SRAM without its
data. From power-up until the core reset first asserts, these pins are
unknown.

In ``capture`` every register and every macro runs on ``test_clk``, the ring
node included, so the chip also works over the ring at the test clock, with
frames sampled on its rising edge. Both sides of the ring crossing then run
on one clock, and a READ response can start later than the bound of section
2.2 (10 cycles of ``test_clk`` in the testbench's ``shift`` run).

1.3 Supply pins
---------------

The supply pads are given in the following table. Each core supply pair sits
in the middle of its side.

======  =======================  =========================
Side    Core supply              I/O supply
======  =======================  =========================
North   1 ``sg13g2_IOPadVdd``,   1 ``sg13g2_IOPadIOVdd``,
        1 ``sg13g2_IOPadVss``    1 ``sg13g2_IOPadIOVss``
South   1 ``sg13g2_IOPadVdd``,   2 ``sg13g2_IOPadIOVdd``,
        1 ``sg13g2_IOPadVss``    2 ``sg13g2_IOPadIOVss``
West    1 ``sg13g2_IOPadVdd``,   2 ``sg13g2_IOPadIOVdd``,
        1 ``sg13g2_IOPadVss``    2 ``sg13g2_IOPadIOVss``
East    1 ``sg13g2_IOPadVdd``,   2 ``sg13g2_IOPadIOVdd``,
        1 ``sg13g2_IOPadVss``    2 ``sg13g2_IOPadIOVss``
======  =======================  =========================

1.4 Test-mode rules
-------------------

The rules in the following table hold whenever ``test_mode`` is 1.

====  ========================================================================
Rule  Statement
====  ========================================================================
T1    Every ``sram_dq`` output enable is off, so the scan-in pads never drive.
T2    ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` are 1 after their
      registers, so the external SRAM never drives the bus.
T3    ``sram_addr[k]`` carries the scan-out of chain ``k`` for ``k`` = 0 to 7.
T4    Each reset pin resets its domain directly, and no shifted value in a
      synchronizer resets a domain.
T5    The macro clock is stopped while ``scan_en`` is 1.
T6    ``scan_en`` changes only between 15 ns and 23 ns after a rising edge of
      ``test_clk`` at its pin.
T7    ``test_mode`` is set before the first ``test_clk`` edge and held for the
      whole test.
====  ========================================================================

2 Configuration ring
====================

2.1 Frames
----------

The chip is the only node on the ring, so every request frame is for it and
nothing is forwarded. Bits are sampled on the rising edge of ``ring_clk``,
most significant bit first. A request frame starts in the cycle in which
``ring_rx_sync`` is 1, and that cycle carries the frame's first bit. The
request frames are given in the following table.

==========  ==============  ===========================================  ======
Command     Name            Fields after the command byte                Bits
==========  ==============  ===========================================  ======
0x01        WRITE           ``addr[31:0]``, ``data[31:0]``               72
0x02        READ            ``addr[31:0]``                               40
0x03        WRITE_NEXT      ``data[31:0]``, written at the last WRITE    40
                            or WRITE_NEXT address plus 4
0x04        STATUS          none                                         8
==========  ==============  ===========================================  ======

The bit positions of a WRITE frame are given in the following table. The other
frames end after their last field.

===========  ========================================
Ring cycle   Bit
===========  ========================================
0            ``cmd[7]``, with ``ring_rx_sync`` = 1
1 to 7       ``cmd[6]`` to ``cmd[0]``
8 to 39      ``addr[31]`` to ``addr[0]``
40 to 71     ``data[31]`` to ``data[0]``
===========  ========================================

Writes are posted and get no response. READ and STATUS each get one response
frame of 40 bits on ``ring_tx_data``, with ``ring_tx_sync`` = 1 during its
first bit. The response is ``status[7:0]`` followed by ``data[31:0]``, most
significant bit first. ``ring_tx_data`` is 0 when no response is sent. The
status byte is given in the following table.

=====  ================  ===================================================
Bit    Name              Meaning
=====  ================  ===================================================
0      ``ok``            The access was done. For a READ, ``data`` holds the
                         word read. Always set in a STATUS response.
1      ``dropped``       The READ was not done, because the core was not
                         ready or its reset asserted during the transfer.
                         ``data`` is 0.
2      ``overrun``       The overrun sticky bit (see below)
3      ``bad_command``   The bad command sticky bit (see below)
7:4                      0
=====  ================  ===================================================

The data word of a STATUS response is given in the following table. The ring
node keeps three sticky bits, for a dropped transfer, an overrun and a bad
command. A STATUS request clears all three after its response has been
formed.

======  =====================  =============================================
Bit     Name                   Meaning
======  =====================  =============================================
0       ``core_ready``         The core domain is out of reset, as seen
                               through the synchronizer
1       ``dropped``            A transfer has been dropped since the last
                               STATUS
2       ``overrun``            A frame has been ignored as an overrun since
                               the last STATUS
31:3                           0
======  =====================  =============================================

The node also reports each overrun, dropped transfer and bad command to the
core, where it sets the matching bit of ``RING_STATUS``. The report is a
transfer of its own over the crossing (command 0x04 to the agent), sent when
no request frame is being received and no other transfer waits, so the bit
appears in ``RING_STATUS`` a few ring cycles after the event. A report cut off
by a core reset is sent again once the core is ready, so the event still
reaches ``RING_STATUS``.

2.2 Timing
----------

The response timing and the spacing of frames are given in the following
table, in cycles of ``ring_clk`` counted from the request's last bit.

==============================================  ==============================
Item                                            Cycles
==============================================  ==============================
STATUS response, first bit                      1
READ response, first bit (external SRAM         8 at most
included)
Next frame after a WRITE or WRITE_NEXT          4 or later
Next frame after a READ or STATUS               After the response's last bit
==============================================  ==============================

A READ response is sent once the access has been acknowledged across the
crossing, so its start varies with the two synchronizers and with the memory
stage's other traffic, up to the stated bound. Bits 1:0 of a ring address
are ignored.

2.3 Errors
----------

The outcome of each frame error is given in the following table.

===================================  ==========================================
Case                                 Outcome
===================================  ==========================================
A frame starts while the previous    Ignored entirely. The overrun sticky bit
one is still being received, while   is set, and ``RING_STATUS`` bit 0 is set
its transfer has not started, while  in the core.
a READ's transfer or response is
under way, or less than 4 cycles
after a write's last bit
Unknown command byte                 Reception stops after the command byte. No
                                     access and no response. The bad command
                                     sticky bit is set, and ``RING_STATUS`` bit
                                     2 is set in the core. The frame's
                                     remaining bits are ignored.
``ring_rx_sync`` = 1 in the middle   Counted as an overrun, the frame being
of a frame                           received continues.
A frame's transfer starts while the  The access is not done. A READ responds
node sees the core in reset          with ``dropped`` and data 0 (status byte
(section 2.4)                        0x02 when no sticky bit is set). A READ
                                     or a write sets the dropped sticky bit,
                                     and ``RING_STATUS`` bit 1 is set in the
                                     core once it is out of reset.
===================================  ==========================================

2.4 Crossing and reset collisions
---------------------------------

The ring node passes each access to the core domain with a four-phase
handshake. It raises ``req`` with the command fields, which stay stable while
``req`` is 1, and lowers it when it sees ``ack``. The ring agent raises
``ack`` when the access is done and lowers it when it sees ``req`` low. Every
level crosses through a two-flop synchronizer.

Each side has an ``alive`` register, 0 in reset, which the other side sees
through a synchronizer for both its assertion and its release. The node
raises its ``alive`` in the first ring cycle after its reset ends. The agent
raises its ``alive`` once its reset has ended and it sees the ring's
``alive`` as 1 and ``req`` as 0. It takes a request only while it sees the
ring's ``alive`` as 1, and only after it has seen ``req`` low since its
reset ended or since its last transfer, so a request that was raised before
a core reset is never taken as new. The node starts a transfer only when it
sees the core's ``alive`` as 1 and the previous handshake has returned to
zero.

The agent holds the word of a READ in a register of its own that has no
reset. The register is loaded on the clock edge that raises ``ack``, and it
keeps the word at least until the handshake has returned to zero, because
the agent's next access cannot complete before then. Neither reset clears
it, so a core reset that asserts after the access cannot change the word
while the node samples it under ``ack``. A READ response with ``ok`` set
therefore always carries the word read.

The phases of one transfer are given in the following table.

=====  ======================================================================
Phase  State
=====  ======================================================================
P1     The frame is being received
P2     The frame has been received and the transfer waits for the crossing
P3     ``req`` is 1 and the agent has not yet taken it
P4     The agent has taken the request and the memory access is in progress
P5     ``ack`` is 1 and the node has not yet seen it
P6     The node has seen ``ack`` and lowered ``req``, the handshake returns
       to zero
P7     The READ response is being sent
=====  ======================================================================

A transfer starts after the frame's last bit, as soon as the previous
handshake has returned to zero, and the node looks at the core's ``alive``
at that moment. It drops the transfer when it sees the core not ready, and
it serves the frame normally when it sees the core ready again, so a core
reset in P1 or P2 that ends early enough leaves the frame unaffected. The
bound is given at the end of this section.

The outcome of a core reset (``rst_n``) in each phase is given in the
following table.

=====  ==================================  ==================================
Phase  Load (WRITE, WRITE_NEXT)            Read-back (READ)
=====  ==================================  ==================================
P1     Frame received. If the core is      If the core is seen not ready when
       seen not ready when the transfer    the transfer starts, response with
       starts, the write is not done,      ``dropped`` and data 0 and dropped
       the dropped sticky is set and       sticky set. Otherwise served
       ``RING_STATUS`` bit 1 is set after  normally.
       the core's reset ends. Otherwise
       done normally.
P2     As P1                               As P1
P3     ``req`` is lowered when the core    Response with ``dropped`` and data
       is seen not ready. Write not done.  0. Dropped sticky set.
       Dropped sticky set.
P4     The core reset asserts on a clock   Response with ``dropped`` and data
       edge, so a macro write or a byte    0. Dropped sticky set.
       or half external write is done
       completely or not at all. The
       external SRAM's data and controls
       leave the bus together on that
       edge. A word write to the
       external SRAM cut between its two
       transfers leaves the lower half
       written. Reported as dropped.
P5     Write done. Reported as done if     Response with ``ok`` and the word
       ``ack`` is seen before the core's   read if ``ack`` is seen first (the
       ``alive`` falls, else as dropped.   word is held through the reset),
                                           else with ``dropped`` and data 0.
P6     Done, not reported                  Response with the data
P7     Not applicable                      Response completes
=====  ==================================  ==================================

The outcome of a ring reset (``ring_rst_n``) in each phase is given in the
following table. The ring reset clears the node on a rising edge of
``ring_clk``, and ``ring_tx_data`` and ``ring_tx_sync`` are 0 from then on.
The node's ``req`` and ``alive`` fall together. The agent sees both through
synchronizers. An access that the agent has taken is always done completely
in the memory stage. When the agent sees the ring's ``alive`` fall before
that access is done, it does not raise ``ack`` and reports the access as
dropped in ``RING_STATUS`` bit 1 instead.

=====  ========================================  ========================================
Phase  Load (WRITE, WRITE_NEXT)                  Read-back (READ)
=====  ========================================  ========================================
P1     Frame lost, nothing done                  Frame lost, no response
P2     Transfer lost, nothing done               Transfer lost, no response
P3     Not done if the agent sees ``req`` fall   As for a load, no response
       first. Otherwise the agent takes it, the
       write is done completely and
       ``RING_STATUS`` bit 1 is set.
P4     The write is done completely.             The read is done, no response.
       ``RING_STATUS`` bit 1 is set if the       ``RING_STATUS`` bit 1 as for a load.
       ring's ``alive`` falls before the access
       is done.
P5     Done, the agent lowers ``ack`` when it    Done, no response
       sees ``req`` low
P6     Done                                      Done, no response
P7     Not applicable                            Response cut off. The host discards it.
=====  ========================================  ========================================

The host drives ``ring_rst_n`` itself, so it knows of every ring reset and
discards any response in progress when it resets the ring. A response cut
off in P7 must not be read as one, because the bits after its status byte
read 0 and can look like ``ok`` with data 0. The ring node's sticky bits
and any report not yet sent to the core are lost in a ring reset.

A frame that starts in the first ring cycle after either reset ends is served
normally when no transfer was in flight at the reset. The core's ``alive``
flag crosses into the ring domain within about four ring cycles after
``rst_n`` is released, before the last bit of the shortest frame that needs
the core, and a frame is served when its last bit comes at least 4 ring
cycles after that release. A transfer cut off by a core reset too short for
the ring node to see is still dropped and reported, because the agent
raises its ``alive`` only after it sees ``req`` low, and the node drops
``req`` when it sees the core not ready.

3 External SRAM port
====================

3.1 Protocol
------------

The port drives a synchronous flow-through SRAM of 128K x 16, which samples
its inputs on the rising edge of ``sram_clk``. ``sram_clk`` is ``clk``
forwarded from ahead of the clock tree. Every output comes from a register
beside its pad and changes after the rising edge of ``clk``. The data for a
read cycle's address is valid at the pins up to 5.0 ns after the rising edge
that ends that cycle, and the chip captures it at the following edge in
registers beside the ``sram_dq`` pads.

The pins of each transfer cycle are given in the following table.

==========  =============  =============  =============  ===============  ==================
Cycle       ``sram_ce_n``  ``sram_we_n``  ``sram_oe_n``  ``sram_bw_n``    ``sram_dq``
==========  =============  =============  =============  ===============  ==================
Idle        1              1              1              last value       Not driven
Read        0              1              0              see 3.2          Driven by the SRAM
                                                                          one cycle later
Write       0              0              1              see 3.2          Driven by the chip
==========  =============  =============  =============  ===============  ==================

``sram_addr[16:0]`` is the half-word address, byte address bits 17 to 1.
Bytes are little-endian, so byte address bit 0 = 0 is ``sram_dq[7:0]``.

3.2 Sizes and byte lanes
------------------------

The transfers of each access size are given in the following table.

===========  ===========  ========================  ===============  ======================
Access       Transfers    ``sram_addr``             ``sram_bw_n``    Data
===========  ===========  ========================  ===============  ======================
Byte store   1            byte address bits 17:1    ``10`` (bit 0 =  Byte in its lane
                                                    0) or ``01``
                                                    (bit 0 = 1)
Half store   1            byte address bits 17:1    ``00``           Half-word
Word store   2            even, then odd            ``00``, ``00``   Bits 15:0, then 31:16
Byte load    1            byte address bits 17:1    as byte store    Half-word, the memory
                                                                     stage selects the byte
Half load    1            byte address bits 17:1    ``00``           Half-word
Word load    2            even, then odd            ``00``, ``00``   Bits 15:0, then 31:16
===========  ===========  ========================  ===============  ======================

Misaligned halves and words are aligned down. A word access uses byte address
bits 17:2 with a last address bit of 0 and then 1.

3.3 Cycle tables
----------------

The following tables count cycles of ``clk`` from the cycle in which the
memory stage raises its request (cycle 0). The request is held until the port
reports it done. Pins show the value during the cycle.

The cycles of a half-word read are given in the following table.

=====  ==============================  ======================================
Cycle  Pins                            Inside
=====  ==============================  ======================================
0      Idle                            Request, pad registers loaded
1      Read, address A
2      Idle, SRAM drives data of A     Data of A captured at the end of the
                                       cycle
3      Idle                            Done, read data returned
=====  ==============================  ======================================

The cycles of a word read are given in the following table. The word's lower
half is at half-word address ``L`` and its upper half at ``L`` + 1.

=====  ====================================  ================================
Cycle  Pins                                  Inside
=====  ====================================  ================================
0      Idle                                  Request, lower transfer loaded
1      Read, address ``L``                   Upper transfer loaded
2      Read, address ``L`` + 1, SRAM drives  Lower half captured
       the lower half
3      Idle, SRAM drives the upper half      Lower half held, upper half
                                             captured
4      Idle                                  Done, read data returned
=====  ====================================  ================================

The cycles of writes are given in the following table.

=====  ==============================  ==============================  ==============================
Cycle  Byte or half write              Word write                      Inside
=====  ==============================  ==============================  ==============================
0      Idle                            Idle                            Request, first transfer loaded
1      Write                           Write, lower half               Done (the last transfer is in
                                                                       the pad registers)
2      Idle                            Write, upper half
=====  ==============================  ==============================  ==============================

The memory stage registers the port's done signal, so an access stays in MEM
until the cycle after it is done. The cycles in MEM are given in the
following table.

==================================  =============  ==========================
Access                              Done in cycle  Cycles in MEM
==================================  =============  ==========================
Byte, half-word or word store       1              3
Byte or half-word load              3              5
Word load                           4              6
==================================  =============  ==========================

The next access reaches the port at the earliest in the cycle after the
previous one left MEM, and its first transfer is on the pins one cycle later.

3.4 Read to write turnaround
----------------------------

The chip drives ``sram_dq`` only in write cycles. After a read, the next
transfer is on the pins at the earliest in cycle 6 of a half-word read's table
and in cycle 7 of a word read's, so at least four idle cycles separate the
last read cycle from a following write and the SRAM has stopped driving. After
a store, at least one idle cycle passes before the next transfer. A read may
follow a write directly in any case, because the SRAM drives data only in the
cycle after a read cycle. During idle cycles ``sram_addr``, ``sram_bw_n`` and
the undriven data outputs keep the last transfer's values.

4 Address map
=============

The native address map is given in the following table. The ring uses the
same map. Address bits 31:28 select a region, and bits 31:27 for the applet
store and the handler table. Inside a region the bits above its size are
ignored, so each region repeats through its decoded range. An address in no
region (bits 31:28 from 0x5 to 0xE) reads 0, and a write to it is ignored.

==================  ============  =======  ================================================
Region              Base          Size     Access
==================  ============  =======  ================================================
Native code         0x0000_0000   8 KB     ``u_native0`` 0x0000 to 0x0FFF, ``u_native1``
                                           0x1000 to 0x1FFF. Native loads and stores are
                                           allowed, and IF waits.
Data memory         0x1000_0000   8 KB     ``u_data0`` lower, ``u_data1`` upper 4 KB. Byte,
                                           half and word.
Java stack          0x2000_0000   2 KB     Slot ``s`` at 0x2000_0000 + 4 x ``s``, ``s`` = 0
                                           to 511. Word access only (see below).
Applet store        0x3000_0000   8 KB     Read only for native code (stores ignored).
                                           ``u_applet0`` even words, ``u_applet1`` odd
                                           words. The bytecode address is the byte offset.
Handler table       0x3800_0000   1 KB     Read only for native code. Entry ``i`` at
                                           0x3800_0000 + 4 x ``i``, bits 15:0 the handler's
                                           byte address, bits 31:16 read 0.
External SRAM       0x4000_0000   256 KB   Byte, half and word
Control registers   0xF000_0000   4 KB     Word, section 5
==================  ============  =======  ================================================

The Java stack region and the control registers are word-wide. A byte or
half-word access to them ignores its size and the low address bits. A load
returns the whole word, and a store writes the source register's whole 32-bit
value, as a word store does.

The ring can write every region, the applet store and the handler table
included. A ring access is always a word access, so a ring access to the
external SRAM takes two transfers.

5 Control registers
===================

5.1 Summary
-----------

The control registers are 32 bits wide, accessed as words at offsets from
0xF000_0000. The following table lists them. Unlisted offsets read 0 and
ignore writes. Every register except ``CHIP_ID`` takes its reset value when
the core is reset. ``CHIP_ID`` has no reset and always reads the value of its
release (section 5.7).

======  ======================  ======  ===========  ==================================
Offset  Name                    Access  Reset        Function
======  ======================  ======  ===========  ==================================
0x000   ``CORE_CTRL``           RW      0x0000_0000  Run, stop and resume
0x004   ``CORE_STATUS``         RO      0x0000_0000  Core state
0x008   ``BOOT_PC``             RW      0x0000_0000  Native start address
0x00C   ``RING_STATUS``         R/W1C   0x0000_0000  Ring events
0x010   ``JPC``                 RW      0x0000_0000  Java PC
0x014   ``JSP``                 RW      0x0000_0000  Java stack pointer
0x018   ``JLV``                 RW      0x0000_0000  Slot of local 0
0x01C   ``JAVA_ENTER``          WO      none         Enter Java mode
0x020   ``STACK_PUSH``          WO      none         Push
0x024   ``STACK_POP``           RO      none         Pop
0x028   ``STACK_TOP``           RW      none         Top slot
0x02C   ``TRAP_PC``             RO      0x0000_0000  Trapped bytecode address
0x030   ``TRAP_BYTES``          RO      0x0000_0000  Trapped bytes
0x034   ``TRAP_NEXT_PC``        RO      0x0000_0000  Address after the trapped bytecode
0x040   ``BIST_CTRL``           RW      0x0000_0000  BIST start
0x044   ``BIST_STATUS``         RO      0x0000_0000  BIST result
0x048   ``STOP_PC``             RO      0x0000_0000  Stop point
0x04C   ``CHIP_ID``             RO      none         Part number and revision,
                                                     0x4A46_0500 in release 2.1
0x080   ``CNT_CYCLES``          RO      0x0000_0000  Core cycles while running
0x084   ``CNT_UOPS``            RO      0x0000_0000  Micro-ops issued
0x088   ``CNT_ISSUE_CYCLES``    RO      0x0000_0000  Java issue cycles
0x08C   ``CNT_BYTECODES``       RO      0x0000_0000  Bytecodes issued
0x090   ``CNT_STACK_ENTRIES``   RO      0x0000_0000  Entries spilled and filled
0x094   ``CNT_STACK_STALLS``    RO      0x0000_0000  FD stall cycles of spill and fill
0x098   ``CNT_TRAPS``           RO      0x0000_0000  Traps taken
0x09C   ``TRAP_CYCLES``         RO      0x0000_0000  Cycles of the last trap
0x0A0   ``CNT_INSTRET``         RO      0x0000_0000  Native instructions retired
0x0FC   ``CNT_CLEAR``           WO      none         Clears every counter. Reads 0.
======  ======================  ======  ===========  ==================================

5.2 Core control and status
---------------------------

Every stop of the core is precise. It takes effect between two native
instructions or, in Java mode, between two bytecodes. Every instruction and
micro-op group before that boundary completes, and nothing after it leaves an
effect. The first instruction or bytecode after the boundary is the stop
point, which ``STOP_PC`` and ``CORE_STATUS`` record and from which a resume
restarts the core. The cycle-by-cycle definition in every pipeline state is
given in section 5.3 of the specification (``doc/plan.rst``).

The fields of ``CORE_CTRL`` (0x000) are given in the following table.

=====  ======  ======  ================================================================
Bit    Name    Reset   Function
=====  ======  ======  ================================================================
0      RUN     0       Reads 1 while the core runs, including while a stop drains. A
                       ring write with RUN = 1 and RESUME = 0 while the core is stopped
                       starts it in native mode at ``BOOT_PC``. A ring write with RUN =
                       1 while the core runs has no effect. A ring write of 0 while it
                       runs requests a stop (see below). A native store of 0 stops the
                       core when it leaves MEM and flushes the younger instructions. A
                       native write of 1 has no effect.
1      RESUME  0       A ring write with RUN = 1 and RESUME = 1 while the core is
                       stopped and ``CORE_STATUS`` bit 5 is set restarts the core at the
                       stop point, in the recorded mode. With bit 5 clear the write has
                       no effect. Reads 0. Ignored in every other write.
31:2           0       Read 0, writes ignored
=====  ======  ======  ================================================================

A ring write of 0 to RUN does not flush. When it leaves MEM it sets the stop
request (``CORE_STATUS`` bit 4), and the write is acknowledged at once like
any other. While the request is set, FD issues no new group and raises no
trap, though it completes a stack bytecode that it has started, and a native
instruction in ID is held out of EX. Everything older drains through EX, MEM
and WB, a trap entry in progress included. The stop takes effect at most
2 x ``STACK_CACHE_DEPTH`` + 15 core cycles after the write leaves MEM (45 at
the default depth of 15). RUN and bit 4 then clear, bits 2 and 5 are set,
and ``STOP_PC`` and bit 6 hold the stop point. Java mode ends one cycle
later, and FD issues nothing in that cycle because it issues only while RUN
is set.

A native store of 0 to RUN and ``ebreak`` are the program's own stop. The
stop point is the instruction after the store or ``ebreak``, in native
mode, so a resume continues after it. When the program's stop completes
while a ring stop drains, it ends the drain and its own stop point holds. A
ring write of 0 to RUN that finds the core stopped has no effect.

A resume in native mode starts native fetch at ``STOP_PC``, and the first
instruction is in ID in the second cycle after the write leaves MEM. A
resume in Java mode enters Java mode in the next cycle as a ``JAVA_ENTER``
of ``STOP_PC`` does, and ``JPC`` takes ``STOP_PC``. A start or a resume
clears bits 2, 3 and 5, so a second resume without a stop in between has no
effect.

A run that the ring stops and resumes any number of times, at any cycles,
ends with the same memory contents, register file, Java state and external
SRAM traffic, in the same order, as the run without a stop, provided the
host only reads between a stop and its resume and does not read
``STACK_POP`` or the external SRAM. Only ``CNT_CYCLES``, ``CNT_UOPS``,
``CNT_ISSUE_CYCLES``, ``CNT_STACK_ENTRIES`` and ``CNT_STACK_STALLS`` may
then differ (section 5.6).

The fields of ``CORE_STATUS`` (0x004) are given in the following table.

=====  ============  ======  ============================================================
Bit    Name          Reset   Function
=====  ============  ======  ============================================================
0      running       0       The core is running, including while a stop drains
1      java_mode     0       The core is in Java mode
2      halted        0       The core has stopped after a run, by a program or the ring.
                             Cleared by a start or a resume.
3      ebreak        0       The core stopped on ``ebreak``. Cleared by a start or a
                             resume.
4      stopping      0       A ring stop is requested and has not yet taken effect
5      stop_valid    0       ``STOP_PC`` and bit 6 hold a stop point that a resume can
                             use. Set by every stop, cleared by a start, a resume, a
                             BIST start and the core reset.
6      stop_java     0       The stop point is a Java PC (1) or a native PC (0). Valid
                             while bit 5 is set, unchanged by a start or a resume.
31:7                 0       Read 0
=====  ============  ======  ============================================================

``STOP_PC`` (0x048) is read only and resets to 0. The ring stop and the
program's stop load it as the following table gives, and nothing else
changes it.

=========================================  ===================================================
Stop                                       ``STOP_PC``
=========================================  ===================================================
Ring stop in Java mode                     Address of the first bytecode not executed (bits
                                           12:0, bits 31:13 read 0)
Ring stop in native mode                   Address of the first native instruction not
                                           executed (32 bits, as the PC holds it)
Ring stop during a trap entry              Address of the handler's first instruction, native
Native store of 0 to RUN, ``ebreak``       Address of the store or ``ebreak`` plus 4, native
=========================================  ===================================================

The host checks that a stop has taken effect by reading ``CORE_STATUS``
until bit 0 is 0. Bit 5 is then 1 after every stop, and bit 4 is 0.

``BOOT_PC`` (0x008) is a 32-bit register that resets to 0 and holds the native
start address. Native fetch uses PC bits 12:0, so code repeats every 8 KB.
The PC itself does not wrap. ``ecall`` and ``fence``
execute as no-operations, and ``ebreak`` stops the core as a native store of
0 to RUN does and also sets bit 3.

Release 1.1 differs in this section as follows. A ring write of 0 to RUN
stopped the core when it left MEM and flushed the younger instructions and
micro-ops, so ``JSP`` and the stack cache kept the effect of flushed groups
and a stopped applet could not be resumed. It had no stop request, no
``STOP_PC`` and no RESUME bit. ``CORE_STATUS`` bits 4 to 6 and offset 0x048
read 0, and a start always entered native mode at ``BOOT_PC``.

5.3 Ring status
---------------

The fields of ``RING_STATUS`` (0x00C) are given in the following table. Each
bit is cleared by writing 1 to it and by a core reset.

=====  ==============  ======  ==========================================================
Bit    Name            Reset   Set by
=====  ==============  ======  ==========================================================
0      overrun         0       A report from the ring node of a frame that arrived while
                               the node was busy (section 2.3)
1      dropped         0       A report from the ring node of a transfer dropped because
                               the core was not ready or was reset, or an access that the
                               agent completed after the ring's ``alive`` fell
2      bad_command     0       A report from the ring node of a frame with an unknown
                               command
31:3                   0       Read 0
=====  ==============  ======  ==========================================================

5.4 Java state
--------------

The Java state registers are given in the following table. While the core
is in Java mode, a ring access to ``STACK_PUSH``, ``STACK_POP`` or
``STACK_TOP``, or a ring write to ``JSP`` or ``JLV``, completes at once
without effect, and such a read returns 0. A ring read of ``JSP``, ``JLV`` or
``JPC`` returns the current value at once. Native code never runs in Java
mode, so only the ring can make these accesses then. A read of
``STACK_PUSH`` and a write to ``STACK_POP`` have no effect in either mode.
While the core is stopped these registers act as in native mode. A write to
``JPC`` then leaves ``STOP_PC`` unchanged, and a write to ``JSP`` or ``JLV``
leaves the stop point valid, so a resume continues with the written state.

==================  ======  ==========================================================
Register            Bits    Function
==================  ======  ==========================================================
``JPC``             12:0    Java PC. A read in Java mode returns the bytecode address
                            at the head of FD. In native mode and while the core is
                            stopped it returns the value last set by ``JAVA_ENTER``,
                            by a trap (the trapped bytecode's address), by a write, by
                            a stop in Java mode (the stop point, equal to
                            ``STOP_PC``) or by a resume in Java mode. Bytecode
                            addresses wrap from 0x1FFF to 0x0000.
``JSP``             9:0     Java stack pointer, the number of slots in use (0 to 512).
                            Slot ``JSP`` - 1 is the top of stack. A write spills the
                            whole cached window, then sets ``JSP`` and the window's
                            bottom to the data, leaving the window empty.
``JLV``             8:0     Slot index of local 0
``JAVA_ENTER``      12:0    A native store while the core runs sets ``JPC`` to the
                            data and enters Java mode when the store leaves MEM.
                            The younger instructions are flushed. Reads 0. A ring
                            write is ignored in every mode.
``STACK_PUSH``      31:0    A write pushes the data (``JSP`` + 1). The bottom slot of
                            the window is spilled first if the window is full. A read
                            returns 0 and changes nothing.
``STACK_POP``       31:0    A read returns the top slot and pops it (``JSP`` - 1). The
                            top slot is filled first if the window is empty. With
                            ``JSP`` = 0 the read returns 0 and ``JSP`` stays 0. A
                            write is ignored.
``STACK_TOP``       31:0    A read returns the top slot, a write replaces it. The top
                            slot is filled first if the window is empty. With ``JSP``
                            = 0 a read returns 0 and a write is ignored.
``TRAP_PC``         12:0    Byte address of the last trapped bytecode
``TRAP_BYTES``      31:0    The four bytes from ``TRAP_PC``: opcode in bits 7:0, the
                            next bytes in bits 15:8, 23:16 and 31:24
``TRAP_NEXT_PC``    12:0    ``TRAP_PC`` plus the trapped bytecode's length (1 to 5, 1
                            for ``tableswitch``, ``lookupswitch``, ``wide`` and an
                            opcode without a defined length)
==================  ======  ==========================================================

The unlisted bits of these registers read 0.

5.5 BIST
--------

The fields of ``BIST_CTRL`` (0x040) and ``BIST_STATUS`` (0x044) are given in
the following table.

===============  =====  ============  ==============================================
Register         Bits   Name          Function
===============  =====  ============  ==============================================
``BIST_CTRL``    0      start         A write of 1 starts BIST, only while the core
                                      is stopped, and clears ``CORE_STATUS`` bit 5.
                                      Reads 0.
``BIST_STATUS``  0      busy          BIST is running
``BIST_STATUS``  1      done          BIST has finished, until the next start
``BIST_STATUS``  2      fail          At least one macro failed
``BIST_STATUS``  15:8   fail_mask     Bit ``k`` set for a failing macro ``k``,
                                      cleared at the start
===============  =====  ============  ==============================================

The macros are numbered in the following order: 0 ``u_applet0``,
1 ``u_applet1``, 2 ``u_native0``, 3 ``u_native1``, 4 ``u_data0``,
5 ``u_data1``, 6 ``u_stack``, 7 ``u_handler``. BIST overwrites every macro,
a functional write to a macro while BIST is busy has no effect, and a read
returns undefined data. The host polls ``BIST_STATUS`` until bit 1 is set and
starts the core only after that. The stack cache's background fill goes on
during BIST and loads undefined data into the cached window, so the host
also writes ``JSP``, which empties the window, before it starts the core.

5.6 Counters
------------

The counters are 32 bits wide, count from 0 after a core reset or a write to
``CNT_CLEAR`` and wrap. The counters from ``CNT_CYCLES`` to ``CNT_TRAPS``
register each event before they count it, so they show an event one cycle
after it happens. The counters are given in the following table.

========================  ====================================================
Counter                   Counts
========================  ====================================================
``CNT_CYCLES``            Cycles in which RUN reads 1, the drain of a stop
                          included
``CNT_UOPS``              Micro-ops issued by FD: each folded group, each pass
                          micro-op of a stack bytecode, the micro-ops of
                          ``nop``, ``pop`` and ``pop2``, and ``UOP_LOAD``
                          micro-ops
``CNT_ISSUE_CYCLES``      Java-mode cycles, except those in which FD waits for
                          the queue after a redirect (``JAVA_ENTER``, which
                          also ends a trap handler, a taken branch or a
                          resume in Java mode) before the first group behind
                          it issues, and those in which a bytecode that traps
                          is at the head of FD. The Java-mode cycles of a
                          stop's drain are counted.
``CNT_BYTECODES``         Bytecodes carried by the micro-ops, each once.
                          Trapped bytecodes are not counted.
``CNT_STACK_ENTRIES``     Entries spilled plus entries filled, on demand or in
                          the background, for FD, for the stack registers and
                          for writes to ``JSP``
``CNT_STACK_STALLS``      Cycles in which FD waits for a spill or a fill
``CNT_TRAPS``             Traps taken
``TRAP_CYCLES``           Cycles of the last trap, from the cycle in which FD
                          raises the trap (counted as 1) to the cycle its
                          handler's first instruction is in ID, inclusive.
                          Cycles in which the bytecode waits at the head of
                          FD for a full window or a branch are not counted.
                          16 bits. A stop never cuts a trap short. A trap cut
                          short by a core reset is not recorded.
``CNT_INSTRET``           Native instructions retired, the store that stops
                          the core, the ``JAVA_ENTER`` store and ``ebreak``
                          included. Instructions flushed behind the program's
                          stop or a ``JAVA_ENTER`` store, instructions held
                          in ID by a ring stop and ring accesses are not
                          counted.
========================  ====================================================

Since the background fill also runs while the core is stopped, a host that
reads ``CNT_STACK_ENTRIES`` right after a stop can see it still grow for a few
cycles.

A ring stop and its resume neither repeat nor drop an event, so
``CNT_BYTECODES``, ``CNT_TRAPS``, ``TRAP_CYCLES`` and ``CNT_INSTRET`` end a
stopped and resumed run with the values of the run without a stop. The
counters in the following table may differ.

========================  ====================================================
Counter                   Reason
========================  ====================================================
``CNT_CYCLES``            The drain and the refill after a resume in Java
                          mode are counted, the cycles stopped are not
``CNT_UOPS``              A local outside the cached window is loaded or
                          stored by a micro-op of its own, and the window
                          holds other slots after a resume
``CNT_ISSUE_CYCLES``      The Java-mode cycles of the drain are counted, the
                          refill after a resume in Java mode is not, and the
                          count follows ``CNT_UOPS``
``CNT_STACK_ENTRIES``     The background fill runs while the core is stopped
``CNT_STACK_STALLS``      The window holds a different number of slots when
                          FD issues again
========================  ====================================================

In release 1.1 a ring stop flushed the micro-ops in ID and EX, which were
counted in ``CNT_UOPS`` and ``CNT_BYTECODES`` but never completed, and a
trap cut short by a stop was not recorded in ``TRAP_CYCLES``.

5.7 Chip identification
-----------------------

``CHIP_ID`` (0x04C) identifies the part and the layers that it was made
with. It is read only and holds the same value from power-up on. Its fields
are given in the following table.

=====  ==============  ===========  ===================================================
Bits   Name            Release 2.1  Function
=====  ==============  ===========  ===================================================
31:16  part            0x4A46       Part number of Enkhuizen-JFE (ASCII ``JF``)
15:8   base_revision   0x05         Set of base layers. Releases 1.1, 1.2, 1.3 and 2.0
                                    each have their own, and release 2.1 has the fifth.
7:0    metal_revision  0x00         Metal revision on these base layers
=====  ==============  ===========  ===================================================

A later release that changes only the metal layers and vias raises the metal
revision by one. A release that changes the base layers raises the base-layer
revision by one and clears the metal revision. The metal revision ends at
0xFF, so a change after metal revision 0xFF needs new base layers, with the
base-layer revision raised and the metal revision cleared. The part number
does not change, except that a change of base layers after base-layer
revision 0xFF takes a new part number.

A ring READ and a native load of ``CHIP_ID`` return the whole word, a byte
or half-word load included (section 4). A write to it, over the ring or by
a native store, is ignored like a write to any read-only register.

No reset changes ``CHIP_ID``. Reads of it during a reset follow the ring
agent's rules for every register (sections 2.3 and 2.4). A ring READ whose
transfer starts while the node sees the core in reset, or whose transfer a
core reset cuts off before the node sees ``ack``, is dropped. Its response
has ``dropped`` set, ``ok`` clear and data 0. A READ whose ``ack`` the node
sees before a core reset shows returns the value with ``ok`` set, because
the agent holds the word read through the reset (section 2.4, phase P5). A
frame cut off by a ring reset gets no response, and a response cut off by
one is discarded by the host, which drives ``ring_rst_n``. A native load
runs only while the core runs, which it never does during a core reset or
in the cycle after one, so a native load always returns the value.

Releases 1.1 and 1.2 have no ``CHIP_ID``, and offset 0x04C reads 0 there as
an unlisted offset. A host tells the releases apart by one ring READ of
0xF000_004C, whose outcomes are given in the following table. The part
number in bits 31:16 decides, and only a READ that completes with ``ok`` set
and data 0 identifies release 1.1 or 1.2.

===========================================  ==========================================
READ of 0xF000_004C                          Conclusion
===========================================  ==========================================
``ok`` set, bits 31:16 = 0x4A46              Release 1.3 or later. Bits 15:8 and 7:0
                                             name the base layers and the metal
                                             revision, 0x05 and 0x00 in release 2.1
                                             (0x04 in release 2.0, 0x03 in release
                                             1.3, each with metal revision 0x00).
``ok`` set, data 0                           Release 1.1 or 1.2
``dropped`` set, data 0                      None. The core was not ready or was
                                             reset during the transfer. The host
                                             repeats the READ once ``core_ready`` is 1.
No response, or a response that a ring       None. The host discards a response in
reset of the host's own cuts off             progress when it resets the ring, and
                                             repeats the READ after the ring reset
                                             ends.
===========================================  ==========================================

A host that reads ``CHIP_ID`` at power-up before the end of the core's reset
has crossed into the ring domain gets a dropped READ with data 0, which says
nothing about the release. It must send STATUS until ``core_ready`` (bit 0
of the STATUS data word) is 1 and then repeat the READ. Releases 1.1 and 1.2
read alike here. Of the two, only release 1.2 sets ``CORE_STATUS`` bit 5
after a stop (section 5.2).

6 Shared resources
==================

6.1 Priorities
--------------

A ring access enters the memory stage as a word access of its own when MEM
is free of a waiting access, between the instruction in MEM and the one in
EX, which waits a cycle. It then meets the pipeline's other requests on the
resources in the following table, where the first request listed is served
first and the others wait. No request is lost.

======================  ===================================  ==========================================
Resource                Order                                Outcome for the waiting request
======================  ===================================  ==========================================
Applet store port       Ring or native load (MEM), fetch     The fetch queue's request is not granted
                        queue                                that cycle and is repeated.
Handler table port      Trap, then ring or native load       The access in MEM waits until no trap asks
                        (MEM)                                for the port.
Native code banks       Ring or native load or store (MEM),  IF reads the same address again in the
                        IF                                   next cycle.
Data memory             One access from MEM a cycle          A ring access goes between two
                                                             instructions, as above.
Stack memory port       Write-back below the window, spill,  A spill waits for in-flight fills. The
                        fill, stack unit access from MEM     stack unit access waits, and MEM with it.
External SRAM           One access from MEM at a time        The ring access waits until the access in
                                                             MEM is done.
Control registers       One access from MEM at a time        As for external SRAM
======================  ===================================  ==========================================

6.2 Order on one address
------------------------

Accesses to one address are done in the order in which they leave EX into
MEM. A ring access that arrives while a pipeline access waits in MEM (stack
unit, handler table, external SRAM or a control register) goes after it, and
one that arrives in the same cycle as an instruction in EX goes before it. A
native load then returns the ring's data, and a ring read returns the value
before the native store. Between a ring access and a pipeline access in
different cycles the order is free, because the ring and the core run on
unrelated clocks. A host therefore loads code, applets and handler entries
while the core is stopped. A store to native code or to the applet store while
the core runs has no defined effect on instructions or bytecodes already
fetched.

A native access to the Java stack region is served by the stack cache when its
slot lies in the cached window and by the stack memory otherwise, so the same
address always reaches the one valid copy. A ring access to the Java stack
region takes the same path. A store to a slot at or above ``JSP`` writes the
stack memory, and the slot is overwritten when it is pushed.

7 Reset of one domain
=====================

What a reset of each domain alone does is given in the following table. The
reset must be held for at least three cycles of the domain's clock, with the
clock running.

===================  ==========================================  =========================================
Item                 ``rst_n`` alone                             ``ring_rst_n`` alone
===================  ==========================================  =========================================
Assertion            On the second rising edge of ``clk`` after  On the second rising edge of ``ring_clk``
                     the pin falls                               after the pin falls
Release              On the second rising edge after the pin     On the second rising edge after the pin
                     rises                                       rises
Core                 Stopped, pipeline, stack cache, Java        Keeps running
                     state, counters and control registers
                     cleared
Macro contents       Kept                                        Kept
External SRAM        Bus released and controls raised on the     Unchanged
                     edge on which the reset asserts, contents
                     kept (a word store cut between its two
                     transfers keeps only its lower half)
Ring node            Reports the core not ready, drops a         Cleared, ``ring_tx_data`` and
                     transfer in flight (section 2.4)            ``ring_tx_sync`` 0
Ring status          ``RING_STATUS`` cleared                     Sticky bits cleared
BIST                 Stopped                                     Keeps running
===================  ==========================================  =========================================

No port accepts a transfer while the logic behind it is in reset. The ring
node refuses a transfer while the core is not seen ready, and the agent
ignores requests while the ring is not seen alive. Neither reset changes
``CHIP_ID`` (section 5.7).

A core reset clears the stop request and the stop point (``CORE_STATUS``
bits 4 and 5, ``STOP_PC``), so after it only a start at ``BOOT_PC`` runs the
core. A ring reset does not cancel a stop write that the ring agent has
taken (phase P4 of section 2.4), because the agent completes that access.
The drain goes on and the stop takes effect with a valid stop point, which
the host reads once the ring is out of reset. A stop write that the agent
has not taken is lost, and the core keeps running. The host then reads RUN
= 1 and repeats the stop.
