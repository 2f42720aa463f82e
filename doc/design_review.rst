.. =============================================================================
.. design_review.rst : review findings of the HBU plan
.. =============================================================================

=================
HBU design review
=================

The plan of the hydrogen-bond force unit was reviewed before any design work,
against the requirements and by reading alone. Every finding was shown with a
concrete failing case, and the plan was changed to fix it. A second review of
the changed plan found the two cases R2-1 and R2-2. A serious finding would
have broken the function or a target of the unit, and a minor one a figure, a
check or a budget.


1  Findings
===========

The findings, their fixes and the test or run that covers each are listed in
the table below. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The nine macros are 133.76 um wide together, and a 10 um channel at
       every pin edge brings the row to 223.76 um, in a core about 204 um
       wide.
     - serious
     - Mirrored neighbours share a channel, which gives six channels and a row
       of 194 um. Each accumulator keeps the channel at its own pins
       (*HBU specification*, Section 12.2).
     - legal macro placement and the floorplan check in CI
   * - DR-2
     - With a sender counter that resets to 8, a unit reset alone while its
       west neighbour holds no credit and its queues hold 8 flits leaves the
       neighbour without credits for good, and the row west of it stops. Its
       own east counter restarts at 8 while the east neighbour still holds its
       flits, so that buffer can overflow.
     - serious
     - The receiver issues the credits, and the sender's counter resets to 0
       and saturates at 8. Every unit of a row takes the same reset, and the
       losses of a reset of one unit alone are specified (*HBU
       specification*, Section 3.4).
     - ``+test=reset_traffic``
   * - DR-3
     - The reset is registered once inside the unit. A flit offered in the
       first cycle after ``rst_n`` rises meets a west port register still in
       reset, and its credit never returns.
     - serious
     - No sender can offer a flit before the receiver has left reset and sent
       its credits (DR-2).
     - ``+test=first_flit``
   * - DR-4
     - CLEAR inside the synchronous reset writes nothing, because the reset
       holds its address counter. Gate-level simulation from random SRAM
       contents then gives wrong force flits in the first step, and a reset in
       mid-DRAIN leaves old sums in the words not yet cleared.
     - serious
     - CLEAR runs for 256 cycles after the reset ends, and a start command
       waits for it. The minimum reset length no longer depends on the memory
       depth.
     - ``+test=start_early``, gate-level
       simulation from a random start state
   * - DR-5
     - With one shared ingress queue at ``INTERVAL`` = 2, eight local writes in
       COMPUTE ahead of a pass-through flit delay it by about 18 cycles against
       a bound of 4, and the west link runs at half rate.
     - serious
     - Separate pass-through and local write queues of 8 entries each share the
       8 credits.
     - ``+test=local_pass``
   * - DR-6
     - The kit's SRAM models OR each write into the old word. A donor word
       holding 0x0C and written with 0x0A reads back 0x0E, so accumulation,
       clear and reload fail in every simulation that uses them.
     - serious
     - The project's own models of the three macros write plainly, and every
       simulation uses them as the macros' models.
     - ``+test=workload``, ``+test=reload``
   * - DR-7
     - The throughput figure ran from the accepted start command to the last
       accumulator write, two events inside the unit that the testbench may
       not read.
     - minor
     - Every figure is taken at the pins, and ``list_cycles`` ends at the
       first force flit on ``east_flit``.
     - ``FIGURE`` lines of ``+test=workload``, sign-off goals
   * - DR-8
     - A bound of 550 intervals accepts a list of 1,100 cycles where fewer are
       required, and a list that stalls for 16 cycles still passes.
     - minor
     - The bound is 549.5 intervals, and a second goal holds the difference
       between the 512-triplet and 256-triplet lists to 256 intervals.
     - sign-off goals on ``+test=workload``
   * - DR-9
     - The SRAM macros have a typical view only and take a 10% derate, not 5%,
       so read data arrives at 240 ps.
     - minor
     - The constraints derate the macros by 10%, and every SRAM path is
       budgeted at 240 ps. The accumulate loop keeps about 500 ps for the add,
       which parallel-prefix adders meet.
     - ``signoff run --early`` in CI, sign-off timing
   * - DR-10
     - A 1.5:1 core with any margin gives a die of another ratio (208 x 140 um
       is 1.486:1), and 136 um is not a whole number of 0.27 um rows.
     - minor
     - The die is exactly 1.5:1, and the core lies inside it on the row and
       site grid.
     - floorplan check in CI
   * - DR-11
     - The plan had the project measure clock skew and insertion delay,
       which sign-off already reports for a flat block and for which no
       target is set.
     - minor
     - Dropped from the plan.
     - sign-off timing
   * - R2-1
     - A receiver that leaves reset before its sender sends its initial
       credits while the sender's counter is still held at 0. They are lost,
       and the link never starts.
     - serious
     - The reset releases of two neighbours differ by at most 8 cycles. The
       receiver waits 16 cycles after its own reset before its 8 initial
       credits, and the minimum reset length is 16 cycles.
     - ``+test=reset_sweep``
   * - R2-2
     - After a reset of one unit alone, its west neighbour keeps the credits
       it held and gains 8 initial credits on top, so it can send more flits
       than the ingress has free entries.
     - serious
     - The ingress drops a flit that arrives while 8 entries are held, returns
       no credit for it and counts it in the status flit. The loss is
       specified (*HBU specification*, Section 3.4).
     - ``+test=surplus``

