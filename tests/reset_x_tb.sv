// Four-state reset of lpm_top from unknown state, with lookups offered in the first cycle after reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 4;      // clk edges before the third aclk edge that samples both resets low
  localparam int KEY_CYCLES   = 8;      // cycles with a key offered to every slice
  localparam int LATENCY      = 11;     // acceptance edge to result register
  localparam int LAST_CYCLE   = 200;

  localparam logic [11:0] ERR_FIRST  = 12'h060;
  localparam logic [11:0] ERR_COUNT  = 12'h064;
  localparam logic [11:0] ERR_SLICE  = 12'h068;
  localparam logic [11:0] IRQ_STATUS = 12'h074;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  logic [7:0]        key_valid = '0;
  logic [7:0]        key_ready;
  logic [7:0][63:0]  key_prefix;
  logic [7:0][15:0]  key_tag;
  logic [7:0]        res_valid;
  logic [7:0]        res_hit;
  logic [7:0][19:0]  res_nexthop;
  logic [7:0][15:0]  res_tag;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [18:0] scan_out;

  int cycle = 0;
  int errors = 0;
  int rst_aclk_edges = 0;               // aclk edges that sampled rst_n low
  int aclk_reset_edges = 0;             // aclk edges that sampled aresetn low
  bit rst_sampled_low = 1'b0;
  bit checks_on = 1'b0;
  int checks_from = -1;
  bit in_reset = 1'b1;
  int release_edge = -1;
  int core_release_edge = -1;           // r1: two clk edges after the aclk edge that first samples rst_n high

  // DESIGN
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
    .scan_en       (1'b0),
    .scan_in       (19'd0),
    .scan_out      (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $error("reset: cycle %0d: %s", cycle, message);
  endfunction

  // CLOCKS
  // Both clocks rise in the same time step from this one process.
  initial
    forever begin
      #0.455;
      clk = 1'b1;
      aclk = ~aclk;
      #0.454;
      clk = 1'b0;
    end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The core takes rst_n from the AXI slave's sample at aclk edges, so the reset ends two clk edges after the
  // aclk edge that first samples it high.
  always @(posedge aclk) begin
    if (aresetn === 1'b0)
      aclk_reset_edges++;
    if (rst_n === 1'b0) begin
      rst_aclk_edges++;
      rst_sampled_low = 1'b1;
    end else if (rst_sampled_low && core_release_edge < 0)
      core_release_edge = cycle + 1 + 2;
  end

  // Inputs change a quarter period after a rising edge, away from both clocks' edges.
  task automatic drive_point();
    @(posedge clk);
    #0.227;
  endtask

  // An aclk drive point follows an aclk edge; the sample point is the last falling clk edge before the next one.
  task automatic axi_drive_point();
    @(posedge aclk);
    #0.227;
  endtask

  task automatic axi_sample_point();
    do
      @(negedge clk);
    while (aclk !== 1'b0);
  endtask

  // CONTROL OUTPUTS
  // Known once rst_n has been sampled low at three aclk edges and aresetn at two, and from then on.
  always @(negedge clk) begin
    in_reset = core_release_edge < 0 || cycle < core_release_edge;
    if (!checks_on && rst_aclk_edges >= 3 && aclk_reset_edges >= 2) begin
      checks_on = 1'b1;
      checks_from = cycle;
    end
    if (checks_on) begin
      if ($isunknown(key_ready))
        fail($sformatf("key_ready unknown: %b", key_ready));
      if ($isunknown(res_valid))
        fail($sformatf("res_valid unknown: %b", res_valid));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready}))
        fail($sformatf("AXI ready unknown: awready %b wready %b arready %b", s_axi_awready, s_axi_wready,
                       s_axi_arready));
      if ($isunknown({s_axi_bvalid, s_axi_rvalid}))
        fail($sformatf("AXI valid unknown: bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
      if ($isunknown(irq))
        fail("irq unknown");
      for (int n = 0; n < 8; n++)
        if (res_valid[n] === 1'b1 && $isunknown({res_hit[n], res_nexthop[n], res_tag[n]}))
          fail($sformatf("result of slice %0d unknown: hit %b nexthop %h tag %h", n, res_hit[n], res_nexthop[n],
                         res_tag[n]));
    end
    if (checks_on && in_reset) begin
      if (key_ready !== 8'h00)
        fail($sformatf("key_ready %b while rst_n acts", key_ready));
      if (res_valid !== 8'h00)
        fail($sformatf("res_valid %b while rst_n acts", res_valid));
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high while a reset acts");
    end
  end

  // LOOKUPS
  // A key accepted at edge a must give a result with hit 0 in cycle a + 11.
  typedef struct {
    int        due;
    logic [15:0] tag;
  } expected_t;

  expected_t expected [8][$];
  int results = 0;
  int misses = 0;

  always @(negedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (key_valid[n] && key_ready[n] === 1'b1)
        expected[n].push_back('{due: cycle + 1 + LATENCY, tag: key_tag[n]});
      if (res_valid[n] === 1'b1) begin
        if (expected[n].size() == 0 || expected[n][0].due != cycle) begin
          fail($sformatf("slice %0d: result with tag %h that no key is due for", n, res_tag[n]));
        end else begin
          if (res_hit[n] !== 1'b0 || res_nexthop[n] !== 20'd0)
            fail($sformatf("slice %0d: hit %b next hop %h with lookups disabled", n, res_hit[n], res_nexthop[n]));
          else
            misses++;
          if (res_tag[n] !== expected[n][0].tag)
            fail($sformatf("slice %0d: tag %h, %h expected", n, res_tag[n], expected[n][0].tag));
          void'(expected[n].pop_front());
          results++;
        end
      end
      if (expected[n].size() > 0 && expected[n][0].due < cycle) begin
        fail($sformatf("slice %0d: no result for tag %h in cycle %0d", n, expected[n][0].tag, expected[n][0].due));
        void'(expected[n].pop_front());
      end
    end
  end

  // AXI READ
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 16);
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    if (waited >= 16) begin
      fail($sformatf("read of 0x%03h not accepted", address));
      data = 'x;
      return;
    end
    waited = 0;
    do begin
      axi_sample_point();
      waited++;
    end while (s_axi_rvalid !== 1'b1 && waited < 16);
    data = s_axi_rdata;
    if (waited >= 16)
      fail($sformatf("no read data for 0x%03h", address));
    else if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
    axi_drive_point();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] data;
    axi_read(address, data);
    if ($isunknown(data) || (data & mask) != 32'd0)
      fail($sformatf("%s reads %h: a parity error was reported", name, data));
  endtask

  // SEQUENCE
  initial begin
    for (int n = 0; n < 8; n++) begin
      key_prefix[n] = {32'h20010db8, 8'(n), 24'h85a300};
      key_tag[n] = {4'(n), 12'h000};
    end

    // Both resets from time 0, released together after an aclk edge
    repeat (RESET_CYCLES)
      @(posedge clk);
    axi_drive_point();
    rst_n = 1'b1;
    aresetn = 1'b1;
    release_edge = cycle;

    // First cycle after the core reset: every slice must be ready and is offered a key
    do
      drive_point();
    while (core_release_edge < 0 || cycle < core_release_edge);
    for (int k = 0; k < KEY_CYCLES; k++) begin
      for (int n = 0; n < 8; n++) begin
        key_valid[n] = 1'b1;
        key_tag[n] = {4'(n), 12'(k)};
        key_prefix[n] = {32'h20010db8, 8'(n), 8'h85, 16'(k)};
      end
      @(negedge clk);
      if (k == 0 && key_ready !== 8'hff)
        fail($sformatf("key_ready %b in the first cycle after reset", key_ready));
      drive_point();
    end
    key_valid = '0;

    // Results, then the error log
    repeat (LATENCY + 4)
      @(posedge clk);
    expect_register(ERR_FIRST, 32'h8000_0000, "ERR_FIRST");
    expect_register(ERR_COUNT, 32'h0000_ffff, "ERR_COUNT");
    expect_register(ERR_SLICE, 32'h0000_00ff, "ERR_SLICE");
    expect_register(IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS");

    if (results != 8 * KEY_CYCLES)
      fail($sformatf("%0d results seen, %0d expected", results, 8 * KEY_CYCLES));
    $display("R4: %0d keys offered from the first cycle after reset, %0d results, %0d of them misses",
             8 * KEY_CYCLES, results, misses);
    if (errors > 0)
      $fatal(1, "RESET X FAIL: %0d errors", errors);
    $display("RESET X PASS: control outputs known from cycle %0d, resets released after edge %0d, core reset ended at edge %0d",
             checks_from, release_edge, core_release_edge);
    $finish;
  end

  initial begin
    repeat (LAST_CYCLE)
      @(posedge clk);
    $fatal(1, "RESET X FAIL: not done after %0d cycles", LAST_CYCLE);
  end

endmodule
