..
   ----------------------------------------------------------------------------
   release_1_2.rst : release 1.2 of jfe_chip, precise stop and resume as an ECO
   ----------------------------------------------------------------------------

==========================================
Release 1.2 of jfe_chip
==========================================

1 Result
========

Release 1.2 is the commit that adds this record. Its figures come from one
run in a clean clone of commit ``6ff1f34`` with an empty build folder and
the locked limits beside the clone: ``make signoff SIGNOFF_ARGS=--record
FLOW_THREADS=8 ANTENNA_THREADS=3`` on 15 cores, then ``make handoff`` and
``make eco-handoff-bad``. The commits after ``6ff1f34`` change only records
and documents (``runs/``, ``doc/``, ``tools/README.rst``, the README) and
``runs/signoff.csv``, which this run wrote.

``make signoff`` took 7,136 s (119 minutes) and ended with exit status 0. It
rebuilt release 1.1 from the RTL to the sealed, filled GDS, then the ECO on
its routed database: the patched copy, its synthesis, the netlist edits,
the functional and timing stages and the ECO's GDS. It ran both sign-offs
side by side, each with 6 jobs, with the project's own checks and the strict
antenna check beside each. The release 1.1 routed DEF is the same, bit for
bit, as the working tree's, and ``--record`` left release 1.1's rows of
``runs/signoff.csv`` unchanged; it added the ECO's 20 rows.

Both configurations end SIGNOFF OPEN with one open item, the ``tool:`` row
``routing:top_layer`` of ``signoff/pending``: the check counts each port's
bond pad on TopMetal2 as a signal above Metal5, while the sign-off's own
wire figures put no signal wire on TopMetal1 or TopMetal2 (0 um each). The
ECO's ``frozen``, ``equiv`` and ``rtl`` pass. The chip is therefore not
signed off.

::

    SIGNOFF OPEN jfe_chip (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jfe_chip_eco (not signed off): 29 passed; open: routing;
      not applicable: rebuilt, levels, faults, record

The ECO's lines, shortened:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        17 of 17 items passed, 140 s
    PASS  frozen       7 of 7 items passed, 590 s
    PASS  equiv        6 of 6 items passed, 1123 s
    PASS  coverage     3 of 3 items passed, 1209 s
    PASS  rtl          6 of 6 items passed, 2395 s
    PASS  lvs          27 of 27 items passed, 2582 s
    OPEN  routing      5 of 6 items passed, 3610 s
            fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ...
    PASS  slack        72 of 72 items passed, 3687 s
    PASS  drc          3 of 3 items passed, 5429 s
    PASS  ir           2 of 2 items passed, 5447 s
    PASS  mutants      3 of 3 items passed, 6012 s
    PASS  goals        6 of 6 items passed, 0 s

The own checks and the strict antenna check passed on both layouts
(section 7).

A second clean ``make signoff FLOW_THREADS=8 ANTENNA_THREADS=3`` (without
``--record``) of the release commit itself, ``00562e6``, with the locked
limits beside the clone, followed. It rebuilt the same routed DEFs of both
configurations (same SHA-256), left every file of the checkout unchanged,
and gave SIGNOFF OPEN for both, with ``record`` passing against
``runs/signoff.csv`` (22 of 22 figures each) and ``routing`` open on
``top_layer`` alone: ``jfe_chip`` 29 checks pass, ``jfe_chip_eco`` 30. The
own checks and the strict antenna check passed on both layouts again
(6,492 s).

2 Change and reason
===================

Release 1.1 stops the core imprecisely over the ring: a Java-mode stop
flushes the micro-ops in ID and EX while ``JSP`` and the slot tags keep
their effect, and a native stop keeps no address, so a stopped applet
cannot be continued. Field devices need to stop an applet, reconfigure the
device over the ring and continue the applet. Release 1.2 stops at a
native instruction or a bytecode boundary, records the stop point and the
mode in ``STOP_PC`` (0x048) and ``CORE_STATUS``, and resumes there by
``CORE_CTRL`` bit 1 (specification section 5.3, interface section 5,
integration notes section 6.4). The stop is bounded by 2 x depth + 15
cycles, and the ring's frame spacing keeps the next ring access at least
3,340 ns behind the longest drain, at depth 24 (specification sections 5.3.4
and 5.3.5).

Release 1.2 is a functional ECO on the routed release 1.1 database.
``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``flow/`` and
``signoff/jfe_chip.toml`` keep their release 1.1 content, and ``make``
rebuilds release 1.1 from this checkout. The RTL, reference-model and
testbench changes are the patches of ``eco/``, which ``make eco-src``
applies to a copy under ``build/eco/src``. The stop-and-resume tests, the
netlist patch and the functional layout stage are recorded in
``runs/eco_stop_resume.rst``.

The ECO's files (the patches, ``eco/hooks.py``, the patched-copy and
netlist-edit rules, ``signoff/jfe_chip_eco.toml`` and its frozen table)
stand at the release commit, whose make rebuilds this layout. Later
commits hold release 1.2's function in ``rtl/``, ``tb/``, ``model/`` and
``tests/`` themselves, and ``make stop-sweep`` runs the stop sweep of
``make eco-stop-sweep`` on that source.

