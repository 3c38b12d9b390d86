module sample_store (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic [9:0]  derot_i0,
  input  logic [9:0]  derot_q0,
  input  logic [9:0]  derot_i1,
  input  logic [9:0]  derot_q1,
  input  logic        store_freeze,
  input  logic        reestimation_busy,
  input  logic [7:0]  cfg_reference_lag,
  input  logic [4:0]  cfg_window_lead,
  input  logic [3:0]  cfg_noise_margin,
  input  logic [3:0]  cfg_window_threshold,

  input  logic        lag_port_busy,
  input  logic        estimate_done,

  output logic        frozen,
  output logic        flush_done,
  output logic        estimate_ready,
  output logic [8:0]  oldest_word,
  output logic        oldest_half,
  output logic [7:0]  held_reference_lag,
  output logic [4:0]  held_window_lead,
  output logic [3:0]  held_noise_margin,
  output logic [3:0]  held_window_threshold,

  output logic        span_request,
  output logic        lag_request,
  output logic        write,
  output logic [7:0]  address,
  output logic [63:0] write_data,
  input  logic [63:0] span_read_data,
  input  logic [63:0] lag_read_data
);

  localparam logic [8:0] LAST_WORD = 9'd319;

  // An estimate spans at most 816 slot ends after its accepted slot, so 1,455 slot ends since then leave 640 pairs
  // stored since the store resumed. After reset 640 slot ends fill the store.
  localparam logic [10:0] REFILL_SLOTS = 11'd1455;
  localparam logic [10:0] RESET_SLOTS = 11'd815;

  logic        slot_ending;
  logic        capture;
  logic        accept;
  logic [31:0] rounded_pair;
  logic [31:0] first_pair;
  logic [63:0] store_word;
  logic [8:0]  word_pointer;
  logic        half;
  logic [10:0] refill_count;
  logic        refilled;
  logic        write_pending;
  logic [8:0]  write_word;
  logic        write_in_lag;
  logic        write_go;
  logic        merge_request;
  logic        merge_in_lag;
  logic        merge_go;
  logic [2:0]  merge_pipe;
  logic        merge_from_lag;
  logic [63:0] merge_read_data;

  // halves round up, and 510 and 511 saturate to 127
  function automatic logic [7:0] round_sample(input logic [9:0] value);
    logic [10:0] biased;
    biased = {value[9], value} + 11'd2;
    if (!value[9] && (value[8:1] == 8'hff)) begin
      return 8'd127;
    end
    return biased[9:2];
  endfunction

  // pair taken at the end of the slot, the last cycle decoded a cycle ahead
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_ending <= 1'b0;
    end else begin
      slot_ending <= slot_active && (slot_cycle == 4'd10);
    end
  end

  assign capture = slot_ending && !frozen;
  assign refilled = (refill_count == REFILL_SLOTS);
  assign accept = capture && store_freeze && !reestimation_busy && refilled;

  // slot ends since the last accepted freeze, frozen or not
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refill_count <= RESET_SLOTS;
    end else if (accept) begin
      refill_count <= '0;
    end else if (slot_ending && !refilled) begin
      refill_count <= refill_count + 11'd1;
    end
  end

  assign rounded_pair = {
    round_sample(derot_i0),
    round_sample(derot_q0),
    round_sample(derot_i1),
    round_sample(derot_q1)
  };

  assign oldest_word = word_pointer;
  assign oldest_half = half;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_pair <= '0;
      word_pointer <= '0;
      half <= 1'b0;
    end else if (capture) begin
      if (!half) begin
        first_pair <= rounded_pair;
      end
      half <= !half;
      if (half) begin
        if (word_pointer == LAST_WORD) begin
          word_pointer <= '0;
        end else begin
          word_pointer <= word_pointer + 9'd1;
        end
      end
    end
  end

  // freeze and estimate state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frozen <= 1'b0;
      estimate_ready <= 1'b0;
      held_reference_lag <= '0;
      held_window_lead <= '0;
      held_noise_margin <= '0;
      held_window_threshold <= '0;
    end else if (accept) begin
      frozen <= 1'b1;
      estimate_ready <= 1'b0;
      held_reference_lag <= cfg_reference_lag;
      held_window_lead <= cfg_window_lead;
      held_noise_margin <= cfg_noise_margin;
      held_window_threshold <= cfg_window_threshold;
    end else if (estimate_done) begin
      frozen <= 1'b0;
      estimate_ready <= 1'b1;
    end
  end

  // word writes wait while the read port holds the lag memory
  assign write_in_lag = (write_word[8] == 1'b1);
  assign write_go = write_pending && !(write_in_lag && lag_port_busy);

  // A freeze on the first pair of a word leaves the two oldest samples in the word's second half, so the word is
  // read back and merged before it is written.
  assign merge_in_lag = (word_pointer[8] == 1'b1);
  assign merge_go = merge_request && !write_pending && !(merge_in_lag && lag_port_busy);
  assign merge_read_data = merge_from_lag ? lag_read_data : span_read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      store_word <= '0;
      write_pending <= 1'b0;
      write_word <= '0;
      merge_request <= 1'b0;
      merge_pipe <= '0;
      merge_from_lag <= 1'b0;
    end else begin
      merge_pipe <= {merge_pipe[1:0], merge_go};
      if (merge_go) begin
        merge_request <= 1'b0;
        merge_from_lag <= merge_in_lag;
      end
      if (capture && half) begin
        store_word <= {first_pair, rounded_pair};
        write_word <= word_pointer;
        write_pending <= 1'b1;
      end else if (merge_pipe[2]) begin
        store_word <= {first_pair, merge_read_data[31:0]};
        write_word <= word_pointer;
        write_pending <= 1'b1;
      end else if (write_go) begin
        write_pending <= 1'b0;
      end
      if (accept && !half) begin
        merge_request <= 1'b1;
      end
    end
  end

  assign flush_done = !write_pending && !merge_request && (merge_pipe == 3'b000);

  // memory access
  assign span_request = (write_go && !write_in_lag) || (merge_go && !merge_in_lag);
  assign lag_request = (write_go && write_in_lag) || (merge_go && merge_in_lag);
  assign write = write_go;
  assign address = write_go ? write_word[7:0] : word_pointer[7:0];
  assign write_data = store_word;

endmodule
