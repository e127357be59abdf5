// ============================================================================
// echo_canceller.sv : four-channel dual-stage echo canceller, top level
// ============================================================================

module echo_canceller
  import ec_pkg::*;
(
  // Clock and reset
  input  logic                 clk,
  input  logic                 rst_n,
  // North: references and configuration
  input  logic                 ref_valid,
  output logic                 ref_ready,
  input  logic                 ref_type,
  input  logic [1:0]           ref_channel,
  input  logic [REF_WIDTH-1:0] ref_i,
  input  logic [REF_WIDTH-1:0] ref_q,
  // West: receive samples
  input  logic                 rx_valid,
  input  logic [1:0]           rx_channel,
  input  logic [RX_WIDTH-1:0]  rx_i,
  input  logic [RX_WIDTH-1:0]  rx_q,
  // East: cancelled samples and answers
  output logic                 out_valid,
  output logic                 out_tag,
  output logic [1:0]           out_channel,
  output logic [OUT_WIDTH-1:0] out_i,
  output logic [OUT_WIDTH-1:0] out_q,
  // TAP
  input  logic                 tck,
  input  logic                 trst_n,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  output logic                 tdo_en,
  // Scan
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out
);

  // The flow replaces the flops and stitches the chains.
  assign scan_out = '0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;

  ec_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Test logic
  // ==========================================================================

  logic                    mbist_request;
  logic                    mbist_inject;
  logic                    mbist_acknowledge;
  logic                    mbist_aborted;
  logic [1:0]              mbist_port_fail;
  logic [9:0]              mbist_bank_fail;
  logic                    bist_active;
  bist_bus_t               bist;
  logic [2*LANES+1:0][1:0] bank_fail;

  ec_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .mbist_request     (mbist_request),
    .mbist_inject      (mbist_inject),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_aborted     (mbist_aborted),
    .mbist_port_fail   (mbist_port_fail),
    .mbist_bank_fail   (mbist_bank_fail)
  );

  ec_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .request     (mbist_request),
    .inject      (mbist_inject),
    .acknowledge (mbist_acknowledge),
    .aborted     (mbist_aborted),
    .port_fail   (mbist_port_fail),
    .bank_fail   (mbist_bank_fail),
    .bist_active (bist_active),
    .bist        (bist),
    .bist_fail   (bank_fail)
  );

  // ==========================================================================
  // North receiver
  // ==========================================================================

  logic                   restart;
  logic                   quiesce;
  config_t [CHANNELS-1:0] setting;
  logic                   word_valid;
  logic [1:0]             word_channel;
  logic [19:0]            word_data;
  logic                   sample_valid;
  logic [1:0]             sample_channel;
  logic [1:0]             sample_slot_channel;
  logic [RX_WIDTH-1:0]    sample_i;
  logic [RX_WIDTH-1:0]    sample_q;
  logic                   sample_phase;
  logic                   sample_pass;
  logic                   pair_valid;
  logic [CHANNELS-1:0]    pair_select;
  logic [1:0]             pair_channel;
  reference_t             pair_entry;
  logic                   paired_valid;
  logic [1:0]             paired_channel;
  logic                   paired_phase;
  logic                   paired_linear;
  logic                   paired_residual;
  logic                   overflow_valid;
  logic [1:0]             overflow_channel;
  logic                   underrun_valid;
  logic [1:0]             underrun_channel;
  logic [CHANNELS-1:0]    synchronized;

  ec_north_rx u_north_rx (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .bist_active         (bist_active),
    .ref_valid           (ref_valid),
    .ref_ready           (ref_ready),
    .ref_type            (ref_type),
    .ref_channel         (ref_channel),
    .ref_i               (ref_i),
    .ref_q               (ref_q),
    .rx_valid            (rx_valid),
    .rx_channel          (rx_channel),
    .rx_i                (rx_i),
    .rx_q                (rx_q),
    .restart             (restart),
    .quiesce             (quiesce),
    .setting             (setting),
    .word_valid          (word_valid),
    .word_channel        (word_channel),
    .word_data           (word_data),
    .sample_valid        (sample_valid),
    .sample_channel      (sample_channel),
    .sample_slot_channel (sample_slot_channel),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_phase        (sample_phase),
    .sample_pass         (sample_pass),
    .pair_valid          (pair_valid),
    .pair_select         (pair_select),
    .pair_channel        (pair_channel),
    .pair_entry          (pair_entry),
    .paired_valid        (paired_valid),
    .paired_channel      (paired_channel),
    .paired_phase        (paired_phase),
    .paired_linear       (paired_linear),
    .paired_residual     (paired_residual),
    .overflow_valid      (overflow_valid),
    .overflow_channel    (overflow_channel),
    .underrun_valid      (underrun_valid),
    .underrun_channel    (underrun_channel),
    .synchronized        (synchronized)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                      code_valid;
  logic [1:0]                code_channel;
  logic [7:0]                code;
  logic                      basis_ready;
  logic [1:0]                basis_channel;
  logic                      tap_request;
  logic [1:0]                tap_request_lane;
  logic [7:0]                tap_request_address;
  logic                      tap_request_ack;
  logic                      coef_request;
  logic [7:0]                coef_request_address;
  logic                      coef_request_ack;
  sweep_t                    sweep;
  lane_bundle_t              lane_bundle;
  logic [LANES-1:0]          tap_read;
  logic [LANES-1:0]          word_valid_lane;
  logic [LANES-1:0]          bypass_valid;
  logic [LANES-1:0]          evicted_valid;
  residual_bundle_t          residual_bundle;
  logic                      start_valid;
  logic [1:0]                start_channel;
  logic                      complete_valid;
  logic [1:0]                complete_channel;
  logic                      complete_linear;
  logic                      complete_residual;
  logic                      save_valid;
  logic [1:0]                save_channel;
  logic                      accumulate_valid;
  logic [1:0]                accumulate_channel;
  logic                      accumulate_phase;
  logic [CHANNELS-1:0][1:0]  unstarted_held;
  logic [CHANNELS-1:0]       push_select;
  logic [CHANNELS-1:0][1:0]  running_next;
  logic [CHANNELS-1:0]       copies_saved;
  logic [CHANNELS-1:0][19:0] channel_reference;

  ec_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .restart              (restart),
    .quiesce              (quiesce),
    .pair_valid           (pair_valid),
    .pair_select          (pair_select),
    .pair_channel         (pair_channel),
    .pair_entry           (pair_entry),
    .pair_phase           (sample_phase),
    .code_valid           (code_valid),
    .code_channel         (code_channel),
    .code                 (code),
    .basis_ready          (basis_ready),
    .basis_channel        (basis_channel),
    .tap_request          (tap_request),
    .tap_request_lane     (tap_request_lane),
    .tap_request_address  (tap_request_address),
    .tap_request_ack      (tap_request_ack),
    .coef_request         (coef_request),
    .coef_request_address (coef_request_address),
    .coef_request_ack     (coef_request_ack),
    .sweep                (sweep),
    .lane_bundle          (lane_bundle),
    .tap_read             (tap_read),
    .word_valid           (word_valid_lane),
    .bypass_valid         (bypass_valid),
    .evicted_valid        (evicted_valid),
    .residual_bundle      (residual_bundle),
    .start_valid          (start_valid),
    .start_channel        (start_channel),
    .complete_valid       (complete_valid),
    .complete_channel     (complete_channel),
    .complete_linear      (complete_linear),
    .complete_residual    (complete_residual),
    .save_valid           (save_valid),
    .save_channel         (save_channel),
    .accumulate_valid     (accumulate_valid),
    .accumulate_channel   (accumulate_channel),
    .accumulate_phase     (accumulate_phase),
    .unstarted_held       (unstarted_held),
    .push_select          (push_select),
    .running_next         (running_next),
    .copies_saved         (copies_saved),
    .channel_reference    (channel_reference)
  );

  // ==========================================================================
  // Linear stage lanes
  // ==========================================================================

  logic [LANES-1:0][19:0]                history_out;
  logic [LANES-1:0][19:0]                last_word_out;
  logic [LANES-1:0][31:0]                first_tap;
  logic signed [LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum_i;
  logic signed [LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum_q;
  logic [LANES-1:0][3:0]                 lane_capture_mask;
  logic [LANES-1:0][3:0]                 lane_capture_valid;
  logic [LANES-1:0][31:0]                lane_capture_data;

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    logic [19:0] history_in;
    logic [19:0] last_word_in;

    if (k == 0) begin : gen_head
      assign history_in   = sweep.sample;
      assign last_word_in = '0;
    end else begin : gen_next
      assign history_in   = history_out[k-1];
      assign last_word_in = last_word_out[k-1];
    end

    ec_lane u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .test_mode         (test_mode),
      .quiesce           (quiesce),
      .bundle            (lane_bundle),
      .tap_read          (tap_read[k]),
      .word_valid        (word_valid_lane[k]),
      .bypass_valid      (bypass_valid[k]),
      .evicted_valid     (evicted_valid[k]),
      .sweep             (sweep),
      .history_in        (history_in),
      .history_out       (history_out[k]),
      .last_word_in      (last_word_in),
      .last_word_out     (last_word_out[k]),
      .first_tap         (first_tap[k]),
      .sum_i             (lane_sum_i[k]),
      .sum_q             (lane_sum_q[k]),
      .capture_mask      (lane_capture_mask[k]),
      .capture_valid     (lane_capture_valid[k]),
      .capture_data      (lane_capture_data[k]),
      .bist              (bist),
      .tap_bist_fail     (bank_fail[k]),
      .history_bist_fail (bank_fail[LANES+k])
    );
  end

  // ==========================================================================
  // Residual stage
  // ==========================================================================

  logic                              job_valid;
  logic [1:0]                        job_channel;
  logic                              job_phase;
  logic signed [JOB_LIN_WIDTH-1:0]   job_lin_i;
  logic signed [JOB_LIN_WIDTH-1:0]   job_lin_q;
  logic signed [JOB_RES_WIDTH-1:0]   job_res_i;
  logic signed [JOB_RES_WIDTH-1:0]   job_res_q;
  logic                              job_ack;
  logic signed [COEF_SUM_WIDTH-1:0]  residual_sum_i;
  logic signed [COEF_SUM_WIDTH-1:0]  residual_sum_q;
  logic [3:0]                        coef_capture_mask;
  logic [3:0]                        coef_capture_valid;
  logic [31:0]                       coef_capture_data;

  ec_residual u_residual (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .restart           (restart),
    .quiesce           (quiesce),
    .pair_valid        (paired_valid),
    .pair_channel      (paired_channel),
    .pair_phase        (paired_phase),
    .basis_ready       (basis_ready),
    .basis_channel     (basis_channel),
    .bundle            (residual_bundle),
    .sweep             (sweep),
    .copies_saved      (copies_saved),
    .channel_reference (channel_reference),
    .save_valid        (save_valid),
    .save_channel      (save_channel),
    .first_tap         (first_tap[0]),
    .job_valid         (job_valid),
    .job_channel       (job_channel),
    .job_phase         (job_phase),
    .job_lin_i         (job_lin_i),
    .job_lin_q         (job_lin_q),
    .job_res_i         (job_res_i),
    .job_res_q         (job_res_q),
    .job_ack           (job_ack),
    .sum_i             (residual_sum_i),
    .sum_q             (residual_sum_q),
    .capture_mask      (coef_capture_mask),
    .capture_valid     (coef_capture_valid),
    .capture_data      (coef_capture_data),
    .bist              (bist),
    .coef_bist_fail    (bank_fail[2*LANES]),
    .basis_bist_fail   (bank_fail[2*LANES+1])
  );

  // ==========================================================================
  // Error former
  // ==========================================================================

  logic                        cancel_valid;
  logic [1:0]                  cancel_channel;
  logic signed [OUT_WIDTH-1:0] cancel_i;
  logic signed [OUT_WIDTH-1:0] cancel_q;
  logic                        late_valid;
  logic [1:0]                  late_channel;

  ec_error u_error (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .restart            (restart),
    .rx_valid           (sample_valid),
    .rx_channel         (sample_channel),
    .rx_slot_channel    (sample_slot_channel),
    .rx_i               (sample_i),
    .rx_q               (sample_q),
    .rx_phase           (sample_phase),
    .rx_pass            (sample_pass),
    .rx_paired          (pair_valid),
    .pair_valid         (paired_valid),
    .pair_channel       (paired_channel),
    .pair_phase         (paired_phase),
    .pair_linear        (paired_linear),
    .pair_residual      (paired_residual),
    .accumulate_valid   (accumulate_valid),
    .accumulate_channel (accumulate_channel),
    .accumulate_phase   (accumulate_phase),
    .lane_sum_i         (lane_sum_i),
    .lane_sum_q         (lane_sum_q),
    .residual_sum_i     (residual_sum_i),
    .residual_sum_q     (residual_sum_q),
    .job_valid          (job_valid),
    .job_channel        (job_channel),
    .job_phase          (job_phase),
    .job_lin_i          (job_lin_i),
    .job_lin_q          (job_lin_q),
    .job_res_i          (job_res_i),
    .job_res_q          (job_res_q),
    .job_ack            (job_ack),
    .cancel_valid       (cancel_valid),
    .cancel_channel     (cancel_channel),
    .cancel_i           (cancel_i),
    .cancel_q           (cancel_q),
    .code_valid         (code_valid),
    .code_channel       (code_channel),
    .code               (code),
    .late_valid         (late_valid),
    .late_channel       (late_channel)
  );

  // ==========================================================================
  // Configuration, status and read-back
  // ==========================================================================

  logic        answer_valid;
  logic [1:0]  answer_channel;
  logic [31:0] answer_data;
  logic        answer_take;

  ec_config u_config (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .restart              (restart),
    .word_valid           (word_valid),
    .word_channel         (word_channel),
    .word_data            (word_data),
    .setting              (setting),
    .overflow_valid       (overflow_valid),
    .overflow_channel     (overflow_channel),
    .underrun_valid       (underrun_valid),
    .underrun_channel     (underrun_channel),
    .late_valid           (late_valid),
    .late_channel         (late_channel),
    .synchronized         (synchronized),
    .unstarted_held       (unstarted_held),
    .push_select          (push_select),
    .running_next         (running_next),
    .start_valid          (start_valid),
    .start_channel        (start_channel),
    .complete_valid       (complete_valid),
    .complete_channel     (complete_channel),
    .complete_linear      (complete_linear),
    .complete_residual    (complete_residual),
    .lane_bundle          (lane_bundle),
    .tap_read             (tap_read),
    .residual_bundle      (residual_bundle),
    .tap_request          (tap_request),
    .tap_request_lane     (tap_request_lane),
    .tap_request_address  (tap_request_address),
    .tap_request_ack      (tap_request_ack),
    .coef_request         (coef_request),
    .coef_request_address (coef_request_address),
    .coef_request_ack     (coef_request_ack),
    .lane_capture_mask    (lane_capture_mask),
    .coef_capture_mask    (coef_capture_mask),
    .lane_capture_valid   (lane_capture_valid),
    .lane_capture_data    (lane_capture_data),
    .coef_capture_valid   (coef_capture_valid),
    .coef_capture_data    (coef_capture_data),
    .answer_valid         (answer_valid),
    .answer_channel       (answer_channel),
    .answer_data          (answer_data),
    .answer_take          (answer_take)
  );

  // ==========================================================================
  // East transmitter
  // ==========================================================================

  ec_east_tx u_east_tx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cancel_valid   (cancel_valid),
    .cancel_channel (cancel_channel),
    .cancel_i       (cancel_i),
    .cancel_q       (cancel_q),
    .answer_valid   (answer_valid),
    .answer_channel (answer_channel),
    .answer_data    (answer_data),
    .answer_take    (answer_take),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .out_channel    (out_channel),
    .out_i          (out_i),
    .out_q          (out_q)
  );

endmodule
