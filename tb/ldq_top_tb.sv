`timescale 1ns/1ps

// Self-checking testbench of the load queue top level
module ldq_top_tb;

  localparam int HIST        = 8192;
  localparam int NEVER       = 32'h7fff_ffff;
  localparam int REJ_MAX     = 16;
  localparam int EVAL_DELAY  = 20;
  localparam int RETIRE_WAIT = 24;
  localparam int KEEP        = 1024;

  // Run selection
  string test_name = "workload";
  int    seed      = 1;
  real   period_ns = 1.25;

  logic clk    = 1'b0;
  logic rp_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Register port clock, started off the core clock's edges
  initial begin
    #3.3;
    forever #5.0 rp_clk = ~rp_clk;
  end

  // Design ports
  logic        rst_n    = 1'b0;
  logic        rp_rst_n = 1'b0;

  logic        ins_valid     [3];
  logic [40:0] ins_addr      [3];
  logic [7:0]  ins_mask      [3];
  logic [11:0] ins_age       [3];
  logic        ins_fwd_valid [3];
  logic [11:0] ins_fwd_age   [3];
  logic        ins_ready     [3];
  logic        ins_rej_valid [3];
  logic [11:0] ins_rej_age   [3];

  logic        st_valid [2];
  logic [40:0] st_addr  [2];
  logic [7:0]  st_mask  [2];
  logic [11:0] st_age   [2];
  logic        st_ready [2];
  logic        st_done  [2];

  logic        snp_valid;
  logic [37:0] snp_addr;
  logic        snp_ready;
  logic        snp_done;

  logic        ret_valid;
  logic [11:0] ret_age;
  logic        flush_valid;
  logic [11:0] flush_age;

  logic        vio_valid;
  logic [11:0] vio_age;
  logic [1:0]  vio_cause;
  logic        vio_ready;

  logic        rp_req   = 1'b0;
  logic        rp_we    = 1'b0;
  logic [7:0]  rp_addr  = '0;
  logic [31:0] rp_wdata = '0;
  logic        rp_ack;
  logic [31:0] rp_rdata;

  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  ldq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ins0_valid     (ins_valid[0]),
    .ins0_addr      (ins_addr[0]),
    .ins0_mask      (ins_mask[0]),
    .ins0_age       (ins_age[0]),
    .ins0_fwd_valid (ins_fwd_valid[0]),
    .ins0_fwd_age   (ins_fwd_age[0]),
    .ins0_ready     (ins_ready[0]),
    .ins0_rej_valid (ins_rej_valid[0]),
    .ins0_rej_age   (ins_rej_age[0]),
    .ins1_valid     (ins_valid[1]),
    .ins1_addr      (ins_addr[1]),
    .ins1_mask      (ins_mask[1]),
    .ins1_age       (ins_age[1]),
    .ins1_fwd_valid (ins_fwd_valid[1]),
    .ins1_fwd_age   (ins_fwd_age[1]),
    .ins1_ready     (ins_ready[1]),
    .ins1_rej_valid (ins_rej_valid[1]),
    .ins1_rej_age   (ins_rej_age[1]),
    .ins2_valid     (ins_valid[2]),
    .ins2_addr      (ins_addr[2]),
    .ins2_mask      (ins_mask[2]),
    .ins2_age       (ins_age[2]),
    .ins2_fwd_valid (ins_fwd_valid[2]),
    .ins2_fwd_age   (ins_fwd_age[2]),
    .ins2_ready     (ins_ready[2]),
    .ins2_rej_valid (ins_rej_valid[2]),
    .ins2_rej_age   (ins_rej_age[2]),
    .st0_valid      (st_valid[0]),
    .st0_addr       (st_addr[0]),
    .st0_mask       (st_mask[0]),
    .st0_age        (st_age[0]),
    .st0_ready      (st_ready[0]),
    .st0_done       (st_done[0]),
    .st1_valid      (st_valid[1]),
    .st1_addr       (st_addr[1]),
    .st1_mask       (st_mask[1]),
    .st1_age        (st_age[1]),
    .st1_ready      (st_ready[1]),
    .st1_done       (st_done[1]),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr),
    .snp_ready      (snp_ready),
    .snp_done       (snp_done),
    .ret_valid      (ret_valid),
    .ret_age        (ret_age),
    .flush_valid    (flush_valid),
    .flush_age      (flush_age),
    .vio_valid      (vio_valid),
    .vio_age        (vio_age),
    .vio_cause      (vio_cause),
    .vio_ready      (vio_ready),
    .rp_clk         (rp_clk),
    .rp_rst_n       (rp_rst_n),
    .rp_req         (rp_req),
    .rp_we          (rp_we),
    .rp_addr        (rp_addr),
    .rp_wdata       (rp_wdata),
    .rp_ack         (rp_ack),
    .rp_rdata       (rp_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Register map
  localparam logic [7:0] R_ID          = 8'h00;
  localparam logic [7:0] R_MODE        = 8'h01;
  localparam logic [7:0] R_INSERTS     = 8'h10;
  localparam logic [7:0] R_REJECTS     = 8'h11;
  localparam logic [7:0] R_DROPS       = 8'h12;
  localparam logic [7:0] R_STORE_CHECKS = 8'h13;
  localparam logic [7:0] R_SNOOPS      = 8'h14;
  localparam logic [7:0] R_VIOLATIONS  = 8'h15;
  localparam logic [7:0] R_MERGES      = 8'h16;
  localparam logic [7:0] R_EVICTIONS   = 8'h17;
  localparam logic [7:0] R_FLUSHES     = 8'h18;
  localparam logic [31:0] ID_VALUE     = 32'h4C44_5100;

  // Common helpers

  int cyc    = 0;
  int errors = 0;

  function automatic void error(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
  endfunction

  logic [31:0] rng = 32'h2545_f491;

  function automatic int rnd(int n);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    if (n <= 1) return 0;
    return int'(rng % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return rnd(100) < percent;
  endfunction

  function automatic bit older(logic [11:0] a, logic [11:0] b);
    logic [11:0] d;
    d = b - a;
    return d != 12'd0 && d < 12'd2048;
  endfunction

  function automatic bit at_or_older(logic [11:0] a, logic [11:0] b);
    logic [11:0] d;
    d = b - a;
    return d < 12'd2048;
  endfunction

  function automatic logic [40:0] ld_addr(int bank, int set, int line_tag, int dw);
    return {29'(line_tag), 6'(set), 3'(bank), 3'(dw)};
  endfunction

  function automatic logic [37:0] sn_addr(int bank, int set, int line_tag);
    return {29'(line_tag), 6'(set), 3'(bank)};
  endfunction

  function automatic int gset_of(logic [40:0] a);
    return int'(a[5:3]) * 64 + int'(a[11:6]);
  endfunction

  function automatic logic [31:0] tag_of(logic [40:0] a);
    return {a[40:12], a[2:0]};
  endfunction

  // Scoreboard state

  typedef struct {
    logic [11:0] age;
    int          gset;
    logic [31:0] tag;
    logic [7:0]  mask;
    bit          fwd_valid;
    logic [11:0] fwd_age;
    int          port;
    int          acc;
    bit          dropped;
    bit          rejected;
    int          rej_cyc;
    int          gone;
    bit          flushed;
    int          flush_cyc;
  } load_t;

  typedef struct {
    int          port;
    logic [11:0] age;
    int          gset;
    logic [31:0] tag;
    logic [7:0]  mask;
    int          acc;
    bit          killed;
    int          kill_cyc;
    int          done_cyc;
    bit          quiet;
  } chk_t;

  load_t ld[$];
  chk_t  ck[$];
  int    live_ids [$];
  int    rej_ids  [$];
  int    resolve_q[$];

  // Per-set and per-port lists are fixed rings, because this Verilator loses
  // elements when a queue inside an unpacked array is changed through a variable index.
  localparam int SLOTS = 48;
  int    set_slot [512][SLOTS];
  int    set_n    [512];
  int    pid_buf  [3][256];
  int    pid_head [3];
  int    pid_tail [3];
  int    owed_buf [3][1024];
  int    owed_head[3];
  int    owed_tail[3];

  function automatic int owed_size(int p);
    return owed_tail[p] - owed_head[p];
  endfunction

  function automatic int owed_at(int p, int i);
    return owed_buf[p][(owed_head[p] + i) % 1024];
  endfunction

  function automatic int owed_pop(int p);
    int c;
    c = owed_buf[p][owed_head[p] % 1024];
    owed_head[p]++;
    return c;
  endfunction

  function automatic void owed_push(int p, int c);
    owed_buf[p][owed_tail[p] % 1024] = c;
    owed_tail[p]++;
  endfunction

  function automatic int pid_size(int p);
    return pid_tail[p] - pid_head[p];
  endfunction

  function automatic int pid_at(int p, int i);
    return pid_buf[p][(pid_head[p] + i) % 256];
  endfunction

  function automatic void pid_push(int p, int l);
    pid_buf[p][pid_tail[p] % 256] = l;
    pid_tail[p]++;
  endfunction
  int    eval_id  [$];
  int    eval_at  [$];

  bit          lr_valid   = 1'b0;
  logic [11:0] lr_age     = '0;
  bit          snoop_dis  = 1'b0;
  int          done_bound = 64;

  // Event counts since the last core reset
  int unsigned n_ins   = 0;
  int unsigned n_rej   = 0;
  int unsigned n_drop  = 0;
  int unsigned n_st    = 0;
  int unsigned n_snp   = 0;
  int unsigned n_vio   = 0;
  int unsigned n_flush = 0;

  // Per-cycle history, indexed by cycle modulo HIST
  bit          h_vv   [HIST];
  logic [11:0] h_va   [HIST];
  logic [1:0]  h_vc   [HIST];
  bit          h_vhs  [HIST];
  bit          h_fv   [HIST];
  logic [11:0] h_fa   [HIST];
  bit          h_done [3][HIST];
  bit          h_rej  [3][HIST];
  logic [11:0] h_rage [3][HIST];
  int          h_nins [HIST];
  int          h_nchk [HIST];

  initial begin
    for (int i = 0; i < HIST; i++) begin
      h_vv[i]   = 1'b0;
      h_va[i]   = '0;
      h_vc[i]   = '0;
      h_vhs[i]  = 1'b0;
      h_fv[i]   = 1'b0;
      h_nins[i] = 0;
      h_nchk[i] = 0;
      for (int p = 0; p < 3; p++) begin
        h_done[p][i] = 1'b0;
        h_rej[p][i]  = 1'b0;
        h_rage[p][i] = '0;
      end
    end
  end

  // Reset tracking
  bit started   = 1'b0;
  bit rst_prev  = 1'b0;
  int rst_start = 0;
  int rst_end   = -100;
  bit transferred [6];

  // Violation output tracking
  bit          prev_vv    = 1'b0;
  logic [11:0] prev_va    = '0;
  logic [1:0]  prev_vc    = '0;
  bit          prev_vhs   = 1'b0;
  bit          prev_flush = 1'b0;
  logic [11:0] prev_fage  = '0;

  // Acceptance cycles of tagged requests
  int acc_of[int];

  // Driver state: directed queues, also fed by the core model

  typedef struct {
    logic [40:0] addr;
    logic [7:0]  mask;
    logic [11:0] age;
    bit          fwd_valid;
    logic [11:0] fwd_age;
    int          at;
    int          id;
  } ins_req_t;

  typedef struct {
    logic [40:0] addr;
    logic [7:0]  mask;
    logic [11:0] age;
    int          at;
    int          id;
  } st_req_t;

  typedef struct {
    logic [37:0] addr;
    int          at;
    int          id;
  } snp_req_t;

  typedef struct {
    logic [11:0] age;
    int          at;
  } age_req_t;

  ins_req_t q_ins0[$];
  ins_req_t q_ins1[$];
  ins_req_t q_ins2[$];
  st_req_t  q_st0[$];
  st_req_t  q_st1[$];

  function automatic int ins_size(int p);
    case (p)
      0: return q_ins0.size();
      1: return q_ins1.size();
      default: return q_ins2.size();
    endcase
  endfunction

  function automatic ins_req_t ins_at(int p, int i);
    case (p)
      0: return q_ins0[i];
      1: return q_ins1[i];
      default: return q_ins2[i];
    endcase
  endfunction

  function automatic void ins_push(int p, ins_req_t r);
    case (p)
      0: q_ins0.push_back(r);
      1: q_ins1.push_back(r);
      default: q_ins2.push_back(r);
    endcase
  endfunction

  function automatic void ins_delete(int p, int i);
    case (p)
      0: q_ins0.delete(i);
      1: q_ins1.delete(i);
      default: q_ins2.delete(i);
    endcase
  endfunction

  function automatic int st_size(int p);
    return p == 0 ? q_st0.size() : q_st1.size();
  endfunction

  function automatic st_req_t st_at(int p, int i);
    return p == 0 ? q_st0[i] : q_st1[i];
  endfunction

  function automatic void st_push(int p, st_req_t r);
    if (p == 0) q_st0.push_back(r);
    else q_st1.push_back(r);
  endfunction

  function automatic void st_delete(int p, int i);
    if (p == 0) q_st0.delete(i);
    else q_st1.delete(i);
  endfunction
  snp_req_t q_snp [$];
  age_req_t q_ret [$];
  age_req_t q_flush [$];

  int vio_ready_pct = 100;
  bit vio_block     = 1'b0;

  // Core model, which drives the ports in the random phases
  typedef struct {
    logic [11:0] age;
    bit          is_load;
    int          port;
    int          line;
    logic [2:0]  dw;
    logic [7:0]  mask;
    bit          fwd_valid;
    logic [11:0] fwd_age;
    int          state;
    int          acc;
    int          inst;
    int          chk;
  } op_t;

  localparam int OP_QUEUED   = 1;
  localparam int OP_ACCEPTED = 2;
  localparam int OP_DONE     = 3;

  op_t         rob[$];
  bit          auto_on      = 1'b0;
  bit          auto_gen     = 1'b0;
  logic [11:0] next_age     = '0;
  bit          drv_lr_valid = 1'b0;
  logic [11:0] drv_lr_age   = '0;
  bit          pf_valid     = 1'b0;
  logic [11:0] pf_age       = '0;
  int          pf_at        = 0;

  int k_alloc     = 3;
  int k_load_pct  = 60;
  int k_lines     = 64;
  int k_flush_pm  = 4;
  int k_snp_pct   = 30;
  int k_ret_pct   = 80;
  int k_delay     = 6;
  int k_window    = 400;

  int          pool_bank [256];
  int          pool_set  [256];
  int          pool_tag  [256];

  function automatic void make_pool(int sets, int banks, int tags);
    for (int i = 0; i < 256; i++) begin
      pool_bank[i] = rnd(banks);
      pool_set[i]  = 3 + rnd(sets);
      pool_tag[i]  = 40 + rnd(tags);
    end
  endfunction

  // Scoreboard functions

  function automatic bit store_hits(int l, logic [31:0] tag, logic [7:0] mask, logic [11:0] s);
    if (ld[l].tag != tag) return 1'b0;
    if ((ld[l].mask & mask) == 8'd0) return 1'b0;
    if (!older(s, ld[l].age)) return 1'b0;
    if (ld[l].fwd_valid && (ld[l].fwd_age == s || older(s, ld[l].fwd_age))) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit check_hits(int c, int l);
    if (ld[l].gset != ck[c].gset) return 1'b0;
    if (ck[c].port == 2) return ld[l].tag[31:3] == ck[c].tag[31:3];
    return store_hits(l, ck[c].tag, ck[c].mask, ck[c].age);
  endfunction

  function automatic bit flushed_before(int l, int t);
    return ld[l].flushed && ld[l].flush_cyc < t;
  endfunction

  // A store or snoop result shown first in cycle t must come from an owed check
  function automatic bit explain_check(logic [11:0] a, int cause, int t);
    int first_port;
    int last_port;
    first_port = (cause == 0) ? 0 : 2;
    last_port  = (cause == 0) ? 1 : 2;
    for (int p = first_port; p <= last_port; p++) begin
      for (int i = 0; i < owed_size(p); i++) begin
        int c;
        c = owed_at(p, i);
        if (ck[c].acc > t - 7) continue;
        if (ck[c].killed && ck[c].kill_cyc < t) continue;
        if (ck[c].quiet) continue;
        for (int j = 0; j < set_n[ck[c].gset]; j++) begin
          int l;
          l = set_slot[ck[c].gset][j];
          if (ld[l].age != a) continue;
          if (ld[l].dropped || ld[l].rejected) continue;
          if (ld[l].acc > t - 5) continue;
          if (ld[l].gone < ck[c].acc) continue;
          if (flushed_before(l, t)) continue;
          if (check_hits(c, l) && !older_violator(c, a, t)) return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // A check reports its oldest violator, so a load that was certainly stored
  // during the check's compare, still present now and older than a rules a out
  function automatic bit older_violator(int c, logic [11:0] a, int t);
    for (int j = 0; j < set_n[ck[c].gset]; j++) begin
      int l;
      l = set_slot[ck[c].gset][j];
      if (ld[l].dropped || ld[l].rejected) continue;
      if (ld[l].acc > ck[c].acc || ld[l].gone <= t) continue;
      if (older(ld[l].age, a) && check_hits(c, l)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // An eviction names the youngest occupant of a set that rejected an older load
  function automatic bit explain_eviction(logic [11:0] a, int t);
    for (int i = rej_ids.size() - 1; i >= 0; i--) begin
      int x;
      x = rej_ids[i];
      if (ld[x].rej_cyc >= t) continue;
      for (int j = 0; j < set_n[ld[x].gset]; j++) begin
        int y;
        bit youngest;
        y = set_slot[ld[x].gset][j];
        if (y == x || ld[y].age != a) continue;
        if (ld[y].dropped || ld[y].rejected) continue;
        if (ld[y].acc > ld[x].rej_cyc - 3) continue;
        if (ld[y].gone < ld[x].acc) continue;
        if (flushed_before(y, t)) continue;
        if (!older(ld[x].age, ld[y].age)) continue;
        youngest = 1'b1;
        for (int k = 0; k < set_n[ld[x].gset]; k++) begin
          int z;
          z = set_slot[ld[x].gset][k];
          if (z == x || z == y || ld[z].dropped || ld[z].rejected) continue;
          if (ld[z].acc <= ld[x].acc - REJ_MAX && ld[z].gone > ld[x].rej_cyc && older(a, ld[z].age)) youngest = 1'b0;
        end
        if (youngest) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The oldest violation a check must have shown by its done pulse, or -1
  function automatic int definite_violator(int c);
    int best;
    best = -1;
    if (ck[c].quiet) return -1;
    if (ck[c].killed && ck[c].kill_cyc <= ck[c].done_cyc) return -1;
    for (int j = 0; j < set_n[ck[c].gset]; j++) begin
      int l;
      l = set_slot[ck[c].gset][j];
      if (ld[l].dropped || ld[l].rejected) continue;
      if (ld[l].acc > ck[c].acc) continue;
      if (ld[l].gone <= ck[c].done_cyc) continue;
      if (!check_hits(c, l)) continue;
      if (best < 0 || older(ld[l].age, ld[best].age)) best = l;
    end
    return best;
  endfunction

  function automatic void evaluate_done(int c);
    int v;
    bit shown;
    v = definite_violator(c);
    if (v < 0) return;
    shown = 1'b0;
    for (int s = ck[c].acc + 7; s <= ck[c].done_cyc; s++) begin
      if (h_vv[s % HIST] && at_or_older(h_va[s % HIST], ld[v].age)) shown = 1'b1;
    end
    if (!shown) begin
      error($sformatf("check on port %0d (age %0d) accepted in cycle %0d and done in cycle %0d: violation of load %0d was not at the output by then",
                      ck[c].port, ck[c].age, ck[c].acc, ck[c].done_cyc, ld[v].age));
    end

    // A pulse not queued behind one of its own port comes as M moves into O, so O
    // then shows this violation or the older one that replaced it
    if (shown && !h_done[ck[c].port][(ck[c].done_cyc - 1) % HIST]) begin
      int d;
      d = ck[c].done_cyc % HIST;
      if (!(h_vv[d] && at_or_older(h_va[d], ld[v].age)))
        error($sformatf("check on port %0d accepted in cycle %0d pulsed done in cycle %0d without its violation (load %0d) at the output",
                        ck[c].port, ck[c].acc, ck[c].done_cyc, ld[v].age));
    end
  endfunction

  // A load that met no reject by the bound must not have found its set full
  function automatic void resolve_load(int x, int t);
    int count;
    if (ld[x].dropped || ld[x].rejected) return;
    if (ld[x].gone <= ld[x].acc + REJ_MAX) return;
    count = 0;
    for (int j = 0; j < set_n[ld[x].gset]; j++) begin
      int y;
      y = set_slot[ld[x].gset][j];
      if (y == x || ld[y].dropped || ld[y].rejected) continue;
      if (ld[y].acc < ld[x].acc + 4 - REJ_MAX && ld[y].gone > ld[x].acc + REJ_MAX) count++;
    end
    if (count >= 2) begin
      error($sformatf("load %0d accepted on port %0d in cycle %0d was stored in a set already holding two loads",
                      ld[x].age, ld[x].port, ld[x].acc));
    end
  endfunction

  function automatic int match_reject(int p, logic [11:0] a, int t);
    int k;
    int x;
    int count;
    k = -1;
    for (int i = 0; i < pid_size(p); i++) begin
      int l;
      l = pid_at(p, i);
      if (ld[l].age == a && !ld[l].dropped && !ld[l].rejected && ld[l].acc <= t - 4 && !flushed_before(l, t)) begin
        k = i;
        break;
      end
    end
    if (k < 0) begin
      error($sformatf("reject of age %0d on port %0d names no insert that may still be rejected (order, flush or latency)", a, p));
      return -1;
    end
    x = pid_at(p, k);
    pid_head[p] += k + 1;
    if (t - ld[x].acc > REJ_MAX) error($sformatf("reject of age %0d came %0d cycles after its insert", a, t - ld[x].acc));
    ld[x].rejected = 1'b1;
    ld[x].rej_cyc  = t;
    rej_ids.push_back(x);
    count = 0;
    for (int j = 0; j < set_n[ld[x].gset]; j++) begin
      int y;
      y = set_slot[ld[x].gset][j];
      if (y == x || ld[y].dropped || ld[y].rejected) continue;
      if (ld[y].acc <= t - 3 && ld[y].gone >= ld[x].acc) count++;
    end
    if (count < 2) error($sformatf("reject of age %0d on port %0d from a set that cannot have held two loads", a, p));
    return x;
  endfunction

  function automatic void remove_live(int l);
    foreach (live_ids[i]) begin
      if (live_ids[i] == l) begin
        live_ids.delete(i);
        break;
      end
    end
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 512; i++) set_n[i] = 0;
    for (int p = 0; p < 3; p++) begin
      pid_head[p]  = 0;
      pid_tail[p]  = 0;
      owed_head[p] = 0;
      owed_tail[p] = 0;
    end
    foreach (live_ids[i]) ld[live_ids[i]].gone = cyc;
    live_ids.delete();
    rej_ids.delete();
    resolve_q.delete();
    eval_id.delete();
    eval_at.delete();
    lr_valid  = 1'b0;
    snoop_dis = 1'b0;
    n_ins   = 0;
    n_rej   = 0;
    n_drop  = 0;
    n_st    = 0;
    n_snp   = 0;
    n_vio   = 0;
    n_flush = 0;
    model_restart(cyc);
    prev_vv    = 1'b0;
    prev_vhs   = 1'b0;
    prev_flush = 1'b0;
    rob.delete();
    q_ins0.delete();
    q_ins1.delete();
    q_ins2.delete();
    q_st0.delete();
    q_st1.delete();
    q_snp.delete();
    q_ret.delete();
    q_flush.delete();
    drv_lr_valid = 1'b0;
    pf_valid     = 1'b0;
  endfunction

  function automatic void purge_lists(int t);
    for (int p = 0; p < 3; p++) begin
      while (pid_size(p) > 0 && ld[pid_at(p, 0)].acc < t - 64) pid_head[p]++;
    end
    while (rej_ids.size() > 0 && ld[rej_ids[0]].rej_cyc < t - KEEP) void'(rej_ids.pop_front());
  endfunction

  function automatic void add_to_set(int l, int t);
    int g;
    int n;
    g = ld[l].gset;
    n = 0;
    for (int i = 0; i < set_n[g]; i++) begin
      int o;
      o = set_slot[g][i];
      if (!(ld[o].gone < t - KEEP || ld[o].rejected || ld[o].dropped)) begin
        set_slot[g][n] = o;
        n++;
      end
    end

    // a full list gives up its oldest entry
    if (n == SLOTS) begin
      for (int i = 1; i < SLOTS; i++) set_slot[g][i - 1] = set_slot[g][i];
      n--;
    end
    set_slot[g][n] = l;
    set_n[g] = n + 1;
  endfunction

  // Merge and eviction counts
  // The model runs MERGE_LAG cycles or more behind the pins, so that every done pulse
  // and reject that decides a cycle's results has been seen. Results reach M four
  // cycles after the check's bank cycle. An eviction leaves its bank one cycle before
  // its reject reaches the pins and meets the results in M in the reject's cycle,
  // after a cycle in the eviction register. Where the pins leave an event open it is
  // counted in u_merges or u_evictions, and the register read is then held to a range.
  localparam int MERGE_LAG = 48;

  typedef struct {
    int          at;
    logic [11:0] age;
    bit          evict;
  } arrival_t;

  typedef struct {
    int x;
    int at;
  } event_t;

  arrival_t    arrivals     [$];
  event_t      reject_ev    [$];
  event_t      hidden_ev    [$];
  int          model_cycle  = 0;
  int          check_next   = 0;
  bit          m_valid      = 1'b0;
  logic [11:0] m_age        = '0;
  int unsigned x_merges     = 0;
  int unsigned x_evictions  = 0;
  int unsigned u_merges     = 0;
  int unsigned u_evictions  = 0;
  int unsigned model_misses = 0;

  // Terms of the MERGES balance, counted from the last restart or counter write
  int unsigned base_merges    = 0;
  int unsigned base_evictions = 0;
  int unsigned hits_min       = 0;
  int unsigned hits_max       = 0;
  int unsigned offers         = 0;
  int unsigned evict_flushed  = 0;

  function automatic bit flush_names(int t, logic [11:0] a);
    return h_fv[t % HIST] && at_or_older(h_fa[t % HIST], a);
  endfunction

  // A load that a flush removed without a reject at the pins may have been
  // rejected with its reject filtered, so it may never have been stored
  function automatic bit unsure_stored(int l, int t);
    return ld[l].flushed && !ld[l].rejected && ld[l].flush_cyc <= t && ld[l].flush_cyc >= ld[l].acc + 2;
  endfunction

  // Loads that may occupy a set in bank cycle b, the cycle in which load x meets it
  function automatic int occupants(int x, int b, output int list[SLOTS]);
    int n;
    n = 0;
    for (int j = 0; j < set_n[ld[x].gset]; j++) begin
      int l;
      l = set_slot[ld[x].gset][j];
      if (l == x || ld[l].dropped || ld[l].rejected) continue;
      if (ld[l].acc > b - 3 || ld[l].gone < b - 1) continue;
      list[n] = l;
      n++;
    end
    return n;
  endfunction

  // An eviction entering the eviction register at the end of r - 1 sits in M from
  // r + 1 until O is free, so a flush from r - 2 to that cycle may remove it
  function automatic bit evict_flushable(int r, logic [11:0] a);
    int last;
    last = r + 1;
    while (last < cyc - 1 && last < r + HIST / 2 && h_vv[last % HIST] && !h_vhs[last % HIST]
           && !flush_names(last, h_va[last % HIST]))
      last++;
    for (int t = r - 2; t <= last; t++) begin
      if (flush_names(t, a)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Reject of x at the pins in cycle r: its bank cycle is r - 2, and an eviction
  // decided there leaves the bank in r - 1 unless the flush of r - 3 names it
  function automatic void classify_reject(int x, int r);
    int list[SLOTS];
    int n;
    int younger;
    int youngest;
    bit shaky;
    n = occupants(x, r - 2, list);
    younger  = 0;
    youngest = -1;
    shaky    = 1'b0;
    for (int i = 0; i < n; i++) begin
      if (older(ld[x].age, ld[list[i]].age)) younger++;
      if (youngest < 0 || older(ld[youngest].age, ld[list[i]].age)) youngest = list[i];
      if (unsure_stored(list[i], r - 2)) shaky = 1'b1;
    end
    if (younger == 0 && !shaky && n >= 2) return;
    if (n == 2 && younger > 0 && !shaky) begin
      if (flush_names(r - 3, ld[youngest].age)) return;
      x_evictions++;
      if (evict_flushable(r, ld[youngest].age)) evict_flushed++;
      arrivals.push_back('{at: r, age: ld[youngest].age, evict: 1'b1});
      return;
    end
    if (n > 2 && younger == n && !shaky && !h_fv[(r - 3) % HIST]) begin
      x_evictions++;
      if (evict_flushable(r, ld[youngest].age)) evict_flushed++;
      arrivals.push_back('{at: r, age: ld[youngest].age, evict: 1'b1});
      u_merges++;
      return;
    end
    u_evictions++;
    evict_flushed++;
    if (younger > 0) begin
      arrivals.push_back('{at: r, age: ld[youngest].age, evict: 1'b1});
      u_merges++;
    end
  endfunction

  // Load x removed by the flush of cycle f with no reject seen: if x met a full set
  // in bank cycle f - 1 or f, its reject was filtered but its eviction was counted.
  // Such an eviction names a load the same flush removes, so it never meets the merge.
  function automatic void classify_hidden(int x, int f);
    for (int b = f - 1; b <= f; b++) begin
      int list[SLOTS];
      int n;
      if (b < ld[x].acc + 2) continue;
      n = occupants(x, b, list);
      if (n < 2) continue;
      for (int i = 0; i < n; i++) begin
        if (older(ld[x].age, ld[list[i]].age)) begin
          u_evictions++;
          evict_flushed++;
          return;
        end
      end
    end
  endfunction

  // The oldest load that check c sees in bank cycle p, or -1. It sees loads accepted
  // with it or earlier, less those that a retire of an earlier cycle or a flush up to
  // its bank cycle removed. A later load that may have reached the bank by then sets
  // late.
  function automatic int violator(int c, int p, output bit late);
    int v;
    v = -1;
    late = 1'b0;
    for (int j = 0; j < set_n[ck[c].gset]; j++) begin
      int l;
      l = set_slot[ck[c].gset][j];
      if (ld[l].dropped || ld[l].rejected || !check_hits(c, l)) continue;
      if (ld[l].acc <= ck[c].acc) begin
        if (ld[l].flushed ? ld[l].flush_cyc > p : ld[l].gone >= p) begin
          if (v < 0 || older(ld[l].age, ld[v].age)) v = l;
        end
      end else if (ld[l].acc < p && ld[l].gone >= ld[l].acc + 1) begin
        late = 1'b1;
      end
    end
    return v;
  endfunction

  // Whether check c surely sends a hit to the merge stage that no flush removes
  // there, and whether it may send one at all. A load stored before the check and
  // still there at its done pulse is surely seen, and a flush that removed the
  // reported load would have removed that one too. A load cleared or inserted while
  // the check waited may or may not be seen, except that a flush accepted within
  // three cycles of the check reaches the bank before the check's result leaves it.
  function automatic void hit_bounds(int c, output bit sure, output bit may);
    int d;
    d = ck[c].done_cyc;
    sure = 1'b0;
    may  = 1'b0;
    for (int j = 0; j < set_n[ck[c].gset]; j++) begin
      int l;
      l = set_slot[ck[c].gset][j];
      if (ld[l].dropped || ld[l].rejected || !check_hits(c, l)) continue;
      if (ld[l].flushed && ld[l].flush_cyc < ck[c].acc + 4) continue;
      if (ld[l].acc <= ck[c].acc) begin
        if (ld[l].gone == NEVER || ld[l].gone >= d) begin
          may = 1'b1;
          if (!ld[l].flushed || ld[l].flush_cyc > ld[l].acc + REJ_MAX) sure = 1'b1;
        end else if (ld[l].gone > ck[c].acc) begin
          may = 1'b1;
        end
      end else if (ld[l].acc <= d - 6 && ld[l].gone > ld[l].acc) begin
        may = 1'b1;
      end
    end
  endfunction

  // Check c reaches the merge stage four cycles after its bank cycle, which is
  // acc + 1 when its done came in cycle 7. A later done leaves the cycle open unless
  // the hit went straight through M, which places it two cycles before the done.
  // Any flush that names the hit up to the merge stage removes it.
  function automatic void classify_check(int c);
    int v;
    int a;
    int d;
    bit late;
    bit open;
    bit sure;
    bit may;
    if (ck[c].quiet) return;
    hit_bounds(c, sure, may);
    if (sure) hits_min++;
    if (may) hits_max++;
    d = ck[c].done_cyc;
    a = ck[c].acc + 5;
    open = 1'b0;
    if (d != ck[c].acc + 7) begin
      int prev;
      bit straight;
      prev = -1;
      for (int i = c - 1; i >= 0 && i >= c - 64; i--) begin
        if (ck[i].port == ck[c].port) begin
          prev = ck[i].done_cyc;
          break;
        end
      end
      straight = prev < d - 1 && (!h_vv[(d - 2) % HIST] || h_vhs[(d - 2) % HIST])
                 && (!h_vv[(d - 1) % HIST] || h_vhs[(d - 1) % HIST]);
      v = violator(c, d - 6, late);
      if (straight && v >= 0 && !late) a = d - 2;
      else open = 1'b1;
    end
    v = violator(c, a - 4, late);
    if (open) begin
      int w;
      w = violator(c, d - 6, late);
      if (v < 0 && w < 0 && !late) return;
      u_merges++;
      if (v < 0) return;
    end
    if (v >= 0 && ld[v].flushed && ld[v].flush_cyc <= a) return;
    if (v >= 0) arrivals.push_back('{at: a, age: ld[v].age, evict: 1'b0});
  endfunction

  // One cycle of the merge register: the held content moves to O when O is free,
  // then the survivors of the flushes meet and all but the oldest are counted.
  // Evictions of one cycle first meet in the eviction register, under the flush
  // of the cycle before.
  function automatic void model_merge(int s);
    bit          free;
    bit          offer;
    int          k;
    int          evictions;
    logic [11:0] best;
    logic [11:0] evict_best;
    offer = h_vv[(s + 1) % HIST] && (!h_vv[s % HIST] || h_vhs[s % HIST] || flush_names(s, h_va[s % HIST]));
    free  = !h_vv[s % HIST] || h_vhs[s % HIST] || (offer && flush_names(s, h_va[s % HIST]));
    if (offer) offers++;

    evictions  = 0;
    evict_best = '0;
    for (int i = arrivals.size() - 1; i >= 0; i--) begin
      if (arrivals[i].at != s || !arrivals[i].evict) continue;
      if (!flush_names(s - 2, arrivals[i].age)) begin
        if (evictions == 0 || older(arrivals[i].age, evict_best)) evict_best = arrivals[i].age;
        evictions++;
      end
      arrivals.delete(i);
    end
    if (evictions > 1) begin
      x_merges += evictions - 1;

      // Whether evictions discarded in front of the register count when the one kept
      // is then flushed is not fixed, so the cycle is left open
      if (flush_names(s, evict_best) || flush_names(s - 1, evict_best)) u_merges++;
    end
    if (evictions > 0) arrivals.push_back('{at: s, age: evict_best, evict: 1'b0});

    if (m_valid && (flush_names(s, m_age) || flush_names(s - 1, m_age))) m_valid = 1'b0;
    if (m_valid && free) begin
      if (!offer || h_va[(s + 1) % HIST] != m_age) begin
        model_misses++;
        u_merges++;
      end
      m_valid = 1'b0;
    end else if (!m_valid && offer) begin
      model_misses++;
      u_merges++;
    end

    k    = m_valid ? 1 : 0;
    best = m_age;
    for (int i = arrivals.size() - 1; i >= 0; i--) begin
      if (arrivals[i].at > s) continue;
      if (arrivals[i].at == s && !flush_names(s, arrivals[i].age) && !flush_names(s - 1, arrivals[i].age)) begin
        if (k == 0 || older(arrivals[i].age, best)) best = arrivals[i].age;
        k++;
      end
      arrivals.delete(i);
    end
    if (k > 1) x_merges += k - 1;
    m_valid = k > 0;
    m_age   = best;
  endfunction

  // Runs the model up to cycle limit, or as far as done pulses and rejects allow
  function automatic void model_advance(int limit);
    while (model_cycle <= limit) begin
      while (check_next < ck.size() && ck[check_next].acc <= model_cycle - 5) begin
        if (ck[check_next].done_cyc == NEVER) return;
        classify_check(check_next);
        check_next++;
      end
      while (reject_ev.size() > 0 && reject_ev[0].at - 1 <= model_cycle) begin
        classify_reject(reject_ev[0].x, reject_ev[0].at);
        void'(reject_ev.pop_front());
      end
      while (hidden_ev.size() > 0 && hidden_ev[0].at + 1 <= model_cycle) begin
        classify_hidden(hidden_ev[0].x, hidden_ev[0].at);
        void'(hidden_ev.pop_front());
      end
      model_merge(model_cycle);
      model_cycle++;
    end
  endfunction

  function automatic void model_restart(int t);
    arrivals.delete();
    reject_ev.delete();
    hidden_ev.delete();
    model_cycle  = t;
    check_next   = ck.size();
    m_valid      = 1'b0;
    x_merges     = 0;
    x_evictions  = 0;
    u_merges     = 0;
    u_evictions  = 0;
    model_misses = 0;
    model_set_base(0, 0);
  endfunction

  function automatic void model_set_base(logic [31:0] merges, logic [31:0] evictions);
    base_merges    = merges;
    base_evictions = evictions;
    hits_min       = 0;
    hits_max       = 0;
    offers         = 0;
    evict_flushed  = 0;
  endfunction

  // Counters written or frozen from the register port take the model's counts with them
  function automatic void model_set_counts(logic [31:0] merges, logic [31:0] evictions);
    model_advance(cyc - 2);
    x_merges    = merges;
    x_evictions = evictions;
    u_merges    = 0;
    u_evictions = 0;
    model_set_base(merges, evictions);
  endfunction

  // Core model

  function automatic int rob_index(logic [11:0] a);
    logic [11:0] d;
    if (rob.size() == 0) return -1;
    d = a - rob[0].age;
    if (int'(d) >= rob.size()) return -1;
    return int'(d);
  endfunction

  function automatic void core_flush(logic [11:0] f);
    int idx;
    idx = rob_index(f);
    if (idx >= 0) begin
      while (rob.size() > idx) void'(rob.pop_back());
    end
    for (int p = 0; p < 3; p++) begin
      for (int i = ins_size(p) - 1; i >= 0; i--) if (at_or_older(f, ins_at(p, i).age)) ins_delete(p, i);
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = st_size(p) - 1; i >= 0; i--) if (at_or_older(f, st_at(p, i).age)) st_delete(p, i);
    end
    next_age = f;
    q_flush.push_back('{age: f, at: cyc});
  endfunction

  function automatic void core_request_flush(logic [11:0] target);
    if (rob_index(target) < 0) return;
    if (!pf_valid || older(target, pf_age)) begin
      pf_valid = 1'b1;
      pf_age   = target;
      pf_at    = cyc + 1 + rnd(3);
    end
  endfunction

  function automatic logic [7:0] random_mask();
    case (rnd(6))
      0: return 8'hff;
      1: return 8'h0f;
      2: return 8'hf0;
      3: return 8'h03;
      4: return 8'h30;
      default: return 8'(1 << rnd(8));
    endcase
  endfunction

  function automatic void core_step();
    int n;
    logic [11:0] last;

    // flush first, either asked for by a violation or at random
    if (pf_valid && cyc >= pf_at) begin
      pf_valid = 1'b0;
      if (rob_index(pf_age) >= 0) core_flush(pf_age);
    end else if (auto_gen && !pf_valid && rob.size() > 0 && rnd(1000) < k_flush_pm) begin
      core_flush(rob[rnd(rob.size())].age);
    end

    // retire in order
    if (!pf_valid && q_flush.size() == 0 && chance(k_ret_pct)) begin
      n = 0;
      while (rob.size() > 0 && n < 6) begin
        if (rob[0].is_load && !(rob[0].state == OP_ACCEPTED && cyc - rob[0].acc >= RETIRE_WAIT)) break;
        if (!rob[0].is_load && rob[0].state != OP_DONE) break;
        last = rob[0].age;
        void'(rob.pop_front());
        n++;
      end
      if (n > 0) begin
        q_ret.push_back('{age: last, at: cyc});
        drv_lr_valid = 1'b1;
        drv_lr_age   = last;
      end
    end

    // allocate loads and stores
    if (auto_gen) begin
      n = rnd(k_alloc + 1);
      for (int i = 0; i < n && rob.size() < k_window; i++) begin
        op_t op;
        op.age       = next_age;
        op.is_load   = chance(k_load_pct);
        op.port      = op.is_load ? rnd(3) : rnd(2);
        op.line      = rnd(k_lines);
        op.dw        = 3'(rnd(8));
        op.mask      = random_mask();
        op.fwd_valid = op.is_load && chance(25);
        op.fwd_age   = next_age - 12'(1 + rnd(6));
        op.state     = OP_QUEUED;
        op.acc       = 0;
        op.inst      = -1;
        op.chk       = -1;
        rob.push_back(op);
        if (op.is_load) begin
          ins_push(op.port, '{addr: ld_addr(pool_bank[op.line], pool_set[op.line], pool_tag[op.line], int'(op.dw)),
                                     mask: op.mask, age: op.age, fwd_valid: op.fwd_valid, fwd_age: op.fwd_age,
                                     at: cyc + rnd(k_delay), id: -1});
        end else begin
          st_push(op.port, '{addr: ld_addr(pool_bank[op.line], pool_set[op.line], pool_tag[op.line], int'(op.dw)),
                                    mask: op.mask, age: op.age, at: cyc + rnd(k_delay + 4), id: -1});
        end
        next_age = next_age + 12'd1;
      end
      if (q_snp.size() < 2 && chance(k_snp_pct)) begin
        int line;
        line = rnd(k_lines);
        q_snp.push_back('{addr: sn_addr(pool_bank[line], pool_set[line], pool_tag[line]), at: cyc, id: -1});
      end
    end
  endfunction

  // Cycle step: check the outputs of this cycle, then drive and accept its inputs

  bit          o_ins_ready [3];
  bit          o_rej       [3];
  logic [11:0] o_rej_age   [3];
  bit          o_chk_ready [3];
  bit          o_done      [3];
  bit          o_vv;
  logic [11:0] o_va;
  logic [1:0]  o_vc;

  bit          d_ins   [3];
  bit          d_st    [2];
  bit          d_snp;
  bit          d_ret;
  logic [11:0] d_rage;
  bit          d_flush;
  logic [11:0] d_fage;
  bit          d_vready;

  function automatic void sample_outputs();
    for (int p = 0; p < 3; p++) begin
      o_ins_ready[p] = ins_ready[p];
      o_rej[p]       = ins_rej_valid[p];
      o_rej_age[p]   = ins_rej_age[p];
    end
    o_chk_ready[0] = st_ready[0];
    o_chk_ready[1] = st_ready[1];
    o_chk_ready[2] = snp_ready;
    o_done[0]      = st_done[0];
    o_done[1]      = st_done[1];
    o_done[2]      = snp_done;
    o_vv           = vio_valid;
    o_va           = vio_age;
    o_vc           = vio_cause;
  endfunction

  function automatic void check_reset_outputs(int t);
    bit any;
    any = 1'b0;
    for (int p = 0; p < 3; p++) any |= o_ins_ready[p] | o_rej[p] | o_chk_ready[p] | o_done[p];
    any |= o_vv;
    if (any) error("a ready, reject, done or vio_valid output is high during the core reset");
  endfunction

  function automatic void monitor_outputs(int t);
    // violation output: stability, flush withdrawal, then a new result must be explained
    if (o_vv && o_vc == 2'd3) error("vio_cause 3");
    if (prev_vv && !prev_vhs) begin
      if (prev_flush && at_or_older(prev_fage, prev_va)) begin
        if (o_vv && o_va == prev_va && o_vc == prev_vc)
          error($sformatf("violation of load %0d still shown after a flush at %0d", prev_va, prev_fage));
      end else if (!o_vv || o_va != prev_va || o_vc != prev_vc) begin
        error($sformatf("violation %0d/%0d changed to %0d %0d/%0d without a handshake", prev_va, prev_vc, o_vv, o_va, o_vc));
      end
    end
    if (o_vv && !(prev_vv && !prev_vhs && o_va == prev_va && o_vc == prev_vc)) begin
      if (o_vc == 2'd2) begin
        if (!explain_eviction(o_va, t)) error($sformatf("eviction of load %0d matches no reject of an older load", o_va));
      end else if (o_vc != 2'd3) begin
        if (!explain_check(o_va, int'(o_vc), t))
          error($sformatf("violation of load %0d (cause %0d) matches no outstanding check", o_va, o_vc));
      end
    end

    // done pulses, in acceptance order per port
    for (int p = 0; p < 3; p++) begin
      if (o_done[p]) begin
        if (owed_size(p) == 0) begin
          error($sformatf("done on port %0d with no check outstanding", p));
        end else begin
          int c;
          c = owed_pop(p);
          ck[c].done_cyc = t;
          if (t - ck[c].acc < 7) error($sformatf("done on port %0d only %0d cycles after its check", p, t - ck[c].acc));
          eval_id.push_back(c);
          eval_at.push_back(t + EVAL_DELAY);
        end
      end
      if (done_bound > 0 && owed_size(p) > 0 && t - ck[owed_at(p, 0)].acc > done_bound) begin
        error($sformatf("check on port %0d accepted in cycle %0d still has no done", p, ck[owed_at(p, 0)].acc));
        ck[owed_at(p, 0)].acc = t;
      end
    end

    // rejects, in acceptance order per port
    for (int p = 0; p < 3; p++) begin
      if (o_rej[p]) begin
        int x;
        x = match_reject(p, o_rej_age[p], t);
        n_rej++;
        if (x >= 0) begin
          reject_ev.push_back('{x: x, at: t});
          remove_live(x);
          if (auto_on) begin
            int idx;
            idx = rob_index(ld[x].age);
            if (idx >= 0 && rob[idx].is_load && rob[idx].inst == x && rob[idx].state == OP_ACCEPTED) begin
              rob[idx].state = OP_QUEUED;
              ins_push(rob[idx].port, '{addr: ld_addr(pool_bank[rob[idx].line], pool_set[rob[idx].line], pool_tag[rob[idx].line], int'(rob[idx].dw)),
                                               mask: rob[idx].mask, age: rob[idx].age, fwd_valid: rob[idx].fwd_valid,
                                               fwd_age: rob[idx].fwd_age, at: t + 4 + rnd(8), id: -1});
            end
          end
        end
      end
    end

    // done checks and reject bounds that are due
    while (eval_at.size() > 0 && eval_at[0] <= t) begin
      evaluate_done(eval_id[0]);
      void'(eval_id.pop_front());
      void'(eval_at.pop_front());
    end
    while (resolve_q.size() > 0 && ld[resolve_q[0]].acc < t - REJ_MAX) begin
      resolve_load(resolve_q[0], t);
      void'(resolve_q.pop_front());
    end
    purge_lists(t);
  endfunction

  function automatic void drive_inputs(int t);
    // insert ports
    for (int p = 0; p < 3; p++) begin
      ins_req_t h;
      d_ins[p] = ins_size(p) > 0 && ins_at(p, 0).at <= t;
      h = d_ins[p] ? ins_at(p, 0) : '{addr: 41'(rnd(1 << 30)), mask: 8'(rnd(256)), age: 12'(rnd(4096)),
                                     fwd_valid: 1'(rnd(2)), fwd_age: 12'(rnd(4096)), at: 0, id: -1};
      ins_valid[p]     = d_ins[p];
      ins_addr[p]      = h.addr;
      ins_mask[p]      = h.mask;
      ins_age[p]       = h.age;
      ins_fwd_valid[p] = h.fwd_valid;
      ins_fwd_age[p]   = h.fwd_age;
    end

    // store check ports
    for (int p = 0; p < 2; p++) begin
      st_req_t h;
      d_st[p] = st_size(p) > 0 && st_at(p, 0).at <= t;
      h = d_st[p] ? st_at(p, 0) : '{addr: 41'(rnd(1 << 30)), mask: 8'(rnd(256)), age: 12'(rnd(4096)), at: 0, id: -1};
      st_valid[p] = d_st[p];
      st_addr[p]  = h.addr;
      st_mask[p]  = h.mask;
      st_age[p]   = h.age;
    end

    // snoop port
    d_snp     = q_snp.size() > 0 && q_snp[0].at <= t;
    snp_valid = d_snp;
    snp_addr  = d_snp ? q_snp[0].addr : 38'(rnd(1 << 30));

    // retire and flush
    d_ret   = q_ret.size() > 0 && q_ret[0].at <= t;
    d_rage  = d_ret ? q_ret[0].age : 12'(rnd(4096));
    d_flush = q_flush.size() > 0 && q_flush[0].at <= t;
    d_fage  = d_flush ? q_flush[0].age : 12'(rnd(4096));
    ret_valid   = d_ret;
    ret_age     = d_rage;
    flush_valid = d_flush;
    flush_age   = d_fage;

    d_vready  = !vio_block && chance(vio_ready_pct);
    vio_ready = d_vready;
  endfunction

  function automatic void accept_inputs(int t);
    bit hs;
    int nins;
    int nchk;

    nins = 0;
    nchk = 0;

    // inserts, compared with the retires of earlier cycles
    for (int p = 0; p < 3; p++) begin
      if (d_ins[p] && o_ins_ready[p]) begin
        load_t l;
        int id;
        ins_req_t h;
        h = ins_at(p, 0);
        l.age       = h.age;
        l.gset      = gset_of(h.addr);
        l.tag       = tag_of(h.addr);
        l.mask      = h.mask;
        l.fwd_valid = h.fwd_valid;
        l.fwd_age   = h.fwd_age;
        l.port      = p;
        l.acc       = t;
        l.dropped   = lr_valid && at_or_older(l.age, lr_age);
        l.rejected  = 1'b0;
        l.rej_cyc   = NEVER;
        l.gone      = NEVER;
        l.flushed   = 1'b0;
        l.flush_cyc = NEVER;
        id = ld.size();
        ld.push_back(l);
        add_to_set(id, t);
        if (!l.dropped) begin
          pid_push(p, id);
          live_ids.push_back(id);
          resolve_q.push_back(id);
        end
        n_ins++;
        if (l.dropped) n_drop++;
        nins++;
        if (h.id >= 0) acc_of[h.id] = t;
        if (auto_on) begin
          int idx;
          idx = rob_index(l.age);
          if (idx >= 0 && rob[idx].is_load && rob[idx].state == OP_QUEUED) begin
            rob[idx].state = OP_ACCEPTED;
            rob[idx].acc   = t;
            rob[idx].inst  = id;
          end
        end
        ins_delete(p, 0);
      end
    end

    // checks
    for (int p = 0; p < 3; p++) begin
      hs = (p < 2) ? (d_st[p] && o_chk_ready[p]) : (d_snp && o_chk_ready[2]);
      if (hs) begin
        chk_t c;
        int id;
        c.port     = p;
        c.killed   = 1'b0;
        c.kill_cyc = NEVER;
        c.done_cyc = NEVER;
        c.acc      = t;
        if (p < 2) begin
          st_req_t h;
          h = st_at(p, 0);
          c.age   = h.age;
          c.gset  = gset_of(h.addr);
          c.tag   = tag_of(h.addr);
          c.mask  = h.mask;
          c.quiet = 1'b0;
          n_st++;
        end else begin
          c.age   = '0;
          c.gset  = int'(q_snp[0].addr[2:0]) * 64 + int'(q_snp[0].addr[8:3]);
          c.tag   = {q_snp[0].addr[37:9], 3'b000};
          c.mask  = '0;
          c.quiet = snoop_dis;
          n_snp++;
        end
        id = ck.size();
        ck.push_back(c);
        owed_push(p, id);
        nchk++;
        if (p < 2) begin
          if (st_at(p, 0).id >= 0) acc_of[st_at(p, 0).id] = t;
          if (auto_on) begin
            int idx;
            idx = rob_index(c.age);
            if (idx >= 0 && !rob[idx].is_load && rob[idx].state == OP_QUEUED) begin
              rob[idx].state = OP_ACCEPTED;
              rob[idx].chk   = id;
            end
          end
          st_delete(p, 0);
        end else begin
          if (q_snp[0].id >= 0) acc_of[q_snp[0].id] = t;
          void'(q_snp.pop_front());
        end
      end
    end

    // flush: stored loads, in-flight inserts and checks of younger stores
    if (d_flush) begin
      void'(q_flush.pop_front());
      n_flush++;
      for (int i = live_ids.size() - 1; i >= 0; i--) begin
        int l;
        l = live_ids[i];
        if (at_or_older(d_fage, ld[l].age) && ld[l].acc <= t) begin
          ld[l].gone      = t;
          ld[l].flushed   = 1'b1;
          ld[l].flush_cyc = t;
          if (t >= ld[l].acc + 2) hidden_ev.push_back('{x: l, at: t});
          live_ids.delete(i);
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < owed_size(p); i++) begin
          int c;
          c = owed_at(p, i);
          if (!ck[c].killed && at_or_older(d_fage, ck[c].age)) begin
            ck[c].killed   = 1'b1;
            ck[c].kill_cyc = t;
          end
        end
      end
    end

    // retire
    if (d_ret) begin
      void'(q_ret.pop_front());
      for (int i = live_ids.size() - 1; i >= 0; i--) begin
        int l;
        l = live_ids[i];
        if (at_or_older(ld[l].age, d_rage) && ld[l].acc <= t) begin
          ld[l].gone = t;
          live_ids.delete(i);
        end
      end
      lr_valid = 1'b1;
      lr_age   = d_rage;
    end

    // violation handshake
    hs = o_vv && d_vready;
    if (hs) begin
      n_vio++;
      if (auto_on) begin
        if (drv_lr_valid && at_or_older(o_va, drv_lr_age)) core_request_flush(drv_lr_age + 12'd1);
        else core_request_flush(o_va);
      end
    end

    h_vv[t % HIST]   = o_vv;
    h_va[t % HIST]   = o_va;
    h_vc[t % HIST]   = o_vc;
    h_vhs[t % HIST]  = hs;
    h_fv[t % HIST]   = d_flush;
    h_fa[t % HIST]   = d_fage;
    h_nins[t % HIST] = nins;
    h_nchk[t % HIST] = nchk;
    prev_vv    = o_vv;
    prev_va    = o_va;
    prev_vc    = o_vc;
    prev_vhs   = hs;
    prev_flush = d_flush;
    prev_fage  = d_fage;
  endfunction

  function automatic void record_pins(int t);
    for (int p = 0; p < 3; p++) begin
      h_done[p][t % HIST] = o_done[p];
      h_rej[p][t % HIST]  = o_rej[p];
      h_rage[p][t % HIST] = o_rej_age[p];
    end
  endfunction

  // Stores complete in the core model when their done pulse arrives
  function automatic void core_done(int t);
    for (int p = 0; p < 2; p++) begin
      if (o_done[p]) begin
        for (int i = 0; i < rob.size(); i++) begin
          if (!rob[i].is_load && rob[i].state == OP_ACCEPTED && rob[i].chk >= 0 && ck[rob[i].chk].done_cyc == t) begin
            rob[i].state = OP_DONE;
          end
        end
      end
    end
  endfunction

  int max_cycles = 20000;

  always @(negedge clk) begin
    sample_outputs();
    record_pins(cyc);

    if (!rst_n) begin
      if (rst_prev || !started) begin
        rst_start = cyc;
        model_reset();
      end else if (cyc > rst_start) begin
        check_reset_outputs(cyc);
      end
      rst_prev = 1'b0;
      drive_inputs(cyc);
      h_vv[cyc % HIST]   = 1'b0;
      h_vhs[cyc % HIST]  = 1'b0;
      h_fv[cyc % HIST]   = 1'b0;
      h_nins[cyc % HIST] = 0;
      h_nchk[cyc % HIST] = 0;
    end else begin
      if (!rst_prev) begin
        rst_end = cyc;
        started = 1'b1;
        transferred = '{default: 1'b0};
      end
      rst_prev = 1'b1;
      if (cyc == rst_end) begin
        check_reset_outputs(cyc);
      end

      // Ready after the core reset
      // A port must be ready from the sixth cycle after the reset until its first
      // transfer. Once a transfer has gone in, its buffer may fill behind a bank
      // conflict and lower ready, so the check stops there.
      if (cyc >= rst_end + 6) begin
        for (int p = 0; p < 6; p++) begin
          bit ready;
          string name;
          ready = p < 3 ? o_ins_ready[p] : o_chk_ready[p - 3];
          name  = p < 3 ? $sformatf("ins%0d", p) : (p < 5 ? $sformatf("st%0d", p - 3) : "snp");
          if (!transferred[p] && !ready)
            error($sformatf("%s_ready is low %0d cycles after the core reset ended, with no transfer on the port since",
                            name, cyc - rst_end));
        end
      end
      if (started) begin
        monitor_outputs(cyc);
        if (auto_on) begin
          core_done(cyc);
          core_step();
        end
        drive_inputs(cyc);
        accept_inputs(cyc);
        for (int p = 0; p < 3; p++) transferred[p] |= d_ins[p] && o_ins_ready[p];
        for (int p = 0; p < 2; p++) transferred[p + 3] |= d_st[p] && o_chk_ready[p];
        transferred[5] |= d_snp && o_chk_ready[2];
        model_advance(cyc - MERGE_LAG);
      end
    end

    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors, stopped in cycle %0d", errors, cyc);
      $finish;
    end
    if (cyc >= max_cycles) begin
      $display("BENCH FAIL watchdog: test %s did not finish within %0d cycles", test_name, max_cycles);
      $finish;
    end
    cyc++;
  end

  // Register port host and monitor

  int rp_reset_edges = 0;
  bit rp_prev_ack    = 1'b0;
  logic [31:0] rp_prev_rdata = '0;
  bit rp_check       = 1'b0;

  bit rp_req_sampled = 1'b0;

  always @(posedge rp_clk) begin
    if (!rst_n || !rp_rst_n) rp_reset_edges <= rp_reset_edges + 1;
    else rp_reset_edges <= 0;
    rp_req_sampled <= rp_req;
  end

  always @(negedge rp_clk) begin
    if (rp_check) begin
      if (rp_reset_edges >= 3 && rp_ack) error("rp_ack still high three rp_clk edges into a reset");
      if (rp_ack && !rp_prev_ack && rp_reset_edges >= 3) error("rp_ack rose during a reset");
      if (rp_ack && rp_prev_ack && rp_rdata != rp_prev_rdata) error("rp_rdata changed while rp_ack was high");
      if (rp_ack && !rp_prev_ack && !rp_req_sampled) error("rp_ack rose without a request");
    end
    rp_prev_ack   = rp_ack;
    rp_prev_rdata = rp_rdata;
  end

  task automatic rp_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int n;
    @(negedge rp_clk);
    rp_we    = we;
    rp_addr  = addr;
    rp_wdata = wdata;
    rp_req   = 1'b1;
    n = 0;
    do begin
      @(negedge rp_clk);
      n++;
    end while (!rp_ack && n < 200);
    if (!rp_ack) error($sformatf("no rp_ack for the access to register 0x%02h", addr));
    rdata  = rp_rdata;
    rp_req = 1'b0;
    n = 0;
    do begin
      @(negedge rp_clk);
      n++;
    end while (rp_ack && n < 200);
    if (rp_ack) error("rp_ack did not fall after the request was lowered");
  endtask

  task automatic rp_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    rp_access(1'b1, addr, wdata, unused);
  endtask

  task automatic rp_read(input logic [7:0] addr, output logic [31:0] rdata);
    rp_access(1'b0, addr, '0, rdata);
  endtask

  task automatic rp_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    rp_read(addr, rdata);
    if (rdata !== value) error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, rdata, value));
  endtask

  // Test helpers

  int          tag_next = 1;
  logic [11:0] dage     = 12'd100;

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic int put_ins(int p, logic [40:0] a, logic [7:0] m, logic [11:0] age, int at = 0,
                                 bit fwd_valid = 1'b0, logic [11:0] fwd_age = '0);
    int id;
    id = tag_next++;
    ins_push(p, '{addr: a, mask: m, age: age, fwd_valid: fwd_valid, fwd_age: fwd_age, at: at, id: id});
    return id;
  endfunction

  function automatic int put_st(int p, logic [40:0] a, logic [7:0] m, logic [11:0] age, int at = 0);
    int id;
    id = tag_next++;
    st_push(p, '{addr: a, mask: m, age: age, at: at, id: id});
    return id;
  endfunction

  function automatic int put_snp(logic [37:0] a, int at = 0);
    int id;
    id = tag_next++;
    q_snp.push_back('{addr: a, at: at, id: id});
    return id;
  endfunction

  function automatic void put_ret(logic [11:0] age, int at = 0);
    q_ret.push_back('{age: age, at: at});
  endfunction

  function automatic void put_flush(logic [11:0] age, int at = 0);
    q_flush.push_back('{age: age, at: at});
  endfunction

  function automatic int accepted(int id);
    if (acc_of.exists(id)) return acc_of[id];
    return -1;
  endfunction

  function automatic int first_vio(logic [11:0] age, int from, int to);
    for (int s = from; s <= to && s < cyc; s++) if (h_vv[s % HIST] && h_va[s % HIST] == age) return s;
    return -1;
  endfunction

  function automatic int first_rej(int p, logic [11:0] age, int from, int to);
    for (int s = from; s <= to && s < cyc; s++) if (h_rej[p][s % HIST] && h_rage[p][s % HIST] == age) return s;
    return -1;
  endfunction

  function automatic int count_done(int p, int from, int to);
    int n;
    n = 0;
    for (int s = from; s <= to && s < cyc; s++) if (h_done[p][s % HIST]) n++;
    return n;
  endfunction

  function automatic void expect_that(bit condition, string msg);
    if (!condition) error(msg);
  endfunction

  function automatic bit idle();
    bit busy;
    busy = o_vv || q_ret.size() > 0 || q_flush.size() > 0 || q_snp.size() > 0;
    for (int p = 0; p < 3; p++) busy |= ins_size(p) > 0 || owed_size(p) > 0;
    for (int p = 0; p < 2; p++) busy |= st_size(p) > 0;
    return !busy;
  endfunction

  task automatic wait_idle(int limit = 2000);
    int n;
    n = 0;
    cycles(2);
    while (!idle() && n < limit) begin
      cycles(1);
      n++;
    end
    if (!idle()) error("the design did not drain");
    cycles(REJ_MAX + 4);
  endtask

  // Retire everything issued so far and wait for the queue to drain
  task automatic clear_all();
    wait_idle();
    put_ret(dage - 12'd1, cyc);
    dage = dage + 12'd4;
    cycles(8);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic start_auto(int cycles_to_run);
    auto_on  = 1'b1;
    auto_gen = 1'b1;
    next_age = dage;
    drv_lr_valid = lr_valid;
    drv_lr_age   = lr_age;
    cycles(cycles_to_run);
  endtask

  task automatic stop_auto(int limit = 3000);
    int n;
    auto_gen = 1'b0;
    n = 0;
    while ((rob.size() > 0 || pf_valid || !idle()) && n < limit) begin
      cycles(1);
      n++;
    end
    if (rob.size() > 0) error($sformatf("core model did not retire everything (%0d left, head age %0d state %0d)",
                                         rob.size(), rob[0].age, rob[0].state));
    auto_on = 1'b0;
    dage = next_age + 12'd8;
    wait_idle();
  endtask

  task automatic check_counters(string what);
    rp_expect(R_INSERTS, n_ins, {what, " INSERTS"});
    rp_expect(R_REJECTS, n_rej, {what, " REJECTS"});
    rp_expect(R_DROPS, n_drop, {what, " DROPS"});
    rp_expect(R_STORE_CHECKS, n_st, {what, " STORE_CHECKS"});
    rp_expect(R_SNOOPS, n_snp, {what, " SNOOPS"});
    rp_expect(R_VIOLATIONS, n_vio, {what, " VIOLATIONS"});
    rp_expect(R_FLUSHES, n_flush, {what, " FLUSHES"});
    begin
      logic [31:0] merges;
      logic [31:0] evictions;
      int          merged;
      int          low;
      int          high;
      model_advance(cyc - 2);
      rp_read(R_MERGES, merges);
      rp_read(R_EVICTIONS, evictions);

      // MERGES balance
      // With the queue drained, every result that reached the merge stage was either
      // discarded in the merge, removed by a flush or loaded into O, and each load
      // into O is one new violation at the pins. So the discards equal the evictions
      // counted plus the check hits, less the violations offered and the results
      // flushed there. The hits and flushed evictions are taken at their bounds.
      merged = int'(merges - base_merges);
      high   = int'(evictions - base_evictions) + int'(hits_max) - int'(offers);
      low    = int'(evictions - base_evictions) + int'(hits_min) - int'(offers) - int'(evict_flushed);
      $display("- %s: MERGES %0d, model %0d with %0d open, balance %0d to %0d (hits %0d to %0d, offers %0d, evictions flushed up to %0d); EVICTIONS %0d, model %0d with %0d open; %0d model misses",
               what, merges, x_merges, u_merges, int'(base_merges) + low, int'(base_merges) + high,
               hits_min, hits_max, offers, evict_flushed, evictions, x_evictions, u_evictions, model_misses);

      if (u_merges == 0 && merges != x_merges)
        error($sformatf("%s MERGES %0d, expected %0d", what, merges, x_merges));
      if (merged < low || merged > high)
        error($sformatf("%s MERGES %0d, outside the balance of %0d to %0d", what, merges, int'(base_merges) + low, int'(base_merges) + high));
      if (u_evictions == 0 && evictions != x_evictions)
        error($sformatf("%s EVICTIONS %0d, expected %0d", what, evictions, x_evictions));
      if (u_evictions != 0 && (evictions < x_evictions || evictions > x_evictions + u_evictions))
        error($sformatf("%s EVICTIONS %0d, expected %0d to %0d", what, evictions, x_evictions, x_evictions + u_evictions));
    end
  endtask

  task automatic finish_run();
    wait_idle();
    cycles(4);
    if (errors == 0) begin
      $display("run %s: %0d cycles, %0d inserts, %0d rejects, %0d store checks, %0d snoops, %0d violations taken",
               test_name, cyc, n_ins, n_rej, n_st, n_snp, n_vio);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Figures of the workload

  int fig_latency  = 0;
  int fig_interval = -1;
  real fig_ins_rate = 0.0;
  real fig_chk_rate = 0.0;

  // Isolated checks hitting one load each, one per bank and port
  task automatic phase_latency();
    for (int i = 0; i < 24; i++) begin
      int bank;
      int set;
      int port;
      int id;
      int acc;
      int seen;
      logic [11:0] age_load;
      bank = i % 8;
      set  = 5 + i;
      port = i % 3;
      age_load = dage + 12'd1;
      void'(put_ins((i + 1) % 3, ld_addr(bank, set, 77, 2), 8'h0f, age_load, cyc));
      cycles(6);
      if (port < 2) id = put_st(port, ld_addr(bank, set, 77, 2), 8'h03, dage, cyc);
      else id = put_snp(sn_addr(bank, set, 77), cyc);
      cycles(16);
      acc  = accepted(id);
      seen = first_vio(age_load, acc, acc + 15);
      if (acc < 0 || seen < 0) begin
        error($sformatf("uncontended check on port %0d to bank %0d found no violation", port, bank));
      end else begin
        if (seen - acc > fig_latency) fig_latency = seen - acc;
        expect_that(h_done[port][seen % HIST], $sformatf("done on port %0d not in the cycle of its violation", port));
      end
      put_ret(age_load, cyc);
      dage = dage + 12'd2;
      cycles(2);
    end
  endtask

  // Two inserts to one set on consecutive cycles, then a third that is rejected
  task automatic phase_same_set(int bank, int set, bit record);
    int id_a;
    int id_b;
    int id_c;
    int id_check_b;
    int id_check_a;
    int at;
    logic [11:0] age_a;
    age_a = dage + 12'd1;
    at = cyc + 1;
    id_a = put_ins(0, ld_addr(bank, set, 500, 1), 8'h0f, age_a, at);
    id_b = put_ins(1, ld_addr(bank, set, 500, 1), 8'hf0, age_a + 12'd1, at + 1);
    id_c = put_ins(2, ld_addr(bank, set, 501, 1), 8'hff, age_a + 12'd2, at + 2);
    cycles(12);
    id_check_b = put_st(0, ld_addr(bank, set, 500, 1), 8'h80, dage, cyc);
    cycles(12);
    id_check_a = put_st(1, ld_addr(bank, set, 500, 1), 8'h01, dage, cyc);
    cycles(14);
    begin
      int acc_a;
      int acc_b;
      int acc_c;
      bit found_a;
      bit found_b;
      acc_a = accepted(id_a);
      acc_b = accepted(id_b);
      acc_c = accepted(id_c);
      found_b = first_vio(age_a + 12'd1, accepted(id_check_b), accepted(id_check_b) + 12) >= 0;
      found_a = first_vio(age_a, accepted(id_check_a), accepted(id_check_a) + 12) >= 0;
      expect_that(found_a && found_b, $sformatf("same-set inserts in cycles %0d and %0d were not both stored", acc_a, acc_b));
      expect_that(acc_b == acc_a + 1, "same-set inserts were not accepted on consecutive cycles");
      expect_that(first_rej(2, age_a + 12'd2, acc_c + 4, acc_c + 4) == acc_c + 4,
                  $sformatf("third insert to a full set (cycle %0d) was not rejected in cycle 4", acc_c));
      if (record && found_a && found_b) fig_interval = acc_b - acc_a;
    end
    put_ret(age_a + 12'd2, cyc);
    dage = dage + 12'd4;
    cycles(4);
  endtask

  // Three inserts and three checks a cycle, each to its own bank
  task automatic phase_rate(int width);
    int base;
    int ins_total;
    int chk_total;
    logic [11:0] age0;
    base = cyc + 2;
    age0 = dage;
    for (int k = 0; k < width; k++) begin
      for (int p = 0; p < 3; p++) begin
        void'(put_ins(p, ld_addr((3 * k + p) % 8, k % 64, 300, p), 8'h0f, age0 + 12'(5 * k + p), base + k));
      end
      for (int p = 0; p < 2; p++) begin
        void'(put_st(p, ld_addr((3 * k + p + 3) % 8, k % 64, 999, p), 8'hff, age0 + 12'(5 * k + 3 + p), base + k));
      end
      void'(put_snp(sn_addr((3 * k + 5) % 8, k % 64, 1001), base + k));
      if (k >= 30) put_ret(age0 + 12'(5 * (k - 30) + 4), base + k);
    end
    cycles(width + 4);
    ins_total = 0;
    chk_total = 0;
    for (int s = base + 20; s < base + width - 20; s++) begin
      ins_total += h_nins[s % HIST];
      chk_total += h_nchk[s % HIST];
    end
    fig_ins_rate = real'(ins_total) / real'(width - 40);
    fig_chk_rate = real'(chk_total) / real'(width - 40);
    dage = age0 + 12'(5 * width);
    clear_all();
  endtask

  // Whole-queue sweeps
  // Rank r is the r-th oldest load of a sweep. Neighbouring ranks sit in
  // different banks, and each rank has its own line, so that one check sees it alone.
  localparam int QUEUE = 1024;

  logic [11:0] sweep_base;

  function automatic int rank_entry(int r);
    return ((r / 8) * 37) % 128;
  endfunction

  function automatic logic [40:0] rank_addr(int r);
    return ld_addr(r % 8, rank_entry(r) / 2, 2000 + r, r % 8);
  endfunction

  function automatic logic [37:0] rank_line(int r);
    return sn_addr(r % 8, rank_entry(r) / 2, 2000 + r);
  endfunction

  // Way 0 of every set first, then way 1
  task automatic fill_queue(logic [11:0] base);
    sweep_base = base;
    for (int way = 0; way < 2; way++) begin
      int n;
      n = 0;
      for (int r = 0; r < QUEUE; r++) begin
        if (rank_entry(r) % 2 != way) continue;
        void'(put_ins(n % 3, rank_addr(r), 8'hff, base + 12'(r), cyc + n / 3));
        n++;
      end
      wait_idle();
    end
  endtask

  // Flush at each rank, youngest first, which removes it and keeps the rank below.
  // The snoop of the flushed rank goes one cycle ahead of the flush, so that the
  // flush meets it in the compare stage.
  task automatic sweep_flush();
    for (int r = QUEUE - 1; r >= 1; r--) begin
      int at;
      at = cyc + 1;
      void'(put_snp(rank_line(r), at - 1));
      put_flush(sweep_base + 12'(r), at);
      void'(put_st(r % 2, rank_addr(r - 1), 8'h01, sweep_base - 12'd1, at));
      cycles(9);
      expect_that(first_vio(sweep_base + 12'(r - 1), at, cyc) == at + 7,
                  $sformatf("load %0d gone after a flush at %0d", sweep_base + 12'(r - 1), sweep_base + 12'(r)));
      expect_that(first_vio(sweep_base + 12'(r), at - 1, cyc) < 0,
                  $sformatf("load %0d still found after a flush of it", sweep_base + 12'(r)));
    end
  endtask

  // Retire at each rank, oldest first, which removes it and keeps the rank above
  task automatic sweep_retire();
    for (int r = 0; r < QUEUE - 1; r++) begin
      int at;
      at = cyc;
      put_ret(sweep_base + 12'(r), at);
      void'(put_snp(rank_line(r), at));
      void'(put_st(r % 2, rank_addr(r + 1), 8'h01, sweep_base - 12'd1, at));
      cycles(9);
      expect_that(first_vio(sweep_base + 12'(r + 1), at, cyc) == at + 7,
                  $sformatf("load %0d gone after a retire at %0d", sweep_base + 12'(r + 1), sweep_base + 12'(r)));
      expect_that(first_vio(sweep_base + 12'(r), at, cyc) < 0,
                  $sformatf("load %0d still found after a retire of it", sweep_base + 12'(r)));
    end
  endtask

  // One newcomer older than both occupants to every set, in two passes, and an
  // eviction naming the younger occupant for each
  task automatic sweep_evict(logic [11:0] first_age);
    logic [11:0] youngest [8][64];
    for (int r = 0; r < QUEUE; r++) youngest[r % 8][rank_entry(r) / 2] = sweep_base + 12'(r);
    for (int r = 0; r < QUEUE; r++) begin
      if (older(youngest[r % 8][rank_entry(r) / 2], sweep_base + 12'(r)))
        youngest[r % 8][rank_entry(r) / 2] = sweep_base + 12'(r);
    end
    for (int pass = 0; pass < 2; pass++) begin
      int id[512];
      for (int i = 0; i < 512; i++) begin
        id[i] = put_ins(i % 3, ld_addr(i % 8, i / 8, 2900, 0), 8'h01, first_age + 12'(i), cyc + i);
      end
      wait_idle();
      for (int i = 0; i < 512; i++) begin
        int seen;
        seen = first_vio(youngest[i % 8][i / 8], accepted(id[i]), accepted(id[i]) + 6);
        expect_that(seen >= 0 && h_vc[seen % HIST] == 2'd2,
                    $sformatf("newcomer %0d to bank %0d set %0d gave no eviction of load %0d",
                              first_age + 12'(i), i % 8, i / 8, youngest[i % 8][i / 8]));
      end
    end
  endtask

  // Smallest age from start on whose bit bit_index equals level
  function automatic logic [11:0] age_with_bit(logic [11:0] start, int bit_index, bit level);
    logic [11:0] step;
    step = 12'd1 << bit_index;
    if (start[bit_index] == level) return start;
    return (start | (step - 12'd1)) + 12'd1;
  endfunction

  // Eviction by the age copies of both ways
  // One set a bank holds two loads one age apart, and an older newcomer must evict the
  // younger. The younger takes each age bit set and clear, in either way.
  task automatic phase_entry_ages();
    wait_idle();
    max_cycles = max_cycles + 8 * 48 * 20;
    for (int bank = 0; bank < 8; bank++) begin
      int set;
      set = (13 + 8 * bank) % 64;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        for (int young_way = 0; young_way < 2; young_way++) begin
          for (int level = 0; level < 2; level++) begin
            logic [11:0] young;
            int at;
            int id_new;
            int acc;
            int seen;
            young = age_with_bit(dage + 12'd2, bit_index, 1'(level));

            // the retire keeps the three ages clear of the drop test
            put_ret(young - 12'd3, cyc);
            at = cyc + 1;
            void'(put_ins(young_way, ld_addr(bank, set, 560, 0), 8'h01, young, at));
            void'(put_ins(1 - young_way, ld_addr(bank, set, 560, 0), 8'h02, young - 12'd1, at));
            id_new = put_ins(2, ld_addr(bank, set, 560, 0), 8'h04, young - 12'd2, at + 3);
            cycles(11);
            acc  = accepted(id_new);
            seen = first_vio(young, acc, acc + 8);
            expect_that(acc >= 0 && first_rej(2, young - 12'd2, acc + 4, acc + 4) == acc + 4,
                        $sformatf("bank %0d set %0d: newcomer %0d to a full set was not rejected in cycle 4", bank, set, young - 12'd2));
            expect_that(seen >= 0 && h_vc[seen % HIST] == 2'd2,
                        $sformatf("bank %0d set %0d: load %0d in way %0d and load %0d gave no eviction of %0d",
                                  bank, set, young, young_way, young - 12'd1, young));
            put_ret(young, cyc);
            dage = young + 12'd1;
            cycles(1);
          end
        end
      end
    end
    wait_idle();
  endtask

  // Flush from the pins meeting an eviction on its way out
  // The flush and the load the eviction names are one age bit apart, on either side.
  // In cycle 3 of the rejected newcomer the eviction is at its bank's output, in cycle 4
  // in the eviction register and in cycle 5 in M, and a flush of that cycle reaches it
  // only straight from the pins. Cycle 3 is tried in every bank, and cycles 4 and 5,
  // which are past the banks, in one bank for each bit.
  task automatic phase_pin_flush_evict();
    wait_idle();
    max_cycles = max_cycles + 240 * 20;
    for (int offset = 3; offset <= 5; offset++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
          if (offset > 3 && bank != bit_index % 8) continue;
          for (int flush_younger = 0; flush_younger < 2; flush_younger++) begin
            logic [11:0] step;
            logic [11:0] low;
            logic [11:0] named;
            logic [11:0] flush_at_age;
            int at;
            int id_new;
            int acc;
            int seen;
            step = 12'd1 << bit_index;
            low  = age_with_bit(dage + 12'd3, bit_index, 1'b0);
            named        = flush_younger ? low : low + step;
            flush_at_age = flush_younger ? low + step : low;

            put_ret(low - 12'd3, cyc);
            at = cyc + 1;
            void'(put_ins(0, ld_addr(bank, 60, 570, 0), 8'h01, low - 12'd2, at));
            void'(put_ins(1, ld_addr(bank, 60, 570, 0), 8'h02, named, at));
            id_new = put_ins(2, ld_addr(bank, 60, 570, 0), 8'h04, low - 12'd1, at + 3);
            put_flush(flush_at_age, at + 3 + offset);
            cycles(11);
            acc  = accepted(id_new);
            seen = first_vio(named, acc, cyc);
            expect_that(acc == at + 3 && first_rej(2, low - 12'd1, acc + 4, acc + 4) == acc + 4,
                        $sformatf("bank %0d: newcomer %0d to a full set was not accepted at once and rejected in cycle 4", bank, low - 12'd1));
            if (flush_younger) begin
              expect_that(seen >= 0 && h_vc[seen % HIST] == 2'd2,
                          $sformatf("bank %0d: eviction of load %0d lost to a flush at %0d in cycle %0d", bank, named, flush_at_age, offset));
            end else begin
              expect_that(seen < 0, $sformatf("bank %0d: eviction of load %0d shown after a flush at %0d in cycle %0d", bank, named, flush_at_age, offset));
            end
            put_ret(low + step, cyc);
            dage = low + step + 12'd1;
            cycles(1);
          end
        end
      end
    end
    wait_idle();
  endtask

  // Runs

  task automatic run_workload();
    phase_latency();
    phase_same_set(6, 40, 1'b1);
    phase_rate(240);
    clear_all();

    make_pool(6, 8, 3);
    k_lines = 48;
    vio_ready_pct = 90;
    start_auto(6000);
    stop_auto();
    vio_ready_pct = 100;
    check_counters("workload");

    $display("FIGURE check_latency_cycles %0d", fig_latency);
    $display("FIGURE insert_rate %0.3f", fig_ins_rate);
    $display("FIGURE check_rate %0.3f", fig_chk_rate);
    $display("FIGURE same_set_interval_cycles %0d", fig_interval);
    expect_that(fig_latency == 7, $sformatf("check latency %0d, expected 7", fig_latency));
    expect_that(fig_ins_rate >= 3.0, "insert rate below 3");
    expect_that(fig_chk_rate >= 3.0, "check rate below 3");
    expect_that(fig_interval == 1, "same-set interval is not 1");
  endtask

  // Inserts to one set from one port and from all three ports in one cycle
  task automatic run_same_set();
    for (int i = 0; i < 16; i++) phase_same_set(i % 8, 2 * i + 1 + 32 * (i % 2), 1'b0);
    for (int i = 0; i < 8; i++) begin
      int id[3];
      int at;
      logic [11:0] a;
      a  = dage + 12'd1;
      at = cyc + 1;
      if (i % 2 == 0) begin
        for (int p = 0; p < 3; p++) id[p] = put_ins(p, ld_addr(i, 20 + i, 510, p), 8'(1 << p), a + 12'(p), at);
      end else begin
        for (int p = 0; p < 3; p++) id[p] = put_ins(0, ld_addr(i, 20 + i, 510, p), 8'(1 << p), a + 12'(p), at + p);
      end
      cycles(16);
      if (i % 2 == 0) begin
        // one insert a cycle enters the bank, oldest first and then by port number
        expect_that(first_rej(2, a + 12'd2, accepted(id[2]), accepted(id[2]) + 8) >= 0,
                    "third insert of one cycle to one set was not the one rejected");
      end else begin
        expect_that(accepted(id[1]) == accepted(id[0]) + 1, "back-to-back inserts on one port were not accepted on consecutive cycles");
        expect_that(first_rej(0, a + 12'd2, accepted(id[2]) + 4, accepted(id[2]) + 4) >= 0,
                    "third back-to-back insert on one port was not rejected in cycle 4");
      end
      void'(put_snp(sn_addr(i, 20 + i, 510), cyc));
      cycles(12);
      put_ret(a + 12'd2, cyc);
      dage = dage + 12'd4;
      cycles(4);
    end

    // forwarding: no violation from the forwarding store or an older one, a violation from a younger one
    for (int k = 0; k < 6; k++) begin
      logic [11:0] a;
      int id;
      int check_id;
      bit expected;
      a = dage + 12'd10;
      id = put_ins(k % 3, ld_addr(k, 50, 590, 1), 8'hff, a, cyc, k != 5, a - 12'd4);
      cycles(8);
      check_id = put_st(k % 2, ld_addr(k, 50, 590, 1), 8'h01, a - 12'(k + 2), cyc);
      expected = (k < 2) || (k == 5);
      cycles(16);
      expect_that((first_vio(a, accepted(check_id), cyc) >= 0) == expected,
                  $sformatf("store %0d against a load forwarded from %0d: violation expected %0d", k + 2, 4, expected));
      put_ret(a, cyc);
      dage = dage + 12'd12;
      cycles(4);
    end
    clear_all();
  endtask

  // Full sets whose newcomer is older than one or both occupants
  task automatic run_evict();
    int order[6][3] = '{'{1, 2, 3}, '{1, 3, 2}, '{2, 1, 3}, '{2, 3, 1}, '{3, 1, 2}, '{3, 2, 1}};
    fill_queue(dage + 12'd512);
    sweep_evict(dage);
    sweep_retire();
    dage = sweep_base + 12'(QUEUE + 1);
    clear_all();

    for (int k = 0; k < 12; k++) begin
      int bank;
      int set;
      int id_new;
      int acc;
      logic [11:0] a;
      logic [11:0] youngest;
      bank = k % 8;
      set  = 30 + k;
      a = dage;
      void'(put_ins(0, ld_addr(bank, set, 520, 0), 8'h01, a + 12'(order[k % 6][0]), cyc + 1));
      void'(put_ins(1, ld_addr(bank, set, 520, 0), 8'h02, a + 12'(order[k % 6][1]), cyc + 1 + k / 6));
      id_new = put_ins(2, ld_addr(bank, set, 520, 0), 8'h04, a + 12'(order[k % 6][2]), cyc + 6);
      cycles(20);
      acc = accepted(id_new);
      youngest = (order[k % 6][0] > order[k % 6][1]) ? a + 12'(order[k % 6][0]) : a + 12'(order[k % 6][1]);
      expect_that(first_rej(2, a + 12'(order[k % 6][2]), acc + 4, acc + 4) == acc + 4, "full set did not reject in cycle 4");
      if (order[k % 6][2] < 3) begin
        int seen;
        seen = first_vio(youngest, acc + 4, acc + 14);
        expect_that(seen >= 0 && h_vc[seen % HIST] == 2'd2,
                    $sformatf("no eviction naming the youngest occupant %0d", youngest));
        // the core flushes the youngest occupant and replays the rejected load
        put_flush(youngest, cyc);
        void'(put_ins(2, ld_addr(bank, set, 520, 0), 8'h04, a + 12'(order[k % 6][2]), cyc + 2));
        cycles(12);
        void'(put_st(0, ld_addr(bank, set, 520, 0), 8'h04, a, cyc));
      end else begin
        expect_that(first_vio(youngest, acc, acc + 14) < 0, "eviction although the newcomer was the youngest");
      end
      cycles(16);
      put_ret(a + 12'd3, cyc);
      dage = dage + 12'd6;
      cycles(6);
    end
    phase_entry_ages();
    clear_all();

    // random traffic crowded into a few sets
    make_pool(2, 4, 4);
    k_lines = 16;
    start_auto(3000);
    stop_auto();
    check_counters("evict");
  endtask

  // Checks meeting in one bank, and checks queued behind inserts to their bank
  task automatic run_conflict();
    for (int k = 0; k < 8; k++) begin
      logic [11:0] a;
      int at;
      a = dage;
      at = cyc + 1;
      for (int p = 0; p < 3; p++) void'(put_ins(p, ld_addr(k, 10 + p, 530, 0), 8'hff, a + 12'(10 + p), at));
      cycles(10);
      at = cyc + 1;
      void'(put_st(0, ld_addr(k, 10, 530, 0), 8'h01, a, at));
      void'(put_st(1, ld_addr(k, 11, 530, 0), 8'h01, a, at));
      void'(put_snp(sn_addr(k, 12, 530), at));
      void'(put_st(0, ld_addr(k, 11, 530, 0), 8'h01, a + 12'd1, at + 1));
      void'(put_st(1, ld_addr(k, 12, 530, 0), 8'h01, a + 12'd1, at + 1));
      void'(put_snp(sn_addr(k, 10, 530), at + 1));
      cycles(30);

      // six inserts to one bank with a check behind them
      at = cyc + 1;
      for (int p = 0; p < 3; p++) begin
        void'(put_ins(p, ld_addr(k, 40 + p, 531, 0), 8'hff, a + 12'(20 + p), at));
        void'(put_ins(p, ld_addr(k, 44 + p, 531, 0), 8'hff, a + 12'(23 + p), at + 1));
      end
      void'(put_st(0, ld_addr(k, 46, 531, 0), 8'h10, a + 12'd2, at + 1));
      void'(put_st(1, ld_addr(k, 44, 531, 0), 8'h10, a + 12'd2, at + 1));
      void'(put_snp(sn_addr(k, 45, 531), at + 1));
      cycles(30);

      // a snoop granted beside one insert of its own cycle, after a lone st0 check,
      // then three checks meeting, so every arbiter copy must agree on the turn
      void'(put_st(0, ld_addr(k, 50, 532, 0), 8'h01, a + 12'd25, cyc));
      cycles(10);
      at = cyc + 1;
      void'(put_ins(k % 2, ld_addr(k, 50, 532, 0), 8'hff, a + 12'd26, at));
      void'(put_snp(sn_addr(k, 50, 532), at));
      for (int i = 1; i <= 3; i++) begin
        void'(put_st(0, ld_addr(k, 50, 532, 0), 8'h01, a + 12'd25, at + i));
        void'(put_st(1, ld_addr(k, 50, 532, 0), 8'h02, a + 12'd25, at + i));
        void'(put_snp(sn_addr(k, 50, 532), at + i));
      end
      cycles(30);
      put_ret(a + 12'd30, cyc);
      dage = dage + 12'd32;
      cycles(4);
    end
    clear_all();

    // random traffic on two banks
    make_pool(8, 2, 3);
    k_lines  = 32;
    k_alloc  = 4;
    start_auto(4000);
    stop_auto();
    k_alloc = 3;
    check_counters("conflict");
  endtask

  // Flush or retire at every offset from an insert, a check and a reject
  task automatic run_flush();
    fill_queue(dage);
    sweep_flush();
    dage = sweep_base + 12'(QUEUE + 1);
    clear_all();

    for (int d = -2; d <= 9; d++) begin
      logic [11:0] a;
      int id;
      int acc;
      int set;
      a = dage;
      set = 12 + d;

      // insert, then a flush of it at the offset
      id = put_ins(d & 1, ld_addr(d & 7, set, 540, 0), 8'hff, a + 12'd2, cyc + 3);
      put_flush(a + 12'd2, cyc + 3 + d);
      cycles(16);
      acc = accepted(id);
      void'(put_snp(sn_addr(d & 7, set, 540), cyc));
      cycles(14);
      expect_that((first_vio(a + 12'd2, acc, cyc) >= 0) == (d < 0), $sformatf("flush at offset %0d from an insert", d));

      // a check of a stored load, with the load flushed at the offset
      void'(put_ins(2, ld_addr(d & 7, set, 541, 0), 8'hff, a + 12'd4, cyc));
      cycles(8);
      id = put_st(d & 1, ld_addr(d & 7, set, 541, 0), 8'h0f, a + 12'd3, cyc + 1);
      put_flush(a + 12'd4, cyc + 1 + d);
      cycles(20);
      acc = accepted(id);
      expect_that((first_vio(a + 12'd4, acc, cyc) >= 0) == (d >= 7), $sformatf("flush at offset %0d from a check", d));

      // the same check killed by a flush of its own store
      void'(put_ins(2, ld_addr(d & 7, set, 542, 0), 8'hff, a + 12'd6, cyc));
      cycles(8);
      id = put_st(d & 1, ld_addr(d & 7, set, 542, 0), 8'h0f, a + 12'd5, cyc + 1);
      put_flush(a + 12'd5, cyc + 1 + d);
      cycles(20);
      acc = accepted(id);
      expect_that(count_done(d & 1, acc, cyc) == 1, $sformatf("killed check at offset %0d did not pulse done once", d));

      // a reject, with the rejected load flushed at the offset
      put_flush(a + 12'd1, cyc);
      cycles(3);
      void'(put_ins(0, ld_addr(d & 7, set, 543, 0), 8'h01, a + 12'd7, cyc));
      void'(put_ins(1, ld_addr(d & 7, set, 543, 0), 8'h02, a + 12'd8, cyc));
      cycles(6);
      id = put_ins(2, ld_addr(d & 7, set, 543, 0), 8'h04, a + 12'd9, cyc + 3);
      put_flush(a + 12'd9, cyc + 3 + d);
      cycles(18);
      acc = accepted(id);
      expect_that((first_rej(2, a + 12'd9, acc, cyc) >= 0) == (d < 0 || d >= 4), $sformatf("flush at offset %0d from a reject", d));

      // an eviction, with the occupant it names flushed at the offset
      cycles(2);
      id = put_ins(2, ld_addr(d & 7, set, 543, 0), 8'h04, a + 12'd1, cyc + 3);
      put_flush(a + 12'd8, cyc + 3 + d);
      cycles(20);
      acc = accepted(id);
      if (d != 0) begin
        expect_that((first_rej(2, a + 12'd1, acc, cyc) >= 0) == (d > 0), $sformatf("flush at offset %0d from an eviction", d));
      end
      if (d <= 2) expect_that(first_vio(a + 12'd8, acc, cyc) < 0, $sformatf("eviction shown after a flush at offset %0d", d));

      put_ret(a + 12'd9, cyc);
      dage = dage + 12'd12;
      cycles(4);
    end

    // retire at every offset: an insert in the same cycle is killed, a check is never removed
    for (int d = -2; d <= 9; d++) begin
      logic [11:0] a;
      int id;
      int acc;
      int set;
      a = dage;
      set = 50 + (d & 7);
      id = put_ins(0, ld_addr(d & 7, set, 550, 0), 8'hff, a + 12'd2, cyc + 3);
      put_ret(a + 12'd2, cyc + 3 + d);
      cycles(14);
      void'(put_snp(sn_addr(d & 7, set, 550), cyc));
      cycles(14);
      acc = accepted(id);
      expect_that(first_vio(a + 12'd2, acc, cyc) < 0, $sformatf("retire at offset %0d from an insert left the load", d));

      // retire the store of a queued check: the check still completes and reports
      void'(put_ins(1, ld_addr(d & 7, set, 551, 0), 8'hff, a + 12'd5, cyc));
      cycles(8);
      id = put_st(0, ld_addr(d & 7, set, 551, 0), 8'h0f, a + 12'd4, cyc + 1);
      put_ret(a + 12'd4, cyc + 1 + d);
      cycles(20);
      acc = accepted(id);
      expect_that(first_vio(a + 12'd5, acc, cyc) >= 0, $sformatf("check lost after a retire at offset %0d", d));
      expect_that(count_done(0, acc, cyc) == 1, $sformatf("check without done after a retire at offset %0d", d));

      // retire of a load that is being rejected: once it has reached the bank the reject still comes
      put_ret(a + 12'd6, cyc);
      cycles(2);
      void'(put_ins(0, ld_addr(d & 7, set, 552, 0), 8'h01, a + 12'd7, cyc));
      void'(put_ins(1, ld_addr(d & 7, set, 552, 0), 8'h02, a + 12'd8, cyc));
      cycles(6);
      id = put_ins(2, ld_addr(d & 7, set, 552, 0), 8'h04, a + 12'd9, cyc + 3);
      put_ret(a + 12'd9, cyc + 3 + d);
      cycles(16);
      acc = accepted(id);
      expect_that((first_rej(2, a + 12'd9, acc, cyc) >= 0) == (d >= 1), $sformatf("retire at offset %0d from a reject", d));
      put_ret(a + 12'd9, cyc);
      dage = dage + 12'd12;
      cycles(4);
    end
    phase_pin_flush_evict();
    clear_all();

    // random traffic with many flushes
    make_pool(6, 8, 3);
    k_lines    = 32;
    k_flush_pm = 40;
    start_auto(3000);
    stop_auto();
    k_flush_pm = 4;
    check_counters("flush");
  endtask

  // Results meeting in the merge register, counted exactly in MERGES and EVICTIONS
  task automatic phase_merge_counts();
    logic [31:0] merges_before;
    logic [31:0] evictions_before;
    logic [31:0] value;
    logic [11:0] a;
    int at;
    int id;

    rp_read(R_MERGES, merges_before);
    rp_read(R_EVICTIONS, evictions_before);
    a = dage;

    // two checks of one cycle in different banks: the older load is kept
    void'(put_ins(0, ld_addr(1, 20, 700, 0), 8'hff, a + 12'd10, cyc));
    void'(put_ins(1, ld_addr(2, 20, 700, 0), 8'hff, a + 12'd12, cyc));
    cycles(8);
    at = cyc + 1;
    id = put_st(0, ld_addr(1, 20, 700, 0), 8'h01, a + 12'd1, at);
    void'(put_st(1, ld_addr(2, 20, 700, 0), 8'h01, a + 12'd1, at));
    cycles(16);
    expect_that(first_vio(a + 12'd10, accepted(id), cyc) == accepted(id) + 7, "older of two meeting results not shown in cycle 7");
    expect_that(first_vio(a + 12'd12, accepted(id), cyc) < 0, "younger of two meeting results was shown");

    // O held while three results wait in M, of which the oldest is kept
    void'(put_ins(0, ld_addr(3, 22, 701, 0), 8'hff, a + 12'd30, cyc));
    void'(put_ins(1, ld_addr(4, 22, 701, 0), 8'hff, a + 12'd25, cyc));
    void'(put_ins(2, ld_addr(5, 22, 701, 0), 8'hff, a + 12'd20, cyc));
    void'(put_ins(0, ld_addr(6, 22, 701, 0), 8'hff, a + 12'd28, cyc + 1));
    cycles(8);
    vio_block = 1'b1;
    void'(put_st(0, ld_addr(3, 22, 701, 0), 8'h01, a + 12'd2, cyc));
    cycles(10);
    void'(put_st(1, ld_addr(4, 22, 701, 0), 8'h01, a + 12'd2, cyc));
    cycles(3);
    void'(put_snp(sn_addr(5, 22, 701), cyc));
    cycles(3);
    void'(put_st(0, ld_addr(6, 22, 701, 0), 8'h01, a + 12'd2, cyc));
    cycles(12);
    at = cyc;
    vio_block = 1'b0;
    cycles(8);
    expect_that(first_vio(a + 12'd20, at, cyc) >= 0, "oldest result waiting in M was not shown");
    expect_that(first_vio(a + 12'd25, at, cyc) < 0 && first_vio(a + 12'd28, at, cyc) < 0, "a merged result was shown");

    // an eviction waiting in M replaced by an older store result
    void'(put_ins(0, ld_addr(7, 23, 702, 0), 8'hff, a + 12'd60, cyc));
    void'(put_ins(1, ld_addr(0, 23, 702, 0), 8'h01, a + 12'd51, cyc));
    void'(put_ins(2, ld_addr(0, 23, 702, 0), 8'h02, a + 12'd52, cyc));
    void'(put_ins(1, ld_addr(1, 23, 702, 0), 8'hff, a + 12'd45, cyc));
    cycles(8);
    vio_block = 1'b1;
    void'(put_st(0, ld_addr(7, 23, 702, 0), 8'h01, a + 12'd3, cyc));
    cycles(10);
    void'(put_ins(2, ld_addr(0, 23, 702, 0), 8'h04, a + 12'd50, cyc));
    cycles(10);
    void'(put_st(0, ld_addr(1, 23, 702, 0), 8'h01, a + 12'd3, cyc));
    cycles(12);
    at = cyc;
    vio_block = 1'b0;
    cycles(8);
    expect_that(first_vio(a + 12'd45, at, cyc) >= 0, "store result older than a waiting eviction was not shown");
    expect_that(first_vio(a + 12'd52, at - 20, cyc) < 0, "eviction replaced in M was shown");

    put_ret(a + 12'd60, cyc);
    dage = dage + 12'd64;
    cycles(8);
    rp_read(R_MERGES, value);
    expect_that(value == merges_before + 32'd4, $sformatf("MERGES rose by %0d, expected 4", value - merges_before));
    rp_read(R_EVICTIONS, value);
    expect_that(value == evictions_before + 32'd1, $sformatf("EVICTIONS rose by %0d, expected 1", value - evictions_before));
  endtask

  // vio_ready stalls, and a flush that withdraws a waiting violation
  task automatic run_stall();
    done_bound = 0;
    for (int k = 0; k < 8; k++) begin
      logic [11:0] a;
      int id;
      int acc;
      int flush_at;
      a = dage;
      void'(put_ins(k % 3, ld_addr(k, 7, 560, 0), 8'hff, a + 12'd10, cyc));
      void'(put_ins((k + 1) % 3, ld_addr((k + 1) % 8, 8, 560, 0), 8'hff, a + 12'd4, cyc));
      cycles(8);
      vio_block = 1'b1;
      id = put_st(0, ld_addr(k, 7, 560, 0), 8'h01, a + 12'd1, cyc);
      cycles(12);
      acc = accepted(id);
      expect_that(first_vio(a + 12'd10, acc, cyc) == acc + 7, "stalled violation not shown in cycle 7");

      // an older violation arrives while the output waits, and must not replace it
      void'(put_st(1, ld_addr((k + 1) % 8, 8, 560, 0), 8'h01, a + 12'd1, cyc));
      cycles(12 + k);

      // flush the waiting one: it goes in the next cycle, the older one follows
      flush_at = cyc;
      put_flush(a + 12'd5 + 12'(k % 2), cyc);
      cycles(4);
      expect_that(!h_vv[(flush_at + 1) % HIST] || h_va[(flush_at + 1) % HIST] != a + 12'd10,
                  "flushed violation still at the output in the next cycle");
      expect_that(first_vio(a + 12'd4, flush_at + 1, flush_at + 3) >= 0, "older violation did not follow the flush");
      vio_block = 1'b0;
      cycles(6);
      put_ret(a + 12'd10, cyc);
      dage = dage + 12'd12;
      cycles(4);
    end
    clear_all();
    phase_merge_counts();
    clear_all();

    make_pool(6, 8, 3);
    k_lines = 32;
    vio_ready_pct = 30;
    start_auto(3000);
    stop_auto(6000);
    vio_ready_pct = 100;
    check_counters("stall");
  endtask

  // One load stored right after a reset, found by a check
  // The ages lie more than 2,048 past zero, where a retire register cleared by
  // the reset would already cover them.
  task automatic first_access_after_reset(int first_port);
    int id[8];
    logic [11:0] a;
    a = 12'h900 + 12'(rnd(1024));
    for (int b = 0; b < 8; b++) begin
      id[b] = put_ins((first_port + b) % 3, ld_addr(b, 60, 570, 0), 8'hff, a + 12'(b + 1), cyc + b / 3);
      void'(put_snp(sn_addr(b, 60, 570), cyc + 4 + b));
    end
    cycles(28);
    for (int b = 0; b < 8; b++) begin
      expect_that(accepted(id[b]) >= 0 && first_vio(a + 12'(b + 1), accepted(id[b]), cyc) >= 0,
                  $sformatf("first insert to bank %0d after a reset was not stored", b));
    end
    put_ret(a + 12'd8, cyc);
    dage = a + 12'd16;
    cycles(4);
  endtask

  // Each reset alone and both together in mid-traffic, at their minimum lengths
  task automatic run_reset_traffic();
    make_pool(6, 8, 3);
    k_lines = 32;
    for (int k = 0; k < 3; k++) begin
      int length;
      start_auto(300 + rnd(200));
      length = 32;
      if (k == 1) begin
        @(negedge rp_clk);
        rp_rst_n = 1'b0;
        repeat (4) @(negedge rp_clk);
        rp_rst_n = 1'b1;
        cycles(100);
        stop_auto();
        check_counters("after rp_rst_n");
      end else begin
        fork
          core_reset(length);
          if (k == 2) begin
            @(negedge rp_clk);
            rp_rst_n = 1'b0;
            repeat (4) @(negedge rp_clk);
            rp_rst_n = 1'b1;
          end
        join
        auto_on  = 1'b0;
        auto_gen = 1'b0;
        first_access_after_reset(k);
        check_counters("after rst_n");
      end
    end
  endtask

  // A register write with a reset asserted in each rp_clk cycle of its handshake, then accesses held
  // across a core reset
  task automatic run_reset_regport();
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 10; k++) begin
        logic [31:0] value;
        int  ack_seen_at;
        int  core_release;
        bit  core;
        value = 32'h5A00_0000 + 32'(kind * 16 + k);
        core  = kind != 1;
        ack_seen_at  = -1;
        core_release = -1;
        fork
          begin
            int n;
            @(negedge rp_clk);
            rp_we    = 1'b1;
            rp_addr  = R_FLUSHES;
            rp_wdata = value;
            rp_req   = 1'b1;
            n = 0;
            do begin
              @(negedge rp_clk);
              n++;
            end while (!rp_ack && n < 400);
            if (!rp_ack) error("write held through a reset was never served");
            ack_seen_at = cyc;
            rp_req = 1'b0;
            n = 0;
            do begin
              @(negedge rp_clk);
              n++;
            end while (rp_ack && n < 400);
          end
          begin
            repeat (k) @(negedge rp_clk);
            #1.7;
            if (kind != 1) begin
              @(posedge clk);
              rst_n = 1'b0;
            end
            if (kind != 0) begin
              @(negedge rp_clk);
              rp_rst_n = 1'b0;
            end
            if (kind != 1) cycles(32);
            if (kind != 0) repeat (4) @(negedge rp_clk);
            if (kind != 1) begin
              @(posedge clk);
              rst_n = 1'b1;
              core_release = cyc;
            end
            if (kind != 0) begin
              @(negedge rp_clk);
              rp_rst_n = 1'b1;
            end
          end
        join
        repeat (3) @(negedge rp_clk);
        if (core && ack_seen_at < core_release) rp_expect(R_FLUSHES, 32'd0, $sformatf("write completed before reset kind %0d offset %0d", kind, k));
        else rp_expect(R_FLUSHES, value, $sformatf("write held through reset kind %0d offset %0d", kind, k));
        n_flush = 0;
        rp_write(R_FLUSHES, 32'd0);
      end
    end

    // a read issued in the first rp_clk cycle after each reset ends
    for (int kind = 0; kind < 3; kind++) begin
      logic [31:0] rdata;
      if (kind != 0) begin
        @(negedge rp_clk);
        rp_rst_n = 1'b0;
      end
      if (kind != 1) begin
        @(posedge clk);
        rst_n = 1'b0;
        cycles(32);
        rst_n = 1'b1;
      end else begin
        repeat (4) @(negedge rp_clk);
      end
      rp_rst_n = 1'b1;
      rp_access(1'b0, R_ID, '0, rdata);
      expect_that(rdata == ID_VALUE, $sformatf("ID read right after reset kind %0d returned 0x%08h", kind, rdata));
      cycles(10);
      first_access_after_reset(kind + 3);
    end

    run_regport_reset_ack();
    run_regport_reset_next();
  endtask

  // Access held across a core reset
  // An acknowledge that rises before rst_n is released comes from the access served before the reset,
  // so a MODE write returns the value written ahead of it. One that rises after the release comes from
  // the access served again then, when the reset has cleared MODE, so it returns 0 and the write sticks.
  bit          hold_released;
  bit          hold_watching;
  int          hold_acks;
  bit          hold_ack_after;

  task automatic run_regport_reset_ack();
    for (int kind = 0; kind < 2; kind++) begin
      for (int start = 0; start <= 24; start++) begin
        logic [31:0] old_mode;
        logic [31:0] new_mode;
        string       what;

        what     = kind == 0 ? "ID read" : "MODE write";
        old_mode = 32'(start % 3 + 1);
        new_mode = old_mode % 3 + 1;
        if (kind == 1) begin
          rp_write(R_MODE, old_mode);
          rp_expect(R_MODE, old_mode, $sformatf("MODE ahead of the write with reset start %0d", start));
        end

        hold_released  = 1'b0;
        hold_watching  = 1'b1;
        hold_acks      = 0;
        hold_ack_after = 1'b0;
        fork
          begin
            @(negedge rp_clk);
            rp_we    = kind == 1;
            rp_addr  = kind == 1 ? R_MODE : R_ID;
            rp_wdata = kind == 1 ? new_mode : '0;
            rp_req   = 1'b1;
            fork
              // core reset, start cycles after the request rises
              begin
                repeat (start) @(posedge clk);
                rst_n = 1'b0;
                cycles(32);
                rst_n = 1'b1;
                hold_released = 1'b1;
              end

              // host
              begin
                int n;
                n = 0;
                do begin
                  @(negedge rp_clk);
                  n++;
                end while (!rp_ack && n < 400);
                if (!rp_ack) error($sformatf("%s with reset start %0d was never acknowledged", what, start));
                rp_req = 1'b0;
                n = 0;
                do begin
                  @(negedge rp_clk);
                  n++;
                end while (rp_ack && n < 400);
                if (rp_ack) error($sformatf("%s with reset start %0d: rp_ack did not fall after the request was lowered", what, start));
              end

              // rp_ack low from the third rp_clk edge after rst_n is first sampled low
              begin
                wait (!rst_n);
                @(posedge clk);
                repeat (3) @(posedge rp_clk);
                @(negedge rp_clk);
                do begin
                  if (rp_ack) error($sformatf("%s with reset start %0d: rp_ack high at or after the third rp_clk edge of the core reset", what, start));
                  @(negedge rp_clk);
                end while (!rst_n);
              end
            join
            cycles(16);
            repeat (3) @(negedge rp_clk);
            hold_watching = 1'b0;
          end

          // every rising rp_ack and the data sampled with it
          begin
            bit previous;
            previous = rp_ack;
            while (hold_watching) begin
              @(negedge rp_clk);
              if (rp_ack && !previous) begin
                logic [31:0] expected;
                string       where;
                string       source;
                hold_acks++;
                if (hold_acks == 1) hold_ack_after = hold_released;
                if (hold_released) where = "after the reset";
                else if (rst_n) where = "before the reset";
                else where = "during the reset";
                if (kind == 0) begin
                  expected = ID_VALUE;
                  source   = "the ID";
                end else if (hold_released) begin
                  expected = 32'h0;
                  source   = "MODE cleared by the reset";
                end else begin
                  expected = old_mode;
                  source   = "MODE ahead of the write";
                end
                $display("- %s, reset start %2d: rp_ack %0d rose %s, rp_rdata 0x%08h", what, start, hold_acks, where, rp_rdata);
                if (rp_rdata !== expected)
                  error($sformatf("%s with reset start %0d: rp_ack rose %s with rp_rdata 0x%08h, expected 0x%08h (%s)",
                                  what, start, where, rp_rdata, expected, source));
              end
              previous = rp_ack;
            end
          end
        join

        if (hold_acks > 1) error($sformatf("%s with reset start %0d: %0d acknowledges for one request", what, start, hold_acks));
        if (kind == 1 && hold_acks > 0) begin
          if (hold_ack_after) rp_expect(R_MODE, new_mode, $sformatf("MODE written again after reset start %0d", start));
          else rp_expect(R_MODE, 32'h0, $sformatf("MODE write served before reset start %0d", start));
        end
      end
    end
    rp_write(R_MODE, 32'h0);
  endtask

  // Next access after a held request and a core reset
  // The host samples rp_ack on every rp_clk edge of the sweep and counts each rise against the request
  // then on rp_req. A request served again after the reset therefore shows as a second rise, or as
  // the data of the access raised behind it.
  int      host_rises = 0;
  bit      host_ack   = 1'b0;
  string   host_what  = "";
  realtime host_ack_rose;

  always @(posedge rp_ack) host_ack_rose = $realtime;

  task automatic host_edge();
    @(negedge rp_clk);
    if (rp_ack && !host_ack) host_rises++;
    host_ack = rp_ack;
  endtask

  task automatic host_raise(bit we, logic [7:0] addr, logic [31:0] wdata, string what);
    if (host_what != "" && host_rises != 1) error($sformatf("%s: %0d acknowledges for one request", host_what, host_rises));
    host_what  = what;
    host_rises = 0;
    rp_we      = we;
    rp_addr    = addr;
    rp_wdata   = wdata;
    rp_req     = 1'b1;
  endtask

  task automatic host_wait(bit level);
    int n;
    n = 0;
    while (host_ack != level && n < 400) begin
      host_edge();
      n++;
    end
    if (host_ack != level && level) error($sformatf("%s: rp_ack did not rise", host_what));
    if (host_ack != level && !level) error($sformatf("%s: rp_ack did not fall", host_what));
  endtask

  task automatic run_regport_reset_next();
    int          points[2][3];
    int          held[2];
    logic [31:0] mode;

    // The sweep takes about 130 cycles a point, so the run's watchdog is moved out by a generous bound.
    max_cycles = max_cycles + 2 * 7 * 25 * 300;
    mode = 32'h0;
    host_edge();

    for (int kind = 0; kind < 2; kind++) begin
      for (int hold = 0; hold <= 6; hold++) begin
        for (int start = 0; start <= 24; start++) begin
          string       what;
          string       where;
          logic [31:0] value;
          logic [31:0] first_data;
          logic [31:0] second_data;
          realtime     rose;
          realtime     reset_fall;
          realtime     reset_end;
          realtime     lowered;
          bit          early;
          int          phase;

          value = kind == 1 ? mode % 3 + 1 : 32'h0;
          where = $sformatf("rp_req lowered %0d edges after rp_ack, rst_n %0d cycles after rp_req", hold, start);
          what  = kind == 1 ? $sformatf("MODE write of %0d, %s", value, where) : {"ID read, ", where};
          rose  = 0.0;

          fork
            // core reset at its minimum length
            // rst_n moves 100 ps after the clk edge, as from a register, so that the edge it is driven on
            // still samples the old level. A fall just ahead of an rp_clk edge then lets an acknowledge
            // already on its way reach rp_ack on the second rp_clk edge of the reset.
            begin
              repeat (start) @(posedge clk);
              if (start > 0) #0.1;
              rst_n      = 1'b0;
              reset_fall = $realtime;
              cycles(32);
              #0.1;
              rst_n      = 1'b1;
              reset_end  = $realtime;
            end

            // host
            begin
              host_raise(kind == 1, kind == 1 ? R_MODE : R_ID, value, what);
              host_wait(1'b1);
              first_data = rp_rdata;
              rose       = host_ack_rose;
              // rp_req falls hold edges after rp_ack was seen high, even if the reset has lowered rp_ack since
              repeat (hold) host_edge();
              rp_req  = 1'b0;
              lowered = $realtime;
              host_edge();
              host_wait(1'b0);

              host_raise(1'b0, kind == 1 ? R_MODE : 8'h20, 32'h0, kind == 1 ? {"MODE read after the ", what} : {"unmapped read after the ", what});
              host_wait(1'b1);
              second_data = rp_rdata;
              rp_req = 1'b0;
              host_edge();
              host_wait(1'b0);
            end
          join

          // first rp_ack before, during or after the reset
          early = rose < reset_end;
          phase = rose < reset_fall ? 0 : (early ? 1 : 2);
          points[kind][phase]++;
          if (early && lowered > reset_end) held[kind]++;

          if (kind == 0) begin
            if (first_data !== ID_VALUE) error($sformatf("%s: rp_rdata 0x%08h, expected 0x%08h", what, first_data, ID_VALUE));
            if (second_data !== 32'h0) error($sformatf("unmapped read after the %s: rp_rdata 0x%08h, expected 0", what, second_data));
          end else begin
            if (first_data !== (early ? mode : 32'h0))
              error($sformatf("%s: rp_rdata 0x%08h, expected 0x%08h", what, first_data, early ? mode : 32'h0));
            mode = early ? 32'h0 : value;
            if (second_data !== mode)
              error($sformatf("MODE read after the %s: rp_rdata 0x%08h, expected 0x%08h", what, second_data, mode));
          end
        end
      end
    end

    // late acknowledges, then MODE back to 0
    repeat (8) host_edge();
    host_raise(1'b1, R_MODE, 32'h0, "MODE cleared after the sweep");
    host_wait(1'b1);
    rp_req = 1'b0;
    host_edge();
    host_wait(1'b0);
    repeat (8) host_edge();
    if (host_rises != 1) error($sformatf("%s: %0d acknowledges for one request", host_what, host_rises));

    $display("- ID read and next access over a core reset: first rp_ack before the reset in %0d points, during it in %0d, after it in %0d, and risen with rp_req still held at the end of the reset in %0d",
             points[0][0], points[0][1], points[0][2], held[0]);
    $display("- MODE write and next access over a core reset: first rp_ack before the reset in %0d points, during it in %0d, after it in %0d, and risen with rp_req still held at the end of the reset in %0d",
             points[1][0], points[1][1], points[1][2], held[1]);
  endtask

  // Every register and counter through the register port
  task automatic run_regport();
    logic [7:0] counters[9] = '{R_INSERTS, R_REJECTS, R_DROPS, R_STORE_CHECKS, R_SNOOPS, R_VIOLATIONS, R_MERGES, R_EVICTIONS, R_FLUSHES};
    logic [7:0] unmapped[12] = '{8'h02, 8'h03, 8'h0f, 8'h0e, 8'h19, 8'h1a, 8'h1f, 8'h20, 8'h41, 8'h80, 8'hf0, 8'hff};
    logic [31:0] rdata;

    rp_expect(R_ID, ID_VALUE, "ID");
    rp_write(R_ID, 32'h0);
    rp_expect(R_ID, ID_VALUE, "ID after a write");
    rp_expect(R_MODE, 32'h0, "MODE after reset");
    rp_write(R_MODE, 32'hffff_ffff);
    rp_expect(R_MODE, 32'h3, "MODE keeps bits 1:0");
    rp_write(R_MODE, 32'h2);
    rp_expect(R_MODE, 32'h2, "MODE");
    rp_write(R_MODE, 32'h0);
    rp_expect(R_MODE, 32'h0, "MODE cleared");
    foreach (counters[i]) begin
      rp_expect(counters[i], 32'h0, "counter after reset");
      rp_write(counters[i], 32'h1357_0000 + 32'(i));
    end
    foreach (counters[i]) rp_expect(counters[i], 32'h1357_0000 + 32'(i), "counter written");
    foreach (unmapped[i]) begin
      rp_write(unmapped[i], 32'hdead_beef);
      rp_expect(unmapped[i], 32'h0, "unmapped register");
    end

    // counters count on from what was written, and wrap
    n_ins   = 32'hffff_fffe;
    n_rej   = 32'h1357_0001;
    n_drop  = 32'h1357_0002;
    n_st    = 32'h1357_0003;
    n_snp   = 32'h1357_0004;
    n_vio   = 32'h1357_0005;
    n_flush = 32'h1357_0008;
    model_set_counts(32'h1357_0006, 32'h1357_0007);
    rp_write(R_INSERTS, 32'hffff_fffe);
    make_pool(4, 8, 3);
    k_lines = 24;
    start_auto(1500);
    stop_auto();
    check_counters("regport");
    rp_read(R_MERGES, rdata);
    expect_that(rdata >= 32'h1357_0006, "MERGES went down");
  endtask

  // Mode bits: snoop_disable and counter_freeze
  task automatic run_modes();
    logic [31:0] frozen[9];
    logic [7:0] counters[9] = '{R_INSERTS, R_REJECTS, R_DROPS, R_STORE_CHECKS, R_SNOOPS, R_VIOLATIONS, R_MERGES, R_EVICTIONS, R_FLUSHES};

    // snoops are accepted and completed but report nothing
    rp_write(R_MODE, 32'h1);
    snoop_dis = 1'b1;
    for (int k = 0; k < 8; k++) begin
      int id;
      void'(put_ins(k % 3, ld_addr(k, 3, 580, 0), 8'hff, dage + 12'd1, cyc));
      cycles(6);
      id = put_snp(sn_addr(k, 3, 580), cyc);
      cycles(14);
      expect_that(first_vio(dage + 12'd1, accepted(id), cyc) < 0, "snoop reported a violation with snoop_disable set");
      expect_that(count_done(2, accepted(id), cyc) == 1, "snoop without done with snoop_disable set");
      put_ret(dage + 12'd1, cyc);
      dage = dage + 12'd2;
      cycles(2);
    end
    make_pool(6, 8, 3);
    k_lines = 32;
    start_auto(1000);
    stop_auto();
    rp_write(R_MODE, 32'h0);
    snoop_dis = 1'b0;
    check_counters("snoop_disable");

    // counters hold while frozen
    rp_write(R_MODE, 32'h2);
    foreach (counters[i]) rp_read(counters[i], frozen[i]);
    start_auto(1000);
    stop_auto();
    foreach (counters[i]) rp_expect(counters[i], frozen[i], "frozen counter");
    rp_write(R_MODE, 32'h0);
    n_ins   = frozen[0];
    n_rej   = frozen[1];
    n_drop  = frozen[2];
    n_st    = frozen[3];
    n_snp   = frozen[4];
    n_vio   = frozen[5];
    n_flush = frozen[8];
    model_set_counts(frozen[6], frozen[7]);
    start_auto(1000);
    stop_auto();
    check_counters("after counter_freeze");
  endtask

  // Cases of the second review
  task automatic run_review2();
    // case 2: a check accepted with an insert hidden behind a waiting skid head
    for (int k = 0; k < 6; k++) begin
      logic [11:0] a;
      int at;
      int id;
      int check_port;
      a = dage;
      at = cyc + 1;
      check_port = k % 3;
      for (int p = 0; p < 3; p++) void'(put_ins(p, ld_addr(5, p + 1, 600, 0), 8'hff, a + 12'(10 + p), at));
      id = put_ins(2, ld_addr(3, 9 + k, 601, 0), 8'hff, a + 12'd13, at + 1);
      if (check_port < 2) void'(put_st(check_port, ld_addr(3, 9 + k, 601, 0), 8'hff, a, at + 1));
      else void'(put_snp(sn_addr(3, 9 + k, 601), at + 1));
      cycles(24);
      expect_that(first_vio(a + 12'd13, accepted(id), cyc) >= 0, "check overtook an insert hidden behind a skid head");
      put_ret(a + 12'd13, cyc);
      dage = dage + 12'd16;
      cycles(4);
    end

    // case 3: no done while the violation waits in the merge register
    done_bound = 0;
    for (int k = 0; k < 2; k++) begin
      logic [11:0] a;
      int id;
      int release_at;
      a = dage;
      void'(put_ins(0, ld_addr(1, 5, 610, 0), 8'hff, a + 12'd50, cyc));
      void'(put_ins(1, ld_addr(2, 5, 610, 0), 8'hff, k == 0 ? a + 12'd20 : a + 12'd80, cyc));
      cycles(8);
      vio_block = 1'b1;
      void'(put_st(1, ld_addr(1, 5, 610, 0), 8'h01, a + 12'd1, cyc));
      cycles(10);
      id = put_st(0, ld_addr(2, 5, 610, 0), 8'h01, a + 12'd1, cyc);
      cycles(20);
      expect_that(count_done(0, accepted(id), cyc) == 0, "done while its violation waits in the merge register");
      release_at = cyc;
      vio_block = 1'b0;
      cycles(10);
      expect_that(count_done(0, release_at, cyc) == 1, "done missing after the merge register moved on");
      put_ret(a + 12'd80, cyc);
      dage = dage + 12'd84;
      cycles(4);
    end
    done_bound = 64;

    // case 4: killed checks still pulse done, in order
    for (int k = 0; k < 4; k++) begin
      logic [11:0] a;
      int id_killed;
      int id_kept;
      a = dage;
      void'(put_ins(2, ld_addr(k, 15, 620, 0), 8'hff, a + 12'd5, cyc));
      cycles(8);
      id_killed = put_st(k % 2, ld_addr(k, 15, 620, 0), 8'h0f, a + 12'd8, cyc);
      id_kept   = put_st(k % 2, ld_addr(k, 15, 620, 0), 8'h0f, a + 12'd2, cyc + 1);
      put_flush(a + 12'd8, cyc + 2 + k);
      cycles(20);
      expect_that(count_done(k % 2, accepted(id_killed), cyc) == 2, "a killed check and the next did not both pulse done");
      expect_that(first_vio(a + 12'd5, accepted(id_kept), cyc) >= 0, "check behind a killed one lost its violation");
      put_ret(a + 12'd8, cyc);
      dage = dage + 12'd10;
      cycles(4);
    end

    // case 5: a retired load's snoop result meets a live one in the merge register
    for (int d = -2; d <= 6; d++) begin
      logic [11:0] a;
      int at;
      int seen_retired;
      int seen_live;
      a = dage;
      void'(put_ins(0, ld_addr(1, 4, 630, 0), 8'hff, a + 12'd2, cyc));
      void'(put_ins(1, ld_addr(2, 4, 631, 0), 8'hff, a + 12'd12, cyc));
      cycles(8);
      at = cyc + 1;
      void'(put_snp(sn_addr(1, 4, 630), at));
      void'(put_st(0, ld_addr(2, 4, 631, 0), 8'h01, a + 12'd10, at));
      put_ret(a + 12'd2, at + d);
      cycles(20);
      seen_retired = first_vio(a + 12'd2, at, cyc);
      seen_live    = first_vio(a + 12'd12, at, cyc);
      if (d >= 2) expect_that(seen_retired >= 0 && seen_live < 0, $sformatf("merge did not keep the retired load at offset %0d", d));
      if (d <= -1) expect_that(seen_retired < 0 && seen_live >= 0, $sformatf("retired load reported at offset %0d", d));

      // the core then flushes everything younger than its last retired load
      put_flush(a + 12'd3, cyc);
      cycles(4);
      dage = dage + 12'd14;
    end

    // case 6: a long stretch of stores only, then a load that must be kept
    begin
      logic [11:0] a;
      int base;
      int id;
      a = dage;
      base = cyc + 1;
      for (int k = 0; k < 1300; k++) begin
        void'(put_st(0, ld_addr(k % 8, k % 64, 640, 0), 8'h01, a + 12'(2 * k), base + k));
        void'(put_st(1, ld_addr((k + 4) % 8, k % 64, 640, 0), 8'h01, a + 12'(2 * k + 1), base + k));
        if (k >= 12) put_ret(a + 12'(2 * (k - 12) + 1), base + k);
      end
      cycles(1320);
      a = a + 12'd2600;
      put_ret(a - 12'd1, cyc);
      cycles(2);
      id = put_ins(1, ld_addr(6, 33, 641, 0), 8'hff, a + 12'd1, cyc);
      cycles(6);
      void'(put_st(0, ld_addr(6, 33, 641, 0), 8'h01, a, cyc));
      cycles(16);
      expect_that(first_vio(a + 12'd1, accepted(id), cyc) >= 0, "load after a long store-only stretch was not kept");

      // a load at or older than the last retire age is dropped
      put_ret(a + 12'd1, cyc);
      cycles(2);
      id = put_ins(0, ld_addr(6, 34, 642, 0), 8'hff, a + 12'd1, cyc);
      void'(put_ins(2, ld_addr(6, 35, 642, 0), 8'hff, a - 12'd40, cyc));
      cycles(6);
      void'(put_snp(sn_addr(6, 34, 642), cyc));
      void'(put_st(1, ld_addr(6, 35, 642, 0), 8'h01, a - 12'd41, cyc));
      cycles(16);
      expect_that(first_vio(a + 12'd1, accepted(id), cyc) < 0, "dropped load was found by a snoop");
      dage = a + 12'd4;
      check_counters("drops");

      // after a reset nothing is dropped, whatever the retire age was
      put_ret(a + 12'd2000, cyc);
      cycles(4);
      core_reset(32);
      cycles(8);
      id = put_ins(0, ld_addr(7, 36, 643, 0), 8'hff, a + 12'd100, cyc);
      cycles(6);
      void'(put_snp(sn_addr(7, 36, 643), cyc));
      cycles(16);
      expect_that(first_vio(a + 12'd100, accepted(id), cyc) >= 0, "first insert after a reset was dropped");
      dage = a + 12'd104;
    end
    clear_all();
  endtask

  // Random traffic with everything at once
  task automatic run_random();
    make_pool(4, 8, 4);
    k_lines    = 40;
    k_alloc    = 4;
    k_flush_pm = 15;
    k_snp_pct  = 50;
    vio_ready_pct = 70;
    done_bound = 0;
    start_auto(8000);
    stop_auto(6000);
    vio_ready_pct = 100;
    check_counters("random");
  endtask

  initial begin
    for (int p = 0; p < 3; p++) begin
      ins_valid[p] = 1'b0;
      ins_addr[p] = '0;
      ins_mask[p] = '0;
      ins_age[p] = '0;
      ins_fwd_valid[p] = 1'b0;
      ins_fwd_age[p] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      st_valid[p] = 1'b0;
      st_addr[p] = '0;
      st_mask[p] = '0;
      st_age[p] = '0;
    end
    snp_valid = 1'b0;
    snp_addr = '0;
    ret_valid = 1'b0;
    ret_age = '0;
    flush_valid = 1'b0;
    flush_age = '0;
    vio_ready = 1'b0;
    #0;
    rng = 32'h2545_f491 ^ 32'(seed * 7919);
    if (rng == 0) rng = 32'h1;
    for (int i = 0; i < 4; i++) void'(rnd(2));

    // both resets at their minimum lengths from the start state
    fork
      begin
        repeat (5) @(posedge rp_clk);
        @(negedge rp_clk);
        rp_rst_n = 1'b1;
      end
      begin
        cycles(40);
        rst_n = 1'b1;
      end
    join
    rp_check = 1'b1;
    cycles(10);

    case (test_name)
      "workload":      run_workload();
      "same_set":      run_same_set();
      "evict":         run_evict();
      "conflict":      run_conflict();
      "flush":         run_flush();
      "stall":         run_stall();
      "reset_traffic": run_reset_traffic();
      "reset_regport": run_reset_regport();
      "regport":       run_regport();
      "modes":         run_modes();
      "review2":       run_review2();
      "random":        run_random();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
