.. =============================================================================
.. 16-compact-lp.rst : run 16, low-power compact derivative
.. =============================================================================

==========================================
Run 16: low-power compact derivative
==========================================

Run 16 builds the low-power derivative ``hbu_compact_lp`` (*HBU
specification*, Section 20) in the outline, floorplan, macro placement, pins
and grid of ``hbu_compact``, and signs it off. It took six attempts. Each was
judged by sign-off's power run at TT on the workload (``signoff run ...
--only power`` with an output folder of its own), split by group, unit and
clock gate by ``scripts/power_table.py``, and by the worst setup endpoints of
each stage by class (``scripts/stage_paths.py``, from the ten worst endpoints
that each stage reports with the flow's parasitics). Attempts 1 to 5 were
built from the working tree on the way to commit ``0067a0b``, with the
settings named in each; attempt 6 is commit ``5e2aae2``, which the sign-off
of Section 3 and the release run use.

1  Measurement before the first attempt
=======================================

Sign-off's power run of ``hbu_compact`` (run 14) gave 55.88 mW: 17.20 mW of
macro allowance, 26.99 mW of macro views and 11.70 mW of cells. Each macro
drew 2.99 mW of its view, 2.86 mW of it on its clock pin, in every cycle,
while its chip enable was high in 58.1% (accumulator banks), 27.3% (position
copies, table), 20.5% and 17.1% (topology banks) of the cycles. Of the cells,
the clock tree above the gates drew 0.98 mW (71 buffers), the trees below the
gates 1.20 mW (514), the 248 gates 0.23 mW, the repair buffers 0.74 mW, the
hold buffers 0.21 mW, the flops 4.05 mW and the logic 4.28 mW. The always-open
gate of the ingress control bank clocked 148 flops in every cycle (0.31 mW),
128 of them the west flit register, with ``west_valid`` high in 42% of the
cycles. These figures are in the specification's Section 20.1.

2  Attempts
===========

The power of each attempt at TT on the workload run, from sign-off's power
runs, is given in the table below (mW; the cells are ``power_mw -
macro_power_mw``, and the classes of cells are those of Section 20.1 of the
specification, with their counts in brackets).

=======  ========  =====  =====  ====  =====  =====  =====  ===========  ===========  ============  ==========  ============
Attempt  power_mw  cells  clock  seq.  comb.  logic  flops  below gates  above gates  repair        gates       hold
=======  ========  =====  =====  ====  =====  =====  =====  ===========  ===========  ============  ==========  ============
1        39.55     11.84  2.65   3.97  5.22   4.23   3.97   1.41 (869)   0.94 (83)    0.81 (2,556)  0.30 (258)  0.18 (3,073)
2        39.18     11.48  2.31   3.96  5.20   4.25   3.96   1.11 (467)   0.90 (89)    0.76 (3,305)  0.30 (258)  0.20 (3,403)
3        39.20     11.50  2.51   3.96  5.03   4.20   3.96   1.35 (871)   0.86 (58)    0.64 (2,138)  0.30 (258)  0.19 (3,540)
4        38.79     11.09  2.11   3.95  5.04   4.16   3.95   1.09 (468)   0.72 (44)    0.69 (3,192)  0.30 (258)  0.19 (3,682)
5        38.73     11.03  2.19   3.94  4.90   4.03   3.94   1.11 (516)   0.79 (77)    0.68 (3,056)  0.29 (258)  0.19 (3,653)
6        38.49     10.80  1.80   3.93  5.06   4.05   3.93   1.15 (604)   0.46 (23)    0.71 (3,079)  0.20 (146)  0.31 (5,046)
=======  ========  =====  =====  ====  =====  =====  =====  ===========  ===========  ============  ==========  ============

The worst setup endpoints by class among the ten worst of each stage, with
the flow's parasitics (ps; the count of the ten in brackets), and the cells
and slacks after routing, are given below.

=======  ===============================================  ===============================================  ===================================  ======================
Attempt  Placement                                        Clock tree                                       Route                                After route
=======  ===============================================  ===============================================  ===================================  ======================
1        control -60.9 (1), force pipeline -60.2 (9)      force pipeline -151.3 (10)                       force pipeline -12.7 (10)            50,781 cells, hold +10.9
2        control -60.9 (1), force pipeline -60.2 (9)      force pipeline -75.2 (9), control -44.6 (1)      force pipeline +16.4 (10)            51,410 cells, hold +8.6
3        force pipeline -38.7 (9), control -5.8 (1)       force pipeline -48.0 (9), control -14.5 (1)      force -8.0 (8), control +12.6 (2)    51,954 cells, hold +9.8
4        force pipeline -38.7 (9), control -5.8 (1)       force pipeline -61.0 (9), control -25.9 (1)      force +24.9 (9), control +28.3 (1)   52,840 cells, hold +7.1
5        force pipeline -20.8 (9), control +15.5 (1)      control +15.3 (4), force pipeline +16.7 (6)      force +22.4 (9), control +24.7 (1)   51,863 cells, hold +10.7
6        force pipeline -32.1 (9), control +3.7 (1)       force pipeline -42.2 (9), control -19.6 (1)      force pipeline +9.9 (10)             53,119 cells, hold +5.7
=======  ===============================================  ===============================================  ===================================  ======================

The worst paths of every stage run through the carry-save rows of the force
pipeline's multipliers (the reciprocal square root, the cosine and the unit
vector), as in ``hbu_compact``; the control path of placement is the
sequencer's range flag. No macro path, link port or accumulate loop is among
the ten worst of any stage.

