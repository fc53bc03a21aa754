..
   ----------------------------------------------------------------------------
   integration.rst : package, board, bring-up and hand-off of Enkhuizen-JFE
   ----------------------------------------------------------------------------

==========================================
Enkhuizen-JFE integration notes
==========================================

1 Chip
======

``jfe_chip`` is a complete die in IHP SG13G2, 2,430 um square, with its own
pad ring, seal ring and metal fill. It runs Java applets and RV32I code on a
100 MHz core clock, is loaded and controlled over a serial configuration
ring at 10 MHz, and keeps its heap in an external 128K x 16 synchronous SRAM.
The chip is implemented flat as one level, so every view describes the whole
die and no timing crosses a hierarchy.

These notes serve the engineer who places the die in a package and on a
board and brings it up. The behaviour of every pin and register is specified
in ``doc/interface.rst``, and the design, floorplan, clocking and budgets in
``doc/plan.rst``. The state of sign-off and every measured figure are kept
in the README (sections Releases and Targets and results), in ``runs/`` and in
``signoff/pending``, and are not repeated here.

2 Pads and package
==================

2.1 Pad ring
------------

The die has 72 pads: 50 signal pads, 4 core supply pairs and 7 I/O supply
pairs. Each pad cell has a 70 x 70 um bond pad on TopMetal2 outside it,
centred 105 um from the die edge. The pads are spread evenly along each
side between the corner cells, at a pitch of 127.9 um on the north side,
89.5 um on the south side and 94.2 um on the west and east sides. The bond
pad centres below are in um from the die's south-west corner, as the
hand-off LEF gives them. The north and south sides are listed from west to
east, the west and east sides from south to north.

The north side holds the ring, test and reset pins, as the following table
gives. Every bond pad centre on this side has y = 2,325.

=====  ================  ======================  =======
Order  Pad               Cell                    x (um)
=====  ================  ======================  =======
1      ``ring_clk``      ``sg13g2_IOPadIn``      384
2      ``ring_rst_n``    ``sg13g2_IOPadIn``      512
3      ``ring_rx_data``  ``sg13g2_IOPadIn``      640
4      ``ring_rx_sync``  ``sg13g2_IOPadIn``      768
5      IOVDD             ``sg13g2_IOPadIOVdd``   895
6      ``ring_tx_data``  ``sg13g2_IOPadOut4mA``  1,023
7      VDD               ``sg13g2_IOPadVdd``     1,151
8      VSS               ``sg13g2_IOPadVss``     1,279
9      ``ring_tx_sync``  ``sg13g2_IOPadOut4mA``  1,407
10     IOVSS             ``sg13g2_IOPadIOVss``   1,535
11     ``test_clk``      ``sg13g2_IOPadIn``      1,663
12     ``test_mode``     ``sg13g2_IOPadIn``      1,790
13     ``scan_en``       ``sg13g2_IOPadIn``      1,918
14     ``rst_n``         ``sg13g2_IOPadIn``      2,046
=====  ================  ======================  =======

The south side holds the core clock, the forwarded clock and the SRAM
controls, as the following table gives. Every bond pad centre on this side
has y = 105.

=====  =================  =======================  =======
Order  Pad                Cell                     x (um)
=====  =================  =======================  =======
1      ``sram_addr[10]``  ``sg13g2_IOPadOut16mA``  365
2      ``sram_addr[11]``  ``sg13g2_IOPadOut16mA``  454
3      ``sram_addr[12]``  ``sg13g2_IOPadOut16mA``  544
4      IOVDD              ``sg13g2_IOPadIOVdd``    633
5      ``sram_addr[13]``  ``sg13g2_IOPadOut16mA``  723
6      IOVSS              ``sg13g2_IOPadIOVss``    812
7      ``sram_bw_n[0]``   ``sg13g2_IOPadOut16mA``  902
8      ``sram_bw_n[1]``   ``sg13g2_IOPadOut16mA``  991
9      ``clk``            ``sg13g2_IOPadIn``       1,081
10     ``sram_clk``       ``sg13g2_IOPadOut16mA``  1,170
11     VDD                ``sg13g2_IOPadVdd``      1,260
12     VSS                ``sg13g2_IOPadVss``      1,349
13     ``sram_ce_n``      ``sg13g2_IOPadOut16mA``  1,439
14     ``sram_we_n``      ``sg13g2_IOPadOut16mA``  1,528
15     ``sram_oe_n``      ``sg13g2_IOPadOut16mA``  1,618
16     IOVDD              ``sg13g2_IOPadIOVdd``    1,707
17     ``sram_addr[14]``  ``sg13g2_IOPadOut16mA``  1,797
18     ``sram_addr[15]``  ``sg13g2_IOPadOut16mA``  1,886
19     IOVSS              ``sg13g2_IOPadIOVss``    1,976
20     ``sram_addr[16]``  ``sg13g2_IOPadOut16mA``  2,065
=====  =================  =======================  =======

The west and east sides hold the SRAM data and the low address bits, in the
same order on both sides, as the following table gives. The bond pad centres
have x = 105 on the west side and x = 2,325 on the east side.

