// ============================================================================
// pfa_home_out.sv  Home channel queue, header expansion and data streaming
// ============================================================================

module pfa_home_out
  import pfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Reservation
  output logic [3:0]           home_resv_avail,
  input  logic [1:0]           home_resv_take,
  input  logic [1:0]           home_resv_give,

  // Stage D writes, S lane, W lane, then P lane
  input  logic [2:0]           home_wr_valid,
  input  home_msg_t [2:0]      home_wr_msg,

  // Data buffer
  output logic                 dbuf_read_valid,
  output logic [6:0]           dbuf_read_row,
  input  logic                 dbuf_read_grant,
  input  logic [FLIT_BITS-1:0] dbuf_read_data,
  output logic                 dbuf_release,
  output logic [SLOT_BITS-1:0] dbuf_release_slot,

  // Home channel
  output logic                 home_hdr_valid,
  output logic [HDR_BITS-1:0]  home_hdr,
  output logic                 home_data_valid,
  output logic [FLIT_BITS-1:0] home_data,
  input  logic                 home_credit_hdr,
  input  logic                 home_credit_data
);

  localparam int PLACES = 8;

  // ==========================================================================
  // Candidate message
  // ==========================================================================
  logic                 hdr_credit_in_q;
  logic                 data_credit_in_q;
  logic [3:0]           hdr_credit_q;
  logic [3:0]           data_credit_q;
  logic [3:0]           resv_avail_q;
  logic [3:0]           count_q;
  logic [2:0]           head_q;
  logic [2:0]           tail_q;
  logic                 head_wb_sent_q;
  logic                 job_valid_q;
  logic [SLOT_BITS-1:0] job_slot_q;
  logic [3:0]           job_sectors_q;

  home_msg_t [PLACES-1:0] place_q;
  logic [PLACES-1:0]      place_has_data;

  logic       queue_empty;
  logic       hdr_credit_held;
  logic       data_credit_held;
  logic [1:0] lane_first;
  logic [2:0] lane_has_data;
  home_msg_t  lane_msg;
  home_msg_t  send_msg;
  logic       send_wb_sent;

  assign queue_empty      = (count_q == 4'd0);
  assign hdr_credit_held  = (hdr_credit_q != 4'd0);
  assign data_credit_held = (data_credit_q != 4'd0);

  assign lane_first[0] = home_wr_valid[0];
  assign lane_first[1] = !home_wr_valid[0] && home_wr_valid[1];

  assign lane_has_data[0] = (home_wr_msg[0].data_sectors != 4'd0);
  assign lane_has_data[1] = (home_wr_msg[1].data_sectors != 4'd0);
  assign lane_has_data[2] = (home_wr_msg[2].data_sectors != 4'd0);

  always_comb begin
    if (lane_first[0]) begin
      lane_msg = home_wr_msg[0];
    end else if (lane_first[1]) begin
      lane_msg = home_wr_msg[1];
    end else begin
      lane_msg = home_wr_msg[2];
    end
  end

  assign send_msg     = queue_empty ? lane_msg : place_q[head_q];
  assign send_wb_sent = !queue_empty && head_wb_sent_q;

  // ==========================================================================
  // Header expansion
  // ==========================================================================
  // A writeback with no dirty sectors sends no Wb header. A HOME_WB of that
  // kind leaves the queue without a header and uses no credit.
  logic has_data;
  logic has_read;
  logic send_wb;
  logic send_notice;
  logic send_read;
  logic needs_hdr;
  logic needs_data;
  logic last_hdr;

  // Data flag kept beside each place, so the send decision skips the decode
  always_comb begin
    if (!queue_empty) begin
      has_data = place_has_data[head_q];
    end else if (lane_first[0]) begin
      has_data = lane_has_data[0];
    end else if (lane_first[1]) begin
      has_data = lane_has_data[1];
    end else begin
      has_data = lane_has_data[2];
    end
  end

  assign has_read    = (send_msg.kind == HOME_RD) || (send_msg.kind == HOME_WB_RD);
  assign send_wb     = ((send_msg.kind == HOME_WB) || (send_msg.kind == HOME_WB_RD)) && has_data && !send_wb_sent;
  assign send_notice = (send_msg.kind == HOME_NOTICE);
  assign send_read   = has_read && !send_wb;
  assign needs_hdr   = send_wb || send_notice || send_read;
  assign needs_data  = (send_wb || send_notice) && has_data;
  assign last_hdr    = !(send_wb && has_read);

  logic [HDR_BITS-1:0] send_hdr;

  always_comb begin
    send_hdr                             = '0;
    send_hdr[HDR_LINE_LSB +: LINE_BITS]  = send_msg.line;
    if (send_wb) begin
      send_hdr[HDR_OPCODE_LSB  +: 4]         = OP_WB;
      send_hdr[HDR_SRC_LSB     +: PEER_BITS] = send_msg.owner;
      send_hdr[HDR_SECTORS_LSB +: 4]         = send_msg.data_sectors;
      send_hdr[HDR_DIRTY_LSB   +: 4]         = send_msg.data_sectors;
    end else if (send_notice) begin
      send_hdr[HDR_OPCODE_LSB  +: 4]         = OP_FWDNOTICE;
      send_hdr[HDR_SRC_LSB     +: PEER_BITS] = send_msg.owner;
      send_hdr[HDR_DST_LSB     +: PEER_BITS] = send_msg.requester;
      send_hdr[HDR_TXN_LSB     +: TXN_BITS]  = send_msg.txn;
      send_hdr[HDR_SECTORS_LSB +: 4]         = send_msg.data_sectors;
      send_hdr[HDR_DIRTY_LSB   +: 4]         = send_msg.data_sectors;
      send_hdr[HDR_ATTR_LSB    +: ATTR_BITS] = send_msg.attr;
    end else begin
      send_hdr[HDR_OPCODE_LSB  +: 4]          = send_msg.rd_opcode;
      send_hdr[HDR_SRC_LSB     +: PEER_BITS]  = send_msg.requester;
      send_hdr[HDR_TXN_LSB     +: TXN_BITS]   = send_msg.txn;
      send_hdr[HDR_ENTRY_LSB   +: ENTRY_BITS] = send_msg.entry;
      send_hdr[HDR_SECTORS_LSB +: 4]          = send_msg.req_sectors;
      send_hdr[HDR_ATTR_LSB    +: ATTR_BITS]  = send_msg.attr;
    end
  end

  // ==========================================================================
  // Send decision
  // ==========================================================================
  logic job_last;
  logic job_done;
  logic job_free;
  logic go;
  logic hdr_send;
  logic done;

  // The next message with data may start in the cycle of the last read
  assign job_last = ((job_sectors_q & (job_sectors_q - 4'd1)) == 4'd0);
  assign job_done = job_valid_q && dbuf_read_grant && job_last;
  assign job_free = !job_valid_q || job_done;

  // A message straight from stage D goes out only with a header credit and
  // no data job open, which keeps its contents out of the send decision.
  logic go_ready;

  assign go_ready = queue_empty ? (hdr_credit_held && !job_valid_q)
                                : ((!needs_hdr || hdr_credit_held) && (!needs_data || job_free));
  assign go       = (!queue_empty || (|home_wr_valid)) && go_ready;
  assign hdr_send = go && needs_hdr;
  assign done     = go && last_hdr;

  // ==========================================================================
  // Queue places
  // ==========================================================================
  // Every lane is written, also a message sent straight to the output
  // register. That message then lies at the head and is popped in the same
  // cycle, or stays there for its read header when it has two.
  logic [2:0]      lane_write;
  logic [2:0][2:0] lane_place;
  logic [1:0]      write_count;

  assign lane_write    = home_wr_valid;
  assign lane_place[0] = tail_q;
  assign lane_place[1] = tail_q + 3'(lane_write[0]);
  assign lane_place[2] = tail_q + 3'(lane_write[0]) + 3'(lane_write[1]);
  assign write_count   = 2'(lane_write[0]) + 2'(lane_write[1]) + 2'(lane_write[2]);

  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic [2:0] lane_hit;
    logic       place_clk;
    home_msg_t  place_next;
    logic       data_next;
    home_msg_t  stored_q;
    logic       data_q;

    assign lane_hit[0] = lane_write[0] && (lane_place[0] == 3'(p));
    assign lane_hit[1] = lane_write[1] && (lane_place[1] == 3'(p));
    assign lane_hit[2] = lane_write[2] && (lane_place[2] == 3'(p));

    always_comb begin
      if (lane_hit[0]) begin
        place_next = home_wr_msg[0];
        data_next  = lane_has_data[0];
      end else if (lane_hit[1]) begin
        place_next = home_wr_msg[1];
        data_next  = lane_has_data[1];
      end else begin
        place_next = home_wr_msg[2];
        data_next  = lane_has_data[2];
      end
    end

    pfa_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (rst || (|lane_hit)),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (rst) begin
        stored_q <= '0;
        data_q   <= 1'b0;
      end else begin
        stored_q <= place_next;
        data_q   <= data_next;
      end
    end

    assign place_q[p]        = stored_q;
    assign place_has_data[p] = data_q;
  end

  // ==========================================================================
  // Pointers, credit and reservation counters
  // ==========================================================================
  logic control_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_credit_in_q  <= 1'b0;
      data_credit_in_q <= 1'b0;
    end else begin
      hdr_credit_in_q  <= home_credit_hdr;
      data_credit_in_q <= home_credit_data;
    end
  end

  pfa_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst || hdr_credit_in_q || data_credit_in_q || go || dbuf_read_grant
                || (|home_wr_valid) || (|home_resv_take) || (|home_resv_give)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      hdr_credit_q   <= 4'd0;
      data_credit_q  <= 4'd0;
      resv_avail_q   <= 4'd8;
      count_q        <= 4'd0;
      head_q         <= 3'd0;
      tail_q         <= 3'd0;
      head_wb_sent_q <= 1'b0;
    end else begin
      hdr_credit_q   <= hdr_credit_q + 4'(hdr_credit_in_q) - 4'(hdr_send);
      data_credit_q  <= data_credit_q + 4'(data_credit_in_q) - 4'(dbuf_read_grant);
      resv_avail_q   <= resv_avail_q - 4'(home_resv_take) + 4'(home_resv_give) + 4'(done);
      count_q        <= count_q + 4'(write_count) - 4'(done);
      head_q         <= head_q + 3'(done);
      tail_q         <= tail_q + 3'(write_count);
      if (go) begin
        head_wb_sent_q <= !last_hdr;
      end
    end
  end

  assign home_resv_avail = resv_avail_q;

  // ==========================================================================
  // Data job, one message at a time
  // ==========================================================================
  logic [1:0]           job_sector;
  logic                 release_q;
  logic [SLOT_BITS-1:0] release_slot_q;

  always_comb begin
    if (job_sectors_q[0]) begin
      job_sector = 2'd0;
    end else if (job_sectors_q[1]) begin
      job_sector = 2'd1;
    end else if (job_sectors_q[2]) begin
      job_sector = 2'd2;
    end else begin
      job_sector = 2'd3;
    end
  end

  assign dbuf_read_valid = job_valid_q && data_credit_held;
  assign dbuf_read_row   = {job_slot_q, job_sector};

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q   <= 1'b0;
      job_slot_q    <= '0;
      job_sectors_q <= 4'd0;
    end else if (go && needs_data) begin
      job_valid_q   <= 1'b1;
      job_slot_q    <= send_msg.slot;
      job_sectors_q <= send_msg.data_sectors;
    end else if (dbuf_read_grant) begin
      job_valid_q   <= !job_last;
      job_sectors_q <= job_sectors_q & (job_sectors_q - 4'd1);
    end
  end

  // Use count lowered a cycle after the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q      <= 1'b0;
      release_slot_q <= '0;
    end else begin
      release_q      <= job_done;
      release_slot_q <= job_slot_q;
    end
  end

  assign dbuf_release      = release_q;
  assign dbuf_release_slot = release_slot_q;

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic                 hdr_valid_q;
  logic [HDR_BITS-1:0]  hdr_q;
  logic                 hdr_clk;
  logic                 data_pending_q;
  logic                 data_valid_q;
  logic [FLIT_BITS-1:0] data_q;
  logic                 data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid_q    <= 1'b0;
      data_pending_q <= 1'b0;
      data_valid_q   <= 1'b0;
    end else begin
      hdr_valid_q    <= hdr_send;
      data_pending_q <= dbuf_read_grant;
      data_valid_q   <= data_pending_q;
    end
  end

  pfa_clock_gate u_hdr_gate (
    .clk       (clk),
    .enable    (rst || hdr_send),
    .scan_en   (scan_en),
    .gated_clk (hdr_clk)
  );

  always_ff @(posedge hdr_clk) begin
    if (rst) begin
      hdr_q <= '0;
    end else begin
      hdr_q <= send_hdr;
    end
  end

  pfa_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (rst || data_pending_q),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      data_q <= '0;
    end else begin
      data_q <= dbuf_read_data;
    end
  end

  assign home_hdr_valid  = hdr_valid_q;
  assign home_hdr        = hdr_q;
  assign home_data_valid = data_valid_q;
  assign home_data       = data_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  logic [5:0] flits_owed_q;
  logic [2:0] hdr_flits;
  logic [3:0] hdr_opcode;

  assign hdr_opcode = hdr_q[HDR_OPCODE_LSB +: 4];

  always_comb begin
    hdr_flits = 3'd0;
    if (hdr_valid_q && ((hdr_opcode == OP_WB) || (hdr_opcode == OP_FWDNOTICE))) begin
      for (int k = 0; k < 4; k++) begin
        hdr_flits = hdr_flits + 3'(hdr_q[HDR_SECTORS_LSB + k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flits_owed_q <= '0;
    end else begin
      flits_owed_q <= flits_owed_q + 6'(hdr_flits) - 6'(data_valid_q);
    end
  end

  a_hdr_credit_not_negative: assert property (@(posedge clk) disable iff (rst)
    hdr_send |-> hdr_credit_q != 4'd0);

  a_data_credit_not_negative: assert property (@(posedge clk) disable iff (rst)
    dbuf_read_grant |-> data_credit_q != 4'd0);

  a_hdr_credit_no_wrap: assert property (@(posedge clk) disable iff (rst)
    hdr_credit_in_q && !hdr_send |-> hdr_credit_q != 4'd15);

  a_data_credit_no_wrap: assert property (@(posedge clk) disable iff (rst)
    data_credit_in_q && !dbuf_read_grant |-> data_credit_q != 4'd15);

  a_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    5'(count_q) + 5'(write_count) <= 5'd8);

  a_resv_max: assert property (@(posedge clk) disable iff (rst)
    resv_avail_q <= 4'd8);

  a_resv_take: assert property (@(posedge clk) disable iff (rst)
    4'(home_resv_take) <= resv_avail_q);

  a_resv_covers_queue: assert property (@(posedge clk) disable iff (rst)
    5'(count_q) + 5'(resv_avail_q) <= 5'd8);

  a_wb_sent_at_head: assert property (@(posedge clk) disable iff (rst)
    head_wb_sent_q |-> !queue_empty);

  a_grant_requested: assert property (@(posedge clk) disable iff (rst)
    dbuf_read_grant |-> dbuf_read_valid);

  a_no_flit_before_header: assert property (@(posedge clk) disable iff (rst)
    data_valid_q |-> 7'(flits_owed_q) + 7'(hdr_flits) != 7'd0);
`endif

endmodule
