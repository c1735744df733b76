// ============================================================================
// pfa_lookup.sv  Stage I arbitration, directory banks and stage R
// ============================================================================

module pfa_lookup
  import pfa_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  output logic                               sweep_done,

  // Lane heads
  input  logic                               req_head_valid,
  input  pipe_op_t                           req_head,
  output logic                               req_pop,
  input  logic                               snp_head_valid,
  input  rsp_op_t                            snp_head,
  output logic                               snp_pop,
  input  logic                               wb_head_valid,
  input  wb_op_t                             wb_head,
  output logic                               wb_pop,
  input  logic                               cpl_head_valid,
  input  logic [ENTRY_BITS-1:0]              cpl_head_entry,
  output logic                               cpl_pop,

  // Install sources in the table
  input  logic                               wake_valid,
  input  logic [ENTRY_BITS-1:0]              wake_entry,
  input  logic [LINE_BITS-1:0]               wake_line,
  input  logic [PEER_BITS-1:0]               wake_requester,
  output logic                               wake_take,
  output logic [ENTRY_BITS-1:0]              cpl_read_entry,
  input  logic [LINE_BITS-1:0]               cpl_read_line,
  input  logic [PEER_BITS-1:0]               cpl_read_requester,

  // Egress reservation
  input  logic [3:0]                         snp_resv_avail,
  input  logic [3:0]                         fwd_resv_avail,
  input  logic [3:0]                         home_resv_avail,
  output logic [1:0]                         snp_resv_take,
  output logic [1:0]                         fwd_resv_take,
  output logic [1:0]                         home_resv_take,

  // Stage R operations
  output logic [LANES-1:0]                   r_valid,
  output logic [ENTRY_BITS-1:0]              r_snp_entry,
  output logic [LINE_BITS-1:0]               r_wb_line,
  output logic [LINE_BITS-1:0]               r_pipe_line,
  output logic [ENTRY_BITS-1:0]              r_pipe_entry,

  // Stage D operations and directory view
  output logic [LANES-1:0]                   d_valid,
  output rsp_op_t                            d_snp,
  output wb_op_t                             d_wb,
  output pipe_op_t                           d_pipe,
  output logic [LANES-1:0][DIR_SET_BITS-1:0] d_set,
  output logic [LANES-1:0][WAYS-1:0]         d_hit,
  output logic [LANES-1:0][WAYS-1:0]         d_hit_r,
  output logic [LANES-1:0]                   d_near_line,
  output logic [LANES-1:0]                   d_near_set,
  output logic [2:0]                         d_same_bank,
  output logic [2:0]                         d_same_line,

  // Directory writes from stage D
  input  logic [LANES-1:0]                   dir_write,
  input  logic [LANES-1:0][DIR_SET_BITS-1:0] dir_write_data,
  input  logic                               dir_fresh_valid,
  input  logic [WAYS-1:0]                    dir_fresh_way
);

  localparam int SET_LINE_BITS = BANK_BITS + SET_BITS;

  // ==========================================================================
  // Reset sweep
  // ==========================================================================
  logic                sweep_active_q;
  logic                sweep_done_q;
  logic [SET_BITS-1:0] sweep_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active_q <= 1'b1;
      sweep_done_q   <= 1'b0;
      sweep_set_q    <= '0;
    end else if (sweep_active_q) begin
      sweep_set_q <= sweep_set_q + 1'b1;
      if (sweep_set_q == '1) begin
        sweep_active_q <= 1'b0;
        sweep_done_q   <= 1'b1;
      end
    end
  end

  assign sweep_done = sweep_done_q;

  // ==========================================================================
  // P lane install head
  // ==========================================================================
  // Installs are fetched a cycle ahead into their own head register, so that
  // the entry's line does not pass through the table read on its way to the
  // SRAM address.
  logic     install_valid_q;
  pipe_op_t install_q;
  logic     install_free;
  logic     install_load;
  pipe_op_t install_next;
  logic     pipe_go;

  assign install_free   = ~install_valid_q | (pipe_go & install_valid_q);
  assign wake_take      = install_free & wake_valid & sweep_done_q;
  assign cpl_pop        = install_free & ~wake_valid & cpl_head_valid & sweep_done_q;
  assign install_load   = wake_take | cpl_pop;
  assign cpl_read_entry = cpl_head_entry;

  always_comb begin
    install_next         = '0;
    install_next.install = 1'b1;
    if (wake_valid) begin
      install_next.wake      = 1'b1;
      install_next.entry     = wake_entry;
      install_next.requester = wake_requester;
      install_next.line      = wake_line;
    end else begin
      install_next.entry     = cpl_head_entry;
      install_next.requester = cpl_read_requester;
      install_next.line      = cpl_read_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install_valid_q <= 1'b0;
      install_q       <= '0;
    end else begin
      install_valid_q <= install_load | (install_valid_q & ~pipe_go);
      if (install_load) begin
        install_q <= install_next;
      end
    end
  end

  // ==========================================================================
  // Stage I lane heads
  // ==========================================================================
  logic     [LANES-1:0]                lane_valid;
  logic     [LANES-1:0][LINE_BITS-1:0] lane_line;
  pipe_op_t                            pipe_head;

  assign pipe_head = install_valid_q ? install_q : req_head;

  assign lane_valid[LANE_S] = snp_head_valid & sweep_done_q;
  assign lane_valid[LANE_W] = wb_head_valid & sweep_done_q;
  assign lane_valid[LANE_P] = (install_valid_q | req_head_valid) & sweep_done_q;
  assign lane_line[LANE_S]  = snp_head.line;
  assign lane_line[LANE_W]  = wb_head.line;
  assign lane_line[LANE_P]  = pipe_head.line;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================
  logic [BANKS-1:0]                  bank_busy;
  logic [BANKS-1:0]                  bank_read;
  logic [BANKS-1:0][SET_BITS-1:0]    bank_read_set;
  logic [BANKS-1:0]                  bank_write_pending;
  logic [BANKS-1:0][SET_BITS-1:0]    bank_write_set;
  logic [BANKS-1:0][DIR_SET_BITS-1:0] bank_write_data;
  logic [BANKS-1:0][DIR_SET_BITS-1:0] bank_read_data;
  logic [BANKS-1:0]                  bank_read_replace;
  logic [LANES-1:0]                  lane_grant;

  assign bank_busy = bank_write_pending;

  logic sw_conflict;
  logic sp_conflict;
  logic wp_conflict;

  assign sw_conflict = lane_valid[LANE_S] & (lane_line[LANE_S][BANK_BITS-1:0] == lane_line[LANE_W][BANK_BITS-1:0])
                     & (lane_line[LANE_S][SET_LINE_BITS-1:BANK_BITS] != lane_line[LANE_W][SET_LINE_BITS-1:BANK_BITS]);
  assign sp_conflict = lane_valid[LANE_S] & (lane_line[LANE_S][BANK_BITS-1:0] == lane_line[LANE_P][BANK_BITS-1:0])
                     & (lane_line[LANE_S][SET_LINE_BITS-1:BANK_BITS] != lane_line[LANE_P][SET_LINE_BITS-1:BANK_BITS]);
  assign wp_conflict = lane_valid[LANE_W] & (lane_line[LANE_W][BANK_BITS-1:0] == lane_line[LANE_P][BANK_BITS-1:0])
                     & (lane_line[LANE_W][SET_LINE_BITS-1:BANK_BITS] != lane_line[LANE_P][SET_LINE_BITS-1:BANK_BITS]);

  assign lane_grant[LANE_S] = lane_valid[LANE_S] & ~bank_busy[lane_line[LANE_S][BANK_BITS-1:0]];
  assign lane_grant[LANE_W] = lane_valid[LANE_W] & ~bank_busy[lane_line[LANE_W][BANK_BITS-1:0]] & ~sw_conflict;
  assign lane_grant[LANE_P] = lane_valid[LANE_P] & ~bank_busy[lane_line[LANE_P][BANK_BITS-1:0]] & ~sp_conflict
                            & ~wp_conflict;

  // Read set by lane priority; the grant rules keep every granted lane on it
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank]     = 1'b0;
      bank_read_set[bank] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (lane_valid[lane] && (lane_line[lane][BANK_BITS-1:0] == bank[BANK_BITS-1:0])) begin
          bank_read[bank]     = ~bank_busy[bank];
          bank_read_set[bank] = lane_line[lane][SET_LINE_BITS-1:BANK_BITS];
        end
      end
    end
  end

  // ==========================================================================
  // Egress reservation
  // ==========================================================================
  logic [LANES-1:0][2:0] lane_need;
  logic [2:0][3:0]       avail;
  logic [2:0][3:0]       left_after_snp;
  logic [2:0][3:0]       left_after_wb;
  logic [LANES-1:0]      lane_go;
  logic                  snp_go;
  logic                  wb_go;

  function automatic logic fits(input logic [2:0] need, input logic [2:0][3:0] left);
    logic ok;
    ok = 1'b1;
    for (int channel = 0; channel < 3; channel++) begin
      if (need[channel] && (left[channel] == 4'd0)) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  function automatic logic [2:0][3:0] spend(input logic [2:0] need, input logic go,
                                            input logic [2:0][3:0] left);
    logic [2:0][3:0] result;
    for (int channel = 0; channel < 3; channel++) begin
      result[channel] = left[channel] - {3'd0, need[channel] & go};
    end
    return result;
  endfunction

  // Needs per channel: bit 0 snoop, bit 1 forward, bit 2 home
  assign lane_need[LANE_S] = 3'b110;
  assign lane_need[LANE_W] = 3'b101;
  assign lane_need[LANE_P] = install_valid_q ? 3'b001 : 3'b111;

  assign avail[0] = snp_resv_avail;
  assign avail[1] = fwd_resv_avail;
  assign avail[2] = home_resv_avail;

  assign snp_go          = lane_grant[LANE_S] & fits(lane_need[LANE_S], avail);
  assign left_after_snp  = spend(lane_need[LANE_S], snp_go, avail);
  assign wb_go           = lane_grant[LANE_W] & fits(lane_need[LANE_W], left_after_snp);
  assign left_after_wb   = spend(lane_need[LANE_W], wb_go, left_after_snp);
  assign pipe_go         = lane_grant[LANE_P] & fits(lane_need[LANE_P], left_after_wb);
  assign lane_go         = {pipe_go, wb_go, snp_go};

  always_comb begin
    snp_resv_take  = '0;
    fwd_resv_take  = '0;
    home_resv_take = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      snp_resv_take  = snp_resv_take + {1'b0, lane_go[lane] & lane_need[lane][0]};
      fwd_resv_take  = fwd_resv_take + {1'b0, lane_go[lane] & lane_need[lane][1]};
      home_resv_take = home_resv_take + {1'b0, lane_go[lane] & lane_need[lane][2]};
    end
  end

  assign snp_pop = snp_go;
  assign wb_pop  = wb_go;
  assign req_pop = pipe_go & ~install_valid_q;

  // ==========================================================================
  // Stage R registers
  // ==========================================================================
  logic     [LANES-1:0] r_valid_q;
  rsp_op_t              r_snp_q;
  wb_op_t               r_wb_q;
  pipe_op_t             r_pipe_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= '0;
      r_snp_q   <= '0;
      r_wb_q    <= '0;
      r_pipe_q  <= '0;
    end else begin
      r_valid_q <= lane_go;
      r_snp_q   <= snp_head;
      r_wb_q    <= wb_head;
      r_pipe_q  <= pipe_head;
    end
  end

  assign r_valid      = r_valid_q;
  assign r_snp_entry  = r_snp_q.entry;
  assign r_wb_line    = r_wb_q.line;
  assign r_pipe_line  = r_pipe_q.line;
  assign r_pipe_entry = r_pipe_q.entry;

  // ==========================================================================
  // Directory banks
  // ==========================================================================
  logic [LANES-1:0]                   d_valid_q;
  rsp_op_t                            d_snp_q;
  wb_op_t                             d_wb_q;
  pipe_op_t                           d_pipe_q;
  logic [LANES-1:0][LINE_BITS-1:0]    d_line;
  logic [BANKS-1:0]                   bank_write_load;
  logic [BANKS-1:0][SET_BITS-1:0]     bank_write_load_set;
  logic [BANKS-1:0][DIR_SET_BITS-1:0] bank_write_load_data;

  // A bank is written only by the last valid lane in it, which carries the
  // merged set, so set and data are steered by lane validity and the late
  // write flags drive the load alone.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write_load[bank]      = 1'b0;
      bank_write_load_set[bank]  = '0;
      bank_write_load_data[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (d_line[lane][BANK_BITS-1:0] == bank[BANK_BITS-1:0]) begin
          if (dir_write[lane]) begin
            bank_write_load[bank] = 1'b1;
          end
          if (d_valid_q[lane]) begin
            bank_write_load_set[bank]  = d_line[lane][SET_LINE_BITS-1:BANK_BITS];
            bank_write_load_data[bank] = dir_write_data[lane];
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pfa_dir_bank u_bank (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .sweep_active       (sweep_active_q),
      .sweep_set          (sweep_set_q),
      .read_ce            (bank_read[bank]),
      .read_set           (bank_read_set[bank]),
      .write_load         (bank_write_load[bank]),
      .write_set          (bank_write_load_set[bank]),
      .write_data         (bank_write_load_data[bank]),
      .write_pending      (bank_write_pending[bank]),
      .write_pending_set  (bank_write_set[bank]),
      .write_pending_data (bank_write_data[bank]),
      .read_data          (bank_read_data[bank]),
      .read_replace       (bank_read_replace[bank])
    );
  end

  // ==========================================================================
  // Stage R compare
  // ==========================================================================
  logic [LANES-1:0][LINE_BITS-1:0]    r_line;
  logic [LANES-1:0][DIR_SET_BITS-1:0] r_set;
  logic [LANES-1:0][WAYS-1:0]         r_tag_equal;
  logic [LANES-1:0][WAYS-1:0]         r_hit;
  logic [LANES-1:0]                   r_near_line;
  logic [LANES-1:0]                   r_near_set;
  logic [LANES-1:0]                   r_write_set_equal;
  logic [2:0]                         r_same_bank;
  logic [2:0]                         r_same_line;

  assign r_line[LANE_S] = r_snp_q.line;
  assign r_line[LANE_W] = r_wb_q.line;
  assign r_line[LANE_P] = r_pipe_q.line;

  // The SRAM word and the bank's write register are compared separately and
  // the result is picked after the compare.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic                    replace;
      logic [DIR_SET_BITS-1:0] sram_set;
      logic [DIR_SET_BITS-1:0] write_set;
      replace   = 1'b0;
      sram_set  = '0;
      write_set = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (r_line[lane][BANK_BITS-1:0] == bank[BANK_BITS-1:0]) begin
          replace   = bank_read_replace[bank];
          sram_set  = bank_read_data[bank];
          write_set = bank_write_data[bank];
        end
      end
      r_set[lane] = replace ? write_set : sram_set;
      for (int way = 0; way < WAYS; way++) begin
        logic sram_equal;
        logic write_equal;
        sram_equal             = (sram_set[32*way +: TAG_BITS] == r_line[lane][LINE_BITS-1:SET_LINE_BITS]);
        write_equal            = (write_set[32*way +: TAG_BITS] == r_line[lane][LINE_BITS-1:SET_LINE_BITS]);
        r_tag_equal[lane][way] = replace ? write_equal : sram_equal;
        r_hit[lane][way]       = replace ? (write_equal & write_set[32*way + WAY_VALID_BIT])
                                         : (sram_equal & sram_set[32*way + WAY_VALID_BIT]);
      end
      // Against the P lane operation now in stage D, whose writes this lane
      // sees only from the next cycle
      r_near_line[lane] = d_valid_q[LANE_P] & (r_line[lane] == d_pipe_q.line);
      r_near_set[lane]  = d_valid_q[LANE_P] & (r_line[lane][SET_LINE_BITS-1:0] == d_pipe_q.line[SET_LINE_BITS-1:0]);
      // Against the set that stage D may now load into this lane's bank
      r_write_set_equal[lane] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (r_line[lane][BANK_BITS-1:0] == bank[BANK_BITS-1:0]) begin
          r_write_set_equal[lane] = (bank_write_load_set[bank] == r_line[lane][SET_LINE_BITS-1:BANK_BITS]);
        end
      end
    end
  end

  assign r_same_bank[PAIR_SW] = r_valid_q[LANE_S] & r_valid_q[LANE_W]
                              & (r_line[LANE_S][BANK_BITS-1:0] == r_line[LANE_W][BANK_BITS-1:0]);
  assign r_same_bank[PAIR_SP] = r_valid_q[LANE_S] & r_valid_q[LANE_P]
                              & (r_line[LANE_S][BANK_BITS-1:0] == r_line[LANE_P][BANK_BITS-1:0]);
  assign r_same_bank[PAIR_WP] = r_valid_q[LANE_W] & r_valid_q[LANE_P]
                              & (r_line[LANE_W][BANK_BITS-1:0] == r_line[LANE_P][BANK_BITS-1:0]);
  assign r_same_line[PAIR_SW] = r_valid_q[LANE_S] & r_valid_q[LANE_W] & (r_line[LANE_S] == r_line[LANE_W]);
  assign r_same_line[PAIR_SP] = r_valid_q[LANE_S] & r_valid_q[LANE_P] & (r_line[LANE_S] == r_line[LANE_P]);
  assign r_same_line[PAIR_WP] = r_valid_q[LANE_W] & r_valid_q[LANE_P] & (r_line[LANE_W] == r_line[LANE_P]);

  // ==========================================================================
  // Stage D registers
  // ==========================================================================
  logic [LANES-1:0][DIR_SET_BITS-1:0] d_set_q;
  logic [LANES-1:0][WAYS-1:0]         d_tag_equal_q;
  logic [LANES-1:0][WAYS-1:0]         d_hit_q;
  logic [LANES-1:0]                   d_near_line_q;
  logic [LANES-1:0]                   d_near_set_q;
  logic [LANES-1:0]                   d_write_set_equal_q;
  logic [2:0]                         d_same_bank_q;
  logic [2:0]                         d_same_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid_q           <= '0;
      d_snp_q             <= '0;
      d_wb_q              <= '0;
      d_pipe_q            <= '0;
      d_set_q             <= '0;
      d_tag_equal_q       <= '0;
      d_hit_q             <= '0;
      d_near_line_q       <= '0;
      d_near_set_q        <= '0;
      d_same_bank_q       <= '0;
      d_write_set_equal_q <= '0;
      d_same_line_q       <= '0;
    end else begin
      d_valid_q           <= r_valid_q;
      d_snp_q             <= r_snp_q;
      d_wb_q              <= r_wb_q;
      d_pipe_q            <= r_pipe_q;
      d_set_q             <= r_set;
      d_tag_equal_q       <= r_tag_equal;
      d_hit_q             <= r_hit;
      d_near_line_q       <= r_near_line;
      d_near_set_q        <= r_near_set;
      d_same_bank_q       <= r_same_bank;
      d_write_set_equal_q <= r_write_set_equal;
      d_same_line_q       <= r_same_line;
    end
  end

  // ==========================================================================
  // Stage D correction by the bank write registers
  // ==========================================================================
  // The write register now holds the set that stage D wrote last cycle. Only
  // an install changes a tag, so the stage R tag compare stands for every
  // other way and the installed way matches only the installed line. The set
  // compare against the write register was done at stage R, against the set
  // then loaded into it.
  assign d_line[LANE_S] = d_snp_q.line;
  assign d_line[LANE_W] = d_wb_q.line;
  assign d_line[LANE_P] = d_pipe_q.line;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic                    applies;
      logic [DIR_SET_BITS-1:0] written;
      applies = 1'b0;
      written = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (d_line[lane][BANK_BITS-1:0] == bank[BANK_BITS-1:0]) begin
          applies = bank_write_pending[bank] & d_write_set_equal_q[lane];
          written = bank_write_data[bank];
        end
      end
      d_set[lane] = applies ? written : d_set_q[lane];
      for (int way = 0; way < WAYS; way++) begin
        logic fresh;
        fresh = dir_fresh_valid & d_near_set_q[lane] & dir_fresh_way[way];
        if (applies) begin
          d_hit[lane][way] = written[32*way + WAY_VALID_BIT] & (fresh ? d_near_line_q[lane] : d_tag_equal_q[lane][way]);
        end else begin
          d_hit[lane][way] = d_hit_q[lane][way];
        end
      end
    end
  end

  assign d_valid     = d_valid_q;
  assign d_snp       = d_snp_q;
  assign d_wb        = d_wb_q;
  assign d_pipe      = d_pipe_q;
  assign d_hit_r     = d_hit_q;
  assign d_near_line = d_near_line_q;
  assign d_near_set  = d_near_set_q;
  assign d_same_bank = d_same_bank_q;
  assign d_same_line = d_same_line_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_snp_resv: assert property (@(posedge clk) disable iff (rst)
    {2'd0, snp_resv_take} <= snp_resv_avail);

  a_fwd_resv: assert property (@(posedge clk) disable iff (rst)
    {2'd0, fwd_resv_take} <= fwd_resv_avail);

  a_home_resv: assert property (@(posedge clk) disable iff (rst)
    {2'd0, home_resv_take} <= home_resv_avail);

  a_no_go_in_sweep: assert property (@(posedge clk) disable iff (rst)
    !(sweep_active_q && (lane_go != '0)));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write_set_check
    a_write_set_equal: assert property (@(posedge clk) disable iff (rst)
      bank_write_pending[d_line[lane][BANK_BITS-1:0]]
      |-> (d_write_set_equal_q[lane]
           == (bank_write_set[d_line[lane][BANK_BITS-1:0]] == d_line[lane][SET_LINE_BITS-1:BANK_BITS])));
  end

  a_d_lanes_one_set: assert property (@(posedge clk) disable iff (rst)
    !(d_same_bank_q[PAIR_SW] && (d_line[LANE_S][SET_LINE_BITS-1:BANK_BITS] != d_line[LANE_W][SET_LINE_BITS-1:BANK_BITS])));

endmodule
