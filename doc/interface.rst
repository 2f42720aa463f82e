.. =============================================================================
.. interface.rst : ports, link protocol and transfers of the HBU
.. =============================================================================

=============
HBU interface
=============

The hydrogen-bond force unit (HBU) is seen from outside through two flit links
and a few static pins. A 128-bit credit-based link enters on the west edge, and
a link of the same kind leaves on the east edge, so that abutted units form a
row. The
unit takes the position and configuration flits addressed to it from the west
link, passes every other flit east, and sends its own force and status flits
east. This document gives what can be observed at the pins, cycle by cycle,
and the outcome wherever two requests meet on one resource. The flit formats
and the configuration registers are given in *HBU specification*, Sections 5
and 6, and the reset lengths in Section 3 of that document.

In the text below, edge *n* is the *n*-th rising edge of ``clk``. A signal is
sampled at an edge, and a register output that is loaded at edge *n* is seen
on its pin in the cycle that follows edge *n*.


1  Ports
========

The ports of module ``hbu`` are listed in the table below. The budgets count
from the mean clock arrival at the port registers.

=============  ======  =====  =====  =============================================
Port           Dir     Width  Edge   Budget in mode ``func``
=============  ======  =====  =====  =============================================
west_flit      in      128    west   input delay 376 ps
west_valid     in      1      west   input delay 376 ps
west_credit    out     1      west   output delay 376 ps
east_flit      out     128    east   output delay 376 ps
east_valid     out     1      east   output delay 376 ps
east_credit    in      1      east   input delay 376 ps
clk            in      1      south  clock
rst_n          in      1      south  50% of the period
unit_id        in      6      south  50% of the period, static
scan_en        in      1      south  constant in each mode
scan_in        in      16     south  50% of the period
scan_out       out     16     south  50% of the period
=============  ======  =====  =====  =============================================

In mode ``shift`` all budgets are 50% of the period, the link ports included.
The minimum input and output delays are 0. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs drive 4 fF.

The six link ports are registered directly at the pin (port registers), and
only buffers lie between a link pin and its register. ``rst_n`` is synchronous
and active low. ``unit_id`` is a strap that must not change while ``rst_n`` is
high. It is registered once, like ``rst_n``, before the flit decode uses it. ``scan_en`` is 0 in mode ``func`` and 1 in mode ``shift``. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. In the RTL ``scan_out`` is tied low,
and the chains exist only in the netlist.


2  Reset at the ports
=====================

Let edge *a* be the first edge at which ``rst_n`` is sampled low, and edge *r*
the first edge after it at which ``rst_n`` is sampled high. The reset is
registered once inside the unit, which is therefore in reset at edges *a* + 1
to *r* inclusive. The ports then behave as follows.

* A flit on ``west_flit`` is not taken at edges *a* + 1 to *r*, and no credit
  is returned for it.
* A pulse on ``east_credit`` is not counted at edges *a* + 1 to *r*.
* ``west_credit`` and ``east_valid`` are 0 from edge *a* + 1, and they stay 0
  after the reset until Section 3.2 allows them. A flit or credit that the unit
  drives in the cycle after edge *a* is a valid transfer.
* A flit taken or a credit counted at edge *a* is lost with the rest of the
  unit's state.
* From edge *r* + 1 the unit takes every flit offered on ``west_flit`` (subject
  to Section 3.3) and counts every pulse on ``east_credit``.

No port therefore accepts a transfer while the logic behind it is in reset. The
minimum length of the low pulse on ``rst_n`` is given in *HBU specification*,
Section 3.


3  Link protocol
================

3.1  Transfers
--------------

A flit is transferred at every edge at which ``west_valid`` (on the receiving
side) or ``east_valid`` (on the sending side) is 1, and each such edge carries
exactly one flit. A credit is transferred at every edge at which the credit
signal is 1, and each such edge carries one credit. A credit signal that is
high for three cycles returns three credits. The receiver of a link owns an
ingress buffer of 8 entries, and the sender holds one credit for each entry
that it may fill.

3.2  Credits at and after reset
-------------------------------

The receiver issues the credits of a link. After a reset, the unit drives 8
initial credits on ``west_credit`` in 8 consecutive cycles. The first of them
is driven from an edge between *r* + 16 and *r* + 18. The wait is derived in
*HBU specification*, Section 3.3, so that the sender has left reset before the
first credit reaches it. After the initial credits, the unit drives one pulse
for every entry that it frees (Section 3.3). Credits that are owed in the same
cycle are paid one per cycle, in later cycles, and none is lost.