3 The ECO
=========

The ECO is made in four scripted steps, each a make target with a content
stamp, from the routed release 1.1 database (``build/flow/5_3_eco``).

==================================  ==========================================
Step                                What it does
==================================  ==========================================
``make eco-synth``                  synthesis of the patched copy, with the
                                    release's script and settings
``make eco-edits``                  gates at the RTL patch's change points
                                    (``eco/hooks.py``) and proved cones for the
                                    111 sinks they leave changed
                                    (``eco/derive_patch.py``): 784 cells
                                    created, 355 deleted
Functional stage                    ``eco/eco_layout.tcl``: the edits on a
(``5_3_functional``)                copy of the routed database, new
                                    flip-flops as scan flip-flops on clock
                                    leaves of their group, stitched into the
                                    chains, new cells spread into free rows,
                                    release cells locked, repair of the new
                                    cells and nets, incremental route
Timing stage (``5_3_eco``)          ``eco/eco_timing.tcl``: setup repair timed
                                    with the hand-off's extraction
                                    (``eco/eco_parasitics.tcl``), release
                                    cells sized up only where the larger cell
                                    fits at the same origin, buffers in free
                                    rows, incremental route
``make eco-gds``                    the flow's own export, fill, seal and GDS
                                    rules in ``build/eco/flow``
==================================  ==========================================

The sign-off's ``frozen`` check compares the ECO's final database with
the routed release 1.1 database (``build/flow/6_final.odb``), keeping
ports, pins, pin order, outline, placement and clock tree. Its exceptions,
by name, are the 35 new registers, which join the clock tree, and the 344
release cells that the patch replaces (``signoff/jfe_chip_eco.frozen.toml``,
written by ``eco/frozen_table.py``). Its figures, with the stages' own
counts, are given in the following table.

==========================================  ============================
Figure                                      Release 1.2 against 1.1
==========================================  ============================
Cells added (``frozen``)                    960: 924 of the functional
                                            stage, 36 buffers of the
                                            timing stage
Cells removed                               344
Cells resized (in place)                    14
Cells moved                                 0
Nets rerouted                               2,410
New flip-flops                              35, scan flip-flops on
                                            clock leaves of their group
Chains                                      536 536 525 536 525 524 524
                                            524 (2.24% apart), one
                                            lockup latch, as in 1.1
Router DRC, antennas                        0, 0 after each stage
Goals of ``jfe_chip_eco.toml``              cells added at most 1,000,
                                            cells moved 0: met
==========================================  ============================

