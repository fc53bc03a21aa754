..
   ----------------------------------------------------------------------------
   release_2_0.rst : release 2.0 of jfe_chip, clock gating of the banks
   ----------------------------------------------------------------------------

==========================================
Release 2.0 of jfe_chip
==========================================

1 Result
========

Release 2.0 clocks the register banks through 98 clock gates in the RTL and
is laid out from that RTL. Its figures come from one run in a clean clone of
commit ``be35189`` with an empty build folder and the locked limits beside
the clone: ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=8
ANTENNA_THREADS=3`` on 15 cores (4,002 s, exit 0), then ``make handoff`` and ``make handoff-bad`` in the same clone. The routed
DEF's SHA-256 is
``873d1abe9b6fc12d35a08d79ea248065d4467cd040165be365a423fc8a08f84f``. The
commits after ``be35189`` change only records, documents and ``tools/README.rst``.

The run ended with the following verdict.

::

    SIGNOFF OPEN jfe_chip (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record

The one open item is ``routing:top_layer``, the ``tool:`` row of the
pending list ``tb/pending``, which now holds the project's open items alone:
the locked row ``*`` is narrowed to that row, and ``signoff/pending`` is
gone. ``scripts/layout_report.py`` stands in for the check and found signal
wiring on Metal1 to Metal5 only. ``record`` wrote the ``jfe_chip`` rows of
``runs/signoff.csv``. An excerpt of the sign-off log
(``build/signoff.log``) follows.

::

    PASS  equiv        6 of 6 items passed, 59 s
    OPEN  routing      5 of 6 items passed, 851 s
    fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ring_clk on TopMetal2 at 384.00 ...
    PASS  bench        17 of 17 items passed, 856 s
    PASS  lvs          27 of 27 items passed, 1006 s
    PASS  slack        72 of 72 items passed, 1806 s
    PASS  coverage     11 of 11 items passed, 1831 s
    PASS  rtl          6 of 6 items passed, 1841 s
    PASS  power        5 of 5 items passed, 2024 s
    PASS  drc          3 of 3 items passed, 2447 s
    PASS  ir           2 of 2 items passed, 2550 s
    PASS  clocks       44 of 44 items passed, 2708 s
    PASS  gatesim      24 of 24 items passed, 3351 s
    PASS  mutants      3 of 3 items passed, 3838 s
    PASS  goals        5 of 5 items passed, 0 s

Two earlier release runs of this work were stopped and started again on a
later commit. The first, of ``ef5f18f``, was stopped in its sign-off, after
its slack, power and IR checks had passed with the figures of this record
on the same routed DEF, because the own checks of the same layout in the
working build stopped at ``make gate-activity-bad``. That check's copy had
tied on the BIST engine's gate, which replaced the engine's idle hold, so
the engine started and the workload stopped before its window. ``4bd0710``
takes the bad input from a bank that kept its hold multiplexer or had none.
The second, of ``4bd0710``, was stopped in its flow stage when ``be35189``
moved the gating checks onto the sign-off's own timing tables (section 4).

2 Design
========

2.1 Gates
---------

Every gate is a ``jfe_clock_gate`` wrapper, which ORs the test enable
(``test_mode`` AND ``scan_en``) ahead of ``sg13g2_lgcp_1``. The 98 bank gates
clock 3,816 of the 4,235 scan flip-flops: the register file per register,
the stack cache per entry with its tags, pointers, requests, counters and
stack unit port, the fetch queue, the fold decoder's micro-op register,
native fetch, the ID/EX, EX/MEM and MEM/WB fields, the memory stage's read
and control registers, the trap unit, the BIST engine as a whole, the ring
agent's transfer fields and the SRAM port's lower half-word. The
specification's section 13.1 gives each gate with its enable, the stage it
comes from, whether it replaced the hold multiplexer, and its duty in the
workload, and section 13.3 the test-mode rules. Synchronizers, the stagger
select, the identification register, the spares, the ring node and the SRAM
port's registers beside the pads stay ungated. The macro clock gate keeps
its enable, with its test input tied to 0.

Native fetch no longer reads a code bank again while ID stalls with the hold
register full. ``make macro-activity`` counted 481 of the workload's 1,263
fetch reads as such repeats (425 on ``u_native0``, 56 on ``u_native1``),
about 0.35 mW at the slow corner from the macros' Liberty. The bank keeps
the word on its output, and the fetch register keeps it too. The applet
banks' 50 reads that a flush drops (0.04 mW) cannot be told apart ahead of
the flush, and the stack, handler and data banks read nothing that goes
unused, so their enables stay.

2.2 Layout
----------

A gate's flip-flops move to one shift group together, and its clock pin to
that group's root, so every gate drives one group and none is copied. The
first integrated layout copied each gate into every further group that held
part of its bank (70 copies). The equivalence proof of that placed netlist
found no partner for the copies' latches and ended undecided after its
600 s budget, three times, with the clock gates taken as enables and with a
reset named. The same job proved the synthesized netlist in 7 s, and the
placed netlist with the copies merged back into their gates in under two
minutes, so the copies were the cause. Whole banks land in the group of
their centre, and the groups are evened out by moving the smallest units
nearest to the smallest group, which left groups of 1,057, 1,061, 1,057 and
1,060 flip-flops and chains of 528 to 531.

That placement left one Metal4 gcell at the stack memory's north-west corner
one track over capacity at global route (capacity 11, usage 12, the stack
memory's read data to ``sm_rdata_q`` and ``u_mbist.captured[6]`` turning
round the macro). The global router now keeps 90% of Metal4's tracks in
place of 85%, and the route has no overflow.

The routed stages read OpenROAD's extraction of each stage's DEF, scaled by
corner as the sign-off scales it, in place of the layout tool's own
extraction, which gave each pad net an estimated 1.62 pF wire
(``runs/flow_timing.rst``). On this layout the flow's own final report
agrees with the sign-off as given in the following table.

==============  ======  ========  ======
Func, ns        Flow    Sign-off  Diff
==============  ======  ========  ======
Setup, slow     +0.558  +0.547    +0.011
Setup, typical  +2.310  +2.306    +0.004
Setup, fast     +3.089  +3.088    +0.001
Hold, slow      +0.442  +0.441    +0.001
Hold, typical   +0.259  +0.259    0.000
Hold, fast      +0.146  +0.145    +0.001
==============  ======  ========  ======

The flow times the functional mode alone. The other modes were compared on
the baseline layout (``runs/flow_timing.rst``, within 22 ps).

3 Timing
========

The sign-off's worst slack of each mode, in ns, is given in the following
table, shift hold beside the functional figures.

=======  ===========  ===========  ==========  ==========
Mode     Setup, slow  Setup, fast  Hold, slow  Hold, fast
=======  ===========  ===========  ==========  ==========
func     +0.547       +3.088       +0.441      +0.145
bist     +0.547       +3.088       +0.441      +0.145
shift    +8.633       +17.439      +0.282      +0.077
capture  +12.800      +15.764      +0.109      +0.007
=======  ===========  ===========  ==========  ==========

Func setup at slow keeps the release's margin of +0.10 ns. The worst port
path is +0.547 ns (output setup of ``sram_addr[7]`` from ``addr_q[7]`` at slow). Capture hold at fast is the thinnest
figure: +0.007 ns from the ring node's ``req_wdata`` to the ring
agent's ``ra_wdata``, whose hold multiplexer the fields' gate replaced. In
the functional modes that path crosses from ``ring_clk`` to ``clk`` and has
no hold check, and the flow repairs hold in the functional mode alone, so
nothing padded it.

4 Gating checks
===============

``make gating-checks`` reads the gating checks of every mode and corner from
the sign-off's own timing tables (``scripts/gating_checks.py``), in the
following excerpt.

::

    mode     corner           gates     setup      hold  worst path
    func     slow_1p08V_125C     98    +1.153    +0.909
    func     typ_1p20V_25C       98    +4.515    +0.531
    func     fast_1p32V_m40C     98    +6.412    +0.324
    bist     slow_1p08V_125C     98    +1.153    +0.909
    bist     typ_1p20V_25C       98    +4.515    +0.531
    bist     fast_1p32V_m40C     98    +6.412    +0.324
    shift    slow_1p08V_125C      0        --        --
    shift    typ_1p20V_25C        0        --        --
    shift    fast_1p32V_m40C      0        --        --
    capture  slow_1p08V_125C     98   +30.253    +0.909
    capture  typ_1p20V_25C       98   +33.615    +0.531
    capture  fast_1p32V_m40C     98   +35.512    +0.324
    worst setup path in func at slow: u_memory_stage.w_source[1] to u_native_fetch.u_gate_pc
    worst hold path in every mode: u_fold_decoder.issued_write to u_stack_cache.u_flag_gate
    gating_checks: PASS (0 misses)

Shift times no gating check, since the test enable holds every gate input at
1 there, and ``make gating-checks-bad``, with a gating check copied into the
shift table, fails as it must. The hold check of a gate is timed against the
gate's clock pin, which the tree reaches 0.2 to 0.7 ns ahead of its bank.
A report from timing sessions of its own (``scripts/gating_report.tcl``),
run on the same layout in the working build, read func gating setup at
+3.552 ns where the sign-off's tables give the figure above, and was
dropped for this one.

The insertion delay and skew of each group at the slow corner come from
``make clock-groups`` (``scripts/clock_groups.tcl``), in the following
table, with the earliest and latest arrival of each kind in ns.

=====  =====  =====  ==============  ==============  =================
Group  Gates  Sinks  Direct sinks    Gated sinks     Gates' clock pins
=====  =====  =====  ==============  ==============  =================
0      13     859    0.719 to 0.836  0.784 to 0.985  0.228 to 0.604
1      13     1,102  0.980 to 1.050  0.821 to 1.218  0.217 to 0.671
2      32     1,075  0.682 to 0.769  0.850 to 0.910  0.359 to 0.366
3      40     1,101  0.794 to 0.870  0.817 to 0.929  0.361 to 0.603
=====  =====  =====  ==============  ==============  =================

The skew of a whole group is 0.135 to 0.397 ns, against 0.090 to 0.113 ns
in the baseline, because the gated branches sit one gate and a subtree
deeper than the direct sinks. The sign-off's clock check of the registers on
port paths, which stay on the direct branches, passes (44 of 44 items, port
skew 0.098 ns). Group 0 counts the spare flip-flops and the ring branch's
registers apart from its chain flip-flops.

5 Power
=======

The sign-off's workload power is 16.81 mW over the same window as the
baseline's (995.0 to 1,043.45 us), against 31.16 mW, 46% less, and below the
release goal of 24.90 mW. ``scripts/power_breakdown.py`` splits it by class,
with the clock gates as a class of their own, as given in the following
table (baseline from ``runs/baseline_2_0.rst``, section 6).

==========================  ===========  ===========
Class                       Baseline mW  Release mW
==========================  ===========  ===========
Clock tree buffers          6.74         2.83
Clock gates                 0.00         0.15
Flip-flop clock pins        14.22        2.86
Other flip-flop power       -0.17        1.22
Combinational logic         2.02         1.80
SRAM macros                 2.50         2.08
Pads                        5.84         5.84
Fill, decap, antenna        0.02         0.02
Total                       31.16        16.81
==========================  ===========  ===========

The flip-flop clock pins fall from 14.22 to 2.86 mW and the clock tree from
6.74 to 2.83 mW, since the tree below a closed gate is still. The 99 gate
cells draw 0.15 mW. The other flip-flop power rises by 1.39 mW, because a
bank without its hold multiplexer sees its data bus toggle at every
flip-flop's input (the register file's 992 flip-flops take 0.47 mW of it),
and the split between the two flip-flop rows rests on the spare flip-flops'
mean, as in the baseline. The SRAM macros fall by 0.42 mW, most of it the
native banks' repeated reads. The split by unit is given in the following
table.

