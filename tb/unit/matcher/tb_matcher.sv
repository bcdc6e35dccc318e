// Matcher and kinematics testbench

`timescale 1ns / 1ps

module tb_matcher #(
  parameter int NF = 8
);
  import slt_pkg::*;

  `include "unit_support.svh"

  localparam int MAX_EVENTS    = 4096;
  localparam int MATCH_DELAY   = POS_MATCH - POS_EVENT;
  localparam int FEATURE_DELAY = POS_FEATURES - POS_EVENT;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // Assembler bundle
  logic                       event_valid = 1'b0;
  logic                       event_parity = 1'b0;
  muon_t                      muons [NUM_MUONS];
  jet_t                       jets [NUM_JETS];
  logic [10:0]                sector_boundary [NUM_SECTORS];
  logic [NUM_SECTORS-1:0]     sector_present = '0;
  logic [4:0]                 sector_count = '0;
  logic [7:0]                 track_window = 8'd32;
  logic [7:0]                 jet_cone = 8'd128;

  // Sector list read ports
  logic [3:0]                 sector_read_sector [NUM_MUONS];
  logic                       sector_read_parity [NUM_MUONS];
  list_word_t [NUM_LISTS-1:0] sector_read_data [NUM_MUONS];

  // Matcher to kinematics
  logic                       jet_match_valid;
  logic                       jet_found [NUM_MUONS];
  logic [3:0]                 jet_index [NUM_MUONS];
  logic [15:0]                jet_dr2 [NUM_MUONS];
  logic [6:0]                 jet_et [NUM_MUONS];
  logic                       match_valid;
  logic                       track_found [NUM_MUONS];
  logic [6:0]                 track_index [NUM_MUONS];
  logic [15:0]                track_dr2 [NUM_MUONS];
  logic [7:0]                 track_magnitude [NUM_MUONS];
  logic [3:0]                 track_sigma [NUM_MUONS];
  logic [5:0]                 n_window [NUM_MUONS];
  logic                       scan_cut [NUM_MUONS];
  logic                       dense;

  logic                       features_valid;
  logic [7:0]                 features [NUM_MUONS][NF];
  candidate_t                 candidates [NUM_MUONS];

  // Put the jets on the bus as the assembler does, jets 0 to 5 with
  // event_valid and jets 6 to 11 in the next cycle
  jet_t jet_bus [NUM_JETS / 2];
  logic jet_second = 1'b0;

  always @(posedge clk)
    jet_second <= event_valid;

  always_comb
    for (int k = 0; k < NUM_JETS / 2; k++)
      jet_bus[k] = jet_second ? jets[NUM_JETS / 2 + k] : jets[k];

  matcher dut_matcher (
    .clk, .reset, .event_valid, .event_parity, .muons, .jet_bus, .sector_boundary, .sector_present,
    .sector_count, .track_window, .jet_cone, .sector_read_sector, .sector_read_parity,
    .sector_read_data, .jet_match_valid, .jet_found, .jet_index, .jet_dr2, .jet_et, .match_valid,
    .track_found, .track_index, .track_dr2, .track_magnitude, .track_sigma, .n_window, .scan_cut, .dense
  );

  kinematics #(.NF(NF)) dut_kinematics (
    .clk, .reset, .muons, .jet_found, .jet_index, .jet_dr2, .jet_et, .match_valid, .track_found,
    .track_index, .track_dr2, .track_magnitude, .track_sigma, .n_window, .features_valid, .features,
    .candidates
  );

  // Behavioural sector lists, both event parities, read data two cycles after the address
  list_word_t                 list_memory [2][NUM_SECTORS][NUM_LISTS];
  list_word_t [NUM_LISTS-1:0] read_stage [NUM_MUONS];

  always_ff @(posedge clk)
    for (int slot = 0; slot < NUM_MUONS; slot++) begin
      for (int list = 0; list < NUM_LISTS; list++)
        read_stage[slot][list] <= list_memory[sector_read_parity[slot]][sector_read_sector[slot]][list];
      sector_read_data[slot] <= read_stage[slot];
    end

  // Vectors
  int          event_count;
  int          period = 45;
  string       event_name [MAX_EVENTS];
  logic        parity_of [MAX_EVENTS];
  logic [7:0]  window_of [MAX_EVENTS];
  logic [7:0]  cone_of [MAX_EVENTS];
  logic [4:0]  count_of [MAX_EVENTS];
  logic [15:0] present_of [MAX_EVENTS];
  logic [10:0] boundary_of [MAX_EVENTS][NUM_SECTORS];
  muon_t       muon_of [MAX_EVENTS][NUM_MUONS];
  jet_t        jet_of [MAX_EVENTS][NUM_JETS];
  list_word_t  track_of [MAX_EVENTS][NUM_TRACKS];
  logic        valid_of [MAX_EVENTS][NUM_MUONS];
  logic        cut_of [MAX_EVENTS][NUM_MUONS];
  logic [7:0]  feature_of [MAX_EVENTS][NUM_MUONS][NF];
  candidate_t  candidate_of [MAX_EVENTS][NUM_MUONS];

  function automatic void load_vectors();
    open_vectors("tb_matcher");
    if ($value$plusargs("period=%d", period) && period != 42 && period != 45)
      vector_error($sformatf("%0d cycles per event, the ratios give 42 or 45", period));

    expect_word("matcher");
    if (read_number("NF") != NF)
      vector_error($sformatf("written for another NF, this build has NF = %0d", NF));
    event_count = read_number("event count");
    if (event_count < 1 || event_count > MAX_EVENTS)
      vector_error($sformatf("%0d events", event_count));

    for (int n = 0; n < event_count; n++) begin
      expect_word("event");
      if (read_number("event number") != n)
        vector_error($sformatf("event %0d out of order", n));
      event_name[n] = read_token("event name");
      parity_of[n]  = 1'(read_number("parity"));
      window_of[n]  = 8'(read_number("window"));
      cone_of[n]    = 8'(read_number("cone"));
      count_of[n]   = 5'(read_number("sector count"));
      present_of[n] = 16'(read_hex("present", NUM_SECTORS));

      expect_word("boundary");
      for (int a = 0; a < NUM_SECTORS; a++)
        boundary_of[n][a] = 11'(read_hex("boundary", 11));
      expect_word("muon");
      for (int k = 0; k < NUM_MUONS; k++)
        muon_of[n][k] = muon_t'(read_hex("muon", $bits(muon_t)));
      expect_word("jet");
      for (int k = 0; k < NUM_JETS; k++)
        jet_of[n][k] = jet_t'(read_hex("jet", $bits(jet_t)));
      expect_word("list");
      for (int k = 0; k < NUM_TRACKS; k++)
        track_of[n][k] = list_word_t'(read_hex("list word", $bits(list_word_t)));

      for (int slot = 0; slot < NUM_MUONS; slot++) begin
        expect_word("slot");
        if (read_number("slot") != slot)
          vector_error($sformatf("event %0d: slot %0d out of order", n, slot));
        valid_of[n][slot] = 1'(read_number("valid"));
        cut_of[n][slot]   = 1'(read_number("scan_cut"));
        if (!valid_of[n][slot] && cut_of[n][slot])
          vector_error($sformatf("event %0d: scan_cut set in slot %0d without a valid muon", n, slot));
        for (int f = 0; f < NF; f++)
          feature_of[n][slot][f] = 8'(read_number("feature"));
        candidate_of[n][slot] = candidate_t'(read_hex("candidate", $bits(candidate_t)));
      end
    end
    close_vectors();
    $display("tb_matcher: %0d events from %s, NF %0d, %0d cycles per event", event_count, file, NF, period);
  endfunction

  // Compare one slot field by field
  function automatic bit slot_matches(int n, int slot);
    candidate_t seen;
    candidate_t wanted;
    bit         same;
    string      text;
    seen   = candidates[slot];
    wanted = candidate_of[n][slot];
    same   = seen === wanted;
    text   = "";
    if (valid_of[n][slot])
      for (int f = 0; f < NF; f++)
        if (features[slot][f] !== feature_of[n][slot][f]) begin
          same = 1'b0;
          text = {text, $sformatf(" feature %0d %0d/%0d", f, features[slot][f], feature_of[n][slot][f])};
        end
    if (!same) begin
      if (seen.valid !== wanted.valid) text = {text, $sformatf(" valid %0d/%0d", seen.valid, wanted.valid)};
      if (seen.slot !== wanted.slot) text = {text, $sformatf(" slot %0d/%0d", seen.slot, wanted.slot)};
      if (seen.jet !== wanted.jet) text = {text, $sformatf(" jet %0d/%0d", seen.jet, wanted.jet)};
      if (seen.score !== wanted.score) text = {text, $sformatf(" score %0d/%0d", seen.score, wanted.score)};
      if (seen.pt !== wanted.pt) text = {text, $sformatf(" pt %0d/%0d", seen.pt, wanted.pt)};
      if (seen.eta !== wanted.eta) text = {text, $sformatf(" eta %0d/%0d", seen.eta, wanted.eta)};
      if (seen.phi !== wanted.phi) text = {text, $sformatf(" phi %0d/%0d", seen.phi, wanted.phi)};
      if (seen.quality !== wanted.quality) text = {text, $sformatf(" quality %0d/%0d", seen.quality, wanted.quality)};
      if (seen.charge !== wanted.charge) text = {text, $sformatf(" charge %0d/%0d", seen.charge, wanted.charge)};
      if (seen.ptrel !== wanted.ptrel) text = {text, $sformatf(" ptrel %0d/%0d", seen.ptrel, wanted.ptrel)};
      if (seen.ips !== wanted.ips) text = {text, $sformatf(" ips %0d/%0d", seen.ips, wanted.ips)};
      if (seen.track !== wanted.track) text = {text, $sformatf(" track %0d/%0d", seen.track, wanted.track)};
      if (seen.n_window !== wanted.n_window)
        text = {text, $sformatf(" n_window %0d/%0d", seen.n_window, wanted.n_window)};
      if (seen.reserved !== wanted.reserved) text = {text, " reserved"};
      show($sformatf("event %0d (%s) slot %0d, seen/expected:%s", n, event_name[n], slot, text));
    end
    return same;
  endfunction

  // Compare the scan_cut flags and the dense flag at match_valid
  int dense_events = 0;

  function automatic bit flags_match(int n);
    bit    any_cut;
    bit    same;
    string text;
    any_cut = 1'b0;
    same    = 1'b1;
    text    = "";
    for (int slot = 0; slot < NUM_MUONS; slot++) begin
      any_cut |= cut_of[n][slot];
      if (scan_cut[slot] !== cut_of[n][slot]) begin
        same = 1'b0;
        text = {text, $sformatf(" scan_cut of slot %0d %b/%b", slot, scan_cut[slot], cut_of[n][slot])};
      end
    end
    if (dense !== any_cut) begin
      same = 1'b0;
      text = {text, $sformatf(" dense %b/%b", dense, any_cut)};
    end
    if (any_cut)
      dense_events++;
    if (!same)
      show($sformatf("event %0d (%s), seen/expected:%s", n, event_name[n], text));
    return same;
  endfunction

  // Snapshot of the outputs at features_valid, for the stability check
  logic [7:0] held_features [NUM_MUONS][NF];
  candidate_t held_candidates [NUM_MUONS];

  function automatic bit outputs_held();
    for (int slot = 0; slot < NUM_MUONS; slot++) begin
      if (candidates[slot] !== held_candidates[slot])
        return 1'b0;
      for (int f = 0; f < NF; f++)
        if (features[slot][f] !== held_features[slot][f])
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Run the events back to back, driving and sampling at the falling edge
  int first_start;
  int last_cycle;
  bit event_ok [MAX_EVENTS];

  initial begin
    for (int k = 0; k < NUM_MUONS; k++) muons[k] = '0;
    for (int k = 0; k < NUM_JETS; k++) jets[k] = '0;
    for (int a = 0; a < NUM_SECTORS; a++) sector_boundary[a] = '0;
    for (int p = 0; p < 2; p++)
      for (int a = 0; a < NUM_SECTORS; a++)
        for (int j = 0; j < NUM_LISTS; j++)
          list_memory[p][a][j] = '0;

    load_vectors();
    for (int n = 0; n < event_count; n++)
      event_ok[n] = 1'b1;

    first_start = 6;
    last_cycle  = first_start + event_count * period + POS_FEATURES + period;

    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      int n;
      int position;
      int match_event;
      int feature_event;
      int feature_position;
      @(negedge clk);
      reset <= cycle < 4;

      n        = cycle >= first_start ? (cycle - first_start) / period : -1;
      position = cycle >= first_start ? (cycle - first_start) % period : -1;

      // Check the strobes against the positions of the running event
      match_event = -1;
      if (cycle >= first_start + POS_MATCH && (cycle - first_start - POS_MATCH) % period == 0)
        match_event = (cycle - first_start - POS_MATCH) / period;
      if (match_event >= event_count)
        match_event = -1;
      if (match_valid !== (match_event >= 0)) begin
        show($sformatf("cycle %0d: match_valid is %b at event %0d position %0d", cycle, match_valid, n, position));
        if (n >= 0 && n < event_count) event_ok[n] = 1'b0; else failed++;
      end
      if (match_event >= 0 && !flags_match(match_event))
        event_ok[match_event] = 1'b0;

      feature_event    = cycle >= first_start + POS_FEATURES ? (cycle - first_start - POS_FEATURES) / period : -1;
      feature_position = cycle >= first_start + POS_FEATURES ? (cycle - first_start - POS_FEATURES) % period : -1;
      if (feature_event >= event_count)
        feature_event = -1;
      if (features_valid !== (feature_event >= 0 && feature_position == 0)) begin
        show($sformatf("cycle %0d: features_valid is %b at event %0d position %0d", cycle, features_valid,
                       n, position));
        if (n >= 0 && n < event_count) event_ok[n] = 1'b0; else failed++;
      end

      // Compare at POS_FEATURES, and check the outputs are held until the next features_valid
      if (feature_event >= 0 && feature_position == 0) begin
        for (int slot = 0; slot < NUM_MUONS; slot++)
          if (!slot_matches(feature_event, slot))
            event_ok[feature_event] = 1'b0;
        held_features   = features;
        held_candidates = candidates;
        if (feature_event % 100 == 0)
          $display("tb_matcher: event %0d compared", feature_event);
      end
      if (feature_event >= 0 && feature_position == period - 1 && !outputs_held()) begin
        show($sformatf("event %0d: features or candidates changed before the next features_valid", feature_event));
        event_ok[feature_event] = 1'b0;
      end

      // Drive the registers at R, then the bundle and the lists at POS_EVENT
      event_valid <= 1'b0;
      if (n >= 0 && n < event_count) begin
        if (position == 0) begin
          track_window <= window_of[n];
          jet_cone     <= cone_of[n];
        end
        if (position == POS_EVENT) begin
          event_valid    <= 1'b1;
          event_parity   <= parity_of[n];
          sector_present <= present_of[n];
          sector_count   <= count_of[n];
          for (int a = 0; a < NUM_SECTORS; a++)
            sector_boundary[a] <= boundary_of[n][a];
          for (int k = 0; k < NUM_MUONS; k++)
            muons[k] <= muon_of[n][k];
          for (int k = 0; k < NUM_JETS; k++)
            jets[k] <= jet_of[n][k];
          for (int rank = 0; rank < NUM_TRACKS; rank++)
            list_memory[parity_of[n]][rank / NUM_LISTS][rank % NUM_LISTS] <= track_of[n][rank];
        end
      end
    end

    // Count the events and list the failed ones
    begin
      string list;
      list = "";
      for (int n = 0; n < event_count; n++)
        if (event_ok[n])
          passed++;
        else begin
          failed++;
          list = {list, $sformatf(" %0d", n)};
        end
      if (list != "")
        $display("%s: failed events%s", "tb_matcher", list);
      $display("tb_matcher: %0d of %0d events dense", dense_events, event_count);
    end
    finish_run();
  end

endmodule
