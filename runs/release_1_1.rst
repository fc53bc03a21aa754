..
   ----------------------------------------------------------------------------
   release_1_1.rst : release 1.1 of jfe_chip, kit Liberty sign-off
   ----------------------------------------------------------------------------

==========================================
Release 1.1 of jfe_chip
==========================================

1 Result
========

Release 1.1 is commit ``d21a547``, which adds this record. Its figures come from one
run in a clean clone of commit ``48dad81`` with an empty build folder and
the locked limits beside the clone: ``make signoff SIGNOFF_ARGS=--record``
and then ``make handoff`` on 15 cores. The commits between ``48dad81`` and
the release change only records and documents (``runs/``, ``doc/``, the
README) and the two files that this run wrote: ``runs/signoff.csv`` and
``signoff/jfe_chip.scan.toml``, whose chain-end offsets ``make signoff``
regenerates from the layout before the sign-off starts. A second clean
``make signoff`` (without ``--record``) of ``d21a547`` itself, with the
locked limits beside the clone, followed. It rebuilt a routed DEF identical
to the first run's (same SHA-256), left every file of the checkout
unchanged, and gave SIGNOFF OPEN with 29 checks passing, ``record`` (22 of
22 figures) among them, ``routing`` open on ``top_layer`` alone, and every
own check and the strict antenna check passing (3,697 s).

``make signoff`` took 3,619 s (60.3 minutes) and ended with exit status 0.
It rebuilt the chip from the RTL to the sealed, filled GDS, then ran the
sign-off command with 11 jobs, the project's own checks and the strict
antenna check side by side on that layout. ``make handoff`` took 111 s and
``make handoff-bad`` then failed on both bad views, as it must.

The verdict is SIGNOFF OPEN. Of the checks 28 pass, ``lock`` among them, and
``routing`` stays open on its ``top_layer`` item alone, the one row of
``signoff/pending``. That row is a fault of the check (its reason starts with
``tool:``): it counts each port's bond pad on TopMetal2 as a signal above
Metal5, while no signal wire runs above Metal5. The chip is therefore not
signed off.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        72 of 72 items passed, 623 s
    PASS  power        5 of 5 items passed, 1334 s
    OPEN  routing      5 of 6 items passed, 1541 s
            fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ...
    PASS  lvs          27 of 27 items passed, 1541 s
    PASS  ir           2 of 2 items passed, 1848 s
    PASS  mutants      3 of 3 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 3383 s
    SIGNOFF OPEN jfe_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

2 Library change
================

Release 1.0 was synthesized, laid out and read back with the installed
kit's standard-cell Liberty, revision 0.1.4, but the sign-off command's
default corners timed it with the flow platform's copy, revision 0.1.3,
whose delays are shorter. Each of the three corners in
``signoff/jfe_chip.toml`` now names the kit's file of its corner under
``lib``, beside the pads' Liberty. The folder and revision are named once,
as ``STDCELL_LIB_DIR`` and ``STDCELL_LIB_REVISION`` in ``flow/flow.mk``, and
synthesis, layout, the own checks and the hand-off read-back take the files
from there. The Liberty files join every stage's content stamp.
``scripts/check_libraries.py`` (``make libraries``, in CI and ahead of
``make signoff``) fails if a corner reads another file or a file carries
another revision, and ``make libraries-bad`` shows it failing on the
platform's copy.

The run's own scripts read the kit's files and no file of the platform's
library folder (no script of ``build/signoff_full`` names it). The lines
are the following, shortened after the standard-cell file.

::

    timing/func/slow_1p08V_125C/sta.tcl:
      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
    timing/func/fast_1p32V_m40C/sta.tcl:
      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" ...
    timing/func/typ_1p20V_25C/sta.tcl:
      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ...
    power/power.tcl:
      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...

The twelve timing scripts (four modes at three corners), the four
crossings scripts and ``power/clocks.tcl`` carry the same lines. The IR check takes each cell's
power from the power check's results (``ir/VDD.tcl``, ``::so::watts``), so it
rests on the same file. ``make libraries`` printed the following lines.

::

    libraries: fast_1p32V_m40C    .../sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib  revision 0.1.4
    libraries: slow_1p08V_125C    .../sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib  revision 0.1.4
    libraries: typ_1p20V_25C      .../sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib  revision 0.1.4
    libraries: PASS

3 Changes to the layout
=======================

The release 1.0 layout, timed with revision 0.1.4 by the sign-off's
parasitics, electrical, slack, corners, power and IR checks, passed every
one of them, with functional setup at +0.383 ns against +0.406 ns on
revision 0.1.3. Two findings were fixed nevertheless.