=====  ======================  ======================  ==========================  =======
Order  West pad                East pad                Cell                        y (um)
=====  ======================  ======================  ==========================  =======
1      ``sram_dq[0]``          ``sram_dq[8]``          ``sg13g2_IOPadInOut16mA``   367
2      ``sram_dq[1]``          ``sram_dq[9]``          ``sg13g2_IOPadInOut16mA``   461
3      ``sram_dq[2]``          ``sram_dq[10]``         ``sg13g2_IOPadInOut16mA``   556
4      ``sram_dq[3]``          ``sram_dq[11]``         ``sg13g2_IOPadInOut16mA``   650
5      IOVDD                   IOVDD                   ``sg13g2_IOPadIOVdd``       744
6      ``sram_dq[4]``          ``sram_dq[12]``         ``sg13g2_IOPadInOut16mA``   838
7      ``sram_dq[5]``          ``sram_dq[13]``         ``sg13g2_IOPadInOut16mA``   932
8      ``sram_dq[6]``          ``sram_dq[14]``         ``sg13g2_IOPadInOut16mA``   1,027
9      ``sram_dq[7]``          ``sram_dq[15]``         ``sg13g2_IOPadInOut16mA``   1,121
10     VDD                     VDD                     ``sg13g2_IOPadVdd``         1,215
11     VSS                     VSS                     ``sg13g2_IOPadVss``         1,309
12     IOVSS                   IOVSS                   ``sg13g2_IOPadIOVss``       1,403
13     ``sram_addr[0]``        ``sram_addr[5]``        ``sg13g2_IOPadOut16mA``     1,498
14     ``sram_addr[1]``        ``sram_addr[6]``        ``sg13g2_IOPadOut16mA``     1,592
15     ``sram_addr[2]``        ``sram_addr[7]``        ``sg13g2_IOPadOut16mA``     1,686
16     IOVDD                   IOVDD                   ``sg13g2_IOPadIOVdd``       1,780
17     ``sram_addr[3]``        ``sram_addr[8]``        ``sg13g2_IOPadOut16mA``     1,874
18     ``sram_addr[4]``        ``sram_addr[9]``        ``sg13g2_IOPadOut16mA``     1,969
19     IOVSS                   IOVSS                   ``sg13g2_IOPadIOVss``       2,063
=====  ======================  ======================  ==========================  =======

The pads ``sram_dq[7:0]`` and ``sram_addr[7:0]`` also carry the scan chains
in test mode (section 7).

2.2 Supplies
------------

The core supply is 1.2 V nominal. Timing is signed off at 1.08 V and 125 C
(slow) and 1.32 V and -40 C (fast), and the pad views used for timing are
characterised at 3.0 V, 3.3 V and 3.6 V on IOVDD for the slow, typical and
fast corners. The supply pads are given in the following table.

======  ======================  ============================  ==============================
Side    Core pair (VDD, VSS)    I/O supply (IOVDD, IOVSS)     Position of the core pair
======  ======================  ============================  ==============================
North   1, 1                    1, 1                          Middle, orders 7 and 8
South   1, 1                    2, 2                          Middle, orders 11 and 12
West    1, 1                    2, 2                          Middle, orders 10 and 11
East    1, 1                    2, 2                          Middle, orders 10 and 11
======  ======================  ============================  ==============================

Each of the eight core supply pads is strapped from its core-side pin
straight to its own net's segment of the core ring on TopMetal1 and
TopMetal2, and the TopMetal grid lands on the ring on all four sides
(``doc/plan.rst``, section 15.1). The IR-drop analysis feeds each rail at
its four pads, on the straps over the pads' pins, so the ring's own drop is
in the figures. Shift is staggered in four groups because the package's
core supply pins cannot take every scan flip-flop switching on one edge
(section 7.2).

The static IR-drop limit is 2% of the supply on each rail at 1.25 times the
higher of the sustained applet workload and full-rate shift, so 1.6% at the
measured power (``doc/plan.rst``, section 15.2). The chip is one level, so
the whole budget belongs to the die. The package and board drop comes on top
of it.

2.3 Trim fuse keep-out
----------------------

A 300 x 300 um keep-out in the north-east corner of the core is reserved for
the trim fuse bank. In die coordinates it spans x = 1,790.88 to 2,090.88 um
and y = 1,790.34 to 2,090.34 um, against the core's upper-right corner at
(2,090.88, 2,090.34). The keep-out holds no standard cells and no signal
routing on Metal1 to Metal5 (a placement blockage and routing obstructions
in ``flow/floorplan.tcl``). TopMetal1 and TopMetal2 are not blocked there,
so the core grid's stripes cross it. The GDS holds no fill there on any
layer, since the fill script takes the keep-out from the DEF's blockages.
The fuse bank itself is not part of this design.

3 Board
=======

3.1 Loads and drivers
---------------------

The port constraints assume the board loads and input drivers in the
following table (``doc/plan.rst``, section 16.5). An output's load is the pin
capacitance of the device that it drives plus a short trace, and an input's
driver models the edge at the pad.

=================  ==========================================  ==========  ===============================
Group              Ports                                       Board load  Input driver
=================  ==========================================  ==========  ===============================
SRAM outputs       ``sram_addr[16:0]``, ``sram_ce_n``,         10 pF       none (outputs)
                   ``sram_we_n``, ``sram_oe_n``,
                   ``sram_bw_n[1:0]``
SRAM data          ``sram_dq[15:0]``                           9 pF        0.5 ns input transition
Forwarded clock    ``sram_clk``                                5 pF        none (output)
Ring outputs       ``ring_tx_data``, ``ring_tx_sync``          5 pF        none (outputs)
Clock inputs       ``clk``, ``ring_clk``, ``test_clk``         none        ``sg13g2_buf_8``
Other inputs       ``rst_n``, ``ring_rst_n``,                  none        ``sg13g2_buf_4``
                   ``ring_rx_data``, ``ring_rx_sync``,
                   ``test_mode``, ``scan_en``
=================  ==========================================  ==========  ===============================

