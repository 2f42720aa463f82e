.. =============================================================================
.. 12-grade-1200.rst : run 12, speed grade 1200 at 833 ps
.. =============================================================================

==================================
Run 12: speed grade 1200 at 833 ps
==================================

Run 12 builds speed grade 1200 (*HBU specification*, Section 18) from the
patched RTL of release 1.1 in the outline, pins and pin order of release 1.0,
and closes it at 833 ps. Attempts 1 to 6 below ran ``make g1200-gds`` into
folders of their own on the working tree ahead of commit ``29b1009``, each with
the change that its row names. The settings of attempt 6 are those of commit
``29b1009``. Its layout was signed off whole on commit ``2c25e61``
(``signoff run signoff/hbu_1200.toml``, without ``--record``), and the figures
of Sections 3 and 4 come from that run and from the project's own checks on
the same layout. Flow figures are the stage summaries, at SS for setup and at
FF for hold, with the flow's own parasitics.

1  Attempts
===========

Three synthesis runs at 833 ps came first, with the tool's own estimate of
the layout. With LVT and RVT, as for ``hbu``, synthesis gave 45,447 cells and
met its estimate by 4 ps. With SLVT offered as well it gave 44,051 cells, 13.2%
of them SLVT, and missed its estimate by 4 ps. With ``FAx1`` barred it gave
52,430 cells (area 15,152 against 14,361 um2) and met its estimate by 5 ps.
SLVT was therefore left to layout repair.

Each layout attempt is given below with the stage figures of the flow. Each
ran in a folder of its own, and attempts 4 and 5 took two and four folders,
one for each of their variants.

=======  ==============================================  =========  =========  =========  =====  =======  ==========
Attempt  Change                                          Place      CTS        Route      SLVT   Cells    Hold at
                                                         WNS (ps)   WNS (ps)   WNS (ps)   (%)             SRAM (ps)
=======  ==============================================  =========  =========  =========  =====  =======  ==========
1        flow of ``hbu`` at 833 ps, SLVT for repair      -69.2      -83.5      -52.6      10.8   52,947   +17.4
2        ``FAx1`` barred in synthesis and repair         -4.4       -2.6       +20.8      8.3    60,782   +4.6
3        SRAM clock pins given 18 ps of hold             -4.4       -32.8      +21.1      8.8    61,163   +10.9
         uncertainty in the flow
4a       delay cells at SRAM inputs under +20 ps after   -4.4       -2.6       +12.3      8.0    60,567   +4.4
         the tree (1 cell)
4b       the same at global route (11 cells)             -4.4       -2.6       +20.8      8.3    60,793   +3.8
5        the routed repair's rounds kept: half-site      --         --         +20.8      8.3    60,793   +3.8
         fillers freed, own fill script, no trial
         fill, no antenna repair
6        hold repaired once more after routing, and      -4.4       -2.6       +20.8      8.1    62,117   +20.2
         SRAM inputs padded on the routed layout
=======  ==============================================  =========  =========  =========  =====  =======  ==========

The last column is the worst hold slack at FF over the data inputs of the nine
SRAM macros, timed in a session of its own on the final netlist of the attempt
with the flow's own SPEF, as ``check-macro-hold`` does without sign-off's
parasitics. The global route was not summarized apart from the route stage.
The worst setup classes at each stage are given in the table below, by the
unit of the force pipeline that holds the endpoint.

=======  =============================  =============================  ==============================
Attempt  Place                          CTS                            Route
=======  =============================  =============================  ==============================
1        cosine -69.2, power -45.6      cosine -83.5, square -62.5,    square -52.6, rsqrt -43.6,
                                        projection -54.7               unit -42.2, power -28.1
2        cosine -4.4, angular +8.0      cosine -2.6, unit +2.1,        cosine +20.8, accumulator
                                        projection +8.0                read to drain +22.8
3        as attempt 2                   cosine -32.8, rsqrt -30.5,     cosine +21.1, accumulator
                                        square -23.2                   read to drain +23.9
4a, 4b   as attempt 2                   as attempt 2                   cosine +12.3 (4a), +20.8 (4b)
6        as attempt 2                   as attempt 2                   cosine +20.8, accumulator
                                                                       read to drain +22.7
=======  =============================  =============================  ==============================

**Attempt 1.** The released flow at 833 ps missed by 52.6 ps after routing
with 10.8% SLVT from repair. At every stage the worst endpoints were
carry-save rows of the force pipeline. The worst placed path, from
``u_force.u_unit.g_write[1].u_result.q[29]`` to
``u_force.u_cosine.g_unit[0].u_carry_save.q[57]``, has 17 gates, among them
six ``FAx1`` cells passed ten times, each arc 30 to 70 ps with output slews
of 44 to 95 ps, and the capturing scan flop needs 42 ps of setup.

**Attempt 2.** With ``FAx1`` barred the rows are built of XOR2, XNOR2, MAJ
and AOI/OAI gates. Setup met after routing in the flow (+20.8 ps), with the
cosine unit still the worst class at every stage. A sign-off subset on this
layout (slack, clocks, electrical, frozen, sdc, placement) passed with setup
+27.1 ps and hold +2.5 ps. The SRAM inputs kept only +4.6 ps of hold, on
``u_table``.

