// Hashed search stage with a skewed SRAM pair, way verify and way select.
module lpm_hash_stage #(
  parameter int KEY_WIDTH   = 32,
  parameter int CARRY_WIDTH = 48,
  parameter int WAYS        = 4
) (
  input  logic                   clk,
  input  logic                   rst_q,
  input  logic                   scan_en,

  // PROBE
  input  logic                   in_valid,
  input  logic                   in_active,
  input  logic [KEY_WIDTH-1:0]   in_key,
  input  logic [CARRY_WIDTH-1:0] in_carry,

  // TABLE PORT
  input  logic [7:0]             table_row,
  input  logic                   op_a,
  input  logic                   op_b,

  // SRAM PAIR
  output logic                   ce_a,
  output logic [7:0]             addr_a,
  input  logic [127:0]           rdata_a,
  output logic                   ce_b,
  output logic [7:0]             addr_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           rdata_b,       // upper half unused with three ways
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE REGISTER
  output logic                   out_valid,
  output logic                   out_active,
  output logic                   out_hit,
  output logic [31:0]            out_entry,     // kind, node and payload of the lowest matching way
  output logic [KEY_WIDTH-1:0]   out_key,
  output logic [CARRY_WIDTH-1:0] out_carry,
  output logic [17:0]            out_fault      // {parity error a, parity error b, row a, row b}
);

  localparam int TAG_WIDTH = KEY_WIDTH - 8;

  // GF(2^8) doubling, polynomial 0x11D
  function automatic logic [7:0] times2(input logic [7:0] x);
    times2 = {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
  endfunction

  // ROW HASHES
  logic [23:0] tag_bytes;
  logic [7:0]  hash_a;
  logic [7:0]  hash_b;
  logic [7:0]  row_a;
  logic [7:0]  row_b;

  assign tag_bytes = 24'(in_key[KEY_WIDTH-1:8]);
  assign hash_a = tag_bytes[7:0] ^ tag_bytes[15:8] ^ tag_bytes[23:16];
  assign hash_b = times2(tag_bytes[7:0]) ^ times2(times2(tag_bytes[15:8])) ^ times2(times2(times2(tag_bytes[23:16])));
  assign row_a = in_key[7:0] ^ hash_a;
  assign row_b = in_key[7:0] ^ hash_b;

  // SRAM ACCESS
  assign ce_a = in_active | op_a;
  assign ce_b = in_active | op_b;
  assign addr_a = op_a ? table_row : row_a;
  assign addr_b = op_b ? table_row : row_b;

  // PROBE REGISTER
  logic                   probe_clk;
  logic                   probe_valid;
  logic                   probe_active;
  logic [KEY_WIDTH-1:0]   probe_key;
  logic [7:0]             probe_row_a;
  logic [7:0]             probe_row_b;
  logic [CARRY_WIDTH-1:0] probe_carry;

  lpm_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (probe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      probe_valid <= 1'b0;
      probe_active <= 1'b0;
    end else begin
      probe_valid <= in_valid;
      probe_active <= in_active;
    end
  end

  always_ff @(posedge probe_clk) begin
    probe_key <= in_key;
    probe_row_a <= row_a;
    probe_row_b <= row_b;
    probe_carry <= in_carry;
  end

  // WAYS AND ROW PARITY
  logic [WAYS-1:0][63:0] way;
  logic                  bad_a;
  logic                  bad_b;

  if (WAYS == 4) begin : g_four_ways
    assign way[0] = rdata_a[63:0];
    assign way[1] = rdata_a[127:64];
    assign way[2] = rdata_b[63:0];
    assign way[3] = rdata_b[127:64];
    assign bad_a = (^rdata_a[63:0]) | (^rdata_a[127:64]);
    assign bad_b = (^rdata_b[63:0]) | (^rdata_b[127:64]);
  end else if (WAYS == 3) begin : g_three_ways
    assign way[0] = rdata_a[63:0];
    assign way[1] = rdata_a[127:64];
    assign way[2] = rdata_b[63:0];
    assign bad_a = (^rdata_a[63:0]) | (^rdata_a[127:64]);
    assign bad_b = ^rdata_b[63:0];
  end else begin : g_two_ways
    assign way[0] = rdata_a[63:0];
    assign way[1] = rdata_b[63:0];
    assign bad_a = ^rdata_a;
    assign bad_b = ^rdata_b;
  end

  // VERIFY
  logic [WAYS-1:0] match;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = probe_active & way[w][63] & (way[w][7 +: TAG_WIDTH] == probe_key[KEY_WIDTH-1:8]);
    end
  end

  // ROW PARITY ERRORS
  logic error_a;
  logic error_b;

  assign error_a = probe_active & bad_a;
  assign error_b = probe_active & bad_b;

  // STAGE REGISTER
  // The ways load only for a lookup that read the SRAMs.
  logic                  stage_clk;
  logic                  ways_clk;
  logic [WAYS-2:0]       stage_match;           // the last way needs no select
  logic [WAYS-1:0][31:0] stage_ways;            // kind, node and payload of every way

  lpm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  lpm_clock_gate u_ways_gate (
    .clk         (clk),
    .enable      (probe_active),
    .test_enable (scan_en),
    .gclk        (ways_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_valid <= probe_valid;
      out_active <= probe_active;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_hit <= |match;
    stage_match <= match[WAYS-2:0];
    out_key <= probe_key;
    out_carry <= probe_carry;
    out_fault <= {error_a, error_b, probe_row_a, probe_row_b};
  end

  always_ff @(posedge ways_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      stage_ways[w] <= way[w][62:31];
    end
  end

  // WAY SELECT
  // The select follows the stage register, so that the read cycle holds only the compare and the
  // select shares the next cycle with the probe mux and hash. The last way stands when nothing
  // matches, so every user qualifies the entry with the hit.
  if (WAYS == 4) begin : g_four_select
    logic [31:0] low_pair;
    logic [31:0] high_pair;

    assign low_pair = stage_match[0] ? stage_ways[0] : stage_ways[1];
    assign high_pair = stage_match[2] ? stage_ways[2] : stage_ways[3];
    assign out_entry = (stage_match[0] | stage_match[1]) ? low_pair : high_pair;
  end else if (WAYS == 3) begin : g_three_select
    logic [31:0] high_pair;

    assign high_pair = stage_match[1] ? stage_ways[1] : stage_ways[2];
    assign out_entry = stage_match[0] ? stage_ways[0] : high_pair;
  end else begin : g_two_select
    assign out_entry = stage_match[0] ? stage_ways[0] : stage_ways[1];
  end

endmodule
