// Processing domain registers

module processing_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        power_up_reset,
  input  logic        event_start,

  input  logic        request,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] write_data,
  output logic        ack,
  output logic        error,
  output logic [31:0] read_data,

  input  logic [29:0] lane_aligned,
  input  logic [29:0] emptied_mask,
  input  logic [31:0] event_count,
  input  logic        timeline_locked,
  input  logic [4:0]  reference_lane,
  input  logic [7:0]  expected_tag,
  input  logic        match_valid,
  input  logic        dense,

  output logic [7:0]  track_window,
  output logic [7:0]  jet_cone
);

  localparam logic [15:0] TRACK_WINDOW = 16'h0010;
  localparam logic [15:0] JET_CONE     = 16'h0011;
  localparam logic [15:0] LANE_ALIGNED = 16'h0020;
  localparam logic [15:0] LANE_EMPTIED = 16'h0021;
  localparam logic [15:0] EVENT_COUNT  = 16'h0022;
  localparam logic [15:0] TIMELINE     = 16'h0023;
  localparam logic [15:0] DENSE_EVENTS = 16'h0024;

  // Clamp a written window to eight bits
  logic [7:0] clamped;

  assign clamped = write_data > 32'd255 ? 8'd255 : write_data[7:0];

  // Take the processing reset on a clock edge
  // The synchronizer asserts it at any time, so a write and its answer that
  // decided on it directly could each see it at a different edge.
  logic reset_taken;

  initial reset_taken = 1'b1;

  always_ff @(posedge clk)
    reset_taken <= reset;

  // Keep the stored values through a processing reset, only power-up sets them
  logic [7:0] track_window_stored;
  logic [7:0] jet_cone_stored;

  always_ff @(posedge clk or posedge power_up_reset) begin
    if (power_up_reset) begin
      track_window_stored <= 8'd32;
      jet_cone_stored     <= 8'd128;
      track_window        <= 8'd32;
      jet_cone            <= 8'd128;
    end else begin
      if (request && write && !reset_taken) begin
        if (address == TRACK_WINDOW)
          track_window_stored <= clamped;
        if (address == JET_CONE)
          jet_cone_stored <= clamped;
      end

      if (event_start) begin
        track_window <= track_window_stored;
        jet_cone     <= jet_cone_stored;
      end
    end
  end

  // Count dense events, saturating
  // A write in the cycle of a count leaves 1, so no event is lost.
  logic [31:0] dense_events;
  logic        dense_counted;

  assign dense_counted = match_valid && dense;

  always_ff @(posedge clk)
    if (reset_taken)
      dense_events <= '0;
    else if (request && write && address == DENSE_EVENTS)
      dense_events <= 32'(dense_counted);
    else if (dense_counted && dense_events != '1)
      dense_events <= dense_events + 32'd1;

  // Answer the owned addresses one cycle after the request
  always_ff @(posedge clk) begin
    ack       <= 1'b0;
    error     <= 1'b0;
    read_data <= '0;
    if (request && !reset_taken) begin
      ack <= 1'b1;
      case (address)
        TRACK_WINDOW: read_data <= write ? '0 : {24'd0, track_window_stored};
        JET_CONE:     read_data <= write ? '0 : {24'd0, jet_cone_stored};
        LANE_ALIGNED: read_data <= {2'd0, lane_aligned};
        LANE_EMPTIED: read_data <= {2'd0, emptied_mask};
        EVENT_COUNT:  read_data <= event_count;
        TIMELINE:     read_data <= {8'd0, expected_tag, 7'd0, reference_lane, 3'd0, timeline_locked};
        DENSE_EVENTS: read_data <= write ? '0 : dense_events;
        default:      ack <= 1'b0;
      endcase
      if (write && address >= LANE_ALIGNED && address <= TIMELINE) begin
        error     <= 1'b1;
        read_data <= '0;
      end
    end
  end

endmodule
