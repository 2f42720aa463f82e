.. =============================================================================
.. integration.rst : hand-off views and integration notes of the HBU
.. =============================================================================

=====================
HBU integration notes
=====================


1  Design
=========

The hydrogen-bond force unit (HBU) is delivered as one flat hard macro, cell
``hbu``, in the ASAP7 kit. It runs at 941 ps (1.0625 GHz) at SS (0.63 V,
100 C), and it contains about 50,000 placed cells and nine SRAM macros. The
chip places 48 copies in four rows of 12. The copies of a row stand side by
side from west to east, so that the east link of each copy meets the west link
of its east neighbour. What the unit does and what is seen at its pins are
given in *HBU specification* and *HBU interface*.

These notes describe release 1.1, which is release 1.0 with ECO 1, the
late-write flag in bit 106 of the status flit (*HBU interface*, Section 6.1).
The ECO changes metal and vias only, so the outline, pins, placement, power
grid and clock tree of release 1.0 hold for 1.1 (*HBU specification*,
Section 17). Release 1.1 was built by ``make release`` from commit
``9980836`` (``runs/11-release-1.1.rst``), and every figure below comes
from that run unless it names another. The hand-off views are built by
``make eco-handoff`` from the ECO's layout, which passed sign-off, and they are
listed in Section 8. Figures marked as estimates rest on the SRAM macros'
typical-only views.


2  Outline and pins
===================

2.1  Outline
------------

The block is a rectangle of 211.68 by 141.12 um (1.5:1), with its origin at
the south-west corner. The core and the macro row inside it are given in *HBU
specification*, Section 12. Every metal layer from M1 to M9 is used inside the
outline, so the abstract blocks each of them over the whole block, and the top
can neither place cells nor route wires over it.

2.2  Signal pins
----------------

The signal pins are placed as given in the table below. Each pin shape is
0.024 um wide and reaches 0.084 um into the block from its edge.

==============================================  ======  =====  ==================================
Pins                                            Edge    Layer  Position (um)
==============================================  ======  =====  ==================================
``west_credit``, ``east_credit``                west,   M4     y = 3.996
                                                east
``west_valid``, ``east_valid``                  west,   M4     y = 4.428
                                                east
``west_flit[i]``, ``east_flit[i]``              west,   M4     y = 4.860 + 0.432 i, up to 59.724
                                                east
``scan_in[i]``                                  south   M5     x as in Section 6
``scan_out[i]``                                 south   M5     0.48 east of ``scan_in[i]``
``rst_n``                                       south   M5     x = 103.932
``unit_id[k]``                                  south   M5     x = 104.412 + 0.48 k
``clk``                                         south   M5     x = 107.292
``scan_en``                                     south   M5     x = 107.772
==============================================  ======  =====  ==================================

The west pins lie at x = 0 and the east pins at x = 211.68. Each west link
pin has the height of its east counterpart (*HBU specification*, Section 13),
so the link pins of neighbouring copies face each other.

2.3  Supply pins
----------------

VDD and VSS are drawn as M9 straps 2 um wide, which run north to south from
y = 1.071 to y = 139.869 um. These straps are the supply pins of the abstract.
The two nets alternate every 3.24 um, as given in the table below.

=====  ======  ==============================
Net    Straps  Centre x (um)
=====  ======  ==============================
VSS    33      2.70 + 6.48 k, k = 0 to 32
VDD    32      5.94 + 6.48 k, k = 0 to 31
=====  ======  ==============================


3  Abutment
===========

3.1  Rows
---------

The copies of a row are placed in orientation R0 at one height, abutted at a
pitch of 211.68 um (Section 3.3). Each link port is registered at the pin on
both sides (*HBU interface*, Section 1), so the path between neighbours holds
a register at each end and buffers only. At the ends of a row the top connects the west
link of the first copy and the east link of the last copy to its own logic,
which must meet the budgets of Section 4.1.

3.2  Reset and unit_id
----------------------

Every unit of a row must receive the same reset. The releases of two
neighbours may differ by at most 8 cycles, and ``rst_n`` must stay low for at
least 16 cycles. Both rules are derived in *HBU specification*, Section 3.2,
and a unit reset alone can leave its row short of credits (Section 3.4 of that
document).

Each copy's ``unit_id`` is tied to a constant at the top. The value must be
unique on the chip, and it must not change while ``rst_n`` is high. Inside
the block it is registered once, like ``rst_n``. A position or configuration
flit is taken by the first copy of the row whose ``unit_id`` matches, so a copy
whose value is repeated further west never receives its flits.

3.3  Track grid
---------------

The chip's M5 tracks lie 48 nm apart in x, and its sites 54 nm. The block is
211.68 um wide, which is 490 times the least common multiple of the two
(0.432 um), so every copy of an abutted row lands on the same M5 track grid
and site grid as the first, and the south pins of every copy lie on M5
tracks. The link pins lie on M4 tracks at the same heights in every copy.
This holds when the first copy of a row has its origin on a site and on a
multiple of 48 nm from the origin of the M5 tracks in x and of the M4 tracks
in y. The reason for the width is given in *HBU specification*, Section 12.1.

Two copies were routed at this pitch from the abstract, in orientation R0
with the west copy at (20.304, 19.968) um. Every port of the pair was placed
on the edges of a die around them, and the signals were routed on M2 to M7.
The router reached all 301 signal pins of each copy and ended with 0
violations, and a trace of the routed shapes found every net connected. The
130 link nets between the copies got no wire. The east pin of the west copy
and the west pin of the east copy share an edge of 0.024 um on M4 at the
abutment line, so each link pin pair is joined by abutment alone.


4  Timing at the ports
======================

4.1  Budgets
------------

The block was closed against the port budgets of *HBU interface*, Section 1,
counted from the mean clock arrival at its registers. On the link ports, 376 ps
of the period is left outside the block, which covers the neighbour's own path
between its port register and the pin. Every other port has 50% of the period.
``rst_n`` and ``unit_id`` each reach one register inside the block, so their
paths end at the register next to the pin.
The file ``hbu.sdc`` holds these constraints as the block was signed off, with
the register that stands for the mean arrival named, so the block can be timed
alone from ``hbu.v`` and ``hbu.spef``.

4.2  Link between neighbours
----------------------------

Between two copies of a row, the link is timed directly from the models. Two
copies were timed with one clock edge at both ``clk`` pins, 28 ps of setup and
8 ps of hold uncertainty, and the top's derates of 5% applied to the model
cells. The same pair was timed flat from ``hbu.v`` and ``hbu.spef`` with the
block's own derates. The worst link paths of both directions are given in the
table below.

======  ==================  =================  ==================  =================
Corner  Setup, models (ps)  Hold, models (ps)  Setup, flat (ps)    Hold, flat (ps)
======  ==================  =================  ==================  =================
SS      423.0               187.6              426.4               182.6
TT      586.5               119.2              589.4               119.5
FF      675.8               80.3               678.4               81.4
======  ==================  =================  ==================  =================

The models read hold within 5 ps of flat timing, and the smaller figure is
taken for the limit on skew. The clock pins of two neighbours may differ by at
most 80 ps at FF, in either direction, before hold fails on the link. The models must be timed with a propagated clock and with the top's
derate on the model cells. With an ideal clock the timer takes the block's
insertion delay out of the arcs and reads 22 to 40 ps more slack, and without
the derate the models read up to 25 ps more slack than flat timing.

4.3  Clock latency
------------------

The top's clock tree must allow for the block's insertion delay, which the
models carry as clock tree path tables. The mean clock arrival at the
registers is given in the table below. The sign-off constraints drive ``clk``
with ``BUFx4_ASAP7_75t_L``, which the models leave to the top's own driver.
The column with the buffer gives sign-off's figures, which the session that
writes the models repeats within 2 ps, and the column without it comes from
that session.

======  ======================  ==========================  =======================
Corner  Mean, no driver (ps)    Mean, BUFx4 on clk (ps)     Models, min to max (ps)
======  ======================  ==========================  =======================
SS      253.4                   279.6                       233.4 to 267.5
TT      190.2                   205.3                       177.4 to 200.7
FF      153.9                   163.5                       143.8 to 162.8
======  ======================  ==========================  =======================

The last column gives the models' insertion delay without derates, for a
rising clock with no slew at the ``clk`` pin, from the earliest clock pin to
the latest. Sign-off measured a clock skew of 17.8 ps, and of 10.7 ps over the
port registers at SS. The top should balance its clock to the block's ``clk``
pin against the mean arrivals of the first column, 253 ps at SS and 154 ps at
FF, since the port budgets count from them.


5  Power
========

5.1  Bumps
----------

The chip feeds the M9 straps from micro-bumps of 16 um on a checkerboard of
VDD and VSS with a pitch of 43.2 by 45.8 um. The static IR analysis of the
block assumed five columns by three rows of bumps over each copy, centred on
the die at x = 19.44 + 43.2 k and y = 24.76 + 45.8 j um from the copy's
origin (k = 0 to 4, j = 0 to 2). A bump carries VDD where k + j is even and
VSS elsewhere, which gives 8 VDD and 7 VSS bumps. Each bump feeds every strap
of its own net whose centre lies under it, at four points 4 um apart along
the strap. The points are generated from the floorplan by
``scripts/bump_sources.py``.

The outer bumps end 11.44 um inside the west and east edges and 16.76 um
inside the south and north edges. The block is 4.9 bump pitches wide, so a
bump array of this pitch across the row shifts by 4.32 um against the straps
from one copy to the next. Where the chip's bumps differ from the pattern
above, the drop must be analysed again with the chip's positions. The drop
at every offset that the copies of a 4 x 12 array see is given in
Section 11.3, for release 1.1 and for the compact derivative.

