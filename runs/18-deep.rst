.. =============================================================================
.. 18-deep.rst : run 18, deep-list derivative
.. =============================================================================

====================================
Run 18: deep-list derivative
====================================

Run 18 builds the deep-list derivative ``hbu_deep`` (*HBU specification*,
Section 21): release 1.4's low-power unit with a list of up to 2,048 triplets
in eight 256 by 34 banks with parity, in release 1.0's outline and pins. The
RTL, model and testbench changes are the patches ``eco/0009`` to ``eco/0013``,
applied for this level alone to a copy of the low-power derivative's sources
in ``build/deep/src``. Two macro arrangements were placed and globally routed
in release 1.0's outline, one was chosen, and the first full layout met every
target. The layouts of this record were built from the working tree on the
way to commit ``34c9c63``, with the settings of ``scripts/deep.mk`` as
committed; the release run (run 19) rebuilt the same final DEF from a clean
checkout.

1  RTL, model and testbench
===========================

The RTL patch (``eco/0009``) replaces the two 256 by 32 banks with eight 256
by 34 banks, each behind its own ``ICGx8DC`` gate, adds ``LIST_DEEP`` and
``PARITY_INJECT`` to the control unit, widens the triplet counter and the five
outcome counts to 12 bits and adds the parity flag to the status flit. The
sequencer registers the whole 34-bit word read from the bank of the triplet,
through one AND-OR level with a registered one-hot select, and checks its
parity in the next stage, beside the position read, so the check is not in
series with the macro read. Synthesis added 37 flops (9,566 to 9,603), all on
existing gated banks, and six macro gates.

The model patch (``eco/0011``) reproduces the 14 expected files of release
1.1 byte for byte with ``LIST_DEEP`` never written. The testbench patch
(``eco/0012``) gives the SRAM enable rule fifteen memories and adds the run
``+test=deep``: a 2,048-triplet list loaded in shuffled order through both
address ranges with 24 repeated donors across every bank boundary, its
256-triplet prefix, a count above 2,048, writes during COMPUTE, a count of
1,500, steps with ``LIST_DEEP`` clear, parity errors planted with 01, 10 and
11 on the first and last triplets of banks, a reset with an injection pending,
and steps in which each outcome counts 1,024 or more. The eleven runs of
release 1.1 keep their stimulus, cases and expected values.

The test of each patch by the author of the other is given in the table
below. Each broken copy was a hand edit of the patched RTL, run with the new
run in the simulator.

==========================================================  ==================================
Broken RTL                                                  First failure of ``+test=deep``
==========================================================  ==================================
parity check off                                            force flit mismatch, cycle 22,120
``PARITY_INJECT`` never cleared                             force flit mismatch, cycle 22,140
stall of one cycle at each bank switch                      1,792 triplets in 3,591 cycles
stall of one interval, forces correct                       1,792 triplets in 3,598 cycles
clamp at 2,047                                              flit mismatch, counts add to 2,047
skipped count bits [11:10] missing from the status flit     status flit mismatch, cycle 51,333
deep range decoded with ``LIST_DEEP`` clear                 SRAM enable rule, cycle 593
``PARITY_INJECT`` kept through reset                        flit mismatch, cycle 30,284
12-bit count with ``LIST_DEEP`` clear                       SRAM enable rule, cycle 17,372
0x0405 decoded with ``LIST_DEEP`` clear                     flit mismatch, cycle 6,910
==========================================================  ==================================

The testbench of release 1.1 as locked fails all eleven runs on the
derivative's RTL, each with one error ("SRAM models report 6 unknown and 0
repeated instances") and every flit correct: ``u_topo2`` to ``u_topo7`` are
clocked through the reset and report to a rule that knows nine memories
(design review, row D-2). The bench in sign-off took 2.25 s of simulation for
the twelve runs (``rtl_simulation_s``; the bar is 40 s), and 612 s with the
builds of the simulator.

2  Floorplan trials
===================

Both arrangements place the fifteen macros in stacks of two along the north
edge of release 1.0's core, with 84 um tall stacks whose lower macros end at
y = 55.58 um, below the top of the link pin band (59.72 um). The plan's
arrangement (``deep``) shares one channel between the two mirrored stacks of
position copies and table, facing 556 macro pins, and sets both end stacks
back 12 um from the edges. The second arrangement (``deep_spread``) puts a
channel at the west edge, where the first topology stack faces it, and gives
each position stack a channel of its own, so that no channel faces more than
436 pins; only the east end is set back. Both were synthesized from the same
RTL, placed and clock-tree built with the derivative's settings, and globally
routed anew (``make deep-congestion-map``). The results are given in the
table below.

=======================================  ======================  ======================
Figure                                   ``deep`` (plan)         ``deep_spread``
=======================================  ======================  ======================
channels, width                          6, 10.85 um             7, 11.02 um
busiest channel, macro pins              556                     436
placed utilization                       62.0%                   61.9%
setup WNS after placement, ps            -54.9                   -13.4
setup WNS after the clock tree, ps       -77.2                   -32.3
cells after the clock tree               52,717                  51,592
legalized HPWL, um                       295,930                 298,673
global route wire length, um             411,760                 410,314
router's tightest area                   83% at (71.8, 136.8)    92% at (50.2, 94.6)
gcells of the guides over 100%           2.63%                   2.70%
=======================================  ======================  ======================

Neither overflows. The worst ten endpoints of the plan's arrangement are all
in the force pipeline, with 48 ps of clock skew against the path after the
tree, and it had 1,125 more cells after the tree. The second arrangement's
worst endpoint after the tree is the range check of the minimum image
(``donor_position`` to ``force_out_of_range``, -32.3 ps), which route-stage
repair closes. Its tightest area is the top of the back-to-back pair of
``u_topo5`` and ``u_topo6``, at 92%. The derivative takes the second
arrangement (``DEEP_ARRANGEMENT = deep_spread``), since its timing is better
by 41 ps at placement and 45 ps after the tree with fewer cells, at the same
wire length and no overflow. The placed module picture and the congestion
map of the plan's arrangement are ``doc/figures/hbu_deep_trial_shared.png``
and ``doc/figures/hbu_deep_trial_shared_congestion.png``; those of the chosen
one are ``doc/figures/hbu_deep_placed_modules.png`` and
``doc/figures/hbu_deep_congestion.png``, from the attempt of Section 3, which
repeated the trial's placement and tree exactly. The link pins of release 1.0 end
at y = 59.72 um; the floorplan check holds every macro keep-out in their band
10 um or more from the edge (10.10 um at the west channel).

3  Attempt
==========

The first attempt with the chosen arrangement met every target, and no
second attempt was made. Its stages are given in the table below (flow's
parasitics; the worst setup endpoints by class among the ten worst of each
stage).

=============  =======  ===========  ================================  ==========
Stage          cells    utilization  worst setup by class (ps)         hold (ps)
=============  =======  ===========  ================================  ==========
placement      48,369   61.9%        force -13.4 (9), control -5.3     +16.0
clock tree     51,592   62.9%        control -32.3 (3), force -21.5    +5.2 FF
route          53,243   63.3%        force +24.1 (10)                  +9.2 FF
=============  =======  ===========  ================================  ==========

Detailed routing ended with no violation. The stages from the floorplan to the final
views took 1 minute 37 seconds on eight threads. The congestion
map of the global route is ``doc/figures/hbu_deep_congestion.png``: 2.70% of
the gcells are over 100% in the guides, the router itself reports no area
over 100% and its tightest at 92%.

The power at TT on the workload run, from sign-off's power run and
``scripts/power_table.py``, is given in the table below beside
``hbu_compact_lp``.

=============================  =============  ================
Group (mW)                     ``hbu_deep``   ``hbu_compact_lp``
=============================  =============  ================
``power_mw``                   45.51          38.49
macro allowance                23.08          17.20
macro views                    11.31          10.49
standard cells                 11.12          10.80
  logic                        4.14           4.05
  flops                        3.97           3.93
  clock tree below the gates   1.17           1.15
  repair buffers               0.79           0.71
  clock tree above the gates   0.62           0.46
  hold buffers                 0.23           0.31
  clock gates                  0.20           0.20
=============================  =============  ================

The six topology banks that the workload never reads draw 0.135 mW each in
their views, their gates open in 0.2% of the cycles (through the reset). The
tree above the gates has 66 buffers against 23, since it reaches six more
macro gates across a die 22% larger.

