// Result registers of the eight slices, placed beside the result pins.
module lpm_result_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       slice_valid,
  input  logic [7:0]       slice_hit,
  input  logic [7:0][19:0] slice_nexthop,
  input  logic [7:0][15:0] slice_tag,
  output logic [7:0]       res_valid,
  output logic [7:0]       res_hit,
  output logic [7:0][19:0] res_nexthop,
  output logic [7:0][15:0] res_tag
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      res_valid <= '0;
    end else begin
      res_valid <= slice_valid;
    end
  end

  // FIELDS
  always_ff @(posedge clk) begin
    res_hit <= slice_hit;
    res_nexthop <= slice_nexthop;
    res_tag <= slice_tag;
  end

endmodule
