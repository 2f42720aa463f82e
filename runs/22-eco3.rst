.. =============================================================================
.. 22-eco3.rst : run 22, ECO 3 on ECO 2 and the deep-list relayout
.. =============================================================================

=====================================================================
Run 22: SRAM input slew, ECO 3 on spares and the deep-list relayout
=====================================================================

Run 22 brings the slew at every SRAM input, at SS on sign-off's extraction,
to 227 ps or less on the two levels that change in release 1.7 (*HBU
specification*, Section 23): ECO 3 (``hbu_eco3``), ECO 2 with the write
enable of the three position copies rebuffered from spare cells in metal
alone, and the deep-list derivative (``hbu_deep``), laid out again under the
slew rule. ``make eco3`` runs ``eco/eco3.tcl`` on ``build/eco2/6_final.odb``,
the database of ECO 2 that ``make`` rebuilds from the sources, and writes
``build/eco3``; ``make deep-final`` lays out the derivative again with
``constraints/hbu_slew.sdc`` read by its layout stages. Each ECO attempt was
judged by ``make eco3-sram-hold``, which runs sign-off's extraction alone on
the new layout (``signoff run`` with ``--only parasitics`` and its own output
folder), the SRAM hold check and the SRAM slew check on its parasitics, and
the table of the touched pins on both extractions. The figures are from
commits ``059fccc`` to ``c64e46f`` of this run; the release run of 1.7
repeats them (``runs/23-release-1.7.rst``).

1  Pins over the range
======================

The SRAM input slew check on sign-off's SS extraction of ECO 2 (``make
eco2-own-checks``, the report ``build/own-eco2/macro_input_slew.txt``) lists
three pins over 227 ps of the 803 SRAM input pins, all on one net:

::

    pin                              driver                   slew_ps
    u_pos0.u_macro/we_in             AND3x1_ASAP7_75t_R         255.8
    u_pos1.u_macro/we_in             AND3x1_ASAP7_75t_R         255.6
    u_pos2.u_macro/we_in             AND3x1_ASAP7_75t_R         255.5
    u_topo0.u_macro/wd_in[28]        BUFx6f_ASAP7_75t_R         190.0
    ...
    3 of 803 SRAM input pins over 227.0 ps at SS
    no slew rule read (the level is laid out without it)

With the rule read (``constraints/hbu_slew.sdc``), the timer finds exactly
four pins of ECO 2's layout over it on sign-off's SS parasitics: the
``AND3x1`` output ``_049313_/Y`` at 340.6 ps and the three ``we_in`` pins.
``make eco3-pins-check`` compares the report's pins with ``ECO3_PINS``. The
driver stands at 84.08, 139.05 um, in the channel between ``u_pos1`` and
``u_pos2``; the ``we_in`` pins of ``u_pos1`` and ``u_pos2`` lie at 76.54 and
89.00 um on that channel, and that of ``u_pos0`` at 42.89 um, across
``u_pos1``.

2  Attempt
==========

One attempt was made and taken:

* ``u_pos1`` and ``u_pos2``: one ``AO22x1`` each with ``A1`` and ``A2`` joined,
  the free cell of that kind nearest the pin;
* ``u_pos0``: an ``INVx2`` pair nearest the driver, so that the pair, not
  the ``AND3x1``, drives the 41.5 um wire west.

A stage per copy beside the copy, as the plan expected, would have left the
``AND3x1`` driving the wire to ``u_pos0`` and three stage inputs: about
15 fF of its 22.3 fF, which on its 340.6 ps at 22.3 fF gives an estimate of
about 230 ps at its output, over the rule. That form was not run. The taken
attempt gives, on sign-off's extraction of its own layout (``make
eco3-sram-hold``):

=====================  ============  =============  ===========  ===========
Pin                    Slew SS,      Slew SS,       Setup SS     Hold FF
                       before (ps)   after (ps)     after (ps)   after (ps)