4  Sign-off
===========

The first whole sign-off of the attempt failed two checks. The frozen check
stopped reading its start, release 1.0's final DEF, since that names
``fakeram7_256x32``, which the derivative's macro views do not hold. Its
start is now release 1.0's final DEF without its two topology banks
(``scripts/frozen_start.py``, design review row D-4), which holds ports,
pins, pin order and outline against release 1.0 and passed 4 of 4. The
record check had no row for the level yet. The recorded run (``signoff run
signoff/hbu_deep.toml --record``, on commit ``efb1844`` with the feed points
of copy 4 of row 3 and three cores, 43 minutes) printed::

    SIGNOFF PASS hbu_deep: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its main figures are given in the table below.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
power at TT, workload                  45.51 mW (goal at most 46.0)
cells at TT (power less macro power)   11.12 mW (goal at most 11.5)
setup at SS, TT, FF, func              +33.6, +236.1, +337.2 ps
hold at SS, TT, FF, func               +25.3, +14.1, +8.5 ps
setup in shift at SS                   +4,610.6 ps
hold at the SRAM inputs, FF            +19.2 ps at ``u_pos0`` ``wd_in[56]``,
                                       0 of 1,038 timed data inputs under +10 ps
accumulate loop                        +46.9 ps, 360 of 360 sum bits
port skew at the port registers, SS    14.2 ps (limit 30 ps)
clock slew at TT                       45.4 ps at a register
workload list, sustained ratio         1,075 cycles (537.5 intervals), 1.0
2,048-triplet list, prefix, ratio      4,147 and 563 cycles, 2,073.5
                                       intervals, 1.000
cells, SLVT share, spare cells         53,243, 0%, 729 in 81 groups
utilization, placed and final          61.9%, 63.3%
wire length                            318,179 um
coverage, mutants                      99.5% and 98.8%; 30 of 30, 19 of 20
                                       (survivor 111, the flit gate's enable
                                       stuck at 1, as in ``hbu_compact_lp``)
DRC, router violations                 0, 0
=====================================  ==========================================

The project's own checks of the final netlist passed 5 of 5 (scan shift
through 16 chains of 600 to 601 flops, four-state reset, accumulate loop,
SLVT share, hold at the SRAM pins) and rejected each faulty input (5 of 5).
The views (``make deep-handoff``) passed 4 of 4 checks, the abstract's 303
pins with the layers and rectangles of release 1.0's abstract, and the
models agreed with flat timing in 57 of 57 comparisons; each check rejected
its faulty view.

5  Macro clock pins
===================

The slew and arrival at each macro clock pin, with sign-off's parasitics of
each corner (``make deep-macro-clock-slew``), are given in the table below.
Each pin is driven by its ``ICGx8DC`` alone. The arrival is given against the
mean arrival at the registers (198.4 ps at TT, 274.7 ps at SS).

=================  =========  =========  ==========  ==========  ==========
Macro              Rise TT    Rise SS    Arrival TT  Arrival SS  Distance
                   (ps)       (ps)       (ps)        (ps)        (um)
=================  =========  =========  ==========  ==========  ==========
``u_topo0``             25.9       40.7        +5.8        +8.7        5.20
``u_topo1``             27.0       41.6        -7.0        -8.8        6.16
``u_topo2``             25.9       40.7        +2.1        +5.2        2.58
``u_topo3``             25.6       40.1       -13.3       -16.4        2.19
``u_topo4``             26.6       41.4        +3.7        +6.8        5.74
``u_topo5``             26.4       40.9       -12.5       -15.6        6.05
``u_topo6``             26.2       40.7       -12.7       -15.4        3.07
``u_topo7``             27.1       41.6        -6.6       -10.4        3.44
``u_pos0``              26.3       40.8       -12.4       -15.1        5.75
``u_pos1``              25.8       40.4        -7.6       -11.6        5.20
``u_pos2``              26.3       40.7       -13.3       -18.6        5.75
``u_table``             26.5       41.0       -11.7       -15.4        5.51
``u_acc0``              26.2       40.7       -15.5       -20.7        5.66
``u_acc1``              26.9       41.4       -10.3       -16.3        6.85
``u_acc2``              25.6       40.0        -6.5       -12.9        5.12
=================  =========  =========  ==========  ==========  ==========