**Attempt 1: macro clock gates and the ingress flit gate.** The RTL patches
``eco/0006`` and ``eco/0007`` on the flow of ``hbu_compact``. The macro views
fell from 26.99 to 10.50 mW, as estimated, and the total to 39.55 mW, but
the cells rose to 11.84 mW: the tree builder made 952 buffers (585 in
``hbu_compact``), 798 of them at the leaves, and its latency rose by 50 ps.
Experiments on the clock tree stage of this placement (the tree built again
alone, judged by ``flow/power_estimate.tcl``, OpenROAD's power report with
the pin activity of this attempt's sign-off run, which gave the groups of the
sign-off run within 0.02 mW on the final layout) showed that the flit gate's patch alone gave 1,004 buffers and
the macro gates' alone 590, that the gate cell of the macros made no
difference (``ICGx1``, ``ICGx4`` and ``ICGx8DC`` all 952 to 956), and that a
slew aim of 80 ps at SS gave 556 buffers on this placement, 0.36 mW less.

**Attempt 2: tree aimed at 80 ps of slew at SS.** 556 buffers, clock 2.31 mW,
cells 11.48 mW, setup +16.4 ps after routing. The largest slew at a
register clock pin rose to 76.7 ps at SS in the tree builder's report.

**Attempt 3: synthesis priced for power.** Synthesis with a weight of 1% of
area for 1% of power on a dump of the ports on the workload run
(``tests/power/hbu_port_dump.sv``): 44,944 cells out of synthesis against
43,614, and 0.17 mW less in the combinational cells and 0.12 mW less in
repair buffers. The tree builder made 929 buffers again on this placement,
at 60, 75, 80, 85 and 90 ps alike, so the cells stayed at 11.50 mW. A weight
of 3 was tried beside it on the settings of attempt 4 and gave 46,169 cells
and 11.25 mW of cells, so 1 was kept.

**Attempt 4: skew limit of the tree at 35 ps.** The trees of 929 to 1,050
buffers came out at 16 to 29 ps of skew, with about 870 buffers below the
gates, and the trees of about 550 buffers at 32 to 39 ps, with about 470
below the gates: to meet the limit of 25 ps the tree builder added buffers
below the gates. At 35 ps the placement of attempt 3 gave 512 buffers, and
45 and 60 ps gave the same tree: clock 2.11 mW, cells 11.09 mW, setup
+24.9 ps after routing.

