// Invariants of the unmutated top: slice 0 and the hub see reset and the BIST bus together
module mutant_hold_shape (
  input wire [4:0]  reset_stage2,
  input wire [4:0]  reset_stage3,
  input wire [12:0] slice_bist,
  input wire [12:0] hub_bist,
  input wire        slice_reset,
  input wire        hub_reset,
  input wire        slice_hold,
  input wire        hub_hold
);

  // The partitions' reset registers sit at the depth of the third tree stage, which
  // clears the top's link stations.
  always @(*) begin
    assert (reset_stage2 == 5'd0 || reset_stage2 == 5'h1f);
    assert (reset_stage3 == 5'd0 || reset_stage3 == 5'h1f);
    assert (slice_reset == reset_stage3[0]);
    assert (hub_reset == reset_stage3[4]);
    assert (slice_bist == hub_bist);
    assert (slice_hold == hub_hold);
  end

endmodule
