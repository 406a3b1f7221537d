// Configuration agent on clk: the clk half of the register crossing. When the
// synchronized req rises it captures the held address and data, runs the access on
// the addressed partition's configuration bus or on its own control registers, and
// answers with a level ack and read data that stay until req falls. After every
// rst_n it keeps clk_in_reset high and accepts nothing until the hclk side has
// answered with reset_seen. ack_rdata is written only with a rising ack and is
// kept out of the rst_n reset, so read data that the hclk side may still be
// capturing stays put under an rst_n assertion.
module qos_cfg_agent #(
  parameter DOMAINS = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  // crossing from the AHB slave
  input  wire         req,
  input  wire [2:0]   hold_partition,
  input  wire [9:0]   hold_offset,
  input  wire         hold_write,
  input  wire [31:0]  hold_wdata,
  output reg          ack,
  output reg  [31:0]  ack_rdata,
  output reg          clk_in_reset,
  input  wire         reset_seen,

  // configuration bus, partition p at bit p (slices 0 to 3, hub 4)
  output reg  [4:0]   cfg_req,
  output reg          cfg_write,
  output reg  [9:0]   cfg_address,
  output reg  [31:0]  cfg_wdata,
  input  wire [4:0]   cfg_ack,
  input  wire [159:0] cfg_rdata,

  // BIST controller
  output reg          bist_start,
  input  wire         bist_running,
  input  wire         bist_done,
  input  wire [17:0]  bist_result
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] ISSUE  = 2'd1;
  localparam [1:0] WAIT   = 2'd2;
  localparam [1:0] ANSWER = 2'd3;

  localparam [2:0] CONTROL = 3'd5;
  localparam [31:0] DOMAIN_COUNT = DOMAINS;

  // synchronizers from hclk
  wire req_sync;
  wire reset_seen_sync;

  qos_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  qos_sync u_reset_seen_sync (
    .clk (clk),
    .d   (reset_seen),
    .q   (reset_seen_sync)
  );

  // clk reset handshake
  // clk_in_reset is held for at least 15 cycles after reset, longer than the hclk
  // side needs to see an earlier release and drop reset_seen. A stale reset_seen from
  // the handshake of a previous short rst_n pulse can then not end this one early.
  reg [3:0] reset_hold_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_in_reset <= 1'b1;
      reset_hold_count <= 4'd0;
    end else begin
      if (reset_hold_count != 4'hf)
        reset_hold_count <= reset_hold_count + 4'd1;
      if ((reset_hold_count == 4'hf) && reset_seen_sync)
        clk_in_reset <= 1'b0;
    end
  end

  // control register read
  reg [31:0] control_rdata;

  always @(*) begin
    case (cfg_address[1:0])
      2'd0: control_rdata = {31'd0, bist_running};
      2'd1: control_rdata = {29'd0, bist_running, |bist_result, bist_done};
      2'd2: control_rdata = {14'd0, bist_result};
      default: control_rdata = DOMAIN_COUNT;
    endcase
  end

  // returned answer of the addressed partition
  reg [2:0]  partition;
  reg        answer_valid;
  reg [31:0] answer_rdata;

  always @(*) begin
    case (partition)
      3'd0: answer_valid = cfg_ack[0];
      3'd1: answer_valid = cfg_ack[1];
      3'd2: answer_valid = cfg_ack[2];
      3'd3: answer_valid = cfg_ack[3];
      default: answer_valid = cfg_ack[4];
    endcase
  end

  always @(*) begin
    case (partition)
      3'd0: answer_rdata = cfg_rdata[31:0];
      3'd1: answer_rdata = cfg_rdata[63:32];
      3'd2: answer_rdata = cfg_rdata[95:64];
      3'd3: answer_rdata = cfg_rdata[127:96];
      default: answer_rdata = cfg_rdata[159:128];
    endcase
  end

  // access sequence
  reg [1:0] state;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      partition <= 3'd0;
      cfg_req <= 5'd0;
      cfg_write <= 1'b0;
      cfg_address <= 10'd0;
      cfg_wdata <= 32'd0;
      bist_start <= 1'b0;
    end else begin
      cfg_req <= 5'd0;
      bist_start <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync && !clk_in_reset) begin
            state <= ISSUE;
            partition <= hold_partition;
            cfg_write <= hold_write;
            cfg_address <= hold_offset;
            cfg_wdata <= hold_wdata;
          end
        end

        ISSUE: begin
          if (partition >= CONTROL) begin
            state <= ANSWER;
            ack <= 1'b1;
            ack_rdata <= cfg_write ? 32'd0 : control_rdata;
            bist_start <= cfg_write && (cfg_address[1:0] == 2'd0) && cfg_wdata[0];
          end else begin
            state <= WAIT;
            cfg_req[partition] <= 1'b1;
          end
        end

        WAIT: begin
          if (answer_valid) begin
            state <= ANSWER;
            ack <= 1'b1;
            ack_rdata <= cfg_write ? 32'd0 : answer_rdata;
          end
        end

        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
