module xpb_cfg_bridge (
    input clk,
    input reset,
    input cfg_clk,
    input cfg_reset,
    input cfg_req,
    input cfg_we,
    input [7:0] cfg_addr,
    input [31:0] cfg_wdata,
    output reg cfg_ack,
    output reg [31:0] cfg_rdata,
    output reg access,
    output reg access_write,
    output reg [7:0] access_address,
    output reg [31:0] access_data,
    input [31:0] read_data
);

  // core side
  wire request;
  reg acknowledge;
  reg [31:0] response;

  xpb_sync u_request_sync (
      .clk(clk),
      .data(cfg_req),
      .synced(request)
  );

  // the requester holds these stable until it sees the acknowledge
  wire capture = request && !acknowledge && !access;

  always @(posedge clk) begin
    if (capture) begin
      access_write <= cfg_we;
      access_address <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= capture;
      acknowledge <= access || (acknowledge && request);
    end
  end

  always @(posedge clk) begin
    if (access)
      response <= read_data;
  end

  // register port side
  wire acknowledge_synced;

  xpb_sync u_acknowledge_sync (
      .clk(cfg_clk),
      .data(acknowledge),
      .synced(acknowledge_synced)
  );

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= acknowledge_synced;
  end

  // taken when the acknowledge rises, while the core holds the response
  always @(posedge cfg_clk) begin
    if (cfg_reset || !acknowledge_synced)
      cfg_rdata <= 32'd0;
    else if (!cfg_ack)
      cfg_rdata <= response;
  end

endmodule