**Attempt 5: repair that gives slack for power.** ``set_opt_config
-spend_slack 1 -effort high`` in every layout stage, since setup stood at
+24.9 ps after routing: 0.13 mW less in logic, but the new placement gave a
tree of 593 buffers, and the cells came to 11.03 mW. ``-spend_slack 1`` at
normal effort gave 11.34 mW. ``repair_timing -recover_power`` at the clock
tree and route stages changed no cell in either, and was not kept. Its whole
sign-off run (without ``--record``) failed the cell goal (11.032 mW against
11.0) and ``record`` alone; the build folder was replaced by attempt 6 while
its later checks (``rtl``, ``gatesim``, ``drc``, ``mutants``) ran, so only
its checks up to ``power`` are counted for attempt 5.

**Attempt 6: stage gates.** The tree above the gates toggles in every cycle
and drew 0.72 to 0.94 mW in attempts 1 to 5, and the 258 gates 0.30 mW, while
140 gates of the force pipeline loaded with one stage's valid bit alone.
``eco/0008`` makes one gate a stage for them: 146 gates, 23 buffers above
them at 0.46 mW, gates 0.20 mW, clock 1.80 mW, cells 10.80 mW, total
38.49 mW. The hold buffers rose to 5,046 (0.31 mW), and setup after routing
to +9.9 ps with the flow's parasitics.

3  Sign-off
===========

The whole sign-off run of attempt 6 on commit ``5e2aae2``, with the feed
points of copy 8 of row 3 and ``--record``, passed::

    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hbu_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the table below, beside those of
``hbu_compact`` (run 14).

=====================================  ========================  ========================
Figure                                 ``hbu_compact_lp``        ``hbu_compact``
=====================================  ========================  ========================
power at TT on the workload            38.49 mW                  55.88 mW
cells (``power_mw - macro_power_mw``)  10.80 mW                  11.70 mW
setup at SS, TT, FF                    +28.3, +240.7, +340.0 ps  +19.9, +253.6, +332.6 ps
setup in shift at SS                   +4,647 ps                 +4,704 ps
hold at SS, TT, FF                     +5.4, +5.9, +2.9 ps       +18.6, +12.7, +7.4 ps
hold at the SRAM inputs, FF            +17.6 ps                  +18.3 ps
port skew at the port registers        19.6 ps                   10.5 ps
clock slew at TT, largest              44.5 ps                   40.8 ps
accumulate loop, worst bit             +56.2 ps                  +78.0 ps
placed cells                           53,119                    50,729
wire length                            281,670 um                291,819 um
static drop at copy 8 of row 3         0.90% VSS, 0.80% VDD      1.90% VSS, 1.07% VDD
mutants, all and control               30 of 30, 19 of 20        30 of 30, 20 of 20
coverage, lines and branches           99.4%, 98.7%              99.4%, 98.7%
=====================================  ========================  ========================

The worst setup path at SS runs from a carry-save row of the angular
multiplier into its variable shift (+28.3 ps). The worst hold paths at FF are
the west flit inputs into their port registers (+2.9 ps), with a hold budget
of 0 ps outside; the flit register now has a gate of its own, and two abutted
copies timed flat keep +66.2 ps there (Section 7). The SRAM hold figure and
the accumulate loop are the project's checks on sign-off's parasitics; the
own checks passed 5 of 5 and caught each of their 5 faulty inputs.