The 5 pF on ``sram_clk`` is a limit, not only an assumption. At 10 pF the
``sram_clk`` pad is about 0.9 ns slower and the external SRAM read path keeps
only about 0.2 ns of its margin (``doc/plan.rst``, section 16.3). The board
must therefore route ``sram_clk`` point to point to the one SRAM clock input
with a short trace. The loads lie within the output pads' delay tables,
though above their Liberty capacitance limits, which sign-off takes into
account by holding the pads' outside pins to the tables' range.

3.2 External SRAM
-----------------

The port expects one synchronous flow-through SRAM of 128K x 16, connected
point to point. The board assumptions are given in the following table.

============================  ===============================================
Item                          Assumption
============================  ===============================================
Clock                         ``sram_clk``, sampled by the SRAM on its rising
                              edge
Address and control setup     The chip's outputs are valid 4.5 ns before the
                              next rising edge of ``sram_clk`` at its pin
Address and control hold      0 ns after the rising edge of ``sram_clk`` at
                              its pin
Read data                     Valid at the chip's pins at most 5.0 ns after
                              ``sram_clk`` at its pin, held at least until
                              the next rising edge
Turnaround                    One idle cycle between a read and a following
                              write, which the port always leaves
============================  ===============================================

3.3 Ring partner
----------------

The ring partner launches ``ring_rx_data`` and ``ring_rx_sync`` on the rising
edge of ``ring_clk`` with data valid at most 40 ns after it, and samples
``ring_tx_data`` and ``ring_tx_sync`` no later than 40 ns before the next
rising edge. ``ring_clk`` runs at 10 MHz and has no fixed phase to ``clk``.

3.4 Pins tied on the board
--------------------------

Without a tester, ``test_mode``, ``scan_en`` and ``test_clk`` are tied low on
the board. The functional timing (modes ``func`` and ``bist``) assumes these
levels, and ``test_mode`` must be static in every mode.

4 Clocks
========

The clock pins are given in the following table.

============  ======  ================  ========  ======================================
Clock         Pad     Source            Period    Relation
============  ======  ================  ========  ======================================
``clk``       South   Board             10 ns     Core, macros and BIST
``sram_clk``  South   ``clk``           10 ns     ``clk`` forwarded, same frequency
``ring_clk``  North   Ring partner      100 ns    Asynchronous to ``clk``
``test_clk``  North   Tester            40 ns     Clock of every register in test mode
============  ======  ================  ========  ======================================

``sram_clk`` is ``clk`` taken right behind its input pad, ahead of the clock
multiplexer and the clock tree, and driven out through a 16 mA pad next to
``clk`` on the south side. It is therefore a copy of ``clk`` delayed by the
two pads and a short wire, and it stops whenever ``clk`` stops (it is low in
test mode, where ``clk`` is held low). The external SRAM port is constrained
against ``sram_clk`` at its pin, which is where the board sees it.

``ring_clk`` and ``clk`` are unrelated. Every signal between the ring node
and the core passes a two-flop synchronizer, so the two clocks may start,
stop and drift freely against each other. ``test_clk`` replaces both in test
mode through the clock multiplexers of ``jfe_clock_reset``.

5 Resets
========

The chip has two active-low reset pins, one for each functional clock
domain. Each is synchronized into its domain, so it asserts and releases on
the second rising edge of the domain's clock after the pin changes. The pin
must be held low for at least three cycles of that clock, with the clock
running. In test mode each synchronizer is bypassed and the pin resets its
domain directly. What each reset clears is given in the following table
(``doc/interface.rst``, section 7).

===================  ==========================================  =========================================
Item                 ``rst_n``                                   ``ring_rst_n``
===================  ==========================================  =========================================
Clock                ``clk``                                     ``ring_clk``
Core                 Stopped, pipeline, stack cache, Java        Keeps running
                     state, counters and control registers
                     cleared
Macro contents       Kept                                        Kept
External SRAM bus    Released, and ``sram_ce_n``, ``sram_we_n``   Unchanged
                     and ``sram_oe_n`` raised, on the edge on
                     which the reset asserts. Contents kept.
Ring node            Reports the core not ready, drops a         Cleared, ``ring_tx_data`` and
                     transfer in flight                          ``ring_tx_sync`` 0
Ring status          ``RING_STATUS`` cleared                     Sticky bits cleared
BIST                 Stopped                                     Keeps running
===================  ==========================================  =========================================

A reset of one domain leaves the other running, and no port accepts a
transfer while the logic behind it is in reset. The external SRAM's pins
come from pad registers, so from power-up until the core reset first
asserts, on the second rising edge of ``clk`` with ``rst_n`` low, they are
unknown and the chip may drive ``sram_dq``. The outcome of a reset in
each phase of a ring transfer is given in ``doc/interface.rst``, section 2.4.

6 Bring-up
==========

6.1 Ring start-up
-----------------

The chip is the only node on the ring. Frames are serial, most significant
bit first, sampled on the rising edge of ``ring_clk``, with ``ring_rx_sync``
high during the first bit. A start-up follows the steps below.

1. Power the core and I/O supplies with ``test_mode``, ``scan_en`` and
   ``test_clk`` low, ``clk`` and ``ring_clk`` running, and ``rst_n`` and
   ``ring_rst_n`` low.
2. Hold both resets low for at least three cycles of their clocks, then
   release them. Each reset ends on the second rising edge of its clock
   after the pin rises, and a frame may start in the first ring cycle after
   the ring reset ends.
3. Send STATUS (command 0x04). Its 40-bit response starts one ring cycle
   after the request's last bit, and bit 0 of its data word (``core_ready``)
   reads 1 once the core domain is out of reset. The core's readiness
   crosses into the ring domain within about four ring cycles after
   ``rst_n`` rises.
4. Read ``RING_STATUS`` (0xF000_000C) and ``CORE_STATUS`` (0xF000_0004) with
   READ (command 0x02). A READ response starts within 8 ring cycles of the
   request's last bit. Status bit 0 (``ok``) shows that the access was done.
