// RGMII answer frame transmitter

module rgmii_transmitter (
  input  logic        clk_eth,
  input  logic        reset,

  input  logic        response_write,
  input  logic [9:0]  response_address,
  input  logic [7:0]  response_data,
  input  logic        send,
  input  logic [10:0] frame_bytes,
  input  logic [10:0] stream_start,
  output logic        stream_read,
  input  logic [7:0]  stream_data,
  output logic        busy,
  output logic        sent,

  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        rgmii_txc
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;

  // Frames start at buffer address 2, so that the answers of a UDP
  // request start on an eight-byte boundary after the 46 header bytes
  localparam logic [9:0] FRAME_BASE = 10'd2;

  logic in_reset;

  control_synchronizer #(.INIT(1'b1)) reset_sync (
    .clk (clk_eth),
    .in  (reset),
    .out (in_reset)
  );

  // Answer buffer, two cycles from address to data
  logic [9:0] read_address;
  logic [7:0] read_data;

  control_ram #(.ADDRESS_BITS(10)) responses (
    .write_clock   (clk_eth),
    .write         (response_write),
    .write_address (response_address),
    .write_data    (response_data),
    .read_clock    (clk_eth),
    .read          (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Step through preamble, frame, FCS and gap. The buffer bytes come
  // first, then the stream, then the padding.
  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, CHECK, GAP} state_t;

  typedef enum logic [2:0] {QUIET, PREAMBLE_BYTE, SFD_BYTE, BUFFER, STREAM, PAD, FCS} field_t;

  state_t      state;
  logic [3:0]  index;
  logic [10:0] buffer_left;
  logic [10:0] stream_left;
  logic        buffer_more;
  logic        stream_more;
  logic        framing;
  logic [10:0] frame_left;
  logic [10:0] frame_held;
  logic [10:0] frame_padded;
  logic [10:0] stream_held;
  logic        idle;
  logic        preamble;
  field_t      field;

  assign busy = state != IDLE;

  // Start idle with no frame reported sent
  initial begin
    state    = IDLE;
    idle     = 1'b1;
    preamble = 1'b0;
    framing  = 1'b0;
    index    = '0;
    sent     = 1'b0;
  end

  always_comb begin
    case (state)
      PREAMBLE: field = index == 4'd7 ? SFD_BYTE : PREAMBLE_BYTE;
      FRAME:    field = buffer_more ? BUFFER : stream_more ? STREAM : PAD;
      CHECK:    field = FCS;
      default:  field = QUIET;
    endcase
  end

  assign stream_read = framing && !buffer_more && stream_more && !in_reset;

  // Mirror the state in flags. idle, preamble and framing follow
  // the state as registers and alone enable the wide registers below, which
  // keeps the state decode off their clock enables. Those registers load in
  // every cycle of their state, and in reset too, because each is read only
  // in a later state.
  always_ff @(posedge clk_eth) begin
    sent <= 1'b0;

    if (in_reset) begin
      state    <= IDLE;
      idle     <= 1'b1;
      preamble <= 1'b0;
      framing  <= 1'b0;
    end else begin
      index <= index + 1'b1;
      case (state)
        IDLE: begin
          index <= '0;
          if (send) begin
            state    <= PREAMBLE;
            idle     <= 1'b0;
            preamble <= 1'b1;
          end
        end

        PREAMBLE:
          if (index == 4'd7) begin
            state    <= FRAME;
            preamble <= 1'b0;
            framing  <= 1'b1;
          end

        FRAME: begin
          index <= '0;
          if (frame_left == 0) begin
            state   <= CHECK;
            framing <= 1'b0;
          end
        end

        CHECK:
          if (index == 4'd3) begin
            index <= '0;
            sent  <= 1'b1;
            state <= GAP;
          end

        GAP:
          if (index == 4'(GAP_BYTES - 1)) begin
            state <= IDLE;
            idle  <= 1'b1;
          end

        default: begin
          state    <= IDLE;
          idle     <= 1'b1;
          preamble <= 1'b0;
        end
      endcase
    end
  end

  // Hold the request while idle
  always_ff @(posedge clk_eth)
    if (idle) begin
      frame_held   <= frame_bytes;
      stream_held  <= stream_start;
      read_address <= FRAME_BASE;
    end else if (framing && buffer_more)
      read_address <= read_address + 1'b1;

  // Work out the byte counts while the preamble goes out
  always_ff @(posedge clk_eth)
    if (preamble) begin
      buffer_left  <= stream_held;
      stream_left  <= frame_held - stream_held;
      buffer_more  <= stream_held != 0;
      stream_more  <= frame_held != stream_held;
      frame_padded <= frame_held > 11'(MIN_BYTES) ? frame_held : 11'(MIN_BYTES);
      frame_left   <= frame_padded - 1'b1;
    end else if (framing) begin
      frame_left <= frame_left - 1'b1;

      // Keep flags of nonzero counts beside the counts
      if (buffer_more) begin
        buffer_left <= buffer_left - 1'b1;
        buffer_more <= buffer_left != 11'd1;
      end else if (stream_more) begin
        stream_left <= stream_left - 1'b1;
        stream_more <= stream_left != 11'd1;
      end
    end

  // Carry the field along with the buffer read
  field_t     field_read;
  field_t     field_line;
  logic [1:0] offset_read;
  logic [1:0] offset_line;

  always_ff @(posedge clk_eth) begin
    if (in_reset) begin
      field_read <= QUIET;
      field_line <= QUIET;
    end else begin
      field_read <= field;
      field_line <= field_read;
    end
    offset_read <= index[1:0];
    offset_line <= offset_read;
  end

  // Form the byte
  logic [7:0] line_byte;

  always_comb begin
    case (field_line)
      PREAMBLE_BYTE: line_byte = 8'h55;
      SFD_BYTE:      line_byte = 8'hD5;
      BUFFER:        line_byte = read_data;
      STREAM:        line_byte = stream_data;
      default:       line_byte = 8'h00;
    endcase
  end

  // Run the CRC over the frame bytes, then send its complement
  field_t          field_check;
  logic [1:0]      offset_check;
  logic [7:0]      check_byte;
  logic [31:0]     crc;
  logic [31:0]     crc_next;
  logic [3:0][7:0] fcs_bytes;

  always_ff @(posedge clk_eth) begin
    if (in_reset)
      field_check <= QUIET;
    else
      field_check <= field_line;
    offset_check <= offset_line;
    check_byte   <= line_byte;
  end

  ethernet_crc crc_step (
    .crc  (crc),
    .data (check_byte),
    .next (crc_next)
  );

  always_ff @(posedge clk_eth) begin
    if (field_check == PREAMBLE_BYTE)
      crc <= '1;
    else if (field_check == BUFFER || field_check == STREAM || field_check == PAD)
      crc <= crc_next;
  end

  assign fcs_bytes = ~crc;

  // Register the DDR cell inputs
  logic [7:0] out_byte;
  logic       out_enable;

  initial out_enable = 1'b0;

  always_ff @(posedge clk_eth) begin
    out_byte   <= field_check == FCS ? fcs_bytes[offset_check] : check_byte;
    out_enable <= field_check != QUIET && !in_reset;
  end

  // Send the low nibble first and forward the clock from an identical cell
  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_cell (
      .SCLK (clk_eth),
      .RST  (1'b0),
      .D0   (out_byte[i]),
      .D1   (out_byte[i + 4]),
      .Q    (rgmii_txd[i])
    );
  end

  ODDRX1F control_cell (
    .SCLK (clk_eth),
    .RST  (1'b0),
    .D0   (out_enable),
    .D1   (out_enable),
    .Q    (rgmii_tx_ctl)
  );

  ODDRX1F clock_cell (
    .SCLK (clk_eth),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
