// Short reference hold for the Icarus four-state run. The processing reset
// then ends a few microseconds into the run instead of after 1.3 ms.

module l1t_reference_hold;
  defparam l1t_tb.dut.REFERENCE_HOLD_CYCLES = 64;
endmodule
