// Self-checking top-level testbench of the member cross-connect and deskew buffer.
`timescale 1ns/1ps

module nilgiri_xc_tb;

  // CONSTANTS
  localparam int MEMBERS = 8;
  localparam int ACCEPT_EDGE = 3;          // first edge after a reset pin rises that takes a transfer
  localparam int PULL_LATENCY = 3;
  localparam int RECEIVE_LATENCY = 4;
  localparam int AVAILABLE_LATENCY = 24;   // cycles after which a complete word is surely readable
  localparam int CANDIDATE_LIMIT = 256;
  localparam int HISTORY = 64;
  localparam logic [65:0] IDLE = 66'h79;
  localparam logic [5:0] BENCH_NODE = 6'h2A;
  localparam real PERIOD_B_NS = 1.6;
  localparam real PERIOD_RING_NS = 4.0;
  localparam int SAMPLE_LEAD_PS = 40;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_NONE = 2'd3;   // bench only: no response, access dropped

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_OH_SPACING = 16'h001;
  localparam logic [15:0] ADDRESS_MF_LENGTH = 16'h002;
  localparam logic [15:0] ADDRESS_MAX_SKEW = 16'h003;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h004;
  localparam int MEMBER_CTRL = 0;
  localparam int FILL_SETPOINT = 1;
  localparam int FILL_WINDOW = 2;
  localparam int FILL = 3;
  localparam int UNDERFLOW_COUNT = 4;
  localparam int OVERFLOW_COUNT = 5;
  localparam int INSERT_COUNT = 6;
  localparam int DELETE_COUNT = 7;
  localparam int ERROR_COUNT = 8;
  localparam int OH_ERROR_COUNT = 9;
  localparam int LOSS_COUNT = 10;
  localparam int GROUP_STATUS = 0;
  localparam int GROUP_LOSS_COUNT = 1;

  // scoreboard states of an egress member
  localparam int ST_OFF = 0;     // disabled or in reset, answers nothing
  localparam int ST_RUN = 1;     // delivering its stream
  localparam int ST_HUNT = 2;    // grouped, held until its group releases it
  localparam int ST_SEEK = 3;    // restarted, first accepted pair not known yet
  localparam int ST_LOST = 4;    // after a mismatch, nothing more is judged

  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_ALL = 1;
  localparam int ANSWER_MAYBE = 2;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_ALL = 1;
  localparam int TRAFFIC_RATIO = 2;
  localparam int TRAFFIC_RANDOM = 3;
  localparam int TRAFFIC_COUNT = 4;
  localparam int TRAFFIC_COPY = 5;
  localparam int TRAFFIC_CREDIT = 6;
  localparam int HOLD_CHANCE_PM = 10;        // per mille of the cycles in which a member has caught up
  localparam int HOLD_LONGEST = 24;

  typedef struct packed {
    logic [65:0] block;
    logic [65:0] alt;        // the new ingress's block while a remap is in flight
    logic        has_alt;
    logic        half;       // 0 for block 0 of its pair
    logic        mf_start;
    int          cycle;      // core edge at which the pair was sampled
  } entry_t;

  typedef struct packed {
    int         p;           // next stream block to deliver
    int         h0;          // p one, two, three and four edges before
    int         h1;
    int         h2;
    int         h3;
    int         underflows;
    int         overflows;
    int         inserts;
    int         deletes;
    logic       inserted;    // an idle has been inserted in front of block p
    logic       switched;    // a remapped member has taken from its new ingress
    logic [1:0] pair_source; // 0 old, 1 new, 2 either, for block 0 of the current pair
  } candidate_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    int          tag;
  } ring_item_t;

  // DUT
  logic          clk_pll_a = 1'b0;
  logic          clk_pll_b = 1'b0;
  logic          clk_ring = 1'b0;
  logic          clk_scan = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic          clk_sel = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [7:0]    rx_valid = '0;
  logic [1055:0] rx_data = '0;
  logic [7:0]    tx_pull = '0;
  logic [7:0]    tx_valid;
  logic [1055:0] tx_data;
  logic          ring_in_valid = 1'b0;
  logic [63:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [63:0]   ring_out_data;
  logic [5:0]    ring_node_id = 6'h05;

  nilgiri_xc dut (
    .clk_pll_a      (clk_pll_a),
    .clk_pll_b      (clk_pll_b),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .clk_sel        (clk_sel),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_valid       (rx_valid),
    .rx_data        (rx_data),
    .tx_pull        (tx_pull),
    .tx_valid       (tx_valid),
    .tx_data        (tx_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id)
  );

  // RUN CONTROL
  string test_name = "workload";
  string mode_name = "a";
  int errors = 0;
  int checks = 0;
  bit finished = 0;
  bit outputs_checked = 0;
  int n_groups = 4;

  event give_up;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30 && !finished)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 500)
      -> give_up;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    #1;
    $display("SUMMARY test=%s mode=%s core_cycles=%0d ring_cycles=%0d checks=%0d most_readings=%0d errors=%0d time_ns=%0.1f",
             test_name, mode_name, core_cycle, ring_cycle, checks, most_readings, errors, $realtime);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  real period_a_ns = 0.888889;
  int  a_high_ps;
  int  a_low_ps;
  bit  pll_a_on = 1;
  bit  core_on_b = 0;
  int  core_cycle = 0;
  int  ring_cycle = 0;
  event core_sample;
  event core_drive;
  event core_driven;
  event ring_sample;
  event ring_drive;
  event ring_driven;

  function automatic real ps(int value);
    return real'(value) / 1000.0;
  endfunction

  initial begin : pll_a_clock
    if (!$value$plusargs("period_ns=%f", period_a_ns))
      period_a_ns = 0.888889;
    a_high_ps = int'(period_a_ns * 500.0);
    a_low_ps = int'(period_a_ns * 1000.0) - a_high_ps;
    #(ps(a_high_ps + a_low_ps));
    forever begin
      clk_pll_a = pll_a_on;
      #(ps(a_high_ps / 2));
      if (!core_on_b)
        -> core_drive;
      #(ps(a_high_ps - a_high_ps / 2));
      clk_pll_a = 1'b0;
      #(ps(a_low_ps - SAMPLE_LEAD_PS));
      if (!core_on_b)
        -> core_sample;
      #(ps(SAMPLE_LEAD_PS));
    end
  end

  initial begin : pll_b_clock
    #(PERIOD_B_NS);
    forever begin
      clk_pll_b = 1'b1;
      #(PERIOD_B_NS / 4.0);
      if (core_on_b)
        -> core_drive;
      #(PERIOD_B_NS / 4.0);
      clk_pll_b = 1'b0;
      #(PERIOD_B_NS / 2.0 - ps(SAMPLE_LEAD_PS));
      if (core_on_b)
        -> core_sample;
      #(ps(SAMPLE_LEAD_PS));
    end
  end

  initial begin : ring_clock
    #(PERIOD_RING_NS);
    forever begin
      clk_ring = 1'b1;
      #(PERIOD_RING_NS / 4.0);
      -> ring_drive;
      #(PERIOD_RING_NS / 4.0);
      clk_ring = 1'b0;
      #(PERIOD_RING_NS / 2.0 - 0.1);
      -> ring_sample;
      #(0.1);
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_driven);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_driven);
  endtask

  // HELPERS
  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int positive_mod(int value, int divisor);
    int rest;
    rest = value % divisor;
    return (rest < 0) ? rest + divisor : rest;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  function automatic bit is_overhead(logic [65:0] block);
    return block[1:0] == 2'b01 && block[9:2] == 8'h4B && block[37:34] == 4'h5;
  endfunction

  function automatic logic [65:0] overhead_block(int frame, bit omf);
    logic [65:0] block;
    block = '0;
    block[1:0] = 2'b01;
    block[9:2] = 8'h4B;
    block[11] = omf;
    block[37:34] = 4'h5;
    block[65:38] = frame[27:0];
    return block;
  endfunction

  // every payload bit differs between ingress streams, so that a crossbar slice taken from the wrong ingress shows
  function automatic logic [65:0] data_block(int ingress, int unsigned index);
    logic [31:0] low;
    logic [31:0] high;
    low = mix(index ^ mix(32'(ingress) + 32'h3C6E_F372));
    high = mix(low ^ (32'(ingress) * 32'h9E37_79B9));
    return {high, low, 2'b10};
  endfunction

  function automatic string block_name(logic [65:0] block);
    if (block == IDLE)
      return "idle";
    if (is_overhead(block))
      return $sformatf("OH(frame %0d, omf %0d)", block[65:38], block[11]);
    if (block[1:0] == 2'b10)
      return $sformatf("D(%h)", block[65:2]);
    return $sformatf("%h", block);
  endfunction

  // REGISTER MIRROR
  bit          cfg_enable[MEMBERS];
  int          cfg_ingress[MEMBERS];
  bit          cfg_in_group[MEMBERS];
  int          cfg_group[MEMBERS];
  int          cfg_setpoint[MEMBERS];
  int          cfg_window[MEMBERS];
  logic [31:0] cfg_oh_spacing;
  logic [31:0] cfg_mf_length;
  logic [31:0] cfg_max_skew;

  task automatic reset_mirror();
    cfg_oh_spacing = 20461;
    cfg_mf_length = 256;
    cfg_max_skew = 900;
    for (int m = 0; m < MEMBERS; m++) begin
      cfg_enable[m] = 1;
      cfg_ingress[m] = m;
      cfg_in_group[m] = 0;
      cfg_group[m] = 0;
      cfg_setpoint[m] = 64;
      cfg_window[m] = 16;
    end
  endtask

  function automatic bit member_grouped(int m);
    return cfg_in_group[m] && cfg_group[m] < n_groups;
  endfunction

  function automatic logic [31:0] member_ctrl_value(int m);
    return 32'(cfg_enable[m]) | 32'(cfg_ingress[m]) << 4 | 32'(cfg_in_group[m]) << 8 | 32'(cfg_group[m]) << 12;
  endfunction

  function automatic logic [15:0] member_address(int m, int offset);
    return 16'(16'h100 + 16'h10 * m + offset);
  endfunction

  function automatic logic [15:0] group_address(int g, int offset);
    return 16'(16'h200 + 16'h10 * g + offset);
  endfunction

  function automatic bit address_mapped(logic [15:0] address);
    if (address <= ADDRESS_SCRATCH)
      return 1;
    if (address >= 16'h100 && address < 16'h180)
      return address[3:0] <= 4'hA;
    if (address >= 16'h200 && address < 16'(16'h200 + 16'h10 * n_groups))
      return address[3:0] <= 4'h1;
    return 0;
  endfunction

  // STREAM GENERATORS
  int unsigned stream_index[MEMBERS];
  int          stream_lag[MEMBERS];          // blocks by which the stream trails stream 0
  int          stream_idle_pm[MEMBERS];      // idle blocks per mille
  bit          stream_no_idle[MEMBERS];
  logic [31:0] stream_salt[MEMBERS];
  int          stream_shift[MEMBERS];        // 1 repeats and -1 skips one position once, to move later overhead blocks
  bit          stream_sparse[MEMBERS];       // a single idle in the middle of each overhead period
  int          stream_lone_idle[MEMBERS][2]; // phase of the single idle in even and odd frames, 0 for none
  bit          stream_double[MEMBERS];       // the next overhead block in block 0 of a pair is sent twice
  logic [65:0] stream_repeat[MEMBERS];
  bit          stream_repeat_pending[MEMBERS];
  int          stream_flip[MEMBERS];         // frame whose OMF bit is inverted
  int          stream_hold_from[MEMBERS];    // frames with OMF held at 1, so that no multiframe starts
  int          stream_hold_to[MEMBERS];
  int          stream_quiet_from[MEMBERS];   // frames sent without their overhead block
  int          stream_quiet_to[MEMBERS];
  int          stream_spacing = 20461;
  int          stream_mf_length = 256;
  int          stream_edge_idle_pm = 0;      // idles right beside an overhead block
  bit          stream_isolated = 0;          // never two idles in a row, so a draw of p per mille gives p / (1000 + p)
  bit          stream_last_idle[MEMBERS];

  function automatic bit frame_omf(int ingress, int frame);
    if (frame >= stream_hold_from[ingress] && frame < stream_hold_to[ingress])
      return 1;
    return (positive_mod(frame, stream_mf_length) >= stream_mf_length / 2) ^ (frame == stream_flip[ingress]);
  endfunction

  function automatic int stream_frame(int ingress);
    return floor_div(int'(stream_index[ingress]) - stream_lag[ingress], stream_spacing);
  endfunction

  function automatic logic [65:0] next_block(int ingress);
    logic [65:0] block;
    block = draw_block(ingress);
    stream_last_idle[ingress] = block == IDLE;
    return block;
  endfunction

  function automatic logic [65:0] draw_block(int ingress);
    int position;
    int frame;
    int phase;
    logic [31:0] hash;
    int chance;
    logic [65:0] block;
    if (stream_repeat_pending[ingress]) begin
      stream_repeat_pending[ingress] = 0;
      stream_index[ingress]++;
      return stream_repeat[ingress];
    end
    position = int'(stream_index[ingress]) - stream_lag[ingress];
    phase = positive_mod(position, stream_spacing);
    if (stream_shift[ingress] != 0 && phase > 2 && phase < stream_spacing - 2) begin
      stream_lag[ingress] += stream_shift[ingress];
      stream_shift[ingress] = 0;
    end
    stream_index[ingress]++;
    if (phase == 0) begin
      frame = floor_div(position, stream_spacing);
      if (frame >= stream_quiet_from[ingress] && frame < stream_quiet_to[ingress])
        return data_block(ingress, stream_index[ingress] - 1);
      block = overhead_block(frame, frame_omf(ingress, frame));
      // the copy takes the place of the block after it, away from the end of a multiframe
      if (stream_double[ingress] && stream_index[ingress] % 2 == 1 && positive_mod(frame + 1, stream_mf_length) != 0) begin
        stream_double[ingress] = 0;
        stream_repeat[ingress] = block;
        stream_repeat_pending[ingress] = 1;
      end
      return block;
    end
    if (stream_sparse[ingress])
      return (phase == stream_spacing / 2) ? IDLE : data_block(ingress, stream_index[ingress] - 1);
    if (stream_lone_idle[ingress][0] != 0) begin
      frame = floor_div(position, stream_spacing);
      return (phase == stream_lone_idle[ingress][positive_mod(frame, 2)]) ? IDLE : data_block(ingress, stream_index[ingress] - 1);
    end
    if (!stream_no_idle[ingress] && !(stream_isolated && stream_last_idle[ingress])) begin
      hash = mix(32'(position) ^ stream_salt[ingress]);
      chance = (phase == 1 || phase == stream_spacing - 1) ? stream_edge_idle_pm : stream_idle_pm[ingress];
      if (int'(hash % 1000) < chance)
        return IDLE;
    end
    return data_block(ingress, stream_index[ingress] - 1);
  endfunction

  // TRAFFIC CONFIGURATION
  int          rx_mode[MEMBERS];
  int          rx_numerator[MEMBERS];
  int          rx_denominator[MEMBERS];
  int          rx_accumulator[MEMBERS];
  int          rx_left[MEMBERS];
  logic [31:0] rx_random[MEMBERS];
  bit          rx_common = 0;                // every ingress follows ingress 0's valid
  int          pull_mode[MEMBERS];
  int          pull_numerator[MEMBERS];
  int          pull_denominator[MEMBERS];
  int          pull_accumulator[MEMBERS];
  int          pull_left[MEMBERS];
  int          pull_source[MEMBERS];
  int          pull_delay[MEMBERS];
  logic [31:0] pull_random[MEMBERS];
  logic [31:0] pull_history[MEMBERS];
  int          pull_owed[MEMBERS];           // credits not yet pulled
  int          pull_hold[MEMBERS];           // cycles left in a hold
  bit          credit_holds = 0;             // members on credits may hold their pulls

  function automatic bit decide(int mode, int numerator, int denominator, inout int accumulator,
                                inout int left, inout logic [31:0] random);
    case (mode)
      TRAFFIC_ALL:
        return 1;
      TRAFFIC_RATIO: begin
        accumulator += numerator;
        if (accumulator >= denominator) begin
          accumulator -= denominator;
          return 1;
        end
        return 0;
      end
      TRAFFIC_RANDOM: begin
        random = next_random(random);
        return int'(random % 32'(denominator)) < numerator;
      end
      TRAFFIC_COUNT: begin
        if (left > 0) begin
          left--;
          return 1;
        end
        return 0;
      end
      default:
        return 0;
    endcase
  endfunction

  task automatic set_rx(int ingress, int mode, int numerator = 1, int denominator = 1);
    rx_mode[ingress] = mode;
    rx_numerator[ingress] = numerator;
    rx_denominator[ingress] = denominator;
    rx_left[ingress] = numerator;
  endtask

  task automatic set_pull(int member, int mode, int numerator = 1, int denominator = 1);
    pull_mode[member] = mode;
    pull_numerator[member] = numerator;
    pull_denominator[member] = denominator;
    pull_left[member] = numerator;
  endtask

  task automatic copy_pull(int member, int source, int delay);
    pull_mode[member] = TRAFFIC_COPY;
    pull_source[member] = source;
    pull_delay[member] = delay;
  endtask

  // A member that has caught up with its credit may hold its pulls for a while, and it then pulls on every cycle
  // until it has caught up again.
  function automatic bit credit_pull(int m);
    pull_accumulator[m] += pull_numerator[m];
    if (pull_accumulator[m] >= pull_denominator[m]) begin
      pull_accumulator[m] -= pull_denominator[m];
      pull_owed[m]++;
    end
    if (credit_holds && pull_hold[m] == 0 && pull_owed[m] <= 1) begin
      pull_random[m] = next_random(pull_random[m]);
      if (int'(pull_random[m] % 1000) < HOLD_CHANCE_PM)
        pull_hold[m] = 1 + int'((pull_random[m] / 1000) % HOLD_LONGEST);
    end
    if (pull_hold[m] > 0) begin
      pull_hold[m]--;
      return 0;
    end
    if (pull_owed[m] == 0)
      return 0;
    pull_owed[m]--;
    return 1;
  endfunction

  task automatic set_credit_pull(int member, int numerator, int denominator, logic [31:0] seed);
    set_pull(member, TRAFFIC_CREDIT, numerator, denominator);
    pull_accumulator[member] = 0;
    pull_owed[member] = 0;
    pull_hold[member] = 0;
    pull_random[member] = seed;
  endtask

  task automatic all_rx(int mode, int numerator = 1, int denominator = 1);
    for (int i = 0; i < MEMBERS; i++)
      set_rx(i, mode, numerator, denominator);
  endtask

  task automatic all_pulls(int mode, int numerator = 1, int denominator = 1);
    for (int m = 0; m < MEMBERS; m++)
      set_pull(m, mode, numerator, denominator);
  endtask

  task automatic stop_traffic();
    all_rx(TRAFFIC_OFF);
    all_pulls(TRAFFIC_OFF);
  endtask

  task automatic reset_streams(int spacing, int mf_length, int idle_pm, bit same_kinds);
    rx_common = 0;
    stream_spacing = spacing;
    stream_mf_length = mf_length;
    stream_edge_idle_pm = 0;
    stream_isolated = 0;
    for (int i = 0; i < MEMBERS; i++) begin
      stream_lag[i] = 0;
      stream_idle_pm[i] = idle_pm;
      stream_no_idle[i] = 0;
      stream_shift[i] = 0;
      stream_sparse[i] = 0;
      stream_lone_idle[i] = '{0, 0};
      stream_double[i] = 0;
      stream_repeat_pending[i] = 0;
      stream_repeat[i] = '0;
      stream_last_idle[i] = 0;
      stream_flip[i] = -(1 << 30);
      stream_hold_from[i] = 0;
      stream_hold_to[i] = 0;
      stream_quiet_from[i] = 0;
      stream_quiet_to[i] = 0;
      stream_salt[i] = same_kinds ? 32'h5EED : mix(32'(i) + 32'h1234);
      rx_random[i] = mix(32'(i) * 32'h9E37 + 32'h51);
      pull_random[i] = mix(32'(i) * 32'h7F4A + 32'h2B);
    end
  endtask

  // CORE DRIVE
  always @(core_drive) begin
    logic [7:0] valid;
    logic [7:0] pull;
    logic [65:0] first;
    logic [65:0] second;
    for (int i = 0; i < MEMBERS; i++)
      valid[i] = decide(rx_mode[i], rx_numerator[i], rx_denominator[i], rx_accumulator[i], rx_left[i], rx_random[i]);
    if (rx_common)
      for (int i = 1; i < MEMBERS; i++)
        valid[i] = (rx_mode[i] != TRAFFIC_OFF) && valid[0];
    for (int i = 0; i < MEMBERS; i++)
      if (valid[i]) begin
        first = next_block(i);
        second = next_block(i);
        rx_data[132 * i +: 66] <= first;
        rx_data[132 * i + 66 +: 66] <= second;
      end
    rx_valid <= valid;
    for (int m = 0; m < MEMBERS; m++)
      if (pull_mode[m] == TRAFFIC_CREDIT)
        pull[m] = credit_pull(m);
      else if (pull_mode[m] != TRAFFIC_COPY)
        pull[m] = decide(pull_mode[m], pull_numerator[m], pull_denominator[m], pull_accumulator[m], pull_left[m], pull_random[m]);
    for (int m = 0; m < MEMBERS; m++)
      if (pull_mode[m] == TRAFFIC_COPY)
        pull[m] = (pull_delay[m] == 0) ? pull[pull_source[m]] : pull_history[pull_source[m]][pull_delay[m] - 1];
    for (int m = 0; m < MEMBERS; m++)
      pull_history[m] = {pull_history[m][30:0], pull[m]};
    tx_pull <= pull;
    #0;
    -> core_driven;
  end

  // SCOREBOARD STATE
  entry_t      expected[MEMBERS][$];
  int          expected_base[MEMBERS];       // stream number of expected[m][0]
  logic [65:0] block_before_base[MEMBERS];
  int          appended_at[MEMBERS][HISTORY]; // blocks appended up to each core edge
  logic [1:0]  last_omf[MEMBERS];            // 2 until an overhead block is seen
  candidate_t  candidates[MEMBERS][$];
  int          state[MEMBERS];
  int          answer_mode[MEMBERS];
  logic [1:0]  pull_record[MEMBERS][HISTORY];
  bit          window_rule[MEMBERS];         // the fill window rule is judged
  int          window_rule_from[MEMBERS];
  bit          overflow_possible[MEMBERS];
  bit          insert_allowed[MEMBERS];      // for grouped members
  bit          delete_allowed[MEMBERS];
  bit          net_edits[MEMBERS];           // readings that differ by as many insertions as deletions are one
  int          seek_first[MEMBERS];
  int          seek_last[MEMBERS];
  int          seek_underflows[MEMBERS];
  candidate_t  carried[MEMBERS][$];          // counter values kept while a member restarts, one per reading
  int          map_old[MEMBERS];
  bit          map_window[MEMBERS];
  int          delivered[MEMBERS];
  int          overhead_log_count[MEMBERS][$];
  logic [65:0] overhead_log_block[MEMBERS][$];
  int          release_cycle[MEMBERS];
  int          expected_offset[MEMBERS];
  bit          offset_known[MEMBERS];
  int          start_index[MEMBERS];         // multiframe start that a grouped member was released on
  int          start_cycle[MEMBERS];
  bit          hunt_pending[MEMBERS];        // a regrouping write in traffic, so the first idle pair begins a hunt
  int          hunt_from[MEMBERS];           // stream total when that write was sent
  int          group_reference[8];           // -1 until the bench has worked it out
  int          expected_oh_errors[MEMBERS];  // -1 when not judged
  int          non_idle_blocks[MEMBERS];
  int          measure_first = -1;
  int          measure_last = -1;
  bit          group_same_pulls[8];
  int          core_since_release = 0;       // core edges since rst_core_n rose, 0 in reset
  bit          chip_start = 0;               // core edges after a chip reset are not known yet
  int          chip_release_cycle = 0;
  logic [7:0]  sampled_valid[HISTORY];
  logic [1055:0] sampled_data[HISTORY];

  function automatic int stream_total(int m);
    return expected_base[m] + expected[m].size();
  endfunction

  function automatic bit available(int m, int index);
    return index >= expected_base[m] && index < stream_total(m);
  endfunction

  function automatic entry_t entry(int m, int index);
    return expected[m][index - expected_base[m]];
  endfunction

  function automatic logic [65:0] block_at(int m, int index);
    if (index < expected_base[m])
      return block_before_base[m];
    return expected[m][index - expected_base[m]].block;
  endfunction

  function automatic bit allowed_idle(int m, int index);
    if (!available(m, index) || !available(m, index + 1))
      return 0;
    if (entry(m, index).block != IDLE)
      return 0;
    if (is_overhead(block_at(m, index - 1)))
      return 0;
    return !is_overhead(entry(m, index + 1).block);
  endfunction

  // a block is surely readable once a later word has been complete for a while
  function automatic bit surely_readable(int m, int index, int edge_number);
    if (!available(m, index + 4))
      return 0;
    return entry(m, index + 4).cycle + AVAILABLE_LATENCY <= edge_number;
  endfunction

  function automatic int appended_after(int m, int edge_number);
    return appended_at[m][positive_mod(edge_number, HISTORY)];
  endfunction

  function automatic candidate_t fresh_candidate(int p);
    candidate_t c;
    c = '0;
    c.p = p;
    c.h0 = p;
    c.h1 = p;
    c.h2 = p;
    c.h3 = p;
    c.pair_source = 2;
    return c;
  endfunction

  function automatic candidate_t counts_only(candidate_t c, int p);
    candidate_t n;
    n = fresh_candidate(p);
    n.underflows = c.underflows;
    n.overflows = c.overflows;
    n.inserts = c.inserts;
    n.deletes = c.deletes;
    return n;
  endfunction

  function automatic void keep_counts(int m, candidate_t c);
    foreach (carried[m][i])
      if (carried[m][i] == c)
        return;
    carried[m].push_back(c);
  endfunction

  // start a member's stream afresh, keeping its counter values when asked
  task automatic restart_member(int m, int new_state, bit keep_counters);
    candidate_t kept[$];
    if (keep_counters && candidates[m].size() > 0) begin
      carried[m].delete();
      foreach (candidates[m][i])
        keep_counts(m, counts_only(candidates[m][i], stream_total(m)));
    end else if (keep_counters) begin
      kept = carried[m];
      carried[m].delete();
      foreach (kept[i])
        keep_counts(m, counts_only(kept[i], stream_total(m)));
    end else begin
      carried[m].delete();
      carried[m].push_back(fresh_candidate(stream_total(m)));
    end
    expected_base[m] = stream_total(m);
    expected[m].delete();
    block_before_base[m] = '0;
    last_omf[m] = 2;
    candidates[m].delete();
    if (new_state == ST_RUN)
      candidates[m] = carried[m];
    offset_known[m] = 0;
    if (member_grouped(m))
      group_reference[cfg_group[m]] = -1;
    state[m] = new_state;
    delivered[m] = 0;
    overhead_log_count[m].delete();
    overhead_log_block[m].delete();
    release_cycle[m] = -1;
    hunt_pending[m] = 0;
    map_window[m] = 0;
    window_rule_from[m] = core_cycle + 8;
    seek_underflows[m] = 0;
  endtask

  task automatic append_pair(int m, logic [65:0] first, logic [65:0] second, logic [65:0] first_new,
                             logic [65:0] second_new, bit alternative, int edge_number);
    entry_t x;
    logic [65:0] blocks[2];
    logic [65:0] news[2];
    blocks[0] = first;
    blocks[1] = second;
    news[0] = first_new;
    news[1] = second_new;
    for (int half = 0; half < 2; half++) begin
      x = '0;
      x.block = blocks[half];
      x.alt = news[half];
      x.has_alt = alternative;
      x.half = half[0];
      x.cycle = edge_number;
      if (alternative && ((news[half] == IDLE) != (blocks[half] == IDLE) || is_overhead(news[half]) != is_overhead(blocks[half])))
        fail($sformatf("bench: remap of member %0d needs streams with the same block kinds", m));
      if (is_overhead(blocks[half])) begin
        x.mf_start = blocks[half][11] == 1'b0 && last_omf[m] == 2'd1;
        last_omf[m] = {1'b0, blocks[half][11]};
      end
      expected[m].push_back(x);
    end
  endtask

  function automatic int lowest_position(int m);
    int lowest;
    lowest = stream_total(m);
    foreach (candidates[m][i])
      if (candidates[m][i].p < lowest)
        lowest = candidates[m][i].p;
    return lowest;
  endfunction

  task automatic trim(int m);
    int keep_from;
    if (state[m] != ST_RUN || (member_grouped(m) && !offset_known[m]))
      return;
    keep_from = lowest_position(m) - 1;
    while (expected[m].size() > 0 && expected_base[m] < keep_from) begin
      block_before_base[m] = expected[m][0].block;
      void'(expected[m].pop_front());
      expected_base[m]++;
    end
  endtask

  // MATCHING
  candidate_t next_set[$];
  int         most_readings = 0;
  int         demanded_deletes = 0;        // pulls on which the window rule demanded an edit
  int         demanded_inserts = 0;

  function automatic void offer(candidate_t c);
    foreach (next_set[i])
      if (next_set[i] == c)
        return;
    next_set.push_back(c);
  endfunction

  function automatic candidate_t net_reading(candidate_t c);
    c.inserts -= c.deletes;
    c.deletes = 0;
    return c;
  endfunction

  // An insertion in front of an idle and the deletion of that idle leave the output as it was, so a member that
  // may make both would add readings at every idle.
  function automatic void merge_net_edits();
    candidate_t kept[$];
    bit seen;
    foreach (next_set[i]) begin
      seen = 0;
      foreach (kept[j])
        seen |= net_reading(kept[j]) == net_reading(next_set[i]);
      if (!seen)
        kept.push_back(next_set[i]);
    end
    next_set = kept;
  endfunction

  function automatic bit take(int m, int index, logic [65:0] block, inout candidate_t c);
    entry_t x;
    logic [1:0] source;
    if (!available(m, index))
      return 0;
    x = entry(m, index);
    if (!x.has_alt) begin
      if (block != x.block)
        return 0;
      source = 2;
    end else if (block == x.block && block == x.alt)
      source = 2;
    else if (block == x.block)
      source = 0;
    else if (block == x.alt)
      source = 1;
    else
      return 0;
    if (source == 0 && c.switched)
      return 0;
    if (source == 1)
      c.switched = 1;
    if (!x.half)
      c.pair_source = source;
    else if (source != 2 && c.pair_source != 2 && c.pair_source != source)
      return 0;
    return 1;
  endfunction

  function automatic void pass_deleted(int m, int index, inout candidate_t c);
    if (!entry(m, index).half)
      c.pair_source = 2;
  endfunction

  function automatic int dropped_words_to(int m, int from, logic [65:0] block);
    for (int j = from + 4; available(m, j); j += 4)
      if (entry(m, j).block == block)
        return j;
    return -1;
  endfunction

  // every reading of one answered pull that the interface allows
  function automatic void expand(int m, int t, candidate_t c, logic [65:0] b0, logic [65:0] b1);
    candidate_t n;
    candidate_t shifted;
    int p;
    int fills[5];
    int high;
    int low;
    bit grouped;
    bit may_insert;
    bit may_delete;
    bit must_insert;
    bit must_delete;
    bit allowed0;
    bit allowed1;
    int first_allowed;
    int slot;
    bit ok;
    int j;
    int j2;

    p = c.p;
    grouped = member_grouped(m);
    shifted = c;
    shifted.h0 = c.p;
    shifted.h1 = c.h0;
    shifted.h2 = c.h1;
    shifted.h3 = c.h2;

    may_insert = 1;
    may_delete = 1;
    must_insert = 0;
    must_delete = 0;
    if (grouped) begin
      may_insert = insert_allowed[m];
      may_delete = delete_allowed[m];
    end else if (window_rule[m] && t >= window_rule_from[m]) begin
      fills[0] = appended_after(m, t - RECEIVE_LATENCY) - c.p;
      fills[1] = appended_after(m, t - 1 - RECEIVE_LATENCY) - c.h0;
      fills[2] = appended_after(m, t - 2 - RECEIVE_LATENCY) - c.h1;
      fills[3] = appended_after(m, t - 3 - RECEIVE_LATENCY) - c.h2;
      fills[4] = appended_after(m, t - 4 - RECEIVE_LATENCY) - c.h3;
      high = cfg_setpoint[m] + cfg_window[m];
      low = cfg_setpoint[m] - cfg_window[m];
      may_insert = 0;
      may_delete = 0;
      must_insert = 1;
      must_delete = 1;
      for (int i = 0; i < 5; i++) begin
        may_delete |= fills[i] > high;
        must_delete &= fills[i] > high;
        may_insert |= fills[i] < low;
        must_insert &= fills[i] < low;
      end
      // an edit can only be demanded where the blocks around it were surely readable
      must_delete &= surely_readable(m, p + 2, t);
      must_insert &= surely_readable(m, p + 2, t);
      demanded_deletes += int'(must_delete);
      demanded_inserts += int'(must_insert);
    end

    allowed0 = allowed_idle(m, p);
    allowed1 = allowed_idle(m, p + 1);

    // NO EDIT
    n = shifted;
    if (take(m, p, b0, n) && take(m, p + 1, b1, n))
      if (!(must_delete && (allowed0 || allowed1)) && !(must_insert && ((allowed0 && !c.inserted) || allowed1))) begin
        n.p = p + 2;
        n.inserted = 0;
        offer(n);
      end

    // INSERTION, where a grouped member may insert twice in front of one idle
    if (may_insert && b0 == IDLE && allowed0 && (!c.inserted || grouped)) begin
      n = shifted;
      if (take(m, p, b1, n)) begin
        n.p = p + 1;
        n.inserted = 0;
        n.inserts++;
        offer(n);
      end
    end
    if (may_insert && b1 == IDLE && allowed1 && !(must_insert && allowed0 && !c.inserted)) begin
      n = shifted;
      if (take(m, p, b0, n)) begin
        n.p = p + 1;
        n.inserted = 1;
        n.inserts++;
        offer(n);
      end
    end

    // DELETION
    if (may_delete) begin
      first_allowed = allowed0 ? 0 : allowed1 ? 1 : 2;
      for (int k = 0; k < 3; k++) begin
        if (!allowed_idle(m, p + k))
          continue;
        if (must_delete && first_allowed < 2 && k != first_allowed)
          continue;
        n = shifted;
        ok = 1;
        slot = 0;
        for (int i = 0; i < 3; i++)
          if (i == k)
            pass_deleted(m, p + i, n);
          else begin
            ok = ok && take(m, p + i, (slot == 0) ? b0 : b1, n);
            slot++;
          end
        if (ok) begin
          n.p = p + 3;
          n.inserted = 0;
          n.deletes++;
          offer(n);
        end
      end
    end

    // UNDERFLOW, also where words may have been dropped, since the bench cannot see which
    if (!grouped) begin
      if (b0 == IDLE && b1 == IDLE && (!surely_readable(m, p, t) || overflow_possible[m])) begin
        n = shifted;
        n.underflows++;
        offer(n);
      end
      if (b1 == IDLE && (!surely_readable(m, p + 1, t) || overflow_possible[m])) begin
        n = shifted;
        if (take(m, p, b0, n)) begin
          n.p = p + 1;
          n.inserted = 0;
          n.underflows++;
          offer(n);
        end
      end
    end

    // OVERFLOW, whole words missing
    if (overflow_possible[m]) begin
      n = shifted;
      if (!take(m, p, b0, n)) begin
        j = dropped_words_to(m, p, b0);
        if (j >= 0) begin
          n = shifted;
          n.overflows += (j - p) / 4;
          void'(take(m, j, b0, n));
          if (take(m, j + 1, b1, n)) begin
            n.p = j + 2;
            n.inserted = 0;
            offer(n);
          end else begin
            j2 = dropped_words_to(m, j + 1, b1);
            if (j2 >= 0) begin
              n.overflows += (j2 - j - 1) / 4;
              n.p = j2 + 1;
              n.inserted = 0;
              offer(n);
            end else if (b1 == IDLE && !surely_readable(m, j + 1, t)) begin
              n.p = j + 1;
              n.inserted = 0;
              n.underflows++;
              offer(n);
            end
          end
        end
      end else begin
        j2 = dropped_words_to(m, p + 1, b1);
        if (j2 >= 0) begin
          n.overflows += (j2 - p - 1) / 4;
          n.p = j2 + 1;
          n.inserted = 0;
          offer(n);
        end
      end
    end
  endfunction

  function automatic string expected_text(int m, int p);
    string text;
    text = "";
    for (int i = p; i < p + 3; i++)
      text = {text, " ", available(m, i) ? block_name(entry(m, i).block) : "(none yet)"};
    return text;
  endfunction

  function automatic void dump_readings(int m);
    candidate_t c;
    foreach (candidates[m][i]) begin
      c = candidates[m][i];
      $display("  reading %0d: p %0d (left %0d) history %0d %0d %0d %0d underflows %0d inserts %0d deletes %0d inserted %0d next%s",
               i, c.p, stream_total(m) - c.p, c.h0, c.h1, c.h2, c.h3, c.underflows, c.inserts, c.deletes, c.inserted,
               expected_text(m, c.p));
    end
  endfunction

  function automatic void lose(int m, int t, logic [65:0] b0, logic [65:0] b1, string why);
    fail($sformatf("member %0d, pull at core edge %0d: %s; delivered %s %s, stream next%s (%0d readings)",
                   m, t, why, block_name(b0), block_name(b1),
                   candidates[m].size() > 0 ? expected_text(m, candidates[m][0].p) : " ?", candidates[m].size()));
    if ($test$plusargs("debug")) begin
      dump_readings(m);
      $display("  seek window %0d to %0d, %0d blocks expected, first %s sampled at %0d", seek_first[m], seek_last[m],
               expected[m].size(), expected[m].size() ? block_name(expected[m][0].block) : "-",
               expected[m].size() ? expected[m][0].cycle : -1);
    end
    state[m] = ST_LOST;
  endfunction

  task automatic drop_before(int m, int index);
    while (expected_base[m] < index) begin
      block_before_base[m] = expected[m][0].block;
      void'(expected[m].pop_front());
      expected_base[m]++;
    end
  endtask

  // the first block that a restarted member delivers fixes where its stream begins
  function automatic int find_start(int m, logic [65:0] block, bit hunting);
    entry_t x;
    for (int i = 0; i < expected[m].size(); i++) begin
      x = expected[m][i];
      if (x.block != block)
        continue;
      if (hunting && !x.mf_start)
        continue;
      if (!hunting && (x.half || x.cycle < seek_first[m] || x.cycle > seek_last[m]))
        continue;
      return expected_base[m] + i;
    end
    return -1;
  endfunction

  // A grouped member answers every pull from its queue up to the flush of a hunt, and with idle pairs after it.
  // Blocks that arrive between the flush and the bench's restart are missed, which is harmless only while
  // they hold no overhead block with OMF 1.
  task automatic begin_pending_hunt(int m);
    for (int j = hunt_from[m]; j < stream_total(m); j++)
      if (available(m, j) && is_overhead(entry(m, j).block) && entry(m, j).block[11])
        fail($sformatf("bench: member %0d was regrouped too close to an overhead block with OMF 1", m));
    hunt_pending[m] = 0;
    restart_member(m, ST_HUNT, 1);
  endtask

  task automatic member_edge(int m, int t, bit answered, logic [65:0] b0, logic [65:0] b1);
    candidate_t c;
    int start;
    if (state[m] == ST_RUN && hunt_pending[m] && answered && b0 == IDLE && b1 == IDLE)
      begin_pending_hunt(m);

    if ((state[m] == ST_HUNT || state[m] == ST_SEEK) && answered) begin
      if (b0 == IDLE && b1 == IDLE) begin
        if (state[m] == ST_SEEK)
          seek_underflows[m]++;
      end else begin
        start = find_start(m, b0, state[m] == ST_HUNT);
        if (start < 0)
          lose(m, t, b0, b1, (state[m] == ST_HUNT) ?
               "a held member did not start on a multiframe start in block 0 of a pull" :
               "a restarted member did not start on block 0 of a pair sampled after its restart");
        else begin
          drop_before(m, start);
          candidates[m].delete();
          foreach (carried[m][i]) begin
            c = counts_only(carried[m][i], start);
            c.underflows += seek_underflows[m];
            candidates[m].push_back(c);
          end
          if (state[m] == ST_HUNT) begin
            start_index[m] = start;
            start_cycle[m] = entry(m, start).cycle;
          end
          release_cycle[m] = t;
          state[m] = ST_RUN;
          window_rule_from[m] = t + 8;
        end
      end
    end

    if (state[m] == ST_RUN) begin
      if (answered) begin
        next_set.delete();
        foreach (candidates[m][i])
          expand(m, t, candidates[m][i], b0, b1);
        if (net_edits[m])
          merge_net_edits();
        if (next_set.size() == 0)
          lose(m, t, b0, b1, "no reading of the interface gives this pull");
        else if (next_set.size() > CANDIDATE_LIMIT)
          lose(m, t, b0, b1, "bench cannot follow so many idle readings");
        else
          candidates[m] = next_set;
        if (next_set.size() > most_readings)
          most_readings = next_set.size();
      end else
        foreach (candidates[m][i]) begin
          c = candidates[m][i];
          c.h3 = c.h2;
          c.h2 = c.h1;
          c.h1 = c.h0;
          c.h0 = c.p;
          candidates[m][i] = c;
        end
      trim(m);
    end

    if (answered && state[m] == ST_RUN && member_grouped(m) && !hunt_pending[m]) begin
      delivered[m]++;
      if (is_overhead(b0)) begin
        overhead_log_count[m].push_back(delivered[m]);
        overhead_log_block[m].push_back(b0);
      end
      delivered[m]++;
      if (is_overhead(b1)) begin
        overhead_log_count[m].push_back(delivered[m]);
        overhead_log_block[m].push_back(b1);
      end
    end
  endtask

  // GROUP CHECKS
  bit same_cycle_checked[8];

  // blocks that member m accepted from its multiframe start up to the pairs sampled at edge last
  function automatic int accepted_through(int m, int last);
    int count;
    count = 0;
    for (int j = start_index[m]; available(m, j) && entry(m, j).cycle <= last; j++)
      count++;
    return count;
  endfunction

  // reference and offsets as the hunt defines them, from the multiframe starts that the members left with
  task automatic work_out_offsets(int g);
    int members[$];
    int last;
    int reference;
    for (int m = 0; m < MEMBERS; m++)
      if (member_grouped(m) && cfg_group[m] == g) begin
        if (state[m] != ST_RUN || offset_known[m] || release_cycle[m] < 0)
          return;
        members.push_back(m);
      end
    if (members.size() == 0)
      return;
    last = start_cycle[members[0]];
    reference = members[0];
    foreach (members[i])
      if (start_cycle[members[i]] > last) begin
        last = start_cycle[members[i]];
        reference = members[i];
      end
    foreach (members[i])
      expected_offset[members[i]] = accepted_through(members[i], last) - accepted_through(reference, last);
    foreach (members[i]) begin
      offset_known[members[i]] = 1;
      trim(members[i]);
    end
    group_reference[g] = reference;
  endtask

  task automatic check_groups();
    int members[$];
    bit ready;
    bit lost;
    int count;
    logic [65:0] block;
    for (int g = 0; g < n_groups; g++)
      work_out_offsets(g);
    for (int g = 0; g < n_groups; g++) begin
      members.delete();
      lost = 0;
      for (int m = 0; m < MEMBERS; m++)
        if (cfg_enable[m] && member_grouped(m) && cfg_group[m] == g) begin
          members.push_back(m);
          lost |= state[m] == ST_LOST;
        end
      if (members.size() < 2 || lost)
        continue;

      // alignment in blocks at every overhead block
      forever begin
        ready = 1;
        foreach (members[i])
          ready &= overhead_log_count[members[i]].size() > 0;
        if (!ready)
          break;
        count = overhead_log_count[members[0]][0];
        block = overhead_log_block[members[0]][0];
        foreach (members[i]) begin
          check(overhead_log_count[members[i]][0] == count && overhead_log_block[members[i]][0] == block,
                $sformatf("group %0d: member %0d delivers %s as block %0d since release, member %0d %s as block %0d",
                          g, members[0], block_name(block), count, members[i],
                          block_name(overhead_log_block[members[i]][0]), overhead_log_count[members[i]][0]));
          void'(overhead_log_count[members[i]].pop_front());
          void'(overhead_log_block[members[i]].pop_front());
        end
      end

      // equal pulls make the multiframe starts leave together
      if (group_same_pulls[g] && !same_cycle_checked[g]) begin
        ready = 1;
        foreach (members[i])
          ready &= release_cycle[members[i]] >= 0;
        if (ready) begin
          same_cycle_checked[g] = 1;
          foreach (members[i])
            check(release_cycle[members[i]] == release_cycle[members[0]],
                  $sformatf("group %0d: member %0d starts with the pull of core edge %0d, member %0d with %0d",
                            g, members[0], release_cycle[members[0]], members[i], release_cycle[members[i]]));
        end
      end
    end
  endtask

  // CORE OBSERVATION
  // +trace_from=NS and +trace_to=NS print pins and answers in a window, +debug the readings at a mismatch
  real trace_from = 0.0;
  real trace_to = 0.0;
  initial begin
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
  end

  task automatic append_sampled(int k);
    int slot;
    int source;
    int old_source;
    logic [7:0] valid;
    logic [1055:0] data;
    slot = positive_mod(k, HISTORY);
    valid = sampled_valid[slot];
    data = sampled_data[slot];
    for (int m = 0; m < MEMBERS; m++) begin
      if (!cfg_enable[m] || state[m] == ST_OFF)
        continue;
      source = cfg_ingress[m];
      if (map_window[m]) begin
        old_source = map_old[m];
        if (valid[old_source] != valid[source])
          fail($sformatf("bench: remap of member %0d needs equal valid on ingress %0d and %0d", m, old_source, source));
        if (valid[old_source])
          append_pair(m, data[132 * old_source +: 66], data[132 * old_source + 66 +: 66],
                      data[132 * source +: 66], data[132 * source + 66 +: 66], 1, k);
      end else if (valid[source])
        append_pair(m, data[132 * source +: 66], data[132 * source + 66 +: 66], '0, '0, 0, k);
    end
  endtask

  task automatic start_after_chip_reset(int first_edge);
    int slot;
    check(first_edge <= chip_release_cycle + 8 + ACCEPT_EDGE + 2,
          $sformatf("first pull answered after a chip reset was sampled at core edge %0d, %0d edges after the pins rose",
                    first_edge, first_edge - chip_release_cycle));
    chip_start = 0;
    core_since_release = ACCEPT_EDGE + core_cycle - first_edge;
    for (int k = first_edge; k <= core_cycle; k++) begin
      slot = positive_mod(k, HISTORY);
      for (int m = 0; m < MEMBERS; m++)
        pull_record[m][slot] = (pull_record[m][slot] != 0) ? 2'd1 : 2'd0;
      append_sampled(k);
      for (int m = 0; m < MEMBERS; m++)
        appended_at[m][slot] = stream_total(m);
    end
    for (int m = 0; m < MEMBERS; m++)
      window_rule_from[m] = core_cycle + 8;
  endtask

  task automatic observe_core();
    int k;
    int slot;
    int t;
    bit accepting;
    bit answered;
    logic [1:0] record;
    logic [65:0] b0;
    logic [65:0] b1;
    k = core_cycle;
    slot = positive_mod(k, HISTORY);
    accepting = rst_core_n && core_since_release >= ACCEPT_EDGE && !chip_start;
    sampled_valid[slot] = rx_valid;
    sampled_data[slot] = rx_data;

    for (int m = 0; m < MEMBERS; m++) begin
      record = 0;
      if (tx_pull[m] && rst_core_n && chip_start)
        record = 2;
      else if (tx_pull[m] && accepting)
        record = (answer_mode[m] == ANSWER_ALL) ? 2'd1 : (answer_mode[m] == ANSWER_MAYBE) ? 2'd2 : 2'd0;
      pull_record[m][slot] = record;
    end
    if (accepting)
      append_sampled(k);
    for (int m = 0; m < MEMBERS; m++)
      appended_at[m][slot] = stream_total(m);

    if (!outputs_checked)
      return;
    t = k - PULL_LATENCY;
    if (chip_start && rst_core_n && tx_valid != 0)
      start_after_chip_reset(t);
    check(scan_out == '0, "scan_out is not low in functional mode");
    for (int m = 0; m < MEMBERS; m++) begin
      record = pull_record[m][positive_mod(t, HISTORY)];
      b0 = tx_data[132 * m +: 66];
      b1 = tx_data[132 * m + 66 +: 66];
      if (!rst_core_n) begin
        if (tx_valid[m])
          fail($sformatf("member %0d: tx_valid high during a core reset", m));
      end else if (record == 1 && !tx_valid[m])
        fail($sformatf("member %0d: the pull sampled at core edge %0d is not answered", m, t));
      else if (record == 0 && tx_valid[m])
        fail($sformatf("member %0d: tx_valid high without an accepted pull at core edge %0d", m, t));
      answered = tx_valid[m] && record != 0;
      if (trace_to > 0 && $realtime > trace_from && $realtime < trace_to && (tx_valid[m] || record != 0))
        $display("TRACE %0.3f member %0d pull %0d record %0d answered %0d %s %s readings %0d p %0d", $realtime, m, t, record,
                 answered, block_name(b0), block_name(b1), candidates[m].size(), candidates[m].size() ? candidates[m][0].p : -1);
      if (answered && k >= measure_first && k <= measure_last)
        non_idle_blocks[m] += int'(b0 != IDLE) + int'(b1 != IDLE);
      member_edge(m, t, answered, b0, b1);
    end
    check_groups();
  endtask

  always @(core_sample) begin
    if (trace_to > 0 && $realtime > trace_from && $realtime < trace_to)
      $display("PINS %0.3f edge %0d rst %b%b valid %b pull %b tx_valid %b chip_start %0d", $realtime, core_cycle + 1,
               rst_core_n, rst_ring_n, rx_valid, tx_pull, tx_valid, chip_start);
    core_cycle++;
    if (!rst_core_n)
      core_since_release = 0;
    else
      core_since_release++;
    if (!finished)
      observe_core();
  end

  // a core reset gates tx_valid at once
  always @(negedge rst_core_n) begin
    #(0.01);
    if (outputs_checked && !rst_core_n)
      check(tx_valid == '0, "tx_valid is not low at once when rst_core_n falls");
  end

  // RING DRIVER
  ring_item_t ring_queue[$];
  int         ring_tag_now = -1;
  int         next_tag = 0;
  localparam int RESULTS = 1024;
  logic [1:0]  result_status[RESULTS];
  logic [31:0] result_data[RESULTS];
  bit          result_done[RESULTS];
  int          result_slot[RESULTS];
  realtime     result_time[RESULTS];
  int          last_forward_slot = -1;

  function automatic logic [63:0] make_flit(logic [1:0] kind, logic [5:0] destination, logic [5:0] source,
                                             logic [1:0] status, logic [15:0] address, logic [31:0] data);
    return {kind, destination, source, status, address, data};
  endfunction

  // the requester address steps through all 64 values, so that every bit of a response's destination is tried
  function automatic logic [5:0] requester_address(int tag);
    logic [5:0] source;
    source = 6'(tag * 23 + 7);
    return (source == ring_node_id) ? source + 6'd1 : source;
  endfunction

  function automatic int send_request(bit write, logic [5:0] destination, logic [15:0] address, logic [31:0] data);
    ring_item_t item;
    int tag;
    tag = next_tag;
    next_tag++;
    result_done[tag % RESULTS] = 0;
    result_status[tag % RESULTS] = STATUS_NONE;
    result_data[tag % RESULTS] = '0;
    result_slot[tag % RESULTS] = -1;
    item.valid = 1;
    item.data = make_flit(write ? KIND_WRITE : KIND_READ, destination, requester_address(tag), 2'd0, address, data);
    item.tag = tag;
    ring_queue.push_back(item);
    return tag;
  endfunction

  function automatic void send_flit(logic [63:0] flit);
    ring_item_t item;
    item.valid = 1;
    item.data = flit;
    item.tag = -1;
    ring_queue.push_back(item);
  endfunction

  function automatic void send_gap();
    ring_item_t item;
    item = '0;
    item.tag = -1;
    ring_queue.push_back(item);
  endfunction

  always @(ring_drive) begin
    ring_item_t item;
    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      ring_in_valid <= item.valid;
      ring_in_data <= item.valid ? item.data : {mix(32'(ring_cycle)), mix(32'(ring_cycle) + 1)};
      ring_tag_now = item.valid ? item.tag : -1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_tag_now = -1;
    end
    #0;
    -> ring_driven;
  end

  // RING MONITOR
  localparam int RING_LOG = 64;
  logic        log_valid[RING_LOG];
  logic [63:0] log_data[RING_LOG];
  int          log_tag[RING_LOG];
  bit          log_accepted[RING_LOG];
  int          log_core_view[RING_LOG];   // 0 core in reset, 1 just released, 2 running
  bit          log_ring_reset[RING_LOG];
  bit          log_core_reset[RING_LOG];
  int          ring_since_release = 0;
  int          core_since_release_ring = 0;
  bit          node_busy = 0;
  int          busy_tag;
  logic [63:0] busy_request;
  int          busy_since;
  int          last_response_slot = -10;
  int          free_slots_seen = 0;
  int          response_count = 0;

  function automatic logic [63:0] expected_response(logic [63:0] request, logic [1:0] status, logic [31:0] data);
    return make_flit(KIND_RESPONSE, request[55:50], ring_node_id, status, request[47:32], data);
  endfunction

  function automatic void finish_access(int tag, logic [1:0] status, logic [31:0] data, int slot);
    if (tag < 0)
      return;
    result_status[tag % RESULTS] = status;
    result_data[tag % RESULTS] = data;
    result_done[tag % RESULTS] = 1;
    result_slot[tag % RESULTS] = slot;
    result_time[tag % RESULTS] = $realtime;
  endfunction

  // core reset seen by the node since the access began: 0 never, 1 only at its end, 2 earlier
  function automatic int core_reset_during(int from_slot, int to_slot);
    int seen;
    seen = 0;
    for (int r = from_slot; r <= to_slot; r++)
      if (log_core_reset[positive_mod(r, RING_LOG)])
        seen = (r >= to_slot - 1) ? ((seen == 2) ? 2 : 1) : 2;
    return seen;
  endfunction

  task automatic observe_slot(int r);
    int input_slot;
    logic [63:0] flit;
    logic [63:0] retry;
    logic [63:0] error;
    logic [63:0] response;
    bit for_node;
    bit busy;
    bit close;
    int core_view;
    int reset_seen;
    logic [1:0] status;
    input_slot = positive_mod(r - 2, RING_LOG);

    if (log_ring_reset[positive_mod(r - 1, RING_LOG)]) begin
      check(!ring_out_valid, "ring_out_valid is high during a ring reset");
      return;
    end
    if (!rst_ring_n)
      return;
    if (!log_accepted[input_slot]) begin
      check(!ring_out_valid, $sformatf("ring slot %0d is not empty after a flit that a ring reset must ignore", r));
      return;
    end

    flit = log_data[input_slot];
    for_node = log_valid[input_slot] && flit[63:62] <= KIND_WRITE && flit[61:56] == ring_node_id;
    if (for_node) begin
      retry = expected_response(flit, STATUS_RETRY, 0);
      error = expected_response(flit, STATUS_ERROR, 0);
      busy = node_busy;
      close = !node_busy && last_response_slot == r - 1;
      // a core reset that falls between this edge and the next may already count
      core_view = log_core_view[input_slot];
      if (core_view == 2 && log_core_reset[positive_mod(r - 1, RING_LOG)])
        core_view = 1;
      if (core_view == 0) begin
        check(ring_out_valid && ring_out_data == error,
              $sformatf("request at ring edge %0d during a core reset is not answered with ERROR: %0b %h", r - 2, ring_out_valid, ring_out_data));
        finish_access(log_tag[input_slot], STATUS_ERROR, 0, r);
      end else if (ring_out_valid && ring_out_data == retry && (busy || close))
        finish_access(log_tag[input_slot], STATUS_RETRY, 0, r);
      else if (ring_out_valid && ring_out_data == error && core_view == 1)
        finish_access(log_tag[input_slot], STATUS_ERROR, 0, r);
      else if (!ring_out_valid && !busy) begin
        node_busy = 1;
        busy_tag = log_tag[input_slot];
        busy_request = flit;
        busy_since = r - 2;
      end else
        fail($sformatf("request %h at ring edge %0d: slot shows %0b %h, node %s", flit, r - 2, ring_out_valid,
                       ring_out_data, busy ? "busy" : "idle"));
      return;
    end

    if (log_valid[input_slot]) begin
      last_forward_slot = r;
      check(ring_out_valid && ring_out_data == flit,
            $sformatf("flit %h sampled at ring edge %0d is not forwarded unchanged two edges later (%0b %h)",
                      flit, r - 2, ring_out_valid, ring_out_data));
      return;
    end

    // a free slot carries the response of the access in flight or nothing
    free_slots_seen++;
    if (!ring_out_valid)
      return;
    if (!node_busy) begin
      fail($sformatf("unexpected flit %h in free ring slot %0d", ring_out_data, r));
      return;
    end
    response = ring_out_data;
    status = response[49:48];
    reset_seen = core_reset_during(busy_since, r - 1);
    check(response[63:62] == KIND_RESPONSE && response[61:56] == busy_request[55:50] && response[55:50] == ring_node_id
          && response[47:32] == busy_request[47:32],
          $sformatf("response %h does not answer request %h", response, busy_request));
    if (reset_seen == 2 || !address_mapped(busy_request[47:32]))
      check(status == STATUS_ERROR, $sformatf("response %h should carry ERROR", response));
    else if (reset_seen == 0)
      check(status == STATUS_OK, $sformatf("response %h should carry OK", response));
    else
      check(status == STATUS_OK || status == STATUS_ERROR, $sformatf("response %h has a bad status", response));
    if (status != STATUS_OK || busy_request[63:62] == KIND_WRITE)
      check(response[31:0] == 0, $sformatf("response %h carries data", response));
    node_busy = 0;
    last_response_slot = r;
    response_count++;
    finish_access(busy_tag, status, response[31:0], r);
  endtask

  always @(ring_sample) begin
    int slot;
    ring_cycle++;
    ring_since_release = rst_ring_n ? ring_since_release + 1 : 0;
    core_since_release_ring = rst_core_n ? core_since_release_ring + 1 : 0;
    slot = positive_mod(ring_cycle, RING_LOG);
    log_valid[slot] = ring_in_valid;
    log_data[slot] = ring_in_data;
    log_tag[slot] = ring_tag_now;
    log_accepted[slot] = rst_ring_n && ring_since_release >= ACCEPT_EDGE;
    log_core_view[slot] = !rst_core_n ? 0 : (core_since_release_ring >= ACCEPT_EDGE) ? 2 : 1;
    log_ring_reset[slot] = !rst_ring_n;
    log_core_reset[slot] = !rst_core_n;
    if (!rst_ring_n && node_busy) begin
      node_busy = 0;
      finish_access(busy_tag, STATUS_NONE, 0, ring_cycle);
    end
    if (!log_accepted[slot] && ring_tag_now >= 0)
      finish_access(ring_tag_now, STATUS_NONE, 0, ring_cycle);
    if (outputs_checked && !finished && ring_cycle > 2)
      observe_slot(ring_cycle);
  end

  // REGISTER ACCESS

  task automatic wait_result(int tag, int limit);
    int waited;
    waited = 0;
    while (!result_done[tag % RESULTS] && waited < limit) begin
      wait_ring(1);
      waited++;
    end
    if (!result_done[tag % RESULTS])
      fail($sformatf("no answer to ring request %0d after %0d ring cycles", tag, limit));
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, output logic [1:0] status,
                             output logic [31:0] value, output int tag);
    int attempts;
    attempts = 0;
    forever begin
      tag = send_request(write, ring_node_id, address, data);
      wait_result(tag, 400);
      status = result_status[tag % RESULTS];
      value = result_data[tag % RESULTS];
      if (status != STATUS_RETRY || attempts >= 40)
        return;
      attempts++;
      wait_ring(2);
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [1:0] wanted = STATUS_OK);
    logic [1:0] status;
    logic [31:0] value;
    int tag;
    ring_access(1, address, data, status, value, tag);
    check(status == wanted, $sformatf("write of %h to register %h answered with status %0d, expected %0d", data, address, status, wanted));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input logic [1:0] wanted = STATUS_OK);
    logic [1:0] status;
    int tag;
    ring_access(0, address, 0, status, value, tag);
    check(status == wanted, $sformatf("read of register %h answered with status %0d, expected %0d", address, status, wanted));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] wanted, string what);
    logic [31:0] value;
    read_register(address, value);
    check(value == wanted, $sformatf("%s (register %h) reads %h, expected %h", what, address, value, wanted));
  endtask

  task automatic write_member(int m, int offset, logic [31:0] value);
    write_register(member_address(m, offset), value);
  endtask

  task automatic write_member_ctrl(int m);
    write_register(member_address(m, MEMBER_CTRL), member_ctrl_value(m));
  endtask

  task automatic set_setpoint(int m, int setpoint, int window);
    cfg_setpoint[m] = setpoint;
    cfg_window[m] = window;
    write_member(m, FILL_SETPOINT, setpoint);
    write_member(m, FILL_WINDOW, window);
  endtask

  task automatic set_frames(int spacing, int mf_length);
    write_register(ADDRESS_OH_SPACING, spacing);
    write_register(ADDRESS_MF_LENGTH, mf_length);
    cfg_oh_spacing = spacing;
    cfg_mf_length = mf_length;
    stream_spacing = spacing;
    stream_mf_length = mf_length;
  endtask

  // RESETS
  task automatic reset_bench_state();
    reset_mirror();
    for (int m = 0; m < MEMBERS; m++) begin
      for (int k = 0; k < HISTORY; k++)
        pull_record[m][k] = 0;
      restart_member(m, ST_RUN, 0);
      answer_mode[m] = ANSWER_ALL;
      window_rule[m] = 1;
      overflow_possible[m] = 0;
      insert_allowed[m] = 0;
      delete_allowed[m] = 0;
      net_edits[m] = 0;
      expected_offset[m] = 0;
      expected_oh_errors[m] = 0;
      hunt_from[m] = 0;
    end
    for (int g = 0; g < 8; g++) begin
      group_same_pulls[g] = 0;
      same_cycle_checked[g] = 0;
      group_reference[g] = -1;
      expected_group_losses[g] = 0;
    end
  endtask

  // both resets, with the pins released a quarter core period after an edge and far from ring edges
  task automatic release_both();
    @(ring_driven);
    @(core_driven);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] id;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    stop_traffic();
    reset_bench_state();
    #(40.0);
    release_both();
    wait_core(40);
    outputs_checked = 1;
    read_register(ADDRESS_ID, id);
    n_groups = int'(id[7:0]);
    check(id[31:8] == 24'h4E5801 && n_groups >= 2 && n_groups <= 8, $sformatf("ID reads %h", id));
    if (n_groups < 2 || n_groups > 8)
      n_groups = 4;
  endtask

  task automatic core_reset_assert();
    @(core_driven);
    rst_core_n = 1'b0;
    reset_bench_state();
  endtask

  task automatic core_reset_release();
    @(ring_driven);
    @(core_driven);
    rst_core_n = 1'b1;
  endtask

  // the pin falls at once, so the caller picks the phase
  task automatic ring_reset_now(int cycles, logic [5:0] node);
    rst_ring_n = 1'b0;
    wait_ring(1);
    ring_node_id = node;
    wait_ring(cycles - 1);
    @(core_driven);
    rst_ring_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles, logic [5:0] node);
    @(ring_driven);
    rst_ring_n = 1'b0;
    wait_ring(1);
    ring_node_id = node;
    wait_ring(cycles - 1);
    @(core_driven);
    rst_ring_n = 1'b1;
  endtask

  // TRAFFIC PHASES
  function automatic int most_left(int m);
    int most;
    most = 0;
    foreach (candidates[m][i])
      if (stream_total(m) - candidates[m][i].p > most)
        most = stream_total(m) - candidates[m][i].p;
    return most;
  endfunction

  task automatic quiesce();
    stop_traffic();
    wait_core(16);
  endtask

  // fill the queues to their setpoints with data blocks, so that no member runs near empty with idles
  task automatic refill();
    int pairs[MEMBERS];
    int most;
    int need;
    bit idles[MEMBERS];
    for (int i = 0; i < MEMBERS; i++) begin
      pairs[i] = 0;
      idles[i] = !stream_no_idle[i];
      stream_no_idle[i] = 1;
    end
    all_pulls(TRAFFIC_OFF);
    for (int m = 0; m < MEMBERS; m++)
      if (cfg_enable[m] && !member_grouped(m) && state[m] == ST_RUN) begin
        need = (cfg_setpoint[m] - most_left(m) + 1) / 2;
        if (need > pairs[cfg_ingress[m]])
          pairs[cfg_ingress[m]] = need;
      end
    most = 0;
    for (int i = 0; i < MEMBERS; i++)
      if (pairs[i] > most)
        most = pairs[i];
    for (int i = 0; i < MEMBERS; i++)
      set_rx(i, TRAFFIC_COUNT, rx_common ? most : pairs[i]);
    wait_core(most + 12);
    for (int i = 0; i < MEMBERS; i++)
      stream_no_idle[i] = !idles[i];
  endtask

  task automatic start_traffic(int mode, int rx_percent, int pull_percent);
    refill();
    all_rx(mode, rx_percent, 100);
    all_pulls(mode, pull_percent, 100);
  endtask

  // pull the members empty but for a word that is still incomplete
  task automatic drain(logic [7:0] members);
    int waited;
    bit busy;
    bit idles[MEMBERS];
    // a tail of data blocks, so that the last pulls are not ambiguous
    for (int i = 0; i < MEMBERS; i++) begin
      idles[i] = !stream_no_idle[i];
      stream_no_idle[i] = 1;
    end
    wait_core(60);
    for (int i = 0; i < MEMBERS; i++)
      stream_no_idle[i] = !idles[i];
    all_rx(TRAFFIC_OFF);
    for (int m = 0; m < MEMBERS; m++)
      if (members[m])
        set_pull(m, TRAFFIC_ALL);
    waited = 0;
    do begin
      wait_core(8);
      waited += 8;
      busy = 0;
      for (int m = 0; m < MEMBERS; m++)
        if (members[m] && state[m] == ST_RUN && !overflow_possible[m] && most_left(m) > 3)
          busy = 1;
    end while (busy && waited < 4000);
    check(!busy, "members do not drain");
    wait_core(8);
    quiesce();
  endtask

  // a counter holds at 0xFFFF
  function automatic int counter_value(int events);
    return (events > 16'hFFFF) ? 16'hFFFF : events;
  endfunction

  function automatic bit counts_match(candidate_t c, logic [31:0] underflows, logic [31:0] overflows,
                                      logic [31:0] inserts, logic [31:0] deletes);
    return counter_value(c.underflows) == int'(underflows) && counter_value(c.overflows) == int'(overflows)
           && counter_value(c.inserts) == int'(inserts) && counter_value(c.deletes) == int'(deletes);
  endfunction

  // counters and fill against the scoreboard, with traffic stopped
  task automatic check_member(int m);
    logic [31:0] fill;
    logic [31:0] underflows;
    logic [31:0] overflows;
    logic [31:0] inserts;
    logic [31:0] deletes;
    candidate_t kept[$];
    candidate_t c;
    int left;
    string held;
    read_register(member_address(m, FILL), fill);
    read_register(member_address(m, UNDERFLOW_COUNT), underflows);
    read_register(member_address(m, OVERFLOW_COUNT), overflows);
    read_register(member_address(m, INSERT_COUNT), inserts);
    read_register(member_address(m, DELETE_COUNT), deletes);
    expect_register(member_address(m, ERROR_COUNT), 0, $sformatf("member %0d ERROR_COUNT", m));
    expect_register(member_address(m, LOSS_COUNT), 0, $sformatf("member %0d LOSS_COUNT", m));
    if (expected_oh_errors[m] >= 0)
      expect_register(member_address(m, OH_ERROR_COUNT), expected_oh_errors[m], $sformatf("member %0d OH_ERROR_COUNT", m));
    if (!member_grouped(m))
      check(fill[26:16] == 0, $sformatf("member %0d outside every group: FILL shows offset %0d", m, fill[26:16]));
    else if (state[m] == ST_RUN && offset_known[m])
      check(fill[26:16] == 11'(expected_offset[m]),
            $sformatf("member %0d FILL shows offset %0d, expected %0d", m, fill[26:16], expected_offset[m]));

    // a member that is held, restarting or stopped has kept its counters
    if (state[m] == ST_OFF)
      check(fill[10:0] == 0, $sformatf("disabled member %0d: FILL reads %0d, its queue must be discarded", m, fill[10:0]));
    if (state[m] == ST_HUNT || state[m] == ST_SEEK || state[m] == ST_OFF) begin
      foreach (carried[m][i]) begin
        c = carried[m][i];
        if (state[m] == ST_SEEK)
          c.underflows += seek_underflows[m];
        if (counts_match(c, underflows, overflows, inserts, deletes))
          kept.push_back(carried[m][i]);
      end
      if (kept.size() == 0) begin
        c = carried[m].size() > 0 ? carried[m][0] : fresh_candidate(0);
        case (state[m])
          ST_HUNT: held = "held by its group";
          ST_OFF:  held = "disabled";
          default: held = "restarting";
        endcase
        fail($sformatf("member %0d, %s: registers UNDERFLOW %0d OVERFLOW %0d INSERT %0d DELETE %0d; kept from before %0d, %0d, %0d, %0d",
                       m, held, underflows, overflows, inserts, deletes, c.underflows, c.overflows, c.inserts, c.deletes));
      end else begin
        carried[m] = kept;
        checks++;
      end
      return;
    end
    if (state[m] != ST_RUN)
      return;
    foreach (candidates[m][i]) begin
      c = candidates[m][i];
      left = stream_total(m) - c.p;
      // words dropped after the last delivered block leave no trace but the counter
      if (overflow_possible[m] && left > int'(fill[10:0]) && (left - int'(fill[10:0])) % 4 == 0) begin
        c.overflows += (left - int'(fill[10:0])) / 4;
        c.p += left - int'(fill[10:0]);
      end else if (left != int'(fill[10:0]))
        continue;
      if (counts_match(c, underflows, overflows, inserts, deletes))
        kept.push_back(c);
    end
    if (kept.size() == 0) begin
      c = candidates[m].size() > 0 ? candidates[m][0] : fresh_candidate(stream_total(m));
      fail($sformatf("member %0d registers FILL %0d UNDERFLOW %0d OVERFLOW %0d INSERT %0d DELETE %0d; scoreboard has %0d left, %0d, %0d, %0d, %0d (%0d readings)",
                     m, fill[10:0], underflows, overflows, inserts, deletes, stream_total(m) - c.p, c.underflows,
                     c.overflows, c.inserts, c.deletes, candidates[m].size()));
    end else begin
      candidates[m] = kept;
      checks++;
    end
  endtask

  task automatic check_all_members();
    for (int m = 0; m < MEMBERS; m++)
      check_member(m);
  endtask

  // -1 leaves a field unjudged, and a state of HUNT_OR_FILLING takes either
  localparam int HUNT_OR_FILLING = -2;

  task automatic check_group(int g, int wanted_state, int reference, int found, int losses = 0);
    logic [31:0] value;
    bit state_ok;
    read_register(group_address(g, GROUP_STATUS), value);
    state_ok = (wanted_state == -1) || (wanted_state == HUNT_OR_FILLING && (value[1:0] == 2'd1 || value[1:0] == 2'd2))
               || (wanted_state >= 0 && value[1:0] == 2'(wanted_state));
    check(state_ok && (reference < 0 || value[6:4] == 3'(reference)) && (found < 0 || value[15:8] == 8'(found))
          && value[31:16] == 0 && value[7] == 0 && value[3:2] == 0,
          $sformatf("group %0d GROUP_STATUS reads %h, expected state %0d, reference %0d, found %0h", g, value,
                    wanted_state, reference, found));
    read_register(group_address(g, GROUP_LOSS_COUNT), value);
    check(losses < 0 ? value != 0 : value == 32'(losses),
          $sformatf("group %0d GROUP_LOSS_COUNT reads %0d, expected %s", g, value, losses < 0 ? "some" : $sformatf("%0d", losses)));
  endtask

  // every group against the bench's own view: state, reference, members found and losses
  int expected_group_losses[8];   // -1 for at least one

  task automatic check_all_groups();
    logic [7:0] members;
    bit lost;
    bit released;
    for (int g = 0; g < n_groups; g++) begin
      members = 0;
      lost = 0;
      released = 1;
      for (int m = 0; m < MEMBERS; m++)
        if (member_grouped(m) && cfg_group[m] == g) begin
          members[m] = 1;
          lost |= state[m] == ST_LOST;
          released &= state[m] == ST_RUN && offset_known[m];
        end
      if (members == 0)
        check_group(g, 0, -1, 0, expected_group_losses[g]);
      else if (lost)
        check_group(g, -1, -1, -1, expected_group_losses[g]);
      else if (released)
        check_group(g, 3, group_reference[g], members, expected_group_losses[g]);
      else
        check_group(g, HUNT_OR_FILLING, -1, -1, expected_group_losses[g]);
    end
  endtask

  // every writable field against the register mirror
  task automatic check_configuration();
    expect_register(ADDRESS_OH_SPACING, cfg_oh_spacing, "OH_SPACING");
    expect_register(ADDRESS_MF_LENGTH, cfg_mf_length, "MF_LENGTH");
    expect_register(ADDRESS_MAX_SKEW, cfg_max_skew, "MAX_SKEW");
    for (int m = 0; m < MEMBERS; m++) begin
      expect_register(member_address(m, MEMBER_CTRL), member_ctrl_value(m), $sformatf("member %0d MEMBER_CTRL", m));
      expect_register(member_address(m, FILL_SETPOINT), cfg_setpoint[m], $sformatf("member %0d FILL_SETPOINT", m));
      expect_register(member_address(m, FILL_WINDOW), cfg_window[m], $sformatf("member %0d FILL_WINDOW", m));
    end
  endtask

  // RUN: WORKLOAD
  // DR-5: 69% traffic for the power window, then a saturated phase from fills at their setpoints
  localparam int POWER_CYCLES = 4000;
  localparam int SATURATED_CYCLES = 2000;

  task automatic run_workload();
    logic [31:0] fill;
    int pairs[MEMBERS];
    int target;
    int first_pull;
    int least;
    real figure;
    reset_streams(20461, 256, 150, 0);
    start_traffic(TRAFFIC_RANDOM, 69, 69);
    $display("FIGURE power_start_ns %0.3f", $realtime);
    wait_core(POWER_CYCLES);
    $display("FIGURE power_end_ns %0.3f", $realtime);
    drain(8'hFF);
    check_all_members();

    // fills to their setpoints with data blocks only
    for (int m = 0; m < MEMBERS; m++) begin
      stream_no_idle[m] = 1;
      read_register(member_address(m, FILL), fill);
      pairs[m] = (cfg_setpoint[m] - int'(fill[10:0]) + 1) / 2;
      target = int'(fill[10:0]) + 2 * pairs[m];
      if (target != cfg_setpoint[m])
        set_setpoint(m, target, cfg_window[m]);
    end
    for (int m = 0; m < MEMBERS; m++)
      set_rx(m, TRAFFIC_COUNT, pairs[m]);
    wait_core(60);
    check_all_members();

    // saturated phase
    wait_core(1);
    all_rx(TRAFFIC_ALL);
    all_pulls(TRAFFIC_ALL);
    first_pull = core_cycle + 2;
    measure_first = first_pull + PULL_LATENCY;
    measure_last = measure_first + SATURATED_CYCLES - 1;
    for (int m = 0; m < MEMBERS; m++)
      non_idle_blocks[m] = 0;
    wait_core(SATURATED_CYCLES);
    stop_traffic();
    wait_core(8);
    least = non_idle_blocks[0];
    for (int m = 1; m < MEMBERS; m++)
      if (non_idle_blocks[m] < least)
        least = non_idle_blocks[m];
    figure = real'(least) / real'(SATURATED_CYCLES);
    $display("FIGURE blocks_per_cycle %0.4f", figure);
    check(figure >= 2.0, $sformatf("saturated throughput %0.4f blocks per cycle is below 2.0", figure));
    drain(8'hFF);
    $display("workload: %0d power cycles at 69%%, %0d saturated cycles, least member %0d non-idle blocks",
             POWER_CYCLES, SATURATED_CYCLES, least);
  endtask

  // RUN: MODE B
  // DR-7: the core runs from PLL B with PLL A stopped, and a ring reset leaves the core clock running
  task automatic switch_to_b();
    @(core_driven);
    clk_sel = 1'b1;
    core_on_b = 1;
    wait_core(20);
    pll_a_on = 0;
  endtask

  task automatic switch_to_a();
    pll_a_on = 1;
    wait_core(12);
    clk_sel = 1'b0;
    core_on_b = 0;
    wait_core(30);
  endtask

  task automatic run_mode_b();
    reset_streams(20461, 256, 150, 0);
    write_register(ADDRESS_SCRATCH, 32'h0B0B_0001);
    start_traffic(TRAFFIC_RANDOM, 69, 69);
    wait_core(600);
    drain(8'hFF);
    check_all_members();

    switch_to_b();
    start_traffic(TRAFFIC_RANDOM, 63, 63);
    wait_core(800);
    ring_reset(25, ring_node_id);
    wait_core(4);
    expect_register(ADDRESS_SCRATCH, 32'h0B0B_0001, "SCRATCH after a ring reset");
    wait_core(800);
    drain(8'hFF);
    check_all_members();

    switch_to_a();
    start_traffic(TRAFFIC_RANDOM, 69, 69);
    wait_core(600);
    drain(8'hFF);
    expect_register(ADDRESS_SCRATCH, 32'h0B0B_0001, "SCRATCH after two clock switches");
    $display("mode_b: traffic in A, B (PLL A stopped, ring reset in traffic) and A again");
  endtask

  // RUN: CROSSBAR
  localparam int ROTATION_CYCLES = 250;
  bit compare_zero_one = 0;

  always @(core_sample)
    if (compare_zero_one && outputs_checked && !finished)
      check(tx_valid[0] == tx_valid[1] && (!tx_valid[0] || tx_data[131:0] == tx_data[263:132]),
            "members 0 and 1 on one ingress do not deliver the same blocks in the same cycle");

  task automatic remap(int m, int ingress);
    foreach (candidates[m][i])
      candidates[m][i].switched = 0;
    map_old[m] = cfg_ingress[m];
    map_window[m] = 1;
    cfg_ingress[m] = ingress;
    write_member_ctrl(m);
    wait_core(8 + 4);
    map_window[m] = 0;
  endtask

  task automatic run_crossbar();
    int map[MEMBERS] = '{3, 3, 0, 1, 7, 6, 5, 4};
    reset_streams(20461, 256, 150, 1);
    rx_common = 1;
    // a group number of N_GROUPS or more leaves member 7 outside every group
    if (n_groups < 8) begin
      cfg_in_group[7] = 1;
      cfg_group[7] = 7;
    end
    for (int m = 0; m < MEMBERS; m++) begin
      cfg_ingress[m] = map[m];
      write_member_ctrl(m);
      expected_oh_errors[m] = 0;
    end
    refill();
    all_rx(TRAFFIC_RANDOM, 69, 100);
    set_pull(0, TRAFFIC_RANDOM, 69, 100);
    for (int m = 1; m < MEMBERS; m++)
      copy_pull(m, 0, 0);
    compare_zero_one = 1;
    wait_core(1500);

    // remaps in traffic
    remap(4, 2);
    remap(6, 0);
    wait_core(600);
    compare_zero_one = 0;
    remap(1, 1);
    remap(5, 5);
    wait_core(600);

    // each member moves to the ingress numbered as its complement, so that every select bit of every egress takes
    // both values between this run and the plain map of the others
    for (int m = 0; m < MEMBERS; m++)
      remap(m, m ^ 7);
    wait_core(400);
    drain(8'hFF);

    // rotation through every ingress
    // The ingress lanes carry their own valid patterns and data, so that an egress bit taken from any other lane,
    // or merged with it, changes a delivered block. The map is changed with traffic stopped.
    rx_common = 0;
    for (int turn = 1; turn <= MEMBERS; turn++) begin
      quiesce();
      for (int m = 0; m < MEMBERS; m++) begin
        cfg_ingress[m] = (m + turn) % MEMBERS;
        write_member_ctrl(m);
      end
      wait_core(12);
      start_traffic(TRAFFIC_RANDOM, 69, 69);
      wait_core(ROTATION_CYCLES);
    end
    drain(8'hFF);
    check_all_members();
    for (int i = 0; i < MEMBERS; i++)
      check(int'(stream_index[i]) < stream_spacing, "bench: an ingress reached its second overhead block in the crossbar run");
    $display("crossbar: permutation with members 0 and 1 on ingress 3, twelve remaps in traffic, every egress on every ingress");
  endtask

  // RUN: ALIGN
  // DR-1 and DR-2: hunts from an arbitrary start, with skews of 0 and 880 blocks, one started between starts, and
  // leads that hold up to 26 overhead blocks
  task automatic join_group(int m, int g);
    cfg_in_group[m] = 1;
    cfg_group[m] = g;
    write_member_ctrl(m);
  endtask

  task automatic wait_released(logic [7:0] members, int limit);
    int waited;
    bit held;
    waited = 0;
    do begin
      wait_core(50);
      waited += 50;
      held = 0;
      for (int m = 0; m < MEMBERS; m++)
        held |= members[m] && state[m] == ST_HUNT;
    end while (held && waited < limit);
    check(!held, $sformatf("members %b are not released", members));
  endtask

  // the lead of every member over its reference, as the applied skews give it
  task automatic expect_leads(int g, int reference, int leads[MEMBERS], logic [7:0] members);
    check(group_reference[g] == reference,
          $sformatf("group %0d: the bench finds member %0d as the reference, the skews make it member %0d", g,
                    group_reference[g], reference));
    for (int m = 0; m < MEMBERS; m++)
      if (members[m])
        check(offset_known[m] && expected_offset[m] == leads[m],
              $sformatf("group %0d: member %0d left on a multiframe start %0d blocks ahead of its reference, the skews give %0d",
                        g, m, expected_offset[m], leads[m]));
  endtask

  task automatic run_align();
    int releases[2];
    int leads[MEMBERS] = '{default: 0};
    reset_streams(128, 16, 150, 0);
    set_frames(128, 16);
    stream_lag[3] = 880;
    stream_lag[6] = 1;
    rx_common = 1;

    // group 0 on members 0, 6 and 7 with their multiframe starts in one pair, so member 0 is the reference by the
    // tie rule, and member 6, whose start is block 1 of that pair, trails it by one block
    join_group(0, 0);
    join_group(6, 0);
    join_group(7, 0);
    restart_member(0, ST_HUNT, 1);
    restart_member(6, ST_HUNT, 1);
    restart_member(7, ST_HUNT, 1);
    group_same_pulls[0] = 1;
    group_same_pulls[1] = 1;
    refill();
    all_rx(TRAFFIC_RATIO, 69, 100);
    all_pulls(TRAFFIC_RANDOM, 69, 100);
    set_pull(0, TRAFFIC_RATIO, 69, 100);
    copy_pull(6, 0, 0);
    copy_pull(7, 0, 0);
    copy_pull(1, 0, 0);
    copy_pull(3, 0, 0);

    // group 1 on members 1 and 3 hunts after member 1's multiframe start and before member 3's
    while (stream_index[1] < 2200)
      wait_core(10);
    set_pull(1, TRAFFIC_OFF);
    set_pull(3, TRAFFIC_OFF);
    wait_core(8);
    restart_member(1, ST_HUNT, 1);
    restart_member(3, ST_HUNT, 1);
    join_group(1, 1);
    join_group(3, 1);
    check(stream_index[1] < 2928, "bench: group 1 joined after member 3's multiframe start");
    copy_pull(1, 0, 0);
    copy_pull(3, 0, 0);

    wait_released(8'hCB, 8000);
    wait_core(1600);
    quiesce();
    leads[1] = 880;
    leads[6] = -1;
    expect_leads(0, 0, leads, 8'hC1);
    expect_leads(1, 3, leads, 8'h0A);
    check_group(0, 3, 0, 8'hC1);
    check_group(1, 3, 3, 8'h0A);
    check_all_members();

    // a member that changes group sends both groups back to hunt, and a group left empty is empty
    releases[0] = release_cycle[0];
    releases[1] = release_cycle[1];
    foreach (cfg_in_group[m])
      if (member_grouped(m))
        restart_member(m, ST_HUNT, 1);
    join_group(7, 1);
    check_group(0, 1, -1, 0);
    check_group(1, 1, -1, 0);
    cfg_in_group[0] = 0;
    write_member_ctrl(0);
    cfg_in_group[6] = 0;
    write_member_ctrl(6);
    check_group(0, 0, -1, 0);

    // members 0 and 6 left a hunting group with empty queues while traffic was stopped, so their streams begin
    // with the next pair
    restart_member(0, ST_RUN, 1);
    restart_member(6, ST_RUN, 1);

    // every member in one group, first with the starts of ingress 6 on block 1 and of the others on block 0 of
    // their pairs, then with every lag one block longer, which moves each start to the other block
    hunt_all(0, 3, 0);
    for (int i = 0; i < MEMBERS; i++)
      expected_oh_errors[i] += 1;
    hunt_all(1, 3, 1);
    hunt_in_edits();
    hold_very_deep();
    $display("align: group 0 skews 0 and 1 released at pull %0d, group 1 skew 880 released at pull %0d, then regrouped, then all members twice with starts on either block, then %0d moves in traffic, then insertions with leads of 10 to 24 overhead periods",
             releases[0], releases[1], FLUSH_TRIALS);
  endtask

  task automatic group_pulls();
    set_pull(0, TRAFFIC_RATIO, 69, 100);
    for (int m = 1; m < MEMBERS; m++)
      copy_pull(m, 0, 0);
  endtask

  task automatic wait_stream(int index);
    while (int'(stream_index[0]) < index)
      wait_core(1);
  endtask

  // GROUP_STATUS is read with the receive side stopped once the early members have found their starts, and again
  // once the late member has found its start but holds too few blocks for a release
  // A shift lengthens every lag once the hunt has begun. Shifting a locked group would move the frames of a skewed
  // member at another point of its multiframe than those of the others, which is a loss of alignment.
  task automatic hunt_all(int g, int late, int shift);
    int frame_blocks;
    int start;
    int last_early;
    int leads[MEMBERS];
    frame_blocks = stream_spacing * stream_mf_length;
    for (int i = 1; i < MEMBERS; i++)
      check(stream_index[i] == stream_index[0], "bench: the ingress streams have drifted apart");
    start = ((int'(stream_index[0]) - stream_lag[0] + 700) / frame_blocks + 1) * frame_blocks;

    // hunt from a point past the last start of every ingress and more than one frame before the next
    refill();
    all_rx(TRAFFIC_RATIO, 69, 100);
    group_pulls();
    wait_stream(start + stream_lag[0] - 600);
    stop_traffic();
    wait_core(12);
    for (int m = 0; m < MEMBERS; m++) begin
      restart_member(m, ST_HUNT, 1);
      join_group(m, g);
    end
    group_reference[g] = -1;
    group_same_pulls[g] = 1;
    same_cycle_checked[g] = 0;
    for (int i = 0; i < MEMBERS; i++)
      stream_shift[i] = shift;
    all_rx(TRAFFIC_RATIO, 69, 100);
    group_pulls();
    for (int i = 0; i < MEMBERS; i++)
      while (stream_shift[i] != 0)
        wait_core(1);
    last_early = 0;
    for (int i = 0; i < MEMBERS; i++)
      if (i != late && stream_lag[i] > last_early)
        last_early = stream_lag[i];

    wait_stream(start + last_early + 2);
    all_rx(TRAFFIC_OFF);
    wait_core(12);
    check(int'(stream_index[0]) < start + stream_lag[late], "bench: the late member's start was sent too early");
    check_group(g, 1, -1, 8'hFF & ~(8'h1 << late));

    all_rx(TRAFFIC_RATIO, 69, 100);
    wait_stream(start + stream_lag[late] + 2);
    all_rx(TRAFFIC_OFF);
    wait_core(12);
    check(int'(stream_index[0]) < start + stream_lag[late] + 40, "bench: the reference took too many blocks");
    check_group(g, 2, late, 8'hFF);

    all_rx(TRAFFIC_RATIO, 69, 100);
    wait_released(8'hFF, 3000);
    wait_core(400);
    quiesce();
    for (int m = 0; m < MEMBERS; m++)
      leads[m] = stream_lag[late] - stream_lag[m];
    expect_leads(g, late, leads, 8'hFF);
    check_group(g, 3, late, 8'hFF);
    check_all_members();
  endtask

  // REGROUPING
  // Group 0 takes the members given and group 1 every other member. Both groups hunt from empty queues on new
  // frames with isolated idles. The members of group 0, and any member that the scoreboard lost track of, start
  // from cleared counters.
  task automatic regroup(logic [7:0] first_group, int spacing, int mf_length, int idle_pm);
    int cleared[4] = '{UNDERFLOW_COUNT, INSERT_COUNT, DELETE_COUNT, LOSS_COUNT};
    bit fresh[MEMBERS];
    int group;
    quiesce();
    reset_streams(spacing, mf_length, idle_pm, 0);
    stream_isolated = 1;
    rx_common = 1;
    set_frames(spacing, mf_length);

    // membership
    for (int m = 0; m < MEMBERS; m++) begin
      fresh[m] = first_group[m] || state[m] == ST_LOST;
      restart_member(m, ST_HUNT, !fresh[m]);
      expected_oh_errors[m] = -1;
      insert_allowed[m] = 0;
      delete_allowed[m] = 0;
      net_edits[m] = 0;
    end
    for (int m = 0; m < MEMBERS; m++) begin
      group = first_group[m] ? 0 : 1;
      if (!cfg_in_group[m] || cfg_group[m] != group)
        join_group(m, group);
    end

    // counters
    for (int m = 0; m < MEMBERS; m++)
      if (fresh[m])
        foreach (cleared[i])
          write_member(m, cleared[i], 0);
    write_register(group_address(0, GROUP_LOSS_COUNT), 0);
    expected_group_losses[0] = 0;
    for (int g = 0; g < 2; g++) begin
      group_reference[g] = -1;
      group_same_pulls[g] = 1;
      same_cycle_checked[g] = 0;
    end
  endtask

  // lags that put ingress i at block start - extra[i] of its multiframe, for a hunt begun with the traffic stopped
  task automatic place_streams(int start, int extra[MEMBERS]);
    for (int i = 0; i < MEMBERS; i++)
      stream_lag[i] = int'(stream_index[i]) - start + extra[i];
  endtask

  // The first overhead blocks on new frames meet the old spacing. Once both groups are released, every monitor
  // has seen a whole multiframe of the new frames, so its count is cleared and judged again.
  task automatic clear_overhead_errors();
    for (int m = 0; m < MEMBERS; m++) begin
      write_member(m, OH_ERROR_COUNT, 0);
      expected_oh_errors[m] = 0;
    end
  endtask

  // HUNTS IN EDITS
  // Group 0 is held above its window, so it deletes every few pulls, while member 3 moves between groups 0 and
  // 1 in traffic. Each move flushes the queues of both groups, and the write comes one cycle later in each trial
  // so that the flush meets pulls answered in every way.
  localparam int FLUSH_TRIALS = 28;

  // every ingress a few blocks past its multiframe start
  function automatic bit past_starts(int first, int last);
    int position;
    for (int i = 0; i < MEMBERS; i++) begin
      position = positive_mod(int'(stream_index[i]) - stream_lag[i], stream_spacing * stream_mf_length);
      if (position < first || position > last)
        return 0;
    end
    return 1;
  endfunction

  // the old and the new group of member m hunt from the flush that the write causes
  task automatic move_in_traffic(int m, int g);
    for (int i = 0; i < MEMBERS; i++)
      if (member_grouped(i) && (cfg_group[i] == g || cfg_group[i] == cfg_group[m])) begin
        hunt_pending[i] = 1;
        hunt_from[i] = stream_total(i);
        release_cycle[i] = -1;
        overhead_log_count[i].delete();
        overhead_log_block[i].delete();
      end
    same_cycle_checked[cfg_group[m]] = 0;
    same_cycle_checked[g] = 0;
    join_group(m, g);
  endtask

  // UNDERFLOW_COUNT, INSERT_COUNT and DELETE_COUNT against what left on tx_data, with traffic stopped. After a
  // mismatch the readings take the register values, so that each trial is judged on its own.
  task automatic expect_edit_counts(int m, string when);
    logic [31:0] fill;
    logic [31:0] underflows;
    logic [31:0] inserts;
    logic [31:0] deletes;
    candidate_t c;
    candidate_t kept[$];
    if (state[m] != ST_RUN)
      return;
    read_register(member_address(m, FILL), fill);
    read_register(member_address(m, UNDERFLOW_COUNT), underflows);
    read_register(member_address(m, INSERT_COUNT), inserts);
    read_register(member_address(m, DELETE_COUNT), deletes);
    foreach (candidates[m][i])
      if (stream_total(m) - candidates[m][i].p == int'(fill[10:0]))
        kept.push_back(candidates[m][i]);
    if (kept.size() == 0) begin
      fail($sformatf("member %0d %s: FILL reads %0d, the scoreboard has %0d blocks left", m, when, fill[10:0],
                     stream_total(m) - lowest_position(m)));
      return;
    end
    candidates[m] = kept;
    foreach (kept[i])
      if (counter_value(kept[i].underflows) == int'(underflows) && counter_value(kept[i].inserts) == int'(inserts)
          && counter_value(kept[i].deletes) == int'(deletes)) begin
        checks++;
        return;
      end
    c = kept[0];
    fail($sformatf("member %0d %s: DELETE_COUNT %0d, INSERT_COUNT %0d, UNDERFLOW_COUNT %0d, while tx_data carried %0d deletions, %0d insertions and %0d underflows; every edit and underflow counts an event",
                   m, when, deletes, inserts, underflows, c.deletes, c.inserts, c.underflows));
    foreach (candidates[m][i]) begin
      candidates[m][i].underflows = int'(underflows);
      candidates[m][i].inserts = int'(inserts);
      candidates[m][i].deletes = int'(deletes);
    end
  endtask

  task automatic hunt_in_edits();
    int extra[MEMBERS] = '{0, 3, 6, 2, 0, 5, 1, 4};
    regroup(8'h07, 96, 4, 333);
    place_streams(250, extra);
    for (int m = 0; m < MEMBERS; m++) begin
      set_setpoint(m, 12, 4);
      delete_allowed[m] = 1;
    end
    all_rx(TRAFFIC_RATIO, 75, 100);
    group_pulls();
    wait_released(8'hFF, 3000);
    clear_overhead_errors();

    // moves, each judged on its own
    for (int trial = 0; trial < FLUSH_TRIALS; trial++) begin
      while (!past_starts(8, 40))
        wait_core(1);
      wait_core(trial);
      move_in_traffic(3, trial % 2 == 0 ? 0 : 1);
      wait_released(8'hFF, 2000);
      wait_core(100);

      quiesce();
      for (int m = 0; m < 4; m++)
        expect_edit_counts(m, $sformatf("after a move written %0d cycles into a multiframe", trial));
      all_rx(TRAFFIC_RATIO, 75, 100);
      group_pulls();
    end
    quiesce();
  endtask

  // RUN: ALIGN HOLD
  // DR-3 and DR-4: a released group under a rate offset, with pulls that differ and each member in turn without idles.
  // The overhead spacing is odd, so overhead blocks fall on every position of a buffer word.
  localparam int HOLD_MEMBERS = 7;

  // the group members copy the pulls of one source member, each with its own delay
  task automatic hold_pulls(int source, int delays[MEMBERS], logic [7:0] members = 8'h7F);
    all_pulls(TRAFFIC_RANDOM, 69, 100);
    set_pull(source, TRAFFIC_RATIO, 69, 100);
    for (int m = 0; m < MEMBERS; m++)
      if (members[m] && m != source)
        copy_pull(m, source, delays[m]);
  endtask

  task automatic run_align_hold();
    logic [31:0] deletes[HOLD_MEMBERS];
    logic [31:0] inserts[MEMBERS];
    logic [31:0] fewest;
    logic [31:0] most;
    int leads[MEMBERS] = '{default: 0};
    int lags[HOLD_MEMBERS] = '{0, 11, 23, 17, 35, 40, 29};
    reset_streams(65, 8, 200, 0);
    set_frames(65, 8);
    rx_common = 1;

    // members 0 to 6 in group 0, where member 5 trails the others and is the reference
    for (int m = 0; m < HOLD_MEMBERS; m++) begin
      stream_lag[m] = lags[m];
      join_group(m, 0);
      restart_member(m, ST_HUNT, 1);
      delete_allowed[m] = 1;
      leads[m] = 40 - lags[m];
    end
    refill();
    all_rx(TRAFFIC_RATIO, 70, 100);
    hold_pulls(5, '{0, 1, 3, 2, 1, 0, 2, 0});

    wait_released(8'h7F, 4000);
    wait_core(1200);
    for (int m = 0; m < HOLD_MEMBERS; m++) begin
      stream_no_idle[m] = 1;
      wait_core(250);
      stream_no_idle[m] = 0;
    end

    // with a single allowed idle in each overhead period every member is ready for part of each period, so the
    // group must go on ordering edits
    quiesce();
    for (int m = 0; m < HOLD_MEMBERS; m++)
      read_register(member_address(m, DELETE_COUNT), deletes[m]);
    for (int i = 0; i < MEMBERS; i++)
      stream_sparse[i] = 1;
    all_rx(TRAFFIC_RATIO, 70, 100);
    hold_pulls(5, '{0, 1, 3, 2, 1, 0, 2, 0});
    wait_core(800);
    for (int i = 0; i < MEMBERS; i++)
      stream_sparse[i] = 0;
    quiesce();
    for (int m = 0; m < HOLD_MEMBERS; m++) begin
      read_register(member_address(m, DELETE_COUNT), most);
      check(most > deletes[m], $sformatf("member %0d made no edit while each overhead period held one allowed idle", m));
    end
    all_rx(TRAFFIC_RATIO, 70, 100);
    hold_pulls(5, '{0, 1, 3, 2, 1, 0, 2, 0});
    wait_core(800);

    // equal rates before the counts are read
    all_rx(TRAFFIC_RATIO, 69, 100);
    wait_core(400);
    quiesce();
    expect_leads(0, 5, leads, 8'h7F);
    check_group(0, 3, 5, 8'h7F);
    check_all_members();

    // One edit is outstanding at most, so the members' counts differ by one at most. The 1% rate offset gives
    // some 80 surplus blocks over the phase, so a group that stops ordering edits shows as fewer than 20.
    for (int m = 0; m < HOLD_MEMBERS; m++)
      read_register(member_address(m, DELETE_COUNT), deletes[m]);
    fewest = deletes[0];
    most = deletes[0];
    foreach (deletes[m]) begin
      fewest = (deletes[m] < fewest) ? deletes[m] : fewest;
      most = (deletes[m] > most) ? deletes[m] : most;
    end
    check(fewest >= 20 && most <= fewest + 1,
          $sformatf("group edits differ or are too few: DELETE_COUNT %0d %0d %0d %0d %0d %0d %0d", deletes[0], deletes[1],
                    deletes[2], deletes[3], deletes[4], deletes[5], deletes[6]));

    // an underflow after release breaks alignment, so the group counts a loss and hunts again. The reference is
    // pulled on every cycle until it runs empty, which keeps the streams in step for the next hunt.
    for (int m = 0; m < HOLD_MEMBERS; m++)
      state[m] = ST_LOST;
    expected_group_losses[0] = -1;
    all_rx(TRAFFIC_RATIO, 70, 100);
    hold_pulls(0, '{default: 0});
    set_pull(5, TRAFFIC_ALL);
    wait_core(150);
    copy_pull(5, 0, 0);
    wait_core(250);
    quiesce();
    check_group(0, -1, -1, -1, -1);

    // fresh hunts from cleared counters: member 5 alone in group 0, the others in group 1 with member 4 as reference
    for (int m = 0; m < HOLD_MEMBERS; m++) begin
      write_member(m, UNDERFLOW_COUNT, 0);
      write_member(m, INSERT_COUNT, 0);
      write_member(m, DELETE_COUNT, 0);
    end
    for (int m = 0; m < HOLD_MEMBERS; m++) begin
      if (m != 5)
        join_group(m, 1);
      leads[m] = (m == 5) ? 0 : 35 - lags[m];
    end
    for (int m = 0; m < HOLD_MEMBERS; m++)
      restart_member(m, ST_HUNT, 0);
    refill();
    all_rx(TRAFFIC_RATIO, 69, 100);
    hold_pulls(4, '{3, 0, 1, 2, 0, 0, 2, 0});
    wait_released(8'h7F, 4000);
    wait_core(600);
    quiesce();
    expect_leads(0, 5, leads, 8'h20);
    expect_leads(1, 4, leads, 8'h5F);
    check_all_members();
    check_all_groups();

    // members 5 and 7 join group 1, member 5 as its reference, and group 0 is left empty. Member 7 then goes
    // without idles, and the group is taken below its window so that it inserts.
    join_group(5, 1);
    join_group(7, 1);
    for (int m = 0; m < MEMBERS; m++) begin
      write_member(m, UNDERFLOW_COUNT, 0);
      write_member(m, INSERT_COUNT, 0);
      write_member(m, DELETE_COUNT, 0);
      leads[m] = 40 - stream_lag[m];
      restart_member(m, ST_HUNT, 0);
      delete_allowed[m] = 1;
    end
    refill();
    all_rx(TRAFFIC_RATIO, 70, 100);
    hold_pulls(5, '{2, 0, 3, 1, 0, 0, 1, 3}, 8'hFF);
    wait_released(8'hFF, 4000);
    wait_core(600);
    stream_no_idle[7] = 1;
    wait_core(300);
    stream_no_idle[7] = 0;

    // a pause in the input takes the reference under its window, and any ordered deletion is made meanwhile,
    // so that from then on the bench allows insertions alone
    all_rx(TRAFFIC_OFF);
    wait_core(40);
    for (int m = 0; m < MEMBERS; m++) begin
      delete_allowed[m] = 0;
      insert_allowed[m] = 1;
    end
    all_rx(TRAFFIC_RATIO, 66, 100);
    wait_core(900);
    all_rx(TRAFFIC_RATIO, 69, 100);
    wait_core(300);
    quiesce();
    expect_leads(1, 5, leads, 8'hFF);
    for (int m = 0; m < MEMBERS; m++)
      read_register(member_address(m, INSERT_COUNT), inserts[m]);
    fewest = inserts[0];
    most = inserts[0];
    foreach (inserts[m]) begin
      fewest = (inserts[m] < fewest) ? inserts[m] : fewest;
      most = (inserts[m] > most) ? inserts[m] : most;
    end
    check(fewest > 0 && most <= fewest + 1,
          $sformatf("group inserts differ or are missing: INSERT_COUNT %0d %0d %0d %0d %0d %0d %0d %0d", inserts[0], inserts[1],
                    inserts[2], inserts[3], inserts[4], inserts[5], inserts[6], inserts[7]));

    // group edits at low fill, with a deep queue and under pull skew
    hold_low_fill();
    hold_setpoint_raise();
    hold_deep_queue();
    hold_near_idle();
    hold_pull_skew();
    $display("align_hold: %0d group deletions on each member, a loss of alignment by underflow, three more hunts, then insertions at a fill of 16, after a setpoint raise, with a member five overhead periods deep, with idles close behind the overhead blocks and with members pulled on their own credits",
             deletes[5]);
  endtask

  // GROUP EDITS AT LOW FILL
  localparam int RELEASE_DELETE_CYCLES = 150;
  localparam int LOW_FILL_CYCLES = 3000;
  localparam int RAISE_SETTLE_CYCLES = 400;
  localparam int RAISE_CYCLES = 2000;
  localparam int DEEP_QUEUE_CYCLES = 3600;
  localparam int NEAR_IDLE_CYCLES = 3000;

  task automatic expect_no_underflow(logic [7:0] members, string why);
    logic [31:0] value;
    for (int m = 0; m < MEMBERS; m++)
      if (members[m]) begin
        read_register(member_address(m, UNDERFLOW_COUNT), value);
        check(value == 0, $sformatf("member %0d UNDERFLOW_COUNT reads %0d: %s", m, value, why));
      end
  endtask

  // Three members skewed by up to 47 blocks at a setpoint of 16 are pulled on 69% of cycles against 68.3% for
  // the input, so that the group must insert while each member holds only a few words. The reference holds
  // some 24 blocks at the release, which is above this window, so the group deletes first. Those deletions are
  // made well before the fill falls under the window, and the bench then allows insertions alone.
  task automatic hold_low_fill();
    logic [31:0] inserts;
    logic [31:0] fill;
    int extra[MEMBERS] = '{0, 23, 47, 0, 0, 0, 0, 0};
    int leads[MEMBERS] = '{47, 24, 0, 0, 0, 0, 0, 0};
    regroup(8'h07, 96, 4, 333);
    place_streams(250, extra);
    for (int m = 0; m < 3; m++) begin
      set_setpoint(m, 16, 4);
      delete_allowed[m] = 1;
    end
    for (int m = 3; m < MEMBERS; m++)
      insert_allowed[m] = 1;
    all_rx(TRAFFIC_RATIO, 683, 1000);
    group_pulls();
    wait_released(8'hFF, 3000);

    // deletions after the release, then insertions
    wait_core(RELEASE_DELETE_CYCLES);
    for (int m = 0; m < 3; m++) begin
      delete_allowed[m] = 0;
      insert_allowed[m] = 1;
    end
    expect_leads(0, 2, leads, 8'h07);
    clear_overhead_errors();
    wait_core(LOW_FILL_CYCLES);

    quiesce();
    read_register(member_address(2, INSERT_COUNT), inserts);
    read_register(member_address(2, FILL), fill);
    check(inserts > 0 && fill[10:0] >= 8,
          $sformatf("group 0 at setpoint 16, window 4: reference INSERT_COUNT %0d, FILL %0d; the group must insert while the reference's fill is under 12",
                    inserts, fill[10:0]));
    expect_no_underflow(8'h07, "a group under its window must insert before its members run empty");
    check_group(0, 3, 2, 8'h07);
    for (int m = 0; m < 3; m++) begin
      check_member(m);
      set_setpoint(m, 64, 16);
    end
  endtask

  // A one-member group at setpoint 12 deletes down to its window at equal rates. A short pause in the input
  // then leaves it at a fill of about 11, and its setpoint is raised to 64.
  task automatic hold_setpoint_raise();
    logic [31:0] earlier;
    logic [31:0] inserts;
    logic [31:0] fill;
    int extra[MEMBERS] = '{default: 0};
    regroup(8'h01, 96, 4, 333);
    place_streams(250, extra);
    set_setpoint(0, 12, 4);
    delete_allowed[0] = 1;
    for (int m = 1; m < MEMBERS; m++)
      insert_allowed[m] = 1;
    all_rx(TRAFFIC_RATIO, 69, 100);
    group_pulls();
    wait_released(8'hFF, 3000);
    clear_overhead_errors();
    wait_core(RAISE_SETTLE_CYCLES);

    // fill of about 11
    delete_allowed[0] = 0;
    insert_allowed[0] = 1;
    all_rx(TRAFFIC_OFF);
    wait_core(4);
    all_rx(TRAFFIC_RATIO, 69, 100);
    wait_core(RAISE_SETTLE_CYCLES);

    // setpoint raise
    read_register(member_address(0, INSERT_COUNT), earlier);
    set_setpoint(0, 64, 16);
    wait_core(RAISE_CYCLES);

    quiesce();
    read_register(member_address(0, INSERT_COUNT), inserts);
    read_register(member_address(0, FILL), fill);
    check(inserts > earlier && fill[10:0] >= 40,
          $sformatf("group 0 after its setpoint went from 12 to 64 at equal rates: INSERT_COUNT %0d, %0d before, FILL %0d; the group must insert until the fill reaches 48",
                    inserts, earlier, fill[10:0]));
    check_group(0, 3, 0, 8'h01);
    check_member(0);
  endtask

  // Member 1 leads member 0 by 58 blocks, so at the default setpoint it holds more than five overhead periods
  // of 24 blocks. The pulls are high on 70% of cycles against 69% for the input.
  task automatic hold_deep_queue();
    logic [31:0] inserts;
    int extra[MEMBERS] = '{58, 0, 0, 0, 0, 0, 0, 0};
    int leads[MEMBERS] = '{0, 58, 0, 0, 0, 0, 0, 0};
    regroup(8'h03, 24, 4, 429);
    place_streams(50, extra);
    for (int m = 0; m < 2; m++)
      set_setpoint(m, 64, 16);
    for (int m = 0; m < MEMBERS; m++)
      insert_allowed[m] = 1;
    all_rx(TRAFFIC_RATIO, 69, 100);
    set_pull(0, TRAFFIC_RATIO, 70, 100);
    for (int m = 1; m < MEMBERS; m++)
      copy_pull(m, 0, 0);
    wait_released(8'hFF, 3000);
    expect_leads(0, 0, leads, 8'h03);
    clear_overhead_errors();
    wait_core(DEEP_QUEUE_CYCLES);

    quiesce();
    read_register(member_address(0, INSERT_COUNT), inserts);
    check(inserts > 0, $sformatf("group 0 with a member %0d overhead periods deep: reference INSERT_COUNT %0d; the group must insert while the reference's fill is under 48",
                                 (64 + 58) / 24, inserts));
    expect_no_underflow(8'h03, "a group under its window must insert, however many overhead blocks a member holds");
    check_group(0, 3, 0, 8'h03);
    check_member(0);
    check_member(1);
  endtask

  // Member 6 leads member 5 by 19 blocks at a spacing of 24, so that its queue holds two or three overhead blocks,
  // each of them block 1 of an input pair. Its only idle lies 9 blocks after the overhead block in even frames and
  // 16 blocks after it in odd ones, while member 5 has idles throughout. With a pull on every cycle, the near idle
  // has four blocks ahead of it for only two or three pulls after its overhead block leaves, so an order that
  // counts on it arrives too late. The input runs 2% under the pulls, so the group must insert.
  task automatic hold_near_idle();
    logic [31:0] inserts;
    int extra[MEMBERS] = '{0, 0, 0, 0, 0, 20, 1, 0};
    int leads[MEMBERS] = '{0, 0, 0, 0, 0, 0, 19, 0};
    regroup(8'h60, 24, 4, 333);
    place_streams(50, extra);
    stream_lone_idle[6] = '{9, 16};
    for (int m = 0; m < MEMBERS; m++)
      insert_allowed[m] = 1;
    all_rx(TRAFFIC_RATIO, 98, 100);
    all_pulls(TRAFFIC_ALL);
    wait_released(8'hFF, 3000);
    expect_leads(0, 5, leads, 8'h60);
    clear_overhead_errors();
    wait_core(NEAR_IDLE_CYCLES);

    quiesce();
    for (int m = 5; m < 7; m++) begin
      read_register(member_address(m, INSERT_COUNT), inserts);
      check(inserts > 0, $sformatf("member %0d INSERT_COUNT reads 0 after %0d cycles of pulls 2%% over the input", m,
                                   NEAR_IDLE_CYCLES));
    end
    expect_no_underflow(8'h60, "a group under its window must insert before its members run empty");
    check_group(0, 3, 5, 8'h60);
    check_member(5);
    check_member(6);
  endtask

  // GROUP EDITS UNDER PULL SKEW
  localparam int PULL_SKEW_SETTLE_CYCLES = 2000;
  localparam int PULL_SKEW_CYCLES = 8000;
  localparam int PULL_SKEW_NET_INSERTS = 100;
  localparam int PULL_SKEW_LOWEST_FILL = 40;
  localparam int PULL_SKEW_HIGHEST_FILL = 112;
  localparam int PULL_SKEW_LEAST_SPREAD = 20;
  localparam int FILL_READ_STEP = 200;

  // the lowest and highest FILL of member m, read in traffic
  task automatic watch_fill(int m, int cycles, output int lowest, output int highest);
    logic [31:0] fill;
    int last_cycle;
    lowest = 2047;
    highest = 0;
    last_cycle = core_cycle + cycles;
    while (core_cycle < last_cycle) begin
      wait_core(FILL_READ_STEP);
      read_register(member_address(m, FILL), fill);
      lowest = (int'(fill[10:0]) < lowest) ? int'(fill[10:0]) : lowest;
      highest = (int'(fill[10:0]) > highest) ? int'(fill[10:0]) : highest;
    end
  endtask

  // the most blocks by which a member of the mask has delivered more, and fewer, than member m, and the widest
  // spread between any two
  task automatic watch_skew(int m, logic [7:0] members, int cycles, output int ahead, output int behind,
                            output int widest);
    int most;
    int fewest;
    ahead = 0;
    behind = 0;
    widest = 0;
    repeat (cycles) begin
      wait_core(1);
      most = delivered[m];
      fewest = delivered[m];
      for (int n = 0; n < MEMBERS; n++)
        if (members[n]) begin
          most = (delivered[n] > most) ? delivered[n] : most;
          fewest = (delivered[n] < fewest) ? delivered[n] : fewest;
        end
      ahead = (most - delivered[m] > ahead) ? most - delivered[m] : ahead;
      behind = (delivered[m] - fewest > behind) ? delivered[m] - fewest : behind;
      widest = (most - fewest > widest) ? most - fewest : widest;
    end
  endtask

  // With net_edits set the scoreboard knows only insertions less deletions, so a reading that agrees with FILL,
  // UNDERFLOW_COUNT and that difference takes the register counts.
  task automatic take_edit_counts(int m);
    logic [31:0] fill;
    logic [31:0] underflows;
    logic [31:0] inserts;
    logic [31:0] deletes;
    candidate_t kept[$];
    candidate_t c;
    if (state[m] != ST_RUN)
      return;
    read_register(member_address(m, FILL), fill);
    read_register(member_address(m, UNDERFLOW_COUNT), underflows);
    read_register(member_address(m, INSERT_COUNT), inserts);
    read_register(member_address(m, DELETE_COUNT), deletes);
    foreach (candidates[m][i]) begin
      c = candidates[m][i];
      if (stream_total(m) - c.p == int'(fill[10:0]) && counter_value(c.underflows) == int'(underflows)
          && c.inserts - c.deletes == int'(inserts) - int'(deletes)) begin
        c.inserts = int'(inserts);
        c.deletes = int'(deletes);
        kept.push_back(c);
      end
    end
    c = candidates[m].size() > 0 ? candidates[m][0] : fresh_candidate(stream_total(m));
    check(kept.size() > 0,
          $sformatf("member %0d registers FILL %0d UNDERFLOW %0d INSERT %0d DELETE %0d; scoreboard has %0d left, %0d underflows, %0d insertions less deletions",
                    m, fill[10:0], underflows, inserts, deletes, stream_total(m) - c.p, c.underflows, c.inserts - c.deletes));
    if (kept.size() > 0)
      candidates[m] = kept;
  endtask

  // Each member of group 0 pulls on its own credit of 69.7% against 69% for the input, and from the release on
  // holds its pulls at random, so that the members' delivered counts differ by up to 34 blocks in either order.
  // A hold before the release would carry over into every later count. The other members copy the pulls of group
  // 0's lowest member. A hold of the reference lifts its fill by up to 33 blocks, so the group may delete as well
  // as insert.
  task automatic pull_skew_case(int spacing, logic [7:0] members, int extra[MEMBERS], logic [31:0] seed);
    logic [31:0] inserts[MEMBERS];
    logic [31:0] deletes[MEMBERS];
    logic [31:0] losses;
    int leads[MEMBERS];
    int reference;
    int first;
    int lowest;
    int highest;
    int fewest;
    int most;
    int net;
    int ahead;
    int behind;
    int widest;
    bit tracked;
    regroup(members, spacing, 4, 333);
    place_streams(spacing, extra);
    group_same_pulls[0] = 0;
    reference = -1;
    first = -1;
    for (int m = 0; m < MEMBERS; m++) begin
      insert_allowed[m] = 1;
      delete_allowed[m] = 1;
      net_edits[m] = 1;
      if (members[m] && first < 0)
        first = m;
      if (members[m] && (reference < 0 || extra[m] > extra[reference]))
        reference = m;
    end
    for (int m = 0; m < MEMBERS; m++)
      leads[m] = members[m] ? extra[reference] - extra[m] : 0;

    // own credits
    all_rx(TRAFFIC_RATIO, 69, 100);
    for (int m = 0; m < MEMBERS; m++)
      if (members[m])
        set_credit_pull(m, 697, 1000, mix(seed + 32'(m)));
      else
        copy_pull(m, first, 0);
    wait_released(8'hFF, 3000);
    credit_holds = 1;
    expect_leads(0, reference, leads, members);
    clear_overhead_errors();
    wait_core(PULL_SKEW_SETTLE_CYCLES);
    fork
      watch_fill(reference, PULL_SKEW_CYCLES, lowest, highest);
      watch_skew(reference, members, PULL_SKEW_CYCLES, ahead, behind, widest);
    join

    // counts with the traffic stopped
    quiesce();
    credit_holds = 0;
    fewest = 1 << 20;
    most = -(1 << 20);
    for (int m = 0; m < MEMBERS; m++)
      if (members[m]) begin
        read_register(member_address(m, INSERT_COUNT), inserts[m]);
        read_register(member_address(m, DELETE_COUNT), deletes[m]);
        net = int'(inserts[m]) - int'(deletes[m]);
        fewest = (net < fewest) ? net : fewest;
        most = (net > most) ? net : most;
      end
    read_register(group_address(0, GROUP_LOSS_COUNT), losses);
    $display("pull skew: spacing %0d, members %b, seed %h: delivered up to %0d ahead of and %0d behind reference %0d, %0d apart at most, its INSERT_COUNT %0d DELETE_COUNT %0d, FILL %0d to %0d, GROUP_LOSS_COUNT %0d",
             spacing, members, seed, ahead, behind, reference, widest, inserts[reference], deletes[reference], lowest,
             highest, losses);
    tracked = 1;
    for (int m = 0; m < MEMBERS; m++)
      tracked &= !members[m] || state[m] == ST_RUN;
    check(!tracked || (ahead >= PULL_SKEW_LEAST_SPREAD && behind >= PULL_SKEW_LEAST_SPREAD && widest < spacing),
          $sformatf("bench: the pulls of group 0 at spacing %0d came %0d blocks ahead of and %0d behind its reference and spread over %0d",
                    spacing, ahead, behind, widest));
    check(int'(inserts[reference]) - int'(deletes[reference]) >= PULL_SKEW_NET_INSERTS,
          $sformatf("group 0 at spacing %0d under pull skew: reference INSERT_COUNT %0d, DELETE_COUNT %0d; the rate offset calls for some 124 more insertions than deletions",
                    spacing, inserts[reference], deletes[reference]));
    check(most <= fewest + 1,
          $sformatf("group 0 at spacing %0d under pull skew: insertions less deletions range from %0d to %0d over its members",
                    spacing, fewest, most));
    check(lowest >= PULL_SKEW_LOWEST_FILL && highest <= PULL_SKEW_HIGHEST_FILL,
          $sformatf("group 0 at spacing %0d under pull skew: reference FILL from %0d to %0d, expected %0d to %0d around its window of 48 to 80",
                    spacing, lowest, highest, PULL_SKEW_LOWEST_FILL, PULL_SKEW_HIGHEST_FILL));
    expect_no_underflow(members, "members pulled in different cycles must not run empty");
    check_group(0, 3, reference, members);
    for (int m = 0; m < MEMBERS; m++) begin
      take_edit_counts(m);
      if (members[m])
        check_member(m);
    end
  endtask

  // two, three and four members skewed by up to 59 blocks
  task automatic hold_pull_skew();
    pull_skew_case(181, 8'h07, '{0, 23, 57, 0, 0, 0, 0, 0}, 32'h0000_0B51);
    pull_skew_case(64, 8'h18, '{0, 0, 0, 41, 0, 0, 0, 0}, 32'h0000_0C07);
    pull_skew_case(200, 8'h0F, '{12, 59, 0, 35, 0, 0, 0, 0}, 32'h0000_0D3A);
  endtask

  // GROUP EDITS WITH A VERY DEEP QUEUE
  localparam int VERY_DEEP_SETTLE_CYCLES = 2000;
  localparam int VERY_DEEP_CYCLES = 6000;
  localparam int VERY_DEEP_INSERTS = 80;
  localparam int VERY_DEEP_LOWEST_FILL = 44;

  // The leader's stream runs lead blocks ahead of the reference's, so that its queue holds 10 to 26 overhead
  // blocks, and MAX_SKEW lets the hunt take that lead. A multiframe longer than twice the lead and 100 blocks
  // keeps the leader's next start the one that pairs with the reference's. Both members are pulled in the same
  // cycles, on 69% of cycles against 68.3% for the input, so the group must insert.
  task automatic very_deep_case(int spacing, int mf_length, int lead, int reference, int leader);
    logic [31:0] inserts;
    logic [31:0] fill;
    logic [31:0] losses;
    logic [7:0] members;
    int extra[MEMBERS] = '{default: 0};
    int leads[MEMBERS] = '{default: 0};
    int lowest;
    int highest;
    members = 8'(1 << reference) | 8'(1 << leader);
    extra[reference] = lead;
    leads[leader] = lead;
    regroup(members, spacing, mf_length, 333);
    place_streams(lead - spacing / 2, extra);
    write_register(ADDRESS_MAX_SKEW, lead + 20);
    cfg_max_skew = lead + 20;
    for (int m = 0; m < MEMBERS; m++) begin
      set_setpoint(m, 64, 16);
      insert_allowed[m] = 1;
    end
    all_rx(TRAFFIC_RATIO, 683, 1000);
    group_pulls();
    wait_released(8'hFF, 4000);
    expect_leads(0, reference, leads, members);
    clear_overhead_errors();
    wait_core(VERY_DEEP_SETTLE_CYCLES);
    watch_fill(reference, VERY_DEEP_CYCLES, lowest, highest);

    quiesce();
    read_register(member_address(reference, INSERT_COUNT), inserts);
    read_register(member_address(reference, FILL), fill);
    read_register(group_address(0, GROUP_LOSS_COUNT), losses);
    $display("very deep: spacing %0d, multiframe %0d, lead %0d: reference %0d INSERT_COUNT %0d, FILL %0d to %0d, GROUP_LOSS_COUNT %0d",
             spacing, mf_length, lead, reference, inserts, lowest, highest, losses);
    check(inserts >= VERY_DEEP_INSERTS && lowest >= VERY_DEEP_LOWEST_FILL,
          $sformatf("group 0 with a member %0d overhead periods deep: reference INSERT_COUNT %0d, FILL down to %0d; the group must insert while the reference's fill is under 48",
                    lead / spacing, inserts, lowest));
    expect_no_underflow(members, "a group under its window must insert, however many overhead blocks a member holds");
    check_group(0, 3, reference, members);
    check_member(reference);
    check_member(leader);
    write_register(ADDRESS_MAX_SKEW, 900);
    cfg_max_skew = 900;
  endtask

  // leads of 19, 24 and 10 overhead periods
  task automatic hold_very_deep();
    very_deep_case(36, 48, 700, 0, 1);
    very_deep_case(27, 56, 650, 4, 5);
    very_deep_case(55, 24, 580, 7, 6);
  endtask

  // RUN: FILL
  task automatic fill_swing(int m, int phase);
    case (phase)
      0: begin
        set_rx(m, TRAFFIC_ALL);
        set_pull(m, TRAFFIC_RATIO, 1, 2);
      end
      1: begin
        set_rx(m, TRAFFIC_RATIO, 1, 2);
        set_pull(m, TRAFFIC_ALL);
      end
      default: begin
        set_rx(m, TRAFFIC_RANDOM, 69, 100);
        set_pull(m, TRAFFIC_RANDOM, 69, 100);
      end
    endcase
  endtask

  task automatic run_fill();
    int request_edge;
    int answer_edge;
    int stop_edge;
    int most_events;
    int least_events;
    logic [31:0] value;
    logic [1:0] status;
    int tag;
    // an odd overhead spacing puts overhead blocks, and the idles beside them, on every position of a buffer word
    reset_streams(27, 4, 300, 0);
    stream_edge_idle_pm = 1000;
    set_frames(27, 4);
    set_setpoint(1, 200, 8);
    refill();

    // thresholds on members 0, 1 and 4 to 7, underflow on 2, overflow on 3
    fill_swing(0, 0);
    fill_swing(1, 0);
    stream_no_idle[2] = 1;
    set_rx(2, TRAFFIC_RATIO, 1, 4);
    set_pull(2, TRAFFIC_RATIO, 1, 3);
    stream_no_idle[3] = 1;
    overflow_possible[3] = 1;
    window_rule[3] = 0;
    set_rx(3, TRAFFIC_ALL);
    for (int m = 4; m < MEMBERS; m++)
      fill_swing(m, 0);
    wait_core(250);

    // one overhead block late and one early on every ingress
    for (int i = 0; i < MEMBERS; i++) begin
      stream_shift[i] = (i % 2 == 0) ? 1 : -1;
      expected_oh_errors[i] = 2;
    end
    fill_swing(0, 1);
    for (int m = 4; m < MEMBERS; m++)
      fill_swing(m, 1);
    wait_core(170);
    for (int i = 0; i < MEMBERS; i++)
      stream_shift[i] = (i % 2 == 0) ? -1 : 1;
    fill_swing(0, 0);
    fill_swing(4, 0);
    fill_swing(5, 2);
    fill_swing(6, 0);
    fill_swing(7, 2);
    wait_core(180);
    set_rx(3, TRAFFIC_OFF);
    set_pull(3, TRAFFIC_ALL);
    fill_swing(1, 1);
    wait_core(40);
    fill_swing(0, 2);
    fill_swing(4, 2);
    fill_swing(6, 2);
    wait_core(360);
    fill_swing(1, 0);
    fill_swing(7, 0);
    wait_core(100);
    fill_swing(1, 2);
    fill_swing(7, 2);
    wait_core(300);
    drain(8'hFF);
    check_all_members();

    // a clearing write that meets underflow events of every cycle
    set_pull(2, TRAFFIC_ALL);
    wait_core(20);
    request_edge = core_cycle;
    ring_access(1, member_address(2, UNDERFLOW_COUNT), 0, status, value, tag);
    check(status == STATUS_OK, "clearing write answered without OK");
    answer_edge = core_cycle;
    wait_core(10);
    set_pull(2, TRAFFIC_OFF);
    stop_edge = core_cycle + 1;
    wait_core(10);
    read_register(member_address(2, UNDERFLOW_COUNT), value);
    least_events = stop_edge - answer_edge;
    most_events = stop_edge - request_edge;
    check(int'(value) >= least_events - 1 && int'(value) <= most_events + 1,
          $sformatf("UNDERFLOW_COUNT reads %0d after a clear in underflow, expected %0d to %0d", value, least_events - 1, most_events + 1));
    foreach (candidates[2][i])
      candidates[2][i].underflows = int'(value);
    write_member(2, UNDERFLOW_COUNT, 0);
    foreach (candidates[2][i])
      candidates[2][i].underflows = 0;
    expect_register(member_address(2, UNDERFLOW_COUNT), 0, "UNDERFLOW_COUNT after a clear without events");
    check(demanded_deletes > 0 && demanded_inserts > 0, "the window rule never demanded an edit");

    // every member runs full and drops whole words, then is pulled empty
    for (int m = 0; m < MEMBERS; m++) begin
      stream_no_idle[m] = 1;
      overflow_possible[m] = 1;
      window_rule[m] = 0;
    end
    all_rx(TRAFFIC_ALL);
    wait_core(600);
    all_rx(TRAFFIC_OFF);
    all_pulls(TRAFFIC_ALL);
    wait_core(600);
    quiesce();
    $display("fill: window rule demanded edits on %0d and %0d pulls; underflow, overflow, overhead moved on every member, idles beside overhead, a clear in underflow",
             demanded_deletes, demanded_inserts);
  endtask

  // RUN: OVERHEAD
  // The overhead monitor on streams that break the spacing and the multiframe length. The spacing is odd and the
  // ingress lags differ, so that overhead blocks and multiframe starts fall in both blocks of a pair.
  localparam int HOLD_FRAMES = 520;     // past the 511 overhead blocks that MF_LENGTH can name
  localparam int QUIET_FRAMES = 13107;  // with one repeated position, a gap of 65,541 blocks, which is 5 modulo 2^16

  function automatic int next_frame_at(int ingress, int residue);
    int frame;
    frame = stream_frame(ingress) + 2;
    while (positive_mod(frame, stream_mf_length) != residue)
      frame++;
    return frame;
  endfunction

  task automatic wait_frames_sent(int frames[MEMBERS]);
    bit behind;
    do begin
      wait_core(20);
      behind = 0;
      for (int i = 0; i < MEMBERS; i++)
        behind |= stream_frame(i) < frames[i];
    end while (behind);
  endtask

  // equal rates keep each fill near its setpoint, which the streams' few allowed idles could not do
  task automatic overhead_phase(int frames[MEMBERS]);
    start_traffic(TRAFFIC_RATIO, 69, 69);
    wait_frames_sent(frames);
    drain(8'hFF);
    check_all_members();
  endtask

  task automatic run_overhead();
    int frames[MEMBERS];
    reset_streams(5, 8, 20, 0);
    set_frames(5, 8);
    for (int i = 0; i < MEMBERS; i++) begin
      stream_lag[i] = i;
      frames[i] = 40;
    end
    overhead_phase(frames);

    // an overhead block sent twice in one pair is one misplaced overhead block, moves the next one and lengthens
    // the multiframe
    for (int i = 0; i < MEMBERS; i++) begin
      stream_double[i] = 1;
      expected_oh_errors[i] += 3;
      frames[i] = stream_frame(i) + 30;
    end
    overhead_phase(frames);
    for (int i = 0; i < MEMBERS; i++)
      check(!stream_double[i], "bench: no overhead block was sent twice");

    // an early multiframe start five frames into a multiframe shortens it and the next one
    for (int i = 0; i < MEMBERS; i++) begin
      stream_flip[i] = next_frame_at(i, 5);
      expected_oh_errors[i] += 2;
      frames[i] = stream_flip[i] + 20;
    end
    overhead_phase(frames);

    // a multiframe start that comes 528 overhead blocks after the last one
    for (int i = 0; i < MEMBERS; i++) begin
      stream_hold_from[i] = next_frame_at(i, 0);
      stream_hold_to[i] = stream_hold_from[i] + HOLD_FRAMES;
      expected_oh_errors[i] += 1;
      frames[i] = stream_hold_to[i] + 12;
    end
    overhead_phase(frames);

    // An overhead block 65,541 blocks after the last one is misplaced, even though a 16-bit count of the gap
    // would read the spacing. The multiframe around the gap is short as well. Both rates are full to keep the
    // run short.
    for (int i = 0; i < MEMBERS; i++) begin
      stream_quiet_from[i] = next_frame_at(i, 2);
      stream_quiet_to[i] = stream_quiet_from[i] + QUIET_FRAMES;
      expected_oh_errors[i] += 2;
      frames[i] = stream_quiet_from[i] + 10;
    end
    start_traffic(TRAFFIC_ALL, 100, 100);
    wait_frames_sent(frames);
    for (int i = 0; i < MEMBERS; i++) begin
      stream_lag[i] += 1;
      frames[i] = stream_quiet_to[i] + 12;
    end
    wait_frames_sent(frames);
    drain(8'hFF);
    check_all_members();
    $display("overhead: an overhead block sent twice, an early multiframe start, a late one and a gap of 65,541 blocks on every ingress");
  endtask

  // RUN: MULTIFRAME LENGTH
  // Correct streams with the longest multiframe that MF_LENGTH holds. The end-of-run checks judge every member's
  // OH_ERROR_COUNT against zero. The run is in design.json's bench list since the overhead monitor counts to 511
  // only on a pair that carries overhead.
  task automatic run_mf_length();
    int frames[MEMBERS];
    logic [31:0] value;
    reset_streams(5, 511, 20, 0);
    set_frames(5, 511);
    for (int i = 0; i < MEMBERS; i++)
      frames[i] = 3 * 511 + 4;
    start_traffic(TRAFFIC_RATIO, 69, 69);
    wait_frames_sent(frames);
    drain(8'hFF);
    read_register(member_address(0, OH_ERROR_COUNT), value);
    $display("mf_length: two multiframes of 511 overhead blocks judged on every member, member 0 OH_ERROR_COUNT %0d", value);
  endtask

  // RUN: RESETS
  // DR-7, DR-8, DR-9, R2-5, R2-6: each reset alone in traffic and at several phases of an access, a chip reset,
  // and an access in the first cycle after each reset ends. With +mode=b the run is made in mode B.
  localparam int RING_SWEEP_STEPS = 64;   // core edges, more than a whole access takes in mode A

  task automatic run_resets();
    int tag;
    int first_tag;
    int probe_tag;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int delays[4] = '{0, 1, 2, 4};
    int answered = 0;
    int landed = 0;
    int dropped = 0;
    reset_streams(20461, 256, 150, 0);
    write_register(ADDRESS_SCRATCH, 32'h5A5A_0001);
    old_value = 32'h5A5A_0001;
    set_setpoint(1, 64, 20);
    start_traffic(TRAFFIC_RANDOM, 69, 69);
    wait_core(400);

    // ring reset alone, swept across a write one core edge at a time until the write has been answered twice
    for (int step = 0; answered < 2 && step < RING_SWEEP_STEPS; step++) begin
      new_value = 32'hA5C3_0000 + step;
      @(ring_driven);
      first_tag = send_request(1, ring_node_id, ADDRESS_SCRATCH, new_value);
      wait_core(step);
      ring_reset_now(6, ring_node_id);
      send_flit(make_flit(KIND_READ, ring_node_id ^ 6'h01, BENCH_NODE, 0, 16'h0001, 32'hF00D));
      probe_tag = send_request(1, ring_node_id, ADDRESS_MAX_SKEW, 32'h100 + step);
      wait_result(probe_tag, 100);
      check(result_status[probe_tag % RESULTS] == STATUS_OK,
            $sformatf("write in the first ring cycle after a ring reset answered with status %0d", result_status[probe_tag % RESULTS]));
      cfg_max_skew = 32'h100 + step;
      read_register(ADDRESS_SCRATCH, value);
      case (result_status[first_tag % RESULTS])
        STATUS_OK: begin
          check(value == new_value, $sformatf("SCRATCH reads %h after its write was answered OK", value));
          answered++;
        end
        STATUS_NONE: begin
          check(value == old_value || value == new_value,
                $sformatf("SCRATCH reads %h after a ring reset met its write, neither old %h nor new %h", value, old_value, new_value));
          landed += int'(value == new_value);
          dropped += int'(value == old_value);
        end
        default:
          fail($sformatf("write met by a ring reset answered with status %0d", result_status[first_tag % RESULTS]));
      endcase
      old_value = value;
      expect_register(ADDRESS_MAX_SKEW, 32'h100 + step, "MAX_SKEW written in the first ring cycle");
      expect_register(member_address(1, FILL_WINDOW), 20, "FILL_WINDOW kept through a ring reset");
      wait_core(20);
    end
    check(answered == 2 && dropped > 0,
          $sformatf("bench: the ring reset sweep did not cross the write (%0d dropped, %0d answered)", dropped, answered));

    // core reset alone
    foreach (delays[i]) begin
      for (int m = 0; m < MEMBERS; m++)
        stream_no_idle[m] = 1;
      wait_core(60);
      first_tag = send_request(1, ring_node_id, ADDRESS_SCRATCH, 32'hC000_0000 + delays[i]);
      wait_ring(delays[i]);
      core_reset_assert();
      all_rx(TRAFFIC_ALL);
      all_pulls(TRAFFIC_ALL);
      tag = send_request(0, ring_node_id, ADDRESS_SCRATCH, 0);
      send_flit(make_flit(KIND_WRITE, ring_node_id ^ 6'h02, BENCH_NODE, 0, 16'h0004, 32'hBEEF));
      wait_result(tag, 100);
      check(result_status[tag % RESULTS] == STATUS_ERROR, "access during a core reset not answered with ERROR");
      wait_result(first_tag, 100);
      core_reset_release();
      send_gap();
      probe_tag = send_request(0, ring_node_id, ADDRESS_SCRATCH, 0);
      wait_result(probe_tag, 100);
      check(result_status[probe_tag % RESULTS] == STATUS_OK && result_data[probe_tag % RESULTS] == 0,
            $sformatf("read in the first ring cycle after a core reset: status %0d, SCRATCH %h",
                      result_status[probe_tag % RESULTS], result_data[probe_tag % RESULTS]));
      wait_core(30);
      refill();
      for (int m = 0; m < MEMBERS; m++)
        stream_no_idle[m] = 0;
      all_rx(TRAFFIC_RANDOM, 69, 100);
      all_pulls(TRAFFIC_RANDOM, 69, 100);
      wait_core(200);
      expect_register(ADDRESS_SCRATCH, 0, "SCRATCH after a core reset met its write");
    end
    old_value = 0;

    // chip reset
    for (int m = 0; m < MEMBERS; m++)
      stream_no_idle[m] = 1;
    all_rx(TRAFFIC_ALL);
    all_pulls(TRAFFIC_ALL);
    wait_core(50);
    @(core_driven);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    reset_bench_state();
    chip_start = 1;
    wait_core(40);
    release_both();
    chip_release_cycle = core_cycle + 1;
    send_gap();
    probe_tag = send_request(1, ring_node_id, ADDRESS_SCRATCH, 32'h0C0F_FEE0);
    wait_result(probe_tag, 100);
    wait_core(40);
    check(!chip_start, "no pull is answered after a chip reset");
    read_register(ADDRESS_SCRATCH, value);
    if (result_status[probe_tag % RESULTS] == STATUS_OK)
      check(value == 32'h0C0F_FEE0, $sformatf("SCRATCH reads %h after a write answered OK", value));
    else
      check(value == 0 && result_status[probe_tag % RESULTS] == STATUS_ERROR,
            $sformatf("write in the first ring cycle after a chip reset: status %0d, SCRATCH %h",
                      result_status[probe_tag % RESULTS], value));
    wait_core(30);
    refill();
    for (int m = 0; m < MEMBERS; m++)
      stream_no_idle[m] = 0;
    all_rx(TRAFFIC_RANDOM, 69, 100);
    all_pulls(TRAFFIC_RANDOM, 69, 100);
    wait_core(300);
    drain(8'hFF);
    $display("resets in mode %s: ring resets swept across a write (%0d dropped, %0d made without a response, %0d answered), core resets at four phases of an access, a chip reset, first accesses after each",
             core_on_b ? "B" : "A", dropped, landed, answered);
  endtask

  // RUN: RING
  // DR-6 and DR-8: retries, busy crossing, errors, forwarding, a response waiting for a free slot, two node addresses
  task automatic expect_status(bit write, logic [15:0] address, logic [1:0] wanted);
    logic [1:0] status;
    logic [31:0] value;
    int tag;
    ring_access(write, address, 32'hFFFF_FFFF, status, value, tag);
    check(status == wanted, $sformatf("%s of %h answered with status %0d, expected %0d", write ? "write" : "read", address, status, wanted));
  endtask

  task automatic pattern_register(logic [15:0] address, logic [31:0] mask, logic [31:0] restore);
    logic [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    foreach (patterns[i]) begin
      write_register(address, patterns[i]);
      expect_register(address, patterns[i] & mask, "read-back");
    end
    write_register(address, restore);
  endtask

  task automatic run_ring();
    int first_tag;
    int second_tag;
    int tag;
    int retries;
    logic [15:0] unmapped[$];

    // reset values
    expect_register(ADDRESS_OH_SPACING, 20461, "OH_SPACING reset value");
    expect_register(ADDRESS_MF_LENGTH, 256, "MF_LENGTH reset value");
    expect_register(ADDRESS_MAX_SKEW, 900, "MAX_SKEW reset value");
    expect_register(ADDRESS_SCRATCH, 0, "SCRATCH reset value");
    for (int m = 0; m < MEMBERS; m++) begin
      expect_register(member_address(m, MEMBER_CTRL), 32'h1 | 32'(m) << 4, "MEMBER_CTRL reset value");
      expect_register(member_address(m, FILL_SETPOINT), 64, "FILL_SETPOINT reset value");
      expect_register(member_address(m, FILL_WINDOW), 16, "FILL_WINDOW reset value");
      for (int offset = FILL; offset <= LOSS_COUNT; offset++)
        expect_register(member_address(m, offset), 0, "member register reset value");
    end
    for (int g = 0; g < n_groups; g++) begin
      expect_register(group_address(g, GROUP_STATUS), 0, "GROUP_STATUS reset value");
      expect_register(group_address(g, GROUP_LOSS_COUNT), 0, "GROUP_LOSS_COUNT reset value");
    end

    // read-back of writable bits
    pattern_register(ADDRESS_OH_SPACING, 32'hFFFF, 20461);
    pattern_register(ADDRESS_MF_LENGTH, 32'h1FF, 256);
    pattern_register(ADDRESS_MAX_SKEW, 32'h7FF, 900);
    pattern_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, 0);
    pattern_register(member_address(5, MEMBER_CTRL), 32'h7171, 32'h51);
    pattern_register(member_address(5, FILL_SETPOINT), 32'h7FF, 64);
    pattern_register(member_address(5, FILL_WINDOW), 32'h3FF, 16);

    // read-only registers take writes and keep their values
    write_register(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, {24'h4E5801, 8'(n_groups)}, "ID after a write");
    write_register(member_address(3, FILL), 32'hFFFF_FFFF);
    expect_register(member_address(3, FILL), 0, "FILL after a write");
    write_register(group_address(1, GROUP_STATUS), 32'hFFFF_FFFF);
    expect_register(group_address(1, GROUP_STATUS), 0, "GROUP_STATUS after a write");
    write_register(member_address(6, OVERFLOW_COUNT), 32'h1234);
    expect_register(member_address(6, OVERFLOW_COUNT), 0, "counter after a clearing write");

    // unmapped addresses
    unmapped = '{16'h005, 16'h0FF, 16'h10B, 16'h10F, 16'h17C, 16'h180, 16'h1FF, 16'h202, 16'h2FF, 16'h300, 16'hFFFF};
    unmapped.push_back(group_address(n_groups, GROUP_STATUS));
    foreach (unmapped[i]) begin
      if (unmapped[i] >= 16'h200 && unmapped[i] < 16'(16'h200 + 16'h10 * n_groups) && unmapped[i][3:0] <= 1)
        continue;
      expect_status(0, unmapped[i], STATUS_ERROR);
      expect_status(1, unmapped[i], STATUS_ERROR);
    end
    expect_register(ADDRESS_SCRATCH, 0, "SCRATCH after writes to unmapped addresses");

    // back-to-back requests: the second meets a busy node
    first_tag = send_request(1, ring_node_id, ADDRESS_SCRATCH, 32'h1111_1111);
    second_tag = send_request(1, ring_node_id, ADDRESS_SCRATCH, 32'h2222_2222);
    wait_result(first_tag, 100);
    wait_result(second_tag, 100);
    check(result_status[first_tag % RESULTS] == STATUS_OK && result_status[second_tag % RESULTS] == STATUS_RETRY,
          $sformatf("back-to-back requests answered %0d and %0d, expected OK and RETRY",
                    result_status[first_tag % RESULTS], result_status[second_tag % RESULTS]));
    expect_register(ADDRESS_SCRATCH, 32'h1111_1111, "SCRATCH after the first of two back-to-back writes");
    write_register(ADDRESS_SCRATCH, 32'h2222_2222);
    expect_register(ADDRESS_SCRATCH, 32'h2222_2222, "SCRATCH after the retried write");

    // a second request at growing distances from the first
    retries = 0;
    for (int gap = 1; gap <= 12; gap++) begin
      first_tag = send_request(1, ring_node_id, ADDRESS_SCRATCH, 32'h3000_0000 + gap);
      repeat (gap)
        send_gap();
      second_tag = send_request(0, ring_node_id, ADDRESS_SCRATCH, 0);
      wait_result(first_tag, 100);
      wait_result(second_tag, 100);
      retries += int'(result_status[second_tag % RESULTS] == STATUS_RETRY);
      if (result_status[second_tag % RESULTS] == STATUS_OK)
        check(result_data[second_tag % RESULTS] == 32'h3000_0000 + gap, "a read after a finished write returns old data");
    end
    check(retries > 0 && retries < 12, $sformatf("%0d of 12 requests behind a write were retried", retries));

    // flits that pass the node unchanged
    for (int i = 0; i < 24; i++)
      case (i % 4)
        0: send_flit(make_flit(KIND_READ, ring_node_id + 6'(i / 4 + 1), BENCH_NODE, 0, 16'(i), 32'(mix(i))));
        1: send_flit(make_flit(KIND_RESPONSE, ring_node_id, 6'h11, 2'(i % 3), 16'(i), 32'(mix(i))));
        2: send_flit(make_flit(KIND_RESERVED, ring_node_id, 6'h12, 2'd3, 16'(i), 32'(mix(i))));
        default: send_flit(make_flit(KIND_WRITE, ring_node_id ^ 6'h20, BENCH_NODE, 0, 16'(i), 32'(mix(i))));
      endcase
    wait_ring(30);

    // a response waits for the first free slot
    tag = send_request(0, ring_node_id, ADDRESS_SCRATCH, 0);
    for (int i = 0; i < 30; i++)
      send_flit(make_flit(KIND_READ, ring_node_id + 6'd7, 6'h13, 0, 16'(i), 32'(i)));
    wait_result(tag, 100);
    check(result_slot[tag % RESULTS] == last_forward_slot + 1,
          $sformatf("response left in ring slot %0d, the first free slot was %0d", result_slot[tag % RESULTS], last_forward_slot + 1));
    check(result_data[tag % RESULTS] == 32'h2222_2222 + 0 || result_data[tag % RESULTS] == 32'h3000_000C,
          $sformatf("SCRATCH reads %h", result_data[tag % RESULTS]));

    // a second node address, set during a ring reset
    ring_reset(4, 6'h33);
    wait_ring(3);
    send_flit(make_flit(KIND_WRITE, 6'h05, BENCH_NODE, 0, ADDRESS_SCRATCH, 32'h0BAD));
    write_register(ADDRESS_SCRATCH, 32'h3333_0033);
    expect_register(ADDRESS_SCRATCH, 32'h3333_0033, "SCRATCH written at node address 33");
    wait_ring(4);

    saturate_counters();
    $display("ring: %0d responses, %0d retries behind a write, node addresses 05 and 33, counters held at 0xFFFF",
             response_count, retries);
  endtask

  // COUNTER SATURATION
  // Ingresses 0 to 3 send an overhead block in every pair, two blocks after the last one against an OH_SPACING of
  // 20461, and members 4 to 7 are pulled with empty queues. Both counters then take an event in every cycle, which
  // is the fastest way to 0xFFFF that the interface offers.
  localparam int SATURATION_CYCLES = 65_600;
  localparam int RESTART_EVENTS = 5;

  task automatic saturate_counters();
    logic [31:0] value;
    reset_streams(2, 1 << 30, 0, 0);
    for (int i = 0; i < MEMBERS; i++)
      stream_no_idle[i] = 1;
    all_pulls(TRAFFIC_ALL);
    for (int i = 0; i < 4; i++)
      set_rx(i, TRAFFIC_ALL);
    wait_core(SATURATION_CYCLES);
    quiesce();
    for (int m = 0; m < 4; m++) begin
      check(stream_index[m] / 2 - 1 > 32'hFFFF, "bench: too few overhead blocks to saturate OH_ERROR_COUNT");
      expected_oh_errors[m] = 16'hFFFF;
    end
    for (int m = 0; m < MEMBERS; m++) begin
      expect_register(member_address(m, m < 4 ? OH_ERROR_COUNT : UNDERFLOW_COUNT), 16'hFFFF,
                      $sformatf("member %0d counter after %0d cycles of events", m, SATURATION_CYCLES));
      check_member(m);
    end

    // a clear ends saturation, and counting starts again from 0
    for (int m = 0; m < MEMBERS; m++) begin
      write_member(m, m < 4 ? OH_ERROR_COUNT : UNDERFLOW_COUNT, 0);
      if (m < 4)
        expected_oh_errors[m] = RESTART_EVENTS;
      else
        foreach (candidates[m][i])
          candidates[m][i].underflows = 0;
    end
    for (int i = 0; i < 4; i++)
      set_rx(i, TRAFFIC_COUNT, RESTART_EVENTS);
    for (int m = 4; m < MEMBERS; m++)
      set_pull(m, TRAFFIC_COUNT, RESTART_EVENTS);
    wait_core(40);
    drain(8'h0F);
    for (int m = 0; m < MEMBERS; m++) begin
      read_register(member_address(m, m < 4 ? OH_ERROR_COUNT : UNDERFLOW_COUNT), value);
      check(value == RESTART_EVENTS, $sformatf("member %0d counter reads %0d after a clear at 0xFFFF and %0d events", m,
                                               value, RESTART_EVENTS));
    end
  endtask

  // RUN: ENABLE
  realtime last_valid_time[MEMBERS];

  always @(core_sample)
    for (int m = 0; m < MEMBERS; m++)
      if (tx_valid[m])
        last_valid_time[m] = $realtime;

  // DR-9: a member disabled and enabled in traffic, and disabled with a full queue across a core reset
  task automatic disable_member(int m);
    logic [1:0] status;
    logic [31:0] value;
    int tag;
    realtime launched;
    answer_mode[m] = ANSWER_MAYBE;
    // the member takes blocks until the write lands, so its stream and fill are followed until the answer,
    // and the window rule demands nothing meanwhile
    window_rule_from[m] = 1 << 30;
    ring_access(1, member_address(m, MEMBER_CTRL), member_ctrl_value(m) & ~32'h1, status, value, tag);
    cfg_enable[m] = 0;
    check(status == STATUS_OK, "disabling write not answered OK");
    launched = result_time[tag % RESULTS] - PERIOD_RING_NS + 0.1;
    check(last_valid_time[m] <= launched,
          $sformatf("member %0d: tx_valid high at %0.3f ns, after the OK response left at %0.3f ns", m, last_valid_time[m], launched));
    answer_mode[m] = ANSWER_NONE;
    for (int k = 0; k < HISTORY; k++)
      pull_record[m][k] = 0;
    restart_member(m, ST_OFF, 1);
  endtask

  task automatic enable_member(int m);
    logic [1:0] status;
    logic [31:0] value;
    int tag;
    int elapsed;
    realtime launched;
    answer_mode[m] = ANSWER_MAYBE;
    restart_member(m, member_grouped(m) ? ST_HUNT : ST_SEEK, 1);
    seek_first[m] = core_cycle;
    seek_last[m] = 1 << 30;
    cfg_enable[m] = 1;
    ring_access(1, member_address(m, MEMBER_CTRL), member_ctrl_value(m), status, value, tag);
    check(status == STATUS_OK, "enabling write not answered OK");
    @(core_driven);
    launched = result_time[tag % RESULTS] - PERIOD_RING_NS + 0.1;
    elapsed = int'(($realtime - launched) / period_a_ns - 0.5);
    seek_last[m] = core_cycle + 16;
    wait_core((elapsed < 15) ? 15 - elapsed : 0);
    answer_mode[m] = ANSWER_ALL;
  endtask

  // grouped members 6 and 7 take equal patterns, so that their group needs no edits
  task automatic enable_traffic();
    all_rx(TRAFFIC_RANDOM, 69, 100);
    all_pulls(TRAFFIC_RANDOM, 69, 100);
    if (member_grouped(7)) begin
      set_rx(6, TRAFFIC_RATIO, 69, 100);
      set_rx(7, TRAFFIC_RATIO, 69, 100);
      set_pull(6, TRAFFIC_RATIO, 69, 100);
      copy_pull(7, 6, 0);
    end
  endtask

  task automatic run_enable();
    // member 7 trails member 6 by 30 blocks, so it is the reference of group 0
    reset_streams(64, 4, 150, 0);
    set_frames(64, 4);
    stream_lag[7] = 30;
    join_group(6, 0);
    join_group(7, 0);
    restart_member(6, ST_HUNT, 1);
    restart_member(7, ST_HUNT, 1);
    group_same_pulls[0] = 1;
    // a multiframe of 256 blocks needs a largest skew under half of it
    write_register(ADDRESS_MAX_SKEW, 100);
    cfg_max_skew = 100;
    refill();
    enable_traffic();
    wait_released(8'hC0, 3000);
    quiesce();
    check_member(6);
    check_member(7);
    check_all_groups();
    refill();
    enable_traffic();
    wait_core(200);

    // member 3 is pulled and fed at full rate while disabled, and must take nothing and count nothing
    disable_member(2);
    disable_member(3);
    set_rx(3, TRAFFIC_ALL);
    set_pull(3, TRAFFIC_ALL);
    wait_core(600);
    expect_register(member_address(2, FILL_SETPOINT), 64, "FILL_SETPOINT of a disabled member");
    expect_register(member_address(2, MEMBER_CTRL), 32'h20, "MEMBER_CTRL of a disabled member");
    check_member(2);
    check_member(3);
    stream_no_idle[2] = 1;
    stream_no_idle[3] = 1;
    enable_member(2);
    enable_member(3);
    wait_core(100);
    refill();
    stream_no_idle[2] = 0;
    stream_no_idle[3] = 0;
    enable_traffic();
    wait_released(8'hC0, 3000);

    // both move to group 1 while member 7 is disabled, and it keeps that group hunting until it returns
    set_pull(6, TRAFFIC_OFF);
    set_pull(7, TRAFFIC_OFF);
    wait_core(8);
    disable_member(7);
    join_group(6, 1);
    join_group(7, 1);
    restart_member(6, ST_HUNT, 1);
    set_pull(6, TRAFFIC_RATIO, 69, 100);
    wait_core(400);
    check_group(0, 0, -1, 0);
    check_group(1, 1, -1, -1);
    enable_member(7);
    copy_pull(7, 6, 0);
    group_same_pulls[1] = 1;
    wait_released(8'hC0, 3000);
    wait_core(400);
    quiesce();
    check_all_members();
    check_all_groups();
    refill();
    enable_traffic();

    // a queue of some 400 blocks, disabled, then a core reset
    set_pull(4, TRAFFIC_OFF);
    wait_core(300);
    disable_member(4);
    for (int m = 0; m < MEMBERS; m++)
      stream_no_idle[m] = 1;
    wait_core(50);
    core_reset_assert();
    wait_core(20);
    core_reset_release();
    set_pull(4, TRAFFIC_RANDOM, 69, 100);
    wait_core(10);
    expect_register(member_address(4, MEMBER_CTRL), 32'h41, "MEMBER_CTRL after a core reset");

    // the reset brought back the standard frame, so overhead blocks met the wrong spacing until it is set again
    set_frames(64, 4);
    wait_core(4);
    for (int m = 0; m < MEMBERS; m++)
      write_member(m, OH_ERROR_COUNT, 0);
    refill();
    for (int m = 0; m < MEMBERS; m++)
      stream_no_idle[m] = 0;
    enable_traffic();
    wait_core(500);
    drain(8'hFF);
    $display("enable: members 2 and 3 disabled and enabled in traffic, grouped member 7 disabled while its group moved, member 4 disabled full and reset");
  endtask

  // MAIN
  // every variable gets a value, because gate-level runs start the bench's variables at random
  task automatic initialize_bench();
    for (int m = 0; m < MEMBERS; m++) begin
      stream_index[m] = 0;
      rx_accumulator[m] = 0;
      pull_accumulator[m] = 0;
      pull_history[m] = 0;
      pull_source[m] = 0;
      pull_delay[m] = 0;
      pull_owed[m] = 0;
      pull_hold[m] = 0;
      set_rx(m, TRAFFIC_OFF);
      set_pull(m, TRAFFIC_OFF);
      expected_base[m] = 0;
      block_before_base[m] = '0;
      carried[m].delete();
      carried[m].push_back(fresh_candidate(0));
      map_old[m] = m;
      non_idle_blocks[m] = 0;
      seek_first[m] = 0;
      seek_last[m] = 0;
      last_valid_time[m] = 0;
      for (int k = 0; k < HISTORY; k++)
        appended_at[m][k] = 0;
    end
    for (int k = 0; k < HISTORY; k++) begin
      sampled_valid[k] = '0;
      sampled_data[k] = '0;
    end
    for (int r = 0; r < RING_LOG; r++) begin
      log_valid[r] = 0;
      log_data[r] = '0;
      log_tag[r] = -1;
      log_accepted[r] = 0;
      log_core_view[r] = 0;
      log_ring_reset[r] = 1;
      log_core_reset[r] = 1;
    end
    for (int i = 0; i < RESULTS; i++) begin
      result_status[i] = STATUS_NONE;
      result_data[i] = '0;
      result_done[i] = 0;
      result_slot[i] = -1;
      result_time[i] = 0;
    end
    busy_tag = -1;
    busy_request = '0;
    busy_since = 0;
    rx_common = 0;
    credit_holds = 0;
    reset_streams(20461, 256, 150, 0);
    reset_bench_state();
  endtask

  initial begin : watchdog
    #(150_000.0);
    fail("watchdog: the run did not finish in 150 us of simulated time");
    finish_run();
  end

  initial begin : too_many_errors
    @(give_up);
    finish_run();
  end

  initial begin : main
    initialize_bench();
    void'($value$plusargs("test=%s", test_name));

    // mode B from power-up, with PLL A stopped throughout
    void'($value$plusargs("mode=%s", mode_name));
    if (mode_name == "b") begin
      clk_sel = 1'b1;
      core_on_b = 1;
      pll_a_on = 0;
    end else if (mode_name != "a")
      fail($sformatf("unknown mode %s", mode_name));
    power_up();
    case (test_name)
      "workload":   run_workload();
      "mode_b":     run_mode_b();
      "crossbar":   run_crossbar();
      "align":      run_align();
      "align_hold": run_align_hold();
      "fill":       run_fill();
      "resets":     run_resets();
      "ring":       run_ring();
      "enable":     run_enable();
      "overhead":   run_overhead();
      "mf_length":  run_mf_length();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    // every counter, group and writable field at the end of every run
    quiesce();
    check_all_members();
    check_all_groups();
    check_configuration();
    wait_core(10);
    finish_run();
  end

endmodule
