// ECP5 EHXPLLL behavioural model. We schedule every output edge from the
// measured phase-detector period, so the outputs follow a drifting CLKI and the
// feedback output rises on its edges. LOCK rises after a run of steady CLKI
// cycles. When CLKI stops, LOCK drops and the outputs run on at their last
// frequency, as a real VCO would.
`timescale 1ns / 1ps

// Untyped string parameters are compared with literals of other lengths, and
// the delays are computed at run time, so these warnings are expected here
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Phase-detector cycles of a steady CLKI before LOCK rises
  localparam integer LOCK_CYCLES = 32;
  localparam real TOLERANCE = 0.01;

  function automatic integer divider(input integer index);
    case (index)
      0: divider = CLKOP_DIV;
      1: divider = CLKOS_DIV;
      2: divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  // CPHASE = DIV - 1 with FPHASE = 0 is zero phase, as the vendor tools write it.
  // Each further CPHASE step delays the output by one VCO cycle, each FPHASE step by an eighth.
  function automatic real offset(input integer index);
    case (index)
      0: offset = CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
      1: offset = CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
      2: offset = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
      default: offset = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic integer enabled(input integer index);
    case (index)
      0: enabled = CLKOP_ENABLE == "ENABLED" ? 1 : 0;
      1: enabled = CLKOS_ENABLE == "ENABLED" ? 1 : 0;
      2: enabled = CLKOS2_ENABLE == "ENABLED" ? 1 : 0;
      default: enabled = CLKOS3_ENABLE == "ENABLED" ? 1 : 0;
    endcase
  endfunction

  localparam integer FEEDBACK_INDEX =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? 3 : 0;

  // VCO cycles per phase-detector cycle
  localparam integer VCO_CYCLES = CLKFB_DIV * divider(FEEDBACK_INDEX);

  // Phase-detector reference and lock
  real    pfd_time = 0.0;
  real    pfd_period = 0.0;
  real    pfd_origin = 0.0;
  integer pfd_generation = 0;
  integer input_edges = 0;
  integer steady_cycles = 0;
  reg     pfd_seen = 1'b0;
  reg     running = 1'b0;
  reg     locked = 1'b0;
  reg     lost = 1'b0;
  event   pfd_edge;

  function automatic real vco_now(input real now);
    vco_now = pfd_origin + (now - pfd_time) * VCO_CYCLES / pfd_period;
  endfunction

  initial begin : reference
    real now;
    real period;
    real projected;
    forever begin
      @(posedge CLKI or posedge RST or posedge STDBY);
      now = $realtime;
      if (RST || (STDBY && STDBY_ENABLE == "ENABLED")) begin
        running = 1'b0;
        locked = 1'b0;
        pfd_seen = 1'b0;
        steady_cycles = 0;
        input_edges = 0;
        lost = 1'b0;
      end else begin
        input_edges = input_edges + 1;
        if (input_edges >= CLKI_DIV) begin
          input_edges = 0;
          if (pfd_seen) begin
            period = now - pfd_time;
            if (running && period >= pfd_period * (1.0 - TOLERANCE) && period <= pfd_period * (1.0 + TOLERANCE)) begin
              pfd_origin = pfd_origin + VCO_CYCLES;
              steady_cycles = steady_cycles + 1;
            end else begin
              // Relock: keep the outputs continuous and snap the phase to a whole reference cycle
              projected = running ? vco_now(now) : 0.0;
              pfd_origin = $ceil(projected / VCO_CYCLES) * VCO_CYCLES;
              pfd_generation = pfd_generation + 1;
              steady_cycles = 0;
              locked = 1'b0;
            end
            // The first period after a loss spans the gap, so the VCO keeps its old one
            if (!lost) pfd_period = period;
            lost = 1'b0;
            running = 1'b1;
            if (steady_cycles >= LOCK_CYCLES) locked = 1'b1;
          end
          pfd_time = now;
          pfd_seen = 1'b1;
          ->pfd_edge;
        end
      end
    end
  end

  // Loss of CLKI
  initial begin : watchdog
    forever begin
      if (running) begin
        #(pfd_period / 2.0);
        if (running && $realtime - pfd_time > 1.5 * pfd_period) begin
          locked = 1'b0;
          steady_cycles = 0;
          lost = 1'b1;
        end
      end else begin
        @(pfd_edge);
      end
    end
  end

  // Output dividers
  reg [3:0] outputs = 4'b0000;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_output
      localparam integer DIV = divider(i);
      localparam real PHASE = offset(i) - offset(FEEDBACK_INDEX);

      initial begin : divider_output
        real    edge_vco;
        real    edge_time;
        integer generation;
        integer half;
        forever begin
          if (!running || enabled(i) == 0) begin
            outputs[i] = 1'b0;
            @(pfd_edge);
          end else begin
            // next half-period boundary after now, in VCO cycles
            generation = pfd_generation;
            half = $rtoi($floor((vco_now($realtime) - PHASE) * 2.0 / DIV)) + 1;
            outputs[i] = half[0];
            while (running && generation == pfd_generation) begin
              edge_vco = PHASE + half * DIV / 2.0;
              edge_time = pfd_time + (edge_vco - pfd_origin) * pfd_period / VCO_CYCLES;
              if (edge_time > $realtime) #(edge_time - $realtime);
              if (running && generation == pfd_generation) begin
                outputs[i] = !half[0];
                half = half + 1;
              end
            end
          end
        end
      end
    end
  endgenerate

  assign CLKOP = outputs[0];
  assign CLKOS = outputs[1];
  assign CLKOS2 = outputs[2];
  assign CLKOS3 = outputs[3];
  assign CLKINTFB = outputs[FEEDBACK_INDEX];
  assign REFCLK = CLKI;
  assign LOCK = locked;
  assign INTLOCK = locked;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
