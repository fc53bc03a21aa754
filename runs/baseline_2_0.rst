..
   ----------------------------------------------------------------------------
   baseline_2_0.rst : baseline layout of the release 2.0 source from RTL
   ----------------------------------------------------------------------------

==========================================
Baseline layout of the release 2.0 source
==========================================

1 Result
========

The head holds one source for release 2.0: release 1.3's function folded
into the RTL, model and testbench, ``CHIP_ID`` at 0x4A46_0400, and the
spare islands and identification cells placed by the flow. Its layout from
RTL is the baseline that the power work is measured against. It is not a
release: a release is defined by its row in the README's release table,
and the baseline has none.

The figures come from one run in a clean clone of commit ``9ed629b`` with
an empty build folder and the locked limits beside the clone: ``make
signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 ANTENNA_THREADS=3`` on 15
cores (2,562 s, exit 0), then ``make handoff`` and ``make handoff-bad`` in
the same clone (72 s). The routed DEF's SHA-256 is
``52ecb7a2b84640b2419d…``, the same as that of the working build of the same
commit. The commits after ``9ed629b`` change only documents, records and
the picture script ``scripts/spare_picture.py``, which no make target runs.

The run ended with the following verdict.

::

    SIGNOFF OPEN jfe_chip (not signed off): 28 passed; open: routing;
      not applicable: frozen, rebuilt, levels, faults, record

The one open item is ``routing:top_layer``, the ``tool:`` row of
``signoff/pending``: the check counts each port's bond pad on TopMetal2 as a
signal above Metal5. ``scripts/layout_report.py`` stands in for it and found
signal wiring on Metal1 to Metal5 only. ``record`` wrote the ``jfe_chip``
rows of ``runs/signoff.csv``, which change from release 1.1's figures
(power 30.66 to 31.16 mW, cell area 598,598 to 614,376 um2). Without
``--record`` the check fails, because cell area moves by more than 2%. An
excerpt of the sign-off log (``build/signoff.log``) follows.

::

    PASS  equiv        6 of 6 items passed, 64 s
    OPEN  routing      5 of 6 items passed, 774 s
            fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ...
    PASS  coverage     11 of 11 items passed, 775 s
    PASS  slack        72 of 72 items passed, 847 s
    PASS  rtl          6 of 6 items passed, 1014 s
    PASS  bench        17 of 17 items passed, 1256 s
    PASS  power        5 of 5 items passed, 1316 s
    PASS  lvs          27 of 27 items passed, 1346 s
    PASS  ir           2 of 2 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 2014 s
    PASS  drc          3 of 3 items passed, 2405 s
    PASS  mutants      3 of 3 items passed, 2423 s

The own checks and the strict antenna check of the same run passed
(section 7).

CI (``.ci/run``, which runs ``make ci``) passed on clean clones with HOME
unset: of ``9ed629b`` in 954 s, niced and beside the run above, and of
``12ab7ec``, whose CI content is the same, in 857 s.

2 One source
============

2.1 Fold
--------

Commit ``884561f`` applies release 1.2's patches ``eco/0001`` to ``0003``
and release 1.3's ``eco/release_1_3/0004`` to ``0007`` to ``rtl/``,
``tb/``, ``model/`` and ``tests/``. ``design.json`` names the new source
``rtl/jfe_chip_id.sv``, and ``signoff/jfe_chip.toml`` names the stop
testbench ``tb/jfe_stop_tb.sv`` and the identification run as extra
benches, with no ``build/`` path.

``scripts/fold_table.py`` reads every file of the four folders at the fold
commit and in release 1.3's patched copy (``make r13-src`` of ``22c16a5``,
in the rebuild of section 2.3) and writes their SHA-256 side by side to
``runs/fold_sha256.csv`` (generated, with its generator). All 406 files are
the same. Run against the identification commit ``8018a4c`` the script
reports 69 differing files and the table marks them ``DIFFERENT``, as it
must. Release 1.3's ``rtl`` check proved its routed netlist equal to that
patched RTL (``runs/release_1_3.rst``, section 1), so the proof holds for
the folded RTL at ``884561f``.

