`timescale 1ns/1ps

module xpb_slice_tb;

  import xpb_ref_model_pkg::*;

  localparam int QUIET_CYCLES = 48;
  localparam int PEER_GRACE_CREDITS = 2;
  localparam int PEER_GRACE_FLITS = 6;
  localparam int READY_RISE_CYCLES = 6;

  // clocks and resets
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  real clk_period_ns = 0.941;
  real cfg_period_ns = 8.0;
  real cfg_phase_ns = 0.0;

  // ingress
  logic in_valid [INPUTS];
  logic in_sop [INPUTS];
  logic in_eop [INPUTS];
  logic [2:0] in_prio [INPUTS];
  logic in_dest [INPUTS];
  logic [127:0] in_data [INPUTS];
  logic [7:0] in_credit [INPUTS];
  logic in_ready [INPUTS];
  logic in_peer_ready [INPUTS];

  // egress
  logic out_valid [OUTPUTS];
  logic out_sop [OUTPUTS];
  logic out_eop [OUTPUTS];
  logic [2:0] out_prio [OUTPUTS];
  logic [1:0] out_src [OUTPUTS];
  logic [127:0] out_data [OUTPUTS];
  logic [CLASSES-1:0] out_credit [OUTPUTS];
  logic out_ready [OUTPUTS];
  logic out_peer_ready [OUTPUTS];

  // register port and scan
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 0;
  logic [8:0] scan_in = 0;
  logic [8:0] scan_out;

  xpb_slice dut (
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  xpb_ref_model model = new();

  string test_name = "workload";
  bit keep_going = 0;
  int seed = 1;
  longint cycle = 0;
  longint cfg_cycle = 0;
  longint max_cycles = 20000;

  // random numbers, independent of the simulator's own seed
  typedef longint unsigned word_t;

  word_t random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic word_t random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % word_t'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_data();
    return {random64(), random64()};
  endfunction

  // clocks

  initial begin
    real clk_high;
    real clk_low;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    clk_high = real'(longint'(clk_period_ns * 500.0)) / 1000.0;
    clk_low = clk_period_ns - clk_high;
    #(clk_period_ns * 0.25);
    forever begin
      clk = 1;
      #(clk_high);
      clk = 0;
      #(clk_low);
    end
  end

  initial begin
    real cfg_high;
    real cfg_low;
    wait (cfg_phase_ns > 0.0);
    cfg_high = real'(longint'(cfg_period_ns * 500.0)) / 1000.0;
    cfg_low = cfg_period_ns - cfg_high;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1;
      #(cfg_high);
      cfg_clk = 0;
      #(cfg_low);
    end
  end

  // sender, downstream and requester controls

  typedef struct {
    int dest;
    int length;
    bit ignore_credit;
    int abandon_after;
    int flit_gap;
    int slow_from;
    longint not_before;
  } packet_t;

  packet_t pending [INPUTS][PRIORITIES][$];
  bit sender_open [INPUTS][PRIORITIES];
  packet_t sender_packet [INPUTS][PRIORITIES];
  int sender_sent [INPUTS][PRIORITIES];
  longint sender_last_flit [INPUTS][PRIORITIES];
  int sender_rate [INPUTS];
  int sender_stick [INPUTS];
  int sender_last_prio [INPUTS];
  bit sender_enable [INPUTS];
  bit sender_dest_noise = 1;
  bit garbage_in [INPUTS];
  bit in_peer_want [INPUTS];
  bit in_peer_next [INPUTS];
  longint in_down_since [INPUTS];
  longint in_flits_sent [INPUTS];

  int downstream_target [OUTPUTS];
  int downstream_rate [OUTPUTS];
  bit [CLASSES-1:0] downstream_pause [OUTPUTS];
  int downstream_burst [OUTPUTS];
  bit [CLASSES-1:0] downstream_burst_mask [OUTPUTS];
  bit garbage_out [OUTPUTS];
  bit out_peer_want [OUTPUTS];
  bit out_peer_next [OUTPUTS];
  longint out_down_since [OUTPUTS];
  longint out_up_since [OUTPUTS];
  longint out_relax_until [OUTPUTS];
  longint credit_pulse_at [OUTPUTS];
  bit [CLASSES-1:0] credit_pulse_mask [OUTPUTS];
  bit credit_pulse_seen [OUTPUTS];

  longint last_activity = 0;
  bit zero_load = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_flits [OUTPUTS];
  bit busy_check [OUTPUTS];
  longint busy_checked [OUTPUTS];

  // egress idle causes, as the bench saw the queues at the pick
  localparam int WAIT_NO_CELL = 0;
  localparam int WAIT_ARRIVING = 1;
  localparam int WAIT_NO_CREDIT = 2;
  localparam int WAIT_HELD = 3;
  localparam int WAIT_BEHIND = 4;
  localparam int WAIT_NOT_SENT = 5;
  localparam int WAIT_KINDS = 6;
  localparam int PICK_AHEAD = 4;
  localparam int PICK_AFTER_ENTRY = 3;
  bit diagnose = 0;
  int wait_kind [OUTPUTS][8];
  bit wait_ready [OUTPUTS][8][CLASSES][INPUTS];
  longint idle_by_kind [OUTPUTS][WAIT_KINDS];
  longint idle_by_cell [OUTPUTS][CLASSES][INPUTS];
  longint window_src_flits [OUTPUTS][INPUTS];

  // reset monitor state
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit core_checking = 0;
  bit core_flushed = 0;
  bit core_was_reset = 0;
  bit in_ready_q [INPUTS];
  bit out_ready_q [OUTPUTS];
  bit port_up_q [INPUTS];
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit cfg_checking = 0;

  initial begin
    for (int i = 0; i < INPUTS; i++) begin
      in_valid[i] = 0;
      in_sop[i] = 0;
      in_eop[i] = 0;
      in_prio[i] = 0;
      in_dest[i] = 0;
      in_data[i] = 0;
      in_peer_ready[i] = 0;
      in_peer_want[i] = 1;
      in_peer_next[i] = 0;
      in_down_since[i] = 0;
      in_flits_sent[i] = 0;
      sender_rate[i] = 100;
      sender_stick[i] = 70;
      sender_last_prio[i] = 0;
      sender_enable[i] = 1;
      garbage_in[i] = 0;
      in_ready_q[i] = 0;
      port_up_q[i] = 0;
      for (int p = 0; p < PRIORITIES; p++) begin
        sender_open[i][p] = 0;
        sender_sent[i][p] = 0;
        sender_last_flit[i][p] = 0;
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      out_credit[o] = 0;
      out_peer_ready[o] = 0;
      out_peer_want[o] = 1;
      out_peer_next[o] = 0;
      out_down_since[o] = 0;
      out_up_since[o] = 0;
      out_relax_until[o] = 0;
      credit_pulse_at[o] = -1;
      credit_pulse_mask[o] = 0;
      credit_pulse_seen[o] = 0;
      downstream_target[o] = 8;
      downstream_rate[o] = 100;
      downstream_pause[o] = 0;
      downstream_burst[o] = 0;
      downstream_burst_mask[o] = 0;
      garbage_out[o] = 0;
      out_ready_q[o] = 0;
      window_flits[o] = 0;
      busy_check[o] = 0;
      busy_checked[o] = 0;
    end
  end

  // core side: monitor then drive, once an edge

  task automatic monitor_resets();
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      rst_low_edges = 0;
    end
    if (rst_low_edges >= 4) begin
      core_checking = 1;
      core_was_reset = 1;
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (core_checking && rst_low_edges >= 4 && in_ready[i] !== 1'b0)
        model.fail($sformatf("in%0d_ready is %b with rst_n low for %0d cycles", i, in_ready[i], rst_low_edges - 1));
      if (core_checking && rst_high_edges > READY_RISE_CYCLES && in_ready[i] !== 1'b1)
        model.fail($sformatf("in%0d_ready is %b %0d cycles after rst_n rose", i, in_ready[i], rst_high_edges - 1));
      if (core_checking && in_ready[i] !== 1'b1 && in_credit[i] !== 8'h00)
        model.fail($sformatf("in%0d_credit is %h while in%0d_ready is %b", i, in_credit[i], i, in_ready[i]));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (core_checking && rst_low_edges >= 4 && out_ready[o] !== 1'b0)
        model.fail($sformatf("out%0d_ready is %b with rst_n low for %0d cycles", o, out_ready[o], rst_low_edges - 1));
      if (core_checking && rst_high_edges > READY_RISE_CYCLES && out_ready[o] !== 1'b1)
        model.fail($sformatf("out%0d_ready is %b %0d cycles after rst_n rose", o, out_ready[o], rst_high_edges - 1));
      if (core_checking && out_ready[o] !== 1'b1 && out_valid[o] !== 1'b0)
        model.fail($sformatf("out%0d_valid is %b while out%0d_ready is %b", o, out_valid[o], o, out_ready[o]));
    end
    if (rst_low_edges == 5) begin
      model.reset_registers();
      for (int i = 0; i < INPUTS; i++) begin
        model.reset_input(i);
        port_up_q[i] = 0;
        for (int p = 0; p < PRIORITIES; p++)
          sender_open[i][p] = 0;
      end
      for (int o = 0; o < OUTPUTS; o++)
        model.reset_output(o);
      core_flushed = 1;
    end
  endtask

  task automatic monitor_input(int i, longint c);
    bit up = core_checking && in_ready[i] === 1'b1 && in_peer_ready[i] && rst_low_edges < 5;
    logic [7:0] pulses = in_credit[i];
    if (!core_checking)
      return;
    if (in_peer_ready[i])
      in_down_since[i] = c + 1;
    if (!in_peer_ready[i] && pulses !== 8'h00 && c - in_down_since[i] >= PEER_GRACE_CREDITS)
      model.fail($sformatf("in%0d_credit is %h with in%0d_peer_ready low since cycle %0d", i, pulses, i, in_down_since[i]));
    if ($isunknown(pulses)) begin
      model.fail($sformatf("in%0d_credit is unknown", i));
      pulses = 0;
    end
    if (rst_low_edges < 5) begin
      if (up != port_up_q[i])
        model.port_changed(i, up, c);
      port_up_q[i] = up;
    end
    if (pulses != 0)
      last_activity = c;
    model.credits(i, up ? pulses : 8'h00, c);
    if (up && in_valid[i]) begin
      model.ingress(i, c, in_sop[i], in_eop[i], int'(in_prio[i]), int'(in_dest[i]), in_data[i]);
      last_activity = c;
    end
    if (up)
      model.check_private_credit(i, c);
  endtask

  // flits queued by class and input, downstream credits and the input holding the class
  function automatic string queue_summary(int o);
    string text = "";
    for (int c = 0; c < CLASSES; c++)
      text = {text, $sformatf(" c%0d %0d/%0d/%0d/%0d d%0d h%0d", c, model.expected[0][c][o].size(), model.expected[1][c][o].size(),
                              model.expected[2][c][o].size(), model.expected[3][c][o].size(), model.down_count[o][c],
                              model.hold_open[o][c] ? model.hold_src[o][c] : -1)};
    return text;
  endfunction

  task automatic monitor_output(int o, longint c);
    bit credit_check;
    if (!core_checking)
      return;
    if ($isunknown({out_valid[o], out_sop[o], out_eop[o], out_prio[o], out_src[o], out_data[o]})) begin
      model.fail($sformatf("out%0d has unknown bits", o));
      return;
    end
    if (out_peer_ready[o])
      out_down_since[o] = c + 1;
    else begin
      out_up_since[o] = c + 1;
      out_relax_until[o] = c + 20;
    end
    if (!rst_n)
      out_relax_until[o] = c + 20;
    if (!out_peer_ready[o] && c - out_down_since[o] >= PEER_GRACE_FLITS)
      model.egress_idle_check(o, out_valid[o]);
    credit_check = out_peer_ready[o];
    if (out_valid[o]) begin
      last_activity = c;
      if (c >= window_start && c < window_end)
        window_flits[o]++;
    end
    if (verbose && !out_valid[o] && c >= window_start && c < window_end)
      note($sformatf("out%0d idle in the window:%s", o, queue_summary(o)));
    if (busy_check[o]) begin
      busy_checked[o]++;
      if (!out_valid[o])
        model.fail($sformatf("out%0d idle while classes are backlogged", o));
    end
    model.egress(o, c, out_valid[o], out_sop[o], out_eop[o], int'(out_prio[o]), int'(out_src[o]), out_data[o],
                 credit_check, zero_load, c < out_relax_until[o]);
    if (c == credit_pulse_at[o] && (out_credit[o] & credit_pulse_mask[o]) == credit_pulse_mask[o] && out_peer_ready[o])
      credit_pulse_seen[o] = 1;
    if (out_credit[o] != 0 && out_peer_ready[o] && out_ready[o] === 1'b1 && rst_low_edges < 5) begin
      model.downstream_credits(o, out_credit[o]);
      last_activity = c;
    end
    if (!out_peer_ready[o] && c - out_down_since[o] == 0)
      model.downstream_down(o);
    if (diagnose)
      diagnose_output(o, c);
  endtask

  // A cell whose last flit entered the ingress register in cycle L can be picked from cycle L+3 on,
  // and a flit leaves 4 cycles after its pick, so an idle cycle is put down to the queues 4 cycles earlier.
  task automatic diagnose_output(int o, longint c);
    int slot = int'(c % 8);
    int pick = int'((c - PICK_AHEAD) % 8);
    bit any = 0;
    bit ready = 0;
    bit credit = 0;
    bit free = 0;
    bit ahead = 0;
    for (int k = 0; k < CLASSES; k++)
      for (int i = 0; i < INPUTS; i++) begin
        int size = model.expected[i][k][o].size();
        longint done;
        wait_ready[o][slot][k][i] = 0;
        if (size == 0)
          continue;
        any = 1;
        done = model.expected[i][k][o][0].last || size < 2 ? model.expected[i][k][o][0].ingress_cycle : model.expected[i][k][o][1].ingress_cycle;
        if (done > c - PICK_AFTER_ENTRY)
          continue;
        ready = 1;
        if (model.down_count[o][k] == 0)
          continue;
        credit = 1;
        wait_ready[o][slot][k][i] = 1;
        if (model.hold_open[o][k] && model.hold_src[o][k] != i)
          continue;
        free = 1;
        if (model.expected[i][k][1 - o].size() == 0
            || model.expected[i][k][1 - o][0].ingress_cycle > model.expected[i][k][o][0].ingress_cycle)
          ahead = 1;
      end
    wait_kind[o][slot] = !any ? WAIT_NO_CELL : !ready ? WAIT_ARRIVING : !credit ? WAIT_NO_CREDIT : !free ? WAIT_HELD
                       : !ahead ? WAIT_BEHIND : WAIT_NOT_SENT;
    if (c < window_start || c >= window_end)
      return;
    if (out_valid[o]) begin
      window_src_flits[o][out_src[o]]++;
      return;
    end
    idle_by_kind[o][wait_kind[o][pick]]++;
    for (int k = 0; k < CLASSES; k++)
      for (int i = 0; i < INPUTS; i++)
        if (wait_ready[o][pick][k][i])
          idle_by_cell[o][k][i]++;
  endtask

  function automatic bit sender_can_send(int i, int p);
    packet_t packet;
    int index;
    if (sender_open[i][p]) begin
      packet = sender_packet[i][p];
      index = sender_sent[i][p];
    end else if (pending[i][p].size() > 0) begin
      packet = pending[i][p][0];
      index = 0;
    end else
      return 0;
    if (packet.flit_gap > 0 && index >= packet.slow_from && cycle - sender_last_flit[i][p] <= packet.flit_gap)
      return 0;
    if (index == 0 && cycle < packet.not_before)
      return 0;
    if (index % 2 == 1 || packet.ignore_credit)
      return 1;
    return model.held[i][p] > 0;
  endfunction

  task automatic drive_input(int i);
    int choice = -1;
    int candidates [$];
    bit peer_now = in_peer_ready[i];
    bit peer_next = in_peer_next[i];
    in_peer_next[i] = in_peer_want[i];
    in_peer_ready[i] <= peer_next;
    if (peer_now && !peer_next)
      for (int p = 0; p < PRIORITIES; p++)
        sender_open[i][p] = 0;

    in_valid[i] <= 0;
    in_sop[i] <= 0;
    in_eop[i] <= 0;
    in_prio[i] <= 0;
    in_dest[i] <= 0;
    in_data[i] <= 0;

    if (garbage_in[i] && ((rst_low_edges >= 5 && in_ready[i] === 1'b0) || (!peer_now && !peer_next && !in_peer_want[i]))) begin
      if (chance(70)) begin
        in_valid[i] <= 1;
        in_sop[i] <= chance(50);
        in_eop[i] <= chance(50);
        in_prio[i] <= 3'(random_below(8));
        in_dest[i] <= 1'(random_below(2));
        in_data[i] <= random_data();
      end
      return;
    end
    if (!rst_n || in_ready[i] !== 1'b1 || !peer_next || !sender_enable[i] || !chance(sender_rate[i]))
      return;

    for (int p = 0; p < PRIORITIES; p++)
      if (sender_can_send(i, p))
        candidates.push_back(p);
    if (candidates.size() == 0)
      return;
    foreach (candidates[k])
      if (candidates[k] == sender_last_prio[i] && sender_open[i][sender_last_prio[i]] && chance(sender_stick[i]))
        choice = sender_last_prio[i];
    if (choice < 0)
      choice = candidates[random_below(candidates.size())];
    send_flit(i, choice);
  endtask

  task automatic send_flit(int i, int p);
    packet_t packet;
    bit sop;
    bit eop;
    if (!sender_open[i][p]) begin
      sender_packet[i][p] = pending[i][p].pop_front();
      sender_open[i][p] = 1;
      sender_sent[i][p] = 0;
    end
    packet = sender_packet[i][p];
    sop = sender_sent[i][p] == 0;
    eop = sender_sent[i][p] == packet.length - 1;
    in_valid[i] <= 1;
    in_sop[i] <= sop;
    in_eop[i] <= eop;
    in_prio[i] <= 3'(p);
    in_dest[i] <= sop || !sender_dest_noise ? 1'(packet.dest) : 1'(random_below(2));
    in_data[i] <= random_data();
    sender_sent[i][p]++;
    sender_last_flit[i][p] = cycle;
    sender_last_prio[i] = p;
    in_flits_sent[i]++;
    if (eop || (packet.abandon_after > 0 && sender_sent[i][p] >= packet.abandon_after))
      sender_open[i][p] = 0;
  endtask

  task automatic drive_output(int o);
    bit peer_now = out_peer_ready[o];
    bit peer_next = out_peer_next[o];
    logic [CLASSES-1:0] pulses = 0;
    out_peer_next[o] = out_peer_want[o];
    out_peer_ready[o] <= peer_next;
    if (garbage_out[o] && ((rst_low_edges >= 5 && out_ready[o] === 1'b0) || (!peer_now && !peer_next && !out_peer_want[o]))) begin
      out_credit[o] <= CLASSES'(random64());
      return;
    end
    if (rst_n && out_ready[o] === 1'b1 && peer_next) begin
      if (downstream_burst[o] > 0) begin
        pulses = downstream_burst_mask[o];
        downstream_burst[o]--;
      end else if (peer_now) begin
        for (int c = 0; c < CLASSES; c++)
          if (!downstream_pause[o][c] && model.down_count[o][c] < downstream_target[o] && chance(downstream_rate[o]))
            pulses[c] = 1;
      end else begin
        for (int c = 0; c < CLASSES; c++)
          if (!downstream_pause[o][c] && downstream_target[o] > 0)
            pulses[c] = 1;
      end
      if (cycle == credit_pulse_at[o])
        pulses |= credit_pulse_mask[o];
    end
    out_credit[o] <= pulses;
  endtask

  always @(posedge clk) begin
    longint c;
    c = cycle;
    cycle = cycle + 1;
    model.now = c;
    monitor_resets();
    for (int i = 0; i < INPUTS; i++)
      monitor_input(i, c);
    for (int o = 0; o < OUTPUTS; o++)
      monitor_output(o, c);
    model.start_tick();
    for (int i = 0; i < INPUTS; i++)
      drive_input(i);
    for (int o = 0; o < OUTPUTS; o++)
      drive_output(o);
    if (cycle > max_cycles) begin
      model.fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (model.errors > 0 && !keep_going && (model.errors >= 20 || c > model.first_error_cycle + 200))
      finish_run();
  end

  // register port: requester and monitor on cfg_clk

  localparam int REQUEST_IDLE = 0;
  localparam int REQUEST_WAIT_ACK = 1;
  localparam int REQUEST_WAIT_DROP = 2;
  localparam int REQUEST_SETUP = 3;

  int request_state = REQUEST_IDLE;
  int request_seq = 0;
  int request_done_seq = 0;
  bit request_we = 0;
  int request_address = 0;
  logic [31:0] request_wdata = 0;
  logic [31:0] request_result = 0;
  bit request_aborted = 0;
  bit request_in_reset = 0;
  int request_wait = 0;
  longint request_from = 0;
  longint request_to = 0;
  bit cfg_ack_q = 0;
  bit cfg_req_q = 0;
  bit cfg_req_q2 = 0;
  bit core_in_reset = 0;

  always @(posedge clk)
    core_in_reset <= rst_low_edges >= 4 || rst_high_edges < 4;

  always @(posedge cfg_clk) begin
    bit ack;
    ack = cfg_ack;
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    if (cfg_low_edges >= 4)
      cfg_checking = 1;

    if (cfg_checking) begin
      if ($isunknown({cfg_ack, cfg_rdata}))
        model.fail("cfg_ack or cfg_rdata unknown");
      if (cfg_low_edges >= 4 && cfg_ack !== 1'b0)
        model.fail("cfg_ack high with cfg_rst_n low for three cycles");
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
        model.fail($sformatf("cfg_rdata is %h while cfg_ack is low", cfg_rdata));
      if (ack && !cfg_ack_q && !cfg_req_q && cfg_high_edges > 1)
        model.fail("cfg_ack rose without a request");
      if (!ack && cfg_ack_q && cfg_req_q && cfg_low_edges == 0 && cfg_high_edges > 4 && !core_in_reset)
        model.fail("cfg_ack fell while cfg_req was still high");
    end

    if (!cfg_rst_n) begin
      cfg_req <= 0;
      if (request_state != REQUEST_IDLE) begin
        request_aborted = 1;
        request_done_seq = request_seq;
      end
      request_state = REQUEST_IDLE;
    end else begin
      case (request_state)
        // the interface asks for the data one cfg_clk cycle ahead of the request
        REQUEST_IDLE:
          if (request_seq != request_done_seq && cfg_high_edges >= 1) begin
            cfg_we <= request_we;
            cfg_addr <= 8'(request_address);
            cfg_wdata <= request_wdata;
            request_aborted = 0;
            request_state = REQUEST_SETUP;
          end
        REQUEST_SETUP: begin
          cfg_req <= 1;
          request_in_reset = core_in_reset && !rst_n;
          request_wait = 0;
          request_from = cycle;
          request_state = REQUEST_WAIT_ACK;
        end
        REQUEST_WAIT_ACK: begin
          if (ack) begin
            if (request_in_reset && !rst_n)
              model.fail("register request answered during the core reset");
            request_result = cfg_rdata;
            request_to = cycle;
            cfg_req <= 0;
            request_wait = 0;
            request_state = REQUEST_WAIT_DROP;
          end else begin
            if (rst_n && !core_in_reset)
              request_wait++;
            if (request_wait > 40) begin
              model.fail($sformatf("register request to %h not answered", request_address));
              request_wait = 0;
            end
          end
        end
        REQUEST_WAIT_DROP: begin
          if (!ack) begin
            request_done_seq = request_seq;
            request_state = REQUEST_IDLE;
            cfg_we <= 0;
            cfg_addr <= 0;
            cfg_wdata <= 0;
          end else begin
            request_wait++;
            if (request_wait > 40) begin
              model.fail("cfg_ack not dropped after the request ended");
              request_wait = 0;
            end
          end
        end
        default: request_state = REQUEST_IDLE;
      endcase
    end
    cfg_req_q2 = cfg_req_q;
    cfg_req_q = cfg_req;
    cfg_ack_q = ack;
  end

  int register_ticket = 0;
  int register_serving = 0;

  // clock edges between which the last access was performed in the core
  longint access_from = 0;
  longint access_to = 0;

  // one request at a time, in the order asked
  task automatic register_access(bit we, int address, logic [31:0] data, output logic [31:0] result, output bit aborted);
    int ticket = register_ticket++;
    wait (register_serving == ticket);
    request_we = we;
    request_address = address;
    request_wdata = data;
    request_seq++;
    wait (request_done_seq == request_seq);
    result = request_result;
    aborted = request_aborted;
    access_from = request_from;
    access_to = request_to;
    register_serving++;
    note($sformatf("register %s %h %h%s", we ? "write" : "read", address, we ? data : result, aborted ? " cut" : ""));
  endtask

  // STATUS with its terminated bits as the last access saw them
  function automatic logic [31:0] status_expected(logic [31:0] base, output logic [31:0] unknown);
    return (base & ~32'hF0) | model.terminated_expected(access_from, access_to, unknown);
  endfunction

  // cfg_rdata after a write shows the value from before it
  task automatic register_write(int address, logic [31:0] data);
    logic [31:0] result;
    bit aborted;
    logic [31:0] old = model.register_value(address);
    logic [31:0] unknown = 0;
    model.register_write(address, data);
    register_access(1, address, data, result, aborted);
    if (address == REG_STATUS) begin
      old = status_expected(old, unknown);
      model.terminated_cleared(data, access_from, access_to);
    end
    if (!aborted && (result & ~unknown) !== (old & ~unknown))
      model.fail($sformatf("cfg_rdata after a write to %h is %h, expected the old value %h", address, result, old));
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    model.register_settled();
  endtask

  task automatic register_read(int address, output logic [31:0] value);
    bit aborted;
    register_access(0, address, 0, value, aborted);
  endtask

  task automatic register_expect(int address, logic [31:0] value);
    logic [31:0] read;
    register_read(address, read);
    if (read !== value)
      model.fail($sformatf("register %h reads %h, expected %h", address, read, value));
  endtask

  task automatic status_expect();
    logic [31:0] read;
    logic [31:0] expected;
    logic [31:0] unknown;
    register_read(REG_STATUS, read);
    expected = status_expected(32'(model.status), unknown);
    if ((read & ~unknown) !== (expected & ~unknown))
      model.fail($sformatf("STATUS reads %h, expected %h (unknown bits %h, read between cycles %0d and %0d)", read, expected,
                           unknown, access_from, access_to));
  endtask

  task automatic check_register_file();
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_THRESHOLD, model.threshold_reg);
    register_expect(REG_WEIGHT, model.weight_reg);
    register_expect(REG_SHARED_LIMIT, model.shared_limit_reg);
  endtask

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int timeout = 20000);
    longint start = cycle;
    last_activity = cycle;
    while (cycle - last_activity < QUIET_CYCLES) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        model.fail("traffic did not settle");
        return;
      end
    end
  endtask

  function automatic bit senders_idle();
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        if (sender_open[i][p] || pending[i][p].size() > 0)
          return 0;
    return 1;
  endfunction

  task automatic wait_sent(int timeout = 15000);
    longint start = cycle;
    note("wait until every packet is sent");
    while (!senders_idle()) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        string left = "";
        for (int i = 0; i < INPUTS; i++)
          for (int p = 0; p < PRIORITIES; p++)
            if (sender_open[i][p] || pending[i][p].size() > 0)
              left = {left, $sformatf(" in%0d/%0d: %0d packets, %0d credits;", i, p, pending[i][p].size() + sender_open[i][p], model.held[i][p])};
        model.fail({"senders did not finish their packets:", left});
        return;
      end
    end
  endtask

  task automatic wait_delivered(int timeout = 15000);
    longint start = cycle;
    note("wait until every flit is delivered");
    wait_sent(timeout);
    wait_cycles(2);
    while (model.total_expected() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        model.fail($sformatf("%0d flits never left the slice", model.total_expected()));
        return;
      end
    end
  endtask

  // settled state: free cells, credits, status
  task automatic settled_checks(bit read_free = 1, bit read_status = 1);
    logic [31:0] value;
    wait_quiet();
    note($sformatf("settled checks, violations %0d %0d %0d %0d, terminators %0d %0d %0d %0d", model.violations[0], model.violations[1],
                   model.violations[2], model.violations[3], model.terminators[0], model.terminators[1], model.terminators[2], model.terminators[3]));
    model.settle();
    model.check_settled({out_peer_ready[1], out_peer_ready[0]});
    for (int i = 0; i < INPUTS; i++)
      model.check_credits_settled(i);
    if (read_free)
      for (int i = 0; i < INPUTS; i++)
        for (int o = 0; o < OUTPUTS; o++) begin
          register_read(REG_FREE + 2 * i + o, value);
          if (model.settle_indeterminate) begin
            if (value > 64)
              model.fail($sformatf("FREE of X(%0d,%0d) reads %0d", i, o, value));
          end else if (value !== 32'(model.free_cells(i, o)))
            model.fail($sformatf("FREE of X(%0d,%0d) reads %0d, expected %0d", i, o, value, model.free_cells(i, o)));
        end
    if (read_status)
      status_expect();
  endtask

  // traffic

  function automatic void add_packet(int i, int p, int dest, int length, bit ignore_credit = 0, int abandon_after = 0, int flit_gap = 0,
                                    longint not_before = 0, int slow_from = 0);
    packet_t packet;
    packet.dest = dest;
    packet.length = length;
    packet.ignore_credit = ignore_credit;
    packet.abandon_after = abandon_after;
    packet.flit_gap = flit_gap;
    packet.not_before = not_before;
    packet.slow_from = slow_from;
    pending[i][p].push_back(packet);
  endfunction

  function automatic int random_length(int low, int high, bit even);
    int length = random_range(low, high);
    if (even && length % 2 == 1)
      length = length < high ? length + 1 : length - 1;
    return length;
  endfunction

  function automatic void add_random(int i, int count, int low, int high, bit even, bit [7:0] priorities = 8'hFF, bit [1:0] dests = 2'b11);
    for (int k = 0; k < count; k++) begin
      int p;
      int dest;
      do p = random_below(8); while (!priorities[p]);
      do dest = random_below(2); while (!dests[dest]);
      add_packet(i, p, dest, random_length(low, high, even));
    end
  endfunction

  function automatic int pending_packets(int i);
    int total = 0;
    for (int p = 0; p < PRIORITIES; p++)
      total += pending[i][p].size();
    return total;
  endfunction

  // resets

  int core_reset_count = 0;

  task automatic core_reset(real length_ns);
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0));
    rst_n = 0;
    core_reset_count++;
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic cfg_reset(real length_ns);
    cfg_req = 0;
    cfg_rst_n = 0;
    #(length_ns);
    cfg_rst_n = 1;
  endtask

  function automatic real reset_min_ns();
    return 5.0 * cfg_period_ns > 40.0 ? 5.0 * cfg_period_ns : 40.0;
  endfunction

  task automatic wait_ports_up();
    longint start = cycle;
    while (!(in_ready[0] === 1'b1 && in_ready[1] === 1'b1 && in_ready[2] === 1'b1 && in_ready[3] === 1'b1
             && out_ready[0] === 1'b1 && out_ready[1] === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        model.fail("ports did not come up after reset");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic reset_defaults();
    for (int i = 0; i < INPUTS; i++) begin
      sender_rate[i] = 100;
      sender_stick[i] = 70;
      sender_enable[i] = 1;
      garbage_in[i] = 0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_target[o] = 8;
      downstream_rate[o] = 100;
      downstream_pause[o] = 0;
      garbage_out[o] = 0;
    end
  endtask

  // end of a run

  bit finished = 0;
  string figures [$];

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("credit check on exact slot counts in %0d of %0d port cycles", model.exact_cycles, model.tracked_cycles);
    $display("start order check judged %0d of %0d packet starts, %0d of them with the round robin, and skipped %0d",
             model.starts_judged, model.starts_judged + model.starts_skipped, model.starts_exact, model.starts_skipped);
    foreach (figures[k])
      $display("%s", figures[k]);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic drain_and_close();
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_pause[o] = 0;
      out_peer_want[o] = 1;
    end
    for (int i = 0; i < INPUTS; i++) begin
      in_peer_want[i] = 1;
      sender_enable[i] = 1;
    end
    wait_delivered();
    settled_checks();
    for (int i = 0; i < INPUTS; i++)
      for (int o = 0; o < OUTPUTS; o++)
        if (model.free_cells(i, o) != CELLS)
          model.fail($sformatf("X(%0d,%0d) holds %0d cells at the end", i, o, CELLS - model.free_cells(i, o)));
  endtask

  // traffic tasks for the runs

  bit verbose = 0;

  function automatic void note(string text);
    if (verbose)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic wait_class_delivered(int o, int c, int timeout = 20000);
    longint start = cycle;
    note($sformatf("wait for class %0d of out%0d, %0d flits queued", c, o, model.expected_class(o, c)));
    while (model.expected_class(o, c) > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        model.fail($sformatf("class %0d never drained from out%0d", c, o));
        return;
      end
    end
  endtask

  task automatic wait_held(int i, int p, int count, int timeout = 2000);
    longint start = cycle;
    note($sformatf("wait for %0d credits of priority %0d at in%0d", count, p, i));
    while (model.held[i][p] < count) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        model.fail($sformatf("in%0d never got %0d credits of priority %0d", i, count, p));
        return;
      end
    end
  endtask

  // packets of class p to dest that together take cells cells
  function automatic void add_cells(int i, int p, int dest, int cells, int longest = 6);
    while (cells > 0) begin
      int length = random_range(1, longest);
      if ((length + 1) / 2 > cells)
        length = 2 * cells - random_below(2);
      add_packet(i, p, dest, length);
      cells -= (length + 1) / 2;
    end
  endfunction

  function automatic logic [31:0] random_fields(int low, int high);
    logic [31:0] value = 0;
    for (int c = 0; c < CLASSES; c++)
      value[4*c +: 4] = 4'(random_range(low, high));
    return value;
  endfunction

  // a reset of the sender or of the column clears the credits on that side
  task automatic bounce_input(int i, int cycles = 12);
    in_peer_want[i] = 0;
    wait_cycles(cycles);
    in_peer_want[i] = 1;
    wait_cycles(4);
  endtask

  task automatic bounce_output(int o, int cycles = 12);
    out_peer_want[o] = 0;
    wait_cycles(cycles);
    out_peer_want[o] = 1;
    wait_cycles(4);
  endtask

  // drain the cells queued at one output, all classes at once, and check the order
  task automatic drain_in_order(int o, bit [CLASSES-1:0] scarce = 0, int scarce_credits = 2);
    int most = 0;
    wait_quiet();
    model.settle();
    if (model.settle_indeterminate)
      model.fail("bench: drain order check from an indeterminate state");
    for (int c = 0; c < CLASSES; c++)
      for (int i = 0; i < INPUTS; i++)
        most += model.occupancy[i][o][c];
    if (most == 0)
      model.fail("bench: nothing queued for the drain order check");
    model.order_begin(o);
    note($sformatf("drain %0d cells from out%0d in order", most, o));
    if (scarce != 0) begin
      downstream_burst_mask[o] = 8'hFF;
      downstream_burst[o] = scarce_credits;
      wait (downstream_burst[o] == 0);
    end
    downstream_burst_mask[o] = ~scarce;
    downstream_burst[o] = 2 * most + 8;
    wait_quiet();
    for (int c = 0; c < CLASSES; c++)
      if (!scarce[c] && model.class_cells(o, c) > 0)
        model.fail($sformatf("out%0d drain ended with %0d cells of class %0d left", o, model.class_cells(o, c), c));
    if (scarce != 0) begin
      downstream_burst_mask[o] = scarce;
      downstream_burst[o] = 2 * most + 8;
      wait_quiet();
    end
    if (model.order_active[o]) begin
      model.fail($sformatf("out%0d drain ended with cells left in the order check", o));
      model.order_active[o] = 0;
    end
    if (model.order_checked[o] != most)
      model.fail($sformatf("out%0d drained %0d cells in order, %0d were queued", o, model.order_checked[o], most));
  endtask

  function automatic logic [31:0] reset_value(int address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_THRESHOLD: return THRESHOLD_RESET;
      REG_SHARED_LIMIT: return SHARED_LIMIT_RESET;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(int address, logic [31:0] value);
    case (address)
      REG_THRESHOLD, REG_SHARED_LIMIT: return value & FIELD3_MASK;
      REG_WEIGHT: return value;
      default: return model.register_value(address);
    endcase
  endfunction

  // A write cut by a reset leaves the old value, the new one, or after the core reset the reset value.
  task automatic background_register_traffic(ref bit stop, ref int writes);
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] result;
    bit aborted;
    bit overlap;
    int address;
    int resets;
    while (!stop) begin
      case (random_below(4))
        0: address = REG_THRESHOLD;
        1: address = REG_WEIGHT;
        2: address = REG_SHARED_LIMIT;
        default: address = REG_ID;
      endcase
      resets = core_reset_count;
      overlap = !rst_n;
      if (chance(50) && address != REG_ID) begin
        value = address == REG_THRESHOLD ? random_fields(0, 3) : address == REG_SHARED_LIMIT ? random_fields(1, 7) : random64();
        old = model.register_value(address);
        model.register_write(address, value);
        register_access(1, address, value, result, aborted);
        overlap |= resets != core_reset_count || !rst_n;
        if (!aborted && !overlap && result !== old)
          model.fail($sformatf("cfg_rdata after a write to %h is %h, expected the old value %h", address, result, old));
        if (aborted || overlap) begin
          register_access(0, address, 0, result, aborted);
          while (aborted)
            register_access(0, address, 0, result, aborted);
          overlap |= resets != core_reset_count || !rst_n;
          if (result !== stored_value(address, value) && result !== old && !(overlap && result === reset_value(address)))
            model.fail($sformatf("register %h reads %h after a write cut by a reset, expected %h or %h%s", address, result,
                                 old, stored_value(address, value), overlap ? " or the reset value" : ""));
          model.register_write(address, result);
        end
        model.register_settled();
        writes++;
      end else begin
        register_access(0, address, 0, result, aborted);
        overlap |= resets != core_reset_count || !rst_n;
        if (!aborted && !overlap && result !== model.register_value(address))
          model.fail($sformatf("register %h reads %h, expected %h", address, result, model.register_value(address)));
      end
    end
  endtask

  // runs

  // flits per cycle of the slower output over a window
  task automatic measure_window(string name, int warmup, int length, ref real lower);
    real rate;
    for (int o = 0; o < OUTPUTS; o++)
      window_flits[o] = 0;
    window_start = cycle + warmup;
    window_end = window_start + length;
    wait (cycle >= window_end);
    for (int o = 0; o < OUTPUTS; o++) begin
      rate = real'(window_flits[o]) / real'(length);
      if (rate < lower)
        lower = rate;
      $display("%s: out%0d sent %0d flits in %0d cycles", name, o, window_flits[o], length);
    end
    for (int i = 0; i < INPUTS; i++)
      if (pending_packets(i) == 0)
        model.fail($sformatf("bench: in%0d ran out of packets inside the %s window", i, name));
  endtask

  task automatic run_workload();
    real lower = 2.0;
    longint mixed_start;
    longint mixed_end;

    // mixed priorities and lengths
    register_write(REG_WEIGHT, 32'h0012_0310);
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_target[o] = 10;
      downstream_rate[o] = 90;
    end
    for (int i = 0; i < INPUTS; i++) begin
      sender_stick[i] = 60;
      add_random(i, 320, 2, 16, 1);
    end
    clear_idle_causes();
    diagnose = 1;
    measure_window("mixed", 600, 3000, lower);
    diagnose = 0;
    report_idle_causes("mixed", 3000);
    mixed_start = window_start;
    mixed_end = window_end;
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        pending[i][p].delete();
    wait_delivered();
    settled_checks(0, 0);

    // priority 3 alone, even lengths, both outputs alike
    for (int i = 0; i < INPUTS; i++)
      for (int k = 0; k < 160; k++) begin
        int length = random_length(2, 16, 1);
        add_packet(i, 3, 0, length);
        add_packet(i, 3, 1, length);
      end
    measure_window("priority 3", 400, 2000, lower);
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        if (p != 3 && model.held[i][p] > 2)
          model.fail($sformatf("in%0d: idle priority %0d holds %0d credits", i, p, model.held[i][p]));

    figures.push_back($sformatf("FIGURE egress_flits_per_cycle %.4f", lower));
    figures.push_back($sformatf("FIGURE workload_start_ns %.1f", real'(mixed_start) * clk_period_ns));
    figures.push_back($sformatf("FIGURE workload_end_ns %.1f", real'(mixed_end) * clk_period_ns));
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        pending[i][p].delete();
    drain_and_close();
  endtask

  task automatic run_zero_load();
    int lengths [6] = '{1, 2, 3, 4, 5, 8};
    int p = 0;
    model.latency_exact = 1;
    model.max_latency = 0;
    zero_load = 1;
    for (int i = 0; i < INPUTS; i++) begin
      sender_stick[i] = 100;
      sender_rate[i] = 100;
    end
    for (int i = 0; i < INPUTS; i++)
      for (int o = 0; o < OUTPUTS; o++)
        foreach (lengths[k]) begin
          wait_held(i, p, 1);
          wait_cycles(random_below(4));
          add_packet(i, p, o, lengths[k]);
          wait_delivered();
          wait_cycles(6);
          p = (p + 3) % PRIORITIES;
        end
    zero_load = 0;
    figures.push_back($sformatf("FIGURE zero_load_latency_cycles %0d", model.max_latency));
    $display("zero-load latency %0d to %0d cycles", model.min_latency, model.max_latency);
    drain_and_close();
  endtask

  task automatic run_reset_alone();
    logic [31:0] value;
    for (int round = 0; round < 3; round++) begin
      logic [31:0] weight = random64();
      register_write(REG_THRESHOLD, random_fields(0, 3));
      register_write(REG_SHARED_LIMIT, random_fields(1, 4));
      register_write(REG_WEIGHT, random64());
      for (int i = 0; i < INPUTS; i++)
        add_random(i, 30, 1, 10, 0);
      wait_cycles(random_range(150, 400));

      // core alone, with a request held over it and garbage on the ports
      for (int i = 0; i < INPUTS; i++)
        garbage_in[i] = 1;
      for (int o = 0; o < OUTPUTS; o++)
        garbage_out[o] = 1;
      fork
        core_reset(reset_min_ns());
        begin
          bit aborted;
          wait (rst_low_edges >= 6);
          model.register_write(REG_WEIGHT, weight);
          register_access(1, REG_WEIGHT, weight, value, aborted);
        end
      join
      for (int o = 0; o < OUTPUTS; o++)
        downstream_pause[o] = 8'h0F;
      for (int i = 0; i < INPUTS; i++) begin
        garbage_in[i] = 0;
        add_random(i, 20, 1, 8, 0);
      end
      for (int o = 0; o < OUTPUTS; o++)
        garbage_out[o] = 0;
      register_read(REG_THRESHOLD, value);
      if (value !== THRESHOLD_RESET)
        model.fail($sformatf("THRESHOLD reads %h after the core reset", value));
      register_expect(REG_WEIGHT, weight);
      register_expect(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
      register_expect(REG_STATUS, 0);
      wait_cycles(300);
      for (int o = 0; o < OUTPUTS; o++)
        downstream_pause[o] = 0;
      wait_delivered();
      settled_checks(round == 0);

      // register port alone, in the middle of register traffic
      begin
        bit stop = 0;
        int writes = 0;
        for (int i = 0; i < INPUTS; i++)
          add_random(i, 30, 1, 10, 0);
        fork
          background_register_traffic(stop, writes);
          begin
            #(cfg_period_ns * real'(random_range(10, 40)) + real'(random_below(8000)) / 1000.0);
            stop = 1;
            cfg_reset(reset_min_ns());
            register_expect(REG_ID, ID_VALUE);
          end
        join
      end
      check_register_file();
      wait_delivered();
      settled_checks(0);
    end
    drain_and_close();
  endtask

  task automatic cut_write_sweep(int variant, int offset);
    logic [31:0] value = random64();
    logic [31:0] old = model.weight_reg;
    logic [31:0] result;
    bit aborted;
    bit done = 0;
    model.register_write(REG_WEIGHT, value);
    fork
      begin
        if (offset < 0)
          wait (rst_low_edges >= 4);
        register_access(1, REG_WEIGHT, value, result, aborted);
        done = 1;
      end
      begin
        if (offset < 0)
          @(posedge cfg_clk);
        else begin
          wait (cfg_req === 1'b1);
          repeat (offset) @(posedge cfg_clk);
        end
        if (offset >= 0)
          #(real'(random_below(7000)) / 1000.0);
        if (variant == 0) begin
          fork
            core_reset(reset_min_ns());
            cfg_reset(reset_min_ns());
          join
        end else if (variant == 1)
          core_reset(reset_min_ns());
        else
          cfg_reset(reset_min_ns());
      end
    join
    register_read(REG_WEIGHT, result);
    if (variant == 2 && result !== value && result !== old)
      model.fail($sformatf("WEIGHT reads %h after a write cut by cfg_rst_n, expected %h or %h", result, old, value));
    if (variant != 2 && result !== value && result !== 0)
      model.fail($sformatf("WEIGHT reads %h after a write cut by the core reset, expected %h or 0", result, value));
    if (variant == 1 && offset < 0 && result !== value)
      model.fail($sformatf("WEIGHT reads %h after a write held over the core reset, expected %h", result, value));
    model.register_write(REG_WEIGHT, result);
    model.register_settled();
    if (variant != 2) begin
      register_expect(REG_THRESHOLD, THRESHOLD_RESET);
      wait_ports_up();
    end
  endtask

  task automatic run_reset_both();
    // from a random state, together and overlapping
    for (int round = 0; round < 4; round++) begin
      bit stop = 0;
      int writes = 0;
      for (int i = 0; i < INPUTS; i++)
        add_random(i, 25, 1, 10, 0);
      for (int o = 0; o < OUTPUTS; o++)
        downstream_pause[o] = 8'(random64());
      fork
        background_register_traffic(stop, writes);
        begin
          real offset = real'(random_below(30000)) / 1000.0;
          wait_cycles(random_range(100, 500));
          for (int i = 0; i < INPUTS; i++)
            garbage_in[i] = 1;
          for (int o = 0; o < OUTPUTS; o++)
            garbage_out[o] = 1;
          stop = 1;
          case (round)
            0, 1:
              fork
                core_reset(reset_min_ns());
                cfg_reset(reset_min_ns());
              join
            2:
              fork
                core_reset(reset_min_ns());
                begin
                  #(offset);
                  cfg_reset(reset_min_ns());
                end
              join
            default:
              fork
                cfg_reset(reset_min_ns());
                begin
                  #(offset);
                  core_reset(reset_min_ns());
                end
              join
          endcase
          for (int i = 0; i < INPUTS; i++)
            garbage_in[i] = 0;
          for (int o = 0; o < OUTPUTS; o++)
            garbage_out[o] = 0;
          stop = 1;
        end
      join
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++)
          pending[i][p].delete();
      wait_ports_up();
      check_register_file();
      for (int o = 0; o < OUTPUTS; o++)
        downstream_pause[o] = 0;
      for (int i = 0; i < INPUTS; i++)
        add_random(i, 6, 1, 8, 0);
      wait_delivered();
      settled_checks(round == 0);
    end

    // a reset in each cfg_clk cycle of a transfer
    for (int variant = 0; variant < 3; variant++)
      for (int offset = variant == 1 ? -1 : 0; offset < 12; offset++) begin
        for (int i = 0; i < INPUTS; i++)
          add_random(i, 2, 1, 6, 0);
        cut_write_sweep(variant, offset);
        wait_delivered();
      end
    drain_and_close();
  endtask

  // the credits that the slice still holds let some cells through first
  task automatic fill_class(int i, int o, int c, int extra, bit spend_credits = 0);
    int room = model.capacity(i, o, c);
    add_cells(i, c, o, room + extra + (spend_credits ? model.down_count[o][c] : 0));
  endtask

  task automatic run_pause();
    register_write(REG_THRESHOLD, 32'h2211_0000);
    // background to out1 and to unpaused classes of out0
    for (int i = 1; i < INPUTS; i++)
      add_random(i, 40, 1, 10, 0, 8'hFF, 2'b10);
    downstream_pause[0] = 8'h0F;
    downstream_pause[1] = 8'h24;
    bounce_output(0);
    wait_cycles(200);
    downstream_pause[1] = 8'h00;
    settled_checks(0, 1);
    for (int c = 0; c < 4; c++) begin
      note($sformatf("fill class %0d of X(0,0), %0d free, room %0d", c, model.free_cells(0, 0), model.capacity(0, 0, c)));
      fill_class(0, 0, c, 1);
      for (int i = 1; i < INPUTS; i++)
        add_random(i, 6, 1, 8, 0, 8'hF0, 2'b01);
      wait_sent();
      settled_checks(c == 3, 1);
    end
    for (int c = 4; c < 8; c++) begin
      downstream_pause[0][c] = 1;
      note($sformatf("fill class %0d of X(0,0), %0d free, room %0d", c, model.free_cells(0, 0), model.capacity(0, 0, c)));
      fill_class(0, 0, c, 1, 1);
      wait_sent();
      settled_checks(0, 0);
    end
    if (model.free_cells(0, 0) != 0)
      model.fail($sformatf("bench: X(0,0) not full, %0d free", model.free_cells(0, 0)));
    settled_checks(1, 1);

    // resume one class at a time
    downstream_pause[0][7] = 0;
    wait_class_delivered(0, 7);
    downstream_pause[0][2] = 0;
    wait_class_delivered(0, 2);
    settled_checks(1, 0);
    downstream_pause[0] = 0;
    for (int i = 0; i < INPUTS; i++)
      add_random(i, 20, 1, 10, 0);
    drain_and_close();
  endtask

  task automatic run_odd();
    for (int i = 0; i < INPUTS; i++) begin
      sender_stick[i] = random_range(0, 90);
      for (int k = 0; k < 60; k++) begin
        int length;
        case (random_below(4))
          0, 1: length = 1;
          2: length = 2 * random_range(1, 4) + 1;
          default: length = random_range(2, 9);
        endcase
        add_packet(i, random_below(8), random_below(2), length);
      end
    end
    wait_cycles(400);
    downstream_pause[1] = 8'h30;
    wait_cycles(200);
    downstream_pause[1] = 0;
    wait_delivered();
    settled_checks(0);

    // One-flit cells of four priorities, each at its limit, back up in the slots, so a credit
    // returns only with a grant and the grants follow the arbiter's round robin.
    register_write(REG_SHARED_LIMIT, 32'h4444_1111);
    for (int i = 0; i < INPUTS; i++) begin
      longint first [4];
      longint counted;
      sender_stick[i] = 0;
      for (int k = 0; k < 100; k++)
        for (int p = 0; p < 4; p++)
          add_packet(i, p, p % 2, 1);
      wait_cycles(100);
      for (int p = 0; p < 4; p++)
        first[p] = model.cells_out[i][p];
      wait_cycles(200);
      for (int p = 0; p < 4; p++) begin
        counted = model.cells_out[i][p] - first[p];
        if (counted < 15)
          model.fail($sformatf("in%0d: priority %0d granted %0d cells in 200 cycles, expected about 25", i, p, counted));
      end
      wait_delivered();
    end
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);

    // one-flit packets alone for their latency
    zero_load = 1;
    for (int i = 0; i < INPUTS; i++) begin
      sender_stick[i] = 100;
      for (int k = 0; k < 2; k++) begin
        wait_held(i, 5, 1);
        wait_cycles(random_below(3));
        add_packet(i, 5, k, 2 * random_below(2) + 1);
        wait_delivered();
        wait_cycles(6);
      end
    end
    zero_load = 0;
    drain_and_close();
  endtask

  task automatic run_regs();
    logic [31:0] value;
    int addresses [10] = '{8'h05, 8'h06, 8'h07, 8'h10, 8'h11, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};

    // reset values and read-back
    register_expect(REG_ID, ID_VALUE);
    register_expect(REG_STATUS, 0);
    register_expect(REG_THRESHOLD, THRESHOLD_RESET);
    register_expect(REG_WEIGHT, 0);
    register_expect(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
    for (int k = 0; k < INPUTS * OUTPUTS; k++)
      register_expect(REG_FREE + k, 64);
    foreach (addresses[k])
      register_expect(addresses[k], 0);
    register_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    register_write(REG_WEIGHT, 32'hFFFF_FFFF);
    register_write(REG_SHARED_LIMIT, 32'hFFFF_FFFF);
    check_register_file();
    register_write(REG_THRESHOLD, 32'h0);
    register_write(REG_WEIGHT, 32'h0);
    register_write(REG_SHARED_LIMIT, 32'h0);
    check_register_file();
    for (int k = 0; k < 4; k++) begin
      register_write(REG_THRESHOLD, random64());
      register_write(REG_WEIGHT, random64());
      register_write(REG_SHARED_LIMIT, random64());
      check_register_file();
    end
    register_write(REG_ID, 32'h0);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_FREE + 3, 32'h0);
    foreach (addresses[k]) begin
      register_write(addresses[k], 32'hFFFF_FFFF);
      register_expect(addresses[k], 0);
    end
    check_register_file();
    register_expect(REG_STATUS, 0);
    register_expect(REG_FREE + 3, 64);
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    settled_checks(0, 1);

    // thresholds 6 and 7 in traffic
    register_write(REG_THRESHOLD, 32'h6767_6767);
    for (int i = 0; i < INPUTS; i++)
      add_random(i, 40, 1, 10, 0);
    wait_delivered();
    settled_checks(0, 1);
    downstream_pause[0] = 8'h03;
    for (int i = 0; i < INPUTS; i++) begin
      add_cells(i, 0, 0, 3);
      add_cells(i, 1, 0, 2);
    end
    wait_sent();
    settled_checks(1, 1);
    downstream_pause[0] = 0;
    wait_delivered();
    register_write(REG_THRESHOLD, THRESHOLD_RESET);

    // shared limits rewritten in traffic
    for (int i = 0; i < INPUTS; i++) begin
      add_random(i, 120, 1, 10, 0);
      sender_rate[i] = 60;
    end
    downstream_pause[1] = 8'h09;
    wait_cycles(200);
    register_write(REG_SHARED_LIMIT, 32'h4444_4440);
    wait_cycles(300);
    register_write(REG_SHARED_LIMIT, 32'h4444_4444);
    wait_cycles(200);
    register_write(REG_SHARED_LIMIT, 32'h1111_7111);
    wait_cycles(300);
    downstream_pause[1] = 0;
    wait_delivered();
    settled_checks(0, 1);
    register_write(REG_SHARED_LIMIT, 32'h0000_0000);
    wait_cycles(20);
    settled_checks(0, 0);
    register_write(REG_SHARED_LIMIT, 32'h0302_0104);
    for (int i = 0; i < INPUTS; i++)
      add_random(i, 30, 1, 10, 0);
    wait_delivered();
    settled_checks(0, 0);
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
    for (int i = 0; i < INPUTS; i++)
      sender_rate[i] = 100;

    // a priority held to its private slot keeps it while another goes idle with more
    register_write(REG_SHARED_LIMIT, 32'h1111_1110);
    for (int i = 0; i < INPUTS; i++)
      add_packet(i, 0, i % 2, 2);
    wait_delivered();
    register_write(REG_SHARED_LIMIT, 32'h1111_4110);
    for (int i = 0; i < INPUTS; i++)
      add_random(i, 12, 2, 12, 0, 8'h08);
    wait_delivered();
    settled_checks(0, 0);
    for (int i = 0; i < INPUTS; i++)
      if (model.held[i][3] > 2)
        model.fail($sformatf("in%0d: priority 3 went idle holding %0d credits", i, model.held[i][3]));
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
    for (int i = 0; i < INPUTS; i++) begin
      wait_held(i, 0, 1);
      add_packet(i, 0, 1 - i % 2, 3);
    end
    wait_delivered();
    settled_checks(0, 0);

    // shared credits freed one at a time go to the highest priority in use
    register_write(REG_THRESHOLD, 32'h1171_7171);
    downstream_pause[0] = 8'h2A;
    bounce_output(0);
    for (int i = 0; i < INPUTS; i++)
      bounce_input(i, 4);
    for (int i = 0; i < INPUTS; i++)
      for (int k = 0; k < 6; k++)
        add_packet(i, 1, 0, 2);
    wait_sent();
    settled_checks(0, 0);
    for (int i = 0; i < INPUTS; i++)
      for (int k = 0; k < 6; k++) begin
        add_packet(i, 3, 0, 2);
        add_packet(i, 5, 0, 2);
      end
    wait_quiet();
    settled_checks(0, 0);
    for (int i = 0; i < INPUTS; i++)
      if (pending[i][3].size() != 4 || pending[i][5].size() != 4)
        model.fail($sformatf("in%0d: %0d and %0d cells of priorities 3 and 5 sent with the shared credits in use, expected 2 each",
                             i, 6 - pending[i][3].size(), 6 - pending[i][5].size()));
    downstream_pause[0][1] = 0;
    wait_class_delivered(0, 1);
    wait_quiet();
    settled_checks(0, 0);
    for (int i = 0; i < INPUTS; i++)
      if (pending[i][3].size() != 4 || pending[i][5].size() != 0)
        model.fail($sformatf("in%0d: priorities 3 and 5 have %0d and %0d packets left after the shared credits were freed, expected 4 and 0",
                             i, pending[i][3].size(), pending[i][5].size()));
    downstream_pause[0] = 0;
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    wait_delivered();
    settled_checks(0, 1);

    // weights: drain queued classes in order
    for (int round = 0; round < 3; round++) begin
      register_write(REG_WEIGHT, round == 0 ? 32'h0 : round == 1 ? 32'h0031_2032 : random64());
      downstream_pause[0] = 8'hFF;
      bounce_output(0);
      for (int i = 0; i < INPUTS; i++)
        for (int k = 0; k < 6; k++)
          add_packet(i, random_below(8), 0, random_range(1, 4));
      wait_sent();
      drain_in_order(0, round == 2 ? 8'h80 : 8'h00);
      downstream_pause[0] = 0;
      wait_delivered();
    end

    // every downstream count saturates at 255
    for (int o = 0; o < OUTPUTS; o++)
      downstream_pause[o] = 8'hFF;
    bounce_output(0);
    bounce_output(1);
    wait_quiet();
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_burst_mask[o] = 8'hFF;
      downstream_burst[o] = 262;
    end
    wait_quiet();
    model.settle();
    register_expect(REG_STATUS, 32'h300);
    for (int i = 0; i < INPUTS; i++)
      for (int k = 0; k < 64; k++)
        for (int c = 0; c < CLASSES; c++) begin
          add_packet(i, c, 0, 1);
          add_packet(i, c, 1, 1);
        end
    wait_sent();
    wait_quiet();
    for (int o = 0; o < OUTPUTS; o++)
      for (int c = 0; c < CLASSES; c++)
        if (model.expected_class(o, c) != 1)
          model.fail($sformatf("out%0d class %0d left %0d cells after 255 credits, expected 1", o, c, model.expected_class(o, c)));
    settled_checks(0, 1);
    register_write(REG_STATUS, 32'h300);
    register_expect(REG_STATUS, 0);
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_burst_mask[o] = 8'hFF;
      downstream_burst[o] = 1;
    end
    for (int o = 0; o < OUTPUTS; o++)
      for (int c = 0; c < CLASSES; c++)
        wait_class_delivered(o, c);
    for (int o = 0; o < OUTPUTS; o++)
      downstream_pause[o] = 0;
    drain_and_close();
  endtask

  // priority p of input i breaks the credit rule in each way; everything else carries on
  task automatic violation_cases(int i, int p);
    logic [31:0] field = 32'h7 << (4 * p);
    bit [7:0] others = ~(8'h01 << p);
    int dest = random_below(2);
    longint violations = model.violations[i];
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET & ~field);
    bounce_input(i);

    // a second cell without a credit: cut, terminator after the first cell
    wait_held(i, p, 1);
    add_packet(i, p, dest, 4, 1);
    wait_delivered();
    settled_checks(0, 1);

    // a first cell without a credit: the packet is dropped whole
    wait_held(i, p, 1);
    add_packet(i, p, 1 - dest, 2);
    add_packet(i, p, 1 - dest, 2, 1);
    wait_delivered();
    settled_checks(0, 1);

    // a packet without a credit at every offset from the credit coming back
    for (int offset = 0; offset < 12; offset++) begin
      longint start;
      wait_held(i, p, 1);
      wait_quiet();
      start = cycle + 4;
      add_packet(i, p, dest, 2, 0, 0, 0, start);
      add_packet(i, p, dest, 2, 1, 0, 0, start + 2 + offset);
      wait_delivered();
    end
    settled_checks(0, 1);

    // the same with a pause inside the dropped packet, while the credit comes back
    wait_held(i, p, 1);
    add_packet(i, p, dest, 2);
    add_packet(i, p, dest, 6, 1, 0, 40, 0, 2);
    wait_delivered();
    settled_checks(0, 1);

    // a slow packet without a credit behind a cell held in the slots
    register_write(REG_THRESHOLD, (THRESHOLD_RESET & ~field) | field);
    downstream_pause[dest][p] = 1;
    bounce_output(dest);
    wait_held(i, p, 1);
    add_packet(i, p, dest, 2);
    add_packet(i, p, dest, 2);
    wait_sent();
    wait_quiet();
    add_packet(i, p, dest, 7, 1, 0, 3);
    wait_sent();
    wait_quiet();
    settled_checks(0, 1);
    downstream_pause[dest][p] = 0;
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    wait_delivered();
    settled_checks(0, 1);

    // A restart before eop with no credit. The terminator leaves and the credit comes back with no
    // sender reset. A credit spent by the dropped restart leaves the count unsure, and a sender reset
    // then realigns it.
    wait_held(i, p, 1);
    add_packet(i, p, dest, 6, 0, 2);
    add_packet(i, p, dest, 2, 1);
    add_random(i, 10, 1, 10, 0, others);
    wait_delivered();
    wait_held(i, p, 1);
    settled_checks(0, 1);
    if (model.credit_unsure[i][p])
      bounce_input(i);

    // a restart on the second flit of a cell: the part cell goes, no terminator
    wait_held(i, p, 1);
    add_packet(i, p, 1 - dest, 4, 0, 1);
    add_packet(i, p, 1 - dest, 2, 1);
    wait_delivered();
    settled_checks(0, 1);

    // a restart while holding a credit, then the sender resets to realign its credits
    register_write(REG_SHARED_LIMIT, 32'h4 << (4 * p));
    bounce_input(i);
    wait_held(i, p, 1);
    add_packet(i, p, 1 - dest, 6, 0, 3);
    add_packet(i, p, 1 - dest, 2);
    wait_delivered();
    wait_quiet();
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
    bounce_input(i);
    if (model.violations[i] - violations < 7)
      model.fail($sformatf("bench: in%0d made %0d violations on priority %0d, 7 planned", i, model.violations[i] - violations, p));
  endtask

  // every slot of a port holds a cell once all priorities back up
  task automatic slot_census(int i, int o);
    int sent = 0;
    register_write(REG_THRESHOLD, 32'h7777_7777);
    downstream_pause[o] = 8'hFF;
    bounce_output(o);
    bounce_input(i, 4);
    for (int p = 0; p < PRIORITIES; p++)
      for (int k = 0; k < 6; k++)
        add_packet(i, p, o, 2);
    wait_quiet();
    for (int p = 0; p < PRIORITIES; p++)
      sent += 6 - pending[i][p].size();
    if (sent != PRIORITIES + PRIORITIES + SHARED_SLOTS)
      model.fail($sformatf("in%0d: %0d cells sent with every class of out%0d paused, expected 20", i, sent, o));
    settled_checks(0, 0);
    downstream_pause[o] = 0;
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    wait_delivered();
  endtask

  task automatic run_violation();
    for (int i = 0; i < INPUTS; i++) begin
      sender_stick[i] = 100;
      add_random(i, 20, 1, 10, 0);
    end
    wait_sent();
    for (int i = 0; i < INPUTS; i++) begin
      int priorities [$] = i == 1 ? '{2, 5, 0, 1, 3, 4, 6, 7} : '{2, 5};
      foreach (priorities[k])
        violation_cases(i, priorities[k]);
      for (int j = 0; j < INPUTS; j++)
        if (j != i)
          add_random(j, 10, 1, 10, 0);
      wait_delivered();
      settled_checks(0, 1);
      slot_census(i, i % 2);
      register_write(REG_STATUS, 32'h0000_00FF);
      register_expect(REG_STATUS, 0);
    end
    drain_and_close();
  endtask


  function automatic string credits_held(int i);
    string text = "";
    for (int p = 0; p < PRIORITIES; p++)
      text = {text, $sformatf(" %0d", model.held[i][p])};
    return text;
  endfunction

  // one priority on every input, both outputs alike, with every idle cycle put down to its cause
  function automatic void clear_idle_causes();
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < WAIT_KINDS; k++)
        idle_by_kind[o][k] = 0;
      for (int c = 0; c < CLASSES; c++)
        for (int i = 0; i < INPUTS; i++)
          idle_by_cell[o][c][i] = 0;
      for (int i = 0; i < INPUTS; i++)
        window_src_flits[o][i] = 0;
    end
  endfunction

  // every idle cycle of the window by its cause, which must account for the whole window
  function automatic void report_idle_causes(string name, int length);
    longint idle;
    string text;
    for (int o = 0; o < OUTPUTS; o++) begin
      idle = 0;
      for (int k = 0; k < WAIT_KINDS; k++)
        idle += idle_by_kind[o][k];
      $display("%s: out%0d idle %0d cycles: no cell buffered %0d, cells still arriving %0d, no downstream credit %0d, class held by a packet with no cell ready %0d, cells behind an older cell of their input and priority for the other output %0d, cells buffered but not sent %0d",
               name, o, idle, idle_by_kind[o][WAIT_NO_CELL], idle_by_kind[o][WAIT_ARRIVING], idle_by_kind[o][WAIT_NO_CREDIT],
               idle_by_kind[o][WAIT_HELD], idle_by_kind[o][WAIT_BEHIND], idle_by_kind[o][WAIT_NOT_SENT]);
      if (idle + window_flits[o] != length)
        model.fail($sformatf("bench: out%0d counted %0d idle and %0d busy cycles in a window of %0d", o, idle, window_flits[o], length));
      text = "";
      for (int c = 0; c < CLASSES; c++)
        for (int i = 0; i < INPUTS; i++)
          if (idle_by_cell[o][c][i] > 0)
            text = {text, $sformatf(" class %0d in%0d %0d,", c, i, idle_by_cell[o][c][i])};
      if (text != "")
        $display("%s: out%0d idle cycles with a cell ready and a downstream credit, by class and input:%s", name, o, text);
    end
  endfunction

  task automatic one_priority_window(string name, int p, int warmup, int length, ref real lower);
    longint sent [INPUTS];
    longint delivered [INPUTS];
    longint starved [INPUTS];
    longint held_sum [INPUTS];
    longint held_low [INPUTS];
    int packets = 120;
    for (int i = 0; i < INPUTS; i++) begin
      $display("%s: in%0d credits held by priority 0 to 7:%s", name, i, credits_held(i));
      for (int k = 0; k < packets; k++) begin
        int packet_length = random_length(2, 16, 1);
        add_packet(i, p, 0, packet_length);
        add_packet(i, p, 1, packet_length);
      end
      sent[i] = in_flits_sent[i];
      delivered[i] = model.flits_from[i];
      starved[i] = 0;
      held_sum[i] = 0;
      held_low[i] = 100;
    end
    clear_idle_causes();
    diagnose = 1;
    fork
      measure_window(name, warmup, length, lower);
      begin
        @(posedge clk);
        wait (cycle >= window_start);
        while (cycle < window_end) begin
          for (int i = 0; i < INPUTS; i++) begin
            held_sum[i] += model.held[i][p];
            if (model.held[i][p] < held_low[i])
              held_low[i] = model.held[i][p];
            if (model.held[i][p] == 0 && sender_open[i][p] && sender_sent[i][p] % 2 == 0)
              starved[i]++;
          end
          @(posedge clk);
        end
      end
    join
    diagnose = 0;

    for (int i = 0; i < INPUTS; i++)
      $display("%s: in%0d delivered %0d flits to out0 and %0d to out1, held %.2f credits of priority %0d on average (least %0d), %0d cycles with a cell due and no credit",
               name, i, window_src_flits[0][i], window_src_flits[1][i], real'(held_sum[i]) / real'(length), p, held_low[i], starved[i]);
    report_idle_causes(name, length);

    // every flit sent in the window is delivered once and in order
    for (int i = 0; i < INPUTS; i++)
      pending[i][p].delete();
    wait_delivered();
    for (int i = 0; i < INPUTS; i++)
      if (model.flits_from[i] - delivered[i] != in_flits_sent[i] - sent[i])
        model.fail($sformatf("in%0d: %0d flits sent and %0d delivered in the %s run", i, in_flits_sent[i] - sent[i],
                             model.flits_from[i] - delivered[i], name));
  endtask

  // A class that no packet holds starts its next packet from an input whose crosspoint holds that
  // packet whole, ahead of an input whose packet is still arriving, and from the arriving one only
  // when no input is ready. In0's packet sends one cell and then a flit every 41 cycles.
  task automatic start_preference();
    string text = "";
    int expected [$] = '{1, 1, 1, 1, 0, 0, 0, 0, 0, 0};
    downstream_pause[0][3] = 1;
    bounce_output(0);
    add_packet(3, 3, 0, 2);
    wait_sent();
    wait_quiet();
    release_cells(0, 3, 1);
    if (model.expected_class(0, 3) != 0)
      model.fail("bench: the cell of in3 that sets the round robin did not leave");

    add_packet(0, 3, 0, 12, 0, 0, 40, 0, 2);
    add_packet(1, 3, 0, 4);
    add_packet(1, 3, 0, 4);
    wait_cycles(30);
    if (!sender_open[0][3] || sender_sent[0][3] != 2 || pending[1][3].size() != 0 || sender_open[1][3])
      model.fail("bench: the packets for the start preference were not sent as planned");
    wait_cycles(10);
    model.recorded_src[0].delete();
    model.recorded_class[0].delete();
    model.recorded_cycle[0].delete();
    model.record_cells[0] = 1;
    downstream_pause[0][3] = 0;
    wait_sent();
    wait_delivered();
    model.record_cells[0] = 0;
    foreach (model.recorded_src[0][k])
      text = {text, k > 0 ? "," : "", $sformatf(" in%0d at %0d", model.recorded_src[0][k], model.recorded_cycle[0][k])};
    $display("start preference: class 3 cells on out0:%s", text);
    if (model.recorded_src[0] != expected)
      model.fail($sformatf("out0: class 3 cells came from%s, expected the two whole packets of in1 before the arriving packet of in0", text));
    settled_checks(0, 0);
  endtask

  // A packet longer than its class's share of X(0,0) never lies whole there, so in0 is ready once
  // X(0,0) stops admitting class 3 and starts after in1's first packet, though in1 has more whole.
  // In1 sends one-cell packets, so its newest cell is always a last cell.
  task automatic start_when_refused();
    string text = "";
    bit as_planned;
    int expected [2] = '{1, 0};
    register_write(REG_THRESHOLD, (THRESHOLD_RESET & ~32'h7000) | 32'h2000);
    downstream_pause[0][3] = 1;
    bounce_output(0);
    add_packet(0, 3, 0, 2);
    wait_sent();
    wait_quiet();
    release_cells(0, 3, 1);
    add_packet(0, 3, 0, 40);
    for (int k = 0; k < 8; k++)
      add_packet(1, 3, 0, 2);
    wait_quiet();
    if (!sender_open[0][3] || sender_sent[0][3] < 26)
      model.fail($sformatf("bench: in0 sent %0d flits of its long packet, planned more than its share", sender_sent[0][3]));
    model.recorded_src[0].delete();
    model.recorded_cycle[0].delete();
    model.record_cells[0] = 1;
    downstream_pause[0][3] = 0;
    wait_sent();
    wait_delivered();
    model.record_cells[0] = 0;
    as_planned = model.recorded_src[0].size() >= 2;
    for (int k = 0; k < 2 && k < model.recorded_src[0].size(); k++) begin
      text = {text, k > 0 ? "," : "", $sformatf(" in%0d at %0d", model.recorded_src[0][k], model.recorded_cycle[0][k])};
      if (model.recorded_src[0][k] != expected[k])
        as_planned = 0;
    end
    $display("start when refused: first class 3 cells on out0:%s", text);
    if (!as_planned)
      model.fail($sformatf("out0: first class 3 cells came from%s, expected in1 and then in0, whose crosspoint refuses class 3", text));
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    settled_checks(0, 0);
  endtask

  // exactly count credits of each class in classes, on both outputs at once
  task automatic release_classes(bit [CLASSES-1:0] classes, int count);
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_burst_mask[o] = classes;
      downstream_burst[o] = count;
    end
    wait (downstream_burst[0] == 0 && downstream_burst[1] == 0);
  endtask

  // Every crosspoint and class takes both sides of the start order, four classes of both outputs at
  // a time. In step x, input x holds the first cell of a packet that pauses and input x+1 holds eight
  // one-cell packets (x+2 and x+3 on out1), with x due first in the round robin. The whole packets
  // must start first, which the start order check judges. Eight last cells pass the saturation of
  // the crosspoint's 3-bit count.
  task automatic start_order_sweep();
    for (int group = 0; group < 2; group++) begin
      bit [CLASSES-1:0] classes = group == 0 ? 8'h0F : 8'hF0;
      longint judged [OUTPUTS][CLASSES];

      // the round robin of each class starts behind in3 on out0 and behind in1 on out1
      for (int o = 0; o < OUTPUTS; o++) begin
        downstream_pause[o] = classes;
        bounce_output(o);
      end
      for (int i = 0; i < INPUTS; i++)
        bounce_input(i, 4);
      for (int c = 0; c < CLASSES; c++)
        if (classes[c]) begin
          add_packet(3, c, 0, 1);
          add_packet(1, c, 1, 1);
        end
      wait_sent();
      wait_cycles(24);
      release_classes(classes, 1);
      wait_delivered();

      for (int x = 0; x < INPUTS; x++) begin
        // one class at a time, so that each grant has one candidate and the model knows its cycle
        for (int c = 0; c < CLASSES; c++)
          if (classes[c]) begin
            for (int o = 0; o < OUTPUTS; o++)
              repeat (8)
                add_packet((x + 1 + 2 * o) % INPUTS, c, o, 1);
            wait_sent();
            wait_cycles(24);
          end
        for (int o = 0; o < OUTPUTS; o++)
          for (int c = 0; c < CLASSES; c++)
            if (classes[c])
              add_packet((x + 2 * o) % INPUTS, c, o, 3, 0, 0, 200, 0, 2);
        wait_cycles(40);
        for (int o = 0; o < OUTPUTS; o++)
          for (int c = 0; c < CLASSES; c++)
            if (classes[c]) begin
              int arriving = (x + 2 * o) % INPUTS;
              if (!sender_open[arriving][c] || sender_sent[arriving][c] != 2 || model.down_count[o][c] != 0
                  || model.served_last[o][c] != (arriving + INPUTS - 1) % INPUTS)
                model.fail($sformatf("bench: class %0d of out%0d in step %0d of the start order sweep not set up as planned", c, o, x));
              judged[o][c] = model.starts_judged_by[o][c];
            end
        release_classes(classes, 1);
        wait_cycles(30);
        for (int o = 0; o < OUTPUTS; o++)
          for (int c = 0; c < CLASSES; c++)
            if (classes[c] && model.starts_judged_by[o][c] != judged[o][c] + 1)
              model.fail($sformatf("bench: the start of class %0d on out%0d in step %0d of the start order sweep was not judged", c, o, x));

        // the rest of the whole packets, then the paused packet, which the next step finds served last
        release_classes(classes, 7);
        wait_cycles(80);
        release_classes(classes, 2);
        wait_delivered();
      end
    end
    for (int o = 0; o < OUTPUTS; o++)
      downstream_pause[o] = 0;
  endtask

  // an idle priority keeps at most one shared credit
  function automatic void check_idle_credits();
    int shared_idle;
    for (int i = 0; i < INPUTS; i++) begin
      shared_idle = 0;
      for (int p = 0; p < PRIORITIES; p++) begin
        if (model.held[i][p] > 2)
          model.fail($sformatf("in%0d: idle priority %0d holds %0d credits before the one-priority window", i, p, model.held[i][p]));
        if (model.held[i][p] > 1)
          shared_idle += model.held[i][p] - 1;
      end
      if (shared_idle > SHARED_SLOTS)
        model.fail($sformatf("in%0d: idle priorities hold %0d shared credits before the one-priority window", i, shared_idle));
    end
  endfunction

  // Mixed traffic leaves shared credits with idle priorities, and one packet each of priorities 7 to 4
  // after a sender reset leaves all four there, so priority 3 alone is held to few credits until the
  // senders give them back.
  task automatic run_one_priority();
    real mixed = 2.0;
    real lower = 2.0;
    real restored = 2.0;
    register_write(REG_WEIGHT, 32'h0012_0310);
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_target[o] = 10;
      downstream_rate[o] = 90;
    end
    for (int i = 0; i < INPUTS; i++) begin
      sender_stick[i] = 60;
      add_random(i, 60, 2, 16, 1, 8'hF7);
    end
    wait_delivered();
    wait_quiet();
    check_idle_credits();
    one_priority_window("one priority after mixed traffic", 3, 100, 1500, mixed);

    for (int i = 0; i < INPUTS; i++) begin
      bounce_input(i, 4);
      sender_stick[i] = 100;
      for (int p = 7; p >= 4; p--)
        add_packet(i, p, p % 2, 8);
    end
    wait_delivered();
    wait_quiet();
    check_idle_credits();
    one_priority_window("one priority after priorities 7 to 4", 3, 100, 1500, lower);

    // the senders give their credits back, and priority 3 then gets its shared credits
    for (int i = 0; i < INPUTS; i++)
      bounce_input(i, 4);
    wait_quiet();
    one_priority_window("one priority after the sender resets", 3, 100, 1500, restored);
    figures.push_back($sformatf("FIGURE one_priority_mixed_flits_per_cycle %.4f", mixed));
    figures.push_back($sformatf("FIGURE one_priority_flits_per_cycle %.4f", lower));
    figures.push_back($sformatf("FIGURE one_priority_restored_flits_per_cycle %.4f", restored));
  endtask

  task automatic run_interleave();
    // two inputs interleave two priorities flit by flit to one output
    for (int i = 0; i < 2; i++) begin
      sender_stick[i] = 0;
      for (int k = 0; k < 40; k++)
        add_packet(i, 2 + random_below(2), 0, random_range(3, 9));
    end
    for (int i = 2; i < INPUTS; i++)
      add_random(i, 20, 1, 8, 0, 8'hFF, 2'b10);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(60);
      downstream_pause[0] = k % 2 == 0 ? 8'h08 : 8'h04;
    end
    downstream_pause[0] = 0;
    wait_delivered();
    settled_checks(0, 1);

    // a slow packet holds its class while the others keep the output busy
    sender_stick[0] = 0;
    add_packet(0, 3, 0, 56, 0, 0, 5);
    for (int i = 1; i < INPUTS; i++) begin
      sender_stick[i] = 60;
      for (int k = 0; k < 4; k++)
        add_packet(i, 3, 0, random_length(2, 6, 1));
      for (int k = 0; k < 60; k++)
        add_packet(i, random_below(5) + (random_below(5) >= 3 ? 1 : 0), 0, random_length(2, 8, 1));
    end
    wait_cycles(150);
    busy_check[0] = 1;
    wait_cycles(180);
    busy_check[0] = 0;
    if (busy_checked[0] < 180)
      model.fail("bench: busy window too short");
    if (!sender_open[0][3])
      model.fail("bench: the slow packet ended before the busy window");
    wait_delivered();
    settled_checks(0, 1);
    start_preference();
    start_when_refused();
    run_one_priority();
    start_order_sweep();
    drain_and_close();
  endtask

  task automatic expect_no_credit(int i, string when);
    for (int p = 0; p < PRIORITIES; p++)
      if (model.held[i][p] != 0)
        model.fail($sformatf("in%0d: credit of priority %0d %s (%s)", i, p, when, model.credit_state(i)));
  endtask

  // exactly count downstream credits of class c, then the cells that they let through
  task automatic release_cells(int o, int c, int count);
    downstream_burst_mask[o] = 8'h01 << c;
    downstream_burst[o] = count;
    wait (downstream_burst[o] == 0);
    wait_quiet();
  endtask

  // The sender drops in_peer_ready for two cycles, which cuts its open packets 2 or 3 clock edges
  // later. The drop is timed for a STATUS read to go out at the cfg_clk edge 4 to 5 cycles after it,
  // and the terminated bit must read set there.
  task automatic sender_reset(int i, int cuts);
    int terminators = model.terminators[i];
    realtime cfg_edge;
    logic [31:0] expected;
    logic [31:0] unknown;
    // the read is taken at the next cfg_clk edge and requested at the one after it
    @(posedge cfg_clk);
    cfg_edge = $realtime;
    wait_cycles(2);
    fork
      status_expect();
      begin
        do
          @(posedge clk);
        while (cfg_edge + 2.0 * cfg_period_ns - $realtime <= 4.0 * clk_period_ns
               || cfg_edge + 2.0 * cfg_period_ns - $realtime >= 5.0 * clk_period_ns);
        in_peer_want[i] = 0;
        wait_cycles(2);
        in_peer_want[i] = 1;
      end
    join
    if (model.terminators[i] != terminators + cuts)
      model.fail($sformatf("bench: the sender reset of in%0d made %0d terminators, expected %0d", i, model.terminators[i] - terminators, cuts));
    expected = status_expected(32'(model.status), unknown);
    if (unknown[4 + i] || !expected[4 + i])
      model.fail($sformatf("bench: STATUS was not read after the cut on in%0d (read between cycles %0d and %0d)", i, access_from, access_to));
  endtask

  // With the class at threshold 7 the terminator enters X(i,o) only after the cut packet's cell was
  // read. It is then granted 4 cycles after that cell's pick and leaves 6 cycles after its grant, so 6
  // cycles behind the cell, and 8 with a grant cycle lost.
  function automatic void expect_terminator_behind(int o, int i, int c);
    int last = -1;
    bit found = 0;
    foreach (model.recorded_src[o][k])
      if (model.recorded_src[o][k] == i && model.recorded_class[o][k] == c) begin
        if (model.recorded_terminator[o][k]) begin
          found = 1;
          if (last < 0)
            model.fail($sformatf("out%0d: the terminator of in%0d priority %0d left ahead of its packet's cell", o, i, c));
          else if (model.recorded_cycle[o][k] - model.recorded_cycle[o][last] > 8)
            model.fail($sformatf("out%0d: the terminator of in%0d priority %0d left %0d cycles after the cut packet's cell, expected at most 8",
                                 o, i, c, model.recorded_cycle[o][k] - model.recorded_cycle[o][last]));
        end
        last = k;
      end
    if (!found)
      model.fail($sformatf("out%0d: no terminator of in%0d priority %0d was recorded", o, i, c));
  endfunction

  // Priority 3 holds its private slot and all four shared ones when the sender resets inside its
  // packet's second cell, with a cell of every class in X(0,0) at threshold 7. The part cell is
  // discarded and its credit comes back, the terminator is queued behind the first cell with no slot,
  // and every cell that leaves returns a credit of priority 3. The other priorities are held to their
  // private slots, so every shared credit freed goes to priority 3.
  task automatic terminator_slot();
    longint issued [PRIORITIES];
    int granted = 0;
    int outstanding = 0;
    register_write(REG_THRESHOLD, 32'h7777_7777);
    register_write(REG_SHARED_LIMIT, 32'h0000_4000);
    downstream_pause[0] = 8'hFF;
    bounce_output(0);
    for (int p = 0; p < PRIORITIES; p++)
      add_packet(0, p, 0, 2);
    wait_sent();
    wait_quiet();

    bounce_input(0, 4);
    for (int k = 0; k < 3; k++)
      add_packet(0, 3, 0, 2);
    add_packet(0, 3, 0, 6, 0, 3);
    wait_quiet();
    if (sender_open[0][3] || pending[0][3].size() != 0 || !model.partial_valid[0][3] || model.held[0][3] != 0)
      model.fail($sformatf("in0: priority 3 did not stop inside the second cell of its six-flit packet with every credit spent (%s)",
                           model.credit_state(0)));
    settled_checks(0, 0);

    // sender reset with the packet open, then one cell on every priority that gets a credit
    register_write(REG_STATUS, 32'h0000_00F0);
    for (int p = 0; p < PRIORITIES; p++)
      issued[p] = model.credits_issued[0][p];
    sender_reset(0, 1);
    wait_cycles(40);
    for (int p = 0; p < PRIORITIES; p++)
      if (model.held[0][p] > 0) begin
        add_packet(0, p, 0, 2);
        granted++;
      end
    if (granted != PRIORITIES)
      model.fail($sformatf("in0: %0d priorities got a credit after the sender reset, expected 8 (%s)", granted, model.credit_state(0)));
    wait_sent();
    wait_quiet();
    for (int p = 0; p < PRIORITIES; p++)
      if (model.credits_issued[0][p] - issued[p] != 1)
        model.fail($sformatf("in0: %0d credits of priority %0d after the sender reset, expected 1 with every slot then taken",
                             model.credits_issued[0][p] - issued[p], p));
    settled_checks(0, 1);
    for (int p = 0; p < PRIORITIES; p++)
      outstanding += model.held[0][p] + model.pooled_cells(0, p);
    if (outstanding != PRIORITIES + SHARED_SLOTS)
      model.fail($sformatf("in0: %0d cells in the slots with every slot taken, expected 12", outstanding));

    // one cell of class 3 leaves X(0,0), the oldest cell of priority 3 follows, and its credit comes back
    for (int k = 0; k < 2; k++)
      add_packet(0, 3, 0, 2);
    issued[3] = model.credits_issued[0][3];
    release_cells(0, 3, 1);
    if (model.credits_issued[0][3] - issued[3] != 1 || pending[0][3].size() != 1)
      model.fail($sformatf("in0: %0d credits of priority 3 and %0d of its packets sent after one of its cells left the slots, expected 1 and 1",
                           model.credits_issued[0][3] - issued[3], 2 - pending[0][3].size()));

    // the rest of class 3, with the terminator right behind the cut packet's cell
    model.start_recording(0);
    downstream_pause[0][3] = 0;
    wait_sent();
    wait_class_delivered(0, 3);
    model.record_cells[0] = 0;
    expect_terminator_behind(0, 0, 3);

    downstream_pause[0] = 0;
    wait_delivered();
    settled_checks(0, 1);
    for (int p = 0; p < PRIORITIES; p++)
      if (model.held[0][p] > 2)
        model.fail($sformatf("in0: idle priority %0d holds %0d credits", p, model.held[0][p]));
    register_write(REG_STATUS, 32'h0000_00F0);
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
  endtask

  // Priority 7 queues five cells, the most that a queue holds, and the sender resets in the fifth, the
  // first cell of its packet. The terminator takes the sixth place with no slot, while the port's last
  // free slot goes to priority 6 as its private credit.
  task automatic terminator_last_slot(int i, int o);
    longint issued;
    register_write(REG_THRESHOLD, 32'h7777_7777);
    downstream_pause[o] = 8'hFF;
    bounce_output(o);
    for (int p = 0; p < PRIORITIES; p++)
      add_packet(i, p, o, 2);
    wait_sent();
    wait_quiet();

    // priority 6 takes all four shared slots, priorities 0 to 5 six more, then priority 7 the twelfth
    bounce_input(i, 4);
    for (int k = 0; k < 5; k++)
      add_packet(i, 6, o, 2);
    wait_sent();
    wait_quiet();
    for (int p = 0; p < 6; p++)
      add_packet(i, p, o, 2);
    wait_sent();
    wait_quiet();
    add_packet(i, 7, o, 2);
    wait_sent();
    wait_quiet();

    // priority 6 drains, and its shared slots go to priority 7
    for (int k = 0; k < 3; k++)
      add_packet(i, 7, o, 2);
    add_packet(i, 7, o, 6);
    downstream_pause[o][6] = 0;
    wait_class_delivered(o, 6);
    wait_quiet();
    if (!sender_open[i][7] || sender_sent[i][7] != 2)
      model.fail($sformatf("in%0d: priority 7 sent %0d flits of its six-flit packet, expected 2 (%s)", i, sender_open[i][7] ? sender_sent[i][7] : -1, model.credit_state(i)));

    // sender reset, then priority 6 takes the free slot and refills it once its cell leaves
    downstream_pause[o][6] = 1;
    register_write(REG_STATUS, 32'h0000_00F0);
    issued = model.credits_issued[i][7];
    sender_reset(i, 1);
    wait_held(i, 6, 1);
    add_packet(i, 6, o, 2);
    add_packet(i, 6, o, 2);
    for (int k = 0; k < 2; k++)
      add_packet(i, 7, o, 2);
    wait_quiet();
    if (pending[i][6].size() != 0 || pending[i][7].size() != 2 || model.credits_issued[i][7] != issued)
      model.fail($sformatf("in%0d: %0d packets of priority 6 and %0d credits of priority 7 after the sender reset, expected 2 and 0 (%s)",
                           i, 2 - pending[i][6].size(), model.credits_issued[i][7] - issued, model.credit_state(i)));
    settled_checks(0, 1);

    // one cell of class 7 leaves, and a credit of priority 7 comes back with its terminator still queued
    release_cells(o, 7, 1);
    if (model.credits_issued[i][7] - issued != 1 || pending[i][7].size() != 1)
      model.fail($sformatf("in%0d: %0d credits of priority 7 and %0d of its packets sent after one of its cells left the slots, expected 1 and 1",
                           i, model.credits_issued[i][7] - issued, 2 - pending[i][7].size()));

    // the rest of class 7: the terminator right behind the cut packet's cell, and the new cells after it
    model.start_recording(o);
    downstream_pause[o][7] = 0;
    wait_sent();
    wait_class_delivered(o, 7);
    model.record_cells[o] = 0;
    expect_terminator_behind(o, i, 7);
    downstream_pause[o] = 0;
    wait_delivered();
    settled_checks(0, 1);

    // With its packet's cell gone and out o idle, the terminator is queued at the head in the cycle of
    // the cut and leaves as a one-flit cell queued then would, 7 or 8 cycles later.
    add_packet(i, 7, o, 6, 0, 2);
    wait_delivered();
    register_write(REG_STATUS, 32'h0000_00F0);
    model.start_recording(o);
    sender_reset(i, 1);
    wait_quiet();
    model.record_cells[o] = 0;
    if (model.recorded_src[o].size() != 1 || !model.recorded_terminator[o][0])
      model.fail($sformatf("out%0d: %0d cells after the sender reset of in%0d, expected its terminator alone", o, model.recorded_src[o].size(), i));
    else if (model.recorded_cycle[o][0] - model.terminated_at[i][7] - 1 < 7 || model.recorded_cycle[o][0] - model.terminated_at[i][7] - 1 > 8)
      model.fail($sformatf("out%0d: the terminator of in%0d priority 7 left %0d cycles after the cut with no contention, expected 7 or 8",
                           o, i, model.recorded_cycle[o][0] - model.terminated_at[i][7] - 1));
    settled_checks(0, 1);
    register_write(REG_STATUS, 32'h0000_00F0);
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
  endtask

  // The sender reset cuts two packets in one cycle with every slot taken. The first cell of priority 6
  // waits in the slots, so its terminator is queued behind it, while that of priority 1 has left for
  // X(i,o), so its terminator is queued alone and priority 1 gets its private credit back at once.
  // Later packets of both priorities, for the other output, queue behind their terminators while
  // these wait at the head for X(i,o), and single downstream credits then release one class of
  // output o at a time.
  task automatic terminator_pair(int i, int o);
    int shared_users [3] = '{2, 3, 7};
    longint issued;
    register_write(REG_THRESHOLD, 32'h7777_7777);
    register_write(REG_SHARED_LIMIT, 32'h1000_1101);
    downstream_pause[o] = 8'hFF;
    bounce_output(o);
    for (int p = 0; p < PRIORITIES; p++)
      if (p != 1)
        add_packet(i, p, o, 2);
    wait_sent();
    wait_quiet();

    // priority 0 first, then every shared slot in use, then the two open packets
    bounce_input(i, 4);
    add_packet(i, 0, o, 2);
    add_packet(i, 0, o, 1);
    wait_sent();
    wait_quiet();
    foreach (shared_users[k]) begin
      add_packet(i, shared_users[k], o, 2);
      add_packet(i, shared_users[k], o, 1);
    end
    wait_sent();
    wait_quiet();
    add_packet(i, 4, o, 2);
    add_packet(i, 5, o, 1);
    add_packet(i, 6, o, 6);
    add_packet(i, 1, o, 6, 0, 2);
    wait_quiet();
    if (!sender_open[i][6] || sender_sent[i][6] != 2 || sender_open[i][1] || !model.open[i][1] || model.held[i][1] != 1)
      model.fail($sformatf("in%0d: the slots did not fill as planned (%s)", i, model.credit_state(i)));

    // sender reset: both terminators are queued in the cycle of the cut, and priority 1 sends at once
    register_write(REG_STATUS, 32'h0000_00F0);
    issued = model.credits_issued[i][1];
    sender_reset(i, 2);
    if (model.terminated_at[i][6] != model.terminated_at[i][1])
      model.fail($sformatf("bench: the sender reset of in%0d cut priorities 6 and 1 in cycles %0d and %0d", i,
                           model.terminated_at[i][6], model.terminated_at[i][1]));
    add_packet(i, 4, o, 2);
    add_packet(i, 6, 1 - o, 2);
    add_packet(i, 1, 1 - o, 2);
    wait_quiet();
    if (model.credits_issued[i][1] - issued != 1 || pending[i][1].size() != 0)
      model.fail($sformatf("in%0d: %0d credits of priority 1 after the sender reset with its terminator queued alone, expected 1 (%s)",
                           i, model.credits_issued[i][1] - issued, model.credit_state(i)));
    expect_no_credit(i, "with every slot taken");

    // one class at a time, by single downstream credits
    release_cells(o, 0, 1);
    for (int p = 0; p < PRIORITIES; p++)
      if (model.held[i][p] != (p == 0 ? 1 : 0))
        model.fail($sformatf("in%0d: %0d credits of priority %0d after priority 0 freed a shared slot, expected %0d (%s)",
                             i, model.held[i][p], p, p == 0 ? 1 : 0, model.credit_state(i)));
    release_cells(o, 4, 1);
    if (pending[i][4].size() != 0)
      model.fail($sformatf("in%0d: no credit of priority 4 after its cell left", i));
    release_cells(o, 6, 2);
    if (pending[i][6].size() != 0 || model.expected[i][6][1 - o].size() != 0)
      model.fail($sformatf("in%0d: priority 6 got no credit or its packet for out%0d was not delivered after its cut cell left, with its terminator still queued",
                           i, 1 - o));
    if (model.expected[i][6][o].size() != 1)
      model.fail($sformatf("in%0d: %0d flits of priority 6 left for out%0d, expected its terminator", i, model.expected[i][6][o].size(), o));
    release_cells(o, 6, 1);
    if (model.expected[i][6][o].size() != 0)
      model.fail($sformatf("in%0d: the terminator of priority 6 did not leave on one downstream credit", i));
    if (model.expected[i][1][1 - o].size() != 2)
      model.fail($sformatf("in%0d: %0d flits of the later priority 1 packet for out%0d wait in the slice, expected 2 behind the terminator for out%0d",
                           i, model.expected[i][1][1 - o].size(), 1 - o, o));
    release_cells(o, 1, 2);
    if (model.expected[i][1][o].size() != 0 || model.expected[i][1][1 - o].size() != 0)
      model.fail($sformatf("in%0d: the cell and the terminator of priority 1 did not leave on two downstream credits, with its later packet behind them", i));

    downstream_pause[o] = 0;
    wait_delivered();
    settled_checks(0, 1);
    register_write(REG_STATUS, 32'h0000_00F0);
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    register_write(REG_SHARED_LIMIT, SHARED_LIMIT_RESET);
    bounce_input(i);
  endtask

  task automatic run_peer();
    // sender resets in mid-packet, with cells held in its slots by a paused class
    register_write(REG_THRESHOLD, 32'h1117_1111);
    downstream_pause[1] = 8'h10;
    sender_stick[2] = 20;
    for (int k = 0; k < 30; k++)
      add_packet(2, k % 3 == 0 ? 1 : k % 3 == 1 ? 4 : 6, random_below(2), random_range(3, 12));
    for (int i = 0; i < INPUTS; i++)
      if (i != 2)
        add_random(i, 30, 1, 10, 0, 8'hEF);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(random_range(30, 120));
      garbage_in[2] = 1;
      in_peer_want[2] = 0;
      wait_cycles(random_range(12, 30));
      in_peer_want[2] = 1;
      wait_cycles(3);
      garbage_in[2] = 0;
    end
    settled_checks(0, 1);
    if (model.terminators[2] == 0)
      model.fail("bench: no terminator cell was made");
    register_write(REG_STATUS, 32'h0000_00F0);
    downstream_pause[1] = 0;
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    wait_delivered();
    settled_checks(0, 1);

    // the downstream column resets while cells flow
    for (int i = 0; i < INPUTS; i++)
      add_random(i, 40, 1, 10, 0);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(random_range(60, 150));
      garbage_out[1] = 1;
      out_peer_want[1] = 0;
      if (round == 2)
        out_peer_want[0] = 0;
      wait_cycles(random_range(15, 40));
      out_peer_want[1] = 1;
      out_peer_want[0] = 1;
      wait_cycles(3);
      garbage_out[1] = 0;
    end
    wait_delivered();

    // a sender reset after the first flit of a packet: the part cell goes, no terminator
    for (int i = 0; i < INPUTS; i++) begin
      wait_held(i, 4, 1);
      add_packet(i, 4, i % 2, 4, 0, 1);
      wait_sent();
      bounce_input(i);
    end
    wait_delivered();
    settled_checks(0, 1);
    terminator_slot();
    for (int i = 0; i < INPUTS; i++)
      terminator_last_slot(i, 1 - i % 2);
    for (int i = 0; i < INPUTS; i++)
      terminator_pair(i, i % 2);
    drain_and_close();
  endtask

  // X(0,0) down to one free cell, then a grant of the only empty class near a release
  task automatic last_free_cell(int offset);
    logic [31:0] value;
    longint start;
    longint sent = model.cells_sent_out[0][0];
    downstream_pause[0] = 8'h7F;
    bounce_output(0);
    for (int c = 0; c < 7; c++) begin
      model.settle();
      add_cells(0, c, 0, model.capacity(0, 0, c));
      wait_sent();
      wait_quiet();
    end
    model.settle();
    register_read(REG_FREE, value);
    if (value !== 32'd1 || model.free_cells(0, 0) != 1)
      model.fail($sformatf("FREE of X(0,0) reads %0d after the fill, model %0d, expected 1", value, model.free_cells(0, 0)));

    start = cycle + 16;
    add_packet(0, 7, 0, 1, 0, 0, 0, start);
    credit_pulse_seen[0] = 0;
    credit_pulse_mask[0] = 8'h01;
    credit_pulse_at[0] = start + offset;
    wait_class_delivered(0, 7);
    wait_quiet();
    credit_pulse_at[0] = -1;
    if (model.last_flit[0][7] != start || !credit_pulse_seen[0])
      model.fail($sformatf("bench: priority 7 flit at cycle %0d and class 0 credit %0s, planned %0d and %0d",
                           model.last_flit[0][7], credit_pulse_seen[0] ? "sent" : "missed", start, start + offset));
    if (model.cells_sent_out[0][0] != sent + 1)
      model.fail($sformatf("out0: %0d cells of class 0 left for one credit", model.cells_sent_out[0][0] - sent));
    settled_checks(1, 0);
    downstream_pause[0] = 0;
    wait_delivered();
    wait_quiet();
  endtask

  // seven classes of every crosspoint of output o paused one after another at threshold 0
  task automatic fill_at_threshold0(int o);
    downstream_pause[o] = 8'h7F;
    bounce_output(o);
    for (int c = 0; c < 7; c++) begin
      settled_checks(0, 0);
      for (int i = 0; i < INPUTS; i++) begin
        fill_class(i, o, c, 1);
        add_random(i, 3, 1, 6, 0, 8'h80, o == 0 ? 2'b10 : 2'b01);
      end
      wait_sent();
      settled_checks(c == 6, 0);
    end
    for (int i = 0; i < INPUTS; i++)
      for (int k = 0; k < 12; k++)
        add_packet(i, 7, o, random_range(1, 6));
    wait_sent();
    wait_class_delivered(o, 7);
    settled_checks(1, 1);
    downstream_pause[o] = 0;
    wait_delivered();
  endtask

  task automatic run_threshold0();
    register_write(REG_THRESHOLD, 32'h0);
    fill_at_threshold0(0);
    fill_at_threshold0(1);
    for (int offset = -4; offset <= 4; offset++)
      last_free_cell(offset);
    register_write(REG_THRESHOLD, THRESHOLD_RESET);
    drain_and_close();
  endtask

  task automatic run_random();
    for (int phase = 0; phase < 14; phase++) begin
      for (int i = 0; i < INPUTS; i++) begin
        sender_rate[i] = random_range(30, 100);
        sender_stick[i] = random_range(0, 100);
        add_random(i, random_range(5, 25), 1, 12, 0);
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        downstream_pause[o] = chance(50) ? 8'(random64() & random64()) : 0;
        downstream_target[o] = random_range(1, 12);
        downstream_rate[o] = random_range(40, 100);
      end
      case (random_below(5))
        0: register_write(REG_THRESHOLD, random_fields(0, 7));
        1: register_write(REG_WEIGHT, random64());
        2: register_write(REG_SHARED_LIMIT, random_fields(0, 7));
        3: begin
          int i = random_below(INPUTS);
          wait_cycles(random_range(10, 100));
          in_peer_want[i] = 0;
          wait_cycles(random_range(5, 20));
          in_peer_want[i] = 1;
        end
        default: begin
          int o = random_below(OUTPUTS);
          wait_cycles(random_range(10, 100));
          out_peer_want[o] = 0;
          wait_cycles(random_range(10, 20));
          out_peer_want[o] = 1;
        end
      endcase
      wait_cycles(random_range(150, 350));
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      downstream_target[o] = 8;
      downstream_rate[o] = 100;
    end
    drain_and_close();
  endtask

  task automatic run_test();
    settled_checks(1, 1);
    check_register_file();
    case (test_name)
      "workload": begin max_cycles = 30000; run_workload(); end
      "zero_load": begin max_cycles = 30000; run_zero_load(); end
      "reset_alone": begin max_cycles = 40000; run_reset_alone(); end
      "reset_both": begin max_cycles = 60000; run_reset_both(); end
      "pause": begin max_cycles = 40000; run_pause(); end
      "odd": begin max_cycles = 30000; run_odd(); end
      "regs": begin max_cycles = 60000; run_regs(); end
      "violation": begin max_cycles = 80000; run_violation(); end
      "interleave": begin max_cycles = 30000; run_interleave(); end
      "peer": begin max_cycles = 30000; run_peer(); end
      "threshold0": begin max_cycles = 80000; run_threshold0(); end
      "random": begin max_cycles = 40000; run_random(); end
      default: model.fail($sformatf("no run named %s", test_name));
    endcase
  endtask


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    random_state = random_state ^ (word_t'(seed) * 64'hD6E8_FEB8_6659_FD93);
    repeat (4)
      void'(random64());
    cfg_period_ns = 8.0 + real'(random_range(-15, 15)) / 1000.0;
    cfg_phase_ns = 0.5 + real'(random_below(7000)) / 1000.0;
    $display("test %s seed %0d clk %.3f ns cfg_clk %.3f ns phase %.3f ns", test_name, seed, clk_period_ns, cfg_period_ns, cfg_phase_ns);

    rst_n = 0;
    cfg_rst_n = 0;
    #(cfg_phase_ns + 2.0 * reset_min_ns());
    rst_n = 1;
    #(cfg_period_ns * 0.37);
    cfg_rst_n = 1;
    wait_ports_up();

    run_test();
    finish_run();
  end

endmodule