On the east side, the unit's credit counter is 0 after reset. It rises by one
for each pulse counted on ``east_credit`` and falls by one for each flit sent
on ``east_flit``. It saturates at 8, and a pulse that would raise it above 8 is
ignored. The unit drives ``east_valid`` only while the counter is above 0, so
it never sends more flits than it has counted credits. The first flit that the
unit sends after a reset therefore waits for the first credit from its east
neighbour.

A sender that offers a flit without holding a credit breaks the protocol. The
unit still takes such a flit if it holds fewer than 8 entries, and the credit
that it later returns for that flit is a surplus credit (Section 3.3).

3.3  Ingress queues and credit return
-------------------------------------

The west port register decodes each flit that it takes. Position and
configuration flits whose unit field equals ``unit_id`` go to the local write
queue, and every other flit, force and status flits of any unit included, goes
to the pass-through queue. Each queue has 8 entries, and the 8 credits bound
the sum of both. An entry is freed when its flit leaves the pass-through queue
for the east port register, or when its local write has been done. Every freed
entry owes one pulse on ``west_credit``.

After a reset of this unit alone, its west neighbour can hold surplus credits
(*HBU specification*, Section 3.4), and a flit can arrive while the two queues
hold 8 entries together. That flit is dropped, no credit is returned for it,
and an 8-bit overrun counter is incremented. The counter saturates at 255, is
cleared only by reset, and is reported in every status flit (Section 6). When
an entry is freed at the same edge at which a flit arrives to full queues,
whether that flit is taken or dropped is free. Every flit taken on
``west_flit`` is either passed east once, written once, or counted as dropped,
and no flit is ever duplicated.

3.4  Throughput of the link
---------------------------

The credit loop between two abutted units takes 6 to 7 cycles, which the 8
entries cover. The link therefore carries one flit per cycle. At the pins this
means the following. A testbench that sends a flit in the cycle after each
credit that it sees on ``west_credit``, and that returns a credit on
``east_credit`` in the cycle after each flit that it sees on ``east_flit``, can
pass a stream of pass-through flits through the unit at one flit per cycle
without a gap.

3.5  Pass-through latency
-------------------------

Without contention, a pass-through flit sampled on ``west_flit`` at edge *n*
is sampled on ``east_flit`` at edge *n* + *p*, where *p* is at most 4. Without
contention means that the pass-through queue is empty, that no force or status
flit of the unit is waiting for the east port, and that the east credit counter
is above 0. The count *p* equals the number of register stages from the west
port register to the east port register, both included, and it does not depend
on the phase of the unit or on the local write queue.

3.6  East arbitration
---------------------

The east port register is shared by the pass-through queue and the drain, which
sends the unit's own force and status flits. When both have a flit ready and a
credit is held, the source that did not send the last flit is served, and the
two alternate. Which source is served first after a reset is free. When only
one source is ready, it is served. The order of the flits within each source is
kept. The force flits of a step therefore leave in ascending bead order,
followed by its status flit.


4  Local writes
===============

The local write queue applies its flits in the order in which they arrived.
Each local flit takes effect only after every local flit before it. A position
flit writes the bead's word in all three position copies. A configuration flit
writes one topology word, one table word or one register, as the address map
gives, or does nothing when its address is not in the map.

A memory write waits for a cycle in which its memory is not read by the
sequencer. In COMPUTE such a cycle comes at least once per ``INTERVAL``
cycles, and in every other phase the position, topology and table memories
are free in every cycle. A local write that waits never delays a pass-through
flit that is already queued. When 8 local writes are held, however, the sender
holds no credit, and a pass-through flit behind them on the sender's side waits
until a local write completes.


5  Requests that meet
=====================

