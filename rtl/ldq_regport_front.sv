// Register port front end on rp_clk. The request and its address and data are
// registered here, and the acknowledge from the core clock domain comes back
// through a synchroniser whose second stage drives rp_ack. Read data is sampled
// while rp_ack is low and is held while rp_ack is high.
module ldq_regport_front (
  input  logic        rp_clk,
  input  logic        rp_rst_n,

  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  output logic        req_level,
  output logic        req_we,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  logic req_start;
  logic ack_seen;

  // Request registers
  // Address and data load only as the request rises, so they stay still for the
  // whole handshake while the core clock side reads them.
  assign req_start = rp_req && !req_level && !ack_seen;

  // A core reset clears the acknowledge level while the host may still hold its
  // request. Once rp_ack has risen for that request and then falls, we withhold the
  // request level until the host lowers rp_req, so the core clock side does not
  // serve it a second time after the reset. The level falls one rp_clk edge after
  // rp_ack, at least one rp_clk period before the shortest core reset ends.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      req_level <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      req_level <= rp_req && !(ack_seen && !rp_ack);
      ack_seen <= rp_req && (ack_seen || rp_ack);
    end
  end

  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      req_we <= 1'b0;
      req_addr <= 8'd0;
      req_wdata <= 32'd0;
    end else if (req_start) begin
      req_we <= rp_we;
      req_addr <= rp_addr;
      req_wdata <= rp_wdata;
    end
  end

  // Acknowledge
  // The second synchroniser stage drives rp_ack directly. One more register would
  // let rp_ack stay high for a fourth rp_clk edge after a core reset. The stages
  // clear on rp_rst_n so that no acknowledge in flight completes during that reset.
  ldq_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (rp_clk),
    .rst_n    (rp_rst_n),
    .async_in (ack_level),
    .sync_out (rp_ack)
  );

  // Read data
  // Core side data is still for at least one rp_clk period before the
  // acknowledge arrives, so the edge that raises rp_ack captures it cleanly.
  always_ff @(posedge rp_clk) begin
    if (!rp_rst_n) begin
      rp_rdata <= 32'd0;
    end else if (!rp_ack) begin
      rp_rdata <= read_data;
    end
  end

endmodule
