.. =============================================================================
.. 24-own-listing.rst : listing of the own checks' misses, make signoff
.. =============================================================================

==============================================================
Run 24: listing of the own checks' misses, and make signoff
==============================================================

The own checks took any failure of a check that has a row in ``tb/pending``
as that row's listed miss. From commit ``21b4555`` a failure is a listed miss
only when the check ran to its end and failed on exactly the items that its
row names, within the row's figure. This run shows the faulty inputs of that
listing passing before the change and failing after it, and ``make signoff``
of all eight levels with the own checks and their faulty inputs on a clean
checkout of commit ``5b41521``.

1  The listing before the change
================================

On hbu's layout, rebuilt from the sources into an empty build folder (final
DEF SHA-256 ``8e7ee8ca...``, that of release 1.0) and signed off
(``SIGNOFF PASS hbu: 29 passed``), the ``own-checks`` loop of commit
``36973fc`` was run on the SRAM input slew check alone, with three faulty
inputs given as its SS parasitics. Each ended as the listed miss of hbu's
row, with exit 0::

    300 fF at u_pos1.u_macro/wd_in[5]     own checks of hbu: 0 passed, 1 listed misses, 0 failed
    300 fF at u_pos0.u_macro/we_in        own checks of hbu: 0 passed, 1 listed misses, 0 failed
    no SS parasitics                      own checks of hbu: 0 passed, 1 listed misses, 0 failed

The first takes four more SRAM inputs over 227 ps (``wd_in[5]`` of
``u_topo0``, ``u_topo1``, ``u_pos0`` and ``u_pos1``, which share the net, at
1,280.5 to 1,282.9 ps), the second the three ``we_in`` pins to 3,735.8 ps,
and in the third the check stops at its first line (``no
build/own-old-demo/no_spef/SS.spef``) before it reads any pin.

2  The listing now
==================

Every own check ends its report with a ``MISS`` line for each item that
failed and an ``END`` line, written once every item has been judged
(``scripts/own_report.py``, and ``flow/macro_input_slew.tcl`` for the SRAM
input slew check). The row of each kept level names its items and bound::

    hbu/check-macro-input-slew       misses u_pos0.u_macro/we_in, u_pos1.u_macro/we_in, u_pos2.u_macro/we_in at most 255.4 ps: ...
    hbu_eco1/check-macro-input-slew  misses ... at most 255.8 ps: ...
    hbu_eco2/check-macro-input-slew  misses ... at most 255.8 ps: ...

After each check ``scripts/listed_miss.py`` compares the exit status, the
report (removed before the check runs) and the row. On the same layout, and
commit ``21b4555``, the check of hbu gave::

    MISS  u_pos0.u_macro/we_in 255.4 ps
    MISS  u_pos1.u_macro/we_in 255.2 ps
    MISS  u_pos2.u_macro/we_in 255.1 ps
    END  check-macro-input-slew FAIL 3 misses
    hbu/check-macro-input-slew: listed miss: 3 items as the row names, at most 255.4 ps: ...

and the three faulty inputs of Section 1, now the target ``listed-miss-bad``
of every level's faulty inputs, failed::

    hbu/check-macro-input-slew: failed: the check fails on other items than its row names: not in the row: u_topo0.u_macro/wd_in[5], u_topo1.u_macro/wd_in[5], u_pos0.u_macro/wd_in[5], u_pos1.u_macro/wd_in[5];
    hbu/check-macro-input-slew: failed: no report (No such file or directory: build/own/listed_miss_bad/no_spef/macro_input_slew.txt): the check did not run to its end
    hbu/check-macro-input-slew: failed: u_pos0.u_macro/we_in: 3735.8 ps, past the row's bound of at most 255.4 ps

The same three ran once more with the output folder given on the command
line of the calling make as well (as the ECO levels call the own checks),
with the same three lines. ``make listed-miss-cases`` gave 23 of 23 made-up
reports and rows their outcome: the row as ``tb/pending`` gives it is a
listed miss, and a fourth pin, one pin fewer, a figure past the bound or in
another unit, no report, a report without its ``END`` line, of another check
or with an ``END`` count unlike its ``MISS`` lines, an unread line, a listed
check that passes, a row of the old form, two rows and a row without a bound
for a check with figures all fail.

3  make signoff
===============

