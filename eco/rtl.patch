diff -ru a/rtl/pfa.sv b/rtl/pfa.sv
--- a/rtl/pfa.sv	2026-12-27 16:27:39.217179217 +0000
+++ b/rtl/pfa.sv	2026-12-27 16:27:39.222880949 +0000
@@ -155,8 +155,8 @@
   // egress queue writes
   logic [1:0]                         snp_wr_valid;
   snp_msg_t [1:0]                     snp_wr_msg;
-  logic [1:0]                         fwd_wr_valid;
-  fwd_msg_t [1:0]                     fwd_wr_msg;
+  logic [2:0]                         fwd_wr_valid;
+  fwd_msg_t [2:0]                     fwd_wr_msg;
   logic [2:0]                         home_wr_valid;
   home_msg_t [2:0]                    home_wr_msg;
 
diff -ru a/rtl/pfa_fwd_out.sv b/rtl/pfa_fwd_out.sv
--- a/rtl/pfa_fwd_out.sv	2026-12-27 16:27:39.217689182 +0000
+++ b/rtl/pfa_fwd_out.sv	2026-12-27 16:27:39.221837096 +0000
@@ -14,9 +14,9 @@
   input  logic [1:0]           fwd_resv_take,
   input  logic [1:0]           fwd_resv_give,
 
-  // Stage D writes, S lane then P lane
-  input  logic [1:0]           fwd_wr_valid,
-  input  fwd_msg_t [1:0]       fwd_wr_msg,
+  // Stage D writes: S lane, writeback completion, P lane
+  input  logic [2:0]           fwd_wr_valid,
+  input  fwd_msg_t [2:0]       fwd_wr_msg,
 
   // Data buffer
   output logic                 dbuf_read_valid,
@@ -59,7 +59,7 @@
   logic       queue_empty;
   logic       hdr_credit_held;
   logic       data_credit_held;
-  logic [1:0] lane_has_data;
+  logic [2:0] lane_has_data;
   logic       job_last;
   logic       job_done;
   logic       job_free;