5.2  Drop and power
-------------------

The figures of the block are given in the table below. They were measured by
sign-off on the ECO layout of the release run (``runs/11-release-1.1.rst``),
from which the views are built, and both are estimates. They equal those of
release 1.0 to 0.01%.

===================================  ======================
Item                                 Value
===================================  ======================
static drop, VDD                     0.77%
static drop, VSS                     1.27%
left to the chip's grid, VDD         1.23%
left to the chip's grid, VSS         0.73%
power at TT on the workload          56.2 mW
of which the SRAM macros             44.2 mW
48 copies                            2.70 W
===================================  ======================

The drops of the block and of the chip's grid above it add, so the chip's
share is what the block leaves of the 2% limit per rail. The drop analysis took
the SRAM macros at full rate (*HBU specification*, Section 14) and the standard
cells with the activity of the testbench's workload run. The worst drop of
each rail lies at (10.9, 125.3) um on VSS, in the north-west corner, and at
(79.1, 129.3) um on VDD.


6  Scan
=======

The block has 16 scan chains, and chain *i* runs from ``scan_in[i]`` to
``scan_out[i]``. Shift runs in mode ``shift`` at 100 MHz with ``scan_en``
held at 1, and capture runs in mode ``func`` with ``scan_en`` at 0. The scan
flop of the kit has only an inverted output, so every stage inverts, and a
chain of odd length returns its input inverted. Each ``scan_out`` pin is
driven through an AND2 gate with ``scan_en``, so it reads 0 in mode ``func``.
The chains are listed in the table below.

=====  ===================  ======  ==========
Chain  ``scan_in`` x (um)   Flops   Output
=====  ===================  ======  ==========
0      7.404                597     inverted
1      20.460               598     true
2      33.564               598     true
3      46.668               598     true
4      59.772               598     true
5      72.876               597     inverted
6      85.980               598     true
7      99.036               598     true
8      112.140              598     true
9      125.244              598     true
10     138.348              597     inverted
11     151.452              598     true
12     164.508              598     true
13     177.612              598     true
14     190.716              598     true
15     203.820              598     true
=====  ===================  ======  ==========

The SRAM macros are not scanned. The models leave ``scan_en`` free, so they
carry the arcs of both modes, and the top selects the mode by case analysis
on its own ``scan_en`` source.

In release 1.1 the spare flop ``spare_59_8`` holds the late-write flag, and it
is on no chain. Stitching it in would cut a routed chain and change the shift
order of the released layout, which a metal-only ECO must keep, so the chains
and their lengths above are those of release 1.0. The flag holds its value
through a shift. A test program sees no stuck-at fault of this one flop, while
its value is seen at the pins in every status flit. The scan check of the
release run names the flop in its report with this reason.


7  Spare cells and ECOs
=======================

The block holds 62 groups of spare cells for metal-only ECOs, fixed on a
20 um grid over the standard-cell rows (*HBU specification*, Section 12.4).
Each group is one row piece of a tie-low cell, two INVx2, NAND2x1, NOR2x1,
AOI21x1, OAI21x1, AO22x1 and DFFHQNx1, all of the LVT flavour. The cells of
group *g* are named ``spare_<g>_0`` (the tie cell) to ``spare_<g>_8`` (the
flop), and every input of the group is on the net ``spare_<g>_tie``. Their
outputs are open. The flops have their clock and data tied low and belong to
no scan chain.

An ECO reaches a spare cell on the final database as follows. It disconnects
the needed inputs from the tie net and connects them and the output to the
nets of the change, destroys the wires of every net whose pins changed,
and routes those nets again incrementally (global route between
``global_route -start_incremental`` and ``-end_incremental``, then detailed
route). No cell moves and the base layers stay as they are. A spare flop that
is used must take its clock from the nearest leaf net of the clock tree, and
its timing at both corners must be checked again, because that leaf gains a
load. The ECO is signed off with a ``[frozen]`` table that names the used
spares under ``except``.

7.1  ECO 1
----------

Release 1.1 adds the late-write flag, bit 106 of the status flit (*HBU
interface*, Section 6.1), as ECO 1 on the routed layout of release 1.0. The
script ``eco/eco1.tcl`` uses 13 spare cells of seven groups and routes 33 nets
again, and no cell is added, removed, moved or resized (*HBU specification*,
Section 17). The spare cells that it used and those left for later ECOs are
given in the table below.

==============  ======  ==========================================  ======
Kind            Used    Instances used                              Free
==============  ======  ==========================================  ======
INVx2           4       ``spare_29_1``, ``spare_29_2``,             120
                        ``spare_37_1``, ``spare_46_2``
NAND2x1         2       ``spare_58_3``, ``spare_60_3``              60
NOR2x1          3       ``spare_56_4``, ``spare_58_4``,             59
                        ``spare_59_4``
AOI21x1         1       ``spare_59_5``                              61
OAI21x1         0                                                   62
AO22x1          2       ``spare_29_7``, ``spare_59_7``              60
DFFHQNx1        1       ``spare_59_8``                              61
==============  ======  ==========================================  ======

The flop ``spare_59_8`` is clocked from ``clknet_leaf_0__010283_``, a leaf of
the tree under the control clock gate, and is cleared by the synchronous
reset through the logic of the flag. Group 29 has no inverter left, and group
59 keeps only its NAND2, OAI21 and two inverters. Every tie cell stays, and a
used group's tie net now holds only the inputs that are still free.

7.2  Decaps
-----------

Decap cells fill up to half of the row gaps beside the clock tree and the
force pipeline, 1,149 um2 in all. They have no Liberty view, so neither the
models nor the power figures count them.

8  Hand-off views
=================

The views are written to ``build/views`` by ``make handoff``, from the final
layout in the build folder (``BUILD``, by default ``build/hbu``). The views of
release 1.1 are built by ``make eco-handoff``, which runs the same target on
the ECO layout in ``build/eco1``. The target
builds the layout first where it is out of date. Each timing model is written
in a session that loads only its own corner, because with several corners
loaded every model was seen to take the clock-to-output of the slow one. The
constraints of the models set no driving cell, since the model would count the
driver of ``clk`` into every arc. The views are given in the table below.

================  ===============  ==========================================  ==========================================
File              Corner           Use                                         Made by
================  ===============  ==========================================  ==========================================
``hbu.gds``       all              layout for the chip's GDS                   copy of the flow's merged GDS
``hbu.lef``       all              abstract for floorplan and routing          ``write_abstract_lef``, every used layer
                                                                               blocked over the block
``hbu_ss.lib``    SS, 0.63 V,      setup at the top                            ``write_timing_model`` at SS alone
                  100 C
``hbu_tt.lib``    TT, 0.7 V,       power and typical timing                    ``write_timing_model`` at TT alone
                  25 C
``hbu_ff.lib``    FF, 0.77 V,      hold at the top                             ``write_timing_model`` at FF alone
                  0 C
``hbu.v``         all              simulation and timing, without fill and     ``write_verilog`` of the final layout
                                   taps
``hbu_pg.v``      all              LVS, every cell with its supply pins        ``write_verilog`` with supplies
``hbu.spef``      all              flat timing at the top                      the flow's extraction
``hbu.sdc``       mode ``func``    the block's port budgets                    ``write_sdc`` of the signed-off
                                                                               constraints
``manifest.txt``                   size and SHA-256 of each view, the source   ``make handoff``
                                   commit and the layout's checksum
================  ===============  ==========================================  ==========================================

The kit has one set of extraction rules, so one SPEF serves every corner.
``make views`` also times the link between two copies from the models and
flat (Section 4.2) and writes the mean clock arrival at each corner
(Section 4.3), in ``build/views/log``. None of the views is kept in the
repository.

``make check-views`` checks the views against the layout they came from, and
the checks used in the release run are given in the table below. Each check
also rejects a faulty view (``make check-views-bad``).

====================================  ================================================================
Check                                 What is compared
====================================  ================================================================
``scripts/check_view_lef.py``         size, pin names, directions, layers and shapes against the
                                      final DEF, pins on tracks, each west pin at the height of its
                                      east partner, and the order of both edges
``scripts/check_view_liberty.py``     setup and hold of every input and clock-to-output of every
                                      output of the SS, TT and FF models against flat timing of
                                      ``hbu.v`` with ``hbu.spef``, on every bit, within 3 ps or 0.5%
``scripts/check_view_ports.py``       ports of ``hbu.v`` and ``hbu_pg.v`` against the RTL, with
                                      VDD and VSS in the supply netlist only
====================================  ================================================================

The TT model is compared in the same way as the SS and FF models, in a
session that reads the kit's TT cell libraries alone, while the SRAM macros'
one typical view serves every corner. In the release run every input of the
TT model agreed with flat timing to 1.9 ps on every bit, the setup of one link
input being the largest difference, and every clock-to-output arc to 0.4 ps.
The faulty TT model has the hold arcs of ``scan_in`` moved by 8 ps, and the
check reports that class.

