module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input [5:0] addr_in,
    input we_in,
    input [255:0] wd_in,
    input clk,
    input ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

  // The command (enable, write, address) comes from registers on the rising edge of this clock, so it holds from a
  // quarter to three quarters of each period after a rise. The check samples it at those two points and reports a
  // change between them; it leaves the order of events inside a time step free. It runs only while the last two
  // periods agree within 1%, so a clock that stops or changes its period is not judged. A macro clocked on the
  // wrong edge sees its command change half a period after its rise.
  realtime previous_rise = -1.0;
  realtime quarter_period = 0.0;
  realtime previous_quarter = -1.0;
  reg [7:0] command_sample;

  always @(posedge clk) begin
    previous_quarter = quarter_period;
    if (previous_rise >= 0.0)
      quarter_period = ($realtime - previous_rise) / 4.0;
    previous_rise = $realtime;
  end

  always @(posedge clk)
    if (quarter_period > 0.0 && quarter_period - previous_quarter < 0.01 * quarter_period &&
        previous_quarter - quarter_period < 0.01 * quarter_period) begin
      #(quarter_period);
      command_sample = {ce_in, we_in, addr_in};
      #(2.0 * quarter_period);
      if ({ce_in, we_in, addr_in} !== command_sample)
        $error("%m: command changed between %0.3f and %0.3f ns after a rise of this clock, inside its period",
               $realtime - 2.0 * quarter_period, $realtime);
    end

endmodule
