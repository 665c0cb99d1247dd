// Readback select and row capture from the eight slices.
module lpm_readback (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       select,
  input  logic [7:0]       rb_done,
  input  logic [7:0][31:0] rb_data,
  output logic [2:0]       rb_word,
  output logic             captured,
  input  logic             copy_start,
  output logic             copy_done,
  output logic [255:0]     row,
  output logic [7:0]       row_known
);

  logic        rst_q;
  logic [7:0]  done_q;          // rb_done of each slice, registered under its column
  logic        word_active;
  logic        slice_valid;
  logic [2:0]  slice_word;
  logic        data_valid;
  logic [2:0]  data_word;
  logic [31:0] selected;
  logic [31:0] data_q;
  logic        data_clk;
  logic [7:0]  row_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // CAPTURE NOTICE
  // Each slice's done pulse is registered next to it before the select, because the slices lie up
  // to 500 um from this unit. The copy starts one edge later for it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_q <= '0;
      captured <= 1'b0;
    end else begin
      done_q <= rb_done;
      captured <= |(done_q & select);
    end
  end

  // WORD SEQUENCE
  // rb_word steps through the row, the slice answers one edge later and the selected word is
  // registered one more edge later, so each word reaches the row buffer three edges after rb_word.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      word_active <= 1'b0;
      rb_word <= '0;
      slice_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (copy_start) begin
        word_active <= 1'b1;
        rb_word <= '0;
      end else if (word_active) begin
        word_active <= rb_word != 3'd7;
        rb_word <= rb_word + 3'd1;
      end
      slice_valid <= word_active;
      data_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_word <= rb_word;
    data_word <= slice_word;
  end

  // SLICE SELECT
  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected = selected | (rb_data[i] & {32{select[i]}});
    end
  end

  lpm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (slice_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= selected;
  end

  // ROW BUFFER
  for (genvar w = 0; w < 8; w++) begin : gen_word
    logic [31:0] word_q;

    lpm_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (data_valid && data_word == 3'(w)),
      .test_enable (scan_en),
      .gclk        (row_clk[w])
    );

    always_ff @(posedge row_clk[w]) begin
      word_q <= data_q;
    end

    assign row[32 * w +: 32] = word_q;
  end

  // RDATA reads 0 after a core reset until its word is written again.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_known <= '0;
    end else if (data_valid) begin
      row_known[data_word] <= 1'b1;
    end
  end

  assign copy_done = data_valid && data_word == 3'd7;

endmodule
