// Reset synchronizer: asserts at once, releases on the STAGES-th edge of clk.
module pktz_rstsync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);
  logic release_in;
  logic stage1;
  logic stage2;

  // LEADING STAGES
  // Extra stages lengthen the shortest reset pulse, so that every register
  // that the reset reaches later has acted before it releases.
  if (STAGES > 2) begin : g_lead
    logic [STAGES-3:0] lead;

    always_ff @(posedge clk or negedge rst_n_async) begin
      if (!rst_n_async) begin
        lead <= '1;
      end else begin
        lead <= lead << 1;
      end
    end

    assign release_in = lead[STAGES-3];
  end else begin : g_plain
    assign release_in = 1'b0;
  end

  // LAST TWO STAGES
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= release_in;
      stage2 <= stage1;
    end
  end

  assign rst_sync = stage2;
endmodule
