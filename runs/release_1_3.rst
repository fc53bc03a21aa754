..
   ----------------------------------------------------------------------------
   release_1_3.rst : release 1.3 of jfe_chip, identification register, spare
   cells and setup margin as an ECO on release 1.2
   ----------------------------------------------------------------------------

==========================================
Release 1.3 of jfe_chip
==========================================

1 Result
========

Release 1.3 is the commit that adds this record. Its figures come from one
run in a clean clone of commit ``dcd3f98`` with an empty build folder and
the locked limits beside the clone: ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8 ANTENNA_THREADS=3`` on 15 cores (8,359 s), then, in the
same clone brought to ``192b115``, ``make handoff`` and ``make
handoff-bad``. ``192b115`` adds the read-back of the spare-cell map and the
tie list to ``make handoff`` (``scripts/handoff_maps_check.py``), which
``make signoff`` does not run. The commits after it change only records and
documents (``runs/``, ``doc/``, the README, one comment of
``signoff/jfe_chip_r13.toml``), add the picture script
``scripts/r13_picture.py`` (``scripts/spare_picture.py`` at the head), which no make target runs, and
``runs/signoff.csv``, which this run wrote.

Three earlier release runs of this work were stopped or cut short, and each
fault was fixed before the run above:

- A clean run of ``f356e69``: the release 1.3 layout starts from release
  1.2's routed database, so a clean build had no patched copy and no
  synthesis under ``build/r13``, and the release 1.3 sign-off stopped on the
  missing ``design.json``. ``02fc2ad`` makes both in ``make signoff``.
- A clean run of ``02fc2ad``: the four buffers that take a load off a full
  register output and the nets that they drive had the same names, which
  the sign-off's netlist reader refused, so ``rtl``, ``structure``,
  ``crossings`` and ``equiv`` could not run. ``cff51f2`` names the nets
  apart. The stage's figures (``reports/eco13_changes.txt``) came out the
  same.
- A clean run of ``cff51f2``, which ran the release 1.2 and 1.3 sign-offs
  at the same time beside release 1.1's: the machine ran out of its 48 GB,
  and the kernel stopped the release 1.2 sign-off after its ``frozen``
  check. The release 1.1 and 1.3 sign-offs, the own checks of all three
  layouts and the strict antenna checks ran to the end, with the verdicts
  and figures of the run above. ``dcd3f98`` runs the release 1.2 and 1.3
  sign-offs one after the other, and commits release 1.3's frozen table as
  its generator writes it (``make signoff`` writes it again before the
  sign-off reads it, so the run of ``cff51f2`` read the same table).

The routed DEFs of releases 1.1, 1.2 and 1.3 were the same, bit for bit, in
the last two runs, and those of releases 1.1 and 1.2 in all four.

The run took 8,359 s (139 minutes) and exited 0. Each configuration ended
with the following verdict.

