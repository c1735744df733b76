// ============================================================================
// pfa_snp_out.sv  Snoop channel queue, credits and output register
// ============================================================================

module pfa_snp_out
  import pfa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Reservation
  output logic [3:0]          snp_resv_avail,
  input  logic [1:0]          snp_resv_take,
  input  logic [1:0]          snp_resv_give,

  // Stage D writes, W lane then P lane
  input  logic [1:0]          snp_wr_valid,
  input  snp_msg_t [1:0]      snp_wr_msg,

  // Snoop channel
  output logic                snp_valid,
  output logic [SNP_BITS-1:0] snp_msg,
  input  logic                snp_credit
);

  localparam int PLACES = 8;

  function automatic logic [SNP_BITS-1:0] snp_format(input snp_msg_t message);
    logic [SNP_BITS-1:0] bits;
    bits                                 = '0;
    bits[SNP_OPCODE_LSB +: 4]            = message.opcode;
    bits[SNP_DST_LSB    +: PEER_BITS]    = message.dst;
    bits[SNP_ENTRY_LSB  +: ENTRY_BITS]   = message.entry;
    bits[SNP_LINE_LSB   +: LINE_BITS]    = message.line;
    return bits;
  endfunction

  // ==========================================================================
  // Send decision
  // ==========================================================================
  logic       credit_in_q;
  logic [3:0] credit_q;
  logic [3:0] resv_avail_q;
  logic [3:0] count_q;
  logic [2:0] head_q;
  logic [2:0] tail_q;

  snp_msg_t [PLACES-1:0] place_q;

  logic       queue_empty;
  logic       credit_held;
  logic       send;
  snp_msg_t   lane_msg;
  snp_msg_t   send_msg;

  assign queue_empty = (count_q == 4'd0);
  assign credit_held = (credit_q != 4'd0);
  assign send        = credit_held && (!queue_empty || (|snp_wr_valid));
  assign lane_msg    = snp_wr_valid[0] ? snp_wr_msg[0] : snp_wr_msg[1];
  assign send_msg    = queue_empty ? lane_msg : place_q[head_q];

  // ==========================================================================
  // Queue places
  // ==========================================================================
  // Every lane is written, also a message sent straight to the output
  // register. That message then lies at the head and is popped in the same
  // cycle, which keeps the send decision out of the place write path.
  logic [1:0]      lane_write;
  logic [1:0][2:0] lane_place;
  logic [1:0]      write_count;

  assign lane_write    = snp_wr_valid;
  assign lane_place[0] = tail_q;
  assign lane_place[1] = tail_q + 3'(lane_write[0]);
  assign write_count   = {1'b0, lane_write[0]} + {1'b0, lane_write[1]};

  for (genvar p = 0; p < PLACES; p++) begin : g_place
    logic     lane0_hit;
    logic     lane1_hit;
    logic     place_clk;
    snp_msg_t place_next;
    snp_msg_t stored_q;

    assign lane0_hit  = lane_write[0] && (lane_place[0] == 3'(p));
    assign lane1_hit  = lane_write[1] && (lane_place[1] == 3'(p));
    assign place_next = lane0_hit ? snp_wr_msg[0] : snp_wr_msg[1];

    pfa_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (rst || lane0_hit || lane1_hit),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (rst) begin
        stored_q <= '0;
      end else begin
        stored_q <= place_next;
      end
    end

    assign place_q[p] = stored_q;
  end

  // ==========================================================================
  // Pointers, credit and reservation counters
  // ==========================================================================
  logic control_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= snp_credit;
    end
  end

  pfa_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst || credit_in_q || send || (|snp_wr_valid) || (|snp_resv_take) || (|snp_resv_give)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      credit_q     <= 4'd0;
      resv_avail_q <= 4'd8;
      count_q      <= 4'd0;
      head_q       <= 3'd0;
      tail_q       <= 3'd0;
    end else begin
      credit_q     <= credit_q + 4'(credit_in_q) - 4'(send);
      resv_avail_q <= resv_avail_q - 4'(snp_resv_take) + 4'(snp_resv_give) + 4'(send);
      count_q      <= count_q + 4'(write_count) - 4'(send);
      head_q       <= head_q + 3'(send);
      tail_q       <= tail_q + 3'(write_count);
    end
  end

  assign snp_resv_avail = resv_avail_q;

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic                out_valid_q;
  logic [SNP_BITS-1:0] out_msg_q;
  logic                out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send;
    end
  end

  pfa_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (rst || send),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_msg_q <= '0;
    end else begin
      out_msg_q <= snp_format(send_msg);
    end
  end

  assign snp_valid = out_valid_q;
  assign snp_msg   = out_msg_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  a_credit_not_negative: assert property (@(posedge clk) disable iff (rst)
    send |-> credit_q != 4'd0);

  a_credit_no_wrap: assert property (@(posedge clk) disable iff (rst)
    credit_in_q && !send |-> credit_q != 4'd15);

  a_queue_no_overflow: assert property (@(posedge clk) disable iff (rst)
    5'(count_q) + 5'(write_count) <= 5'd8);

  a_resv_max: assert property (@(posedge clk) disable iff (rst)
    resv_avail_q <= 4'd8);

  a_resv_take: assert property (@(posedge clk) disable iff (rst)
    4'(snp_resv_take) <= resv_avail_q);

  a_resv_covers_queue: assert property (@(posedge clk) disable iff (rst)
    5'(count_q) + 5'(resv_avail_q) <= 5'd8);
`endif

endmodule
