// Key register and acceptance control of the slice.
module lpm_key_input (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,

  // PARSER LINK
  input  logic        key_valid,
  output logic        key_ready,
  input  logic [63:0] key_prefix,
  input  logic [15:0] key_tag,

  // SLOT CONTROL
  input  logic        write_slot,
  input  logic        lookup_enable,

  // KEY REGISTER
  output logic        out_valid,
  output logic        out_active,
  output logic [63:0] out_prefix,
  output logic [15:0] out_tag
);

  // A table write takes the acceptance slot of every slice
  logic accept;

  assign key_ready = rst_q & ~write_slot;
  assign accept = key_valid & key_ready;

  // VALID AND LOOKUP ENABLE
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      out_valid <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_valid <= accept;
      out_active <= accept & lookup_enable;
    end
  end

  // KEY DATA
  logic key_clk;

  lpm_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (key_clk)
  );

  always_ff @(posedge key_clk) begin
    out_prefix <= key_prefix;
    out_tag <= key_tag;
  end

endmodule