5. Read ``CHIP_ID`` (0xF000_004C). With ``ok`` set its bits 31:16 read the
   part number 0x4A46 on release 1.3 and later, and the whole word reads
   0x4A46_0500 on release 2.1 and 0 on releases 1.1 and 1.2. A READ with
   ``dropped`` set reads 0 too and says nothing about the release, so it is
   repeated once ``core_ready`` is 1 (``doc/interface.rst``, section 5.7).

Writes (WRITE 0x01 with address and data, WRITE_NEXT 0x03 with data at the
next word address) are posted and get no response. The next frame may start
4 ring cycles after a write's last bit, and after the response's last bit
for a READ or STATUS. Frame formats and error cases are in
``doc/interface.rst``, section 2.

6.2 Memory BIST
---------------

Memory BIST runs a March C- test on all eight SRAM macros at once through
their BIST ports, at 100 MHz on ``clk``. It is started and read over the
ring with the steps below.

1. Make sure the core is stopped. After ``rst_n`` it is.
2. Write 1 to ``BIST_CTRL`` (0xF000_0040). The write is ignored while the
   core runs.
3. Read ``BIST_STATUS`` (0xF000_0044) until bit 1 (``done``) is set. A run
   takes about 10 x 1024 core cycles, about 103 us, which is about 1,030 ring
   cycles. Bit 0 (``busy``) is set meanwhile.
4. Bit 2 (``fail``) reports a failure, and bits 15:8 (``fail_mask``) the
   failing macros, bit ``k`` for macro ``k`` in the order ``u_applet0``,
   ``u_applet1``, ``u_native0``, ``u_native1``, ``u_data0``, ``u_data1``,
   ``u_stack``, ``u_handler``.

BIST overwrites every macro, so code, handler entries and applets are loaded
after it.

6.3 Loading and starting the core
---------------------------------

The host loads native code (0x0000_0000), the handler table (0x3800_0000),
the applets (0x3000_0000) and any data over the ring while the core is
stopped, because the order between a ring access and the core's own accesses
is free while the core runs. It then writes the start address to ``BOOT_PC``
(0xF000_0008) and 1 to bit 0 of ``CORE_CTRL`` (0xF000_0000), which starts
the core in native mode. ``CORE_STATUS`` shows running, Java mode, halted
and ``ebreak``.

6.4 Stopping and resuming the core
----------------------------------

The chip stops and resumes as releases 1.2 and 1.3 do. A release 1.1 chip
stops as the last paragraph of this section says, and a host tells the
releases apart by ``CHIP_ID`` (``doc/interface.rst``, section 5.7). A stop
over the ring is precise. The core finishes every instruction and
every bytecode before the stop point and nothing after it, so a stopped
applet or native program can be resumed where it stopped. A stop and resume
follow the steps below.

1. Write 0 to ``CORE_CTRL`` (0xF000_0000). The write is posted, and the
   core drains for at most 2 x ``STACK_CACHE_DEPTH`` + 15 core cycles (45 at
   the default depth, 450 ns). ``CORE_STATUS`` bit 4
   (``stopping``) is set meanwhile.
2. Read ``CORE_STATUS`` (0xF000_0004) until bit 0 (``running``) is 0. Bit 5
   (``stop_valid``) is then 1 and bit 4 is 0. The READ may follow the write
   after the usual 4 ring cycles, and the stop has taken effect before any
   further access reaches the core.
3. Read ``STOP_PC`` (0xF000_0048) for the stop point and ``CORE_STATUS`` bit
   6 for its mode: 1 for a Java PC (also in ``JPC``), 0 for a native PC. Bit
   2 is set after every stop, and bit 3 after ``ebreak``.
4. Write 3 to ``CORE_CTRL`` (RUN and RESUME). The core restarts at the stop
   point in the recorded mode, and bits 2, 3 and 5 clear.

A program's own stop (a native store of 0 to RUN, or ``ebreak``) also
records a stop point, the instruction after it, so step 4 continues the
program. A resume while bit 5 is 0 has no effect: after a core reset, after
BIST, after a start and after a resume there is no stop point, and only a
start (write 1, as in section 6.3) runs the core. A run that is stopped and
resumed gives the same memory contents, registers, Java state and external
SRAM traffic as a run without a stop, as long as the host only reads while
the core is stopped and reads neither ``STACK_POP`` nor the external SRAM.
Writes while the core is stopped to ``JSP``, ``JLV`` or any memory take
effect and change what the resumed run does. A write to ``JPC`` does not
move the resume point, because a resume in Java mode loads ``JPC`` from
``STOP_PC``. The cycle counter, the micro-op counter and the Java issue and
stack counters may differ (``doc/interface.rst``, section 5.6). After BIST
the host writes ``JSP`` before it starts the core, because the stack cache
then holds undefined data.

In release 1.1 a write of 0 to ``CORE_CTRL`` stopped the core when it left
the memory stage and flushed the work in flight, so a stopped applet could
not be resumed, and there was no ``STOP_PC`` and no resume.

7 Test
======

7.1 Test pins
-------------

