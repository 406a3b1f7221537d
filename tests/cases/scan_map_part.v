// Partition of the scan map case: one chain of two flops behind a clock gate
module scan_map_part (
  input  clk,
  input  enable,
  input  scan_en,
  input  test_mode,
  input  data,
  input  scan_in,
  output scan_out,
  output result
);
  wire gated_clk;
  wire scan_in_buffered;
  wire [1:0] state;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_scan_in (.A(scan_in), .Y(scan_in_buffered));
  SDFHx1_ASAP7_75t_R \u_state[0]$_DFF_P_  (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in_buffered), .QN(state[0]));
  SDFHx1_ASAP7_75t_R \u_state[1]$_DFF_P_  (.CLK(gated_clk), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(state[1]), .Y(scan_out));
  INVx1_ASAP7_75t_R u_result (.A(state[1]), .Y(result));
endmodule
