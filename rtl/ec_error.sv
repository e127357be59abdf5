// ============================================================================
// ec_error.sv : estimate accumulators, cancellation and quantizer
// ============================================================================

module ec_error
  import ec_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        test_mode,
  input  logic                                        restart,
  // Receive sample at the pin registers
  input  logic                                        rx_valid,
  input  logic [1:0]                                  rx_channel,
  input  logic [1:0]                                  rx_slot_channel,
  input  logic signed [RX_WIDTH-1:0]                  rx_i,
  input  logic signed [RX_WIDTH-1:0]                  rx_q,
  input  logic                                        rx_phase,
  input  logic                                        rx_pass,
  input  logic                                        rx_paired,
  // Pairing, registered: the estimate slot of y[m] starts y[m+2]
  input  logic                                        pair_valid,
  input  logic [1:0]                                  pair_channel,
  input  logic                                        pair_phase,
  input  logic                                        pair_linear,
  input  logic                                        pair_residual,
  // Sweep partial sums
  input  logic                                        accumulate_valid,
  input  logic [1:0]                                  accumulate_channel,
  input  logic                                        accumulate_phase,
  input  logic signed [LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum_i,
  input  logic signed [LANES-1:0][LANE_SUM_WIDTH-1:0] lane_sum_q,
  input  logic signed [COEF_SUM_WIDTH-1:0]            residual_sum_i,
  input  logic signed [COEF_SUM_WIDTH-1:0]            residual_sum_q,
  // Newest-term products
  input  logic                                        job_valid,
  input  logic [1:0]                                  job_channel,
  input  logic                                        job_phase,
  input  logic signed [JOB_LIN_WIDTH-1:0]             job_lin_i,
  input  logic signed [JOB_LIN_WIDTH-1:0]             job_lin_q,
  input  logic signed [JOB_RES_WIDTH-1:0]             job_res_i,
  input  logic signed [JOB_RES_WIDTH-1:0]             job_res_q,
  output logic                                        job_ack,
  // Cancelled sample
  output logic                                        cancel_valid,
  output logic [1:0]                                  cancel_channel,
  output logic signed [OUT_WIDTH-1:0]                 cancel_i,
  output logic signed [OUT_WIDTH-1:0]                 cancel_q,
  // Quantized error for the sweep
  output logic                                        code_valid,
  output logic [1:0]                                  code_channel,
  output logic [7:0]                                  code,
  // Status event
  output logic                                        late_valid,
  output logic [1:0]                                  late_channel
);

  localparam int SLOTS = 2 * CHANNELS;

  // ==========================================================================
  // Estimate slots: {channel, phase}, slot phase holds y[m] and then y[m+2]
  // ==========================================================================

  logic signed [LINEAR_WIDTH-1:0]   slot_lin_i [SLOTS];
  logic signed [LINEAR_WIDTH-1:0]   slot_lin_q [SLOTS];
  logic signed [RESIDUAL_WIDTH-1:0] slot_res_i [SLOTS];
  logic signed [RESIDUAL_WIDTH-1:0] slot_res_q [SLOTS];
  logic [SLOTS-1:0]                 slot_linear;
  logic [SLOTS-1:0]                 slot_residual;
  logic [SLOTS-1:0][1:0]            slot_pending;

  // ==========================================================================
  // Sweep partial sums: lane tree, then one accumulation port shared with jobs
  // ==========================================================================

  logic                               tree_valid;
  logic [1:0]                         tree_channel;
  logic                               tree_phase;
  logic signed [LINEAR_WIDTH-1:0]     tree_lin_i;
  logic signed [LINEAR_WIDTH-1:0]     tree_lin_q;
  logic signed [RESIDUAL_WIDTH-1:0]   tree_res_i;
  logic signed [RESIDUAL_WIDTH-1:0]   tree_res_q;
  logic signed [LINEAR_WIDTH-1:0]     next_tree_i;
  logic signed [LINEAR_WIDTH-1:0]     next_tree_q;

  always_comb begin
    next_tree_i = '0;
    next_tree_q = '0;
    for (int k = 0; k < LANES; k++) begin
      next_tree_i = next_tree_i + LINEAR_WIDTH'($signed(lane_sum_i[k]));
      next_tree_q = next_tree_q + LINEAR_WIDTH'($signed(lane_sum_q[k]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid   <= 1'b0;
      tree_channel <= '0;
      tree_phase   <= 1'b0;
      tree_lin_i   <= '0;
      tree_lin_q   <= '0;
      tree_res_i   <= '0;
      tree_res_q   <= '0;
    end else begin
      tree_valid <= accumulate_valid & ~restart;
      if (accumulate_valid) begin
        tree_channel <= accumulate_channel;
        tree_phase   <= accumulate_phase;
        tree_lin_i   <= next_tree_i;
        tree_lin_q   <= next_tree_q;
        tree_res_i   <= RESIDUAL_WIDTH'(residual_sum_i);
        tree_res_q   <= RESIDUAL_WIDTH'(residual_sum_q);
      end
    end
  end

  // Accumulation port: the source is chosen and registered in the cycle
  // ahead of the add, so that the add starts from registers.
  logic                             add_valid;
  logic [2:0]                       add_slot;
  logic signed [LINEAR_WIDTH-1:0]   add_lin_i;
  logic signed [LINEAR_WIDTH-1:0]   add_lin_q;
  logic signed [RESIDUAL_WIDTH-1:0] add_res_i;
  logic signed [RESIDUAL_WIDTH-1:0] add_res_q;
  logic                             clear_valid;
  logic [2:0]                       clear_slot;

  assign job_ack     = job_valid & ~tree_valid & ~restart;
  assign add_valid   = (tree_valid | job_valid) & ~restart;
  assign clear_valid = pair_valid & ~restart;
  assign clear_slot  = {pair_channel, pair_phase};

  always_comb begin
    if (tree_valid) begin
      add_slot  = {tree_channel, tree_phase};
      add_lin_i = tree_lin_i;
      add_lin_q = tree_lin_q;
      add_res_i = tree_res_i;
      add_res_q = tree_res_q;
    end else begin
      add_slot  = {job_channel, job_phase};
      add_lin_i = LINEAR_WIDTH'(job_lin_i);
      add_lin_q = LINEAR_WIDTH'(job_lin_q);
      add_res_i = RESIDUAL_WIDTH'(job_res_i);
      add_res_q = RESIDUAL_WIDTH'(job_res_q);
    end
  end

  // The one-hot slot has a copy for each of the four parts, which
  // synthesis must not merge: a single copy would select all 148 bits.
  logic [3:0][SLOTS-1:0]            port_slot;
  logic signed [LINEAR_WIDTH-1:0]   port_lin_i;
  logic signed [LINEAR_WIDTH-1:0]   port_lin_q;
  logic signed [RESIDUAL_WIDTH-1:0] port_res_i;
  logic signed [RESIDUAL_WIDTH-1:0] port_res_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        port_slot[0][s] <= add_valid & (add_slot == 3'(s));
        port_slot[1][s] <= add_valid & (add_slot == 3'(s));
        port_slot[2][s] <= add_valid & (add_slot == 3'(s));
        port_slot[3][s] <= add_valid & (add_slot == 3'(s));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_lin_i <= '0;
      port_lin_q <= '0;
      port_res_i <= '0;
      port_res_q <= '0;
    end else begin
      if (add_valid) begin
        port_lin_i <= add_lin_i;
        port_lin_q <= add_lin_q;
        port_res_i <= add_res_i;
        port_res_q <= add_res_q;
      end
    end
  end

  // Slot read by the one-hot port slot
  logic signed [LINEAR_WIDTH-1:0]   held_lin_i;
  logic signed [LINEAR_WIDTH-1:0]   held_lin_q;
  logic signed [RESIDUAL_WIDTH-1:0] held_res_i;
  logic signed [RESIDUAL_WIDTH-1:0] held_res_q;
  logic signed [LINEAR_WIDTH-1:0]   added_lin_i;
  logic signed [LINEAR_WIDTH-1:0]   added_lin_q;
  logic signed [RESIDUAL_WIDTH-1:0] added_res_i;
  logic signed [RESIDUAL_WIDTH-1:0] added_res_q;

  always_comb begin
    held_lin_i = '0;
    held_lin_q = '0;
    held_res_i = '0;
    held_res_q = '0;
    for (int s = 0; s < SLOTS; s++) begin
      held_lin_i = held_lin_i | (slot_lin_i[s] & {LINEAR_WIDTH{port_slot[0][s]}});
      held_lin_q = held_lin_q | (slot_lin_q[s] & {LINEAR_WIDTH{port_slot[1][s]}});
      held_res_i = held_res_i | (slot_res_i[s] & {RESIDUAL_WIDTH{port_slot[2][s]}});
      held_res_q = held_res_q | (slot_res_q[s] & {RESIDUAL_WIDTH{port_slot[3][s]}});
    end
  end

  assign added_lin_i = held_lin_i + port_lin_i;
  assign added_lin_q = held_lin_q + port_lin_q;
  assign added_res_i = held_res_i + port_res_i;
  assign added_res_q = held_res_q + port_res_q;

  // Slot registers, each on its own gated clock
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic                             slot_clear;
    logic                             slot_add;
    logic                             slot_enable;
    logic                             slot_clk;
    logic signed [LINEAR_WIDTH-1:0]   lin_i;
    logic signed [LINEAR_WIDTH-1:0]   lin_q;
    logic signed [RESIDUAL_WIDTH-1:0] res_i;
    logic signed [RESIDUAL_WIDTH-1:0] res_q;

    assign slot_clear  = clear_valid & (clear_slot == 3'(s));
    assign slot_add    = port_slot[0][s] & ~restart;
    assign slot_enable = slot_clear | slot_add;

    ec_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        lin_i <= '0;
        lin_q <= '0;
        res_i <= '0;
        res_q <= '0;
      end else if (slot_clear) begin
        lin_i <= '0;
        lin_q <= '0;
        res_i <= '0;
        res_q <= '0;
      end else if (slot_add) begin
        lin_i <= added_lin_i;
        lin_q <= added_lin_q;
        res_i <= added_res_i;
        res_q <= added_res_q;
      end
    end

    assign slot_lin_i[s] = lin_i;
    assign slot_lin_q[s] = lin_q;
    assign slot_res_i[s] = res_i;
    assign slot_res_q[s] = res_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_linear[s]   <= 1'b0;
        slot_residual[s] <= 1'b0;
        slot_pending[s]  <= '0;
      end else if (restart) begin
        slot_linear[s]   <= 1'b0;
        slot_residual[s] <= 1'b0;
        slot_pending[s]  <= '0;
      end else if (slot_clear) begin
        slot_linear[s]   <= pair_linear;
        slot_residual[s] <= pair_residual;
        slot_pending[s]  <= 2'd2;
      end else if (slot_add && slot_pending[s] != 2'd0) begin
        slot_pending[s] <= slot_pending[s] - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Cancellation: estimate in the first cycle, error in the second
  // ==========================================================================

  // The two parts of the estimate are registered apart and subtracted together.
  localparam int LINEAR_PART   = LINEAR_WIDTH - 9;
  localparam int RESIDUAL_PART = RESIDUAL_WIDTH - 16;

  logic [2:0]                      read_slot;
  logic signed [LINEAR_PART-1:0]   read_lin_i;
  logic signed [LINEAR_PART-1:0]   read_lin_q;
  logic signed [RESIDUAL_PART-1:0] read_res_i;
  logic signed [RESIDUAL_PART-1:0] read_res_q;

  assign read_slot  = {rx_slot_channel, rx_phase};
  assign read_lin_i = LINEAR_PART'(slot_lin_i[read_slot] >>> 9);
  assign read_lin_q = LINEAR_PART'(slot_lin_q[read_slot] >>> 9);
  assign read_res_i = RESIDUAL_PART'(slot_res_i[read_slot] >>> 16);
  assign read_res_q = RESIDUAL_PART'(slot_res_q[read_slot] >>> 16);

  logic                             form_valid;
  logic [1:0]                       form_channel;
  logic                             form_paired;
  logic signed [RX_WIDTH-1:0]       form_d_i;
  logic signed [RX_WIDTH-1:0]       form_d_q;
  logic signed [LINEAR_PART-1:0]    form_linear_i;
  logic signed [LINEAR_PART-1:0]    form_linear_q;
  logic signed [RESIDUAL_PART-1:0]  form_residual_i;
  logic signed [RESIDUAL_PART-1:0]  form_residual_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid      <= 1'b0;
      form_channel    <= '0;
      form_paired     <= 1'b0;
      form_d_i        <= '0;
      form_d_q        <= '0;
      form_linear_i   <= '0;
      form_linear_q   <= '0;
      form_residual_i <= '0;
      form_residual_q <= '0;
    end else begin
      form_valid   <= rx_valid;
      form_channel <= rx_channel;
      form_paired  <= rx_paired & ~restart;
      form_d_i     <= rx_i;
      form_d_q     <= rx_q;
      if (slot_linear[read_slot] && !rx_pass) begin
        form_linear_i <= read_lin_i;
        form_linear_q <= read_lin_q;
      end else begin
        form_linear_i <= '0;
        form_linear_q <= '0;
      end
      if (slot_residual[read_slot] && !rx_pass) begin
        form_residual_i <= read_res_i;
        form_residual_q <= read_res_q;
      end else begin
        form_residual_i <= '0;
        form_residual_q <= '0;
      end
    end
  end

  // A slot expects two additions after its clear: the sweep and the newest terms.
  assign late_valid   = rx_valid & (slot_pending[read_slot] != 2'd0);
  assign late_channel = rx_channel;

  // Error and saturation
  logic signed [ESTIMATE_WIDTH:0] difference_i;
  logic signed [ESTIMATE_WIDTH:0] difference_q;
  logic signed [OUT_WIDTH-1:0]    error_i;
  logic signed [OUT_WIDTH-1:0]    error_q;

  assign difference_i = (ESTIMATE_WIDTH + 1)'(form_d_i)
                      - (ESTIMATE_WIDTH + 1)'(form_linear_i)
                      - (ESTIMATE_WIDTH + 1)'(form_residual_i);
  assign difference_q = (ESTIMATE_WIDTH + 1)'(form_d_q)
                      - (ESTIMATE_WIDTH + 1)'(form_linear_q)
                      - (ESTIMATE_WIDTH + 1)'(form_residual_q);

  // Out of range when the bits above bit 15 are not all equal to the sign
  logic high_i;
  logic high_q;
  logic low_i;
  logic low_q;

  assign high_i = ~difference_i[ESTIMATE_WIDTH] & (|difference_i[ESTIMATE_WIDTH-1:OUT_WIDTH-1]);
  assign high_q = ~difference_q[ESTIMATE_WIDTH] & (|difference_q[ESTIMATE_WIDTH-1:OUT_WIDTH-1]);
  assign low_i  = difference_i[ESTIMATE_WIDTH] & ~(&difference_i[ESTIMATE_WIDTH-1:OUT_WIDTH-1]);
  assign low_q  = difference_q[ESTIMATE_WIDTH] & ~(&difference_q[ESTIMATE_WIDTH-1:OUT_WIDTH-1]);

  always_comb begin
    if (high_i) begin
      error_i = 16'sh7fff;
    end else if (low_i) begin
      error_i = 16'sh8000;
    end else begin
      error_i = difference_i[OUT_WIDTH-1:0];
    end
    if (high_q) begin
      error_q = 16'sh7fff;
    end else if (low_q) begin
      error_q = 16'sh8000;
    end else begin
      error_q = difference_q[OUT_WIDTH-1:0];
    end
  end

  logic cancel_paired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_valid   <= 1'b0;
      cancel_channel <= '0;
      cancel_paired  <= 1'b0;
      cancel_i       <= '0;
      cancel_q       <= '0;
    end else begin
      cancel_valid   <= form_valid;
      cancel_channel <= form_channel;
      cancel_paired  <= form_paired & ~restart;
      cancel_i       <= error_i;
      cancel_q       <= error_q;
    end
  end

  // Quantizer: q = e >>> 12 for each part
  assign code_valid   = cancel_valid & cancel_paired;
  assign code_channel = cancel_channel;
  assign code         = {cancel_i[15:12], cancel_q[15:12]};

endmodule
