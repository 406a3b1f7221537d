// Configuration registers of the slice: bus registered in, read data and
// acknowledge registered out, two cycles from request to acknowledge
module qos_slice_config #(
  parameter DOMAINS = 8
) (
  input  wire                  clk,
  input  wire                  reset,

  // configuration bus
  input  wire                  cfg_req,
  input  wire                  cfg_write,
  input  wire [9:0]            cfg_address,
  input  wire [31:0]           cfg_wdata,
  output wire                  cfg_ack,
  output wire [31:0]           cfg_rdata,

  // bucket registers
  output wire [31:0]           write_data,
  output wire [DOMAINS-1:0]    request_bucket_write,
  output wire [DOMAINS-1:0]    snoop_bucket_write,
  input  wire [32*DOMAINS-1:0] request_settings,
  input  wire [32*DOMAINS-1:0] snoop_settings,
  input  wire [19*DOMAINS-1:0] request_counts,
  input  wire [19*DOMAINS-1:0] snoop_counts,

  // status events, cleared by writing 1
  input  wire [2:0]            status_events
);

  localparam [9:0] STATUS_ADDRESS = 10'h100;

  reg         request_q;
  reg         write_q;
  reg  [9:0]  address_q;
  reg  [31:0] data_q;
  reg         ack_out;
  reg  [31:0] read_out;
  reg  [2:0]  status;
  reg  [31:0] read_value;

  // bus input register
  always @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= 10'd0;
      data_q <= 32'd0;
    end else begin
      request_q <= cfg_req;
      write_q <= cfg_write;
      address_q <= cfg_address;
      data_q <= cfg_wdata;
    end
  end

  // write strobes
  genvar d;
  generate
    for (d = 0; d < DOMAINS; d = d + 1) begin : g_domain
      wire hit = request_q && write_q && (address_q[9:2] == d);
      assign request_bucket_write[d] = hit && (address_q[1:0] == 2'd0);
      assign snoop_bucket_write[d] = hit && (address_q[1:0] == 2'd1);
    end
  endgenerate

  assign write_data = data_q;

  // status, write 1 to clear
  // The clear is decoded from the bus inputs, so that it acts at the edge that takes the write
  // into the bus register. An event in the same cycle sets its flag again.
  wire       status_write = cfg_req && cfg_write && (cfg_address == STATUS_ADDRESS);
  wire [2:0] status_clear = {3{status_write}} & cfg_wdata[2:0];

  always @(posedge clk) begin
    if (reset)
      status <= 3'd0;
    else
      status <= (status & ~status_clear) | status_events;
  end

  // read mux
  integer i;
  always @(*) begin
    read_value = 32'd0;
    for (i = 0; i < DOMAINS; i = i + 1) begin
      if (address_q[9:2] == i[7:0]) begin
        case (address_q[1:0])
          2'd0: read_value = request_settings[32*i +: 32];
          2'd1: read_value = snoop_settings[32*i +: 32];
          2'd2: read_value = {{13{request_counts[19*i+18]}}, request_counts[19*i +: 19]};
          default: read_value = {{13{snoop_counts[19*i+18]}}, snoop_counts[19*i +: 19]};
        endcase
      end
    end
    if (address_q == STATUS_ADDRESS)
      read_value = {29'd0, status};
  end

  // bus output register
  always @(posedge clk) begin
    if (reset) begin
      ack_out <= 1'b0;
      read_out <= 32'd0;
    end else begin
      ack_out <= request_q;
      read_out <= (request_q && !write_q) ? read_value : 32'd0;
    end
  end

  assign cfg_ack = ack_out;
  assign cfg_rdata = read_out;

endmodule
