// planted fault for the scan flop count: two scan flops and an unused spare, of which the chain report counts all three
module shiojiri_me (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_qn;
  wire spare_c00_low;

 SDFHx1_ASAP7_75t_R \u_sequencer.first$_DFF_P_  (.CLK(clk_core),
    .D(first_qn),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_sequencer.second$_DFF_P_  (.CLK(clk_core),
    .D(first_qn),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(first_qn));
 SDFHx1_ASAP7_75t_R spare_c00_sdfh_1 (.CLK(spare_c00_low),
    .D(spare_c00_low),
    .SE(spare_c00_low),
    .SI(spare_c00_low));
 TIELOx1_ASAP7_75t_R spare_c00_tie (.L(spare_c00_low));
endmodule