The views of release 1.1 and their checksums are given in the table below,
from the manifest of the release run. The abstract is that of release 1.0,
byte for byte. ``hbu.sdc`` differs from that of 1.0 only in the register that
stands for the mean clock arrival, which the flag flop's new clock load moved.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       81,620,242  ``6f611a7ed38fb5413c0cd0c15b6accab5d3aedb2e46f091df9e8d945e5e9ffd7``
``hbu.spef``      47,890,944  ``5279cf8bb711e4423788e737c370110bfa60542d47d3a047e31e51cbad06cec1``
``hbu.lef``       49,979      ``59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1``
``hbu.v``         6,513,000   ``f8727171cf47eb65f64e999f7fa5c409d9b7fd613c3b8a4381e515b3728f8992``
``hbu_pg.v``      31,567,770  ``4e1bb52de646f0825ba142fa29e036528fa6643880d1a4ebd1f5effc3ff7246b``
``hbu.sdc``       151,615     ``536aab4e9e0d801ceb416efe94605587a87c95e40f2ebb5d5629186f83e39692``
``hbu_ss.lib``    797,856     ``07d8448b180c0339d6807ee757cc19e613e72f5255036a1ca58d5ecda3f8ad74``
``hbu_tt.lib``    782,256     ``085db85c59583915912f32dfd91588fab0671dc29d34e1fcb117ec087c17ed13``
``hbu_ff.lib``    773,006     ``7520e45d4b033a0e50dd10be931ef3a2ca5532a7028a8d8a546156785e382553``
================  ==========  ================================================================

The layout behind them is ``build/eco1/6_final.def``, SHA-256
``f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a``. The
release run of release 1.2 rebuilt every one of these views byte for byte but
the GDS, whose header holds the time it was written
(``runs/13-release-1.2.rst``).

The models carry the 5% derate of their constraints in their setup and hold
arcs, but not in their clock-to-output arcs. The top must therefore derate the
model cells by 5%, as in Section 4.2, or its output timing is about 5%
optimistic.


9  Not included or not checked
==============================

The following is not part of the views or was not checked.

* The SRAM macros are empty cells in the GDS, because the kit has no layout
  for them, and LVS treats them as black boxes.
* The timing and power of the SRAM macros come from typical-only views with a
  10% derate, so every figure that includes them is an estimate.
* Hold at FF is +6.3 ps inside the block of release 1.1, on writes from
  ``u_control`` into the position copies. A top that times the block flat can
  lose 4 to 6 ps of it. ECO 2 brings every SRAM input to +10 ps or more
  (Section 14.2).
* The abstract was tried at the top only for two copies in orientation R0, in
  the trial route of Section 3.3, which routed signals alone and left the
  supply straps unconnected.
* The abstract has no antenna figures, because the kit has no antenna rules.
* The abstract and the models are judged by sign-off only at the top, where
  the block is a macro.


10  Speed grade 1200
====================

Speed grade 1200 (level ``hbu_1200``) is the function of release 1.1 at
833 ps, in the outline, pins and pin order of release 1.0 (*HBU
specification*, Section 18). It drops into the same slot of a row, and
Sections 2, 3, 5.1 and 6 hold for it as they stand. What differs for the
chip is given in this section. The figures are sign-off's and the view
checks' from the release run of release 1.2 (``runs/13-release-1.2.rst``).

10.1  Clock and budgets
-----------------------

The grade is closed against the budgets given in the table below, counted
from the mean clock arrival at its registers as for ``hbu``.

===============================================  =============================
Item                                             Grade 1200
===============================================  =============================
clock ``clk``, mode ``func``                     833 ps, 28 ps setup and 8 ps
                                                 hold uncertainty
clock ``clk``, mode ``shift``                    10 ns
link inputs                                      403 ps outside
link outputs                                     403 ps outside
every other port                                 50% of the period
port skew at the port registers, SS              9.1 ps (limit 41.65 ps)
===============================================  =============================

The link inputs are ``west_flit``, ``west_valid`` and ``east_credit``, and the
link outputs ``east_flit``, ``east_valid`` and ``west_credit``. The two
budgets of one link add up to at least the period less the setup
uncertainty, so two abutted copies of the grade that meet their own budgets
meet the link between them. Release 1.1 is signed off at 941 ps alone, so a
row that runs at 833 ps is made of copies of the grade.

The link between two abutted copies of the grade was timed flat from
``hbu.v`` and ``hbu.spef`` at 833 ps, from one copy's east port registers to
the next copy's west port registers for flit and valid, and back for the
credit, with 28 ps of setup and 8 ps of hold uncertainty. The worst slacks
are given in the table below, and the models read them within 2.3 ps.

======  ===========================  ==========================  ===================  ==================
Corner  Flit and valid, setup (ps)   Flit and valid, hold (ps)   Credit, setup (ps)   Credit, hold (ps)
======  ===========================  ==========================  ===================  ==================
SS      349.3                        190.2                       455.5                193.8
TT      499.1                        127.3                       560.8                138.8
FF      581.7                        86.0                        616.7                106.6
======  ===========================  ==========================  ===================  ==================

The mean clock arrival at the registers of the grade is 245.8 ps at SS,
181.8 ps at TT and 145.2 ps at FF without a driver on ``clk``, and 272.6,
198.0 and 155.4 ps with ``BUFx4_ASAP7_75t_L``, against 253.4 ps at SS for
release 1.1. The top balances its clock to these figures as in Section 4.3.

10.2  Threshold voltages, power and drop
----------------------------------------

The grade uses SLVT cells beside LVT and RVT, 5,022 of its 62,117 cells
(8.1%). Its GDS and abstract therefore hold the SLVT implant layers, and the
abstract blocks them over the whole block as it does the other layers. The
figures of the grade are given in the table below.

===================================  ==========================================
Item                                 Value
===================================  ==========================================
static drop, VDD                     1.06%
static drop, VSS                     1.43%
macro power in the drop analysis     3.39, 1.81 and 1.02 mW (full rate at 1.2 GHz)
power at TT on the workload          64.7 mW (release 1.1: 56.2 mW)
of which the SRAM macros             49.8 mW (release 1.1: 44.2 mW)
leakage of the standard cells, TT    88.7 uW (release 1.1: 24.7 uW)
48 copies                            3.11 W
===================================  ==========================================

The leakage is the sum over the cells in sign-off's power run, and 67.3 uW of
it is in the SLVT cells. ``make leakage``, which sums the timer's leakage of
every cell at one corner with the default state of its inputs, gives 64.2 uW
at TT and 481.5 uW at SS for the grade (275.1 uW of it in SLVT), against
20.2 and 214.6 uW for release 1.1. Its figure at TT lies below sign-off's,
whose states come from the workload run.

10.3  Scan and spare cells
--------------------------

The grade has 16 scan chains of 597 to 598 flops, in the pin order of
Section 6, and the late-write flag flop is on a chain like every other flop.
The chains differ from those of release 1.0 in their members, because the
grade is placed anew, so test patterns must be generated for the grade. The
grade holds 79 groups of spare cells, of the kinds of Section 7, on a
18.384 um grid.

10.4  Views
-----------

``make g1200-handoff`` writes the views of the grade to ``build/views-g1200``
from the layout in ``build/g1200``, with the sessions and checks of Section 8.
The models, the SDC and the link timing are at 833 ps with the grade's
budgets. The abstract is also compared with that of release 1.0, made from
the 1.0 layout into ``build/views-hbu``, by ``scripts/check_view_reference.py``:
pin names, order, directions, uses, layers and rectangles must be equal, and
size and obstructions are not compared. The views and their checksums are
given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       87,131,128  ``a803ef7a6c21d5145192c52fbf8341a69110bd911f1e31e424b3c1b3e3095894``
``hbu.spef``      53,066,009  ``64bfcab5e7fca2cd336acd7b6f0da0d905bff22192b3bbd97f13b303ac413e2c``
``hbu.lef``       50,077      ``202094956cb6233f3eeda7e89579420fe1c5e9bcbe80cbbe513eba2a26faabd5``
``hbu.v``         7,366,336   ``fee263f233ba35c92510e765a27e81cfaa5b03969b5fb292f0437cd4c1e70df7``
``hbu_pg.v``      30,800,215  ``5e8296e24811cd7b270aa46efa4ab860c779318b10962d11f142d0e132c8e782``
``hbu.sdc``       138,636     ``c912c327f766161c4c9d9d8e1c072e8de5697e358d8cf5a43ff65ce85b8a26ca``
``hbu_ss.lib``    785,617     ``25b7b087de06ba242c85e62f2dad4de6738d6f55a5d5625731961a50c5083063``
``hbu_tt.lib``    770,411     ``22d639e0a042ab419d3e0096dd9925c9c57b9dffe27bd4723778196f0094147d``
``hbu_ff.lib``    767,332     ``beb4ed9bdd6de5b46672b33f6b47a5221ab5911698609e14eac08afb810b2791``
================  ==========  ================================================================

The abstract differs from that of release 1.0 only in two obstructions over
the whole block, on the SLVT implant layers. Every port class of the SS, TT
and FF models agreed with flat timing within 1.95 ps on every bit (57 of 57
comparisons), and the abstract's 303 pins equal those of release 1.0 in name,
order, direction, use, layer and rectangles.

The layout behind them is ``build/g1200/6_final.def``, SHA-256
``9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913``.


11  Compact derivative
======================

The compact derivative (level ``hbu_compact``) is the function of release 1.1
at 941 ps in a smaller outline (*HBU specification*, Section 19). It keeps the
ports, pin order and pin edges of release 1.0, but its outline and pin
positions are its own, so it does not drop into the slot of release 1.0: a
row is made of copies of one release or of the other. The clock, budgets,
scan and spare cells follow Sections 4, 6 and 7 with the figures of this
section. The figures are sign-off's and the view checks' from the release run
of release 1.3 (``runs/15-release-1.3.rst``).

11.1  Outline and pins
----------------------

The block is a rectangle of 190.944 by 127.296 um (1.5:1, 442 abutment
pitches, 24,306.4 um2), with its origin at the south-west corner. Every metal
layer from M1 to M9 is used inside the outline, and the abstract blocks each
of them over the whole block. The signal pins are placed as given in the
table below, with shapes as in Section 2.2.

