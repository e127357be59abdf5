// ============================================================================
// reset_xcheck_tb.sv : four-state stimulus for the reset X-check
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLOCK_HALF   = 3.6169;
  localparam real TCK_HALF     = 25.0;
  localparam real CHECK_START  = 120.0;
  localparam int  PERIOD       = 256;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ref_valid = 1'b0;
  logic        ref_ready;
  logic        ref_type = 1'b0;
  logic [1:0]  ref_channel = 2'd0;
  logic [9:0]  ref_i = 10'd0;
  logic [9:0]  ref_q = 10'd0;
  logic        rx_valid = 1'b0;
  logic [1:0]  rx_channel = 2'd0;
  logic [13:0] rx_i = 14'd0;
  logic [13:0] rx_q = 14'd0;
  logic        out_valid;
  logic        out_tag;
  logic [1:0]  out_channel;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

  always #(CLOCK_HALF) clk = ~clk;
  always #(TCK_HALF) tck = ~tck;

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

  // ==========================================================================
  // Dump
  // ==========================================================================

  // The discovery pass dumps the whole hierarchy once so that the script can
  // find every SRAM macro and clock-gate cell. The check pass dumps only
  // those scopes and the top, from the point at which both resets have
  // acted. The late-release pass dumps nothing.
`ifndef RESET_XCHECK_LATE
  initial begin
`ifdef RESET_XCHECK_DISCOVER
    $dumpfile("discover.vcd");
    $dumpvars(0, dut);
    #1;
    $finish;
