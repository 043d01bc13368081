// Shifts a pseudo-random pattern through every scan chain of the lane netlist and checks it leaves intact.
module scan_shift;
  import pktz_pkg::*;

  localparam int  MAX_FLOPS = 2000;                // longest chain allowed
  localparam int  WINDOW    = 1000;                // bits compared beyond the longest chain
  localparam int  SHIFTS    = MAX_FLOPS + WINDOW;
  localparam real PERIOD    = 10.0;                // scan_clk, 100 MHz

  logic                        scan_clk;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic                        cap_credit;
  logic                        cap_idle;
  logic [31:0]                 sym_label;
  logic                        sym_valid;
  logic                        sym_sof;

  logic [31:0] state [LANE_SCAN_CHAINS];
  bit          sent [LANE_SCAN_CHAINS][SHIFTS];
  logic        seen [LANE_SCAN_CHAINS][SHIFTS];
  int          expected_flops;
  int          total_flops;
  int          failures;

  // DESIGN IN SHIFT MODE
  // The scan clock mux takes scan_clk and the divider gates stay open; clk_line is held low.
  pktz_lane dut (
    .clk_line          (1'b0),
    .lane_rst          (1'b0),
    .dq_valid          (1'b0),
    .dq_data           ('0),
    .dq_bytes          ('0),
    .dq_first          (1'b0),
    .dq_last           (1'b0),
    .cap_credit        (cap_credit),
    .cap_idle          (cap_idle),
    .cfg_enable        (1'b0),
    .cfg_mod           ('0),
    .cfg_width         ('0),
    .cfg_position      ('0),
    .cfg_payload_words ('0),
    .sym_label         (sym_label),
    .sym_valid         (sym_valid),
    .sym_sof           (sym_sof),
    .scan_clk          (scan_clk),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // PATTERN
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // CHAIN LENGTH AND POLARITY
  // The output matches the input delayed by the chain's length. Every SDFH stage inverts, so a
  // chain of odd length returns the complement.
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

  // SHIFT
  initial begin
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $fatal(1, "no +scan_flops given");
    end
    scan_clk = 1'b0;
    scan_in  = '0;
    for (int chain = 0; chain < LANE_SCAN_CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    #(PERIOD);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < LANE_SCAN_CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][shift] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    // CHECK
    total_flops = 0;
    failures = 0;
    for (int chain = 0; chain < LANE_SCAN_CHAINS; chain++) begin
      automatic int length = chain_length(chain);
      if (length == 0) begin
        $display("chain %0d: no shifted copy of the pattern within %0d flops", chain, MAX_FLOPS);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, pattern %s", chain, length, length[0] ? "inverted" : "upright");
      end
      total_flops += length;
    end
    if (total_flops != expected_flops) begin
      $display("chains hold %0d flops, the netlist %0d", total_flops, expected_flops);
      failures++;
    end

    if (failures != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