6  Drop at the bump offsets
===========================

Sign-off's drop ran at each of the 48 offsets of the chip's bump array on
the final DEF (``make ir-offsets IR_LEVEL=hbu_deep`` with six runs of two
cores side by side, 79 minutes), each with the feed points of its offset in
place of the configuration's. All 48 passed. The table printed by
``make ir-offsets-table`` reads::

    Static drop of hbu_deep at each offset of the bump array
    Layout build/deep/6_final.def, die 211.680 x 141.120 um, 12 x 4 copies on a pitch of 211.680 x 141.120 um
    Shifts are those of the bump array against the pattern centred on copy 0 of row 0; swap marks VDD and VSS exchanged.
    
                      shift    shift       bumps      points     VDD drop       VSS drop
    copies     row     x um     y um  swap   VDD  VSS    VDD  VSS       %     mV       %     mV  verdict
    0            0    0.000    0.000    no     8    7     76   60   0.767   5.37   0.817   5.72  pass
    1            0    4.320    0.000   yes     7    8     60   76   0.766   5.36   0.826   5.78  pass
    2            0    8.640    0.000    no     8    7     76   68   0.794   5.56   0.828   5.80  pass
    3            0   12.960    0.000   yes     7    8     68   72   0.767   5.37   0.796   5.57  pass
    4            0   17.280    0.000    no     9    9     64   64   0.762   5.33   0.766   5.36  pass
    5            0   21.600    0.000   yes     9    9     60   72   0.740   5.18   0.829   5.80  pass
    6            0  -17.280    0.000   yes     9    9     64   68   0.774   5.42   0.741   5.19  pass
    7            0  -12.960    0.000    no     8    7     68   60   0.695   4.87   0.816   5.71  pass
    8            0   -8.640    0.000   yes     7    8     60   76   0.728   5.10   0.793   5.55  pass
    9            0   -4.320    0.000    no     8    7     76   68   0.782   5.47   0.837   5.86  pass
    10           0    0.000    0.000   yes     7    8     68   72   0.742   5.19   0.804   5.63  pass
    11           0    4.320    0.000    no     8    7     72   68   0.778   5.45   0.805   5.63  pass
    0            1    0.000   -3.720   yes     7    8     68   72   0.784   5.49   0.779   5.45  pass
    1            1    4.320   -3.720    no     8    7     72   68   0.807   5.65   0.786   5.51  pass
    2            1    8.640   -3.720   yes     7    8     68   76   0.814   5.70   0.790   5.53  pass
    3            1   12.960   -3.720    no     8    7     76   60   0.816   5.71   0.759   5.32  pass
    4            1   17.280   -3.720   yes     9    9     56   68   0.788   5.52   0.801   5.61  pass
    5            1   21.600   -3.720    no     9    9     60   72   0.805   5.63   0.719   5.03  pass
    6            1  -17.280   -3.720    no     9    9     68   64   0.770   5.39   0.821   5.75  pass
    7            1  -12.960   -3.720   yes     7    8     64   72   0.776   5.43   0.719   5.03  pass
    8            1   -8.640   -3.720    no     8    7     72   68   0.764   5.34   0.825   5.77  pass
    9            1   -4.320   -3.720   yes     7    8     68   76   0.799   5.59   0.759   5.32  pass
    10           1    0.000   -3.720    no     8    7     76   60   0.798   5.58   0.808   5.65  pass
    11           1    4.320   -3.720   yes     7    8     60   76   0.810   5.67   0.798   5.59  pass
    0            2    0.000   -7.440    no     8    7     76   60   0.773   5.41   0.864   6.05  pass
    1            2    4.320   -7.440   yes     7    8     60   76   0.800   5.60   0.841   5.89  pass
    2            2    8.640   -7.440    no     8    7     76   68   0.792   5.55   0.857   6.00  pass
    3            2   12.960   -7.440   yes     7    8     68   72   0.797   5.58   0.821   5.74  pass
    4            2   17.280   -7.440    no     9    9     64   64   0.757   5.30   0.750   5.25  pass
    5            2   21.600   -7.440   yes     9    9     60   72   0.772   5.41   0.874   6.12  pass
    6            2  -17.280   -7.440   yes     9    9     64   68   0.780   5.46   0.747   5.23  pass
    7            2  -12.960   -7.440    no     8    7     68   60   0.731   5.12   0.876   6.13  pass
    8            2   -8.640   -7.440   yes     7    8     60   76   0.754   5.28   0.825   5.78  pass
    9            2   -4.320   -7.440    no     8    7     76   68   0.792   5.55   0.883   6.18  pass
    10           2    0.000   -7.440   yes     7    8     68   72   0.775   5.42   0.821   5.75  pass
    11           2    4.320   -7.440    no     8    7     72   68   0.776   5.43   0.835   5.85  pass
    0            3    0.000  -11.160   yes     7    8     68   72   0.816   5.71   0.784   5.49  pass
    1            3    4.320  -11.160    no     8    7     72   68   0.797   5.58   0.814   5.70  pass
    2            3    8.640  -11.160   yes     7    8     68   76   0.842   5.89   0.812   5.68  pass
    3            3   12.960  -11.160    no     8    7     76   60   0.806   5.64   0.768   5.38  pass
    4            3   17.280  -11.160   yes     9    9     56   68   0.822   5.75   0.839   5.87  pass
    5            3   21.600  -11.160    no     9    9     60   72   0.799   5.59   0.752   5.26  pass
    6            3  -17.280  -11.160    no     9    9     68   64   0.803   5.62   0.862   6.04  pass
    7            3  -12.960  -11.160   yes     7    8     64   72   0.777   5.44   0.761   5.33  pass
    8            3   -8.640  -11.160    no     8    7     72   68   0.777   5.44   0.864   6.05  pass
    9            3   -4.320  -11.160   yes     7    8     68   76   0.831   5.82   0.779   5.46  pass
    10           3    0.000  -11.160    no     8    7     76   60   0.798   5.58   0.847   5.93  pass
    11           3    4.320  -11.160   yes     7    8     60   76   0.843   5.90   0.802   5.61  pass
    
    Worst VDD: copy 11, row 3, 0.843 % (5.90 mV)
    Worst VSS: copy 9, row 2, 0.883 % (6.18 mV)
    Worst overall: copy 9, row 2, 0.883 % (6.18 mV) on VSS