The SRAM port's output-enable paths led the functional mode at +0.383 ns.
The enable registers did not sit beside their pads: global placement had
pulled the port's registers toward the logic that feeds them, up to 3 mm of
wire from the address pads, and ``dq_oe_q[8]`` sat 300 um from its pad with
its Q loaded to 96 fF by a scan neighbour 690 um away. The gate into the
pad's enable was a ``nor2b_1`` driving 69 fF with a 0.89 ns slew. Each
address path also crossed the core twice, through the scan-out multiplexer
at its chain's end. The placement now moves every output, enable and
capture register of the port, and the gates that serve one pad alone, to
the row point nearest the pad's pin ahead of the scan stitch, puts each
scan-out multiplexer beside its ``sram_addr`` pad, gives the enable gates
drive 2 and buffers the enable registers' scan loads (specification section
14.4). At placement the ``sram_clk`` group went to +1.368 ns. In the release
the worst port path is the enable of ``sram_dq[0]`` at +0.546 ns, whose pad
faces a macro column, so its enable gate stands about 390 um from the
pad's pin. Timing
repair sized the enable gates back to drive 1, since those paths meet with
that margin.

The core reset reached its 3,921 flip-flops through chains of up to 22
repair buffers, 5.18 ns at slow from the synchronizer's output to
``u_native_fetch.hold_pc[22]``, with recovery at +3.49 ns. It is now a
balanced tree of four levels built at placement (specification section
10.1), and the ring reset one of three levels.

=======================  ===================  ===================
Reset timing, core       Release 1.0 (0.1.4)  Release 1.1
=======================  ===================  ===================
Synchronizer to the      5.18 ns, 22 buffers  2.13 ns, 4 buffers
farthest pin, slow
Recovery, slow / fast    +3.49 / +7.29 ns     +6.39 / +8.12 ns
Removal, slow / fast     +1.12 / +0.40 ns     +1.77 / +0.68 ns
=======================  ===================  ===================

4 Before and after
==================

The figures of release 1.0 on both libraries and of release 1.1 are given
in the following table. The middle column is the ``--only`` run above, on
the release 1.0 layout.

===============================  ==================  ==================  ==================
Figure                           Release 1.0, 0.1.3  Release 1.0, 0.1.4  Release 1.1, 0.1.4
===============================  ==================  ==================  ==================
func and bist setup, slow        +0.406 ns           +0.383 ns           +0.205 ns
func and bist hold, fast / slow  +0.143 / +0.424 ns  +0.132 / +0.403 ns  +0.134 / +0.408 ns
shift setup, slow                +8.466 ns           +8.425 ns           +8.776 ns
shift hold, fast / slow          +0.132 / +0.381 ns  +0.120 / +0.364 ns  +0.118 / +0.378 ns
capture setup, slow              +14.144 ns          +13.990 ns          +13.641 ns
capture hold, fast / slow        +0.114 / +0.352 ns  +0.090 / +0.308 ns  +0.105 / +0.329 ns
Power, workload window           29.79 mW            29.95 mW            30.66 mW
IR drop, VDD / VSS (sign-off)    0.317% / 0.30%      0.319% / 0.30%      0.326% / 0.30%
Cell area                        588,016 um2         same layout         598,598 um2
Hold buffers                     972, 7,261 um2      same layout         1,286, 9,673 um2
Utilization                      51.53%              same layout         51.88%
Wire length                      3,227,850 um        same layout         3,366,185 um
===============================  ==================  ==================  ==================

Functional setup fell by 0.18 ns: the worst path moved from the port to one
internal path (section 5), which repair leaves at the margin it aims for.
Cell area rose by 10,582 um2 (1.8%), from the reset trees' 622 buffers and
314 more hold buffers.

The IR drop of both modes from simulated activity (``make ir-shift``, in the
own checks) is given in the following table. Grid power leaves the pads'
own current out, except for the clock pads.

==================================  ==========  =====  ================  ================
Mode                                Total       Grid   VDD drop          VSS drop
==================================  ==========  =====  ================  ================
Shift, 25 MHz, random patterns      28.36 mW    10.50  1.44 mV, 0.133%   1.25 mV, 0.116%
Functional workload, 100 MHz        27.45 mW    27.40  3.08 mV, 0.285%   2.63 mV, 0.244%
==================================  ==========  =====  ================  ================

The workload is the higher mode on the core grid. At 1.25 times its power
the drop is 0.356% on VDD and 0.304% on VSS, against the specification's 2%
(release 1.0: 26.80 mW, the same percentages to three places).

5 Worst paths
=============

The ten worst paths of each mode were read from the hand-off read-back's
timing logs (``build/handoff/readback/timing_MODE_CORNER.log``) and the
sign-off's reports. What limits each group is given in the following table.

