// ============================================================================
// pfa_ring.sv  Register ring node, handshake and core registers
// ============================================================================

module pfa_ring
  import pfa_pkg::*;
#(
  parameter int TABLE_ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [EVENTS-1:0][1:0] event_add,
  input  logic [ENTRY_BITS-1:0]  open_entries,
  input  logic                   sweep_done,

  input  logic                   clk_ring,
  input  logic                   ring_rst,
  input  logic [2:0]             ring_node_id,
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_flit,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_flit
);

  // --------------------------------------------------------------------------
  // Handshake between the domains
  // --------------------------------------------------------------------------
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------
  pfa_ring_node u_node (
    .clk_ring       (clk_ring),
    .ring_rst       (ring_rst),
    .ring_node_id   (ring_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_ready      (reg_ready),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  pfa_regs #(
    .TABLE_ENTRIES (TABLE_ENTRIES)
  ) u_regs (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .event_add    (event_add),
    .open_entries (open_entries),
    .sweep_done   (sweep_done),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_ready    (reg_ready),
    .reg_rdata    (reg_rdata),
    .reg_status   (reg_status)
  );

endmodule
