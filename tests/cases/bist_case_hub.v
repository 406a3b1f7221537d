// Hub of the BIST map case: the two staging SRAMs and their collars' fail registers
module qos_hub (clk, scan_en, data, bist_fail);
  input clk;
  input scan_en;
  input data;
  output [1:0] bist_fail;
  wire [1:0] fail_n;

  fakeregfile_64x64 \u_staging.g_bank[0].u_stage.u_macro  (.rclk(clk), .wclk(clk));
  SDFHx1_ASAP7_75t_R \u_staging.g_bank[0].u_collar.fail$_SDFFE_PP0P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(fail_n[0]));
  INVx1_ASAP7_75t_R u_fail0 (.A(fail_n[0]), .Y(bist_fail[0]));
  fakeregfile_64x64 \u_staging.g_bank[1].u_stage.u_macro  (.rclk(clk), .wclk(clk));
  SDFHx1_ASAP7_75t_R \u_staging.g_bank[1].u_collar.fail$_SDFFE_PP0P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(fail_n[1]));
  INVx1_ASAP7_75t_R u_fail1 (.A(fail_n[1]), .Y(bist_fail[1]));
endmodule
