// Integer-N PLL with CLKOP feedback

// LOCATION only feeds the BEL attribute, which Verilator does not count as a use
/* verilator lint_off UNUSEDPARAM */
module phase_locked_loop #(
  parameter string LOCATION  = "",
  parameter int    CLKI_DIV  = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 1,
  parameter bit    STEERED   = 1'b0
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic reference,
  input  logic reset,
  input  logic phase_direction,
  input  logic phase_step,
  output logic clock,
  output logic locked
);

  // Drive a steered clock from CLKOS and keep CLKOP as the feedback alone,
  // because the loop would pull back a step taken on the feedback output.
  // PHASESEL 00 selects CLKOS, and PHASELOADREG stays low, so no step is
  // ever undone by a reload of the static phase.
  logic feedback;
  logic shifted;

  assign clock = STEERED ? shifted : feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  (* BEL = LOCATION, ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA   ("ENABLED"),
    .INTFB_WAKE   ("DISABLED"),
    .STDBY_ENABLE ("DISABLED"),
    .DPHASE_SOURCE(STEERED ? "ENABLED" : "DISABLED"),
    .CLKI_DIV     (CLKI_DIV),
    .CLKFB_DIV    (CLKFB_DIV),
    .CLKOP_DIV    (CLKOP_DIV),
    .CLKOP_CPHASE (CLKOP_DIV - 1),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_DIV    (STEERED ? CLKOP_DIV : 8),
    .CLKOS_CPHASE (STEERED ? CLKOP_DIV - 1 : 0),
    .CLKOS_FPHASE (0),
    .CLKOS_ENABLE (STEERED ? "ENABLED" : "DISABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI         (reference),
    .CLKFB        (feedback),
    .RST          (reset),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (phase_direction),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (feedback),
    .CLKOS        (shifted),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