The 35 new flip-flops are scan flip-flops stitched into the existing
chains of 524 and 525 flip-flops. A chain may take at most 25 of them to
keep every chain within 5% of the shortest (550 against 524). All 35 in the
two chains of one shift group, 18 and 17, would give 543, 3.6% above the
shortest. The functional stage therefore shares them out over the chains
whose group's clock leaves lie near them, and no chain takes more than 12
(536 against 524, 2.3%).

The functional stage missed setup at slow by 0.136 ns on four endpoints
after three attempts (``runs/eco_stop_resume.rst``, section 4). The timing
stage, the fourth attempt, found the cause in the stage's timer: the layout
tool's own extraction read those paths about 0.3 ns better than the
sign-off. Timed with the hand-off's extraction, which gave the sign-off's
slack within 1 ps, it sized 14 cells up in place, took back 14 sizes
that did not fit (among them the worst path's ``buf_1``, ``_43740_``) and
added 36 buffers, which brought func and bist setup at slow to +0.024 ns.
The routed DEFs of both stages were the same, bit for bit, in the clean
clone and in the working tree.

4 Before and after
==================

The figures of both configurations come from the same run. Release 1.1's
are those of ``runs/release_1_1.rst``, to the last digit.

===============================  ==================  ==================
Figure                           Release 1.1         Release 1.2
===============================  ==================  ==================
func and bist setup, slow        +0.205 ns           +0.024 ns
func and bist setup, typ / fast  +2.251 / +3.035 ns  +2.248 / +3.036 ns
func and bist hold, fast / slow  +0.134 / +0.408 ns  +0.088 / +0.412 ns
shift setup, slow                +8.776 ns           +8.762 ns
shift hold, fast / slow          +0.118 / +0.378 ns  +0.117 / +0.371 ns
capture setup, slow              +13.641 ns          +13.652 ns
capture hold, fast / slow        +0.105 / +0.329 ns  +0.088 / +0.331 ns
SRAM port, worst path, slow      +0.546 ns (enable   +0.541 ns (enable
                                 of ``sram_dq[0]``)  of ``sram_dq[0]``)
Power, workload window           30.66 mW            30.85 mW
IR drop, sign-off                0.326% (3.52 mV)    0.329% (3.55 mV)
IR drop, workload, own,          0.285% / 0.244%     0.287% / 0.244%
VDD / VSS                        at 27.40 mW         at 27.60 mW
IR drop, shift, own, VDD / VSS   0.133% / 0.116%     0.133% / 0.117%
                                 at 10.50 mW         at 10.50 mW
Cell area (standard cells)       598,598 um2         606,679 um2
Hold buffers                     1,286, 9,673 um2    1,257, 9,458 um2
                                 (1.62%)             (1.56%)
Utilization (own, core less      51.88%              52.15%
keep-out)
Wire length (signal)             3,366,185 um        3,491,018 um
Vias                             321,632             332,639
Registers, synthesized cells     4,196, 32,577       4,231, 32,580
Coverage, lines / branches       98.8% / 98.2%       98.9% / 98.3%
Mutants, all / control           86.7% / 95.0%       86.7% / 95.0%
===============================  ==================  ==================

The ECO costs 0.18 ns of functional setup: the stop gates lengthen FD's
step and count terms, which the worst paths run through (section 5). The
timing stage aimed at +0.05 ns and stopped at +0.031 ns on its estimated
wires, where further buffers gained less than they cost; the routed result
reads +0.024 ns at the sign-off. Hold at fast fell from +0.134 to
+0.088 ns in func, bist and capture. The worst hold path now runs from the
ring agent's ``ra_addr[9]`` through the ECO's new address gates
(``eco_cell_265``, ``eco_cell_266``) into the native code macros; the
functional stage repairs hold into the SRAMs to 0.1 ns on the layout
tool's extraction, and the sign-off reads 0.088 ns, which is met. Cell area
rose by 8,081 um2 (1.35%) and wire length by 3.7%. The layout report counts
29 fewer hold buffers.

5 Worst paths
=============

The ten worst paths of each mode were read from the hand-off read-back's
timing logs of the release run (``build/eco/handoff/readback/timing_MODE_CORNER.log``,
setup at slow, hold at fast) and the sign-off's reports. What limits each
group is given in the following table.

=======================  ==============  ==========================================================
Group                    Slack           Limit
=======================  ==============  ==========================================================
func, bist setup, slow   +0.024 to       Fetch-queue predecode into FD: ``queue_pd[68]`` to
                         +0.17 ns        ``uop[17]`` (+0.024) and ``jsp[9]`` (+0.028), then
                                         ``uop[86]``, ``jsp[8]``, ``head_pc`` and ``queue_pd``
                                         (+0.07 to +0.17). These run through FD's count and step
                                         gates, which the stop's hooks extend (the ECO's
                                         ``count_ok`` and ``fd_step`` gates, about 0.4 and 0.66 ns
                                         before the timing stage), and end in release cells that
                                         the timing stage could not size up in place. The memory
                                         stage's ``w_source[1]`` into the native fetch address
                                         (+0.08) and into the applet macro's enable (+0.17) is the
                                         one group that does not pass FD.