The table below gives, for every place where two requests can meet on one
address or resource, the outcome or the statement that the order is free.
Phases are those of *HBU specification*, Section 4, and a start command is a
write of 1 into bit 0 of CONTROL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Position, topology or table write in IDLE, CLEAR or DRAIN
     - Written. The next step reads the new word.
   * - Position, topology or table write before the start command, in flit
       order
     - Read by that step.
   * - Position, topology or table write in COMPUTE
     - Written in a free cycle of the memory. Whether a triplet of that step
       reads the old or the new word is free. The forces and counts of the step
       are defined only when no word that the step reads changes during
       COMPUTE. In release 1.1 the write sets the late-write flag of the step
       (Section 6.1).
   * - Two local writes to one address
     - Applied in arrival order. The later one is kept.
   * - Start command in IDLE
     - Begins a step (COMPUTE).
   * - Start command in CLEAR, COMPUTE or DRAIN
     - Held pending. The pending start begins the next step when the unit
       returns to IDLE.
   * - Start command while a start is pending
     - Merged with it. One step follows.
   * - Register write before the start command, in flit order
     - Taken by that step.
   * - Register write after the start command, in flit order
     - Taken by that step or by the next one, and which of the two is free.
   * - Register write during COMPUTE or DRAIN
     - Taken by the first step that enters COMPUTE at a later edge than the
       write, the step of a held start included.
   * - Write of CONTROL with bit 0 equal to 0
     - No effect.
   * - Configuration flit to an address outside the map
     - Ignored. Its entry is freed and its credit returned.
   * - TRIPLET_COUNT above 512, BEAD_COUNT above 256
     - Act as 512 and 256.
   * - TRIPLET_COUNT equal to 0
     - The step issues no triplet and drains at once. COMPUTE lasts two
       cycles (*d* = *a* + 2). The force flits carry zero.
   * - BEAD_COUNT equal to 0
     - The step sends its status flit and no force flit.
   * - Triplet with a bead index at or beyond BEAD_COUNT
     - Accumulated as any other. The drain clears the word and sends no flit
       for it.
   * - Two triplets that add into one word of one accumulator bank, at any
       distance in the list
     - Both are added. The word holds the exact 40-bit sum, and no triplet is
       stalled.
   * - One bead in two roles (donor, hydrogen, acceptor)
     - Added into different banks, and summed by the drain.
   * - Pass-through flit and own flit ready for the east port
     - Round robin (Section 3.6). The order within each source is kept.
   * - Two queue entries freed in one cycle
     - Two credits owed, paid on ``west_credit`` one per cycle.
   * - Pulse on ``east_credit`` while the counter is 8
     - Ignored.
   * - Flit on ``west_flit`` while the two queues hold 8 entries
     - Dropped, no credit, overrun count incremented (Section 3.3).
   * - Flit on ``west_flit`` or pulse on ``east_credit`` during reset
     - Not taken and not counted (Section 2).
   * - Reset during a step
     - The step is abandoned, and no flit of it is sent after the reset has
       begun (Section 2). CLEAR then zeroes the accumulator banks.

A reset clears the configuration registers to 0 and loses the local writes
that were queued. The position, topology and table memories must therefore be
loaded again after a reset, before the next step.


6  Status flit
==============

After the last force flit of a step, the unit sends one status flit of kind 3
with its own ``unit_id`` in the unit field. Its payload fields are listed in
the table below. The counts and the energy sum are those of the step, cleared
when it enters COMPUTE.

===========  =====================================================================
Bits         Field
===========  =====================================================================
[39:0]       energy sum, 40-bit two's complement, wraps
[49:40]      computed count, triplets with outcome computed
[59:50]      skipped count, triplets with the skip flag set
[69:60]      out-of-range count
[79:70]      zero-distance count
[89:80]      beyond-cutoff count
[97:90]      overrun count, dropped flits since reset, saturates at 255
[105:98]     step number, steps completed since reset before this one, wraps
[106]        late-write flag in release 1.1 (Section 6.1), zero in release 1.0
[119:107]    zero
===========  =====================================================================

The five outcome counts add up to the number of triplets that the step issued.
The energy sum is the sum of the 16-bit energies of all triplets of the step,
each sign-extended to 40 bits, and a triplet with an outcome other than
computed adds zero.

6.1  Late-write flag
--------------------

The late-write flag tells software that a step ran into the case that
Section 5 leaves undefined. It is 1 in the status flit of a step when at least
one position, topology or table write was applied to its memory in a cycle of
COMPUTE of that step. Register writes, writes to addresses outside the map and
writes applied in CLEAR, IDLE or DRAIN leave it unchanged. Like the counts, the
flag is cleared when the unit enters COMPUTE, and reset clears it. In release
1.0 bit 106 is always 0, and a write in COMPUTE leaves no trace in the status
flit.

