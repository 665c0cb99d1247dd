// Trie stage: last-hit select, bitmap popcount and result word read.
module lpm_trie_stage (
  input  logic                  clk,
  input  logic                  rst_q,
  input  logic                  scan_en,

  // LAST HASHED STAGE
  input  logic                  in_valid,
  input  logic                  in_active,
  input  logic                  in_found,           // S1 or S2 hit
  input  logic                  in_hit,             // S3 hit
  input  logic [21:0]           in_entry,           // kind and payload of the S3 way
  input  logic [21:0]           in_best,            // kind and payload of the last S1 or S2 hit
  input  logic [7:0]            in_infix_hit,
  input  logic [7:0]            in_infix_miss,
  input  logic [15:0]           in_tag,
  input  logic [10:0]           in_error,           // {valid, target, row} of S1 and S2
  input  logic [17:0]           in_fault,           // {parity error a, parity error b, row a, row b} of S3

  // ROOT AND TABLE PORT
  input  logic [7:0]            root_row,
  input  logic [9:0]            root_base,
  input  logic [7:0]            bitmap_row,
  input  logic [7:0]            result_row,
  input  logic                  op_bitmap,
  input  logic                  op_result,

  // SRAMS
  output logic                  ce_bitmap,
  output logic [7:0]            addr_bitmap,
  input  logic [255:0]          rdata_bitmap,
  output logic                  ce_result,
  output logic [7:0]            addr_result,
  input  logic [127:0]          rdata_result,

  // RESULT REGISTER
  output logic                  res_valid,
  output logic                  res_hit,
  output logic [19:0]           res_nexthop,
  output logic [15:0]           res_tag,
  output logic                  err_valid,
  output logic [3:0]            err_target,
  output logic [7:0]            err_row
);

  localparam logic [2:0] TARGET_BM = 3'd6;
  localparam logic [2:0] TARGET_RES = 3'd7;

  function automatic logic [4:0] ones(input logic [15:0] bits);
    ones = '0;
    for (int i = 0; i < 16; i++) begin
      ones = ones + 5'(bits[i]);
    end
  endfunction

  // LAST HIT SELECT
  // The S3 way select and the choice between the earlier hit and the root run side by side, and the
  // S3 hit picks between them last.
  logic        earlier_walk;
  logic [7:0]  earlier_row;
  logic [9:0]  earlier_base;
  logic        found;
  logic [21:0] chosen;                          // kind, payload
  logic        walk;
  logic [7:0]  trie_row;
  logic [9:0]  trie_base;
  logic [7:0]  infix;
  logic        direct_hit;
  logic [11:0] error_select;

  assign earlier_walk = ~in_found | in_best[21];
  assign earlier_row = in_found ? in_best[17:10] : root_row;
  assign earlier_base = in_found ? in_best[9:0] : root_base;

  assign found = in_hit | in_found;
  assign chosen = in_hit ? in_entry : in_best;
  assign walk = in_active & (in_hit ? in_entry[21] : earlier_walk);
  assign trie_row = in_hit ? in_entry[17:10] : earlier_row;
  assign trie_base = in_hit ? in_entry[9:0] : earlier_base;
  assign infix = in_hit ? in_infix_hit : in_infix_miss;
  assign direct_hit = in_active & found & ~chosen[21] & chosen[20];
  assign error_select = in_error[10] ? {1'b1, 1'b0, in_error[9:0]}
                                    : {in_fault[17] | in_fault[16], 2'b10, ~in_fault[17], in_fault[17] ? in_fault[15:8] : in_fault[7:0]};

  // INFIX MASK
  // Bits 1 to v of the row are counted, and bit 0 is the row's parity. The mask is decoded here so
  // that the bitmap read cycle holds only the gating and the popcount.
  logic [14:0] group_full;                     // groups below the infix group
  logic [15:0] group_part;                     // the infix group
  logic [15:1] lane_on;                        // lanes up to the infix lane, lane 0 always

  always_comb begin
    for (int g = 0; g < 15; g++) begin
      group_full[g] = walk & (4'(g) < infix[7:4]);
    end
    for (int g = 0; g < 16; g++) begin
      group_part[g] = walk & (4'(g) == infix[7:4]);
    end
    for (int i = 1; i < 16; i++) begin
      lane_on[i] = (4'(i) <= infix[3:0]);
    end
  end

  assign ce_bitmap = walk | op_bitmap;
  assign addr_bitmap = op_bitmap ? bitmap_row : trie_row;

  // SELECT REGISTER
  logic        select_clk;
  logic        select_valid;
  logic        select_walk;
  logic        select_hit;
  logic [19:0] select_nexthop;
  logic [14:0] select_full;
  logic [15:0] select_part;
  logic [15:1] select_lane;
  logic [9:0]  select_base;
  logic [7:0]  select_row;
  logic [15:0] select_tag;
  logic [11:0] select_error;

  lpm_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      select_valid <= 1'b0;
      select_walk <= 1'b0;
    end else begin
      select_valid <= in_valid;
      select_walk <= walk;
    end
  end

  always_ff @(posedge select_clk) begin
    select_hit <= direct_hit;
    select_nexthop <= chosen[19:0];
    select_full <= group_full;
    select_part <= group_part;
    select_lane <= lane_on;
    select_base <= trie_base;
    select_row <= trie_row;
    select_tag <= in_tag;
    select_error <= error_select;
  end

  // MASK AT THE INFIX
  logic [255:0] counted;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      counted[16 * g] = rdata_bitmap[16 * g] & select_part[g];
      for (int i = 1; i < 16; i++) begin
        counted[16 * g + i] = rdata_bitmap[16 * g + i] & (select_part[g] & select_lane[i]);
      end
      if (g < 15) begin
        counted[16 * g +: 16] = counted[16 * g +: 16] | (rdata_bitmap[16 * g +: 16] & {16{select_full[g]}});
      end
    end
  end

  // GROUP POPCOUNT
  logic [3:0]       first_count;
  logic [15:1][4:0] group_count;

  assign first_count = 4'(ones({counted[15:1], 1'b0}));

  always_comb begin
    for (int g = 1; g < 16; g++) begin
      group_count[g] = ones(counted[16 * g +: 16]);
    end
  end

  // BITMAP PARITY
  logic        bitmap_error;
  logic [11:0] error_count;

  assign bitmap_error = select_walk & (^rdata_bitmap);
  assign error_count = select_error[11] ? select_error : {bitmap_error, TARGET_BM, select_row};

  // COUNT REGISTER
  logic             count_clk;
  logic             count_valid;
  logic             count_walk;
  logic             count_hit;
  logic [19:0]      count_nexthop;
  logic [3:0]       count_first;
  logic [15:1][4:0] count_group;
  logic [9:0]       count_base;
  logic [15:0]      count_tag;
  logic [11:0]      count_error;

  lpm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_valid <= 1'b0;
      count_walk <= 1'b0;
    end else begin
      count_valid <= select_valid;
      count_walk <= select_walk;
    end
  end

  always_ff @(posedge count_clk) begin
    count_hit <= select_hit;
    count_nexthop <= select_nexthop;
    count_first <= first_count;
    count_group <= group_count;
    count_base <= select_base;
    count_tag <= select_tag;
    count_error <= error_count;
  end

  // GROUP SUM PLUS BASE
  logic [9:0] index;

  always_comb begin
    index = count_base + 10'(count_first);
    for (int g = 1; g < 16; g++) begin
      index = index + 10'(count_group[g]);
    end
  end

  assign ce_result = count_walk | op_result;
  assign addr_result = op_result ? result_row : index[9:2];

  // INDEX REGISTER
  logic        index_clk;
  logic        index_valid;
  logic        index_walk;
  logic        index_hit;
  logic [19:0] index_nexthop;
  logic [9:0]  index_value;
  logic [15:0] index_tag;
  logic [11:0] index_error;

  lpm_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      index_valid <= 1'b0;
      index_walk <= 1'b0;
    end else begin
      index_valid <= count_valid;
      index_walk <= count_walk;
    end
  end

  always_ff @(posedge index_clk) begin
    index_hit <= count_hit;
    index_nexthop <= count_nexthop;
    index_value <= index;
    index_tag <= count_tag;
    index_error <= count_error;
  end

  // SLOT SELECT AND PARITY
  logic [3:0][31:0] slot;
  logic [21:1]      slot_chosen;
  logic             result_error;
  logic             error_any;
  logic             hit;
  logic [19:0]      nexthop;
  logic             final_hit;

  assign slot = rdata_result;
  assign slot_chosen = slot[index_value[1:0]][21:1];
  assign result_error = index_walk & ((^slot[0]) | (^slot[1]) | (^slot[2]) | (^slot[3]));
  assign error_any = index_error[11] | result_error;
  assign hit = index_walk ? slot_chosen[21] : index_hit;
  assign nexthop = index_walk ? slot_chosen[20:1] : index_nexthop;
  assign final_hit = hit & ~error_any;

  // RESULT REGISTER
  logic       result_clk;
  logic [2:0] result_target;

  lpm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      res_valid <= index_valid;
      res_hit <= index_valid & final_hit;
      err_valid <= index_valid & error_any;
    end
  end

  always_ff @(posedge result_clk) begin
    res_nexthop <= nexthop & {20{final_hit}};
    res_tag <= index_tag;
    result_target <= index_error[11] ? index_error[10:8] : TARGET_RES;
    err_row <= index_error[11] ? index_error[7:0] : index_value[9:2];
  end

  assign err_target = {1'b0, result_target};

endmodule
