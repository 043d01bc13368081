// Top clock roots, clock dividers and reset sequencing.
module pktz_clkrst (
  // PORTS
  input  logic clk_line,
  input  logic rst_line_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic scan_clk,
  input  logic test_mode,

  // CLOCKS
  output logic clk_line_root,
  output logic clk_half,
  output logic clk_qtr,
  output logic [pktz_pkg::LANES-1:0] clk_qtr_lane,   // clk_qtr of each lane's port registers
  output logic hclk_root,
  output logic line_phase,          // 0 in phase 0, 1 in phase 1 of clk_half

  // RESETS
  output logic line_in_reset,
  output logic lane_rst,
  output logic rst_line,
  output logic rst_half,
  output logic rst_qtr,
  output logic rst_hclk,
  output logic line_in_reset_hclk
);

  // CLOCK ROOTS
  pktz_clkmux u_mux_line (
    .clk_func  (clk_line),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_line_root)
  );

  pktz_clkmux u_mux_hclk (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // LINE RESET SYNCHRONIZER
  // Eight stages hold line_in_reset, and so align_rst, for long enough that
  // even the shortest pulse on rst_line_n reaches the clk_half and clk_qtr
  // resets, which are sampled only at their own edges.
  pktz_rstsync #(
    .STAGES (8)
  ) u_rstsync_line (
    .clk         (clk_line_root),
    .rst_n_async (rst_line_n),
    .rst_sync    (line_in_reset)
  );

  // LANE RESET AND ALIGNMENT COPY
  // Both stages set as soon as the synchronized reset asserts, so that the
  // lanes' symbol outputs drop in that clk_line cycle, and release on
  // successive edges. align_rst mirrors the input stage of lane_rst in every
  // lane, so its release is the alignment edge at both levels.
  logic align_rst;
  logic align_edge;

  always_ff @(posedge clk_line_root or posedge line_in_reset) begin
    if (line_in_reset) begin
      lane_rst  <= 1'b1;
      align_rst <= 1'b1;
    end else begin
      lane_rst  <= 1'b0;
      align_rst <= lane_rst;
    end
  end

  assign align_edge = align_rst & ~lane_rst;
  assign rst_line   = align_rst;

  // DIVIDER COUNTER
  // Runs through reset so that the divided clocks keep ticking. It is loaded
  // with 0 at the alignment edge and never at any other time.
  logic [1:0] divider_count;
  logic       enable_half;
  logic       enable_qtr;

  always_ff @(posedge clk_line_root) begin
    if (align_edge) begin
      divider_count <= 2'd0;
    end else begin
      divider_count <= divider_count + 2'd1;
    end
  end

  assign enable_half = divider_count[0];
  assign enable_qtr  = (divider_count == 2'd3);
  assign line_phase  = divider_count[0];

  // DIVIDERS
  pktz_icg u_icg_half (
    .clk         (clk_line_root),
    .enable      (enable_half),
    .test_enable (test_mode),
    .gclk        (clk_half)
  );

  pktz_icg u_icg_qtr (
    .clk         (clk_line_root),
    .enable      (enable_qtr),
    .test_enable (test_mode),
    .gclk        (clk_qtr)
  );

  // LANE PORT CLOCKS
  // Each lane's port registers at the top take clk_qtr from a mux and a gate of their own, which
  // the layout feeds from the taps that drive that lane's clk_line and scan_clk pins, so that
  // the clock path both ends of a boundary path share runs to the lane in either mode.
  logic [pktz_pkg::LANES-1:0] lane_root;

  for (genvar lane = 0; lane < pktz_pkg::LANES; lane++) begin : g_lane
    pktz_clkmux u_mux_lane (
      .clk_func  (clk_line_root),
      .clk_scan  (scan_clk),
      .test_mode (test_mode),
      .clk_out   (lane_root[lane])
    );

    pktz_icg u_icg_lane (
      .clk         (lane_root[lane]),
      .enable      (enable_qtr),
      .test_enable (test_mode),
      .gclk        (clk_qtr_lane[lane])
    );
  end

  // DIVIDED RESETS
  // release_count counts clk_line cycles from the alignment edge and stops at
  // 7. rst_half falls on the clk_half edge 4 clk_line cycles after alignment,
  // rst_qtr on the clk_qtr edge 8 cycles after. Both are sampled from
  // release_count, which stays 0 for as long as align_rst is high, so even
  // the shortest line reset reaches both divided domains.
  logic [2:0] release_count;

  always_ff @(posedge clk_line_root) begin
    if (align_rst) begin
      release_count <= 3'd0;
    end else if (release_count != 3'd7) begin
      release_count <= release_count + 3'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    rst_half <= align_rst | (release_count < 3'd3);
  end

  always_ff @(posedge clk_qtr) begin
    rst_qtr <= align_rst | (release_count != 3'd7);
  end

  // HCLK RESETS
  pktz_rstsync u_rstsync_hclk (
    .clk         (hclk_root),
    .rst_n_async (hresetn),
    .rst_sync    (rst_hclk)
  );

  // No reset, so that it is valid in the first cycle after hresetn.
  pktz_sync u_sync_line_reset (
    .clk      (hclk_root),
    .rst      (1'b0),
    .data_in  (line_in_reset),
    .data_out (line_in_reset_hclk)
  );

  // ASSERTIONS
`ifndef SYNTHESIS
  divider_steps : assert property (
    @(posedge clk_line_root) disable iff ($realtime < pktz_pkg::CHECK_START_NS || test_mode || $isunknown(divider_count))
    !align_edge |=> divider_count == $past(divider_count) + 2'd1
  );

  divider_aligns : assert property (
    @(posedge clk_line_root) disable iff ($realtime < pktz_pkg::CHECK_START_NS || test_mode)
    align_edge |=> divider_count == 2'd0
  );

  // release_count counts the cycles since the alignment edge, so the
  // enables must follow it until it stops.
  divider_phase : assert property (
    @(posedge clk_line_root) disable iff ($realtime < pktz_pkg::CHECK_START_NS || test_mode)
    !rst_line && release_count != 3'd7 |->
      enable_half == release_count[0] && enable_qtr == (release_count[1:0] == 2'd3)
  );
`endif

endmodule
