module xpb_egress (
    input clk,
    input reset,
    input scan_en,
    input cell_valid,
    input [1:0] cell_source,
    input [2:0] cell_prio,
    input cell_sop,
    input cell_eop,
    input cell_two,
    input [4*256-1:0] read_data,
    output reg out_valid,
    output reg out_sop,
    output reg out_eop,
    output reg [2:0] out_prio,
    output reg [1:0] out_src,
    output reg [127:0] out_data
);

  // cell in step with the macro read
  reg [3:0] first_select;
  reg first_sop;
  reg first_eop;
  reg first_two;
  reg [2:0] first_prio;
  reg [1:0] first_source;

  always @(posedge clk) begin
    if (reset)
      first_select <= 4'd0;
    else
      first_select <= {4{cell_valid}} & (4'd1 << cell_source);
  end

  always @(posedge clk) begin
    first_sop <= cell_sop;
    first_eop <= cell_eop;
    first_two <= cell_two;
    first_prio <= cell_prio;
    first_source <= cell_source;
  end

  // gated by the reset, so the egress register clears in the first cycle of a reset
  wire [3:0] first_live = reset ? 4'd0 : first_select;
  wire first_valid = |first_live;

  // read multiplexer straight from the macros
  reg [127:0] first_data;
  reg [127:0] second_data;
  integer n;

  always @(*) begin
    first_data = 128'd0;
    second_data = 128'd0;
    for (n = 0; n < 4; n = n + 1)
      if (first_live[n]) begin
        first_data = first_data | read_data[256*n +: 128];
        second_data = second_data | read_data[256*n+128 +: 128];
      end
  end

  // second flit
  reg second_valid;
  reg second_eop;
  reg [127:0] second_flit;
  wire second_clock;

  always @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid && first_two;
  end

  always @(posedge clk) begin
    second_eop <= first_eop;
  end

  xpb_clock_gate u_second_gate (
      .clk(clk),
      .enable(first_valid && first_two),
      .test_enable(scan_en),
      .gated_clock(second_clock)
  );

  always @(posedge second_clock) begin
    second_flit <= second_data;
  end

  // egress register, all zero without a flit
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_prio <= 3'd0;
      out_src <= 2'd0;
    end else begin
      out_valid <= first_valid || second_valid;
      out_sop <= first_valid && first_sop;
      out_eop <= (first_valid && !first_two) || (second_valid && second_eop);
      out_prio <= (first_valid ? first_prio : 3'd0) | (second_valid ? out_prio : 3'd0);
      out_src <= (first_valid ? first_source : 2'd0) | (second_valid ? out_src : 2'd0);
    end
  end

  always @(posedge clk) begin
    out_data <= first_data | (second_valid && !reset ? second_flit : 128'd0);
  end

endmodule