The worst offset, copy 9 of row 2 with 0.883% on VSS, is the one that
``signoff/hbu_deep.power.toml`` feeds (``make ir-offsets-worst``, then
``make deep-power-sources`` with those flags), and the release run signs it
off. Every offset leaves more than 1.1% of the 2% to the chip's grid.

7  Power of the deep-list run, leakage
======================================

Sign-off's power check on the derivative's own run ``+test=deep`` (``make
deep-power-deep-run``: the configuration with its power workload changed,
``--only power``) gave 56.52 mW at TT over 48.3 us: 23.08 mW of macro
allowance, 15.58 mW of macro views and 17.86 mW of cells (clock 3.06,
sequential 6.57, combinational 8.23 mW). The accumulator banks are enabled
in 89.8% of its cycles against 58.1% on the workload, the position copies in
39.9% against 27.3%, and each topology bank in 5.0% to 7.0%. The goals hold
the workload run, on which the power compares with ``hbu_compact_lp``.

The leakage of the cells by ``make deep-leakage`` is 17.85 uW at TT (LVT
13.16, RVT 4.70) and 192.26 uW at SS (LVT 127.58, RVT 64.69), against 18.38
and 197.43 uW for ``hbu_compact_lp``.

8  Not checked
==============

The link between a release 1.0 copy and a deep-list copy abutted in one row
was not timed flat; two deep-list copies were. No second layout attempt was
made, since the first met every target, so the settings were not compared
on this level. The sustained ratio of the deep-list run is exactly at its
bar (1.000): the sequencer issues across bank switches with no slack cycle
to spare, as designed. The bench exercises ``LIST_DEEP`` written between
steps only, not during COMPUTE, and a design that swapped the two parity bits
consistently would pass it. The noise of release 1.1's runs can reach
0x0406 with about one flit in 129,000; the fixed seeds do not (design review,
row D-3). The testbench's model self-test (``tests/model/test_model.py``) was
not run on the patched copy, whose new case files it would reject for their
header. DRC ran on the windows that sign-off draws, and the SRAM figures rest
on typical-only views.