::

    $ python3 scripts/fold_table.py --commit 884561f \
          --patched build/release_22c16a5/build/r13/src --out runs/fold_sha256.csv
    fold_table: 406 files, 0 differing, written to runs/fold_sha256.csv

The folded source passed ``signoff run signoff/jfe_chip.toml --only
lock,design,bench`` (17 runs, 21 s), ``model/gen_cases.py --check`` (65
cases) and the model tests (21 passed, 1 expected failure).

2.2 Release 2.0 identification
------------------------------

Commit ``8018a4c`` sets ``CHIP_ID`` to 0x4A46_0400, the part number 0x4A46,
base-layer revision 0x04 and metal revision 0x00, by the rule of interface
section 5.7 for new base layers. The RTL parameter of ``jfe_chip_id``, the
model, the testbench's expected word, the model tests, the expected results
of all 65 generated cases, the tie-list read-back
(``scripts/handoff_maps_check.py``) and the documents changed together. The
part number and base-layer revision now take 7 tie-high and 17 tie-low
cells (8 and 16 in release 1.3).

2.3 Earlier releases
--------------------

Each release rebuilds from its own commit. ``make release-rebuild
RELEASE_COMMIT=22c16a5 FLOW_THREADS=8`` makes a worktree of the release
1.3 commit under ``build/`` and runs that commit's ``make r13-gds``, which
builds release 1.1 from its RTL, release 1.2's ECO on it and release 1.3's
ECO on that. It took 548 s, and the routed DEFs came out bit for bit as
recorded.

=======  ====================================================================
Release  SHA-256 of the routed DEF (``5_3_eco.def``)
=======  ====================================================================
1.1      ``49c9e668503c83e91a5235689cf5ab4cc939019f2d764f52231292181638793f``
1.2      ``ff8a1a1048cb60aa410e70f7aee5000912ad321156f36a26d5771ce6608a35d5``
1.3      ``8745f03f53ead3a3df1525f5c01a826ed9d012872dadf0e88ecb07c8c4f8030c``
=======  ====================================================================

The rebuild did not repeat the sign-offs, own checks, strict antenna
checks or hand-off of these releases, whose records stand
(``runs/release_1_1.rst``, ``runs/release_1_2.rst``,
``runs/release_1_3.rst``). A worktree under ``build/`` has no locked
limits beside it, so no sign-off can run there.

3 Spares and identification cells from RTL
==========================================

``flow/spares.tcl`` places the islands at the floorplan, after the macros,
rows and keep-out, as fixed cells. A point of the 125 um grid is dropped
where no island fits without touching a macro, its halo, the keep-out or a
40 um pad-side channel along each core edge. An island is then added where
a row point, sampled every 10 um, lies more than 125 um from every island,
so that no site that a function cell can take is out of reach. The floorplan
stage's log gives the count.

::

    spares: identification register 0x4A460400 from 40 tie cells, 8 idle
    spares: 141 islands, 121 of 196 points of the 125 um grid (75 dropped) and 20 added for 49966 row samples
    spares: 8 metal-revision tie pairs placed side by side
    spares: flip-flops on the group roots by group: 0 34 1 34 2 35 3 38

The spare flip-flops stay out of the scan flip-flop list, so no group or
chain takes them. After the group assignment and before the clock tree,
each one's clock pin goes onto the group root net of its island's region.
The tree builder then balances them with their neighbours, and 5 to 7 tree
buffers stand between each root and the spare clock pins. Every stage holds
the 1,269 spare cells, their 455 tie nets and the 40 identification cells
as it holds the macros. The tree builder takes no held sink, so the 141
spare flip-flops are freed for the tree's build alone. Synthesis keeps the
40 identification tie cells through their wrapper, and the flow places each
metal-revision bit's tie-high cell against its tie-low cell in one row,
with the bit's net on the tie-low cell. The routed stage writes the
spare-cell map and the tie list (``reports/spare_map.csv`` and
``reports/chip_id_ties.csv``).

