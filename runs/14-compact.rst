.. =============================================================================
.. 14-compact.rst : run 14, compact derivative at 65% utilization
.. =============================================================================

==============================================
Run 14: compact derivative at 65% utilization
==============================================

Run 14 builds the compact derivative (*HBU specification*, Section 19) from
the patched RTL of release 1.1 at 941 ps, in a die of 190.944 x 127.296 um
(442 abutment pitches, 24,306.4 um2), and signs it off. The layout was made by
``make compact-final`` on commit ``b4ec6ab``, and its figures are the stage
summaries of the flow (setup at SS and hold at FF, with the flow's own
parasitics) and a whole sign-off run on the same layout (``signoff run
signoff/hbu_compact.toml``, without ``--record``, with the feed points of the
centred bump pattern). The drop at each offset of the bump array is given in
Section 4.

1  Floorplan
============

The macro row of ``hbu`` does not fit the core of 188.784 um with a channel
of 10 um at each pin edge (194.4 um), so the topology banks were stacked at
the west edge of the core, both in MY, facing the channel of ``u_pos0``
(Section 19.3 of the specification). Every accumulator keeps a channel of
12.5 um of its own. The other option, ``u_acc1`` and ``u_acc2`` sharing one
channel of about 10.75 um, was weighed from the data flow and not run. The
link pins end at 34.956 um, 4.9 um below the lowest keep-out, at a pitch of
0.240 um. The floorplan check of the placed design printed::

    PASS  die area           24306.4 um2, goal 0 to 24400 um2
    PASS  utilization        65.62% of the core when placed, at least 65%
    PASS  macro row          every macro ends on the north edge of the core, or right under another (u_topo1)
    PASS  link band          link pins up to y = 34.956 um, keep-outs from 39.808 um

The placement by module is shown below. The force pipeline (green) fills
the band south of the position copies and the table and reaches the south
edge, the sequencer (orange) sits in the channel of ``u_pos0``, and each
accumulator (blue, purple, cyan) keeps to the channel at its bank's pins and
spreads along the south edge of the banks, beside the drain and egress
(yellow and red) in the south-east corner.

.. image:: ../doc/figures/hbu_compact_placed_modules.png
   :width: 100%

2  Attempt 1
============

The first attempt met every target, so it is the only one. The figures of
each stage are given in the table below, beside those of release 1.1 (run 11).

=====================  ===========  ===========  ===========  ===========
Stage                  Setup (ps)   Hold FF      Cells        Utilization
                                    (ps)                      (%)
=====================  ===========  ===========  ===========  ===========
placement              -0.7         --           47,128       65.6
clock tree             -20.2        +7.5         49,255       66.6
route                  +8.3         +9.0         50,729       67.2
release 1.1, route     +12.1        +7.1         51,667       54.9
=====================  ===========  ===========  ===========  ===========

The worst setup endpoints at each stage are given in the table below by the
unit that holds them. The worst placed path is the only one below zero, from
the sequencer's hydrogen position register into its range check
(``u_sequencer.force_out_of_range``). After the tree the worst endpoint is the
energy sum of ``hbu_control``, fed from the force pipeline's output register,
followed by the reciprocal square root and cosine rows, and repair after
global routing closes them.

=============  ======================================================================
Stage          Worst setup endpoints by unit (ps)
=============  ======================================================================
placement      sequencer -0.7, cosine +15.0, square +17.7, rsqrt +18.7, output +19.2
clock tree     output to control -20.2, rsqrt -16.5, cosine -16.4, sequencer -15.3,
               radial factor -12.1, unit -4.0
route          offset +8.3, cosine +12.2, rsqrt +15.9
=============  ======================================================================

Global routing found 7,437 tracks of overflow on 3,147 gcell edges in its
first pass and none after its extra iterations. The usage by layer is given
in the table below. The tightest area lies at (143.6, 44.5) to
(145.9, 46.7) um, at the south-west corner of ``u_acc1``, where the hydrogen
accumulate loop leaves its channel, and reaches 92% of what detailed routing
can fill. No area is over 100%.

=====  ==========  ==========
Layer  Usage (%)   Use
=====  ==========  ==========
M2     16.0        signals
M3     23.0        signals
M4     27.8        signals, macro pins
M5     12.2        signals, clock
M6     26.1        signals, clock
M7     11.8        signals, clock
=====  ==========  ==========

Detailed routing took five passes, from 2,942 violations to none. Hold repair
added 1,279 buffers after global routing and 1,232 after detailed routing, and
the SRAM inputs under +20 ps got 30 delay cells in three rounds (21, 6 and 0
inputs under the target).

3  Sign-off
===========

The whole sign-off run passed 29 checks and stopped only on ``record``,
because ``runs/signoff.csv`` had no row for the new level yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hbu_compact: run once with --record, and commit it
    SIGNOFF FAIL hbu_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The main figures are given in the table below, beside those of release 1.1.

=====================================  ===================  ===================
Figure                                 Derivative           Release 1.1
=====================================  ===================  ===================
setup at SS                            +19.9 ps             +20.1 ps
hold at SS, TT, FF                     +18.6, +12.7, +7.4   +23.6, +13.9, +6.3
hold at the SRAM inputs, FF            +18.3 ps             +6.3 ps
port skew at the port registers        10.5 ps              10.7 ps
accumulate loop, worst bit             +78.0 ps             +89.2 ps
wire length                            291,819 um           296,455 um
power at TT on the workload            55.9 mW              56.2 mW
leakage of the cells at TT             24.2 uW              24.7 uW
static drop, centred pattern           1.10%                1.27%
=====================================  ===================  ===================

