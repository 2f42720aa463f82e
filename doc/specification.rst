.. =============================================================================
.. specification.rst : datasheet and plan of the HBU
.. =============================================================================

=================
HBU specification
=================


1  Design
=========

The hydrogen-bond force unit (HBU) computes the three-body hydrogen-bond forces
of one home box of a coarse-grained protein-folding molecular-dynamics
accelerator. A home box holds up to 256 beads and up to 512 triplets of donor,
hydrogen and acceptor. For each triplet the unit forms the two displacements,
the angle term and the radial term, and adds a force on each of the three
beads. At the end of a time step it returns one 128-bit force flit per bead and
one status flit.

The chip carries 48 units in four rows of 12. Each unit is one flat ASAP7 macro
(level and top module ``hbu``) of about 50,000 placed cells and nine SRAM
macros. The copies of a row abut west to east, and the west link of each unit
meets the east link of its neighbour pin for pin.

Data flows west to east. Flits enter on the west link. Position and
configuration flits addressed to the unit are written into its memories, and
every other flit passes east. In a step, the sequencer reads each triplet,
gathers the three bead positions from three position copies and forms the
displacements. The force pipeline computes the three forces, which three
accumulator banks add up per bead. The drain then sums the three banks per
bead and sends the force flits east on the link that carries the pass-through
traffic.

The unit is divided into the modules given in the table below. The cell counts
are estimates at ``INTERVAL`` = 2.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Module
     - Function
     - Cells
   * - ``hbu_link_in``
     - west port register, decode, pass-through and local write queues,
       credit return
     - 4,500 with ``hbu_link_out``
   * - ``hbu_link_out``
     - east arbiter, east credit counter, east port register
     -
   * - ``hbu_sequencer``
     - topology banks, triplet issue, position copies, gather, minimum image,
       range check
     - 3,500
   * - ``hbu_force``
     - squared distances, dot product, reciprocal square root, angle term,
       radial table, gradients
     - 30,000
   * - ``hbu_accumulator``
     - one role bank with its read-modify-write loop and forwarding, three
       instances
     - 5,000 for three
   * - ``hbu_drain``
     - three-bank sum, force and status flits
     - 2,500
   * - ``hbu_control``
     - phase control and configuration registers
     - 4,500
   * - ``hbu_sram_256x32``, ``hbu_sram_256x64``, ``hbu_sram_256x128``,
       ``hbu_clock_gate``
     - wrappers of the SRAM macros and of the clock gate cell
     -

The ports, the link protocol and every transfer seen at the pins are specified
in *HBU interface*.


2  Clocks and modes
===================

The unit has one clock, ``clk``, and it is the only functional clock, because
configuration arrives in band on the link. The two modes are given in the
table below.

=======================  ==========================  ==========================
Item                     ``func``                    ``shift``
=======================  ==========================  ==========================
clock period             941 ps (1.0625 GHz)         10 ns (100 MHz)
``scan_en``              0, by case analysis         1, by case analysis
setup uncertainty        28 ps                       28 ps
hold uncertainty         8 ps                        8 ps
derate, cells and nets   5% early and late           5% early and late
derate, SRAM macros      10% early and late          10% early and late
=======================  ==========================  ==========================

Scan capture uses the functional clock with ``scan_en`` at 0 and is timed in
mode ``func``. The SRAM macros have a typical view only, which is why they take
the larger derate. Timing is analysed at three corners: SS (0.63 V, 100 C),
TT and FF. Setup is closed at SS, and hold is met at SS, TT and FF.

Every register bank has a clock gate (the ``ICGx1_ASAP7_75t_R`` cell behind
``hbu_clock_gate``), whose test enable is ``scan_en``. While the internal reset
is asserted, every gate enable is forced true, because a synchronous reset acts
only on a running clock.

The link ports have an input or output delay of 376 ps (*HBU interface*,
Section 1). An input path from a west link pin to its port register therefore
has 941 - 376 - 28 = 537 ps for buffers and setup, and an output path has the
same for the clock-to-output delay of the port register and its buffers. These
paths hold only buffers, and the budget is ample. Every other port has 50% of
the period.


3  Reset
========

3.1  Reset register and clock gates
-----------------------------------

``rst_n`` is synchronous and active low. It is registered once (register
``reset_q``), and the registered value drives the active-high internal reset to
every register of the unit. While the internal reset is asserted, the clock
gates are forced open, and the first gated edge clears the registers behind
them. A unit in reset takes no flit, counts no credit, returns no credit and
sends no flit, and its east credit counter is 0.

When the internal reset ends, two things start together. The unit runs CLEAR
(Section 4), which writes zero into every accumulator word, and it waits 16
cycles before it returns its 8 initial credits on ``west_credit``. The reset
does not clear the position, topology and table memories, but it loses the
local writes that were queued. These memories must therefore be loaded again
before the next step.

3.2  Minimum reset length
-------------------------

The low pulse on ``rst_n`` must last at least 16 cycles. Every unit of a row
must receive the same reset, because the state of a link spans both of its
ends, and the reset releases of two neighbours may differ by at most 8 cycles.
Because both pulses have the minimum length, the unit whose reset starts
later still enters reset at least that length less 8 cycles before the other
leaves it. The pulse must be long enough that a flit or credit that one end of
a link sent just before its own reset reaches the other end while that end is
still in reset. The terms of that sum are listed in the table below.

=====================================================================  ======
Term                                                                   Cycles
=====================================================================  ======
largest difference between the reset releases of two neighbours        8
reset register (``reset_q``)                                           1
clock gates and the first clearing edge                                1
link flight of the last flit or credit                                 1
port register at the receiving end                                     1
total                                                                  12
=====================================================================  ======

A unit alone would need only the reset register and the clock gates. The row
needs 12 cycles, and the specification sets 16, which leaves 4 cycles of
margin.

3.3  Credit wait
----------------

A credit that reaches a sender while the sender is still in reset is lost, and
a link that loses an initial credit runs short of credits until the next reset.
The receiver therefore waits 16 cycles after its own reset ends before it
returns its 8 initial credits, one per cycle. The sender's reset can end up to
8 cycles after the receiver's, and its credit counter counts from the edge
after that. The sender samples a credit one cycle after it is driven, so a wait
of 8 cycles would just suffice, and 16 cycles leave a margin of 8. The wait
costs nothing in a step, because CLEAR takes longer.

3.4  Reset of one unit alone
----------------------------

A reset of one unit while its neighbours keep running is allowed, but it loses
traffic and can leave the row short of credits. The reset of a unit U alone has
the following effects.

* The flits that U holds in its port registers and queues are lost, together
  with its step in progress, its pending start and its registers.
* The flits in flight on its two links are lost. These are the flits that the
  west neighbour sends while U is in reset, and the credits that the east
  neighbour returns while U is in reset.
* The west neighbour keeps the credits that it held, and it receives U's 8
  initial credits after the wait, up to its limit of 8. It can then hold more
  credits than U has free entries. U's ingress drops a flit that arrives while
  8 entries are held, returns no credit for it and counts it (*HBU interface*,
  Section 3.3). Each drop removes one surplus credit. At most 8 flits are
  therefore dropped after one such reset, and the west link then runs normally.
* U's east credit counter restarts at 0 and gains only the credits that the
  east neighbour returns after the reset, so the east link has fewer than 8
  credits until the row is reset unless that neighbour then held 8 of U's
  flits. With no credit left,
  U sends nothing east, its pass-through queue fills, and the traffic west of U
  stops.

No flit is duplicated and no buffer overflows. After such a reset, the row
must be reset to restore full service.


4  Phases
=========

After reset the unit runs CLEAR once. Each time step then runs through IDLE,
COMPUTE and DRAIN, as given in the table below. The link passes traffic in
every phase, and local writes are taken in every phase.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Phase
     - Work
   * - CLEAR
     - Starts when the internal reset ends. Writes zero into word 0 to 255 of
       the three accumulator banks in parallel, one word per cycle, for 256
       cycles. Then IDLE.
   * - IDLE
     - Waits for a start command. Position, topology, table and register
       writes are taken (LOAD). A start command, or a start held pending,
       begins COMPUTE.
   * - COMPUTE
     - Samples TRIPLET_COUNT, BEAD_COUNT, TABLE_SMIN and TABLE_SHIFT and
       clears the counts, the energy sum and, in release 1.1, the late-write
       flag of the step. Issues triplets 0 to
       TRIPLET_COUNT - 1, one every ``INTERVAL`` cycles, and waits until the
       last accumulator write is done. Then DRAIN.
   * - DRAIN
     - Sums the three banks for each word and clears them (Section 9), sends
       the force flits and then the status flit. Then IDLE.

A start command is a write of 1 into bit 0 of CONTROL. A start command that
arrives in CLEAR, COMPUTE or DRAIN sets a pending flag. The flag is one deep,
and a second start merges with it. The pending start begins the next step as
soon as the unit is back in IDLE. Loading may overlap CLEAR, because CLEAR
writes only the accumulator banks.


5  Flit formats
===============

A flit is 128 bits wide. Its header is given in the table below.

===========  ================================================================
Bits         Field
===========  ================================================================
[127:126]    kind: 0 position, 1 configuration, 2 force, 3 status
[125:120]    unit: destination of kinds 0 and 1, source of kinds 2 and 3
[119:0]      payload
===========  ================================================================

A flit of kind 0 or 1 whose unit field equals ``unit_id`` is taken by the unit,
and every other flit passes east. The payloads of the first three kinds are
given in the table below. Bits not listed are ignored on input and zero on
output. The status flit is given in *HBU interface*, Section 6.

=============  ===========  ====================================================
Kind           Bits         Field
=============  ===========  ====================================================
position       [119:112]    bead index
position       [20:0]       x, 21-bit unsigned
position       [41:21]      y, 21-bit unsigned
position       [62:42]      z, 21-bit unsigned
configuration  [119:104]    word address
configuration  [63:0]       data
force          [39:0]       x force sum, 40-bit two's complement
force          [79:40]      y force sum, 40-bit two's complement
force          [119:80]     z force sum, 40-bit two's complement
=============  ===========  ====================================================

A force flit carries the unit's own ``unit_id``. The force flits of a step
cover beads 0 to BEAD_COUNT - 1 in ascending order. Coordinates are in length
units, and forces in units of 2^-8 energy units per length unit.


6  Configuration registers
==========================

A configuration flit writes 64 data bits at a 16-bit word address. The address
map is given in the table below. Nothing can be read back, and the unit
reports its results in force and status flits only.

===============  ===============  ===========================================
Address          Target           Data
===============  ===============  ===========================================
0x0000-0x00FF    ``u_topo0``      topology word of triplet *a*
0x0100-0x01FF    ``u_topo1``      topology word of triplet 256 + *a*
0x0200-0x02FF    ``u_table``      table word of class *a* / 32, interval
                                  *a* mod 32
0x0400           CONTROL          [0] start command, write only
0x0401           TRIPLET_COUNT    [9:0] triplets of the step
0x0402           BEAD_COUNT       [8:0] beads of the home box
0x0403           TABLE_SMIN       [31:0] squared distance of interval 0
0x0404           TABLE_SHIFT      [4:0] log2 of the interval width
other            none             ignored
===============  ===============  ===========================================