The spare-cell check, the layout report's chain check and the hand-off's
read-back of the two tables ran on this layout, and each failed on its bad
inputs, as given in the following table.

====================================  ==========================================  ===========================================
Check                                 Result                                      Bad inputs, each failing
====================================  ==========================================  ===========================================
``make spare-check``                  141 islands, worst distance 127.1 um        Island 138 removed; ``spare_0_dff`` clock
                                      (``rebuffer10320`` to ``spare_138_buf``)    moved onto a net of the core clock
                                      against 150 um; spare clocks on the four    multiplexer
                                      group roots
``make layout-report``                141 spare flip-flops counted apart, none    A function flip-flop left out of chain 0;
                                      in a chain                                  ``spare_0_dff`` put into chain 0
``make handoff`` (maps read-back)     1,269 cells in 141 islands, 40 tie cells,   A map row moved by 5 um; a tie row
                                      spelling 0x4A46_0400                        dropped; a metal pair parted by one site
``make spare-check-placed`` (CI)      Passed at placement                         None
====================================  ==========================================  ===========================================

4 Testbench held fixed
======================

From commit ``9ed629b`` on, no file of ``tb/`` or ``tests/cases/`` changes
until release 2.0. Specification section 18 gives the runs, the tests
that each carries, and the results. In short:

- ``+test=ring,chip_id`` carries the identification test, so that the main
  testbench keeps twelve runs. Its new cases put a core reset at 21 points
  of a ring READ of ``CHIP_ID``, a ring reset at three bits of its
  response, and native loads of ``CHIP_ID`` back to back across the release
  of a ring reset alone.
- ``make chip-id-bad`` builds copies with base-layer revision 0x03 and
  metal revision 0x01 and passes only where the ``chip_id`` test fails on
  both (71 failures on each). CI runs it.
- ``+test=bist,collisions,stop_resume`` carries the tests that close the
  enable and hold holes reachable from the pins. Coverage is 100% of lines
  and branches with the main testbench alone, with five exclusions of
  unreachable arms, each with its reason.
- Mutants of the main testbench's runs alone, with no extra bench: default
  draw 26 of 30 (control 19 of 20), ``--seed 1`` 28 of 30 (19 of 20),
  ``--seed 2`` 26 of 30 (19 of 20). The survivors left and the reason that
  no test at the pins catches each are in specification section 18.4. The
  sign-off run above, which counts the extra bench too, drew the default
  26 of 30 and 19 of 20.
- The stop case ``stop_trap_path`` puts each of the seven traps at a branch
  target. ``make stop-sweep`` at the head (59 of 59 runs, 441 s, with the
  trace) reaches every pair of trap case and trap cycles 1 to 5 through it,
  as given in the following table of the first stop cycle that sets the
  request in each trap cycle.

==================================  ========  ========  ========  ========  ========
Trap case (``stop_trap_path``)      Cycle 1   Cycle 2   Cycle 3   Cycle 4   Cycle 5
==================================  ========  ========  ========  ========  ========
``imul`` at 0x0009                  43        44        45        46        47
``iastore`` at 0x0014               122       123       124       125       126
``iaload`` at 0x001D                182       183       184       185       186
``checkcast`` at 0x0027             250       251       252       253       254
``checkcast`` at 0x002A             271       272       273       274       275
``invokestatic`` at 0x0034          300       301       302       303       304
``return`` at 0x0040                353       354       355       356       357
==================================  ========  ========  ========  ========  ========

  In the older cases ``stop_java`` and ``stop_native`` the same five of
  these traps are never stopped in trap cycles 2 and 3. The trace gives the
  reason: a stop write that reaches the memory stage before trap cycle 1
  holds EX for its two cycles and so delays the trap, and the request lands
  in trap cycle 1; one cycle later the write arrives in trap cycles 2 and 3
  and the request lands in trap cycle 4. In all 194 traced stops around a
  trap, the write entered the memory stage in the cycle in which it was
  offered. Release 1.3's record, which named older work in the memory stage
  as the cause, is corrected so.

