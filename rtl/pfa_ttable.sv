// ============================================================================
// pfa_ttable.sv  Transaction table entries and stage D resolution
// ============================================================================

module pfa_ttable
  import pfa_pkg::*;
#(
  parameter int TABLE_ENTRIES = 32
)
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  // Stage R operations
  input  logic [LANES-1:0]                       r_valid,
  input  logic [ENTRY_BITS-1:0]                  r_snp_entry,
  input  logic [LINE_BITS-1:0]                   r_wb_line,
  input  logic [LINE_BITS-1:0]                   r_pipe_line,
  input  logic [ENTRY_BITS-1:0]                  r_pipe_entry,

  // Stage D operations and directory view
  input  logic [LANES-1:0]                       d_valid,
  input  rsp_op_t                                d_snp,
  input  wb_op_t                                 d_wb,
  input  pipe_op_t                               d_pipe,
  input  logic [LANES-1:0][DIR_SET_BITS-1:0]     d_set,
  input  logic [LANES-1:0][WAYS-1:0]             d_hit,
  input  logic [LANES-1:0][WAYS-1:0]             d_hit_r,
  input  logic [LANES-1:0]                       d_near_line,
  input  logic [LANES-1:0]                       d_near_set,
  input  logic [2:0]                             d_same_bank,
  input  logic [2:0]                             d_same_line,

  // Directory writes
  output logic [LANES-1:0]                       dir_write,
  output logic [LANES-1:0][DIR_SET_BITS-1:0]     dir_write_data,
  output logic                                   dir_fresh_valid,
  output logic [WAYS-1:0]                        dir_fresh_way,

  // Install sources for stage I
  output logic                                   wake_valid,
  output logic [ENTRY_BITS-1:0]                  wake_entry,
  output logic [LINE_BITS-1:0]                   wake_line,
  output logic [PEER_BITS-1:0]                   wake_requester,
  input  logic                                   wake_take,
  input  logic [ENTRY_BITS-1:0]                  cpl_read_entry,
  output logic [LINE_BITS-1:0]                   cpl_read_line,
  output logic [PEER_BITS-1:0]                   cpl_read_requester,

  // Egress queue writes
  output logic [1:0]                             snp_wr_valid,
  output snp_msg_t [1:0]                         snp_wr_msg,
  output logic [1:0]                             fwd_wr_valid,
  output fwd_msg_t [1:0]                         fwd_wr_msg,
  output logic [2:0]                             home_wr_valid,
  output home_msg_t [2:0]                        home_wr_msg,

  // Reservation give-back
  output logic [1:0]                             snp_resv_give,
  output logic [1:0]                             fwd_resv_give,
  output logic [1:0]                             home_resv_give,

  // Data buffer use counts
  output logic [1:0]                             use_valid,
  output logic [1:0][SLOT_BITS-1:0]              use_slot,
  output logic [1:0][1:0]                        use_count,

  // Status
  output logic [EVENTS-1:0][1:0]                 event_add,
  output logic [ENTRY_BITS-1:0]                  open_entries
);

  // Written on allocation and on reuse for a back-invalidate
  typedef struct packed {
    logic [LINE_BITS-1:0]  line;
    logic [PEER_BITS-1:0]  requester;
    logic [TXN_BITS-1:0]   txn;
    logic                  rd_unique;
    logic [3:0]            sectors;
    logic [ATTR_BITS-1:0]  attr;
    logic [PEER_BITS-1:0]  target;
    logic [1:0]            way;
  } entry_place_t;

  typedef struct packed {
    logic [2:0]            state;
    logic                  no_install;
    logic                  wake;
    logic                  busy;
  } entry_status_t;

  typedef struct packed {
    logic [2:0]            state;
    logic [LINE_BITS-1:0]  line;
    logic [PEER_BITS-1:0]  requester;
    logic [TXN_BITS-1:0]   txn;
    logic                  rd_unique;
    logic [3:0]            sectors;
    logic [ATTR_BITS-1:0]  attr;
    logic [PEER_BITS-1:0]  target;
    logic [1:0]            way;
    logic                  no_install;
    logic                  wake;
    logic                  busy;
  } entry_t;

  localparam int SET_LINE_BITS = BANK_BITS + SET_BITS;

  // ==========================================================================
  // Directory way helpers
  // ==========================================================================
  function automatic logic way_valid(input logic [DIR_SET_BITS-1:0] set_data, input int way);
    return set_data[32*way + WAY_VALID_BIT];
  endfunction

  function automatic logic [PEER_BITS-1:0] way_owner(input logic [DIR_SET_BITS-1:0] set_data, input int way);
    return set_data[32*way + WAY_OWNER_LSB +: PEER_BITS];
  endfunction

  function automatic logic [DIR_SET_BITS-1:0] merge_set(input logic [DIR_SET_BITS-1:0] set_data,
                                                        input logic [WAYS-1:0] valid,
                                                        input logic [WAYS-1:0][PEER_BITS-1:0] owner);
    logic [DIR_SET_BITS-1:0] result;
    result = set_data;
    for (int way = 0; way < WAYS; way++) begin
      result[32*way + WAY_VALID_BIT]              = valid[way];
      result[32*way + WAY_OWNER_LSB +: PEER_BITS] = owner[way];
    end
    return result;
  endfunction

  function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] mask);
    logic [WAYS-1:0] pick;
    pick = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (mask[way]) begin
        pick = '0;
        pick[way] = 1'b1;
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] way_index(input logic [WAYS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (onehot[way]) begin
        index = index | way[1:0];
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================
  entry_t        [TABLE_ENTRIES-1:0] entries;
  entry_status_t [TABLE_ENTRIES-1:0] status_next;
  logic          [TABLE_ENTRIES-1:0] status_write;
  logic          [TABLE_ENTRIES-1:0] place_write;
  entry_place_t                      place_next;

  logic [TABLE_ENTRIES-1:0] entry_open;
  logic [TABLE_ENTRIES-1:0] entry_free;
  logic [TABLE_ENTRIES-1:0] entry_forward;
  logic [TABLE_ENTRIES-1:0] entry_instwait;

  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_entry
    logic          status_clk;
    logic          place_clk;
    entry_status_t status_q;
    entry_place_t  place_q;

    pfa_clock_gate u_status_gate (
      .clk       (clk),
      .enable    (status_write[index] | rst),
      .scan_en   (scan_en),
      .gated_clk (status_clk)
    );

    pfa_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (place_write[index] | rst),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge status_clk) begin
      if (rst) begin
        status_q <= '0;
      end else begin
        status_q <= status_next[index];
      end
    end

    always_ff @(posedge place_clk) begin
      if (rst) begin
        place_q <= '0;
      end else begin
        place_q <= place_next;
      end
    end

    assign entries[index].state      = status_q.state;
    assign entries[index].no_install = status_q.no_install;
    assign entries[index].wake       = status_q.wake;
    assign entries[index].busy       = status_q.busy;
    assign entries[index].line       = place_q.line;
    assign entries[index].requester  = place_q.requester;
    assign entries[index].txn        = place_q.txn;
    assign entries[index].rd_unique  = place_q.rd_unique;
    assign entries[index].sectors    = place_q.sectors;
    assign entries[index].attr       = place_q.attr;
    assign entries[index].target     = place_q.target;
    assign entries[index].way        = place_q.way;

    assign entry_open[index]     = (status_q.state != ST_FREE);
    assign entry_free[index]     = (status_q.state == ST_FREE);
    assign entry_forward[index]  = (status_q.state == ST_FORWARD);
    assign entry_instwait[index] = (status_q.state == ST_INSTWAIT);
  end

  // ==========================================================================
  // Stage R address match
  // ==========================================================================
  logic [TABLE_ENTRIES-1:0] snp_select_r;
  logic [TABLE_ENTRIES-1:0] wb_match_r;
  logic [TABLE_ENTRIES-1:0] pipe_match_r;
  logic [TABLE_ENTRIES-1:0] pipe_set_match_r;
  logic [TABLE_ENTRIES-1:0] pipe_select_r;

  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_match
    logic wb_set_equal;
    logic wb_tag_equal;
    logic pipe_set_equal;
    logic pipe_tag_equal;

    assign wb_set_equal   = (entries[index].line[SET_LINE_BITS-1:0] == r_wb_line[SET_LINE_BITS-1:0]);
    assign wb_tag_equal   = (entries[index].line[LINE_BITS-1:SET_LINE_BITS] == r_wb_line[LINE_BITS-1:SET_LINE_BITS]);
    assign pipe_set_equal = (entries[index].line[SET_LINE_BITS-1:0] == r_pipe_line[SET_LINE_BITS-1:0]);
    assign pipe_tag_equal = (entries[index].line[LINE_BITS-1:SET_LINE_BITS] == r_pipe_line[LINE_BITS-1:SET_LINE_BITS]);

    assign snp_select_r[index]     = r_valid[LANE_S] & (r_snp_entry == ENTRY_BITS'(index));
    assign wb_match_r[index]       = r_valid[LANE_W] & wb_set_equal & wb_tag_equal;
    assign pipe_match_r[index]     = r_valid[LANE_P] & pipe_set_equal & pipe_tag_equal;
    assign pipe_set_match_r[index] = r_valid[LANE_P] & pipe_set_equal;
    assign pipe_select_r[index]    = r_valid[LANE_P] & (r_pipe_entry == ENTRY_BITS'(index));
  end

  // ==========================================================================
  // Stage R entry reads
  // ==========================================================================
  typedef struct packed {
    logic [2:0]            state;
    logic [PEER_BITS-1:0]  requester;
    logic [TXN_BITS-1:0]   txn;
    logic                  rd_unique;
    logic [3:0]            sectors;
    logic [ATTR_BITS-1:0]  attr;
    logic [PEER_BITS-1:0]  target;
    logic [1:0]            way;
  } snoop_view_t;

  logic [TABLE_ENTRIES-1:0] wb_read_r;
  snoop_view_t              snp_view_r;
  logic                     wb_found_r;
  logic [ENTRY_BITS-1:0]    wb_index_r;
  logic [2:0]               wb_state_r;
  logic [PEER_BITS-1:0]     wb_requester_r;
  logic [PEER_BITS-1:0]     wb_target_r;
  logic [2:0]               pipe_state_r;
  logic                     pipe_no_install_r;

  assign wb_read_r = wb_match_r & entry_open;

  always_comb begin
    snp_view_r        = '0;
    wb_index_r        = '0;
    wb_state_r        = '0;
    wb_requester_r    = '0;
    wb_target_r       = '0;
    pipe_state_r      = '0;
    pipe_no_install_r = 1'b0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      snoop_view_t view;
      view.state     = entries[index].state;
      view.requester = entries[index].requester;
      view.txn       = entries[index].txn;
      view.rd_unique = entries[index].rd_unique;
      view.sectors   = entries[index].sectors;
      view.attr      = entries[index].attr;
      view.target    = entries[index].target;
      view.way       = entries[index].way;
      snp_view_r        = snp_view_r | (view & {$bits(snoop_view_t){snp_select_r[index]}});
      wb_index_r        = wb_index_r | (ENTRY_BITS'(index) & {ENTRY_BITS{wb_read_r[index]}});
      wb_state_r        = wb_state_r | (entries[index].state & {3{wb_read_r[index]}});
      wb_requester_r    = wb_requester_r | (entries[index].requester & {PEER_BITS{wb_read_r[index]}});
      wb_target_r       = wb_target_r | (entries[index].target & {PEER_BITS{wb_read_r[index]}});
      pipe_state_r      = pipe_state_r | (entries[index].state & {3{pipe_select_r[index]}});
      pipe_no_install_r = pipe_no_install_r | (entries[index].no_install & pipe_select_r[index]);
    end
  end

  assign wb_found_r = |wb_read_r;

  logic [TABLE_ENTRIES-1:0] snp_select_q;
  logic [TABLE_ENTRIES-1:0] wb_match_q;
  logic [TABLE_ENTRIES-1:0] pipe_match_q;
  logic [TABLE_ENTRIES-1:0] pipe_set_match_q;
  logic [TABLE_ENTRIES-1:0] pipe_select_q;
  snoop_view_t              snp_view_q;
  logic                     wb_found_q;
  logic [ENTRY_BITS-1:0]    wb_index_q;
  logic [2:0]               wb_state_q;
  logic [PEER_BITS-1:0]     wb_requester_q;
  logic [PEER_BITS-1:0]     wb_target_q;
  logic [2:0]               pipe_state_q;
  logic                     pipe_no_install_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_select_q      <= '0;
      wb_match_q        <= '0;
      pipe_match_q      <= '0;
      pipe_set_match_q  <= '0;
      pipe_select_q     <= '0;
      snp_view_q        <= '0;
      wb_found_q        <= 1'b0;
      wb_index_q        <= '0;
      wb_state_q        <= '0;
      wb_requester_q    <= '0;
      wb_target_q       <= '0;
      pipe_state_q      <= '0;
      pipe_no_install_q <= 1'b0;
    end else begin
      snp_select_q      <= snp_select_r;
      wb_match_q        <= wb_match_r;
      pipe_match_q      <= pipe_match_r;
      pipe_set_match_q  <= pipe_set_match_r;
      pipe_select_q     <= pipe_select_r;
      snp_view_q        <= snp_view_r;
      wb_found_q        <= wb_found_r;
      wb_index_q        <= wb_index_r;
      wb_state_q        <= wb_state_r;
      wb_requester_q    <= wb_requester_r;
      wb_target_q       <= wb_target_r;
      pipe_state_q      <= pipe_state_r;
      pipe_no_install_q <= pipe_no_install_r;
    end
  end

  // ==========================================================================
  // Stage D match correction
  // ==========================================================================
  // The P lane of the previous cycle may have given one entry a new line:
  // its own on allocation, or the victim's on a back-invalidate. Stage R
  // compared against the old line, so that entry's match is redone here from
  // flags that stage R computed against the same operation.
  logic                     last_write_valid_q;
  logic [TABLE_ENTRIES-1:0] last_write_entry_q;
  logic                     last_write_alloc_q;
  logic [WAYS-1:0]          last_write_victim_q;

  logic                     wb_last_match;
  logic                     pipe_last_match;
  logic                     pipe_last_set_match;
  logic [TABLE_ENTRIES-1:0] wb_match;
  logic [TABLE_ENTRIES-1:0] pipe_match;

  assign wb_last_match = last_write_alloc_q ? d_near_line[LANE_W]
                                            : (d_near_set[LANE_W] & |(d_hit_r[LANE_W] & last_write_victim_q));
  assign pipe_last_match = last_write_alloc_q ? d_near_line[LANE_P]
                                              : (d_near_set[LANE_P] & |(d_hit_r[LANE_P] & last_write_victim_q));
  assign pipe_last_set_match = d_near_set[LANE_P];

  always_comb begin
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      if (last_write_valid_q && last_write_entry_q[index]) begin
        wb_match[index]   = d_valid[LANE_W] & wb_last_match & entry_open[index];
        pipe_match[index] = d_valid[LANE_P] & pipe_last_match & entry_open[index];
      end else begin
        wb_match[index]   = wb_match_q[index] & entry_open[index];
        pipe_match[index] = pipe_match_q[index] & entry_open[index];
      end
    end
  end

  // ==========================================================================
  // Stage D entry correction
  // ==========================================================================
  // Stage R read each lane's entry before the entry writes of the previous
  // cycle. Those are at most one per lane and are kept with their index and
  // new values, which replace what stage R read. A P lane write takes
  // precedence, as it does in the entry itself.
  logic                  last_snp_write_q;
  logic [ENTRY_BITS-1:0] last_snp_entry_q;
  logic [2:0]            last_snp_state_q;
  logic                  last_wb_write_q;
  logic [ENTRY_BITS-1:0] last_wb_entry_q;
  logic                  last_wb_close_q;
  logic                  last_pipe_write_q;
  logic [ENTRY_BITS-1:0] last_pipe_entry_q;
  logic [2:0]            last_pipe_state_q;
  entry_place_t          last_place_q;

  logic [LANES-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [LANES-1:0][2:0]            lane_state_read;
  logic [LANES-1:0]                 lane_snp_wrote;
  logic [LANES-1:0]                 lane_wb_wrote;
  logic [LANES-1:0]                 lane_pipe_wrote;
  logic [LANES-1:0]                 lane_placed;
  logic [LANES-1:0][2:0]            lane_state;

  assign lane_entry[LANE_S]      = d_snp.entry;
  assign lane_entry[LANE_W]      = wb_index_q;
  assign lane_entry[LANE_P]      = d_pipe.entry;
  assign lane_state_read[LANE_S] = snp_view_q.state;
  assign lane_state_read[LANE_W] = wb_state_q;
  assign lane_state_read[LANE_P] = pipe_state_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_snp_wrote[lane]  = last_snp_write_q & (last_snp_entry_q == lane_entry[lane]);
      lane_wb_wrote[lane]   = last_wb_write_q & (last_wb_entry_q == lane_entry[lane]);
      lane_pipe_wrote[lane] = last_pipe_write_q & (last_pipe_entry_q == lane_entry[lane]);
      lane_placed[lane]     = lane_pipe_wrote[lane] & last_write_valid_q;
      if (lane_pipe_wrote[lane]) begin
        lane_state[lane] = last_pipe_state_q;
      end else if (lane_wb_wrote[lane] && last_wb_close_q) begin
        lane_state[lane] = ST_FREE;
      end else if (lane_snp_wrote[lane]) begin
        lane_state[lane] = last_snp_state_q;
      end else begin
        lane_state[lane] = lane_state_read[lane];
      end
    end
  end

  // S lane entry
  snoop_view_t snp_entry;
  logic        snp_target_match;

  always_comb begin
    snp_entry        = snp_view_q;
    snp_target_match = (snp_view_q.target == d_snp.src);
    if (lane_placed[LANE_S]) begin
      snp_entry.requester = last_place_q.requester;
      snp_entry.txn       = last_place_q.txn;
      snp_entry.rd_unique = last_place_q.rd_unique;
      snp_entry.sectors   = last_place_q.sectors;
      snp_entry.attr      = last_place_q.attr;
      snp_entry.target    = last_place_q.target;
      snp_entry.way       = last_place_q.way;
      snp_target_match    = (last_place_q.target == d_snp.src);
    end
    snp_entry.state = lane_state[LANE_S];
  end

  // W lane entry: the one stage R read, or the one given this line last cycle
  logic       wb_placed_match;
  logic       wb_found_direct;
  logic [2:0] wb_entry_state;
  logic       wb_target_match;
  logic       wb_requester_match;

  assign wb_placed_match    = last_write_valid_q & d_valid[LANE_W] & wb_last_match;
  assign wb_found_direct    = wb_placed_match
                            | (wb_found_q & ~lane_placed[LANE_W] & (lane_state[LANE_W] != ST_FREE));
  assign wb_entry_state     = wb_placed_match ? last_pipe_state_q : lane_state[LANE_W];
  assign wb_target_match    = wb_placed_match ? (last_place_q.target == d_wb.src) : (wb_target_q == d_wb.src);
  assign wb_requester_match = wb_placed_match ? (last_place_q.requester == d_wb.src) : (wb_requester_q == d_wb.src);

  // P lane entry of an install
  logic [2:0] pipe_entry_state;
  logic       pipe_entry_no_install;
  logic       pipe_found_direct;

  assign pipe_entry_state = lane_state[LANE_P];

  always_comb begin
    if (lane_placed[LANE_P] && last_write_alloc_q) begin
      pipe_entry_no_install = 1'b0;
    end else if (lane_wb_wrote[LANE_P] && !last_wb_close_q) begin
      pipe_entry_no_install = 1'b1;
    end else begin
      pipe_entry_no_install = pipe_no_install_q;
    end
  end

  // The entry given a new line last cycle joins after the stage R matches
  logic [TABLE_ENTRIES-1:0] placed_entry;
  logic                     pipe_found_read;
  logic                     pipe_found_placed;

  assign placed_entry      = last_write_entry_q & {TABLE_ENTRIES{last_write_valid_q}};
  assign pipe_found_read   = ((pipe_match_q & ~placed_entry & entry_open) != '0);
  assign pipe_found_placed = ((placed_entry & entry_open) != '0);
  assign pipe_found_direct = pipe_found_read | (pipe_found_placed & d_valid[LANE_P] & pipe_last_match);

  // Free entry for a request
  logic [TABLE_ENTRIES-1:0] alloc_select;
  logic [ENTRY_BITS-1:0]    alloc_index;
  logic                     alloc_any;

  assign alloc_select = entry_free & ~(entry_free - 1'b1);

  always_comb begin
    alloc_index = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      alloc_index = alloc_index | (ENTRY_BITS'(index) & {ENTRY_BITS{alloc_select[index]}});
    end
  end

  assign alloc_any = |entry_free;

  // Ways of the P lane's set held by open forwards, again with the entry
  // given a new line last cycle joining at the end
  logic [WAYS-1:0] pipe_open_ways_read;
  logic [WAYS-1:0] pipe_open_ways_placed;
  logic [WAYS-1:0] pipe_open_ways_direct;

  always_comb begin
    pipe_open_ways_read   = '0;
    pipe_open_ways_placed = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic held;
        held = entry_forward[index] & (entries[index].way == way[1:0]);
        if (placed_entry[index]) begin
          pipe_open_ways_placed[way] = pipe_open_ways_placed[way] | held;
        end else begin
          pipe_open_ways_read[way] = pipe_open_ways_read[way] | (pipe_set_match_q[index] & held);
        end
      end
    end
  end

  assign pipe_open_ways_direct = pipe_open_ways_read
                               | (pipe_open_ways_placed & {WAYS{d_valid[LANE_P] & pipe_last_set_match}});

  // ==========================================================================
  // S lane: snoop responses
  // ==========================================================================
  logic                    snp_legit;
  logic                    snp_error;
  logic                    snp_backinv;
  logic                    snp_covered;
  logic                    snp_has_dirty;
  logic                    snp_fwd_shared;
  logic                    snp_fwd_unique;
  logic                    snp_go_home;
  logic                    snp_close;
  logic                    snp_to_waitcpl;
  logic [2:0]              snp_new_state;
  logic                    snp_new_open;
  logic                    snp_dir_clear;
  logic                    snp_dir_owner;
  logic                    snp_dir_write;
  logic [WAYS-1:0]         snp_hit_after;
  logic [WAYS-1:0]         snp_clear_way;
  logic [WAYS-1:0]         snp_owner_way;
  logic [WAYS-1:0]         snp_freed_way;
  logic [DIR_SET_BITS-1:0] snp_set_out;

  assign snp_legit = d_valid[LANE_S]
                   & ((snp_entry.state == ST_FORWARD) | (snp_entry.state == ST_BACKINV))
                   & snp_target_match;
  assign snp_error      = d_valid[LANE_S] & ~snp_legit;
  assign snp_backinv    = snp_legit & (snp_entry.state == ST_BACKINV);
  assign snp_covered    = (d_snp.sectors != 4'd0) & ((snp_entry.sectors & ~d_snp.sectors) == 4'd0);
  assign snp_has_dirty  = (d_snp.dirty != 4'd0);
  assign snp_fwd_shared = snp_legit & ~snp_backinv & snp_covered & ~snp_entry.rd_unique;
  assign snp_fwd_unique = snp_legit & ~snp_backinv & snp_covered & snp_entry.rd_unique;
  assign snp_go_home    = snp_legit & ~snp_backinv & ~snp_covered;
  assign snp_to_waitcpl = snp_go_home & snp_entry.rd_unique;
  assign snp_close      = snp_legit & ~snp_to_waitcpl;
  assign snp_new_state  = snp_to_waitcpl ? ST_WAITCPL : ST_FREE;
  assign snp_new_open   = snp_to_waitcpl;

  assign snp_dir_clear = (snp_fwd_shared | snp_go_home) & (d_hit[LANE_S] != '0);
  assign snp_dir_owner = snp_fwd_unique & (d_hit[LANE_S] != '0);
  assign snp_dir_write = snp_dir_clear | snp_dir_owner;
  assign snp_hit_after = snp_dir_clear ? '0 : d_hit[LANE_S];
  assign snp_clear_way = d_hit[LANE_S] & {WAYS{snp_dir_clear}};
  assign snp_owner_way = d_hit[LANE_S] & {WAYS{snp_dir_owner}};

  // A new owner keeps the hit way's tag, which is the line's own
  always_comb begin
    logic [WAYS-1:0]                snp_out_valid;
    logic [WAYS-1:0][PEER_BITS-1:0] snp_out_owner;
    for (int way = 0; way < WAYS; way++) begin
      snp_out_valid[way] = way_valid(d_set[LANE_S], way) & ~snp_clear_way[way];
      snp_out_owner[way] = snp_owner_way[way] ? snp_entry.requester : way_owner(d_set[LANE_S], way);
    end
    snp_set_out = merge_set(d_set[LANE_S], snp_out_valid, snp_out_owner);
  end

  // A closed or recalled forward frees its way for victim choice
  always_comb begin
    snp_freed_way = '0;
    if (snp_legit && !snp_backinv) begin
      snp_freed_way[snp_entry.way] = 1'b1;
    end
  end

  // ==========================================================================
  // W lane: writebacks
  // ==========================================================================
  // Lanes of one bank read one set, so a later lane's view of it is its own
  // set data with the valid and owner changes of the lanes ahead of it.
  logic                           wb_found;
  logic [2:0]                     wb_state;
  logic                           wb_retry;
  logic                           wb_waitcpl;
  logic                           wb_instwait;
  logic                           wb_owner;
  logic                           wb_home;
  logic                           wb_stale;
  logic                           wb_close;
  logic [WAYS-1:0]                wb_view_valid;
  logic [WAYS-1:0][PEER_BITS-1:0] wb_view_owner;
  logic [WAYS-1:0]                wb_owner_is_src;
  logic                           snp_requester_is_wb_src;
  logic [WAYS-1:0]                wb_hit;
  logic [WAYS-1:0]                wb_clear_way;
  logic                           wb_dir_write;
  logic                           wb_dirty;
  logic [DIR_SET_BITS-1:0]        wb_set_out;

  always_comb begin
    wb_found = wb_found_direct;
    wb_state = wb_entry_state;
    if (d_same_line[PAIR_SW] && snp_legit) begin
      wb_found = snp_new_open;
      wb_state = snp_new_state;
    end
  end

  assign snp_requester_is_wb_src = (snp_entry.requester == d_wb.src);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic snp_owned;
      snp_owned            = d_same_bank[PAIR_SW] & snp_owner_way[way];
      wb_view_valid[way]   = way_valid(d_set[LANE_W], way) & ~(d_same_bank[PAIR_SW] & snp_clear_way[way]);
      wb_view_owner[way]   = snp_owned ? snp_entry.requester : way_owner(d_set[LANE_W], way);
      wb_owner_is_src[way] = snp_owned ? snp_requester_is_wb_src : (way_owner(d_set[LANE_W], way) == d_wb.src);
    end
  end

  assign wb_hit = (d_same_line[PAIR_SW] & snp_dir_write) ? snp_hit_after : d_hit[LANE_W];

  assign wb_retry    = d_valid[LANE_W] & wb_found & ((wb_state == ST_FORWARD) | (wb_state == ST_BACKINV))
                     & wb_target_match;
  assign wb_waitcpl  = d_valid[LANE_W] & wb_found & (wb_state == ST_WAITCPL) & wb_requester_match;
  assign wb_instwait = d_valid[LANE_W] & wb_found & (wb_state == ST_INSTWAIT) & wb_requester_match;
  assign wb_owner    = d_valid[LANE_W] & ~wb_found & ((wb_hit & wb_owner_is_src) != '0);
  assign wb_home     = wb_waitcpl | wb_instwait | wb_owner;
  assign wb_stale    = d_valid[LANE_W] & ~wb_retry & ~wb_home;
  assign wb_close    = wb_instwait;

  assign wb_dir_write = wb_owner;
  assign wb_dirty     = wb_dir_write | (d_same_bank[PAIR_SW] & snp_dir_write);
  assign wb_clear_way = wb_hit & {WAYS{wb_dir_write}};
  assign wb_set_out   = merge_set(d_set[LANE_W], wb_view_valid & ~wb_clear_way, wb_view_owner);

  // ==========================================================================
  // P lane: requests and installs
  // ==========================================================================
  logic [WAYS-1:0]                pipe_view_valid;
  logic [WAYS-1:0][PEER_BITS-1:0] pipe_view_owner;
  logic [WAYS-1:0]                pipe_owner_is_requester;
  logic                           snp_requester_is_pipe_requester;
  logic [WAYS-1:0]                pipe_hit;
  logic [PEER_BITS-1:0]           pipe_hit_owner;
  logic [WAYS-1:0]                pipe_invalid_ways;
  logic [WAYS-1:0]                pipe_open_ways;

  assign snp_requester_is_pipe_requester = (snp_entry.requester == d_pipe.requester);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic snp_owned;
      snp_owned                    = d_same_bank[PAIR_SP] & snp_owner_way[way];
      pipe_view_valid[way]         = way_valid(d_set[LANE_P], way)
                                   & ~(d_same_bank[PAIR_SP] & snp_clear_way[way])
                                   & ~(d_same_bank[PAIR_WP] & wb_clear_way[way]);
      pipe_view_owner[way]         = snp_owned ? snp_entry.requester : way_owner(d_set[LANE_P], way);
      pipe_owner_is_requester[way] = snp_owned ? snp_requester_is_pipe_requester
                                               : (way_owner(d_set[LANE_P], way) == d_pipe.requester);
    end
  end

  always_comb begin
    pipe_hit = d_hit[LANE_P];
    if (d_same_line[PAIR_SP] && snp_dir_write) begin
      pipe_hit = snp_hit_after;
    end
    if (d_same_line[PAIR_WP] && wb_dir_write) begin
      pipe_hit = '0;
    end
  end

  always_comb begin
    pipe_hit_owner = '0;
    for (int way = 0; way < WAYS; way++) begin
      pipe_hit_owner = pipe_hit_owner | (pipe_view_owner[way] & {PEER_BITS{pipe_hit[way]}});
    end
  end

  assign pipe_invalid_ways = ~pipe_view_valid;
  assign pipe_open_ways    = pipe_open_ways_direct & ~(snp_freed_way & {WAYS{d_same_bank[PAIR_SP]}});

  // Request
  logic pipe_request;
  logic pipe_found;
  logic pipe_self_owner;
  logic pipe_owned;
  logic pipe_retry;
  logic pipe_forward;
  logic pipe_home;
  logic pipe_alloc;
  logic pipe_dir_clear;

  assign pipe_request = d_valid[LANE_P] & ~d_pipe.install;

  always_comb begin
    pipe_found = pipe_found_direct;
    if (d_same_line[PAIR_SP] && snp_legit) begin
      pipe_found = snp_new_open;
    end
    if (d_same_line[PAIR_WP] && wb_close) begin
      pipe_found = 1'b0;
    end
  end

  assign pipe_self_owner = ((pipe_hit & pipe_owner_is_requester) != '0);
  assign pipe_owned      = (pipe_hit != '0) & ~pipe_self_owner;
  assign pipe_forward    = pipe_request & ~pipe_found & pipe_owned & alloc_any;
  assign pipe_home       = pipe_request & ~pipe_found & ~pipe_owned & (~d_pipe.rd_unique | alloc_any);
  assign pipe_retry      = pipe_request & ~pipe_forward & ~pipe_home;
  assign pipe_alloc      = pipe_forward | (pipe_home & d_pipe.rd_unique);
  assign pipe_dir_clear  = pipe_request & ~pipe_found & pipe_self_owner;

  // Install
  logic                 pipe_install;
  logic [2:0]           install_state;
  logic                 install_no_write;
  logic                 install_expected;
  logic                 install_error;
  logic                 install_done;
  logic                 install_skip;
  logic                 install_in_place;
  logic                 install_invalid;
  logic                 install_victim;
  logic                 install_wait;
  logic [WAYS-1:0]      install_way;
  logic [WAYS-1:0]      victim_way;
  logic [PEER_BITS-1:0] victim_owner;
  logic [LINE_BITS-1:0] victim_line;

  assign pipe_install = d_valid[LANE_P] & d_pipe.install;

  always_comb begin
    install_state    = pipe_entry_state;
    install_no_write = pipe_entry_no_install;
    if (snp_legit && (d_snp.entry == d_pipe.entry)) begin
      install_state = snp_new_state;
    end
    if (d_same_line[PAIR_WP] && wb_waitcpl) begin
      install_no_write = 1'b1;
    end
    if (d_same_line[PAIR_WP] && wb_close) begin
      install_state = ST_FREE;
    end
  end

  assign install_expected = d_pipe.wake ? (install_state == ST_INSTWAIT) : (install_state == ST_WAITCPL);
  assign install_error    = pipe_install & ~d_pipe.wake & ~install_expected;
  assign install_done     = pipe_install & install_expected;
  assign install_skip     = install_done & install_no_write;
  assign install_in_place = install_done & ~install_no_write & (pipe_hit != '0);
  assign install_invalid  = install_done & ~install_no_write & (pipe_hit == '0) & (pipe_invalid_ways != '0);
  assign install_victim   = install_done & ~install_no_write & (pipe_hit == '0) & (pipe_invalid_ways == '0)
                          & (pipe_open_ways != '1);
  assign install_wait     = install_done & ~install_no_write & (pipe_hit == '0) & (pipe_invalid_ways == '0)
                          & (pipe_open_ways == '1);

  assign victim_way = lowest_way(~pipe_open_ways);

  always_comb begin
    victim_owner = '0;
    victim_line  = d_pipe.line;
    for (int way = 0; way < WAYS; way++) begin
      victim_owner = victim_owner | (pipe_view_owner[way] & {PEER_BITS{victim_way[way]}});
      if (victim_way[way]) begin
        victim_line[LINE_BITS-1:SET_LINE_BITS] = d_set[LANE_P][32*way +: TAG_BITS];
      end
    end
  end

  always_comb begin
    if (install_in_place) begin
      install_way = pipe_hit;
    end else if (install_invalid) begin
      install_way = lowest_way(pipe_invalid_ways);
    end else begin
      install_way = victim_way;
    end
  end

  logic                    pipe_dir_install;
  logic                    pipe_dir_write;
  logic                    pipe_dirty;
  logic [DIR_SET_BITS-1:0] pipe_set_out;

  assign pipe_dir_install = install_in_place | install_invalid | install_victim;
  assign pipe_dir_write   = pipe_dir_clear | pipe_dir_install;
  assign pipe_dirty       = pipe_dir_write | (d_same_bank[PAIR_WP] & wb_dirty) | (d_same_bank[PAIR_SP] & snp_dir_write);

  always_comb begin
    logic [WAYS-1:0]                pipe_out_valid;
    logic [WAYS-1:0][PEER_BITS-1:0] pipe_out_owner;
    logic                           installed;
    for (int way = 0; way < WAYS; way++) begin
      installed           = pipe_dir_install & install_way[way];
      pipe_out_valid[way] = installed | (pipe_view_valid[way] & ~(pipe_dir_clear & pipe_hit[way]));
      pipe_out_owner[way] = installed ? d_pipe.requester : pipe_view_owner[way];
    end
    pipe_set_out = merge_set(d_set[LANE_P], pipe_out_valid, pipe_out_owner);
    for (int way = 0; way < WAYS; way++) begin
      if (pipe_dir_install && install_way[way]) begin
        pipe_set_out[32*way +: TAG_BITS] = d_pipe.line[LINE_BITS-1:SET_LINE_BITS];
      end
    end
  end

  // ==========================================================================
  // Directory writes
  // ==========================================================================
  // Lanes of one bank read one set, so the last lane that changed it carries
  // the merged set and writes it.
  assign dir_write[LANE_S] = snp_dir_write & ~d_same_bank[PAIR_SW] & ~d_same_bank[PAIR_SP];
  assign dir_write[LANE_W] = wb_dirty & ~d_same_bank[PAIR_WP];
  assign dir_write[LANE_P] = pipe_dirty;

  assign dir_write_data[LANE_S] = snp_set_out;
  assign dir_write_data[LANE_W] = wb_set_out;
  assign dir_write_data[LANE_P] = pipe_set_out;

  logic            fresh_valid_q;
  logic [WAYS-1:0] fresh_way_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_valid_q <= 1'b0;
      fresh_way_q   <= '0;
    end else begin
      fresh_valid_q <= pipe_dir_install;
      fresh_way_q   <= install_way;
    end
  end

  assign dir_fresh_valid = fresh_valid_q;
  assign dir_fresh_way   = fresh_way_q;

  // ==========================================================================
  // Entry writes
  // ==========================================================================
  // One write bus for every entry: an allocation takes the request, a reuse
  // for a back-invalidate takes the victim and keeps the install's requester.
  // The bus is steered by the operation kind rather than the outcome, because
  // an entry takes it only on one of those two writes.
  always_comb begin
    place_next           = '0;
    place_next.requester = d_pipe.requester;
    place_next.txn       = d_pipe.txn;
    place_next.rd_unique = d_pipe.rd_unique;
    place_next.sectors   = d_pipe.sectors;
    place_next.attr      = d_pipe.attr;
    if (d_pipe.install) begin
      place_next.line   = victim_line;
      place_next.target = victim_owner;
      place_next.way    = way_index(victim_way);
    end else begin
      place_next.line   = d_pipe.line;
      place_next.target = pipe_hit_owner;
      place_next.way    = way_index(pipe_hit);
    end
  end

  logic       install_write;
  logic [2:0] install_next_state;

  assign install_write = install_skip | install_in_place | install_invalid | install_victim | install_wait;

  always_comb begin
    if (install_victim) begin
      install_next_state = ST_BACKINV;
    end else if (install_wait) begin
      install_next_state = ST_INSTWAIT;
    end else begin
      install_next_state = ST_FREE;
    end
  end

  // Wake of install-pending entries by closes of the previous cycle
  logic [LANES-1:0]                        close_valid_q;
  logic [LANES-1:0][SET_LINE_BITS-1:0]     close_set_q;
  logic [TABLE_ENTRIES-1:0]                wake_set;
  logic [TABLE_ENTRIES-1:0]                wake_pick;
  logic [TABLE_ENTRIES-1:0]                wake_ready;

  always_comb begin
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      wake_set[index] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        wake_set[index] = wake_set[index]
                        | (close_valid_q[lane] & (close_set_q[lane] == entries[index].line[SET_LINE_BITS-1:0]));
      end
      wake_set[index]   = wake_set[index] & entry_instwait[index];
      wake_ready[index] = entry_instwait[index] & entries[index].wake & ~entries[index].busy;
    end
  end

  assign wake_pick = wake_ready & ~(wake_ready - 1'b1);

  always_comb begin
    wake_entry = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      wake_entry = wake_entry | (ENTRY_BITS'(index) & {ENTRY_BITS{wake_pick[index]}});
    end
  end

  assign wake_valid = |wake_ready;

  always_comb begin
    wake_line          = '0;
    wake_requester     = '0;
    cpl_read_line      = '0;
    cpl_read_requester = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      wake_line      = wake_line | (entries[index].line & {LINE_BITS{wake_pick[index]}});
      wake_requester = wake_requester | (entries[index].requester & {PEER_BITS{wake_pick[index]}});
      if (cpl_read_entry == ENTRY_BITS'(index)) begin
        cpl_read_line      = entries[index].line;
        cpl_read_requester = entries[index].requester;
      end
    end
  end

  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_entry_next
    logic snp_write;
    logic wb_write;
    logic pipe_write;
    logic alloc_write;
    logic take;
    logic busy_clear;

    assign snp_write   = snp_legit & snp_select_q[index];
    assign wb_write    = (wb_waitcpl | wb_instwait) & wb_match[index];
    assign alloc_write = pipe_alloc & alloc_select[index];
    assign pipe_write  = pipe_install & install_write & pipe_select_q[index];
    assign take        = wake_take & wake_pick[index];
    assign busy_clear  = pipe_install & d_pipe.wake & pipe_select_q[index];

    always_comb begin
      status_next[index].state      = entries[index].state;
      status_next[index].no_install = entries[index].no_install;
      if (snp_write) begin
        status_next[index].state = snp_new_state;
      end
      if (wb_write) begin
        if (wb_instwait) begin
          status_next[index].state = ST_FREE;
        end else begin
          status_next[index].no_install = 1'b1;
        end
      end
      if (alloc_write) begin
        status_next[index].state      = pipe_forward ? ST_FORWARD : ST_WAITCPL;
        status_next[index].no_install = 1'b0;
      end
      if (pipe_write) begin
        status_next[index].state = install_next_state;
      end
      if (status_next[index].state == ST_INSTWAIT) begin
        status_next[index].wake = (entries[index].wake & ~take) | wake_set[index];
      end else begin
        status_next[index].wake = 1'b0;
      end
      status_next[index].busy = (entries[index].busy & ~busy_clear) | take;
    end

    assign status_write[index] = snp_write | wb_write | alloc_write | pipe_write | take | busy_clear | wake_set[index];
    assign place_write[index]  = alloc_write | (pipe_write & install_victim);
  end

  // Closes and entry writes, for the next cycle. Index, state and place are
  // steered by the operation kind and count only with their write flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid_q       <= '0;
      close_set_q         <= '0;
      last_write_valid_q  <= 1'b0;
      last_write_entry_q  <= '0;
      last_write_alloc_q  <= 1'b0;
      last_write_victim_q <= '0;
      last_snp_write_q    <= 1'b0;
      last_snp_entry_q    <= '0;
      last_snp_state_q    <= '0;
      last_wb_write_q     <= 1'b0;
      last_wb_entry_q     <= '0;
      last_wb_close_q     <= 1'b0;
      last_pipe_write_q   <= 1'b0;
      last_pipe_entry_q   <= '0;
      last_pipe_state_q   <= '0;
      last_place_q        <= '0;
    end else begin
      close_valid_q[LANE_S] <= snp_close;
      close_valid_q[LANE_W] <= wb_close;
      close_valid_q[LANE_P] <= install_skip | install_in_place | install_invalid;
      close_set_q[LANE_S]   <= d_snp.line[SET_LINE_BITS-1:0];
      close_set_q[LANE_W]   <= d_wb.line[SET_LINE_BITS-1:0];
      close_set_q[LANE_P]   <= d_pipe.line[SET_LINE_BITS-1:0];
      last_write_valid_q    <= pipe_alloc | install_victim;
      last_write_entry_q    <= d_pipe.install ? pipe_select_q : alloc_select;
      last_write_alloc_q    <= ~d_pipe.install;
      last_write_victim_q   <= victim_way;
      last_snp_write_q      <= snp_legit;
      last_snp_entry_q      <= d_snp.entry;
      last_snp_state_q      <= snp_new_state;
      last_wb_write_q       <= wb_waitcpl | wb_instwait;
      last_wb_entry_q       <= wb_placed_match ? last_pipe_entry_q : wb_index_q;
      last_wb_close_q       <= wb_instwait;
      last_pipe_write_q     <= pipe_alloc | (pipe_install & install_write);
      last_pipe_entry_q     <= d_pipe.install ? d_pipe.entry : alloc_index;
      last_pipe_state_q     <= d_pipe.install ? install_next_state : (pipe_forward ? ST_FORWARD : ST_WAITCPL);
      last_place_q          <= place_next;
    end
  end

  // ==========================================================================
  // Egress messages
  // ==========================================================================
  always_comb begin
    snp_wr_valid = '0;
    snp_wr_msg   = '0;

    snp_wr_valid[0]      = d_valid[LANE_W];
    snp_wr_msg[0].opcode = wb_retry ? OP_WBRETRY : OP_WBACK;
    snp_wr_msg[0].dst    = d_wb.src;
    snp_wr_msg[0].line   = d_wb.line;

    snp_wr_valid[1]      = pipe_forward | install_victim;
    snp_wr_msg[1].opcode = OP_SNPINV;
    snp_wr_msg[1].dst    = d_pipe.install ? victim_owner : pipe_hit_owner;
    snp_wr_msg[1].entry  = d_pipe.install ? d_pipe.entry : alloc_index;
    snp_wr_msg[1].line   = d_pipe.install ? victim_line : d_pipe.line;
  end

  always_comb begin
    fwd_wr_valid = '0;
    fwd_wr_msg   = '0;

    fwd_wr_valid[0]       = snp_fwd_shared | snp_fwd_unique;
    fwd_wr_msg[0].opcode  = OP_FWDDATA;
    fwd_wr_msg[0].src     = d_snp.src;
    fwd_wr_msg[0].dst     = snp_entry.requester;
    fwd_wr_msg[0].txn     = snp_entry.txn;
    fwd_wr_msg[0].sectors = snp_entry.rd_unique ? d_snp.sectors : snp_entry.sectors;
    fwd_wr_msg[0].dirty   = snp_entry.rd_unique ? d_snp.dirty : 4'd0;
    fwd_wr_msg[0].attr    = snp_entry.attr;
    fwd_wr_msg[0].line    = d_snp.line;
    fwd_wr_msg[0].slot    = d_snp.slot;

    fwd_wr_valid[1]       = pipe_retry;
    fwd_wr_msg[1].opcode  = OP_RETRY;
    fwd_wr_msg[1].dst     = d_pipe.requester;
    fwd_wr_msg[1].txn     = d_pipe.txn;
    fwd_wr_msg[1].sectors = d_pipe.sectors;
    fwd_wr_msg[1].attr    = d_pipe.attr;
    fwd_wr_msg[1].line    = d_pipe.line;
  end

  logic snp_home_wb;

  assign snp_home_wb = snp_backinv & snp_has_dirty;

  always_comb begin
    home_wr_valid = '0;
    home_wr_msg   = '0;

    // S lane
    home_wr_valid[0]            = snp_fwd_shared | snp_go_home | snp_home_wb;
    home_wr_msg[0].requester    = snp_entry.requester;
    home_wr_msg[0].txn          = snp_entry.txn;
    home_wr_msg[0].req_sectors  = snp_entry.sectors;
    home_wr_msg[0].attr         = snp_entry.attr;
    home_wr_msg[0].line         = d_snp.line;
    home_wr_msg[0].owner        = d_snp.src;
    home_wr_msg[0].data_sectors = d_snp.dirty;
    home_wr_msg[0].slot         = d_snp.slot;
    home_wr_msg[0].rd_opcode    = snp_entry.rd_unique ? OP_RDUNIQUE : OP_RDSHARED;
    home_wr_msg[0].entry        = snp_entry.rd_unique ? d_snp.entry : '0;
    if (snp_entry.state == ST_BACKINV) begin
      home_wr_msg[0].kind = HOME_WB;
    end else if (snp_covered) begin
      home_wr_msg[0].kind = HOME_NOTICE;
    end else if (snp_has_dirty) begin
      home_wr_msg[0].kind = HOME_WB_RD;
    end else begin
      home_wr_msg[0].kind = HOME_RD;
    end

    // W lane
    home_wr_valid[1]            = wb_home;
    home_wr_msg[1].kind         = HOME_WB;
    home_wr_msg[1].line         = d_wb.line;
    home_wr_msg[1].owner        = d_wb.src;
    home_wr_msg[1].data_sectors = d_wb.sectors;
    home_wr_msg[1].slot         = d_wb.slot;

    // P lane
    home_wr_valid[2]            = pipe_home;
    home_wr_msg[2].kind         = HOME_RD;
    home_wr_msg[2].rd_opcode    = d_pipe.rd_unique ? OP_RDUNIQUE : OP_RDSHARED;
    home_wr_msg[2].requester    = d_pipe.requester;
    home_wr_msg[2].txn          = d_pipe.txn;
    home_wr_msg[2].entry        = d_pipe.rd_unique ? alloc_index : '0;
    home_wr_msg[2].req_sectors  = d_pipe.sectors;
    home_wr_msg[2].attr         = d_pipe.attr;
    home_wr_msg[2].line         = d_pipe.line;
  end

  // ==========================================================================
  // Reservation give-back
  // ==========================================================================
  // Reserved at stage I: S one forward and one home place, W one snoop and
  // one home place, a request one of each, an install one snoop place.
  logic snp_give_pipe;
  logic fwd_give_snp;
  logic fwd_give_pipe;
  logic home_give_snp;
  logic home_give_wb;
  logic home_give_pipe;

  assign snp_give_pipe  = (pipe_request & ~pipe_forward) | (pipe_install & ~install_victim);
  assign fwd_give_snp   = d_valid[LANE_S] & ~fwd_wr_valid[0];
  assign fwd_give_pipe  = pipe_request & ~pipe_retry;
  assign home_give_snp  = d_valid[LANE_S] & ~home_wr_valid[0];
  assign home_give_wb   = d_valid[LANE_W] & ~wb_home;
  assign home_give_pipe = pipe_request & ~pipe_home;

  assign snp_resv_give  = {1'b0, snp_give_pipe};
  assign fwd_resv_give  = {1'b0, fwd_give_snp} + {1'b0, fwd_give_pipe};
  assign home_resv_give = {1'b0, home_give_snp} + {1'b0, home_give_wb} + {1'b0, home_give_pipe};

  // ==========================================================================
  // Data buffer use counts
  // ==========================================================================
  always_comb begin
    use_valid = '0;
    use_slot  = '0;
    use_count = '0;

    use_valid[0] = d_valid[LANE_S] & (d_snp.sectors != 4'd0);
    use_slot[0]  = d_snp.slot;
    // A FwdData without sectors streams no flit, so only a non-empty one
    // holds the slot.
    if (snp_fwd_shared) begin
      use_count[0] = {1'b0, snp_entry.sectors != 4'd0} + {1'b0, snp_has_dirty};
    end else if (snp_fwd_unique) begin
      use_count[0] = 2'd1;
    end else if (snp_go_home || snp_backinv) begin
      use_count[0] = snp_has_dirty ? 2'd1 : 2'd0;
    end

    use_valid[1] = d_valid[LANE_W] & (d_wb.sectors != 4'd0);
    use_slot[1]  = d_wb.slot;
    use_count[1] = wb_home ? 2'd1 : 2'd0;
  end

  // ==========================================================================
  // Events and status
  // ==========================================================================
  logic [EVENTS-1:0][1:0] event_now;
  logic [EVENTS-1:0][1:0] event_q;
  logic [ENTRY_BITS-1:0]  open_count;
  logic [ENTRY_BITS-1:0]  open_count_q;

  always_comb begin
    event_now               = '0;
    event_now[EV_REQUESTS]  = {1'b0, pipe_request};
    event_now[EV_FORWARDS]  = {1'b0, pipe_forward};
    event_now[EV_HOMEREADS] = {1'b0, pipe_home} + {1'b0, snp_go_home};
    event_now[EV_RETRIES]   = {1'b0, pipe_retry};
    event_now[EV_WBHOME]    = {1'b0, wb_home} + {1'b0, snp_home_wb | (snp_go_home & snp_has_dirty)};
    event_now[EV_WBSTALE]   = {1'b0, wb_stale};
    event_now[EV_WBRETRIES] = {1'b0, wb_retry};
    event_now[EV_BACKINVS]  = {1'b0, install_victim};
    event_now[EV_COMPLETES] = {1'b0, pipe_install & ~d_pipe.wake};
    event_now[EV_ERRORS]    = {1'b0, snp_error} + {1'b0, install_error};
  end

  always_comb begin
    open_count = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      open_count = open_count + ENTRY_BITS'(entry_open[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q      <= '0;
      open_count_q <= '0;
    end else begin
      event_q      <= event_now;
      open_count_q <= open_count;
    end
  end

  assign event_add    = event_q;
  assign open_entries = open_count_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [BANKS-1:0][1:0] bank_writes;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_writes[bank] = ({1'b0, dir_write[LANE_S] & (d_snp.line[BANK_BITS-1:0] == bank[BANK_BITS-1:0])})
                        + ({1'b0, dir_write[LANE_W] & (d_wb.line[BANK_BITS-1:0] == bank[BANK_BITS-1:0])})
                        + ({1'b0, dir_write[LANE_P] & (d_pipe.line[BANK_BITS-1:0] == bank[BANK_BITS-1:0])});
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    a_one_write_per_bank: assert property (@(posedge clk) disable iff (rst)
      bank_writes[bank] <= 2'd1);
  end

  a_alloc_free: assert property (@(posedge clk) disable iff (rst)
    !pipe_alloc || ((alloc_select & entry_free) != '0));

  a_match_unique_wb: assert property (@(posedge clk) disable iff (rst)
    (wb_match & (wb_match - 1'b1)) == '0);

  a_match_unique_pipe: assert property (@(posedge clk) disable iff (rst)
    (pipe_match & (pipe_match - 1'b1)) == '0);

  a_use_count_bound: assert property (@(posedge clk) disable iff (rst)
    (use_count[0] <= 2'd2) && (use_count[1] <= 2'd1));

  a_read_unique_wb: assert property (@(posedge clk) disable iff (rst)
    (wb_read_r & (wb_read_r - 1'b1)) == '0);

  a_found_wb: assert property (@(posedge clk) disable iff (rst)
    wb_found_direct == (wb_match != '0));

  a_found_pipe: assert property (@(posedge clk) disable iff (rst)
    pipe_found_direct == (pipe_match != '0));

  // Corrected stage R reads against the entries themselves
  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : g_read_check
    a_snp_read: assert property (@(posedge clk) disable iff (rst)
      snp_select_q[index] |-> (snp_entry.state == entries[index].state)
                              && (snp_entry.requester == entries[index].requester)
                              && (snp_entry.txn == entries[index].txn)
                              && (snp_entry.rd_unique == entries[index].rd_unique)
                              && (snp_entry.sectors == entries[index].sectors)
                              && (snp_entry.attr == entries[index].attr)
                              && (snp_entry.target == entries[index].target)
                              && (snp_entry.way == entries[index].way));

    a_wb_read: assert property (@(posedge clk) disable iff (rst)
      wb_match[index] |-> (wb_entry_state == entries[index].state)
                          && (wb_target_match == (entries[index].target == d_wb.src))
                          && (wb_requester_match == (entries[index].requester == d_wb.src)));

    a_pipe_read: assert property (@(posedge clk) disable iff (rst)
      (pipe_install && pipe_select_q[index]) |-> (pipe_entry_state == entries[index].state)
                                                 && (pipe_entry_no_install == entries[index].no_install));
  end

  // The lane views rest on these: one set per bank, one way per line, and a
  // hit way holding the lane's own tag
  for (genvar pair = 0; pair < 3; pair++) begin : g_set_check
    localparam int FIRST  = (pair == PAIR_WP) ? LANE_W : LANE_S;
    localparam int SECOND = (pair == PAIR_SW) ? LANE_W : LANE_P;

    a_bank_one_set: assert property (@(posedge clk) disable iff (rst)
      d_same_bank[pair] |-> (d_set[FIRST] == d_set[SECOND]));
  end

  logic [LANES-1:0][LINE_BITS-1:0] d_line;

  assign d_line[LANE_S] = d_snp.line;
  assign d_line[LANE_W] = d_wb.line;
  assign d_line[LANE_P] = d_pipe.line;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit_check
    a_hit_one_way: assert property (@(posedge clk) disable iff (rst)
      d_valid[lane] |-> $onehot0(d_hit[lane]));

    for (genvar way = 0; way < WAYS; way++) begin : g_way
      a_hit_tag: assert property (@(posedge clk) disable iff (rst)
        (d_valid[lane] && d_hit[lane][way]) |-> (d_set[lane][32*way +: TAG_BITS] == d_line[lane][LINE_BITS-1:SET_LINE_BITS]));
    end
  end

endmodule
