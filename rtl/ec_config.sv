// ============================================================================
// ec_config.sv : configuration registers, status and read-back queue
// ============================================================================

module ec_config
  import ec_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            restart,
  // Configuration word
  input  logic                            word_valid,
  input  logic [1:0]                      word_channel,
  input  logic [19:0]                     word_data,
  output config_t [CHANNELS-1:0]          setting,
  // Status events
  input  logic                            overflow_valid,
  input  logic [1:0]                      overflow_channel,
  input  logic                            underrun_valid,
  input  logic [1:0]                      underrun_channel,
  input  logic                            late_valid,
  input  logic [1:0]                      late_channel,
  input  logic [CHANNELS-1:0]             synchronized,
  // Sweep events and counts
  input  logic [CHANNELS-1:0][1:0]        unstarted_held,
  input  logic [CHANNELS-1:0]             push_select,
  input  logic [CHANNELS-1:0][1:0]        running_next,
  input  logic                            start_valid,
  input  logic [1:0]                      start_channel,
  input  logic                            complete_valid,
  input  logic [1:0]                      complete_channel,
  input  logic                            complete_linear,
  input  logic                            complete_residual,
  // Bank reads, as scheduled one cycle ahead of the pins
  input  lane_bundle_t                    lane_bundle,
  input  logic [LANES-1:0]                tap_read,
  input  residual_bundle_t                residual_bundle,
  // Idle reads
  output logic                            tap_request,
  output logic [1:0]                      tap_request_lane,
  output logic [7:0]                      tap_request_address,
  input  logic                            tap_request_ack,
  output logic                            coef_request,
  output logic [7:0]                      coef_request_address,
  input  logic                            coef_request_ack,
  // Captures, aligned with the bank DOUT registers
  output logic [LANES-1:0][3:0]           lane_capture_mask,
  output logic [3:0]                      coef_capture_mask,
  input  logic [LANES-1:0][3:0]           lane_capture_valid,
  input  logic [LANES-1:0][31:0]          lane_capture_data,
  input  logic [3:0]                      coef_capture_valid,
  input  logic [31:0]                     coef_capture_data,
  // Answers
  output logic                            answer_valid,
  output logic [1:0]                      answer_channel,
  output logic [31:0]                     answer_data,
  input  logic                            answer_take
);

  localparam logic [3:0] SET_LINEAR   = 4'd1;
  localparam logic [3:0] SET_RESIDUAL = 4'd2;
  localparam logic [3:0] READ         = 4'd3;
  localparam logic [3:0] READ_STATUS  = 4'd4;

  localparam logic [1:0] KIND_STATUS = 2'd0;
  localparam logic [1:0] KIND_ZERO   = 2'd1;
  localparam logic [1:0] KIND_TAP    = 2'd2;
  localparam logic [1:0] KIND_COEF   = 2'd3;

  // ==========================================================================
  // Word decoding
  // ==========================================================================

  logic [3:0] opcode;
  logic       set_linear;
  logic       set_residual;
  logic       read_request;
  logic       status_request;
  logic       request;

  assign opcode         = word_data[19:16];
  assign set_linear     = word_valid & (opcode == SET_LINEAR);
  assign set_residual   = word_valid & (opcode == SET_RESIDUAL);
  assign read_request   = word_valid & (opcode == READ);
  assign status_request = word_valid & (opcode == READ_STATUS);
  assign request        = read_request | status_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        setting[c] <= '{linear: 1'b0, residual: 1'b0, linear_step: 4'd15, residual_step: 4'd15};
      end
    end else begin
      if (set_linear) begin
        setting[word_channel].linear      <= word_data[14];
        setting[word_channel].linear_step <= word_data[13:10];
      end
      if (set_residual) begin
        setting[word_channel].residual      <= word_data[14];
        setting[word_channel].residual_step <= word_data[13:10];
      end
    end
  end

  // ==========================================================================
  // Status: sticky bits, set wins over a clear on the same edge
  // ==========================================================================

  logic [CHANNELS-1:0] ref_overflow;
  logic [CHANNELS-1:0] ref_underrun;
  logic [CHANNELS-1:0] estimate_late;
  logic                readback_overflow;
  logic                discard;
  logic [4:0]          status_word;

  assign status_word = {synchronized[word_channel],
                        readback_overflow,
                        estimate_late[word_channel],
                        ref_underrun[word_channel],
                        ref_overflow[word_channel]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_overflow      <= '0;
      ref_underrun      <= '0;
      estimate_late     <= '0;
      readback_overflow <= 1'b0;
    end else begin
      if (status_request && !discard) begin
        ref_overflow[word_channel]  <= 1'b0;
        ref_underrun[word_channel]  <= 1'b0;
        estimate_late[word_channel] <= 1'b0;
        readback_overflow           <= 1'b0;
      end
      if (overflow_valid) begin
        ref_overflow[overflow_channel] <= 1'b1;
      end
      if (underrun_valid) begin
        ref_underrun[underrun_channel] <= 1'b1;
      end
      if (late_valid) begin
        estimate_late[late_channel] <= 1'b1;
      end
      if (discard) begin
        readback_overflow <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Stages with an enabled sweep since the restart
  // ==========================================================================

  logic [CHANNELS-1:0] linear_written;
  logic [CHANNELS-1:0] residual_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      linear_written   <= '0;
      residual_written <= '0;
    end else if (restart) begin
      linear_written   <= '0;
      residual_written <= '0;
    end else if (complete_valid) begin
      if (complete_linear) begin
        linear_written[complete_channel] <= 1'b1;
      end
      if (complete_residual) begin
        residual_written[complete_channel] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // A read skips the sweeps of its channel that were queued before it and
  // waits for those already started to complete. Its answer is the first read
  // of its address after that: by a later sweep of the channel, whose read
  // precedes its write, or by an idle read once no earlier sweep is left.

  logic [3:0]       entry_used;
  logic [3:0][1:0]  entry_kind;
  logic [3:0][1:0]  entry_channel;
  logic [3:0][7:0]  entry_address;
  logic [3:0][1:0]  entry_lane;
  logic [3:0][1:0]  entry_skip;
  logic [3:0][1:0]  entry_progress;
  logic [3:0]       entry_watch;
  logic [3:0]       entry_latched;
  logic [3:0]       entry_written;
  logic [3:0]       entry_issued;
  logic [3:0]       entry_captured;
  logic [3:0][31:0] entry_data;

  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic       taken_last;
  logic [2:0] outstanding;
  logic [1:0] queue_tail;
  logic [1:0] new_kind;
  logic [7:0] new_address;
  logic [1:0] new_lane;

  assign outstanding = queue_count + {2'd0, taken_last};
  assign discard     = request & (outstanding >= 3'd4);
  assign queue_tail  = 2'(queue_head + queue_count);

  // The index selects the kind of answer and the bank address
  always_comb begin
    new_lane = word_data[7:6];
    if (status_request) begin
      new_kind    = KIND_STATUS;
      new_address = '0;
    end else if (word_data[8] == 1'b0) begin
      new_kind    = KIND_TAP;
      new_address = {word_channel, word_data[5:0]};
    end else if (word_data[7:5] == 3'b000) begin
      new_kind    = KIND_COEF;
      new_address = {1'b0, word_channel, word_data[4:0]};
    end else begin
      new_kind    = KIND_ZERO;
      new_address = '0;
    end
  end

  // Capture pipeline, from the schedule to the DOUT registers
  logic [LANES-1:0][3:0] lane_match;
  logic [3:0]            coef_match;
  logic [LANES-1:0][3:0] lane_mask_wait;
  logic [LANES-1:0][3:0] lane_mask_data;
  logic [3:0]            coef_mask_wait;
  logic [3:0]            coef_mask_data;
  logic [3:0]            entry_matched;

  // Per-entry state
  logic [3:0] entry_inflight;
  logic [3:0] entry_armed;
  logic [3:0] entry_bank;
  logic [3:0] entry_complete;
  logic [3:0] entry_watch_now;
  logic [3:0] tap_wanted;
  logic [3:0] coef_wanted;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_armed[e]    = entry_skip[e] == 2'd0 && entry_progress[e] == 2'd0;
      entry_bank[e]     = entry_kind[e] == KIND_TAP || entry_kind[e] == KIND_COEF;
      entry_inflight[e] = coef_mask_wait[e] | coef_mask_data[e] | coef_capture_mask[e] | coef_capture_valid[e];
      for (int k = 0; k < LANES; k++) begin
        entry_inflight[e] = entry_inflight[e] | lane_mask_wait[k][e] | lane_mask_data[k][e]
                          | lane_capture_mask[k][e] | lane_capture_valid[k][e];
      end
      entry_complete[e] = !entry_bank[e]
                        || (entry_latched[e] && (!entry_written[e] || entry_captured[e]) && !entry_inflight[e]);
      if (start_valid) begin
        entry_watch_now[e] = start_channel == entry_channel[e] && entry_skip[e] == 2'd0;
      end else begin
        entry_watch_now[e] = entry_watch[e];
      end
      tap_wanted[e]  = entry_used[e] && entry_kind[e] == KIND_TAP && entry_latched[e]
                     && entry_written[e] && !entry_captured[e] && !entry_issued[e];
      coef_wanted[e] = entry_used[e] && entry_kind[e] == KIND_COEF && entry_latched[e]
                     && entry_written[e] && !entry_captured[e] && !entry_issued[e];
    end
  end

  // Idle reads: oldest waiting entry first
  logic [1:0] tap_pick;
  logic [1:0] coef_pick;

  always_comb begin
    tap_request  = 1'b0;
    tap_pick     = '0;
    coef_request = 1'b0;
    coef_pick    = '0;
    for (int k = 3; k >= 0; k--) begin
      if (tap_wanted[2'(queue_head + 2'(k))]) begin
        tap_request = 1'b1;
        tap_pick    = 2'(queue_head + 2'(k));
      end
      if (coef_wanted[2'(queue_head + 2'(k))]) begin
        coef_request = 1'b1;
        coef_pick    = 2'(queue_head + 2'(k));
      end
    end
  end

  assign tap_request_lane     = entry_lane[tap_pick];
  assign tap_request_address  = entry_address[tap_pick];
  assign coef_request_address = entry_address[coef_pick];

  // Captures: which entries take the data of the reads scheduled now
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_match[k][e] = entry_used[e] && entry_kind[e] == KIND_TAP && !entry_captured[e]
                         && tap_read[k] && entry_lane[e] == 2'(k)
                         && lane_bundle.tap_address == entry_address[e]
                         && (lane_bundle.tap_sweep ? entry_watch_now[e] : entry_armed[e]);
      end
      coef_match[e] = entry_used[e] && entry_kind[e] == KIND_COEF && !entry_captured[e]
                    && residual_bundle.coef_read
                    && residual_bundle.coef_address == entry_address[e]
                    && (residual_bundle.coef_sweep ? entry_watch_now[e] : entry_armed[e]);
      entry_matched[e] = coef_match[e];
      for (int k = 0; k < LANES; k++) begin
        entry_matched[e] = entry_matched[e] | lane_match[k][e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mask_wait    <= '0;
      lane_mask_data    <= '0;
      lane_capture_mask <= '0;
      coef_mask_wait    <= '0;
      coef_mask_data    <= '0;
      coef_capture_mask <= '0;
    end else if (restart) begin
      lane_mask_wait    <= '0;
      lane_mask_data    <= '0;
      lane_capture_mask <= '0;
      coef_mask_wait    <= '0;
      coef_mask_data    <= '0;
      coef_capture_mask <= '0;
    end else begin
      lane_mask_wait    <= lane_match;
      lane_mask_data    <= lane_mask_wait;
      lane_capture_mask <= lane_mask_data;
      coef_mask_wait    <= coef_match;
      coef_mask_data    <= coef_mask_wait;
      coef_capture_mask <= coef_mask_data;
    end
  end

  // Queue update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_used     <= '0;
      entry_kind     <= '0;
      entry_channel  <= '0;
      entry_address  <= '0;
      entry_lane     <= '0;
      entry_skip     <= '0;
      entry_progress <= '0;
      entry_watch    <= '0;
      entry_latched  <= '0;
      entry_written  <= '0;
      entry_issued   <= '0;
      entry_captured <= '0;
      entry_data     <= '0;
      queue_head     <= '0;
      queue_count    <= '0;
      taken_last     <= 1'b0;
    end else if (restart) begin
      entry_used  <= '0;
      queue_head  <= '0;
      queue_count <= '0;
      taken_last  <= 1'b0;
    end else begin
      taken_last <= answer_take;

      // Sweep events and captures
      for (int e = 0; e < 4; e++) begin
        entry_watch[e] <= entry_watch_now[e];
        if (start_valid && start_channel == entry_channel[e] && entry_skip[e] != 2'd0) begin
          entry_skip[e] <= entry_skip[e] - 2'd1;
        end
        if (start_valid && start_channel == entry_channel[e] && entry_skip[e] != 2'd0
            && !(complete_valid && complete_channel == entry_channel[e])) begin
          entry_progress[e] <= entry_progress[e] + 2'd1;
        end else if (!(start_valid && start_channel == entry_channel[e] && entry_skip[e] != 2'd0)
                     && complete_valid && complete_channel == entry_channel[e]
                     && entry_progress[e] != 2'd0) begin
          entry_progress[e] <= entry_progress[e] - 2'd1;
        end
        if (entry_armed[e] && !entry_latched[e]) begin
          entry_latched[e] <= 1'b1;
          if (entry_kind[e] == KIND_TAP) begin
            entry_written[e] <= linear_written[entry_channel[e]];
          end else begin
            entry_written[e] <= residual_written[entry_channel[e]];
          end
        end
        for (int k = 0; k < LANES; k++) begin
          if (lane_capture_valid[k][e] && !entry_captured[e]) begin
            entry_captured[e] <= 1'b1;
            entry_data[e]     <= lane_capture_data[k];
          end
        end
        if (coef_capture_valid[e] && !entry_captured[e]) begin
          entry_captured[e] <= 1'b1;
          entry_data[e]     <= coef_capture_data;
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (entry_matched[e]) begin
          entry_issued[e] <= 1'b1;
        end
      end
      if (tap_request_ack) begin
        entry_issued[tap_pick] <= 1'b1;
      end
      if (coef_request_ack) begin
        entry_issued[coef_pick] <= 1'b1;
      end

      // New request at the tail
      if (request && !discard) begin
        entry_used[queue_tail]     <= 1'b1;
        entry_kind[queue_tail]     <= new_kind;
        entry_channel[queue_tail]  <= word_channel;
        entry_address[queue_tail]  <= new_address;
        entry_lane[queue_tail]     <= new_lane;
        entry_skip[queue_tail]     <= unstarted_held[word_channel] + 2'(push_select[word_channel]);
        entry_progress[queue_tail] <= running_next[word_channel];
        entry_watch[queue_tail]    <= 1'b0;
        entry_latched[queue_tail]  <= 1'b0;
        entry_written[queue_tail]  <= 1'b0;
        entry_issued[queue_tail]   <= 1'b0;
        entry_captured[queue_tail] <= 1'b0;
        if (status_request) begin
          entry_data[queue_tail] <= {11'd0, status_word, 16'd0};
        end else begin
          entry_data[queue_tail] <= '0;
        end
      end

      // Oldest answer leaves
      if (answer_take) begin
        entry_used[queue_head] <= 1'b0;
        queue_head             <= queue_head + 2'd1;
      end
      if ((request && !discard) && !answer_take) begin
        queue_count <= queue_count + 3'd1;
      end else if (!(request && !discard) && answer_take) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Answer of the oldest request
  // ==========================================================================

  assign answer_valid   = (queue_count != 3'd0) & entry_complete[queue_head] & ~restart;
  assign answer_channel = entry_channel[queue_head];
  assign answer_data    = (entry_bank[queue_head] && !entry_written[queue_head]) ? 32'd0 : entry_data[queue_head];

endmodule
