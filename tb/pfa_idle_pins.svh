// ============================================================================
// pfa_idle_pins.svh  Idle inputs, output wires and instance of pfa
// ============================================================================

  logic [7:0]   scan_in = '0;
  logic         req_valid = 1'b0;
  logic [127:0] req_hdr = '0;
  logic         rsp_hdr_valid = 1'b0;
  logic [127:0] rsp_hdr = '0;
  logic         rsp_data_valid = 1'b0;
  logic [255:0] rsp_data = '0;
  logic         snp_credit = 1'b0;
  logic         fwd_credit_hdr = 1'b0;
  logic         fwd_credit_data = 1'b0;
  logic         home_credit_hdr = 1'b0;
  logic         home_credit_data = 1'b0;
  logic         home_cpl_valid = 1'b0;
  logic [15:0]  home_cpl = '0;
  logic [2:0]   ring_node_id = 3'd0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_flit = '0;

  wire  [7:0]   scan_out;
  wire          req_credit;
  wire          rsp_credit_snp;
  wire          rsp_credit_wb;
  wire          snp_valid;
  wire  [95:0]  snp_msg;
  wire          fwd_hdr_valid;
  wire  [127:0] fwd_hdr;
  wire          fwd_data_valid;
  wire  [255:0] fwd_data;
  wire          home_hdr_valid;
  wire  [127:0] home_hdr;
  wire          home_data_valid;
  wire  [255:0] home_data;
  wire          ring_out_valid;
  wire  [47:0]  ring_out_flit;

  `include "pfa_dut.svh"
