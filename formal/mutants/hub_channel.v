// One virtual output queue of the hub with the arbiter of its channel. Every other
// input of the arbiter is free, and the queue's head data reaches nothing else.
module mutant_hub_channel #(
  parameter SLICE = 0
) (
  input  wire         clk,
  input  wire         clear,
  input  wire         test_mode,

  input  wire         write_valid,
  input  wire [63:0]  write_data,
  input  wire [1:0]   write_priority,
  input  wire [63:0]  age_limits,

  input  wire         mem_credit,
  input  wire         mem_rsp_credit,
  input  wire [3:0]   response_request,
  input  wire [15:0]  other_levels,
  input  wire [3:0]   other_aged,
  input  wire [255:0] other_head_data,
  input  wire [255:0] response_head_data,

  output wire [3:0]   levels,
  output wire         aged,
  output wire         credit,
  output wire [3:0]   voq_grant,
  output wire [3:0]   response_grant,
  output wire         mem_valid,
  output wire [63:0]  mem_data
);

  wire [63:0] head_data;

  qos_hub_voq #(.DOMAINS(8)) u_voq (
    .clk            (clk),
    .clear          (clear),
    .test_mode      (test_mode),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_priority (write_priority),
    .age_limits     (age_limits),
    .grant          (voq_grant[SLICE]),
    .levels         (levels),
    .aged           (aged),
    .head_data      (head_data),
    .credit         (credit)
  );

  // this queue in its slice's place, the others free
  wire [15:0]  voq_levels;
  wire [3:0]   voq_aged;
  wire [255:0] voq_head_data;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      if (s == SLICE) begin : g_here
        assign voq_levels[4*s +: 4] = levels;
        assign voq_aged[s] = aged;
        assign voq_head_data[64*s +: 64] = head_data;
      end else begin : g_other
        assign voq_levels[4*s +: 4] = other_levels[4*s +: 4];
        assign voq_aged[s] = other_aged[s];
        assign voq_head_data[64*s +: 64] = other_head_data[64*s +: 64];
      end
    end
  endgenerate

  qos_hub_arbiter u_arbiter (
    .clk                (clk),
    .clear              (clear),
    .mem_credit         (mem_credit),
    .mem_rsp_credit     (mem_rsp_credit),
    .response_request   (response_request),
    .voq_levels         (voq_levels),
    .voq_aged           (voq_aged),
    .voq_head_data      (voq_head_data),
    .response_head_data (response_head_data),
    .voq_grant          (voq_grant),
    .response_grant     (response_grant),
    .mem_valid          (mem_valid),
    .mem_data           (mem_data)
  );

endmodule
