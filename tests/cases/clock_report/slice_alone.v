// One slice with a clock divider and a retiming register, and no axi_clk register.
module aps_top (core_clk);
  input core_clk;
  wire axi_clk;
  wire retime_q;

  DFFHQNx1_ASAP7_75t_R u_clk_div (.CLK(core_clk), .D(axi_clk), .QN(axi_clk));
  DFFHQNx1_ASAP7_75t_R \g_slice[0].g_present.u_retime.hold_q  (.CLK(core_clk), .D(retime_q), .QN(retime_q));
  aps_slice \g_slice[0].g_present.u_slice  (.core_clk(core_clk));
endmodule
