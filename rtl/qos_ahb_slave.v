// AHB-Lite register slave on hclk and the hclk half of the configuration crossing.
// A legal access is queued in the pending registers at the end of its first data
// phase cycle, and moves into the held registers with a rising req once the
// crossing is idle. The slave inserts wait states until the synchronized ack of that
// request. Held registers ignore hresetn, so a launched access is still performed
// exactly once, and only the clk_in_reset handshake clears them.
// hresetn reaches the registers through one plain flop on hclk, so an assertion
// at any time loads every register from settled logic; the AHB-Lite outputs show
// their reset values while the pin or that flop is low.
module qos_ahb_slave #(
  parameter DOMAINS = 8
) (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        test_mode,

  // AHB-Lite
  input  wire        ahb_hsel,
  input  wire [31:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire [31:0] ahb_hrdata,
  output wire        ahb_hresp,

  // crossing to the configuration agent
  output reg         req,
  output reg  [2:0]  hold_partition,
  output reg  [9:0]  hold_offset,
  output reg         hold_write,
  output reg  [31:0] hold_wdata,
  input  wire        ack,
  input  wire [31:0] ack_rdata,
  input  wire        clk_in_reset,
  output reg         reset_seen
);

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] DATA   = 3'd1;
  localparam [2:0] WAIT   = 3'd2;
  localparam [2:0] DONE   = 3'd3;
  localparam [2:0] ERROR1 = 3'd4;
  localparam [2:0] ERROR2 = 3'd5;

  localparam [9:0] DOMAIN_LIMIT = DOMAINS;
  localparam [9:0] STATUS_WORD  = 10'h100;

  // hresetn registered once before any logic; test mode holds the reset off
  reg  hresetn_q;

  always @(posedge hclk)
    hresetn_q <= hresetn;

  wire reset = !hresetn_q && !test_mode;
  wire outputs_reset = (!hresetn || !hresetn_q) && !test_mode;

  // synchronizers from clk
  wire ack_sync;
  wire clk_in_reset_sync;

  qos_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  qos_sync u_clk_in_reset_sync (
    .clk (hclk),
    .d   (clk_in_reset),
    .q   (clk_in_reset_sync)
  );

  // address phase decode
  wire       transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  wire [3:0] partition = ahb_haddr[15:12];
  wire [9:0] word = ahb_haddr[11:2];
  wire [9:0] domain_block = {2'b00, ahb_haddr[11:4]};
  wire       status_hit = (word == STATUS_WORD);
  wire       slice_hit = !partition[3] && !partition[2] && ((domain_block < DOMAIN_LIMIT) || status_hit);
  wire       hub_hit = (partition == 4'd4) && ((word < DOMAIN_LIMIT) || status_hit);
  wire       control_hit = (partition == 4'd5) && (domain_block == 10'd0);
  wire       legal = (ahb_haddr[31:16] == 16'd0) && (ahb_hsize == 3'b010) && (slice_hit || hub_hit || control_hit);

  // crossing state
  reg        pending_valid;
  reg [2:0]  pending_partition;
  reg [9:0]  pending_offset;
  reg        pending_write;
  reg [31:0] pending_wdata;

  // An access queued at the edge that first samples hresetn low took its data
  // from a master in reset, so it is withdrawn at the next edge, before launch.
  reg  queued_q;
  wire withdraw = reset && queued_q;

  wire crossing_idle = !req && !ack_sync && !reset_seen && !clk_in_reset_sync;
  wire launch = pending_valid && crossing_idle && !withdraw;

  // access state
  reg  [2:0]  state;
  reg         hreadyout_q;
  reg         hresp_q;
  reg  [31:0] hrdata_q;
  reg  [2:0]  address_partition;
  reg  [9:0]  address_offset;
  reg         address_write;

  wire queue = (state == DATA) && !pending_valid && !clk_in_reset_sync && !reset;
  wire answered = !pending_valid && req && ack_sync;

  // In reset the slave acts as idle. The registered reset still holds at the
  // first edge that samples hresetn high, so an address phase sampled there is
  // taken as usual; masters drive IDLE while hresetn is low.
  always @(posedge hclk) begin
    hrdata_q <= 32'd0;
    case (reset ? IDLE : state)
      DATA: begin
        if (clk_in_reset_sync) begin
          state <= ERROR1;
          hresp_q <= 1'b1;
        end else if (queue) begin
          state <= WAIT;
        end
      end

      WAIT: begin
        if (clk_in_reset_sync) begin
          state <= ERROR1;
          hresp_q <= 1'b1;
        end else if (answered) begin
          state <= DONE;
          hreadyout_q <= 1'b1;
          if (!address_write)
            hrdata_q <= ack_rdata;
        end
      end

      ERROR1: begin
        state <= ERROR2;
        hreadyout_q <= 1'b1;
      end

      default: begin
        if (transfer) begin
          address_partition <= partition[2:0];
          address_offset <= word;
          address_write <= ahb_hwrite;
          hreadyout_q <= 1'b0;
          if (!legal || clk_in_reset_sync) begin
            state <= ERROR1;
            hresp_q <= 1'b1;
          end else begin
            state <= DATA;
            hresp_q <= 1'b0;
          end
        end else begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
        end
      end
    endcase
  end

  assign ahb_hreadyout = hreadyout_q || outputs_reset;
  assign ahb_hresp = hresp_q && !outputs_reset;
  assign ahb_hrdata = hrdata_q & {32{!outputs_reset}};

  // pending access
  // hwdata is valid through the whole data phase, so it is taken at the end of the
  // first data phase cycle together with the address held since the address phase.
  always @(posedge hclk) begin
    if (clk_in_reset_sync) begin
      pending_valid <= 1'b0;
      pending_partition <= 3'd0;
      pending_offset <= 10'd0;
      pending_write <= 1'b0;
      pending_wdata <= 32'd0;
    end else if (queue) begin
      pending_valid <= 1'b1;
      pending_partition <= address_partition;
      pending_offset <= address_offset;
      pending_write <= address_write;
      pending_wdata <= address_write ? ahb_hwdata : 32'd0;
    end else if (withdraw || launch) begin
      pending_valid <= 1'b0;
    end
  end

  always @(posedge hclk)
    queued_q <= queue;

  // held request
  // The request is cleared by the clk reset handshake or by its own ack, never by
  // hresetn, so the clk side can never capture held registers while they change.
  always @(posedge hclk) begin
    if (clk_in_reset_sync) begin
      req <= 1'b0;
      hold_partition <= 3'd0;
      hold_offset <= 10'd0;
      hold_write <= 1'b0;
      hold_wdata <= 32'd0;
    end else if (launch) begin
      req <= 1'b1;
      hold_partition <= pending_partition;
      hold_offset <= pending_offset;
      hold_write <= pending_write;
      hold_wdata <= pending_wdata;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // clk reset handshake
  // reset_seen rises one cycle after req is seen low, so the clk side finds the old
  // request gone before it leaves clk_in_reset.
  always @(posedge hclk) begin
    if (reset || !clk_in_reset_sync)
      reset_seen <= 1'b0;
    else if (!req)
      reset_seen <= 1'b1;
  end

endmodule
