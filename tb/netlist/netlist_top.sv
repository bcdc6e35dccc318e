// Board top over the synthesized netlist

`timescale 1ns / 1ps

`include "netlist_parameters.svh"

module slt_top #(
  parameter int PROC_RATIO_NUM    = `NETLIST_PROC_RATIO_NUM,
  parameter int PROC_RATIO_DEN    = `NETLIST_PROC_RATIO_DEN,
  parameter int NF                = `NETLIST_NF,
  parameter int POWER_UP_CYCLES   = `NETLIST_POWER_UP_CYCLES,
  parameter int PHY_RESET_CYCLES  = `NETLIST_PHY_RESET_CYCLES,
  parameter int PHY_SETTLE_CYCLES = `NETLIST_PHY_SETTLE_CYCLES,
  parameter int PRESENT_CYCLES    = `NETLIST_PRESENT_CYCLES,
  parameter int ACTIVITY_CYCLES   = `NETLIST_ACTIVITY_CYCLES,
  parameter int SCAN_TAPS         = `NETLIST_SCAN_TAPS,
  parameter int SCAN_FRAMES       = `NETLIST_SCAN_FRAMES
) (
  input  logic        clk_bx,
  input  logic [29:0] lane_in,
  output logic [3:0]  lane_out,
  output logic        lane_out_clock,
  input  logic        osc_25mhz,
  input  logic        phy_clk125,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic [3:0]  led
);

  // Refuse parameters that the netlist was not built with
  function automatic void check_parameter(input string name, input int given, input int built);
    if (given != built)
      $fatal(1, "slt_top: %s is %0d, but the netlist was synthesized with %0d", name, given, built);
  endfunction

  initial begin
    check_parameter("PROC_RATIO_NUM", PROC_RATIO_NUM, `NETLIST_PROC_RATIO_NUM);
    check_parameter("PROC_RATIO_DEN", PROC_RATIO_DEN, `NETLIST_PROC_RATIO_DEN);
    check_parameter("NF", NF, `NETLIST_NF);
    check_parameter("POWER_UP_CYCLES", POWER_UP_CYCLES, `NETLIST_POWER_UP_CYCLES);
    check_parameter("PHY_RESET_CYCLES", PHY_RESET_CYCLES, `NETLIST_PHY_RESET_CYCLES);
    check_parameter("PHY_SETTLE_CYCLES", PHY_SETTLE_CYCLES, `NETLIST_PHY_SETTLE_CYCLES);
    check_parameter("PRESENT_CYCLES", PRESENT_CYCLES, `NETLIST_PRESENT_CYCLES);
    check_parameter("ACTIVITY_CYCLES", ACTIVITY_CYCLES, `NETLIST_ACTIVITY_CYCLES);
    check_parameter("SCAN_TAPS", SCAN_TAPS, `NETLIST_SCAN_TAPS);
    check_parameter("SCAN_FRAMES", SCAN_FRAMES, `NETLIST_SCAN_FRAMES);
  end

  // Stop on the delay bits switch. The testbench forces the plain alias
  // below, which leaves the receivers' flip-flops untouched, so the run
  // would pass without the fault.
  initial
    if ($test$plusargs("ignore_delay_bits"))
      $fatal(1, "slt_top: +ignore_delay_bits cannot force the receivers of the netlist");

  slt_top_netlist netlist (
    .clk_bx         (clk_bx),
    .lane_in        (lane_in),
    .lane_out       (lane_out),
    .lane_out_clock (lane_out_clock),
    .osc_25mhz      (osc_25mhz),
    .phy_clk125     (phy_clk125),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .led            (led)
  );

  // Flattened nets that the testbench reads, under plain names because an
  // escaped name cannot end a macro
  wire        clk_proc             = netlist.clk_proc;
  wire        sclk_left            = netlist.sclk_left;
  wire        sclk_right           = netlist.sclk_right;
  wire        pll_reset            = netlist.pll_reset;
  wire        output_reset_request = netlist.output_reset_request;
  wire        timeline_locked      = netlist.\core.timeline_locked ;
  wire [4:0]  reference_lane       = netlist.\core.reference_lane ;
  wire        event_valid          = netlist.\core.assembler.event_valid ;
  wire [7:0]  event_tag            = netlist.\core.assembler.event_tag ;
  wire [29:0] emptied_mask         = netlist.\core.assembler.emptied_mask ;
  wire        reset_proc           = netlist.reset_proc;
  wire [29:0] aligned_arrival      = netlist.\core.assembler.timeline.aligned_arrival ;
  wire [6:0]  scan_width [30];
  wire [29:0] lane_aligned;
  wire [6:0]  sample_tap [30];
  wire [1:0]  delay_bits [30];
  wire [7:0]  done_tag [30];

  assign scan_width[0] = netlist.\core.g_lane[0].receiver.scan_width ;
  assign scan_width[1] = netlist.\core.g_lane[1].receiver.scan_width ;
  assign scan_width[2] = netlist.\core.g_lane[2].receiver.scan_width ;
  assign scan_width[3] = netlist.\core.g_lane[3].receiver.scan_width ;
  assign scan_width[4] = netlist.\core.g_lane[4].receiver.scan_width ;
  assign scan_width[5] = netlist.\core.g_lane[5].receiver.scan_width ;
  assign scan_width[6] = netlist.\core.g_lane[6].receiver.scan_width ;
  assign scan_width[7] = netlist.\core.g_lane[7].receiver.scan_width ;
  assign scan_width[8] = netlist.\core.g_lane[8].receiver.scan_width ;
  assign scan_width[9] = netlist.\core.g_lane[9].receiver.scan_width ;
  assign scan_width[10] = netlist.\core.g_lane[10].receiver.scan_width ;
  assign scan_width[11] = netlist.\core.g_lane[11].receiver.scan_width ;
  assign scan_width[12] = netlist.\core.g_lane[12].receiver.scan_width ;
  assign scan_width[13] = netlist.\core.g_lane[13].receiver.scan_width ;
  assign scan_width[14] = netlist.\core.g_lane[14].receiver.scan_width ;
  assign scan_width[15] = netlist.\core.g_lane[15].receiver.scan_width ;
  assign scan_width[16] = netlist.\core.g_lane[16].receiver.scan_width ;
  assign scan_width[17] = netlist.\core.g_lane[17].receiver.scan_width ;
  assign scan_width[18] = netlist.\core.g_lane[18].receiver.scan_width ;
  assign scan_width[19] = netlist.\core.g_lane[19].receiver.scan_width ;
  assign scan_width[20] = netlist.\core.g_lane[20].receiver.scan_width ;
  assign scan_width[21] = netlist.\core.g_lane[21].receiver.scan_width ;
  assign scan_width[22] = netlist.\core.g_lane[22].receiver.scan_width ;
  assign scan_width[23] = netlist.\core.g_lane[23].receiver.scan_width ;
  assign scan_width[24] = netlist.\core.g_lane[24].receiver.scan_width ;
  assign scan_width[25] = netlist.\core.g_lane[25].receiver.scan_width ;
  assign scan_width[26] = netlist.\core.g_lane[26].receiver.scan_width ;
  assign scan_width[27] = netlist.\core.g_lane[27].receiver.scan_width ;
  assign scan_width[28] = netlist.\core.g_lane[28].receiver.scan_width ;
  assign scan_width[29] = netlist.\core.g_lane[29].receiver.scan_width ;

  assign lane_aligned[0] = netlist.\core.g_lane[0].receiver.aligned ;
  assign lane_aligned[1] = netlist.\core.g_lane[1].receiver.aligned ;
  assign lane_aligned[2] = netlist.\core.g_lane[2].receiver.aligned ;
  assign lane_aligned[3] = netlist.\core.g_lane[3].receiver.aligned ;
  assign lane_aligned[4] = netlist.\core.g_lane[4].receiver.aligned ;
  assign lane_aligned[5] = netlist.\core.g_lane[5].receiver.aligned ;
  assign lane_aligned[6] = netlist.\core.g_lane[6].receiver.aligned ;
  assign lane_aligned[7] = netlist.\core.g_lane[7].receiver.aligned ;
  assign lane_aligned[8] = netlist.\core.g_lane[8].receiver.aligned ;
  assign lane_aligned[9] = netlist.\core.g_lane[9].receiver.aligned ;
  assign lane_aligned[10] = netlist.\core.g_lane[10].receiver.aligned ;
  assign lane_aligned[11] = netlist.\core.g_lane[11].receiver.aligned ;
  assign lane_aligned[12] = netlist.\core.g_lane[12].receiver.aligned ;
  assign lane_aligned[13] = netlist.\core.g_lane[13].receiver.aligned ;
  assign lane_aligned[14] = netlist.\core.g_lane[14].receiver.aligned ;
  assign lane_aligned[15] = netlist.\core.g_lane[15].receiver.aligned ;
  assign lane_aligned[16] = netlist.\core.g_lane[16].receiver.aligned ;
  assign lane_aligned[17] = netlist.\core.g_lane[17].receiver.aligned ;
  assign lane_aligned[18] = netlist.\core.g_lane[18].receiver.aligned ;
  assign lane_aligned[19] = netlist.\core.g_lane[19].receiver.aligned ;
  assign lane_aligned[20] = netlist.\core.g_lane[20].receiver.aligned ;
  assign lane_aligned[21] = netlist.\core.g_lane[21].receiver.aligned ;
  assign lane_aligned[22] = netlist.\core.g_lane[22].receiver.aligned ;
  assign lane_aligned[23] = netlist.\core.g_lane[23].receiver.aligned ;
  assign lane_aligned[24] = netlist.\core.g_lane[24].receiver.aligned ;
  assign lane_aligned[25] = netlist.\core.g_lane[25].receiver.aligned ;
  assign lane_aligned[26] = netlist.\core.g_lane[26].receiver.aligned ;
  assign lane_aligned[27] = netlist.\core.g_lane[27].receiver.aligned ;
  assign lane_aligned[28] = netlist.\core.g_lane[28].receiver.aligned ;
  assign lane_aligned[29] = netlist.\core.g_lane[29].receiver.aligned ;

  assign sample_tap[0] = netlist.\core.g_lane[0].receiver.sample_tap ;
  assign sample_tap[1] = netlist.\core.g_lane[1].receiver.sample_tap ;
  assign sample_tap[2] = netlist.\core.g_lane[2].receiver.sample_tap ;
  assign sample_tap[3] = netlist.\core.g_lane[3].receiver.sample_tap ;
  assign sample_tap[4] = netlist.\core.g_lane[4].receiver.sample_tap ;
  assign sample_tap[5] = netlist.\core.g_lane[5].receiver.sample_tap ;
  assign sample_tap[6] = netlist.\core.g_lane[6].receiver.sample_tap ;
  assign sample_tap[7] = netlist.\core.g_lane[7].receiver.sample_tap ;
  assign sample_tap[8] = netlist.\core.g_lane[8].receiver.sample_tap ;
  assign sample_tap[9] = netlist.\core.g_lane[9].receiver.sample_tap ;
  assign sample_tap[10] = netlist.\core.g_lane[10].receiver.sample_tap ;
  assign sample_tap[11] = netlist.\core.g_lane[11].receiver.sample_tap ;
  assign sample_tap[12] = netlist.\core.g_lane[12].receiver.sample_tap ;
  assign sample_tap[13] = netlist.\core.g_lane[13].receiver.sample_tap ;
  assign sample_tap[14] = netlist.\core.g_lane[14].receiver.sample_tap ;
  assign sample_tap[15] = netlist.\core.g_lane[15].receiver.sample_tap ;
  assign sample_tap[16] = netlist.\core.g_lane[16].receiver.sample_tap ;
  assign sample_tap[17] = netlist.\core.g_lane[17].receiver.sample_tap ;
  assign sample_tap[18] = netlist.\core.g_lane[18].receiver.sample_tap ;
  assign sample_tap[19] = netlist.\core.g_lane[19].receiver.sample_tap ;
  assign sample_tap[20] = netlist.\core.g_lane[20].receiver.sample_tap ;
  assign sample_tap[21] = netlist.\core.g_lane[21].receiver.sample_tap ;
  assign sample_tap[22] = netlist.\core.g_lane[22].receiver.sample_tap ;
  assign sample_tap[23] = netlist.\core.g_lane[23].receiver.sample_tap ;
  assign sample_tap[24] = netlist.\core.g_lane[24].receiver.sample_tap ;
  assign sample_tap[25] = netlist.\core.g_lane[25].receiver.sample_tap ;
  assign sample_tap[26] = netlist.\core.g_lane[26].receiver.sample_tap ;
  assign sample_tap[27] = netlist.\core.g_lane[27].receiver.sample_tap ;
  assign sample_tap[28] = netlist.\core.g_lane[28].receiver.sample_tap ;
  assign sample_tap[29] = netlist.\core.g_lane[29].receiver.sample_tap ;

  assign delay_bits[0] = netlist.\core.g_lane[0].receiver.delay_bits ;
  assign delay_bits[1] = netlist.\core.g_lane[1].receiver.delay_bits ;
  assign delay_bits[2] = netlist.\core.g_lane[2].receiver.delay_bits ;
  assign delay_bits[3] = netlist.\core.g_lane[3].receiver.delay_bits ;
  assign delay_bits[4] = netlist.\core.g_lane[4].receiver.delay_bits ;
  assign delay_bits[5] = netlist.\core.g_lane[5].receiver.delay_bits ;
  assign delay_bits[6] = netlist.\core.g_lane[6].receiver.delay_bits ;
  assign delay_bits[7] = netlist.\core.g_lane[7].receiver.delay_bits ;
  assign delay_bits[8] = netlist.\core.g_lane[8].receiver.delay_bits ;
  assign delay_bits[9] = netlist.\core.g_lane[9].receiver.delay_bits ;
  assign delay_bits[10] = netlist.\core.g_lane[10].receiver.delay_bits ;
  assign delay_bits[11] = netlist.\core.g_lane[11].receiver.delay_bits ;
  assign delay_bits[12] = netlist.\core.g_lane[12].receiver.delay_bits ;
  assign delay_bits[13] = netlist.\core.g_lane[13].receiver.delay_bits ;
  assign delay_bits[14] = netlist.\core.g_lane[14].receiver.delay_bits ;
  assign delay_bits[15] = netlist.\core.g_lane[15].receiver.delay_bits ;
  assign delay_bits[16] = netlist.\core.g_lane[16].receiver.delay_bits ;
  assign delay_bits[17] = netlist.\core.g_lane[17].receiver.delay_bits ;
  assign delay_bits[18] = netlist.\core.g_lane[18].receiver.delay_bits ;
  assign delay_bits[19] = netlist.\core.g_lane[19].receiver.delay_bits ;
  assign delay_bits[20] = netlist.\core.g_lane[20].receiver.delay_bits ;
  assign delay_bits[21] = netlist.\core.g_lane[21].receiver.delay_bits ;
  assign delay_bits[22] = netlist.\core.g_lane[22].receiver.delay_bits ;
  assign delay_bits[23] = netlist.\core.g_lane[23].receiver.delay_bits ;
  assign delay_bits[24] = netlist.\core.g_lane[24].receiver.delay_bits ;
  assign delay_bits[25] = netlist.\core.g_lane[25].receiver.delay_bits ;
  assign delay_bits[26] = netlist.\core.g_lane[26].receiver.delay_bits ;
  assign delay_bits[27] = netlist.\core.g_lane[27].receiver.delay_bits ;
  assign delay_bits[28] = netlist.\core.g_lane[28].receiver.delay_bits ;
  assign delay_bits[29] = netlist.\core.g_lane[29].receiver.delay_bits ;

  assign done_tag[0] = netlist.\core.g_lane[0].receiver.done_tag ;
  assign done_tag[1] = netlist.\core.g_lane[1].receiver.done_tag ;
  assign done_tag[2] = netlist.\core.g_lane[2].receiver.done_tag ;
  assign done_tag[3] = netlist.\core.g_lane[3].receiver.done_tag ;
  assign done_tag[4] = netlist.\core.g_lane[4].receiver.done_tag ;
  assign done_tag[5] = netlist.\core.g_lane[5].receiver.done_tag ;
  assign done_tag[6] = netlist.\core.g_lane[6].receiver.done_tag ;
  assign done_tag[7] = netlist.\core.g_lane[7].receiver.done_tag ;
  assign done_tag[8] = netlist.\core.g_lane[8].receiver.done_tag ;
  assign done_tag[9] = netlist.\core.g_lane[9].receiver.done_tag ;
  assign done_tag[10] = netlist.\core.g_lane[10].receiver.done_tag ;
  assign done_tag[11] = netlist.\core.g_lane[11].receiver.done_tag ;
  assign done_tag[12] = netlist.\core.g_lane[12].receiver.done_tag ;
  assign done_tag[13] = netlist.\core.g_lane[13].receiver.done_tag ;
  assign done_tag[14] = netlist.\core.g_lane[14].receiver.done_tag ;
  assign done_tag[15] = netlist.\core.g_lane[15].receiver.done_tag ;
  assign done_tag[16] = netlist.\core.g_lane[16].receiver.done_tag ;
  assign done_tag[17] = netlist.\core.g_lane[17].receiver.done_tag ;
  assign done_tag[18] = netlist.\core.g_lane[18].receiver.done_tag ;
  assign done_tag[19] = netlist.\core.g_lane[19].receiver.done_tag ;
  assign done_tag[20] = netlist.\core.g_lane[20].receiver.done_tag ;
  assign done_tag[21] = netlist.\core.g_lane[21].receiver.done_tag ;
  assign done_tag[22] = netlist.\core.g_lane[22].receiver.done_tag ;
  assign done_tag[23] = netlist.\core.g_lane[23].receiver.done_tag ;
  assign done_tag[24] = netlist.\core.g_lane[24].receiver.done_tag ;
  assign done_tag[25] = netlist.\core.g_lane[25].receiver.done_tag ;
  assign done_tag[26] = netlist.\core.g_lane[26].receiver.done_tag ;
  assign done_tag[27] = netlist.\core.g_lane[27].receiver.done_tag ;
  assign done_tag[28] = netlist.\core.g_lane[28].receiver.done_tag ;
  assign done_tag[29] = netlist.\core.g_lane[29].receiver.done_tag ;

endmodule
