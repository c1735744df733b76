// ============================================================================
// pfa_dir_bank.sv  Directory bank slice with write register
// ============================================================================

module pfa_dir_bank
  import pfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Reset sweep
  input  logic                    sweep_active,
  input  logic [SET_BITS-1:0]     sweep_set,

  // Stage I read
  input  logic                    read_ce,
  input  logic [SET_BITS-1:0]     read_set,

  // Stage D write, done in the next cycle
  input  logic                    write_load,
  input  logic [SET_BITS-1:0]     write_set,
  input  logic [DIR_SET_BITS-1:0] write_data,

  // Write register
  output logic                    write_pending,
  output logic [SET_BITS-1:0]     write_pending_set,
  output logic [DIR_SET_BITS-1:0] write_pending_data,

  // Stage R set data, and whether the write register replaces it
  output logic [DIR_SET_BITS-1:0] read_data,
  output logic                    read_replace
);

  // ==========================================================================
  // Write register
  // ==========================================================================
  logic                    write_valid_q;
  logic [SET_BITS-1:0]     write_set_q;
  logic [DIR_SET_BITS-1:0] write_data_q;
  logic                    write_clk;

  pfa_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load | rst),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_load;
    end
  end

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_set_q  <= '0;
      write_data_q <= '0;
    end else begin
      write_set_q  <= write_set;
      write_data_q <= write_data;
    end
  end

  assign write_pending      = write_valid_q;
  assign write_pending_set  = write_set_q;
  assign write_pending_data = write_data_q;

  // ==========================================================================
  // SRAM port
  // ==========================================================================
  logic                    sram_ce;
  logic                    sram_we;
  logic [SET_BITS-1:0]     sram_addr;
  logic [DIR_SET_BITS-1:0] sram_wdata;
  logic [DIR_SET_BITS-1:0] sram_rdata;

  assign sram_ce = sweep_active | write_valid_q | read_ce;
  assign sram_we = sweep_active | write_valid_q;

  always_comb begin
    if (sweep_active) begin
      sram_addr  = sweep_set;
      sram_wdata = '0;
    end else if (write_valid_q) begin
      sram_addr  = write_set_q;
      sram_wdata = write_data_q;
    end else begin
      sram_addr  = read_set;
      sram_wdata = write_data_q;
    end
  end

  pfa_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ==========================================================================
  // Stage R correction
  // ==========================================================================
  logic [SET_BITS-1:0] read_set_q;
  logic                read_clk;

  pfa_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_ce | rst),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_set_q <= '0;
    end else begin
      read_set_q <= read_set;
    end
  end

  // The write register is written to the SRAM at the end of this cycle, after
  // the read that stage R is using, so its data replaces a read of its set.
  // The lanes apply the replacement after their tag compare, which keeps the
  // select off the SRAM data path.
  assign read_data    = sram_rdata;
  assign read_replace = write_valid_q & (write_set_q == read_set_q);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  a_read_not_on_write: assert property (@(posedge clk) disable iff (rst)
    !(read_ce && (write_valid_q || sweep_active)));

  a_one_write_waits: assert property (@(posedge clk) disable iff (rst)
    !(write_load && sweep_active));

endmodule
