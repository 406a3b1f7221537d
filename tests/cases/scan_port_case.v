// A top with one scan chain of its own and one through a partition behind a clock gate, and
// a copy whose partition also feeds its scan input into a functional register

module scan_port_partition (
  input clk,
  input scan_en,
  input test_mode,
  input enable,
  input data,
  input scan_in,
  output scan_out,
  output result
);
  wire gated_clk;
  wire [1:0] state;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_state0 (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(state[0]));
  SDFHx1_ASAP7_75t_R u_state1 (.CLK(gated_clk), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(state[1]), .Y(scan_out));
  INVx1_ASAP7_75t_R u_result (.A(state[1]), .Y(result));
endmodule

module scan_port_leak_partition (
  input clk,
  input scan_en,
  input test_mode,
  input enable,
  input data,
  input scan_in,
  output scan_out,
  output result
);
  wire gated_clk;
  wire [1:0] state;
  wire next;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  AND2x2_ASAP7_75t_R u_next (.A(data), .B(scan_in), .Y(next));
  SDFHx1_ASAP7_75t_R u_state0 (.CLK(gated_clk), .D(next), .SE(scan_en), .SI(scan_in), .QN(state[0]));
  SDFHx1_ASAP7_75t_R u_state1 (.CLK(gated_clk), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(state[1]), .Y(scan_out));
  INVx1_ASAP7_75t_R u_result (.A(state[1]), .Y(result));
endmodule

module scan_port_case (
  input clk,
  input scan_en,
  input test_mode,
  input enable,
  input [1:0] data,
  input [1:0] scan_in,
  output [1:0] scan_out,
  output [1:0] result
);
  wire scan_en_buffered;
  wire scan_in_buffered;
  wire [1:0] state;
  wire next;

  BUFx2_ASAP7_75t_R u_scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
  BUFx2_ASAP7_75t_R u_scan_in_buffer (.A(scan_in[0]), .Y(scan_in_buffered));

  // chain 0 in the top
  NAND2x1_ASAP7_75t_R u_next (.A(data[0]), .B(data[1]), .Y(next));
  SDFHx1_ASAP7_75t_R u_state0 (.CLK(clk), .D(next), .SE(scan_en_buffered), .SI(scan_in_buffered), .QN(state[0]));
  SDFHx1_ASAP7_75t_R u_state1 (.CLK(clk), .D(state[0]), .SE(scan_en_buffered), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(state[1]), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_result (.A(state[1]), .Y(result[0]));

  // chain 1 in the partition
  scan_port_partition u_partition (.clk(clk), .scan_en(scan_en_buffered), .test_mode(test_mode),
    .enable(enable), .data(data[1]), .scan_in(scan_in[1]), .scan_out(scan_out[1]), .result(result[1]));
endmodule

module scan_port_leak (
  input clk,
  input scan_en,
  input test_mode,
  input enable,
  input [1:0] data,
  input [1:0] scan_in,
  output [1:0] scan_out,
  output [1:0] result
);
  wire [1:0] state;
  wire next;

  // chain 0 in the top
  NAND2x1_ASAP7_75t_R u_next (.A(data[0]), .B(data[1]), .Y(next));
  SDFHx1_ASAP7_75t_R u_state0 (.CLK(clk), .D(next), .SE(scan_en), .SI(scan_in[0]), .QN(state[0]));
  SDFHx1_ASAP7_75t_R u_state1 (.CLK(clk), .D(state[0]), .SE(scan_en), .SI(state[0]), .QN(state[1]));
  BUFx2_ASAP7_75t_R u_scan_out (.A(state[1]), .Y(scan_out[0]));
  INVx1_ASAP7_75t_R u_result (.A(state[1]), .Y(result[0]));

  // chain 1 in the partition, whose scan input also reaches a functional register
  scan_port_leak_partition u_partition (.clk(clk), .scan_en(scan_en), .test_mode(test_mode),
    .enable(enable), .data(data[1]), .scan_in(scan_in[1]), .scan_out(scan_out[1]), .result(result[1]));
endmodule
