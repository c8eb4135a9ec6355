module egress_pair_miter (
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
    input [3:0] read_two,
    input [1023:0] read_data,
    input scan_en
);

  // the egress clock gate needs the clock as a signal, so it toggles at every solver step
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  wire [151:0] original;
  wire [151:0] mutant;

  egress_pair #(.MUTANT(0)) u_original (
      .clk(clk),
      .reset(reset),
      .odd(odd),
      .out_credit(out_credit),
      .out_peer_ready(out_peer_ready),
      .weight(weight),
      .nonempty(nonempty),
      .startable(startable),
      .read_prio(read_prio),
      .read_sop(read_sop),
      .read_eop(read_eop),
      .read_two(read_two),
      .read_data(read_data),
      .scan_en(scan_en),
      .outputs(original)
  );

  egress_pair #(.MUTANT(1)) u_mutant (
      .clk(clk),
      .reset(reset),
      .odd(odd),
      .out_credit(out_credit),
      .out_peer_ready(out_peer_ready),
      .weight(weight),
      .nonempty(nonempty),
      .startable(startable),
      .read_prio(read_prio),
      .read_sop(read_sop),
      .read_eop(read_eop),
      .read_two(read_two),
      .read_data(read_data),
      .scan_en(scan_en),
      .outputs(mutant)
  );

  // reset at the first clock edge, every input free after it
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

// one output scheduler and its egress, wired as in the slice
module egress_pair #(
    parameter MUTANT = 0
) (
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
    input [3:0] read_two,
    input [1023:0] read_data,
    input scan_en,
    output [151:0] outputs
);

  wire out_ready;
  wire [3:0] read_valid;
  wire [7:0] read_class;
  wire credit_overflow;
  wire cell_valid;
  wire [1:0] cell_source;
  wire [2:0] cell_prio;
  wire cell_sop;
  wire cell_eop;
  wire cell_two;
  wire out_valid;
  wire out_sop;
  wire out_eop;
  wire [2:0] out_prio;
  wire [1:0] out_src;
  wire [127:0] out_data;

  generate
    if (MUTANT) begin : gen_mutant
      xpb_output_scheduler_mutant u_scheduler (
          .clk(clk),
          .reset(reset),
          .odd(odd),
          .out_credit(out_credit),
          .out_peer_ready(out_peer_ready),
          .out_ready(out_ready),
          .weight(weight),
          .nonempty(nonempty),
          .startable(startable),
          .read_valid(read_valid),
          .read_class(read_class),
          .read_prio(read_prio),
          .read_sop(read_sop),
          .read_eop(read_eop),
          .read_two(read_two),
          .cell_valid(cell_valid),
          .cell_source(cell_source),
          .cell_prio(cell_prio),
          .cell_sop(cell_sop),
          .cell_eop(cell_eop),
          .cell_two(cell_two),
          .credit_overflow(credit_overflow)
      );
    end else begin : gen_original
      xpb_output_scheduler u_scheduler (
          .clk(clk),
          .reset(reset),
          .odd(odd),
          .out_credit(out_credit),
          .out_peer_ready(out_peer_ready),
          .out_ready(out_ready),
          .weight(weight),
          .nonempty(nonempty),
          .startable(startable),
          .read_valid(read_valid),
          .read_class(read_class),
          .read_prio(read_prio),
          .read_sop(read_sop),
          .read_eop(read_eop),
          .read_two(read_two),
          .cell_valid(cell_valid),
          .cell_source(cell_source),
          .cell_prio(cell_prio),
          .cell_sop(cell_sop),
          .cell_eop(cell_eop),
          .cell_two(cell_two),
          .credit_overflow(credit_overflow)
      );
    end
  endgenerate

  xpb_egress u_egress (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .cell_valid(cell_valid),
      .cell_source(cell_source),
      .cell_prio(cell_prio),
      .cell_sop(cell_sop),
      .cell_eop(cell_eop),
      .cell_two(cell_two),
      .read_data(read_data),
      .out_valid(out_valid),
      .out_sop(out_sop),
      .out_eop(out_eop),
      .out_prio(out_prio),
      .out_src(out_src),
      .out_data(out_data)
  );

  assign outputs = {out_ready, read_valid, read_class, credit_overflow, out_valid, out_sop, out_eop, out_prio,
                    out_src, out_data};

endmodule
