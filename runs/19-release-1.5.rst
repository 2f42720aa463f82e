.. =============================================================================
.. 19-release-1.5.rst : release run of hbu 1.5
.. =============================================================================

==========================
Run 19: release run of 1.5
==========================

Release 1.5 was built by ``make release`` on a clean checkout of commit
``81385ae``, into an empty build folder, in 132 minutes on 12 cores. The
target rebuilt the 1.0 layout and signed it off, ran ECO 1 on it and signed
that off, built speed grade 1200, the compact, low-power and deep-list
derivatives from the patched copies and signed them off, each sign-off with
``--release`` and followed by the project's own checks of its final netlist
and their faulty inputs. For the low-power and deep-list derivatives it then
wrote the slew table of the macro clock pins and the power by group, unit and
clock gate. It built and checked the hand-off views of ECO 1, of the grade and
of the three derivatives, routed two abutted copies of the compact
derivative's abstract, and gave the leakage of the five. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults

The six reports mark the run as a release run, the record check of each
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
    own checks: 5 passed, 0 failed          (deep list)
    faulty inputs: 5 caught, 0 missed       (deep list)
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
    view checks: 4 passed, 0 failed         (deep list, pins against 1.0's abstract)
    faulty views: 4 caught, 0 missed        (deep list)

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def
    9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913  build/g1200/6_final.def
    87628d28be92edce3382a92702d4a6e1fa2fe2077e6484d4860fa5c007af4dc8  build/compact/6_final.def
    9c48d354c09ad5ec54c6af279c5ce12b5718055eef38528d4578f73f1a42d45c  build/compact_lp/6_final.def
    461dbed9df357d779557de1969db243f17abdfd3b3c2dcdf2342f29992662f7d  build/deep/6_final.def

The first five are those of releases 1.0 to 1.4, so the changes to the
shared flow, synthesis script and make rules left them unchanged. The
deep-list derivative's DEF is the one of run 18, on which the drop at every
bump offset was analysed and whose views were checked there.

1  Deep-list derivative
=======================

The main figures of ``hbu_deep`` from this run equal those of the recorded
sign-off of run 18 (Section 4 there), which ran on the same final DEF with the
feed points of copy 4 of row 3; this run signed off copy 9 of row 2, the
worst of the 48, with 0.883% on VSS and 0.792% on VDD. The leakage of the cells by ``make leakage`` is
given in the table below.

====================  ===========  ===========
Level                 TT (uW)      SS (uW)
====================  ===========  ===========
ECO 1                 20.17        214.60
grade 1200            64.17        481.47
compact derivative    20.03        212.48
low-power derivative  18.38        197.43
deep-list derivative  17.85        192.26
====================  ===========  ===========

The manifest of the deep-list derivative's views is given in *HBU
integration notes*, Section 13.6.

2  Not run
==========

The drop at the 48 bump offsets is not part of ``make release``, since it
takes 48 sign-off runs of about 10 to 14 minutes each. It ran on the
deep-list derivative's final DEF in run 18, and the worst offset is the one
that this run signed off. The power of the deep-list run (``make
deep-power-deep-run``) ran in run 18 on the same DEF. The trial route of two
abutted copies ran for the compact abstract alone; the deep-list derivative
has release 1.0's outline and pins, which run 6 routed. CI (``.ci/run`` on a
clean clone of commit ``81385ae`` with an empty HOME) passed 32 of 32 steps
in 29.4 minutes on three cores beside this run, and on a clean clone of
commit ``efdab50``, which adds the documents of this release, in 21 minutes
38 seconds on the cores that its steps take by default, with the machine
otherwise idle: 1.6 minutes above the aim of 20 minutes, since the
derivative's seven steps added about 10 minutes. DRC ran on the windows
that sign-off draws. SRAM figures rest on typical-only views.
