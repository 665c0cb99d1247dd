`timescale 1ns/1ps

module lpm_tb;

  import lpm_tb_pkg::*;

  localparam int SLICES = 8;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int POLL_LIMIT = 4000;

  // RUN OPTIONS
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  real quarter_ns;

  // PORTS
  logic clk;
  logic aclk;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic [SLICES-1:0] key_valid;
  logic [SLICES-1:0] key_ready;
  logic [63:0] key_prefix[SLICES];
  logic [15:0] key_tag[SLICES];
  logic [SLICES-1:0] res_valid;
  logic [SLICES-1:0] res_hit;
  logic [19:0] res_nexthop[SLICES];
  logic [15:0] res_tag[SLICES];

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;

  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  lpm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .key0_valid    (key_valid[0]),
    .key0_ready    (key_ready[0]),
    .key0_prefix   (key_prefix[0]),
    .key0_tag      (key_tag[0]),
    .key1_valid    (key_valid[1]),
    .key1_ready    (key_ready[1]),
    .key1_prefix   (key_prefix[1]),
    .key1_tag      (key_tag[1]),
    .key2_valid    (key_valid[2]),
    .key2_ready    (key_ready[2]),
    .key2_prefix   (key_prefix[2]),
    .key2_tag      (key_tag[2]),
    .key3_valid    (key_valid[3]),
    .key3_ready    (key_ready[3]),
    .key3_prefix   (key_prefix[3]),
    .key3_tag      (key_tag[3]),
    .key4_valid    (key_valid[4]),
    .key4_ready    (key_ready[4]),
    .key4_prefix   (key_prefix[4]),
    .key4_tag      (key_tag[4]),
    .key5_valid    (key_valid[5]),
    .key5_ready    (key_ready[5]),
    .key5_prefix   (key_prefix[5]),
    .key5_tag      (key_tag[5]),
    .key6_valid    (key_valid[6]),
    .key6_ready    (key_ready[6]),
    .key6_prefix   (key_prefix[6]),
    .key6_tag      (key_tag[6]),
    .key7_valid    (key_valid[7]),
    .key7_ready    (key_ready[7]),
    .key7_prefix   (key_prefix[7]),
    .key7_tag      (key_tag[7]),
    .res0_valid    (res_valid[0]),
    .res0_hit      (res_hit[0]),
    .res0_nexthop  (res_nexthop[0]),
    .res0_tag      (res_tag[0]),
    .res1_valid    (res_valid[1]),
    .res1_hit      (res_hit[1]),
    .res1_nexthop  (res_nexthop[1]),
    .res1_tag      (res_tag[1]),
    .res2_valid    (res_valid[2]),
    .res2_hit      (res_hit[2]),
    .res2_nexthop  (res_nexthop[2]),
    .res2_tag      (res_tag[2]),
    .res3_valid    (res_valid[3]),
    .res3_hit      (res_hit[3]),
    .res3_nexthop  (res_nexthop[3]),
    .res3_tag      (res_tag[3]),
    .res4_valid    (res_valid[4]),
    .res4_hit      (res_hit[4]),
    .res4_nexthop  (res_nexthop[4]),
    .res4_tag      (res_tag[4]),
    .res5_valid    (res_valid[5]),
    .res5_hit      (res_hit[5]),
    .res5_nexthop  (res_nexthop[5]),
    .res5_tag      (res_tag[5]),
    .res6_valid    (res_valid[6]),
    .res6_hit      (res_hit[6]),
    .res6_nexthop  (res_nexthop[6]),
    .res6_tag      (res_tag[6]),
    .res7_valid    (res_valid[7]),
    .res7_hit      (res_hit[7]),
    .res7_nexthop  (res_nexthop[7]),
    .res7_tag      (res_tag[7]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAILURE REPORTING
  int cycle = 0;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 10)
      $fatal(1, "BENCH FAIL: stopped after %0d failures", failures);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // CLOCKS
  // Both clocks rise in one time step from this process, so neither domain samples the other's new values.
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    quarter_ns = real'(period_ps / 4) / 1000.0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #1;
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

  // INPUT PINS
  // Procedures of the bench class set these copies and one module process moves them onto the pins. The
  // simulator does not re-evaluate the design's logic after a class method writes a pin directly.
  typedef struct packed {
    logic awvalid;
    logic [11:0] awaddr;
    logic wvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic bready;
    logic arvalid;
    logic [11:0] araddr;
    logic rready;
  } axi_inputs_t;

  axi_inputs_t axi_next = '0;
  logic rst_n_next = 1'b0;
  logic aresetn_next = 1'b0;

  always @(posedge clk) begin
    #(quarter_ns + 0.001);
    rst_n = rst_n_next;
    aresetn = aresetn_next;
    s_axi_awvalid = axi_next.awvalid;
    s_axi_awaddr = axi_next.awaddr;
    s_axi_wvalid = axi_next.wvalid;
    s_axi_wdata = axi_next.wdata;
    s_axi_wstrb = axi_next.wstrb;
    s_axi_bready = axi_next.bready;
    s_axi_arvalid = axi_next.arvalid;
    s_axi_araddr = axi_next.araddr;
    s_axi_rready = axi_next.rready;
  end

  // Drive point of the clk domain, a quarter period after a rising edge
  task automatic core_drive();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      core_drive();
  endtask

  // Drive and sample points of the aclk domain
  task automatic axi_drive();
    @(posedge aclk);
    #(quarter_ns);
  endtask

  task automatic axi_sample();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  // REFERENCE STATE
  lpm_reference reference = new();

  typedef struct {
    int target;
    int row;
    logic [255:0] data;
    bit last_of_command;
    bit in_case;
  } row_write_t;

  row_write_t pending_rows[$];
  int slot_deadline = 0;          // edge by which the next slot must come, 0 for none
  int last_slot_edge = 0;

  // Slots that may have been dropped by rst_n and the content before them
  typedef struct {
    int target;
    int row;
    int slot_edge;
    bit old_known;
    logic [255:0] old_content;
    logic [255:0] new_content;
  } slot_record_t;

  slot_record_t recent_slots[$];

  // Rows that an interrupted command may or may not have written
  typedef struct {
    int target;
    int row;
    int slot_edge;
    bit old_known;
    logic [255:0] old_content;
    logic [255:0] new_content;
  } uncertain_row_t;

  uncertain_row_t uncertain_rows[$];

  // Lookups in flight
  localparam int MODEL_NONE = 0;
  localparam int MODEL_BEFORE = 1;
  localparam int MODEL_AFTER = 2;
  localparam int MODEL_EITHER = 3;

  typedef struct {
    logic [63:0] prefix;
    logic [15:0] tag;
    int accept_edge;
    result_t expected;
    int model_mode;
    result_t model_before;
    result_t model_after;
  } flight_t;

  flight_t flight[SLICES][$];

  // Active case and its lookups
  string case_name = "";
  logic [63:0] case_prefix[$];
  result_t case_before[$];
  result_t case_after[$];
  int case_slot_total = 0;
  int case_slots_seen = 0;
  localparam int PHASE_BEFORE = 0;
  localparam int PHASE_WRITING = 1;
  localparam int PHASE_AFTER = 2;
  int case_phase = PHASE_BEFORE;

  // Expected error log, counters and interrupt events of the clk domain
  bit err_first_valid = 0;
  bit err_first_stale = 0;        // fields left behind by a clear of the valid bit
  int err_first_slice = 0;
  int err_first_target = 0;
  int err_first_row = 0;
  int err_count = 0;
  logic [7:0] err_slice_bits = '0;
  int last_error_cycle = -100;
  int error_reports = 0;
  logic [47:0] hit_count[SLICES];
  logic [47:0] miss_count[SLICES];
  logic [47:0] total_hits[SLICES];      // since rst_n, never restarted
  logic [47:0] total_misses[SLICES];
  logic [47:0] cleared_hits[SLICES];    // clearing snapshots since rst_n, added up
  logic [47:0] cleared_misses[SLICES];

  typedef struct {
    int edge_number;
    logic [47:0] hits;
    logic [47:0] misses;
    logic [47:0] total_hits;
    logic [47:0] total_misses;
  } count_point_t;

  count_point_t count_history[SLICES][$];

  // Figures
  int max_latency = 0;
  int results_seen = 0;
  bit window_open = 0;
  int stalled_in_window[SLICES];
  int window_writes = 0;

  // Reset tracking at the sample points
  bit checks_on = 0;
  logic rst_axi_1 = 1'b0;         // rst_n at the last aclk edge, as seen at an aclk sample point
  logic rst_axi_2 = 1'b0;         // rst_n at the aclk edge before it
  logic aresetn_seen_1 = 1'b0;
  int count_from_cycle = 0;      // results up to this cycle were cleared by rst_n
  int core_reset_edge = -1;      // r0 of the last core reset
  int core_release_edge = -1;    // r1 of the last core reset
  int core_resets = 0;
  int reset_edges_checked = 0;    // aclk edges at which the core reset acted

  // CORE RESET
  // rst_n is sampled at aclk edges, the core takes that sample one clk edge later, and every unit registers it
  // once more. core_running is the units' copy after the latest clk edge, so the core reset acts at the next
  // edge when it is 0.
  logic rst_axi_sample = 1'b0;
  logic rst_core_taken = 1'b0;
  logic core_running = 1'b0;
  logic core_running_before = 1'b0;

  always @(posedge aclk)
    rst_axi_sample <= rst_n;

  always @(posedge clk) begin
    rst_core_taken <= rst_axi_sample;
    core_running <= rst_core_taken;
    core_running_before <= core_running;
  end

  // KEY DRIVERS
  typedef struct {
    logic [63:0] prefix;
    int case_index;
  } key_request_t;

  key_request_t key_queue[SLICES][$];
  int offer_percent[SLICES];
  bit random_keys[SLICES];
  bit gap_request[SLICES];
  bit gap_in_slot[SLICES];        // no key offered in a cycle in which key_ready is low
  bit gap_after_slot[SLICES];     // one gap in the cycle after the next write slot
  logic ready_before[SLICES];     // key_ready at the previous drive point
  int gap_edge[SLICES];           // edge of the last gap given on request
  bit accepted_next[SLICES];
  int offered_case_index[SLICES];
  logic [15:0] next_tag[SLICES];
  int keys_offered = 0;
  int pool_percent = 50;
  bit case_checked = 1;

  // A key whose S1 or S2 tag differs from a stored one in one bit and whose row in one half is the same
  function automatic logic [63:0] near_miss(logic [63:0] prefix);
    int tag_bit;
    bit half_b;
    logic [23:0] flip;
    half_b = 1'($urandom);
    case ($urandom_range(2))
      0: begin
        tag_bit = $urandom_range(23);
        flip = 24'd1 << tag_bit;
        prefix[40 + tag_bit] = ~prefix[40 + tag_bit];
        prefix[39:32] ^= half_b ? hash_b(flip) : hash_a(flip);
      end
      1: begin
        tag_bit = $urandom_range(7);
        flip = 24'd1 << tag_bit;
        prefix[24 + tag_bit] = ~prefix[24 + tag_bit];
        prefix[23:16] ^= half_b ? hash_b(flip) : hash_a(flip);
      end
      default: begin
        tag_bit = $urandom_range(7);
        flip = 24'd1 << tag_bit;
        prefix[56 + tag_bit] = ~prefix[56 + tag_bit];
        prefix[55:48] ^= half_b ? hash_b(flip) : hash_a(flip);
      end
    endcase
    return prefix;
  endfunction

  function automatic logic [63:0] random_prefix();
    logic [63:0] prefix;
    int choice;
    int bit_index;
    prefix = {$urandom, $urandom};
    choice = $urandom_range(99);
    if (case_prefix.size() > 0 && choice < 30)
      prefix = near_miss(case_prefix[$urandom_range(case_prefix.size() - 1)]);
    else if (case_prefix.size() > 0 && choice < 60) begin
      prefix = case_prefix[$urandom_range(case_prefix.size() - 1)];
      bit_index = $urandom_range(63);
      prefix[bit_index] = ~prefix[bit_index];
    end else if (case_prefix.size() > 0 && choice < 80) begin
      prefix = case_prefix[$urandom_range(case_prefix.size() - 1)];
      bit_index = $urandom_range(56);
      prefix[bit_index +: 8] = 8'($urandom);
    end
    return prefix;
  endfunction

  function automatic void drive_key(int n);
    key_request_t request;
    bit have_key;
    logic ready_then;

    ready_then = ready_before[n];
    ready_before[n] = key_ready[n];
    if (gap_after_slot[n] && ready_then === 1'b0 && key_ready[n] === 1'b1 && core_running === 1'b1) begin
      gap_after_slot[n] = 1'b0;
      gap_edge[n] = cycle + 1;
      key_valid[n] = 1'b0;
      return;
    end

    if (gap_in_slot[n] && key_ready[n] === 1'b0 && core_running === 1'b1 && !gap_request[n]) begin
      key_valid[n] = 1'b0;
      return;
    end

    if (key_valid[n] === 1'b1 && !accepted_next[n] && !gap_request[n])
      return;

    if (gap_request[n] || $urandom_range(99) >= offer_percent[n]) begin
      if (gap_request[n])
        gap_edge[n] = cycle + 1;
      gap_request[n] = 1'b0;
      key_valid[n] = 1'b0;
      key_prefix[n] = {$urandom, $urandom};
      key_tag[n] = 16'($urandom);
      return;
    end

    have_key = 1'b0;
    if (key_queue[n].size() > 0) begin
      request = key_queue[n].pop_front();
      have_key = 1'b1;
    end else if (random_keys[n]) begin
      if (case_prefix.size() > 0 && $urandom_range(99) < pool_percent) begin
        request.case_index = $urandom_range(case_prefix.size() - 1);
        request.prefix = case_prefix[request.case_index];
      end else begin
        request.case_index = -1;
        request.prefix = random_prefix();
      end
      have_key = 1'b1;
    end

    if (!have_key) begin
      key_valid[n] = 1'b0;
      return;
    end
    key_valid[n] = 1'b1;
    key_prefix[n] = request.prefix;
    key_tag[n] = next_tag[n];
    next_tag[n] = next_tag[n] + 16'd1;
    offered_case_index[n] = request.case_index;
    keys_offered++;
  endfunction

  initial begin : key_driver
    for (int n = 0; n < SLICES; n++) begin
      key_valid[n] = 1'b0;
      key_prefix[n] = '0;
      key_tag[n] = '0;
      offer_percent[n] = 0;
      random_keys[n] = 1'b0;
      gap_request[n] = 1'b0;
      gap_in_slot[n] = 1'b0;
      gap_after_slot[n] = 1'b0;
      ready_before[n] = 1'b0;
      gap_edge[n] = -1;
      accepted_next[n] = 1'b0;
      offered_case_index[n] = -1;
      next_tag[n] = 16'(n << 12);
      stalled_in_window[n] = 0;
      hit_count[n] = '0;
      miss_count[n] = '0;
      total_hits[n] = '0;
      total_misses[n] = '0;
      cleared_hits[n] = '0;
      cleared_misses[n] = '0;
    end
    forever begin
      core_drive();
      for (int n = 0; n < SLICES; n++)
        drive_key(n);
    end
  end

  // MONITOR
  function automatic bit same_result(result_t a, result_t b);
    return a.hit == b.hit && a.nexthop == b.nexthop && a.error == b.error &&
           (!a.error || (a.error_target == b.error_target && a.error_row == b.error_row));
  endfunction

  function automatic void record_error(int n, result_t expected);
    if (!err_first_valid) begin
      err_first_valid = 1'b1;
      err_first_slice = n;
      err_first_target = expected.error_target;
      err_first_row = expected.error_row;
    end
    if (err_count < 16'hFFFF)
      err_count++;
    err_slice_bits[n] = 1'b1;
    last_error_cycle = cycle;
    error_reports++;
  endfunction

  function automatic void check_result(int n);
    flight_t entry;
    if (flight[n].size() == 0) begin
      fail($sformatf("slice %0d: result with no key in flight", n));
      return;
    end
    entry = flight[n].pop_front();
    if (entry.accept_edge + LATENCY != cycle)
      fail($sformatf("slice %0d: result of the key accepted at edge %0d registered at edge %0d", n,
                     entry.accept_edge, cycle));
    if (cycle - entry.accept_edge > max_latency)
      max_latency = cycle - entry.accept_edge;
    results_seen++;
    if ($isunknown({res_hit[n], res_nexthop[n], res_tag[n]}))
      fail($sformatf("slice %0d: unknown result bits", n));
    else if (res_tag[n] !== entry.tag)
      fail($sformatf("slice %0d: tag 0x%04h, expected 0x%04h", n, res_tag[n], entry.tag));
    else if (res_hit[n] !== entry.expected.hit || res_nexthop[n] !== entry.expected.nexthop)
      fail($sformatf("slice %0d: key %016h accepted at edge %0d gave hit %0d nexthop 0x%05h, expected %s",
                     n, entry.prefix, entry.accept_edge, res_hit[n], res_nexthop[n],
                     result_text(entry.expected)));

    if (cycle > count_from_cycle) begin
      if (res_hit[n] === 1'b1) begin
        hit_count[n] = hit_count[n] + 48'd1;
        total_hits[n] = total_hits[n] + 48'd1;
      end else begin
        miss_count[n] = miss_count[n] + 48'd1;
        total_misses[n] = total_misses[n] + 48'd1;
      end
      if (entry.expected.error)
        record_error(n, entry.expected);
    end
  endfunction

  function automatic void model_check(int n, ref flight_t entry);
    case (entry.model_mode)
      MODEL_BEFORE:
        if (!same_result(entry.expected, entry.model_before))
          fail($sformatf("slice %0d: reference gives %s for %016h, model before %s", n,
                         result_text(entry.expected), entry.prefix, result_text(entry.model_before)));
      MODEL_AFTER:
        if (!same_result(entry.expected, entry.model_after))
          fail($sformatf("slice %0d: reference gives %s for %016h, model after %s", n,
                         result_text(entry.expected), entry.prefix, result_text(entry.model_after)));
      MODEL_EITHER:
        if (!same_result(entry.expected, entry.model_before) && !same_result(entry.expected, entry.model_after))
          fail($sformatf("slice %0d: reference gives %s for %016h during case %s, model %s or %s", n,
                         result_text(entry.expected), entry.prefix, case_name,
                         result_text(entry.model_before), result_text(entry.model_after)));
      default: ;
    endcase
  endfunction

  function automatic void accept_key(int n, int accept_edge);
    flight_t entry;
    entry.prefix = key_prefix[n];
    entry.tag = key_tag[n];
    entry.accept_edge = accept_edge;
    entry.expected = reference.lookup(key_prefix[n]);
    if (reference.unknown_read)
      fail($sformatf("slice %0d: key %016h reads a row that the bench does not know", n, key_prefix[n]));
    entry.model_mode = MODEL_NONE;
    if (case_checked && offered_case_index[n] >= 0 && offered_case_index[n] < case_prefix.size() &&
        case_prefix[offered_case_index[n]] == key_prefix[n]) begin
      entry.model_before = case_before[offered_case_index[n]];
      entry.model_after = case_after[offered_case_index[n]];
      if (case_phase == PHASE_BEFORE || (case_phase == PHASE_WRITING && case_slots_seen == 0))
        entry.model_mode = MODEL_BEFORE;
      else if (case_phase == PHASE_AFTER || case_slots_seen >= case_slot_total)
        entry.model_mode = MODEL_AFTER;
      else
        entry.model_mode = MODEL_EITHER;
      model_check(n, entry);
      model_checked++;
    end
    flight[n].push_back(entry);
  endfunction

  function automatic void take_slot(int slot_edge);
    row_write_t write;
    slot_record_t record;
    if (pending_rows.size() == 0) begin
      fail($sformatf("key_ready low at edge %0d with no table write pending", slot_edge));
      return;
    end
    write = pending_rows.pop_front();
    if (slot_deadline != 0 && slot_edge > slot_deadline)
      fail($sformatf("write slot at edge %0d, bound was edge %0d", slot_edge, slot_deadline));
    record.target = write.target;
    record.row = write.row;
    record.slot_edge = slot_edge;
    record.old_known = reference.is_known(write.target, write.row);
    record.old_content = reference.read(write.target, write.row);
    reference.write(write.target, write.row, write.data);
    record.new_content = reference.read(write.target, write.row);
    recent_slots.push_back(record);
    while (recent_slots.size() > 16)
      void'(recent_slots.pop_front());
    last_slot_edge = slot_edge;
    slot_deadline = write.last_of_command ? 0 : slot_edge + 32;
    if (write.in_case)
      case_slots_seen++;
    if (window_open)
      window_writes++;
  endfunction

  // Actions of rst_n sampled low at edge r0 after it was high
  function automatic void core_reset(int r0);
    slot_record_t record;
    uncertain_row_t uncertain;
    for (int n = 0; n < SLICES; n++)
      while (flight[n].size() > 0 && flight[n][$].accept_edge >= r0 - 10)
        void'(flight[n].pop_back());
    foreach (recent_slots[i]) begin
      record = recent_slots[i];
      if (record.slot_edge >= r0 - 12 && record.target != TARGET_ROOT) begin
        uncertain.target = record.target;
        uncertain.row = record.row;
        uncertain.slot_edge = record.slot_edge;
        uncertain.old_known = record.old_known;
        uncertain.old_content = record.old_content;
        uncertain.new_content = record.new_content;
        uncertain_rows.push_back(uncertain);
        reference.forget(record.target, record.row);
      end
    end
    recent_slots.delete();

    // The next row of a command may be written by a slot that falls in the reset.
    if (pending_rows.size() > 0 && pending_rows[0].target != TARGET_ROOT) begin
      uncertain.target = pending_rows[0].target;
      uncertain.row = pending_rows[0].row;
      uncertain.slot_edge = r0;
      uncertain.old_known = reference.is_known(uncertain.target, uncertain.row);
      uncertain.old_content = reference.read(uncertain.target, uncertain.row);
      uncertain.new_content = pending_rows[0].data & target_mask(uncertain.target);
      uncertain_rows.push_back(uncertain);
      reference.forget(uncertain.target, uncertain.row);
    end
    pending_rows.delete();
    slot_deadline = 0;
    reference.root = '0;
    rdata_valid = 1'b0;
    readback_busy = 1'b0;
    write_busy = 1'b0;
    core_reset_edge = r0;
    core_resets++;
    err_first_valid = 1'b0;
    err_first_stale = 1'b0;
    err_count = 0;
    err_slice_bits = '0;
    for (int n = 0; n < SLICES; n++) begin
      hit_count[n] = '0;
      miss_count[n] = '0;
      total_hits[n] = '0;
      total_misses[n] = '0;
      cleared_hits[n] = '0;
      cleared_misses[n] = '0;
      count_history[n].delete();
    end
    count_from_cycle = r0;
  endfunction

  // AXI side state seen at the sample points
  bit aw_taken = 0;
  bit w_taken = 0;
  bit ar_taken = 0;
  logic axi_tick = 1'b0;
  bit held_b = 0;
  bit held_r = 0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  logic [11:0] aw_word;
  int action_writes[4] = '{0, 0, 0, 0};   // writes to CMD, CNT_SELECT, ERR_FIRST, ERR_SLICE answered OKAY since aresetn

  function automatic int action_index(logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_CMD:        return 0;
      ADDR_CNT_SELECT: return 1;
      ADDR_ERR_FIRST:  return 2;
      ADDR_ERR_SLICE:  return 3;
      default:         return -1;
    endcase
  endfunction

  function automatic void axi_monitor();
    bit in_reset;
    in_reset = rst_axi_1 !== 1'b1 || rst_axi_2 !== 1'b1 || aresetn_seen_1 !== 1'b1;
    if (core_running !== 1'b1) begin
      reset_edges_checked++;
      if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
        fail("AXI handshake at an aclk edge at which the core reset acts");
    end
    if (aresetn_seen_1 !== 1'b1) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      foreach (action_writes[i])
        action_writes[i] = 0;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
      fail("unknown AXI control output or irq");
    if (in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high in the aclk cycle after a reset was sampled");
      if (aresetn_seen_1 !== 1'b1 && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid in the aclk cycle after aresetn was sampled low");
    end else begin
      if (!aw_taken && !s_axi_awready)
        fail("AWREADY low on an idle write side");
      if (!w_taken && !s_axi_wready)
        fail("WREADY low on an idle write side");
      if (!ar_taken && !s_axi_arready)
        fail("ARREADY low on an idle read side");
    end
    if (aw_taken && s_axi_awready)
      fail("AWREADY high before the B handshake");
    if (w_taken && s_axi_wready)
      fail("WREADY high before the B handshake");
    if (ar_taken && s_axi_arready)
      fail("ARREADY high before the R handshake");
    if (s_axi_bvalid && !(aw_taken && w_taken))
      fail("BVALID without an accepted write");
    if (s_axi_rvalid && !ar_taken)
      fail("RVALID without an accepted read");

    if (!in_reset && held_b && !(s_axi_bvalid && s_axi_bresp === held_bresp))
      fail("B response changed before its handshake");
    if (!in_reset && held_r && !(s_axi_rvalid && s_axi_rresp === held_rresp && s_axi_rdata === held_rdata))
      fail("R response changed before its handshake");
    held_b = s_axi_bvalid && !s_axi_bready;
    held_r = s_axi_rvalid && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_rresp = s_axi_rresp;
    held_rdata = s_axi_rdata;

    if (s_axi_bvalid && s_axi_bready) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      if (s_axi_bresp === RESP_OKAY && action_index(aw_word) >= 0)
        action_writes[action_index(aw_word)]++;
    end
    if (s_axi_rvalid && s_axi_rready)
      ar_taken = 1'b0;
    if (s_axi_awvalid && s_axi_awready) begin
      aw_taken = 1'b1;
      aw_word = {s_axi_awaddr[11:2], 2'b00};
    end
    if (s_axi_wvalid && s_axi_wready)
      w_taken = 1'b1;
    if (s_axi_arvalid && s_axi_arready)
      ar_taken = 1'b1;
  endfunction

  always @(negedge clk) begin
    int next_edge;
    bit running;
    count_point_t point;
    next_edge = cycle + 1;
    running = core_running === 1'b1;

    if (checks_on) begin
      // results of this cycle
      for (int n = 0; n < SLICES; n++) begin
        if (res_valid[n] === 1'b1)
          check_result(n);
        else if (res_valid[n] !== 1'b0)
          fail($sformatf("slice %0d: res_valid unknown", n));
        if (flight[n].size() > 0 && flight[n][0].accept_edge + LATENCY <= cycle) begin
          fail($sformatf("slice %0d: no result for the key accepted at edge %0d", n, flight[n][0].accept_edge));
          void'(flight[n].pop_front());
        end
        point.edge_number = next_edge;
        point.hits = hit_count[n];
        point.misses = miss_count[n];
        point.total_hits = total_hits[n];
        point.total_misses = total_misses[n];
        count_history[n].push_back(point);
        while (count_history[n].size() > 96)
          void'(count_history[n].pop_front());
      end

      // slots and reset
      if ($isunknown(key_ready))
        fail("key_ready unknown");
      else if (!running) begin
        if (key_ready != '0)
          fail("key_ready high while the core reset acts");
      end else if (key_ready != '0 && key_ready != '1)
        fail($sformatf("key_ready differs between slices: %b", key_ready));
      else if (key_ready == '0)
        take_slot(next_edge);
      if (running && core_running_before !== 1'b1) begin
        core_release_edge = cycle;
        if (key_ready != '1)
          fail("key_ready low in the first cycle after the core reset");
      end
      if (slot_deadline != 0 && pending_rows.size() > 0 && next_edge > slot_deadline && key_ready != '0) begin
        fail($sformatf("no write slot by edge %0d", slot_deadline));
        slot_deadline = 0;
      end

      // acceptances for the next edge
      for (int n = 0; n < SLICES; n++) begin
        accepted_next[n] = key_valid[n] === 1'b1 && key_ready[n] === 1'b1;
        if (accepted_next[n])
          accept_key(n, next_edge);
        if (window_open && key_valid[n] === 1'b1 && key_ready[n] !== 1'b1)
          stalled_in_window[n]++;
      end

      if (running && rst_core_taken !== 1'b1)
        core_reset(next_edge);

      if (aclk === 1'b0)
        axi_monitor();
    end else begin
      for (int n = 0; n < SLICES; n++)
        accepted_next[n] = 1'b0;
    end

    if (aclk === 1'b0) begin
      aresetn_seen_1 = aresetn;
      rst_axi_2 = rst_axi_1;
      rst_axi_1 = rst_n;
      axi_tick = 1'b1;
    end else
      axi_tick = 1'b0;
  end

  // ASSERTIONS
  logic [SLICES-1:0] handshake;
  assign handshake = key_valid & key_ready;

  for (genvar n = 0; n < SLICES; n++) begin : g_slice_assertions
    result_follows_key: assert property (@(negedge clk) disable iff (!checks_on)
      res_valid[n] |-> $past(handshake[n], 12))
      else fail($sformatf("slice %0d: result with no key accepted 11 edges before", n));

    miss_has_no_nexthop: assert property (@(negedge clk) disable iff (!checks_on)
      res_valid[n] && !res_hit[n] |-> res_nexthop[n] == '0)
      else fail($sformatf("slice %0d: next hop on a miss", n));
  end

  ready_in_all_slices: assert property (@(negedge clk) disable iff (!checks_on)
    key_ready == '0 || key_ready == '1)
    else fail("key_ready differs between slices");

  ready_low_in_reset: assert property (@(negedge clk) disable iff (!checks_on)
    !core_running |-> key_ready == '0)
    else fail("key_ready high while the core reset acts");

  one_cycle_write_slot: assert property (@(negedge clk) disable iff (!checks_on)
    core_running && rst_core_taken && key_ready == '0 |=> key_ready == '1)
    else fail("key_ready low for more than one cycle outside reset");

  no_transfer_in_core_reset: assert property (@(negedge clk) disable iff (!checks_on)
    !aclk && !core_running |-> !(s_axi_awvalid && s_axi_awready) && !(s_axi_wvalid && s_axi_wready) &&
                               !(s_axi_arvalid && s_axi_arready))
    else fail("AXI handshake at an aclk edge at which the core reset acts");

  irq_known: assert property (@(posedge axi_tick) disable iff (!checks_on)
    !$isunknown(irq))
    else fail("irq unknown");

  // AXI HANDSHAKE RECORDS
  int write_accept_edge;
  int write_response_edge;
  bit arm_slot_deadline = 0;
  int read_accept_edge;
  logic [31:0] select_written;    // data of the last CNT_SELECT write

  // REGISTER SHADOWS
  logic [31:0] wdata_shadow[8];
  logic [1:0] irq_enable_shadow = '0;
  logic [31:0] cmd_shadow = '0;

  function automatic bit action_register(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDR_CMD || word == ADDR_CNT_SELECT || word == ADDR_ERR_FIRST || word == ADDR_ERR_SLICE;
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8 * b +: 8] = strobe[b] ? new_value[8 * b +: 8] : old_value[8 * b +: 8];
    return merged;
  endfunction

  // COMMAND STATE
  bit readback_busy = 0;          // STATUS bit 3 as the bench expects it until a read shows it cleared
  bit write_busy = 0;             // STATUS bit 2 likewise
  bit rdata_valid = 0;            // STATUS bit 1 once no readback is under way
  int readbacks_checked = 0;
  int snapshots_checked = 0;
  int clearing_snapshots = 0;
  int model_checked = 0;

  function automatic logic [255:0] staged_data();
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32 * k +: 32] = wdata_shadow[k];
    return data;
  endfunction

  function automatic logic [31:0] command_word(bit op, bit fill, int target, int row, int slice);
    return {13'b0, 3'(slice), 8'(row), 4'(target), 2'b00, fill, op};
  endfunction

  // Readback of one row of one slice, compared with the reference
  logic [255:0] readback_expected;
  bit readback_known;
  int readback_slice;
  int readback_target;
  int readback_row;

  // CASE FILE RECORDS
  logic [271:0] write_records[4096];
  logic [143:0] lookup_records[4096];

  function automatic bit keys_drained();
    for (int n = 0; n < SLICES; n++)
      if (key_queue[n].size() > 0 || key_valid[n] === 1'b1 || flight[n].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // FIGURES
  function automatic int lost_slots();
    int total;
    total = 0;
    for (int n = 0; n < SLICES; n++)
      if (stalled_in_window[n] > window_writes)
        total += stalled_in_window[n] - window_writes;
    return total;
  endfunction

  // Saved SRAM rows, to put a target back after a test has changed it
  logic [255:0] saved_rows[8][256];
  logic [18:0] saved_root;

  // BENCH PROCEDURES
  class lpm_bench;

    // AXI MASTER
    // Each transfer starts and ends at an aclk drive point.
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response, input int aw_delay = 0, input int w_delay = 0,
                             input int b_delay = 0);
      bit aw_done;
      bit w_done;
      bit aw_now;
      bit w_now;
      int waited;
      aw_done = 1'b0;
      w_done = 1'b0;
      waited = 0;
      while (!aw_done || !w_done) begin
        if (!aw_done && waited >= aw_delay) begin
          axi_next.awvalid = 1'b1;
          axi_next.awaddr = address;
        end
        if (!w_done && waited >= w_delay) begin
          axi_next.wvalid = 1'b1;
          axi_next.wdata = data;
          axi_next.wstrb = strobe;
        end
        axi_sample();
        aw_now = s_axi_awvalid && s_axi_awready;
        w_now = s_axi_wvalid && s_axi_wready;
        aw_done |= aw_now;
        w_done |= w_now;
        if (aw_done && w_done) begin
          write_accept_edge = cycle + 1;
          if (arm_slot_deadline && slot_deadline == 0 && pending_rows.size() > 0)
            slot_deadline = write_accept_edge + 16;
          arm_slot_deadline = 1'b0;
        end
        axi_drive();
        if (aw_now) begin
          axi_next.awvalid = 1'b0;
          axi_next.awaddr = 12'($urandom);
        end
        if (w_now) begin
          axi_next.wvalid = 1'b0;
          axi_next.wdata = $urandom;
          axi_next.wstrb = 4'($urandom);
        end
        waited++;
        if (waited > POLL_LIMIT) begin
          fail($sformatf("write to 0x%03h never accepted", address));
          return;
        end
      end

      waited = 0;
      write_response_edge = -1;
      forever begin
        axi_next.bready = waited >= b_delay;
        axi_sample();
        if (s_axi_bvalid && write_response_edge < 0)
          write_response_edge = cycle - 1;
        if (s_axi_bvalid && s_axi_bready) begin
          response = s_axi_bresp;
          axi_drive();
          axi_next.bready = 1'b0;
          return;
        end
        axi_drive();
        waited++;
        if (waited > POLL_LIMIT) begin
          fail($sformatf("no B response for 0x%03h", address));
          response = 2'bxx;
          return;
        end
      end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                            input int r_delay = 0);
      int waited;
      waited = 0;
      axi_next.arvalid = 1'b1;
      axi_next.araddr = address;
      forever begin
        axi_sample();
        if (s_axi_arready) begin
          read_accept_edge = cycle + 1;
          axi_drive();
          axi_next.arvalid = 1'b0;
          axi_next.araddr = 12'($urandom);
          break;
        end
        axi_drive();
        waited++;
        if (waited > POLL_LIMIT) begin
          fail($sformatf("read of 0x%03h never accepted", address));
          return;
        end
      end

      waited = 0;
      forever begin
        axi_next.rready = waited >= r_delay;
        axi_sample();
        if (waited == 0 && !s_axi_rvalid)
          fail($sformatf("RVALID not high in the aclk cycle after the read of 0x%03h", address));
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          response = s_axi_rresp;
          axi_drive();
          axi_next.rready = 1'b0;
          return;
        end
        axi_drive();
        waited++;
        if (waited > POLL_LIMIT) begin
          fail($sformatf("no R response for 0x%03h", address));
          return;
        end
      end
    endtask

    // REGISTER ACCESS
    task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY,
                             input int b_delay = 0);
      logic [1:0] response;
      logic [11:0] word;
      axi_write(address, data, strobe, response, 0, 0, b_delay);
      if (response !== expected)
        fail($sformatf("write of 0x%08h to 0x%03h: response %b, expected %b", data, address, response, expected));
      if (action_register(address)) begin
        if (write_response_edge - write_accept_edge > 16)
          fail($sformatf("B response of 0x%03h %0d cycles after acceptance", address,
                         write_response_edge - write_accept_edge));
      end else if (write_response_edge != write_accept_edge)
        fail($sformatf("B response of 0x%03h not in the aclk cycle after acceptance", address));
      word = {address[11:2], 2'b00};
      if (word == ADDR_CNT_SELECT)
        select_written = data;
      if (response === RESP_OKAY) begin
        if (word >= ADDR_WDATA && word < ADDR_WDATA + 32)
          wdata_shadow[(word - ADDR_WDATA) / 4] = strobe_merge(wdata_shadow[(word - ADDR_WDATA) / 4], data, strobe);
        if (word == ADDR_IRQ_ENABLE && strobe[0])
          irq_enable_shadow = data[1:0];
      end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] expected = RESP_OKAY, input int r_delay = 0);
      logic [1:0] response;
      axi_read(address, data, response, r_delay);
      if (response !== expected)
        fail($sformatf("read of 0x%03h: response %b, expected %b", address, response, expected));
      if ($isunknown(data))
        fail($sformatf("read of 0x%03h: unknown data %h", address, data));
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input string what = "");
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h", address, what, data, expected));
    endtask

    // TABLE OPERATIONS
    task automatic read_status(output logic [31:0] status);
      int resets_before;
      resets_before = core_resets;
      reg_read(ADDR_STATUS, status);
      // A read sampled before a core reset that the bench has already applied is judged only for completion.
      // Sampled at A0 or earlier, it shows a write complete before the reset acts, so the rows whose slots
      // came before it are certain again.
      if (core_resets != resets_before && read_accept_edge <= core_reset_edge) begin
        if (status[2] === 1'b0 && read_accept_edge <= core_reset_edge - 2)
          for (int i = uncertain_rows.size() - 1; i >= 0; i--)
            if (uncertain_rows[i].slot_edge < read_accept_edge && uncertain_rows[i].slot_edge >= core_reset_edge - 12) begin
              reference.write(uncertain_rows[i].target, uncertain_rows[i].row, uncertain_rows[i].new_content);
              uncertain_rows.delete(i);
            end
        return;
      end
      if (status[31:4] !== '0 || status[0] !== (status[2] | status[3]))
        fail($sformatf("STATUS 0x%08h: busy is not bit 2 or bit 3, or bits above 3 are set", status));
      // STATUS is sampled at the AR edge, so a slot at that edge or later was still to come, even if it has
      // passed by the time the data returns.
      if (status[2] === 1'b0 && (pending_rows.size() > 0 || (write_busy && last_slot_edge >= read_accept_edge)))
        fail($sformatf("STATUS bit 2 reads 0 at edge %0d with row writes still to come (%s)", read_accept_edge,
                       pending_rows.size() > 0 ? $sformatf("%0d rows pending", pending_rows.size()) :
                       $sformatf("last slot at edge %0d", last_slot_edge)));
      if (status[2] === 1'b1 && !write_busy)
        fail("STATUS bit 2 reads 1 with no write or fill started");
      if (status[3] === 1'b1 && !readback_busy)
        fail("STATUS bit 3 reads 1 with no readback started");
      if (status[2] === 1'b1 && pending_rows.size() == 0 && slot_deadline == 0 &&
          read_accept_edge > last_slot_edge + 32 + 2)
        fail($sformatf("STATUS bit 2 still 1 at edge %0d, last slot at edge %0d", read_accept_edge, last_slot_edge));
      // A completed write has reached its target, so a later core reset can no longer undo its rows.
      if (status[2] === 1'b0 && pending_rows.size() == 0 && last_slot_edge < read_accept_edge) begin
        write_busy = 1'b0;
        recent_slots.delete();
      end
      if (status[3] === 1'b0 && readback_busy) begin
        rdata_valid = 1'b1;
        readback_busy = 1'b0;
      end
      if (status[1] !== (rdata_valid && !readback_busy))
        fail($sformatf("STATUS 0x%08h, readback data valid expected %0d", status, rdata_valid && !readback_busy));
    endtask

    task automatic wait_idle();
      logic [31:0] status;
      for (int i = 0; i < POLL_LIMIT; i++) begin
        read_status(status);
        if (status[0] === 1'b0)
          return;
      end
      fail("update engine never idle");
    endtask

    // A write or fill may start while a readback waits, so only bit 2 is waited for.
    task automatic wait_write_idle();
      logic [31:0] status;
      for (int i = 0; i < POLL_LIMIT; i++) begin
        read_status(status);
        if (status[2] === 1'b0)
          return;
      end
      fail("write or fill never completed");
    endtask

    task automatic stage_data(int target, logic [255:0] data);
      for (int k = 0; k < target_words(target); k++)
        if (wdata_shadow[k] !== data[32 * k +: 32])
          reg_write(12'(ADDR_WDATA + 4 * k), data[32 * k +: 32]);
    endtask

    // Queues the rows of a command before its CMD write goes out
    task automatic start_command(logic [31:0] command, bit in_case = 0, bit all_strobes = 0);
      row_write_t write;
      int target;
      bit op;
      bit fill;
      op = command[0];
      fill = command[1];
      target = int'(command[7:4]);
      if (!op) begin
        write.target = target;
        write.data = staged_data() & target_mask(target);
        write.in_case = in_case;
        if (fill && target != TARGET_ROOT) begin
          for (int r = 0; r < 256; r++) begin
            write.row = r;
            write.last_of_command = r == 255;
            pending_rows.push_back(write);
          end
        end else begin
          write.row = int'(command[15:8]);
          write.last_of_command = 1'b1;
          pending_rows.push_back(write);
        end
      end
      if (op) begin
        readback_busy = 1'b1;
        rdata_valid = 1'b0;
      end else
        write_busy = 1'b1;
      arm_slot_deadline = !op;
      reg_write(ADDR_CMD, command, all_strobes ? 4'hF : 4'($urandom));
      cmd_shadow = command & 32'h0007_FFF3;
    endtask

    task automatic table_write(int target, int row, logic [255:0] data, bit in_case = 0);
      stage_data(target, data);
      wait_write_idle();
      start_command(command_word(0, 0, target, target == TARGET_ROOT ? $urandom_range(255) : row,
                                 $urandom_range(SLICES - 1)), in_case);
    endtask

    task automatic table_fill(int target, logic [255:0] data, bit in_case = 0);
      stage_data(target, data);
      wait_write_idle();
      start_command(command_word(0, 1, target, $urandom_range(255), $urandom_range(SLICES - 1)), in_case);
    endtask

    task automatic resolve_uncertain(int target, int row, logic [255:0] value);
      for (int i = uncertain_rows.size() - 1; i >= 0; i--)
        if (uncertain_rows[i].target == target && uncertain_rows[i].row == row) begin
          if (uncertain_rows[i].old_known && value !== uncertain_rows[i].old_content &&
              value !== uncertain_rows[i].new_content)
            fail($sformatf("target %0d row %0d reads %h, neither before nor after the dropped write", target, row,
                           value));
          reference.write(target, row, value);
          uncertain_rows.delete(i);
        end
    endtask

    task automatic readback_start(int slice, int target, int row);
      wait_idle();
      readback_expected = reference.read(target, row);
      readback_known = reference.is_known(target, row);
      readback_slice = slice;
      readback_target = target;
      readback_row = row;
      start_command(command_word(1, 0, target, row, slice));
    endtask

    // With gap_slice set, the readback's slot is the gap last given to that slice, and STATUS bit 3 must
    // clear within 48 cycles of it.
    task automatic readback_finish(output logic [255:0] value, input int gap_slice = -1);
      logic [31:0] status;
      logic [31:0] word;
      int start_edge;
      start_edge = cycle;
      for (int i = 0; i < POLL_LIMIT; i++) begin
        read_status(status);
        if (status[3] === 1'b0)
          break;
        if (gap_slice >= 0 && gap_edge[gap_slice] >= start_edge && read_accept_edge > gap_edge[gap_slice] + 48)
          fail($sformatf("readback still under way at edge %0d, its gap was at edge %0d", read_accept_edge,
                         gap_edge[gap_slice]));
      end
      if (status[3] !== 1'b0 || status[1] !== 1'b1)
        fail($sformatf("readback of target %0d row %0d ends with STATUS 0x%08h", readback_target, readback_row,
                       status));
      for (int k = 0; k < 8; k++) begin
        reg_read(12'(ADDR_RDATA + 4 * k), word);
        value[32 * k +: 32] = word;
      end
      if ((value & ~target_mask(readback_target)) != '0)
        fail($sformatf("readback of target %0d row %0d: bits above the target's width are set: %h", readback_target,
                       readback_row, value));
      readbacks_checked++;
      if (!readback_known)
        resolve_uncertain(readback_target, readback_row, value);
      else if (value !== readback_expected)
        fail($sformatf("readback of slice %0d target %0d row %0d gave %h, expected %h", readback_slice,
                       readback_target, readback_row, value, readback_expected));
    endtask

    task automatic table_readback(int slice, int target, int row);
      logic [255:0] value;
      readback_start(slice, target, row);
      readback_finish(value);
    endtask

    // Readback of a random row that the reference knows
    task automatic random_readback();
      int target;
      int row;
      target = $urandom_range(TARGET_ROOT);
      row = $urandom_range(255);
      for (int i = 0; i < 8 && target != TARGET_ROOT && !reference.is_known(target, row); i++)
        row = $urandom_range(255);
      table_readback($urandom_range(SLICES - 1), target, row);
    endtask

    // CASE FILES
    task automatic read_case_lookups(string name, int phase = PHASE_BEFORE);
      string path;
      path = {"tests/cases/", name, ".lookups.hex"};
      foreach (lookup_records[i])
        lookup_records[i] = '0;
      $readmemh(path, lookup_records);
      case_prefix.delete();
      case_before.delete();
      case_after.delete();
      for (int i = 0; i < 4096; i++) begin
        if (lookup_records[i][143:140] == 4'd0)
          break;
        if (lookup_records[i][143:140] != 4'd1 || $isunknown(lookup_records[i]))
          fail($sformatf("%s record %0d is not a lookup", path, i));
        case_prefix.push_back(lookup_records[i][135:72]);
        case_before.push_back(case_result(lookup_records[i][71:36]));
        case_after.push_back(case_result(lookup_records[i][35:0]));
      end
      if (case_prefix.size() == 0)
        fail($sformatf("%s holds no lookups", path));
      case_name = name;
      case_phase = phase;
    endtask

    // Writes of a case in file order
    task automatic run_case_writes(string name, int extras_every = 0);
      string path;
      int records;
      int slots;
      path = {"tests/cases/", name, ".writes.hex"};
      foreach (write_records[i])
        write_records[i] = '0;
      $readmemh(path, write_records);
      records = 0;
      slots = 0;
      for (int i = 0; i < 4096; i++) begin
        if (write_records[i][271:268] == 4'd0)
          break;
        records++;
        if (write_records[i][271:268] == 4'd2 && write_records[i][267:264] != 4'(TARGET_ROOT))
          slots += 256;
        else
          slots += 1;
      end
      if (records == 0)
        fail($sformatf("%s holds no writes", path));
      case_slot_total = slots;
      case_slots_seen = 0;
      case_phase = PHASE_WRITING;
      for (int i = 0; i < records; i++) begin
        int op;
        int target;
        op = int'(write_records[i][271:268]);
        target = int'(write_records[i][267:264]);
        if ($isunknown(write_records[i]) || target > TARGET_ROOT || (op != 1 && op != 2))
          fail($sformatf("%s record %0d is not a write", path, i));
        else if (op == 2)
          table_fill(target, write_records[i][255:0], 1'b1);
        else
          table_write(target, int'(write_records[i][263:256]), write_records[i][255:0], 1'b1);
        if (extras_every > 0 && i % extras_every == extras_every - 1) begin
          random_readback();
          check_counters($urandom_range(SLICES - 1));
        end
      end
      wait_idle();
      case_phase = PHASE_AFTER;
      if (case_slots_seen != case_slot_total)
        fail($sformatf("case %s: %0d slots seen of %0d", name, case_slots_seen, case_slot_total));
      note($sformatf("case %s: %0d writes, %0d slots", name, records, slots));
    endtask

    task automatic load_case(string name);
      read_case_lookups(name);
      run_case_writes(name);
    endtask

    // Offers every key of the active case once, spread over the slices
    task automatic lookup_case_keys(int copies = 1);
      key_request_t request;
      for (int i = 0; i < case_prefix.size(); i++)
        for (int c = 0; c < copies; c++) begin
          request.prefix = case_prefix[i];
          request.case_index = i;
          key_queue[(i + c) % SLICES].push_back(request);
        end
    endtask

    // TRAFFIC
    task automatic set_traffic(int percent, bit random_on);
      for (int n = 0; n < SLICES; n++) begin
        offer_percent[n] = percent;
        random_keys[n] = random_on;
      end
    endtask

    // Stops new keys and waits for the results in flight
    task automatic drain();
      for (int n = 0; n < SLICES; n++) begin
        random_keys[n] = 1'b0;
        if (offer_percent[n] == 0)
          offer_percent[n] = 100;
      end
      for (int i = 0; i < 100000 && !keys_drained(); i++)
        core_drive();
      if (!keys_drained())
        fail("keys never drained");
      core_cycles(4);
    endtask

    // CHECKS OF THE TOP'S RECORDS
    task automatic check_error_log();
      logic [31:0] expected_first;
      if (cycle < last_error_cycle + 12)
        core_cycles(last_error_cycle + 12 - cycle);
      expected_first = err_first_valid ? {1'b1, 12'b0, 3'(err_first_slice), 4'b0, 4'(err_first_target),
                                          8'(err_first_row)} : 32'b0;
      reg_check(ADDR_ERR_FIRST, expected_first, (err_first_valid || !err_first_stale) ? '1 : 32'h8000_0000,
                "ERR_FIRST");
      reg_check(ADDR_ERR_COUNT, 32'(err_count), '1, "ERR_COUNT");
      reg_check(ADDR_ERR_SLICE, 32'(err_slice_bits), '1, "ERR_SLICE");
    endtask

    task automatic clear_error_log();
      check_error_log();
      reg_write(ADDR_ERR_FIRST, $urandom);
      reg_write(ADDR_ERR_SLICE, 32'hFF, 4'b0001);
      err_first_stale = 1'b1;
      err_first_valid = 1'b0;
      err_count = 0;
      err_slice_bits = '0;
      check_error_log();
    endtask

    // Snapshot of one slice's counters, checked against the counts at some edge of the write
    task automatic check_counters(int slice);
      int snapshot_edge;
      reg_write(ADDR_CNT_SELECT, ($urandom & 32'hFFFF_FFF8) | 32'(slice), 4'($urandom));
      check_snapshot(slice, select_written[8], write_accept_edge, write_response_edge + 1, snapshot_edge);
    endtask

    task automatic read_snapshot(output logic [47:0] hits, output logic [47:0] misses);
      logic [31:0] hit_low;
      logic [31:0] hit_high;
      logic [31:0] miss_low;
      logic [31:0] miss_high;
      reg_read(ADDR_CNT_HIT_LO, hit_low);
      reg_read(ADDR_CNT_HIT_HI, hit_high);
      reg_read(ADDR_CNT_MISS_LO, miss_low);
      reg_read(ADDR_CNT_MISS_HI, miss_high);
      if (hit_high[31:16] != 0 || miss_high[31:16] != 0)
        fail("counter high words have bits above 15");
      hits = {hit_high[15:0], hit_low};
      misses = {miss_high[15:0], miss_low};
    endtask

    task automatic check_snapshot(input int slice, input bit clear, input int first_edge, input int last_edge,
                                  output int snapshot_edge);
      logic [47:0] hits;
      logic [47:0] misses;
      read_snapshot(hits, misses);
      snapshot_edge = judge_snapshot(slice, clear, hits, misses, first_edge, last_edge);
    endtask

    // The first edge in the window whose counts the snapshot holds, -1 for none. Since release 1.1 a write
    // with bit 8 set also restarts the slice's counters at that edge, so the bench's counts and history from
    // that edge on lose the snapshot's value. Edges with equal counts restart alike.
    function automatic int judge_snapshot(int slice, bit clear, logic [47:0] hits, logic [47:0] misses,
                                          int first_edge, int last_edge);
      int snapshot_edge;
      bit sum_found;
      snapshot_edge = -1;
      sum_found = 1'b0;
      foreach (count_history[slice][i]) begin
        count_point_t point;
        point = count_history[slice][i];
        if (point.edge_number < first_edge || point.edge_number > last_edge)
          continue;
        if (snapshot_edge < 0 && point.hits == hits && point.misses == misses)
          snapshot_edge = point.edge_number;
        if (cleared_hits[slice] + hits == point.total_hits && cleared_misses[slice] + misses == point.total_misses)
          sum_found = 1'b1;
      end
      snapshots_checked++;
      if (snapshot_edge < 0)
        fail($sformatf("slice %0d snapshot %0d hits %0d misses between edges %0d and %0d; now %0d hits %0d misses",
                       slice, hits, misses, first_edge, last_edge - 1, hit_count[slice], miss_count[slice]));
      if (!sum_found)
        fail($sformatf("slice %0d: clearing snapshots %0d hits %0d misses and this one %0d hits %0d misses %s",
                       slice, cleared_hits[slice], cleared_misses[slice], hits, misses,
                       $sformatf("differ from the results at the ports at every edge from %0d to %0d", first_edge,
                                 last_edge)));
      if (clear && snapshot_edge >= 0)
        restart_counts(slice, snapshot_edge, hits, misses);
      return snapshot_edge;
    endfunction

    function automatic void restart_counts(int slice, int snapshot_edge, logic [47:0] hits, logic [47:0] misses);
      cleared_hits[slice] = cleared_hits[slice] + hits;
      cleared_misses[slice] = cleared_misses[slice] + misses;
      hit_count[slice] = hit_count[slice] - hits;
      miss_count[slice] = miss_count[slice] - misses;
      for (int i = count_history[slice].size() - 1; i >= 0; i--)
        if (count_history[slice][i].edge_number < snapshot_edge)
          count_history[slice].delete(i);
        else begin
          count_history[slice][i].hits = count_history[slice][i].hits - hits;
          count_history[slice][i].misses = count_history[slice][i].misses - misses;
        end
      clearing_snapshots++;
    endfunction

    task automatic check_all_counters();
      for (int n = 0; n < SLICES; n++)
        check_counters(n);
    endtask

    // irq follows IRQ_STATUS and IRQ_ENABLE when no event is on its way
    task automatic check_irq(logic [1:0] expected_status);
      logic [31:0] status;
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[1:0] !== expected_status)
        fail($sformatf("IRQ_STATUS 0x%0h, expected 0x%0h", status, expected_status));
      axi_drive();
      axi_drive();
      if (irq !== |(status[1:0] & irq_enable_shadow))
        fail($sformatf("irq %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", irq, status, irq_enable_shadow));
    endtask

    // START AND LOADING
    task automatic power_up();
      logic [31:0] config_value;
      rst_n_next = 1'b0;
      aresetn_next = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      axi_next.awvalid = 1'b0;
      axi_next.awaddr = '0;
      axi_next.wvalid = 1'b0;
      axi_next.wdata = '0;
      axi_next.wstrb = '0;
      axi_next.bready = 1'b0;
      axi_next.arvalid = 1'b0;
      axi_next.araddr = '0;
      axi_next.rready = 1'b0;
      for (int k = 0; k < 8; k++)
        wdata_shadow[k] = '0;
      core_cycles(6);
      axi_drive();
      checks_on = 1'b1;
      axi_drive();
      rst_n_next = 1'b1;
      aresetn_next = 1'b1;
      axi_drive();
      reg_check(ADDR_ID, ID_VALUE, '1, "ID");
      reg_read(ADDR_CONFIG, config_value);
      if (config_value !== CONFIG_VALUE)
        fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", config_value, CONFIG_VALUE));
      reference.ways = int'(config_value[2:0]);
    endtask

    task automatic load_base();
      read_case_lookups("base");
      lookup_case_keys();
      set_traffic(100, 0);
      drain();
      run_case_writes("base");
      lookup_case_keys(SLICES);
      drain();
      check_error_log();
    endtask

    // Reference checked against the examples of the specification
    task automatic reference_self_test();
      lpm_reference example;
      result_t result;
      example = new();
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 256; r++)
          example.write(t, r, '0);
      example.write(TARGET_S1A, 8'h94, {64'h0, 64'hC05079FF10008680});
      example.write(TARGET_BM, 8'h3C, {128'h1_0000_0000_0000_0060, 128'h1_0001_0001});
      example.write(TARGET_RES, 0, {64'h0, 32'h0020_0247, 32'h0});
      example.write(TARGET_ROOT, 0, 256'h4_0000);
      if (hash_a(24'h20010D) != 8'h2C || hash_b(24'h20010D) != 8'h03 || hash_b(24'h40585) != 8'h23 ||
          hash_b(24'h805) != 8'h2A || hash_b(24'h20) != 8'h40)
        fail("hash functions disagree with the examples");
      result = example.lookup(64'h2001_0db8_85a3_0000);
      if (result.hit !== 1'b1 || result.nexthop !== 20'h00123 || result.error)
        fail($sformatf("reference gives %s for the trie example", result_text(result)));
      example.write(TARGET_S1A, 8'h94, {64'h0, 64'h8058009190008681});
      result = example.lookup(64'h2001_0db8_0000_0001);
      if (result.hit !== 1'b1 || result.nexthop !== 20'h00123 || result.error)
        fail($sformatf("reference gives %s for the way example", result_text(result)));
      example.write(TARGET_S1A, 8'h94, {64'h0, 64'h8058009190008680});
      result = example.lookup(64'h2001_0db8_0000_0001);
      if (result.hit !== 1'b0 || !result.error || result.error_target != TARGET_S1A || result.error_row != 8'h94)
        fail($sformatf("reference gives %s for a parity error", result_text(result)));
    endtask

    // TESTS
    task automatic open_window();
      for (int n = 0; n < SLICES; n++)
        stalled_in_window[n] = 0;
      window_writes = 0;
      window_open = 1'b1;
    endtask

    // With keys in every cycle each slice loses exactly the write slots
    task automatic check_exact_credit(string what);
      for (int n = 0; n < SLICES; n++)
        if (stalled_in_window[n] != window_writes)
          fail($sformatf("%s: slice %0d refused %0d keys for %0d row writes", what, n, stalled_in_window[n],
                         window_writes));
    endtask

    task automatic save_tables();
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 256; r++)
          saved_rows[t][r] = reference.read(t, r);
      saved_root = reference.root;
    endtask

    task automatic restore_target(int target);
      for (int r = 0; r < 256; r++)
        if (reference.read(target, r) !== saved_rows[target][r])
          table_write(target, r, saved_rows[target][r]);
    endtask

    task automatic test_workload();
      load_base();
      save_tables();
      reg_write(ADDR_IRQ_ENABLE, 32'h3);

      // update case under a port's load
      read_case_lookups("update");
      set_traffic(55, 1);
      open_window();
      core_cycles(300);
      run_case_writes("update", 6);
      for (int i = 0; i < 4; i++) begin
        core_cycles(200);
        random_readback();
      end
      lookup_case_keys();
      core_cycles(300);
      for (int n = 0; n < SLICES; n++) begin
        random_keys[n] = 1'b0;
        offer_percent[n] = 55;
      end
      for (int i = 0; i < 100000 && !keys_drained(); i++)
        core_drive();
      window_open = 1'b0;
      drain();

      check_all_counters();
      check_error_log();
      if (err_count != 0)
        fail("parity errors in the workload");
      check_irq(2'b10);
      reg_write(ADDR_IRQ_STATUS, 32'h2, 4'h1);
      check_irq(2'b00);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE lost_slots %0d", lost_slots());
      note($sformatf("workload: %0d row writes in the window, refused keys per slice %0d %0d %0d %0d %0d %0d %0d %0d",
                     window_writes, stalled_in_window[0], stalled_in_window[1], stalled_in_window[2],
                     stalled_in_window[3], stalled_in_window[4], stalled_in_window[5], stalled_in_window[6],
                     stalled_in_window[7]));
      if (max_latency != LATENCY)
        fail($sformatf("latency %0d cycles", max_latency));
      if (lost_slots() != 0)
        fail($sformatf("%0d lost slots", lost_slots()));
    endtask

    task automatic test_update_load();
      logic [31:0] status;
      logic [255:0] value;
      int slice;
      load_base();
      save_tables();

      // row writes with keys in every cycle
      read_case_lookups("update");
      pool_percent = 70;
      set_traffic(100, 1);
      open_window();
      core_cycles(50);
      run_case_writes("update");
      core_cycles(50);
      check_exact_credit("update writes");
      save_tables();

      // fill of RES under full load, then the rows put back
      case_checked = 1'b0;
      open_window();
      table_fill(TARGET_RES, '0);
      restore_target(TARGET_RES);
      wait_idle();
      core_cycles(50);
      check_exact_credit("fill");
      if (window_writes < 256)
        fail("fill took fewer than 256 slots");
      case_checked = 1'b1;

      // readback waits while keys come in every cycle
      open_window();
      slice = $urandom_range(SLICES - 1);
      readback_start(slice, TARGET_S2A, $urandom_range(255));
      for (int i = 0; i < 40; i++) begin
        read_status(status);
        if (status[3:0] !== 4'b1001)
          fail($sformatf("STATUS 0x%08h while a readback waits for a gap", status));
      end
      check_exact_credit("waiting readback");
      gap_request[slice] = 1'b1;
      readback_finish(value, slice);
      check_exact_credit("readback in one gap");

      // readbacks in the gaps of a port's load
      set_traffic(55, 1);
      open_window();
      for (int target = TARGET_S1A; target <= TARGET_ROOT; target++)
        table_readback($urandom_range(SLICES - 1), target, $urandom_range(255));
      for (int i = 0; i < 8; i++)
        random_readback();
      window_open = 1'b0;
      note($sformatf("update_load: lost slots %0d with readbacks in gaps", lost_slots()));
      if (lost_slots() != 0)
        fail($sformatf("%0d slots lost to readbacks", lost_slots()));
      drain();
      lookup_case_keys();
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // A root trie of the bench's own with a dense bitmap, looked up at every infix value in every slice.
    // The stages of the root_swap tables are empty, so every key ends in the root trie.
    task automatic sweep_root_trie();
      logic [255:0] bitmap;
      logic [31:0] slot;
      logic [127:0] word;
      key_request_t request;
      for (int w = 64; w < 128; w++) begin
        for (int k = 0; k < 4; k++) begin
          slot = {10'b0, 1'b1, 20'(4 * w + k) ^ 20'h5A000, 1'b0};
          slot[0] = ^slot;
          word[32 * k +: 32] = slot;
        end
        table_write(TARGET_RES, w, 256'(word));
      end
      for (int pattern = 0; pattern < 4; pattern++) begin
        case (pattern)
          0: bitmap = '1;
          1: bitmap = {8{32'h5555_5555}};
          2: bitmap = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          default: bitmap = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} &
                            {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        endcase
        bitmap[0] = 1'b0;
        bitmap[0] = ^bitmap;
        table_write(TARGET_BM, 200, bitmap);
        table_write(TARGET_ROOT, 0, 256'({1'b1, 8'd200, 10'd256}));
        wait_idle();
        for (int v = 0; v < 256; v++) begin
          request.prefix = {8'(v), $urandom, 24'($urandom)};
          request.case_index = -1;
          key_queue[v % SLICES].push_back(request);
          key_queue[(v + 3) % SLICES].push_back(request);
        end
        drain();
      end
    endtask

    // A kind 0 entry in every way of every stage, with complementary next hops and with hit 0. The stages
    // of the root_swap tables are empty, so the earlier stages miss and the entry is the last hit.
    task automatic way_fields();
      logic [63:0] prefix;
      logic [23:0] tag;
      logic [63:0] entry;
      logic [255:0] original;
      logic [255:0] data;
      logic [19:0] nexthop;
      result_t expected;
      int target;
      int row;
      bit hit;
      for (int stage = 1; stage <= 3; stage++)
        for (int w = 0; w < 4; w++) begin
          prefix = {$urandom, $urandom};
          case (stage)
            1: tag = prefix[63:40];
            2: tag = {16'b0, prefix[63:56]};
            default: tag = '0;
          endcase
          void'(reference.lookup(prefix));
          target = 2 * stage - 2 + (w / 2);
          row = reference.read_row[target];
          original = reference.read(target, row);
          nexthop = 20'($urandom);
          for (int pattern = 0; pattern < 3; pattern++) begin
            hit = pattern < 2;
            entry = {1'b1, 1'b0, 10'($urandom_range(1, 1023)), hit, pattern == 1 ? ~nexthop : nexthop, tag, 7'b0};
            entry[0] = ^entry;
            data = original;
            data[64 * (w % 2) +: 64] = entry;
            table_write(target, row, data);
            wait_idle();
            expected = reference.lookup(prefix);
            if (expected.error || expected.hit != hit || expected.nexthop != (hit ? entry[50:31] : 20'd0))
              fail($sformatf("bench expected the S%0d way %0d entry %016h, reference gives %s", stage, w, entry,
                             result_text(expected)));
            offer_together(prefix, -1, 8'hFF);
            drain();
          end
          table_write(target, row, original);
          wait_idle();
        end
    endtask

    task automatic test_root_swap();
      logic [18:0] old_root;
      logic [18:0] new_root;
      load_case("root_swap_base");
      lookup_case_keys(2);
      set_traffic(100, 0);
      drain();
      old_root = reference.root;

      // new root trie switched in under traffic
      read_case_lookups("root_swap");
      pool_percent = 90;
      set_traffic(100, 1);
      core_cycles(100);
      run_case_writes("root_swap");
      core_cycles(100);
      new_root = reference.root;
      if (new_root == old_root)
        fail("root_swap leaves root unchanged");

      // back and forth, every result the old or the new one
      case_phase = PHASE_WRITING;
      case_slot_total = 1 << 30;
      set_traffic(70, 1);
      for (int i = 0; i < 12; i++) begin
        table_write(TARGET_ROOT, 0, 256'(i % 2 == 0 ? old_root : new_root), 1'b1);
        core_cycles($urandom_range(5, 60));
      end
      table_write(TARGET_ROOT, 0, 256'(new_root), 1'b1);
      wait_idle();
      case_phase = PHASE_AFTER;
      drain();
      lookup_case_keys(2);
      set_traffic(100, 0);
      drain();

      // popcount at every infix value
      case_checked = 1'b0;
      sweep_root_trie();
      way_fields();
      check_all_counters();
      check_error_log();
    endtask

    task automatic test_stage_load();
      int valid_ways;
      load_case("load80");
      set_traffic(100, 0);
      for (int stage = 1; stage <= 3; stage++) begin
        valid_ways = 0;
        for (int r = 0; r < 256; r++)
          for (int half = 0; half < 2; half++) begin
            logic [255:0] row;
            row = reference.read(2 * stage - 2 + half, r);
            valid_ways += int'(row[63] === 1'b1) + int'(row[127] === 1'b1);
          end
        note($sformatf("stage S%0d holds %0d of 1024 entries (%0d%%)", stage, valid_ways, valid_ways * 100 / 1024));
        if (valid_ways * 100 < 80 * 1024)
          fail($sformatf("stage S%0d below 80%% load", stage));
      end
      lookup_case_keys(SLICES);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // Offers one key to several slices in the same cycle
    task automatic offer_together(logic [63:0] prefix, int case_index, logic [7:0] slices);
      key_request_t request;
      request.prefix = prefix;
      request.case_index = case_index;
      for (int n = 0; n < SLICES; n++)
        if (slices[n])
          key_queue[n].push_back(request);
    endtask

    // Flips every bit of each row that one key reads, one at a time, and looks the key up in every slice
    task automatic flip_every_bit();
      int index;
      int rows_read[8];
      logic [255:0] original;
      result_t result;
      index = -1;
      for (int i = 0; i < case_prefix.size() && index < 0; i++) begin
        result = reference.lookup(case_prefix[i]);
        if (reference.read_row[TARGET_RES] >= 0 && result.hit)
          index = i;
      end
      if (index < 0) begin
        fail("no key of the case reads a trie");
        return;
      end
      void'(reference.lookup(case_prefix[index]));
      rows_read = reference.read_row;
      for (int t = TARGET_S1A; t <= TARGET_RES; t++) begin
        original = reference.read(t, rows_read[t]);
        for (int b = 0; b < (t == TARGET_BM ? 256 : 128); b++) begin
          table_write(t, rows_read[t], original ^ (256'd1 << b));
          offer_together(case_prefix[index], -1, 8'hFF);
        end
        table_write(t, rows_read[t], original);
      end
      offer_together(case_prefix[index], index, 8'hFF);
      drain();
    endtask

    // A random key whose lookup reads the given row of a hash target
    function automatic logic [63:0] prefix_reading(int target, int row);
      logic [63:0] prefix;
      for (int i = 0; i < 20000; i++) begin
        prefix = {$urandom, $urandom};
        void'(reference.lookup(prefix));
        if (reference.read_row[target] == row && !reference.unknown_read)
          return prefix;
      end
      fail($sformatf("bench found no key that reads target %0d row %0d", target, row));
      return prefix;
    endfunction

    // The reported row must be exact in every bit. Each hash target gets an error in a row and in its
    // complement, and each slice reports them alone, so that every bit is seen as 0 and as 1.
    task automatic report_rows();
      logic [63:0] prefix;
      logic [255:0] original;
      result_t expected;
      int row;
      for (int t = TARGET_S1A; t <= TARGET_S3B; t++) begin
        row = $urandom_range(255);
        for (int pass = 0; pass < 2; pass++) begin
          row = pass == 0 ? row : row ^ 255;
          prefix = prefix_reading(t, row);
          original = reference.read(t, row);
          table_write(t, row, original ^ (256'd1 << $urandom_range(127)));
          wait_idle();
          expected = reference.lookup(prefix);
          if (!expected.error || expected.error_target != t || expected.error_row != row)
            fail($sformatf("bench expected an error in target %0d row %0d, reference gives %s", t, row,
                           result_text(expected)));
          for (int n = 0; n < SLICES; n++) begin
            offer_together(prefix, -1, 8'(1 << n));
            drain();
            check_error_log();
            reg_write(ADDR_ERR_FIRST, $urandom);
            err_first_stale = 1'b1;
            err_first_valid = 1'b0;
            err_count = 0;
          end
          table_write(t, row, original);
          wait_idle();
        end
      end
      reg_write(ADDR_ERR_SLICE, 32'hFF, 4'b0001);
      err_slice_bits = '0;
      check_error_log();
    endtask

    task automatic test_parity();
      int with_error[8][$];
      int chosen;
      logic [7:0] slices;
      logic [31:0] value;
      int index;
      int before_clear;
      load_base();
      save_tables();
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      check_irq(2'b10);
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      check_irq(2'b00);

      set_traffic(100, 0);
      flip_every_bit();
      check_error_log();
      check_irq(2'b11);
      clear_error_log();
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      report_rows();

      load_case("parity");
      set_traffic(100, 0);
      reg_write(ADDR_IRQ_STATUS, 32'h3);

      // an error of each target first seen by each slice, with higher slices reporting in the same cycle
      for (int i = 0; i < case_prefix.size(); i++)
        if (case_after[i].error)
          with_error[case_after[i].error_target].push_back(i);
      for (int t = 0; t < 8; t++) begin
        if (with_error[t].size() == 0) begin
          fail($sformatf("parity case has no key with an error in target %0d", t));
          continue;
        end
        for (int first = 0; first < SLICES; first++) begin
          chosen = with_error[t][(first + t) % with_error[t].size()];
          slices = 8'(1 << first);
          for (int n = first + 1; n < SLICES; n++)
            slices[n] = 1'($urandom);
          offer_together(case_prefix[chosen], chosen, slices);
          drain();
          if (err_count != $countones(slices) || err_first_target != t || err_first_slice != first)
            fail($sformatf("bench expected reports of target %0d from slices %b", t, slices));
          if (first == 0) begin
            check_irq(2'b01);
            reg_write(ADDR_ERR_SLICE, 32'hFF, 4'h0);
            reg_check(ADDR_ERR_SLICE, 32'(err_slice_bits), '1, "after a write without strobes");
          end
          clear_error_log();
          if (first == 0) begin
            reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
            check_irq(2'b00);
          end
        end
      end

      // every key of the case on every slice
      lookup_case_keys(SLICES);
      drain();
      check_error_log();
      check_irq(2'b01);

      // count saturation with every slice reporting in every cycle, and clears among the reports
      index = with_error[TARGET_S1A].size() > 0 ? with_error[TARGET_S1A][0] : 0;
      for (int i = 0; i < 8400; i++)
        offer_together(case_prefix[index], index, 8'hFF);
      core_cycles(2000);
      reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
      reg_write(ADDR_ERR_SLICE, 32'hFF, 4'h1);
      reg_check(ADDR_IRQ_STATUS, 32'h1, 32'h1, "parity bit after a clear under reports");
      reg_check(ADDR_ERR_SLICE, 32'hFF, '1, "after a clear under reports");
      drain();
      if (err_count != 16'hFFFF)
        fail("bench count did not saturate");
      check_error_log();

      // ERR_FIRST cleared while reports arrive
      for (int i = 0; i < 400; i++)
        offer_together(case_prefix[index], index, 8'hFF);
      core_cycles(100);
      before_clear = error_reports;
      reg_write(ADDR_ERR_FIRST, 32'h0);
      drain();
      reg_read(ADDR_ERR_COUNT, value);
      if (value[2:0] != 0 || value > 32'(error_reports - before_clear) || value == 0)
        fail($sformatf("ERR_COUNT %0d after a clear under reports (%0d reports since)", value,
                       error_reports - before_clear));
      reg_check(ADDR_ERR_FIRST, {1'b1, 12'b0, 3'd0, 4'b0, 4'(case_after[index].error_target),
                                 case_after[index].error_row}, '1, "after a clear under reports");
      err_first_valid = 1'b1;
      err_first_slice = 0;
      err_first_target = case_after[index].error_target;
      err_first_row = case_after[index].error_row;
      err_count = int'(value);
      clear_error_log();

      // lookup disabled with the corrupted rows still there
      load_case("disable");
      lookup_case_keys(2);
      drain();
      check_error_log();
      if (err_count != 0)
        fail("parity reports with lookup disabled");

      // rows repaired
      load_case("repair");
      lookup_case_keys(2);
      drain();
      check_error_log();
      check_all_counters();
    endtask

    // Round 0 holds rst_n low for 2 or 3 cycles in mid-traffic, round 1 for 4 or 5.
    task automatic reset_core_round(int round);
      logic [31:0] value;
      logic [31:0] wdata_before[8];
      int slice;
      int low_cycles;
      logic [63:0] error_prefix;
      int error_target;
      int error_row;

      // a row with a parity error, for keys that are in flight when rst_n falls
      error_prefix = case_prefix[$urandom_range(case_prefix.size() - 1)];
      void'(reference.lookup(error_prefix));
      error_target = $urandom_range(TARGET_S1A, TARGET_S3B);
      error_row = reference.read_row[error_target];
      case_checked = 1'b0;
      table_write(error_target, error_row, saved_rows[error_target][error_row] ^ (256'd1 << $urandom_range(127)));

      for (int k = 0; k < 8; k++)
        reg_write(12'(ADDR_WDATA + 4 * k), $urandom);
      wdata_before = wdata_shadow;
      table_readback(1, TARGET_S1A, 3);
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      set_traffic(55, 1);
      core_cycles(200);

      // a readback left waiting, then rst_n in mid-traffic
      slice = $urandom_range(SLICES - 1);
      offer_percent[slice] = 100;
      readback_start(slice, TARGET_BM, 7);
      set_traffic(100, 1);
      for (int i = 0; i < 64; i++)
        offer_together(error_prefix, -1, 8'hFF);
      core_cycles($urandom_range(20, 40));
      low_cycles = round == 0 ? $urandom_range(2, 3) : $urandom_range(4, 5);
      fork
        begin
          rst_n_next = 1'b0;
          core_cycles(low_cycles);
          rst_n_next = 1'b1;
        end
        begin
          axi_drive();
          reg_read(ADDR_STATUS, value);
          if (value !== 32'h0)
            fail($sformatf("STATUS 0x%08h after rst_n", value));
        end
      join
      readback_busy = 1'b0;
      core_cycles(30);

      // records of the clk domain cleared, those of the aclk domain kept
      reg_check(ADDR_STATUS, 32'h0, '1, "after rst_n");
      for (int k = 0; k < 8; k++) begin
        reg_check(12'(ADDR_RDATA + 4 * k), 32'h0, '1, "after rst_n");
        reg_check(12'(ADDR_WDATA + 4 * k), wdata_before[k], '1, "after rst_n");
      end
      reg_check(ADDR_IRQ_ENABLE, 32'h3, '1, "after rst_n");
      reg_check(ADDR_CMD, cmd_shadow, '1, "after rst_n");
      reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h2, "after a dropped readback");
      reg_write(ADDR_IRQ_STATUS, 32'h1, 4'h1);
      check_error_log();
      check_all_counters();

      // lookup enabled again over the surviving tables
      read_case_lookups("base", PHASE_AFTER);
      table_write(error_target, error_row, saved_rows[error_target][error_row]);
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
      case_checked = 1'b1;
      set_traffic(55, 1);
      lookup_case_keys(2);
      core_cycles(400);

      // a fill cut by rst_n
      case_checked = 1'b0;
      stage_data(TARGET_RES, '0);
      wait_idle();
      start_command(command_word(0, 1, TARGET_RES, 0, 0));
      core_cycles($urandom_range(100, 1500));
      rst_n_next = 1'b0;
      core_cycles($urandom_range(2, 4));
      rst_n_next = 1'b1;
      core_cycles(20);
      note($sformatf("fill cut by rst_n, %0d rows uncertain", uncertain_rows.size()));
      reg_check(ADDR_STATUS, 32'h0, '1, "after a cut fill");
      while (uncertain_rows.size() > 0)
        table_readback($urandom_range(SLICES - 1), uncertain_rows[0].target, uncertain_rows[0].row);
      table_readback(0, TARGET_RES, 0);
      table_readback(7, TARGET_RES, 255);
      restore_target(TARGET_RES);
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
      case_checked = 1'b1;
      lookup_case_keys(2);
      core_cycles(400);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // A RES word written, then rst_n as soon as STATUS shows the write complete. The row must hold the new
    // data, because a completed write is no longer a command in progress.
    task automatic reset_after_completion();
      logic [255:0] data;
      int row;
      case_checked = 1'b0;
      set_traffic(55, 1);
      for (int i = 0; i < 4; i++) begin
        row = $urandom_range(255);
        data = reference.read(TARGET_RES, row) ^ (256'h3 << (32 * (i % 4) + 1));
        table_write(TARGET_RES, row, data);
        wait_write_idle();
        rst_n_next = 1'b0;
        core_cycles(2);
        rst_n_next = 1'b1;
        core_cycles(10);
        if (uncertain_rows.size() != 0)
          fail("bench left a completed write uncertain");
        table_readback($urandom_range(SLICES - 1), TARGET_RES, row);
        table_write(TARGET_RES, row, saved_rows[TARGET_RES][row]);
      end

      // rst_n 2 to 5 cycles after the slot while STATUS is polled. A read taken at A0 or earlier that shows
      // the write complete makes the row certain, and otherwise it may hold either content.
      for (int i = 0; i < 6; i++) begin
        row = $urandom_range(255);
        data = reference.read(TARGET_RES, row) ^ (256'h3 << (32 * (i % 4) + 1));
        table_write(TARGET_ROOT, 0, 256'(saved_root));
        stage_data(TARGET_RES, data);
        wait_write_idle();
        fork
          begin
            logic [31:0] status;
            start_command(command_word(0, 0, TARGET_RES, row, 0));
            for (int k = 0; k < 8; k++)
              read_status(status);
          end
          begin
            wait (pending_rows.size() == 0);
            core_cycles(2 + i % 4);
            rst_n_next = 1'b0;
            core_cycles(2);
            rst_n_next = 1'b1;
          end
        join
        core_cycles(10);
        table_readback($urandom_range(SLICES - 1), TARGET_RES, row);
        table_write(TARGET_RES, row, saved_rows[TARGET_RES][row]);
      end
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
      case_checked = 1'b1;
      drain();
      check_all_counters();
      check_error_log();
    endtask

    task automatic test_reset_core();
      load_base();
      save_tables();
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      for (int round = 0; round < 2; round++)
        reset_core_round(round);
      reset_after_completion();
    endtask

    // Round 0 holds aresetn low for 2 aclk edges, round 1 for 3.
    task automatic reset_axi_round(int round);
      logic [31:0] value;
      int low_cycles;
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
      set_traffic(55, 1);
      core_cycles(100);

      // a fill taken by the core before aresetn, and a write whose response is owed at the reset
      case_checked = 1'b0;
      stage_data(TARGET_S3B, '0);
      wait_idle();
      start_command(command_word(0, 1, TARGET_S3B, 0, 0));
      for (int k = 0; k < 8; k++)
        reg_write(12'(ADDR_WDATA + 4 * k), $urandom);
      check_irq(2'b10);
      core_cycles($urandom_range(50, 400));

      axi_next.awvalid = 1'b1;
      axi_next.awaddr = ADDR_WDATA + 12;
      axi_next.wvalid = 1'b1;
      axi_next.wdata = 32'h1234_5678;
      axi_next.wstrb = 4'hF;
      axi_next.bready = 1'b0;
      axi_drive();
      axi_next.awvalid = 1'b0;
      axi_next.wvalid = 1'b0;
      axi_drive();
      if (s_axi_bvalid !== 1'b1)
        fail("no B response owed before aresetn");
      if (irq !== 1'b1)
        fail("irq low before aresetn");

      // aresetn for a few aclk edges with a read waiting
      low_cycles = 2 + round;
      aresetn_next = 1'b0;
      axi_next.arvalid = 1'b1;
      axi_next.araddr = ADDR_IRQ_ENABLE;
      for (int i = 0; i < low_cycles; i++) begin
        axi_drive();
        if (i > 0 && irq !== 1'b0)
          fail("irq high an aclk cycle after aresetn was sampled low");
      end
      aresetn_next = 1'b1;
      for (int k = 0; k < 8; k++)
        wdata_shadow[k] = '0;
      irq_enable_shadow = '0;
      cmd_shadow = '0;

      // an access in the first aclk cycle after the reset
      reg_read(ADDR_IRQ_ENABLE, value);
      if (value !== 32'h0)
        fail($sformatf("IRQ_ENABLE 0x%08h after aresetn", value));
      if (irq !== 1'b0)
        fail("irq high after aresetn");
      reg_check(ADDR_CMD, 32'h0, '1, "after aresetn");
      for (int k = 0; k < 8; k++)
        reg_check(12'(ADDR_WDATA + 4 * k), 32'h0, '1, "after aresetn");
      reg_read(ADDR_STATUS, value);
      if (value[0] !== 1'b1)
        fail("fill taken before aresetn no longer busy");
      wait_idle();
      reg_check(ADDR_IRQ_STATUS, 32'h2, '1, "after a fill that ended after aresetn");
      check_all_counters();
      check_error_log();

      // tables put back, then a readback whose data outlives aresetn
      restore_target(TARGET_S3B);
      wait_idle();
      case_checked = 1'b1;
      lookup_case_keys(2);
      core_cycles(300);
      table_readback(2, TARGET_S3B, 9);
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      aresetn_next = 1'b0;
      axi_drive();
      axi_drive();
      aresetn_next = 1'b1;
      irq_enable_shadow = '0;
      reg_check(ADDR_STATUS, 32'h2, '1, "after aresetn");
      for (int k = 0; k < 8; k++)
        reg_check(12'(ADDR_RDATA + 4 * k), readback_expected[32 * k +: 32], '1, "after aresetn");
      check_irq(2'b00);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // ACTIONS IN THE FIRST CYCLE AFTER A ONE-EDGE ARESETN
    // aresetn sampled low at exactly one aclk edge, a0. The task returns at the drive point after a0, so that a
    // transfer offered at once is accepted at a0+4, in the first aclk cycle in which the slave accepts again.
    task automatic short_axi_reset(output int a0);
      axi_drive();
      aresetn_next = 1'b0;
      axi_drive();
      aresetn_next = 1'b1;
      a0 = cycle;
      for (int k = 0; k < 8; k++)
        wdata_shadow[k] = '0;
      irq_enable_shadow = '0;
      cmd_shadow = '0;
    endtask

    function automatic int all_action_writes();
      return action_writes[0] + action_writes[1] + action_writes[2] + action_writes[3];
    endfunction

    // One more write of the register, or of another action register, so that the writes since aresetn to it and
    // to all four have the given parities. Both counts are set, since a handshake to the core domain may follow
    // either.
    task automatic action_parity(logic [11:0] address, bit own_odd, bit all_odd);
      if (action_writes[action_index(address)] % 2 != int'(own_odd))
        case (address)
          ADDR_CMD: table_write(TARGET_ROOT, 0, 256'(saved_root));
          ADDR_CNT_SELECT: check_counters($urandom_range(SLICES - 1));
          ADDR_ERR_FIRST: begin
            check_error_log();
            reg_write(ADDR_ERR_FIRST, $urandom, 4'($urandom));
            err_first_stale = 1'b1;
            err_first_valid = 1'b0;
            err_count = 0;
          end
          default: reg_write(ADDR_ERR_SLICE, 32'h0);
        endcase
      if (all_action_writes() % 2 != int'(all_odd)) begin
        if (address == ADDR_ERR_SLICE)
          table_write(TARGET_ROOT, 0, 256'(saved_root));
        else
          reg_write(ADDR_ERR_SLICE, 32'h0);
      end
      wait_idle();
      if (action_writes[action_index(address)] % 2 != int'(own_odd) || all_action_writes() % 2 != int'(all_odd))
        fail($sformatf("bench left %0d writes to 0x%03h and %0d action writes before aresetn",
                       action_writes[action_index(address)], address, all_action_writes()));
    endtask

    // Returns at the aclk drive point at which BVALID is first seen, so that a read offered then is accepted at the
    // edge of the B handshake
    task automatic await_write_response();
      for (int i = 0; i < 64; i++) begin
        axi_drive();
        if (s_axi_bvalid === 1'b1)
          return;
      end
      fail("no B response after a write in the first cycle after aresetn");
    endtask

    // A CMD as the first transfer after a one-edge aresetn, with STATUS read back to back and the first read offered
    // delay aclk cycles after the acceptance. A read takes two aclk cycles, so delays 0 and 1 together sample STATUS
    // at every aclk edge after it. Kinds: 0 row write, 1 fill, 2 readback of a slice that has keys in every cycle.
    task automatic command_after_axi_reset(int kind, int delay, bit own_odd, bit all_odd);
      string what;
      logic [31:0] command;
      logic [31:0] status;
      logic [255:0] old_row;
      logic [255:0] value;
      int slice;
      int row;
      int other_target;
      int other_row;
      int a0;
      int accept_edge;
      int response_edge;
      int first_read_edge;
      int own_before;
      int all_before;
      slice = $urandom_range(SLICES - 1);
      row = $urandom_range(255);
      case (kind)
        0: begin
          what = "row write";
          for (int i = 0; i < 64 && reference.read(TARGET_RES, row) == '0; i++)
            row = $urandom_range(255);
          old_row = reference.read(TARGET_RES, row);
          command = command_word(0, 0, TARGET_RES, row, slice);
        end
        1: begin
          what = "fill";
          command = command_word(0, 1, TARGET_S3B, row, slice);
        end
        default: begin
          what = "readback";
          differing_row(reference.read(TARGET_RES, row), other_target, other_row);
          table_readback((slice + 1) % SLICES, other_target, other_row);
          command = command_word(1, 0, TARGET_RES, row, slice);
        end
      endcase
      action_parity(ADDR_CMD, own_odd, all_odd);
      own_before = action_writes[0];
      all_before = all_action_writes();
      if (kind == 2) begin
        readback_expected = reference.read(TARGET_RES, row);
        readback_known = reference.is_known(TARGET_RES, row);
        readback_slice = slice;
        readback_target = TARGET_RES;
        readback_row = row;
        offer_percent[slice] = 100;
      end
      core_cycles(8);
      note($sformatf("reset_axi: %s CMD after a one-edge aresetn, %0d CMD and %0d action writes before, STATUS from +%0d",
                     what, own_before, all_before, delay + 1));

      short_axi_reset(a0);
      fork
        begin
          start_command(command);
          accept_edge = write_accept_edge;
          response_edge = write_response_edge;
          if (kind == 1)
            reg_write(ADDR_CMD, command_word(0, 0, TARGET_RES, $urandom_range(255), 0), 4'($urandom), RESP_SLVERR);
          if (kind == 2)
            reg_write(ADDR_CMD, command_word(1, 0, TARGET_BM, $urandom_range(255), slice), 4'($urandom),
                      RESP_SLVERR);
        end
        begin
          repeat (2 + delay)
            axi_drive();
          // read_status judges a write against its slots. The waiting readback can't complete, so its reads
          // must all give busy, readback under way and no data valid.
          for (int i = 0; i < (kind == 2 ? 8 : 400); i++) begin
            if (kind == 2)
              reg_read(ADDR_STATUS, status);
            else
              read_status(status);
            if (i == 0)
              first_read_edge = read_accept_edge;
            if (kind == 2 && status !== 32'h9)
              fail($sformatf("STATUS 0x%08h at edge %0d, readback CMD accepted at %0d after aresetn at A0 %0d", status,
                             read_accept_edge, accept_edge, a0));
            if (kind != 2 && status[2] !== 1'b1 && pending_rows.size() == 0)
              break;
          end
        end
      join
      note($sformatf("reset_axi: %s CMD accepted at %0d after aresetn at A0 %0d, B at %0d, STATUS read from %0d",
                     what, accept_edge, a0, response_edge, first_read_edge));
      if (accept_edge != a0 + 4)
        fail($sformatf("%s CMD after aresetn at A0 %0d accepted at edge %0d, not in the first aclk cycle (%0d)",
                       what, a0, accept_edge, a0 + 4));
      if (kind != 0)
        reg_check(ADDR_CMD, cmd_shadow, '1, {"after a CMD refused in a ", what});
      if (kind == 2) begin
        gap_request[slice] = 1'b1;
        readback_finish(value, slice);
        offer_percent[slice] = 55;
      end else
        wait_idle();
      check_irq(2'b10);

      // the command's rows, then the tables put back
      if (kind == 0) begin
        table_readback(slice, TARGET_RES, row);
        table_write(TARGET_RES, row, old_row);
      end
      if (kind == 1)
        restore_target(TARGET_S3B);
      wait_idle();
    endtask

    // A CNT_SELECT write as the first transfer after a one-edge aresetn, with the snapshot read from the edge of its
    // B handshake on. Keys come in every cycle, so the counts differ at every edge.
    task automatic snapshot_after_axi_reset(bit clear, bit own_odd, bit all_odd);
      logic [31:0] select;
      logic [47:0] hits;
      logic [47:0] misses;
      int slice;
      int a0;
      int accept_edge;
      int response_edge;
      int snapshot_edge;
      int own_before;
      int all_before;
      slice = $urandom_range(SLICES - 1);
      select = ($urandom & 32'hFFFF_FEF8) | (clear ? 32'h100 : 32'h0) | 32'(slice);
      action_parity(ADDR_CNT_SELECT, own_odd, all_odd);
      own_before = action_writes[1];
      all_before = all_action_writes();
      core_cycles(8);
      note($sformatf("reset_axi: CNT_SELECT of slice %0d, clear %0d, after a one-edge aresetn, %0d CNT_SELECT %s", slice,
                     clear, own_before, $sformatf("and %0d action writes before", all_before)));

      short_axi_reset(a0);
      fork
        begin
          reg_write(ADDR_CNT_SELECT, select, 4'($urandom));
          accept_edge = write_accept_edge;
          response_edge = write_response_edge;
        end
        begin
          await_write_response();
          read_snapshot(hits, misses);
        end
      join
      if (accept_edge != a0 + 4)
        fail($sformatf("CNT_SELECT after aresetn at A0 %0d accepted at edge %0d, not in the first aclk cycle (%0d)",
                       a0, accept_edge, a0 + 4));
      snapshot_edge = judge_snapshot(slice, clear, hits, misses, accept_edge + 1, response_edge + 1);
      note($sformatf("reset_axi: CNT_SELECT accepted at %0d after aresetn at A0 %0d, B at %0d, snapshot at %0d",
                     accept_edge, a0, response_edge, snapshot_edge));
    endtask

    // Parity errors from one corrupted stage row, which is then put back
    task automatic make_parity_errors();
      logic [63:0] prefix;
      logic [255:0] original;
      int target;
      int row;
      prefix = case_prefix[$urandom_range(case_prefix.size() - 1)];
      void'(reference.lookup(prefix));
      target = $urandom_range(TARGET_S1A, TARGET_S3B);
      row = reference.read_row[target];
      original = reference.read(target, row);
      table_write(target, row, original ^ (256'd1 << $urandom_range(63)));
      wait_write_idle();
      offer_together(prefix, -1, 8'($urandom) | 8'h1);
      core_cycles(30);
      table_write(target, row, original);
      wait_idle();
      core_cycles(16);
      check_error_log();
      if (!err_first_valid || err_slice_bits == '0)
        fail("bench made no parity error before clearing the log");
    endtask

    // An ERR_FIRST or ERR_SLICE write as the first transfer after a one-edge aresetn, with errors in the log and none
    // arriving later. The log is read from the edge of the B handshake on.
    task automatic error_clear_after_axi_reset(logic [11:0] address, bit own_odd, bit all_odd);
      logic [31:0] first;
      logic [31:0] count;
      logic [31:0] slices;
      int a0;
      int accept_edge;
      int response_edge;
      int first_read_edge;
      int own_before;
      int all_before;
      if (address == ADDR_ERR_FIRST)
        action_parity(address, own_odd, all_odd);
      make_parity_errors();
      action_parity(address, own_odd, all_odd);
      own_before = action_writes[action_index(address)];
      all_before = all_action_writes();
      core_cycles(8);
      note($sformatf("reset_axi: clear of 0x%03h after a one-edge aresetn, %0d writes to it and %0d action writes before",
                     address, own_before, all_before));

      short_axi_reset(a0);
      fork
        begin
          if (address == ADDR_ERR_FIRST)
            reg_write(ADDR_ERR_FIRST, $urandom, 4'($urandom));
          else
            reg_write(ADDR_ERR_SLICE, $urandom | 32'hFF, 4'($urandom) | 4'h1);
          accept_edge = write_accept_edge;
          response_edge = write_response_edge;
        end
        begin
          await_write_response();
          if (address == ADDR_ERR_FIRST) begin
            reg_read(ADDR_ERR_FIRST, first);
            first_read_edge = read_accept_edge;
            reg_read(ADDR_ERR_COUNT, count);
            if (first[31] !== 1'b0 || count !== 32'h0)
              fail($sformatf("ERR_FIRST 0x%08h ERR_COUNT %0d read from edge %0d, clear accepted at %0d after A0 %0d",
                             first, count, first_read_edge, accept_edge, a0));
          end else begin
            reg_read(ADDR_ERR_SLICE, slices);
            if (slices !== 32'h0)
              fail($sformatf("ERR_SLICE 0x%08h read at edge %0d, clear accepted at %0d after aresetn at A0 %0d", slices,
                             read_accept_edge, accept_edge, a0));
          end
        end
      join
      note($sformatf("reset_axi: clear of 0x%03h accepted at %0d after aresetn at A0 %0d, B at %0d", address,
                     accept_edge, a0, response_edge));
      if (accept_edge != a0 + 4)
        fail($sformatf("write of 0x%03h after aresetn at A0 %0d accepted at edge %0d, not in the first aclk cycle (%0d)",
                       address, a0, accept_edge, a0 + 4));
      if (address == ADDR_ERR_FIRST) begin
        err_first_stale = 1'b1;
        err_first_valid = 1'b0;
        err_count = 0;
      end else
        err_slice_bits = '0;
      check_error_log();
    endtask

    // Every kind of command, the snapshot and the two log clears, each with both parities of the writes to its own
    // register and of all action writes since the aresetn before. Commands also take both STATUS read phases.
    task automatic writes_after_short_axi_reset();
      case_checked = 1'b0;
      set_traffic(55, 1);
      for (int round = 0; round < 24; round++)
        command_after_axi_reset(round % 3, round / 3 % 2, 1'(round / 6), 1'(round / 12));
      for (int round = 0; round < 8; round++)
        error_clear_after_axi_reset(round % 2 == 0 ? ADDR_ERR_FIRST : ADDR_ERR_SLICE, 1'(round / 2), 1'(round / 4));

      // A clearing snapshot taken at an unknown edge leaves the bench's counts of that slice wrong, so those
      // come last.
      set_traffic(100, 1);
      for (int round = 0; round < 8; round++)
        snapshot_after_axi_reset(1'(round / 4), 1'(round), 1'(round / 2));
      set_traffic(55, 1);
      case_checked = 1'b1;
      lookup_case_keys(2);
      core_cycles(300);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    task automatic test_reset_axi();
      load_base();
      save_tables();
      for (int round = 0; round < 2; round++)
        reset_axi_round(round);
      writes_after_short_axi_reset();
    endtask

    task automatic test_axi_protocol();
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] data;
      logic [1:0] response;
      logic [11:0] unmapped[$];
      int slice;

      // reset values
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_CONFIG, CONFIG_VALUE);
      reg_check(ADDR_CMD, 32'h0);
      reg_check(ADDR_STATUS, 32'h0);
      for (int k = 0; k < 8; k++) begin
        reg_check(12'(ADDR_WDATA + 4 * k), 32'h0);
        reg_check(12'(ADDR_RDATA + 4 * k), 32'h0);
      end
      reg_check(ADDR_ERR_FIRST, 32'h0);
      reg_check(ADDR_ERR_COUNT, 32'h0);
      reg_check(ADDR_ERR_SLICE, 32'h0);
      reg_check(ADDR_IRQ_ENABLE, 32'h0);
      reg_check(ADDR_IRQ_STATUS, 32'h0);
      reg_check(ADDR_CNT_SELECT, 32'h0);
      reg_check(ADDR_CNT_HIT_LO, 32'h0);
      reg_check(ADDR_CNT_HIT_HI, 32'h0);
      reg_check(ADDR_CNT_MISS_LO, 32'h0);
      reg_check(ADDR_CNT_MISS_HI, 32'h0);

      // staging registers with strobes, back-pressure and either channel first
      for (int i = 0; i < 48; i++) begin
        int k;
        logic [3:0] strobe;
        k = $urandom_range(7);
        data = $urandom;
        strobe = 4'($urandom);
        axi_write(12'(ADDR_WDATA + 4 * k) | 12'($urandom_range(3)), data, strobe, response, $urandom_range(3),
                  $urandom_range(3), $urandom_range(4));
        if (response !== RESP_OKAY)
          fail("WDATA write refused");
        wdata_shadow[k] = strobe_merge(wdata_shadow[k], data, strobe);
        axi_read(12'(ADDR_WDATA + 4 * $urandom_range(7)) | 12'($urandom_range(3)), value, response,
                 $urandom_range(4));
        for (int j = 0; j < 8; j++)
          reg_check(12'(ADDR_WDATA + 4 * j), wdata_shadow[j], '1, "after a strobed write");
      end

      // every byte strobe of every staging word
      for (int k = 0; k < 8; k++)
        for (int b = 0; b < 4; b++) begin
          data = $urandom;
          reg_write(12'(ADDR_WDATA + 4 * k), data, 4'(1 << b));
          reg_check(12'(ADDR_WDATA + 4 * k), wdata_shadow[k], '1, "after a one-byte write");
        end
      reg_check(ADDR_IRQ_ENABLE, 32'h0, '1, "after staging writes");

      // read-only registers ignore writes
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_RDATA + 8, 32'hFFFF_FFFF);
      reg_write(ADDR_ERR_COUNT, 32'hFFFF_FFFF);
      reg_write(ADDR_CNT_HIT_LO, 32'hFFFF_FFFF);
      reg_write(ADDR_CNT_MISS_HI, 32'hFFFF_FFFF);
      reg_check(ADDR_ID, ID_VALUE);
      reg_check(ADDR_CONFIG, CONFIG_VALUE);
      reg_check(ADDR_STATUS, 32'h0);
      reg_check(ADDR_RDATA + 8, 32'h0);
      reg_check(ADDR_ERR_COUNT, 32'h0);
      reg_check(ADDR_CNT_HIT_LO, 32'h0);
      reg_check(ADDR_CNT_MISS_HI, 32'h0);

      // unmapped addresses
      unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h06C, 12'h078, 12'h07C, 12'h094, 12'h098, 12'h0FC,
                   12'h100, 12'h7F0, 12'hFFC};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], value, RESP_SLVERR);
        if (value !== 32'h0)
          fail($sformatf("unmapped 0x%03h reads 0x%08h", unmapped[i], value));
        reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
      end
      for (int j = 0; j < 8; j++)
        reg_check(12'(ADDR_WDATA + 4 * j), wdata_shadow[j], '1, "after unmapped writes");
      reg_check(ADDR_IRQ_ENABLE, 32'h0);
      reg_check(ADDR_CMD, 32'h0);
      reg_check(ADDR_ID | 12'h3, ID_VALUE, '1, "with address bits 1:0 set");

      // interrupt enable and status with strobes
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hE);
      reg_check(ADDR_IRQ_ENABLE, 32'h0, '1, "written without byte 0");
      reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
      reg_check(ADDR_IRQ_ENABLE, 32'h3);
      check_irq(2'b00);

      // commands: a ROOT write and readbacks of every slice
      set_traffic(40, 1);
      stage_data(TARGET_ROOT, 256'h2_A5C3);
      wait_idle();
      start_command(command_word(0, 0, TARGET_ROOT, 0, 0));
      reg_check(ADDR_CMD, cmd_shadow, '1, "after a ROOT write");
      wait_idle();
      check_irq(2'b10);
      reg_write(ADDR_IRQ_STATUS, 32'h2, 4'h0);
      check_irq(2'b10);
      reg_write(ADDR_IRQ_STATUS, 32'h2, 4'h1);
      check_irq(2'b00);
      // staging data that differs from root, so that a readback taken for a write would show
      reg_write(ADDR_WDATA, ~32'h2_A5C3);
      for (int round = 0; round < 2; round++)
        for (int n = 0; n < SLICES; n++)
          table_readback(n, TARGET_ROOT, $urandom_range(255));
      reg_write(ADDR_IRQ_STATUS, 32'h2, 4'h1);

      // a fill and readbacks of its rows
      table_fill(TARGET_S1A, {128'b0, {4{$urandom}}} & {128'b0, 128'h0000_0000_0000_0000_FFFF_FFFF_FFFF_FFFE});
      table_readback(3, TARGET_S1A, 0);
      table_readback(5, TARGET_S1A, 255);
      table_readback(6, TARGET_S1A, $urandom_range(255));

      // refused commands change nothing
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      old_value = cmd_shadow;
      reg_write(ADDR_CMD, command_word(0, 0, 9, 1, 0), 4'hF, RESP_SLVERR);
      reg_write(ADDR_CMD, command_word(0, 1, 15, 1, 0), 4'hF, RESP_SLVERR);
      reg_write(ADDR_CMD, command_word(1, 1, TARGET_S1A, 1, 2), 4'hF, RESP_SLVERR);
      reg_check(ADDR_CMD, old_value, '1, "after refused commands");
      reg_check(ADDR_STATUS, 32'h2, '1, "after refused commands");
      check_irq(2'b00);

      // a readback held by keys in every cycle refuses a second readback but takes a write
      slice = $urandom_range(SLICES - 1);
      offer_percent[slice] = 100;
      readback_start(slice, TARGET_S1A, 17);
      reg_write(ADDR_CMD, command_word(1, 0, TARGET_S1B, 0, (slice + 1) % SLICES), 4'hF, RESP_SLVERR);
      reg_check(ADDR_CMD, cmd_shadow, '1, "after a readback refused while one waits");
      reg_check(ADDR_STATUS, 32'h9, '1, "while a readback waits");
      table_write(TARGET_S1B, 0, '0);
      reg_check(ADDR_CMD, cmd_shadow, '1, "after a write taken while a readback waits");
      wait_write_idle();
      reg_check(ADDR_STATUS, 32'h9, '1, "after a write while a readback waits");
      gap_request[slice] = 1'b1;
      begin
        logic [255:0] row;
        readback_finish(row, slice);
      end
      offer_percent[slice] = 40;

      // simultaneous read and write of one register
      for (int i = 0; i < 12; i++) begin
        int k;
        logic [31:0] old_word;
        k = $urandom_range(7);
        old_word = wdata_shadow[k];
        data = $urandom;
        fork
          axi_write(12'(ADDR_WDATA + 4 * k), data, 4'hF, response, 0, 0, $urandom_range(2));
          axi_read(12'(ADDR_WDATA + 4 * k), value, response, $urandom_range(2));
        join
        wdata_shadow[k] = data;
        if (read_accept_edge == write_accept_edge && value !== old_word)
          fail($sformatf("read at the write's edge returned 0x%08h, expected the old 0x%08h", value, old_word));
        if (read_accept_edge > write_accept_edge && value !== data)
          fail("read after the write's edge returned the old value");
      end

      // write and read on different registers at once, with back-pressure
      for (int i = 0; i < 12; i++) begin
        logic [1:0] write_response;
        logic [1:0] read_response;
        fork
          axi_write(ADDR_IRQ_ENABLE, 32'(i % 4), 4'h1, write_response, $urandom_range(2), $urandom_range(2),
                    $urandom_range(5));
          axi_read(ADDR_ID, value, read_response, $urandom_range(5));
        join
        irq_enable_shadow = 2'(i % 4);
        if (write_response !== RESP_OKAY || read_response !== RESP_OKAY || value !== ID_VALUE)
          fail("simultaneous write and read");
      end
      reg_check(ADDR_IRQ_ENABLE, 32'(irq_enable_shadow));

      // counter snapshots under traffic, and the error registers with no errors
      for (int n = 0; n < SLICES; n++)
        check_counters(n);
      reg_check(ADDR_CNT_SELECT, 32'h0);
      reg_write(ADDR_ERR_SLICE, 32'hFF);
      check_error_log();
      drain();
      check_all_counters();
    endtask

    // STAGING DATA DURING A FILL
    // An S1 row whose first way is a kind 0 entry with tag 0. Keys {24'h0, r, ...} have S1 tag 0 and read row
    // r of both halves, so every such key shows which fill data its row holds.
    function automatic logic [255:0] tag_zero_row(logic [19:0] nexthop, bit bad_parity);
      logic [63:0] entry;
      entry = {1'b1, 1'b0, 10'($urandom_range(1, 1023)), 1'b1, nexthop, 24'h0, 7'b0};
      entry[0] = ^entry ^ bad_parity;
      return 256'(entry);
    endfunction

    task automatic lookup_every_s1_row(logic [19:0] nexthop);
      key_request_t request;
      result_t expected;
      int matching;
      matching = 0;
      for (int r = 0; r < 256; r++) begin
        request.prefix = {24'h0, 8'(r), $urandom};
        request.case_index = -1;
        expected = reference.lookup(request.prefix);
        if (reference.read_row[TARGET_S1A] != r || reference.read_row[TARGET_S1B] != r)
          fail($sformatf("bench key %016h does not read S1 row %0d", request.prefix, r));
        matching += int'(expected.hit === 1'b1 && expected.nexthop == nexthop);
        for (int n = 0; n < SLICES; n++)
          key_queue[n].push_back(request);
      end
      if (matching < 200)
        fail($sformatf("only %0d of 256 row keys expect the fill's next hop", matching));
      drain();
    endtask

    task automatic check_fill_rows(int target);
      for (int n = 0; n < SLICES; n++)
        table_readback(n, target, n == 0 ? 0 : n == SLICES - 1 ? 255 : $urandom_range(255));
    endtask

    task automatic test_fill_staging();
      logic [31:0] status;
      logic [255:0] first;
      logic [255:0] second;
      load_base();
      save_tables();
      case_checked = 1'b0;
      set_traffic(100, 1);

      // staging words rewritten as soon as the fill's B response comes
      first = tag_zero_row(20'hA1A1A, 1'b0);
      second = tag_zero_row(20'h5E5E5, 1'b1) | {128'b0, {2{32'hFFFF_0000}}, 64'b0};
      stage_data(TARGET_S1A, first);
      wait_write_idle();
      start_command(command_word(0, 1, TARGET_S1A, $urandom_range(255), 0));
      for (int k = 0; k < 8; k++)
        reg_write(12'(ADDR_WDATA + 4 * k), second[32 * k +: 32]);
      read_status(status);
      if (status[2] !== 1'b1)
        fail("fill of S1A ended before the staging words were rewritten");
      wait_write_idle();
      lookup_every_s1_row(20'hA1A1A);
      check_fill_rows(TARGET_S1A);
      restore_target(TARGET_S1A);
      wait_write_idle();

      // aresetn in the middle of a fill, then other staging words
      first = tag_zero_row(20'h3C3C3, 1'b0);
      stage_data(TARGET_S1B, first);
      wait_write_idle();
      start_command(command_word(0, 1, TARGET_S1B, $urandom_range(255), 0));
      core_cycles($urandom_range(40, 400));
      aresetn_next = 1'b0;
      axi_drive();
      axi_drive();
      aresetn_next = 1'b1;
      for (int k = 0; k < 8; k++)
        wdata_shadow[k] = '0;
      irq_enable_shadow = '0;
      cmd_shadow = '0;
      reg_check(ADDR_WDATA + 8, 32'h0, '1, "after aresetn in a fill");
      for (int k = 0; k < 8; k++)
        reg_write(12'(ADDR_WDATA + 4 * k), second[32 * k +: 32]);
      read_status(status);
      if (status[2] !== 1'b1)
        fail("fill of S1B ended before aresetn and the staging writes");
      wait_write_idle();
      lookup_every_s1_row(20'h3C3C3);
      check_fill_rows(TARGET_S1B);
      restore_target(TARGET_S1B);
      wait_idle();
      case_checked = 1'b1;
      lookup_case_keys(2);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // LOOKUP ENABLE UNDER TRAFFIC
    // A BM row and eight RES words that neither root nor any kind 1 way reaches
    task automatic find_spare_trie(output int spare_row, output int spare_word);
      bit bm_used[256];
      bit res_used[256];
      logic [255:0] row;
      logic [63:0] way;
      int trie_rows[$];
      int trie_bases[$];
      int count;
      foreach (bm_used[r]) begin
        bm_used[r] = 1'b0;
        res_used[r] = 1'b0;
      end
      trie_rows.push_back(int'(reference.root[17:10]));
      trie_bases.push_back(int'(reference.root[9:0]));
      for (int t = TARGET_S1A; t <= TARGET_S3B; t++)
        for (int r = 0; r < 256; r++) begin
          row = reference.read(t, r);
          for (int w = 0; w < 2; w++) begin
            way = row[64 * w +: 64];
            if (way[63] === 1'b1 && way[62] === 1'b1) begin
              trie_rows.push_back(int'(way[48:41]));
              trie_bases.push_back(int'(way[40:31]));
            end
          end
        end
      foreach (trie_rows[i]) begin
        bm_used[trie_rows[i]] = 1'b1;
        count = popcount_below(reference.read(TARGET_BM, trie_rows[i]), 255);
        for (int k = 0; k <= count; k++)
          res_used[((trie_bases[i] + k) % 1024) / 4] = 1'b1;
      end
      spare_row = -1;
      for (int r = 255; r > 0 && spare_row < 0; r--)
        if (!bm_used[r] && reference.is_known(TARGET_BM, r))
          spare_row = r;
      spare_word = -1;
      for (int w = 248; w >= 1 && spare_word < 0; w--) begin
        bit free;
        free = 1'b1;
        for (int k = 0; k < 8; k++)
          free &= !res_used[w + k] && reference.is_known(TARGET_RES, w + k);
        if (free)
          spare_word = w;
      end
      if (spare_row < 0 || spare_word < 0)
        fail("no spare trie rows in the base tables");
    endtask

    // Share of random keys whose results differ between two root values
    function automatic int root_difference(logic [18:0] root_a, logic [18:0] root_b);
      logic [18:0] kept;
      logic [63:0] prefix;
      result_t result_a;
      int differ;
      kept = reference.root;
      differ = 0;
      for (int i = 0; i < 200; i++) begin
        prefix = random_prefix();
        reference.root = root_a;
        result_a = reference.lookup(prefix);
        reference.root = root_b;
        differ += int'(!same_result(result_a, reference.lookup(prefix)));
      end
      reference.root = kept;
      return differ / 2;
    endfunction

    task automatic test_enable_traffic();
      int spare_row;
      int spare_word;
      logic [255:0] bitmap;
      logic [127:0] word;
      logic [31:0] slot;
      logic [18:0] old_root;
      logic [18:0] new_root;
      load_base();
      save_tables();
      old_root = reference.root;
      case_checked = 1'b0;

      // a root trie of 32 runs in spare rows, written children first
      find_spare_trie(spare_row, spare_word);
      for (int w = 0; w < 8; w++) begin
        for (int k = 0; k < 4; k++) begin
          slot = {10'b0, 1'b1, 20'hE0000 | 20'(4 * w + k + 1), 1'b0};
          slot[0] = ^slot;
          word[32 * k +: 32] = slot;
        end
        table_write(TARGET_RES, spare_word + w, 256'(word));
      end
      bitmap = '0;
      for (int p = 8; p < 256; p += 8)
        bitmap[p] = 1'b1;
      bitmap[0] = ^bitmap;
      table_write(TARGET_BM, spare_row, bitmap);
      wait_idle();
      new_root = {1'b1, 8'(spare_row), 10'(4 * spare_word)};
      note($sformatf("enable_traffic: spare root row %0d base %0d, %0d%% of keys differ from row 0 base 0, %0d%% from the base root",
                     spare_row, 4 * spare_word, root_difference({1'b1, 18'b0}, new_root),
                     root_difference(old_root, new_root)));
      if (root_difference({1'b1, 18'b0}, new_root) < 50 || root_difference(old_root, new_root) < 50)
        fail("the spare root trie does not tell the roots apart");

      // enable written under keys in every cycle after a core reset, at several distances from it
      set_traffic(100, 1);
      for (int phase = 0; phase < 6; phase++) begin
        core_cycles(30);
        rst_n_next = 1'b0;
        core_cycles(2 + phase % 3);
        rst_n_next = 1'b1;
        core_cycles(12 + 3 * phase);
        if (reference.root !== '0)
          fail("root not cleared by the core reset");
        table_write(TARGET_ROOT, 0, 256'(new_root));
        wait_write_idle();
        core_cycles(30);
      end

      // lookup disabled and enabled again, then the root swapped with lookups enabled
      table_write(TARGET_ROOT, 0, 256'({1'b0, new_root[17:0]}));
      core_cycles($urandom_range(5, 40));
      table_write(TARGET_ROOT, 0, 256'(new_root));
      for (int i = 0; i < 10; i++) begin
        core_cycles($urandom_range(0, 40));
        table_write(TARGET_ROOT, 0, 256'(i % 2 == 0 ? old_root : new_root));
      end
      table_write(TARGET_ROOT, 0, 256'(old_root));
      wait_idle();
      drain();
      case_checked = 1'b1;
      lookup_case_keys(2);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // AXI TRANSFERS AROUND A CORE RESET
    int stream_aw_edges[$];
    int stream_ar_edges[$];

    // AW and W to WDATA6 and AR of ID offered in every aclk cycle, with B and R taken at once. A transfer
    // offered is kept until its handshake, and none is started after aclk_cycles.
    task automatic axi_stream(int aclk_cycles, bit writes, bit reads);
      bit aw_done;
      bit w_done;
      bit write_open;
      bit read_open;
      logic [31:0] data;
      data = $urandom;
      aw_done = 1'b0;
      w_done = 1'b0;
      write_open = writes;
      read_open = reads;
      if (writes)
        axi_next.bready = 1'b1;
      if (reads)
        axi_next.rready = 1'b1;
      for (int i = 0; (write_open || read_open) && i < POLL_LIMIT; i++) begin
        if (writes) begin
          axi_next.awvalid = write_open && !aw_done;
          axi_next.awaddr = ADDR_WDATA + 24;
          axi_next.wvalid = write_open && !w_done;
          axi_next.wdata = data;
          axi_next.wstrb = 4'hF;
        end
        if (reads) begin
          axi_next.arvalid = read_open;
          axi_next.araddr = ADDR_ID;
        end
        axi_sample();
        if (writes && s_axi_bvalid && s_axi_bresp !== RESP_OKAY)
          fail("streamed WDATA write answered with SLVERR");
        if (reads && s_axi_rvalid && (s_axi_rresp !== RESP_OKAY || s_axi_rdata !== ID_VALUE))
          fail($sformatf("streamed read of ID gave 0x%08h", s_axi_rdata));
        if (writes && s_axi_awvalid && s_axi_awready) begin
          aw_done = 1'b1;
          stream_aw_edges.push_back(cycle + 1);
        end
        if (writes && s_axi_wvalid && s_axi_wready)
          w_done = 1'b1;
        if (reads && s_axi_arvalid && s_axi_arready) begin
          stream_ar_edges.push_back(cycle + 1);
          read_open = i < aclk_cycles;
        end
        if (aw_done && w_done) begin
          wdata_shadow[6] = data;
          data = $urandom;
          aw_done = 1'b0;
          w_done = 1'b0;
          write_open = i < aclk_cycles;
        end
        axi_drive();
      end
      if (write_open || read_open)
        fail("streamed transfer never accepted");
      if (writes) begin
        axi_next.awvalid = 1'b0;
        axi_next.wvalid = 1'b0;
      end
      if (reads)
        axi_next.arvalid = 1'b0;
      axi_drive();
      axi_drive();
      if (writes)
        axi_next.bready = 1'b0;
      if (reads)
        axi_next.rready = 1'b0;
    endtask

    // First handshake edge after edge 'after' in a list, -1 for none
    function automatic int first_after(ref int edges[$], input int after);
      foreach (edges[i])
        if (edges[i] > after)
          return edges[i];
      return -1;
    endfunction

    // rst_n low for low_edges aclk edges. Phase 0 drives it just after an aclk edge, so clk samples it one edge
    // before aclk does; phase 1 just after the clk edge between, so both sample it at the same edge. Modes:
    // 0 AW, W and AR streamed; 1 a readback CMD accepted at A0; 2 a write CMD accepted at A0; 3 a readback CMD
    // first offered at r0. AR is streamed in every mode.
    task automatic reset_round(int phase, int low_edges, int mode);
      int edge_e;
      int expected_r0;
      int expected_r1;
      int resets_before;
      int slice;
      int row;
      logic [31:0] value;
      logic [255:0] data;
      wait_idle();
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      stream_aw_edges.delete();
      stream_ar_edges.delete();
      slice = $urandom_range(SLICES - 1);
      row = $urandom_range(255);
      if (mode == 2)
        stage_data(TARGET_S2B, reference.read(TARGET_S2B, row) ^ (256'd3 << 95));
      core_cycles(20);
      axi_drive();
      edge_e = cycle;
      expected_r0 = edge_e + 4;
      expected_r1 = edge_e + 2 * low_edges + 4;
      resets_before = core_resets;
      if (mode == 1 || mode == 3) begin
        readback_expected = reference.read(TARGET_S3A, row);
        readback_known = reference.is_known(TARGET_S3A, row);
        readback_slice = slice;
        readback_target = TARGET_S3A;
        readback_row = row;
      end
      fork
        begin
          if (phase == 1)
            core_drive();
          rst_n_next = 1'b0;
          repeat (low_edges)
            axi_drive();
          if (phase == 1)
            core_drive();
          rst_n_next = 1'b1;
        end
        axi_stream(2 * low_edges + 6, mode == 0, 1'b1);
        begin
          case (mode)
            1: start_command(command_word(1, 0, TARGET_S3A, row, slice));
            2: start_command(command_word(0, 0, TARGET_S2B, row, slice));
            3: begin
              axi_drive();
              start_command(command_word(1, 0, TARGET_S3A, row, slice));
            end
            default: ;
          endcase
        end
      join
      core_cycles(8);

      if (core_resets != resets_before + 1 || core_reset_edge != expected_r0 || core_release_edge != expected_r1)
        fail($sformatf("bench saw r0 %0d r1 %0d for a reset expected at %0d to %0d", core_reset_edge,
                       core_release_edge, expected_r0, expected_r1));
      if (first_after(stream_ar_edges, expected_r0 - 2) != expected_r1 + 2)
        fail($sformatf("first AR handshake after the reset at edge %0d, expected %0d",
                       first_after(stream_ar_edges, expected_r0 - 2), expected_r1 + 2));
      if (mode == 0 && first_after(stream_aw_edges, expected_r0 - 2) != expected_r1 + 2)
        fail($sformatf("first AW handshake after the reset at edge %0d, expected %0d",
                       first_after(stream_aw_edges, expected_r0 - 2), expected_r1 + 2));
      if ((mode == 1 || mode == 2) && write_accept_edge != expected_r0 - 2)
        fail($sformatf("CMD accepted at edge %0d, expected A0 = %0d", write_accept_edge, expected_r0 - 2));
      if (mode == 3 && write_accept_edge != expected_r1 + 2)
        fail($sformatf("CMD offered at r0 accepted at edge %0d, expected %0d", write_accept_edge,
                       expected_r1 + 2));

      if (mode == 3) begin
        // the command came after the reset and runs as usual
        readback_busy = 1'b1;
        rdata_valid = 1'b0;
        readback_finish(data);
        reg_check(ADDR_IRQ_STATUS, 32'h2, '1, "after a readback taken after the reset");
      end else begin
        // a command taken at A0 stands in progress and is dropped
        reg_check(ADDR_STATUS, 32'h0, '1, "after a core reset");
        reg_check(ADDR_RDATA, 32'h0, '1, "after a core reset");
        if (mode == 1)
          reg_check(ADDR_IRQ_STATUS, 32'h0, '1, "after a readback dropped by the core reset");
        if (mode == 2)
          table_readback(slice, TARGET_S2B, row);
      end
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
    endtask

    // A CMD accepted at A0 stands in progress when the core reset acts, so the STATUS read offered from A0 on
    // must give 0 at r1+2. rst_n falls just after the clk edge before A0. Kinds: 0 row write, 1 fill, 2 readback.
    task automatic command_at_reset(int kind, int low_edges);
      string what;
      int edge_e;
      int expected_r0;
      int expected_r1;
      int resets_before;
      int slice;
      int row;
      logic [31:0] command;
      logic [31:0] value;
      wait_idle();
      reg_write(ADDR_IRQ_STATUS, 32'h3);
      slice = $urandom_range(SLICES - 1);
      row = 5;
      case (kind)
        0: begin
          what = "row write";
          stage_data(TARGET_RES, reference.read(TARGET_RES, row) ^ (256'h3 << 33));
          command = command_word(0, 0, TARGET_RES, row, 0);
        end
        1: begin
          what = "fill";
          stage_data(TARGET_RES, reference.read(TARGET_RES, 0) ^ (256'h3 << 65));
          command = command_word(0, 1, TARGET_RES, 0, 0);
        end
        default: begin
          what = "readback";
          command = command_word(1, 0, TARGET_RES, row, slice);
        end
      endcase
      core_cycles(20);
      axi_drive();
      edge_e = cycle;
      expected_r0 = edge_e + 4;
      expected_r1 = edge_e + 2 * low_edges + 4;
      resets_before = core_resets;
      fork
        begin
          core_drive();
          rst_n_next = 1'b0;
          repeat (low_edges)
            axi_drive();
          core_drive();
          rst_n_next = 1'b1;
        end
        start_command(command, 0, 1);
        begin
          axi_drive();
          reg_read(ADDR_STATUS, value);
          if (read_accept_edge != expected_r1 + 2)
            fail($sformatf("STATUS read offered from A0 %0d accepted at edge %0d, expected r1+2 = %0d",
                           expected_r0 - 2, read_accept_edge, expected_r1 + 2));
          if (value !== 32'h0)
            fail($sformatf("STATUS 0x%08h at r1+2 = edge %0d, %s CMD accepted at A0 = %0d, rst_n low at %0d aclk edges",
                           value, read_accept_edge, what, expected_r0 - 2, low_edges));
        end
      join
      note($sformatf("reset_transfer: %s CMD at A0 %0d, reset %0d to %0d", what, expected_r0 - 2, core_reset_edge,
                     core_release_edge));

      if (core_resets != resets_before + 1 || core_reset_edge != expected_r0 || core_release_edge != expected_r1)
        fail($sformatf("bench saw r0 %0d r1 %0d for a reset expected at %0d to %0d", core_reset_edge,
                       core_release_edge, expected_r0, expected_r1));
      if (write_accept_edge != expected_r0 - 2)
        fail($sformatf("CMD accepted at edge %0d, expected A0 = %0d", write_accept_edge, expected_r0 - 2));

      // no trace of the command once the reset has passed
      for (int i = 0; i < 32; i++) begin
        reg_read(ADDR_STATUS, value);
        if (value !== 32'h0) begin
          fail($sformatf("STATUS 0x%08h at edge %0d, %0d edges after r1, after a dropped %s", value,
                         read_accept_edge, read_accept_edge - expected_r1, what));
          break;
        end
      end
      for (int k = 0; k < 8; k++)
        reg_check(12'(ADDR_RDATA + 4 * k), 32'h0, '1, {"after a dropped ", what});
      reg_check(ADDR_IRQ_STATUS, 32'h0, 32'h2, {"after a dropped ", what});

      // A dropped write may leave its row either way, and rows above a fill's first stay unchanged.
      while (uncertain_rows.size() > 0)
        table_readback(slice, uncertain_rows[0].target, uncertain_rows[0].row);
      if (kind == 1) begin
        table_readback(slice, TARGET_RES, 1);
        table_readback(slice, TARGET_RES, 255);
      end
      restore_target(TARGET_RES);
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
    endtask

    task automatic test_reset_transfer();
      int mode;
      int spacing_max;
      int spacing_min;
      int resets_before;
      load_base();
      save_tables();
      case_checked = 1'b0;
      set_traffic(55, 1);
      core_cycles(50);

      for (int round = 0; round < 8; round++) begin
        mode = round % 4;
        reset_round(round / 4, 1 + round % 3, mode);
        note($sformatf("reset_transfer: mode %0d phase %0d, reset %0d to %0d", mode, round / 4, core_reset_edge,
                       core_release_edge));
      end

      // CMD at A0 of a reset sampled at one aclk edge, after a control of two edges
      command_at_reset(0, 2);
      command_at_reset(0, 1);
      command_at_reset(2, 1);
      command_at_reset(1, 1);

      // a pulse of one clk cycle that no aclk edge samples, during a fill and streamed transfers
      stage_data(TARGET_S3B, '0);
      wait_write_idle();
      start_command(command_word(0, 1, TARGET_S3B, 0, 0));
      stream_ar_edges.delete();
      resets_before = core_resets;
      core_cycles(30);
      fork
        begin
          axi_drive();
          axi_drive();
          rst_n_next = 1'b0;
          core_drive();
          rst_n_next = 1'b1;
        end
        axi_stream(12, 1'b1, 1'b1);
      join
      if (core_resets != resets_before)
        fail("bench took a pulse that no aclk edge sampled as a reset");
      spacing_max = 0;
      spacing_min = 1 << 30;
      for (int i = 1; i < stream_ar_edges.size(); i++) begin
        spacing_max = stream_ar_edges[i] - stream_ar_edges[i - 1] > spacing_max ?
                      stream_ar_edges[i] - stream_ar_edges[i - 1] : spacing_max;
        spacing_min = stream_ar_edges[i] - stream_ar_edges[i - 1] < spacing_min ?
                      stream_ar_edges[i] - stream_ar_edges[i - 1] : spacing_min;
      end
      if (stream_ar_edges.size() < 4 || spacing_max != spacing_min)
        fail($sformatf("reads held up by a short rst_n pulse: %0d reads, spacing %0d to %0d",
                       stream_ar_edges.size(), spacing_min, spacing_max));
      reg_check(ADDR_STATUS, 32'h4, 32'h4, "in a fill after a short rst_n pulse");
      wait_idle();
      check_fill_rows(TARGET_S3B);
      restore_target(TARGET_S3B);
      wait_idle();
      note($sformatf("reset_transfer: %0d aclk edges in core resets checked for handshakes", reset_edges_checked));
      case_checked = 1'b1;
      read_case_lookups("base", PHASE_AFTER);
      lookup_case_keys(2);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // READBACK WAITING ON A BUSY SLICE
    // Readbacks of each SRAM target from each slice, in a gap between keys that read another row of the same
    // target with other content, so that a row captured a cycle early or late shows.
    task automatic readbacks_between_keys();
      int key_of_row[8][int];
      int neighbour_key[8];
      int neighbour_row[8];
      int read_row_of[8];
      logic [255:0] value;
      for (int i = 0; i < case_prefix.size(); i++) begin
        void'(reference.lookup(case_prefix[i]));
        for (int t = TARGET_S1A; t <= TARGET_RES; t++)
          if (reference.read_row[t] >= 0)
            key_of_row[t][reference.read_row[t]] = i;
      end
      for (int t = TARGET_S1A; t <= TARGET_RES; t++) begin
        neighbour_key[t] = -1;
        foreach (key_of_row[t][r])
          foreach (key_of_row[t][other])
            if (neighbour_key[t] < 0 && other != r && reference.read(t, other) !== reference.read(t, r)) begin
              neighbour_key[t] = key_of_row[t][r];
              neighbour_row[t] = r;
              read_row_of[t] = other;
            end
        if (neighbour_key[t] < 0)
          fail($sformatf("no two rows of target %0d with different content that keys read", t));
      end
      for (int n = 0; n < SLICES; n++)
        for (int t = TARGET_S1A; t <= TARGET_RES; t++) begin
          key_request_t request;
          if (neighbour_key[t] < 0)
            continue;
          request.prefix = case_prefix[neighbour_key[t]];
          request.case_index = -1;
          for (int k = 0; k < 300; k++)
            key_queue[n].push_back(request);
          readback_start(n, t, read_row_of[t]);
          gap_request[n] = 1'b1;
          readback_finish(value, n);
          key_queue[n].delete();
        end
    endtask

    // A readback waits on a busy slice while its row is written, and its gap comes in the cycle right after
    // the write's slot, so it must return the row just written.
    task automatic readbacks_behind_writes();
      logic [255:0] value;
      logic [255:0] data;
      int slice;
      int row;
      for (int index = 0; index < SLICES * (TARGET_ROOT + 1); index++) begin
        int target;
        target = index % (TARGET_ROOT + 1);
        slice = index / (TARGET_ROOT + 1);
        row = $urandom_range(255);
        offer_percent[slice] = 100;
        readback_start(slice, target, row);
        if (target == TARGET_ROOT)
          data = 256'(saved_root ^ 19'h00401);
        else
          data = reference.read(target, row) ^ (256'h3 << (64 * $urandom_range(1) + 33));
        gap_after_slot[slice] = 1'b1;
        table_write(target, row, data);
        wait_write_idle();
        readback_expected = reference.read(target, row);
        readback_finish(value, slice);
        if (gap_after_slot[slice])
          fail("no gap came after the write slot");
        table_write(target, row, target == TARGET_ROOT ? 256'(saved_root) : saved_rows[target][row]);
        offer_percent[slice] = 55;
      end
      wait_idle();
    endtask

    task automatic test_readback_wait();
      logic [31:0] status;
      logic [255:0] value;
      logic [255:0] original;
      logic [255:0] data;
      logic [63:0] prefix;
      logic [63:0] entry;
      result_t expected;
      int slice;
      int row;
      load_base();
      save_tables();
      case_checked = 1'b0;
      table_readback(0, TARGET_S1A, 0);

      // an S1 entry for a random key, in the row that the readback will read
      slice = $urandom_range(SLICES - 1);
      prefix = {$urandom, $urandom};
      void'(reference.lookup(prefix));
      row = reference.read_row[TARGET_S1A];
      original = reference.read(TARGET_S1A, row);

      set_traffic(100, 1);
      open_window();
      readback_start(slice, TARGET_S1A, row);
      reg_check(ADDR_STATUS, 32'h9, '1, "while a readback waits");
      reg_write(ADDR_CMD, command_word(1, 0, TARGET_S2A, 0, (slice + 3) % SLICES), 4'hF, RESP_SLVERR);
      reg_check(ADDR_CMD, cmd_shadow, '1, "after a second readback refused");
      reg_check(ADDR_STATUS, 32'h9, '1, "after a second readback refused");

      // a row write while the readback waits: its own slot in every slice, then done
      for (int pass = 0; pass < 2; pass++) begin
        entry = {1'b1, 1'b0, 10'($urandom_range(1, 1023)), 1'b1, 20'($urandom), prefix[63:40], 7'b0};
        entry[0] = ^entry;
        data = original;
        data[63:0] = entry;
        table_write(TARGET_S1A, row, data);
        wait_write_idle();
        read_status(status);
        if (status[3:0] !== 4'b1001)
          fail($sformatf("STATUS 0x%08h after a write while a readback waits", status));
        expected = reference.lookup(prefix);
        if (expected.hit !== 1'b1 || expected.nexthop !== entry[50:31])
          fail($sformatf("bench expected next hop 0x%05h from its S1 entry, reference gives %s", entry[50:31],
                         result_text(expected)));
        offer_together(prefix, -1, 8'hFF);
        core_cycles(40);
      end
      check_exact_credit("writes while a readback waits");

      // a fill while the readback waits, with no key offered in the write slots of the readback's slice
      gap_in_slot[slice] = 1'b1;
      stage_data(TARGET_S3B, '0);
      wait_write_idle();
      start_command(command_word(0, 1, TARGET_S3B, 0, 0));
      reg_check(ADDR_STATUS, 32'hD, '1, "in a fill while a readback waits");
      reg_write(ADDR_CMD, command_word(1, 0, TARGET_S2A, 0, (slice + 1) % SLICES), 4'hF, RESP_SLVERR);
      reg_write(ADDR_CMD, command_word(0, 0, TARGET_S2A, 0, 0), 4'hF, RESP_SLVERR);
      reg_write(ADDR_CMD, command_word(0, 1, TARGET_S2A, 0, 0), 4'hF, RESP_SLVERR);
      reg_check(ADDR_CMD, cmd_shadow, '1, "after commands refused in a fill");
      wait_write_idle();
      read_status(status);
      if (status[3:0] !== 4'b1001)
        fail($sformatf("STATUS 0x%08h: the readback did not wait through the fill's slots", status));
      gap_in_slot[slice] = 1'b0;
      restore_target(TARGET_S3B);
      wait_write_idle();

      // the gap: the readback returns the row as its own slot reads it
      readback_expected = reference.read(TARGET_S1A, row);
      reg_write(ADDR_IRQ_STATUS, 32'h2, 4'h1);
      gap_request[slice] = 1'b1;
      readback_finish(value, slice);
      reg_check(ADDR_IRQ_STATUS, 32'h2, 32'h2, "after the readback");
      window_open = 1'b0;

      // a readback refused while a fill is under way, and a fill that leaves STATUS bit 1 alone
      stage_data(TARGET_S3B, '0);
      wait_idle();
      start_command(command_word(0, 1, TARGET_S3B, 0, 0));
      reg_check(ADDR_STATUS, 32'h7, '1, "in a fill after a readback");
      reg_write(ADDR_CMD, command_word(1, 0, TARGET_S1A, row, slice), 4'hF, RESP_SLVERR);
      reg_write(ADDR_CMD, command_word(0, 0, TARGET_S1A, row, slice), 4'hF, RESP_SLVERR);
      reg_check(ADDR_CMD, cmd_shadow, '1, "after commands refused in a fill");
      wait_idle();
      reg_check(ADDR_STATUS, 32'h2, '1, "after a fill");
      restore_target(TARGET_S3B);
      table_write(TARGET_S1A, row, original);
      wait_idle();
      readbacks_between_keys();
      readbacks_behind_writes();
      case_checked = 1'b1;
      set_traffic(55, 1);
      lookup_case_keys(2);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    // COUNTER CLEAR
    int clears_at_result[SLICES];
    int clears_at_empty_edge = 0;
    int clears_in_write = 0;

    // 1 when the slice registered a result at the edge, 0 when not, -1 when the history has no record
    function automatic int result_at_edge(int slice, int edge_number);
      logic [95:0] earlier;
      bit have_earlier;
      have_earlier = 1'b0;
      foreach (count_history[slice][i]) begin
        if (count_history[slice][i].edge_number == edge_number) begin
          earlier = {count_history[slice][i].total_hits, count_history[slice][i].total_misses};
          have_earlier = 1'b1;
        end
        if (have_earlier && count_history[slice][i].edge_number == edge_number + 1)
          return {count_history[slice][i].total_hits, count_history[slice][i].total_misses} != earlier;
      end
      return -1;
    endfunction

    // A snapshot with random bits in the unused fields of CNT_SELECT
    task automatic snapshot(input int slice, input bit clear, output int snapshot_edge);
      logic [31:0] select;
      select = ($urandom & 32'hFFFF_FEF8) | (clear ? 32'h100 : 32'h0) | 32'(slice);
      reg_write(ADDR_CNT_SELECT, select, 4'($urandom));
      check_snapshot(slice, clear, write_accept_edge, write_response_edge + 1, snapshot_edge);
      if (clear && snapshot_edge >= 0) begin
        case (result_at_edge(slice, snapshot_edge))
          1: clears_at_result[slice]++;
          0: clears_at_empty_edge++;
          default: ;
        endcase
      end
    endtask

    // The snapshot registers as the bench expects them, with no write of CNT_SELECT
    task automatic check_snapshot_registers(logic [47:0] hits, logic [47:0] misses, string what);
      reg_check(ADDR_CNT_HIT_LO, hits[31:0], '1, what);
      reg_check(ADDR_CNT_HIT_HI, 32'(hits[47:32]), '1, what);
      reg_check(ADDR_CNT_MISS_LO, misses[31:0], '1, what);
      reg_check(ADDR_CNT_MISS_HI, 32'(misses[47:32]), '1, what);
    endtask

    task automatic test_counter_clear();
      int snapshot_edge;
      int slice;
      int edge_e;
      int low_edges;
      int accept_edge;
      logic [47:0] hits;
      logic [47:0] misses;
      load_base();
      save_tables();
      reg_check(ADDR_ID, 32'h4C504D02, '1, "ID of release 1.1");
      foreach (clears_at_result[n])
        clears_at_result[n] = 0;

      // clearing snapshots of every slice with keys in every cycle, and a plain one between two of them
      set_traffic(100, 1);
      core_cycles(40);
      for (int n = 0; n < SLICES; n++) begin
        snapshot(n, 1'b1, snapshot_edge);
        reg_check(ADDR_CNT_SELECT, 32'h0, '1, "after a clearing write");
        snapshot((n + 1) % SLICES, 1'b0, snapshot_edge);
      end
      for (int n = 0; n < SLICES; n++) begin
        snapshot(n, 1'b0, snapshot_edge);
        snapshot(n, 1'b1, snapshot_edge);
      end

      // clearing snapshots while a fill of RES and the rewrite of its rows take slots
      case_checked = 1'b0;
      table_fill(TARGET_RES, '0);
      for (int n = 0; n < SLICES; n++) begin
        snapshot(n, 1'b1, snapshot_edge);
        if (pending_rows.size() > 0)
          clears_in_write++;
      end
      for (int r = 0; r < 256; r++)
        if (reference.read(TARGET_RES, r) !== saved_rows[TARGET_RES][r]) begin
          table_write(TARGET_RES, r, saved_rows[TARGET_RES][r]);
          if (r % 16 == 0) begin
            snapshot($urandom_range(SLICES - 1), 1'b1, snapshot_edge);
            if (last_slot_edge >= write_accept_edge || pending_rows.size() > 0)
              clears_in_write++;
          end
        end
      wait_idle();
      case_checked = 1'b1;
      check_all_counters();

      // a clearing write accepted at A0 of rst_n: answered, and the reset clears its snapshot
      case_checked = 1'b0;
      slice = $urandom_range(SLICES - 1);
      core_cycles(20);
      axi_drive();
      edge_e = cycle;
      low_edges = 2 + $urandom_range(1);
      fork
        begin
          rst_n_next = 1'b0;
          repeat (low_edges)
            axi_drive();
          rst_n_next = 1'b1;
        end
        reg_write(ADDR_CNT_SELECT, 32'h100 | 32'(slice), 4'($urandom));
      join
      if (write_accept_edge != edge_e + 2 || core_reset_edge != edge_e + 4)
        fail($sformatf("clearing write accepted at edge %0d and reset at edge %0d, expected %0d and %0d",
                       write_accept_edge, core_reset_edge, edge_e + 2, edge_e + 4));
      core_cycles(4);
      check_snapshot_registers('0, '0, "after a clearing write accepted at A0");

      // a clearing write offered while the core reset acts, taken in the first aclk cycle after it
      slice = $urandom_range(SLICES - 1);
      core_cycles(30);
      fork
        begin
          axi_drive();
          rst_n_next = 1'b0;
          repeat (2 + $urandom_range(2))
            axi_drive();
          rst_n_next = 1'b1;
        end
        begin
          wait (core_running === 1'b0);
          axi_drive();
          reg_write(ADDR_CNT_SELECT, 32'h100 | 32'(slice), 4'($urandom));
        end
      join
      if (write_accept_edge != core_release_edge + 2)
        fail($sformatf("clearing write offered in the core reset accepted at edge %0d, reset released at edge %0d",
                       write_accept_edge, core_release_edge));
      check_snapshot(slice, 1'b1, write_accept_edge, write_response_edge + 1, snapshot_edge);
      note($sformatf("counter_clear: write offered in the core reset taken at edge %0d, r1 %0d, snapshot edge %0d",
                     write_accept_edge, core_release_edge, snapshot_edge));
      table_write(TARGET_ROOT, 0, 256'(saved_root));
      wait_idle();
      case_checked = 1'b1;
      core_cycles(50);
      for (int n = 0; n < SLICES; n++)
        snapshot(n, 1'b0, snapshot_edge);

      // a clearing write offered while aresetn acts, taken in the first aclk cycle after it
      slice = $urandom_range(SLICES - 1);
      axi_drive();
      edge_e = cycle;
      fork
        begin
          aresetn_next = 1'b0;
          repeat (2)
            axi_drive();
          aresetn_next = 1'b1;
        end
        begin
          axi_drive();
          snapshot(slice, 1'b1, snapshot_edge);
        end
      join
      for (int k = 0; k < 8; k++)
        wdata_shadow[k] = '0;
      irq_enable_shadow = '0;
      cmd_shadow = '0;
      if (write_accept_edge != edge_e + 8)
        fail($sformatf("clearing write offered in aresetn accepted at edge %0d, expected %0d", write_accept_edge,
                       edge_e + 8));

      // a clearing write whose B response aresetn drops: both the snapshot and the restart, or neither. The
      // plain snapshot before it leaves values that the counts of the window can't equal.
      for (int round = 0; round < 2; round++) begin
        logic [47:0] old_hits;
        logic [47:0] old_misses;
        slice = $urandom_range(SLICES - 1);
        snapshot(slice, 1'b0, snapshot_edge);
        read_snapshot(old_hits, old_misses);
        axi_next.awvalid = 1'b1;
        axi_next.awaddr = ADDR_CNT_SELECT;
        axi_next.wvalid = 1'b1;
        axi_next.wdata = 32'h100 | 32'(slice);
        axi_next.wstrb = 4'($urandom);
        axi_next.bready = 1'b0;
        axi_sample();
        accept_edge = cycle + 1;
        if (!(s_axi_awready && s_axi_wready))
          fail("AXI slave not ready for the clearing write");
        axi_drive();
        axi_next.awvalid = 1'b0;
        axi_next.wvalid = 1'b0;
        repeat (round)
          axi_drive();
        aresetn_next = 1'b0;
        axi_drive();
        axi_drive();
        aresetn_next = 1'b1;
        for (int k = 0; k < 8; k++)
          wdata_shadow[k] = '0;
        irq_enable_shadow = '0;
        cmd_shadow = '0;
        core_cycles(20);
        read_snapshot(hits, misses);
        if (hits == old_hits && misses == old_misses)
          note($sformatf("counter_clear: clearing write cut by aresetn after %0d aclk cycles not taken", round + 1));
        else begin
          note($sformatf("counter_clear: clearing write cut by aresetn after %0d aclk cycles taken", round + 1));
          void'(judge_snapshot(slice, 1'b1, hits, misses, accept_edge, accept_edge + 17));
        end
      end

      // clearing snapshots of every slice since the last rst_n
      for (int n = 0; n < SLICES; n++)
        snapshot(n, 1'b1, snapshot_edge);
      for (int n = SLICES - 1; n >= 0; n--)
        snapshot(n, 1'b1, snapshot_edge);

      // sums over the run, CNT_SELECT reading 0, and one snapshot of every slice
      drain();
      reg_check(ADDR_CNT_SELECT, 32'h0, '1, "at the end");
      for (int n = 0; n < SLICES; n++) begin
        snapshot(n, 1'b0, snapshot_edge);
        note($sformatf("counter_clear: slice %0d clearing snapshots %0d hits %0d misses, last %0d hits %0d misses, ports %0d hits %0d misses",
                       n, cleared_hits[n], cleared_misses[n], hit_count[n], miss_count[n], total_hits[n],
                       total_misses[n]));
        if (clears_at_result[n] == 0)
          fail($sformatf("slice %0d: no clearing snapshot at an edge with a result", n));
      end
      if (clears_in_write == 0)
        fail("no clearing snapshot while a table write was under way");
      note($sformatf("counter_clear: %0d clearing snapshots, %0d at an edge without a result, %0d during writes",
                     clearing_snapshots, clears_at_empty_edge, clears_in_write));
    endtask

    // READBACK SELECT
    // A row that differs from the given content, for two readbacks whose rows must not be mixed up
    task automatic differing_row(input logic [255:0] content, output int target, output int row);
      for (int i = 0; i < 1000; i++) begin
        target = $urandom_range(TARGET_RES);
        row = $urandom_range(255);
        if (reference.is_known(target, row) && reference.read(target, row) !== content)
          return;
      end
      fail("no row found that differs from the readback's row");
    endtask

    // A readback of the slice with its one gap at a chosen cycle, after a readback of another slice that the
    // slice waited through with keys in every cycle. The slice must ignore the other's readback, so the gap
    // before its own command arrives is left unused and a second gap serves.
    task automatic readback_after_other(int slice, int gap_delay);
      logic [255:0] value;
      int other;
      int target;
      int row;
      int other_target;
      int other_row;
      other = (slice + 1 + $urandom_range(SLICES - 2)) % SLICES;
      target = $urandom_range(TARGET_ROOT);
      row = $urandom_range(255);
      differing_row(reference.read(target, row), other_target, other_row);
      readback_start(other, other_target, other_row);
      gap_request[other] = 1'b1;
      readback_finish(value, other);
      wait_idle();
      fork
        readback_start(slice, target, row);
        begin
          core_cycles(gap_delay);
          gap_request[slice] = 1'b1;
        end
      join
      core_cycles(30);
      gap_request[slice] = 1'b1;
      readback_finish(value);
    endtask

    task automatic test_readback_select();
      load_base();
      save_tables();
      set_traffic(100, 1);
      for (int slice = 0; slice < SLICES; slice++)
        for (int gap_delay = 0; gap_delay < 10; gap_delay++)
          readback_after_other(slice, gap_delay);
      set_traffic(55, 1);
      core_cycles(200);
      drain();
      check_all_counters();
      check_error_log();
    endtask

    task automatic run_test(string name);
      case (name)
        "workload":     test_workload();
        "update_load":  test_update_load();
        "root_swap":    test_root_swap();
        "stage_load":   test_stage_load();
        "parity":       test_parity();
        "reset_core":   test_reset_core();
        "reset_axi":    test_reset_axi();
        "axi_protocol": test_axi_protocol();
        "fill_staging": test_fill_staging();
        "enable_traffic": test_enable_traffic();
        "reset_transfer": test_reset_transfer();
        "readback_wait": test_readback_wait();
        "counter_clear": test_counter_clear();
        "readback_select": test_readback_select();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // Both resets between two tests of one run, as at power-up. The tables survive them, and the next test
    // starts with lookups disabled, idle registers and cleared counters.
    task automatic restart();
      int resets_before;
      resets_before = core_resets;
      power_up();
      irq_enable_shadow = '0;
      cmd_shadow = '0;
      if (core_resets != resets_before + 1)
        fail($sformatf("%0d core resets seen between the tests, expected 1", core_resets - resets_before));
    endtask

  endclass

  lpm_bench bench = new();

  // MAIN
  initial begin : main
    string next_test;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", next_test))
      next_test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s seed %0d", test_name, seed));
    bench.reference_self_test();
    bench.power_up();
    bench.run_test(test_name);
    bench.drain();
    if (failures > 0)
      $fatal(1, "BENCH FAIL: %0d failures", failures);

    // second test of the run
    if (next_test != "") begin
      note($sformatf("test %s passed, then test %s", test_name, next_test));

      // The second test starts from the seed, so its draws do not depend on the first.
      void'($urandom(seed));
      bench.restart();
      bench.run_test(next_test);
      bench.drain();
      if (failures > 0)
        $fatal(1, "BENCH FAIL: %0d failures in test %s", failures, next_test);
    end

    note($sformatf("%0d results checked, %0d of them against the model, %0d readbacks, %0d counter snapshots (%0d clearing)",
                   results_seen, model_checked, readbacks_checked, snapshots_checked, clearing_snapshots));
    $display("BENCH PASS");
    $finish;
  end

endmodule
