// Behavioural model of the 256x128 buffer macro: writes replace the row, reads are registered.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  localparam int ROWS  = 256;
  localparam int WIDTH = 128;

  logic [WIDTH-1:0] mem [0:ROWS-1];

  // RANDOM START
  // With +random_start=SEED every entry gets a value of its own, drawn from the seed and the
  // instance name. The simulator's own random start gives all entries of an array one value.
  initial begin
    int    state;
    string name;
    if ($value$plusargs("random_start=%d", state)) begin
      name = $sformatf("%m");
      for (int i = 0; i < name.len(); i++) begin
        state = state * 31 + int'(name[i]);
      end
      for (int row = 0; row < ROWS; row++) begin
        for (int word = 0; word < WIDTH / 32; word++) begin
          mem[row][32*word +: 32] = $random(state);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end
endmodule
