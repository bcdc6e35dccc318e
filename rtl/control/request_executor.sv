// Control request executor

module request_executor #(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A01
) (
  input  logic        clk_eth,
  input  logic        reset,

  input  logic        fifo_available,
  input  logic [11:0] fifo_level,
  output logic        fifo_read,
  input  logic [7:0]  fifo_read_data,
  output logic        fifo_release,
  output logic        fifo_restore,
  input  logic        fifo_frame_open,

  output logic        bus_request,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_ack,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data,

  output logic        response_write,
  output logic [9:0]  response_address,
  output logic [7:0]  response_data,
  output logic        send,
  output logic [10:0] send_frame_bytes,
  output logic [10:0] send_stream_start,
  input  logic        stream_read,
  input  logic        send_busy
);

  // Drive the register bus from copies without logic before them
  // The register bus sits across the die, and flip-flops that it and this
  // block both read were placed between the two, with the enable logic that
  // synthesis shared between them and the executor's own state (route 27,
  // grade 8 seeds 1, 3 and 4: 4.6 to 5.0 ns of routing inside executor
  // paths). The request and its fields therefore reach the bus a cycle after
  // the state machine sets them, all four together.
  logic        request_pending;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  initial begin
    request_pending = 1'b0;
    bus_request     = 1'b0;
  end

  always_ff @(posedge clk_eth) begin
    bus_request    <= request_pending;
    bus_write      <= request_write;
    bus_address    <= request_address;
    bus_write_data <= request_data;
  end

  localparam logic [47:0] MAC_ADDRESS = {16'h0200, IP_ADDRESS};
  localparam logic [15:0] UDP_PORT    = 16'd50200;

  localparam logic [7:0] OPERATION_READ  = 8'h01;
  localparam logic [7:0] OPERATION_WRITE = 8'h02;

  localparam logic [1:0] ENTRY_ARP  = 2'd0;
  localparam logic [1:0] ENTRY_ECHO = 2'd1;
  localparam logic [1:0] ENTRY_UDP  = 2'd2;

  // Sources of the answer header bytes
  localparam logic [2:0] COPIED      = 3'd0;
  localparam logic [2:0] CONSTANT    = 3'd1;
  localparam logic [2:0] TOTAL_HIGH  = 3'd2;
  localparam logic [2:0] TOTAL_LOW   = 3'd3;
  localparam logic [2:0] HEADER_HIGH = 3'd4;
  localparam logic [2:0] HEADER_LOW  = 3'd5;
  localparam logic [2:0] EXTRA_HIGH  = 3'd6;
  localparam logic [2:0] EXTRA_LOW   = 3'd7;

  // Add in ones' complement, for the constants
  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  // Sum the IPv4 header fields that never change
  function automatic logic [15:0] fixed_sum(input logic [7:0] protocol);
    return ones_add(ones_add(ones_add(16'h4500, 16'h4000), {8'h40, protocol}),
                    ones_add(IP_ADDRESS[31:16], IP_ADDRESS[15:0]));
  endfunction

  localparam logic [15:0] ICMP_FIXED_SUM = fixed_sum(8'd1);
  localparam logic [15:0] UDP_FIXED_SUM  = fixed_sum(8'd17);

  // Place an entry byte in the answer buffer, where the header starts at
  // address 2: the peer addresses, the ARP sender, the UDP port, sequence
  // and count, and the echo identifier and sequence number. Bit 6 marks a
  // byte that is copied.
  function automatic logic [6:0] place(input logic [1:0] kind, input logic [4:0] index);
    if (index < 5'd6)
      return {1'b1, 6'(index) + 6'd2};
    case (kind)
      ENTRY_ARP:
        return {1'b1, 6'(index) + 6'd28};
      ENTRY_ECHO:
        return {index < 5'd10 || index >= 5'd14, 6'(index) + 6'd26};
      default:
        return {1'b1, 6'(index) + (index < 5'd10 ? 6'd26 : index < 5'd12 ? 6'd28 : 6'd32)};
    endcase
  endfunction

  // Tabulate the places, so that no adder sits between an arriving byte
  // and the buffer address
  function automatic logic [895:0] place_rom();
    logic [895:0] rom;
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 32; i++)
        rom[7 * (32 * k + i) +: 7] = place(2'(k), 5'(i));
    return rom;
  endfunction

  localparam logic [895:0] PLACES = place_rom();

  // Say where every other header byte comes from. The case is on the
  // position alone, with the kind inside, so that synthesis builds logic
  // rather than a block RAM ROM with its slow output.
  function automatic logic [10:0] template(input logic [1:0] kind, input logic [5:0] index);
    logic arp;
    logic echo;
    arp  = kind == ENTRY_ARP;
    echo = kind == ENTRY_ECHO;
    case (index)
      6'd6:  return {CONSTANT, MAC_ADDRESS[47:40]};
      6'd7:  return {CONSTANT, MAC_ADDRESS[39:32]};
      6'd8:  return {CONSTANT, MAC_ADDRESS[31:24]};
      6'd9:  return {CONSTANT, MAC_ADDRESS[23:16]};
      6'd10: return {CONSTANT, MAC_ADDRESS[15:8]};
      6'd11: return {CONSTANT, MAC_ADDRESS[7:0]};
      6'd12: return {CONSTANT, 8'h08};
      6'd13: return {CONSTANT, arp ? 8'h06 : 8'h00};
      6'd14: return {CONSTANT, arp ? 8'h00 : 8'h45};
      6'd15: return {CONSTANT, arp ? 8'h01 : 8'h00};
      6'd16: return arp ? {CONSTANT, 8'h08} : {TOTAL_HIGH, 8'h00};
      6'd17: return arp ? {CONSTANT, 8'h00} : {TOTAL_LOW, 8'h00};
      6'd18: return {CONSTANT, arp ? 8'h06 : 8'h00};
      6'd19: return {CONSTANT, arp ? 8'h04 : 8'h00};
      6'd20: return {CONSTANT, arp ? 8'h00 : 8'h40};
      6'd21: return {CONSTANT, arp ? 8'h02 : 8'h00};
      6'd22: return {CONSTANT, arp ? MAC_ADDRESS[47:40] : 8'd64};
      6'd23: return {CONSTANT, arp ? MAC_ADDRESS[39:32] : echo ? 8'd1 : 8'd17};
      6'd24: return arp ? {CONSTANT, MAC_ADDRESS[31:24]} : {HEADER_HIGH, 8'h00};
      6'd25: return arp ? {CONSTANT, MAC_ADDRESS[23:16]} : {HEADER_LOW, 8'h00};
      6'd26: return {CONSTANT, arp ? MAC_ADDRESS[15:8] : IP_ADDRESS[31:24]};
      6'd27: return {CONSTANT, arp ? MAC_ADDRESS[7:0] : IP_ADDRESS[23:16]};
      6'd28: return {CONSTANT, arp ? IP_ADDRESS[31:24] : IP_ADDRESS[15:8]};
      6'd29: return {CONSTANT, arp ? IP_ADDRESS[23:16] : IP_ADDRESS[7:0]};
      6'd30: return arp ? {CONSTANT, IP_ADDRESS[15:8]} : {COPIED, 8'h00};
      6'd31: return arp ? {CONSTANT, IP_ADDRESS[7:0]} : {COPIED, 8'h00};
      6'd34: return arp ? {COPIED, 8'h00} : {CONSTANT, echo ? 8'h00 : UDP_PORT[15:8]};
      6'd35: return arp ? {COPIED, 8'h00} : {CONSTANT, echo ? 8'h00 : UDP_PORT[7:0]};
      6'd36: return echo ? {EXTRA_HIGH, 8'h00} : {COPIED, 8'h00};
      6'd37: return echo ? {EXTRA_LOW, 8'h00} : {COPIED, 8'h00};
      6'd38: return arp || echo ? {COPIED, 8'h00} : {EXTRA_HIGH, 8'h00};
      6'd39: return arp || echo ? {COPIED, 8'h00} : {EXTRA_LOW, 8'h00};
      6'd40, 6'd41: return arp || echo ? {COPIED, 8'h00} : {CONSTANT, 8'h00};
      default: return {COPIED, 8'h00};
    endcase
  endfunction

  logic in_reset;

  control_synchronizer #(.INIT(1'b1)) reset_sync (
    .clk (clk_eth),
    .in  (reset),
    .out (in_reset)
  );

  // Fetch bytes from the buffer, two cycles per read
  logic [10:0] fetch_remaining;
  logic        fetching;
  logic [1:0]  fetch_pending;
  logic        fetch_done;
  logic        fetch_read;
  logic        arrived;
  logic [63:0] fetched;

  assign fetch_read = !in_reset && fetching && fifo_available;
  assign fifo_read  = fetch_read || stream_read;
  assign fetch_done = !fetching && fetch_pending == 0;
  assign arrived    = fetch_pending[1];

  // Entry fields
  typedef enum logic [3:0] {
    IDLE, HEADER, FIELDS, REQUEST, ACCESS, RESPOND, CHECKSUM, COMPOSE, FILL, SEND, SENDING, RELEASE, SKIP
  } state_t;

  state_t      state;
  logic        discard;
  logic [1:0]  kind;
  logic        rest_zero;
  logic [10:0] message_bytes;
  logic [11:0] echo_data_bytes;
  logic [4:0]  field_index;
  logic [7:0]  held_byte;
  logic [15:0] word;
  logic        word_ready;
  logic [16:0] raw_sum;
  logic        fold;
  logic [15:0] sum;
  logic [16:0] raw_extra;
  logic [15:0] request_checksum;
  logic [6:0]  count;
  logic [15:0] total_length;
  logic [15:0] ip_checksum;
  logic [15:0] extra;
  logic [1:0]  step;

  initial begin
    word_ready = 1'b0;
    fold       = 1'b0;
  end
  logic [5:0]  compose_index;
  logic        compose_valid;
  logic [5:0]  template_index;
  logic [10:0] template_entry;

  // Request fields
  logic [5:0]      request_index;
  logic            last_request;
  logic [7:0]      operation;
  logic            status;
  logic [31:0]     result;
  logic [2:0]      byte_index;
  logic [7:0][7:0] response_bytes;

  initial discard = 1'b0;

  assign response_bytes = {operation | 8'h80, 7'd0, status, request_address, result};

  // Take the register bus answer into registers of this block before the
  // state machine reads it. The register bus sits beside the processing and
  // management bridges, across the die from the MAC, and with bus_ack in its
  // next-state logic a state flip-flop was placed between the two and drove
  // the executor's logic through 4.9 ns of routing (route 27, grade 8 seed 2).
  // The request therefore drops a cycle after the answer, which the register
  // bus waits for.
  logic        bus_answered;
  logic        bus_answer_error;
  logic [31:0] bus_answer_data;

  initial bus_answered = 1'b0;

  always_ff @(posedge clk_eth) begin
    bus_answered     <= bus_ack;
    bus_answer_error <= bus_error;
    bus_answer_data  <= bus_read_data;
  end

  // Answer buffer writes leave through one register stage. The state
  // machine only marks which of its three sources writes in a cycle; every
  // source's byte, address and gate are registered on every cycle without an
  // enable, and the stage after picks one of them. The state decode thus never
  // reaches the buffer's data or address, and the writes keep their order,
  // one cycle later.
  logic       write_fields;
  logic       write_result;
  logic       write_template;
  logic       fields_copied;
  logic       template_copied;
  logic [7:0] fields_byte;
  logic [7:0] result_byte;
  logic [7:0] template_byte_held;
  logic [5:0] fields_place;
  logic [9:0] result_address;
  logic [9:0] template_address;

  initial begin
    write_fields   = 1'b0;
    write_result   = 1'b0;
    write_template = 1'b0;
    response_write = 1'b0;
  end

  // Hand a frame back when it is done, or rewind to its start on a reset
  // The release reaches the buffer from a register, a cycle after the
  // decision, so that the buffer's release enable starts at a flip-flop
  // rather than at the state decode. No read happens in the decision cycle,
  // so the buffer takes the same read address a cycle later, and in that
  // cycle the frame no longer counts as open.
  logic release_frame;

  initial release_frame = 1'b0;

  always_ff @(posedge clk_eth)
    release_frame <= !in_reset && state == RELEASE && fetch_done;

  assign fifo_release = release_frame;

  // synthesis translate_off
  always_ff @(posedge clk_eth)
    if (!in_reset && state == RELEASE && fetch_done && fifo_read)
      $error("request_executor: a buffer read in the cycle of a release");
  // synthesis translate_on
  // Restore the buffer from a flip-flop of its own, a cycle behind in_reset
  // Route 29 at grade 8 seed 4 placed the synchronizer with the executor's
  // bus-side registers at the bottom of the die and missed clk_eth on its
  // route to the buffer's enables at the top. The lag is harmless: the executor and the
  // transmitter neither read nor release while their resets are held, and
  // available stays low for a cycle after the restore ends.
  (* keep *) logic restore;

  initial restore = 1'b1;

  always_ff @(posedge clk_eth)
    restore <= in_reset;

  assign fifo_restore = restore;

  // Look up the header byte on every cycle, and pick it a cycle later.
  // A one-hot copy of the index selects the entry, which keeps the lookup
  // to an OR of terms in the kind.
  logic [7:0]  template_byte;
  logic [45:0] compose_marker;
  logic [10:0] marked_entry;

  always_comb begin
    marked_entry = '0;
    for (int i = 0; i < 46; i++)
      if (compose_marker[i])
        marked_entry = marked_entry | template(kind, 6'(i));
  end

  always_ff @(posedge clk_eth) begin
    template_index <= compose_index;
    template_entry <= marked_entry;
  end

  always_comb
    case (template_entry[10:8])
      TOTAL_HIGH:  template_byte = total_length[15:8];
      TOTAL_LOW:   template_byte = total_length[7:0];
      HEADER_HIGH: template_byte = ip_checksum[15:8];
      HEADER_LOW:  template_byte = ip_checksum[7:0];
      EXTRA_HIGH:  template_byte = extra[15:8];
      EXTRA_LOW:   template_byte = extra[7:0];
      default:     template_byte = template_entry[7:0];
    endcase

  // Answers start at buffer address 48, after the frame headers at 2 to 47
  logic [6:0] entry_place;

  assign entry_place = PLACES[7 * {kind, field_index} +: 7];

  always_ff @(posedge clk_eth) begin
    fields_byte        <= fifo_read_data;
    fields_copied      <= entry_place[6];
    fields_place       <= entry_place[5:0];
    result_byte        <= response_bytes[3'd7 - byte_index];
    result_address     <= {7'(request_index) + 7'd6, byte_index};
    template_byte_held <= template_byte;
    template_copied    <= template_entry[10:8] != COPIED;
    template_address   <= 10'(template_index) + 10'd2;

    response_write <= write_fields && fields_copied || write_result
                   || write_template && template_copied;
    response_address <= write_fields ? 10'(fields_place)
                      : write_result ? result_address : template_address;
    response_data    <= write_fields ? fields_byte
                      : write_result ? result_byte : template_byte_held;
  end

  always_ff @(posedge clk_eth) begin
    send           <= 1'b0;
    write_fields   <= 1'b0;
    write_result   <= 1'b0;
    write_template <= 1'b0;

    // Keep a flag of a nonzero count beside the count
    if (fetch_read) begin
      fetch_remaining <= fetch_remaining - 1'b1;
      fetching        <= fetch_remaining != 11'd1;
    end
    fetch_pending <= {fetch_pending[0], fetch_read};
    if (arrived)
      fetched <= {fetched[55:0], fifo_read_data};

    // Add the peer address to the IPv4 header sum a cycle after it
    // arrives, and fold the carry back in the cycle after that
    word_ready <= 1'b0;
    fold       <= word_ready;
    if (word_ready)
      raw_sum <= {1'b0, sum} + {1'b0, word};
    if (fold)
      sum <= raw_sum[15:0] + 16'(raw_sum[16]);

    if (in_reset) begin
      state           <= IDLE;
      request_pending     <= 1'b0;
      fetch_remaining <= '0;
      fetching        <= 1'b0;
      fetch_pending   <= '0;
      if (fifo_frame_open && !release_frame)
        discard <= 1'b1;
    end else begin
      case (state)
        IDLE:
          if (fifo_available) begin
            fetch_remaining <= 11'd2;
            fetching        <= 1'b1;
            state           <= HEADER;
          end

        // Fetch the fixed fields of the entry, or skip it whole after a reset
        HEADER: begin
          field_index <= '0;
          if (fetch_done) begin
            kind          <= fetched[15:14];
            rest_zero     <= fetched[13];
            message_bytes <= fetched[10:0] - 11'd10;
            sum           <= fetched[15:14] == ENTRY_ECHO ? ICMP_FIXED_SUM : UDP_FIXED_SUM;
            if (discard) begin
              fetch_remaining <= fetched[10:0];
              fetching        <= fetched[10:0] != 0;
              state           <= SKIP;
            end else begin
              fetch_remaining <= fetched[15:14] == ENTRY_ECHO ? 11'd18 : 11'd16;
              fetching        <= 1'b1;
              state           <= FIELDS;
            end
          end
        end

        // Copy the addresses into the answer header as they arrive, and
        // add the peer address to the IPv4 header sum
        FIELDS: begin
          request_index <= '0;
          step          <= '0;
          if (arrived) begin
            field_index      <= field_index + 1'b1;
            held_byte        <= fifo_read_data;
            write_fields     <= 1'b1;
            word <= {held_byte, fifo_read_data};
            if (field_index == 5'd7 || field_index == 5'd9)
              word_ready <= 1'b1;
            if (field_index == 5'd13)
              request_checksum <= {held_byte, fifo_read_data};
            if (field_index == 5'd15)
              count <= fifo_read_data[6:0];
          end
          if (fetch_done) begin
            if (kind == ENTRY_UDP) begin
              fetch_remaining <= 11'd8;
              fetching        <= 1'b1;
              state           <= REQUEST;
            end else
              state <= CHECKSUM;
          end
        end

        REQUEST: begin
          operation      <= fetched[63:56];
          request_address    <= fetched[47:32];
          request_data <= fetched[31:0];
          request_write      <= fetched[63:56] == OPERATION_WRITE;
          result         <= fetched[31:0];
          byte_index     <= '0;
          last_request   <= 7'(request_index) + 7'd1 == count;
          if (fetch_done) begin
            if (fetched[63:56] == OPERATION_READ || fetched[63:56] == OPERATION_WRITE) begin
              request_pending <= 1'b1;
              state       <= ACCESS;
            end else begin
              status <= 1'b1;
              state  <= RESPOND;
            end
          end
        end

        ACCESS:
          if (bus_answered) begin
            request_pending <= 1'b0;
            status      <= bus_answer_error;
            result      <= request_write ? request_data : bus_answer_data;
            state       <= RESPOND;
          end

        RESPOND: begin
          write_result     <= 1'b1;
          byte_index       <= byte_index + 1'b1;
          if (byte_index == 3'd7) begin
            if (last_request)
              state <= CHECKSUM;
            else begin
              request_index   <= request_index + 1'b1;
              fetch_remaining <= 11'd8;
              fetching        <= 1'b1;
              state           <= REQUEST;
            end
          end
        end

        // Finish the IPv4 header sum with the total length, and turn the
        // echo request checksum into that of the reply by taking out type 8
        CHECKSUM: begin
          step <= step + 1'b1;
          case (step)
            2'd0: begin
              total_length    <= kind == ENTRY_ECHO ? 16'(message_bytes) + 16'd20
                                                    : {6'd0, count, 3'b000} + 16'd32;
              echo_data_bytes <= 12'(message_bytes - 11'd8);
            end
            2'd1: begin
              raw_sum   <= {1'b0, sum} + {1'b0, total_length};
              raw_extra <= {1'b0, ~request_checksum} + 17'h0F7FF;
              fold      <= 1'b1;
            end
            2'd2:
              extra <= kind != ENTRY_ECHO ? total_length - 16'd20
                     : rest_zero ? 16'hFFFF : ~(raw_extra[15:0] + 16'(raw_extra[16]));
            default: begin
              ip_checksum <= ~sum;
              state       <= COMPOSE;
            end
          endcase
          compose_index  <= '0;
          compose_marker <= 46'd1;
          compose_valid  <= 1'b0;
        end

        // Look up each header byte, then write it a cycle later
        COMPOSE: begin
          compose_index  <= compose_index + 1'b1;
          compose_marker <= compose_marker << 1;
          compose_valid  <= compose_index <= (kind == ENTRY_UDP ? 6'd45 : 6'd41);
          write_template <= compose_valid;
          if (compose_valid && template_index == (kind == ENTRY_UDP ? 6'd45 : 6'd41))
            state <= FILL;
        end

        // Start an echo reply only once its data is all in the buffer
        FILL: begin
          case (kind)
            ENTRY_ARP: begin
              send_frame_bytes  <= 11'd42;
              send_stream_start <= 11'd42;
            end
            ENTRY_ECHO: begin
              send_frame_bytes  <= message_bytes + 11'd34;
              send_stream_start <= 11'd42;
            end
            default: begin
              send_frame_bytes  <= {1'b0, count, 3'b000} + 11'd46;
              send_stream_start <= {1'b0, count, 3'b000} + 11'd46;
            end
          endcase
          if (kind != ENTRY_ECHO || fifo_level >= echo_data_bytes) begin
            send  <= 1'b1;
            state <= SEND;
          end
        end

        SEND:
          state <= SENDING;

        SENDING:
          if (!send_busy)
            state <= RELEASE;

        RELEASE:
          if (fetch_done)
            state <= IDLE;

        // Skipped entries pass here once their bytes are read
        SKIP:
          if (fetch_done) begin
            discard <= 1'b0;
            state   <= RELEASE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
