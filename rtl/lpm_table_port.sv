// Update bus register, table write and readback slots, and the root register.
module lpm_table_port (
  input  logic                clk,
  input  logic                rst_q,
  input  logic                scan_en,

  // UPDATE BUS
  input  logic                upd_valid,
  input  logic                upd_op,
  input  logic [3:0]          upd_target,
  input  logic [7:0]          upd_row,
  input  logic [255:0]        upd_data,
  input  logic                upd_sel,
  input  logic                key_valid,
  output logic                write_slot,

  // SRAM WRITE AND READBACK ACCESS, BY TARGET (BM ENABLES BOTH HALVES)
  output logic [7:0]          bus_row,
  output logic [255:0]        bus_data,
  output logic [7:0]          op,
  output logic [7:0]          we,
  input  logic [8:0][127:0]   rdata,         // S1A, S1B, S2A, S2B, S3A, S3B, BMA, BMB, RES

  // ROOT
  output logic                lookup_enable,
  output logic [7:0]          root_row,
  output logic [9:0]          root_base,

  // READBACK
  input  logic [2:0]          rb_word,
  output logic                rb_done,
  output logic [31:0]         rb_data
);

  localparam int TARGET_ROOT = 8;

  // BUS REGISTER
  logic       bus_clk;
  logic       bus_valid;
  logic       bus_op;
  logic [3:0] bus_target;
  logic       bus_sel;

  lpm_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (upd_valid),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= upd_valid;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_op <= upd_op;
    bus_target <= upd_target;
    bus_row <= upd_row;
    bus_data <= upd_data;
    bus_sel <= upd_sel;
  end

  // TARGET DECODE
  logic [8:0] is_target;
  logic       target_ok;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      is_target[k] = (bus_target == 4'(k));
    end
  end

  assign target_ok = ~bus_target[3] | (bus_target[2:0] == 3'd0);

  // SLOT START
  logic read_request;
  logic read_pending;
  logic read_waiting;
  logic read_start;
  logic slot_start;

  assign write_slot = bus_valid & ~bus_op & target_ok;
  assign read_request = bus_valid & bus_op & bus_sel & target_ok;
  assign read_waiting = read_request | read_pending;
  assign read_start = read_waiting & ~key_valid;
  assign slot_start = write_slot | read_start;

  // A readback waits for a cycle without a key offered, so that it never drops key_ready.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_waiting & key_valid;
    end
  end

  // SLOT POSITION
  logic [9:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot <= '0;
    end else begin
      slot <= {slot[8:0], slot_start};
    end
  end

  // SRAM ENABLES AT EACH TARGET'S ADDRESS CYCLE
  logic [7:0] op_next;

  assign op_next[0] = slot_start & is_target[0];
  assign op_next[1] = slot_start & is_target[1];
  assign op_next[2] = slot[1] & is_target[2];
  assign op_next[3] = slot[1] & is_target[3];
  assign op_next[4] = slot[3] & is_target[4];
  assign op_next[5] = slot[3] & is_target[5];
  assign op_next[6] = slot[5] & is_target[6];
  assign op_next[7] = slot[7] & is_target[7];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      op <= '0;
      we <= '0;
    end else begin
      op <= op_next;
      we <= op_next & {8{~bus_op}};
    end
  end

  // ROOT REGISTER
  // The enable changes at the write's own slot and the row and base at its cycle-7 point, so every
  // lookup carries the enable that it will meet at cycle 7.
  logic root_front;
  logic root_back;

  assign root_front = write_slot & is_target[TARGET_ROOT];
  assign root_back = slot[5] & ~bus_op & is_target[TARGET_ROOT];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lookup_enable <= 1'b0;
    end else if (root_front) begin
      lookup_enable <= bus_data[18];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      root_row <= '0;
      root_base <= '0;
    end else if (root_back) begin
      root_row <= bus_data[17:10];
      root_base <= bus_data[9:0];
    end
  end

  // READBACK CAPTURE
  logic capture;

  assign capture = bus_op & ((slot[1] & (is_target[0] | is_target[1]))
                           | (slot[3] & (is_target[2] | is_target[3]))
                           | (slot[5] & (is_target[4] | is_target[5]))
                           | (slot[6] & is_target[TARGET_ROOT])
                           | (slot[7] & is_target[6])
                           | (slot[9] & is_target[7]));

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= capture;
    end
  end

  // ROW MUX
  logic [255:0] row_next;

  always_comb begin
    row_next = '0;
    for (int k = 0; k < 6; k++) begin
      row_next[127:0] = row_next[127:0] | (rdata[k] & {128{is_target[k]}});
    end
    row_next = row_next | ({rdata[7], rdata[6]} & {256{is_target[6]}});
    row_next[127:0] = row_next[127:0] | (rdata[8] & {128{is_target[7]}});
    row_next[18:0] = row_next[18:0] | ({lookup_enable, root_row, root_base} & {19{is_target[TARGET_ROOT]}});
  end

  // ROW REGISTER
  logic             row_clk;
  logic [7:0][31:0] row;

  lpm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= row_next;
  end

  // READBACK WORD
  always_ff @(posedge clk) begin
    rb_data <= row[rb_word];
  end

endmodule