=======================  ==============  ==========================================================
Group                    Slack           Limit
=======================  ==============  ==========================================================
func, bist setup, slow   +0.205 to       ``u_native_fetch.hold_valid`` to ``u_decode.ex_op2[27]``
                         +0.69 ns        alone at +0.205 (35 cells, a ``nor4_1`` and ``nand4_1``
                                         near the end); then the memory stage into the native
                                         macros' address (+0.48), the result multiplexer
                                         (+0.50) and the ``sram_dq`` enables (+0.546 to +0.69),
                                         whose pad takes 4.6 ns of the 5.5 ns that the output
                                         delay leaves
func, bist hold, fast    +0.134 to       Synchronizer stage pairs (``u_ack_sync`` +0.134), BIST
                         +0.194 ns       mask shift pairs (+0.140), BIST write data into the
                                         macros (+0.150) and the ``sram_dq`` enables (+0.194):
                                         short paths that hold repair pads toward its 0.1 ns
                                         margin
shift setup, slow        +8.776 ns       ``addr_q`` to ``sram_addr`` under the test clock: the
                                         output pad against the shift-mode output delay
shift hold, fast         +0.118 to       Scan neighbours in one group (SCD paths), padded by
                         +0.132 ns       hold repair
capture setup, slow      +13.641 ns      ``ring_rx_sync`` into the ring receive shifter, against
                                         the ring's 40 ns input delay
capture hold, fast       +0.105 to       Crossings into synchronizer first stages, which the
                         +0.153 ns       capture mode clocks from the common test clock
=======================  ==============  ==========================================================

6 Strict antenna check and router marker
========================================

The kit's antenna deck, made stricter at run time (``make antenna-strict``,
``runs/antenna_strict.rst``), ran beside the sign-off on this layout in
3,173 s and found no marker.

::

    antenna_strict: 0 markers on 0 gate shapes in report build/flow/checks/antenna_strict/antenna_strict.lyrdb
    antenna_strict: PASS: no antenna ratio above the allowance

The router's one uncounted TopMetal1 marker beside the north VSS pad strap
(DRT-9916) stays. It comes from the flow platform's abstract of the I/O
filler, whose TopMetal1 obstruction is 80 um wide on a 20 um cell. The GDS
holds no TM1.b pair under 1.64 um there, and the sign-off's DRC passes
(``runs/antenna_strict.rst``, section 4).

7 Own checks and hand-off
=========================

Every own check passed, each bad input failing as it must: scan shift
through all eight chains (524 to 525 flip-flops, 1 lockup latch), X check,
BIST on the final netlist, layout report (utilization 51.88%, aspect ratio
0.999, keep-out empty, signal wiring on Metal1 to Metal5 only, hold buffers
1.62% of cell area), IR of both modes and the strict antenna check.

``make handoff`` read every view back. The summary's timing lines are the
following (OpenSTA on the hand-off netlist, SPEF and SDC, for information).

::

    func     slow_1p08V_125C     0.200   0.410    0.000          1  clk ring_clk sram_clk
    func     fast_1p32V_m40C     3.040   0.130    0.000          1  clk ring_clk sram_clk
    shift    fast_1p32V_m40C    17.420   0.120    0.000        272  test_clk test_clk_g0 ...
    capture  fast_1p32V_m40C    16.130   0.100    0.000         16  test_clk test_clk_g0 ...
    slow_1p08V_125C setup -0.240 hold 0.730 ns, clk to sram_addr[0] 8.300 ns, ring_clk to ring_tx_data 9.030 ns
    Result: every view read back, 73 s

The slow Liberty view, timed as one cell on the board netlist, reads -0.240
ns on the input ``sram_dq[7]``, whose setup arc in the view is 0.72 ns. Flat
timing of the same layout gives +1.33 ns from that pin to its capture
register ``dq_in_q[7]``. ``sram_dq[7]`` is also the scan input of chain 7,
and the views lack the functional mode's false paths to the scan data pins
(integration notes, section 8.3), so the arc is most likely that scan-in
path, whose first flip-flop lies across the core; this was not traced in the
view. Release 1.0's view read +0.250 ns there.

The flow's own report of the routed layout (``build/flow/reports/eco_timing.txt``,
the ``release_1_1.rst`` row of ``runs/runs.rst``) gives +0.045 ns at the slow
corner, on the raw reset's 10 ns bound from ``rst_n`` to the ``sram_dq`` bond
pads. That report starts the path at 2.139 ns of input external delay, and
the hand-off read-back of the same path gives +2.04 ns. Sign-off passes it.

8 What failed or was not checked
================================

- ``routing:top_layer`` stays open as a tool row, so the chip is not signed
  off.
- The enable gates of the data pads end at drive 1, as repair sized them;
  the port's paths meet with +0.546 ns.
- The slow Liberty view reads -0.240 ns at the board on ``sram_dq[7]``,
  most likely on a scan-in path that the functional mode makes false
  (section 7); the arc was not traced.
- ``make model`` was not run (the RTL is unchanged since the freeze).