``+test=reset_sweep`` also applies resets of minimum length at every cycle
offset of a transfer, alone and together. The other cases where requests meet
(*HBU interface*, Section 5) are covered by ``+test=edge`` (triplet outcomes,
saturation, and repeated beads at every distance and across roles) and ``+test=arbitration`` (the east port shared by pass-through
and drain).


2  Findings after RTL freeze
============================

Sign-off's mutant check and an analysis of the arithmetic found the cases
given in the table below. The design was not changed for any of them.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V-1
     - The table macro's chip enable held at 1 (mutant 92 of the control
       draw) only adds reads whose data nothing uses, and every port stays
       as it was.
     - minor
     - The specification now states which accesses each macro owes
       (*HBU specification*, Section 10), and the testbench holds every macro
       to them at its pins in every run.
     - every bench run, SRAM enable rule
   * - V-2
     - The enable of the ingress flit gate of the low-power and deep-list
       derivatives held at 1 (mutants 110 and 111) makes its register load in
       cycles in which no reader samples it.
     - minor
     - No test at the ports or the macro pins can see it, because that
       register reaches the decode only together with the registered valid,
       so no port or macro pin changes and only clock power rises. At the
       other clock gates an enable stuck at 1 is a functional fault (with the
       configuration register gate's enable at 1, a position write can load
       ``TRIPLET_COUNT``), which stays in the mutant and test fault lists.
       The gate is the kit's cell, whose model the simulations take from the
       kit.
     - none
   * - V-3
     - With 16-bit displacements no input reaches the saturation bounds of
       y, t, p, q, u, c, c2, c3, c4, c u, v, W1, W2, g1 and g2, so a mutant
       in that logic can survive every test.
     - minor
     - The formats stay as specified. The largest value that reaches each
       bound is listed in *HBU specification*, Section 7.2.
     - ``model/saturation_bounds.py``


3  Release 1.1
==============

