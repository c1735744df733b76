// ============================================================================
// pfa_tb.sv  Self-checking top-level testbench of the agent
// ============================================================================

`timescale 1ns/1ps

module pfa_tb;
  import pfa_ref_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real         period_ns;
  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // the ring starts out of phase so that its edges sweep across the core's
  initial begin
    clk_ring = 1'b0;
    #(3.3);
    forever #(5.0) clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Agent
  // ==========================================================================
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         req_valid;
  logic [127:0] req_hdr;
  logic         req_credit;
  logic         rsp_hdr_valid;
  logic [127:0] rsp_hdr;
  logic         rsp_data_valid;
  logic [255:0] rsp_data;
  logic         rsp_credit_snp;
  logic         rsp_credit_wb;
  logic         snp_valid;
  logic [95:0]  snp_msg;
  logic         snp_credit;
  logic         fwd_hdr_valid;
  logic [127:0] fwd_hdr;
  logic         fwd_data_valid;
  logic [255:0] fwd_data;
  logic         fwd_credit_hdr;
  logic         fwd_credit_data;
  logic         home_hdr_valid;
  logic [127:0] home_hdr;
  logic         home_data_valid;
  logic [255:0] home_data;
  logic         home_credit_hdr;
  logic         home_credit_data;
  logic         home_cpl_valid;
  logic [15:0]  home_cpl;
  logic [2:0]   ring_node_id;
  logic         ring_in_valid;
  logic [47:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [47:0]  ring_out_flit;

  `include "pfa_dut.svh"

  // ==========================================================================
  // Run state
  // ==========================================================================
  // next values of the driven pins, applied after each edge's work
  logic         nx_req_valid;
  logic [127:0] nx_req_hdr;
  logic         nx_rsp_hdr_valid;
  logic [127:0] nx_rsp_hdr;
  logic         nx_rsp_data_valid;
  logic [255:0] nx_rsp_data;
  logic         nx_snp_credit;
  logic         nx_fwd_credit_hdr;
  logic         nx_fwd_credit_data;
  logic         nx_home_credit_hdr;
  logic         nx_home_credit_data;
  logic         nx_home_cpl_valid;
  logic [15:0]  nx_home_cpl;
  logic         nx_ring_in_valid;
  logic [47:0]  nx_ring_in_flit;

  localparam logic [2:0] NODE_ID = 3'd5;

  string   test;
  pfa_ref  model;
  longint  cycle;
  int      errors;
  int      table_entries;
  bit      finished;
  longint  seed;

  // directed cases
  logic [38:0] hook_wb_line;
  bit          hook_wb_on;
  logic [38:0] hook_data_line[$];
  bit          snoop_held[longint];
  longint      burst_sends[$];

  // egress receivers: snoop, forward header, forward data, home header, home data
  localparam int RX_SNP   = 0;
  localparam int RX_FWDH  = 1;
  localparam int RX_FWDD  = 2;
  localparam int RX_HOMEH = 3;
  localparam int RX_HOMED = 4;

  function automatic int unsigned rand32();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed[31:0];
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(rand32() % 1000) < permille;
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR bench: %s", cycle, text);
  endfunction

  // ==========================================================================
  // Traffic knobs
  // ==========================================================================
  int      gen_permille;
  int      unique_pct;
  int      write_permille;
  int      wb_permille;
  int      drop_permille;
  int      peer_latency;
  int      home_latency;
  int      cpl_min;
  int      cpl_max;
  int      retry_max;
  int      wide_pct;
  bit      one_per_line;
  bit      workload_mode;
  int      workload_cap;
  bit      generate_on;
  int      places[5];
  bit      starve[5];
  int      credit_gap[5];
  longint  pool[$];

  // ==========================================================================
  // Peers, golden memory and home
  // ==========================================================================
  typedef struct packed {
    bit               excl;
    logic [3:0]       held;
    logic [3:0]       dirty;
    logic [3:0][31:0] ver;
  } copy_t;

  typedef struct packed {
    logic [3:0]  kind;
    logic [38:0] line;
    logic [3:0]  mask;
    logic [15:0] attr;
    longint      sent;
  } read_t;

  typedef struct packed {
    bit               snooped;
    logic [3:0]       sectors;
    logic [3:0][31:0] ver;
  } wbuf_t;

  typedef struct packed {
    longint      due;
    int          peer;
    int          entry;
    logic [38:0] line;
    longint      seen;
  } snoop_t;

  typedef struct packed {
    longint           due;
    bit               invalidate;
    int               peer;
    logic [3:0]       kind;
    logic [7:0]       txn;
    logic [38:0]      line;
    logic [3:0]       mask;
    logic [3:0][31:0] ver;
  } delivery_t;

  typedef struct packed {
    longint due;
    int     entry;
  } cpl_event_t;

  typedef struct packed {
    longint      due;
    int          peer;
    logic [3:0]  kind;
    logic [38:0] line;
    logic [3:0]  mask;
  } resend_t;

  copy_t             copies[longint];
  read_t             reads[int];
  int                read_of[longint];
  wbuf_t             wbufs[longint];
  wbuf_t             retried[longint];
  int                line_busy[longint];
  snoop_t            snoops[$];
  logic [3:0][31:0]  gold[longint];
  logic [3:0][31:0]  mem[longint];
  logic [7:0]        sharers[longint];
  delivery_t         deliveries[$];
  cpl_event_t        cpl_events[$];
  resend_t           resends[$];
  int                next_txn[8];
  int unsigned       version;

  // statistics
  longint            round_trips[$];
  bit                measure_on;
  longint            measure_forwards;
  longint            deferred_snoops;
  longint            latency_worst;
  longint            round_trip_pending[int];

  function automatic longint pkey(int peer, logic [38:0] line);
    return (longint'(peer) << 40) | longint'(line);
  endfunction

  function automatic logic [3:0][31:0] gold_of(logic [38:0] line);
    if (gold.exists(line))
      return gold[line];
    return '0;
  endfunction

  function automatic logic [3:0][31:0] mem_of(logic [38:0] line);
    if (mem.exists(line))
      return mem[line];
    return '0;
  endfunction

  // An associative read inside a wider expression may create the entry in
  // some simulators, so every lookup is guarded by its own if
  function automatic bit holds_excl(int peer, logic [38:0] line);
    longint k;
    k = pkey(peer, line);
    if (!copies.exists(k))
      return 0;
    return copies[k].excl;
  endfunction

  function automatic int owner_in_bench(logic [38:0] line);
    for (int p = 0; p < 8; p++)
      if (holds_excl(p, line))
        return p;
    return -1;
  endfunction

  // ==========================================================================
  // Link adapter
  // ==========================================================================
  msg_t    req_q[$];
  msg_t    rsp_q[$];
  int      req_credits;
  int      snp_credits;
  int      wb_credits;
  int      initial_left[3];
  logic [255:0] rsp_flits[$];
  bit      link_hold;

  // ==========================================================================
  // Egress receivers
  // ==========================================================================
  int      granted[5];
  int      gap_left[5];
  msg_t    fwd_wait[$];
  int      fwd_got[$];
  msg_t    home_wait[$];
  int      home_got[$];
  msg_t    home_inbox[$];

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  bit      core_reset_seen;
  longint  reset_fall;
  longint  reset_rise;
  bit      in_reset;
  int      sweep_cycles;
  logic    rst_core_q;

  // ==========================================================================
  // Bench reset on every core reset
  // ==========================================================================
  function void bench_reset();
    // the bridge flushes every copy, so home holds the latest data
    foreach (gold[k])
      mem[k] = gold[k];
    copies.delete();
    reads.delete();
    read_of.delete();
    wbufs.delete();
    retried.delete();
    line_busy.delete();
    snoops.delete();
    snoop_held.delete();
    sharers.delete();
    deliveries.delete();
    cpl_events.delete();
    resends.delete();
    req_q.delete();
    rsp_q.delete();
    rsp_flits.delete();
    req_credits     = 0;
    snp_credits     = 0;
    wb_credits      = 0;
    initial_left[0] = 8;
    initial_left[1] = 4;
    initial_left[2] = 4;
    foreach (granted[i]) begin
      granted[i]  = 0;
      gap_left[i] = 0;
    end
    fwd_wait.delete();
    fwd_got.delete();
    home_wait.delete();
    home_got.delete();
    home_inbox.delete();
    model.reset();
    model.entries = table_entries;
  endfunction

  // ==========================================================================
  // Peer actions
  // ==========================================================================
  function automatic int new_txn(int peer);
    int txn;
    for (int i = 0; i < 256; i++) begin
      txn = (next_txn[peer] + i) % 256;
      if (!reads.exists(peer * 256 + txn)) begin
        next_txn[peer] = (txn + 1) % 256;
        return txn;
      end
    end
    fail("peer ran out of transaction tags");
    return 0;
  endfunction

  function automatic void send_request(int peer, logic [3:0] kind, logic [38:0] line, logic [3:0] mask);
    msg_t  m;
    read_t r;
    int    txn;
    txn       = new_txn(peer);
    m         = '0;
    m.opcode  = kind;
    m.src     = peer[2:0];
    m.txn     = txn[7:0];
    m.sectors = mask;
    m.attr    = {peer[3:0], 4'h0, txn[7:0]} ^ 16'h3C00;
    m.line    = line;
    r.kind    = kind;
    r.line    = line;
    r.mask    = mask;
    r.attr    = m.attr;
    r.sent    = cycle;
    reads[peer * 256 + txn] = r;
    read_of[pkey(peer, line)] = txn;
    if (line_busy.exists(line))
      line_busy[line]++;
    else
      line_busy[line] = 1;
    req_q.push_back(m);
  endfunction

  function automatic void end_read(int peer, int txn);
    read_t r;
    r = reads[peer * 256 + txn];
    reads.delete(peer * 256 + txn);
    read_of.delete(pkey(peer, r.line));
    if (line_busy.exists(r.line)) begin
      line_busy[r.line]--;
      if (line_busy[r.line] <= 0)
        line_busy.delete(r.line);
    end
  endfunction

  // data for a read, from a forward or from home
  function automatic void read_data(int peer, int txn, logic [3:0] sectors, logic [3:0] dirty,
                                    logic [3:0][31:0] ver, string source);
    read_t            r;
    logic [3:0][31:0] g;
    copy_t            c;
    if (!reads.exists(peer * 256 + txn)) begin
      fail($sformatf("%s data to peer %0d txn %0d, which has no read outstanding", source, peer, txn));
      return;
    end
    r = reads[peer * 256 + txn];
    g = gold_of(r.line);
    for (int k = 0; k < 4; k++)
      if (sectors[k] && ver[k] != g[k])
        fail($sformatf("%s data to peer %0d line %h sector %0d has version %0d, latest written is %0d",
                       source, peer, r.line, k, ver[k], g[k]));
    if ((r.mask & ~sectors) != 0)
      fail($sformatf("%s data to peer %0d line %h holds sectors %b, %b were asked", source, peer, r.line,
                     sectors, r.mask));
    if (r.kind == OP_RDUNIQUE) begin
      for (int q = 0; q < 8; q++)
        if (q != peer && copies.exists(pkey(q, r.line)))
          fail($sformatf("peer %0d takes line %h exclusive while peer %0d still holds it", peer, r.line, q));
      c.excl  = 1;
      c.held  = sectors;
      c.dirty = dirty;
    end
    else begin
      for (int q = 0; q < 8; q++)
        if (q != peer && holds_excl(q, r.line))
          fail($sformatf("peer %0d gets a shared copy of line %h that peer %0d holds exclusive", peer, r.line, q));
      if (sectors != r.mask)
        fail($sformatf("shared data to peer %0d line %h carries sectors %b for a request of %b", peer, r.line,
                       sectors, r.mask));
      c.excl  = 0;
      c.held  = sectors;
      c.dirty = 4'b0;
    end
    c.ver = ver;
    copies[pkey(peer, r.line)] = c;
    end_read(peer, txn);
    if (r.kind == OP_RDUNIQUE && r.line inside {hook_data_line}) begin
      peer_write(peer, r.line);
      peer_writeback(peer, r.line);
    end
  endfunction

  function automatic void read_retry(int peer, int txn);
    read_t   r;
    resend_t s;
    if (!reads.exists(peer * 256 + txn)) begin
      fail($sformatf("Retry to peer %0d txn %0d, which has no read outstanding", peer, txn));
      return;
    end
    r = reads[peer * 256 + txn];
    end_read(peer, txn);
    if (workload_mode)
      return;
    s.due  = cycle + urange(1, retry_max);
    s.peer = peer;
    s.kind = r.kind;
    s.line = r.line;
    s.mask = r.mask;
    resends.push_back(s);
    if (one_per_line)
      line_busy[r.line] = line_busy.exists(r.line) ? line_busy[r.line] + 1 : 1;
  endfunction

  function automatic void peer_write(int peer, logic [38:0] line);
    copy_t            c;
    int               k;
    logic [3:0][31:0] g;
    c = copies[pkey(peer, line)];
    if (!c.excl || c.held == 0)
      return;
    do
      k = urange(0, 3);
    while (!c.held[k]);
    version++;
    c.ver[k]   = version;
    c.dirty[k] = 1'b1;
    copies[pkey(peer, line)] = c;
    g    = gold_of(line);
    g[k] = version;
    gold[line] = g;
  endfunction

  function automatic bit snoop_pending(int peer, logic [38:0] line);
    foreach (snoops[i])
      if (snoops[i].peer == peer && snoops[i].line == line)
        return 1;
    return 0;
  endfunction

  function automatic void peer_writeback(int peer, logic [38:0] line);
    copy_t c;
    wbuf_t w;
    msg_t  m;
    c = copies[pkey(peer, line)];
    if (!c.excl || c.dirty == 0 || wbufs.exists(pkey(peer, line)))
      return;
    w.snooped = snoop_pending(peer, line);
    w.sectors = c.dirty;
    w.ver     = '0;
    for (int k = 0; k < 4; k++)
      if (c.dirty[k])
        w.ver[k] = c.ver[k];
    wbufs[pkey(peer, line)] = w;
    copies.delete(pkey(peer, line));
    m         = '0;
    m.opcode  = OP_WB;
    m.src     = peer[2:0];
    m.sectors = w.sectors;
    m.dirty   = w.sectors;
    m.line    = line;
    m.ver     = w.ver;
    rsp_q.push_back(m);
  endfunction

  // answer a snoop, unless the peer's own read of the line is outstanding
  function automatic bit answer_snoop(snoop_t s);
    msg_t  m;
    copy_t c;
    if (snoop_held.exists(s.line))
      return 0;
    if (read_of.exists(pkey(s.peer, s.line)))
      return 0;
    m        = '0;
    m.opcode = OP_SNPRSP;
    m.src    = s.peer[2:0];
    m.entry  = s.entry[5:0];
    m.line   = s.line;
    if (retried.exists(pkey(s.peer, s.line))) begin
      m.sectors = retried[pkey(s.peer, s.line)].sectors;
      m.dirty   = m.sectors;
      m.ver     = retried[pkey(s.peer, s.line)].ver;
      retried.delete(pkey(s.peer, s.line));
    end
    else if (wbufs.exists(pkey(s.peer, s.line))) begin
      m.sectors = wbufs[pkey(s.peer, s.line)].sectors;
      m.dirty   = m.sectors;
      m.ver     = wbufs[pkey(s.peer, s.line)].ver;
    end
    else if (copies.exists(pkey(s.peer, s.line))) begin
      c         = copies[pkey(s.peer, s.line)];
      m.sectors = c.held;
      m.dirty   = c.excl ? c.dirty : 4'b0;
      for (int k = 0; k < 4; k++)
        if (c.held[k])
          m.ver[k] = c.ver[k];
      copies.delete(pkey(s.peer, s.line));
    end
    rsp_q.push_back(m);
    return 1;
  endfunction

  function automatic void snoop_arrives(int peer, int entry, logic [38:0] line);
    snoop_t s;
    s.due   = cycle + peer_latency - 1;
    s.peer  = peer;
    s.entry = entry;
    s.line  = line;
    s.seen  = cycle;
    snoops.push_back(s);
    if (wbufs.exists(pkey(peer, line)))
      wbufs[pkey(peer, line)].snooped = 1;
    if (hook_wb_on && line == hook_wb_line)
      peer_writeback(peer, line);
  endfunction


  function automatic void writeback_answer(int peer, logic [38:0] line, bit retry);
    if (!wbufs.exists(pkey(peer, line))) begin
      fail($sformatf("%s to peer %0d line %h with no writeback outstanding", retry ? "WbRetry" : "WbAck",
                     peer, line));
      return;
    end
    // after WbRetry the data leaves with the snoop response, which the
    // snoop channel has already delivered
    if (retry) begin
      if (!wbufs[pkey(peer, line)].snooped)
        fail($sformatf("WbRetry to peer %0d line %h with no snoop of the line ahead of it", peer, line));
      else if (snoop_pending(peer, line))
        retried[pkey(peer, line)] = wbufs[pkey(peer, line)];
    end
    wbufs.delete(pkey(peer, line));
  endfunction

  // ==========================================================================
  // Home agent
  // ==========================================================================
  function automatic void home_message(msg_t m);
    delivery_t        d;
    cpl_event_t       c;
    logic [3:0][31:0] g;
    logic [3:0][31:0] v;
    case (m.opcode)
      OP_RDSHARED, OP_RDUNIQUE: begin
        if (m.opcode == OP_RDUNIQUE && sharers.exists(m.line)) begin
          for (int q = 0; q < 8; q++) begin
            if (sharers[m.line][q] && q != int'(m.src)) begin
              d            = '0;
              d.due        = cycle + home_latency;
              d.invalidate = 1;
              d.peer       = q;
              d.line       = m.line;
              deliveries.push_back(d);
            end
          end
          sharers.delete(m.line);
        end
        if (m.opcode == OP_RDSHARED)
          sharers[m.line] = (sharers.exists(m.line) ? sharers[m.line] : 8'h00) | (8'h01 << m.src);
        v = mem_of(m.line);
        d            = '0;
        d.due        = cycle + home_latency;
        d.peer       = m.src;
        d.kind       = m.opcode;
        d.txn        = m.txn;
        d.line       = m.line;
        d.mask       = m.sectors;
        for (int k = 0; k < 4; k++)
          if (m.sectors[k])
            d.ver[k] = v[k];
        deliveries.push_back(d);
        if (m.opcode == OP_RDUNIQUE) begin
          c.due   = cycle + urange(cpl_min, cpl_max);
          c.entry = m.entry;
          cpl_events.push_back(c);
        end
      end
      OP_WB, OP_FWDNOTICE: begin
        g = gold_of(m.line);
        v = mem_of(m.line);
        for (int k = 0; k < 4; k++) begin
          if (m.sectors[k]) begin
            if (m.ver[k] != g[k])
              fail($sformatf("%s to home line %h sector %0d carries version %0d, latest written is %0d",
                             op_name(m.opcode), m.line, k, m.ver[k], g[k]));
            v[k] = m.ver[k];
          end
        end
        mem[m.line] = v;
        if (m.opcode == OP_FWDNOTICE)
          sharers[m.line] = (sharers.exists(m.line) ? sharers[m.line] : 8'h00) | (8'h01 << m.dst);
      end
      default: ;
    endcase
  endfunction

  function automatic void home_deliver(delivery_t d);
    copy_t c;
    if (d.invalidate) begin
      if (copies.exists(pkey(d.peer, d.line))) begin
        c = copies[pkey(d.peer, d.line)];
        if (c.excl)
          fail($sformatf("home invalidates peer %0d line %h, which holds it exclusive", d.peer, d.line));
        copies.delete(pkey(d.peer, d.line));
      end
      return;
    end
    read_data(d.peer, d.txn, d.mask, 4'b0, d.ver, "home");
  endfunction

  // ==========================================================================
  // Egress checks and message assembly
  // ==========================================================================
  function automatic void take_credit(int rx, string what);
    if (granted[rx] <= 0)
      fail($sformatf("%s sent without a credit", what));
    else
      granted[rx]--;
  endfunction

  // a FwdData without sectors answers only a RdShared that asked for none
  function automatic bit asked_none(msg_t m);
    int key;
    key = int'(m.dst) * 256 + int'(m.txn);
    if (!reads.exists(key))
      return 0;
    return reads[key].kind == OP_RDSHARED && reads[key].mask == 0;
  endfunction

  function automatic void check_hdr_format(msg_t m, logic [127:0] raw, int channel);
    string what;
    what = channel == CH_FWD ? "forward" : "home";
    if (raw[127:87] != 0)
      fail($sformatf("%s header reserved bits set: %h", what, raw));
    if ((m.dirty & ~m.sectors) != 0)
      fail($sformatf("%s header dirty %b outside sectors %b", what, m.dirty, m.sectors));
    case (m.opcode)
      OP_FWDDATA: begin
        if (channel != CH_FWD || m.entry != 0 || (m.sectors == 0 && !asked_none(m)))
          fail($sformatf("bad FwdData header %s", msg_text(m)));
      end
      OP_RETRY: begin
        if (channel != CH_FWD || m.src != 0 || m.entry != 0 || m.dirty != 0)
          fail($sformatf("bad Retry header %s", msg_text(m)));
      end
      OP_RDSHARED, OP_RDUNIQUE: begin
        if (channel != CH_HOME || m.dst != 0 || m.dirty != 0 || (m.opcode == OP_RDSHARED && m.entry != 0))
          fail($sformatf("bad home read header %s", msg_text(m)));
      end
      OP_WB: begin
        if (channel != CH_HOME || m.dst != 0 || m.txn != 0 || m.entry != 0 || m.attr != 0 ||
            m.dirty != m.sectors || m.sectors == 0)
          fail($sformatf("bad Wb header %s", msg_text(m)));
      end
      OP_FWDNOTICE: begin
        if (channel != CH_HOME || m.entry != 0 || m.dirty != m.sectors)
          fail($sformatf("bad FwdNotice header %s", msg_text(m)));
      end
      default: fail($sformatf("%s header with opcode %0h", what, m.opcode));
    endcase
  endfunction

  function automatic bit carries_data(msg_t m);
    return (m.opcode == OP_FWDDATA || m.opcode == OP_WB || m.opcode == OP_FWDNOTICE) && m.sectors != 0;
  endfunction

  function automatic int nth_sector(logic [3:0] mask, int n);
    int seen;
    seen = 0;
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        if (seen == n)
          return k;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic void fwd_complete(msg_t m);
    model.observe(cycle, CH_FWD, m);
    if (m.opcode == OP_FWDDATA) begin
      read_data(m.dst, m.txn, m.sectors, m.dirty, m.ver, "forward");
      if (measure_on)
        measure_forwards++;
    end
    else
      read_retry(m.dst, m.txn);
  endfunction

  function automatic void home_complete(msg_t m);
    model.observe(cycle, CH_HOME, m);
    home_inbox.push_back(m);
  endfunction

  function automatic msg_t check_flit(msg_t m, int got, logic [255:0] flit, string what);
    int          k;
    logic [31:0] v;
    msg_t        x;
    x = m;
    k = nth_sector(m.sectors, got);
    if (!flit_check(flit, m.line, k, v))
      fail($sformatf("%s data flit for line %h sector %0d is corrupt: %h", what, m.line, k, flit));
    x.ver[k] = v;
    return x;
  endfunction

  function automatic void sample_egress();
    msg_t m;
    int   got;
    if (snp_valid) begin
      take_credit(RX_SNP, "snoop message");
      m = snp_unpack(snp_msg);
      if (snp_msg[95:52] != 0 || !(m.opcode inside {OP_SNPINV, OP_WBACK, OP_WBRETRY}) ||
          (m.opcode != OP_SNPINV && m.entry != 0))
        fail($sformatf("bad snoop message %h", snp_msg));
      model.observe(cycle, CH_SNP, m);
      if (m.opcode == OP_SNPINV) begin
        snoop_arrives(m.dst, m.entry, m.line);
        round_trip_pending[m.entry] = cycle;
      end
      else
        writeback_answer(m.dst, m.line, m.opcode == OP_WBRETRY);
      note_latency(m.line, m.dst, 1);
    end

    if (fwd_hdr_valid) begin
      take_credit(RX_FWDH, "forward header");
      m = hdr_unpack(fwd_hdr);
      check_hdr_format(m, fwd_hdr, CH_FWD);
      if (m.opcode == OP_RETRY)
        note_latency(m.line, m.dst, 0);
      // messages reach the peers in header order
      if (carries_data(m) || fwd_wait.size() > 0) begin
        fwd_wait.push_back(m);
        fwd_got.push_back(0);
      end
      else
        fwd_complete(m);
    end
    if (fwd_data_valid) begin
      take_credit(RX_FWDD, "forward data flit");
      got = -1;
      foreach (fwd_wait[i]) begin
        if (carries_data(fwd_wait[i]) && fwd_got[i] < popcount4(fwd_wait[i].sectors)) begin
          fwd_wait[i] = check_flit(fwd_wait[i], fwd_got[i], fwd_data, "forward");
          fwd_got[i]  = fwd_got[i] + 1;
          got         = fwd_got[i];
          break;
        end
      end
      if (got < 0)
        fail("forward data flit with no header waiting for data");
    end
    while (fwd_wait.size() > 0 &&
           (!carries_data(fwd_wait[0]) || fwd_got[0] == popcount4(fwd_wait[0].sectors))) begin
      m = fwd_wait.pop_front();
      void'(fwd_got.pop_front());
      fwd_complete(m);
    end

    if (home_hdr_valid) begin
      take_credit(RX_HOMEH, "home header");
      m = hdr_unpack(home_hdr);
      check_hdr_format(m, home_hdr, CH_HOME);
      if (m.opcode == OP_RDSHARED || m.opcode == OP_RDUNIQUE)
        note_latency(m.line, m.src, 0);
      if (carries_data(m)) begin
        home_wait.push_back(m);
        home_got.push_back(0);
      end
      else if (home_wait.size() > 0) begin
        // home takes messages in order, so a read waits for the data ahead of it
        home_wait.push_back(m);
        home_got.push_back(0);
      end
      else
        home_complete(m);
    end
    if (home_data_valid) begin
      take_credit(RX_HOMED, "home data flit");
      got = -1;
      foreach (home_wait[i]) begin
        if (carries_data(home_wait[i]) && home_got[i] < popcount4(home_wait[i].sectors)) begin
          home_wait[i] = check_flit(home_wait[i], home_got[i], home_data, "home");
          home_got[i]  = home_got[i] + 1;
          got          = home_got[i];
          break;
        end
      end
      if (got < 0)
        fail("home data flit with no header waiting for data");
    end
    while (home_wait.size() > 0 &&
           (!carries_data(home_wait[0]) || home_got[0] == popcount4(home_wait[0].sectors))) begin
      m = home_wait.pop_front();
      void'(home_got.pop_front());
      home_complete(m);
    end
  endfunction

  // ==========================================================================
  // Request latency (burst run)
  // ==========================================================================
  typedef struct packed {
    longint      arrive;
    logic [38:0] line;
    int          peer;
  } pending_latency_t;

  pending_latency_t latency_q[$];
  bit               latency_on;

  function automatic void note_latency(logic [38:0] line, int peer, bit by_line);
    longint lat;
    if (!latency_on)
      return;
    foreach (latency_q[i]) begin
      if (latency_q[i].line == line && (by_line || latency_q[i].peer == peer)) begin
        lat = cycle - latency_q[i].arrive;
        if (lat > latency_worst)
          latency_worst = lat;
        if (lat > 7)
          fail($sformatf("request for line %h answered on its channel %0d cycles after arrival", line, lat));
        latency_q.delete(i);
        return;
      end
    end
  endfunction

  // ==========================================================================
  // Per-cycle work
  // ==========================================================================
  function automatic void drive_idle();
    nx_req_valid         = 1'b0;
    nx_req_hdr           = '0;
    nx_rsp_hdr_valid     = 1'b0;
    nx_rsp_hdr           = '0;
    nx_rsp_data_valid    = 1'b0;
    nx_rsp_data          = '0;
    nx_snp_credit        = 1'b0;
    nx_fwd_credit_hdr    = 1'b0;
    nx_fwd_credit_data   = 1'b0;
    nx_home_credit_hdr   = 1'b0;
    nx_home_credit_data  = 1'b0;
    nx_home_cpl_valid    = 1'b0;
    nx_home_cpl          = '0;
  endfunction

  function automatic bit outputs_quiet();
    return !(req_credit || rsp_credit_snp || rsp_credit_wb || snp_valid || snp_msg != 0 ||
             fwd_hdr_valid || fwd_hdr != 0 || fwd_data_valid || fwd_data != 0 || home_hdr_valid ||
             home_hdr != 0 || home_data_valid || home_data != 0);
  endfunction

  function automatic void sample_credits();
    if (req_credit) begin
      if (initial_left[0] > 0)
        initial_left[0]--;
      else
        model.add_credit(cycle, LANE_P);
      req_credits++;
      if (req_credits > 8)
        fail("more than 8 request credits returned");
    end
    if (rsp_credit_snp) begin
      if (initial_left[1] > 0)
        initial_left[1]--;
      else
        model.add_credit(cycle, LANE_S);
      snp_credits++;
      if (snp_credits > 4)
        fail("more than 4 snoop-response credits returned");
    end
    if (rsp_credit_wb) begin
      if (initial_left[2] > 0)
        initial_left[2]--;
      else
        model.add_credit(cycle, LANE_W);
      wb_credits++;
      if (wb_credits > 4)
        fail("more than 4 writeback credits returned");
    end
  endfunction

  function automatic void drive_link();
    msg_t m;
    bit   sent;
    int   pick;
    // request channel
    nx_req_valid  = 1'b0;
    nx_req_hdr    = '0;
    if (!link_hold && req_q.size() > 0 && req_credits > 0) begin
      m = req_q.pop_front();
      nx_req_valid  = 1'b1;
      nx_req_hdr    = hdr_pack(m);
      req_credits--;
      model.add_request(cycle + 1, m);
      if (latency_on)
        burst_sends.push_back(cycle);
      if (latency_on) begin
        latency_q.push_back('{arrive: cycle + 1, line: m.line, peer: int'(m.src)});
      end
    end

    // response channel: data flits of one header run back to back
    nx_rsp_hdr_valid   = 1'b0;
    nx_rsp_hdr         = '0;
    nx_rsp_data_valid  = 1'b0;
    nx_rsp_data        = '0;
    sent = 0;
    pick = -1;
    if (!link_hold) begin
      foreach (rsp_q[i]) begin
        if (rsp_q[i].opcode == OP_SNPRSP ? snp_credits == 0 : wb_credits == 0)
          continue;
        if (rsp_flits.size() > 0 && rsp_q[i].sectors != 0)
          continue;
        pick = i;
        break;
      end
    end
    if (pick >= 0) begin
      m = rsp_q[pick];
      rsp_q.delete(pick);
      if (m.opcode == OP_SNPRSP)
        snp_credits--;
      else
        wb_credits--;
      nx_rsp_hdr_valid  = 1'b1;
      nx_rsp_hdr        = hdr_pack(m);
      model.add_response(cycle + 1, m);
      if (m.opcode == OP_SNPRSP)
        note_round_trip(m);
      for (int k = 0; k < 4; k++)
        if (m.sectors[k])
          rsp_flits.push_back(flit_make(m.line, k, m.ver[k]));
    end
    if (rsp_flits.size() > 0) begin
      nx_rsp_data_valid  = 1'b1;
      nx_rsp_data        = rsp_flits.pop_front();
    end
  endfunction

  function automatic void note_round_trip(msg_t m);
    if (measure_on && round_trip_pending.exists(m.entry))
      round_trips.push_back(cycle + 1 - round_trip_pending[m.entry]);
    round_trip_pending.delete(m.entry);
  endfunction

  function automatic void drive_egress_credits();
    logic [4:0] pulse;
    pulse = '0;
    for (int rx = 0; rx < 5; rx++) begin
      if (starve[rx] || granted[rx] >= places[rx])
        continue;
      if (gap_left[rx] > 0) begin
        gap_left[rx]--;
        continue;
      end
      pulse[rx]    = 1'b1;
      granted[rx]++;
      gap_left[rx] = credit_gap[rx];
    end
    nx_snp_credit        = pulse[RX_SNP];
    nx_fwd_credit_hdr    = pulse[RX_FWDH];
    nx_fwd_credit_data   = pulse[RX_FWDD];
    nx_home_credit_hdr   = pulse[RX_HOMEH];
    nx_home_credit_data  = pulse[RX_HOMED];
  endfunction

  function automatic void drive_home();
    nx_home_cpl_valid  = 1'b0;
    nx_home_cpl        = '0;
    for (int i = 0; i < cpl_events.size(); i++) begin
      if (cpl_events[i].due <= cycle) begin
        nx_home_cpl_valid  = 1'b1;
        nx_home_cpl        = 16'(cpl_events[i].entry);
        model.add_completion(cycle + 1, cpl_events[i].entry);
        cpl_events.delete(i);
        break;
      end
    end
  endfunction

  function automatic void home_work();
    while (home_inbox.size() > 0)
      home_message(home_inbox.pop_front());
    while (deliveries.size() > 0 && deliveries[0].due <= cycle)
      home_deliver(deliveries.pop_front());
  endfunction

  function automatic void peer_work();
    int          i;
    int          peer;
    longint      line;
    copy_t       c;
    // snoop answers
    i = 0;
    while (i < snoops.size()) begin
      if (snoops[i].due <= cycle) begin
        if (answer_snoop(snoops[i])) begin
          if (snoops[i].due < cycle)
            deferred_snoops++;
          snoops.delete(i);
          continue;
        end
      end
      i++;
    end

    // re-sent requests; one whose line the peer got meanwhile is dropped
    i = 0;
    while (i < resends.size()) begin
      if (copies.exists(pkey(resends[i].peer, resends[i].line))) begin
        if (one_per_line && line_busy.exists(resends[i].line)) begin
          line_busy[resends[i].line]--;
          if (line_busy[resends[i].line] <= 0)
            line_busy.delete(resends[i].line);
        end
        resends.delete(i);
        continue;
      end
      if (resends[i].due <= cycle && !read_of.exists(pkey(resends[i].peer, resends[i].line)) &&
          !wbufs.exists(pkey(resends[i].peer, resends[i].line)) &&
          !copies.exists(pkey(resends[i].peer, resends[i].line))) begin
        if (one_per_line && line_busy.exists(resends[i].line)) begin
          line_busy[resends[i].line]--;
          if (line_busy[resends[i].line] <= 0)
            line_busy.delete(resends[i].line);
        end
        send_request(resends[i].peer, resends[i].kind, resends[i].line, resends[i].mask);
        resends.delete(i);
        continue;
      end
      i++;
    end

    if (!generate_on || pool.size() == 0)
      return;
    if (workload_mode) begin
      workload_generate();
      return;
    end

    // owner writes, writebacks and clean drops
    if (chance(write_permille) || chance(wb_permille) || chance(drop_permille)) begin
      peer = urange(0, 7);
      line = pool[urange(0, pool.size() - 1)];
      if (copies.exists(pkey(peer, line))) begin
        c = copies[pkey(peer, line)];
        if (c.excl && chance(500))
          peer_write(peer, line);
        else if (c.excl && c.dirty != 0 && chance(wb_permille * 3))
          peer_writeback(peer, line);
        else if (c.dirty == 0 && chance(drop_permille * 3))
          copies.delete(pkey(peer, line));
      end
    end

    // new requests
    if (chance(gen_permille))
      random_request();
  endfunction

  function automatic logic [3:0] pick_mask();
    logic [3:0] m;
    int         first;
    if (urange(0, 99) < wide_pct) begin
      m = 4'(urange(1, 15));
      return m;
    end
    first = urange(0, 3);
    m     = 4'b0001 << first;
    if (chance(400) && first < 3)
      m[first + 1] = 1'b1;
    return m;
  endfunction

  function automatic void random_request();
    int          peer;
    logic [38:0] line;
    copy_t       c;
    logic [3:0]  kind;
    peer = urange(0, 7);
    line = pool[urange(0, pool.size() - 1)];
    if (read_of.exists(pkey(peer, line)) || wbufs.exists(pkey(peer, line)))
      return;
    if (one_per_line && line_busy.exists(line))
      return;
    if (copies.exists(pkey(peer, line))) begin
      c = copies[pkey(peer, line)];
      if (c.excl && c.dirty != 0) begin
        peer_writeback(peer, line);
        return;
      end
      copies.delete(pkey(peer, line));
    end
    kind = urange(0, 99) < unique_pct ? OP_RDUNIQUE : OP_RDSHARED;
    send_request(peer, kind, line, pick_mask());
  endfunction

  // ==========================================================================
  // Workload: RdUnique forwards between peers on tracked lines
  // ==========================================================================
  int workload_next;

  function automatic void workload_generate();
    logic [38:0] line;
    int          owner;
    int          peer;
    copy_t       c;
    logic [3:0]  mask;
    int          first;
    if (req_q.size() >= 2 || reads.size() >= workload_cap)
      return;
    for (int tries = 0; tries < pool.size(); tries++) begin
      line          = pool[workload_next];
      workload_next = (workload_next + 1) % pool.size();
      if (line_busy.exists(line))
        continue;
      owner = owner_in_bench(line);
      if (owner < 0)
        continue;
      c = copies[pkey(owner, line)];
      if (chance(150))
        peer_write(owner, line);
      peer = (owner + urange(1, 7)) % 8;
      if (wbufs.exists(pkey(peer, line)) || copies.exists(pkey(peer, line)))
        continue;
      first = nth_sector(c.held, urange(0, popcount4(c.held) - 1));
      mask  = 4'b0001 << first;
      if (chance(500))
        mask = c.held;
      send_request(peer, OP_RDUNIQUE, line, mask);
      return;
    end
  endfunction

  // ==========================================================================
  // Clock edge
  // ==========================================================================
  int read_age_limit;
  bit age_reported;

  // a read or writeback outstanding this long has been starved
  function automatic void check_ages();
    if (age_reported)
      return;
    foreach (reads[k]) begin
      if (cycle - reads[k].sent > read_age_limit) begin
        fail($sformatf("read of line %h by peer %0d outstanding for %0d cycles", reads[k].line, k / 256,
                       cycle - reads[k].sent));
        age_reported = 1;
        return;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!finished)
      core_edge();
    req_valid        <= nx_req_valid;
    req_hdr          <= nx_req_hdr;
    rsp_hdr_valid    <= nx_rsp_hdr_valid;
    rsp_hdr          <= nx_rsp_hdr;
    rsp_data_valid   <= nx_rsp_data_valid;
    rsp_data         <= nx_rsp_data;
    snp_credit       <= nx_snp_credit;
    fwd_credit_hdr   <= nx_fwd_credit_hdr;
    fwd_credit_data  <= nx_fwd_credit_data;
    home_credit_hdr  <= nx_home_credit_hdr;
    home_credit_data <= nx_home_credit_data;
    home_cpl_valid   <= nx_home_cpl_valid;
    home_cpl         <= nx_home_cpl;
  end

  function automatic void core_edge();
    // reset and sweep: nothing in, nothing out
    if (!rst_core_n) begin
      if (!in_reset) begin
        in_reset   = 1;
        reset_fall = cycle;
        bench_reset();
      end
      drive_idle();
      if (cycle >= reset_fall + 4 && !outputs_quiet())
        fail("output active while the core is in reset");
      return;
    end
    if (in_reset) begin
      in_reset   = 0;
      reset_rise = cycle;
    end
    if (cycle < reset_rise + sweep_cycles) begin
      if (!outputs_quiet())
        fail($sformatf("output active %0d cycles after the core reset, during the sweep", cycle - reset_rise));
      drive_idle();
      if (cycle >= reset_rise + 8)
        drive_egress_credits();
      return;
    end
    // scan_out is not judged: the RTL drives it low, but in the final
    // netlist it carries the scan chains, which the scan flush bench checks.

    sample_credits();
    sample_egress();
    home_work();
    peer_work();
    drive_link();
    drive_egress_credits();
    drive_home();
    model.step(cycle, 0);
    if (model.stuck)
      finish_run();
    if (cycle % 512 == 0)
      check_ages();
  endfunction

  // ==========================================================================
  // Register ring
  // ==========================================================================
  typedef struct packed {
    logic        valid;
    logic [47:0] flit;
  } ring_slot_t;

  ring_slot_t  ring_tx_q[$];
  ring_slot_t  ring_drv1;
  ring_slot_t  ring_drv2;
  logic [47:0] ring_rsp_q[$];
  longint      ring_cycle;
  longint      ring_live_from;
  longint      ring_take_edge;
  bit          ring_check_on;
  int          ring_passed;

  function automatic logic [47:0] ring_flit(bit write, logic [7:0] address, logic [31:0] data, logic [2:0] node);
    logic [47:0] f;
    f        = '0;
    f[31:0]  = data;
    f[39:32] = address;
    f[42:40] = node;
    f[43]    = write;
    return f;
  endfunction

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (!finished)
      ring_edge();
    ring_in_valid <= nx_ring_in_valid;
    ring_in_flit  <= nx_ring_in_flit;
  end

  function automatic void ring_edge();
    ring_slot_t next;
    bit         expect_pass;
    expect_pass = ring_drv2.valid && !(ring_drv2.flit[44] == 1'b0 && ring_drv2.flit[42:40] == NODE_ID);

    // The reset synchronizer holds the node up to the second edge after
    // rst_ring_n rises. A flit that entered the node before the third edge
    // is not passed on, and every later one is judged.
    if (!rst_ring_n)
      ring_live_from = ring_cycle + 3;
    if (ring_cycle <= ring_live_from)
      expect_pass = 0;
    if (ring_check_on && ring_cycle >= ring_live_from) begin
      if (expect_pass) begin
        if (!ring_out_valid || ring_out_flit !== ring_drv2.flit)
          fail($sformatf("ring flit %h not passed on one cycle later (seen %0b %h)", ring_drv2.flit,
                         ring_out_valid, ring_out_flit));
        else
          ring_passed++;
      end
      else if (ring_out_valid) begin
        if (ring_out_flit[44] != 1'b1 || ring_out_flit[42:40] != NODE_ID || ring_out_flit[47])
          fail($sformatf("ring flit %h leaves the node with no cause", ring_out_flit));
        else
          ring_rsp_q.push_back(ring_out_flit);
      end
    end
    else if (ring_out_valid && ring_out_flit[44] && ring_out_flit[42:40] == NODE_ID && !expect_pass)
      ring_rsp_q.push_back(ring_out_flit);

    next = '0;
    if (ring_tx_q.size() > 0)
      next = ring_tx_q.pop_front();
    if (next.valid && !next.flit[44] && next.flit[42:40] == NODE_ID)
      ring_take_edge = ring_cycle + 1;
    nx_ring_in_valid = next.valid;
    nx_ring_in_flit  = next.valid ? next.flit : 48'd0;
    ring_drv2 = ring_drv1;
    ring_drv1 = next;
  endfunction

  // one register access; status is -1 when no response came
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] rdata, input int timeout = 200);
    logic [47:0] f;
    logic [47:0] r;
    status = -1;
    rdata  = '0;
    @(negedge clk_ring);
    ring_rsp_q.delete();
    ring_tx_q.push_back('{valid: 1'b1, flit: ring_flit(write, address, data, NODE_ID)});
    f = ring_flit(write, address, data, NODE_ID);
    for (int i = 0; i < timeout; i++) begin
      @(negedge clk_ring);
      if (ring_rsp_q.size() > 0) begin
        r = ring_rsp_q.pop_front();
        if (r[39:32] != address)
          fail($sformatf("ring response for address %h to a request for %h", r[39:32], address));
        if (r[43] != f[43])
          fail($sformatf("ring response write bit %0b for a request with %0b", r[43], f[43]));
        status = int'(r[46:45]);
        rdata  = r[31:0];
        if (write && rdata != 0)
          fail($sformatf("ring write response carries data %h", rdata));
        return;
      end
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int status;
    ring_access(1'b0, address, 32'd0, status, value);
    if (status != 0)
      fail($sformatf("register %h read answered with status %0d", address, status));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    int          status;
    logic [31:0] rdata;
    ring_access(1'b1, address, value, status, rdata);
    if (status != 0)
      fail($sformatf("register %h write answered with status %0d", address, status));
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic core_reset(int low_cycles);
    @(negedge clk_core);
    #(period_ns * 0.13);
    rst_core_n = 1'b0;
    repeat (low_cycles) @(posedge clk_core);
    #(period_ns * 0.37);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset(int low_cycles);
    @(negedge clk_ring);
    #(1.7);
    rst_ring_n = 1'b0;
    repeat (low_cycles) @(posedge clk_ring);
    #(2.9);
    rst_ring_n = 1'b1;
  endtask

  // waits for the sweep and the fresh ingress credits
  task automatic wait_ready();
    longint start;
    start = cycle;
    while (!(initial_left[0] == 0 && initial_left[1] == 0 && initial_left[2] == 0 && !in_reset)) begin
      @(negedge clk_core);
      if (cycle - start > 2000) begin
        fail("ingress credits did not return after the core reset");
        return;
      end
    end
    if (cycle - reset_rise < sweep_cycles)
      fail("ingress credits returned before the sweep could end");
  endtask

  function automatic bit bench_idle();
    return req_q.size() == 0 && retried.size() == 0 && rsp_q.size() == 0 && rsp_flits.size() == 0 && reads.size() == 0 &&
           wbufs.size() == 0 && snoops.size() == 0 && deliveries.size() == 0 && cpl_events.size() == 0 &&
           resends.size() == 0 && fwd_wait.size() == 0 && home_wait.size() == 0 && model.quiet();
  endfunction

  task automatic drain(int limit = 20000);
    longint start;
    bit     saved;
    saved       = generate_on;
    generate_on = 0;
    start       = cycle;
    while (!bench_idle()) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain: %0d reads, %0d writebacks, %0d snoops, %0d requests queued",
                       reads.size(), wbufs.size(), snoops.size(), req_q.size()));
        $display("[%0d] bench holds %0d responses, %0d flits, %0d deliveries, %0d completions, %0d resends, %0d forward and %0d home messages, %0d retried writebacks",
                 cycle, rsp_q.size(), rsp_flits.size(), deliveries.size(), cpl_events.size(), resends.size(),
                 fwd_wait.size(), home_wait.size(), retried.size());
        model.report_waiting();
        model.final_check();
        break;
      end
    end
    wait_cycles(8);
    generate_on = saved;
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    string       names[10];
    names = '{"REQUESTS", "FORWARDS", "HOMEREADS", "RETRIES", "WBHOME", "WBSTALE", "WBRETRIES",
              "BACKINVS", "COMPLETES", "ERRORS"};
    for (int i = 0; i < 10; i++) begin
      reg_read(8'h10 + 8'(i), value);
      if (longint'(value) != model.count[i])
        fail($sformatf("%s: counter %s reads %0d, the model counts %0d", where, names[i], value, model.count[i]));
    end
    reg_read(8'h03, value);
    if (value[5:0] != 0 || value[8] != 1'b1)
      fail($sformatf("%s: STATUS reads %h with the table empty and the sweep done", where, value));
  endtask

  task automatic read_id();
    logic [31:0] value;
    reg_read(8'h00, value);
    if (value[31:16] != 16'hA7F0 || value[15:8] != 8'd1 || value[7:0] == 0 || value[7:0] > 64)
      fail($sformatf("ID reads %h", value));
    table_entries = int'(value[7:0]);
    model.entries = table_entries;
  endtask

  // preload: each pool line is taken by RdUnique from home
  task automatic preload(logic [3:0] mask_mode);
    int peer;
    foreach (pool[i]) begin
      peer = urange(0, 7);
      send_request(peer, OP_RDUNIQUE, pool[i], mask_mode == 0 ? pick_mask() : mask_mode);
      if (i % 8 == 7)
        wait_cycles(4);
    end
    drain();
  endtask

  function automatic logic [38:0] make_line(int bank, int set, int tag);
    logic [38:0] l;
    l        = '0;
    l[2:0]   = bank[2:0];
    l[10:3]  = set[7:0];
    l[38:11] = 28'(tag) ^ 28'h0A5_0000;
    return l;
  endfunction

  function automatic void default_knobs();
    gen_permille   = 300;
    unique_pct     = 50;
    write_permille = 200;
    wb_permille    = 60;
    drop_permille  = 20;
    peer_latency   = 12;
    home_latency   = 10;
    cpl_min        = 4;
    cpl_max        = 30;
    retry_max      = 16;
    wide_pct       = 20;
    one_per_line   = 1;
    workload_mode  = 0;
    workload_cap   = 1000;
    generate_on    = 0;
    foreach (places[i]) begin
      places[i]     = 15;
      starve[i]     = 0;
      credit_gap[i] = 0;
    end
  endfunction

  function automatic void make_pool(int count, int banks, int sets_per_bank, int first_set);
    pool.delete();
    for (int i = 0; i < count; i++)
      pool.push_back(make_line(i % banks, first_set + (i / banks) % sets_per_bank, i / (banks * sets_per_bank)));
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  longint watchdog_cycles;

  always @(negedge clk_core) begin
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    errors += model.errors;
    $display("RESULT test %s cycles %0d bench errors %0d model errors %0d", test, cycle, errors - model.errors,
             model.errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  // ==========================================================================
  // Directed helpers
  // ==========================================================================

  task automatic acquire(int peer, logic [38:0] line, logic [3:0] mask, bit dirty);
    send_request(peer, OP_RDUNIQUE, line, mask);
    drain();
    if (owner_in_bench(line) != peer)
      fail($sformatf("peer %0d did not get line %h exclusive", peer, line));
    else if (dirty)
      peer_write(peer, line);
  endtask

  task automatic wait_snoop_at(int peer, logic [38:0] line, int limit = 400);
    for (int i = 0; i < limit; i++) begin
      foreach (snoops[j])
        if (snoops[j].peer == peer && snoops[j].line == line)
          return;
      @(negedge clk_core);
    end
    fail($sformatf("no snoop for line %h reached peer %0d", line, peer));
  endtask

  task automatic wait_copy(int peer, logic [38:0] line, int limit = 400);
    for (int i = 0; i < limit; i++) begin
      if (copies.exists(pkey(peer, line)))
        return;
      @(negedge clk_core);
    end
    fail($sformatf("peer %0d never got line %h", peer, line));
  endtask

  function automatic longint median(longint values[$]);
    longint sorted[$];
    sorted = values;
    sorted.sort();
    if (sorted.size() == 0)
      return 0;
    return sorted[sorted.size() / 2];
  endfunction

  task automatic random_phase(int cycles);
    generate_on = 1;
    wait_cycles(cycles);
    generate_on = 0;
    drain();
  endtask

  // ==========================================================================
  // Sustained forwards and their figures
  // ==========================================================================
  task automatic run_workload();
    longint start;
    longint span;
    real    per_kcycle;
    longint trip;
    make_pool(2 * table_entries + 16, 8, 64, 0);
    wide_pct     = 0;
    peer_latency = 120;
    home_latency = 20;
    cpl_min      = 8;
    cpl_max      = 24;
    preload(4'b0000);

    workload_mode = 1;
    workload_cap  = table_entries + 12;
    generate_on   = 1;
    wait_cycles(1500);
    round_trips.delete();
    measure_forwards = 0;
    measure_on       = 1;
    start            = cycle;
    wait_cycles(10000);
    measure_on  = 0;
    span        = cycle - start;
    generate_on = 0;
    per_kcycle  = real'(measure_forwards) * 1000.0 / real'(span);
    trip        = median(round_trips);
    $display("workload: %0d forwards in %0d cycles, %0d round trips measured, %0d entries",
             measure_forwards, span, round_trips.size(), table_entries);
    $display("FIGURE forwards_per_kcycle %0.1f", per_kcycle);
    $display("FIGURE table_entries %0d", table_entries);
    $display("FIGURE peer_round_trip %0d", trip);
    drain();
    workload_mode = 0;
  endtask

  // ==========================================================================
  // Lookup acceptance and request latency
  // ==========================================================================
  task automatic run_burst();
    logic [38:0] owned[$];
    logic [38:0] line;
    int          j;
    int          peer;
    int          count;
    peer_latency = 400;
    home_latency = 10;
    cpl_min      = 500;
    cpl_max      = 500;
    pool.delete();
    for (int i = 0; i < 16; i++)
      pool.push_back(make_line(i % 8, 10 + i, 1));
    owned = pool;
    preload(4'b0011);

    // SnpInv, home RdShared and home RdUnique in turn, banks rotating
    latency_on    = 1;
    workload_mode = 1;
    latency_q.delete();
    burst_sends.delete();
    @(negedge clk_core);
    j     = 0;
    count = 0;
    for (int i = 0; i < 48; i++) begin
      case (i % 3)
        0: send_request(i % 8, OP_RDSHARED, make_line(i % 8, 100 + i, 2), 4'b0001);
        1: begin
          line = owned[j];
          j++;
          peer = (owner_in_bench(line) + 1) % 8;
          send_request(peer, OP_RDUNIQUE, line, 4'b0001);
        end
        default: send_request((i + 3) % 8, OP_RDUNIQUE, make_line((i + 4) % 8, 150 + i, 3), 4'b0010);
      endcase
      count++;
    end
    // requests to lines with open forwards are retried
    for (int i = 0; i < 4; i++) begin
      line = owned[i];
      peer = (owner_in_bench(line) + 2) % 8;
      send_request(peer, OP_RDSHARED, line, 4'b0001);
      count++;
    end
    wait_cycles(count + 40);
    latency_on    = 0;
    workload_mode = 0;
    if (burst_sends.size() != count)
      fail($sformatf("burst: %0d of %0d requests sent", burst_sends.size(), count));
    for (int i = 1; i < burst_sends.size(); i++)
      if (burst_sends[i] != burst_sends[i - 1] + 1)
        fail($sformatf("burst: request %0d waited %0d cycles for a request credit", i,
                       burst_sends[i] - burst_sends[i - 1] - 1));
    if (latency_q.size() != 0)
      fail($sformatf("burst: %0d requests had no message within the window", latency_q.size()));
    $display("burst: %0d requests on consecutive cycles, worst latency %0d cycles", burst_sends.size(),
             latency_worst);
    drain();
  endtask

  // ==========================================================================
  // Races on one line
  // ==========================================================================
  // The owner's snoop response and its writeback of the line resolve in one
  // cycle (race 3 in the Alcovet-PFA specification, section 3.2). A writeback
  // of another line of the bank resolves as the snoop response reaches stage
  // I, so its bank write holds the snoop response there for one cycle and
  // the writeback, one header behind, joins it.
  task automatic snoop_meets_writeback(logic [3:0] kind, int set);
    logic [38:0] line;
    logic [38:0] other;
    snoop_t      s;
    msg_t        m;
    longint      same_before;
    longint      stale_before;
    longint      retries_before;
    line  = make_line(5, set, 9);
    other = make_line(5, set + 1, 9);
    acquire(2, line, 4'b0001, 1);
    acquire(6, other, 4'b0001, 1);
    snoop_held[line] = 1;
    send_request(3, kind, line, 4'b0001);
    wait_snoop_at(2, line);
    wait_cycles(8);
    same_before    = model.order_same;
    stale_before   = model.count[EV_WBSTALE];
    retries_before = model.count[EV_WBRETRIES];

    // other line's writeback, then three cycles later the snoop response
    // with the writeback right behind it
    peer_writeback(6, other);
    wait_cycles(3);
    peer_writeback(2, line);
    snoop_held.delete(line);
    s = '0;
    foreach (snoops[i]) begin
      if (snoops[i].peer == 2 && snoops[i].line == line) begin
        s = snoops[i];
        snoops.delete(i);
        break;
      end
    end
    if (s.line != line || !answer_snoop(s) || rsp_q.size() < 2 || rsp_q[rsp_q.size() - 1].opcode != OP_SNPRSP)
      fail($sformatf("same-cycle race on line %h could not be set up", line));
    else begin
      m = rsp_q.pop_back();
      rsp_q.insert(rsp_q.size() - 1, m);
    end
    drain();

    // snoop response first, so the writeback is stale
    if (model.order_same == same_before)
      fail($sformatf("%s forward: snoop response and writeback of line %h did not resolve in one cycle",
                     op_name(kind), line));
    if (model.count[EV_WBSTALE] != stale_before + 1 || model.count[EV_WBRETRIES] != retries_before)
      fail($sformatf("%s forward: writeback meeting its snoop response in one cycle was not stale",
                     op_name(kind)));
    if (kind == OP_RDUNIQUE && owner_in_bench(line) != 3)
      fail($sformatf("RdUnique forward of line %h did not move it to peer 3 in the same-cycle race", line));
  endtask

  task automatic run_races();
    logic [38:0] line;
    logic [38:0] filler[$];
    longint      deferred;
    longint      stale_before;
    // small egress windows so that starving a channel takes effect at once
    places[RX_SNP]  = 2;
    places[RX_FWDD] = 2;
    core_reset(6);
    wait_ready();
    peer_latency = 12;
    home_latency = 8;
    cpl_min      = 6;
    cpl_max      = 12;

    // shared copy from a forward is invalidated by a later RdUnique
    line = make_line(1, 20, 7);
    acquire(0, line, 4'b1111, 1);
    send_request(1, OP_RDSHARED, line, 4'b0011);
    drain();
    if (!copies.exists(pkey(1, line)) || copies[pkey(1, line)].excl)
      fail("forwarded RdShared left no shared copy");
    send_request(2, OP_RDUNIQUE, line, 4'b1111);
    drain();
    if (copies.exists(pkey(1, line)))
      fail("shared copy outlives a RdUnique from a third peer");
    peer_write(2, line);
    send_request(1, OP_RDSHARED, line, 4'b0001);
    drain();

    // partial writeback crosses a four-sector RdUnique, then a RdShared
    line = make_line(1, 21, 7);
    acquire(0, line, 4'b1111, 1);
    send_request(3, OP_RDUNIQUE, line, 4'b1111);
    wait_cycles(1);
    peer_writeback(0, line);
    drain();
    line = make_line(1, 22, 7);
    acquire(4, line, 4'b1111, 1);
    send_request(5, OP_RDSHARED, line, 4'b1111);
    wait_cycles(1);
    peer_writeback(4, line);
    drain();

    // owner holds one dirty sector, requester wants the line
    line = make_line(1, 23, 7);
    acquire(6, line, 4'b0001, 1);
    send_request(7, OP_RDUNIQUE, line, 4'b1111);
    drain();
    line = make_line(1, 24, 7);
    acquire(6, line, 4'b0100, 0);
    send_request(7, OP_RDSHARED, line, 4'b1100);
    drain();

    // owner writes back as its snoop arrives, answering one to four cycles later
    for (int gap = 1; gap <= 4; gap++) begin
      line = make_line(1, 30 + gap, 7);
      acquire(2, line, 4'b0001, 1);
      hook_wb_line = line;
      hook_wb_on   = 1;
      peer_latency = gap;
      send_request(3, gap % 2 == 0 ? OP_RDUNIQUE : OP_RDSHARED, line, 4'b0001);
      drain();
      hook_wb_on   = 0;
      peer_latency = 12;
    end

    // owner's writeback waits behind a full snoop queue while its snoop
    // response resolves, so the writeback is stale
    line = make_line(1, 40, 7);
    acquire(2, line, 4'b0001, 1);
    for (int i = 0; i < 14; i++) begin
      filler.push_back(make_line(2, 50 + i, 7));
      acquire(i % 8 == 3 ? 4 : i % 8, filler[i], 4'b0001, 0);
    end
    peer_latency = 80;
    stale_before = model.count[EV_WBSTALE];
    send_request(3, OP_RDUNIQUE, line, 4'b0001);
    wait_snoop_at(2, line);
    starve[RX_SNP] = 1;
    foreach (filler[i])
      send_request(owner_in_bench(filler[i]) == 3 ? 5 : 3, OP_RDSHARED, filler[i], 4'b0001);
    wait_cycles(40);
    peer_writeback(2, line);
    wait_cycles(70);
    starve[RX_SNP] = 0;
    drain();
    if (model.count[EV_WBSTALE] == stale_before)
      fail("writeback behind a full snoop queue was not resolved after its snoop response");
    peer_latency = 12;

    // requester writes back before its completion
    line         = make_line(1, 60, 7);
    home_latency = 5;
    cpl_min      = 150;
    cpl_max      = 150;
    send_request(4, OP_RDUNIQUE, line, 4'b0011);
    wait_copy(4, line);
    peer_write(4, line);
    peer_writeback(4, line);
    drain();
    send_request(5, OP_RDSHARED, line, 4'b0011);
    drain();

    // snoop reaches the requester before its data from home
    line         = make_line(1, 61, 7);
    home_latency = 120;
    cpl_min      = 5;
    cpl_max      = 5;
    deferred     = deferred_snoops;
    send_request(4, OP_RDUNIQUE, line, 4'b0001);
    wait_cycles(30);
    send_request(5, OP_RDUNIQUE, line, 4'b0001);
    drain();
    if (deferred_snoops == deferred)
      fail("snoop ahead of home data was not held by the peer");
    home_latency = 8;
    cpl_min      = 6;
    cpl_max      = 12;

    // snoop reaches the requester before the data flits of its forward
    line     = make_line(1, 62, 7);
    acquire(0, line, 4'b1111, 1);
    deferred = deferred_snoops;
    starve[RX_FWDD] = 1;
    wait_cycles(4);
    send_request(1, OP_RDUNIQUE, line, 4'b1111);
    wait_cycles(20);
    send_request(2, OP_RDUNIQUE, line, 4'b0001);
    wait_cycles(60);
    starve[RX_FWDD] = 0;
    drain();
    if (deferred_snoops == deferred)
      fail("snoop ahead of forward data was not held by the peer");

    // two requests to one line in consecutive cycles
    line = make_line(1, 63, 7);
    acquire(0, line, 4'b0011, 1);
    send_request(1, OP_RDSHARED, line, 4'b0001);
    send_request(2, OP_RDUNIQUE, line, 4'b0011);
    send_request(3, OP_RDSHARED, line, 4'b0010);
    drain();

    // snoop response and writeback of one line resolve in one cycle
    snoop_meets_writeback(OP_RDSHARED, 70);
    snoop_meets_writeback(OP_RDUNIQUE, 72);

    $display("races: %0d stale writebacks, %0d writeback retries, %0d deferred snoops, order S=W %0d, S<W %0d",
             model.count[EV_WBSTALE], model.count[EV_WBRETRIES], deferred_snoops, model.order_same,
             model.order_s_first);
    places[RX_SNP]  = 15;
    places[RX_FWDD] = 15;
  endtask

  // ==========================================================================
  // Full sets: install-pending, back-invalidates, one-bank strides
  // ==========================================================================
  // An install resolves in the cycle after a RdUnique to an untracked line of
  // its set took an entry. Three ways of the set have open forwards and the
  // fourth has none, so the fourth is the victim at once and the install
  // must not wait (Alcovet-PFA interface specification, section 5.3). Parked
  // RdUnique forwards in other sets hold the lower entries, so that over the
  // rounds the new entry takes every index from 4 up.
  logic [38:0] alloc_park[$];

  task automatic install_after_allocation(int parked);
    logic [38:0] a[4];
    logic [38:0] y;
    logic [38:0] x;
    int          bank;
    int          set;
    int          owner;
    int          y_entry;
    bank = parked % 8;
    set  = 120 + parked / 8;
    for (int i = 0; i < 4; i++) begin
      a[i] = make_line(bank, set, 40 + i);
      acquire(i, a[i], 4'b0001, 0);
    end
    y = make_line(bank, set, 50);
    x = make_line(bank, set, 51);

    // lower entries, then forwards on three ways of the set
    for (int k = 0; k < parked; k++) begin
      owner = owner_in_bench(alloc_park[k]);
      if (owner < 0) begin
        fail($sformatf("parking line %h has no owner", alloc_park[k]));
        continue;
      end
      snoop_held[alloc_park[k]] = 1;
      send_request((owner + 1) % 8, OP_RDUNIQUE, alloc_park[k], 4'b0001);
    end
    for (int i = 1; i < 4; i++) begin
      snoop_held[a[i]] = 1;
      send_request(4, OP_RDSHARED, a[i], 4'b0001);
    end
    wait_cycles(parked + 30);

    // y's completion goes on the port a cycle ahead of x's request, and x's
    // own completion comes well after y's install
    cpl_min = 50000;
    cpl_max = 50000;
    send_request(5, OP_RDUNIQUE, y, 4'b0001);
    wait_cycles(30);
    cpl_min = 90;
    cpl_max = 90;
    if (cpl_events.size() != 1) begin
      fail($sformatf("install round %0d: %0d completions pending, one expected", parked, cpl_events.size()));
      return;
    end
    y_entry = cpl_events[0].entry;
    cpl_events[0].due = cycle;
    wait_cycles(1);
    send_request(6, OP_RDUNIQUE, x, 4'b0001);

    // back-invalidate of a[0] by y's entry
    wait_snoop_at(0, a[0], 60);
    foreach (snoops[i])
      if (snoops[i].peer == 0 && snoops[i].line == a[0] && snoops[i].entry != y_entry)
        fail($sformatf("install round %0d: line %h back-invalidated by entry %0d, not by the install's entry %0d",
                       parked, a[0], snoops[i].entry, y_entry));
    cpl_min = 6;
    cpl_max = 10;
    foreach (a[i])
      snoop_held.delete(a[i]);
    for (int k = 0; k < parked; k++)
      snoop_held.delete(alloc_park[k]);
    drain();
  endtask

  // An install needs a victim in a set whose four lines are resident, and
  // three of them have open forwards. The fourth had a RdUnique forward that
  // has closed, so its entry is free but still holds the line and its way.
  // The fourth line is the victim at once (Alcovet-PFA interface
  // specification, section 5.3). Over the rounds the closed entry takes every
  // index and the fourth line is each of the set's lines in turn.
  logic [38:0] stale_set[4];

  task automatic install_past_closed_forward(int target, int fourth, int round);
    logic [38:0] y;
    logic [38:0] order[$];
    logic [38:0] line;
    int          parked;
    int          owner;
    int          requester;
    int          y_entry;
    parked = target < table_entries - 5 ? target : table_entries - 5;
    y      = make_line(6, 140, 300 + round);

    // y goes home and the four forwards open, the fourth line's at the target
    for (int k = 0; k < parked; k++) begin
      owner = owner_in_bench(alloc_park[k]);
      snoop_held[alloc_park[k]] = 1;
      send_request((owner + 1) % 8, OP_RDUNIQUE, alloc_park[k], 4'b0001);
    end
    order.delete();
    order.push_back(y);
    for (int i = 0; i < 4; i++)
      if (i != fourth)
        order.push_back(stale_set[i]);
    order.insert(target - parked, stale_set[fourth]);
    cpl_min = 50000;
    cpl_max = 50000;
    foreach (order[i]) begin
      line = order[i];
      if (line == y)
        send_request(round % 8, OP_RDUNIQUE, y, 4'b0001);
      else begin
        owner = owner_in_bench(line);
        snoop_held[line] = 1;
        send_request((owner + 1) % 8, OP_RDUNIQUE, line, 4'b0001);
      end
    end
    wait_cycles(parked + 40);
    cpl_min = 6;
    cpl_max = 10;
    if (cpl_events.size() != 1) begin
      fail($sformatf("closed-forward round %0d: %0d completions pending, one expected", round, cpl_events.size()));
      return;
    end

    // the fourth line's forward closes, then y's completion
    line      = stale_set[fourth];
    requester = (owner_in_bench(line) + 1) % 8;
    snoop_held.delete(line);
    wait_copy(requester, line, 100);
    wait_cycles(10);
    y_entry = cpl_events[0].entry;
    cpl_events[0].due = cycle;
    wait_snoop_at(requester, line, 60);
    foreach (snoops[i])
      if (snoops[i].peer == requester && snoops[i].line == line && snoops[i].entry != y_entry)
        fail($sformatf("closed-forward round %0d: line %h back-invalidated by entry %0d, not by the install's entry %0d",
                       round, line, snoops[i].entry, y_entry));
    foreach (stale_set[i])
      snoop_held.delete(stale_set[i]);
    for (int k = 0; k < parked; k++)
      snoop_held.delete(alloc_park[k]);
    drain();
    stale_set[fourth] = y;
  endtask

  task automatic run_sets();
    logic [38:0] set_line[8];
    longint      backinvs;
    for (int i = 0; i < 8; i++)
      set_line[i] = make_line(3, 77, 100 + i);
    peer_latency = 12;
    home_latency = 8;
    cpl_min      = 6;
    cpl_max      = 10;
    for (int i = 0; i < 4; i++)
      acquire(i, set_line[i], 4'b0011, i % 2);

    // four open RdShared forwards, then an install into the set
    peer_latency = 150;
    for (int i = 0; i < 4; i++)
      send_request(4, OP_RDSHARED, set_line[i], 4'b0001);
    wait_cycles(20);
    send_request(5, OP_RDUNIQUE, set_line[4], 4'b0011);
    drain();
    peer_latency = 12;
    send_request(6, OP_RDSHARED, set_line[4], 4'b0001);
    drain();
    acquire(5, set_line[4], 4'b0011, 1);

    // four open RdUnique forwards; the new owners write back at once, so
    // the victim's owner meets its back-invalidate with a writeback
    for (int i = 0; i < 3; i++)
      acquire(i, set_line[i], 4'b0011, 1);
    backinvs    = model.count[EV_BACKINVS];
    peer_latency = 150;
    hook_data_line.delete();
    for (int i = 0; i < 3; i++) begin
      send_request(6 + i % 2, OP_RDUNIQUE, set_line[i], 4'b0001);
      hook_data_line.push_back(set_line[i]);
    end
    send_request(7, OP_RDUNIQUE, set_line[4], 4'b0011);
    hook_data_line.push_back(set_line[4]);
    wait_cycles(20);
    send_request(3, OP_RDUNIQUE, set_line[5], 4'b0011);
    drain();
    hook_data_line.delete();
    peer_latency = 12;
    if (model.count[EV_BACKINVS] == backinvs && model.count[EV_WBHOME] == 0)
      fail("install into a full set made no back-invalidate and no writeback");

    // requester writes back while its install waits for a way
    for (int i = 0; i < 8; i++)
      if (owner_in_bench(set_line[i]) < 0 && i != 6)
        acquire(i, set_line[i], 4'b0011, 0);
    peer_latency = 200;
    for (int i = 0; i < 8; i++)
      if (owner_in_bench(set_line[i]) >= 0)
        send_request((owner_in_bench(set_line[i]) + 1) % 8, OP_RDSHARED, set_line[i], 4'b0001);
    wait_cycles(20);
    send_request(2, OP_RDUNIQUE, set_line[6], 4'b0001);
    wait_copy(2, set_line[6]);
    wait_cycles(30);
    peer_write(2, set_line[6]);
    peer_writeback(2, set_line[6]);
    drain();
    peer_latency = 12;
    send_request(3, OP_RDSHARED, set_line[6], 4'b0001);
    drain();

    // one bank, three lines a set, installs and clears racing lookups
    make_pool(24, 1, 8, 0);
    unique_pct     = 70;
    gen_permille   = 700;
    write_permille = 400;
    wb_permille    = 250;
    peer_latency   = 4;
    cpl_min        = 3;
    cpl_max        = 20;
    random_phase(4000);

    // installs right after an allocation in their set
    alloc_park.delete();
    for (int k = 0; k < table_entries - 4; k++)
      alloc_park.push_back(make_line(k % 8, 200 + k / 8, 60));
    pool = alloc_park;
    preload(4'b0001);
    for (int parked = 0; parked <= table_entries - 5; parked++)
      install_after_allocation(parked);

    // installs past a closed forward's entry
    for (int i = 0; i < 4; i++) begin
      stale_set[i] = make_line(6, 140, 40 + i);
      acquire(i, stale_set[i], 4'b0001, 0);
    end
    for (int target = 0; target < table_entries; target++)
      for (int fourth = 0; fourth < 4; fourth++)
        install_past_closed_forward(target, fourth, 4 * target + fourth);

    $display("sets: %0d back-invalidates, %0d writeback retries, %0d install waits", model.count[EV_BACKINVS],
             model.count[EV_WBRETRIES], model.install_waits);
  endtask

  // ==========================================================================
  // One bank hammered by requests, writebacks and snoop responses
  // ==========================================================================
  task automatic run_hammer();
    make_pool(24, 1, 8, 40);
    unique_pct     = 60;
    gen_permille   = 1000;
    write_permille = 600;
    wb_permille    = 400;
    drop_permille  = 50;
    peer_latency   = 2;
    home_latency   = 6;
    cpl_min        = 3;
    cpl_max        = 12;
    retry_max      = 4;
    one_per_line   = 0;
    random_phase(5000);
    $display("hammer: %0d requests, %0d retries, %0d writebacks home, %0d stale", model.count[EV_REQUESTS],
             model.count[EV_RETRIES], model.count[EV_WBHOME], model.count[EV_WBSTALE]);
  endtask

  // ==========================================================================
  // Each egress channel starved while completions arrive
  // ==========================================================================
  // Forward data leaves faster than home data, so most slots hold a
  // FwdNotice whose FwdData has gone while new snoop responses take more
  // Forward data leaves faster than home data, so that slots holding a
  // FwdNotice whose FwdData has gone mix with slots of new responses
  task automatic slot_pressure(int cycles);
    make_pool(64, 8, 8, 120);
    preload(4'b1111);
    unique_pct     = 35;
    gen_permille   = 1000;
    write_permille = 900;
    wb_permille    = 150;
    drop_permille  = 0;
    wide_pct       = 100;
    peer_latency   = 2;
    home_latency   = 6;
    cpl_min        = 4;
    cpl_max        = 12;
    credit_gap[RX_FWDD]  = 1;
    credit_gap[RX_HOMED] = 3;
    random_phase(cycles);
    default_knobs();
    $display("starve: slot pressure phase ends with %0d forwards", model.forwards_seen);
  endtask

  // Both egress queues fill with messages that hold a slot each, so the next
  // responses take the upper slots: one RdUnique forward whose FwdData is
  // the last forward data of the round, then snoop responses and writebacks
  // that wait in ingress, five cycles apart. Those snoop responses do not
  // cover their request and carry no dirty data, so none of them sends data.
  // The held header credit of each channel is spent first on a message
  // without data (a home read and a Retry), so that no forward data leaves
  // until both channels are released.
  task automatic buffer_fill(int round);
    logic [38:0] fwd_line[12];
    logic [38:0] wb_line[12];
    logic [38:0] spare;
    int          owner;
    for (int i = 0; i < 12; i++) begin
      fwd_line[i] = i < 9 ? make_line(i % 8, 90 + i / 8, 70) : make_line(i % 8, 95 + round, 71);
      if (round == 0 || i >= 9)
        acquire(i % 8, fwd_line[i], 4'b0001, 0);
    end
    for (int j = 0; j < 12; j++) begin
      wb_line[j] = make_line(j % 8, 100 + round, 80 + j / 8);
      acquire((j + 3) % 8, wb_line[j], 4'b0001, 1);
    end
    spare = make_line(7, 110 + round, 90);

    // forwards opened, snoops held at the owners
    starve[RX_FWDH]  = 1;
    starve[RX_HOMEH] = 1;
    for (int i = 0; i < 12; i++) begin
      owner = owner_in_bench(fwd_line[i]);
      snoop_held[fwd_line[i]] = 1;
      send_request((owner + 1) % 8, OP_RDUNIQUE, fwd_line[i], i < 9 ? 4'b0001 : 4'b0011);
    end
    wait_cycles(40);

    // held credits go to a home read and a Retry
    send_request(0, OP_RDSHARED, spare, 4'b0001);
    send_request((owner_in_bench(fwd_line[0]) + 4) % 8, OP_RDSHARED, fwd_line[0], 4'b0001);
    for (int i = 0; i < 100 && (granted[RX_FWDH] != 0 || granted[RX_HOMEH] != 0); i++)
      wait_cycles(1);
    if (granted[RX_FWDH] != 0 || granted[RX_HOMEH] != 0)
      fail($sformatf("buffer round %0d: header credits still held (%0d forward, %0d home)", round,
                     granted[RX_FWDH], granted[RX_HOMEH]));

    // eight FwdData and eight Wb fill the queues
    for (int i = 0; i < 8; i++)
      snoop_held.delete(fwd_line[i]);
    wait_cycles(40);
    for (int j = 0; j < 8; j++)
      peer_writeback((j + 3) % 8, wb_line[j]);
    wait_cycles(40);

    // the last forward, then responses that wait in ingress
    snoop_held.delete(fwd_line[8]);
    wait_cycles(peer_latency + 4);
    for (int k = 0; k < 7; k++) begin
      if (k % 2 == 0)
        peer_writeback((8 + k / 2 + 3) % 8, wb_line[8 + k / 2]);
      else
        snoop_held.delete(fwd_line[9 + k / 2]);
      wait_cycles(5);
    end
    wait_cycles(20);
    starve[RX_FWDH]  = 0;
    starve[RX_HOMEH] = 0;
    drain();
  endtask

  // answers a held snoop now, so that its response is the next on the link
  function automatic void answer_held_snoop(logic [38:0] line);
    snoop_held.delete(line);
    foreach (snoops[i]) begin
      if (snoops[i].line == line) begin
        if (answer_snoop(snoops[i]))
          snoops.delete(i);
        else
          fail($sformatf("held snoop of line %h could not be answered", line));
        return;
      end
    end
    fail($sformatf("no held snoop of line %h to answer", line));
  endfunction

  // each line taken from home by RdUnique, peers in turn, one dirty sector
  task automatic own_lines(logic [38:0] lines[$], int first_peer);
    int owner;
    foreach (lines[i])
      send_request((first_peer + i) % 8, OP_RDUNIQUE, lines[i], 4'b0001);
    drain();
    foreach (lines[i]) begin
      owner = owner_in_bench(lines[i]);
      if (owner < 0)
        fail($sformatf("slot reuse: line %h has no owner", lines[i]));
      else
        peer_write(owner, lines[i]);
    end
  endtask

  // forwards to the owners, snoops held
  task automatic open_held_forwards(logic [38:0] lines[$], int offset);
    int owner;
    foreach (lines[i]) begin
      owner = owner_in_bench(lines[i]);
      snoop_held[lines[i]] = 1;
      send_request((owner + offset) % 8, OP_RDUNIQUE, lines[i], 4'b0001);
    end
    foreach (lines[i])
      wait_snoop_at(owner_in_bench(lines[i]), lines[i], 100);
  endtask

  // Sixteen messages held in the egress queues take the lower half of the
  // buffer, so that the next response lands in the upper half, and a
  // RdUnique forward streams from there as the forward channel's last data
  // job. The buffer is then filled again with no forward data leaving, and
  // eight one-flit responses wait in ingress, four back to back and four
  // more from five cycles later. A slot given up too early is then taken
  // again while its data waits, which the data flits show once both
  // channels drain. The steps rely on the lowest free slot being taken.
  task automatic upper_slot_reuse();
    logic [38:0] fwd_line[$];
    logic [38:0] wb_line[$];
    logic [38:0] ingress_line[$];
    logic [38:0] held_fwd[$];
    int          owner;

    // one credit at a time on the channels that hold the slots, none held
    places[RX_FWDH]  = 1;
    places[RX_HOMED] = 1;
    starve[RX_FWDH]  = 1;
    starve[RX_HOMED] = 1;
    core_reset(4);
    wait_ready();
    workload_mode = 1;
    fill_latencies();
    for (int i = 0; i < 8; i++)
      fwd_line.push_back(make_line(i % 8, 180, 93));
    for (int j = 0; j < 14; j++)
      wb_line.push_back(make_line(j % 8, 182 + j / 8, 93));
    for (int k = 0; k < 4; k++)
      ingress_line.push_back(make_line(k, 186, 93));
    held_fwd = fwd_line[0:6];

    // first fill, seven FwdData and nine Wb, then the eighth forward
    own_lines(fwd_line, 0);
    own_lines(wb_line[0:8], 2);
    open_held_forwards(fwd_line, 3);
    fill_slots(held_fwd, wb_line);
    snoop_held.delete(fwd_line[7]);
    wait_cycles(peer_latency + 30);
    starve[RX_HOMED] = 0;
    starve[RX_FWDH]  = 0;
    drain();

    // second fill, with the held credits spent on a Retry and one Wb
    starve[RX_FWDH]  = 1;
    starve[RX_HOMED] = 1;
    if (granted[RX_FWDH] != 1 || granted[RX_HOMED] != 1)
      fail($sformatf("slot reuse: agent holds %0d forward header and %0d home data credits, one each expected",
                     granted[RX_FWDH], granted[RX_HOMED]));
    own_lines(wb_line, 4);
    own_lines(ingress_line, 1);
    open_held_forwards(held_fwd, 2);
    open_held_forwards(ingress_line, 5);
    owner = owner_in_bench(wb_line[13]);
    send_request((owner_in_bench(fwd_line[0]) + 6) % 8, OP_RDSHARED, fwd_line[0], 4'b0001);
    peer_writeback(owner, wb_line[13]);
    for (int i = 0; i < 200 && (granted[RX_FWDH] != 0 || granted[RX_HOMED] != 0); i++)
      wait_cycles(1);
    if (granted[RX_FWDH] != 0 || granted[RX_HOMED] != 0)
      fail($sformatf("slot reuse: agent still holds %0d forward header and %0d home data credits",
                     granted[RX_FWDH], granted[RX_HOMED]));
    fill_slots(held_fwd, wb_line);

    // eight one-flit responses wait in ingress
    if (wb_credits != 4 || snp_credits != 4 || rsp_q.size() != 0)
      fail($sformatf("slot reuse: %0d writeback and %0d snoop-response credits, %0d responses queued", wb_credits,
                     snp_credits, rsp_q.size()));
    for (int j = 9; j < 13; j++)
      peer_writeback(owner_in_bench(wb_line[j]), wb_line[j]);
    wait_cycles(5);
    foreach (ingress_line[k])
      answer_held_snoop(ingress_line[k]);
    wait_cycles(40);
    starve[RX_HOMED] = 0;
    starve[RX_FWDH]  = 0;
    drain();
    workload_mode = 0;
    default_knobs();
  endtask

  // Short peer and home latencies, so that the data buffer fills from the
  // response side faster than the credits let it drain
  task automatic fill_latencies();
    peer_latency  = 4;
    home_latency  = 8;
    cpl_min       = 6;
    cpl_max       = 10;
  endtask

  // The held forwards' snoop responses come back, and nine Wb follow
  task automatic fill_slots(ref logic [38:0] held[$], ref logic [38:0] wbs[$]);
    foreach (held[i])
      snoop_held.delete(held[i]);
    wait_cycles(40);
    for (int j = 0; j < 9; j++)
      peer_writeback(owner_in_bench(wbs[j]), wbs[j]);
    wait_cycles(80);
  endtask

  // Thirty-two RdShared forwards ask for no sector and are answered with all
  // four, so their FwdData carries no flit while each response has held a
  // slot. Six RdUnique forwards then keep their data in the buffer while the
  // forward data channel is starved, and their flits show whether any two of
  // them share a slot.
  task automatic empty_mask_forwards();
    logic [38:0] empty_line[$];
    logic [38:0] full_line[$];
    int          owner;
    longint      forwards;
    starve[RX_FWDD] = 1;
    core_reset(4);
    wait_ready();
    for (int i = 0; i < 32; i++)
      empty_line.push_back(make_line(i % 8, 196 + i / 8, 94));
    for (int k = 0; k < 6; k++)
      full_line.push_back(make_line(k, 200, 94));

    // owners hold all four sectors, clean
    foreach (empty_line[i])
      send_request(i % 8, OP_RDUNIQUE, empty_line[i], 4'b1111);
    foreach (full_line[k])
      send_request(k, OP_RDUNIQUE, full_line[k], 4'b1111);
    drain();

    // forwards without sectors, a few at a time
    forwards = model.forwards_seen;
    foreach (empty_line[i]) begin
      owner = owner_in_bench(empty_line[i]);
      if (owner < 0) begin
        fail($sformatf("empty masks: line %h has no owner", empty_line[i]));
        continue;
      end
      send_request((owner + 3) % 8, OP_RDSHARED, empty_line[i], 4'b0000);
      if (i % 4 == 3)
        wait_cycles(20);
    end
    drain();
    if (model.forwards_seen - forwards != 32)
      fail($sformatf("empty masks: %0d of 32 forwards opened", model.forwards_seen - forwards));

    // data held in the buffer for 400 cycles
    forwards = model.forwards_seen;
    foreach (full_line[k]) begin
      owner = owner_in_bench(full_line[k]);
      if (owner < 0) begin
        fail($sformatf("empty masks: line %h has no owner", full_line[k]));
        continue;
      end
      peer_write(owner, full_line[k]);
      send_request((owner + 5) % 8, OP_RDUNIQUE, full_line[k], 4'b0001);
    end
    wait_cycles(400);
    starve[RX_FWDD] = 0;
    drain();
    if (model.forwards_seen - forwards != 6)
      fail($sformatf("empty masks: %0d of 6 forwards with data opened", model.forwards_seen - forwards));
    $display("starve: 32 forwards without sectors, then 6 with data held for 400 cycles");
  endtask

  task automatic run_starve();
    string names[5];
    names = '{"snoop", "forward header", "forward data", "home header", "home data"};

    // Data buffer filled past half its slots, twice. The core reset drops
    // the header credits that the agent holds, so that each of the two
    // channels starts with one. Retried reads are not sent again.
    places[RX_FWDH]  = 1;
    places[RX_HOMEH] = 1;
    core_reset(4);
    wait_ready();
    fill_latencies();
    workload_mode = 1;
    for (int round = 0; round < 2; round++)
      buffer_fill(round);
    workload_mode = 0;
    default_knobs();

    slot_pressure(4000);
    make_pool(48, 8, 6, 0);
    unique_pct     = 70;
    gen_permille   = 400;
    peer_latency   = 16;
    home_latency   = 10;
    cpl_min        = 60;
    cpl_max        = 500;
    for (int rx = 0; rx < 5; rx++) begin
      generate_on = 1;
      wait_cycles(300);
      starve[rx] = 1;
      wait_cycles(700);
      starve[rx] = 0;
      wait_cycles(100);
      generate_on = 0;
      drain();
      $display("starve: %s channel released, %0d completions so far", names[rx], model.count[EV_COMPLETES]);
    end

    upper_slot_reuse();
    empty_mask_forwards();
  endtask

  // ==========================================================================
  // Mixed random traffic, counters and protocol errors
  // ==========================================================================
  task automatic run_random();
    msg_t        m;
    logic [31:0] value;
    make_pool(64, 8, 8, 16);
    wide_pct     = 30;
    gen_permille = 450;
    for (int rx = 0; rx < 5; rx++) begin
      places[rx]     = urange(3, 15);
      credit_gap[rx] = urange(0, 2);
    end
    random_phase(3000);
    check_counters("random traffic");

    // counting off
    reg_write(8'h01, 32'd0);
    model.counting = 0;
    random_phase(800);
    check_counters("counting off");
    reg_read(8'h01, value);
    if (value != 0)
      fail($sformatf("CTRL reads %h after a write of 0", value));
    reg_write(8'h01, 32'd1);
    model.counting = 1;

    // clear every counter
    reg_write(8'h02, 32'h3FF);
    model.clear_counts(32'h3FF);
    check_counters("after CLEAR");

    // protocol errors: a snoop response and a completion for idle entries
    m         = '0;
    m.opcode  = OP_SNPRSP;
    m.src     = 3'd3;
    m.entry   = 6'(table_entries - 1);
    m.sectors = 4'b0001;
    m.dirty   = 4'b0001;
    m.line    = pool[0];
    m.ver[0]  = gold_of(pool[0])[0];
    rsp_q.push_back(m);
    drain();
    cpl_events.push_back('{due: cycle, entry: table_entries - 2});
    drain();
    check_counters("protocol errors");

    // sustained RdUnique forwards over a few lines
    credit_gap = '{0, 0, 0, 0, 0};
    places     = '{15, 15, 15, 15, 15};
    make_pool(8, 8, 1, 200);
    wide_pct = 0;
    preload(4'b0000);
    peer_latency     = 10;
    workload_mode    = 1;
    workload_cap     = 100;
    measure_forwards = 0;
    measure_on       = 1;
    generate_on      = 1;
    wait_cycles(2500);
    measure_on  = 0;
    generate_on = 0;
    drain();
    workload_mode = 0;
    if (measure_forwards < 20 * pool.size())
      fail($sformatf("only %0d forwards over %0d tracked lines", measure_forwards, pool.size()));
    $display("random: %0d forwards over %0d lines", measure_forwards, pool.size());
  endtask

  // ==========================================================================
  // Core reset alone in mid-traffic
  // ==========================================================================
  task automatic first_access_after_core_reset();
    msg_t  m;
    wbuf_t w;
    logic [38:0] line;
    int status;
    logic [31:0] rdata;
    // a request and a response wait for the first credits; a ring access
    // meets the sweep
    @(negedge clk_core);
    line = pool[urange(0, pool.size() - 1)];
    send_request(0, OP_RDSHARED, line, 4'b0001);
    line      = pool[urange(0, pool.size() - 1)];
    w.snooped = 0;
    w.sectors = 4'b0001;
    w.ver     = gold_of(line);
    wbufs[pkey(1, line)] = w;
    m         = '0;
    m.opcode  = OP_WB;
    m.src     = 3'd1;
    m.sectors = 4'b0001;
    m.dirty   = 4'b0001;
    m.line    = line;
    m.ver     = w.ver;
    rsp_q.push_back(m);
    ring_access(1'b0, 8'h00, 32'd0, status, rdata);
    if (status != 1)
      fail($sformatf("ID read during the sweep answered with status %0d", status));
    wait_ready();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    make_pool(48, 8, 6, 0);
    gen_permille = 500;
    unique_pct   = 60;
    for (int round = 0; round < 3; round++) begin
      generate_on = 1;
      wait_cycles(1200);
      fork
        core_reset(4 + 5 * round);
        begin
          int          status;
          logic [31:0] rdata;
          wait (rst_core_n == 1'b0);
          ring_access(1'b0, 8'h10, 32'd0, status, rdata);
          if (status != 1)
            fail($sformatf("counter read during the core reset answered with status %0d", status));
        end
      join
      generate_on = 0;
      first_access_after_core_reset();
      reg_read(8'h01, value);
      if (value != 1)
        fail($sformatf("CTRL reads %h after the core reset", value));
      generate_on = 1;
      wait_cycles(800);
      generate_on = 0;
      drain();
      check_counters($sformatf("core reset %0d", round));
    end
  endtask

  // ==========================================================================
  // Ring reset alone, and cut register transfers
  // ==========================================================================
  // Resets the ring node a given number of ring cycles after a register
  // access enters it. The reset must act within its minimum length, so a
  // response may still leave up to four ring cycles after the pin falls.
  task automatic cut_ring_access(bit write, logic [7:0] address, logic [31:0] data, int offset, int low,
                                 output bit answered, output int status, output logic [31:0] rdata);
    longint start;
    logic [47:0] r;
    answered = 0;
    status   = -1;
    rdata    = '0;
    @(negedge clk_ring);
    ring_rsp_q.delete();
    ring_tx_q.push_back('{valid: 1'b1, flit: ring_flit(write, address, data, NODE_ID)});
    repeat (offset) @(negedge clk_ring);
    if (ring_rsp_q.size() > 0)
      answered = 1;
    #(1.7);
    rst_ring_n = 1'b0;
    start = ring_cycle;
    repeat (low) @(posedge clk_ring);
    #(2.9);
    rst_ring_n = 1'b1;
    repeat (30) begin
      @(negedge clk_ring);
      if (ring_rsp_q.size() > 0 && !answered) begin
        if (ring_cycle > start + 4)
          fail($sformatf("response to an access cut by the ring reset left the node %0d ring cycles after the reset (offset %0d)", ring_cycle - start, offset));
        answered = 1;
      end
    end
    if (ring_rsp_q.size() > 0) begin
      r      = ring_rsp_q.pop_front();
      status = int'(r[46:45]);
      rdata  = r[31:0];
      if (ring_rsp_q.size() > 0)
        fail("two responses for one access");
    end
    ring_rsp_q.delete();
  endtask

  // The ring master sends nothing until the node is out of reset, at the
  // third edge after rst_ring_n rises. From that edge on it sends an ID read,
  // when asked for, and five flits for other nodes, one a cycle. Each flit
  // must pass one cycle later, and the read must be answered with status 0.
  task automatic ring_reset_release(int low, bit with_read, string where);
    logic [47:0] r;
    int          passed;
    passed = ring_passed;
    ring_reset(low);
    @(negedge clk_ring);
    while (ring_cycle + 2 < ring_live_from)
      @(negedge clk_ring);
    ring_rsp_q.delete();
    if (with_read)
      ring_tx_q.push_back('{valid: 1'b1, flit: ring_flit(1'b0, 8'h00, 32'd0, NODE_ID)});
    for (int i = 0; i < 5; i++)
      ring_tx_q.push_back('{valid: 1'b1, flit: ring_flit(i % 2, 8'h10 + 8'(i), 32'hBEEF_0000 + i,
                                                          3'(NODE_ID + 1 + i))});
    repeat (60) begin
      @(negedge clk_ring);
      if (ring_rsp_q.size() > 0)
        break;
    end

    if (ring_passed - passed != 5)
      fail($sformatf("%s: %0d of 5 flits for other nodes passed after the release", where, ring_passed - passed));
    if (!with_read)
      return;
    if (ring_take_edge != ring_live_from)
      fail($sformatf("%s: ID read entered the node %0d ring cycles after its first cycle out of reset", where,
                     ring_take_edge - ring_live_from));
    if (ring_rsp_q.size() == 0) begin
      fail($sformatf("%s: ID read in the node's first cycle out of reset was dropped", where));
      return;
    end
    r = ring_rsp_q.pop_front();
    if (r[39:32] != 8'h00 || r[43] || r[46:45] != 2'd0 || r[31:16] != 16'hA7F0)
      fail($sformatf("%s: ID read in the node's first cycle out of reset answered with status %0d data %h", where,
                     r[46:45], r[31:0]));
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] rdata;
    int          status;
    bit          answered;
    make_pool(48, 8, 6, 0);
    gen_permille = 500;
    for (int round = 0; round < 3; round++) begin
      generate_on = 1;
      wait_cycles(600);
      ring_reset_release(4 + 3 * round, 1, $sformatf("ring reset %0d", round));
      wait_cycles(600);
      generate_on = 0;
      drain();
      check_counters($sformatf("ring reset %0d", round));
    end

    // a CTRL write cut in each ring cycle of its transfer is done or not done
    reg_read(8'h01, previous);
    for (int offset = 0; offset < 12; offset++) begin
      value = previous ^ 32'd1;
      cut_ring_access(1'b1, 8'h01, value, offset, 4, answered, status, rdata);
      reg_read(8'h01, rdata);
      if (rdata != value && rdata != previous)
        fail($sformatf("CTRL reads %h after a cut write of %h over %h", rdata, value, previous));
      if (answered && status == 0 && rdata != value)
        fail($sformatf("acknowledged CTRL write of %h not done (offset %0d)", value, offset));
      previous       = rdata;
      model.counting = rdata[0];
    end
    if (previous != 1) begin
      reg_write(8'h01, 32'd1);
      model.counting = 1;
    end

    // flits for other nodes from the node's first cycle out of reset
    ring_reset_release(4, 0, "ring reset with flits only");
    random_phase(600);
  endtask

  // ==========================================================================
  // Minimum-length resets, alone and together, across register transfers
  // ==========================================================================
  task automatic run_reset_min();
    int          status;
    logic [31:0] rdata;
    longint      start;
    longint      span;
    bit          answered;
    make_pool(48, 8, 6, 0);
    gen_permille = 500;

    generate_on = 1;
    wait_cycles(800);
    core_reset(4);
    generate_on = 0;
    wait_ready();
    random_phase(600);
    check_counters("core reset of 4 cycles");

    generate_on = 1;
    wait_cycles(400);
    ring_reset(4);
    repeat (4) @(negedge clk_ring);
    reg_read(8'h00, rdata);
    wait_cycles(400);
    generate_on = 0;
    drain();
    check_counters("ring reset of 4 cycles");

    generate_on = 1;
    wait_cycles(400);
    fork
      core_reset(4);
      ring_reset(4);
    join
    generate_on = 0;
    wait_ready();
    repeat (4) @(negedge clk_ring);
    reg_read(8'h00, rdata);
    random_phase(600);
    check_counters("both resets of 4 cycles");

    // length of one register transfer in core cycles
    start = cycle;
    reg_read(8'h00, rdata);
    span = cycle - start;
    $display("reset_min: one register transfer takes %0d core cycles", span);

    // a core reset in each core cycle of a transfer
    for (int offset = 0; offset < span + 4; offset++) begin
      fork
        begin
          ring_access(offset % 2 == 0 ? 1'b0 : 1'b1, offset % 2 == 0 ? 8'h00 : 8'h01, 32'd0, status, rdata);
          if (status == 0 && offset % 2 == 0 && rdata[31:16] != 16'hA7F0)
            fail($sformatf("ID read cut by a core reset returns %h", rdata));
          if (status != 0 && status != 1)
            fail($sformatf("access cut by a core reset answered with status %0d (offset %0d)", status, offset));
        end
        begin
          @(negedge clk_ring);
          repeat (offset) @(negedge clk_core);
          core_reset(4);
        end
      join
      wait_ready();
      reg_read(8'h01, rdata);
      if (rdata != 1)
        fail($sformatf("CTRL reads %h after a core reset that cut a write of 0 (offset %0d)", rdata, offset));
    end

    // a ring reset in each ring cycle of a transfer
    for (int offset = 0; offset < 12; offset++) begin
      cut_ring_access(1'b0, 8'h00, 32'd0, offset, 4, answered, status, rdata);
      if (status == 0 && rdata[31:16] != 16'hA7F0)
        fail($sformatf("ID read cut by a ring reset returns %h", rdata));
      reg_read(8'h00, rdata);
    end
    random_phase(400);
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] rdata;
    int          status;
    logic [7:0]  bad[8];
    logic [38:0] line;
    bad = '{8'h04, 8'h05, 8'h0F, 8'h1A, 8'h1F, 8'h20, 8'h80, 8'hFF};
    make_pool(48, 8, 6, 0);

    reg_read(8'h01, value);
    if (value != 1)
      fail($sformatf("CTRL reads %h after reset", value));
    reg_read(8'h02, value);
    if (value != 0)
      fail($sformatf("CLEAR reads %h", value));
    reg_read(8'h03, value);
    if (value[8] != 1'b1 || value[5:0] != 0)
      fail($sformatf("STATUS reads %h after the sweep", value));

    // addresses with no register
    foreach (bad[i]) begin
      ring_access(1'b0, bad[i], 32'd0, status, rdata);
      if (status != 2 || rdata != 0)
        fail($sformatf("read of address %h answered with status %0d data %h", bad[i], status, rdata));
      ring_access(1'b1, bad[i], 32'hFFFF_FFFF, status, rdata);
      if (status != 2)
        fail($sformatf("write to address %h answered with status %0d", bad[i], status));
    end

    // writes to read-only registers change nothing
    random_phase(600);
    reg_write(8'h00, 32'h0000_0000);
    reg_write(8'h03, 32'hFFFF_FFFF);
    for (int i = 0; i < 10; i++)
      reg_write(8'h10 + 8'(i), 32'h0000_0000);
    reg_read(8'h00, value);
    if (value[31:16] != 16'hA7F0 || int'(value[7:0]) != table_entries)
      fail($sformatf("ID reads %h after a write", value));
    check_counters("writes to read-only registers");

    // counters hold while counting is off
    reg_write(8'h01, 32'd0);
    model.counting = 0;
    random_phase(500);
    check_counters("counting off");
    reg_write(8'h01, 32'd1);
    model.counting = 1;

    // each counter clears alone
    for (int i = 0; i < 10; i++) begin
      random_phase(150);
      reg_write(8'h02, 32'd1 << i);
      model.clear_counts(32'd1 << i);
      check_counters($sformatf("CLEAR bit %0d", i));
    end

    // STATUS counts open forwards
    peer_latency = 300;
    for (int i = 0; i < 6; i++) begin
      line = pool[i];
      if (owner_in_bench(line) < 0)
        acquire(i, line, 4'b0001, 0);
    end
    for (int i = 0; i < 6; i++)
      send_request((owner_in_bench(pool[i]) + 1) % 8, OP_RDSHARED, pool[i], 4'b0001);
    wait_cycles(60);
    reg_read(8'h03, value);
    if (int'(value[5:0]) != 6 || value[8] != 1'b1)
      fail($sformatf("STATUS reads %h with six forwards open", value));
    drain();
    peer_latency = 12;

    // flits for other nodes pass in one cycle, and the response waits for a gap
    @(negedge clk_ring);
    for (int i = 0; i < 16; i++) begin
      ring_tx_q.push_back('{valid: 1'b1, flit: ring_flit(i % 2, 8'(i), 32'hF00D_0000 + i, 3'(NODE_ID + 1 + i % 7))});
      if (i == 3)
        ring_tx_q.push_back('{valid: 1'b1, flit: ring_flit(1'b0, 8'h00, 32'd0, NODE_ID)});
    end
    for (int i = 0; i < 4; i++)
      ring_tx_q.push_back('{valid: 1'b1, flit: {1'b0, 2'd0, 1'b1, 1'b0, 3'(NODE_ID + 2), 8'h10, 32'h1234_0000 + i}});
    repeat (40) @(negedge clk_ring);
    if (ring_rsp_q.size() != 1)
      fail($sformatf("%0d responses for one request among passing flits", ring_rsp_q.size()));
    else begin
      rdata = ring_rsp_q.pop_front()[31:0];
      if (rdata[31:16] != 16'hA7F0)
        fail($sformatf("ID read among passing flits returns %h", rdata));
    end
    if (ring_passed < 20)
      fail($sformatf("only %0d passing flits seen", ring_passed));
  endtask

  // ==========================================================================
  // Install-pending entries woken by each lane, on every entry
  // ==========================================================================
  localparam int WAKE_S    = 0;
  localparam int WAKE_W    = 1;
  localparam int WAKE_P    = 2;
  localparam int WAKE_RACE = 3;

  logic [38:0] park_line[$];

  // lines of one set whose tags differ in the high bits
  function automatic logic [38:0] tag_line(int bank, int set, int variant);
    logic [27:0] tag;
    // odd sets take the inverted tag, so that every tag bit is seen as 1 and as 0
    tag = set[0] ? ~28'h5A3_C96 : 28'h5A3_C96;
    case (variant)
      1:       tag = tag ^ 28'h400_0000;
      2:       tag = tag ^ 28'h800_0000;
      3:       tag = tag ^ 28'hC00_0000;
      4:       tag = tag ^ 28'h200_0000;
      5:       tag = tag ^ 28'h000_0001;
      default: ;
    endcase
    return {tag, set[7:0], bank[2:0]};
  endfunction

  // One set with four open forwards and one or two installs waiting in it.
  // Parked forwards in other sets take the lower entries, so that over the
  // rounds every entry index meets each case. The snoops of the parked and
  // of the set's forwards are held until the probes have resolved, because
  // any other close could hide a wake that was missed.
  task automatic install_round(int round, int kind, int parked, bit b_first, int waker, int gap);
    logic [38:0] a[4];
    logic [38:0] b[2];
    logic [3:0]  held;
    int          bank;
    int          set;
    int          count_b;
    int          owner;
    bank    = round % 8;
    set     = 16 + round / 8;
    count_b = kind == WAKE_RACE ? 1 : 2;
    for (int i = 0; i < 4; i++)
      a[i] = tag_line(bank, set, (i + round) % 6);
    b[0] = tag_line(bank, set, (4 + round) % 6);
    b[1] = tag_line(bank, set, (5 + round) % 6);
    cpl_min = 20;
    cpl_max = 20;

    // owners of the four ways, one dirty sector each
    held = (kind == WAKE_S || kind == WAKE_RACE) ? 4'b0001 : 4'b0011;
    for (int i = 0; i < 4; i++)
      send_request(i, OP_RDUNIQUE, a[i], held);
    drain();
    for (int i = 0; i < 4; i++) begin
      if (owner_in_bench(a[i]) != i)
        fail($sformatf("installs: peer %0d does not own line %h", i, a[i]));
      peer_write(i, a[i]);
    end

    // parked forwards; the newest one's owner writes back into it
    for (int k = 0; k < parked; k++) begin
      owner = owner_in_bench(park_line[k]);
      if (owner < 0) begin
        fail($sformatf("installs: parking line %h has no owner", park_line[k]));
        continue;
      end
      snoop_held[park_line[k]] = 1;
      send_request((owner + 1 + k % 3) % 8, OP_RDUNIQUE, park_line[k], 4'b0001);
    end
    if (parked > 0) begin
      owner = owner_in_bench(park_line[parked - 1]);
      wait_snoop_at(owner, park_line[parked - 1]);
      peer_write(owner, park_line[parked - 1]);
      peer_writeback(owner, park_line[parked - 1]);
    end

    // installs into the set find every way open
    cpl_min = 60;
    cpl_max = 60;
    if (b_first)
      for (int j = 0; j < count_b; j++)
        send_request(5 + j, OP_RDUNIQUE, b[j], 4'b0011);
    for (int i = 0; i < 4; i++) begin
      snoop_held[a[i]] = 1;
      if (i == 0 && (kind == WAKE_W || kind == WAKE_P))
        send_request(7, OP_RDUNIQUE, a[0], 4'b1111);
      else
        send_request(4, OP_RDSHARED, a[i], 4'b0001);
    end
    if (!b_first)
      for (int j = 0; j < count_b; j++)
        send_request(5 + j, OP_RDUNIQUE, b[j], 4'b0011);
    wait_cycles(100);
    for (int j = 0; j < count_b; j++) begin
      wait_copy(5 + j, b[j]);
      peer_write(5 + j, b[j]);
    end

    // one close in the set, from the lane under test
    case (kind)
      WAKE_S: begin
        snoop_held.delete(a[0]);
        wait_cycles(60);
      end
      WAKE_W: begin
        // a[0]'s way is freed without a close, then a requester's
        // writeback closes the other install
        cpl_min = 250;
        cpl_max = 250;
        snoop_held.delete(a[0]);
        wait_cycles(40);
        peer_writeback(5 + waker, b[waker]);
        wait_cycles(50);
      end
      WAKE_P: begin
        // a[0]'s requester writes back before its completion, which then
        // closes the entry with no install
        cpl_min = 120;
        cpl_max = 120;
        snoop_held.delete(a[0]);
        wait_copy(7, a[0]);
        peer_write(7, a[0]);
        peer_writeback(7, a[0]);
        wait_cycles(160);
      end
      default: begin
        // the requester's writeback meets its woken install
        snoop_held.delete(a[0]);
        wait_cycles(gap);
        peer_writeback(5, b[0]);
        wait_cycles(60);
      end
    endcase

    // probes of the installed lines, then every hold released
    cpl_min = 20;
    cpl_max = 20;
    for (int j = 0; j < count_b; j++)
      send_request(4, OP_RDSHARED, b[j], 4'b0001);
    wait_cycles(40);
    for (int i = 0; i < 4; i++)
      snoop_held.delete(a[i]);
    for (int k = 0; k < parked; k++)
      snoop_held.delete(park_line[k]);
    drain();
  endtask

  task automatic run_installs();
    int parked;
    bit b_first;
    int waker;
    int round;
    int most;
    peer_latency        = 12;
    home_latency        = 8;
    model.install_limit = 80;
    model.stall_limit   = 600;
    most = table_entries - 6;
    park_line.delete();
    for (int k = 0; k < most; k++)
      park_line.push_back(tag_line(k % 8, 240 + k / 8, 0));
    pool = park_line;
    preload(4'b1111);

    // the lower install takes entry target, or the upper one for the last
    round = 0;
    for (int kind = WAKE_S; kind <= WAKE_RACE; kind++) begin
      for (int target = 0; target < table_entries; target += kind == WAKE_RACE ? 4 : 1) begin
        b_first = target <= most;
        parked  = b_first ? target : target - 4;
        if (parked > most)
          parked = most;
        waker = target == table_entries - 1 ? 0 : 1;
        install_round(round, kind, parked, b_first, waker, target / 4);
        round++;
      end
    end
    $display("installs: %0d rounds, %0d install waits, %0d back-invalidates, %0d writeback retries", round,
             model.install_waits, model.count[EV_BACKINVS], model.count[EV_WBRETRIES]);
    model.install_limit = 0;
    model.stall_limit   = 0;
  endtask

  initial begin
    cycle           = 0;
    ring_cycle      = 0;
    errors          = 0;
    finished        = 0;
    version         = 0;
    table_entries   = 64;
    sweep_cycles    = 256;
    in_reset        = 0;
    reset_rise      = 0;
    reset_fall      = 0;
    link_hold       = 0;
    latency_on      = 0;
    latency_worst   = 0;
    measure_on      = 0;
    workload_next   = 0;
    ring_check_on   = 1;
    ring_live_from  = 8;
    ring_take_edge  = 0;
    ring_drv1       = '0;
    ring_drv2       = '0;
    ring_passed     = 0;
    watchdog_cycles = 60000;
    read_age_limit  = 5000;
    age_reported    = 0;
    hook_wb_on      = 0;
    hook_wb_line    = '0;
    foreach (next_txn[i])
      next_txn[i] = 0;
    model = new();
    default_knobs();
    bench_reset();
    scan_en       = 1'b0;
    scan_in       = '0;
    ring_node_id  = NODE_ID;
    ring_in_valid    = 1'b0;
    ring_in_flit     = '0;
    nx_ring_in_valid = 1'b0;
    nx_ring_in_flit  = '0;
    drive_idle();
    req_valid        = 1'b0;
    req_hdr          = '0;
    rsp_hdr_valid    = 1'b0;
    rsp_hdr          = '0;
    rsp_data_valid   = 1'b0;
    rsp_data         = '0;
    snp_credit       = 1'b0;
    fwd_credit_hdr   = 1'b0;
    fwd_credit_data  = 1'b0;
    home_credit_hdr  = 1'b0;
    home_credit_data = 1'b0;
    home_cpl_valid   = 1'b0;
    home_cpl         = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (test == "reset_min")
      watchdog_cycles = 150000;
    seed = 64'h2545_F491_4F6C_DD1D;
    foreach (test[i])
      seed = (seed ^ longint'(test[i])) * 64'd1099511628211;
    if (seed == 0)
      seed = 1;

    #(period_ns * 10.3);
    rst_ring_n = 1'b1;
    #(period_ns * 2.1);
    rst_core_n = 1'b1;
    wait_ready();
    read_id();

    case (test)
      "workload":   run_workload();
      "burst":      run_burst();
      "races":      run_races();
      "sets":       run_sets();
      "hammer":     run_hammer();
      "starve":     run_starve();
      "random":     run_random();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "reset_min":  run_reset_min();
      "registers":  run_registers();
      "installs":   run_installs();
      default:      fail($sformatf("no run named %s", test));
    endcase
    drain();
    model.final_check();
    check_counters("end of run");
    finish_run();
  end

endmodule
