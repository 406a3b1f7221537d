// Self-checking top-level testbench of qos_top
`timescale 1ns/1ps

module qos_tb;
  import qos_ref_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    bit          force_send;
    bit          expected;
  } transfer_t;

  // run control
  string test_name;
  int    errors = 0;
  int    cycle = 0;
  int    domains = 16;
  int    region = 32;
  int    hregion = 8;
  int    serial = 0;

  // clocks
  real clk_period = 1.111;
  real hclk_period = 3.333;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.111;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.4;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // clk period as simulated, for locking hclk to it
  real clk_edge_time = -1.0;
  real clk_simulated = 1.111;

  always @(posedge clk) begin
    if (clk_edge_time >= 0.0)
      clk_simulated = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
  end

  // design ports
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [3:0]  req_valid = '0;
  logic [63:0] req_data [4];
  wire  [3:0]  req_credit;
  wire  [4:0]  req_credit_domain [4];
  wire  [3:0]  rsp_credit;
  wire  [3:0]  snp_valid;
  wire  [63:0] snp_data [4];
  logic [3:0]  snp_credit = '0;
  wire  [3:0]  mem_valid;
  wire  [63:0] mem_data [4];
  logic [3:0]  mem_credit = '0;
  logic [3:0]  mem_rsp_credit = '0;
  logic        home_valid = 1'b0;
  logic [63:0] home_data = '0;
  wire         home_credit;
  wire  [4:0]  home_credit_domain;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [127:0] scan_out;

  qos_top dut (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .hclk                       (hclk),
    .hresetn                    (hresetn),
    .cluster0_req_valid         (req_valid[0]),
    .cluster0_req_data          (req_data[0]),
    .cluster0_req_credit        (req_credit[0]),
    .cluster0_req_credit_domain (req_credit_domain[0]),
    .cluster0_rsp_credit        (rsp_credit[0]),
    .cluster0_snp_valid         (snp_valid[0]),
    .cluster0_snp_data          (snp_data[0]),
    .cluster0_snp_credit        (snp_credit[0]),
    .cluster1_req_valid         (req_valid[1]),
    .cluster1_req_data          (req_data[1]),
    .cluster1_req_credit        (req_credit[1]),
    .cluster1_req_credit_domain (req_credit_domain[1]),
    .cluster1_rsp_credit        (rsp_credit[1]),
    .cluster1_snp_valid         (snp_valid[1]),
    .cluster1_snp_data          (snp_data[1]),
    .cluster1_snp_credit        (snp_credit[1]),
    .cluster2_req_valid         (req_valid[2]),
    .cluster2_req_data          (req_data[2]),
    .cluster2_req_credit        (req_credit[2]),
    .cluster2_req_credit_domain (req_credit_domain[2]),
    .cluster2_rsp_credit        (rsp_credit[2]),
    .cluster2_snp_valid         (snp_valid[2]),
    .cluster2_snp_data          (snp_data[2]),
    .cluster2_snp_credit        (snp_credit[2]),
    .cluster3_req_valid         (req_valid[3]),
    .cluster3_req_data          (req_data[3]),
    .cluster3_req_credit        (req_credit[3]),
    .cluster3_req_credit_domain (req_credit_domain[3]),
    .cluster3_rsp_credit        (rsp_credit[3]),
    .cluster3_snp_valid         (snp_valid[3]),
    .cluster3_snp_data          (snp_data[3]),
    .cluster3_snp_credit        (snp_credit[3]),
    .mem0_valid                 (mem_valid[0]),
    .mem0_data                  (mem_data[0]),
    .mem0_credit                (mem_credit[0]),
    .mem0_rsp_credit            (mem_rsp_credit[0]),
    .mem1_valid                 (mem_valid[1]),
    .mem1_data                  (mem_data[1]),
    .mem1_credit                (mem_credit[1]),
    .mem1_rsp_credit            (mem_rsp_credit[1]),
    .mem2_valid                 (mem_valid[2]),
    .mem2_data                  (mem_data[2]),
    .mem2_credit                (mem_credit[2]),
    .mem2_rsp_credit            (mem_rsp_credit[2]),
    .mem3_valid                 (mem_valid[3]),
    .mem3_data                  (mem_data[3]),
    .mem3_credit                (mem_credit[3]),
    .mem3_rsp_credit            (mem_rsp_credit[3]),
    .home_snp_valid             (home_valid),
    .home_snp_data              (home_data),
    .home_snp_credit            (home_credit),
    .home_snp_credit_domain     (home_credit_domain),
    .ahb_hsel                   (ahb_hsel),
    .ahb_haddr                  (ahb_haddr),
    .ahb_htrans                 (ahb_htrans),
    .ahb_hwrite                 (ahb_hwrite),
    .ahb_hsize                  (ahb_hsize),
    .ahb_hwdata                 (ahb_hwdata),
    .ahb_hready                 (ahb_hreadyout),
    .ahb_hreadyout              (ahb_hreadyout),
    .ahb_hrdata                 (ahb_hrdata),
    .ahb_hresp                  (ahb_hresp),
    .mbist_start                (mbist_start),
    .mbist_done                 (mbist_done),
    .mbist_fail                 (mbist_fail),
    .scan_en                    (1'b0),
    .test_mode                  (1'b0),
    .scan_in                    (128'd0),
    .scan_out                   (scan_out)
  );

  // reporting
  bit finished = 0;

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  endtask

  // scoreboards and models
  qos_board request_board = new("memory link");
  qos_board snoop_board = new("cluster snoop link");
  qos_meter meters [4][32];
  bit lossy = 0;

  // cluster partners
  transfer_t request_queue [4][$];
  transfer_t response_queue [4][$];
  int  request_held [4][32];
  int  request_total [4][32];
  int  request_sent [4][32];
  int  request_sent_before [4][32];
  int  request_sent_older [4][32];
  int  response_held [4];
  int  response_total [4];
  int  response_sent [4];
  int  response_sent_before [4];
  int  response_sent_older [4];
  bit  generate_requests [4];
  int  generate_channel [4];
  bit [31:0] generate_domains [4];
  int  generate_pointer [4];
  int  generate_size [4];
  bit  answer_snoops = 0;
  int  snoop_budget [4];
  int  snoop_initial [4];
  int  snoop_delay [4];
  bit  snoop_withhold [4];
  int  snoop_extra [4];
  bit  junk_in_reset = 0;
  int  snoop_due [4][$];
  int  snoop_dut_held [4];
  int  snoop_count [4][32];
  int  trace_slice = -1;
  int  trace_domain = -1;
  int  trace_cycles [$];
  int  snoop_total = 0;
  int  first_request_credit = -1;

  // memory partners
  int  memory_budget [4];
  int  memory_response_budget [4];
  int  memory_initial [4];
  int  memory_response_initial [4];
  int  memory_delay [4];
  bit  memory_withhold [4];
  bit  memory_response_withhold [4];
  int  memory_extra [4];
  int  memory_due [4][$];
  int  memory_response_due [4][$];
  int  memory_dut_held [4];
  int  memory_response_dut_held [4];
  int  memory_count [4];
  int  memory_response_count [4];
  int  memory_slice_count [4][4];
  int  memory_domain_count [4][32];
  int  memory_last [4];
  logic [63:0] memory_order [$];
  int  memory_order_cycle [$];
  int  memory_order_sent [$];
  bit  track_latency = 0;
  int  worst_latency = 0;

  // home-agent partner
  transfer_t home_queue [$];
  int  home_held [32];
  int  home_total [32];
  int  home_sent [32];
  int  home_sent_before [32];
  int  home_sent_older [32];
  bit  generate_snoops = 0;
  bit [31:0] generate_snoop_domains = '1;
  logic [3:0] generate_snoop_mask [32];
  int  generate_snoop_pointer = 0;

  // reset and hold tracking
  bit [7:0] reset_history = '0;
  int  high_run = 0;
  bit  hold_expected = 0;
  int  reset_release = -1;
  bit  partner_active;
  bit  in_reset = 0;
  bit  reset_acted = 0;

  // hand-out after a reset, checked once DOMAINS is known
  bit  handout_watch = 0;
  int  handout_release = 0;
  int  handout_first [4];
  int  home_handout_first = -1;
  int  home_handout_offset = -1;

  function automatic logic [63:0] make_request(int slice, int domain, int channel, int kind, int size_code);
    logic [63:0] data;
    serial++;
    data = {$urandom, $urandom};
    data[63:59] = 5'(domain);
    data[58:57] = 2'(channel);
    data[56] = 1'(kind);
    data[55:54] = 2'(size_code);
    data[53:52] = 2'(slice);
    data[51:36] = 16'(serial);
    return data;
  endfunction

  function automatic logic [63:0] make_snoop(int domain, logic [3:0] mask);
    logic [63:0] data;
    serial++;
    data = {$urandom, $urandom};
    data[63:59] = 5'(domain);
    data[58:55] = mask;
    data[54:39] = 16'(serial);
    return data;
  endfunction

  function automatic void clear_partners();
    request_board.clear();
    snoop_board.clear();
    lossy = 0;
    home_queue.delete();
    for (int i = 0; i < 4; i++) begin
      request_queue[i].delete();
      response_queue[i].delete();
      snoop_due[i].delete();
      memory_due[i].delete();
      memory_response_due[i].delete();
      response_held[i] = 0;
      response_total[i] = 0;
      response_sent[i] = 0;
      response_sent_before[i] = 0;
      response_sent_older[i] = 0;
      snoop_initial[i] = snoop_budget[i];
      snoop_dut_held[i] = 0;
      memory_initial[i] = memory_budget[i];
      memory_response_initial[i] = memory_response_budget[i];
      memory_dut_held[i] = 0;
      memory_response_dut_held[i] = 0;
      for (int d = 0; d < 32; d++) begin
        request_held[i][d] = 0;
        request_total[i][d] = 0;
        request_sent[i][d] = 0;
        request_sent_before[i][d] = 0;
        request_sent_older[i][d] = 0;
        meters[i][d] = null;
      end
    end
    for (int d = 0; d < 32; d++) begin
      home_held[d] = 0;
      home_total[d] = 0;
      home_sent[d] = 0;
      home_sent_before[d] = 0;
      home_sent_older[d] = 0;
    end
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) begin
      req_data[i] = '0;
      generate_requests[i] = 0;
      generate_channel[i] = i;
      generate_domains[i] = '1;
      generate_pointer[i] = 0;
      generate_size[i] = -1;
      snoop_budget[i] = 16;
      snoop_delay[i] = 2;
      snoop_withhold[i] = 0;
      memory_budget[i] = 16;
      memory_response_budget[i] = 16;
      memory_delay[i] = 4;
      memory_withhold[i] = 0;
      memory_response_withhold[i] = 0;
      memory_extra[i] = 0;
      snoop_extra[i] = 0;
      memory_count[i] = 0;
      memory_response_count[i] = 0;
      memory_last[i] = 0;
      for (int s = 0; s < 4; s++)
        memory_slice_count[i][s] = 0;
      for (int d = 0; d < 32; d++) begin
        snoop_count[i][d] = 0;
        memory_domain_count[i][d] = 0;
      end
    end
    for (int d = 0; d < 32; d++)
      generate_snoop_mask[d] = 4'hF;
    clear_partners();
  end

  // cycle count and reset samples
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[6:0], rst_n};
    high_run <= rst_n ? high_run + 1 : 0;
    if (rst_n && high_run == 0)
      reset_release <= cycle + 1;
  end

  // partner models, on the falling edge
  always @(negedge clk) begin
    partner_active = rst_n && high_run >= 3;
    in_reset = cycle >= 4 && !reset_history[3];

    // Partners clear their books while our flops are in reset, three edges
    // after the pin is sampled low, because items already in flight may
    // still leave in the two cycles before.
    if (in_reset) begin
      reset_acted = 1;
      clear_partners();
    end

    drive_clusters();
    drive_home();
    check_quiet();

    // Every flop starts at an arbitrary value in gate-level runs, so the
    // links are judged only once the first reset has reached the flops.
    if (reset_acted) begin
      check_handout();
      watch_memory();
      watch_clusters();
      watch_home();
      step_meters();
    end
    drive_credits();
  end

  task automatic drive_clusters();
    for (int i = 0; i < 4; i++) begin
      transfer_t item;
      bit send = 0;
      req_valid[i] = 1'b0;
      req_data[i] = {$urandom, $urandom};
      for (int d = 0; d < 32; d++) begin
        request_sent_older[i][d] = request_sent_before[i][d];
        request_sent_before[i][d] = request_sent[i][d];
      end
      response_sent_older[i] = response_sent_before[i];
      response_sent_before[i] = response_sent[i];
      // Junk waits until the flops are in reset. In the two cycles before,
      // the block still takes it and may return a credit for it.
      if (!partner_active) begin
        req_valid[i] = junk_in_reset && in_reset && !rst_n;
        continue;
      end

      // response first, then a queued request, then generated traffic
      if (response_queue[i].size() != 0 && (response_held[i] > 0 || response_queue[i][0].force_send)) begin
        item = response_queue[i].pop_front();
        send = 1;
        if (!item.force_send) begin
          response_held[i]--;
          response_sent[i]++;
        end
      end else if (request_queue[i].size() != 0) begin
        int domain = desc_domain(request_queue[i][0].data);
        if (request_queue[i][0].force_send || (domain < domains && request_held[i][domain] > 0)) begin
          item = request_queue[i].pop_front();
          send = 1;
          if (!item.force_send) begin
            request_held[i][domain]--;
            request_sent[i][domain]++;
          end
        end
      end else if (generate_requests[i]) begin
        for (int step = 0; step < domains && !send; step++) begin
          int domain = (generate_pointer[i] + step) % domains;
          if (generate_domains[i][domain] && request_held[i][domain] > 0) begin
            item.data = make_request(i, domain, generate_channel[i], 0, generate_size[i] < 0 ? $urandom_range(3) : generate_size[i]);
            item.force_send = 0;
            item.expected = 1;
            send = 1;
            request_held[i][domain]--;
            request_sent[i][domain]++;
            generate_pointer[i] = domain + 1;
          end
        end
      end

      if (send) begin
        req_valid[i] = 1'b1;
        req_data[i] = item.data;
        if (item.expected) begin
          request_board.expect_item(request_key(i, desc_domain(item.data), desc_channel(item.data), desc_class(item.data)), item.data, cycle);
          if (desc_class(item.data) == 0 && meters[i][desc_domain(item.data)] != null)
            meters[i][desc_domain(item.data)].arrive(cycle + 1, desc_tokens(item.data));
        end
      end
    end
  endtask

  task automatic drive_home();
    transfer_t item;
    bit send = 0;
    home_valid = 1'b0;
    home_data = {$urandom, $urandom};
    for (int d = 0; d < 32; d++) begin
      home_sent_older[d] = home_sent_before[d];
      home_sent_before[d] = home_sent[d];
    end
    if (!partner_active) begin
      home_valid = junk_in_reset && in_reset && !rst_n;
      return;
    end

    if (home_queue.size() != 0) begin
      int domain = desc_domain(home_queue[0].data);
      if (home_queue[0].force_send || (domain < domains && home_held[domain] > 0)) begin
        item = home_queue.pop_front();
        send = 1;
        if (!item.force_send) begin
          home_held[domain]--;
          home_sent[domain]++;
        end
      end
    end else if (generate_snoops) begin
      for (int step = 0; step < domains && !send; step++) begin
        int domain = (generate_snoop_pointer + step) % domains;
        if (generate_snoop_domains[domain] && home_held[domain] > 0) begin
          item.data = make_snoop(domain, generate_snoop_mask[domain]);
          item.force_send = 0;
          item.expected = 1;
          send = 1;
          home_held[domain]--;
          home_sent[domain]++;
          generate_snoop_pointer = domain + 1;
        end
      end
    end

    if (send) begin
      home_valid = 1'b1;
      home_data = item.data;
      if (item.expected)
        for (int i = 0; i < 4; i++)
          if (snoop_mask(item.data)[i])
            snoop_board.expect_item(snoop_key(i, desc_domain(item.data)), item.data, cycle);
    end
  endtask

  // every clk output is zero while in reset, and the links stay quiet in BIST hold
  task automatic check_quiet();
    if (!in_reset && !hold_expected)
      return;
    for (int i = 0; i < 4; i++) begin
      if (req_credit[i] || rsp_credit[i] || snp_valid[i] || mem_valid[i])
        fail($sformatf("%s: link %0d active (req_credit %b rsp_credit %b snp_valid %b mem_valid %b)",
                       in_reset ? "reset" : "BIST hold", i, req_credit[i], rsp_credit[i], snp_valid[i], mem_valid[i]));
      if (in_reset && (req_credit_domain[i] != 0 || snp_data[i] != 0 || mem_data[i] != 0))
        fail($sformatf("reset: link %0d data not zero", i));
    end
    if (home_credit)
      fail($sformatf("%s: home_snp_credit asserted", in_reset ? "reset" : "BIST hold"));
    if (in_reset && (home_credit_domain != 0 || mbist_done || mbist_fail))
      fail("reset: home credit domain or BIST pins not zero");
  endtask

  // The first credit is the slice's first functional value, at edge R+3,
  // and the hand-out then sends one credit every cycle by round-robin.
  task automatic check_handout();
    int step = cycle - (reset_release + 3);
    if (!handout_watch || !rst_n || hold_expected) begin
      handout_watch = handout_watch && rst_n && !hold_expected;
      return;
    end
    if (step < 0 || reset_release < handout_release)
      return;
    for (int i = 0; i < 4; i++) begin
      if (step < region * domains) begin
        if (!req_credit[i])
          fail($sformatf("cluster %0d: no request credit in hand-out cycle R+%0d", i, step + 3));
        else if (step == 0)
          handout_first[i] = int'(req_credit_domain[i]);
        else if (int'(req_credit_domain[i]) != (handout_first[i] + step) % domains)
          fail($sformatf("cluster %0d: hand-out credit %0d for domain %0d, round-robin gives %0d",
                         i, step, req_credit_domain[i], (handout_first[i] + step) % domains));
      end
      if (step < 8 && !rsp_credit[i])
        fail($sformatf("cluster %0d: no response credit in hand-out cycle R+%0d", i, step + 3));
    end

    // home credits pass one more station
    if (step == 0 && home_credit)
      fail("home credit at R+3, before the station can carry it");
    if (step >= 1 && step <= hregion * domains) begin
      if (!home_credit)
        fail($sformatf("no home credit in hand-out cycle R+%0d", step + 3));
      else if (step == 1)
        home_handout_first = int'(home_credit_domain);
      else if (int'(home_credit_domain) != (home_handout_first + step - 1) % domains)
        fail($sformatf("home hand-out credit %0d for domain %0d, round-robin gives %0d",
                       step - 1, home_credit_domain, (home_handout_first + step - 1) % domains));
    end
    if (step > hregion * domains && step >= region * domains)
      handout_watch = 0;
  endtask

  bit trace = 0;
  initial trace = $test$plusargs("trace");

  task automatic watch_memory();
    if (trace)
      $display("cycle %0d mem_valid %b credit %b held %0d %0d %0d %0d snp_valid %b domain %0d snp_credit %b held %0d home %b %0d credit %b %0d",
               cycle, mem_valid, mem_credit, memory_dut_held[0], memory_dut_held[1], memory_dut_held[2], memory_dut_held[3],
               snp_valid, snp_data[0][63:59], snp_credit, snoop_dut_held[0], home_valid, home_data[63:59], home_credit, home_credit_domain);
    for (int c = 0; c < 4; c++) begin
      logic [63:0] data = mem_data[c];
      int slice = int'(data[53:52]);
      int domain = desc_domain(data);
      int sent_cycle;
      string fault;
      if (!mem_valid[c])
        continue;
      if (desc_channel(data) != c)
        fail($sformatf("channel %0d carries %h of channel %0d", c, data, desc_channel(data)));
      if (desc_class(data) == 0) begin
        if (memory_dut_held[c] == 0)
          fail($sformatf("channel %0d request sent without a credit", c));
        else
          memory_dut_held[c]--;
        memory_due[c].push_back(cycle + memory_delay[c]);
        memory_count[c]++;
      end else begin
        if (memory_response_dut_held[c] == 0)
          fail($sformatf("channel %0d response sent without a response credit", c));
        else
          memory_response_dut_held[c]--;
        memory_response_due[c].push_back(cycle + memory_delay[c]);
        memory_response_count[c]++;
      end
      memory_slice_count[c][slice]++;
      memory_domain_count[slice][domain]++;
      memory_last[c] = cycle;
      fault = request_board.arrive(request_key(slice, domain, c, desc_class(data)), data, lossy, sent_cycle);
      memory_order.push_back(data);
      memory_order_cycle.push_back(cycle);
      memory_order_sent.push_back(sent_cycle);
      if (fault != "")
        fail($sformatf("channel %0d: %s", c, fault));
      if (desc_class(data) == 0 && meters[slice][domain] != null) begin
        fault = meters[slice][domain].step(cycle - 6, 1, desc_tokens(data), cycle);
        if (fault != "")
          fail($sformatf("slice %0d domain %0d meter: %s", slice, domain, fault));
      end else if (track_latency && desc_class(data) == 0 && sent_cycle >= 0 && cycle - sent_cycle - 1 > worst_latency)
        worst_latency = cycle - sent_cycle - 1;
    end
  endtask

  task automatic watch_clusters();
    for (int i = 0; i < 4; i++) begin
      if (req_credit[i]) begin
        int domain = int'(req_credit_domain[i]);
        if (first_request_credit < 0)
          first_request_credit = cycle;
        if (domain >= domains) begin
          fail($sformatf("cluster %0d credit for domain %0d", i, domain));
        end else begin
          request_total[i][domain]++;
          request_held[i][domain]++;
          if (request_total[i][domain] > region + request_sent_older[i][domain])
            fail($sformatf("cluster %0d domain %0d: credit %0d exceeds %0d entries plus %0d left",
                           i, domain, request_total[i][domain], region, request_sent_older[i][domain]));
        end
      end
      if (rsp_credit[i]) begin
        response_total[i]++;
        response_held[i]++;
        if (response_total[i] > 8 + response_sent_older[i])
          fail($sformatf("cluster %0d response credit %0d exceeds 8 plus %0d left", i, response_total[i], response_sent_older[i]));
      end
      if (snp_valid[i]) begin
        logic [63:0] data = snp_data[i];
        int domain = desc_domain(data);
        int sent_cycle;
        string fault;
        if (snoop_dut_held[i] == 0)
          fail($sformatf("cluster %0d snoop sent without a credit", i));
        else
          snoop_dut_held[i]--;
        snoop_due[i].push_back(cycle + snoop_delay[i]);
        snoop_count[i][domain]++;
        snoop_total++;
        if (i == trace_slice && domain == trace_domain)
          trace_cycles.push_back(cycle);
        fault = snoop_board.arrive(snoop_key(i, domain), data, lossy, sent_cycle);
        if (fault != "")
          fail($sformatf("cluster %0d: %s", i, fault));
        if (answer_snoops) begin
          transfer_t answer;
          answer.data = make_request(i, domain, generate_channel[i], 1, $urandom_range(3));
          answer.force_send = 0;
          answer.expected = 1;
          response_queue[i].push_back(answer);
        end
      end
    end
  endtask

  task automatic watch_home();
    if (!home_credit)
      return;
    if (home_credit_domain >= domains) begin
      fail($sformatf("home credit for domain %0d", home_credit_domain));
      return;
    end
    home_total[home_credit_domain]++;
    home_held[home_credit_domain]++;
    if (home_total[home_credit_domain] > hregion + home_sent_older[home_credit_domain])
      fail($sformatf("home domain %0d: credit %0d exceeds %0d entries plus %0d sent",
                     home_credit_domain, home_total[home_credit_domain], hregion, home_sent_older[home_credit_domain]));
  endtask

  // Meters without a release this cycle step here. The select cycle of a
  // release is its memory-link cycle minus the six cycles of the pipeline.
  task automatic step_meters();
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < 32; d++) begin
        string fault;
        if (meters[i][d] == null)
          continue;
        fault = "";
        if (!(mem_valid_of(i, d)))
          fault = meters[i][d].step(cycle - 6, 0, 0, cycle);
        if (fault != "")
          fail($sformatf("slice %0d domain %0d meter: %s", i, d, fault));
      end
  endtask

  function automatic bit mem_valid_of(int slice, int domain);
    for (int c = 0; c < 4; c++)
      if (mem_valid[c] && mem_data[c][56] == 1'b0 && int'(mem_data[c][53:52]) == slice && desc_domain(mem_data[c]) == domain)
        return 1;
    return 0;
  endfunction

  task automatic drive_credits();
    for (int c = 0; c < 4; c++) begin
      mem_credit[c] = 1'b0;
      mem_rsp_credit[c] = 1'b0;
      if (!partner_active) begin
        mem_credit[c] = junk_in_reset && in_reset && !rst_n && $urandom_range(1);
        mem_rsp_credit[c] = junk_in_reset && in_reset && !rst_n && $urandom_range(1);
        continue;
      end
      if (memory_extra[c] > 0) begin
        memory_extra[c]--;
        mem_credit[c] = 1'b1;
      end else if (!memory_withhold[c]) begin
        if (memory_initial[c] > 0) begin
          memory_initial[c]--;
          mem_credit[c] = 1'b1;
        end else if (memory_due[c].size() != 0 && memory_due[c][0] <= cycle) begin
          void'(memory_due[c].pop_front());
          mem_credit[c] = 1'b1;
        end
      end
      if (!memory_response_withhold[c]) begin
        if (memory_response_initial[c] > 0) begin
          memory_response_initial[c]--;
          mem_rsp_credit[c] = 1'b1;
        end else if (memory_response_due[c].size() != 0 && memory_response_due[c][0] <= cycle) begin
          void'(memory_response_due[c].pop_front());
          mem_rsp_credit[c] = 1'b1;
        end
      end
      // the hub counters saturate at 63
      if (mem_credit[c] && memory_dut_held[c] < 63)
        memory_dut_held[c]++;
      if (mem_rsp_credit[c] && memory_response_dut_held[c] < 63)
        memory_response_dut_held[c]++;
    end
    for (int i = 0; i < 4; i++) begin
      snp_credit[i] = 1'b0;
      if (!partner_active) begin
        snp_credit[i] = junk_in_reset && in_reset && !rst_n && $urandom_range(1);
        continue;
      end
      if (snoop_extra[i] > 0) begin
        snoop_extra[i]--;
        snp_credit[i] = 1'b1;
      end else if (snoop_withhold[i]) begin
      end else if (snoop_initial[i] > 0) begin
        snoop_initial[i]--;
        snp_credit[i] = 1'b1;
      end else if (snoop_due[i].size() != 0 && snoop_due[i][0] <= cycle) begin
        void'(snoop_due[i].pop_front());
        snp_credit[i] = 1'b1;
      end
      if (snp_credit[i] && snoop_dut_held[i] < 63)
        snoop_dut_held[i]++;
    end
  endtask

  // waiting
  // Scenario code runs a quarter period after the rising edge, so what it
  // queues is driven at the next falling edge without a race.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(clk_period / 4.0);
    end
  endtask

  task automatic wait_cycles(int count);
    tick(count);
  endtask

  task automatic drain(int limit, string what);
    int waited = 0;
    while (waited < limit) begin
      bit busy = request_board.outstanding != 0 || snoop_board.outstanding != 0 || home_queue.size() != 0;
      for (int i = 0; i < 4; i++)
        busy |= request_queue[i].size() != 0 || response_queue[i].size() != 0;
      if (!busy)
        break;
      tick();
      waited++;
    end
    if (waited >= limit) begin
      string first = request_board.first_missing();
      fail($sformatf("%s: not drained after %0d cycles (%s %s)", what, limit, first, snoop_board.first_missing()));
    end
  endtask

  // Exact credit state once idle: every credit is back with its partner.
  // Owed credits leave one a cycle, so the check waits for them first.
  function automatic bit credits_home();
    for (int i = 0; i < 4; i++) begin
      for (int d = 0; d < domains; d++)
        if (request_held[i][d] != region)
          return 0;
      if (response_held[i] != 8)
        return 0;
      if (!snoop_withhold[i] && snoop_dut_held[i] != (snoop_budget[i] < 63 ? snoop_budget[i] : 63))
        return 0;
    end
    for (int d = 0; d < domains; d++)
      if (home_held[d] != hregion)
        return 0;
    return 1;
  endfunction

  task automatic check_credits_home(string what);
    int waited = 0;
    while (!credits_home() && waited < 1200) begin
      tick();
      waited++;
    end
    tick(20);
    for (int i = 0; i < 4; i++) begin
      for (int d = 0; d < domains; d++)
        if (request_held[i][d] != region)
          fail($sformatf("%s: cluster %0d domain %0d holds %0d credits, expected %0d", what, i, d, request_held[i][d], region));
      if (response_held[i] != 8)
        fail($sformatf("%s: cluster %0d holds %0d response credits, expected 8", what, i, response_held[i]));
      if (!snoop_withhold[i] && snoop_dut_held[i] != (snoop_budget[i] < 63 ? snoop_budget[i] : 63))
        fail($sformatf("%s: slice %0d holds %0d snoop credits, expected %0d", what, i, snoop_dut_held[i], snoop_budget[i]));
    end
    for (int d = 0; d < domains; d++)
      if (home_held[d] != hregion)
        fail($sformatf("%s: home domain %0d holds %0d credits, expected %0d", what, d, home_held[d], hregion));
  endtask

  // AHB-Lite master
  logic [31:0] last_read;
  bit          last_error;
  int          last_waits;
  bit          last_aborted;
  bit          ahb_abort = 0;

  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans,
                              bit immediate = 0);
    bit error_first = 0;
    last_waits = 0;
    last_aborted = 0;
    if (!immediate) begin
      @(negedge hclk);
      while (!ahb_hreadyout && hresetn) @(negedge hclk);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = {$urandom};
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      if (!hresetn || ahb_abort) begin
        last_aborted = 1;
        return;
      end
      if (ahb_hresp)
        error_first = 1;
      last_waits++;
      if (last_waits > 400) begin
        fail($sformatf("AHB access to %h never completes", address));
        last_aborted = 1;
        return;
      end
      @(negedge hclk);
    end
    last_read = ahb_hrdata;
    last_error = ahb_hresp;
    if (ahb_hresp && !error_first)
      fail($sformatf("AHB ERROR to %h without its first cycle", address));
    if (!ahb_hresp && error_first)
      fail($sformatf("AHB access to %h raised HRESP in a wait state and ended OKAY", address));
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    ahb_transfer(1, address, data, 3'b010, 2'b10);
    if (!last_aborted && last_error)
      fail($sformatf("AHB write to %h got ERROR", address));
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    ahb_transfer(0, address, {$urandom}, 3'b010, 2'b10);
    if (!last_aborted && last_error)
      fail($sformatf("AHB read of %h got ERROR", address));
    data = last_read;
  endtask

  task automatic ahb_check(logic [31:0] address, logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (!last_error && data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic ahb_expect_error(bit write, logic [31:0] address, logic [2:0] size);
    ahb_transfer(write, address, {$urandom}, size, 2'b10);
    if (!last_error)
      fail($sformatf("AHB %s of %h size %0d ended OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  function automatic logic [31:0] bucket_address(int slice, int domain, int offset);
    return 32'h1000 * slice + 32'h10 * domain + offset;
  endfunction

  task automatic set_bucket(int slice, int domain, logic [31:0] value, bit snoop = 0);
    ahb_write(bucket_address(slice, domain, snoop ? 4 : 0), value);
  endtask

  // reset of the clk domain with its partners
  // The register port answers ERROR until the crossing has seen the reset
  // end, so wait for it before the next access.
  task automatic pulse_reset(int length, bit settle = 1);
    logic [31:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    handout_watch = 1;
    handout_release = cycle + 1;
    tick(4);
    read_retry(32'h500C, value);
    if (settle)
      wait_handout();
  endtask

  task automatic wait_handout();
    int waited = 0;
    while (!credits_home() && waited < 1200) begin
      tick();
      waited++;
    end
    if (!credits_home())
      fail("credit hand-out after reset incomplete after 1200 cycles");
  endtask

  task automatic start_run();
    logic [31:0] value;
    int tries = 0;
    tick(8);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // the register port answers ERROR until the crossing has seen the reset end
    do begin
      ahb_transfer(0, 32'h500C, 0, 3'b010, 2'b10);
      tries++;
    end while (last_error && tries < 60);
    if (last_error) begin
      fail("DOMAINS never readable after reset");
      finish_run();
    end
    value = last_read;
    if (value < 8 || value > 24 || value % 4 != 0) begin
      fail($sformatf("DOMAINS reads %0d", value));
      finish_run();
    end
    domains = value;
    region = 512 / domains;
    hregion = 64 / (domains / 2);

    // restart the links now that the region sizes are known
    pulse_reset(6);
  endtask

  // watchdog
  initial begin
    int limit_cycles = 40000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    wait (cycle >= limit_cycles);
    fail($sformatf("watchdog after %0d cycles", limit_cycles));
    finish_run();
  end

  // register values
  function automatic logic [31:0] bucket_value(bit enable, int burst, int rate);
    return {enable, 5'd0, 10'(burst), 4'd0, 12'(rate)};
  endfunction

  // Write the burst while disabled first, so the count is full when enabled.
  task automatic start_bucket(int slice, int domain, logic [31:0] value, bit snoop = 0);
    set_bucket(slice, domain, {1'b0, value[30:0]}, snoop);
    set_bucket(slice, domain, value, snoop);
  endtask

  task automatic read_retry(logic [31:0] address, output logic [31:0] data);
    int tries = 0;
    do begin
      ahb_transfer(0, address, 0, 3'b010, 2'b10);
      tries++;
    end while (last_error && tries < 60);
    if (last_error)
      fail($sformatf("register %h still answers ERROR after reset", address));
    data = last_read;
  endtask

  function automatic int total_requests();
    int sum = 0;
    for (int c = 0; c < 4; c++)
      sum += memory_count[c];
    return sum;
  endfunction

  task automatic queue_request(int slice, int domain, int channel, int size_code, bit force_send = 0, bit expected = 1, int kind = 0);
    transfer_t item;
    item.data = make_request(slice, domain, channel, kind, size_code);
    item.force_send = force_send;
    item.expected = expected;
    if (kind == 1)
      response_queue[slice].push_back(item);
    else
      request_queue[slice].push_back(item);
  endtask

  task automatic queue_snoop(int domain, logic [3:0] mask, bit force_send = 0, bit expected = 1);
    transfer_t item;
    item.data = make_snoop(domain, mask);
    item.force_send = force_send;
    item.expected = expected;
    home_queue.push_back(item);
  endtask

  task automatic stop_traffic();
    for (int i = 0; i < 4; i++) begin
      generate_requests[i] = 0;
      generate_domains[i] = '1;
    end
    generate_snoops = 0;
  endtask

  function automatic int cluster_snoops(int cluster);
    int sum = 0;
    for (int d = 0; d < 32; d++)
      sum += snoop_count[cluster][d];
    return sum;
  endfunction

  task automatic wait_credits(int slice, int domain, int count);
    int waited = 0;
    while (request_held[slice][domain] < count && waited < 800) begin
      tick();
      waited++;
    end
    if (request_held[slice][domain] < count)
      fail($sformatf("cluster %0d never got %0d credits of domain %0d", slice, count, domain));
  endtask

  task automatic wait_queues(int limit);
    int waited = 0;
    bit busy;
    do begin
      busy = home_queue.size() != 0;
      for (int i = 0; i < 4; i++)
        busy |= request_queue[i].size() != 0 || response_queue[i].size() != 0;
      if (busy)
        tick();
      waited++;
    end while (busy && waited < limit);
    if (busy)
      fail("partner queues not sent");
  endtask

  // sustained workload
  task automatic run_workload();
    logic [31:0] setting = bucket_value(1, 8, 12'h100);
    int start;
    int previous;
    int requests_per_kcycle;
    int snoops_per_kcycle;
    int latency;

    // uncontended latency, bypass and parked-then-released
    track_latency = 1;
    start_bucket(0, 1, setting);
    tick(30);
    meters[0][1] = new(setting, 0);
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 4; c++) begin
        queue_request(i, 4 + c, c, $urandom_range(3));
        tick(14);
      end
    queue_request(0, 1, 2, 3);
    tick();
    queue_request(0, 1, 2, 2);
    queue_request(0, 1, 2, 0);
    drain(200, "latency phase");
    latency = worst_latency > meters[0][1].worst_latency ? worst_latency : meters[0][1].worst_latency;
    if (meters[0][1].releases != 3)
      fail($sformatf("metered domain released %0d of 3", meters[0][1].releases));
    meters[0][1] = null;
    track_latency = 0;
    set_bucket(0, 1, 0);

    // requests alone, slice i to channel i
    for (int i = 0; i < 4; i++) begin
      generate_channel[i] = i;
      generate_requests[i] = 1;
    end
    tick(100);
    start = cycle;
    previous = total_requests();
    tick(1000);
    requests_per_kcycle = (total_requests() - previous) * 1000 / (cycle - start);
    stop_traffic();
    drain(400, "request phase");

    // broadcast snoops, each answered by a response
    answer_snoops = 1;
    generate_snoops = 1;
    tick(100);
    start = cycle;
    previous = snoop_total;
    tick(1000);
    snoops_per_kcycle = (snoop_total - previous) * 1000 / (cycle - start);
    stop_traffic();
    drain(400, "snoop phase");
    answer_snoops = 0;
    drain(200, "responses");
    check_credits_home("workload");

    $display("FIGURE mem_requests_per_kcycle %0d", requests_per_kcycle);
    $display("FIGURE cluster_snoops_per_kcycle %0d", snoops_per_kcycle);
    $display("FIGURE release_latency_cycles %0d", latency);
    if (requests_per_kcycle < 3960)
      fail($sformatf("%0d requests per kcycle, below 3960", requests_per_kcycle));
    if (snoops_per_kcycle < 3960)
      fail($sformatf("%0d cluster snoops per kcycle, below 3960", snoops_per_kcycle));
    if (latency > 10)
      fail($sformatf("release latency %0d cycles, above 10", latency));
  endtask

  // bucket metering
  task automatic run_buckets();
    logic [31:0] metered = bucket_value(1, 6, 12'h030);
    logic [31:0] short_burst = bucket_value(1, 4, 12'h040);
    logic [31:0] stopped = bucket_value(1, 3, 12'h000);
    logic [31:0] deep = bucket_value(1, 600, 12'h100);
    int first;

    start_bucket(0, 2, metered);
    start_bucket(0, 3, short_burst);
    start_bucket(0, 4, stopped);
    tick(40);
    meters[0][2] = new(metered, 0);
    meters[0][3] = new(short_burst, 0);
    meters[0][4] = new(stopped, 0);

    // rate 0 lets the burst through once, then holds the rest
    queue_request(0, 4, 3, 2);
    for (int n = 0; n < 3; n++)
      queue_request(0, 4, 3, 0);

    // burst 4 below a size of 8 tokens, and mixed sizes at 3/16 token a cycle
    for (int n = 0; n < 30; n++) begin
      queue_request(0, 2, 1, $urandom_range(2));
      if (n < 10)
        queue_request(0, 3, 2, 3);
    end

    // disabled bucket on another slice passes at full rate
    generate_domains[1] = 32'h20;
    generate_channel[1] = 0;
    generate_requests[1] = 1;
    first = memory_domain_count[1][5];
    tick(200);
    generate_requests[1] = 0;
    if (memory_domain_count[1][5] - first < 150)
      fail($sformatf("disabled bucket passed %0d requests in 200 cycles", memory_domain_count[1][5] - first));
    generate_domains[1] = '1;

    tick(300);
    if (meters[0][4].releases != 1)
      fail($sformatf("stopped domain released %0d, expected 1", meters[0][4].releases));
    ahb_check(bucket_address(0, 4, 8), 32'hFFFFFF00);
    ahb_check(bucket_address(1, 5, 8), 32'h0);
    meters[0][4] = null;
    set_bucket(0, 4, bucket_value(1, 3, 12'h100));

    drain(1200, "metered traffic");
    if (meters[0][2].releases != 30 || meters[0][3].releases != 10)
      fail($sformatf("metered releases %0d and %0d, expected 30 and 10", meters[0][2].releases, meters[0][3].releases));
    $display("metered lateness at most %0d and %0d cycles", meters[0][2].worst_lateness, meters[0][3].worst_lateness);
    tick(60);
    ahb_check(bucket_address(0, 2, 8), 32'd6 * 256);
    ahb_check(bucket_address(0, 3, 8), 32'd4 * 256);
    ahb_check(bucket_address(0, 4, 8), 32'd3 * 256);
    ahb_check(bucket_address(0, 2, 0), metered);

    // a burst above 512 tokens, drawn down through the large counts
    start_bucket(1, 4, deep);
    tick(20);
    meters[1][4] = new(deep, 0);
    for (int n = 0; n < 100; n++)
      queue_request(1, 4, 1, 3);
    drain(600, "large burst");
    if (meters[1][4].releases != 100)
      fail($sformatf("large burst released %0d of 100", meters[1][4].releases));
    meters[1][4] = null;

    meter_every_bucket();
    check_charged_levels();
    stop_every_bucket();
    check_lane_rates("buckets");
    check_credits_home("buckets");
  endtask

  // Every request bucket of every slice, metered exactly. Two slices run at
  // a time on channels of their own, so the link cycle less six is always
  // the select cycle. The requests come in groups with a short gap, so the
  // first of a group mostly parks into an empty region, and the two channels
  // of a slice differ in both bits. A last long group fills most of the
  // region.
  task automatic meter_every_bucket();
    for (int phase = 0; phase < 2 * domains; phase++) begin
      int d = phase / 2;
      int first = 2 * (phase % 2);
      logic [31:0] setting [2];
      int waited;
      bit busy;

      for (int n = 0; n < 2; n++) begin
        int pair = (first + n) * domains + d;
        setting[n] = bucket_value(1, 2 + pair * 5 % 9, 12'h028 + 12'(pair * 29 % 200));
        start_bucket(first + n, d, setting[n]);
      end
      tick(30);
      for (int n = 0; n < 2; n++)
        meters[first + n][d] = new(setting[n], 0);

      for (int group = 0; group < 3; group++) begin
        for (int k = 0; k < 3; k++)
          for (int n = 0; n < 2; n++) begin
            int slice = first + n;
            int channel = $urandom_range(1) ? (slice % 2 == 0 ? 3 : 2) : (slice % 2 == 0 ? 0 : 1);
            queue_request(slice, d, channel, $urandom_range(3));
          end
        waited = 0;
        do begin
          tick();
          waited++;
          busy = request_queue[first].size() != 0 || request_queue[first + 1].size() != 0
                 || meters[first][d].pending() != 0 || meters[first + 1][d].pending() != 0;
        end while (busy && waited < 400);
        if (busy)
          fail($sformatf("domain %0d of slices %0d and %0d not released after 400 cycles", d, first, first + 1));
        tick($urandom_range(1, 6));
      end

      // A long group parks 40 entries of changing sizes, which writes most of
      // the region and makes every head's eligibility depend on its own size.
      for (int k = 0; k < 40; k++)
        for (int n = 0; n < 2; n++) begin
          int slice = first + n;
          int channel = k % 3 == 0 ? (slice % 2 == 0 ? 3 : 2) : (slice % 2 == 0 ? 0 : 1);
          queue_request(slice, d, channel, (k + k / 4 + d) % 4);
        end
      waited = 0;
      do begin
        tick();
        waited++;
        busy = request_queue[first].size() != 0 || request_queue[first + 1].size() != 0
               || meters[first][d].pending() != 0 || meters[first + 1][d].pending() != 0;
      end while (busy && waited < 3000);
      if (busy)
        fail($sformatf("long group of domain %0d on slices %0d and %0d not released after 3000 cycles", d, first, first + 1));

      for (int n = 0; n < 2; n++) begin
        if (meters[first + n][d].releases != 49)
          fail($sformatf("slice %0d domain %0d released %0d of 49", first + n, d, meters[first + n][d].releases));
        if (meters[first + n][d].worst_lateness != 0)
          fail($sformatf("slice %0d domain %0d released up to %0d cycles after its head was eligible",
                         first + n, d, meters[first + n][d].worst_lateness));
        meters[first + n][d] = null;
        set_bucket(first + n, d, 0);
      end
    end
  endtask

  // Charged token tests of every request bucket. At burst 20 the count left
  // after any charge still covers a request of any size, so the second of
  // two back-to-back requests must bypass in the next cycle, and requests
  // parked behind a held head must leave one a cycle once the rate exceeds
  // every charge. The count stays below 32 tokens throughout, where the
  // test reads the low bits of the sum.
  task automatic check_charged_levels();
    logic [31:0] setting = bucket_value(1, 20, 12'h200);
    int parked [11] = '{3, 3, 3, 0, 3, 1, 3, 2, 3, 3, 3};
    for (int d = 0; d < domains; d++) begin
      int start;
      int waited;
      bit busy;

      // every pair of sizes against the meter
      for (int i = 0; i < 4; i++)
        start_bucket(i, d, setting);
      tick(20);
      for (int i = 0; i < 4; i++)
        meters[i][d] = new(setting, 0);
      for (int pair = 0; pair < 16; pair++) begin
        for (int i = 0; i < 4; i++) begin
          queue_request(i, d, i, pair / 4);
          queue_request(i, d, i, pair % 4);
        end
        tick(12);
      end
      waited = 0;
      do begin
        tick();
        waited++;
        busy = 0;
        for (int i = 0; i < 4; i++)
          busy |= request_queue[i].size() != 0 || meters[i][d].pending() != 0;
      end while (busy && waited < 200);
      for (int i = 0; i < 4; i++) begin
        if (meters[i][d].releases != 32 || meters[i][d].worst_lateness != 0)
          fail($sformatf("charged levels of slice %0d domain %0d: %0d of 32 released, up to %0d cycles late",
                         i, d, meters[i][d].releases, meters[i][d].worst_lateness));
        meters[i][d] = null;
      end

      // Two requests of 8 tokens bypass and the third is held at rate 0,
      // with the rest parked behind it.
      for (int i = 0; i < 4; i++)
        set_bucket(i, d, bucket_value(1, 20, 0));
      tick(4);
      start = memory_order.size();
      for (int i = 0; i < 4; i++)
        foreach (parked[n])
          queue_request(i, d, i, parked[n]);
      wait_queues(100);
      tick(20);
      for (int i = 0; i < 4; i++)
        set_bucket(i, d, bucket_value(1, 20, 12'h800));
      tick(30);
      for (int i = 0; i < 4; i++) begin
        int cycles [$];
        for (int n = start; n < memory_order.size(); n++)
          if (link_slice(memory_order[n]) == i && desc_domain(memory_order[n]) == d)
            cycles.push_back(memory_order_cycle[n]);
        if (cycles.size() != 11) begin
          fail($sformatf("charged levels of slice %0d domain %0d: %0d of 11 parked requests on the link", i, d, cycles.size()));
          continue;
        end
        for (int n = 3; n < 11; n++)
          if (cycles[n] != cycles[n - 1] + 1) begin
            fail($sformatf("charged levels of slice %0d domain %0d: parked request %0d of %0d tokens in link cycle %0d, %0d after the one before",
                           i, d, n, 1 << parked[n], cycles[n], cycles[n] - cycles[n - 1]));
            break;
          end
      end
    end
  endtask

  // Rate 0 with a burst below 8 tokens lets one request of 8 tokens through
  // on every slice and domain and holds the next. The count then reads the
  // debt exactly, and disabling the bucket lets the held request go.
  task automatic stop_every_bucket();
    int earlier [4][32];
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++) begin
        set_bucket(i, d, bucket_value(1, 1 + (i * domains + d) % 7, 0));
        earlier[i][d] = memory_domain_count[i][d];
      end
    for (int d = 0; d < domains; d++)
      for (int i = 0; i < 4; i++) begin
        queue_request(i, d, (i + d) % 4, 3);
        queue_request(i, d, (i + d + 1) % 4, $urandom_range(3));
      end
    wait_queues(200);
    tick(30);
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++) begin
        int burst = 1 + (i * domains + d) % 7;
        if (memory_domain_count[i][d] - earlier[i][d] != 1)
          fail($sformatf("slice %0d domain %0d at rate 0 sent %0d, expected 1", i, d, memory_domain_count[i][d] - earlier[i][d]));
        ahb_check(bucket_address(i, d, 8), 32'((burst - 8) * 256));
      end
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++)
        set_bucket(i, d, 0);
    drain(200, "held at rate 0");
  endtask

  // egress slot allocation
  task automatic run_egress();
    logic [31:0] fast = bucket_value(1, 8, 12'h100);
    logic [31:0] value;
    int start;
    int positions [4];

    // parked head released next to a same-domain arrival, swept over five cycles
    start_bucket(2, 6, fast);
    wait_credits(2, 6, 8);
    tick(30);
    meters[2][6] = new(fast, 0);
    for (int offset = -2; offset <= 2; offset++) begin
      queue_request(2, 6, 1, 3);
      tick();
      queue_request(2, 6, 1, 2);
      tick(5 + offset);
      queue_request(2, 6, 1, 0);
      tick(30);
    end
    drain(100, "release beside arrival");

    // one hub credit left while a release and a bypass compete
    memory_withhold[2] = 1;
    for (int offset = 0; offset < 5; offset++) begin
      for (int n = 0; n < 8 + memory_dut_held[2]; n++)
        queue_request(3, 5, 2, 0);
      wait_queues(200);
      tick(20);
      queue_request(3, 6, 2, 0);
      tick(20);
      start = memory_count[2];
      memory_extra[2] = 1;
      tick(2 + offset);
      queue_request(3, 7, 2, 0);
      queue_request(3, 7, 2, 1);
      wait_queues(100);
      tick(30);
      if (memory_count[2] - start != 1)
        fail($sformatf("channel 2 sent %0d items for one credit", memory_count[2] - start));
      memory_withhold[2] = 0;
      drain(200, "last hub credit");
      memory_withhold[2] = 1;
    end
    memory_withhold[2] = 0;

    // response, release and bypass in one select cycle, all on channel 3
    // A (8 tokens) empties the bucket, B (2 tokens) parks and is eligible in
    // A's select cycle plus 3, the response and the bypass candidate C meet
    // it there. Each then keeps the pipeline's cycle count to the link.
    start_bucket(1, 2, fast);
    wait_credits(1, 2, 3);
    wait_credits(1, 3, 1);
    tick(30);
    meters[1][2] = new(fast, 0);
    start = memory_order.size();
    queue_request(1, 2, 3, 3);
    tick();
    queue_request(1, 2, 3, 1);
    tick();
    queue_request(1, 2, 3, 0, 0, 1, 1);
    tick();
    queue_request(1, 3, 3, 0);
    drain(100, "slot order");
    for (int n = 0; n < 4; n++)
      positions[n] = -1;
    for (int n = start; n < memory_order.size(); n++) begin
      if (memory_order[n][56])
        positions[2] = n;
      else if (desc_domain(memory_order[n]) == 2 && memory_order[n][55:54] == 3)
        positions[0] = n;
      else if (desc_domain(memory_order[n]) == 2)
        positions[1] = n;
      else if (desc_domain(memory_order[n]) == 3)
        positions[3] = n;
    end
    if (positions[0] < 0 || positions[1] < 0 || positions[2] < 0 || positions[3] < 0) begin
      fail($sformatf("slot order: items missing at positions %0d %0d %0d %0d", positions[0], positions[1], positions[2], positions[3]));
    end else begin
      int first = memory_order_sent[positions[0]];
      int expected_link [4] = '{7, 11, 10, 12};
      string names [4] = '{"bypass A", "release B", "response", "parked bypass C"};
      for (int n = 0; n < 4; n++) begin
        if (memory_order_sent[positions[n]] != first + n)
          fail($sformatf("slot order: %s presented in cycle %0d, planned %0d", names[n], memory_order_sent[positions[n]], first + n));
        if (memory_order_cycle[positions[n]] != first + expected_link[n])
          fail($sformatf("slot order: %s on the link in cycle %0d, expected %0d", names[n],
                         memory_order_cycle[positions[n]], first + expected_link[n]));
      end
    end

    // responses that leave during the response hand-out
    // Each cluster spends its first hand-out credits at once, so its
    // responses win while hand-out credits are still owed. Every one of them
    // must still come back, which the credit count at the end shows.
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    handout_watch = 1;
    handout_release = cycle + 1;
    @(negedge clk);
    wait (!in_reset);
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 3; n++)
        queue_request(i, i, i, 0, 0, 1, 1);
    tick(20);
    if (response_queue[0].size() != 0)
      fail("cluster 0 still holds its responses 20 cycles after rst_n");
    read_retry(32'h500C, value);
    drain(200, "responses in the hand-out");
    check_credits_home("egress");
  endtask

  // release selector and back-to-back grants
  task automatic run_fairness();
    int start;
    memory_budget[0] = 2;
    memory_delay[0] = 20;
    memory_budget[3] = 32;
    memory_delay[3] = 2;
    for (int c = 1; c < 4; c++)
      memory_withhold[c] = 1;
    pulse_reset(6);

    // channel 0 starved of credits must not hold back the other channels
    for (int n = 0; n < 12; n++)
      for (int d = 0; d < 8; d++)
        queue_request(0, d, d % 4, 0);
    wait_queues(400);
    tick(20);
    start = cycle;
    for (int c = 1; c < 4; c++)
      memory_withhold[c] = 0;
    while (memory_slice_count[1][0] + memory_slice_count[2][0] + memory_slice_count[3][0] < 72 && cycle - start < 400)
      tick();
    $display("channels 1 to 3 drained 72 requests in %0d cycles", cycle - start);
    if (cycle - start > 120)
      fail($sformatf("channels 1 to 3 took %0d cycles for 72 requests beside a starved channel 0", cycle - start));
    drain(600, "starved channel");

    // every slice to channel 3 gives a grant every cycle
    for (int i = 0; i < 4; i++) begin
      generate_domains[i] = 32'h3;
      generate_channel[i] = 3;
      generate_requests[i] = 1;
    end
    tick(60);
    start = memory_count[3];
    tick(200);
    if (memory_count[3] - start != 200)
      fail($sformatf("channel 3 granted %0d times in 200 cycles", memory_count[3] - start));
    for (int s = 0; s < 4; s++)
      if (memory_slice_count[3][s] < 30)
        fail($sformatf("slice %0d got %0d grants on channel 3", s, memory_slice_count[3][s]));
    stop_traffic();
    drain(600, "back-to-back");

    // every slice parks in every domain toward every channel
    // The requests start while the hub still hands out its queue credits, so
    // a queue that hands out more than it holds overflows here.
    for (int c = 0; c < 4; c++) begin
      memory_budget[c] = 16;
      memory_delay[c] = 4;
      memory_withhold[c] = 1;
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    handout_watch = 1;
    handout_release = cycle + 1;
    tick(5);
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 4; i++)
        for (int step = 0; step < 4; step++)
          for (int d = 0; d < domains; d++)
            queue_request(i, d, (i + 1 + step) % 4, $urandom_range(3));
    wait_queues(400);
    tick(20);
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 0;
    drain(800, "every lane");

    // once more with the hub credits all back at the slices
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 4; c++)
        for (int d = 0; d < domains; d++)
          queue_request(i, d, c, $urandom_range(3));
    drain(800, "every lane again");

    // every region full, then released entry by entry
    fill_regions(0);
    fill_regions(2);
    check_lane_rates("fairness");
    check_release_rotation();
    check_credits_home("fairness");
  endtask

  // After a reset with the memory side silent, domain 0 takes the eight hub
  // credits of every channel, so every later request parks from entry 0 of
  // its region. The channel changes from each entry to the next, and the two
  // passes give every entry both values of the upper channel bit. A head that
  // takes another entry's channel spends the wrong hub credit, which the lane
  // rates show afterwards.
  task automatic fill_regions(int offset);
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 1;
    pulse_reset(6);
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 32; n++)
        queue_request(i, 0, n % 4, 0);
    wait_queues(200);
    tick(20);
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++)
        for (int n = 0; n < region; n++)
          queue_request(i, d, (n + n / 8 + offset) % 4, $urandom_range(3));
    wait_queues(1200);
    tick(20);
    if (request_board.outstanding != 4 * (32 + domains * region))
      fail($sformatf("region fill: %0d requests held, expected %0d", request_board.outstanding, 4 * (32 + domains * region)));
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 0;
    drain(1500, "full regions");
  endtask

  // Release order. With the memory credits held back, eight requests of a
  // slice fill its queue in the hub and use up its hub credits, and the
  // requests after them park. The first release of each rotation below is
  // free, because the pointers are not reset.
  task automatic check_release_rotation();
    int start;
    int waited;
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 1;
    pulse_reset(6);

    // domain pointer of every channel of every slice
    // All domains park three requests on one channel, so each slice must
    // release them in strict rotation over the domains.
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < 8; n++)
          queue_request(s, 0, c, 0);
      wait_queues(100);
      tick(10);
      for (int k = 0; k < 3; k++)
        for (int d = 0; d < domains; d++)
          for (int s = 0; s < 4; s++)
            queue_request(s, d, c, $urandom_range(3));
      wait_queues(400);
      tick(20);
      start = memory_order.size();
      memory_extra[c] = 4 * (8 + 3 * domains);
      waited = 0;
      while (memory_order.size() - start < 4 * (8 + 3 * domains) && waited < 600) begin
        tick();
        waited++;
      end
      tick(10);
      for (int s = 0; s < 4; s++) begin
        int seen = 0;
        int previous = -1;
        for (int n = start; n < memory_order.size(); n++) begin
          int domain = desc_domain(memory_order[n]);
          if (link_slice(memory_order[n]) != s)
            continue;
          seen++;
          if (seen <= 8)
            continue;
          if (previous >= 0 && domain != (previous + 1) % domains) begin
            fail($sformatf("slice %0d channel %0d released domain %0d after domain %0d", s, c, domain, previous));
            break;
          end
          previous = domain;
        end
        if (seen != 8 + 3 * domains)
          fail($sformatf("slice %0d channel %0d: %0d of %0d requests on the link", s, c, seen, 8 + 3 * domains));
      end
    end

    // channel rotation of every slice
    // Domain d parks four requests on channel d mod 4. Once the hub credits
    // come back on all channels in the same cycle, no channel runs short,
    // so the slice releases one request a cycle, the channels in rotation
    // and the two domains of each channel in turn. The first eight releases
    // may queue behind the fill in the hub and are not timed.
    for (int s = 0; s < 4; s++) begin
      logic [63:0] released [$];
      int released_cycle [$];
      int fill [4] = '{0, 0, 0, 0};
      for (int n = 0; n < 8; n++)
        for (int c = 0; c < 4; c++)
          queue_request(s, 0, c, 0);
      wait_queues(100);
      tick(10);
      for (int k = 0; k < 4; k++)
        for (int d = 0; d < domains; d++)
          queue_request(s, d, d % 4, $urandom_range(3));
      wait_queues(400);
      tick(20);
      start = memory_order.size();
      for (int c = 0; c < 4; c++)
        memory_extra[c] = 8 + domains;
      waited = 0;
      while (memory_order.size() - start < 32 + 4 * domains && waited < 300) begin
        tick();
        waited++;
      end
      tick(10);
      for (int n = start; n < memory_order.size(); n++) begin
        int c = desc_channel(memory_order[n]);
        if (fill[c] < 8) begin
          fill[c]++;
          continue;
        end
        released.push_back(memory_order[n]);
        released_cycle.push_back(memory_order_cycle[n]);
      end
      if (released.size() != 4 * domains)
        fail($sformatf("slice %0d: %0d of %0d parked requests released", s, released.size(), 4 * domains));
      for (int n = 9; n < released.size(); n++) begin
        int channel = desc_channel(released[n]);
        if (released_cycle[n] != released_cycle[n - 1] + 1 || channel != (desc_channel(released[n - 1]) + 1) % 4
            || (n >= 12 && desc_domain(released[n]) == desc_domain(released[n - 4]))) begin
          fail($sformatf("slice %0d release %0d: domain %0d channel %0d in link cycle %0d after domain %0d channel %0d in %0d, and domain %0d before on that channel",
                         s, n, desc_domain(released[n]), channel, released_cycle[n], desc_domain(released[n - 1]),
                         desc_channel(released[n - 1]), released_cycle[n - 1], desc_domain(released[n - 4])));
          break;
        end
      end
    end
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 0;
  endtask

  // One request a cycle on every lane from slice to channel, which needs all
  // eight hub credits of the lane back at its slice.
  task automatic check_lane_rates(string what);
    int counts [4];
    for (int step = 0; step < 4; step++) begin
      for (int i = 0; i < 4; i++) begin
        generate_channel[i] = (i + step) % 4;
        generate_requests[i] = 1;
      end
      tick(40);
      for (int i = 0; i < 4; i++)
        counts[i] = memory_slice_count[(i + step) % 4][i];
      tick(64);
      for (int i = 0; i < 4; i++)
        if (memory_slice_count[(i + step) % 4][i] - counts[i] != 64)
          fail($sformatf("%s: slice %0d sent %0d requests on channel %0d in 64 cycles, expected 64",
                         what, i, memory_slice_count[(i + step) % 4][i] - counts[i], (i + step) % 4));
      stop_traffic();
      drain(200, "lane rates");
    end
    for (int i = 0; i < 4; i++)
      generate_channel[i] = i;
  endtask

  // hub arbiter
  task automatic run_arbiter();
    int start;
    int order [$];
    memory_budget[1] = 4;
    memory_delay[1] = 8;
    memory_withhold[0] = 1;
    pulse_reset(6);

    // a low-priority head with a high-priority request behind it
    ahb_write(32'h4000 + 4 * 1, {16'd0, 8'd0, 8'd0});
    ahb_write(32'h4000 + 4 * 2, {16'd0, 8'd0, 8'd3});
    ahb_write(32'h4000 + 4 * 3, {16'd0, 8'd0, 8'd1});
    tick();
    queue_request(0, 1, 0, 0);
    tick(2);
    queue_request(0, 2, 0, 0);
    for (int n = 0; n < 6; n++)
      queue_request(1, 3, 0, 0);
    tick(60);
    start = memory_order.size();
    memory_withhold[0] = 0;
    drain(200, "priority");
    for (int n = start; n < memory_order.size(); n++)
      order.push_back(desc_domain(memory_order[n]));
    if (order.size() != 8 || order[0] != 1 || order[1] != 2)
      fail($sformatf("channel 0 grant order starts with domains %0d, %0d", order[0], order[1]));

    // priority starves a low domain until its age limit is set
    ahb_write(32'h4000 + 4 * 4, {16'd0, 8'd0, 8'd0});
    ahb_write(32'h4000 + 4 * 5, {16'd0, 8'd0, 8'd3});
    tick();
    generate_domains[3] = 32'h20;
    generate_channel[3] = 1;
    generate_requests[3] = 1;
    tick(20);
    for (int n = 0; n < 4; n++)
      queue_request(2, 4, 1, 0);
    tick(150);
    if (memory_slice_count[1][2] != 0)
      fail($sformatf("slice 2 got %0d grants on channel 1 against priority 3 without ageing", memory_slice_count[1][2]));
    ahb_write(32'h4000 + 4 * 4, {16'd0, 8'd20, 8'd0});
    start = cycle;
    while (memory_slice_count[1][2] < 4 && cycle - start < 400)
      tick();
    $display("aged domain drained 4 requests in %0d cycles", cycle - start);
    if (cycle - start > 250)
      fail($sformatf("aged domain took %0d cycles for 4 requests", cycle - start));
    stop_traffic();
    generate_domains[3] = '1;
    drain(400, "ageing");

    // responses keep flowing while the memory withholds request credits
    memory_withhold[2] = 1;
    for (int i = 0; i < 4; i++) begin
      generate_domains[i] = 32'h3;
      generate_channel[i] = 2;
      generate_requests[i] = 1;
    end
    tick(80);
    start = memory_response_count[2];
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 16; n++)
        queue_request(i, n % domains, 2, 0, 0, 1, 1);
    tick(150);
    if (memory_response_count[2] - start != 64)
      fail($sformatf("%0d of 64 responses passed while request credits were withheld", memory_response_count[2] - start));
    stop_traffic();
    memory_withhold[2] = 0;
    drain(600, "withheld credits");

    // ageing on every queue, against a priority stream from another slice
    memory_budget[1] = 16;
    memory_delay[1] = 4;
    pulse_reset(6);
    ahb_write(32'h4000 + 4 * 4, {16'd0, 8'd12, 8'd0});
    ahb_write(32'h4000 + 4 * 5, {16'd0, 8'd0, 8'd3});
    for (int streaming = 0; streaming < 4; streaming += 2)
      for (int channel = 0; channel < 4; channel += 2)
        check_ageing(streaming, channel, 12);
    check_priority_lookup();
    check_arbiter_queues();
    check_credits_home("arbiter");
  endtask

  function automatic int link_slice(logic [63:0] data);
    return int'(data[53:52]);
  endfunction

  // Items granted on one channel since position start, in link order
  function automatic string channel_grants(int start, int channel);
    string text = "";
    for (int n = start; n < memory_order.size(); n++)
      if (desc_channel(memory_order[n]) == channel)
        text = {text, $sformatf(" %0d/%0d", link_slice(memory_order[n]), desc_domain(memory_order[n]))};
    return text;
  endfunction

  // The hub looks up the priority of every domain from every slice. With the
  // memory credits held back, each slice queues one request on a channel at
  // a priority that no other slice uses, so the grants must come in falling
  // priority whatever the round-robin. Age limit 0 keeps ageing out of it.
  // Before that, a queue that holds a priority 3 head and a priority 0 entry
  // must fall to priority 0 once the head is granted, so a priority 1 queue
  // of the next slice goes between its two entries.
  task automatic check_priority_lookup();
    int start;
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 1;
    pulse_reset(6);

    for (int pass = 0; pass < 2; pass++) begin
      for (int d = 0; d < domains; d++)
        ahb_write(32'h4000 + 4 * d, 32'(pass ? 3 - d % 4 : d % 4));

      // queue levels after a grant, every queue
      // A second entry of priority 2 must instead keep the queue ahead.
      for (int variant = 0; variant < 2 && pass == 0; variant++)
        for (int s = 0; s < 4; s++) begin
          for (int c = 0; c < 4; c++)
            queue_request(s, 3, c, 0);
          for (int c = 0; c < 4; c++)
            queue_request(s, 2 * variant, c, 0);
          for (int c = 0; c < 4; c++)
            queue_request((s + 1) % 4, 1, c, 0);
          wait_queues(50);
          tick(15);
          start = memory_order.size();
          for (int c = 0; c < 4; c++)
            memory_extra[c] = 3;
          tick(20);
          for (int c = 0; c < 4; c++) begin
            string expected = variant ? $sformatf(" %0d/3 %0d/2 %0d/1", s, s, (s + 1) % 4)
                                      : $sformatf(" %0d/3 %0d/1 %0d/0", s, (s + 1) % 4, s);
            if (channel_grants(start, c) != expected)
              fail($sformatf("channel %0d grants slice/domain%s, expected%s", c, channel_grants(start, c), expected));
          end
        end

      // priority of every domain from every slice
      for (int round = 0; round < domains; round++) begin
        int c = (round + pass) % 4;
        string expected = "";
        for (int s = 0; s < 4; s++)
          queue_request(s, (s + round) % domains, c, $urandom_range(3));
        wait_queues(50);
        tick(15);
        start = memory_order.size();
        memory_extra[c] = 4;
        tick(20);
        for (int level = 3; level >= 0; level--)
          for (int s = 0; s < 4; s++)
            if ((pass ? 3 - (s + round) % domains % 4 : (s + round) % domains % 4) == level)
              expected = {expected, $sformatf(" %0d/%0d", s, (s + round) % domains)};
        if (channel_grants(start, c) != expected)
          fail($sformatf("priority pass %0d: channel %0d grants slice/domain%s, expected%s", pass, c, channel_grants(start, c), expected));
      end
    end
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 0;
  endtask

  // Slices first and first + 1 send a domain 5 stream at priority 3 to
  // channels channel and channel + 1. Each of the other two slices sends one
  // domain 4 request to each of those channels. Its queue waits limit + 1
  // cycles until the count exceeds the limit, and the aged flag is registered
  // from that count, so the request is granted in the next cycle and reaches
  // the link 8 + limit cycles after it was sent.
  task automatic check_ageing(int first, int channel, int limit);
    int start;
    int found = 0;
    for (int n = 0; n < 2; n++) begin
      generate_domains[first + n] = 32'h20;
      generate_channel[first + n] = channel + n;
      generate_requests[first + n] = 1;
    end
    tick(40);
    start = memory_order.size();
    for (int n = 0; n < 2; n++) begin
      queue_request((first + 2 + n) % 4, 4, channel + n, 0);
      queue_request((first + 2 + n) % 4, 4, channel + 1 - n, 0);
    end
    tick(80);
    stop_traffic();
    for (int n = start; n < memory_order.size(); n++) begin
      if (desc_domain(memory_order[n]) != 4)
        continue;
      found++;
      if (memory_order_cycle[n] - memory_order_sent[n] != 8 + limit)
        fail($sformatf("slice %0d channel %0d: aged request on the link %0d cycles after it was sent, expected %0d",
                       memory_order[n][53:52], desc_channel(memory_order[n]), memory_order_cycle[n] - memory_order_sent[n], 8 + limit));
    end
    if (found != 4)
      fail($sformatf("ageing beside slices %0d and %0d: %0d of 4 starved requests granted", first, first + 1, found));
    drain(200, "ageing on every queue");
    for (int i = 0; i < 4; i++)
      generate_channel[i] = i;
  endtask

  // home-agent snoops
  task automatic run_snoops();
    int start;
    int throttled;
    int others;
    int previous;
    snoop_budget[0] = 2;
    snoop_budget[1] = 2;
    snoop_delay[0] = 6;
    snoop_delay[1] = 6;
    pulse_reset(6);

    // a multi-target snoop among single-target streams
    generate_snoop_domains = 32'h6;
    generate_snoop_mask[1] = 4'b0001;
    generate_snoop_mask[2] = 4'b0010;
    generate_snoops = 1;
    tick(40);
    for (int n = 0; n < 3; n++) begin
      int previous = snoop_count[0][4] + snoop_count[1][4];
      queue_snoop(4, 4'b0011);
      start = cycle;
      while (snoop_count[0][4] + snoop_count[1][4] < previous + 2 && cycle - start < 200)
        tick();
      if (cycle - start >= 150)
        fail($sformatf("multi-target snoop took %0d cycles beside single-target streams", cycle - start));
      tick(10);
    end
    stop_traffic();
    drain(300, "multi-target");
    generate_snoop_mask[1] = 4'hF;
    generate_snoop_mask[2] = 4'hF;
    snoop_budget[0] = 16;
    snoop_budget[1] = 16;
    snoop_delay[0] = 2;
    snoop_delay[1] = 2;
    pulse_reset(6);

    // one throttled snoop domain beside unthrottled ones
    for (int i = 0; i < 4; i++)
      start_bucket(i, 3, bucket_value(1, 2, 12'h010), 1);
    generate_snoop_domains = 32'hFF;
    generate_snoops = 1;

    // Measure once the throttled region is full. Until then the home link
    // spends an eighth of its slots on a domain that drains at a sixteenth.
    tick(500);
    start = cycle;
    throttled = snoop_count[0][3];
    others = 0;
    for (int d = 0; d < 8; d++)
      if (d != 3)
        others -= snoop_count[0][d];
    tick(640);
    throttled = snoop_count[0][3] - throttled;
    for (int d = 0; d < 8; d++)
      if (d != 3)
        others += snoop_count[0][d];
    $display("throttled domain %0d snoops, others %0d in 640 cycles", throttled, others);
    if (throttled < 39 || throttled > 42)
      fail($sformatf("throttled snoop domain passed %0d in 640 cycles at 1/16 token a cycle", throttled));
    if (throttled + others < 634)
      fail($sformatf("cluster 0 link carried %0d snoops in 640 cycles, below 99%%", throttled + others));
    stop_traffic();
    generate_snoop_domains = '1;
    drain(400, "throttled");

    // snoop bucket at rate 0 holds a domain after its burst, and its debt reads back
    start_bucket(0, 6, bucket_value(1, 4, 0), 1);
    tick(20);
    previous = snoop_count[0][6];
    for (int n = 0; n < 6; n++) begin
      queue_snoop(6, 4'b0001);
      tick(20);
    end
    tick(40);
    if (snoop_count[0][6] - previous != 5)
      fail($sformatf("snoop domain 6 at rate 0 and burst 4 delivered %0d, expected 5", snoop_count[0][6] - previous));
    ahb_check(bucket_address(0, 6, 12), 32'hFFFFFF00);
    set_bucket(0, 6, bucket_value(1, 4, 12'h100), 1);
    drain(200, "snoop debt");

    // exact refill towards the burst
    check_snoop_refill(0, 0, 12'h008);
    check_snoop_refill(0, 0, 12'h013);
    for (int i = 1; i < 4; i++)
      check_snoop_refill(i, 0, 12'h008);
    check_snoop_refill(0, 5, 12'h013);

    // consecutive entries of each domain with different masks
    for (int i = 0; i < 4; i++)
      snoop_withhold[i] = 1;
    for (int d = 0; d < domains; d++)
      for (int n = 0; n < 6; n++)
        queue_snoop(d, 4'($urandom_range(1, 15)));
    wait_queues(300);
    tick(20);
    for (int i = 0; i < 4; i++)
      snoop_withhold[i] = 0;
    drain(400, "mixed masks");

    // every staging region full, twice, one entry apart
    for (int pass = 0; pass < 2; pass++) begin
      fill_staging(pass);
      for (int d = 0; d < domains; d++)
        queue_snoop(d, 4'b0100);
      drain(200, "staging shift");
    end

    // empty target mask is dropped and credited
    for (int n = 0; n < 4; n++)
      queue_snoop(domains - 1, 4'b0000, 0, 0);
    drain(100, "empty mask");
    for (int n = 0; n < 2; n++)
      for (int d = 0; d < domains; d++)
        queue_snoop(d, 4'b0000, 0, 0);
    drain(100, "empty mask in every domain");
    debt_every_snoop_bucket();
    tick(20);
    ahb_check(32'h4400, 32'h4);
    check_reservation_every_domain();
    check_credits_home("snoops");
  endtask

  // Snoop bucket refill, exact to the cycle
  // With burst 0 the ready bit rises in the first cycle that the count
  // reaches min(count + rate, 0) = 0, and the hub sends the domain's next
  // snoops a fixed loop later. The loop is taken from the first run of
  // back-to-back deliveries, and every later delivery must fall in the cycle
  // that the specification's arithmetic gives. The rates are chosen so that
  // some refill ends within 8/256 token of the saturation point.
  task automatic check_snoop_refill(int slice, int domain, int rate);
    int expected [$];
    int loop = 1;
    int start;
    int total = 14;

    // hold the domain one token in debt while its region fills
    start_bucket(slice, domain, bucket_value(1, 0, 0), 1);
    tick(10);
    queue_snoop(domain, 4'(1 << slice));
    tick(60);
    trace_cycles.delete();
    trace_slice = slice;
    trace_domain = domain;
    for (int n = 0; n < total; n++)
      queue_snoop(domain, 4'(1 << slice));
    tick(80);
    if (trace_cycles.size() != 0)
      fail($sformatf("snoop domain %0d left slice %0d's bucket in debt", domain, slice));

    set_bucket(slice, domain, bucket_value(1, 0, rate), 1);
    start = cycle;
    while (trace_cycles.size() < total && cycle - start < 2000)
      tick();
    trace_slice = -1;
    if (trace_cycles.size() < total) begin
      fail($sformatf("snoop refill of slice %0d domain %0d at rate %h delivered %0d of %0d",
                     slice, domain, rate, trace_cycles.size(), total));
    end else begin
      while (loop < total && trace_cycles[loop] == trace_cycles[0] + loop)
        loop++;
      if (loop == total)
        fail($sformatf("snoop refill of slice %0d domain %0d never throttled", slice, domain));
      snoop_refill_cycles(rate, loop, total, expected);
      for (int n = 0; n < total; n++)
        if (trace_cycles[n] - trace_cycles[0] != expected[n] - expected[0]) begin
          fail($sformatf("slice %0d domain %0d rate %h loop %0d: snoop %0d delivered %0d cycles after the first, expected %0d",
                         slice, domain, rate, loop, n, trace_cycles[n] - trace_cycles[0], expected[n] - expected[0]));
          break;
        end
    end
    set_bucket(slice, domain, 0, 1);
    drain(200, "snoop refill");
  endtask

  // Every snoop bucket at rate 0 takes one snoop more than its burst and
  // ends exactly one token in debt. The rounds are spaced so that no snoop
  // is sent inside the ready bit's delay. A further snoop for a slice in
  // debt must then wait in staging until the bucket is disabled.
  task automatic debt_every_snoop_bucket();
    int earlier [4][32];
    int held;

    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++) begin
        start_bucket(i, d, bucket_value(1, 1 + (i + 2 * d) % 3, 0), 1);
        earlier[i][d] = snoop_count[i][d];
      end
    for (int round = 0; round < 4; round++) begin
      for (int d = 0; d < domains; d++)
        for (int i = 0; i < 4; i++)
          if (round <= 1 + (i + 2 * d) % 3)
            queue_snoop(d, 4'(1 << i));
      wait_queues(200);
      tick(30);
    end
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++) begin
        if (snoop_count[i][d] - earlier[i][d] != 2 + (i + 2 * d) % 3)
          fail($sformatf("snoop bucket of slice %0d domain %0d passed %0d, expected %0d",
                         i, d, snoop_count[i][d] - earlier[i][d], 2 + (i + 2 * d) % 3));
        ahb_check(bucket_address(i, d, 12), 32'hFFFFFF00);
      end

    held = snoop_total;
    for (int d = 0; d < domains; d++)
      queue_snoop(d, 4'(1 << (d % 4)));
    wait_queues(100);
    tick(60);
    if (snoop_total != held)
      fail($sformatf("%0d snoops delivered to slices in snoop debt", snoop_total - held));
    for (int i = 0; i < 4; i++)
      for (int d = 0; d < domains; d++)
        set_bucket(i, d, 0, 1);
    drain(200, "snoop debt in every domain");
  endtask

  // While the clusters hold their credits back, single-target snoops use up
  // the cluster credits that each slice still has and then its eight
  // snoop-link credits, so all later snoops wait in the staging regions.
  // Every region is filled to its size with a mask that changes from each
  // entry to the next, so the head that follows each pop is checked at every
  // entry.
  task automatic fill_staging(int pass);
    for (int i = 0; i < 4; i++)
      snoop_withhold[i] = 1;
    tick();
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < snoop_dut_held[i] + 8; n++)
        queue_snoop(n % domains, 4'(1 << i));
    wait_queues(100);
    tick(20);
    for (int n = 0; n < hregion; n++)
      for (int d = 0; d < domains; d++)
        queue_snoop(d, 4'((n * 7 + d + pass) % 15 + 1));
    wait_queues(400);
    tick(20);
    for (int d = 0; d < domains; d++)
      if (home_held[d] != 0)
        fail($sformatf("staging fill: home domain %0d still holds %0d credits", d, home_held[d]));
    for (int i = 0; i < 4; i++)
      snoop_withhold[i] = 0;
    drain(600, "full staging regions");
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset_clk();
    logic [31:0] value;
    int release_cycle;
    for (int i = 0; i < 4; i++)
      generate_requests[i] = 1;
    generate_snoops = 1;
    answer_snoops = 1;
    tick(300);

    // flags set in mid-traffic, which the reset clears
    status_drop(2, 0);
    status_drop(-1, 0);
    tick(20);
    ahb_check(32'h2400, 32'h1);
    ahb_check(32'h4400, 32'h1);

    junk_in_reset = 1;
    first_request_credit = -1;
    @(negedge clk);
    rst_n = 1'b0;
    tick(15);
    ahb_expect_error(1, bucket_address(2, 3, 0), 3'b010);
    ahb_expect_error(0, 32'h500C, 3'b010);
    tick(20);
    first_request_credit = -1;
    @(negedge clk);
    rst_n = 1'b1;
    handout_watch = 1;
    handout_release = cycle + 1;
    release_cycle = cycle + 1;
    fork
      clear_after_reset(32'h2400);
      begin
        wait (!in_reset);
        status_drop(2, 0);
      end
    join_none
    tick(1);
    junk_in_reset = 0;
    tick(40);
    $display("first request credit %0d cycles after the reset ends", first_request_credit - release_cycle);
    if (first_request_credit != release_cycle + 3)
      fail($sformatf("first request credit in cycle R+%0d", first_request_credit - release_cycle));
    tick(300);
    stop_traffic();
    drain(600, "after rst_n");
    answer_snoops = 0;
    drain(200, "responses");
    read_retry(bucket_address(2, 3, 0), value);
    if (value != 0)
      fail($sformatf("write that ended in ERROR during rst_n was performed (%h)", value));
    ahb_check(32'h4400, 32'h0);

    // the hub's STATUS written from the first hclk cycle after a quiet rst_n
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    handout_watch = 1;
    handout_release = cycle + 1;
    fork
      clear_after_reset(32'h4400);
      begin
        wait (!in_reset);
        status_drop(-1, 0);
      end
    join
    wait_handout();
    check_credits_home("reset_clk");
  endtask

  // One address phase, after the previous access ends unless told otherwise
  task automatic ahb_address_phase(logic [31:0] address, bit write, bit wait_ready = 1);
    @(negedge hclk);
    while (wait_ready && !ahb_hreadyout)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // One-edge hresetn in a read's wait state or first ERROR cycle, with IDLE to
  // the selected slave from the fall of the pin
  task automatic pulse_inside_read(logic [31:0] address, string name, bit error, logic [31:0] idle_address);
    string where = error ? "the first ERROR cycle" : "a wait state";
    ahb_address_phase(address, 0);
    if (!error && ahb_hreadyout)
      fail({name, " took no wait state"});
    if (error && (ahb_hreadyout || !ahb_hresp))
      fail({name, " did not start its ERROR"});
    if (!error)
      @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = idle_address;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    @(negedge hclk);
    #(hclk_period / 2.0 - 0.2);
    if (!ahb_hreadyout || ahb_hresp)
      fail($sformatf("IDLE after a one-edge hresetn in %s: hreadyout %0d hresp %0d", where, ahb_hreadyout, ahb_hresp));
    ahb_hsel = 1'b0;
  endtask

  // hresetn pulses inside one access
  // Each fall comes a little after the falling edge, and from then on the
  // master drives IDLE and the reset value of its data register, as an
  // asynchronously reset master does.
  task automatic check_hresetn_pulses();
    logic [31:0] address = bucket_address(3, 7, 0);
    logic [31:0] value;

    // write whose first data-phase cycle ends with hresetn low is dropped
    ahb_write(address, bucket_value(0, 37, 12'h037));
    ahb_address_phase(address, 1);
    ahb_hwdata = bucket_value(0, 73, 12'h073);
    #0.3;
    hresetn = 1'b0;
    ahb_hwdata = 32'h0BAD_0BAD;
    repeat (2) @(negedge hclk);
    hresetn = 1'b1;
    ahb_read(address, value);
    if (value != bucket_value(0, 37, 12'h037))
      fail($sformatf("write with hresetn low at the end of its first data-phase cycle was performed (%h)", value));
    ahb_write(address, bucket_value(0, 73, 12'h073));
    ahb_check(address, bucket_value(0, 73, 12'h073));

    // one-edge pulses in a wait state and in the first ERROR cycle
    pulse_inside_read(32'h500C, "DOMAINS read", 0, address);
    ahb_check(32'h500C, domains);
    pulse_inside_read(32'h6000, "read of 6000", 1, address);
    ahb_check(address, bucket_value(0, 73, 12'h073));
  endtask

  // New access while a write from before an earlier hresetn still waits
  // Write X is handed to the crossing and abandoned by a one-edge hresetn
  // delay + 1 edges later. Write A, taken right after it, waits behind X and is
  // abandoned by a second one-edge pulse at the edge after its hand-off. So B's
  // address phase, right after that, meets A still waiting to be launched.
  task automatic check_access_behind_waiting(int delay, bit write);
    logic [31:0] launched_address = bucket_address(2, 5, 0);
    logic [31:0] waiting_address = bucket_address(2, 6, 0);
    logic [31:0] new_address = bucket_address(2, 7, 0);
    logic [31:0] launched_value = bucket_value(0, 50 + delay, 12'h500 + delay);
    logic [31:0] waiting_value = bucket_value(0, 60 + delay, 12'h600 + delay);
    logic [31:0] new_value = bucket_value(0, 70 + delay, 12'h700 + delay);
    logic [31:0] addresses [3];
    logic [31:0] expected [3];
    logic [31:0] value;
    int waits;
    string what;
    if (write)
      what = "write B";
    else
      what = "read B of A's register";
    what = $sformatf("%s behind waiting write A (first hresetn %0d edges after X's hand-off)", what, delay + 1);

    ahb_write(waiting_address, bucket_value(0, 1, 12'h001));
    ahb_write(new_address, bucket_value(0, 2, 12'h002));

    // write X, then a one-edge pulse
    ahb_address_phase(launched_address, 1);
    ahb_haddr = {$urandom};
    ahb_hwdata = launched_value;
    repeat (delay + 1) @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    ahb_hwdata = 32'h0BAD_0BAD;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;

    // write A in the first cycle, then a pulse at the edge after its hand-off
    ahb_address_phase(waiting_address, 1, 0);
    ahb_haddr = {$urandom};
    ahb_hwdata = waiting_value;
    @(negedge hclk);
    #0.3;
    hresetn = 1'b0;
    ahb_hwdata = 32'h0BAD_0BAD;
    @(posedge hclk);
    #0.3;
    hresetn = 1'b1;

    // access B in the first cycle
    @(negedge hclk);
    if (write)
      ahb_transfer(1, new_address, new_value, 3'b010, 2'b10, 1);
    else
      ahb_transfer(0, waiting_address, {$urandom}, 3'b010, 2'b10, 1);
    waits = last_waits;
    $display("%s: %0d wait states, hresp %0d", what, waits, last_error);
    if (last_aborted || last_error)
      fail($sformatf("%s did not end with OKAY", what));
    if (waits < 13 || waits > 18)
      fail($sformatf("%s took %0d wait states, expected 13 to 18", what, waits));
    if (!write && !last_error && last_read !== waiting_value)
      fail($sformatf("%s returned %h, expected A's %h", what, last_read, waiting_value));

    // every write once, and none replayed over a later one
    addresses[0] = launched_address;
    addresses[1] = waiting_address;
    addresses[2] = new_address;
    expected[0] = launched_value;
    expected[1] = waiting_value;
    expected[2] = write ? new_value : bucket_value(0, 2, 12'h002);
    for (int r = 0; r < 3; r++) begin
      ahb_read(addresses[r], value);
      if (value !== expected[r])
        fail($sformatf("%s: register %h reads %h, expected %h", what, addresses[r], value, expected[r]));
    end
    ahb_write(waiting_address, bucket_value(0, 3, 12'h003));
    ahb_write(new_address, bucket_value(0, 4, 12'h004));
    ahb_read(waiting_address, value);
    if (value !== bucket_value(0, 3, 12'h003))
      fail($sformatf("%s: register %h reads %h after a later write of %h", what, waiting_address, value, bucket_value(0, 3, 12'h003)));
    ahb_read(new_address, value);
    if (value !== bucket_value(0, 4, 12'h004))
      fail($sformatf("%s: register %h reads %h after a later write of %h", what, new_address, value, bucket_value(0, 4, 12'h004)));
  endtask

  // hresetn alone during a write and during a read
  task automatic run_reset_hclk();
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      generate_requests[i] = 1;
    set_bucket(1, 3, bucket_value(0, 33, 12'h033));
    set_bucket(1, 4, bucket_value(0, 44, 12'h044));

    // during a write, which still completes once
    fork
      ahb_transfer(1, bucket_address(1, 2, 0), bucket_value(0, 22, 12'h022), 3'b010, 2'b10);
    join_none
    repeat (3) @(negedge hclk);
    ahb_abort = 1;
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_abort = 0;
    hresetn = 1'b1;
    ahb_transfer(0, bucket_address(1, 2, 0), 0, 3'b010, 2'b10, 1);
    if (last_error || last_read != bucket_value(0, 22, 12'h022))
      fail($sformatf("read in the first cycle after hresetn: %h error %0d", last_read, last_error));
    if (last_waits == 0)
      fail("no wait states after hresetn with a write open in the crossing");

    // during a read, whose old acknowledge must not complete the next read
    fork
      ahb_transfer(0, bucket_address(1, 3, 0), 0, 3'b010, 2'b10);
    join_none
    repeat (3) @(negedge hclk);
    ahb_abort = 1;
    hresetn = 1'b0;
    repeat (2) @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_abort = 0;
    hresetn = 1'b1;
    ahb_transfer(0, bucket_address(1, 4, 0), 0, 3'b010, 2'b10, 1);
    if (last_error || last_read != bucket_value(0, 44, 12'h044))
      fail($sformatf("read after hresetn during a read: %h error %0d", last_read, last_error));
    ahb_check(bucket_address(1, 3, 0), bucket_value(0, 33, 12'h033));

    // STATUS written in the first hclk cycle after hresetn, which left the
    // flags as they were
    status_drop(3, 0);
    status_drop(-1, 0);
    tick(20);
    for (int r = 0; r < 2; r++) begin
      logic [31:0] address = r ? 32'h4400 : 32'h3400;
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (2) @(negedge hclk);
      hresetn = 1'b1;
      ahb_transfer(1, address, 32'h1, 3'b010, 2'b10, 1);
      if (last_error)
        fail($sformatf("STATUS write to %h in the first hclk cycle after hresetn got ERROR", address));
      ahb_check(address, 32'h0);
      if (r == 0)
        ahb_check(32'h4400, 32'h1);
    end

    check_hresetn_pulses();

    lock_hclk();
    for (int delay = 0; delay < 4; delay++) begin
      check_access_behind_waiting(delay, 0);
      check_access_behind_waiting(delay, 1);
    end
    hclk_period = 3.333;

    tick(20);
    stop_traffic();
    drain(600, "hresetn");
    check_credits_home("reset_hclk");
  endtask

  task automatic wait_bist(int limit, output int cycles);
    int start = cycle;
    while (!mbist_done && cycle - start < limit)
      tick();
    cycles = cycle - start;
    if (!mbist_done)
      fail($sformatf("BIST not done after %0d cycles", limit));
  endtask

  task automatic check_bist_results();
    ahb_check(32'h5004, 32'h1);
    ahb_check(32'h5008, 32'h0);
    ahb_check(32'h5000, 32'h0);
    if (mbist_fail)
      fail("mbist_fail asserted on fault-free macros");
  endtask

  // A stuck-at cell in one macro must fail that macro's bit alone. The fault
  // is armed and cleared in the negative half-cycle, away from the read edge.
  task automatic check_bist_fault(string macro, int result_bit, int address, int data_bit, bit value);
    int cycles;
    logic [31:0] status;
    @(negedge clk);
    qos_ref_pkg::fault_reads.delete();
    qos_ref_pkg::fault_macro = macro;
    qos_ref_pkg::fault_address = address;
    qos_ref_pkg::fault_bit = data_bit;
    qos_ref_pkg::fault_value = value;
    qos_ref_pkg::fault_armed = 1;

    ahb_write(32'h5000, 32'h1);
    hold_expected = 1;
    wait_bist(12000, cycles);
    @(negedge clk);
    qos_ref_pkg::fault_armed = 0;
    if (qos_ref_pkg::fault_reads.size() != 1)
      fail($sformatf("the stuck-at cell in %s was read in %0d macros", macro, qos_ref_pkg::fault_reads.size()));
    if (!mbist_fail)
      fail($sformatf("mbist_fail low with a stuck-at-%0d cell in %s", value, macro));
    ahb_check(32'h5004, 32'h3);
    ahb_check(32'h5008, 32'h1 << result_bit);

    // rst_n clears the results
    hold_expected = 0;
    pulse_reset(6);
    if (mbist_done || mbist_fail)
      fail($sformatf("BIST pins done %b fail %b after rst_n cleared a failed pass", mbist_done, mbist_fail));
    read_retry(32'h5004, status);
    if (status != 0)
      fail($sformatf("BIST_STATUS reads %h after rst_n cleared a failed pass", status));
    ahb_check(32'h5008, 32'h0);
  endtask

  // A cell that reads one only in up(r0,w1) must fail its macro, since the
  // background is all zeros. Word 40 is read by that element about 215 cycles
  // after the pin and by no other element between 150 and 330.
  task automatic check_bist_background(string macro, int result_bit);
    int cycles;
    int pin_edge;
    @(negedge clk);
    qos_ref_pkg::fault_reads.delete();
    qos_ref_pkg::fault_macro = macro;
    qos_ref_pkg::fault_address = 40;
    qos_ref_pkg::fault_bit = 7;
    qos_ref_pkg::fault_value = 1'b1;
    mbist_start = 1'b1;
    pin_edge = cycle;
    tick(2);
    mbist_start = 1'b0;
    tick(20);
    hold_expected = 1;

    while (cycle - pin_edge < 150)
      tick();
    @(negedge clk);
    qos_ref_pkg::fault_armed = 1;
    while (cycle - pin_edge < 330)
      tick();
    @(negedge clk);
    qos_ref_pkg::fault_armed = 0;

    wait_bist(12000, cycles);
    if (qos_ref_pkg::fault_reads.size() != 1 || qos_ref_pkg::fault_reads.sum() != 1)
      fail($sformatf("%s: %0d macros read the fault armed in the second March element, %0d times",
                     macro, qos_ref_pkg::fault_reads.size(), qos_ref_pkg::fault_reads.sum()));
    if (!mbist_fail)
      fail($sformatf("%s: a cell reading one in up(r0,w1) did not fail the pass", macro));
    ahb_check(32'h5008, 32'h1 << result_bit);

    hold_expected = 0;
    pulse_reset(6);
  endtask

  // BIST before traffic
  task automatic run_bist();
    int cycles;
    int pin_edge;
    logic [31:0] value;

    // injected faults first, in a slice bank and in a hub staging SRAM
    check_bist_fault("u_slice0.u_bank3.u_macro", 3, 37, 21, 1'b1);
    check_bist_fault("u_hub.u_staging.g_bank[1].u_stage.u_macro", 17, 50, 60, 1'b0);

    // data background of every partition's collars
    for (int s = 0; s < 4; s++)
      check_bist_background($sformatf("u_slice%0d.u_bank%0d.u_macro", s, s), 5 * s);
    check_bist_background("u_hub.u_staging.g_bank[0].u_stage.u_macro", 16);

    // start by register
    status_drop(1, 0);
    status_drop(-1, 0);
    tick(20);
    ahb_write(32'h5000, 32'h1);
    ahb_check(32'h5000, 32'h1);
    ahb_check(32'h5004, 32'h4);
    hold_expected = 1;
    queue_request(0, 0, 0, 0, 1, 0);
    queue_snoop(0, 4'hF, 1, 0);
    check_status_hold();
    wait_bist(12000, cycles);
    check_bist_results();

    // no second run until rst_n
    ahb_write(32'h5000, 32'h1);
    @(negedge clk);
    mbist_start = 1'b1;
    tick(3);
    mbist_start = 1'b0;
    tick(10);
    ahb_check(32'h5004, 32'h1);
    hold_expected = 0;

    // a pin start during rst_n is ignored
    @(negedge clk);
    rst_n = 1'b0;
    tick(6);
    mbist_start = 1'b1;
    tick(3);
    mbist_start = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    tick(20);
    if (mbist_done)
      fail("mbist_done still set after rst_n");
    read_retry(32'h5004, value);
    if (value != 0)
      fail($sformatf("BIST_STATUS reads %h after a pin start during rst_n", value));

    // rst_n in the middle of a pass aborts it and clears its results
    @(negedge clk);
    mbist_start = 1'b1;
    tick(2);
    mbist_start = 1'b0;
    tick(20);
    hold_expected = 1;
    tick(400);
    hold_expected = 0;
    pulse_reset(6, 0);
    tick(1400);
    if (mbist_done || mbist_fail)
      fail($sformatf("BIST pins done %b fail %b after rst_n aborted the pass", mbist_done, mbist_fail));
    ahb_check(32'h5004, 32'h0);
    ahb_check(32'h5008, 32'h0);
    wait_handout();

    // start by pin, counted from its rising edge
    @(negedge clk);
    mbist_start = 1'b1;
    pin_edge = cycle;
    tick(2);
    mbist_start = 1'b0;
    tick(20);
    hold_expected = 1;
    wait_bist(12000, cycles);
    $display("BIST pass took %0d cycles from the pin", cycles + 22);
    if (cycles + 22 > 12000)
      fail($sformatf("BIST pass took %0d cycles", cycles + 22));
    if (cycle - pin_edge != 1290)
      fail($sformatf("mbist_done rose %0d cycles after the pin, expected 1290", cycle - pin_edge));
    check_bist_results();
    hold_expected = 0;

    // traffic after rst_n with fresh credits
    pulse_reset(6);
    for (int i = 0; i < 4; i++)
      generate_requests[i] = 1;
    generate_snoops = 1;
    tick(200);
    stop_traffic();
    drain(600, "after BIST");
    check_credits_home("bist");
  endtask

  // BIST in mid-traffic
  task automatic run_bist_traffic();
    int cycles;
    for (int i = 0; i < 4; i++)
      generate_requests[i] = 1;
    generate_snoops = 1;
    answer_snoops = 1;
    tick(200);

    lossy = 1;
    ahb_write(32'h5000, 32'h1);
    tick(20);
    hold_expected = 1;
    wait_bist(12000, cycles);
    check_bist_results();
    tick(20);
    hold_expected = 0;

    pulse_reset(6, 0);
    if (lossy)
      fail("partners did not restart with rst_n");
    ahb_check(32'h5004, 32'h0);
    tick(300);
    stop_traffic();
    drain(600, "after BIST in traffic");
    answer_snoops = 0;
    drain(200, "responses");
    check_credits_home("bist_traffic");
  endtask

  // STATUS of release 1.1

  // A drop that sets STATUS bit kind of a slice, or of the hub for slice -1.
  // Kinds 1 and 2 need the full parking region, response queue and staging
  // region that the malformed run sets up.
  task automatic status_drop(int slice, int kind);
    if (slice < 0) begin
      case (kind)
        0: queue_snoop(domains, 4'hF, 1, 0);
        1: queue_snoop(5, 4'b1000, 1, 0);
        default: queue_snoop(domains - 1, 4'b0000, 0, 0);
      endcase
    end else begin
      case (kind)
        0: queue_request(slice, domains, 0, 0, 1, 0);
        1: queue_request(slice, 2, 0, 0, 1, 0);
        default: queue_request(slice, 3, 1, 0, 1, 0, 1);
      endcase
    end
  endtask

  // Lock hclk to exactly three clk periods as simulated, with its rising
  // edge a quarter clk period after clk's, so that every register access
  // meets the same clk edges. One stretched half period moves the phase.
  task automatic lock_hclk();
    real shift;
    hclk_period = 3.0 * clk_simulated;
    @(posedge hclk);
    shift = clk_simulated / 4.0 - ($realtime - clk_edge_time);
    if (shift <= 0.0)
      shift += clk_simulated;
    #0.1;
    hclk_period = 3.0 * clk_simulated + 2.0 * shift;
    @(negedge hclk);
    #0.1;
    hclk_period = 3.0 * clk_simulated;
    @(posedge hclk);
  endtask

  // One STATUS access with a drop of bit 0 presented offset cycles after
  // the access starts
  task automatic status_trial(bit write, logic [31:0] address, int slice, int offset);
    @(negedge hclk);
    fork
      ahb_transfer(write, address, 32'h1, 3'b010, 2'b10, 1);
      begin
        repeat (offset) @(posedge clk);
        #(clk_period / 4.0);
        status_drop(slice, 0);
      end
    join
    if (last_error)
      fail($sformatf("STATUS access to %h got ERROR", address));
    tick(10);
  endtask

  // Clear and drop at the same edge
  // With hclk locked, a read and a write started at the same hclk edge are
  // sampled at the same clk edge. The last drop offset that a read sees is
  // recorded at that edge, so a clear must keep that drop and lose the one
  // a cycle earlier.
  task automatic check_status_edge(logic [31:0] address, int slice);
    bit seen [24];
    int last_seen = -1;
    logic [31:0] value;
    logic [2:0] flags;
    lock_hclk();
    for (int k = 0; k < 24; k++) begin
      ahb_write(address, 32'h7);
      status_trial(0, address, slice, k);
      seen[k] = last_read[0];
      if (seen[k])
        last_seen = k;
    end
    $display("STATUS %h: reads see drops up to offset %0d", address, last_seen);
    if (last_seen < 1 || last_seen > 22) begin
      fail($sformatf("STATUS %h: last drop seen by a read at offset %0d of 0 to 23", address, last_seen));
      last_seen = 1;
    end
    for (int k = 0; k < last_seen; k++)
      if (!seen[k])
        fail($sformatf("STATUS %h: a read missed the drop at offset %0d but saw the one at %0d", address, k, last_seen));

    for (int k = last_seen - 1; k <= last_seen + 1; k++) begin
      status_drop(slice, 0);
      tick(10);
      status_trial(1, address, slice, k);
      ahb_read(address, value);
      flags = 3'b001;
      for (int e = last_seen - 1; e <= last_seen + 1; e++)
        flags = status_next(flags, e == last_seen, 32'h1, {2'b00, e == k});
      if (value[2:0] !== flags)
        fail($sformatf("STATUS %h reads %h after a clear with the drop at offset %0d, the read's edge at %0d, expected %h",
                       address, value, k, last_seen, flags));
    end
    hclk_period = 3.333;
  endtask

  // Each flag of slice 1 and of the hub cleared alone while the other two
  // are set, with the upper data bits set. The regions and queues are still
  // full, so a drop of each kind sets its flag again.
  task automatic check_status_bits();
    logic [31:0] address [2] = '{32'h1400, 32'h4400};
    logic [2:0] flags;
    status_drop(1, 0);
    tick(20);
    for (int r = 0; r < 2; r++) begin
      ahb_check(address[r], 32'h7);
      ahb_write(address[r], 32'h0);
      ahb_check(address[r], 32'h7);
      ahb_write(address[r], 32'hFFFF_FFF8);
      ahb_check(address[r], 32'h7);
      for (int b = 0; b < 3; b++) begin
        flags = status_next(3'h7, 1, 32'hFFFF_FFF8 | (1 << b), 3'h0);
        ahb_write(address[r], 32'hFFFF_FFF8 | (1 << b));
        ahb_check(address[r], {29'd0, flags});
        status_drop(r ? -1 : 1, b);
        tick(20);
        ahb_check(address[r], 32'h7);
      end
    end

    // writes of ones to other registers of both partitions
    set_bucket(1, 7, bucket_value(0, 7, 12'h007), 1);
    ahb_write(32'h4000, 32'h0000_4007);
    ahb_check(32'h1400, 32'h7);
    ahb_check(32'h4400, 32'h7);
    set_bucket(1, 7, 0, 1);
    ahb_write(32'h4000, 32'h0000_4000);
    ahb_check(32'h0400, 32'h1);
    ahb_check(32'h2400, 32'h4);
    ahb_check(32'h3400, 32'h0);
  endtask

  // Clears in mid-traffic while drops go on. Slice 0 drops a request of an
  // unknown domain every sixth cycle and the last home domain sends only
  // empty masks, so those flags are set again before the next read, while
  // the hub's flag of an unknown domain, set once, stays cleared.
  bit status_dropping = 0;

  task automatic check_status_traffic();
    for (int i = 0; i < 4; i++)
      generate_requests[i] = 1;
    generate_snoop_mask[domains - 1] = 4'b0000;
    generate_snoops = 1;
    status_drop(-1, 0);
    status_dropping = 1;
    fork
      while (status_dropping) begin
        status_drop(0, 0);
        tick(6);
      end
    join_none
    tick(100);
    ahb_check(32'h0400, 32'h1);
    ahb_check(32'h4400, 32'h5);
    for (int n = 0; n < 3; n++) begin
      ahb_write(32'h0400, 32'h1);
      ahb_check(32'h0400, 32'h1);
      ahb_write(32'h4400, 32'h7);
      ahb_check(32'h4400, 32'h4);
    end

    // drops stop, traffic goes on
    status_dropping = 0;
    generate_snoop_mask[domains - 1] = 4'hF;
    tick(40);
    ahb_write(32'h0400, 32'h1);
    ahb_write(32'h4400, 32'h4);
    tick(40);
    ahb_check(32'h0400, 32'h0);
    ahb_check(32'h4400, 32'h0);
    stop_traffic();
    drain(600, "STATUS in traffic");
  endtask

  // STATUS keeps its flags through a BIST hold and a write clears them as
  // usual. Link inputs are ignored in the hold, so a drop sent then sets
  // nothing.
  task automatic check_status_hold();
    logic [31:0] address [2] = '{32'h1400, 32'h4400};
    for (int r = 0; r < 2; r++) begin
      ahb_check(address[r], 32'h1);
      ahb_write(address[r], 32'h0);
      ahb_check(address[r], 32'h1);
      ahb_write(address[r], 32'h1);
      ahb_check(address[r], 32'h0);
    end
    status_drop(1, 0);
    status_drop(-1, 0);
    tick(20);
    ahb_check(32'h1400, 32'h0);
    ahb_check(32'h4400, 32'h0);
    if (mbist_done)
      fail("BIST pass ended before the STATUS checks in its hold");
  endtask

  // A clearing write from the first hclk cycle after rst_n ends. It ends
  // with ERROR until the crossing is ready and is then performed once,
  // after the drop that the partner sent in its first active cycle.
  task automatic clear_after_reset(logic [31:0] address);
    int tries = 0;
    do begin
      ahb_transfer(1, address, 32'h1, 3'b010, 2'b10);
      if (tries == 0 && !last_error)
        fail($sformatf("STATUS write to %h in the first hclk cycle after rst_n ended OKAY", address));
      tries++;
    end while (last_error && tries < 60);
    if (last_error)
      fail($sformatf("STATUS write to %h still answers ERROR after rst_n", address));
    ahb_check(address, 32'h0);
  endtask

  // register map
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] written [32];
    logic [31:0] written_snoop [32];
    int slice_domains [$];

    ahb_check(32'h500C, domains);
    ahb_check(32'h5000, 32'h0);
    ahb_check(32'h5004, 32'h0);
    ahb_check(32'h5008, 32'h0);
    for (int i = 0; i < 4; i++)
      ahb_check(32'h1000 * i + 32'h400, 32'h0);
    ahb_check(32'h4400, 32'h0);

    // every domain of every slice
    for (int i = 0; i < 4; i++) begin
      slice_domains.delete();
      for (int d = 0; d < domains; d++)
        slice_domains.push_back(d);
      foreach (slice_domains[n]) begin
        int d = slice_domains[n];
        logic [31:0] request = {$urandom};
        logic [31:0] snoop = {$urandom};
        request[31] = n % 2;
        snoop[31] = 0;
        ahb_write(bucket_address(i, d, 0), request);
        ahb_write(bucket_address(i, d, 4), snoop);
        written[d] = request & 32'h83FF_0FFF;
        written_snoop[d] = snoop & 32'h83FF_0FFF;
      end
      tick(4);
      foreach (slice_domains[n]) begin
        int d = slice_domains[n];
        ahb_check(bucket_address(i, d, 0), written[d]);
        ahb_check(bucket_address(i, d, 4), written_snoop[d]);
        ahb_check(bucket_address(i, d, 12), {6'd0, written_snoop[d][25:16], 8'd0});
        if (!written[d][31])
          ahb_check(bucket_address(i, d, 8), {6'd0, written[d][25:16], 8'd0});
      end
    end

    // read-only registers ignore writes, and STATUS without flags stays 0
    ahb_write(bucket_address(0, 1, 8), 32'h1234_5678);
    ahb_write(32'h0400, 32'hFFFF_FFFF);
    ahb_write(32'h4400, 32'hFFFF_FFFF);
    ahb_write(32'h5004, 32'hFFFF_FFFF);
    ahb_write(32'h5008, 32'hFFFF_FFFF);
    ahb_write(32'h500C, 32'hFFFF_FFFF);
    ahb_check(32'h0400, 32'h0);
    ahb_check(32'h4400, 32'h0);
    ahb_check(32'h5004, 32'h0);
    ahb_check(32'h5008, 32'h0);
    ahb_check(32'h500C, domains);

    // hub priorities and age limits
    for (int d = 0; d < domains; d++)
      ahb_check(32'h4000 + 4 * d, 32'h0000_4000);
    for (int d = 0; d < domains; d++) begin
      written[d] = {$urandom} & 32'h0000_FF03;
      ahb_write(32'h4000 + 4 * d, written[d] | 32'hFFFF_00FC);
    end
    for (int d = 0; d < domains; d++)
      ahb_check(32'h4000 + 4 * d, written[d]);

    // ERROR without crossing
    ahb_expect_error(0, 32'h0001_0000, 3'b010);
    ahb_expect_error(1, 32'h8000_0000, 3'b010);
    ahb_expect_error(0, 32'h6000, 3'b010);
    ahb_expect_error(1, 32'hF000, 3'b010);
    ahb_expect_error(0, bucket_address(2, domains, 0), 3'b010);
    ahb_expect_error(1, bucket_address(3, 31, 4), 3'b010);
    ahb_expect_error(0, 32'h4000 + 4 * domains, 3'b010);
    ahb_expect_error(0, 32'h0404, 3'b010);
    ahb_expect_error(0, 32'h4404, 3'b010);
    ahb_expect_error(0, 32'h5010, 3'b010);
    ahb_expect_error(1, 32'h0000, 3'b000);
    ahb_expect_error(0, 32'h0000, 3'b001);
    ahb_expect_error(0, 32'h5004, 3'b011);

    // IDLE and BUSY answer at once, SEQ works as NONSEQ
    ahb_transfer(1, 32'h0000, 32'hFFFF_FFFF, 3'b010, 2'b00);
    if (last_error || last_waits != 0)
      fail($sformatf("IDLE transfer: error %0d, %0d wait states", last_error, last_waits));
    ahb_transfer(1, 32'h0000, 32'hFFFF_FFFF, 3'b010, 2'b01);
    if (last_error || last_waits != 0)
      fail($sformatf("BUSY transfer: error %0d, %0d wait states", last_error, last_waits));
    ahb_transfer(0, 32'h4000, 0, 3'b010, 2'b11);
    if (last_error || last_read != written[0])
      fail($sformatf("SEQ read: error %0d data %h, expected %h", last_error, last_read, written[0]));
    ahb_transfer(0, 32'h500C, 0, 3'b010, 2'b10);
    if (last_waits == 0)
      fail("clk register read without wait states");

    check_status_edge(32'h2400, 2);
    check_status_edge(32'h4400, -1);
  endtask

  // malformed inputs
  task automatic run_malformed();
    logic [31:0] value;
    int previous;
    memory_response_withhold[1] = 1;
    snoop_withhold[3] = 1;
    memory_budget[3] = 70;
    memory_delay[3] = 1000000;
    snoop_budget[0] = 70;
    snoop_delay[0] = 1000000;
    pulse_reset(6);

    // domain out of range
    queue_request(0, domains, 0, 0, 1, 0);
    queue_request(0, 31, 1, 1, 1, 0);
    queue_request(0, 31, 1, 0, 1, 0, 1);
    queue_snoop(domains, 4'hF, 1, 0);
    queue_snoop(31, 4'h1, 1, 0);
    wait_queues(100);
    tick(20);
    ahb_check(32'h0400, 32'h1);
    ahb_check(32'h1400, 32'h0);
    ahb_check(32'h4400, 32'h1);

    // full parking region
    start_bucket(1, 2, bucket_value(1, 0, 0));
    for (int n = 0; n <= region; n++)
      queue_request(1, 2, 0, 0);
    wait_queues(800);
    tick(10);
    queue_request(1, 2, 0, 0, 1, 0);
    queue_request(1, 2, 0, 0, 1, 0);
    tick(20);
    if (memory_domain_count[1][2] != 1)
      fail($sformatf("stopped domain sent %0d, expected 1", memory_domain_count[1][2]));
    ahb_check(bucket_address(1, 2, 8), 32'hFFFFFF00);
    ahb_check(32'h1400, 32'h2);

    // full response queues of slices 1 and 2
    for (int n = 0; n < 16; n++) begin
      queue_request(1, n % domains, 1, 0, 0, 1, 1);
      queue_request(2, n % domains, 1, 0, 0, 1, 1);
    end
    wait_queues(200);
    tick(20);
    queue_request(1, 3, 1, 0, 1, 0, 1);
    queue_request(2, 3, 1, 0, 1, 0, 1);
    queue_request(2, 4, 1, 0, 1, 0, 1);
    tick(20);
    ahb_check(32'h1400, 32'h6);
    ahb_check(32'h2400, 32'h4);

    // full staging region
    // The snoop queue of slice 3 takes eight of these before the region fills.
    for (int n = 0; n < hregion + 8; n++)
      queue_snoop(5, 4'b1000);
    wait_queues(200);
    tick(20);
    queue_snoop(5, 4'b1000, 1, 0);
    queue_snoop(5, 4'b1000, 1, 0);
    tick(10);
    ahb_check(32'h4400, 32'h3);

    // empty target mask
    queue_snoop(7, 4'b0000, 0, 0);
    queue_snoop(domains - 1, 4'b0000, 0, 0);
    wait_queues(100);
    tick(20);

    check_status_bits();
    set_bucket(1, 2, 0);
    memory_response_withhold[1] = 0;
    snoop_withhold[3] = 0;

    // credit counters saturate at 63
    previous = cluster_snoops(0);
    for (int n = 0; n < 66; n++)
      queue_request(0, n % domains, 3, 0);
    for (int n = 0; n < 65; n++)
      queue_snoop(n % domains, 4'b0001);
    wait_queues(600);
    tick(80);
    if (memory_count[3] != 63)
      fail($sformatf("channel 3 sent %0d requests on 70 credits, expected 63", memory_count[3]));
    if (cluster_snoops(0) - previous != 63)
      fail($sformatf("cluster 0 got %0d snoops on 70 credits, expected 63", cluster_snoops(0) - previous));
    memory_extra[3] = 3;
    snoop_extra[0] = 2;
    drain(400, "malformed");

    ahb_check(32'h0400, 32'h1);
    ahb_check(32'h1400, 32'h7);
    ahb_check(32'h2400, 32'h4);
    ahb_check(32'h3400, 32'h0);
    ahb_check(32'h4400, 32'h7);
    snoop_budget[0] = 16;
    snoop_delay[0] = 2;
    memory_budget[3] = 16;
    memory_delay[3] = 4;
    pulse_reset(6);
    read_retry(32'h4400, value);
    if (value != 0)
      fail($sformatf("hub STATUS %h after rst_n", value));
    ahb_check(32'h0400, 32'h0);
    check_status_traffic();
    check_memory_credit_counters();
    check_credits_home("malformed");
  endtask

  // hub queues, memory credits and snoop reservations

  // The partners below lend credits from their own stock while they hold
  // the rest back, so every credit is still counted once when they resume.
  task automatic lend_memory_credits(int channel, int count);
    repeat (count) begin
      if (memory_initial[channel] > 0)
        memory_initial[channel]--;
      else if (memory_due[channel].size() != 0)
        void'(memory_due[channel].pop_front());
      memory_extra[channel]++;
    end
  endtask

  task automatic lend_snoop_credit(int cluster);
    if (snoop_initial[cluster] > 0)
      snoop_initial[cluster]--;
    else if (snoop_due[cluster].size() != 0)
      void'(snoop_due[cluster].pop_front());
    snoop_extra[cluster]++;
  endtask

  // Slices and link cycles of the items granted on one channel since position start
  function automatic void channel_items(int start, int channel, ref int slices [$], ref int cycles [$]);
    slices.delete();
    cycles.delete();
    for (int n = start; n < memory_order.size(); n++)
      if (desc_channel(memory_order[n]) == channel) begin
        slices.push_back(link_slice(memory_order[n]));
        cycles.push_back(memory_order_cycle[n]);
      end
  endfunction

  task automatic check_arbiter_queues();
    check_levels_every_entry();
    check_slice_rotation();
    ahb_write(32'h4000 + 4 * 4, {16'd0, 8'd12, 8'd0});
    ahb_write(32'h4000 + 4 * 5, {16'd0, 8'd0, 8'd3});
    for (int streaming = 0; streaming < 4; streaming += 2)
      for (int channel = 0; channel < 4; channel += 2)
        check_ageing_repeated(streaming, channel, 12);
  endtask

  // A VOQ that holds two requests and is alone on its channel must send
  // them in consecutive cycles when credits come one a cycle, whatever the
  // priority of the second. Each phase gives every channel one sending
  // slice. The queue pointers start at entry 0 after the reset, so 16 pairs
  // put the second request in every odd entry with every priority, and
  // after a single request 16 more pairs do the same for the even entries.
  task automatic check_levels_every_entry();
    int slices [$];
    int cycles [$];
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 1;
    pulse_reset(6);
    for (int d = 0; d < domains; d++)
      ahb_write(32'h4000 + 4 * d, 32'(d % 4));

    for (int phase = 0; phase < 4; phase++)
      for (int half = 0; half < 2; half++) begin
        for (int pair = 0; pair < 16; pair++) begin
          int level = (pair + pair / 4) % 4;
          int start = memory_order.size();
          for (int c = 0; c < 4; c++) begin
            queue_request((c + phase) % 4, 3, c, 0);
            queue_request((c + phase) % 4, level, c, 0);
          end
          wait_queues(50);
          tick(6);
          for (int c = 0; c < 4; c++)
            lend_memory_credits(c, 2);
          tick(8);
          for (int c = 0; c < 4; c++) begin
            channel_items(start, c, slices, cycles);
            if (cycles.size() != 2)
              fail($sformatf("slice %0d channel %0d entry %0d priority %0d: %0d of 2 requests on the link",
                             (c + phase) % 4, c, (2 * pair + 1 + half) % 8, level, cycles.size()));
            else if (cycles[1] != cycles[0] + 1)
              fail($sformatf("slice %0d channel %0d entry %0d priority %0d: requests in link cycles %0d and %0d",
                             (c + phase) % 4, c, (2 * pair + 1 + half) % 8, level, cycles[0], cycles[1]));
          end
        end

        // one entry on
        if (half == 0) begin
          for (int c = 0; c < 4; c++)
            queue_request((c + phase) % 4, 0, c, 0);
          wait_queues(50);
          tick(6);
          for (int c = 0; c < 4; c++)
            lend_memory_credits(c, 1);
          tick(8);
        end
      end
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 0;
    drain(200, "levels at every entry");
  endtask

  // Every slice holds eight requests for every channel at one priority and
  // with ageing off, so each channel must grant the slices in strict
  // rotation, one a cycle.
  task automatic check_slice_rotation();
    int slices [$];
    int cycles [$];
    int start;
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 1;
    for (int d = 0; d < domains; d++)
      ahb_write(32'h4000 + 4 * d, 32'h0);
    for (int n = 0; n < 8; n++)
      for (int s = 0; s < 4; s++)
        for (int c = 0; c < 4; c++)
          queue_request(s, (n + c) % domains, c, $urandom_range(3));
    wait_queues(200);
    tick(20);

    start = memory_order.size();
    for (int c = 0; c < 4; c++)
      lend_memory_credits(c, 32);
    tick(50);
    for (int c = 0; c < 4; c++) begin
      channel_items(start, c, slices, cycles);
      if (slices.size() != 32)
        fail($sformatf("rotation: channel %0d granted %0d of 32", c, slices.size()));
      for (int n = 1; n < slices.size(); n++)
        if (slices[n] != (slices[n - 1] + 1) % 4 || cycles[n] != cycles[n - 1] + 1) begin
          fail($sformatf("rotation: channel %0d grant %0d to slice %0d in cycle %0d after slice %0d in cycle %0d",
                         c, n, slices[n], cycles[n], slices[n - 1], cycles[n - 1]));
          break;
        end
    end
    for (int c = 0; c < 4; c++)
      memory_withhold[c] = 0;
    drain(200, "slice rotation");
  endtask

  // As check_ageing, with three starved requests on each queue, the second
  // and third after idle gaps one cycle apart. Each must reach the link
  // 8 + limit cycles after it was sent, however long its queue stood empty.
  task automatic check_ageing_repeated(int first, int channel, int limit);
    int start;
    int found = 0;
    for (int n = 0; n < 2; n++) begin
      generate_domains[first + n] = 32'h20;
      generate_channel[first + n] = channel + n;
      generate_requests[first + n] = 1;
    end
    tick(40);
    start = memory_order.size();
    for (int trial = 0; trial < 3; trial++) begin
      for (int n = 0; n < 2; n++) begin
        queue_request((first + 2 + n) % 4, 4, channel + n, 0);
        queue_request((first + 2 + n) % 4, 4, channel + 1 - n, 0);
      end
      tick(limit + 24 + trial);
    end
    stop_traffic();
    for (int n = start; n < memory_order.size(); n++) begin
      if (desc_domain(memory_order[n]) != 4)
        continue;
      found++;
      if (memory_order_cycle[n] - memory_order_sent[n] != 8 + limit)
        fail($sformatf("slice %0d channel %0d: repeated aged request on the link %0d cycles after it was sent, expected %0d",
                       memory_order[n][53:52], desc_channel(memory_order[n]), memory_order_cycle[n] - memory_order_sent[n], 8 + limit));
    end
    if (found != 12)
      fail($sformatf("repeated ageing beside slices %0d and %0d: %0d of 12 starved requests granted", first, first + 1, found));
    drain(200, "repeated ageing");
    for (int i = 0; i < 4; i++)
      generate_channel[i] = i;
  endtask

  // A multi-target snoop in every domain, against a single-target stream to
  // each of its targets in two other domains. The two clusters hold their
  // credits back until the slices' snoop queues are full, so all three heads
  // wait in staging. The clusters then return credits in turn, never in the
  // same cycle, so the multi-target head can only go on a credit kept for it
  // by its reservation. It must go before the third snoop of either stream.
  task automatic check_reservation_every_domain();
    for (int d = 0; d < domains; d++) begin
      int targets [2];
      int streams [2];
      int multi_before [2];
      int stream_before [2];
      int stream_ahead [2];
      int start;
      targets[0] = d % 4;
      targets[1] = (d + 1) % 4;
      streams[0] = (d + 1) % domains;
      streams[1] = (d + 2) % domains;

      for (int n = 0; n < 2; n++)
        snoop_withhold[targets[n]] = 1;
      tick();
      for (int n = 0; n < 2; n++)
        for (int k = 0; k < snoop_dut_held[targets[n]] + 8; k++)
          queue_snoop((d + 3 + k % 2) % domains, 4'(1 << targets[n]));
      wait_queues(300);
      tick(20);

      for (int n = 0; n < 2; n++) begin
        multi_before[n] = snoop_count[targets[n]][d];
        stream_before[n] = snoop_count[targets[n]][streams[n]];
        stream_ahead[n] = -1;
      end
      for (int k = 0; k < 6; k++)
        for (int n = 0; n < 2; n++)
          queue_snoop(streams[n], 4'(1 << targets[n]));
      queue_snoop(d, 4'((1 << targets[0]) | (1 << targets[1])));
      wait_queues(100);
      tick(20);

      // credits in turn
      start = cycle;
      while ((stream_ahead[0] < 0 || stream_ahead[1] < 0) && cycle - start < 600) begin
        if ((cycle - start) % 6 == 0)
          lend_snoop_credit(targets[0]);
        if ((cycle - start) % 6 == 3)
          lend_snoop_credit(targets[1]);
        tick();
        for (int n = 0; n < 2; n++)
          if (stream_ahead[n] < 0 && snoop_count[targets[n]][d] != multi_before[n])
            stream_ahead[n] = snoop_count[targets[n]][streams[n]] - stream_before[n];
      end
      for (int n = 0; n < 2; n++)
        if (stream_ahead[n] < 0 || stream_ahead[n] > 2)
          fail($sformatf("multi-target snoop of domain %0d reached cluster %0d after %0d snoops of domain %0d, at most 2 allowed",
                         d, targets[n], stream_ahead[n] < 0 ? snoop_count[targets[n]][streams[n]] - stream_before[n] : stream_ahead[n],
                         streams[n]));
      for (int n = 0; n < 2; n++)
        snoop_withhold[targets[n]] = 0;
      drain(400, "reservation");
    end
  endtask

  // Memory credits of both classes on every channel. Responses wait while
  // the memory side has given no response credit. More credits than a
  // counter holds then arrive with nothing to send, so exactly 63 requests
  // and 63 responses leave on each channel until credits come back.
  task automatic check_memory_credit_counters();
    int requests [4];
    int responses [4];
    for (int c = 0; c < 4; c++) begin
      memory_withhold[c] = 1;
      memory_response_withhold[c] = 1;
      memory_budget[c] = 70;
      memory_response_budget[c] = 78;
      memory_delay[c] = 1000000;
    end
    pulse_reset(6);

    // responses before the first response credit
    for (int i = 0; i < 4; i++) begin
      responses[i] = memory_response_count[i];
      for (int n = 0; n < 8; n++)
        queue_request(i, n % domains, i, 0, 0, 1, 1);
    end
    wait_queues(100);
    tick(30);
    for (int c = 0; c < 4; c++)
      if (memory_response_count[c] != responses[c])
        fail($sformatf("channel %0d sent %0d responses before its first response credit", c, memory_response_count[c] - responses[c]));

    // both counters saturate
    for (int c = 0; c < 4; c++) begin
      memory_withhold[c] = 0;
      memory_response_withhold[c] = 0;
    end
    tick(100);
    for (int c = 0; c < 4; c++) begin
      requests[c] = memory_count[c];
      responses[c] = memory_response_count[c];
    end
    for (int i = 0; i < 4; i++)
      for (int n = 0; n < 66; n++) begin
        queue_request(i, n % domains, i, $urandom_range(3));
        queue_request(i, n % domains, i, 0, 0, 1, 1);
      end
    wait_queues(600);
    tick(60);
    for (int c = 0; c < 4; c++) begin
      if (memory_count[c] - requests[c] != 63)
        fail($sformatf("channel %0d sent %0d requests on 70 credits, expected 63", c, memory_count[c] - requests[c]));
      if (memory_response_count[c] - responses[c] != 63)
        fail($sformatf("channel %0d sent %0d responses on 70 credits, expected 63", c, memory_response_count[c] - responses[c]));
    end

    // credits back at once
    for (int c = 0; c < 4; c++) begin
      foreach (memory_due[c][n])
        memory_due[c][n] = cycle;
      foreach (memory_response_due[c][n])
        memory_response_due[c][n] = cycle;
      memory_budget[c] = 16;
      memory_response_budget[c] = 16;
      memory_delay[c] = 4;
    end
    drain(400, "memory credit counters");
    pulse_reset(6);
  endtask

  // token test

  // Period of one request domain whose head never leaves the bucket idle,
  // as the model gives it
  function automatic int model_period(logic [31:0] setting, int tokens);
    qos_bucket bucket = new();
    int last = -1;
    int period = 0;
    bucket.configure(setting);
    bucket.count = bucket.burst * 256;
    for (int t = 0; t < 2000; t++) begin
      bit pass = bucket.eligible(tokens);
      if (pass) begin
        if (last >= 0)
          period = t - last;
        last = t;
      end
      bucket.step(pass ? tokens : 0);
    end
    return period;
  endfunction

  // The cluster sends a request of the one domain to channel 0 in every
  // cycle in which it holds a credit, and the memory side returns a credit
  // for every request, so the bucket alone sets the period in steady state.
  task automatic check_period(int slice, int domain, logic [31:0] setting, int size_code, int expected);
    string name = $sformatf("request_period_slice%0d_domain%0d_rate%03h_burst%0d_tokens%0d",
                            slice, domain, setting[11:0], setting[25:16], 1 << size_code);
    int start;
    int cycles [$];
    int shortest;
    int longest;

    if (model_period(setting, 1 << size_code) != expected)
      fail($sformatf("%s: the model gives %0d cycles, expected %0d", name, model_period(setting, 1 << size_code), expected));

    start_bucket(slice, domain, setting);
    tick(30);
    generate_domains[slice] = 32'h1 << domain;
    generate_channel[slice] = 0;
    generate_size[slice] = size_code;
    generate_requests[slice] = 1;
    tick(300);
    start = memory_order.size();
    tick(10 * expected + 64);
    for (int n = start; n < memory_order.size(); n++)
      if (!memory_order[n][56] && link_slice(memory_order[n]) == slice && desc_domain(memory_order[n]) == domain)
        cycles.push_back(memory_order_cycle[n]);

    stop_traffic();
    generate_channel[slice] = slice;
    generate_size[slice] = -1;
    set_bucket(slice, domain, 0);
    drain(600, name);

    if (cycles.size() < 9) begin
      fail($sformatf("%s: %0d requests on the link in %0d cycles", name, cycles.size(), 10 * expected + 64));
      return;
    end
    shortest = cycles[1] - cycles[0];
    longest = shortest;
    for (int n = 2; n < cycles.size(); n++) begin
      if (cycles[n] - cycles[n - 1] < shortest)
        shortest = cycles[n] - cycles[n - 1];
      if (cycles[n] - cycles[n - 1] > longest)
        longest = cycles[n] - cycles[n - 1];
    end
    if (shortest == longest)
      $display("FIGURE %s %0d", name, shortest);
    else
      $display("FIGURE %s %0.2f", name, real'(cycles[cycles.size() - 1] - cycles[0]) / real'(cycles.size() - 1));
    if (shortest != expected || longest != expected)
      fail($sformatf("%s: one request every %0d to %0d cycles in steady state, expected %0d", name, shortest, longest, expected));
  endtask

  // Model of one bucket write beside a request. The bucket holds count
  // under old_setting, the write of new_setting lands in cycle written and
  // the request of the given tokens is presented in cycle presented. Gives
  // the request's link cycle and the count once both have settled.
  function automatic void model_write(logic [31:0] old_setting, int count, logic [31:0] new_setting, int tokens,
                                      int written, int presented, output int link, output int settled);
    qos_bucket bucket = new();
    int select = presented + 1;
    int first = (written < select ? written : select) - 4;
    bucket.configure(old_setting);
    bucket.count = count;
    link = -1;
    for (int c = first; c < first + 100; c++) begin
      int charge = 0;
      if (link < 0 && (c == select || c >= select + 2) && bucket.eligible(tokens)) begin
        link = c + 6;
        charge = tokens;
      end
      if (c == written)
        bucket.write(new_setting, charge);
      else
        bucket.step(charge);
    end
    settled = bucket.count;
  endfunction

  // One write of REQ_BUCKET of slice 0 domain 1 from old_setting to
  // new_setting, with an 8-token request of that domain presented offset
  // cycles after the write's address phase starts. With prime set, a first
  // request of 8 tokens is charged before the write.
  task automatic write_trial(logic [31:0] old_setting, bit prime, logic [31:0] new_setting, int offset,
                             output int address_cycle, output int presented, output int link, output int settled);
    int start;
    logic [31:0] value;
    set_bucket(0, 1, {1'b0, old_setting[30:0]});
    set_bucket(0, 1, old_setting);
    tick(20);
    if (prime) begin
      queue_request(0, 1, 1, 3);
      tick(20);
    end
    start = memory_order.size();
    @(negedge hclk);
    address_cycle = cycle;
    fork
      begin
        ahb_transfer(1, bucket_address(0, 1, 0), new_setting, 3'b010, 2'b10, 1);
        if (last_error)
          fail("bucket write in a write trial got ERROR");
      end
      begin
        tick(offset);
        queue_request(0, 1, 1, 3);
      end
    join
    tick(30);
    ahb_read(bucket_address(0, 1, 8), value);
    settled = int'($signed(value));
    link = -1;
    presented = -1;
    for (int n = start; n < memory_order.size(); n++)
      if (!memory_order[n][56] && link_slice(memory_order[n]) == 0 && desc_domain(memory_order[n]) == 1) begin
        link = memory_order_cycle[n];
        presented = memory_order_sent[n];
      end
  endtask

  function automatic int trial_fits(logic [31:0] old_setting, int count, logic [31:0] new_setting, int written,
                                     int presented, int link, int settled);
    int model_link;
    int model_settled;
    model_write(old_setting, count, new_setting, 8, written, presented, model_link, model_settled);
    return model_link == link && model_settled == settled;
  endfunction

  // Bucket writes at every distance from a request. With hclk locked to
  // three clk periods the write lands a fixed number of cycles after its
  // address phase. The counts left by charges beside a write of rate 0 give
  // that number, and with it every trial must follow the model: those
  // charges, a held head released by a write of a high rate, and a disabled
  // bucket enabled beside a request.
  task automatic check_bucket_writes();
    logic [31:0] old_settings [3];
    logic [31:0] new_settings [3];
    int counts [3] = '{2048, 0, 0};
    string names [3] = '{"charge beside a write of rate 0", "held head beside a write of a high rate", "request beside an enabling write"};
    int trial_case [$];
    int trial_presented [$];
    int trial_link [$];
    int trial_count [$];
    int best = -1;
    int best_fits = -1;
    int found [$];

    // An initializer list of function calls fills only its first element in
    // the simulator (version 5.046), so the settings are assigned here.
    old_settings[0] = bucket_value(1, 8, 12'h100);
    new_settings[0] = bucket_value(1, 8, 12'h000);
    old_settings[1] = bucket_value(1, 8, 12'h000);
    new_settings[1] = bucket_value(1, 8, 12'h800);
    old_settings[2] = bucket_value(0, 0, 12'h000);
    new_settings[2] = bucket_value(1, 8, 12'h000);

    lock_hclk();
    for (int k = 0; k < 3; k++)
      for (int offset = 0; offset < 28; offset++) begin
        int address_cycle;
        int presented;
        int link;
        int settled;
        write_trial(old_settings[k], k == 1, new_settings[k], offset, address_cycle, presented, link, settled);
        if (link < 0) begin
          fail($sformatf("%s, offset %0d: the request never reached the link", names[k], offset));
          continue;
        end
        trial_case.push_back(k);
        trial_presented.push_back(presented - address_cycle);
        trial_link.push_back(link - address_cycle);
        trial_count.push_back(settled);
      end
    set_bucket(0, 1, 0);
    hclk_period = 3.333;

    // write cycle
    for (int edge_offset = 0; edge_offset < 40; edge_offset++) begin
      int fits = 0;
      int trials = 0;
      foreach (trial_case[n])
        if (trial_case[n] == 0) begin
          trials++;
          fits += trial_fits(old_settings[0], counts[0], new_settings[0], edge_offset,
                             trial_presented[n], trial_link[n], trial_count[n]);
        end
      if (fits == trials)
        found.push_back(edge_offset);
      if (fits > best_fits) begin
        best = edge_offset;
        best_fits = fits;
      end
    end
    if (found.size() > 1) begin
      fail($sformatf("bucket writes: %0d write cycles fit the charges beside a write of rate 0, the sweep is too short", found.size()));
      return;
    end
    if (found.size() == 0)
      fail($sformatf("bucket writes: no write cycle fits every charge beside a write of rate 0, cycle %0d fits %0d", best, best_fits));
    else
      $display("bucket writes land %0d cycles after the address phase, %0d trials", found[0], trial_case.size());

    // every trial against the model
    foreach (trial_case[n]) begin
      int k = trial_case[n];
      int link;
      int settled;
      model_write(old_settings[k], counts[k], new_settings[k], 8, best, trial_presented[n], link, settled);
      if (link != trial_link[n] || settled != trial_count[n])
        fail($sformatf("%s, request presented %0d cycles after the address phase: link %0d count %0d, the model gives link %0d count %0d",
                       names[k], trial_presented[n], trial_link[n], trial_count[n], link, settled));
    end
  endtask

  task automatic run_rates();
    for (int d = 0; d < domains; d++)
      check_period(0, d, bucket_value(1, 0, 12'h100), 0, 1);
    check_period(0, 1, bucket_value(1, 4, 12'h040), 3, 32);
    check_period(0, 2, bucket_value(1, 0, 12'h080), 1, 4);
    check_period(0, 3, bucket_value(1, 1, 12'h200), 2, 2);
    check_period(0, 4, bucket_value(1, 0, 12'h010), 0, 16);
    check_period(0, 5, bucket_value(1, 64, 12'h040), 3, 32);
    check_bucket_writes();
    check_credits_home("rates");
  endtask

  // A DOMAINS read that meets rst_n. With hclk locked to three clk periods,
  // the clk edge at which rst_n is first sampled low is swept from 12 edges
  // before the edge that takes the read's address phase to 36 after it, so
  // the configuration agent's reset passes its acknowledge and the slave's
  // capture of the data.
  task automatic run_reset_read();
    string outcomes = "";
    int okay = 0;
    int error = 0;
    logic [31:0] value;
    lock_hclk();
    for (int offset = -12; offset <= 36; offset++) begin
      @(negedge hclk);
      fork
        begin
          repeat (4) @(negedge hclk);
          ahb_transfer(0, 32'h500C, 0, 3'b010, 2'b10, 1);
        end
        begin
          repeat (offset + 13) @(negedge clk);
          rst_n = 1'b0;
          repeat (6) @(negedge clk);
          rst_n = 1'b1;
          handout_watch = 1;
          handout_release = cycle + 1;
        end
      join
      if (last_error) begin
        error++;
        outcomes = {outcomes, "E"};
      end else if (last_read === domains) begin
        okay++;
        outcomes = {outcomes, "O"};
      end else begin
        outcomes = {outcomes, "X"};
        fail($sformatf("DOMAINS read with rst_n first sampled low %0d edges after its address phase ended OKAY with %h",
                       offset, last_read));
      end
      tick(4);
      read_retry(32'h500C, value);
      if (value !== domains)
        fail($sformatf("DOMAINS reads %h after the rst_n of offset %0d", value, offset));
    end
    $display("DOMAINS reads with rst_n at offsets -12 to 36 (E ERROR, O OKAY with %0d, X OKAY with another value): %s", domains, outcomes);
    if (okay == 0 || error == 0)
      fail("the rst_n sweep did not pass the read");
    hclk_period = 3.333;
    wait_handout();
    check_credits_home("reset_read");
    ahb_check(32'h500C, domains);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_run();
    case (test_name)
      "workload":     run_workload();
      "buckets":      run_buckets();
      "egress": begin
        run_egress();
        run_rates();
      end
      "fairness":     run_fairness();
      "arbiter":      run_arbiter();
      "snoops":       run_snoops();
      "reset_clk": begin
        run_reset_clk();
        run_reset_read();
      end
      "reset_hclk":   run_reset_hclk();
      "bist":         run_bist();
      "bist_traffic": run_bist_traffic();
      "registers":    run_registers();
      "malformed":    run_malformed();
      "rates":        run_rates();
      "reset_read":   run_reset_read();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s ended in cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule
