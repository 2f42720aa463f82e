.. =============================================================================
.. 01-interval.rst : trial synthesis and the initiation interval
.. =============================================================================

======================================
Run 1: trial synthesis and INTERVAL
======================================

The full RTL was synthesized at the slow corner with LVT and RVT cells at each
legal initiation interval, with registers kept one for one. The package
parameter ``INTERVAL`` was changed in a copy of ``rtl/hbu_pkg.sv`` for 3 and 4.
The force pipeline was also synthesized alone. The table below gives the
counts.

========  ==============  ===========  ====================  ===============
INTERVAL  Cells (top)     Registers    Force pipeline cells  Multipliers
========  ==============  ===========  ====================  ===============
2         43,579          9,559        32,691                24
3         38,879          8,444        27,467                20
4         37,699          8,024        26,616                20
========  ==============  ===========  ====================  ===============

Placement adds taps, repair buffers and the scan swap, which took INTERVAL 2
from 43,579 cells to 45,946 placed cells (run 2). INTERVAL 2 is therefore the
value that comes nearest to 50,000 placed cells, and it is also the fastest
(one triplet every two cycles). The design stays at INTERVAL 2.

The count falls little from 3 to 4, because half of the 24 multipliers at
INTERVAL 2 sit in layers of one or two operations (the Newton steps alone keep
five at every interval), and about 45% of the force pipeline's registers hold
operands that travel with the triplet. The synthesis estimate met 941 ps at
INTERVAL 2 with 16 ps to spare, and missed it by 2 ps at 4, on a sequencer
path that the layout repairs.

Not run: placement at INTERVAL 3 and 4.
