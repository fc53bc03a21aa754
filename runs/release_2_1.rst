..
   ----------------------------------------------------------------------------
   release_2_1.rst : release 2.1 of jfe_chip, SRAM reset and scan_en window
   ----------------------------------------------------------------------------

==========================================
Release 2.1 of jfe_chip
==========================================

1 Result
========

Release 2.1 mends two faults of release 2.0 and is laid out from its RTL. A
core reset now takes the external SRAM's data drivers off the bus together
with its strobes, and ``scan_en`` is timed in its tester window. New base
layers give ``CHIP_ID`` 0x4A46_0500. Its figures come from one run in a clean
clone of commit ``984c306`` with an empty build folder and the locked limits
beside the clone: ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8
ANTENNA_THREADS=3`` on 15 cores, beside a CI run and a sign-off run of the
twin layout of section 5 (6,364 s, exit 0), then ``make handoff`` and ``make
handoff-bad`` in the same clone. The routed DEF's SHA-256 is
``7fc7f02784f8477f624c3522083414d352dbbc811dcef65765ba85f475655452``, the
same as in the working build. The commits after ``984c306`` change only
records and documents.

The run ended with the following verdict.

::

    SIGNOFF OPEN jfe_chip (not signed off): 21 passed; open: bench, coverage,
      mutants, gatesim, routing, power, ir, goals; not applicable: frozen,
      rebuilt, levels, faults, record

``routing:top_layer`` is the ``tool:`` row, as in every release. It was
run again with signoff 1.6d on the release layout, rebuilt from ``2c78fda``
with ``make flow-gds FLOW_THREADS=8`` to the same routed DEF, by ``signoff
run signoff/jfe_chip.toml --only routing -j 4`` (586 s), and failed as
before on the 50 bond-pad port nets on TopMetal2. The other
seven open checks fail for one cause. The case folders of ``tests/cases``
are held fixed with release 2.0's ``CHIP_ID``, 0x4A46_0400, among every
case's expected control registers, and release 2.1 reads 0x4A46_0500 as the
interface specification's section 5.7 requires of new base layers. Every run
that reads a case back therefore fails on that word: nine of the main
testbench's twelve runs on the RTL, both netlists and from every start,
the workload run that gives power its activity, and with them coverage and
mutants, which need every run to pass, IR, which needs power, and the four
goals that come from the workload run. Each stands in ``tb/pending`` with
that cause. The release run's logs hold 658 failure lines of the testbench
(73 in ``bench``, 292 in each netlist of ``gatesim``, 1 in the power
activity), and every one names the held word. An excerpt of the sign-off log
(``build/signoff.log``) follows.

::

    PASS  rtl          6 of 6 items passed, 1484 s
    PASS  crossings    14 of 14 items passed, 1987 s
    OPEN  routing      5 of 6 items passed, 2886 s
    OPEN  power        0 of 1 items passed, 2982 s
    PASS  slack        102 of 102 items passed, 3093 s
    OPEN  bench        8 of 17 items passed, 3815 s
    fail run/test=workload: BENCH FAIL at 1169450.0 ns (workload): case workload:
      f000004c = 4a460500, model expects 4a460400, after: case workload
    OPEN  mutants      1 of 2 items passed, 4432 s
    PASS  drc          3 of 3 items passed, 4872 s
    PASS  exceptions   3 of 3 items passed, 5802 s
    PASS  clocks       78 of 78 items passed, 5803 s
    OPEN  gatesim      6 of 24 items passed, 5979 s

``record`` rewrote the ``jfe_chip`` rows of ``runs/signoff.csv``. They now
lack the bench and power figures, which the open checks did not measure.

2 Changes
=========

2.1 External SRAM port and core reset
-------------------------------------