Here *a* is the address less the base of its range, which is also the word
address inside the memory. Counts above their limits are clamped (*HBU
interface*, Section 5). The four registers reset to 0, and a step
uses the values that they hold when it enters COMPUTE. The topology word and
the table word are laid out as in the table below.

=========  ========  =========================================================
Word       Bits      Field
=========  ========  =========================================================
topology   [7:0]     donor bead
topology   [15:8]    hydrogen bead
topology   [23:16]   acceptor bead
topology   [26:24]   class
topology   [27]      skip flag: the triplet adds nothing and counts as skipped
topology   [31:28]   stored, no effect
table      [15:0]    E0, energy at the start of the interval, signed
table      [31:16]   E1, energy slope over the interval, signed
table      [47:32]   D0, derivative at the start of the interval, signed
table      [63:48]   D1, derivative slope over the interval, signed
=========  ========  =========================================================

The energy fields are in energy units and the derivative fields in the units
of the gradient (Section 7.2).


7  Force pipeline
=================

7.1  Triplet outcome
--------------------

For triplet *t*, the sequencer reads the topology word from ``u_topo0`` (*t*
below 256) or ``u_topo1``, then the donor position D from ``u_pos0``, the
hydrogen position H from ``u_pos1`` and the acceptor position A from
``u_pos2``. The displacements d1 = H - D and d2 = A - H are taken per
component modulo 2^21, which gives the minimum image, and are range-checked
into signed 16 bits. Every triplet ends with exactly one outcome, chosen by the
priority given in the table below.

========  ===============  ==================================================
Priority  Outcome          Condition
========  ===============  ==================================================
1         skipped          skip flag set
2         out of range     a component of d1 or d2 outside -32,768 to 32,767
3         zero distance    s1 = 0 or s2 = 0
4         beyond cutoff    table interval 32 or more
5         computed         none of the above
========  ===============  ==================================================

A triplet whose outcome is not computed adds zero forces and zero energy, but
it still takes its issue slot and its three read-modify-writes. Each outcome is
counted in the status flit.

7.2  Number formats
-------------------

The arithmetic is defined bit for bit by the reference model
(``model/hbu_force.py``), and the RTL matches it exactly. Every rounding is
half up: add 2^(n-1), then shift right arithmetically by *n*. A tie therefore
rounds toward plus infinity. The formats of every quantity are listed in the
table below. Fraction bits give the binary point, and a saturation bound of
s16, for example, means -32,768 to 32,767.

.. list-table::
   :header-rows: 1
   :widths: 30 12 7 8 9 14 20

   * - Quantity
     - Symbol
     - Bits
     - Sign
     - Fraction bits
     - Rounding
     - Bound
   * - coordinate
     - x, y, z
     - 21
     - unsigned
     - 0
     - none
     - wraps modulo 2^21
   * - displacement
     - d1, d2
     - 16
     - signed
     - 0
     - none
     - range check (7.1)
   * - squared distance
     - s1, s2
     - 32
     - unsigned
     - 0
     - exact
     - none needed
   * - normalized square, upper bits
     - mh
     - 18
     - unsigned
     - 16
     - truncated
     - none needed
   * - reciprocal square root
     - y1, y2
     - 17
     - unsigned
     - 16
     - half up
     - u17
   * - Newton terms
     - t, p
     - 18
     - unsigned
     - 16
     - half up
     - u18
   * - Newton term
     - q
     - 18
     - unsigned
     - 16
     - none
     - clamped at 0
   * - unit vector
     - u1, u2
     - 16
     - signed
     - 14
     - half up
     - s16
   * - cosine and powers
     - c, c2, c3, c4
     - 16
     - signed
     - 14
     - half up
     - s16
   * - scaled unit vector
     - c u1, c u2
     - 16
     - signed
     - 14
     - half up
     - s16
   * - angular direction
     - v1, v2
     - 16
     - signed
     - 14
     - none
     - s16
   * - table fraction
     - f
     - 16
     - unsigned
     - 16
     - truncated
     - none needed
   * - table fields
     - E0, E1, D0, D1
     - 16
     - signed
     - 0
     - none
     - s16
   * - radial term and derivative
     - R, Rd
     - 16
     - signed
     - 0
     - half up
     - s16
   * - angle factor
     - W, W1, W2
     - 18
     - signed
     - 0
     - half up
     - s18
   * - radial factor
     - B
     - 16
     - signed
     - 0
     - half up
     - s16
   * - gradient
     - g1, g2
     - 28
     - signed
     - 8
     - half up
     - s28
   * - force
     - F_D, F_H, F_A
     - 29
     - signed
     - 8
     - exact
     - none needed
   * - energy of a triplet
     - E
     - 16
     - signed
     - 0
     - half up
     - s16
   * - accumulator, force sum
     - per component
     - 40
     - signed
     - 8
     - exact
     - wraps modulo 2^40
   * - energy sum
     - E_sum
     - 40
     - signed
     - 0
     - exact
     - wraps modulo 2^40

A few steps are not rounded products. The upper bits of the normalized square
and the table fraction are truncated, and the angular directions and forces
are exact differences. The two parts of g2 are added at full precision and
saturated once. A force sum cannot wrap within one step,
because 512 forces, each below 2^28 in magnitude, stay below 2^37, and the
drain's sum of three banks stays below 2^39.

With displacements of 16 bits, only the saturations of R, Rd, W, B and E can
act, and only with table fields near full scale. Every other bound is kept as
the model writes it, but no legal input reaches it. The largest magnitude that
reaches each of these saturations, before it saturates, is given in the table
below, from ``model/saturation_bounds.py``. That script runs the model's own
functions exhaustively over every normalized square for the reciprocal square
root, and over extreme, nearly parallel and random displacements and
full-scale table fields for the rest. Where an analytic bound is larger than
the largest value found, both are given.

==========  ==========  =======================  =======================================
Quantity    Bound       Largest magnitude        Reason
==========  ==========  =======================  =======================================
y1, y2      u17         65,536                   y is at most 1.0
t           u18         65,490                   t = y^2
p           u18         67,520                   the seed is within about 3% of 1/sqrt(m)
q           clamp at 0  smallest 129,088         p stays below 3 x 2^16
u1, u2      s16         16,385                   a unit vector, one LSB over 1.0
c           s16         16,387                   dot product of two unit vectors
c2, c4      s16         16,390, 16,396           powers of c, never negative
c3          s16         16,393                   a power of c
c u1, c u2  s16         16,387 (bound 16,388)    product of two values near 1.0
v1, v2      s16         16,384 (bound 16,386)    perpendicular part of a unit vector
W1, W2      s18         131,072                  W y with y at most 1.0, equal to the
                                                 bound but never beyond it
g1          s28         10,900,196 (bound        at most 2^17 x 16,386 / 2^6, about 2^25
                        33,558,528)
g2          s28         10,900,196 (bound        the angular part adds at most 32,770
                        33,591,298)
==========  ==========  =======================  =======================================

The RTL leaves out the saturation of g1 and g2, which cannot act, and folds
that of p into the q bank. The others are built as the model writes them.

These formats follow the usual fixed-point practice of scaling each product
back to a fixed format, rounding and saturating it, as in the forum thread
*fixed-point tips*, the post on multiply with scaling and saturation. The
reciprocal square root starts from a table and is refined, in place of a
divider, as the same post suggests with its 1/x look-up table.

7.3  Order of operations
------------------------

The equations below give the exact order. Here rnd(x, n) rounds half up by *n*
bits, sats(x, b) and satu(x, b) saturate to *b* bits signed and unsigned,
wrap21 keeps the value modulo 2^21 as signed, and a dot is the sum of the three
exact component products. Vector equations hold per component.

.. code-block:: text

   rnd(x, n)   = floor((x + 2^(n-1)) / 2^n)
   sats(x, b)  = min(max(x, -2^(b-1)), 2^(b-1) - 1)
   satu(x, b)  = min(max(x, 0), 2^b - 1)

   d1  = wrap21(H - D)
   d2  = wrap21(A - H)
   s1  = d1 . d1
   s2  = d2 . d2

   o   = max(0, s2 - TABLE_SMIN)
   i   = o >> TABLE_SHIFT
   f   = ((o - (i << TABLE_SHIFT)) << 16) >> TABLE_SHIFT
   (E0, E1, D0, D1) = u_table[class * 32 + i]

   for (s, y, k) in (s1, y1, k1) and (s2, y2, k2):
       k   = least count with s * 4^k >= 2^30
       m   = s * 4^k
       mh  = m >> 14
       y   = SEED[m >> 26]
       repeat twice:
           t = satu(rnd(y * y, 16), 18)
           p = satu(rnd(mh * t, 16), 18)
           q = max(0, 3 * 2^16 - p)
           y = satu(rnd(y * q, 17), 17)

   u1  = sats(rnd(d1 * y1, 17 - k1), 16)
   u2  = sats(rnd(d2 * y2, 17 - k2), 16)
   c   = sats(rnd(u1 . u2, 14), 16)
   c2  = sats(rnd(c * c, 14), 16)
   c3  = sats(rnd(c2 * c, 14), 16)
   c4  = sats(rnd(c2 * c2, 14), 16)

   R   = sats(E0 + rnd(E1 * f, 16), 16)
   Rd  = sats(D0 + rnd(D1 * f, 16), 16)

   W   = sats(rnd(R * c3, 12), 18)
   W1  = sats(rnd(W * y1, 16), 18)
   W2  = sats(rnd(W * y2, 16), 18)
   v1  = sats(u2 - sats(rnd(c * u1, 14), 16), 16)
   v2  = sats(u1 - sats(rnd(c * u2, 14), 16), 16)
   g1  = sats(rnd(W1 * v1, 21 - k1), 28)
   B   = sats(rnd(c4 * Rd, 14), 16)
   g2  = sats(rnd(W2 * v2, 21 - k2) + rnd(B * u2, 14), 28)

   F_D = g1
   F_H = g2 - g1
   F_A = -g2
   E   = sats(rnd(R * c4, 14), 16)

The count *k* lies between 0 and 15, and 1 / sqrt(s) = y * 2^(k - 31). The
three forces of a triplet sum to zero exactly. A square below TABLE_SMIN uses
interval 0 with a fraction of 0.

7.4  Seed table
---------------

The reciprocal square root starts from a 64-entry seed table in unsigned Q1.16,
defined as follows for *j* from 0 to 63.

.. code-block:: text

   SEED[j] = satu(floor(2^18 / sqrt(j + 0.5) + 0.5), 17)

Entry *j* is the reciprocal square root of the middle of the interval of
normalized squares from *j*/16 to (*j* + 1)/16. Because m is at least 2^30,
only entries 16 to 63 are reached. Entry 16 is 64,535 and entry 63 is 32,897.


8  Accumulators
===============

Each role has one accumulator bank: ``u_acc0`` holds the donor forces,
``u_acc1`` the hydrogen forces and ``u_acc2`` the acceptor forces. Word *b* of
a bank belongs to bead *b* and holds x in [39:0], y in [79:40] and z in
[119:80], with [127:120] at zero. For every triplet each bank reads the word of
its bead, adds the force sign-extended to 40 bits per component, and writes
the sum back. The energy of the triplet is added in the same way into a 40-bit
energy sum register. All sums are two's complement and wrap, so the result
does not depend on the order of updates.

