// Link table: one 16-bit entry per cell, two write slots and two read ports per clk_half cycle.
module pktz_linkmem
  import pktz_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic              clk_line,
  input  logic              clk_half,
  input  logic              rst_half,

  // WRITE SLOT A (clk_half, pktz_enqueue)
  input  logic              lwa_valid,
  input  logic [CELL_W-1:0] lwa_cell,
  input  logic [15:0]       lwa_data,

  // WRITE SLOT B (clk_half, pktz_queue)
  input  logic              lwb_valid,
  input  logic [CELL_W-1:0] lwb_cell,
  input  logic [15:0]       lwb_data,

  // SEND READ PORT (request in cycle n, data throughout n+1)
  input  logic              send_read_valid,
  input  logic [CELL_W-1:0] send_read_cell,
  output logic [15:0]       send_read_data,

  // DRAIN READ PORT (request in cycle n, data throughout n+2)
  input  logic              drain_read_valid,
  input  logic [CELL_W-1:0] drain_read_cell,
  output logic [15:0]       drain_read_data
);

  // PHASE
  // phase_one is high in the second clk_line cycle of every clk_half cycle.
  logic half_toggle;
  logic line_seen;
  logic phase_one;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      half_toggle <= 1'b0;
    end else begin
      half_toggle <= ~half_toggle;
    end
  end

  always_ff @(posedge clk_line) begin
    line_seen <= half_toggle;
    phase_one <= half_toggle ^ line_seen;
  end

  // WRITE REGISTERS
  logic              wa_valid;
  logic [CELL_W-1:0] wa_cell;
  logic [15:0]       wa_data;
  logic              wb_valid;
  logic [CELL_W-1:0] wb_cell;
  logic [15:0]       wb_data;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      wa_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      wa_valid <= lwa_valid;
      wb_valid <= lwb_valid;
    end
    wa_cell <= lwa_cell;
    wa_data <= lwa_data;
    wb_cell <= lwb_cell;
    wb_data <= lwb_data;
  end

  // MACRO SLOTS
  // Phase 0 ends on the middle edge: write slot A and the send read.
  // Phase 1 ends on the clk_half edge: write slot B and the drain read.
  logic              macro_write;
  logic [CELL_W-1:0] macro_write_cell;
  logic [15:0]       macro_write_entry;
  logic              macro_read;
  logic [CELL_W-1:2] macro_read_cell;
  logic [63:0]       macro_read_word;

  assign macro_write       = phase_one ? wb_valid : wa_valid;
  assign macro_write_cell  = phase_one ? wb_cell : wa_cell;
  assign macro_write_entry = phase_one ? wb_data : wa_data;
  assign macro_read        = phase_one ? drain_read_valid : send_read_valid;
  assign macro_read_cell   = phase_one ? drain_read_cell[CELL_W-1:2] : send_read_cell[CELL_W-1:2];

  pktz_rf_128x64 u_store (
    .clk           (clk_line),
    .read_enable   (macro_read),
    .read_address  (macro_read_cell),
    .read_data     (macro_read_word),
    .write_enable  (macro_write),
    .write_address (macro_write_cell[CELL_W-1:2]),
    .write_data    ({4{macro_write_entry}}),
    .write_mask    (64'hFFFF << {macro_write_cell[1:0], 4'd0})
  );

  // SEND READ
  // The read at the middle edge misses slot A of the previous cycle (same edge),
  // slot B of the previous cycle and both writes requested in this cycle, so the
  // newest of those that matches replaces the macro word.
  logic        send_forward;
  logic [15:0] send_forward_data;

  always_comb begin
    send_forward      = 1'b1;
    send_forward_data = lwb_data;
    if (lwb_valid && lwb_cell == send_read_cell) begin
      send_forward_data = lwb_data;
    end else if (lwa_valid && lwa_cell == send_read_cell) begin
      send_forward_data = lwa_data;
    end else if (wb_valid && wb_cell == send_read_cell) begin
      send_forward_data = wb_data;
    end else if (wa_valid && wa_cell == send_read_cell) begin
      send_forward_data = wa_data;
    end else begin
      send_forward = 1'b0;
    end
  end

  logic [15:0] send_select;
  assign send_select = macro_read_word[{send_read_cell[1:0], 4'd0} +: 16];

  always_ff @(posedge clk_half) begin
    send_read_data <= send_forward ? send_forward_data : send_select;
  end

  // DRAIN READ
  // The read at the clk_half edge misses slot B of the previous cycle (same edge)
  // and both writes requested in this cycle.
  logic        drain_forward;
  logic [15:0] drain_forward_data;
  logic        drain_forward_q;
  logic [15:0] drain_forward_data_q;
  logic [1:0]  drain_entry_q;
  logic [15:0] drain_line_q;

  always_comb begin
    drain_forward      = 1'b1;
    drain_forward_data = lwb_data;
    if (lwb_valid && lwb_cell == drain_read_cell) begin
      drain_forward_data = lwb_data;
    end else if (lwa_valid && lwa_cell == drain_read_cell) begin
      drain_forward_data = lwa_data;
    end else if (wb_valid && wb_cell == drain_read_cell) begin
      drain_forward_data = wb_data;
    end else begin
      drain_forward = 1'b0;
    end
  end

  always_ff @(posedge clk_half) begin
    drain_forward_q      <= drain_forward;
    drain_forward_data_q <= drain_forward_data;
    drain_entry_q        <= drain_read_cell[1:0];
  end

  // captured on the middle edge after the read
  always_ff @(posedge clk_line) begin
    if (!phase_one) begin
      drain_line_q <= macro_read_word[{drain_entry_q, 4'd0} +: 16];
    end
  end

  always_ff @(posedge clk_half) begin
    drain_read_data <= drain_forward_q ? drain_forward_data_q : drain_line_q;
  end

endmodule
