// ==============================================================================
// hbu_pg.v : supply netlist ports with faults
// ==============================================================================
module hbu (clk,
    east_credit,
    rst_n,
    scan_en,
    west_credit,
    west_valid,
    VDD,
    east_flit,
    scan_in,
    scan_out,
    unit_id,
    west_flit);
 input clk;
 input east_credit;
 output east_valid;
 input rst_n;
 input scan_en;
 output west_credit;
 input west_valid;
 input VDD;
 output [127:0] east_flit;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input [0:5] unit_id;
 input [127:0] west_flit;

 BUFx2_ASAP7_75t_R output1 (.A(west_valid),
    .Y(east_valid),
    .VDD(VDD));
endmodule
