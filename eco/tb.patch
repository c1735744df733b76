--- a/model/pfa_ref_pkg.sv
+++ b/model/pfa_ref_pkg.sv
@@ -32,6 +32,7 @@
   localparam int ST_BACKINV  = 2;
   localparam int ST_WAITCPL  = 3;
   localparam int ST_INSTWAIT = 4;
+  localparam int ST_DRAIN    = 5;
 
   localparam int EV_REQUESTS  = 0;
   localparam int EV_FORWARDS  = 1;
@@ -185,6 +186,7 @@
     bit          noinstall;
     bit          cpl_seen;
     longint      free_d;
+    longint      open_d;
   } entry_t;
 
   // A completion or a woken install waits here until the timeline reaches it
@@ -345,7 +347,20 @@
     longint      install_waits;
     op_t         last_s[longint];
 
+    // late change: forwards completed by their owner's writeback
+    bit          late;
+    longint      completes_shared;
+    longint      completes_unique;
+    longint      completes_next;
+    longint      drain_closes;
+    longint      drain_writebacks;
+    longint      drain_stale;
+    longint      complete_d[int];
+    longint      set_write_d[int];
+    longint      meets[int];
+
     function new();
+      late          = 1;
       entries       = 64;
       error_limit   = 20;
       stall_limit   = 0;
@@ -385,6 +400,8 @@
       cpl_q.delete();
       closes.delete();
       last_s.delete();
+      complete_d.delete();
+      set_write_d.delete();
       counting   = 1;
       foreach (count[i])
         count[i] = 0;
@@ -541,6 +558,7 @@
       ent[e].state  = state;
       ent[e].line   = line;
       ent[e].free_d = -1;
+      ent[e].open_d = d;
       line_ent[line] = e;
     endfunction
 
@@ -792,8 +810,10 @@
             seen.attr != m.attr)
           fail($sformatf("Retry fields wrong: %s for request %s", msg_text(seen), msg_text(m)));
         lq.pop_seen(CH_FWD);
