// Behavioural model of the 64x64 register file macro: separate read and write clocks, bit write mask.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  localparam int ROWS  = 64;
  localparam int WIDTH = 64;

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

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end
endmodule