The change of release 1.1 was reviewed as the plan was, by working cases
through it. The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E-1
     - A position, topology or table write applied in COMPUTE leaves the
       forces of the step undefined (*HBU interface*, Section 5), and in
       release 1.0 nothing at the pins tells software that it happened.
     - minor
     - The late-write flag in bit 106 of the status flit, set by such a write
       and cleared when the unit enters COMPUTE (*HBU interface*, Section
       6.1). The first and last cycles of COMPUTE are given edge by edge.
     - ``+test=late_write``, and the flag predicted in every other run
   * - E-2
     - With the flag's multiplexer put behind the NOR2 that fed bit 106 of
       the flit register, the force sum path to that bit misses setup at SS
       by 6 ps in the ECO's own timing.
     - minor
     - The sum is taken through a pair of spare inverters ahead of the long
       wire (*HBU specification*, Section 17.2).
     - sign-off timing of ``hbu_eco1``
   * - E-3
     - A spare gate on the position write enable, whose AND3 already drives
       the three position copies, sees a slew of 436 ps in sign-off at SS,
       over the limit of 320 ps.
     - minor
     - The enable is formed again beside the AND3 from its inputs, with a
       spare NAND2 and NOR2 (*HBU specification*, Section 17.2).
     - sign-off electrical checks of ``hbu_eco1``
   * - E-4
     - Four faults of the flag logic change nothing at the pins, so no test can
       see them: the flag set in IDLE, or in CLEAR, reset that does not clear
       it, and a position write counted before its memory is free. Entering
       COMPUTE always clears the flag, and a write that waits in COMPUTE is
       still applied in COMPUTE.
     - minor
     - None needed. A mutant of that kind that the mutant check cannot prove
       equivalent would stay a survivor. The mutant check of release 1.1 drew
       none in the new logic.
     - none
   * - E-5
     - The flag flop is a spare flop without scan, so a stuck-at fault in it
       is not tested by the scan chains.
     - minor
     - Stitching it into a chain would cut a routed chain and change the
       released shift order. Its value is seen in every status flit, and the
       scan check names it.
     - scan check of the ECO's netlist

4  Speed grade 1200
===================

