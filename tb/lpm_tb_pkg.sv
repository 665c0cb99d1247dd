package lpm_tb_pkg;

  // TARGET CODES
  localparam int TARGET_S1A  = 0;
  localparam int TARGET_S1B  = 1;
  localparam int TARGET_S2A  = 2;
  localparam int TARGET_S2B  = 3;
  localparam int TARGET_S3A  = 4;
  localparam int TARGET_S3B  = 5;
  localparam int TARGET_BM   = 6;
  localparam int TARGET_RES  = 7;
  localparam int TARGET_ROOT = 8;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONFIG      = 12'h004;
  localparam logic [11:0] ADDR_CMD         = 12'h010;
  localparam logic [11:0] ADDR_STATUS      = 12'h014;
  localparam logic [11:0] ADDR_WDATA       = 12'h020;
  localparam logic [11:0] ADDR_RDATA       = 12'h040;
  localparam logic [11:0] ADDR_ERR_FIRST   = 12'h060;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h064;
  localparam logic [11:0] ADDR_ERR_SLICE   = 12'h068;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h070;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h074;
  localparam logic [11:0] ADDR_CNT_SELECT  = 12'h080;
  localparam logic [11:0] ADDR_CNT_HIT_LO  = 12'h084;
  localparam logic [11:0] ADDR_CNT_HIT_HI  = 12'h088;
  localparam logic [11:0] ADDR_CNT_MISS_LO = 12'h08C;
  localparam logic [11:0] ADDR_CNT_MISS_HI = 12'h090;

  localparam logic [31:0] ID_VALUE     = 32'h4C504D02;
  localparam logic [31:0] CONFIG_VALUE = 32'h00000084;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int LATENCY = 11;

  // Expected outcome of one lookup
  typedef struct packed {
    logic        hit;
    logic [19:0] nexthop;
    logic        error;
    logic [3:0]  error_target;
    logic [7:0]  error_row;
  } result_t;

  function automatic bit is_sram_target(int target);
    return target >= TARGET_S1A && target <= TARGET_RES;
  endfunction

  // Number of 32-bit staging words a target uses
  function automatic int target_words(int target);
    if (target == TARGET_BM)
      return 8;
    if (target == TARGET_ROOT)
      return 1;
    return 4;
  endfunction

  function automatic logic [255:0] target_mask(int target);
    if (target == TARGET_BM)
      return '1;
    if (target == TARGET_ROOT)
      return 256'h7FFFF;
    return {128'b0, {128{1'b1}}};
  endfunction

  // HASHES
  function automatic logic [7:0] mul2(logic [7:0] x);
    return {x[6:0], 1'b0} ^ (x[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] hash_a(logic [23:0] tag);
    return tag[7:0] ^ tag[15:8] ^ tag[23:16];
  endfunction

  function automatic logic [7:0] hash_b(logic [23:0] tag);
    return mul2(tag[7:0]) ^ mul2(mul2(tag[15:8])) ^ mul2(mul2(mul2(tag[23:16])));
  endfunction

  function automatic int popcount_below(logic [255:0] bitmap, int value);
    int count = 0;
    for (int p = 1; p <= value; p++)
      count += int'(bitmap[p]);
    return count;
  endfunction

  function automatic string result_text(result_t result);
    if (result.error)
      return $sformatf("hit %0d nexthop 0x%05h error target %0d row 0x%02h", result.hit, result.nexthop,
                       result.error_target, result.error_row);
    return $sformatf("hit %0d nexthop 0x%05h", result.hit, result.nexthop);
  endfunction

  // Result field of a lookup case record
  function automatic result_t case_result(logic [35:0] field);
    result_t result;
    result.hit = field[20];
    result.nexthop = field[19:0];
    result.error = field[35:32] != 4'hF;
    result.error_target = result.error ? field[35:32] : 4'd0;
    result.error_row = result.error ? field[31:24] : 8'd0;
    return result;
  endfunction

  // REFERENCE TABLES AND LOOKUP
  class lpm_reference;
    int ways = 4;
    logic [255:0] rows[8][256];
    bit known[8][256];              // written since power-up and not lost to a reset
    logic [18:0] root;
    bit unknown_read;
    int read_row[8];                // row of each target that the last lookup read, -1 for none

    function new();
      for (int t = 0; t < 8; t++)
        for (int r = 0; r < 256; r++) begin
          rows[t][r] = '0;
          known[t][r] = 1'b0;
        end
      root = '0;
    endfunction

    function void write(int target, int row, logic [255:0] data);
      if (target == TARGET_ROOT)
        root = data[18:0];
      else if (is_sram_target(target)) begin
        rows[target][row] = data & target_mask(target);
        known[target][row] = 1'b1;
      end
    endfunction

    // A row that a dropped command may or may not have written
    function void forget(int target, int row);
      if (is_sram_target(target))
        known[target][row] = 1'b0;
    endfunction

    function bit is_known(int target, int row);
      return target == TARGET_ROOT || known[target][row];
    endfunction

    function logic [255:0] read(int target, int row);
      if (target == TARGET_ROOT)
        return {237'b0, root};
      return rows[target][row];
    endfunction

    function void note_error(ref result_t result, input int target, input int row);
      if (!result.error) begin
        result.error = 1'b1;
        result.error_target = 4'(target);
        result.error_row = 8'(row);
      end
    endfunction

    function void probe(int stage, logic [31:0] key, ref result_t result, output bit hit,
                        output logic [63:0] entry);
      int width;
      int tag_width;
      logic [23:0] tag;
      logic [7:0] low;
      logic [7:0] row_a;
      logic [7:0] row_b;
      logic [127:0] data_a;
      logic [127:0] data_b;
      logic [63:0] way[4];
      int way_count;
      logic bad_a;
      logic bad_b;

      width = (stage == 1) ? 32 : (stage == 2) ? 27 : 20;
      tag_width = width - 8;
      low = key[7:0];
      tag = 24'(key[31:8] & ((32'd1 << tag_width) - 1));
      row_a = low ^ hash_a(tag);
      row_b = low ^ hash_b(tag);
      data_a = rows[2 * stage - 2][row_a][127:0];
      data_b = rows[2 * stage - 1][row_b][127:0];
      if (!known[2 * stage - 2][row_a] || !known[2 * stage - 1][row_b])
        unknown_read = 1'b1;
      read_row[2 * stage - 2] = row_a;
      read_row[2 * stage - 1] = row_b;

      // ways and parity by layout
      case (ways)
        2: begin
          way[0] = data_a[63:0];
          way[1] = data_b[63:0];
          way_count = 2;
          bad_a = ^data_a;
          bad_b = ^data_b;
        end
        3: begin
          way[0] = data_a[63:0];
          way[1] = data_a[127:64];
          way[2] = data_b[63:0];
          way_count = 3;
          bad_a = (^data_a[63:0]) | (^data_a[127:64]);
          bad_b = ^data_b[63:0];
        end
        default: begin
          way[0] = data_a[63:0];
          way[1] = data_a[127:64];
          way[2] = data_b[63:0];
          way[3] = data_b[127:64];
          way_count = 4;
          bad_a = (^data_a[63:0]) | (^data_a[127:64]);
          bad_b = (^data_b[63:0]) | (^data_b[127:64]);
        end
      endcase

      if (bad_a === 1'b1)
        note_error(result, 2 * stage - 2, row_a);
      if (bad_b === 1'b1)
        note_error(result, 2 * stage - 1, row_b);

      hit = 1'b0;
      entry = '0;
      if (bad_a === 1'b0 && bad_b === 1'b0) begin
        for (int w = 0; w < way_count; w++) begin
          logic [23:0] stored;
          stored = 24'(way[w][30:7] & ((24'd1 << tag_width) - 1));
          if (!hit && way[w][63] === 1'b1 && stored === tag) begin
            hit = 1'b1;
            entry = way[w];
          end
        end
      end
    endfunction

    // Expected result of a key accepted with the tables as they stand now
    function result_t lookup(logic [63:0] prefix);
      result_t result;
      bit hit1;
      bit hit2;
      bit hit3;
      logic [63:0] entry1;
      logic [63:0] entry2;
      logic [63:0] entry3;
      logic [63:0] last;
      logic [31:0] key;
      int probe2;
      int probe3;
      int length;
      logic [7:0] trie_row;
      logic [9:0] base;
      logic [7:0] value;
      logic [255:0] bitmap;
      logic [9:0] index;
      logic [127:0] word;
      logic [31:0] slot;

      result = '0;
      unknown_read = 1'b0;
      foreach (read_row[t])
        read_row[t] = -1;
      if (root[18] !== 1'b1)
        return result;

      // S1
      key = prefix[63:32];
      probe(1, key, result, hit1, entry1);

      // S2
      if (hit1) begin
        key = 32'({1'b1, entry1[61:52], prefix[31:16]});
        probe2 = 48;
      end else begin
        key = 32'({1'b0, 10'd0, prefix[63:48]});
        probe2 = 16;
      end
      probe(2, key, result, hit2, entry2);

      // S3
      case ({hit1, hit2})
        2'b00: begin
          key = 32'({2'b00, 10'd0, prefix[63:56]});
          probe3 = 8;
        end
        2'b01: begin
          key = 32'({2'b01, entry2[61:52], prefix[47:40]});
          probe3 = 24;
        end
        2'b10: begin
          key = 32'({2'b10, entry1[61:52], prefix[31:24]});
          probe3 = 40;
        end
        default: begin
          key = 32'({2'b11, entry2[61:52], prefix[15:8]});
          probe3 = 56;
        end
      endcase
      probe(3, key, result, hit3, entry3);

      // last hit
      if (hit3) begin
        last = entry3;
        length = probe3;
      end else if (hit2) begin
        last = entry2;
        length = probe2;
      end else if (hit1) begin
        last = entry1;
        length = 32;
      end else begin
        last = '0;
        length = 0;
      end

      if (length != 0 && last[62] == 1'b0) begin
        result.hit = last[51];
        result.nexthop = last[50:31];
      end else begin
        if (length == 0) begin
          trie_row = root[17:10];
          base = root[9:0];
        end else begin
          trie_row = last[48:41];
          base = last[40:31];
        end
        value = prefix[63 - length -: 8];
        bitmap = rows[TARGET_BM][trie_row];
        read_row[TARGET_BM] = trie_row;
        if (!known[TARGET_BM][trie_row])
          unknown_read = 1'b1;
        if ((^bitmap) === 1'b1)
          note_error(result, TARGET_BM, trie_row);
        index = 10'(int'(base) + popcount_below(bitmap, int'(value)));
        word = rows[TARGET_RES][index[9:2]][127:0];
        read_row[TARGET_RES] = index[9:2];
        if (!known[TARGET_RES][index[9:2]])
          unknown_read = 1'b1;
        for (int k = 0; k < 4; k++)
          if ((^word[32 * k +: 32]) === 1'b1)
            note_error(result, TARGET_RES, index[9:2]);
        slot = word[32 * index[1:0] +: 32];
        result.hit = slot[21];
        result.nexthop = slot[20:1];
      end

      if (result.error || result.hit !== 1'b1) begin
        result.hit = 1'b0;
        result.nexthop = '0;
      end
      return result;
    endfunction
  endclass

endpackage
