// Testbench references into the board

// event bundle of the assembler, sampled on clk_proc
`define TB_PROC_CLOCK   dut.clk_proc
`define TB_EVENT_VALID  dut.core.assembler.event_valid
`define TB_EVENT_TAG    dut.core.assembler.event_tag
`define TB_EMPTIED_MASK dut.core.assembler.emptied_mask

// scan width of a link receiver
`define TB_SCAN_WIDTH(lane) dut.core.g_lane[lane].receiver.scan_width

// domain reset synchronizers, forced to all ones to assert a reset
`define TB_RESET_LEFT   dut.left_reset.stages
`define TB_CLOCK_LEFT   dut.sclk_left
`define TB_RESET_RIGHT  dut.right_reset.stages
`define TB_CLOCK_RIGHT  dut.sclk_right
`define TB_RESET_PROC   dut.processing_reset.stages
`define TB_CLOCK_PROC   dut.clk_proc
