// ============================================================================
// pfa_req_in.sv  Request input register, queue and credits
// ============================================================================

module pfa_req_in
  import pfa_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                sweep_done,

  // Request channel
  input  logic                req_valid,
  input  logic [HDR_BITS-1:0] req_hdr,
  output logic                req_credit,

  // Stage I head
  output logic                head_valid,
  output pipe_op_t            head_op,
  input  logic                head_pop
);

  localparam int PLACES = 8;

  // ==========================================================================
  // Header decode
  // ==========================================================================
  pipe_op_t port_op;

  always_comb begin
    port_op           = '0;
    port_op.requester = req_hdr[HDR_SRC_LSB +: PEER_BITS];
    port_op.rd_unique = (req_hdr[HDR_OPCODE_LSB +: 4] == OP_RDUNIQUE);
    port_op.txn       = req_hdr[HDR_TXN_LSB +: TXN_BITS];
    port_op.sectors   = req_hdr[HDR_SECTORS_LSB +: 4];
    port_op.attr      = req_hdr[HDR_ATTR_LSB +: ATTR_BITS];
    port_op.line      = req_hdr[HDR_LINE_LSB +: LINE_BITS];
  end

  // ==========================================================================
  // Queue control
  // ==========================================================================
  logic       head_valid_q;
  pipe_op_t   head_q;
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [3:0] count_q;

  pipe_op_t [PLACES-1:0] places;

  logic accept;
  logic queue_empty;
  logic head_free;
  logic load_from_port;
  logic load_from_queue;
  logic push;
  logic head_load;

  assign accept          = req_valid & ~rst;
  assign queue_empty     = (count_q == 4'd0);
  assign head_free       = ~head_valid_q | head_pop;
  assign load_from_queue = head_free & ~queue_empty;
  assign load_from_port  = head_free & queue_empty & accept;
  assign push            = accept & ~load_from_port;
  assign head_load       = load_from_port | load_from_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
    end else begin
      head_valid_q <= head_load | (head_valid_q & ~head_pop);
      if (push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (load_from_queue) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
      count_q <= count_q + {3'd0, push} - {3'd0, load_from_queue};
    end
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  logic head_clk;

  pfa_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load | rst),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_q <= '0;
    end else if (load_from_queue) begin
      head_q <= places[read_ptr_q];
    end else begin
      head_q <= port_op;
    end
  end

  assign head_valid = head_valid_q;
  assign head_op    = head_q;

  // ==========================================================================
  // Queue places
  // ==========================================================================
  for (genvar place = 0; place < PLACES; place++) begin : g_place
    logic     place_write;
    logic     place_clk;
    pipe_op_t place_q;

    assign place_write = push & (write_ptr_q == place[2:0]);

    pfa_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (place_write | rst),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      if (rst) begin
        place_q <= '0;
      end else begin
        place_q <= port_op;
      end
    end

    assign places[place] = place_q;
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================
  logic [3:0] credit_owed_q;
  logic       credit_q;
  logic       credit_send;

  assign credit_send = sweep_done & (credit_owed_q != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_owed_q <= 4'd8;
      credit_q      <= 1'b0;
    end else begin
      credit_owed_q <= credit_owed_q - {3'd0, credit_send} + {3'd0, head_pop};
      credit_q      <= credit_send;
    end
  end

  assign req_credit = credit_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_queue_bound: assert property (@(posedge clk) disable iff (rst)
    !(push && (count_q == 4'd8)));

  a_pop_valid: assert property (@(posedge clk) disable iff (rst)
    !(head_pop && !head_valid_q));

  a_credit_bound: assert property (@(posedge clk) disable iff (rst)
    credit_owed_q <= 4'd8);

endmodule