========================  ===========  ===========
Unit                      Baseline mW  Release mW
========================  ===========  ===========
``u_stack_cache``         3.91         1.19
``u_regfile``             3.57         0.59
``u_memory_stage``        1.90         0.94
``u_fetch_queue``         1.90         1.15
``u_mbist``               1.21         0.02
``u_decode``              0.88         0.53
``u_native_fetch``        0.61         0.16
``u_fold_decoder``        0.53         0.34
``u_ring_agent``          0.35         0.07
``u_trap_unit``           0.31         0.05
``u_xsram_ctrl``          0.31         0.25
``u_ring_node``           0.09         0.09
SRAM macros               2.50         2.08
Pads                      5.84         5.84
Clock tree and gates      6.74         2.98
Spare cells               0.48         0.49
========================  ===========  ===========

Each bank's clock-pin saving stands beside its idle fraction in the
script's bank table. The clock-pin power is derived from each pin's clock
rate, so its saving follows the idle fraction by construction: the BIST
engine saves 1.24 mW at 100% idle, the fetch queue's byte queue 0.70 mW at
57%, the ID/EX fields 0.26 mW at 60%, and each register of the register
file 0.11 mW at 97 to 100%. The stack cache's data, tag and counter
registers were renamed with their gates, so the table finds no baseline
register for them, and their saving stands in the unit table alone.

