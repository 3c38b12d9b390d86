module weight_generator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic        segment_locked,
  input  logic [9:0]  symbol_index,
  input  logic        field_sync_segment,
  input  logic        store_freeze,
  input  logic        relock,
  input  logic        faded_a,
  input  logic        faded_b,
  input  logic        acquisition_branch,
  input  logic        frame_turned,
  input  logic [7:0]  cfg_reference_lag,
  input  logic [4:0]  cfg_window_lead,
  input  logic [1:0]  cfg_swap_boundary,

  input  logic        estimate_ready_a,
  input  logic        estimate_ready_b,
  input  logic [15:0] noise_power_a,
  input  logic [15:0] noise_power_b,
  input  logic [7:0]  window_offset_a,
  input  logic [7:0]  window_offset_b,
  output logic        estimate_read_a,
  output logic        estimate_read_b,
  output logic [7:0]  estimate_address,
  input  logic [63:0] estimate_data_a,
  input  logic [63:0] estimate_data_b,

  output logic        tap_write_valid_a,
  output logic [5:0]  tap_write_address_a,
  output logic [63:0] tap_write_data_a,
  input  logic        tap_write_ready_a,
  input  logic        tap_bank_active_a,
  input  logic        tap_read_valid_a,
  input  logic [3:0]  tap_read_word_a,
  input  logic [63:0] tap_read_data_a,
  output logic        tap_write_valid_b,
  output logic [5:0]  tap_write_address_b,
  output logic [63:0] tap_write_data_b,
  input  logic        tap_write_ready_b,
  input  logic        tap_bank_active_b,
  input  logic        tap_read_valid_b,
  input  logic [3:0]  tap_read_word_b,
  input  logic [63:0] tap_read_data_b,
  output logic        tap_swap_request_a,
  output logic        tap_swap_request_b,
  output logic [5:0]  swap_point_a,
  output logic [5:0]  swap_point_b,
  input  logic        tap_swap_done_a,
  input  logic        tap_swap_done_b,
  output logic [5:0]  delay_a,
  output logic [5:0]  delay_b,
  output logic        taps_switched,
  output logic [9:0]  factor_a,
  output logic [9:0]  factor_b,
  output logic        hold_a,
  output logic        hold_b,
  output logic        freeze_accepted,
  output logic        estimate_swapped,

  output logic        reestimation_busy,
  output logic [15:0] ff_rescale,
  output logic [7:0]  swap_count,
  output logic [7:0]  swap_late_count,
  output logic [2:0]  swap_boundary_last,
  output logic [2:0]  swap_boundary_worst,
  output logic [7:0]  skipped_field_syncs,
  output logic        freeze_open,
  output logic [15:0] window_offsets,
  output logic [7:0]  window_moves
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] WAIT = 4'd1;
  localparam logic [3:0] ENERGY = 4'd2;
  localparam logic [3:0] EXPONENT = 4'd3;
  localparam logic [3:0] NOISE = 4'd4;
  localparam logic [3:0] ALIGN = 4'd5;
  localparam logic [3:0] NORMALIZE = 4'd6;
  localparam logic [3:0] DIVIDE = 4'd7;
  localparam logic [3:0] SCALE = 4'd8;
  localparam logic [3:0] SNOOP = 4'd9;
  localparam logic [3:0] OLD_GAIN = 4'd10;
  localparam logic [3:0] RESCALE = 4'd11;
  localparam logic [3:0] WEIGHT = 4'd12;
  localparam logic [3:0] WRITE = 4'd13;
  localparam logic [3:0] SWAP = 4'd14;
  localparam logic [3:0] SHIFT = 4'd15;

  // N = 2555 x 2^14 = 20,440 x 2^11 puts one symbol level at 32 in u
  localparam logic [15:0] RECIPROCAL_NUMERATOR = 16'd20440;
  localparam logic signed [7:0] SHIFT_OFFSET = 8'sd25;
  localparam logic [15:0] RESCALE_FACTOR = 16'd26266;
  localparam logic [9:0] FACTOR_UNIT = 10'd64;
  localparam logic [6:0] FACTOR_SHIFT = 7'd34;
  // the correlators' refill rule, slot ends since the last accepted freeze, 640 after reset
  localparam logic [10:0] REFILL_SLOTS = 11'd1455;
  localparam logic [10:0] RESET_SLOTS = 11'd815;
  // slots after the last fade flag or turn of the NCO before a freeze is taken, the store's span
  localparam logic [9:0] QUIET_SLOTS = 10'd640;

  // A branch's output waits D = 16 - o/2 slots. After the boundary slot T of a swap, filter b changes bank in slot
  // T + 32 - min(D_old, D_new), and both delays change for the combined output of slot T + 33.
  localparam logic [5:0] DELAY_CENTRE = 6'd16;
  localparam logic [5:0] SWITCH_SLOTS = 6'd32;
  localparam logic [5:0] RELEASE_SLOT = 6'd31;
  // a window moves only when its new offset differs from the one in service by more than this
  localparam logic [7:0] MOVE_TOLERANCE = 8'd4;

  logic        gated_clock;
  logic        gate_open;

  // sequencer, on the free clock
  logic [3:0]  state;
  logic [3:0]  step;
  logic [3:0]  word;
  logic        branch_a;
  logic [5:0]  count;
  logic        job;
  logic        job_end;

  // slot bookkeeping
  logic        slot_end;
  logic        boundary;
  logic        accept;
  logic        turned;
  logic        handing;
  logic        release_deferred;
  logic        cancel;
  logic        revert;
  logic        revert_a;
  logic        revert_b;
  logic [1:0]  skipped;
  logic [10:0] refill_count;
  logic [2:0]  boundaries;
  logic [1:0]  target_boundary;
  logic [3:0]  next_boundary;
  logic [2:0]  swap_boundary;
  logic        ready_a_seen;
  logic        ready_b_seen;
  logic        ready_a_previous;
  logic        ready_b_previous;
  logic        snoop_a_hit;
  logic        snoop_b_hit;
  logic        snoop_a_done;
  logic        snoop_b_done;
  logic        write_a_done;
  logic        write_b_done;

  // windows, delays and the switch of a swap
  logic        slot_first;
  logic        free;
  logic        free_run;
  logic        second;
  logic        share;
  logic [9:0]  quiet_count;
  logic [9:0]  turn_quiet_count;
  logic        fade_hold;
  logic        hold_estimated;
  logic        passed_a;
  logic        passed_b;
  logic        freeze_faded_a;
  logic        freeze_faded_b;
  logic        absent_a;
  logic        absent_b;
  logic        freeze_single;
  logic        old_gain_kept;
  logic [9:0]  factor_kept;
  logic [6:0]  factor_shift;
  logic [14:0] factor_wide;
  logic [9:0]  factor_value;
  logic [9:0]  factor_new_a;
  logic [9:0]  factor_new_b;
  logic        move_pending;
  logic [7:0]  offset_service_a;
  logic [7:0]  offset_service_b;
  logic [7:0]  target_a;
  logic [7:0]  target_b;
  logic [7:0]  move_a;
  logic [7:0]  move_b;
  logic [7:0]  offset_step_a;
  logic [7:0]  offset_step_b;
  logic        moves_a;
  logic        moves_b;
  logic        move_kept_a;
  logic        move_kept_b;
  logic [5:0]  delay_target_a;
  logic [5:0]  delay_target_b;
  logic        commit;
  logic        committed;
  logic        switch_move;
  logic [5:0]  switch_count;
  logic        switch_end;
  logic        switched_a;
  logic        switched_b;
  logic        windows_chosen;
  logic [7:0]  start_target_a;
  logic [7:0]  start_target_b;
  logic [7:0]  start_service_a;
  logic [7:0]  start_service_b;

  // estimate pairs and operand selection
  logic [7:0]  window_start;
  logic [7:0]  first_lag;
  logic [6:0]  second_word;
  logic [63:0] estimate_data;
  logic [1:0]  field;
  logic signed [15:0] estimate_field;
  logic signed [15:0] estimate_conjugate;
  logic [63:0] old_word;
  logic signed [15:0] old_field;
  logic [15:0] noise_a_floor;
  logic [15:0] noise_b_floor;
  logic        larger_a;
  logic [5:0]  exponent_gap;
  logic [16:0] remainder_doubled;
  logic [16:0] remainder_difference;
  logic signed [7:0] scale_shift;
  logic [4:0]  scale_shift_clamped;

  // arithmetic, on the gated clock
  logic [63:0] pair;
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic signed [15:0] operand_x;
  logic signed [15:0] operand_y;
  logic signed [23:0] product_high;
  logic signed [24:0] product_low;
  logic signed [31:0] product;
  logic signed [37:0] accumulator;
  logic [14:0] mantissa_a;
  logic [14:0] mantissa_b;
  logic [5:0]  exponent_a;
  logic [5:0]  exponent_b;
  logic [14:0] noise_a_scaled;
  logic [14:0] noise_b_scaled;
  logic [6:0]  denominator_shifts;
  logic [15:0] remainder;
  logic [14:0] reciprocal;
  logic [14:0] scale_a;
  logic [14:0] scale_b;
  logic [4:0]  shift_a;
  logic [4:0]  shift_b;
  logic        rescale_zero;
  logic        rescale_full;
  logic signed [17:0] weight_coarse;

  // accumulator control: one adder for every use
  logic        accumulate;
  logic        clear;
  logic        add_product;
  logic        shift_left;
  logic        shift_right;
  logic signed [37:0] product_extended;
  logic signed [37:0] accumulator_sum;

  // weight rounding
  logic [4:0]  weight_shift;
  logic signed [32:0] weight_wide;
  logic signed [32:0] weight_shifted;
  logic signed [18:0] weight_rounded;
  logic [15:0] weight_value;

  clock_gate gate (
    .clock_in    (clock),
    .enable      (gate_open),
    .test_enable (test_enable),
    .clock_out   (gated_clock)
  );

  assign gate_open = (state != IDLE) && (state != WAIT) && (state != WRITE) && (state != SWAP);

  // slot bookkeeping
  assign slot_first = slot_active && (slot_cycle == 4'd0);
  assign slot_end = slot_active && (slot_cycle == 4'd11);
  assign boundary = segment_locked && (symbol_index == 10'd0);
  // the correlators take a freeze only once their stores have refilled, and the two rules must agree
  assign accept = slot_end && store_freeze && freeze_open && !reestimation_busy && (refill_count == REFILL_SLOTS);

  // A turn of the NCO cancels a running re-estimation, whose estimate is in the frame before the turn. A switch of
  // that estimate is undone, and the filters that have changed bank go back in the next slot.
  assign cancel = slot_end && turned && reestimation_busy;
  assign revert = cancel && committed && !switch_move;
  assign switch_end = committed && slot_end && (switch_count == SWITCH_SLOTS) && !revert;
  assign skipped = 2'(store_freeze && !accept) + 2'(cancel);

  // Strobes in cycle 11 for the front end's frame records. The swap of a new estimate is final at the end of slot
  // T + 31, where the front end takes its records for the next slot. A handover in T + 31 sends its turn only in
  // T + 32, so the swap then waits a slot for it, and a turn in either slot cancels the run.
  assign freeze_accepted = accept;
  assign handing = acquisition_branch ? faded_b : faded_a;
  assign estimate_swapped = committed && !switch_move && slot_end && !turned &&
    ((switch_count == RELEASE_SLOT && !handing) || (switch_count == SWITCH_SLOTS && release_deferred));
  assign target_boundary = (cfg_swap_boundary == 2'd0) ? 2'd1 : cfg_swap_boundary;
  assign next_boundary = {1'b0, boundaries} + 4'd1;
  assign swap_boundary = next_boundary[3] ? 3'd7 : next_boundary[2:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refill_count <= RESET_SLOTS;
      reestimation_busy <= 1'b0;
      boundaries <= '0;
      skipped_field_syncs <= '0;
    end else if (slot_end) begin
      if (accept) begin
        refill_count <= '0;
      end else if (refill_count != REFILL_SLOTS) begin
        refill_count <= refill_count + 11'd1;
      end
      if (skipped_field_syncs > 8'd255 - {6'd0, skipped}) begin
        skipped_field_syncs <= 8'd255;
      end else begin
        skipped_field_syncs <= skipped_field_syncs + {6'd0, skipped};
      end
      if (accept) begin
        reestimation_busy <= 1'b1;
        boundaries <= '0;
      end else if (cancel || (switch_end && !switch_move)) begin
        reestimation_busy <= 1'b0;
      end else if (reestimation_busy && boundary && boundaries != 3'd7) begin
        boundaries <= boundaries + 3'd1;
      end
    end
  end

  // A swap is committed in cycle 0 of a boundary slot: a new estimate at the configured boundary, a window move at
  // the start of a field-sync segment. Each filter then swaps where its own index reaches its point.
  assign commit = slot_first && boundary && (state == SWAP) && !committed && !revert_a && !revert_b &&
    (second ? field_sync_segment : (next_boundary >= {2'b0, target_boundary}));
  assign tap_swap_request_a = ((commit || (committed && !switched_a)) && !absent_a) || revert_a;
  assign tap_swap_request_b = ((commit || (committed && !switched_b)) && !absent_b) || revert_b;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      committed <= 1'b0;
      switch_move <= 1'b0;
      switch_count <= '0;
      switched_a <= 1'b0;
      switched_b <= 1'b0;
      revert_a <= 1'b0;
      revert_b <= 1'b0;
      release_deferred <= 1'b0;
      taps_switched <= 1'b0;
      offset_service_a <= '0;
      offset_service_b <= '0;
      delay_a <= DELAY_CENTRE;
      delay_b <= DELAY_CENTRE;
      factor_a <= FACTOR_UNIT;
      factor_b <= FACTOR_UNIT;
      swap_count <= '0;
      swap_late_count <= '0;
      swap_boundary_last <= '0;
      swap_boundary_worst <= '0;
      window_moves <= '0;
    end else begin
      if (tap_swap_done_a) begin
        switched_a <= 1'b1;
        revert_a <= 1'b0;
      end
      if (tap_swap_done_b) begin
        switched_b <= 1'b1;
        revert_b <= 1'b0;
      end
      if (slot_end) begin
        taps_switched <= switch_end;
      end
      if (committed && slot_end && switch_count == RELEASE_SLOT) begin
        release_deferred <= handing;
      end
      if (revert) begin
        committed <= 1'b0;
        revert_a <= switched_a;
        revert_b <= switched_b;
      end else if (commit) begin
        committed <= 1'b1;
        switch_move <= second;
        switch_count <= '0;
        switched_a <= 1'b0;
        switched_b <= 1'b0;
        if (second) begin
          if (window_moves != 8'd255) begin
            window_moves <= window_moves + 8'd1;
          end
        end else begin
          if (swap_count != 8'd255) begin
            swap_count <= swap_count + 8'd1;
          end
          if (next_boundary > {2'b0, target_boundary} && swap_late_count != 8'd255) begin
            swap_late_count <= swap_late_count + 8'd1;
          end
          swap_boundary_last <= swap_boundary;
          if (swap_boundary > swap_boundary_worst) begin
            swap_boundary_worst <= swap_boundary;
          end
        end
      end else if (switch_end) begin
        committed <= 1'b0;
        offset_service_a <= target_a;
        offset_service_b <= target_b;
        delay_a <= delay_target_a;
        delay_b <= delay_target_b;
        if (!absent_a) begin
          factor_a <= factor_new_a;
        end
        if (!absent_b) begin
          factor_b <= factor_new_b;
        end
      end else if (committed && slot_end) begin
        switch_count <= switch_count + 6'd1;
      end
    end
  end

  assign window_offsets = {offset_service_b, offset_service_a};

  // Each filter swaps min(D_old, D_new) slots before slot 32 of the switch. A filter that goes back after a cancelled
  // switch swaps in the next slot, whose index is at most 33.
  assign delay_target_a = DELAY_CENTRE - 6'($signed(target_a) >>> 1);
  assign delay_target_b = DELAY_CENTRE - 6'($signed(target_b) >>> 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      swap_point_a <= '0;
      swap_point_b <= '0;
    end else if (revert) begin
      swap_point_a <= symbol_index[5:0] + 6'd1;
      swap_point_b <= symbol_index[5:0] + 6'd1;
    end else if (state != SWAP && !revert_a && !revert_b) begin
      swap_point_a <= SWITCH_SLOTS - ((delay_a < delay_target_a) ? delay_a : delay_target_a);
      swap_point_b <= SWITCH_SLOTS - ((delay_b < delay_target_b) ? delay_b : delay_target_b);
    end
  end

  // estimate ready edges since the accepted freeze
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_a_previous <= 1'b0;
      ready_b_previous <= 1'b0;
      ready_a_seen <= 1'b0;
      ready_b_seen <= 1'b0;
    end else begin
      ready_a_previous <= estimate_ready_a;
      ready_b_previous <= estimate_ready_b;
      if (accept) begin
        ready_a_seen <= 1'b0;
        ready_b_seen <= 1'b0;
      end else begin
        ready_a_seen <= ready_a_seen || (estimate_ready_a && !ready_a_previous);
        ready_b_seen <= ready_b_seen || (estimate_ready_b && !ready_b_previous);
      end
    end
  end

  // sequencer
  assign job = (state == ENERGY) || (state == OLD_GAIN) || (state == WEIGHT);
  assign job_end = job && (step == 4'd13);
  assign snoop_a_hit = tap_read_valid_a && (tap_read_word_a == word);
  assign snoop_b_hit = tap_read_valid_b && (tap_read_word_b == word);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= '0;
      word <= '0;
      branch_a <= 1'b0;
      count <= '0;
      snoop_a_done <= 1'b0;
      snoop_b_done <= 1'b0;
      write_a_done <= 1'b0;
      write_b_done <= 1'b0;
      share <= 1'b0;
    end else begin
      if (job && !job_end) begin
        step <= step + 4'd1;
      end

      // an accepted freeze starts a run, and cancels a window move that waits for its field-sync segment
      if (accept) begin
        state <= WAIT;
        share <= 1'b0;
      end else if (cancel) begin
        state <= IDLE;
        snoop_a_done <= 1'b0;
        snoop_b_done <= 1'b0;
      end else case (state)
        IDLE: begin
        end

        // one cycle after the windows are chosen, when their starts are registered
        WAIT: begin
          if (ready_a_seen && ready_b_seen && windows_chosen) begin
            state <= ENERGY;
            step <= '0;
            word <= '0;
            branch_a <= 1'b0;
          end
        end

        ENERGY: begin
          if (job_end) begin
            step <= '0;
            word <= word + 4'd1;
            if (word == 4'd11) begin
              state <= EXPONENT;
              count <= '0;
            end
          end
        end

        EXPONENT: begin
          count <= count + 6'd1;
          if (accumulator[35] || count == 6'd35) begin
            count <= '0;
            word <= '0;
            branch_a <= 1'b1;
            state <= branch_a ? NOISE : ENERGY;
          end
        end

        NOISE: begin
          count <= count + 6'd1;
          if (count != 6'd0 && (noise_a_scaled[14] || noise_b_scaled[14])) begin
            state <= ALIGN;
            count <= '0;
          end
        end

        ALIGN: begin
          count <= count + 6'd1;
          if (count == 6'd3 && share) begin
            state <= NORMALIZE;
            count <= '0;
          end else if (count == 6'd3) begin
            state <= SHIFT;
            count <= exponent_gap;
          end
        end

        SHIFT: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= NORMALIZE;
          end
        end

        NORMALIZE: begin
          count <= count + 6'd1;
          if (accumulator[30] || count == 6'd30) begin
            state <= DIVIDE;
            count <= '0;
          end
        end

        DIVIDE: begin
          count <= count + 6'd1;
          if (count == 6'd14) begin
            state <= SCALE;
            count <= '0;
            branch_a <= share && branch_a;
          end
        end

        // after both scales, each branch's factor: its e g normalized, divided and shifted, branch B first
        SCALE: begin
          count <= count + 6'd1;
          if (share) begin
            count <= '0;
            branch_a <= 1'b1;
            state <= ALIGN;
            if (branch_a) begin
              state <= SNOOP;
              word <= '0;
              branch_a <= 1'b0;
              share <= 1'b0;
            end
          end else if (count >= 6'd4 && (accumulator[29] || count == 6'd33)) begin
            count <= '0;
            branch_a <= 1'b1;
            if (branch_a) begin
              state <= ALIGN;
              branch_a <= 1'b0;
              share <= 1'b1;
            end
          end
        end

        SNOOP: begin
          if ((snoop_a_done || snoop_a_hit) && (snoop_b_done || snoop_b_hit)) begin
            state <= OLD_GAIN;
            step <= '0;
            branch_a <= 1'b0;
            snoop_a_done <= 1'b0;
            snoop_b_done <= 1'b0;
          end else begin
            snoop_a_done <= snoop_a_done || snoop_a_hit;
            snoop_b_done <= snoop_b_done || snoop_b_hit;
          end
        end

        OLD_GAIN: begin
          if (job_end) begin
            step <= '0;
            branch_a <= !branch_a;
            if (branch_a) begin
              word <= word + 4'd1;
              state <= (word == 4'd11) ? RESCALE : SNOOP;
              count <= '0;
            end
          end
        end

        RESCALE: begin
          count <= count + 6'd1;
          if (count == (freeze_single ? 6'd7 : 6'd3)) begin
            state <= WEIGHT;
            step <= '0;
            word <= '0;
            branch_a <= 1'b0;
          end
        end

        WEIGHT: begin
          if (job_end) begin
            step <= '0;
            branch_a <= !branch_a;
            if (branch_a) begin
              state <= WRITE;
              write_a_done <= 1'b0;
              write_b_done <= 1'b0;
            end
          end
        end

        WRITE: begin
          write_a_done <= write_a_done || tap_write_ready_a;
          write_b_done <= write_b_done || tap_write_ready_b;
          if ((write_a_done || tap_write_ready_a || absent_a) && (write_b_done || tap_write_ready_b || absent_b)) begin
            word <= word + 4'd1;
            state <= (word == 4'd11) ? SWAP : WEIGHT;
          end
        end

        SWAP: begin
          if (switch_end) begin
            if (!second && move_pending) begin
              state <= WAIT;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Windows of a run: after a reset or a relock, where the equalizer starts again, the windows that the correlators
  // found. Otherwise the windows in service, followed by a second run for the windows that have to move.
  assign offset_step_a = window_offset_a - offset_service_a;
  assign offset_step_b = window_offset_b - offset_service_b;
  assign moves_a = ($signed(offset_step_a) > $signed(MOVE_TOLERANCE)) ||
    ($signed(offset_step_a) < -$signed(MOVE_TOLERANCE));
  assign moves_b = ($signed(offset_step_b) > $signed(MOVE_TOLERANCE)) ||
    ($signed(offset_step_b) < -$signed(MOVE_TOLERANCE));
  assign move_kept_a = moves_a && !absent_a;
  assign move_kept_b = moves_b && !absent_b;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      free <= 1'b1;
      free_run <= 1'b0;
      second <= 1'b0;
      move_pending <= 1'b0;
      target_a <= '0;
      target_b <= '0;
      move_a <= '0;
      move_b <= '0;
    end else begin
      if (slot_end && relock) begin
        free <= 1'b1;
      end else if (accept) begin
        free <= 1'b0;
      end
      if (accept) begin
        free_run <= free;
        second <= 1'b0;
      end else if (cancel) begin
        second <= 1'b0;
        move_pending <= 1'b0;
      end else if (state == WAIT && ready_a_seen && ready_b_seen && !second) begin
        // an absent branch's offset, found on noise, is never used
        if (free_run) begin
          target_a <= absent_a ? offset_service_a : window_offset_a;
          target_b <= absent_b ? offset_service_b : window_offset_b;
          move_pending <= 1'b0;
        end else begin
          target_a <= offset_service_a;
          target_b <= offset_service_b;
          move_a <= move_kept_a ? window_offset_a : offset_service_a;
          move_b <= move_kept_b ? window_offset_b : offset_service_b;
          move_pending <= move_kept_a || move_kept_b;
        end
      end else if (state == SWAP && switch_end) begin
        second <= !second && move_pending;
        target_a <= move_a;
        target_b <= move_b;
      end
    end
  end

  // Tap writes of both branches, each in its own filter's first ready cycle, none for an absent branch. Every write
  // goes to the idle bank, and the bank swap needs all 12 words of the run, so a cancelled run leaves only words that
  // the next run writes again before its own swap.
  assign tap_write_valid_a = (state == WRITE) && !write_a_done && !absent_a;
  assign tap_write_valid_b = (state == WRITE) && !write_b_done && !absent_b;
  assign tap_write_address_a = {!tap_bank_active_a, 1'b0, word};
  assign tap_write_address_b = {!tap_bank_active_b, 1'b0, word};
  assign tap_write_data_a = word_a;
  assign tap_write_data_b = word_b;

  // estimate reads: two words for the pair of taps 2k and 2k+1
  // The window starts are registered, which keeps their adders off the read address. The sequencer waits a cycle in
  // WAIT for them after the windows of a run are chosen, and the starts in service change only at a switch's end,
  // long before an old-gain step reads them.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      windows_chosen <= 1'b0;
      start_target_a <= '0;
      start_target_b <= '0;
      start_service_a <= '0;
      start_service_b <= '0;
    end else begin
      windows_chosen <= (state == WAIT) && ready_a_seen && ready_b_seen && !accept;
      start_target_a <= cfg_reference_lag - {3'b0, cfg_window_lead} + target_a;
      start_target_b <= cfg_reference_lag - {3'b0, cfg_window_lead} + target_b;
      start_service_a <= cfg_reference_lag - {3'b0, cfg_window_lead} + offset_service_a;
      start_service_b <= cfg_reference_lag - {3'b0, cfg_window_lead} + offset_service_b;
    end
  end

  always_comb begin
    if (state == OLD_GAIN) begin
      window_start = branch_a ? start_service_a : start_service_b;
    end else begin
      window_start = branch_a ? start_target_a : start_target_b;
    end
  end

  assign first_lag = window_start + {3'b0, word, 1'b0};
  assign second_word = first_lag[7:1] + {6'd0, first_lag[0]};
  // no read in the cycle of an accepted freeze, so that the correlators' estimate time stays fixed
  assign estimate_read_a = job && branch_a && (step <= 4'd1) && !accept;
  assign estimate_read_b = job && !branch_a && (step <= 4'd1) && !accept;
  assign estimate_address = 8'd64 + {1'b0, (step == 4'd0) ? first_lag[7:1] : second_word};
  assign estimate_data = branch_a ? estimate_data_a : estimate_data_b;

  // field of the pair and of the old tap word for the product issued at step 6 + field
  assign field = step[1:0] - 2'd2;

  always_comb begin
    case (field)
      2'd0: estimate_field = pair[63:48];
      2'd1: estimate_field = pair[47:32];
      2'd2: estimate_field = pair[31:16];
      default: estimate_field = pair[15:0];
    endcase
  end

  assign estimate_conjugate = field[0] ? -estimate_field : estimate_field;
  assign old_word = branch_a ? word_a : word_b;

  always_comb begin
    case (field)
      2'd0: old_field = old_word[63:48];
      2'd1: old_field = old_word[47:32];
      2'd2: old_field = old_word[31:16];
      default: old_field = old_word[15:0];
    endcase
  end

  // noise floor of one count
  assign noise_a_floor = (noise_power_a == 16'd0) ? 16'd1 : noise_power_a;
  assign noise_b_floor = (noise_power_b == 16'd0) ? 16'd1 : noise_power_b;

  // the term of the larger window energy is taken whole and the other is shifted to it
  assign larger_a = exponent_a <= exponent_b;
  assign exponent_gap = larger_a ? exponent_b - exponent_a : exponent_a - exponent_b;

  assign remainder_doubled = {remainder, 1'b0};
  assign remainder_difference = remainder_doubled - {1'b0, accumulator[30:15]};
  assign scale_shift = SHIFT_OFFSET + $signed({2'b0, count}) - 8'sd4 - $signed({1'b0, denominator_shifts});
  assign scale_shift_clamped = scale_shift[7] ? 5'd0 : (scale_shift > 8'sd31) ? 5'd31 : scale_shift[4:0];

  // multiplier
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_x <= '0;
      operand_y <= '0;
      product_high <= '0;
      product_low <= '0;
      product <= '0;
    end else begin
      product_high <= operand_x * $signed(operand_y[15:8]);
      product_low <= operand_x * $signed({1'b0, operand_y[7:0]});
      product <= (32'(product_high) <<< 8) + 32'(product_low);
      case (state)
        ENERGY: begin
          operand_x <= estimate_field;
          operand_y <= estimate_field;
        end
        ALIGN, SHIFT: begin
          // the shifted term first, then the whole one, which the product register holds until the sum
          if (share) begin
            operand_x <= {1'b0, branch_a ? mantissa_a : mantissa_b};
            operand_y <= {1'b0, branch_a ? scale_a : scale_b};
          end else if ((state == ALIGN && count == 6'd0) != larger_a) begin
            operand_x <= {1'b0, mantissa_a};
            operand_y <= {1'b0, noise_b_scaled};
          end else begin
            operand_x <= {1'b0, mantissa_b};
            operand_y <= {1'b0, noise_a_scaled};
          end
        end
        SCALE: begin
          operand_x <= {1'b0, reciprocal};
          operand_y <= {1'b0, branch_a ? noise_b_scaled : noise_a_scaled};
        end
        OLD_GAIN: begin
          operand_x <= old_field;
          operand_y <= estimate_conjugate;
        end
        RESCALE: begin
          if (count >= 6'd4) begin
            operand_x <= {1'b0, ff_rescale[15:1]};
            operand_y <= {6'd0, factor_kept};
          end else begin
            operand_x <= {1'b0, accumulator[27:13]};
            operand_y <= RESCALE_FACTOR;
          end
        end
        default: begin
          operand_x <= estimate_conjugate;
          operand_y <= {1'b0, branch_a ? scale_a : scale_b};
        end
      endcase
    end
  end

  // estimate pair capture
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pair <= '0;
    end else if (job && step == 4'd4) begin
      if (window_start[0]) begin
        pair[63:32] <= estimate_data[31:0];
      end else begin
        pair <= estimate_data;
      end
    end else if (job && step == 4'd5 && window_start[0]) begin
      pair[31:0] <= estimate_data[63:32];
    end
  end

  // accumulator: window energy, denominator, normalizations, old gain
  always_comb begin
    accumulate = 1'b0;
    clear = 1'b0;
    add_product = 1'b0;
    shift_left = 1'b0;
    shift_right = 1'b0;
    case (state)
      ENERGY: begin
        if (step == 4'd0 && word == 4'd0) begin
          accumulate = 1'b1;
          clear = 1'b1;
        end else if (step >= 4'd9 && step <= 4'd12) begin
          accumulate = !(branch_a ? absent_a : absent_b);
          add_product = 1'b1;
        end
      end
      OLD_GAIN: begin
        accumulate = step >= 4'd9 && step <= 4'd12 && old_gain_kept;
        add_product = 1'b1;
      end
      EXPONENT: begin
        accumulate = !accumulator[35] && count != 6'd35;
        shift_left = 1'b1;
      end
      ALIGN, SCALE: begin
        if (state == SCALE && share) begin
          accumulate = 1'b1;
          clear = 1'b1;
        end else if (count == 6'd3) begin
          accumulate = 1'b1;
          clear = 1'b1;
          add_product = 1'b1;
        end else if (state == SCALE && count >= 6'd4) begin
          accumulate = 1'b1;
          shift_left = !accumulator[29] && count != 6'd33;
          clear = branch_a;
        end
      end
      SHIFT: begin
        accumulate = 1'b1;
        add_product = 1'b1;
        shift_right = count != 6'd0;
      end
      NORMALIZE: begin
        accumulate = !accumulator[30] && count != 6'd30;
        shift_left = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The adder always forms the accumulator plus the product, and the control only selects its result afterwards,
  // so the decode of the sequencer runs beside the carry chain instead of ahead of it.
  assign product_extended = {{6{product[31]}}, product};
  assign accumulator_sum = accumulator + product_extended;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else if (accumulate) begin
      if (shift_left) begin
        accumulator <= {accumulator[36:0], 1'b0};
      end else if (shift_right) begin
        accumulator <= {1'b0, accumulator[37:1]};
      end else if (clear) begin
        accumulator <= add_product ? product_extended : 38'sd0;
      end else if (add_product) begin
        accumulator <= accumulator_sum;
      end
    end
  end

  // window energy mantissas and exponents
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      mantissa_a <= '0;
      mantissa_b <= '0;
      exponent_a <= '0;
      exponent_b <= '0;
    end else if (state == EXPONENT && (accumulator[35] || count == 6'd35)) begin
      if (branch_a) begin
        mantissa_a <= accumulator[35:21];
        exponent_a <= count;
      end else begin
        mantissa_b <= accumulator[35:21];
        exponent_b <= count;
      end
    end
  end

  // old taps from the filters' reads, new taps from the rounding stage
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_a <= '0;
      word_b <= '0;
    end else begin
      if (state == SNOOP && !snoop_a_done && snoop_a_hit) begin
        word_a <= tap_read_data_a;
      end
      if (state == SNOOP && !snoop_b_done && snoop_b_hit) begin
        word_b <= tap_read_data_b;
      end
      if (state == WEIGHT && branch_a) begin
        case (step)
          4'd10: word_a[63:48] <= weight_value;
          4'd11: word_a[47:32] <= weight_value;
          4'd12: word_a[31:16] <= weight_value;
          4'd13: word_a[15:0] <= weight_value;
          default: begin
          end
        endcase
      end
      if (state == WEIGHT && !branch_a) begin
        case (step)
          4'd10: word_b[63:48] <= weight_value;
          4'd11: word_b[47:32] <= weight_value;
          4'd12: word_b[31:16] <= weight_value;
          4'd13: word_b[15:0] <= weight_value;
          default: begin
          end
        endcase
      end
    end
  end

  // weight rounding: ((2p >> h) + 1) >> 1 is p rounded at h places, and p itself for h = 0
  assign weight_shift = branch_a ? shift_a : shift_b;
  assign weight_wide = {product, 1'b0};
  assign weight_shifted = weight_wide >>> weight_shift;
  assign weight_rounded = ($signed({weight_coarse[17], weight_coarse}) + 19'sd1) >>> 1;

  always_comb begin
    if (weight_rounded > 19'sd32767) begin
      weight_value = 16'h7FFF;
    end else if (weight_rounded < -19'sd32768) begin
      weight_value = 16'h8000;
    end else begin
      weight_value = weight_rounded[15:0];
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      weight_coarse <= '0;
    end else if (weight_shifted > 33'sd131071) begin
      weight_coarse <= 18'sd131071;
    end else if (weight_shifted < -33'sd131072) begin
      weight_coarse <= -18'sd131072;
    end else begin
      weight_coarse <= weight_shifted[17:0];
    end
  end

  // A branch's factor N / N_b is the reciprocal of its normalized e g, shifted by its normalization, energy and
  // weight shifts, and saturated, in Q4.6.
  assign factor_shift = FACTOR_SHIFT - denominator_shifts;
  assign factor_wide = reciprocal >> factor_shift;
  assign factor_value = (denominator_shifts >= FACTOR_SHIFT || factor_wide > 15'd1023) ? 10'd1023 : factor_wide[9:0];

  // A freeze is refused until the store holds no pair from before the last slot with a fade flag, so that no
  // estimate spans a fade's end. It is taken while a flag is set. The flags change in cycle 0, so the verdict is
  // registered in cycle 10 for the correlators across the die.
  // No freeze is taken with both flags set, or until the store holds no pair from before the last turn of the NCO,
  // flag or not, because such an estimate would span two frames. The slot of the turn is taken here as well.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quiet_count <= QUIET_SLOTS;
      turn_quiet_count <= QUIET_SLOTS;
      freeze_open <= 1'b1;
      turned <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd10) begin
      freeze_open <= !frame_turned && !(faded_a && faded_b) && (turn_quiet_count == QUIET_SLOTS) &&
        (faded_a || faded_b || quiet_count == QUIET_SLOTS);
      turned <= frame_turned;
    end else if (slot_end) begin
      if (faded_a || faded_b) begin
        quiet_count <= '0;
      end else if (quiet_count != QUIET_SLOTS) begin
        quiet_count <= quiet_count + 10'd1;
      end
      if (turned) begin
        turn_quiet_count <= '0;
      end else if (turn_quiet_count != QUIET_SLOTS) begin
        turn_quiet_count <= turn_quiet_count + 10'd1;
      end
    end
  end

  // After a fade of either branch ends, the acquisition branch passes alone until the swap of an estimate accepted
  // after the end. A branch that returns at another phase turns the NCO (acquisition branch) or meets its old taps
  // (other branch), and only taps estimated after the return combine both in one frame.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fade_hold <= 1'b0;
      hold_estimated <= 1'b0;
    end else if (slot_end) begin
      if (!segment_locked || relock) begin
        fade_hold <= 1'b0;
        hold_estimated <= 1'b0;
      end else if (faded_a || faded_b) begin
        fade_hold <= 1'b1;
        hold_estimated <= 1'b0;
      end else if (switch_end && !switch_move && hold_estimated) begin
        fade_hold <= 1'b0;
      end else if (accept && fade_hold) begin
        hold_estimated <= 1'b1;
      end
    end
  end

  assign hold_a = fade_hold & ~acquisition_branch;
  assign hold_b = fade_hold & acquisition_branch;

  // branches the combiner leaves out in this slot
  assign passed_a = faded_a | (hold_b & ~faded_b);
  assign passed_b = faded_b | (hold_a & ~faded_a);

  // While one branch was left out at the freeze, the combiner passes the other alone, scaled by its factor, so the
  // old gain is taken from that branch only and the rescale is multiplied by its factor.
  // A branch flagged at the freeze is absent from its estimate. It keeps its window, delay, factor and taps in
  // service, and its window energy counts as 0, so the other branch alone carries the combined gain.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      freeze_faded_a <= 1'b0;
      freeze_faded_b <= 1'b0;
      absent_a <= 1'b0;
      absent_b <= 1'b0;
    end else if (accept) begin
      freeze_faded_a <= passed_a;
      freeze_faded_b <= passed_b;
      absent_a <= faded_a;
      absent_b <= faded_b;
    end
  end

  assign freeze_single = freeze_faded_a ^ freeze_faded_b;
  assign old_gain_kept = !freeze_single || (branch_a ? freeze_faded_b : freeze_faded_a);
  assign factor_kept = freeze_faded_a ? factor_b : factor_a;

  // noise normalization, division, branch scales, rescale
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      noise_a_scaled <= '0;
      noise_b_scaled <= '0;
      denominator_shifts <= '0;
      remainder <= '0;
      reciprocal <= '0;
      scale_a <= '0;
      scale_b <= '0;
      shift_a <= '0;
      shift_b <= '0;
      rescale_zero <= 1'b0;
      rescale_full <= 1'b0;
      ff_rescale <= 16'd16384;
      factor_new_a <= FACTOR_UNIT;
      factor_new_b <= FACTOR_UNIT;
    end else begin
      case (state)
        NOISE: begin
          if (count == 6'd0) begin
            if (noise_a_floor[15] || noise_b_floor[15]) begin
              noise_a_scaled <= noise_a_floor[15:1];
              noise_b_scaled <= noise_b_floor[15:1];
            end else begin
              noise_a_scaled <= noise_a_floor[14:0];
              noise_b_scaled <= noise_b_floor[14:0];
            end
          end else if (!noise_a_scaled[14] && !noise_b_scaled[14]) begin
            noise_a_scaled <= {noise_a_scaled[13:0], 1'b0};
            noise_b_scaled <= {noise_b_scaled[13:0], 1'b0};
          end
        end
        ALIGN: begin
          if (share) begin
            denominator_shifts <= 7'(branch_a ? exponent_a : exponent_b) + 7'(branch_a ? shift_a : shift_b);
          end else begin
            denominator_shifts <= {1'b0, larger_a ? exponent_a : exponent_b};
          end
        end
        NORMALIZE: begin
          remainder <= RECIPROCAL_NUMERATOR;
          if (!accumulator[30] && count != 6'd30) begin
            denominator_shifts <= denominator_shifts + 7'd1;
          end
        end
        DIVIDE: begin
          if (!remainder_difference[16] || remainder[15]) begin
            remainder <= remainder_difference[15:0];
            reciprocal <= {reciprocal[13:0], 1'b1};
          end else begin
            remainder <= remainder_doubled[15:0];
            reciprocal <= {reciprocal[13:0], 1'b0};
          end
        end
        SCALE: begin
          if (share) begin
            if (branch_a) begin
              factor_new_a <= factor_value;
            end else begin
              factor_new_b <= factor_value;
            end
          end else if (count >= 6'd4 && (accumulator[29] || count == 6'd33)) begin
            if (branch_a) begin
              scale_a <= accumulator[29:15];
              shift_a <= scale_shift_clamped;
            end else begin
              scale_b <= accumulator[29:15];
              shift_b <= scale_shift_clamped;
            end
          end
        end
        RESCALE: begin
          if (count == 6'd0) begin
            rescale_zero <= accumulator[37] || (accumulator == 38'sd0);
            rescale_full <= accumulator[37:28] != 10'd0;
          end else if (count == 6'd3) begin
            if (rescale_zero) begin
              ff_rescale <= 16'd0;
            end else if (rescale_full || product[31:29] != 3'd0) begin
              ff_rescale <= 16'hFFFF;
            end else begin
              ff_rescale <= product[28:13];
            end
          end else if (count == 6'd7 && ff_rescale != 16'd0 && ff_rescale != 16'hFFFF) begin
            if (product[31:21] != 11'd0) begin
              ff_rescale <= 16'hFFFF;
            end else begin
              ff_rescale <= product[20:5];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
