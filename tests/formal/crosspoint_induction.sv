// invariants of the original crosspoint and its neighbours, and the mutant's state against the original's
// the invariants are proved first on their own (INVARIANTS), then assumed while the rest is proved
`ifdef INVARIANTS
`define INVARIANT(expression) assert (expression)
`else
`define INVARIANT(expression) assume (expression)
`endif
module crosspoint_induction #(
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

  crosspoint_miter #(.INPUT(INPUT), .OUTPUT(OUTPUT)) u_miter (
      .clk(clk),
      .reset(reset),
      .threshold(threshold),
      .head_ready(head_ready),
      .head_dest(head_dest),
      .head_sop(head_sop),
      .head_eop(head_eop),
      .head_two(head_two),
      .admit_other(admit_other),
      .out_credit(out_credit),
      .out_peer_ready(out_peer_ready),
      .weight(weight),
      .nonempty_other(nonempty_other),
      .startable_other(startable_other),
      .read_prio_other(read_prio_other),
      .read_sop_other(read_sop_other),
      .read_eop_other(read_eop_other),
      .read_two_other(read_two_other)
  );

  // occupancy, listing and free count of the original
  wire odd = u_miter.odd;
  wire [6:0] free_cells = u_miter.u_original.free_cells;
  wire [7:0] listed;
  wire [55:0] occupancy;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_class
      assign listed[c] = u_miter.u_original.gen_class[c].listed;
      assign occupancy[7*c +: 7] = u_miter.u_original.gen_class[c].occupancy;
    end
  endgenerate

  function [3:0] count_ones;
    input [7:0] bits;
    integer n;
    begin
      count_ones = 4'd0;
      for (n = 0; n < 8; n = n + 1)
        count_ones = count_ones + {3'd0, bits[n]};
    end
  endfunction

  function [9:0] sum_of;
    input [55:0] values;
    input [7:0] mask;
    integer n;
    begin
      sum_of = 10'd0;
      for (n = 0; n < 8; n = n + 1)
        if (mask[n])
          sum_of = sum_of + {3'd0, values[7*n +: 7]};
    end
  endfunction

  wire [7:0] nonempty = u_miter.nonempty;
  wire [7:0] startable = u_miter.startable;
  wire [3:0] empty = 4'd8 - count_ones(listed);
  wire [9:0] total = {3'd0, free_cells} + sum_of(occupancy, 8'hff);

  // admission as a grant applies it, with any threshold
  function admissible;
    input [6:0] class_occupancy;
    input class_listed;
    begin
      admissible = class_occupancy < free_cells && (!class_listed || {3'd0, free_cells} > {6'd0, empty});
    end
  endfunction

  wire [7:0] grant_class = u_miter.u_original.grant_class;
  wire [7:0] release_class = u_miter.u_original.release_class;
  wire [7:0] admit = u_miter.u_original.admit;
  wire [7:0] class_admissible;

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_admissible
      assign class_admissible[c] = admissible(occupancy[7*c +: 7], listed[c]);
    end
  endgenerate

  integer m;

  always @(*) begin
    if (u_miter.started) begin
      // phases
      `INVARIANT(u_miter.u_arbiter.odd == odd);
      `INVARIANT(!u_miter.u_original.grant_valid || !odd);
      `INVARIANT(!u_miter.u_original.release_valid || odd);
      `INVARIANT(u_miter.read_valid == 4'd0 || !odd);

      // one class at a time
      `INVARIANT(grant_class == 8'd0 || (grant_class & (grant_class - 8'd1)) == 8'd0);
      `INVARIANT(u_miter.u_original.grant_valid == (grant_class != 8'd0));
      `INVARIANT(release_class == 8'd0 || (release_class & (release_class - 8'd1)) == 8'd0);
      `INVARIANT(u_miter.u_original.release_valid == (release_class != 8'd0));
      `INVARIANT((release_class & ~listed) == 8'd0);
      `INVARIANT(!u_miter.read_valid[INPUT] || ((u_miter.read_class & (u_miter.read_class - 8'd1)) == 8'd0 &&
                                             (u_miter.read_class & u_miter.nonempty) != 8'd0));

      // lists against their counts
      for (m = 0; m < 8; m = m + 1) begin
        `INVARIANT(listed[m] == (occupancy[7*m +: 7] != 7'd0));
        `INVARIANT(nonempty[m] == (occupancy[7*m +: 7] != {6'd0, release_class[m]}));
        `INVARIANT(!startable[m] || nonempty[m]);
      end

      // counts
      `INVARIANT(free_cells <= 7'd64);
      `INVARIANT(total == 10'd64);
      `INVARIANT({3'd0, free_cells} >= {6'd0, empty});
      for (m = 1; m < 256; m = m + 1)
        if (count_ones(m[7:0]) <= 4'd3)
          `INVARIANT(sum_of(occupancy, m[7:0]) <= 10'd64 - (10'd64 >> count_ones(m[7:0])));

      // a pending grant and the flags that a grant reads were admissible
      `INVARIANT((grant_class & ~class_admissible) == 8'd0);
      `INVARIANT(!odd || (admit & ~class_admissible) == 8'd0);
    end
  end

`ifndef INVARIANTS
  // the mutant's state follows the original's
  // the two start from the same state, so this holds from the first cycle on
  always @(*) begin
    assert (u_miter.u_mutant.free_cells == free_cells);
    assert (u_miter.u_mutant.free_map == u_miter.u_original.free_map);
    assert (u_miter.u_mutant.allocate_address == u_miter.u_original.allocate_address);
    assert (u_miter.u_mutant.grant_valid == u_miter.u_original.grant_valid);
    assert (u_miter.u_mutant.grant_class == grant_class);
    assert (u_miter.u_mutant.grant_address == u_miter.u_original.grant_address);
    assert (u_miter.u_mutant.grant_flags == u_miter.u_original.grant_flags);
    assert (u_miter.u_mutant.release_valid == u_miter.u_original.release_valid);
    assert (u_miter.u_mutant.release_class == release_class);
    assert (u_miter.u_mutant.release_address == u_miter.u_original.release_address);
    assert (u_miter.u_mutant.class_threshold == u_miter.u_original.class_threshold);
    assert (u_miter.u_mutant.admit == admit);
    assert (u_miter.u_mutant.ram_enable == u_miter.u_original.ram_enable);
    assert (u_miter.u_mutant.ram_write == u_miter.u_original.ram_write);
    assert (u_miter.u_mutant.ram_address == u_miter.u_original.ram_address);
    for (m = 0; m < 64; m = m + 1) begin
      assert (u_miter.u_mutant.next_cell[m] == u_miter.u_original.next_cell[m]);
      assert (u_miter.u_mutant.next_flags[m] == u_miter.u_original.next_flags[m]);
    end
  end

  generate
    for (c = 0; c < 8; c = c + 1) begin : gen_follow
      always @(*) begin
        assert (u_miter.u_mutant.gen_class[c].occupancy == u_miter.u_original.gen_class[c].occupancy);
        assert (u_miter.u_mutant.gen_class[c].listed == u_miter.u_original.gen_class[c].listed);
        assert (u_miter.u_mutant.gen_class[c].waiting == u_miter.u_original.gen_class[c].waiting);
        assert (u_miter.u_mutant.gen_class[c].head == u_miter.u_original.gen_class[c].head);
        assert (u_miter.u_mutant.gen_class[c].head_flags == u_miter.u_original.gen_class[c].head_flags);
        assert (u_miter.u_mutant.gen_class[c].tail == u_miter.u_original.gen_class[c].tail);
        assert (u_miter.u_mutant.gen_class[c].last_cells == u_miter.u_original.gen_class[c].last_cells);
        assert (u_miter.u_mutant.gen_class[c].ready == u_miter.u_original.gen_class[c].ready);
      end
    end
  endgenerate
`endif

endmodule
