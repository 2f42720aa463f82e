.. =============================================================================
.. 08-spares-decap.rst : spare cells, decaps and centred feed points
.. =============================================================================

==============================================
Run 8: spare cells, decaps and the feed points
==============================================

The signed-off layout of run 7 had neither spare cells for a metal-only ECO
nor decoupling, and the IR analysis fed the grid from a bump pattern centred
for the earlier die of 211.815 um. Run 8 adds the three on the frozen outline
with no RTL change. The flow fixes 62 spare groups on a 20 um grid before
global placement (558 cells, 61.5 um2, 1.1% of the placed cells), places
5,511 decaps (1,149 um2, 4.0% of the core) after the clock tree beside clock
tree cells and the force pipeline, and keeps plain fill after routing. The
feed points are generated from the floorplan, 5 by 3 bumps centred on the die
(*HBU specification*, Sections 12.4, 12.5 and 14). The testbench now checks
the SRAM enable rule at every macro.

The layout was built from an empty folder by ``make signoff`` with
``--record`` on commit ``12d913d``, in 12 minutes. Sign-off printed::

    SIGNOFF PASS hbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No [[allow]] entry was needed. The structure, equivalence and RTL checks take
the spare flops, whose clock and data are tied low, and the constraint check
counts no endpoint at them. The flow's own constraint check strikes their
unclocked clock pins by name, and the scan check counts them apart
(``0 flops without scan; 62 spare flops (spare_*) left out``). The own checks
of the final netlist passed and each rejected its faulty input. The scan
check's faulty netlist now also turns one chain flop into a plain flop, which
its full-scan line catches. The figures against run 7 are given in the table
below.

=============================  ==================  ==================
Figure                         Run 7 (545b49b)     Run 8 (12d913d)
=============================  ==================  ==================
Cells, final (no fill, decap)  52,482              51,667
Placed utilization             53.02%              53.30%
Final utilization, no decap    55.0%               54.8%
Setup slack, func, SS          +14.2 ps            +20.1 ps
Hold slack, func, FF           +11.8 ps            +6.3 ps
Static drop                    1.17%               1.27% (estimate)
Power at TT, workload          56.2 mW             56.2 mW (estimate)
DRC, router violations         0, 0                0, 0
Mutants, all and control       30 of 30, 19 of 20  30 of 30, 20 of 20
=============================  ==================  ==================

The worst drop is on VSS at (10.9, 125.3) um, in the north-west corner as in
run 7, which in this checkerboard lies farthest from a VSS bump. The centred
pattern moves every bump 1.15 um east and 0.76 um north, and the drop there
rose from 1.17% to 1.27%. VDD drops 0.77%. The hold
slack fell with the new placement. The five worst hold endpoints at FF are all
writes into the position copies, one register from ``u_control.write_data``
to the macro pins, against the macro's 50 ps hold time of its typical-only
view. Hold repair stopped short of its 8 ps margin after extraction. They
pass, but with less than the 4 to 6 ps that a top can lose in flat timing, so
the margin stands in the integration notes.

The ten worst setup endpoints at SS and the five worst hold endpoints at FF
are given below, from ``make worst-paths`` on the final netlist with
sign-off's parasitics. Depth counts the gates between the registers, and the
largest stage is the slowest cell of the path. All ten setup endpoints are in
the force pipeline, in the carry-save rows of the cosine, gradient, angular
and reciprocal square root units, where a 12 to 22 gate adder tree follows a
launch register of 77 to 129 ps at SS. No endpoint of the classes SRAM to
register, accumulate loop, link ports or control is among them.

