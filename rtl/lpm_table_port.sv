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
  output logic [255:0]        bus_data,
  output logic [7:0]          s1_row,
  output logic [7:0]          s2_row,
  output logic [7:0]          s3_row,
  output logic [7:0]          bitmap_row,
  output logic [7:0]          result_row,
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
  logic [7:0] bus_row;
  logic       bus_sel;
  logic       target_ok;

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

  assign target_ok = ~bus_target[3] | (bus_target[2:0] == 3'd0);

  // READBACK REQUEST
  // A readback moves from the bus register to registers of its own, so that writes behind it on
  // the bus take their slots while it waits.
  logic       read_request;
  logic       read_clk;
  logic       read_pending;
  logic       read_start;
  logic [3:0] read_target;
  logic [7:0] read_row;
  logic [3:0] read_phase;     // cycles since the readback's slot, 0 when none is under way

  assign read_request = bus_valid & bus_op & bus_sel & target_ok;

  lpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_target <= bus_target;
    read_row <= bus_row;
  end

  // TARGET DECODE
  logic [8:0] is_target;
  logic [8:0] is_read;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      is_target[k] = (bus_target == 4'(k));
      is_read[k] = (read_target == 4'(k));
    end
  end

  // SLOT START
  // A write takes the slot after its bus edge. A readback waits for a cycle with no key offered
  // and no write, so that it never drops key_ready.
  assign write_slot = bus_valid & ~bus_op & target_ok;
  assign read_start = read_pending & ~key_valid & ~write_slot;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_pending <= 1'b0;
      read_phase <= '0;
    end else begin
      read_pending <= read_request | (read_pending & ~read_start);
      if (read_start) begin
        read_phase <= 4'd1;
      end else if (read_phase != 4'd0) begin
        read_phase <= read_phase == 4'd10 ? 4'd0 : read_phase + 4'd1;
      end
    end
  end

  // WRITE SLOT POSITION
  logic [7:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot <= '0;
    end else begin
      slot <= {slot[6:0], write_slot};
    end
  end

  // SRAM ENABLES AT EACH TARGET'S ADDRESS CYCLE
  // A write and a readback never start in the same slot, so they never meet at one SRAM.
  logic [7:0] write_next;
  logic [7:0] read_next;

  assign write_next[0] = write_slot & is_target[0];
  assign write_next[1] = write_slot & is_target[1];
  assign write_next[2] = slot[1] & is_target[2];
  assign write_next[3] = slot[1] & is_target[3];
  assign write_next[4] = slot[3] & is_target[4];
  assign write_next[5] = slot[3] & is_target[5];
  assign write_next[6] = slot[5] & is_target[6];
  assign write_next[7] = slot[7] & is_target[7];

  assign read_next[0] = read_start & is_read[0];
  assign read_next[1] = read_start & is_read[1];
  assign read_next[2] = (read_phase == 4'd2) & is_read[2];
  assign read_next[3] = (read_phase == 4'd2) & is_read[3];
  assign read_next[4] = (read_phase == 4'd4) & is_read[4];
  assign read_next[5] = (read_phase == 4'd4) & is_read[5];
  assign read_next[6] = (read_phase == 4'd6) & is_read[6];
  assign read_next[7] = (read_phase == 4'd8) & is_read[7];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      op <= '0;
      we <= '0;
    end else begin
      op <= write_next | read_next;
      we <= write_next;
    end
  end

  // ACCESS ROW OF EACH STAGE
  assign s1_row = read_phase == 4'd1 ? read_row : bus_row;
  assign s2_row = read_phase == 4'd3 ? read_row : bus_row;
  assign s3_row = read_phase == 4'd5 ? read_row : bus_row;
  assign bitmap_row = read_phase == 4'd7 ? read_row : bus_row;
  assign result_row = read_phase == 4'd9 ? read_row : bus_row;

  // ROOT REGISTER
  // The enable changes at the write's own slot and the row and base at its cycle-7 point, so every
  // lookup carries the enable that it will meet at cycle 7.
  logic root_front;
  logic root_back;

  assign root_front = write_slot & is_target[TARGET_ROOT];
  assign root_back = slot[5] & is_target[TARGET_ROOT];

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

  assign capture = ((read_phase == 4'd2) & (is_read[0] | is_read[1]))
                 | ((read_phase == 4'd4) & (is_read[2] | is_read[3]))
                 | ((read_phase == 4'd6) & (is_read[4] | is_read[5]))
                 | ((read_phase == 4'd7) & is_read[TARGET_ROOT])
                 | ((read_phase == 4'd8) & is_read[6])
                 | ((read_phase == 4'd10) & is_read[7]);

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
      row_next[127:0] = row_next[127:0] | (rdata[k] & {128{is_read[k]}});
    end
    row_next = row_next | ({rdata[7], rdata[6]} & {256{is_read[6]}});
    row_next[127:0] = row_next[127:0] | (rdata[8] & {128{is_read[7]}});
    row_next[18:0] = row_next[18:0] | ({lookup_enable, root_row, root_base} & {19{is_read[TARGET_ROOT]}});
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
