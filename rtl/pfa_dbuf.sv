// ============================================================================
// pfa_dbuf.sv  Line slots, use counts and shared read port
// ============================================================================

module pfa_dbuf
  import pfa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Slot list
  output logic                      slot_avail,
  output logic [SLOT_BITS-1:0]      slot_free_id,
  input  logic                      slot_take,

  // Flit writes
  input  logic                      wr_valid,
  input  logic [6:0]                wr_row,
  input  logic [FLIT_BITS-1:0]      wr_data,

  // Use counts from stage D, S lane then W lane
  input  logic [1:0]                use_valid,
  input  logic [1:0][SLOT_BITS-1:0] use_slot,
  input  logic [1:0][1:0]           use_count,

  // Forward channel reads
  input  logic                      fwd_read_valid,
  input  logic [6:0]                fwd_read_row,
  output logic                      fwd_read_grant,
  input  logic                      fwd_release,
  input  logic [SLOT_BITS-1:0]      fwd_release_slot,

  // Home channel reads
  input  logic                      home_read_valid,
  input  logic [6:0]                home_read_row,
  output logic                      home_read_grant,
  input  logic                      home_release,
  input  logic [SLOT_BITS-1:0]      home_release_slot,

  // Row read in the previous cycle
  output logic [FLIT_BITS-1:0]      read_data
);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic [SLOTS-1:0]      slot_busy_q;
  logic [SLOTS-1:0][1:0] slot_uses_q;

  always_comb begin
    slot_free_id = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy_q[s]) begin
        slot_free_id = SLOT_BITS'(s);
      end
    end
  end

  assign slot_avail = !(&slot_busy_q);

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       taken;
    logic [1:0] set_hit;
    logic [1:0] release_count;
    logic [1:0] uses_left;

    assign taken            = slot_take && (slot_free_id == SLOT_BITS'(s));
    assign set_hit[0]       = use_valid[0] && (use_slot[0] == SLOT_BITS'(s));
    assign set_hit[1]       = use_valid[1] && (use_slot[1] == SLOT_BITS'(s));
    assign release_count[0] = fwd_release && (fwd_release_slot == SLOT_BITS'(s));
    assign release_count[1] = home_release && (home_release_slot == SLOT_BITS'(s));
    assign uses_left        = slot_uses_q[s] - {1'b0, release_count[0]} - {1'b0, release_count[1]};

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy_q[s] <= 1'b0;
        slot_uses_q[s] <= 2'd0;
      end else if (taken) begin
        slot_busy_q[s] <= 1'b1;
        slot_uses_q[s] <= 2'd0;
      end else if (set_hit[0]) begin
        slot_busy_q[s] <= (use_count[0] != 2'd0);
        slot_uses_q[s] <= use_count[0];
      end else if (set_hit[1]) begin
        slot_busy_q[s] <= (use_count[1] != 2'd0);
        slot_uses_q[s] <= use_count[1];
      end else if (|release_count) begin
        slot_busy_q[s] <= (uses_left != 2'd0);
        slot_uses_q[s] <= uses_left;
      end
    end
  end

  // ==========================================================================
  // Read arbitration
  // ==========================================================================
  logic       same_row;
  logic       home_turn_q;
  logic       read_enable;
  logic [6:0] read_row;

  assign same_row = (fwd_read_row == home_read_row);

  always_comb begin
    if (fwd_read_valid && home_read_valid) begin
      fwd_read_grant  = same_row || !home_turn_q;
      home_read_grant = same_row || home_turn_q;
    end else begin
      fwd_read_grant  = fwd_read_valid;
      home_read_grant = home_read_valid;
    end
  end

  // Alternate on conflict
  always_ff @(posedge clk) begin
    if (rst) begin
      home_turn_q <= 1'b0;
    end else if (fwd_read_valid && home_read_valid && !same_row) begin
      home_turn_q <= !home_turn_q;
    end
  end

  assign read_enable = fwd_read_grant || home_read_grant;
  assign read_row    = fwd_read_grant ? fwd_read_row : home_read_row;

  // ==========================================================================
  // SRAMs, 64 bits of every row each
  // ==========================================================================
  for (genvar k = 0; k < 4; k++) begin : g_sram
    pfa_sram_128x64_2p u_sram (
      .wclk  (clk),
      .wen   (wr_valid),
      .waddr (wr_row),
      .wdata (wr_data[64*k +: 64]),
      .rclk  (clk),
      .ren   (read_enable),
      .raddr (read_row),
      .rdata (read_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  a_take_free: assert property (@(posedge clk) disable iff (rst)
    slot_take |-> slot_avail);

  a_use_busy_s: assert property (@(posedge clk) disable iff (rst)
    use_valid[0] |-> slot_busy_q[use_slot[0]]);

  a_use_busy_w: assert property (@(posedge clk) disable iff (rst)
    use_valid[1] |-> slot_busy_q[use_slot[1]]);

  a_use_distinct: assert property (@(posedge clk) disable iff (rst)
    &use_valid |-> use_slot[0] != use_slot[1]);

  a_fwd_release_held: assert property (@(posedge clk) disable iff (rst)
    fwd_release |-> slot_uses_q[fwd_release_slot] != 2'd0);

  a_home_release_held: assert property (@(posedge clk) disable iff (rst)
    home_release |-> slot_uses_q[home_release_slot] != 2'd0);

  a_double_release_held: assert property (@(posedge clk) disable iff (rst)
    fwd_release && home_release && (fwd_release_slot == home_release_slot)
      |-> slot_uses_q[fwd_release_slot] == 2'd2);

  a_read_busy_fwd: assert property (@(posedge clk) disable iff (rst)
    fwd_read_grant |-> slot_busy_q[fwd_read_row[6:2]]);

  a_read_busy_home: assert property (@(posedge clk) disable iff (rst)
    home_read_grant |-> slot_busy_q[home_read_row[6:2]]);

  // Ingress writes every flit of a line before its operation leaves stage I.
  // A read at the edge of the row's write would return the old data.
  a_read_after_write: assert property (@(posedge clk) disable iff (rst)
    read_enable && wr_valid |-> wr_row != read_row);
`endif

endmodule