==============================================  ======  =====  ==================================
Pins                                            Edge    Layer  Position (um)
==============================================  ======  =====  ==================================
``west_credit``, ``east_credit``                west,   M4     y = 3.996
                                                east
``west_valid``, ``east_valid``                  west,   M4     y = 4.236
                                                east
``west_flit[i]``, ``east_flit[i]``              west,   M4     y = 4.476 + 0.240 i, up to 34.956
                                                east
``scan_in[i]``                                  south   M5     x = 6.732 (i = 0) to 183.708 (i = 15)
``scan_out[i]``                                 south   M5     0.48 east of ``scan_in[i]``
``rst_n``                                       south   M5     x = 93.564
``unit_id[k]``                                  south   M5     x = 94.044 + 0.48 k
``clk``                                         south   M5     x = 96.924
``scan_en``                                     south   M5     x = 97.404
==============================================  ======  =====  ==================================

The west pins lie at x = 0 and the east pins at x = 190.944. The pin order
and edges equal those of release 1.0, which sign-off's frozen check compares
(``ports`` and ``pin_order`` against the routed 1.0 layout). Every link pin
lies below the keep-outs of the macros, which begin at y = 39.81 um. The scan
pins of chain i sit at the middle of the i-th sixteenth of the core, about
11.8 um apart, on the M5 tracks. A trial
route of two abutted copies of the abstract joined all 130 link nets pin on
pin and routed the south nets with no violation (``make compact-pair-route``).
The trial fed the south pins from a strip below the row. Where rows of the
chip abut north to south with no channel between them, the top must reach
the south pins in another way.

VDD and VSS are M9 straps 2 um wide, from y = 1.071 to y = 126.099 um, VSS at
x = 2.70 + 6.48 k and VDD at x = 5.94 + 6.48 k (k = 0 to 28).

11.2  Clock and budgets
-----------------------

The derivative is closed against the budgets of Section 4.1: 941 ps, 376 ps
outside on every link input and output, and 50% of the period on every other
port, counted from the mean clock arrival at its registers. The port skew at
the port registers is 10.5 ps at SS (limit 30 ps). The mean clock arrival at
the registers is 229.3 ps at SS, 169.0 ps at TT and 134.4 ps at FF without a
driver on ``clk``, and 252.4, 183.2 and 143.7 ps with ``BUFx4_ASAP7_75t_L``,
against 253.4 ps at SS for release 1.1.

The link between two abutted copies was timed flat from ``hbu.v`` and
``hbu.spef`` at 941 ps, as for the grade (Section 10.1). The worst slacks are
given in the table below.

======  ===========================  ==========================  ===================  ==================
Corner  Flit and valid, setup (ps)   Flit and valid, hold (ps)   Credit, setup (ps)   Credit, hold (ps)
======  ===========================  ==========================  ===================  ==================
SS      503.4                        138.1                       492.9                262.3
TT      639.1                        93.8                        631.1                169.2
FF      712.1                        66.2                        709.6                118.8
======  ===========================  ==========================  ===================  ==================

11.3  Bumps and drop
--------------------

The chip's bumps (16 um, on a pitch of 43.2 by 45.8 um, VDD and VSS in a
checkerboard) form one array across each row of units. The derivative is
190.944 um wide, 4.42 bump pitches, so the array shifts against the straps
by 18.144 um from one copy to the next, and by 35.696 um from one row to the
next. No fixed pattern of bumps lies on every copy, so the static drop was
analysed at the offset of each of the 48 copies, with the array centred on
copy 0 of row 0 as in Section 5.1. A bump cut by a die edge feeds the straps
of each copy under its part inside that copy. The drop of VDD at each copy
(west to east from 0) and row (south to north from 0) is given in the table
below, in percent of the 0.7 V supply.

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

The worst offset is that of copy 8 of row 3, with 1.899% (13.3 mV) on VSS in
the north-west corner, and its feed points are those that sign-off checks
(``signoff/hbu_compact.power.toml``). There the block leaves 0.10% of the 2%
to the chip's grid on VSS, and 0.93% on VDD. At the centred pattern the drop
is 1.10%. The figures rest on the macro power of Section 5.2 and are
estimates. Where the chip's bump array is placed otherwise against the row,
the offsets change and the drop must be analysed again.

Release 1.1 is 4.9 bump pitches wide and 3.08 high, so the array shifts by
4.32 um from one of its copies to the next and by 3.72 um from row to row,
and the drop of Section 5.2 holds for copy 0 of row 0 alone. The same 48
offsets were run once on the layout of release 1.1. The drop of VDD is given
in the table below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.767  1.282  0.833  1.359  0.890  1.569  0.894  0.881  1.085  0.778  1.149  0.762
1     1.232  0.827  1.376  0.942  1.618  1.055  1.020  1.063  0.945  1.131  0.836  1.370
2     0.830  1.383  0.892  1.470  0.944  1.670  0.948  0.944  1.163  0.843  1.243  0.822
3     1.329  0.891  1.465  0.998  1.722  1.113  1.102  1.143  1.011  1.210  0.902  1.468
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The drop of VSS is given in the table below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     1.265  0.947  1.340  0.945  1.525  0.919  0.946  1.097  0.897  1.150  0.942  1.270
1     0.930  1.290  0.921  1.506  0.978  0.970  1.014  0.933  1.076  0.911  1.286  0.936
2     1.399  0.999  1.491  0.997  1.661  0.992  1.009  1.205  0.953  1.278  0.992  1.394
3     0.980  1.388  0.972  1.630  1.054  1.070  1.105  1.006  1.162  0.966  1.392  0.986
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The worst offset of release 1.1 is copy 4 of row 3, with 1.722% (12.1 mV) on
VDD, and VSS is worst at copy 4 of row 2 with 1.661%. Every offset stays
within the 2% of the specification, but a copy of release 1.1 can leave as
little as 0.28% of it to the chip's grid on VDD and 0.34% on VSS, where the
centred pattern of Section 5.2 leaves 1.23% and 0.73%.
Copies 0 and 10 see the same shift with the nets swapped.

11.4  Power, scan and spare cells
---------------------------------

The power and leakage of the derivative are given in the table below,
beside those of release 1.1 and speed grade 1200.

=====================================  ===========  ===========  ===========
Item                                   Derivative   Release 1.1  Grade 1200
=====================================  ===========  ===========  ===========
power at TT on the workload (mW)       55.9         56.2         64.7
of which the SRAM macros (mW)          44.2         44.2         49.8
cell leakage at TT, sign-off (uW)      24.2         24.7         88.7
cell leakage at TT, make leakage (uW)  20.0         20.2         64.2
cell leakage at SS, make leakage (uW)  212.5        214.6        481.5
wire length (um)                       291,819      296,455      311,445
48 copies at TT (W)                    2.68         2.70         3.11
=====================================  ===========  ===========  ===========

Sign-off sums the leakage over the states of the workload run, and
``make leakage`` takes the timer's default state of each input, which gives
less at TT. The derivative has no SLVT cell. Its scan chains are 16 of 597 to
598 flops, in the pin order of Section 6 at the positions of Section 11.1,
with the late-write flag flop on a chain, and they differ from those of
release 1.0 in their members, so test patterns must be generated for the
derivative. It holds 65 groups of spare cells of the kinds of Section 7, on a
17.0 um grid (585 cells).

11.5  Views
-----------

