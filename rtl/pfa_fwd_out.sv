// ============================================================================
// pfa_fwd_out.sv  Forward channel queue, credits and data streaming
// ============================================================================

module pfa_fwd_out
  import pfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Reservation
  output logic [3:0]           fwd_resv_avail,
  input  logic [1:0]           fwd_resv_take,
  input  logic [1:0]           fwd_resv_give,

  // Stage D writes, S lane then P lane
  input  logic [1:0]           fwd_wr_valid,
  input  fwd_msg_t [1:0]       fwd_wr_msg,

  // Data buffer
  output logic                 dbuf_read_valid,
  output logic [6:0]           dbuf_read_row,
  input  logic                 dbuf_read_grant,
  input  logic [FLIT_BITS-1:0] dbuf_read_data,
  output logic                 dbuf_release,
  output logic [SLOT_BITS-1:0] dbuf_release_slot,

  // Forward channel
  output logic                 fwd_hdr_valid,
  output logic [HDR_BITS-1:0]  fwd_hdr,
  output logic                 fwd_data_valid,
  output logic [FLIT_BITS-1:0] fwd_data,
  input  logic                 fwd_credit_hdr,
  input  logic                 fwd_credit_data
);

  localparam int PLACES = 8;

  // ==========================================================================
  // Send decision
  // ==========================================================================
  logic                 hdr_credit_in_q;
  logic                 data_credit_in_q;
  logic [3:0]           hdr_credit_q;
  logic [3:0]           data_credit_q;
  logic [3:0]           resv_avail_q;
  logic [3:0]           count_q;
  logic [2:0]           head_q;
  logic [2:0]           tail_q;
  logic                 job_valid_q;
  logic [SLOT_BITS-1:0] job_slot_q;
  logic [3:0]           job_sectors_q;

  fwd_msg_t [PLACES-1:0] place_q;

  logic [PLACES-1:0] place_has_data;

  logic       queue_empty;
  logic       hdr_credit_held;
  logic       data_credit_held;
  logic [1:0] lane_has_data;
  logic       job_last;
  logic       job_done;
  logic       job_free;
  logic       send_has_data;
  logic       send;
  fwd_msg_t   lane_msg;
  fwd_msg_t   send_msg;

  assign queue_empty      = (count_q == 4'd0);
  assign hdr_credit_held  = (hdr_credit_q != 4'd0);
  assign data_credit_held = (data_credit_q != 4'd0);
  assign lane_has_data[0] = (fwd_wr_msg[0].opcode == OP_FWDDATA) && (fwd_wr_msg[0].sectors != 4'd0);
  assign lane_has_data[1] = (fwd_wr_msg[1].opcode == OP_FWDDATA) && (fwd_wr_msg[1].sectors != 4'd0);
  assign lane_msg         = fwd_wr_valid[0] ? fwd_wr_msg[0] : fwd_wr_msg[1];
  assign send_msg         = queue_empty ? lane_msg : place_q[head_q];

  // Data flag kept beside each place, so the send decision skips the decode
  always_comb begin
    if (!queue_empty) begin
      send_has_data = place_has_data[head_q];
    end else if (fwd_wr_valid[0]) begin
      send_has_data = lane_has_data[0];
    end else begin
      send_has_data = lane_has_data[1];
    end
  end

  // The next message with data may start in the cycle of the last read
  assign job_last = ((job_sectors_q & (job_sectors_q - 4'd1)) == 4'd0);
  assign job_done = job_valid_q && dbuf_read_grant && job_last;
  assign job_free = !job_valid_q || job_done;

  // A message straight from stage D goes out only while no data job is open,
  // which keeps its contents out of the send decision.
  logic send_ready;

  assign send_ready = queue_empty ? !job_valid_q : (!place_has_data[head_q] || job_free);
  assign send       = (!queue_empty || (|fwd_wr_valid)) && hdr_credit_held && send_ready;

  // Header fields
  logic [HDR_BITS-1:0] send_hdr;

  always_comb begin
    send_hdr                                = '0;
    send_hdr[HDR_OPCODE_LSB  +: 4]          = send_msg.opcode;
    send_hdr[HDR_SRC_LSB     +: PEER_BITS]  = send_msg.src;
    send_hdr[HDR_DST_LSB     +: PEER_BITS]  = send_msg.dst;
    send_hdr[HDR_TXN_LSB     +: TXN_BITS]   = send_msg.txn;
    send_hdr[HDR_SECTORS_LSB +: 4]          = send_msg.sectors;
    send_hdr[HDR_DIRTY_LSB   +: 4]          = send_msg.dirty;
    send_hdr[HDR_ATTR_LSB    +: ATTR_BITS]  = send_msg.attr;
    send_hdr[HDR_LINE_LSB    +: LINE_BITS]  = send_msg.line;
  end

  // ==========================================================================
  // Queue places
  // ==========================================================================
  // Every lane is written, also a message sent straight to the output
  // register. That message then lies at the head and is popped in the same
  // cycle, which keeps the send decision out of the place write path.
  logic [1:0]      lane_write;
  logic [1:0][2:0] lane_place;
  logic [1:0]      write_count;

  assign lane_write    = fwd_wr_valid;
  assign lane_place[0] = tail_q;
  assign lane_place[1] = tail_q + 3'(lane_write[0]);
  assign write_count   = {1'b0, lane_write[0]} + {1'b0, lane_write[1]};

  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic     lane0_hit;
    logic     lane1_hit;
    logic     place_clk;
    fwd_msg_t place_next;
    logic     data_next;
    fwd_msg_t stored_q;
    logic     data_q;

    assign lane0_hit  = lane_write[0] && (lane_place[0] == 3'(p));
    assign lane1_hit  = lane_write[1] && (lane_place[1] == 3'(p));
    assign place_next = lane0_hit ? fwd_wr_msg[0] : fwd_wr_msg[1];
    assign data_next  = lane0_hit ? lane_has_data[0] : lane_has_data[1];

    pfa_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (rst || lane0_hit || lane1_hit),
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
      hdr_credit_in_q  <= fwd_credit_hdr;
      data_credit_in_q <= fwd_credit_data;
    end
  end

  pfa_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst || hdr_credit_in_q || data_credit_in_q || send || dbuf_read_grant
                || (|fwd_wr_valid) || (|fwd_resv_take) || (|fwd_resv_give)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      hdr_credit_q  <= 4'd0;
      data_credit_q <= 4'd0;
      resv_avail_q  <= 4'd8;
      count_q       <= 4'd0;
      head_q        <= 3'd0;
      tail_q        <= 3'd0;
    end else begin
      hdr_credit_q  <= hdr_credit_q + 4'(hdr_credit_in_q) - 4'(send);
      data_credit_q <= data_credit_q + 4'(data_credit_in_q) - 4'(dbuf_read_grant);
      resv_avail_q  <= resv_avail_q - 4'(fwd_resv_take) + 4'(fwd_resv_give) + 4'(send);
      count_q       <= count_q + 4'(write_count) - 4'(send);
      head_q        <= head_q + 3'(send);
      tail_q        <= tail_q + 3'(write_count);
    end
  end

  assign fwd_resv_avail = resv_avail_q;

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
    end else if (send && send_has_data) begin
      job_valid_q   <= 1'b1;
      job_slot_q    <= send_msg.slot;
      job_sectors_q <= send_msg.sectors;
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
      hdr_valid_q    <= send;
      data_pending_q <= dbuf_read_grant;
      data_valid_q   <= data_pending_q;
    end
  end

  pfa_clock_gate u_hdr_gate (
    .clk       (clk),
    .enable    (rst || send),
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

  assign fwd_hdr_valid  = hdr_valid_q;
  assign fwd_hdr        = hdr_q;
  assign fwd_data_valid = data_valid_q;
  assign fwd_data       = data_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  logic [5:0] flits_owed_q;
  logic [2:0] hdr_flits;

  always_comb begin
    hdr_flits = 3'd0;
    if (hdr_valid_q && (hdr_q[HDR_OPCODE_LSB +: 4] == OP_FWDDATA)) begin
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
    send |-> hdr_credit_q != 4'd0);

  a_data_credit_not_negative: assert property (@(posedge clk) disable iff (rst)
    dbuf_read_grant |-> data_credit_q != 4'd0);

  a_hdr_credit_no_wrap: assert property (@(posedge clk) disable iff (rst)
    hdr_credit_in_q && !send |-> hdr_credit_q != 4'd15);

  a_data_credit_no_wrap: assert property (@(posedge clk) disable iff (rst)
    data_credit_in_q && !dbuf_read_grant |-> data_credit_q != 4'd15);

  a_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    5'(count_q) + 5'(write_count) <= 5'd8);

  a_resv_max: assert property (@(posedge clk) disable iff (rst)
    resv_avail_q <= 4'd8);

  a_resv_take: assert property (@(posedge clk) disable iff (rst)
    4'(fwd_resv_take) <= resv_avail_q);

  a_resv_covers_queue: assert property (@(posedge clk) disable iff (rst)
    5'(count_q) + 5'(resv_avail_q) <= 5'd8);

  a_grant_requested: assert property (@(posedge clk) disable iff (rst)
    dbuf_read_grant |-> dbuf_read_valid);

  a_no_flit_before_header: assert property (@(posedge clk) disable iff (rst)
    data_valid_q |-> 7'(flits_owed_q) + 7'(hdr_flits) != 7'd0);
`endif

endmodule
