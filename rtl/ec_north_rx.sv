// ============================================================================
// ec_north_rx.sv : port registers, reference queues and pairing
// ============================================================================

module ec_north_rx
  import ec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       bist_active,
  // North and west ports
  input  logic                       ref_valid,
  output logic                       ref_ready,
  input  logic                       ref_type,
  input  logic [1:0]                 ref_channel,
  input  logic [REF_WIDTH-1:0]       ref_i,
  input  logic [REF_WIDTH-1:0]       ref_q,
  input  logic                       rx_valid,
  input  logic [1:0]                 rx_channel,
  input  logic [RX_WIDTH-1:0]        rx_i,
  input  logic [RX_WIDTH-1:0]        rx_q,
  // Restart after BIST
  output logic                       restart,
  output logic                       quiesce,
  // Configuration registers, copied into every queued reference
  input  config_t [CHANNELS-1:0]     setting,
  // Configuration word
  output logic                       word_valid,
  output logic [1:0]                 word_channel,
  output logic [19:0]                word_data,
  // Receive sample and its pairing, at the pin registers
  output logic                       sample_valid,
  output logic [1:0]                 sample_channel,
  output logic [1:0]                 sample_slot_channel,
  output logic [RX_WIDTH-1:0]        sample_i,
  output logic [RX_WIDTH-1:0]        sample_q,
  output logic                       sample_phase,
  output logic                       sample_pass,
  output logic                       pair_valid,
  output logic [CHANNELS-1:0]        pair_select,
  output logic [1:0]                 pair_channel,
  output reference_t                 pair_entry,
  // Pairing, one cycle later
  output logic                       paired_valid,
  output logic [1:0]                 paired_channel,
  output logic                       paired_phase,
  output logic                       paired_linear,
  output logic                       paired_residual,
  // Status
  output logic                       overflow_valid,
  output logic [1:0]                 overflow_channel,
  output logic                       underrun_valid,
  output logic [1:0]                 underrun_channel,
  output logic [CHANNELS-1:0]        synchronized
);

  // ==========================================================================
  // Ready and restart
  // ==========================================================================

  // ref_ready is a core register, reset by the synchronized core reset as
  // the pin registers are, so that it cannot be high while they are in
  // reset: it rises on the first edge after the release. It falls, and
  // restart rises, on the second edge after bist_active rises, and both
  // return on the second edge after it falls.
  logic bist_seen;

  // restart rises on the edge that drives ref_ready low, so a transfer
  // accepted on that edge reaches the units while restart is high. No status
  // event and no pairing is gated by restart: that transfer sets its status
  // bits as one accepted an edge earlier would, and restart discards its
  // pairing and sweep with the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      restart   <= 1'b0;
      ref_ready <= 1'b0;
    end else begin
      bist_seen <= bist_active;
      restart   <= bist_seen;
      ref_ready <= ~bist_seen;
    end
  end

  assign quiesce = bist_active | restart;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                 ref_accept;
  logic                 ref_kind;
  logic [1:0]           ref_target;
  logic [REF_WIDTH-1:0] ref_data_i;
  logic [REF_WIDTH-1:0] ref_data_q;
  logic                 rx_accept;
  logic [1:0]           rx_target;
  logic [1:0]           rx_slot_target;
  logic [RX_WIDTH-1:0]  rx_data_i;
  logic [RX_WIDTH-1:0]  rx_data_q;

  // The receive channel has a second pin register of its own for the
  // estimate read of the error former, which takes most of the load.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_slot_target <= '0;
    end else begin
      rx_slot_target <= rx_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_accept <= 1'b0;
      ref_kind   <= 1'b0;
      ref_target <= '0;
      ref_data_i <= '0;
      ref_data_q <= '0;
      rx_accept  <= 1'b0;
      rx_target  <= '0;
      rx_data_i  <= '0;
      rx_data_q  <= '0;
    end else begin
      ref_accept <= ref_valid & ref_ready;
      ref_kind   <= ref_type;
      ref_target <= ref_channel;
      ref_data_i <= ref_i;
      ref_data_q <= ref_q;
      rx_accept  <= rx_valid & ref_ready;
      rx_target  <= rx_channel;
      rx_data_i  <= rx_i;
      rx_data_q  <= rx_q;
    end
  end

  assign word_valid   = ref_accept & ref_kind;
  assign word_channel = ref_target;
  assign word_data    = {ref_data_i, ref_data_q};

  // ==========================================================================
  // Reference queues and pairing
  // ==========================================================================

  reference_t [CHANNELS-1:0]      oldest;
  reference_t [CHANNELS-1:0]      newer;
  logic [CHANNELS-1:0][1:0]       count;
  logic [CHANNELS-1:0]            phase;

  logic        push;
  reference_t  pushed;
  logic        same;
  logic [1:0]  available;
  reference_t  newest;
  reference_t  head;

  assign push   = ref_accept & ~ref_kind;
  assign pushed = '{sample: {ref_data_i, ref_data_q}, setting: setting[ref_target]};
  assign same   = push & (ref_target == rx_target);

  assign available = count[rx_target] + {1'b0, same};

  always_comb begin
    if (same) begin
      newest = pushed;
    end else if (count[rx_target] == 2'd2) begin
      newest = newer[rx_target];
    end else begin
      newest = oldest[rx_target];
    end
    if (count[rx_target] != 2'd0) begin
      head = oldest[rx_target];
    end else begin
      head = pushed;
    end
  end

  assign sample_valid        = rx_accept;
  assign sample_channel      = rx_target;
  assign sample_slot_channel = rx_slot_target;
  assign sample_i            = rx_data_i;
  assign sample_q            = rx_data_q;
  assign sample_phase        = phase[rx_target];
  assign sample_pass         = ~synchronized[rx_target] & (available == 2'd0);

  // Pairing by channel. The receive channel comes from the far pin register,
  // so each term compares it last.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pair_select[c] = rx_accept & (rx_target == 2'(c))
                     & ((count[c] != 2'd0) | (push & (ref_target == 2'(c))));
    end
  end

  assign pair_valid   = |pair_select;
  assign pair_channel = rx_target;
  assign pair_entry   = synchronized[rx_target] ? head : newest;

  assign underrun_valid   = rx_accept & synchronized[rx_target] & (available == 2'd0);
  assign underrun_channel = rx_target;

  // Queue of each channel
  logic [CHANNELS-1:0] overflow_now;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      overflow_now[c] = push && ref_target == 2'(c) && count[c] == 2'd2 && !pair_select[c];
    end
  end

  assign overflow_valid   = |overflow_now;
  assign overflow_channel = ref_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest       <= '0;
      newer        <= '0;
      count        <= '0;
      phase        <= '0;
      synchronized <= '0;
    end else if (restart) begin
      count        <= '0;
      phase        <= '0;
      synchronized <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (pair_select[c]) begin
          phase[c] <= ~phase[c];
          if (!synchronized[c]) begin
            synchronized[c] <= 1'b1;
            count[c]        <= 2'd0;
          end else if (push && ref_target == 2'(c)) begin
            if (count[c] == 2'd2) begin
              oldest[c] <= newer[c];
              newer[c]  <= pushed;
            end else if (count[c] == 2'd1) begin
              oldest[c] <= pushed;
            end
          end else begin
            oldest[c] <= newer[c];
            count[c]  <= count[c] - 2'd1;
          end
        end else if (push && ref_target == 2'(c)) begin
          if (count[c] == 2'd2) begin
            oldest[c] <= newer[c];
            newer[c]  <= pushed;
          end else if (count[c] == 2'd1) begin
            newer[c] <= pushed;
            count[c] <= 2'd2;
          end else begin
            oldest[c] <= pushed;
            count[c]  <= 2'd1;
          end
        end
      end
    end
  end

  // Pairing, registered for the later units
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_valid    <= 1'b0;
      paired_channel  <= '0;
      paired_phase    <= 1'b0;
      paired_linear   <= 1'b0;
      paired_residual <= 1'b0;
    end else begin
      paired_valid    <= pair_valid;
      paired_channel  <= pair_channel;
      paired_phase    <= sample_phase;
      paired_linear   <= pair_entry.setting.linear;
      paired_residual <= pair_entry.setting.residual;
    end
  end

endmodule
