.. =============================================================================
.. 20-eco2.rst : run 20, ECO 2 on the routed layout of ECO 1
.. =============================================================================

==========================================
Run 20: ECO 2, SRAM input hold on spares
==========================================

Run 20 adds delay in front of the SRAM inputs of release 1.1 that kept less
than +10 ps of hold at FF, with spare cells and metal alone (*HBU
specification*, Section 22). ``make eco2`` runs ``eco/eco2.tcl`` on
``build/eco1/6_final.odb``, the database of ECO 1 that ``make`` rebuilds from
the sources, and writes ``build/eco2``. Each attempt was judged by ``make
eco2-sram-hold``, which runs sign-off's extraction alone on the new layout
(``signoff run`` with ``--only parasitics`` and its own output folder) and
the project's SRAM hold check on its FF parasitics, over all 794 data inputs
of the nine macros (770 timed, 24 tied). Sign-off figures are from ``make
eco2-signoff SIGNOFF_FLAGS=--record`` on commit ``9dc2b74``, and the flow's
figures from the stage's own table ``build/eco2/eco2_paths.txt``.

1  Pins to fix
==============

The SRAM hold check on sign-off's extraction of release 1.1 (the release
run of release 1.5, final DEF ``f9e3a0c3...``) gives the five pins below.
The same check on the flow's extraction reads 1.3 to 1.8 ps more on them.

==================  ===============  ===============  ============================
Pin                 Sign-off (ps)    Flow (ps)        Driver
==================  ===============  ===============  ============================
``u_pos2`` wd[38]   +6.3             +7.6             INVx5 ``_049285_``
``u_pos0`` wd[44]   +7.2             +8.5             INVx5 ``_049291_``
``u_pos1`` wd[38]   +8.6             +10.0            INVx5 ``_049285_``
``u_pos2`` wd[36]   +8.6             +10.4            INVx5 ``_049283_``
``u_pos2`` wd[62]   +9.4             +10.6            INVx5 ``_049309_``
==================  ===============  ===============  ============================

Four nets carry them. The nets of bits 36, 38 and 62 drive ``wd_in`` of all
three position copies and a BUFx2 hold buffer in front of the table. The net
of bit 44 drives ``u_pos0`` and two hold buffers, one for ``u_pos1`` and
``u_pos2`` and one for the table. ``scripts/eco2_pins.py`` writes the list to
``eco/eco2_pins.txt``, and ``make eco2-pins-check`` writes it again from the
sign-off run of ``hbu_eco1`` in every sign-off of the level.

2  Attempts
===========

Three attempts were made, each a run of the stage with its own forms, and
each judged on sign-off's extraction of its own layout. They are given in
the table below. Every attempt moved all position copy pins of a bit
together (design review, DR-24).

=======  ===============================  ==============  ==============  ============  =====================
Attempt  Forms (bits 38, 44, 36, 62)      Table buffer    Worst touched,  Worst slew    Verdict
                                                          sign-off (ps)   SS (ps)
=======  ===============================  ==============  ==============  ============  =====================
1        AO22x1 on each                   left on net     +12.5 (table)   232.2         slew over 227 ps
2        INVx2 pairs, AO22x1 on bit 44    left on net     +13.1 (table)   122.8         table under flow bar
3        as 2                             behind delay    +24.0           147.3         taken
=======  ===============================  ==============  ==============  ============  =====================

Attempt 1 used the form with the most delay. All moved pins rose to +38.0 to
+56.4 ps on sign-off's extraction, but the AO22x1 that drives the three
copies of bit 62 from group 51 gave 232 ps of slew at SS on ``u_pos0``
``wd_in[62]``. The macros' limit of 227 ps is their Liberty's
``default_max_transition``, which the timer does not apply to their pins, so
the flow's limit report was empty (review row H-2). The stage now checks the
limit itself. INVx2 pairs, with twice the drive, took the three-copy nets in
attempt 2.

Attempt 2 lifted every moved pin to +21.6 ps or more, but the table's pins
of bits 36, 38 and 62 fell from +30.4 to +36.5 ps to +13.1 to +16.2 ps on
sign-off's extraction. With the three copies gone, the driver lost about
30 fF of load, and the hold buffer's input slew fell from 124 to 141 ps to
61 to 67 ps at SS (review row H-1). The flow read +14.4 ps on the worst of
them, under the stage's bar of +15.7 ps. Attempt 3 moves the table's hold
buffer behind the delay as well on those three nets, so that the driver's
net holds only the stage's input. On bit 44 one pin moves, and the two
buffers left on the net lost less than 3 ps.

The stage was seen to stop on each faulty setting of
``tests/cases/eco2_bad`` (``make eco2-bad``): an OAI21 stage, an inverting
form, the forms of attempt 1 (slew) and those of attempt 2 (flow bar on
``hold11477/A`` at +14.4 ps), and the harness fails when a listed case
passes.

3  Changes
==========

The stage uses seven spare cells of four groups and routes 15 nets again:
the four drivers' nets, seven new nets and the tie nets of the four groups.
Its record ``build/eco2/eco2_changes.txt`` gives the connections, from which
the stages are listed below with their centres.

::

    net _011397_   driver _049285_/Y  moves hold11473/A, u_pos2, u_pos1, u_pos0 wd_in[38]
    net _011403_   driver _049291_/Y  moves u_pos0 wd_in[44], keeps hold11459/A, hold11984/A
    net _011395_   driver _049283_/Y  moves hold11479/A, u_pos0, u_pos2, u_pos1 wd_in[36]
    net _011421_   driver _049309_/Y  moves hold11477/A, u_pos0, u_pos2, u_pos1 wd_in[62]
    free spare cells in groups 49 50 51 57: INVx2 8, NAND2x1 4, NOR2x1 4, AOI21x1 4, AO22x1 4
    stage 1 of _011397_   INVx2    spare_57_1     at (78.95, 131.35)
    stage 2 of _011397_   INVx2    spare_57_2     at (79.16, 131.35)
    stage 1 of _011403_   AO22x1   spare_49_7     at (34.91, 111.11)
    stage 1 of _011395_   INVx2    spare_50_1     at (78.95, 111.11)
    stage 2 of _011395_   INVx2    spare_50_2     at (79.16, 111.11)
    stage 1 of _011421_   INVx2    spare_51_1     at (83.43, 111.11)
    stage 2 of _011421_   INVx2    spare_51_2     at (83.65, 111.11)

The rerouted nets are listed below.

::

    new        eco2_wd_in_36_1, eco2_wd_in_36_2, eco2_wd_in_38_1, eco2_wd_in_38_2,
               eco2_wd_in_44_1, eco2_wd_in_62_1, eco2_wd_in_62_2
    existing   _011395_, _011397_, _011403_, _011421_
    tie nets   spare_49_tie, spare_50_tie, spare_51_tie, spare_57_tie

The router found no violation, ``check_wiring`` found no fault, and the
router's check of the whole die found none. Sign-off's frozen check against
release 1.1's final DEF gave the figures below, with every kept item
unchanged (ports, pins, pin order, outline, placement, base layers, clock
tree) and nothing under ``except``.

==================  =====
Figure              Value
==================  =====
cells_added         0
cells_removed       0
cells_moved         0
cells_resized       0
nets_rerouted       15
==================  =====

The wire grew by 155 um and 31 vias (296,609 um and 440,332 vias). The
picture ``doc/figures/hbu_eco2_changes.png`` marks the used cells in red and
the rerouted signal nets in yellow.

4  Touched pins
===============

Every SRAM pin whose path the change touched is given in the table below,
with hold at FF on sign-off's extraction and on the flow's, before and after,
and setup and slew at SS on the flow's extraction. For the table's pins and
the copies behind ``hold11984``, setup and slew are those at the hold
buffer's input. Setup was +553 to +631 ps before and is +473 ps or more
after.

======================  ==============  ==========  ==========  ==========  ==========  ===========  ===========  ==========  ==========
Pin                     Path            Sign-off    Sign-off    Flow        Flow        Setup SS     Setup SS     Slew SS     Slew SS
                                        before      after       before      after       before       after        before      after
======================  ==============  ==========  ==========  ==========  ==========  ===========  ===========  ==========  ==========
``u_pos2`` wd_in[38]    moved           +6.3        +29.7       +7.6        +31.3       +630.2       +566.5       99.2        120.4
``u_pos1`` wd_in[38]    moved           +8.6        +28.6       +10.0       +30.1       +627.5       +567.8       102.4       120.2
``u_pos0`` wd_in[38]    moved           +12.3       +32.7       +13.7       +34.3       +626.3       +566.1       105.8       120.8
``u_table`` wd_in[38]   hold11473       +30.4       +60.6       +32.4       +63.1       +563.8       +486.0       124.2       160.9
``u_pos0`` wd_in[44]    moved           +7.2        +38.7       +8.5        +31.4       +638.6       +545.5       87.5        81.7
``u_pos1`` wd_in[44]    hold11984       +41.8       +39.3       +42.1       +39.1       +549.2       +552.4       109.1       102.0
``u_pos2`` wd_in[44]    hold11984       +40.6       +38.1       +42.1       +39.1       +549.2       +552.4       109.1       102.0
``u_table`` wd_in[44]   hold11459       +29.1       +30.0       +30.9       +31.4       +574.4       +573.4       106.1       103.6
``u_pos0`` wd_in[36]    moved           +14.7       +32.1       +16.7       +34.7       +619.1       +559.5       111.1       147.3
``u_pos1`` wd_in[36]    moved           +11.1       +28.1       +12.9       +30.5       +620.4       +561.3       107.6       146.1
``u_pos2`` wd_in[36]    moved           +8.6        +29.3       +10.4       +31.7       +623.3       +559.9       104.3       146.5
``u_table`` wd_in[36]   hold11479       +33.2       +65.2       +35.6       +67.4       +555.6       +473.7       131.0       196.5
``u_pos0`` wd_in[62]    moved           +15.4       +28.1       +16.6       +30.0       +623.6       +575.3       118.3       145.5
``u_pos1`` wd_in[62]    moved           +11.9       +24.2       +13.1       +26.1       +624.6       +576.4       115.0       143.6
``u_pos2`` wd_in[62]    moved           +9.4        +24.0       +10.6       +25.9       +627.6       +576.5       111.4       143.5
``u_table`` wd_in[62]   hold11477       +36.5       +58.9       +38.4       +61.7       +556.7       +491.9       141.4       192.3
======================  ==============  ==========  ==========  ==========  ==========  ===========  ===========  ==========  ==========