The time of each testbench's runs was measured before the testbench was
held fixed, as given in the following table (Verilator, on the shared
machine, specification section 18.8).

==================================  =======================  ======================================
Testbench                           Runs                     Time of all runs together
==================================  =======================  ======================================
``jfe_tb`` (``design.json``)        12                       23.2 s (plain build)
``jfe_stop_tb`` (extra bench)       5                        26.4 s (plain build), 40.2 s
                                                             (coverage build, loaded machine)
==================================  =======================  ======================================


5 Figures beside release 1.3
============================

The baseline's figures are given beside release 1.3's
(``runs/release_1_3.rst``) in the following table. Timing is the
sign-off's, in ns, power is the sign-off's workload power, and the layout
figures come from the layout report and the spare-cell check of the same
run.

=====================================  ======================  ======================
Figure                                 Release 1.3 (ECO)       Baseline from RTL
=====================================  ======================  ======================
Func and bist setup, slow              +0.138                  +0.176
Func and bist hold, fast / slow        +0.088 / +0.401         +0.144 / +0.440
Func setup, typ / fast                 +2.243 / +3.038         +2.270 / +2.953
Shift setup, slow / hold, fast         +8.726 / +0.114         +8.880 / +0.121
Capture setup, slow / hold, fast       +13.652 / +0.088        +12.975 / +0.115
Worst port path (output setup, slow)   +0.534                  +0.595 (``sram_dq[8]``)
Power, workload                        31.44 mW                31.16 mW
Sign-off IR drop, VDD / VSS            0.334% / 0.306%         0.338% / 0.296%
Cell area                              625,654 um2             614,376 um2
Cell area without the spares           607,751 um2             596,724 um2
Utilization with / without spares      52.79% / 52.19%         52.41% / 51.82%
Spare islands, cells                   143, 1,287              141, 1,269
Spare reach, worst                     132.8 um                127.1 um
Scan chains                            524 to 536 (2.24%)      528 to 529 (0.19%)
Hold buffers, of the function's area   1.56%                   1.30% (1,027 cells)
Clock tree buffers                     --                      1,509
Synthesized cells                      32,380                  32,332
Wire length, vias                      3,507,323 um, 338,044   3,465,590 um, 332,140
Coverage, lines / branches             98.9% / 98.3%           100% / 100%
Mutants, all / control                 26 / 30, 19 / 20        26 / 30, 19 / 20
=====================================  ======================  ======================

Release 1.3 had its worst setup path limited by 71 gates and a capture
clock 0.265 ns earlier than its launch, under a frozen clock tree. From
RTL, the tree is built with the function and the spares together, and
func setup at slow is +0.176 ns on ``w_source[0]`` to ``m_result[31]``.
The slow-corner insertion of the four group trees is 0.58 to 0.87 ns with
0.090 to 0.113 ns of skew. The chains are balanced afresh, since the
stitch follows the placement.

The flow's own timing of the same build (``reports/grt_timing.txt``) read
+0.305 ns of setup at slow and +0.048 ns of hold at fast at global route,
with no overflow left (0 of 2,588,033 tracks over, 18.3% used, Metal2 the
fullest at 33.4%).

6 Power by unit and by class
============================

