// Correlator clock generator

module clock_generator #(
  parameter int PROC_RATIO_NUM = 5,
  parameter int PROC_RATIO_DEN = 2
) (
  input  logic clk_bx,
  input  logic clk_mgmt,

  // management controls on clk_mgmt
  input  logic pll_reset,
  input  logic eclk_stop_left,
  input  logic eclk_stop_right,
  input  logic divider_reset_request,
  input  logic left_phase_direction,
  input  logic left_phase_step,

  output logic eclk_left,
  output logic sclk_left,
  output logic eclk_right,
  output logic sclk_right,
  output logic clk_proc,
  output logic left_pll_locked,
  output logic right_pll_locked,
  output logic core_pll_locked,
  output logic serializer_reset
);

  // Lane PLLs: 40 MHz x 6 / 1, VCO 480 MHz, CLKOP / 2 = 240 MHz, the left
  // one's edge clock from CLKOS / 2 in steps of an eighth of a VCO period
  localparam int LANE_CLKI_DIV  = 1;
  localparam int LANE_CLKFB_DIV = 6;
  localparam int LANE_CLKOP_DIV = 2;

  // Core PLL: 40 MHz x NUM / DEN, VCO 240 MHz x NUM / DEN, CLKOP / 6
  localparam int CORE_CLKI_DIV  = PROC_RATIO_DEN;
  localparam int CORE_CLKFB_DIV = PROC_RATIO_NUM;
  localparam int CORE_CLKOP_DIV = 6;
  localparam int CORE_VCO_MHZ   = 40 * PROC_RATIO_NUM * CORE_CLKOP_DIV / PROC_RATIO_DEN;

  if (CORE_VCO_MHZ < 400 || CORE_VCO_MHZ > 800 || 40 / PROC_RATIO_DEN < 10) begin : g_check_core_pll
    $error("clock_generator: PROC_RATIO %0d/%0d gives a core VCO of %0d MHz", PROC_RATIO_NUM,
           PROC_RATIO_DEN, CORE_VCO_MHZ);
  end

  // Left lane PLL, fed by the dedicated ULC input pair of clk_bx
  logic left_clkos;
  logic right_clkop;

  phase_locked_loop #(
    .LOCATION  ("X1/Y4/EHXPLL_UL"),
    .CLKI_DIV  (LANE_CLKI_DIV),
    .CLKFB_DIV (LANE_CLKFB_DIV),
    .CLKOP_DIV (LANE_CLKOP_DIV),
    .STEERED   (1'b1)
  ) left_pll (
    .reference       (clk_bx),
    .reset           (pll_reset),
    .phase_direction (left_phase_direction),
    .phase_step      (left_phase_step),
    .clock           (left_clkos),
    .locked          (left_pll_locked)
  );

  // Right lane PLL, nearest to the right edge clocks
  phase_locked_loop #(
    .LOCATION  ("X125/Y4/EHXPLL_UR"),
    .CLKI_DIV  (LANE_CLKI_DIV),
    .CLKFB_DIV (LANE_CLKFB_DIV),
    .CLKOP_DIV (LANE_CLKOP_DIV)
  ) right_pll (
    .reference       (clk_bx),
    .reset           (pll_reset),
    .phase_direction (1'b0),
    .phase_step      (1'b0),
    .clock           (right_clkop),
    .locked          (right_pll_locked)
  );

  // Core PLL
  phase_locked_loop #(
    .LOCATION  ("X124/Y94/EHXPLL_LR"),
    .CLKI_DIV  (CORE_CLKI_DIV),
    .CLKFB_DIV (CORE_CLKFB_DIV),
    .CLKOP_DIV (CORE_CLKOP_DIV)
  ) core_pll (
    .reference       (clk_bx),
    .reset           (pll_reset),
    .phase_direction (1'b0),
    .phase_step      (1'b0),
    .clock           (clk_proc),
    .locked          (core_pll_locked)
  );

  // Release the dividers and serializers only while the edge clock is stopped
  logic       left_divider_reset;
  logic       right_divider_reset;
  logic [1:0] left_stopped;
  logic [1:0] right_stopped;

  initial begin
    left_divider_reset  = 1'b1;
    right_divider_reset = 1'b1;
    left_stopped        = '0;
    right_stopped       = '0;
  end

  // A release waits for the stop to have been held for two clk_mgmt
  // cycles, by which time ECLKSYNCB has closed its gate.
  always_ff @(posedge clk_mgmt) begin
    left_stopped  <= eclk_stop_left ? {left_stopped[0], 1'b1} : 2'b00;
    right_stopped <= eclk_stop_right ? {right_stopped[0], 1'b1} : 2'b00;

    if (divider_reset_request)
      left_divider_reset <= 1'b1;
    else if (left_stopped[1] && eclk_stop_left)
      left_divider_reset <= 1'b0;

    if (divider_reset_request)
      right_divider_reset <= 1'b1;
    else if (right_stopped[1] && eclk_stop_right)
      right_divider_reset <= 1'b0;
  end

  assign serializer_reset = right_divider_reset;

  // Edge clocks and word clocks
  // Each ECLKSYNCB also drives the other bank of its side through the
  // neighbouring-bank edge clock. The right one sits in bank 3 with the
  // output lanes, so their edge clock takes no bank crossing.
  (* BEL = "X0/Y46/ECLKSYNC0_BK7" *)
  ECLKSYNCB left_sync (
    .ECLKI (left_clkos),
    .STOP  (eclk_stop_left),
    .ECLKO (eclk_left)
  );

  (* BEL = "X0/Y46/CLKDIV0" *)
  CLKDIVF #(.DIV("2.0")) left_divider (
    .CLKI    (eclk_left),
    .RST     (left_divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk_left)
  );

  (* BEL = "X126/Y47/ECLKSYNC0_BK3" *)
  ECLKSYNCB right_sync (
    .ECLKI (right_clkop),
    .STOP  (eclk_stop_right),
    .ECLKO (eclk_right)
  );

  (* BEL = "X126/Y46/CLKDIV0" *)
  CLKDIVF #(.DIV("2.0")) right_divider (
    .CLKI    (eclk_right),
    .RST     (right_divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk_right)
  );

endmodule
