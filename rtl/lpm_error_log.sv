// Parity error log of the eight slices.
module lpm_error_log (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            aclk_up,
  input  logic [7:0]      err_valid,
  input  logic [7:0][3:0] err_target,
  input  logic [7:0][7:0] err_row,
  input  logic            clear_toggle,
  input  logic            clear_first,
  input  logic [7:0]      clear_mask,
  output logic            clear_seen,
  output logic [31:0]     first,
  output logic [15:0]     count,
  output logic [7:0]      sticky,
  output logic            report_event
);

  logic            rst_q;
  logic [7:0]      report_q;
  logic [7:0][3:0] target_q;
  logic [7:0][7:0] row_q;
  logic            clear;
  logic            clear_count;
  logic [7:0]      clear_bits;
  logic [2:0]      lowest;
  logic [3:0]      reports;
  logic            any_log;      // log stage, one edge after the input registers
  logic [7:0]      report_log;
  logic [3:0]      reports_log;
  logic [2:0]      lowest_log;
  logic [3:0]      target_log;
  logic [7:0]      row_log;
  logic [16:0]     count_sum;
  logic            first_valid;
  logic [2:0]      first_slice;
  logic [3:0]      first_target;
  logic [7:0]      first_row;
  logic            report_last;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      report_q <= '0;
    end else begin
      report_q <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    target_q <= err_target;
    row_q <= err_row;
  end

  // CLEAR REQUEST
  // The toggle and aclk_up are registered on arrival, so the crossing from aclk is register to
  // register; the logic behind it had taken the crossing's hold delay on top of its own. The toggle
  // is followed on every edge, so a change is seen exactly once, and a change made by the AXI reset
  // itself is dropped while aclk_up is low. The clear still acts before the B response.
  logic toggle_q;
  logic up_q;

  always_ff @(posedge clk) begin
    toggle_q <= clear_toggle;
    up_q <= aclk_up;
    clear_seen <= toggle_q;
  end

  assign clear = (toggle_q ^ clear_seen) & up_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clear_count <= 1'b0;
      clear_bits <= '0;
    end else begin
      clear_count <= clear & clear_first;
      clear_bits <= clear_mask & {8{clear}};
    end
  end

  // LOWEST REPORTING SLICE
  always_comb begin
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (report_q[i]) begin
        lowest = 3'(i);
      end
    end
  end

  always_comb begin
    reports = 4'd0;
    for (int i = 0; i < 8; i++) begin
      reports = reports + {3'd0, report_q[i]};
    end
  end

  // LOG STAGE
  // The input registers sit near the slices and the log next to the register file, which reads it
  // within half an aclk cycle. This stage carries the reduced reports between them, so a report is
  // recorded two edges after the edge that registers its result.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      any_log <= 1'b0;
      report_log <= '0;
      reports_log <= '0;
    end else begin
      any_log <= |report_q;
      report_log <= report_q;
      reports_log <= reports;
    end
  end

  always_ff @(posedge clk) begin
    lowest_log <= lowest;
    target_log <= target_q[lowest];
    row_log <= row_q[lowest];
  end

  assign count_sum = {1'b0, clear_count ? 16'd0 : count} + {13'd0, reports_log};

  // LOG
  // A report at the edge of a clear is kept, after the clear.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      first_valid <= 1'b0;
      first_slice <= '0;
      first_target <= '0;
      first_row <= '0;
      count <= '0;
      sticky <= '0;
    end else begin
      if (any_log && (!first_valid || clear_count)) begin
        first_valid <= 1'b1;
        first_slice <= lowest_log;
        first_target <= target_log;
        first_row <= row_log;
      end else if (clear_count) begin
        first_valid <= 1'b0;
      end
      count <= count_sum[16] ? 16'hffff : count_sum[15:0];
      sticky <= (sticky & ~clear_bits) | report_log;
    end
  end

  assign first = {first_valid, 12'd0, first_slice, 4'd0, first_target, first_row};

  // EVENT TO THE AXI SIDE
  // Held for two clk cycles so that an aclk edge always samples it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      report_last <= 1'b0;
    end else begin
      report_last <= any_log;
    end
  end

  assign report_event = any_log | report_last;

endmodule
