`timescale 1ps / 1ps

module scan_shift_sim_tb;

  `include "chains.vh"

  localparam integer CHAINS = 9;
  localparam integer EXTRA = 128;
  localparam integer CYCLES = LONGEST + EXTRA;

  // shift mode, 10 ns clocks
  reg clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  xpb_slice dut (
      .clk(clk),
      .rst_n(1'b1),
      .cfg_clk(cfg_clk),
      .cfg_rst_n(1'b1),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  reg [CYCLES-1:0] sent [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer seed = 1;
  integer chain;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end
  end

  // Data goes in mid-cycle and is compared just before the next rising edge, when the chain has
  // shifted once for every cycle so far, so scan_out then carries the bit sent a chain's length ago.
  task shift;
    input [CHAINS-1:0] selected;
    input on_cfg_clk;
    integer cycle;
    integer cycles;
    integer length;
    reg expected;
    begin
      cycles = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[16*chain+:16];
        if (selected[chain] && length + EXTRA > cycles)
          cycles = length + EXTRA;
      end
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (selected[chain]) begin
            scan_in[chain] = $random(seed);
            sent[chain][cycle] = scan_in[chain];
          end
        end
        #4000;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          length = LENGTHS[16*chain+:16];
          if (selected[chain] && length > 0 && cycle >= length) begin
            expected = sent[chain][cycle-length] ^ INVERTED[chain];
            checked[chain] = checked[chain] + 1;
            if (scan_out[chain] !== expected) begin
              if (errors[chain] == 0)
                first_error[chain] = cycle;
              errors[chain] = errors[chain] + 1;
            end
          end
        end
        #1000;
        if (on_cfg_clk)
          cfg_clk = 1'b1;
        else
          clk = 1'b1;
        #5000;
        clk = 1'b0;
        cfg_clk = 1'b0;
      end
    end
  endtask

  // Chains 0 to 7 shift on clk alone and chain 8 on cfg_clk alone, so a flop on the wrong clock breaks its chain.
  integer length;

  initial begin
    shift(9'h0ff, 1'b0);
    shift(9'h100, 1'b1);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = LENGTHS[16*chain+:16];
      if (length > 0) begin
        if (checked[chain] > 0 && errors[chain] == 0)
          $display("chain %0d  %-7s  %5d flops  %-13s  %4d bits out  PASS", chain, chain < 8 ? "clk" : "cfg_clk", length,
                   INVERTED[chain] ? "inverting" : "non-inverting", checked[chain]);
        else
          $display("chain %0d  %-7s  %5d flops  %-13s  %4d bits out  FAIL: %0d wrong, first after %0d shifts", chain,
                   chain < 8 ? "clk" : "cfg_clk", length, INVERTED[chain] ? "inverting" : "non-inverting",
                   checked[chain], errors[chain], first_error[chain]);
      end
    end
    $finish;
  end

endmodule
