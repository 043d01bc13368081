// Shifts a pseudo-random pattern through every scan chain at the ports of the top netlist and checks it leaves intact.
module scan_shift_top;
  import pktz_pkg::*;

  localparam int  MAX_FLOPS   = 2000;              // longest chain allowed
  localparam int  WINDOW      = 1000;              // bits compared beyond the longest chain
  localparam int  SHIFTS      = MAX_FLOPS + WINDOW;
  localparam int  RESET_EDGES = 4;
  localparam int  SETTLE      = 16;                // covers the eight-stage line reset synchronizer
  localparam real PERIOD      = 10.0;              // scan_clk, 100 MHz

  logic                   scan_clk;
  logic                   rst_line_n;
  logic                   hresetn;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   s_axis_tready;
  logic                   s_axis_aclk;
  logic [255:0]           sym_label;
  logic [7:0]             sym_valid;
  logic [7:0]             sym_sof;
  logic                   ahb_hreadyout;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hresp;

  logic [31:0] state [SCAN_CHAINS];
  bit          sent [SCAN_CHAINS][SHIFTS];
  logic        seen [SCAN_CHAINS][SHIFTS];
  int          expected_flops;
  int          total_flops;
  int          failures;

  // DESIGN IN SHIFT MODE
  // The scan clock muxes at both levels pass scan_clk and the divider gates stay open; clk_line
  // and hclk are held low and every functional input is tied off.
  pktz_top dut (
    .clk_line      (1'b0),
    .rst_line_n    (rst_line_n),
    .hclk          (1'b0),
    .hresetn       (hresetn),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  ('0),
    .s_axis_aclk   (s_axis_aclk),
    .sym_label     (sym_label),
    .sym_valid     (sym_valid),
    .sym_sof       (sym_sof),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CHAIN NAMES
  // The top's own chains come first, then three for each lane instance.
  function automatic string chain_name(int chain);
    if (chain < TOP_SCAN_CHAINS) begin
      return "top";
    end
    return $sformatf("u_lane%0d chain %0d", (chain - TOP_SCAN_CHAINS) / LANE_SCAN_CHAINS,
                     (chain - TOP_SCAN_CHAINS) % LANE_SCAN_CHAINS);
  endfunction

  // CHAIN LENGTH AND POLARITY
  // The output matches the input delayed by the chain's length. Every SDFH stage inverts and the
  // port and boundary buffers do not, so a chain of odd length returns the complement.
  function automatic int chain_length(int chain);
    for (int length = 1; length <= MAX_FLOPS; length++) begin
      bit flip = length[0];
      bit match = 1;
      for (int shift = length; shift < SHIFTS && match; shift++) begin
        match = seen[chain][shift] === (sent[chain][shift - length] ^ flip);
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic pulse_scan_clk();
    #(PERIOD / 2) scan_clk = 1'b1;
    #(PERIOD / 2) scan_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $fatal(1, "no +scan_flops given");
    end
    scan_clk   = 1'b0;
    scan_in    = '0;
    rst_line_n = 1'b0;
    hresetn    = 1'b0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end

    // RESET
    // The reset synchronizers and the lane reset stages are on no chain. Both resets assert with
    // scan_clk running and release before the shift, as the tester holds them high through it.
    for (int edge_count = 0; edge_count < RESET_EDGES; edge_count++) begin
      pulse_scan_clk();
    end
    rst_line_n = 1'b1;
    hresetn    = 1'b1;
    for (int edge_count = 0; edge_count < SETTLE; edge_count++) begin
      pulse_scan_clk();
    end
    #(PERIOD);

    // SHIFT
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      pulse_scan_clk();
    end

    // CHECK
    total_flops = 0;
    failures = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      automatic int length = chain_length(chain);
      if (length == 0) begin
        $display("chain %0d (%s): no shifted copy of the pattern within %0d flops", chain, chain_name(chain), MAX_FLOPS);
        failures++;
      end else begin
        $display("chain %0d (%s): %0d flops, pattern %s", chain, chain_name(chain), length, length[0] ? "inverted" : "upright");
      end
      total_flops += length;
    end
    if (total_flops != expected_flops) begin
      $display("chains hold %0d flops, the netlists %0d", total_flops, expected_flops);
      failures++;
    end else begin
      $display("chains hold %0d flops, as the netlists", total_flops);
    end

    if (failures != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
