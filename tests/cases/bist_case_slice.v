// Slice of the BIST map case: the four banks and their collars' fail registers
module qos_slice (clk, scan_en, data, bist_fail);
  input clk;
  input scan_en;
  input data;
  output [3:0] bist_fail;
  wire [3:0] fail_n;

  fakeregfile_128x64 \u_bank0.u_macro  (.rclk(clk), .wclk(clk));
  SDFHx1_ASAP7_75t_R \u_collar0.fail$_SDFFE_PP0P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(fail_n[0]));
  INVx1_ASAP7_75t_R u_fail0 (.A(fail_n[0]), .Y(bist_fail[0]));
  fakeregfile_128x64 \u_bank1.u_macro  (.rclk(clk), .wclk(clk));
  SDFHx1_ASAP7_75t_R \u_collar1.fail$_SDFFE_PP0P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(fail_n[1]));
  INVx1_ASAP7_75t_R u_fail1 (.A(fail_n[1]), .Y(bist_fail[1]));
  fakeregfile_128x64 \u_bank2.u_macro  (.rclk(clk), .wclk(clk));
  SDFHx1_ASAP7_75t_R \u_collar2.fail$_SDFFE_PP0P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(fail_n[2]));
  INVx1_ASAP7_75t_R u_fail2 (.A(fail_n[2]), .Y(bist_fail[2]));
  fakeregfile_128x64 \u_bank3.u_macro  (.rclk(clk), .wclk(clk));
  SDFHx1_ASAP7_75t_R \u_collar3.fail$_SDFFE_PP0P_  (.CLK(clk), .D(data), .SE(scan_en), .SI(data), .QN(fail_n[3]));
  INVx1_ASAP7_75t_R u_fail3 (.A(fail_n[3]), .Y(bist_fail[3]));
endmodule
