..
   ----------------------------------------------------------------------------
   antenna_strict.rst : strict antenna check and the north VSS strap marker
   ----------------------------------------------------------------------------

==========================================
Strict antenna check of release 1.0
==========================================

1 Check
=======

The sign-off's antenna check reads the router's abstracts, which carry no
antenna areas for the SRAMs and pads. The kit's own ``antenna.drc`` reads the
GDS, but takes a gate as protected once any diffusion shares its net, however
high the metal that joins them. ``scripts/antenna_strict.py`` makes a copy of
that deck at run time in a temporary folder, in which each layer's area
counts until a driver or diode of over 0.16 um2 is joined up to that layer,
and the diode flag stays 0. The deck is never stored in the repository. The
script runs KLayout in batch on the final GDS, reads the report database,
names each finding's instance, pin and net (from the GDS's instance names,
the cell's Metal1 pin labels and the routed DEF) and prints its cumulative
ratio. A ratio of up to 1.1 times the rule's limit (220 against 200 on
metal, 22 against 20 on vias) may stand. A missing deck, an edit that does
not match, a failed or unfinished run, and a missing or unreadable report
fail the check.

``make antenna-strict`` runs it on ``$(FLOW_DIR)/jfe_chip.gds`` with the DEF
of ``5_3_eco``. It took 56 minutes on one core with 3.7 GB at its peak,
which is about as long as the sign-off. In ``own-checks`` it would run after
the other checks (38 minutes in release 1.0) and end well after the
sign-off, so it stays out of that list. ``make signoff`` starts it as a job
of its own beside the sign-off and the own checks, writes its output to
``build/antenna_strict.log`` and fails if it fails. With the sign-off's 11
jobs and the own checks' 2 threads, the run uses 14 of the 15 cores.

2 Release 1.0
=============

``make antenna-strict`` ran on the release GDS (``build/flow/jfe_chip.gds``,
SHA-256 ``24f62973...``) and wrote a report without markers, as did a
first run of the same deck by hand. The summary is given in the following
lines.

::

    antenna_strict: deck ran in 3241 s, log build/flow/checks/antenna_strict/antenna_strict.log
    antenna_strict: 0 markers on 0 gate shapes in report build/flow/checks/antenna_strict/antenna_strict.lyrdb
    antenna_strict: PASS: no antenna ratio above the allowance

No finding needed a fix, and the flow was not changed. The diodes that
``flow/antenna.tcl`` places beside each SRAM input and beside each gate that
an SRAM drives, and the router's repair at a 30% margin, cover what the
stricter deck counts. Pad inputs (``c2p``, ``c2p_en``) get no diode and carry
no antenna area in the pads' abstract, and none of them is over the limit.

3 Bad inputs
============

