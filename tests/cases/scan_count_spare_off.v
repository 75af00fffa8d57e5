// planted fault for the scan flop count: two scan flops on the chain, a spare flop that a fix has clocked and
// wired in but left off the chain, and an unused spare
module shiojiri_me (clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first_qn;
  wire retimed_qn;
  wire spare_c01_low;

 SDFHx1_ASAP7_75t_R \u_sequencer.first$_DFF_P_  (.CLK(clk_core),
    .D(retimed_qn),
    .QN(first_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_sequencer.second$_DFF_P_  (.CLK(clk_core),
    .D(first_qn),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(first_qn));
 SDFHx1_ASAP7_75t_R spare_c01_sdfh_1 (.CLK(clk_core),
    .D(first_qn),
    .QN(retimed_qn),
    .SE(spare_c01_low),
    .SI(spare_c01_low));
 SDFHx1_ASAP7_75t_R spare_c01_sdfh_2 (.CLK(spare_c01_low),
    .D(spare_c01_low),
    .SE(spare_c01_low),
    .SI(spare_c01_low));
 TIELOx1_ASAP7_75t_R spare_c01_tie (.L(spare_c01_low));
endmodule
