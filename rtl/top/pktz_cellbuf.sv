// Cell buffer: two banks of four 256x128 macros, one write and one read per clk_half cycle.
module pktz_cellbuf
  import pktz_pkg::*;
(
  input  logic              clk_line_root,
  input  logic              clk_half,
  input  logic              rst_line,
  input  logic              line_phase,

  // WRITE (clk_half)
  input  logic              wr_valid,
  input  logic [CELL_W-1:0] wr_cell,
  input  logic [511:0]      wr_data,

  // READ (clk_half)
  input  logic              rd_valid,
  input  logic [CELL_W-1:0] rd_cell,
  output logic [511:0]      rd_data
);

  // MACRO CONTROL REGISTERS
  // Loaded at every clk_line edge: at the middle edge with the write of the
  // current clk_half cycle, which the macros take at the next phase-0 edge,
  // and at the phase-0 edge with the read of the cycle that ends there, which
  // the macros take at the next middle edge.
  logic [7:0]   macro_address;
  logic         macro_write;
  logic [1:0]   macro_enable;
  logic         read_bank;
  logic [511:0] macro_write_data;

  always_ff @(posedge clk_line_root) begin
    if (rst_line) begin
      macro_enable <= 2'b00;
    end else if (!line_phase) begin
      macro_enable <= {wr_valid & wr_cell[8], wr_valid & ~wr_cell[8]};
    end else begin
      macro_enable <= {rd_valid & rd_cell[8], rd_valid & ~rd_cell[8]};
    end
  end

  always_ff @(posedge clk_line_root) begin
    macro_address <= line_phase ? rd_cell[7:0] : wr_cell[7:0];
    macro_write   <= ~line_phase;
  end

  // Write data needs no enable: at the phase-0 edge it reloads the same beat,
  // which the following read slot ignores.
  always_ff @(posedge clk_line_root) begin
    macro_write_data <= wr_data;
  end

  // The bank select follows the last read, so rd_data holds between reads.
  always_ff @(posedge clk_line_root) begin
    if (line_phase && rd_valid) begin
      read_bank <= rd_cell[8];
    end
  end

  // MACROS
  logic [127:0] bank0_read [4];
  logic [127:0] bank1_read [4];

  pktz_ram_cell u_bank0_slice0 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[127:0]),
    .read_data    (bank0_read[0])
  );

  pktz_ram_cell u_bank0_slice1 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[255:128]),
    .read_data    (bank0_read[1])
  );

  pktz_ram_cell u_bank0_slice2 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[383:256]),
    .read_data    (bank0_read[2])
  );

  pktz_ram_cell u_bank0_slice3 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[0]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[511:384]),
    .read_data    (bank0_read[3])
  );

  pktz_ram_cell u_bank1_slice0 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[127:0]),
    .read_data    (bank1_read[0])
  );

  pktz_ram_cell u_bank1_slice1 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[255:128]),
    .read_data    (bank1_read[1])
  );

  pktz_ram_cell u_bank1_slice2 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[383:256]),
    .read_data    (bank1_read[2])
  );

  pktz_ram_cell u_bank1_slice3 (
    .clk          (clk_line_root),
    .chip_enable  (macro_enable[1]),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data[511:384]),
    .read_data    (bank1_read[3])
  );

  // READ REGISTER
  // One clk_line period from the middle edge: macro, bank select, register.
  always_ff @(posedge clk_half) begin
    for (int s = 0; s < 4; s++) begin
      rd_data[128*s +: 128] <= read_bank ? bank1_read[s] : bank0_read[s];
    end
  end

endmodule