The check was seen to fail on a copy of the release GDS without its 1,646
antenna diodes (the 1,632 of ``flow/antenna.tcl`` and the router's 14).
The copy was written by a short KLayout session that removes the same
instances as the script's ``--bad-input`` step, and the script then ran on
it. The deck took 3,294 s and left 74 markers on 16 gate shapes, which are
8 pins over 220. The script's first version stalled after the run while it
merged an SRAM's Metal1 to name a pin, so the report was judged again by
the script's own code after the fix that traces pins in standard cells
only. The lines are the following.

::

    FAIL Ant.b_Metal4: ratio 339.7 (limit 200, allowed 220), over the limit from Metal4:
         u_core.u_xsram_ctrl.dq_in_q[8]$_DFF_PN0_ (sg13g2_sdfrbpq_1) pin D net _00257_ at 2088.47 1176.54
    FAIL Ant.b_Metal3: ratio 335.1, from Metal3: u_core.u_stack.u_macro at 1951.47 1443.12
    FAIL Ant.b_Metal4: ratio 292.0, from Metal4: u_core.u_applet1.u_macro at 375.60 1628.27
    FAIL Ant.b_Metal4: ratio 282.9, from Metal3: u_core.u_native0.u_macro at 541.08 823.73
    FAIL Ant.b_Metal3: ratio 276.2, from Metal3: u_core.u_stack.u_macro at 1928.99 1443.12
    FAIL Ant.b_Metal3: ratio 270.2, from Metal3: u_core.u_handler.u_macro at 2029.83 1578.18
    FAIL Ant.b_Metal4: ratio 265.1, from Metal3: u_core.u_handler.u_macro at 2018.59 1576.37
    FAIL Ant.b_Metal4: ratio 228.5, from Metal4: u_core.u_applet0.u_macro at 375.60 1760.88
    FAIL: 8 pins above the allowance

Seven of the eight are gates inside an SRAM, about 30 um in from its pin
edge, behind the data and BIST data inputs, whose diodes stand 30 um away
outside the macro (``antenna_macro_1458``, ``_365``, ``_901`` and others).
The eighth is the data input flip-flop of ``sram_dq[8]``, fed by its pad
over 823 um of wire, where the router put ``ANTENNA_6``. These are the
nets that the diodes protect, so the release GDS passes for them.
``make antenna-strict-bad`` makes the same copy and passes only if the check
fails on it. It was not run end to end.

With ``--limit-scale 0.25`` (limits of 50 and 5, an option for this
demonstration only, which can only lower them) the release GDS gave 17,849
markers on 3,815 gate shapes, 3,237 of them over 55 and the highest at
199.9, just under the kit's limit. That run's naming step was stopped, and
its report was counted by the script's report functions.

4 North VSS strap marker
========================

The router reports one uncounted spacing marker (DRT-9916) in every stage
from detailed routing on. ``drt::check_drc`` on ``5_3_eco.odb`` lists it as
the following lines show.

::

    violation type: Metal Spacing
        srcs: net:VSS inst:IO_FILL_IO_NORTH_7_0
        bbox = (1271.0000, 2112.0000) - (1271.4400, 2130.0000) on Layer TopMetal1

The two shapes are the second TopMetal1 finger of the north VSS pad strap
and an obstruction of the I/O filler to the west of the pad. The shapes
around the marker are given in the following table (um).

====================================  ===========================  ==========================
Shape                                 x                            y
====================================  ===========================  ==========================
Strap finger 1, VSS                   1246.50 to 1268.44           2094.84 to 2130.00
Strap finger 2, VSS                   1271.44 to 1293.38           2094.84 to 2130.00
Strap finger 3, VSS                   1301.58 to 1311.50           2094.84 to 2130.00
VDD stripe, TopMetal1                 1296.38 to 1298.58           up to 2106.84
``u_pad_vss_north`` pin ``vss``       1239.00 to 1319.00           2112.00 to 2130.00
``u_pad_vss_north`` pin ``vdd``       1239.00 to 1319.00           2132.00 to 2150.00
``IO_FILL_IO_NORTH_7_0`` outline      1191.00 to 1211.00           2110.00 to 2290.00
Its TopMetal1 obstruction (LEF)       1191.00 to 1271.00           2112.00 to 2290.00
====================================  ===========================  ==========================

Finger 2 stands 0.44 um from the right edge of the obstruction, against the
technology LEF's ``SPACING 1.64 ;`` of TopMetal1. The obstruction is 80 um
wide on a 20 um cell. The flow platform's ``sg13g2_io.lef`` gives every I/O
filler, from ``sg13g2_Filler200`` to ``sg13g2_Filler10000``, the pad
cells' ``RECT 0.000 0.000 80.000 178.000 ;`` on Metal3 to TopMetal1. The
kit's own ``libs.ref/sg13g2_io/lef/sg13g2_io.lef`` gives the same cell
``RECT 0.000 0.000 20.000 178.000 ;``, and the filler's layout holds
TopMetal1 only inside its 20 um.

The kit's DRC deck states the TopMetal1 spacing rule as follows
(``rule_decks/beol/5_22_topmetal1.drc``, value ``"TM1_b": 1.64`` in
``sg13g2_tech_default.json``).

::

    # Rule TM1.b: Min. TopMetal1 space or notch is 1.64µm
    tm1_b_l = topmetal1_drw.space(tm1_b_value.um, euclidian)
    tm1_b_l.output('TM1.b', "5.22. TM1.b: Min. TopMetal1 space or notch: #{tm1_b_value} μm.")

In the GDS the three fingers merge with the pads' VSS rail (y 2112 to 2130,
continuous along the pad row), so the gaps between them are notches of
3.00 um, closed by the rail. The nearest TopMetal1 of another net is the
VDD rail of the pad row, 2.00 um away at y 2132, and the VDD stripe, 3.00 um
from fingers 2 and 3. The space check of the rule on the merged TopMetal1 of
the release GDS in the window 1185 to 1325 by 2090 to 2160 um finds no pair
under 1.64 um, and the sign-off's DRC of release 1.0 has no ``TM1.b`` item
(``build/signoff_full/drc/back.lyrdb``). The strap is legal, and
``flow/pdn.tcl`` was not changed. The marker stays as long as the flow reads
the platform's I/O abstract. The kit's abstract also gives the corner cell
a site of its own, so a change of abstract is a floorplan change and needs
its own run.

5 Not run
=========

- The flow was not rerun, since neither part changed it, and so neither was
  ``signoff run --only routing`` nor the DRC deck.
- The strict check was not run inside a full ``make signoff``.