``scripts/power_breakdown.py`` splits the sign-off's workload power
(``build/signoff_full/power/instances.tsv``, 31.16 mW, the workload window
of 995.0 to 1,043.5 us at 100 MHz, slow corner) by unit and by class, with
the routed netlist ``build/flow/5_3_eco.v``. Registers and named cells go by
their hierarchical names. A flat cell goes to the unit of the registers
that its output reaches first, and the clock tree is traced back from every
clock pin. The split between a flip-flop's clock-pin power and the rest of
its power is not in the table: the 141 spare flip-flops, whose inputs are
tied and outputs open, draw only clock-pin power, 3.421 uW each at 100 MHz,
and each flip-flop is given its master's figure at its own clock's rate.
That puts all flip-flop clock pins at 14.22 mW (14.07 to 14.43 mW with the
lowest and the highest spare instead of their mean), and the rest of the
flip-flops' power within that spread, shown as -0.17 mW. The split by
class is given in the following table.

==========================  =======  ==========  ===========  =====
Class                       Cells    Release     Baseline     Share
                                     1.3, mW     mW
==========================  =======  ==========  ===========  =====
Clock tree buffers          1,538    6.88        6.74         21.6%
Flip-flop clock pins        4,373    14.12       14.22        45.6%
Other flip-flop power       4,373    -0.07       -0.17        -0.6%
Combinational logic         34,614   2.15        2.02         6.5%
SRAM macros                 8        2.50        2.50         8.0%
Pads                        72       5.84        5.84         18.7%
Fill, decap, antenna        124,615  0.02        0.02         0.1%
Total                       165,220  31.44       31.16        100%
==========================  =======  ==========  ===========  =====

Of the pad power, 5.83 mW is the ``sram_clk`` output pad. The split by
unit is given in the following table (cells split between units count in
fractions).

========================  =========  ========  ==========  =======  ========  =====
Unit                      Cells      Clock     Flip-flop   Logic    Total     Share
                                     tree mW   clock mW    mW       mW
========================  =========  ========  ==========  =======  ========  =====
``u_stack_cache``         9,481      --        3.78        0.36     3.91      12.5%
``u_regfile``             4,324      --        3.39        0.22     3.57      11.5%
``u_memory_stage``        4,127      --        1.31        0.50     1.90      6.1%
``u_fetch_queue``         7,526      --        1.36        0.52     1.90      6.1%
``u_mbist`` (BIST)        1,936      --        1.24        0.01     1.21      3.9%
``u_decode``              4,445      --        0.67        0.18     0.88      2.8%
``u_native_fetch``        1,050      --        0.57        0.05     0.61      1.9%
``u_fold_decoder``        2,636      --        0.36        0.16     0.53      1.7%
``u_ring_agent``          441        --        0.34        0.01     0.35      1.1%
``u_trap_unit``           534        --        0.32        0.01     0.31      1.0%
``u_xsram_ctrl``          446        --        0.30        0.01     0.31      1.0%
``u_ring_node``           1,217      --        0.09        0.00     0.09      0.3%
``u_clock_reset``         16         --        0.01        0.00     0.01      0.0%
SRAM macros               728        --        --          --       2.50      8.0%
Pads                      366        --        --          --       5.84      18.7%
Clock tree                1,538      6.74      --          --       6.74      21.6%
Spare cells               1,269      --        0.48        0.00     0.48      1.6%
Fill, decap, antenna      123,130    --        --          --       0.02      0.1%
========================  =========  ========  ==========  =======  ========  =====

The unit totals include each unit's other flip-flop power, which is why a
total can sit below its clock-pin figure. Flip-flop clock pins and the
clock tree together take 20.96 mW, two thirds of the workload, and the
register file and the stack cache hold 7.17 mW of the clock pins' 14.22 mW.
The spare flip-flops' clock pins take 0.48 mW. The script reproduces the
sign-off's total within 0.1% and fails on a table cut short, and the
attribution leaves 11 cells of no measurable power unassigned.

7 Own checks and hand-off
=========================

The own checks of ``make signoff`` passed on the baseline layout, and each
bad-input variant failed as it must (``build/own_checks.log``):

