// Hub configuration registers: ARB per domain and STATUS, whose flags are cleared by writing 1
module qos_hub_config #(
  parameter DOMAINS = 8
) (
  input  wire                 clk,
  input  wire                 reset,

  input  wire                 cfg_req,
  input  wire                 cfg_write,
  input  wire [9:0]           cfg_address,
  input  wire [31:0]          cfg_wdata,
  output reg                  cfg_ack,
  output reg  [31:0]          cfg_rdata,

  input  wire [2:0]           status_set,
  output wire [2*DOMAINS-1:0] priorities,
  output wire [8*DOMAINS-1:0] age_limits
);

  localparam [9:0] STATUS_ADDRESS = 10'h100;

  // request register
  reg        request;
  reg        write;
  reg [9:0]  address;
  reg [1:0]  wdata_priority;
  reg [7:0]  wdata_age;

  always @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= 10'd0;
      wdata_priority <= 2'd0;
      wdata_age <= 8'd0;
    end else begin
      request <= cfg_req;
      write <= cfg_write;
      address <= cfg_address;
      wdata_priority <= cfg_wdata[1:0];
      wdata_age <= cfg_wdata[15:8];
    end
  end

  // ARB registers
  reg [31:0] arb_read;
  genvar d;
  generate
    for (d = 0; d < DOMAINS; d = d + 1) begin : g_arb
      reg [1:0] priority_level;
      reg [7:0] age_limit;

      always @(posedge clk) begin
        if (reset) begin
          priority_level <= 2'd0;
          age_limit <= 8'd64;
        end else if (request && write && address == d) begin
          priority_level <= wdata_priority;
          age_limit <= wdata_age;
        end
      end

      assign priorities[2*d +: 2] = priority_level;
      assign age_limits[8*d +: 8] = age_limit;
    end
  endgenerate

  integer i;
  always @(*) begin
    arb_read = 32'd0;
    for (i = 0; i < DOMAINS; i = i + 1)
      if (address == i[9:0])
        arb_read = {16'd0, age_limits[8*i +: 8], 6'd0, priorities[2*i +: 2]};
  end

  // STATUS, write 1 to clear
  // The clear is decoded from the bus inputs, so that it acts at the edge that takes the write
  // into the request register. A drop in the same cycle sets its flag again.
  reg [2:0] status;
  wire       status_write = cfg_req && cfg_write && (cfg_address == STATUS_ADDRESS);
  wire [2:0] status_clear = {3{status_write}} & cfg_wdata[2:0];

  always @(posedge clk) begin
    if (reset)
      status <= 3'd0;
    else
      status <= (status & ~status_clear) | status_set;
  end

  // answer
  always @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= request;
      if (!request || write)
        cfg_rdata <= 32'd0;
      else if (address == STATUS_ADDRESS)
        cfg_rdata <= {29'd0, status};
      else
        cfg_rdata <= arb_read;
    end
  end

endmodule
