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

  // Compare the tag in kept pairs of bits
  // The four pair compares are kept nets, so that synthesis maps the
  // compare in two levels and leaves the rest of each verdict after it
  // (route 24 at grade 7: the window-tag copy into the reference groups
  // and the lane verdicts, 6 levels with 8.6 to 9.1 ns of routing).
  (* keep *) logic [3:0] tag_pairs;

  always_comb
    for (int pair = 0; pair < 4; pair++)
      tag_pairs[pair] = tag_held[2 * pair +: 2] == window_tag[2 * pair +: 2];

  assign tag_match = &tag_pairs;

  // Collect the frames of one window
  // Each verdict is prepared for an arrival and for none, and only an
  // arrival reads the tag compare, which comes last. The verdict is kept
  // in a register too, because R reads it straight into the list writes.
  logic seen_expected_held;
  logic seen_other_held;
  logic crc_failed_held;
  logic keep_held;
  logic keep_matched;

  assign seen_expected_held = seen_expected && !window_close;
  assign seen_other_held    = seen_other && !window_close;
  assign crc_failed_held    = crc_failed && !window_close;
  assign keep_held          = aligned_meta && seen_expected_held && !seen_other_held && !crc_failed_held;
  assign keep_matched       = aligned_meta && !seen_other_held && crc_ok_held;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      seen_expected <= 1'b0;
      seen_other    <= 1'b0;
      crc_failed    <= 1'b0;
      keep          <= 1'b0;
    end else if (!arrival) begin
      seen_expected <= seen_expected_held;
      seen_other    <= seen_other_held;
      crc_failed    <= crc_failed_held;
      keep          <= keep_held;
    end else begin
      seen_expected <= tag_match || seen_expected_held;
      seen_other    <= !tag_match || seen_other_held;
      crc_failed    <= !crc_ok_held || crc_failed_held;
      keep          <= tag_match && keep_matched;
    end
  end

endmodule
