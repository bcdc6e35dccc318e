// Unit testbench support

int passed = 0;
int failed = 0;
int shown  = 0;

localparam int SHOWN_LIMIT = 60;

// Print a mismatch, up to a limit so that a broken unit does not flood the log
function automatic void show(string text);
  if (shown < SHOWN_LIMIT)
    $display("  %s", text);
  else if (shown == SHOWN_LIMIT)
    $display("  further mismatches are not shown");
  shown++;
endfunction

// End the run with the summary line and a non-zero status on any failure
function automatic void finish_run();
  if (passed + failed == 0) begin
    $display("no check ran");
    failed = 1;
  end
  $display("%0d passed, %0d failed", passed, failed);
  if (failed != 0)
    $fatal(1);
  $finish;
endfunction

// Vector file reading. Every token is checked by hand, because the simulator
// is two-state and would read x and z digits as zero.
string file;
int    handle;

function automatic void vector_error(string text);
  $display("%s: %s", file, text);
  failed++;
  finish_run();
endfunction

function automatic void open_vectors(string unit);
  if (!$value$plusargs("vectors=%s", file)) begin
    file = unit;
    vector_error("no +vectors=FILE given");
  end
  handle = $fopen(file, "r");
  if (handle == 0)
    vector_error("cannot open");
endfunction

function automatic string read_token(string what);
  string text;
  if ($fscanf(handle, " %s", text) != 1)
    vector_error($sformatf("end of file before %s", what));
  return text;
endfunction

function automatic void expect_word(string word);
  string text;
  text = read_token(word);
  if (text != word)
    vector_error($sformatf("expected \"%s\", found \"%s\"", word, text));
endfunction

function automatic int read_number(string what);
  string text;
  int    value;
  text = read_token(what);
  for (int i = 0; i < text.len(); i++)
    if (!(text[i] inside {["0":"9"]} || (i == 0 && text[i] == "-" && text.len() > 1)))
      vector_error($sformatf("%s \"%s\" is not a decimal number", what, text));
  void'($sscanf(text, "%d", value));
  return value;
endfunction

function automatic logic [255:0] read_hex(string what, int bits);
  string        text;
  logic [255:0] value;
  text = read_token(what);
  if (text.len() > 64)
    vector_error($sformatf("%s \"%s\" is too long", what, text));
  for (int i = 0; i < text.len(); i++)
    if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
      vector_error($sformatf("%s \"%s\" is not a hex number", what, text));
  void'($sscanf(text, "%h", value));
  if (value >> bits != 0)
    vector_error($sformatf("%s \"%s\" is wider than %0d bits", what, text, bits));
  return value;
endfunction

function automatic void close_vectors();
  string text;
  if ($fscanf(handle, " %s", text) == 1)
    vector_error($sformatf("unexpected \"%s\" after the last record", text));
  $fclose(handle);
endfunction

// Request qualifiers against an asynchronous reset
// Each testbench keeps the time of the latest rising clock edge in edge_time,
// and every move of a qualifier that the processing reset drives must fall
// on it.
realtime edge_time = 0.0;
int      qualifier_moves = 0;

function automatic void judge_qualifier_move(string state);
  if ($realtime == 0.0)
    return;
  qualifier_moves++;
  if ($realtime != edge_time) begin
    show($sformatf("%0.3f ns: a qualifier moved between clock edges, %s", $realtime, state));
    failed++;
  end
endfunction

// Draw the time of a reset in ps after a falling edge, up to 32 ns later and
// never on an edge of the 10 ns clock
function automatic int reset_offset();
  int offset;
  offset = $urandom_range(1, 31_999);
  return offset % 5_000 == 0 ? offset + 1 : offset;
endfunction

// Send a request with the processing reset asserted at a drawn time around
// it. The request starts at the next falling edge, so the reset comes from one
// cycle before it to two cycles after it. The reset is released just after a
// rising edge, as the synchronizer releases it.
`define UNIT_REQUEST_UNDER_RESET(request_call) \
  fork \
    #(reset_offset() * 1ps) reset <= 1'b1; \
    request_call; \
  join \
  repeat ($urandom_range(3, 7)) @(posedge clk); \
  reset <= 1'b0; \
  repeat (4) @(negedge clk);