The read address is compared with the address of every update still in flight,
and a hit selects the newest forwarded sum in place of the SRAM data. The
forward mux and the 40-bit adders return to their own register in one cycle.
Any repeat distance between two triplets that hit one word therefore gives the
exact sum without a stall. A list in which every triplet repeats the previous
donor runs at one triplet per ``INTERVAL``. At ``INTERVAL`` = 2 each bank is
busy in every cycle, with one read and one write per triplet.

The loop from the SRAM read data through the forward mux and the adder into
the sum register sets the adder's budget. The period of 941 ps less 28 ps of
setup uncertainty and 240 ps of read data (Section 10) leaves 673 ps. The 2:1
mux, the register setup and the late derate take roughly a quarter of that,
so about 500 ps remain for the 40-bit add. The adders are therefore
parallel-prefix adders. They compete with the rest of the unit for the SLVT
allowance (Section 16).


9  Drain
========

After COMPUTE, the drain walks words 0 to 255. For each word it reads the three
banks, adds them per component with 40-bit wrap, and writes zero back into all
three. For every word below BEAD_COUNT it hands one force flit to the east
arbiter. A word at or above BEAD_COUNT is cleared without a flit, so forces
added for beads beyond the home box are discarded. After word 255 the drain
hands over the status flit. The drain waits whenever the east arbiter cannot
take its flit. A stalled east link stalls the drain but loses no flit. Every
accumulator word is zero when DRAIN ends, and the next step starts clean.


10  Memories
============

The unit holds nine single-port SRAM macros, each placed at the top level of
``hbu`` inside a wrapper whose macro instance is ``u_macro``. They are listed
in the table below, with their sizes from the kit's LEF and their accesses per
triplet in COMPUTE.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 14 22 14

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Content
     - Per triplet
   * - ``u_topo0``, ``u_topo1``
     - ``fakeram7_256x32``
     - 256 x 32
     - 8.36 x 42
     - triplets 0 to 255 and 256 to 511
     - one read from one bank
   * - ``u_pos0``, ``u_pos1``, ``u_pos2``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42
     - positions, read for donor, hydrogen and acceptor
     - one read each
   * - ``u_table``
     - ``fakeram_256x64``
     - 256 x 64
     - 16.72 x 42
     - 8 classes by 32 intervals
     - one read
   * - ``u_acc0``, ``u_acc1``, ``u_acc2``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84
     - donor, hydrogen and acceptor force sums
     - one read and one write each

A position word holds x in [20:0], y in [41:21] and z in [62:42], with bit 63
at zero, and a position flit writes the same word into all three copies. Each
macro does one read or one write per cycle, gives read data one cycle after
the address, and returns the old word on a read during a write. The wrappers
of ``u_topo0`` and ``u_topo1`` use ``hbu_sram_256x32``, those of the position
copies and the table use ``hbu_sram_256x64``, and those of the accumulators use
``hbu_sram_256x128``.

Read data comes 218 ps after the clock in the macros' typical-only view. With
the SRAM derate of Section 2 that becomes 240 ps, and every SRAM path is
budgeted at 240 ps. Timing and power figures that rest on these views are
estimates.

The kit's behavioural models of the three macros OR a write into the old word.
The project's own models of them write the word plainly, and every simulation
uses them in place of the kit's.

At ``INTERVAL`` = 2 every macro except the accumulator banks has a free cycle
per triplet, and local writes during COMPUTE use it (*HBU interface*,
Section 4).

Every macro is enabled only in a cycle in which it is read or written for an
access that the unit owes, and an enable in any other cycle is a fault, even
though the ports cannot show it, because it only costs power. The accesses
owed are given in the table below.

=========================  =====================================================
Event                      Accesses owed
=========================  =====================================================
each triplet in COMPUTE    one read of its topology bank, one read of each
                           position copy, one table read (skipped triplets
                           too), one read and one write of each accumulator bank
each DRAIN                 256 reads and 256 writes of each accumulator bank
each CLEAR after reset     256 writes of each accumulator bank
each local write flit      one write of the macro that the flit addresses
=========================  =====================================================

The testbench checks this rule at the pins of the nine macros, whose
simulation models report every access, in every run. An access beyond those
still owed is an error in the cycle in which the macro samples it, and at the
end of a run every macro must have made exactly the accesses owed. A reset
forfeits what is still owed.


11  Throughput and latency
==========================

The sequencer issues one triplet every ``INTERVAL`` cycles. ``INTERVAL`` is a
parameter of ``hbu_pkg`` between 2 and 4, and every value in that range must
work. Each multiplier of the force pipeline is shared over the ``INTERVAL``
cycles of a triplet through operand muxes, and the number of multipliers scales
as 1/``INTERVAL``. It is planned at 2, and the first synthesis sets it to the
value that comes nearest 50,000 placed cells. Throughput is one triplet per
interval in every case, repeated beads included.

The latency from the topology read of a triplet to its last accumulator write
is at most 60 cycles. A 512-triplet list must take under 1,100 cycles at
``INTERVAL`` = 2, from the start flit on ``west_flit`` to the first force flit
on ``east_flit``. The budget for that is derived in the table below.

=========================================================================  ======
Part                                                                       Cycles
=========================================================================  ======
511 intervals from the first triplet issued to the last                    1,022
topology read to the last accumulator write, at most                       60
start flit to first topology read, and last write to first force flit      17
total                                                                      1,099
=========================================================================  ======

The entry path (west port register, local queue, control) and the exit path
(drain read, sum, arbiter, east port register) together must therefore take no
more than 17 cycles. Each stage of the force pipeline holds at most the partial
products and compression of one multiplier, or the carry-propagate add,
rounding and saturation that follow it, so that a stage fits 941 ps at SS with
its operand mux in front.


12  Floorplan
=============

12.1  Outline
-------------

The outline is a rectangle of 1.5:1, long west to east. The plan sized it from
the estimated cell area and the macro area at 53% utilization, as given in the
table below.

=========================================================  ==================
Item                                                       Value
=========================================================  ==================
standard cells, about 50,000                               about 7,000 um2
macros, 2 x 8.36 x 42 + 4 x 16.72 x 42 + 3 x 16.72 x 84    7,724 um2
core area at 53% utilization                               about 27,780 um2
core at 1.5:1                                              about 204 x 136 um
=========================================================  ==================

The die itself is exactly 1.5:1. Copies abut west to east, so the die width
is a whole number of sites (0.054 um) and of M5 tracks (0.048 um), on which
the south pins lie, or the pins of every other copy miss the tracks of the
chip. The least common multiple of the two, 0.432 um, is the abutment pitch.
The core lies inside the die on the site grid horizontally and on the row grid
(0.27 um) vertically, with a margin of 1.08 um (20 sites, 4 rows) on the south
and west, and at least that on the north and east.

The outline was fixed at RTL freeze from the measured area of the placed
design, which holds the standard cells after repair, the taps and the macros.
The derivation is given in the table below.

=========================================================  ==================
Item                                                       Value
=========================================================  ==================
placed cells and taps, first placement                     7,709 um2
macros                                                     7,724.6 um2
core area for 53%                                          29,120 um2
die width, 490 abutment pitches                            211.680 um
die height, at 1.5:1                                       141.120 um
die area                                                   29,872 um2
rows                                                       514
core                                                       209.520 x 138.780 um
placed utilization on this outline                         53.02%
=========================================================  ==================

A die of 211.815 x 141.21 um (515 rows) was used first and gave 52.96%, but
its width is 4,412.8 M5 tracks, and a trial route of two abutted copies found
no access to the south pins of the second one. The die was then set to the
nearest width on the abutment pitch.

12.2  Macro row
---------------

The macros form one row along the north edge. Each macro has its signal pins
on M4 along one short edge, which is the west edge in orientation R0 and the
east edge in orientation MY. Every pin edge faces a channel of at least 10 um
that holds the logic the macro talks to, and no pin edge faces another macro
or the die edge. The nine macros are 133.76 um wide together, so a channel for
each would need 223.76 um, more than the core is wide. Mirrored neighbours
therefore share a channel, and each accumulator keeps the channel at its own
pins. The row on the frozen outline is given from west to east in the table
below. Back-to-back macros stand 0.2 um apart, because their obstructions
reach M4 at their edges and a narrower slot breaks the M4 spacing rule.

========  ====================  ===========  ==========
Order     Item                  Orientation  Width (um)
========  ====================  ===========  ==========
1         channel                            12.42
2         ``u_topo0``           R0           8.36
3         gap                                0.2
4         ``u_topo1``           MY           8.36
5         channel                            12.42
6         ``u_pos0``            R0           16.72
7         gap                                0.2
8         ``u_pos1``            MY           16.72
9         channel                            12.42
10        ``u_pos2``            R0           16.72
11        gap                                0.2
12        ``u_table``           MY           16.72
13        channel                            12.42
14        ``u_acc0``            R0           16.72
15        channel                            12.42
16        ``u_acc1``            R0           16.72
17        channel                            12.42
18        ``u_acc2``            R0           16.72
total                                        208.88
========  ====================  ===========  ==========

The plan needs a channel of at least 10 um, which gives a row of 193.76 um.
On the frozen core of 209.52 um each channel is 12.42 um, and the last one
takes what snapping to the site grid leaves, so that ``u_acc2`` ends on the
east edge of the core. The row is 84 um deep at the accumulators and 42 um
elsewhere, which leaves a band of about 55 um south of the accumulators and
of 97 um south of the other macros. The compact derivative stacks the
topology banks at the west edge instead (Section 19.3).

12.3  Logic
-----------

The placer is left to follow the data flow, and the figure below shows where
each module ends up. Cells are coloured by module: the link red, the sequencer
orange, the force pipeline green, the accumulators of donor, hydrogen and
acceptor blue, purple and cyan, the drain yellow and ``hbu_control`` pink.
Cells without a module name (repair buffers and most gates) take the module of
the nearest register over the nets. The spare cell groups are white and the
macros grey.

.. figure:: figures/hbu_placed_modules.png
   :width: 100%

   Placement by module (``make module-picture``), from run 8 on commit
   ``12d913d`` (``runs/08-spares-decap.rst``).

The sequencer sits in the channels of the topology banks and the first
position copy, whose read data it turns into gather addresses. The force
pipeline fills the west half and the south of the core, under the topology
and position macros whose data it consumes. The ingress buffer of
``hbu_link_in`` lies in the middle, between the force pipeline and the table,
and ``hbu_control`` beside it takes the configuration flits from it. Each
accumulator's loop sits in the channel at its bank's pins and spreads south of
the bank. The drain, the egress and the pass-through end at the east edge in
the south-east corner, beside the east link pins. Signals route on M2 to M7.

12.4  Spare cells
-----------------

Spare cells let a later metal-only ECO add or change logic without moving a
placed cell. They are placed in groups, each one row piece of the cells given
in the table below, before global placement, with fixed status, so that the
placer packs the logic around them.