``make signoff`` on a clean clone of commit ``5b41521``, with ``build``
linked to an empty folder, ran from 00:39 to 03:12 (153 minutes) and ended
with exit 0. It rebuilt every layout from the sources, each to the final
DEF of its release run (SHA-256 prefixes)::

    hbu             8e7ee8ca    release 1.0
    hbu_eco1        f9e3a0c3    release 1.1
    hbu_eco2        a0c0aa09    release 1.6
    hbu_eco3        a81c8dde    run 22, release 1.7
    hbu_1200        9bde32d9    release 1.2
    hbu_compact     87628d28    release 1.3
    hbu_compact_lp  9c48d354    release 1.4
    hbu_deep        1ff37f8b    run 22, release 1.7

and printed, without ``--release``::

    SIGNOFF PASS hbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS hbu_deep: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures that the run table gives for each level (setup and hold slack,
cells, cell area) equal those of the level's earlier rows: setup at
SS +20.1 ps on the four levels of release 1.0's layout, +27.1 ps on the
grade, +19.9, +28.3 and +34.4 ps on the three derivatives; worst hold +6.3 ps
(``hbu``, ``hbu_eco1``), +6.8 ps (``hbu_eco2``, ``hbu_eco3``), +9.5, +7.4,
+2.9 and +9.1 ps; 0 router and 0 DRC violations on each. The drop of the
deep-list derivative, with the feed points of copy 4 of row 3 that its
configuration signs off from commit ``d51df3d``, is 1.047%, the figure that
``make ir-offsets`` gave for that offset in run 23.

The own checks and their faulty inputs printed::

    own checks of hbu: 4 passed, 1 listed misses, 0 failed            faulty inputs: 6 caught, 0 missed
    own checks of hbu_eco1: 4 passed, 1 listed misses, 0 failed       faulty inputs: 6 caught, 0 missed
    own checks of hbu_eco2: 5 passed, 1 listed misses, 0 failed       faulty inputs: 7 caught, 0 missed
    own checks of hbu_eco3: 6 passed, 0 listed misses, 0 failed       faulty inputs: 7 caught, 0 missed
    own checks of hbu_1200: 6 passed, 0 listed misses, 0 failed       faulty inputs: 7 caught, 0 missed
    own checks of hbu_compact: 6 passed, 0 listed misses, 0 failed    faulty inputs: 7 caught, 0 missed
    own checks of hbu_compact_lp: 6 passed, 0 listed misses, 0 failed faulty inputs: 7 caught, 0 missed
    own checks of hbu_deep: 6 passed, 0 listed misses, 0 failed       faulty inputs: 7 caught, 0 missed

and the stages of ECO 2 and ECO 3 stopped on each of their faulty settings
(``faulty ECO 2 settings: 4 caught, 0 missed``, the same for ECO 3). The
listed misses are the SRAM input slew check on the three kept levels, each
on the three ``we_in`` pins of its row (``hbu`` at most 255.4 ps,
``hbu_eco1`` and ``hbu_eco2`` at most 255.8 ps). On these three the faulty
inputs of the listing failed as in Section 2 (``3736.2 ps, past the row's
bound of at most 255.8 ps`` on the two ECO levels). The five levels without
a row are run against the template row of the listing's faulty cases: the
planted load fails on items outside it (``wd_in[5]``, and on ``hbu_eco3``
and ``hbu_deep`` also ``slew-rule-pins``) and the missing parasitics on no
report; the case of the row's pins past its figure is not run there, as the
run prints (``hbu_eco3 has no row in tb/pending: ...``). The pins stage of
ECO 2 runs the SRAM hold check on ECO 1's layout, where it is expected to
fail on the five pins that ``eco/eco2_pins.txt`` lists; make prints that
failure as an error and the stage goes on with the comparison.

4  Continuous integration
=========================

``.ci/run`` on a clean clone of commit ``5b41521`` with an empty HOME passed
40 of 40 steps, ``listed-miss-cases`` among them, in 23 minutes 49 seconds
on three CPUs (12 to 14) beside the first half hour of this run.
On a clean clone of commit ``ab091e9``, which adds this record and the
README's figures, it passed 40 of 40 steps in 7 minutes 5 seconds on the 15
CPUs of the idle machine after this run.

5  Not run
==========

This run is ``make signoff``, not ``make release``: the sign-offs ran
without ``--release``, and the hand-off views, the trial route of two
abutted copies, the mixed rows and the leakage tables were not built again.
The drop at the 48 bump offsets of the deep-list derivative was not run
again. Two earlier starts of this run were not completed: one in a checkout
with no locked files beside it, which printed ``SIGNOFF PASS hbu: 28 passed;
not applicable: lock, ...`` and was stopped so that the run could include
the lock check, and one on commit ``5b41521`` that had printed the same
lines as above for the first six levels when its machine was shut down.
This run is a third start, on another machine, from an empty folder.
