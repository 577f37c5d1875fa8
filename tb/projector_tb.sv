// Self-checking testbench of the projector, run from one case's stimulus and expected rows.
`timescale 1ns / 1ps

module projector_tb;

  // BENCH SIZES
  localparam int STIMULUS_DEPTH = 65536;
  localparam int ROWS_DEPTH = 32768;
  localparam int NOC_CREDITS = 8;
  localparam int BATCH_ROWS = 32;
  localparam int COLUMNS = 7;
  localparam real FABRIC_PERIOD_NS = 1.0;
  localparam int INITIAL_RESET_CYCLES = 20;
  localparam int RESET_CYCLES = 10;
  localparam int RESET_DELAY_CYCLES = 16;     // latest assertion after the reset point, in core cycles
  localparam int RESET_FLITS = 8;             // latest assertion in flits after a packet is open
  localparam int PACKET_WAIT_CYCLES = 300;    // core cycles to wait for an open packet
  localparam int BLOCK_AHEAD_BEATS = 64;      // beats ahead of the reset point at which the router stops
  localparam int RESET_READY_LIMIT = 2000;    // core cycles for the first beat after a reset
  localparam int HOLD_CYCLES = 2000;          // fabric cycles of withheld credits
  localparam int DRAIN_PHASE_CYCLES = 64;
  localparam int PROBE_STALL_CYCLES = 2000;   // fabric cycles without a flit during the credit probe
  localparam int STALL_LIMIT = 6000;          // core cycles with neither a beat nor a flit
  localparam int QUIET_CYCLES = 300;          // fabric cycles without a flit before the end or a sync point
  localparam int SYNC_LIMIT = 5000;           // core cycles to wait at a sync point
  localparam int STALL_RELEASE_CYCLES = 1000; // core cycles the router stays stopped after a stall reset ends
  localparam int LATENCY_ALONE = 7;           // core cycles from acceptance to the staging write of a record alone
  localparam int BATCH_TIMEOUT = 64;          // fabric cycles without a commit that close a batch
  localparam int FABRIC_RESET_EDGES = 2;      // core_clk edges at which a fabric reset may still let a beat in
  localparam real READY_BUDGET_NS = 0.470;    // output delay of s_axis_tready to the decompressor's flop
  localparam int MAX_SEGMENTS = 16;
  localparam real EDGE_MARGIN_NS = 0.02;

  // CASE FILE FIELDS
  localparam int FLAG_LAST = 296;
  localparam int FLAG_USER = 297;
  localparam int FLAG_RESET = 298;
  localparam int FLAG_TIMED = 299;
  localparam int FLAG_STALL = 301;
  localparam int FLAG_SYNC = 302;
  localparam int FLAG_END = 303;
  localparam int DELAY_LOW = 288;             // reset delay, in 64ths of a core cycle
  localparam int DELAY_HIGH = 295;
  localparam logic [1:0] ROW_SYNC = 2'b00;
  localparam logic [1:0] ROW_DATA = 2'b01;
  localparam logic [1:0] ROW_END = 2'b10;
  localparam logic [1:0] ROW_MARKER = 2'b11;
  localparam int ROW_TIMED = 61;
  localparam int ROW_BATCH_END = 60;
  localparam int ROW_BATCH_FULL = 59;

  // FLIT KINDS
  localparam logic [1:0] KIND_HEAD = 2'b00;
  localparam logic [1:0] KIND_BODY = 2'b01;
  localparam logic [1:0] KIND_TAIL = 2'b11;

  typedef enum int {RESET_NONE, RESET_CORE, RESET_FABRIC} reset_kind_t;
  typedef enum int {DRIVE_IDLE, DRIVE_SYNC, DRIVE_GAP, DRIVE_OFFER, DRIVE_RESET, DRIVE_DONE} drive_state_t;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         noc_flit_valid;
  logic [1:0]   noc_flit_kind;
  logic [255:0] noc_flit_data;
  logic         noc_credit = 1'b0;
  logic [7:0]   scan_out;

  projector dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .noc_flit_valid(noc_flit_valid),
    .noc_flit_kind (noc_flit_kind),
    .noc_flit_data (noc_flit_data),
    .noc_credit    (noc_credit),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string       test_name = "";
  string       case_name = "";
  string       case_dir = "tests/cases";
  string       reset_name = "none";
  string       reset_at = "pipeline";
  string       drain_name = "random";
  string       figure_list = "";
  int          seed = 1;
  int          credit_hold = 0;
  logic        full_batches = 1'b0;
  real         core_period_ns = 1.176;
  real         slow_period_ns = 1.176;
  real         fabric_offset_ns = 0.0;
  reset_kind_t reset_kind = RESET_NONE;

  // CASE CONTENTS
  logic [319:0] stimulus [STIMULUS_DEPTH];
  logic [511:0] expected [ROWS_DEPTH];
  int           beat_lines = 0;
  int           row_end = -1;
  int           stimulus_markers [$];
  int           row_markers [$];
  int           stimulus_syncs [$];
  int           row_syncs [$];

  // Reset point ahead, or -1, the line whose edge times its reset, or -1, and the sync point ahead
  int           marker_number = 0;
  int           stimulus_marker = -1;
  int           row_marker = -1;
  logic         marker_stall = 1'b0;
  int           marker_anchor = -1;
  int           sync_number = 0;
  int           segment_first_row = 0;

  // Figures, one for each stretch between sync points
  int           segment_count = 1;
  string        figure_names [MAX_SEGMENTS];
  int           measure_first [MAX_SEGMENTS];
  int           measure_last [MAX_SEGMENTS];
  int           measure_start_cycle [MAX_SEGMENTS];
  int           measure_end_cycle [MAX_SEGMENTS];

  // SHARED STATE
  logic bench_ready = 1'b0;
  logic checks_on = 1'b0;
  logic bench_over = 1'b0;
  logic drive_done = 1'b0;
  logic after_marker = 1'b0;
  logic half_offered = 1'b0;
  logic reset_requested = 1'b0;
  logic reset_asserted = 1'b0;
  logic reset_offer = 1'b0;
  logic reset_released = 1'b0;
  logic reset_done = 1'b0;
  logic stall_over = 1'b0;
  logic open_at_reset = 1'b0;
  real  reset_point_ns = 0.0;
  logic packet_open = 1'b0;
  int   stimulus_index = 0;
  int   flits_seen = 0;
  int   rows_checked = 0;
  real  timed_accepts [$];
  real  full_batch_wait_ns = -1.0;
  int   beats_after_release = 0;

  // RANDOM STREAMS
  logic [31:0] drain_random = 32'h1;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] stream_start(input int stream);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * stream;
    if (value == 0) begin
      value = 32'h1234_5678;
    end
    return shuffle(shuffle(value));
  endfunction

  // FAILURE
  task automatic fail(input string reason);
    if (!bench_over) begin
      bench_over = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, %s)", reason, $realtime, case_name);
      $finish;
    end
  endtask

  // EDGE CLEARANCE
  // Resets are moved off every clock edge by at least EDGE_MARGIN_NS, so that no
  // sampling edge sees a reset change in the same time step.
  function automatic logic near_grid(input real time_ns, input real origin_ns, input real step_ns);
    real position;
    real fraction;
    position = (time_ns - origin_ns) / step_ns;
    fraction = position - $floor(position);
    return (fraction * step_ns < EDGE_MARGIN_NS) || ((1.0 - fraction) * step_ns < EDGE_MARGIN_NS);
  endfunction

  function automatic real clear_of_edges(input real time_ns);
    real result;
    result = time_ns;
    for (int attempt = 0; attempt < 100; attempt++) begin
      if (near_grid(result, 0.0, core_period_ns / 2.0) || near_grid(result, fabric_offset_ns, FABRIC_PERIOD_NS / 2.0)) begin
        result = result + 0.007;
      end
    end
    return result;
  endfunction

  task automatic wait_until(input real time_ns);
    real target;
    target = clear_of_edges(time_ns);
    #(target - $realtime);
  endtask

  // CASE LOADING
  // A reset point's reset is timed from the edge that takes a line with a delay, when one lies between the
  // point and the sync or reset point before it.
  function automatic int anchor_of(input int marker);
    for (int i = marker - 1; i >= 0; i--) begin
      if (stimulus[i][DELAY_HIGH:DELAY_LOW] != 8'd0) begin
        return i;
      end
      if ((stimulus[i][FLAG_SYNC] === 1'b1) || (stimulus[i][FLAG_RESET] === 1'b1)) begin
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic string point_order(input int markers [$], input int syncs [$]);
    string order;
    int    marker;
    int    sync;
    order = "";
    marker = 0;
    sync = 0;
    while ((marker < markers.size()) || (sync < syncs.size())) begin
      if ((sync == syncs.size()) || ((marker < markers.size()) && (markers[marker] < syncs[sync]))) begin
        order = {order, "R"};
        marker++;
      end else begin
        order = {order, "S"};
        sync++;
      end
    end
    return order;
  endfunction

  task automatic load_case();
    string stimulus_file;
    string rows_file;
    string order;
    int    handle;

    stimulus_file = {case_dir, "/", case_name, ".in.hex"};
    rows_file = {case_dir, "/", case_name, ".rows.hex"};
    handle = $fopen(stimulus_file, "r");
    if (handle == 0) begin
      fail({"missing stimulus file ", stimulus_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(rows_file, "r");
    if (handle == 0) begin
      fail({"missing rows file ", rows_file});
      return;
    end
    $fclose(handle);
    $readmemh(stimulus_file, stimulus);
    $readmemh(rows_file, expected);

    beat_lines = -1;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if (stimulus[i][FLAG_END] === 1'b1) begin
        beat_lines = i;
        break;
      end
      if (stimulus[i][FLAG_SYNC] === 1'b1) begin
        stimulus_syncs.push_back(i);
      end
      if (stimulus[i][FLAG_RESET] === 1'b1) begin
        stimulus_markers.push_back(i);
      end
    end
    if (beat_lines < 0) begin
      fail("stimulus has no end line");
      return;
    end

    // Each delay times the next reset point, with no sync point or other delay before it.
    for (int i = 0; i < beat_lines; i++) begin
      if (stimulus[i][DELAY_HIGH:DELAY_LOW] != 8'd0) begin
        for (int j = i + 1; j <= beat_lines; j++) begin
          if (stimulus[j][FLAG_RESET] === 1'b1) begin
            break;
          end
          if ((stimulus[j][FLAG_SYNC] === 1'b1) || (j == beat_lines) || (stimulus[j][DELAY_HIGH:DELAY_LOW] != 8'd0)) begin
            fail($sformatf("reset delay on stimulus line %0d with no reset point of its own after it", i));
            return;
          end
        end
      end
    end

    for (int i = 0; i < ROWS_DEPTH; i++) begin
      if (expected[i][63:62] === ROW_END) begin
        row_end = i;
        break;
      end
      if (expected[i][63:62] === ROW_MARKER) begin
        row_markers.push_back(i);
      end else if (expected[i][63:62] === ROW_SYNC) begin
        row_syncs.push_back(i);
      end else if (expected[i][63:62] !== ROW_DATA) begin
        fail($sformatf("rows file line %0d is neither a row nor a marker", i));
        return;
      end
    end
    if (row_end < 0) begin
      fail("rows file has no end line");
      return;
    end

    // Both files must hold the same reset and sync points in the same order, with a sync point
    // between any two reset points.
    order = point_order(stimulus_markers, stimulus_syncs);
    if (order != point_order(row_markers, row_syncs)) begin
      fail("stimulus and rows file disagree on the reset and sync points");
      return;
    end
    for (int i = 1; i < order.len(); i++) begin
      if (order.substr(i - 1, i) == "RR") begin
        fail("two reset points with no sync point between them");
        return;
      end
    end
    if (stimulus_syncs.size() >= MAX_SEGMENTS) begin
      fail($sformatf("more than %0d sync points", MAX_SEGMENTS - 1));
      return;
    end

    if ((stimulus_markers.size() > 0) && (reset_kind == RESET_NONE)) begin
      fail("case has a reset point but no +reset=core or +reset=fabric");
    end else if ((stimulus_markers.size() == 0) && (reset_kind != RESET_NONE)) begin
      fail("+reset given for a case without a reset point");
    end
    if (stimulus_markers.size() > 0) begin
      stimulus_marker = stimulus_markers[0];
      row_marker = row_markers[0];
      marker_stall = stimulus[stimulus_marker][FLAG_STALL];
      marker_anchor = anchor_of(stimulus_marker);
    end

    // Throughput is measured over the middle half of the beats between sync points.
    segment_count = stimulus_syncs.size() + 1;
    for (int segment = 0; segment < segment_count; segment++) begin
      int first_line;
      int end_line;
      first_line = (segment == 0) ? 0 : stimulus_syncs[segment - 1];
      end_line = (segment == segment_count - 1) ? beat_lines : stimulus_syncs[segment];
      measure_first[segment] = first_line + (end_line - first_line) / 4;
      measure_last[segment] = first_line + (3 * (end_line - first_line)) / 4;
      measure_start_cycle[segment] = 0;
      measure_end_cycle[segment] = 0;
    end
  endtask

  // Figure names are separated by commas, one for each stretch between sync points.
  task automatic parse_figures();
    string item;
    int    count;

    count = 0;
    item = "";
    for (int i = 0; i <= figure_list.len(); i++) begin
      if ((i == figure_list.len()) || (figure_list.getc(i) == ",")) begin
        if (count >= MAX_SEGMENTS) begin
          fail("too many figure names");
          return;
        end
        figure_names[count] = item;
        count++;
        item = "";
      end else begin
        item = {item, string'(figure_list.getc(i))};
      end
    end
    if (count != segment_count) begin
      fail($sformatf("%0d figure names for %0d stretches between sync points", count, segment_count));
    end
  endtask

  // SETUP, CLOCKS AND INITIAL RESET
  real limit_ns;

  initial begin : setup
    logic [31:0] phase_random;

    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("reset_at=%s", reset_at));
    void'($value$plusargs("credit_hold=%d", credit_hold));
    full_batches = $test$plusargs("full_batches");
    void'($value$plusargs("drain=%s", drain_name));
    void'($value$plusargs("figure=%s", figure_list));
    void'($value$plusargs("period_ns=%f", core_period_ns));

    if (case_name == "") begin
      fail("no +test or +case given");
    end
    if (reset_name == "core") begin
      reset_kind = RESET_CORE;
    end else if (reset_name == "fabric") begin
      reset_kind = RESET_FABRIC;
    end else if (reset_name != "none") begin
      fail({"unknown +reset=", reset_name});
    end
    if ((reset_at != "pipeline") && (reset_at != "packet")) begin
      fail({"unknown +reset_at=", reset_at});
    end
    if ((drain_name != "random") && (drain_name != "full")) begin
      fail({"unknown +drain=", drain_name});
    end
    slow_period_ns = (core_period_ns > FABRIC_PERIOD_NS) ? core_period_ns : FABRIC_PERIOD_NS;
    phase_random = stream_start(1);
    fabric_offset_ns = 0.001 * (phase_random % 1000);
    drain_random = stream_start(3);

    load_case();
    if (figure_list != "") begin
      parse_figures();
    end
    $display("case %s: %0d beats, %0d expected rows, %0d reset points, %0d sync points, reset %s, seed %0d, core period %0.3f ns",
             case_name, beat_lines, row_end - row_markers.size() - row_syncs.size(), row_markers.size(), row_syncs.size(),
             reset_name, seed, core_period_ns);

    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(fabric_offset_ns);
        forever begin
          #(FABRIC_PERIOD_NS / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none

    // Both resets fall at 0.2 ns, ahead of the first edge of either clock, because a level held
    // from time 0 gives asynchronous reset flops no falling edge in a two-state simulator.
    #0.2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(2.0 * slow_period_ns);
    checks_on = 1'b1;
    wait_until($realtime + INITIAL_RESET_CYCLES * slow_period_ns);
    core_rst_n = 1'b1;
    wait_until($realtime + 0.25);
    fabric_rst_n = 1'b1;
    bench_ready = 1'b1;

    limit_ns = 50000.0 + 40.0 * (beat_lines + row_end) * slow_period_ns + 2000.0 * (row_syncs.size() + row_markers.size());
    if (credit_hold != 0) begin
      limit_ns = limit_ns + HOLD_CYCLES * FABRIC_PERIOD_NS;
    end
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns, %0d rows checked", limit_ns, rows_checked));
  end

  // RESET POINT
  // The beat after the marker is offered while the reset is held, so any transfer during the
  // reset is seen, and it is still offered in the first cycle after. A core reset stops the
  // input at once, so the beat is offered from the moment the reset arrives. A fabric reset
  // reaches the input through a synchronizer and may still let beats in at the first two core_clk
  // edges, so the beat is offered after them.
  //
  // A packet reset stops the router ahead of the reset point, so that a backlog builds, and
  // restarts it at full rate there. The reset then falls in the second half of the fabric cycle
  // after one of the first 8 flits of the burst, with records still in the pipeline, a packet open
  // and flits held by the router.
  //
  // A stall reset, marked in the stimulus, stops the router at the same place and keeps it
  // stopped until STALL_RELEASE_CYCLES after the reset ends, well past the table clear walk.
  // The reset falls as in the pipeline timing.
  //
  // A reset timed by a stimulus line falls its delay after the edge that takes that line, while
  // the driver goes on with the lines after it. The router drains at full rate meanwhile.
  logic router_stopped;
  logic router_rushed;

  assign router_stopped = (stimulus_marker >= 0) && (stimulus_index + BLOCK_AHEAD_BEATS >= stimulus_marker) &&
                          (marker_anchor < 0) && (marker_stall ? !stall_over : (reset_at == "packet") && !reset_requested);
  assign router_rushed = (reset_at == "packet") && !marker_stall && (marker_anchor < 0) && reset_requested && !reset_asserted;

  initial begin : reset_point
    logic [31:0] reset_random;
    real         fall_ns;
    real         after_ns;
    int          flit_target;
    logic        stall;

    forever begin
      wait (reset_requested);
      stall = marker_stall;
      reset_random = stream_start(2 + 8 * marker_number);
      if (marker_anchor >= 0) begin
        fall_ns = reset_point_ns + core_period_ns * stimulus[marker_anchor][DELAY_HIGH:DELAY_LOW] / 64.0;
      end else if ((reset_at == "packet") && !stall) begin
        for (int cycle = 0; (cycle < PACKET_WAIT_CYCLES) && !packet_open; cycle++) begin
          @(posedge core_clk);
        end
        flit_target = flits_seen + int'(reset_random % RESET_FLITS);
        for (int cycle = 0; (cycle < PACKET_WAIT_CYCLES) && (flits_seen < flit_target); cycle++) begin
          @(posedge core_clk);
        end
        @(posedge fabric_clk);
        reset_random = shuffle(reset_random);
        // The window ends well before the next edge, to leave room for the move off clock edges.
        fall_ns = $realtime + FABRIC_PERIOD_NS / 2.0 + EDGE_MARGIN_NS +
                  0.001 * (reset_random % $rtoi((FABRIC_PERIOD_NS / 2.0 - 6.0 * EDGE_MARGIN_NS) * 1000.0));
      end else begin
        fall_ns = $realtime + EDGE_MARGIN_NS + 0.001 * (reset_random % $rtoi(RESET_DELAY_CYCLES * core_period_ns * 1000.0));
      end
      wait_until(fall_ns);
      fall_ns = $realtime;
      reset_asserted = 1'b1;
      beats_after_release = 0;
      if (reset_kind == RESET_CORE) begin
        reset_offer = 1'b1;
        core_rst_n = 1'b0;
        open_at_reset = packet_open;
      end else begin
        fabric_rst_n = 1'b0;
      end
      $display("%s reset %0d asserted at %0.3f ns, %0.3f ns after the reset point%s", reset_name, marker_number,
               $realtime, $realtime - reset_point_ns, stall ? string'(", with the router stalled") : string'(""));
      if (marker_anchor >= 0) begin
        after_ns = $realtime - reset_point_ns;
        $display("the reset point is the edge that took stimulus line %0d, and the reset falls %0.3f ns before the next core_clk edge",
                 marker_anchor, core_period_ns * $ceil(after_ns / core_period_ns) - after_ns);
      end
      if (packet_open) begin
        $display("a packet was open at the reset");
      end

      if (reset_kind == RESET_FABRIC) begin
        repeat (FABRIC_RESET_EDGES) @(posedge core_clk);
        #(EDGE_MARGIN_NS);
        reset_offer = 1'b1;
      end
      wait_until(fall_ns + RESET_CYCLES * slow_period_ns);
      core_rst_n = 1'b1;
      fabric_rst_n = 1'b1;
      reset_offer = 1'b0;
      reset_released = 1'b1;
      if (stall) begin
        #(STALL_RELEASE_CYCLES * core_period_ns);
        stall_over = 1'b1;
        $display("router resumes at %0.3f ns, %0d core cycles after the reset ended, %0d beats taken since",
                 $realtime, STALL_RELEASE_CYCLES, beats_after_release);
      end
      reset_done = 1'b1;
      wait (!reset_requested);
    end
  end

  // STIMULUS DRIVER AND INPUT CHECKS
  drive_state_t drive_state = DRIVE_IDLE;
  logic         beat_valid = 1'b0;
  int           gap_left = 0;
  int           beats_taken = 0;
  int           core_cycle = 0;
  logic         hold_pending = 1'b0;
  logic [289:0] hold_beat = '0;
  int           idle_cycles = 0;
  int           flits_before = 0;
  logic         release_seen = 1'b0;
  int           release_wait = 0;
  int           sync_wait = 0;
  int           fabric_reset_edges = 0;

  assign s_axis_tvalid = beat_valid | reset_offer;

  // DECOMPRESSOR VIEW OF TREADY
  // The decompressor's flop sees s_axis_tready through the port's output delay, so it counts a beat
  // as taken on the value held READY_BUDGET_NS before the edge. Its output stage resets with
  // core_rst_n, so it takes nothing at an edge where core_rst_n is low.
  logic ready_seen = 1'b0;

  always @(posedge core_clk) begin
    #((core_period_ns > READY_BUDGET_NS) ? core_period_ns - READY_BUDGET_NS : 0.0);
    ready_seen = s_axis_tready;
  end

  task automatic present_line(input logic [319:0] line);
    if (line[FLAG_RESET]) begin
      beat_valid <= 1'b0;
      drive_state <= DRIVE_RESET;
      if (marker_anchor < 0) begin
        reset_point_ns <= $realtime;
        reset_requested <= 1'b1;
      end
    end else begin
      beat_valid <= 1'b1;
      drive_state <= DRIVE_OFFER;
    end
  endtask

  task automatic start_line(input logic [319:0] line);
    if (line[319:304] != 16'd0) begin
      beat_valid <= 1'b0;
      gap_left <= int'(line[319:304]);
      drive_state <= DRIVE_GAP;
    end else begin
      present_line(line);
    end
  endtask

  task automatic begin_line(input int index);
    logic [319:0] line;
    line = stimulus[index];
    stimulus_index <= index;
    if (line[FLAG_END]) begin
      beat_valid <= 1'b0;
      drive_state <= DRIVE_DONE;
      drive_done <= 1'b1;
    end else begin
      s_axis_tdata <= line[255:0];
      s_axis_tkeep <= line[287:256];
      s_axis_tlast <= line[FLAG_LAST];
      s_axis_tuser <= line[FLAG_USER];
      if (index >= beat_lines / 2) begin
        half_offered <= 1'b1;
      end
      if (line[FLAG_SYNC]) begin
        beat_valid <= 1'b0;
        sync_wait <= 0;
        drive_state <= DRIVE_SYNC;
      end else begin
        start_line(line);
      end
    end
  endtask

  always @(posedge core_clk) begin
    logic taken;
    logic accepted;
    int   taken_count;
    int   fabric_edge;

    core_cycle <= core_cycle + 1;
    if (bench_ready && !bench_over) begin
      taken = s_axis_tvalid && (ready_seen === 1'b1) && core_rst_n;
      accepted = s_axis_tvalid && (s_axis_tready === 1'b1);
      taken_count = beats_taken + (taken ? 1 : 0);
      fabric_edge = fabric_rst_n ? 0 : fabric_reset_edges + 1;
      fabric_reset_edges <= fabric_edge;

      // Input port rules
      if (accepted && !core_rst_n) begin
        fail("beat accepted at an edge with core_rst_n low");
      end
      if (accepted && (fabric_edge > FABRIC_RESET_EDGES)) begin
        fail($sformatf("beat accepted at the core_clk edge %0d after fabric_rst_n fell", fabric_edge));
      end
      if (taken != accepted) begin
        $display("s_axis_tready changed less than %0.3f ns before the core_clk edge at %0.3f ns: the decompressor counts the beat on line %0d as %s",
                 READY_BUDGET_NS, $realtime, stimulus_index, taken ? string'("taken, the block does not") : string'("not taken, the block takes it"));
      end
      if (core_rst_n && fabric_rst_n && $isunknown(s_axis_tready)) begin
        fail("s_axis_tready unknown out of reset");
      end
      if (hold_pending && !(s_axis_tvalid && ({s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata} === hold_beat))) begin
        fail("beat changed or withdrawn while valid and not ready");
      end
      hold_pending <= s_axis_tvalid && !taken;
      hold_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tkeep, s_axis_tdata};

      // First beat after the reset
      if (reset_released && !release_seen) begin
        release_seen <= 1'b1;
        if (!s_axis_tvalid) begin
          fail("no beat offered in the first cycle after the reset");
        end
      end
      if (release_seen && (stimulus_index == stimulus_marker) && !taken) begin
        release_wait <= release_wait + 1;
        if (release_wait > RESET_READY_LIMIT) begin
          fail($sformatf("first beat after the reset not taken within %0d core cycles", RESET_READY_LIMIT));
        end
      end
      if (taken && reset_released) begin
        beats_after_release = beats_after_release + 1;
      end

      // The framer raises its clear flag only after the tail of a packet cut by a core reset, and
      // s_axis_tready waits for that flag.
      if (taken && open_at_reset) begin
        fail("beat taken after a core reset before the packet open at the reset had its tail");
      end

      // Throughput over the middle half of the beats of each stretch
      for (int segment = 0; segment < segment_count; segment++) begin
        if (taken && (taken_count == measure_first[segment])) begin
          measure_start_cycle[segment] <= core_cycle;
        end
        if (taken && (taken_count == measure_last[segment])) begin
          measure_end_cycle[segment] <= core_cycle;
        end
      end
      beats_taken <= taken_count;

      // Commit times of timed records
      if (taken && stimulus[stimulus_index][FLAG_TIMED]) begin
        timed_accepts.push_back($realtime);
      end

      // Progress watchdog
      if (taken || (flits_seen != flits_before)) begin
        idle_cycles <= 0;
      end else begin
        idle_cycles <= idle_cycles + 1;
        if (idle_cycles > STALL_LIMIT) begin
          fail($sformatf("no beat or flit for %0d core cycles, %0d of %0d beats taken, %0d rows checked",
                         STALL_LIMIT, beats_taken, beat_lines, rows_checked));
        end
      end
      flits_before <= flits_seen;

      // Driver
      case (drive_state)
        DRIVE_IDLE: begin
          begin_line(0);
        end
        DRIVE_SYNC: begin
          if (output_settled()) begin
            pass_sync_point();
            start_line(stimulus[stimulus_index]);
          end else begin
            sync_wait <= sync_wait + 1;
            if (sync_wait > SYNC_LIMIT) begin
              fail($sformatf("sync point %0d not reached within %0d core cycles, %0d rows ahead of it still due",
                             sync_number + 1, SYNC_LIMIT, row_syncs[sync_number] - row_index));
            end
          end
        end
        DRIVE_GAP: begin
          if (gap_left <= 1) begin
            present_line(stimulus[stimulus_index]);
          end else begin
            gap_left <= gap_left - 1;
          end
        end
        DRIVE_RESET: begin
          if (reset_offer || reset_released) begin
            beat_valid <= 1'b1;
            drive_state <= DRIVE_OFFER;
          end
        end
        DRIVE_OFFER: begin
          if (taken) begin
            if (stimulus_index == marker_anchor) begin
              reset_point_ns <= $realtime;
              reset_requested <= 1'b1;
            end
            if (stimulus_index == stimulus_marker) begin
              after_marker <= 1'b1;
              $display("first beat after reset %0d taken at %0.3f ns, %0d core cycles after the reset ended", marker_number,
                       $realtime, release_wait + 1);
            end
            begin_line(stimulus_index + 1);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ROUTER MODEL AND PACKET CHECKS
  int           drain_percent = 100;
  int           drain_phase = 0;
  int           hold_left = 0;
  logic         hold_done = 1'b0;
  int           router_occupancy = 0;
  int           sender_credits = NOC_CREDITS;
  int           quiet_cycles = 0;
  logic         probe_active = 1'b0;
  int           probe_flits = 0;

  logic         packet_response = 1'b0;
  logic         packet_after_marker = 1'b0;
  logic [255:0] packet_head = '0;
  real          packet_head_ns = 0.0;
  int           packet_rows = 0;
  logic [6:0]   packet_mask = '0;
  logic [6:0]   packet_sequence = '0;
  logic [31:0]  packet_presence [COLUMNS];
  int           packet_values_needed = 0;
  int           packet_bodies = 0;
  logic [63:0]  packet_values [COLUMNS * BATCH_ROWS];
  logic [63:0]  response_data = '0;
  logic [6:0]   next_sequence = '0;
  logic         switched = 1'b0;
  logic         cut_seen = 1'b0;
  int           row_index = 0;
  int           heads_seen = 0;
  int           tails_seen = 0;

  // SYNC POINTS
  // A sync point waits until every row ahead of it has arrived and the output is idle with every
  // credit back. The reset point of the stretch before it, if any, is then done with, and the
  // next one is armed.
  function automatic logic output_settled();
    return (row_index == row_syncs[sync_number]) && !packet_open && (router_occupancy == 0) && !noc_credit &&
           (sender_credits == NOC_CREDITS) && (quiet_cycles >= QUIET_CYCLES) && !probe_active;
  endfunction

  task automatic pass_sync_point();
    if ((stimulus_marker >= 0) && (stimulus_marker < stimulus_index)) begin
      if (!reset_done) begin
        fail("sync point reached before the reset ahead of it had ended");
        return;
      end
      marker_number = marker_number + 1;
      stimulus_marker = (marker_number < stimulus_markers.size()) ? stimulus_markers[marker_number] : -1;
      row_marker = (marker_number < row_markers.size()) ? row_markers[marker_number] : -1;
      marker_stall = (stimulus_marker >= 0) && stimulus[stimulus_marker][FLAG_STALL];
      marker_anchor = (stimulus_marker >= 0) ? anchor_of(stimulus_marker) : -1;
      reset_requested <= 1'b0;
      after_marker <= 1'b0;
      release_seen <= 1'b0;
      release_wait <= 0;
      reset_asserted = 1'b0;
      reset_released = 1'b0;
      reset_done = 1'b0;
      stall_over = 1'b0;
      switched = 1'b0;
      cut_seen = 1'b0;
    end
    row_index = row_index + 1;
    segment_first_row = row_index;
    sync_number = sync_number + 1;
    $display("sync point %0d passed at %0.3f ns, %0d rows checked", sync_number, $realtime, rows_checked);
  endtask

  function automatic string packet_name();
    if (packet_response) begin
      return "response packet";
    end
    return $sformatf("packet with sequence %0d", packet_sequence);
  endfunction

  function automatic logic rows_complete();
    return ((row_marker < 0) || switched) && (row_index == row_end);
  endfunction

  function automatic logic cut_allowed();
    return (reset_kind == RESET_CORE) && reset_asserted && !packet_after_marker;
  endfunction

  task automatic check_next_row(input logic [63:0] header, input logic [63:0] values [COLUMNS], input int batch_row);
    logic [511:0] row;
    string        where;

    if (!switched && (row_marker >= 0) && (row_index >= row_marker)) begin
      fail($sformatf("more rows before the reset point than the %0d expected", row_marker));
      return;
    end
    if (row_index >= row_end) begin
      fail($sformatf("row beyond the %0d expected rows, in %s", row_end, packet_name()));
      return;
    end
    row = expected[row_index];
    if (row[63:62] == ROW_SYNC) begin
      fail($sformatf("more rows ahead of sync point %0d than the %0d expected, in %s",
                     sync_number + 1, row_index - segment_first_row, packet_name()));
      return;
    end
    where = $sformatf("row %0d (%s, batch row %0d)", row_index, packet_name(), batch_row);

    if (row[15] && !header[15]) begin
      fail($sformatf("%s: expected a response row", where));
    end else if (!row[15] && header[15]) begin
      fail($sformatf("%s: expected a data row", where));
    end else if (row[21:16] != header[21:16]) begin
      fail($sformatf("%s destination: expected %0d, got %0d", where, row[21:16], header[21:16]));
    end else if (row[27:22] != header[27:22]) begin
      fail($sformatf("%s source: expected %0d, got %0d", where, row[27:22], header[27:22]));
    end else if (header[15]) begin
      if (row[51:44] != header[51:44]) begin
        fail($sformatf("%s opcode: expected %0d, got %0d", where, row[51:44], header[51:44]));
      end else if (row[43:28] != header[43:28]) begin
        fail($sformatf("%s address: expected 0x%04h, got 0x%04h", where, row[43:28], header[43:28]));
      end else if (values[0] !== row[127:64]) begin
        fail($sformatf("%s data: expected 0x%016h, got 0x%016h", where, row[127:64], values[0]));
      end
    end else begin
      if (row[13:7] != header[13:7]) begin
        fail($sformatf("%s mask: expected 0x%02h, got 0x%02h", where, row[13:7], header[13:7]));
      end else if (row[6:0] != header[6:0]) begin
        fail($sformatf("%s presence: expected 0x%02h, got 0x%02h", where, row[6:0], header[6:0]));
      end else if (row[14] != header[14]) begin
        fail($sformatf("%s malformed: expected %0d, got %0d", where, row[14], header[14]));
      end else begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (values[c] !== row[64 * c + 64 +: 64]) begin
            fail($sformatf("%s column %0d: expected 0x%016h, got 0x%016h", where, c, row[64 * c + 64 +: 64], values[c]));
            break;
          end
        end
      end
    end
    row_index++;
    rows_checked++;
  endtask

  // Timed rows come from one-window records alone in the pipeline, each taken as committed
  // LATENCY_ALONE core cycles after its beat. A timed batch must end exactly at its marked row. The
  // documents do not bound the pointer crossing, the join or the head flit, so a batch closed at
  // its 32nd row is the reference, and the head of a batch that times out must trail it by
  // BATCH_TIMEOUT fabric cycles, within one cycle of clock phase. No head may leave before
  // BATCH_TIMEOUT fabric cycles after the commit.
  task automatic check_timed_batch(input int first);
    logic [511:0] row;
    int           timed_rows;
    real          accept_ns;
    real          wait_ns;
    real          extra_ns;

    timed_rows = 0;
    accept_ns = 0.0;
    for (int j = 0; j < packet_rows; j++) begin
      row = expected[first + j];
      if (row[ROW_TIMED]) begin
        timed_rows++;
        if (timed_accepts.size() == 0) begin
          fail($sformatf("timed row %0d arrived before its record was taken", first + j));
          return;
        end
        accept_ns = timed_accepts.pop_front();
      end
      if ((row[ROW_BATCH_END] || row[ROW_BATCH_FULL]) && (j != packet_rows - 1)) begin
        fail($sformatf("%s: row %0d should have closed its batch, but row %0d joined it",
                       packet_name(), first + j, first + j + 1));
        return;
      end
    end
    if (timed_rows == 0) begin
      return;
    end
    row = expected[first + packet_rows - 1];
    if (timed_rows != packet_rows) begin
      fail($sformatf("%s mixes timed rows with others", packet_name()));
      return;
    end
    if (!row[ROW_BATCH_END] && !row[ROW_BATCH_FULL]) begin
      fail($sformatf("%s closed after row %0d, ahead of row %0d, which was committed within the timeout",
                     packet_name(), first + packet_rows - 1, first + packet_rows));
      return;
    end

    wait_ns = packet_head_ns - (accept_ns + LATENCY_ALONE * core_period_ns);
    if (row[ROW_BATCH_FULL]) begin
      full_batch_wait_ns = wait_ns;
      $display("full batch: head %0.3f ns after the last commit (row %0d)", wait_ns, first + packet_rows - 1);
      return;
    end
    if (full_batch_wait_ns < 0.0) begin
      fail("batch timed out before any full batch was measured");
      return;
    end
    extra_ns = wait_ns - full_batch_wait_ns;
    $display("batch timeout: %0d rows, head %0.3f ns after the last commit, %0.3f ns later than a full batch (row %0d)",
             packet_rows, wait_ns, extra_ns, first + packet_rows - 1);
    if (wait_ns < BATCH_TIMEOUT * FABRIC_PERIOD_NS) begin
      fail($sformatf("%s: head %0.3f ns after the last commit, before the %0d-cycle timeout",
                     packet_name(), wait_ns, BATCH_TIMEOUT));
    end else if ((extra_ns <= (BATCH_TIMEOUT - 1) * FABRIC_PERIOD_NS) || (extra_ns >= (BATCH_TIMEOUT + 1) * FABRIC_PERIOD_NS)) begin
      fail($sformatf("%s: head %0.3f ns later than a full batch's, not %0d fabric cycles to within one",
                     packet_name(), extra_ns, BATCH_TIMEOUT));
    end
  endtask

  task automatic close_data_packet(input logic [255:0] tail);
    logic [63:0] header;
    logic [63:0] values [COLUMNS];
    logic [63:0] row_values [BATCH_ROWS][COLUMNS];
    logic [63:0] next_row;
    logic        complete;
    int          position;
    int          first;

    if ((tail[255:14] != '0) || (tail[6:1] != packet_rows[5:0]) || (tail[13:7] != packet_sequence)) begin
      fail($sformatf("%s: tail 0x%04h does not repeat rows %0d and sequence %0d",
                     packet_name(), tail[15:0], packet_rows, packet_sequence));
      return;
    end

    complete = (packet_bodies == (packet_values_needed + 3) / 4);
    if (!complete) begin
      if (tail[0] && cut_allowed()) begin
        cut_seen = 1'b1;
        return;
      end
      fail($sformatf("%s: tail after %0d of %0d body flits", packet_name(), packet_bodies, (packet_values_needed + 3) / 4));
      return;
    end

    // A core reset may end a whole packet with an error tail, which then carries no malformed row.
    if (tail[0] && cut_allowed() && (row_index < row_end) && (row_index + packet_rows - 1 < ROWS_DEPTH) &&
        !expected[row_index + packet_rows - 1][14]) begin
      cut_seen = 1'b1;
      return;
    end

    position = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int j = 0; j < BATCH_ROWS; j++) begin
        row_values[j][c] = '0;
        if ((j < packet_rows) && packet_presence[c][j]) begin
          row_values[j][c] = packet_values[position];
          position++;
        end
      end
    end

    first = row_index;
    for (int j = 0; j < packet_rows; j++) begin
      header = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        header[c] = packet_presence[c][j];
        values[c] = row_values[j][c];
      end
      header[13:7] = packet_mask;
      header[14] = (j == packet_rows - 1) && tail[0];
      header[21:16] = packet_head[5:0];
      header[27:22] = packet_head[11:6];
      check_next_row(header, values, j);
      if (bench_over) begin
        return;
      end
    end
    check_timed_batch(first);

    // With +full_batches a short batch must be followed by a row that could not have joined it.
    if (full_batches && (packet_rows < BATCH_ROWS) && !tail[0] && (row_index < row_end)) begin
      next_row = expected[row_index];
      if ((next_row[63:62] == ROW_DATA) && !next_row[15] && (next_row[13:7] == packet_mask) && (next_row[27:16] == packet_head[11:0])) begin
        fail($sformatf("%s closed after %0d rows ahead of row %0d, which could have joined it", packet_name(), packet_rows, row_index));
      end
    end
  endtask

  task automatic close_response_packet(input logic [255:0] tail);
    logic [63:0] header;
    logic [63:0] values [COLUMNS];

    if ((packet_bodies != 1) || (tail != '0)) begin
      if (tail[0] && cut_allowed()) begin
        cut_seen = 1'b1;
        return;
      end
      fail($sformatf("response packet: %0d body flits and tail 0x%h, expected one body flit and a zero tail",
                     packet_bodies, tail[15:0]));
      return;
    end
    header = '0;
    header[15] = 1'b1;
    header[21:16] = packet_head[5:0];
    header[27:22] = packet_head[11:6];
    header[43:28] = packet_head[55:40];
    header[51:44] = packet_head[39:32];
    for (int c = 0; c < COLUMNS; c++) begin
      values[c] = '0;
    end
    values[0] = response_data;
    check_next_row(header, values, 0);
  endtask

  task automatic take_head(input logic [255:0] data);
    int present;

    if (packet_open) begin
      fail($sformatf("head flit inside an open %s", packet_name()));
      return;
    end
    if (!switched && cut_seen) begin
      fail("packet after one cut by the reset, ahead of the reset point");
      return;
    end
    packet_open = 1'b1;
    packet_after_marker = switched;
    packet_head = data;
    packet_head_ns = $realtime;
    packet_bodies = 0;
    packet_rows = int'(data[24:19]);
    packet_response = (packet_rows == 0);
    packet_sequence = data[18:12];
    packet_mask = data[31:25];
    heads_seen++;

    if (packet_response) begin
      if (data[31:12] != '0) begin
        fail($sformatf("response head with nonzero bits 31:12 (0x%05h)", data[31:12]));
      end
      packet_values_needed = 1;
      return;
    end

    if (packet_rows > BATCH_ROWS) begin
      fail($sformatf("data head with %0d rows", packet_rows));
      return;
    end
    if (packet_sequence != next_sequence) begin
      fail($sformatf("data head sequence %0d, expected %0d", packet_sequence, next_sequence));
      return;
    end
    next_sequence = next_sequence + 7'd1;

    present = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      packet_presence[c] = data[32 * c + 32 +: 32];
      if (!packet_mask[c] && (packet_presence[c] != '0)) begin
        fail($sformatf("%s: presence in column %0d outside mask 0x%02h", packet_name(), c, packet_mask));
        return;
      end
      if ((packet_rows < 32) && ((packet_presence[c] >> packet_rows) != '0)) begin
        fail($sformatf("%s: presence in column %0d beyond row %0d", packet_name(), c, packet_rows));
        return;
      end
      present = present + $countones(packet_presence[c]);
    end
    packet_values_needed = present;
  endtask

  task automatic take_body(input logic [255:0] data);
    if (!packet_open) begin
      fail("body flit outside a packet");
      return;
    end
    if (packet_response) begin
      if (packet_bodies != 0) begin
        fail("second body flit in a response packet");
        return;
      end
      response_data = data[63:0];
    end else begin
      if (packet_bodies >= (packet_values_needed + 3) / 4) begin
        fail($sformatf("%s: body flit beyond the %0d present values", packet_name(), packet_values_needed));
        return;
      end
      for (int q = 0; q < 4; q++) begin
        if (4 * packet_bodies + q < packet_values_needed) begin
          packet_values[4 * packet_bodies + q] = data[64 * q +: 64];
        end else if (data[64 * q +: 64] != '0) begin
          fail($sformatf("%s: padding value %0d of the last body flit is not zero", packet_name(), q));
          return;
        end
      end
    end
    packet_bodies++;
  endtask

  task automatic take_tail(input logic [255:0] data);
    if (!packet_open) begin
      fail("tail flit outside a packet");
      return;
    end
    packet_open = 1'b0;
    open_at_reset = 1'b0;
    tails_seen++;
    if (packet_response) begin
      close_response_packet(data);
    end else begin
      close_data_packet(data);
    end
  endtask

  task automatic finish_run();
    real rate;

    if (figure_list != "") begin
      for (int segment = 0; segment < segment_count; segment++) begin
        if (measure_end_cycle[segment] <= measure_start_cycle[segment]) begin
          fail($sformatf("too few beats to measure %s", figure_names[segment]));
          return;
        end
        rate = 1000.0 * (measure_last[segment] - measure_first[segment]) /
               (measure_end_cycle[segment] - measure_start_cycle[segment]);
        $display("throughput over beats %0d to %0d: %0d beats in %0d core cycles",
                 measure_first[segment], measure_last[segment], measure_last[segment] - measure_first[segment],
                 measure_end_cycle[segment] - measure_start_cycle[segment]);
        $display("FIGURE %s %0.1f", figure_names[segment], rate);
      end
    end
    $display("%0d rows checked, %0d beats, %0d packets, %0d core cycles", rows_checked, beats_taken, heads_seen, core_cycle);
    bench_over = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  always @(posedge fabric_clk) begin
    logic drain;

    if (checks_on && !bench_over) begin
      if (!fabric_rst_n) begin
        // The router's input port resets with the block, so its buffer empties and the flits it held are never credited.
        if (noc_flit_valid !== 1'b0) begin
          fail("noc_flit_valid high while fabric_rst_n is low");
        end
        router_occupancy = 0;
        sender_credits = NOC_CREDITS;
        noc_credit <= 1'b0;
        if (packet_open) begin
          packet_open = 1'b0;
          cut_seen = 1'b1;
        end
        open_at_reset = 1'b0;
        next_sequence = '0;
        probe_active = 1'b1;
        probe_flits = 0;
      end else begin
        if (after_marker && !switched && !packet_open) begin
          $display("reset %0d: %0d of the %0d rows ahead of it arrived%s", marker_number, row_index - segment_first_row,
                   row_marker - segment_first_row, cut_seen ? string'(", and the reset cut a packet") : string'(""));
          switched = 1'b1;
          row_index = row_marker + 1;
        end

        // Drain rate and credit hold
        if (drain_phase == 0) begin
          drain_random = shuffle(drain_random);
          case (drain_random[2:0])
            3'd0, 3'd1, 3'd2: drain_percent = 100;
            3'd3: drain_percent = 80;
            3'd4: drain_percent = 50;
            3'd5: drain_percent = 25;
            3'd6: drain_percent = 10;
            default: drain_percent = 0;
          endcase
        end
        if ((drain_name == "full") || router_rushed || (marker_anchor >= 0)) begin
          drain_percent = 100;
        end
        drain_phase = (drain_phase + 1) % DRAIN_PHASE_CYCLES;
        if ((credit_hold != 0) && half_offered && !hold_done) begin
          hold_done = 1'b1;
          hold_left = HOLD_CYCLES;
          $display("credits withheld for %0d fabric cycles from %0.3f ns", HOLD_CYCLES, $realtime);
        end
        drain_random = shuffle(drain_random);
        drain = (router_occupancy > 0) && ((drain_random % 100) < drain_percent) && (hold_left == 0) &&
                !router_stopped && !probe_active;
        if (hold_left > 0) begin
          hold_left--;
        end

        // A flit uses a credit held before this edge, and a returned credit counts from the next one.
        if ($isunknown(noc_flit_valid)) begin
          fail("noc_flit_valid unknown out of reset");
        end else if (noc_flit_valid) begin
          if ($isunknown(noc_flit_kind) || (noc_flit_kind == 2'b10)) begin
            fail($sformatf("flit of unknown kind %b", noc_flit_kind));
          end else if (sender_credits == 0) begin
            fail("flit sent without a credit, router buffer overflow");
          end else begin
            sender_credits--;
            flits_seen++;
            quiet_cycles = 0;
            case (noc_flit_kind)
              KIND_HEAD: take_head(noc_flit_data);
              KIND_BODY: take_body(noc_flit_data);
              default: take_tail(noc_flit_data);
            endcase
          end
        end else begin
          quiet_cycles++;
        end
        if (noc_credit) begin
          sender_credits++;
        end

        // After a fabric reset no credit is returned until NOC_CREDITS flits have arrived, so a
        // counter that restarted short stops the output while rows are still due.
        if (probe_active) begin
          if (noc_flit_valid) begin
            probe_flits++;
          end
          if ((probe_flits == NOC_CREDITS) || rows_complete()) begin
            probe_active = 1'b0;
          end else if (quiet_cycles >= PROBE_STALL_CYCLES) begin
            fail($sformatf("output stopped after %0d flits since the fabric reset with no credit returned, %0d rows still due",
                           probe_flits, row_end - row_index));
          end
        end

        if (drain) begin
          router_occupancy--;
        end
        if (noc_flit_valid) begin
          router_occupancy++;
        end
        noc_credit <= drain;

        // End of run
        if (drive_done && rows_complete() && !packet_open &&
            (router_occupancy == 0) && !noc_credit && (sender_credits == NOC_CREDITS) && (quiet_cycles >= QUIET_CYCLES)) begin
          finish_run();
        end
      end
    end
  end

endmodule
