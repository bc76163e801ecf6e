`timescale 1ns/1ps

// Self-checking top-level testbench of wbm
module wbm_tb;

  localparam int N_ENTRIES  = 192;
  localparam int WRITE_TAGS = N_ENTRIES - 16;
  localparam int SLOTS      = 1024;
  localparam int BEATS      = 128;
  localparam int MAX_CMDS   = 16384;
  localparam int BAD_SERIAL = MAX_CMDS - 1;
  localparam int HELD       = 32'h7fff_ffff;
  localparam int NOBODY     = -1;

  // An eligible completion must leave within this many cycles of cpl_ready high: N_ENTRIES grants,
  // a full completion FIFO and the pipeline, with margin.
  localparam int LIVE_BOUND = 600;

  // Completions leave in grant order, and the block sees an entry eligible at most 12 cycles after the
  // bench does. So an entry is passed by at most N_ENTRIES - 1 entries that the bench saw eligible
  // more than 12 cycles after it.
  localparam int ELIG_SKEW = 12;

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_HOLDUP_LIMIT = 8'h01;
  localparam logic [7:0] REG_DRAM_BASE    = 8'h02;
  localparam logic [7:0] REG_COMMITTED    = 8'h03;
  localparam logic [7:0] REG_FREE_SLOTS   = 8'h04;
  localparam logic [7:0] REG_ACTIVE       = 8'h05;
  localparam logic [7:0] REG_ERR_CMD      = 8'h06;
  localparam logic [7:0] REG_ERR_DATA     = 8'h07;
  localparam logic [7:0] REG_ERR_RESP     = 8'h08;
  localparam logic [7:0] REG_FLUSH_WAIT   = 8'h09;
  localparam logic [7:0] REG_CPL_COUNT    = 8'h0A;
  localparam logic [31:0] ID_VALUE        = 32'h57424D01;

  // command states
  localparam int ST_QUEUED  = 0;
  localparam int ST_SHOWN   = 1;
  localparam int ST_LIVE    = 2;
  localparam int ST_DROPPED = 3;
  localparam int ST_OFFERED = 4;
  localparam int ST_DONE    = 5;
  localparam int ST_LOST    = 6;

  // slot states
  localparam int SL_FREE  = 0;
  localparam int SL_BURST = 1;
  localparam int SL_WAITB = 2;
  localparam int SL_DRAIN = 3;
  localparam int SL_PROG  = 4;

  // counters with a write clear: ERR_CMD, ERR_DATA, ERR_RESP, CPL_COUNT
  localparam int CT_CMD  = 0;
  localparam int CT_DATA = 1;
  localparam int CT_RESP = 2;
  localparam int CT_CPL  = 3;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         wdat_valid = 1'b0;
  logic         wdat_ready;
  logic [255:0] wdat_data = '0;
  logic [7:0]   wdat_tag = '0;
  logic [5:0]   wdat_chunk = '0;
  logic         wdat_last = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [9:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [9:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [127:0] cpl_data;
  logic         drn_valid;
  logic         drn_ready = 1'b0;
  logic [95:0]  drn_desc;
  logic         drn_done_valid = 1'b0;
  logic         drn_done_ready;
  logic [9:0]   drn_done_slot = '0;
  logic         csr_req = 1'b0;
  logic         csr_ack;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic [31:0]  csr_rdata;

  wbm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .wdat_valid     (wdat_valid),
    .wdat_ready     (wdat_ready),
    .wdat_data      (wdat_data),
    .wdat_tag       (wdat_tag),
    .wdat_chunk     (wdat_chunk),
    .wdat_last      (wdat_last),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .drn_valid      (drn_valid),
    .drn_ready      (drn_ready),
    .drn_desc       (drn_desc),
    .drn_done_valid (drn_done_valid),
    .drn_done_ready (drn_done_ready),
    .drn_done_slot  (drn_done_slot),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata)
  );

  // Run settings
  string test_name = "";
  int    seed = 1;
  real   period_ns = 1.176;
  bit    log_on = 1'b0;
  bit    trace_on = 1'b0;
  bit    clocks_on = 1'b0;
  real   watchdog_ns = 200000.0;
  bit    failed = 1'b0;

  int aw_ready_pm = 1000;
  int w_ready_pm = 1000;
  int cpl_ready_pm = 1000;
  int drn_ready_pm = 1000;
  bit cpl_hold = 1'b0;
  bit b_batch = 1'b0;
  int cpl_pace = 0;
  bit drn_hold = 1'b0;
  int b_delay_min = 1;
  int b_delay_max = 20;
  int done_delay_min = 10;
  int done_delay_max = 100;
  int exokay_pm = 0;
  int berr_pm = 0;
  int cmd_gap_pm = 0;
  int beat_gap_pm = 0;
  int chunk_gap_pm = 0;
  int src_order = 0;
  int src_wait_limit = 0;
  bit junk_fields = 1'b0;
  bit decoder_pause = 1'b0;

  // Random numbers
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int permille);
    return (rand32() % 1000) < permille;
  endfunction

  // Failure and log
  int cyc = 0;

  function automatic void fail(string why);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL core cycle %0d, %0t: %s", cyc, $realtime, why);
    end
    $finish;
  endfunction

  function automatic void note(string what);
    if (!failed) $display("NOTE %s", what);
  endfunction

  // Chunk data and CRC-32C
  logic [31:0] crc_table [256];

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] beat_data(int code, int beat);
    logic [255:0] d;
    for (int w = 0; w < 8; w++) d[w*32 +: 32] = mix32(32'(code * 1024 + beat * 8 + w) ^ 32'h5bd1e995);
    return d;
  endfunction

  function automatic logic [31:0] crc_beat(logic [31:0] crc, logic [255:0] d);
    for (int i = 0; i < 32; i++) crc = crc_table[(crc[7:0] ^ d[i*8 +: 8])] ^ (crc >> 8);
    return crc;
  endfunction

  // Commands, by serial
  int           cmd_count = 0;
  logic [127:0] c_word [MAX_CMDS];
  logic [1:0]   c_op [MAX_CMDS];
  logic         c_fua [MAX_CMDS];
  int           c_tag [MAX_CMDS];
  logic [3:0]   c_nsid [MAX_CMDS];
  int           c_chunks [MAX_CMDS];
  logic [47:0]  c_lba [MAX_CMDS];
  logic [15:0]  c_sqid [MAX_CMDS];
  logic [15:0]  c_cid [MAX_CMDS];
  int           c_state [MAX_CMDS];
  int           c_shown_cyc [MAX_CMDS];
  int           c_adm_cyc [MAX_CMDS];
  int           c_landed [MAX_CMDS];
  logic [63:0]  c_landed_mask [MAX_CMDS];
  int           c_fua_wait [MAX_CMDS];
  int           c_done_left [MAX_CMDS];
  logic         c_err [MAX_CMDS];
  logic         c_eligible [MAX_CMDS];
  int           c_elig_cyc [MAX_CMDS];
  longint       c_elig_mark [MAX_CMDS];
  int           c_passed [MAX_CMDS];
  int           c_land_cyc [MAX_CMDS];
  int           c_deps_left [MAX_CMDS];
  int           c_cplv_cyc [MAX_CMDS];
  int           c_cpl_cyc [MAX_CMDS];
  logic         c_hold_data [MAX_CMDS];
  logic [63:0]  c_err_mask [MAX_CMDS];
  logic [63:0]  c_bhold_mask [MAX_CMDS];
  logic         c_done_hold [MAX_CMDS];
  logic         c_measure [MAX_CMDS];
  logic         c_reuse [MAX_CMDS];
  int           c_latency [MAX_CMDS];
  logic         c_b_together [MAX_CMDS];
  logic         c_slverr [MAX_CMDS];
  int           w_waiters [MAX_CMDS][$];

  int tag_owner [WRITE_TAGS];
  int ns_open [16][$];
  int cpl_order [$];
  int flush_by_cid [int];
  int live_q [$];

  // Decoder
  int cmd_q [$];
  int cmd_cur = NOBODY;

  // Data source
  int          avail [$];
  longint      avail_since [int];
  longint      src_sent = 0;
  int          bad_tag_q [$];
  int          bad_chunk_q [$];
  int          misplace_at [int];
  bit          src_active = 1'b0;
  bit          src_showing = 1'b0;
  bit          src_bad = 1'b0;
  int          src_code = 0;
  int          src_tag = 0;
  int          src_chunk = 0;
  int          src_beat = 0;
  int          src_last_at = -1;
  logic [31:0] src_crc = '0;
  logic [31:0] crc_of [int];
  int          bad_count = 0;
  longint      beat_count = 0;
  longint      src_starved = 0;

  // DRAM model
  int          chunk_q [$];
  int          aw_slot_q [$];
  int          w_beat = 0;
  int          slot_state [SLOTS];
  int          slot_code [SLOTS];
  int          live_slots = 0;
  int          b_slot [$];
  int          b_due [$];
  int          b_cur = NOBODY;
  logic [1:0]  b_cur_resp = 2'b00;
  int          b_order [$];
  int          b_release_cyc = -1;
  logic [17:0] dram_base = '0;
  logic [17:0] dram_base_alt = '0;
  bit          dram_base_alt_on = 1'b0;

  // NAND model
  int desc_q [$];
  int dn_slot [$];
  int dn_due [$];
  int dn_cur = NOBODY;

  // Same-edge releases
  int sync_flush = NOBODY;
  int sync_b_code = NOBODY;
  int sync_hits = 0;
  bit sync_pair_go = 1'b0;
  int sync_pair_code = NOBODY;
  int sync_pair_serial = NOBODY;
  int sync_pair_hits = 0;
  int sync_pair_b_cyc = -1;
  int sync_pair_done_cyc = -2;

  // Lone write inside a run of admissions. Showing command run_trigger releases the responses of run_lone.
  int run_trigger = NOBODY;
  int run_lone = NOBODY;
  int run_b_stalls = 0;
  int other_b_cyc = -1000;
  int last_b_serial = NOBODY;

  // Accounting
  int     committed = 0;
  int     holdup_limit = 1024;
  int     holdup_alt = -1;
  int     committed_hist [4096];
  longint ctr_total [4];
  longint ctr_clear_req [4];
  longint ctr_clear_ack [4];
  longint ready_count = 0;
  int     worst_passed = 0;
  int     worst_latency = 0;
  int     latency_samples = 0;

  // Core domain state
  bit     in_reset = 1'b0;
  bit     reset_notes = 1'b1;
  int     reset_edges = 0;
  int     reg_reset_edges = 0;
  bit     core_up = 1'b0;
  int     since_release = 0;
  int     core_epoch = 0;
  bit     cmd_ready_seen = 1'b0;
  int     last_progress = 0;
  int     offered = NOBODY;

  bit          prev_awvalid = 1'b0;
  bit          prev_aw_hs = 1'b0;
  logic [62:0] prev_aw = '0;
  bit          prev_wvalid = 1'b0;
  bit          prev_w_hs = 1'b0;
  logic [256:0] prev_w = '0;
  bit          prev_cpl_valid = 1'b0;
  bit          prev_cpl_hs = 1'b0;
  logic [127:0] prev_cpl = '0;
  bit          prev_drn_valid = 1'b0;
  bit          prev_drn_hs = 1'b0;
  logic [95:0] prev_drn = '0;

  // Waits of the test program
  longint edges = 0;
  longint watch_deadline = 0;
  int     watch_serial = NOBODY;
  int     watch_kind = 0;
  bit     watch_idle = 1'b0;

  // Register master
  bit          csr_busy = 1'b0;
  int          csr_req_cyc = 0;
  int          csr_req_epoch = 0;
  longint      csr_req_total [4];

  // ------------------------------------------------------------------
  // Bench state initialisation

  function automatic void clear_command(int s);
    c_state[s] = ST_QUEUED;
    c_shown_cyc[s] = -1;
    c_adm_cyc[s] = -1;
    c_landed[s] = 0;
    c_landed_mask[s] = '0;
    c_fua_wait[s] = 0;
    c_done_left[s] = 0;
    c_err[s] = 1'b0;
    c_eligible[s] = 1'b0;
    c_elig_cyc[s] = -1;
    c_elig_mark[s] = 0;
    c_passed[s] = 0;
    c_land_cyc[s] = -1;
    c_deps_left[s] = 0;
    c_cplv_cyc[s] = -1;
    c_cpl_cyc[s] = -1;
    c_hold_data[s] = 1'b0;
    c_err_mask[s] = '0;
    c_bhold_mask[s] = '0;
    c_done_hold[s] = 1'b0;
    c_measure[s] = 1'b0;
    c_reuse[s] = 1'b0;
    c_latency[s] = -1;
    c_b_together[s] = 1'b0;
    c_slverr[s] = 1'b0;
    w_waiters[s].delete();
  endfunction

  function automatic void reset_scoreboard();
    for (int s = 0; s < cmd_count; s++) begin
      if (c_state[s] != ST_DROPPED && c_state[s] != ST_DONE) c_state[s] = ST_LOST;
      w_waiters[s].delete();
    end
    for (int t = 0; t < WRITE_TAGS; t++) tag_owner[t] = NOBODY;
    for (int n = 0; n < 16; n++) ns_open[n].delete();
    flush_by_cid.delete();
    live_q.delete();
    cmd_q.delete();
    cmd_cur = NOBODY;
    avail.delete();
    avail_since.delete();
    bad_tag_q.delete();
    bad_chunk_q.delete();
    misplace_at.delete();
    src_active = 1'b0;
    src_showing = 1'b0;
    chunk_q.delete();
    aw_slot_q.delete();
    w_beat = 0;
    for (int i = 0; i < SLOTS; i++) begin
      slot_state[i] = SL_FREE;
      slot_code[i] = 0;
    end
    live_slots = 0;
    b_slot.delete();
    b_due.delete();
    b_cur = NOBODY;
    desc_q.delete();
    dn_slot.delete();
    dn_due.delete();
    dn_cur = NOBODY;
    sync_flush = NOBODY;
    sync_b_code = NOBODY;
    sync_pair_go = 1'b0;
    run_trigger = NOBODY;
    run_lone = NOBODY;
    run_b_stalls = 0;
    other_b_cyc = -1000;
    last_b_serial = NOBODY;
    committed = 0;
    holdup_limit = 1024;
    holdup_alt = -1;
    dram_base = '0;
    dram_base_alt_on = 1'b0;
    for (int i = 0; i < 4096; i++) committed_hist[i] = 0;
    for (int k = 0; k < 4; k++) begin
      ctr_total[k] = 0;
      ctr_clear_req[k] = 0;
      ctr_clear_ack[k] = 0;
    end
    offered = NOBODY;
    prev_awvalid = 1'b0;
    prev_aw_hs = 1'b0;
    prev_wvalid = 1'b0;
    prev_w_hs = 1'b0;
    prev_cpl_valid = 1'b0;
    prev_cpl_hs = 1'b0;
    prev_drn_valid = 1'b0;
    prev_drn_hs = 1'b0;
    cmd_ready_seen = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Command creation, for the test programs

  function automatic int make_cmd(logic [1:0] op, int chunks, bit fua, int nsid, int tag);
    int s;
    s = cmd_count;
    cmd_count++;
    c_op[s] = op;
    c_fua[s] = fua;
    c_tag[s] = tag;
    c_nsid[s] = 4'((nsid < 0) ? rand32() : nsid);
    c_chunks[s] = chunks;
    return s;
  endfunction

  function automatic int make_write(int chunks, bit fua = 1'b0, int nsid = -1, int tag = -1, bit hold = 1'b0);
    int s;
    s = make_cmd(2'd0, chunks, fua, nsid, tag);
    c_hold_data[s] = hold;
    return s;
  endfunction

  function automatic int make_flush(int nsid = -1);
    return make_cmd(2'd1, 1, 1'b0, nsid, -1);
  endfunction

  function automatic void queue_cmd(int s);
    cmd_q.push_back(s);
  endfunction

  function automatic logic [127:0] build_cmd(int s);
    logic [127:0] w;
    w = c_word[s];
    w[1:0] = c_op[s];
    w[19:16] = c_nsid[s];
    w[47:32] = c_cid[s];
    w[63:48] = c_sqid[s];
    if (c_op[s] == 2'd0) begin
      w[2] = c_fua[s];
      w[15:8] = 8'(c_tag[s]);
      w[25:20] = 6'(c_chunks[s] - 1);
      w[111:64] = c_lba[s];
    end
    return w;
  endfunction

  function automatic void offer_chunk(int code);
    avail.push_back(code);
    avail_since[code] = src_sent;
  endfunction

  function automatic void release_data(int s);
    c_hold_data[s] = 1'b0;
    if (c_state[s] == ST_LIVE)
      for (int ch = 0; ch < c_chunks[s]; ch++) offer_chunk(s * 64 + ch);
  endfunction

  function automatic void release_done(int s);
    c_done_hold[s] = 1'b0;
    for (int i = 0; i < dn_due.size(); i++)
      if (slot_code[dn_slot[i]] / 64 == s && dn_due[i] == HELD) dn_due[i] = cyc;
  endfunction

  function automatic void spread_done(int s, int span);
    c_done_hold[s] = 1'b0;
    for (int i = 0; i < dn_due.size(); i++)
      if (slot_code[dn_slot[i]] / 64 == s && dn_due[i] == HELD) dn_due[i] = cyc + urange(0, span);
  endfunction

  function automatic void release_b(int s);
    c_bhold_mask[s] = '0;
    for (int i = 0; i < b_due.size(); i++)
      if (slot_code[b_slot[i]] / 64 == s && b_due[i] == HELD) b_due[i] = cyc;
  endfunction

  // Every response of write s is held until its last burst has ended, then due one a cycle in the
  // order of b_order (chunk indices), so the first comes in the cycle after that WLAST
  function automatic void release_together(int s);
    int held;
    held = 0;
    foreach (b_slot[i]) held += (slot_code[b_slot[i]] / 64 == s && b_due[i] == HELD);
    if (held != c_chunks[s]) return;
    foreach (b_order[k])
      foreach (b_slot[i]) if (slot_code[b_slot[i]] == s * 64 + b_order[k]) b_due[i] = cyc + k;
    c_bhold_mask[s] = '0;
    b_release_cyc = cyc;
  endfunction

  function automatic int held_responses();
    int n;
    n = 0;
    foreach (b_due[i]) n += (b_due[i] == HELD);
    return n;
  endfunction

  function automatic void release_responses();
    foreach (b_due[i]) if (b_due[i] == HELD) b_due[i] = cyc;
  endfunction

  function automatic void inject_bad_chunk(int tag, int chunk);
    bad_tag_q.push_back(tag);
    bad_chunk_q.push_back(chunk);
  endfunction

  function automatic int pending_chunks();
    int n;
    n = avail.size();
    foreach (cmd_q[i]) if (c_op[cmd_q[i]] == 2'd0) n += c_chunks[cmd_q[i]];
    if (cmd_cur != NOBODY && c_op[cmd_cur] == 2'd0) n += c_chunks[cmd_cur];
    return n;
  endfunction

  function automatic bit b_waiting(int code);
    foreach (b_slot[i]) if (slot_code[b_slot[i]] == code) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit done_waiting(int s);
    foreach (dn_slot[i]) if (slot_code[dn_slot[i]] / 64 == s) return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic string cmd_name(int s);
    if (c_op[s] == 2'd1) return $sformatf("flush cid %h nsid %0d", c_cid[s], c_nsid[s]);
    if (c_op[s] == 2'd0) return $sformatf("%swrite tag %0d cid %h (%0d chunks)", c_fua[s] ? "FUA " : "", c_tag[s], c_cid[s], c_chunks[s]);
    return $sformatf("opcode %0d cid %h", c_op[s], c_cid[s]);
  endfunction

  function automatic void make_eligible(int s);
    c_eligible[s] = 1'b1;
    c_elig_cyc[s] = cyc;
    c_elig_mark[s] = ready_count;
  endfunction

  function automatic void check_write_eligible(int s);
    if (c_state[s] != ST_LIVE || c_eligible[s]) return;
    if (c_landed[s] == c_chunks[s] && (!c_fua[s] || c_fua_wait[s] == 0)) make_eligible(s);
  endfunction

  function automatic int limit_now();
    return (holdup_alt > holdup_limit) ? holdup_alt : holdup_limit;
  endfunction

  function automatic void remove_live(int s);
    foreach (live_q[i]) if (live_q[i] == s) begin
      live_q.delete(i);
      return;
    end
  endfunction

  function automatic string why_not_eligible(int s);
    if (c_op[s] == 2'd1) return $sformatf("%0d earlier writes of nsid %0d have not landed", c_deps_left[s], c_nsid[s]);
    if (c_landed[s] != c_chunks[s]) return $sformatf("%0d of %0d chunks have landed", c_landed[s], c_chunks[s]);
    return $sformatf("%0d landed FUA slots have no program-done yet", c_fua_wait[s]);
  endfunction

  // The completion of a new cpl_data entry: which command it is, and whether it may leave now
  function automatic int match_completion(logic [127:0] d);
    int s;
    int entry;
    logic [7:0] sc;
    logic [2:0] sct;
    entry = int'(d[7:0]);
    s = NOBODY;
    if (d[79:14] != '0 || d[112] || d[127:124] != '0)
      fail($sformatf("completion %h has reserved, SQ head or phase bits set", d));
    if (entry < WRITE_TAGS) begin
      s = tag_owner[entry];
      if (s == NOBODY || c_state[s] != ST_LIVE)
        fail($sformatf("completion %h for tag %0d, which has no admitted write waiting for its completion", d, entry));
      if (d[12]) fail($sformatf("completion %h for write tag %0d has the flush bit set", d, entry));
      if (d[111:96] != c_cid[s]) fail($sformatf("completion %h for tag %0d carries cid %h, the write has cid %h", d, entry, d[111:96], c_cid[s]));
    end else if (entry < N_ENTRIES) begin
      if (!d[12]) fail($sformatf("completion %h from flush pool entry %0d has no flush bit", d, entry));
      if (!flush_by_cid.exists(int'(d[111:96])))
        fail($sformatf("completion %h of a flush with cid %h, which has no admitted flush waiting", d, d[111:96]));
      s = flush_by_cid[int'(d[111:96])];
      if (c_state[s] != ST_LIVE) fail($sformatf("completion %h for %s, which already completed", d, cmd_name(s)));
    end else begin
      fail($sformatf("completion %h names entry %0d, beyond the %0d entries", d, entry, N_ENTRIES));
    end
    if (failed) return NOBODY;
    if (d[11:8] != c_nsid[s]) fail($sformatf("completion %h of %s has nsid %0d", d, cmd_name(s), d[11:8]));
    if (d[13] != (c_op[s] == 2'd0 && c_fua[s])) fail($sformatf("completion %h of %s has fua bit %0d", d, cmd_name(s), d[13]));
    if (d[95:80] != c_sqid[s]) fail($sformatf("completion %h of %s has sqid %h, expected %h", d, cmd_name(s), d[95:80], c_sqid[s]));
    sc = c_err[s] ? 8'h80 : 8'h00;
    sct = c_err[s] ? 3'd2 : 3'd0;
    if (d[120:113] != sc || d[123:121] != sct)
      fail($sformatf("completion %h of %s has status %h type %0d, expected %h type %0d", d, cmd_name(s), d[120:113], d[123:121], sc, sct));
    if (!c_eligible[s])
      fail($sformatf("completion of %s before it may complete: %s", cmd_name(s), why_not_eligible(s)));
    return s;
  endfunction

  function automatic void land_write(int s);
    c_land_cyc[s] = cyc;
    foreach (ns_open[c_nsid[s]][i]) if (ns_open[c_nsid[s]][i] == s) begin
      ns_open[c_nsid[s]].delete(i);
      break;
    end
    foreach (w_waiters[s][i]) begin
      int f;
      f = w_waiters[s][i];
      if (c_state[f] == ST_LIVE) begin
        c_deps_left[f]--;
        if (c_deps_left[f] == 0) make_eligible(f);
      end
    end
    w_waiters[s].delete();
  endfunction

  // ------------------------------------------------------------------
  // Core domain partners: decoder, data source, DRAM, NAND scheduler, completion sink

  bit hs_cmd, hs_wdat, hs_aw, hs_w, hs_b, hs_cpl, hs_drn, hs_done;
  bit b_code_hit;

  function automatic void quiet_drivers();
    cmd_valid <= 1'b0;
    wdat_valid <= 1'b0;
    wdat_last <= 1'b0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_bvalid <= 1'b0;
    cpl_ready <= 1'b0;
    drn_ready <= 1'b0;
    drn_done_valid <= 1'b0;
  endfunction

  function automatic bit any_output_high();
    return cmd_ready || wdat_ready || axi_awvalid || axi_wvalid || axi_bready || cpl_valid || drn_valid || drn_done_ready;
  endfunction

  function automatic string handshake_list();
    string s;
    s = "";
    if (hs_cmd) s = {s, " cmd"};
    if (hs_wdat) s = {s, " wdat"};
    if (hs_aw) s = {s, " axi_aw"};
    if (hs_w) s = {s, " axi_w"};
    if (hs_b) s = {s, " axi_b"};
    if (hs_cpl) s = {s, " cpl"};
    if (hs_drn) s = {s, " drn"};
    if (hs_done) s = {s, " drn_done"};
    return s;
  endfunction

  function automatic void check_stability();
    if (prev_awvalid && !prev_aw_hs && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != prev_aw))
      fail("axi_awvalid fell or the address changed before axi_awready");
    if (prev_wvalid && !prev_w_hs && (!axi_wvalid || {axi_wlast, axi_wdata} != prev_w))
      fail("axi_wvalid fell or the beat changed before axi_wready");
    if (prev_cpl_valid && !prev_cpl_hs && (!cpl_valid || cpl_data != prev_cpl))
      fail($sformatf("cpl_valid fell or cpl_data changed before cpl_ready (was %h)", prev_cpl));
    if (prev_drn_valid && !prev_drn_hs && (!drn_valid || drn_desc != prev_drn))
      fail("drn_valid fell or drn_desc changed before drn_ready");
  endfunction

  function automatic void take_completion();
    int s;
    if (cpl_valid && (!prev_cpl_valid || prev_cpl_hs)) begin
      if (log_on) $display("LOG %0d CPLV %h", cyc, cpl_data);
      s = match_completion(cpl_data);
      if (failed) return;
      c_state[s] = ST_OFFERED;
      c_cplv_cyc[s] = cyc;
      c_latency[s] = cyc - c_elig_cyc[s];
      offered = s;
      foreach (live_q[i]) begin
        int e;
        e = live_q[i];
        if (e != s && c_state[e] == ST_LIVE && c_eligible[e] && c_elig_cyc[s] > c_elig_cyc[e] + ELIG_SKEW) begin
          c_passed[e]++;
          if (c_passed[e] > worst_passed) worst_passed = c_passed[e];
          if (c_passed[e] > N_ENTRIES - 1)
            fail($sformatf("%s, eligible since cycle %0d, was passed by %0d entries that became eligible later",
                           cmd_name(e), c_elig_cyc[e], c_passed[e]));
        end
      end
      if (ready_count - c_elig_mark[s] > LIVE_BOUND)
        fail($sformatf("%s became eligible at cycle %0d and waited %0d cycles of cpl_ready high for its completion",
                       cmd_name(s), c_elig_cyc[s], ready_count - c_elig_mark[s]));
      if (c_measure[s]) begin
        latency_samples++;
        if (c_latency[s] > worst_latency) worst_latency = c_latency[s];
      end
    end
    if (hs_cpl) begin
      if (log_on) $display("LOG %0d CPL %h", cyc, cpl_data);
      s = offered;
      if (s == NOBODY) begin
        fail("cpl handshake without a completion entry");
        return;
      end
      c_state[s] = ST_DONE;
      c_cpl_cyc[s] = cyc;
      cpl_order.push_back(s);
      offered = NOBODY;
      ctr_total[CT_CPL]++;
      remove_live(s);
      if (c_op[s] == 2'd0) tag_owner[c_tag[s]] = NOBODY;
      else flush_by_cid.delete(int'(c_cid[s]));
    end
  endfunction

  function automatic void take_done();
    int slot, s;
    slot = int'(drn_done_slot);
    if (log_on) $display("LOG %0d DONE %h", cyc, drn_done_slot);
    if (dn_cur != slot || slot_state[slot] != SL_PROG) begin
      fail($sformatf("bench: program-done of slot %0d out of turn", slot));
      return;
    end
    dn_cur = NOBODY;
    s = slot_code[slot] / 64;
    slot_state[slot] = SL_FREE;
    live_slots--;
    committed--;
    c_done_left[s]--;
    if (sync_pair_serial == s) sync_pair_done_cyc = cyc;
    if (c_fua[s]) begin
      c_fua_wait[s]--;
      check_write_eligible(s);
    end
  endfunction

  function automatic void take_descriptor();
    int slot, code, s, ch;
    logic [95:0] want;
    if (log_on) $display("LOG %0d DRN %h", cyc, drn_desc);
    if (desc_q.size() == 0) begin
      fail($sformatf("descriptor %h with no landed OKAY chunk waiting for the drain", drn_desc));
      return;
    end
    slot = desc_q.pop_front();
    code = slot_code[slot];
    s = code / 64;
    ch = code % 64;
    want = {crc_of[code], c_lba[s] + 48'(ch), 1'b0, c_fua[s], c_nsid[s], 10'(slot)};
    if (drn_desc[9:0] != 10'(slot))
      fail($sformatf("descriptor %h for slot %0d, but slot %0d (chunk %0d of %s) landed first", drn_desc, drn_desc[9:0], slot, ch, cmd_name(s)));
    else if (drn_desc != want)
      fail($sformatf("descriptor %h of slot %0d (chunk %0d of %s), expected %h", drn_desc, slot, ch, cmd_name(s), want));
    slot_state[slot] = SL_PROG;
    dn_slot.push_back(slot);
    dn_due.push_back(c_done_hold[s] ? HELD : cyc + urange(done_delay_min, done_delay_max));
  endfunction

  function automatic void take_response();
    int slot, code, s, ch;
    bit err;
    slot = b_cur;
    if (log_on) $display("LOG %0d B %h %h", cyc, axi_bid, axi_bresp);
    if (slot == NOBODY || slot_state[slot] != SL_WAITB) begin
      fail("bench: write response out of turn");
      return;
    end
    b_cur = NOBODY;
    code = slot_code[slot];
    b_code_hit = (code == sync_b_code);
    s = code / 64;
    ch = code % 64;
    err = b_cur_resp[1];
    if (s != run_lone) other_b_cyc = cyc;
    last_b_serial = s;
    if (c_landed_mask[s][ch]) fail($sformatf("bench: chunk %0d of %s landed twice", ch, cmd_name(s)));
    c_landed_mask[s][ch] = 1'b1;
    c_landed[s]++;
    if (sync_pair_code == code) sync_pair_b_cyc = cyc;
    if (err) begin
      c_err[s] = 1'b1;
      slot_state[slot] = SL_FREE;
      live_slots--;
      committed--;
      ctr_total[CT_RESP]++;
    end else begin
      slot_state[slot] = SL_DRAIN;
      desc_q.push_back(slot);
      c_done_left[s]++;
      if (c_fua[s]) c_fua_wait[s]++;
    end
    if (c_landed[s] == c_chunks[s]) land_write(s);
    check_write_eligible(s);
  endfunction

  function automatic void take_beat();
    int s;
    if (src_beat == 0) begin
      if (src_bad) begin
        ctr_total[CT_DATA]++;
      end else begin
        s = src_code / 64;
        if (c_state[s] != ST_LIVE || tag_owner[c_tag[s]] != s) fail("bench: chunk sent for a write that is not live");
        chunk_q.push_back(src_code);
      end
      src_crc = 32'hFFFF_FFFF;
    end
    if (wdat_last && src_beat != BEATS - 1) ctr_total[CT_DATA]++;
    src_crc = crc_beat(src_crc, wdat_data);
    beat_count++;
    src_showing = 1'b0;
    if (src_beat == BEATS - 1) begin
      if (log_on) $display("LOG %0d CHUNK %h %h %h", cyc, wdat_tag, wdat_chunk, ~src_crc);
      if (!src_bad) crc_of[src_code] = ~src_crc;
      src_active = 1'b0;
    end else begin
      src_beat++;
    end
  endfunction

  function automatic void take_address();
    int slot, code;
    logic [39:0] want, other;
    slot = int'(axi_awid);
    if (log_on) $display("LOG %0d AW %h %h", cyc, axi_awid, axi_awaddr);
    want = {dram_base, axi_awid, 12'h000};
    other = {dram_base_alt, axi_awid, 12'h000};
    if (axi_awaddr != want && !(dram_base_alt_on && axi_awaddr == other))
      fail($sformatf("axi_awaddr %h for slot %0d, expected %h (DRAM_BASE %h)", axi_awaddr, slot, want, dram_base));
    if (axi_awlen != 8'd127 || axi_awsize != 3'd5 || axi_awburst != 2'd1)
      fail($sformatf("burst of slot %0d has awlen %0d awsize %0d awburst %0d", slot, axi_awlen, axi_awsize, axi_awburst));
    if (slot_state[slot] != SL_FREE) begin
      code = slot_code[slot];
      fail($sformatf("burst for slot %0d, which still holds chunk %0d of %s (state %0d)", slot, code % 64, cmd_name(code / 64), slot_state[slot]));
      return;
    end
    if (chunk_q.size() == 0) begin
      fail($sformatf("burst for slot %0d with no accepted chunk waiting for one", slot));
      return;
    end
    code = chunk_q.pop_front();
    slot_state[slot] = SL_BURST;
    slot_code[slot] = code;
    live_slots++;
    if (live_slots > committed) fail($sformatf("%0d slots hold data, more than the %0d committed", live_slots, committed));
    aw_slot_q.push_back(slot);
  endfunction

  function automatic void take_write_beat();
    int slot, code;
    logic [255:0] want;
    if (aw_slot_q.size() == 0) begin
      fail("axi_w beat before the address of its burst");
      return;
    end
    slot = aw_slot_q[0];
    code = slot_code[slot];
    want = beat_data(code, w_beat);
    if (axi_wdata != want)
      fail($sformatf("W beat %0d of slot %0d (chunk %0d of %s) is %h, expected %h", w_beat, slot, code % 64, cmd_name(code / 64), axi_wdata, want));
    if (axi_wlast != (w_beat == BEATS - 1))
      fail($sformatf("axi_wlast %0d on beat %0d of slot %0d", axi_wlast, w_beat, slot));
    if (w_beat == BEATS - 1) begin
      if (log_on) $display("LOG %0d WLAST %h", cyc, 10'(slot));
      void'(aw_slot_q.pop_front());
      w_beat = 0;
      slot_state[slot] = SL_WAITB;
      b_slot.push_back(slot);
      b_due.push_back((b_batch || c_bhold_mask[code / 64][code % 64]) ? HELD : cyc + urange(b_delay_min, b_delay_max));
      if (c_b_together[code / 64]) release_together(code / 64);
    end else begin
      w_beat++;
    end
  endfunction

  function automatic void take_command();
    int s, tag, ns;
    logic [127:0] w;
    bit drop;
    s = cmd_cur;
    w = cmd_data;
    if (log_on) $display("LOG %0d CMD %h", cyc, cmd_data);
    cmd_cur = NOBODY;
    tag = int'(w[15:8]);
    ns = int'(w[19:16]);
    drop = (w[1:0] >= 2'd2) || (w[1:0] == 2'd0 && (tag >= WRITE_TAGS || tag_owner[tag] != s));
    c_adm_cyc[s] = cyc;
    if (sync_flush == s) begin
      if (b_code_hit) sync_hits++;
      sync_flush = NOBODY;
      sync_b_code = NOBODY;
    end
    if (drop) begin
      c_state[s] = ST_DROPPED;
      ctr_total[CT_CMD]++;
      return;
    end
    c_state[s] = ST_LIVE;
    live_q.push_back(s);
    if (w[1:0] == 2'd0) begin
      committed += c_chunks[s];
      if (committed > limit_now())
        fail($sformatf("admission of %s takes the committed slots to %0d, above HOLDUP_LIMIT %0d", cmd_name(s), committed, limit_now()));
      ns_open[ns].push_back(s);
      if (!c_hold_data[s]) for (int ch = 0; ch < c_chunks[s]; ch++) offer_chunk(s * 64 + ch);
    end else begin
      flush_by_cid[int'(c_cid[s])] = s;
      c_deps_left[s] = ns_open[ns].size();
      foreach (ns_open[ns][i]) w_waiters[ns_open[ns][i]].push_back(s);
      if (c_deps_left[s] == 0) make_eligible(s);
    end
  endfunction

  function automatic int pick_free_tag();
    int start;
    start = urange(0, WRITE_TAGS - 1);
    for (int i = 0; i < WRITE_TAGS; i++) begin
      int t;
      t = (start + i) % WRITE_TAGS;
      if (tag_owner[t] == NOBODY) return t;
    end
    return NOBODY;
  endfunction

  function automatic void drive_decoder();
    int s;
    if (cmd_cur != NOBODY) return;
    cmd_valid <= 1'b0;
    if (cmd_q.size() == 0 || decoder_pause || chance(cmd_gap_pm)) return;
    s = cmd_q[0];
    if (c_op[s] == 2'd0) begin
      if (c_tag[s] < 0) begin
        c_tag[s] = pick_free_tag();
        if (c_tag[s] == NOBODY) begin
          c_tag[s] = -1;
          return;
        end
        tag_owner[c_tag[s]] = s;
      end else if (c_tag[s] < WRITE_TAGS && tag_owner[c_tag[s]] == NOBODY) begin
        tag_owner[c_tag[s]] = s;
      end else if (c_reuse[s]) begin
        // shown in the cycle after the completion that frees its tag has left
        return;
      end
    end
    void'(cmd_q.pop_front());
    if (s >= BAD_SERIAL) fail("the run made more commands than the bench's tables hold");
    if (c_shown_cyc[s] < 0) begin
      c_lba[s] = chance(100) ? (48'hFFFF_FFFF_FFFF - 48'(urange(0, 40))) : {16'(rand32()), 32'(rand32())};
      c_sqid[s] = 16'(rand32());
      c_cid[s] = 16'(s);
      if (junk_fields) c_word[s] = c_word[s] | {rand32(), rand32(), rand32(), rand32()};
    end
    cmd_cur = s;
    c_state[s] = ST_SHOWN;
    c_shown_cyc[s] = cyc;
    cmd_valid <= 1'b1;
    cmd_data <= build_cmd(s);
    if (sync_flush == s)
      foreach (b_slot[i]) if (slot_code[b_slot[i]] == sync_b_code) b_due[i] = cyc;
    if (run_trigger == s) begin
      c_b_together[run_lone] = 1'b1;
      release_together(run_lone);
      run_trigger = NOBODY;
    end
  endfunction

  function automatic void show_beat();
    src_showing = 1'b1;
    wdat_valid <= 1'b1;
    wdat_data <= beat_data(src_code, src_beat);
    wdat_tag <= 8'(src_tag);
    wdat_chunk <= 6'(src_chunk);
    wdat_last <= (src_beat == BEATS - 1) || (src_beat == src_last_at);
  endfunction

  function automatic void drive_source();
    int idx, s;
    if (src_showing) return;
    wdat_valid <= 1'b0;
    wdat_last <= 1'b0;
    if (src_active) begin
      if (!chance(beat_gap_pm)) show_beat();
      return;
    end
    if (bad_tag_q.size() == 0 && avail.size() == 0) begin
      src_starved++;
      return;
    end
    if (chance(chunk_gap_pm)) return;
    src_beat = 0;
    src_last_at = -1;
    if (bad_tag_q.size() != 0) begin
      src_bad = 1'b1;
      src_tag = bad_tag_q.pop_front();
      src_chunk = bad_chunk_q.pop_front();
      src_code = BAD_SERIAL * 64 + (bad_count % 64);
      bad_count++;
    end else begin
      idx = (src_order == 1) ? avail.size() - 1 : urange(0, avail.size() - 1);

      // A random pick can pass one chunk over any number of times. A run that gives a write a fixed time under
      // endless traffic sets src_wait_limit, and the oldest chunk then goes once that many others went ahead of it.
      if (src_wait_limit > 0 && src_sent - avail_since[avail[0]] >= longint'(src_wait_limit)) idx = 0;

      src_code = avail[idx];
      avail.delete(idx);
      avail_since.delete(src_code);
      src_sent++;
      s = src_code / 64;
      src_bad = 1'b0;
      src_tag = c_tag[s];
      src_chunk = src_code % 64;
      if (misplace_at.exists(src_code)) src_last_at = misplace_at[src_code];
    end
    src_active = 1'b1;
    show_beat();
  endfunction

  function automatic logic [1:0] pick_resp(int code);
    int s, ch;
    s = code / 64;
    ch = code % 64;
    if (c_err_mask[s][ch]) return (c_slverr[s] || (s + ch) % 2 == 0) ? 2'd2 : 2'd3;
    if (chance(berr_pm)) return chance(500) ? 2'd2 : 2'd3;
    if (chance(exokay_pm)) return 2'd1;
    return 2'd0;
  endfunction

  function automatic void drive_response();
    int pick, n, earliest;
    if (b_cur != NOBODY) begin
      if (slot_code[b_cur] / 64 == run_lone) run_b_stalls++;
      return;
    end
    axi_bvalid <= 1'b0;
    pick = -1;
    earliest = -1;
    n = 0;
    foreach (b_due[i]) begin
      if (b_due[i] <= cyc) begin
        n++;
        if (slot_code[b_slot[i]] == sync_b_code || slot_code[b_slot[i]] == sync_pair_code) begin
          pick = i;
          break;
        end

        // responses released together keep their order while axi_bready holds them back
        if (c_b_together[slot_code[b_slot[i]] / 64]) begin
          if (earliest < 0 || b_due[i] < b_due[earliest]) earliest = i;
        end else if (urange(1, n) == 1) pick = i;
      end
    end
    if (pick < 0) pick = earliest;
    if (pick < 0) return;
    b_cur = b_slot[pick];
    b_cur_resp = pick_resp(slot_code[b_cur]);
    b_slot.delete(pick);
    b_due.delete(pick);
    axi_bvalid <= 1'b1;
    axi_bid <= 10'(b_cur);
    axi_bresp <= b_cur_resp;
  endfunction

  function automatic void drive_done();
    int pick, n;
    if (dn_cur != NOBODY) return;
    drn_done_valid <= 1'b0;
    pick = -1;
    n = 0;
    foreach (dn_due[i]) begin
      if (dn_due[i] <= cyc) begin
        n++;
        if (slot_code[dn_slot[i]] / 64 == sync_pair_serial) begin
          pick = i;
          break;
        end
        if (urange(1, n) == 1) pick = i;
      end
    end
    if (pick < 0) return;
    dn_cur = dn_slot[pick];
    dn_slot.delete(pick);
    dn_due.delete(pick);
    drn_done_valid <= 1'b1;
    drn_done_slot <= 10'(dn_cur);
  endfunction

  function automatic void release_pair();
    sync_pair_go = 1'b0;
    foreach (b_slot[i]) if (slot_code[b_slot[i]] == sync_pair_code) b_due[i] = cyc;
    foreach (dn_slot[i]) if (slot_code[dn_slot[i]] / 64 == sync_pair_serial) dn_due[i] = cyc;
  endfunction

  function automatic bit work_outstanding();
    return cmd_q.size() != 0 || cmd_cur != NOBODY || live_q.size() != 0 || avail.size() != 0 || src_active
           || chunk_q.size() != 0 || aw_slot_q.size() != 0 || b_slot.size() != 0 || b_cur != NOBODY
           || desc_q.size() != 0 || dn_slot.size() != 0 || dn_cur != NOBODY;
  endfunction

  function automatic void periodic_checks();
    committed_hist[cyc % 4096] = committed;
    if (!cmd_ready_seen) begin
      if (cmd_ready) cmd_ready_seen = 1'b1;
      else if (cyc > 301) fail("cmd_ready did not rise within 300 cycles of the core reset release");
    end
    if (hs_cmd || hs_wdat || hs_aw || hs_w || hs_b || hs_cpl || hs_drn || hs_done || !work_outstanding()) last_progress = cyc;
    else if (cyc - last_progress > 20000) fail($sformatf("no transfer on any core_clk interface for 20000 cycles with work outstanding: %s", idle_report()));
    if (cyc % 256 == 0)
      foreach (live_q[i]) begin
        int s;
        s = live_q[i];
        if (c_eligible[s] && c_state[s] == ST_LIVE && ready_count - c_elig_mark[s] > LIVE_BOUND)
          fail($sformatf("%s became eligible at cycle %0d and has had no completion for %0d cycles of cpl_ready high",
                         cmd_name(s), c_elig_cyc[s], ready_count - c_elig_mark[s]));
      end
  endfunction

  // Output trace, for the comparison of the two grant-loop forms: a running hash of every output,
  // folded in at every core_clk edge and printed every 256 edges, so two builds can be compared line by line.
  logic [63:0] trace_hash = 64'hCBF2_9CE4_8422_2325;
  int          trace_edges = 0;

  function automatic logic [63:0] trace_fold(logic [63:0] hash, logic [639:0] outputs);
    for (int i = 0; i < 10; i++) hash = (hash ^ outputs[i*64 +: 64]) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  always @(posedge core_clk) begin : output_trace
    if (trace_on) begin
      trace_hash = trace_fold(trace_hash, 640'({cmd_ready, wdat_ready,
                                                axi_awvalid, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                                                axi_wvalid, axi_wdata, axi_wlast, axi_bready,
                                                cpl_valid, cpl_data, drn_valid, drn_desc, drn_done_ready,
                                                csr_ack, csr_rdata, scan_out}));
      trace_edges++;
      if (trace_edges % 256 == 0) $display("TRACE %0d %016h", trace_edges, trace_hash);
    end
  end

  always @(posedge core_clk) begin : partners
    hs_cmd  = cmd_valid && cmd_ready;
    hs_wdat = wdat_valid && wdat_ready;
    hs_aw   = axi_awvalid && axi_awready;
    hs_w    = axi_wvalid && axi_wready;
    hs_b    = axi_bvalid && axi_bready;
    hs_cpl  = cpl_valid && cpl_ready;
    hs_drn  = drn_valid && drn_ready;
    hs_done = drn_done_valid && drn_done_ready;
    b_code_hit = 1'b0;
    edges++;
    if (watch_serial != NOBODY && edges > watch_deadline)
      fail($sformatf("%s was not %s in time (state %0d)", cmd_name(watch_serial),
                     watch_kind == 0 ? "admitted" : watch_kind == 1 ? "taken" : "completed", c_state[watch_serial]));
    if (watch_idle && edges > watch_deadline) fail($sformatf("still busy: %s", idle_report()));

    if (!core_rst_n) begin
      if (hs_cmd || hs_wdat || hs_aw || hs_w || hs_b || hs_cpl || hs_drn || hs_done)
        fail($sformatf("handshake completed while core_rst_n is asserted:%s", handshake_list()));
      // a gate-level start may hold random values until the first edges of the power-up reset
      if (reset_edges < 8) reset_edges++;
      if (any_output_high() && (reset_edges > 2 || core_epoch > 0))
        fail("a ready or valid output of the core_clk domain is high while core_rst_n is asserted");
      if (!in_reset && core_epoch > 0 && reset_notes)
        note($sformatf("core reset at cycle %0d with cmd_valid %0d wdat_valid %0d axi_bvalid %0d drn_done_valid %0d axi_awready %0d axi_wready %0d cpl_ready %0d drn_ready %0d",
                       cyc, cmd_valid, wdat_valid, axi_bvalid, drn_done_valid, axi_awready, axi_wready, cpl_ready, drn_ready));
      if (!in_reset) reset_scoreboard();
      in_reset = 1'b1;
      core_up = 1'b0;
      quiet_drivers();
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        cyc = 0;
        since_release = 0;
        core_epoch++;
        last_progress = 0;
        if (log_on) $display("LOG %0d RESET", cyc);
      end else begin
        cyc++;
      end
      if (since_release < 2 && any_output_high())
        fail($sformatf("a ready or valid output is high at the %0d. edge after the core reset release", since_release + 1));
      if (since_release < 3) since_release++;
      else core_up = 1'b1;
      if (cpl_ready) ready_count++;

      check_stability();
      take_completion();
      if (hs_done) take_done();
      if (hs_drn) take_descriptor();
      if (hs_b) take_response();
      if (hs_wdat) take_beat();
      if (hs_aw) take_address();
      if (hs_w) take_write_beat();
      if (hs_cmd) take_command();
      if (sync_pair_go) release_pair();
      if (sync_pair_b_cyc == sync_pair_done_cyc && sync_pair_b_cyc == cyc) sync_pair_hits++;
      periodic_checks();

      drive_decoder();
      drive_source();
      drive_response();
      drive_done();
      axi_awready <= chance(aw_ready_pm);
      axi_wready <= chance(w_ready_pm);
      cpl_ready <= !cpl_hold && (cpl_pace > 0 ? cyc % cpl_pace == 0 : chance(cpl_ready_pm));
      drn_ready <= !drn_hold && chance(drn_ready_pm);

      prev_awvalid = axi_awvalid;
      prev_aw_hs = hs_aw;
      prev_aw = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      prev_wvalid = axi_wvalid;
      prev_w_hs = hs_w;
      prev_w = {axi_wlast, axi_wdata};
      prev_cpl_valid = cpl_valid;
      prev_cpl_hs = hs_cpl;
      prev_cpl = cpl_data;
      prev_drn_valid = drn_valid;
      prev_drn_hs = hs_drn;
      prev_drn = drn_desc;
    end
  end

  // Last clock edges
  real core_edge_ns = 0.0;
  real reg_edge_ns = 0.0;

  always @(posedge core_clk) core_edge_ns = $realtime;
  always @(posedge reg_clk) reg_edge_ns = $realtime;

  // Ready and valid outputs at the core reset assertion
  string      output_name [8] = '{"cmd_ready", "wdat_ready", "axi_awvalid", "axi_wvalid", "axi_bready", "cpl_valid",
                                  "drn_valid", "drn_done_ready"};
  logic [7:0] high_before_reset = '0;
  real        reset_assert_ns = 0.0;
  int         high_at_reset [8];

  function automatic logic [7:0] core_outputs();
    return {drn_done_ready, drn_valid, cpl_valid, axi_bready, axi_wvalid, axi_awvalid, wdat_ready, cmd_ready};
  endfunction

  function automatic string output_list(logic [7:0] high);
    string s;
    s = "";
    for (int i = 0; i < 8; i++) if (high[i]) s = {s, " ", output_name[i]};
    return s;
  endfunction

  function automatic string output_tally();
    string s;
    s = "";
    for (int i = 0; i < 8; i++) s = {s, $sformatf(" %s %0d", output_name[i], high_at_reset[i])};
    return s;
  endfunction

  // The outputs are sampled here, just before the assertion, since at the assertion itself they race the
  // block's own reset
  function automatic void assert_core_reset();
    high_before_reset = core_outputs();
    reset_assert_ns = $realtime;
    core_rst_n = 1'b0;
  endfunction

  // Ready and valid outputs fall at the reset assertion, without a clock edge. An output that was high is
  // counted only where no core_clk edge came between the assertion and the check, because at an edge even
  // a synchronous reset would pull it low.
  always @(negedge core_rst_n) begin : reset_outputs
    real edge_ns;
    logic [7:0] high;
    edge_ns = core_edge_ns;
    #0.002;
    high = core_outputs();
    if (core_epoch > 0 && !core_rst_n) begin
      if (high != 0) fail($sformatf("still high 2 ps after the core_rst_n assertion:%s", output_list(high)));
      if (core_edge_ns == edge_ns && reset_assert_ns - edge_ns > 0.003)
        for (int i = 0; i < 8; i++) high_at_reset[i] += int'(high_before_reset[i]);
    end
  end

  always @(negedge reg_rst_n) begin
    csr_req <= 1'b0;
    #0.01;
    if (core_epoch > 0 && !reg_rst_n && csr_ack) fail("csr_ack did not fall at the reg_rst_n assertion");
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_reset_edges < 8) reg_reset_edges++;
    if (!reg_rst_n && csr_ack && (reg_reset_edges > 2 || core_epoch > 0)) fail("csr_ack is high while reg_rst_n is asserted");
  end

  always @(posedge csr_ack) begin
    if (core_epoch > 0 && !core_rst_n) fail("csr_ack rose while core_rst_n is asserted");
    if (core_epoch > 0 && !csr_req && reg_rst_n) fail("csr_ack rose with no request");
  end

  // The port's outputs move on rising reg_clk edges, so csr_rdata under csr_ack is sampled between them
  bit          ack_was_high = 1'b0;
  logic [31:0] rdata_under_ack = '0;

  always @(negedge reg_clk) begin
    if (ack_was_high && csr_ack && csr_rdata !== rdata_under_ack)
      fail($sformatf("csr_rdata changed from %h to %h while csr_ack was high", rdata_under_ack, csr_rdata));
    ack_was_high = csr_ack;
    rdata_under_ack = csr_rdata;
  end

  // ------------------------------------------------------------------
  // Register port master and register model

  function automatic int counter_of(logic [7:0] addr);
    case (addr)
      REG_ERR_CMD:   return CT_CMD;
      REG_ERR_DATA:  return CT_DATA;
      REG_ERR_RESP:  return CT_RESP;
      REG_CPL_COUNT: return CT_CPL;
      default:       return -1;
    endcase
  endfunction

  function automatic void register_access_start(bit write, logic [7:0] addr, logic [31:0] wdata);
    int k;
    csr_req_cyc = cyc;
    csr_req_epoch = core_epoch;
    for (int i = 0; i < 4; i++) csr_req_total[i] = ctr_total[i];
    if (!write) return;
    k = counter_of(addr);
    if (k >= 0) ctr_clear_req[k] = ctr_total[k];
    if (addr == REG_HOLDUP_LIMIT && wdata >= 64 && wdata <= 1024) holdup_alt = int'(wdata);
    if (addr == REG_DRAM_BASE) begin
      dram_base_alt = wdata[17:0];
      dram_base_alt_on = 1'b1;
    end
  endfunction

  // A write cut short by reg_rst_n may or may not have taken effect, so the next read settles it
  function automatic void register_access_abort(bit write, logic [7:0] addr);
    int k;
    if (!write) return;
    k = counter_of(addr);
    if (k >= 0) ctr_clear_ack[k] = ctr_total[k];
  endfunction

  function automatic void check_counter(logic [7:0] addr, logic [31:0] value);
    int k;
    longint lo, hi, top;
    k = counter_of(addr);
    lo = csr_req_total[k] - ctr_clear_ack[k];
    hi = ctr_total[k] - ctr_clear_req[k];
    if (lo < 0) lo = 0;
    top = (k == CT_CPL) ? 64'hFFFF_FFFF : 64'hFFFF;
    if (lo > top) lo = top;
    if (hi > top) hi = top;
    if (value < lo || value > hi)
      fail($sformatf("register %h reads %0d, expected %0d to %0d", addr, value, lo, hi));
  endfunction

  function automatic void register_access_done(bit write, logic [7:0] addr, logic [31:0] wdata, logic [31:0] rdata);
    int k, lo, hi;
    if (write) begin
      if (rdata != 0) fail($sformatf("csr_rdata is %h after a write, expected 0", rdata));
      k = counter_of(addr);
      if (k >= 0) ctr_clear_ack[k] = ctr_total[k];
      if (addr == REG_HOLDUP_LIMIT && wdata >= 64 && wdata <= 1024) begin
        holdup_limit = int'(wdata);
        holdup_alt = -1;
      end
      if (addr == REG_DRAM_BASE) begin
        dram_base = wdata[17:0];
        dram_base_alt_on = 1'b0;
      end
      return;
    end
    // a read that waited across a core reset is checked against reset values, which the model now holds
    case (addr)
      REG_ID:
        if (rdata != ID_VALUE) fail($sformatf("ID reads %h, expected %h", rdata, ID_VALUE));
      REG_HOLDUP_LIMIT: begin
        if (rdata == 32'(holdup_limit)) holdup_alt = -1;
        else if (holdup_alt >= 0 && rdata == 32'(holdup_alt)) begin
          holdup_limit = holdup_alt;
          holdup_alt = -1;
        end else fail($sformatf("HOLDUP_LIMIT reads %0d, expected %0d", rdata, holdup_limit));
      end
      REG_DRAM_BASE: begin
        if (rdata == {14'h0, dram_base}) dram_base_alt_on = 1'b0;
        else if (dram_base_alt_on && rdata == {14'h0, dram_base_alt}) begin
          dram_base = dram_base_alt;
          dram_base_alt_on = 1'b0;
        end else fail($sformatf("DRAM_BASE reads %h, expected %h", rdata, dram_base));
      end
      REG_COMMITTED: begin
        if (csr_req_epoch == core_epoch) begin
          lo = 1 << 30;
          hi = -1;
          for (int c = csr_req_cyc - 24; c <= cyc; c++) begin
            int v;
            v = committed_hist[(c + 4096) % 4096];
            if (c < 0) v = 0;
            if (v < lo) lo = v;
            if (v > hi) hi = v;
          end
          if (rdata < 32'(lo) || rdata > 32'(hi))
            fail($sformatf("COMMITTED reads %0d, while the committed slots were %0d to %0d", rdata, lo, hi));
        end
      end
      REG_FREE_SLOTS:
        if (rdata > 1024) fail($sformatf("FREE_SLOTS reads %0d", rdata));
      REG_ACTIVE:
        if (rdata > N_ENTRIES) fail($sformatf("ACTIVE reads %0d", rdata));
      REG_ERR_CMD, REG_ERR_DATA, REG_ERR_RESP, REG_CPL_COUNT:
        if (csr_req_epoch == core_epoch) check_counter(addr, rdata);
      REG_FLUSH_WAIT:
        if (rdata > 32'hFFFF) fail($sformatf("FLUSH_WAIT reads %h", rdata));
      default:
        if (rdata != 0) fail($sformatf("unused register %h reads %h", addr, rdata));
    endcase
  endfunction

  // Register master: one process performs every four-phase access, so the callers stay small
  bit          job_on = 1'b0;
  bit          job_write = 1'b0;
  logic [7:0]  job_addr = '0;
  logic [31:0] job_wdata = '0;
  bit          job_check = 1'b0;
  logic [31:0] job_expected = '0;
  bit          job_must_finish = 1'b0;
  int          job_ack_limit = 10;
  int          job_hold_ack = 0;
  logic [31:0] job_rdata = '0;
  bit          job_finished = 1'b0;

  initial begin : register_master
    int waited;
    forever begin
      @(posedge reg_clk);
      if (!job_on || !reg_rst_n) continue;
      csr_busy = 1'b1;
      job_finished = 1'b0;
      job_rdata = '0;
      register_access_start(job_write, job_addr, job_wdata);
      csr_write <= job_write;
      csr_addr <= job_addr;
      csr_wdata <= job_wdata;
      csr_req <= 1'b1;

      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n || csr_ack) break;
        if (core_up) waited++;
        if (waited > job_ack_limit)
          fail($sformatf("csr_ack did not rise within %0d reg_clk cycles of csr_req (address %h)", job_ack_limit, job_addr));
      end
      if (!reg_rst_n) begin
        register_access_abort(job_write, job_addr);
        if (job_must_finish) fail($sformatf("register access to %h cut short by reg_rst_n", job_addr));
      end else begin
        job_rdata = csr_rdata;
        if (log_on) $display("LOG %0d %s %h %h", cyc, job_write ? "CSRW" : "CSRR", job_addr, job_write ? job_wdata : job_rdata);
        register_access_done(job_write, job_addr, job_wdata, job_rdata);
        if (job_check && job_rdata != job_expected)
          fail($sformatf("register %h reads %h, expected %h", job_addr, job_rdata, job_expected));
        job_finished = 1'b1;
        for (int i = 0; i < job_hold_ack && reg_rst_n; i++) begin
          @(posedge reg_clk);
          if (!csr_ack && reg_rst_n && core_rst_n && csr_req_epoch == core_epoch)
            fail($sformatf("csr_ack fell while csr_req was still high (address %h)", job_addr));
        end
        csr_req <= 1'b0;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (!reg_rst_n || !csr_ack) break;
          if (core_up) waited++;
          if (waited > 10) fail($sformatf("csr_ack did not fall within 10 reg_clk cycles of csr_req falling (address %h)", job_addr));
        end
      end
      csr_busy = 1'b0;
      job_on = 1'b0;
    end
  end

  // Hand one access to the register master and wait until it is over
  task automatic csr_job(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input bit check,
                         input logic [31:0] expected, input bit must_finish, input int ack_limit, input int hold_ack);
    while (job_on) @(posedge reg_clk);
    job_write = write;
    job_addr = addr;
    job_wdata = wdata;
    job_check = check;
    job_expected = expected;
    job_must_finish = must_finish;
    job_ack_limit = ack_limit;
    job_hold_ack = hold_ack;
    job_on = 1'b1;
    while (job_on) @(negedge reg_clk);
  endtask

  // One access that reg_rst_n may cut short
  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int ack_limit,
                            input int hold_ack, output logic [31:0] rdata, output bit finished);
    csr_job(write, addr, wdata, 1'b0, '0, 1'b0, ack_limit, hold_ack);
    rdata = job_rdata;
    finished = job_finished;
  endtask

  task automatic wait_register_master();
    while (job_on) @(posedge reg_clk);
    @(negedge reg_clk);
    @(negedge reg_clk);
  endtask

  task automatic csr_wr(input logic [7:0] addr, input logic [31:0] wdata);
    csr_job(1'b1, addr, wdata, 1'b0, '0, 1'b1, 10, 0);
  endtask

  task automatic csr_rd(input logic [7:0] addr, output logic [31:0] rdata);
    csr_job(1'b0, addr, '0, 1'b0, '0, 1'b1, 10, 0);
    rdata = job_rdata;
  endtask

  task automatic csr_expect(input logic [7:0] addr, input logic [31:0] want);
    csr_job(1'b0, addr, '0, 1'b1, want, 1'b1, 10, 0);
  endtask

  // ------------------------------------------------------------------
  // Test program helpers

  task automatic tick(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  function automatic bit reached(int s, int kind);
    case (kind)
      0: return c_state[s] == ST_LIVE || c_state[s] == ST_OFFERED || c_state[s] == ST_DONE || c_state[s] == ST_DROPPED;
      1: return c_state[s] == ST_DROPPED || c_state[s] == ST_LIVE;
      default: return c_state[s] == ST_DONE || c_state[s] == ST_DROPPED;
    endcase
  endfunction

  function automatic bit is_idle();
    return !work_outstanding() && bad_tag_q.size() == 0 && committed == 0 && live_slots == 0;
  endfunction

  function automatic string idle_report();
    return $sformatf("queued %0d, live %0d, chunks to send %0d, chunks to address %0d, bursts %0d, responses due %0d, descriptors due %0d, program-done due %0d, committed %0d",
                     cmd_q.size() + (cmd_cur != NOBODY), live_q.size(), avail.size() + src_active, chunk_q.size(), aw_slot_q.size(),
                     b_slot.size() + (b_cur != NOBODY), desc_q.size(), dn_slot.size() + (dn_cur != NOBODY), committed);
  endfunction

  // The clocked process fails a wait that passes its deadline
  task automatic wait_idle(input int max_cycles);
    watch_deadline = edges + max_cycles;
    watch_idle = 1'b1;
    while (!is_idle()) @(negedge core_clk);
    watch_idle = 1'b0;
    tick(64);
  endtask

  task automatic wait_for(input int s, input int kind, input int max_cycles);
    watch_deadline = edges + max_cycles;
    watch_kind = kind;
    watch_serial = s;
    while (!reached(s, kind)) @(negedge core_clk);
    watch_serial = NOBODY;
  endtask

  task automatic wait_admitted(input int s, input int max_cycles);
    wait_for(s, 0, max_cycles);
  endtask

  task automatic wait_done(input int s, input int max_cycles);
    wait_for(s, 2, max_cycles);
  endtask

  task automatic check_idle_registers();
    csr_expect(REG_COMMITTED, 0);
    csr_expect(REG_FREE_SLOTS, 1024);
    csr_expect(REG_ACTIVE, 0);
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_HOLDUP_LIMIT, 32'(holdup_limit));
    csr_expect(REG_DRAM_BASE, {14'h0, dram_base});
    for (int a = REG_ERR_CMD; a <= REG_ERR_RESP; a++) begin
      logic [31:0] v;
      csr_rd(8'(a), v);
    end
    begin
      logic [31:0] v;
      csr_rd(REG_CPL_COUNT, v);
    end
  endtask

  // Background traffic
  bit gen_run = 1'b0;
  bit gen_pause = 1'b0;
  int gen_made = 0;
  int gen_limit = -1;
  int gen_min_chunks = 1;
  int gen_max_chunks = 16;
  int gen_big_pm = 0;
  int gen_fua_pm = 0;
  int gen_flush_pm = 0;
  int gen_pend = 32;

  function automatic int random_command();
    int chunks;
    if (chance(gen_flush_pm)) return make_flush();
    chunks = chance(gen_big_pm) ? urange(33, 64) : urange(gen_min_chunks, gen_max_chunks);
    return make_write(chunks, chance(gen_fua_pm));
  endfunction

  task automatic traffic();
    while (gen_run) begin
      tick(1);
      if (gen_pause || !core_up || failed) continue;
      if (cmd_q.size() >= 2 || pending_chunks() >= gen_pend) continue;
      if (gen_limit >= 0 && gen_made >= gen_limit) continue;
      queue_cmd(random_command());
      gen_made++;
    end
  endtask

  task automatic start_traffic(input int limit);
    gen_limit = limit;
    gen_made = 0;
    gen_run = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic run_traffic(input int count, input int max_cycles);
    int n;
    start_traffic(count);
    n = 0;
    while (gen_made < count) begin
      tick(1);
      n++;
      if (n > max_cycles) fail($sformatf("traffic of %0d commands did not get through in %0d cycles", count, max_cycles));
    end
    gen_run = 1'b0;
    tick(2);
  endtask

  function automatic void set_readies(int aw, int w, int cpl, int drn);
    aw_ready_pm = aw;
    w_ready_pm = w;
    cpl_ready_pm = cpl;
    drn_ready_pm = drn;
  endfunction

  // Core reset at a random phase, held for a random number of cycles
  task automatic core_reset_pulse(input int min_cycles, input int max_cycles);
    real hold_ns;
    assert_core_reset();
    hold_ns = period_ns * real'(urange(min_cycles, max_cycles)) + real'(urange(1, 999)) * period_ns / 1000.0;
    #(hold_ns);
    core_rst_n = 1'b1;
  endtask

  // Waits for a core_clk edge after which every output in wanted is high, and then the given fraction of the
  // cycle more. The outputs are checked at that point because the reset assertion samples them there. If they
  // are not seen within 5,000 cycles the caller asserts the reset anyway, and the coverage check reports it.
  task automatic wait_outputs_high(input logic [7:0] wanted, input int first_permille, input int last_permille);
    for (int i = 0; i < 5000; i++) begin
      @(posedge core_clk);
      #(period_ns * real'(urange(first_permille, last_permille)) / 1000.0);
      if ((core_outputs() & wanted) == wanted) return;
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    longint beats0, starved0;
    int window, beat_rate, burst_rate, stream_rate, first, last;
    int burst [$];
    int stream [$];
    int late [$];
    bit ready_dropped;

    b_delay_min = 2;
    b_delay_max = 40;
    done_delay_min = 30;
    done_delay_max = 400;
    exokay_pm = 20;
    gen_min_chunks = 1;
    gen_max_chunks = 16;
    gen_big_pm = 60;
    gen_fua_pm = 100;
    gen_flush_pm = 80;
    gen_pend = 40;

    // sustained write data
    start_traffic(-1);
    tick(2500);
    window = 8192;
    beats0 = beat_count;
    starved0 = src_starved;
    tick(window);
    beat_rate = int'((beat_count - beats0) * 1000 / window);
    if (src_starved != starved0) note($sformatf("the data source had no chunk to send in %0d cycles of the window", src_starved - starved0));
    gen_run = 1'b0;
    wait_idle(60000);

    // burst of eligible write completions
    cpl_hold = 1'b1;
    for (int i = 0; i < 140; i++) begin
      burst.push_back(make_write(1));
      queue_cmd(burst[i]);
    end
    for (int n = 0; ; n++) begin
      int ready;
      ready = 0;
      foreach (burst[i]) ready += c_eligible[burst[i]];
      if (ready == burst.size()) break;
      if (n > 40000) fail("the 140 writes of the completion burst did not all land");
      tick(1);
    end
    tick(64);

    // writes admitted back to back while the burst's grants read the completion context
    decoder_pause = 1'b1;
    for (int i = 0; i < 30; i++) begin
      late.push_back(make_write(1, 1'b0, -1, -1, 1'b1));
      queue_cmd(late[i]);
    end
    tick(1);
    cpl_hold = 1'b0;
    decoder_pause = 1'b0;
    foreach (burst[i]) wait_done(burst[i], 5000);
    foreach (late[i]) release_data(late[i]);
    first = c_cpl_cyc[burst[0]];
    last = first;
    foreach (burst[i]) begin
      if (c_cpl_cyc[burst[i]] < first) first = c_cpl_cyc[burst[i]];
      if (c_cpl_cyc[burst[i]] > last) last = c_cpl_cyc[burst[i]];
    end
    burst_rate = burst.size() * 1000 / (last - first + 1);
    note($sformatf("%0d write completions released at once left in %0d cycles", burst.size(), last - first + 1));
    wait_idle(5000);

    // flush stream, one a cycle with no earlier writes
    for (int i = 0; i < 256; i++) begin
      stream.push_back(make_flush());
      queue_cmd(stream[i]);
    end
    foreach (stream[i]) wait_done(stream[i], 5000);
    first = c_cpl_cyc[stream[0]];
    last = first;
    foreach (stream[i]) begin
      if (c_cpl_cyc[stream[i]] < first) first = c_cpl_cyc[stream[i]];
      if (c_cpl_cyc[stream[i]] > last) last = c_cpl_cyc[stream[i]];
    end
    stream_rate = stream.size() * 1000 / (last - first + 1);
    note($sformatf("%0d flushes sent back to back completed in %0d cycles, admitted in %0d cycles", stream.size(), last - first + 1,
                   c_adm_cyc[stream[stream.size() - 1]] - c_adm_cyc[stream[0]] + 1));
    wait_idle(5000);
    check_idle_registers();

    $display("FIGURE beat_rate_permille %0d", beat_rate);
    $display("FIGURE completion_rate_permille %0d", (burst_rate < stream_rate) ? burst_rate : stream_rate);
    if (beat_rate < 1000)
      fail($sformatf("%0d beats per 1000 cycles with axi_awready and axi_wready high, where one beat a cycle is required", beat_rate));
    if (burst_rate < 1000)
      fail($sformatf("a burst of eligible write completions left at %0d per 1000 cycles with cpl_ready high", burst_rate));
    if (stream_rate < 1000)
      fail($sformatf("a stream of flushes completed at %0d per 1000 cycles with cpl_ready high", stream_rate));
  endtask

  function automatic bit all_eligible(int first, int count);
    for (int s = first; s < first + count; s++) if (!c_eligible[s]) return 1'b0;
    return 1'b1;
  endfunction

  // Every write tag eligible at once behind a stopped completion port, then a stream of flushes
  // with writes between them while the port takes one completion every eighth cycle
  task automatic grant_order();
    int first, n;
    cpl_hold = 1'b1;
    first = cmd_count;
    for (int t = 48; t < WRITE_TAGS; t++) queue_cmd(make_write(1, 1'b0, -1, t));
    for (n = 0; !all_eligible(first, WRITE_TAGS - 48); n++) begin
      tick(1);
      if (n > 40000) fail("the writes of the grant order case did not land");
    end
    first = cmd_count;
    for (int t = 0; t < 48; t++) queue_cmd(make_write(1, 1'b0, -1, t));
    for (n = 0; !all_eligible(first, 48); n++) begin
      tick(1);
      if (n > 20000) fail("the writes of the grant order case did not land");
    end
    // the flushes have namespaces of their own, so they are eligible at their handshake
    for (int i = 0; i < 360; i++) begin
      queue_cmd(make_flush(urange(8, 15)));
      if (i % 3 == 2) queue_cmd(make_write(1, 1'b0, urange(0, 7)));
    end
    tick(100);
    cpl_pace = 8;
    cpl_hold = 1'b0;
    wait_idle(60000);
    cpl_pace = 0;
    note($sformatf("an eligible entry was passed by at most %0d entries that became eligible later", worst_passed));
  endtask

  // Tags 150 and 20 become eligible behind a stopped completion port. The last grant before the stop is in
  // tags 160 to 175 (round 0) or in the flush pool (round 1), with nothing eligible at or above the pointer.
  // The rotation wraps past entry 191, so tag 20 must be the first grant after the stop and tag 150 the next,
  // although tag 150 landed first.
  task automatic rotation_wrap();
    int high, low, first, start, capacity, high_place, low_place;
    logic [31:0] active;
    string last_group;
    capacity = 0;
    for (int round = 0; round < 2; round++) begin
      last_group = (round == 0) ? "tags 160 to 175" : "the flush pool";
      cpl_hold = 1'b1;
      start = cpl_order.size();
      high = make_write(1, 1'b0, 1, 150, 1'b1);
      low = make_write(1, 1'b0, 2, 20, 1'b1);
      queue_cmd(high);
      queue_cmd(low);

      // granted at once: 56 writes in round 0, one less than the port holds in round 1
      first = cmd_count;
      for (int t = 32; t < ((round == 0) ? 88 : 31 + capacity); t++) queue_cmd(make_write(1, 1'b0, t % 8, t));
      for (int n = 0; !all_eligible(first, cmd_count - first); n++) begin
        tick(1);
        if (n > 20000) fail("the writes that fill the completion FIFO did not land");
      end
      tick(20);

      if (round == 0) begin
        // tags 175 down to 160 land one by one, so those left when the grant stops lie below the last grant
        first = cmd_count;
        for (int i = 0; i < 16; i++) queue_cmd(make_write(1, 1'b0, i % 8, 175 - i, 1'b1));
        wait_admitted(first + 15, 2000);
        for (int i = 0; i < 16; i++) begin
          release_data(first + i);
          for (int n = 0; !c_eligible[first + i]; n++) begin
            tick(1);
            if (n > 3000) fail("a write of tags 160 to 175 did not land");
          end
          tick(10);
        end
        tick(50);

        // ACTIVE counts tags 150 and 20 and the writes left waiting
        csr_rd(REG_ACTIVE, active);
        capacity = 74 - int'(active);
        if (capacity < 57 || capacity > 72)
          fail($sformatf("bench: ACTIVE reads %0d behind the stopped port, which then holds %0d completions, not 57 to 72", active, capacity));
      end else begin
        queue_cmd(make_flush(12));
        wait_admitted(cmd_count - 1, 2000);
        tick(50);
        active = 2;
        csr_expect(REG_ACTIVE, active);
      end

      // tag 150 lands first, then tag 20, and neither is granted
      release_data(high);
      for (int n = 0; !c_eligible[high]; n++) begin
        tick(1);
        if (n > 3000) fail("tag 150 did not land");
      end
      tick(20);
      release_data(low);
      for (int n = 0; !c_eligible[low]; n++) begin
        tick(1);
        if (n > 3000) fail("tag 20 did not land");
      end
      tick(50);
      csr_expect(REG_ACTIVE, active);
      cpl_hold = 1'b0;
      wait_idle(20000);

      high_place = -1;
      low_place = -1;
      for (int i = start; i < cpl_order.size(); i++) begin
        if (cpl_order[i] == high) high_place = i - start;
        if (cpl_order[i] == low) low_place = i - start;
      end
      if (low_place != capacity || high_place != capacity + 1)
        fail($sformatf("after %0d grants ending in %s, tag 20 must be granted next and tag 150 after it, but they left at places %0d and %0d",
                       capacity, last_group, low_place, high_place));
      note($sformatf("rotation past entry 191 from %s: tag 20 and tag 150 left at places %0d and %0d of %0d, right after the %0d that the stopped port held",
                     last_group, low_place, high_place, cpl_order.size() - start, capacity));
    end
  endtask

  // A lone write whose responses all wait for its last WLAST, then come back to back in chunk order (0),
  // reverse order (1) or shuffled (2). With behind_flush the write is FUA, held at its program-done, and the
  // flush behind it is measured.
  int together_worst [int];

  task automatic together_case(input int n, input int order, input int errors [$], input bit slverr, input bit behind_flush);
    int s, f, m;
    int chunk_at [$];
    string places, kind, what;
    for (int ch = 0; ch < n; ch++) chunk_at.push_back(ch);
    if (order == 1) chunk_at.reverse();
    if (order == 2)
      for (int i = n - 1; i > 0; i--) begin
        int j, x;
        j = urange(0, i);
        x = chunk_at[i];
        chunk_at[i] = chunk_at[j];
        chunk_at[j] = x;
      end
    b_order = chunk_at;

    s = make_write(n, behind_flush, -1, -1, behind_flush);
    c_b_together[s] = 1'b1;
    c_bhold_mask[s] = '1;
    c_slverr[s] = slverr;
    c_done_hold[s] = behind_flush;
    foreach (errors[i]) c_err_mask[s][chunk_at[errors[i]]] = 1'b1;
    queue_cmd(s);
    m = s;
    if (behind_flush) begin
      wait_admitted(s, 2000);
      f = make_flush(int'(c_nsid[s]));
      queue_cmd(f);
      wait_admitted(f, 2000);
      tick(urange(1, 9));
      release_data(s);
      m = f;
    end
    c_measure[m] = 1'b1;
    wait_done(m, 20000);
    if (c_land_cyc[s] - b_release_cyc < n)
      fail($sformatf("bench: %0d responses of %s came within %0d cycles of the last WLAST", n, cmd_name(s), c_land_cyc[s] - b_release_cyc));
    if (behind_flush) begin
      tick(20);
      release_done(s);
      wait_done(s, 4000);
    end

    places = "";
    foreach (errors[i]) places = {places, $sformatf(" %0d", errors[i])};
    kind = (order == 0) ? "chunk" : (order == 1) ? "reverse" : "shuffled";
    what = cmd_name(s);
    if (behind_flush) what = {"flush behind ", what};
    note($sformatf("back to back: %s, %s order, errors at places [%s ], last response %0d cycles after the last WLAST, %0d cycles to cpl_valid",
                   what, kind, places, c_land_cyc[s] - b_release_cyc, c_latency[m]));
    if (!behind_flush && (!together_worst.exists(n) || c_latency[m] > together_worst[n])) together_worst[n] = c_latency[m];
    wait_idle(4000);
    tick(urange(0, 7));
  endtask

  task automatic together_cases();
    int sizes [$];
    int none [$];
    string summary;
    none.delete();
    note($sformatf("responses spread out: at most %0d cycles to cpl_valid", worst_latency));

    // plain writes, every size listed, a few random sizes and the largest in every order
    sizes = '{2, 3, 4, 5, 8, 12, 16, 32, 63, 64};
    for (int i = 0; i < 4; i++) sizes.push_back(urange(2, 64));
    sizes.push_back(2);
    sizes.push_back(3);
    sizes.push_back(64);
    sizes.push_back(64);
    foreach (sizes[i]) together_case(sizes[i], i % 3, none, 1'b1, 1'b0);

    // SLVERR first, in the middle, last, at three places and on every response, then SLVERR and DECERR mixed
    together_case(2, 0, '{1}, 1'b1, 1'b0);
    together_case(8, 2, '{0}, 1'b1, 1'b0);
    together_case(16, 2, '{8}, 1'b1, 1'b0);
    together_case(64, 1, '{63}, 1'b1, 1'b0);
    together_case(64, 2, '{0, 31, 63}, 1'b1, 1'b0);
    together_case(12, 0, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, 1'b1, 1'b0);
    together_case(33, 2, '{2, 5, 8, 11, 14, 17, 20, 23, 26, 29, 32}, 1'b0, 1'b0);

    // flushes behind a FUA write whose responses come back to back
    together_case(2, 0, none, 1'b1, 1'b1);
    together_case(5, 2, none, 1'b1, 1'b1);
    together_case(16, 1, none, 1'b1, 1'b1);
    together_case(64, 2, none, 1'b1, 1'b1);
    together_case(16, 2, '{15}, 1'b1, 1'b1);

    summary = "";
    foreach (together_worst[n]) summary = {summary, $sformatf(" %0d:%0d", n, together_worst[n])};
    note($sformatf("back to back, worst cycles to cpl_valid by chunk count:%s", summary));
  endtask

  // A lone write X of nsid 3 with m chunks, its bursts written and its responses held for 30 quiet cycles.
  // Then n one-chunk writes of nsid 4 are taken one a cycle, and X's responses are offered back to back
  // from the cycle of command k - m + 1, so the last one is taken with command k. A cycle of axi_bready
  // low (a bank conflict in the descriptor unit) moves it one command later. The run's writes get their
  // data only after X has completed, so none of them can become eligible before.
  int    run_worst [int];
  int    run_grant_gaps = 0;
  int    run_misses = 0;
  string run_miss_first = "";

  task automatic admission_run_case(input int n, input int k, input int m);
    int x, c0, first, gaps, longest, gap_at, missed, window_end;
    longint r0;
    int run [$];

    if (k >= n || k < m - 1) fail($sformatf("bench: no place for %0d responses ending with command %0d of %0d", m, k, n));
    x = make_write(m, 1'b0, 3);
    c_bhold_mask[x] = '1;
    c_measure[x] = 1'b1;
    queue_cmd(x);
    for (int i = 0; held_responses() < m; i++) begin
      tick(1);
      if (i > 200 * m + 2000) fail($sformatf("bench: the bursts of %s were not written", cmd_name(x)));
    end
    tick(30);
    c0 = cyc;
    r0 = ready_count;

    // the run, and the trigger for X's responses
    for (int j = 0; j < n; j++) begin
      run.push_back(make_write(1, 1'b0, 4, -1, 1'b1));
      queue_cmd(run[j]);
    end
    b_order.delete();
    for (int ch = 0; ch < m; ch++) b_order.push_back(ch);
    run_b_stalls = 0;
    run_lone = x;
    run_trigger = run[k - m + 1];
    wait_done(x, 4000);
    wait_admitted(run[n - 1], 2000);

    // Handshakes of the run. X cannot be granted before its last response is taken, so a gap up to that
    // cycle is a setup failure. A later one can come from X's grant, which is checked once the figure is in.
    first = c_adm_cyc[run[0]];
    gaps = 0;
    longest = 0;
    gap_at = -1;
    foreach (run[j]) begin
      if (c_state[run[j]] != ST_LIVE) fail($sformatf("bench: command %0d of a run of %0d was not admitted", j, n));
      if (j == 0) continue;
      if (c_shown_cyc[run[j]] != c_adm_cyc[run[j - 1]])
        fail($sformatf("bench: command %0d of a run of %0d was not offered in the cycle after command %0d was taken", j, n, j - 1));
      missed = c_adm_cyc[run[j]] - c_adm_cyc[run[j - 1]] - 1;
      if (missed == 0) continue;
      if (c_adm_cyc[run[j - 1]] + 1 <= c_elig_cyc[x])
        fail($sformatf("bench: command %0d of a run of %0d was taken in cycle %0d of the run, before the last response of %s",
                       j, n, c_adm_cyc[run[j]] - first, cmd_name(x)));
      gaps++;
      if (missed > longest) longest = missed;
      if (gap_at < 0) gap_at = c_adm_cyc[run[j - 1]] + 1;
    end
    if (c_elig_cyc[x] != first + k + run_b_stalls || c_elig_cyc[x] >= first + n)
      fail($sformatf("bench: the last response of %s was taken in cycle %0d of a run of %0d, not %0d (%0d cycles of axi_bready low)",
                     cmd_name(x), c_elig_cyc[x] - first, n, k + run_b_stalls, run_b_stalls));
    if (c_elig_cyc[x] - other_b_cyc <= 24)
      fail($sformatf("bench: a response of another write was taken %0d cycles before the last of %s", c_elig_cyc[x] - other_b_cyc, cmd_name(x)));
    if (ready_count - r0 != longint'(cyc - c0)) fail("bench: cpl_ready fell during the run case");

    // X is the only grant until the run ends
    window_end = (c_adm_cyc[run[n - 1]] > c_cplv_cyc[x]) ? c_adm_cyc[run[n - 1]] : c_cplv_cyc[x];
    for (int s = x + 1; s < cmd_count; s++)
      if (c_elig_cyc[s] >= 0 && c_elig_cyc[s] <= window_end)
        fail($sformatf("bench: %s was eligible in cycle %0d of the run, before the run and the completion of %s were over",
                       cmd_name(s), c_elig_cyc[s] - first, cmd_name(x)));

    // a lone grant allows one gap of one cycle
    if (gaps > 1 || longest > 1) begin
      run_misses++;
      if (run_miss_first == "")
        run_miss_first = $sformatf("a run of %0d write commands had gaps after the last response of %s (%0d in all, the longest %0d cycles, the first in cycle %0d of the run), with cpl_valid in cycle %0d",
                                   n, cmd_name(x), gaps, longest, gap_at - first, c_cplv_cyc[x] - first);
    end else if (gaps == 1) begin
      run_grant_gaps++;
    end

    note($sformatf("admission run: %s, last response with command %0d of %0d, %0d cycles of axi_bready low, %0d cycles to cpl_valid%s",
                   cmd_name(x), k + run_b_stalls, n, run_b_stalls, c_latency[x],
                   gaps == 0 ? "" : $sformatf(", gaps in the run %0d, the longest %0d cycles, the first in cycle %0d, cpl_valid in cycle %0d",
                                              gaps, longest, gap_at - first, c_cplv_cyc[x] - first)));
    if (!run_worst.exists(n) || c_latency[x] > run_worst[n]) run_worst[n] = c_latency[x];
    run_lone = NOBODY;
    foreach (run[j]) release_data(run[j]);
    wait_idle(200 * n + 4000);
    tick(urange(0, 7));
  endtask

  // The response at the start of the run, in its second cycle and in its middle
  task automatic admission_run_cases();
    int sizes [$];
    string summary;
    sizes = '{1, 2, 3, 4, 5, 8, 16, 32, 64, 128};
    sizes.push_back(urange(6, 127));
    foreach (sizes[i]) begin
      admission_run_case(sizes[i], 0, 1);
      if (sizes[i] > 1) admission_run_case(sizes[i], 1, 1);
      if (sizes[i] > 3) admission_run_case(sizes[i], sizes[i] / 2, 1);
    end

    // several responses of X back to back
    admission_run_case(32, 1, 2);
    admission_run_case(16, 8, 4);
    admission_run_case(64, 32, 8);
    admission_run_case(128, 64, 8);

    summary = "";
    foreach (run_worst[n]) summary = {summary, $sformatf(" %0d:%0d", n, run_worst[n])};
    note($sformatf("admission run, worst cycles to cpl_valid by run length:%s", summary));
    note($sformatf("admission run: %0d runs had the one-cycle gap of a lone grant, %0d had more", run_grant_gaps, run_misses));
  endtask

  task automatic test_latency();
    b_delay_min = 0;
    b_delay_max = 24;
    done_delay_min = 5;
    done_delay_max = 60;
    for (int i = 0; i < 36; i++) begin
      int s, f;
      case (i % 3)
        0: begin
          s = make_write(urange(1, 6));
          c_measure[s] = 1'b1;
          queue_cmd(s);
          wait_done(s, 4000);
        end
        1: begin
          f = make_flush();
          c_measure[f] = 1'b1;
          queue_cmd(f);
          wait_done(f, 4000);
        end
        default: begin
          // the FUA write is held at its program-done, so the flush alone becomes eligible at the last response
          s = make_write(urange(1, 4), 1'b1, -1, -1, 1'b1);
          c_done_hold[s] = 1'b1;
          queue_cmd(s);
          wait_admitted(s, 2000);
          f = make_flush(int'(c_nsid[s]));
          c_measure[f] = 1'b1;
          queue_cmd(f);
          wait_admitted(f, 2000);
          tick(urange(1, 9));
          release_data(s);
          wait_done(f, 4000);
          tick(20);
          release_done(s);
          wait_done(s, 4000);
        end
      endcase
      wait_idle(4000);
      tick(urange(0, 7));
    end
    together_cases();
    admission_run_cases();
    grant_order();
    rotation_wrap();
    check_idle_registers();
    $display("FIGURE completion_latency_cycles %0d", worst_latency);
    note($sformatf("%0d isolated completions measured", latency_samples));
    if (worst_latency > 12)
      fail($sformatf("%0d cycles from the last response to cpl_valid without contention, more than 12", worst_latency));
    if (run_misses != 0)
      fail($sformatf("cmd_ready may fall once for one cycle after a lone grant, but in %0d runs of admissions %s",
                     run_misses, run_miss_first));
  endtask

  task automatic test_flush();
    int stall, f3 [$], late, f5, n3;
    set_readies(950, 950, 900, 900);
    b_delay_min = 0;
    b_delay_max = 30;
    done_delay_min = 10;
    done_delay_max = 200;

    // a write of nsid 3 whose data stalls for thousands of cycles
    stall = make_write(4, 1'b0, 3, -1, 1'b1);
    queue_cmd(stall);
    wait_admitted(stall, 1000);
    f3.push_back(make_flush(3));
    queue_cmd(f3[0]);

    // a flush of nsid 5 and a later write of nsid 5 that stalls: the flush must not wait for it
    f5 = make_flush(5);
    queue_cmd(f5);
    late = make_write(2, 1'b0, 5, -1, 1'b1);
    queue_cmd(late);

    n3 = 1;
    for (int i = 0; i < 320; i++) begin
      int r, s, ns;
      while (cmd_q.size() > 1 || pending_chunks() > 6) tick(1);
      r = urange(0, 99);
      if (r < 55) begin
        // any namespace but 3 and 5, whose flushes wait for the held writes
        ns = urange(0, 13);
        if (ns >= 3) ns++;
        if (ns >= 5) ns++;
        s = make_flush(ns);
      end else if (r < 80) begin
        s = make_write(1, chance(100), 3);
      end else begin
        s = make_write(urange(1, 3), 1'b0, urange(0, 2));
      end
      queue_cmd(s);
      if (i % 24 == 12 && n3 < 14) begin
        f3.push_back(make_flush(3));
        queue_cmd(f3[n3]);
        n3++;
      end
    end
    wait_done(f5, 20000);
    while (cyc - c_adm_cyc[stall] < 4000) tick(1);
    foreach (f3[i]) if (c_state[f3[i]] == ST_DONE) fail("a flush of nsid 3 completed before the stalled write landed");
    release_data(stall);
    release_data(late);
    wait_idle(30000);

    // a flush admitted in the cycle where the last chunk of an earlier write of its namespace lands
    for (int i = 0; i < 16; i++) begin
      int x, f, n;
      x = make_write(urange(1, 2), 1'b0, i);
      c_bhold_mask[x] = '1;
      queue_cmd(x);
      wait_admitted(x, 1000);
      n = 0;
      while (!(c_landed[x] == c_chunks[x] - 1 && b_waiting(x * 64 + c_chunks[x] - 1))) begin
        if (c_landed[x] < c_chunks[x] - 1) begin
          // land the earlier chunks first
          for (int ch = 0; ch < c_chunks[x] - 1; ch++)
            foreach (b_slot[k]) if (slot_code[b_slot[k]] == x * 64 + ch) b_due[k] = cyc;
        end
        tick(1);
        n++;
        if (n > 3000) fail("the held response of the same-cycle case did not arrive");
      end
      tick(urange(2, 6));
      f = make_flush(i);
      sync_b_code = x * 64 + c_chunks[x] - 1;
      sync_flush = f;
      queue_cmd(f);
      wait_done(f, 3000);
      wait_done(x, 3000);
      wait_idle(3000);
    end
    note($sformatf("a flush handshake met the landing of an earlier write of its namespace in %0d of 16 tries", sync_hits));
    if (sync_hits == 0) fail("a flush handshake never met the landing of an earlier write of its namespace");

    // A flush admitted 0 to 11 cycles after the landing response of a write, so that inside the block
    // the flush meets that landing in some cycle. The flush is of the write's namespace, or of another
    // namespace that has a write without data outstanding.
    for (int i = 0; i < 48; i++) begin
      int x, y, f, ns, other;
      ns = (i < 24) ? i % 8 : (i * 5) % 16;
      other = ns ^ (8 >> (i % 4));
      y = NOBODY;
      if (i % 2 == 1) begin
        y = make_write(1, 1'b0, other, -1, 1'b1);
        queue_cmd(y);
        wait_admitted(y, 1000);
      end
      x = make_write(1, 1'b0, ns);
      c_bhold_mask[x] = '1;
      queue_cmd(x);
      for (int n = 0; !b_waiting(x * 64); n++) begin
        tick(1);
        if (n > 3000) fail("the held response of the landing case did not arrive");
      end
      release_b(x);
      tick((i / 2) % 12);
      f = make_flush((i % 2 == 1) ? other : ns);
      queue_cmd(f);
      wait_done(x, 3000);
      tick(40);
      if (y != NOBODY) begin
        if (c_state[f] == ST_DONE) fail("bench: the flush behind a write without data completed");
        release_data(y);
      end
      wait_done(f, 3000);
      wait_idle(3000);
    end
    l3_case();
    check_idle_registers();
  endtask

  // A flush F of nsid 6 is eligible but held from its grant while 16 more flushes of nsid 6 are admitted,
  // 15 of them granted ahead of F, and a later write of nsid 6 lands. At most 15 flushes can pass F,
  // since the rotating grant visits each other pool entry once before F.
  task automatic l3_case();
    int park, x, y, f, late, w, n, later, ahead, pos, grant_after;
    int others [$], passing [$], behind [$];
    set_readies(1000, 1000, 1000, 1000);
    b_delay_min = 0;
    b_delay_max = 4;

    // park the grant pointer on the last write tag, so the pool entries are granted in order
    park = make_write(1, 1'b0, 0, WRITE_TAGS - 1);
    queue_cmd(park);
    wait_done(park, 3000);

    // F takes the last pool entry, and the flushes below it are granted while F waits for write x
    x = make_write(1, 1'b0, 6, -1, 1'b1);
    y = make_write(1, 1'b0, 9, -1, 1'b1);
    queue_cmd(x);
    queue_cmd(y);
    for (int i = 0; i < 15; i++) begin
      others.push_back(make_flush(9));
      queue_cmd(others[i]);
    end
    f = make_flush(6);
    queue_cmd(f);
    wait_admitted(f, 2000);
    release_data(y);
    foreach (others[i]) wait_done(others[i], 3000);
    tick(20);

    // 15 flushes of nsid 6 fill the pool below F, all behind write x
    for (int i = 0; i < 15; i++) begin
      passing.push_back(make_flush(6));
      queue_cmd(passing[i]);
    end
    wait_admitted(passing[14], 2000);

    // write completions fill the completion FIFO, so the grant stops in the write tags
    cpl_hold = 1'b1;
    n = cmd_count;
    for (int i = 0; i < 72; i++) queue_cmd(make_write(1, 1'b0, 10 + i % 4));
    for (int k = 0; !all_eligible(n, 72); k++) begin
      tick(1);
      if (k > 30000) fail("the writes that fill the completion FIFO did not land");
    end
    tick(50);

    // F and the 15 flushes become eligible together, then one grant every 64 cycles
    release_data(x);
    for (int k = 0; !c_eligible[f]; k++) begin
      tick(1);
      if (k > 3000) fail("write x did not land");
    end
    tick(20);
    cpl_pace = 64;
    cpl_hold = 1'b0;

    // the 16th flush takes the first entry freed, then write w and two flushes behind it
    late = make_flush(6);
    queue_cmd(late);
    wait_admitted(late, 3000);
    w = make_write(1, 1'b0, 6, -1, 1'b1);
    queue_cmd(w);
    wait_admitted(w, 1000);
    for (int i = 0; i < 2; i++) begin
      behind.push_back(make_flush(6));
      queue_cmd(behind[i]);
      wait_admitted(behind[i], 3000);
    end
    release_data(w);
    for (int k = 0; c_land_cyc[w] < 0; k++) begin
      tick(1);
      if (k > 3000) fail("write w did not land");
    end
    wait_done(f, 20000);
    foreach (behind[i]) wait_done(behind[i], 20000);
    wait_done(late, 20000);
    wait_idle(20000);
    cpl_pace = 0;

    // F's grant came after the completion 66 places ahead of it had left, since the FIFO and the
    // output stage hold no more than that
    later = 0;
    ahead = 0;
    for (int s = f + 1; s < w; s++)
      if (c_op[s] == 2'd1 && c_nsid[s] == 4'd6 && c_adm_cyc[s] < c_adm_cyc[w]) begin
        later++;
        if (c_cpl_cyc[s] < c_cpl_cyc[f]) ahead++;
      end
    pos = -1;
    foreach (cpl_order[i]) if (cpl_order[i] == f) pos = i;
    grant_after = (pos >= 66) ? c_cpl_cyc[cpl_order[pos - 66]] : -1;
    if (later < 16 || grant_after <= c_land_cyc[w] + 16)
      fail($sformatf("bench: the L3 case did not happen (%0d later flushes of nsid 6 before write w, F granted after cycle %0d, w landed at cycle %0d)",
                     later, grant_after, c_land_cyc[w]));
    note($sformatf("L3 case: flush of nsid 6 eligible at cycle %0d, %0d flushes of nsid 6 admitted after it and %0d completed ahead of it, write landed at cycle %0d, flush granted after cycle %0d",
                   c_elig_cyc[f], later, ahead, c_land_cyc[w], grant_after));
  endtask

  task automatic test_fua();
    int s, pair_tries, big [$];
    set_readies(1000, 1000, 800, 1000);
    b_delay_min = 0;
    b_delay_max = 60;
    done_delay_min = 100;
    done_delay_max = 3000;
    exokay_pm = 100;

    // FUA writes with one error response, with all responses in error, and plain writes between
    s = make_write(4, 1'b1);
    c_err_mask[s] = 64'h4;
    queue_cmd(s);
    s = make_write(3, 1'b1);
    c_err_mask[s] = 64'h7;
    queue_cmd(s);
    s = make_write(1, 1'b1);
    queue_cmd(s);
    s = make_write(6, 1'b1);
    c_err_mask[s] = 64'h1;
    queue_cmd(s);

    gen_min_chunks = 1;
    gen_max_chunks = 16;
    gen_fua_pm = 600;
    gen_flush_pm = 150;
    gen_pend = 48;
    run_traffic(48, 200000);
    wait_idle(200000);

    // an error response and a program-done for one FUA write in the same cycle
    done_delay_min = 10;
    done_delay_max = 80;
    pair_tries = 8;
    for (int i = 0; i < pair_tries; i++) begin
      int n;
      s = make_write(2, 1'b1, 7);
      c_err_mask[s] = 64'h2;
      c_bhold_mask[s] = 64'h2;
      c_done_hold[s] = 1'b1;
      queue_cmd(s);
      n = 0;
      while (!(done_waiting(s) && b_waiting(s * 64 + 1))) begin
        tick(1);
        n++;
        if (n > 3000) fail("the FUA write of the same-cycle case did not reach its held response and program-done");
      end
      tick(urange(1, 5));
      sync_pair_code = s * 64 + 1;
      sync_pair_serial = s;
      sync_pair_go = 1'b1;
      wait_done(s, 3000);
      sync_pair_code = NOBODY;
      sync_pair_serial = NOBODY;
      c_done_hold[s] = 1'b0;
      wait_idle(3000);
    end
    note($sformatf("an error response met a program-done of the same FUA write in %0d of %0d tries", sync_pair_hits, pair_tries));
    if (sync_pair_hits == 0) fail("an error response never met a program-done of the same FUA write");

    // A plain write completes with its program-done held back, and its tag is reused by a FUA write.
    // The old program-done comes after the FUA admission, before or after the FUA chunks land, and must
    // not count the FUA write down.
    for (int i = 0; i < 6; i++) begin
      int old_write, fua_write, tag, n;
      bit with_error, after_landing;
      string kind;
      tag = (12 + 41 * i) % WRITE_TAGS;
      with_error = (i % 2 == 0);
      after_landing = (i / 2 == 1);
      kind = with_error ? "chunk 1 in error" : "all OKAY";
      old_write = make_write(3, 1'b0, -1, tag);
      c_done_hold[old_write] = 1'b1;
      queue_cmd(old_write);
      wait_done(old_write, 5000);

      fua_write = make_write(3, 1'b1, -1, tag, 1'b1);
      c_done_hold[fua_write] = 1'b1;
      if (with_error) c_err_mask[fua_write] = 64'h2;
      queue_cmd(fua_write);
      wait_admitted(fua_write, 2000);
      if (c_state[fua_write] != ST_LIVE) fail("bench: the FUA write on the reused tag was not admitted");
      if (c_done_left[old_write] != 3) fail("bench: the old write's program-done was not held back");

      if (after_landing) begin
        release_data(fua_write);
        for (n = 0; c_landed[fua_write] != c_chunks[fua_write]; n++) begin
          tick(1);
          if (n > 3000) fail("the chunks of the FUA write on the reused tag did not land");
        end
      end
      release_done(old_write);
      for (n = 0; c_done_left[old_write] != 0; n++) begin
        tick(1);
        if (n > 3000) fail("the old write's program-done did not go through");
      end
      note($sformatf("M1 case: tag %0d reused by a FUA write (%s) admitted at cycle %0d, program-done of the old write by cycle %0d with %0d FUA chunks landed",
                     tag, kind, c_adm_cyc[fua_write], cyc, c_landed[fua_write]));

      if (!after_landing) release_data(fua_write);
      for (n = 0; c_landed[fua_write] != c_chunks[fua_write]; n++) begin
        tick(1);
        if (n > 3000) fail("the chunks of the FUA write on the reused tag did not land");
      end
      tick(40);
      if (c_state[fua_write] != ST_LIVE)
        fail($sformatf("%s completed before its own program-done", cmd_name(fua_write)));
      release_done(fua_write);
      wait_done(fua_write, 3000);
      wait_idle(5000);
    end

    // a FUA write on every tag, 1 to 4 chunks, program-done long after landing
    done_delay_min = 200;
    done_delay_max = 1200;
    for (int t = 0; t < WRITE_TAGS; t++) queue_cmd(make_write(1 + t % 4, 1'b1, -1, t));
    wait_idle(200000);

    // FUA writes of 33 to 64 chunks whose program-done starts once every chunk has landed
    big.delete();
    for (int i = 0; i < 4; i++) begin
      big.push_back(make_write(urange(33, 64), 1'b1, -1, 6 + 45 * i));
      c_done_hold[big[i]] = 1'b1;
      queue_cmd(big[i]);
    end
    foreach (big[i]) begin
      for (int n = 0; c_landed[big[i]] != c_chunks[big[i]]; n++) begin
        tick(1);
        if (n > 60000) fail($sformatf("%s did not land", cmd_name(big[i])));
      end
      spread_done(big[i], 1500);
    end
    wait_idle(60000);
    check_idle_registers();
  endtask

  task automatic test_ooo();
    set_readies(900, 900, 900, 900);
    b_delay_min = 0;
    b_delay_max = 400;
    done_delay_min = 10;
    done_delay_max = 800;
    exokay_pm = 100;
    beat_gap_pm = 20;
    chunk_gap_pm = 50;
    gen_min_chunks = 1;
    gen_max_chunks = 24;
    gen_big_pm = 120;
    gen_fua_pm = 100;
    gen_flush_pm = 100;
    gen_pend = 400;
    run_traffic(44, 400000);
    wait_idle(400000);
    check_idle_registers();
  endtask

  task automatic test_backpressure();
    int stall_start, plain_done, count;
    set_readies(500, 600, 400, 300);
    b_delay_min = 0;
    b_delay_max = 50;
    done_delay_min = 10;
    done_delay_max = 200;
    beat_gap_pm = 50;
    gen_min_chunks = 1;
    gen_max_chunks = 8;
    gen_fua_pm = 150;
    gen_flush_pm = 150;
    gen_pend = 24;
    run_traffic(40, 200000);
    wait_idle(100000);

    // a chunk for a tag with no write right behind a good chunk, while axi_wready stalls the pipeline
    w_ready_pm = 300;
    for (int i = 0; i < 16; i++) begin
      int g, t;
      g = make_write(2);
      queue_cmd(g);
      for (int n = 0; !(src_active && !src_bad && src_code / 64 == g); n++) begin
        tick(1);
        if (n > 5000) fail("the data of the write before the dropped chunk did not start");
      end
      // the decoder must not hand the tag to a write before the chunk has gone
      t = pick_free_tag();
      tag_owner[t] = BAD_SERIAL;
      inject_bad_chunk(t, i % 2);
      while (bad_tag_q.size() != 0 || (src_active && src_bad)) tick(1);
      tag_owner[t] = NOBODY;
      wait_idle(20000);
    end
    csr_expect(REG_ERR_DATA, 32'(ctr_total[CT_DATA]));
    w_ready_pm = 600;

    // responses held and released in batches just before a chunk ends, with the drain stalled, so
    // that link writes of landed slots meet the descriptor writes of ending chunks
    drn_hold = 1'b1;
    set_readies(1000, 1000, 1000, 1000);
    b_batch = 1'b1;
    gen_fua_pm = 0;
    gen_flush_pm = 0;
    gen_min_chunks = 4;
    start_traffic(-1);
    for (int k = 0; k < 16; k++) begin
      for (int n = 0; !(held_responses() >= 8 && src_active && !src_bad && src_beat == 116 + k % 12); n++) begin
        tick(1);
        if (n > 20000) fail("the batch of held responses did not build up");
      end
      release_responses();
      tick(1);
    end
    gen_run = 1'b0;
    b_batch = 1'b0;
    release_responses();
    drn_hold = 1'b0;
    wait_idle(100000);
    gen_min_chunks = 1;
    gen_flush_pm = 150;
    set_readies(500, 600, 400, 300);

    // a long drain stall while plain writes and flushes keep completing
    drn_hold = 1'b1;
    cpl_ready_pm = 1000;
    gen_fua_pm = 0;
    gen_max_chunks = 4;
    stall_start = cyc;
    count = cmd_count;
    run_traffic(48, 100000);
    for (int n = 0; live_q.size() != 0; n++) begin
      tick(1);
      if (n > 30000) fail($sformatf("plain writes and flushes did not complete during the drain stall: %s", idle_report()));
    end
    plain_done = 0;
    for (int s = count; s < cmd_count; s++) if (c_state[s] == ST_DONE && c_op[s] == 2'd0) plain_done++;
    note($sformatf("%0d plain writes completed in %0d cycles of drn_ready low, with %0d descriptors waiting",
                   plain_done, cyc - stall_start, desc_q.size()));
    if (plain_done < 20) fail("too few plain writes completed during the drain stall");
    set_readies(500, 600, 400, 300);
    drn_hold = 1'b0;
    wait_idle(100000);
    landing_busy_case(1);
    landing_busy_case(2);
    check_idle_registers();
  endtask

  // Four 64-chunk writes have their responses held, which are then taken in rotation, in runs of one or
  // two responses of each write. Every run of landings needs a read and a write-back, so the bitmap port
  // is busy in every cycle. One-chunk writes are offered on cmd_ in every cycle meanwhile. Their data is
  // held until the window ends, so no write is granted, and the committed slots stay far below the limit
  // with no flush live. The queue of bitmap clears is then the only reason for cmd_ready low.
  task automatic landing_busy_case(input int run_length);
    int big [$];
    int waiting [$];
    int window, low_run, longest, taken, responses, previous, in_row;
    bit landed;

    set_readies(1000, 1000, 1000, 1000);
    for (int w = 0; w < 4; w++) begin
      big.push_back(make_write(64));
      c_bhold_mask[big[w]] = '1;
      queue_cmd(big[w]);
    end
    for (int n = 0; held_responses() < 64 * big.size(); n++) begin
      tick(1);
      if (n > 60000) fail("bench: the bursts of the four 64-chunk writes were not written");
    end
    tick(30);

    // responses due one a cycle, faster than they can land
    foreach (big[w]) c_b_together[big[w]] = 1'b1;
    foreach (b_slot[i]) begin
      int s, ch;
      s = slot_code[b_slot[i]] / 64;
      ch = slot_code[b_slot[i]] % 64;
      foreach (big[w])
        if (s == big[w]) b_due[i] = cyc + (ch / run_length) * run_length * big.size() + w * run_length + ch % run_length;
    end
    for (int i = 0; i < 120; i++) begin
      waiting.push_back(make_write(1, 1'b0, -1, -1, 1'b1));
      queue_cmd(waiting[i]);
    end

    // the window runs from the first response to the landing of the first big write
    while (!hs_b) tick(1);
    previous = last_b_serial;
    in_row = 1;
    window = 0;
    low_run = 0;
    longest = 0;
    taken = 0;
    responses = 0;
    landed = 1'b0;
    while (!landed) begin
      tick(1);
      foreach (big[w]) landed |= c_eligible[big[w]];
      if (landed) break;
      window++;
      taken += hs_cmd;
      responses += hs_b;
      if (hs_b) begin
        in_row = (last_b_serial == previous) ? in_row + 1 : 1;
        previous = last_b_serial;
        if (in_row > run_length)
          fail($sformatf("bench: %0d responses of one write were taken one after the other in the landing window", in_row));
      end
      if (!cmd_valid) fail($sformatf("bench: no command left to offer in cycle %0d of the landing window, after %0d were taken", window, taken));
      if (!axi_bvalid) fail($sformatf("bench: no response offered in cycle %0d of the landing window", window));
      if (committed + 128 > limit_now() || flush_by_cid.size() != 0 || cpl_valid)
        fail("bench: cmd_ready may fall for slots, flush entries or grants in the landing window");
      if (cmd_ready) low_run = 0;
      else low_run++;
      if (low_run > longest) longest = low_run;
    end
    note($sformatf("landing window of %0d cycles: %0d responses taken in rotation in runs of %0d, %0d commands taken, cmd_ready low for at most %0d cycles in a row",
                   window, responses, run_length, taken, longest));
    if (responses < 240) fail($sformatf("bench: only %0d responses were taken in the landing window of %0d cycles", responses, window));
    if (longest > 14 || taken < window / 15)
      fail($sformatf("cmd_ready stayed low for up to %0d cycles at a time while landings kept the bitmap port busy, and %0d commands were taken in %0d cycles, where at most 14 cycles are allowed",
                     longest, taken, window));

    // every offered write gets in, then its data
    foreach (waiting[i]) begin
      wait_admitted(waiting[i], 4000);
      release_data(waiting[i]);
    end
    wait_idle(60000);
    set_readies(500, 600, 400, 300);
  endtask

  task automatic test_holdup();
    int big [$], a, c4, b8, t5, p, q, r, x1, x2;
    logic [31:0] v;
    b_delay_min = 0;
    b_delay_max = 20;
    done_delay_min = 20;
    done_delay_max = 120;

    // lowest limit, 64-chunk writes whose data follows each handshake at once, in reverse chunk order
    csr_wr(REG_HOLDUP_LIMIT, 64);
    src_order = 1;
    for (int i = 0; i < 3; i++) begin
      big.push_back(make_write(64));
      queue_cmd(big[i]);
    end
    wait_idle(80000);

    // 60 committed without data: a 4-chunk write fills the limit, an 8-chunk write waits, a 1-chunk write waits behind it
    a = make_write(60, 1'b0, -1, -1, 1'b1);
    c4 = make_write(4);
    c_done_hold[c4] = 1'b1;
    b8 = make_write(8);
    t5 = make_write(1, 1'b0, -1, 5);
    queue_cmd(a);
    queue_cmd(c4);
    queue_cmd(b8);
    queue_cmd(t5);
    wait_admitted(a, 1000);
    wait_admitted(c4, 1000);
    wait_done(c4, 3000);
    tick(400);
    if (c_state[b8] >= ST_LIVE || c_state[t5] >= ST_LIVE) fail("a write was admitted while the limit of 64 was full");
    csr_expect(REG_COMMITTED, 64);
    release_done(c4);
    release_data(a);
    wait_idle(40000);

    // limit 100: 40 reserved without data and 60 more fill it exactly
    csr_wr(REG_HOLDUP_LIMIT, 100);
    p = make_write(40, 1'b0, -1, -1, 1'b1);
    q = make_write(60, 1'b0, -1, -1, 1'b1);
    r = make_write(1);
    queue_cmd(p);
    queue_cmd(q);
    queue_cmd(r);
    wait_admitted(p, 1000);
    wait_admitted(q, 300);
    tick(400);
    if (c_state[r] >= ST_LIVE) fail("a write was admitted while the limit of 100 was full");
    csr_expect(REG_COMMITTED, 100);

    // a lower limit leaves the committed slots committed, and the waiting write needs room under it
    csr_wr(REG_HOLDUP_LIMIT, 64);
    csr_expect(REG_COMMITTED, 100);
    release_data(p);
    release_data(q);
    wait_idle(40000);

    // limit 1024 with 960 committed and landed behind a stalled drain
    csr_wr(REG_HOLDUP_LIMIT, 1024);
    src_order = 0;
    drn_hold = 1'b1;
    big.delete();
    for (int i = 0; i < 15; i++) begin
      big.push_back(make_write(64));
      queue_cmd(big[i]);
    end
    foreach (big[i]) wait_done(big[i], 150000);
    tick(100);
    csr_expect(REG_COMMITTED, 960);
    csr_expect(REG_FREE_SLOTS, 64);
    x1 = make_write(64, 1'b0, -1, -1, 1'b1);
    x2 = make_write(64);
    queue_cmd(x1);
    queue_cmd(x2);
    wait_admitted(x1, 1000);
    tick(400);
    if (c_state[x2] >= ST_LIVE) fail("a 64-chunk write was admitted with 1024 slots committed");

    // every slot taken: the free-slot FIFO is empty
    release_data(x1);
    wait_done(x1, 20000);
    tick(100);
    csr_expect(REG_COMMITTED, 1024);
    csr_expect(REG_FREE_SLOTS, 0);
    csr_rd(REG_ACTIVE, v);
    tick(300);
    if (c_state[x2] >= ST_LIVE) fail("a 64-chunk write was admitted with every slot taken");
    drn_hold = 1'b0;
    wait_idle(60000);
    check_idle_registers();
  endtask

  task automatic test_errors();
    int a, b, c, f, fe, f4, d, e;
    b_delay_min = 0;
    b_delay_max = 0;
    done_delay_min = 10;
    done_delay_max = 100;

    // SLVERR and DECERR on plain writes, responses in the first cycle after WLAST, and a flush behind them
    a = make_write(2, 1'b0, 2);
    c_err_mask[a] = 64'h1;
    b = make_write(3, 1'b0, 2);
    c_err_mask[b] = 64'h4;
    c = make_write(1, 1'b0, 2);
    f = make_flush(2);
    fe = make_write(3, 1'b1, 4);
    c_err_mask[fe] = 64'h2;
    f4 = make_flush(4);
    queue_cmd(a);
    queue_cmd(b);
    queue_cmd(c);
    queue_cmd(f);
    queue_cmd(fe);
    queue_cmd(f4);
    wait_idle(20000);

    // responses for the chunks of one write in consecutive cycles
    d = make_write(8, 1'b0, 6);
    c_bhold_mask[d] = '1;
    queue_cmd(d);
    e = make_write(8, 1'b1, 6);
    c_bhold_mask[e] = '1;
    c_err_mask[e] = 64'h55;
    queue_cmd(e);
    for (int n = 0; !(c_landed[d] == 0 && b_slot.size() == 16); n++) begin
      tick(1);
      if (n > 10000) fail("the held responses did not arrive");
    end
    release_b(d);
    release_b(e);
    wait_idle(20000);

    // random error responses, some in the first cycle after WLAST
    b_delay_max = 3;
    berr_pm = 120;
    exokay_pm = 100;
    gen_min_chunks = 1;
    gen_max_chunks = 8;
    gen_fua_pm = 200;
    gen_flush_pm = 150;
    gen_pend = 24;
    run_traffic(40, 100000);
    wait_idle(60000);
    check_idle_registers();
    note($sformatf("%0d error responses", ctr_total[CT_RESP]));
    csr_wr(REG_ERR_RESP, 0);
    csr_expect(REG_ERR_RESP, 0);
  endtask

  task automatic test_misuse();
    int h, dup, s, m, fl, t;
    junk_fields = 1'b1;
    b_delay_min = 0;
    b_delay_max = 20;

    // reserved opcodes and tags out of range, between good writes
    for (int i = 0; i < 3; i++) begin
      queue_cmd(make_cmd(2'd2, 1, 1'b0, -1, -1));
      queue_cmd(make_write(urange(1, 3)));
      queue_cmd(make_cmd(2'd3, 1, 1'b0, -1, -1));
    end
    queue_cmd(make_write(2, 1'b0, -1, WRITE_TAGS));
    queue_cmd(make_write(1, 1'b1, -1, 200));
    queue_cmd(make_write(4, 1'b0, -1, 255));
    wait_idle(20000);

    // a tag still held by an earlier write
    h = make_write(3, 1'b0, 1, 9, 1'b1);
    queue_cmd(h);
    wait_admitted(h, 1000);
    dup = make_write(2, 1'b0, 1, 9);
    queue_cmd(dup);
    wait_for(dup, 1, 1000);
    if (c_state[dup] != ST_DROPPED) fail("bench: the write with a held tag was not dropped");
    fl = make_flush(1);
    queue_cmd(fl);
    wait_admitted(fl, 1000);

    // chunks for a tag with no write, for a tag out of range and beyond a write's chunk count
    t = 20;
    while (tag_owner[t] != NOBODY) t++;
    inject_bad_chunk(t, 0);
    inject_bad_chunk(200, 3);
    inject_bad_chunk(9, 3);
    inject_bad_chunk(9, 63);
    while (bad_tag_q.size() != 0 || src_active) tick(1);
    tick(20);
    release_data(h);
    wait_idle(20000);
    if (c_state[fl] != ST_DONE) fail("bench: the flush behind the held write did not complete");

    // a tag reused in the cycle after the completion carrying it has left
    for (int i = 0; i < 8; i++) begin
      int w1, w2;
      w1 = make_write(1, 1'b0, -1, 33);
      w2 = make_write(urange(1, 2), 1'b0, -1, 33);
      c_reuse[w2] = 1'b1;
      queue_cmd(w1);
      queue_cmd(w2);
      wait_done(w2, 5000);
      if (c_shown_cyc[w2] != c_cpl_cyc[w1]) fail("bench: the reused tag was not shown in the cycle after the completion");
      if (c_adm_cyc[w2] != c_cpl_cyc[w1] + 1)
        fail("cmd_ready was low in the cycle after a completion, with room for two worst-case commands");
    end
    wait_idle(5000);

    // wdat_last on the 41st beat as well as the last
    m = make_write(2);
    misplace_at[m * 64 + 1] = 40;
    queue_cmd(m);
    wait_idle(20000);

    // flush with every write-only field set
    s = make_flush(9);
    c_word[s][127:20] = '1;
    c_word[s][15:2] = '1;
    queue_cmd(s);
    wait_idle(5000);

    check_idle_registers();
    csr_expect(REG_ERR_CMD, 32'(ctr_total[CT_CMD]));
    csr_expect(REG_ERR_DATA, 32'(ctr_total[CT_DATA]));
    note($sformatf("%0d commands and %0d chunks or misplaced wdat_last counted", ctr_total[CT_CMD], ctr_total[CT_DATA]));
    csr_wr(REG_ERR_CMD, 32'hFFFF_FFFF);
    csr_wr(REG_ERR_DATA, 0);
    csr_expect(REG_ERR_CMD, 0);
    csr_expect(REG_ERR_DATA, 0);
  endtask

  task automatic test_core_reset();
    logic [31:0] v;
    logic [7:0] never_high;
    bit finished;
    set_readies(800, 800, 700, 700);
    b_delay_min = 0;
    b_delay_max = 60;
    done_delay_min = 10;
    done_delay_max = 300;
    gen_min_chunks = 1;
    gen_max_chunks = 12;
    gen_fua_pm = 150;
    gen_flush_pm = 150;
    gen_pend = 24;

    // The first write after each reset must complete within 20,000 cycles while traffic goes on, so its chunks
    // may be passed over by at most 64 others, about 10,000 cycles at this axi_wready.
    src_wait_limit = 64;

    csr_wr(REG_HOLDUP_LIMIT, 700);
    csr_wr(REG_DRAM_BASE, 32'h1A5A5);
    queue_cmd(make_cmd(2'd3, 1, 1'b0, -1, -1));
    wait_idle(5000);
    start_traffic(-1);

    for (int r = 0; r < 3; r++) begin
      int first;
      logic [31:0] pending_value;
      bit pending_finished;
      tick(urange(1500, 5000));

      // a completion, a descriptor and a burst address waiting at their ports
      if (r == 1) begin
        cpl_hold = 1'b1;
        drn_hold = 1'b1;
        for (int i = 0; i < 4000 && !(cpl_valid && drn_valid); i++) tick(1);
        set_readies(0, 800, 700, 700);
        for (int i = 0; i < 1000 && !axi_awvalid; i++) tick(1);
      end
      gen_pause = 1'b1;

      // flushes back to back, so that cmd_valid and cmd_ready are high when the reset comes
      for (int i = 0; i < 8; i++) queue_cmd(make_flush());
      while (cmd_cur == NOBODY) tick(1);
      tick(urange(0, 3));
      if (r == 0) begin
        // a read that is still on its way into the core domain when the reset comes
        fork
          csr_access(1'b0, REG_HOLDUP_LIMIT, '0, 10, 0, pending_value, pending_finished);
        join_none
        @(posedge csr_req);
        #(real'(urange(100, 7000)) / 1000.0);
        core_reset_pulse(3, 30);
      end else if (r == 1) begin
        // The write data stops too, so that a W beat already offered is held as well. The assertion keeps
        // clear of the edges, so the outputs are checked well before the next one.
        set_readies(0, 0, 700, 700);
        tick(urange(2, 5));
        wait_outputs_high(8'b0110_0100, 100, 900);
        core_reset_pulse(3, 40);
        cpl_hold = 1'b0;
        drn_hold = 1'b0;
        set_readies(800, 800, 700, 700);
      end else begin
        // every ready output and axi_wvalid high, wdat_ready with data offered
        wait_outputs_high(8'b1001_1011, 10, 990);
        core_reset_pulse(3, 40);
      end

      // the first command after release is shown in the first cycle
      first = make_write(2, 1'b0);
      queue_cmd(first);
      while (c_state[first] == ST_QUEUED) tick(1);
      if (c_shown_cyc[first] != 0) fail("bench: the first command after the reset was not shown in the first cycle");
      if (r == 0) begin
        wait_register_master();
        if (pending_value != 32'd1024)
          fail($sformatf("a HOLDUP_LIMIT read pending across the core reset returned %0d, expected the reset value 1024", pending_value));
      end
      csr_expect(REG_HOLDUP_LIMIT, 1024);
      csr_expect(REG_DRAM_BASE, 0);
      csr_expect(REG_ERR_CMD, 0);
      csr_rd(REG_CPL_COUNT, v);
      gen_pause = 1'b0;
      wait_done(first, 20000);
    end
    gen_run = 1'b0;
    wait_idle(100000);
    check_idle_registers();

    note($sformatf("outputs high at a core reset assertion between clock edges:%s", output_tally()));
    for (int i = 0; i < 8; i++) never_high[i] = high_at_reset[i] == 0;
    if (never_high != 0)
      fail($sformatf("bench: no core reset was asserted between clock edges with these high:%s", output_list(never_high)));

    // Pending accesses at half the offsets for each register, so that the write and the read each see
    // every quarter-cycle offset
    pending_sweep(2);
  endtask

  task automatic test_reg_reset();
    logic [31:0] v, pending_value;
    bit pending_finished;
    set_readies(900, 900, 800, 800);
    b_delay_min = 0;
    b_delay_max = 40;
    done_delay_min = 10;
    done_delay_max = 200;
    gen_min_chunks = 1;
    gen_max_chunks = 8;
    gen_fua_pm = 100;
    gen_flush_pm = 150;
    gen_pend = 24;

    csr_wr(REG_DRAM_BASE, 32'h0_3C3C);
    csr_wr(REG_HOLDUP_LIMIT, 900);
    start_traffic(-1);

    for (int r = 0; r < 8; r++) begin
      tick(urange(300, 1500));
      case (r % 4)
        0: begin
          fork
            csr_access(1'b0, REG_ID, '0, 10, 0, pending_value, pending_finished);
          join_none
          @(posedge csr_req);
          #(real'(urange(100, 30000)) / 1000.0);
        end
        1: begin
          fork
            csr_access(1'b1, REG_HOLDUP_LIMIT, (r % 8 == 1) ? 32'd800 : 32'd900, 10, 0, pending_value, pending_finished);
          join_none
          @(posedge csr_req);
          #(real'(urange(100, 30000)) / 1000.0);
        end
        2: begin
          fork
            csr_access(1'b0, REG_DRAM_BASE, '0, 10, 6, pending_value, pending_finished);
          join_none
          @(posedge csr_ack);
          #(real'(urange(1000, 40000)) / 1000.0);
        end
        default: begin
          @(posedge reg_clk);
          #(real'(urange(100, 9900)) / 1000.0);
        end
      endcase
      reg_rst_n = 1'b0;
      #(10.0 * real'(urange(1, 6)) + real'(urange(100, 9900)) / 1000.0);
      reg_rst_n = 1'b1;
      wait_register_master();

      // an access in the first reg_clk cycle after the release
      csr_access(1'b0, REG_HOLDUP_LIMIT, '0, 20, 0, v, pending_finished);
      if (!pending_finished) fail("the access after the reg_rst_n release was cut short");
      csr_expect(REG_DRAM_BASE, 32'h0_3C3C);
      csr_expect(REG_ID, ID_VALUE);
    end
    gen_run = 1'b0;
    wait_idle(60000);
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------
  // Register access pending across a core reset

  bit  ack_watch = 1'b0;
  real ack_rise_ns [$];

  always @(posedge csr_ack) if (ack_watch) ack_rise_ns.push_back($realtime);

  // Control outputs are never unknown after the power-up reset. Verilator holds no X, so only a four-state
  // simulator gives this check force.
  bit x_watch = 1'b0;

  always @(posedge core_clk or posedge reg_clk)
    if (x_watch && ($isunknown({cmd_ready, wdat_ready, axi_awvalid, axi_wvalid, axi_bready, cpl_valid, drn_valid,
                                drn_done_ready, csr_ack}) || (csr_ack && $isunknown(csr_rdata))))
      fail("a control output or csr_rdata under csr_ack is unknown");

  // A reset edge in the time step of a clock edge races the bench's own sampling at that edge, so the sweep
  // moves it a few picoseconds away
  function automatic bit near_clock_edge();
    real core_since, reg_since;
    core_since = $realtime - core_edge_ns;
    reg_since = $realtime - reg_edge_ns;
    return core_since < 0.003 || core_since > period_ns - 0.003 || reg_since < 0.003 || reg_since > 10.0 - 0.003;
  endfunction

  real pend_req_ns = 0.0;
  real pend_assert_ns = 0.0;
  real pend_running_ns = 0.0;
  bit  pend_reset_done = 1'b0;
  bit  pend_ack_taken = 1'b0;

  // One four-phase access driven here, not by the register master. With offset_ns at 0 or above, core_rst_n
  // is asserted that long after csr_req rises and released hold_ns later. The waits for csr_ack count
  // reg_clk cycles only once the core domain runs again, two core_clk edges after the release.
  task automatic pending_access(input bit write, input logic [7:0] addr, input logic [31:0] value, input real offset_ns,
                                input real hold_ns, output logic [31:0] rdata);
    int waited;
    ack_rise_ns.delete();
    ack_watch = 1'b1;
    pend_reset_done = offset_ns < 0.0;
    pend_assert_ns = -1.0;
    pend_running_ns = -1.0;
    @(posedge reg_clk);
    csr_write <= write;
    csr_addr <= addr;
    csr_wdata <= value;
    csr_req <= 1'b1;
    pend_req_ns = $realtime;
    if (offset_ns >= 0.0)
      fork
        begin
          #(offset_ns);
          while (near_clock_edge()) #0.004;
          pend_assert_ns = $realtime;
          assert_core_reset();
          #(hold_ns);
          while (near_clock_edge()) #0.004;
          core_rst_n = 1'b1;
          @(posedge core_clk);
          @(posedge core_clk);
          pend_running_ns = $realtime;
          pend_reset_done = 1'b1;
        end
      join_none

    // An acknowledge that rose before the assertion and fell in the reset ends the access without data,
    // since the interface leaves csr_ack's level during the reset open for that case
    waited = 0;
    pend_ack_taken = 1'b0;
    forever begin
      @(posedge reg_clk);
      pend_ack_taken = csr_ack;
      if (csr_ack) break;
      if (ack_rise_ns.size() != 0 && pend_assert_ns >= 0.0 && ack_rise_ns[0] < pend_assert_ns) break;
      if (pend_reset_done) waited++;
      if (waited > 10) fail($sformatf("csr_ack did not rise within 10 reg_clk cycles with both domains out of reset (address %h)", addr));
      if ($realtime - pend_req_ns > 5000.0) fail($sformatf("csr_ack did not rise within 5 us of csr_req (address %h)", addr));
    end
    rdata = csr_rdata;
    csr_req <= 1'b0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!csr_ack) break;
      if (pend_reset_done) waited++;
      if (waited > 10) fail($sformatf("csr_ack did not fall within 10 reg_clk cycles of csr_req falling with both domains out of reset (address %h)", addr));
      if ($realtime - pend_req_ns > 5000.0) fail($sformatf("csr_ack did not fall within 5 us of csr_req (address %h)", addr));
    end
    while (!pend_reset_done) @(posedge reg_clk);
    ack_watch = 1'b0;
  endtask

  int pend_count [2][2];
  int pend_ack_dropped = 0;

  function automatic logic [31:0] reset_value(logic [7:0] addr);
    return (addr == REG_HOLDUP_LIMIT) ? 32'd1024 : 32'd0;
  endfunction

  function automatic void set_model(logic [7:0] addr, logic [31:0] value);
    if (addr == REG_HOLDUP_LIMIT) begin
      holdup_limit = int'(value);
      holdup_alt = -1;
    end else begin
      dram_base = value[17:0];
      dram_base_alt_on = 1'b0;
    end
  endfunction

  // The register holds prior, then a write of value or a read is pending when core_rst_n is asserted
  task automatic pending_case(input bit write, input logic [7:0] addr, input logic [31:0] prior, input logic [31:0] value,
                              input real offset_ns, input real hold_ns);
    logic [31:0] rdata, want;
    bit acknowledged;
    string what;
    while (!core_up || !cmd_ready_seen) tick(1);
    csr_wr(addr, prior);
    pending_access(write, addr, value, offset_ns, hold_ns, rdata);
    acknowledged = ack_rise_ns.size() != 0 && ack_rise_ns[0] < pend_assert_ns;
    what = $sformatf("%s of register %h with core_rst_n asserted %0.3f ns after csr_req and held %0.3f ns",
                     write ? "write" : "read", addr, pend_assert_ns - pend_req_ns, hold_ns);
    pend_count[write][acknowledged]++;

    if (!acknowledged) begin
      // the access is held, then performed on the reset values
      if (ack_rise_ns.size() != 1)
        fail($sformatf("%s: csr_ack rose %0d times for one access", what, ack_rise_ns.size()));
      if (ack_rise_ns[0] <= pend_running_ns)
        fail($sformatf("%s: csr_ack rose %0.3f ns after the assertion, before the core domain ran again %0.3f ns after it",
                       what, ack_rise_ns[0] - pend_assert_ns, pend_running_ns - pend_assert_ns));
      want = write ? 32'd0 : reset_value(addr);
      if (rdata != want) fail($sformatf("%s: csr_rdata is %h, expected %h", what, rdata, want));
      want = write ? value : reset_value(addr);
    end else begin
      // Performed before the reset, which then clears the register. The interface does not say what the
      // reset does to a csr_ack already high, so its level during the reset is not checked. While it
      // stays high, csr_rdata holds the read's value.
      want = write ? 32'd0 : prior;
      if (!pend_ack_taken) pend_ack_dropped++;
      else if (rdata != want) fail($sformatf("%s, acknowledged before the reset: csr_rdata is %h under csr_ack, expected %h", what, rdata, want));
      want = reset_value(addr);
    end
    set_model(addr, want);
    csr_expect(addr, want);
  endtask

  // Core resets at every phase of a pending access. With stride 1 a write and a read of each register take
  // every offset. With stride 2 HOLDUP_LIMIT takes the even offsets and DRAM_BASE the odd ones.
  task automatic pending_sweep(input int stride);
    logic [31:0] rdata, prior, value;
    logic [7:0] addr;
    real ack_min, ack_max, span, step, offset, hold;
    int n;
    bit write;
    reset_notes = 1'b0;
    x_watch = 1'b1;

    // acknowledge time without a reset, at several phases of the two clocks
    ack_min = 1.0e9;
    ack_max = 0.0;
    for (int i = 0; i < 24; i++) begin
      write = i % 2 == 0;
      addr = (i % 4 < 2) ? REG_HOLDUP_LIMIT : REG_DRAM_BASE;
      value = (addr == REG_HOLDUP_LIMIT) ? 32'(200 + 13 * i) : 32'(rand32());
      tick(urange(0, 9));
      pending_access(write, addr, value, -1.0, 0.0, rdata);
      if (write) begin
        set_model(addr, (addr == REG_HOLDUP_LIMIT) ? value : {14'h0, value[17:0]});
      end else if (rdata != ((addr == REG_HOLDUP_LIMIT) ? 32'(holdup_limit) : {14'h0, dram_base})) begin
        fail($sformatf("register %h reads %h", addr, rdata));
      end
      span = ack_rise_ns[0] - pend_req_ns;
      if (span < ack_min) ack_min = span;
      if (span > ack_max) ack_max = span;
    end
    note($sformatf("csr_ack rises %0.3f to %0.3f ns after csr_req without a reset", ack_min, ack_max));

    // Assertion times from just after csr_req to one reg_clk cycle past the latest acknowledge, a quarter
    // core_clk cycle apart, for a write and a read. The step is not a divisor of either period, so the
    // assertion also falls at every phase of both clocks.
    step = period_ns / 4.0 + 0.003;
    for (int kind = 0; kind < 4; kind++) begin
      write = kind % 2 == 0;
      addr = (kind < 2) ? REG_HOLDUP_LIMIT : REG_DRAM_BASE;
      n = 0;
      for (offset = 0.05 + step * real'((kind / 2) % stride); offset < ack_max + 10.0; offset += step * real'(stride)) begin
        if (n % 16 == 15) hold = 10.0 * real'(urange(20, 40)) + real'(urange(1, 999)) / 100.0;
        else hold = period_ns * real'(urange(3, 40)) + real'(urange(1, 999)) * period_ns / 1000.0;
        // cmd_ready rises after a reset only with room for two commands of 64 chunks, so the limit stays above 128
        if (addr == REG_HOLDUP_LIMIT) begin
          prior = 32'(urange(128, 1000));
          value = prior + 32'(urange(1, 23));
        end else begin
          prior = 32'(urange(1, 32'h3FFFF));
          value = prior ^ 32'(urange(1, 32'h3FFFF));
        end
        pending_case(write, addr, prior, value, offset, hold);
        n++;

        // an acknowledge slower than those measured moves the end of the sweep
        if (ack_rise_ns.size() != 0 && ack_rise_ns[0] < pend_assert_ns && ack_rise_ns[0] - pend_req_ns > ack_max)
          ack_max = ack_rise_ns[0] - pend_req_ns;
      end
    end
    note($sformatf("writes: %0d pending at the reset, %0d acknowledged before it. Reads: %0d pending, %0d acknowledged. csr_ack fell in the reset before it was seen in %0d of the acknowledged accesses",
                   pend_count[1][0], pend_count[1][1], pend_count[0][0], pend_count[0][1], pend_ack_dropped));
    if (pend_count[1][0] == 0 || pend_count[0][0] == 0) fail("bench: no access was pending at a core reset");

    // traffic and every register after the last reset
    x_watch = 1'b0;
    reset_notes = 1'b1;
    while (!core_up || !cmd_ready_seen) tick(1);
    for (int i = 0; i < 12; i++) queue_cmd((i % 3 == 2) ? make_flush() : make_write(urange(1, 8)));
    wait_idle(40000);
    check_idle_registers();
  endtask

  task automatic test_registers();
    logic [31:0] v;
    int held [$], fl [$], s;
    b_delay_min = 0;
    b_delay_max = 30;

    // reset values and unused addresses
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_HOLDUP_LIMIT, 1024);
    csr_expect(REG_DRAM_BASE, 0);
    csr_expect(REG_COMMITTED, 0);
    csr_expect(REG_FREE_SLOTS, 1024);
    csr_expect(REG_ACTIVE, 0);
    for (int a = REG_ERR_CMD; a <= REG_CPL_COUNT; a++) csr_expect(8'(a), 0);
    csr_expect(8'h0B, 0);
    csr_expect(8'h10, 0);
    csr_expect(8'h81, 0);
    csr_expect(8'hFF, 0);

    // read-only registers and unused addresses ignore writes
    csr_wr(REG_ID, 32'h0);
    csr_wr(REG_COMMITTED, 32'd5);
    csr_wr(REG_FREE_SLOTS, 32'd3);
    csr_wr(REG_ACTIVE, 32'd7);
    csr_wr(8'h0B, 32'hFFFF_FFFF);
    csr_wr(8'hFF, 32'hFFFF_FFFF);
    csr_expect(REG_ID, ID_VALUE);
    csr_expect(REG_COMMITTED, 0);
    csr_expect(REG_FREE_SLOTS, 1024);
    csr_expect(REG_ACTIVE, 0);
    csr_expect(8'h0B, 0);
    csr_expect(8'hFF, 0);

    // HOLDUP_LIMIT takes 64 to 1024 only
    csr_wr(REG_HOLDUP_LIMIT, 63);
    csr_expect(REG_HOLDUP_LIMIT, 1024);
    csr_wr(REG_HOLDUP_LIMIT, 1025);
    csr_expect(REG_HOLDUP_LIMIT, 1024);
    csr_wr(REG_HOLDUP_LIMIT, 0);
    csr_expect(REG_HOLDUP_LIMIT, 1024);
    csr_wr(REG_HOLDUP_LIMIT, 64);
    csr_expect(REG_HOLDUP_LIMIT, 64);
    csr_wr(REG_HOLDUP_LIMIT, 2047);
    csr_expect(REG_HOLDUP_LIMIT, 64);
    csr_wr(REG_HOLDUP_LIMIT, 1024);
    csr_expect(REG_HOLDUP_LIMIT, 1024);
    csr_wr(REG_HOLDUP_LIMIT, 500);
    csr_expect(REG_HOLDUP_LIMIT, 500);

    // DRAM_BASE keeps bits 17:0 and moves the bursts
    csr_wr(REG_DRAM_BASE, 32'hFFFF_FFFF);
    csr_expect(REG_DRAM_BASE, 32'h3FFFF);
    csr_wr(REG_DRAM_BASE, 32'h2ABCD);
    csr_expect(REG_DRAM_BASE, 32'h2ABCD);

    // every register under traffic
    set_readies(900, 900, 800, 800);
    gen_min_chunks = 1;
    gen_max_chunks = 8;
    gen_fua_pm = 150;
    gen_flush_pm = 150;
    gen_pend = 24;
    start_traffic(60);
    while (gen_made < 60) begin
      for (int a = REG_ID; a <= REG_CPL_COUNT; a++) csr_rd(8'(a), v);
    end
    gen_run = 1'b0;
    wait_idle(60000);
    check_idle_registers();

    // CPL_COUNT cleared under traffic, with csr_req held long after csr_ack
    start_traffic(30);
    for (int i = 0; i < 4; i++) begin
      tick(urange(100, 400));
      csr_job(1'b1, REG_CPL_COUNT, '0, 1'b0, '0, 1'b1, 10, 40);
    end
    while (gen_made < 30) tick(1);
    gen_run = 1'b0;
    wait_idle(60000);
    csr_rd(REG_CPL_COUNT, v);

    // Reads and clears of CPL_COUNT with csr_req held 30 to 60 reg_clk cycles past csr_ack, each followed at
    // once by a read of another register. A stream of flushes keeps the count moving by about one a cycle,
    // so a second access made under the held request would move csr_rdata, clear the count again or answer
    // the next read.
    gen_flush_pm = 1000;
    start_traffic(-1);
    for (int i = 0; i < 8; i++) begin
      longint sent;
      tick(urange(20, 200));
      sent = ctr_total[CT_CPL];
      csr_job(i % 2 == 1, REG_CPL_COUNT, '0, 1'b0, '0, 1'b1, 10, urange(30, 60));
      if (ctr_total[CT_CPL] - sent < 16)
        fail($sformatf("bench: only %0d completions during an access with csr_req held", ctr_total[CT_CPL] - sent));
      case (i % 3)
        0: csr_expect(REG_ID, ID_VALUE);
        1: csr_expect(REG_DRAM_BASE, {14'h0, dram_base});
        default: csr_expect(REG_HOLDUP_LIMIT, 32'(holdup_limit));
      endcase
      if (i % 2 == 1) csr_rd(REG_CPL_COUNT, v);
    end
    gen_run = 1'b0;
    wait_idle(60000);

    // entries and slots held by writes without data
    for (int i = 0; i < 3; i++) begin
      held.push_back(make_write(3 + 2 * i, 1'b0, 11, -1, 1'b1));
      queue_cmd(held[i]);
    end
    for (int i = 0; i < 2; i++) begin
      fl.push_back(make_flush(11));
      queue_cmd(fl[i]);
    end
    foreach (fl[i]) wait_admitted(fl[i], 1000);
    tick(50);
    csr_expect(REG_ACTIVE, 5);
    csr_expect(REG_COMMITTED, 15);
    csr_expect(REG_FREE_SLOTS, 1024);
    foreach (held[i]) release_data(held[i]);
    wait_idle(20000);

    // error counters count, clear on a write, and lose no event to a clear
    queue_cmd(make_cmd(2'd2, 1, 1'b0, -1, -1));
    queue_cmd(make_cmd(2'd3, 1, 1'b0, -1, -1));
    queue_cmd(make_write(1, 1'b0, -1, 250));
    s = make_write(2, 1'b0, 0);
    c_err_mask[s] = 64'h3;
    queue_cmd(s);
    inject_bad_chunk(100, 0);
    inject_bad_chunk(WRITE_TAGS + 3, 0);
    wait_idle(20000);
    csr_expect(REG_ERR_CMD, 3);
    csr_expect(REG_ERR_DATA, 2);
    csr_expect(REG_ERR_RESP, 2);
    csr_wr(REG_ERR_CMD, 0);
    csr_wr(REG_ERR_DATA, 0);
    csr_wr(REG_ERR_RESP, 0);
    csr_expect(REG_ERR_CMD, 0);
    csr_expect(REG_ERR_DATA, 0);
    csr_expect(REG_ERR_RESP, 0);
    for (int i = 0; i < 40; i++) begin
      queue_cmd(make_cmd(2'd2, 1, 1'b0, -1, -1));
      if (i % 8 == 3) csr_wr(REG_ERR_CMD, 0);
      tick(urange(1, 6));
    end
    wait_idle(5000);
    csr_rd(REG_ERR_CMD, v);
    note($sformatf("ERR_CMD read %0d after clears among 40 dropped commands", v));

    // flushes that wait 64 eligible cycles behind a full completion FIFO
    csr_wr(REG_FLUSH_WAIT, 0);
    csr_expect(REG_FLUSH_WAIT, 0);
    for (int i = 0; i < 8; i++) begin
      queue_cmd(make_flush());
      tick(urange(20, 40));
    end
    wait_idle(5000);
    csr_expect(REG_FLUSH_WAIT, 0);
    cpl_hold = 1'b1;
    fl.delete();
    for (int i = 0; i < 110; i++) begin
      fl.push_back(make_flush());
      queue_cmd(fl[i]);
    end
    // admission stops once the completion FIFO and all 16 flush entries are full
    tick(1000);
    s = 0;
    foreach (fl[i]) s += (c_state[fl[i]] != ST_QUEUED && c_state[fl[i]] != ST_SHOWN);
    // a flush entry is free once granted, and the grant goes on until 64 completions wait
    if (s < 16 + 64) fail($sformatf("%0d flushes admitted while cpl_ready was low, so the grant stopped before the completion FIFO filled", s));
    cpl_hold = 1'b0;
    wait_idle(20000);
    csr_expect(REG_FLUSH_WAIT, 16);
    csr_wr(REG_FLUSH_WAIT, 0);
    csr_expect(REG_FLUSH_WAIT, 0);

    // CPL_COUNT clears and counts
    csr_wr(REG_CPL_COUNT, 0);
    csr_expect(REG_CPL_COUNT, 0);
    for (int i = 0; i < 5; i++) queue_cmd(make_write(1));
    wait_idle(5000);
    csr_expect(REG_CPL_COUNT, 5);

    // DRAM_BASE back to 0
    csr_wr(REG_DRAM_BASE, 0);
    for (int i = 0; i < 4; i++) queue_cmd(make_write(2));
    wait_idle(5000);
    check_idle_registers();
  endtask

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // reg_clk starts at an offset that is no multiple of the core period
  initial begin
    wait (clocks_on);
    #3.217;
    forever #5.0 reg_clk = ~reg_clk;
  end

  initial begin
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
  end

  // ------------------------------------------------------------------
  // Main

  initial begin
    logic [31:0] crc;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    log_on = $test$plusargs("log");
    trace_on = $test$plusargs("trace");
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(rand32());

    for (int i = 0; i < 256; i++) begin
      crc = 32'(i);
      repeat (8) crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      crc_table[i] = crc;
    end
    if (~crc_beat(32'hFFFF_FFFF, '0) != 32'h8A91_36AA) fail("bench: CRC-32C of 32 zero bytes is not 8A9136AA");
    for (int s = 0; s < MAX_CMDS; s++) begin
      c_op[s] = 2'd0;
      c_fua[s] = 1'b0;
      c_tag[s] = -1;
      c_nsid[s] = '0;
      c_chunks[s] = 1;
      c_lba[s] = '0;
      c_sqid[s] = '0;
      c_cid[s] = '0;
      c_word[s] = '0;
      clear_command(s);
    end
    reset_scoreboard();
    for (int k = 0; k < 4; k++) csr_req_total[k] = 0;

    case (test_name)
      "workload":    watchdog_ns = 120000.0;
      "ooo":         watchdog_ns = 800000.0;
      "holdup":      watchdog_ns = 600000.0;
      "fua":         watchdog_ns = 400000.0;
      "latency":     watchdog_ns = 400000.0;
      "pending_access": watchdog_ns = 1500000.0;
      "core_reset":  watchdog_ns = 1000000.0;
      default:       watchdog_ns = 300000.0;
    endcase
    clocks_on = 1'b1;

    // both resets released at odd phases
    #(21.0 + real'(urange(0, 5000)) / 1000.0);
    reg_rst_n = 1'b1;
    #(13.0 + real'(urange(0, 5000)) / 1000.0);
    core_rst_n = 1'b1;
    tick(4);

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "flush":        test_flush();
      "fua":          test_fua();
      "ooo":          test_ooo();
      "backpressure": test_backpressure();
      "holdup":       test_holdup();
      "errors":       test_errors();
      "misuse":       test_misuse();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "registers":    test_registers();
      "pending_access": pending_sweep(1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("NOTE %0d core_clk edges, %0d commands, %0d beats, %0d completions since the last core reset", edges, cmd_count, beat_count, ctr_total[CT_CPL]);
      if (trace_on) $display("TRACE %0d %016h", trace_edges, trace_hash);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
