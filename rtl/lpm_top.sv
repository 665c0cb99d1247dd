// Lookup engine top with eight slices and the control units in the south strip.
module lpm_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         aresetn,

  // KEYS
  input  logic         key0_valid,
  output logic         key0_ready,
  input  logic [63:0]  key0_prefix,
  input  logic [15:0]  key0_tag,
  input  logic         key1_valid,
  output logic         key1_ready,
  input  logic [63:0]  key1_prefix,
  input  logic [15:0]  key1_tag,
  input  logic         key2_valid,
  output logic         key2_ready,
  input  logic [63:0]  key2_prefix,
  input  logic [15:0]  key2_tag,
  input  logic         key3_valid,
  output logic         key3_ready,
  input  logic [63:0]  key3_prefix,
  input  logic [15:0]  key3_tag,
  input  logic         key4_valid,
  output logic         key4_ready,
  input  logic [63:0]  key4_prefix,
  input  logic [15:0]  key4_tag,
  input  logic         key5_valid,
  output logic         key5_ready,
  input  logic [63:0]  key5_prefix,
  input  logic [15:0]  key5_tag,
  input  logic         key6_valid,
  output logic         key6_ready,
  input  logic [63:0]  key6_prefix,
  input  logic [15:0]  key6_tag,
  input  logic         key7_valid,
  output logic         key7_ready,
  input  logic [63:0]  key7_prefix,
  input  logic [15:0]  key7_tag,

  // RESULTS
  output logic         res0_valid,
  output logic         res0_hit,
  output logic [19:0]  res0_nexthop,
  output logic [15:0]  res0_tag,
  output logic         res1_valid,
  output logic         res1_hit,
  output logic [19:0]  res1_nexthop,
  output logic [15:0]  res1_tag,
  output logic         res2_valid,
  output logic         res2_hit,
  output logic [19:0]  res2_nexthop,
  output logic [15:0]  res2_tag,
  output logic         res3_valid,
  output logic         res3_hit,
  output logic [19:0]  res3_nexthop,
  output logic [15:0]  res3_tag,
  output logic         res4_valid,
  output logic         res4_hit,
  output logic [19:0]  res4_nexthop,
  output logic [15:0]  res4_tag,
  output logic         res5_valid,
  output logic         res5_hit,
  output logic [19:0]  res5_nexthop,
  output logic [15:0]  res5_tag,
  output logic         res6_valid,
  output logic         res6_hit,
  output logic [19:0]  res6_nexthop,
  output logic [15:0]  res6_tag,
  output logic         res7_valid,
  output logic         res7_hit,
  output logic [19:0]  res7_nexthop,
  output logic [15:0]  res7_tag,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  logic             core_reset_n;
  logic             core_rst_n;
  logic             rst_q;

  // Slice outputs
  logic [7:0]       slice_valid;
  logic [7:0]       slice_hit;
  logic [7:0][19:0] slice_nexthop;
  logic [7:0][15:0] slice_tag;
  logic [7:0]       rb_done;
  logic [7:0][31:0] rb_data;
  logic [7:0]       err_valid;
  logic [7:0][3:0]  err_target;
  logic [7:0][7:0]  err_row;

  // Result registers
  logic [7:0]       res_valid;
  logic [7:0]       res_hit;
  logic [7:0][19:0] res_nexthop;
  logic [7:0][15:0] res_tag;

  // Update bus, engine side and mid-span stage
  logic             upd_valid;
  logic             upd_op;
  logic [3:0]       upd_target;
  logic [7:0]       upd_row;
  logic [255:0]     upd_data;
  logic [7:0]       upd_sel;
  logic             bus_clk;
  logic             bus_valid;
  logic             bus_op;
  logic [3:0]       bus_target;
  logic [7:0]       bus_row;
  logic [255:0]     bus_data;
  logic [7:0]       bus_sel;

  // Readback
  logic [2:0]       rb_word;
  logic             captured;
  logic             copy_start;
  logic             copy_done;
  logic [255:0]     readback_row;
  logic [7:0]       readback_known;

  // AXI slave to registers
  logic             wr_request;
  logic [9:0]       wr_word;
  logic [31:0]      wr_data;
  logic [3:0]       wr_strb;
  logic             wr_done;
  logic             wr_error;
  logic [9:0]       rd_word;
  logic [31:0]      rd_data;
  logic             rd_error;

  // Registers to the core units
  logic             aclk_up;
  logic             done_event;
  logic             cmd_toggle;
  logic             cmd_op;
  logic             cmd_fill;
  logic [3:0]       cmd_target;
  logic [7:0]       cmd_row;
  logic [2:0]       cmd_slice;
  logic [255:0]     staging;
  logic             cmd_seen;
  logic             write_busy;
  logic             read_busy;
  logic [7:0]       read_select;
  logic             readback_valid;
  logic             err_clear_toggle;
  logic             err_clear_first;
  logic [7:0]       err_clear_mask;
  logic             err_clear_seen;
  logic [31:0]      err_first;
  logic [15:0]      err_count;
  logic [7:0]       err_sticky;
  logic             err_event;
  logic             snap_toggle;
  logic [2:0]       snap_select;
  logic             snap_clear;
  logic             snap_seen;
  logic             snap_known;
  logic [47:0]      snap_hit;
  logic [47:0]      snap_miss;

  // SLICES
  lpm_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key0_valid),
    .key_ready   (key0_ready),
    .key_prefix  (key0_prefix),
    .key_tag     (key0_tag),
    .res_valid   (slice_valid[0]),
    .res_hit     (slice_hit[0]),
    .res_nexthop (slice_nexthop[0]),
    .res_tag     (slice_tag[0]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[0]),
    .rb_done     (rb_done[0]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[0]),
    .err_valid   (err_valid[0]),
    .err_target  (err_target[0]),
    .err_row     (err_row[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  lpm_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key1_valid),
    .key_ready   (key1_ready),
    .key_prefix  (key1_prefix),
    .key_tag     (key1_tag),
    .res_valid   (slice_valid[1]),
    .res_hit     (slice_hit[1]),
    .res_nexthop (slice_nexthop[1]),
    .res_tag     (slice_tag[1]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[1]),
    .rb_done     (rb_done[1]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[1]),
    .err_valid   (err_valid[1]),
    .err_target  (err_target[1]),
    .err_row     (err_row[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  lpm_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key2_valid),
    .key_ready   (key2_ready),
    .key_prefix  (key2_prefix),
    .key_tag     (key2_tag),
    .res_valid   (slice_valid[2]),
    .res_hit     (slice_hit[2]),
    .res_nexthop (slice_nexthop[2]),
    .res_tag     (slice_tag[2]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[2]),
    .rb_done     (rb_done[2]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[2]),
    .err_valid   (err_valid[2]),
    .err_target  (err_target[2]),
    .err_row     (err_row[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  lpm_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key3_valid),
    .key_ready   (key3_ready),
    .key_prefix  (key3_prefix),
    .key_tag     (key3_tag),
    .res_valid   (slice_valid[3]),
    .res_hit     (slice_hit[3]),
    .res_nexthop (slice_nexthop[3]),
    .res_tag     (slice_tag[3]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[3]),
    .rb_done     (rb_done[3]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[3]),
    .err_valid   (err_valid[3]),
    .err_target  (err_target[3]),
    .err_row     (err_row[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  lpm_slice u_slice4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key4_valid),
    .key_ready   (key4_ready),
    .key_prefix  (key4_prefix),
    .key_tag     (key4_tag),
    .res_valid   (slice_valid[4]),
    .res_hit     (slice_hit[4]),
    .res_nexthop (slice_nexthop[4]),
    .res_tag     (slice_tag[4]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[4]),
    .rb_done     (rb_done[4]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[4]),
    .err_valid   (err_valid[4]),
    .err_target  (err_target[4]),
    .err_row     (err_row[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  lpm_slice u_slice5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key5_valid),
    .key_ready   (key5_ready),
    .key_prefix  (key5_prefix),
    .key_tag     (key5_tag),
    .res_valid   (slice_valid[5]),
    .res_hit     (slice_hit[5]),
    .res_nexthop (slice_nexthop[5]),
    .res_tag     (slice_tag[5]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[5]),
    .rb_done     (rb_done[5]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[5]),
    .err_valid   (err_valid[5]),
    .err_target  (err_target[5]),
    .err_row     (err_row[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  lpm_slice u_slice6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key6_valid),
    .key_ready   (key6_ready),
    .key_prefix  (key6_prefix),
    .key_tag     (key6_tag),
    .res_valid   (slice_valid[6]),
    .res_hit     (slice_hit[6]),
    .res_nexthop (slice_nexthop[6]),
    .res_tag     (slice_tag[6]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[6]),
    .rb_done     (rb_done[6]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[6]),
    .err_valid   (err_valid[6]),
    .err_target  (err_target[6]),
    .err_row     (err_row[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  lpm_slice u_slice7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .key_valid   (key7_valid),
    .key_ready   (key7_ready),
    .key_prefix  (key7_prefix),
    .key_tag     (key7_tag),
    .res_valid   (slice_valid[7]),
    .res_hit     (slice_hit[7]),
    .res_nexthop (slice_nexthop[7]),
    .res_tag     (slice_tag[7]),
    .upd_valid   (bus_valid),
    .upd_op      (bus_op),
    .upd_target  (bus_target),
    .upd_row     (bus_row),
    .upd_data    (bus_data),
    .upd_sel     (bus_sel[7]),
    .rb_done     (rb_done[7]),
    .rb_word     (rb_word),
    .rb_data     (rb_data[7]),
    .err_valid   (err_valid[7]),
    .err_target  (err_target[7]),
    .err_row     (err_row[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  // Chains 16 to 18 are the top's own and are stitched after placement.
  assign scan_out[18:16] = 3'b000;

  // CORE RESET
  // The core takes rst_n from the AXI slave's aclk sample, so that the slave refuses transfers
  // before the core reset acts (see the slave).
  always_ff @(posedge clk) begin
    core_rst_n <= core_reset_n;
  end

  // BUS STAGE
  // One register at mid-span, so every slice sees a command after the same number of edges.
  always_ff @(posedge clk) begin
    rst_q <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= upd_valid;
    end
  end

  lpm_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_op <= upd_op;
    bus_target <= upd_target;
    bus_row <= upd_row;
    bus_data <= upd_data;
    bus_sel <= upd_sel;
  end

  // UPDATE ENGINE
  lpm_update_engine u_update_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .aclk_up        (aclk_up),
    .cmd_toggle     (cmd_toggle),
    .cmd_op         (cmd_op),
    .cmd_fill       (cmd_fill),
    .cmd_target     (cmd_target),
    .cmd_row        (cmd_row),
    .cmd_slice      (cmd_slice),
    .cmd_data       (staging),
    .cmd_seen       (cmd_seen),
    .write_busy     (write_busy),
    .read_busy      (read_busy),
    .readback_valid (readback_valid),
    .done_event     (done_event),
    .upd_valid      (upd_valid),
    .upd_op         (upd_op),
    .upd_target     (upd_target),
    .upd_row        (upd_row),
    .upd_data       (upd_data),
    .upd_sel        (upd_sel),
    .read_select    (read_select),
    .captured       (captured),
    .copy_start     (copy_start),
    .copy_done      (copy_done)
  );

  // READBACK
  lpm_readback u_readback (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .select     (read_select),
    .rb_done    (rb_done),
    .rb_data    (rb_data),
    .rb_word    (rb_word),
    .captured   (captured),
    .copy_start (copy_start),
    .copy_done  (copy_done),
    .row        (readback_row),
    .row_known  (readback_known)
  );

  // ERROR LOG
  lpm_error_log u_error_log (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .aclk_up      (aclk_up),
    .err_valid    (err_valid),
    .err_target   (err_target),
    .err_row      (err_row),
    .clear_toggle (err_clear_toggle),
    .clear_first  (err_clear_first),
    .clear_mask   (err_clear_mask),
    .clear_seen   (err_clear_seen),
    .first        (err_first),
    .count        (err_count),
    .sticky       (err_sticky),
    .report_event (err_event)
  );

  // RESULTS AND COUNTERS
  lpm_result_regs u_result_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slice_valid   (slice_valid),
    .slice_hit     (slice_hit),
    .slice_nexthop (slice_nexthop),
    .slice_tag     (slice_tag),
    .res_valid     (res_valid),
    .res_hit       (res_hit),
    .res_nexthop   (res_nexthop),
    .res_tag       (res_tag)
  );

  assign res0_valid = res_valid[0];
  assign res0_hit = res_hit[0];
  assign res0_nexthop = res_nexthop[0];
  assign res0_tag = res_tag[0];
  assign res1_valid = res_valid[1];
  assign res1_hit = res_hit[1];
  assign res1_nexthop = res_nexthop[1];
  assign res1_tag = res_tag[1];
  assign res2_valid = res_valid[2];
  assign res2_hit = res_hit[2];
  assign res2_nexthop = res_nexthop[2];
  assign res2_tag = res_tag[2];
  assign res3_valid = res_valid[3];
  assign res3_hit = res_hit[3];
  assign res3_nexthop = res_nexthop[3];
  assign res3_tag = res_tag[3];
  assign res4_valid = res_valid[4];
  assign res4_hit = res_hit[4];
  assign res4_nexthop = res_nexthop[4];
  assign res4_tag = res_tag[4];
  assign res5_valid = res_valid[5];
  assign res5_hit = res_hit[5];
  assign res5_nexthop = res_nexthop[5];
  assign res5_tag = res_tag[5];
  assign res6_valid = res_valid[6];
  assign res6_hit = res_hit[6];
  assign res6_nexthop = res_nexthop[6];
  assign res6_tag = res_tag[6];
  assign res7_valid = res_valid[7];
  assign res7_hit = res_hit[7];
  assign res7_nexthop = res_nexthop[7];
  assign res7_tag = res_tag[7];


  lpm_counters u_counters (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .aclk_up     (aclk_up),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .snap_toggle (snap_toggle),
    .snap_select (snap_select),
    .snap_clear  (snap_clear),
    .snap_seen   (snap_seen),
    .snap_known  (snap_known),
    .snap_hit    (snap_hit),
    .snap_miss   (snap_miss)
  );

  // AXI SLAVE AND REGISTERS
  lpm_axi_slave u_axi_slave (
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rst_n         (rst_n),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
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
    .wr_request    (wr_request),
    .wr_word       (wr_word),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_done       (wr_done),
    .wr_error      (wr_error),
    .rd_word       (rd_word),
    .rd_data       (rd_data),
    .rd_error      (rd_error)
  );

  lpm_regs u_regs (
    .aclk             (aclk),
    .aresetn          (aresetn),
    .scan_en          (scan_en),
    .aclk_up          (aclk_up),
    .wr_request       (wr_request),
    .wr_word          (wr_word),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .wr_done          (wr_done),
    .wr_error         (wr_error),
    .rd_word          (rd_word),
    .rd_data          (rd_data),
    .rd_error         (rd_error),
    .cmd_toggle       (cmd_toggle),
    .cmd_op           (cmd_op),
    .cmd_fill         (cmd_fill),
    .cmd_target       (cmd_target),
    .cmd_row          (cmd_row),
    .cmd_slice        (cmd_slice),
    .staging          (staging),
    .cmd_seen         (cmd_seen),
    .write_busy       (write_busy),
    .read_busy        (read_busy),
    .readback_valid   (readback_valid),
    .done_event       (done_event),
    .readback_row     (readback_row),
    .readback_known   (readback_known),
    .err_clear_toggle (err_clear_toggle),
    .err_clear_first  (err_clear_first),
    .err_clear_mask   (err_clear_mask),
    .err_clear_seen   (err_clear_seen),
    .err_first        (err_first),
    .err_count        (err_count),
    .err_sticky       (err_sticky),
    .err_event        (err_event),
    .snap_toggle      (snap_toggle),
    .snap_select      (snap_select),
    .snap_clear       (snap_clear),
    .snap_seen        (snap_seen),
    .snap_known       (snap_known),
    .snap_hit         (snap_hit),
    .snap_miss        (snap_miss),
    .irq              (irq)
  );

endmodule
