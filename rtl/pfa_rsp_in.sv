// ============================================================================
// pfa_rsp_in.sv  Response input, class queues and completion queue
// ============================================================================

module pfa_rsp_in
  import pfa_pkg::*;
#(
  parameter int TABLE_ENTRIES = 32
)
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  sweep_done,

  // Response channel
  input  logic                  rsp_hdr_valid,
  input  logic [HDR_BITS-1:0]   rsp_hdr,
  input  logic                  rsp_data_valid,
  input  logic [FLIT_BITS-1:0]  rsp_data,
  output logic                  rsp_credit_snp,
  output logic                  rsp_credit_wb,

  // Data buffer slots and flit writes
  input  logic                  slot_avail,
  input  logic [SLOT_BITS-1:0]  slot_free_id,
  output logic                  slot_take,
  output logic                  wr_valid,
  output logic [6:0]            wr_row,
  output logic [FLIT_BITS-1:0]  wr_data,

  // Home completions
  input  logic                  home_cpl_valid,
  input  logic [CPL_BITS-1:0]   home_cpl,

  // Stage I heads
  output logic                  snp_head_valid,
  output rsp_op_t               snp_head,
  input  logic                  snp_pop,
  output logic                  wb_head_valid,
  output wb_op_t                wb_head,
  input  logic                  wb_pop,
  output logic                  cpl_head_valid,
  output logic [ENTRY_BITS-1:0] cpl_head_entry,
  input  logic                  cpl_pop
);

  localparam int CLASS_PLACES = 4;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                 hdr_valid_q;
  logic                 hdr_is_wb_q;
  rsp_op_t              hdr_q;
  logic                 flit_valid_q;
  logic [FLIT_BITS-1:0] flit_q;
  logic                 flit_clk;
  rsp_op_t              port_op;

  always_comb begin
    port_op         = '0;
    port_op.src     = rsp_hdr[HDR_SRC_LSB +: PEER_BITS];
    port_op.entry   = rsp_hdr[HDR_ENTRY_LSB +: ENTRY_BITS];
    port_op.sectors = rsp_hdr[HDR_SECTORS_LSB +: 4];
    port_op.dirty   = rsp_hdr[HDR_DIRTY_LSB +: 4];
    port_op.line    = rsp_hdr[HDR_LINE_LSB +: LINE_BITS];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid_q  <= 1'b0;
      hdr_is_wb_q  <= 1'b0;
      hdr_q        <= '0;
      flit_valid_q <= 1'b0;
    end else begin
      hdr_valid_q  <= rsp_hdr_valid;
      hdr_is_wb_q  <= (rsp_hdr[HDR_OPCODE_LSB +: 4] == OP_WB);
      hdr_q        <= port_op;
      flit_valid_q <= rsp_data_valid;
    end
  end

  pfa_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (rsp_data_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (rst) begin
      flit_q <= '0;
    end else begin
      flit_q <= rsp_data;
    end
  end

  // ==========================================================================
  // Slot allocation and flit writes
  // ==========================================================================
  logic       hdr_has_data;
  logic [1:0] first_sector;
  logic [3:0] first_rest;

  logic       open_valid_q;
  logic       open_is_wb_q;
  rsp_op_t    open_q;
  logic [3:0] open_rest_q;
  logic [1:0] open_sector;
  logic [3:0] open_after;
  logic       open_flit;
  logic       open_done;

  logic       new_open;

  assign hdr_has_data = hdr_valid_q & (hdr_q.sectors != 4'd0);

  always_comb begin
    first_sector = 2'd0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (hdr_q.sectors[sector]) begin
        first_sector = sector[1:0];
      end
    end
    first_rest = hdr_q.sectors & ~(4'd1 << first_sector);
  end

  always_comb begin
    open_sector = 2'd0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (open_rest_q[sector]) begin
        open_sector = sector[1:0];
      end
    end
    open_after = open_rest_q & ~(4'd1 << open_sector);
  end

  assign slot_take = hdr_has_data;
  assign new_open  = hdr_has_data & (first_rest != 4'd0);
  assign open_flit = open_valid_q & flit_valid_q & ~hdr_has_data;
  assign open_done = open_flit & (open_after == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid_q <= 1'b0;
      open_is_wb_q <= 1'b0;
      open_q       <= '0;
      open_rest_q  <= '0;
    end else if (new_open) begin
      open_valid_q <= 1'b1;
      open_is_wb_q <= hdr_is_wb_q;
      open_q       <= hdr_q;
      open_q.slot  <= slot_free_id;
      open_rest_q  <= first_rest;
    end else if (open_flit) begin
      open_valid_q <= ~open_done;
      open_rest_q  <= open_after;
    end
  end

  always_comb begin
    wr_valid = 1'b0;
    wr_row   = '0;
    if (hdr_has_data) begin
      wr_valid = 1'b1;
      wr_row   = {slot_free_id, first_sector};
    end else if (open_flit) begin
      wr_valid = 1'b1;
      wr_row   = {open_q.slot, open_sector};
    end
  end

  assign wr_data = flit_q;

  // ==========================================================================
  // Headers into class queues
  // ==========================================================================
  // A header enters its queue once at most one of its flits is still to be
  // written, so with two flits or fewer it enters the cycle after it arrives.
  // Stage D reads a slot no earlier than three cycles after stage I, and an
  // egress may read any requested sector first, so a later wait would let a
  // read meet the write of a sector three or four flits on.
  logic    early_valid;
  logic    early_is_wb;
  rsp_op_t early_op;
  logic    late_valid;
  logic    late_is_wb;
  rsp_op_t late_op;
  logic    new_short;

  assign new_short = ~hdr_has_data | (first_rest == 4'd0) | ($countones(first_rest) == 1);

  always_comb begin
    early_valid = open_flit & ($countones(open_rest_q) == 2);
    early_is_wb = open_is_wb_q;
    early_op    = open_q;
  end

  always_comb begin
    late_valid = hdr_valid_q & new_short;
    late_is_wb = hdr_is_wb_q;
    late_op    = hdr_q;
    if (hdr_has_data) begin
      late_op.slot = slot_free_id;
    end
  end

  logic [1:0] class_pop;

  assign class_pop[0] = snp_pop;
  assign class_pop[1] = wb_pop;

  logic    [1:0] class_head_valid;
  rsp_op_t [1:0] class_head;
  logic    [1:0] class_credit;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
    logic       push_early;
    logic       push_late;
    logic       queue_empty;
    logic       use_early;
    logic       use_late;
    logic       store_early;
    logic       store_late;
    logic       pop_place;
    logic [2:0] write_ptr_q;
    logic [2:0] read_ptr_q;
    logic [2:0] count_q;
    logic [2:0] credit_owed_q;
    logic       credit_q;
    logic       credit_send;

    rsp_op_t [CLASS_PLACES-1:0] places;

    assign push_early = early_valid & (early_is_wb == (class_index == 1));
    assign push_late  = late_valid & (late_is_wb == (class_index == 1));

    // An empty queue passes its oldest arriving header straight to stage I
    assign queue_empty = (count_q == 3'd0);
    assign use_early   = class_pop[class_index] & queue_empty & push_early;
    assign use_late    = class_pop[class_index] & queue_empty & ~push_early & push_late;
    assign store_early = push_early & ~use_early;
    assign store_late  = push_late & ~use_late;
    assign pop_place   = class_pop[class_index] & ~queue_empty;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr_q <= '0;
        read_ptr_q  <= '0;
        count_q     <= '0;
      end else begin
        write_ptr_q <= write_ptr_q + {2'd0, store_early} + {2'd0, store_late};
        read_ptr_q  <= read_ptr_q + {2'd0, pop_place};
        count_q     <= count_q + {2'd0, store_early} + {2'd0, store_late} - {2'd0, pop_place};
      end
    end

    for (genvar place = 0; place < CLASS_PLACES; place++) begin : g_place
      logic    take_early;
      logic    take_late;
      logic    place_clk;
      rsp_op_t place_q;

      assign take_early = store_early & (write_ptr_q[1:0] == place[1:0]);
      assign take_late  = store_late & ((write_ptr_q[1:0] + {1'b0, store_early}) == place[1:0]);

      pfa_clock_gate u_place_gate (
        .clk       (clk),
        .enable    (take_early | take_late | rst),
        .scan_en   (scan_en),
        .gated_clk (place_clk)
      );

      always_ff @(posedge place_clk) begin
        if (rst) begin
          place_q <= '0;
        end else if (take_early) begin
          place_q <= early_op;
        end else begin
          place_q <= late_op;
        end
      end

      assign places[place] = place_q;
    end

    assign class_head_valid[class_index] = ~queue_empty | push_early | push_late;

    always_comb begin
      if (!queue_empty) begin
        class_head[class_index] = places[read_ptr_q[1:0]];
      end else if (push_early) begin
        class_head[class_index] = early_op;
      end else begin
        class_head[class_index] = late_op;
      end
    end

    // Credit return
    assign credit_send = sweep_done & (credit_owed_q != 3'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_owed_q <= 3'd4;
        credit_q      <= 1'b0;
      end else begin
        credit_owed_q <= credit_owed_q - {2'd0, credit_send} + {2'd0, class_pop[class_index]};
        credit_q      <= credit_send;
      end
    end

    assign class_credit[class_index] = credit_q;

    a_class_bound: assert property (@(posedge clk) disable iff (rst)
      (count_q + {2'd0, store_early} + {2'd0, store_late}) <= 3'(CLASS_PLACES));

    a_class_pop_valid: assert property (@(posedge clk) disable iff (rst)
      !(class_pop[class_index] && queue_empty && !push_early && !push_late));
  end

  assign snp_head_valid = class_head_valid[0];
  assign snp_head       = class_head[0];
  assign wb_head_valid  = class_head_valid[1];
  assign wb_head.src     = class_head[1].src;
  assign wb_head.sectors = class_head[1].sectors;
  assign wb_head.line    = class_head[1].line;
  assign wb_head.slot    = class_head[1].slot;
  assign rsp_credit_snp = class_credit[0];
  assign rsp_credit_wb  = class_credit[1];

  // ==========================================================================
  // Completion queue
  // ==========================================================================
  localparam int CPL_PTR_BITS = $clog2(TABLE_ENTRIES);

  logic                    cpl_valid_q;
  logic [ENTRY_BITS-1:0]   cpl_entry_q;
  logic [CPL_PTR_BITS-1:0] cpl_write_ptr_q;
  logic [CPL_PTR_BITS-1:0] cpl_read_ptr_q;
  logic [CPL_PTR_BITS:0]   cpl_count_q;

  logic [TABLE_ENTRIES-1:0][ENTRY_BITS-1:0] cpl_places;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid_q <= 1'b0;
      cpl_entry_q <= '0;
    end else begin
      cpl_valid_q <= home_cpl_valid;
      cpl_entry_q <= home_cpl[ENTRY_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_write_ptr_q <= '0;
      cpl_read_ptr_q  <= '0;
      cpl_count_q     <= '0;
    end else begin
      if (cpl_valid_q) begin
        if (cpl_write_ptr_q == CPL_PTR_BITS'(TABLE_ENTRIES - 1)) begin
          cpl_write_ptr_q <= '0;
        end else begin
          cpl_write_ptr_q <= cpl_write_ptr_q + 1'b1;
        end
      end
      if (cpl_pop) begin
        if (cpl_read_ptr_q == CPL_PTR_BITS'(TABLE_ENTRIES - 1)) begin
          cpl_read_ptr_q <= '0;
        end else begin
          cpl_read_ptr_q <= cpl_read_ptr_q + 1'b1;
        end
      end
      cpl_count_q <= cpl_count_q + {{CPL_PTR_BITS{1'b0}}, cpl_valid_q} - {{CPL_PTR_BITS{1'b0}}, cpl_pop};
    end
  end

  for (genvar place = 0; place < TABLE_ENTRIES; place++) begin : g_cpl_place
    logic                  place_write;
    logic                  place_clk;
    logic [ENTRY_BITS-1:0] place_q;

    assign place_write = cpl_valid_q & (cpl_write_ptr_q == CPL_PTR_BITS'(place));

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
        place_q <= cpl_entry_q;
      end
    end

    assign cpl_places[place] = place_q;
  end

  assign cpl_head_valid = (cpl_count_q != '0);
  assign cpl_head_entry = cpl_places[cpl_read_ptr_q];

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_slot_available: assert property (@(posedge clk) disable iff (rst)
    !(slot_take && !slot_avail));

  a_flit_with_header: assert property (@(posedge clk) disable iff (rst)
    !(hdr_has_data && (!flit_valid_q || open_valid_q)));

  a_flit_expected: assert property (@(posedge clk) disable iff (rst)
    !(flit_valid_q && !hdr_has_data && !open_valid_q));

  a_cpl_bound: assert property (@(posedge clk) disable iff (rst)
    !(cpl_valid_q && (cpl_count_q == (CPL_PTR_BITS+1)'(TABLE_ENTRIES)) && !cpl_pop));

  a_cpl_pop_valid: assert property (@(posedge clk) disable iff (rst)
    !(cpl_pop && (cpl_count_q == '0)));

endmodule
