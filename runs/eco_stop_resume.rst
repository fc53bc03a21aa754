..
   ----------------------------------------------------------------------------
   eco_stop_resume.rst : release 1.2 stop-and-resume ECO, attempts so far
   ----------------------------------------------------------------------------

==============================================
Release 1.2 ECO of the precise stop and resume
==============================================

1 Change and reason
===================

Release 1.1 stops the core imprecisely over the ring: a Java-mode stop
flushes the micro-ops in ID and EX while ``JSP`` and the slot tags keep their
effect, and a native stop keeps no address, so a stopped applet cannot be
continued. Release 1.2 stops at an instruction or bytecode boundary and
resumes there (specification section 5.3, interface section 5.2). It is
built as a functional ECO on the routed release 1.1 database, with the RTL,
model and testbench changes as patches in ``eco/``. The functional layout
stage missed setup at the slow corner by 0.136 ns on four endpoints after
three attempts. A fourth, a timing repair stage on the routed functional
layout (section 4.1), meets it: +0.024 ns at the sign-off. The release run
of both configurations is recorded in ``runs/release_1_2.rst``.

The patches, ``eco/hooks.py``, the patched-copy rules and
``signoff/jfe_chip_eco.toml`` named here stand at the release commit
``00562e6``. Later commits hold the patched function in ``rtl/``, ``tb/``,
``model/`` and ``tests/`` themselves. ``make eco-stop-sweep`` of this
record is ``make stop-sweep`` there, run on that source, and
``eco/eco_layout.tcl``, ``eco/eco_timing.tcl`` and
``eco/eco_parasitics.tcl`` stay as the general stages of a metal-only
change.

2 Function of the patched copy
==============================

The three patches apply to a clean checkout (``make eco-src``), and the
following runs were made on the patched copy.

==========================================  ==========================================
Run                                         Result
==========================================  ==========================================
``make eco-bench`` (lock, design, bench)    PASS, 17 of 17 bench items, 25 s
``make eco-function`` (coverage, mutants)   coverage PASS (98.8% lines, 98.2% branches by
                                            the main bench); mutants PASS (83.3% of all
                                            and 95.0% of control by the main bench, the
                                            stop bench counted in the check), 797 s
Stop testbench, four sign-off runs          all BENCH PASS: 24, 11, 6 and 4 ring stops
                                            (``stop_java``, ``stop_native``,
                                            ``stop_random``, ``stop_resets``), 27 s
``make eco-stop-sweep``                     50 of 50 windows pass, 499 s: every cycle of
                                            ``stop_java`` (0 to 899) and ``stop_native``
                                            (0 to 330), the program's own stops, Java
                                            state written while stopped, random stops,
                                            12 core and 12 ring resets in the drain
Stop testbench on the release 1.1 RTL       fails (440 and 176 mismatches), as it must
Stop inside a stack bytecode allowed        ``stop_java`` fails at cycles 45, 49, 61, 384
(planted in a copy of the RTL patch)
Stop during the trap lookup allowed         ``stop_java`` fails at cycles 308 to 331
(planted in a copy of the RTL patch)
==========================================  ==========================================

The stop bench reaches trap cycles 2 and 3 only through two back-to-back
``checkcast`` traps of its case, and it compares the register file only
through the native case's checksum. The RTL patch adds 35 flip-flops, and its
synthesis has 32,610 cells against 32,607 for release 1.1.

3 Netlist patch
===============

No tool computes a functional patch. The stop gates FD's step enable, and
that enable feeds 1,215 registers of the fetch queue, the stack cache and
the micro-op register, so every cone behind it changes. The following table
gives the four derivations that were tried. The proof is the sign-off's
``equiv`` check on the edited netlist against the ECO's synthesis.

=============================================  ===============  ===============================
Derivation                                     Cells created /  Proof
                                               deleted
=============================================  ===============  ===============================
Cones copied, routed nets reused by random     8,481 / 8,347    fails, 87 registers and 22
signatures                                                      macro inputs differ
Rewiring at the gated signals, reuse by        5,457 / 2,980    fails, 661 points: reused nets
signatures                                                      matched only on the random
                                                                vectors (a ring write of 0 to
                                                                RUN, for example)
Every unedited sink and reused net proved,     9,320 / 8,985    passes, 21 s; cannot be routed
failing points' cones copied whole                              (43,220 gcells over capacity)
Gates at the change points (``eco/hooks.py``)  784 / 355        passes, 34 s
and proved cones for the 111 sinks left
=============================================  ===============  ===============================

