// ============================================================================
// pfa_ref_pkg.sv  Transaction-level reference model and scoreboard
// ============================================================================

package pfa_ref_pkg;

  // ==========================================================================
  // Message encoding
  // ==========================================================================
  localparam logic [3:0] OP_RDSHARED  = 4'h1;
  localparam logic [3:0] OP_RDUNIQUE  = 4'h2;
  localparam logic [3:0] OP_WB        = 4'h3;
  localparam logic [3:0] OP_SNPRSP    = 4'h4;
  localparam logic [3:0] OP_FWDDATA   = 4'h5;
  localparam logic [3:0] OP_RETRY     = 4'h6;
  localparam logic [3:0] OP_FWDNOTICE = 4'h7;
  localparam logic [3:0] OP_SNPINV    = 4'h8;
  localparam logic [3:0] OP_WBACK     = 4'h9;
  localparam logic [3:0] OP_WBRETRY   = 4'hA;

  localparam int CH_SNP  = 0;
  localparam int CH_FWD  = 1;
  localparam int CH_HOME = 2;

  localparam int LANE_S = 0;
  localparam int LANE_W = 1;
  localparam int LANE_C = 2;
  localparam int LANE_P = 3;

  localparam int ST_FREE     = 0;
  localparam int ST_FORWARD  = 1;
  localparam int ST_BACKINV  = 2;
  localparam int ST_WAITCPL  = 3;
  localparam int ST_INSTWAIT = 4;

  localparam int EV_REQUESTS  = 0;
  localparam int EV_FORWARDS  = 1;
  localparam int EV_HOMEREADS = 2;
  localparam int EV_RETRIES   = 3;
  localparam int EV_WBHOME    = 4;
  localparam int EV_WBSTALE   = 5;
  localparam int EV_WBRETRIES = 6;
  localparam int EV_BACKINVS  = 7;
  localparam int EV_COMPLETES = 8;
  localparam int EV_ERRORS    = 9;

  // Stage D follows the ingress credit pulse by one cycle, and a completion
  // seen at the port reaches stage D three cycles later at the earliest.
  localparam int CREDIT_TO_D = 1;
  localparam int CPL_TO_D    = 3;
  localparam int WAKE_TO_D   = 3;

  typedef struct packed {
    logic [3:0]       opcode;
    logic [2:0]       src;
    logic [2:0]       dst;
    logic [7:0]       txn;
    logic [5:0]       entry;
    logic [3:0]       sectors;
    logic [3:0]       dirty;
    logic [15:0]      attr;
    logic [38:0]      line;
    logic [3:0][31:0] ver;
  } msg_t;

  function automatic logic [127:0] hdr_pack(msg_t m);
    logic [127:0] h;
    h          = '0;
    h[3:0]     = m.opcode;
    h[6:4]     = m.src;
    h[9:7]     = m.dst;
    h[17:10]   = m.txn;
    h[23:18]   = m.entry;
    h[27:24]   = m.sectors;
    h[31:28]   = m.dirty;
    h[47:32]   = m.attr;
    h[86:48]   = m.line;
    return h;
  endfunction

  function automatic msg_t hdr_unpack(logic [127:0] h);
    msg_t m;
    m         = '0;
    m.opcode  = h[3:0];
    m.src     = h[6:4];
    m.dst     = h[9:7];
    m.txn     = h[17:10];
    m.entry   = h[23:18];
    m.sectors = h[27:24];
    m.dirty   = h[31:28];
    m.attr    = h[47:32];
    m.line    = h[86:48];
    return m;
  endfunction

  function automatic logic [95:0] snp_pack(msg_t m);
    logic [95:0] s;
    s        = '0;
    s[3:0]   = m.opcode;
    s[6:4]   = m.dst;
    s[12:7]  = m.entry;
    s[51:13] = m.line;
    return s;
  endfunction

  function automatic msg_t snp_unpack(logic [95:0] s);
    msg_t m;
    m        = '0;
    m.opcode = s[3:0];
    m.dst    = s[6:4];
    m.entry  = s[12:7];
    m.line   = s[51:13];
    return m;
  endfunction

  // Every data flit carries a version number and is otherwise derived from
  // its line and sector, so a flit delivered to the wrong message is caught.
  function automatic logic [255:0] flit_make(logic [38:0] line, int sector, logic [31:0] ver);
    logic [255:0] f;
    f[31:0]    = ver;
    f[63:32]   = ~ver;
    f[95:64]   = line[31:0];
    f[127:96]  = {23'd0, sector[1:0], line[38:32]};
    f[159:128] = ver * 32'h9E37_79B9 + 32'h0000_1001 * sector;
    f[191:160] = line[31:0] ^ 32'h5A5A_A5A5;
    f[223:192] = ver ^ {line[38:23], line[15:0]};
    f[255:224] = 32'hC0DE_0000 | (sector << 8) | ver[7:0];
    return f;
  endfunction

  function automatic bit flit_check(logic [255:0] f, logic [38:0] line, int sector, output logic [31:0] ver);
    ver = f[31:0];
    return f === flit_make(line, sector, ver);
  endfunction

  function automatic int popcount4(logic [3:0] v);
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_RDSHARED:  return "RdShared";
      OP_RDUNIQUE:  return "RdUnique";
      OP_WB:        return "Wb";
      OP_SNPRSP:    return "SnpRsp";
      OP_FWDDATA:   return "FwdData";
      OP_RETRY:     return "Retry";
      OP_FWDNOTICE: return "FwdNotice";
      OP_SNPINV:    return "SnpInv";
      OP_WBACK:     return "WbAck";
      OP_WBRETRY:   return "WbRetry";
      default:      return $sformatf("op%0h", op);
    endcase
  endfunction

  function automatic string msg_text(msg_t m);
    return $sformatf("%s src %0d dst %0d txn %0d entry %0d sectors %b dirty %b attr %h line %h ver %h/%h/%h/%h",
                     op_name(m.opcode), m.src, m.dst, m.txn, m.entry, m.sectors, m.dirty,
                     m.attr, m.line, m.ver[0], m.ver[1], m.ver[2], m.ver[3]);
  endfunction

  function automatic int set_of(logic [38:0] line);
    return int'(line[10:0]);
  endfunction

  // ==========================================================================
  // Lane operations and table entries
  // ==========================================================================
  typedef struct packed {
    msg_t    m;
    longint  arrive;
    longint  d;
    int      seq;
  } op_t;

  typedef struct packed {
    int          state;
    logic [38:0] line;
    int          requester;
    logic [7:0]  txn;
    logic [3:0]  kind;
    logic [3:0]  mask;
    logic [15:0] attr;
    int          target;
    bit          noinstall;
    bit          cpl_seen;
    longint      free_d;
  } entry_t;

  // A completion or a woken install waits here until the timeline reaches it
  typedef struct packed {
    int      entry;
    longint  d;
    longint  arrive;
    int      seq_cut;
    bit      wake;
    bit      again;
  } cpl_t;

  // An install that closed an entry, with the request sequence number below
  // which a request may still have seen the entry open
  typedef struct packed {
    logic [38:0] line;
    int          seq_cut;
  } close_t;

  // ==========================================================================
  // Per-line message queues
  // ==========================================================================
  // One queue per channel and kind: some simulators mishandle a queue
  // reached through an array index on another object's member
  class pfa_ref_line;
    msg_t   expect_snp[$];
    msg_t   expect_fwd[$];
    msg_t   expect_home[$];
    msg_t   seen_snp[$];
    msg_t   seen_fwd[$];
    msg_t   seen_home[$];
    longint cycle_snp[$];
    longint cycle_fwd[$];
    longint cycle_home[$];

    function int expect_size(int ch);
      case (ch)
        CH_SNP:  return expect_snp.size();
        CH_FWD:  return expect_fwd.size();
        default: return expect_home.size();
      endcase
    endfunction

    function int seen_size(int ch);
      case (ch)
        CH_SNP:  return seen_snp.size();
        CH_FWD:  return seen_fwd.size();
        default: return seen_home.size();
      endcase
    endfunction

    function msg_t expect_at(int ch, int i);
      case (ch)
        CH_SNP:  return expect_snp[i];
        CH_FWD:  return expect_fwd[i];
        default: return expect_home[i];
      endcase
    endfunction

    function msg_t seen_at(int ch, int i);
      case (ch)
        CH_SNP:  return seen_snp[i];
        CH_FWD:  return seen_fwd[i];
        default: return seen_home[i];
      endcase
    endfunction

    function longint seen_cycle(int ch);
      case (ch)
        CH_SNP:  return cycle_snp[0];
        CH_FWD:  return cycle_fwd[0];
        default: return cycle_home[0];
      endcase
    endfunction

    function void push_expect(int ch, msg_t m);
      case (ch)
        CH_SNP:  expect_snp.push_back(m);
        CH_FWD:  expect_fwd.push_back(m);
        default: expect_home.push_back(m);
      endcase
    endfunction

    function void push_seen(int ch, msg_t m, longint cycle);
      case (ch)
        CH_SNP: begin
          seen_snp.push_back(m);
          cycle_snp.push_back(cycle);
        end
        CH_FWD: begin
          seen_fwd.push_back(m);
          cycle_fwd.push_back(cycle);
        end
        default: begin
          seen_home.push_back(m);
          cycle_home.push_back(cycle);
        end
      endcase
    endfunction

    function void pop_expect(int ch);
      case (ch)
        CH_SNP:  void'(expect_snp.pop_front());
        CH_FWD:  void'(expect_fwd.pop_front());
        default: void'(expect_home.pop_front());
      endcase
    endfunction

    function void pop_seen(int ch);
      case (ch)
        CH_SNP: begin
          void'(seen_snp.pop_front());
          void'(cycle_snp.pop_front());
        end
        CH_FWD: begin
          void'(seen_fwd.pop_front());
          void'(cycle_fwd.pop_front());
        end
        default: begin
          void'(seen_home.pop_front());
          void'(cycle_home.pop_front());
        end
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class pfa_ref;
    int          entries;
    longint      now;
    int          errors;
    int          error_limit;
    bit          counting;
    longint      count[10];
    longint      forwards_seen;
    int          req_seq;

    entry_t      ent[64];
    int          line_ent[longint];
    int          dir[longint];
    longint      set_lines[int][$];
    pfa_ref_line lines[longint];

    op_t         lane_q[4][$];
    cpl_t        cpl_q[$];
    close_t      closes[$];
    longint      wait_since;
    longint      install_since;
    int          stall_limit;
    int          install_limit;
    bit          late_reported;
    bit          stuck;
    bit          redo;
    longint      order_same;
    longint      order_s_first;
    longint      install_waits;
    op_t         last_s[longint];

    function new();
      entries       = 64;
      error_limit   = 20;
      stall_limit   = 0;
      install_limit = 0;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("[%0d] ERROR model: %s", now, text);
    endfunction

    function void bump(int event_number);
      if (counting)
        count[event_number]++;
    endfunction

    // ------------------------------------------------------------------------
    // Core reset drops every transaction and the directory
    // ------------------------------------------------------------------------
    function void reset();
      foreach (ent[e]) begin
        ent[e]        = '0;
        ent[e].state  = ST_FREE;
        ent[e].free_d = -1;
      end
      line_ent.delete();
      dir.delete();
      set_lines.delete();
      lines.delete();
      for (int lane = 0; lane < 4; lane++)
        lane_q[lane].delete();
      cpl_q.delete();
      closes.delete();
      last_s.delete();
      counting   = 1;
      foreach (count[i])
        count[i] = 0;
      wait_since    = -1;
      install_since = -1;
      late_reported = 0;
      stuck         = 0;
    endfunction

    function void clear_counts(int mask);
      foreach (count[i])
        if (mask[i])
          count[i] = 0;
    endfunction

    function pfa_ref_line line_of(logic [38:0] line);
      pfa_ref_line lq;
      if (lines.exists(line))
        lq = lines[line];
      else begin
        lq          = new();
        lines[line] = lq;
      end
      return lq;
    endfunction

    // ------------------------------------------------------------------------
    // Inputs seen at the ports
    // ------------------------------------------------------------------------
    function void add_request(longint cycle, msg_t m);
      op_t op;
      op        = '0;
      op.m      = m;
      op.arrive = cycle;
      op.d      = -1;
      op.seq    = req_seq++;
      lane_q[LANE_P].push_back(op);
    endfunction

    function void add_response(longint cycle, msg_t m);
      op_t op;
      op        = '0;
      op.m      = m;
      op.arrive = cycle;
      op.d      = -1;
      if (m.opcode == OP_SNPRSP)
        lane_q[LANE_S].push_back(op);
      else
        lane_q[LANE_W].push_back(op);
    endfunction

    // Dates the oldest undated operation of a lane from its credit pulse
    function void add_credit(longint cycle, int lane);
      foreach (lane_q[lane][i]) begin
        if (lane_q[lane][i].d < 0) begin
          lane_q[lane][i].d = cycle + CREDIT_TO_D;
          return;
        end
      end
      fail($sformatf("credit on lane %0d with no operation waiting for it", lane));
    endfunction

    function int dated_requests();
      int n;
      n = 0;
      foreach (lane_q[LANE_P][i])
        if (lane_q[LANE_P][i].d >= 0)
          n++;
      return n;
    endfunction

    function void add_completion(longint cycle, int entry);
      cpl_t c;
      c         = '0;
      c.entry   = entry;
      c.arrive  = cycle;
      c.d       = cycle + CPL_TO_D;
      c.seq_cut = req_seq + 2;
      c.wake    = 0;
      cpl_q.push_back(c);
      if (entry < 64 && ent[entry].state == ST_WAITCPL)
        ent[entry].cpl_seen = 1;
    endfunction

    function int next_undated_seq();
      foreach (lane_q[LANE_P][i])
        if (lane_q[LANE_P][i].d < 0)
          return lane_q[LANE_P][i].seq;
      return req_seq;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs seen at the ports
    // ------------------------------------------------------------------------
    function void observe(longint cycle, int channel, msg_t m);
      pfa_ref_line lq;
      lq = line_of(m.line);
      if (m.opcode == OP_SNPINV && channel == CH_SNP && int'(m.entry) >= entries)
        fail($sformatf("SnpInv names entry %0d beyond the %0d entries", m.entry, entries));
      if (lq.expect_size(channel) > 0) begin
        compare(lq.expect_at(channel, 0), m, channel);
        lq.pop_expect(channel);
      end
      else begin
        lq.push_seen(channel, m, cycle);
      end
    endfunction

    function void expect_msg(int channel, msg_t m);
      pfa_ref_line lq;
      lq = line_of(m.line);
      if (lq.seen_size(channel) > 0) begin
        compare(m, lq.seen_at(channel, 0), channel);
        lq.pop_seen(channel);
        end
      else
        lq.push_expect(channel, m);
    endfunction

    function void compare(msg_t want, msg_t got, int channel);
      msg_t w;
      msg_t g;
      w = want;
      g = got;
      for (int k = 0; k < 4; k++) begin
        if (!w.sectors[k])
          w.ver[k] = '0;
        if (!g.sectors[k])
          g.ver[k] = '0;
      end
      if (w !== g)
        fail($sformatf("channel %0d line %h: expected %s, seen %s", channel, want.line,
                       msg_text(want), msg_text(got)));
    endfunction

    // ------------------------------------------------------------------------
    // Table and directory helpers
    // ------------------------------------------------------------------------
    function bit entry_usable(int e, longint d);
      return e < entries && ent[e].state == ST_FREE && ent[e].free_d < d;
    endfunction

    function int free_count(longint d);
      int n;
      n = 0;
      for (int e = 0; e < entries; e++)
        if (entry_usable(e, d))
          n++;
      return n;
    endfunction

    function void open_entry(int e, int state, logic [38:0] line, longint d);
      ent[e]        = '0;
      ent[e].state  = state;
      ent[e].line   = line;
      ent[e].free_d = -1;
      line_ent[line] = e;
    endfunction

    function void close_entry(int e, longint d, bit by_install, int seq_cut);
      int set_key;
      close_t c;
      set_key = set_of(ent[e].line);
      if (line_ent.exists(ent[e].line))
        if (line_ent[ent[e].line] == e)
          line_ent.delete(ent[e].line);
      if (by_install) begin
        c.line    = ent[e].line;
        c.seq_cut = seq_cut;
        closes.push_back(c);
      end
      ent[e]        = '0;
      ent[e].state  = ST_FREE;
      ent[e].free_d = d;
      wake_set(set_key, d);
    endfunction

    function void wake_set(int set_key, longint d);
      cpl_t c;
      for (int e = 0; e < entries; e++) begin
        if (ent[e].state == ST_INSTWAIT && set_of(ent[e].line) == set_key) begin
          c         = '0;
          c.entry   = e;
          c.d       = d + WAKE_TO_D;
          c.arrive  = d;
          c.seq_cut = req_seq + 2;
          c.wake    = 1;
          cpl_q.push_back(c);
        end
      end
    endfunction

    function void dir_set(logic [38:0] line, int owner);
      if (!dir.exists(line))
        set_lines[set_of(line)].push_back(line);
      dir[line] = owner;
    endfunction

    function void dir_clear(logic [38:0] line);
      int set_key;
      if (!dir.exists(line))
        return;
      dir.delete(line);
      set_key = set_of(line);
      foreach (set_lines[set_key][i]) begin
        if (set_lines[set_key][i] == line) begin
          set_lines[set_key].delete(i);
          break;
        end
      end
    endfunction

    function int owner_of(logic [38:0] line);
      if (!dir.exists(line))
        return -1;
      return dir[line];
    endfunction

    // Installs that the model has applied but that a request with this
    // sequence number may still have found undone
    function bit install_uncertain(logic [38:0] line, int seq);
      foreach (closes[i])
        if (closes[i].line == line && seq < closes[i].seq_cut)
          return 1;
      return 0;
    endfunction

    function int uncertain_frees(int seq);
      int n;
      n = 0;
      foreach (closes[i])
        if (seq < closes[i].seq_cut)
          n++;
      return n;
    endfunction

    function void prune_closes();
      int oldest;
      oldest = lane_q[LANE_P].size() > 0 ? lane_q[LANE_P][0].seq : req_seq;
      while (closes.size() > 0 && closes[0].seq_cut <= oldest)
        void'(closes.pop_front());
    endfunction

    function bit later_request_to(logic [38:0] line);
      for (int i = 1; i < lane_q[LANE_P].size(); i++)
        if (lane_q[LANE_P][i].m.line == line)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Timeline: operations resolve in stage D order, S before W before P
    // ------------------------------------------------------------------------
    function void step(longint cycle, bit final_pass);
      longint best_d;
      int     best_rank;
      int     best_lane;
      int     best_cpl;
      int     rank;
      bit     done;
      int     passes;
      now    = cycle;
      passes = 0;
      if (stuck)
        return;
      forever begin
        // a timeline that never settles is a model fault, not a hang
        passes++;
        if (passes > 100000) begin
          fail("timeline does not settle");
          report_waiting();
          stuck = 1;
          break;
        end
        best_rank = -1;
        best_d    = 0;
        best_lane = -1;
        best_cpl  = -1;
        foreach (lane_q[lane]) begin
          if (lane == LANE_C || lane_q[lane].size() == 0 || lane_q[lane][0].d < 0)
            continue;
          rank = lane;
          if (best_rank < 0 || lane_q[lane][0].d < best_d || (lane_q[lane][0].d == best_d && rank < best_rank)) begin
            best_d    = lane_q[lane][0].d;
            best_rank = rank;
            best_lane = lane;
          end
        end
        foreach (cpl_q[i]) begin
          if (best_rank < 0 || cpl_q[i].d < best_d || (cpl_q[i].d == best_d && LANE_C < best_rank)) begin
            best_d    = cpl_q[i].d;
            best_rank = LANE_C;
            best_lane = LANE_C;
            best_cpl  = i;
          end
        end
        if (best_lane < 0)
          break;
        if (best_d > cycle && !final_pass)
          break;
        redo = 0;
        case (best_lane)
          LANE_S:  done = do_snprsp(lane_q[LANE_S][0]);
          LANE_W:  done = do_wb(lane_q[LANE_W][0]);
          LANE_C:  done = do_completion(best_cpl, final_pass);
          default: done = do_request(lane_q[LANE_P][0], final_pass);
        endcase
        if (redo)
          continue;
        if (!done) begin
          if (wait_since < 0)
            wait_since = cycle;
          break;
        end
        wait_since = -1;
        if (best_lane == LANE_C) begin
          cpl_q.delete(best_cpl);
          install_since = -1;
        end
        else
          void'(lane_q[best_lane].pop_front());
        prune_closes();
      end

      // with free-running egress credits nothing may wait long
      if (!final_pass && !late_reported && stall_limit > 0 && wait_since >= 0 && cycle - wait_since > stall_limit) begin
        late_reported = 1;
        fail($sformatf("resolution stalled for %0d cycles", cycle - wait_since));
        report_waiting();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Request resolution (P lane)
    // ------------------------------------------------------------------------
    function bit do_request(op_t r, bit final_pass);
      pfa_ref_line lq;
      msg_t        m;
      msg_t        seen;
      logic [38:0] line;
      bit          open;
      bit          uncertain;
      bit          have_retry;
      bit          have_home;
      bit          have_snp;
      bit          retry_ok;
      bit          needs_entry;
      bit          forward_ok;
      bit          evidence;
      int          owner;
      int          free_now;
      int          e;

      m    = r.m;
      line = m.line;
      lq   = line_of(line);

      have_retry = lq.expect_size(CH_FWD) == 0 && lq.seen_size(CH_FWD) > 0 &&
                   lq.seen_at(CH_FWD, 0).opcode == OP_RETRY && lq.seen_at(CH_FWD, 0).dst == m.src &&
                   lq.seen_at(CH_FWD, 0).txn == m.txn;
      have_home  = lq.expect_size(CH_HOME) == 0 && lq.seen_size(CH_HOME) > 0 &&
                   (lq.seen_at(CH_HOME, 0).opcode == OP_RDSHARED || lq.seen_at(CH_HOME, 0).opcode == OP_RDUNIQUE) &&
                   lq.seen_at(CH_HOME, 0).src == m.src && lq.seen_at(CH_HOME, 0).txn == m.txn;
      have_snp   = lq.expect_size(CH_SNP) == 0 && lq.seen_size(CH_SNP) > 0 &&
                   lq.seen_at(CH_SNP, 0).opcode == OP_SNPINV;
      if (!have_retry && !have_home && !have_snp)
        return 0;

      // line state as the request finds it
      open      = line_ent.exists(line);
      uncertain = install_uncertain(line, r.seq);
      owner     = owner_of(line);
      free_now  = free_count(r.d);
      if (!open && owner == int'(m.src))
        needs_entry = m.opcode == OP_RDUNIQUE;
      else
        needs_entry = owner >= 0 || m.opcode == OP_RDUNIQUE;
      retry_ok = open || uncertain || (needs_entry && free_now - uncertain_frees(r.seq) <= 0);

      // A home read or FwdData for this request next to a SnpInv of its line
      // comes after the forward, so the SnpInv belongs to this request.
      forward_ok = !open && owner >= 0 && owner != int'(m.src);
      evidence   = have_home || forward_seen(lq, m.src, m.txn);
      if (have_snp && have_home && forward_ok)
        have_home = 0;

      // an entry that the model still holds may have closed by an install
      if (!have_retry && have_home && lq.seen_at(CH_HOME, 0).opcode == OP_RDUNIQUE &&
          pull_install(int'(lq.seen_at(CH_HOME, 0).entry), r.d))
        return 0;
      if (!have_retry && !have_home && pull_install(int'(lq.seen_at(CH_SNP, 0).entry), r.d))
        return 0;
      if (!have_retry && !have_home && !evidence && retry_ok && later_request_to(line) && !final_pass &&
          now - lq.seen_cycle(CH_SNP) < 400)
        return 0;
      bump(EV_REQUESTS);

      // Retry
      if (have_retry) begin
        seen = lq.seen_at(CH_FWD, 0);
        if (!retry_ok)
          fail($sformatf("Retry to peer %0d txn %0d for %s line %h is not a legal outcome (owner %0d, open %0b, %0d entries free)",
                         m.src, m.txn, op_name(m.opcode), line, owner, open, free_now));
        if (seen.src != 0 || seen.entry != 0 || seen.dirty != 0 || seen.sectors != m.sectors ||
            seen.attr != m.attr)
          fail($sformatf("Retry fields wrong: %s for request %s", msg_text(seen), msg_text(m)));
        lq.pop_seen(CH_FWD);
        if (!open && !uncertain && owner == int'(m.src))
          dir_clear(line);
        bump(EV_RETRIES);
        return 1;
      end

      // read sent home
      if (have_home) begin
        seen = lq.seen_at(CH_HOME, 0);
        if (open || !(owner < 0 || owner == int'(m.src)))
          fail($sformatf("%s to home for line %h, which is %s", op_name(seen.opcode), line,
                         open ? "open" : $sformatf("owned by peer %0d", owner)));
        if (seen.opcode != m.opcode || seen.sectors != m.sectors || seen.attr != m.attr ||
            seen.dst != 0 || seen.dirty != 0)
          fail($sformatf("home read fields wrong: %s for request %s", msg_text(seen), msg_text(m)));
        if (owner == int'(m.src))
          dir_clear(line);
        if (seen.opcode == OP_RDUNIQUE) begin
          e = int'(seen.entry);
          if (!entry_usable(e, r.d))
            fail($sformatf("RdUnique home takes entry %0d, which is not free (state %0d)", e,
                           e < 64 ? ent[e].state : -1));
          open_entry(e, ST_WAITCPL, line, r.d);
          ent[e].requester = m.src;
          ent[e].txn       = m.txn;
          ent[e].kind      = m.opcode;
          ent[e].mask      = m.sectors;
          ent[e].attr      = m.attr;
        end
        else if (seen.entry != 0)
          fail($sformatf("RdShared home carries entry %0d", seen.entry));
        lq.pop_seen(CH_HOME);
        bump(EV_HOMEREADS);
        return 1;
      end

      // forward opened
      seen = lq.seen_at(CH_SNP, 0);
      e    = int'(seen.entry);
      if (open || owner < 0 || owner == int'(m.src) || int'(seen.dst) != owner || !entry_usable(e, r.d))
        fail($sformatf("SnpInv %s is not a legal outcome of %s from peer %0d (owner %0d, open %0b, entry state %0d)",
                       msg_text(seen), op_name(m.opcode), m.src, owner, open, e < 64 ? ent[e].state : -1));
      lq.pop_seen(CH_SNP);
      if (e < 64) begin
        open_entry(e, ST_FORWARD, line, r.d);
        ent[e].requester = m.src;
        ent[e].txn       = m.txn;
        ent[e].kind      = m.opcode;
        ent[e].mask      = m.sectors;
        ent[e].attr      = m.attr;
        ent[e].target    = seen.dst;
      end
      bump(EV_FORWARDS);
      forwards_seen++;
      return 1;
    endfunction

    function bit forward_seen(pfa_ref_line lq, logic [2:0] src, logic [7:0] txn);
      msg_t x;
      for (int i = 0; i < lq.seen_size(CH_FWD); i++) begin
        x = lq.seen_at(CH_FWD, i);
        if (x.opcode == OP_FWDDATA && x.dst == src && x.txn == txn)
          return 1;
      end
      return 0;
    endfunction

    // A SnpInv may be a back-invalidate of a completion that the model has
    // not reached yet; it is then resolved ahead of the request
    function bit pull_install(int e, longint d);
      foreach (cpl_q[i]) begin
        if (cpl_q[i].entry == e && e < 64 && (ent[e].state == ST_WAITCPL || ent[e].state == ST_INSTWAIT)) begin
          cpl_q[i].d = d - 1;
          redo       = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Snoop response resolution (S lane)
    // ------------------------------------------------------------------------
    function bit do_snprsp(op_t s);
      msg_t        m;
      msg_t        x;
      int          e;
      logic [38:0] line;
      logic [3:0]  held;
      logic [3:0]  dirty;
      bit          covers;

      m     = s.m;
      e     = int'(m.entry);
      held  = m.sectors;
      dirty = m.dirty;
      if (e >= entries || !(ent[e].state == ST_FORWARD || ent[e].state == ST_BACKINV) ||
          ent[e].target != int'(m.src)) begin
        bump(EV_ERRORS);
        return 1;
      end
      line         = ent[e].line;
      last_s[line] = s;

      if (ent[e].state == ST_BACKINV) begin
        if (dirty != 0) begin
          x = wb_home(m.src, dirty, line, m.ver);
          expect_msg(CH_HOME, x);
          bump(EV_WBHOME);
        end
        close_entry(e, s.d, 0, 0);
        return 1;
      end

      covers = held != 0 && (ent[e].mask & ~held) == 0;
      if (covers && ent[e].kind == OP_RDSHARED) begin
        x         = '0;
        x.opcode  = OP_FWDDATA;
        x.src     = m.src;
        x.dst     = ent[e].requester;
        x.txn     = ent[e].txn;
        x.sectors = ent[e].mask;
        x.attr    = ent[e].attr;
        x.line    = line;
        x.ver     = m.ver;
        expect_msg(CH_FWD, x);
        x         = '0;
        x.opcode  = OP_FWDNOTICE;
        x.src     = m.src;
        x.dst     = ent[e].requester;
        x.txn     = ent[e].txn;
        x.sectors = dirty;
        x.dirty   = dirty;
        x.attr    = ent[e].attr;
        x.line    = line;
        x.ver     = m.ver;
        expect_msg(CH_HOME, x);
        dir_clear(line);
        close_entry(e, s.d, 0, 0);
      end
      else if (covers) begin
        x         = '0;
        x.opcode  = OP_FWDDATA;
        x.src     = m.src;
        x.dst     = ent[e].requester;
        x.txn     = ent[e].txn;
        x.sectors = held;
        x.dirty   = dirty;
        x.attr    = ent[e].attr;
        x.line    = line;
        x.ver     = m.ver;
        expect_msg(CH_FWD, x);
        dir_set(line, ent[e].requester);
        close_entry(e, s.d, 0, 0);
      end
      else begin
        if (dirty != 0) begin
          x = wb_home(m.src, dirty, line, m.ver);
          expect_msg(CH_HOME, x);
          bump(EV_WBHOME);
        end
        x         = '0;
        x.opcode  = ent[e].kind;
        x.src     = ent[e].requester;
        x.txn     = ent[e].txn;
        x.sectors = ent[e].mask;
        x.attr    = ent[e].attr;
        x.line    = line;
        x.entry   = ent[e].kind == OP_RDUNIQUE ? e[5:0] : 6'd0;
        expect_msg(CH_HOME, x);
        bump(EV_HOMEREADS);
        dir_clear(line);
        if (ent[e].kind == OP_RDUNIQUE) begin
          ent[e].state     = ST_WAITCPL;
          ent[e].noinstall = 0;
          ent[e].cpl_seen  = 0;
        end
        else
          close_entry(e, s.d, 0, 0);
      end
      return 1;
    endfunction

    function msg_t wb_home(logic [2:0] src, logic [3:0] sectors, logic [38:0] line, logic [3:0][31:0] ver);
      msg_t x;
      x         = '0;
      x.opcode  = OP_WB;
      x.src     = src;
      x.sectors = sectors;
      x.dirty   = sectors;
      x.line    = line;
      x.ver     = ver;
      return x;
    endfunction

    function msg_t snp_msg(logic [3:0] opcode, logic [2:0] dst, logic [38:0] line);
      msg_t x;
      x        = '0;
      x.opcode = opcode;
      x.dst    = dst;
      x.line   = line;
      return x;
    endfunction

    // ------------------------------------------------------------------------
    // Writeback resolution (W lane)
    // ------------------------------------------------------------------------
    function bit do_wb(op_t w);
      msg_t        m;
      logic [38:0] line;
      int          e;
      int          p;

      m    = w.m;
      line = m.line;
      p    = int'(m.src);
      if (last_s.exists(line)) begin
        if (last_s[line].m.src == m.src && last_s[line].d == w.d)
          order_same++;
        else if (last_s[line].m.src == m.src && last_s[line].d < w.d && w.arrive < last_s[line].arrive)
          order_s_first++;
      end
      if (line_ent.exists(line)) begin
        e = line_ent[line];
        if ((ent[e].state == ST_FORWARD || ent[e].state == ST_BACKINV) && ent[e].target == p) begin
          expect_msg(CH_SNP, snp_msg(OP_WBRETRY, m.src, line));
          bump(EV_WBRETRIES);
        end
        else if ((ent[e].state == ST_WAITCPL || ent[e].state == ST_INSTWAIT) && ent[e].requester == p) begin
          expect_msg(CH_HOME, wb_home(m.src, m.sectors, line, m.ver));
          expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
          bump(EV_WBHOME);
          if (ent[e].state == ST_WAITCPL)
            ent[e].noinstall = 1;
          else
            close_entry(e, w.d, 0, 0);
        end
        else begin
          expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
          bump(EV_WBSTALE);
        end
      end
      else if (owner_of(line) == p) begin
        expect_msg(CH_HOME, wb_home(m.src, m.sectors, line, m.ver));
        expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
        bump(EV_WBHOME);
        dir_clear(line);
      end
      else begin
        expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
        bump(EV_WBSTALE);
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Completions and installs (P lane, ahead of requests)
    // ------------------------------------------------------------------------
    function bit do_completion(int index, bit final_pass);
      cpl_t        c;
      longint      later;
      int          e;
      int          set_key;
      logic [38:0] line;
      logic [38:0] victim;
      pfa_ref_line lq;
      bit          found;

      c = cpl_q[index];
      e = c.entry;
      if (!c.wake && !c.again) begin
        bump(EV_COMPLETES);
        if (e >= entries || ent[e].state != ST_WAITCPL) begin
          bump(EV_ERRORS);
          return 1;
        end
        if (ent[e].noinstall) begin
          close_entry(e, c.d, 1, c.seq_cut);
          return 1;
        end
        // later passes of this completion only retry the install
        cpl_q[index].again = 1;
      end
      else if (c.wake && ent[e].state != ST_INSTWAIT)
        return 1;
      else if (c.again && ent[e].state != ST_WAITCPL && ent[e].state != ST_INSTWAIT)
        return 1;

      line    = ent[e].line;
      set_key = set_of(line);
      if (!set_lines.exists(set_key) || set_lines[set_key].size() < 4) begin
        dir_set(line, ent[e].requester);
        close_entry(e, c.d, 1, c.seq_cut);
        return 1;
      end

      // the set is full: a victim without an open entry, or wait
      found = 0;
      foreach (set_lines[set_key][i])
        if (!line_ent.exists(set_lines[set_key][i]))
          found = 1;
      if (!found) begin
        if (ent[e].state != ST_INSTWAIT)
          install_waits++;
        ent[e].state = ST_INSTWAIT;
        return 1;
      end
      foreach (set_lines[set_key][i]) begin
        victim = set_lines[set_key][i];
        if (line_ent.exists(victim))
          continue;
        lq = line_of(victim);
        if (lq.expect_size(CH_SNP) == 0 && lq.seen_size(CH_SNP) > 0 &&
            lq.seen_at(CH_SNP, 0).opcode == OP_SNPINV && int'(lq.seen_at(CH_SNP, 0).entry) == e) begin
          if (int'(lq.seen_at(CH_SNP, 0).dst) != owner_of(victim))
            fail($sformatf("back-invalidate of line %h goes to peer %0d, owner is %0d", victim,
                           lq.seen_at(CH_SNP, 0).dst, owner_of(victim)));
          lq.pop_seen(CH_SNP);
          ent[e].state  = ST_BACKINV;
          ent[e].target = owner_of(victim);
          ent[e].line   = victim;
          line_ent.delete(line);
          line_ent[victim] = e;
          dir_clear(victim);
          dir_set(line, ent[e].requester);
          bump(EV_BACKINVS);
          return 1;
        end
      end
      // With no back-invalidate seen, the install may have come after a
      // snoop response or writeback that freed a way of the set.
      later = -1;
      for (int lane = 0; lane < 2; lane++)
        foreach (lane_q[lane][i])
          if (lane_q[lane][i].d >= c.d && set_of(lane_q[lane][i].m.line) == set_key)
            if (later < 0 || lane_q[lane][i].d < later)
              later = lane_q[lane][i].d;
      if (later >= 0) begin
        cpl_q[index].d = later;
        redo           = 1;
        return 0;
      end
      if (final_pass)
        fail($sformatf("install of line %h by entry %0d needs a back-invalidate that never came", line, e));
      if (install_since < 0)
        install_since = now;
      if (!final_pass && !late_reported && install_limit > 0 && now - install_since > install_limit) begin
        late_reported = 1;
        fail($sformatf("install of line %h by entry %0d has waited %0d cycles for its back-invalidate", line, e,
                       now - install_since));
      end
      return final_pass;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    function bit quiet();
      for (int lane = 0; lane < 4; lane++)
        if (lane_q[lane].size() > 0)
          return 0;
      if (cpl_q.size() > 0)
        return 0;
      foreach (lines[k])
        for (int ch = 0; ch < 3; ch++)
          if (lines[k].expect_size(ch) > 0 || lines[k].seen_size(ch) > 0)
            return 0;
      return 1;
    endfunction

    function int open_entries();
      int n;
      n = 0;
      for (int e = 0; e < entries; e++)
        if (ent[e].state != ST_FREE)
          n++;
      return n;
    endfunction

    function void report_waiting();
      for (int lane = 0; lane < 4; lane++)
        if (lane_q[lane].size() > 0)
          $display("[%0d] model lane %0d holds %0d, first d %0d %s", now, lane, lane_q[lane].size(),
                   lane_q[lane][0].d, msg_text(lane_q[lane][0].m));
      foreach (cpl_q[i])
        $display("[%0d] model completion entry %0d d %0d wake %0b state %0d line %h", now, cpl_q[i].entry,
                 cpl_q[i].d, cpl_q[i].wake, ent[cpl_q[i].entry].state, ent[cpl_q[i].entry].line);
    endfunction

    function void final_check();
      step(now, 1);
      for (int lane = 0; lane < 4; lane++)
        if (lane_q[lane].size() > 0)
          fail($sformatf("lane %0d keeps %0d operations unresolved, first %s", lane, lane_q[lane].size(),
                         msg_text(lane_q[lane][0].m)));
      foreach (lines[k]) begin
        for (int ch = 0; ch < 3; ch++) begin
          for (int i = 0; i < lines[k].expect_size(ch); i++)
            fail($sformatf("channel %0d: expected message never seen: %s", ch, msg_text(lines[k].expect_at(ch, i))));
          for (int i = 0; i < lines[k].seen_size(ch); i++)
            fail($sformatf("channel %0d: message with no cause: %s", ch, msg_text(lines[k].seen_at(ch, i))));
        end
      end
    endfunction

  endclass

endpackage