::

    Class               Slack (ps)  Depth  Largest stage               Start -> end
    force pipeline            20.1     16  SDFHx1_ASAP7_75t_R 94.1 ps  u_force.u_unit.g_write[1].u_result.q[44] -> u_force.u_cosine.g_unit[0].u_carry_save.q[53]
    force pipeline            21.8     21  SDFHx1_ASAP7_75t_R 106.3 ps u_force.u_radial_gradient.g_unit[1].u_carry_save.q[35] -> u_force.u_radial_gradient.g_write[0].u_result.q[34]
    force pipeline            22.0     22  SDFHx1_ASAP7_75t_R 128.7 ps u_force.u_angular.g_unit[1].u_carry_save.q[41] -> u_force.u_angular.g_unit[1].g_variable.u_shifted.q[30]
    force pipeline            23.3     15  SDFHx2_ASAP7_75t_L 77.3 ps  u_force.u_rsqrt.u_first_factor.g_unit[0].g_select.u_select.q -> u_force.u_rsqrt.u_first_factor.g_unit[0].u_carry_save.q[49]
    force pipeline            23.9     15  SDFHx1_ASAP7_75t_R 86.9 ps  u_force.u_unit.g_write[1].u_result.q[22] -> u_force.u_cosine.g_unit[0].u_carry_save.q[43]
    force pipeline            24.0     13  FAx1_ASAP7_75t_R 92.0 ps    u_force.u_rsqrt.u_second_factor.g_unit[0].g_select.u_select.q -> u_force.u_rsqrt.u_second_factor.g_unit[0].u_carry_save.q[61]
    force pipeline            24.3     12  FAx1_ASAP7_75t_R 101.2 ps   u_force.u_input.q[63] -> u_force.u_square.g_unit[0].u_carry_save.q[45]
    force pipeline            24.7     15  SDFHx1_ASAP7_75t_L 83.7 ps  u_force.u_unit.g_write[1].u_result.q[9] -> u_force.u_cosine.g_unit[0].u_carry_save.q[54]
    force pipeline            25.3     15  AO33x2_ASAP7_75t_L 70.3 ps  u_force.u_rsqrt.u_second_factor.g_unit[0].g_select.u_select.q -> u_force.u_rsqrt.u_second_factor.g_unit[0].u_carry_save.q[59]
    force pipeline            25.4     17  SDFHx1_ASAP7_75t_L 68.8 ps  u_force.u_unit.g_write[1].u_result.q[11] -> u_force.u_cosine.g_unit[0].u_carry_save.q[50]

    register to SRAM           6.3      1  SDFHx1_ASAP7_75t_R 43.6 ps  u_control.write_data[38] -> u_pos2.u_macro
    register to SRAM           7.2      1  SDFHx1_ASAP7_75t_R 43.4 ps  u_control.write_data[44] -> u_pos0.u_macro
    register to SRAM           8.6      1  SDFHx1_ASAP7_75t_R 43.6 ps  u_control.write_data[38] -> u_pos1.u_macro
    register to SRAM           8.6      1  SDFHx1_ASAP7_75t_R 44.5 ps  u_control.write_data[36] -> u_pos2.u_macro
    register to SRAM           9.4      1  SDFHx1_ASAP7_75t_R 43.1 ps  u_control.write_data[62] -> u_pos2.u_macro

Global routing left no overflow. Its usage table reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              516032         59542           11.54%             0 /  0 /  0
    M3              768281        136247           17.73%             0 /  0 /  0
    M4              572709        127106           22.19%             0 /  0 /  0
    M5              708815         66996            9.45%             0 /  0 /  0
    M6              467328        100623           21.53%             0 /  0 /  0
    M7              409796         37587            9.17%             0 /  0 /  0
    Total          3442961        528101           15.34%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (164.2, 59.3) (166.4, 61.6) um: 85% of what detailed routing can fill; 0.0% of the die is above 100%.

A trial with hold margins of 20 ps in repair added about 5,000 hold buffers
and lost 16 ps of setup at global route without raising the worst hold slack
above 10 ps, so the margins of run 7 were kept.

Estimates: SRAM timing, power and drop rest on typical-only views. The SRAMs
are black boxes in the GDS, DRC and LVS, and DRC ran on 66 of the 330 windows
that sign-off draws. The decaps have no Liberty view, so sign-off's power and
drop do not count their capacitance, and no dynamic drop was analysed.
