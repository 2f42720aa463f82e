.. =============================================================================
.. 21-release-1.6.rst : release run of hbu 1.6
.. =============================================================================

==========================
Run 21: release run of 1.6
==========================

Release 1.6 was built by ``make release`` on a clean checkout of commit
``d04aef8``, into an empty build folder, in 169 minutes on 8 cores (the rest
ran CI and the DRC of the change beside it). The target rebuilt the 1.0
layout and signed it off, ran ECO 1 on it and ECO 2 on that and signed both
off, built speed grade 1200, the compact, low-power and deep-list
derivatives from the patched copies and signed them off, each sign-off with
``--release`` and followed by the project's own checks of its final netlist
and their faulty inputs. Before ECO 2's sign-off it compared the committed
pin list with the SRAM hold check of ECO 1 on sign-off's extraction, proved
the ECO's netlist equal to release 1.1's RTL and ran the stage's faulty
settings. It built and checked the hand-off views of both ECOs, of the grade
and of the three derivatives, routed two abutted copies of the compact
derivative's abstract, timed the four mixed rows flat, and gave the leakage
of the six. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults

The seven reports mark the run as a release run, the record check of each
passed against ``runs/signoff.csv``, and ``tb/pending`` is empty. The own
checks, the stage's faulty settings, the view checks, the trial route and
the mixed rows printed::

    own checks: 4 passed, 0 failed          (1.0)
    faulty inputs: 4 caught, 0 missed       (1.0)
    own checks: 4 passed, 0 failed          (ECO 1)
    faulty inputs: 4 caught, 0 missed       (ECO 1)
    faulty ECO 2 settings: 4 caught, 0 missed
    own checks: 5 passed, 0 failed          (ECO 2, with the SRAM hold check)
    faulty inputs: 5 caught, 0 missed       (ECO 2)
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
    view checks: 4 passed, 0 failed         (ECO 2, pins against release 1.1's abstract)
    faulty views: 4 caught, 0 missed        (ECO 2)
    abstract equal to release 1.1's: 59212fb35145cf0f
    faulty abstract caught: tests/cases/views_bad/reference/hbu.lef differs from release 1.1's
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
    mixed rows: PASS, 8 of 8 links pass
    mixed rows: FAIL, 3 of 4 links pass     (300 fF on an ECO 2 flit output, as expected)

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def
    a0c0aa09a484b8db251b9830df25e6b80528c7d39237fa6d05bbb26950b245aa  build/eco2/6_final.def
    9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913  build/g1200/6_final.def
    87628d28be92edce3382a92702d4a6e1fa2fe2077e6484d4860fa5c007af4dc8  build/compact/6_final.def
    9c48d354c09ad5ec54c6af279c5ce12b5718055eef38528d4578f73f1a42d45c  build/compact_lp/6_final.def
    461dbed9df357d779557de1969db243f17abdfd3b3c2dcdf2342f29992662f7d  build/deep/6_final.def

All but the third are those of releases 1.0 to 1.5, so the changes to the
shared make rules and the layout script macro left them unchanged. ECO 2's
DEF is the one of run 20.

1  ECO 2
========

The main figures of ``hbu_eco2`` from this run equal those of the recorded
sign-off of run 20: setup +20.1 ps at SS (TT +264.2, FF +320.4), hold
+24.0, +13.2 and +6.8 ps at SS, TT and FF, port skew 10.7 ps, drop 1.27% on
VSS and 0.77% on VDD, 56.17 mW at TT on the workload, wire 296,609 um, 0 DRC
violations, 15 nets rerouted and no cell added, removed, moved or resized.
The SRAM hold check gave +10.9 ps at ``u_pos2`` ``wd_in[57]`` with no timed
input under the bar, and the accumulate loop +89.2 ps. The flat link of two
ECO 2 copies keeps +426.4 ps of setup at SS and +81.4 ps of hold at FF, as
release 1.1. The leakage of the cells by ``make leakage`` is given in the
table below.

====================  ===========  ===========
Level                 TT (uW)      SS (uW)
====================  ===========  ===========
ECO 1                 20.17        214.60
ECO 2                 20.16        214.58
grade 1200            64.17        481.47
compact derivative    20.03        212.48
low-power derivative  18.38        197.43
deep-list derivative  17.85        192.26
====================  ===========  ===========

The manifest of ECO 2's views is given in *HBU integration notes*, Section
14.4.

``make mixed-rows`` timed the link between abutted copies of two levels
flat, one corner a session, from the views of this run. Its table is given
below (slack in ps, west copy first).

::

    Pair                West        East        Link             Setup SS   Hold SS   Hold TT   Hold FF  Result
    eco2-deep           eco2        deep        flit and valid      367.4     195.1     124.3      84.3  pass
    eco2-deep           eco2        deep        credit              481.5     263.5     171.8     120.9  pass
    eco2-deep           deep        eco2        flit and valid      326.1     173.2     111.3      73.1  pass
    eco2-deep           deep        eco2        credit              409.7     332.9     224.8     164.7  pass
    compact-compact_lp  compact     compact_lp  flit and valid      382.6     135.1      93.9      67.1  pass
    compact-compact_lp  compact     compact_lp  credit              439.3     309.1     199.3     140.4  pass
    compact-compact_lp  compact_lp  compact     flit and valid      479.8     142.3      94.6      65.1  pass
    compact-compact_lp  compact_lp  compact     credit              506.7     256.2     169.1     121.4  pass
    mixed rows: PASS, 8 of 8 links pass

The same targets with a load of 300 fF planted on ``east_flit[0]`` of the
ECO 2 copy failed the link with that copy west (setup -791.9 ps at SS) and
passed the other order, as the faulty case expects. The mixed figures lie
between or near those of the two levels' own pairs, since a copy's flit
outputs drive the neighbour's input wire.

2  After the run
================

Three steps ran on this run's build folder afterwards, with commit
``c293f61``, each taking the layouts as they were:

* ``make eco2-change-drc eco2-change-drc-bad`` gave the result of run 20,
  Section 5.1, again: 44 areas, 88 deck runs, no new marker of the 245 rules
  that release 1.1 keeps there, and 107 new markers of the 13 rules that it
  breaks there; the planted marker was caught. The target is part of ``make
  signoff`` from commit ``293fbf5`` on.
* ``make macro-input-slew`` for each level read the slew at every SRAM input
  at SS on sign-off's parasitics against the macros' 227 ps (review row
  H-4). It is not part of ``make signoff``. Its results are given in the
  table below.

==================  ===================  ===============================================
Level               Pins over 227 ps     Worst
==================  ===================  ===============================================
``hbu``             3 of 803             ``u_pos0`` ``we_in``, 255.4 ps, one AND3x1
``hbu_eco1``        3 of 803             ``u_pos0`` ``we_in``, 255.8 ps, one AND3x1
``hbu_eco2``        3 of 803             ``u_pos0`` ``we_in``, 255.8 ps, one AND3x1
``hbu_1200``        0 of 803             ``u_topo0`` ``wd_in[22]``, 206.7 ps
``hbu_compact``     0 of 803             ``u_topo1`` ``wd_in[28]``, 192.2 ps
``hbu_compact_lp``  0 of 803             ``u_topo0`` ``wd_in[13]``, 181.6 ps
``hbu_deep``        3 of 1,077           ``u_topo0`` ``wd_in[31]``, 240.7 ps, BUFx6f
==================  ===================  ===============================================

* CI (``.ci/run`` on a clean clone with an empty HOME) is given in the
  README with the commit it ran on.

3  Not run
==========

The drop at the 48 bump offsets was not run for ECO 2: its grid, cells and
power equal release 1.1's, whose offsets run 14 analysed (worst 1.72% on
VDD). Sign-off's DRC of the whole die ran on the windows that it draws. The
SRAM figures rest on typical-only views.
