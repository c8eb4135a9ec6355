module scheduler_miter (
    input clk,
    input reset,
    input odd,
    input [7:0] out_credit,
    input out_peer_ready,
    input [31:0] weight,
    input [31:0] nonempty,
    input [31:0] startable,
    input [11:0] read_prio,
    input [3:0] read_sop,
    input [3:0] read_eop,
    input [3:0] read_two
);

  wire [22:0] original;
  wire [22:0] mutant;

  xpb_output_scheduler u_original (
      .clk(clk),
      .reset(reset),
      .odd(odd),
      .out_credit(out_credit),
      .out_peer_ready(out_peer_ready),
      .out_ready(original[22]),
      .weight(weight),
      .nonempty(nonempty),
      .startable(startable),
      .read_valid(original[21:18]),
      .read_class(original[17:10]),
      .read_prio(read_prio),
      .read_sop(read_sop),
      .read_eop(read_eop),
      .read_two(read_two),
      .cell_valid(original[9]),
      .cell_source(original[8:7]),
      .cell_prio(original[6:4]),
      .cell_sop(original[3]),
      .cell_eop(original[2]),
      .cell_two(original[1]),
      .credit_overflow(original[0])
  );

  xpb_output_scheduler_mutant u_mutant (
      .clk(clk),
      .reset(reset),
      .odd(odd),
      .out_credit(out_credit),
      .out_peer_ready(out_peer_ready),
      .out_ready(mutant[22]),
      .weight(weight),
      .nonempty(nonempty),
      .startable(startable),
      .read_valid(mutant[21:18]),
      .read_class(mutant[17:10]),
      .read_prio(read_prio),
      .read_sop(read_sop),
      .read_eop(read_eop),
      .read_two(read_two),
      .cell_valid(mutant[9]),
      .cell_source(mutant[8:7]),
      .cell_prio(mutant[6:4]),
      .cell_sop(mutant[3]),
      .cell_eop(mutant[2]),
      .cell_two(mutant[1]),
      .credit_overflow(mutant[0])
  );

  // reset in the first cycle, every input free after it
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (reset);
    else
      assert (original == mutant);
  end

endmodule
