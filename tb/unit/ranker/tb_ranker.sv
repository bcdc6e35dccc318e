// Ranker testbench

`timescale 1ns / 1ps

module tb_ranker;
  import slt_pkg::*;

  `include "unit_support.svh"

  localparam int MAX_EVENTS = 4096;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic                         features_valid = 1'b0;
  candidate_t                   candidates [NUM_MUONS];
  logic                         scores_valid = 1'b0;
  logic signed [SCORE_BITS-1:0] scores [NUM_MUONS];
  logic                         ranked_next;
  logic                         ranked_valid;
  logic [PAYLOAD_BITS-1:0]      payloads [NUM_OUT_LANES];

  ranker dut (.clk, .reset, .features_valid, .candidates, .scores_valid, .scores, .ranked_next, .ranked_valid,
               .payloads);

  // Vectors
  int                      period = 45;
  int                      event_count;
  candidate_t              candidate_of [MAX_EVENTS][NUM_MUONS];
  int                      score_of [MAX_EVENTS][NUM_MUONS];
  logic [PAYLOAD_BITS-1:0] payload_of [MAX_EVENTS][NUM_OUT_LANES];

  function automatic void load_vectors();
    open_vectors("tb_ranker");
    if ($value$plusargs("period=%d", period) && period != 42 && period != 45)
      vector_error($sformatf("%0d cycles per event, the ratios give 42 or 45", period));

    expect_word("ranker");
    event_count = read_number("event count");
    if (event_count < 1 || event_count > MAX_EVENTS)
      vector_error($sformatf("%0d events", event_count));
    for (int n = 0; n < event_count; n++) begin
      expect_word("event");
      if (read_number("event number") != n)
        vector_error($sformatf("event %0d out of order", n));
      for (int slot = 0; slot < NUM_MUONS; slot++) begin
        expect_word("candidate");
        candidate_of[n][slot] = candidate_t'(read_hex("candidate", $bits(candidate_t)));
        score_of[n][slot]     = read_number("score");
      end
      expect_word("payload");
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        payload_of[n][lane] = PAYLOAD_BITS'(read_hex("payload", PAYLOAD_BITS));
    end
    close_vectors();
    $display("tb_ranker: %0d events from %s, %0d cycles per event", event_count, file, period);
  endfunction

  // Name the rank and field of the first differing bit
  function automatic string describe(int n);
    string text;
    text = "";
    for (int lane = 0; lane < NUM_OUT_LANES; lane++)
      for (int k = 0; k < 2; k++) begin
        candidate_t seen;
        candidate_t wanted;
        seen   = payloads[lane][PAYLOAD_BITS - 1 - $bits(candidate_t) * k -: $bits(candidate_t)];
        wanted = payload_of[n][lane][PAYLOAD_BITS - 1 - $bits(candidate_t) * k -: $bits(candidate_t)];
        if (seen !== wanted)
          text = {text, $sformatf(" rank %0d: valid %b/%b slot %0d/%0d jet %0d/%0d score %0d/%0d%0s;", 2 * lane + k,
                                  seen.valid, wanted.valid, seen.slot, wanted.slot, seen.jet, wanted.jet,
                                  seen.score, wanted.score,
                                  {seen.pt, seen.eta, seen.phi, seen.quality, seen.charge, seen.ptrel, seen.ips,
                                   seen.track, seen.n_window, seen.reserved}
                                  !== {wanted.pt, wanted.eta, wanted.phi, wanted.quality, wanted.charge,
                                       wanted.ptrel, wanted.ips, wanted.track, wanted.n_window, wanted.reserved}
                                  ? " other fields differ" : "")};
      end
    return text;
  endfunction

  // Event whose timeline is at this position in the cycle, or -1
  int first_start;

  function automatic int event_at(int cycle, int position);
    int offset;
    offset = cycle - first_start - position;
    if (offset < 0 || offset % period != 0 || offset / period >= event_count)
      return -1;
    return offset / period;
  endfunction

  // Run the events back to back, driving and sampling at the falling edge
  int last_cycle;
  bit event_ok [MAX_EVENTS];

  initial begin
    for (int slot = 0; slot < NUM_MUONS; slot++) begin
      candidates[slot] = '0;
      scores[slot]     = '0;
    end
    load_vectors();
    for (int n = 0; n < event_count; n++)
      event_ok[n] = 1'b1;

    first_start = 6;
    last_cycle  = first_start + event_count * period + POS_OUTPUT;

    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      int n;
      int position;
      int ranked_event;
      int next_event;
      int feature_event;
      int score_event;
      @(negedge clk);
      reset <= cycle < 4;

      n             = cycle >= first_start ? (cycle - first_start) / period : -1;
      position      = cycle >= first_start ? (cycle - first_start) % period : -1;
      ranked_event  = event_at(cycle, POS_RANKED);
      next_event    = event_at(cycle, POS_RANKED - 1);
      feature_event = event_at(cycle, POS_FEATURES);
      score_event   = event_at(cycle, POS_SCORES);

      // Check ranked_valid at POS_RANKED and nowhere else
      if (ranked_valid !== (ranked_event >= 0)) begin
        show($sformatf("cycle %0d: ranked_valid is %b at event %0d position %0d", cycle, ranked_valid, n, position));
        if (n >= 0 && n < event_count) event_ok[n] = 1'b0; else failed++;
      end

      // Check ranked_next one cycle ahead of ranked_valid, reset included
      if (ranked_next !== (next_event >= 0)) begin
        show($sformatf("cycle %0d: ranked_next is %b at event %0d position %0d, expected %b (reset %b)", cycle,
                       ranked_next, n, position, next_event >= 0, reset));
        if (n >= 0 && n < event_count) event_ok[n] = 1'b0; else failed++;
      end

      // The framer's handshake moves at the edge after ranked_next, so the
      // payloads compared here must already be loaded by that edge.
      if (ranked_event >= 0) begin
        bit payloads_ok;
        payloads_ok = 1'b1;
        for (int lane = 0; lane < NUM_OUT_LANES; lane++)
          if (payloads[lane] !== payload_of[ranked_event][lane])
            payloads_ok = 1'b0;
        if (!payloads_ok) begin
          event_ok[ranked_event] = 1'b0;
          show($sformatf("event %0d, seen/expected:%s", ranked_event, describe(ranked_event)));
        end
        if (ranked_event % 100 == 0)
          $display("tb_ranker: event %0d compared", ranked_event);
      end

      // Drive the candidates at POS_FEATURES and the scores at POS_SCORES
      features_valid <= 1'b0;
      scores_valid   <= 1'b0;
      if (feature_event >= 0) begin
        features_valid <= 1'b1;
        for (int slot = 0; slot < NUM_MUONS; slot++)
          candidates[slot] <= candidate_of[feature_event][slot];
      end
      if (score_event >= 0) begin
        scores_valid <= 1'b1;
        for (int slot = 0; slot < NUM_MUONS; slot++)
          scores[slot] <= SCORE_BITS'(score_of[score_event][slot]);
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
        $display("%s: failed events%s", "tb_ranker", list);
    end
    finish_run();
  end

endmodule
