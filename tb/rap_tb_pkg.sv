package rap_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int TOP_NODE = 4;
  localparam int RETURN_LINES = 64;
  localparam int INV_CREDITS = 8;
  localparam int RSP_CREDITS_MAX = 15;
  localparam int RMT_REQ_CREDITS_MAX = 63;
  localparam int RMT_ACK_CREDITS_MAX = 15;
  localparam int QUEUE_DEPTH_MAX = 24;

  // RUN CONTROL
  string test_name = "workload";
  int unsigned seed_value = 1;
  int error_count = 0;
  realtime period_px = 1.111;
  realtime period_d2d = 1.0;
  realtime period_ring = 5.0;
  int queue_depth = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // Each mesh stop, the remote side, the ring controller and the sequencer draw from a stream of
  // their own, so that the order in which the simulator runs them at one edge changes no number.
  localparam int STREAM_SEQUENCER = 0;
  localparam int STREAM_STOP = 1;                        // one per mesh stop
  localparam int STREAM_HOME = STREAM_STOP + PORTS;
  localparam int STREAM_RING = STREAM_HOME + 1;
  localparam int STREAMS = STREAM_RING + 1;

  longint unsigned random_state [STREAMS];

  function automatic int unsigned random32(int stream = STREAM_SEQUENCER);
    random_state[stream] ^= random_state[stream] >> 12;
    random_state[stream] ^= random_state[stream] << 25;
    random_state[stream] ^= random_state[stream] >> 27;
    return 32'((random_state[stream] * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void random_seed(int unsigned value);
    for (int stream = 0; stream < STREAMS; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9)
                             ^ (64'(stream) * 64'h94D0_49BB_1331_11EB);
      if (random_state[stream] == 0) begin
        random_state[stream] = 1;
      end
      repeat (8) void'(random32(stream));
    end
  endfunction

  function automatic int unsigned random_below(int unsigned limit, int stream = STREAM_SEQUENCER);
    if (limit == 0) begin
      return 0;
    end
    return random32(stream) % limit;
  endfunction

  function automatic int random_range(int low, int high, int stream = STREAM_SEQUENCER);
    return low + int'(random_below(32'(high - low + 1), stream));
  endfunction

  function automatic bit chance(int unsigned per_mille, int stream = STREAM_SEQUENCER);
    return random_below(1000, stream) < per_mille;
  endfunction

  // LINE ADDRESSES
  function automatic logic [39:0] make_line(logic [31:0] tag, logic [5:0] set, logic [1:0] bank);
    return {tag, set, bank};
  endfunction

  // One draw per statement, since the order in which an expression's operands are evaluated is free
  function automatic logic [39:0] random_line(int stream = STREAM_SEQUENCER);
    logic [39:0] line;
    line[39:8] = random32(stream);
    line[7:0] = 8'(random32(stream));
    return line;
  endfunction

  function automatic logic [9:0] line_set_key(logic [39:0] line);
    return {line[1:0], line[7:2], 2'b00};
  endfunction

  function automatic int port_hops(int port);
    return port < 4 ? port : port + 1;
  endfunction

  // LINE DATA
  // Each 64-bit word holds its index, the return's serial number, the home's version and the line,
  // inverted in odd words, so that a wrong line, a stale or foreign return and swapped words all show.
  function automatic logic [63:0] data_word(logic [39:0] line, logic [4:0] version, logic [15:0] serial,
                                            int word);
    logic [63:0] value;
    value = {3'(word), serial, version, line};
    return word[0] ? ~value : value;
  endfunction

  function automatic logic [511:0] line_data(logic [39:0] line, logic [4:0] version, logic [15:0] serial);
    logic [511:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*64 +: 64] = data_word(line, version, serial, word);
    end
    return data;
  endfunction

  function automatic bit decode_line(input logic [511:0] data, output logic [39:0] line,
                                     output logic [4:0] version, output logic [15:0] serial);
    logic [63:0] value;
    value = data[63:0];
    line = value[39:0];
    version = value[44:40];
    serial = value[60:45];
    for (int word = 0; word < 8; word++) begin
      if (data[word*64 +: 64] !== data_word(line, version, serial, word)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // MESH STOP CONTROL
  typedef enum int {WAKE_HIGH, WAKE_RULE} wake_mode_t;
  typedef enum int {SOURCE_PAIRS, SOURCE_POOL} source_t;

  typedef struct {
    logic [39:0] line;
    int          gap;                   // idle cycles after the port's previous request
  } stop_request_t;

  stop_request_t stop_program [PORTS][$];
  bit            stop_auto [PORTS];
  int            stop_rate [PORTS];            // per mille per cycle
  int            stop_rsp_initial [PORTS];
  int            stop_rsp_delay [PORTS];       // cycles before a used response credit goes back
  bit            stop_rsp_hold [PORTS];
  int            stop_rsp_grant [PORTS];       // extra response credits to give
  int            stop_rsp_stray [PORTS] = '{default: 0};  // response credits to send against the wake rule
  int            stop_rsp_late [PORTS] = '{default: 0};   // cycles from a lone wake pulse to one credit
  bit            stop_rsp_late_lost [PORTS] = '{default: 0};  // that credit counted as stray
  wake_mode_t    stop_wake [PORTS];

  // written by the mesh stops
  int            stop_credits [PORTS];
  int            stop_lines [PORTS];
  int            stop_rsp_owed [PORTS];        // beats sent less credits returned, floored at 0
  int            stop_rsp_given [PORTS];       // response credits that the partition holds
  int            stop_outstanding [PORTS];
  bit            stop_ready [PORTS];
  realtime       stop_ready_time [PORTS];      // edge that sampled the first request credit
  int            stop_sent_since_reset [PORTS];
  int            stop_lines_since_reset [PORTS];
  int            stop_stray_sent [PORTS] = '{default: 0};  // stray credits driven, read by the reference model

  source_t       auto_source = SOURCE_PAIRS;
  int            pair_per_mille = 500;
  logic [39:0]   line_pool [$];

  // Lines that a mesh stop offers to another one. A box is filled by its source on the falling edge
  // and emptied by its target on the rising edge, so no stop reads a box while another writes it.
  logic [39:0]   pair_box [PORTS][PORTS][$];

  function automatic void stop_configure(int port, int rate, wake_mode_t wake);
    stop_auto[port] = rate > 0;
    stop_rate[port] = rate;
    stop_wake[port] = wake;
  endfunction

  function automatic void push_request(int port, logic [39:0] line, int gap);
    stop_program[port].push_back('{line, gap});
  endfunction

  // REMOTE HOME CONTROL
  int            home_latency_min = 30;        // clk_d2d cycles
  int            home_latency_max = 80;
  bit            home_req_credit_hold = 0;
  bit            home_ack_credit_hold = 0;
  bit            home_return_hold = 0;
  bit            home_line_hold [logic [39:0]];
  int            home_error_per_mille = 10;
  int            home_inv_per_mille = 0;       // random invalidations per clk_d2d cycle
  int            home_inv_before [logic [39:0]];
  int            home_inv_offset [logic [39:0]];
  int            home_inv_on_request [logic [39:0]];
  logic [39:0]   home_inv_queue [$];
  bit            home_stale_after_reset = 0;
  bit            home_hold_arrivals = 0;       // reads taken now wait for release_held

  // written by the remote home
  int            home_returns = 0;
  int            home_acks = 0;
  int            home_outstanding = 0;
  int            home_unacked = 0;
  int            home_stale_sent = 0;
  int            home_crossed_sent = 0;        // returns of held reads received before a link reset
  int            home_held = 0;
  bit            home_last_generation = 0;     // of the latest remote request
  longint        home_idle_no_credit = 0;      // a line was ready but no return credit held
  longint        home_idle_not_ready = 0;      // a credit was held but no line was ready
  longint        home_idle_empty = 0;          // a credit was held and no request was outstanding
  int            home_rsp_credits = 0;
  int            home_inv_credits = 0;
  realtime       home_last_first_beat = 0;      // falling edge that drove the beat
  logic [39:0]   home_last_first_line = '0;
  realtime       home_last_second_beat = 0;
  logic [39:0]   home_last_line = '0;

  // REFERENCE MODEL CONTROL
  bit            check_return_latency = 0;

  // LATENCY BUDGETS
  // In clk_px cycles as the specification counts them: the request from the edge that samples it at
  // the port (cycle 1) to the edge that writes the request crossing, the return from the clk_d2d edge
  // that writes the second beat into the return buffer to the edge that registers the first beat.
  localparam int REQUEST_CROSSING_LIMIT = 10;
  localparam int RETURN_FIRST_BEAT_LIMIT = 9;

  // PROBES BOUND INTO THE RTL
  // A netlist has none of the bound modules, so its runs report that these were not measured.
  bit            issue_probe_bound = 0;
  bit            return_probe_bound = 0;
  bit            gate_probe_bound = 0;
  realtime       crossing_write_time [logic [39:0]];
  realtime       return_write_time [int];              // by the serial number in the line data
  bit            gate_checks_off = 0;                  // scan mode, where the trunk is scan_clk
  bit            gates_closed_expected = 0;            // idle window, no gate may pass an edge
  bit            gate_cell_bound [PORTS + 3] = '{default: 0};  // the eleven gate cells, then lookup, fan-out, issue
  int            gate_idle_windows = 0;

  // Retry broadcasts that a partition's input register captured, and requests that its arbiter
  // output register loaded, each at the rising edge of the partition's clock that took it
  typedef struct {
    realtime     edge_time;
    logic [4:0]  slot;
    logic [39:0] line;
  } slot_event_t;

  bit            port_probe_bound [PORTS] = '{default: 0};
  bit            slot_log_enable = 0;
  slot_event_t   retry_log [PORTS][$];
  slot_event_t   present_log [PORTS][$];

  // Longest wait of a retried request, from its first retry to its latest presentation
  int            retry_wait_worst = 0;                 // clk_px cycles
  int            retry_wait_port = -1;
  int            retry_wait_slot = -1;

endpackage
