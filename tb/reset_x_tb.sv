// ============================================================================
// reset_x_tb.sv  Four-state reset of pfa with idle inputs
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  // 1.111 ns in whole picoseconds
  initial forever begin
    #0.556 clk_core = 1'b1;
    #0.555 clk_core = 1'b0;
  end

  // the ring is offset so that its edges never meet the core's
  initial begin
    #3.3;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // ==========================================================================
  // Agent with idle inputs
  // ==========================================================================
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         scan_en = 1'b0;

  `include "pfa_idle_pins.svh"

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int CORE_CONTROLS = 8;

  wire [CORE_CONTROLS-1:0] core_control = {
    home_data_valid, home_hdr_valid, fwd_data_valid, fwd_hdr_valid,
    snp_valid, rsp_credit_wb, rsp_credit_snp, req_credit
  };

  string core_name [CORE_CONTROLS] = '{
    "req_credit", "rsp_credit_snp", "rsp_credit_wb", "snp_valid",
    "fwd_hdr_valid", "fwd_data_valid", "home_hdr_valid", "home_data_valid"
  };

  // a data bus counts only in the cycles in which its valid is high
  wire [CORE_CONTROLS-1:0] core_data_unknown = {
    ^home_data === 1'bx, ^home_hdr === 1'bx, ^fwd_data === 1'bx, ^fwd_hdr === 1'bx,
    ^snp_msg === 1'bx, 1'b0, 1'b0, 1'b0
  };

  int       core_high      [CORE_CONTROLS];
  int       core_unknown   [CORE_CONTROLS];
  int       core_data_bad  [CORE_CONTROLS];
  realtime  core_first     [CORE_CONTROLS];
  int       ring_high;
  int       ring_unknown;
  int       ring_data_bad;
  realtime  ring_first;
  int       core_checked;
  int       ring_checked;
  logic     core_checking = 1'b0;
  logic     ring_checking = 1'b0;

  initial begin
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      core_first[i] = 0.0;
      core_high[i] = 0;
      core_unknown[i] = 0;
      core_data_bad[i] = 0;
    end
    ring_first = 0.0;
    ring_high = 0;
    ring_unknown = 0;
    ring_data_bad = 0;
    core_checked = 0;
    ring_checked = 0;
  end

  // Outputs are sampled mid-cycle, away from the edges that change them
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checked++;
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if (core_control[i] !== 1'b0 && core_control[i] !== 1'b1) begin
          if (core_unknown[i] == 0)
            core_first[i] = $realtime;
          core_unknown[i]++;
        end else if (core_control[i]) begin
          core_high[i]++;
          if (core_data_unknown[i])
            core_data_bad[i]++;
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checking) begin
      ring_checked++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        if (ring_unknown == 0)
          ring_first = $realtime;
        ring_unknown++;
      end else if (ring_out_valid) begin
        ring_high++;
        if (^ring_out_flit === 1'bx)
          ring_data_bad++;
      end
    end
  end

  // Flops without a reset start unknown in a four-state simulation, and so
  // do the outputs behind them before the first clock edge
  int start_unknown;

  initial begin
    #0.3;
    start_unknown = 0;
    for (int i = 0; i < 8; i++)
      start_unknown += (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1);
    for (int i = 0; i < CORE_CONTROLS; i++)
      start_unknown += (core_control[i] !== 1'b0 && core_control[i] !== 1'b1);
    for (int i = 0; i < 96; i++)
      start_unknown += (snp_msg[i] !== 1'b0 && snp_msg[i] !== 1'b1);
    for (int i = 0; i < 48; i++)
      start_unknown += (ring_out_flit[i] !== 1'b0 && ring_out_flit[i] !== 1'b1);
    $display("unknown output bits before the first edge: %0d", start_unknown);
  end

  // ==========================================================================
  // Resets and run
  // ==========================================================================
  int reset_cycles;
  int run_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 400;
  end

  initial begin
    #0.001;
    repeat (reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_checking = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
  end

  initial begin
    #0.001;
    repeat (reset_cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_checking = 1'b1;
    $display("ring reset released at %0.3f ns", $realtime);
  end

  // ==========================================================================
  // Summary
  // ==========================================================================
  initial begin
    #0.001;
    wait (core_checking && ring_checking);
    repeat (run_cycles) @(posedge clk_core);
    $display("checked %0d clk_core and %0d clk_ring cycles after release", core_checked, ring_checked);
    // first_ns is zero for an output that was never unknown
    $display("%-16s %-9s %6s %8s %12s %10s", "output", "clock", "high", "unknown", "first_ns", "bad_data");
    for (int i = 0; i < CORE_CONTROLS; i++) begin
      $display("%-16s %-9s %6d %8d %12.3f %10d", core_name[i], "clk_core", core_high[i], core_unknown[i],
               core_first[i], core_data_bad[i]);
    end
    $display("%-16s %-9s %6d %8d %12.3f %10d", "ring_out_valid", "clk_ring", ring_high, ring_unknown,
             ring_first, ring_data_bad);
    $display("end of run");
    $finish;
  end

endmodule
