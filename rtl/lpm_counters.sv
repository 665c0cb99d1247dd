// Hit and miss counters of every slice, read through a snapshot.
module lpm_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        aclk_up,
  input  logic [7:0]  res_valid,
  input  logic [7:0]  res_hit,
  input  logic        snap_toggle,
  input  logic [2:0]  snap_select,
  input  logic        snap_clear,
  output logic        snap_seen,
  output logic        snap_known,
  output logic [47:0] snap_hit,
  output logic [47:0] snap_miss
);

  logic             rst_q;
  logic [7:0][47:0] hit_count;
  logic [7:0][47:0] miss_count;
  logic             snap_take;
  logic             snap_load;
  logic [1:0]       select_high;  // clk copy of snap_select[2:1]
  logic [3:0][47:0] column_hit;
  logic [3:0][47:0] column_miss;
  logic             pick_clk;
  logic             pick_valid;
  logic [47:0]      pick_hit;     // mid-span stage
  logic [47:0]      pick_miss;
  logic             snap_clk;
  logic             clear_q;      // clk copy of snap_clear
  logic             clear_take;
  logic [7:0]       restart;      // the pick loads in this cycle, and clears

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // COUNTERS
  // A clearing snapshot restarts the selected slice's counters at the edge at which the pick
  // loads, so each counter takes that edge's increment alone and no result is lost or counted twice.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (restart[i]) begin
          hit_count[i] <= 48'(res_valid[i] && res_hit[i]);
          miss_count[i] <= 48'(res_valid[i] && !res_hit[i]);
        end else begin
          if (res_valid[i] && res_hit[i]) begin
            hit_count[i] <= hit_count[i] + 48'd1;
          end
          if (res_valid[i] && !res_hit[i]) begin
            miss_count[i] <= miss_count[i] + 48'd1;
          end
        end
      end
    end
  end

  // SNAPSHOT REQUEST
  // The toggle and aclk_up are registered on arrival, so the crossing from aclk is register to
  // register. The toggle is followed on every edge, so a change is seen exactly once, and a change
  // made by the AXI reset itself is dropped while aclk_up is low.
  logic toggle_q;
  logic up_q;

  always_ff @(posedge clk) begin
    toggle_q <= snap_toggle;
    up_q <= aclk_up;
    snap_seen <= toggle_q;
  end

  assign snap_take = (toggle_q ^ snap_seen) & up_q;

  // COLUMN SELECT
  // snap_select changes with the toggle and holds until the B response, so it is registered here.
  // Each column of slices has its own copy of the low bit, which picks one of its two slices next to
  // their counters, so that one word for each column reaches the pick.
  for (genvar c = 0; c < 4; c++) begin : gen_column
    logic select_low;

    always_ff @(posedge clk) begin
      select_low <= snap_select[0];
    end

    assign column_hit[c] = select_low ? hit_count[2 * c + 1] : hit_count[2 * c];
    assign column_miss[c] = select_low ? miss_count[2 * c + 1] : miss_count[2 * c];

    // The restart is registered with snap_load, which it follows exactly, so that it reaches the
    // counters of the slice straight from a register.
    always_ff @(posedge clk) begin
      restart[2 * c] <= clear_take && select_high == 2'(c) && !select_low;
      restart[2 * c + 1] <= clear_take && select_high == 2'(c) && select_low;
    end
  end

  // snap_clear changes with the toggle and holds until the B response, as snap_select does
  always_ff @(posedge clk) begin
    select_high <= snap_select[2:1];
    clear_q <= snap_clear;
  end

  assign clear_take = rst_q && snap_take && clear_q;

  // The counters lag the result registers by one edge, so the pick loads one edge after the
  // request is seen and then holds every result registered before the request edge. The snapshot
  // takes the pick one edge later, before the toggle can reach the B response.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      snap_load <= 1'b0;
      pick_valid <= 1'b0;
      snap_known <= 1'b0;
    end else begin
      snap_load <= snap_take;
      pick_valid <= snap_load;
      if (pick_valid) begin
        snap_known <= 1'b1;
      end
    end
  end

  // MID-SPAN PICK
  lpm_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_hit <= column_hit[select_high];
    pick_miss <= column_miss[select_high];
  end

  // SNAPSHOT
  lpm_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_hit <= pick_hit;
    snap_miss <= pick_miss;
  end

endmodule
