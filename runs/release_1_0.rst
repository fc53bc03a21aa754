..
   ----------------------------------------------------------------------------
   release_1_0.rst : release 1.0 of jfe_chip, sign-off and hand-off
   ----------------------------------------------------------------------------

==========================================
Release 1.0 of jfe_chip
==========================================

1 Result
========

Release 1.0 is commit ``a3a3839``, the commit that carries the record of
its layout in ``runs/signoff.csv``. The run was made on its parent,
``228a860``, whose design files, scripts and configuration are the same; a
clean ``make signoff`` of ``a3a3839`` itself was not run. ``228a860`` is no
release: its ``runs/signoff.csv`` still holds the frozen-RTL run's figures
(25.573 mW, 2,863,310 um of wire), so the ``record`` check of its own clean
``make signoff`` fails. No tag marks the release. A clean clone of ``228a860``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` on 15
cores. The first
target rebuilt the chip from the RTL to the sealed, filled GDS and ran the
full sign-off and the project's own checks side by side on that layout. It
took 60.0 minutes, most of them the DRC deck (56 minutes). ``make handoff``
took 2.3 minutes. Both targets ended with exit status 0.

The verdict of the sign-off command is SIGNOFF OPEN. Of its checks 27 pass,
and one, ``routing``, stays open on its ``top_layer`` item alone, the one
row of ``signoff/pending``. That row is a fault of the check (its reason
starts with ``tool:``). It counts each port's pin, which is the port's bond
pad on TopMetal2 where the pad ring places it, as a signal above Metal5.
``scripts/layout_report.py`` shows that no signal wire runs above Metal5.
The chip is therefore not signed off, since only SIGNOFF PASS signs off.

::

    PASS  drc          3 of 3 items passed, 3365 s
    PASS  lvs          27 of 27 items passed, 1522 s
    PASS  mutants      3 of 3 items passed, 1727 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  slack        72 of 72 items passed, 563 s
    OPEN  routing      5 of 6 items passed, 1352 s
            fail top_layer: 50 nets above Metal5: clk on TopMetal2 at 1081.000 105.000 um, ...
    SIGNOFF OPEN jfe_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv`` (20 figures). The checks ``frozen``,
``rebuilt``, ``levels`` and ``faults`` do not apply to this configuration.
``lock`` compared nothing in the clone, because no locked limits lie beside
it. ``signoff lock`` in the working checkout of the same commit passes (0 of
1 locked files missing or changed).

2 Before and after
==================

The open classes of the frozen-RTL run (``runs/signoff_final.rst``, commit
``c64f222``) against this run are given in the following table.

=====================  ======================================  ===========================================
Class                  Frozen-RTL run                          Release 1.0
=====================  ======================================  ===========================================
Fill density           5 density rules fail: 800 um windows    0 rules fail. Worst Metal2 window 28.0%,
(``drc``)              of Metal2 to Metal5 at 19 to 24%        GatPoly 16.0% (``runs/fill_density.rst``)
                       against 25%, GatPoly 14.4% against 15%
Mutants                24 of 30 against 26                     26 of 30, control 19 of 20
Supply pads            Grid on the ring on two sides, the      Eight pads strapped to the ring, grid on
                       north and south pads fed only around    the ring on four sides, fed at the pads'
                       the ring                                pins (``runs/supply_pads.rst``)
IR drop, sign-off      0.336% at 25.57 mW (whole run, fed      0.317% VDD, 0.30% VSS at 29.79 mW
                       at the bond pads)                       (workload window, fed at the pads' pins)
Shift-mode IR drop     0.188% VDD, 0.181% VSS, vectorless      0.142% VDD, 0.117% VSS at 10.20 mW, from
                       estimate                                simulated random-pattern shift
Global-route overflow  4 gcells on Metal2                      0 gcells; the flow stops on any overflow
``routing:top_layer``  Open, tool row                          Open, tool row (unchanged)
``lock_cells``         Pending row                             Removed, the cell ceiling is by intent
=====================  ======================================  ===========================================

Timing margin was kept in every mode. The slack of each mode at its worst
corner is given in the following table, from the sign-off's own extraction
with 5% derates (``build/signoff_full/timing``), beside the frozen-RTL run.

=========  ==================  ==================  ==================
Mode       Setup at slow       Hold at slow        Hold at fast
=========  ==================  ==================  ==================
func       +0.406 (+0.258) ns  +0.424 (+0.447) ns  +0.143 (+0.152) ns
bist       +0.406 (+0.258) ns  +0.424 (+0.447) ns  +0.143 (+0.152) ns
shift      +8.466 (+8.448) ns  +0.381 (+0.415) ns  +0.132 (+0.136) ns
capture    +14.144 (+13.166)   +0.352 (+0.429) ns  +0.114 (+0.152) ns
=========  ==================  ==================  ==================

Setup improved with the spread placement. Hold at the fast corner fell by
4 to 38 ps and is met in every mode, the closest being capture at +0.114 ns.

3 Figures
=========

The sign-off's figures of this run are given in the following table.

==============================  ===========================
Figure                          Value
==============================  ===========================
Cells after synthesis           32,577 (30,271 logic)
Die and core area               5,904,900 and 3,072,870 um2
Cell area                       588,016 um2
Wire length                     3,227,850 um
Power, workload window          29.79 mW (5.84 mW in pads)
Static IR drop, worst rail      0.317% (3.43 mV) on VDD
Setup and hold slack            +0.406 ns, +0.114 ns
Micro-ops per cycle             1.0 (0.59 in 7-byte groups)
Stall cycles per stack entry    0.5
Trap to handler in ID           5 cycles
==============================  ===========================

4 Own checks
============

``make own-checks`` ran inside ``make signoff`` beside the sign-off command,
on the same layout (``build/own_checks.log``), and every target passed,
each bad input failing as it must. The results are given in the following
table.

===================  ==================================================================
Check                Result
===================  ==================================================================
Scan shift           All eight chains (524 to 525 flip-flops, 1 lockup latch) load,
                     capture and unload on the final netlist; a description with two
                     flip-flops swapped fails
X check              No control output unknown after reset; a run without reset fails
Memory BIST          All eight macros pass on the final netlist, started and read
                     over the ring
Layout report        Utilization 51.53%, aspect ratio 0.999, keep-out empty, hold
                     buffers 972 (1.23% of cell area), signal wiring on Metal1 to
                     Metal5 only
IR, both modes       Given in the next table; a source moved onto an input pad fails
===================  ==================================================================

``make ir-shift`` measured both modes from simulated activity on the final
netlist, fed at the sign-off's 23 points on the eight pads. The figures are
given in the following table. Grid power leaves the pads' own current out,
except for the clock pads (5.80 mW in the workload).

==================================  ==========  =====  ================  ================
Mode                                Total       Grid   VDD drop          VSS drop
==================================  ==========  =====  ================  ================
Shift, 25 MHz, random patterns      27.63 mW    10.20  1.53 mV, 0.142%   1.26 mV, 0.117%
Functional workload, 100 MHz        26.86 mW    26.80  3.08 mV, 0.285%   2.63 mV, 0.244%
==================================  ==========  =====  ================  ================

The workload is the higher mode on the core grid. At 1.25 times its power
the drop is 0.356% on VDD and 0.304% on VSS, against the specification's 2%.

5 Hand-off
==========

``make handoff`` wrote every view into ``build/handoff`` from the same
layout and read each one back (88 s for the read-back). The summary's lines
are the following.

::

    GDS      top cell jfe_chip, 568 cells, outline 0 0 to 2430 2430 um = DEF's die, 58 layers,
             fill datatype 22 on Activ, GatPoly, Metal1 to TopMetal2, EdgeSeal present
    LEF      jfe_chip, class BLOCK, 2430 x 2430 um, 54 pins for the DEF's 54 ports, each at its position
    Netlist  141482 instances, 4195 scan flops, 1 lockup, 1298 clock buffers, 972 hold buffers,
             72 pads, 72 bond pads, 8 SRAM macros, no filler cells
    SPEF     three corners read, 66 drivers without parasitics (pad-to-bond-pad nets)
    SDC      func slow setup 0.380 hold 0.400 | func fast hold 0.130 | shift slow 8.420 / 0.360 |
             shift fast hold 0.120 | capture slow 13.990 / 0.310 | capture fast hold 0.090
    Liberty  clk to sram_addr[0] 8.530 / 5.220 / 3.510 ns (slow, typ, fast), delays fall slow > typ > fast
    Scan     8 chains in 4 groups, 4195 flip-flops, lengths 524 to 525, all traced pad to pad, 1 lockup
    Result: every view read back, 88 s

The read-back times the chip with the kit's standard-cell Liberty, revision
0.1.4, which is slower than the revision 0.1.3 that the sign-off uses. Its
slacks are for information, and every one is positive. ``make handoff-bad``,
run afterwards in the same build folder, shows the read-back failing on a
slow Liberty view cut short and on a scan description naming a missing
flip-flop, as it must (3 s).

6 What was not run
==================

- ``make own-checks`` was not run again after ``make signoff``, which
  already ran it on the same layout.
- The kit's stricter antenna deck of the tool notes was not run. The
  sign-off's ``antenna`` check passes.
- The router reports one uncounted TopMetal1 spacing marker beside the
  north VSS pad strap (DRT-9916). The sign-off's own router check and the
  kit's DRC deck find nothing there.
- ``make model`` (the Murphi models) was not rerun; the RTL is unchanged
  since the freeze.