The review of the grade found the two faults of rows G-1 and G-2. Rows G-3
to G-6 were found by the project in the plan of the grade and in the first
runs of the released flow at 833 ps (``runs/12-grade-1200.rst``). The
findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - With 333 ps outside on each side of a link, each copy may use
       833 - 333 - 28 = 472 ps inside, so two abutted copies at their limits
       need 972 ps for the path between them, while both pass their own
       sign-off.
     - serious
     - Link budgets of 403 ps in and 403 ps out, which add up to at least the
       period less the setup uncertainty (Section 18.1 of the specification).
     - port budgets in sign-off, and the flat timing of two abutted copies
       (*HBU integration notes*, Section 10)
   * - G-2
     - The accumulate loop has +89.2 ps at 941 ps with 240 ps of read data,
       which leaves a miss of about 19 ps at 833 ps with the released cells.
     - serious
     - The loop is synthesized and repaired at 833 ps, with SLVT open to the
       repair, and its flops are those of release 1.0. The faster ``sum``
       flops that the review proposed were not needed (Section 18.2 of the
       specification). The loop was not timed with the released netlist at
       833 ps.
     - the accumulate loop check on the grade's final netlist (+70.6 ps)
   * - G-3
     - In release 1.0 the position-copy write data has +6.3 ps of hold at
       FF, so a top that loses 4 to 6 ps in flat timing keeps at most
       2.3 ps.
     - serious
     - Each SRAM input under +20 ps after routing gets delay cells in front
       of it alone (Section 18.2 of the specification), with no global hold
       margin.
     - the hold margin check at the SRAM pins on the grade's final netlist
   * - G-4
     - SLVT on every cone that fails at 833 ps could pass the cap of 25% of
       cells.
     - minor
     - Synthesis maps to LVT and RVT, and repair swaps failing cones alone,
       after the full adder is barred; the slack histogram of each stage
       shows how few endpoints stay within 30 ps.
     - the Vt share check, and the slack histograms in the grade's run
       record
   * - G-5
     - In the released flow at 833 ps the deepest carry-save rows are
       ripples of four to six ``FAx1`` cells, and the force pipeline misses
       by 53 ps after routing with 11% SLVT.
     - serious
     - ``FAx1`` is barred in synthesis and repair for the grade.
     - sign-off timing of ``hbu_1200``
   * - G-6
     - With three threshold voltages every round of the routed repair is
       undone, because its trial fill finds no fillers, so hold stays as the
       global route left it (+3.8 ps at FF in the flow's timing).
     - minor
     - The route stage repairs hold once more, and pads the SRAM inputs,
       with plain incremental routing.
     - sign-off hold slack at FF, and the hold margin check at the SRAM pins

5  Compact derivative
=====================

The review of the derivative found the faults of rows DR-14 to DR-16. Rows
C-1 to C-3 were found by the project in the plan of the derivative and in its
runs (``runs/14-compact.rst``). The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-14
     - Five bump columns at 43.2 um need 188.8 um of the 190.944 um die, so
       the bump array of a row shifts by 18.144 um from copy to copy, and
       only a copy whose offset falls in a window of 2.1 um sees five whole
       columns. With copy 0 centred, copy 7 has no whole column over
       ``u_acc1`` and ``u_acc2``, so a drop signed off on the centred pattern
       rests on a supply that the row does not have.
     - serious
     - The drop is analysed at every offset that the copies of the 4 x 12
       array see, and the worst offset is signed off (*HBU integration
       notes*, Section 11.3). The same offsets are run once on release 1.1.
     - sign-off's drop at all 48 offsets (worst 1.90% at copy 8 of row 3),
       and that offset in the sign-off configuration ``hbu_compact``;
       release 1.1 at the same offsets (worst 1.72%)
   * - DR-15
     - Release 1.0's placement fills the core of 442 pitches at 65.7%, and
       443 pitches exceed the die area, while the floorplan check of ``hbu``
       holds 53% within 0.5 points and that of the grade holds at most 65%.
       Either form fails the derivative.
     - serious
     - The derivative's check holds a floor of 65% at placement, and the die
       area goal of the limits as a cap (Section 19.2 of the specification).
     - the floorplan check on the derivative's placement (65.62%), and the
       die area goal in sign-off
   * - DR-16
     - With the pin band of ``hbu`` (45% of the die height) ``east_flit[92]``
       to ``[127]`` face ``u_acc2`` or its keep-out, and their registers sit
       13.5 um away at least.
     - minor
     - The link pins end at 30% of the die height, at 34.956 um, below every
       keep-out (Section 19.4 of the specification).
     - the link band line of the floorplan check
   * - C-1
     - The macro row of ``hbu`` with a channel of 10 um at each pin edge
       needs 194.4 um, and the core is 188.784 um wide. Sharing a channel
       between ``u_acc1`` and ``u_acc2`` puts two accumulate loops and 534
       macro pins into one channel of about 10.75 um.
     - serious
     - The topology banks are stacked at the west edge and share the channel
       of ``u_pos0``, so that every accumulator keeps a channel of its own
       of 12.5 um (Section 19.3 of the specification). The shared channel was
       not run.
     - global route of the derivative (no overflow, tightest area 92% at the
       south-west corner of ``u_acc1``), and the accumulate loop check
       (+78.0 ps)
   * - C-2
     - On the denser layout the SRAM inputs could lose the hold slack of
       release 1.0 (+6.3 ps at FF on the position write data).
     - minor
     - Each SRAM input under +20 ps after routing gets delay cells in front
       of it alone, as in the grade.
     - the hold margin check at the SRAM pins on the derivative's final
       netlist (+18.3 ps)
   * - C-3
     - Copies of the derivative abut on a new width, and their south pins
       must lie on the chip's tracks, as run 6 found for release 1.0.
     - minor
     - The die is 442 abutment pitches wide, and the trial route of two
       abutted copies is a scripted step with a faulty case.
     - ``make compact-pair-route`` (130 of 130 link nets pin on pin, no
       router violation)

6  Low-power compact derivative
===============================

The review of the plan of the low-power derivative found the two faults of
rows DR-17 and DR-18, and corrected the goal of the standard cells (row
DR-19). Rows P-1 to P-4 were found by the project in the power runs of the
derivative's attempts (``runs/16-compact-lp.rst``). The findings are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-17
     - Gated by the chip enable alone, a macro that a test never accesses
       (``u_topo1`` in the runs ``first_flit``, ``reload``, ``surplus`` and
       ``reset_sweep``) sees no clock edge, its model never reports to the
       testbench's SRAM enable rule, and the run fails on the RTL and on
       every netlist.
     - serious
     - The gate's enable is the chip enable or the internal reset, as for
       every gate, so each macro is clocked through the reset with its chip
       enable low; its test enable is ``scan_en`` (Section 20.2 of the
       specification).
     - every bench run of the testbench of release 1.1 on the derivative's
       RTL and on its synthesized and final netlists in sign-off, the four
       runs above among them (named in the run record)
   * - DR-18
     - An ``ICGx1`` cannot drive a macro clock pin (0.025 pF, about 28 fF
       with its wire): about 203 ps of rise at TT and 329 ps at SS, against
       sign-off's clock slew bar of 60 ps at TT, and 165 ps of delay at SS
       on the launch side of the accumulate loop and the capture side of the
       macro input hold.
     - serious
     - Each macro's gate is an ``ICGx8DC``, which drives the pin alone
       (about 34 ps of rise at TT and 55 ps at SS at 28 fF), placed in the
       channel at the macro's clock pin.
     - sign-off's slew and timing checks, the table of macro clock pin slews
       at TT and SS in the run record, the loop check and the hold check at
       the SRAM pins on the final netlist
   * - DR-19
     - The plan asked 1.2 mW (10.5 mW) of the cells, while its named
       candidates, the hold buffers (0.15 mW) and the banks whose gate is
       always open (0.07 mW), are small.
     - minor
     - The goal is 11.0 mW, 0.7 mW below ``hbu_compact``, and the plan names
       the tree above the gates and the repair buffers first.
     - the locked goal ``cell_power_mw`` in sign-off, and the power by
       group and by unit of each attempt in the run record
   * - P-1
     - The first attempt with the gated macros and the clock tree settings
       of ``hbu_compact`` (60 ps slew, 25 ps skew) got a tree of 952 buffers
       at 2.65 mW, against 585 in ``hbu_compact``: the tree builder padded
       the gated branches with delay to meet the skew limit. Whether it did
       changed with small changes of the netlist and the settings.
     - serious
     - The derivative's tree aims at 80 ps of slew at SS and allows 35 ps of
       skew (Section 20.4 of the specification); on the same placement the
       tree then came out at 512 buffers, and at 35, 45 and 60 ps alike.
     - the clock power of attempts 4 to 6 (2.11, 2.19, 1.80 mW), sign-off's
       port skew and clock slew checks
   * - P-2
     - The ingress control bank's gate, open in every cycle, clocked the
       west flit register (128 flops) in every cycle: 0.31 mW for the bank.
     - minor
     - The flit register has a gate of its own, enabled by ``west_valid``
       (Section 20.3); its enable comes from the pin within the link budget.
     - the power by gate in the run record (attempt 6: 0.05 mW for the
       control bank, 0.13 mW for the flit register at 42% enable), and
       sign-off's setup check at the gate
   * - P-3
     - With every bank on a gate of its own, 258 gates were sinks of the
       tree above the gates, which toggles in every cycle, while 140 of them
       loaded with one stage's valid bit alone.
     - serious
     - Banks of the force pipeline that load with one stage share that
       stage's gate (Section 20.3): 146 gates.
     - the power by class of attempt 6 (tree above the gates 0.46 mW, gates
       0.20 mW) and sign-off's clock gating check on every register bank
   * - P-4
     - The shared gates and the 35 ps skew limit add hold buffers (5,046
       against 3,388 in ``hbu_compact``, 0.31 mW against 0.21 mW).
     - minor
     - Accepted: the tree saves more than the hold buffers cost.
     - the power by class in the run record, and sign-off's hold at SS, TT
       and FF


7  Deep-list derivative
=======================

The review of the plan of the deep-list derivative found the serious fault
of row DR-20 and the three minor ones of rows DR-21 to DR-23. Row D-1 is the
plan's own requirement on parity errors, and rows D-2 to D-4 were found by
the project while building and testing the derivative (``runs/18-deep.rst``).
The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-20
     - With the count taking bits [11:0] at all times, the workload run of
       release 1.1 (count 513 to 1,023), the case ``edge`` (count 1,000) and
       the scrambled loads (random bits [63:10]) issue triplets from banks
       never written, the status counts no longer add up, the SRAM enable
       rule fails and the power run no longer compares with
       ``hbu_compact_lp``. Noise flits land in 0x1000 to 0x17FF about 3% of
       the time.
     - serious
     - ``LIST_DEEP`` (0x0406, bit 0, reset 0) turns on the 12-bit count, the
       range 0x1000 to 0x17FF and ``PARITY_INJECT``; while it is clear the
       unit decodes as release 1.1 (Section 21.2 of the specification).
     - the eleven runs of release 1.1, with their locked cases and expected
       values, on the derivative's RTL and on its synthesized and final
       netlists in sign-off, none exempt; the noise of the new run stays off
       0x0405, 0x0406, 0x1000 to 0x17FF and the map of release 1.1
   * - DR-21
     - At release 1.1's overhead a 2,048-triplet list takes 4,147 cycles
       against 4,171, so a stall of three cycles at each of the seven bank
       switches would pass.
     - minor
     - The new run also measures the 256-triplet prefix of the same list,
       and a goal holds the difference to 1,792 intervals.
     - the goal ``deep_sustained_ratio`` in sign-off (1.000), and the new run,
       which fails on a stall of one cycle at each bank switch
   * - DR-22
     - The utilization in release 1.0's outline was taken over the die.
     - minor
     - Over the core it is 61.9% when placed (cells, scan swap and macros),
       and the floorplan check of the derivative holds at most 66%.
     - the floorplan check (``make deep-check-floorplan``) and its faulty
       case ``tests/cases/floorplan_deep_bad``
   * - DR-23
     - The power goals of the derivative were not stated: fifteen macros add
       5.9 mW of fixed allowance and the six more banks' view leakage 0.8 mW.
     - minor
     - The goals are at most 46.0 mW for the unit and 11.5 mW for the
       standard cells on the workload run, in the locked limits.
     - the goals ``power_mw`` and ``cell_power_mw`` in sign-off, and the power
       by group in the run record
   * - D-1
     - A single and a double adjacent parity error must be detected on the
       first and the last triplet of a bank, the triplet add nothing and
       count as skipped, the flag be set for that step alone, and
       ``PARITY_INJECT`` clear after one write and on reset.
     - requirement
     - Parity of the even and of the odd word bits, each in its own bit.
     - the new run (errors planted with 01, 10 and 11 on triplets 0, 255,
       511, 1,024, 1,535, 1,792 and 2,047, a step after the repair, a reset
       with an injection pending), and sign-off's mutants on the new logic
   * - D-2
     - The testbench of release 1.1 knows nine SRAM instances. On the
       derivative's RTL all eleven runs fail, each on one bookkeeping error
       ("6 unknown instances"), with every flit correct, since ``u_topo2``
       to ``u_topo7`` are clocked through the reset and report to its SRAM
       enable rule.
     - serious
     - ``eco/0012`` gives the rule fifteen memories and owes each step's
       reads to the bank of each triplet. The stimulus, cases and expected
       values of the eleven runs are unchanged.
     - the eleven runs on the patched testbench, on RTL and both netlists
   * - D-3
     - The noise flits of release 1.1's runs draw addresses from 0x0405 to
       0xFFFF with random data. About one such flit in 129,000 would write
       0x0406 with bit 0 set and turn on the deep decode in an old run. The
       fixed seeds of the eleven runs do not reach it in either simulator.
     - minor
     - None: the testbench of release 1.1 and its cases are locked. A run
       that did so would fail, not pass wrongly.
     - listed in the README as a known weakness
   * - D-4
     - The frozen check reads its start layout with the level's macro
       views; release 1.0's final DEF names ``fakeram7_256x32``, which the
       derivative's views do not hold, and the check stopped on it.
     - minor
     - The start is release 1.0's final DEF without its two topology banks
       (``scripts/frozen_start.py``); die, rows, pins and all other cells
       are release 1.0's, and ports, pins, pin order and outline are held.
     - sign-off's frozen check, ``make deep-check-pins`` (pin script output
       equal to that of ``hbu``) and the view check of the abstract's pins
       against release 1.0's abstract