=====================  ============  =============  ===========  ===========
``u_pos0`` ``we_in``   255.8         55.6           +395.0       +51.2
``u_pos1`` ``we_in``   255.6         62.1           +368.4       +47.6
``u_pos2`` ``we_in``   255.5         59.4           +370.1       +46.9
``_049313_/Y``         340.6         78.0           \-           \-
=====================  ============  =============  ===========  ===========

Every touched pin is at 82.4 ps or less on sign-off's extraction, and the
SRAM hold check passes over all 770 timed inputs with the worst at +10.9 ps
(``u_pos2`` ``wd_in[57]``, untouched, as in ECO 2). No pin was missed, so no
second attempt was needed.

The stage was seen to stop on each faulty setting of
``tests/cases/eco3_bad`` (``make eco3-bad``): OAI21 as a stage, a single
inverter, a bar of 250 ps over the rule, and a bar of 70 ps that the touched
pins exceed.

3  Changes
==========

The stage uses four spare cells of two groups and routes seven nets again:
the driver's net, four new nets and the tie nets of groups 57 and 58. Its
record ``build/eco3/eco3_changes.txt`` gives the connections, from which the
stages are listed below.

::

    pin u_pos0.u_macro/we_in       net _011425_   driver _049313_/Y (AND3x1_ASAP7_75t_R)
    stage 1 of u_pos0.u_macro/we_in       INVx2    spare_58_2     at (83.65, 131.35), beside the driver
    stage 2 of u_pos0.u_macro/we_in       INVx2    spare_58_1     at (83.43, 131.35), beside the driver
    stage 1 of u_pos1.u_macro/we_in       AO22x1   spare_57_7     at (81.03, 131.35), beside the pin
    stage 1 of u_pos2.u_macro/we_in       AO22x1   spare_58_7     at (85.51, 131.35), beside the pin
    spare cells used: spare_58_2, spare_58_1, spare_57_7, spare_58_7
    nets routed again: _011425_, eco3_u_pos0_u_macro_we_in_1, eco3_u_pos0_u_macro_we_in_2,
                       eco3_u_pos1_u_macro_we_in_1, eco3_u_pos2_u_macro_we_in_1, spare_57_tie, spare_58_tie
    filler cells: 360088 before and after, in their places

The cells that ECO 1 and ECO 2 used (``spare_29_1``, ``spare_29_2``,
``spare_29_7``, ``spare_37_1``, ``spare_46_2``, ``spare_49_7``, ``spare_50_1``,
``spare_50_2``, ``spare_51_1``, ``spare_51_2``, ``spare_56_4``, ``spare_57_1``,
``spare_57_2``, ``spare_58_3``, ``spare_58_4``, ``spare_59_4``, ``spare_59_5``,
``spare_59_7``, ``spare_59_8``, ``spare_60_3``) stay as they are. The router
found no violation and ``check_wiring`` no fault. Sign-off's frozen check
against ECO 2's final DEF kept ports, pins, pin order, outline, placement,
base layers and clock tree with nothing under ``except``, and gave
cells_added, cells_removed, cells_moved and cells_resized 0 and
nets_rerouted 7. The wire grew by 38 um (296,609 to 296,648 um). The picture
``doc/figures/hbu_eco3_changes.png`` marks the used cells in red and the
rerouted signal nets in yellow.

4  Touched pins
===============

``make eco3-pin-table`` gives every touched pin before (ECO 2's layout with
ECO 2's sign-off parasitics) and after (ECO 3's with its own), slew at SS on
both extractions, setup at SS and hold at FF on sign-off's, one corner a
session (``flow/pin_figures.tcl``, ``scripts/eco3_table.py``). Before the
change the stage inputs are on their group's tie net. The table of the
taken attempt is given below.