@@ -73,7 +73,8 @@
   assign data_credit_held = (data_credit_q != 4'd0);
   assign lane_has_data[0] = (fwd_wr_msg[0].opcode == OP_FWDDATA) && (fwd_wr_msg[0].sectors != 4'd0);
   assign lane_has_data[1] = (fwd_wr_msg[1].opcode == OP_FWDDATA) && (fwd_wr_msg[1].sectors != 4'd0);
-  assign lane_msg         = fwd_wr_valid[0] ? fwd_wr_msg[0] : fwd_wr_msg[1];
+  assign lane_has_data[2] = (fwd_wr_msg[2].opcode == OP_FWDDATA) && (fwd_wr_msg[2].sectors != 4'd0);
+  assign lane_msg         = fwd_wr_valid[0] ? fwd_wr_msg[0] : fwd_wr_msg[2];
   assign send_msg         = queue_empty ? lane_msg : place_q[head_q];
 
   // Data flag kept beside each place, so the send decision skips the decode
@@ -83,7 +84,7 @@
     end else if (fwd_wr_valid[0]) begin
       send_has_data = lane_has_data[0];
     end else begin
-      send_has_data = lane_has_data[1];
+      send_has_data = lane_has_data[2];
     end
   end
 
@@ -93,11 +94,14 @@
   assign job_free = !job_valid_q || job_done;
 
   // A message straight from stage D goes out only while no data job is open,
-  // which keeps its contents out of the send decision.
+  // which keeps its contents out of the send decision. A completion's FwdData
+  // never goes straight, so a P lane message behind it waits in the queue.
   logic send_ready;
+  logic lane_straight;
 
-  assign send_ready = queue_empty ? !job_valid_q : (!place_has_data[head_q] || job_free);
-  assign send       = (!queue_empty || (|fwd_wr_valid)) && hdr_credit_held && send_ready;
+  assign send_ready    = queue_empty ? !job_valid_q : (!place_has_data[head_q] || job_free);
+  assign lane_straight = fwd_wr_valid[0] || (fwd_wr_valid[2] && !fwd_wr_valid[1]);
+  assign send          = (!queue_empty || lane_straight) && hdr_credit_held && send_ready;
 
   // Header fields
   logic [HDR_BITS-1:0] send_hdr;
@@ -120,18 +124,20 @@
   // Every lane is written, also a message sent straight to the output
   // register. That message then lies at the head and is popped in the same
   // cycle, which keeps the send decision out of the place write path.
-  logic [1:0]      lane_write;
-  logic [1:0][2:0] lane_place;
+  logic [2:0]      lane_write;
+  logic [2:0][2:0] lane_place;
   logic [1:0]      write_count;
 
   assign lane_write    = fwd_wr_valid;
   assign lane_place[0] = tail_q;
   assign lane_place[1] = tail_q + 3'(lane_write[0]);
-  assign write_count   = {1'b0, lane_write[0]} + {1'b0, lane_write[1]};
+  assign lane_place[2] = tail_q + 3'(lane_write[1]) + 3'(lane_write[0]);
+  assign write_count   = 2'(lane_write[0]) + 2'(lane_write[1]) + 2'(lane_write[2]);
 
   for (genvar p = 0; p < PLACES; p++) begin : g_place
     logic     lane0_hit;
     logic     lane1_hit;
+    logic     lane2_hit;
     logic     place_clk;
     fwd_msg_t place_next;
     logic     data_next;
@@ -140,12 +146,13 @@
 
     assign lane0_hit  = lane_write[0] && (lane_place[0] == 3'(p));
     assign lane1_hit  = lane_write[1] && (lane_place[1] == 3'(p));
-    assign place_next = lane0_hit ? fwd_wr_msg[0] : fwd_wr_msg[1];
-    assign data_next  = lane0_hit ? lane_has_data[0] : lane_has_data[1];
+    assign lane2_hit  = lane_write[2] && (lane_place[2] == 3'(p));
+    assign place_next = lane0_hit ? fwd_wr_msg[0] : (lane1_hit ? fwd_wr_msg[1] : fwd_wr_msg[2]);
+    assign data_next  = lane0_hit ? lane_has_data[0] : (lane1_hit ? lane_has_data[1] : lane_has_data[2]);
 
     pfa_clock_gate u_place_gate (
       .clk       (clk),
-      .enable    (rst || lane0_hit || lane1_hit),
+      .enable    (rst || lane0_hit || lane1_hit || lane2_hit),
       .scan_en   (scan_en),
       .gated_clk (place_clk)
     );
diff -ru a/rtl/pfa_lookup.sv b/rtl/pfa_lookup.sv
--- a/rtl/pfa_lookup.sv	2026-12-27 16:27:39.217873356 +0000
+++ b/rtl/pfa_lookup.sv	2026-12-27 16:27:39.222105989 +0000
@@ -234,7 +234,7 @@
 
   // Needs per channel: bit 0 snoop, bit 1 forward, bit 2 home
   assign lane_need[LANE_S] = 3'b110;
-  assign lane_need[LANE_W] = 3'b101;
+  assign lane_need[LANE_W] = 3'b111;
   assign lane_need[LANE_P] = install_valid_q ? 3'b001 : 3'b111;
 
   assign avail[0] = snp_resv_avail;
diff -ru a/rtl/pfa_ttable.sv b/rtl/pfa_ttable.sv
--- a/rtl/pfa_ttable.sv	2026-12-27 16:27:39.218639410 +0000
+++ b/rtl/pfa_ttable.sv	2026-12-27 16:27:39.222239799 +0000
@@ -51,8 +51,8 @@
   // Egress queue writes
   output logic [1:0]                             snp_wr_valid,
   output snp_msg_t [1:0]                         snp_wr_msg,
-  output logic [1:0]                             fwd_wr_valid,
-  output fwd_msg_t [1:0]                         fwd_wr_msg,
+  output logic [2:0]                             fwd_wr_valid,
+  output fwd_msg_t [2:0]                         fwd_wr_msg,
   output logic [2:0]                             home_wr_valid,
   output home_msg_t [2:0]                        home_wr_msg,
 
@@ -164,7 +164,7 @@
 
   logic [TABLE_ENTRIES-1:0] entry_open;
   logic [TABLE_ENTRIES-1:0] entry_free;
-  logic [TABLE_ENTRIES-1:0] entry_forward;
+  logic [TABLE_ENTRIES-1:0] entry_holds_way;
   logic [TABLE_ENTRIES-1:0] entry_instwait;
 
   for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_entry
@@ -218,7 +218,7 @@
 
     assign entry_open[index]     = (status_q.state != ST_FREE);
     assign entry_free[index]     = (status_q.state == ST_FREE);
-    assign entry_forward[index]  = (status_q.state == ST_FORWARD);
+    assign entry_holds_way[index] = (status_q.state == ST_FORWARD) | (status_q.state == ST_DRAIN);
     assign entry_instwait[index] = (status_q.state == ST_INSTWAIT);
   end
 
@@ -270,6 +270,10 @@
   logic [2:0]               wb_state_r;
   logic [PEER_BITS-1:0]     wb_requester_r;
   logic [PEER_BITS-1:0]     wb_target_r;
+  logic                     wb_rd_unique_r;
+  logic [3:0]               wb_sectors_r;
+  logic [TXN_BITS-1:0]      wb_txn_r;
+  logic [ATTR_BITS-1:0]     wb_attr_r;
   logic [2:0]               pipe_state_r;
   logic                     pipe_no_install_r;
 
@@ -281,6 +285,10 @@
     wb_state_r        = '0;
     wb_requester_r    = '0;
     wb_target_r       = '0;
+    wb_rd_unique_r    = 1'b0;
+    wb_sectors_r      = '0;
+    wb_txn_r          = '0;
+    wb_attr_r         = '0;
     pipe_state_r      = '0;
     pipe_no_install_r = 1'b0;
     for (int index = 0; index < TABLE_ENTRIES; index++) begin
@@ -298,6 +306,10 @@
       wb_state_r        = wb_state_r | (entries[index].state & {3{wb_read_r[index]}});
       wb_requester_r    = wb_requester_r | (entries[index].requester & {PEER_BITS{wb_read_r[index]}});
       wb_target_r       = wb_target_r | (entries[index].target & {PEER_BITS{wb_read_r[index]}});
+      wb_rd_unique_r    = wb_rd_unique_r | (entries[index].rd_unique & wb_read_r[index]);
+      wb_sectors_r      = wb_sectors_r | (entries[index].sectors & {4{wb_read_r[index]}});
+      wb_txn_r          = wb_txn_r | (entries[index].txn & {TXN_BITS{wb_read_r[index]}});
+      wb_attr_r         = wb_attr_r | (entries[index].attr & {ATTR_BITS{wb_read_r[index]}});
       pipe_state_r      = pipe_state_r | (entries[index].state & {3{pipe_select_r[index]}});
       pipe_no_install_r = pipe_no_install_r | (entries[index].no_install & pipe_select_r[index]);
     end
@@ -316,6 +328,10 @@
   logic [2:0]               wb_state_q;
   logic [PEER_BITS-1:0]     wb_requester_q;
   logic [PEER_BITS-1:0]     wb_target_q;
+  logic                     wb_rd_unique_q;
+  logic [3:0]               wb_sectors_q;
+  logic [TXN_BITS-1:0]      wb_txn_q;
+  logic [ATTR_BITS-1:0]     wb_attr_q;
   logic [2:0]               pipe_state_q;
   logic                     pipe_no_install_q;
 
@@ -332,6 +348,10 @@
       wb_state_q        <= '0;
       wb_requester_q    <= '0;
       wb_target_q       <= '0;
+      wb_rd_unique_q    <= 1'b0;
+      wb_sectors_q      <= '0;
+      wb_txn_q          <= '0;
+      wb_attr_q         <= '0;
       pipe_state_q      <= '0;
       pipe_no_install_q <= 1'b0;
     end else begin
@@ -346,6 +366,10 @@
       wb_state_q        <= wb_state_r;
       wb_requester_q    <= wb_requester_r;
       wb_target_q       <= wb_target_r;
+      wb_rd_unique_q    <= wb_rd_unique_r;
+      wb_sectors_q      <= wb_sectors_r;
+      wb_txn_q          <= wb_txn_r;
+      wb_attr_q         <= wb_attr_r;
       pipe_state_q      <= pipe_state_r;
       pipe_no_install_q <= pipe_no_install_r;
     end
@@ -400,6 +424,7 @@
   logic                  last_wb_write_q;
   logic [ENTRY_BITS-1:0] last_wb_entry_q;
   logic                  last_wb_close_q;
+  logic                  last_wb_drain_q;
   logic                  last_pipe_write_q;
   logic [ENTRY_BITS-1:0] last_pipe_entry_q;
   logic [2:0]            last_pipe_state_q;
@@ -428,8 +453,8 @@
       lane_placed[lane]     = lane_pipe_wrote[lane] & last_write_valid_q;
       if (lane_pipe_wrote[lane]) begin
         lane_state[lane] = last_pipe_state_q;
-      end else if (lane_wb_wrote[lane] && last_wb_close_q) begin
-        lane_state[lane] = ST_FREE;
+      end else if (lane_wb_wrote[lane] && (last_wb_close_q || last_wb_drain_q)) begin
+        lane_state[lane] = last_wb_drain_q ? ST_DRAIN : ST_FREE;
       end else if (lane_snp_wrote[lane]) begin
         lane_state[lane] = last_snp_state_q;
       end else begin
@@ -464,6 +489,11 @@
   logic [2:0] wb_entry_state;
   logic       wb_target_match;
   logic       wb_requester_match;
+  logic       wb_entry_rd_unique;
+  logic [3:0] wb_entry_sectors;
+  logic [PEER_BITS-1:0] wb_entry_requester;
+  logic [TXN_BITS-1:0]  wb_entry_txn;
+  logic [ATTR_BITS-1:0] wb_entry_attr;
 
   assign wb_placed_match    = last_write_valid_q & d_valid[LANE_W] & wb_last_match;
   assign wb_found_direct    = wb_placed_match
@@ -471,6 +501,11 @@
   assign wb_entry_state     = wb_placed_match ? last_pipe_state_q : lane_state[LANE_W];
   assign wb_target_match    = wb_placed_match ? (last_place_q.target == d_wb.src) : (wb_target_q == d_wb.src);
   assign wb_requester_match = wb_placed_match ? (last_place_q.requester == d_wb.src) : (wb_requester_q == d_wb.src);
+  assign wb_entry_rd_unique = wb_placed_match ? last_place_q.rd_unique : wb_rd_unique_q;
+  assign wb_entry_sectors   = wb_placed_match ? last_place_q.sectors : wb_sectors_q;
+  assign wb_entry_requester = wb_placed_match ? last_place_q.requester : wb_requester_q;
+  assign wb_entry_txn       = wb_placed_match ? last_place_q.txn : wb_txn_q;
+  assign wb_entry_attr      = wb_placed_match ? last_place_q.attr : wb_attr_q;
 
   // P lane entry of an install
   logic [2:0] pipe_entry_state;
@@ -482,7 +517,7 @@
   always_comb begin
     if (lane_placed[LANE_P] && last_write_alloc_q) begin
       pipe_entry_no_install = 1'b0;
-    end else if (lane_wb_wrote[LANE_P] && !last_wb_close_q) begin
+    end else if (lane_wb_wrote[LANE_P] && !last_wb_close_q && !last_wb_drain_q) begin
       pipe_entry_no_install = 1'b1;
     end else begin
       pipe_entry_no_install = pipe_no_install_q;
@@ -515,7 +550,7 @@
 
   assign alloc_any = |entry_free;
 
-  // Ways of the P lane's set held by open forwards, again with the entry
+  // Ways of the P lane's set held by open or draining forwards, again with the entry
   // given a new line last cycle joining at the end
   logic [WAYS-1:0] pipe_open_ways_read;
   logic [WAYS-1:0] pipe_open_ways_placed;
@@ -527,7 +562,7 @@
     for (int index = 0; index < TABLE_ENTRIES; index++) begin
       for (int way = 0; way < WAYS; way++) begin
         logic held;
-        held = entry_forward[index] & (entries[index].way == way[1:0]);
+        held = entry_holds_way[index] & (entries[index].way == way[1:0]);
         if (placed_entry[index]) begin
           pipe_open_ways_placed[way] = pipe_open_ways_placed[way] | held;
         end else begin
@@ -545,6 +580,9 @@
   // ==========================================================================
   logic                    snp_legit;
   logic                    snp_error;
+  logic                    snp_forward;
+  logic                    snp_draining;
+  logic                    snp_completes;
   logic                    snp_backinv;
   logic                    snp_covered;
   logic                    snp_has_dirty;
@@ -564,16 +602,21 @@
   logic [WAYS-1:0]         snp_freed_way;
   logic [DIR_SET_BITS-1:0] snp_set_out;
 
-  assign snp_legit = d_valid[LANE_S]
-                   & ((snp_entry.state == ST_FORWARD) | (snp_entry.state == ST_BACKINV))
-                   & snp_target_match;
+  // A draining forward was completed by its owner's writeback. Its snoop
+  // response then does what a covering one does, less the FwdData.
+  assign snp_forward    = (snp_entry.state == ST_FORWARD);
+  assign snp_draining   = (snp_entry.state == ST_DRAIN);
+  assign snp_legit      = d_valid[LANE_S]
+                        & (snp_forward | snp_draining | (snp_entry.state == ST_BACKINV))
+                        & snp_target_match;
   assign snp_error      = d_valid[LANE_S] & ~snp_legit;
   assign snp_backinv    = snp_legit & (snp_entry.state == ST_BACKINV);
   assign snp_covered    = (d_snp.sectors != 4'd0) & ((snp_entry.sectors & ~d_snp.sectors) == 4'd0);
   assign snp_has_dirty  = (d_snp.dirty != 4'd0);
-  assign snp_fwd_shared = snp_legit & ~snp_backinv & snp_covered & ~snp_entry.rd_unique;
-  assign snp_fwd_unique = snp_legit & ~snp_backinv & snp_covered & snp_entry.rd_unique;
-  assign snp_go_home    = snp_legit & ~snp_backinv & ~snp_covered;
+  assign snp_completes  = (snp_forward & snp_covered) | snp_draining;
+  assign snp_fwd_shared = snp_legit & snp_completes & ~snp_entry.rd_unique;
+  assign snp_fwd_unique = snp_legit & snp_completes & snp_entry.rd_unique;
+  assign snp_go_home    = snp_legit & snp_forward & ~snp_covered;
   assign snp_to_waitcpl = snp_go_home & snp_entry.rd_unique;
   assign snp_close      = snp_legit & ~snp_to_waitcpl;
   assign snp_new_state  = snp_to_waitcpl ? ST_WAITCPL : ST_FREE;
@@ -612,6 +655,10 @@
   // set data with the valid and owner changes of the lanes ahead of it.
   logic                           wb_found;
   logic [2:0]                     wb_state;
+  logic                           wb_covers;
+  logic                           wb_complete;
+  logic                           wb_complete_shared;
+  logic                           wb_drain_home;
   logic                           wb_retry;
   logic                           wb_waitcpl;
   logic                           wb_instwait;
@@ -652,14 +699,22 @@
 
   assign wb_hit = (d_same_line[PAIR_SW] & snp_dir_write) ? snp_hit_after : d_hit[LANE_W];
 
-  assign wb_retry    = d_valid[LANE_W] & wb_found & ((wb_state == ST_FORWARD) | (wb_state == ST_BACKINV))
-                     & wb_target_match;
-  assign wb_waitcpl  = d_valid[LANE_W] & wb_found & (wb_state == ST_WAITCPL) & wb_requester_match;
-  assign wb_instwait = d_valid[LANE_W] & wb_found & (wb_state == ST_INSTWAIT) & wb_requester_match;
-  assign wb_owner    = d_valid[LANE_W] & ~wb_found & ((wb_hit & wb_owner_is_src) != '0);
-  assign wb_home     = wb_waitcpl | wb_instwait | wb_owner;
-  assign wb_stale    = d_valid[LANE_W] & ~wb_retry & ~wb_home;
-  assign wb_close    = wb_instwait;
+  // A writeback that holds every requested sector completes a forward to its
+  // writer. After a RdShared it also goes home. The directory is left to the
+  // drained snoop response.
+  assign wb_covers          = (wb_entry_sectors != 4'd0) & ((wb_entry_sectors & ~d_wb.sectors) == 4'd0);
+  assign wb_complete        = d_valid[LANE_W] & wb_found & (wb_state == ST_FORWARD) & wb_target_match & wb_covers;
+  assign wb_complete_shared = wb_complete & ~wb_entry_rd_unique;
+  assign wb_retry           = d_valid[LANE_W] & wb_found
+                            & (((wb_state == ST_FORWARD) & ~wb_covers) | (wb_state == ST_BACKINV)) & wb_target_match;
+  assign wb_waitcpl         = d_valid[LANE_W] & wb_found & (wb_state == ST_WAITCPL) & wb_requester_match;
+  assign wb_instwait        = d_valid[LANE_W] & wb_found & (wb_state == ST_INSTWAIT) & wb_requester_match;
+  assign wb_drain_home      = d_valid[LANE_W] & wb_found & (wb_state == ST_DRAIN) & wb_entry_rd_unique
+                            & wb_requester_match;
+  assign wb_owner           = d_valid[LANE_W] & ~wb_found & ((wb_hit & wb_owner_is_src) != '0);
+  assign wb_home            = wb_waitcpl | wb_instwait | wb_owner | wb_drain_home | wb_complete_shared;
+  assign wb_stale           = d_valid[LANE_W] & ~wb_retry & ~wb_complete & ~wb_home;
+  assign wb_close           = wb_instwait;
 
   assign wb_dir_write = wb_owner;
   assign wb_dirty     = wb_dir_write | (d_same_bank[PAIR_SW] & snp_dir_write);
@@ -960,7 +1015,7 @@
     logic busy_clear;
 
     assign snp_write   = snp_legit & snp_select_q[index];
-    assign wb_write    = (wb_waitcpl | wb_instwait) & wb_match[index];
+    assign wb_write    = (wb_waitcpl | wb_instwait | wb_complete) & wb_match[index];
     assign alloc_write = pipe_alloc & alloc_select[index];
     assign pipe_write  = pipe_install & install_write & pipe_select_q[index];
     assign take        = wake_take & wake_pick[index];
@@ -973,10 +1028,10 @@
         status_next[index].state = snp_new_state;
       end
       if (wb_write) begin
-        if (wb_instwait) begin
-          status_next[index].state = ST_FREE;
-        end else begin
+        if (wb_waitcpl) begin
           status_next[index].no_install = 1'b1;
+        end else begin
+          status_next[index].state = wb_complete ? ST_DRAIN : ST_FREE;
         end
       end
       if (alloc_write) begin
@@ -1014,6 +1069,7 @@
       last_wb_write_q     <= 1'b0;
       last_wb_entry_q     <= '0;
       last_wb_close_q     <= 1'b0;
+      last_wb_drain_q     <= 1'b0;
       last_pipe_write_q   <= 1'b0;
       last_pipe_entry_q   <= '0;
       last_pipe_state_q   <= '0;
@@ -1032,9 +1088,10 @@
       last_snp_write_q      <= snp_legit;
       last_snp_entry_q      <= d_snp.entry;
       last_snp_state_q      <= snp_new_state;
-      last_wb_write_q       <= wb_waitcpl | wb_instwait;
+      last_wb_write_q       <= wb_waitcpl | wb_instwait | wb_complete;
       last_wb_entry_q       <= wb_placed_match ? last_pipe_entry_q : wb_index_q;
       last_wb_close_q       <= wb_instwait;
+      last_wb_drain_q       <= wb_complete;
       last_pipe_write_q     <= pipe_alloc | (pipe_install & install_write);
       last_pipe_entry_q     <= d_pipe.install ? d_pipe.entry : alloc_index;
       last_pipe_state_q     <= d_pipe.install ? install_next_state : (pipe_forward ? ST_FORWARD : ST_WAITCPL);
@@ -1065,7 +1122,7 @@
     fwd_wr_valid = '0;
     fwd_wr_msg   = '0;
 
-    fwd_wr_valid[0]       = snp_fwd_shared | snp_fwd_unique;
+    fwd_wr_valid[0]       = (snp_fwd_shared | snp_fwd_unique) & ~snp_draining;
     fwd_wr_msg[0].opcode  = OP_FWDDATA;
     fwd_wr_msg[0].src     = d_snp.src;
     fwd_wr_msg[0].dst     = snp_entry.requester;
@@ -1076,13 +1133,24 @@
     fwd_wr_msg[0].line    = d_snp.line;
     fwd_wr_msg[0].slot    = d_snp.slot;
 
-    fwd_wr_valid[1]       = pipe_retry;
-    fwd_wr_msg[1].opcode  = OP_RETRY;
-    fwd_wr_msg[1].dst     = d_pipe.requester;
-    fwd_wr_msg[1].txn     = d_pipe.txn;
-    fwd_wr_msg[1].sectors = d_pipe.sectors;
-    fwd_wr_msg[1].attr    = d_pipe.attr;
-    fwd_wr_msg[1].line    = d_pipe.line;
+    fwd_wr_valid[1]       = wb_complete;
+    fwd_wr_msg[1].opcode  = OP_FWDDATA;
+    fwd_wr_msg[1].src     = d_wb.src;
+    fwd_wr_msg[1].dst     = wb_entry_requester;
+    fwd_wr_msg[1].txn     = wb_entry_txn;
+    fwd_wr_msg[1].sectors = wb_entry_rd_unique ? d_wb.sectors : wb_entry_sectors;
+    fwd_wr_msg[1].dirty   = wb_entry_rd_unique ? d_wb.sectors : 4'd0;
+    fwd_wr_msg[1].attr    = wb_entry_attr;
+    fwd_wr_msg[1].line    = d_wb.line;
+    fwd_wr_msg[1].slot    = d_wb.slot;
+
+    fwd_wr_valid[2]       = pipe_retry;
+    fwd_wr_msg[2].opcode  = OP_RETRY;
+    fwd_wr_msg[2].dst     = d_pipe.requester;
+    fwd_wr_msg[2].txn     = d_pipe.txn;
+    fwd_wr_msg[2].sectors = d_pipe.sectors;
+    fwd_wr_msg[2].attr    = d_pipe.attr;
+    fwd_wr_msg[2].line    = d_pipe.line;
   end
 
   logic snp_home_wb;
@@ -1107,7 +1175,7 @@
     home_wr_msg[0].entry        = snp_entry.rd_unique ? d_snp.entry : '0;
     if (snp_entry.state == ST_BACKINV) begin
       home_wr_msg[0].kind = HOME_WB;
-    end else if (snp_covered) begin
+    end else if (snp_covered || snp_draining) begin
       home_wr_msg[0].kind = HOME_NOTICE;
     end else if (snp_has_dirty) begin
       home_wr_msg[0].kind = HOME_WB_RD;
@@ -1138,10 +1206,11 @@
   // ==========================================================================
   // Reservation give-back
   // ==========================================================================
-  // Reserved at stage I: S one forward and one home place, W one snoop and
-  // one home place, a request one of each, an install one snoop place.
+  // Reserved at stage I: S one forward and one home place, W and a request
+  // one of each, an install one snoop place.
   logic snp_give_pipe;
   logic fwd_give_snp;
+  logic fwd_give_wb;
   logic fwd_give_pipe;
   logic home_give_snp;
   logic home_give_wb;
@@ -1149,13 +1218,14 @@
 
   assign snp_give_pipe  = (pipe_request & ~pipe_forward) | (pipe_install & ~install_victim);
   assign fwd_give_snp   = d_valid[LANE_S] & ~fwd_wr_valid[0];
+  assign fwd_give_wb    = d_valid[LANE_W] & ~wb_complete;
   assign fwd_give_pipe  = pipe_request & ~pipe_retry;
   assign home_give_snp  = d_valid[LANE_S] & ~home_wr_valid[0];
   assign home_give_wb   = d_valid[LANE_W] & ~wb_home;
   assign home_give_pipe = pipe_request & ~pipe_home;
 
   assign snp_resv_give  = {1'b0, snp_give_pipe};
-  assign fwd_resv_give  = {1'b0, fwd_give_snp} + {1'b0, fwd_give_pipe};
+  assign fwd_resv_give  = {1'b0, fwd_give_snp} + {1'b0, fwd_give_wb} + {1'b0, fwd_give_pipe};
   assign home_resv_give = {1'b0, home_give_snp} + {1'b0, home_give_wb} + {1'b0, home_give_pipe};
 
   // ==========================================================================
@@ -1171,16 +1241,20 @@
     // A FwdData without sectors streams no flit, so only a non-empty one
     // holds the slot.
     if (snp_fwd_shared) begin
-      use_count[0] = {1'b0, snp_entry.sectors != 4'd0} + {1'b0, snp_has_dirty};
+      use_count[0] = {1'b0, ~snp_draining & (snp_entry.sectors != 4'd0)} + {1'b0, snp_has_dirty};
     end else if (snp_fwd_unique) begin
-      use_count[0] = 2'd1;
+      use_count[0] = {1'b0, ~snp_draining};
     end else if (snp_go_home || snp_backinv) begin
       use_count[0] = snp_has_dirty ? 2'd1 : 2'd0;
     end
 
     use_valid[1] = d_valid[LANE_W] & (d_wb.sectors != 4'd0);
     use_slot[1]  = d_wb.slot;
-    use_count[1] = wb_home ? 2'd1 : 2'd0;
+    if (wb_complete_shared) begin
+      use_count[1] = 2'd2;
+    end else if (wb_home || wb_complete) begin
+      use_count[1] = 2'd1;
+    end
   end
 
   // ==========================================================================
@@ -1253,7 +1327,14 @@
     (pipe_match & (pipe_match - 1'b1)) == '0);
 
   a_use_count_bound: assert property (@(posedge clk) disable iff (rst)
-    (use_count[0] <= 2'd2) && (use_count[1] <= 2'd1));
+    (use_count[0] <= 2'd2) && (use_count[1] <= 2'd2));
+
+  // The directory still names the writer while its forward drains
+  a_complete_owner: assert property (@(posedge clk) disable iff (rst)
+    wb_complete |-> ((wb_hit & wb_owner_is_src) != '0));
+
+  a_drain_owner: assert property (@(posedge clk) disable iff (rst)
+    snp_draining && snp_legit |-> (d_hit[LANE_S] != '0));
 
   a_read_unique_wb: assert property (@(posedge clk) disable iff (rst)
     (wb_read_r & (wb_read_r - 1'b1)) == '0);
@@ -1279,7 +1360,12 @@
     a_wb_read: assert property (@(posedge clk) disable iff (rst)
       wb_match[index] |-> (wb_entry_state == entries[index].state)
                           && (wb_target_match == (entries[index].target == d_wb.src))
-                          && (wb_requester_match == (entries[index].requester == d_wb.src)));
+                          && (wb_requester_match == (entries[index].requester == d_wb.src))
+                          && (wb_entry_rd_unique == entries[index].rd_unique)
+                          && (wb_entry_sectors == entries[index].sectors)
+                          && (wb_entry_requester == entries[index].requester)
+                          && (wb_entry_txn == entries[index].txn)
+                          && (wb_entry_attr == entries[index].attr));
 
     a_pipe_read: assert property (@(posedge clk) disable iff (rst)
       (pipe_install && pipe_select_q[index]) |-> (pipe_entry_state == entries[index].state)
