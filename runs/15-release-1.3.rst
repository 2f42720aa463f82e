.. =============================================================================
.. 15-release-1.3.rst : release run of hbu 1.3
.. =============================================================================

==========================
Run 15: release run of 1.3
==========================

Release 1.3 was built by ``make release`` on a clean checkout of commit
``b2d114e``, into an empty build folder, in 78 minutes on 14 cores. The
target rebuilt the 1.0 layout and signed it off, ran ECO 1 on it and signed
that off, built speed grade 1200 and the compact derivative from the patched
copy and signed them off, each sign-off with ``--release`` and followed by the
project's own checks of its final netlist and their faulty inputs. It then
built and checked the hand-off views of ECO 1, of the grade and of the
derivative, routed two abutted copies of the derivative's abstract, and gave
the leakage of the three. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four reports mark the run as a release run, the record check of each
passed against ``runs/signoff.csv``, and ``tb/pending`` is empty. The own
checks, the view checks and the trial route printed::

    own checks: 4 passed, 0 failed          (1.0)
    faulty inputs: 4 caught, 0 missed       (1.0)
    own checks: 4 passed, 0 failed          (ECO 1)
    faulty inputs: 4 caught, 0 missed       (ECO 1)
    own checks: 5 passed, 0 failed          (grade 1200)
    faulty inputs: 5 caught, 0 missed       (grade 1200)
    own checks: 5 passed, 0 failed          (derivative)
    faulty inputs: 5 caught, 0 missed       (derivative)
    view checks: 3 passed, 0 failed         (ECO 1)
    faulty views: 3 caught, 0 missed        (ECO 1)
    view checks: 4 passed, 0 failed         (grade 1200)
    faulty views: 4 caught, 0 missed        (grade 1200)
    view checks: 3 passed, 0 failed         (derivative)
    faulty views: 3 caught, 0 missed        (derivative)
    pair route: PASS                        (derivative, 442 pitches apart)
    pair route: FAIL                        (east copy 0.135 um off the pitch, as expected)

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def
    9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913  build/g1200/6_final.def
    87628d28be92edce3382a92702d4a6e1fa2fe2077e6484d4860fa5c007af4dc8  build/compact/6_final.def

The 1.0, ECO 1 and grade DEFs are those of releases 1.0, 1.1 and 1.2, so the
changes to the shared flow, make rules and checks left them unchanged. The
derivative's DEF is the one of run 14, on which the drop at every bump offset
was analysed.

A first run of the same target on the same commit stopped in the grade's own
checks, after SIGNOFF PASS of ``hbu``, ``hbu_eco1`` and ``hbu_1200``, when the
disk filled with the work files of the drop runs at the bump offsets (run 14)
and the timer of the SRAM hold check could not write its report. The run
above started again from an empty folder.

1  Compact derivative
=====================

The main figures of ``hbu_compact`` are given in the table below, from
sign-off, the own checks and the views of this run. They equal those of
run 14, whose recorded sign-off ran on the same final DEF.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
setup at SS, TT, FF, func              +19.9, +253.6, +332.6 ps
hold at SS, TT, FF, func               +18.6, +12.7, +7.4 ps
setup in shift at SS                   +4,704.1 ps
hold at the SRAM inputs, FF            +18.3 ps at ``u_table`` ``wd_in[34]``,
                                       0 of 770 timed inputs under +10 ps
accumulate loop                        +78.0 ps, 360 of 360 sum bits
port skew at the port registers, SS    10.5 ps (limit 30 ps)
clock slew                             40.8 ps
cells, SLVT share                      50,729, 0% SLVT
utilization, placed                    65.62% (floor 65%)
die                                    190.944 x 127.296 um, 24,306.4 um2
static drop, worst bump offset         1.90% VSS, 1.07% VDD (copy 8 of row 3)
power at TT, workload                  55.9 mW, 44.2 mW of it in the macros
wire length                            291,819 um
frozen ports and pin order             unchanged against the 1.0 DEF
DRC, router violations                 0, 0
=====================================  ==========================================

The flat timing of two abutted copies at 941 ps reads::

    Direction        Corner   Setup (ps)   Hold (ps)
    flit and valid   ss            503.4       138.1
    flit and valid   tt            639.1        93.8
    flit and valid   ff            712.1        66.2
    credit           ss            492.9       262.3
    credit           tt            631.1       169.2
    credit           ff            709.6       118.8

The leakage of the cells by ``make leakage`` is given in the table below.

==========  ===========  ===========
Level       TT (uW)      SS (uW)
==========  ===========  ===========
ECO 1       20.17        214.60
grade 1200  64.17        481.47
derivative  20.03        212.48
==========  ===========  ===========

The manifest of the derivative's views is given in *HBU integration notes*,
Section 11.5.

2  Not run
==========

The drop at the 48 bump offsets is not part of ``make release``, since it
takes 48 sign-off runs of about 10 minutes each. It ran on the derivative's
final DEF in run 14, and the worst offset is the one that this run signed
off. DRC ran on the windows that sign-off draws. SRAM figures rest on
typical-only views and are estimates.
