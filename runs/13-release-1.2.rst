.. =============================================================================
.. 13-release-1.2.rst : release run of hbu 1.2
.. =============================================================================

==========================
Run 13: release run of 1.2
==========================

Release 1.2 was built by ``make release`` on a clean checkout of commit
``ffcbe33``, into an empty build folder, in 61 minutes on 14 cores. The target
rebuilt the 1.0 layout and signed it off, ran ECO 1 on it and signed that
off, then built speed grade 1200 from the patched copy and signed it off,
each sign-off with ``--release`` and followed by the project's own checks of
its final netlist. It then built and checked the hand-off views of the ECO
layout and of the grade. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three reports mark the run as a release run, the record check of each
passed against ``runs/signoff.csv``, and ``tb/pending`` is empty. The own
checks and the view checks printed::

    own checks: 4 passed, 0 failed          (1.0)
    faulty inputs: 4 caught, 0 missed       (1.0)
    own checks: 4 passed, 0 failed          (ECO 1)
    own checks: 5 passed, 0 failed          (grade 1200)
    faulty inputs: 5 caught, 0 missed       (grade 1200)
    view checks: 3 passed, 0 failed         (ECO 1)
    faulty views: 3 caught, 0 missed        (ECO 1)
    view checks: 4 passed, 0 failed         (grade 1200)
    faulty views: 4 caught, 0 missed        (grade 1200)

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def
    9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913  build/g1200/6_final.def

The 1.0 and ECO 1 DEFs are those of releases 1.0 and 1.1, so the changes to
the shared constraints, flow and make rules left both unchanged. The grade's
DEF is the one of run 12. The views of ECO 1 equal those of release 1.1 byte
for byte, but for the GDS, whose header holds the time it was written.

1  Speed grade 1200
===================

The main figures of ``hbu_1200`` are given in the table below, from sign-off
and the own checks of this run. They equal those of run 12.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup at SS, TT, FF, func              +27.1, +211.0, +262.6 ps
hold at SS, TT, FF, func               +35.7, +20.7, +9.5 ps
setup in shift at SS                   +4,703.5 ps
hold at the SRAM inputs, FF            +17.5 ps at ``u_pos0`` ``wd_in[50]``,
                                       0 of 770 timed inputs under +10 ps
accumulate loop                        +70.6 ps, 360 of 360 sum bits
port skew at the port registers, SS    9.1 ps (limit 41.65 ps)
clock slew at TT                       42.8 ps
cells, SLVT share                      62,117, 8.1% SLVT
utilization, placed and final          56.7% and 58.7%
static drop                            1.43% VSS, 1.06% VDD
power at TT, workload                  64.7 mW, 49.8 mW of it in the macros
frozen ports, pins, pin order,         0 changes against the 1.0 DEF
outline
scan                                   16 chains of 597 to 598 flops, 9,566 flops
DRC, router violations                 0, 0
=====================================  ==========================================

The frozen check records the cells of the grade against the 1.0 DEF without
bounding them: 19,916 added, 9,466 removed, 29,166 resized and 42,196 moved.

2  Views of the grade
=====================

The views of the grade pass the checks of release 1.1 and the new check
against the abstract of release 1.0, which the target built from the 1.0
layout into ``build/views-hbu``. The reference check printed::

    PASS  pin names    303 of 303 reference pins in the abstract
    PASS  pin order    303 common pins in the reference's order
    PASS  directions   303 of 303 pins agree
    PASS  uses         303 of 303 pins agree
    PASS  pin shapes   303 of 303 pins have the reference's layers and rectangles
    NOTE  size         211.68 x 141.12 um, reference 211.68 x 141.12 um, not compared, nor the obstructions

The Liberty check compared the SS, TT and FF models with flat timing, 57 of 57
comparisons within 1.95 ps on every bit. The flat timing of two abutted copies
at 833 ps reads::

    Direction        Corner   Setup (ps)   Hold (ps)
    flit and valid   ss            349.3       190.2
    flit and valid   tt            499.1       127.3
    flit and valid   ff            581.7        86.0
    credit           ss            455.5       193.8
    credit           tt            560.8       138.8
    credit           ff            616.7       106.6

The manifest of the views is given in *HBU integration notes*, Section 10.4.

3  Rebuild by content
=====================

Every stage is keyed on a stamp of its inputs' content
(``build/<level>/inputs``). Three runs in the working copy show the rules at
work on the grade, after the layout of run 12 was built there. Touching every
source reran nothing::

    $ find . -path ./.git -prune -o -path ./build -prune -o -type f -exec touch {} +
    $ make g1200-gds
    make --no-print-directory BUILD=build/g1200 RTL=...

A changed comment in the final stage's script reran that stage alone, since
its DEF came out unchanged and the GDS was not merged again::

    $ sed -i "s/^# Parasitics$/# Parasitics of the routed layout/" flow/6_final.tcl
    $ make g1200-gds
    6_final: changed flow/6_final.tcl
    BUILD_DIR=build/g1200 FLOW_SDC=constraints/hbu_1200_func.sdc ... flow/6_final.tcl

A changed hold target at the SRAM inputs reran every layout stage, because
the value is part of the layout command line that each stage's stamp holds.
The floorplan, placement and tree came out unchanged and the route changed,
so the final stage and the GDS followed. Setting the value back rebuilt the
DEF of run 12 (SHA-256 ``9bde32d9...``)::

    $ make g1200-gds G1200_MACRO_HOLD=24
    2_floorplan: changed MACRO_HOLD = 24
    3_place: changed MACRO_HOLD = 24
    4_cts: changed MACRO_HOLD = 24
    5_route: changed MACRO_HOLD = 24
    6_final: changed build/g1200/5_route.odb
    6_final: changed MACRO_HOLD = 24
    6_final.gds: changed build/g1200/6_final.def

In a fresh clone with its build folder linked to a folder built before, and
after ``touch`` of every source, ``make place`` ran nothing for 1.0 (0.3 s).

4  After the release run
=======================

Commit ``bdc76b5`` moved the timer run and the extraction guard of the loop
and SRAM hold checks into one function each, and the pair report of the two
view sessions into ``flow/link_report.tcl``. The layouts are untouched. On the
grade's layout of this run's DEF, the loop check (+70.6 ps), the SRAM hold
check (+17.5 ps) and both faulty cases gave the same lines as before, and the
grade's views rebuilt with byte-identical link reports and manifest, but for
the GDS time stamp.

Not checked in this run: DRC ran on 66 of the 330 windows that sign-off draws,
for each level. The SRAM figures rest on typical-only views. A stamp does not
hold the recipes of the Makefile itself, nor the tool binaries.