Every run of the testbench of release 1.1 passed on the derivative's RTL, and
on its synthesized and final netlists from three random starts and from all
ones (sign-off's ``bench`` and ``gatesim``), among them the four runs in which
``u_topo1`` is never accessed: ``first_flit`` (seed 2), ``reload`` (seed 5),
``surplus`` (seed 8) and ``reset_sweep`` (seed 9). Each macro's model
reported to the SRAM enable rule through the reset, as DR-17 asks.

The mutants check drew mutant 110 in the new logic, the enable of the
ingress flit gate stuck at 1, and it survived: the flit register then loads
in every cycle, which changes no output, and sign-off's proof of that did
not finish in its time. No bench of the project sees it. The testbench of
release 1.1 is locked, sign-off simulates the mutants on a flattened netlist
in which the gate's enable has no name of the RTL, and the macro and cell
models are locked, so a check of the gate by name cannot run there. Only the
power shows it (the gate's bank draws 0.13 mW at 42% enable, about 0.3 mW
open). It is listed as a weakness, and the control mutants stay above their
bar (19 of 20 against 14).

4  Macro clock pins
===================

``make lp-macro-clock-slew`` read the final layout with sign-off's
parasitics of each corner, one corner a run. Every macro clock pin is driven
by its own ``ICGx8DC``, placed in the channel 2.2 to 6.0 um from the pin. The
rise and fall at each pin, and its clock arrival against the mean arrival at
the 9,566 registers (259.9 ps at SS, 187.6 ps at TT), are given in the table
below (ps).

=============  ==============  ==============  ==============  ==============  ===========
Macro          Rise TT         Fall TT         Rise SS         Fall SS         Arrival SS
=============  ==============  ==============  ==============  ==============  ===========
``u_acc0``     26.2            21.4            40.8            30.6            +11.0
``u_acc1``     26.1            21.3            40.7            30.5            +8.9
``u_acc2``     25.7            20.9            40.3            30.1            +11.7
``u_pos0``     26.5            21.7            41.0            30.9            +2.2
``u_pos1``     25.7            20.8            40.2            30.0            +6.6
``u_pos2``     26.8            22.1            41.3            31.3            -10.4
``u_table``    26.4            21.6            40.9            30.8            +0.5
``u_topo0``    25.9            21.0            40.3            30.2            +2.5
``u_topo1``    25.8            21.0            40.7            30.4            +9.9
=============  ==============  ==============  ==============  ==============  ===========

Every pin lies within sign-off's clock slew bar of 60 ps at TT, and within
the macros' 227 ps at SS. Sign-off's clock check passed (largest slew at a
register clock pin 44.5 ps at TT).

5  Drop at each offset of the bump array
========================================

``make ir-offsets IR_LEVEL=hbu_compact_lp`` wrote the feed points of all 48
copies of the 4 x 12 array for the final DEF of attempt 6, with the array
centred on copy 0 of row 0 (``scripts/bump_sources.py --copy K --row R``),
and ran sign-off's ``ir`` check at each (``signoff run`` with ``--only ir``
and an output folder of its own each, on the committed configuration with its
power include replaced). The first six ran three side by side, the other 42
six side by side on two CPUs each, about 10 minutes a run. Every run gave
both figures and passed. The drop of VDD at each copy (west to east from 0)
and row (south to north from 0) is given in the first table below, in percent
of the supply, and that of VSS in the second.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.738  0.763  0.751  0.776  0.779  0.730  0.725  0.750  0.749  0.733  0.724  0.751
1     0.794  0.823  0.734  0.787  0.822  0.786  0.782  0.711  0.753  0.786  0.775  0.776
2     0.691  0.786  0.756  0.788  0.761  0.677  0.763  0.751  0.762  0.700  0.690  0.780
3     0.808  0.906  0.783  0.823  0.865  0.809  0.884  0.768  0.797  0.811  0.796  0.801
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.763  0.737  0.751  0.758  0.776  0.784  0.767  0.771  0.791  0.751  0.788  0.786
1     0.683  0.712  0.744  0.748  0.736  0.706  0.727  0.763  0.769  0.705  0.718  0.746
2     0.806  0.785  0.726  0.754  0.851  0.825  0.773  0.749  0.805  0.799  0.834  0.795
3     0.728  0.746  0.801  0.792  0.746  0.759  0.795  0.815  0.902  0.738  0.771  0.810
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The highest drop is 0.906% (6.34 mV) on VDD at copy 1 of row 3, at a leaf
buffer of the clock tree at (19.4, 119.6) um in the north-west corner beside
the stacked topology banks; VSS is highest at copy 8 of row 3 with 0.902%
(6.31 mV), at the same corner. The lowest are 0.677% (VDD) and 0.683% (VSS).
``hbu_compact`` gave 1.899% on VSS at copy 8 of row 3 (run 14): the macro
views, whose power the drop analysis spreads over the macros, fell from
27.0 to 10.5 mW, most of it at the position copies, the table and the
topology banks in the west. ``signoff/hbu_compact_lp.power.toml`` holds the
feed points of copy 1 of row 3 (``LP_BUMP_FLAGS``, checked in CI by ``make
lp-check-power-sources``); the whole sign-off run of Section 3 used those of
copy 8 of row 3, the worst of ``hbu_compact``, and the release run signs off
copy 1 of row 3. The drop leaves 1.09% of the 2% to the chip's grid on VDD
at that offset.

