// Lane arrival window

module lane_arrival (
  input  logic       clk,
  input  logic       reset,

  input  logic       done_toggle,
  input  logic [7:0] done_tag,
  input  logic       done_crc_ok,
  input  logic       aligned,

  input  logic [7:0] window_tag,
  input  logic       window_close,

  output logic       lane_aligned,
  output logic       aligned_next,
  output logic       arrival,
  output logic       tag_match,
  output logic       seen_expected,
  output logic       seen_other,
  output logic       crc_failed,
  output logic       keep
);

  // Copy the reset for this lane
  logic reset_local;

  (* keep *) always_ff @(posedge clk) reset_local <= reset;

  // Synchronize the toggle and the alignment
  logic toggle_meta;
  logic toggle_sync;
  logic toggle_seen;
  logic aligned_meta;

  always_ff @(posedge clk) begin
    toggle_meta  <= done_toggle;
    toggle_sync  <= toggle_meta;
    toggle_seen  <= toggle_sync;
    aligned_meta <= aligned;
    lane_aligned <= aligned_meta;
  end

  // Show the alignment a cycle early
  // The timeline registers the alignment of its lane groups from the
  // first flop, as keep below does, to know at R whether any lane is
  // aligned without a 30-lane OR in that cycle.
  assign aligned_next = aligned_meta;

  // Detect a finished frame
  assign arrival = !reset_local && (toggle_sync != toggle_seen);

  // The tag and CRC bit change at the receiver's edge that changes the
  // toggle, and are held for the whole event. They are registered here on
  // every cycle, without a synchronizer: at the arrival the register took
  // them one cycle after toggle_meta took the toggle, so a tag route within
  // one clk_proc cycle less 1.0 ns (Clock crossings document, frame tag)
  // is held. The register keeps the 30 tag compares beside the assembler
  // instead of beside each receiver, where the window tag had to reach
  // across the die (route 18: 3.6 ns from the timeline to lane 27).
  logic [7:0] tag_held;
  logic       crc_ok_held;

  always_ff @(posedge clk) begin
    tag_held    <= done_tag;
    crc_ok_held <= done_crc_ok;
  end

  assign tag_match = tag_held == window_tag;

  // Collect the frames of one window
  logic seen_expected_next;
  logic seen_other_next;
  logic crc_failed_next;

  always_comb begin
    seen_expected_next = seen_expected && !window_close;
    seen_other_next    = seen_other && !window_close;
    crc_failed_next    = crc_failed && !window_close;

    if (arrival) begin
      if (tag_match) begin
        seen_expected_next = 1'b1;
        crc_failed_next    = !crc_ok_held;
      end else begin
        seen_other_next = 1'b1;
      end
    end
  end

  // Keep the verdict in a register too, because R reads it straight into
  // the list writes
  always_ff @(posedge clk) begin
    if (reset_local) begin
      seen_expected <= 1'b0;
      seen_other    <= 1'b0;
      crc_failed    <= 1'b0;
      keep          <= 1'b0;
    end else begin
      seen_expected <= seen_expected_next;
      seen_other    <= seen_other_next;
      crc_failed    <= crc_failed_next;
      keep          <= aligned_meta && seen_expected_next && !seen_other_next && !crc_failed_next;
    end
  end

endmodule
