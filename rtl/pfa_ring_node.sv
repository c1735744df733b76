// ============================================================================
// pfa_ring_node.sv  Ring node and ring side of register handshake
// ============================================================================

module pfa_ring_node
  import pfa_pkg::*;
(
  input  logic                 clk_ring,
  input  logic                 ring_rst,
  input  logic [2:0]           ring_node_id,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_flit,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_flit,

  output logic                 reg_req,
  output logic                 reg_write,
  output logic [7:0]           reg_address,
  output logic [31:0]          reg_wdata,
  input  logic                 reg_ack,
  input  logic                 reg_ready,
  input  logic [31:0]          reg_rdata,
  input  logic [1:0]           reg_status
);

  // --------------------------------------------------------------------------
  // Ring flit fields
  // --------------------------------------------------------------------------
  localparam int DATA_LSB     = 0;
  localparam int ADDRESS_LSB  = 32;
  localparam int NODE_LSB     = 40;
  localparam int WRITE_BIT    = 43;
  localparam int RESPONSE_BIT = 44;
  localparam int STATUS_LSB   = 45;

  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    REQUEST = 3'd1,
    RELEASE = 3'd2,
    SETTLE  = 3'd3,
    RESPOND = 3'd4
  } state_t;

  state_t               state_q;
  logic                 req_q;
  logic                 write_q;
  logic [7:0]           address_q;
  logic [31:0]          data_q;
  logic [1:0]           status_q;
  logic                 out_valid_q;
  logic [RING_BITS-1:0] out_flit_q;

  logic                 ack_sync;
  logic                 ready_sync;
  logic                 take;
  logic                 pass;
  logic [RING_BITS-1:0] response_flit;

  // --------------------------------------------------------------------------
  // Core handshake synchronizers
  // --------------------------------------------------------------------------
  pfa_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (clk_ring),
    .rst      (ring_rst),
    .async_in (reg_ack),
    .sync_out (ack_sync)
  );

  // Core-ready is not reset with the ring: it follows the core through a
  // ring reset, so an access is served from the node's first cycle out of
  // reset.
  pfa_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (clk_ring),
    .rst      (1'b0),
    .async_in (reg_ready),
    .sync_out (ready_sync)
  );

  // --------------------------------------------------------------------------
  // Ring decode
  // --------------------------------------------------------------------------
  assign take = ring_in_valid & ~ring_in_flit[RESPONSE_BIT] & (ring_in_flit[NODE_LSB+:3] == ring_node_id);
  assign pass = ring_in_valid & ~take;

  assign response_flit[DATA_LSB+:32]   = data_q;
  assign response_flit[ADDRESS_LSB+:8] = address_q;
  assign response_flit[NODE_LSB+:3]    = ring_node_id;
  assign response_flit[WRITE_BIT]      = write_q;
  assign response_flit[RESPONSE_BIT]   = 1'b1;
  assign response_flit[STATUS_LSB+:2]  = status_q;
  assign response_flit[RING_BITS-1]    = 1'b0;

  // --------------------------------------------------------------------------
  // Ring output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
      out_flit_q  <= '0;
    end else if (pass) begin
      out_valid_q <= 1'b1;
      out_flit_q  <= ring_in_flit;
    end else if (state_q == RESPOND) begin
      out_valid_q <= 1'b1;
      out_flit_q  <= response_flit;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_flit  = out_flit_q;

  // --------------------------------------------------------------------------
  // Access and handshake
  // --------------------------------------------------------------------------
  // The response waits in SETTLE for one cycle after the acknowledge falls.
  // A core reset drops the acknowledge and the read data together, and the
  // acknowledge can reach this side one cycle before core-ready does, so the
  // extra cycle lets a reset that cut the captured data turn it into status 1.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      state_q   <= IDLE;
      req_q     <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
      data_q    <= '0;
      status_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            write_q   <= ring_in_flit[WRITE_BIT];
            address_q <= ring_in_flit[ADDRESS_LSB+:8];
            if (ready_sync) begin
              data_q  <= ring_in_flit[DATA_LSB+:32];
              req_q   <= 1'b1;
              state_q <= REQUEST;
            end else begin
              data_q   <= '0;
              status_q <= STATUS_CORE_RESET;
              state_q  <= RESPOND;
            end
          end
        end

        REQUEST: begin
          if (!ready_sync) begin
            data_q   <= '0;
            status_q <= STATUS_CORE_RESET;
            req_q    <= 1'b0;
            state_q  <= RELEASE;
          end else if (ack_sync) begin
            data_q   <= reg_rdata;
            status_q <= reg_status;
            req_q    <= 1'b0;
            state_q  <= RELEASE;
          end
        end

        RELEASE: begin
          if (!ready_sync) begin
            data_q   <= '0;
            status_q <= STATUS_CORE_RESET;
          end
          if (!ack_sync) begin
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          if (!ready_sync) begin
            data_q   <= '0;
            status_q <= STATUS_CORE_RESET;
          end
          state_q <= RESPOND;
        end

        RESPOND: begin
          if (!pass) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign reg_req     = req_q;
  assign reg_write   = write_q;
  assign reg_address = address_q;
  assign reg_wdata   = data_q;

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------
  // The ring master keeps at most one request outstanding for each node, so a
  // request can reach the node only while it is idle.
  a_one_outstanding : assert property (@(posedge clk_ring) disable iff (ring_rst)
    !take || state_q == IDLE);

  a_request_after_ack_low : assert property (@(posedge clk_ring) disable iff (ring_rst)
    !(req_q && !$past(req_q)) || !$past(ack_sync));

  a_payload_stable : assert property (@(posedge clk_ring) disable iff (ring_rst)
    !(req_q && $past(req_q)) || {write_q, address_q, data_q} == $past({write_q, address_q, data_q}));

  a_request_falls_on_ack_or_reset : assert property (@(posedge clk_ring) disable iff (ring_rst)
    !(!req_q && $past(req_q)) || $past(ack_sync || !ready_sync));

  a_response_after_ack_low : assert property (@(posedge clk_ring) disable iff (ring_rst)
    state_q != RESPOND || (!req_q && !ack_sync));

endmodule