==========================  =====  ===============================================
Cell                        Count  Use in an ECO
==========================  =====  ===============================================
``TIELOx1_ASAP7_75t_L``     1      holds every input of the group low
``INVx2_ASAP7_75t_L``       2      inversion, select of the AO22
``NAND2x1_ASAP7_75t_L``     1      gating
``NOR2x1_ASAP7_75t_L``      1      gating
``AOI21x1_ASAP7_75t_L``     1      and-or logic
``OAI21x1_ASAP7_75t_L``     1      or-and logic
``AO22x1_ASAP7_75t_L``      1      2:1 multiplexer with one inverter, since the
                                   kit has no multiplexer cell
``DFFHQNx1_ASAP7_75t_L``    1      a register, clock and data tied low
==========================  =====  ===============================================

A group is 3.67 um wide. The groups stand on an even grid over the core with a
pitch of 20 um, which gives about 1% of the placed cells in spares. A script
finds the free row piece nearest to each grid point by query, and a point more
than half a pitch from any free piece lies over a macro and gets no group. The
flow places 62 groups, which are 558 cells and 61.5 um2, and the placed
utilization with them is 53.30% (run 8, ``runs/08-spares-decap.rst``). Every spare instance is named
``spare_<group>_<member>``, the tie net ``spare_<group>_tie``. The gates are
marked dont-touch, the flops are not, because the tree builder stops on a
dont-touch register. Spare flops have no clock net and are on no scan chain.
The flow's constraint check and the scan check leave them out by name. In
release 1.1 the flop ``spare_59_8`` holds the late-write flag and is clocked
(Section 17), and it stays on no chain (Section 15).

12.5  Decoupling
----------------

Decap cells are placed after the clock tree is built and before routing. They
go into the row gaps beside clock tree cells first and then beside cells of
the force pipeline, which switch most. A gap gets decaps over at most half its
width, so that repair at global route still finds room, and the decaps take at
most a tenth of the free row area. Run 8 placed 5,511 decaps of 1,149 um2. Plain fillers fill what is left after
routing.

13  Pins
========

The pins are placed by a script that finds the ports by query. Their edges are
given in the table below.

=======  ==================================================================  =====
Edge     Ports                                                               Pins
=======  ==================================================================  =====
west     ``west_flit``, ``west_valid``, ``west_credit``                      130
east     ``east_flit``, ``east_valid``, ``east_credit``                      130
south    ``clk``, ``rst_n``, ``unit_id``, ``scan_en``, ``scan_in``,          41
         ``scan_out``
=======  ==================================================================  =====

The link pins lie in the southern part of the west and east edges, near the
pass-through rows. Both edges use one y-order, with ``west_flit[i]`` at the
same height as ``east_flit[i]``, ``west_valid`` with ``east_valid`` and
``west_credit`` with ``east_credit``, so that abutted copies line up.


14  Power grid
==============

The grid is built on the layers given in the table below. Pitches are those of
one net, and VDD and VSS alternate.

========  ==========  ==========  ===============================================
Layers    Width (um)  Pitch (um)  Use
========  ==========  ==========  ===============================================
M1, M2    0.018       row         rails along the standard cell rows
M5        0.120       5.40        straps over the core
M5        0.120       2.16        straps over each macro, to its M4 supply bars
M6        0.288       5.40        straps over the core
M7        0.544       5.40        straps over the core
M8, M9    2.000       6.48        straps that carry VDD and VSS from the chip above
========  ==========  ==========  ===============================================

The M9 straps are the supply pins of the block. The chip feeds them through
micro-bumps of 16 um on a checkerboard of VDD and VSS with a pitch of 43.2 by
45.8 um, and each bump feeds the M9 straps of its own net that lie under it.
On the frozen outline the pattern is 5 by 3 bumps, centred on the die, from
19.44 um east and 24.76 um north of its south-west corner. The feed points of
the IR analysis are generated from the floorplan by
``scripts/bump_sources.py`` (``make power-sources``).
M8 and M9 are wide because sign-off reads M7 to M9 at 0.4 ohm a square, and the
bump currents must spread along them. The cuts between M6 and M7 and between
M8 and M9 use pitches of 0.078 and 0.114 um, to keep the via spacing rules.

Static IR drop must stay within 2% of the supply on each rail. For the
analysis, the macros are taken at full rate, with 3 mW per 256x128, 1.6 mW
per 256x64 and 0.9 mW per 256x32 macro, which gives 17.2 mW for the nine. The
standard cells take the activity of the workload run of the testbench.


15  Test
========

The unit has full scan with 16 chains of balanced length, whose lengths differ
by at most one register. The scan ports are present in the RTL, and the chains
are stitched by location after the first global placement. The SRAM macros are
not scanned. In mode ``shift`` the case analysis holds ``scan_en`` at 1, and
the test enable of each clock gate opens it. All registers then shift. In mode
``func`` it holds ``scan_en`` at 0.

In release 1.1 the late-write flag is held in a spare flop (Section 17), which
is on no chain. Stitching it in would cut a routed chain and change the shift
order of the released layout, which a metal-only change must keep. The flag
keeps its value through a shift, its one bit is seen in every status flit, and
the scan check names it in its report.


16  Sign-off goals
==================

The unit is signed off at the goals given in the table below, in both modes
and at the corners of Section 2.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Goal
     - Defined in
     - Checked by
   * - setup and hold with extracted parasitics and the derates
     - Section 2
     - sign-off timing
   * - port budgets and skew at the port registers
     - *HBU interface*, Section 1
     - sign-off timing
   * - slew, capacitance, fanout, placement, routing, antennas, DRC and LVS
     - the kit's rules
     - sign-off command
   * - power grid and static IR drop
     - Section 14
     - sign-off command
   * - testbench on RTL and netlists, coverage, mutants, equivalence
     - *HBU interface*
     - sign-off command
   * - ``bench_list_cycles / bench_interval`` at most 549.5
     - Section 11
     - goal on the workload run
   * - ``(bench_list_cycles - bench_short_list_cycles) / (256 * bench_interval)``
       at most 1.0
     - Section 11
     - goal on the workload run
   * - ``bench_pass_cycles`` within the pass-through bound
     - *HBU interface*, Section 3.5
     - goal on the workload run
   * - ``bench_interval`` from 2 to 4
     - Section 11
     - goal on the workload run
   * - utilization, outline, keep-outs, pin sides, macro orientation, chains,
       routing layers
     - Sections 12, 13 and 15
     - floorplan check in CI
   * - SLVT cells at most 25% of all cells, LVT unrestricted
     - this table
     - project script
   * - accumulate loop in one cycle
     - Section 8
     - project script
   * - scan shift through every chain, no unknown control output after reset
     - Sections 3 and 15
     - project scripts

The first bound is the limit of Section 11 expressed in intervals. The second
holds the difference between the 512-triplet and 256-triplet lists to 256
intervals, so a list that stalls fails it.


17  Release 1.1
===============

Release 1.1 is release 1.0 with one change, the late-write flag in bit 106 of
the status flit (*HBU interface*, Section 6.1). It is made as a metal-only ECO
on the routed layout of release 1.0, with spare cells alone, so that only the
metal and via masks change. The RTL, testbench, model, constraints and flow of
release 1.0 stay as released, and ``make`` still builds the 1.0 layout from
them. The RTL and testbench of release 1.1 are patches in ``eco/``, which make
applies to a copy in the build folder.

17.1  Function
--------------

The flag is one register in ``hbu_control``, clocked by the control clock gate
with the phase register. Reset and the start of a step (``begin_step``) clear
it. Otherwise it is set when the phase is COMPUTE and one of the four memory
write enables is high, which are the write strobes at the macros:

* ``pos_request`` and ``pos_free``, which writes the three position copies,
* ``topo0_request`` and ``topo0_free``, and ``topo1_request`` and ``topo1_free``,
* ``table_write``.

The drain puts the flag into bit 106 of the status flit, and bits [119:107]
stay zero. A write counts in the cycle in which its macro's write enable is
high, by the phase of that same cycle. Writes in the first and the last cycle
of COMPUTE therefore set the flag, and a write applied before the start
command takes effect, or in the first cycle of DRAIN, does not. *HBU interface*,
Section 6.1, gives these cycles edge by edge at the pins. In release 1.0 bit
106 is always 0.

17.2  Spare cells
-----------------

The ECO script (``eco/eco1.tcl``) finds each signal that the change joins by
the pin that it serves in the 1.0 netlist: the write enable pins of the
macros, the outputs of the phase register, the enable of the step clock gate,
which is reset or the start of a step, and the data input of bit 106 of the
flit register. For each new gate it takes the free spare cell of the needed
kind nearest to the cells that the gate joins. The cells used are given in the
table below, with the flag written *L*.

===============  ============  ===============  ====================================================
Instance         Cell          Place (um)       Function
===============  ============  ===============  ====================================================
``spare_58_3``   NAND2x1       83.75, 131.22    two inputs of the position write enable
``spare_58_4``   NOR2x1        84.08, 131.22    position write enable, formed again
``spare_59_4``   NOR2x1        130.19, 131.22   no position or table write
``spare_56_4``   NOR2x1        33.48, 131.22    no topology write
``spare_60_3``   NAND2x1       154.55, 131.22   not COMPUTE, from ``phase[1]`` and ``phase[0]``
``spare_59_7``   AO22x1        131.38, 131.22   no memory write in COMPUTE
``spare_59_5``   AOI21x1       130.52, 131.22   next *L*, cleared by reset or the start of a step
``spare_59_8``   DFFHQNx1      131.87, 131.22   *L*, stored inverted on QN
``spare_37_1``   INVx2         154.12, 71.01    *L*
``spare_46_2``   INVx2         154.33, 90.99    force bit 106, inverted, beside the adder
``spare_29_2``   INVx2         189.65, 51.03    force bit 106
``spare_29_1``   INVx2         189.43, 51.03    status load, inverted
``spare_29_7``   AO22x1        191.38, 51.03    bit 106: *L* when the status flit loads
===============  ============  ===============  ====================================================

The flop takes its clock from the leaf of the control clock tree nearest to
it, 8.9 um away. Two places needed more than one gate, for the reasons below.

* The position write enable is the output of an AND3 that drives the three
  position copies with a slew of 375 ps, and any gate input on that net is
  over the slew limit of 320 ps. It is therefore formed again beside the AND3
  from the AND3's inputs, by a NAND2 and a NOR2 that takes the complement of
  one input from the inverter ahead of it.
* The force sum bit is taken through a pair of spare inverters ahead of the
  40 um wire to the flit register, because the two small inverters and the
  NOR2 that carried it before, with the new multiplexer behind them, would
  miss setup on that path by 6 ps. That NOR2 keeps its place with an open
  output.

Thirteen cells of seven groups are used, and the other 545 spare cells in 62
groups stay free.

17.3  Layout
------------

The script disconnects the used spare cells from their tie nets, connects
them, destroys the wires of the 33 nets that gained or lost a pin and routes
those nets again in detail between the wires of all others. It adds, removes,
moves and resizes no cell, and the filler cells stay in place, so no fill is
removed or restored. Sign-off of release 1.1 (configuration ``hbu_eco1``)
compares the layout with the routed 1.0 layout and keeps the ports, pins, pin
order, outline, placement, base layers and clock tree, the last but for the
flag flop, which joins the tree as a new sink.

18  Speed grade 1200
====================

