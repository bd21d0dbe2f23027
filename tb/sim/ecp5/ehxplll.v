// EHXPLLL simulation model

// The model keeps no time unit of its own. It measures the input period in
// the unit it is compiled with and schedules every edge in that unit.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter STDBY_ENABLE     = "DISABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_CYCLES      = 16         // stable input cycles before LOCK
) (
  input      CLKI,
  input      CLKFB,
  input      PHASESEL1,
  input      PHASESEL0,
  input      PHASEDIR,
  input      PHASESTEP,
  input      PHASELOADREG,
  input      STDBY,
  input      PLLWAKESYNC,
  input      RST,
  input      ENCLKOP,
  input      ENCLKOS,
  input      ENCLKOS2,
  input      ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // Only feedback from CLKOP and static phases are modelled. Each output edge
  // is scheduled at an absolute time from the lock instant, so the rounding
  // of the simulator's time unit never accumulates and the outputs keep their
  // exact frequency ratios.
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  real    last_edge;
  real    in_period;
  real    vco_period;
  real    lock_time;
  integer stable;
  integer epoch;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0; LOCK = 1'b0;
    last_edge = -1.0; in_period = 0.0; vco_period = 0.0; lock_time = 0.0;
    stable = 0; epoch = 0;
  end

  // Measure the input and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable = 0;
      LOCK <= 1'b0;
      epoch = epoch + 1;
    end else begin
      if (last_edge >= 0.0) begin
        if (in_period > 0.0 && ($realtime - last_edge - in_period) < 0.001 * in_period &&
            ($realtime - last_edge - in_period) > -0.001 * in_period)
          stable = stable + 1;
        else begin
          if (LOCK) epoch = epoch + 1;
          stable = 0;
          LOCK <= 1'b0;
        end
        in_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (stable == LOCK_CYCLES) begin
        vco_period = in_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
        lock_time  = $realtime;
        LOCK <= 1'b1;
      end
    end
  end

  // Delay of an output behind CLKOP
  function real delay_of(input integer cphase, input integer fphase, input integer div);
    real d;
    begin
      d = ((cphase - CLKOP_CPHASE) * 8 + (fphase - CLKOP_FPHASE)) * vco_period / 8.0;
      while (d < 0.0) d = d + div * vco_period;
      delay_of = d;
    end
  endfunction

  // Generate the outputs
  `define EHXPLLL_OUTPUT(NAME, DIV, CPHASE, FPHASE, ENABLE) \
  always begin : gen_``NAME \
    integer k; \
    integer run; \
    real base; \
    real period; \
    NAME = 1'b0; \
    wait (LOCK === 1'b1); \
    run = epoch; \
    period = DIV * vco_period; \
    base = lock_time + delay_of(CPHASE, FPHASE, DIV); \
    k = 0; \
    while (LOCK === 1'b1 && run == epoch) begin \
      #(base + k * period - $realtime) NAME = (ENABLE == "ENABLED"); \
      #(base + (k + 0.5) * period - $realtime) NAME = 1'b0; \
      k = k + 1; \
    end \
    wait (LOCK !== 1'b1); \
  end

  `EHXPLLL_OUTPUT(CLKOP,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_ENABLE)
  `EHXPLLL_OUTPUT(CLKOS,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_ENABLE)
  `EHXPLLL_OUTPUT(CLKOS2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_ENABLE)
  `EHXPLLL_OUTPUT(CLKOS3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_ENABLE)

  `undef EHXPLLL_OUTPUT

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
