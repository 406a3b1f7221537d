// Top of the scan map case: a clk chain with a lockup latch, an hclk chain with a hold buffer,
// and a third chain through the partition
module scan_map_case (
  input        clk,
  input        hclk,
  input        enable,
  input        scan_en,
  input        test_mode,
  input  [1:0] data,
  input  [2:0] scan_in,
  output [2:0] scan_out,
  output [1:0] result
);
  wire clk_buffered;
  wire [1:0] a;
  wire lockup;
  wire [2:0] b;
  wire hold;

  // chain 0 on clk
  BUFx2_ASAP7_75t_R u_clk_buffer (.A(clk), .Y(clk_buffered));
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(clk_buffered), .D(data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(a[0]));
  DHLx1_ASAP7_75t_R u_lockup (.CLK(clk_buffered), .D(a[0]), .Q(lockup));
  SDFHx1_ASAP7_75t_R u_a1 (.CLK(clk_buffered), .D(a[0]), .SE(scan_en), .SI(lockup), .QN(a[1]));
  INVx1_ASAP7_75t_R u_scan_out0 (.A(a[1]), .Y(scan_out[0]));

  // chain 1 on hclk
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(hclk), .D(data[1]), .SE(scan_en), .SI(scan_in[1]), .QN(b[0]));
  BUFx2_ASAP7_75t_R u_hold (.A(b[0]), .Y(hold));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(hclk), .D(b[0]), .SE(scan_en), .SI(hold), .QN(b[1]));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(hclk), .D(b[1]), .SE(scan_en), .SI(b[1]), .QN(b[2]));
  BUFx2_ASAP7_75t_R u_scan_out1 (.A(b[2]), .Y(scan_out[1]));
  INVx1_ASAP7_75t_R u_result (.A(b[2]), .Y(result[0]));

  // chain 2 in the partition
  scan_map_part u_part (.clk(clk), .enable(enable), .scan_en(scan_en), .test_mode(test_mode), .data(a[1]),
    .scan_in(scan_in[2]), .scan_out(scan_out[2]), .result(result[1]));
endmodule
