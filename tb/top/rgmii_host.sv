// RGMII control host

`timescale 1ns / 1ps

module rgmii_host #(
  parameter real RX_PERIOD = 1000.0 / 124.998,
  parameter int  ATTEMPTS = 3
) (
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);

  localparam logic [47:0] RAW_BOARD_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] HOST_MAC      = 48'h02_00_00_00_00_fe;
  localparam logic [15:0] ETHERTYPE     = 16'h88B5;

  // Addresses of UDP control
  localparam logic [47:0] UDP_BOARD_MAC = 48'h02_00_C0_A8_0A_01;
  localparam logic [31:0] BOARD_IP      = 32'hC0A8_0A01;
  localparam logic [31:0] HOST_IP       = 32'hC0A8_0A64;
  localparam logic [15:0] BOARD_PORT    = 16'd50200;
  localparam logic [15:0] HOST_PORT     = 16'd50000;

  // Raw EtherType 0x88B5 frames until the board's IPv4 layer is built, UDP after
  bit udp = 1'b0;

  function automatic logic [47:0] board_mac();
    return udp ? UDP_BOARD_MAC : RAW_BOARD_MAC;
  endfunction

  // Wait for an absolute time, which keeps rounding from adding up
  task automatic wait_until(input realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Reflected CRC-32 over a byte queue
  function automatic logic [31:0] fcs(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Transmit line, -1 marks an idle byte
  int line_queue[$];

  // A PHY still in reset holds rgmii_rxc low until clock_start
  realtime clock_start = 0.0;

  initial begin : receive_clock
    realtime start;
    longint cycle = 0;
    int value;
    rgmii_rxc = 1'b0;
    rgmii_rxd = 4'h0;
    rgmii_rx_ctl = 1'b0;
    #1;
    start = $realtime;
    forever begin
      value = line_queue.size() != 0 ? line_queue.pop_front() : -1;

      // Change data a quarter period ahead of each clock edge, as a PHY with internal delay does.
      rgmii_rxd = value < 0 ? 4'h0 : 4'(value);
      rgmii_rx_ctl = value >= 0;
      wait_until(start + (cycle + 0.25) * RX_PERIOD);
      if ($realtime >= clock_start) rgmii_rxc = 1'b1;
      wait_until(start + (cycle + 0.5) * RX_PERIOD);
      rgmii_rxd = value < 0 ? 4'h0 : 4'(value >> 4);
      wait_until(start + (cycle + 0.75) * RX_PERIOD);
      rgmii_rxc = 1'b0;
      cycle++;
      wait_until(start + cycle * RX_PERIOD);
    end
  end

  // Capture board frames on both edges of rgmii_txc
  byte unsigned captured[$];
  byte unsigned frames[$];
  int frame_lengths[$];
  logic [3:0] low_nibble = 4'h0;
  logic low_enable = 1'b0;
  logic transmitting = 1'b0;
  int frames_seen = 0;
  real tx_quarter = 2.0;

  always @(posedge rgmii_txc) begin
    #(tx_quarter);
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
    if (!low_enable && transmitting) begin
      last_answer_end = $realtime;
      frames_seen++;
      foreach (captured[i]) frames.push_back(captured[i]);
      frame_lengths.push_back(captured.size());
      captured = {};
      transmitting = 1'b0;
    end
  end

  always @(negedge rgmii_txc) begin
    #(tx_quarter);
    if (low_enable) begin
      if (!rgmii_tx_ctl)
        $display("[%0.3f us] rgmii: TX_ER asserted inside a board frame", $realtime / 1000.0);
      captured.push_back({rgmii_txd, low_nibble});
      transmitting = 1'b1;
    end
  end

  // Frame building
  function automatic void push_field(inout byte unsigned body[$], input logic [63:0] value, input int bytes);
    for (int i = bytes - 1; i >= 0; i--) body.push_back(value[8*i +: 8]);
  endfunction

  // Ones' complement sum of 16-bit words, as IPv4 and ICMP use it
  function automatic logic [15:0] internet_checksum(input byte unsigned data[$], input int first, input int last);
    logic [31:0] sum = 0;
    for (int i = first; i < last; i += 2) sum += {data[i], i + 1 < last ? data[i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Fields of a UDP request that the drop cases change
  typedef struct {
    logic [47:0] destination;
    logic [15:0] ethertype;
    logic [7:0]  version_ihl;
    logic [15:0] flags_offset;
    logic [31:0] ip_destination;
    logic [15:0] port;
    bit          bad_header_checksum;
  } udp_fields_t;

  function automatic udp_fields_t request_fields();
    udp_fields_t fields;
    fields.destination = UDP_BOARD_MAC;
    fields.ethertype = 16'h0800;
    fields.version_ihl = 8'h45;
    fields.flags_offset = 16'h4000;
    fields.ip_destination = BOARD_IP;
    fields.port = BOARD_PORT;
    fields.bad_header_checksum = 1'b0;
    return fields;
  endfunction

  // Ethernet header, then an IPv4 header with options when IHL asks for them
  function automatic void ipv4_start(inout byte unsigned body[$], input udp_fields_t fields, input logic [7:0] protocol,
                                     input int content_length);
    int header = 4 * fields.version_ihl[3:0];
    int start;
    logic [15:0] checksum;
    push_field(body, fields.destination, 6);
    push_field(body, HOST_MAC, 6);
    push_field(body, fields.ethertype, 2);
    start = body.size();
    push_field(body, fields.version_ihl, 1);
    push_field(body, 0, 1);
    push_field(body, header + content_length, 2);
    push_field(body, 16'h1234, 2);
    push_field(body, fields.flags_offset, 2);
    push_field(body, 64, 1);
    push_field(body, protocol, 1);
    push_field(body, 0, 2);
    push_field(body, HOST_IP, 4);
    push_field(body, fields.ip_destination, 4);
    for (int i = 20; i < header; i++) body.push_back(8'h01);
    checksum = internet_checksum(body, start, start + header) ^ (fields.bad_header_checksum ? 16'h0101 : 16'h0000);
    body[start + 10] = checksum[15:8];
    body[start + 11] = checksum[7:0];
  endfunction

  function automatic void udp_request(output byte unsigned body[$], input logic [15:0] sequence_number,
                                      input logic [63:0] requests[$], input udp_fields_t fields);
    body = {};
    ipv4_start(body, fields, 8'd17, 12 + 8 * requests.size());
    push_field(body, HOST_PORT, 2);
    push_field(body, fields.port, 2);
    push_field(body, 12 + 8 * requests.size(), 2);
    push_field(body, 0, 2);
    push_field(body, sequence_number, 2);
    push_field(body, requests.size(), 2);
    foreach (requests[r]) push_field(body, requests[r], 8);
  endfunction

  // A UDP request with one field changed, for the dropped-frame cases
  function automatic void udp_variant(output byte unsigned body[$], input logic [15:0] sequence_number,
                                      input logic [63:0] requests[$], input string change);
    udp_fields_t fields = request_fields();
    case (change)
      "destination": fields.destination = 48'h02_00_C0_A8_0A_02;
      "checksum":    fields.bad_header_checksum = 1'b1;
      "fragment":    fields.flags_offset = 16'h2000;
      "options":     fields.version_ihl = 8'h46;
      "port":        fields.port = BOARD_PORT + 16'd1;
      "ethertype":   fields.ethertype = ETHERTYPE;
      default:       ;
    endcase
    udp_request(body, sequence_number, requests, fields);
  endfunction

  function automatic void echo_request(output byte unsigned body[$], input logic [15:0] identifier,
                                       input logic [15:0] sequence_number, input byte unsigned data[$]);
    int start;
    logic [15:0] checksum;
    body = {};
    ipv4_start(body, request_fields(), 8'd1, 8 + data.size());
    start = body.size();
    push_field(body, 8, 1);
    push_field(body, 0, 1);
    push_field(body, 0, 2);
    push_field(body, identifier, 2);
    push_field(body, sequence_number, 2);
    foreach (data[i]) body.push_back(data[i]);
    checksum = internet_checksum(body, start, body.size());
    body[start + 2] = checksum[15:8];
    body[start + 3] = checksum[7:0];
  endfunction

  function automatic void arp_request(output byte unsigned body[$], input logic [31:0] target);
    body = {};
    push_field(body, 48'hFFFF_FFFF_FFFF, 6);
    push_field(body, HOST_MAC, 6);
    push_field(body, 16'h0806, 2);
    push_field(body, 64'h0001_0800_0604_0001, 8);
    push_field(body, HOST_MAC, 6);
    push_field(body, HOST_IP, 4);
    push_field(body, 0, 6);
    push_field(body, target, 4);
  endfunction

  // Put a frame on the line: preamble, padding, frame check sequence and idle
  task automatic send_body(input byte unsigned frame_body[$], input bit bad_fcs = 1'b0);
    byte unsigned body[$] = frame_body;
    logic [31:0] check;
    while (body.size() < 60) body.push_back(8'h00);
    check = fcs(body) ^ (bad_fcs ? 32'h0000_0100 : 32'h0);
    for (int i = 0; i < 4; i++) body.push_back(check[8*i +: 8]);
    repeat (7) line_queue.push_back(8'h55);
    line_queue.push_back(8'hD5);
    foreach (body[i]) line_queue.push_back(int'(body[i]));
    repeat (12) line_queue.push_back(-1);
  endtask

  // Send one control frame
  task automatic send(input logic [15:0] sequence_number, input logic [63:0] requests[$]);
    byte unsigned body[$];
    if (udp) begin
      udp_request(body, sequence_number, requests, request_fields());
    end else begin
      push_field(body, RAW_BOARD_MAC, 6);
      push_field(body, HOST_MAC, 6);
      push_field(body, ETHERTYPE, 2);
      push_field(body, sequence_number, 2);
      push_field(body, requests.size(), 2);
      foreach (requests[r]) push_field(body, requests[r], 8);
    end
    send_body(body);
  endtask

  // Check the framing of a board frame and take its responses
  function automatic string check_frame(input byte unsigned frame[$], output logic [15:0] sequence_number,
                                        output logic [63:0] responses[$]);
    int start = 0;
    int count;
    byte unsigned body[$];
    logic [31:0] check;
    logic [47:0] destination, source;
    responses = {};
    sequence_number = '0;

    // strip preamble and start delimiter
    while (start < frame.size() && frame[start] == 8'h55) start++;
    if (start != 7 || start >= frame.size() || frame[start] != 8'hD5)
      return $sformatf("bad preamble (%0d bytes of 0x55)", start);
    for (int i = start + 1; i < frame.size(); i++) body.push_back(frame[i]);
    if (body.size() < 64) return $sformatf("runt frame of %0d bytes", body.size());
    check = {body[body.size()-1], body[body.size()-2], body[body.size()-3], body[body.size()-4]};
    repeat (4) void'(body.pop_back());
    if (fcs(body) != check) return "frame check sequence wrong";

    for (int i = 0; i < 6; i++) destination = {destination[39:0], body[i]};
    for (int i = 6; i < 12; i++) source = {source[39:0], body[i]};
    if (destination != HOST_MAC) return $sformatf("destination %h", destination);
    if (source != board_mac()) return $sformatf("source %h", source);
    if (udp) return check_udp(body, sequence_number, responses);
    if ({body[12], body[13]} != ETHERTYPE) return $sformatf("EtherType %h", {body[12], body[13]});
    return take_responses(body, 14, sequence_number, responses);
  endfunction

  function automatic string take_responses(input byte unsigned body[$], input int start,
                                           output logic [15:0] sequence_number, output logic [63:0] responses[$]);
    int count;
    responses = {};
    sequence_number = {body[start], body[start + 1]};
    count = {body[start + 2], body[start + 3]};
    if (count < 1 || count > 64 || body.size() < start + 4 + 8 * count)
      return $sformatf("count %0d in a frame of %0d bytes", count, body.size());
    for (int r = 0; r < count; r++) begin
      logic [63:0] word;
      for (int i = 0; i < 8; i++) word = {word[55:0], body[start + 4 + 8*r + i]};
      responses.push_back(word);
    end
    return "";
  endfunction

  // ARP replies and echo replies wait here for the testbench, without their frame check sequence
  byte unsigned other_frames[$][$];
  realtime last_answer_end = 0.0;

  // Check the IPv4 header of an answer against the fields the board must send
  function automatic string check_ipv4(input byte unsigned body[$], input logic [7:0] protocol, input int content);
    logic [15:0] total = {body[16], body[17]};
    if ({body[12], body[13]} != 16'h0800) return $sformatf("EtherType %h", {body[12], body[13]});
    if (body.size() < 34) return "IPv4 header cut short";
    if (body[14] != 8'h45 || body[15] != 8'h00) return $sformatf("version, IHL, DSCP %h%h", body[14], body[15]);
    if ({body[18], body[19]} != 16'h0000 || {body[20], body[21]} != 16'h4000 || body[22] != 8'd64)
      return $sformatf("identification, flags or TTL %h%h %h%h %0d", body[18], body[19], body[20], body[21], body[22]);
    if (body[23] != protocol) return $sformatf("protocol %0d", body[23]);
    if (internet_checksum(body, 14, 34) != 16'h0000) return "IPv4 header checksum wrong";
    if ({body[26], body[27], body[28], body[29]} != BOARD_IP || {body[30], body[31], body[32], body[33]} != HOST_IP)
      return "IPv4 addresses";
    if (total < 20 + content || 14 + total > body.size()) return $sformatf("total length %0d", total);
    return "";
  endfunction

  function automatic string check_udp(input byte unsigned body[$], output logic [15:0] sequence_number,
                                      output logic [63:0] responses[$]);
    string error;
    logic [15:0] total;
    responses = {};
    sequence_number = '0;
    if ({body[12], body[13]} == 16'h0806 || ({body[12], body[13]} == 16'h0800 && body.size() > 23 && body[23] == 8'd1)) begin
      other_frames.push_back(body);
      return "not a UDP answer";
    end
    error = check_ipv4(body, 8'd17, 12);
    if (error != "") return error;
    total = {body[16], body[17]};
    if ({body[34], body[35]} != BOARD_PORT || {body[36], body[37]} != HOST_PORT)
      return $sformatf("UDP ports %0d to %0d", {body[34], body[35]}, {body[36], body[37]});
    if ({body[38], body[39]} != total - 16'd20 || {body[40], body[41]} != 16'h0000)
      return $sformatf("UDP length %0d or checksum %h", {body[38], body[39]}, {body[40], body[41]});
    error = take_responses(body, 42, sequence_number, responses);
    if (error == "" && total != 16'(32 + 8 * responses.size())) return $sformatf("total length %0d", total);
    return error;
  endfunction

  // Sort answers by sequence number, so that several requests can be open at once
  logic [63:0] answer_words[$];
  int answer_first[int];
  int answer_count[int];

  initial forever begin
    byte unsigned frame[$];
    logic [63:0] responses[$];
    logic [15:0] answered;
    string error;
    wait (frame_lengths.size() != 0);
    frame = {};
    repeat (frame_lengths.pop_front()) frame.push_back(frames.pop_front());
    error = check_frame(frame, answered, responses);
    if (error == "not a UDP answer") begin
      $display("[%0.3f us] rgmii: %s frame of %0d bytes taken", $realtime / 1000.0,
               frame[20] == 8'h08 && frame[21] == 8'h06 ? "ARP" : "ICMP", frame.size() - 8);
    end else if (error != "") begin
      $display("[%0.3f us] rgmii: answer dropped, %s", $realtime / 1000.0, error);
    end else begin
      answer_first[answered] = answer_words.size();
      answer_count[answered] = responses.size();
      foreach (responses[r]) answer_words.push_back(responses[r]);
    end
  end

  int next_sequence = 16'h0100;

  // Send requests and wait for their answer, resending a lost or damaged one
  task automatic exchange(input logic [63:0] requests[$], output logic [63:0] responses[$],
                          output string error, input realtime timeout = 150_000.0, input int attempts = ATTEMPTS);
    realtime give_up;
    int sequence_number;
    responses = {};
    for (int attempt = 0; attempt < attempts; attempt++) begin
      sequence_number = next_sequence;
      next_sequence = (next_sequence + 1) % 65536;
      send(16'(sequence_number), requests);
      give_up = $realtime + timeout;
      while (!answer_first.exists(sequence_number) && $realtime < give_up) #100;
      if (!answer_first.exists(sequence_number)) begin
        error = "no answer";
        continue;
      end
      for (int r = 0; r < answer_count[sequence_number]; r++)
        responses.push_back(answer_words[answer_first[sequence_number] + r]);
      answer_first.delete(sequence_number);
      error = "";
      if (responses.size() != requests.size())
        error = $sformatf("%0d answers to %0d requests", responses.size(), requests.size());
      return;
    end
  endtask

endmodule