::

    SIGNOFF OPEN jfe_chip (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jfe_chip_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN jfe_chip_r13 (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record

The one open item of each is ``routing:top_layer``, the ``tool:`` row of
``signoff/pending``. ``record`` wrote the figures of each configuration to
``runs/signoff.csv``: the rows of ``jfe_chip`` and ``jfe_chip_eco`` came
out unchanged, and ``jfe_chip_r13`` gained its 20 rows. An excerpt of
release 1.3's sign-off log (``build/signoff_r13.log``) follows.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 86 s
    PASS  frozen       7 of 7 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 560 s
    OPEN  routing      5 of 6 items passed, 1322 s
            fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ...
    PASS  slack        72 of 72 items passed, 1386 s
    PASS  lvs          27 of 27 items passed, 1538 s
    PASS  rtl          6 of 6 items passed, 1882 s
    PASS  coverage     3 of 3 items passed, 2191 s
    PASS  gatesim      24 of 24 items passed, 2857 s
    PASS  ir           2 of 2 items passed, 2934 s
    PASS  drc          3 of 3 items passed, 3326 s
    PASS  mutants      3 of 3 items passed, 3478 s
    PASS  goals        6 of 6 items passed, 0 s

``frozen`` passed its seven items (ports, pins, pin order, outline,
placement and clock tree with no change outside the table, and no name of
the table unmatched), ``equiv`` proved the routed netlist equal to the
patched copy's synthesis (33 outputs, 4,232 registers, 1,194 macro
inputs), and ``rtl`` proved it equal to the patched RTL (4,237 registers),
both with ``scan_en`` and ``test_mode`` at 0. The own checks of all three
layouts and the strict antenna checks of all three GDS passed (section 8).


2 Change and reason
===================

Release 1.2 was read as a block is read before tape-out, and four gaps were
found:

- It had no spare cells, so a fix found after the base layers are made
  would need a new set of base layers.
- Nothing on the chip said which release it is. Releases 1.1 and 1.2 differ
  at the ring (the precise stop and the resume), and a host, a tester or a
  field device could not tell them apart.
- Func and bist setup at slow stood at +0.024 ns. The worst path
  (``queue_pd[68]`` to ``uop[17]``) ended in a release ``buf_1`` driving
  96 fF (``_43740_``) and a ``nand4_1`` with a 0.98 ns slew (``_55207_``),
  which the release 1.2 timing stage could not size up in place
  (``runs/release_1_2.rst``, section 5).
- The stop testbench reached trap-path cycles 2 and 3 through one case only,
  and compared the register file only through the native case's checksum.

Release 1.3 closes them as an ECO on the routed release 1.2 database:

- ``CHIP_ID``, a read-only control register at offset 0x04C, holds
  0x4A46_0300: part number 0x4A46, base-layer revision 0x03, metal revision
  0x00 (interface section 5.7, specification section 6.1). Releases 1.1 and
  1.2 read 0 there. Every bit comes from a kit tie cell, and each of the
  eight metal-revision bits has a tie-high and a tie-low cell side by side,
  so that the bit changes in metal and vias alone (integration notes,
  section 9).
- 143 spare-cell islands of nine cells each (NAND2, NOR2, inverter,
  AND-OR-invert, buffer, the scan flip-flop with reset and three tie cells),
  spread so that every function cell of the core has a spare of each type
  within 150 um (specification section 14.5).
- A setup repair of the worst paths, timed on the routed result with the
  hand-off's extraction.
- A stop testbench run that stops seven traps at every core cycle of their
  trap paths and compares the register file entry by entry; its stop write
  reaches all of trap cycles 2 to 5 for the two ``checkcast`` cases and
  cycle 1 and two of cycles 2 to 5 for the other five (section 10).

``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/``,
``signoff/jfe_chip.toml`` and release 1.2's patches, scripts and
configuration keep their content. The release 1.3 RTL, model and testbench
changes are the patches ``eco/release_1_3/0004`` to ``0007``, which ``make
r13-src`` applies after ``eco/0001`` to ``0003`` to a copy under
``build/r13/src``. Release 1.2's build still takes ``eco/*.patch`` alone.

3 The ECO
=========

The ECO is one scripted stage, ``eco/release_1_3/eco13_layout.tcl``, on a
copy of the routed release 1.2 database (``build/eco/flow/5_3_eco`` copied
as ``build/r13/flow/5_3_release``), followed by the flow's own export,
fill, seal and GDS rules in ``build/r13/flow``. The stage:

1. times the release database with the hand-off's extraction
   (``eco/eco_parasitics.tcl``), which read release 1.2's paths within 1 ps
   of the sign-off;
2. adds the identification register: 40 tie cells beside the control
   registers' read multiplexer, the offset decode on the memory stage's
   address and load flip-flops, four select buffers, four buffers that take
   a load off the four register outputs that Liberty's fanout limit of 8
   left full, and an ``a21o`` on each bit of the read result, which puts the
   selected tie value onto the result's flip-flop input;
3. places the 143 islands in the free sites next to their points (121 on
   the 125 um grid of 196 points, 22 added where a function cell lay more
   than 125 um from each point), ties their inputs through the island's own
   tie cells and puts each spare flip-flop's clock on the nearest core clock
   leaf with room, one spare a leaf;
4. repairs setup (section 4);
5. legalizes with every release cell locked except those that took a larger
   size, puts the eight metal-revision tie pairs side by side, reroutes the
   changed nets incrementally, refills and checks router DRC and antennas.

The sign-off's ``frozen`` check compares the release 1.3 database with the
routed release 1.2 database (``build/eco/flow/6_final.odb``), keeping
ports, pins, pin order, outline, placement and clock tree. Its exceptions,
by name, are the ECO's own cells and the 11 release cells that moved with a
larger size (``signoff/jfe_chip_r13.frozen.toml``, written by
``eco/release_1_3/frozen_table13.py``). The figures are given in the
following table, from the stage's ``reports/eco13_changes.txt`` and the
sign-off.

==========================================  ====================================
Figure                                      Release 1.3 against 1.2
==========================================  ====================================
Cells added                                 1,383: 1,287 spare and tie cells,
                                            86 identification cells, 7 setup
                                            buffers and 3 buffers that take
                                            off-path loads
Cells removed                               0
Cells resized                               24, of which 11 moved to free
                                            sites beside them (at most
                                            8.58 um)
Cells moved                                 11, each with a larger size
Nets rerouted                               1,020
The sign-off's ``frozen`` figures           cells added 1,375, removed 0,
                                            resized 24, moved 11; nets
                                            rerouted 1,048. It counts 8
                                            cells fewer than the DEF holds
                                            new instances: the eight
                                            tie-high cells of the
                                            metal-revision bits connect to
                                            no net at revision 0x00, which
                                            matches the difference. It does
                                            not say which nets it counts
                                            beyond the stage's 1,020
Spare cells by type                         143 each of ``nand2_1``,
                                            ``nor2_1``, ``inv_1``,
                                            ``a22oi_1``, ``buf_2``,
                                            ``sdfrbpq_1``, ``tielo`` (two a
                                            island) and ``tiehi``: 1,287
                                            cells, 17,902.7 um2
Fill and decap cells                        4,628 of release 1.2 taken out or
                                            moved (``reports/eco13_fill_removed.txt``);
                                            ``decap_8`` 88,084 to 86,483,
                                            ``decap_4`` 10,587 to 10,647,
                                            ``fill_1`` 12,067 to 12,290,
                                            ``fill_2`` 11,385 to 11,528
Router DRC, antennas                        0, 0; no gcell over capacity
                                            after the incremental global
                                            route
Spare flip-flop clocks                      143 core clock leaves, one spare
                                            each; 15 farther than 50 um from
                                            the leaf's nearest sink, the
                                            farthest 144.8 um
Goals of ``jfe_chip_r13.toml``              cells added at most 1,400, cells
                                            moved at most 16: both met, 1,375 and
                                            11 (``goals`` 6 of 6)
==========================================  ====================================

The SHA-256 of the routed DEFs that this run built is given in the
following table, for a later rebuild to compare.

==================================  ==================================================================
Routed DEF                          SHA-256
==================================  ==================================================================
Release 1.1, ``build/flow``         ``49c9e668503c83e91a5235689cf5ab4cc939019f2d764f52231292181638793f``
Release 1.2, ``build/eco/flow``     ``ff8a1a1048cb60aa410e70f7aee5000912ad321156f36a26d5771ce6608a35d5``
Release 1.3, ``build/r13/flow``     ``8745f03f53ead3a3df1525f5c01a826ed9d012872dadf0e88ecb07c8c4f8030c``
==================================  ==================================================================

4 Setup repair
==============

Release 1.2 left func and bist setup at slow at +0.024 ns, and the target
was at least +0.10 ns. Each attempt was judged on its incrementally routed
result, timed with the hand-off's extraction, and the paths were read
before the next. The attempts are given in the following table; the
fourth is the stage as committed.

=====  ======================================================  ==============  ====================================
No.    Repair                                                  Setup, slow     Cost
=====  ======================================================  ==============  ====================================
A1     Own sizing of the path's start cells, tried one size    +0.026 ns       a few cells
       at a time and kept only for a gain, and a buffer after
       a single-size driver on a long wire
A2     A1, then the layout tool's repair with sizing and pin   +0.094 ns at    sizes and pin swaps only, no cell
       swaps only, clock tree, spares and identification       a repair        added
       cells held                                              target of
                                                               0.15 ns,
                                                               +0.097 ns at
                                                               0.20 ns
A3     A2 with the tool's buffering as well                    +0.147 ns       2,361 buffers, 512 cells resized,
                                                                               159 release cells moved,
                                                                               utilization 53.57%: rejected
                                                                               (over 53.0%, and over the
                                                                               plan's 16 moved cells)
A4     A2 at 0.20 ns, then the loads off the three worst       +0.142 ns       24 resized, 7 buffers, 3 buffers
       paths of a slow cell moved to a ``buf_1`` beside it                     for off-path loads, 11 moved
=====  ======================================================  ==============  ====================================

A4 was timed at +0.140 ns in a sign-off ``--only`` run on its layout. The
stage then gained the fanout rule of step 2 of section 3, which changes
four nets of the decode; this run's figure is given in section 5.

In this run the sign-off reads func and bist setup at slow +0.138 ns, on
``queue_pd[68]`` to ``jsp[9]``, and the hand-off read-back +0.14 ns on the
same path. The target of +0.10 ns is met.

What limits the worst path now is its length and the clock, not one slow
cell. It runs through 71 gates from the fetch queue's predecode through
FD's count and step terms (release 1.2's ``count_ok`` and ``fd_step``
gates) into the stack pointer's adder, 9.07 ns from the launch clock pin to
D, and no gate on it takes more than 0.29 ns or has a slew above 0.27 ns. Release 1.2's worst path, ``queue_pd[68]`` to
``uop[17]`` through the ``buf_1`` driving 96 fF (``_43740_``) and the
``nand4_1`` with a 0.98 ns slew (``_55207_``), is no longer among the ten
worst: the stage buffered ``_55207_``'s output (``eco13_setup_buffer_0``,
the first of its seven setup buffers) and sized the cells around it, and moved the off-path loads of three
cells of the worst paths to buffers beside them (``eco13_isolate_buffer_0``
to ``2``). The capture clock reaches
``jsp[9]`` through the group-3 tree 0.265 ns before the launch clock
reaches ``queue_pd[68]`` through the group-0 tree (2.255 ns against
2.520 ns at slow, 0.136 ns of it given back as reconvergence pessimism).
The frozen table keeps the clock tree, so that skew stays, and a further
gain on this path needs fewer logic levels, which a metal-only ECO of
release cells cannot give. The next paths (+0.19 to +0.23 ns) are the
memory stage's ``w_source[1]`` into the native fetch address, the
predecode into ``uop[85]`` and ``uop[92]``, and the same start point into
the applet macro's enable, ``head_pc[12]``, ``jsp[8]`` and
``queue_byte[28]``.


