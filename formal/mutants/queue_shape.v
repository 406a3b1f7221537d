// Invariants of one unmutated hub queue from the all-zero start
module mutant_queue_shape (
  input wire [7:0]  valid,
  input wire [7:0]  head_slot,
  input wire [7:0]  tail_slot,
  input wire [15:0] tags,
  input wire [3:0]  levels,
  input wire        aged
);

  function automatic [7:0] ring(input [7:0] head, input [7:0] tail);
    integer i;
    integer first;
    integer last;
    begin
      first = 0;
      last = 0;
      for (i = 0; i < 8; i = i + 1) begin
        if (head[i])
          first = i;
        if (tail[i])
          last = i;
      end
      for (i = 0; i < 8; i = i + 1)
        ring[i] = ((i - first) & 7) < ((last - first) & 7);
    end
  endfunction

  // The pointers are zero, not one-hot, until the first clear.
  wire unset = (head_slot == 8'd0) && (tail_slot == 8'd0) && (valid == 8'd0);
  wire head_one = (head_slot != 8'd0) && ((head_slot & (head_slot - 8'd1)) == 8'd0);
  wire tail_one = (tail_slot != 8'd0) && ((tail_slot & (tail_slot - 8'd1)) == 8'd0);
  wire span = (head_slot == tail_slot) ? (valid == 8'h00 || valid == 8'hff) : (valid == ring(head_slot, tail_slot));

  reg [3:0] present;
  integer   e;
  integer   p;

  always @(*) begin
    present = 4'd0;
    for (p = 0; p < 4; p = p + 1)
      for (e = 0; e < 8; e = e + 1)
        if (valid[e] && tags[2*e +: 2] == p)
          present[p] = 1'b1;
  end

  always @(*) begin
    assert (unset || (head_one && tail_one && span));
    assert (unset || levels == present);
    assert (unset || !aged || valid != 8'd0);
  end

endmodule