Speed grade 1200 (level ``hbu_1200``) is the function of release 1.1 at 833 ps
(1.2 GHz) at SS, 0.63 V, 100 C. It is placed and routed anew in the outline,
pins and pin order of release 1.0, so that it drops into the same slot of a
row, and abutted copies of either release line up. The RTL, testbench, model
and cases are those of release 1.1 unchanged, so closure is physical. Every
requirement of ``hbu`` holds for the grade, except the clock period, the link
port budgets and the macro power, which follow the clock.

18.1  Targets
-------------

The targets that differ from those of ``hbu``, or that the grade adds, are
given in the table below.

=============================================  ================================
Target                                         Grade 1200
=============================================  ================================
clock ``clk`` in ``func``, at SS               833 ps, 28 ps setup and 8 ps hold uncertainty
link ports, input and output budget            403 ps each
other ports                                    50% of the period
macro power for the drop analysis              3.39, 1.81 and 1.02 mW
hold slack at every SRAM input pin, FF         at least +10 ps
SLVT share of cells                            at most 25%
outline, pins and pin order                    those of release 1.0
late-write flag flop                           on a scan chain
=============================================  ================================

The two budgets of one link add up to 806 ps, at least the period less the
setup uncertainty (805 ps). Each copy that meets its own budgets then uses at
most 833 - 28 - 403 = 402 ps inside on either side of the link, and two
abutted copies need at most 402 + 402 + 28 = 832 ps for the register to
register path between them.

18.2  Vt and sizing plan
------------------------

Release 1.0 closed at 941 ps with +20.1 ps. Its ten worst setup endpoints are
carry-save rows of the cosine, gradient, angular and reciprocal square root
units, 12 to 22 gates behind launch flops of 77 to 129 ps, and the accumulate
loop has +89.2 ps with 240 ps of read data. At 833 ps the force pipeline
misses by about 90 ps before any change. The plan below was drawn from the
paths of the released flow run at 833 ps (``runs/12-grade-1200.rst``,
attempt 1).

After synthesis at 833 ps with the released cells, the estimate of synthesis
met the period by 4 ps, but the placed design missed by 69 ps, with 33
register endpoints under 0 and 391 within 50 ps of it (``runs/12-grade-1200.rst``,
Section 2). The plan is as follows.

* **Adders.** The deepest rows of the carry-save trees are ripples of four to
  six ``FAx1`` cells, each arc 30 to 70 ps at SS with output slews of 44 to
  95 ps.
  ``FAx1`` is barred in synthesis and in repair, so the trees are built of
  XOR2, XNOR2, MAJ and AOI/OAI gates. This costs about 7,000 cells and 5% of
  cell area and moves the placed slack wall from -69 ps to -4 ps.
* **Threshold voltages.** Synthesis maps to LVT and RVT alone, as for
  ``hbu``. The layout repair may swap any cell of a failing cone to SLVT, which
  it does on about 8% of the cells, a third of the cap of 25%. Synthesis with
  SLVT offered put 13% of its cells on SLVT and still missed its own estimate
  by 4 ps, so SLVT is left to the repair, which sees the placed wires.
* **Flops.** No flop is upsized or swapped to another Vt. Scan flops are kept
  out of repair as for ``hbu``, and the slack wall after the adder change
  does not ask for faster flops. The accumulate loop keeps the flops of
  release 1.0: synthesized and repaired at 833 ps, it meets the period with
  +70.6 ps, so the faster ``sum`` flops that the review proposed are not
  needed.
* **Hold.** The SRAM inputs keep +10 ps at FF by delay on those endpoints
  alone. After routing, each SRAM input under +20 ps in the flow's own
  timing gets delay cells (``HB1xp67``) in front of it alone, with
  ``set_dont_touch``, and the route is completed again. The target is twice
  the bar, because sign-off's parasitics read 2 to 3 ps less at these pins
  than the flow's, and a top that times the block flat loses 4 to 6 ps more.
  All other endpoints keep the hold margins of ``hbu``.

18.3  Layout
------------

The grade uses the stage scripts of ``hbu`` with the grade's variables: the
functional constraints ``constraints/hbu_1200_func.sdc``, which set the period
and link budgets and read ``hbu_func.sdc``, the SLVT libraries for layout, the
barred full adder and the hold target at the SRAM inputs. The outline, macro
row and power grid are those of ``hbu``. The spare cells and decaps follow the
rules of ``hbu``, which give the grade's larger netlist 79 spare groups on an
18.384 um grid and 5,990 decaps. Sign-off
(configuration ``hbu_1200``) compares the layout with the routed layout of
release 1.0 and keeps the ports, pins, pin order and outline.

With three threshold voltages in the rows, every round of the routed repair
is taken back, because its trial fill finds no fillers for the implant
layers. The route stage therefore repairs hold once more after it, with plain
incremental routing, and pads the SRAM inputs in the same way.

The late-write flag flop is an ordinary register of the patched RTL, so it is
swapped to a scan flop and stitched into a chain with every other flop.


19  Compact derivative
======================

The compact derivative (level ``hbu_compact``) is the function of release 1.1
at 941 ps at SS, 0.63 V, 100 C, in a smaller outline. The chip carries 48
units, so every square micron of one unit is paid 48 times, and the derivative
is placed at a utilization of at least 65% instead of 53%, which makes the die
about 19% smaller. It is a new implementation: the outline, floorplan, macro
placement, pins, supply analysis, placement, clock tree and routing are its
own. The RTL, testbench, model and cases are those of release 1.1 unchanged.
Every requirement of ``hbu`` holds for the derivative, except the utilization
and the outline.

19.1  Targets
-------------

The targets that differ from those of ``hbu``, or that the derivative adds,
are given in the table below.

=============================================  ================================
Target                                         Compact derivative
=============================================  ================================
die area                                       at most 24,400 um2
outline                                        1.5:1, width a whole number of
                                               abutment pitches (0.432 um)
placed utilization                             at least 65%
ports, pin order and pin edges                 those of release 1.0, placed
                                               anew on the new edges
link pins                                      south of every macro keep-out,
                                               on both edges
static IR drop                                 2% per rail at the worst offset
                                               of the chip's bump array
hold slack at every SRAM input pin, FF         at least +10 ps
late-write flag flop                           on a scan chain
=============================================  ================================

The clock, modes, port budgets (376 ps on the link ports, 50% elsewhere),
uncertainty, macro power, layers, Vt rule, spare cells and the accumulate loop
in one cycle are those of ``hbu``.

19.2  Outline
-------------

The outline is derived from the measured area of release 1.0's placement, as
given in the table below. Utilization is measured as for ``hbu``: placed
standard cells, taps, spare cells and macros over the core area.

=========================================================  ==================
Item                                                       Value
=========================================================  ==================
placed cells, taps and spares of release 1.0               7,773 um2
macros                                                     7,724.6 um2
core area for 65%                                          23,843 um2
die width, 442 abutment pitches                            190.944 um
die height, at 1.5:1                                       127.296 um
die area                                                   24,306.4 um2
rows                                                       463
core, margins of 1.08 um                                   188.784 x 125.010 um
release 1.0's placement on this core                       65.7%
die area at 443 pitches                                    24,416.5 um2
=========================================================  ==================

A core of 23,843 um2 at 1.5:1 with the margins of ``hbu`` needs a die of
about 191.8 um, but the die area cap leaves 442 pitches as the widest
outline, since 443 pitches give 24,416.5 um2. On 442 pitches the core holds
release 1.0's placement at 65.7%, above the floor. The derivative's own
placement fills it at 65.62% (``runs/14-compact.rst``). The margins of
``hbu`` are kept, because a narrower margin lowers the utilization and a
trial route of two abutted copies passes with them (Section 19.4).

19.3  Macro placement
---------------------

The macro row of ``hbu`` with a channel of 10 um at every pin edge needs
133.76 um of macros, six channels and three gaps, 194.4 um in all, and does
not fit the core of 188.784 um. Two placements were weighed before the first
run:

* **Shared accumulator channel.** ``u_acc1`` is turned to MY and shares a
  channel with ``u_acc2``. This gives five channels of about 10.75 um in one
  north row, but two accumulate loops then share one channel. Each bank has
  267 signal pins on its pin edge, so 534 pins face that channel, against 406
  in the busiest channel of release 1.0, and the loops are the tightest
  one-cycle paths of the block (read data at 240 ps, the forward mux and a
  40-bit add).
* **Stacked topology banks.** ``u_topo0`` and ``u_topo1`` are stacked in one
  column at the west edge of the core, both in MY, so that their pins face
  the channel of ``u_pos0``. This also gives five channels, of about 12.5 um,
  and every accumulator keeps a channel of its own, as wide as in release
  1.0. The topology banks carry the least traffic of the nine (one 32-bit read
  a triplet), and the sequencer that reads them already sits in the channel
  of ``u_pos0``, whose addresses it forms.

The second placement was chosen. Its price is ``u_topo1``, which leaves the
north row and takes 8.36 x 42 um of the west band, where the ingress and
``hbu_control`` sit. The placement is given from west to east in the table
below, with what sits in each channel.

========  ========================  ===========  ==========  ==================================
Order     Item                      Orientation  Width (um)  Holds
========  ========================  ===========  ==========  ==================================
1         ``u_topo0`` above         MY           8.36        flush with the west core edge
          ``u_topo1``
2         channel                                12.48       sequencer, topology and position
                                                             writes from the ingress
3         ``u_pos0``                R0           16.72
4         gap                                    0.24
5         ``u_pos1``                MY           16.72
6         channel                                12.49       gather of the position copies
7         ``u_pos2``                R0           16.72
8         gap                                    0.24
9         ``u_table``               MY           16.72
10        channel                                12.49       table read, donor accumulate loop
11        ``u_acc0``                R0           16.72
12        channel                                12.49       hydrogen accumulate loop
13        ``u_acc1``                R0           16.72
14        channel                                12.93       acceptor accumulate loop
15        ``u_acc2``                R0           16.72       flush with the east core edge
total                                            188.78
========  ========================  ===========  ==========  ==================================

The stacked banks stand 0.24 um apart, on the M4 grid, for the same reason
as the gaps between back-to-back macros. The accumulators are 84 um deep and
end on the north edge, which leaves a band of 39.0 um of rows south of their
keep-outs for the drain, the egress, the pass-through and the lower ends of
the accumulate loops. The stack leaves 38.7 um south of ``u_topo1``, and the
other macros leave 81 um. The force pipeline fills the band south of the
position copies and the table, as in ``hbu``.

19.4  Pins
----------

The ports, the pin order and the pin edges are those of release 1.0, and the
pin script places them anew on the edges of the derivative and on its
tracks. The link pins run from 4.0 um at a pitch of 0.240 um up to
34.956 um, 30% of the die height. The keep-outs of ``u_topo1`` and the
accumulator banks begin at 39.81 and 40.05 um, so no link pin faces a macro
on either edge, and the registers behind them can sit next to the pins. With
the band of ``hbu``, 45% of the die height, 36 east pins would face
``u_acc2`` or its keep-out. The south pins follow the rule of ``hbu`` on the
new width. Sign-off's frozen check holds the ports and the edge and order of
the pins to the routed layout of release 1.0, since it compares their order
and not their positions. A trial route of two abutted copies of the
derivative's abstract, pin to pin, is made by ``make compact-pair-route``
(``runs/14-compact.rst``).

19.5  Layout
------------