5 Before and after
==================

The figures of the three configurations come from the same run. Release
1.2's figures are its sign-off's and own checks' in this run, on the same
routed DEF as its release run. The figures of release 1.3 against release
1.2 are given in the following table.

===============================  ==================  ==================
Figure                           Release 1.2         Release 1.3
===============================  ==================  ==================
func and bist setup, slow        +0.024 ns           +0.138 ns
func and bist setup, typ / fast  +2.248 / +3.036 ns  +2.243 / +3.038 ns
func and bist hold, fast / slow  +0.088 / +0.412 ns  +0.088 / +0.401 ns
shift setup, slow                +8.762 ns           +8.726 ns
shift hold, fast / slow          +0.117 / +0.371 ns  +0.114 / +0.358 ns
capture setup, slow              +13.652 ns          +13.652 ns
capture hold, fast / slow        +0.088 / +0.331 ns  +0.088 / +0.306 ns
SRAM port, worst path, slow      +0.541 ns (enable   +0.534 ns (enable
                                 of ``sram_dq[0]``)  of ``sram_dq[0]``)
Power, workload window           30.85 mW            31.44 mW
IR drop, sign-off, VDD / VSS     0.329% / 0.30%      0.334% / 0.306%
                                 (3.55 mV VDD)       (3.61 mV VDD)