`else
    #(CHECK_START);
    $dumpfile("xcheck.vcd");
`include "reset_xcheck_scopes.svh"
`endif
  end
`endif

  // ==========================================================================
  // North and west traffic
  // ==========================================================================

  int stimulus_errors = 0;

  task automatic north_word(input logic word_type, input logic [1:0] channel, input logic [19:0] bits);
    @(negedge clk);
    ref_valid = 1'b1;
    ref_type = word_type;
    ref_channel = channel;
    ref_i = bits[19:10];
    ref_q = bits[9:0];
    @(negedge clk);
    ref_valid = 1'b0;
  endtask

  task automatic receive_sample(input logic [1:0] channel);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_channel = channel;
    rx_i = 14'($urandom());
    rx_q = 14'($urandom());
    @(negedge clk);
    rx_valid = 1'b0;
  endtask

  // Each channel gets a reference and, eight cycles later, its receive sample
  task automatic traffic_periods(input int periods);
    for (int period = 0; period < periods; period++) begin
      for (int channel = 0; channel < 4; channel++) begin
        north_word(1'b0, 2'(channel), 20'($urandom()));
      end
      repeat (4) @(negedge clk);
      for (int channel = 0; channel < 4; channel++) begin
        receive_sample(2'(channel));
      end
      repeat (PERIOD - 24) @(negedge clk);
    end
  endtask

  task automatic configure_channels();
    for (int channel = 0; channel < 4; channel++) begin
      north_word(1'b1, 2'(channel), {4'd1, 1'b0, 1'b1, 4'd0, 10'd0});
      north_word(1'b1, 2'(channel), {4'd2, 1'b0, 1'b1, 4'd0, 10'd0});
    end
  endtask

  task automatic read_requests();
    north_word(1'b1, 2'd0, {4'd3, 7'd0, 9'd5});
    north_word(1'b1, 2'd1, {4'd3, 7'd0, 9'd260});
    north_word(1'b1, 2'd2, {4'd4, 16'd0});
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  task automatic tap_clock(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    #2;
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_shift(input logic instruction_scan, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic sampled;
    tap_clock(1'b1, 1'b0, sampled);
    if (instruction_scan) begin
      tap_clock(1'b1, 1'b0, sampled);
    end
    tap_clock(1'b0, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
    data_out = 32'd0;
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, data_in[index], sampled);
      data_out[index] = sampled;
    end
    tap_clock(1'b1, 1'b0, sampled);
    tap_clock(1'b0, 1'b0, sampled);
  endtask

  task automatic tap_idle(input int cycles);
    logic sampled;
    repeat (cycles) tap_clock(1'b0, 1'b0, sampled);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] scanned;
  bit          ready_seen;

`ifndef RESET_XCHECK_LATE
  initial begin
    // Both resets fall before the first clock edge. A reset that is still
    // unknown at an edge would let the simulator load flops that have no
    // reset value and so hide them.
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;

    // Released apart from any clock edge
    #(CHECK_START + 32.3);
    rst_n = 1'b1;
    #(47.1);
    trst_n = 1'b1;

    // ref_ready must follow the release
    ready_seen = 1'b0;
    repeat (8) begin
      @(posedge clk);
      if (ref_ready === 1'b1) begin
        ready_seen = 1'b1;
      end
    end
    if (!ready_seen) begin
      $display("STIMULUS ERROR: ref_ready not high after the release of rst_n");
      stimulus_errors++;
    end

    fork
      begin
        configure_channels();
        traffic_periods(2);
        read_requests();
        traffic_periods(2);
      end
      begin
        tap_idle(2);
        tap_shift(1'b0, 32, 32'd0, scanned);
        if (scanned !== 32'h1EC00001) begin
          $display("STIMULUS ERROR: IDCODE %h", scanned);
          stimulus_errors++;
        end
      end
    join

    // rst_n alone in traffic, released while references are still offered
    fork
      traffic_periods(2);
      begin
        repeat (5) @(negedge clk);
        #1.3;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #2.1;
        rst_n = 1'b1;
      end
    join
    configure_channels();
    traffic_periods(2);

    // BIST run from the TAP, with traffic offered while it runs
    tap_shift(1'b1, 4, 32'b1000, scanned);
    tap_shift(1'b0, 16, 32'h0001, scanned);
    fork
      traffic_periods(22);
      begin
        scanned = 32'd1;
        for (int poll = 0; poll < 50 && scanned[0] !== 1'b0; poll++) begin
          tap_idle(40);
          tap_shift(1'b0, 16, 32'h0000, scanned);
        end
        $display("BIST status %h", scanned[15:0]);
        if (scanned[1:0] !== 2'b10) begin
          $display("STIMULUS ERROR: BIST did not end");
          stimulus_errors++;
        end
      end
    join

    // trst_n alone in traffic
    fork
      traffic_periods(2);
      begin
        #(531.7);
        trst_n = 1'b0;
        #(77.0);
        trst_n = 1'b1;
        tap_idle(3);
        tap_shift(1'b0, 32, 32'd0, scanned);
      end
    join
    read_requests();
    traffic_periods(1);

    if (stimulus_errors == 0) begin
      $display("XCHECK STIMULUS COMPLETE");
    end else begin
      $display("XCHECK STIMULUS INCOMPLETE: %0d errors", stimulus_errors);
    end
    $finish;
  end

`else
  // ==========================================================================
  // Late release at the core reset synchronizer
  // ==========================================================================

  // The script delays rst_n at the two flops of u_reset_sync by more than
  // RELEASE_LEAD, so that they see the release one edge after every other
  // flop. A READ_STATUS of channel 0 is offered from reset on and held
  // until the port accepts it.
  localparam real RELEASE_LEAD = 1.0;
  localparam int  LATE_CYCLES  = 3000;

  wire core_reset_n = dut.\u_reset_sync.rst_n_out ;

  bit released = 1'b0;
  int edges = 0;
  int ready_edge = 0;
  int core_edge = 0;
  int accepted = 0;
  int accepted_in_reset = 0;
  int answered = 0;

  // Values seen by the flops at each rising edge of clk since the release
  always @(posedge clk) begin
    if (released) begin
      edges++;
      if (ref_ready === 1'b1 && ready_edge == 0) ready_edge = edges;
      if (core_reset_n === 1'b1 && core_edge == 0) core_edge = edges;
      if (ref_valid === 1'b1 && ref_ready === 1'b1) begin
        accepted++;
        if (core_reset_n !== 1'b1) begin
          accepted_in_reset++;
          $display("LATE RELEASE ERROR: request accepted on edge %0d while the pin registers are in reset", edges);
        end
      end
      if (out_valid === 1'b1 && out_tag === 1'b1) answered++;
    end
  end

  always @(negedge clk) begin
    if (accepted > 0) ref_valid = 1'b0;
  end

  initial begin
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    ref_valid = 1'b1;
    ref_type = 1'b1;
    ref_channel = 2'd0;
    {ref_i, ref_q} = {4'd4, 16'd0};

    #(CHECK_START);
    trst_n = 1'b1;
    @(posedge clk);
    #(2.0 * CLOCK_HALF - RELEASE_LEAD);
    rst_n = 1'b1;
    released = 1'b1;

    wait (edges == LATE_CYCLES);
    $display("late release: ref_ready first high on edge %0d, pin registers out of reset on edge %0d",
             ready_edge, core_edge);
    $display("late release: %0d requests accepted, %0d of them while the pin registers were in reset, %0d answers in %0d cycles",
             accepted, accepted_in_reset, answered, LATE_CYCLES);
    if (accepted == 0 || accepted_in_reset != 0 || answered != accepted) begin
      $display("LATE RELEASE FAIL");
    end else begin
      $display("LATE RELEASE PASS");
    end
    $finish;
  end
`endif

endmodule
