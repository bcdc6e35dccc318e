// Output framer and serializers

module output_framer
  import slt_pkg::*;
#(
  parameter int LEFT_LANES = 18
) (
  // processing side
  input  logic                    clk_proc,
  input  logic                    reset_proc,
  input  logic                    timeline_locked,
  input  logic                    relock_toggle,
  input  logic [4:0]              reference_lane,
  input  logic                    event_valid,
  input  logic [7:0]              event_tag,
  input  logic                    ranked_valid,
  input  logic [PAYLOAD_BITS-1:0] ranked_payloads [NUM_OUT_LANES],

  // receiver frame-done toggles and frame bit offsets, each on its own side's sclk
  input  logic                    sclk_left,
  input  logic [NUM_LANES-1:0]    done_toggle,
  input  logic [1:0]              frame_offset [NUM_LANES],

  // output side
  input  logic                    eclk_right,
  input  logic                    sclk_right,
  input  logic                    reset_output,
  input  logic                    serializer_reset,
  output logic [NUM_OUT_LANES-1:0] lane_out,
  output logic                    lane_out_clock,
  output logic                    output_locked
);

  // Launch timing in UI from the last bit of the reference frame at the pad.
  // A lane with frame offset 0 toggles done_toggle 11 UI after that bit. On a
  // right lane the first sclk_right stage holds it 4 UI later, the lock edge
  // comes 16 UI after that, and a word leaves the pin 12 UI after its
  // timeline position. RECEIVER_UI holds while the receiver samples within
  // the first UI of its delay line.
  localparam int RECEIVER_UI   = 11;
  localparam int CAPTURE_UI    = 4;
  localparam int LOCK_UI       = 16;
  localparam int SERIALIZER_UI = 12;
  localparam int LAUNCH_UI     = LATENCY_WORDS * WORD_BITS - RECEIVER_UI - CAPTURE_UI - LOCK_UI
                                 - SERIALIZER_UI;

  localparam int HEADER_WORDS      = 4;
  localparam int CRC_WORDS         = 4;
  localparam int LAST_WORD         = FRAME_WORDS - 1;
  localparam int POSITION_BITS     = $clog2(FRAME_WORDS);

  if (NUM_LANES % 6 != 0) begin : g_check_groups
    $error("output_framer: %0d lanes do not form groups of six", NUM_LANES);
  end
  if (LAUNCH_UI < WORD_BITS + 5) begin : g_check_launch
    $error("output_framer: a launch %0d UI after the frame end is too early", LAUNCH_UI);
  end

  // Timeline position at the lock edge that puts word 0 launch_ui later
  function automatic logic [POSITION_BITS-1:0] lock_position(input int launch_ui);
    return POSITION_BITS'((FRAME_WORDS - (launch_ui / WORD_BITS) % FRAME_WORDS) % FRAME_WORDS);
  endfunction

  // Processing side

  // Publish each event's tag half an event before its header is chosen,
  // at POS_FEATURES, so that a tag is never taken by the frame before its own.
  localparam int TAG_DELAY = POS_FEATURES - POS_EVENT;

  logic [$clog2(TAG_DELAY+1)-1:0] tag_delay;
  logic [7:0]                     tag_buffer;
  logic                           tag_toggle;
  logic                           payload_toggle;

  // Keep the toggles through a processing reset, because clearing one
  // would send a false handshake to sclk_right.
  initial begin
    tag_toggle     = 1'b0;
    payload_toggle = 1'b0;
  end

  always_ff @(posedge clk_proc)
    if (reset_proc)
      tag_delay <= '0;
    else if (event_valid && timeline_locked)
      tag_delay <= ($bits(tag_delay))'(TAG_DELAY);
    else if (tag_delay != 0) begin
      tag_delay <= tag_delay - 1'b1;
      if (tag_delay == 1) begin
        tag_buffer <= event_tag;
        tag_toggle <= !tag_toggle;
      end
    end

  // Write the output buffer at POS_OUTPUT
  logic [PAYLOAD_BITS-1:0] payload_buffer [NUM_OUT_LANES];
  logic [7:0]              payload_tag;

  always_ff @(posedge clk_proc)
    if (ranked_valid && timeline_locked && !reset_proc) begin
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        payload_buffer[lane] <= ranked_payloads[lane];
      payload_tag    <= event_tag;
      payload_toggle <= !payload_toggle;
    end

  // Synchronize the qualifiers into sclk_right
  logic [1:0] tag_sync;
  logic [1:0] payload_sync;
  logic [1:0] locked_sync;
  logic [1:0] relock_sync;
  logic       tag_seen;
  logic       payload_seen;
  logic       relock_seen;

  initial begin
    relock_sync = '0;
    relock_seen = 1'b0;
  end

  always_ff @(posedge sclk_right) begin
    tag_sync     <= {tag_sync[0], tag_toggle};
    payload_sync <= {payload_sync[0], payload_toggle};
    locked_sync  <= {locked_sync[0], timeline_locked};
    relock_sync  <= {relock_sync[0], relock_toggle};
    tag_seen     <= tag_sync[1];
    payload_seen <= payload_sync[1];
    relock_seen  <= relock_sync[1];
  end

  // Side phase detector
  // sclk_left and sclk_right have their edges on the same grid, together
  // or half a word apart, so neither can sample the other cleanly. Their
  // divide-by-two beats are compared on clk_proc instead, whose edges fall
  // at five or seven spread phases of a word. The XOR holds still when the
  // sides are in phase and is high half of the time when they are not.
  localparam int SAMPLE_BITS = 8;

  logic                   left_beat;
  logic                   right_beat;
  logic [1:0]             beat_sample;
  logic [SAMPLE_BITS-1:0] sample_count;
  logic [SAMPLE_BITS-1:0] high_count;
  logic                   apart_measured;
  logic                   phase_toggle;

  initial begin
    left_beat      = 1'b0;
    right_beat     = 1'b0;
    sample_count   = '0;
    high_count     = '0;
    apart_measured = 1'b0;
    phase_toggle   = 1'b0;
  end

  always_ff @(posedge sclk_left)
    left_beat <= !left_beat;

  always_ff @(posedge sclk_right)
    right_beat <= !right_beat;

  // Count high samples over 255 cycles and call the sides apart between a
  // quarter and three quarters
  always_ff @(posedge clk_proc) begin
    beat_sample    <= {beat_sample[0], left_beat ^ right_beat};
    sample_count   <= sample_count + 1'b1;
    if (sample_count == '1) begin
      apart_measured <= high_count >= SAMPLE_BITS'(64) && high_count < SAMPLE_BITS'(192);
      phase_toggle   <= !phase_toggle;
      high_count     <= SAMPLE_BITS'(beat_sample[1]);
    end else begin
      high_count <= high_count + SAMPLE_BITS'(beat_sample[1]);
    end
  end

  // Copy the output reset for the timeline
  // The copy is kept apart from the serializers' own copies, so the output
  // reset stays a short local net in each.
  logic reset_local;

  (* keep *)
  always_ff @(posedge sclk_right)
    reset_local <= reset_output;

  // Take the detector result into sclk_right
  logic [2:0] phase_sync;
  logic       phase_known;
  logic       sides_apart;

  always_ff @(posedge sclk_right) begin
    phase_sync <= {phase_sync[1:0], phase_toggle};
    if (reset_local)
      phase_known <= 1'b0;
    else if (phase_sync[2] != phase_sync[1]) begin
      sides_apart <= apart_measured;
      phase_known <= 1'b1;
    end
  end

  // Synchronize the frame-done toggles
  // The left toggles are first retimed on sclk_left next to the capture
  // flip-flops, so that the crossing sees the clock phase and not the route
  // across the die. Both sclk_right edges then take them with no logic in
  // between, and the edge that is half a word away from sclk_left is used:
  // the falling edge when the sides are in phase, else the rising edge.
  // The floorplan binds done_left, done_fall and done_rise to a small block
  // at the left edge, because the crossing has no timing constraint that
  // would hold them together. done_taken follows through its half-cycle
  // path from done_fall.
  logic [LEFT_LANES-1:0]           done_left;
  logic [LEFT_LANES-1:0]           done_fall;
  logic [LEFT_LANES-1:0]           done_rise;
  logic [LEFT_LANES-1:0]           done_taken;
  logic                            capture_fall;
  logic [NUM_LANES-LEFT_LANES-1:0] done_meta;
  logic [NUM_LANES-1:0]            done_all;

  always_ff @(posedge sclk_left)
    done_left <= done_toggle[LEFT_LANES-1:0];

  always_ff @(negedge sclk_right)
    done_fall <= done_left;

  always_ff @(posedge sclk_right) begin
    done_rise  <= done_left;
    done_taken <= capture_fall ? done_fall : done_rise;
    done_meta  <= done_toggle[NUM_LANES-1:LEFT_LANES];
  end

  assign done_all = {done_meta, done_taken};

  // Pending tag and payload
  logic [7:0] next_tag;
  logic       tag_pending;
  logic       payload_pending;

  // Launch choices
  // Every bit of frame offset makes the receiver one UI later. A left toggle
  // spends a word in the retiming stage, and half a word more when it is
  // taken on the rising edge. The launch is set to the UI by a word position
  // and a shift of 0 to 3 UI.
  logic [POSITION_BITS-1:0] launch_positions [16];
  logic [1:0]               launch_shifts [16];

  for (genvar choice = 0; choice < 16; choice++) begin : g_launch
    localparam int OFFSET = choice % 4;
    localparam bit LATE   = choice / 4 % 2 == 1;
    localparam bit LEFT   = choice / 8 == 1;
    localparam int UI     = LAUNCH_UI - OFFSET - (LEFT ? WORD_BITS : 0) - (LATE ? 2 : 0);

    assign launch_positions[choice] = lock_position(UI);
    assign launch_shifts[choice]    = 2'(UI % WORD_BITS);
  end

  // Output timeline
  // The timeline runs from reset and jumps once, when it takes the phase of
  // the reference lane.
  typedef enum logic [2:0] {WAIT_TIMELINE, SELECT, SETTLE, WATCH, LAUNCH, LOCKED} lock_t;

  localparam int GROUP_LANES = 6;
  localparam int GROUPS      = NUM_LANES / GROUP_LANES;

  lock_t                    lock_state;
  logic [4:0]               reference;
  logic [2:0]               reference_group;
  logic [2:0]               reference_member;
  logic [GROUPS-1:0]        group_toggle;
  logic [1:0]               group_offset [GROUPS];
  logic                     reference_toggle;
  logic                     reference_last;
  logic [1:0]               reference_offset;
  logic                     left;
  logic                     late;
  logic [1:0]               settle;
  logic [POSITION_BITS-1:0] launch_position;
  logic [1:0]               launch_shift;
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] position_next;
  logic                     lock_now;

  // Select the reference lane in two registered steps, the member of each
  // group of six lanes and then the group. The group step stands where a
  // second synchronizer stage stood, so the toggle keeps its latency. The
  // offset is read only once the toggle has been seen to change, long after
  // the receiver set it.
  always_ff @(posedge sclk_right) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_toggle[group] <= done_all[GROUP_LANES * group + 32'(reference_member)];
      group_offset[group] <= frame_offset[GROUP_LANES * group + 32'(reference_member)];
    end
    reference_toggle <= group_toggle[reference_group];
    reference_last   <= reference_toggle;
    reference_offset <= group_offset[reference_group];
  end

  assign lock_now = lock_state == WATCH && reference_toggle != reference_last;

  always_comb
    if (reset_local)
      position_next = '0;
    else if (lock_state == LAUNCH)
      position_next = launch_position;
    else if (position == POSITION_BITS'(LAST_WORD))
      position_next = '0;
    else
      position_next = position + 1'b1;

  always_ff @(posedge sclk_right)
    if (reset_local) begin
      lock_state   <= WAIT_TIMELINE;
      capture_fall <= 1'b0;
      launch_shift <= '0;
    end else begin
      case (lock_state)
        WAIT_TIMELINE:
          if (locked_sync[1] && phase_known) begin
            reference        <= reference_lane;
            reference_group  <= 3'(reference_lane / 5'(GROUP_LANES));
            reference_member <= 3'(reference_lane % 5'(GROUP_LANES));
            lock_state       <= SELECT;
          end

        // choose the capture edge and let the toggle pipeline refill
        SELECT: begin
          left         <= reference < 5'(LEFT_LANES);
          capture_fall <= reference < 5'(LEFT_LANES) && !sides_apart;
          late         <= reference < 5'(LEFT_LANES) && sides_apart;
          settle       <= '0;
          lock_state   <= SETTLE;
        end
        SETTLE: begin
          settle <= settle + 1'b1;
          if (settle == 2'd3)
            lock_state <= WATCH;
        end

        WATCH:
          if (lock_now) begin
            launch_position <= launch_positions[{left, late, reference_offset}];
            launch_shift    <= launch_shifts[{left, late, reference_offset}];
            lock_state      <= LAUNCH;
          end
        default:
          lock_state <= LOCKED;
      endcase

      // Measure again when the processing timeline takes a new phase
      if (relock_sync[1] != relock_seen)
        lock_state <= WAIT_TIMELINE;
    end

  always_ff @(posedge sclk_right)
    position <= position_next;

  assign output_locked = lock_state == LOCKED;

  // Choose the header tag at word 0 and the payload at word 2. Tags and
  // payloads that cross before the timeline has its phase are dropped,
  // because the jump at lock would pair them with the wrong frame.
  logic [7:0] header_tag;
  logic       accept_next;

  assign accept_next = payload_pending && payload_tag == header_tag;

  always_ff @(posedge sclk_right)
    if (reset_local) begin
      header_tag      <= '1;
      tag_pending     <= 1'b0;
      payload_pending <= 1'b0;
    end else begin
      if (tag_seen != tag_sync[1] && output_locked) begin
        next_tag    <= tag_buffer;
        tag_pending <= 1'b1;
      end else if (position == '0)
        tag_pending <= 1'b0;

      if (position == '0)
        header_tag <= tag_pending ? next_tag : header_tag + 1'b1;

      if (payload_seen != payload_sync[1] && output_locked)
        payload_pending <= 1'b1;
      else if (position == POSITION_BITS'(HEADER_WORDS - 2))
        payload_pending <= 1'b0;
    end

  // Choose the header nibble of the next word
  logic [WORD_BITS-1:0] next_nibble;

  always_comb
    case (position_next[1:0])
      2'd0:    next_nibble = SYNC_PATTERN[7:4];
      2'd1:    next_nibble = SYNC_PATTERN[3:0];
      2'd2:    next_nibble = header_tag[7:4];
      default: next_nibble = header_tag[3:0];
    endcase

  // Serialize the four lanes
  logic [WORD_BITS-1:0] lane_word [NUM_OUT_LANES];

  for (genvar lane = 0; lane < NUM_OUT_LANES; lane++) begin : g_lane
    // Decode the next word position for this lane
    // Each lane keeps its own copy of the decode, the payload select and the
    // reset, because one copy would drive the payload registers of all four
    // lanes.
    logic                 lane_reset;
    logic                 header_word;
    logic                 crc_word;
    logic                 first_word;
    logic                 load_payload;
    logic                 accept_payload;
    logic [WORD_BITS-1:0] header_nibble;

    (* keep *)
    always_ff @(posedge sclk_right) begin
      lane_reset    <= reset_output;
      header_word   <= position_next < POSITION_BITS'(HEADER_WORDS);
      crc_word      <= position_next > POSITION_BITS'(LAST_WORD - CRC_WORDS);
      first_word    <= position_next == '0;
      load_payload  <= position_next == POSITION_BITS'(HEADER_WORDS - 1);
      header_nibble <= next_nibble;
    end

    // Send the payload only with the tag already in the header
    (* keep *)
    always_ff @(posedge sclk_right)
      if (reset_local)
        accept_payload <= 1'b0;
      else if (position == POSITION_BITS'(HEADER_WORDS - 2))
        accept_payload <= accept_next;

    frame_serializer serializer (
      .sclk          (sclk_right),
      .reset         (lane_reset),
      .header_word   (header_word),
      .crc_word      (crc_word),
      .first_word    (first_word),
      .load_payload  (load_payload),
      .shift         (launch_shift),
      .header_nibble (header_nibble),
      .payload       (accept_payload ? payload_buffer[lane] : '0),
      .word          (lane_word[lane])
    );

    ODDRX2F gearing (
      .SCLK (sclk_right),
      .ECLK (eclk_right),
      .RST  (serializer_reset),
      .D0   (lane_word[lane][3]),
      .D1   (lane_word[lane][2]),
      .D2   (lane_word[lane][1]),
      .D3   (lane_word[lane][0]),
      .Q    (lane_out[lane])
    );
  end

  // Forward the clock through an identical cell
  ODDRX2F clock_gearing (
    .SCLK (sclk_right),
    .ECLK (eclk_right),
    .RST  (serializer_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (lane_out_clock)
  );

endmodule