IR drop, workload, own,          0.287% / 0.244%     0.292% / 0.250%
VDD / VSS                        at 27.60 mW         at 28.10 mW
IR drop, shift, own, VDD / VSS   0.133% / 0.117%     0.133% / 0.119%
                                 at 10.50 mW         at 10.70 mW
Cell area (standard cells)       606,679 um2         625,654 um2 with
                                                     the spare cells,
                                                     607,751 um2
                                                     without
Spare cells                      none                1,287, 17,903 um2
Hold buffers                     1,257, 9,458 um2    1,257, 9,458 um2
                                 (1.56%)             (1.56%)
Utilization (own, core less      52.15%              52.79% with the
keep-out)                                            spare cells, 52.19%
                                                     without
Wire length (signal)             3,491,018 um        3,507,323 um
Vias                             332,639             338,044
Registers, synthesized cells     4,231, 32,580       4,231, 32,380
Coverage, lines / branches       98.9% / 98.3%       98.9% / 98.3%
Mutants, all / control           86.7% / 95.0%       86.7% / 95.0%
===============================  ==================  ==================

Setup at slow gains 0.114 ns, from the repair of section 4. Hold at fast
stays at +0.088 ns on release 1.2's path, ``ra_addr[9]`` into the native
code macros; hold at slow falls by 0.011 ns and shift hold at fast by
3 ps, both far from zero. Power rises by 0.58 mW: the sign-off's
sequential power by 0.48 mW, the 143 spare flip-flops, whose clock pins on
the core clock leaves toggle every cycle though the flip-flops hold, and
its clock power by 0.10 mW, the leaves' added load. Cell area rises by 18,975 um2 (3.1%), of which
17,903 um2 are the spare cells and the rest the identification register
and the repair. The patched copy's synthesis, which the sign-off's
``equiv`` check compares the routed netlist with, has 200 cells fewer than
release 1.2's; the routed netlist keeps release 1.2's cells and adds the
ECO's, so the synthesized count is a figure of the patched RTL alone.


6 Worst paths
=============

The ten worst paths of each mode were read from the hand-off read-back's
timing logs (``build/r13/handoff/readback/timing_MODE_CORNER.log``, setup
at slow, hold at fast), each corner timed in a session of its own, and the
sign-off's ``slack`` items. What limits each group is given in the
following table.

=======================  ==============  ==========================================================
Group                    Slack           Limit
=======================  ==============  ==========================================================
func, bist setup, slow   +0.14 to        ``queue_pd[68]`` to ``jsp[9]`` (+0.138 at the sign-off),
                         +0.23 ns        the path of section 4: 71 gates through the predecode,
                                         FD's count and step terms and the stack pointer's adder,
                                         with the capture clock 0.265 ns earlier than the launch
                                         clock. Then ``w_source[1]`` into the native fetch
                                         address (``pc_read[18]``, +0.19; ``pc_read[11]``,
                                         +0.22), the predecode into ``uop[85]`` and ``uop[92]``
                                         (+0.20, +0.21), ``queue_pd[68]`` into the applet macro's
                                         enable (+0.20), ``head_pc[12]`` (+0.21), ``jsp[8]``
                                         (+0.22), ``queue_byte[28]`` and ``count[1]`` into
                                         ``queue_pd[24]`` (+0.23)
