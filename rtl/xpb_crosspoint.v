module xpb_crosspoint #(
    parameter CLASSES = 8
) (
    input clk,
    input reset,
    input [31:0] threshold,
    input write_valid,
    input [2:0] write_prio,
    input [7:0] write_select,
    input write_sop,
    input write_eop,
    input write_two,
    output reg [7:0] admit,
    input read_valid,
    input [CLASSES-1:0] read_class,
    output [CLASSES-1:0] nonempty,
    output [CLASSES-1:0] startable,
    output [2:0] read_prio,
    output read_sop,
    output read_eop,
    output read_two,
    output reg ram_enable,
    output reg ram_write,
    output reg [5:0] ram_address,
    output [6:0] free_count
);

  localparam integer TOP_CLASS = CLASSES - 1;
  localparam integer FOLDED = CLASSES - 2;

  // priorities 7 and 6 keep the top two classes, the rest fold below
  function [2:0] class_of;
    input [2:0] prio;
    reg [5:0] scaled;
    begin
      scaled = {3'd0, prio} * FOLDED[5:0] / 6'd6;
      if (prio == 3'd7)
        class_of = TOP_CLASS[2:0];
      else if (prio == 3'd6)
        class_of = TOP_CLASS[2:0] - 3'd1;
      else
        class_of = scaled[2:0];
    end
  endfunction

  // counter steps as plain logic, so the increment and the decrement are not merged into one adder
  function [6:0] step;
    input [6:0] value;
    input down;
    reg carry;
    integer b;
    begin
      carry = 1'b1;
      for (b = 0; b < 7; b = b + 1) begin
        step[b] = value[b] ^ carry;
        carry = carry & (value[b] ^ down);
      end
    end
  endfunction

  function [5:0] lowest_index;
    input [63:0] cells;
    integer k;
    begin
      lowest_index = 6'd0;
      for (k = 63; k >= 0; k = k - 1)
        if (cells[k])
          lowest_index = k[5:0];
    end
  endfunction

  // local copy of the thresholds
  // the setting is registered here so that the admission compare does not start from the
  // register file across the die, and a write still takes effect within the specified two cycles
  reg [3*CLASSES-1:0] class_threshold;
  integer t;

  always @(posedge clk) begin
    for (t = 0; t < CLASSES; t = t + 1)
      class_threshold[3*t +: 3] <= threshold[4*t +: 3];
  end

  reg [63:0] free_map;
  reg [6:0] free_cells;
  reg [5:0] allocate_address;
  reg [5:0] next_cell [0:63];
  reg [2:0] next_flags [0:63];

  wire [2:0] write_class = class_of(write_prio);
  wire [CLASSES-1:0] write_class_select;
  wire [CLASSES-1:0] class_admit;
  wire [CLASSES-1:0] occupied;
  wire [6*CLASSES-1:0] heads;
  wire [6*CLASSES-1:0] tails;
  wire [3*CLASSES-1:0] head_flag_bits;
  wire [7*CLASSES-1:0] occupancies;
  wire [3:0] empty_classes;

  // grant and read taken one cycle late
  // the grant and the read select arrive late from across the die, so in their own cycle they
  // load only these registers and the macro command. the lists and counters take a grant in the
  // write cycle and a read in the cycle after it, so the two never meet
  reg grant_valid;
  reg [CLASSES-1:0] grant_class;
  reg [5:0] grant_address;
  reg [2:0] grant_flags;
  reg release_valid;
  reg [CLASSES-1:0] release_class;
  reg [5:0] release_address;
  reg [5:0] read_head;
  reg [2:0] read_flags;
  reg [5:0] write_tail;
  integer k;

  always @(*) begin
    read_head = 6'd0;
    read_flags = 3'd0;
    write_tail = 6'd0;
    for (k = 0; k < CLASSES; k = k + 1) begin
      if (read_class[k]) begin
        read_head = read_head | heads[6*k +: 6];
        read_flags = read_flags | head_flag_bits[3*k +: 3];
      end
      if (grant_class[k])
        write_tail = write_tail | tails[6*k +: 6];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_class <= {CLASSES{1'b0}};
      release_valid <= 1'b0;
      release_class <= {CLASSES{1'b0}};
    end else begin
      grant_valid <= write_valid;
      grant_class <= {CLASSES{write_valid}} & write_class_select;
      release_valid <= read_valid;
      release_class <= {CLASSES{read_valid}} & read_class;
    end
  end

  always @(posedge clk) begin
    grant_address <= allocate_address;
    grant_flags <= {write_sop, write_eop, write_two};
    release_address <= read_head;
  end

  wire [5:0] release_next = next_cell[release_address];
  wire [2:0] release_next_flags = next_flags[release_address];
  wire write_linked = |(grant_class & occupied);
  wire [CLASSES-1:0] occupied_seen = occupied | grant_class;

  // counts as the next grant sees them
  // flags registered in an odd cycle are never used, so the release pending then is left out
  wire [6:0] free_seen = grant_valid ? step(free_cells, 1'b1) : free_cells;

  // class lists
  // each link carries the flags of the cell that it points to, so the flags of every head sit in
  // a register and the read flags need no lookup behind the late read select
  genvar c;
  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : gen_class
      reg [6:0] occupancy;
      reg [6:0] occupancy_next;
      reg listed;
      reg waiting;
      reg [5:0] head;
      reg [2:0] head_flags;
      reg [5:0] tail;
      reg [7:0] class_priorities;
      reg [2:0] last_cells;
      reg ready;
      integer m;

      always @(*) begin
        class_priorities = 8'd0;
        for (m = 0; m < 8; m = m + 1)
          if (class_of(m[2:0]) == c)
            class_priorities[m] = 1'b1;
      end

      wire write_here = grant_class[c];
      wire release_here = release_class[c];
      wire picked = read_valid && read_class[c];

      assign write_class_select[c] = |(write_select & class_priorities);
      assign occupied[c] = listed;
      assign nonempty[c] = waiting;
      assign startable[c] = ready;
      assign heads[6*c +: 6] = head;
      assign tails[6*c +: 6] = tail;
      assign head_flag_bits[3*c +: 3] = head_flags;
      assign occupancies[7*c +: 7] = occupancy;

      always @(*) begin
        if (write_here)
          occupancy_next = step(occupancy, 1'b0);
        else if (release_here)
          occupancy_next = step(occupancy, 1'b1);
        else
          occupancy_next = occupancy;
      end

      // a cell picked now leaves the list only in the next cycle, so the scheduler is shown the
      // class without it from then on
      wire remaining = occupancy_next != 7'd0 && !(picked && occupancy_next == 7'd1);

      always @(posedge clk) begin
        if (reset) begin
          occupancy <= 7'd0;
          listed <= 1'b0;
          waiting <= 1'b0;
        end else begin
          occupancy <= occupancy_next;
          listed <= occupancy_next != 7'd0;
          waiting <= remaining;
        end
      end

      // whole packets queued
      // counted at the write of a last cell and at the pick of one, up to seven. a count of
      // seven stays until the class empties, so the flag never reports a whole packet late and
      // only after seven whole packets in a row can it report a partial one as whole
      wire last_written = write_here && grant_flags[1];
      wire last_picked = picked && head_flags[1];
      wire saturated = last_cells == 3'd7;
      reg [2:0] last_cells_next;

      always @(*) begin
        if (!remaining)
          last_cells_next = 3'd0;
        else if (saturated || last_written == last_picked)
          last_cells_next = last_cells;
        else if (last_written)
          last_cells_next = last_cells + 3'd1;
        else
          last_cells_next = last_cells - 3'd1;
      end

      // a class that is no longer admitted is startable as well, because its packet cannot
      // complete here until the port reads it
      always @(posedge clk) begin
        if (reset) begin
          last_cells <= 3'd0;
          ready <= 1'b0;
        end else begin
          last_cells <= last_cells_next;
          ready <= remaining && (last_cells_next != 3'd0 || !class_admit[c]);
        end
      end

      always @(posedge clk) begin
        if (write_here && !listed) begin
          head <= grant_address;
          head_flags <= grant_flags;
        end else if (release_here) begin
          head <= release_next;
          head_flags <= release_next_flags;
        end
      end

      always @(posedge clk) begin
        if (write_here)
          tail <= grant_address;
      end

      // admission
      wire [6:0] occupancy_seen = write_here ? step(occupancy, 1'b0) : occupancy;
      wire [13:0] scaled = {7'd0, occupancy_seen} << class_threshold[3*c +: 3];
      wire share_ok = scaled < {7'd0, free_seen};
      wire reserve_ok = !occupied_seen[c] || free_seen > {3'd0, empty_classes};
      assign class_admit[c] = share_ok && reserve_ok;

      always @(posedge clk) begin
        if (!reset) begin
          assert (listed == (occupancy != 7'd0));
          assert (grant_valid || waiting == (occupancy != {6'd0, release_here}));
          assert (last_cells == 3'd0 || listed);
          assert (!ready || waiting);
        end
      end
    end
  endgenerate

  function [3:0] count_zeros;
    input [CLASSES-1:0] flags;
    integer n;
    begin
      count_zeros = 4'd0;
      for (n = 0; n < CLASSES; n = n + 1)
        count_zeros = count_zeros + {3'd0, !flags[n]};
    end
  endfunction

  assign empty_classes = count_zeros(occupied_seen);

  always @(posedge clk) begin
    if (grant_valid && write_linked) begin
      next_cell[write_tail] <= grant_address;
      next_flags[write_tail] <= grant_flags;
    end
  end

  assign read_sop = read_flags[2];
  assign read_eop = read_flags[1];
  assign read_two = read_flags[0];

  // free cells
  wire [63:0] taken = {63'd0, grant_valid} << grant_address;
  wire [63:0] released = {63'd0, release_valid} << release_address;

  always @(posedge clk) begin
    if (reset)
      free_map <= {64{1'b1}};
    else
      free_map <= (free_map & ~taken) | released;
  end

  always @(posedge clk) begin
    if (reset)
      free_cells <= 7'd64;
    else if (grant_valid)
      free_cells <= step(free_cells, 1'b1);
    else if (release_valid)
      free_cells <= step(free_cells, 1'b0);
  end

  assign free_count = release_valid ? step(free_cells, 1'b0) : free_seen;

  // taken from the free map as it stands before the next grant
  always @(posedge clk) begin
    allocate_address <= lowest_index(free_map & ~taken);
  end

  // admit flags by priority
  wire [7:0] packet_ok;
  wire [7:0] admit_next;
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_prio
      assign admit_next[p] = class_admit[class_of(p)] && packet_ok[p];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      admit <= 8'd0;
    else
      admit <= admit_next;
  end

  // shared classes keep their packets whole
  generate
    if (CLASSES < 8) begin : gen_shared
      reg [2:0] cell_prio [0:63];
      reg [CLASSES-1:0] open_active;
      reg [3*CLASSES-1:0] open_prio;

      always @(posedge clk) begin
        if (write_valid)
          cell_prio[allocate_address] <= write_prio;
      end

      assign read_prio = cell_prio[read_head];

      for (c = 0; c < CLASSES; c = c + 1) begin : gen_open
        always @(posedge clk) begin
          if (reset)
            open_active[c] <= 1'b0;
          else if (write_valid && write_class == c)
            open_active[c] <= !write_eop && (write_sop || open_active[c]);
        end

        always @(posedge clk) begin
          if (write_valid && write_class == c && write_sop)
            open_prio[3*c +: 3] <= write_prio;
        end
      end

      for (p = 0; p < 8; p = p + 1) begin : gen_packet
        assign packet_ok[p] = !open_active[class_of(p)] || open_prio[3*class_of(p) +: 3] == p;
      end
    end else begin : gen_direct
      reg [2:0] class_index;
      integer m;

      always @(*) begin
        class_index = 3'd0;
        for (m = 0; m < CLASSES; m = m + 1)
          if (read_class[m])
            class_index = class_index | m[2:0];
      end

      assign read_prio = class_index;
      assign packet_ok = 8'hff;
    end
  endgenerate

  // macro command, a write after an odd cycle and a read after an even one
  always @(posedge clk) begin
    if (reset)
      ram_enable <= 1'b0;
    else
      ram_enable <= write_valid || read_valid;
  end

  always @(posedge clk) begin
    if (write_valid || read_valid)
      ram_write <= write_valid;
  end

  always @(posedge clk) begin
    if (write_valid)
      ram_address <= allocate_address;
    else if (read_valid)
      ram_address <= read_head;
  end

  // invariants
  reg [7:0] total;
  integer n;

  always @(*) begin
    total = {1'b0, free_cells};
    for (n = 0; n < CLASSES; n = n + 1)
      total = total + {1'b0, occupancies[7*n +: 7]};
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_valid && read_valid));
      assert (!(grant_valid && release_valid));
      assert (!(write_valid && grant_valid));
      assert (!write_valid || (free_count != 7'd0 && free_map != 64'd0));
      assert (!write_valid || free_map[allocate_address]);
      assert (!grant_valid || free_map[grant_address]);
      assert (!read_valid || (read_class & nonempty) != 0);
      assert (!release_valid || (release_class & occupied) != 0);
      assert (!release_valid || !free_map[release_address]);
      assert (total == 8'd64);
      assert (!write_valid || write_class_select == (1 << write_class));
    end
  end

endmodule
