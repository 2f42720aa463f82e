.. =============================================================================
.. 02-first-placement.rst : first placement of the full design
.. =============================================================================

=====================================
Run 2: first placement at 941 ps
=====================================

The full RTL at INTERVAL 2 was taken through the floorplan, the scan swap,
timing-driven global placement at a density of 0.60, scan stitching into 16
chains by location, and repair, with the slow-corner Liberty, 5% derates, 10%
on the SRAMs and the port budgets of mode ``func``. The scan enable was left
free during repair, so that the shift paths were repaired too, and held at 0
for the reports. The clock is ideal at this stage.

The results are given in the table below.

==========================  ==============================
Figure                      Value
==========================  ==============================
Cells (taps excluded)       45,946
Standard-cell area          7,517.6 um2
Macro area                  7,724.6 um2
Die, core                   209.385 x 139.590 um, 207.198 x 137.430 um
Utilization                 52.8% at the floorplan, 54.0% after repair
Setup WNS, TNS              +23.1 ps, 0 ps
Hold WNS, TNS               -9.7 ps, -64.3 ps (ideal clock, no hold repair)
Scan chains                 16, of 597 to 598 flops
SLVT share                  0%
==========================  ==============================

The worst setup path runs from an accumulator sum register through the drain's
three-bank sum into the force flit register::

    Startpoint: u_accumulator0.sum[47]$_DFF_P_
    Endpoint: u_drain.own_flit[79]$_DFF_P_
      95.5   95.5 ^ u_accumulator0.sum[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     ...
     853.5   data arrival time
     876.6   data required time
      23.1   slack (MET)

The next paths (+24.3 to +30.5 ps) are carry-save reductions of the force
pipeline's shared multipliers, behind their operand muxes. No long path needs
an RTL change at this stage. The hold misses are direct scan-chain links and
input ports into nearby flops, which are repaired after the clock tree.

The placed design passed equivalence with the RTL (scan enable held at 0, scan
outputs removed), ``signoff run --early`` on the DEF (lock, sdc, constrained,
exceptions, taps), and the floorplan and scan check.

Not run at this stage: clock tree, routing, extraction, the fast corner and
mode ``shift`` timing.