``eco/hooks.py`` synthesizes a copy of the release RTL with the change
points' signals kept, matches each to the routed nets that carry it (proved
equal or complementary by yosys-abc) and gives those nets the new function:
FD's trap, count and step terms with the new ``iinc`` window, decode's valid
input, the memory stage's flush, start, Java entry and read data, and the
start and entry addresses. ``eco/derive_patch.py`` then copies the cones of
the 111 sinks that the hooks leave changed (the 35 new registers, the
native fetch address, ``JPC`` and a few more), against the hooked netlist.
``make eco-edits`` makes both from a clean build folder in about 8 minutes.

4 Layout
========

``eco/eco_layout.tcl`` lays the edits onto a copy of the routed database:
new flip-flops become scan flip-flops on the nearest clock-tree leaf and are
stitched into chains of their leaf's group, new cells are spread into free
rows under a density of 0.50 with every release cell locked, repair works on
new cells and nets only, and the touched nets are rerouted incrementally.
The following table gives the layouts of the change-point patch. Sign-off
figures come from ``signoff run signoff/jfe_chip_eco.toml --only
equiv,frozen,slack,goals`` on each layout in the working tree. The clean
clone's ``make signoff-eco`` of ``9933935`` rebuilt the second layout bit
for bit (same DEF) and gave the same slacks.

==========================================  ==============  ==============  ==============
Figure                                      Repair room     Repair room     0.3 ns, no
                                            0.1 ns          0.3 ns          step gate
==========================================  ==============  ==============  ==============
Cells added / removed / moved (frozen)      1,395 / 700 /   924 / 344 / 0   927 / 344 / 0
                                            0 (older
                                            patch)
Nets rerouted                               2,801           2,302           2,332
Chains                                      536 536 525     536 536 525     536 536 525
                                            536 525 524     536 525 524     536 525 524
                                            524 524         524 524         524 524
Router DRC, antennas                        0, 0            0, 0            0, 0
Func setup at slow (sign-off)               -0.221 ns       -0.136 ns       -0.231 ns
Func hold at fast (sign-off)                --              +0.088 ns       +0.091 ns
``equiv``, ``frozen``                       pass, pass      pass, pass      pass, pass
==========================================  ==============  ==============  ==============

The best layout is pictured in ``runs/jfe_chip_eco.png``, drawn by the
flow's picture script from its routed database.

The worst path of the best layout, from ``queue_pd[68]`` to
``uop[17]``, runs through the decoder's count and step gates of the ECO and
ends in a release ``buf_1`` driving 96 fF (0.62 ns) and a ``nand4_1`` with a
0.98 ns slew (1.08 ns), which the stage may neither resize nor move. Without
the step gate, which the count and trap gates make redundant, that path
passes, and the worst path moves to the native code bank's enable from
``w_source[1]`` (-0.231 ns). ``signoff/pending`` lists the miss. The
release 1.1 figures of the same paths are +0.205 ns in func mode.

The slacks of the other modes on the best layout are given in the following
table, against release 1.1.

=======  ===============  ===============  ===============  ===============
Mode     Setup, slow      Setup, slow      Hold, fast       Hold, fast
         (1.1)            (ECO)            (1.1)            (ECO)
=======  ===============  ===============  ===============  ===============
func     +0.205 ns        -0.136 ns        +0.134 ns        +0.088 ns
bist     +0.205 ns        -0.136 ns        +0.134 ns        +0.088 ns
shift    +8.776 ns        +8.762 ns        +0.118 ns        +0.117 ns
capture  +13.641 ns       +13.652 ns       +0.105 ns        +0.088 ns
=======  ===============  ===============  ===============  ===============

4.1 Timing repair stage
-----------------------

The three attempts above repaired only the new cells and nets, timed with
the layout tool's own extraction. That extraction reads the worst paths of
the ECO layout about 0.3 ns better than the sign-off: on the best layout it
gave +0.161 ns at ``uop[17]``, where the sign-off read -0.136 ns. The
hand-off's extraction of the routed DEF (fresh technology views with the
kit's via resistances, the kit's rules, the capacitance scaled 1.12 for the
slow corner) gave -0.137 ns there, and a TNS of -0.407 ns against the
sign-off's -0.409 ns.

