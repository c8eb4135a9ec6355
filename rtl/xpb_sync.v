module xpb_sync (
    input clk,
    input data,
    output reg synced
);

  reg stage;

  always @(posedge clk) begin
    stage <= data;
    synced <= stage;
  end

endmodule
