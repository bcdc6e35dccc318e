// Link receiver placement harness

module link_ooc (
  input  logic clk_bx,
  input  logic lane_pad,
  output logic status_fold,
  output logic read_fold
);

  logic eclk_pll;
  logic eclk;
  logic sclk;
  logic clk_proc;
  logic lane_locked;

  // lane PLL, edge clock and divider as on the board
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV    (1),
    .CLKFB_DIV   (6),
    .CLKOP_DIV   (2),
    .CLKOP_CPHASE(0),
    .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH ("CLKOP")
  ) lane_pll (
    .CLKI(clk_bx), .CLKFB(eclk_pll), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_pll), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lane_locked), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB edge_sync (.ECLKI(eclk_pll), .STOP(1'b0), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

  // processing clock, 100 MHz
  EHXPLLL #(
    .CLKI_DIV    (2),
    .CLKFB_DIV   (5),
    .CLKOP_DIV   (6),
    .CLKOP_CPHASE(2),
    .CLKOP_ENABLE("ENABLED"),
    .FEEDBK_PATH ("CLKOP")
  ) core_pll (
    .CLKI(clk_bx), .CLKFB(clk_proc), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_proc), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // release the receiver after lock
  logic [1:0] lock_sync;
  logic       reset;

  always_ff @(posedge sclk)
    lock_sync <= {lock_sync[0], lane_locked};

  assign reset = !lock_sync[1];

  // receiver
  logic        done_toggle;
  logic [7:0]  done_tag;
  logic        done_crc_ok;
  logic        aligned;
  logic [1:0]  frame_offset;
  logic [1:0]  delay_bits;
  logic        frame_lock;
  logic [6:0]  sample_tap;
  logic [6:0]  scan_width;
  logic        alignment_loss_toggle;
  logic [5:0]  eb_read_address;
  logic [35:0] eb_read_data;

  link_receiver receiver (
    .eclk                 (eclk),
    .sclk                 (sclk),
    .reset                (reset),
    .lane_pad             (lane_pad),
    .done_toggle          (done_toggle),
    .done_tag             (done_tag),
    .done_crc_ok          (done_crc_ok),
    .aligned              (aligned),
    .frame_offset         (frame_offset),
    .delay_bits           (delay_bits),
    .frame_lock           (frame_lock),
    .sample_tap           (sample_tap),
    .scan_width           (scan_width),
    .alignment_loss_toggle(alignment_loss_toggle),
    .clk_proc             (clk_proc),
    .eb_read_address      (eb_read_address),
    .eb_read_data         (eb_read_data)
  );

  // Fold the outputs into registers, so that every receiver output ends in
  // a timed path without a pin each. The read data is registered first, as
  // the assembler does, so that the fold does not lengthen the RAM path.
  logic [35:0] read_data;

  always_ff @(posedge sclk)
    status_fold <= ^{done_toggle, done_tag, done_crc_ok, aligned, frame_offset, delay_bits,
                     frame_lock, sample_tap, scan_width, alignment_loss_toggle};

  always_ff @(posedge clk_proc) begin
    eb_read_address <= eb_read_address + 6'd1;
    read_data       <= eb_read_data;
    read_fold       <= ^read_data;
  end

endmodule
