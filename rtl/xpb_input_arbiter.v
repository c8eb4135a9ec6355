module xpb_input_arbiter (
    input clk,
    input reset,
    input [7:0] head_ready,
    input [7:0] head_dest,
    input [7:0] head_sop,
    input [7:0] head_eop,
    input [7:0] head_two,
    input [7:0] admit0,
    input [7:0] admit1,
    output reg [7:0] grant,
    output write_valid0,
    output write_valid1,
    output reg [2:0] write_prio,
    output write_sop,
    output write_eop,
    output write_two
);

  // own copy of the write phase
  // a local copy spares the grant the slice's phase net, which spans the die. it leaves the
  // core reset in step with the slice's register, so every copy always agrees
  reg odd;

  always @(posedge clk) begin
    if (reset)
      odd <= 1'b0;
    else
      odd <= !odd;
  end

  wire [7:0] request = {8{odd}} & head_ready & ((head_dest & admit1) | (~head_dest & admit0));

  function [5:0] highest6;
    input [5:0] bits;
    integer n;
    reg found;
    begin
      highest6 = 6'd0;
      found = 1'b0;
      for (n = 5; n >= 0; n = n - 1)
        if (bits[n] && !found) begin
          highest6[n] = 1'b1;
          found = 1'b1;
        end
    end
  endfunction

  // round robin below priority 6, moving downwards
  // both candidates are found side by side and then selected, to keep the grant shallow
  reg [2:0] last;
  wire [5:0] below_last = request[5:0] & ((6'd1 << last) - 6'd1);
  wire [5:0] round_choice = |below_last ? highest6(below_last) : highest6(request[5:0]);

  always @(*) begin
    grant = 8'd0;
    if (request[7])
      grant[7] = 1'b1;
    else if (request[6])
      grant[6] = 1'b1;
    else
      grant[5:0] = round_choice;
  end

  integer m;

  always @(*) begin
    write_prio = 3'd0;
    for (m = 0; m < 8; m = m + 1)
      if (grant[m])
        write_prio = write_prio | m[2:0];
  end

  always @(posedge clk) begin
    if (reset)
      last <= 3'd0;
    else if (|grant[5:0])
      last <= write_prio;
  end

  wire granted = |grant;
  wire granted_dest = |(grant & head_dest);

  assign write_valid0 = granted && !granted_dest;
  assign write_valid1 = granted && granted_dest;
  assign write_sop = |(grant & head_sop);
  assign write_eop = |(grant & head_eop);
  assign write_two = |(grant & head_two);

endmodule