::

    pin                               flow    flow sign-off sign-off   setup   setup   hold   hold  excess
                                    before   after   before    after  before   after before  after   after
    u_pos0.u_macro/we_in             260.3    59.5    255.8     55.6   326.7   395.0   70.9   51.2    -3.9
    u_pos1.u_macro/we_in             260.1    63.5    255.6     62.1   329.0   368.4   66.1   47.6    -1.4
    u_pos2.u_macro/we_in             260.0    61.3    255.5     59.4   331.0   370.1   64.3   46.9    -1.9
    _049313_/Y                       346.6    81.1    340.6     78.0       -       -      -      -    -3.1
    spare_58_2/A                         -    81.2      0.7     78.1       -   395.0      -   51.2    -3.1
    spare_58_2/Y                         -    22.0      0.0     21.4       -       -      -      -    -0.6
    spare_58_1/A                         -    22.0      0.5     21.4       -   395.0      -   51.2    -0.6
    spare_58_1/Y                         -    77.1      0.0     71.7       -       -      -      -    -5.4
    spare_57_7/A1                        -    81.2      1.7     78.1       -   373.0      -   48.4    -3.1
    spare_57_7/A2                        -    81.2      1.8     78.1       -   368.4      -   47.6    -3.1
    spare_57_7/Y                         -    84.3      0.0     82.4       -       -      -      -    -1.9
    spare_58_7/A1                        -    81.2      2.1     78.1       -   374.7      -   47.7    -3.1
    spare_58_7/A2                        -    81.2      2.2     78.1       -   370.1      -   46.9    -3.1
    spare_58_7/Y                         -    81.4      0.0     78.8       -       -      -      -    -2.6

    largest excess of sign-off's slew over the flow's: -0.6 ps at spare_58_2/Y
    bar allowed on the flow's extraction: 227.0 ps; the stage's bar: 227.0 ps
    PASS  every touched pin at most 227.0 ps at SS on sign-off's extraction

The flow reads 0.6 to 5.4 ps more slew than sign-off at every touched pin,
so the bar on the flow's extraction is the rule itself. Hold at FF on the
write enable fell from +64.3 to +70.9 ps to +46.9 to +51.2 ps, since the
sharper edge at the macro pins outweighs the added stage; setup at SS rose
by about 40 to 70 ps.

5  Sign-off of ECO 3
====================

``signoff run signoff/hbu_eco3.toml --release`` (commit ``c64e46f``) passed 29
checks and failed ``record``, since ``runs/signoff.csv`` had no row for the new
level; the run with ``--record`` wrote it. The own rows of ``tb/pending``
(``hbu/check-macro-input-slew`` and the two of the ECO levels) were in place
and changed no verdict of sign-off, with ``--release`` too. The electrical
check read the rule in both modes (limit 0.227 ns) and found no pin over it;
its worst pin is ``_050927_/CI`` at 192.4 ps. ECO 2's run named the same pin
as its worst under the library's default of 320 ps, while the ``AND3x1``
output read 340.6 ps and the ``we_in`` pins 255.8 ps, so the pins that the
check reports are standard-cell inputs; whether it judges macro inputs under
the rule was not seen, since no pin of ECO 3 is over it. Every other figure of
sign-off equals ECO 2's: setup +20.1 ps at SS, hold +24.0 / +13.2 / +6.8 ps
at SS / TT / FF, power 56.17 mW at TT. The change DRC (``make
eco3-change-drc``) clipped 9 areas of 9 um around the change from ECO 2's and
ECO 3's GDS:

::

    PASS  deck runs              18 of 18 runs finished and read
    PASS  rules                  258 rules in every report
    INFO  rule M2.S.6            1 new markers, the first in window 005 at (80.800, 131.355) um, 77 on the start layout
    INFO  rule M5.S.2            12 new markers, the first in window 001 at (46.716, 130.881) um, 324 on the start layout
    INFO  rule M5.W.5            12 new markers, the first in window 001 at (46.716, 130.881) um, 366 on the start layout
    PASS  new markers            0 new markers of the 246 rules that the start layout keeps, in 9 windows (729 um2); 25 more of the 12 rules that it breaks there
    PASS  change drc             level hbu_eco3: no new marker of a rule that the start layout keeps

