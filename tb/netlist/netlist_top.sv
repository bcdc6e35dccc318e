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
    check_parameter("SCAN_TAPS", SCAN_TAPS, `NETLIST_SCAN_TAPS);
    check_parameter("SCAN_FRAMES", SCAN_FRAMES, `NETLIST_SCAN_FRAMES);
  end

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
  wire [6:0]  scan_width [30];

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

endmodule
