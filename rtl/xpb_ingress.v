module xpb_ingress (
    input clk,
    input reset,
    input scan_en,
    input [31:0] shared_limit,
    input in_valid,
    input in_sop,
    input in_eop,
    input [2:0] in_prio,
    input in_dest,
    input [127:0] in_data,
    input in_peer_ready,
    output reg [7:0] in_credit,
    output reg in_ready,
    output reg [7:0] head_ready,
    output [7:0] head_dest,
    output [7:0] head_sop,
    output [7:0] head_eop,
    output [7:0] head_two,
    input [7:0] grant,
    output [255:0] write_data,
    output violation,
    output terminated
);

  function [11:0] lowest;
    input [11:0] bits;
    begin
      lowest = bits & (~bits + 12'd1);
    end
  endfunction

  function [7:0] highest8;
    input [7:0] bits;
    integer n;
    reg found;
    begin
      highest8 = 8'd0;
      found = 1'b0;
      for (n = 7; n >= 0; n = n - 1)
        if (bits[n] && !found) begin
          highest8[n] = 1'b1;
          found = 1'b1;
        end
    end
  endfunction

  function [3:0] index_of;
    input [11:0] onehot;
    integer n;
    begin
      index_of = 4'd0;
      for (n = 0; n < 12; n = n + 1)
        if (onehot[n])
          index_of = index_of | n[3:0];
    end
  endfunction

  // ingress register
  reg flit_valid;
  reg flit_sop;
  reg flit_eop;
  reg [2:0] flit_prio;
  reg flit_dest;
  reg [127:0] flit_data;
  reg peer_ready;
  wire flit_clock;

  always @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
      peer_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      flit_valid <= in_valid;
      peer_ready <= in_peer_ready;
      in_ready <= 1'b1;
    end
  end

  always @(posedge clk) begin
    flit_sop <= in_sop;
    flit_eop <= in_eop;
    flit_prio <= in_prio;
    flit_dest <= in_dest;
  end

  xpb_clock_gate u_flit_gate (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clock(flit_clock)
  );

  always @(posedge flit_clock) begin
    flit_data <= in_data;
  end

  wire port_up = in_ready && peer_ready;
  wire flit_here = flit_valid && port_up;

  // slots
  reg [11:0] busy;
  wire [11:0] free_slots = ~busy;
  wire [11:0] flit_slot = lowest(free_slots);
  wire [3:0] flit_slot_index = index_of(flit_slot);

  wire [7:0] accept;
  wire [7:0] complete;
  wire [7:0] discard;
  wire [7:0] terminate;
  wire [7:0] flagged;
  wire [7:0] credit_issue;
  wire [7:0] private_ok;
  wire [7:0] shared_ok;
  wire [7:0] shared_room;
  wire [8*4-1:0] open_slots;
  wire [8*4-1:0] head_slots;
  wire [7:0] head_terminator;
  wire [8*3-1:0] outstanding_counts;
  wire [8*3-1:0] pooled_counts;
  wire [8*3-1:0] shared_released;
  wire [8*3-1:0] shared_pooled;
  wire [7:0] grant_shared;
  wire [7:0] shared_kept;

  wire accept_any = |accept;
  wire [3:0] second_slot_index = open_slots[4*flit_prio +: 4];
  wire [11:0] second_slot = {11'd0, |complete} << second_slot_index;

  // shared credits in use, never above 4
  reg [2:0] shared_used;
  wire shared_free = !shared_used[2];

  // at most one shared unit a cycle; a terminator takes no slot and no credit, so it never waits
  // for one
  wire [7:0] credit_private = {8{port_up}} & private_ok;
  wire [7:0] credit_shared = highest8({8{port_up}} & shared_ok);
  assign credit_issue = credit_private | credit_shared;

  always @(posedge clk) begin
    if (reset)
      in_credit <= 8'd0;
    else
      in_credit <= credit_issue;
  end

  // shared usage from this cycle's events
  // with the port up only the priority of the flit in the ingress register can give back a
  // shared credit before the grant, so its release is taken by an OR instead of a sum
  reg [2:0] released_any;
  reg [2:0] pooled_shared;
  integer q;

  always @(*) begin
    released_any = 3'd0;
    pooled_shared = 3'd0;
    for (q = 0; q < 8; q = q + 1) begin
      released_any = released_any | shared_released[3*q +: 3];
      pooled_shared = pooled_shared + shared_pooled[3*q +: 3];
    end
  end

  wire [7:0] shared_unit = credit_shared;
  wire [2:0] shared_before = port_up ? shared_used - released_any : pooled_shared;
  wire [2:0] shared_next = shared_before - {2'd0, |grant_shared} + {2'd0, |(shared_unit & shared_kept)};

  always @(posedge clk) begin
    if (reset)
      shared_used <= 3'd0;
    else
      shared_used <= shared_next;
  end

  // slot data, on gated clocks
  // a terminator holds no slot, so a granted terminator frees none and selects no data
  reg [11:0] data_slot;
  reg [11:0] discard_slots;
  integer r;

  // head slots are decoded from the queues ahead of the late grant
  reg [12*8-1:0] head_select;
  reg [12*8-1:0] head_data_select;

  always @(*) begin
    for (r = 0; r < 8; r = r + 1) begin
      head_select[12*r +: 12] = 12'd1 << head_slots[4*r +: 4];
      head_data_select[12*r +: 12] = head_terminator[r] ? 12'd0 : head_select[12*r +: 12];
    end
  end

  always @(*) begin
    data_slot = 12'd0;
    discard_slots = 12'd0;
    for (r = 0; r < 8; r = r + 1) begin
      data_slot = data_slot | (head_data_select[12*r +: 12] & {12{grant[r]}});
      if (discard[r])
        discard_slots = discard_slots | (12'd1 << open_slots[4*r +: 4]);
    end
  end

  wire [256*12-1:0] slot_data;
  genvar s;
  generate
    for (s = 0; s < 12; s = s + 1) begin : gen_slot
      reg [127:0] first_half;
      reg [127:0] second_half;
      wire first_clock;
      wire second_clock;

      xpb_clock_gate u_first_gate (
          .clk(clk),
          .enable(accept_any && flit_slot[s]),
          .test_enable(scan_en),
          .gated_clock(first_clock)
      );

      xpb_clock_gate u_second_gate (
          .clk(clk),
          .enable(second_slot[s]),
          .test_enable(scan_en),
          .gated_clock(second_clock)
      );

      always @(posedge first_clock) begin
        first_half <= flit_data;
      end

      always @(posedge second_clock) begin
        second_half <= flit_data;
      end

      assign slot_data[256*s +: 256] = {second_half, first_half};
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      busy <= 12'd0;
    else
      busy <= (busy & ~data_slot & ~discard_slots) | (accept_any ? flit_slot : 12'd0);
  end

  // write data for the granted cell
  // the slot select is registered at the grant and the multiplexer drives the macro inputs in
  // the write cycle, so the late grant loads 96 flops instead of every select pin. a freed slot
  // is refilled only at the end of that cycle, after the macro has taken the data. each 32-bit
  // part has its own select copy behind its own clock gate, so synthesis cannot merge the
  // copies, and a terminator has no select, so it is written as zeros
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : gen_part
      reg [11:0] write_select;
      reg [31:0] part_data;
      wire write_clock;
      integer n;

      xpb_clock_gate u_write_gate (
          .clk(clk),
          .enable(|grant),
          .test_enable(scan_en),
          .gated_clock(write_clock)
      );

      always @(posedge write_clock) begin
        write_select <= data_slot;
      end

      always @(*) begin
        part_data = 32'd0;
        for (n = 0; n < 12; n = n + 1)
          if (write_select[n])
            part_data = part_data | slot_data[256*n+32*w +: 32];
      end

      assign write_data[32*w +: 32] = part_data;
    end
  endgenerate

  // priorities
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_prio
      reg [2:0] unspent;
      reg [2:0] pooled;
      reg [2:0] outstanding;
      reg open;
      reg [3:0] open_slot;
      reg open_sop;
      reg packet;
      reg packet_dest;
      reg drop;
      reg drop_second;
      reg [2:0] queued;
      reg [44:0] queue;
      wire [2:0] queued_next;

      wire flit_mine = flit_here && flit_prio == p;
      wire second = flit_mine && open && !flit_sop;
      wire restart = flit_mine && open && flit_sop;
      wire dropped = flit_mine && !open && drop;
      wire start = flit_mine && !open && !drop;
      wire cell_start = start || restart || (dropped && !drop_second);
      wire close = !port_up || restart;
      wire order_ok = flit_sop ? !packet : packet;
      // the credit on the pins now was not yet seen by the sender when it drove this flit
      wire credit_ok = unspent > {2'd0, in_credit[p]};
      wire take = start && order_ok && credit_ok;
      wire broken = (start && !(order_ok && credit_ok)) || restart || (dropped && flit_sop && !drop_second);
      wire consume = cell_start && credit_ok;
      wire cut = (start && !take) || (!port_up && packet && !open);
      wire [2:0] limit = shared_limit[4*p+2] ? 3'd4 : {1'b0, shared_limit[4*p +: 2]};
      wire [2:0] unspent_after = unspent - {2'd0, consume};
      wire active = pooled != 3'd0 || consume;

      // a cut packet with a complete cell ends with a terminator; a partly received cell is
      // discarded
      assign accept[p] = take;
      assign complete[p] = second;
      assign discard[p] = close && open;
      assign terminate[p] = (cut && packet) || (close && open && !open_sop);
      assign flagged[p] = broken;
      assign private_ok[p] = outstanding == 3'd0;
      assign shared_room[p] = outstanding != 3'd0 && outstanding <= limit && shared_free;

      // shared credits go only to a priority in use, and never more than two
      // unspent at the sender, so an idle priority cannot hoard them
      assign shared_ok[p] = shared_room[p] && active && unspent_after <= 3'd1;
      assign open_slots[4*p +: 4] = open_slot;
      assign outstanding_counts[3*p +: 3] = outstanding;
      assign pooled_counts[3*p +: 3] = pooled;

      // credits held by the sender
      always @(posedge clk) begin
        if (reset || !port_up)
          unspent <= 3'd0;
        else
          unspent <= unspent + {2'd0, credit_issue[p]} - {2'd0, consume};
      end

      // cells in the slots
      wire grant_cell = grant[p] && !head_terminator[p];

      always @(posedge clk) begin
        if (reset)
          pooled <= 3'd0;
        else
          pooled <= pooled + {2'd0, accept[p]} - {2'd0, grant_cell} - {2'd0, discard[p]};
      end

      // outstanding count, unspent plus pooled
      // an accepted cell turns an unspent credit into a pooled cell, so only a credit spent on a
      // dropped cell lowers the count, and when the port goes down the unspent credits are gone
      wire lost = consume && !accept[p];
      wire [2:0] pooled_kept = pooled - {2'd0, discard[p]};
      wire [2:0] kept = port_up ? outstanding - {2'd0, lost} - {2'd0, discard[p]} : pooled_kept;
      wire [2:0] settled = kept - {2'd0, grant_cell};
      wire [2:0] shared_held = outstanding == 3'd0 ? 3'd0 : outstanding - 3'd1;
      wire [2:0] shared_left = kept == 3'd0 ? 3'd0 : kept - 3'd1;

      assign shared_released[3*p +: 3] = shared_held - shared_left;
      assign shared_pooled[3*p +: 3] = pooled_kept == 3'd0 ? 3'd0 : pooled_kept - 3'd1;
      assign grant_shared[p] = grant_cell && kept >= 3'd2;
      assign shared_kept[p] = settled != 3'd0;

      always @(posedge clk) begin
        if (reset)
          outstanding <= 3'd0;
        else
          outstanding <= settled + {2'd0, credit_issue[p]};
      end

      // packet state
      always @(posedge clk) begin
        if (reset || !port_up) begin
          open <= 1'b0;
          packet <= 1'b0;
          drop <= 1'b0;
        end else if (second) begin
          open <= 1'b0;
          packet <= !flit_eop;
        end else if (accept[p]) begin
          open <= !flit_eop;
          packet <= !flit_eop;
        end else if (flit_mine) begin
          open <= 1'b0;
          packet <= 1'b0;
          drop <= !flit_eop;
        end
      end

      always @(posedge clk) begin
        if (flit_mine)
          drop_second <= cell_start && !flit_eop;
      end

      always @(posedge clk) begin
        if (accept[p]) begin
          open_slot <= flit_slot_index;
          open_sop <= flit_sop;
        end
      end

      always @(posedge clk) begin
        if (accept[p] && flit_sop)
          packet_dest <= flit_dest;
      end

      // queue of complete cells: {ends, two, eop, sop, dest, slot}
      // a terminator takes no slot. it marks the cut packet's last queued cell (ends), which is the
      // tail because a priority's packets arrive one after another, and it waits in front of the
      // queue once that cell is granted, or at once when the cell has already left
      reg front;
      reg front_dest;
      wire head_ends = queue[8];
      wire one_flit = accept[p] && flit_eop;
      wire pop = grant[p] && !front;
      wire turn = pop && head_ends;
      wire [2:0] position = queued - {2'd0, pop};
      wire [2:0] tail = position - 3'd1;
      wire mark = terminate[p] && position != 3'd0;
      // the entry that the mark goes to, counted before this cycle's shift: the last queued one
      wire [2:0] last = queued - 3'd1;
      wire alone = terminate[p] && position == 3'd0;
      wire push = one_flit || second;
      wire front_next = (front && !grant[p]) || turn || alone;
      wire cell_dest = one_flit && flit_sop ? flit_dest : packet_dest;
      wire [3:0] push_slot = one_flit ? flit_slot_index : open_slot;
      wire push_sop = one_flit ? flit_sop : open_sop;
      wire push_eop = one_flit || flit_eop;
      wire [8:0] push_entry = {1'b0, second, push_eop, push_sop, cell_dest, push_slot};

      assign queued_next = queued + {2'd0, push} - {2'd0, pop};

      // the offer is registered from the next count, so it equals queued != 0 without putting the
      // compare in front of the input arbiter's grant
      always @(posedge clk) begin
        if (reset) begin
          queued <= 3'd0;
          front <= 1'b0;
          head_ready[p] <= 1'b0;
        end else begin
          queued <= queued_next;
          front <= front_next;
          head_ready[p] <= queued_next != 3'd0 || front_next;
        end
      end

      always @(posedge clk) begin
        if (turn)
          front_dest <= queue[4];
        else if (alone)
          front_dest <= packet_dest;
      end

      genvar e;
      for (e = 0; e < 5; e = e + 1) begin : gen_entry
        wire [8:0] here = queue[9*e +: 9];
        wire [8:0] next_up;
        if (e == 4) begin : gen_top
          assign next_up = here;
        end else begin : gen_below
          assign next_up = queue[9*e+9 +: 9];
        end
        wire [8:0] moved = pop ? next_up : here;
        wire [8:0] filled = push && position == e ? push_entry : moved;
        always @(posedge clk) begin
          if (push || pop || mark)
            queue[9*e +: 9] <= {filled[8] || (mark && tail == e), filled[7:0]};
        end
      end

      assign head_slots[4*p +: 4] = queue[3:0];
      assign head_dest[p] = front ? front_dest : queue[4];
      assign head_sop[p] = !front && queue[5];
      assign head_eop[p] = front || queue[6];
      assign head_two[p] = !front && queue[7];
      assign head_terminator[p] = front;

      always @(posedge clk) begin
        if (!reset) begin
          assert (outstanding == unspent + pooled);
          assert (outstanding <= 3'd5);
          assert (!port_up || shared_released[3*p +: 3] == 3'd0 || flit_prio == p);
          assert (!pop || queued != 3'd0);
          assert (head_ready[p] == (queued != 3'd0 || front));
          assert (!push || queued != 3'd5 || pop);
          assert (!(terminate[p] && push));
          assert (!(mark && queue[9*last+8]));
          assert (!(alone && (front || turn)));
        end
      end
    end
  endgenerate

  assign violation = |flagged;
  assign terminated = |terminate;

  // invariants
  reg [4:0] outstanding_total;
  reg [4:0] pooled_total;
  reg [4:0] busy_total;
  reg [5:0] shared_total;
  integer t;

  always @(*) begin
    outstanding_total = 5'd0;
    pooled_total = 5'd0;
    busy_total = 5'd0;
    shared_total = 6'd0;
    for (t = 0; t < 8; t = t + 1) begin
      outstanding_total = outstanding_total + {2'd0, outstanding_counts[3*t +: 3]};
      pooled_total = pooled_total + {2'd0, pooled_counts[3*t +: 3]};
      if (outstanding_counts[3*t +: 3] > 3'd1)
        shared_total = shared_total + {3'd0, outstanding_counts[3*t +: 3]} - 6'd1;
    end
    for (t = 0; t < 12; t = t + 1)
      busy_total = busy_total + {4'd0, busy[t]};
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (outstanding_total <= 5'd12);
      assert (busy_total == pooled_total);
      assert (shared_total <= 6'd4);
      assert (shared_total == {3'd0, shared_used});
      assert (!accept_any || free_slots != 12'd0);
      assert ((grant & (grant - 8'd1)) == 8'd0);
      assert ((data_slot & ~busy) == 12'd0);
    end
  end

endmodule
