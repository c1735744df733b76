// ============================================================================
// pfa.sv  Peer forwarding agent top level
// ============================================================================

module pfa
  import pfa_pkg::*;
#(
  parameter int TABLE_ENTRIES = 32
) (
  // Clocks, resets and scan
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]            scan_out,

  // Link adapter
  input  logic                  req_valid,
  input  logic [HDR_BITS-1:0]   req_hdr,
  output logic                  req_credit,
  input  logic                  rsp_hdr_valid,
  input  logic [HDR_BITS-1:0]   rsp_hdr,
  input  logic                  rsp_data_valid,
  input  logic [FLIT_BITS-1:0]  rsp_data,
  output logic                  rsp_credit_snp,
  output logic                  rsp_credit_wb,

  // Snoop and forward network
  output logic                  snp_valid,
  output logic [SNP_BITS-1:0]   snp_msg,
  input  logic                  snp_credit,
  output logic                  fwd_hdr_valid,
  output logic [HDR_BITS-1:0]   fwd_hdr,
  output logic                  fwd_data_valid,
  output logic [FLIT_BITS-1:0]  fwd_data,
  input  logic                  fwd_credit_hdr,
  input  logic                  fwd_credit_data,

  // Home agent
  output logic                  home_hdr_valid,
  output logic [HDR_BITS-1:0]   home_hdr,
  output logic                  home_data_valid,
  output logic [FLIT_BITS-1:0]  home_data,
  input  logic                  home_credit_hdr,
  input  logic                  home_credit_data,
  input  logic                  home_cpl_valid,
  input  logic [CPL_BITS-1:0]   home_cpl,

  // Register ring
  input  logic [2:0]            ring_node_id,
  input  logic                  ring_in_valid,
  input  logic [RING_BITS-1:0]  ring_in_flit,
  output logic                  ring_out_valid,
  output logic [RING_BITS-1:0]  ring_out_flit
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic ring_reset_n;
  logic rst;
  logic ring_rst;

  pfa_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (clk_core),
    .rst      (1'b0),
    .async_in (rst_core_n),
    .sync_out (core_reset_n)
  );

  pfa_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk      (clk_ring),
    .rst      (1'b0),
    .async_in (rst_ring_n),
    .sync_out (ring_reset_n)
  );

  assign rst      = ~core_reset_n;
  assign ring_rst = ~ring_reset_n;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------
  logic                               sweep_done;

  // lane heads
  logic                               req_head_valid;
  pipe_op_t                           req_head;
  logic                               req_pop;
  logic                               snp_head_valid;
  rsp_op_t                            snp_head;
  logic                               snp_pop;
  logic                               wb_head_valid;
  wb_op_t                             wb_head;
  logic                               wb_pop;
  logic                               cpl_head_valid;
  logic [ENTRY_BITS-1:0]              cpl_head_entry;
  logic                               cpl_pop;

  // install sources
  logic                               wake_valid;
  logic [ENTRY_BITS-1:0]              wake_entry;
  logic [LINE_BITS-1:0]               wake_line;
  logic [PEER_BITS-1:0]               wake_requester;
  logic                               wake_take;
  logic [ENTRY_BITS-1:0]              cpl_read_entry;
  logic [LINE_BITS-1:0]               cpl_read_line;
  logic [PEER_BITS-1:0]               cpl_read_requester;

  // stage R
  logic [LANES-1:0]                   r_valid;
  logic [ENTRY_BITS-1:0]              r_snp_entry;
  logic [LINE_BITS-1:0]               r_wb_line;
  logic [LINE_BITS-1:0]               r_pipe_line;
  logic [ENTRY_BITS-1:0]              r_pipe_entry;

  // stage D
  logic [LANES-1:0]                   d_valid;
  rsp_op_t                            d_snp;
  wb_op_t                             d_wb;
  pipe_op_t                           d_pipe;
  logic [LANES-1:0][DIR_SET_BITS-1:0] d_set;
  logic [LANES-1:0][WAYS-1:0]         d_hit;
  logic [LANES-1:0][WAYS-1:0]         d_hit_r;
  logic [LANES-1:0]                   d_near_line;
  logic [LANES-1:0]                   d_near_set;
  logic [2:0]                         d_same_bank;
  logic [2:0]                         d_same_line;

  // directory writes
  logic [LANES-1:0]                   dir_write;
  logic [LANES-1:0][DIR_SET_BITS-1:0] dir_write_data;
  logic                               dir_fresh_valid;
  logic [WAYS-1:0]                    dir_fresh_way;

  // egress reservation
  logic [3:0]                         snp_resv_avail;
  logic [3:0]                         fwd_resv_avail;
  logic [3:0]                         home_resv_avail;
  logic [1:0]                         snp_resv_take;
  logic [1:0]                         fwd_resv_take;
  logic [1:0]                         home_resv_take;
  logic [1:0]                         snp_resv_give;
  logic [1:0]                         fwd_resv_give;
  logic [1:0]                         home_resv_give;

  // egress queue writes
  logic [1:0]                         snp_wr_valid;
  snp_msg_t [1:0]                     snp_wr_msg;
  logic [1:0]                         fwd_wr_valid;
  fwd_msg_t [1:0]                     fwd_wr_msg;
  logic [2:0]                         home_wr_valid;
  home_msg_t [2:0]                    home_wr_msg;

  // data buffer
  logic                               slot_avail;
  logic [SLOT_BITS-1:0]               slot_free_id;
  logic                               slot_take;
  logic                               wr_valid;
  logic [6:0]                         wr_row;
  logic [FLIT_BITS-1:0]               wr_data;
  logic [1:0]                         use_valid;
  logic [1:0][SLOT_BITS-1:0]          use_slot;
  logic [1:0][1:0]                    use_count;
  logic                               fwd_read_valid;
  logic [6:0]                         fwd_read_row;
  logic                               fwd_read_grant;
  logic                               fwd_release;
  logic [SLOT_BITS-1:0]               fwd_release_slot;
  logic                               home_read_valid;
  logic [6:0]                         home_read_row;
  logic                               home_read_grant;
  logic                               home_release;
  logic [SLOT_BITS-1:0]               home_release_slot;
  logic [FLIT_BITS-1:0]               dbuf_read_data;

  // status
  logic [EVENTS-1:0][1:0]             event_add;
  logic [ENTRY_BITS-1:0]              open_entries;

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------
  pfa_req_in u_req_in (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .sweep_done (sweep_done),
    .req_valid  (req_valid),
    .req_hdr    (req_hdr),
    .req_credit (req_credit),
    .head_valid (req_head_valid),
    .head_op    (req_head),
    .head_pop   (req_pop)
  );

  pfa_rsp_in #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_rsp_in (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .sweep_done     (sweep_done),
    .rsp_hdr_valid  (rsp_hdr_valid),
    .rsp_hdr        (rsp_hdr),
    .rsp_data_valid (rsp_data_valid),
    .rsp_data       (rsp_data),
    .rsp_credit_snp (rsp_credit_snp),
    .rsp_credit_wb  (rsp_credit_wb),
    .slot_avail     (slot_avail),
    .slot_free_id   (slot_free_id),
    .slot_take      (slot_take),
    .wr_valid       (wr_valid),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .home_cpl_valid (home_cpl_valid),
    .home_cpl       (home_cpl),
    .snp_head_valid (snp_head_valid),
    .snp_head       (snp_head),
    .snp_pop        (snp_pop),
    .wb_head_valid  (wb_head_valid),
    .wb_head        (wb_head),
    .wb_pop         (wb_pop),
    .cpl_head_valid (cpl_head_valid),
    .cpl_head_entry (cpl_head_entry),
    .cpl_pop        (cpl_pop)
  );

  // --------------------------------------------------------------------------
  // Lookup pipeline
  // --------------------------------------------------------------------------
  pfa_lookup u_lookup (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .sweep_done         (sweep_done),
    .req_head_valid     (req_head_valid),
    .req_head           (req_head),
    .req_pop            (req_pop),
    .snp_head_valid     (snp_head_valid),
    .snp_head           (snp_head),
    .snp_pop            (snp_pop),
    .wb_head_valid      (wb_head_valid),
    .wb_head            (wb_head),
    .wb_pop             (wb_pop),
    .cpl_head_valid     (cpl_head_valid),
    .cpl_head_entry     (cpl_head_entry),
    .cpl_pop            (cpl_pop),
    .wake_valid         (wake_valid),
    .wake_entry         (wake_entry),
    .wake_line          (wake_line),
    .wake_requester     (wake_requester),
    .wake_take          (wake_take),
    .cpl_read_entry     (cpl_read_entry),
    .cpl_read_line      (cpl_read_line),
    .cpl_read_requester (cpl_read_requester),
    .snp_resv_avail     (snp_resv_avail),
    .fwd_resv_avail     (fwd_resv_avail),
    .home_resv_avail    (home_resv_avail),
    .snp_resv_take      (snp_resv_take),
    .fwd_resv_take      (fwd_resv_take),
    .home_resv_take     (home_resv_take),
    .r_valid            (r_valid),
    .r_snp_entry        (r_snp_entry),
    .r_wb_line          (r_wb_line),
    .r_pipe_line        (r_pipe_line),
    .r_pipe_entry       (r_pipe_entry),
    .d_valid            (d_valid),
    .d_snp              (d_snp),
    .d_wb               (d_wb),
    .d_pipe             (d_pipe),
    .d_set              (d_set),
    .d_hit              (d_hit),
    .d_hit_r            (d_hit_r),
    .d_near_line        (d_near_line),
    .d_near_set         (d_near_set),
    .d_same_bank        (d_same_bank),
    .d_same_line        (d_same_line),
    .dir_write          (dir_write),
    .dir_write_data     (dir_write_data),
    .dir_fresh_valid    (dir_fresh_valid),
    .dir_fresh_way      (dir_fresh_way)
  );

  pfa_ttable #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_ttable (
    .clk                (clk_core),
    .rst                (rst),
    .scan_en            (scan_en),
    .r_valid            (r_valid),
    .r_snp_entry        (r_snp_entry),
    .r_wb_line          (r_wb_line),
    .r_pipe_line        (r_pipe_line),
    .r_pipe_entry       (r_pipe_entry),
    .d_valid            (d_valid),
    .d_snp              (d_snp),
    .d_wb               (d_wb),
    .d_pipe             (d_pipe),
    .d_set              (d_set),
    .d_hit              (d_hit),
    .d_hit_r            (d_hit_r),
    .d_near_line        (d_near_line),
    .d_near_set         (d_near_set),
    .d_same_bank        (d_same_bank),
    .d_same_line        (d_same_line),
    .dir_write          (dir_write),
    .dir_write_data     (dir_write_data),
    .dir_fresh_valid    (dir_fresh_valid),
    .dir_fresh_way      (dir_fresh_way),
    .wake_valid         (wake_valid),
    .wake_entry         (wake_entry),
    .wake_line          (wake_line),
    .wake_requester     (wake_requester),
    .wake_take          (wake_take),
    .cpl_read_entry     (cpl_read_entry),
    .cpl_read_line      (cpl_read_line),
    .cpl_read_requester (cpl_read_requester),
    .snp_wr_valid       (snp_wr_valid),
    .snp_wr_msg         (snp_wr_msg),
    .fwd_wr_valid       (fwd_wr_valid),
    .fwd_wr_msg         (fwd_wr_msg),
    .home_wr_valid      (home_wr_valid),
    .home_wr_msg        (home_wr_msg),
    .snp_resv_give      (snp_resv_give),
    .fwd_resv_give      (fwd_resv_give),
    .home_resv_give     (home_resv_give),
    .use_valid          (use_valid),
    .use_slot           (use_slot),
    .use_count          (use_count),
    .event_add          (event_add),
    .open_entries       (open_entries)
  );

  // --------------------------------------------------------------------------
  // Data buffer
  // --------------------------------------------------------------------------
  pfa_dbuf u_dbuf (
    .clk               (clk_core),
    .rst               (rst),
    .slot_avail        (slot_avail),
    .slot_free_id      (slot_free_id),
    .slot_take         (slot_take),
    .wr_valid          (wr_valid),
    .wr_row            (wr_row),
    .wr_data           (wr_data),
    .use_valid         (use_valid),
    .use_slot          (use_slot),
    .use_count         (use_count),
    .fwd_read_valid    (fwd_read_valid),
    .fwd_read_row      (fwd_read_row),
    .fwd_read_grant    (fwd_read_grant),
    .fwd_release       (fwd_release),
    .fwd_release_slot  (fwd_release_slot),
    .home_read_valid   (home_read_valid),
    .home_read_row     (home_read_row),
    .home_read_grant   (home_read_grant),
    .home_release      (home_release),
    .home_release_slot (home_release_slot),
    .read_data         (dbuf_read_data)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------
  pfa_snp_out u_snp_out (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .snp_resv_avail (snp_resv_avail),
    .snp_resv_take  (snp_resv_take),
    .snp_resv_give  (snp_resv_give),
    .snp_wr_valid   (snp_wr_valid),
    .snp_wr_msg     (snp_wr_msg),
    .snp_valid      (snp_valid),
    .snp_msg        (snp_msg),
    .snp_credit     (snp_credit)
  );

  pfa_fwd_out u_fwd_out (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .fwd_resv_avail    (fwd_resv_avail),
    .fwd_resv_take     (fwd_resv_take),
    .fwd_resv_give     (fwd_resv_give),
    .fwd_wr_valid      (fwd_wr_valid),
    .fwd_wr_msg        (fwd_wr_msg),
    .dbuf_read_valid   (fwd_read_valid),
    .dbuf_read_row     (fwd_read_row),
    .dbuf_read_grant   (fwd_read_grant),
    .dbuf_read_data    (dbuf_read_data),
    .dbuf_release      (fwd_release),
    .dbuf_release_slot (fwd_release_slot),
    .fwd_hdr_valid     (fwd_hdr_valid),
    .fwd_hdr           (fwd_hdr),
    .fwd_data_valid    (fwd_data_valid),
    .fwd_data          (fwd_data),
    .fwd_credit_hdr    (fwd_credit_hdr),
    .fwd_credit_data   (fwd_credit_data)
  );

  pfa_home_out u_home_out (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .home_resv_avail   (home_resv_avail),
    .home_resv_take    (home_resv_take),
    .home_resv_give    (home_resv_give),
    .home_wr_valid     (home_wr_valid),
    .home_wr_msg       (home_wr_msg),
    .dbuf_read_valid   (home_read_valid),
    .dbuf_read_row     (home_read_row),
    .dbuf_read_grant   (home_read_grant),
    .dbuf_read_data    (dbuf_read_data),
    .dbuf_release      (home_release),
    .dbuf_release_slot (home_release_slot),
    .home_hdr_valid    (home_hdr_valid),
    .home_hdr          (home_hdr),
    .home_data_valid   (home_data_valid),
    .home_data         (home_data),
    .home_credit_hdr   (home_credit_hdr),
    .home_credit_data  (home_credit_data)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  pfa_ring #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_ring (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .event_add      (event_add),
    .open_entries   (open_entries),
    .sweep_done     (sweep_done),
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit)
  );

endmodule
