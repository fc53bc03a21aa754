..
   ----------------------------------------------------------------------------
   flow_timing.rst : the flow's routed timing against the sign-off's
   ----------------------------------------------------------------------------

=========================================
The flow's routed timing and the sign-off
=========================================

1 Cause
=======

The flow's routed timing read -0.747 ns (TNS -4.545 ns) on the paths from
``rst_n`` to the ``sram_dq`` bond pads, which the sign-off times at
+1.208 ns. The layout tool's own extraction gives each net between a port,
its pad and its bond pad an estimated wire of 1.62 pF round the pad ring,
because these nets have no routed metal. ``rst_n`` then carries 1.864 pF
behind its ``sg13g2_buf_4`` driving cell (2.139 ns, 2.903 ns slew at the
pad), and each data pad drives 10.9 pF instead of 9.3 pF. The sign-off's
extraction leaves these nets out. The flow also took nominal capacitance at
every corner, where the sign-off scales it by 1.12 at slow and 0.88 at fast.
The following lines are the ``rst_n`` input of the same path in the two
timers.

::

     Fanout    Cap     Slew    Delay     Time  Description
          2   1.864   2.903    0.000    2.139 ^ rst_n (in)    flow, before
          2   0.244   0.398    0.000    0.297 ^ rst_n (in)    sign-off, and flow after

2 Fix
=====

The routed stages now read the parasitics of OpenROAD's extraction of the
stage's DEF, as the sign-off does, with one file per corner scaled by 1.12,
1.0 and 0.88 (``flow/export.tcl``, read through ``read_routed_parasitics``
in ``flow/setup.tcl`` by ``flow/route.tcl`` and ``flow/eco.tcl``). The
extraction fails the stage if it writes no usable file. Scaling the layout
tool's own extraction and giving the pad nets no wire came within 30 ps
except in capture setup (97, 55 and 35 ps off at slow, typical and fast), so
that option was dropped. Each routed stage now spends about 15 s more on the
three extractions.

3 Result
========

The runs were made on the baseline layout of the release 2.0 source before
clock gating (``make flow-gds FLOW_THREADS=4``, then ``signoff run
signoff/jfe_chip.toml --only slack,electrical``, both passing). Before the
fix, in ``func``, the flow read setup 0.342 ns against the sign-off's
0.441 ns at slow, and the ``rst_n`` path to ``sram_dq[0]`` read 0.342 ns in
the flow and 2.364 ns in the sign-off. After the fix the worst slack of each
mode and corner, in ns, is given in the following table. The flow's figures
of ``bist``, ``shift`` and ``capture`` come from timing sessions with the
flow's setup and parasitics and each mode's constraints, one corner a
session, which the flow itself does not run.

=======  ======  ==========  ==============  =======  =========  =============  =======
Mode     Corner  Setup flow  Setup sign-off  Diff     Hold flow  Hold sign-off  Diff
=======  ======  ==========  ==============  =======  =========  =============  =======
func     slow    0.450       0.443           +0.007   0.408      0.408          0.000
func     typ     2.275       2.265           +0.010   0.237      0.237          0.000
func     fast    3.015       3.015           0.000    0.100      0.100          0.000
shift    slow    8.600       8.614           -0.014   0.372      0.372          0.000
shift    typ     16.231      16.241          -0.010   0.220      0.219          +0.001
shift    fast    17.475      17.480          -0.005   0.123      0.123          0.000
capture  slow    13.513      13.523          -0.010   0.274      0.296          -0.022
capture  typ     15.203      15.207          -0.004   0.135      0.150          -0.015
capture  fast    16.151      16.153          -0.002   0.055      0.065          -0.010
=======  ======  ==========  ==============  =======  =========  =============  =======

``bist`` reads as ``func``. The worst path is the same in both timers in
every entry, except ``func`` hold at fast (``dq_oe_q[6]`` against
``dq_oe_q[14]`` at the same slack) and ``shift`` setup at fast, where the
flow's figure came from a setup-only report. Capture hold stays 10 to 22 ps
pessimistic in the flow on ``u_ring_agent.alive`` to the first stage of its
synchronizer, a difference between the two timers with the same
parasitics, within the 30 ps that the comparison allows.

4 Not checked
=============

The flow's stage reports time ``func`` alone. Neither timer extracts the bond
pad's own metal.