``make compact-handoff`` writes the views of the derivative to
``build/views-compact`` from the layout in ``build/compact``, with the
sessions and checks of Section 8 (the abstract against the layout, the SS, TT
and FF models against flat timing, and the netlists' ports against the RTL).
The abstract is not compared with that of release 1.0, since its pin
positions are its own, and the frozen check of sign-off holds its ports and
pin order instead. The target then routes two abutted copies of the abstract
(Section 11.1). The views and their checksums are given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       69,232,038  ``e9467159a952e852a04cb0c46f1f30e923b8be8352bc5a1c8adbf33d07946456``
``hbu.spef``      48,108,217  ``c666b2275e32cad5a6a0a014837517fd2614c6c2dcb49faa93989416918c15eb``
``hbu.lef``       49,744      ``934ba95923bdd4602eb7ee45f92a206f7c0602d4be2bb8758fc7911bedccd7f4``
``hbu.v``         6,404,130   ``1fec6f4ee61005dfe0a801ca8d9af4e672ef7bf48d35411ccb6292e244647c40``
``hbu_pg.v``      20,730,562  ``d0cf4327ce8c20138851f7b8383cce1a83540f9e07f63e54916b7d38e85bac92``
``hbu.sdc``       138,415     ``4cb2204b3243e09122d9d3505c584101240dd6106e9e3dde6d38b24d8514898c``
``hbu_ss.lib``    854,343     ``a945fe65c87e0a562f795af5fded146d6f1266fa64d2baf56413790fc14da69c``
``hbu_tt.lib``    850,882     ``c9891281153e16d797fc0c6976429bad47fa625310b7df13ff1d9fd3f9f34452``
``hbu_ff.lib``    858,229     ``33f5e4261e60e99a85ec7384200e2695c97dd920c877126321a55ae394d2fd67``
================  ==========  ================================================================

Every port class of the SS, TT and FF models agreed with flat timing within
3 ps or 0.5% on every bit (57 of 57 comparisons), the abstract's 301 signal
pins lie on their tracks with every west link pin facing its east partner, and
the netlists' ports agree with the RTL. The GDS carries the time it was
written, so its checksum changes from build to build.

The layout behind them is ``build/compact/6_final.def``, SHA-256
``87628d28be92edce3382a92702d4a6e1fa2fe2077e6484d4860fa5c007af4dc8``.


12  Low-power compact derivative
================================

The low-power derivative (level ``hbu_compact_lp``) is the function of
release 1.1 at 941 ps in the outline, pins and supply straps of the compact
derivative, with its power recovered (*HBU specification*, Section 20). A
copy drops into the slot of a compact copy: Section 11.1 holds for it as it
stands, and its abstract equals that of the compact derivative byte for byte.
The figures of this section are sign-off's and the view checks' from the
release run of release 1.4 (``runs/17-release-1.4.rst``), and the drop at the
bump offsets is from run 16 on the same final DEF.

12.1  Clock and budgets
-----------------------

The budgets are those of Section 4.1. The port skew at the port registers is
19.6 ps at SS (limit 30 ps; compact 10.5 ps), since the tree allows 35 ps of
skew. The mean clock arrival at the registers is 239.2 ps at SS, 173.1 ps at
TT and 135.7 ps at FF without a driver on ``clk`` (compact 251.2, 182.5 and
143.3 ps). The worst hold at FF inside the budgets, +2.9 ps, is that of the
west flit inputs into their port registers, with a hold budget of 0 ps
outside. Timed flat, two abutted copies give the slacks of the table below
(``hbu.v`` and ``hbu.spef`` of the views, at 941 ps).

======  ===========================  ==========================  ===================  ==================
Corner  Flit and valid, setup (ps)   Flit and valid, hold (ps)   Credit, setup (ps)   Credit, hold (ps)
======  ===========================  ==========================  ===================  ==================
SS      371.7                        138.9                       452.6                303.1
TT      543.6                        95.4                        602.5                199.3
FF      639.5                        66.2                        685.9                143.0
======  ===========================  ==========================  ===================  ==================

A mixed row of compact and low-power copies abuts on the same pins. Its
link is timed flat in both orders in Section 14.3.

12.2  Macro clock gating as the top sees it
-------------------------------------------

Each SRAM macro is clocked through a gate inside the block, so that the top
sees no change at its ports: ``clk`` is one pin with one tree behind it, and
the timing models hold the macro paths as before. What each macro's clock
pin receives in each mode is given in the table below.

==========================================  =============================================
Mode                                        Clock edges at a macro's clock pin
==========================================  =============================================
func, reset held (``rst_n`` low)            every cycle, from the edge after the internal
                                            reset register takes ``rst_n``
func, running                               the cycles in which the macro's chip enable is
                                            high, and no others
shift (``scan_en`` high)                    every cycle, through the gate's test enable
capture (``scan_en`` low, test clock)       as in func: the cycles of an access
==========================================  =============================================

The macros are not scanned, and a test program that captures into a macro
sees it clocked only where its chip enable is high, as the functional logic
does. The saving of the gates at the macros (16.5 mW at TT on the workload)
rests on the macros' typical-only views, whose clock power does not depend on
the enable, and is an estimate.

12.3  Bumps and drop
--------------------

The drop was analysed at the offset of each of the 48 copies of the array,
as in Section 11.3, on the derivative's final DEF. The drop of VDD at each
copy (west to east from 0) and row (south to north from 0) is given in the
table below, in percent of the 0.7 V supply.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.738  0.763  0.751  0.776  0.779  0.730  0.725  0.750  0.749  0.733  0.724  0.751
1     0.794  0.823  0.734  0.787  0.822  0.786  0.782  0.711  0.753  0.786  0.775  0.776
2     0.691  0.786  0.756  0.788  0.761  0.677  0.763  0.751  0.762  0.700  0.690  0.780
3     0.808  0.906  0.783  0.823  0.865  0.809  0.884  0.768  0.797  0.811  0.796  0.801
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The drop of VSS is given in the table below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.763  0.737  0.751  0.758  0.776  0.784  0.767  0.771  0.791  0.751  0.788  0.786
1     0.683  0.712  0.744  0.748  0.736  0.706  0.727  0.763  0.769  0.705  0.718  0.746
2     0.806  0.785  0.726  0.754  0.851  0.825  0.773  0.749  0.805  0.799  0.834  0.795
3     0.728  0.746  0.801  0.792  0.746  0.759  0.795  0.815  0.902  0.738  0.771  0.810
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The worst offset is that of copy 1 of row 3, with 0.906% (6.34 mV) on VDD in
the north-west corner, and its feed points are those that sign-off checks
(``signoff/hbu_compact_lp.power.toml``). There the block leaves 1.09% of the
2% to the chip's grid. The figures rest on the macro power of Section 5.2 and
on the macros' typical-only views, and are estimates.

12.4  Power, scan and spare cells
---------------------------------

The power by group at TT on the workload run is given in the table below,
beside the compact derivative and release 1.1 (sign-off's power runs; the
allowance is the macro power of Section 5.2, added by sign-off to each macro
instance).

=====================================  ============  ===========  ===========
Item                                   Low power     Compact      Release 1.1
=====================================  ============  ===========  ===========
power at TT on the workload (mW)       38.5          55.9         56.2
macro allowance (mW)                   17.2          17.2         17.2
macro views (mW)                       10.5          27.0         27.0
standard cells (mW)                    10.8          11.7         12.0
  of which the clock (mW)              1.80          2.41         2.75
  sequential (mW)                      3.93          4.05         4.07
  combinational (mW)                   5.06          5.24         5.17
cell leakage at TT, make leakage (uW)  18.4          20.0         20.2
cell leakage at SS, make leakage (uW)  197.4         212.5        214.6
wire length (um)                       281,670       291,819      296,455
48 copies at TT (W)                    1.85          2.68         2.70
=====================================  ============  ===========  ===========

Its scan chains are 16 of 597 to 598 flops, in the pin order of Section 6 at
the positions of Section 11.1, with the late-write flag flop on a chain; they
differ in their members from those of the compact derivative, so test
patterns must be generated for the low-power derivative. It holds 65 groups
of spare cells (585 cells) as the compact derivative does.

12.5  Views
-----------

``make lp-handoff`` writes the views of the derivative to
``build/views-compact-lp`` from the layout in ``build/compact_lp``, with the
sessions and checks of Section 8, each timing view written in a session of
its own corner, and with the abstract's pins held to the compact abstract
(Section 11.5). The views and their checksums are given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       67,871,426  ``667fc498d4b9ade4c661e557e17a88e0f86b6868a0dfe2ed70eafa22a7174c6b``
``hbu.spef``      47,167,734  ``63bb485441d5c17d60e3b92147c2a897f36fb6666ce7d5739afc52eea9ac8556``
``hbu.lef``       49,744      ``934ba95923bdd4602eb7ee45f92a206f7c0602d4be2bb8758fc7911bedccd7f4``
``hbu.v``         6,576,441   ``d7d7400ccd8e56157456c447c75930e62d48acf3898908877042b55c8df95e6f``
``hbu_pg.v``      20,591,233  ``0b253f4bf6a887f5438419931b1d07f04a26f652e7cb2e7c29a886668b7eaa83``
``hbu.sdc``       146,815     ``b9c83dddf11cd7303a994c11f2da6adff28651801176735e225f78fc60290208``
``hbu_ss.lib``    854,240     ``e232820c3ab7b223c96952666dae6ab07c5c9a23ea0b243916201b68a304274d``
``hbu_tt.lib``    844,330     ``2560b4cbb21b08050495947be64c6ceffdd147c8b1406a3362ea80af1971663c``
``hbu_ff.lib``    834,810     ``03a6c2a8a007323445ce66f2270890c9b472532df33cbe284452fe35d18fa9d4``
================  ==========  ================================================================

The abstract passed the checks against the layout and against the compact
abstract (303 of 303 pins with the reference's layers and rectangles), the
SS, TT and FF models agreed with flat timing on every port class (57 of
57 comparisons), and the
netlists' ports agree with the RTL; each check rejected its faulty view. The
abstract's checksum equals that of the compact abstract (Section 11.5). The
GDS carries the time it was written, so its checksum changes from build to
build; the other views equal those built before the release run.

The layout behind them is ``build/compact_lp/6_final.def``, SHA-256
``9c48d354c09ad5ec54c6af279c5ce12b5718055eef38528d4578f73f1a42d45c``.


13  Deep-list derivative
========================

The deep-list derivative (level ``hbu_deep``) is the low-power unit of
Section 12 with a topology list of up to 2,048 triplets, in eight banks whose
words carry two parity bits (*HBU specification*, Section 21). It has the
outline, ports, pins and pin positions of release 1.0, so a copy drops into
any slot of a row of release 1.0 copies, and Sections 4 to 6 hold for it as
they stand. The figures of this section are sign-off's and the view checks'
from the release run of release 1.5 (``runs/19-release-1.5.rst``), and the
drop at the bump offsets is from run 18 on the same final DEF. Release 1.7
lays the derivative out again under the slew rule in the same outline, pins
and abstract; its programming (Sections 13.1 and 13.2) is unchanged, and
Section 15.4 gives the figures of the new layout that replace those of
Sections 13.3 to 13.5.

13.1  Programming the deep list
-------------------------------

A host written for release 1.1 runs unchanged: ``LIST_DEEP`` resets to 0, and
while it is 0 the unit decodes every configuration flit as release 1.1 does,
with the count clamped at 512. To use the deep list, software writes 1 to
``LIST_DEEP`` (0x0406) first, then writes the triplets through 0x1000 to
0x17FF (triplet *t* at 0x1000 + *t*) and the count to ``TRIPLET_COUNT``
(bits [11:0], clamped at 2,048 when the step starts). The registers added are
given in the table below; every other address is that of *HBU interface*,
Section 6.

===============  ===============  =============================================
Address          Register         Data
===============  ===============  =============================================
0x0405           PARITY_INJECT    [1:0] XORed into the parity bits of the next
                                  topology write, then cleared; decoded only
                                  with ``LIST_DEEP`` set
0x0406           LIST_DEEP        [0] deep list: range 0x1000 to 0x17FF, 12-bit
                                  count, ``PARITY_INJECT``; reset 0
0x1000-0x17FF    topology         word of triplet *a* in bank *a* / 256;
                                  decoded only with ``LIST_DEEP`` set
===============  ===============  =============================================

A write to ``LIST_DEEP`` takes effect for the flits after it, and the step
uses the value that it holds on entering COMPUTE. The addresses 0x0000 to
0x01FF keep writing triplets 0 to 511 in either setting.

13.2  Status flit and parity
----------------------------

The status flit keeps every field of *HBU interface*, Section 6, in place.
The five outcome counts are 12 bits wide: bits [9:0] stay where they were,
and bits [11:10] of the computed, skipped, out-of-range, zero-distance and
beyond-cutoff counts are payload bits [108:107], [110:109], [112:111],
[114:113] and [116:115]. Bit 117 is the parity flag of the step, and bits
[119:118] are zero.

The unit writes two parity bits with every topology word and checks them on
every read. A triplet whose word fails is not computed: it adds nothing to
the forces and the energy sum and counts as skipped, and the status flit of
that step has bit 117 set. The forces of such a step lack that triplet, so
software that sees the flag reloads the topology list (all of it, since the
flag does not say which word failed) and runs the step again. The flag is
cleared when the next step starts. ``PARITY_INJECT`` lets a test plant an
error in one word through the normal write path: 01 or 10 plants a single
error, 11 a double one. The injection clears after one topology write and on
reset.

13.3  Clock and budgets
-----------------------

The budgets are those of Section 4.1. The port skew at the port registers is
14.2 ps at SS (limit 30 ps). The mean clock arrival at the registers is
254.8 ps at SS, 184.5 ps at TT and 144.6 ps at FF without a driver on
``clk``. The worst hold at FF is +8.5 ps, inside the block on a delay chain of
the force pipeline, so the west flit inputs keep at least that (aim +5 ps;
``hbu_compact_lp``: +2.9 ps). Timed flat, two abutted copies give the slacks
of the table below (``hbu.v`` and ``hbu.spef`` of the views, at 941 ps).

======  ===========================  ==========================  ===================  ==================
Corner  Flit and valid, setup (ps)   Flit and valid, hold (ps)   Credit, setup (ps)   Credit, hold (ps)
======  ===========================  ==========================  ===================  ==================
SS      315.2                        203.0                       429.3                311.4
TT      512.4                        127.2                       587.9                209.4
FF      624.9                        82.6                        674.1                152.8
======  ===========================  ==========================  ===================  ==================

A row that mixes release 1.0 or 1.1 and deep-list copies abuts on the same
pins. The link between an ECO 2 copy and a deep-list copy is timed flat in
both orders in Section 14.3, and a row of release 1.0 or 1.1 copies beside
deep-list copies was not timed flat.

13.4  Bumps and drop
--------------------

The drop was analysed at the offset of each of the 48 copies of the array,
as in Section 11.3, on the derivative's final DEF. The drop of VDD at each
copy (west to east from 0) and row (south to north from 0) is given in the
table below, in percent of the 0.7 V supply.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.767  0.766  0.794  0.767  0.762  0.740  0.774  0.695  0.728  0.782  0.742  0.778
1     0.784  0.807  0.814  0.816  0.788  0.805  0.770  0.776  0.764  0.799  0.798  0.810
2     0.773  0.800  0.792  0.797  0.757  0.772  0.780  0.731  0.754  0.792  0.775  0.776
3     0.816  0.797  0.842  0.806  0.822  0.799  0.803  0.777  0.777  0.831  0.798  0.843
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The drop of VSS is given in the table below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.817  0.826  0.828  0.796  0.766  0.829  0.741  0.816  0.793  0.837  0.804  0.805
1     0.779  0.786  0.790  0.759  0.801  0.719  0.821  0.719  0.825  0.759  0.808  0.798
2     0.864  0.841  0.857  0.821  0.750  0.874  0.747  0.876  0.825  0.883  0.821  0.835
3     0.784  0.814  0.812  0.768  0.839  0.752  0.862  0.761  0.864  0.779  0.847  0.802
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The worst offset is that of copy 9 of row 2, with 0.883% (6.18 mV) on VSS at
a clock leaf buffer at (89.7, 101.0) um, in the channel beside the position
copies, and its feed points are those that sign-off checks
(``signoff/hbu_deep.power.toml``). There the block leaves 1.12% of the 2% to
the chip's grid. Release 1.1 in the same outline reaches 1.72% (Section
11.3); the gated macros draw less at full rate in the views, while the
allowance of the fifteen macros is fixed. The figures rest on the macro power
of the limits (0.96 mW for each 256 by 34 bank) and on the macros'
typical-only views, and are estimates.

13.5  Power, scan and spare cells
---------------------------------

The power by group at TT is given in the table below, on the workload run of
release 1.1 (the figure that sign-off holds to the goals) and on the
derivative's own run ``+test=deep`` (48.3 us, mostly steps of 1,500 to 2,048
triplets), beside ``hbu_compact_lp`` (sign-off's power runs; the allowance is
the macro power of the limits, added by sign-off to each macro instance).

