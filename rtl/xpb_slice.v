module xpb_slice #(
    parameter CLASSES = 8
) (
    input clk,
    input rst_n,
    input cfg_clk,
    input cfg_rst_n,
    input in0_valid,
    input in0_sop,
    input in0_eop,
    input [2:0] in0_prio,
    input in0_dest,
    input [127:0] in0_data,
    output [7:0] in0_credit,
    output in0_ready,
    input in0_peer_ready,
    input in1_valid,
    input in1_sop,
    input in1_eop,
    input [2:0] in1_prio,
    input in1_dest,
    input [127:0] in1_data,
    output [7:0] in1_credit,
    output in1_ready,
    input in1_peer_ready,
    input in2_valid,
    input in2_sop,
    input in2_eop,
    input [2:0] in2_prio,
    input in2_dest,
    input [127:0] in2_data,
    output [7:0] in2_credit,
    output in2_ready,
    input in2_peer_ready,
    input in3_valid,
    input in3_sop,
    input in3_eop,
    input [2:0] in3_prio,
    input in3_dest,
    input [127:0] in3_data,
    output [7:0] in3_credit,
    output in3_ready,
    input in3_peer_ready,
    output out0_valid,
    output out0_sop,
    output out0_eop,
    output [2:0] out0_prio,
    output [1:0] out0_src,
    output [127:0] out0_data,
    input [CLASSES-1:0] out0_credit,
    output out0_ready,
    input out0_peer_ready,
    output out1_valid,
    output out1_sop,
    output out1_eop,
    output [2:0] out1_prio,
    output [1:0] out1_src,
    output [127:0] out1_data,
    input [CLASSES-1:0] out1_credit,
    output out1_ready,
    input out1_peer_ready,
    input cfg_req,
    input cfg_we,
    input [7:0] cfg_addr,
    input [31:0] cfg_wdata,
    output cfg_ack,
    output [31:0] cfg_rdata,
    input scan_en,
    input [8:0] scan_in,
    output [8:0] scan_out
);

  // resets
  wire core_reset_n;
  wire cfg_reset_n;

  xpb_reset_sync u_core_reset_sync (
      .clk(clk),
      .reset_n(rst_n),
      .reset_n_synced(core_reset_n)
  );

  xpb_reset_sync u_cfg_reset_sync (
      .clk(cfg_clk),
      .reset_n(cfg_rst_n),
      .reset_n_synced(cfg_reset_n)
  );

  wire reset = !core_reset_n;
  wire cfg_reset = !cfg_reset_n;

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // write slots in even cycles, read slots in odd ones
  reg odd;

  always @(posedge clk) begin
    if (reset)
      odd <= 1'b0;
    else
      odd <= !odd;
  end

  // ingress port bundles
  wire [3:0] in_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  wire [3:0] in_sop = {in3_sop, in2_sop, in1_sop, in0_sop};
  wire [3:0] in_eop = {in3_eop, in2_eop, in1_eop, in0_eop};
  wire [11:0] in_prio = {in3_prio, in2_prio, in1_prio, in0_prio};
  wire [3:0] in_dest = {in3_dest, in2_dest, in1_dest, in0_dest};
  wire [511:0] in_data = {in3_data, in2_data, in1_data, in0_data};
  wire [3:0] in_peer_ready = {in3_peer_ready, in2_peer_ready, in1_peer_ready, in0_peer_ready};
  wire [31:0] in_credit;
  wire [3:0] in_ready;

  assign in0_credit = in_credit[7:0];
  assign in1_credit = in_credit[15:8];
  assign in2_credit = in_credit[23:16];
  assign in3_credit = in_credit[31:24];
  assign in0_ready = in_ready[0];
  assign in1_ready = in_ready[1];
  assign in2_ready = in_ready[2];
  assign in3_ready = in_ready[3];

  // egress port bundles
  wire [2*CLASSES-1:0] out_credit = {out1_credit, out0_credit};
  wire [1:0] out_peer_ready = {out1_peer_ready, out0_peer_ready};
  wire [1:0] out_valid;
  wire [1:0] out_sop;
  wire [1:0] out_eop;
  wire [5:0] out_prio;
  wire [3:0] out_src;
  wire [255:0] out_data;
  wire [1:0] out_ready;

  assign out0_valid = out_valid[0];
  assign out1_valid = out_valid[1];
  assign out0_sop = out_sop[0];
  assign out1_sop = out_sop[1];
  assign out0_eop = out_eop[0];
  assign out1_eop = out_eop[1];
  assign out0_prio = out_prio[2:0];
  assign out1_prio = out_prio[5:3];
  assign out0_src = out_src[1:0];
  assign out1_src = out_src[3:2];
  assign out0_data = out_data[127:0];
  assign out1_data = out_data[255:128];
  assign out0_ready = out_ready[0];
  assign out1_ready = out_ready[1];

  // settings and status
  wire [31:0] threshold;
  wire [31:0] weight;
  wire [31:0] shared_limit;
  wire [3:0] violation;
  wire [3:0] terminated;
  wire [1:0] credit_overflow;
  wire [8*7-1:0] free_counts;
  wire access;
  wire access_write;
  wire [7:0] access_address;
  wire [31:0] access_data;
  wire [31:0] read_data;

  xpb_cfg_bridge u_cfg_bridge (
      .clk(clk),
      .reset(reset),
      .cfg_clk(cfg_clk),
      .cfg_reset(cfg_reset),
      .cfg_req(cfg_req),
      .cfg_we(cfg_we),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_ack(cfg_ack),
      .cfg_rdata(cfg_rdata),
      .access(access),
      .access_write(access_write),
      .access_address(access_address),
      .access_data(access_data),
      .read_data(read_data)
  );

  xpb_regs #(
      .CLASSES(CLASSES)
  ) u_regs (
      .clk(clk),
      .reset(reset),
      .access(access),
      .access_write(access_write),
      .access_address(access_address),
      .access_data(access_data),
      .read_data(read_data),
      .violation(violation),
      .terminated(terminated),
      .credit_overflow(credit_overflow),
      .free_counts(free_counts),
      .threshold(threshold),
      .weight(weight),
      .shared_limit(shared_limit)
  );

  // crosspoint X(i,o) sits at index 2i+o
  wire [8*8-1:0] admit;
  wire [8*CLASSES-1:0] nonempty;
  wire [8*CLASSES-1:0] startable;
  wire [8*3-1:0] read_prio;
  wire [7:0] read_sop;
  wire [7:0] read_eop;
  wire [7:0] read_two;
  wire [7:0] read_valid;
  wire [2*CLASSES-1:0] read_class;
  wire [8*256-1:0] read_data_bus;
  wire [2*4*CLASSES-1:0] output_nonempty;
  wire [2*4*CLASSES-1:0] output_startable;
  wire [2*4*3-1:0] output_read_prio;
  wire [7:0] output_read_sop;
  wire [7:0] output_read_eop;
  wire [7:0] output_read_two;
  wire [2*4*256-1:0] output_read_data;

  genvar i;
  genvar o;
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_input
      wire [7:0] head_ready;
      wire [7:0] head_dest;
      wire [7:0] head_sop;
      wire [7:0] head_eop;
      wire [7:0] head_two;
      wire [7:0] grant;
      wire [1:0] write_valid;
      wire [2:0] write_prio;
      wire write_sop;
      wire write_eop;
      wire write_two;
      wire [255:0] write_data;

      xpb_ingress u_ingress (
          .clk(clk),
          .reset(reset),
          .scan_en(scan_en),
          .shared_limit(shared_limit),
          .in_valid(in_valid[i]),
          .in_sop(in_sop[i]),
          .in_eop(in_eop[i]),
          .in_prio(in_prio[3*i +: 3]),
          .in_dest(in_dest[i]),
          .in_data(in_data[128*i +: 128]),
          .in_peer_ready(in_peer_ready[i]),
          .in_credit(in_credit[8*i +: 8]),
          .in_ready(in_ready[i]),
          .head_ready(head_ready),
          .head_dest(head_dest),
          .head_sop(head_sop),
          .head_eop(head_eop),
          .head_two(head_two),
          .grant(grant),
          .write_data(write_data),
          .violation(violation[i]),
          .terminated(terminated[i])
      );

      xpb_input_arbiter u_arbiter (
          .clk(clk),
          .reset(reset),
          .head_ready(head_ready),
          .head_dest(head_dest),
          .head_sop(head_sop),
          .head_eop(head_eop),
          .head_two(head_two),
          .admit0(admit[8*(2*i) +: 8]),
          .admit1(admit[8*(2*i+1) +: 8]),
          .grant(grant),
          .write_valid0(write_valid[0]),
          .write_valid1(write_valid[1]),
          .write_prio(write_prio),
          .write_sop(write_sop),
          .write_eop(write_eop),
          .write_two(write_two)
      );

      for (o = 0; o < 2; o = o + 1) begin : gen_output
        wire ram_enable;
        wire ram_write;
        wire [5:0] ram_address;

        xpb_crosspoint #(
            .CLASSES(CLASSES)
        ) u_crosspoint (
            .clk(clk),
            .reset(reset),
            .threshold(threshold),
            .write_valid(write_valid[o]),
            .write_prio(write_prio),
            .write_select(grant),
            .write_sop(write_sop),
            .write_eop(write_eop),
            .write_two(write_two),
            .admit(admit[8*(2*i+o) +: 8]),
            .read_valid(read_valid[4*o+i]),
            .read_class(read_class[CLASSES*o +: CLASSES]),
            .nonempty(nonempty[CLASSES*(2*i+o) +: CLASSES]),
            .startable(startable[CLASSES*(2*i+o) +: CLASSES]),
            .read_prio(read_prio[3*(2*i+o) +: 3]),
            .read_sop(read_sop[2*i+o]),
            .read_eop(read_eop[2*i+o]),
            .read_two(read_two[2*i+o]),
            .ram_enable(ram_enable),
            .ram_write(ram_write),
            .ram_address(ram_address),
            .free_count(free_counts[7*(2*i+o) +: 7])
        );

        xpb_cell_ram u_cell_ram (
            .clk(clk),
            .enable(ram_enable),
            .write(ram_write),
            .address(ram_address),
            .write_data(write_data),
            .read_data(read_data_bus[256*(2*i+o) +: 256])
        );

        assign output_nonempty[4*CLASSES*o+CLASSES*i +: CLASSES] = nonempty[CLASSES*(2*i+o) +: CLASSES];
        assign output_startable[4*CLASSES*o+CLASSES*i +: CLASSES] = startable[CLASSES*(2*i+o) +: CLASSES];
        assign output_read_prio[12*o+3*i +: 3] = read_prio[3*(2*i+o) +: 3];
        assign output_read_sop[4*o+i] = read_sop[2*i+o];
        assign output_read_eop[4*o+i] = read_eop[2*i+o];
        assign output_read_two[4*o+i] = read_two[2*i+o];
        assign output_read_data[1024*o+256*i +: 256] = read_data_bus[256*(2*i+o) +: 256];
      end
    end

    for (o = 0; o < 2; o = o + 1) begin : gen_egress
      wire cell_valid;
      wire [1:0] cell_source;
      wire [2:0] cell_prio;
      wire cell_sop;
      wire cell_eop;
      wire cell_two;

      xpb_output_scheduler #(
          .CLASSES(CLASSES)
      ) u_scheduler (
          .clk(clk),
          .reset(reset),
          .odd(odd),
          .out_credit(out_credit[CLASSES*o +: CLASSES]),
          .out_peer_ready(out_peer_ready[o]),
          .out_ready(out_ready[o]),
          .weight(weight),
          .nonempty(output_nonempty[4*CLASSES*o +: 4*CLASSES]),
          .startable(output_startable[4*CLASSES*o +: 4*CLASSES]),
          .read_valid(read_valid[4*o +: 4]),
          .read_class(read_class[CLASSES*o +: CLASSES]),
          .read_prio(output_read_prio[12*o +: 12]),
          .read_sop(output_read_sop[4*o +: 4]),
          .read_eop(output_read_eop[4*o +: 4]),
          .read_two(output_read_two[4*o +: 4]),
          .cell_valid(cell_valid),
          .cell_source(cell_source),
          .cell_prio(cell_prio),
          .cell_sop(cell_sop),
          .cell_eop(cell_eop),
          .cell_two(cell_two),
          .credit_overflow(credit_overflow[o])
      );

      xpb_egress u_egress (
          .clk(clk),
          .reset(reset),
          .scan_en(scan_en),
          .cell_valid(cell_valid),
          .cell_source(cell_source),
          .cell_prio(cell_prio),
          .cell_sop(cell_sop),
          .cell_eop(cell_eop),
          .cell_two(cell_two),
          .read_data(output_read_data[1024*o +: 1024]),
          .out_valid(out_valid[o]),
          .out_sop(out_sop[o]),
          .out_eop(out_eop[o]),
          .out_prio(out_prio[3*o +: 3]),
          .out_src(out_src[2*o +: 2]),
          .out_data(out_data[128*o +: 128])
      );
    end
  endgenerate

endmodule