func, bist port, slow    +0.53 to        ``sram_dq`` output enables (``dq_oe_q[0]``, ``[8]``,
                         +0.60 ns        ``[1]``), as in releases 1.1 and 1.2: the pad takes most
                                         of the time that the output delay leaves
func, bist hold, fast    +0.09 to        ``ra_addr[9]`` and ``pc_read[3]``, ``[5]``, ``[6]`` into
                         +0.14 ns        both native code macros' address pins, as in release
                                         1.2; then the ring acknowledge synchronizer's second
                                         stage and the BIST mask pipeline (+0.13, +0.14)
shift setup, slow        +8.73 ns        ``sram_addr[8]`` and ``[9]`` outputs in shift (+8.73,
                                         +8.77), as in releases 1.1 and 1.2
shift hold, fast         +0.11 to        scan hops between neighbouring flip-flops
                         +0.13 ns        (``ex_imm[4]`` to ``ex_size[1]`` at +0.114), as in
                                         release 1.2 (+0.117)
capture setup, slow      +13.65 ns       ``ring_rx_sync`` into the ring receiver's shift
                                         register, as in releases 1.1 and 1.2
capture hold, fast       +0.09 ns        the native macros' address paths of func, and the ring
                                         ``alive`` synchronizers (+0.10 to +0.13)
=======================  ==============  ==========================================================

The shift mode's clock checks name spare flip-flops (``spare_87_dff``,
``spare_77_dff``) as the tightest minimum pulse widths, at +18.3 ns and
+19.5 ns: their clock pins sit on core clock leaves, which test mode drives
from the test clock as it does every other core leaf.


7 Spare cells and identification register
=========================================

The spare-cell check (``scripts/spare_check.py``, run by ``make signoff``
on the routed release 1.3 DEF) gives the following figures.

============  =====  ==========  ================================================
Type          Cells  Area (um2)  Farthest function cell from its nearest spare
============  =====  ==========  ================================================
``nand2``     143    1,037.8     127.9 um (``fetch_instr[10]`` to island 140)
``nor2``      143    1,037.8     129.5 um (``fetch_instr[15]`` to island 140)
``inv``       143    778.4       127.8 um (``fetch_instr[15]`` to island 140)
``a22oi``     143    1,556.8     125.9 um (``tag[132]`` to island 99)
``buf``       143    1,297.3     128.2 um (``rebuffer7900`` to island 134)
``dff``       143    9,081.1     132.8 um (``_36931_`` to island 41)
``tielo_a``   143    1,037.8     --
``tielo_b``   143    1,037.8     --
``tiehi``     143    1,037.8     --
All           1,287  17,902.7    every one of 40,878 function cells within
                                 150 um of a spare of each of the six types
============  =====  ==========  ================================================

Every spare input is on its island's tie net, no spare output drives a net,
and none of the 143 spare flip-flops is in one of the eight chains. With
island 82 taken out of the layout in memory, the check fails as it must:
131 cells have no NAND2 within 150 um (the farthest 244.4 um), and each of
the other five types misses too. The layout report names the spare
flip-flops apart in its chain check (143, none in a chain), and fails with
one function scan flip-flop (``fetch_pc[2]``) taken out of chain 0 and with
``spare_0_dff`` put into it.

The identification register stands in the memory stage: 40 tie cells, the
decode of offset 0x04C on the memory stage's address and load flip-flops,
four select buffers, four buffers that take a load off the register
outputs that Liberty's fanout limit left full, and 32 ``a21o`` cells that
put the selected tie value onto the read result's flip-flop inputs, 86
cells in all. The hand-off's tie list spells 0x4A46_0300 (section 9). The
testbench run ``chip_id`` of the patched copy (specification section 18.6)
passed in this run, inside the sign-off's ``coverage`` check (``[[extra_bench]]``
runs, ``build/signoff_r13/coverage/line2``): 563,060 checks, no
failure. It was seen to fail on a bad input outside
the sign-off: the same bench build (the command of
``coverage/line2/build.log.cmd`` without coverage) on a copy of the patched
RTL with ``METAL_REV`` of ``jfe_chip_id`` set to 0x01 ended ``BENCH FAIL``,
with 50 failures of 539,707 checks, the first ``READ f000004c gave
4a460301, specification and model give 4a460300 and 4a460300``.

The stop testbench's five runs passed in the same check
(``build/signoff_r13/coverage/line1``): ``stop_java`` 3,624,792 checks, ``stop_native`` 4,519,719,
``stop_random`` 1,360,210, ``stop_resets`` 1,915,446 and ``stop_traps``
7,107,964, each with no failure. The ``stop_traps``
run stops at every core cycle of seven trap paths. Between the bytecode and
the handler's second instruction its stops land in the entry 4 times for
each ``checkcast`` trap and 2 times for each of the other five, and it
compares the
register file entry by entry with the run without a stop and with the
reference model.