func, bist port, slow    +0.54 to        ``sram_dq`` output enables, as in release 1.1 (+0.546):
                         +0.72 ns        the pad takes most of the 5.5 ns that the output delay
                                         leaves
func, bist hold, fast    +0.088 to       ``ra_addr[9]`` and ``pc_read[3..7]`` into the native code
                         +0.17 ns        macros' address pins (+0.088 to +0.14), through the ECO's
                                         new native-fetch address gates; then the ring
                                         synchronizers' second stages (+0.13 to +0.17)
shift setup, slow        +8.76 ns        ``sram_addr`` outputs in shift, as in release 1.1
shift hold, fast         +0.117 to       scan hops between neighbouring flip-flops (+0.117 to
                         +0.13 ns        +0.13), as in release 1.1 (+0.118)
capture setup, slow      +13.65 ns       ``ring_rx_sync`` into the ring receiver, as in 1.1
capture hold, fast       +0.088 ns       the same macro address paths as func
=======================  ==============  ==========================================================

The worst func path, from ``queue_pd[68]`` to ``uop[17]``, still ends in a
release ``buf_1`` driving 96 fF (``_43740_``, 0.62 ns) and a ``nand4_1``
with a 0.98 ns slew (``_55207_``, 1.08 ns): neither has room for a larger
cell at its origin. Its arrival came 0.157 ns earlier through the timing
stage's sizes and buffers (``_34374_`` went from ``inv_4`` to ``inv_8``, for
one), and its endpoint flip-flop, like that of ``jsp[9]``, was sized up in
place (``sdfrbpq_1`` to ``sdfrbpq_2``): from -0.136 ns to +0.024 ns.

6 Timing views and ``sram_dq[7]``
=================================

The slow Liberty view of release 1.1 reads -0.240 ns at the board on
``sram_dq[7]``. The arc was traced to the chain-7 scan-in path: the pad's
core net runs through ``rebuffer11059`` and ``rebuffer7765`` to the SCD pin
of ``u_core.u_stack_cache.lv_offset[5]``. The functional constraints cut
that check with a false path to the pin, and a timing model cannot carry an
exception to an internal pin, so the view kept a setup of 0.72 ns on the
port. It is no functional path.

The release 1.2 views are written by ``eco/handoff_liberty.tcl``, which
disables the clock-to-SCD checks of every scan flip-flop before
``write_timing_model``, so the functional views keep only functional arcs.
Each corner is written in a session of its own. On the release 1.2 layout
the views give the following, read on the board netlist with the
functional port constraints, against flat timing of the same layout with
the hand-off's slow parasitics.

==================================  ===============  ===============
Figure, slow corner                 Liberty view     Flat timing
==================================  ===============  ===============
``sram_dq[7]`` in, to               +1.272 ns        +1.324 ns
``u_xsram_ctrl.dq_in_q[7]``
``sram_dq`` inputs, all             +1.18 to         --
                                    +1.27 ns
