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
model and testbench changes as patches in ``eco/``. No release 1.2 layout
exists yet, so release 1.2 is not released and not signed off.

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

No tool computes a functional patch, so ``eco/derive_patch.py`` compares the
new synthesis with the routed release netlist sink by sink and copies each
changed sink's cone. The stop gates FD's step enable, and that enable feeds
1,215 registers of the fetch queue, the stack cache and the micro-op
register, so every cone behind it changes. The following table gives the
three derivations that were tried. The proof is the sign-off's ``equiv``
check on the edited netlist against the ECO's synthesis.

=======================================  ===============  ===============================
Derivation                               Cells added /    Proof
                                         removed
=======================================  ===============  ===============================
Reuse of routed nets by random           8,481 / 8,347    fails, 87 registers and 22
signatures                                                macro inputs differ
Rewiring at the gated signals, reuse     5,457 / 2,980    fails, 661 points: reused nets
by signatures                                             matched only on the random
                                                          vectors (a ring write of 0 to
                                                          RUN, for example)
Every unedited sink and every reused     9,320 / 8,985    passes (6 of 6 items, 21 s);
net proved, the failing points' cones                     ``make eco-equiv`` equivalent,
copied whole                                              ``make eco-equiv-bad`` not
=======================================  ===============  ===============================

4 Layout
========

``eco/eco_layout.tcl`` lays the edits onto a copy of the routed database:
new flip-flops become scan flip-flops on the nearest clock-tree leaf and are
stitched into chains of their leaf's group, new cells are spread into free
rows under a density of 0.50 with every release cell locked, repair works on
new cells and nets only, and the touched nets are rerouted incrementally.
An unproved 1,139-cell draft of the edits showed that the stage works.

=====================================  =======================================  ===============================
Figure                                 1,139-cell draft                         Proved patch (9,320 cells)
=====================================  =======================================  ===============================
Chains                                 536 536 525 536 525 524 524 524          536 536 525 536 525 524 524 524
Setup at slow after the edits (stage)  -10.098 ns                               -15.939 ns
Setup at slow after repair (stage)     +0.018 ns                                -1.010 ns, 386 endpoints
Global-route overflow                  0 gcells                                 43,220 gcells, tightest 163%
Router DRC, antennas                   0, 0                                     not routed
Setup / hold, stage extraction         0.045 / 0.104 ns                         --
Sign-off slack (``--only slack``)      func setup -0.062 ns at ``head_pc[11]``  --
=====================================  =======================================  ===============================

The proved patch replaces about 28% of the design's cells, more than a
locked, routed layout can take in free rows, and the stage stops at global
route as it must. The draft is not a result, since its edits fail the
proof. ``signoff/pending`` lists the miss under ``eco_layout``.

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

6 Not done
==========

- No routed release 1.2 layout, so no sign-off of ``jfe_chip_eco``, no
  frozen, timing, IR, DRC or LVS figures of it, no hand-off views of it and
  no own checks on it.
- The next attempt is a patch that gates the step enable, the trap request
  and the other change points in place, with each reused net proved, so that
  the downstream logic is kept.
- ``make model`` was not run: the stop neither reads nor writes the stack
  cache's protocol state (specification section 5.3.8).
