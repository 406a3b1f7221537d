// Token bucket with its settings register. The signed count, in 1/256 token,
// rises by the rate every cycle up to the burst and drops by the charge of a
// winner, in the same update. A disabled bucket charges nothing and is held
// full, so enabling it starts with a whole burst. A request of s tokens passes
// in a cycle whose updated count, min(count + rate, burst*256), is at least
// min(s, burst)*256. That test is worked out a cycle ahead, from the next count
// and the next cycle's settings, and kept in flops, so the select cycle reads
// it straight from a register.
module qos_token_bucket (
  input  wire        clk,
  input  wire        reset,
  input  wire        clear,
  input  wire        test_mode,

  // settings register, bucket format
  input  wire        write,
  input  wire [31:0] write_data,
  output wire [31:0] settings,

  // charge of 1, 2, 4 or 8 tokens
  input  wire        charge,
  input  wire [1:0]  charge_code,
  output wire [18:0] count,

  // updated count >= min(size, burst) tokens or disabled, by size code, in
  // this cycle and in the next with and without a charge
  output wire [3:0]  level,
  output wire [3:0]  next_level_charged,
  output wire [3:0]  next_level_idle
);

  reg  [11:0] rate;
  reg  [9:0]  burst;
  reg         enable;
  reg  [18:0] tokens;
  reg  [19:0] headroom;
  reg  [3:0]  level_q;
  wire        settings_clk;

  // settings
  // The gate opens in reset too, or the synchronous reset would never reach
  // the gated flops.
  qos_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (write | reset),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  // The headroom (burst less one refill) is kept with the settings, so the
  // saturation test does not wait for the refill sum.
  always @(posedge settings_clk) begin
    if (reset) begin
      rate <= 12'd0;
      burst <= 10'd0;
      enable <= 1'b0;
      headroom <= 20'd0;
    end else begin
      rate <= write_data[11:0];
      burst <= write_data[25:16];
      enable <= write_data[31];
      headroom <= {2'b00, write_data[25:16], 8'd0} - {8'd0, write_data[11:0]};
    end
  end

  assign settings = {enable, 5'd0, burst, 4'd0, rate};

  // refill and charge, 20 bits wide
  wire [19:0] current = {tokens[18], tokens};
  wire [19:0] cap = {2'b00, burst, 8'd0};
  wire [19:0] amount = {8'd0, 4'b0001 << charge_code, 8'd0};
  wire [19:0] refill = {8'd0, rate};
  wire [18:0] sum = tokens + refill[18:0];
  wire [19:0] sum_charged = current + (refill - amount);
  wire [19:0] cap_charged = cap - amount;
  wire        over = $signed(current) > $signed(headroom);
  wire [18:0] refilled = over ? cap[18:0] : sum;
  wire [19:0] charged = over ? cap_charged : sum_charged;

  // Snoops charge without a test, so a long debt is held at the most
  // negative count instead of wrapping.
  wire        underflow = charged[19] & !charged[18];
  wire [18:0] charged_floor = underflow ? 19'h40000 : charged[18:0];

  // held full while disabled, with the burst being written if any
  wire [18:0] full_count = write ? {1'b0, write_data[25:16], 8'd0} : {1'b0, burst, 8'd0};

  // The charge arrives late in the cycle, so it makes the last choice
  // between two values that are ready by then.
  reg [18:0] tokens_charged;
  reg [18:0] tokens_idle;

  always @(*) begin
    if (clear) begin
      tokens_charged = 19'd0;
      tokens_idle = 19'd0;
    end else if (!enable) begin
      tokens_charged = full_count;
      tokens_idle = full_count;
    end else begin
      tokens_charged = charged_floor;
      tokens_idle = refilled;
    end
  end

  always @(posedge clk)
    tokens <= charge ? tokens_charged : tokens_idle;

  assign count = tokens;

  // token tests of the next cycle
  // The next cycle's updated count is min(next count + next rate, next
  // burst*256), and its threshold min(s, next burst) tokens is never above the
  // cap, so the test is next count + next rate >= threshold. The next count is
  // min(count + rate, burst*256) less a charge of A tokens, which moves the
  // threshold to threshold + A. The next settings are the written ones when a
  // write lands; this cycle's update still uses the old ones.
  wire [11:0] rate_next = write ? write_data[11:0] : rate;
  wire [9:0]  burst_next = write ? write_data[25:16] : burst;
  wire [4:0]  charge_tokens = {1'b0, 4'b0001 << charge_code};
  // the tests read whole tokens, so the fraction is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  wire [20:0] ahead = {{2{refilled[18]}}, refilled} + {9'd0, rate_next};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        ahead_whole_large = !ahead[20] && (|ahead[19:13]);
  reg  [3:0]  level_refilled;
  reg  [3:0]  level_charged;
  reg  [3:0]  level_cleared;
  reg  [4:0]  threshold;
  reg  [4:0]  threshold_charged;
  integer k;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      threshold = (burst_next >= (10'd1 << k)) ? (5'd1 << k) : burst_next[4:0];
      threshold_charged = threshold + charge_tokens;
      level_refilled[k] = ahead_whole_large || (!ahead[20] && (ahead[12:8] >= threshold));
      level_charged[k] = ahead_whole_large || (!ahead[20] && (ahead[12:8] >= threshold_charged));
      level_cleared[k] = {1'b0, rate_next[11:8]} >= threshold;
    end
  end

  // A bucket that is disabled in the next cycle passes every size, so the
  // select cycle needs no separate enable term.
  wire enable_next = write ? write_data[31] : enable;

  reg [3:0] level_if_charged;
  reg [3:0] level_if_idle;

  always @(*) begin
    if (!enable_next) begin
      level_if_charged = 4'b1111;
      level_if_idle = 4'b1111;
    end else if (clear) begin
      level_if_charged = level_cleared;
      level_if_idle = level_cleared;
    end else if (!enable) begin
      level_if_charged = 4'b1111;
      level_if_idle = 4'b1111;
    end else begin
      level_if_charged = level_charged;
      level_if_idle = level_refilled;
    end
  end

  always @(posedge clk)
    level_q <= charge ? level_if_charged : level_if_idle;

  assign level = level_q;
  assign next_level_charged = level_if_charged;
  assign next_level_idle = level_if_idle;

endmodule