6  Congestion and layout
========================

Global routing of attempt 6 found 6,263 tracks of overflow on 2,755 gcell
edges in its first routes and none after its extra iterations; the route
stage's router reported 18.95% usage over M2 to M7 and its tightest area at (147.1, 43.3) to (149.3, 45.6) um, 84% of what detailed routing can
fill, with 0.0% of the die above 100%. The router gives no usage by area, so
``make lp-congestion-map`` routes the clock tree stage again with the route
stage's layers and adjustment (its tightest area 89% at (26.2, 122.0) um) and
draws the map from its guides (``scripts/congestion_map.py``): a net counts
one track in each gcell of a layer that its guides cover, against the
layer's tracks across the gcell less the adjustment. The map below shows the
mean over squares of 8 x 8 gcells (4.56 um) of the highest usage of a signal
layer, from black (0) through red and yellow to white (100%), cyan where a
square is over 100%. By this count 58.6% of the gcells are under 50%, 2.2%
between 90 and 100% and 3.1% over 100%, the highest square at (18.2, 27.4)
um with 112%, in the west band below the topology banks. The guides count
the pin access of every net in its gcells, so the count is higher than the
router's own, which found no gcell over 100%; the map shows where the
demand lies, not the router's figures.

.. image:: ../doc/figures/hbu_compact_lp_congestion.png
   :width: 100%

Detailed routing ended with 0 violations, and sign-off's router check
found none. The placement by module and the routed layout are shown below;
the macros, channels and pins are those of ``hbu_compact``.

.. image:: ../doc/figures/hbu_compact_lp_placed_modules.png
   :width: 100%

.. image:: ../doc/figures/hbu_compact_lp_routed.png
   :width: 100%

7  Views
========

``make lp-handoff`` built the views of attempt 6 into
``build/views-compact-lp`` before the release run, and they passed the view
checks of the compact derivative, with the abstract held to the compact
abstract::

    PASS  pin shapes   303 of 303 pins have the reference's layers and rectangles
    view checks: 4 passed, 0 failed
    faulty views: 4 caught, 0 missed

The abstract equals that of the compact derivative byte for byte (SHA-256
``934ba959...``), so the trial route of two abutted copies of run 14 holds
for it, and it was not run again. Timed flat, two abutted copies of the
derivative keep +371.7 ps of setup at SS and +66.2 ps of hold at FF on the
flit and valid path, and +452.6 and +143.0 ps on the credit.

8  Not run or not checked
=========================

The survivor of the mutants check (mutant 110, Section 3) has no test. The
macro saving rests on the macros' typical-only views and is an estimate; a
compiled memory spends less on an idle clock edge, so in silicon part of it
is already saved. Glitches are not in sign-off's power. The settings of
attempts 2 to 6 were compared on one placement each: the tree builder's
result turned on small changes of the netlist and the settings (Section 2),
so the figures of other placements can differ by some 0.2 mW. Operand
isolation in the shared multipliers was named as a candidate and not
measured apart. The hold margin inside the block is +2.9 ps at FF on the
west flit inputs (budget 0 ps outside); flat timing of two copies gives
+66.2 ps there. DRC ran on the windows that sign-off draws.

The equivalence of the placed netlist with the RTL (``make lp-equivalence``,
which CI runs) ended undecided on attempt 6 when its search ran with eight
threads on eight CPUs: once in CI on a clean clone (974 s, beside six drop
runs) and once on an idle machine (897 s), both with the verdict
``INCONCLUSIVE (exit 2)``, no relation between the registers found. With
eight threads on three CPUs, three threads and one thread it proved the
netlist equal in 1.5 to 2.5 minutes, so the level runs its search on one
thread (``LP_EQUIV_THREADS``). Sign-off's own equivalence check passed on
every run.
