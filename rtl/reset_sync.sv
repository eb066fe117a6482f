// Core reset synchronizer, two plain flops, so that rst_n asserts and releases on clk edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign sync_rst_n = sync_stage2;

endmodule