The project's own IR check (``make ir-shift``) measured both modes again
from simulated activity, as given in the following table.

=========  ====  ========  =======  ======  ========
Mode       Rail  Grid mW   Drop mV  Drop    Baseline
=========  ====  ========  =======  ======  ========
Shift      VDD   10.60     1.56     0.144%  0.149%
Shift      VSS   10.60     1.28     0.119%  0.118%
Workload   VDD   14.70     1.34     0.124%  0.291%
Workload   VSS   14.70     1.16     0.107%  0.244%
=========  ====  ========  =======  ======  ========

Shift draws the same 10.60 mW over the grid as before, so every flip-flop
still shifts, and the macros stay unclocked in shift (0.46 mW of macro
leakage and pins, against 0.54 mW). Shift now has the higher drop on both
rails. At 1.25 times each mode's power the drop is 0.180% on VDD and 0.149%
on VSS in shift, and 0.155% and 0.134% in the workload, against the
specification's 2%. The sign-off's own drop is 0.15% on each rail.

6 Layout, checks and hand-off
=============================

Area and structure, from the sign-off and the layout report:

- cell area 585,182 um2 with the spares (614,376 in the baseline), 567,530
  um2 without;
- utilization 51.43% with the spares and 50.84% without, under the 51% that
  the statement of this release names, because the gates replaced the
  banks' hold multiplexers; nothing was added to raise it;
