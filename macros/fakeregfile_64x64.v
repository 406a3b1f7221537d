// Behavioural model of the kit's fakeregfile_64x64, written from its LEF and Liberty views
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // read port
  // The bench's stuck-at hook is compiled only where simulation defines
  // FUNCTIONAL, so that lint, synthesis and the reset and scan checks read the
  // plain model without the bench's package.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
`ifdef FUNCTIONAL
      if (qos_ref_pkg::fault_armed && raddr_in == qos_ref_pkg::fault_address
          && qos_ref_pkg::fault_at($sformatf("%m"))) begin
        rdata_out[qos_ref_pkg::fault_bit] <= qos_ref_pkg::fault_value;
        qos_ref_pkg::note_fault_read($sformatf("%m"));
      end
`endif
    end
  end

  // write port, one mask bit per data bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
