// Subcarrier lane: input FIFO, encapsulation, framing, scrambling and label packing.
module pktz_lane
  import pktz_pkg::*;
(
  // CLOCK AND RESET
  input  logic         clk_line,
  input  logic         lane_rst,

  // CELL WORDS (clk_qtr)
  input  logic         dq_valid,
  input  logic [127:0] dq_data,
  input  logic [4:0]   dq_bytes,
  input  logic         dq_first,
  input  logic         dq_last,

  // CAPACITY (clk_qtr)
  output logic         cap_credit,
  output logic         cap_idle,

  // FORMAT
  input  logic         cfg_enable,
  input  logic [1:0]   cfg_mod,
  input  logic [1:0]   cfg_width,
  input  logic [1:0]   cfg_position,
  input  logic [11:0]  cfg_payload_words,

  // SYMBOLS (clk_line)
  output logic [31:0]  sym_label,
  output logic         sym_valid,
  output logic         sym_sof,

  // TEST
  input  logic                        scan_clk,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);
  // body written by the lane's design
endmodule
