// Link receiver testbench

`timescale 1ns / 1ps

module tb_link;
  import slt_pkg::*;

  `include "unit_support.svh"

  localparam real UI          = 25.0 / 12.0;
  localparam real FRAME_NS    = FRAME_BITS * UI;
  localparam real TAP_NS      = 0.025;
  localparam int  TAPS        = 128;
  localparam int  SCAN_FRAMES = 4;
  localparam real JITTER_NS   = 0.125;
  localparam real MARGIN_NS   = 0.005;
  localparam real ECLK_START  = 1.0;
  localparam real PROC_HALF   = 5.0;
  localparam real DONE_LIMIT  = 50.0;
  localparam real PASS_LIMIT  = 1.0e6;
  localparam int  REALIGN_FRAMES = TAPS * (SCAN_FRAMES + 12) + 36;
  localparam int  CLEAN_RUN   = 16;
  localparam int  LOSS_RUN    = 4;
  localparam int  LOCK_FRAMES = 8;
  localparam int  DONE_UI     = 11;
  localparam int  STREAM_SIZE = 1 << 16;
  localparam int  RESET_CYCLES = 20;

  string plant = "";
  bit    trace = 1'b0;
  real   realign_limit;

  function automatic void check(bit condition, string text);
    if (condition)
      passed++;
    else begin
      failed++;
      show($sformatf("[%0.3f us] FAIL %s", $realtime / 1000.0, text));
    end
  endfunction

  function automatic real wrap(real x, real period);
    return x - period * $floor(x / period);
  endfunction

  // CRC of the specification, one bit at a time, first bit sent first
  function automatic logic [15:0] crc16(logic [15:0] crc, logic [199:0] bits, int count);
    for (int i = count - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Clocks
  logic eclk = 1'b0;
  logic sclk;
  logic clk_proc = 1'b0;
  logic divider_reset = 1'b1;

  initial begin
    longint k = 0;
    #(ECLK_START);
    forever begin
      eclk = ~eclk;
      k++;
      #((ECLK_START + k * UI) - $realtime);
    end
  end

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  initial begin
    #0.37;
    forever #(PROC_HALF) clk_proc = ~clk_proc;
  end

  // Receiver
  logic        reset = 1'b1;
  logic        lane_pad = 1'b0;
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
  logic [5:0]  eb_read_address = '0;
  logic [35:0] eb_read_data;

  link_receiver #(
    .SCAN_TAPS   (TAPS),
    .SCAN_FRAMES (SCAN_FRAMES)
  ) dut (
    .eclk, .sclk, .reset, .lane_pad, .done_toggle, .done_tag, .done_crc_ok, .aligned,
    .frame_offset, .delay_bits, .frame_lock, .sample_tap, .scan_width, .alignment_loss_toggle,
    .clk_proc, .eb_read_address, .eb_read_data
  );

  // Word edges of the deserializer
  // A word is taken on the eclk rising edge at which sclk falls, from the
  // samples of the four eclk edges before it.
  longint word_edge = -1;

  function automatic longint edge_index(real t);
    return longint'($floor((t - ECLK_START) / UI + 0.5));
  endfunction

  initial begin
    @(negedge divider_reset);
    repeat (8) @(posedge sclk);
    forever begin
      @(posedge eclk);
      if (sclk === 1'b1) begin
        word_edge = edge_index($realtime);
        break;
      end
    end
  end

  // Sender
  typedef enum int {CLEAN, CRC_BAD, PAYLOAD_BAD, SYNC_BAD, SYNC_CRC_BAD, TAG_JUMP, SILENT, ALL_ONES} kind_t;

  typedef struct {
    longint       first;
    real          base;
    real          start;
    real          finish;
    logic [215:0] bits;
  } sent_t;

  typedef struct {
    kind_t      kind;
    logic [7:0] tag;
  } directive_t;

  sent_t      sent [$];
  directive_t directives [$];
  bit         stream [STREAM_SIZE];
  longint     bit_count = 0;
  real        lane_base;
  real        pending_shift = 0.0;
  int         pending_slip = 0;
  bit         silent_mode = 1'b0;
  kind_t      silent_kind = SILENT;
  bit         lane_trusted = 1'b1;
  bit         corrupt_mode = 1'b0;
  logic [7:0] tag_count;
  bit         sender_running = 1'b0;
  real        jitter = JITTER_NS;

  // Send one bit, moving the edge early or late by the jitter
  task automatic send_bit(bit value);
    real edge_time;
    edge_time = lane_base + bit_count * UI;
    if (value != lane_pad) begin
      edge_time += ($urandom_range(1) == 1) ? jitter : -jitter;
      if (edge_time > $realtime)
        #(edge_time - $realtime);
      lane_pad = value;
    end
    stream[bit_count % STREAM_SIZE] = value;
    bit_count++;
  endtask

  function automatic logic [215:0] build_frame(kind_t kind, logic [7:0] tag);
    logic [7:0]   sync = SYNC_PATTERN;
    logic [183:0] payload;
    logic [215:0] bits;
    int           crc_bit;
    int           payload_bit;
    for (int i = 0; i < 184; i += 23)
      payload[i +: 23] = 23'($urandom);
    if (kind == SYNC_BAD || kind == SYNC_CRC_BAD)
      sync = SYNC_PATTERN ^ 8'($urandom_range(255, 1));
    bits = {sync, tag, payload, crc16(CRC_INIT, {sync, tag, payload}, 200)};
    crc_bit     = $urandom_range(15, 0);
    payload_bit = $urandom_range(199, 16);
    case (kind)
      CRC_BAD, SYNC_CRC_BAD: bits[crc_bit] ^= 1'b1;
      PAYLOAD_BAD:           bits[payload_bit] ^= 1'b1;
      SILENT:                bits = '0;
      ALL_ONES:              bits = '1;
      default: ;
    endcase
    return bits;
  endfunction

  // Frame builder hooks for the lock-rule cases
  int  lock_error_after = -1;
  int  lock_error_frame = -1;
  int  silence_after = -1;
  int  silence_frames = 0;
  int  hook_frame = -1;
  int  armed_taps [$];
  int  frames_at_tap = -1;
  real hook_tap_entered = -1.0;
  real tap_entered = 0.0;

  function automatic bit at_chosen_tap();
    int tap = dut.input_delay.tap;
    return (tap inside {armed_taps}) && reached_end_since(scan_epoch);
  endfunction

  initial begin
    wait (sender_running);
    forever begin
      directive_t directive;
      sent_t      frame;
      real        start;

      if (pending_shift != 0.0) begin
        lane_base += pending_shift;
        pending_shift = 0.0;
      end
      repeat (pending_slip)
        send_bit(1'($urandom_range(1)));
      pending_slip = 0;

      start = lane_base + bit_count * UI;
      if (start - 1.0 > $realtime)
        #(start - 1.0 - $realtime);

      directive.kind = CLEAN;
      directive.tag  = tag_count;
      if (directives.size() > 0)
        directive = directives.pop_front();
      else if (silent_mode)
        directive.kind = silent_kind;
      else if (corrupt_mode)
        directive.kind = CRC_BAD;

      // count the frames that start at the chosen tap
      if (!at_chosen_tap())
        frames_at_tap = -1;
      else if (tap_entered != hook_tap_entered) begin
        frames_at_tap = 0;
        hook_tap_entered = tap_entered;
      end else
        frames_at_tap++;
      if (frames_at_tap >= 0 && frames_at_tap == lock_error_after) begin
        directive.kind = CRC_BAD;
        lock_error_frame = sent.size();
        lock_error_after = -1;
      end
      if (frames_at_tap >= 0 && frames_at_tap == silence_after) begin
        hook_frame = sent.size();
        silence_after = -1;
      end
      if (hook_frame >= 0 && sent.size() < hook_frame + silence_frames)
        directive.kind = SILENT;

      frame.first  = bit_count;
      frame.base   = lane_base;
      frame.start  = start;
      frame.finish = start + FRAME_BITS * UI;
      frame.bits   = build_frame(directive.kind, directive.kind == TAG_JUMP ? directive.tag : tag_count);
      sent.push_back(frame);
      tag_count++;

      for (int i = FRAME_BITS - 1; i >= 0; i--)
        send_bit(frame.bits[i]);
    end
  end

  // Nominal pin time of the start of stream bit n
  function automatic real bit_start(longint n);
    for (int f = sent.size() - 1; f >= 0; f--)
      if (sent[f].first <= n)
        return sent[f].base + n * UI;
    return lane_base + n * UI;
  endfunction

  function automatic logic [215:0] stream_window(longint last);
    logic [215:0] bits;
    for (int i = 0; i < FRAME_BITS; i++)
      bits[i] = stream[(last - i) % STREAM_SIZE];
    return bits;
  endfunction

  // Expected scan result
  // A tap passes when every sample lands more than the jitter away from a
  // nominal bit edge. The margin is how close the nearest tap comes to that
  // limit, which must stay above the rounding of the 1 ps time grid. A window
  // also ends where the sampled bit moves, which matters only without jitter,
  // when the taps beside a bit edge pass.
  typedef struct {
    bit  pass [TAPS];
    int  low;
    int  high;
    int  width;
    int  middle [$];
    int  window_low [$];
    int  window_high [$];
    real margin;
    bit  tie;
  } scan_t;

  function automatic real lane_phase();
    return wrap(ECLK_START - lane_base, UI);
  endfunction

  function automatic scan_t expected_scan(real phase);
    scan_t scan;
    int    run_start = -1;
    int    sampled_bit [TAPS];
    scan.margin = UI;
    scan.width  = 0;
    scan.tie    = 1'b0;
    for (int t = 0; t < TAPS; t++) begin
      real u = wrap(phase - t * TAP_NS, UI);
      real distance = u < UI / 2 ? u - jitter : (UI - jitter) - u;
      scan.pass[t] = distance > 0.0;
      sampled_bit[t] = int'($floor((phase - t * TAP_NS) / UI));
      if ((distance < 0.0 ? -distance : distance) < scan.margin)
        scan.margin = distance < 0.0 ? -distance : distance;
    end
    for (int t = 0; t <= TAPS; t++) begin
      bit ends = t == TAPS || !scan.pass[t] || (run_start >= 0 && sampled_bit[t] != sampled_bit[run_start]);
      if (ends && run_start >= 0) begin
        int width = t - run_start;
        scan.window_low.push_back(run_start);
        scan.window_high.push_back(t - 1);
        if (width == scan.width)
          scan.tie = 1'b1;
        if (width > scan.width) begin
          scan.width = width;
          scan.low   = run_start;
          scan.high  = t - 1;
          scan.tie   = 1'b0;
        end
        run_start = -1;
      end
      if (t < TAPS && scan.pass[t] && run_start < 0)
        run_start = t;
    end
    scan.middle = {};
    if (scan.width > 0) begin
      scan.middle.push_back((scan.low + scan.high) / 2);
      if ((scan.low + scan.high) % 2 != 0)
        scan.middle.push_back((scan.low + scan.high) / 2 + 1);
    end
    return scan;
  endfunction

  // Delay line monitor
  // The tap is read from the DELAYF model, which is the delay that the lane
  // really sees. Every visit to a tap is kept, so that a pass can be judged
  // from any starting time.
  localparam int VISITS = 4096;

  real scan_epoch = 0.0;
  int  visit_taps [$];
  real visit_starts [$];
  int  end_visits = 0;

  initial begin
    visit_taps.push_back(0);
    visit_starts.push_back(0.0);
  end

  always @(dut.input_delay.tap) begin
    automatic int tap = dut.input_delay.tap;
    if (tap == TAPS - 1)
      end_visits++;
    if (trace)
      $display("trace %0.3f tap %0d", $realtime, tap);
    tap_entered = $realtime;
    visit_taps.push_back(tap);
    visit_starts.push_back($realtime);
    if (visit_taps.size() > VISITS) begin
      void'(visit_taps.pop_front());
      void'(visit_starts.pop_front());
    end
  end

  function automatic real first_move_after(real when);
    real first = 1.0e18;
    for (int i = visit_starts.size() - 1; i >= 0 && visit_starts[i] > when; i--)
      first = visit_starts[i];
    return first;
  endfunction

  // Longest stay at each tap after a time, the current stay included
  function automatic void dwell_since(real when, output real dwell [TAPS]);
    real stop = $realtime;
    for (int t = 0; t < TAPS; t++)
      dwell[t] = -1.0;
    if (visit_taps.size() == 0)
      dwell[dut.input_delay.tap] = stop - when;
    for (int i = visit_taps.size() - 1; i >= 0 && stop > when; i--) begin
      real start = visit_starts[i] > when ? visit_starts[i] : when;
      if (stop - start > dwell[visit_taps[i]])
        dwell[visit_taps[i]] = stop - start;
      stop = visit_starts[i];
    end
  endfunction

  function automatic bit reached_end_since(real when);
    real stop = $realtime;
    for (int i = visit_taps.size() - 1; i >= 0 && stop > when; i--) begin
      if (visit_taps[i] == TAPS - 1)
        return 1'b1;
      stop = visit_starts[i];
    end
    return 1'b0;
  endfunction

  function automatic void new_scan_epoch(real when);
    scan_epoch = when;
  endfunction

  // Arrivals at the last tap between two times, one for each pass that ended
  function automatic int end_arrivals(real from, real to);
    int count = 0;
    foreach (visit_taps[i])
      if (visit_taps[i] == TAPS - 1 && visit_starts[i] > from && visit_starts[i] <= to)
        count++;
    return count;
  endfunction

  // Taps entered and left again between two times
  function automatic int taps_within(real from, real to);
    int count = 0;
    for (int i = 0; i + 1 < visit_taps.size(); i++)
      if (visit_starts[i] >= from && visit_starts[i + 1] <= to)
        count++;
    return count;
  endfunction

  // Status monitor on sclk
  // Outputs are read before the edge updates them, so a change seen at one
  // edge happened at the edge before.
  real    sclk_last = 0.0;
  logic   aligned_seen = 1'b0;
  real    aligned_rise = -1.0;
  real    aligned_fall = -1.0;
  int     aligned_rises = 0;
  logic   loss_seen = 1'b0;
  int     loss_changes = 0;

  // Frame-done records
  typedef struct {
    real          time_done;
    longint       last;
    logic [215:0] bits;
    logic [7:0]   tag;
    int           epoch;
    bit           checked;
  } done_t;

  done_t  dones [$];
  logic   toggle_seen = 1'b0;
  logic [7:0] tag_seen;
  logic   crc_seen;
  logic [1:0] offset_seen;
  logic [1:0] delay_seen;
  bit     grid_known = 1'b0;
  longint grid_last;
  bit     crc_plant_used = 1'b0;
  real    latency_low = 1.0e9;
  real    latency_high = -1.0e9;
  int     offset_count [4];
  int     delay_count [4];
  int     expected_delay_bits = 0;
  bit     offset_covered [FRAME_BITS];
  int     frames_checked = 0;

  function automatic bit frame_good(logic [215:0] bits);
    return bits[215:208] == SYNC_PATTERN && crc16(CRC_INIT, bits[215:16], 200) == bits[15:0];
  endfunction

  // Index of the eclk edge that samples stream bit n through a given tap
  function automatic longint sample_edge(longint n, int tap);
    return longint'($floor((bit_start(n) + tap * TAP_NS - ECLK_START) / UI)) + 1;
  endfunction

  function automatic int modulo(longint value, int period);
    longint remainder = value % period;
    return int'(remainder < 0 ? remainder + period : remainder);
  endfunction

  // Lane edges between the first passing tap at or above a tap and the chosen one
  function automatic int edges_passed(int tap, int from);
    scan_t scan = expected_scan(lane_phase());
    int    first = from;
    int    count;
    while (first < TAPS - 1 && !scan.pass[first])
      first++;
    count = int'(sample_edge(bit_count, tap) - sample_edge(bit_count, first));
    return count >= 4 ? 0 : count;
  endfunction

  // The pass that saw a lane recover starts to pass at the tap it was on then
  int recovery_tap = -1;

  function automatic void check_done(real when);
    done_t  record;
    longint last;
    longint sample;
    real    latency;
    real    lag;
    logic [215:0] bits;
    bit     good;
    int     offset;
    int     tap = dut.input_delay.tap;

    // place the first frame of an alignment by time, later ones follow it
    if (!grid_known) begin
      int f = sent.size() - 1;
      while (f > 0 && sent[f].finish > when)
        f--;
      grid_last  = sent[f].first + FRAME_BITS - 1;
      grid_known = 1'b1;
      expected_delay_bits = edges_passed(tap, 0);
      if (recovery_tap >= 0 && (delay_bits == 2'(edges_passed(tap, recovery_tap)) ||
                                delay_bits == 2'(edges_passed(tap, recovery_tap + 1))))
        expected_delay_bits = delay_bits;
      if (plant == "delay")
        expected_delay_bits++;
    end else
      grid_last += FRAME_BITS;
    last    = grid_last;
    bits    = stream_window(last);
    latency = when - (bit_start(last) + UI);
    if (plant == "latency")
      latency += FRAME_NS;
    good    = frame_good(bits);
    if (plant == "crc" && !crc_plant_used && !good && bits[215:208] == SYNC_PATTERN) begin
      good = 1'b1;
      crc_plant_used = 1'b1;
    end

    // the word and the eclk edge that take the frame's last bit at this tap
    sample = sample_edge(last, tap);
    offset = modulo(word_edge - sample - 1, 4);
    if (plant == "offset")
      offset = (offset + 1) % 4;
    lag = when - (ECLK_START + sample * UI) - (DONE_UI + offset + (plant == "lag" ? 1 : 0)) * UI;

    check(latency >= 0.0 && latency <= DONE_LIMIT,
          $sformatf("frame done %0.2f ns after the end of its last bit at the pin, limit %0.1f", latency, DONE_LIMIT));
    check(done_tag == bits[207:200] && done_crc_ok == good,
          $sformatf("frame done: tag %02h crc_ok %0d, expected %02h %0d", done_tag, done_crc_ok, bits[207:200], good));
    check(frame_offset == 2'(offset) && delay_bits == 2'(expected_delay_bits),
          $sformatf("frame done: frame_offset %0d delay_bits %0d, expected %0d %0d", frame_offset, delay_bits,
                    offset, expected_delay_bits));
    check(lag > -0.003 && lag < 0.003,
          $sformatf("frame done %0.3f UI after the sample of its last bit, expected %0d + frame_offset %0d",
                    (when - (ECLK_START + sample * UI)) / UI, DONE_UI, offset));
    if (latency < latency_low) latency_low = latency;
    if (latency > latency_high) latency_high = latency;
    offset_count[offset]++;
    delay_count[expected_delay_bits % 4]++;
    offset_covered[modulo(sample - word_edge, FRAME_BITS)] = 1'b1;
    frames_checked++;

    record.time_done = when;
    record.last      = last;
    record.bits      = bits;
    record.tag       = bits[207:200];
    record.epoch     = aligned_rises;
    record.checked   = 1'b1;
    dones.push_back(record);
  endfunction

  int  clean_at_tap = 0;
  int  clean_at_rise = -1;
  int  tap_at_done = -1;

  always @(posedge sclk) begin
    automatic real edge_time = sclk_last;
    sclk_last = $realtime;

    // The bundle must hold between frames while the lane is aligned
    if (done_toggle !== toggle_seen) begin
      if (trace)
        $display("trace %0.3f done tag %02h crc %0d offset %0d delay %0d aligned %0d lock %0d tap %0d", edge_time,
                 done_tag, done_crc_ok, frame_offset, delay_bits, aligned, frame_lock, dut.input_delay.tap);
      if (aligned === 1'b1 && !reset && lane_trusted && plant != "none")
        check_done(edge_time);
      else begin
        automatic done_t record;
        record.checked = 1'b0;
        dones.push_back(record);
      end
      toggle_seen = done_toggle;

      // count consecutive clean frames at one tap
      if (dut.input_delay.tap != tap_at_done || reset)
        clean_at_tap = 0;
      tap_at_done = dut.input_delay.tap;
      clean_at_tap = done_crc_ok === 1'b1 ? clean_at_tap + 1 : 0;
    end else if (aligned === 1'b1 && grid_known && !reset && lane_trusted)
      check(done_tag == tag_seen + (plant == "bundle" ? 1 : 0) && done_crc_ok == crc_seen &&
            frame_offset == offset_seen && delay_bits == delay_seen,
            "done bundle changed without a done toggle");
    tag_seen    = done_tag;
    crc_seen    = done_crc_ok;
    offset_seen = frame_offset;
    delay_seen  = delay_bits;

    if (reset)
      aligned_seen = 1'b0;
    else if (aligned !== aligned_seen) begin
      if (trace)
        $display("trace %0.3f aligned %0d tap %0d", edge_time, aligned, dut.input_delay.tap);
      if (aligned === 1'b1) begin
        aligned_rise = edge_time;
        aligned_rises++;
        grid_known = 1'b0;
        clean_at_rise = dut.input_delay.tap == tap_at_done ? clean_at_tap : 0;
      end else
        aligned_fall = edge_time;
      aligned_seen = aligned;
    end

    if (alignment_loss_toggle !== loss_seen) begin
      loss_changes++;
      loss_seen = alignment_loss_toggle;
    end
  end

  // Elastic buffer reads on clk_proc
  // The toggle passes two flip-flops and a third that sees the change, as in
  // the assembler. Every word of the frame is then read, one a cycle. A
  // second read of the same slot is made as late as the next frame with that
  // slot allows, in the last cycle before its word can have reached the pin.
  typedef struct {
    logic [5:0]  address;
    logic [35:0] expected;
    int          done_index;
    real         deadline;
    bit          late;
  } read_t;

  read_t  regular_reads [$];
  read_t  late_reads [$];
  read_t  in_flight [2];
  bit     flight_valid [2];
  logic [2:0] toggle_sync = '0;
  int     eb_reads_checked = 0;
  int     late_reads_checked = 0;
  int     late_reads_skipped = 0;
  int     late_reads_missed = 0;

  function automatic void queue_frame_reads(int index);
    done_t record = dones[index];
    for (int w = 0; w < EB_FRAME_WORDS; w++) begin
      read_t job;
      job.address    = {record.tag[2:0], 3'(w)};
      job.expected   = record.bits[FRAME_BITS - 1 - EB_WORD_BITS * w -: EB_WORD_BITS];
      job.done_index = index;
      job.late       = 1'b0;
      job.deadline   = 0.0;
      if (plant == "buffer" && index > 0 && dones[index - 1].checked)
        job.expected = dones[index - 1].bits[FRAME_BITS - 1 - EB_WORD_BITS * w -: EB_WORD_BITS];
      regular_reads.push_back(job);
      job.late     = 1'b1;
      job.deadline = bit_start(record.last + 7 * FRAME_BITS + EB_WORD_BITS * (w + 1)) - 2.0;
      if (plant == "depth")
        job.deadline += FRAME_NS;
      if (plant == "missed")
        job.deadline -= 8 * FRAME_NS;
      late_reads.push_back(job);
    end
  endfunction

  // A late read counts only while the frames between kept other slots
  function automatic bit late_read_valid(read_t job);
    done_t record = dones[job.done_index];
    if (dones.size() < job.done_index + 8)
      return 1'b0;
    for (int d = job.done_index + 1; d < job.done_index + 8; d++)
      if (!dones[d].checked || dones[d].epoch != record.epoch || dones[d].tag[2:0] == record.tag[2:0] ||
          dones[d].last != dones[d - 1].last + FRAME_BITS)
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_proc) begin
    automatic read_t job;
    automatic bit    issued = 1'b0;

    // compare the word read two edges ago
    if (flight_valid[1]) begin
      job = in_flight[1];
      if (!job.late) begin
        check(eb_read_data == job.expected,
              $sformatf("elastic buffer word %0d of slot %0d: %09h, expected %09h", job.address[2:0],
                        job.address[5:3], eb_read_data, job.expected));
        eb_reads_checked++;
      end else if (late_read_valid(job)) begin
        check(eb_read_data == job.expected,
              $sformatf("elastic buffer word %0d of slot %0d, %0.1f ns before the next frame: %09h, expected %09h",
                        job.address[2:0], job.address[5:3], job.deadline + 2.0 - $realtime + 2 * PROC_HALF,
                        eb_read_data, job.expected));
        late_reads_checked++;
      end else
        late_reads_skipped++;
    end
    in_flight[1]    = in_flight[0];
    flight_valid[1] = flight_valid[0];
    flight_valid[0] = 1'b0;

    // the next edge is the read instant of an address set now
    while (late_reads.size() > 0 && $realtime + 2 * PROC_HALF > late_reads[0].deadline) begin
      late_reads_missed++;
      void'(late_reads.pop_front());
    end
    if (late_reads.size() > 0 && $realtime + 4 * PROC_HALF > late_reads[0].deadline) begin
      job = late_reads.pop_front();
      issued = 1'b1;
    end else if (regular_reads.size() > 0) begin
      job = regular_reads.pop_front();
      issued = 1'b1;
    end
    if (issued) begin
      eb_read_address <= job.address;
      in_flight[0]    = job;
      flight_valid[0] = 1'b1;
    end

    toggle_sync <= {toggle_sync[1:0], done_toggle};
    if (toggle_sync[2] != toggle_sync[1] && dones.size() > 0 && dones[dones.size() - 1].checked)
      queue_frame_reads(dones.size() - 1);
  end

  // Let the frame hooks act at the expected tap or a neighbour, so that a
  // choice one tap off is still tested for its lock rule
  function automatic void arm_hooks(scan_t scan);
    armed_taps = scan.middle;
    armed_taps.push_back(scan.middle[0] - 1);
    armed_taps.push_back(scan.middle[scan.middle.size() - 1] + 1);
    if (plant == "hook")
      armed_taps = '{-1};
  endfunction

  // Stimulus helpers
  task automatic wait_frames(int count);
    #(count * FRAME_NS);
  endtask

  task automatic wait_until(real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic int frame_at(real when);
    int f = sent.size() - 1;
    while (f > 0 && sent[f].start > when)
      f--;
    return f;
  endfunction

  // Move the lane so that the centre of a bit edge lies at the given tap,
  // delaying the stream unless a small advance is allowed
  function automatic void move_edge_to(real centre_tap, bit advance);
    real target = wrap(centre_tap * TAP_NS, UI);
    real shift  = wrap(lane_phase() - target, UI);
    if (advance && shift > UI / 2)
      shift -= UI;
    pending_shift = shift;
  endfunction

  task automatic wait_shift_applied();
    while (pending_shift != 0.0)
      #(UI);
  endtask

  // Delay the lane by whole bits and move its edge to the given tap
  task automatic change_skew(real centre_tap, int bits);
    lane_trusted = 1'b0;
    move_edge_to(centre_tap, 1'b0);
    pending_slip = bits;
    wait_shift_applied();
    while (pending_slip != 0)
      #(UI);
  endtask

  // Queue frames of the given kinds and return once the last has been sent
  task automatic send_frames(kind_t kinds [$], output int first);
    int count = kinds.size();
    foreach (kinds[i]) begin
      directive_t directive;
      directive.kind = kinds[i];
      directive.tag  = 8'($urandom);
      directives.push_back(directive);
    end
    while (directives.size() > 0)
      #(UI);
    first = sent.size() - count;
    wait_until(sent[sent.size() - 1].finish + DONE_LIMIT + 10.0);
  endtask

  task automatic send_clean(int count);
    kind_t kinds [$];
    int    first;
    repeat (count) kinds.push_back(CLEAN);
    send_frames(kinds, first);
  endtask

  task automatic wait_for_tap(int low, real limit);
    real deadline = $realtime + limit;
    while (dut.input_delay.tap < low && $realtime < deadline)
      @(posedge sclk);
  endtask

  // Assert the receiver reset, optionally move the lane meanwhile, and release
  // it on an sclk edge
  task automatic receiver_reset(int hold_cycles, real centre_tap = -1.0, real release_before = -1.0);
    logic low = plant == "reset" ? 1'b1 : 1'b0;
    reset = 1'b1;
    repeat (3) @(posedge sclk);
    check(aligned === low, $sformatf("aligned %0d three sclk edges after the reset was asserted, expected %0d",
                                     aligned, low));
    if (centre_tap >= 0.0) begin
      move_edge_to(centre_tap, 1'b0);
      wait_shift_applied();
    end
    repeat (hold_cycles - 3) @(posedge sclk);
    if (release_before >= 0.0)
      while (sclk_last + 3 * 4 * UI < release_before)
        @(posedge sclk);
    reset <= 1'b0;
    @(posedge sclk);
    check(aligned === low, $sformatf("aligned %0d in the first cycle after the reset, expected %0d", aligned, low));
  endtask

  // Wait for alignment and check the scan that led to it
  task automatic expect_alignment(string stage, real limit, bit lock_error = 1'b0, bit partial = 1'b0);
    scan_t scan;
    real   deadline = $realtime + limit;
    int    tap;
    int    first_frame;
    int    clean_end;
    int    latest;
    real   dwell [TAPS];
    string tie_note = "";
    string short_taps = "";
    int    short_count = 0;
    int    unvisited = 0;
    int    window_low;
    int    window_high;
    real   epoch = scan_epoch;

    scan = expected_scan(lane_phase());
    check(scan.margin >= MARGIN_NS && scan.width > 0,
          $sformatf("%s: the lane phase leaves a tap %0.1f ps from the eye edge", stage, scan.margin * 1000.0));
    while (aligned_seen !== 1'b1 && $realtime < deadline)
      @(posedge sclk);
    check(aligned_seen === 1'b1, $sformatf("%s: not aligned %0.1f us after the lane became clean", stage,
                                           ($realtime - epoch) / 1000.0));
    if (aligned_seen !== 1'b1)
      return;

    tap = dut.input_delay.tap;
    if (plant == "tap")
      scan.middle[0] += 1;

    if (scan.tie)
      tie_note = ", the lower of two";

    // A pass that saw the lane recover may centre on its clean part only
    if (partial) begin
      check(scan.pass[tap] && scan_width <= scan.width,
            $sformatf("%s: sampling at tap %0d with scan width %0d, outside the eye or wider than %0d", stage, tap,
                      scan_width, scan.width));
    end else begin
      check(tap inside {scan.middle},
            $sformatf("%s: sampling at tap %0d, expected %0d (widest window %0d to %0d%s)", stage, tap,
                      scan.middle[0], scan.low, scan.high, tie_note));
      if (plant == "width")
        scan.width++;
      check(scan_width == 7'(scan.width), $sformatf("%s: scan width %0d, expected %0d", stage, scan_width, scan.width));

      // The centre lies scan_width / 2 taps above the window's first passing
      // tap, so the tap and the width give both window edges.
      window_low  = tap - int'(scan_width) / 2;
      window_high = window_low + int'(scan_width) - 1;
      check(window_low == scan.low && window_high == scan.high + (plant == "edge" ? 1 : 0),
            $sformatf("%s: receiver window %0d to %0d, expected %0d to %0d%s", stage, window_low, window_high,
                      scan.low, scan.high + (plant == "edge" ? 1 : 0), tie_note));

      // every tap after the lane became clean, passing taps for their frames
      dwell_since(plant == "visit" ? $realtime - 1.0 : scan_epoch, dwell);
      for (int t = 0; t < TAPS; t++)
        if (dwell[t] < 0.0)
          unvisited++;
        else if (scan.pass[t] && t != tap && dwell[t] < SCAN_FRAMES * FRAME_NS) begin
          if (short_count < 6)
            short_taps = {short_taps, $sformatf(" %0d after %0.2f,", t, dwell[t] / FRAME_NS)};
          short_count++;
        end
      check(unvisited == 0, $sformatf("%s: %0d taps not visited after the lane became clean", stage, unvisited));
      check(short_count == 0, $sformatf("%s: %0d clean taps left before %0d frames, tap%s", stage, short_count,
                                        SCAN_FRAMES, short_taps.substr(0, short_taps.len() - 2)));
    end

    // sixteen clean frames at the chosen tap, after at most eight frames to find the frame
    first_frame = frame_at(tap_entered) + 1;
    clean_end   = first_frame + CLEAN_RUN - 1;
    latest      = first_frame + LOCK_FRAMES + CLEAN_RUN;
    if (lock_error) begin
      check(lock_error_frame >= first_frame, $sformatf("%s: no bad frame was sent at the chosen tap", stage));
      if (lock_error_frame < first_frame)
        return;
      clean_end = lock_error_frame + CLEAN_RUN;
      latest    = clean_end + 1;
    end
    if (plant == "lock")
      clean_end++;
    while (sent.size() <= latest)
      #(FRAME_NS);
    check(aligned_rise >= sent[clean_end].finish && aligned_rise <= sent[latest].finish + DONE_LIMIT,
          $sformatf("%s: aligned %0.2f frames after the move to tap %0d, expected after %0d to %0d frames",
                    stage, (aligned_rise - sent[first_frame].start) / FRAME_NS, tap, clean_end - first_frame + 1,
                    latest - first_frame + 1));
    check(clean_at_rise == CLEAN_RUN + (plant == "lock" ? 1 : 0),
          $sformatf("%s: aligned after %0d clean frames done at the chosen tap, expected %0d", stage,
                    clean_at_rise, CLEAN_RUN + (plant == "lock" ? 1 : 0)));
    $display("tb_link: [%0.3f us] %s: aligned at tap %0d, window %0d to %0d, margin %0.1f ps, %0.1f us after %s",
             $realtime / 1000.0, stage, tap, scan.low, scan.high, scan.margin * 1000.0,
             (aligned_rise - epoch) / 1000.0, "the lane became clean");
  endtask

  // Check that the lane lost its alignment after its fourth bad frame, which
  // ended at last_end, and that it rescans and aligns again
  task automatic expect_rescan(string stage, real last_end, int losses, int lock_error_at = -1);
    scan_t scan;
    wait_until(last_end + FRAME_NS + DONE_LIMIT + 10.0);
    if (plant == "fall")
      last_end += FRAME_NS;
    check(aligned_seen === 1'b0 && aligned_fall >= last_end && aligned_fall <= last_end + FRAME_NS + DONE_LIMIT,
          $sformatf("%s: aligned fell at %0.3f us, expected within a frame after %0.3f us", stage,
                    aligned_fall / 1000.0, last_end / 1000.0));
    new_scan_epoch(last_end + (plant == "scan" ? 100.0e3 : 0.0));
    lane_trusted = 1'b1;
    scan = expected_scan(lane_phase());
    arm_hooks(scan);
    lock_error_frame = -1;
    if (lock_error_at >= 0)
      lock_error_after = lock_error_at;
    // a bad frame at the chosen tap restarts the count of clean frames
    expect_alignment(stage, last_end + DONE_LIMIT + realign_limit + (lock_error_at + 1) * FRAME_NS - $realtime,
                     lock_error_at >= 0);
    lock_error_after = -1;
    check(loss_changes - losses == (plant == "loss" ? 2 : 1),
          $sformatf("%s: %0d changes of alignment_loss_toggle, expected %0d", stage, loss_changes - losses,
                    plant == "loss" ? 2 : 1));
  endtask

  task automatic lose_lock(string stage, kind_t kinds [$], int lock_error_at = -1);
    int first;
    int losses = loss_changes;
    send_frames(kinds, first);
    expect_rescan(stage, sent[first + LOSS_RUN - 1].finish, losses, lock_error_at);
  endtask

  // Wait for a clean lane to align after a disturbance that ended at epoch
  task automatic align_after(string stage, real epoch, real limit, bit partial = 1'b0);
    scan_t scan;
    new_scan_epoch(epoch);
    lane_trusted = 1'b1;
    scan = expected_scan(lane_phase());
    arm_hooks(scan);
    expect_alignment(stage, limit, 1'b0, partial);
  endtask

  // Frame-done toggle at a receiver reset
  // done_early takes the toggle in the cycle before a frame's last word and
  // done_toggle copies it at the edge that writes the last word, while
  // done_tag and done_crc_ok are taken in the last-word cycle. The reset input
  // reaches the receiver's logic one sclk edge late, through reset_local. Each
  // case sets the cycle from which reset_local is high, counted from the
  // last-word cycle, and sends that frame with a CRC error, so that its
  // done_crc_ok differs from the frame before:
  //   -1  no toggle for the frame, bundle of the frame before
  //    0  one toggle at the edge that writes the last word, bundle of the frame before
  //   +1  one toggle at that edge, the frame's own tag with done_crc_ok low
  // Internal signals only place the cycles, and every check is on the ports.
  // The lane is moved while the reset is held, because the status monitor
  // restarts its count of clean frames only at a new tap or a toggle in reset.
  // A lane that starts publishing in the cycle before a last word has no case,
  // because it cannot be reached. The centre move holds the framer in HUNT, so
  // the lane enters TRACK unlocked and starts publishing on the verdict of a
  // good frame, two cycles after a last word. A reset release starts a scan.
  localparam int RESET_HOLD = 2 * FRAME_WORDS + 8;

  task automatic reset_at_last_word(int shift, real centre_tap);
    string      stage;
    directive_t directive;
    int         frame;
    logic [7:0] previous_tag;
    logic       previous_good;
    logic [7:0] own_tag;
    logic       own_good;
    logic [7:0] expected_tag;
    logic       expected_good;
    int         expected_toggles = shift < 0 ? 0 : 1;
    int         toggle_cycle = FRAME_WORDS + 1;
    int         reset_cycle = FRAME_WORDS + shift;
    int         last_word_cycle = -1;
    int         reset_first = -1;
    real        toggle_edge_time = 0.0;
    real        latency;
    logic       toggle_last;
    logic [8:0] bundle_last;
    int         frame_toggles = 0;
    int         first_toggle = -1;
    int         later_toggles = 0;
    int         bundle_changes = 0;
    int         bundle_cycle = -1;

    stage = shift < 0 ? "reset_local from the cycle before the last word" :
            shift == 0 ? "reset_local from the last-word cycle" : "reset_local from the cycle after the last word";
    check(aligned === 1'b1 && frame_lock === 1'b1,
          $sformatf("%s: aligned %0d frame_lock %0d before the reset, expected 1 1", stage, aligned, frame_lock));

    // send a frame with a CRC error after a clean one
    directive.kind = CRC_BAD;
    directive.tag  = 8'h00;
    directives.push_back(directive);
    while (directives.size() > 0)
      #(UI);
    frame         = sent.size() - 1;
    previous_tag  = sent[frame - 1].bits[207:200];
    previous_good = frame_good(sent[frame - 1].bits);
    own_tag       = sent[frame].bits[207:200];
    own_good      = frame_good(sent[frame].bits);
    expected_tag  = shift > 0 ? own_tag : previous_tag;
    expected_good = shift > 0 ? own_good : previous_good;

    // find the last-word cycle of the frame before, which is cycle 0
    wait_until(sent[frame].start);
    do
      @(negedge sclk);
    while (dut.last_word !== 1'b1);

    // Read every cycle at the falling edge of sclk, so that a change seen in
    // cycle c was made by the rising edge that starts it.
    for (int c = 1; c <= reset_cycle + RESET_HOLD; c++) begin
      @(negedge sclk);

      // assert the reset for the edge that starts reset_cycle
      if (c == reset_cycle - 1)
        reset = 1'b1;

      // note where the frame's last word and reset_local came
      if (last_word_cycle < 0 && dut.last_word === 1'b1)
        last_word_cycle = c;
      if (reset_first < 0 && dut.reset_local === 1'b1)
        reset_first = c;
      if (c == toggle_cycle)
        toggle_edge_time = sclk_last;

      // move the lane once the frame is decided
      if (c == toggle_cycle + 1)
        move_edge_to(centre_tap, 1'b0);

      // record toggles and bundle changes by the cycle they start
      if (c > 1 && done_toggle !== toggle_last) begin
        if (c <= toggle_cycle) begin
          frame_toggles++;
          if (first_toggle < 0)
            first_toggle = c;
        end else
          later_toggles++;
      end
      if (c > 1 && {done_tag, done_crc_ok} !== bundle_last) begin
        bundle_changes++;
        if (bundle_cycle < 0)
          bundle_cycle = c;
      end
      toggle_last = done_toggle;
      bundle_last = {done_tag, done_crc_ok};
    end
    wait_shift_applied();
    reset = 1'b0;

    // check that the counted cycles fell where intended
    latency = toggle_edge_time - sent[frame].finish;
    check(last_word_cycle == FRAME_WORDS && reset_first == reset_cycle && latency >= 0.0 && latency <= DONE_LIMIT,
          $sformatf("%s: last word in cycle %0d and reset_local from %0d, expected %0d and %0d, %0.2f ns late",
                    stage, last_word_cycle, reset_first, FRAME_WORDS, reset_cycle, latency));

    // check the toggle for the frame, then none while the reset is held
    check(frame_toggles == expected_toggles && (expected_toggles == 0 || first_toggle == toggle_cycle),
          $sformatf("%s: %0d toggles for the frame, first in cycle %0d, expected %0d in cycle %0d", stage,
                    frame_toggles, first_toggle, expected_toggles, toggle_cycle));
    check(later_toggles == 0, $sformatf("%s: %0d more toggles while the reset was held", stage, later_toggles));

    // check the bundle, which only the frame's own publication changes
    check(done_tag == expected_tag && done_crc_ok == expected_good &&
          bundle_changes == (shift > 0 ? 1 : 0) && (shift <= 0 || bundle_cycle == toggle_cycle),
          $sformatf("%s: done_tag %02h done_crc_ok %0d after %0d changes, expected %02h %0d (frame before %02h %0d)",
                    stage, done_tag, done_crc_ok, bundle_changes, expected_tag, expected_good, previous_tag,
                    previous_good));
    $display("tb_link: [%0.3f us] %s: toggle count %0d for tag %02h, done_tag %02h done_crc_ok %0d",
             $realtime / 1000.0, stage, frame_toggles, own_tag, done_tag, done_crc_ok);

    align_after(stage, $realtime, realign_limit);
  endtask

  // Phases are given as the tap at which the delayed bit edge is centred
  real phases [$] = '{20.3333, 63.5, 0.3333, 40.3333, 75.3333, 61.3333, 10.3333};

  // Coarse scan across a lane edge
  // This receiver scans four taps of one frame each, as the top-level
  // testbench builds it. Its lane edges lead the sampling edges by
  // COARSE_SAMPLE_NS, so taps 0, 32 and 64 take one bit and tap 96 the next.
  // Once it is aligned, each lane edge comes up to COARSE_LAG_NS late. Tap
  // 32, the centre of the taps that take one bit, keeps 1.2 ns against that
  // lag. Tap 48, the centre of a window run on across tap 96, keeps 0.8 ns.
  localparam int  COARSE_TAPS      = 4;
  localparam real COARSE_SAMPLE_NS = 2.0;
  localparam real COARSE_LAG_NS    = 1.0;
  localparam int  COARSE_REALIGN   = COARSE_TAPS * (1 + 12) + 36;
  localparam int  COARSE_WATCH     = 40;

  logic        coarse_reset = 1'b1;
  logic        coarse_pad = 1'b0;
  logic        coarse_toggle;
  logic [7:0]  coarse_tag;
  logic        coarse_crc_ok;
  logic        coarse_aligned;
  logic        coarse_loss;
  logic [6:0]  coarse_tap;
  logic [6:0]  coarse_width;
  logic [35:0] coarse_read_data;
  bit          coarse_lagging = 1'b0;
  bit          coarse_done = 1'b0;

  /* verilator lint_off PINCONNECTEMPTY */
  link_receiver #(
    .SCAN_TAPS   (COARSE_TAPS),
    .SCAN_FRAMES (1)
  ) coarse_dut (
    .eclk, .sclk, .reset(coarse_reset), .lane_pad(coarse_pad), .done_toggle(coarse_toggle),
    .done_tag(coarse_tag), .done_crc_ok(coarse_crc_ok), .aligned(coarse_aligned), .frame_offset(),
    .delay_bits(), .frame_lock(), .sample_tap(coarse_tap), .scan_width(coarse_width),
    .alignment_loss_toggle(coarse_loss), .clk_proc, .eb_read_address(6'd0), .eb_read_data(coarse_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Draw payloads and lags from a generator of their own, so that the main
  // cases see the same random sequence with or without this one.
  logic [31:0] coarse_random = 32'h1234_5678;

  function automatic logic [31:0] coarse_draw();
    coarse_random ^= coarse_random << 13;
    coarse_random ^= coarse_random >> 17;
    coarse_random ^= coarse_random << 5;
    return coarse_random;
  endfunction

  // Send clean frames with tags counting up
  initial begin
    real        base;
    longint     count = 0;
    logic [7:0] tag = 8'd0;
    wait (divider_reset === 1'b0);
    base = ECLK_START - COARSE_SAMPLE_NS + 64 * UI;
    forever begin
      logic [183:0] payload;
      logic [215:0] bits;
      for (int i = 0; i < 184; i += 32)
        payload[i +: 32] = coarse_draw();
      bits = {SYNC_PATTERN, tag, payload, crc16(CRC_INIT, {SYNC_PATTERN, tag, payload}, 200)};
      tag++;
      for (int i = FRAME_BITS - 1; i >= 0; i--) begin
        real when;
        when = base + count * UI;
        if (bits[i] != coarse_pad) begin
          if (coarse_lagging)
            when += (coarse_draw() % 1001) / 1000.0 * COARSE_LAG_NS;
          if (when > $realtime)
            #(when - $realtime);
          coarse_pad = bits[i];
        end
        count++;
      end
    end
  end

  // Count published frames, bad CRCs and alignment losses
  logic coarse_toggle_seen = 1'b0;
  logic coarse_loss_seen = 1'b0;
  int   coarse_published = 0;
  int   coarse_bad = 0;
  int   coarse_losses = 0;

  always @(posedge sclk) begin
    if (coarse_toggle !== coarse_toggle_seen) begin
      coarse_published++;
      if (coarse_crc_ok !== 1'b1)
        coarse_bad++;
    end
    if (coarse_loss !== coarse_loss_seen)
      coarse_losses++;
    coarse_toggle_seen = coarse_toggle;
    coarse_loss_seen = coarse_loss;
  end

  initial begin : coarse_case
    string state;
    real   start;
    int    published;
    int    bad;
    int    losses;
    wait (divider_reset === 1'b0);
    repeat (20) @(posedge sclk);
    coarse_reset <= 1'b0;
    start = $realtime;

    // align without lag
    while (coarse_aligned !== 1'b1 && $realtime < start + COARSE_REALIGN * FRAME_NS)
      @(posedge sclk);
    check(coarse_aligned === 1'b1,
          $sformatf("coarse scan: not aligned within %0d frame periods of the reset", COARSE_REALIGN));
    state = coarse_aligned === 1'b1 ? "aligned" : "not aligned";
    $display("tb_link: [%0.3f us] coarse scan: %s at tap %0d, scan width %0d, %0.1f frame periods after the reset",
             $realtime / 1000.0, state, coarse_tap, coarse_width, ($realtime - start) / FRAME_NS);

    // lag the lane edges and watch the published frames
    published = coarse_published;
    bad = coarse_bad;
    losses = coarse_losses;
    coarse_lagging = 1'b1;
    start = $realtime;
    wait_until(start + COARSE_WATCH * FRAME_NS);
    published = coarse_published - published;
    bad = coarse_bad - bad;
    losses = coarse_losses - losses;
    check(coarse_aligned === 1'b1 && losses == 0 && bad == 0 && published >= COARSE_WATCH - 1,
          $sformatf("coarse scan: with edges up to %0.1f ns late at tap %0d, %0d frames published, %0d with a bad CRC, %0d alignment losses",
                    COARSE_LAG_NS, coarse_tap, published, bad, losses));
    $display("tb_link: [%0.3f us] coarse scan: edges up to %0.1f ns late for %0d frame periods: %0d frames published, %0d bad, %0d losses, tap %0d",
             $realtime / 1000.0, COARSE_LAG_NS, COARSE_WATCH, published, bad, losses, coarse_tap);
    coarse_done = 1'b1;
  end

  // Phases without jitter, the first a tie of two windows
  real steady_phases [$] = '{63.5, 5.3333, 50.3333};

  // Phases after a skew change, and the drop that spoils a pass
  localparam real SKEW_PHASE  = 40.3333;
  localparam real DROP_PHASE  = 75.3333;
  localparam int  DROP_FRAMES = 48;

  int  sweep = 8;

  initial begin
    int    first;
    scan_t scan;
    int    losses;
    int    visits;
    int    ties = 0;
    real   back;
    real   dropped;
    int    dropped_tap;

    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("sweep=%d", sweep));
    trace = $test$plusargs("trace");
    realign_limit = (plant == "realign" ? 700 : REALIGN_FRAMES) * FRAME_NS;
    if (sweep > FRAME_BITS) sweep = FRAME_BITS;
    $display("tb_link: %0d taps of %0d frames, %0d slips of one bit%s", TAPS, SCAN_FRAMES, sweep,
             plant != "" ? {", planted fault ", plant} : "");

    // check the CRC against the specification's check value
    check(crc16(CRC_INIT, 200'h313233343536373839, 72) == (plant == "crcref" ? 16'h29B2 : 16'h29B1),
          "CRC of \"123456789\" is not 0x29B1");

    // every listed phase must leave each tap clearly inside or outside the eye
    foreach (phases[p]) begin
      scan = expected_scan(wrap(phases[p] * TAP_NS, UI));
      check(scan.margin >= (plant == "margin" ? 0.1 : MARGIN_NS) && scan.middle.size() == 1,
            $sformatf("phase %0.3f: margin %0.1f ps, %0d middle taps", phases[p], scan.margin * 1000.0,
                      scan.middle.size()));
    end

    // power-up with the first phase
    tag_count = 8'($urandom);
    lane_base = ECLK_START - wrap(phases[0] * TAP_NS, UI) + 48 * UI;
    sender_running = 1'b1;
    #30.1;
    divider_reset = 1'b0;

    // run the coarse scan case alone
    if ($test$plusargs("coarse_only")) begin
      wait (coarse_done);
      finish_run();
    end

    repeat (20) @(posedge sclk);
    reset <= 1'b0;
    @(posedge sclk);
    align_after("power-up", $realtime, plant == "time" ? 100.0e3 : realign_limit);
    check(word_edge >= (plant == "word" ? 64'd1 << 40 : 0), "no word edge seen on the deserializer");

    // traffic, single errors and runs of up to three bad frames
    losses = loss_changes;
    visits = aligned_rises;
    send_clean(12);
    send_frames('{CRC_BAD, CLEAN, PAYLOAD_BAD, CLEAN, SYNC_BAD, CLEAN, SYNC_CRC_BAD, CLEAN,
                  TAG_JUMP, CLEAN, CLEAN, TAG_JUMP, TAG_JUMP, CLEAN}, first);
    send_frames('{CRC_BAD, SYNC_BAD, PAYLOAD_BAD, plant == "three" ? CRC_BAD : CLEAN,
                  SYNC_CRC_BAD, CRC_BAD, SYNC_BAD, CLEAN,
                  SILENT, SILENT, SILENT, CLEAN, ALL_ONES, ALL_ONES, ALL_ONES, CLEAN,
                  TAG_JUMP, SILENT, CRC_BAD, CLEAN}, first);
    send_clean(10);
    check(aligned_seen === 1'b1 && aligned_rises == visits && loss_changes == losses,
          "single errors, tag jumps or runs of three bad frames cost the alignment");
    $display("tb_link: [%0.3f us] errors: %0d frames checked, aligned %0d, %0d losses", $realtime / 1000.0,
             frames_checked, aligned_seen, loss_changes - losses);

    // losses of frame lock, two with a bad frame among the sixteen clean frames
    lose_lock("four CRC errors", '{CRC_BAD, CRC_BAD, CRC_BAD, CRC_BAD}, 10);
    lose_lock("four silent frames", '{SILENT, SILENT, SILENT, SILENT}, 15);
    lose_lock("four mixed errors", '{SYNC_BAD, CRC_BAD, SYNC_CRC_BAD, ALL_ONES});

    // each phase after a receiver reset in traffic
    for (int p = 1; p < phases.size(); p++) begin
      losses = loss_changes;
      wait_frames(1);
      #($urandom_range(450));
      receiver_reset(RESET_CYCLES, phases[p]);
      align_after($sformatf("reset, edge at tap %0.2f", phases[p]), $realtime, realign_limit);
      check(loss_changes - losses == 1,
            $sformatf("reset while aligned: %0d changes of alignment_loss_toggle, expected one",
                      loss_changes - losses));
      send_clean(10);
    end

    // a small phase step inside the eye, then one onto the sampling point
    losses = loss_changes;
    lane_trusted = plant != "step";
    move_edge_to(plant == "step" ? dut.input_delay.tap + 0.3333 : lane_phase() / TAP_NS + 3.0, 1'b1);
    wait_shift_applied();
    send_clean(30);
    check(aligned_seen === 1'b1 && loss_changes == losses,
          "a phase step of three taps inside the eye cost the alignment");
    $display("tb_link: [%0.3f us] phase step inside the eye: aligned %0d, %0d losses", $realtime / 1000.0,
             aligned_seen, loss_changes - losses);

    lane_trusted = 1'b0;
    move_edge_to(dut.input_delay.tap + 0.3333, 1'b1);
    wait_shift_applied();
    back = $realtime;
    wait_until(back + 6 * FRAME_NS);
    check(aligned_seen === 1'b0 && aligned_fall > back,
          "a phase step onto the sampling point did not cost the alignment");
    align_after("phase step onto the sampling point", back, PASS_LIMIT);
    check(loss_changes - losses == 1,
          $sformatf("phase step: %0d changes of alignment_loss_toggle, expected one", loss_changes - losses));

    // a reset in the middle of a scan, released just before a frame starts
    send_frames('{CRC_BAD, CRC_BAD, CRC_BAD, CRC_BAD}, first);
    wait_for_tap(plant == "midscan" ? TAPS : 50, PASS_LIMIT);
    check(aligned_seen === 1'b0 && dut.input_delay.tap >= 50 && plant != "midscan",
          "the scan after four CRC errors never reached tap 50");
    receiver_reset(RESET_CYCLES, -1.0, sent[sent.size() - 1].finish);
    align_after("reset during a scan", $realtime, realign_limit);

    // a lane that is absent for part of a pass, low and then high
    for (int level = 0; level < 2; level++) begin
      automatic string name = level == 0 ? "lane low" : "lane high";
      silent_mode = plant != "absent";
      silent_kind = level == 0 ? SILENT : ALL_ONES;
      wait_frames(6);
      check(aligned_seen === 1'b0, $sformatf("%s: still aligned after six frames", name));
      wait_for_tap(1, PASS_LIMIT);
      wait_for_tap(60, PASS_LIMIT);
      silent_mode = 1'b0;
      back = sent[sent.size() - 1].finish;
      wait_until(back);
      $display("tb_link: [%0.3f us] %s: returned at tap %0d", $realtime / 1000.0, name, dut.input_delay.tap);
      align_after($sformatf("%s for part of a pass", name), back, 2 * PASS_LIMIT);
    end

    // a skew change of two UI onto another phase
    losses = loss_changes;
    change_skew(SKEW_PHASE, 2);
    back = $realtime;
    wait_until(back + 6 * FRAME_NS);
    check(aligned_seen === 1'b0 && aligned_fall > back, "skew change: still aligned six frames after it");
    align_after("skew change of 2 UI", back, realign_limit);
    check(loss_changes - losses == 1,
          $sformatf("skew change: %0d changes of alignment_loss_toggle, expected one", loss_changes - losses));
    send_clean(10);

    // Change the skew again, and drop the lane for part of the pass that
    // follows, once the scan is inside the widest window. The pass must be
    // thrown away and the alignment must come from the next one, within the
    // rest of a pass and the realignment time of the return.
    losses = loss_changes;
    change_skew(DROP_PHASE, 1);
    wait_frames(6);
    check(aligned_seen === 1'b0, "drop inside a pass: still aligned six frames after the skew change");
    scan = expected_scan(lane_phase());
    wait_for_tap(scan.low + scan.width / 3, PASS_LIMIT);
    check(aligned_seen === 1'b0 && dut.input_delay.tap >= scan.low + scan.width / 3,
          $sformatf("drop inside a pass: the scan never reached tap %0d", scan.low + scan.width / 3));
    dropped = $realtime;
    dropped_tap = dut.input_delay.tap;
    silent_mode = 1'b1;
    silent_kind = SILENT;
    wait_frames(DROP_FRAMES);
    silent_mode = 1'b0;
    back = sent[sent.size() - 1].finish;
    wait_until(back);
    check(taps_within(dropped, back) > 0,
          $sformatf("drop inside a pass: no tap lay wholly within the drop from tap %0d", dropped_tap));
    $display("tb_link: [%0.3f us] drop inside a pass: dropped at tap %0d, returned at tap %0d", $realtime / 1000.0,
             dropped_tap, dut.input_delay.tap);
    align_after("drop inside a pass", back,
                back + (TAPS * (SCAN_FRAMES + 12) + 8) * FRAME_NS + realign_limit - $realtime);
    if (aligned_seen === 1'b1)
      check(end_arrivals(back, aligned_rise) >= (plant == "spoil" ? 3 : 2),
            $sformatf("drop inside a pass: %0d passes ended between the return and the alignment, expected %0d",
                      end_arrivals(back, aligned_rise), plant == "spoil" ? 3 : 2));
    check(loss_changes - losses == 1,
          $sformatf("drop inside a pass: %0d changes of alignment_loss_toggle, expected one", loss_changes - losses));
    send_clean(10);

    // no tap passes
    corrupt_mode = plant != "corrupt";
    wait_frames(6);
    visits = end_visits;
    back = $realtime;
    wait_until(back + PASS_LIMIT);
    check(aligned_seen === 1'b0 && aligned_fall < back, "aligned while every frame had a CRC error");
    check(end_visits - visits >= (plant == "sweeps" ? 200 : 2),
          $sformatf("every frame bad: %0d scans reached the last tap in 1 ms, expected at least %0d",
                    end_visits - visits,
                    plant == "sweeps" ? 200 : 2));
    $display("tb_link: [%0.3f us] every frame bad: %0d scans reached the last tap in 1 ms", $realtime / 1000.0,
             end_visits - visits);
    corrupt_mode = 1'b0;
    back = sent[sent.size() - 1].finish;
    wait_until(back);
    recovery_tap = dut.input_delay.tap;
    align_after("clean after every frame bad", back, 2 * PASS_LIMIT, 1'b1);
    send_clean(4);
    recovery_tap = -1;

    // no frame lock within eight frames at the chosen tap
    send_frames('{CRC_BAD, CRC_BAD, CRC_BAD, CRC_BAD}, first);
    wait_until(sent[first + LOSS_RUN - 1].finish + FRAME_NS);
    new_scan_epoch($realtime);
    scan = expected_scan(lane_phase());
    arm_hooks(scan);
    hook_frame = -1;
    silence_frames = 12;
    silence_after = 0;
    while (hook_frame < 0 && $realtime < sent[first].start + PASS_LIMIT)
      @(posedge sclk);
    check(hook_frame >= 0, "silence at the chosen tap: the scan never chose the expected tap");
    if (hook_frame >= 0) begin
      automatic real chosen = sent[hook_frame].start;
      if (trace)
        $display("trace hook frame %0d start %0.3f now %0.3f tap %0d", hook_frame, chosen, $realtime,
                 dut.input_delay.tap);
      wait_until(chosen + 11 * FRAME_NS);
      check(aligned_seen === 1'b0 &&
            first_move_after(chosen + FRAME_NS) <= chosen + (plant == "silence" ? 1 : 10) * FRAME_NS,
            $sformatf("silence at the chosen tap: the first move came %0.1f frames after the silence started",
                      (first_move_after(chosen + FRAME_NS) - chosen) / FRAME_NS));
      wait_until(sent[hook_frame + silence_frames - 1].finish);
      align_after("after silence at the chosen tap", $realtime, 2 * PASS_LIMIT);
    end
    silence_after = -1;
    silence_frames = 0;

    // Send the lane without jitter from each reset, so that every tap passes
    // and only the moved frame at a lane edge can end a window.
    jitter = 0.0;
    foreach (steady_phases[p]) begin
      automatic string stage = $sformatf("no jitter, edge at tap %0.2f", steady_phases[p]);
      automatic string windows = "";
      automatic int    failing = 0;
      scan = expected_scan(wrap(steady_phases[p] * TAP_NS, UI));
      foreach (scan.pass[t])
        failing += scan.pass[t] ? 0 : 1;
      foreach (scan.window_low[w])
        windows = {windows, $sformatf(" %0d to %0d,", scan.window_low[w], scan.window_high[w])};
      ties += scan.tie ? 1 : 0;
      check(failing == 0 && scan.window_low.size() >= 2,
            $sformatf("%s: %0d failing taps and %0d windows, expected none and at least two", stage, failing,
                      scan.window_low.size()));
      $display("tb_link: [%0.3f us] %s: windows%s", $realtime / 1000.0, stage, windows.substr(0, windows.len() - 2));

      losses = loss_changes;
      wait_frames(1);
      #($urandom_range(450));
      receiver_reset(RESET_CYCLES, steady_phases[p]);
      align_after(stage, $realtime, realign_limit);
      check(loss_changes - losses == 1,
            $sformatf("%s: %0d changes of alignment_loss_toggle, expected one", stage, loss_changes - losses));
      send_clean(10);
    end
    check(ties > 0, "no jitter: no phase gave two widest windows");
    jitter = JITTER_NS;

    // word and frame alignment at each bit offset
    for (int s = 0; s < sweep; s++) begin
      longint slip_bit;
      losses = loss_changes;
      pending_slip = 1;
      while (pending_slip != 0)
        #(UI);
      slip_bit = bit_count - 1;
      expect_rescan($sformatf("slip to offset %0d", s + 1), bit_start(slip_bit + LOSS_RUN * FRAME_BITS), losses);
      send_clean(4);
    end

    // frame-done toggle with a reset around a last word
    reset_at_last_word(-1, 30.3333);
    reset_at_last_word(0, 5.3333);
    reset_at_last_word(1, 45.3333);

    $display("tb_link: [%0.3f us] end of the cases", $realtime / 1000.0);
    $display("tb_link: frames checked %0d, buffer words %0d, late reads %0d (%0d skipped)",
             frames_checked, eb_reads_checked, late_reads_checked, late_reads_skipped);
    $display("tb_link: done latency %0.2f to %0.2f ns", latency_low, latency_high);
    $display("tb_link: frame_offset 0 to 3 in %0d %0d %0d %0d frames, delay_bits 0 to 3 in %0d %0d %0d %0d",
             offset_count[0], offset_count[1], offset_count[2], offset_count[3],
             delay_count[0], delay_count[1], delay_count[2], delay_count[3]);
    begin
      int covered = 0;
      foreach (offset_covered[i]) covered += offset_covered[i];
      $display("tb_link: %0d of %0d frame positions against the word clock aligned and checked", covered, FRAME_BITS);
      if (sweep == FRAME_BITS || plant == "positions")
        check(covered == FRAME_BITS, $sformatf("%0d frame positions covered, expected all", covered));
    end
    check(late_reads_missed == 0, $sformatf("%0d late buffer reads missed their cycle", late_reads_missed));
    check(coarse_done, "the coarse scan case did not finish");
    check(frames_checked > 0 && eb_reads_checked > 0 && late_reads_checked > 0, "no frame or buffer word was checked");
    finish_run();
  end

  // Limit the simulated time
  initial begin
    #((30.0 + 0.5 * FRAME_BITS) * 1.0e6);
    check(1'b0, "simulated time limit reached");
    finish_run();
  end

endmodule
