`timescale 1ns/1ps

module xpb_terminator_tb #(
    parameter int CLASSES = 8
);

  localparam int INPUTS = 4;
  localparam int OUTPUTS = 2;
  localparam int PRIORITIES = 8;
  localparam int MAX_CYCLES = 9000;
  localparam int DRAIN_CYCLES = 3000;
  localparam int CREDIT_TARGET = 16;

  // the terminator is offered in the cycle after the cut and reaches the pins 6 or 7 cycles later
  // (Latency), and each of the cut packet's two cells ahead of it can cost one grant or read slot of 2 cycles
  localparam int TERMINATOR_BOUND = 1 + 7 + 2 * 2 + 10;

  // the released class picks again at the read slot after the terminator's, and in its round robin the
  // one-cell first packets of the inputs, sent at the cut and whole by then, take a read slot of 2 cycles each
  localparam int SERVE_BOUND = 2 * INPUTS + 10;

  // two packets A and B of one priority on one port, B cut in the cycle in which A's marked cell is granted.
  // the three cells of an out0 packet wait ahead of A's cell while X(1,0) is at its share
  localparam int TWICE_PORT = 1;
  localparam int TWICE_PRIO = 7;
  localparam int TWICE_AHEAD = 3;

  // entry j behind A's cell (A's terminator 1, B's cell 2, B's terminator 3) takes the j-th grant slot of
  // 2 cycles after the cut and is on the pins 6 or 7 cycles after its offer (Latency). out1 carries
  // nothing else, so no read slot is lost to another cell
  localparam int TWICE_BOUND_A = 2 * 1 + 7;
  localparam int TWICE_BOUND_B = 2 * 3 + 7;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_SHARED_LIMIT = 8'h04;
  localparam logic [7:0] REG_FREE = 8'h08;

  // clocks and resets
  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;

  initial begin
    #0.3;
    forever begin
      clk = 1;
      #0.470;
      clk = 0;
      #0.471;
    end
  end

  initial begin
    #3.1;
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

  // case setup
  // the cut packet P has priority cut_prio on port cut_port for output cut_output, and the cells of
  // block_prio hold the shared slots while they wait for block_output
  string case_name;
  int cut_port;
  int cut_prio;
  int cut_output;
  int block_prio;
  int block_output;
  int block_cells;
  bit block_paused;
  bit [INPUTS-1:0] other_ports;
  bit [PRIORITIES-1:0] other_prios;

  // priorities 7 and 6 keep the top two classes and the rest fold below
  function automatic int class_of(int prio);
    if (prio == 7)
      return CLASSES - 1;
    if (prio == 6)
      return CLASSES - 2;
    return prio * (CLASSES - 2) / 6;
  endfunction

  // results
  int errors = 0;
  longint cycle = 0;
  longint origin = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle - origin, text);
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle - origin, text);
  endfunction

  // deterministic data
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [127:0] flit_data(int port, int prio, int packet, int flit);
    return {8'hA5, 8'(port), 8'(prio), 16'(packet), 16'(flit), 8'h5A, random64()};
  endfunction

  // senders
  typedef struct {
    int prio;
    int dest;
    int length;
    int number;
  } packet_t;

  typedef struct {
    longint at;
    bit sop;
    bit eop;
    int prio;
    int dest;
    logic [127:0] data;
    bit violation;
    bit dropped;
    bit breaks;
    int cut_dest;
  } flit_t;

  typedef struct {
    bit sop;
    bit eop;
    logic [127:0] data;
    bit terminator;
  } expected_t;

  packet_t pending [INPUTS][$];
  flit_t scheduled [INPUTS][$];
  bit sending [INPUTS];
  packet_t current [INPUTS];
  int current_flit [INPUTS];
  int credits [INPUTS][PRIORITIES];
  int flit_number [INPUTS][PRIORITIES];
  longint last_pulse [INPUTS][PRIORITIES];
  int packets_made [INPUTS];
  expected_t expected [OUTPUTS][INPUTS][PRIORITIES][$];

  // downstream columns
  bit [CLASSES-1:0] withheld [OUTPUTS];
  int credits_given [OUTPUTS][CLASSES];
  int cells_seen [OUTPUTS][CLASSES];
  bit cell_open [OUTPUTS][INPUTS][PRIORITIES];
  int packet_owner [OUTPUTS][CLASSES];

  // events of the cut
  longint cut_cycle = -1;
  longint expected_pulse = -1;
  longint terminator_cycle = -1;
  bit terminator_late = 0;
  longint served_after [INPUTS];
  bit serve_late [INPUTS];
  longint last_cell [INPUTS];
  longint terminator_cycles [$];

  // events of the two cuts, the grants seen at the input arbiter of TWICE_PORT
  string requested_case;
  bit twice_active = 0;
  longint twice_cuts_due [$];
  longint twice_cuts_seen [$];
  longint twice_release = -1;
  longint twice_first_grant = -1;
  bit twice_first_dest = 0;
  longint twice_a_grant = -1;
  bit twice_a_cut = 0;
  int twice_out1_grants = 0;
  bit twice_late_a = 0;
  bit twice_late_b = 0;

  initial begin
    for (int i = 0; i < INPUTS; i++) begin
      in_valid[i] = 0;
      in_sop[i] = 0;
      in_eop[i] = 0;
      in_prio[i] = 0;
      in_dest[i] = 0;
      in_data[i] = 0;
      in_peer_ready[i] = 1;
      sending[i] = 0;
      current_flit[i] = 0;
      packets_made[i] = 0;
      served_after[i] = -1;
      serve_late[i] = 0;
      last_cell[i] = -1;
      for (int p = 0; p < PRIORITIES; p++) begin
        credits[i][p] = 0;
        flit_number[i][p] = 0;
        last_pulse[i][p] = -1;
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      out_credit[o] = 0;
      out_peer_ready[o] = 1;
      withheld[o] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        credits_given[o][c] = 0;
        cells_seen[o][c] = 0;
        packet_owner[o][c] = -1;
      end
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++)
          cell_open[o][i][p] = 0;
    end
  end

  function automatic void add_packet(int port, int prio, int dest, int length);
    packet_t packet;
    packet.prio = prio;
    packet.dest = dest;
    packet.length = length;
    packet.number = packets_made[port]++;
    pending[port].push_back(packet);
  endfunction

  function automatic void schedule(int port, longint at, bit sop, bit eop, int prio, int dest, logic [127:0] data,
                                   bit violation = 0, bit dropped = 0, bit breaks = 0, int cut_dest = 0);
    flit_t flit;
    flit.at = at;
    flit.sop = sop;
    flit.eop = eop;
    flit.prio = prio;
    flit.dest = dest;
    flit.data = data;
    flit.violation = violation;
    flit.dropped = dropped;
    flit.breaks = breaks;
    flit.cut_dest = cut_dest;
    scheduled[port].push_back(flit);
  endfunction

  function automatic bit sender_idle(int port);
    return !sending[port] && pending[port].size() == 0 && scheduled[port].size() == 0;
  endfunction

  function automatic int flits_expected(int port);
    int count = 0;
    for (int o = 0; o < OUTPUTS; o++)
      for (int p = 0; p < PRIORITIES; p++)
        count += expected[o][port][p].size();
    return count;
  endfunction

  // a flit that starts a cell spends a credit, and the violation flit must find none. a flit that breaks
  // the packet order spends one when the sender holds it, and cuts the packet open before it
  task automatic drive_flit(int port, flit_t flit);
    expected_t entry;
    bit starts = flit.sop || flit_number[port][flit.prio] % 2 == 0;
    if (flit.sop)
      flit_number[port][flit.prio] = 0;
    if (starts) begin
      if (credits[port][flit.prio] > 0) begin
        credits[port][flit.prio]--;
        if (flit.violation)
          fail($sformatf("stimulus: in%0d holds a credit of priority %0d for the violation flit", port, flit.prio));
      end else if (!flit.violation && !flit.breaks) begin
        fail($sformatf("stimulus: in%0d starts a cell of priority %0d without a credit", port, flit.prio));
      end
    end
    flit_number[port][flit.prio]++;
    in_valid[port] = 1;
    in_sop[port] = flit.sop;
    in_eop[port] = flit.eop;
    in_prio[port] = 3'(flit.prio);
    in_dest[port] = flit.dest[0];
    in_data[port] = flit.data;
    if (!flit.dropped) begin
      entry.sop = flit.sop;
      entry.eop = flit.eop;
      entry.data = flit.data;
      entry.terminator = 0;
      expected[flit.dest][port][flit.prio].push_back(entry);
    end
    if (flit.violation) begin
      entry.sop = 0;
      entry.eop = 1;
      entry.data = '0;
      entry.terminator = 1;
      expected[flit.dest][port][flit.prio].push_back(entry);
      cut_cycle = cycle + 1;
    end
    if (flit.breaks) begin
      entry.sop = 0;
      entry.eop = 1;
      entry.data = '0;
      entry.terminator = 1;
      expected[flit.cut_dest][port][flit.prio].push_back(entry);
      twice_cuts_due.push_back(cycle + 1);
    end
  endtask

  task automatic drive_input(int port);
    flit_t flit;
    in_valid[port] = 0;
    in_sop[port] = 0;
    in_eop[port] = 0;
    in_prio[port] = 0;
    in_dest[port] = 0;
    in_data[port] = '0;
    if (!in_ready[port] || !in_peer_ready[port])
      return;

    if (scheduled[port].size() > 0) begin
      if (scheduled[port][0].at < cycle) begin
        fail($sformatf("stimulus: in%0d missed the flit set for cycle %0d", port, scheduled[port][0].at - origin));
        void'(scheduled[port].pop_front());
      end else if (scheduled[port][0].at == cycle) begin
        drive_flit(port, scheduled[port].pop_front());
      end
      return;
    end

    if (!sending[port]) begin
      if (pending[port].size() == 0 || credits[port][pending[port][0].prio] == 0)
        return;
      current[port] = pending[port].pop_front();
      current_flit[port] = 0;
      sending[port] = 1;
    end
    if (current_flit[port] % 2 == 0 && credits[port][current[port].prio] == 0)
      return;
    flit.at = cycle;
    flit.sop = current_flit[port] == 0;
    flit.eop = current_flit[port] == current[port].length - 1;
    flit.prio = current[port].prio;
    flit.dest = current[port].dest;
    flit.data = flit_data(port, current[port].prio, current[port].number, current_flit[port]);
    flit.violation = 0;
    flit.dropped = 0;
    flit.breaks = 0;
    flit.cut_dest = 0;
    drive_flit(port, flit);
    current_flit[port]++;
    if (flit.eop)
      sending[port] = 0;
  endtask

  // egress checks, one flit at a time
  task automatic check_output(int o);
    int src;
    int prio;
    int class_index;
    int owner;
    expected_t entry;
    if (!out_valid[o]) begin
      if (out_sop[o] || out_eop[o] || out_prio[o] != 0 || out_src[o] != 0 || out_data[o] != 0)
        fail($sformatf("out%0d: outputs not 0 without a flit", o));
      return;
    end
    src = out_src[o];
    prio = out_prio[o];
    class_index = class_of(prio);
    if (expected[o][src][prio].size() == 0) begin
      fail($sformatf("out%0d: unexpected flit from in%0d priority %0d, sop %0d eop %0d data %h", o, src, prio,
                     out_sop[o], out_eop[o], out_data[o]));
      return;
    end
    entry = expected[o][src][prio].pop_front();
    if (out_sop[o] !== entry.sop || out_eop[o] !== entry.eop || out_data[o] !== entry.data)
      fail($sformatf("out%0d: from in%0d priority %0d got sop %0d eop %0d data %h, expected sop %0d eop %0d data %h", o, src,
                     prio, out_sop[o], out_eop[o], out_data[o], entry.sop, entry.eop, entry.data));

    // packets of a class arrive whole, one at a time
    owner = packet_owner[o][class_index];
    if (owner >= 0 && owner != src * PRIORITIES + prio)
      fail($sformatf("out%0d: class %0d interleaves in%0d priority %0d into the packet of in%0d priority %0d", o,
                     class_index, src, prio, owner / PRIORITIES, owner % PRIORITIES));
    packet_owner[o][class_index] = out_eop[o] ? -1 : src * PRIORITIES + prio;

    // cell boundaries for the downstream credit count
    if (!cell_open[o][src][prio]) begin
      cells_seen[o][class_index]++;
      cell_open[o][src][prio] = !out_eop[o];
    end else begin
      cell_open[o][src][prio] = 0;
    end

    last_cell[src] = cycle;
    if (entry.terminator) begin
      terminator_cycle = cycle;
      terminator_cycles.push_back(cycle);
      if (twice_active)
        note($sformatf("terminator of in%0d priority %0d on out%0d, %0d cycles after the cut of B", src, prio, o,
                       cycle - twice_cuts_due[$]));
      else
        note($sformatf("terminator of in%0d priority %0d on out%0d, %0d cycles after the cut", src, prio, o,
                       cycle - cut_cycle));
      if (o != cut_output || src != cut_port || prio != cut_prio)
        fail("terminator of the wrong packet");
    end
    if (terminator_cycle >= 0 && terminator_cycle != cycle && o == cut_output &&
        class_index == class_of(cut_prio) && src != cut_port && served_after[src] < 0) begin
      served_after[src] = cycle;
      note($sformatf("out%0d class %0d serves in%0d, %0d cycles after the terminator", o, class_index, src,
                     cycle - terminator_cycle));
    end
  endtask

  // the column keeps the slice's count of each class near its target unless the class is held back
  task automatic drive_credits(int o);
    logic [CLASSES-1:0] pulse = '0;
    if (out_ready[o])
      for (int c = 0; c < CLASSES; c++)
        if (!withheld[o][c] && credits_given[o][c] - cells_seen[o][c] < CREDIT_TARGET) begin
          pulse[c] = 1;
          credits_given[o][c]++;
        end
    out_credit[o] = pulse;
  endtask

  // bounds, checked as the cycles pass
  task automatic check_bounds();
    if (expected_pulse == cycle && !in_credit[cut_port][cut_prio])
      fail($sformatf("stimulus: no credit of priority %0d pulsed in the cycle after the violation flit", cut_prio));
    if (cut_cycle >= 0 && terminator_cycle < 0 && !terminator_late && cycle > cut_cycle + TERMINATOR_BOUND) begin
      terminator_late = 1;
      fail($sformatf("the terminator did not leave out%0d within %0d cycles of the cut", cut_output, TERMINATOR_BOUND));
    end
    if (terminator_cycle >= 0)
      for (int i = 0; i < INPUTS; i++)
        if (other_ports[i] && served_after[i] < 0 && !serve_late[i] && cycle > terminator_cycle + SERVE_BOUND) begin
          serve_late[i] = 1;
          fail($sformatf("out%0d class %0d did not serve in%0d within %0d cycles of the terminator", cut_output,
                         class_of(cut_prio), i, SERVE_BOUND));
        end
  endtask

  // grants and cuts of TWICE_PORT, at the ports between its ingress and its input arbiter
  task automatic watch_cut_twice();
    bit granted = dut.gen_input[TWICE_PORT].grant[TWICE_PRIO];
    bit dest = dut.gen_input[TWICE_PORT].head_dest[TWICE_PRIO];
    bit first_cell = dut.gen_input[TWICE_PORT].head_sop[TWICE_PRIO] && dut.gen_input[TWICE_PORT].head_two[TWICE_PRIO] &&
                     !dut.gen_input[TWICE_PORT].head_eop[TWICE_PRIO];
    bit cut_now = dut.terminated[TWICE_PORT];
    longint cut;

    if (cut_now)
      twice_cuts_seen.push_back(cycle);
    if (granted && twice_release >= 0 && twice_first_grant < 0) begin
      twice_first_grant = cycle;
      twice_first_dest = dest;
    end

    // no cell for out1 goes before A's, so the first grant to out1 is A's cell
    if (granted && dest) begin
      twice_out1_grants++;
      if (twice_out1_grants == 1) begin
        twice_a_grant = cycle;
        twice_a_cut = cut_now;
        if (!first_cell)
          fail("the first grant of in1 to out1 is not a first cell of two flits");
        if (cut_now)
          note("cut of B with the grant of A's marked cell");
        else
          note("grant of A's marked cell with no cut in the cycle");
      end
    end

    if (twice_cuts_due.size() == 2) begin
      cut = twice_cuts_due[1];
      if (!twice_late_a && cycle > cut + TWICE_BOUND_A &&
          (terminator_cycles.size() < 1 || terminator_cycles[0] > cut + TWICE_BOUND_A)) begin
        twice_late_a = 1;
        fail($sformatf("A's terminator did not leave out1 within %0d cycles of the cut of B", TWICE_BOUND_A));
      end
      if (!twice_late_b && cycle > cut + TWICE_BOUND_B &&
          (terminator_cycles.size() < 2 || terminator_cycles[1] > cut + TWICE_BOUND_B)) begin
        twice_late_b = 1;
        fail($sformatf("B's terminator did not leave out1 within %0d cycles of the cut of B", TWICE_BOUND_B));
      end
    end
  endtask

  // every port is sampled and driven at the falling edge, so an input set in cycle n is taken at the
  // rising edge that ends it
  always @(negedge clk) begin
    cycle++;
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++)
        if (in_credit[i][p] && in_ready[i] && in_peer_ready[i]) begin
          credits[i][p]++;
          last_pulse[i][p] = cycle;
        end
    if (rst_n) begin
      for (int o = 0; o < OUTPUTS; o++)
        check_output(o);
      check_bounds();
      if (twice_active)
        watch_cut_twice();
    end
    for (int i = 0; i < INPUTS; i++)
      drive_input(i);
    for (int o = 0; o < OUTPUTS; o++)
      drive_credits(o);
  end

  // register port
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int wait_count = 0;
    @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge cfg_clk);
    cfg_req = 1;
    do begin
      @(negedge cfg_clk);
      wait_count++;
    end while (!cfg_ack && wait_count < 40);
    if (!cfg_ack)
      fail($sformatf("register %h not acknowledged", address));
    result = cfg_rdata;
    cfg_req = 0;
    wait_count = 0;
    do begin
      @(negedge cfg_clk);
      wait_count++;
    end while (cfg_ack && wait_count < 40);
    if (cfg_ack)
      fail($sformatf("cfg_ack held after the request on %h", address));
    @(posedge clk);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] result;
    register_access(1, address, data, result);
    repeat (3) @(posedge clk);
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] result;
    register_access(0, address, 32'd0, result);
    if (result !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, result, value));
  endtask

  // waits
  task automatic wait_until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_credit(int port, int prio, string what);
    longint start = cycle;
    while (credits[port][prio] == 0) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("stimulus: no credit of priority %0d on in%0d for %s", prio, port, what));
        return;
      end
    end
  endtask

  task automatic wait_sent(int port, string what);
    longint start = cycle;
    while (!sender_idle(port)) begin
      @(posedge clk);
      if (cycle - start > 400) begin
        fail($sformatf("stimulus: in%0d could not send %s", port, what));
        return;
      end
    end
  endtask

  task automatic wait_left(int o, int port, int prio, string what);
    longint start = cycle;
    while (expected[o][port][prio].size() != 0) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("setup: %s did not leave out%0d", what, o));
        return;
      end
    end
  endtask

  function automatic bit all_delivered();
    for (int i = 0; i < INPUTS; i++)
      if (!sender_idle(i) || flits_expected(i) != 0)
        return 0;
    return 1;
  endfunction

  function automatic logic [31:0] limit_field(logic [31:0] limits, int prio, int value);
    logic [31:0] mask = 32'h7 << (4 * prio);
    return (limits & ~mask) | (32'(value) << (4 * prio));
  endfunction

  task automatic bring_up(logic [31:0] shared_limit, logic [31:0] threshold);
    #60;
    rst_n = 1;
    cfg_rst_n = 1;
    wait_until_cycle(cycle + 8);
    for (int i = 0; i < INPUTS; i++)
      if (!in_ready[i])
        fail($sformatf("in%0d_ready is 0 after the reset", i));

    register_expect(REG_ID, 32'h5850_0C00 | 32'(CLASSES), "ID");
    register_write(REG_SHARED_LIMIT, shared_limit);
    register_write(REG_THRESHOLD, threshold);
    register_expect(REG_SHARED_LIMIT, shared_limit, "settings");
    register_expect(REG_THRESHOLD, threshold, "settings");
    origin = cycle;
    note($sformatf("origin, SHARED_LIMIT %h, THRESHOLD %h", shared_limit, threshold));
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic run_shared_slots();
    longint first_flit;
    longint first_delay;
    longint second_flit;
    longint pulse;
    longint deadline;
    logic [31:0] shared_limit = 32'h4444_4444;
    logic [31:0] threshold = 32'h1111_1111;
    logic [31:0] status_expected;

    if (CLASSES == 6) begin
      // priorities 0 and 1 share class 0, and P's open packet keeps priority 0 out of X(0,0)
      case_name = "open_packet";
      cut_port = 0;
      cut_prio = 1;
      cut_output = 0;
      block_prio = 0;
      block_output = 0;
      block_cells = 5;
      block_paused = 0;
      other_ports = 4'b1110;
      other_prios = 8'b0000_0011;
      shared_limit = limit_field(shared_limit, cut_prio, 0);
    end else if (CLASSES == 8) begin
      // class 2 is paused on out0 and one of its cells fills its share of X(2,0)
      case_name = "paused_class";
      cut_port = 2;
      cut_prio = 5;
      cut_output = 1;
      block_prio = 2;
      block_output = 0;
      block_cells = 6;
      block_paused = 1;
      other_ports = 4'b1011;
      other_prios = 8'b0010_0000;
      shared_limit = limit_field(shared_limit, cut_prio, 0);
      threshold = limit_field(threshold, block_prio, 7);
    end else begin
      $display("BENCH FAIL no case for CLASSES = %0d", CLASSES);
      $finish;
    end
    $display("case %s, CLASSES = %0d", case_name, CLASSES);
    if (block_paused)
      withheld[block_output][class_of(block_prio)] = 1;

    // reset
    bring_up(shared_limit, threshold);

    // first cell of P, which opens the packet and holds its class on the output
    wait_credit(cut_port, cut_prio, "the first cell of P");
    first_flit = cycle + 1;
    schedule(cut_port, first_flit, 1, 0, cut_prio, cut_output, flit_data(cut_port, cut_prio, 100, 0));
    schedule(cut_port, first_flit + 1, 0, 0, cut_prio, cut_output, flit_data(cut_port, cut_prio, 100, 1));
    wait_until_cycle(first_flit + 1);
    while (last_pulse[cut_port][cut_prio] <= first_flit + 1 && cycle < first_flit + 20)
      @(posedge clk);
    first_delay = last_pulse[cut_port][cut_prio] - first_flit;
    note($sformatf("credit of priority %0d back %0d cycles after the first flit of P", cut_prio, first_delay));
    if (first_delay != 5 && first_delay != 6)
      fail($sformatf("setup: the credit for P's first cell came back after %0d cycles, expected 5 or 6", first_delay));
    wait_left(cut_output, cut_port, cut_prio, "the first cell of P");

    // cells that take the private and every shared slot of their priority and cannot leave
    for (int n = 0; n < block_cells; n++)
      add_packet(cut_port, block_prio, block_output, 2);
    wait_sent(cut_port, "the blocking cells");
    wait_until_cycle(cycle + 16);
    if (credits[cut_port][block_prio] != 0)
      fail($sformatf("setup: in%0d still holds %0d credits of priority %0d", cut_port, credits[cut_port][block_prio],
                     block_prio));
    register_expect(REG_FREE + 8'(2 * cut_port + block_output), block_paused ? 32'd63 : 32'd64, "setup");
    register_expect(REG_STATUS, 32'd0, "STATUS before the cut");

    // second cell of P, then the first flit of its third cell one cycle before the credit for the second
    // cell pulses. that credit comes back after the same delay as the first one when the cell starts at
    // the same grant parity, and one cycle later or earlier otherwise
    wait_credit(cut_port, cut_prio, "the second cell of P");
    second_flit = cycle + 1;
    schedule(cut_port, second_flit, 0, 0, cut_prio, cut_output, flit_data(cut_port, cut_prio, 100, 2));
    schedule(cut_port, second_flit + 1, 0, 0, cut_prio, cut_output, flit_data(cut_port, cut_prio, 100, 3));
    if ((second_flit - first_flit) % 2 == 0)
      pulse = second_flit + first_delay;
    else
      pulse = second_flit + 11 - first_delay;
    expected_pulse = pulse;
    schedule(cut_port, pulse - 1, 0, 0, cut_prio, cut_output, flit_data(cut_port, cut_prio, 100, 4), 1, 1);
    if (CLASSES == 6)
      schedule(cut_port, pulse, 0, 1, cut_prio, cut_output, flit_data(cut_port, cut_prio, 100, 5), 0, 1);
    note($sformatf("P's second cell from cycle %0d, violation flit in cycle %0d, credit due in cycle %0d",
                   second_flit - origin, pulse - 1 - origin, pulse - origin));

    // the other ports start at the cut, each with a one-cell packet first
    wait_until_cycle(pulse - 1);
    for (int i = 0; i < INPUTS; i++)
      if (other_ports[i]) begin
        int prios [$];
        for (int p = 0; p < PRIORITIES; p++)
          if (other_prios[p])
            prios.push_back(p);
        add_packet(i, prios[0], cut_output, 2);
        for (int n = 0; n < 6; n++)
          add_packet(i, prios[random64() % prios.size()], cut_output, 1 + int'(random64() % 6));
      end
    wait_until_cycle(pulse + 1);
    status_expected = (32'd1 << cut_port) | (32'd1 << (4 + cut_port));
    register_expect(REG_STATUS, status_expected, "STATUS after the cut");

    // the paused class resumes only after the bounds have been judged
    deadline = cut_cycle + TERMINATOR_BOUND + SERVE_BOUND + 4;
    wait_until_cycle(deadline);
    if (block_paused) begin
      withheld[block_output][class_of(block_prio)] = 0;
      note($sformatf("out%0d returns credits of class %0d", block_output, class_of(block_prio)));
    end

    // drain
    deadline = cycle + DRAIN_CYCLES;
    while (!all_delivered() && cycle < deadline)
      @(posedge clk);
    if (!all_delivered()) begin
      int waiting = 0;
      for (int i = 0; i < INPUTS; i++)
        waiting += flits_expected(i);
      fail($sformatf("%0d flits still wait after %0d cycles of draining", waiting, DRAIN_CYCLES));
      for (int i = 0; i < INPUTS; i++)
        for (int o = 0; o < OUTPUTS; o++)
          for (int p = 0; p < PRIORITIES; p++)
            if (expected[o][i][p].size() != 0)
              $display("  in%0d priority %0d to out%0d: %0d flits wait", i, p, o, expected[o][i][p].size());
    end
    wait_until_cycle(cycle + 16);

    // registers after the traffic
    register_expect(REG_STATUS, status_expected, "STATUS after the traffic");
    register_write(REG_STATUS, 32'h3FF);
    register_expect(REG_STATUS, 32'd0, "STATUS after clearing");
    if (all_delivered())
      for (int x = 0; x < 2 * INPUTS; x++)
        register_expect(REG_FREE + 8'(x), 32'd64, "FREE after the traffic");

    // summary
    $display("cut in cycle %0d", cut_cycle - origin);
    if (terminator_cycle >= 0)
      $display("terminator left out%0d in cycle %0d, %0d cycles after the cut (bound %0d)", cut_output,
               terminator_cycle - origin, terminator_cycle - cut_cycle, TERMINATOR_BOUND);
    else
      $display("terminator never left out%0d (bound %0d)", cut_output, TERMINATOR_BOUND);
    for (int i = 0; i < INPUTS; i++)
      if (other_ports[i]) begin
        if (served_after[i] >= 0)
          $display("in%0d: first cell after the terminator in cycle %0d, %0d cycles after it (bound %0d)", i,
                   served_after[i] - origin, served_after[i] - terminator_cycle, SERVE_BOUND);
        else
          $display("in%0d: no cell after the terminator", i);
        if (last_cell[i] >= 0)
          $display("in%0d: last cell left in cycle %0d", i, last_cell[i] - origin);
        else
          $display("in%0d: no cell left", i);
      end
    finish_bench();
  endtask

  task automatic run_cut_twice();
    int share = 0;
    int held;
    longint start;
    longint cut_b;
    logic [31:0] status_expected = (32'd1 << TWICE_PORT) | (32'd1 << (4 + TWICE_PORT));

    case_name = "cut_twice";
    cut_port = TWICE_PORT;
    cut_prio = TWICE_PRIO;
    cut_output = 1;
    other_ports = '0;
    twice_active = 1;
    $display("case %s, CLASSES = %0d", case_name, CLASSES);
    withheld[0][class_of(TWICE_PRIO)] = 1;
    bring_up(32'h4444_4444, 32'h1111_1111);

    // cells that X(1,0) admits of one class at threshold 1 while out0 reads none
    while ((share << 1) < 64 - share && (share == 0 || 64 - share > CLASSES - 1))
      share++;
    for (int n = 0; n < share; n++)
      add_packet(TWICE_PORT, TWICE_PRIO, 0, 2);
    wait_sent(TWICE_PORT, "the cells that fill X(1,0)");
    wait_until_cycle(cycle + 16);
    register_expect(REG_FREE + 8'(2 * TWICE_PORT), 32'(64 - share), "X(1,0) at its share");

    // the out0 packet, whose cells stay queued ahead of A
    add_packet(TWICE_PORT, TWICE_PRIO, 0, 2 * TWICE_AHEAD);
    wait_sent(TWICE_PORT, "the out0 packet");
    wait_until_cycle(cycle + 16);
    register_expect(REG_FREE + 8'(2 * TWICE_PORT), 32'(64 - share), "out0 packet held in the slots");
    register_expect(REG_STATUS, 32'd0, "STATUS before the cuts");

    // A: one complete cell, then a two-flit packet for out0 where A's third flit is due
    wait_credit(TWICE_PORT, TWICE_PRIO, "the first cell of A");
    start = cycle + 1;
    schedule(TWICE_PORT, start, 1, 0, TWICE_PRIO, 1, flit_data(TWICE_PORT, TWICE_PRIO, 200, 0));
    schedule(TWICE_PORT, start + 1, 0, 0, TWICE_PRIO, 1, flit_data(TWICE_PORT, TWICE_PRIO, 200, 1));
    schedule(TWICE_PORT, start + 2, 1, 0, TWICE_PRIO, 0, flit_data(TWICE_PORT, TWICE_PRIO, 201, 0), 0, 1, 1, 1);
    schedule(TWICE_PORT, start + 3, 0, 1, TWICE_PRIO, 0, flit_data(TWICE_PORT, TWICE_PRIO, 201, 1), 0, 1);
    wait_until_cycle(start + 8);
    register_expect(REG_STATUS, status_expected, "STATUS after the cut of A");
    register_write(REG_STATUS, 32'h3FF);
    register_expect(REG_STATUS, 32'd0, "STATUS cleared between the cuts");

    // four cells in the slots leave one credit of the five, and A's terminator holds none
    wait_credit(TWICE_PORT, TWICE_PRIO, "the first cell of B");
    wait_until_cycle(cycle + 16);
    held = credits[TWICE_PORT][TWICE_PRIO];
    note($sformatf("in%0d holds %0d credit of priority %0d after the cut of A", TWICE_PORT, held, TWICE_PRIO));
    if (held != 1)
      fail($sformatf("in%0d holds %0d credits of priority %0d with four cells in the slots, expected 1", TWICE_PORT,
                     held, TWICE_PRIO));
    register_expect(REG_FREE + 8'(2 * TWICE_PORT), 32'(64 - share), "out0 packet and A held in the slots");

    // once out0 reads a cell in every read slot, the out0 cells are granted one slot apart and A's cell
    // TWICE_AHEAD slots after the first of them, so B is cut in that cycle
    twice_release = cycle;
    withheld[0][class_of(TWICE_PRIO)] = 0;
    note($sformatf("out0 returns credits of class %0d", class_of(TWICE_PRIO)));
    while (twice_first_grant < 0 && cycle < twice_release + 40)
      @(posedge clk);
    if (twice_first_grant < 0 || twice_first_dest) begin
      fail("setup: the first grant after out0 resumed was missing or not for out0");
      finish_bench();
      return;
    end
    cut_b = twice_first_grant + 2 * TWICE_AHEAD;
    note($sformatf("first out0 cell granted, B's cut set for cycle %0d", cut_b - origin));
    schedule(TWICE_PORT, cut_b - 3, 1, 0, TWICE_PRIO, 1, flit_data(TWICE_PORT, TWICE_PRIO, 202, 0));
    schedule(TWICE_PORT, cut_b - 2, 0, 0, TWICE_PRIO, 1, flit_data(TWICE_PORT, TWICE_PRIO, 202, 1));
    schedule(TWICE_PORT, cut_b - 1, 1, 0, TWICE_PRIO, 0, flit_data(TWICE_PORT, TWICE_PRIO, 203, 0), 0, 1, 1, 1);
    schedule(TWICE_PORT, cut_b, 0, 1, TWICE_PRIO, 0, flit_data(TWICE_PORT, TWICE_PRIO, 203, 1), 0, 1);

    // a later packet of the priority is taken as usual
    wait_until_cycle(cut_b + 1);
    add_packet(TWICE_PORT, TWICE_PRIO, 1, 3);
    wait_until_cycle(cut_b + TWICE_BOUND_B + 4);

    // drain
    start = cycle;
    while (!all_delivered() && cycle < start + DRAIN_CYCLES)
      @(posedge clk);
    if (!all_delivered())
      for (int o = 0; o < OUTPUTS; o++)
        for (int p = 0; p < PRIORITIES; p++)
          if (expected[o][TWICE_PORT][p].size() != 0)
            fail($sformatf("in%0d priority %0d to out%0d: %0d flits still wait after %0d cycles of draining",
                           TWICE_PORT, p, o, expected[o][TWICE_PORT][p].size(), DRAIN_CYCLES));
    wait_until_cycle(cycle + 16);

    // registers and credits after the traffic
    register_expect(REG_STATUS, status_expected, "STATUS after the cut of B");
    register_write(REG_STATUS, 32'h3FF);
    register_expect(REG_STATUS, 32'd0, "STATUS after clearing");
    if (all_delivered())
      for (int x = 0; x < 2 * INPUTS; x++)
        register_expect(REG_FREE + 8'(x), 32'd64, "FREE after the traffic");

    // every idle priority keeps its private credit, and the one that fell idle at most one shared credit
    for (int i = 0; i < INPUTS; i++)
      for (int p = 0; p < PRIORITIES; p++) begin
        bit busy = i == TWICE_PORT && p == TWICE_PRIO;
        held = credits[i][p];
        if (held < 1 || held > (busy ? 2 : 1))
          fail($sformatf("in%0d holds %0d credits of idle priority %0d", i, held, p));
      end

    // the two cuts and the grant between them
    if (twice_cuts_due.size() != 2 || twice_cuts_seen.size() != 2 || twice_cuts_seen[0] != twice_cuts_due[0] ||
        twice_cuts_seen[1] != twice_cuts_due[1])
      fail($sformatf("%0d cuts seen, the first two in cycles %0d and %0d, expected in cycles %0d and %0d",
                     twice_cuts_seen.size(), twice_cuts_seen.size() > 0 ? twice_cuts_seen[0] - origin : -1,
                     twice_cuts_seen.size() > 1 ? twice_cuts_seen[1] - origin : -1,
                     twice_cuts_due.size() > 0 ? twice_cuts_due[0] - origin : -1,
                     twice_cuts_due.size() > 1 ? twice_cuts_due[1] - origin : -1));
    if (twice_a_grant < 0)
      fail("A's cell was never granted");
    else if (twice_cuts_due.size() == 2 && (twice_a_grant != twice_cuts_due[1] || !twice_a_cut))
      fail($sformatf("stimulus: B was cut in cycle %0d and A's cell granted in cycle %0d, not in one cycle",
                     twice_cuts_due[1] - origin, twice_a_grant - origin));
    if (terminator_cycles.size() != 2)
      fail($sformatf("%0d terminators left, expected 2", terminator_cycles.size()));

    // summary
    if (twice_cuts_due.size() == 2)
      $display("cuts of A and B in cycles %0d and %0d, A's cell granted in cycle %0d", twice_cuts_due[0] - origin,
               twice_cuts_due[1] - origin, twice_a_grant - origin);
    if (twice_cuts_due.size() == 2 && terminator_cycles.size() == 2)
      $display("terminators of A and B left out1 %0d and %0d cycles after the cut of B (bounds %0d and %0d)",
               terminator_cycles[0] - twice_cuts_due[1], terminator_cycles[1] - twice_cuts_due[1], TWICE_BOUND_A,
               TWICE_BOUND_B);
    finish_bench();
  endtask

  initial begin
    if ($value$plusargs("case=%s", requested_case)) begin
      if (requested_case == "cut_twice")
        run_cut_twice();
      else begin
        $display("BENCH FAIL no case %s", requested_case);
        $finish;
      end
    end else begin
      run_shared_slots();
    end
  end

  // watchdog
  initial begin
    wait (cycle >= MAX_CYCLES);
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
