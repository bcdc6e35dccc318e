// Control block testbench

module tb_control;

  `include "unit_support.svh"

  localparam logic [31:0] IP_ADDRESS   = 32'hC0A8_0A07;
  localparam int          EXPECT_LIMIT = 400_000;

  // Clocks, clk_rx a little slower than clk_eth
  logic clk_eth  = 1'b0;
  logic clk_rx   = 1'b0;
  logic clk_mgmt = 1'b0;
  logic clk_proc = 1'b0;
  logic clk_bx   = 1'b0;
  logic proc_running = 1'b1;

  always #4.000 clk_eth = !clk_eth;
  always #4.002 clk_rx = !clk_rx;
  always #20 clk_mgmt = !clk_mgmt;
  always #12.5 clk_bx = !clk_bx;
  always begin
    #5;
    if (proc_running)
      clk_proc = !clk_proc;
  end

  // Domain resets as the board top makes them
  logic eth_reset_request;
  logic rx_reset_request;
  logic eth_reset;
  logic rx_reset;
  logic power_up_reset;
  logic processing_power_up_reset = 1'b1;

  reset_synchronizer eth_reset_sync (.clk(clk_eth), .request(eth_reset_request), .reset(eth_reset));
  reset_synchronizer rx_reset_sync (.clk(clk_rx), .request(rx_reset_request), .reset(rx_reset));

  initial #200 processing_power_up_reset = 1'b0;

  // Device under test
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic        rgmii_txc;
  logic        phy_mdc;
  logic        mdio_out;
  logic        mdio_drive;
  logic        phy_reset_n;
  logic [3:0]  led;
  logic [29:0] lane_aligned = '1;
  logic        processing_request;
  logic        processing_write;
  logic [15:0] processing_address;
  logic [31:0] processing_write_data;
  logic        core_ack = 1'b0;
  logic [31:0] core_read_data = '0;
  logic        mdio_line;

  /* verilator lint_off PINCONNECTEMPTY */
  control_block #(
    .IP_ADDRESS        (IP_ADDRESS),
    .POWER_UP_CYCLES   (20),
    .PHY_RESET_CYCLES  (500),
    .PHY_SETTLE_CYCLES (250),
    .PRESENT_CYCLES    (100),
    .STEP_CYCLES       (4),
    .ACTIVITY_CYCLES   (500)
  ) dut (
    .clk_mgmt                  (clk_mgmt),
    .clk_bx                    (clk_bx),
    .clk_eth                   (clk_eth),
    .clk_rx                    (clk_rx),
    .clk_proc                  (clk_proc),
    .eth_reset                 (eth_reset),
    .rx_reset                  (rx_reset),
    .processing_reset          (1'b0),
    .processing_power_up_reset (processing_power_up_reset),
    .power_up_reset            (power_up_reset),
    .left_reset_request        (),
    .right_reset_request       (),
    .processing_reset_request  (),
    .phase_clear               (),
    .output_reset_request      (),
    .eth_reset_request         (eth_reset_request),
    .rx_reset_request          (rx_reset_request),
    .pll_reset                 (),
    .left_pll_locked           (1'b1),
    .right_pll_locked          (1'b1),
    .core_pll_locked           (1'b1),
    .eclk_stop_left            (),
    .eclk_stop_right           (),
    .phase_lost_toggle         (1'b0),
    .steer_request             (),
    .steer_done                (1'b1),
    .left_phase_unsteered      (1'b0),
    .rgmii_rxd                 (rgmii_rxd),
    .rgmii_rx_ctl              (rgmii_rx_ctl),
    .rgmii_txd                 (rgmii_txd),
    .rgmii_tx_ctl              (rgmii_tx_ctl),
    .rgmii_txc                 (rgmii_txc),
    .phy_mdc                   (phy_mdc),
    .mdio_out                  (mdio_out),
    .mdio_drive                (mdio_drive),
    .mdio_in                   (mdio_line),
    .phy_reset_n               (phy_reset_n),
    .output_locked             (1'b1),
    .led                       (led),
    .forest_bank_request       (),
    .forest_bank_active        (1'b0),
    .processing_request        (processing_request),
    .processing_write          (processing_write),
    .processing_address        (processing_address),
    .processing_write_data     (processing_write_data),
    .processing_withdraw       (),
    .core_ack                  (core_ack),
    .core_error                (1'b0),
    .core_read_data            (core_read_data),
    .event_start               (1'b0),
    .lane_aligned              (lane_aligned),
    .emptied_mask              ('0),
    .event_count               (32'd0),
    .timeline_locked           (1'b1),
    .reference_lane            (5'd0),
    .expected_tag              (8'd0),
    .track_window              (),
    .jet_cone                  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Answer core reads from 0x8000 up with the inverted address, and leave
  // the lane monitor addresses unanswered
  always_ff @(posedge clk_proc) begin
    core_ack       <= processing_request && processing_address[15];
    core_read_data <= ~{16'd0, processing_address};
  end

  // PHY at address 1 on MDIO, answering 300 ns after the rising edge of MDC
  logic [15:0] phy_registers [32];
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;

  assign mdio_line = mdio_drive ? mdio_out : phy_drive ? phy_bit : 1'b1;

  initial
    for (int i = 0; i < 32; i++)
      phy_registers[i] = 16'(16'h1000 + 16'h0111 * i);

  initial begin : phy_model
    logic [63:0] seen;
    int          ones;
    forever begin
      @(posedge phy_mdc);
      seen = {seen[62:0], mdio_line};
      ones = seen[0] ? ones + 1 : 0;
      // A start pattern after 32 ones opens a frame
      if (seen[1:0] == 2'b01 && seen[33:2] == '1) begin
        logic [1:0]  operation;
        logic [4:0]  phy;
        logic [4:0]  register;
        logic [15:0] value;
        for (int i = 0; i < 12; i++) begin
          @(posedge phy_mdc);
          seen = {seen[62:0], mdio_line};
        end
        operation = seen[11:10];
        phy       = seen[9:5];
        register  = seen[4:0];
        if (operation == 2'b10 && phy == 5'd1) begin
          value = phy_registers[register];
          // Bit 46 is released, the PHY drives 0 in bit 47 and the data after it
          @(posedge phy_mdc);
          #300 phy_drive = 1'b1;
          phy_bit = 1'b0;
          for (int i = 15; i >= 0; i--) begin
            @(posedge phy_mdc);
            #300 phy_bit = value[i];
          end
          @(posedge phy_mdc);
          #300 phy_drive = 1'b0;
        end else begin
          for (int i = 0; i < 18; i++) begin
            @(posedge phy_mdc);
            seen = {seen[62:0], mdio_line};
          end
          if (operation == 2'b01 && phy == 5'd1 && seen[17:16] == 2'b10)
            phy_registers[register] = seen[15:0];
        end
        seen = '0;
      end
    end
  end

  // Check every MDIO bit period: 12 clk_mgmt cycles, 6 high and 6 low
  realtime mdc_rise = 0;
  always @(posedge phy_mdc) begin
    if (mdc_rise > 0 && $realtime - mdc_rise != 480.0) begin
      failed++;
      show($sformatf("MDC period %0.1f ns", $realtime - mdc_rise));
    end
    mdc_rise = $realtime;
  end

  // Stop clk_proc as the processing bridge issues a request, when armed
  logic stop_armed = 1'b0;

  always @(dut.processing_bridge.request_toggle)
    if (stop_armed) begin
      proc_running = 1'b0;
      stop_armed   = 1'b0;
    end

  // Capture answer frames on both edges of rgmii_txc
  byte unsigned captured[$];
  byte unsigned frames[$][$];
  logic [3:0]   low_nibble;
  logic         low_enable = 1'b0;
  logic         transmitting = 1'b0;

  always @(posedge rgmii_txc) begin
    #2;
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
    if (!low_enable && transmitting) begin
      frames.push_back(captured);
      captured     = {};
      transmitting = 1'b0;
    end
  end

  always @(negedge rgmii_txc) begin
    #2;
    if (low_enable) begin
      captured.push_back({rgmii_txd, low_nibble});
      transmitting = 1'b1;
    end
  end

  // Send one frame with preamble, then the interframe gap
  task automatic drive_byte(input logic [7:0] value, input logic enable, input logic receive_error);
    @(negedge clk_rx);
    #1;
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = enable;
    @(posedge clk_rx);
    #1;
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = enable ^ receive_error;
  endtask

  task automatic send_frame(input byte unsigned bytes[$], input int error_at, input int preamble = 7,
                            input int gap = 12);
    for (int i = 0; i < preamble; i++)
      drive_byte(8'h55, 1'b1, 1'b0);
    drive_byte(8'hD5, 1'b1, 1'b0);
    foreach (bytes[i])
      drive_byte(bytes[i], 1'b1, i == error_at);
    for (int i = 0; i < gap; i++)
      drive_byte(8'h00, 1'b0, 1'b0);
  endtask

  // Turn a hex token into bytes
  function automatic void hex_bytes(input string text, output byte unsigned bytes[$]);
    int value;
    bytes = {};
    if (text.len() % 2 != 0)
      vector_error($sformatf("odd hex length %0d", text.len()));
    for (int i = 0; i < text.len(); i += 2) begin
      if (!(text[i] inside {["0":"9"], ["a":"f"]}) || !(text[i + 1] inside {["0":"9"], ["a":"f"]}))
        vector_error($sformatf("bad hex digit at %0d", i));
      void'($sscanf(text.substr(i, i + 1), "%h", value));
      bytes.push_back(8'(value));
    end
  endfunction

  function automatic string frame_text(input byte unsigned bytes[$], input int first, input int last);
    string text = "";
    for (int i = first; i <= last && i < bytes.size(); i++)
      text = {text, $sformatf("%02x", bytes[i])};
    return text;
  endfunction

  // Compare an answer with its expected bytes
  function automatic void compare_frame(input byte unsigned got[$], input byte unsigned want[$], input string step);
    int first_difference = -1;
    if (got.size() != want.size())
      first_difference = got.size() < want.size() ? got.size() : want.size();
    for (int i = 0; i < got.size() && i < want.size(); i++)
      if (got[i] != want[i]) begin
        first_difference = i;
        break;
      end
    if (first_difference < 0)
      passed++;
    else begin
      failed++;
      show($sformatf("%s: answer of %0d bytes differs from the expected %0d at byte %0d", step, got.size(),
                     want.size(), first_difference));
      show($sformatf("  got  ...%s", frame_text(got, first_difference, first_difference + 15)));
      show($sformatf("  want ...%s", frame_text(want, first_difference, first_difference + 15)));
    end
  endfunction

  // Preamble and start delimiter of an answer
  function automatic logic strip_preamble(inout byte unsigned bytes[$]);
    for (int i = 0; i < 7; i++)
      if (bytes.size() == 0 || bytes.pop_front() != 8'h55)
        return 1'b0;
    return bytes.size() > 0 && bytes.pop_front() == 8'hD5;
  endfunction

  // Run the vector file
  initial begin
    string       command;
    string       step = "start";
    int          number;
    int          mask;
    int          value;
    byte unsigned bytes[$];
    byte unsigned answer[$];

    open_vectors("control");
    expect_word("board");
    if (read_hex("board address", 32) != 256'(IP_ADDRESS))
      vector_error($sformatf("vectors are not for board %08x, the address of this build", IP_ADDRESS));

    forever begin
      command = read_token("command");
      case (command)
        "note": begin
          step = read_token("step name");
          $display("[%0.1f us] control: %s", $realtime / 1000.0, step);
        end

        "wait": begin
          number = read_number("wait time");
          #(number * 1ns);
        end

        "send": begin
          hex_bytes(read_token("frame"), bytes);
          send_frame(bytes, -1);
        end

        // One preamble byte and one idle byte around the frame
        "send_tight": begin
          hex_bytes(read_token("frame"), bytes);
          send_frame(bytes, -1, 1, 1);
        end

        "send_error": begin
          hex_bytes(read_token("frame"), bytes);
          number = read_number("error byte");
          send_frame(bytes, number);
        end

        "expect": begin
          hex_bytes(read_token("answer"), bytes);
          number = 0;
          while (frames.size() == 0 && number < EXPECT_LIMIT) begin
            #100ns;
            number += 100;
          end
          if (frames.size() == 0) begin
            failed++;
            show($sformatf("%s: no answer within %0d us", step, EXPECT_LIMIT / 1000));
          end else begin
            answer = frames.pop_front();
            if (!strip_preamble(answer)) begin
              failed++;
              show($sformatf("%s: answer without seven preamble bytes and a start delimiter", step));
            end else
              compare_frame(answer, bytes, step);
          end
        end

        "silence": begin
          number = read_number("silence time");
          #(number * 1ns);
          if (frames.size() != 0) begin
            failed++;
            show($sformatf("%s: %0d unexpected answers", step, frames.size()));
            frames = {};
          end else
            passed++;
        end

        "led": begin
          mask  = read_number("LED mask");
          value = read_number("LED value");
          if ((led & 4'(mask)) != 4'(value)) begin
            failed++;
            show($sformatf("%s: LEDs %04b under mask %04b, expected %04b", step, led, 4'(mask), 4'(value)));
          end else
            passed++;
        end

        "pin_reset_n": begin
          value = read_number("phy_reset_n");
          if (phy_reset_n !== 1'(value)) begin
            failed++;
            show($sformatf("%s: phy_reset_n %b, expected %0d", step, phy_reset_n, value));
          end else
            passed++;
        end

        "set_aligned":
          lane_aligned = read_number("alignment") != 0 ? '1 : 30'h1FFF_FFFE;

        "proc_clock":
          proc_running = read_number("clock state") != 0;

        "stop_proc_on_request":
          stop_armed = 1'b1;

        "end":
          break;

        default:
          vector_error($sformatf("unknown command %s", command));
      endcase
    end

    if (frames.size() != 0) begin
      failed++;
      show($sformatf("%0d answers left over at the end", frames.size()));
    end
    finish_run();
  end

endmodule