=====================================  ==============  ==============  ================
Item                                   Deep, workload  Deep, own run   Low power
=====================================  ==============  ==============  ================
power at TT (mW)                       45.5            56.5            38.5
macro allowance (mW)                   23.1            23.1            17.2
macro views (mW)                       11.3            15.6            10.5
standard cells (mW)                    11.1            17.9            10.8
  of which the clock (mW)              1.99            3.06            1.80
  sequential (mW)                      3.97            6.57            3.93
  combinational (mW)                   5.16            8.23            5.06
cell leakage at TT, make leakage (uW)  17.9            17.9            18.4
cell leakage at SS, make leakage (uW)  192.3           192.3           197.4
wire length (um)                       318,179         318,179         281,670
48 copies at TT (W)                    2.18            2.71            1.85
=====================================  ==============  ==============  ================

Its scan chains are 16 of 600 to 601 flops, in the pin order of Section 6 at
the positions of release 1.0; they differ in their members from those of
every earlier level, so test patterns must be generated for the derivative.
It holds 81 groups of spare cells (729 cells).

13.6  Views
-----------

``make deep-handoff`` writes the views of the derivative to
``build/views-deep`` from the layout in ``build/deep``, with the sessions and
checks of Section 8, each timing view written in a session of its own
corner, and with the abstract's pins held to release 1.0's abstract. The
views and their checksums are given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       74,731,356  ``10e5a147d4d5f29eabb6ffe996fff49bc16646900d46852301603704168f54a7``
``hbu.spef``      50,802,591  ``7b477c74744894d9b0f2f67e49093a84b029198d0341bd20568bb748cd4893a2``
``hbu.lef``       49,979      ``59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1``
``hbu.v``         6,621,929   ``c4151d51ea61934558e2b86cfa04f41658e04a528d3163c318229fe6bf76541c``
``hbu_pg.v``      24,909,278  ``5dccd67b96b151e1dc308e78449c5d6f797f44ed550be3f5f8e184846d633b4f``
``hbu.sdc``       125,815     ``45b617f1ff604bfba29649067ace2f16dba723787a7c67e03fe6010173d75fcb``
``hbu_ss.lib``    841,184     ``5ab11aafe918873a13d5d81947fec527b8a0786fc70382335f3b86897907cec3``
``hbu_tt.lib``    854,348     ``11071df5f859329684c942d466c67e52247ea0efbbf81124f22d4e7d1d66faab``
``hbu_ff.lib``    878,156     ``514e437ae142ecf0863aed0f2b553f7816073c0e9965dc900a4ce5036ba764eb``
================  ==========  ================================================================