8 Own checks on the release 1.3 layout
======================================

The project's own checks (``make own-checks`` with ``BENCH_ROOT`` on the
release 1.3 patched copy, the spare-cell check and the equivalence proof of
the routed netlist) and the strict antenna check ran on the release 1.3
layout in the same ``make signoff``, and all passed.

==================================  ==========================================
Check                               Result on the release 1.3 layout
==================================  ==========================================
Scan shift simulation, 8 chains     PASS: 21,510 checks, 0 mismatches, each
                                    root rises once a test-clock cycle; the
                                    swapped description fails, as it must
X check, four-state run             PASS; the run without reset fails
BIST on the final netlist           PASS: 239,387 checks, no failure
Layout report                       PASS: utilization 52.79% (function cells
                                    607,751 um2, spare cells 17,903 um2),
                                    hold buffers 1.56%, chains 524 to 536
                                    (2.24% apart), 143 spare flip-flops in
                                    no chain, signal wiring on Metal1 to
                                    Metal5 only, keep-out empty; fails with a
                                    scan flip-flop out of its chain and with
                                    a spare put into one
Spare-cell check                    PASS (section 7); fails with island 82
                                    taken out
Equivalence of the routed netlist   EQUIVALENT (exit 0) against the patched
with the patched RTL                copy; a bad edit is found NOT-EQUIVALENT
IR drop of both modes from          PASS: workload 0.292% VDD, 0.250% VSS at
simulated activity                  28.10 mW on the grid; shift 0.133% and
                                    0.119% at 10.70 mW; at 1.25 times the
                                    workload 0.365% and 0.312% against 2%;
                                    a source on an input pad fails
Strict antenna deck on the GDS      PASS, no marker
==================================  ==========================================

The same checks passed on the release 1.1 and 1.2 layouts in the same run.
The scan description is rewritten from release 1.3's chains
(``signoff/jfe_chip_r13.scan.toml`` by ``scripts/scan_offsets.py``, and the
hand-off's ``jfe_chip_scan.toml``), and the read-back traces all eight
chains through the release 1.3 netlist.


9 Hand-off
==========

``make handoff`` wrote every release 1.3 view into ``build/r13/handoff``
and read each one back (99 s; ``make handoff-bad`` 5 s): GDS, LEF, netlist, SPEF at three
corners, the SDC of the four modes, Liberty at three corners and the scan
description. The netlist holds 4,373 scan flip-flops, 143 of them spares in
no chain, and the scan description 4,230 flip-flops in 8 chains of 524 to
536. The spare-cell map (1,287 cells, 143 islands) and the tie list (40
cells) were read back against the routed DEF and the netlist, and the ties
spell 0x4A46_0300. ``make handoff-bad`` fails on a truncated Liberty view,
on a scan description that names a missing flip-flop, on a spare-cell map
with one cell moved by 5 um and on a tie list with one row left out, as it
must.

The read-back's timing of the hand-off views gives the following slacks.

=========  ===============  =========  ========
Mode       Corner           Setup      Hold
=========  ===============  =========  ========
func       slow_1p08V_125C  +0.14 ns   +0.40 ns
func       typ_1p20V_25C    +2.24 ns   +0.23 ns
func       fast_1p32V_m40C  +3.04 ns   +0.09 ns
bist       slow_1p08V_125C  +0.14 ns   +0.40 ns
bist       fast_1p32V_m40C  +3.04 ns   +0.09 ns
shift      slow_1p08V_125C  +8.73 ns   +0.36 ns
shift      fast_1p32V_m40C  +17.43 ns  +0.11 ns
capture    slow_1p08V_125C  +13.65 ns  +0.31 ns
capture    fast_1p32V_m40C  +16.14 ns  +0.09 ns
=========  ===============  =========  ========

The Liberty views give the chip on a board netlist with the functional port
constraints +0.49 ns of setup and +0.75 ns of hold at slow, and +0.18 ns of
hold at fast. As in release 1.2, the views disable the clock-to-SCD checks
of every scan flip-flop (4,373) before the model is written. On
``sram_dq[7]`` the slow view reads +1.284 ns at the board, into
``u_xsram_ctrl.dq_in_q[7]``, against +1.337 ns in flat timing of the same
layout with the hand-off's slow SPEF; the worst pin of the view is the
output ``sram_dq[0]`` at +0.485 ns, and ``sram_dq[7]`` out reads +0.721 ns.
These four figures come from OpenSTA sessions outside ``make``: the slow
view, ``readback/board.v`` and ``readback/board_func.sdc`` of the hand-off
folder with ``report_checks -path_delay max -from`` (or ``-to``) the port
and ``-digits 3``, and for flat timing the first nine lines of
``readback/timing_func_slow_1p08V_125C.tcl`` with the same report.


10 Failed, open or not checked
==============================

- ``routing:top_layer`` stays open in all three configurations, the one
  row of ``signoff/pending``. Its reason starts with ``tool:``: the check
  counts the ports' bond pads on TopMetal2 as signals above Metal5. It was
  tried again in this run with the sign-off command of this machine (1.6d)
  and failed the same way, on the same 50 port nets. The layout report's
  check of the routed DEF, and the sign-off's own wire figures (0 um on
  TopMetal1 and TopMetal2), stand in for it.
