.. =============================================================================
.. 23-release-1.7.rst : release run of hbu 1.7
.. =============================================================================

==========================
Run 23: release run of 1.7
==========================

Release 1.7 was built by ``make release`` on a clean checkout of commit
``8a38f7f``, into an empty build folder, in 206 minutes on 8 cores
(six of the other seven ran the drop at the 48 bump offsets of the
deep-list derivative beside it for its first hour, and later the checks of
run 22's build and CI). The target rebuilt the 1.0 layout and
signed it off, ran ECO 1 on it, ECO 2 on that and ECO 3 on that and signed
the three off, built speed grade 1200, the compact, low-power and deep-list
derivatives from the patched copies and signed them off, each sign-off with
``--release`` and followed by the project's own checks of its final netlist
and their faulty inputs, the SRAM input slew check among them. Before ECO 3's
sign-off it compared the stage's pins with ECO 2's slew check, proved the
ECO's netlist equal to release 1.1's RTL, ran the stage's faulty settings
and the DRC of the change, and after it tabled the touched pins on both
extractions. It built and checked the hand-off views of the three ECOs, of
the grade and of the three derivatives, routed two abutted copies of the
compact derivative's abstract, timed the four mixed rows flat, and gave the
leakage of the seven. Sign-off printed::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults

The eight reports mark the run as a release run, and the record check of
each passed against ``runs/signoff.csv``. ``tb/pending`` holds the three rows
of the project's own for the SRAM input slew of ``hbu``, ``hbu_eco1`` and
``hbu_eco2``; sign-off reads no item of its own under them, and its verdict
on the three levels, with ``--release`` too, is SIGNOFF PASS, while the
project's own check counts them as listed misses. Those three levels are
open on that check. The own checks, the stage's faulty settings, the view
checks, the trial route and the mixed rows printed::

    own checks of hbu: 4 passed, 1 listed misses, 0 failed
    faulty inputs: 5 caught, 0 missed       (1.0)
    own checks of hbu_eco1: 4 passed, 1 listed misses, 0 failed
    faulty inputs: 5 caught, 0 missed       (ECO 1)
    faulty ECO 2 settings: 4 caught, 0 missed
    own checks of hbu_eco2: 5 passed, 1 listed misses, 0 failed
    faulty inputs: 6 caught, 0 missed       (ECO 2)
    faulty ECO 3 settings: 4 caught, 0 missed
    own checks of hbu_eco3: 6 passed, 0 listed misses, 0 failed
    faulty inputs: 6 caught, 0 missed       (ECO 3)
    own checks of hbu_1200: 6 passed, 0 listed misses, 0 failed
    faulty inputs: 6 caught, 0 missed       (grade 1200)
    own checks of hbu_compact: 6 passed, 0 listed misses, 0 failed
    faulty inputs: 6 caught, 0 missed       (compact)
    own checks of hbu_compact_lp: 6 passed, 0 listed misses, 0 failed
    faulty inputs: 6 caught, 0 missed       (low power)
    own checks of hbu_deep: 6 passed, 0 listed misses, 0 failed
    faulty inputs: 6 caught, 0 missed       (deep list)
    view checks: 3 passed, 0 failed
    faulty views: 3 caught, 0 missed
    view checks: 4 passed, 0 failed
    faulty views: 4 caught, 0 missed
    abstract equal to release 1.1's: 59212fb35145cf0f
    faulty abstract caught: tests/cases/views_bad/reference/hbu.lef differs from release 1.1's
    view checks: 4 passed, 0 failed
    faulty views: 4 caught, 0 missed
    abstract equal to release 1.1's: 59212fb35145cf0f
    faulty abstract caught: tests/cases/views_bad/reference/hbu.lef differs from release 1.1's
    view checks: 4 passed, 0 failed
    faulty views: 4 caught, 0 missed
    view checks: 3 passed, 0 failed
    faulty views: 3 caught, 0 missed
    pair route: PASS
    pair route: FAIL
    view checks: 4 passed, 0 failed
    faulty views: 4 caught, 0 missed
    view checks: 4 passed, 0 failed
    faulty views: 4 caught, 0 missed
    abstract equal to release 1.0's: 59212fb35145cf0f
    faulty abstract caught: tests/cases/views_bad/reference/hbu.lef differs from release 1.0's
    mixed rows: PASS, 8 of 8 links pass
    mixed rows: FAIL, 3 of 4 links pass

The view lines follow in the order ECO 1, ECO 2, ECO 3, grade 1200, compact
(with the trial route of two abutted copies, and its faulty case with the
east copy off the pitch, which must fail), low power and deep list; the
second mixed-rows line is the faulty case with 300 fF on an ECO 3 flit
output, which must fail.

The last lines of the log give the final DEFs::

    8e7ee8cad36966b04fdc5f9d9530b9e6dd8a4a022de0212d1f19735e9eee4372  build/hbu/6_final.def
    f9e3a0c324d9da6a770edfd595a4929d5366dfdfe8203ae19824b5567f2d076a  build/eco1/6_final.def
    a0c0aa09a484b8db251b9830df25e6b80528c7d39237fa6d05bbb26950b245aa  build/eco2/6_final.def
    a81c8dde4e68450c65c7b254de46d6993cc0dc1920a5e26499f1eb7a8d6a3666  build/eco3/6_final.def
    9bde32d9329249557fd9162bf17aef96aaf46b9c1a46a008226e7c77c7b0b913  build/g1200/6_final.def
    87628d28be92edce3382a92702d4a6e1fa2fe2077e6484d4860fa5c007af4dc8  build/compact/6_final.def
    9c48d354c09ad5ec54c6af279c5ce12b5718055eef38528d4578f73f1a42d45c  build/compact_lp/6_final.def
    1ff37f8bffb93562fc5b7ee4c0cce6641b9e7575877149e2847b88d81cfcedd3  build/deep/6_final.def

All but the fourth and the last are those of releases 1.0 to 1.6, so the
changed flow script and make rules left them unchanged. ECO 3's DEF and the
deep-list derivative's are those of run 22.

1  ECO 3 and the deep-list derivative
=====================================

The main figures of ``hbu_eco3`` from this run equal those of its recorded
sign-off of run 22: setup +20.1 ps at SS (TT +264.1, FF +320.4), hold
+24.0, +13.2 and +6.8 ps at SS, TT and FF, port skew 10.7 ps, drop 1.27% on
VSS and 0.77% on VDD, 56.17 mW at TT on the workload, wire 296,648 um, 0 DRC
violations, 7 nets rerouted and no cell added, removed, moved or resized
against ECO 2's final DEF. The electrical check read the rule in both modes
(limit 0.227 ns) with no pin over it. The SRAM hold check gave +10.9 ps at
``u_pos2`` ``wd_in[57]``, the accumulate loop +89.2 ps, and the flat link of
two ECO 3 copies +426.4 ps of setup at SS and +81.4 ps of hold at FF. The
table of the touched pins (``make eco3-pin-table``, on this run's parasitics)
equals that of run 22, Section 4. The change DRC found no new marker of a
rule that ECO 2 keeps in the 9 areas of the change, and 25 of the 12 rules
that it breaks there; the planted marker was caught.

The main figures of ``hbu_deep`` equal those of its recorded sign-off of run
22: 45.66 mW at TT on the workload, 11.28 mW of it in the cells, setup
+34.4 ps (TT +234.9, FF +337.5), hold +27.6, +17.5 and +9.1 ps, port skew
14.6 ps, wire 315,271 um, 0 DRC violations. The electrical check read the
rule in both modes with its worst pin at 146.5 ps, the SRAM slew check gave
95.2 ps at ``u_table`` ``wd_in[30]`` with the rule read back as 227 ps, the
SRAM hold check +20.1 ps over 1,038 timed inputs, the accumulate loop
+44.4 ps, and the macro clock pins 25.5 to 26.9 ps at TT from gates 2.3 to
6.1 um away. Its frozen check kept the ports, pins, pin order and outline
of release 1.0, and its abstract equals release 1.0's byte for byte.

2  SRAM input slew of every level
=================================

The SRAM input slew check of each level, on sign-off's SS parasitics of this
run, gave the figures of the table below.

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

3  Leakage and mixed rows
=========================

The leakage of the cells by ``make leakage`` is given in the table below.

====================  ===========  ===========
Level                 TT (uW)      SS (uW)
====================  ===========  ===========
ECO 1                 20.17        214.60
ECO 2                 20.16        214.58
ECO 3                 20.16        214.59
grade 1200            64.17        481.47
compact derivative    20.03        212.48
low-power derivative  18.38        197.43
deep-list derivative  19.01        204.02
====================  ===========  ===========

``make mixed-rows`` timed the link between abutted copies of two levels
flat, one corner a session, from the views of this run. Its table is given
below (slack in ps, west copy first).

::

    Flat link timing at 941 ps, slack in ps
    
    Pair                West        East        Link             Setup SS   Hold SS   Hold TT   Hold FF  Result
    eco3-deep           eco3        deep        flit and valid      362.6     174.5     111.9      77.9  pass
    eco3-deep           eco3        deep        credit              402.6     329.5     214.9     151.0  pass
    eco3-deep           deep        eco3        flit and valid      268.5     161.0     106.6      72.8  pass
    eco3-deep           deep        eco3        credit              418.8     314.2     210.6     152.0  pass
    compact-compact_lp  compact     compact_lp  flit and valid      382.6     135.1      93.9      67.1  pass
    compact-compact_lp  compact     compact_lp  credit              439.3     309.1     199.3     140.4  pass
    compact-compact_lp  compact_lp  compact     flit and valid      479.8     142.3      94.6      65.1  pass
    compact-compact_lp  compact_lp  compact     credit              506.7     256.2     169.1     121.4  pass
    
    compact     build/views-compact
    compact_lp  build/views-compact-lp
    deep        build/views-deep
    eco3        build/views-eco3
    mixed rows: PASS, 8 of 8 links pass

The same targets with a load of 300 fF planted on ``east_flit[0]`` of the
ECO 3 copy failed the link with that copy west and passed the other order,
as the faulty case expects.

4  Drop at the 48 bump offsets of the deep-list derivative
==========================================================

``make ir-offsets IR_LEVEL=hbu_deep`` ran sign-off's drop (``signoff run
--only ir``) at each of the 48 offsets of the chip's bump array on the final
DEF of run 22, which this run rebuilt byte for byte, in 93 minutes with six
runs of one core side by side (commit ``c64e46f``; 6 offsets ran in a first
start with three runs of two cores, which was stopped and restarted with six,
since the analysis runs on one thread). Every offset passes. The table is in
*HBU integration notes*, Section 15.4; its last lines read::

    Worst VDD: copy 4, row 3, 1.047 % (7.33 mV)
    Worst VSS: copy 4, row 2, 1.024 % (7.17 mV)
    Worst overall: copy 4, row 3, 1.047 % (7.33 mV) on VDD

This run signs off the feed points of copy 9 of row 2, the worst offset of
release 1.5's layout, where the new layout reads 0.724% on VDD and 0.800% on
VSS. From commit ``d51df3d`` on, the level's configuration signs off those
of copy 4 of row 3; the ir check with those feed points is the offset's run
above, and the whole sign-off was not run again with them.

5  Not run
==========

The drop at the 48 bump offsets was not run for ECO 3: its grid, cells and
power equal release 1.1's. Sign-off's DRC of the whole die ran on the
windows that it draws. The SRAM figures rest on typical-only views.
The power of the deep-list run (``make deep-power-deep-run``, 56.71 mW)
ran on run 22's build of the same final DEF, not in this run.
