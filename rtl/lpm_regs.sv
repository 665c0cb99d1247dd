// Control and status registers on the AXI clock.
module lpm_regs (
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_en,
  output logic         aclk_up,
  input  logic         wr_request,
  input  logic [9:0]   wr_word,
  input  logic [31:0]  wr_data,
  input  logic [3:0]   wr_strb,
  output logic         wr_done,
  output logic         wr_error,
  input  logic [9:0]   rd_word,
  output logic [31:0]  rd_data,
  output logic         rd_error,
  output logic         cmd_toggle,
  output logic         cmd_op,
  output logic         cmd_fill,
  output logic [3:0]   cmd_target,
  output logic [7:0]   cmd_row,
  output logic [2:0]   cmd_slice,
  output logic [255:0] staging,
  input  logic         cmd_seen,
  input  logic         write_busy,
  input  logic         read_busy,
  input  logic         readback_valid,
  input  logic         done_event,
  input  logic [255:0] readback_row,
  input  logic [7:0]   readback_known,
  output logic         err_clear_toggle,
  output logic         err_clear_first,
  output logic [7:0]   err_clear_mask,
  input  logic         err_clear_seen,
  input  logic [31:0]  err_first,
  input  logic [15:0]  err_count,
  input  logic [7:0]   err_sticky,
  input  logic         err_event,
  output logic         snap_toggle,
  output logic [2:0]   snap_select,
  output logic         snap_clear,
  input  logic         snap_seen,
  input  logic         snap_known,
  input  logic [47:0]  snap_hit,
  input  logic [47:0]  snap_miss,
  output logic         irq
);

  localparam logic [31:0] ID_VALUE = 32'h4c50_4d02;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_0084;
  localparam logic [3:0]  TARGET_LAST = 4'd8;

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_CMD        = 10'h004;
  localparam logic [9:0] ADDR_STATUS     = 10'h005;
  localparam logic [9:0] ADDR_WDATA      = 10'h008;
  localparam logic [9:0] ADDR_RDATA      = 10'h010;
  localparam logic [9:0] ADDR_ERR_FIRST  = 10'h018;
  localparam logic [9:0] ADDR_ERR_COUNT  = 10'h019;
  localparam logic [9:0] ADDR_ERR_SLICE  = 10'h01a;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h01c;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h01d;
  localparam logic [9:0] ADDR_CNT_SELECT = 10'h020;
  localparam logic [9:0] ADDR_HIT_LO     = 10'h021;
  localparam logic [9:0] ADDR_HIT_HI     = 10'h022;
  localparam logic [9:0] ADDR_MISS_LO    = 10'h023;
  localparam logic [9:0] ADDR_MISS_HI    = 10'h024;

  logic        areset_q;
  logic        cmd_seen_q;
  logic        write_busy_q;
  logic        read_busy_q;
  logic        readback_valid_q;
  logic        done_event_q;
  logic        err_clear_seen_q;
  logic        err_event_q;
  logic        snap_seen_q;
  logic        seen_valid;
  logic        cmd_taken;
  logic        snap_taken;
  logic        clear_taken;
  logic        cmd_open;
  logic        write_pending;
  logic        read_pending;
  logic        write_cmd;
  logic        write_select;
  logic        write_err_first;
  logic        write_err_slice;
  logic        write_irq_status;
  logic        write_mapped;
  logic        cmd_refused;
  logic        cmd_wait;
  logic        snap_wait;
  logic        clear_wait;
  logic        waits;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status;
  logic [1:0]  irq_clear;
  logic [31:0] cmd_value;
  logic [2:0]  rd_index;
  logic [31:0] wdata_word;
  logic [31:0] rdata_word;

  // RESETS
  // aclk_up is one aclk edge later than the local reset, so it covers every edge at which a
  // toggle below can change by reset.
  always_ff @(posedge aclk) begin
    areset_q <= aresetn;
    aclk_up <= areset_q;
  end

  // CORE STATUS SAMPLES
  // These have no reset, so a read in the first cycle after aresetn already sees the core.
  always_ff @(posedge aclk) begin
    cmd_seen_q <= cmd_seen;
    write_busy_q <= write_busy;
    read_busy_q <= read_busy;
    readback_valid_q <= readback_valid;
    done_event_q <= done_event;
    err_clear_seen_q <= err_clear_seen;
    err_event_q <= err_event;
    snap_seen_q <= snap_seen;
  end

  // CORE ACKNOWLEDGEMENTS
  // The core copies each toggle while its own reset or aclk_up is low, and so drops a command that it
  // has not started. After aresetn the samples above still hold the copies from before the reset for
  // one aclk edge after aclk_up rises, so a match is not taken until seen_valid is high.
  always_ff @(posedge aclk) begin
    seen_valid <= aclk_up;
  end

  assign cmd_taken = seen_valid && cmd_seen_q == cmd_toggle;
  assign snap_taken = seen_valid && snap_seen_q == snap_toggle;
  assign clear_taken = seen_valid && err_clear_seen_q == err_clear_toggle;

  // A command counts as under way from its write until the core has taken or dropped it, and a
  // readback's old data is no longer valid from the same edge.
  assign cmd_open = cmd_wait && !cmd_taken;
  assign write_pending = (cmd_open & !cmd_op) | write_busy_q;
  assign read_pending = (cmd_open & cmd_op) | read_busy_q;

  // WRITE DECODE
  assign write_cmd = wr_request && wr_word == ADDR_CMD;
  assign write_select = wr_request && wr_word == ADDR_CNT_SELECT;
  assign write_err_first = wr_request && wr_word == ADDR_ERR_FIRST;
  assign write_err_slice = wr_request && wr_word == ADDR_ERR_SLICE;
  assign write_irq_status = wr_request && wr_word == ADDR_IRQ_STATUS && wr_strb[0];

  assign cmd_refused = write_pending || (wr_data[0] && read_pending) || wr_data[7:4] > TARGET_LAST
                     || (wr_data[1] && wr_data[0]);
  assign waits = (write_cmd && !cmd_refused) || write_select || write_err_first || write_err_slice;

  always_comb begin
    case (wr_word) inside
      ADDR_ID, ADDR_CONFIG, ADDR_CMD, ADDR_STATUS,
      [ADDR_WDATA:ADDR_WDATA + 10'd7], [ADDR_RDATA:ADDR_RDATA + 10'd7],
      ADDR_ERR_FIRST, ADDR_ERR_COUNT, ADDR_ERR_SLICE, ADDR_IRQ_ENABLE, ADDR_IRQ_STATUS,
      [ADDR_CNT_SELECT:ADDR_MISS_HI]: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  // COMMAND
  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      cmd_toggle <= 1'b0;
      cmd_op <= 1'b0;
      cmd_fill <= 1'b0;
      cmd_target <= '0;
      cmd_row <= '0;
      cmd_slice <= '0;
    end else if (write_cmd && !cmd_refused) begin
      cmd_toggle <= !cmd_toggle;
      cmd_op <= wr_data[0];
      cmd_fill <= wr_data[1];
      cmd_target <= wr_data[7:4];
      cmd_row <= wr_data[15:8];
      cmd_slice <= wr_data[18:16];
    end
  end

  assign cmd_value = {13'd0, cmd_slice, cmd_row, cmd_target, 2'd0, cmd_fill, cmd_op};

  // STAGING DATA
  // One gate for each byte lane. The reset opens every gate to load zero.
  for (genvar w = 0; w < 8; w++) begin : gen_wdata
    for (genvar b = 0; b < 4; b++) begin : gen_byte
      logic       byte_clk;
      logic [7:0] byte_q;

      lpm_clock_gate u_byte_gate (
        .clk         (aclk),
        .enable      (!areset_q || (wr_request && wr_word == ADDR_WDATA + 10'(w) && wr_strb[b])),
        .test_enable (scan_en),
        .gclk        (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_q <= wr_data[8 * b +: 8] & {8{areset_q}};
      end

      assign staging[32 * w + 8 * b +: 8] = byte_q;
    end
  end

  // ERROR LOG CLEAR
  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      err_clear_toggle <= 1'b0;
      err_clear_first <= 1'b0;
      err_clear_mask <= '0;
    end else if (write_err_first || write_err_slice) begin
      err_clear_toggle <= !err_clear_toggle;
      err_clear_first <= write_err_first;
      err_clear_mask <= write_err_slice && wr_strb[0] ? wr_data[7:0] : 8'd0;
    end
  end

  // COUNTER SNAPSHOT
  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      snap_toggle <= 1'b0;
      snap_select <= '0;
      snap_clear <= 1'b0;
    end else if (write_select) begin
      snap_toggle <= !snap_toggle;
      snap_select <= wr_data[2:0];
      snap_clear <= wr_data[8];
    end
  end

  // WRITE RESPONSE
  // CMD, CNT_SELECT and the error log clears answer once the core has taken their toggle.
  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      cmd_wait <= 1'b0;
      snap_wait <= 1'b0;
      clear_wait <= 1'b0;
    end else begin
      if (write_cmd && !cmd_refused) begin
        cmd_wait <= 1'b1;
      end else if (cmd_taken) begin
        cmd_wait <= 1'b0;
      end
      if (write_select) begin
        snap_wait <= 1'b1;
      end else if (snap_taken) begin
        snap_wait <= 1'b0;
      end
      if (write_err_first || write_err_slice) begin
        clear_wait <= 1'b1;
      end else if (clear_taken) begin
        clear_wait <= 1'b0;
      end
    end
  end

  assign wr_done = (wr_request && !waits)
                 || (cmd_wait && cmd_taken)
                 || (snap_wait && snap_taken)
                 || (clear_wait && clear_taken);
  assign wr_error = wr_request && (!write_mapped || (write_cmd && cmd_refused));

  // INTERRUPT
  assign irq_clear = write_irq_status ? wr_data[1:0] : 2'd0;

  always_ff @(posedge aclk) begin
    if (!areset_q) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (wr_request && wr_word == ADDR_IRQ_ENABLE && wr_strb[0]) begin
        irq_enable <= wr_data[1:0];
      end
      irq_status[0] <= (irq_status[0] & !irq_clear[0]) | err_event_q;
      irq_status[1] <= (irq_status[1] & !irq_clear[1]) | done_event_q;
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ
  assign rd_index = rd_word[2:0];
  assign wdata_word = staging[32 * rd_index +: 32];
  assign rdata_word = readback_known[rd_index] ? readback_row[32 * rd_index +: 32] : 32'd0;

  always_comb begin
    rd_data = '0;
    rd_error = 1'b0;
    case (rd_word) inside
      ADDR_ID: rd_data = ID_VALUE;
      ADDR_CONFIG: rd_data = CONFIG_VALUE;
      ADDR_CMD: rd_data = cmd_value;
      ADDR_STATUS: rd_data = {28'd0, read_pending, write_pending, readback_valid_q & !(cmd_open & cmd_op),
                              write_pending | read_pending};
      [ADDR_WDATA:ADDR_WDATA + 10'd7]: rd_data = wdata_word;
      [ADDR_RDATA:ADDR_RDATA + 10'd7]: rd_data = rdata_word;
      ADDR_ERR_FIRST: rd_data = err_first;
      ADDR_ERR_COUNT: rd_data = {16'd0, err_count};
      ADDR_ERR_SLICE: rd_data = {24'd0, err_sticky};
      ADDR_IRQ_ENABLE: rd_data = {30'd0, irq_enable};
      ADDR_IRQ_STATUS: rd_data = {30'd0, irq_status};
      ADDR_CNT_SELECT: rd_data = '0;
      ADDR_HIT_LO: rd_data = snap_known ? snap_hit[31:0] : 32'd0;
      ADDR_HIT_HI: rd_data = snap_known ? {16'd0, snap_hit[47:32]} : 32'd0;
      ADDR_MISS_LO: rd_data = snap_known ? snap_miss[31:0] : 32'd0;
      ADDR_MISS_HI: rd_data = snap_known ? {16'd0, snap_miss[47:32]} : 32'd0;
      default: rd_error = 1'b1;
    endcase
  end

endmodule
