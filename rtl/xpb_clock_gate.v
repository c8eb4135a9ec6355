module xpb_clock_gate (
    input clk,
    input enable,
    input test_enable,
    output gated_clock
);

  ICGx1_ASAP7_75t_R u_cell (
      .GCLK(gated_clock),
      .ENA(enable),
      .SE(test_enable),
      .CLK(clk)
  );

endmodule