Test mode is entered with ``test_mode`` at 1, set before the first edge of
``test_clk`` and held for the whole test. The tester then holds ``clk`` and
``ring_clk`` low and ``rst_n`` and ``ring_rst_n`` high, and clocks every
register from ``test_clk`` at 25 MHz (40 ns). In test mode the ``sram_dq``
drivers are off and ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` are
high, so neither the chip nor an SRAM on the board drives the scan-in pads.
The test pins are given in the following table.

======================  ======================================================
Pin                     Function in test mode
======================  ======================================================
``test_clk``            Test clock, 40 ns
``test_mode``           1 for the whole test
``scan_en``             1 in shift, 0 in capture
``sram_dq[7:0]``        Scan-in of chains 0 to 7
``sram_addr[7:0]``      Scan-out of chains 0 to 7
``clk``, ``ring_clk``   Held low
``rst_n``,              Held high, except for a deliberate reset
``ring_rst_n``
======================  ======================================================

7.2 Chains and shift groups
---------------------------

Every register except the stagger select is a scan flip-flop on one of eight
chains, two in each of four shift groups. Each group is a quadrant of the
core with its own clock root. In shift the group roots are staggered behind
``test_clk``, so no more than a quarter of the flip-flops switch on one edge.
The groups are given in the following table. The stagger is the
specification's figure for each corner, and the strobe is the time after the
rising edge of ``test_clk`` at its pin at which the tester samples the
group's scan-out pins. The strobe is the same at every corner.

=====  ==========  ======  =====================  =========  =========  =========  =========
Group  Region      Chains  Scan-in, scan-out      Stagger,   Stagger,   Stagger,   Strobe
                                                  slow       typical    fast
=====  ==========  ======  =====================  =========  =========  =========  =========
0      North-west  0, 1    ``sram_dq[1:0]``,      0          0          0          30.0 ns
                           ``sram_addr[1:0]``
1      South-west  2, 3    ``sram_dq[3:2]``,      3.8 ns     2.5 ns     1.7 ns     33.8 ns
                           ``sram_addr[3:2]``
2      South-east  4, 5    ``sram_dq[5:4]``,      7.6 ns     5.0 ns     3.4 ns     37.6 ns
                           ``sram_addr[5:4]``
3      North-east  6, 7    ``sram_dq[7:6]``,      11.4 ns    7.5 ns     5.1 ns     41.4 ns
                           ``sram_addr[7:6]``
=====  ==========  ======  =====================  =========  =========  =========  =========

Group ``g`` launches ``g`` stagger steps after ``test_clk``, so its strobe is
10 ns before the next rising edge plus ``g`` slow steps of 3.8 ns. Group 3's
strobe therefore falls 1.4 ns after the next rising edge of ``test_clk``,
ahead of that group's next launch, which comes three stagger steps after the
edge (11.4 ns at the slow corner, 5.1 ns at the fast corner). Sign-off times the scan-out pins against these strobes at the slow
and fast corners.

The chains are stitched by location, so their first and last flip-flops
follow the placement of the layout. They are listed by name, with their
lengths, in the scan description of the hand-off (section 8), which is made
from the layout that is handed off. The eight lengths lie within 5% of each
other. One lockup latch (``sg13g2_dllrq_1``) stands where a chain passes from one
clock net to another. The SRAM macros are not in the chains and are tested
by memory BIST.

7.3 Shift and capture
---------------------

A scan pattern is applied with the steps below. Times are counted from the
rising edge of ``test_clk`` at its pin.

1. Set ``test_mode`` to 1 with ``clk`` and ``ring_clk`` low and both resets
   high, before the first ``test_clk`` edge.
2. Set ``scan_en`` to 1. ``scan_en`` may change only between 15 ns and 23 ns
   after a rising edge of ``test_clk``, because it must be stable at every
   group's rising edge and at the falling edge of the latest group clock,
   where the stagger select is registered. The stagger is then active from
   the next rising edge.
3. Shift for as many cycles as the longest chain has flip-flops. Every
   input, the scan-in pins included, changes between 19 ns and 21 ns after
   the rising edge, near the falling edge of ``test_clk``. The scan-out pins
   of each group are strobed at the group's strobe time of section 7.2.
4. Set ``scan_en`` to 0 inside its window and apply the capture cycles. In
   capture every group takes ``test_clk`` without stagger, and every macro
   runs on ``test_clk``.
5. Set ``scan_en`` to 1 inside its window and shift the response out while
   the next pattern is shifted in.

The sign-off times this window in the modes ``shift_window`` and
``capture_window`` (specification, section 12.3).

8 Hand-off views
================

8.1 Views
---------

``make handoff`` writes the views in the following table into
``build/handoff``, every one from the routed layout that the sign-off reads
(``build/flow``, its ``5_3_eco.def`` and its GDS), and builds the layout
first if it is missing or out of date. The views are build products and are
not kept in the repository. The views of an earlier release are made at
its release commit, whose record gives them.

==================================  ======================================  ======================================
File                                Content                                 How it is made
==================================  ======================================  ======================================
``jfe_chip.gds``                    Sealed and filled layout of the die,    Copy of the flow's GDS
                                    pads and bond pads included
``jfe_chip.lef``                    Abstract of the die with its outline,   ``write_abstract_lef`` on the routed
                                    bond pad pins and obstructions          DEF
``jfe_chip.v``                      Final netlist with scan flip-flops,     ``write_verilog`` without the filler
                                    lockup latch, clock trees, hold         and corner cells
                                    buffers, pads and bond pads
``jfe_chip_MODE.sdc``               Constraints of ``func``, ``bist``,      ``write_sdc`` after reading
                                    ``shift``, ``capture`` and the          ``constraints/MODE.sdc`` with the
                                    ``scan_en`` window's                    clock tree built
                                    ``shift_window`` and
                                    ``capture_window``, every query
                                    resolved
``jfe_chip_CORNER.spef``            Parasitics of the routed nets at        OpenROAD's extraction with the kit's
                                    ``slow_1p08V_125C``,                    rules, capacitance scaled by 1.12 at
                                    ``typ_1p20V_25C`` and                   the slow corner and 0.88 at the fast
                                    ``fast_1p32V_m40C``                     corner
``jfe_chip_CORNER.lib``             Timing of the chip's pins at one        ``write_timing_model``, one session a
                                    corner, functional mode                 corner, from the functional SDC and
                                                                            the corner's SPEF, with the scan data
                                                                            checks disabled
                                                                            (``flow/handoff_liberty.tcl``)
``jfe_chip_scan.toml``              Scan chains and groups with their       ``scripts/scan_view.py``
                                    stagger, strobes and test protocol
``scan_chains.txt``                 Every chain element in shift order      Copy of the stitch step's listing
``readback.txt``                    Read-back summary, one block a view     ``scripts/handoff_check.py``
``spare_map.csv``                   Spare cells, one row a cell (section    Copy of the flow's
                                    9.4)                                    ``reports/spare_map.csv``
``chip_id_ties.csv``                Tie cells of ``CHIP_ID``, one row a     Copy of the flow's
                                    cell (section 9.5)                      ``reports/chip_id_ties.csv``
==================================  ======================================  ======================================

The scan description is written from the stitch step's listing, the
sign-off's chain-end offsets (``signoff/jfe_chip.scan.toml``), section 12 of
the specification and the written shift and capture constraints. It refuses
to be written when the offsets do not name exactly the chain ends of the
layout, or when the specification's groups differ from the stitched ones.
For each chain it gives the group, length, scan-in and scan-out pads, first
and last flip-flop and any lockup latch with its neighbours. For each group
it gives the chains, clock root, stagger and strobe by corner, and it states
the protocol: the test clock's period, the pins held, ``scan_en`` in shift
and capture, its window and the input change window.

8.2 Read-back
-------------

After the views are written, ``make handoff`` reads each of them back once
with the tool that integration would use, and fails if a view is missing or
cannot be read. The reads are given in the following table.

========================  ==================================================================
View                      Read-back
========================  ==================================================================
GDS                       KLayout lists the top cell and the layers. The top cell must be
                          ``jfe_chip`` alone, its outline the DEF's die, with the seal ring
                          and fill on Activ, GatPoly and Metal1 to TopMetal2.
LEF                       OpenROAD reads the LEF with the technology LEF and the routed DEF.
                          The macro must have the die's size and one pin for each port of
                          the DEF, at the same position.
Netlist, SPEF and SDC     OpenSTA links the netlist with the kit's views of a corner, reads
                          that corner's SPEF and one mode's SDC, and reports the worst
                          slacks, unannotated drivers and unconstrained endpoints. Every mode
                          runs at the slow and fast corners, ``func`` also at typical.
Netlist contents          The netlist must hold scan flip-flops, the lockup latch, clock tree
                          and hold buffers, 72 pads, 72 bond pads and 8 macros, and no
                          filler cells.
Liberty                   OpenSTA reads each corner's view, times the chip as one cell on a
                          board netlist with the functional port constraints, and requires
                          the output delays to fall from slow to typical to fast.
Scan description          Parsed as TOML and cross-checked against the netlist. Every named
                          flip-flop and latch must exist, and each chain is traced through
                          the scan inputs from its last flip-flop back to its scan-in pad,
                          with the described length, first flip-flop, lockup latch and
                          order, and forward from its last flip-flop to its scan-out pad.
Spare-cell map and tie    Each row held to the routed DEF and the netlist (section 9.5).
list
========================  ==================================================================

The summary in ``build/handoff/readback.txt`` holds one block a view and can
be excerpted into a release record. The slacks that it lists are for
information. They come from OpenSTA with its default settings, which can
differ from the sign-off's on the same parasitics. The chip is timed and
signed off with the kit's standard-cell Liberty, revision 0.1.4, the same
files that the read-back links (``STDCELL_LIB_REVISION`` in
``flow/flow.mk``). Each mode's ten worst setup paths at the slow corner and
ten worst hold paths at the fast corner are listed in the read-back's timing
logs (``build/handoff/readback/timing_MODE_CORNER.log``). Sign-off
judges timing, and its figures stand in the README and ``runs/``.

``make handoff-bad`` shows that the read-back fails. It reads one
copy of the views whose slow Liberty view is cut short, and another whose
scan description names, as the last flip-flop of chain 0, an instance that
the netlist lacks. It passes only if both reads fail with the expected
message. It also reads a spare-cell map with one cell moved and a tie list
with one row left out, each of which must fail.

8.3 What the views leave out
----------------------------

The views carry the layout and its timing with the limits below.

- The Liberty views model the functional mode alone, at the chip's pins.
  Internal paths and the test modes have no timing view, and the test modes
  are given by their SDC files. Timing exceptions with a ``-to`` or
  ``-through`` point cannot be carried into a timing model, so the views
  lack the 20 ns bound from ``rst_n`` to ``sram_dq``, and a view can be
  tighter than the sign-off.
- The Liberty views leave out the checks of the scan data pins. The
  functional constraints cut them with false paths to the pins, which a
  timing model cannot carry, so ``flow/handoff_liberty.tcl``, the view step
  that ``make handoff`` runs for each corner, disables the clock-to-SCD
  check of every scan flip-flop before it writes the model. The chain-7
  scan-in path from ``sram_dq[7]`` through two buffers to the chain's first
  flip-flop, which no functional path uses, therefore does not appear in
  the views. In release 1.1's slow view, written with those checks, it gave
  ``sram_dq[7]`` a setup of 0.72 ns, which read -0.240 ns at the board
  (``runs/release_1_2.rst``, section 6). The views of releases 1.2 and 1.3
  were written in the same way by their ECO stage, and read +1.284 ns on
  ``sram_dq[7]`` in release 1.3 against +1.337 ns in flat timing
  (``runs/release_1_3.rst``, section 9). The record of release 2.0
  (``runs/release_2_0.rst``) gives the figures of its views.
- The timing views' voltage map gives IOVDD the core voltage of the corner,
  not the I/O supply.
- The board's driving cells are left out of the constraints that the timing
  views are written from, because the model would otherwise count a
  driver's delay into every arc from an input. The board loads are kept.
- The kit's extraction rules hold one nominal model. The slow and fast SPEF
  files scale the capacitance unit in the header by the sign-off's factors,
  and resistance is the same at every corner. The short nets between a pad
  cell and its bond pad carry no parasitics.
- The bond pads in the netlist are ``bondpad_70x70`` cells, which have a LEF
  view and no Liberty view. A timer links them as black boxes, so a path to
  an inout port can end at the bond pad's pin instead of the port, where an
  exception to the port does not apply.
- The written SDC files keep the board's driving cells, which name cells of
  the kit's standard-cell library, and need that library loaded.
- In the shift and capture SDC, the ``sram_dq`` pins, whose drivers test mode
  turns off, are unconstrained, and in shift also the registers that capture
  the macros' read data, whose clock is stopped.
- The VDD and VSS pins of the LEF hold the core ring and the TopMetal2
  stripes besides the bond pads, since the abstract takes every supply wire
  as a pin shape. Only the 70 x 70 um bond pads are bond sites.
- The scan description's stagger figures are the specification's estimates
  for each corner, not measured delays of the layout.

9 Metal-only changes
====================

The chip carries spare cells and a metal-programmable revision, so that a
later fix can be made on its base layers in metal and vias alone. The
spare-cell plan is section 14.5 of the specification (``doc/plan.rst``), and
the identification register its section 6.1. A metal-only change adds,
removes and moves no cell. It changes only the connections of cells that
are already placed: spare cells, their tie cells and the identification
register's tie cells.

9.1 Layers
----------

The layers that a metal-only change may change are given in the following
table.

===========================================  ==============================================
Layers                                       In a metal-only change
===========================================  ==============================================
Metal1 to Metal5, TopMetal1, TopMetal2       May change. Signals stay on Metal1 to Metal5,
                                             and Metal1 keeps the cells' own shapes.
Via1 to Via4, TopVia1, TopVia2               May change
Activ, GatPoly, NWell, the implants (pSD,    Stay as in the released base layers, with
nSD), Cont                                   the contacts of every cell
Fill on Activ and GatPoly                    Stays as in the released base layers. Only
                                             the metal fill is made again.
===========================================  ==============================================

A new wire to a spare gate's input that breaks the antenna rule is mended by
a jumper to a higher metal layer next to the gate, never by a diode, which
would be a cell on the base layers.

9.2 Metal revision
------------------

Every metal-only change raises the metal revision of ``CHIP_ID`` by one, a
gate fix included, in the same change. The metal revision ends at 0xFF, and
a change after that needs new base layers (``doc/interface.rst``, section
5.7). A bit of the revision is flipped with the steps below.

1. Find the bits that change. From 0x00 to 0x01 only bit 0 changes, from 0
   to 1.
2. For a bit ``I`` that goes from 0 to 1, disconnect every load of its net
   from the output of
   ``u_core.u_memory_stage.u_chip_id.g_metal[I].u_tie_low`` and connect it
   to the output of ``u_core.u_memory_stage.u_chip_id.g_metal[I].u_tie_high``.
   A bit that goes from 1 to 0 moves the other way. The two cells stand side
   by side, so the new wire is a few micrometres on Metal1 or Metal2.
3. Raise ``METAL_REV`` of ``jfe_chip_id`` in the change's RTL, with the
   value in the reference model and the testbench, so that equivalence and
   the testbench's ``chip_id`` test hold the new value.
4. Route the touched nets incrementally, extract, time every mode, prove
   equivalence, run DRC, LVS and the antenna check, and make the metal fill
   and the GDS again.

9.3 Gate fix
------------

A fix of the logic takes spare gates and spare flip-flops with the steps
below. The fix itself is made as a change of the RTL and a change of the
routed netlist, which the ECO stage of ``eco/`` lays onto a copy of the
routed database of the release.

1. Take each cell from the island nearest the cells that it connects to,
   from the spare-cell map (section 9.4). Every function cell has a spare of
   each type within 150 um. The AND-OR-invert gate also serves as an
   ``o21ai`` or ``a21oi``. It gives an inverted choice between two signals,
   and a true 2:1 multiplexer takes three cells of one island: the
   AND-OR-invert gate with the spare inverter on its select, and the NAND2
   with both inputs joined as output inverter (``doc/plan.rst``, section
   14.5.1). The multiplexer counts as two gates in the delay budget.
2. Cut each input pin that the fix uses from its tie net
   (``spare_K_low_a`` or ``spare_K_low_b``) and connect it to the fix's net.
   Connect the output pin, which has no net, to the net that it drives.
   Inputs that the fix does not use stay on the tie net. A constant that the
   fix needs comes from an island's tie cell, never from the idle tie cell
   of a ``CHIP_ID`` metal-revision bit.
3. A spare flip-flop keeps its clock pin on the leaf of its group's clock
   tree that the clock tree gave it. Move RESET_B from ``spare_K_high`` to
   a buffer of the core reset tree with fewer than 8 loads if the register
   must be reset. SCD and SCE stay tied, and the flip-flop stays out of the
   chains. A spare flip-flop
   therefore serves only the core clock domain. A fix of the ring node's
   logic takes spare gates only, and a new register in the ring domain
   needs new base layers.
4. Route the touched nets incrementally on the routed database. Extract
   them with the hand-off's extraction and time every mode at the slow and
   fast corners, setup and hold. Judge the fix on this routed result, not
   on the layout tool's own extraction, which read release 1.2's worst paths
   about 0.3 ns off (``runs/eco_stop_resume.rst``, section 4.1).
5. Prove the edited netlist equal to the changed RTL, and run DRC, LVS, the
   antenna check, IR drop and the project's own checks. The spare-cell check
   holds the spares that the fix uses apart, by the names in the exceptions
   of the frozen table (step 6). It lists the function cells left without a
   spare of some type within 150 um and reports them without failing, and
   the list goes into the change's record.
6. Rewrite the frozen table with the routed database of the release as its
   start. Placement and the clock tree are kept, and each spare that the fix
   uses is excepted by name with the reason. Rewrite the scan description,
   which names a used spare flip-flop among the flip-flops outside the
   chains, and the spare-cell map, and raise the metal revision (section
   9.2).

9.4 Spare-cell map
------------------

The hand-off carries the spare-cell map, a CSV file with one row for each
cell of each island, the tie cells included. The flow writes it from the
routed layout as ``build/flow/reports/spare_map.csv``, and ``make handoff``
copies it into the hand-off folder with the other views.
Its columns are given in the following table.

==========  ==================================================================
Column      Content
==========  ==================================================================
``island``  Island number ``K``
``cell``    Instance name, ``spare_K_TYPE``
``type``    Role in the island, for example ``nand2`` or ``tielo_a``
``master``  Kit cell, for example ``sg13g2_nand2_1``
``x``       Centre of the cell, in um from the die's south-west corner (the
            DEF's coordinates)
``y``       As ``x``
==========  ==================================================================

The map has nine rows for each island below its header. The record of the
layout gives the number of islands (``doc/plan.rst``, section 14.5.3).

9.5 Identification register cells
---------------------------------

The tie cells of ``CHIP_ID`` are given in the following table. The
instances lie under ``u_core.u_memory_stage.u_chip_id``, and the fixed bits
are numbered ``I`` = 0 to 23 for ``CHIP_ID`` bit ``I`` + 8.

=================================  ==================  =============================================
Instance                           Kit cell            Bits
=================================  ==================  =============================================
``g_fixed[I].g_high.u_tie``        ``sg13g2_tiehi``    ``I`` = 0, 1, 9, 10, 14, 17, 19 and 22, so bits
                                                       8, 9, 17, 18, 22, 25, 27 and 30
``g_fixed[I].g_low.u_tie``         ``sg13g2_tielo``    The other 16 bits from 8 to 31
``g_metal[I].u_tie_high``          ``sg13g2_tiehi``    Bit ``I`` from 0 to 7 when it is 1. At
                                                       metal revision 0x00 the cell is unconnected.
``g_metal[I].u_tie_low``           ``sg13g2_tielo``    Bit ``I`` from 0 to 7 when it is 0, all at
                                                       metal revision 0x00
=================================  ==================  =============================================

After global placement the flow moves the two cells of each metal-revision
bit side by side in one row, the tie-high cell first, into the free sites
nearest the placed tie-low cell, and fixes them there, so that the two
abut. ``chip_id_ties.csv`` in the hand-off lists every one of the 40 cells,
the eight unconnected tie-high cells included, with each cell's centre, in
um as in the spare-cell map, and the net that it drives.

``make handoff`` reads both tables back (``scripts/handoff_maps_check.py``).
Each row must match the routed DEF (kit cell, and the centre from the
cell's origin and LEF size) and the hand-off netlist (kit cell, and for a
tie cell the net on its output). Every spare cell and every tie cell of the
register must be listed once, every island must hold its nine cells, the two
tie cells of each metal-revision bit must abut in one row with exactly one
of them on the bit's net, and the tie cells must spell 0x4A46_0500.
``make handoff-bad`` shows the read-back failing on a map with one cell
moved by 5 um and on a tie list with one row left out.

10 Known limitations
====================

The chip is not signed off. The open items stand in ``signoff/pending`` with
their figures and causes, and the README lists them with the last sign-off
run. The items that concern integration are the following.

- Top layer. The sign-off's routing check counts each port's bond pad on
  TopMetal2 as a signal above Metal5. No signal wire runs above Metal5.
- Mutants. The main testbench alone meets the mutant limits on the
  default draw and two further draws. The survivors are listed with the
  reason that no test at the pins catches them (``doc/plan.rst``, section
  18.4).

The specification adds the following limitations.

- A resume continues a run exactly only if the host writes nothing while
  the core is stopped. After BIST or a core reset there is no stop point
  (``doc/plan.rst``, section 5.3).
- The order between a ring access and the core's own accesses is free while
  the core runs, so code and applets are loaded with the core stopped.
- The board loads lie above the output pads' Liberty capacitance limits.
- The external SRAM read path closes only with at most 5 pF on ``sram_clk``.
- A metal-only fix with one spare gate adds up to about 0.44 ns at the slow
  corner when a drive-1 inverter or NAND2 or a stronger cell feeds it, and
  the plan allows it 0.5 ns, so a path with less slack needs a fix
  elsewhere or new base layers. Fed by an ``a22oi_1`` or an ``o21ai_1``
  from 150 um, the fix adds up to 0.53 ns or 0.56 ns, and a spare
  multiplexer adds about 0.56 ns (``doc/plan.rst``, sections 14.5.1 and
  14.5.2).
- A spare flip-flop serves only the core clock domain. A fix of the ring
  node's logic takes spare gates only, and a new ring-domain register needs
  new base layers.
- The shift-mode IR drop is measured by the project's own script from
  simulated activity; the sign-off command measures the functional workload
  alone.
