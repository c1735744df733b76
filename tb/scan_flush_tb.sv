// ============================================================================
// scan_flush_tb.sv  Shift of a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  int    cycles;
  int    seed;
  real   ring_lag_ns;
  string trace_name;

  function automatic void read_settings();
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ring_lag_ns=%f", ring_lag_ns))
      ring_lag_ns = 0.0;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "scan_flush.trace";
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks run at the 10 ns shift period and rise at 5 ns. The ring
  // clock can lag the core clock to exercise the lockup latch.
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #5.0;
    forever begin
      clk_core = 1'b1;
      #5.0 clk_core = 1'b0;
      #5.0;
    end
  end

  initial begin
    read_settings();
    #(5.0 + ring_lag_ns);
    forever begin
      clk_ring = 1'b1;
      #5.0 clk_ring = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Agent in shift mode
  // ==========================================================================
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         scan_en = 1'b1;

  `include "pfa_idle_pins.svh"

  // ==========================================================================
  // Shift and trace
  // ==========================================================================
  // Cycle c drives scan_in at 10c ns, which the first flops take at 10c + 5.
  // Each input toggles with a probability of 1/4, which halves the activity
  // of the logic behind the flops against a uniform pattern.
  // scan_out is sampled 1 ns ahead of each clock's edge, so a chain that
  // ends on a ring flop is read from the ring sample.
  int          trace;
  logic [7:0]  core_sample;
  logic [7:0]  ring_sample;
  logic [31:0] word;

  initial begin
    read_settings();
    if (ring_lag_ns <= -4.0 || ring_lag_ns >= 5.0) begin
      $display("ERROR: ring lag %0.3f ns is outside (-4, 5)", ring_lag_ns);
      $finish;
    end
    trace = $fopen(trace_name, "w");
    $fdisplay(trace, "# scan_in core_sample ring_sample, chain 7 first, ring lag %0.3f ns", ring_lag_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      word = $random(seed);
      scan_in = scan_in ^ (word[7:0] & word[15:8]);
      if (ring_lag_ns < 0.0) begin
        #(4.0 + ring_lag_ns) ring_sample = scan_out;
        #(-ring_lag_ns)      core_sample = scan_out;
        #6.0;
      end else begin
        #4.0           core_sample = scan_out;
        #(ring_lag_ns) ring_sample = scan_out;
        #(6.0 - ring_lag_ns);
      end
      $fdisplay(trace, "%b %b %b", scan_in, core_sample, ring_sample);
    end
    $fclose(trace);
    $display("end of run, %0d cycles", cycles);
    $finish;
  end

endmodule
