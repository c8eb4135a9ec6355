module xpb_reset_sync (
    input clk,
    input reset_n,
    output reg reset_n_synced
);

  reg stage;

  // the reset is taken as data, so it asserts and releases on the clock
  always @(posedge clk) begin
    stage <= reset_n;
    reset_n_synced <= stage;
  end

endmodule
