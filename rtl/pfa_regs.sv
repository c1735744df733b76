// ============================================================================
// pfa_regs.sv  Core registers and core side of register handshake
// ============================================================================

module pfa_regs
  import pfa_pkg::*;
#(
  parameter int TABLE_ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [EVENTS-1:0][1:0]  event_add,
  input  logic [ENTRY_BITS-1:0]   open_entries,
  input  logic                    sweep_done,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [7:0]              reg_address,
  // CTRL and CLEAR use the low bits only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    reg_ack,
  output logic                    reg_ready,
  output logic [31:0]             reg_rdata,
  output logic [1:0]              reg_status
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CTRL    = 8'h01;
  localparam logic [7:0] ADDR_CLEAR   = 8'h02;
  localparam logic [7:0] ADDR_STATUS  = 8'h03;
  localparam logic [7:0] ADDR_COUNTER = 8'h10;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam logic [15:0] ID_CODE     = 16'hA7F0;
  localparam logic [7:0]  ID_REVISION = 8'd1;
  localparam logic [31:0] ID_VALUE    = {ID_CODE, ID_REVISION, 8'(TABLE_ENTRIES)};

  logic                    req_sync;
  logic                    ready_q;
  logic                    access_q;
  logic                    ack_q;
  logic                    write_q;
  logic [7:0]              address_q;
  logic [EVENTS-1:0]       wdata_q;
  logic [31:0]             rdata_q;
  logic [1:0]              status_q;
  logic                    count_q;
  logic [EVENTS-1:0]       clear_q;
  logic [EVENTS-1:0][1:0]  event_q;
  logic [ENTRY_BITS-1:0]   open_entries_q;
  logic [EVENTS-1:0][31:0] counter_value;

  logic                    capture;
  logic                    counter_hit;
  logic [3:0]              counter_index;
  logic [31:0]             read_value;
  logic [1:0]              read_status;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  pfa_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (reg_req),
    .sync_out (req_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  assign capture = req_sync & ready_q & ~ack_q & ~access_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q  <= 1'b0;
      access_q <= 1'b0;
      ack_q    <= 1'b0;
    end else begin
      ready_q  <= sweep_done;
      access_q <= capture;
      if (access_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Ring-side payload is stable while the request is high, so it is
  // captured here straight from the other domain.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q   <= 1'b0;
      address_q <= '0;
      wdata_q   <= '0;
    end else if (capture) begin
      write_q   <= reg_write;
      address_q <= reg_address;
      wdata_q   <= reg_wdata[EVENTS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------
  assign counter_index = address_q[3:0];
  assign counter_hit   = (address_q[7:4] == ADDR_COUNTER[7:4]) & (counter_index < 4'(EVENTS));

  always_comb begin
    read_value  = '0;
    read_status = STATUS_DONE;
    if (counter_hit) begin
      read_value = counter_value[counter_index];
    end else begin
      case (address_q)
        ADDR_ID:     read_value = ID_VALUE;
        ADDR_CTRL:   read_value = {31'd0, count_q};
        ADDR_CLEAR:  read_value = '0;
        ADDR_STATUS: read_value = {23'd0, ready_q, 2'd0, open_entries_q};
        default:     read_status = STATUS_NO_REGISTER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_q  <= '0;
      status_q <= STATUS_DONE;
    end else if (access_q) begin
      rdata_q  <= write_q ? '0 : read_value;
      status_q <= read_status;
    end
  end

  assign reg_ack    = ack_q;
  assign reg_ready  = ready_q;
  assign reg_rdata  = rdata_q;
  assign reg_status = status_q;

  // --------------------------------------------------------------------------
  // CTRL and CLEAR
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 1'b1;
      clear_q <= '0;
    end else begin
      if (access_q && write_q && address_q == ADDR_CTRL) begin
        count_q <= wdata_q[0];
      end
      if (access_q && write_q && address_q == ADDR_CLEAR) begin
        clear_q <= wdata_q;
      end else begin
        clear_q <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event inputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q        <= '0;
      open_entries_q <= '0;
    end else begin
      event_q        <= event_add;
      open_entries_q <= open_entries;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  // The gate also opens in reset, because the counters reset synchronously.
  for (genvar n = 0; n < EVENTS; n++) begin : g_counter
    logic [31:0] counter_q;
    logic        counter_clk;
    logic        counter_enable;
    logic        counter_add;
    logic [32:0] counter_sum;

    assign counter_add    = count_q & (event_q[n] != 2'd0);
    assign counter_enable = rst | clear_q[n] | counter_add;
    assign counter_sum    = {1'b0, counter_q} + {31'd0, event_q[n]};

    pfa_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst || clear_q[n]) begin
        counter_q <= '0;
      end else if (counter_add) begin
        counter_q <= counter_sum[32] ? '1 : counter_sum[31:0];
      end
    end

    assign counter_value[n] = counter_q;
  end

  // --------------------------------------------------------------------------
  // Handshake rules
  // --------------------------------------------------------------------------
  a_ack_falls_on_req_low : assert property (@(posedge clk) disable iff (rst)
    !(!ack_q && $past(ack_q)) || !$past(req_sync));

  a_read_data_stable : assert property (@(posedge clk) disable iff (rst)
    !(ack_q && $past(ack_q)) || {rdata_q, status_q} == $past({rdata_q, status_q}));

  a_access_only_when_ready : assert property (@(posedge clk) disable iff (rst)
    !access_q || $past(ready_q));

endmodule
