// Reset entry: rst_n through one plain scan flop, and a twin whose rst_n also reaches a flop through an AND gate
module reset_entry_case (clk, rst_n, scan_en, scan_in, data_in, data_out, ready);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output ready;
  wire rst_buffered;
  wire rst_qn;
  wire rst_inverted;
  wire data_next;

  // first register
  BUFx2_ASAP7_75t_R rst_buffer (.A(rst_n), .Y(rst_buffered));
  SDFHx1_ASAP7_75t_R rst_q (.CLK(clk), .D(rst_buffered), .SE(scan_en), .SI(scan_in), .QN(rst_qn));

  // logic after it
  NOR2xp33_ASAP7_75t_R data_clear (.A(rst_qn), .B(data_in), .Y(data_next));
  SDFHx1_ASAP7_75t_R data_q (.CLK(clk), .D(data_next), .SE(scan_en), .SI(rst_qn), .QN(data_out));

  // output straight from the pin
  INVx1_ASAP7_75t_R rst_inverter (.A(rst_n), .Y(rst_inverted));
  NOR2xp33_ASAP7_75t_R ready_gate (.A(rst_inverted), .B(scan_en), .Y(ready));
endmodule

module reset_entry_gated (clk, rst_n, scan_en, scan_in, data_in, data_out, ready);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input data_in;
  output data_out;
  output ready;
  wire rst_buffered;
  wire rst_qn;
  wire rst_inverted;
  wire data_next;

  // first register
  BUFx2_ASAP7_75t_R rst_buffer (.A(rst_n), .Y(rst_buffered));
  SDFHx1_ASAP7_75t_R rst_q (.CLK(clk), .D(rst_buffered), .SE(scan_en), .SI(scan_in), .QN(rst_qn));

  // the pin itself gates the data flop
  AND2x2_ASAP7_75t_R data_clear (.A(rst_n), .B(data_in), .Y(data_next));
  SDFHx1_ASAP7_75t_R data_q (.CLK(clk), .D(data_next), .SE(scan_en), .SI(rst_qn), .QN(data_out));

  // output straight from the pin
  INVx1_ASAP7_75t_R rst_inverter (.A(rst_n), .Y(rst_inverted));
  NOR2xp33_ASAP7_75t_R ready_gate (.A(rst_inverted), .B(scan_en), .Y(ready));
endmodule