Release 2.0 gated the ``sram_dq`` output enables with the raw ``rst_n``
pin, while ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` come from pad
registers that only the synchronized core reset clears, on the second
``clk`` edge after the pin falls. A write cycle on the pins when the pin
fell, or launched on the next edge, reached the SRAM with its strobes low
and its data undriven, and the SRAM stored the bus's idle value. The
``resets`` run now cuts a ring word store and native word, half and byte
stores with a core reset at three points of each of cycles -1 to 2, 48
trials. On the release 2.0 RTL 30 of them failed, for example:

::

    core reset 1.0 ns into cycle 0 of a native word store to 400006d0:
      READ gave 3836ffff, expected old 3836c707 or new c7c938f8 or new lower half 383638f8

The enables now come from their pad registers alone, like the strobes, so
every pin of the port changes only after a ``clk`` edge (specification,
section 10.1). The 48 trials pass, and each allowed outcome occurs: old
words from cycle -1, new lower halves from cycle 0 of a word store, new
words from the later cycles. The raw pin's 20 ns bound to the data pads and
its crossing into the pads' capture registers went with the path. From
power-up until the core reset first asserts the port's pins are now
unknown, which the integration notes state.

2.2 ``scan_en`` window
----------------------

Every mode held ``scan_en`` by case analysis, so nothing timed it against
the tester's window of 15 ns to 23 ns after the rising edge of ``test_clk``.
Two sign-off modes now leave it free with those input delays:
``shift_window`` at the staggered edges and ``capture_window`` at the
capture edges (specification, section 12.3). On the release 2.0 layout the
stagger select, which samples ``scan_en`` on the falling edge of the latest
delayed test clock, missed setup at fast:

::

    23.0000   23.0000 v input external delay
    23.4762 v u_pad_scan_en.u_cell/p2c (sg13g2_IOPadIn)
    ...       six inverters and a buffer of the repair tree, the request gate
    25.0283 v u_core.u_clock_reset.stagger_sel$_DFF_NN0_/D
    24.2026   data required time
    -0.8257   slack (VIOLATED)

Repair had hung the select's request gate on a leaf of the tree that it
builds for the 4,200 scan-enable pins. After repair the flow now gives the
select a request gate of its own on the pads' nets, beside the select, and
holds it and its nets from later repair (``flow/stagger_request.tcl``). Every
``scan_en`` endpoint of both modes then passes, as given in section 3.

2.3 Limits and identification
-----------------------------

The locked limits give 32,000 cells, so the synthesized bound is 48,000. The
release synthesizes 28,504. ``CHIP_ID`` reads 0x4A46_0500, with the RTL tie
cells, reference model, model tests, main testbench, tie-list read-back and
the wrong copies of ``make chip-id-bad`` changed together. The hand-off SDC
now includes the two window modes.

3 Timing
========

The sign-off's worst slack of each mode, in ns, is given in the following
table.

==============  ===========  ===========  ==========  ==========
Mode            Setup, slow  Setup, fast  Hold, slow  Hold, fast
==============  ===========  ===========  ==========  ==========
func            +0.764       +3.032       +0.421      +0.141
bist            +0.764       +3.032       +0.421      +0.141
shift           +8.557       +17.696      +0.293      +0.079
capture         +13.108      +15.933      +0.215      +0.039
shift_window    +7.208       +0.567       +0.293      +0.079
capture_window  +7.208       +0.567       +0.215      +0.039
==============  ===========  ===========  ==========  ==========

The window modes' worst setup is the stagger select's ``scan_en`` path, and
their worst hold paths are those of ``shift`` and ``capture``. Of the
``scan_en`` paths alone, hold is worst at +1.337 ns at slow, at the scan
enable of ``u_stack_cache.bottom_reg_index[0]`` in group 3. Func setup at
slow keeps the release margin of +0.10 ns, with its worst path from the
core reset synchronizer to ``applet_read[10]``. The worst port path is
+0.800 ns (output setup of ``sram_dq[12]``). Capture hold at fast is +0.039
ns, from the BIST engine's ``bist_men[7]`` into the handler table.

``make gating-checks`` read 98 clock-gating checks in func, bist and capture
and none in shift, with worst setup +1.311 ns at slow and worst hold +0.285
ns at fast. It reads the four original modes only. The window modes' gating
checks from ``scan_en`` passed within the sign-off's slack check, at least
+8.995 ns setup and +6.366 ns hold at the staggered edges.

4 Layout, checks and hand-off
=============================

Area and structure, from the sign-off and the layout report:

- cell area 592,409 um2 with the spares, utilization 51.67%;
- 28,504 synthesized cells (28,477 in release 2.0), wire length about
  3,205,000 um;
- eight chains of 528 to 531 flip-flops (0.56% apart), one lockup latch, 98
  bank gates each serving one group (13, 13, 32 and 40);
- hold buffers 1,121 cells, 1.46% of the function's cell area;
- signal wiring on Metal1 to Metal5 only, 50 of 50 pins on their sides;
- spare cells within 127.1 um of every function cell.

The own checks passed, and each bad input failed as it must: the scan shift
simulation, the X check, BIST on the netlist, the layout report, the spare
check, the IR check, the gate activity (99 gates within 10 points of the
plan), the clock groups, and the routed netlist's equivalence (EQUIVALENT,
the bad copy NOT-EQUIVALENT). The IR check's workload run noted that it
passed but for the held cases' ``CHIP_ID`` word. The strict antenna deck
found 0 markers in 3,891 s.

The IR check measured both modes from simulated activity, as given in the
following table.

=========  ====  ========  =======  ======  ================
Mode       Rail  Grid mW   Drop mV  Drop    Drop at 1.25 x
=========  ====  ========  =======  ======  ================
Shift      VDD   10.70     1.53     0.142%  0.178%
Shift      VSS   10.70     1.31     0.121%  0.151%
Workload   VDD   14.90     1.28     0.119%  0.148%
Workload   VSS   14.90     1.17     0.108%  0.135%
=========  ====  ========  =======  ======  ================

The check holds the mode of higher power, the workload, at 1.25 times,
while shift has the higher drop on both rails. Both are far under 2%.

``make handoff`` and ``make handoff-bad`` took 164 s together and passed.
The hand-off now carries the SDC of all six modes, and its read-back timed
each at slow and fast (the stagger select's ``scan_en`` setup +0.570 ns at
fast with the hand-off's parasitics). The tie list spells 0x4A46_0500, and
each bad input of the maps failed as it must.

5 The open checks on the same source with release 2.0's word
============================================================

The checks that the held cases keep open were run on the same source with
release 2.0's ``CHIP_ID`` word, in worktrees outside the release clone.

- RTL: commit ``6b7b5c3``, one commit before the identification change,
  with ``signoff run signoff/jfe_chip.toml --only
  lock,design,bench,coverage,mutants -j 4``. Bench 17 of 17, coverage 100%
  of lines and branches, mutants 26 of 30 and 19 of 20, the stop testbench
  counted. The survivors are release 2.0's default-draw survivors
  (specification, section 18.4).
- Layout: the release commit with the base-layer revision and the main
  testbench's ``CHIP_ID`` constant set back to release 2.0's, laid out
  with ``make flow-gds FLOW_THREADS=8`` (routed DEF ``692a8d5b...``, which
  differs from the release's in the tie cells and the placement that
  follows), then ``signoff run signoff/jfe_chip.toml --only
  lock,design,bench,gatesim,power,ir,goals -j 4``. Bench 17 of 17,
  gate-level simulation 24 of 24, workload power 16.72 mW against the goal
  of 24.90 mW, IR drop at the workload's power 0.174% on VDD and 0.138% on
  VSS against 1.6%, and the goals of 1.0 micro-ops per cycle, 0.5 stall
  cycles per stack entry and 5 trap cycles met. The goals check failed
  only on ``die_area_um2``, which that partial run did not measure.

These are figures of a twin, not of the release. They show that the
release's function and power, but for the identification word, are those
that the open checks would have measured.

6 Not run, and weaknesses
=========================

- The release's own sign-off gives no power, IR, coverage, mutant or
  gate-level figure (section 5 gives the twin's).
- ``make cases-check`` fails on the held word in all 66 cases and is left
  out of CI. ``make model-test`` holds every other word, and the whole
  comparison stays as a strict expected failure there.
- ``make chip-id-bad`` now counts a copy as caught only by a read of its
  wrong word, since the release RTL's own chip_id failures name the held
  model word.
- The last shift edge, staggered, to the first capture edge, not staggered,
  is timed by no mode. A path launched in group 3 there has up to 11.4 ns
  less than in ``capture`` at slow, against capture's worst setup slack of
  +13.108 ns.
- The stagger select keeps +0.567 ns of ``scan_en`` setup at fast, behind
  1.2 ns of clock uncertainty. The flow times the functional mode alone, so
  only the sign-off sees the window.
- From power-up until the core reset first asserts, the external SRAM's
  pins are unknown and the chip may drive ``sram_dq``.
- The new test stores to one byte lane and the upper half-word of a word
  only, and tries no idle bus value but the pull-up.
- Not run: ``make model``, ``make stop-sweep``, further mutant draws, the
  metal-only ECO stage.