- The chip is not signed off: only SIGNOFF PASS signs off.
- The stop testbench reaches all of trap cycles 2 to 5 only through the
  two ``checkcast`` traps. For the other five traps its stop write reaches
  cycle 1 and two of cycles 2 to 5, because older work in the memory stage
  moves the write's arrival by more than a cycle, and the pins do not show
  which two (specification section 18.6). The statement's aim of every
  cycle through every trap case is not fully met.

  A later trace of the stop sweep shows a different cause. The stop write
  enters the memory stage in the cycle in which the agent offers it, with
  the stage free, and holds EX for two cycles. A write that comes before
  the trap is raised therefore delays the trap, so the request falls in
  trap cycle 1, and one stop cycle later it falls in trap cycle 4. The two
  cycles that these five traps reach are trap cycles 4 and 5. Older work in
  the memory stage plays no part. The trace, the table of trap pairs and
  the stop case that reaches all 35 pairs are given in specification
  section 18.6.
- The identification register's tests run no core reset in the middle of a
  ring READ of ``CHIP_ID`` itself and no ring reset during its response; the
  ``resets`` run covers both for READs of the data memory at each phase of
  the handshake. The native load in the first core cycle after a ring
  reset is reached by a sweep of six release times 10 ns apart, not pinned
  to one cycle.
- The failure of the ``chip_id`` run on a bad input was shown once by hand
  (section 7), not by a make target.
- The spare cells' reach of 150 um holds for a fix whose spare is fed by a
  drive-1 inverter or NAND2 or a stronger cell, on a path with 0.5 ns of
  slack; an ``a22oi_1`` or ``o21ai_1`` feeder reaches 132 um or 119 um
  (specification section 14.5.2).
- The spare flip-flops on the core clock leaves add about 0.58 mW of
  power (section 5), and 15 of them sit farther than 50 um from their
  leaf's nearest sink, the farthest 144.8 um.
- The sign-off's ``frozen`` figures differ from the stage's: 1,375 cells
  added against 1,383 instances, and 1,048 nets rerouted against 1,020
  (section 3).
- The worst setup path is limited by its 71 gates and a capture clock
  0.265 ns earlier than its launch, which a metal-only change of release
  cells does not remove (section 4).
- Equivalence covers the functional mode only (``scan_en`` and
  ``test_mode`` held at 0); the test modes rest on the scan shift
  simulation and BIST on the netlist.
- The hand-off's Liberty views model the functional mode at the pins only
  (integration notes, section 8.3).
- ``eco/hooks.py`` holds release 1.2's change points at stack-cache depth
  15.
