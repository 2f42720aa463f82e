.. =============================================================================
.. 10-eco1.rst : run 10, ECO 1 on the routed 1.0 layout
.. =============================================================================

=========================================
Run 10: ECO 1, late-write flag on spares
=========================================

Run 10 adds the late-write flag of release 1.1 (*HBU interface*, Section 6.1)
to the routed layout of release 1.0 with spare cells alone. ``make eco`` runs
``eco/eco1.tcl`` on ``build/hbu/6_final.odb``, the database that ``make``
rebuilds from the frozen sources, and writes ``build/eco1``. The RTL, model
and testbench of 1.1 are the patches in ``eco/``. The figures below are
sign-off's, from ``make signoff SIGNOFF_FLAGS=--record`` on commit
``3235f47``, unless a line names the ECO script's own timing.

1  Changes
==========

The script joins eleven nets of the 1.0 netlist, each found by the pin that
it serves. It uses 13 spare cells of seven groups (*HBU specification*,
Section 17.2) and routes 33 nets again: 13 new nets, 13 existing nets that
gained or lost a pin, and the tie nets of the seven groups. Its record
``build/eco1/eco1_changes.txt`` begins as follows.

::

    joins table_write  _011334_
    joins topo0_write  _011518_
    joins topo1_write  _011487_
    joins phase1       _010518_
    joins phase0_n     _009448_
    joins step_enable  _011792_
    joins status_load  net5243
    joins sum          net9897
    free spare cells: INVx2 124, NAND2x1 62, NOR2x1 62, AOI21x1 62, OAI21x1 62, AO22x1 62, DFFHQNx1 62
    joins pos_write_in net586
    joins pos_write_in _011424_
    joins pos_write_in net530
    clock: leaf clknet_leaf_0__010283_ of 6 under _010283_, driver 8.937 um from the flop

The router found no violation in its first iteration, ``check_wiring``
found no fault, and the router's check of the whole die found no violation. Sign-off's frozen check gives the figures below.

==================  =====
Figure              Value
==================  =====
cells_added         0
cells_removed       0
cells_moved         0
cells_resized       0
nets_rerouted       33
==================  =====

The rerouted nets are listed below, from the script's record.

::

    new        eco1_compute_n, eco1_flit_106, eco1_late_set_n, eco1_late_write,
               eco1_late_write_n, eco1_late_write_next, eco1_pos_and_n,
               eco1_pos_write, eco1_status_load_n, eco1_sum_106,
               eco1_sum_106_n, eco1_write_n_a, eco1_write_n_b
    existing   _009448_, _010518_, _011334_, _011424_, _011487_, _011518_,
               _011792_, _013496_, clknet_leaf_0__010283_, net5243, net530,
               net586, net9897
    tie nets   spare_29_tie, spare_37_tie, spare_46_tie, spare_56_tie,
               spare_58_tie, spare_59_tie, spare_60_tie

Ports, pins, pin order, outline, placement, base layers and the clock tree
were unchanged, the tree but for ``spare_59_8``, the one name under
``except``. The wire grew by 491 um and 149 vias.

2  Trials on the flag's path into the flit register
===================================================

The new multiplexer of bit 106 lies on the path of force sum bit 106, which
runs 40 um from the three-bank adder to the flit register with 61.1 ps of
setup slack at SS in release 1.0. The ECO script's own timing of the trials
is given in the table below, each trial a run of the script.

===================================================  =============
Where the multiplexer takes the sum                  Setup at SS
===================================================  =============
behind the NOR2 that fed the flop                    -6.3 ps
between the two, from the first small inverter       +15.8 ps
beside the adder, driving the 40 um wire             +11.2 ps
from the NOR2's input, through a spare inverter      +7.6 ps
from the adder's inverted sum output                 -26.6 ps
spare inverter pair, beside the adder and the flop   +17.8 ps
===================================================  =============

The first trial missed because the AO22 (48 ps) came behind the NOR2 (39 ps).
The adder's full-adder output drives 3.2 fF in 115 ps, too weak for any new
load, and the small inverters that carry the sum were slow on the long wire.
The spare inverter pair drives the wire with an INVx2 and was kept.

A first sign-off of the ECO then failed one electrical item:

::

    fail slew/func/SS: 1 pins over; worst spare_59_4/A 0.4365 ns (at most 0.32)

The NOR2 took the position write enable from the AND3 that drives the three
position copies. A spare inverter beside the AND3 saw 375 ps and the script
stopped on it, because it now fails on any pin over a slew or load limit.
The enable is formed again beside the AND3 from its inputs, with a spare
NAND2 and NOR2, and no pin is over a limit.

3  Timing
=========

The timing before and after the ECO is given in the table below, in mode
``func``, from sign-off's reports.

================================================  ==========  ==========
Path or figure                                    1.0         ECO 1
================================================  ==========  ==========
worst setup slack at SS                           +20.1 ps    +20.1 ps
worst hold slack at FF                            +6.3 ps     +6.3 ps
flit register bit 106, setup at SS                +61.1 ps    +24.6 ps
flit register bit 106, hold at FF                 +94.5 ps    +67.9 ps
flag flop data, setup at SS                       --          +300.7 ps
flag flop data, hold at FF                        --          +46.6 ps
clock skew                                        17.8 ps     17.8 ps
port skew                                         10.7 ps     10.7 ps
================================================  ==========  ==========

The worst paths of the block are those of 1.0 (setup into
``u_force.u_cosine``, hold on the write data of the position copies), so no
new path missed and none needed a spare delay. The lines of the slack report
for the two endpoints of the change read as follows.

::

    slack  max  setup  0  0.024614  u_drain.own_flit[106]$_DFF_P_/D
    slack  max  setup  0  0.300734  spare_59_8/D
    slack  min  hold   0  0.046553  spare_59_8/D
    slack  min  hold   0  0.067875  u_drain.own_flit[106]$_DFF_P_/D

4  Checks
=========

Equivalence of the ECO netlist with the synthesis of the patched RTL passed
in sign-off and in the equivalence tool, and the rtl check passed against the
patched RTL. DRC found no violation beyond the stock classes on the 66
windows that the deck drew. The windows' extents, read from their clipped GDS
files in the sign-off folder, hold all 312 routed segments of the 25 rerouted
signal nets and all 13 used cells. The scan check of the ECO netlist passed
and names the clocked spare flop that no chain holds.

Not checked: the rest of the die's DRC windows, as for 1.0, and the tie
nets' segments, which were left out of that count.
