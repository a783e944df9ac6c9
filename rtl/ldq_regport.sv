// Register port: mode bits and event counters in the core clock domain, reached by
// a four-phase handshake from rp_clk. The registered request crosses into clk
// through a synchroniser, the access is done in the first cycle in which it is
// seen, and the acknowledge level then crosses back. Events are registered once
// before they reach the counters, and a write wins over the events of its cycle.
module ldq_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  input  logic [1:0]  insert_count,
  input  logic [2:0]  reject_valid,
  input  logic [1:0]  drop_count,
  input  logic [1:0]  store_count,
  input  logic        snoop_count,
  input  logic        violation,
  input  logic [4:0]  merge_count,
  input  logic [3:0]  evict_count,
  input  logic        flush,

  output logic        snoop_disable
);

  localparam int COUNTERS = 9;
  localparam logic [7:0] INDEX_ID = 8'h00;
  localparam logic [7:0] INDEX_MODE = 8'h01;
  localparam logic [7:0] INDEX_FIRST_COUNTER = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5100;

  logic                         req_level;
  logic                         req_we;
  logic [7:0]                   req_addr;
  logic [31:0]                  req_wdata;
  logic                         req_seen;
  logic                         ack_level;
  logic                         access;
  logic                         write;
  logic [31:0]                  read_value;
  logic [31:0]                  read_data;

  logic                         counter_freeze;
  logic [COUNTERS-1:0][4:0]     increment;
  logic [COUNTERS-1:0][4:0]     increment_q;
  logic [COUNTERS-1:0][31:0]    counter;

  ldq_regport_front u_front (
    .rp_clk    (rp_clk),
    .rp_rst_n  (rp_rst_n),
    .rp_req    (rp_req),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_ack    (rp_ack),
    .rp_rdata  (rp_rdata),
    .req_level (req_level),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .read_data (read_data)
  );

  // Request crossing
  ldq_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_level),
    .sync_out (req_seen)
  );

  // Access and acknowledge
  // The acknowledge falls on the edge that first samples rst_n low, which keeps
  // rp_ack within three rp_clk edges of a core reset. The access itself ignores the
  // pin, so an access in that cycle is never acknowledged and the core reset clears
  // whatever it wrote on the next edge.
  assign access = req_seen && !ack_level && rst_n;
  assign write = access && req_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_seen && rst_n_pin;
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (req_addr == INDEX_ID) begin
      read_value = ID_VALUE;
    end else if (req_addr == INDEX_MODE) begin
      read_value = {30'd0, counter_freeze, snoop_disable};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (req_addr == INDEX_FIRST_COUNTER + 8'(i)) begin
          read_value = counter[i];
        end
      end
    end
  end

  // Read data loads only on an access and has no reset: an access acknowledged
  // just before a core reset may still raise rp_ack during that reset, and
  // rp_rdata takes this register on that edge. An access needs the acknowledge
  // low and the core out of reset, so the register is still from the access until
  // its handshake ends.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

  // Mode register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_disable <= 1'b0;
      counter_freeze <= 1'b0;
    end else if (write && (req_addr == INDEX_MODE)) begin
      snoop_disable <= req_wdata[0];
      counter_freeze <= req_wdata[1];
    end
  end

  // Event register
  assign increment[0] = 5'(insert_count);
  assign increment[1] = 5'(reject_valid[0]) + 5'(reject_valid[1]) + 5'(reject_valid[2]);
  assign increment[2] = 5'(drop_count);
  assign increment[3] = 5'(store_count);
  assign increment[4] = 5'(snoop_count);
  assign increment[5] = 5'(violation);
  assign increment[6] = merge_count;
  assign increment[7] = 5'(evict_count);
  assign increment[8] = 5'(flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // Event counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        written;
    logic        enable;
    logic        counter_clk;
    logic [31:0] count;

    assign written = write && (req_addr == INDEX_FIRST_COUNTER + 8'(i));
    assign enable = !rst_n || written || (!counter_freeze && (increment_q[i] != 5'd0));

    ldq_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (written) begin
        count <= req_wdata;
      end else begin
        count <= count + 32'(increment_q[i]);
      end
    end

    assign counter[i] = count;
  end

endmodule
