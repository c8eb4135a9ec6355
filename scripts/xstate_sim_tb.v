`timescale 1ps / 1ps

module xstate_sim_tb;

  // minimum reset length of both resets, 5 cycles of cfg_clk
  localparam integer RESET_LENGTH = 40000;
  localparam integer CHECKED_LENGTH = 64 * 8000;
  localparam integer PORTS = 24;

  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;
  reg checking = 1'b0;

  // clk at 941 ps, cfg_clk at 8 ns, started apart
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    #1300;
    forever begin
      #4000 cfg_clk = 1'b1;
      #4000 cfg_clk = 1'b0;
    end
  end

  // outputs
  wire [7:0] in0_credit;
  wire [7:0] in1_credit;
  wire [7:0] in2_credit;
  wire [7:0] in3_credit;
  wire in0_ready;
  wire in1_ready;
  wire in2_ready;
  wire in3_ready;
  wire out0_valid;
  wire out0_sop;
  wire out0_eop;
  wire [2:0] out0_prio;
  wire [1:0] out0_src;
  wire [127:0] out0_data;
  wire out0_ready;
  wire out1_valid;
  wire out1_sop;
  wire out1_eop;
  wire [2:0] out1_prio;
  wire [1:0] out1_src;
  wire [127:0] out1_data;
  wire out1_ready;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0] scan_out;

  // inputs idle, with both peers up
  xpb_slice dut (
      .clk(clk),
      .rst_n(rst_n),
      .cfg_clk(cfg_clk),
      .cfg_rst_n(cfg_rst_n),
      .in0_valid(1'b0),
      .in0_sop(1'b0),
      .in0_eop(1'b0),
      .in0_prio(3'd0),
      .in0_dest(1'b0),
      .in0_data(128'd0),
      .in0_credit(in0_credit),
      .in0_ready(in0_ready),
      .in0_peer_ready(1'b1),
      .in1_valid(1'b0),
      .in1_sop(1'b0),
      .in1_eop(1'b0),
      .in1_prio(3'd0),
      .in1_dest(1'b0),
      .in1_data(128'd0),
      .in1_credit(in1_credit),
      .in1_ready(in1_ready),
      .in1_peer_ready(1'b1),
      .in2_valid(1'b0),
      .in2_sop(1'b0),
      .in2_eop(1'b0),
      .in2_prio(3'd0),
      .in2_dest(1'b0),
      .in2_data(128'd0),
      .in2_credit(in2_credit),
      .in2_ready(in2_ready),
      .in2_peer_ready(1'b1),
      .in3_valid(1'b0),
      .in3_sop(1'b0),
      .in3_eop(1'b0),
      .in3_prio(3'd0),
      .in3_dest(1'b0),
      .in3_data(128'd0),
      .in3_credit(in3_credit),
      .in3_ready(in3_ready),
      .in3_peer_ready(1'b1),
      .out0_valid(out0_valid),
      .out0_sop(out0_sop),
      .out0_eop(out0_eop),
      .out0_prio(out0_prio),
      .out0_src(out0_src),
      .out0_data(out0_data),
      .out0_credit(8'd0),
      .out0_ready(out0_ready),
      .out0_peer_ready(1'b1),
      .out1_valid(out1_valid),
      .out1_sop(out1_sop),
      .out1_eop(out1_eop),
      .out1_prio(out1_prio),
      .out1_src(out1_src),
      .out1_data(out1_data),
      .out1_credit(8'd0),
      .out1_ready(out1_ready),
      .out1_peer_ready(1'b1),
      .cfg_req(1'b0),
      .cfg_we(1'b0),
      .cfg_addr(8'd0),
      .cfg_wdata(32'd0),
      .cfg_ack(cfg_ack),
      .cfg_rdata(cfg_rdata),
      .scan_en(1'b0),
      .scan_in(9'd0),
      .scan_out(scan_out)
  );

  // unknown samples by port
  reg [8*12:1] port_name [0:PORTS-1];
  integer samples [0:PORTS-1];
  integer unknown [0:PORTS-1];
  integer port;

  initial begin
    for (port = 0; port < PORTS; port = port + 1) begin
      port_name[port] = "unsampled";
      samples[port] = 0;
      unknown[port] = 0;
    end
  end

  task check;
    input integer index;
    input [8*12:1] name;
    input [127:0] value;
    begin
      port_name[index] = name;
      samples[index] = samples[index] + 1;
      if (^value === 1'bx) begin
        if (unknown[index] == 0)
          $display("%0d ps: %0s is unknown (%h)", $time, name, value);
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  // sampled mid-cycle, away from the edges that change them
  always @(negedge clk) begin
    if (checking) begin
      check(0, "in0_credit", in0_credit);
      check(1, "in1_credit", in1_credit);
      check(2, "in2_credit", in2_credit);
      check(3, "in3_credit", in3_credit);
      check(4, "in0_ready", in0_ready);
      check(5, "in1_ready", in1_ready);
      check(6, "in2_ready", in2_ready);
      check(7, "in3_ready", in3_ready);
      check(8, "out0_valid", out0_valid);
      check(9, "out0_sop", out0_sop);
      check(10, "out0_eop", out0_eop);
      check(11, "out0_prio", out0_prio);
      check(12, "out0_src", out0_src);
      check(13, "out0_data", out0_data);
      check(14, "out0_ready", out0_ready);
      check(15, "out1_valid", out1_valid);
      check(16, "out1_sop", out1_sop);
      check(17, "out1_eop", out1_eop);
      check(18, "out1_prio", out1_prio);
      check(19, "out1_src", out1_src);
      check(20, "out1_data", out1_data);
      check(21, "out1_ready", out1_ready);
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check(22, "cfg_ack", cfg_ack);
      check(23, "cfg_rdata", cfg_rdata);
    end
  end

  integer failed;

  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    #CHECKED_LENGTH;
    checking = 1'b0;

    failed = 0;
    for (port = 0; port < PORTS; port = port + 1) begin
      if (samples[port] == 0 || unknown[port] != 0)
        failed = failed + 1;
      $display("%-12s %6d samples %6d unknown  %0s", port_name[port], samples[port], unknown[port],
               (samples[port] == 0 || unknown[port] != 0) ? "FAIL" : "PASS");
    end
    if (failed == 0)
      $display("XSTATE PASS: every output known for %0d ns after both resets of %0d ns", CHECKED_LENGTH / 1000,
               RESET_LENGTH / 1000);
    else
      $display("XSTATE FAIL: %0d of %0d outputs unknown after reset", failed, PORTS);
    $finish;
  end

endmodule
