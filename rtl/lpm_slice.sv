// One lookup slice: key input, three hashed stages, the trie stage and the table port.
module lpm_slice #(
  parameter int WAYS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // KEYS AND RESULTS
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [63:0]  key_prefix,
  input  logic [15:0]  key_tag,
  output logic         res_valid,
  output logic         res_hit,
  output logic [19:0]  res_nexthop,
  output logic [15:0]  res_tag,

  // UPDATE BUS AND READBACK
  input  logic         upd_valid,
  input  logic         upd_op,
  input  logic [3:0]   upd_target,
  input  logic [7:0]   upd_row,
  input  logic [255:0] upd_data,
  input  logic         upd_sel,
  output logic         rb_done,
  input  logic [2:0]   rb_word,
  output logic [31:0]  rb_data,

  // PARITY ERRORS
  output logic         err_valid,
  output logic [3:0]   err_target,
  output logic [7:0]   err_row,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,                 // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // WAYS RANGE
  // An illegal WAYS stops elaboration here, at a module that does not exist.
  if (WAYS < 2 || WAYS > 4) begin : g_ways_out_of_range
    lpm_slice_ways_must_be_2_3_or_4 u_ways_check ();
  end

  assign scan_out = 2'b00;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // KEY INPUT
  logic        write_slot;
  logic        lookup_enable;
  logic        key_valid_q;
  logic        key_active_q;
  logic [63:0] key_prefix_q;
  logic [15:0] key_tag_q;

  lpm_key_input u_key_input (
    .clk           (clk),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_prefix    (key_prefix),
    .key_tag       (key_tag),
    .write_slot    (write_slot),
    .lookup_enable (lookup_enable),
    .out_valid     (key_valid_q),
    .out_active    (key_active_q),
    .out_prefix    (key_prefix_q),
    .out_tag       (key_tag_q)
  );

  // TABLE PORT
  logic [255:0]      bus_data;
  logic [7:0]        s1_row;
  logic [7:0]        s2_row;
  logic [7:0]        s3_row;
  logic [7:0]        bitmap_row;
  logic [7:0]        result_row;
  logic [7:0]        op;
  logic [7:0]        we;
  logic [8:0][127:0] rdata;
  logic [7:0]        root_row;
  logic [9:0]        root_base;

  lpm_table_port u_table_port (
    .clk           (clk),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_op        (upd_op),
    .upd_target    (upd_target),
    .upd_row       (upd_row),
    .upd_data      (upd_data),
    .upd_sel       (upd_sel),
    .key_valid     (key_valid),
    .write_slot    (write_slot),
    .bus_data      (bus_data),
    .s1_row        (s1_row),
    .s2_row        (s2_row),
    .s3_row        (s3_row),
    .bitmap_row    (bitmap_row),
    .result_row    (result_row),
    .op            (op),
    .we            (we),
    .rdata         (rdata),
    .lookup_enable (lookup_enable),
    .root_row      (root_row),
    .root_base     (root_base),
    .rb_word       (rb_word),
    .rb_done       (rb_done),
    .rb_data       (rb_data)
  );

  // SRAM CONTROL
  logic [8:0]      ce;
  logic [8:0][7:0] addr;

  // SRAMS
  lpm_sram_256x128 u_sram_s1a (.clk(clk), .ce(ce[0]), .we(we[0]), .addr(addr[0]), .wdata(bus_data[127:0]), .rdata(rdata[0]));
  lpm_sram_256x128 u_sram_s1b (.clk(clk), .ce(ce[1]), .we(we[1]), .addr(addr[1]), .wdata(bus_data[127:0]), .rdata(rdata[1]));
  lpm_sram_256x128 u_sram_s2a (.clk(clk), .ce(ce[2]), .we(we[2]), .addr(addr[2]), .wdata(bus_data[127:0]), .rdata(rdata[2]));
  lpm_sram_256x128 u_sram_s2b (.clk(clk), .ce(ce[3]), .we(we[3]), .addr(addr[3]), .wdata(bus_data[127:0]), .rdata(rdata[3]));
  lpm_sram_256x128 u_sram_s3a (.clk(clk), .ce(ce[4]), .we(we[4]), .addr(addr[4]), .wdata(bus_data[127:0]), .rdata(rdata[4]));
  lpm_sram_256x128 u_sram_s3b (.clk(clk), .ce(ce[5]), .we(we[5]), .addr(addr[5]), .wdata(bus_data[127:0]), .rdata(rdata[5]));
  lpm_sram_256x128 u_sram_bma (.clk(clk), .ce(ce[6]), .we(we[6]), .addr(addr[6]), .wdata(bus_data[127:0]), .rdata(rdata[6]));
  lpm_sram_256x128 u_sram_bmb (.clk(clk), .ce(ce[7]), .we(we[6]), .addr(addr[7]), .wdata(bus_data[255:128]), .rdata(rdata[7]));
  lpm_sram_256x128 u_sram_res (.clk(clk), .ce(ce[8]), .we(we[7]), .addr(addr[8]), .wdata(bus_data[127:0]), .rdata(rdata[8]));

  // S1: PREFIX 63:32
  logic                  s1_valid;
  logic                  s1_active;
  logic                  s1_hit;
  logic [31:0]           s1_entry;              // kind, node, payload
  logic [31:0]           s1_key;
  logic [15:0]           s1_tag;
  logic [31:0]           s1_low;
  logic [17:0]           s1_fault;

  lpm_hash_stage #(
    .KEY_WIDTH   (32),
    .CARRY_WIDTH (48),
    .WAYS        (WAYS)
  ) u_s1 (
    .clk         (clk),
    .rst_q       (rst_q),
    .scan_en     (scan_en),
    .in_valid    (key_valid_q),
    .in_active   (key_active_q),
    .in_key      (key_prefix_q[63:32]),
    .in_carry    ({key_tag_q, key_prefix_q[31:0]}),
    .table_row   (s1_row),
    .op_a        (op[0]),
    .op_b        (op[1]),
    .ce_a        (ce[0]),
    .addr_a      (addr[0]),
    .rdata_a     (rdata[0]),
    .ce_b        (ce[1]),
    .addr_b      (addr[1]),
    .rdata_b     (rdata[1]),
    .out_valid   (s1_valid),
    .out_active  (s1_active),
    .out_hit     (s1_hit),
    .out_entry   (s1_entry),
    .out_key     (s1_key),
    .out_carry   ({s1_tag, s1_low}),
    .out_fault   (s1_fault)
  );

  // S2 KEY: PROBE 48 AFTER A HIT, 16 AFTER A MISS
  // After S1 only the half of the prefix that holds the later probes is kept.
  logic [31:0]           s1_half;
  logic [9:0]            s1_last_node;
  logic [9:0]            s1_first_error;        // {valid, in SRAM b, row}

  assign s1_half = s1_hit ? s1_low : s1_key;
  assign s1_last_node = s1_entry[30:21] & {10{s1_hit}};
  assign s1_first_error = {s1_fault[17] | s1_fault[16], ~s1_fault[17], s1_fault[17] ? s1_fault[15:8] : s1_fault[7:0]};

  logic                  s2_valid;
  logic                  s2_active;
  logic                  s2_hit;
  logic [31:0]           s2_entry;              // kind, node, payload
  logic [26:0]           s2_key;                // {S1 hit, node, half 31:16}
  logic [15:0]           s2_tag;
  logic [15:0]           s2_low;
  logic [21:0]           s2_best;               // kind and payload of the S1 hit
  logic [9:0]            s2_error;
  logic [17:0]           s2_fault;

  lpm_hash_stage #(
    .KEY_WIDTH   (27),
    .CARRY_WIDTH (64),
    .WAYS        (WAYS)
  ) u_s2 (
    .clk         (clk),
    .rst_q       (rst_q),
    .scan_en     (scan_en),
    .in_valid    (s1_valid),
    .in_active   (s1_active),
    .in_key      ({s1_hit, s1_last_node, s1_half[31:16]}),
    .in_carry    ({s1_tag, s1_half[15:0], s1_entry[31], s1_entry[20:0], s1_first_error}),
    .table_row   (s2_row),
    .op_a        (op[2]),
    .op_b        (op[3]),
    .ce_a        (ce[2]),
    .addr_a      (addr[2]),
    .rdata_a     (rdata[2]),
    .ce_b        (ce[3]),
    .addr_b      (addr[3]),
    .rdata_b     (rdata[3]),
    .out_valid   (s2_valid),
    .out_active  (s2_active),
    .out_hit     (s2_hit),
    .out_entry   (s2_entry),
    .out_key     (s2_key),
    .out_carry   ({s2_tag, s2_low, s2_best, s2_error}),
    .out_fault   (s2_fault)
  );

  // S3 KEY: PROBE CODE {S1 HIT, S2 HIT}
  // After S2 a quarter of the prefix is kept. Its upper byte is the S3 infix, and the trie infix
  // after an S3 miss; its lower byte is the trie infix after an S3 hit.
  logic [15:0]           s2_quarter;
  logic [9:0]            s2_last_node;
  logic [21:0]           s2_last_entry;
  logic [10:0]           s2_first_error;        // {valid, target, row}

  assign s2_quarter = s2_hit ? s2_low : s2_key[15:0];
  assign s2_last_node = s2_hit ? s2_entry[30:21] : s2_key[25:16];
  assign s2_last_entry = s2_hit ? {s2_entry[31], s2_entry[20:0]} : s2_best;
  assign s2_first_error = s2_error[9] ? {1'b1, 1'b0, s2_error[8:0]}
                                      : {s2_fault[17] | s2_fault[16], 1'b1, ~s2_fault[17], s2_fault[17] ? s2_fault[15:8] : s2_fault[7:0]};

  logic                  s3_valid;
  logic                  s3_active;
  logic                  s3_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           s3_entry;              // no stage follows that needs the node
  logic [19:0]           s3_key;                // {code, node, infix}
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]           s3_tag;
  logic [7:0]            s3_low;
  logic [21:0]           s3_best;               // kind and payload of the S1 or S2 hit
  logic [10:0]           s3_error;
  logic [17:0]           s3_fault;

  lpm_hash_stage #(
    .KEY_WIDTH   (20),
    .CARRY_WIDTH (57),
    .WAYS        (WAYS)
  ) u_s3 (
    .clk         (clk),
    .rst_q       (rst_q),
    .scan_en     (scan_en),
    .in_valid    (s2_valid),
    .in_active   (s2_active),
    .in_key      ({s2_key[26], s2_hit, s2_last_node, s2_quarter[15:8]}),
    .in_carry    ({s2_tag, s2_quarter[7:0], s2_last_entry, s2_first_error}),
    .table_row   (s3_row),
    .op_a        (op[4]),
    .op_b        (op[5]),
    .ce_a        (ce[4]),
    .addr_a      (addr[4]),
    .rdata_a     (rdata[4]),
    .ce_b        (ce[5]),
    .addr_b      (addr[5]),
    .rdata_b     (rdata[5]),
    .out_valid   (s3_valid),
    .out_active  (s3_active),
    .out_hit     (s3_hit),
    .out_entry   (s3_entry),
    .out_key     (s3_key),
    .out_carry   ({s3_tag, s3_low, s3_best, s3_error}),
    .out_fault   (s3_fault)
  );

  // TRIE STAGE
  assign ce[7] = ce[6];
  assign addr[7] = addr[6];

  lpm_trie_stage u_trie (
    .clk           (clk),
    .rst_q         (rst_q),
    .scan_en       (scan_en),
    .in_valid      (s3_valid),
    .in_active     (s3_active),
    .in_found      (s3_key[19] | s3_key[18]),
    .in_hit        (s3_hit),
    .in_entry      ({s3_entry[31], s3_entry[20:0]}),
    .in_best       (s3_best),
    .in_infix_hit  (s3_low),
    .in_infix_miss (s3_key[7:0]),
    .in_tag        (s3_tag),
    .in_error      (s3_error),
    .in_fault      (s3_fault),
    .root_row      (root_row),
    .root_base     (root_base),
    .bitmap_row    (bitmap_row),
    .result_row    (result_row),
    .op_bitmap     (op[6]),
    .op_result     (op[7]),
    .ce_bitmap     (ce[6]),
    .addr_bitmap   (addr[6]),
    .rdata_bitmap  ({rdata[7], rdata[6]}),
    .ce_result     (ce[8]),
    .addr_result   (addr[8]),
    .rdata_result  (rdata[8]),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_nexthop   (res_nexthop),
    .res_tag       (res_tag),
    .err_valid     (err_valid),
    .err_target    (err_target),
    .err_row       (err_row)
  );

endmodule
