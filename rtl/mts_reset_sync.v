// Reset level synchronizer, assertion and release both on clk
module mts_reset_sync (
  input clk,
  input reset_in_n,
  output reset_out_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = stage2;

endmodule
