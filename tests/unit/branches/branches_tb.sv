`timescale 1ns/1ps

module branches_tb;

  localparam real CORE_HALF = 3.643;
  localparam int MAX_SLOTS = 16384;
  localparam int MAX_ESTIMATES = 8;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;

  logic [105:0] slot_vectors [MAX_SLOTS];
  logic [45:0]  expected [MAX_SLOTS];
  logic [63:0]  lag_a [MAX_ESTIMATES * 128];
  logic [63:0]  lag_b [MAX_ESTIMATES * 128];
  logic [47:0]  noise [MAX_ESTIMATES];
  logic [31:0]  settings [13];
  string        directory;

  int          total_slots;
  int          latency;
  int          errors = 0;
  int          checked = 0;
  int          swaps_seen = 0;
  bit          corrupt;

  // slot driver
  logic        slot_start = 1'b0;
  logic        slot_active = 1'b0;
  logic [3:0]  slot_cycle = '0;
  logic [9:0]  derot_a_i0;
  logic [9:0]  derot_a_q0;
  logic [9:0]  derot_a_i1;
  logic [9:0]  derot_a_q1;
  logic [9:0]  derot_b_i0;
  logic [9:0]  derot_b_q0;
  logic [9:0]  derot_b_i1;
  logic [9:0]  derot_b_q1;
  logic        segment_locked = 1'b0;
  logic [9:0]  symbol_index = '0;
  logic        field_sync_segment = 1'b0;
  logic        store_freeze = 1'b0;
  logic        relock = 1'b0;
  logic        faded_a = 1'b0;
  logic        faded_b = 1'b0;
  logic        acquisition_branch = 1'b0;
  logic        frame_turned = 1'b0;
  logic        hold_a;
  logic        hold_b;
  int          current_slot = -1;
  int          next_slot = 0;
  int          idle_count = 0;
  bit          started = 1'b0;
  bit          finished = 1'b0;

  // device wiring
  logic [7:0]  cfg_reference_lag;
  logic [4:0]  cfg_window_lead;
  logic [1:0]  cfg_swap_boundary;
  logic        estimate_ready_a = 1'b0;
  logic        estimate_ready_b = 1'b0;
  logic [15:0] noise_power_a = '0;
  logic [15:0] noise_power_b = '0;
  logic [7:0]  window_offset_a = '0;
  logic [7:0]  window_offset_b = '0;
  logic        estimate_read_a;
  logic        estimate_read_b;
  logic [7:0]  estimate_address;
  logic [63:0] estimate_data_a = '0;
  logic [63:0] estimate_data_b = '0;

  logic        tap_write_valid_a;
  logic [5:0]  tap_write_address_a;
  logic [63:0] tap_write_data_a;
  logic        tap_write_ready_a;
  logic        tap_bank_active_a;
  logic        tap_read_valid_a;
  logic [3:0]  tap_read_word_a;
  logic [63:0] tap_read_data_a;
  logic        tap_write_valid_b;
  logic [5:0]  tap_write_address_b;
  logic [63:0] tap_write_data_b;
  logic        tap_write_ready_b;
  logic        tap_bank_active_b;
  logic        tap_read_valid_b;
  logic [3:0]  tap_read_word_b;
  logic [63:0] tap_read_data_b;
  logic        tap_swap_request_a;
  logic        tap_swap_request_b;
  logic [5:0]  swap_point_a;
  logic [5:0]  swap_point_b;
  logic [9:0]  filter_index_a;
  logic [9:0]  filter_index_b;
  logic        tap_swap_done_a;
  logic        tap_swap_done_b;
  logic [5:0]  delay_a;
  logic [5:0]  delay_b;
  logic        taps_switched;
  logic [13:0] mf_a_delayed;
  logic [13:0] mf_b_delayed;
  logic [15:0] window_offsets;
  logic [7:0]  window_moves;
  logic [9:0]  factor_a;
  logic [9:0]  factor_b;
  logic [13:0] mf_a_out;
  logic [13:0] mf_b_out;
  logic        taps_swapped_a;
  logic        taps_swapped_b;
  logic        clear_done_a;
  logic        clear_done_b;
  logic        bist_fail_a;
  logic        bist_fail_b;

  logic        reestimation_busy;
  logic        estimate_swapped;
  logic        swapped_in_slot = 1'b0;
  logic [15:0] ff_rescale;
  logic [7:0]  swap_count;
  logic [7:0]  swap_late_count;
  logic [2:0]  swap_boundary_last;
  logic [2:0]  swap_boundary_worst;
  logic [7:0]  skipped_field_syncs;
  logic        freeze_open;

  logic [11:0] u;
  logic        u_segment_locked;
  logic [9:0]  u_symbol_index;
  logic        u_field_sync_segment;
  logic        u_relock;
  logic        u_taps_swapped;

  always #(CORE_HALF) clock = ~clock;

  matched_filter #(.BRANCH("a")) filter_a (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .slot_start        (slot_start),
    .slot_active       (slot_active),
    .slot_cycle        (slot_cycle),
    .derot_i0          (derot_a_i0),
    .derot_q0          (derot_a_q0),
    .derot_i1          (derot_a_i1),
    .derot_q1          (derot_a_q1),
    .segment_locked    (segment_locked),
    .symbol_index      (filter_index_a),
    .cfg_window_lead   (cfg_window_lead),
    .tap_write_valid   (tap_write_valid_a),
    .tap_write_address (tap_write_address_a),
    .tap_write_data    (tap_write_data_a),
    .tap_write_ready   (tap_write_ready_a),
    .tap_bank_active   (tap_bank_active_a),
    .tap_swap_request  (tap_swap_request_a),
    .tap_swap_done     (tap_swap_done_a),
    .tap_read_valid    (tap_read_valid_a),
    .tap_read_word     (tap_read_word_a),
    .tap_read_data     (tap_read_data_a),
    .mf_out            (mf_a_out),
    .taps_swapped      (taps_swapped_a),
    .clear_done        (clear_done_a),
    .taps_bist_mode    (1'b0),
    .taps_bist_request (1'b0),
    .taps_bist_write   (1'b0),
    .taps_bist_address (8'd0),
    .taps_bist_pattern (1'b0),
    .taps_bist_expect  (1'b0),
    .taps_bist_clear   (1'b0),
    .taps_bist_fail    (bist_fail_a)
  );

  matched_filter #(.BRANCH("b")) filter_b (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .slot_start        (slot_start),
    .slot_active       (slot_active),
    .slot_cycle        (slot_cycle),
    .derot_i0          (derot_b_i0),
    .derot_q0          (derot_b_q0),
    .derot_i1          (derot_b_i1),
    .derot_q1          (derot_b_q1),
    .segment_locked    (segment_locked),
    .symbol_index      (filter_index_b),
    .cfg_window_lead   (cfg_window_lead),
    .tap_write_valid   (tap_write_valid_b),
    .tap_write_address (tap_write_address_b),
    .tap_write_data    (tap_write_data_b),
    .tap_write_ready   (tap_write_ready_b),
    .tap_bank_active   (tap_bank_active_b),
    .tap_swap_request  (tap_swap_request_b),
    .tap_swap_done     (tap_swap_done_b),
    .tap_read_valid    (tap_read_valid_b),
    .tap_read_word     (tap_read_word_b),
    .tap_read_data     (tap_read_data_b),
    .mf_out            (mf_b_out),
    .taps_swapped      (taps_swapped_b),
    .clear_done        (clear_done_b),
    .taps_bist_mode    (1'b0),
    .taps_bist_request (1'b0),
    .taps_bist_write   (1'b0),
    .taps_bist_address (8'd0),
    .taps_bist_pattern (1'b0),
    .taps_bist_expect  (1'b0),
    .taps_bist_clear   (1'b0),
    .taps_bist_fail    (bist_fail_b)
  );

  weight_generator generator (
    .clock               (clock),
    .reset_n             (reset_n),
    .test_enable         (1'b0),
    .slot_active         (slot_active),
    .slot_cycle          (slot_cycle),
    .segment_locked      (segment_locked),
    .symbol_index        (symbol_index),
    .field_sync_segment  (field_sync_segment),
    .store_freeze        (store_freeze),
    .relock              (relock),
    .faded_a             (faded_a),
    .faded_b             (faded_b),
    .acquisition_branch  (acquisition_branch),
    .frame_turned        (frame_turned),
    .cfg_reference_lag   (cfg_reference_lag),
    .cfg_window_lead     (cfg_window_lead),
    .cfg_swap_boundary   (cfg_swap_boundary),
    .estimate_ready_a    (estimate_ready_a),
    .estimate_ready_b    (estimate_ready_b),
    .noise_power_a       (noise_power_a),
    .noise_power_b       (noise_power_b),
    .window_offset_a     (window_offset_a),
    .window_offset_b     (window_offset_b),
    .estimate_read_a     (estimate_read_a),
    .estimate_read_b     (estimate_read_b),
    .estimate_address    (estimate_address),
    .estimate_data_a     (estimate_data_a),
    .estimate_data_b     (estimate_data_b),
    .tap_write_valid_a   (tap_write_valid_a),
    .tap_write_address_a (tap_write_address_a),
    .tap_write_data_a    (tap_write_data_a),
    .tap_write_ready_a   (tap_write_ready_a),
    .tap_bank_active_a   (tap_bank_active_a),
    .tap_read_valid_a    (tap_read_valid_a),
    .tap_read_word_a     (tap_read_word_a),
    .tap_read_data_a     (tap_read_data_a),
    .tap_write_valid_b   (tap_write_valid_b),
    .tap_write_address_b (tap_write_address_b),
    .tap_write_data_b    (tap_write_data_b),
    .tap_write_ready_b   (tap_write_ready_b),
    .tap_bank_active_b   (tap_bank_active_b),
    .tap_read_valid_b    (tap_read_valid_b),
    .tap_read_word_b     (tap_read_word_b),
    .tap_read_data_b     (tap_read_data_b),
    .tap_swap_request_a  (tap_swap_request_a),
    .tap_swap_request_b  (tap_swap_request_b),
    .swap_point_a        (swap_point_a),
    .swap_point_b        (swap_point_b),
    .tap_swap_done_a     (tap_swap_done_a),
    .tap_swap_done_b     (tap_swap_done_b),
    .delay_a             (delay_a),
    .delay_b             (delay_b),
    .taps_switched       (taps_switched),
    .factor_a            (factor_a),
    .factor_b            (factor_b),
    .hold_a              (hold_a),
    .hold_b              (hold_b),
    .estimate_swapped    (estimate_swapped),
    .reestimation_busy   (reestimation_busy),
    .ff_rescale          (ff_rescale),
    .swap_count          (swap_count),
    .swap_late_count     (swap_late_count),
    .swap_boundary_last  (swap_boundary_last),
    .swap_boundary_worst (swap_boundary_worst),
    .skipped_field_syncs (skipped_field_syncs),
    .freeze_open         (freeze_open),
    .window_offsets      (window_offsets),
    .window_moves        (window_moves)
  );

  assign filter_index_a = symbol_index - {4'd0, swap_point_a};
  assign filter_index_b = symbol_index - {4'd0, swap_point_b};

  branch_delay delay_line_a (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (1'b0),
    .slot_active (slot_active),
    .slot_cycle  (slot_cycle),
    .filter_out  (mf_a_out),
    .delay       (delay_a),
    .delayed     (mf_a_delayed)
  );

  branch_delay delay_line_b (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (1'b0),
    .slot_active (slot_active),
    .slot_cycle  (slot_cycle),
    .filter_out  (mf_b_out),
    .delay       (delay_b),
    .delayed     (mf_b_delayed)
  );

  branch_combiner combiner (
    .clock                (clock),
    .reset_n              (reset_n),
    .slot_active          (slot_active),
    .slot_cycle           (slot_cycle),
    .cfg_window_lead      (cfg_window_lead),
    .segment_locked       (segment_locked),
    .symbol_index         (symbol_index),
    .field_sync_segment   (field_sync_segment),
    .relock               (relock),
    .mf_a_out             (mf_a_delayed),
    .mf_b_out             (mf_b_delayed),
    .taps_swapped         (taps_switched),
    .faded_a              (faded_a),
    .faded_b              (faded_b),
    .hold_a               (hold_a),
    .hold_b               (hold_b),
    .factor_a             (factor_a),
    .factor_b             (factor_b),
    .u                    (u),
    .u_segment_locked     (u_segment_locked),
    .u_symbol_index       (u_symbol_index),
    .u_field_sync_segment (u_field_sync_segment),
    .u_relock             (u_relock),
    .u_taps_swapped       (u_taps_swapped)
  );

  // The correlators are replaced by a stand-in with their acceptance rule, a short fixed estimate time and their read
  // port, which serves the estimates of the vector files four cycles after each request. Like the correlators in
  // dfe_core, it sees a freeze only while the weight generator's freeze_open is set.
  // slot ends since the last accepted freeze, at most the refill count of the correlators' stores
  localparam int REFILL_SLOTS = 1455;
  localparam int RESET_SLOTS = 815;
  int          slots_done = RESET_SLOTS;
  int          estimate_next = 0;
  int          estimate_base = 0;
  int          latency_left = 0;
  logic [3:0]  read_a_pipe = '0;
  logic [3:0]  read_b_pipe = '0;
  logic [7:0]  address_pipe [4];

  logic        accept_standin;

  assign accept_standin = slot_active && slot_cycle == 4'd11 && store_freeze && freeze_open && !reestimation_busy
                          && slots_done == REFILL_SLOTS;

  always @(posedge clock) begin
    if (accept_standin) begin
      slots_done <= 0;
    end else if (slot_active && slot_cycle == 4'd11 && slots_done != REFILL_SLOTS) begin
      slots_done <= slots_done + 1;
    end
    if (accept_standin) begin
      estimate_ready_a <= 1'b0;
      estimate_ready_b <= 1'b0;
      latency_left <= latency;
    end else if (latency_left > 0) begin
      latency_left <= latency_left - 1;
      if (latency_left == 1) begin
        estimate_ready_a <= 1'b1;
        estimate_ready_b <= 1'b1;
        estimate_base <= estimate_next * 128;
        noise_power_a <= noise[estimate_next][47:32];
        noise_power_b <= noise[estimate_next][31:16];
        window_offset_a <= noise[estimate_next][15:8];
        window_offset_b <= noise[estimate_next][7:0];
        estimate_next <= estimate_next + 1;
      end
    end

    read_a_pipe <= {read_a_pipe[2:0], estimate_read_a && estimate_ready_a};
    read_b_pipe <= {read_b_pipe[2:0], estimate_read_b && estimate_ready_b};
    address_pipe[0] <= estimate_address;
    address_pipe[1] <= address_pipe[0];
    address_pipe[2] <= address_pipe[1];
    if (read_a_pipe[2]) begin
      estimate_data_a <= lag_a[estimate_base + address_pipe[2] - 64];
    end
    if (read_b_pipe[2]) begin
      estimate_data_b <= lag_b[estimate_base + address_pipe[2] - 64];
    end
    if ((estimate_read_a || estimate_read_b) && (estimate_address < 8'd64 || estimate_address > 8'd191)) begin
      $display("ERROR read outside the estimate at address %0d", estimate_address);
      errors = errors + 1;
    end
  end

  // slots with the idle cycles of the vectors before each
  always @(posedge clock) begin
    if (started && !finished) begin
      if (slot_active && slot_cycle != 4'd11) begin
        slot_cycle <= slot_cycle + 4'd1;
        slot_start <= 1'b0;
      end else if (next_slot >= total_slots) begin
        slot_active <= 1'b0;
        slot_start <= 1'b0;
        slot_cycle <= '0;
        finished <= 1'b1;
      end else if (idle_count < slot_vectors[next_slot][101:94]) begin
        slot_active <= 1'b0;
        slot_start <= 1'b0;
        slot_cycle <= '0;
        idle_count <= idle_count + 1;
      end else begin
        slot_active <= 1'b1;
        slot_start <= 1'b1;
        slot_cycle <= '0;
        idle_count <= 0;
        current_slot <= next_slot;
        next_slot <= next_slot + 1;
        {derot_a_i0, derot_a_q0, derot_a_i1, derot_a_q1} <= slot_vectors[next_slot][93:54];
        {derot_b_i0, derot_b_q0, derot_b_i1, derot_b_q1} <= slot_vectors[next_slot][53:14];
        {segment_locked, symbol_index, field_sync_segment, store_freeze, relock} <= slot_vectors[next_slot][13:0];
        {frame_turned, acquisition_branch, faded_a, faded_b} <= slot_vectors[next_slot][105:102];
      end
    end
  end

  // the generator's step at each turn of the NCO, for the log
  always @(posedge clock) begin
    if (slot_active && slot_cycle == 4'd10 && frame_turned) begin
      $display("frame_turned at slot %0d: busy %b, state %0d, word %0d, committed %b, switched %b%b", current_slot,
               reestimation_busy, generator.state, generator.word, generator.committed, generator.switched_a,
               generator.switched_b);
    end
  end

  // the swap strobe of cycle 11, checked with the rest of the slot's results
  always @(posedge clock) begin
    if (slot_active && slot_cycle == 4'd11) begin
      swapped_in_slot <= estimate_swapped;
    end
  end

  // the combiner's output during a slot is the model's result of the slot before
  logic [45:0] model_word;

  always @(negedge clock) begin
    if (slot_start && current_slot >= 1) begin
      model_word = expected[current_slot - 1];
      if (corrupt && current_slot == total_slots / 2) begin
        model_word[31] = !model_word[31];
      end
      checked = checked + 1;
      if ({u, u_segment_locked, u_symbol_index, u_field_sync_segment, u_relock, u_taps_swapped}
          != model_word[42:17]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR slot %0d: u %0d tag %b %0d %b %b swapped %b, model u %0d tag %b %0d %b %b swapped %b",
                   current_slot, $signed(u), u_segment_locked, u_symbol_index, u_field_sync_segment, u_relock,
                   u_taps_swapped, $signed(model_word[42:31]), model_word[30], model_word[29:20],
                   model_word[19], model_word[18], model_word[17]);
        end
      end
      if ({tap_bank_active_a, tap_bank_active_b} != model_word[44:43]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR slot %0d: banks %b%b, model %b", current_slot, tap_bank_active_a, tap_bank_active_b,
                   model_word[44:43]);
        end
      end
      if (reestimation_busy != model_word[16]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR slot %0d: busy %b, model %b", current_slot, reestimation_busy, model_word[16]);
        end
      end
      if (swapped_in_slot != model_word[45]) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("ERROR slot %0d: estimate_swapped %b, model %b", current_slot - 1, swapped_in_slot,
                   model_word[45]);
        end
      end
      if (model_word[17]) begin
        swaps_seen = swaps_seen + 1;
        $display("swap seen at slot %0d, ff_rescale %0d (model %0d), bank %b", current_slot, ff_rescale,
                 model_word[15:0], tap_bank_active_a);
        if (ff_rescale != model_word[15:0]) begin
          errors = errors + 1;
          $display("ERROR slot %0d: ff_rescale %0d, model %0d", current_slot, ff_rescale, model_word[15:0]);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL branches_tb: no +vectors directory");
      $finish;
    end
    corrupt = $test$plusargs("corrupt");
    $readmemh({directory, "/slots.hex"}, slot_vectors);
    $readmemh({directory, "/expect.hex"}, expected);
    $readmemh({directory, "/lag_a.hex"}, lag_a);
    $readmemh({directory, "/lag_b.hex"}, lag_b);
    $readmemh({directory, "/noise.hex"}, noise);
    $readmemh({directory, "/status.hex"}, settings);
    cfg_reference_lag = settings[0][7:0];
    cfg_window_lead = settings[1][4:0];
    cfg_swap_boundary = settings[2][1:0];
    total_slots = settings[3];
    latency = settings[4];

    repeat (3) @(posedge clock);
    reset_n = 1'b1;
    wait (clear_done_a && clear_done_b);
    @(posedge clock);
    started = 1'b1;
    wait (finished);
    repeat (20) @(posedge clock);

    if (swap_count != settings[5][7:0] || swap_late_count != settings[6][7:0]
        || swap_boundary_last != settings[7][2:0] || swap_boundary_worst != settings[8][2:0]
        || skipped_field_syncs != settings[9][7:0] || window_offsets != settings[10][15:0]
        || window_moves != settings[11][7:0] || {factor_a, factor_b} != settings[12][19:0]) begin
      errors = errors + 1;
      $display("ERROR status: swaps %0d late %0d last %0d worst %0d skipped %0d offsets %04h moves %0d factors %0d %0d, model %0d %0d %0d %0d %0d %04h %0d %0d %0d",
               swap_count, swap_late_count, swap_boundary_last, swap_boundary_worst, skipped_field_syncs,
               window_offsets, window_moves, factor_a, factor_b, settings[5], settings[6], settings[7], settings[8],
               settings[9], settings[10][15:0], settings[11], settings[12][19:10], settings[12][9:0]);
    end
    if (swaps_seen == 0 || checked < total_slots - 1) begin
      errors = errors + 1;
      $display("ERROR only %0d slots checked and %0d swaps seen", checked, swaps_seen);
    end

    if (errors == 0) begin
      $display("PASS branches_tb: %0d slots, %0d swaps, status matches", checked, swaps_seen);
    end else begin
      $display("FAIL branches_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL branches_tb: timeout");
    $finish;
  end

endmodule
