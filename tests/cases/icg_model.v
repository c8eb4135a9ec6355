// behavioural integrated clock gate for Verilator runs of the RTL; the latch
// is transparent while CLK is low, as in the kit cell
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
