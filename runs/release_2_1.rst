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
clone of commit ``fd3d2e8`` with an empty build folder and the locked limits
beside the clone: ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8
ANTENNA_THREADS=3`` on 15 cores, beside a CI run (3,941 s, exit 0), then
``make handoff`` and ``make handoff-bad`` in the same clone (86 s, exit 0).
The routed DEF's SHA-256 is
``7fc7f02784f8477f624c3522083414d352dbbc811dcef65765ba85f475655452``.

The run ended with the following verdict.

::

    SIGNOFF OPEN jfe_chip (not signed off): 28 passed; open: routing; not
      applicable: frozen, rebuilt, levels, faults, record

``routing:top_layer`` is the ``tool:`` row, as in every release. It fails on
the 50 bond-pad port nets on TopMetal2, and no signal wire runs above
Metal5. An excerpt of the sign-off log follows.

::

    PASS  bench        17 of 17 items passed, 1080 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     11 of 11 items passed, 1242 s
    PASS  power        5 of 5 items passed, 1413 s
    PASS  ir           2 of 2 items passed, 2056 s
    OPEN  routing      5 of 6 items passed, 2412 s
            fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ...
    PASS  gatesim      24 of 24 items passed, 3373 s
    PASS  mutants      3 of 3 items passed, 3784 s
    PASS  goals        5 of 5 items passed, 0 s

``record`` rewrote the ``jfe_chip`` rows of ``runs/signoff.csv``.

1.1 The earlier release run
---------------------------

The first release run, of commit ``984c306`` (6,364 s), ended SIGNOFF OPEN
with 21 checks passed. The case folders of ``tests/cases`` then gave release
2.0's ``CHIP_ID``, 0x4A46_0400, among every case's expected control
registers, so every run that read a case back failed on that word alone:
nine main testbench runs, the stop testbench, both netlists of ``gatesim``
and the workload run that gives ``power`` its activity, and with them
coverage, mutants, IR and four goals. All 658 failure lines of that run
named the word, for example:

::

    fail run/test=workload: BENCH FAIL at 1169450.0 ns (workload): case workload:
      f000004c = 4a460500, model expects 4a460400, after: case workload

The case folders were then generated again by ``model/gen_cases.py`` from
the release 2.1 model. They differ from the earlier ones in that word alone,
one line of ``expect.hex`` in each of the 66 cases. The own checks that had
let that word pass hold every word again, ``make cases-check`` runs in CI,
and the pending list keeps only the ``tool:`` row. The RTL, constraints and
flow did not change, and the run of ``fd3d2e8`` rebuilt the same routed DEF
bit for bit.

=====================================  ======================  ======================
Check                                  ``984c306``             ``fd3d2e8``
=====================================  ======================  ======================
Verdict                                SIGNOFF OPEN, 21 pass   SIGNOFF OPEN, 28 pass
bench                                  8 of 17                 17 of 17
gatesim                                6 of 24                 24 of 24
coverage, mutants, power, IR, goals    open                    pass
Routed DEF SHA-256                     ``7fc7f027...``         ``7fc7f027...``
=====================================  ======================  ======================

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
the wrong copies of ``make chip-id-bad`` changed together, and the case
folders of ``tests/cases`` give that word among every case's expected
control registers. The hand-off SDC now includes the two window modes.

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
the bad copy NOT-EQUIVALENT). The strict antenna deck found 0 markers in
1,736 s, beside the sign-off.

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

``make handoff`` and ``make handoff-bad`` took 86 s together and passed.
The hand-off now carries the SDC of all six modes, and its read-back timed
each at slow and fast (the stagger select's ``scan_en`` setup +0.570 ns at
fast with the hand-off's parasitics). The tie list spells 0x4A46_0500, and
each bad input of the maps failed as it must.

5 Function, power and drop
==========================

The main testbench passed all twelve runs of the bench check, and the
stop testbench's runs passed within the coverage and mutant checks.
Gate-level simulation passed 24 of 24 runs, each from the three seeds and
from all ones, on the synthesized and on the routed netlist. Coverage is
100% of lines and branches. Mutants were caught 26 of 30 over all modules
and 19 of 20 in control logic, on the default draw with the stop testbench
counted. The survivors are those of release 2.0's default draw
(specification, section 18.4): the fetch queue's predecode bit, an input of
the stagger delay lines, the BIST ``last_address`` compare and the
read-through of ``u_applet0``, and in control logic the fill guard on a
register read in ID (``id_read_valid[0]`` stuck at 0).

The sign-off's workload power, from the routed netlist's activity over the
workload window of 995.0 us to 1,043.45 us at slow, is given in the
following table.

===============  ========
Part             mW
===============  ========
Sequential       4.10
Clock tree       3.15
Combinational    1.85
Macros           2.08
Pads             5.84
Total            17.02
===============  ========

The total meets the goal of 24.90 mW. Release 2.0 measured 16.81 mW on its
own layout. The sign-off's static drop at the workload's power is 0.150% on
VDD and 0.149% on VSS, against 1.6%. The throughput goals were met with 1.0
micro-ops per cycle, 0.5 stall cycles per stack entry and 5 trap cycles.

6 Not run, and weaknesses
=========================

- ``routing:top_layer`` stays the ``tool:`` row, so the chip is not signed
  off.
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
- The main testbench's runs took 58 s together in the bench check, past the
  40 s that a bench's runs may take.
- Not run: ``make model``, ``make stop-sweep``, further mutant draws, the
  metal-only ECO stage.
