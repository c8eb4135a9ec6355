`timescale 1ns/1ps

module xpb_throughput_tb #(
    parameter int CLASSES = 8
);

  localparam int INPUTS = 4;
  localparam int OUTPUTS = 2;
  localparam int PRIORITIES = 8;
  localparam int SLOTS = 12;
  localparam int QUEUED_PACKETS = 2;
  localparam int CREDIT_TARGET = 200;
  localparam int DRAIN_CYCLES = 20000;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int REG_ID = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_SHARED_LIMIT = 8'h04;

  // A cell whose last flit is driven in cycle L can be picked in cycle L+4 at the earliest, and its
  // first flit is sampled on the egress pins 5 cycles after the pick, so an idle egress cycle is
  // judged against the cells that were complete 9 cycles before it.
  localparam int READY_LAG = 9;

  // idle causes, best first
  localparam int CAUSE_READY = 0;
  localparam int CAUSE_HELD = 1;
  localparam int CAUSE_ARRIVING = 2;
  localparam int CAUSE_BEHIND_SLICE = 3;
  localparam int CAUSE_BEHIND_SENDER = 4;
  localparam int CAUSE_NONE = 5;
  localparam int CAUSES = 6;

  // clocks and resets
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  real clk_period_ns = 0.941;

  initial begin
    real clk_high;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    clk_high = real'(longint'(clk_period_ns * 500.0)) / 1000.0;
    forever begin
      #(clk_period_ns - clk_high);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  end

  initial begin
    #1.7;
    forever begin
      cfg_clk = 1;
      #4.0;
      cfg_clk = 0;
      #4.0;
    end
  end

  // ports
  logic in_valid [INPUTS];
  logic in_sop [INPUTS];
  logic in_eop [INPUTS];
  logic [2:0] in_prio [INPUTS];
  logic in_dest [INPUTS];
  logic [127:0] in_data [INPUTS];
  logic [7:0] in_credit [INPUTS];
  logic in_ready [INPUTS];
  logic in_peer_ready [INPUTS];

  logic out_valid [OUTPUTS];
  logic out_sop [OUTPUTS];
  logic out_eop [OUTPUTS];
  logic [2:0] out_prio [OUTPUTS];
  logic [1:0] out_src [OUTPUTS];
  logic [127:0] out_data [OUTPUTS];
  logic [CLASSES-1:0] out_credit [OUTPUTS];
  logic out_ready [OUTPUTS];
  logic out_peer_ready [OUTPUTS];

  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [8:0] scan_out;

  xpb_slice #(
    .CLASSES(CLASSES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in0_valid(in_valid[0]),
    .in0_sop(in_sop[0]),
    .in0_eop(in_eop[0]),
    .in0_prio(in_prio[0]),
    .in0_dest(in_dest[0]),
    .in0_data(in_data[0]),
    .in0_credit(in_credit[0]),
    .in0_ready(in_ready[0]),
    .in0_peer_ready(in_peer_ready[0]),
    .in1_valid(in_valid[1]),
    .in1_sop(in_sop[1]),
    .in1_eop(in_eop[1]),
    .in1_prio(in_prio[1]),
    .in1_dest(in_dest[1]),
    .in1_data(in_data[1]),
    .in1_credit(in_credit[1]),
    .in1_ready(in_ready[1]),
    .in1_peer_ready(in_peer_ready[1]),
    .in2_valid(in_valid[2]),
    .in2_sop(in_sop[2]),
    .in2_eop(in_eop[2]),
    .in2_prio(in_prio[2]),
    .in2_dest(in_dest[2]),
    .in2_data(in_data[2]),
    .in2_credit(in_credit[2]),
    .in2_ready(in_ready[2]),
    .in2_peer_ready(in_peer_ready[2]),
    .in3_valid(in_valid[3]),
    .in3_sop(in_sop[3]),
    .in3_eop(in_eop[3]),
    .in3_prio(in_prio[3]),
    .in3_dest(in_dest[3]),
    .in3_data(in_data[3]),
    .in3_credit(in_credit[3]),
    .in3_ready(in_ready[3]),
    .in3_peer_ready(in_peer_ready[3]),
    .out0_valid(out_valid[0]),
    .out0_sop(out_sop[0]),
    .out0_eop(out_eop[0]),
    .out0_prio(out_prio[0]),
    .out0_src(out_src[0]),
    .out0_data(out_data[0]),
    .out0_credit(out_credit[0]),
    .out0_ready(out_ready[0]),
    .out0_peer_ready(out_peer_ready[0]),
    .out1_valid(out_valid[1]),
    .out1_sop(out_sop[1]),
    .out1_eop(out_eop[1]),
    .out1_prio(out_prio[1]),
    .out1_src(out_src[1]),
    .out1_data(out_data[1]),
    .out1_credit(out_credit[1]),
    .out1_ready(out_ready[1]),
    .out1_peer_ready(out_peer_ready[1]),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // run settings
  string pattern = "one_priority";
  int seed = 1;
  int warmup = 3000;
  int window = 15000;
  longint cycle = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // random numbers, seeded from the run's seed alone
  typedef longint unsigned word_t;

  word_t random_state;

  function automatic void seed_random(int value);
    word_t mixed = word_t'(value) + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    random_state = mixed ^ (mixed >> 31);
    if (random_state == 0)
      random_state = 64'h1;
  endfunction

  function automatic word_t random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % word_t'(limit));
  endfunction

  // The interface leaves the fold of priorities into classes to the crosspoint, so the bench takes the
  // crosspoint's fold. A wrong fold would drift the downstream counts and show as a credit overflow.
  function automatic int class_of(int prio);
    if (CLASSES == 8)
      return prio;
    if (prio == 7)
      return CLASSES - 1;
    if (prio == 6)
      return CLASSES - 2;
    return prio * (CLASSES - 2) / 6;
  endfunction

  // sender state
  typedef struct {
    int dest;
    int length;
  } packet_t;

  packet_t queued [INPUTS][PRIORITIES][$];
  packet_t current [INPUTS][PRIORITIES];
  bit packet_open [INPUTS][PRIORITIES];
  int flits_sent [INPUTS][PRIORITIES];
  int held [INPUTS][PRIORITIES];
  bit [PRIORITIES-1:0] active [INPUTS];
  int fixed_dest [INPUTS];
  int last_prio [INPUTS];
  bit refill = 1;
  longint traffic_start = -1;
  longint window_start = -1;
  longint window_end = -1;

  // scoreboard
  typedef struct {
    bit sop;
    bit eop;
    bit first;
    logic [127:0] data;
  } flit_t;

  class cell_record;
    int dest;
    longint complete = -1;
    bit delivered = 0;
  endclass

  flit_t expected [INPUTS][PRIORITIES][OUTPUTS][$];
  cell_record stream [INPUTS][PRIORITIES][$];
  cell_record waiting [INPUTS][PRIORITIES][OUTPUTS][$];
  longint flits_checked = 0;
  longint flits_driven = 0;

  // egress counts and the packet holding each class
  int down_count [OUTPUTS][CLASSES];
  bit hold_open [OUTPUTS][CLASSES];
  int hold_input [OUTPUTS][CLASSES];
  int hold_prio [OUTPUTS][CLASSES];
  longint window_flits [OUTPUTS];
  longint idle_cause [OUTPUTS][CAUSES];

  initial begin
    for (int i = 0; i < INPUTS; i++) begin
      in_valid[i] = 0;
      in_sop[i] = 0;
      in_eop[i] = 0;
      in_prio[i] = 0;
      in_dest[i] = 0;
      in_data[i] = 0;
      in_peer_ready[i] = 1;
      active[i] = 0;
      fixed_dest[i] = -1;
      last_prio[i] = 0;
      for (int p = 0; p < PRIORITIES; p++) begin
        packet_open[i][p] = 0;
        flits_sent[i][p] = 0;
        held[i][p] = 0;
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      out_credit[o] = 0;
      out_peer_ready[o] = 1;
      window_flits[o] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        down_count[o][c] = 0;
        hold_open[o][c] = 0;
      end
      for (int k = 0; k < CAUSES; k++)
        idle_cause[o][k] = 0;
    end
  end

  function automatic packet_t random_packet(int i);
    packet_t packet;
    packet.dest = fixed_dest[i] >= 0 ? fixed_dest[i] : random_below(2);
    packet.length = 2 * (1 + random_below(8));
    return packet;
  endfunction

  function automatic bit can_send(int i, int p);
    int index;
    if (packet_open[i][p])
      index = flits_sent[i][p];
    else if (queued[i][p].size() > 0)
      index = 0;
    else
      return 0;
    return index % 2 == 1 || held[i][p] > 0;
  endfunction

  // ingress: credits seen in cycle c are held from then, and the sender answers in the next cycle
  task automatic monitor_input(int i);
    int total = 0;
    if ($isunknown({in_ready[i], in_credit[i]})) begin
      fail($sformatf("in%0d_ready or in%0d_credit is unknown", i, i));
      return;
    end
    if (in_ready[i] !== 1'b1) begin
      if (in_credit[i] != 0)
        fail($sformatf("in%0d_credit is %h while in%0d_ready is 0", i, in_credit[i], i));
      for (int p = 0; p < PRIORITIES; p++)
        held[i][p] = 0;
      return;
    end
    for (int p = 0; p < PRIORITIES; p++) begin
      if (in_credit[i][p])
        held[i][p]++;
      total += held[i][p];
    end
    if (total > SLOTS)
      fail($sformatf("in%0d holds %0d credits for %0d slots", i, total, SLOTS));
  endtask

  task automatic send_flit(int i, int p, longint c);
    bit sop;
    bit eop;
    bit first;
    logic [127:0] data;
    int dest;
    if (!packet_open[i][p]) begin
      current[i][p] = queued[i][p].pop_front();
      packet_open[i][p] = 1;
      flits_sent[i][p] = 0;
    end
    dest = current[i][p].dest;
    sop = flits_sent[i][p] == 0;
    eop = flits_sent[i][p] == current[i][p].length - 1;
    first = flits_sent[i][p] % 2 == 0;
    data = {random64(), random64()};
    if (first) begin
      cell_record entry = new();
      entry.dest = dest;
      stream[i][p].push_back(entry);
      waiting[i][p][dest].push_back(entry);
      held[i][p]--;
    end
    if (!first || eop)
      stream[i][p][stream[i][p].size() - 1].complete = c;
    expected[i][p][dest].push_back('{sop: sop, eop: eop, first: first, data: data});
    in_valid[i] <= 1;
    in_sop[i] <= sop;
    in_eop[i] <= eop;
    in_prio[i] <= 3'(p);
    in_dest[i] <= 1'(dest);
    in_data[i] <= data;
    flits_sent[i][p]++;
    flits_driven++;
    if (eop)
      packet_open[i][p] = 0;
    last_prio[i] = p;
  endtask

  task automatic drive_input(int i, longint c);
    int candidates [$];
    int choice;
    in_valid[i] <= 0;
    in_sop[i] <= 0;
    in_eop[i] <= 0;
    in_prio[i] <= 0;
    in_dest[i] <= 0;
    in_data[i] <= 0;
    if (traffic_start < 0 || c < traffic_start || in_ready[i] !== 1'b1)
      return;

    if (refill)
      for (int p = 0; p < PRIORITIES; p++)
        if (active[i][p])
          while (queued[i][p].size() < QUEUED_PACKETS)
            queued[i][p].push_back(random_packet(i));

    // a packet goes on while it can, so cells are never split
    if (packet_open[i][last_prio[i]] && can_send(i, last_prio[i])) begin
      send_flit(i, last_prio[i], c);
      return;
    end
    for (int p = 0; p < PRIORITIES; p++)
      if (can_send(i, p))
        candidates.push_back(p);
    if (candidates.size() == 0)
      return;
    choice = candidates[random_below(candidates.size())];
    send_flit(i, choice, c);
  endtask

  // idle cycle put down to the cell for that output nearest to leaving
  function automatic int idle_cause_of(int i, int p, int o, longint c);
    cell_record entry;
    bit behind;
    if (waiting[i][p][o].size() > 0) begin
      entry = waiting[i][p][o][0];
      if (stream[i][p][0] != entry)
        return CAUSE_BEHIND_SLICE;
      if (entry.complete < 0 || entry.complete > c - READY_LAG)
        return CAUSE_ARRIVING;
      if (hold_open[o][class_of(p)] && (hold_input[o][class_of(p)] != i || hold_prio[o][class_of(p)] != p))
        return CAUSE_HELD;
      return CAUSE_READY;
    end
    behind = stream[i][p].size() > 0;
    if (packet_open[i][p]) begin
      if (current[i][p].dest == o)
        return behind ? CAUSE_BEHIND_SENDER : CAUSE_ARRIVING;
      behind = 1;
    end
    foreach (queued[i][p][k]) begin
      if (queued[i][p][k].dest == o)
        return behind ? CAUSE_BEHIND_SENDER : CAUSE_ARRIVING;
      behind = 1;
    end
    return CAUSE_NONE;
  endfunction

  // egress: every flit against the oldest unmatched flit of its input, priority and output
  task automatic monitor_output(int o, longint c);
    int i;
    int p;
    int class_index;
    flit_t flit;
    cell_record entry;
    bit in_window = c >= window_start && c < window_end;
    if ($isunknown({out_ready[o], out_valid[o], out_sop[o], out_eop[o], out_prio[o], out_src[o], out_data[o]})) begin
      fail($sformatf("out%0d has unknown bits", o));
      return;
    end
    if (!out_valid[o]) begin
      if ({out_sop[o], out_eop[o], out_prio[o], out_src[o], out_data[o]} != 0)
        fail($sformatf("out%0d drives flit fields while out%0d_valid is 0", o, o));
      if (in_window) begin
        int cause = CAUSE_NONE;
        for (int k = 0; k < INPUTS; k++)
          for (int q = 0; q < PRIORITIES; q++) begin
            int kind = idle_cause_of(k, q, o, c);
            if (kind < cause)
              cause = kind;
          end
        idle_cause[o][cause]++;
      end
      return;
    end
    if (out_ready[o] !== 1'b1)
      fail($sformatf("out%0d sends a flit while out%0d_ready is 0", o, o));
    if (in_window)
      window_flits[o]++;
    i = int'(out_src[o]);
    p = int'(out_prio[o]);
    if (expected[i][p][o].size() == 0) begin
      fail($sformatf("out%0d sends a flit of in%0d priority %0d that was never sent", o, i, p));
      return;
    end
    flit = expected[i][p][o].pop_front();
    class_index = class_of(p);
    if (out_sop[o] && hold_open[o][class_index])
      fail($sformatf("out%0d starts a packet of in%0d priority %0d inside a packet of in%0d priority %0d in class %0d", o, i, p,
                     hold_input[o][class_index], hold_prio[o][class_index], class_index));
    if (!out_sop[o] && !(hold_open[o][class_index] && hold_input[o][class_index] == i && hold_prio[o][class_index] == p))
      fail($sformatf("out%0d flit of in%0d priority %0d continues no open packet of class %0d", o, i, p, class_index));
    hold_open[o][class_index] = !out_eop[o];
    hold_input[o][class_index] = i;
    hold_prio[o][class_index] = p;
    if (out_sop[o] !== flit.sop || out_eop[o] !== flit.eop || out_data[o] !== flit.data)
      fail($sformatf("out%0d flit of in%0d priority %0d is sop %b eop %b data %h, expected sop %b eop %b data %h", o, i, p,
                     out_sop[o], out_eop[o], out_data[o], flit.sop, flit.eop, flit.data));
    flits_checked++;
    if (flit.first) begin
      entry = waiting[i][p][o].pop_front();
      entry.delivered = 1;
      while (stream[i][p].size() > 0 && stream[i][p][0].delivered)
        void'(stream[i][p].pop_front());
      down_count[o][class_index]--;
    end
  endtask

  // downstream: each class topped up to a count that never limits and never nears 255
  task automatic drive_output(int o);
    logic [CLASSES-1:0] pulses = 0;
    if (out_ready[o] === 1'b1)
      for (int c = 0; c < CLASSES; c++)
        if (down_count[o][c] < CREDIT_TARGET) begin
          pulses[c] = 1;
          down_count[o][c]++;
        end
    out_credit[o] <= pulses;
  endtask

  always @(posedge clk) begin
    longint c;
    c = cycle;
    cycle = cycle + 1;
    if (rst_n) begin
      for (int o = 0; o < OUTPUTS; o++)
        monitor_output(o, c);
      for (int i = 0; i < INPUTS; i++)
        monitor_input(i);
    end
    for (int i = 0; i < INPUTS; i++)
      drive_input(i, c);
    for (int o = 0; o < OUTPUTS; o++)
      drive_output(o);
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // register port
  task automatic register_access(bit write, int address, logic [31:0] data, output logic [31:0] result);
    int count = 0;
    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= 8'(address);
    cfg_wdata <= data;
    @(posedge cfg_clk);
    cfg_req <= 1;
    do begin
      @(posedge cfg_clk);
      count++;
    end while (cfg_ack !== 1'b1 && count < 100);
    if (cfg_ack !== 1'b1)
      fail($sformatf("register access to %h not acknowledged", address));
    result = cfg_rdata;
    cfg_req <= 0;
    count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
    end while (cfg_ack !== 1'b0 && count < 100);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack held after the access to %h", address));
    cfg_we <= 0;
    cfg_addr <= 0;
    cfg_wdata <= 0;
  endtask

  task automatic register_expect(int address, logic [31:0] value);
    logic [31:0] result;
    register_access(0, address, 0, result);
    if (result !== value)
      fail($sformatf("register %h reads %h, expected %h", address, result, value));
  endtask

  // traffic patterns
  function automatic string set_up_pattern();
    int order [INPUTS];
    string text = "";
    for (int i = 0; i < INPUTS; i++)
      order[i] = i;
    case (pattern)
      "one_priority":
        for (int i = 0; i < INPUTS; i++)
          active[i] = 8'd1 << random_below(PRIORITIES);
      "all_priorities", "all_priorities_no_shared":
        for (int i = 0; i < INPUTS; i++)
          active[i] = 8'hFF;
      "control": begin
        for (int i = INPUTS - 1; i > 0; i--) begin
          int k = random_below(i + 1);
          int swap = order[i];
          order[i] = order[k];
          order[k] = swap;
        end
        for (int i = 0; i < INPUTS; i++) begin
          active[i] = 8'd1 << random_below(PRIORITIES);
          fixed_dest[order[i]] = i < 2 ? 0 : 1;
        end
      end
      default:
        fail({"unknown pattern ", pattern});
    endcase
    for (int i = 0; i < INPUTS; i++) begin
      string priorities = "";
      for (int p = PRIORITIES - 1; p >= 0; p--)
        if (active[i][p])
          priorities = {priorities, $sformatf("%0d", p)};
      if (active[i] == 8'hFF)
        priorities = "all";
      text = {text, i > 0 ? "," : "", $sformatf("in%0d:%s>%s", i, priorities, fixed_dest[i] < 0 ? "any" : $sformatf("out%0d", fixed_dest[i]))};
    end
    return text;
  endfunction

  function automatic bit all_sent();
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        if (packet_open[i][p] || queued[i][p].size() > 0)
          return 0;
    return 1;
  endfunction

  function automatic longint flits_left();
    longint total = 0;
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        for (int o = 0; o < OUTPUTS; o++)
          total += expected[i][p][o].size();
    return total;
  endfunction

  function automatic bit credits_settled();
    for (int o = 0; o < OUTPUTS; o++)
      for (int c = 0; c < CLASSES; c++)
        if (down_count[o][c] < CREDIT_TARGET)
          return 0;
    return 1;
  endfunction

  task automatic finish_run(string traffic);
    real rate [OUTPUTS];
    int worse;
    for (int o = 0; o < OUTPUTS; o++)
      rate[o] = real'(window_flits[o]) / real'(window);
    worse = rate[1] < rate[0] ? 1 : 0;
    $display("RESULT pattern=%s classes=%0d seed=%0d rate=%.4f worse=out%0d out0=%.4f out1=%.4f flits0=%0d flits1=%0d window=%0d checked=%0d traffic=%s",
             pattern, CLASSES, seed, rate[worse], worse, rate[0], rate[1], window_flits[0], window_flits[1], window, flits_checked,
             traffic);
    for (int o = 0; o < OUTPUTS; o++)
      $display("IDLE out%0d idle=%0d ready=%0d held=%0d arriving=%0d behind_in_slice=%0d behind_at_sender=%0d none=%0d", o,
               window - window_flits[o], idle_cause[o][CAUSE_READY], idle_cause[o][CAUSE_HELD], idle_cause[o][CAUSE_ARRIVING],
               idle_cause[o][CAUSE_BEHIND_SLICE], idle_cause[o][CAUSE_BEHIND_SENDER], idle_cause[o][CAUSE_NONE]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    string traffic;
    longint start;
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("seed=%d", seed));
    if (pattern == "all_priorities_no_shared") begin
      warmup = 2000;
      window = 12000;
    end
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    seed_random(seed);
    traffic = set_up_pattern();

    // reset
    #60.0;
    rst_n = 1;
    cfg_rst_n = 1;
    start = cycle;
    while (!(in_ready[0] === 1'b1 && in_ready[1] === 1'b1 && in_ready[2] === 1'b1 && in_ready[3] === 1'b1
             && out_ready[0] === 1'b1 && out_ready[1] === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail("ports did not come up after reset");
        finish_run(traffic);
      end
    end
    register_expect(REG_ID, 32'h5850_0C00 | 32'(CLASSES));
    if (pattern == "all_priorities_no_shared") begin
      logic [31:0] result;
      register_access(1, REG_SHARED_LIMIT, 32'h0, result);
      register_expect(REG_SHARED_LIMIT, 32'h0);
    end
    while (!credits_settled())
      @(posedge clk);

    // loaded window
    traffic_start = cycle + 1;
    window_start = traffic_start + warmup;
    window_end = window_start + window;
    wait (cycle >= window_end);

    // drain, then the status must show no violation, terminator or credit overflow
    refill = 0;
    start = cycle;
    while (!all_sent() || flits_left() > 0) begin
      @(posedge clk);
      if (cycle - start > DRAIN_CYCLES) begin
        fail($sformatf("%0d flits never left the slice%s", flits_left(), all_sent() ? "" : ", and the senders still hold packets"));
        break;
      end
    end
    repeat (20) @(posedge clk);
    if (flits_left() != 0 || flits_checked != flits_driven)
      fail($sformatf("%0d flits sent and %0d checked", flits_driven, flits_checked));
    register_expect(REG_STATUS, 32'h0);
    finish_run(traffic);
  end

endmodule