``eco/eco_timing.tcl`` is a stage of its own on the routed functional
layout (``5_3_functional``), and writes ``5_3_eco``. It reads that
extraction (``eco/eco_parasitics.tcl``) and repairs setup to a margin of
0.05 ns in two steps. First, sizing up only: a start cell that takes a
larger size keeps it only where the larger cell fits at the same origin and
orientation, clear of every other cell, and otherwise goes back and is held;
three rounds. Second, buffers only, with every start cell held at its size.
Hold is then repaired only where it misses. Every start cell is locked
around legalization, and only the nets whose pins changed and the nets of
the resized cells are rerouted.

==========================================  ===============================
Figure (the stage's log and reports)        Result
==========================================  ===============================
Start, hand-off extraction                  setup -0.137 ns, TNS -0.407 ns
After sizing, three rounds                  -0.097 ns; 14 cells resized in
                                            place, 14 sizes taken back for
                                            want of room (``_43740_``, the
                                            ``buf_1`` of the worst path,
                                            among them)
After buffering                             +0.031 ns (estimated wires on
                                            the changed nets), 36 buffers
Hold repair                                 nothing missed
Incremental route                           102 nets, no overflow, router
                                            DRC 0, antennas 0
Routed, hand-off extraction                 +0.023 ns
Sign-off (``--only slack``)                 +0.024 ns func and bist setup at
                                            slow; hold +0.088 ns at fast
==========================================  ===============================

Two repairs of the same database that were not kept show why the steps are
split. Sizing and buffering in one call, free to size down, resized 586
cells and added 248 buffers for nine endpoints, and the repair left 103
release cells off their origins, which stopped the stage; each new size is
now put back on its cell's old origin before it is judged. Buffering a few cells at a time
after the sizing rounds added none, since the repair weighed 1% of the
period against 2.8% of area; the stage therefore sets the weight to 20.

5 Timing views
==============

The slow Liberty view of release 1.1 read -0.240 ns at the board on
``sram_dq[7]``. The arc is the chain-7 scan-in path: the pad's core net runs
through ``rebuffer11059`` and ``rebuffer7765`` to the SCD pin of
``u_core.u_stack_cache.lv_offset[5]``, whose check the functional
constraints cut with a false path to the pin, which the model drops. The
ECO's view step (``eco/handoff_liberty.tcl``) disables the clock-to-SCD
checks of every scan flip-flop before it writes the model. Run on the
release 1.1 layout in a scratch folder, the slow view then reads +1.28 ns on
``sram_dq[7]`` (flat timing gives +1.33 ns to ``dq_in_q[7]``) and +0.50 ns at
worst.

6 Other checks of the best layout
=================================

The clean clone's ``make signoff-eco SIGNOFF_ARGS=--record`` of ``9933935``
rebuilt release 1.1, the patched copy, the edits and the best ECO layout
(the same edits and routed DEF as the working tree's) and ran the ECO's
sign-off on it (94 minutes, exit 2). Its checks gave the following.

==================================  ==========================================
Check                               Result
==================================  ==========================================
lock, design, size, structure,      pass
bench, coverage, mutants,
placement, antenna, crossings,
grid, macros, parasitics,
electrical, corners, power,
clocks, sdc, constrained,
exceptions, drc, lvs, ir, rtl,
gatesim, equiv
slack                               fails, func and bist setup at slow
                                    -0.136 ns (``signoff/pending``)
routing                             fails on ``top_layer``, the tool row of
                                    release 1.1 (bond pads on TopMetal2)
frozen                              error: the run lacked the release's
                                    ``6_final.odb``; ``make signoff-eco`` now
                                    builds it first, and the check passes in
                                    the working tree (344 removed and 35 new
                                    registers excepted by name)
goals                               error: the ECO size figures come from
                                    the frozen check, which had not run
record                              not judged: the run wrote its figures
                                    with ``--record``; they are not
                                    committed, since the run failed
==================================  ==========================================

The strict antenna check of that run passed on the ECO's GDS, and its scan
shift simulation failed for the reason below. The project's own checks were
then run on the best layout in the working tree:
the scan shift simulation through all eight chains passes (and fails on a
swapped description), BIST on the final netlist passes with the patched
testbench, and the four-state run passes (and fails without reset). The
chain description first named the new registers with the stage's ``eco_``
prefix, which the netlist no longer matched; the stage now keeps the
synthesis' register names.

7 Not done
==========

- This record's section 6 is the run of ``9933935``, before the timing
  stage. The release run of both configurations, the hand-off views and the
  checks left out here are in ``runs/release_1_2.rst``.