- 28,477 synthesized cells (32,332), 39,050 placed, wire length 3,234,015
  um, 300,007 vias;
- eight chains of 528 to 531 flip-flops (0.56% apart), one lockup latch;
- hold buffers 893 cells, 1.19% of the function's cell area;
- signal wiring on Metal1 to Metal5 only, 50 of 50 pins on their sides;
- spare reach 126.9 um at worst against 150 um, 141 islands.

Hold into and out of the lockup latch in shift reads +0.535 and +20.270 ns
at fast, and the worst shift hold, +0.077 ns at fast, runs from
``u_mbist.captured[2][23]`` to the scan input of ``u_native_fetch.fetch_instr[20]``
inside group 1. Each chain stays in one group, so no chain path crosses
between group roots.

The own checks of ``make signoff`` passed, and each bad-input variant failed
as it must (``build/own_checks.log``):

- scan shift simulation, 214,848 checks, 16 captures each with a gate open
  ahead of some chain flip-flops, with the expectation of section 13.3 of
  the specification at every gated flip-flop; the swapped chain description
  and a gate's latch held open fail;
- X check, with 99 clock gates sampled at 399 edges, and a run without
  reset leaving 7 control outputs and 98 gates unknown;
- BIST on the final netlist, twice, ``BIST_STATUS`` 2;
- layout report, with 98 gates serving one group each, and its bad inputs:
  a flip-flop left out of a chain, a spare put into one, and a flip-flop of
  group 3 on a gate of group 1;
