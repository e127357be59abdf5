// ============================================================================
// echo_canceller_tb.sv : self-checking top-level testbench
// ============================================================================

module echo_canceller_tb;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  localparam int COMMAND_DEPTH = 65536;
  localparam int EXPECT_DEPTH  = 32768;
  localparam int TAP_DEPTH     = 256;
  localparam int PIPE_DEPTH    = 16;
  localparam int REQUEST_DEPTH = 16;
  localparam int MAX_ERRORS    = 8;

  localparam int ANSWER_BOUND     = 2048;
  localparam int LATENCY          = 4;
  localparam int SAMPLE_PERIOD    = 256;
  localparam int TAPS             = 256;
  localparam int BIST_START_LIMIT = 48;
  localparam int BIST_MIN_CYCLES  = 5120;
  localparam int BIST_MAX_CYCLES  = 5376;
  localparam int BIST_JUNK_CYCLES = 4000;

  // tck phase, and the least distance between a tck edge that takes a BIST
  // start and any clk edge, so that its crossing has one outcome
  localparam real TCK_OFFSET_NS  = 3.1;
  localparam real TCK_HALF_NS    = 25.0;
  localparam real EDGE_MARGIN_NS = 0.5;

  // Timeline operations
  localparam logic [3:0] OP_CYCLE        = 4'd1;
  localparam logic [3:0] OP_IDLE         = 4'd2;
  localparam logic [3:0] OP_TAP          = 4'd3;
  localparam logic [3:0] OP_TAP_WAIT     = 4'd4;
  localparam logic [3:0] OP_BIST_UPDATE  = 4'd5;
  localparam logic [3:0] OP_BIST_WAIT    = 4'd6;
  localparam logic [3:0] OP_WAIT_ANSWERS = 4'd7;
  localparam logic [3:0] OP_FLAGS        = 4'd8;
  localparam logic [3:0] OP_REPEAT       = 4'd9;
  localparam logic [3:0] OP_HEADER       = 4'd10;
  localparam logic [3:0] OP_BIST_START   = 4'd11;
  localparam logic [3:0] OP_BIST_ALIGN   = 4'd12;
  localparam logic [3:0] OP_END          = 4'd15;

  // TAP operations
  localparam logic [3:0] TAP_RESET       = 4'd0;
  localparam logic [3:0] TAP_IR          = 4'd1;
  localparam logic [3:0] TAP_DR          = 4'd2;
  localparam logic [3:0] TAP_DR_PAUSE    = 4'd3;
  localparam logic [3:0] TAP_IDLE        = 4'd4;
  localparam logic [3:0] TAP_POLL        = 4'd5;
  localparam logic [3:0] TAP_TRST        = 4'd6;
  localparam logic [3:0] TAP_UPDATE      = 4'd7;
  localparam logic [3:0] TAP_SEQUENCE    = 4'd8;
  localparam logic [3:0] TAP_CHECK       = 4'd9;

  // Ready expectation
  localparam logic [1:0] READY_LOW  = 2'd0;
  localparam logic [1:0] READY_HIGH = 2'd1;
  localparam logic [1:0] READY_ANY  = 2'd2;
  localparam logic [1:0] READY_BIST = 2'd3;

  // TAP controller states
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef enum logic [1:0] {BIST_OFF, BIST_WAIT_FALL, BIST_LOW, BIST_HIGH} bist_state_t;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        ref_valid;
  logic        ref_ready;
  logic        ref_type;
  logic [1:0]  ref_channel;
  logic [9:0]  ref_i;
  logic [9:0]  ref_q;
  logic        rx_valid;
  logic [1:0]  rx_channel;
  logic [13:0] rx_i;
  logic [13:0] rx_q;
  logic        out_valid;
  logic        out_tag;
  logic [1:0]  out_channel;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  echo_canceller dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_type    (ref_type),
    .ref_channel (ref_channel),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .rx_valid    (rx_valid),
    .rx_channel  (rx_channel),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_channel (out_channel),
    .out_i       (out_i),
    .out_q       (out_q),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  string test_name;
  real   period_ns;

  logic [95:0] commands [COMMAND_DEPTH];
  logic [67:0] expected [EXPECT_DEPTH];
  logic [67:0] samples  [EXPECT_DEPTH];
  logic [67:0] answers  [EXPECT_DEPTH];
  logic [31:0] tap_ops_a [TAP_DEPTH];
  logic [31:0] tap_ops_b [TAP_DEPTH];
  logic [31:0] tap_ops_c [TAP_DEPTH];

  int sample_count;
  int answer_count;
  int sample_next;
  int sample_issue;
  int answer_next;
  int expect_total;
  int watchdog_cycles;
  int errors;
  int edge_count;
  int command_index;
  logic loaded;
  logic checking;
  logic finished;

  // Drive shadow, read by the checker at the next rising edge
  logic [1:0] ready_mode;
  logic       answer_flag;
  logic       optional_flag;
  logic       last_ready_flag;
  logic [31:0] junk;
  logic        junk_enable;

  // Cancelled sample pipeline, with the index of its expected word
  int         pipe_due     [PIPE_DEPTH];
  logic [1:0] pipe_channel [PIPE_DEPTH];
  int         pipe_index   [PIPE_DEPTH];
  int         pipe_head;
  int         pipe_tail;

  // Outstanding requests that expect an answer
  int request_edge [REQUEST_DEPTH];
  int request_head;
  int request_tail;
  logic answer_bound_check;

  // Request burst that ends at the first answer
  logic repeat_active;
  logic repeat_done;
  int   repeat_answers;
  int   repeat_discarded;

  // East port word held while out_valid is low
  logic [34:0] held_word;

  // Figures
  int   latency_max;
  int   answer_delay_max;
  logic measure;
  int   measure_first;
  int   measure_last;
  int   measure_count;
  int   accepted_count;
  int   accepted_last;
  int   channel_accepted [4];
  real  adapt_start_ns;
  real  adapt_end_ns;

  // BIST monitor
  bist_state_t bist_state;
  int   bist_wait;
  int   bist_low;
  logic bist_update_seen;

  // BIST start timing: the clk edge after the tck edge that takes a start,
  // the lag from there to the last edge with ref_ready high, and the edges
  // planned for a start timed by the bench
  real  clk_rise_ns;
  real  clk_period_ns;
  int   ready_high_last;
  int   bist_take_edge;
  logic bist_take_clear;
  int   bist_lag;
  logic bist_lag_known;
  logic bist_aligned;
  int   bist_planned_take;
  int   bist_planned_edge;

  // TAP
  int   tap_head;
  int   tap_tail;
  logic tap_busy;
  logic tap_checking;
  tap_state_t tap_state;
  logic [31:0] tap_sequence_tdo;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", edge_count, message);
    errors = errors + 1;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  function automatic string word_text(input logic tag, input logic [1:0] channel,
                                      input logic [15:0] value_i, input logic [15:0] value_q);
    return $sformatf("tag %0d channel %0d i %0d q %0d", tag, channel,
                     $signed(value_i), $signed(value_q));
  endfunction

  function automatic string transfer_text(input logic north_valid, input logic north_type,
                                           input logic [1:0] north_channel,
                                           input logic west_valid, input logic [1:0] west_channel);
    string text;
    text = "";
    if (north_valid === 1'b1)
      text = $sformatf("%s of channel %0d", north_type === 1'b1 ? "configuration word" : "reference",
                       north_channel);
    if (north_valid === 1'b1 && west_valid === 1'b1) text = {text, " and "};
    if (west_valid === 1'b1) text = {text, $sformatf("receive sample of channel %0d", west_channel)};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    period_ns = 7.2338;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2338;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #(TCK_OFFSET_NS);
    forever #(TCK_HALF_NS) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Loading
  // --------------------------------------------------------------------------

  initial begin
    real clock_period;
    loaded = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clock_period)) clock_period = 7.2338;
    for (int index = 0; index < COMMAND_DEPTH; index++) commands[index] = '0;
    for (int index = 0; index < EXPECT_DEPTH; index++) expected[index] = '0;
    $readmemh({"tests/cases/", test_name, ".cmd"}, commands);
    if (commands[0][95:92] != OP_HEADER) begin
      $display("BENCH FAIL no command file for test %s", test_name);
      $finish;
      wait (0);
    end
    watchdog_cycles = int'(commands[0][63:32]);
    junk_enable     = commands[0][64];
    expect_total    = int'(commands[0][31:0]);
    if (expect_total > 0) $readmemh({"tests/cases/", test_name, ".exp"}, expected);

    sample_count = 0;
    answer_count = 0;
    for (int index = 0; index < expect_total; index++) begin
      if (expected[index][34]) begin
        answers[answer_count] = expected[index];
        answer_count = answer_count + 1;
      end else begin
        samples[sample_count] = expected[index];
        sample_count = sample_count + 1;
      end
    end
    $display("INFO test %s: %0d cancelled samples and %0d answers expected, period %0.4f ns",
             test_name, sample_count, answer_count, clock_period);
    loaded = 1'b1;
  end

  // Watchdog
  initial begin
    wait (loaded);
    repeat (watchdog_cycles) @(posedge clk);
    if (!finished) begin
      $display("ERROR watchdog: %0d cycles passed at command %0d", watchdog_cycles, command_index);
      $display("BENCH FAIL watchdog in test %s", test_name);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Timeline driver
  // --------------------------------------------------------------------------

  // Fields of an idle port carry junk, which the block must ignore, in every
  // run whose header asks for it
  function automatic logic [31:0] next_junk();
    junk = junk * 32'd1664525 + 32'd1013904223;
    return junk_enable ? junk : 32'd0;
  endfunction

  task automatic idle_north();
    logic [31:0] value;
    value = next_junk();
    ref_valid   = 1'b0;
    ref_type    = value[31];
    ref_channel = value[30:29];
    ref_i       = value[28:19];
    ref_q       = value[18:9];
  endtask

  task automatic idle_west();
    logic [31:0] value;
    value = next_junk();
    rx_valid   = 1'b0;
    rx_channel = value[31:30];
    rx_i       = value[29:16];
    rx_q       = value[15:2];
  endtask

  task automatic set_idle(input logic [1:0] mode);
    idle_north();
    idle_west();
    answer_flag     = 1'b0;
    optional_flag   = 1'b0;
    last_ready_flag = 1'b0;
    ready_mode      = mode;
  endtask

  task automatic drive_idle(input logic [1:0] mode);
    @(negedge clk);
    set_idle(mode);
  endtask

  // Words driven while BIST holds ref_ready low must be ignored
  task automatic drive_junk(input int count);
    @(negedge clk);
    ref_valid   = (count % 5) == 0;
    ref_type    = (count % 10) == 0;
    ref_channel = 2'(count);
    ref_i       = (count % 10) == 0 ? 10'h0C0 : 10'(count * 37);
    ref_q       = 10'(count * 11);
    rx_valid    = (count % 3) == 0;
    rx_channel  = 2'(count >> 2);
    rx_i        = 14'(count * 101);
    rx_q        = 14'(count * 7);
    answer_flag     = 1'b0;
    optional_flag   = 1'b0;
    last_ready_flag = 1'b0;
    ready_mode      = READY_BIST;
  endtask

  task automatic tap_enqueue(input logic [95:0] command);
    if (tap_tail - tap_head >= TAP_DEPTH) fail("TAP queue full");
    tap_ops_a[tap_tail % TAP_DEPTH] = {8'd0, command[87:64]};
    tap_ops_b[tap_tail % TAP_DEPTH] = command[63:32];
    tap_ops_c[tap_tail % TAP_DEPTH] = command[31:0];
    tap_tail = tap_tail + 1;
  endtask

  function automatic logic tap_idle_now();
    return (tap_head == tap_tail) && !tap_busy;
  endfunction

  // Update-DR of a parked start, timed so that the edge `lead` cycles after
  // this command on the timeline is the last one with ref_ready high. The
  // start is taken on the rising edge of tck that leaves Update-DR, and the
  // lag from there to the fall was measured at an earlier start of the run.
  // The ports idle for up to a tck cycle first while the TAP waits in
  // Pause-DR for the tck edge that fits.
  task automatic align_bist_start(input int lead);
    real  now_ns;
    real  first_rise;
    real  first_fall;
    real  take_ns;
    real  offset;
    real  gap;
    int   rises;
    int   stall;
    int   idles;
    logic found;

    while (!tap_idle_now()) drive_idle(READY_HIGH);
    if (!bist_lag_known) begin
      fail("BIST start to be timed before any start was measured");
      return;
    end

    found = 1'b0;
    rises = 0;
    stall = 0;
    idles = 0;
    while (!found) begin
      drive_idle(READY_HIGH);
      now_ns = $realtime;
      first_rise = clk_rise_ns + clk_period_ns;
      first_fall = TCK_OFFSET_NS + 2.0 * TCK_HALF_NS
                   * real'($rtoi((now_ns - TCK_OFFSET_NS) / (2.0 * TCK_HALF_NS)) + 1);
      if (first_fall - now_ns < EDGE_MARGIN_NS
          || now_ns - (first_fall - 2.0 * TCK_HALF_NS) < EDGE_MARGIN_NS) continue;
      for (idles = 0; idles < 64; idles++) begin
        take_ns = first_fall + 2.0 * TCK_HALF_NS * real'(idles) + 5.0 * TCK_HALF_NS;
        offset = (take_ns - first_rise) / clk_period_ns;
        rises = $rtoi(offset) + 1;
        gap = (offset - real'($rtoi(offset))) * clk_period_ns;
        stall = rises + bist_lag - 1 - lead;
        if (gap > EDGE_MARGIN_NS && clk_period_ns - gap > EDGE_MARGIN_NS && stall >= 0) begin
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        fail($sformatf("no tck edge found for a BIST start %0d cycles ahead", lead));
        return;
      end
    end

    // Cycle 0 is checked on the next rising edge of clk
    bist_planned_take = edge_count + 1 + rises;
    bist_planned_edge = bist_planned_take + bist_lag;
    bist_aligned = 1'b1;
    if (idles > 0) tap_enqueue({4'd0, 4'd0, 24'(TAP_IDLE) << 20, 32'(idles), 32'd0});
    tap_enqueue({4'd0, 4'd0, 24'(TAP_UPDATE) << 20, 64'd0});
    $display("INFO cycle %0d: BIST start timed for edge %0d, ref_ready to fall after edge %0d",
             edge_count, bist_planned_take, bist_planned_edge);
    for (int cycle = 0; cycle < stall; cycle++) drive_idle(READY_HIGH);
  endtask

  initial begin : timeline
    logic [95:0] command;
    logic [3:0]  op;
    int          count;
    int          limit;

    rst_n       = 1'b1;
    ref_valid   = 1'b0;
    ref_type    = 1'b0;
    ref_channel = 2'd0;
    ref_i       = 10'd0;
    ref_q       = 10'd0;
    rx_valid    = 1'b0;
    rx_channel  = 2'd0;
    rx_i        = 14'd0;
    rx_q        = 14'd0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 9'd0;
    ready_mode  = READY_ANY;
    answer_flag = 1'b0;
    optional_flag = 1'b0;
    last_ready_flag = 1'b0;
    junk        = 32'h1EC0_0001;
    repeat_active = 1'b0;
    repeat_done   = 1'b0;
    answer_bound_check = 1'b1;
    measure     = 1'b0;
    finished    = 1'b0;
    command_index = 1;
    #0.5 rst_n = 1'b0;
    wait (loaded);

    forever begin
      command = commands[command_index];
      op = command[95:92];
      command_index = command_index + 1;
      case (op)

        OP_CYCLE: begin
          @(negedge clk);
          ready_mode  = command[91:90];
          rst_n       = command[89];
          answer_flag = command[88];
          ref_valid   = command[87];
          ref_type    = command[86];
          ref_channel = command[85:84];
          ref_i       = command[83:74];
          ref_q       = command[73:64];
          rx_valid    = command[63];
          rx_channel  = command[62:61];
          rx_i        = command[60:47];
          rx_q        = command[46:33];
          optional_flag = command[0];
          last_ready_flag = command[1];
          if (!ref_valid) idle_north();
          if (!rx_valid) idle_west();
          checking    = 1'b1;
        end

        OP_IDLE: begin
          count = int'(command[31:0]);
          for (int cycle = 0; cycle < count; cycle++) begin
            drive_idle(command[91:90]);
            rst_n    = command[89];
            checking = 1'b1;
          end
        end

        OP_TAP: tap_enqueue(command);

        OP_TAP_WAIT: begin
          while (!tap_idle_now()) drive_idle(command[91:90]);
        end

        OP_BIST_UPDATE: begin
          tap_enqueue({4'd0, 4'd0, 24'(TAP_UPDATE) << 20, 64'd0});
          drive_idle(READY_BIST);
          while (!tap_idle_now()) drive_idle(READY_BIST);
        end

        // The timeline goes on while the TAP updates, so that ref_ready
        // falls among the following commands
        OP_BIST_START: tap_enqueue({4'd0, 4'd0, 24'(TAP_UPDATE) << 20, 64'd0});

        OP_BIST_ALIGN: align_bist_start(int'(command[31:0]));

        // The word is offered on every edge until the first answer of the
        // four outstanding is seen, and only the word on that edge is admitted
        OP_REPEAT: begin
          repeat_answers   = answer_next;
          repeat_discarded = 0;
          repeat_done      = 1'b0;
          repeat_active    = 1'b1;
          count = 0;
          forever begin
            @(negedge clk);
            if (repeat_done) begin
              set_idle(READY_HIGH);
              break;
            end
            if (count > ANSWER_BOUND + 64) begin
              fail("no answer during the request burst");
              set_idle(READY_HIGH);
              break;
            end
            idle_west();
            ref_valid     = command[87];
            ref_type      = command[86];
            ref_channel   = command[85:84];
            ref_i         = command[83:74];
            ref_q         = command[73:64];
            answer_flag     = 1'b0;
            optional_flag   = 1'b0;
            last_ready_flag = 1'b0;
            ready_mode      = READY_HIGH;
            count = count + 1;
          end
          repeat_active = 1'b0;
          if (repeat_discarded < 1) fail("request burst ended without a discarded request");
          $display("INFO request burst of %0d words, the last admitted", repeat_discarded + 1);
        end

        OP_BIST_WAIT: begin
          tap_enqueue({4'd0, 4'd0, (24'(TAP_IDLE) << 20), 32'd16, 32'd0});
          tap_enqueue({4'd0, 4'd0, (24'(TAP_POLL) << 20) | 24'h000200 | (command[74] ? 24'h000400 : 24'h0),
                       command[63:32], command[31:0]});
          count = 0;
          limit = 0;
          while (!(tap_idle_now() && bist_state == BIST_HIGH)) begin
            if (bist_state == BIST_LOW && bist_low > 2 && bist_low < BIST_JUNK_CYCLES) begin
              drive_junk(count);
              count = count + 1;
            end else begin
              drive_idle(READY_BIST);
            end

            // The TAP saw the end, so ref_ready must follow within a few cycles
            if (tap_idle_now()) limit = limit + 1;
            if (limit > 64) begin
              fail("BIST ended at the TAP but ref_ready did not return");
              break;
            end
          end
        end

        OP_WAIT_ANSWERS: begin
          while (request_head != request_tail) drive_idle(command[91:90]);
        end

        OP_FLAGS: begin
          answer_bound_check = command[0];
          measure            = command[1];
        end

        OP_END: begin
          count = 0;
          while ((pipe_head != pipe_tail || request_head != request_tail) && count < ANSWER_BOUND + 64) begin
            drive_idle(READY_HIGH);
            count = count + 1;
          end
          for (int cycle = 0; cycle < 16; cycle++) drive_idle(READY_HIGH);
          while (!tap_idle_now()) drive_idle(READY_HIGH);
          @(posedge clk);
          finish_run();
          break;
        end

        default: begin
          fail($sformatf("unknown command %h at %0d", command, command_index - 1));
          $finish;
        end
      endcase
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    if (sample_issue != sample_count || pipe_head != pipe_tail)
      fail($sformatf("%0d of %0d cancelled samples seen or skipped, %0d in flight",
                     sample_issue - (pipe_tail - pipe_head), sample_count, pipe_tail - pipe_head));
    if (answer_next != answer_count)
      fail($sformatf("%0d of %0d answers seen", answer_next, answer_count));
    $display("INFO largest answer delay %0d cycles", answer_delay_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (measure_count > 1) begin
      if ((measure_last - measure_first) % (measure_count - 1) == 0)
        $display("FIGURE cycles_per_sample %0d", (measure_last - measure_first) / (measure_count - 1));
      else
        $display("FIGURE cycles_per_sample %0.3f",
                 real'(measure_last - measure_first) / real'(measure_count - 1));

      // Window of sign-off's power average
      if (adapt_start_ns == 0.0) fail($sformatf("run ended before sample %0d of every channel", TAPS));
      if (adapt_end_ns <= adapt_start_ns) fail("run ended within a sample period of its last receive sample");
      $display("FIGURE adapt_start_ns %0.3f", adapt_start_ns);
      $display("FIGURE adapt_end_ns %0.3f", adapt_end_ns);
    end
    if (errors == 0) begin
      $display("INFO test %s finished after %0d cycles", test_name, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Checker at every rising edge of clk
  // --------------------------------------------------------------------------

  initial begin
    errors = 0;
    edge_count = 0;
    checking = 1'b0;
    sample_next = 0;
    sample_issue = 0;
    answer_next = 0;
    held_word = '0;
    pipe_head = 0;
    pipe_tail = 0;
    request_head = 0;
    request_tail = 0;
    latency_max = 0;
    answer_delay_max = 0;
    measure_first = 0;
    measure_last = 0;
    measure_count = 0;
    accepted_count = 0;
    accepted_last = 0;
    for (int channel = 0; channel < 4; channel++) channel_accepted[channel] = 0;
    adapt_start_ns = 0.0;
    adapt_end_ns = 0.0;
    bist_state = BIST_OFF;
    bist_wait = 0;
    bist_low = 0;
    clk_rise_ns = 0.0;
    clk_period_ns = 0.0;
    ready_high_last = 0;
    bist_take_edge = 0;
    bist_take_clear = 1'b0;
    bist_lag = 0;
    bist_lag_known = 1'b0;
    bist_aligned = 1'b0;
    bist_planned_take = 0;
    bist_planned_edge = 0;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    clk_period_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
    if (checking && !finished) check_edge(edge_count);
  end

  task automatic check_edge(input int now);
    logic ready;
    logic sample_due;
    logic [67:0] word;
    logic [31:0] mask;
    logic [31:0] actual;

    ready = ref_ready;
    if (ready === 1'b1) ready_high_last = now;

    // ref_ready against the expectation
    if (ready_mode != READY_BIST) bist_state = BIST_OFF;
    case (ready_mode)
      READY_LOW:  if (ready !== 1'b0) fail("ref_ready high, expected low");
      READY_HIGH: if (ready !== 1'b1) fail("ref_ready low, expected high");
      READY_BIST: check_bist(ready, now);
      default: ;
    endcase

    // Reset drops every sample in flight and must find no answer owed
    if (rst_n === 1'b0) begin
      for (int channel = 0; channel < 4; channel++) channel_accepted[channel] = 0;
      if (pipe_head != pipe_tail) sample_issue = pipe_index[pipe_head % PIPE_DEPTH];
      pipe_head = pipe_tail;
      if (request_head != request_tail) begin
        fail($sformatf("%0d answers still owed when rst_n was asserted", request_tail - request_head));
        request_head = request_tail;
      end
    end

    // Acceptance; an optional sample offered while ref_ready is low gives nothing
    if (ready === 1'b1 && rx_valid === 1'b1) begin
      pipe_due[pipe_tail % PIPE_DEPTH]     = now + LATENCY;
      pipe_channel[pipe_tail % PIPE_DEPTH] = rx_channel;
      pipe_index[pipe_tail % PIPE_DEPTH]   = sample_issue;
      pipe_tail = pipe_tail + 1;
      sample_issue = sample_issue + 1;
      accepted_last = now;
      accepted_count = accepted_count + 1;
      channel_accepted[rx_channel] = channel_accepted[rx_channel] + 1;

      // A channel's sweeps are fully fed from its sample m = 256 on, the first
      // whose update of tap 255 has a reference (x[0], evicted by the last
      // lane). Every workload sample is paired, so the power window opens on
      // the edge that accepts the last channel's 257th sample, when only the
      // last cycles of that channel's previous sweep lack one operand.
      if (channel_accepted[rx_channel] == TAPS + 1
          && channel_accepted[0] > TAPS && channel_accepted[1] > TAPS
          && channel_accepted[2] > TAPS && channel_accepted[3] > TAPS)
        adapt_start_ns = $realtime;
      if (optional_flag === 1'b1)
        $display("INFO cycle %0d: sample of channel %0d accepted before ref_ready fell", now, rx_channel);
    end else if (rx_valid === 1'b1 && optional_flag === 1'b1) begin
      $display("INFO cycle %0d: sample of channel %0d ignored while ref_ready is low", now, rx_channel);
      sample_issue = sample_issue + 1;
    end
    if (ready === 1'b1 && ref_valid === 1'b1 && answer_flag === 1'b1) begin
      request_edge[request_tail % REQUEST_DEPTH] = now;
      request_tail = request_tail + 1;
    end

    // A transfer meant for the last edge with ref_ready high before a timed start
    if (last_ready_flag === 1'b1) begin
      if (ready !== 1'b1 || !bist_aligned || now != bist_planned_edge)
        fail($sformatf("transfer meant for the last ready edge before BIST made on edge %0d with ref_ready %b, planned edge %0d",
                       now, ready, bist_planned_edge));
      else
        $display("INFO cycle %0d: %s accepted on the last edge with ref_ready high before BIST",
                 now, transfer_text(ref_valid, ref_type, ref_channel, rx_valid, rx_channel));
    end

    // At the full rate the engine sweeps without a gap until one sample period
    // after the last sample accepted
    if (accepted_count > 0 && now == accepted_last + SAMPLE_PERIOD) adapt_end_ns = $realtime;

    // East port
    sample_due = (pipe_head != pipe_tail) && (pipe_due[pipe_head % PIPE_DEPTH] == now);
    if (sample_due) begin
      if (out_valid !== 1'b1 || out_tag !== 1'b0 || out_channel !== pipe_channel[pipe_head % PIPE_DEPTH]) begin
        fail($sformatf("cancelled sample of channel %0d missing, out_valid %b %s",
                       pipe_channel[pipe_head % PIPE_DEPTH], out_valid,
                       word_text(out_tag, out_channel, out_i, out_q)));
      end else if (pipe_index[pipe_head % PIPE_DEPTH] >= sample_count) begin
        fail("more cancelled samples than expected");
      end else begin
        word = samples[pipe_index[pipe_head % PIPE_DEPTH]];
        mask = word[67:36];
        actual = {out_i, out_q};
        if (word[33:32] != out_channel || ((actual ^ word[31:0]) & mask) != 32'd0)
          fail($sformatf("sample %0d: expected %s, seen %s", pipe_index[pipe_head % PIPE_DEPTH],
                         word_text(1'b0, word[33:32], word[31:16], word[15:0]),
                         word_text(out_tag, out_channel, out_i, out_q)));
        sample_next = sample_next + 1;
        if (LATENCY > latency_max) latency_max = LATENCY;
        if (measure && out_channel == 2'd0) begin
          if (measure_count == 0) measure_first = now;
          measure_last = now;
          measure_count = measure_count + 1;
        end
      end
      pipe_head = pipe_head + 1;
    end else if (out_valid === 1'b1) begin
      if (out_tag !== 1'b1) begin
        fail($sformatf("unexpected cancelled sample %s", word_text(out_tag, out_channel, out_i, out_q)));
      end else if (request_head == request_tail) begin
        fail($sformatf("unexpected answer %s", word_text(out_tag, out_channel, out_i, out_q)));
      end else if (answer_next >= answer_count) begin
        fail("more answers than expected");
      end else begin
        word = answers[answer_next];
        mask = word[67:36];
        actual = {out_i, out_q};
        if (word[33:32] != out_channel || ((actual ^ word[31:0]) & mask) != 32'd0)
          fail($sformatf("answer %0d: expected %s, seen %s", answer_next,
                         word_text(1'b1, word[33:32], word[31:16], word[15:0]),
                         word_text(out_tag, out_channel, out_i, out_q)));
        if (now - request_edge[request_head % REQUEST_DEPTH] > answer_delay_max)
          answer_delay_max = now - request_edge[request_head % REQUEST_DEPTH];
        answer_next = answer_next + 1;
        request_head = request_head + 1;
      end
    end else if (out_valid !== 1'b0) begin
      fail("out_valid unknown");
    end

    // Request burst: the word on the edge after the first answer's load is admitted
    if (repeat_active && !repeat_done && ready === 1'b1 && ref_valid === 1'b1) begin
      if (answer_next > repeat_answers) begin
        request_edge[request_tail % REQUEST_DEPTH] = now;
        request_tail = request_tail + 1;
        repeat_done = 1'b1;
      end else begin
        repeat_discarded = repeat_discarded + 1;
      end
    end

    // Answer bound
    if (answer_bound_check && request_head != request_tail &&
        now - request_edge[request_head % REQUEST_DEPTH] > ANSWER_BOUND)
      fail($sformatf("no answer %0d cycles after the request", ANSWER_BOUND));

    // East fields hold the last word while out_valid is low, and reset to zero
    if (rst_n === 1'b0) begin
      if ({out_valid, out_tag, out_channel, out_i, out_q} !== 36'd0)
        fail($sformatf("east port not zero in reset: out_valid %b %s", out_valid,
                       word_text(out_tag, out_channel, out_i, out_q)));
      held_word = '0;
    end else if (out_valid === 1'b0) begin
      if ({out_tag, out_channel, out_i, out_q} !== held_word)
        fail($sformatf("east port changed while out_valid low: %s, held %s",
                       word_text(out_tag, out_channel, out_i, out_q),
                       word_text(held_word[34], held_word[33:32], held_word[31:16], held_word[15:0])));
    end else begin
      held_word = {out_tag, out_channel, out_i, out_q};
    end
  endtask

  // The rising edge of tck that leaves Update-DR takes the start. A clk edge
  // that comes with it would give the crossing two outcomes, so such a start
  // is not used to measure the lag.
  task automatic note_bist_take();
    real gap;
    gap = $realtime - clk_rise_ns;
    bist_take_edge = edge_count + 1;
    bist_take_clear = gap > EDGE_MARGIN_NS && clk_period_ns - gap > EDGE_MARGIN_NS;
    if (bist_aligned && bist_take_edge != bist_planned_take)
      fail($sformatf("BIST start taken before edge %0d, planned before edge %0d",
                     bist_take_edge, bist_planned_take));
  endtask

  task automatic note_bist_fall(input int now);
    int lag;
    $display("INFO cycle %0d: ref_ready fell for BIST", now);
    lag = ready_high_last - bist_take_edge;
    if (bist_aligned) begin
      if (ready_high_last != bist_planned_edge)
        fail($sformatf("ref_ready last high on edge %0d before BIST, planned on edge %0d",
                       ready_high_last, bist_planned_edge));
      else
        $display("INFO cycle %0d: last edge with ref_ready high before BIST, as planned", ready_high_last);
      bist_aligned = 1'b0;
    end else if (bist_take_clear) begin
      $display("INFO cycle %0d: last edge with ref_ready high before BIST, %0d edges after the start",
               ready_high_last, lag);
      bist_lag = lag;
      bist_lag_known = 1'b1;
    end
  endtask

  // BIST window: ref_ready falls after the update and stays low for the run
  task automatic check_bist(input logic ready, input int now);
    case (bist_state)
      BIST_OFF: begin
        if (bist_update_seen) begin
          bist_update_seen = 1'b0;
          bist_state = BIST_WAIT_FALL;
          bist_wait = 0;

          // A timed start enters BIST mode on the edge after its last ready edge
          if (bist_aligned && ready === 1'b0) begin
            bist_state = BIST_LOW;
            bist_low = 1;
            note_bist_fall(now);
          end
        end else if (ready !== 1'b1) begin
          fail("ref_ready low before the BIST start");
        end
      end
      BIST_WAIT_FALL: begin
        if (ready === 1'b0) begin
          bist_state = BIST_LOW;
          bist_low = 1;
          note_bist_fall(now);
        end else begin
          bist_wait = bist_wait + 1;
          if (bist_wait > BIST_START_LIMIT) fail("ref_ready did not fall after the BIST start");
        end
      end
      BIST_LOW: begin
        if (ready === 1'b0) begin
          bist_low = bist_low + 1;
          if (bist_low > BIST_MAX_CYCLES) fail($sformatf("BIST longer than %0d cycles", BIST_MAX_CYCLES));
        end else begin
          $display("INFO BIST held ref_ready low for %0d cycles", bist_low);
          if (bist_low < BIST_MIN_CYCLES) fail($sformatf("BIST ended after %0d cycles", bist_low));
          bist_state = BIST_HIGH;
        end
      end
      BIST_HIGH: if (ready !== 1'b1) fail("ref_ready low after the BIST run");
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // TAP driver
  // --------------------------------------------------------------------------

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_scan_dr(input int length, input logic [31:0] value, input logic pause,
                             output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, value[index], bit_out);
      captured[index] = bit_out;
    end
    if (pause) begin
      tap_step(1'b0, 1'b0, bit_out);
    end else begin
      tap_step(1'b1, 1'b0, bit_out);
      tap_step(1'b0, 1'b0, bit_out);
    end
  endtask

  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], bit_out);
      captured[index] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_poll(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] captured;
    logic [31:0] shifted;
    logic        busy_seen;
    logic        bit_out;
    int          polls;
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      shifted = (a[10] && polls == 0) ? 32'h0001 : 32'h0000;
      tap_scan_dr(16, shifted, 1'b0, captured);
      polls = polls + 1;
      if (captured[0]) begin
        busy_seen = 1'b1;
        if (((captured[15:0] ^ b[15:0]) & b[31:16]) != 16'd0)
          fail($sformatf("MBIST register %h while busy, expected %h under mask %h",
                         captured[15:0], b[15:0], b[31:16]));
        if (polls > 1000) begin
          fail("MBIST run did not end");
          break;
        end
        for (int index = 0; index < 8; index++) tap_step(1'b0, 1'b0, bit_out);
      end else begin
        if (captured[15:0] != c[15:0])
          fail($sformatf("MBIST register %h, expected %h", captured[15:0], c[15:0]));
        if (a[9] && !busy_seen) fail("MBIST run never seen busy");
        break;
      end
    end
  endtask

  task automatic tap_execute(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] captured;
    logic [3:0]  captured_ir;
    logic        bit_out;
    int          length;
    length = int'(a[7:0]);
    case (a[23:20])
      TAP_RESET: begin
        for (int index = 0; index < 5; index++) tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
      end
      TAP_IR: begin
        tap_scan_ir(b[3:0], captured_ir);
        if (captured_ir != 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured_ir));
      end
      TAP_DR, TAP_DR_PAUSE: begin
        tap_scan_dr(length, b, a[23:20] == TAP_DR_PAUSE, captured);
        if (a[8]) begin
          if (captured != c)
            fail($sformatf("TAP data register %h, expected %h (%0d bits)", captured, c, length));
        end
      end
      TAP_IDLE: begin
        for (int index = 0; index < int'(b); index++) tap_step(1'b0, 1'b0, bit_out);
      end
      TAP_POLL: tap_poll(a, b, c);
      TAP_TRST: begin
        // Asserted after a rising edge of tck instead when a[9] is set
        if (a[9]) begin
          @(posedge tck);
          #1;
        end else begin
          @(negedge tck);
        end
        trst_n = 1'b0;
        tms = 1'b1;
        for (int index = 0; index < int'(b); index++) @(negedge tck);
        trst_n = 1'b1;
        tap_step(1'b0, 1'b0, bit_out);
      end
      TAP_SEQUENCE: begin
        tap_sequence_tdo = '0;
        for (int index = 0; index < length; index++) begin
          tap_step(b[index], c[index], bit_out);
          tap_sequence_tdo[index] = bit_out;
        end
      end
      TAP_CHECK: begin
        if (((tap_sequence_tdo ^ b) & c) != 32'd0)
          fail($sformatf("TAP sequence gave tdo %h, expected %h under mask %h", tap_sequence_tdo, b, c));
      end
      TAP_UPDATE: begin
        tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b1, 1'b0, bit_out);
        bist_update_seen = 1'b1;
        tap_step(1'b0, 1'b0, bit_out);
        note_bist_take();
      end
      default: fail("unknown TAP operation");
    endcase
  endtask

  initial begin : tap_driver
    logic bit_out;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    tap_head = 0;
    tap_tail = 0;
    tap_busy = 1'b0;
    tap_checking = 1'b0;
    bist_update_seen = 1'b0;
    #0.5 trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tap_checking = 1'b1;
    tap_step(1'b0, 1'b0, bit_out);
    forever begin
      wait (tap_head != tap_tail);
      tap_busy = 1'b1;
      tap_execute(tap_ops_a[tap_head % TAP_DEPTH], tap_ops_b[tap_head % TAP_DEPTH],
                  tap_ops_c[tap_head % TAP_DEPTH]);
      tap_head = tap_head + 1;
      tap_busy = 1'b0;
    end
  end

  // tdo_en is high exactly while the controller is in Shift-IR or Shift-DR
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (tap_checking && !finished) begin
        if (tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
          fail($sformatf("tdo_en %b in TAP state %s", tdo_en, tap_state.name()));
        if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
          fail($sformatf("tdo %b in TAP state %s", tdo, tap_state.name()));
      end
      case (tap_state)
        TEST_LOGIC_RESET: tap_state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        tap_state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         tap_state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         tap_state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         tap_state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         tap_state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        tap_state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         tap_state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         tap_state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         tap_state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         tap_state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        tap_state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        default:          tap_state <= TEST_LOGIC_RESET;
      endcase
    end
  end

endmodule
