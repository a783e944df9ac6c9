// Four-state reset check of ldq_top on Icarus: no control output is unknown after reset
`timescale 1ns/1ps

module ldq_xprop_tb;

  localparam int TRAFFIC_CYCLES = 1200;
  localparam int RST_CYCLES     = 32;
  localparam int RP_RST_CYCLES  = 4;

  // Clocks
  logic clk    = 1'b0;
  logic rp_clk = 1'b0;
  always #0.625 clk = ~clk;
  always #5.0 rp_clk = ~rp_clk;

  // Inputs, all known from time 0
  logic        rst_n    = 1'b0;
  logic        rp_rst_n = 1'b0;

  logic [2:0]        ins_valid     = '0;
  logic [2:0][40:0]  ins_addr      = '0;
  logic [2:0][7:0]   ins_mask      = '0;
  logic [2:0][11:0]  ins_age       = '0;
  logic [2:0]        ins_fwd_valid = '0;
  logic [2:0][11:0]  ins_fwd_age   = '0;
  logic [1:0]        st_valid      = '0;
  logic [1:0][40:0]  st_addr       = '0;
  logic [1:0][7:0]   st_mask       = '0;
  logic [1:0][11:0]  st_age        = '0;
  logic              snp_valid     = 1'b0;
  logic [37:0]       snp_addr      = '0;
  logic              ret_valid     = 1'b0;
  logic [11:0]       ret_age       = '0;
  logic              flush_valid   = 1'b0;
  logic [11:0]       flush_age     = '0;
  logic              vio_ready     = 1'b0;
  logic              rp_req        = 1'b0;
  logic              rp_we         = 1'b0;
  logic [7:0]        rp_addr       = '0;
  logic [31:0]       rp_wdata      = '0;
  logic              scan_en       = 1'b0;
  logic [39:0]       scan_in       = '0;

  // Outputs
  logic [2:0]        ins_ready;
  logic [2:0]        ins_rej_valid;
  logic [2:0][11:0]  ins_rej_age;
  logic [1:0]        st_ready;
  logic [1:0]        st_done;
  logic              snp_ready;
  logic              snp_done;
  logic              vio_valid;
  logic [11:0]       vio_age;
  logic [1:0]        vio_cause;
  logic              rp_ack;
  logic [31:0]       rp_rdata;
  logic [39:0]       scan_out;

  ldq_top dut (
    .ins0_valid (ins_valid[0]), .ins0_addr (ins_addr[0]), .ins0_mask (ins_mask[0]), .ins0_age (ins_age[0]),
    .ins0_fwd_valid (ins_fwd_valid[0]), .ins0_fwd_age (ins_fwd_age[0]),
    .ins0_ready (ins_ready[0]), .ins0_rej_valid (ins_rej_valid[0]), .ins0_rej_age (ins_rej_age[0]),
    .ins1_valid (ins_valid[1]), .ins1_addr (ins_addr[1]), .ins1_mask (ins_mask[1]), .ins1_age (ins_age[1]),
    .ins1_fwd_valid (ins_fwd_valid[1]), .ins1_fwd_age (ins_fwd_age[1]),
    .ins1_ready (ins_ready[1]), .ins1_rej_valid (ins_rej_valid[1]), .ins1_rej_age (ins_rej_age[1]),
    .ins2_valid (ins_valid[2]), .ins2_addr (ins_addr[2]), .ins2_mask (ins_mask[2]), .ins2_age (ins_age[2]),
    .ins2_fwd_valid (ins_fwd_valid[2]), .ins2_fwd_age (ins_fwd_age[2]),
    .ins2_ready (ins_ready[2]), .ins2_rej_valid (ins_rej_valid[2]), .ins2_rej_age (ins_rej_age[2]),
    .st0_valid (st_valid[0]), .st0_addr (st_addr[0]), .st0_mask (st_mask[0]), .st0_age (st_age[0]),
    .st0_ready (st_ready[0]), .st0_done (st_done[0]),
    .st1_valid (st_valid[1]), .st1_addr (st_addr[1]), .st1_mask (st_mask[1]), .st1_age (st_age[1]),
    .st1_ready (st_ready[1]), .st1_done (st_done[1]),
    .snp_valid (snp_valid), .snp_addr (snp_addr), .snp_ready (snp_ready), .snp_done (snp_done),
    .ret_valid (ret_valid), .ret_age (ret_age), .flush_valid (flush_valid), .flush_age (flush_age),
    .vio_valid (vio_valid), .vio_age (vio_age), .vio_cause (vio_cause), .vio_ready (vio_ready),
    .clk (clk), .rst_n (rst_n),
    .rp_clk (rp_clk), .rp_rst_n (rp_rst_n), .rp_req (rp_req), .rp_we (rp_we), .rp_addr (rp_addr),
    .rp_wdata (rp_wdata), .rp_ack (rp_ack), .rp_rdata (rp_rdata),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Bank outputs, seen from inside the top
  logic [7:0]       bank_rst_n;
  logic [7:0]       bank_rej_valid;
  logic [7:0][1:0]  bank_rej_port;
  logic [7:0][11:0] bank_rej_age;
  logic [7:0]       bank_res_valid;
  logic [7:0][1:0]  bank_res_port;
  logic [7:0]       bank_res_hit;
  logic [7:0][11:0] bank_res_age;
  logic [7:0]       bank_evict_valid;
  logic [7:0][11:0] bank_evict_age;

`define LDQ_XPROP_BANK(k) \
  assign bank_rst_n[k]       = dut.u_bank``k.rst_n; \
  assign bank_rej_valid[k]   = dut.u_bank``k.rej_valid; \
  assign bank_rej_port[k]    = dut.u_bank``k.rej_port; \
  assign bank_rej_age[k]     = dut.u_bank``k.rej_age; \
  assign bank_res_valid[k]   = dut.u_bank``k.res_valid; \
  assign bank_res_port[k]    = dut.u_bank``k.res_port; \
  assign bank_res_hit[k]     = dut.u_bank``k.res_hit; \
  assign bank_res_age[k]     = dut.u_bank``k.res_age; \
  assign bank_evict_valid[k] = dut.u_bank``k.evict_valid; \
  assign bank_evict_age[k]   = dut.u_bank``k.evict_age;

  `LDQ_XPROP_BANK(0)
  `LDQ_XPROP_BANK(1)
  `LDQ_XPROP_BANK(2)
  `LDQ_XPROP_BANK(3)
  `LDQ_XPROP_BANK(4)
  `LDQ_XPROP_BANK(5)
  `LDQ_XPROP_BANK(6)
  `LDQ_XPROP_BANK(7)

  // Error reporting
  int errors = 0;
  int shortfalls = 0;
  int clk_checks = 0;
  int rp_checks = 0;
  int bank_checks = 0;
  int events_rej = 0;
  int events_vio = 0;
  int events_done = 0;
  int events_evict = 0;
  int events_ack = 0;

  function automatic void unknown(input string what, input int cycle);
    errors++;
    if (errors <= 20) $display("XPROP FAIL %s unknown in clk cycle %0d at %0t ps", what, cycle, $time);
  endfunction

  // Reset sampling
  int  cycle = 0;
  bit  core_armed = 1'b0;
  bit  rp_armed = 1'b0;
  bit  [7:0] bank_stage = '0;
  bit  [7:0] bank_armed = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) core_armed <= 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (bank_rst_n[k] === 1'b0) bank_stage[k] <= 1'b1;
      if (bank_stage[k]) bank_armed[k] <= 1'b1;
    end
  end

  always @(posedge rp_clk) begin
    if (rp_rst_n === 1'b0) rp_armed <= 1'b1;
  end

  // Top outputs in the clk domain, from the cycle after rst_n is first sampled low
  always @(negedge clk) begin
    if (core_armed) begin
      clk_checks++;
      for (int p = 0; p < 3; p++) begin
        if ($isunknown(ins_ready[p])) unknown($sformatf("ins%0d_ready", p), cycle);
        if ($isunknown(ins_rej_valid[p])) unknown($sformatf("ins%0d_rej_valid", p), cycle);
        else if (ins_rej_valid[p] && $isunknown(ins_rej_age[p])) unknown($sformatf("ins%0d_rej_age", p), cycle);
        if (ins_rej_valid[p] === 1'b1) events_rej++;
      end
      for (int p = 0; p < 2; p++) begin
        if ($isunknown(st_ready[p])) unknown($sformatf("st%0d_ready", p), cycle);
        if ($isunknown(st_done[p])) unknown($sformatf("st%0d_done", p), cycle);
        if (st_done[p] === 1'b1) events_done++;
      end
      if ($isunknown(snp_ready)) unknown("snp_ready", cycle);
      if ($isunknown(snp_done)) unknown("snp_done", cycle);
      if ($isunknown(vio_valid)) unknown("vio_valid", cycle);
      else if (vio_valid && $isunknown({vio_age, vio_cause})) unknown("vio_age or vio_cause", cycle);
      if ($isunknown(scan_out)) unknown("scan_out", cycle);
      if (vio_valid === 1'b1) events_vio++;
    end

    // Bank outputs, from the cycle after the bank's own reset stage is first low
    for (int k = 0; k < 8; k++) begin
      if (bank_armed[k]) begin
        bank_checks++;
        if ($isunknown(bank_rej_valid[k])) unknown($sformatf("u_bank%0d rej_valid", k), cycle);
        else if (bank_rej_valid[k] && $isunknown({bank_rej_port[k], bank_rej_age[k]}))
          unknown($sformatf("u_bank%0d rej_port or rej_age", k), cycle);
        if ($isunknown(bank_res_valid[k])) unknown($sformatf("u_bank%0d res_valid", k), cycle);
        else if (bank_res_valid[k] && $isunknown(bank_res_port[k])) unknown($sformatf("u_bank%0d res_port", k), cycle);
        if ($isunknown(bank_res_hit[k])) unknown($sformatf("u_bank%0d res_hit", k), cycle);
        else if (bank_res_valid[k] && bank_res_hit[k] && $isunknown(bank_res_age[k]))
          unknown($sformatf("u_bank%0d res_age", k), cycle);
        if ($isunknown(bank_evict_valid[k])) unknown($sformatf("u_bank%0d evict_valid", k), cycle);
        else if (bank_evict_valid[k] && $isunknown(bank_evict_age[k])) unknown($sformatf("u_bank%0d evict_age", k), cycle);
        if (bank_evict_valid[k] === 1'b1) events_evict++;
      end
    end
  end

  // rp_ack, from the rp_clk cycle after rp_rst_n is first sampled low
  always @(negedge rp_clk) begin
    if (rp_armed) begin
      rp_checks++;
      if ($isunknown(rp_ack)) unknown("rp_ack", cycle);
      else if (rp_ack && $isunknown(rp_rdata)) unknown("rp_rdata", cycle);
      if (rp_ack === 1'b1) events_ack++;
    end
  end

  // Traffic
  int seed = 1;

  function automatic logic [43:0] load_address(input int pick);
    logic [43:0] address;
    address = {$random(seed), $random(seed)};
    address[8:6] = pick[2:0];
    address[14:9] = 6'(pick[3] ? 1 : 0);
    address[43:15] = 29'($random(seed) & 3);
    return address;
  endfunction

  logic [11:0] next_age = 12'd1;
  logic [43:0] address;

  task automatic core_cycle();
    for (int p = 0; p < 3; p++) begin
      address = load_address($random(seed) & 15);
      ins_valid[p]     = ($random(seed) & 3) != 0;
      ins_addr[p]      = address[43:3];
      ins_mask[p]      = 8'($random(seed));
      ins_age[p]       = next_age - 12'($random(seed) & 31);
      ins_fwd_valid[p] = ($random(seed) & 3) == 0;
      ins_fwd_age[p]   = next_age - 12'(($random(seed) & 7) + 1);
      next_age         = next_age + 12'd1;
    end
    for (int p = 0; p < 2; p++) begin
      address = load_address($random(seed) & 15);
      st_valid[p] = ($random(seed) & 1) != 0;
      st_addr[p]  = address[43:3];
      st_mask[p]  = 8'($random(seed));
      st_age[p]   = next_age - 12'(($random(seed) & 31) + 1);
    end
    address     = load_address($random(seed) & 15);
    snp_valid   = ($random(seed) & 7) == 0;
    snp_addr    = address[43:6];
    ret_valid   = ($random(seed) & 3) == 0;
    ret_age     = next_age - 12'(($random(seed) & 63) + 40);
    flush_valid = ($random(seed) & 31) == 0;
    flush_age   = next_age - 12'(($random(seed) & 15) + 1);
    vio_ready   = ($random(seed) & 3) != 0;
  endtask

  // Register accesses, four-phase, on rp_clk
  initial begin
    @(posedge rp_rst_n);
    forever begin
      @(negedge rp_clk);
      rp_we    = ($random(seed) & 1) != 0;
      rp_addr  = (($random(seed) & 3) == 0) ? 8'($random(seed)) : 8'h10 + 8'($random(seed) & 7);
      rp_wdata = $random(seed);
      rp_req   = 1'b1;
      do @(negedge rp_clk); while (rp_ack !== 1'b1);
      rp_req = 1'b0;
      do @(negedge rp_clk); while (rp_ack !== 1'b0);
    end
  end

  // Both resets at their minimum lengths, then traffic
  initial begin
    void'($value$plusargs("seed=%d", seed));
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RP_RST_CYCLES) @(posedge rp_clk);
        @(negedge rp_clk);
        rp_rst_n = 1'b1;
      end
    join
    repeat (TRAFFIC_CYCLES) begin
      @(negedge clk);
      core_cycle();
    end
    @(negedge clk);

    $display("checked %0d clk cycles, %0d rp_clk cycles, %0d bank cycles", clk_checks, rp_checks, bank_checks);
    $display("seen %0d rejects, %0d violation cycles, %0d done pulses, %0d evictions, %0d rp_ack cycles",
             events_rej, events_vio, events_done, events_evict, events_ack);
    if (clk_checks < TRAFFIC_CYCLES || rp_checks < TRAFFIC_CYCLES / 8 || bank_checks < 8 * TRAFFIC_CYCLES) begin
      $display("XPROP FAIL too few cycles checked");
      shortfalls++;
    end
    if (events_rej == 0 || events_vio == 0 || events_done == 0 || events_evict == 0 || events_ack == 0) begin
      $display("XPROP FAIL the traffic missed rejects, violations, done pulses, evictions or register accesses");
      shortfalls++;
    end
    if (errors != 0) $display("XPROP FAIL %0d unknown output samples", errors);
    if (errors == 0 && shortfalls == 0) $display("XPROP PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
