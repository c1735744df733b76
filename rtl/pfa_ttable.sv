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

  function automatic logic [PEER_BITS-1:0] hit_owner(input logic [DIR_SET_BITS-1:0] set_data,
                                                     input logic [WAYS-1:0] hit);
    logic [PEER_BITS-1:0] owner;
    owner = '0;
    for (int way = 0; way < WAYS; way++) begin
      owner = owner | (set_data[32*way + WAY_OWNER_LSB +: PEER_BITS] & {PEER_BITS{hit[way]}});
    end
    return owner;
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

  function automatic logic [DIR_SET_BITS-1:0] clear_ways(input logic [DIR_SET_BITS-1:0] set_data,
                                                         input logic [WAYS-1:0] ways);
    logic [DIR_SET_BITS-1:0] result;
    result = set_data;
    for (int way = 0; way < WAYS; way++) begin
      if (ways[way]) begin
        result[32*way + WAY_VALID_BIT] = 1'b0;
      end
    end
    return result;
  endfunction

  function automatic logic [DIR_SET_BITS-1:0] write_ways(input logic [DIR_SET_BITS-1:0] set_data,
                                                         input logic [WAYS-1:0] ways,
                                                         input logic [TAG_BITS-1:0] tag,
                                                         input logic [PEER_BITS-1:0] owner);
    logic [DIR_SET_BITS-1:0] result;
    result = set_data;
    for (int way = 0; way < WAYS; way++) begin
      if (ways[way]) begin
        result[32*way +: 32] = {1'b1, owner, tag};
      end
    end
    return result;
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

  logic [TABLE_ENTRIES-1:0] snp_select_q;
  logic [TABLE_ENTRIES-1:0] wb_match_q;
  logic [TABLE_ENTRIES-1:0] pipe_match_q;
  logic [TABLE_ENTRIES-1:0] pipe_set_match_q;
  logic [TABLE_ENTRIES-1:0] pipe_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_select_q     <= '0;
      wb_match_q       <= '0;
      pipe_match_q     <= '0;
      pipe_set_match_q <= '0;
      pipe_select_q    <= '0;
    end else begin
      snp_select_q     <= snp_select_r;
      wb_match_q       <= wb_match_r;
      pipe_match_q     <= pipe_match_r;
      pipe_set_match_q <= pipe_set_match_r;
      pipe_select_q    <= pipe_select_r;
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
  logic [TABLE_ENTRIES-1:0] pipe_set_match;

  assign wb_last_match = last_write_alloc_q ? d_near_line[LANE_W]
                                            : (d_near_set[LANE_W] & |(d_hit_r[LANE_W] & last_write_victim_q));
  assign pipe_last_match = last_write_alloc_q ? d_near_line[LANE_P]
                                              : (d_near_set[LANE_P] & |(d_hit_r[LANE_P] & last_write_victim_q));
  assign pipe_last_set_match = d_near_set[LANE_P];

  always_comb begin
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      if (last_write_valid_q && last_write_entry_q[index]) begin
        wb_match[index]       = d_valid[LANE_W] & wb_last_match & entry_open[index];
        pipe_match[index]     = d_valid[LANE_P] & pipe_last_match & entry_open[index];
        pipe_set_match[index] = d_valid[LANE_P] & pipe_last_set_match;
      end else begin
        wb_match[index]       = wb_match_q[index] & entry_open[index];
        pipe_match[index]     = pipe_match_q[index] & entry_open[index];
        pipe_set_match[index] = pipe_set_match_q[index];
      end
    end
  end

  // ==========================================================================
  // Stage D entry reads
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

  snoop_view_t          snp_entry;
  logic [2:0]           wb_entry_state;
  logic [PEER_BITS-1:0] wb_entry_requester;
  logic [PEER_BITS-1:0] wb_entry_target;
  logic [2:0]           pipe_entry_state;
  logic                 pipe_entry_no_install;
  logic                 wb_found_direct;
  logic                 pipe_found_direct;

  always_comb begin
    snp_entry             = '0;
    wb_entry_state        = '0;
    wb_entry_requester    = '0;
    wb_entry_target       = '0;
    pipe_entry_state      = '0;
    pipe_entry_no_install = 1'b0;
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
      snp_entry             = snp_entry | (view & {$bits(snoop_view_t){snp_select_q[index]}});
      wb_entry_state        = wb_entry_state | (entries[index].state & {3{wb_match[index]}});
      wb_entry_requester    = wb_entry_requester | (entries[index].requester & {PEER_BITS{wb_match[index]}});
      wb_entry_target       = wb_entry_target | (entries[index].target & {PEER_BITS{wb_match[index]}});
      pipe_entry_state      = pipe_entry_state | (entries[index].state & {3{pipe_select_q[index]}});
      pipe_entry_no_install = pipe_entry_no_install | (entries[index].no_install & pipe_select_q[index]);
    end
  end

  assign wb_found_direct   = |wb_match;
  assign pipe_found_direct = |pipe_match;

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

  // Ways of the P lane's set held by open forwards
  logic [WAYS-1:0] pipe_open_ways_direct;

  always_comb begin
    pipe_open_ways_direct = '0;
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      for (int way = 0; way < WAYS; way++) begin
        pipe_open_ways_direct[way] = pipe_open_ways_direct[way]
                                   | (pipe_set_match[index] & entry_forward[index] & (entries[index].way == way[1:0]));
      end
    end
  end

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
  logic [WAYS-1:0]         snp_freed_way;
  logic [DIR_SET_BITS-1:0] snp_set_out;

  assign snp_legit = d_valid[LANE_S]
                   & ((snp_entry.state == ST_FORWARD) | (snp_entry.state == ST_BACKINV))
                   & (snp_entry.target == d_snp.src);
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

  always_comb begin
    snp_set_out = d_set[LANE_S];
    if (snp_dir_clear) begin
      snp_set_out = clear_ways(d_set[LANE_S], d_hit[LANE_S]);
    end else if (snp_dir_owner) begin
      snp_set_out = write_ways(d_set[LANE_S], d_hit[LANE_S], d_snp.line[LINE_BITS-1:SET_LINE_BITS],
                               snp_entry.requester);
    end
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
  logic                    wb_found;
  logic [2:0]              wb_state;
  logic                    wb_retry;
  logic                    wb_waitcpl;
  logic                    wb_instwait;
  logic                    wb_owner;
  logic                    wb_home;
  logic                    wb_stale;
  logic                    wb_close;
  logic [DIR_SET_BITS-1:0] wb_set_in;
  logic [WAYS-1:0]         wb_hit;
  logic [PEER_BITS-1:0]    wb_hit_owner;
  logic                    wb_dir_write;
  logic                    wb_dirty;
  logic [DIR_SET_BITS-1:0] wb_set_out;

  always_comb begin
    wb_found = wb_found_direct;
    wb_state = wb_entry_state;
    if (d_same_line[PAIR_SW] && snp_legit) begin
      wb_found = snp_new_open;
      wb_state = snp_new_state;
    end
  end

  assign wb_set_in = (d_same_bank[PAIR_SW] & snp_dir_write) ? snp_set_out : d_set[LANE_W];
  assign wb_hit    = (d_same_line[PAIR_SW] & snp_dir_write) ? snp_hit_after : d_hit[LANE_W];
  assign wb_hit_owner = hit_owner(wb_set_in, wb_hit);

  assign wb_retry    = d_valid[LANE_W] & wb_found & ((wb_state == ST_FORWARD) | (wb_state == ST_BACKINV))
                     & (wb_entry_target == d_wb.src);
  assign wb_waitcpl  = d_valid[LANE_W] & wb_found & (wb_state == ST_WAITCPL) & (wb_entry_requester == d_wb.src);
  assign wb_instwait = d_valid[LANE_W] & wb_found & (wb_state == ST_INSTWAIT) & (wb_entry_requester == d_wb.src);
  assign wb_owner    = d_valid[LANE_W] & ~wb_found & (wb_hit != '0) & (wb_hit_owner == d_wb.src);
  assign wb_home     = wb_waitcpl | wb_instwait | wb_owner;
  assign wb_stale    = d_valid[LANE_W] & ~wb_retry & ~wb_home;
  assign wb_close    = wb_instwait;

  assign wb_dir_write = wb_owner;
  assign wb_dirty     = wb_dir_write | (d_same_bank[PAIR_SW] & snp_dir_write);
  assign wb_set_out   = wb_dir_write ? clear_ways(wb_set_in, wb_hit) : wb_set_in;

  // ==========================================================================
  // P lane: requests and installs
  // ==========================================================================
  logic [DIR_SET_BITS-1:0] pipe_set_in;
  logic [WAYS-1:0]         pipe_hit;
  logic [PEER_BITS-1:0]    pipe_hit_owner;
  logic [WAYS-1:0]         pipe_invalid_ways;
  logic [WAYS-1:0]         pipe_open_ways;

  always_comb begin
    if (d_same_bank[PAIR_WP] && wb_dirty) begin
      pipe_set_in = wb_set_out;
    end else if (d_same_bank[PAIR_SP] && snp_dir_write) begin
      pipe_set_in = snp_set_out;
    end else begin
      pipe_set_in = d_set[LANE_P];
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

  assign pipe_hit_owner = hit_owner(pipe_set_in, pipe_hit);

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      pipe_invalid_ways[way] = ~way_valid(pipe_set_in, way);
    end
  end

  assign pipe_open_ways = pipe_open_ways_direct & ~(snp_freed_way & {WAYS{d_same_bank[PAIR_SP]}});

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

  assign pipe_self_owner = (pipe_hit != '0) & (pipe_hit_owner == d_pipe.requester);
  assign pipe_owned      = (pipe_hit != '0) & ~pipe_self_owner;
  assign pipe_forward    = pipe_request & ~pipe_found & pipe_owned & alloc_any;
  assign pipe_home       = pipe_request & ~pipe_found & ~pipe_owned & (~d_pipe.rd_unique | alloc_any);
  assign pipe_retry      = pipe_request & ~pipe_forward & ~pipe_home;
  assign pipe_alloc      = pipe_forward | (pipe_home & d_pipe.rd_unique);
  assign pipe_dir_clear  = pipe_request & ~pipe_found & pipe_self_owner;

  // Install
  logic            pipe_install;
  logic [2:0]      install_state;
  logic            install_no_write;
  logic            install_expected;
  logic            install_error;
  logic            install_done;
  logic            install_skip;
  logic            install_in_place;
  logic            install_invalid;
  logic            install_victim;
  logic            install_wait;
  logic [WAYS-1:0] install_way;
  logic [WAYS-1:0] victim_way;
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

  assign victim_way   = lowest_way(~pipe_open_ways);
  assign victim_owner = hit_owner(pipe_set_in, victim_way);

  always_comb begin
    victim_line = d_pipe.line;
    for (int way = 0; way < WAYS; way++) begin
      if (victim_way[way]) begin
        victim_line[LINE_BITS-1:SET_LINE_BITS] = pipe_set_in[32*way +: TAG_BITS];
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
    pipe_set_out = pipe_set_in;
    if (pipe_dir_clear) begin
      pipe_set_out = clear_ways(pipe_set_in, pipe_hit);
    end else if (pipe_dir_install) begin
      pipe_set_out = write_ways(pipe_set_in, install_way, d_pipe.line[LINE_BITS-1:SET_LINE_BITS],
                                d_pipe.requester);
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
  always_comb begin
    place_next           = '0;
    place_next.requester = d_pipe.requester;
    place_next.txn       = d_pipe.txn;
    place_next.rd_unique = d_pipe.rd_unique;
    place_next.sectors   = d_pipe.sectors;
    place_next.attr      = d_pipe.attr;
    if (pipe_alloc) begin
      place_next.line   = d_pipe.line;
      place_next.target = pipe_hit_owner;
      place_next.way    = way_index(pipe_hit);
    end else begin
      place_next.line   = victim_line;
      place_next.target = victim_owner;
      place_next.way    = way_index(victim_way);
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

  // Closes and the new-line entry, for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid_q       <= '0;
      close_set_q         <= '0;
      last_write_valid_q  <= 1'b0;
      last_write_entry_q  <= '0;
      last_write_alloc_q  <= 1'b0;
      last_write_victim_q <= '0;
    end else begin
      close_valid_q[LANE_S] <= snp_close;
      close_valid_q[LANE_W] <= wb_close;
      close_valid_q[LANE_P] <= install_skip | install_in_place | install_invalid;
      close_set_q[LANE_S]   <= d_snp.line[SET_LINE_BITS-1:0];
      close_set_q[LANE_W]   <= d_wb.line[SET_LINE_BITS-1:0];
      close_set_q[LANE_P]   <= d_pipe.line[SET_LINE_BITS-1:0];
      last_write_valid_q    <= pipe_alloc | install_victim;
      last_write_entry_q    <= pipe_alloc ? alloc_select : pipe_select_q;
      last_write_alloc_q    <= pipe_alloc;
      last_write_victim_q   <= victim_way;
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
    snp_wr_msg[1].dst    = pipe_forward ? pipe_hit_owner : victim_owner;
    snp_wr_msg[1].entry  = pipe_forward ? alloc_index : d_pipe.entry;
    snp_wr_msg[1].line   = pipe_forward ? d_pipe.line : victim_line;
  end

  always_comb begin
    fwd_wr_valid = '0;
    fwd_wr_msg   = '0;

    fwd_wr_valid[0]       = snp_fwd_shared | snp_fwd_unique;
    fwd_wr_msg[0].opcode  = OP_FWDDATA;
    fwd_wr_msg[0].src     = d_snp.src;
    fwd_wr_msg[0].dst     = snp_entry.requester;
    fwd_wr_msg[0].txn     = snp_entry.txn;
    fwd_wr_msg[0].sectors = snp_fwd_unique ? d_snp.sectors : snp_entry.sectors;
    fwd_wr_msg[0].dirty   = snp_fwd_unique ? d_snp.dirty : 4'd0;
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
    if (snp_fwd_shared) begin
      home_wr_msg[0].kind = HOME_NOTICE;
    end else if (snp_home_wb) begin
      home_wr_msg[0].kind = HOME_WB;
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
    if (snp_fwd_shared) begin
      use_count[0] = snp_has_dirty ? 2'd2 : 2'd1;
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

endmodule