- scan shift simulation, 21,286 checks, and a swapped chain description
  failing;
- X check, and a run without reset failing;
- BIST on the netlist;
- layout report: core 1,752.00 x 1,753.92 um, signal wiring on Metal1 to
  Metal5 only, 50 of 50 pins on their sides;
- spare-cell check (section 3);
- IR drop of both modes from simulated activity, in the following table;
- the routed netlist against the RTL (``make routed-equiv``): EQUIVALENT,
  and a copy with one gate changed NOT-EQUIVALENT.

=========  ====  ========  =======  ======
Mode       Rail  Grid mW   Drop mV  Drop
=========  ====  ========  =======  ======
Shift      VDD   10.60     1.61     0.149%
Shift      VSS   10.60     1.27     0.118%
Workload   VDD   27.80     3.14     0.291%
Workload   VSS   27.80     2.64     0.244%
=========  ====  ========  =======  ======

At 1.25 times the workload's grid power the drop is 0.363% on VDD and
0.306% on VSS, against the specification's 2%. The strict antenna check
found no marker (``build/antenna_strict.log``).

``make handoff`` wrote every view and read each back in 72 s, with
``make handoff-bad`` in the same time: GDS, LEF (54 pins), netlist
(141,578 instances, 4,371 scan flip-flops of which 141 are spares in no
chain), SPEF at three corners, SDC by mode, Liberty at three corners, the
scan description (8 chains of 528 to 529 flip-flops), the spare-cell map
and the tie list. The timing views cut the scan data checks
(``flow/handoff_liberty.tcl``). Read as one cell on a board netlist with
the functional port constraints, the slow view gives setup +0.540 ns and
hold +0.710 ns, and the fast view hold +0.180 ns. ``make handoff-bad``
failed on the truncated Liberty view, the scan description with a missing
flip-flop, and the three bad map inputs of section 3.

8 Not run, and weaknesses
=========================

- The chip is not signed off. ``routing:top_layer`` stays a ``tool:`` row.
- Release 1.3's sign-off, own checks and hand-off were not repeated by the
  rebuild of section 2.3.
- The metal-only ECO stage of ``eco/eco.mk`` ran once at the head, with an
  empty edit script (``make eco-layout ECO_DIR=build/eco_try
  ECO_EDITS=build/eco_try/empty_edits.tcl FLOW_THREADS=4``, 36 s): both of
  its stages changed no cell and no net, wrote the routed DEF bit for bit
  as the flow's, and its timing stage read +0.176 ns of setup at slow and
  +0.142 ns of hold at fast with the hand-off's extraction. The edits
  derived from a new synthesis (``eco/derive_patch.py``) and ``make
  eco-equiv`` have not run at the head, which has no ECO.
- ``make model`` was not run.
- The flow's own routed timing (``reports/eco_timing.txt``, from the layout
  tool's extraction) reads -0.747 ns of setup at slow (TNS -4.545 ns) on the
  paths from ``rst_n`` to the ``sram_dq`` bond pads, whose input pad the
  extraction gives a 2.9 ns slew. The sign-off's extraction times the same
  paths at +1.208 ns and the whole func mode at +0.176 ns, so the flow's
  final report is not the figure to judge, and its repair stage works
  against a miss that the sign-off does not see.
- The stop testbench's sign-off runs stop each of the seven new traps only
  in trap cycles 1 to 3. The whole windows, and ``stop_traps``, run in
  ``make stop-sweep`` alone.
- The stop testbench's runs take 40.2 s together with the coverage build on
  a loaded machine, against the 40 s that a bench's runs may take.
- The mutant of ``drained`` in the memory stage without ``~trap_busy``
  survives both trap runs (specification section 18.6).
- The split of flip-flop power into clock-pin and other power rests on the
  spare flip-flops' mean, and the remainder is within its spread.
- The spare flip-flops' clock pins draw 0.48 mW, now on the group trees.
- Equivalence covers the functional mode only.
