`timescale 1ns/1ps

module lpm_slice_tb;

  localparam int WATCHDOG_CYCLES = 60000;
  localparam int LATENCY = 10;              // acceptance edge to the slice result register
  localparam int BUS_SPACING = 12;          // edges from one bus command to the next
  localparam int READBACK_WINDOW = 16;      // readback slot to rb_done, at most
  localparam int RING = 16;

  localparam logic [3:0] S1A = 4'd0;
  localparam logic [3:0] S1B = 4'd1;
  localparam logic [3:0] BM = 4'd6;
  localparam logic [3:0] RES = 4'd7;
  localparam logic [3:0] ROOT = 4'd8;

  // TABLE CONTENT
  // Rows and expected results were computed with model/lpm_model.py. S1B row 0x24 and RES word 0x01 carry a
  // parity error on purpose.
  localparam logic [127:0] S1A_ROW_94 = 128'h0000000000000000_8058009190008681;
  localparam logic [127:0] S1A_ROW_94_SPARE = 128'h0000123456780001_8058009190008681;  // way 1 invalid, even parity
  localparam logic [127:0] S1B_ROW_24 = 128'h0000000000000001_0000000000000000;
  localparam logic [255:0] BM_ROW_10 = 256'h0003000000000000000000000000000000000000000000030003000000000000;
  localparam logic [127:0] RES_WORD_FF = 128'h00200601_00000000_00000000_00000000;
  localparam logic [127:0] RES_WORD_00 = 128'h0021E001_0020001A_00200800_0020001A;
  localparam logic [127:0] RES_WORD_01 = 128'h00000000_00000000_00000001_0020001A;
  localparam logic [18:0] ROOT_ENABLED = 19'h443FE;   // enable, row 0x10, base 0x3FE

  localparam int KEYS = 11;
  localparam int FIRST_ERROR_KEY = 8;

  typedef struct packed {
    logic [31:0] high;      // prefix[63:32], the low half is random
    logic        hit;
    logic [19:0] nexthop;
    logic        error;
    logic [3:0]  target;
    logic [7:0]  row;
  } key_entry_t;

  function automatic key_entry_t key_entry(int index);
    case (index)
      0:       return '{32'h2001_0DB8, 1'b1, 20'h00123, 1'b0, 4'd0, 8'h00};
      1:       return '{32'h3000_0000, 1'b1, 20'h00300, 1'b0, 4'd0, 8'h00};
      2:       return '{32'h3100_0000, 1'b1, 20'h0000D, 1'b0, 4'd0, 8'h00};
      3:       return '{32'h0123_4567, 1'b0, 20'h00000, 1'b0, 4'd0, 8'h00};
      4:       return '{32'h4000_0000, 1'b1, 20'h00400, 1'b0, 4'd0, 8'h00};
      5:       return '{32'h4100_0000, 1'b1, 20'h0000D, 1'b0, 4'd0, 8'h00};
      6:       return '{32'hF000_0000, 1'b1, 20'h0F000, 1'b0, 4'd0, 8'h00};
      7:       return '{32'h2001_DB80, 1'b0, 20'h00000, 1'b0, 4'd0, 8'h00};
      8:       return '{32'hF100_0000, 1'b0, 20'h00000, 1'b1, RES, 8'h01};
      9:       return '{32'hFF00_0000, 1'b0, 20'h00000, 1'b1, RES, 8'h01};
      default: return '{32'h5555_5555, 1'b0, 20'h00000, 1'b1, S1B, 8'h24};
    endcase
  endfunction

  // RUN OPTIONS
  int seed = 1;
  real period_ns = 0.909;
  real high_ns = 0.0;
  real low_ns = 0.0;
  real quarter_ns = 0.0;
  int reset_edges = 2;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [63:0]  key_prefix = '0;
  logic [15:0]  key_tag = '0;
  logic         res_valid;
  logic         res_hit;
  logic [19:0]  res_nexthop;
  logic [15:0]  res_tag;
  logic         upd_valid = 1'b0;
  logic         upd_op = 1'b0;
  logic [3:0]   upd_target = '0;
  logic [7:0]   upd_row = '0;
  logic [255:0] upd_data = '0;
  logic         upd_sel = 1'b0;
  logic         rb_done;
  logic [2:0]   rb_word = '0;
  logic [31:0]  rb_data;
  logic         err_valid;
  logic [3:0]   err_target;
  logic [7:0]   err_row;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  lpm_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_ready   (key_ready),
    .key_prefix  (key_prefix),
    .key_tag     (key_tag),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_nexthop (res_nexthop),
    .res_tag     (res_tag),
    .upd_valid   (upd_valid),
    .upd_op      (upd_op),
    .upd_target  (upd_target),
    .upd_row     (upd_row),
    .upd_data    (upd_data),
    .upd_sel     (upd_sel),
    .rb_done     (rb_done),
    .rb_word     (rb_word),
    .rb_data     (rb_data),
    .err_valid   (err_valid),
    .err_target  (err_target),
    .err_row     (err_row),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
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

  // RANDOM CHOICES
  // A bench generator of its own keeps the runs equal in every simulator.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CLOCK
  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    quarter_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      cycle = cycle + 1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #1;
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
  end

  // KEY SOURCE
  typedef enum int {LOAD_NONE, LOAD_HALF, LOAD_ALL, LOAD_SLOT_GAPS} key_load_t;
  typedef enum int {POOL_ANY, POOL_ERROR} key_pool_t;

  key_load_t key_load = LOAD_NONE;
  key_pool_t key_pool = POOL_ANY;
  int key_index = 0;                        // pool entry of the key on the pins

  function automatic void drive_keys();
    logic [31:0] draw;
    draw = next_random();
    case (key_load)
      LOAD_HALF: key_valid = draw[31];
      LOAD_ALL:  key_valid = 1'b1;
      LOAD_SLOT_GAPS: key_valid = key_ready !== 1'b0;      // gaps only in write slots
      default:   key_valid = 1'b0;
    endcase
    case (key_pool)
      POOL_ERROR: key_index = FIRST_ERROR_KEY + int'(draw[7:0]) % (KEYS - FIRST_ERROR_KEY);
      default:    key_index = int'(draw[7:0]) % KEYS;
    endcase
    key_prefix = {key_entry(key_index).high, next_random()};
    key_tag = draw[23:8];
  endfunction

  // One cycle: inputs change a quarter period after the rising edge.
  task automatic step();
    @(posedge clk);
    #(quarter_ns);
    drive_keys();
    rb_word = rb_word + 3'd3;
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step();
  endtask

  // MONITOR STATE
  // The monitor runs at the falling edge of cycle c. It judges the outputs of cycle c and takes the inputs that
  // edge c+1 will sample.
  int   first_low_edge = -1;                // first edge seen to sample rst_n low
  int   release_edge = -1;                  // first edge that samples rst_n high after a reset
  bit   in_reset = 1'b1;
  bit   ready_expected = 1'b0;
  bit   lookup_enable = 1'b0;               // root enable seen by the next key accepted

  int   due_cycle[RING];
  logic due_hit[RING];
  logic [19:0] due_nexthop[RING];
  logic [15:0] due_tag[RING];
  logic due_error[RING];
  logic [3:0] due_target[RING];
  logic [7:0] due_row[RING];
  bit   due_after_reset[RING];

  initial
    for (int i = 0; i < RING; i++) begin
      due_cycle[i] = -1;
      due_hit[i] = 1'b0;
      due_nexthop[i] = '0;
      due_tag[i] = '0;
      due_error[i] = 1'b0;
      due_target[i] = '0;
      due_row[i] = '0;
      due_after_reset[i] = 1'b0;
    end

  typedef enum int {READBACK_IDLE, READBACK_WAITING, READBACK_FLIGHT, READBACK_DONE} readback_state_t;

  readback_state_t readback_state = READBACK_IDLE;
  logic [255:0] readback_expected = '0;     // set before a readback is issued
  logic [255:0] readback_row = '0;
  int   readback_issue_edge = 0;
  int   readback_slot_edge = 0;
  int   readback_deadline = 0;
  bit   readback_row_known = 1'b0;
  int   readback_row_from = 0;
  logic [2:0] rb_word_sampled = '0;

  int   results_checked = 0;
  int   error_results_checked = 0;
  int   disabled_error_keys = 0;
  int   first_keys_after_reset = 0;
  int   dropped_error_lookups = 0;
  int   resets_after_power_up = 0;
  int   readbacks_done = 0;
  int   writes_sampled = 0;
  int   ready_low_cycles = 0;

  // MONITOR
  always @(negedge clk) begin
    int slot;
    bit ready_known;
    bit results_known;
    key_entry_t entry;

    ready_known = first_low_edge >= 0 && cycle >= first_low_edge;
    results_known = first_low_edge >= 0 && cycle > first_low_edge;

    // key_ready
    if (ready_known) begin
      if (key_ready !== ready_expected)
        fail($sformatf("key_ready %b, expected %b", key_ready, ready_expected));
      if (key_ready === 1'b0)
        ready_low_cycles++;
    end

    // results and error reports
    slot = cycle % RING;
    if (results_known) begin
      if (due_cycle[slot] == cycle) begin
        results_checked++;
        if (res_valid !== 1'b1)
          fail("res_valid low for a lookup accepted 10 edges before");
        else if (res_tag !== due_tag[slot] || res_hit !== due_hit[slot] || res_nexthop !== due_nexthop[slot])
          fail($sformatf("result tag %h hit %b next hop %h, expected tag %h hit %b next hop %h", res_tag, res_hit,
                         res_nexthop, due_tag[slot], due_hit[slot], due_nexthop[slot]));
        if (err_valid !== due_error[slot])
          fail($sformatf("err_valid %b target %h row %h, expected %b (tag %h)", err_valid, err_target, err_row,
                         due_error[slot], due_tag[slot]));
        else if (due_error[slot] && (err_target !== due_target[slot] || err_row !== due_row[slot]))
          fail($sformatf("error target %h row %h, expected target %h row %h", err_target, err_row,
                         due_target[slot], due_row[slot]));
        if (due_error[slot])
          error_results_checked++;
        if (due_after_reset[slot])
          first_keys_after_reset++;
        due_cycle[slot] = -1;
      end else begin
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid %b with no lookup due", res_valid));
        if (err_valid !== 1'b0)
          fail($sformatf("err_valid %b with no lookup due", err_valid));
      end
    end

    // readback done and data
    if (results_known) begin
      if (readback_state == READBACK_FLIGHT && rb_done === 1'b1 && cycle > readback_slot_edge) begin
        readback_state = READBACK_DONE;
        readback_row = readback_expected;
        readback_row_known = 1'b1;
        readback_row_from = cycle + 1;
        readbacks_done++;
      end else if (rb_done !== 1'b0) begin
        fail($sformatf("rb_done %b with no readback in flight", rb_done));
      end else if (readback_state == READBACK_FLIGHT && cycle >= readback_deadline) begin
        fail("no rb_done within the readback window");
        readback_state = READBACK_IDLE;
      end
      if (readback_row_known && cycle >= readback_row_from && rb_data !== readback_row[32 * rb_word_sampled +: 32])
        fail($sformatf("rb_data %h for word %0d, expected %h", rb_data, rb_word_sampled,
                       readback_row[32 * rb_word_sampled +: 32]));
    end
    rb_word_sampled = rb_word;

    // handshake at the next edge
    if (ready_known && key_valid === 1'b1 && key_ready === 1'b1) begin
      slot = (cycle + 1 + LATENCY) % RING;
      entry = key_entry(key_index);
      due_cycle[slot] = cycle + 1 + LATENCY;
      due_tag[slot] = key_tag;
      due_hit[slot] = lookup_enable ? entry.hit : 1'b0;
      due_nexthop[slot] = lookup_enable ? entry.nexthop : 20'h0;
      due_error[slot] = lookup_enable ? entry.error : 1'b0;
      due_target[slot] = entry.target;
      due_row[slot] = entry.row;
      due_after_reset[slot] = cycle == release_edge;
      if (!lookup_enable && entry.error)
        disabled_error_keys++;
    end

    // reset at the next edge
    // Lookups accepted at the edge that first samples rst_n low, and at the nine before it, are dropped. The
    // result registered at that edge still comes out.
    if (rst_n === 1'b0) begin
      if (first_low_edge < 0)
        first_low_edge = cycle + 1;
      for (int i = 0; i < RING; i++)
        if (due_cycle[i] > cycle + 1) begin
          if (due_error[i])
            dropped_error_lookups++;
          due_cycle[i] = -1;
        end
      if (!in_reset)
        resets_after_power_up++;
      in_reset = 1'b1;
      lookup_enable = 1'b0;
      if (readback_state != READBACK_DONE)
        readback_state = READBACK_IDLE;
      readback_row_known = 1'b0;
    end else if (in_reset && first_low_edge >= 0) begin
      in_reset = 1'b0;
      release_edge = cycle + 1;
    end

    // bus command at the next edge
    // A slot that carries a write is not free for a waiting readback, even with key_valid low.
    if (readback_state == READBACK_WAITING && key_valid === 1'b0 && ready_expected && cycle + 1 > readback_issue_edge) begin
      readback_state = READBACK_FLIGHT;
      readback_slot_edge = cycle + 1;
      readback_deadline = cycle + 1 + READBACK_WINDOW;
    end
    ready_expected = rst_n === 1'b1;
    if (rst_n === 1'b1 && upd_valid === 1'b1) begin
      if (upd_op === 1'b0 && upd_target <= ROOT) begin
        ready_expected = 1'b0;
        writes_sampled++;
        if (upd_target == ROOT)
          lookup_enable = upd_data[18];
      end
      if (upd_op === 1'b1 && upd_sel === 1'b1) begin
        readback_state = READBACK_WAITING;
        readback_issue_edge = cycle + 1;
        readback_row_known = 1'b0;
      end
    end
  end

  // BUS COMMANDS
  task automatic write_row(logic [3:0] target, logic [7:0] row, logic [255:0] data);
    upd_valid = 1'b1;
    upd_op = 1'b0;
    upd_target = target;
    upd_row = row;
    upd_data = data;
    upd_sel = next_random() % 2 == 1;
    step();
    upd_valid = 1'b0;
    idle(BUS_SPACING - 1);
  endtask

  task automatic start_readback(logic [3:0] target, logic [7:0] row, logic select, logic [255:0] expected);
    readback_expected = expected;
    upd_valid = 1'b1;
    upd_op = 1'b1;
    upd_target = target;
    upd_row = row;
    upd_sel = select;
    step();
    upd_valid = 1'b0;
  endtask

  task automatic finish_readback();
    int count;
    count = 0;
    while (readback_state != READBACK_DONE && count < 4 * READBACK_WINDOW) begin
      step();
      count++;
    end
    if (readback_state != READBACK_DONE)
      fail("readback did not complete");
    idle(10);
  endtask

  // RUN
  initial begin
    int done_before;

    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (seed % 2 == 0)
      reset_edges = 3;

    // POWER-UP RESET
    idle(4);
    rst_n = 1'b1;
    idle(4);

    // ZERO FILL WITH LOOKUPS DISABLED
    key_load = LOAD_HALF;
    key_pool = POOL_ANY;
    for (int target = 0; target < 8; target++)
      for (int row = 0; row < 256; row++)
        write_row(4'(target), 8'(row), '0);

    // ENTRIES
    write_row(S1A, 8'h94, {128'h0, S1A_ROW_94});
    write_row(S1B, 8'h24, {128'h0, S1B_ROW_24});
    write_row(BM, 8'h10, BM_ROW_10);
    write_row(RES, 8'hFF, {128'h0, RES_WORD_FF});
    write_row(RES, 8'h00, {128'h0, RES_WORD_00});
    write_row(RES, 8'h01, {128'h0, RES_WORD_01});

    // Target codes 9 to 15 take no slot and write nothing. These rows would give the S1B and RES errors if the
    // code were cut to three bits.
    write_row(4'd9, 8'hBB, 256'h1);
    write_row(4'd15, 8'h00, 256'h1);

    // ENABLE UNDER TRAFFIC
    key_load = LOAD_ALL;
    idle(20);
    write_row(ROOT, 8'h00, {237'h0, ROOT_ENABLED});
    idle(40);
    key_load = LOAD_HALF;
    idle(60);

    // READBACK WAITING FOR A GAP
    key_load = LOAD_ALL;
    idle(2);
    start_readback(BM, 8'h10, 1'b1, BM_ROW_10);
    idle(40);
    if (readback_state != READBACK_WAITING)
      fail("readback did not wait for a cycle without a key");
    key_load = LOAD_HALF;
    finish_readback();

    // READBACKS WITHOUT TRAFFIC
    key_load = LOAD_NONE;
    start_readback(S1B, 8'h24, 1'b1, {128'h0, S1B_ROW_24});
    finish_readback();
    start_readback(ROOT, 8'h00, 1'b1, {237'h0, ROOT_ENABLED});
    finish_readback();
    done_before = readbacks_done;
    start_readback(RES, 8'h00, 1'b0, {128'h0, RES_WORD_00});
    idle(40);
    if (readbacks_done != done_before)
      fail("a readback without upd_sel completed");

    // WRITES WHILE A READBACK WAITS
    // Keys come in every cycle but the write slots, so each write's slot has key_valid low and must not serve
    // the readback. The first readback reads another row than the write, the second the row being written.
    key_load = LOAD_ALL;
    idle(2);
    start_readback(BM, 8'h10, 1'b1, BM_ROW_10);
    key_load = LOAD_SLOT_GAPS;
    write_row(S1A, 8'h94, {128'h0, S1A_ROW_94_SPARE});
    write_row(RES, 8'hFF, {128'h0, RES_WORD_FF});
    if (readback_state != READBACK_WAITING)
      fail("readback did not wait through the write slots");
    key_load = LOAD_HALF;
    finish_readback();
    key_load = LOAD_ALL;
    idle(2);
    start_readback(S1A, 8'h94, 1'b1, {128'h0, S1A_ROW_94});
    key_load = LOAD_SLOT_GAPS;
    write_row(S1A, 8'h94, {128'h0, S1A_ROW_94});
    if (readback_state != READBACK_WAITING)
      fail("readback did not wait through the write slot");
    key_load = LOAD_HALF;
    finish_readback();

    // RESET IN MID-TRAFFIC
    // Keys in every cycle read a row with a parity error, so that a lookup with an error report is in every
    // pipeline stage when rst_n is sampled low. A readback is pending and must be dropped.
    key_load = LOAD_HALF;
    key_pool = POOL_ANY;
    idle(30);
    key_load = LOAD_ALL;
    key_pool = POOL_ERROR;
    idle(2);
    start_readback(RES, 8'h01, 1'b1, {128'h0, RES_WORD_01});
    idle(20);
    done_before = readbacks_done;
    rst_n = 1'b0;
    if (seed % 2 == 0)
      key_load = LOAD_HALF;
    idle(reset_edges);
    rst_n = 1'b1;
    key_load = LOAD_ALL;
    idle(30);
    key_load = LOAD_HALF;
    idle(30);
    if (readbacks_done != done_before)
      fail("a readback pending at reset completed");

    // AFTER RESET
    key_load = LOAD_NONE;
    start_readback(ROOT, 8'h00, 1'b1, 256'h0);
    finish_readback();
    key_load = LOAD_ALL;
    key_pool = POOL_ANY;
    idle(12);
    write_row(ROOT, 8'h00, {237'h0, ROOT_ENABLED});
    idle(40);
    key_load = LOAD_NONE;
    start_readback(S1A, 8'h94, 1'b1, {128'h0, S1A_ROW_94});
    finish_readback();
    start_readback(BM, 8'h10, 1'b1, BM_ROW_10);
    key_load = LOAD_HALF;
    finish_readback();
    key_load = LOAD_NONE;
    idle(20);

    // SUMMARY
    $display("results %0d, with errors %0d, error keys while disabled %0d, dropped with errors %0d",
             results_checked, error_results_checked, disabled_error_keys, dropped_error_lookups);
    $display("writes %0d, ready low %0d cycles, readbacks %0d, resets after power-up %0d",
             writes_sampled, ready_low_cycles, readbacks_done, resets_after_power_up);
    if (first_keys_after_reset != 1)
      fail($sformatf("%0d keys accepted in the first cycle after the reset, expected 1", first_keys_after_reset));
    if (dropped_error_lookups < LATENCY)
      fail($sformatf("only %0d lookups with errors cut by the reset", dropped_error_lookups));
    if (error_results_checked < 50 || results_checked < 1000)
      fail("too few results checked");
    if (readbacks_done != 8)
      fail($sformatf("%0d readbacks completed, expected 8", readbacks_done));
    if (resets_after_power_up != 1)
      fail($sformatf("%0d resets after power-up, expected 1", resets_after_power_up));
    if (failures != 0)
      $fatal(1, "BENCH FAIL: %0d failures", failures);
    $display("BENCH PASS");
    $finish;
  end

endmodule