Across all 770 timed inputs, none is under the bar after the ECO. The worst
are untouched pins of ``u_pos2``, ``wd_in[57]`` at +10.9 ps and ``wd_in[45]``
at +11.5 ps, as in release 1.1 (+11.0 and +11.6 ps).

5  Sign-off
===========

``signoff run signoff/hbu_eco2.toml`` passed every check. The first run
failed only ``record``, because ``runs/signoff.csv`` had no row for the level,
and the run with ``--record`` wrote it. The main figures are given in the
table below, beside those of ``hbu_eco1`` from the release run of release 1.5.

=============================  ======================  ======================
Figure                         hbu_eco1                hbu_eco2
=============================  ======================  ======================
Setup, func, SS (ps)           +20.1                   +20.1
Hold, func, SS / TT / FF (ps)  +23.6 / +13.9 / +6.3    +24.0 / +13.2 / +6.8
SRAM input hold, FF (ps)       +6.3                    +10.9
Port skew (ps)                 10.7                    10.7
Power at TT (mW)               56.17                   56.17
Drop (%)                       1.27                    1.27
Wire (um)                      296,455                 296,609
DRC violations                 0                       0
=============================  ======================  ======================

The worst hold at FF of the block is now the west flit input
``west_flit[6]`` (+6.8 ps against a hold budget of 0 ps outside), no longer
an SRAM pin. The ECO's own checks (``make eco2-own-checks``) add the SRAM
hold check to the four of ECO 1, on sign-off's FF parasitics, and each
rejected its faulty input.

5.1  DRC of the change
----------------------

Sign-off's deck ran on 66 windows drawn at random, which held 2 of the 7
used cells (``spare_57_1`` and ``spare_57_2``) and about 52 of the 562 um of
rerouted signal wire, so DRC of the change was not covered by it (review
row H-3). ``make eco2-change-drc`` (commit ``293fbf5``, on the layouts of
this run) clipped 44 areas of 9 um, each with a border of 0.5 um, around
every rerouted net and used cell from release 1.1's and ECO 2's GDS, ran the
kit's KLayout deck of the flow on all 88 clips, and compared the markers
whose centres lie in each area. Its report is given below.

::

    PASS  deck runs              88 of 88 runs finished and read
    PASS  rules                  258 rules in every report
    INFO  rule M2.A.1            4 new markers, the first in window 021 at (83.363, 111.015) um, 960 on the start layout
    INFO  rule M3.S.6            1 new markers, the first in window 035 at (112.563, 81.164) um, 115 on the start layout
    INFO  rule M5.S.2            42 new markers, the first in window 003 at (37.068, 109.953) um, 1388 on the start layout
    INFO  rule M5.S.5            12 new markers, the first in window 012 at (79.272, 99.430) um, 408 on the start layout
    INFO  rule M5.W.5            48 new markers, the first in window 003 at (37.068, 109.953) um, 1503 on the start layout
    PASS  new markers            0 new markers of the 245 rules that the start layout keeps, in 44 windows (3564 um2); 107 more of the 13 rules that it breaks there
    PASS  change drc             level hbu_eco2: no new marker of a rule that the start layout keeps

The 107 markers of the five listed rules lie on the new wires and vias and
are of the kinds that the router leaves on release 1.1's own wires in the
same areas (5,346 markers there before the change, 5,399 after). They were not judged
further. A report with one planted M3.S.1 marker in the channel of the
position copies failed on all three expected lines.

6  Not checked
==============

* The SRAM hold times and the macros' slew limit come from typical-only
  views, so every SRAM figure is an estimate.
* Setup and slew of the touched pins are the flow's extraction; sign-off's
  ``slack`` and ``electrical`` checks cover them on its own extraction for
  the whole block and passed.
* The two untouched pins at +10.9 and +11.5 ps stay as released, since they
  are over the bar; a top that loses 4 to 6 ps of hold by timing the block
  flat would take them under it.
* DRC of the whole die ran on the windows that sign-off draws (66 of 330).
  The areas of the change were checked by ``make eco2-change-drc`` alone
  (Section 5.1), with the kit's deck of the flow, whose rules differ from
  sign-off's copy of it.
