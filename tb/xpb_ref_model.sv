package xpb_ref_model_pkg;

  localparam int INPUTS = 4;
  localparam int OUTPUTS = 2;
  localparam int PRIORITIES = 8;
  localparam int CLASSES = 8;
  localparam int SHARED_SLOTS = 4;
  localparam int CELLS = 64;
  localparam int DOWNSTREAM_MAX = 255;

  localparam int REG_ID = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_THRESHOLD = 8'h02;
  localparam int REG_WEIGHT = 8'h03;
  localparam int REG_SHARED_LIMIT = 8'h04;
  localparam int REG_FREE = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h5850_0C08;
  localparam logic [31:0] THRESHOLD_RESET = 32'h1111_1111;
  localparam logic [31:0] SHARED_LIMIT_RESET = 32'h4444_4444;
  localparam logic [31:0] FIELD3_MASK = 32'h7777_7777;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int GUESSES = 16;

  // a complete cell or a terminator in the queue of its port and priority
  typedef struct {
    int dest;
    longint ready;
    bit terminator;
    bit egressed;
    longint number;
  } slot_cell_t;

  // a cell of one crosspoint and class, from its entry to its pick, with bounds on its grant cycle
  typedef struct {
    bit last;
    longint earliest;
    longint latest;
    longint picked;
  } xp_cell_t;

  typedef struct {
    longint at;
    int dest;
    int c;
  } release_t;

  typedef struct {
    logic [127:0] data;
    bit sop;
    bit eop;
    bit first;
    bit last;
    longint ingress_cycle;
  } flit_t;

  class xpb_ref_model;

    int errors;
    longint first_error_cycle;
    longint now;

    // registers
    logic [31:0] threshold_reg;
    logic [31:0] weight_reg;
    logic [31:0] shared_limit_reg;
    logic [31:0] shared_limit_previous;
    bit shared_limit_changing;
    logic [9:0] status;

    // edges that set STATUS.terminated since the last clear began, and that clear's request window
    longint terminated_sets[INPUTS][$];
    longint clear_from[INPUTS];
    longint clear_to[INPUTS];

    // sender side, per input and priority
    int held[INPUTS][PRIORITIES];
    bit credit_unsure[INPUTS][PRIORITIES];
    bit open[INPUTS][PRIORITIES];
    int open_dest[INPUTS][PRIORITIES];
    int open_flits[INPUTS][PRIORITIES];
    int open_cells[INPUTS][PRIORITIES];
    bit partial_valid[INPUTS][PRIORITIES];
    flit_t partial[INPUTS][PRIORITIES];
    bit dropping[INPUTS][PRIORITIES];
    int drop_flits[INPUTS][PRIORITIES];
    longint last_flit[INPUTS][PRIORITIES];
    longint credits_issued[INPUTS][PRIORITIES];
    longint cells_in[INPUTS][PRIORITIES];
    longint cells_out[INPUTS][PRIORITIES];
    longint last_credit[INPUTS][PRIORITIES];
    longint up_since[INPUTS];
    bit port_up[INPUTS];
    longint violations[INPUTS];
    longint terminators[INPUTS];
    longint terminated_at[INPUTS][PRIORITIES];

    // earliest possible slot release, for the credit bounds
    longint slot_ready[INPUTS][PRIORITIES][$];
    longint slot_last_release[INPUTS][PRIORITIES];

    // Cells in the slots, and the grants that the specification allows. Each guess holds the number of
    // cells of each priority granted beyond those that every guess has granted, four bits a priority.
    // The round robin below priority 6 is not specified, so a grant with two of those priorities
    // to choose from makes a guess for each. An egressed cell prunes the guesses that never granted it.
    slot_cell_t slot_cells[INPUTS][PRIORITIES][$];
    bit [31:0] guesses[INPUTS][$];
    bit tracking[INPUTS];
    longint tracked_until[INPUTS];
    int xp_occupancy[INPUTS][OUTPUTS][CLASSES];
    release_t releases[INPUTS][$];
    int granted_unsent[INPUTS][PRIORITIES][OUTPUTS];
    string tracking_reason[INPUTS];
    bit threshold_changing;
    longint tracked_cycles;
    longint exact_cycles;

    // cells between the slots and the egress, for settled states
    int pool[INPUTS][PRIORITIES][$];
    int occupancy[INPUTS][OUTPUTS][CLASSES];
    bit settle_indeterminate;

    // egress side
    flit_t expected[INPUTS][PRIORITIES][OUTPUTS][$];
    bit second_due[OUTPUTS];
    longint second_cycle[OUTPUTS];
    int second_src[OUTPUTS];
    int second_prio[OUTPUTS];
    longint last_cell_start[OUTPUTS];
    bit parity_known[OUTPUTS];
    int start_parity[OUTPUTS];
    bit hold_open[OUTPUTS][CLASSES];
    int hold_src[OUTPUTS][CLASSES];
    int down_count[OUTPUTS][CLASSES];
    longint flits_out[OUTPUTS];
    longint flits_from[INPUTS];
    bit record_cells[OUTPUTS];
    int recorded_src[OUTPUTS][$];
    int recorded_class[OUTPUTS][$];
    longint recorded_cycle[OUTPUTS][$];
    bit recorded_terminator[OUTPUTS][$];
    longint cells_sent_out[OUTPUTS][CLASSES];
    int max_latency;
    int min_latency;
    bit latency_exact;

    // drain order
    bit order_active[OUTPUTS];
    int order_cells[OUTPUTS][CLASSES][INPUTS];
    int order_last_input[OUTPUTS][CLASSES];
    int wrr_turn[OUTPUTS];
    int wrr_used[OUTPUTS];
    bit wrr_first_turn[OUTPUTS];
    longint order_checked[OUTPUTS];

    // start order
    xp_cell_t xp_cells[INPUTS][OUTPUTS][CLASSES][$];
    longint xp_first[INPUTS][OUTPUTS][CLASSES];
    bit saturating[INPUTS][OUTPUTS][CLASSES];
    longint saturating_seen[INPUTS][OUTPUTS][CLASSES];
    int served_last[OUTPUTS][CLASSES];
    longint threshold_stable_from;
    longint starts_judged;
    longint starts_exact;
    longint starts_skipped;
    longint starts_judged_by[OUTPUTS][CLASSES];

    function new();
      errors = 0;
      first_error_cycle = 0;
      now = 0;
      max_latency = 0;
      min_latency = 1000;
      latency_exact = 0;
      reset_registers();
      for (int i = 0; i < INPUTS; i++) begin
        reset_input(i);
        violations[i] = 0;
        terminators[i] = 0;
        flits_from[i] = 0;
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        reset_output(o);
        flits_out[o] = 0;
      end
      threshold_changing = 0;
      tracked_cycles = 0;
      exact_cycles = 0;
      starts_judged = 0;
      starts_exact = 0;
      starts_skipped = 0;
    endfunction

    function void fail(string message);
      if (errors == 0)
        first_error_cycle = now;
      errors++;
      $error("cycle %0d: %s", now, message);
    endfunction

    // registers

    function void reset_registers();
      threshold_reg = THRESHOLD_RESET;
      weight_reg = 0;
      shared_limit_reg = SHARED_LIMIT_RESET;
      shared_limit_previous = SHARED_LIMIT_RESET;
      shared_limit_changing = 0;
      threshold_stable_from = now;
      status = 0;
      for (int i = 0; i < INPUTS; i++) begin
        terminated_sets[i].delete();
        clear_from[i] = now;
        clear_to[i] = now;
      end
    endfunction

    function int threshold(int c);
      return int'(threshold_reg[4*c +: 3]);
    endfunction

    function int weight(int c);
      return int'(weight_reg[4*c +: 4]);
    endfunction

    function int limit_of(logic [31:0] value, int p);
      int field = int'(value[4*p +: 3]);
      return field > SHARED_SLOTS ? SHARED_SLOTS : field;
    endfunction

    function int shared_limit(int p);
      return limit_of(shared_limit_reg, p);
    endfunction

    // the largest limit that may be in force while a write settles
    function int shared_limit_bound(int p);
      int now_limit = limit_of(shared_limit_reg, p);
      int old_limit = limit_of(shared_limit_previous, p);
      if (shared_limit_changing && old_limit > now_limit)
        return old_limit;
      return now_limit;
    endfunction

    function void register_write(int address, logic [31:0] data);
      case (address)
        REG_STATUS: status = status & ~data[9:0];
        REG_THRESHOLD: begin
          threshold_reg = data & FIELD3_MASK;
          threshold_changing = 1;
        end
        REG_WEIGHT: weight_reg = data;
        REG_SHARED_LIMIT: begin
          shared_limit_previous = shared_limit_reg;
          shared_limit_changing = 1;
          shared_limit_reg = data & FIELD3_MASK;
        end
        default: ;
      endcase
    endfunction

    function void register_settled();
      if (threshold_changing)
        threshold_stable_from = now;
      threshold_changing = 0;
      shared_limit_changing = 0;
      shared_limit_previous = shared_limit_reg;
    endfunction

    // STATUS.terminated as an access performed at a clock edge in [from, to] reads it. A bit set at an
    // edge before `from` and after the last clear ended is 1, a bit with no set since that clear began
    // up to `to` is 0, and the rest is unknown.
    function logic [31:0] terminated_expected(longint from, longint to, output logic [31:0] unknown);
      logic [31:0] value = 0;
      unknown = 0;
      for (int i = 0; i < INPUTS; i++) begin
        bit surely = 0;
        bit maybe = 0;
        foreach (terminated_sets[i][k]) begin
          if (terminated_sets[i][k] > clear_to[i] && terminated_sets[i][k] < from)
            surely = 1;
          if (terminated_sets[i][k] <= to)
            maybe = 1;
        end
        if (surely)
          value[4 + i] = 1;
        else if (maybe)
          unknown[4 + i] = 1;
      end
      return value;
    endfunction

    // a write that clears STATUS.terminated, performed at an edge in [from, to]
    function void terminated_cleared(logic [31:0] data, longint from, longint to);
      for (int i = 0; i < INPUTS; i++)
        if (data[4 + i]) begin
          while (terminated_sets[i].size() > 0 && terminated_sets[i][0] < from)
            void'(terminated_sets[i].pop_front());
          clear_from[i] = from;
          clear_to[i] = to;
        end
    endfunction

    function int free_cells(int i, int o);
      int used = 0;
      for (int c = 0; c < CLASSES; c++)
        used += occupancy[i][o][c];
      return CELLS - used;
    endfunction

    function logic [31:0] register_value(int address);
      if (address >= REG_FREE && address < REG_FREE + INPUTS * OUTPUTS)
        return 32'(free_cells((address - REG_FREE) / 2, (address - REG_FREE) % 2));
      case (address)
        REG_ID: return ID_VALUE;
        REG_STATUS: return 32'(status);
        REG_THRESHOLD: return threshold_reg;
        REG_WEIGHT: return weight_reg;
        REG_SHARED_LIMIT: return shared_limit_reg;
        default: return 0;
      endcase
    endfunction

    // reset of the core, port by port as its ready falls

    function void reset_input(int i);
      for (int p = 0; p < PRIORITIES; p++) begin
        held[i][p] = 0;
        credit_unsure[i][p] = 0;
        open[i][p] = 0;
        open_dest[i][p] = 0;
        open_flits[i][p] = 0;
        open_cells[i][p] = 0;
        partial_valid[i][p] = 0;
        dropping[i][p] = 0;
        drop_flits[i][p] = 0;
        last_flit[i][p] = -100;
        credits_issued[i][p] = 0;
        cells_in[i][p] = 0;
        cells_out[i][p] = 0;
        last_credit[i][p] = 0;
        terminated_at[i][p] = -1;
        slot_ready[i][p].delete();
        slot_last_release[i][p] = -10;
        pool[i][p].delete();
      end
      port_up[i] = 0;
      up_since[i] = 0;
      for (int p = 0; p < PRIORITIES; p++) begin
        slot_cells[i][p].delete();
        for (int o = 0; o < OUTPUTS; o++)
          granted_unsent[i][p][o] = 0;
      end
      for (int o = 0; o < OUTPUTS; o++)
        for (int c = 0; c < CLASSES; c++)
          xp_occupancy[i][o][c] = 0;
      releases[i].delete();
      guesses[i].delete();
      guesses[i].push_back(0);
      tracking[i] = 1;
      tracked_until[i] = now;
    endfunction

    function void reset_output(int o);
      for (int i = 0; i < INPUTS; i++) begin
        for (int p = 0; p < PRIORITIES; p++)
          expected[i][p][o].delete();
        for (int c = 0; c < CLASSES; c++)
          occupancy[i][o][c] = 0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        hold_open[o][c] = 0;
        hold_src[o][c] = 0;
        down_count[o][c] = 0;
        cells_sent_out[o][c] = 0;
        served_last[o][c] = -1;
        starts_judged_by[o][c] = 0;
        for (int i = 0; i < INPUTS; i++) begin
          xp_cells[i][o][c].delete();
          xp_first[i][o][c] = 0;
          saturating[i][o][c] = 0;
          saturating_seen[i][o][c] = -100;
        end
      end
      second_due[o] = 0;
      parity_known[o] = 0;
      last_cell_start[o] = -10;
      order_active[o] = 0;
    endfunction

    // ingress credits

    function int slots_lower_bound(int i, int p);
      return slot_ready[i][p].size() + (partial_valid[i][p] ? 1 : 0);
    endfunction

    // A cell can leave its slot no earlier than the cycle after its last flit is sampled, and each port
    // grants at most one cell every two cycles, so this count never exceeds the cells really in the slots.
    function void release_slots(int i, longint cycle);
      for (int p = 0; p < PRIORITIES; p++)
        if (slot_ready[i][p].size() > 0 && slot_ready[i][p][0] <= cycle - 1 && slot_last_release[i][p] <= cycle - 3) begin
          void'(slot_ready[i][p].pop_front());
          slot_last_release[i][p] = cycle - 1;
        end
    endfunction

    function string credit_state(int i);
      string text = "held/slots by priority";
      for (int p = 0; p < PRIORITIES; p++)
        text = {text, $sformatf(" %0d/%0d", held[i][p], slots_held(i, p))};
      return {text, tracking[i] ? $sformatf(", %0d grant guesses", guesses[i].size()) : {", grants not tracked: ", tracking_reason[i]}};
    endfunction

    // nothing of the priority in the slice or on its way, as far as the monitor can tell
    function bit surely_idle(int i, int p, longint cycle);
      return cells_in[i][p] == cells_out[i][p] && !partial_valid[i][p] && !open[i][p] && cycle - last_flit[i][p] > 4;
    endfunction

    // The slots count is a lower bound, so a pulse counted as shared here is shared in the slice too.
    function void credits(int i, logic [7:0] pulses, longint cycle);
      int ahead[PRIORITIES];
      int shared_pulses = 0;
      int shared_after = 0;
      int total_after = 0;
      release_slots(i, cycle);
      track_slots(i, cycle);
      for (int p = 0; p < PRIORITIES; p++)
        ahead[p] = held[i][p] + slots_held(i, p);
      for (int p = 0; p < PRIORITIES; p++)
        if (pulses[p]) begin
          if (ahead[p] >= 1 + shared_limit_bound(p))
            fail($sformatf("in%0d: credit of priority %0d with %0d already outstanding, limit 1+%0d", i, p, ahead[p], shared_limit_bound(p)));
          if (!credit_unsure[i][p]) begin
            if (held[i][p] >= 2)
              fail($sformatf("in%0d: credit of priority %0d while the sender holds %0d unspent", i, p, held[i][p]));
            else if (held[i][p] >= 1 && surely_idle(i, p, cycle))
              fail($sformatf("in%0d: shared credit of priority %0d, which is idle (%s)", i, p, credit_state(i)));
            if (ahead[p] >= 1)
              shared_pulses++;
          end
          held[i][p]++;
          last_credit[i][p] = cycle;
          credits_issued[i][p]++;
        end
      if (shared_pulses > 1)
        fail($sformatf("in%0d: %0d shared credits in one cycle (pulses %b, %s)", i, shared_pulses, pulses, credit_state(i)));
      for (int p = 0; p < PRIORITIES; p++) begin
        int count = held[i][p] + slots_held(i, p);
        total_after += count;
        if (count > 1)
          shared_after += count - 1;
      end
      if (pulses != 0 && shared_after > SHARED_SLOTS)
        fail($sformatf("in%0d: %0d shared credits outstanding, more than %0d (%s)", i, shared_after, SHARED_SLOTS, credit_state(i)));
      else if (pulses != 0 && total_after > PRIORITIES + SHARED_SLOTS)
        fail($sformatf("in%0d: %0d credits outstanding (%s)", i, total_after, credit_state(i)));
    endfunction

    // A priority with no cell in the slice and no credit at the sender must get its private credit. A
    // terminator takes no slot, so one still in the slice is no reason to hold the credit back.
    function void check_private_credit(int i, longint cycle);
      if (!port_up[i] || cycle - up_since[i] < 4)
        return;
      for (int p = 0; p < PRIORITIES; p++)
        if (held[i][p] == 0 && cells_in[i][p] == cells_out[i][p] && !partial_valid[i][p] && !credit_unsure[i][p]
            && cycle - last_credit[i][p] > 4 && cycle - last_flit[i][p] > 4)
          fail($sformatf("in%0d: priority %0d has no credit and nothing in the slice, but no credit was issued", i, p));
    endfunction

    function void port_changed(int i, bit up, longint cycle);
      if (up && !port_up[i])
        up_since[i] = cycle;
      if (!up && port_up[i]) begin
        for (int p = 0; p < PRIORITIES; p++) begin
          if (open[i][p])
            cut_packet(i, p);
          dropping[i][p] = 0;
          held[i][p] = 0;
          credit_unsure[i][p] = 0;
        end
      end
      port_up[i] = up;
    endfunction


    // exact slot tracking

    function void track_cell(int i, int p, int dest, longint ready, bit terminator, bit last);
      slot_cell_t entry;
      xp_cell_t entered;
      entered.last = last;
      entered.earliest = ready;
      entered.latest = NEVER;
      entered.picked = NEVER;
      xp_cells[i][dest][p].push_back(entered);
      entry.number = xp_first[i][dest][p] + xp_cells[i][dest][p].size() - 1;
      entry.dest = dest;
      entry.ready = ready;
      entry.terminator = terminator;
      entry.egressed = 0;
      slot_cells[i][p].push_back(entry);
    endfunction

    function int guessed(bit [31:0] guess, int p);
      return int'(guess[4*p +: 4]);
    endfunction

    function bit grant_cycle(longint cycle, output bit known);
      for (int o = 0; o < OUTPUTS; o++)
        if (parity_known[o]) begin
          known = 1;
          return int'(cycle % 2) == start_parity[o];
        end
      known = 0;
      return 0;
    endfunction

    // cells of priority p in the slots as the credits on the pins now saw them; a terminator holds no slot
    function int slots_held(int i, int p);
      int least = 1000;
      if (!tracking[i])
        return slots_lower_bound(i, p);
      foreach (guesses[i][g]) begin
        int count = partial_valid[i][p] ? 1 : 0;
        for (int k = guessed(guesses[i][g], p); k < slot_cells[i][p].size(); k++)
          if (!slot_cells[i][p][k].terminator)
            count++;
        if (count < least)
          least = count;
      end
      return least;
    endfunction

    function void stop_tracking(int i, string reason);
      if (tracking[i])
        tracking_reason[i] = reason;
      tracking[i] = 0;
    endfunction

    function bit guess_admits(int i, bit [31:0] guess, int o, int c);
      int occupancy_seen[CLASSES];
      int free = CELLS;
      int empty = 0;
      for (int k = 0; k < CLASSES; k++)
        occupancy_seen[k] = xp_occupancy[i][o][k];
      for (int q = 0; q < PRIORITIES; q++)
        for (int k = 0; k < guessed(guess, q); k++)
          if (slot_cells[i][q][k].dest == o)
            occupancy_seen[q]++;
      for (int k = 0; k < CLASSES; k++) begin
        free -= occupancy_seen[k];
        if (occupancy_seen[k] == 0)
          empty++;
      end
      if (free <= 0)
        return 0;
      if ((longint'(occupancy_seen[c]) << threshold(c)) >= longint'(free))
        return 0;
      return occupancy_seen[c] == 0 || free > empty;
    endfunction

    // the grant of odd cycle `cycle`, for every guess
    function void emulate_grant(int i, longint cycle);
      bit [31:0] successors[$];
      while (releases[i].size() > 0 && releases[i][0].at <= cycle) begin
        xp_occupancy[i][releases[i][0].dest][releases[i][0].c]--;
        void'(releases[i].pop_front());
      end
      foreach (guesses[i][g]) begin
        bit [7:0] candidates = 0;
        for (int p = 0; p < PRIORITIES; p++) begin
          int k = guessed(guesses[i][g], p);
          if (k < slot_cells[i][p].size() && slot_cells[i][p][k].ready <= cycle && guess_admits(i, guesses[i][g], slot_cells[i][p][k].dest, p))
            candidates[p] = 1;
        end
        if (candidates[7])
          candidates = 8'h80;
        else if (candidates[6])
          candidates = 8'h40;
        if (candidates == 0)
          successors.push_back(guesses[i][g]);
        for (int p = 0; p < PRIORITIES; p++)
          if (candidates[p]) begin
            bit [31:0] guess = guesses[i][g];
            bit seen = 0;
            guess[4*p +: 4] = guess[4*p +: 4] + 4'd1;
            foreach (successors[n])
              if (successors[n] == guess)
                seen = 1;
            if (!seen)
              successors.push_back(guess);
          end
      end
      guesses[i] = successors;
      if (guesses[i].size() > GUESSES)
        stop_tracking(i, $sformatf("%0d ways the round robin may have gone", guesses[i].size()));
    endfunction

    // cells that every guess has granted leave the slots for the crosspoint counts
    function void settle_guesses(int i);
      for (int p = 0; p < PRIORITIES; p++) begin
        int least = 16;
        foreach (guesses[i][g])
          if (guessed(guesses[i][g], p) < least)
            least = guessed(guesses[i][g], p);
        if (!tracking[i] || least == 16)
          continue;
        repeat (least)
          grant_front(i, p, tracked_until[i]);
        foreach (guesses[i][g])
          guesses[i][g][4*p +: 4] = guesses[i][g][4*p +: 4] - 4'(least);
      end
    endfunction

    function void grant_front(int i, int p, longint by);
      slot_cell_t entry = slot_cells[i][p].pop_front();
      int k = xp_index(i, entry.dest, p, entry.number);
      if (k >= 0 && xp_cells[i][entry.dest][p][k].latest > by)
        xp_cells[i][entry.dest][p][k].latest = by;
      xp_occupancy[i][entry.dest][p]++;
      if (!entry.egressed)
        granted_unsent[i][p][entry.dest]++;
    endfunction

    // grants up to two cycles back lower the counts that the credits on the pins now were issued from
    function void track_slots(int i, longint cycle);
      bit known;
      bit empty = 1;
      if (!tracking[i]) begin
        for (int p = 0; p < PRIORITIES; p++)
          if (slot_cells[i][p].size() > 0)
            empty = 0;
        void'(grant_cycle(cycle, known));
        if (empty && !threshold_changing && known) begin
          guesses[i].delete();
          guesses[i].push_back(0);
          tracking[i] = 1;
        end
      end
      while (tracked_until[i] < cycle - 2) begin
        longint grant = ++tracked_until[i];
        if (!tracking[i])
          continue;
        if (grant_cycle(grant, known)) begin
          if (threshold_changing)
            stop_tracking(i, "threshold write in progress");
          else
            emulate_grant(i, grant);
        end else if (!known)
          for (int p = 0; p < PRIORITIES; p++)
            if (slot_cells[i][p].size() > 0 && slot_cells[i][p][0].ready <= grant)
              stop_tracking(i, "grant cycles not known yet");
        settle_guesses(i);
        if (tracking[i])
          not_granted_by(i, grant);
      end
      tracked_cycles++;
      if (tracking[i] && guesses[i].size() == 1)
        exact_cycles++;
    endfunction

    // a entry on the egress pins was granted, with every older entry of its port and priority
    function void track_egress(int i, int p, int o, bit terminator);
      int position = -1;
      release_t freed;
      freed.at = now;
      freed.dest = o;
      freed.c = p;
      releases[i].push_back(freed);
      if (granted_unsent[i][p][o] > 0) begin
        granted_unsent[i][p][o]--;
        return;
      end
      foreach (slot_cells[i][p][k])
        if (position < 0 && slot_cells[i][p][k].dest == o && !slot_cells[i][p][k].egressed)
          position = k;
      if (position < 0) begin
        stop_tracking(i, $sformatf("cell of priority %0d for out%0d not in the slots", p, o));
        return;
      end
      if (slot_cells[i][p][position].terminator != terminator)
        stop_tracking(i, $sformatf("terminator of priority %0d out of place", p));
      slot_cells[i][p][position].egressed = 1;
      if (tracking[i]) begin
        bit [31:0] kept[$];
        foreach (guesses[i][g])
          if (guessed(guesses[i][g], p) > position)
            kept.push_back(guesses[i][g]);
        if (kept.size() == 0) begin
          fail($sformatf("in%0d: cell of priority %0d left for out%0d, but no grant that the specification allows took it", i, p, o));
          stop_tracking(i, "no guess left");
        end else
          guesses[i] = kept;
      end
      if (!tracking[i]) begin
        repeat (position + 1)
          grant_front(i, p, now - 6);
        return;
      end
      settle_guesses(i);
    endfunction

    // ingress flits

    function void store_cell(int i, int p, flit_t first, bit two, flit_t second, longint cycle);
      int o = open_dest[i][p];
      expected[i][p][o].push_back(first);
      if (two)
        expected[i][p][o].push_back(second);
      pool[i][p].push_back(o);
      slot_ready[i][p].push_back(cycle + 1);
      track_cell(i, p, o, cycle + 2, 0, two ? second.eop : first.eop);
      cells_in[i][p]++;
      open_cells[i][p]++;
    endfunction

    // The terminator is queued at the cut behind the packet's last complete cell, with no slot and no
    // credit, and sets STATUS.terminated at the next edge. A partly received cell is discarded.
    function void cut_packet(int i, int p);
      int o = open_dest[i][p];
      partial_valid[i][p] = 0;
      if (open_cells[i][p] > 0) begin
        flit_t terminator;
        terminator.data = 0;
        terminator.sop = 0;
        terminator.eop = 1;
        terminator.first = 1;
        terminator.last = 1;
        terminator.ingress_cycle = -1;
        expected[i][p][o].push_back(terminator);
        pool[i][p].push_back(o + 2);
        track_cell(i, p, o, now + 2, 1, 1);
        status[4 + i] = 1;
        terminated_sets[i].push_back(now + 1);
        terminated_at[i][p] = now;
        terminators[i]++;
      end
      open[i][p] = 0;
      open_flits[i][p] = 0;
      open_cells[i][p] = 0;
    endfunction

    function void violation(int i, int p, bit rest_follows, int position);
      status[i] = 1;
      violations[i]++;
      dropping[i][p] = rest_follows;
      drop_flits[i][p] = position + 1;
    endfunction

    // A dropped flit that starts a cell spends a credit, and the slice may or may not count it as returned.
    function void spend_dropped(int i, int p);
      if (held[i][p] > 0) begin
        held[i][p]--;
        credit_unsure[i][p] = 1;
      end
    endfunction

    function void ingress(int i, longint cycle, bit sop, bit eop, int p, int dest, logic [127:0] data);
      flit_t flit;
      flit.data = data;
      flit.sop = sop;
      flit.eop = eop;
      flit.ingress_cycle = cycle + 1;
      last_flit[i][p] = cycle;
      if (sop) begin
        if (open[i][p]) begin
          // restart before the eop of the open packet
          cut_packet(i, p);
          spend_dropped(i, p);
          violation(i, p, !eop, 0);
          return;
        end
        if (dropping[i][p]) begin
          spend_dropped(i, p);
          violation(i, p, !eop, 0);
          return;
        end
        if (held[i][p] == 0) begin
          violation(i, p, !eop, 0);
          return;
        end
        held[i][p]--;
        open[i][p] = 1;
        open_dest[i][p] = dest;
        open_flits[i][p] = 1;
        open_cells[i][p] = 0;
        flit.first = 1;
        flit.last = eop;
        if (eop) begin
          store_cell(i, p, flit, 0, flit, cycle);
          open[i][p] = 0;
        end else begin
          partial[i][p] = flit;
          partial_valid[i][p] = 1;
        end
        return;
      end
      if (dropping[i][p]) begin
        if (drop_flits[i][p] % 2 == 0)
          spend_dropped(i, p);
        drop_flits[i][p]++;
        if (eop)
          dropping[i][p] = 0;
        return;
      end
      if (!open[i][p]) begin
        fail($sformatf("bench: in%0d priority %0d flit outside a packet", i, p));
        return;
      end
      if (open_flits[i][p] % 2 == 0) begin
        if (held[i][p] == 0) begin
          int position = open_flits[i][p];
          cut_packet(i, p);
          violation(i, p, !eop, position);
          return;
        end
        held[i][p]--;
        open_flits[i][p]++;
        flit.first = 1;
        flit.last = eop;
        if (eop) begin
          store_cell(i, p, flit, 0, flit, cycle);
          open[i][p] = 0;
          open_cells[i][p] = 0;
        end else begin
          partial[i][p] = flit;
          partial_valid[i][p] = 1;
        end
        return;
      end
      open_flits[i][p]++;
      flit.first = 0;
      flit.last = 1;
      partial_valid[i][p] = 0;
      store_cell(i, p, partial[i][p], 1, flit, cycle);
      if (eop) begin
        open[i][p] = 0;
        open_cells[i][p] = 0;
      end
    endfunction

    // egress

    function void start_recording(int o);
      recorded_src[o].delete();
      recorded_class[o].delete();
      recorded_cycle[o].delete();
      recorded_terminator[o].delete();
      record_cells[o] = 1;
    endfunction

    // an egressed cell was granted, with every older cell of its input and priority
    function void cell_left(int i, int p, int o, bit terminator);
      if (occupancy[i][o][p] == 0) begin
        while (pool[i][p].size() > 0) begin
          int dest = pool[i][p].pop_front() % 2;
          occupancy[i][dest][p]++;
          if (dest == o)
            break;
        end
      end
      if (occupancy[i][o][p] > 0)
        occupancy[i][o][p]--;
      else
        fail($sformatf("out%0d: cell of in%0d priority %0d that the model does not hold", o, i, p));
      trim_slots(i, p);
      if (!terminator)
        cells_out[i][p]++;
    endfunction

    // cells of the pool that still hold a slot, leaving out terminators
    function int pooled_cells(int i, int p);
      int count = 0;
      foreach (pool[i][p][k])
        if (pool[i][p][k] < 2)
          count++;
      return count;
    endfunction

    function void trim_slots(int i, int p);
      while (slot_ready[i][p].size() > pooled_cells(i, p))
        void'(slot_ready[i][p].pop_front());
    endfunction

    function bit packet_ends_in_cell(int o, int i, int p, flit_t head);
      if (head.last)
        return head.eop;
      return expected[i][p][o].size() > 0 && expected[i][p][o][0].eop;
    endfunction

    function void egress(int o, longint cycle, bit valid, bit sop, bit eop, int p, int src, logic [127:0] data,
                         bit credit_check, bit zero_load, bit relaxed);
      flit_t head;
      if (second_due[o] && cycle >= second_cycle[o] && !relaxed && !(valid && cycle == second_cycle[o])) begin
        fail($sformatf("out%0d: second flit of the cell from in%0d priority %0d not in the cycle after its first", o, second_src[o], second_prio[o]));
        second_due[o] = 0;
      end
      if (!valid) begin
        if (sop || eop || p != 0 || src != 0 || data != 0)
          fail($sformatf("out%0d: outputs not 0 without valid (sop %0d eop %0d prio %0d src %0d data %h)", o, sop, eop, p, src, data));
        return;
      end
      flits_out[o]++;
      if (expected[src][p][o].size() == 0) begin
        fail($sformatf("out%0d: unexpected flit from in%0d priority %0d (sop %0d eop %0d data %h)", o, src, p, sop, eop, data));
        second_due[o] = 0;
        return;
      end
      head = expected[src][p][o].pop_front();
      flits_from[src]++;
      if (head.data !== data || head.sop != sop || head.eop != eop)
        fail($sformatf("out%0d: in%0d priority %0d flit sop %0d eop %0d data %h, expected sop %0d eop %0d data %h",
                       o, src, p, sop, eop, data, head.sop, head.eop, head.data));

      if (second_due[o]) begin
        if (head.first || src != second_src[o] || p != second_prio[o])
          fail($sformatf("out%0d: second flit of the cell from in%0d priority %0d did not follow its first", o, second_src[o], second_prio[o]));
        second_due[o] = 0;
      end else if (!head.first) begin
        fail($sformatf("out%0d: in%0d priority %0d second flit of a cell without its first", o, src, p));
      end

      if (head.first) begin
        if (cycle - last_cell_start[o] < 2)
          fail($sformatf("out%0d: cells start %0d cycle apart", o, cycle - last_cell_start[o]));
        if (parity_known[o] && int'(cycle % 2) != start_parity[o])
          fail($sformatf("out%0d: cell starts in a cycle of the other parity", o));
        parity_known[o] = 1;
        start_parity[o] = int'(cycle % 2);
        last_cell_start[o] = cycle;
        if (hold_open[o][p] && hold_src[o][p] != src)
          fail($sformatf("out%0d: class %0d held by in%0d, but a cell of in%0d was sent", o, p, hold_src[o][p], src));
        if (mark_picked(src, o, p) && !hold_open[o][p])
          judge_start(o, p, src, sop);
        served_last[o][p] = src;
        if (order_active[o])
          check_order(o, p, src);
        if (credit_check) begin
          if (down_count[o][p] <= 0)
            fail($sformatf("out%0d: cell of class %0d sent without a downstream credit", o, p));
          else
            down_count[o][p]--;
        end
        if (sop && !packet_ends_in_cell(o, src, p, head)) begin
          hold_open[o][p] = 1;
          hold_src[o][p] = src;
        end
        if (!head.last) begin
          second_due[o] = 1;
          second_cycle[o] = cycle + 1;
          second_src[o] = src;
          second_prio[o] = p;
        end
        cells_sent_out[o][p]++;
        if (record_cells[o]) begin
          recorded_src[o].push_back(src);
          recorded_class[o].push_back(p);
          recorded_cycle[o].push_back(cycle);
          recorded_terminator[o].push_back(head.ingress_cycle < 0);
        end
        track_egress(src, p, o, head.ingress_cycle < 0);
        cell_left(src, p, o, head.ingress_cycle < 0);
      end
      if (eop)
        hold_open[o][p] = 0;

      if (head.ingress_cycle >= 0) begin
        int latency = int'(cycle - head.ingress_cycle);
        if (latency > max_latency)
          max_latency = latency;
        if (latency < min_latency)
          min_latency = latency;
        if (zero_load) begin
          int low = (head.first && head.last) ? 7 : 8;
          if (latency > 11)
            fail($sformatf("out%0d: latency %0d cycles with no contention, limit 11", o, latency));
          else if (latency_exact && (latency < low || latency > 9))
            fail($sformatf("out%0d: latency %0d cycles with no contention, stated 8 or 9", o, latency));
        end
      end
    endfunction

    // the slice let a cell go while the downstream port was down; its credits were cleared
    function void egress_idle_check(int o, bit valid);
      if (valid)
        fail($sformatf("out%0d: flit sent while the downstream port is down", o));
    endfunction

    function void downstream_credits(int o, logic [CLASSES-1:0] pulses);
      for (int c = 0; c < CLASSES; c++)
        if (pulses[c]) begin
          if (down_count[o][c] >= DOWNSTREAM_MAX)
            status[8 + o] = 1;
          else
            down_count[o][c]++;
        end
    endfunction

    function void downstream_down(int o);
      for (int c = 0; c < CLASSES; c++)
        down_count[o][c] = 0;
    endfunction

    // drain order: strict for 7 and 6, weighted round robin below, inputs round robin within a class

    function void order_begin(int o);
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++)
          foreach (pool[i][p][k])
            if (pool[i][p][k] % 2 == o)
              fail($sformatf("bench: drain order check on out%0d with cells still in the slots of in%0d", o, i));
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < INPUTS; i++)
          order_cells[o][c][i] = occupancy[i][o][c];
        order_last_input[o][c] = -1;
      end
      wrr_turn[o] = -1;
      wrr_used[o] = 0;
      wrr_first_turn[o] = 1;
      order_checked[o] = 0;
      order_active[o] = 1;
    endfunction

    function int class_cells(int o, int c);
      int total = 0;
      for (int i = 0; i < INPUTS; i++)
        total += order_cells[o][c][i];
      return total;
    endfunction

    function bit eligible(int o, int c);
      return class_cells(o, c) > 0 && down_count[o][c] > 0;
    endfunction

    function void check_order(int o, int c, int src);
      int want = -1;
      if (eligible(o, 7))
        want = 7;
      else if (eligible(o, 6))
        want = 6;
      else if (wrr_turn[o] >= 0) begin
        // the turn in progress when the drain began may have started earlier
        if (eligible(o, wrr_turn[o]) && wrr_used[o] < weight(wrr_turn[o]) + 1 && !(wrr_first_turn[o] && c != wrr_turn[o]))
          want = wrr_turn[o];
        else
          for (int k = 1; k <= 6; k++) begin
            int candidate = (wrr_turn[o] - k + 6) % 6;
            if (eligible(o, candidate)) begin
              want = candidate;
              break;
            end
          end
      end
      if (want >= 0 && c != want)
        fail($sformatf("out%0d: class %0d sent where class %0d was due (turn %0d, %0d cells of it)", o, c, want, wrr_turn[o], wrr_used[o]));
      if (class_cells(o, c) == 0) begin
        fail($sformatf("out%0d: class %0d sent with no cell of it queued", o, c));
        return;
      end
      if (!hold_open[o][c] && order_last_input[o][c] >= 0) begin
        for (int k = 1; k <= INPUTS; k++) begin
          int candidate = (order_last_input[o][c] + k) % INPUTS;
          if (order_cells[o][c][candidate] > 0) begin
            if (candidate != src)
              fail($sformatf("out%0d: class %0d served in%0d after in%0d, in%0d was due", o, c, src, order_last_input[o][c], candidate));
            break;
          end
        end
      end
      if (order_cells[o][c][src] > 0)
        order_cells[o][c][src]--;
      else
        fail($sformatf("out%0d: class %0d cell from in%0d, which had none queued", o, c, src));
      order_last_input[o][c] = src;
      if (c < 6) begin
        if (c == wrr_turn[o])
          wrr_used[o]++;
        else begin
          if (wrr_turn[o] >= 0)
            wrr_first_turn[o] = 0;
          wrr_turn[o] = c;
          wrr_used[o] = 1;
        end
      end
      order_checked[o]++;
      if (class_cells(o, 0) + class_cells(o, 1) + class_cells(o, 2) + class_cells(o, 3) + class_cells(o, 4)
          + class_cells(o, 5) + class_cells(o, 6) + class_cells(o, 7) == 0)
        order_active[o] = 0;
    endfunction

    // start order

    function int xp_index(int i, int o, int c, longint number);
      longint k = number - xp_first[i][o][c];
      if (k < 0 || k >= xp_cells[i][o][c].size())
        return -1;
      return int'(k);
    endfunction

    // after every guess is extended to grant cycle `grant`, a cell that no guess has granted comes later
    function void not_granted_by(int i, longint grant);
      for (int p = 0; p < PRIORITIES; p++) begin
        int most = 0;
        foreach (guesses[i][g])
          if (guessed(guesses[i][g], p) > most)
            most = guessed(guesses[i][g], p);
        for (int k = most; k < slot_cells[i][p].size(); k++) begin
          int n = xp_index(i, slot_cells[i][p][k].dest, p, slot_cells[i][p][k].number);
          if (n >= 0 && xp_cells[i][slot_cells[i][p][k].dest][p][n].earliest <= grant)
            xp_cells[i][slot_cells[i][p][k].dest][p][n].earliest = grant + 1;
        end
      end
    endfunction

    // A cell on the egress pins now was picked 4 cycles ago, so it was granted 2 cycles before that.
    function bit mark_picked(int i, int o, int c);
      foreach (xp_cells[i][o][c][k])
        if (xp_cells[i][o][c][k].picked == NEVER) begin
          xp_cells[i][o][c][k].picked = now - 4;
          if (xp_cells[i][o][c][k].latest > now - 6)
            xp_cells[i][o][c][k].latest = now - 6;
          return 1;
        end
      return 0;
    endfunction

    // ready flags in three values, with 2 where the model cannot tell
    function int and3(int a, int b);
      if (a == 0 || b == 0)
        return 0;
      return a == 1 && b == 1 ? 1 : 2;
    endfunction

    function int or3(int a, int b);
      if (a == 1 || b == 1)
        return 1;
      return a == 0 && b == 0 ? 0 : 2;
    endfunction

    // Cells are granted in order, so a later cell granted by the cycle means an earlier one was too.
    function int granted_from(int i, int o, int c, int first, longint grant);
      bit unknown = 0;
      for (int k = first; k < xp_cells[i][o][c].size(); k++) begin
        if (xp_cells[i][o][c][k].latest <= grant)
          return 1;
        if (xp_cells[i][o][c][k].earliest <= grant && k == first)
          unknown = 1;
      end
      return unknown ? 2 : 0;
    endfunction

    // first cell of X(i,o) class c still unpicked at the decision, or its first last cell
    function int first_unpicked(int i, int o, int c, longint decision, bit last);
      foreach (xp_cells[i][o][c][k])
        if ((xp_cells[i][o][c][k].picked == NEVER || xp_cells[i][o][c][k].picked > decision - 2)
            && (!last || xp_cells[i][o][c][k].last))
          return k;
      return -1;
    endfunction

    function bit admits_counts(int occupancy_seen[CLASSES], int c);
      int free = CELLS;
      int empty = 0;
      for (int k = 0; k < CLASSES; k++) begin
        free -= occupancy_seen[k];
        if (occupancy_seen[k] == 0)
          empty++;
      end
      if (free <= 0)
        return 0;
      if ((longint'(occupancy_seen[c]) << threshold(c)) >= longint'(free))
        return 0;
      return occupancy_seen[c] == 0 || free > empty;
    endfunction

    // The flag registered before decision T counts grants up to T-2 and releases of picks up to T-4.
    // Admission falls as any occupancy rises, so the bounds on the grant cycles bound the answer.
    function int refuses(int i, int o, int c, longint decision);
      int least[CLASSES];
      int most[CLASSES];
      if (threshold_changing || threshold_stable_from > decision - 1)
        return 2;
      for (int k = 0; k < CLASSES; k++) begin
        least[k] = 0;
        most[k] = 0;
        foreach (xp_cells[i][o][k][n]) begin
          if (xp_cells[i][o][k][n].picked <= decision - 4)
            continue;
          if (xp_cells[i][o][k][n].latest <= decision - 2)
            least[k]++;
          if (xp_cells[i][o][k][n].earliest <= decision - 2)
            most[k]++;
        end
      end
      if (admits_counts(most, c))
        return 0;
      if (!admits_counts(least, c))
        return 1;
      return 2;
    endfunction

    function string ready_text(int value);
      return value == 1 ? "ready" : value == 0 ? "not ready" : "unknown";
    endfunction

    // A class that no packet holds starts from the first ready input after the one served last, and
    // from the first input with a cell only when none is ready.
    function void judge_start(int o, int c, int src, bit sop);
      longint decision = now - 4;
      int remaining[INPUTS];
      int ready[INPUTS];
      bit any_ready = 0;
      bit ready_known = 1;
      bit remaining_known = 1;
      bit none_other = 1;
      string text = "";
      if (!sop) begin
        starts_skipped++;
        return;
      end
      for (int j = 0; j < INPUTS; j++) begin
        int head = first_unpicked(j, o, c, decision, 0);
        int last = first_unpicked(j, o, c, decision, 1);
        int whole = last < 0 ? 0 : granted_from(j, o, c, last, decision - 2);
        int saturated = saturating_seen[j][o][c] >= now - 2 ? 2 : 0;
        remaining[j] = head < 0 ? 0 : granted_from(j, o, c, head, decision - 2);
        ready[j] = and3(remaining[j], or3(or3(whole, saturated), refuses(j, o, c, decision)));
        any_ready |= ready[j] == 1;
        ready_known &= ready[j] != 2;
        remaining_known &= remaining[j] != 2;
        if (j != src && ready[j] != 0)
          none_other = 0;
        text = {text, $sformatf(" in%0d %s,", j, ready_text(ready[j]))};
      end
      if (ready[src] == 0 && any_ready) begin
        fail($sformatf("out%0d: class %0d started a packet of in%0d, whose crosspoint held its oldest packet neither whole nor refused the class, while another input was ready (%s served last in%0d)",
                       o, c, src, text, served_last[o][c]));
        starts_judged++;
        starts_judged_by[o][c]++;
        return;
      end
      if (ready_known && served_last[o][c] >= 0 && (any_ready || remaining_known)) begin
        int due = -1;
        for (int k = 1; k <= INPUTS && due < 0; k++) begin
          int j = (served_last[o][c] + k) % INPUTS;
          if (any_ready ? ready[j] == 1 : remaining[j] == 1)
            due = j;
        end
        if (due != src)
          fail($sformatf("out%0d: class %0d started a packet of in%0d where in%0d was due (%s served last in%0d)",
                         o, c, src, due, text, served_last[o][c]));
        starts_exact++;
        starts_judged++;
        starts_judged_by[o][c]++;
        return;
      end
      if (ready[src] == 1 || (ready[src] == 0 && none_other)) begin
        starts_judged++;
        starts_judged_by[o][c]++;
      end else
        starts_skipped++;
    endfunction

    // The 3-bit count of last cells stays at seven until its class empties. A class here may have
    // saturated while seven last cells are unpicked, and has surely emptied once every cell that may
    // have been granted two cycles ago is picked.
    function void start_tick();
      for (int i = 0; i < INPUTS; i++)
        for (int o = 0; o < OUTPUTS; o++)
          for (int c = 0; c < CLASSES; c++) begin
            int unpicked_last = 0;
            bit emptied = 1;
            while (xp_cells[i][o][c].size() > 0 && xp_cells[i][o][c][0].picked <= now - 16) begin
              void'(xp_cells[i][o][c].pop_front());
              xp_first[i][o][c]++;
            end
            foreach (xp_cells[i][o][c][k])
              if (xp_cells[i][o][c][k].picked == NEVER) begin
                if (xp_cells[i][o][c][k].last)
                  unpicked_last++;
                if (xp_cells[i][o][c][k].earliest <= now - 2)
                  emptied = 0;
              end
            if (emptied)
              saturating[i][o][c] = 0;
            if (unpicked_last >= 7)
              saturating[i][o][c] = 1;
            if (saturating[i][o][c])
              saturating_seen[i][o][c] = now;
          end
    endfunction

    // settled state: admit what the thresholds allow, as the input arbiters will when nothing moves

    function bit admits(int i, int o, int c);
      int free = free_cells(i, o);
      int empty = 0;
      for (int k = 0; k < CLASSES; k++)
        if (occupancy[i][o][k] == 0)
          empty++;
      if (free <= 0)
        return 0;
      if ((longint'(occupancy[i][o][c]) << threshold(c)) >= longint'(free))
        return 0;
      return occupancy[i][o][c] == 0 || free > empty;
    endfunction

    // cells of class c that X(i,o) admits from now on, with nothing read
    function int capacity(int i, int o, int c);
      int saved = occupancy[i][o][c];
      int count = 0;
      while (admits(i, o, c)) begin
        occupancy[i][o][c]++;
        count++;
      end
      occupancy[i][o][c] = saved;
      return count;
    endfunction

    function int expected_class(int o, int c);
      int total = 0;
      for (int i = 0; i < INPUTS; i++)
        total += expected[i][c][o].size();
      return total;
    endfunction

    function void settle_pass(bit descending);
      bit moved = 1;
      while (moved) begin
        moved = 0;
        for (int i = 0; i < INPUTS; i++)
          for (int k = 0; k < PRIORITIES; k++) begin
            int p = descending ? PRIORITIES - 1 - k : k;
            if (pool[i][p].size() > 0 && admits(i, pool[i][p][0] % 2, p)) begin
              int o = pool[i][p].pop_front() % 2;
              occupancy[i][o][p]++;
              moved = 1;
            end
          end
      end
    endfunction

    function void settle();
      int pool_copy[INPUTS][PRIORITIES][$];
      int occupancy_copy[INPUTS][OUTPUTS][CLASSES];
      int pool_first[INPUTS][PRIORITIES][$];
      int occupancy_first[INPUTS][OUTPUTS][CLASSES];
      pool_copy = pool;
      occupancy_copy = occupancy;
      settle_pass(1);
      pool_first = pool;
      occupancy_first = occupancy;
      pool = pool_copy;
      occupancy = occupancy_copy;
      settle_pass(0);
      settle_indeterminate = 0;
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++) begin
          if (pool[i][p].size() != pool_first[i][p].size())
            settle_indeterminate = 1;
          for (int o = 0; o < OUTPUTS; o++)
            if (occupancy[i][o][p] != occupancy_first[i][o][p])
              settle_indeterminate = 1;
        end
      pool = pool_first;
      occupancy = occupancy_first;
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++)
          trim_slots(i, p);
    endfunction

    // nothing moves: no cell may wait where a credit and a free class would let it go
    function void check_settled(bit [OUTPUTS-1:0] output_up);
      for (int o = 0; o < OUTPUTS; o++) begin
        if (!output_up[o])
          continue;
        for (int c = 0; c < CLASSES; c++) begin
          int queued = 0;
          bit blocked = 0;
          for (int i = 0; i < INPUTS; i++)
            queued += occupancy[i][o][c];
          if (hold_open[o][c] && open[hold_src[o][c]][c])
            blocked = 1;
          if (queued > 0 && down_count[o][c] > 0 && !blocked)
            fail($sformatf("out%0d: %0d cells of class %0d wait with %0d downstream credits", o, queued, c, down_count[o][c]));
        end
      end
    endfunction

    // A terminator holds no slot and no credit, so a credit held back for one fails here.
    function void check_credits_settled(int i);
      int count[PRIORITIES];
      int cells[PRIORITIES];
      int shared = 0;
      int total = 0;
      bit unsure = settle_indeterminate;
      if (!port_up[i])
        return;
      for (int p = 0; p < PRIORITIES; p++) begin
        cells[p] = pooled_cells(i, p) + (partial_valid[i][p] ? 1 : 0);
        count[p] = held[i][p] + cells[p];
        total += count[p];
        if (count[p] > 1)
          shared += count[p] - 1;
        unsure |= credit_unsure[i][p];
      end
      if (!unsure && shared > SHARED_SLOTS)
        fail($sformatf("in%0d: %0d shared credits outstanding when settled", i, shared));
      if (!unsure && total > PRIORITIES + SHARED_SLOTS)
        fail($sformatf("in%0d: %0d credits outstanding when settled", i, total));
      for (int p = 0; p < PRIORITIES; p++) begin
        if (credit_unsure[i][p])
          continue;
        if (count[p] == 0)
          fail($sformatf("in%0d: priority %0d holds no credit when settled", i, p));
        else if (cells[p] == 0 && held[i][p] > 2)
          fail($sformatf("in%0d: idle priority %0d holds %0d credits", i, p, held[i][p]));
        else if (!unsure && cells[p] > 0 && held[i][p] < 2 && count[p] < 1 + shared_limit(p) && shared < SHARED_SLOTS)
          fail($sformatf("in%0d: priority %0d in use settled at %0d credits, below 1+%0d, with %0d shared in use",
                         i, p, count[p], shared_limit(p), shared));
      end
    endfunction

    function int total_expected();
      int total = 0;
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++)
          for (int o = 0; o < OUTPUTS; o++)
            total += expected[i][p][o].size();
      return total;
    endfunction

    function int expected_for(int o);
      int total = 0;
      for (int i = 0; i < INPUTS; i++)
        for (int p = 0; p < PRIORITIES; p++)
          total += expected[i][p][o].size();
      return total;
    endfunction

  endclass

endpackage
