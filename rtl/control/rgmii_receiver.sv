// RGMII control frame receiver

module rgmii_receiver #(
  parameter logic [31:0] IP_ADDRESS = 32'hC0A8_0A01
) (
  input  logic       clk_rx,
  input  logic       reset,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  output logic        fifo_open,
  output logic        fifo_write,
  output logic [7:0]  fifo_write_data,
  input  logic        fifo_full,
  output logic        fifo_close,
  output logic [15:0] fifo_header,

  output logic [8:0][1:0] drop_gray
);

  localparam logic [47:0] MAC_ADDRESS  = {16'h0200, IP_ADDRESS};
  localparam logic [15:0] MAX_REQUESTS = 16'd64;

  // Drop causes, numbered as their counters
  localparam logic [3:0] DROP_FCS         = 4'd0;
  localparam logic [3:0] DROP_DESTINATION = 4'd1;
  localparam logic [3:0] DROP_CHECKSUM    = 4'd2;
  localparam logic [3:0] DROP_FRAGMENT    = 4'd3;
  localparam logic [3:0] DROP_OPTIONS     = 4'd4;
  localparam logic [3:0] DROP_PORT        = 4'd5;
  localparam logic [3:0] DROP_PROTOCOL    = 4'd6;
  localparam logic [3:0] DROP_LENGTH      = 4'd7;
  localparam logic [3:0] DROP_OVERFLOW    = 4'd8;
  localparam logic [3:0] DROP_NONE        = 4'd15;

  // Entry kinds
  localparam logic [1:0] ENTRY_ARP  = 2'd0;
  localparam logic [1:0] ENTRY_ECHO = 2'd1;
  localparam logic [1:0] ENTRY_UDP  = 2'd2;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [15:0] UDP_PORT    = 16'd50200;

  // Capture both edges of every pin
  logic [4:0] pins;
  logic [4:0] rise;
  logic [4:0] fall;

  assign pins = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_capture
    IDDRX1F capture (
      .D    (pins[i]),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (rise[i]),
      .Q1   (fall[i])
    );
  end

  // Form the byte, low nibble on the rising edge
  logic [7:0] data;
  logic       valid;
  logic       error;

  initial begin
    data  = '0;
    valid = 1'b0;
    error = 1'b0;
  end

  always_ff @(posedge clk_rx) begin
    data  <= {fall[3:0], rise[3:0]};
    valid <= rise[4];
    error <= rise[4] ^ fall[4];
  end

  // Use the reset synchronously, because the buffer pointers behind this
  // logic keep their values through a reset and must not see a glitch
  logic in_reset;

  control_synchronizer #(.INIT(1'b1)) reset_sync (
    .clk (clk_rx),
    .in  (reset),
    .out (in_reset)
  );

  // Frame state
  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, FRAME, DROP} state_t;

  state_t      state;
  logic        in_body;
  logic [10:0] position;
  logic [31:0] crc;
  logic [31:0] crc_next;

  ethernet_crc crc_step (
    .crc  (crc),
    .data (data),
    .next (crc_next)
  );

  // Mark the positions that the tests look at, one bit per byte of the
  // first 48, so that no test decodes the position
  logic        in_frame;
  logic [47:0] at;

  assign in_frame = in_body && valid;

  initial in_body = 1'b0;

  // Pick the byte of an address field for this position
  function automatic logic [7:0] mac_byte(input logic [2:0] index);
    return 8'(MAC_ADDRESS >> {3'd5 - index, 3'b000});
  endfunction

  // The address fields start at positions 30 and 38, so the low two bits
  // of the position less two count their bytes
  function automatic logic [7:0] ip_byte(input logic [1:0] index);
    return 8'(IP_ADDRESS >> {2'd3 - index, 3'b000});
  endfunction

  // Field tests, each cleared when its field differs
  logic        rx_error;
  logic        unicast;
  logic        broadcast;
  logic        type_high;
  logic        is_arp;
  logic        is_ip;
  logic        arp_format;
  logic        arp_target;
  logic        version_ok;
  logic        ihl_ok;
  logic [15:0] total_length;
  logic [10:0] ip_left;
  logic [11:0] room_left;
  logic        runt;
  logic        giant;
  logic        fragment_ok;
  logic        ip_target;
  logic        is_icmp;
  logic        is_udp;
  logic        echo_ok;
  logic        port_ok;
  logic [15:0] udp_length;
  logic [15:0] udp_expected;
  logic        udp_length_ok;
  logic        count_in_range;
  logic [15:0] count_length;
  logic [15:0] request_count;
  logic        count_ok;
  logic        rest_nonzero;
  logic        overflow;
  logic [16:0] header_sum;
  logic [16:0] icmp_sum;
  logic [10:0] written;

  // Keep the entry bytes: source address, then the fields of each kind.
  // The zones are registered a byte ahead, from the position before.
  logic source_zone;
  logic arp_zone;
  logic address_zone;
  logic header_zone;
  logic port_zone;
  logic rest_zone;
  logic message_zone;
  logic payload_zone;
  logic ip_data;
  logic keep;

  always_comb begin
    keep = 1'b0;
    if (in_frame) begin
      if (source_zone)
        keep = 1'b1;
      else if (is_arp)
        keep = arp_zone;
      else if (is_ip && address_zone)
        keep = 1'b1;
      else if (is_ip && is_icmp)
        keep = message_zone && ip_data;
      else if (is_ip && is_udp)
        keep = port_zone || (payload_zone && ip_data);
    end
  end

  // Start with the buffer strobes low, because the buffer pointers behind
  // them are never reset and a strobe before the first frame would close or
  // open an entry that no frame wrote
  initial begin
    fifo_open       = 1'b0;
    fifo_write      = 1'b0;
    fifo_write_data = '0;
    fifo_close      = 1'b0;
    fifo_header     = '0;
  end

  always_ff @(posedge clk_rx) begin
    fifo_open       <= in_frame && at[5];
    fifo_write      <= keep && !fifo_full && !overflow && !in_reset;
    fifo_write_data <= data;
  end

  // Add a byte to a ones' complement sum, deferring the end-around carry
  function automatic logic [16:0] sum_byte(input logic [16:0] sum, input logic [7:0] value, input logic low);
    return {1'b0, sum[15:0]} + 17'(sum[16]) + (low ? {9'd0, value} : {1'b0, value, 8'd0});
  endfunction

  // A sum that folds to 0xFFFF checks
  function automatic logic sum_checks(input logic [16:0] sum);
    return sum == 17'h0FFFF || sum == 17'h1FFFE;
  endfunction

  always_ff @(posedge clk_rx) begin
    if (state == PREAMBLE) begin
      position      <= '0;
      crc           <= '1;
      rx_error      <= 1'b0;
      unicast       <= 1'b1;
      broadcast     <= 1'b1;
      type_high     <= 1'b0;
      is_arp        <= 1'b0;
      is_ip         <= 1'b0;
      arp_format    <= 1'b1;
      arp_target    <= 1'b1;
      version_ok    <= 1'b0;
      ihl_ok        <= 1'b0;
      total_length  <= '0;
      ip_left       <= '0;
      ip_data       <= 1'b0;
      at            <= 48'd1;
      source_zone   <= 1'b0;
      arp_zone      <= 1'b0;
      address_zone  <= 1'b0;
      header_zone   <= 1'b0;
      port_zone     <= 1'b0;
      rest_zone     <= 1'b0;
      message_zone  <= 1'b0;
      payload_zone  <= 1'b0;
      room_left     <= '1;
      runt          <= 1'b1;
      giant         <= 1'b0;
      fragment_ok   <= 1'b1;
      ip_target     <= 1'b1;
      is_icmp       <= 1'b0;
      is_udp        <= 1'b0;
      echo_ok       <= 1'b1;
      port_ok       <= 1'b1;
      udp_length    <= '0;
      udp_length_ok <= 1'b0;
      request_count <= '0;
      count_ok      <= 1'b0;
      rest_nonzero  <= 1'b0;
      overflow      <= 1'b0;
      header_sum    <= '0;
      icmp_sum      <= '0;
      written       <= '0;
    end else if (in_frame) begin
      crc <= crc_next;
      at  <= at << 1;
      if (position != '1)
        position <= position + 1'b1;
      if (error)
        rx_error <= 1'b1;
      if (keep && (fifo_full || overflow))
        overflow <= 1'b1;
      if (keep)
        written <= written + 1'b1;
      if (position == 11'd63)
        runt <= 1'b0;
      if (position == 11'd1518)
        giant <= 1'b1;

      // Mark the zones of the next byte
      source_zone  <= |at[10:5];
      arp_zone     <= |at[30:21];
      address_zone <= |at[28:25];
      header_zone  <= |at[32:13];
      port_zone    <= at[33] || at[34];
      message_zone <= message_zone || at[33];
      rest_zone    <= rest_zone || at[37];
      payload_zone <= payload_zone || at[41];

      // Count down the bytes left in the IPv4 datagram, and those that a
      // frame of this total length needs before its FCS ends. A total
      // length beyond any frame saturates both counts.
      if (at[18]) begin
        ip_left   <= total_length[15:11] != 0 ? '1 : 11'(total_length - 16'd5);
        ip_data   <= total_length != 16'd5;
        room_left <= total_length[15:11] != 0 ? '1 : 12'(total_length - 16'd1);
      end else begin
        if (ip_left != 0) begin
          ip_left <= ip_left - 1'b1;
          ip_data <= ip_left[10:1] != 0;
        end
        if (room_left != 0)
          room_left <= room_left - 1'b1;
      end

      // Ethernet header
      if (|at[5:0]) begin
        if (data != mac_byte(position[2:0]))
          unicast <= 1'b0;
        if (data != 8'hFF)
          broadcast <= 1'b0;
      end
      if (at[12])
        type_high <= data == 8'h08;
      if (at[13]) begin
        is_arp <= type_high && data == 8'h06;
        is_ip  <= type_high && data == 8'h00;
      end

      // ARP request for the board's address
      if (((at[14] || at[17] || at[20]) && data != 8'h00) || ((at[15] || at[21]) && data != 8'h01)
          || (at[16] && data != 8'h08) || (at[18] && data != 8'h06) || (at[19] && data != 8'h04))
        arp_format <= 1'b0;
      if (|at[41:38] && data != ip_byte(position[1:0] - 2'd2))
        arp_target <= 1'b0;

      // IPv4 header
      if (header_zone)
        header_sum <= sum_byte(header_sum, data, position[0]);
      if (at[14]) begin
        version_ok <= data[7:4] == 4'd4;
        ihl_ok     <= data[3:0] == 4'd5;
      end
      if (at[16])
        total_length[15:8] <= data;
      if (at[17])
        total_length[7:0] <= data;
      if ((at[20] && data[5:0] != 0) || (at[21] && data != 0))
        fragment_ok <= 1'b0;
      if (at[23]) begin
        is_icmp <= data == 8'd1;
        is_udp  <= data == 8'd17;
      end
      if (|at[33:30] && data != ip_byte(position[1:0] - 2'd2))
        ip_target <= 1'b0;

      // ICMP echo request, summed over the whole message
      if (message_zone && ip_data)
        icmp_sum <= sum_byte(icmp_sum, data, position[0]);
      if (rest_zone && ip_data && data != 0)
        rest_nonzero <= 1'b1;
      if ((at[34] && data != 8'd8) || (at[35] && data != 8'd0))
        echo_ok <= 1'b0;

      // UDP header and request count
      if ((at[36] && data != UDP_PORT[15:8]) || (at[37] && data != UDP_PORT[7:0]))
        port_ok <= 1'b0;
      if (at[38])
        udp_length[15:8] <= data;
      if (at[39])
        udp_length[7:0] <= data;
      if (at[24])
        udp_expected <= total_length - 16'd20;
      if (at[40])
        udp_length_ok <= udp_length == udp_expected;
      if (at[44])
        request_count[15:8] <= data;
      if (at[45])
        request_count[7:0] <= data;
      if (at[46]) begin
        count_in_range <= request_count != 0 && request_count <= MAX_REQUESTS;
        count_length   <= 16'd12 + {request_count[12:0], 3'b000};
      end
      if (at[47])
        count_ok <= count_in_range && udp_length == count_length;
    end
  end

  // Judge the frame in the order of the drop table over three cycles after
  // RX_DV falls: the FCS, then each layer's first failed test, then the
  // first layer that failed. The field tests keep their values until the
  // next preamble, at least two cycles after RX_DV falls.
  logic       frame_end;
  logic       ending;
  logic       weighing;
  logic       fcs_failed;
  logic       header_ok;
  logic       icmp_ok;
  logic       total_short;
  logic       room_short;
  logic [3:0] link_cause;
  logic [3:0] network_cause;
  logic [3:0] transport_cause;
  logic [3:0] link_failed;
  logic [3:0] network_failed;
  logic [3:0] transport_failed;
  logic       overflow_seen;
  logic [3:0] verdict;
  logic       judged;

  assign frame_end = state == FRAME && !valid;

  initial begin
    ending   = 1'b0;
    weighing = 1'b0;
    judged   = 1'b0;
    verdict  = DROP_NONE;
  end

  always_ff @(posedge clk_rx) begin
    ending      <= frame_end && !in_reset;
    fcs_failed  <= rx_error || crc != CRC_RESIDUE;
    header_ok   <= sum_checks(header_sum);
    icmp_ok     <= sum_checks(icmp_sum);
    total_short <= total_length < 28;
    room_short  <= room_left != 0;
  end

  always_comb begin
    link_cause = DROP_NONE;
    if (fcs_failed)
      link_cause = DROP_FCS;
    else if (runt || giant)
      link_cause = DROP_LENGTH;
    else if (!unicast && !broadcast)
      link_cause = DROP_DESTINATION;
    else if (!is_arp && !is_ip)
      link_cause = DROP_PROTOCOL;

    network_cause = DROP_NONE;
    if (is_arp) begin
      if (!arp_format)
        network_cause = DROP_PROTOCOL;
      else if (!arp_target)
        network_cause = DROP_DESTINATION;
    end else if (!version_ok)
      network_cause = DROP_PROTOCOL;
    else if (!ihl_ok)
      network_cause = DROP_OPTIONS;
    else if (!header_ok)
      network_cause = DROP_CHECKSUM;
    else if (total_short || room_short)
      network_cause = DROP_LENGTH;
    else if (!fragment_ok)
      network_cause = DROP_FRAGMENT;
    else if (!ip_target)
      network_cause = DROP_DESTINATION;
    else if (!is_icmp && !is_udp)
      network_cause = DROP_PROTOCOL;

    transport_cause = DROP_NONE;
    if (is_arp)
      transport_cause = DROP_NONE;
    else if (is_icmp) begin
      if (!echo_ok)
        transport_cause = DROP_PROTOCOL;
      else if (!icmp_ok)
        transport_cause = DROP_CHECKSUM;
    end else if (!udp_length_ok)
      transport_cause = DROP_LENGTH;
    else if (!port_ok)
      transport_cause = DROP_PORT;
    else if (!count_ok)
      transport_cause = DROP_LENGTH;
  end

  always_ff @(posedge clk_rx) begin
    weighing         <= ending && !in_reset;
    link_failed      <= link_cause;
    network_failed   <= network_cause;
    transport_failed <= transport_cause;
    overflow_seen    <= overflow;

    judged <= weighing && !in_reset;
    if (link_failed != DROP_NONE)
      verdict <= link_failed;
    else if (network_failed != DROP_NONE)
      verdict <= network_failed;
    else if (transport_failed != DROP_NONE)
      verdict <= transport_failed;
    else if (overflow_seen)
      verdict <= DROP_OVERFLOW;
    else
      verdict <= DROP_NONE;
  end

  // Describe the entry in its header
  logic [1:0]  kind;
  logic [15:0] header;

  always_comb begin
    kind = is_arp ? ENTRY_ARP : is_icmp ? ENTRY_ECHO : ENTRY_UDP;
    header = {kind, is_icmp && !rest_nonzero, 2'b00, written};
  end

  always_ff @(posedge clk_rx) begin
    fifo_close <= 1'b0;
    if (ending)
      fifo_header <= header;
    if (judged && verdict == DROP_NONE && !in_reset)
      fifo_close <= 1'b1;
  end

  // Count each drop on a two-bit Gray counter of its cause. Frames end at
  // least three cycles apart, so clk_eth sees every step.
  initial drop_gray = '0;

  always_ff @(posedge clk_rx)
    for (int i = 0; i < 9; i++)
      if (judged && verdict == 4'(i))
        drop_gray[i] <= drop_gray[i] ^ (^drop_gray[i] ? 2'b10 : 2'b01);

  // Follow the frame
  always_ff @(posedge clk_rx) begin
    in_body <= !in_reset && valid && (in_body || (state == PREAMBLE && data == 8'hD5 && !error));

    if (in_reset)
      state <= WAIT_IDLE;
    else begin
      case (state)
        WAIT_IDLE:
          if (!valid)
            state <= IDLE;

        IDLE:
          if (valid && data == 8'h55 && !error)
            state <= PREAMBLE;
          else if (valid)
            state <= DROP;

        PREAMBLE:
          if (!valid)
            state <= IDLE;
          else if (error || (data != 8'h55 && data != 8'hD5))
            state <= DROP;
          else if (data == 8'hD5)
            state <= FRAME;

        FRAME:
          if (!valid)
            state <= IDLE;

        DROP:
          if (!valid)
            state <= IDLE;

        default:
          state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
