// Correlator top-level testbench

`timescale 1ns / 1ps

`include "tb_paths.svh"

// Ranker output register, where the output fault cases plant their faults.
// Only RTL builds define TB_RTL_PATHS, because a netlist keeps no such
// register by name.
`ifdef TB_RTL_PATHS
`define TB_RANKED_VALID         dut.core.ranker.ranked_valid
`define TB_RANKED_PAYLOAD(lane) dut.core.ranker.payloads[lane]

// register bus of the control path, to start a clock stop or a reset
// release on a chosen request
`define TB_CLOCK_ETH   dut.clk_eth
`define TB_BUS_REQUEST dut.core.control.bus_request
`define TB_BUS_ADDRESS dut.core.control.bus_address

// domain reset outputs, for the reset probes
`define TB_RESET_OUT_LEFT  dut.reset_left
`define TB_RESET_OUT_RIGHT dut.reset_right
`define TB_RESET_OUT_PROC  dut.reset_proc

// output path, control and receive resets, forced and watched like the others
`define TB_RESET_OUTPUT     dut.output_reset.stages
`define TB_RESET_OUT_OUTPUT dut.reset_output
`define TB_RESET_ETH        dut.eth_reset.stages
`define TB_RESET_OUT_ETH    dut.reset_eth
`define TB_RESET_RX         dut.rx_reset.stages
`define TB_RESET_OUT_RX     dut.reset_rx

// output timeline word and lock, for the output path probe
`define TB_OUTPUT_POSITION dut.core.framer.position
`define TB_OUTPUT_LOCKED   dut.core.framer.output_locked

// bridge handshakes and the stored track window, for the control probe and
// the clk_proc stops
`define TB_MGMT_TOGGLE    dut.core.control.management_bridge.request_toggle
`define TB_MGMT_ANSWER    dut.core.control.management_bridge.answer_seen
`define TB_STORED_WINDOW  dut.core.control.processing_registers.track_window_stored
`define TB_PROC_BRIDGE_STOPPED dut.core.control.processing_bridge.stopped
`define TB_MGMT_START   dut.core.control.management_bridge.start
`define TB_MGMT_FREE    dut.core.control.management_bridge.free
`define TB_MGMT_DONE    dut.core.control.management_bridge.done
`define TB_MGMT_STOPPED dut.core.control.management_bridge.stopped

// management reset, which is the power-up reset
`define TB_POWER_UP_RESET dut.core.control.management.power_up_reset
`endif

module tb_top #(
  parameter real ETH_FREQUENCY     = 125.003,
  parameter real RX_FREQUENCY      = 124.998,
  parameter real LANE_PHASE        = 0.0,
  parameter int  RESET_CYCLES      = 20,
  parameter int  POWER_UP_CYCLES   = 20,
  parameter int  PHY_RESET_CYCLES  = 250,
  parameter int  PHY_SETTLE_CYCLES = 25,
  parameter int  PRESENT_CYCLES    = 100,
  parameter int  SCAN_TAPS         = 4,
  parameter int  SCAN_FRAMES       = 1,
  parameter int  PROC_RATIO_NUM    = 5,
  parameter int  PROC_RATIO_DEN    = 2,
  parameter int  NF                = 8,
  parameter int  SENDER_RESTART_NS = 15_000,
  parameter int  ACTIVITY_CYCLES   = 1_000
);
  import slt_pkg::*;

  localparam real UI         = 25.0 / 12.0;
  localparam int  LATENCY_UI = LATENCY_WORDS * WORD_BITS;
  localparam int  BX_BITS    = 12;
  localparam real ETH_CYCLE  = 1000.0 / 125.0;

  localparam logic [15:0] BOARD_ID      = 16'h0000;
  localparam logic [15:0] BUILD         = 16'h0001;
  localparam logic [15:0] STATUS        = 16'h0003;
  localparam logic [15:0] TRACK_WINDOW  = 16'h0010;
  localparam logic [15:0] JET_CONE      = 16'h0011;
  localparam logic [15:0] FOREST_SELECT = 16'h0012;
  localparam logic [15:0] LANE_ALIGNED  = 16'h0020;
  localparam logic [15:0] TIMELINE      = 16'h0023;
  localparam logic [15:0] FOREST_BASE   = 16'h4000;
  localparam logic [15:0] FOREST_END    = 16'h4800;
  localparam logic [15:0] MONITOR_BASE  = 16'h0100;
  localparam logic [15:0] MONITOR_CLEAR = 16'h01F0;
  localparam logic [15:0] SPY_CONTROL   = 16'h2000;
  localparam logic [15:0] SPY_TRIGGER   = 16'h2001;
  localparam logic [15:0] SPY_INDEX     = 16'h2002;
  localparam logic [15:0] SPY_INPUT     = 16'h8000;
  localparam logic [15:0] SPY_OUTPUT    = 16'hE000;
  localparam logic [15:0] DENSE_EVENTS  = 16'h0024;

  // Lane disturbances and the spy and monitor checks
  localparam int LEFT_LANES     = 18;
  localparam int LOSS_FRAMES    = 4;
  localparam int READ_SKEW_UI   = 8;

  // Recovery windows in events
  // The Specification's realignment time at this scan, in frame periods, is
  // added to the four bad frames that a skew change costs first, and two
  // events cover the point of the disturbance in its event and the read of the
  // realigned lane. A lane back from a drop may first find its pass spoiled.
  localparam int REALIGN_PERIODS = SCAN_TAPS * (SCAN_FRAMES + 12) + 36;
  localparam int PASS_EVENTS     = SCAN_TAPS * (SCAN_FRAMES + 12) + 8;
  localparam int RECOVER_EVENTS  = LOSS_FRAMES + REALIGN_PERIODS + 2;

  localparam int SETTLE_EVENTS  = 10;
  localparam int FREEZE_EVENT   = 14;
  localparam int FREEZE_WINDOW  = 16;
  localparam int SPY_EVENTS     = 48;
  localparam int RECORD_WORDS   = 47;
  localparam int LANE_WORDS     = 11;
  localparam int FIELDS         = 6;

  // Board ports
  logic        clk_bx = 1'b0;
  wire  [29:0] lane_in;
  wire  [3:0]  lane_out;
  wire         lane_out_clock;
  logic        osc_25mhz = 1'b0;
  logic        phy_clk125 = 1'b0;
  wire         rgmii_rxc;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_rx_ctl;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  wire  [3:0]  led;

  pullup (phy_mdio);

  phy_model #(.ADDRESS(5'd1)) phy (
    .mdc  (phy_mdc),
    .mdio (phy_mdio)
  );

  // Scale the management times down to microseconds and the delay scan to four taps.
  slt_top #(
    .PROC_RATIO_NUM    (PROC_RATIO_NUM),
    .PROC_RATIO_DEN    (PROC_RATIO_DEN),
    .NF                (NF),
    .POWER_UP_CYCLES   (POWER_UP_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .PHY_SETTLE_CYCLES (PHY_SETTLE_CYCLES),
    .PRESENT_CYCLES    (PRESENT_CYCLES),
    .SCAN_TAPS         (SCAN_TAPS),
    .SCAN_FRAMES       (SCAN_FRAMES),
    .ACTIVITY_CYCLES   (ACTIVITY_CYCLES)
  ) dut (
    .clk_bx         (clk_bx),
    .lane_in        (lane_in),
    .lane_out       (lane_out),
    .lane_out_clock (lane_out_clock),
    .osc_25mhz      (osc_25mhz),
    .phy_clk125     (phy_clk125),
    .rgmii_rxc      (rgmii_rxc),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .phy_mdc        (phy_mdc),
    .phy_mdio       (phy_mdio),
    .phy_reset_n    (phy_reset_n),
    .led            (led)
  );

  rgmii_host #(.RX_PERIOD(1000.0 / RX_FREQUENCY)) host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl)
  );

  // Results
  int passed = 0;
  int failed = 0;
  int messages = 0;

  function automatic void check(input bit ok, input string what, input bit show = 1'b1);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (show && messages < 60) $display("[%0.3f us] FAIL %s", $realtime / 1000.0, what);
      if (show && messages == 60) $display("[%0.3f us] further failures not printed", $realtime / 1000.0);
      if (show) messages++;
    end
  endfunction

  final $display("%0d passed, %0d failed", passed, failed);

  // Wait for an absolute time, which keeps rounding from adding up
  task automatic wait_until(input realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Clocks
  // A clock loss holds clk_bx low in place of a rising edge, for the time
  // that the lane driver leaves in bx_stop_length.
  realtime bx_stop_length = 0.0;
  realtime bx_stop_time = 0.0;
  realtime bx_return_time = 0.0;

  initial begin : bx_clock
    realtime edge_time = 12.5;
    forever begin
      wait_until(edge_time);
      if (!clk_bx && bx_stop_length > 0.0) begin
        bx_stop_time = edge_time;
        edge_time += bx_stop_length;
        bx_stop_length = 0.0;
        bx_return_time = edge_time;
        wait_until(edge_time);
      end
      clk_bx = ~clk_bx;
      edge_time += 12.5;
    end
  end

  // An mgmt_stop directive holds osc_25mhz low until mgmt_stop_until
  realtime mgmt_stop_until = 0.0;

  initial forever begin
    #20.0;
    if (osc_25mhz || $realtime >= mgmt_stop_until) osc_25mhz = ~osc_25mhz;
  end

  // The PHY reference runs at its own rate, so clk_eth drifts against every other clock.
  // The power-up check holds it low until phy_clocks_start.
  realtime phy_clocks_start = 0.0;

  initial begin : eth_clock
    realtime start = $realtime;
    longint half = 0;
    forever begin
      half++;
      wait_until(start + half * 500.0 / ETH_FREQUENCY);
      if (phy_clk125 || $realtime >= phy_clocks_start) phy_clk125 = ~phy_clk125;
    end
  end

  // Vectors
  string folder;
  int events = 0;
  logic [215:0] lane_frames[];
  logic [15:0] forest_address[$];
  logic [31:0] forest_data[$];

  typedef struct packed {
    logic          any_mask;
    logic [29:0]   mask;
    logic [3:0][215:0] frames;
  } alternative_t;

  alternative_t alternatives[$];
  int first_alternative[];
  int alternative_count[];
  bit compared[];
  int checked_events = 0;

  typedef struct {
    int    event_number;
    string name;
    int    lane;
    int    value;
    logic [15:0] address;
    logic [31:0] data;
    int    duration;
    int    silence;
    string target;
  } directive_t;

  directive_t directives[$];

  function automatic string trim(input string text);
    int last = text.len() - 1;
    while (last >= 0 && (text[last] == "\n" || text[last] == "\r" || text[last] == " ")) last--;
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  function automatic bit is_hex(input string text, input int digits);
    if (text.len() != digits) return 1'b0;
    for (int i = 0; i < digits; i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int open_file(input string name);
    int handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) check(1'b0, {"cannot open ", folder, "/", name});
    return handle;
  endfunction

  task automatic read_lanes();
    int handle = open_file("lanes.hex");
    string line;
    logic [215:0] frame;
    logic [215:0] frames[$];
    int number = 0;
    if (handle == 0) return;
    while ($fgets(line, handle) > 0) begin
      number++;
      line = trim(line);
      if (!is_hex(line, 54)) begin
        check(1'b0, $sformatf("lanes.hex line %0d not parsed", number));
        continue;
      end
      void'($sscanf(line, "%h", frame));
      frames.push_back(frame);
    end
    $fclose(handle);
    if (frames.size() % NUM_LANES != 0 || frames.size() == 0)
      check(1'b0, $sformatf("lanes.hex holds %0d frames, not a whole number of events", frames.size()));
    events = frames.size() / NUM_LANES;
    lane_frames = new[frames.size()];
    foreach (frames[i]) lane_frames[i] = frames[i];
  endtask

  task automatic read_expect();
    int handle = open_file("expect.txt");
    string line;
    string words[$];
    int number = 0, event_number, count, next = 0;
    logic [215:0] frame;
    logic [29:0] mask;
    alternative_t entry;
    bit bad = 1'b0;
    if (handle == 0) return;
    first_alternative = new[events];
    alternative_count = new[events];
    compared = new[events];
    received_frames = new[events];
    received = new[events];
    checked_mask = new[events];
    mask_known = new[events];
    model_payloads = new[events];
    while (!bad && $fgets(line, handle) > 0) begin
      number++;
      line = trim(line);
      if (line == "") continue;
      split(line, words);
      if (words.size() != 4 || words[0] != "E" || !is_number(words[1]) || !is_number(words[2]) ||
          !is_number(words[3]) || words[1].atoi() != next || next >= events) begin
        check(1'b0, $sformatf("expect.txt line %0d not parsed: %s", number, line));
        break;
      end
      event_number = next++;
      count = words[3].atoi();
      first_alternative[event_number] = alternatives.size();
      alternative_count[event_number] = count;
      if (count > 0) checked_events++;
      for (int a = 0; a < count && !bad; a++) begin
        line = "";
        void'($fgets(line, handle));
        number++;
        split(trim(line), words);
        bad = words.size() != 2 || words[0] != "M" || !(words[1] == "*" || is_hex(words[1], 8));
        entry.any_mask = words.size() == 2 && words[1] == "*";
        mask = '0;
        if (!bad && !entry.any_mask) void'($sscanf(words[1], "%h", mask));
        entry.mask = mask;
        for (int lane = 0; lane < NUM_OUT_LANES && !bad; lane++) begin
          line = "";
          void'($fgets(line, handle));
          number++;
          line = trim(line);
          bad = !is_hex(line, 54);
          if (!bad) void'($sscanf(line, "%h", frame));
          entry.frames[lane] = frame;
        end
        if (bad) check(1'b0, $sformatf("expect.txt line %0d not parsed: %s", number, line));
        else alternatives.push_back(entry);
      end
    end
    $fclose(handle);
    if (next != events) check(1'b0, $sformatf("expect.txt covers %0d of %0d events", next, events));
  endtask

  function automatic void split(input string text, output string words[$]);
    int start = -1;
    words = {};
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == " " || text[i] == "\t") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
  endfunction

  function automatic bit is_number(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) if (text[i] < "0" || text[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  // Take one directive line. The lane errors, drops and directed events are already inside lanes.hex.
  function automatic bit parse_directive(input string line, output directive_t entry);
    string words[$];
    split(line, words);
    entry.name = "";
    entry.lane = 0;
    entry.value = 0;
    entry.address = '0;
    entry.data = '0;
    entry.duration = 0;
    entry.silence = 0;
    entry.target = "";
    if (words.size() < 3 || words[0] != "at" || !is_number(words[1])) return 1'b0;
    entry.event_number = words[1].atoi();
    entry.name = words[2];
    if (entry.event_number >= events) return 1'b0;
    case (words[2])
      "crc", "tag", "tag_bit", "tag_crc", "tag_sync": begin
        entry.lane = words.size() == 4 ? words[3].atoi() : 0;
        return words.size() == 4 && is_number(words[3]) && words[3].atoi() < NUM_LANES;
      end
      "directed": return words.size() == 4;
      "drop": begin
        entry.lane = words.size() == 5 ? words[3].atoi() : 0;
        entry.value = words.size() == 5 ? words[4].atoi() : 0;
        return words.size() == 5 && is_number(words[3]) && is_number(words[4]) && words[3].atoi() < NUM_LANES;
      end
      "skew": begin
        if (words.size() != 5 || !is_number(words[3]) || !is_number(words[4])) return 1'b0;
        entry.lane = words[3].atoi();
        entry.value = words[4].atoi();
        return entry.lane < NUM_LANES && entry.value <= 40;
      end
      "reset_probe": begin
        entry.name = {"reset ", words.size() == 4 ? words[3] : ""};
        entry.target = "probe";
        return words.size() == 4 && (words[3] == "left" || words[3] == "right" || words[3] == "proc" ||
                                     words[3] == "output" || words[3] == "eth" || words[3] == "rx" ||
                                     words[3] == "mgmt");
      end
      "reset": begin
        entry.name = {"reset ", words.size() == 4 ? words[3] : ""};
        return words.size() == 4 && (words[3] == "left" || words[3] == "right" || words[3] == "proc");
      end
      "write": begin
        if (words.size() != 5 || !is_hex(words[3], 4) || !is_hex(words[4], 8)) return 1'b0;
        void'($sscanf(words[3], "%h", entry.address));
        void'($sscanf(words[4], "%h", entry.data));
        return 1'b1;
      end
      "select": begin
        entry.value = words.size() == 4 ? words[3].atoi() : 0;
        return words.size() == 4 && (words[3] == "0" || words[3] == "1");
      end
      "clockloss": begin
        if (words.size() != 5 || !is_number(words[3]) || !is_number(words[4])) return 1'b0;
        entry.duration = words[3].atoi();
        entry.silence = words[4].atoi();
        return entry.duration > 0 && entry.silence <= SENDER_RESTART_NS;
      end
      // A clk_bx gap runs as a clock loss of whole periods with the senders running.
      "bx_gap": begin
        if (words.size() != 4 || !is_number(words[3])) return 1'b0;
        entry.name = "clockloss";
        entry.target = "gap";
        entry.value = words[3].atoi();
        entry.duration = 25 * entry.value;
        return entry.value > 0;
      end
      "pll_unlock": begin
        if (words.size() != 5 || !is_number(words[4])) return 1'b0;
        entry.target = words[3];
        entry.duration = words[4].atoi();
        return entry.duration > 0 && (words[3] == "left" || words[3] == "right" || words[3] == "core");
      end
      "stuck_bit": begin
        if (words.size() != 6 || !is_number(words[3]) || !is_number(words[4]) || !is_number(words[5])) return 1'b0;
        entry.lane = words[3].atoi();
        entry.value = words[4].atoi();
        entry.duration = words[5].atoi();
        return entry.event_number == 0 && entry.lane < NUM_OUT_LANES && entry.value < PAYLOAD_BITS &&
               entry.duration <= 1;
      end
      "control_checks": return words.size() == 3;
      "dense_count": return words.size() == 3;
      "mgmt_stop": begin
        entry.duration = words.size() == 5 ? words[3].atoi() : 0;
        entry.target = words.size() == 5 ? words[4] : "";
        return words.size() == 5 && is_number(words[3]) && entry.duration >= 3000 &&
               (entry.target == "before" || entry.target == "during");
      end
      "proc_stop": begin
        entry.duration = words.size() == 5 ? words[3].atoi() : 0;
        entry.target = words.size() == 5 ? words[4] : "";
        return words.size() == 5 && is_number(words[3]) && entry.duration >= 2700 && entry.duration % 450 == 0 &&
               (entry.target == "before" || entry.target == "during");
      end
      "late_word": begin
        entry.lane = words.size() == 4 ? words[3].atoi() : 0;
        return words.size() == 4 && is_number(words[3]) && entry.event_number == 0 && entry.lane < NUM_OUT_LANES;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic read_control();
    int handle = open_file("control.txt");
    string line;
    string words[$];
    int number = 0;
    int features = 0;
    directive_t entry;
    if (handle == 0) return;
    while ($fgets(line, handle) > 0) begin
      number++;
      line = trim(line);
      if (line == "" || line[0] == "#") continue;
      split(line, words);
      if (words[0] == "features" && words.size() == 2 && is_number(words[1]) && features == 0)
        features = words[1].atoi();
      else if (!parse_directive(line, entry)) check(1'b0, $sformatf("control.txt line %0d not parsed: %s", number, line));
      else if (entry.name != "directed")
        directives.push_back(entry);
    end
    $fclose(handle);

    // Refuse vectors written for the other feature count. Their scores would
    // otherwise fail only as output mismatches, and not at all while the
    // forest leaves feature 8 unused.
    if (features == 0)
      check(1'b0, "control.txt gives no features line, so the vectors' NF is unknown");
    else if (features != NF)
      check(1'b0, $sformatf("the vectors were written for NF %0d and this testbench is built with NF %0d",
                            features, NF));
  endtask

  task automatic read_forest();
    int handle = open_file("forest.txt");
    string line;
    string words[$];
    logic [15:0] address;
    logic [31:0] data;
    int number = 0;
    if (handle == 0) return;
    while ($fgets(line, handle) > 0) begin
      number++;
      line = trim(line);
      if (line == "") continue;
      split(line, words);
      if (words.size() != 2 || !is_hex(words[0], 4) || !is_hex(words[1], 8)) begin
        check(1'b0, $sformatf("forest.txt line %0d not parsed: %s", number, line));
        continue;
      end
      void'($sscanf(words[0], "%h", address));
      void'($sscanf(words[1], "%h", data));
      forest_address.push_back(address);
      forest_data.push_back(data);
    end
    $fclose(handle);
  endtask

  // Input lanes
  // Pre-roll frames with empty payloads lead into event 0, so that the board
  // can align and take its forest before the first event of the vectors. The
  // pre-roll grows by 256 events while the board is not ready, which keeps
  // the tags counting through to tag 0 at event 0.
  int preroll = 512;
  int preroll_limit = 4096;
  bit ready = 1'b0;
  bit stream_done = 1'b0;
  longint stream_bit = 0;
  int skew[NUM_LANES];
  logic [215:0] empty_frames[256];
  logic [NUM_LANES-1:0] lane_bits = '0;

  // With +draw_lanes every lane instead follows its bit after a drawn phase
  // below one UI, redrawn with the skews at every clock loss.
  bit draw_lanes = 1'b0;
  int draw_skew_ui = 3;
  real drawn_phase[NUM_LANES];
  logic [NUM_LANES-1:0] lane_drawn = '0;
  bit draw_left_pll = 1'b0;
  int left_pll_draws = 0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lane_pins
    localparam real PHASE = LANE_PHASE * UI * ((lane * 7) % 10) / 10.0;
    wire fixed_phase;

    // Wire a lane without phase straight through. Verilator resumes a zero
    // delay only at the next event of the simulation, which moved the lane
    // edges off the clk_bx grid onto whichever clock edge came next, as far as
    // the left lane PLL's edges.
    if (PHASE > 0.0) begin : phase_delay
      assign #(PHASE) fixed_phase = lane_bits[lane];
    end else begin : no_phase
      assign fixed_phase = lane_bits[lane];
    end
    assign lane_in[lane] = draw_lanes ? lane_drawn[lane] : fixed_phase;

    initial forever begin
      logic level;
      @(lane_bits[lane]);
      level = lane_bits[lane];
      if (drawn_phase[lane] > 0.0) #(drawn_phase[lane] * UI);
      lane_drawn[lane] = level;
    end
  end

  // Draw the lane timing afresh. A lane drawn at random is first, half a UI
  // after the clk_bx grid, so that no edge of it meets a PLL output edge.
  // Every other lane is 0 to draw_skew_ui UI and a phase of up to 0.95 UI
  // later, and never earlier than the first. When the left lane PLL's next
  // draw lies near half a UI, the first lane is a left one.
  int first_lane = 0;

  task automatic draw_lane_timing();
    string text = "";
    first_lane = draw_left_pll && left_pll_draws % 3 == 2 ? $urandom_range(LEFT_LANES - 1) : $urandom_range(NUM_LANES - 1);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      skew[lane] = lane == first_lane ? 0 : $urandom_range(draw_skew_ui);
      drawn_phase[lane] = lane == first_lane ? 0.5 : $urandom_range(950) / 1000.0;
      if (skew[lane] == 0 && drawn_phase[lane] < 0.5) drawn_phase[lane] += 0.5;
      if (drawn_phase[lane] > 0.95) drawn_phase[lane] = 0.95;
      text = {text, $sformatf(" %0.2f", skew[lane] + drawn_phase[lane])};
    end
    reference_offset = 0.5;
    $display("[%0.3f us] lane timing drawn, lane %0d first, UI:%s", $realtime / 1000.0, first_lane, text);
  endtask

  function automatic logic [215:0] build_frame(input logic [7:0] tag, input logic [183:0] payload);
    logic [15:0] crc = CRC_INIT;
    logic [199:0] body = {SYNC_PATTERN, tag, payload};
    for (int w = 49; w >= 0; w--) crc = crc16_word(crc, body[4*w +: 4]);
    return {body, crc};
  endfunction

  function automatic logic [215:0] stream_frame(input int lane, input longint index);
    longint number = index - preroll;
    if (number >= 0 && number < events) return lane_frames[number * NUM_LANES + lane];
    return empty_frames[8'(number)];
  endfunction

  // End of an input frame on the reference lane, with the lane's skew at lock.
  // The start of every clk_bx period of the stream is kept, because a clock
  // loss or a silent sender pauses the stream.
  real reference_offset = 0.0;
  realtime period_start[$];

  function automatic realtime reference_end(input longint index);
    real position = (index + 1) * FRAME_BITS + reference_offset;
    longint last_bit = longint'($rtoi(position)) - 1;
    longint period = last_bit / BX_BITS;
    longint known = period_start.size() - 1;
    realtime start = period <= known ? period_start[period] : period_start[known] + (period - known) * 25.0;
    return start + (last_bit % BX_BITS + 1 + (position - (last_bit + 1))) * UI;
  endfunction

  task automatic drive_lanes();
    realtime edge_time;
    longint index;
    for (int t = 0; t < 256; t++) empty_frames[t] = build_frame(8'(t), '0);
    @(posedge clk_bx);
    forever begin
      bit held;
      edge_time = $realtime;
      period_start.push_back(edge_time);
      for (int slot = 0; slot < BX_BITS; slot++) begin
        wait_until(edge_time + slot * UI);

        // decide the pre-roll and apply skews at frame boundaries
        if (stream_bit % FRAME_BITS == 0) begin
          index = stream_bit / FRAME_BITS;
          if (index == preroll && !ready) begin
            if (preroll + 256 > preroll_limit) begin
              check(1'b0, $sformatf("board not ready after %0d pre-roll events", preroll));
              $finish(0);
            end
            preroll += 256;
            $display("[%0.3f us] board not ready, pre-roll extended to %0d events", $realtime / 1000.0, preroll);
          end
          foreach (directives[d])
            if (directives[d].name == "skew" && directives[d].event_number > 0 &&
                index == preroll + directives[d].event_number) begin
              skew[directives[d].lane] = directives[d].value;
              $display("[%0.3f us] event %0d: lane %0d skew %0d UI", $realtime / 1000.0, directives[d].event_number,
                       directives[d].lane, directives[d].value);
            end
          if (index == preroll + events + 4) stream_done = 1'b1;
        end

        for (int lane = 0; lane < NUM_LANES; lane++) begin
          longint delayed = stream_bit - skew[lane];
          logic [215:0] frame;
          if (delayed < 0) begin
            lane_bits[lane] = 1'b0;
          end else begin
            frame = stream_frame(lane, delayed / FRAME_BITS);
            lane_bits[lane] = frame[FRAME_BITS - 1 - int'(delayed % FRAME_BITS)];
          end
        end
        stream_bit++;
      end
      hold_stream(held);
      if (!held) @(posedge clk_bx);
    end
  endtask

  // Stop clk_bx in place of the rising edge that would start the frame of a
  // clock-loss event, then keep the lanes silent for the directive's time.
  // The stream resumes with that frame on a rising edge.
  int sender_delay_ns = 0;

  task automatic hold_stream(output bit held);
    held = 1'b0;
    if (stream_bit % FRAME_BITS != 0) return;
    foreach (directives[d])
      if (directives[d].name == "clockloss" && stream_bit / FRAME_BITS == preroll + directives[d].event_number) begin
        realtime quiet_until;
        begin_restart(d, $realtime);
        bx_stop_length = directives[d].duration;
        $display("[%0.3f us] event %0d: clk_bx stopped for %0.3f us, lanes silent for %0.3f us after it",
                 $realtime / 1000.0, directives[d].event_number, directives[d].duration / 1000.0,
                 (directives[d].silence + sender_delay_ns) / 1000.0);
        @(posedge clk_bx);
        if (draw_lanes) draw_lane_timing();
        if (draw_left_pll) draw_left_pll_offset();
        restart_return[d] = bx_return_time;
        restart_begin[d] = bx_stop_time;
        restart_returned[d] = 1'b1;
        quiet_until = bx_return_time + directives[d].silence + sender_delay_ns;
        if ($realtime < quiet_until) lane_bits = '0;
        while ($realtime < quiet_until) @(posedge clk_bx);
        held = 1'b1;
      end
  endtask

  function automatic longint stream_index();
    return stream_bit / FRAME_BITS;
  endfunction

  // Poll rather than wait on the expression, which misbehaves in forked threads.
  task automatic wait_for_event(input int number, input int bit_offset);
    longint target = longint'(preroll + number) * FRAME_BITS + bit_offset;
    while (stream_bit < target) @(posedge clk_bx);
  endtask

  // Scan width of every receiver, for the monitor check
  logic [6:0] receiver_scan_width[NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : receiver_widths
    assign receiver_scan_width[lane] = `TB_SCAN_WIDTH(lane);
  end

  // Emptied mask of every event, taken from the assembler
  logic [29:0] mask_by_tag[256];
  bit mask_seen[256];

  // Time of the latest bundle in which every lane but the late ones was read.
  // Once a restart has recovered, every bundle up to the next restart must
  // look like that, which the vectors alone check only from their next
  // checked event on.
  logic [29:0] static_mask = '0;
  realtime full_bundle_time = 0.0;
  bit recovered_watch = 1'b0;
  int restart_flagged = 0;

  // A probe of the output path, control or receive domain leaves the
  // receivers and the processing alone, so every bundle keeps its mask.
  bit steady_watch = 1'b0;
  string steady_label = "";
  int steady_flagged = 0;

  // Bundles counted, and per lane those that read it, for the frame counters
  int bundles_seen = 0;
  int lane_read_count[NUM_LANES];
  int bundles_at_clear = 0;
  int reads_at_clear[NUM_LANES];

  always @(posedge `TB_PROC_CLOCK)
    if (`TB_EVENT_VALID) begin
      bundles_seen++;
      for (int lane = 0; lane < NUM_LANES; lane++) if (!`TB_EMPTIED_MASK[lane]) lane_read_count[lane]++;
      mask_by_tag[`TB_EVENT_TAG] <= `TB_EMPTIED_MASK;
      mask_seen[`TB_EVENT_TAG] <= 1'b1;
      if (`TB_EMPTIED_MASK == static_mask && `TB_TIMELINE_LOCKED === 1'b1) full_bundle_time = $realtime;
      if (recovered_watch && `TB_EMPTIED_MASK != static_mask) begin
        restart_flagged++;
        check(1'b0, $sformatf("tag %0d after restart %0d: emptied mask %08h, expected %08h", `TB_EVENT_TAG,
                              restarts_begun - 1, `TB_EMPTIED_MASK, static_mask), restart_flagged <= 5);
      end
      if (steady_watch && `TB_EMPTIED_MASK != static_mask) begin
        steady_flagged++;
        check(1'b0, $sformatf("tag %0d during the %s: emptied mask %08h, expected %08h", `TB_EVENT_TAG,
                              steady_label, `TB_EMPTIED_MASK, static_mask), steady_flagged <= 5);
      end
    end

  // Output faults
  // A stuck_bit or late_word directive changes one output lane's payload in
  // the ranker register after every update, so that the spy and the output
  // pins both carry the fault. Expected frames get the same change, and the
  // host comparison of the spy dump must find exactly the bits it moved.
  string fault_kind = "";
  int fault_lane = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  bit fault_planted[256];

  function automatic logic [PAYLOAD_BITS-1:0] planted_payload(input int lane, input logic [PAYLOAD_BITS-1:0] payload,
                                                             input logic [7:0] tag);
    if (lane != fault_lane) return payload;
    if (fault_kind == "stuck_bit") payload[fault_bit] = fault_value;
    // a word late, the lane sends the low tag nibble where the payload began
    if (fault_kind == "late_word") payload = {tag[3:0], payload[PAYLOAD_BITS-1:4]};
    return payload;
  endfunction

  function automatic logic [215:0] expected_frame(input int a, input int lane, input bit planted);
    logic [215:0] frame = alternatives[a].frames[lane];
    if (!planted) return frame;
    return build_frame(frame[207:200], planted_payload(lane, frame[199:16], frame[207:200]));
  endfunction

`ifdef TB_RTL_PATHS
  always @(posedge `TB_PROC_CLOCK) begin
    #0.5;
    if (fault_kind != "" && `TB_RANKED_VALID === 1'b1) begin
      `TB_RANKED_PAYLOAD(fault_lane) = planted_payload(fault_lane, `TB_RANKED_PAYLOAD(fault_lane), `TB_EVENT_TAG);
      fault_planted[`TB_EVENT_TAG] = 1'b1;
    end
  end
`endif

  task automatic plan_faults();
    foreach (directives[d])
      if (directives[d].name == "stuck_bit" || directives[d].name == "late_word") begin
        check(fault_kind == "", "more than one output fault in the case");
        fault_kind = directives[d].name;
        fault_lane = directives[d].lane;
        fault_bit = directives[d].value;
        fault_value = directives[d].duration[0];
      end
`ifndef TB_RTL_PATHS
    if (fault_kind != "")
      check(1'b0, {fault_kind, " needs the ranker register, which only an RTL build names"});
`endif
    if (fault_kind == "stuck_bit")
      $display("[%0.3f us] output lane %0d payload bit %0d held at %0d in the ranker register", $realtime / 1000.0,
               fault_lane, fault_bit, fault_value);
    if (fault_kind == "late_word")
      $display("[%0.3f us] output lane %0d payload a word late in the ranker register", $realtime / 1000.0, fault_lane);
  endtask

  // Output lanes
  logic [215:0] out_shift[NUM_OUT_LANES];
  realtime bit_time[FRAME_BITS];
  int bit_position = 0;
  bit out_locked = 1'b0;
  int out_count = 0;
  int reference_lane = -1;
  bit mapped = 1'b0;
  longint mapped_index;
  real first_latency;
  bit latency_known = 1'b0;
  int mismatch_bits[NUM_OUT_LANES][FRAME_BITS];
  int latency_failures = 0;
  bit output_probe_watch = 1'b0;
  int output_empty_frames = 0;
  int output_loaded_frames = 0;

  function automatic bit frame_ok(input logic [215:0] frame);
    return frame[215:208] == SYNC_PATTERN && build_frame(frame[207:200], frame[199:16]) == frame;
  endfunction

  // After a restart each output lane looks for its own frames, and the bit
  // counts at which they are found are compared, so that a lane started on
  // another edge-clock edge shows as a skew of two UI.
  bit skew_search = 1'b0;
  bit skew_found[NUM_OUT_LANES];
  longint skew_at[NUM_OUT_LANES];
  longint sampled_bits = 0;

  always begin
    @(lane_out_clock);
    bit_time[bit_position] = $realtime;
    #(UI / 2);
    for (int lane = 0; lane < NUM_OUT_LANES; lane++)
      out_shift[lane] = {out_shift[lane][214:0], lane_out[lane] === 1'b1};
    sampled_bits++;
    if (skew_search)
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        if (!skew_found[lane] && out_shift[lane][215:208] == SYNC_PATTERN && frame_ok(out_shift[lane])) begin
          skew_found[lane] = 1'b1;
          skew_at[lane] = sampled_bits;
        end
    bit_position = (bit_position + 1) % FRAME_BITS;
    if (out_locked) begin
      out_count++;
      if (out_count == FRAME_BITS) begin
        out_count = 0;
        take_frame(bit_time[bit_position]);
      end
    end else if (frame_ok(out_shift[0])) begin
      out_locked = 1'b1;
      out_count = 0;
      $display("[%0.3f us] output frames found, tag %0d", $realtime / 1000.0, out_shift[0][207:200]);
      take_frame(bit_time[bit_position]);
    end
  end

  task automatic take_frame(input realtime start);
    bit position_ok = 1'b1;
    real latency;
    for (int lane = 0; lane < NUM_OUT_LANES; lane++)
      if (!frame_ok(out_shift[lane])) position_ok = 1'b0;

    // Before the board is ready a lost frame position is searched for again.
    if (!mapped) begin
      if (!position_ok) begin
        out_locked = 1'b0;
        return;
      end
`ifdef TB_RTL_PATHS
      if (output_probe_watch && `TB_OUTPUT_LOCKED !== 1'b1) begin
        bit empty = 1'b1;
        for (int lane = 0; lane < NUM_OUT_LANES; lane++) if (out_shift[lane][199:16] != '0) empty = 1'b0;
        if (empty) output_empty_frames++;
        else output_loaded_frames++;
      end
`endif
      if (!ready || reference_lane < 0 || restart_hold) return;
      // take the latest input frame of the same tag that ended before this frame began
      for (longint index = stream_index() + 2; index >= 0 && index + 8 > stream_index(); index--)
        if (8'(index - preroll) == out_shift[0][207:200] && reference_end(index) <= start) begin
          mapped = 1'b1;
          mapped_index = index;
          break;
        end
      // after a restart, map again only on an event that the vectors check
      if (mapped && restarts_begun > 0 &&
          !(mapped_index - preroll >= 0 && mapped_index - preroll < events &&
            alternative_count[mapped_index - preroll] > 0))
        mapped = 1'b0;
      if (!mapped) return;
      $display("[%0.3f us] output frame of stream event %0d found, event 0 is stream event %0d", $realtime / 1000.0,
               mapped_index, preroll);
    end else begin
      mapped_index++;
    end

    latency = (start - reference_end(mapped_index)) / UI;
    if (latency_restart >= 0) begin
      restart_latency[latency_restart] = latency;
      latency_restart = -1;
    end
    if (!latency_known) begin
      first_latency = latency;
      latency_known = 1'b1;
      $display("[%0.3f us] latency %0.2f UI (%0.2f words) after lane %0d", $realtime / 1000.0, latency, latency / 4, reference_lane);
    end
    if (!position_ok || latency > first_latency + 0.1 || latency < first_latency - 0.1)
      check(1'b0, $sformatf("output frame of stream event %0d at %0.2f UI%s", mapped_index, latency,
                            position_ok ? "" : " without sync pattern or good CRC"));
    compare_event(mapped_index - preroll, latency);
  endtask

  // Output frames and emptied masks of the checked events, for the spy check
  logic [3:0][215:0] received_frames[];
  bit received[];
  logic [29:0] checked_mask[];
  bit mask_known[];

  logic [3:0][PAYLOAD_BITS-1:0] model_payloads[];

  task automatic compare_event(input longint number, input real latency);
    int best = -1, best_bits = 1 << 30, bits;
    bit latency_ok;
    bit planted;
    logic [29:0] mask;
    bit have_mask;
    if (number < 0 || number >= events) return;
    for (int lane = 0; lane < NUM_OUT_LANES; lane++) received_frames[number][lane] = out_shift[lane];
    received[number] = 1'b1;
    if (alternative_count[number] == 0) return;
    compared[number] = 1'b1;
    // The launch is one UI inside 72 words. Allow one UI below that for the
    // sub-UI phase of the reference lane, and 0.29 UI either side for the
    // residue of the left PLL's phase steering.
    latency_ok = latency <= LATENCY_UI - 0.71 && latency >= LATENCY_UI - 2.29 &&
                 latency >= first_latency - 0.1 && latency <= first_latency + 0.1;
    if (!latency_ok) latency_failures++;
    check(latency_ok, $sformatf("event %0d latency %0.2f UI, expected %0.2f to %0.2f", number, latency, LATENCY_UI - 2.29, LATENCY_UI - 0.71),
          latency_failures <= 3);

    have_mask = mask_seen[8'(number)];
    mask = mask_by_tag[8'(number)];
    mask_seen[8'(number)] = 1'b0;
    planted = fault_planted[8'(number)];
    fault_planted[8'(number)] = 1'b0;
    for (int a = first_alternative[number]; a < first_alternative[number] + alternative_count[number]; a++) begin
      bits = 0;
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        bits += $countones(expected_frame(a, lane, planted) ^ out_shift[lane]);
      if (!alternatives[a].any_mask && !(have_mask && alternatives[a].mask == mask)) bits += 1000;
      if (bits < best_bits) begin
        best_bits = bits;
        best = a;
      end
    end

    for (int lane = 0; lane < NUM_OUT_LANES; lane++) begin
      logic [215:0] difference = expected_frame(best, lane, planted) ^ out_shift[lane];
      model_payloads[number][lane] = alternatives[best].frames[lane][199:16];
      for (int b = 0; b < FRAME_BITS; b++) if (difference[b]) mismatch_bits[lane][b]++;
      check(difference == '0, $sformatf("event %0d lane %0d: %0d bits differ from the closest of %0d alternatives",
                                        number, lane, $countones(difference), alternative_count[number]));
    end
    if (best_bits >= 1000)
      check(1'b0, $sformatf("event %0d: emptied mask %s matches no alternative", number,
                            have_mask ? $sformatf("%08h", mask) : "not recorded"));

    // Keep the mask of the matching alternative, or the bundle's where the vectors allow any
    mask_known[number] = !alternatives[best].any_mask || have_mask;
    checked_mask[number] = alternatives[best].any_mask ? mask : alternatives[best].mask;
    if (number % 20 == 0)
      $display("[%0.3f us] event %0d: %0d passed, %0d failed, latency %0.2f UI", $realtime / 1000.0, number, passed, failed, latency);
  endtask

  // Register access
  // A reset probe reserves the register bus, so that no other frame runs
  // between its own requests.
  bit bus_reserved = 1'b0;
  int exchanges_open = 0;

  function automatic logic [63:0] request(input logic [7:0] operation, input logic [15:0] address,
                                          input logic [31:0] data);
    return {operation, 8'h00, address, data};
  endfunction

  task automatic access(input logic [63:0] requests[$], output logic [63:0] responses[$], output bit ok,
                        input string what, input bit owner = 1'b0);
    string error;
    while (bus_reserved && !owner) #100;
    accesses++;
    exchanges_open++;
    host.exchange(requests, responses, error);
    exchanges_open--;
    ok = error == "";
    if (!ok) check(1'b0, {what, ": ", error});
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status,
                               input bit owner = 1'b0);
    logic [63:0] requests[$], responses[$];
    bit ok;
    requests.push_back(request(8'h01, address, '0));
    access(requests, responses, ok, $sformatf("read %04h", address), owner);
    status = ok ? responses[0][55:48] : 8'hFF;
    data = ok ? responses[0][31:0] : '0;
    if (ok && (responses[0][63:56] != 8'h81 || responses[0][47:32] != address)) begin
      check(1'b0, $sformatf("read %04h answered %h", address, responses[0]));
      status = 8'hFF;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status,
                                input bit owner = 1'b0);
    logic [63:0] requests[$], responses[$];
    bit ok;
    requests.push_back(request(8'h02, address, data));
    access(requests, responses, ok, $sformatf("write %04h", address), owner);
    status = ok ? responses[0][55:48] : 8'hFF;
    if (ok && responses[0] != {8'h82, status, address, data}) begin
      check(1'b0, $sformatf("write %04h answered %h", address, responses[0]));
      status = 8'hFF;
    end
  endtask

  // Shadow of the written configuration, for read-back
  logic [31:0] shadow[logic [15:0]];
  int active_bank = 0;

  function automatic logic [31:0] read_value(input logic [15:0] address, input logic [31:0] data);
    if (address == TRACK_WINDOW || address == JET_CONE) return data > 255 ? 32'd255 : data;
    if (address == FOREST_SELECT) return {31'b0, data[0]};
    if (address[4:0] >= 5'd16) return {{20{data[11]}}, data[11:0]};
    return {20'b0, data[11:0]};
  endfunction

  function automatic bit in_forest(input logic [15:0] address);
    return address >= FOREST_BASE && address < FOREST_END;
  endfunction

  // Send configuration words from first up to, not including, last
  task automatic load_words(input int first, input int last, input int attempts);
    logic [63:0] requests[$], responses[$];
    bit ok;
    int refused;
    for (int start = first; start < last; start += 64) begin
      requests = {};
      for (int i = start; i < start + 64 && i < last; i++)
        requests.push_back(request(8'h02, forest_address[i], forest_data[i]));

      // A domain still in reset refuses the frame, which is sent again because writes repeat safely.
      for (int attempt = 1; attempt <= attempts; attempt++) begin
        access(requests, responses, ok, $sformatf("configuration frame at word %0d", start));
        if (!ok) return;
        refused = 0;
        foreach (responses[r])
          if (responses[r] != {8'h82, 8'h00, requests[r][47:0]}) refused++;
        if (refused == 0 || attempt == attempts) break;
        if (attempt % 50 == 1)
          $display("[%0.3f us] %0d of %0d writes at word %0d refused, status %0d, sending again", $realtime / 1000.0,
                   refused, requests.size(), start, responses[0][55:48]);
        #10000;
      end
      check(refused == 0, $sformatf("%0d configuration writes refused at word %0d", refused, start));
      foreach (requests[r]) begin
        shadow[requests[r][47:32]] = read_value(requests[r][47:32], requests[r][31:0]);
        if (requests[r][47:32] == FOREST_SELECT) active_bank = requests[r][0];
      end
    end
  endtask

  string control_choice = "";

  task automatic wait_until_ready();
    logic [63:0] requests[$], responses[$];
    logic [31:0] data, aligned, board_status;
    logic [7:0] status;
    string error;
    realtime give_up;
    int select_word;

    // wait for the PHY and the first answer
    wait (phy_reset_n === 1'b1);
    $display("[%0.3f us] PHY out of reset", $realtime / 1000.0);
    requests.push_back(request(8'h01, BOARD_ID, '0));

    // Ask over UDP and in raw frames by turns, unless +udp or +raw chose, and keep what the board answers
    for (int attempt = 0; attempt < 100; attempt++) begin
      if (control_choice == "") host.udp = attempt % 2 == 0;
      host.exchange(requests, responses, error, 20_000.0, 1);
      if (error == "") break;
    end
    check(error == "" && responses[0] == {8'h81, 8'h00, BOARD_ID, 32'h534C_5431},
          $sformatf("BOARD_ID answered %h %s", responses.size() ? responses[0] : 64'h0, error));
    if (host.udp) $display("[%0.3f us] control over UDP", $realtime / 1000.0);
    else $display("[%0.3f us] control in raw EtherType 0x88B5 frames", $realtime / 1000.0);

    // check the build's feature count and event length
    read_register(BUILD, data, status);
    check(status == 8'd0 && data[3:0] == 4'(NF) && data[7:4] == 4'(18 * PROC_RATIO_NUM / PROC_RATIO_DEN - 40),
          $sformatf("BUILD reads %h with status %0d, NF %0d and %0d cycles per event expected", data, status, NF,
                    18 * PROC_RATIO_NUM / PROC_RATIO_DEN));
    $display("[%0.3f us] BUILD reads %h, %0d scorer features", $realtime / 1000.0, data, data[3:0]);

    // load the inactive bank while the lanes align, but select only once the timeline runs
    select_word = forest_address.size();
    foreach (forest_address[i])
      if (forest_address[i] == FOREST_SELECT && select_word == forest_address.size()) select_word = i;
    $display("[%0.3f us] loading %0d configuration words", $realtime / 1000.0, select_word);
    load_words(0, select_word, 200);

    // poll until every lane is aligned and the timeline is locked
    give_up = $realtime + (preroll_limit - 64) * FRAME_BITS * UI;
    $display("[%0.3f us] configuration loaded, waiting for lock", $realtime / 1000.0);
    for (int poll = 0; ; poll++) begin
      read_register(TIMELINE, data, status);
      read_register(LANE_ALIGNED, aligned, status);
      if (data[0] && aligned[29:0] == '1) break;
      if (poll % 20 == 19) begin
        read_register(STATUS, board_status, status);
        $display("[%0.3f us] status %h, timeline %h, lanes aligned %h", $realtime / 1000.0, board_status, data,
                 aligned);
      end
      if ($realtime > give_up) begin
        check(1'b0, $sformatf("timeline %h, lanes aligned %h", data, aligned));
        return;
      end
      #5000;
    end
    reference_lane = data[8:4];
    if (!draw_lanes) reference_offset = skew[reference_lane] + LANE_PHASE * ((reference_lane * 7) % 10) / 10.0;
    $display("[%0.3f us] timeline locked on lane %0d, expected tag %0d", $realtime / 1000.0, reference_lane,
             data[23:16]);
    check(reference_lane < NUM_LANES, $sformatf("reference lane %0d", reference_lane));

    // Zero the lane monitors and arm the spy on CRC errors where the vectors inject one
    bundles_at_clear = bundles_seen;
    write_register(MONITOR_CLEAR, '0, status);
    reads_at_clear = lane_read_count;
    check(status == 8'd0, $sformatf("MONITOR_CLEAR write answered with status %0d", status));
    if (trigger_event >= 0) begin
      write_register(SPY_TRIGGER, 32'd1, status);
      check(status == 8'd0, $sformatf("SPY_TRIGGER_MASK write answered with status %0d", status));
      read_register(SPY_TRIGGER, data, status);
      check(status == 8'd0 && data == 32'd1, $sformatf("SPY_TRIGGER_MASK reads %h with status %0d", data, status));
      $display("[%0.3f us] lane monitors cleared, spy armed on CRC errors", $realtime / 1000.0);
    end else begin
      $display("[%0.3f us] lane monitors cleared", $realtime / 1000.0);
    end
    if (select_word < forest_address.size()) begin
      $display("[%0.3f us] loading %0d configuration words from the bank select on", $realtime / 1000.0,
               forest_address.size() - select_word);
      load_words(select_word, forest_address.size(), 1);
    end
    $display("[%0.3f us] board ready", $realtime / 1000.0);
  endtask

  // Directives
  task automatic pulse_reset(input string name);
    $display("[%0.3f us] %s for %0d cycles", $realtime / 1000.0, name, RESET_CYCLES);
    case (name)
      "reset left": begin
        force `TB_RESET_LEFT = '1;
        repeat (RESET_CYCLES) @(posedge `TB_CLOCK_LEFT);
        #0.1 release `TB_RESET_LEFT;
      end
      "reset right": begin
        force `TB_RESET_RIGHT = '1;
        repeat (RESET_CYCLES) @(posedge `TB_CLOCK_RIGHT);
        #0.1 release `TB_RESET_RIGHT;
      end
      default: begin
        force `TB_RESET_PROC = '1;
        repeat (RESET_CYCLES) @(posedge `TB_CLOCK_PROC);
        #0.1 release `TB_RESET_PROC;
      end
    endcase
  endtask

  task automatic run_resets();
    foreach (directives[d])
      if (directives[d].name.substr(0, 4) == "reset") begin
        wait_for_event(directives[d].event_number, FRAME_BITS / 2);
        if (directives[d].target == "probe") probe_reset(directives[d].name, directives[d].event_number);
        else pulse_reset(directives[d].name);
      end
  endtask

  // Reset probes
  // A reset_probe directive holds one domain in reset in mid-traffic and
  // sends a frame of requests while it is held. It then sends a frame of 16
  // requests and releases the reset so that the synchronizer output falls
  // in the clk_eth cycle before one of them starts on the register bus. A
  // request starts a fixed number of clk_eth cycles after the previous one
  // is answered, while the answer itself moves with the target clock's
  // phase, so the gap from the first answer to the second start is measured
  // and each later start is foreseen from the answer before it. The release
  // is placed three domain clock edges before the chosen edge.
  realtime request_starts[$];
  realtime request_ends[$];
  int probe_losses[NUM_LANES];
  bit recording = 1'b0;
  int probed = -1;
  realtime domain_edge_time[2];
  realtime reset_end = 0.0;
  longint reset_end_index = 0;

  task automatic hold_reset(input int domain, input bit hold);
    case (domain)
      0: if (hold) force `TB_RESET_LEFT = '1; else release `TB_RESET_LEFT;
      1: if (hold) force `TB_RESET_RIGHT = '1; else release `TB_RESET_RIGHT;
      default: if (hold) force `TB_RESET_PROC = '1; else release `TB_RESET_PROC;
    endcase
  endtask

  task automatic domain_edge(input int domain);
    case (domain)
      0: @(posedge `TB_CLOCK_LEFT);
      1: @(posedge `TB_CLOCK_RIGHT);
      default: @(posedge `TB_CLOCK_PROC);
    endcase
  endtask

  // Report every loss of alignment of a few lanes from the first probe on
  bit loss_watch = 1'b0;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : probe_loss_watch
    always @(negedge `TB_LANE_ALIGNED(lane))
      if (loss_watch && (lane % 6 == 0 || lane == LEFT_LANES - 1 || lane == NUM_LANES - 1))
        $display("[%0.3f us] lane %0d lost alignment", $realtime / 1000.0, lane);
  end

  always @(posedge `TB_CLOCK_LEFT) if (probed == 0) domain_edge_time = '{domain_edge_time[1], $realtime};
  always @(posedge `TB_CLOCK_RIGHT) if (probed == 1) domain_edge_time = '{domain_edge_time[1], $realtime};
  always @(posedge `TB_CLOCK_PROC) if (probed == 2) domain_edge_time = '{domain_edge_time[1], $realtime};

`ifdef TB_RTL_PATHS
  always @(posedge `TB_BUS_REQUEST) if (recording) request_starts.push_back($realtime);
  always @(negedge `TB_BUS_REQUEST) if (recording) request_ends.push_back($realtime);
  always @(negedge `TB_RESET_OUT_LEFT)
    if (probed == 0) begin
      reset_end = $realtime;
      reset_end_index = stream_index();
    end
  always @(negedge `TB_RESET_OUT_RIGHT)
    if (probed == 1) begin
      reset_end = $realtime;
      reset_end_index = stream_index();
    end
  always @(negedge `TB_RESET_OUT_PROC) if (probed == 2) reset_end = $realtime;
`endif

  // Requests sent while the domain is held in reset, with the status each must get
  function automatic void held_requests(input int domain, output logic [63:0] requests[$], output bit refused[$]);
    requests = {};
    refused = {};
    requests.push_back(request(8'h01, BOARD_ID, '0));
    refused.push_back(1'b0);
    requests.push_back(request(8'h01, STATUS, '0));
    refused.push_back(1'b0);
    if (domain == 2) begin
      logic [15:0] addresses[$] = '{TRACK_WINDOW, LANE_ALIGNED, TIMELINE, 16'h0022, MONITOR_BASE, MONITOR_CLEAR,
                                   SPY_CONTROL, SPY_TRIGGER, SPY_INDEX, SPY_INPUT, SPY_OUTPUT,
                                   FOREST_BASE + 16'(16'h0400 * active_bank) + 16'd1};
      foreach (addresses[i]) begin
        requests.push_back(request(8'h01, addresses[i], '0));
        refused.push_back(1'b1);
      end
      requests.push_back(request(8'h02, TRACK_WINDOW, shadow[TRACK_WINDOW] + 32'd1));
      requests.push_back(request(8'h02, MONITOR_CLEAR, '0));
      requests.push_back(request(8'h02, SPY_CONTROL, 32'd2));
      requests.push_back(request(8'h02, FOREST_SELECT, 32'(active_bank)));
      repeat (4) refused.push_back(1'b1);
    end else begin
      requests.push_back(request(8'h01, LANE_ALIGNED, '0));
      requests.push_back(request(8'h01, MONITOR_BASE + 16'(8 * (domain == 0 ? 0 : NUM_LANES - 1)), '0));
      requests.push_back(request(8'h01, SPY_CONTROL, '0));
      repeat (3) refused.push_back(1'b0);
    end
  endfunction

  function automatic logic [29:0] side_lanes(input int domain);
    logic [29:0] lanes = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) lanes[lane] = domain == 0 ? lane < LEFT_LANES : lane >= LEFT_LANES;
    return lanes;
  endfunction

  task automatic probe_reset(input string name, input int number);
    int domain = name == "reset left" ? 0 : name == "reset right" ? 1 : 2;
    logic [15:0] target = domain == 2 ? 16'h0022 : LANE_ALIGNED;
    logic [63:0] requests[$], responses[$];
    bit refused[$];
    string error;
    realtime period, gap, clock_period, chosen_edge = 0.0, release_time, first_start, held_time;
    int chosen = -1, first_after = -1, wrong;
    bit placed, in_first = 1'b0;

    // the output path, control and receive domains have probes of their own
    if (name == "reset output" || name == "reset eth" || name == "reset rx" || name == "reset mgmt") begin
      if (name == "reset output") probe_output(number);
      else if (name == "reset eth") probe_control(number);
      else if (name == "reset rx") probe_receive(number);
      else probe_management(number);
      return;
    end

`ifndef TB_RTL_PATHS
    check(1'b0, {name, " probe needs the register bus and reset outputs, which only an RTL build names"});
    pulse_reset(name);
    return;
`else
    // take the register bus, then hold the domain in reset
    bus_reserved = 1'b1;
    while (exchanges_open > 0) #100;
    probed = domain;
    $display("[%0.3f us] event %0d: %s held for a probe", $realtime / 1000.0, number, name);
    loss_watch = 1'b1;
    held_time = $realtime;
    hold_reset(domain, 1'b1);
    repeat (RESET_CYCLES) domain_edge(domain);

    // requests while held in reset
    held_requests(domain, requests, refused);
    host.exchange(requests, responses, error);
    check(error == "", $sformatf("%s probe: requests in reset: %s", name, error));
    if (error == "")
      foreach (requests[r]) begin
        logic [31:0] data = requests[r][63:56] == 8'h02 ? requests[r][31:0] : responses[r][31:0];
        bit ok = responses[r][63:56] == (requests[r][63:56] | 8'h80) && responses[r][47:32] == requests[r][47:32] &&
                 responses[r][55:48] == (refused[r] ? 8'h01 : 8'h00);
        if (refused[r] && requests[r][63:56] == 8'h01) ok &= responses[r][31:0] == '0;
        if (!refused[r] && requests[r][47:32] == LANE_ALIGNED) ok &= (responses[r][29:0] & side_lanes(domain)) == '0;
        if (!refused[r] && requests[r][47:32] == BOARD_ID) ok &= data == 32'h534C_5431;
        check(ok, $sformatf("%s probe: %s %04h in reset answered %h, expected %s", name,
                            requests[r][63:56] == 8'h02 ? "write" : "read", requests[r][47:32], responses[r],
                            refused[r] ? "bus_error" : "success"));
      end

    // Sixteen requests, with the reset ending in the clk_eth cycle before
    // one of them. The bridge's answer time moves by a cycle, so a missed
    // placement holds the reset again, at most four times.
    for (int attempt = 1; attempt <= 4; attempt++) begin
      realtime limit = $realtime + 200_000.0;
      if (attempt > 1) begin
        hold_reset(domain, 1'b1);
        if (domain < 2) foreach (probe_losses[lane]) if (side_lanes(domain)[lane]) probe_losses[lane]++;
        repeat (RESET_CYCLES) domain_edge(domain);
      end
      requests = {};
      repeat (16) requests.push_back(request(8'h01, target, '0));
      request_starts = {};
      request_ends = {};
      chosen = -1;
      placed = 1'b0;
      recording = 1'b1;
      fork
        host.exchange(requests, responses, error);
        begin
          while (request_starts.size() < 2 && $realtime < limit) #1;
          period = request_starts.size() < 2 ? 0.0 : request_starts[1] - request_starts[0];
          gap = request_starts.size() < 2 ? 0.0 : request_starts[1] - request_ends[0];
          clock_period = domain_edge_time[1] - domain_edge_time[0];
          for (int j = 1; j < 12 && chosen < 0 && gap > 0.0; j++) begin
            realtime start;
            while (request_ends.size() <= j && $realtime < limit) #1;
            if (request_ends.size() <= j) break;
            start = request_ends[j] + gap;
            for (int k = 4; chosen < 0; k++) begin
              realtime candidate = domain_edge_time[1] + k * clock_period;
              if (candidate >= start - 0.3) break;
              if (candidate > start - ETH_CYCLE + 0.3) begin
                chosen = 1 + j;
                chosen_edge = candidate;
              end
            end
          end
          if (chosen >= 0) begin
            release_time = chosen_edge - 3 * clock_period + 0.1;
            wait_until(release_time);
            placed = domain_edge_time[1] > release_time - 1.0;
          end
          hold_reset(domain, 1'b0);
        end
      join
      recording = 1'b0;
      first_after = -1;
      foreach (request_starts[i])
        if (first_after < 0 && request_starts[i] > reset_end) first_after = i;
      first_start = first_after >= 0 ? request_starts[first_after] : 0.0;
      in_first = placed && first_after >= 0 && first_start - reset_end <= ETH_CYCLE + 0.01 &&
                 request_starts.size() == requests.size() && error == "";
      $display("[%0.3f us] %s probe, attempt %0d: reset ended %0.2f ns before request %0d of 16, aimed at %0d, requests %0.1f ns apart",
               $realtime / 1000.0, name, attempt, first_start - reset_end, first_after, chosen, period);
      if (in_first) break;
    end
    check(error == "", $sformatf("%s probe: requests after the reset: %s", name, error));
    check(in_first, $sformatf("%s probe: no request started in the first clk_eth cycle after the reset ended", name));

    // A side realigns from its last release, which may come many events after
    // the directive, so its lanes must stay empty in the vectors from there on.
    if (domain < 2) begin
      $display("[%0.3f us] %s probe: reset released in event %0d, %0.2f us after it was first held",
               $realtime / 1000.0, name, int'(reset_end_index) - preroll, (reset_end - held_time) / 1000.0);
      check_reset_window(name, "released in", int'(reset_end_index) - preroll, REALIGN_PERIODS + 2);
    end

    // outcomes of the requests around the end of the reset
    wrong = 0;
    if (error == "" && first_after >= 0)
      foreach (responses[r]) begin
        realtime started = request_starts[r];
        bit ok = responses[r][63:56] == 8'h81 && responses[r][47:32] == target;
        if (domain == 2) begin
          // Between the end of the reset and 64 clk_eth cycles after it the
          // outcome is free, the first cycle included.
          if (started < reset_end) ok &= responses[r][55:48] == 8'h01;
          else if (started >= reset_end + 64 * ETH_CYCLE) ok &= responses[r][55:48] == 8'h00;
          else ok &= responses[r][55:48] == 8'h00 || responses[r][55:48] == 8'h01;
        end else begin
          ok &= responses[r][55:48] == 8'h00;
          if (started < reset_end + 16 * 450.0) ok &= (responses[r][29:0] & side_lanes(domain)) == '0;
        end
        if (!ok) begin
          wrong++;
          if (wrong <= 3)
            $display("[%0.3f us] %s probe: request %0d, %0.1f ns after the reset ended, answered %h", $realtime / 1000.0,
                     name, r, started - reset_end, responses[r]);
        end
      end
    check(wrong == 0 && first_after >= 0,
          $sformatf("%s probe: %0d requests around the end of the reset answered otherwise than specified", name, wrong));
    if (first_after >= 0 && error == "")
      $display("[%0.3f us] %s probe: the request in the first cycle after the reset answered %h", $realtime / 1000.0,
               name, responses[first_after]);

    // nothing that was refused in reset changed
    if (domain == 2) begin
      logic [31:0] data;
      logic [7:0] status;
      requests = {request(8'h01, TRACK_WINDOW, '0), request(8'h01, SPY_CONTROL, '0), request(8'h01, FOREST_SELECT, '0)};
      host.exchange(requests, responses, error);
      check(error == "" && responses[0][55:0] == {8'h00, TRACK_WINDOW, shadow[TRACK_WINDOW]} &&
            responses[1][55:48] == 8'h00 && responses[1][1:0] == 2'b10 &&
            responses[2][55:0] == {8'h00, FOREST_SELECT, 32'(active_bank)},
            $sformatf("%s probe: after the reset TRACK_WINDOW, SPY_CONTROL and FOREST_SELECT answered %h %h %h %s", name,
                      responses[0], responses[1], responses[2], error));
    end
    probed = -1;
    bus_reserved = 1'b0;
`endif
  endtask

  // Work out the answers to the directive writes in event order, then send
  // each write with its read-back when its event starts, without waiting for
  // earlier answers, because the board buffers and runs frames in order.
  logic [7:0]  expected_status[int];
  logic [31:0] expected_read[int];
  bit          either_status[int];

  task automatic plan_writes();
    bit refused;
    foreach (directives[d]) begin
      if (directives[d].name == "select") begin
        directives[d].address = FOREST_SELECT;
        directives[d].data = directives[d].value;
      end
      if (directives[d].name != "write" && directives[d].name != "select") continue;

      // A write to the active bank must be refused and leave the entry as it was.
      refused = in_forest(directives[d].address) && directives[d].address[10] == active_bank[0];
      expected_status[d] = refused ? 8'd1 : 8'd0;

      // A select that meets a restart completes or ends with bus_error, and
      // the requested bank is taken either way.
      foreach (directives[r])
        if (is_restart(r) && directives[d].name == "select" &&
            directives[r].event_number >= directives[d].event_number &&
            directives[r].event_number <= directives[d].event_number + 4)
          either_status[d] = 1'b1;

      // A select sent in the event of a clock loss of 2 us or more reaches
      // the board with the processing domain in reset, so it is refused and
      // the bank stays as it was.
      foreach (directives[r])
        if (directives[d].name == "select" && directives[r].name == "clockloss" &&
            directives[r].event_number == directives[d].event_number && directives[r].duration >= 2000) begin
          refused = 1'b1;
          expected_status[d] = 8'd1;
          either_status.delete(d);
        end
      if (!refused) shadow[directives[d].address] = read_value(directives[d].address, directives[d].data);
      if (directives[d].name == "select" && !refused) active_bank = directives[d].value;
      if (shadow.exists(directives[d].address)) expected_read[d] = shadow[directives[d].address];
    end
  endtask

  task automatic apply_write(input int d);
    logic [63:0] requests[$], responses[$];
    bit ok;
    wait_for_event(directives[d].event_number, 0);
    requests.push_back(request(8'h02, directives[d].address, directives[d].data));
    requests.push_back(request(8'h01, directives[d].address, '0));
    $display("[%0.3f us] event %0d: %s %04h %08h sent", $realtime / 1000.0, directives[d].event_number,
             directives[d].name, directives[d].address, directives[d].data);
    directive_accesses++;
    access(requests, responses, ok, $sformatf("event %0d: write %04h", directives[d].event_number,
                                              directives[d].address));
    if (!ok) return;
    check(responses[0] == {8'h82, expected_status[d], requests[0][47:0]} ||
          either_status.exists(d) && responses[0] == {8'h82, 8'h01, requests[0][47:0]},
          $sformatf("event %0d: write %04h %08h answered %h, expected status %0d", directives[d].event_number,
                    directives[d].address, directives[d].data, responses[0], expected_status[d]));
    if (expected_read.exists(d))
      check(responses[1] == {8'h81, 8'h00, directives[d].address, expected_read[d]},
            $sformatf("event %0d: %04h reads %h, expected %h", directives[d].event_number,
                      directives[d].address, responses[1], expected_read[d]));
    $display("[%0.3f us] event %0d: %s %04h %08h answered with status %0d", $realtime / 1000.0,
             directives[d].event_number, directives[d].name, directives[d].address, directives[d].data,
             responses[0][55:48]);
  endtask

  task automatic run_writes();
    plan_writes();
    foreach (directives[d])
      if (expected_status.exists(d)) begin
        automatic int index = d;
        fork
          apply_write(index);
        join_none
      end
    wait fork;
  endtask

  // Management clock stops
  // A FOREST_SELECT write of the inactive bank meets a stopped clk_mgmt,
  // either starting 100 ns after the stop or stopping the clock in the
  // cycle the request starts on the register bus. The write must end with
  // bus_error and never take effect, also after the clock returns, and a
  // request 512 clk_eth cycles after the return must be executed.
  bit stop_armed = 1'b0;
  int stop_length = 0;
  bit stopped_seen = 1'b0;
  logic bank_at_stop;

  task automatic stop_mgmt_clock(input int d);
    logic [63:0] requests[$], responses[$];
    logic [31:0] data;
    logic [7:0] status;
    bit ok, bank_moved = 1'b0;
    string outcome = "kept";
    int other = 1 - active_bank;
    string mode = directives[d].target;
    realtime returned;

    wait_for_event(directives[d].event_number, 0);
    while (bus_reserved) #100;
    stopped_seen = 1'b0;
    requests.push_back(request(8'h02, FOREST_SELECT, 32'(other)));
    if (mode == "before") begin
      mgmt_stop_until = $realtime + directives[d].duration;
      $display("[%0.3f us] event %0d: clk_mgmt stopped for %0.1f us, then a select of bank %0d sent",
               $realtime / 1000.0, directives[d].event_number, directives[d].duration / 1000.0, other);
      #100;
      stopped_seen = 1'b1;
      bank_at_stop = `TB_FOREST_BANK;
    end else begin
`ifdef TB_RTL_PATHS
      $display("[%0.3f us] event %0d: select of bank %0d sent, clk_mgmt stops as it starts", $realtime / 1000.0,
               directives[d].event_number, other);
      stop_length = directives[d].duration;
      stop_armed = 1'b1;
`else
      check(1'b0, "mgmt_stop during a request needs the register bus, which only an RTL build names");
      return;
`endif
    end

    // the select must end with bus_error
    access(requests, responses, ok, $sformatf("event %0d: select at a stopped clk_mgmt", directives[d].event_number));
    stop_armed = 1'b0;
    check(stopped_seen, $sformatf("event %0d: the select never reached the register bus", directives[d].event_number));
    if (ok)
      check(responses[0] == {8'h82, 8'h01, requests[0][47:0]},
            $sformatf("event %0d: select of bank %0d at a stopped clk_mgmt answered %h, expected bus_error",
                      directives[d].event_number, other, responses[0]));

    // the bank must not move, from the stop until well after the return
    while ($realtime < mgmt_stop_until) begin
      if (`TB_FOREST_BANK !== bank_at_stop) bank_moved = 1'b1;
      #10;
    end
    returned = $realtime;
    while ($realtime < returned + 520 * ETH_CYCLE) begin
      if (`TB_FOREST_BANK !== bank_at_stop) bank_moved = 1'b1;
      #10;
    end
    read_register(FOREST_SELECT, data, status);
    if (bank_moved) outcome = "moved after the stop";
    check(!bank_moved && status == 8'd0 && data == 32'(active_bank),
          $sformatf("event %0d (clk_mgmt stopped %s the request): bank %0d %s, FOREST_SELECT reads %h with status %0d 520 cycles after the clock returned",
                    directives[d].event_number, mode, active_bank, outcome, data, status));
    $display("[%0.3f us] event %0d: clk_mgmt returned, FOREST_SELECT reads %0d with status %0d", $realtime / 1000.0,
             directives[d].event_number, data, status);
    if (bank_moved) $display("[%0.3f us] event %0d: the abandoned select took effect", $realtime / 1000.0,
                             directives[d].event_number);

    // put the bank back, so that the later events are scored as the vectors expect
    if (bank_moved || data != 32'(active_bank)) begin
      write_register(FOREST_SELECT, 32'(active_bank), status);
      $display("[%0.3f us] bank %0d selected again, status %0d", $realtime / 1000.0, active_bank, status);
    end
  endtask

`ifdef TB_RTL_PATHS
  always @(posedge `TB_CLOCK_ETH)
    if (stop_armed && `TB_BUS_REQUEST === 1'b1 && `TB_BUS_ADDRESS === FOREST_SELECT) begin
      mgmt_stop_until = $realtime + stop_length;
      bank_at_stop = `TB_FOREST_BANK;
      stopped_seen = 1'b1;
      stop_armed = 1'b0;
    end
`endif

  task automatic run_clock_stops();
    foreach (directives[d])
      if (directives[d].name == "mgmt_stop") stop_mgmt_clock(d);
      else if (directives[d].name == "proc_stop") stop_proc_clock(d);
  endtask

  // Control path checks
  // A control_checks directive runs ARP, echo, register, drop, MDIO and LED
  // checks with the register bus reserved, so that no other frame changes
  // the drop counters or the activity LED meanwhile.
  localparam logic [15:0] SCRATCH       = 16'h0002;
  localparam logic [15:0] DROP_BASE     = 16'h0030;
  localparam logic [15:0] MDIO_COMMAND  = 16'h0040;
  localparam logic [15:0] MDIO_STATUS   = 16'h0041;
  localparam int          DROP_COUNTERS = 9;
  localparam logic [47:0] BOARD_MAC     = 48'h02_00_C0_A8_0A_01;
  localparam logic [47:0] HOST_MAC      = 48'h02_00_00_00_00_fe;
  localparam logic [31:0] BOARD_IP      = 32'hC0A8_0A01;
  localparam logic [31:0] HOST_IP       = 32'hC0A8_0A64;

  // Wait for an answer that is not a UDP answer, and take it
  task automatic other_answer(input realtime timeout, output byte unsigned frame[$], output bit found);
    realtime give_up = $realtime + timeout;
    found = 1'b0;
    while (host.other_frames.size() == 0 && $realtime < give_up) #100;
    if (host.other_frames.size() != 0) begin
      frame = host.other_frames.pop_front();
      found = 1'b1;
    end
  endtask

  function automatic logic [63:0] field(input byte unsigned frame[$], input int start, input int bytes);
    logic [63:0] value = '0;
    for (int i = start; i < start + bytes && i < frame.size(); i++) value = {value[55:0], frame[i]};
    return value;
  endfunction

  task automatic send_unanswered(input string what, input byte unsigned body[$], input bit bad_fcs = 1'b0);
    $display("[%0.3f us] control: sending %s", $realtime / 1000.0, what);
    host.send_body(body, bad_fcs);
  endtask

  task automatic mdio_frame(input logic [1:0] operation, input logic [4:0] phy_address, input logic [4:0] register,
                            input logic [15:0] data, output logic [31:0] result);
    logic [7:0] status;
    write_register(MDIO_COMMAND, {4'd0, operation, phy_address, register, data}, status, 1'b1);
    check(status == 8'd0, $sformatf("MDIO_COMMAND write answered with status %0d", status));
    for (int poll = 0; poll < 40; poll++) begin
      read_register(MDIO_STATUS, result, status, 1'b1);
      if (status == 8'd0 && !result[16]) return;
      #2000;
    end
    check(1'b0, $sformatf("MDIO frame still busy, MDIO_STATUS %h", result));
  endtask

  task automatic check_control(input int number);
    logic [63:0] requests[$], responses[$];
    byte unsigned body[$], frame[$], data[$];
    logic [31:0] value;
    string error_text;
    bit found, ok;
    int expected_drops[DROP_COUNTERS] = '{1, 2, 1, 1, 1, 1, 1, 0, 0};
    int arp_start = 14;
    realtime quiet;

    wait_for_event(number, 0);
    if (!host.udp) begin
      check(1'b0, "control checks need UDP control (+udp), which the board does not answer yet");
      return;
    end
    bus_reserved = 1'b1;
    while (exchanges_open > 0) #100;
    $display("[%0.3f us] event %0d: control path checks", $realtime / 1000.0, number);

    // ARP request for the board, answered to the host
    host.other_frames = {};
    host.arp_request(body, BOARD_IP);
    host.send_body(body);
    other_answer(20_000.0, frame, found);
    check(found && field(frame, 12, 2) == 16'h0806 && field(frame, arp_start, 8) == 64'h0001_0800_0604_0002 &&
          field(frame, arp_start + 8, 6) == BOARD_MAC && field(frame, arp_start + 14, 4) == BOARD_IP &&
          field(frame, arp_start + 18, 6) == HOST_MAC && field(frame, arp_start + 24, 4) == HOST_IP,
          $sformatf("ARP reply %s", found ? $sformatf("%h %h", field(frame, 12, 8), field(frame, 20, 28)) : "missing"));

    // echo request with 40 bytes of data
    for (int i = 0; i < 40; i++) data.push_back(8'(i * 7 + 3));
    host.echo_request(body, 16'h5A17, 16'h0003, data);
    host.send_body(body);
    other_answer(20_000.0, frame, found);
    ok = found && host.check_ipv4(frame, 8'd1, 8 + data.size()) == "" && field(frame, 34, 2) == 16'h0000 &&
         field(frame, 38, 4) == 32'h5A17_0003 && host.internet_checksum(frame, 34, 42 + data.size()) == 16'h0000;
    foreach (data[i]) if (ok && frame[42 + i] != data[i]) ok = 1'b0;
    check(ok, $sformatf("echo reply %s", found ? host.check_ipv4(frame, 8'd1, 8 + data.size()) : "missing"));

    // register write and read
    requests = {request(8'h02, SCRATCH, 32'hA5C3_5A3C), request(8'h01, SCRATCH, '0)};
    host.exchange(requests, responses, error_text);
    check(error_text == "" && responses[0] == {8'h82, 8'h00, SCRATCH, 32'hA5C3_5A3C} &&
          responses[1] == {8'h81, 8'h00, SCRATCH, 32'hA5C3_5A3C},
          $sformatf("SCRATCH write and read answered %h %h %s", responses.size() > 0 ? responses[0] : 64'h0,
                    responses.size() > 1 ? responses[1] : 64'h0, error_text));

    // every dropped kind, each counted once in its counter
    requests = {};
    for (int c = 0; c < DROP_COUNTERS; c++) requests.push_back(request(8'h02, DROP_BASE + 16'(c), '0));
    host.exchange(requests, responses, error_text);
    check(error_text == "", $sformatf("drop counter clear: %s", error_text));
    requests = {request(8'h01, SCRATCH, '0)};
    host.udp_variant(body, 16'hF001, requests, "");
    send_unanswered("a request with a bad frame check sequence", body, 1'b1);
    host.udp_variant(body, 16'hF002, requests, "destination");
    send_unanswered("a request to another MAC address", body);
    host.arp_request(body, 32'hC0A8_0A02);
    send_unanswered("an ARP request for another address", body);
    host.udp_variant(body, 16'hF003, requests, "checksum");
    send_unanswered("a request with a bad IPv4 header checksum", body);
    host.udp_variant(body, 16'hF004, requests, "fragment");
    send_unanswered("a first fragment", body);
    host.udp_variant(body, 16'hF005, requests, "options");
    send_unanswered("a request with IPv4 options", body);
    host.udp_variant(body, 16'hF006, requests, "port");
    send_unanswered("a request to another UDP port", body);
    host.udp_variant(body, 16'hF007, requests, "ethertype");
    send_unanswered("a frame of EtherType 0x88B5", body);
    #5000;
    requests = {};
    for (int c = 0; c < DROP_COUNTERS; c++) requests.push_back(request(8'h01, DROP_BASE + 16'(c), '0));
    host.exchange(requests, responses, error_text);
    check(error_text == "", $sformatf("drop counter read: %s", error_text));
    if (error_text == "")
      for (int c = 0; c < DROP_COUNTERS; c++)
        check(responses[c][55:48] == 8'h00 && responses[c][31:0] == 32'(expected_drops[c]),
              $sformatf("drop counter %04h reads %0d with status %0d, expected %0d", DROP_BASE + 16'(c),
                        responses[c][31:0], responses[c][55:48], expected_drops[c]));
    for (int n = 16'hF001; n <= 16'hF007; n++)
      check(!host.answer_first.exists(n), $sformatf("dropped request %h was answered", n));
    check(host.other_frames.size() == 0, $sformatf("%0d answers to dropped ARP or echo frames", host.other_frames.size()));

    // MDIO: read the identifier, write and read back a register, read an absent PHY
    mdio_frame(2'b10, 5'd1, 5'd2, '0, value);
    check(value[18:17] == 2'b11 && value[15:0] == 16'h0141, $sformatf("MDIO read of PHY 1 register 2 gives %h", value));
    mdio_frame(2'b01, 5'd1, 5'd4, 16'h0DE1, value);
    check(phy.registers[4] == 16'h0DE1 && phy.frames_written == 1,
          $sformatf("MDIO write left PHY register 4 at %h after %0d writes", phy.registers[4], phy.frames_written));
    mdio_frame(2'b10, 5'd1, 5'd4, '0, value);
    check(value[18:17] == 2'b11 && value[15:0] == 16'h0DE1, $sformatf("MDIO read of PHY 1 register 4 gives %h", value));
    mdio_frame(2'b10, 5'd5, 5'd2, '0, value);
    check(value[18:17] == 2'b01 && value[15:0] == 16'hFFFF, $sformatf("MDIO read of absent PHY 5 gives %h", value));
    check(phy.errors == 0 && phy.frames_read == 3, $sformatf("PHY model saw %0d reads and %0d errors, last %s",
                                                              phy.frames_read, phy.errors, phy.last_error));

    // LEDs: running lit, activity lit after an answer and dark after a quiet spell
    check(led[2:0] === 3'b111, $sformatf("LEDs 2 to 0 read %b while running", led[2:0]));
    wait_until(host.last_answer_end + 50 * 40.0);
    check(led[3] === 1'b1, "activity LED dark just after an answer");
    quiet = host.last_answer_end;
    wait_until(quiet + (ACTIVITY_CYCLES + 50) * 40.0);
    check(led[3] === 1'b0 && host.last_answer_end == quiet,
          $sformatf("activity LED %b after %0d quiet clk_mgmt cycles", led[3], ACTIVITY_CYCLES + 50));
    host.echo_request(body, 16'h5A17, 16'h0004, data);
    host.send_body(body);
    other_answer(20_000.0, frame, found);
    wait_until(host.last_answer_end + 50 * 40.0);
    check(found && led[3] === 1'b1, "activity LED dark after an echo reply");
    $display("[%0.3f us] control: checks done", $realtime / 1000.0);
    bus_reserved = 1'b0;
  endtask

  task automatic run_control_checks();
    foreach (directives[d])
      if (directives[d].name == "control_checks") check_control(directives[d].event_number);
  endtask

  // Restarts
  // A clock loss and a PLL lock loss each run the board's restart sequence.
  // The recovery budget takes every step of the Specification's clock-loss
  // budget as the verification document shows: clock presence, the senders'
  // restart, the sequence after the lock, two scan passes to alignment and
  // the timeline lock.
  // Every step is scaled except the sequence after the lock, which holds the
  // phase search. The search waits on the side phase detector, whose results
  // on clk_eth are not scaled, so its line keeps the Specification's four
  // steps of 16 clk_mgmt cycles and the search's 6,250 cycles.
  // The testbench's scan line allows SCAN_FRAMES + 6 frame periods a tap,
  // which is tighter than the Specification's spoiled pass and realignment
  // time. The restart windows follow the tighter budget, and every restart is
  // also checked against the Specification's.
  localparam realtime PRESENCE_NS = PRESENT_CYCLES * 40.0;
  localparam realtime SEQUENCE_NS = (4 * 16 + 6_250) * 40.0;
  localparam int      SEARCH_STEPS = 16;
  localparam int      PASS_FRAMES = SCAN_TAPS * (SCAN_FRAMES + 6) + 18;
  localparam realtime SCAN_NS     = 2 * PASS_FRAMES * 450.0;
  localparam realtime TIMELINE_NS = 8 * 450.0;
  localparam realtime RECOVERY_NS = PRESENCE_NS + SENDER_RESTART_NS + SEQUENCE_NS + SCAN_NS + TIMELINE_NS;
  localparam int      RESTART_EVENTS = int'(RECOVERY_NS / 450.0) + 2;
  localparam realtime SPEC_SCAN_NS = (PASS_EVENTS + REALIGN_PERIODS) * 450.0;
  localparam realtime SPEC_RECOVERY_NS = PRESENCE_NS + SENDER_RESTART_NS + SEQUENCE_NS + SPEC_SCAN_NS + TIMELINE_NS;

  bit restart_hold = 1'b0;
  int restarts_begun = 0;
  int latency_restart = -1;
  int accesses = 0;
  int directive_accesses = 0;
  real restart_latency[int];
  realtime restart_begin[int];
  realtime restart_return[int];
  bit restart_returned[int];
  int restart_accesses[int];
  int restart_number[int];
  bit ignore_lock_loss = 1'b0;
  bit forget_bank = 1'b0;

  // Phase steps of the left lane PLL, counted at its port for the restart lines
  int      phase_steps = 0;
  realtime phase_step_time = 0.0;
  int      restart_steps[int];

  always @(negedge `TB_PLL_LEFT.PHASESTEP) begin
    phase_steps++;
    phase_step_time = $realtime;
  end

  function automatic string phase_search(input int d, input string since);
    int taken = phase_steps - restart_steps[d];
    if (taken == 0) return "no phase step";
    return $sformatf("%0d phase step%s, the last %0.2f us after the %s", taken, taken == 1 ? "" : "s",
                     (phase_step_time - restart_return[d]) / 1000.0, since);
  endfunction

  function automatic bit is_restart(input int d);
    return directives[d].name == "clockloss" || directives[d].name == "pll_unlock";
  endfunction

  // Timeline lock time
  // A processing reset clears the timeline's tag register. The first aligned
  // arrival after it carries tag X, and the timeline must lock k events later,
  // k = X / 32 + 1, within LOCK_SLACK cycles.
  localparam int CYCLES_PER_EVENT = 18 * PROC_RATIO_NUM / PROC_RATIO_DEN;
  localparam int LOCK_SLACK       = 6;

  bit lock_armed = 1'b0;
  bit lock_started = 1'b0;
  int lock_cycles = 0;
  int lock_tag = 0;
  int lock_checks = 0;
  int lock_events;
  int lock_offset;

  always @(posedge `TB_PROC_CLOCK) begin
    if (`TB_PROC_RESET === 1'b1) begin
      lock_armed = 1'b1;
      lock_started = 1'b0;
    end else if (lock_armed) begin
      if (lock_started) lock_cycles++;
      if (!lock_started && `TB_ALIGNED_ARRIVAL != '0) begin
        lock_started = 1'b1;
        lock_cycles = 0;
        for (int lane = NUM_LANES - 1; lane >= 0; lane--)
          if (`TB_ALIGNED_ARRIVAL[lane]) lock_tag = `TB_DONE_TAG(lane);
      end
      if (lock_started && `TB_TIMELINE_LOCKED === 1'b1) begin
        lock_events = lock_tag / 32 + 1;
        lock_offset = lock_cycles - lock_events * CYCLES_PER_EVENT;
        lock_armed = 1'b0;
        lock_checks++;
        check(lock_offset >= -LOCK_SLACK && lock_offset <= LOCK_SLACK,
              $sformatf("timeline locked %0d cycles after the first aligned arrival of tag %0d, expected %0d events",
                        lock_cycles, lock_tag, lock_events));
        $display("[%0.3f us] timeline lock %0d: tag %0d, %0d events and %0d cycles after the first aligned arrival",
                 $realtime / 1000.0, lock_checks, lock_tag, lock_events, lock_offset);
      end
    end
  end

  // Time at which each receiver last declared its lane aligned
  realtime lane_aligned_time[NUM_LANES];

  // Sampling taps of the receivers and the lanes whose frames the delay line makes later
  logic [6:0] receiver_tap[NUM_LANES];
  logic [1:0] receiver_delay_bits[NUM_LANES];

  function automatic string sampling_points();
    int lowest = 127, highest = 0, delayed = 0;
    foreach (receiver_tap[lane]) begin
      if (receiver_tap[lane] < lowest) lowest = receiver_tap[lane];
      if (receiver_tap[lane] > highest) highest = receiver_tap[lane];
      if (receiver_delay_bits[lane] != 0) delayed++;
    end
    return $sformatf("sampling taps %0d to %0d, %0d lanes a UI later", lowest, highest, delayed);
  endfunction

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : receiver_alignment
    always @(posedge `TB_LANE_ALIGNED(lane)) lane_aligned_time[lane] = $realtime;
    assign receiver_tap[lane] = `TB_SAMPLE_TAP(lane);
    assign receiver_delay_bits[lane] = `TB_DELAY_BITS(lane);

    initial if ($test$plusargs("ignore_delay_bits")) force `TB_DELAY_BITS(lane) = 2'd0;
  end

  // Fault switches for the launch: the side delay taken as 0, and no probing
  initial begin
    if ($test$plusargs("ignore_side_delay")) force `TB_LEFT_DELAY = 2'd0;
    if ($test$plusargs("no_probe")) force `TB_PROBE_EARLIER = 1'b0;
  end

  // Left lane PLL offset
  // The left lane PLL model runs its outputs late by a whole number of UI
  // and a fraction in [-0.5, 0.5) UI, fixed by +left_pll_delay_ps or drawn
  // with +draw_left_pll at power-up and whenever clk_bx returns. Every third
  // draw lies within 0.05 UI of half a UI, where the side delay's rounding
  // can change between restarts. +ignore_phase_steps makes the model ignore
  // PHASESTEP, so that the phase search never aligns.
  int  left_pll_delay_ps = 0;
  real left_pll_offset_ui = 0.0;

  task automatic set_up_left_pll();
    if ($value$plusargs("left_pll_delay_ps=%d", left_pll_delay_ps)) begin
      left_pll_offset_ui = left_pll_delay_ps / 1000.0 / UI;
      `TB_PLL_LEFT.output_delay = left_pll_delay_ps / 1000.0;
      $display("[%0.3f us] left lane PLL outputs %0d ps late", $realtime / 1000.0, left_pll_delay_ps);
    end
    if ($test$plusargs("ignore_phase_steps")) begin
      `TB_PLL_LEFT.ignore_steps = 1'b1;
      $display("[%0.3f us] left lane PLL ignores PHASESTEP", $realtime / 1000.0);
    end
    draw_left_pll = $test$plusargs("draw_left_pll");
    if (draw_left_pll) draw_left_pll_offset();
    steer_check = $test$plusargs("steer_check");
  endtask

  task automatic draw_left_pll_offset();
    int whole = $urandom_range(3);
    real fraction;
    if (left_pll_draws % 3 == 2) begin
      fraction = 0.45 + $urandom_range(50) / 1000.0;
      if ($urandom_range(1) == 1) fraction = -fraction;
      if (fraction >= 0.5) fraction = -0.5;
    end else begin
      fraction = $urandom_range(999) / 1000.0 - 0.5;
    end
    left_pll_draws++;
    left_pll_offset_ui = whole + fraction;
    `TB_PLL_LEFT.output_delay = left_pll_offset_ui * UI;
    $display("[%0.3f us] left lane PLL drawn %0.3f UI late (%0d UI and %0.3f UI)", $realtime / 1000.0,
             left_pll_offset_ui, whole, fraction);
  endtask

  // Stop checking the output until the board has recovered
  function automatic void begin_restart(input int d, input realtime now);
    restart_number[d] = restarts_begun++;
    restart_begin[d] = now;
    restart_return[d] = now;
    restart_accesses[d] = accesses - directive_accesses;
    restart_steps[d] = phase_steps;
    restart_hold = 1'b1;
    recovered_watch = 1'b0;
    out_locked = 1'b0;
    mapped = 1'b0;
  endfunction

  // Wait for a condition sampled on clk_mgmt, which runs through every restart
  task automatic wait_mgmt(input int what, input bit level, input realtime limit, output bit seen);
    seen = 1'b0;
    while (!seen && $realtime < limit) begin
      @(posedge osc_25mhz);
      case (what)
        0: seen = `TB_PLL_RESET === level;
        1: seen = `TB_OUTPUT_RESET === level;
        2: seen = `TB_TIMELINE_LOCKED === level;
        default: seen = skew_found[0] && skew_found[1] && skew_found[2] && skew_found[3];
      endcase
    end
  endtask

  task automatic watch_restart(input int d);
    int k = restart_number[d];
    realtime limit, unlocked_time, recovered;
    realtime first_aligned, last_aligned;
    int last_lane = 0;
    bit seen;
    string text;
    string since = "clock returned";

    if (directives[d].name == "pll_unlock") since = "lock dropped";

    // the sequence must reset the PLLs and the output path
    wait_mgmt(0, 1'b1, restart_begin[d] + directives[d].duration + 5000.0, seen);
    check(seen, $sformatf("restart %0d (event %0d %s): PLL reset never asserted", k, directives[d].event_number,
                          directives[d].name));
    if (seen && forget_bank) `TB_FOREST_BANK = 1'b0;
    while ($realtime < restart_return[d]) @(posedge osc_25mhz);
    limit = restart_return[d] + SPEC_RECOVERY_NS;
    wait_mgmt(1, 1'b1, limit, seen);
    if (seen) wait_mgmt(1, 1'b0, limit, seen);
    check(seen, $sformatf("restart %0d: output path reset not asserted and released", k));

    // every lane aligned and read on time, with no register access
    wait_mgmt(2, 1'b0, limit, seen);
    unlocked_time = $realtime;
    check(seen, $sformatf("restart %0d: processing timeline never unlocked", k));
    while (full_bundle_time <= unlocked_time && $realtime < limit) @(posedge osc_25mhz);
    recovered = full_bundle_time - restart_return[d];
    recovered_watch = full_bundle_time > unlocked_time;
    check(recovered_watch,
          $sformatf("restart %0d: no bundle with only lanes %08h emptied %0.1f us after the %s, the Specification's budget",
                    k, static_mask, SPEC_RECOVERY_NS / 1000.0, since));
    check(!recovered_watch || recovered <= RECOVERY_NS,
          $sformatf("restart %0d: first bundle with only lanes %08h emptied %0.1f us after the %s, limit %0.1f us", k,
                    static_mask, recovered / 1000.0, since, RECOVERY_NS / 1000.0));
    // The directives' own writes and selects touch no alignment register
    // and do not count.
    check(accesses - directive_accesses == restart_accesses[d],
          $sformatf("restart %0d: %0d register accesses during the recovery", k,
                    accesses - directive_accesses - restart_accesses[d]));

    // every receiver aligned again within the budget
    for (int lane = 0; lane < NUM_LANES; lane++)
      while (lane_aligned_time[lane] <= restart_begin[d] && $realtime < limit) @(posedge osc_25mhz);
    first_aligned = 1.0e12;
    last_aligned = -1.0e12;
    foreach (lane_aligned_time[lane]) begin
      realtime taken = lane_aligned_time[lane] - restart_return[d];
      if (lane_aligned_time[lane] <= restart_begin[d]) taken = 1.0e12;
      if (taken < first_aligned) first_aligned = taken;
      if (taken > last_aligned) begin
        last_aligned = taken;
        last_lane = lane;
      end
    end
    check(last_aligned <= SPEC_RECOVERY_NS,
          $sformatf("restart %0d: lane %0d %s", k, last_lane, last_aligned >= 1.0e12 ? "never aligned again" :
                    $sformatf("aligned %0.1f us after the %s, beyond the Specification's %0.1f us",
                              last_aligned / 1000.0, since, SPEC_RECOVERY_NS / 1000.0)));
    check(last_aligned > SPEC_RECOVERY_NS || last_aligned <= RECOVERY_NS,
          $sformatf("restart %0d: lane %0d aligned %0.1f us after the %s, limit %0.1f us", k, last_lane,
                    last_aligned / 1000.0, since, RECOVERY_NS / 1000.0));
    $display("[%0.3f us] restart %0d: receivers aligned %0.2f to %0.2f us after the %s, last lane %0d, %s, %s",
             $realtime / 1000.0, k, first_aligned / 1000.0, last_aligned / 1000.0, since, last_lane, sampling_points(),
             phase_search(d, since));

    check_output_return(k, directives[d].event_number, $sformatf("restart %0d", k), text);
    $display("[%0.3f us] restart %0d (event %0d %s): %s, reference lane %0d, output skew%s UI, latency %s, word clock %0.2f ns after clk_bx",
             $realtime / 1000.0, k, directives[d].event_number, directives[d].name,
             recovered_watch ? $sformatf("lanes aligned %0.2f us after the %s", recovered / 1000.0, since) :
                               "not recovered", `TB_REFERENCE_LANE, text,
             restart_latency.exists(k) ? $sformatf("%0.2f UI", restart_latency[k]) : "not measured", word_clock_phase());
    if (restart_latency.exists(k)) check_launch($sformatf("restart %0d", k), restart_latency[k]);
    if (steer_check) check_steer_flag($sformatf("restart %0d", k));
    check(phase_steps - restart_steps[d] <= SEARCH_STEPS,
          $sformatf("restart %0d: %0d phase steps, beyond the Specification's %0d", k, phase_steps - restart_steps[d],
                    SEARCH_STEPS));
    if (last_aligned > SPEC_RECOVERY_NS) report_late_alignment(d, since);
  endtask

  // Wait on for the lanes beyond the budget, after the other checks of the
  // restart, until the next restart begins or for 2 ms, only to print when
  // the last of them aligned
  task automatic report_late_alignment(input int d, input string since);
    realtime last = 0.0;
    int lane = 0;
    while (lane < NUM_LANES && restarts_begun == restart_number[d] + 1 && $realtime < restart_return[d] + 2.0e6) begin
      if (lane_aligned_time[lane] > restart_begin[d]) begin
        if (lane_aligned_time[lane] > last) last = lane_aligned_time[lane];
        lane++;
      end else begin
        @(posedge osc_25mhz);
      end
    end
    if (lane == NUM_LANES)
      $display("[%0.3f us] restart %0d: every receiver aligned %0.2f us after the %s, beyond the budget",
               $realtime / 1000.0, restart_number[d], (last - restart_return[d]) / 1000.0, since);
    else
      $display("[%0.3f us] restart %0d: lane %0d not aligned %0.2f us after the %s", $realtime / 1000.0,
               restart_number[d], lane, ($realtime - restart_return[d]) / 1000.0, since);
  endtask

  // Find the four output lanes again on one bit, then map the frames again on
  // the first checked event from the given one and measure the latency
  task automatic check_output_return(input int k, input int from_event, input string label, output string text);
    int next_checked;
    bit seen;
    longint skew_ui[NUM_OUT_LANES];
    bit skewed = 1'b0;
    text = "";

    // output lanes started on one edge
    foreach (skew_found[lane]) skew_found[lane] = 1'b0;
    skew_search = 1'b1;
    wait_mgmt(3, 1'b1, $realtime + 4 * FRAME_BITS * UI, seen);
    skew_search = 1'b0;
    check(seen, $sformatf("%s: frames found on lanes %0d%0d%0d%0d only", label, skew_found[0], skew_found[1],
                          skew_found[2], skew_found[3]));
    if (seen)
      for (int lane = 0; lane < NUM_OUT_LANES; lane++) begin
        skew_ui[lane] = (skew_at[lane] - skew_at[0] + FRAME_BITS * 64 + FRAME_BITS / 2) % FRAME_BITS - FRAME_BITS / 2;
        text = {text, $sformatf(" %0d", skew_ui[lane])};
        if (skew_ui[lane] != 0) skewed = 1'b1;
      end
    check(seen && !skewed, $sformatf("%s: output lanes skewed by%s UI", label, text));

    // then map the output frames again on the first checked event and measure the latency
    next_checked = from_event;
    while (next_checked < events && alternative_count[next_checked] == 0) next_checked++;
    latency_restart = k;
    restart_hold = 1'b0;
    while (latency_restart == k && stream_index() < preroll + next_checked + 20 && !stream_done)
      @(posedge osc_25mhz);
    check(restart_latency.exists(k), $sformatf("%s: no checked output frame found again", label));
    if (restart_latency.exists(k))
      check(restart_latency[k] <= LATENCY_UI - 0.71 && restart_latency[k] >= LATENCY_UI - 2.29 &&
            restart_latency[k] >= first_latency - 0.1 && restart_latency[k] <= first_latency + 0.1,
            $sformatf("%s: latency %0.2f UI, %0.2f UI before", label, restart_latency[k], first_latency));
  endtask

  // Phase of sclk_right against the clk_bx rising edges, in ns modulo a word
  function automatic real word_clock_phase();
    real phase = (sclk_right_rise - bx_rise) - (25.0 / 3.0) * $floor((sclk_right_rise - bx_rise) / (25.0 / 3.0));
    return phase > 25.0 / 3.0 - 0.01 ? 0.0 : phase;
  endfunction

  realtime bx_rise = 0.0;
  realtime sclk_right_rise = 0.0;

  always @(posedge clk_bx) bx_rise = $realtime;
  always @(posedge `TB_CLOCK_RIGHT) sclk_right_rise = $realtime;

  // Phase search flag
  // With +steer_check the testbench reads the left PLL unsteered bit of
  // STATUS over UDP at power-up and after every restart. It must be set
  // exactly when the model ignores PHASESTEP.
  localparam int UNSTEERED_BIT = 4;

  bit steer_check = 1'b0;

  task automatic check_steer_flag(input string label);
    logic [31:0] data;
    logic [7:0] status;
    bit expected = `TB_PLL_LEFT.ignore_steps;
    check(host.udp, $sformatf("%s: control not over UDP for the search flag", label));
    read_register(STATUS, data, status);
    $display("[%0.3f us] %s: STATUS reads %08h with status %0d, left PLL unsteered %b", $realtime / 1000.0, label,
             data, status, data[UNSTEERED_BIT]);
    check(status == 8'd0 && data[UNSTEERED_BIT] == expected,
          $sformatf("%s: left PLL unsteered %b with status %0d, expected %b", label, data[UNSTEERED_BIT], status,
                    expected));
  endtask

  // Launch against the lanes and clk_bx
  // The latency is measured from the reference lane. Against clk_bx it adds
  // that lane's offset, and against the earliest and the latest lane read it
  // takes theirs off. Lanes more than two words behind the earliest are
  // flagged late and not read. The launch lies 286 to 287 UI after a right
  // earliest lane, so at least 278 UI after the latest lane read.
  real launch_bx[string];
  real launch_earliest[string];
  real launch_latest[string];
  real sclk_left_residue[string];
  realtime sclk_left_rise = 0.0;

  always @(posedge `TB_CLOCK_LEFT) sclk_left_rise = $realtime;

  function automatic real lane_offset(input int lane);
    if (draw_lanes) return skew[lane] + drawn_phase[lane];
    return skew[lane] + LANE_PHASE * ((lane * 7) % 10) / 10.0;
  endfunction

  task automatic check_launch(input string label, input real latency);
    real earliest = 1.0e9, latest = -1.0e9;
    real against_bx = latency + reference_offset;
    real residue = (sclk_left_rise - sclk_right_rise) / UI;
    residue -= $floor(residue + 0.5);
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lane_offset(lane) < earliest) earliest = lane_offset(lane);
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lane_offset(lane) > latest && lane_offset(lane) - earliest <= READ_SKEW_UI) latest = lane_offset(lane);
    launch_bx[label] = against_bx;
    launch_earliest[label] = against_bx - earliest;
    launch_latest[label] = against_bx - latest;
    sclk_left_residue[label] = residue;
    $display("[%0.3f us] %s launch: %0.2f UI (%0.2f ns) after the earliest lane, %0.2f UI after the latest, %0.2f UI after clk_bx, left lane PLL %0.3f UI late, sclk_left %0.3f UI off the right grid",
             $realtime / 1000.0, label, launch_earliest[label], launch_earliest[label] * UI, launch_latest[label],
             against_bx, left_pll_offset_ui, residue);
    check(launch_earliest[label] <= LATENCY_UI + 0.01,
          $sformatf("%s: launch %0.2f UI (%0.2f ns) after the earliest lane, beyond %0d UI", label,
                    launch_earliest[label], launch_earliest[label] * UI, LATENCY_UI));
    check(launch_latest[label] >= LATENCY_UI - 2 - READ_SKEW_UI - 0.01,
          $sformatf("%s: launch %0.2f UI after the latest lane read, below %0d UI", label, launch_latest[label],
                    LATENCY_UI - 2 - READ_SKEW_UI));
    if (launch_bx.exists("power-up"))
      check(against_bx >= launch_bx["power-up"] - 0.1 && against_bx <= launch_bx["power-up"] + 0.1,
            $sformatf("%s: launch %0.2f UI after clk_bx, %0.2f UI at power-up", label, against_bx,
                      launch_bx["power-up"]));
  endtask

  // Range of each launch figure over power-up and the restarts
  task automatic summarize_launch();
    real lowest[4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
    real highest[4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};
    real value[4];
    foreach (launch_bx[label]) begin
      value = '{launch_earliest[label], launch_latest[label], launch_bx[label], sclk_left_residue[label]};
      for (int i = 0; i < 4; i++) begin
        if (value[i] < lowest[i]) lowest[i] = value[i];
        if (value[i] > highest[i]) highest[i] = value[i];
      end
    end
    $display("[%0.3f us] launch at power-up and %0d restarts: %0.2f to %0.2f UI (%0.2f to %0.2f ns) after the earliest lane, %0.2f to %0.2f UI after the latest, %0.2f to %0.2f UI after clk_bx, sclk_left %0.3f to %0.3f UI off the right grid",
             $realtime / 1000.0, launch_bx.size() - 1, lowest[0], highest[0], lowest[0] * UI, highest[0] * UI, lowest[1],
             highest[1], lowest[2], highest[2], lowest[3], highest[3]);
  endtask

  task automatic run_restarts();
    int restarts = 0;
    foreach (directives[d]) if (is_restart(d)) restarts++;
    if (restarts > 0) begin
      while (!latency_known) @(posedge osc_25mhz);
      check_launch("power-up", first_latency);
      if (steer_check) check_steer_flag("power-up");

      // Pulse PHASESTEP for 2 ns, a fault switch for the port check. The
      // pulse ends on a forced low, because a release alone can leave the
      // forced high on the steering's register.
      if ($test$plusargs("short_phase_step")) begin
        force `TB_PLL_LEFT.PHASESTEP = 1'b1;
        #2.0 force `TB_PLL_LEFT.PHASESTEP = 1'b0;
        #1.0 release `TB_PLL_LEFT.PHASESTEP;
      end
    end
    restarts = 0;
    if (ignore_lock_loss) begin
      force `TB_LOCK_LEFT = 1'b1;
      force `TB_LOCK_RIGHT = 1'b1;
      force `TB_LOCK_CORE = 1'b1;
    end
    foreach (directives[d]) begin
      if (!is_restart(d)) continue;
      restarts++;
      if (directives[d].name == "pll_unlock") begin
        wait_for_event(directives[d].event_number, 0);
        begin_restart(d, $realtime);
        $display("[%0.3f us] event %0d: %s PLL unlocked for %0d ns", $realtime / 1000.0, directives[d].event_number,
                 directives[d].target, directives[d].duration);
        case (directives[d].target)
          "left":  `TB_PLL_LEFT.unlock_until = $realtime + directives[d].duration;
          "right": `TB_PLL_RIGHT.unlock_until = $realtime + directives[d].duration;
          default: `TB_PLL_CORE.unlock_until = $realtime + directives[d].duration;
        endcase
      end else begin
        while (!restart_returned.exists(d)) @(posedge osc_25mhz);
      end
      watch_restart(d);
    end

    // one latency value over every restart
    if (restarts > 0) begin
      real lowest = 1.0e9, highest = -1.0e9;
      foreach (restart_latency[k]) begin
        if (restart_latency[k] < lowest) lowest = restart_latency[k];
        if (restart_latency[k] > highest) highest = restart_latency[k];
      end
      check(restart_latency.size() == restarts && highest - lowest < 0.1,
            $sformatf("%0d of %0d restarts measured, latency %0.2f to %0.2f UI", restart_latency.size(), restarts,
                      lowest, highest));
      $display("[%0.3f us] restarts: %0d, latency %0.2f to %0.2f UI", $realtime / 1000.0, restarts, lowest, highest);
      summarize_launch();
      check(`TB_PLL_LEFT.port_violations == 0 && `TB_PLL_RIGHT.port_violations == 0 &&
            `TB_PLL_CORE.port_violations == 0,
            $sformatf("PLL dynamic phase ports driven %0d times below their pulse or setup time",
                      `TB_PLL_LEFT.port_violations + `TB_PLL_RIGHT.port_violations + `TB_PLL_CORE.port_violations));
    end
    if (ignore_lock_loss) begin
      release `TB_LOCK_LEFT;
      release `TB_LOCK_RIGHT;
      release `TB_LOCK_CORE;
    end
  endtask

  // clk_bx presence through a gap
  // A bx_gap directive withholds a few clk_bx edges, far less than the 1 us
  // that ends the clock's presence. The PLLs lose lock and the board
  // restarts, and LED 0 and STATUS bit 0 must stay set from a period before
  // the gap until every lane has aligned again. LED 0 is watched at every
  // change, and STATUS is read back to back over the same time.
  bit      presence_watch = 1'b0;
  realtime presence_start = 0.0;
  realtime presence_dark_time = 0.0;
  int      presence_dark = 0;

  always @(led[0])
    if (presence_watch && led[0] !== 1'b1) begin
      if (presence_dark == 0) presence_dark_time = $realtime;
      presence_dark++;
    end

  task automatic watch_presence(input int d);
    int number = directives[d].event_number;
    string gap = $sformatf("a clk_bx gap of %0d %s", directives[d].value, directives[d].value == 1 ? "edge" : "edges");
    realtime limit;
    realtime first_clear = 0.0;
    logic [31:0] data, clear_data;
    logic [7:0] status, clear_status;
    int reads = 0, cleared = 0;
    bit aligned = 1'b0;

    // start a clk_bx period ahead of the first missing edge
    wait_for_event(number - 1, FRAME_BITS - 2 * BX_BITS);
    presence_start = $realtime;
    presence_dark = 0;
    presence_watch = 1'b1;
    check(led[0] === 1'b1, $sformatf("event %0d: LED 0 dark before the clk_bx gap", number));
    limit = $realtime + directives[d].duration + SPEC_RECOVERY_NS;

    // read STATUS until the timeline has locked on lanes that all aligned after the gap
    while (!aligned && $realtime < limit) begin
      directive_accesses++;
      read_register(STATUS, data, status);
      reads++;
      if (status != 8'd0 || data[0] !== 1'b1) begin
        if (cleared == 0) begin
          first_clear = $realtime;
          clear_data = data;
          clear_status = status;
        end
        cleared++;
      end
      aligned = restart_returned.exists(d) && `TB_TIMELINE_LOCKED === 1'b1;
      foreach (lane_aligned_time[lane]) if (lane_aligned_time[lane] <= presence_start) aligned = 1'b0;
    end
    presence_watch = 1'b0;

    check(aligned, $sformatf("event %0d: lanes not all aligned again %0.1f us after %s", number,
                             ($realtime - presence_start) / 1000.0, gap));
    check(presence_dark == 0,
          $sformatf("event %0d: LED 0 dark %0d times after %s, first %0.3f us after the watch began", number,
                    presence_dark, gap, (presence_dark_time - presence_start) / 1000.0));
    check(cleared == 0,
          $sformatf("event %0d: STATUS reads %h with status %0d %0.3f us after %s began, bit 0 clear in %0d of %0d reads",
                    number, clear_data, clear_status, (first_clear - presence_start) / 1000.0, gap, cleared, reads));
    $display("[%0.3f us] event %0d: %s, LED 0 dark %0d times and STATUS bit 0 clear in %0d of %0d reads over %0.1f us until every lane aligned again",
             $realtime / 1000.0, number, gap, presence_dark, cleared, reads, ($realtime - presence_start) / 1000.0);
  endtask

  task automatic run_presence_watches();
    foreach (directives[d])
      if (directives[d].target == "gap") watch_presence(d);
  endtask

  // Output path, control and receive probes
  // Each forces its domain's reset synchronizer, as the other probes do. The
  // output path's reset request also resets the right CLKDIVF, which stops
  // sclk_right and the right receivers with it, so the output probe forces
  // the synchronizer alone: framer, frame serializers and output timeline.
  // Only the restart sequence resets the ODDRX2F cells and the forwarded
  // clock.
  localparam int PROBE_EVENTS = 60;
  localparam logic [31:0] MDIO_READ_ID = {4'd0, 2'b10, 5'd1, 5'd2, 16'd0};
  localparam real SCLK_PERIOD = 25.0 / 3.0;
  localparam realtime SILENT_NS = 15_000.0;

  function automatic string words_text(input logic [63:0] words[$]);
    string text = "";
    foreach (words[i]) text = {text, $sformatf(" %h", words[i])};
    return text;
  endfunction

  realtime word_zero_edge = 0.0;
  realtime output_reset_end = 0.0;
  realtime eth_reset_end = 0.0;
  realtime rx_reset_end = 0.0;
  realtime rx_dv_rise = 0.0;
  realtime rx_dv_edge = 0.0;
  bit output_probed = 1'b0;
  bit eth_armed = 1'b0;
  bit eth_held = 1'b0;
  bit eth_watch = 1'b0;
  logic mgmt_toggle_before;
  realtime abandoned_done = 0.0;
  realtime next_issue = 0.0;

  always @(posedge rgmii_rx_ctl) rx_dv_rise = $realtime;
  always @(posedge rgmii_rxc) if (rgmii_rx_ctl === 1'b1 && rx_dv_edge < rx_dv_rise) rx_dv_edge = $realtime;

`ifdef TB_RTL_PATHS
  // The edge that ends a cycle in which the running output timeline stood at word 0
  always @(posedge `TB_CLOCK_RIGHT)
    if (`TB_RESET_OUT_OUTPUT === 1'b0 && !output_probed && `TB_OUTPUT_POSITION == 0) word_zero_edge = $realtime;

  always @(negedge `TB_RESET_OUT_OUTPUT) output_reset_end = $realtime;
  always @(negedge `TB_RESET_OUT_ETH) eth_reset_end = $realtime;
  always @(negedge `TB_RESET_OUT_RX) rx_reset_end = $realtime;

  // Reset the control domain once the select has gone out to the management domain
  always @(posedge `TB_CLOCK_ETH) begin
    if (eth_armed && `TB_MGMT_TOGGLE !== mgmt_toggle_before) begin
      force `TB_RESET_ETH = '1;
      eth_held = 1'b1;
      eth_armed = 1'b0;
      mgmt_toggle_before = `TB_MGMT_TOGGLE;
    end
    if (eth_watch && eth_held && abandoned_done == 0.0 && `TB_MGMT_ANSWER === `TB_MGMT_TOGGLE)
      abandoned_done = $realtime;
    if (eth_watch && eth_held && next_issue == 0.0 && `TB_MGMT_TOGGLE !== mgmt_toggle_before)
      next_issue = $realtime;
  end
`endif

  // Output path probe
  // The reset is released so that it ends one clock edge before the running
  // timeline would reach word 0, which puts a frame boundary in the first
  // cycle after the reset. Until the timeline has its launch again every
  // frame on the pins must carry an empty payload, and then the frames must
  // return on all four lanes at the latency measured before.
  task automatic probe_output(input int number);
    realtime boundary, limit;
    int k;
    bit unlocked, relocked;
    string text;
`ifndef TB_RTL_PATHS
    check(1'b0, "output path probe needs the output reset and timeline, which only an RTL build names");
`else
    while (bus_reserved) #100;
    output_probed = 1'b1;
    boundary = word_zero_edge;
    steady_label = "output path probe";
    steady_watch = 1'b1;
    $display("[%0.3f us] event %0d: output path held in reset for a probe", $realtime / 1000.0, number);

    // stop checking the output until it has its launch again
    k = restarts_begun++;
    restart_hold = 1'b1;
    out_locked = 1'b0;
    mapped = 1'b0;
    output_empty_frames = 0;
    output_loaded_frames = 0;
    force `TB_RESET_OUTPUT = '1;
    repeat (RESET_CYCLES) @(posedge `TB_CLOCK_RIGHT);
    unlocked = `TB_OUTPUT_LOCKED === 1'b0;

    // release three edges before the edge that starts a word-0 cycle
    while (boundary - 4 * SCLK_PERIOD < $realtime + SCLK_PERIOD) boundary += FRAME_WORDS * SCLK_PERIOD;
    wait_until(boundary - 4 * SCLK_PERIOD - 1.0);
    @(posedge `TB_CLOCK_RIGHT);
    #0.1 release `TB_RESET_OUTPUT;
    output_probe_watch = 1'b1;
    limit = $realtime + 60_000.0;
    while (`TB_OUTPUT_LOCKED !== 1'b1 && $realtime < limit) #10;
    relocked = `TB_OUTPUT_LOCKED === 1'b1;
    output_probe_watch = 1'b0;
    $display("[%0.3f us] output path probe: reset ended %0.2f ns from the edge before word 0, timeline locked again %0.2f us later, %0d empty frames before it",
             $realtime / 1000.0, output_reset_end - (boundary - SCLK_PERIOD), ($realtime - output_reset_end) / 1000.0,
             output_empty_frames);

    check(unlocked && relocked, $sformatf("output path probe: output timeline %s", !unlocked ?
                                          "stayed locked in reset" : "not locked again within 60 us"));
    check(output_reset_end > boundary - 1.5 * SCLK_PERIOD && output_reset_end < boundary - 0.5 * SCLK_PERIOD,
          $sformatf("output path probe: reset ended %0.2f ns before a word-0 edge, not in the cycle before it",
                    boundary - output_reset_end));
    check(output_empty_frames > 0 && output_loaded_frames == 0,
          $sformatf("output path probe: %0d empty and %0d loaded frames before the timeline locked again",
                    output_empty_frames, output_loaded_frames));

    // every lane back on one bit at the latency of power-up
    check_output_return(k, number, "output path probe", text);
    $display("[%0.3f us] output path probe: output skew%s UI, latency %s", $realtime / 1000.0, text,
             restart_latency.exists(k) ? $sformatf("%0.2f UI", restart_latency[k]) : "not measured");
    restart_latency.delete(k);
    steady_watch = 1'b0;
    output_probed = 1'b0;
`endif
  endtask

  // Control probe
  // One frame runs a FOREST_SELECT write of the active bank, which the
  // management domain answers only after eight of its cycles, and the
  // control domain is reset as the write leaves the bridge. A second frame
  // waits in the receive buffer meanwhile. The first frame must go
  // unanswered. The second must run after the reset, its management read
  // only once the abandoned select has been answered, with SCRATCH back at
  // zero.
  task automatic probe_control(input int number);
    logic [63:0] requests[$], responses[$], cut[$], waiting[$], cut_answers[$], waiting_answers[$];
    string error, cut_error, waiting_error;
    realtime limit, first_start;
    bit in_flight = 1'b0, received = 1'b0;
`ifndef TB_RTL_PATHS
    check(1'b0, "control probe needs the register bus and the control reset, which only an RTL build names");
`else
    while (bus_reserved) #100;
    bus_reserved = 1'b1;
    while (exchanges_open > 0) #100;
    steady_label = "control probe";
    steady_watch = 1'b1;
    $display("[%0.3f us] event %0d: control probe", $realtime / 1000.0, number);

    // SCRATCH holds a value before the reset, and an MDIO read of PHY 1 register 2 runs across it
    requests = {request(8'h02, SCRATCH, 32'hC0DE_0001), request(8'h01, SCRATCH, '0),
                request(8'h02, MDIO_COMMAND, MDIO_READ_ID)};
    host.exchange(requests, responses, error);
    check(error == "" && responses.size() == 3 && responses[1] == {8'h81, 8'h00, SCRATCH, 32'hC0DE_0001} &&
          responses[2] == {8'h82, 8'h00, MDIO_COMMAND, MDIO_READ_ID},
          $sformatf("control probe: SCRATCH and MDIO_COMMAND answered%s before the reset %s", words_text(responses),
                    error));

    // Twelve requests come first, so that the second frame is in the buffer by the select.
    cut = {request(8'h02, SCRATCH, 32'hC0DE_0002)};
    repeat (11) cut.push_back(request(8'h01, BOARD_ID, '0));
    cut.push_back(request(8'h02, FOREST_SELECT, 32'(active_bank)));
    repeat (3) cut.push_back(request(8'h01, BOARD_ID, '0));
    waiting = {request(8'h01, FOREST_SELECT, '0), request(8'h01, SCRATCH, '0), request(8'h01, JET_CONE, '0),
               request(8'h01, BOARD_ID, '0), request(8'h01, MDIO_STATUS, '0)};
    mgmt_toggle_before = `TB_MGMT_TOGGLE;
    abandoned_done = 0.0;
    next_issue = 0.0;
    eth_held = 1'b0;
    eth_watch = 1'b1;
    eth_armed = 1'b1;
    fork
      host.exchange(cut, cut_answers, cut_error, SILENT_NS, 1);
      begin
        #1 host.exchange(waiting, waiting_answers, waiting_error, SILENT_NS + 20_000.0, 1);
      end
      begin
        limit = $realtime + 20_000.0;
        while (!eth_held && $realtime < limit) #1;
        eth_armed = 1'b0;
        if (eth_held) begin
          repeat (RESET_CYCLES) @(posedge `TB_CLOCK_ETH);
          received = host.line_queue.size() == 0 && rgmii_rx_ctl === 1'b0 && $realtime - rx_dv_rise > 1000.0;
          in_flight = `TB_MGMT_ANSWER !== `TB_MGMT_TOGGLE;
          request_starts = {};
          recording = 1'b1;
          #0.1 release `TB_RESET_ETH;
        end
      end
    join
    recording = 1'b0;
    eth_watch = 1'b0;
    first_start = request_starts.size() > 0 ? request_starts[0] : 0.0;
    $display("[%0.3f us] control probe: reset held %0s, first request %0.0f clk_eth cycles after it ended, abandoned select answered %0.1f ns after it, next management request %0.1f ns after it",
             $realtime / 1000.0, eth_held ? "in the select" : "never", (first_start - eth_reset_end) / ETH_CYCLE,
             abandoned_done - eth_reset_end, next_issue - eth_reset_end);

    // the stimulus: the select still in flight and the second frame received when the reset ended
    check(eth_held && in_flight && received,
          $sformatf("control probe: reset %0s, select %0s at the release, second frame %0s", eth_held ? "held" :
                    "never armed", in_flight ? "in flight" : "already answered", received ? "received" : "not received"));

    // the cut frame unanswered, the waiting one run in full after the reset
    check(cut_error == "no answer", $sformatf("control probe: the frame cut by the reset was answered (%s)", cut_error));
    check(waiting_error == "" && waiting_answers.size() == 5 &&
          waiting_answers[0] == {8'h81, 8'h00, FOREST_SELECT, 32'(active_bank)} &&
          waiting_answers[1] == {8'h81, 8'h00, SCRATCH, 32'h0} &&
          waiting_answers[2] == {8'h81, 8'h00, JET_CONE, shadow[JET_CONE]} &&
          waiting_answers[3] == {8'h81, 8'h00, BOARD_ID, 32'h534C_5431} &&
          waiting_answers[4][63:48] == 16'h8100 && waiting_answers[4][16] == 1'b1,
          $sformatf("control probe: waiting frame answered%s %s", words_text(waiting_answers), waiting_error));
    check(abandoned_done > 0.0 && next_issue > abandoned_done && `TB_FOREST_BANK === 1'(active_bank),
          $sformatf("control probe: abandoned select answered at %0.1f ns, next management request at %0.1f ns, bank %0d",
                    abandoned_done - eth_reset_end, next_issue - eth_reset_end, `TB_FOREST_BANK));

    // the MDIO read completes with its data
    for (int poll = 0; poll < 40; poll++) begin
      requests = {request(8'h01, MDIO_STATUS, '0)};
      host.exchange(requests, responses, error);
      if (error != "" || responses.size() != 1 || !responses[0][16]) break;
      #2000;
    end
    check(error == "" && responses.size() == 1 && responses[0] == {8'h81, 8'h00, MDIO_STATUS, 32'h0006_0141},
          $sformatf("control probe: MDIO_STATUS%s after the MDIO read that ran across the reset %s",
                    words_text(responses), error));

    probe_bridge_wait("short", BRIDGE_SHORT_STOP_NS);
    probe_bridge_wait("long", BRIDGE_LONG_STOP_NS);
    steady_watch = 1'b0;
    bus_reserved = 1'b0;
`endif
  endtask

  // Bridge wait probe
  // A FOREST_SELECT write leaves the control domain for clk_mgmt, and on the
  // same clk_eth edge clk_mgmt stops and the control domain is reset. The
  // select is then abandoned before its target has seen it, and the
  // FOREST_SELECT read that opens a frame waiting in the receive buffer meets
  // it at the bridge while the clock is still stopped. The clock returns
  // without a management reset.
  // A short stop ends before the bridge counts the clock stopped. The read
  // must wait for the select's late answer and then get its own answer, so
  // the select writes the active bank. The management answer before the
  // probe is an MDIO_STATUS read, so a read that took a stale answer shows
  // its data. A long stop outlasts the 256 clk_eth cycles, so the waiting
  // read must end with bus_error and the select, which writes the other
  // bank, must never take effect.
  localparam realtime BRIDGE_SHORT_STOP_NS = 1_900.0;
  localparam realtime BRIDGE_LONG_STOP_NS  = 5_000.0;

  bit bridge_armed = 1'b0;
  bit bridge_held = 1'b0;
  bit bridge_watch = 1'b0;
  realtime bridge_stop_length = 0.0;
  realtime bridge_wait_start = 0.0;
  realtime bridge_late_answer = 0.0;
  realtime bridge_issue = 0.0;
  realtime bridge_stopped = 0.0;
  realtime bridge_done = 0.0;
  logic bridge_toggle_held;

`ifdef TB_RTL_PATHS
  always @(posedge `TB_CLOCK_ETH) begin
    if (bridge_armed && `TB_MGMT_TOGGLE !== mgmt_toggle_before) begin
      force `TB_RESET_ETH = '1;
      mgmt_stop_until = $realtime + bridge_stop_length;
      bridge_toggle_held = `TB_MGMT_TOGGLE;
      bridge_held = 1'b1;
      bridge_armed = 1'b0;
    end
    if (bridge_watch && bridge_held) begin
      if (bridge_stopped == 0.0 && `TB_MGMT_STOPPED === 1'b1) bridge_stopped = $realtime;
      if (`TB_RESET_OUT_ETH === 1'b0) begin
        if (bridge_wait_start == 0.0 && `TB_MGMT_START === 1'b1 && `TB_MGMT_FREE === 1'b0)
          bridge_wait_start = $realtime;
        if (bridge_late_answer == 0.0 && `TB_MGMT_TOGGLE === bridge_toggle_held &&
            `TB_MGMT_ANSWER === bridge_toggle_held)
          bridge_late_answer = $realtime;
        if (bridge_issue == 0.0 && `TB_MGMT_TOGGLE !== bridge_toggle_held) bridge_issue = $realtime;
        if (bridge_done == 0.0 && `TB_MGMT_DONE === 1'b1) bridge_done = $realtime;
      end
    end
  end

  task automatic probe_bridge_wait(input string mode, input realtime stop_length);
    logic [63:0] cut[$], waiting[$], cut_answers[$], waiting_answers[$], expected[$];
    logic [31:0] data;
    logic [7:0] status;
    string cut_error, waiting_error;
    realtime limit, back, stop_begin;
    bit in_flight = 1'b0, received = 1'b0, bank_moved = 1'b0;
    logic bank_held = `TB_FOREST_BANK;
    int bank = mode == "short" ? active_bank : 1 - active_bank;

    $display("[%0.3f us] bridge wait probe: select of bank %0d abandoned with clk_mgmt stopped for %0.1f us",
             $realtime / 1000.0, bank, stop_length / 1000.0);

    // Twelve requests come first, so that the second frame is in the buffer by the select.
    cut = {};
    repeat (12) cut.push_back(request(8'h01, BOARD_ID, '0));
    cut.push_back(request(8'h02, FOREST_SELECT, 32'(bank)));
    repeat (3) cut.push_back(request(8'h01, BOARD_ID, '0));
    waiting = {request(8'h01, FOREST_SELECT, '0), request(8'h01, MDIO_STATUS, '0), request(8'h01, BOARD_ID, '0)};
    mgmt_toggle_before = `TB_MGMT_TOGGLE;
    bridge_stop_length = stop_length;
    bridge_wait_start = 0.0;
    bridge_late_answer = 0.0;
    bridge_issue = 0.0;
    bridge_stopped = 0.0;
    bridge_done = 0.0;
    bridge_held = 1'b0;
    bridge_watch = 1'b1;
    bridge_armed = 1'b1;
    fork
      host.exchange(cut, cut_answers, cut_error, SILENT_NS, 1);
      begin
        #1 host.exchange(waiting, waiting_answers, waiting_error, SILENT_NS + stop_length + 20_000.0, 1);
      end
      begin
        limit = $realtime + 20_000.0;
        while (!bridge_held && $realtime < limit) #1;
        bridge_armed = 1'b0;
        if (bridge_held) begin
          stop_begin = $realtime;
          repeat (RESET_CYCLES) @(posedge `TB_CLOCK_ETH);
          received = host.line_queue.size() == 0 && rgmii_rx_ctl === 1'b0 && $realtime - rx_dv_rise > 1000.0;
          in_flight = `TB_MGMT_ANSWER !== `TB_MGMT_TOGGLE;
          #0.1 release `TB_RESET_ETH;
        end
      end
      begin
        // watch the bank from the stop until 520 clk_eth cycles after the clock returned
        while (!bridge_held && bridge_armed) #1;
        while (bridge_held && $realtime < mgmt_stop_until + 520 * ETH_CYCLE) begin
          if (`TB_FOREST_BANK !== bank_held) bank_moved = 1'b1;
          #10;
        end
      end
    join
    back = mgmt_stop_until;
    bridge_watch = 1'b0;
    $display("[%0.3f us] bridge wait probe, %s stop: read met the select %0.1f ns after the stop began, clock back at %0.1f ns, bridge counted it stopped at %0.1f ns, select answered at %0.1f ns, next request at %0.1f ns, read done at %0.1f ns",
             $realtime / 1000.0, mode, bridge_wait_start - stop_begin, back - stop_begin,
             bridge_stopped > 0.0 ? bridge_stopped - stop_begin : -1.0,
             bridge_late_answer > 0.0 ? bridge_late_answer - stop_begin : -1.0,
             bridge_issue > 0.0 ? bridge_issue - stop_begin : -1.0, bridge_done - stop_begin);

    // the stimulus: the select in flight at the release, and the read waiting for it before the clock returned
    check(bridge_held && in_flight && received && bridge_wait_start > 0.0 && bridge_wait_start < back,
          $sformatf("bridge wait probe, %s stop: reset %0s, select %0s at the release, second frame %0s, read %0s",
                    mode, bridge_held ? "held" : "never armed", in_flight ? "in flight" : "already answered",
                    received ? "received" : "not received",
                    bridge_wait_start == 0.0 ? "never met the select" :
                    bridge_wait_start < back ? "met the select" : "came after the clock returned"));
    check(cut_error == "no answer",
          $sformatf("bridge wait probe, %s stop: the frame cut by the reset was answered (%s)", mode, cut_error));

    if (mode == "short") begin
      // the select's late answer ends the wait, and the read then gets its own answer
      expected.push_back({8'h81, 8'h00, FOREST_SELECT, 32'(active_bank)});
      expected.push_back({8'h81, 8'h00, MDIO_STATUS, 32'h0006_0141});
      check(bridge_stopped == 0.0 && bridge_late_answer > back && bridge_issue > bridge_late_answer,
            $sformatf("bridge wait probe, short stop: bridge %0s the stop, select answered %0.1f ns and read issued %0.1f ns after the clock returned",
                      bridge_stopped > 0.0 ? "counted" : "did not count", bridge_late_answer - back,
                      bridge_issue - back));
    end else begin
      // the read ends with bus_error once the stop is counted, and the select is withdrawn
      expected.push_back({8'h81, 8'h01, FOREST_SELECT, 32'h0});
      expected.push_back({8'h81, 8'h01, MDIO_STATUS, 32'h0});
      check(bridge_stopped > bridge_wait_start && bridge_done >= bridge_stopped && bridge_done < back,
            $sformatf("bridge wait probe, long stop: read met the select at %0.1f ns, stop counted at %0.1f ns, read done at %0.1f ns, clock back at %0.1f ns",
                      bridge_wait_start - stop_begin, bridge_stopped - stop_begin, bridge_done - stop_begin,
                      back - stop_begin));
    end
    expected.push_back({8'h81, 8'h00, BOARD_ID, 32'h534C_5431});
    check(waiting_error == "" && words_text(waiting_answers) == words_text(expected),
          $sformatf("bridge wait probe, %s stop: waiting frame answered%s %s, expected%s", mode,
                    words_text(waiting_answers), waiting_error, words_text(expected)));
    check(!bank_moved && `TB_FOREST_BANK === 1'(active_bank),
          $sformatf("bridge wait probe, %s stop: bank %0s, now %0d, expected %0d", mode,
                    bank_moved ? "moved" : "kept", `TB_FOREST_BANK, active_bank));

    // a read 520 clk_eth cycles after the clock returned is executed
    read_register(FOREST_SELECT, data, status, 1'b1);
    check(status == 8'd0 && data == 32'(active_bank),
          $sformatf("bridge wait probe, %s stop: FOREST_SELECT reads %h with status %0d after the return", mode, data,
                    status));

    // put the bank back, so that the later events are scored as the vectors expect
    if (`TB_FOREST_BANK !== 1'(active_bank)) begin
      write_register(FOREST_SELECT, 32'(active_bank), status, 1'b1);
      $display("[%0.3f us] bank %0d selected again, status %0d", $realtime / 1000.0, active_bank, status);
    end
  endtask
`endif

  // Receive probe
  // A frame fully received before the reset must be answered and one cut by
  // it dropped. Then a frame whose RX_DV is first sampled at the last edge of
  // a reset must be dropped, and one first sampled at the edge after it, in
  // the first cycle after the reset, must be answered.
  task automatic probe_receive(input int number);
    logic [63:0] requests[$], responses[$], kept[$], cut[$], kept_answers[$], cut_answers[$];
    string error, kept_error, cut_error;
    realtime period, released;
    logic [31:0] value;
`ifndef TB_RTL_PATHS
    check(1'b0, "receive probe needs the receive reset, which only an RTL build names");
`else
    while (bus_reserved) #100;
    bus_reserved = 1'b1;
    while (exchanges_open > 0) #100;
    steady_label = "receive probe";
    steady_watch = 1'b1;
    $display("[%0.3f us] event %0d: receive probe", $realtime / 1000.0, number);

    // the frame received before the reset is kept, the one in reception is dropped
    kept = {request(8'h02, SCRATCH, 32'h0000_0B01), request(8'h01, SCRATCH, '0)};
    cut = {request(8'h02, SCRATCH, 32'h0000_0B02), request(8'h01, SCRATCH, '0)};
    fork
      host.exchange(kept, kept_answers, kept_error, SILENT_NS, 1);
      begin
        #1 host.exchange(cut, cut_answers, cut_error, SILENT_NS, 1);
      end
      begin
        @(posedge rgmii_rx_ctl);
        @(negedge rgmii_rx_ctl);
        @(posedge rgmii_rx_ctl);
        repeat (40) @(posedge rgmii_rxc);
        force `TB_RESET_RX = '1;
        repeat (RESET_CYCLES) @(posedge rgmii_rxc);
        #0.1 release `TB_RESET_RX;
      end
    join
    check(kept_error == "" && kept_answers.size() == 2 && kept_answers[0] == {8'h82, 8'h00, SCRATCH, 32'h0000_0B01} &&
          kept_answers[1] == {8'h81, 8'h00, SCRATCH, 32'h0000_0B01},
          $sformatf("receive probe: frame received before the reset answered%s %s", words_text(kept_answers),
                    kept_error));
    check(cut_error == "no answer", $sformatf("receive probe: the frame cut by the reset was answered (%s)", cut_error));

    // RX_DV first sampled at the edge where the reset ends, then at the one after
    for (int late = 0; late < 2; late++) begin
      value = 32'h0000_0B10 + 32'(late);
      requests = {request(8'h02, SCRATCH, value), request(8'h01, SCRATCH, '0)};
      force `TB_RESET_RX = '1;
      repeat (RESET_CYCLES) @(posedge rgmii_rxc);
      period = $realtime;
      @(posedge rgmii_rxc);
      period = $realtime - period;
      released = $realtime;
      #0.1 release `TB_RESET_RX;
      wait_until(released + (3 + late) * period - 0.25 * period - 1.0);
      host.exchange(requests, responses, error, SILENT_NS, 1);
      check(rx_reset_end > released && (late == 0 ? rx_dv_edge > rx_reset_end - 0.5 && rx_dv_edge < rx_reset_end + 0.5
                                                  : rx_dv_edge > rx_reset_end + 0.5 * period &&
                                                    rx_dv_edge < rx_reset_end + 1.5 * period),
            $sformatf("receive probe: RX_DV first sampled %0.2f ns after the reset ended, aimed at %0d cycles",
                      rx_dv_edge - rx_reset_end, late));
      if (late == 0)
        check(error == "no answer", $sformatf("receive probe: a frame whose RX_DV rose before the reset ended was answered %s",
                                              error));
      else
        check(error == "" && responses.size() == 2 && responses[0] == {8'h82, 8'h00, SCRATCH, value} &&
              responses[1] == {8'h81, 8'h00, SCRATCH, value},
              $sformatf("receive probe: a frame whose RX_DV rose in the first cycle after the reset answered%s %s",
                        words_text(responses), error));
      $display("[%0.3f us] receive probe: RX_DV first sampled %0.2f ns after the reset ended, %s", $realtime / 1000.0,
               rx_dv_edge - rx_reset_end, error == "" ? "answered" : error);
    end

    // only the frame after the reset wrote SCRATCH
    requests = {request(8'h01, SCRATCH, '0)};
    host.exchange(requests, responses, error);
    check(error == "" && responses.size() == 1 && responses[0] == {8'h81, 8'h00, SCRATCH, 32'h0000_0B11},
          $sformatf("receive probe: SCRATCH reads %h at the end %s", responses.size() ? responses[0] : 64'h0, error));
    steady_watch = 1'b0;
    bus_reserved = 1'b0;
`endif
  endtask

  // Management probe
  // The management reset is the power-up reset, so it runs the whole
  // power-up sequence again: PLLs, receivers, processing, output path and
  // the PHY, with the control and receive domains held in reset until
  // PHY_SETTLE_CYCLES after phy_reset_n rises. No request can therefore
  // meet the management domain in the first cycle after its reset. The
  // probe runs once the spy and monitor checks are done, because the
  // power-up reset clears both.
  task automatic probe_management(input int number);
    logic [31:0] data, aligned;
    logic [7:0] status;
    realtime limit, released;
    bit seen, control_held, ready_again = 1'b0;
    int k;
    string text;
`ifndef TB_RTL_PATHS
    check(1'b0, "management probe needs the power-up reset, which only an RTL build names");
`else
    if (!checks_done) $display("[%0.3f us] management probe waits for the spy and monitor checks", $realtime / 1000.0);
    while (!checks_done) #1000;
    while (bus_reserved) #100;
    bus_reserved = 1'b1;
    while (exchanges_open > 0) #100;
    $display("[%0.3f us] event %0d: management domain held in reset for a probe", $realtime / 1000.0, number);

    // stop checking the output until it has its launch again
    k = restarts_begun++;
    restart_hold = 1'b1;
    out_locked = 1'b0;
    mapped = 1'b0;
    force `TB_POWER_UP_RESET = 1'b1;
    repeat (RESET_CYCLES) @(posedge osc_25mhz);
    #0.1 release `TB_POWER_UP_RESET;
    released = $realtime;
    while (`TB_POWER_UP_RESET !== 1'b0) #1;
    control_held = `TB_RESET_OUT_ETH === 1'b1 && `TB_RESET_OUT_RX === 1'b1 && phy_reset_n === 1'b0;
    check(control_held, $sformatf("management probe: control reset %b, receive reset %b, phy_reset_n %b as the management reset ended",
                                  `TB_RESET_OUT_ETH, `TB_RESET_OUT_RX, phy_reset_n));

    // the sequence must reset the PLLs and the output path
    limit = released + RECOVERY_NS;
    wait_mgmt(0, 1'b1, released + 5000.0, seen);
    check(seen, "management probe: PLL reset never asserted");
    wait_mgmt(1, 1'b1, limit, seen);
    if (seen) wait_mgmt(1, 1'b0, limit, seen);
    check(seen, "management probe: output path reset not asserted and released");

    // wait for the control path, then for every lane and the timeline
    while (phy_reset_n !== 1'b1 && $realtime < limit) #100;
    #(PHY_SETTLE_CYCLES * 40.0 + 1000.0);
    for (int poll = 0; $realtime < limit; poll++) begin
      read_register(TIMELINE, data, status, 1'b1);
      read_register(LANE_ALIGNED, aligned, status, 1'b1);
      if (status == 8'd0 && data[0] && aligned[29:0] == '1) begin
        ready_again = 1'b1;
        break;
      end
      #5000;
    end
    check(ready_again, $sformatf("management probe: timeline %h, lanes aligned %h %0.1f us after the reset", data,
                                 aligned, ($realtime - released) / 1000.0));
    $display("[%0.3f us] management probe: board ready %0.1f us after the reset ended, timeline %h", $realtime / 1000.0,
             ($realtime - released) / 1000.0, data);

    // the active bank is back at 0, then the case's bank is selected again
    read_register(FOREST_SELECT, data, status, 1'b1);
    check(status == 8'd0 && data == 32'd0, $sformatf("management probe: FOREST_SELECT reads %h with status %0d, expected bank 0",
                                                     data, status));
    write_register(FOREST_SELECT, 32'(active_bank), status, 1'b1);
    read_register(FOREST_SELECT, data, status, 1'b1);
    check(status == 8'd0 && data == 32'(active_bank),
          $sformatf("management probe: bank %0d selected again, FOREST_SELECT reads %h with status %0d", active_bank,
                    data, status));
    bus_reserved = 1'b0;

    // every lane back on one bit at the latency of power-up
    check_output_return(k, number, "management probe", text);
    $display("[%0.3f us] management probe: output skew%s UI, latency %s, reference lane %0d", $realtime / 1000.0, text,
             restart_latency.exists(k) ? $sformatf("%0.2f UI", restart_latency[k]) : "not measured",
             `TB_REFERENCE_LANE);
    restart_latency.delete(k);
`endif
  endtask

  // Processing clock stops
  // A TRACK_WINDOW write meets a stopped clk_proc, as the management clock
  // stops do with a select. The stop lasts whole events, so the processing
  // timeline keeps its phase, but it falls that many tags behind the lanes.
  // The timeline must give up the tag after eight events and learn it again
  // by itself, with no processing reset and no restart.
  localparam int TAG_LOSS_EVENTS = 8;
  localparam int TAG_LOCK_EVENTS = 9;

  bit proc_stop_armed = 1'b0;
  bit proc_stop_request = 1'b0;
  bit proc_stopped = 1'b0;
  realtime proc_stop_length = 0.0;
  realtime proc_stop_begin = 0.0;
  realtime proc_stop_end = 0.0;
  int proc_stop_edges = 0;
  logic [7:0] window_at_stop;
  bit proc_recovery_watch = 1'b0;
  bit proc_recovery_reset = 1'b0;
  realtime proc_unlock_time = 0.0;
  realtime proc_relock_time = 0.0;
  realtime proc_recovered_time = 0.0;
  logic [7:0] proc_recovered_tag;

`ifdef TB_RTL_PATHS
  // Stop just after a falling edge, and return a whole number of periods later
  initial forever begin
    wait (proc_stop_request === 1'b1);
    @(negedge `TB_CLOCK_PROC);
    #0.1 force `TB_CLOCK_PROC = 1'b0;
    proc_stop_begin = $realtime;
    window_at_stop = `TB_STORED_WINDOW;
    proc_stopped = 1'b1;
    proc_stop_request = 1'b0;
    wait_until(proc_stop_begin + proc_stop_length);
    release `TB_CLOCK_PROC;
    proc_stop_end = $realtime;
    proc_unlock_time = 0.0;
    proc_relock_time = 0.0;
    proc_recovered_time = 0.0;
    proc_recovery_reset = 1'b0;
    proc_recovery_watch = 1'b1;
    proc_stopped = 1'b0;
  end

  always @(posedge `TB_CLOCK_PROC) if (proc_stopped) proc_stop_edges++;

  // Follow the timeline from the return to the first bundle that reads the lanes' own tag
  always @(posedge `TB_CLOCK_PROC)
    if (proc_recovery_watch) begin
      if (`TB_PROC_RESET === 1'b1 || `TB_PLL_RESET === 1'b1) proc_recovery_reset = 1'b1;
      if (proc_unlock_time == 0.0 && `TB_TIMELINE_LOCKED !== 1'b1) proc_unlock_time = $realtime;
      if (proc_unlock_time > 0.0 && proc_relock_time == 0.0 && `TB_TIMELINE_LOCKED === 1'b1)
        proc_relock_time = $realtime;
      if (proc_relock_time > 0.0 && `TB_EVENT_VALID === 1'b1 && `TB_EMPTIED_MASK == static_mask &&
          `TB_EVENT_TAG == `TB_DONE_TAG(`TB_REFERENCE_LANE)) begin
        proc_recovered_time = $realtime;
        proc_recovered_tag = `TB_EVENT_TAG;
        proc_recovery_watch = 1'b0;
      end
    end

  always @(posedge `TB_CLOCK_ETH)
    if (proc_stop_armed && `TB_BUS_REQUEST === 1'b1 && `TB_BUS_ADDRESS === TRACK_WINDOW) begin
      proc_stop_request = 1'b1;
      proc_stop_armed = 1'b0;
    end
`endif

  task automatic stop_proc_clock(input int d);
    logic [63:0] requests[$], responses[$];
    logic [31:0] data;
    logic [7:0] status;
    bit ok, moved = 1'b0, bridge_stopped = 1'b0;
    logic [31:0] other = shadow[TRACK_WINDOW] == 32'd40 ? 32'd48 : 32'd40;
    string mode = directives[d].target;
    int number = directives[d].event_number;
    realtime sent, limit;
`ifndef TB_RTL_PATHS
    check(1'b0, "proc_stop needs the register bus and the track window register, which only an RTL build names");
`else
    wait_for_event(number, 0);
    while (bus_reserved) #100;
    bus_reserved = 1'b1;
    while (exchanges_open > 0) #100;
    proc_stop_length = directives[d].duration;
    proc_stop_edges = 0;
    proc_stop_end = 0.0;
    requests.push_back(request(8'h02, TRACK_WINDOW, other));
    if (mode == "before") begin
      proc_stop_request = 1'b1;
      while (!proc_stopped) #1;
      #100;
      $display("[%0.3f us] event %0d: clk_proc stopped for %0.2f us, then a TRACK_WINDOW write of %0d sent",
               $realtime / 1000.0, number, proc_stop_length / 1000.0, other);
    end else begin
      proc_stop_armed = 1'b1;
      $display("[%0.3f us] event %0d: TRACK_WINDOW write of %0d sent, clk_proc stops as it starts", $realtime / 1000.0,
               number, other);
    end
    sent = $realtime;

    // the write must end with bus_error
    access(requests, responses, ok, $sformatf("event %0d: TRACK_WINDOW write at a stopped clk_proc", number), 1'b1);
    proc_stop_armed = 1'b0;
    if (ok)
      check(responses[0] == {8'h82, 8'h01, requests[0][47:0]},
            $sformatf("event %0d: TRACK_WINDOW write at a stopped clk_proc answered %h, expected bus_error", number,
                      responses[0]));

    // the stored window must not move, from the stop until well after the return
    while (proc_stopped || proc_stop_end == 0.0 || $realtime < proc_stop_end + 520 * ETH_CYCLE) begin
      if (`TB_STORED_WINDOW !== window_at_stop) moved = 1'b1;
      if (`TB_PROC_BRIDGE_STOPPED === 1'b1) bridge_stopped = 1'b1;
      #10;
    end
    check(bridge_stopped && proc_stop_edges == 0 && (mode == "before" || proc_stop_begin > sent),
          $sformatf("event %0d: clk_proc stop %s the request: bridge %0s the stop, %0d clk_proc edges in it", number,
                    mode, bridge_stopped ? "saw" : "never saw", proc_stop_edges));
    read_register(TRACK_WINDOW, data, status, 1'b1);
    check(!moved && status == 8'd0 && data == shadow[TRACK_WINDOW],
          $sformatf("event %0d (clk_proc stopped %s the request): window %0s, TRACK_WINDOW reads %0d with status %0d 520 cycles after the clock returned, expected %0d",
                    number, mode, moved ? "moved" : "kept", data, status, shadow[TRACK_WINDOW]));
    $display("[%0.3f us] event %0d: clk_proc returned, TRACK_WINDOW reads %0d with status %0d, last bundle mask %08h",
             $realtime / 1000.0, number, data, status, `TB_EMPTIED_MASK);

    // put the window back
    if (moved || data != shadow[TRACK_WINDOW]) begin
      write_register(TRACK_WINDOW, shadow[TRACK_WINDOW], status, 1'b1);
      $display("[%0.3f us] TRACK_WINDOW written again, status %0d", $realtime / 1000.0, status);
    end
    bus_reserved = 1'b0;

    // the timeline gives up the stale tag within eight events of the return,
    // locks again within nine and then reads every lane but the late ones
    limit = proc_stop_end + (TAG_LOSS_EVENTS + TAG_LOCK_EVENTS + 3) * 450.0;
    while (proc_recovered_time == 0.0 && $realtime < limit) #100;
    proc_recovery_watch = 1'b0;
    check(proc_unlock_time > 0.0 && proc_unlock_time - proc_stop_end <= (TAG_LOSS_EVENTS + 1) * 450.0,
          $sformatf("event %0d: timeline %0s after clk_proc returned, expected within %0d events", number,
                    proc_unlock_time == 0.0 ? "never unlocked" :
                    $sformatf("unlocked %0.2f us", (proc_unlock_time - proc_stop_end) / 1000.0), TAG_LOSS_EVENTS + 1));
    check(proc_relock_time > 0.0 && proc_relock_time - proc_unlock_time <= TAG_LOCK_EVENTS * 450.0,
          $sformatf("event %0d: timeline %0s after the unlock, expected within %0d events", number,
                    proc_relock_time == 0.0 ? "never locked again" :
                    $sformatf("locked again %0.2f us", (proc_relock_time - proc_unlock_time) / 1000.0),
                    TAG_LOCK_EVENTS));
    check(proc_recovered_time > 0.0 && proc_recovered_time - proc_relock_time <= 2 * 450.0,
          $sformatf("event %0d: no bundle with only lanes %08h emptied and the reference lane's tag within two events of the lock",
                    number, static_mask));
    check(!proc_recovery_reset,
          $sformatf("event %0d: processing reset or PLL reset during the recovery from the clk_proc stop", number));
    if (proc_recovered_time > 0.0)
      $display("[%0.3f us] event %0d: timeline unlocked %0.2f us and locked again %0.2f us after clk_proc returned, first full bundle tag %0d",
               $realtime / 1000.0, number, (proc_unlock_time - proc_stop_end) / 1000.0,
               (proc_relock_time - proc_stop_end) / 1000.0, proc_recovered_tag);
`endif
  endtask

  // Lane disturbances
  // A skew change, a drop of at least four frames and a receiver reset each
  // cost the lane its frame lock once. Around them, and on a lane that starts
  // more than two words behind, the flags depend on when the lane realigns.
  // The facts of every lane are worked out once from the directives.
  int lane_losses[NUM_LANES];
  int lane_crc[NUM_LANES];
  int lane_tag[NUM_LANES];
  bit lane_late[NUM_LANES];
  bit lane_named[NUM_LANES];
  bit lane_mentioned[NUM_LANES];
  int window_lane[$];
  int window_first[$];
  int window_last[$];
  int trigger_event = -1;
  int quiet_event = 0;
  int restart_losses = 0;

  // Lane errors in lanes.hex. A frame with another tag whose CRC or sync
  // pattern fails raises the crc flag as well as the tag flag.
  function automatic bit crc_error(input string name);
    return name == "crc" || name == "tag_bit" || name == "tag_crc" || name == "tag_sync";
  endfunction

  function automatic bit tag_error(input string name);
    return name == "tag" || name == "tag_bit" || name == "tag_crc" || name == "tag_sync";
  endfunction

  function automatic bit resets_lane(input string name, input int lane);
    return (name == "reset left" && lane < LEFT_LANES) || (name == "reset right" && lane >= LEFT_LANES);
  endfunction

  // Whether a disturbance of the lane reaches into events first to last
  function automatic bit disturbed(input int lane, input int first, input int last);
    if (lane_late[lane]) return 1'b1;
    foreach (window_lane[w])
      if (window_lane[w] == lane && window_first[w] <= last && window_last[w] >= first) return 1'b1;
    return 1'b0;
  endfunction

  // Require the vectors to send the side's lanes empty for the whole window
  function automatic void check_reset_window(input string name, input string since, input int from, input int length);
    int lane_found = -1;
    int event_found = -1;
    for (int number = from; number < from + length && number < events; number++)
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (event_found < 0 && resets_lane(name, lane) && lane_frames[number * NUM_LANES + lane][199:16] != '0) begin
          lane_found = lane;
          event_found = number;
        end
    check(event_found < 0,
          $sformatf("%s %s event %0d: lane %0d carries objects in event %0d, inside the %0d-event recovery window",
                    name, since, from, lane_found, event_found, length));
  endfunction

  task automatic plan_lanes();
    int start_skew[NUM_LANES];
    int skew_now[NUM_LANES];
    int least = 1 << 30;
    int ending;
    foreach (directives[d])
      if (directives[d].name == "skew" && directives[d].event_number == 0) start_skew[directives[d].lane] = directives[d].value;
    for (int lane = 0; lane < NUM_LANES; lane++) if (start_skew[lane] < least) least = start_skew[lane];
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_late[lane] = start_skew[lane] - least > READ_SKEW_UI;
      skew_now[lane] = start_skew[lane];
    end

    foreach (directives[d]) begin
      int lane = directives[d].lane;
      int from = directives[d].event_number;
      string name = directives[d].name;
      case (name)
        "crc": lane_crc[lane]++;
        "tag": lane_tag[lane]++;
        "tag_bit", "tag_crc", "tag_sync": begin
          lane_crc[lane]++;
          lane_tag[lane]++;
        end
        "skew":
          if (from > 0) begin
            if (directives[d].value != skew_now[lane]) lane_losses[lane]++;
            skew_now[lane] = directives[d].value;
            window_lane.push_back(lane);
            window_first.push_back(from);
            window_last.push_back(from + RECOVER_EVENTS);
          end
        "drop": begin
          if (directives[d].value >= LOSS_FRAMES) lane_losses[lane]++;
          window_lane.push_back(lane);
          window_first.push_back(from);
          window_last.push_back(from + directives[d].value + PASS_EVENTS + RECOVER_EVENTS);
        end
        "proc_stop":
          for (int other = 0; other < NUM_LANES; other++) begin
            window_lane.push_back(other);
            window_first.push_back(from - 3);
            window_last.push_back(from + PROBE_EVENTS);
          end
        "clockloss", "pll_unlock": begin
          restart_losses++;
          for (int other = 0; other < NUM_LANES; other++) begin
            window_lane.push_back(other);
            window_first.push_back(from - 3);
            window_last.push_back(from + RESTART_EVENTS);
          end
        end
        default: begin
          if (name == "reset left" || name == "reset right") check_reset_window(name, "in", from, RECOVER_EVENTS);
          for (int other = 0; other < NUM_LANES; other++)
            if (resets_lane(name, other)) begin
              lane_losses[other]++;
              lane_mentioned[other] = 1'b1;
              window_lane.push_back(other);
              window_first.push_back(from);
              window_last.push_back(from + RECOVER_EVENTS);
            end
        end
      endcase
      if (crc_error(name) || tag_error(name) || name == "drop" || name == "skew") begin
        lane_named[lane] = 1'b1;
        lane_mentioned[lane] = 1'b1;
      end

      // the event after which every write has settled and every lane has realigned
      ending = from;
      if (name == "write" || name == "select" || name == "reset proc") ending += SETTLE_EVENTS;
      if (name == "skew" || name == "reset left" || name == "reset right") ending += RECOVER_EVENTS;
      if (name == "drop") ending += directives[d].value + PASS_EVENTS + RECOVER_EVENTS;
      if (name == "clockloss" || name == "pll_unlock") ending += RESTART_EVENTS + SETTLE_EVENTS;
      if (name == "proc_stop" || name == "reset output" || name == "reset eth" || name == "reset rx")
        ending += PROBE_EVENTS;
      // the management probe waits for the checks instead
      if (ending > quiet_event && name != "reset mgmt") quiet_event = ending;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) static_mask[lane] = lane_late[lane];

    // Restarts must be far enough apart to recover in between
    foreach (directives[d])
      foreach (directives[e])
        if (is_restart(d) && is_restart(e) && directives[e].event_number > directives[d].event_number &&
            directives[e].event_number - directives[d].event_number < RESTART_EVENTS + 4)
          check(1'b0, $sformatf("restarts at events %0d and %0d are closer than %0d events",
                                directives[d].event_number, directives[e].event_number, RESTART_EVENTS + 4));

    // Take the first CRC error that the spy trigger can catch. No lane may be
    // disturbed before it, so that no other CRC flag comes first.
    foreach (directives[d])
      if (crc_error(directives[d].name) && !disturbed(directives[d].lane, directives[d].event_number,
                                                     directives[d].event_number) &&
          (trigger_event < 0 || directives[d].event_number < trigger_event))
        trigger_event = directives[d].event_number;
    for (int lane = 0; lane < NUM_LANES && trigger_event >= 0; lane++)
      if (disturbed(lane, 0, trigger_event)) trigger_event = -1;
  endtask

  // Read many words, 64 to a frame, status 8'hFF for an unanswered request
  task automatic read_words(input logic [15:0] addresses[$], output logic [31:0] values[$],
                            output logic [7:0] statuses[$]);
    logic [63:0] requests[$], responses[$];
    bit ok, good;
    values = {};
    statuses = {};
    for (int start = 0; start < addresses.size(); start += 64) begin
      requests = {};
      for (int i = start; i < start + 64 && i < addresses.size(); i++)
        requests.push_back(request(8'h01, addresses[i], '0));
      access(requests, responses, ok, $sformatf("read of %0d words from %04h", requests.size(), addresses[start]));
      foreach (requests[r]) begin
        good = ok && r < responses.size() && responses[r][63:56] == 8'h81 && responses[r][47:32] == requests[r][47:32];
        statuses.push_back(good ? responses[r][55:48] : 8'hFF);
        values.push_back(good ? responses[r][31:0] : '0);
      end
    end
  endtask

  // Spy check
  // The input window holds the raw frames as the testbench sent them, and the
  // output window the payloads, tags and emptied mask of the frames it checked.
  function automatic logic [15:0] input_address(input int slot, input int lane, input int word, input int half);
    return SPY_INPUT + 16'('h200 * slot + 'h10 * lane + 2 * word + half);
  endfunction

  function automatic logic [15:0] output_address(input int slot, input int k);
    return SPY_OUTPUT + 16'('h40 * slot + k);
  endfunction

  function automatic logic [17:0] input_half(input int number, input int lane, input int word, input int half);
    logic [215:0] frame = stream_frame(lane, preroll + number);
    logic [35:0] value = frame[215 - 36 * word -: 36];
    return half == 0 ? value[35:18] : value[17:0];
  endfunction

  function automatic logic [17:0] record_word(input int number, input int k);
    logic [18*LANE_WORDS-1:0] padded;
    if (k < NUM_OUT_LANES * LANE_WORDS) begin
      padded = (18*LANE_WORDS)'(received_frames[number][k / LANE_WORDS][199:16]);
      return padded[18 * (LANE_WORDS - k % LANE_WORDS) - 1 -: 18];
    end
    if (k == NUM_OUT_LANES * LANE_WORDS) return {1'b0, dense_bit(number), 8'(number), 8'(number)};
    if (k == NUM_OUT_LANES * LANE_WORDS + 1) return 18'(checked_mask[number] >> 18);
    return checked_mask[number][17:0];
  endfunction

  // Poll SPY_CONTROL until the freeze has finished on both sides
  task automatic wait_frozen(output logic [31:0] control);
    logic [7:0] status;
    for (int poll = 0; poll < 20; poll++) begin
      read_register(SPY_CONTROL, control, status);
      if (status == 8'd0 && control[1:0] == 2'b10) return;
      #2000;
    end
    check(1'b0, $sformatf("spy not frozen, SPY_CONTROL reads %h", control));
  endtask

  task automatic compare_spy(input int number, input int slot);
    logic [15:0] addresses[$];
    logic [31:0] values[$], expected[$];
    logic [7:0] statuses[$];
    string what[$];
    int lanes[$];
    int neighbours[3] = '{1, 2, SPY_EVENTS - 1};
    int older[2] = '{1, SPY_EVENTS - 1};
    int differences = 0;

    // record of the frozen event and the tags of its neighbours
    for (int k = 0; k < RECORD_WORDS; k++) begin
      addresses.push_back(output_address(slot, k));
      expected.push_back(32'(record_word(number, k)));
      what.push_back($sformatf("output record word %0d of event %0d", k, number));
    end
    foreach (neighbours[i]) begin
      int age = neighbours[i];
      addresses.push_back(output_address((slot + SPY_EVENTS - age) % SPY_EVENTS, NUM_OUT_LANES * LANE_WORDS));
      expected.push_back({15'd0, dense_bit(number - age), 8'(number - age), 8'(number - age)});
      what.push_back($sformatf("tags of event %0d", number - age));
    end

    // input frames of lanes settled at the frozen event, one on each group of spy memories
    foreach (directives[d])
      if (directives[d].event_number == number && (crc_error(directives[d].name) || tag_error(directives[d].name)))
        lanes.push_back(directives[d].lane);
    lanes.push_back(0);
    lanes.push_back(15);
    lanes.push_back(NUM_LANES - 1);
    foreach (lanes[i]) begin
      bit repeated = 1'b0;
      for (int j = 0; j < i; j++) if (lanes[j] == lanes[i]) repeated = 1'b1;
      if (repeated || disturbed(lanes[i], number, number)) continue;
      for (int word = 0; word < EB_FRAME_WORDS; word++)
        for (int half = 0; half < 2; half++) begin
          addresses.push_back(input_address(slot, lanes[i], word, half));
          expected.push_back(32'(input_half(number, lanes[i], word, half)));
          what.push_back($sformatf("input word %0d.%0d of lane %0d, event %0d", word, half, lanes[i], number));
        end
    end
    if (!disturbed(0, number - SPY_EVENTS, number))
      foreach (older[i]) begin
        int age = older[i];
        for (int half = 0; half < 2; half++) begin
          addresses.push_back(input_address((slot + SPY_EVENTS - age) % SPY_EVENTS, 0, 0, half));
          expected.push_back(32'(input_half(number - age, 0, 0, half)));
          what.push_back($sformatf("input word 0.%0d of lane 0, event %0d", half, number - age));
        end
      end

    check(mask_known[number], $sformatf("event %0d: no emptied mask known for the spy record", number));
    $display("[%0.3f us] spy: reading %0d words of slot %0d", $realtime / 1000.0, addresses.size(), slot);
    read_words(addresses, values, statuses);
    foreach (addresses[i]) begin
      logic [31:0] mask = dense_mask(addresses[i], slot, number);
      bit same = statuses[i] == 8'd0 && (values[i] & mask) == (expected[i] & mask);
      if (!same) differences++;
      check(same, $sformatf("spy %04h, %s: status %0d, %h, expected %h", addresses[i], what[i], statuses[i],
                            values[i], expected[i]));
    end
    $display("[%0.3f us] spy: %0d words compared, %0d differ", $realtime / 1000.0, addresses.size(), differences);
  endtask

  // Spy dump for the host tools
  // The newest events of the frozen spy are read in full over RGMII and
  // written in the host tools' dump format, with the settings and the forest
  // that the testbench loaded rather than read back, to save 992 reads. The
  // bit mismatches that the host comparison must report are written beside
  // the dump, from the model's frames and the planted fault.
  string spy_dump = "";
  int spy_dump_events = 4;

  task automatic dump_spy(input int number, input int slot, input logic [31:0] control, input logic [31:0] index);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [7:0] statuses[$];
    logic [215:0] inputs[SPY_EVENTS][NUM_LANES];
    logic [18*LANE_WORDS-1:0] outputs[SPY_EVENTS][NUM_OUT_LANES];
    logic [17:0] tags[SPY_EVENTS];
    logic [29:0] masks[SPY_EVENTS];
    int counts[NUM_OUT_LANES][PAYLOAD_BITS];
    int feature[32][16], threshold[32][16], leaf[32][16];
    int handle, refused, stray, unknown;
    int first = number - spy_dump_events + 1;

    foreach (directives[d])
      if (directives[d].name == "write" || directives[d].name == "select") begin
        check(1'b0, "spy dump: the case changes its settings, so one set cannot describe every spied event");
        return;
      end

    // read the newest events, oldest first
    $display("[%0.3f us] spy dump: reading events %0d to %0d", $realtime / 1000.0, first, number);
    foreach (counts[lane, b]) counts[lane][b] = 0;
    unknown = 0;
    for (int age = spy_dump_events - 1; age >= 0; age--) begin
      int event_slot = (slot + SPY_EVENTS - age) % SPY_EVENTS;
      addresses = {};
      for (int lane = 0; lane < NUM_LANES; lane++)
        for (int word = 0; word < EB_FRAME_WORDS; word++)
          for (int half = 0; half < 2; half++) addresses.push_back(input_address(event_slot, lane, word, half));
      for (int k = 0; k < RECORD_WORDS; k++) addresses.push_back(output_address(event_slot, k));
      read_words(addresses, values, statuses);
      refused = 0;
      stray = 0;
      foreach (statuses[i]) if (statuses[i] != 8'd0) refused++;
      foreach (values[i]) if (values[i][31:18] != '0) stray++;
      // the first word of a lane holds payload bits 183:180 in its low nibble
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        if (values[NUM_LANES * 2 * EB_FRAME_WORDS + LANE_WORDS * lane][17:4] != '0) stray++;
      check(refused == 0 && stray == 0, $sformatf("spy dump: slot %0d, %0d of %0d reads refused, %0d with stray bits",
                                                  event_slot, refused, addresses.size(), stray));
      for (int lane = 0; lane < NUM_LANES; lane++)
        for (int i = 0; i < 2 * EB_FRAME_WORDS; i++)
          inputs[age][lane] = {inputs[age][lane][197:0], values[2 * EB_FRAME_WORDS * lane + i][17:0]};
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        for (int i = 0; i < LANE_WORDS; i++)
          outputs[age][lane] = {outputs[age][lane][18*LANE_WORDS-19:0],
                                values[NUM_LANES * 2 * EB_FRAME_WORDS + LANE_WORDS * lane + i][17:0]};
      tags[age] = values[NUM_LANES * 2 * EB_FRAME_WORDS + NUM_OUT_LANES * LANE_WORDS][17:0];
      masks[age] = {values[values.size() - 2][11:0], values[values.size() - 1][17:0]};

      // mismatches the planted fault must cause
      if (fault_kind != "") begin
        int spied = number - age;
        if (spied < 0 || spied >= events || !compared[spied]) unknown++;
        else
          for (int lane = 0; lane < NUM_OUT_LANES; lane++) begin
            logic [PAYLOAD_BITS-1:0] model = model_payloads[spied][lane];
            logic [PAYLOAD_BITS-1:0] moved = model ^ planted_payload(lane, model, 8'(spied));
            for (int b = 0; b < PAYLOAD_BITS; b++) counts[lane][b] += moved[b];
          end
      end
    end
    check(unknown == 0, $sformatf("spy dump: %0d spied events have no model frames to predict the fault from", unknown));

    // forest of the active bank as loaded
    foreach (feature[t, n]) begin
      feature[t][n] = 0;
      threshold[t][n] = 0;
      leaf[t][n] = 0;
    end
    foreach (forest_address[i])
      if (in_forest(forest_address[i]) && forest_address[i][10] == active_bank[0]) begin
        int tree = forest_address[i][9:5];
        int node = forest_address[i][4:0];
        if (node >= 16) leaf[tree][node - 16] = int'(signed'(forest_data[i][11:0]));
        else begin
          feature[tree][node] = forest_data[i][11:8];
          threshold[tree][node] = forest_data[i][7:0];
        end
      end

    handle = $fopen(spy_dump, "w");
    if (handle == 0) begin
      check(1'b0, {"spy dump: cannot write ", spy_dump});
      return;
    end
    $fdisplay(handle, "{\n \"format\": \"slt spy dump 1\",");
    $fdisplay(handle, " \"nf\": %0d, \"track_window\": %0d, \"jet_cone\": %0d, \"active_bank\": %0d,", NF,
              shadow[TRACK_WINDOW], shadow[JET_CONE], active_bank);
    $fdisplay(handle, " \"frozen\": %s, \"frozen_tag\": %0d, \"last_slot\": %0d, \"recorded\": %0d,",
              control[1] ? "true" : "false", control[15:8], index[5:0], index[13:8]);
    $fdisplay(handle, " \"forest\": [");
    for (int t = 0; t < 32; t++) begin
      string text = "  {\"feature\": [";
      for (int n = 1; n < 16; n++) text = {text, $sformatf("%0d%s", feature[t][n], n < 15 ? ", " : "], \"threshold\": [")};
      for (int n = 1; n < 16; n++) text = {text, $sformatf("%0d%s", threshold[t][n], n < 15 ? ", " : "], \"leaf\": [")};
      for (int n = 0; n < 16; n++) text = {text, $sformatf("%0d%s", leaf[t][n], n < 15 ? ", " : "]}")};
      $fdisplay(handle, "%s%s", text, t < 31 ? "," : "");
    end
    $fdisplay(handle, " ],\n \"events\": [");
    for (int age = spy_dump_events - 1; age >= 0; age--) begin
      string text = $sformatf("  {\"slot\": %0d, \"bundle_tag\": %0d, \"output_tag\": %0d, \"emptied_mask\": \"%08h\", \"dense\": %0d,",
                              (slot + SPY_EVENTS - age) % SPY_EVENTS, tags[age][15:8], tags[age][7:0], masks[age], tags[age][16]);
      $fdisplay(handle, "%s", text);
      text = "   \"inputs\": [";
      for (int lane = 0; lane < NUM_LANES; lane++)
        text = {text, $sformatf("\"%h\"%s", inputs[age][lane], lane < NUM_LANES - 1 ? ", " : "],")};
      $fdisplay(handle, "%s", text);
      text = "   \"outputs\": [";
      for (int lane = 0; lane < NUM_OUT_LANES; lane++)
        text = {text, $sformatf("\"%h\"%s", outputs[age][lane][PAYLOAD_BITS-1:0], lane < NUM_OUT_LANES - 1 ? ", " : "]}")};
      $fdisplay(handle, "%s%s", text, age > 0 ? "," : "");
    end
    $fdisplay(handle, " ]\n}");
    $fclose(handle);

    // expected host comparison
    handle = $fopen({spy_dump, ".expected"}, "w");
    $fdisplay(handle, "events %0d", spy_dump_events);
    if (fault_kind == "stuck_bit") $fdisplay(handle, "stuck %0d %0d %0d", fault_lane, fault_bit, fault_value);
    foreach (counts[lane, b]) if (counts[lane][b] != 0) $fdisplay(handle, "bit %0d %0d %0d", lane, b, counts[lane][b]);
    $fclose(handle);
    $display("[%0.3f us] spy dump: %0d events written to %s", $realtime / 1000.0, spy_dump_events, spy_dump);
  endtask

  // Lane monitor check
  // Counts are worked out from the directives. An injected CRC error sets the
  // crc flag, and a wrong tag sets both the tag and the late flag, and the crc
  // flag too when the frame's CRC or sync pattern fails. Lanes with
  // a disturbance are checked for their losses of frame lock and frame bounds
  // only. Every lane counts at least the bundles that read it between the
  // clear's answer and the reads, and at most every bundle from the clear's
  // request to the reads' answer. Any lane may align last after a restart, so
  // the untouched lane's count bounds only the undisturbed lanes.
  task automatic compare_monitors(input int reference);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [7:0] statuses[$];
    int lanes[$];
    int clean[$];
    logic [31:0] first_frames, last_frames;
    int reads_before[NUM_LANES];
    int bundles_after;

    for (int lane = 0; lane < NUM_LANES; lane++)
      if (!lane_mentioned[lane]) clean.push_back(lane);
      else if (lane_named[lane] || lane == 0 || lane == NUM_LANES - 1 || lane == LEFT_LANES - 1 ||
               lane == LEFT_LANES)
        lanes.push_back(lane);
    if (clean.size() > 0) begin
      lanes.push_back(clean[0]);
      lanes.push_back(clean[clean.size() / 2]);
      lanes.push_back(clean[clean.size() - 1]);
    end

    // bracket the reads with the frame count of a clean lane
    addresses.push_back(MONITOR_BASE + 16'(8 * reference));
    foreach (lanes[i])
      for (int field = 0; field < FIELDS; field++) addresses.push_back(MONITOR_BASE + 16'(8 * lanes[i] + field));
    addresses.push_back(MONITOR_BASE + 16'(8 * reference));
    $display("[%0.3f us] monitors: reading %0d counters of %0d lanes", $realtime / 1000.0, addresses.size(), lanes.size());
    reads_before = lane_read_count;
    read_words(addresses, values, statuses);
    bundles_after = bundles_seen - bundles_at_clear;
    foreach (statuses[i])
      check(statuses[i] == 8'd0, $sformatf("monitor %04h read with status %0d", addresses[i], statuses[i]));
    first_frames = values[0];
    last_frames = values[values.size() - 1];
    check(first_frames > 0 && last_frames >= first_frames,
          $sformatf("lane %0d frames %0d, then %0d", reference, first_frames, last_frames));

    foreach (lanes[i]) begin
      int lane = lanes[i];
      logic [31:0] count[FIELDS];
      bit settled = !disturbed(lane, 0, events + RECOVER_EVENTS);
      for (int field = 0; field < FIELDS; field++) count[field] = values[1 + FIELDS * i + field];
      // A restart costs every lane its lock once, or twice when a scan pass
      // catches the senders' return.
      // A reset probe that holds a side in reset again may cost a lane one more loss.
      check(count[4] >= 32'(lane_losses[lane] + restart_losses) &&
            count[4] <= 32'(lane_losses[lane] + 2 * restart_losses + probe_losses[lane]),
            $sformatf("lane %0d: %0d alignment losses, expected %0d%s", lane, count[4],
                      lane_losses[lane] + restart_losses,
                      restart_losses > 0 ? $sformatf(" to %0d", lane_losses[lane] + 2 * restart_losses) : ""));
      check(count[5] == 32'(receiver_scan_width[lane]) && count[5] != 0,
            $sformatf("lane %0d: scan width %0d, the receiver's is %0d", lane, count[5], receiver_scan_width[lane]));
      check(count[0] >= 32'(reads_before[lane] - reads_at_clear[lane]) && count[0] <= 32'(bundles_after),
            $sformatf("lane %0d: %0d frames, outside the %0d bundles that read it and the %0d in all", lane,
                      count[0], reads_before[lane] - reads_at_clear[lane], bundles_after));
      if (settled) begin
        check(count[0] >= first_frames && count[0] <= last_frames,
              $sformatf("lane %0d: %0d frames, outside %0d to %0d", lane, count[0], first_frames, last_frames));
        check(count[1] == 32'(lane_crc[lane]),
              $sformatf("lane %0d: %0d CRC errors, expected %0d", lane, count[1], lane_crc[lane]));
        check(count[2] == 32'(lane_tag[lane]),
              $sformatf("lane %0d: %0d tag errors, expected %0d", lane, count[2], lane_tag[lane]));
        check(count[3] == 32'(lane_tag[lane]),
              $sformatf("lane %0d: %0d late frames, expected %0d", lane, count[3], lane_tag[lane]));
      end
      $display("[%0.3f us] monitors: lane %0d%s frames %0d (%0d to %0d), crc %0d, tag %0d, late %0d, losses %0d, scan width %0d",
               $realtime / 1000.0, lane, settled ? "" : " (disturbed)", count[0], reads_before[lane] - reads_at_clear[lane],
               bundles_after, count[1], count[2], count[3], count[4], count[5]);
    end
  endtask

  // Requests that must end with bus_error, then a clear
  task automatic check_refusals(input int reference);
    logic [63:0] requests[$], responses[$];
    bit ok;
    requests.push_back(request(8'h01, input_address(0, NUM_LANES, 0, 0), '0));
    requests.push_back(request(8'h01, input_address(0, 0, EB_FRAME_WORDS, 0), '0));
    requests.push_back(request(8'h01, output_address(SPY_EVENTS, 0), '0));
    requests.push_back(request(8'h01, output_address(0, RECORD_WORDS), '0));
    requests.push_back(request(8'h02, input_address(1, 2, 3, 0), 32'h0000_5A5A));
    requests.push_back(request(8'h02, SPY_INDEX, 32'h0000_0001));
    requests.push_back(request(8'h01, SPY_INDEX + 16'd1, '0));
    requests.push_back(request(8'h02, MONITOR_BASE + 16'd1, 32'h0000_0007));
    requests.push_back(request(8'h01, MONITOR_BASE + 16'd6, '0));
    requests.push_back(request(8'h01, MONITOR_CLEAR + 16'd1, '0));
    requests.push_back(request(8'h02, MONITOR_CLEAR, '0));
    requests.push_back(request(8'h01, MONITOR_BASE + 16'(8 * reference), '0));
    access(requests, responses, ok, "refused requests");
    if (!ok) return;
    for (int r = 0; r < requests.size() - 2; r++) begin
      logic [31:0] data = requests[r][63:56] == 8'h02 ? requests[r][31:0] : '0;
      check(responses[r] == {requests[r][63:56] | 8'h80, 8'h01, requests[r][47:32], data},
            $sformatf("%s %04h answered %h, expected bus_error", requests[r][63:56] == 8'h02 ? "write" : "read",
                      requests[r][47:32], responses[r]));
    end
    check(responses[requests.size() - 2][55:48] == 8'h00,
          $sformatf("MONITOR_CLEAR answered %h", responses[requests.size() - 2]));
    check(responses[requests.size() - 1][55:48] == 8'h00 && responses[requests.size() - 1][31:0] <= 32'd8,
          $sformatf("lane %0d frames after the clear answered %h", reference, responses[requests.size() - 1]));
    $display("[%0.3f us] refusals: %0d requests answered", $realtime / 1000.0, requests.size());
  endtask

  // Dense events
  // dense.txt gives the model's dense flag of every event: 0, 1, 01 where
  // the alternatives differ, or - where the vectors leave the event open.
  string dense_flags[];

  task automatic read_dense();
    int handle = open_file("dense.txt");
    string line;
    string words[$];
    int number = 0;
    if (handle == 0) return;
    dense_flags = new[events];
    while ($fgets(line, handle) > 0) begin
      line = trim(line);
      if (line == "") continue;
      split(line, words);
      if (words.size() != 2 || !is_number(words[0]) || words[0].atoi() != number || number >= events ||
          !(words[1] inside {"0", "1", "01", "-"})) begin
        check(1'b0, $sformatf("dense.txt line %0d not parsed: %s", number + 1, line));
        break;
      end
      dense_flags[number++] = words[1];
    end
    $fclose(handle);
    if (number != events) check(1'b0, $sformatf("dense.txt covers %0d of %0d events", number, events));
  endtask

  function automatic bit dense_known(input int number);
    return number >= 0 && number < dense_flags.size() && (dense_flags[number] == "0" || dense_flags[number] == "1");
  endfunction

  function automatic logic dense_bit(input int number);
    return dense_known(number) && dense_flags[number] == "1";
  endfunction

  // Leave the dense bit of a record word out of a spy comparison where the model allows both
  function automatic logic [31:0] dense_mask(input logic [15:0] address, input int slot, input int number);
    int age;
    if (address < SPY_OUTPUT || address[5:0] != 6'(NUM_OUT_LANES * LANE_WORDS)) return '1;
    age = (slot + SPY_EVENTS - int'((address - SPY_OUTPUT) >> 6)) % SPY_EVENTS;
    return dense_known(number - age) ? '1 : ~32'h0001_0000;
  endfunction

  // Count the events from first to last that are dense for certain, or that may be
  function automatic int dense_events_in(input int first, input int last, input bit possible);
    int count = 0;
    for (int n = first < 0 ? 0 : first; n <= last && n < events; n++)
      if (possible ? dense_flags[n] != "0" : dense_flags[n] == "1") count++;
    return count;
  endfunction

  // A dense_count directive reads DENSE_EVENTS, clears it and reads it again
  // in one frame when its event starts. Events up to three before that have
  // passed the matcher when the frame reaches the board, and events that
  // start after the answer have not, so only the events between may fall on
  // either side of a read or the clear. The count runs from power-up, whose
  // pre-roll events carry no muons, from the previous clear or from a
  // processing reset, which also clears it. The events from two before the
  // reset to SETTLE_EVENTS after it may be counted before it, after it or not
  // at all.
  task automatic run_dense_counts();
    int previous_first = -1, previous_last = -1, previous_event = -1;
    foreach (directives[d]) begin
      logic [63:0] requests[$], responses[$];
      int event_number, answered, low, high, after;
      bit ok;
      if (directives[d].name != "dense_count") continue;
      event_number = directives[d].event_number;
      foreach (directives[r])
        if (directives[r].event_number <= event_number &&
            (is_restart(r) || directives[r].name == "proc_stop" || directives[r].name == "reset mgmt" ||
             directives[r].name == "reset proc" && directives[r].target == "probe")) begin
          check(1'b0, $sformatf("event %0d: dense_count after %s in event %0d, which the count does not follow",
                                event_number, directives[r].name, directives[r].event_number));
          return;
        end
      foreach (directives[r])
        if (directives[r].name == "reset proc" && directives[r].event_number > previous_event &&
            directives[r].event_number <= event_number) begin
          if (directives[r].event_number - 2 > previous_last) previous_first = directives[r].event_number - 2;
          previous_last = directives[r].event_number + SETTLE_EVENTS;
          check(previous_last < event_number - 2,
                $sformatf("event %0d: dense_count within %0d events of the processing reset in event %0d",
                          event_number, SETTLE_EVENTS, directives[r].event_number));
        end
      previous_event = event_number;
      wait_for_event(event_number, 0);
      requests = {request(8'h01, DENSE_EVENTS, '0), request(8'h02, DENSE_EVENTS, '0),
                  request(8'h01, DENSE_EVENTS, '0)};
      $display("[%0.3f us] event %0d: DENSE_EVENTS read and cleared", $realtime / 1000.0, event_number);
      directive_accesses++;
      access(requests, responses, ok, $sformatf("event %0d: DENSE_EVENTS", event_number));
      answered = int'(stream_index()) - preroll;
      if (!ok) return;

      // counted for certain after the previous clear, and possibly in its open window or this one
      low = dense_events_in(previous_last + 1, event_number - 3, 1'b0);
      high = low + dense_events_in(previous_first, previous_last, 1'b1) + dense_events_in(event_number - 2, answered, 1'b1);
      after = dense_events_in(event_number - 2, answered, 1'b1);
      check(responses[0][63:48] == 16'h8100 && responses[0][47:32] == DENSE_EVENTS &&
            responses[0][31:0] >= 32'(low) && responses[0][31:0] <= 32'(high),
            $sformatf("event %0d: DENSE_EVENTS answered %h, expected %0d to %0d dense events", event_number,
                      responses[0], low, high));
      check(responses[1] == {8'h82, 8'h00, DENSE_EVENTS, 32'd0},
            $sformatf("event %0d: DENSE_EVENTS clear answered %h", event_number, responses[1]));
      check(responses[2][63:48] == 16'h8100 && responses[2][31:0] <= 32'(after),
            $sformatf("event %0d: DENSE_EVENTS after the clear answered %h, expected at most %0d", event_number,
                      responses[2], after));
      $display("[%0.3f us] event %0d: DENSE_EVENTS %0d (expected %0d to %0d), %0d after the clear, answered in event %0d",
               $realtime / 1000.0, event_number, responses[0][31:0], low, high, responses[2][31:0], answered);
      previous_first = event_number - 2;
      previous_last = answered;
    end
  endtask

  // Read the dense flag of every spied event from its record
  task automatic compare_dense_spy(input int number, input int slot);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [7:0] statuses[$];
    int ages[$];
    int dense_seen = 0;
    for (int age = 0; age < SPY_EVENTS; age++)
      if (number - age >= 0 && dense_known(number - age)) begin
        ages.push_back(age);
        addresses.push_back(output_address((slot + SPY_EVENTS - age) % SPY_EVENTS, NUM_OUT_LANES * LANE_WORDS));
      end
    $display("[%0.3f us] spy: reading the dense flags of %0d events", $realtime / 1000.0, addresses.size());
    read_words(addresses, values, statuses);
    foreach (ages[i]) begin
      int spied = number - ages[i];
      logic [31:0] expected = {15'd0, dense_bit(spied), 8'(spied), 8'(spied)};
      if (values[i][16]) dense_seen++;
      check(statuses[i] == 8'd0 && values[i] == expected,
            $sformatf("spy record of event %0d: status %0d, word 44 %h, expected %h", spied, statuses[i], values[i],
                      expected));
    end
    $display("[%0.3f us] spy: %0d of %0d spied events dense, %0d by the model", $realtime / 1000.0, dense_seen,
             ages.size(), dense_events_in(number - SPY_EVENTS + 1, number, 1'b0));
  endtask

  bit checks_done = 1'b0;
  bit directives_done = 1'b0;

  task automatic run_checks();
    logic [31:0] control, index, control_later, index_later;
    logic [7:0] status;
    int trigger = trigger_event;
    int number, slot, reference, quiet;

    // freeze the spy on the first injected CRC error, or by command
    if (trigger >= 0) begin
      wait_for_event(trigger + 2, 0);
      wait_frozen(control);
      number = trigger;
      check(control == {16'd0, 8'(number), 8'h02},
            $sformatf("SPY_CONTROL reads %h after the CRC error of event %0d", control, number));
    end else begin
      wait_for_event(FREEZE_EVENT, 0);
      write_register(SPY_CONTROL, 32'd1, status);
      check(status == 8'd0, $sformatf("SPY_CONTROL freeze answered with status %0d", status));
      wait_frozen(control);
      number = FREEZE_EVENT + int'(8'(control[15:8] - 8'(FREEZE_EVENT)));
      check(control[31:16] == '0 && control[7:0] == 8'h02 && number < FREEZE_EVENT + FREEZE_WINDOW,
            $sformatf("SPY_CONTROL reads %h after a freeze sent in event %0d", control, FREEZE_EVENT));
    end
    read_register(SPY_INDEX, index, status);
    slot = index[5:0];
    check(status == 8'd0 && index[13:8] == 6'(SPY_EVENTS) && slot < SPY_EVENTS && index[31:14] == '0 && index[7:6] == '0,
          $sformatf("SPY_LAST_INDEX reads %h with status %0d", index, status));
    $display("[%0.3f us] spy frozen on event %0d in slot %0d", $realtime / 1000.0, number, slot);

    // wait for the writes to settle and the lanes to realign, then read back
    quiet = quiet_event > number + 4 ? quiet_event : number + 4;
    wait_for_event(quiet, 0);
    read_register(SPY_CONTROL, control_later, status);
    read_register(SPY_INDEX, index_later, status);
    check(control_later == control && index_later == index,
          $sformatf("spy state changed from %h %h to %h %h by event %0d", control, index, control_later,
                    index_later, quiet));
    if (number >= 0 && number < events && received[number]) compare_spy(number, slot);
    else check(1'b0, $sformatf("spy frozen on event %0d, whose output frames were not checked", number));
    foreach (directives[d])
      if (directives[d].name == "dense_count") begin
        compare_dense_spy(number, slot);
        break;
      end

    // count frames on an untouched lane, or else on one that only a receiver reset touched
    reference = -1;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) if (!lane_mentioned[lane]) reference = lane;
    for (int lane = NUM_LANES - 1; lane >= 0 && reference < 0; lane--) if (!lane_named[lane]) reference = lane;
    if (reference < 0) check(1'b0, "every lane has a directive, no lane to count frames on");
    else begin
      compare_monitors(reference);
      check_refusals(reference);
    end
    if (spy_dump != "") dump_spy(number, slot, control, index);
    checks_done = 1'b1;
  endtask

  // Right receiver alignments
  // With +count_right_alignments every right receiver must declare its lane
  // aligned exactly once between one restart and the next, or the end of
  // the vectors. sclk_right clocks these receivers and the output
  // serializers, so a slip of it after the receivers have started costs
  // them their word lock and a second scan pass.
  bit count_right = 1'b0;
  int right_alignments[NUM_LANES];

  for (genvar lane = LEFT_LANES; lane < NUM_LANES; lane++) begin : right_alignment_count
    always @(posedge `TB_LANE_ALIGNED(lane))
      if (count_right && restarts_begun > 0) right_alignments[lane]++;
  end

  function automatic void close_alignment_count(input int k);
    string text = "";
    int once = 0;
    for (int lane = LEFT_LANES; lane < NUM_LANES; lane++) begin
      text = {text, $sformatf(" %0d", right_alignments[lane])};
      if (right_alignments[lane] == 1) once++;
      right_alignments[lane] = 0;
    end
    check(once == NUM_LANES - LEFT_LANES,
          $sformatf("restart %0d: right receivers %0d to %0d aligned%s times, once each expected", k, LEFT_LANES,
                    NUM_LANES - 1, text));
    $display("[%0.3f us] restart %0d: alignments of right receivers %0d to %0d:%s", $realtime / 1000.0, k,
             LEFT_LANES, NUM_LANES - 1, text);
  endfunction

  // Require the late divider start to have reached the right CLKDIVF
`ifdef TB_RTL_PATHS
  initial begin
    string named;
    #1;
    if ($value$plusargs("clkdivf_late_start=%s", named) && named == "right_divider")
      check(dut.clocks.right_divider.late_start, "right CLKDIVF did not take +clkdivf_late_start");
  end
`endif

  initial begin
    int counted = 0;
    count_right = $test$plusargs("count_right_alignments");
    while (count_right) begin
      @(posedge osc_25mhz);

      // close the count at the next restart and after the last event
      if (restarts_begun != counted || stream_index() >= preroll + events) begin
        if (counted > 0) close_alignment_count(counted - 1);
        check(counted > 0 || restarts_begun > 0, "right receiver alignments: the vectors hold no restart");
        if (restarts_begun == counted) break;
        counted = restarts_begun;
      end
    end
  end

  // Core clock phases at the timeline locks
  // With +lock_phases every timeline lock reports where clk_proc lies against
  // the clk_bx edge that starts a frame. The core PLL places clk_proc on one
  // of PROC_RATIO_DEN clk_bx edges, and the case must meet every one of them,
  // so that the lanes at the edges of the accepted skew are judged at each.
  localparam real PROC_PERIOD = 25.0 * PROC_RATIO_DEN / PROC_RATIO_NUM;

  bit lock_phases = 1'b0;
  realtime proc_rise = 0.0;
  int phase_locks[int];

  always @(posedge `TB_PROC_CLOCK) proc_rise = $realtime;

  always @(posedge `TB_TIMELINE_LOCKED)
    if (lock_phases && period_start.size() > 0) begin
      realtime frame_edge;
      real phase;
      int step;
      frame_edge = period_start[(period_start.size() - 1) / 18 * 18];
      phase = proc_rise - frame_edge - PROC_PERIOD * $floor((proc_rise - frame_edge) / PROC_PERIOD);
      step = int'(phase * PROC_RATIO_NUM / 25.0) % PROC_RATIO_DEN;
      phase_locks[step] = phase_locks.exists(step) ? phase_locks[step] + 1 : 1;
      $display("[%0.3f us] timeline locked with clk_proc %0.2f ns after a frame's clk_bx edge (phase %0d of %0d), reference lane %0d",
               $realtime / 1000.0, phase, step, PROC_RATIO_DEN, `TB_REFERENCE_LANE);
    end

  initial begin
    lock_phases = $test$plusargs("lock_phases");
    if (lock_phases) begin
      string text = "";
      while (stream_index() < preroll + events) @(posedge osc_25mhz);
      for (int step = 0; step < PROC_RATIO_DEN; step++)
        text = {text, $sformatf(" %0d", phase_locks.exists(step) ? phase_locks[step] : 0)};
      check(phase_locks.size() == PROC_RATIO_DEN,
            $sformatf("timeline locks met %0d of the %0d core clock phases", phase_locks.size(), PROC_RATIO_DEN));
      $display("[%0.3f us] timeline locks at core clock phases 0 to %0d:%s", $realtime / 1000.0, PROC_RATIO_DEN - 1, text);
    end
  end

  // Power-up check
  // With +power_up the lanes and RGMII stay idle while the board comes out
  // of configuration. The PHY starts phy_clk125 and rgmii_rxc 60% into its
  // settling time, as at 0.6 ms of the full 1 ms, and once the settling time
  // has passed the host reads BOARD_ID every 40 us. The first read waits
  // five clk_mgmt cycles more for the reset synchronizers.
  localparam real MGMT_CYCLE        = 40.0;
  localparam real PHY_CLOCK_DELAY   = 0.6 * PHY_SETTLE_CYCLES * MGMT_CYCLE;
  localparam real REQUEST_PERIOD    = 40_000.0;
  localparam int  POWER_UP_REQUESTS = 6;
  localparam real NEVER             = 1.0e15;

  realtime led_lit[4] = '{default: -1.0};
  realtime first_answer_end = -1.0;

  function automatic string time_text(input realtime moment);
    return moment < 0.0 ? "never" : $sformatf("%0.3f us", moment / 1000.0);
  endfunction

  task automatic watch_leds();
    #0.001;
    forever begin
      for (int i = 0; i < 4; i++)
        if (led[i] !== 1'b0 && led_lit[i] < 0.0) begin
          led_lit[i] = $realtime;
          $display("[%0.3f us] power-up: LED %0d lit", $realtime / 1000.0, i);
        end
      @(led);
    end
  endtask

  task automatic power_up_check();
    logic [63:0] requests[$], responses[$];
    realtime released, settled;
    string error;
    int answered = 0;

    // hold the PHY clocks and watch the LEDs from configuration on
    phy_clocks_start = NEVER;
    host.clock_start = NEVER;
    host.udp = 1'b1;
    fork
      watch_leds();
      begin
        wait (host.frames_seen != 0);
        first_answer_end = host.last_answer_end;
      end
    join_none
    $display("[%0.3f us] power-up: lanes and RGMII idle, %0d BOARD_ID reads every %0.0f us", $realtime / 1000.0,
             POWER_UP_REQUESTS, REQUEST_PERIOD / 1000.0);

    // start the PHY clocks after phy_reset_n rises
    while (phy_reset_n !== 1'b1 && $realtime < 2.0 * (POWER_UP_CYCLES + PHY_RESET_CYCLES) * MGMT_CYCLE) #10;
    check(phy_reset_n === 1'b1, "power-up: phy_reset_n never rose");
    if (phy_reset_n !== 1'b1) return;
    released = $realtime;
    phy_clocks_start = released + PHY_CLOCK_DELAY;
    host.clock_start = released + PHY_CLOCK_DELAY;
    $display("[%0.3f us] power-up: phy_reset_n rose, PHY clocks start at %0.3f us", $realtime / 1000.0,
             phy_clocks_start / 1000.0);

    // read BOARD_ID from the end of the settling time
    settled = released + (PHY_SETTLE_CYCLES + 5) * MGMT_CYCLE;
    wait_until(settled);
    check(led[0] === 1'b1, "power-up: LED 0 dark at the first request, clk_bx toggling since configuration");
    requests.push_back(request(8'h01, BOARD_ID, '0));
    for (int k = 0; k < POWER_UP_REQUESTS; k++) begin
      wait_until(settled + k * REQUEST_PERIOD);
      host.exchange(requests, responses, error, REQUEST_PERIOD - 1000.0, 1);
      check(error == "" && responses[0] == {8'h81, 8'h00, BOARD_ID, 32'h534C_5431},
            $sformatf("power-up: request %0d at %0.3f us answered %h %s", k, (settled + k * REQUEST_PERIOD) / 1000.0,
                      responses.size() ? responses[0] : 64'h0, error));
      if (error == "") answered++;
    end
    wait_until(settled + POWER_UP_REQUESTS * REQUEST_PERIOD);
    $display("[%0.3f us] power-up: %0d of %0d requests answered, %0d board frames", $realtime / 1000.0, answered,
             POWER_UP_REQUESTS, host.frames_seen);
    check(host.frames_seen == POWER_UP_REQUESTS,
          $sformatf("power-up: %0d board frames for %0d requests", host.frames_seen, POWER_UP_REQUESTS));

    // every LED dark until its condition holds
    $display("[%0.3f us] power-up: first answer ended %s, LED 3 first lit %s", $realtime / 1000.0,
             time_text(first_answer_end), time_text(led_lit[3]));
    check(led_lit[3] < 0.0 || (first_answer_end >= 0.0 && led_lit[3] >= first_answer_end),
          $sformatf("power-up: LED 3 lit at %s, before the first answer ended (%s)", time_text(led_lit[3]),
                    time_text(first_answer_end)));
    check(first_answer_end >= 0.0 && led_lit[3] >= 0.0 && led_lit[3] <= first_answer_end + 50 * MGMT_CYCLE,
          $sformatf("power-up: LED 3 not lit within 50 clk_mgmt cycles of the first answer's end (lit %s, answer ended %s)",
                    time_text(led_lit[3]), time_text(first_answer_end)));
    check(led_lit[0] < 0.0 || led_lit[0] >= PRESENT_CYCLES * MGMT_CYCLE,
          $sformatf("power-up: LED 0 lit at %s, before clk_bx toggled for %0d clk_mgmt cycles", time_text(led_lit[0]),
                    PRESENT_CYCLES));
    check(led_lit[2] < 0.0, $sformatf("power-up: LED 2 lit at %s with no lane aligned", time_text(led_lit[2])));
  endtask

  // Main sequence
  initial begin
    realtime limit;
    int timeout_us;
    // Run the power-up check alone. The run ends with the time step of
    // $finish, so the sequence waits there instead of reading vectors.
    if ($test$plusargs("power_up")) begin
      power_up_check();
      $finish(0);
      wait (1'b0);
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      check(1'b0, "no +vectors=DIR given");
      $finish(0);
    end
    void'($value$plusargs("preroll=%d", preroll));
    void'($value$plusargs("preroll_limit=%d", preroll_limit));
    void'($value$plusargs("sender_delay_ns=%d", sender_delay_ns));
    ignore_lock_loss = $test$plusargs("ignore_lock_loss");
    draw_lanes = $test$plusargs("draw_lanes");
    void'($value$plusargs("draw_skew_ui=%d", draw_skew_ui));
    set_up_left_pll();
    if ($test$plusargs("udp")) control_choice = "udp";
    if ($test$plusargs("raw")) control_choice = "raw";
    host.udp = control_choice == "udp";
    forget_bank = $test$plusargs("forget_bank");
    void'($value$plusargs("spy_dump=%s", spy_dump));
    void'($value$plusargs("spy_dump_events=%d", spy_dump_events));
    read_lanes();
    read_expect();
    read_dense();
    read_control();
    read_forest();
    if (failed != 0 || events == 0) $finish(0);
    plan_lanes();
    plan_faults();
    if (spy_dump_events < 1 || spy_dump_events > SPY_EVENTS) check(1'b0, "spy_dump_events outside 1 to 48");
    foreach (directives[d])
      if (directives[d].name == "skew" && directives[d].event_number == 0)
        skew[directives[d].lane] = directives[d].value;
    if (draw_lanes) draw_lane_timing();
    $display("[%0.3f us] %s: %0d events, %0d checked, %0d directives, %0d configuration words", $realtime / 1000.0, folder, events,
             checked_events, directives.size(), forest_address.size());

    timeout_us = (preroll_limit + events + 64) * 450 / 1000 + 200;
    foreach (directives[d])
      if (directives[d].name == "clockloss")
        timeout_us += (directives[d].duration + directives[d].silence + sender_delay_ns) / 1000 + 1;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    limit = timeout_us * 1000.0;

    fork
      drive_lanes();
      begin
        wait_until_ready();
        ready = 1'b1;
        fork
          run_resets();
          run_writes();
          run_restarts();
          run_presence_watches();
          run_clock_stops();
          run_control_checks();
          run_dense_counts();
          run_checks();
        join
        directives_done = 1'b1;
      end
      begin
        #(limit);
        check(1'b0, $sformatf("time-out after %0d us", timeout_us));
        $finish(0);
      end
    join_none

    wait (stream_done);
    wait (checks_done);
    wait (directives_done);
    foreach (compared[number])
      if (alternative_count[number] != 0 && !compared[number])
        check(1'b0, $sformatf("event %0d: no output frame checked", number));

    // list mismatches per output bit, frame bit 215 first
    for (int lane = 0; lane < NUM_OUT_LANES; lane++) begin
      string line;
      int listed;
      line = "";
      listed = 0;
      for (int b = FRAME_BITS - 1; b >= 0; b--)
        if (mismatch_bits[lane][b] != 0) begin
          if (listed < 32) line = {line, $sformatf(" %0d:%0d", b, mismatch_bits[lane][b])};
          listed++;
        end
      if (listed > 32) line = {line, " ..."};
      if (listed != 0) $display("lane %0d mismatches by bit:%s", lane, line);
    end
    $finish(0);
  end

`ifdef TB_RTL_PATHS
  // Processing request qualifiers
  // The processing reset is asserted from clk_mgmt at any time, so the copy
  // of it that the register, spy and monitor request paths take, and the
  // enables of their writes and answers, must move only on a rising edge of
  // clk_proc. The bridge's clear may move them while clk_proc is stopped,
  // which is why a move under the clear is let pass.
`define TB_QUALIFIED_REGISTERS dut.core.control.processing_registers
`define TB_QUALIFIED_SPY       dut.core.spy
`define TB_QUALIFIED_MONITORS  dut.core.monitors

  realtime qualifier_edge = 0.0;
  logic    registers_write_enable;
  logic    registers_answer_enable;

  assign registers_write_enable  = `TB_QUALIFIED_REGISTERS.request && `TB_QUALIFIED_REGISTERS.write
                                   && !`TB_QUALIFIED_REGISTERS.reset_taken;
  assign registers_answer_enable = `TB_QUALIFIED_REGISTERS.request && !`TB_QUALIFIED_REGISTERS.reset_taken;

  always @(posedge `TB_PROC_CLOCK) qualifier_edge = $realtime;

  always @(`TB_QUALIFIED_REGISTERS.reset_taken or registers_write_enable or registers_answer_enable
           or `TB_QUALIFIED_SPY.reset_taken or `TB_QUALIFIED_SPY.execute or `TB_QUALIFIED_SPY.control_write
           or `TB_QUALIFIED_MONITORS.reset_taken or `TB_QUALIFIED_MONITORS.execute
           or `TB_QUALIFIED_MONITORS.clear_all)
    if ($realtime > 0.0 && $realtime != qualifier_edge && `TB_QUALIFIED_SPY.withdraw !== 1'b1)
      check(1'b0, $sformatf("request qualifier moved %0.3f ns after a clk_proc edge: reset taken %b %b %b, enables %b %b %b %b",
                            $realtime - qualifier_edge, `TB_QUALIFIED_REGISTERS.reset_taken,
                            `TB_QUALIFIED_SPY.reset_taken, `TB_QUALIFIED_MONITORS.reset_taken, registers_write_enable,
                            registers_answer_enable, `TB_QUALIFIED_SPY.execute, `TB_QUALIFIED_MONITORS.execute));

  // Take a window write exactly when it is answered with success
  always @(posedge `TB_PROC_CLOCK) begin
    logic        offered;
    logic [15:0] where;
    logic [7:0]  data;
    logic [7:0]  old_window;
    logic [7:0]  old_cone;
    offered    = `TB_QUALIFIED_REGISTERS.request === 1'b1 && `TB_QUALIFIED_REGISTERS.write === 1'b1
                 && (`TB_QUALIFIED_REGISTERS.address == 16'h0010 || `TB_QUALIFIED_REGISTERS.address == 16'h0011);
    where      = `TB_QUALIFIED_REGISTERS.address;
    data       = `TB_QUALIFIED_REGISTERS.clamped;
    old_window = `TB_QUALIFIED_REGISTERS.track_window_stored;
    old_cone   = `TB_QUALIFIED_REGISTERS.jet_cone_stored;
    #0.5;
    if (offered && `TB_QUALIFIED_REGISTERS.power_up_reset !== 1'b1) begin
      logic taken;
      taken = `TB_QUALIFIED_REGISTERS.ack === 1'b1 && `TB_QUALIFIED_REGISTERS.error === 1'b0;
      if (where == 16'h0010
          ? `TB_QUALIFIED_REGISTERS.track_window_stored !== (taken ? data : old_window)
          : `TB_QUALIFIED_REGISTERS.jet_cone_stored !== (taken ? data : old_cone))
        check(1'b0, $sformatf("window write of %0d to %04h: answered %b, stored %0d, held %0d and %0d before", data,
                              where, taken, where == 16'h0010 ? `TB_QUALIFIED_REGISTERS.track_window_stored
                              : `TB_QUALIFIED_REGISTERS.jet_cone_stored, old_window, old_cone));
    end
  end
`endif

endmodule
