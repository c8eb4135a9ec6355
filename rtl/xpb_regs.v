module xpb_regs #(
    parameter CLASSES = 8
) (
    input clk,
    input reset,
    input access,
    input access_write,
    input [7:0] access_address,
    input [31:0] access_data,
    output reg [31:0] read_data,
    input [3:0] violation,
    input [3:0] terminated,
    input [1:0] credit_overflow,
    input [8*7-1:0] free_counts,
    output [31:0] threshold,
    output [31:0] weight,
    output [31:0] shared_limit
);

  localparam [7:0] ADDRESS_ID = 8'h00;
  localparam [7:0] ADDRESS_STATUS = 8'h01;
  localparam [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam [7:0] ADDRESS_WEIGHT = 8'h03;
  localparam [7:0] ADDRESS_SHARED_LIMIT = 8'h04;

  localparam [31:0] FIELD_MASK = 32'h7777_7777;

  reg [9:0] status;
  reg [31:0] threshold_field;
  reg [31:0] weight_field;
  reg [31:0] shared_field;

  wire write = access && access_write;

  always @(posedge clk) begin
    if (reset)
      threshold_field <= 32'h1111_1111;
    else if (write && access_address == ADDRESS_THRESHOLD)
      threshold_field <= access_data & FIELD_MASK;
  end

  always @(posedge clk) begin
    if (reset)
      weight_field <= 32'd0;
    else if (write && access_address == ADDRESS_WEIGHT)
      weight_field <= access_data;
  end

  always @(posedge clk) begin
    if (reset)
      shared_field <= 32'h4444_4444;
    else if (write && access_address == ADDRESS_SHARED_LIMIT)
      shared_field <= access_data & FIELD_MASK;
  end

  // an event in the cycle of a clearing write keeps its bit
  wire [9:0] cleared = write && access_address == ADDRESS_STATUS ? access_data[9:0] : 10'd0;

  always @(posedge clk) begin
    if (reset)
      status <= 10'd0;
    else
      status <= (status & ~cleared) | {credit_overflow, terminated, violation};
  end

  assign threshold = threshold_field;
  assign weight = weight_field;
  assign shared_limit = shared_field;

  always @(*) begin
    case (access_address)
      ADDRESS_ID: read_data = {16'h5850, 8'd12, 8'd0 | CLASSES[7:0]};
      ADDRESS_STATUS: read_data = {22'd0, status};
      ADDRESS_THRESHOLD: read_data = threshold_field;
      ADDRESS_WEIGHT: read_data = weight_field;
      ADDRESS_SHARED_LIMIT: read_data = shared_field;
      8'h08: read_data = {25'd0, free_counts[0 +: 7]};
      8'h09: read_data = {25'd0, free_counts[7 +: 7]};
      8'h0a: read_data = {25'd0, free_counts[14 +: 7]};
      8'h0b: read_data = {25'd0, free_counts[21 +: 7]};
      8'h0c: read_data = {25'd0, free_counts[28 +: 7]};
      8'h0d: read_data = {25'd0, free_counts[35 +: 7]};
      8'h0e: read_data = {25'd0, free_counts[42 +: 7]};
      8'h0f: read_data = {25'd0, free_counts[49 +: 7]};
      default: read_data = 32'd0;
    endcase
  end

endmodule