Worst pin: ``sram_dq[0]`` out       +0.493 ns        --
(``sram_clk``)
``sram_dq[7]`` out (``sram_clk``)   +0.738 ns        --
==================================  ===============  ===============

The hand-off read-back gives the slow view +0.490 ns of setup and
+0.740 ns of hold at the board, and the fast view +0.180 ns of hold. The
figures come from ``build/eco/handoff`` of ``make handoff`` in the release
clone (149 s), whose Liberty views and netlist were the same, byte for byte,
as those of a run in the working tree on the same layout.

7 Own checks on the ECO layout
==============================

The project's own checks (``make own-checks`` with ``BENCH_ROOT`` on the
patched copy) and the strict antenna check ran on the ECO's layout in the
same ``make signoff``, and all passed.

==================================  ==========================================
Check                               Result on the release 1.2 layout
==================================  ==========================================
Scan shift simulation, 8 chains     PASS: 21,510 checks, 0 mismatches, each
                                    root rises once a test-clock cycle; the
                                    swapped description fails, as it must
X check, four-state run             PASS; the run without reset fails
BIST on the final netlist           PASS, with the patched testbench
Layout report                       PASS: utilization 52.15%, hold buffers
                                    1.56%, chains 524 to 536 (2.24% apart),
                                    signal wiring on Metal1 to Metal5 only,
                                    keep-out empty
IR drop of both modes from          PASS: workload 0.287% VDD, 0.244% VSS at
simulated activity                  27.60 mW on the grid; shift 0.133% and
                                    0.117% at 10.50 mW; at 1.25 times the
                                    workload 0.359% and 0.306% against 2%;
                                    a source on an input pad fails
Strict antenna deck on the GDS      PASS, no marker
==================================  ==========================================

The same checks passed on the release 1.1 layout in the same run. The scan
description is rewritten from the ECO's chains
(``signoff/jfe_chip_eco.scan.toml`` by ``scripts/scan_offsets.py``, and the
hand-off's ``jfe_chip_scan.toml``), and the read-back traces all eight
chains through the ECO's netlist.

The patched copy's function was tested outside this run on the same
patches (``runs/eco_stop_resume.rst``, section 2): ``make eco-stop-sweep``
passes all 50 windows, every cycle of the stop cases, and the stop
testbench's four runs pass in the sign-off's ``bench`` check above.

8 Failed, open or not checked
=============================

- ``routing:top_layer`` stays open in both configurations, the one row of
  ``signoff/pending``. Its reason starts with ``tool:``: the check counts
  the ports' bond pads on TopMetal2 as signals above Metal5. It was tried
  again in this run with the sign-off command of this machine and failed
  the same way, on the same 50 port nets. The layout report's check of the
  routed DEF, and the sign-off's own wire figures (0 um on TopMetal1 and
  TopMetal2), stand in for it.
- The chip is not signed off: only SIGNOFF PASS signs off.
- The timing stage's margin is small: func and bist setup at slow is
  +0.024 ns, and the two worst endpoints are within 4 ps of each other.
- ``eco/hooks.py`` holds this patch's change points at stack-cache depth
  15; another patch or depth needs its own hooks.
- The stop testbench reaches trap cycles 2 and 3 only through one case's
  two back-to-back ``checkcast`` traps, and it compares the register file
  only through the native case's checksum.
- The functional stage's own timing reads the new paths about 0.3 ns
  better than the sign-off; the timing stage, not the functional one, is
  timed as the sign-off is.
- Equivalence covers the functional mode only (``scan_en`` and
  ``test_mode`` held at 0); the test modes rest on the scan shift
  simulation and BIST on the netlist.
- The hand-off's Liberty views model the functional mode at the pins only
  (integration notes, section 8.3).
- Not run on this commit: ``make model`` (the stop neither reads nor
  writes the stack cache's protocol state, specification section 5.3.8) and
  ``make eco-stop-sweep`` (run on the same patches, ``runs/eco_stop_resume.rst``,
  section 2).
