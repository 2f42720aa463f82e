.. =============================================================================
.. 06-abutment.rst : gated scan outputs and the abutment pitch
.. =============================================================================

==================================================
Run 6: gated scan outputs and the abutment pitch
==================================================

Two findings on the layout of run 5 changed the flow, and the design was
rebuilt and signed off again.

The four-state reset check of the final netlist reported::

    FAIL  scan_out       unknown at edge 537 on 12 of the 16 bits, scan_en 0

Each stitched chain ends on a data flop without reset, so ``scan_out`` held
that flop's unknown value in functional mode, where the RTL ties it low. The
stitching script now drives each scan output through an AND with
``scan_en`` in place of the buffer that synthesis left on the port, and the
check then passed::

    PASS  scan_out       known from edge 1 to 537, reset released at edge 17, limit 19

A trial route of two abutted copies from the block's abstract found no access
point on the south pins of the second copy (DRT-0073 on ``clk``). The die was
211.815 um wide, which is 4,412.8 tracks of M5, so only every 16th copy of a
row lands on the chip's M5 track grid. With the copies 212.112 um apart the
same route had no violation. The die width is now a whole number of the
abutment pitch of 0.432 um, the least common multiple of the site width and
the M5 pitch, at 490 pitches: 211.68 x 141.12 um, with 514 rows.

The design was rebuilt from a clean folder on commit ``eb7a0c2`` and signed
off with ``--record``. The placed design filled 53.02% of the new core. Every
check passed but one setup path at SS::

    FAIL  slack   35 of 36 items passed
      fail setup/func/SS: -0.003601 ns (at least 0), unit_id[4] to
      u_link_in.u_local_queue.count[3]$_DFF_P_/D; 1 of 20026 endpoints miss

The strap input enters with half the period as its budget and then runs
through the destination compare of the flit decode into the local queue's
count. The flow's own final report had seen the same path at -7.7 ps. Run 7
removes the path. The table below compares the two layouts.

=============================  ===================  ===================
Figure                         Run 5                Run 6
=============================  ===================  ===================
Die                            211.815 x 141.21 um  211.68 x 141.12 um
Placed utilization             52.96%               53.02%
Setup slack, func SS           +19.8 ps             -3.6 ps
Hold slack, func FF            +11.1 ps             +10.0 ps
Power at TT                    56.0 mW              56.2 mW
=============================  ===================  ===================

The own checks did not run, since ``make signoff`` stops when sign-off fails,
and the figures that this run wrote into ``runs/signoff.csv`` were not kept.
