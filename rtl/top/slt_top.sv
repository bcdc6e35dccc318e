// Soft-muon b-tag correlator board top

module slt_top
  import slt_pkg::*;
#(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A01,
  parameter int PROC_RATIO_NUM    = 5,
  parameter int PROC_RATIO_DEN    = 2,
  parameter int NF                = 8,
  parameter int GRADE             = 8,
  parameter int POWER_UP_CYCLES   = 250,
  parameter int PHY_RESET_CYCLES  = 250_000,
  parameter int PHY_SETTLE_CYCLES = 25_000,
  parameter int ABSENT_CYCLES     = 25,
  parameter int PRESENT_CYCLES    = 2_500,
  parameter int STEP_CYCLES       = 16,
  parameter int ACTIVITY_CYCLES   = 1_250_000,
  parameter int SCAN_TAPS         = 128,
  parameter int SCAN_FRAMES       = 4
) (
  input  logic                     clk_bx,
  input  logic [NUM_LANES-1:0]     lane_in,
  output logic [NUM_OUT_LANES-1:0] lane_out,
  output logic                     lane_out_clock,

  input  logic                     osc_25mhz,
  input  logic                     phy_clk125,
  input  logic                     rgmii_rxc,
  input  logic [3:0]               rgmii_rxd,
  input  logic                     rgmii_rx_ctl,
  output logic                     rgmii_txc,
  output logic [3:0]               rgmii_txd,
  output logic                     rgmii_tx_ctl,
  output logic                     phy_mdc,
  inout  wire                      phy_mdio,
  output logic                     phy_reset_n,

  output logic [3:0]               led
);

  // Board clocks
  logic clk_mgmt;
  logic clk_eth;
  logic clk_rx;

  assign clk_mgmt = osc_25mhz;
  assign clk_eth  = phy_clk125;
  assign clk_rx   = rgmii_rxc;

  // Drive MDIO or release it to the pull-up
  logic mdio_out;
  logic mdio_drive;
  logic mdio_in;

  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
  assign mdio_in  = phy_mdio;

  // Lane and processing clocks
  logic eclk_left;
  logic sclk_left;
  logic eclk_right;
  logic sclk_right;
  logic clk_proc;
  logic left_pll_locked;
  logic right_pll_locked;
  logic core_pll_locked;
  logic serializer_reset;
  logic left_phase_direction;
  logic left_phase_step;

  // These requests drive both clk_mgmt logic and the asynchronous side of
  // the domain reset synchronizers.
  /* verilator lint_off SYNCASYNCNET */
  logic power_up_reset;
  logic output_reset_request;
  /* verilator lint_on SYNCASYNCNET */
  logic left_reset_request;
  logic pll_reset;
  logic eclk_stop_left;
  logic eclk_stop_right;
  logic right_reset_request;
  logic processing_reset_request;
  logic eth_reset_request;
  logic rx_reset_request;

  clock_generator #(
    .PROC_RATIO_NUM (PROC_RATIO_NUM),
    .PROC_RATIO_DEN (PROC_RATIO_DEN)
  ) clocks (
    .clk_bx                (clk_bx),
    .clk_mgmt              (clk_mgmt),
    .pll_reset             (pll_reset),
    .eclk_stop_left        (eclk_stop_left),
    .eclk_stop_right       (eclk_stop_right),
    .divider_reset_request (output_reset_request),
    .left_phase_direction  (left_phase_direction),
    .left_phase_step       (left_phase_step),
    .eclk_left             (eclk_left),
    .sclk_left             (sclk_left),
    .eclk_right            (eclk_right),
    .sclk_right            (sclk_right),
    .clk_proc              (clk_proc),
    .left_pll_locked       (left_pll_locked),
    .right_pll_locked      (right_pll_locked),
    .core_pll_locked       (core_pll_locked),
    .serializer_reset      (serializer_reset)
  );

  // Domain resets, asserted at once and released on the domain's clock
  logic reset_mgmt;
  logic reset_left;
  logic reset_right;
  logic reset_proc;
  logic reset_output;
  logic reset_eth;
  logic reset_rx;
  /* verilator lint_off SYNCASYNCNET */
  logic power_up_reset_proc;
  logic power_up_reset_bundle;
  /* verilator lint_on SYNCASYNCNET */

  assign reset_mgmt = power_up_reset;

  reset_synchronizer left_reset (
    .clk        (sclk_left),
    .request    (left_reset_request),
    .reset      (reset_left),
    .reset_copy ()
  );

  reset_synchronizer right_reset (
    .clk        (sclk_right),
    .request    (right_reset_request),
    .reset      (reset_right),
    .reset_copy ()
  );

  reset_synchronizer processing_reset (
    .clk        (clk_proc),
    .request    (processing_reset_request),
    .reset      (reset_proc),
    .reset_copy ()
  );

  // The copy feeds the assembler's bundle load alone
  reset_synchronizer #(.COPY(1'b1)) processing_power_up_reset (
    .clk        (clk_proc),
    .request    (reset_mgmt),
    .reset      (power_up_reset_proc),
    .reset_copy (power_up_reset_bundle)
  );

  reset_synchronizer output_reset (
    .clk        (sclk_right),
    .request    (output_reset_request),
    .reset      (reset_output),
    .reset_copy ()
  );

  reset_synchronizer eth_reset (
    .clk        (clk_eth),
    .request    (eth_reset_request),
    .reset      (reset_eth),
    .reset_copy ()
  );

  reset_synchronizer rx_reset (
    .clk        (clk_rx),
    .request    (rx_reset_request),
    .reset      (reset_rx),
    .reset_copy ()
  );

  correlator_core #(
    .IP_ADDRESS        (IP_ADDRESS),
    .PROC_RATIO_NUM    (PROC_RATIO_NUM),
    .PROC_RATIO_DEN    (PROC_RATIO_DEN),
    .NF                (NF),
    .GRADE             (GRADE),
    .POWER_UP_CYCLES   (POWER_UP_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .PHY_SETTLE_CYCLES (PHY_SETTLE_CYCLES),
    .ABSENT_CYCLES     (ABSENT_CYCLES),
    .PRESENT_CYCLES    (PRESENT_CYCLES),
    .STEP_CYCLES       (STEP_CYCLES),
    .ACTIVITY_CYCLES   (ACTIVITY_CYCLES),
    .SCAN_TAPS         (SCAN_TAPS),
    .SCAN_FRAMES       (SCAN_FRAMES)
  ) core (
    .clk_bx                   (clk_bx),
    .clk_mgmt                 (clk_mgmt),
    .clk_eth                  (clk_eth),
    .clk_rx                   (clk_rx),
    .clk_proc                 (clk_proc),
    .eclk_left                (eclk_left),
    .sclk_left                (sclk_left),
    .eclk_right               (eclk_right),
    .sclk_right               (sclk_right),
    .reset_left               (reset_left),
    .reset_right              (reset_right),
    .reset_proc               (reset_proc),
    .reset_output             (reset_output),
    .reset_eth                (reset_eth),
    .reset_rx                 (reset_rx),
    .power_up_reset_proc      (power_up_reset_proc),
    .power_up_reset_bundle    (power_up_reset_bundle),
    .serializer_reset         (serializer_reset),
    .power_up_reset           (power_up_reset),
    .pll_reset                (pll_reset),
    .eclk_stop_left           (eclk_stop_left),
    .eclk_stop_right          (eclk_stop_right),
    .left_reset_request       (left_reset_request),
    .right_reset_request      (right_reset_request),
    .processing_reset_request (processing_reset_request),
    .output_reset_request     (output_reset_request),
    .eth_reset_request        (eth_reset_request),
    .rx_reset_request         (rx_reset_request),
    .left_pll_locked          (left_pll_locked),
    .right_pll_locked         (right_pll_locked),
    .core_pll_locked          (core_pll_locked),
    .left_phase_direction     (left_phase_direction),
    .left_phase_step          (left_phase_step),
    .lane_in                  (lane_in),
    .lane_out                 (lane_out),
    .lane_out_clock           (lane_out_clock),
    .rgmii_rxd                (rgmii_rxd),
    .rgmii_rx_ctl             (rgmii_rx_ctl),
    .rgmii_txc                (rgmii_txc),
    .rgmii_txd                (rgmii_txd),
    .rgmii_tx_ctl             (rgmii_tx_ctl),
    .phy_mdc                  (phy_mdc),
    .mdio_out                 (mdio_out),
    .mdio_drive               (mdio_drive),
    .mdio_in                  (mdio_in),
    .phy_reset_n              (phy_reset_n),
    .led                      (led)
  );

endmodule