The derivative uses the stage scripts of ``hbu`` with its own variables
(``scripts/compact.mk``): the die width, the macro placement, the link pin
band and the hold target at the SRAM inputs of the grade (Section 18.2),
with the functional constraints of ``hbu`` unchanged. The power grid is that
of ``hbu`` on the new core. The spare cells and decaps follow the rules of
``hbu``, which give 65 spare groups of 9 cells on a 17.0 um grid and 3,554
decaps of 616.6 um2. Synthesis maps to LVT and RVT, and no SLVT cell is
used.

The chip's bump array runs across each row of units, so a copy of the
derivative sees the bumps at an offset that moves by 18.144 um from copy to
copy along a row and by 35.696 um from row to row. The static drop is
analysed at every offset that the copies of the 4 x 12 array see, and the
worst one is signed off. Of the 48 offsets, copy 8 of row 3 gives the highest
drop, 1.90% on VSS, in the north-west corner beside the stacked topology
banks (*HBU integration notes*, Section 11.3).

20  Low-power compact derivative
================================

The low-power derivative is level ``hbu_compact_lp``: the function of
release 1.1 at 941 ps in the outline, floorplan, macro placement, pins, pin
order and supply grid of ``hbu_compact`` (Section 19), synthesized, placed,
clock-tree built and routed anew, with its power recovered. Every target of
``hbu_compact`` holds for it. Its limits add two goals on sign-off's power at
TT on the workload run: the whole unit at most 40.0 mW (``power_mw``) and the
standard cells at most 11.0 mW (``power_mw - macro_power_mw``). The die area
is held to that of ``hbu_compact`` (24,306.0 to 24,306.8 um2), so that a copy
drops into its slot. Its build folder is ``build/compact_lp`` and its
sign-off configuration ``signoff/hbu_compact_lp.toml``.

20.1  Where the power goes
--------------------------

The figures below are sign-off's power runs at TT on the workload run (7,493
cycles at 941 ps) of the release run of 1.4 (``runs/17-release-1.4.rst``),
split by ``scripts/power_table.py`` from sign-off's table by instance: release
1.1 (``hbu_eco1``), ``hbu_compact`` and the derivative; run 14 and run 16
(attempt 6) gave the same figures on the same final DEFs. The macro
allowance is the full-rate macro power of the drop analysis (3.0, 1.6 and
0.9 mW a macro), which sign-off adds to each macro instance whatever its
activity; the macro views are the macros' Liberty power.

=======================================  ===========  ===============  ==================
mW at TT, workload run                   release 1.1  ``hbu_compact``  ``hbu_compact_lp``
=======================================  ===========  ===============  ==================
``power_mw``                             56.17        55.88            38.49
``macro_power_mw``                       44.18        44.19            27.69
  macro allowance                        17.20        17.20            17.20
  macro views                            26.98        26.99            10.49
cells (``power_mw - macro_power_mw``)    11.99        11.70            10.80
``clock_power_mw``                       2.75         2.41             1.80
``sequential_power_mw``                  4.07         4.05             3.93
``combinational_power_mw``               5.17         5.24             5.07
=======================================  ===========  ===============  ==================

The cells by class, from the same runs (the clock tree above the gates toggles
in every cycle; below a gate it toggles in the cycles in which the gate is
open; repair buffers are those of timing and design repair, and the port
buffers):

==============================  ============  ===============  ==================
mW (cells)                      release 1.1   ``hbu_compact``  ``hbu_compact_lp``
==============================  ============  ===============  ==================
logic                           4.32          4.28             4.05
flops                           4.07          4.05             3.93
clock tree below the gates      1.46 (846)    1.20 (514)       1.15 (604)
clock tree above the gates      1.06 (78)     0.98 (71)        0.46 (23)
repair buffers                  0.70 (3,414)  0.74 (2,315)     0.71 (3,079)
clock gates                     0.23 (248)    0.23 (248)       0.20 (146)
hold buffers                    0.15 (2,958)  0.21 (3,388)     0.31 (5,046)
==============================  ============  ===============  ==================

Each macro's view gives it 1.345 pJ on each clock edge whatever its chip
enable, 2.86 mW at 1.0625 GHz, so the nine macros of ``hbu_compact`` draw
26.99 mW whether they are accessed or not. The chip enables and clock edges
on the workload run, from sign-off's pin activity of the derivative:

================  =================  ===========  =====================  ===================  =====================
Macro             Kind               Enable       Clock edges, compact   Clock edges, lp      Views (mW), compact/lp
================  =================  ===========  =====================  ===================  =====================
``u_acc0..2``     fakeram_256x128    58.1%        100%                   58.3%                3.01 / 1.82
``u_pos0..2``     fakeram_256x64     27.3%        100%                   27.6%                2.99 / 0.92
``u_table``       fakeram_256x64     27.3%        100%                   27.6%                2.99 / 0.92
``u_topo0``       fakeram7_256x32    20.5%        100%                   20.7%                2.99 / 0.73
``u_topo1``       fakeram7_256x32    17.1%        100%                   17.3%                2.99 / 0.63
================  =================  ===========  =====================  ===================  =====================

A macro's gate opens also in the reset cycles, so its clock edges are a few
tenths of a point above its enable rate. The saving at the macros, 16.5 mW,
rests on the macros' typical-only views, whose clock power does not depend
on the enable: it is an estimate. A compiled memory spends less on an idle
clock edge than on an access, so in silicon part of it is already saved
inside the memory.

The enable rate of the register clock gates on the workload run, by unit
(the enable is the mean over the flops of a unit, weighted by flops; the
power is that of the gates with all that they clock, from the derivative's
run):

=====================  ===================  ========  ====================  =====================  =====================
Unit                   Gates, compact / lp  Flops     Enable, compact / lp  Lowest to highest, lp  mW, lp
=====================  ===================  ========  ====================  =====================  =====================
``u_force``            206 / 94             6,057     22.0% / 22.0%         17.3% to 35.7%         3.74
``u_link_in``          19 / 20              1,840     11.2% / 7.2%          0.3% to 100%           0.39
``u_sequencer``        4 / 4                399       23.3% / 23.3%         17.3% to 100%          0.24
``u_accumulator0..2``  3 / 3 each           228 each  24.6% / 24.6%         17.3% to 100%          0.15 to 0.19
``u_control``          5 / 5                292       20.9% / 20.9%         0.3% to 100%           0.15
``u_drain``            2 / 2                152       24.6% / 24.6%         10.5% to 100%          0.09
``u_link_out``         2 / 2                135       16.0% / 16.0%         11.4% to 100%          0.06
top level (reset)      1 / 1                7         100% / 100%           100%                   0.02
macros                 0 / 9                none      see above             17.3% to 58.3%         10.49 with the macros
=====================  ===================  ========  ====================  =====================  =====================

20.2  Macro clock gates
-----------------------

Each SRAM wrapper clocks its macro through a clock gate of its own
(``eco/0006``): the macro is clocked only in the cycles in which its chip
enable is high. The gate's enable is the chip enable or the internal reset,
as for every other gate, so that each macro sees clock edges with its chip
enable low through the reset, before any access. A macro that a test never
accesses (``u_topo1`` in the runs ``first_flit``, ``reload``, ``surplus`` and
``reset_sweep``) then still reports to the testbench's SRAM enable rule, and
no access is counted. Its test enable is ``scan_en``, so that the macros are
clocked in shift as in release 1.1. The function is bit-exact: the macros hold
their read data while the chip enable is low, and every read is used in the
cycle after its access.

The gate is ``ICGx8DC``, the largest gate of the kit, placed by the placer in
the channel at its macro's clock pin (2.2 to 6.0 um from the pin). A macro
clock pin is 0.025 pF, about 28 fF with its wire, beyond the 23 fF end of the
tables of an ``ICGx1``, which would give about 200 ps of rise at TT there
against sign-off's clock slew bar of 60 ps. The ``ICGx8DC`` gives about
34 ps at TT and 55 ps at SS at 28 fF by the kit's Liberty; with sign-off's
parasitics the rise at the macro clock pins is 25.7 to 26.8 ps at TT and
40.2 to 41.3 ps at SS (the table of the run record).