8  ECO 2
========

The review of the plan of ECO 2 found the three serious faults of rows DR-24
to DR-26. Rows H-1 to H-4 were found by the project in the attempts and
checks of the ECO (``runs/20-eco2.rst``, ``runs/21-release-1.6.rst``). The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-24
     - The net of ``write_data[38]`` drives ``wd_in[38]`` of all three
       position copies and a hold buffer. Moving ``u_pos2`` ``wd_in[38]``
       alone behind a spare pair makes the wire to the other copies about
       6 ps faster, so ``u_pos0`` ``wd_in[38]`` goes from +12.3 to about
       +6 ps.
     - serious
     - Each failing bit is fixed at its net. Every position copy pin of the
       bit on the driver's net moves behind the delay together, and every
       pin left on the driver's net and on the new one is timed again.
     - the ECO stage's table of every touched pin (``eco2_paths.txt``), and
       the SRAM hold check on sign-off's extraction of the ECO's layout over
       all 770 timed inputs
   * - DR-25
     - On the flow's extraction the five pins read +7.6 to +10.7 ps, so a
       fix chosen by the flow's figures fixes two of the five. Sign-off reads
       from 5.7 ps less to 3.3 ps more across all 770 inputs.
     - serious
     - The pins come from the SRAM hold check on sign-off's extraction of
       release 1.1 (``eco/eco2_pins.txt``, compared again in every sign-off
       run of the level), every touched path keeps +15.7 ps on the flow's
       extraction (the bar and the largest gap), and each attempt is judged
       on sign-off's extraction of its own layout.
     - ``make eco2-pins-check``, the stage's own bar, ``make eco2-sram-hold``
       for each attempt, and the SRAM hold check of the level in the release
       run
   * - DR-26
     - An OAI21 with a tied-low input has its output stuck at 1, and the
       groups hold a tie-low cell and no tie-high. As a delay stage it would
       hold a write data bit of a position copy constant.
     - serious
     - OAI21 is not a delay form. The stage knows INVx2, NAND2 with both
       inputs joined, NOR2 and AOI21 with the other inputs tied low, and AO22
       as a buffer, and it refuses a form that inverts.
     - the stage's list of forms, sign-off's equivalence check (macro inputs)
       and structure check (constant outputs) on the final netlist
   * - H-1
     - The nets of bits 36, 38 and 62 also feed the table's ``wd_in`` through
       a hold buffer. With the position pins moved and the hold buffer left
       on the driver's net, the driver lost about 30 fF of load, and the
       table's pins fell from +30.4 to +36.5 ps to +13.1 to +16.2 ps on
       sign-off's extraction (attempt 2), under the stage's flow bar of
       +15.7 ps on two of them.
     - serious
     - On those three nets the table's hold buffer moves behind the delay as
       well, so the driver's net holds only the stage's input. The table's
       pins then read +58.9 to +65.2 ps. On bit 44 one position pin moves and
       the two hold buffers left on the net lose less than 3 ps.
     - the stage's table and flow bar, and the SRAM hold check on sign-off's
       extraction
   * - H-2
     - The macros' Liberty gives their 227 ps input slew limit as
       ``default_max_transition``, which the timer does not apply to their
       input pins, so the flow's limit report stayed empty while an AO22
       driving three position copies gave 232 ps at SS (attempt 1).
     - minor
     - The stage checks every moved SRAM pin against 227 ps at SS itself,
       and stops above it. INVx2 pairs drive the three-copy nets.
     - the stage's slew check, and sign-off's electrical check
   * - H-3
     - Sign-off's deck runs on 66 of the die's 330 windows, drawn at random.
       On ECO 2's layout they hold 2 of the 7 used cells and 52 of the
       562 um of rerouted signal wire, and two more draws (``--seed`` 1 and
       2) would have raised that to 6 cells and 129 um.
     - minor
     - ``make eco2-change-drc`` runs the kit's deck of the flow on 9 um
       areas around every rerouted net and used cell, clipped from release
       1.1's and ECO 2's GDS, and fails on any marker of a rule that release
       1.1 keeps in those areas. Markers of the 13 rules that release 1.1's
       own wires already break there are listed.
     - ``make eco2-change-drc`` and its faulty report
       (``tests/cases/change_drc_bad``), in the sign-off of the level
   * - H-4
     - The macros' Liberty states 227 ps as ``default_max_transition``, and
       its tables end there. The timer applies that default to output pins
       alone, and sign-off's electrical check passed, while the write enable
       of the three position copies, one AND3x1, reaches them with 255.8 ps
       at SS on sign-off's extraction in release 1.1 and ECO 2 (release 1.0
       alike). ECO 2 did not touch that net.
     - minor
     - None in release 1.6: the macros' views are typical-only stand-ins
       whose setup and hold do not depend on slew. Closed in release 1.7 by
       ECO 3 and the deep-list relayout (Section 9).
     - ``make macro-input-slew`` for each level (not part of ``make
       signoff`` in release 1.6), listed in the README and in the run record
       of release 1.6; from release 1.7 the own check
       ``check-macro-input-slew`` of every level

