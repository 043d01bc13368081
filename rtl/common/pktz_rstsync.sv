// Reset synchronizer: asserts at once, releases on the second edge of clk.
module pktz_rstsync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst_sync = stage2;
endmodule
