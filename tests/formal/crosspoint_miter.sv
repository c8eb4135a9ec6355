// crosspoint X(INPUT,OUTPUT) with the slice's phase register, its input arbiter and its output scheduler,
// wired as in the slice, and the mutated crosspoint on the same inputs; what the other crosspoints and the
// ingress drive is left free
module crosspoint_miter #(
    parameter INPUT = 3,
    parameter OUTPUT = 1
) (
    input clk,
    input reset,
    input [31:0] threshold,
    input [7:0] head_ready,
    input [7:0] head_dest,
    input [7:0] head_sop,
    input [7:0] head_eop,
    input [7:0] head_two,
    input [7:0] admit_other,
    input [7:0] out_credit,
    input out_peer_ready,
    input [31:0] weight,
    input [31:0] nonempty_other,
    input [31:0] startable_other,
    input [11:0] read_prio_other,
    input [3:0] read_sop_other,
    input [3:0] read_eop_other,
    input [3:0] read_two_other
);

  reg odd;

  always @(posedge clk) begin
    if (reset)
      odd <= 1'b0;
    else
      odd <= !odd;
  end

  // input arbiter
  wire [7:0] admit;
  wire [7:0] grant;
  wire write_valid0;
  wire write_valid1;
  wire [2:0] write_prio;
  wire write_sop;
  wire write_eop;
  wire write_two;

  xpb_input_arbiter u_arbiter (
      .clk(clk),
      .reset(reset),
      .head_ready(head_ready),
      .head_dest(head_dest),
      .head_sop(head_sop),
      .head_eop(head_eop),
      .head_two(head_two),
      .admit0(OUTPUT == 0 ? admit : admit_other),
      .admit1(OUTPUT == 1 ? admit : admit_other),
      .grant(grant),
      .write_valid0(write_valid0),
      .write_valid1(write_valid1),
      .write_prio(write_prio),
      .write_sop(write_sop),
      .write_eop(write_eop),
      .write_two(write_two)
  );

  wire write_valid = OUTPUT == 1 ? write_valid1 : write_valid0;

  // output scheduler
  wire [7:0] nonempty;
  wire [7:0] startable;
  wire [2:0] read_prio;
  wire read_sop;
  wire read_eop;
  wire read_two;
  wire [3:0] read_valid;
  wire [7:0] read_class;
  wire [31:0] scheduler_nonempty;
  wire [31:0] scheduler_startable;
  wire [11:0] scheduler_read_prio;
  wire [3:0] scheduler_read_sop;
  wire [3:0] scheduler_read_eop;
  wire [3:0] scheduler_read_two;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : gen_input
      assign scheduler_nonempty[8*n +: 8] = n == INPUT ? nonempty : nonempty_other[8*n +: 8];
      assign scheduler_startable[8*n +: 8] = n == INPUT ? startable : startable_other[8*n +: 8];
      assign scheduler_read_prio[3*n +: 3] = n == INPUT ? read_prio : read_prio_other[3*n +: 3];
      assign scheduler_read_sop[n] = n == INPUT ? read_sop : read_sop_other[n];
      assign scheduler_read_eop[n] = n == INPUT ? read_eop : read_eop_other[n];
      assign scheduler_read_two[n] = n == INPUT ? read_two : read_two_other[n];
    end
  endgenerate

  wire out_ready;
  wire cell_valid;
  wire [1:0] cell_source;
  wire [2:0] cell_prio;
  wire cell_sop;
  wire cell_eop;
  wire cell_two;
  wire credit_overflow;

  xpb_output_scheduler u_scheduler (
      .clk(clk),
      .reset(reset),
      .odd(odd),
      .out_credit(out_credit),
      .out_peer_ready(out_peer_ready),
      .out_ready(out_ready),
      .weight(weight),
      .nonempty(scheduler_nonempty),
      .startable(scheduler_startable),
      .read_valid(read_valid),
      .read_class(read_class),
      .read_prio(scheduler_read_prio),
      .read_sop(scheduler_read_sop),
      .read_eop(scheduler_read_eop),
      .read_two(scheduler_read_two),
      .cell_valid(cell_valid),
      .cell_source(cell_source),
      .cell_prio(cell_prio),
      .cell_sop(cell_sop),
      .cell_eop(cell_eop),
      .cell_two(cell_two),
      .credit_overflow(credit_overflow)
  );

  // the original crosspoint, which drives its neighbours
  wire ram_enable;
  wire ram_write;
  wire [5:0] ram_address;
  wire [6:0] free_count;

  xpb_crosspoint u_original (
      .clk(clk),
      .reset(reset),
      .threshold(threshold),
      .write_valid(write_valid),
      .write_prio(write_prio),
      .write_select(grant),
      .write_sop(write_sop),
      .write_eop(write_eop),
      .write_two(write_two),
      .admit(admit),
      .read_valid(read_valid[INPUT]),
      .read_class(read_class),
      .nonempty(nonempty),
      .startable(startable),
      .read_prio(read_prio),
      .read_sop(read_sop),
      .read_eop(read_eop),
      .read_two(read_two),
      .ram_enable(ram_enable),
      .ram_write(ram_write),
      .ram_address(ram_address),
      .free_count(free_count)
  );

  // the mutant on the same inputs
  // while its outputs equal the original's, the neighbours of a slice built with it see the same values
  // and drive it with the same inputs, so equal outputs here in every reachable state mean equal outputs there
  wire [7:0] mutant_admit;
  wire [7:0] mutant_nonempty;
  wire [7:0] mutant_startable;
  wire [2:0] mutant_read_prio;
  wire mutant_read_sop;
  wire mutant_read_eop;
  wire mutant_read_two;
  wire mutant_ram_enable;
  wire mutant_ram_write;
  wire [5:0] mutant_ram_address;
  wire [6:0] mutant_free_count;

  xpb_crosspoint_mutant u_mutant (
      .clk(clk),
      .reset(reset),
      .threshold(threshold),
      .write_valid(write_valid),
      .write_prio(write_prio),
      .write_select(grant),
      .write_sop(write_sop),
      .write_eop(write_eop),
      .write_two(write_two),
      .admit(mutant_admit),
      .read_valid(read_valid[INPUT]),
      .read_class(read_class),
      .nonempty(mutant_nonempty),
      .startable(mutant_startable),
      .read_prio(mutant_read_prio),
      .read_sop(mutant_read_sop),
      .read_eop(mutant_read_eop),
      .read_two(mutant_read_two),
      .ram_enable(mutant_ram_enable),
      .ram_write(mutant_ram_write),
      .ram_address(mutant_ram_address),
      .free_count(mutant_free_count)
  );

  wire [44:0] original = {admit, nonempty, startable, read_prio, read_sop, read_eop, read_two, ram_enable,
                          ram_write, ram_address, free_count};
  wire [44:0] mutant = {mutant_admit, mutant_nonempty, mutant_startable, mutant_read_prio, mutant_read_sop,
                        mutant_read_eop, mutant_read_two, mutant_ram_enable, mutant_ram_write, mutant_ram_address,
                        mutant_free_count};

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