The worst setup path at SS runs from the bank select of the first Newton
step of the reciprocal square root into its carry-save row (+19.9 ps). The
worst hold paths at FF are the west flit inputs into their port registers
(+7.4 ps), with a hold budget of 0 ps outside. The SRAM hold figure is the
project's check on sign-off's FF parasitics, worst at
``u_table.u_macro/wd_in[34]``. The own checks passed 5 of 5 and caught each
faulty input (scan shift, four-state reset, accumulate loop, SLVT share,
SRAM hold). The leakage is the sum over the cells of sign-off's power run.

The wire length is 1.6% below release 1.1, in a core 18.8% smaller.

4  Drop at each offset of the bump array
========================================

The chip's bump array runs across each row of units, and the derivative is
4.42 bump pitches wide and 2.78 high, so every copy of the 4 x 12 array sees
the bumps at another offset. ``make ir-offsets IR_LEVEL=hbu_compact`` wrote
the feed points of all 48 copies, with the array centred on copy 0 of row 0
(``scripts/bump_sources.py --copy K --row R``), and ran sign-off's ``ir``
check at each (``signoff run`` with ``--only ir`` and an output folder of its
own, four runs side by side on two CPUs each, about 10 minutes a run). The
runs used the layout of Section 2 and the committed configuration with its
power include replaced. No two copies see the same offset. Every run gave
both figures and passed. The drop of VDD at each copy and row is given in the
first table below, in percent of the supply.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.913  1.528  1.078  1.096  0.979  0.839  1.448  1.058  0.931  0.964  0.862  1.298
1     0.923  1.044  0.939  1.580  1.211  0.930  0.984  0.903  1.468  1.057  0.854  0.958
2     0.797  1.136  0.848  1.341  0.915  0.805  1.019  0.795  1.178  0.877  0.796  0.887
3     1.056  1.807  1.304  1.219  1.122  0.970  1.759  1.294  1.071  1.101  1.027  1.605
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The drop of VSS is given in the table below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     1.099  0.878  1.000  0.870  1.306  0.998  0.942  0.972  1.692  1.242  1.054  0.986
1     0.914  1.363  1.045  0.823  0.897  0.858  1.236  0.988  1.048  0.904  0.825  1.221
2     0.963  1.202  0.943  0.940  0.997  0.928  1.041  0.886  1.384  1.042  1.045  1.073
3     1.274  0.962  1.075  1.009  1.535  1.144  1.023  1.062  1.899  1.430  1.190  1.075
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The highest drop is 1.899% (13.3 mV) on VSS at copy 8 of row 3, where the
array is shifted by 15.552 um west and 15.488 um south of the centred pattern
and the nets of the checkerboard are swapped. Its worst point lies at
(16.1, 125.3) um, in the north-west corner beside the stacked topology banks,
under a leaf buffer of the clock tree. Row 3 leaves the most room between
the north row of bumps (at y = 94.0 um) and the north edge. At copy 8 the
bump nearest the corner is a VDD bump, and the VSS bump west of it lies
across the die edge and covers no VSS strap, so the nearest VSS bump that
feeds the die, at (79.9, 94.0) um, is 71 um from the corner. The highest drop of VDD is 1.807%,
at copy 1 of row 3. The centred pattern of the first sign-off run gave
1.10%. ``signoff/hbu_compact.power.toml`` holds the feed points of copy 8 of
row 3, and the sign-off run with ``--record`` on commit ``f5144c2`` passed
with them::

    PASS  ir           2 of 2 items passed
    SIGNOFF PASS hbu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The drop leaves 0.10% of the 2% to the chip's grid on VSS at that offset, and
the block and the chip's grid add, so the chip's grid above a copy at that
offset must stay under 0.1% on VSS.

The same 48 offsets were run once on the routed layout of release 1.1 with
its configuration ``hbu_eco1``. Its worst offset is copy 4 of row 3, with
1.722% on VDD, and VSS is worst at copy 4 of row 2 with 1.661%, so release
1.1 stays within 2% at every offset. Both tables are given in *HBU
integration notes*, Section 11.3. During these runs the disk filled, since
each run left about 0.6 GB of work files, and five runs of release 1.1 ended
without figures and one did not start. They were run again after the work
files were deleted, and
each run now keeps its report alone. ``scripts/ir_offsets.py`` was shown once
to fail on a report without its VSS figure and on a missing report.

5  Trial route of two abutted copies
====================================

``make compact-pair-route`` routed two abutted copies of the derivative's
abstract on M2 to M7, with the copies 442 pitches apart and the south pins fed
from a strip below the row::

    pin on pin           130 of 130 nets from u_west to u_east
    router violations    0
    open or unrouted     0
    pair route: PASS

With the east copy moved by 0.135 um off the pitch, the link pins no longer
meet and the south pins of the east copy have no access point, and the run
fails as its faulty case requires::

    FAIL  abutment  130 of 130 link nets are not pin on pin, gaps up to 0.135 um, first link_credit
    FAIL  route     detailed route stopped: DRT-0073

The trial tests pin access and the joints of the abstracts alone. It says
nothing of the wiring inside the block, which sign-off checks.

6  Not run or not checked
=========================

The shared accumulator channel was not run, so the congestion of two
accumulate loops in one channel is not measured. No picture of the
congestion map was made, since the layout tool draws none, and the router's
report was read instead. SRAM timing, power and drop rest on typical-only
views and are estimates. DRC ran on the windows that sign-off draws.

The routed layout is shown below.

.. image:: ../doc/figures/hbu_compact_routed.png
   :width: 100%