- Not run on this commit: ``make model`` (the identification register
  touches no protocol state of the stack cache) and ``make eco-stop-sweep``
  (release 1.2's patches are unchanged since its run).



11 Plan of the ECO
==================

The specification, the integration notes and the README of the release
commit gave the plan of the ECO that this record measures. The source that
followed holds release 1.3's function in ``rtl/``, ``tb/``, ``model/`` and
``tests/`` and places the spares and the identification cells by the flow
from the RTL, so the parts of that plan that belong to the ECO on the
routed release 1.2 database stand here.

The patches ``eco/release_1_3/0004`` to ``0007``, the layout stage
``eco/release_1_3/eco13_layout.tcl``, the frozen-table generator
``eco/release_1_3/frozen_table13.py``, ``eco/hooks.py`` and the
configuration ``signoff/jfe_chip_r13.toml`` stand at the release commit,
``22c16a5``. Later commits rebuild this layout with ``make
release-rebuild RELEASE_COMMIT=22c16a5``, which makes a worktree of the
release commit under ``build/`` and runs that commit's own make. The
worktree has no locked limits beside it, so no sign-off runs there, and
this record's sign-off stands.

11.1 Patches and checks of the patched copy
-------------------------------------------

The release 1.3 testbench changes were patches of their own, applied after
those of release 1.2 to the patched copy under ``build/r13/src``, and
release 1.2's configuration kept running its own three patches alone. The
release 1.3 patches stood in a folder of their own, which release 1.2's
patch wildcard does not reach. Coverage and mutants ran on the release 1.3
patched copy, in ``make signoff`` and in CI, in place of those of the
frozen ``jfe_chip`` configuration, so that a survivor in the new decode
would show in CI. In the ``make r13-function`` run of the patched copy no
mutant was drawn in ``jfe_chip_id`` or in the new decode. The draw caught
26 of 30 mutants, one more proved equivalent, and 19 of 20 control
mutants, with the four survivors in release 1.2 logic. Line coverage was
98.9% and branch coverage 98.3%, with no exclusion for ``jfe_chip_id``.
The release run rebuilt releases 1.1 and 1.2 from the same checkout and
compared the SHA-256 of their routed DEFs with their run records (section
3).

11.2 Islands
------------

The islands stood on a nominal square grid of 125 um pitch over the core
rows, 14 points a side. A grid point on a macro, its 20 um halo or the fuse
keep-out was dropped, and the stage then added an island beside every
function cell that lay more than 125 um from each island's point. The
cells of an island stood in two neighbouring rows, in the free sites
nearest its point, and release cells kept their places. The free sites of
the routed release 1.2 layout held decap and fill cells, and every one
taken out to make room is listed in the stage's
``reports/eco13_fill_removed.txt`` (section 3). More islands were added
than estimated, because an island was added wherever a function cell lay
more than 125 um from every island's point, not 150 um.

The count and area of the plan are given in the following table. The
estimates were made from the macro outlines of the floorplan, and the
measured figures are those of this record's run.

==========================================  =======================================  ==============
Quantity                                    Arithmetic                               Value
==========================================  =======================================  ==============
Grid points over the core                   14 x 14 (1,752.00 um / 125 um)           196
Grid points kept, estimate                  196 less those on a macro, a halo or     about 130
                                            the keep-out
Islands added, estimate                     Mostly in the three 120 um channels      about 9
                                            between facing macros, whose rows lie
                                            between two halos
Islands on the grid, measured               Release 1.3 layout                       121
Islands added, measured                     Release 1.3 layout                       22
Islands, measured                           121 + 22                                 143
Island area                                 33.12 um of cells x 3.78 um              125.2 um2
Spare cells, measured                       143 x 9                                  1,287
Spare area, measured                        143 x 125.2 um2                          17,902.7 um2
Identification register cells               40 tie cells, 290 um2, and 46 cells of   830 um2
                                            its decode, select and tap buffers and
                                            merge gates, 539 um2
Headroom to 53.0%                           0.53 x 2,982,868 um2 - 1,555,622 um2     25,300 um2
Largest count in the headroom               (25,300 - 830) um2 / 125.2 um2           195
Left for the setup repair                   25,300 - 17,903 - 830 um2                6,570 um2
Utilization before the setup repair         (1,555,622 + 17,903 + 830) um2 /         52.78%
                                            2,982,868 um2
==========================================  =======================================  ==============

The utilization counted the spare cells and had to stay within 53.0% with
the spares, the identification register and the setup repair together.
1,555,622 um2 is the cell and macro area of the routed release 1.2 layout
(``runs/runs.rst``, the row of ``eco_stop_resume.rst``, timing).

11.3 Clock, scan and protection of the spares
---------------------------------------------

The clock pin of each spare flip-flop was put on the nearest leaf of the
core clock's group trees that drove fewer than 8 loads, Liberty's fanout
limit, with one spare flip-flop to a leaf. A tied clock was the first
choice, since it added no sink to the tree that release 1.3 kept from
release 1.2 and took no clock power, but it left every spare flip-flop an
unclocked register, which the sign-off's constraint check reports. Each
spare added one sink and a short wire to a leaf that had room, and the
frozen table excepted the spare flip-flops by name as new sinks of the
clock tree.

No spare went into a scan chain. The eight chains, their groups and their
lengths stayed as in release 1.2 (524 to 536 flip-flops, 2.24% apart), and
no lockup latch was added. The layout stage placed the islands as fixed and
marked every spare instance and tie net ``dont_touch``.

The frozen table excepted every ``spare_*`` instance by name as an added
cell, with the spare plan as its reason. The release 1.3 configuration set
at most 1,400 cells added and 16 cells moved, above the 1,000 cells added
and none moved of release 1.2. The cells added are given in the following
table. A release cell was to move only when the setup repair gave it a
larger size that needed the free sites beside it.

==============================================  ============
Cells added                                     Count
==============================================  ============
Spare and tie cells, 143 islands x 9            1,287
Identification cells (section 11.2)             86
Setup repair                                    27 at most
Total                                           1,400
==============================================  ============

11.4 Identification cells and hand-off
--------------------------------------

The identification register's word was one more case of the offset decode
in the control-register read multiplexer, which the layout stage timed with
the rest. The 40 tie cells stood beside the flip-flops of the write-back
result register in the memory stage, each beside the flip-flop of its bit,
and the two cells of each metal-revision bit abutted.

``make handoff`` wrote the release 1.3 views into ``build/r13/handoff``
from ``build/r13/flow``, ``make handoff-release-1.2`` those of release 1.2
into ``build/eco/handoff`` and ``make handoff-release-1.1`` those of
release 1.1 into ``build/handoff``. The layout stage wrote the spare-cell
map as ``build/r13/flow/reports/spare_map.csv``, 1,287 rows for the 143
islands.
