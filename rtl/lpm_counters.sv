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
  logic             snap_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (res_valid[i] && res_hit[i]) begin
          hit_count[i] <= hit_count[i] + 48'd1;
        end
        if (res_valid[i] && !res_hit[i]) begin
          miss_count[i] <= miss_count[i] + 48'd1;
        end
      end
    end
  end

  // SNAPSHOT REQUEST
  // The toggle is followed on every edge, so a change is seen exactly once. A change made by the
  // AXI reset itself is dropped while aclk_up is low.
  always_ff @(posedge clk) begin
    snap_seen <= snap_toggle;
  end

  assign snap_take = (snap_toggle ^ snap_seen) & aclk_up;

  // The counters lag the result registers by one edge, so the snapshot loads one edge after the
  // request is seen and then holds every result registered before the request edge.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      snap_load <= 1'b0;
      snap_known <= 1'b0;
    end else begin
      snap_load <= snap_take;
      if (snap_load) begin
        snap_known <= 1'b1;
      end
    end
  end

  // SNAPSHOT
  lpm_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gclk        (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_hit <= hit_count[snap_select];
    snap_miss <= miss_count[snap_select];
  end

endmodule
