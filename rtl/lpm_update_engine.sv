// Table update engine driving the broadcast bus to the slices.
module lpm_update_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aclk_up,
  input  logic         cmd_toggle,
  input  logic         cmd_op,
  input  logic         cmd_fill,
  input  logic [3:0]   cmd_target,
  input  logic [7:0]   cmd_row,
  input  logic [2:0]   cmd_slice,
  input  logic [255:0] cmd_data,
  output logic         cmd_seen,
  output logic         write_busy,
  output logic         read_busy,
  output logic         readback_valid,
  output logic         done_event,
  output logic         upd_valid,
  output logic         upd_op,
  output logic [3:0]   upd_target,
  output logic [7:0]   upd_row,
  output logic [255:0] upd_data,
  output logic [7:0]   upd_sel,
  output logic [7:0]   read_select,
  input  logic         captured,
  output logic         copy_start,
  input  logic         copy_done
);

  // A write is done at the RES write, 12 edges after it leaves this register (two bus registers,
  // the slot edge and nine pipeline cycles). The next write leaves on that edge.
  localparam logic [3:0] WRITE_WAIT = 4'd11;
  localparam logic [3:0] TARGET_ROOT = 4'd8;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_COPY
  } read_state_t;

  read_state_t read_state;
  logic        rst_q;
  logic        write_complete;
  logic        read_complete;
  logic        done_pulse;
  logic        done_last;
  logic        start;
  logic        next_row;
  logic        issue;
  logic        last_row;
  logic        fill_q;
  logic [3:0]  wait_count;
  logic        command_clk;
  logic        read_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // COMMAND SAMPLE
  // The toggle, op and aclk_up are registered here before the start logic, which otherwise took
  // the whole aclk-to-clk crossing. The command fields stay put until the command is seen.
  logic toggle_q;
  logic op_q;
  logic up_q;

  always_ff @(posedge clk) begin
    toggle_q <= cmd_toggle;
    op_q <= cmd_op;
    up_q <= aclk_up;
  end

  // COMMAND HANDSHAKE
  // A write may start while a readback waits for its slot or copies its row; a readback waits for
  // neither, since the registers refuse it while another command of either kind is under way.
  // cmd_seen follows the toggle at each start, so a change is taken as one command. It also
  // follows it during either reset, which drops a command that the core has not taken.
  assign start = (toggle_q ^ cmd_seen) && up_q && !write_busy && !(op_q && read_busy);

  always_ff @(posedge clk) begin
    if (!rst_q || !up_q || start) begin
      cmd_seen <= toggle_q;
    end
  end

  // WRITE SEQUENCE
  assign last_row = !fill_q || upd_target == TARGET_ROOT || upd_row == 8'hff;
  assign next_row = write_busy && wait_count == 4'd0 && !last_row;
  assign issue = start || next_row;
  assign write_complete = write_busy && wait_count == 4'd0 && last_row;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_busy <= 1'b0;
      upd_valid <= 1'b0;
      wait_count <= '0;
    end else begin
      upd_valid <= issue;
      if (issue) begin
        wait_count <= WRITE_WAIT;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
      if (start && !op_q) begin
        write_busy <= 1'b1;
      end else if (write_complete) begin
        write_busy <= 1'b0;
      end
    end
  end

  // READBACK SEQUENCE
  assign read_busy = read_state != READ_IDLE;
  assign read_complete = read_state == READ_COPY && copy_done;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_state <= READ_IDLE;
      readback_valid <= 1'b0;
      copy_start <= 1'b0;
    end else begin
      copy_start <= 1'b0;
      case (read_state)
        READ_IDLE: begin
          if (start && op_q) begin
            readback_valid <= 1'b0;
            read_state <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (captured) begin
            copy_start <= 1'b1;
            read_state <= READ_COPY;
          end
        end
        default: begin
          if (copy_done) begin
            readback_valid <= 1'b1;
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // Completion is held for two clk cycles so that an aclk edge always samples it. A command
  // dropped by the core reset never completes.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      done_pulse <= 1'b0;
      done_last <= 1'b0;
    end else begin
      done_pulse <= write_complete | read_complete;
      done_last <= done_pulse;
    end
  end

  assign done_event = done_pulse | done_last;

  // BUS REGISTER
  always_ff @(posedge clk) begin
    if (issue) begin
      upd_row <= start ? (cmd_fill ? 8'd0 : cmd_row) : upd_row + 8'd1;
    end
  end

  lpm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    upd_op <= cmd_op;
    upd_target <= cmd_target;
    upd_data <= cmd_data;
    upd_sel <= cmd_op ? 8'(1) << cmd_slice : 8'd0;
    fill_q <= cmd_fill;
  end

  // READBACK SELECT
  // Held apart from the bus, which a later write takes over while the readback waits.
  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (start && op_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_select <= 8'(1) << cmd_slice;
  end

endmodule