-        if (!open && !uncertain && owner == int'(m.src))
+        if (!open && !uncertain && owner == int'(m.src)) begin
           dir_clear(line);
+          note_set_write(line, r.d);
+        end
         bump(EV_RETRIES);
         return 1;
       end
@@ -807,8 +827,10 @@
         if (seen.opcode != m.opcode || seen.sectors != m.sectors || seen.attr != m.attr ||
             seen.dst != 0 || seen.dirty != 0)
           fail($sformatf("home read fields wrong: %s for request %s", msg_text(seen), msg_text(m)));
-        if (owner == int'(m.src))
+        if (owner == int'(m.src)) begin
           dir_clear(line);
+          note_set_write(line, r.d);
+        end
         if (seen.opcode == OP_RDUNIQUE) begin
           e = int'(seen.entry);
           if (!entry_usable(e, r.d))
@@ -888,6 +910,10 @@
       e     = int'(m.entry);
       held  = m.sectors;
       dirty = m.dirty;
+      if (e < entries && ent[e].state == ST_DRAIN && ent[e].target == int'(m.src)) begin
+        drain_close(e, s);
+        return 1;
+      end
       if (e >= entries || !(ent[e].state == ST_FORWARD || ent[e].state == ST_BACKINV) ||
           ent[e].target != int'(m.src)) begin
         bump(EV_ERRORS);
@@ -1016,7 +1042,10 @@
       end
       if (line_ent.exists(line)) begin
         e = line_ent[line];
-        if ((ent[e].state == ST_FORWARD || ent[e].state == ST_BACKINV) && ent[e].target == p) begin
+        if (late && ent[e].state == ST_FORWARD && ent[e].target == p && ent[e].mask != 0 &&
+            (ent[e].mask & ~m.sectors) == 0)
+          complete_by_wb(e, w);
+        else if ((ent[e].state == ST_FORWARD || ent[e].state == ST_BACKINV) && ent[e].target == p) begin
           expect_msg(CH_SNP, snp_msg(OP_WBRETRY, m.src, line));
           bump(EV_WBRETRIES);
         end
@@ -1029,9 +1058,17 @@
           else
             close_entry(e, w.d, 0, 0);
         end
+        else if (ent[e].state == ST_DRAIN && ent[e].kind == OP_RDUNIQUE && ent[e].requester == p) begin
+          expect_msg(CH_HOME, wb_home(m.src, m.sectors, line, m.ver));
+          expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
+          bump(EV_WBHOME);
+          drain_writebacks++;
+        end
         else begin
           expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
           bump(EV_WBSTALE);
+          if (ent[e].state == ST_DRAIN)
+            drain_stale++;
         end
       end
       else if (owner_of(line) == p) begin
@@ -1047,6 +1084,83 @@
       return 1;
     endfunction
 
+    // The owner's writeback carries every requested sector and completes the
+    // forward. The directory keeps naming the owner until its snoop response
+    // drains the entry.
+    function void complete_by_wb(int e, op_t w);
+      msg_t        m;
+      msg_t        x;
+      logic [38:0] line;
+      int          set_key;
+      m         = w.m;
+      line      = ent[e].line;
+      x         = '0;
+      x.opcode  = OP_FWDDATA;
+      x.src     = m.src;
+      x.dst     = ent[e].requester;
+      x.txn     = ent[e].txn;
+      x.sectors = ent[e].kind == OP_RDSHARED ? ent[e].mask : m.sectors;
+      x.dirty   = ent[e].kind == OP_RDSHARED ? 4'b0 : m.sectors;
+      x.attr    = ent[e].attr;
+      x.line    = line;
+      x.ver     = m.ver;
+      expect_msg(CH_FWD, x);
+      if (ent[e].kind == OP_RDSHARED) begin
+        expect_msg(CH_HOME, wb_home(m.src, m.sectors, line, m.ver));
+        bump(EV_WBHOME);
+        completes_shared++;
+      end
+      else
+        completes_unique++;
+      expect_msg(CH_SNP, snp_msg(OP_WBACK, m.src, line));
+      ent[e].state = ST_DRAIN;
+      if (w.d == ent[e].open_d + 1)
+        completes_next++;
+
+      // distance to a directory write of the P lane in the same set
+      set_key             = set_of(line);
+      complete_d[set_key] = w.d;
+      if (set_write_d.exists(set_key) && w.d - set_write_d[set_key] <= 3)
+        meets[int'(set_write_d[set_key] - w.d)]++;
+    endfunction
+
+    // The owner's snoop response closes a draining entry with the directory
+    // change of a covering response and sends no FwdData
+    function void drain_close(int e, op_t s);
+      msg_t        m;
+      msg_t        x;
+      logic [38:0] line;
+      m            = s.m;
+      line         = ent[e].line;
+      last_s[line] = s;
+      if (ent[e].kind == OP_RDSHARED) begin
+        x         = '0;
+        x.opcode  = OP_FWDNOTICE;
+        x.src     = m.src;
+        x.dst     = ent[e].requester;
+        x.txn     = ent[e].txn;
+        x.sectors = m.dirty;
+        x.dirty   = m.dirty;
+        x.attr    = ent[e].attr;
+        x.line    = line;
+        x.ver     = m.ver;
+        expect_msg(CH_HOME, x);
+        dir_clear(line);
+      end
+      else
+        dir_set(line, ent[e].requester);
+      close_entry(e, s.d, 0, 0);
+      drain_closes++;
+    endfunction
+
+    function void note_set_write(logic [38:0] line, longint d);
+      int set_key;
+      set_key              = set_of(line);
+      set_write_d[set_key] = d;
+      if (complete_d.exists(set_key) && d - complete_d[set_key] <= 3)
+        meets[int'(d - complete_d[set_key])]++;
+    endfunction
+
     // ------------------------------------------------------------------------
     // Completions and installs (P lane, ahead of requests)
     // ------------------------------------------------------------------------
@@ -1084,6 +1198,7 @@
       set_key = set_of(line);
       if (!set_lines.exists(set_key) || set_lines[set_key].size() < 4) begin
         dir_set(line, ent[e].requester);
+        note_set_write(line, c.d);
         close_entry(e, c.d, 1, c.seq_cut);
         return 1;
       end
@@ -1117,6 +1232,7 @@
           line_ent[victim] = e;
           dir_clear(victim);
           dir_set(line, ent[e].requester);
+          note_set_write(line, c.d);
           bump(EV_BACKINVS);
           return 1;
         end
--- a/tb/pfa_tb.sv
+++ b/tb/pfa_tb.sv
@@ -93,6 +93,7 @@
   localparam logic [2:0] NODE_ID = 3'd5;
 
   string   test;
+  string   revision;
   pfa_ref  model;
   longint  cycle;
   int      errors;
@@ -3155,6 +3156,744 @@
     model.stall_limit   = 0;
   endtask
 
+  // ==========================================================================
+  // Late change: forwards completed by the owner's writeback
+  // ==========================================================================
+  typedef longint tally_t[9];
+
+  string tally_names[9] = '{"RdShared completions", "RdUnique completions", "drain closes",
+                            "writebacks home while draining", "stale writebacks to a draining entry",
+                            "WBSTALE", "WBRETRIES", "WBHOME", "ERRORS"};
+
+  function automatic tally_t tally();
+    tally_t t;
+    t = '{model.completes_shared, model.completes_unique, model.drain_closes, model.drain_writebacks,
+          model.drain_stale, model.count[EV_WBSTALE], model.count[EV_WBRETRIES], model.count[EV_WBHOME],
+          model.count[EV_ERRORS]};
+    return t;
+  endfunction
+
+  // every case states how far each tally must move
+  function automatic void expect_tally(string what, tally_t prior, tally_t moves);
+    tally_t now;
+    now = tally();
+    for (int i = 0; i < 9; i++)
+      if (now[i] - prior[i] != moves[i])
+        fail($sformatf("%s: %s moved by %0d, %0d expected", what, tally_names[i], now[i] - prior[i], moves[i]));
+  endfunction
+
+  function automatic void peer_write_sectors(int peer, logic [38:0] line, logic [3:0] sectors);
+    copy_t            c;
+    logic [3:0][31:0] g;
+    if (!copies.exists(pkey(peer, line))) begin
+      fail($sformatf("peer %0d holds no copy of line %h to write", peer, line));
+      return;
+    end
+    c = copies[pkey(peer, line)];
+    g = gold_of(line);
+    for (int k = 0; k < 4; k++) begin
+      if (sectors[k] && c.held[k]) begin
+        version++;
+        c.ver[k]   = version;
+        c.dirty[k] = 1'b1;
+        g[k]       = version;
+      end
+    end
+    copies[pkey(peer, line)] = c;
+    gold[line] = g;
+  endfunction
+
+  function automatic int snoop_entry(int peer, logic [38:0] line);
+    foreach (snoops[i])
+      if (snoops[i].peer == peer && snoops[i].line == line)
+        return snoops[i].entry;
+    return -1;
+  endfunction
+
+  // answers a held snoop now, ahead of its due cycle
+  function automatic bit answer_now(int peer, logic [38:0] line);
+    snoop_held.delete(line);
+    foreach (snoops[i]) begin
+      if (snoops[i].peer == peer && snoops[i].line == line) begin
+        if (!answer_snoop(snoops[i]))
+          return 0;
+        snoops.delete(i);
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic int other_peer(int a, int b, int c = -1);
+    for (int p = 0; p < 8; p++)
+      if (p != a && p != b && p != c)
+        return p;
+    return 0;
+  endfunction
+
+  task automatic wait_wb_answer(int peer, logic [38:0] line, int limit = 200);
+    for (int i = 0; i < limit; i++) begin
+      if (!wbufs.exists(pkey(peer, line)))
+        return;
+      @(negedge clk_core);
+    end
+    fail($sformatf("writeback of line %h by peer %0d not answered", line, peer));
+  endtask
+
+  task automatic check_open(string where);
+    logic [31:0] value;
+    reg_read(8'h03, value);
+    if (int'(value[5:0]) != model.open_entries())
+      fail($sformatf("%s: STATUS reads %0d open entries, the model holds %0d", where, value[5:0],
+                     model.open_entries()));
+  endtask
+
+  function automatic void stray_snoop_response(int peer, int entry, logic [38:0] line, logic [3:0] sectors);
+    msg_t m;
+    m         = '0;
+    m.opcode  = OP_SNPRSP;
+    m.src     = peer[2:0];
+    m.entry   = entry[5:0];
+    m.sectors = sectors;
+    m.dirty   = sectors;
+    m.line    = line;
+    m.ver     = gold_of(line);
+    rsp_q.push_back(m);
+  endfunction
+
+  // requester's copy after the forward: the requested sectors clean, or
+  // every written sector dirty and exclusive
+  task automatic late_copy_check(string what, logic [3:0] kind, int requester, logic [38:0] line,
+                                 logic [3:0] written, logic [3:0] mask);
+    copy_t c;
+    wait_copy(requester, line, 100);
+    if (!copies.exists(pkey(requester, line)))
+      return;
+    c = copies[pkey(requester, line)];
+    if (kind == OP_RDSHARED && (c.excl || c.held != mask))
+      fail($sformatf("%s: requester holds %b, exclusive %0b", what, c.held, c.excl));
+    if (kind == OP_RDUNIQUE && (!c.excl || c.held != written || c.dirty != written))
+      fail($sformatf("%s: requester holds %b dirty %b, exclusive %0b", what, c.held, c.dirty, c.excl));
+  endtask
+
+  // The owner's snoop is held, so that its writeback meets the open forward.
+  // With answer_early the snoop response follows one header behind, with the
+  // writeback's data. Otherwise it comes after the writeback's answer, and the
+  // line is probed first. The base revision answers WbRetry, and the snoop
+  // response then completes the forward.
+  task automatic late_complete(logic [3:0] kind, logic [38:0] line, int owner, int requester, logic [3:0] held,
+                               logic [3:0] written, logic [3:0] mask, bit answer_early, bit stray);
+    tally_t     prior;
+    string      what;
+    int         prober;
+    int         stranger;
+    int         entry;
+    longint     forwards;
+    longint     retries;
+    logic [3:0] probe_mask;
+    what       = $sformatf("%s forward of line %h, writeback %b for request %b", op_name(kind), line, written,
+                           mask);
+    prober     = other_peer(owner, requester);
+    stranger   = other_peer(owner, requester, prober);
+    probe_mask = written & -written;
+    acquire(owner, line, held, 0);
+    peer_write_sectors(owner, line, written);
+    forwards = model.forwards_seen;
+    snoop_held[line] = 1;
+    send_request(requester, kind, line, mask);
+    wait_snoop_at(owner, line);
+    entry  = snoop_entry(owner, line);
+    prior = tally();
+    peer_writeback(owner, line);
+    if (answer_early) begin
+      if (!answer_now(owner, line))
+        fail($sformatf("%s: snoop could not be answered", what));
+    end
+    if (answer_early || model.late)
+      late_copy_check(what, kind, requester, line, written, mask);
+
+    // draining line: requests retried, a stranger's snoop response and a
+    // home completion naming the entry counted as errors
+    if (!answer_early) begin
+      wait_wb_answer(owner, line);
+      wait_cycles(10);
+      check_open($sformatf("%s, draining", what));
+      retries = model.count[EV_RETRIES];
+      send_request(prober, OP_RDSHARED, line, probe_mask);
+      for (int i = 0; i < 60 && model.count[EV_RETRIES] == retries; i++)
+        wait_cycles(1);
+      if (model.count[EV_RETRIES] == retries)
+        fail($sformatf("%s: request to the draining line was not retried", what));
+      if (stray) begin
+        stray_snoop_response(stranger, entry, line, 4'b0000);
+        cpl_events.push_back('{due: cycle, entry: entry});
+        wait_cycles(30);
+        check_open($sformatf("%s, after a stranger's snoop response", what));
+      end
+      snoop_held.delete(line);
+      if (!model.late)
+        late_copy_check(what, kind, requester, line, written, mask);
+    end
+    drain();
+    if (model.late)
+      expect_tally(what, prior, '{kind == OP_RDSHARED, kind == OP_RDUNIQUE, 1, 0, 0, 0, 0, kind == OP_RDSHARED,
+                                  2 * stray});
+    else
+      expect_tally(what, prior, '{0, 0, 0, 0, 0, 0, 1, 0, 2 * stray});
+
+    // the directory as the completion left it
+    if (answer_early) begin
+      send_request(prober, OP_RDSHARED, line, probe_mask);
+      drain();
+    end
+    if (model.forwards_seen - forwards != (kind == OP_RDUNIQUE ? 2 : 1))
+      fail($sformatf("%s: %0d forwards for the request and the probe", what, model.forwards_seen - forwards));
+    check_open($sformatf("%s, closed", what));
+  endtask
+
+  // The requester writes back while its RdUnique entry drains. The drained
+  // snoop response then names the requester, which holds nothing, so the
+  // retried probe is forwarded to it and goes home.
+  task automatic late_drain_writeback(logic [38:0] line, int owner, int requester, bit at_data);
+    tally_t     prior;
+    string      what;
+    int         prober;
+    longint     retries;
+    longint     forwards;
+    longint     home_reads;
+    what   = $sformatf("RdUnique requester's writeback of draining line %h", line);
+    prober = other_peer(owner, requester);
+    if (!model.late) begin
+      $display("late: %s does not occur in the base revision, not run", what);
+      return;
+    end
+    acquire(owner, line, 4'b0011, 0);
+    peer_write_sectors(owner, line, 4'b0011);
+    snoop_held[line] = 1;
+    forwards = model.forwards_seen;
+    send_request(requester, OP_RDUNIQUE, line, 4'b0001);
+    wait_snoop_at(owner, line);
+    prior      = tally();
+    home_reads = model.count[EV_HOMEREADS];
+    if (at_data)
+      hook_data_line.push_back(line);
+    peer_writeback(owner, line);
+    if (at_data) begin
+      wait_cycles(60);
+      hook_data_line.delete();
+    end
+    else begin
+      wait_copy(requester, line, 100);
+      wait_cycles(4);
+      peer_write_sectors(requester, line, 4'b0010);
+      peer_writeback(requester, line);
+    end
+    wait_wb_answer(requester, line);
+    wait_cycles(10);
+    check_open($sformatf("%s, draining", what));
+
+    retries = model.count[EV_RETRIES];
+    send_request(prober, OP_RDSHARED, line, 4'b0011);
+    wait_cycles(40);
+    if (model.count[EV_RETRIES] == retries)
+      fail($sformatf("%s: request to the draining line was not retried", what));
+    snoop_held.delete(line);
+    drain();
+    expect_tally(what, prior, '{0, 1, 1, 1, 0, 0, 0, 1, 0});
+    if (copies.exists(pkey(requester, line)))
+      fail($sformatf("%s: requester still holds the line", what));
+    if (model.forwards_seen - forwards != 2 || model.count[EV_HOMEREADS] - home_reads != 1)
+      fail($sformatf("%s: %0d forwards and %0d home reads for the request and the probe, 2 and 1 expected", what,
+                     model.forwards_seen - forwards, model.count[EV_HOMEREADS] - home_reads));
+  endtask
+
+  // A writeback that misses a requested sector gets WbRetry, and the snoop
+  // response then carries its data home
+  task automatic late_partial(logic [3:0] kind, logic [38:0] line, int owner, int requester, logic [3:0] held,
+                              logic [3:0] written, logic [3:0] mask);
+    tally_t prior;
+    string  what;
+    what = $sformatf("%s forward of line %h, partial writeback %b for request %b", op_name(kind), line, written,
+                     mask);
+    acquire(owner, line, held, 0);
+    peer_write_sectors(owner, line, written);
+    snoop_held[line] = 1;
+    send_request(requester, kind, line, mask);
+    wait_snoop_at(owner, line);
+    prior = tally();
+    peer_writeback(owner, line);
+    wait_wb_answer(owner, line);
+    wait_cycles(10);
+    check_open($sformatf("%s, forward still open", what));
+    snoop_held.delete(line);
+    drain();
+    expect_tally(what, prior, '{0, 0, 0, 0, 0, 0, 1, 1, 0});
+    if (!copies.exists(pkey(requester, line)))
+      fail($sformatf("%s: requester got no data", what));
+  endtask
+
+  // The snoop response goes one header ahead of the writeback, so the
+  // writeback resolves after it and is stale
+  task automatic late_wb_after_snoop(logic [3:0] kind, logic [38:0] line, logic [3:0] written);
+    tally_t prior;
+    msg_t   m;
+    string  what;
+    what = $sformatf("%s forward of line %h, writeback %b after the snoop response", op_name(kind), line, written);
+    acquire(5, line, 4'b0011, 0);
+    peer_write_sectors(5, line, written);
+    snoop_held[line] = 1;
+    send_request(6, kind, line, 4'b0001);
+    wait_snoop_at(5, line);
+    prior = tally();
+    peer_writeback(5, line);
+    if (!answer_now(5, line) || rsp_q.size() != 2 || rsp_q[1].opcode != OP_SNPRSP)
+      fail($sformatf("%s could not be set up", what));
+    else begin
+      m = rsp_q.pop_back();
+      rsp_q.push_front(m);
+    end
+    drain();
+    expect_tally(what, prior, '{0, 0, 0, 0, 0, 1, 0, 0, 0});
+  endtask
+
+  // A stale writeback from the previous owner meets a forward to the next
+  // one, while it is open or after the next owner's writeback has completed
+  // it. The stale writeback is held back in the link adapter.
+  task automatic late_other_writer(logic [38:0] line, bit draining);
+    tally_t prior;
+    msg_t   stale;
+    string  what;
+    what = $sformatf("peer 0's writeback to line %h %s", line,
+                     draining ? "draining after peer 1's writeback" : "with a forward open to peer 1");
+    acquire(0, line, 4'b0011, 0);
+    peer_write_sectors(0, line, 4'b0011);
+    peer_writeback(0, line);
+    stale = rsp_q.pop_back();
+    send_request(1, OP_RDUNIQUE, line, 4'b0001);
+    wait_copy(1, line, 100);
+    wait_cycles(4);
+    peer_write_sectors(1, line, 4'b0010);
+    snoop_held[line] = 1;
+    send_request(2, OP_RDSHARED, line, 4'b0001);
+    wait_snoop_at(1, line);
+    if (draining) begin
+      peer_writeback(1, line);
+      wait_wb_answer(1, line);
+    end
+    prior = tally();
+    rsp_q.push_back(stale);
+    wait_wb_answer(0, line);
+    wait_cycles(10);
+    check_open($sformatf("%s, open", what));
+    snoop_held.delete(line);
+    drain();
+    expect_tally(what, prior, '{0, 0, draining && model.late, 0, draining && model.late, 1, 0, 0, 0});
+  endtask
+
+  // The owner's covering writeback and a RdUnique from a third peer resolve
+  // in one cycle: the writeback's four flits hold it in stage I until the
+  // request joins it. The completion's FwdData and the request's Retry go to
+  // one line on the forward channel, and must leave in that order.
+  task automatic late_wb_with_request(logic [38:0] line, int owner, int requester, int latecomer);
+    tally_t prior;
+    string  what;
+    longint wb_leave;
+    longint request_leave;
+    what = $sformatf("covering writeback and RdUnique of line %h in one cycle", line);
+    acquire(owner, line, 4'b1111, 0);
+    peer_write_sectors(owner, line, 4'b1111);
+    snoop_held[line] = 1;
+    prior = tally();
+
+    // RdShared, the writeback a cycle later, the RdUnique two after that
+    send_request(requester, OP_RDSHARED, line, 4'b0100);
+    wait_cycles(1);
+    peer_writeback(owner, line);
+    wait_cycles(2);
+    send_request(latecomer, OP_RDUNIQUE, line, 4'b0001);
+    wb_leave      = -1;
+    request_leave = -1;
+    for (int i = 0; i < 20; i++) begin
+      wait_cycles(1);
+      if (rsp_credit_wb)
+        wb_leave = cycle;
+      if (req_credit)
+        request_leave = cycle;
+    end
+    if (wb_leave < 0 || wb_leave != request_leave)
+      fail($sformatf("%s could not be set up: credits of the writeback in cycle %0d, of the request in cycle %0d",
+                     what, wb_leave, request_leave));
+
+    wait_cycles(20);
+    snoop_held.delete(line);
+    drain();
+    if (model.late)
+      expect_tally(what, prior, '{1, 0, 1, 0, 0, 0, 0, 1, 0});
+    else
+      expect_tally(what, prior, '{0, 0, 0, 0, 0, 0, 1, 0, 0});
+  endtask
+
+  // A core reset while the completion is under way or the entry drains. A
+  // snoop response for the dropped entry is then a protocol error.
+  task automatic late_reset(logic [3:0] kind, int offset, int round);
+    logic [38:0] line;
+    int          entry;
+    line = make_line(round % 8, 232 + round, 41);
+    acquire(2, line, 4'b0011, 0);
+    peer_write_sectors(2, line, 4'b0011);
+    snoop_held[line] = 1;
+    send_request(3, kind, line, 4'b0001);
+    wait_snoop_at(2, line);
+    entry = snoop_entry(2, line);
+    peer_writeback(2, line);
+    wait_cycles(offset);
+    if (offset >= 40)
+      check_open($sformatf("line %h draining prior the core reset", line));
+    core_reset(4);
+    wait_ready();
+    check_counters($sformatf("core reset %0d cycles into a %s completion", offset, op_name(kind)));
+    stray_snoop_response(2, entry, line, 4'b0011);
+    drain();
+    if (model.count[EV_ERRORS] != 1)
+      fail($sformatf("snoop response for entry %0d dropped by the core reset counted %0d times as an error",
+                     entry, model.count[EV_ERRORS]));
+
+    // the swept directory sends the line home
+    send_request(4, kind, line, 4'b0001);
+    drain();
+    if (model.count[EV_HOMEREADS] != 1 || model.count[EV_FORWARDS] != 0)
+      fail($sformatf("line %h after the core reset: %0d home reads, %0d forwards", line,
+                     model.count[EV_HOMEREADS], model.count[EV_FORWARDS]));
+  endtask
+
+  // The writeback crosses the request: it resolves up to two cycles ahead of
+  // the forward, with it, or later, including the cycle right after it.
+  task automatic late_crossing(logic [3:0] kind, int gap, int round);
+    logic [38:0] line;
+    line = make_line(round % 8, 200 + round, 31);
+    acquire(3, line, 4'b0011, 0);
+    peer_write_sectors(3, line, 4'b0011);
+    if (gap < 0) begin
+      peer_writeback(3, line);
+      wait_cycles(-gap);
+      send_request(4, kind, line, 4'b0001);
+    end
+    else begin
+      send_request(4, kind, line, 4'b0001);
+      wait_cycles(gap);
+      peer_writeback(3, line);
+    end
+    drain();
+  endtask
+
+  // A completion and a directory write of the P lane in one set, a few
+  // cycles apart: a request from the owner of another line of the set, or
+  // an install. Probes afterwards show that neither write undid the other.
+  task automatic late_set_write(logic [3:0] kind, bit install, int offset, int round);
+    logic [38:0] line;
+    logic [38:0] other;
+    line  = make_line(round % 8, 176 + round, 21);
+    other = make_line(round % 8, 176 + round, 22);
+    acquire(1, line, 4'b0011, 0);
+    peer_write_sectors(1, line, 4'b0011);
+    if (install) begin
+      cpl_min = 50000;
+      cpl_max = 50000;
+      send_request(6, OP_RDUNIQUE, other, 4'b0001);
+      wait_copy(6, other, 100);
+      cpl_min = 6;
+      cpl_max = 12;
+      if (cpl_events.size() != 1) begin
+        fail($sformatf("set write round %0d: %0d completions pending, one expected", round, cpl_events.size()));
+        return;
+      end
+    end
+    else
+      acquire(6, other, 4'b0001, 0);
+    snoop_held[line] = 1;
+    send_request(2, kind, line, 4'b0001);
+    wait_snoop_at(1, line);
+    wait_cycles(4);
+
+    if (offset < 0) begin
+      set_write_now(install, other);
+      wait_cycles(-offset);
+      peer_writeback(1, line);
+    end
+    else begin
+      peer_writeback(1, line);
+      wait_cycles(offset);
+      set_write_now(install, other);
+    end
+    wait_cycles(30);
+    snoop_held.delete(line);
+    drain();
+
+    send_request(4, OP_RDSHARED, line, 4'b0001);
+    send_request(5, OP_RDSHARED, other, 4'b0001);
+    drain();
+  endtask
+
+  function automatic void set_write_now(bit install, logic [38:0] other);
+    if (install)
+      cpl_events[0].due = cycle;
+    else begin
+      copies.delete(pkey(6, other));
+      send_request(6, OP_RDSHARED, other, 4'b0001);
+    end
+  endfunction
+
+  // A draining entry holds its way, which still names the owner, so an
+  // install into the full set waits for the close. The drained snoop
+  // response then clears the way after a RdShared and takes the install, or
+  // names the requester after a RdUnique, whose line becomes the victim.
+  task automatic late_victim(logic [3:0] kind, int round);
+    logic [38:0] way_line[4];
+    logic [38:0] fresh;
+    longint      waits;
+    longint      backinvs;
+    string       what;
+    what = $sformatf("install beside a line draining after a %s completion", op_name(kind));
+    for (int i = 0; i < 4; i++) begin
+      way_line[i] = make_line(4, 150 + round, 50 + i);
+      acquire(i, way_line[i], i == 0 ? 4'b0011 : 4'b0001, 0);
+    end
+    fresh = make_line(4, 150 + round, 60);
+    peer_write_sectors(0, way_line[0], 4'b0011);
+    snoop_held[way_line[0]] = 1;
+    send_request(4, kind, way_line[0], 4'b0001);
+    wait_snoop_at(0, way_line[0]);
+    peer_writeback(0, way_line[0]);
+    wait_wb_answer(0, way_line[0]);
+    for (int i = 1; i < 4; i++) begin
+      snoop_held[way_line[i]] = 1;
+      send_request(5, OP_RDSHARED, way_line[i], 4'b0001);
+    end
+    wait_cycles(30);
+
+    waits    = model.install_waits;
+    backinvs = model.count[EV_BACKINVS];
+    cpl_min  = 20;
+    cpl_max  = 20;
+    send_request(6, OP_RDUNIQUE, fresh, 4'b0001);
+    wait_cycles(80);
+    check_open($sformatf("%s, draining", what));
+    if (model.install_waits - waits != 1)
+      fail($sformatf("%s: %0d install waits", what, model.install_waits - waits));
+    if (kind == OP_RDSHARED) begin
+      send_request(7, OP_RDSHARED, fresh, 4'b0001);
+      wait_cycles(60);
+    end
+
+    snoop_held.delete(way_line[0]);
+    wait_cycles(60);
+    for (int i = 1; i < 4; i++)
+      snoop_held.delete(way_line[i]);
+    drain();
+    cpl_min = 6;
+    cpl_max = 12;
+    if (model.count[EV_BACKINVS] - backinvs != (kind == OP_RDUNIQUE ? 1 : 0))
+      fail($sformatf("%s: %0d back-invalidates", what, model.count[EV_BACKINVS] - backinvs));
+  endtask
+
+  // The victim's owner writes back every sector of the install's request
+  // into its back-invalidate, which still gets WbRetry
+  task automatic late_backinv_writeback(int round);
+    logic [38:0] way_line[4];
+    logic [38:0] fresh;
+    tally_t      prior;
+    string       what;
+    what = "covering writeback into a back-invalidate";
+    for (int i = 0; i < 4; i++) begin
+      way_line[i] = make_line(4, 154 + round, 50 + i);
+      acquire(i, way_line[i], i == 0 ? 4'b0011 : 4'b0001, 0);
+      snoop_held[way_line[i]] = 1;
+    end
+    fresh = make_line(4, 154 + round, 60);
+    peer_write_sectors(0, way_line[0], 4'b0011);
+    for (int i = 1; i < 4; i++)
+      send_request(5, OP_RDSHARED, way_line[i], 4'b0001);
+    wait_cycles(30);
+    cpl_min = 20;
+    cpl_max = 20;
+    send_request(6, OP_RDUNIQUE, fresh, 4'b0001);
+    wait_snoop_at(0, way_line[0], 100);
+    cpl_min = 6;
+    cpl_max = 12;
+    prior = tally();
+    peer_writeback(0, way_line[0]);
+    wait_wb_answer(0, way_line[0]);
+    wait_cycles(10);
+    check_open($sformatf("%s, open", what));
+    for (int i = 0; i < 4; i++)
+      snoop_held.delete(way_line[i]);
+    drain();
+    expect_tally(what, prior, '{0, 0, 0, 0, 0, 0, 1, 1, 0});
+  endtask
+
+  // Covering writebacks complete forwards held in every table entry. The
+  // table takes the lowest free entry, so forwards opened in turn with their
+  // snoops held fill it from entry 0. Odd rounds send each transaction id
+  // inverted and swap the kinds, so that every bit of every entry's txn, and
+  // of the attr made from it, reaches a completion's FwdData as 0 and as 1.
+  task automatic late_every_entry(int round);
+    logic [38:0] line[$];
+    int          owner[$];
+    int          requester[$];
+    logic [3:0]  kind[$];
+    logic [3:0]  written[$];
+    logic [3:0]  mask[$];
+    logic [7:0]  txn;
+    tally_t      prior;
+    int          shared;
+    string       what;
+    what   = $sformatf("covering writebacks into all %0d table entries, round %0d", table_entries, round);
+    shared = 0;
+
+    // lines owned in turn
+    for (int e = 0; e < table_entries; e++) begin
+      line.push_back(make_line(e % 8, 96 + e, 75 + round));
+      owner.push_back(e % 8);
+      requester.push_back((e + 1 + (e + round) % 7) % 8);
+      kind.push_back(e % 2 == round % 2 ? OP_RDSHARED : OP_RDUNIQUE);
+      written.push_back(4'((e + 5 * round) % 15 + 1));
+      mask.push_back(e % 3 == 0 ? written[e] : written[e] & -written[e]);
+      if (kind[e] == OP_RDSHARED)
+        shared++;
+      send_request(owner[e], OP_RDUNIQUE, line[e], 4'b1111);
+    end
+    drain();
+    foreach (line[e])
+      peer_write_sectors(owner[e], line[e], written[e]);
+
+    // forwards in entry order
+    foreach (line[e]) begin
+      txn = 8'(e * 75) ^ (round % 2 == 0 ? 8'h5A : 8'hA5);
+      next_txn[requester[e]] = int'(txn);
+      snoop_held[line[e]] = 1;
+      send_request(requester[e], kind[e], line[e], mask[e]);
+      if (read_of[pkey(requester[e], line[e])] != int'(txn))
+        fail($sformatf("%s: request of line %h took txn %0d, %0d wanted", what, line[e],
+                       read_of[pkey(requester[e], line[e])], txn));
+    end
+    foreach (line[e]) begin
+      wait_snoop_at(owner[e], line[e]);
+      if (snoop_entry(owner[e], line[e]) != e)
+        fail($sformatf("%s: forward of line %h holds entry %0d, %0d expected", what, line[e],
+                       snoop_entry(owner[e], line[e]), e));
+    end
+
+    // covering writebacks, then the snoops
+    prior = tally();
+    foreach (line[e])
+      peer_writeback(owner[e], line[e]);
+    foreach (line[e])
+      wait_wb_answer(owner[e], line[e]);
+    wait_cycles(10);
+    check_open($sformatf("%s, draining", what));
+    foreach (line[e])
+      snoop_held.delete(line[e]);
+    drain();
+    if (model.late)
+      expect_tally(what, prior, '{shared, table_entries - shared, table_entries, 0, 0, 0, 0, shared, 0});
+    else
+      expect_tally(what, prior, '{0, 0, 0, 0, 0, 0, table_entries, 0, 0});
+    foreach (line[e])
+      late_copy_check(what, kind[e], requester[e], line[e], written[e], mask[e]);
+  endtask
+
+  task automatic run_late();
+    longint next_before;
+    longint meets_before[int];
+    int     round;
+    $display("late: predictions of the %s revision", model.late ? "late change" : "base");
+    peer_latency = 12;
+    home_latency = 8;
+    cpl_min      = 6;
+    cpl_max      = 12;
+
+    // covering writebacks complete RdShared and RdUnique forwards
+    late_complete(OP_RDSHARED, make_line(0, 160, 11), 2, 3, 4'b1111, 4'b0110, 4'b0010, 0, 0);
+    late_complete(OP_RDSHARED, make_line(1, 161, 11), 4, 1, 4'b0001, 4'b0001, 4'b0001, 1, 0);
+    late_complete(OP_RDSHARED, make_line(2, 162, 11), 6, 7, 4'b1111, 4'b1111, 4'b1111, 0, 1);
+    late_complete(OP_RDSHARED, make_line(3, 163, 11), 0, 5, 4'b1100, 4'b1100, 4'b0100, 1, 0);
+    late_complete(OP_RDUNIQUE, make_line(4, 164, 11), 1, 5, 4'b0111, 4'b0110, 4'b0010, 0, 0);
+    late_complete(OP_RDUNIQUE, make_line(5, 165, 11), 7, 0, 4'b1111, 4'b1111, 4'b1111, 1, 0);
+    late_complete(OP_RDUNIQUE, make_line(6, 166, 11), 3, 2, 4'b1100, 4'b1000, 4'b1000, 0, 1);
+    late_complete(OP_RDUNIQUE, make_line(7, 167, 11), 5, 6, 4'b0011, 4'b0011, 4'b0001, 1, 0);
+
+    // completions in every table entry
+    late_every_entry(0);
+    late_every_entry(1);
+
+    // partial writebacks keep WbRetry
+    late_partial(OP_RDSHARED, make_line(0, 168, 11), 2, 3, 4'b0011, 4'b0010, 4'b0001);
+    late_partial(OP_RDSHARED, make_line(1, 169, 11), 4, 5, 4'b1111, 4'b0111, 4'b1111);
+    late_partial(OP_RDUNIQUE, make_line(2, 170, 11), 6, 7, 4'b0011, 4'b0001, 4'b0011);
+    late_partial(OP_RDUNIQUE, make_line(3, 171, 11), 1, 0, 4'b0110, 4'b0100, 4'b0011);
+
+    // the requester writes back while its RdUnique entry drains
+    late_drain_writeback(make_line(4, 224, 11), 2, 3, 0);
+    late_drain_writeback(make_line(5, 225, 11), 4, 6, 1);
+
+    // snoop response and writeback in one cycle, and the writeback after
+    snoop_meets_writeback(OP_RDSHARED, 84);
+    snoop_meets_writeback(OP_RDUNIQUE, 86);
+    late_wb_after_snoop(OP_RDSHARED, make_line(6, 226, 11), 4'b0011);
+    late_wb_after_snoop(OP_RDUNIQUE, make_line(7, 227, 11), 4'b0001);
+
+    // a covering writeback and a request of the same line in one cycle
+    late_wb_with_request(make_line(2, 230, 11), 2, 3, 4);
+
+    // writebacks from a peer that is not the forward's target
+    late_other_writer(make_line(0, 228, 11), 0);
+    late_other_writer(make_line(1, 229, 11), 1);
+
+    // a draining entry's way and installs into its set
+    late_victim(OP_RDUNIQUE, 0);
+    late_victim(OP_RDSHARED, 1);
+    late_backinv_writeback(0);
+
+    // writeback crossing the request, from two cycles ahead to eight after
+    next_before = model.completes_next;
+    round       = 0;
+    for (int gap = -2; gap <= 8; gap++) begin
+      late_crossing(OP_RDSHARED, gap, round++);
+      late_crossing(OP_RDUNIQUE, gap, round++);
+    end
+    if (model.late && model.completes_next == next_before)
+      fail("no writeback completed a forward in the cycle after the forward opened");
+
+    // completion and a P lane write of the same set
+    meets_before = model.meets;
+    round        = 0;
+    for (int offset = -2; offset <= 3; offset++) begin
+      late_set_write(OP_RDUNIQUE, 0, offset, round++);
+      late_set_write(OP_RDSHARED, 0, offset, round++);
+      late_set_write(OP_RDUNIQUE, 1, offset, round++);
+      late_set_write(OP_RDSHARED, 1, offset, round++);
+    end
+    for (int offset = -1; offset <= 1 && model.late; offset++)
+      if ((model.meets.exists(offset) ? model.meets[offset] : 0) ==
+          (meets_before.exists(offset) ? meets_before[offset] : 0))
+        fail($sformatf("no P lane write of a set %0d cycles after a completion in it", offset));
+
+    $display("late: %0d RdShared and %0d RdUnique completions, %0d in the cycle after the forward, %0d drain closes, %0d writebacks home while draining, %0d stale while draining",
+             model.completes_shared, model.completes_unique, model.completes_next, model.drain_closes,
+             model.drain_writebacks, model.drain_stale);
+    foreach (model.meets[offset])
+      $display("late: %0d P lane writes of a set %0d cycles after a completion in it", model.meets[offset], offset);
+
+    // core resets during a change, last because they clear the counters
+    round = 0;
+    for (int offset = 0; offset <= 10; offset++) begin
+      late_reset(OP_RDSHARED, offset, round++);
+      late_reset(OP_RDUNIQUE, offset, round++);
+    end
+    late_reset(OP_RDSHARED, 40, round++);
+    late_reset(OP_RDUNIQUE, 40, round++);
+  endtask
+
   initial begin
     cycle           = 0;
     ring_cycle      = 0;
@@ -3212,8 +3951,10 @@
     rst_ring_n = 1'b0;
     if (!$value$plusargs("test=%s", test))
       test = "workload";
-    if (test == "reset_min")
+    if (test == "reset_min" || test == "races" || test == "late")
       watchdog_cycles = 150000;
+    if ($value$plusargs("revision=%s", revision) && revision == "base")
+      model.late = 0;
     seed = 64'h2545_F491_4F6C_DD1D;
     foreach (test[i])
       seed = (seed ^ longint'(test[i])) * 64'd1099511628211;
@@ -3230,7 +3971,10 @@
     case (test)
       "workload":   run_workload();
       "burst":      run_burst();
-      "races":      run_races();
+      "races": begin
+        run_races();
+        run_late();
+      end
       "sets":       run_sets();
       "hammer":     run_hammer();
       "starve":     run_starve();
@@ -3240,6 +3984,7 @@
       "reset_min":  run_reset_min();
       "registers":  run_registers();
       "installs":   run_installs();
+      "late":       run_late();
       default:      fail($sformatf("no run named %s", test));
     endcase
     drain();