- spare-cell check, and its two bad inputs;
- IR of both modes, and a bad source list;
- ``make gate-activity``: 99 gates within 10 points of the specification's
  table; with ``u_gate_data_read`` tied on, the copy reads 100% against 0%
  and fails;
- ``make gating-checks`` (section 4), and its bad input;
- ``make clock-groups`` (section 4);
- the routed netlist against the RTL (``make routed-equiv``): EQUIVALENT,
  and a copy with one gate changed NOT-EQUIVALENT.

The strict antenna check found no marker (1,903 s). The coverage of the
sign-off run is 100% of lines and branches, and mutants 26 of 30 and 19 of
20 (specification, section 18.4), with the four enable mutants of the draw
caught. The release's gate-level simulation passed every run on the
synthesized and the final netlist (24 of 24).

``make handoff`` wrote every view and read each back in 82 s, and ``make
handoff-bad`` ran in the same clone: GDS, LEF (54 pins), netlist (139,585
instances, 4,376 scan flip-flops of which 141 are spares in no chain), SPEF
at three corners, SDC by mode, Liberty at three corners, the scan
description (8 chains of 528 to 531 flip-flops, 1 lockup latch), the
spare-cell map and the tie list, which spells 0x4A46_0400. Read as one cell
on a board netlist with the functional port constraints, the slow view
gives setup +0.510 ns and hold +0.630 ns, and the fast view hold +0.130 ns.
``make handoff-bad`` failed on the truncated Liberty view, the scan
description with a missing flip-flop, and the three bad map inputs, as it
must.

7 Not run, and weaknesses
=========================

- The chip is not signed off. ``routing:top_layer`` stays a ``tool:`` row,
  tried again with signoff 1.6d, and ``scripts/layout_report.py`` stands in
  for it.
- Capture hold at fast is +0.007 ns, from the ring node's ``req_wdata`` to
  the ring agent's ``ra_wdata``. The flow repairs hold in ``func`` alone,
  where that path is a crossing without a hold check.
- Both benches take more than the 40 s that a bench's runs may take (main
  46.1 s plain and 49.6 s with coverage, stop 53.4 s with coverage, against
  19.8, 24.3 and 25.6 s before the gates), since every gated clock slows the
  simulator. The benches are held fixed.
- Utilization without the spares is 50.84%.
- The BIST last-address mutant survives the default draw; no test at the
  pins measures BIST's length. The draws ``--seed 1`` and ``--seed 2``,
  run after the release on the same RTL, caught 27 and 26 of 30 and 17 of
  20 each, and the second leaves the fetch queue's stale clear as a missed
  test of a gated bank (specification, section 18.4).
- The skew inside a group rose to 0.135 to 0.397 ns at slow, since the tree
  builder balances the gated branches coarsely against the direct ones.
- Test patterns in capture must model the gates.
- Equivalence covers the functional mode only.
- ``make model`` and ``make stop-sweep`` were not run for this release, and
  the metal-only ECO stage was not run at the release layout.
- ``make release-rebuild RELEASE_COMMIT=22c16a5 FLOW_THREADS=8`` ran at
  ``19e4166`` beside this work (386 s) and rebuilt the routed DEFs of
  releases 1.1, 1.2 and 1.3 bit for bit (``49c9e668…``, ``ff8a1a10…``,
  ``8745f03f…``), without their sign-offs.
- CI (``.ci/run``, HOME unset, clean clones) passed on ``19e4166`` in
  1,183 s, niced beside the release run, on ``777b8d5`` in 1,288 s beside
  two mutant runs, and on ``04ff5e3`` in 1,159 s on an otherwise idle
  machine, against the 20 minutes it aims at.