9  SRAM input slew: ECO 3 and the deep-list relayout
====================================================

The review of the plan of release 1.7 found the serious fault of row DR-27.
Row H-4 of Section 8 is closed by this release. Rows H-5 to H-7 were found
by the project in the attempts and checks of release 1.7
(``runs/22-eco3.rst``). The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-27
     - The rule was planned as ``set_max_transition 0.227 [current_design]``,
       in constraints whose unit is the picosecond (the period is 941), so
       it holds every pin to 0.227 ps: on release 1.0's layout 193,799 pins
       fail it, sign-off's electrical check could never pass on ``hbu_eco3``
       or ``hbu_deep``, and the deep-list flow's repair would buffer every
       net. Sign-off's early constraint check rejects only limits looser than
       the specification's, so CI would not see it.
     - serious
     - The rule is 227, in the constraints' unit, in
       ``constraints/hbu_slew.sdc``. The SRAM input slew check reads the rule
       back from the timer on the levels under it and fails under 1 ps; its
       faulty case is the rule written as 0.227
       (``tests/cases/slew_rule_bad``), which reads back as 0.227 ps with
       193,819 pins of ECO 2's layout over it.
     - sign-off's electrical check on ``hbu_eco3`` and ``hbu_deep`` (limit
       read as 0.227 ns), and ``check-macro-input-slew`` with its faulty case,
       in ``make signoff`` on every level
   * - H-5
     - The check that the rule would be applied to the kept levels as well
       was judged: on release 1.0's placement 99 pins are over 227 ps, so a
       rule in ``constraints/hbu_func.sdc`` or ``constraints/hbu_common.tcl``
       would make the flows of ``hbu``, ``hbu_1200``, ``hbu_compact`` and
       ``hbu_compact_lp`` repair them and change every kept layout.
     - minor
     - The rule stands in a file of its own, named by ``SDC_RULES`` for the
       deep-list flow and by the configurations of ``hbu_eco3`` and
       ``hbu_deep`` alone. The layout stages hash it in their stamps when a
       level names it; synthesis does not read it.
     - the release run's final DEF checksums of the kept levels, equal to
       those of their releases
   * - H-6
     - The flow's query guard, which stops a stage on a constraint query
       that finds nothing, stopped the deep-list placement on the rule: the
       timer's ``current_design`` asks ``get_clocks -quiet`` with the design's
       name and finds nothing.
     - minor
     - The guard lets a query with ``-quiet`` find nothing; every other query
       still stops the stage. The kept levels' constraints use no ``-quiet``,
       and their layouts rebuilt with the changed script are unchanged.
     - the release run's final DEF checksums of the kept levels
   * - H-7
     - The deep-list layout under the rule took another course through the
       flow's repair: the placement repair found 19 slew violations in place
       of 6 and 714 setup endpoints in place of 4,121, and the final layout
       has 54,967 cells in place of 53,243. Cell power rose from 11.12 to
       11.28 mW at TT on the workload, against the limit of 11.5 mW.
     - minor
     - Taken as it is: every limit of the level holds, with 0.22 mW left on
       the cells and 0.34 mW on the total. The rise is listed in the README
       and the run record.
     - sign-off's goals on the workload in the release run