The abstract passed the checks against the layout and against release 1.0's
abstract (303 of 303 pins with the reference's layers and rectangles), and
its checksum equals that of release 1.0's abstract built in the same run, so
a top that holds release 1.0's abstract places a deep-list copy unchanged.
The SS, TT and FF models agreed with flat timing on every port class (57 of
57 comparisons), and the netlists' ports agree with the RTL; each check
rejected its faulty view. The GDS carries the time it was written, so its
checksum changes from build to build; the other views equal those built in
run 18.

The layout behind them is ``build/deep/6_final.def``, SHA-256
``461dbed9df357d779557de1969db243f17abdfd3b3c2dcdf2342f29992662f7d``.

14  ECO 2
=========

ECO 2 (level ``hbu_eco2``, release 1.6) is release 1.1 with delay added in
front of the SRAM write data inputs that kept less than +10 ps of hold at
FF, in metal and vias alone (*HBU specification*, Section 22). Its function,
ports, pins, outline, clock tree, constraints and budgets are those of
release 1.1, so Sections 2 to 6 hold for it as they stand, and its abstract
equals release 1.1's byte for byte. A copy drops into any slot of release
1.0 or 1.1. The figures of this section are sign-off's and the view checks'
from the release run of release 1.6 (``runs/21-release-1.6.rst``).

14.1  Spare cells
-----------------

The ECO uses seven spare cells of groups 49, 50, 51 and 57, in the channels
of the position copies, and routes 15 nets again. It adds, removes, moves and
resizes no cell. The cells used by both ECOs and those left are given in the
table below.

==============  ============  ============  ==========================================  ======
Kind            Used, ECO 1   Used, ECO 2   Instances used by ECO 2                     Free
==============  ============  ============  ==========================================  ======
INVx2           4             6             ``spare_50_1``, ``spare_50_2``,             114
                                            ``spare_51_1``, ``spare_51_2``,
                                            ``spare_57_1``, ``spare_57_2``
NAND2x1         2             0                                                         60
NOR2x1          3             0                                                         59
AOI21x1         1             0                                                         61
OAI21x1         0             0                                                         62
AO22x1          2             1             ``spare_49_7``                              59
DFFHQNx1        1             0                                                         61
==============  ============  ============  ==========================================  ======

Groups 50, 51 and 57 have no inverter left, and group 49 no AO22. A later
ECO that needs delay in the channel between ``u_pos1`` and ``u_pos2`` can
still take their NAND2, NOR2, AOI21 and AO22 cells. OAI21 is no delay stage
with an input tied low, since its output is then stuck at 1.

14.2  Hold at the SRAM inputs
-----------------------------

Every data, address and enable input of every SRAM keeps at least +10 ps of
hold at FF on sign-off's extraction, by the project's SRAM hold check over
the 770 timed inputs (24 more are tied). The worst are ``u_pos2``
``wd_in[57]`` at +10.9 ps and ``wd_in[45]`` at +11.5 ps, which the ECO did not
touch. The sixteen SRAM pins on the four changed nets are given in the table
below, before (release 1.1) and after.

=====================  ==========  ==========
Pin                    1.1 (ps)    ECO 2 (ps)
=====================  ==========  ==========
``u_pos0`` wd_in[36]   +14.7       +32.1
``u_pos1`` wd_in[36]   +11.1       +28.1
``u_pos2`` wd_in[36]   +8.6        +29.3
``u_table`` wd_in[36]  +33.2       +65.2
``u_pos0`` wd_in[38]   +12.3       +32.7
``u_pos1`` wd_in[38]   +8.6        +28.6
``u_pos2`` wd_in[38]   +6.3        +29.7
``u_table`` wd_in[38]  +30.4       +60.6
``u_pos0`` wd_in[44]   +7.2        +38.7
``u_pos1`` wd_in[44]   +41.8       +39.3
``u_pos2`` wd_in[44]   +40.6       +38.1
``u_table`` wd_in[44]  +29.1       +30.0
``u_pos0`` wd_in[62]   +15.4       +28.1
``u_pos1`` wd_in[62]   +11.9       +24.2
``u_pos2`` wd_in[62]   +9.4        +24.0
``u_table`` wd_in[62]  +36.5       +58.9
=====================  ==========  ==========

Two ECO 2 copies abutted keep +426.4 ps of setup at SS and +81.4 ps of hold
at FF on their link, as release 1.1. The worst hold at FF of the block is
now +6.8 ps at the west flit input ``west_flit[6]``, within the link budgets
of Section 4.1 (release 1.1: +6.3 ps at ``u_pos2`` ``wd_in[38]``). A top that times the block flat can
lose 4 to 6 ps of an SRAM margin, which the +10 ps bar allows for.

14.3  Mixed rows
----------------

Copies of different levels that share an outline and a clock may abut in one
row: an ECO 2 copy beside a deep-list copy, and a compact copy beside a
low-power copy. ``make mixed-rows`` times the link between two such copies
flat, from the hand-off netlists and parasitics of both levels, with the
clock, uncertainty and derates of Section 4.2 and one corner a session. The
worst slack of each link in each order is given in the table below (west
copy first).

======================  ================  ==========  =========  =========  =========
Row                     Link              Setup SS    Hold SS    Hold TT    Hold FF
======================  ================  ==========  =========  =========  =========
ECO 2, deep list        flit and valid    +367.4      +195.1     +124.3     +84.3
ECO 2, deep list        credit            +481.5      +263.5     +171.8     +120.9
deep list, ECO 2        flit and valid    +326.1      +173.2     +111.3     +73.1
deep list, ECO 2        credit            +409.7      +332.9     +224.8     +164.7
compact, low power      flit and valid    +382.6      +135.1     +93.9      +67.1
compact, low power      credit            +439.3      +309.1     +199.3     +140.4
low power, compact      flit and valid    +479.8      +142.3     +94.6      +65.1
low power, compact      credit            +506.7      +256.2     +169.1     +121.4
======================  ================  ==========  =========  =========  =========

Every link passes. A copy's flit outputs drive the neighbour's input wire,
so the figures of a mixed row cannot be taken from the two same-level pairs;
they lie between or near those of the two levels' own pairs. The speed grade
runs at another clock, and the two outlines do not abut in one row, so no
other mixed row is timed.

14.4  Views
-----------

``make eco2-handoff`` writes the views of ECO 2 to ``build/views-eco2`` from
the layout in ``build/eco2``, with the sessions and checks of Section 8,
each timing view in a session of its own corner, and with the abstract held
to release 1.1's, which is built beside it from ECO 1's layout. The views
and their checksums are given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       81,624,540  ``dce8dbbe160ec16a48fc1d3e030282425b99bb2f72408718f476e80d6b2630fe``
``hbu.spef``      47,904,498  ``708bbf45f0c270242d29c541bc20dbbde6f0dbd65f2a07649230cce1ec3814a5``
``hbu.lef``       49,979      ``59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1``
``hbu.v``         6,513,416   ``56e6b8156d4f7460e2223e30919b039accd3b520f19b4af4eb401201e5685254``
``hbu_pg.v``      31,568,186  ``38e804a12f5169c98a59ea8e2dc517884b609b38e658fc6b2ed55bae68e9b850``
``hbu.sdc``       141,415     ``8fde659973def9618076739b285a5f45efd4b053a19efd934910e8682e0ef1cc``
``hbu_ss.lib``    797,904     ``16d011b28b2b92feb1cce5ef15b37d7014c9f5a66efaa99a30767b445dd49dfd``
``hbu_tt.lib``    782,287     ``4017a74d8bf6e304edfef95d6b300e1ed2e48632326b759875d925b68df9c4f8``
``hbu_ff.lib``    773,107     ``44e621b8942997dd234c14814b5a660633a620e57294f031d322a290c7ed6a76``
================  ==========  ================================================================

The abstract passed the checks against the layout and against release 1.1's
abstract (303 of 303 pins with the reference's layers and rectangles), and
equals it byte for byte, so a top that holds release 1.0's or 1.1's abstract
places an ECO 2 copy unchanged. The SS, TT and FF models agreed with flat
timing on every port class (57 of 57 comparisons), and the netlists' ports agree with the RTL; each
check rejected its faulty view. The GDS carries the time it was written, so
its checksum changes from build to build.

The layout behind them is ``build/eco2/6_final.def``, SHA-256
``a0c0aa09a484b8db251b9830df25e6b80528c7d39237fa6d05bbb26950b245aa``.

15  SRAM input slew: ECO 3 and the deep-list relayout
=====================================================

Release 1.7 holds the slew at every SRAM input to 227 ps at SS, the end of
the range over which the macros' setup and hold tables are characterized, on
every level that a slot takes (*HBU specification*, Section 23). ECO 3
(level ``hbu_eco3``) is ECO 2 with the write enable of the three position
copies rebuffered on spare cells, in metal and vias alone. Its function,
ports, pins, outline, clock tree, constraints and budgets are those of
release 1.1, so Sections 2 to 6 hold for it as they stand, and its abstract
equals release 1.1's byte for byte: a copy drops into any slot of release
1.0 or 1.1, and a slot of release 1.0 or 1.1 now takes ``hbu_eco3``. The
deep-list derivative (``hbu_deep``) is laid out again under the rule, in the
same outline, pins and abstract; Section 13 gives its use, and Section 15.4
the figures that changed. The figures of this section are from the release
run of release 1.7 (``runs/23-release-1.7.rst``) unless a subsection names
run 22.

The rule is ``set_max_transition 227 [current_design]`` in
``constraints/hbu_slew.sdc``, in the constraints' unit of picoseconds. A top
that reads the block's SDC (``hbu.sdc`` of the views) gets the port budgets
alone, as before; it should set the macros' limit at its own level too if it
times the block flat.

15.1  Spare cells
-----------------

ECO 3 uses four spare cells of groups 57 and 58, in the channel between
``u_pos1`` and ``u_pos2``, and routes seven nets again. It adds, removes, moves
and resizes no cell. The cells used by the three ECOs and those left are
given in the table below.

==============  ======  ======  ======  ==============================  ======
Kind            ECO 1   ECO 2   ECO 3   Instances used by ECO 3         Free
==============  ======  ======  ======  ==============================  ======
INVx2           4       6       2       ``spare_58_1``, ``spare_58_2``  112
NAND2x1         2       0       0                                       60
NOR2x1          3       0       0                                       59
AOI21x1         1       0       0                                       61
OAI21x1         0       0       0                                       62
AO22x1          2       1       2       ``spare_57_7``, ``spare_58_7``  57
DFFHQNx1        1       0       0                                       61
==============  ======  ======  ======  ==============================  ======

With the 62 tie cells, 534 spare cells stay free. Groups 50, 51, 57 and 58
have no inverter left, and groups 49, 57 and 58 no AO22. The channel between
``u_pos1`` and ``u_pos2`` still holds free NAND2 and NOR2 cells in groups 50,
51 and 57, AOI21 cells in groups 50, 51, 57 and 58 and AO22 cells in groups
50 and 51, and free inverters stand in groups 47, 48, 49, 52 to 56 and 59
to 61. OAI21 is no stage with an input tied low.

15.2  Slew at the SRAM inputs
-----------------------------

The worst SRAM input slew of every level at SS on sign-off's extraction,
from the project's SRAM input slew check of the release run, is given in the
table below.

==================  ==================  ============================================  ==================
Level               Pins over 227 ps    Worst                                         Rule
==================  ==================  ============================================  ==================
``hbu``             3 of 803            ``u_pos0`` ``we_in``, 255.4 ps, AND3x1        none
``hbu_eco1``        3 of 803            ``u_pos0`` ``we_in``, 255.8 ps, AND3x1        none
``hbu_eco2``        3 of 803            ``u_pos0`` ``we_in``, 255.8 ps, AND3x1        none
``hbu_eco3``        0 of 803            ``u_topo0`` ``wd_in[28]``, 190.0 ps, BUFx6f   read back, 227 ps
``hbu_1200``        0 of 803            ``u_topo0`` ``wd_in[22]``, 206.7 ps, BUFx4    none
``hbu_compact``     0 of 803            ``u_topo1`` ``wd_in[28]``, 192.2 ps, BUFx8    none
``hbu_compact_lp``  0 of 803            ``u_topo0`` ``wd_in[13]``, 181.6 ps, BUFx2    none
``hbu_deep``        0 of 1,077          ``u_table`` ``wd_in[30]``, 95.2 ps, BUFx2     read back, 227 ps
==================  ==================  ============================================  ==================

The three levels over 227 ps are kept as released and stand in
``tb/pending``. At ECO 3's write enable the driver, one ``AND3x1``, now sees
four stage inputs on a net of a few microns (78.0 ps at its output, 340.6 ps
before). Hold at FF on ``we_in`` is +46.9 to +51.2 ps and setup at SS +368.4
ps or more (run 22), and every SRAM input of ECO 3 keeps +10.9 ps of hold or
more at FF, as in ECO 2.

15.3  Mixed rows
----------------

``make mixed-rows`` times flat the link between an ECO 3 copy and a
deep-list copy of release 1.7, in both orders, and between a compact and a
low-power copy, as in Section 14.3. The worst slack of each link is given in
the table below (west copy first).

======================  ================  ==========  =========  =========  =========
Row                     Link              Setup SS    Hold SS    Hold TT    Hold FF
======================  ================  ==========  =========  =========  =========
ECO 3, deep list        flit and valid    +362.6      +174.5     +111.9     +77.9
ECO 3, deep list        credit            +402.6      +329.5     +214.9     +151.0
deep list, ECO 3        flit and valid    +268.5      +161.0     +106.6     +72.8
deep list, ECO 3        credit            +418.8      +314.2     +210.6     +152.0
compact, low power      flit and valid    +382.6      +135.1     +93.9      +67.1
compact, low power      credit            +439.3      +309.1     +199.3     +140.4
low power, compact      flit and valid    +479.8      +142.3     +94.6      +65.1
low power, compact      credit            +506.7      +256.2     +169.1     +121.4
======================  ================  ==========  =========  =========  =========

Every link passes. The link with the deep-list copy west is the tighter,
+268.5 ps of setup at SS (ECO 2 beside the deep-list layout of release 1.5:
+326.1 ps), since the new layout's flit outputs arrive later. A row that
mixes release 1.0, 1.1 or ECO 2 copies with deep-list copies of release 1.7
abuts on the same pins and was not timed flat.

15.4  Deep-list derivative
--------------------------

The new layout's figures for integration are given in the table below,
beside those of release 1.5's layout of Section 13.

===================================  ====================  ====================
Figure                               Release 1.7           Release 1.5
===================================  ====================  ====================
Power at TT, workload (mW)           45.66                 45.51
  macro allowance / views (mW)       23.08 / 11.31         23.08 / 11.31
  standard cells (mW)                11.28                 11.12
  clock / sequential / comb. (mW)    2.03 / 3.94 / 5.31    1.99 / 3.97 / 5.16
Power at TT, deep-list run (mW)      56.71 (cells 18.05)   56.52 (17.86)
Port skew at SS (ps)                 14.6                  14.2
Mean clock arrival, SS / TT / FF     236.9 / 172.9 /       see Section 13.3
(ps, no driver on ``clk``)           136.6
Mean clock arrival, BUFx4 on         252.4 / 183.1 /       see Section 13.3
``clk`` (ps)                         143.5
Worst hold at FF (ps)                +9.1                  +8.5
Flat link of two copies, SS setup    +346.9 / +84.3        +315.2 / +82.6
/ FF hold (ps)
Worst SRAM input slew at SS (ps)     95.2                  240.7
Worst drop of the 48 offsets         1.047% VDD, copy 4    0.883% VSS, copy 9
                                     of row 3              of row 2
===================================  ====================  ====================

The clock arrival is the views' latency report (``log/hbu_*_latency.rpt``),
the reference of the port budgets. The drop of
VDD and VSS at each of the 48 offsets of the new layout (``make ir-offsets
IR_LEVEL=hbu_deep``) is given in the two tables below, in percent of the
0.7 V supply, copies west to east from 0 and rows south to north from 0.

The drop of VDD:

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.681  0.838  0.690  0.868  0.687  0.985  0.624  0.751  0.727  0.703  0.761  0.700
1     0.801  0.736  0.881  0.700  1.015  0.741  0.808  0.682  0.790  0.740  0.717  0.883
2     0.708  0.873  0.715  0.908  0.672  1.025  0.669  0.772  0.752  0.724  0.792  0.724
3     0.834  0.758  0.911  0.728  1.047  0.734  0.836  0.716  0.809  0.768  0.744  0.916
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The drop of VSS:

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Row       0      1      2      3      4      5      6      7      8      9     10     11
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0     0.823  0.660  0.855  0.694  0.962  0.668  0.770  0.718  0.726  0.755  0.698  0.817
1     0.681  0.810  0.623  0.931  0.676  0.773  0.665  0.762  0.682  0.670  0.814  0.648
2     0.873  0.700  0.917  0.693  1.024  0.715  0.806  0.757  0.756  0.800  0.722  0.866
3     0.708  0.855  0.665  0.986  0.698  0.814  0.710  0.796  0.718  0.697  0.862  0.684
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Every offset passes with 0.95% or more of the 2% left to the chip's grid.
The release run signs off copy 9 of row 2 (0.724% VDD, 0.800% VSS), the worst
offset of the layout of release 1.5; from the commit that follows it the
configuration signs off copy 4 of row 3 (``signoff/hbu_deep.power.toml``).

15.5  Views
-----------

``make eco3-handoff`` writes the views of ECO 3 to ``build/views-eco3`` from
the layout in ``build/eco3``, and ``make deep-handoff`` those of the new
deep-list layout to ``build/views-deep``, with the sessions and checks of
Section 8, each timing view in a session of its own corner. ECO 3's abstract
equals release 1.1's byte for byte, and the deep-list abstract release
1.0's, which is the same file (``59212fb3...``). The views and their
checksums are given in the tables below.

The views of ECO 3 are given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       81,628,744  ``757e1f695241a07f963eecd131ae87b074f0c16572fde0c6df371cec8594178a``
``hbu.spef``      47,907,177  ``51e3406d181314a1866a35bf22cd126b444e39d210bffe2c13eba28410a76bad``
``hbu.lef``       49,979      ``59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1``
``hbu.v``         6,513,756   ``8a4fead74cf96c2cceb94a31f9a487e3da422a170b2b85aa6ae66d9f70eec322``
``hbu_pg.v``      31,568,526  ``d30fff5e415b7edd5882abdcc18c1a18e13cfb69e6beeca345d1d707c36549bf``
``hbu.sdc``       141,415     ``8fde659973def9618076739b285a5f45efd4b053a19efd934910e8682e0ef1cc``
``hbu_ss.lib``    797,903     ``177b4535177a90d0863e0f7da8224757d20b66c265933068cccb6539aaaaf423``
``hbu_tt.lib``    782,283     ``ec2c8e91bb982788951a95cd99af8d30c9b16c29b47a20b3c89736681bb3200e``
``hbu_ff.lib``    773,107     ``d037158fe23a383bf54b4107fb7feac76331c8c502b9ae56cd23acab6d1f6d81``
================  ==========  ================================================================

The layout behind them is ``build/eco3/6_final.def``, SHA-256
``a81c8dde4e68450c65c7b254de46d6993cc0dc1920a5e26499f1eb7a8d6a3666``.

The views of the deep-list derivative are given in the table below.

================  ==========  ================================================================
File              Bytes       SHA-256
================  ==========  ================================================================
``hbu.gds``       74,726,480  ``bbebc8097314bda9c6bb18b6a25b56de57aa06ad3360df4aaa5d809115f9a1dd``
``hbu.spef``      51,128,246  ``da36c5113355a24f944db3e4771c9b9b4f546f6549d14c3397ac68938a85fced``
``hbu.lef``       49,979      ``59212fb35145cf0f8ef1722a35a89465157fa239a39da10a572d4734ae527ef1``
``hbu.v``         6,764,605   ``42ce9a264927b6d9f5dcff93a7132008f68f5247eeb5bf859ccc00c42431a141``
``hbu_pg.v``      24,839,653  ``edba4fae0afa07acc2f159c779f453f0f68fb25856ad582c49726a1979c60e19``
``hbu.sdc``       157,615     ``56ee9dee34d9fff78ae3fccd63761da1d85b4a943500a6edc12e9cac09eae235``
``hbu_ss.lib``    834,297     ``3d25ba8be6e002a9ee49304d18db117c869b74678f015b71b03985892e841985``
``hbu_tt.lib``    860,443     ``0f0a21818ea24273bd6b12f7a7e4bf2827e0a15c4563a03ed1e2402c246012b4``
``hbu_ff.lib``    841,621     ``fb73955ed788862021c5fe96e97924b3184e38bde18c5c4884a17b98edeea593``
================  ==========  ================================================================

The layout behind them is ``build/deep/6_final.def``, SHA-256
``1ff37f8bffb93562fc5b7ee4c0cce6641b9e7575877149e2847b88d81cfcedd3``.
