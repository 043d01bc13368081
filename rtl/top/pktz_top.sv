// Packetizer top: cell buffer, leaf queues, scheduler and eight lanes.
module pktz_top
  import pktz_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         hclk,
  input  logic         hresetn,

  // INGRESS
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [5:0]   s_axis_tuser,
  output logic         s_axis_phase,

  // SYMBOLS
  output logic [255:0] sym_label,
  output logic [7:0]   sym_valid,
  output logic [7:0]   sym_sof,

  // REGISTERS
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST
  input  logic                   scan_clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);
  // body written by the top's integration
endmodule