The chip enable now also meets the setup of the gate, whose clock pin lies
earlier in the tree than the macro's; the enables come from registers and
short paths. The macro clock pins stay balanced with the registers around
them (from -10.4 to +11.7 ps of the mean register arrival at SS, -6.0 to
+11.5 ps at TT, with sign-off's parasitics), since the accumulate loop starts
at a macro clock pin (+56.2 ps, ``hbu_compact`` +78.0 ps) and every macro
input keeps at least +10 ps of hold at FF (+17.6 ps).

20.3  Register banks
--------------------

Two changes to the register banks were called for by the power reports:

* **Ingress flit register** (``eco/0007``). In ``hbu_compact`` the always-open
  gate of the ingress control bank clocked 148 flops and 9 tree buffers in
  every cycle (0.31 mW), 128 of them the west flit register, while
  ``west_valid`` is high in 42% of the cycles. The flit register now has a gate
  of its own, enabled by ``west_valid`` or the reset; it feeds only the decode
  and the queues, which read it with the valid register alone. The gate's
  enable comes from the ``west_valid`` pin within the link's input budget.
* **Stage gates of the force pipeline** (``eco/0008``). The clock tree above
  the gates toggles in every cycle, and each gate is one of its sinks. Of the
  258 gates of the fourth attempt, 140 in the force pipeline (the delay chains,
  the result registers of the multiplier banks and the seed registers of the
  reciprocal square root) load with the valid bit of one stage alone, several
  gates to a stage. ``hbu_force`` now makes one gate a stage, and these banks
  take the clock of their stage; banks whose enable joins several stages keep
  their own gates. The gates fell from 258 to 146, the tree above them from
  0.72 mW (44 buffers) to 0.46 mW (23), the gates from 0.30 to 0.20 mW, while
  the trees below them rose by 0.06 mW and the hold buffers by 0.12 mW.

The ten other banks whose gate is open in every cycle of the workload (the
control registers, counters and the reset register of the units) draw
0.29 mW with their gates, and the hold buffers drew 0.21 mW in
``hbu_compact``; neither was changed. The combinational cells draw about
4.0 mW, most of it in the force pipeline. Operands that toggle in the shared
multipliers while their results are not used were named as a candidate
within that share; the operands come from gated registers, and this was not
measured apart, so no change was made there.

20.4  Layout
------------

The derivative uses the stage scripts of ``hbu`` with its own variables
(``scripts/compact_lp.mk``), and the die, macro placement, pin band, grid,
hold target at the SRAM inputs and floorplan check of ``hbu_compact``
through that level's variables. Its SDC is the functional SDC of ``hbu``; no
report showed that the macro gates need more. Three settings of its own come
from the power runs of the attempts (``runs/16-compact-lp.rst``):

* synthesis prices power at 1% of area for 1% of power, judged on a dump of
  the ports on the workload run of the testbench of release 1.1
  (``tests/power/hbu_port_dump.sv``; no clock gate is inferred);
* the clock tree aims at 80 ps of slew at SS on register clock pins, and its
  skew limit is 35 ps: at 60 ps and 25 ps the tree builder padded the gated
  branches with delay, 929 to 952 buffers against 512 to 627;
* layout repair gives slack beyond its target for area and power, at high
  effort.

The ports, pin order and pin positions are those of ``hbu_compact``: the pin
script places them from the same netlist ports and floorplan, and
``make lp-check-pins`` compares its output with that of ``hbu_compact``.
The drop is analysed again at all 48 offsets of the chip's bump array, since
the layout is new, and the worst is signed off (*HBU integration notes*,
Section 12).


21  Deep-list derivative
========================

The deep-list derivative is level ``hbu_deep``: the low-power unit of
Section 20 with a topology list of up to 2,048 triplets instead of 512, held
in eight 256 by 34 macros whose words carry two parity bits. Denser
hydrogen-bond networks need up to eight triplets a bead, and the list stays
resident for many steps, so a flipped bit in it is caught and reported
instead of corrupting forces until the next reload. It runs at 941 ps at SS,
0.63 V, 100 C, in the outline, pins and pin positions of release 1.0, so that
a copy drops into a slot of release 1.0. Its build folder is ``build/deep``
and its sign-off configuration ``signoff/hbu_deep.toml``.

21.1  Targets
-------------

Every target of ``hbu_compact_lp`` holds, but for the outline and the power
goals. The targets that differ are given in the table below.

=============================================  ================================
Target                                         Deep-list derivative
=============================================  ================================
outline, pins and pin positions                those of release 1.0
                                               (211.68 x 141.12 um)
list of the workload run                       at most 549.5 intervals,
                                               sustained ratio at most 1.0
2,048-triplet list                             at most 2,085.5 intervals
2,048-triplet list against its 256-triplet     at most 1.0 (no stall at a
prefix, (N2048 - N256) / (1,792 intervals)     bank switch)
power at TT, workload run                      at most 46.0 mW
standard cells at TT, workload run             at most 11.5 mW
link pins                                      every macro keep-out in their
                                               band 10 um or more from the
                                               edge
hold slack at the west flit port registers,    aim +5 ps
FF
=============================================  ================================

The power goals take sign-off's fixed allowance of 0.96 mW for each 256 by 34
bank at full rate, the 0.9 mW of a 256 by 32 macro scaled by the word width,
which is an estimate.

21.2  Topology list
-------------------

Triplet *t* is held in bank *t* / 256 (``u_topo0`` to ``u_topo7``) at word
*t* mod 256. Bits [31:0] of a word are the topology word of release 1.1
(Section 6), taken from data bits [31:0] of the configuration flit; data bits
[63:32] are ignored. Bit 32 is the even parity of word bits 0, 2, ..., 30
and bit 33 that of bits 1, 3, ..., 31, both computed by the unit, so any
single flipped bit and any two flipped neighbours are detected.

The register ``LIST_DEEP`` selects the decode of the configuration flits. It
resets to 0, and while it is 0 every flit is decoded exactly as in release
1.1, so that a host written for release 1.1, which may rely on the clamp at
512 and on the ignored bits and addresses, sees the same results. The decode
of a flit follows the value of ``LIST_DEEP`` when the flit is decoded, so a
write to it governs the flits after it. The address map of the derivative is
given in the table below; the other addresses are those of Section 6.

===============  ===============  =============================================
Address          Target           Data
===============  ===============  =============================================
0x0000-0x01FF    ``u_topo0-1``    topology word of triplet *a*, either setting
0x0401           TRIPLET_COUNT    [11:0] triplets of the step
0x0405           PARITY_INJECT    [1:0] XORed into bits [33:32] of the next
                                  topology write; with ``LIST_DEEP`` set only
0x0406           LIST_DEEP        [0] deep list, either setting
0x1000-0x17FF    ``u_topo0-7``    topology word of triplet *a*; with
                                  ``LIST_DEEP`` set only
===============  ===============  =============================================

``TRIPLET_COUNT`` holds bits [11:0] of its data in either setting of
``LIST_DEEP``. On entering COMPUTE the unit
samples ``LIST_DEEP`` with the other registers, and the step issues
min(``TRIPLET_COUNT``, 2,048) triplets with it set, or min(bits [9:0], 512)
with it clear. ``PARITY_INJECT`` applies to the next topology write through
either range in either setting of ``LIST_DEEP`` and clears in the cycle that write is stored in its bank. A
second write to it before then replaces the value, and reset clears it, so
software and the testbench can plant an error without reaching into a
macro.

Every word read for a step is checked in both settings. A word whose bit 32
or bit 33 differs from the parity of its bits [31:0] is treated as a triplet
with its skip flag set: it adds nothing, counts as skipped and touches the
memories that a skipped triplet touches. It also sets the parity flag of the
step.

21.3  Status flit
-----------------

The status flit keeps every field of release 1.1 in place. The five outcome
counts are 12 bits wide, with bits [9:0] in place and bits [11:10] in the
bits given in the table below.

===========  =====================================================================
Bits         Field
===========  =====================================================================
[108:107]    computed count, bits [11:10]
[110:109]    skipped count, bits [11:10]
[112:111]    out-of-range count, bits [11:10]
[114:113]    zero-distance count, bits [11:10]
[116:115]    beyond-cutoff count, bits [11:10]
[117]        parity flag: a word of the step failed its parity
[119:118]    zero
===========  =====================================================================

The parity flag is cleared when the unit enters COMPUTE, like the counts, and
by reset. With ``LIST_DEEP`` clear the high count bits stay 0, since a step
issues at most 512 triplets.

21.4  Throughput and sums
-------------------------

The sequencer issues one triplet an interval across every bank switch. It
reads only the bank of the triplet, and a local write to a bank waits only
for a cycle in which that bank is not read. At an interval of 2 a list of
*n* triplets takes 2*n* + 51 cycles at the pins, 4,147 cycles for 2,048
triplets against a bar of 4,172.

The force sums still cannot wrap. The analytic bound of g1 and g2 in
Section 7.2 is 33,591,298 in magnitude, so a force on one bead in one
triplet is at most 67,182,596 (F_H = g2 - g1), and the sum of 2,048 such
forces is at most 137,589,956,608, just above 2^37 and far inside the 40-bit
field (2^39). The drain's sum of three banks is at most four times the bound
of g a triplet, 275,179,913,216 over 2,048 triplets, below 2^39 as well.
The largest g1 and g2 that the search of ``model/saturation_bounds.py``
reached are 10,900,196, a third of the bound.

21.5  Memories and floorplan
----------------------------

The derivative holds fifteen macros: the three accumulator banks (16.72 x
84 um), the three position copies and the table (16.72 x 42 um) and the eight
topology banks (8.93 x 42 um), 10,023 um2 against 7,724 um2 in release 1.0.
Each is clocked through its own ``ICGx8DC`` gate as in Section 20.2. The
sequencer reads one bank a triplet, so seven banks are idle in every read
cycle; on the workload run ``u_topo2`` to ``u_topo7`` are clocked only
through the reset.

About 8,200 um2 of cells and 10,023 um2 of macros fill 61.9% of release
1.0's core (209.52 x 138.78 um) when placed, so the derivative keeps release
1.0's outline. The macros stand in stacks of two, 84 um tall, along the north
edge, with a channel of at least 10 um at every pin edge, as given in the
table below (west to east; a stack lists its north macro first).

=======  ==============================  ===========  ========  =============================
Slot     Macros                          Orientation  Width um  Channel faces
=======  ==============================  ===========  ========  =============================
1        channel                                      11.02     link pins, ``u_topo0-1``
2        ``u_topo0``, ``u_topo1``        R0           8.93
3        gap                                          0.25
4        ``u_topo2``, ``u_topo3``        MY           8.93
5        channel                                      11.05     ``u_topo2-5``, 316 pins
6        ``u_topo4``, ``u_topo5``        R0           8.93
7        gap                                          0.25
8        ``u_topo6``, ``u_topo7``        MY           8.93
9        channel                                      11.05     ``u_topo6-7``, ``u_pos0-1``,
                                                                436 pins
10       ``u_pos0``, ``u_pos1``          R0           16.72
11       channel                                      11.04     ``u_pos2``, ``u_table``
12       ``u_pos2``, ``u_table``         R0           16.72
13       channel                                      11.04     ``u_acc0``, donor loop
14       ``u_acc0``                      R0           16.72
15       channel                                      11.04     ``u_acc1``, hydrogen loop
16       ``u_acc1``                      R0           16.72
17       channel                                      11.41     ``u_acc2``, acceptor loop
18       ``u_acc2``                      R0           16.72
19       setback                                      12.06     link pins
=======  ==============================  ===========  ========  =============================

The stacks end 84.3 um below the core's north edge, at y = 55.58 um, so the
band of rows below them is 54.5 um high and holds the force pipeline, the
link units and the drain. The link pins of release 1.0 reach y = 59.72 um,
beside the lower macros of the end stacks, so the west channel and the east
setback keep every macro keep-out in the pins' band at least 10 um from the
edge (10.10 um). The plan's arrangement, which shares one channel between
the mirrored stacks of position copies and table (556 macro pins) and sets
both ends back, placed with 41 ps and built its clock tree with 45 ps more
negative slack and 1,125 more cells, and was not taken
(``runs/18-deep.rst``, Section 2).

21.6  Layout
------------

The derivative uses the stage scripts of ``hbu`` with its own variables
(``scripts/deep.mk``): the outline, pins, grid and hold target at the SRAM
inputs of release 1.0 and ``hbu_compact``, and the synthesis, clock tree and
repair settings of the low-power derivative (Section 20.4) through that
level's variables, with the macro masters of ``MACROS``. Its SDC is the
functional SDC of ``hbu``. The pin script places every pin where it places
those of ``hbu`` (``make deep-check-pins``), and sign-off's frozen check
holds ports, pins, pin order and outline against release 1.0's final DEF
without its two 256 by 32 banks, which the derivative's macro views do not
hold. The drop is analysed at all 48 offsets of the chip's bump array, and
the worst is signed off (*HBU integration notes*, Section 13).

21.7  Verification
------------------

The derivative's testbench is that of release 1.1 with the patch
``eco/0012``: its SRAM enable rule knows fifteen memories and owes each read
of a step to the bank of its triplet, and it adds the run ``+test=deep``
(seed 11). The eleven runs of release 1.1 keep their stimulus, cases and
expected values and never write ``LIST_DEEP``, so they check that the
derivative decodes as release 1.1 does (DR-20). The new run loads 2,048
triplets in shuffled order through both address ranges, with runs of one
donor across every bank boundary, and checks every flit of these steps
against the model (``model/gen_deep_case.py`` in the patched copy writes its
cases):

* the whole list, and its 256-triplet prefix, which give
  ``FIGURE deep_list_cycles`` and ``FIGURE deep_short_list_cycles`` at the
  pins;
* a count above 2,048, with unchanged words written during COMPUTE, and a
  count of 1,500;
* steps with ``LIST_DEEP`` clear, with writes to 0x0405 and 0x1000 to 0x17FF
  that must be ignored and a count of 0x800 + 300 that must issue 300;
* single and double parity errors planted with ``PARITY_INJECT`` on the first
  and last triplets of banks, a clean write after each, a step after the
  repair with the flag clear, and a reset with an injection pending;
* steps in which each outcome counts 1,024 or more, so the high count bits
  are seen.

Every status flit's counts must add up to the count issued, and the run fails
if the 1,792 triplets beyond the prefix take more than 1,792 intervals. Its
noise flits stay off 0x0405, 0x0406, 0x1000 to 0x17FF and the map of release
1.1.

22  ECO 2
=========

ECO 2 (level ``hbu_eco2``, release 1.6) is release 1.1 with delay added in
metal and vias alone, in front of the SRAM inputs that kept less than
+10 ps of hold at FF, so that release 1.1 keeps the rule of the speed grade
and the derivatives (Section 18.2). Its function, RTL, testbench, model,
design description, constraints, outline and pins are those of release 1.1,
and every limit is that of ``hbu_eco1`` with no cell added, removed, moved or
resized. The layout is ``build/eco2``, made by ``eco/eco2.tcl`` from the routed
database of ECO 1 (Section 17), which ``make`` rebuilds from the sources.

22.1  Pins to fix
-----------------

The pins come from the SRAM hold check on sign-off's extraction of release
1.1's final layout, because the flow's extraction reads 1.3 to 1.8 ps more on
them. ``scripts/eco2_pins.py`` writes the check's pins under the bar into
``eco/eco2_pins.txt``, and every sign-off run of the level writes the list
again from the sign-off run of ``hbu_eco1`` and compares it. The five pins are
given in the table below.

==========  =============  ============  ====================  ===========================================
Macro       Pin            Hold FF (ps)  Driver                Other loads of the net
==========  =============  ============  ====================  ===========================================
``u_pos2``  ``wd_in[38]``  +6.3          INVx5 ``_049285_``    ``u_pos0``, ``u_pos1``, table's hold buffer
``u_pos0``  ``wd_in[44]``  +7.2          INVx5 ``_049291_``    hold buffers of ``u_pos1``-``2`` and table
``u_pos1``  ``wd_in[38]``  +8.6          INVx5 ``_049285_``    as for ``u_pos2``
``u_pos2``  ``wd_in[36]``  +8.6          INVx5 ``_049283_``    ``u_pos0``, ``u_pos1``, table's hold buffer
``u_pos2``  ``wd_in[62]``  +9.4          INVx5 ``_049309_``    ``u_pos0``, ``u_pos1``, table's hold buffer
==========  =============  ============  ====================  ===========================================

Each driver is the inverter after a ``u_control.write_data`` flop, 45 um south
of the macro row. A bit is fixed at its net, not at its pin: every position
copy pin of the bit moves behind the delay, because moving one pin alone
makes the wire to the others faster. On bits 36, 38 and 62 the table's hold
buffer moves too, since with only the position pins moved the driver lost
about 30 fF of load and the table's pins fell to +13 ps.

22.2  Delay stages
------------------

The stages are free spare cells of groups 49, 50, 51 and 57, which stand in
the channels of the position copies (Section 12.4). Groups used by ECO 1 are
left alone. A stage must be a buffer or an even number of inverting cells,
from the forms below, whose other inputs stay on the group's tie net:

* INVx2;
* NAND2x1 with both inputs joined;
* NOR2x1 through ``A``, and AOI21x1 through ``B`` with ``A1`` and ``A2`` tied low;
* AO22x1 as a buffer, with ``A1`` and ``A2`` joined.

OAI21x1 is never a stage, because with any input tied low its output is stuck
at 1. For each net the script takes the free cells of the stage's form that
lie nearest the moved pins. The cells used are given in the table below, with
the centre of each cell.

===============  ========  ================  ===============================================
Instance         Cell      Centre (um)       Function
===============  ========  ================  ===============================================
``spare_57_1``   INVx2     78.95, 131.35     bit 38, first stage
``spare_57_2``   INVx2     79.16, 131.35     bit 38 to three position copies and table buffer
``spare_49_7``   AO22x1    34.91, 111.11     bit 44 to ``u_pos0``
``spare_50_1``   INVx2     78.95, 111.11     bit 36, first stage
``spare_50_2``   INVx2     79.16, 111.11     bit 36 to three position copies and table buffer
``spare_51_1``   INVx2     83.43, 111.11     bit 62, first stage
``spare_51_2``   INVx2     83.65, 111.11     bit 62 to three position copies and table buffer
===============  ========  ================  ===============================================

An AO22x1 on the three-copy nets gave the most delay but 232 ps of slew at SS
on ``u_pos0`` ``wd_in[62]``, over the macros' limit of 227 ps, which their
Liberty states as ``default_max_transition`` and the timer does not apply to
their pins. The script therefore checks that limit at every moved SRAM pin,
and holds every touched path to +15.7 ps of hold at FF on the flow's
extraction, the bar plus the largest gap measured between the two
extractions. Seven cells of four groups are used, and 538 spare cells stay
free.

22.3  Layout
------------

The script disconnects the used inputs from their tie nets, connects the
stages, destroys the wires of the 15 nets that gained or lost a pin (four
drivers' nets, seven new nets and four tie nets) and routes them again
between the wires of all others. It adds, removes, moves and resizes no cell,
and the filler cells stay in place, so no fill is removed or restored.
Sign-off of the level compares the layout with release 1.1's final DEF and
keeps the ports, pins, pin order, outline, placement, base layers and clock
tree with nothing excepted.

23  SRAM input slew: ECO 3 and the deep-list relayout
=====================================================

Release 1.7 brings the slew at every SRAM input pin, at SS on sign-off's
extraction, to 227 ps or less on every level that a slot takes. The setup
and hold tables of every SRAM input are characterized for an input
transition of 9 to 227 ps, and the macros' Liberty states 227 ps as its
``default_max_transition``. The timer applies that default to output pins
alone and the constraints of release 1.0 set no limit, so neither the flow's
repair nor sign-off's electrical check held the SRAM inputs to it. In
releases 1.0, 1.1 and ECO 2, ``we_in`` of the three position copies reached
255.1 to 255.8 ps, and in release 1.5 three topology bank inputs of the
deep-list derivative up to 240.7 ps. A real macro's setup and hold grow with
the input slew, so a figure taken beyond the range is no sign-off figure.

23.1  The rule
--------------

Every pin of a level under the rule, SRAM inputs included, has a slew of at
most 227 ps. The constraints are in picoseconds, the time unit of the first
Liberty file read, so the rule is ``set_max_transition 227
[current_design]``, in ``constraints/hbu_slew.sdc``; written as 0.227 it holds
every pin to 0.227 ps. Two levels read it: ECO 3 (``hbu_eco3``) in sign-off's
``func`` and ``shift`` modes, and the deep-list derivative (``hbu_deep``) there
and in its layout stages, which read it after the functional constraints
(``SDC_RULES``); its synthesis does not read it. The files that every level's
flow reads, ``constraints/hbu_func.sdc`` and ``constraints/hbu_common.tcl``,
leave it out, since release 1.0's placement has 99 pins over 227 ps and the
layouts that are kept would change.

The project's SRAM input slew check (``check-macro-input-slew``) is one of the
own checks of every level. It times every SRAM input at SS on sign-off's
extraction against 227 ps. On ``hbu_eco3`` and ``hbu_deep`` it also requires
the rule in both modes of the level's configuration, reads it back from the
timer, and fails on a limit under 1 ps or over 227 ps and on any pin of the
design over it. Its faulty inputs are 300 fF planted at one SRAM input in
the parasitics, and the rule written as 0.227. On ``hbu``, ``hbu_eco1`` and
``hbu_eco2`` it fails on the three ``we_in`` pins; those three levels are kept
as released and stay open on it, each with a row of the project's own in
``tb/pending`` (key ``LEVEL/check-macro-input-slew``) that names the three
pins and the figure they stay within. The own checks count a failure of a
listed check as a listed miss only when the check ran to its end and failed
on exactly the items of its row, within the row's figure; any other failure
fails, and so does a listed check that passes. The faulty inputs of that
listing are 300 fF at another SRAM input, no sign-off parasitics, and on a
level with its own row 300 fF at a ``we_in`` pin.

23.2  ECO 3
-----------

ECO 3 (level ``hbu_eco3``, release 1.7) is ECO 2 with the write enable of the
three position copies rebuffered from spare cells, in metal and vias alone.
Its function, RTL, testbench, model, design description, outline, pins and
abstract are those of release 1.1, and every limit is that of ``hbu_eco2``,
with no cell added, removed, moved or resized. The layout is
``build/eco3``, made by ``eco/eco3.tcl`` from the routed database of ECO 2,
which ``make`` rebuilds from the sources.

One ``AND3x1`` (``_049313_`` at 84.08, 139.05 um, in the channel between
``u_pos1`` and ``u_pos2`` at the north edge) drives the three ``we_in`` pins
and nothing else, with 340.6 ps at its own output on sign-off's extraction.
The ``we_in`` pins of ``u_pos1`` and ``u_pos2`` face that channel; that of
``u_pos0`` lies at 42.89, 138.92 um, 41.5 um west. Each pin moves behind a
stage of its own; the forms are those of ECO 2 (Section 22.2):

===========  ======================  ===============  =================  ===================================
Copy         Stage                   Cells            Centre (um)        Place
===========  ======================  ===============  =================  ===================================
``u_pos0``   INVx2 pair              ``spare_58_2``,  83.65, 131.35;     beside the driver, so that the
                                     ``spare_58_1``   83.43, 131.35      stage carries the 41.5 um wire
``u_pos1``   AO22x1, A1 A2 joined    ``spare_57_7``   81.03, 131.35      beside the pin
``u_pos2``   AO22x1, A1 A2 joined    ``spare_58_7``   85.51, 131.35      beside the pin
===========  ======================  ===============  =================  ===================================

The driver then sees four stage inputs on a net of a few microns in place of
the three macro pins and their wire. Free cells may come from any group; a
cell that ECO 1 or ECO 2 used stays as it is. The stage checks every touched
pin at SS on the flow's extraction against a bar of 227 ps less the largest
excess of sign-off's slew over the flow's at the touched pins, never above
227 ps; on the touched pins the flow reads 0.6 to 5.4 ps more than sign-off,
so the bar is 227 ps. It stops on OAI21 or an inverting form, on a bar over
227 ps and on a touched pin over the bar.

23.3  Deep-list derivative
--------------------------

``hbu_deep`` is laid out again from its own sources, with its synthesis of
release 1.5 and its floorplan, and its layout stages read the rule. Its
locked limits, outline, pins and every other target of Section 21 stay as
they are, and are met again on the new layout: 45.66 mW at TT on the
workload (limit 46.0 mW), 11.28 mW of it in the cells (limit 11.5 mW), setup
+34.4 ps and hold +9.1 ps, every SRAM input at 95.2 ps or less at SS and at
+20.1 ps of hold or more at FF, the worst pin of the design at 146.5 ps, and
a drop of 1.047% at the worst of the 48 bump offsets. The repair under the
rule added cells: 54,967 in the final layout against 53,243 in release 1.5.
Its abstract equals release 1.0's byte for byte.

23.4  Levels kept as released
-----------------------------

``hbu``, ``hbu_eco1`` and ``hbu_eco2`` keep their final DEFs and stay open on
the SRAM input slew check; ``hbu_1200``, ``hbu_compact`` and ``hbu_compact_lp``
keep theirs and pass it without the rule (206.7 ps at most at their SRAM
inputs). A slot of release 1.0 or 1.1 takes ``hbu_eco3``.
