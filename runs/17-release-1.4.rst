.. =============================================================================
.. 17-release-1.4.rst : release run of hbu 1.4
.. =============================================================================

==========================
Run 17: release run of 1.4
==========================

Release 1.4 was built by ``make release`` on a clean checkout of commit
``edfeb66``, into an empty build folder, in 111 minutes on 12 cores. The
target rebuilt the 1.0 layout and signed it off, ran ECO 1 on it and signed
that off, built speed grade 1200, the compact derivative and the low-power
derivative from the patched copies and signed them off, each sign-off with
``--release`` and followed by the project's own checks of its final netlist
and their faulty inputs. For the low-power derivative it then wrote the slew
table of the macro clock pins and the power by group, unit and clock gate. It
built and checked the hand-off views of ECO 1, of the grade and of both
derivatives, routed two abutted copies of the compact derivative's abstract,
and gave the leakage of the four. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The five reports mark the run as a release run, the record check of each
passed against ``runs/signoff.csv``, and ``tb/pending`` is empty. The own
checks, the view checks and the trial route printed::

    own checks: 4 passed, 0 failed          (1.0)
    faulty inputs: 4 caught, 0 missed       (1.0)
    own checks: 4 passed, 0 failed          (ECO 1)
    faulty inputs: 4 caught, 0 missed       (ECO 1)
    own checks: 5 passed, 0 failed          (grade 1200)
    faulty inputs: 5 caught, 0 missed       (grade 1200)
    own checks: 5 passed, 0 failed          (compact)
    faulty inputs: 5 caught, 0 missed       (compact)
    own checks: 5 passed, 0 failed          (low power)
    faulty inputs: 5 caught, 0 missed       (low power)
    view checks: 3 passed, 0 failed         (ECO 1)
    faulty views: 3 caught, 0 missed        (ECO 1)
    view checks: 4 passed, 0 failed         (grade 1200)
    faulty views: 4 caught, 0 missed        (grade 1200)
    view checks: 3 passed, 0 failed         (compact)
    faulty views: 3 caught, 0 missed        (compact)
    pair route: PASS                        (compact, 442 pitches apart)
    pair route: FAIL                        (east copy 0.135 um off the pitch, as expected)
    view checks: 4 passed, 0 failed         (low power, pins against the compact abstract)
    faulty views: 4 caught, 0 missed        (low power)

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def
    9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913  build/g1200/6_final.def
    87628d28be92edce3382a92702d4a6e1fa2fe2077e6484d4860fa5c007af4dc8  build/compact/6_final.def
    9c48d354c09ad5ec54c6af279c5ce12b5718055eef38528d4578f73f1a42d45c  build/compact_lp/6_final.def

The first four are those of releases 1.0 to 1.3, so the changes to the
shared flow, synthesis script, make rules and equivalence job left them
unchanged; the same four had been rebuilt once in place before the release
run, with the same checksums. The low-power derivative's DEF is the one of
run 16 (attempt 6), on which the drop at every bump offset was analysed.

1  Low-power derivative
=======================

The main figures of ``hbu_compact_lp`` are given in the table below, from
sign-off, the own checks and the views of this run. They equal those of run
16, whose recorded sign-off ran on the same final DEF with the feed points of
copy 8 of row 3; this run signed off copy 1 of row 3, the worst of the 48.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
power at TT, workload                  38.49 mW (goal at most 40.0)
cells at TT (power less macro power)   10.80 mW (goal at most 11.0)
setup at SS, TT, FF, func              +28.3, +240.7, +340.0 ps
hold at SS, TT, FF, func               +5.4, +5.9, +2.9 ps
setup in shift at SS                   +4,647.1 ps
hold at the SRAM inputs, FF            +17.6 ps at ``u_pos1`` ``wd_in[18]``,
                                       0 of 794 data inputs under +10 ps
accumulate loop                        +56.2 ps, 360 of 360 sum bits
port skew at the port registers, SS    19.6 ps (limit 30 ps)
clock slew at TT                       44.5 ps; macro clock pins 25.7 to 26.8 ps
cells, SLVT share                      53,119, 0% SLVT
utilization, final                     67.8%
die                                    190.944 x 127.296 um, 24,306.4 um2
static drop, worst bump offset         0.906% VDD, 0.746% VSS (copy 1 of row 3)
wire length                            281,670 um
frozen ports and pin order             unchanged against the 1.0 DEF
mutants, all and control               30 of 30, 19 of 20 (survivor 110)
DRC, router violations                 0, 0
=====================================  ==========================================

The flat timing of two abutted copies of the low-power derivative at 941 ps
reads::

    Direction        Corner   Setup (ps)   Hold (ps)
    flit and valid   ss            371.7       138.9
    flit and valid   tt            543.6        95.4
    flit and valid   ff            639.5        66.2
    credit           ss            452.6       303.1
    credit           tt            602.5       199.3
    credit           ff            685.9       143.0

The models of the views agreed with flat timing in 57 of 57 comparisons, and
the abstract's 303 pins have the layers and rectangles of the compact
abstract. The leakage of the cells by ``make leakage`` is given in the table
below.

====================  ===========  ===========
Level                 TT (uW)      SS (uW)
====================  ===========  ===========
ECO 1                 20.17        214.60
grade 1200            64.17        481.47
compact derivative    20.03        212.48
low-power derivative  18.38        197.43
====================  ===========  ===========

The manifest of the low-power derivative's views is given in *HBU
integration notes*, Section 12.5.

2  Not run
==========

The drop at the 48 bump offsets is not part of ``make release``, since it
takes 48 sign-off runs of about 10 minutes each. It ran on the low-power
derivative's final DEF in run 16, and the worst offset is the one that this
run signed off. The trial route of two abutted copies ran for the compact
abstract alone, which the low-power abstract equals. CI (``.ci/run`` on a
clean clone of commit ``0e6ceca``, whose code is that of ``edfeb66``, with an
empty HOME) passed 25 of 25 steps in 24.5 minutes on three cores beside this
run, and on a clean clone of commit ``f719005``, which adds the documents of
this release, in 11 minutes 54 seconds on the cores that its steps take by
default, with the machine otherwise idle. DRC
ran on the windows that sign-off draws. SRAM figures rest on typical-only
views.
