.. =============================================================================
.. 03-first-route.rst : first routed layout and first whole sign-off
.. =============================================================================

=========================================
Run 3: first routed layout and sign-off
=========================================

The placed design of run 2 was taken through the clock tree, routing and the
final stage to a merged GDS, and ``signoff run signoff/hbu.toml`` was run on
it in full. The tree used LVT BUFx4, BUFx8 and BUFx12 with a skew bound of
25 ps and M5 wire values. The SDC was read again after the tree, so that the
port budgets follow it, and setup and hold were repaired at the slow and fast
corners. Routing used M2 to M7.

The first detailed route left six metal spacing markers on M1 to M4, all in the
10 to 20 nm slot between back-to-back macros::

    u_topo0|u_topo1 at x = 21.644 to 21.654
    u_pos0|u_pos1   at x = 58.948 to 58.968
    u_pos2|u_table  at x = 104.632 to 104.652

The macro obstructions cover M1 to M4 up to their edge, and the M4 spacing of
wide metal is 0.072 um, so the slot itself broke the rule. The floorplan now
keeps back-to-back macros 0.2 um apart, and the router left no violation.

The sign-off run failed on the bench, coverage and gate simulation (one bench
run, then being rewritten, failed on both RTL and netlist, so not a layout
fault) and on the record of figures. Every timing, electrical, layout and deck
check passed. The figures are given in the table below.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Cells (no fill or taps)     50,800
Setup slack, func SS        +32.5 ps
Hold slack, func            +18.3 ps SS, +11.3 ps TT, +6.0 ps FF
Clock                       latency 249 ps, skew 24 ps, port skew 7.7 ps
Global route overflow       0
Router violations, DRC      0, clean beyond the stock block's rules
LVS                         pass, SRAMs as black boxes
Static drop                 1.64%, with every M9 strap fed
==========================  ==========================================

Not judged in this run: the drop from real feed points (run 4).
