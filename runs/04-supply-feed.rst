.. =============================================================================
.. 04-supply-feed.rst : bump feed points and the upper grid
.. =============================================================================

===================================
Run 4: bump feed points and grid
===================================

A grid fed over all its top straps shows too little drop, so the sign-off
configuration was given feed points that stand for the chip's connection from
above: 16 um micro-bumps on a 43.2 by 45.8 um checkerboard of VDD and VSS, each
feeding the M9 straps of its own net that lie under it at four points. With the
grid of run 3 (M7 straps of 0.544 um every 10.8 um, M8 and M9 straps of 1.6 um
every 21.6 um per net) the drop check failed::

    fail drop/VDD: 3.4559 % (at most 2), 24.2 mV at _049144_ (39.825, 137.97)
    fail drop/VSS: 2.8419 % (at most 2), 19.9 mV at clkbuf_leaf_112_clk (10.584, 126.36)

Sign-off reads M7, M8 and M9 at 0.401 ohm a square, so a 1.6 um strap has
0.25 ohm per um. The macros draw 44 of the 56 mW, through the channels at the
top edge, where the last M8 strap of each net ended 21 um below the core edge.
About half of the drop came from the grid below M9 and half from spreading the
bump currents along M8 and M9.

The grid now has M7 straps every 5.4 um per net, and M8 and M9 straps of
2.0 um (the widest that M8 allows) every 6.48 um per net, and the feed points
were redrawn for the new straps. The table below gives the figures before and
after.

================  ===========  ===========
Figure            Run 3 grid   Run 4 grid
================  ===========  ===========
Drop, VDD         3.46%        1.11%
Drop, VSS         2.84%        1.12%
Setup (flow, SS)  +26.9 ps     +28.7 ps
Hold (flow, FF)   +8.1 ps      +8.6 ps
================  ===========  ===========

A whole ``make signoff`` from a clean build folder on commit ``c8014ed`` then
ended SIGNOFF OPEN with 28 checks passed and only the record of figures open:
setup +34.5 ps at SS, hold +5.2 ps at FF, 56.1 mW at TT, DRC and LVS clean.
DRC ran on 59 of the die's 294 windows, as sign-off draws them. SRAM timing
and power rest on the typical-only macro views, so those figures are
estimates.