**Attempt 3.** A larger hold uncertainty on the SRAM clock pins in the flow
alone raised the SRAM inputs to +10.9 ps, but its hold repair at the tree cost
30 ps of setup there, and the margin was too thin for a top's flat timing.

**Attempt 4.** Delay cells in front of short SRAM inputs before detailed
routing found almost nothing to pad, because the inputs lost 12 to 16 ps
between global and detailed routing, as the clock branches of the macros grew.
The log of the route stage then showed that every round of the routed repair
had been undone, in all attempts so far, because its trial fill found no
fillers for the implant layers (the messages are quoted in
``tools/README.rst``).

**Attempt 5.** Four changes to the routed repair (the half-site fillers freed
from the fractional-size bar, a fill script of its own, no trial fill, no
antenna repair) each left the round undone in the same way, and the repair
was left as it is.

**Attempt 6.** After the routed repair, the route stage extracts the layout,
repairs hold with the margin of ``hbu`` (8 ps) in one round of incremental
global and detailed routing, and then pads every SRAM input under +20 ps with
``HB1xp67`` cells in front of that pin alone (``flow/macro_hold.tcl``). The
hold round added 1,328 buffers and the padding seven cells, and the next
extraction found no input under the target. Setup stayed at +20.8 ps in the
flow.

2  Slack histograms
===================

``make g1200-slack-histograms`` times every register data endpoint (10,237,
scan inputs left out) at SS after placement, the tree and routing. The counts
below the main bounds are given in the table below for attempts 1 and 6.

=======  =======  ===========  ========  =========  =========  ==========  ============
Attempt  Stage    Worst bin    Under 0   Under 30   Under 50   Under 100   SLVT cells
=======  =======  ===========  ========  =========  =========  ==========  ============
1        place    -70 ps       33        152        391        1,521       4,784
1        CTS      -90 ps       184       505        810        2,058       4,224
6        place    -10 ps       3         37         176        1,113       3,604
6        CTS      -10 ps       2         86         380        1,321       5,312
6        final    +20 ps       0         7          167        1,076       5,022
=======  =======  ===========  ========  =========  =========  ==========  ============

After the full adder was barred, fewer than 400 endpoints lie within 50 ps of
the period at any stage, and the repair's Vt swaps stay at 3,600 to 5,300
cells, a third of the 25% cap (15,500 cells of 62,117) at most. The cap is therefore
not what limits the grade.

3  Sign-off
===========

The whole sign-off of attempt 6 passed every check that it ran but the run
record, which has no row for ``hbu_1200`` until a run with ``--record``. A
second run on commit ``631b4d7``, with the layout rebuilt by ``make`` to the
same final DEF, wrote the row and printed ``SIGNOFF PASS hbu_1200: 29
passed``. The first run ended::

    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hbu_1200: run once with --record, and commit it
    SIGNOFF FAIL hbu_1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The main figures are given in the table below.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup at SS, func                      +27.1 ps, cosine carry-save row
hold at SS, TT, FF                     +35.7, +20.7, +9.5 ps
port skew at the port registers, SS    9.1 ps (limit 41.65 ps)
clock slew at TT                       42.8 ps (limit 60 ps)
static drop                            1.43% VSS, 1.06% VDD
power at TT, workload                  64.7 mW (release 1.1: 56.2 mW)
frozen ports, pins, pin order,         unchanged against the 1.0 DEF
outline
cells, SLVT share                      62,117 cells, 8.1% SLVT
wire length                            311,445 um
DRC, LVS                               0 violations in 66 of 330 windows, pass
=====================================  ==========================================

4  Own checks
=============

The project's own checks on the final netlist of attempt 6 passed, as given in
the table below.

====================================  ==================================================================
Check                                 Result
====================================  ==================================================================
scan shift                            16 chains of 597 to 598 flops, 9,566 scan flops, the flag flop
                                      among them, 79 spare flops left out
four-state reset                      every output known 2 cycles after reset
accumulate loop                       360 of 360 sum bits in one cycle, worst +70.6 ps, read data to
                                      ``u_accumulator1.sum[79]``
Vt share                              8.1% SLVT of 62,117 cells
hold at the SRAM pins, FF             770 timed data inputs and 24 tied to a constant, worst +17.5 ps
                                      at ``u_pos0`` ``wd_in[50]`` with sign-off's FF parasitics,
                                      none under +10 ps
====================================  ==================================================================

5  Leakage
==========

Sign-off's power run at TT lists each instance's leakage. The standard cells
of the grade leak 88.7 uW, of which 67.3 uW are in the 5,022 SLVT cells,
against 24.7 uW for the cells of release 1.1. The Vt plan therefore costs about
64 uW of leakage at TT, 0.1% of the total power. The SRAM macros leak
1,160 uW in both. Leakage at SS is several times that at TT and was not
computed.

6  Layout
=========

The routed layout of attempt 6 is shown in ``doc/figures/hbu_1200_routed.png``,
with cells, macros and pins and without the supply straps.

.. image:: ../doc/figures/hbu_1200_routed.png

Not checked in this run: DRC ran on 66 of the 330 windows that sign-off draws,
and the SRAM figures rest on typical-only views. The routed repair's rounds
were undone in every attempt, so that repair did nothing for the grade
(Section 1).
