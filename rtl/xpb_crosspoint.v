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
    output [2:0] read_prio,
    output read_sop,
    output read_eop,
    output read_two,
    output reg ram_enable,
    output reg ram_write,
    output reg [5:0] ram_address,
    output reg [6:0] free_count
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

  // counter steps as plain logic, so the increment and the decrement are not merged into one
  // adder behind the late write and read enables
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
  reg [5:0] allocate_address;
  reg [5:0] next_cell [0:63];
  reg [2:0] cell_flags [0:63];

  wire [2:0] write_class = class_of(write_prio);
  wire [CLASSES-1:0] write_class_select;
  wire [CLASSES-1:0] class_admit;
  wire [6*CLASSES-1:0] heads;
  wire [6*CLASSES-1:0] tails;
  wire [7*CLASSES-1:0] occupancies;
  wire [3:0] empty_classes;
  reg [5:0] read_head;
  reg [5:0] write_tail;
  integer k;

  always @(*) begin
    read_head = 6'd0;
    write_tail = 6'd0;
    for (k = 0; k < CLASSES; k = k + 1) begin
      if (read_class[k])
        read_head = read_head | heads[6*k +: 6];
      if (write_class_select[k])
        write_tail = write_tail | tails[6*k +: 6];
    end
  end

  wire [5:0] read_next = next_cell[read_head];
  wire write_linked = |(write_class_select & nonempty);

  // class lists
  genvar c;
  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : gen_class
      reg [6:0] occupancy;
      reg [5:0] head;
      reg [5:0] tail;
      reg [7:0] class_priorities;
      integer m;

      always @(*) begin
        class_priorities = 8'd0;
        for (m = 0; m < 8; m = m + 1)
          if (class_of(m[2:0]) == c)
            class_priorities[m] = 1'b1;
      end

      wire write_here = write_valid && write_class_select[c];
      wire read_here = read_valid && read_class[c];

      assign write_class_select[c] = |(write_select & class_priorities);
      assign nonempty[c] = occupancy != 7'd0;
      assign heads[6*c +: 6] = head;
      assign tails[6*c +: 6] = tail;
      assign occupancies[7*c +: 7] = occupancy;

      always @(posedge clk) begin
        if (reset)
          occupancy <= 7'd0;
        else if (write_here)
          occupancy <= step(occupancy, 1'b0);
        else if (read_here)
          occupancy <= step(occupancy, 1'b1);
      end

      always @(posedge clk) begin
        if (write_here && !nonempty[c])
          head <= allocate_address;
        else if (read_here)
          head <= read_next;
      end

      always @(posedge clk) begin
        if (write_here)
          tail <= allocate_address;
      end

      // admission
      wire [13:0] scaled = {7'd0, occupancy} << class_threshold[3*c +: 3];
      wire share_ok = scaled < {7'd0, free_count};
      wire reserve_ok = !nonempty[c] || free_count > {3'd0, empty_classes};
      assign class_admit[c] = share_ok && reserve_ok;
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

  assign empty_classes = count_zeros(nonempty);

  always @(posedge clk) begin
    if (write_valid && write_linked)
      next_cell[write_tail] <= allocate_address;
  end

  always @(posedge clk) begin
    if (write_valid)
      cell_flags[allocate_address] <= {write_sop, write_eop, write_two};
  end

  assign read_sop = cell_flags[read_head][2];
  assign read_eop = cell_flags[read_head][1];
  assign read_two = cell_flags[read_head][0];

  // free cells
  wire [63:0] taken = {63'd0, write_valid} << allocate_address;
  wire [63:0] released = {63'd0, read_valid} << read_head;

  always @(posedge clk) begin
    if (reset)
      free_map <= {64{1'b1}};
    else
      free_map <= (free_map & ~taken) | released;
  end

  always @(posedge clk) begin
    if (reset)
      free_count <= 7'd64;
    else if (write_valid)
      free_count <= step(free_count, 1'b1);
    else if (read_valid)
      free_count <= step(free_count, 1'b0);
  end

  // taken from the free map as it stands before the next grant
  always @(posedge clk) begin
    allocate_address <= lowest_index(free_map);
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
    total = {1'b0, free_count};
    for (n = 0; n < CLASSES; n = n + 1)
      total = total + {1'b0, occupancies[7*n +: 7]};
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write_valid && read_valid));
      assert (!write_valid || (free_count != 7'd0 && free_map != 64'd0));
      assert (!write_valid || free_map[allocate_address]);
      assert (!read_valid || (read_class & nonempty) != 0);
      assert (total == 8'd64);
      assert (!write_valid || write_class_select == (1 << write_class));
    end
  end

endmodule
