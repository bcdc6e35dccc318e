// Testbench references into the synthesized netlist

// Nets that are only read come through plain names in the netlist top. A
// forced signal is the output of its own cells, renamed by force_points.py,
// because forcing an alias of a net leaves the net itself untouched.

// event bundle of the assembler, sampled on clk_proc
`define TB_PROC_CLOCK   dut.clk_proc
`define TB_EVENT_VALID  dut.event_valid
`define TB_EVENT_TAG    dut.event_tag
`define TB_EMPTIED_MASK dut.emptied_mask

// scan width and alignment of a link receiver
`define TB_SCAN_WIDTH(lane)   dut.scan_width[lane]
`define TB_LANE_ALIGNED(lane) dut.lane_aligned[lane]
`define TB_SAMPLE_TAP(lane)   dut.sample_tap[lane]

// domain reset synchronizers, forced to all ones to assert a reset
`define TB_RESET_LEFT   {dut.netlist.tb_left_reset_2.Q, dut.netlist.tb_left_reset_1.Q, dut.netlist.tb_left_reset_0.Q}
`define TB_CLOCK_LEFT   dut.sclk_left
`define TB_RESET_RIGHT  {dut.netlist.tb_right_reset_2.Q, dut.netlist.tb_right_reset_1.Q, dut.netlist.tb_right_reset_0.Q}
`define TB_CLOCK_RIGHT  dut.sclk_right
`define TB_RESET_PROC   {dut.netlist.tb_processing_reset_2.Q, dut.netlist.tb_processing_reset_1.Q, dut.netlist.tb_processing_reset_0.Q}
`define TB_CLOCK_PROC   dut.clk_proc

// board timeline lock and reference lane, for the recovery after a restart
`define TB_TIMELINE_LOCKED dut.timeline_locked
`define TB_REFERENCE_LANE  dut.reference_lane

// processing reset, aligned arrivals and lane tags, for the timeline lock time
`define TB_PROC_RESET       dut.reset_proc
`define TB_ALIGNED_ARRIVAL  dut.aligned_arrival
`define TB_DONE_TAG(lane)   dut.done_tag[lane]

// launch inputs of the output framer, forced only by the fault switches. A
// force of the delay bits reaches only the alias in the netlist top, which
// therefore stops the run on +ignore_delay_bits.
`define TB_DELAY_BITS(lane) dut.delay_bits[lane]
`define TB_LEFT_DELAY       {dut.netlist.tb_left_delay_1.Q, dut.netlist.tb_left_delay_0.Q}
`define TB_PROBE_EARLIER    dut.netlist.tb_probe_earlier.Q

// restart sequence
`define TB_PLL_RESET    dut.pll_reset
`define TB_OUTPUT_RESET dut.output_reset_request

// PLL models, whose lock a pll_unlock directive drops
`define TB_PLL_LEFT  dut.netlist.tb_left_pll
`define TB_PLL_RIGHT dut.netlist.tb_right_pll
`define TB_PLL_CORE  dut.netlist.tb_core_pll

// management inputs and state, forced only by the fault switches. The lock
// inputs are forced at the PLL outputs, whose only load is the management
// synchronizer.
`define TB_LOCK_LEFT   dut.netlist.tb_left_pll.LOCK
`define TB_LOCK_RIGHT  dut.netlist.tb_right_pll.LOCK
`define TB_LOCK_CORE   dut.netlist.tb_core_pll.LOCK
`define TB_FOREST_BANK dut.netlist.tb_forest_bank.Q