The 25 markers of the three listed rules lie on the new wires and are of the
kinds that the router leaves on ECO 2's own wires in the same areas; they
were not judged further. A report with one planted M3.S.1 marker failed on
all three expected lines. Equivalence with release 1.1's synthesis passed,
the views passed their checks with the abstract equal to release 1.1's byte
for byte (``59212fb3...``), and the mixed rows with the new deep-list layout
passed all eight links.

6  Deep-list relayout
=====================

The layout stages of ``hbu_deep`` read the rule after the functional
constraints; its synthesis, floorplan and pins are those of release 1.5. The
first run of the placement stage stopped on the flow's query guard, which
the timer's ``current_design`` trips with a query under ``-quiet`` (review
row H-6); the guard now lets such a query find nothing. The flow then ran
from floorplan to final in 78 seconds on eight threads. The repair took
another course than in release 1.5 (review row H-7): the placement repair
found 19 slew violations in place of 6, and the first setup repair 714
endpoints in place of 4,121.

``signoff run signoff/hbu_deep.toml`` on the new layout (commit ``2782ff1``,
output ``build/signoff/hbu_deep-a1``) printed ``SIGNOFF PASS hbu_deep: 30
passed``. The figures before are those of release 1.6's run, on the layout of
release 1.5.

===================================  ========================  ========================
Figure                               Release 1.5 layout        Release 1.7 layout
===================================  ========================  ========================
Power at TT, workload (mW)           45.51 (limit 46.0)        45.66
Standard cells at TT (mW)            11.12 (limit 11.5)        11.28
Setup, func, SS (ps)                 +33.6                     +34.4
Hold, func, FF (ps)                  +8.5                      +9.1
Worst slew of the design, SS (ps)    206.4 (limit 320)         146.5 (limit 227)
Worst SRAM input slew, SS (ps)       240.7 (``u_topo0``        95.2 (``u_table``
                                     ``wd_in[31]``)            ``wd_in[30]``)
SRAM inputs over 227 ps              3                         0 of 1,077
Hold at every SRAM input, FF (ps)    +19.2                     +20.1 (0 of 1,038 under
                                                               the bar)
Final cells                          53,243                    54,967
Standard-cell area (um2)             8,211.1                   8,349.6
Wire (um)                            318,179                   315,271
===================================  ========================  ========================

The congestion map of the new global route (``make deep-congestion-map``,
``doc/figures/hbu_deep_congestion.png``) has 2.78% of the gcells over 100% in
the guides (release 1.5: 2.70%); the router reports no area over 100% and its
tightest at 90% (92%). ``doc/figures/hbu_deep_routed.png`` and
``doc/figures/hbu_deep_placed_modules.png`` show the new layout.

The abstract of the new layout equals release 1.0's byte for byte
(``59212fb3...``, ``make deep-abstract``), and the frozen check against
release 1.0's DEF kept ports, pins, pin order and outline. The drop at the
48 bump offsets is given in Section 7.

7  Drop at the 48 bump offsets
==============================

See ``runs/23-release-1.7.rst``, Section 4, where the table of ``make
ir-offsets IR_LEVEL=hbu_deep`` on the new final DEF is given.

8  Not checked
==============

* The SRAM setup and hold times come from typical-only views whose tables
  do not depend on slew, so every SRAM figure is an estimate; the rule keeps
  the inputs inside the range that the tables claim.
* The stage with one ``AO22x1`` beside each copy was estimated, not run.
* Sign-off's electrical check names standard-cell inputs as its worst pins;
  that it would fail on an SRAM input over the rule was not seen. The
  project's SRAM slew check holds the SRAM inputs, with its planted load as
  the faulty input.
* ``hbu``, ``hbu_eco1`` and ``hbu_eco2`` stay as released, with the three
  ``we_in`` pins at 255.1 to 255.8 ps, listed in ``tb/pending``.