A write is applied at the edge at which its memory stores the word, which ends
the cycle in which the macro's write enable is high. A position write stores
the three position copies at the same edge. The cycles that bound COMPUTE are
given in the table below for a step whose start command is applied at edge *a*
in IDLE, and whose last cycle of COMPUTE ends at edge *d*.

=====================================  ===========  =====================
Write applied at                       Phase        Flag
=====================================  ===========  =====================
edge *a* or earlier                    IDLE         unchanged
edge *a* + 1, first cycle of COMPUTE   COMPUTE      set
edge *a* + 2 to edge *d* - 1           COMPUTE      set
edge *d*, last cycle of COMPUTE        COMPUTE      set
edge *d* + 1, first cycle of DRAIN     DRAIN        unchanged
=====================================  ===========  =====================

These edges can be found at the pins. A local flit sampled on ``west_flit`` at
edge *n* while the local write queue is empty is applied at edge *n* + 3, if it
is a register write or its memory is free. Local flits are applied in arrival
order, at most one per edge, and a memory write waits for a cycle in which its
memory is free. A flit that waits behind another is applied at the edge after
it, under the same condition. CLEAR ends at the edge of its 256th write of
each accumulator bank (edge *c*). CLEAR writes word 0 at edge *r* + 1, so
*c* = *r* + 256. A start held pending begins the step in the
first cycle of IDLE, so a start held in CLEAR makes the cycle that ends at edge
*c* + 2 the first of COMPUTE. Every memory is free in CLEAR, IDLE and DRAIN, and in the first
and the last cycle of COMPUTE. A start flit sampled at edge *n* on an empty
queue is therefore applied at *a* = *n* + 3. A table write whose flit follows at
edge *n* + 1 is applied at edge *n* + 4, in the first cycle of COMPUTE, and
sets the flag, while one whose flit came at edge *n* - 1 is applied at edge
*n* + 2 and does not. In the first cycle of DRAIN, which ends at edge *d* + 1,
the drain reads word 0 of the three accumulator banks. When the east port holds
a credit and no pass-through flit waits, the first force flit of the step is
sampled on ``east_flit`` at edge *d* + 5. With *s* the edge at which the
status flit is sampled on ``east_flit``, DRAIN ends at edge *s* - 1, so a start
held in DRAIN makes the cycle that ends at edge *s* + 1 the first of COMPUTE.
The timing of a step does not depend
on local writes during COMPUTE, because a write waits for its memory and the
sequencer never waits for a write.


7  Testbench figures
====================

The workload run of the testbench sends the 512-triplet list in which every
triplet repeats the previous donor, checks every force and status flit against
the reference model bit for bit, and prints the lines given in the table below.
Each figure is taken at the pins, because the testbench reads no signal inside
the unit. The SRAM enable rule (*HBU specification*, Section 10) is checked at
the macro pins, which the macros' simulation models report to the testbench.

================================  ============================================
Line                              Definition
================================  ============================================
``FIGURE list_cycles N``          edges from the start flit to the first force
                                  flit, 512 triplets
``FIGURE short_list_cycles N``    the same with TRIPLET_COUNT set to 256
``FIGURE interval N``             ``INTERVAL`` of the package that the unit
                                  was built with
``FIGURE pass_cycles N``          *p* of Section 3.5
================================  ============================================

In every run the testbench predicts the late-write flag of each step from the
local flits that it sends and the memory accesses that the macro models report,
by the rules of Section 6.1, and a step whose flag depends on an edge that the
pins do not give fails. In release 1.1 the run ``+test=late_write`` checks the
flag itself: one write of each memory in COMPUTE, each to a word that the step
does not read, writes in the first and the last cycle of COMPUTE and at the
edges just outside them, writes in IDLE, CLEAR and DRAIN, a register write and
writes outside the map in COMPUTE, the flag cleared at the next step, and
resets in COMPUTE followed by a start held in CLEAR.

For ``list_cycles`` and ``short_list_cycles``, *N* is the difference between
the edge at which the start flit is sampled on ``west_flit`` and the edge at
which the first force flit of the step is sampled on ``east_flit``. Before it
sends the start flit, the testbench waits until CLEAR is over (*HBU
specification*, Section 4) and every credit has returned, so that the local
write queue is empty. It returns each east credit in the cycle after its flit
and sends no pass-through traffic during the measurement. ``pass_cycles`` is
measured on a single pass-through flit with the unit in IDLE and the east
credit counter above 0.
