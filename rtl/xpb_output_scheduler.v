module xpb_output_scheduler #(
    parameter CLASSES = 8
) (
    input clk,
    input reset,
    input odd,
    input [CLASSES-1:0] out_credit,
    input out_peer_ready,
    output reg out_ready,
    input [31:0] weight,
    input [4*CLASSES-1:0] nonempty,
    input [4*CLASSES-1:0] startable,
    output reg [3:0] read_valid,
    output reg [CLASSES-1:0] read_class,
    input [11:0] read_prio,
    input [3:0] read_sop,
    input [3:0] read_eop,
    input [3:0] read_two,
    output reg cell_valid,
    output reg [1:0] cell_source,
    output reg [2:0] cell_prio,
    output reg cell_sop,
    output reg cell_eop,
    output reg cell_two,
    output credit_overflow
);

  localparam ROUND = CLASSES - 2;

  function [1:0] index4;
    input [3:0] onehot;
    begin
      index4 = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
    end
  endfunction

  // downstream port
  reg [CLASSES-1:0] credit_pulse;
  reg peer_ready;

  always @(posedge clk) begin
    if (reset) begin
      credit_pulse <= {CLASSES{1'b0}};
      peer_ready <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      credit_pulse <= out_credit;
      peer_ready <= out_peer_ready;
      out_ready <= 1'b1;
    end
  end

  wire peer_up = out_ready && peer_ready;

  // eligible classes and their inputs
  wire [CLASSES-1:0] eligible;
  wire [4*CLASSES-1:0] class_input;
  wire [CLASSES-1:0] overflow;
  wire [CLASSES-1:0] chosen;
  wire [3:0] chosen_input;
  reg [3:0] input_select;
  wire decide = odd && peer_up && |eligible;
  wire [2:0] selected_source_prio;

  // flags of the cell being read
  wire cell_sop_next = |(read_valid & read_sop);
  wire cell_eop_next = |(read_valid & read_eop);
  wire cell_two_next = |(read_valid & read_two);

  genvar c;
  generate
    for (c = 0; c < CLASSES; c = c + 1) begin : gen_class
      reg [7:0] credits;
      reg hold_active;
      reg [1:0] hold_input;
      reg [1:0] last;

      wire [3:0] inputs = {nonempty[3*CLASSES+c], nonempty[2*CLASSES+c], nonempty[CLASSES+c], nonempty[c]};
      wire [3:0] ready = {startable[3*CLASSES+c], startable[2*CLASSES+c], startable[CLASSES+c], startable[c]};

      // a new packet starts from an input that can feed it at the port rate when there is one
      wire [3:0] starters = |ready ? ready : inputs;
      wire [3:0] above_last = starters & ~((4'd2 << last) - 4'd1);
      wire [3:0] candidates = |above_last ? above_last : starters;
      wire [3:0] round_input = candidates & (~candidates + 4'd1);
      wire finished = cell_valid && read_class[c];
      wire holding = finished ? !cell_eop && (cell_sop || hold_active) : hold_active;
      wire [1:0] holding_input = finished && cell_sop ? cell_source : hold_input;
      wire [3:0] held_input = 4'd1 << holding_input;
      wire has_cell = holding ? |(inputs & held_input) : |inputs;
      wire spend = decide && chosen[c];

      assign eligible[c] = has_cell && credits != 8'd0;
      assign class_input[4*c +: 4] = holding ? held_input : round_input;

      assign overflow[c] = peer_up && credit_pulse[c] && !spend && credits == 8'hff;

      always @(posedge clk) begin
        if (reset || !peer_up)
          credits <= 8'd0;
        else
          credits <= credits + {7'd0, credit_pulse[c] && !overflow[c]} - {7'd0, spend};
      end

      always @(posedge clk) begin
        if (reset)
          last <= 2'd3;
        else if (spend)
          last <= index4(chosen_input);
      end

      // a started packet holds its class until its last cell
      // the hold is updated from the registered flags of the cell read in the cycle before, since
      // the flags come late through the crosspoint's head multiplexer, and the next decision is
      // made one cycle after they are registered
      always @(posedge clk) begin
        if (reset)
          hold_active <= 1'b0;
        else
          hold_active <= holding;
      end

      always @(posedge clk) begin
        hold_input <= holding_input;
      end
    end
  endgenerate

  // strict priority for the top two classes, weighted round robin below
  reg [2:0] turn;
  reg [4:0] used;
  wire [ROUND-1:0] round_eligible = eligible[ROUND-1:0];
  wire [ROUND-1:0] below_turn = round_eligible & ((1 << turn) - 1);
  wire [ROUND-1:0] round_candidates = |below_turn ? below_turn : round_eligible;
  wire [3:0] turn_weight = weight[4*turn +: 4];
  wire [ROUND-1:0] turn_select = {{ROUND-1{1'b0}}, 1'b1} << turn;
  wire keep = |(round_eligible & turn_select) && used <= {1'b0, turn_weight};
  reg [ROUND-1:0] passed;
  reg [2:0] passed_index;
  integer n;

  always @(*) begin
    passed = {ROUND{1'b0}};
    passed_index = 3'd0;
    for (n = 0; n < ROUND; n = n + 1)
      if (round_candidates[n]) begin
        passed = {{ROUND-1{1'b0}}, 1'b1} << n;
        passed_index = n[2:0];
      end
  end

  wire [ROUND-1:0] round_choice = keep ? turn_select : passed;

  assign chosen = eligible[CLASSES-1] ? {1'b1, {CLASSES-1{1'b0}}} :
                  eligible[CLASSES-2] ? {2'b01, {CLASSES-2{1'b0}}} :
                  {2'b00, round_choice};
  wire round_served = decide && !eligible[CLASSES-1] && !eligible[CLASSES-2];

  always @(posedge clk) begin
    if (reset) begin
      turn <= 3'd0;
      used <= 5'd0;
    end else if (round_served && keep) begin
      used <= used + 5'd1;
    end else if (round_served && passed_index != turn) begin
      turn <= passed_index;
      used <= 5'd1;
    end
  end

  integer m;

  always @(*) begin
    input_select = 4'd0;
    for (m = 0; m < CLASSES; m = m + 1)
      if (chosen[m])
        input_select = input_select | class_input[4*m +: 4];
  end

  assign chosen_input = input_select;

  // read request, acted on by the crosspoint in the next cycle
  always @(posedge clk) begin
    if (reset)
      read_valid <= 4'd0;
    else
      read_valid <= decide ? input_select : 4'd0;
  end

  always @(posedge clk) begin
    if (decide)
      read_class <= chosen;
  end

  assign selected_source_prio = (read_valid[0] ? read_prio[2:0] : 3'd0) | (read_valid[1] ? read_prio[5:3] : 3'd0) |
                                (read_valid[2] ? read_prio[8:6] : 3'd0) | (read_valid[3] ? read_prio[11:9] : 3'd0);

  always @(posedge clk) begin
    if (reset)
      cell_valid <= 1'b0;
    else
      cell_valid <= |read_valid;
  end

  always @(posedge clk) begin
    if (|read_valid) begin
      cell_source <= index4(read_valid);
      cell_prio <= selected_source_prio;
      cell_sop <= cell_sop_next;
      cell_eop <= cell_eop_next;
      cell_two <= cell_two_next;
    end
  end

  assign credit_overflow = |overflow;

  always @(posedge clk) begin
    if (!reset) begin
      assert ((read_valid & (read_valid - 4'd1)) == 4'd0);
      assert (!decide || (input_select != 4'd0 && (input_select & (input_select - 4'd1)) == 4'd0));
    end
  end

endmodule
