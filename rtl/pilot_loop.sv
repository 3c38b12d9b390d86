module pilot_loop (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               slot_active,
  input  logic [3:0]         slot_cycle,
  input  logic [9:0]         derot_a_i0,
  input  logic [9:0]         derot_a_q0,
  input  logic [9:0]         derot_a_i1,
  input  logic [9:0]         derot_a_q1,
  input  logic [9:0]         derot_b_i0,
  input  logic [9:0]         derot_b_q0,
  input  logic [9:0]         derot_b_i1,
  input  logic [9:0]         derot_b_q1,
  input  logic [2:0]         pilot_shift,
  input  logic [3:0]         proportional_shift,
  input  logic [3:0]         integral_shift,
  input  logic               branch_switch,
  input  logic               branch,
  input  logic               segment_locked,
  input  logic               lock_next,
  input  logic               freeze_accepted,
  input  logic               estimate_swapped,
  output logic [27:0]        frequency,
  output logic [27:0]        frequency_estimate,
  output logic signed [10:0] pilot_level,
  output logic [9:0]         view_i0,
  output logic [9:0]         view_i1,
  output logic               carrier_locked,
  output logic               other_stronger,
  output logic               handover,
  output logic [1:0]         phase_turn,
  output logic               frame_turned,
  output logic               faded_a,
  output logic               faded_b,
  output logic               fade_guard
);

  localparam logic signed [27:0] LIMIT_HIGH = 28'sh7ffffff;
  localparam logic signed [27:0] LIMIT_LOW = -28'sh8000000;
  localparam logic [2:0] ENGINE_IDLE = 3'd0;
  localparam logic [2:0] ENGINE_ARMED = 3'd1;
  localparam logic [2:0] ENGINE_VECTOR = 3'd2;
  localparam logic [2:0] ENGINE_DIVIDE = 3'd3;
  localparam logic [2:0] ENGINE_PRODUCT = 3'd4;
  localparam logic [2:0] ENGINE_REAL = 3'd5;
  localparam logic [2:0] ENGINE_IMAG = 3'd6;

  logic [9:0]         main_i0;
  logic [9:0]         main_q0;
  logic [9:0]         main_i1;
  logic [9:0]         main_q1;
  logic [9:0]         other_i0;
  logic [9:0]         other_q0;
  logic [9:0]         other_i1;
  logic [9:0]         other_q1;
  logic signed [17:0] pilot_real;
  logic signed [17:0] pilot_imag;
  logic signed [17:0] other_real;
  logic signed [17:0] other_imag;
  logic signed [17:0] leak;
  logic signed [17:0] leak_source;
  logic signed [17:0] average_base;
  logic [9:0]         pair_first;
  logic [9:0]         pair_second;
  logic signed [10:0] pair_sum;
  logic signed [17:0] average_next;
  logic signed [10:0] error;
  logic signed [27:0] integrator;
  logic signed [25:0] step;
  logic signed [28:0] loop_sum;
  logic signed [27:0] loop_saturated;
  logic signed [18:0] error_sum;
  logic signed [18:0] level_sum;
  logic signed [19:0] error_wide;
  logic [19:0]        error_magnitude;
  logic               level_positive;
  logic               window_close;
  logic               window_near;
  logic [9:0]         window_slot;
  logic               window_first;
  logic               carrier_first;
  logic [1:0]         close_windows;
  logic signed [18:0] leak_wide;
  logic [18:0]        leak_magnitude;
  logic [23:0]        main_strength;
  logic [23:0]        other_strength;
  logic               cycle_1;
  logic               cycle_2;
  logic               cycle_3;
  logic               cycle_4;
  logic               measure_2;
  logic               measure_3;
  logic               measure_4;
  logic               measure_5;
  logic               measure_6;
  logic               measure_7;
  logic               slot_ending;
  logic signed [18:0] reference_real;
  logic signed [18:0] reference_imag;
  logic signed [18:0] own_real;
  logic signed [18:0] own_imag;
  logic signed [10:0] reference_leak_real;
  logic signed [10:0] reference_leak_imag;
  logic [10:0]        reference_level_real;
  logic [10:0]        reference_level_imag;
  logic [11:0]        reference_level;
  logic [11:0]        pilot_magnitude;
  logic [11:0]        pilot_level_sum;
  logic [11:0]        reference_kept;
  logic               main_low;
  logic               fade_low;
  logic [9:0]         fade_count;
  logic [9:0]         fade_count_next;
  logic               main_present;
  logic               other_low;
  logic [6:0]         other_count;
  logic [6:0]         other_count_next;
  logic               faded;
  logic               other_faded;
  logic               referenced;
  logic               faded_next;
  logic               other_faded_next;
  logic               returned;
  logic               other_faded_before;
  logic               swap;
  logic               own_update;
  logic               reference_update;
  logic signed [10:0] part;
  logic signed [10:0] part_reference;
  logic signed [21:0] product;
  logic signed [18:0] reference_operand;
  logic signed [18:0] reference_next;
  logic signed [22:0] accumulated;
  logic signed [22:0] frame_sum;
  logic signed [15:0] frame_imag_shifted;
  logic signed [14:0] frame_real_shifted;
  logic signed [10:0] frame_error;
  logic signed [10:0] frame_level;
  logic signed [10:0] direct_level;
  logic               frame_6;
  logic               frame_7;
  logic               frame_8;
  logic               frame_9;
  logic               frame_10;
  logic               frame_11;
  logic [18:0]        reference_largest;
  logic [4:0]         reference_length;
  logic [2:0]         vector_cut_next;
  logic [2:0]         vector_cut;
  logic signed [13:0] vector_real;
  logic signed [13:0] vector_imag;
  logic signed [13:0] vector_real_load;
  logic signed [13:0] vector_imag_load;
  logic signed [13:0] vector_real_next;
  logic signed [13:0] vector_imag_next;
  logic signed [13:0] turn_real;
  logic signed [13:0] turn_imag;
  logic signed [13:0] turn_real_next;
  logic signed [13:0] turn_imag_next;
  logic signed [13:0] turn_real_final;
  logic signed [13:0] turn_imag_final;
  logic [2:0]         vector_step;
  logic               vector_running;
  logic               vector_load;
  logic               vector_down;
  logic               folded;
  logic signed [10:0] direction_real;
  logic signed [10:0] direction_imag;
  logic               branch_next;
  logic               view_a_0;
  logic               view_b_0;
  logic               view_a_1;
  logic               view_b_1;
  logic signed [9:0]  view_real_operand;
  logic signed [9:0]  view_imag_operand;
  logic signed [17:0] view_real_low;
  logic signed [17:0] view_imag_low;
  logic signed [13:0] view_real_high;
  logic signed [13:0] view_imag_high;
  logic signed [21:0] view_sum;
  logic signed [14:0] view_shifted;
  logic [9:0]         view_saturated;
  logic               other_seen;
  logic               absent;
  logic               other_back;
  logic               accept_seen;
  logic               swap_seen;
  logic               hand_back;
  logic               handing;
  logic [11:0]        own_level;
  logic [11:0]        level_own;
  logic [11:0]        level_other;
  logic [11:0]        record_level;
  logic signed [10:0] record_a_real;
  logic signed [10:0] record_a_imag;
  logic signed [10:0] record_b_real;
  logic signed [10:0] record_b_imag;
  logic signed [10:0] pending_a_real;
  logic signed [10:0] pending_a_imag;
  logic signed [10:0] pending_b_real;
  logic signed [10:0] pending_b_imag;
  logic               pending_valid;
  logic               framed;
  logic [2:0]         engine_state;
  logic               engine_target_b;
  logic [3:0]         engine_step;
  logic [12:0]        engine_numerator;
  logic [12:0]        level_scaled;
  logic [28:0]        remainder;
  logic [24:0]        divisor;
  logic signed [29:0] trial;
  logic [9:0]         quotient;
  logic [10:0]        quotient_final;
  logic               gain_full;
  logic [10:0]        gain_next;
  logic [10:0]        gain;
  logic signed [7:0]  unit_real;
  logic signed [7:0]  unit_imag;
  logic signed [19:0] rotation;
  logic signed [10:0] rotated;
  logic [9:0]         vector_angle;
  logic [9:0]         arctangent;
  logic [9:0]         direction_angle;
  logic [9:0]         record_a_angle;
  logic [9:0]         record_b_angle;
  logic [9:0]         pending_a_angle;
  logic [9:0]         pending_b_angle;
  logic [9:0]         record_angle;
  logic [1:0]         turn_quarters;
  logic [7:0]         reference_slots;
  logic               trusted;
  logic               window_counted;
  logic               window_restart;
  logic               window_start;
  logic               window_load;
  logic signed [17:0] window_operand;
  logic signed [17:0] window_sum;
  logic signed [17:0] window_imag;
  logic signed [17:0] window_real;
  logic               settled;
  logic               record_kept;
  logic [1:0]         turns;
  logic [1:0]         turn_now;

  // The acquisition branch feeds the loop and the view, and the other branch feeds the pilot averages.
  assign main_i0 = branch ? derot_b_i0 : derot_a_i0;
  assign main_q0 = branch ? derot_b_q0 : derot_a_q0;
  assign main_i1 = branch ? derot_b_i1 : derot_a_i1;
  assign main_q1 = branch ? derot_b_q1 : derot_a_q1;
  assign other_i0 = branch ? derot_a_i0 : derot_b_i0;
  assign other_q0 = branch ? derot_a_q0 : derot_b_q0;
  assign other_i1 = branch ? derot_a_i1 : derot_b_i1;
  assign other_q1 = branch ? derot_a_q1 : derot_b_q1;

  // Cycles 0 to 3 take the leak and pair of the acquisition branch's imaginary and real average, then the other
  // branch's, and cycles 1 to 4 update them. The error is shifted in cycles 2 and 3, the integrator is updated in
  // cycle 3 and the frequency word in cycle 4.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_1 <= 1'b0;
      cycle_2 <= 1'b0;
      cycle_3 <= 1'b0;
      cycle_4 <= 1'b0;
    end else begin
      cycle_1 <= slot_active & (slot_cycle == 4'd0);
      cycle_2 <= cycle_1;
      cycle_3 <= cycle_2;
      cycle_4 <= cycle_3;
    end
  end

  // the slot's end from the registered strobe, since it enables the swaps of every average and reference
  assign slot_ending = frame_11;

  // leak and pair of each average in turn
  always_comb begin
    if (cycle_1) begin
      leak_source = pilot_real;
      pair_first = main_i0;
      pair_second = main_i1;
    end else if (cycle_2) begin
      leak_source = other_imag;
      pair_first = other_q0;
      pair_second = other_q1;
    end else if (cycle_3) begin
      leak_source = other_real;
      pair_first = other_i0;
      pair_second = other_i1;
    end else begin
      leak_source = pilot_imag;
      pair_first = main_q0;
      pair_second = main_q1;
    end
  end

  // The average itself is taken along with its leak, since it does not change before its update in the next cycle.
  // Outside cycles 6 to 9 they load in every cycle, of which only cycles 0 to 3 are used, so that the slot's first
  // cycle needs no decode of the slot counter in front of the shifter.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leak <= '0;
      average_base <= '0;
      pair_sum <= '0;
    end else if (frame_6 || frame_9) begin
      leak <= (handing ? 18'(turned_real(19'(other_real), 19'(other_imag), turns)) : pilot_real) >>> pilot_shift;
    end else if (frame_7 || frame_8) begin
      leak <= (handing ? 18'(turned_imag(19'(other_real), 19'(other_imag), turns)) : pilot_imag) >>> pilot_shift;
    end else begin
      leak <= leak_source >>> pilot_shift;
      average_base <= leak_source;
      pair_sum <= 11'($signed(pair_first)) + 11'($signed(pair_second));
    end
  end

  // the imaginary leak is the phase error, and half the real leak is the slicing level
  assign average_next = average_base + 18'(pair_sum) - leak;

  // A new acquisition branch brings its own averages along, so they swap at the end of the slot.
  assign swap = slot_ending & (branch_switch | handover);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_imag <= '0;
      error <= '0;
    end else if (swap) begin
      pilot_imag <= 18'(turned_imag(19'(other_real), 19'(other_imag), turn_now));
    end else if (cycle_1) begin
      pilot_imag <= average_next;
      error <= referenced ? frame_error : leak[10:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_real <= '0;
      direct_level <= '0;
    end else if (swap) begin
      pilot_real <= 18'(turned_real(19'(other_real), 19'(other_imag), turn_now));
    end else if (cycle_2) begin
      pilot_real <= average_next;
      direct_level <= leak[11:1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_imag <= '0;
    end else if (swap) begin
      other_imag <= 18'(turned_imag(19'(pilot_real), 19'(pilot_imag), turn_now));
    end else if (cycle_3) begin
      other_imag <= average_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_real <= '0;
    end else if (swap) begin
      other_real <= 18'(turned_real(19'(pilot_real), 19'(pilot_imag), turn_now));
    end else if (cycle_4) begin
      other_real <= average_next;
    end
  end

  // integral path, then proportional path on the same shifter and adder
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end else if (cycle_2 || cycle_3) begin
      step <= 26'(error) <<< (cycle_3 ? proportional_shift : integral_shift);
    end
  end

  assign loop_sum = 29'(integrator) + 29'(step);

  always_comb begin
    if (loop_sum[28] == loop_sum[27]) begin
      loop_saturated = loop_sum[27:0];
    end else if (loop_sum[28]) begin
      loop_saturated = LIMIT_LOW;
    end else begin
      loop_saturated = LIMIT_HIGH;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      integrator <= '0;
    end else if (cycle_3) begin
      integrator <= loop_saturated;
    end
  end

  // the nco has taken this slot's word by cycle 3
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frequency <= '0;
    end else if (cycle_4) begin
      frequency <= loop_saturated;
    end
  end

  assign frequency_estimate = integrator;

  // The measurements below run on strobes of their own, decoded from the slot cycle, which keeps them off the
  // heavily loaded strobes of the loop.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      measure_2 <= 1'b0;
      measure_3 <= 1'b0;
      measure_4 <= 1'b0;
      measure_5 <= 1'b0;
      measure_6 <= 1'b0;
      measure_7 <= 1'b0;
    end else begin
      measure_2 <= slot_active & (slot_cycle == 4'd1);
      measure_3 <= slot_active & (slot_cycle == 4'd2);
      measure_4 <= slot_active & (slot_cycle == 4'd3);
      measure_5 <= slot_active & (slot_cycle == 4'd4);
      measure_6 <= slot_active & (slot_cycle == 4'd5);
      measure_7 <= slot_active & (slot_cycle == 4'd6);
    end
  end

  // slot within the pairing window, with its first slots flagged ahead
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_slot <= '0;
      window_first <= 1'b1;
      carrier_first <= 1'b1;
    end else if (measure_7) begin
      window_slot <= window_slot + 1'b1;
      window_first <= window_slot == 10'd1023;
      carrier_first <= window_slot[7:0] == 8'd255;
    end
  end

  // carrier lock: error and level summed over windows of 256 slots, four to a pairing window
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_sum <= '0;
      level_sum <= '0;
    end else if (measure_3) begin
      error_sum <= (carrier_first ? 19'sd0 : error_sum) + 19'(error);
      level_sum <= (carrier_first ? 19'sd0 : level_sum) + 19'(pilot_level);
    end
  end

  assign error_wide = 20'(error_sum);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_magnitude <= '0;
      level_positive <= 1'b0;
    end else if (measure_4) begin
      error_magnitude <= error_wide[19] ? 20'(-error_wide) : 20'(error_wide);
      level_positive <= level_sum > 19'sd0;
    end
  end

  // mean error within a quarter of the level (about 7 degrees) or within a half (about 14 degrees)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_close <= 1'b0;
      window_near <= 1'b0;
    end else if (measure_5) begin
      window_close <= level_positive & (error_magnitude <= 20'(level_sum >>> 2));
      window_near <= level_positive & (error_magnitude <= 20'(level_sum >>> 1));
    end
  end

  // three close windows in a row lock, and one that is not near unlocks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      close_windows <= '0;
      carrier_locked <= 1'b0;
    end else if (slot_ending && (branch_switch || ((referenced || handover) && !lock_next))) begin
      close_windows <= '0;
      carrier_locked <= 1'b0;
    end else if (measure_6 && window_slot[7:0] == 8'd255) begin
      if (carrier_locked) begin
        carrier_locked <= window_near;
      end else if (!window_close) begin
        close_windows <= '0;
      end else if (close_windows == 2'd2) begin
        close_windows <= '0;
        carrier_locked <= 1'b1;
      end else begin
        close_windows <= close_windows + 1'b1;
      end
    end
  end

  // pilot magnitudes of both branches summed over the pairing window, from the leaks of cycles 1 to 4
  assign leak_wide = 19'(leak);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leak_magnitude <= '0;
    end else begin
      leak_magnitude <= leak[17] ? 19'(-leak_wide) : 19'(leak_wide);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      main_strength <= '0;
    end else if (measure_2) begin
      main_strength <= (window_first ? 24'd0 : main_strength) + 24'(leak_magnitude);
    end else if (measure_3) begin
      main_strength <= main_strength + 24'(leak_magnitude);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_strength <= '0;
    end else if (measure_4) begin
      other_strength <= (window_first ? 24'd0 : other_strength) + 24'(leak_magnitude);
    end else if (measure_5) begin
      other_strength <= other_strength + 24'(leak_magnitude);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_stronger <= 1'b0;
    end else if (measure_6) begin
      other_stronger <= {1'b0, other_strength} > {main_strength, 1'b0};
    end
  end

  // strobes for cycles 6 to 11
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_6 <= 1'b0;
      frame_7 <= 1'b0;
      frame_8 <= 1'b0;
      frame_9 <= 1'b0;
      frame_10 <= 1'b0;
      frame_11 <= 1'b0;
    end else begin
      frame_6 <= slot_active & (slot_cycle == 4'd5);
      frame_7 <= slot_active & (slot_cycle == 4'd6);
      frame_8 <= slot_active & (slot_cycle == 4'd7);
      frame_9 <= slot_active & (slot_cycle == 4'd8);
      frame_10 <= slot_active & (slot_cycle == 4'd9);
      frame_11 <= slot_active & (slot_cycle == 4'd10);
    end
  end

  // The acquisition branch is faded only in the slot that ends with its handover, which waits for a trusted Q. The
  // other branch's flag needs the lock and the carrier lock to be set but neither to be kept, and carries on the
  // acquisition branch's after a handover.
  // in referenced mode a handover needs no carrier lock while the other branch was present in the slot before
  assign faded_next = segment_locked & (carrier_locked | (referenced & other_seen)) & (fade_count >= 10'd32) &
    (other_count < 7'd32) & trusted;
  assign other_faded_next = (other_count >= 7'd32) & (other_faded | (segment_locked & (carrier_locked | faded)));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      faded <= 1'b0;
      other_faded <= 1'b0;
      faded_a <= 1'b0;
      faded_b <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd0) begin
      faded <= faded_next;
      other_faded <= other_faded_next;
      faded_a <= branch ? other_faded_next : faded_next;
      faded_b <= branch ? faded_next : other_faded_next;
    end
  end

  assign fade_guard = fade_count >= 10'd16;

  // the other branch's flag of the slot before, kept from the slot's end off the cycle-0 decode
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_faded_before <= 1'b0;
    end else if (slot_ending) begin
      other_faded_before <= other_faded;
    end
  end

  assign returned = other_faded_before & ~other_faded;

  // A faded slot always hands over, so that the wide swaps wait for no lock decision. When the lock drops, the loop
  // leaves h for the real axis and the carrier lock restarts, as at a change while unlocked.
  assign handover = faded | hand_back;
  assign handing = faded | hand_back;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      referenced <= 1'b0;
    end else if (slot_ending) begin
      referenced <= lock_next & (referenced | handover);
    end
  end

  // pilot references from the start-of-slot leaks, the own one in cycles 1 and 2, the other one in cycles 3 and 4
  assign reference_leak_real = 11'(reference_real >>> 8);
  assign reference_leak_imag = 11'(reference_imag >>> 8);

  // each part is taken a cycle ahead of its update, as the averages are with their leaks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_operand <= '0;
    end else if (slot_active && slot_cycle == 4'd0) begin
      reference_operand <= own_imag;
    end else if (cycle_1) begin
      reference_operand <= own_real;
    end else if (cycle_2) begin
      reference_operand <= reference_imag;
    end else if (cycle_3) begin
      reference_operand <= reference_real;
    end
  end

  assign reference_next = reference_operand + 19'(leak) - 19'(reference_operand >>> 8);
  assign reference_update = ~faded & ~other_faded;
  assign own_update = reference_update;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      own_imag <= '0;
      own_real <= '0;
    end else if (slot_ending && handover) begin
      own_imag <= turned_imag(reference_real, reference_imag, turn_now);
      own_real <= turned_real(reference_real, reference_imag, turn_now);
    end else if (cycle_1 && own_update) begin
      own_imag <= reference_next;
    end else if (cycle_2 && own_update) begin
      own_real <= reference_next;
    end
  end

  // Q is loaded from the window sum once that is complete, and a returned other branch's reference from its pilot
  // average unless Q is trusted already, so that it holds that antenna alone.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_imag <= '0;
      reference_real <= '0;
    end else if (slot_ending && hand_back) begin
      reference_imag <= turned_imag(own_real, own_imag, turn_now);
      reference_real <= turned_real(own_real, own_imag, turn_now);
    end else if (slot_ending && handover) begin
      reference_imag <= turned_imag(reference_real, reference_imag, turn_now);
      reference_real <= turned_real(reference_real, reference_imag, turn_now);
    end else if (cycle_3 && window_load) begin
      reference_imag <= {window_sum, 1'b0};
    end else if (cycle_4 && window_load) begin
      reference_real <= {window_sum, 1'b0};
    end else if (cycle_3 && returned && !settled) begin
      reference_imag <= {leak[10:0], 8'b0};
    end else if (cycle_4 && returned && !settled) begin
      reference_real <= {leak[10:0], 8'b0};
    end else if (cycle_3 && reference_update) begin
      reference_imag <= reference_next;
    end else if (cycle_4 && reference_update) begin
      reference_real <= reference_next;
    end
  end

  // fade test on the start-of-slot values
  assign reference_level_real = reference_leak_real ^ {11{reference_leak_real[10]}};
  assign reference_level_imag = reference_leak_imag ^ {11{reference_leak_imag[10]}};

  assign reference_level = {1'b0, reference_level_real} + {1'b0, reference_level_imag};
  assign pilot_level_sum = pilot_magnitude + 12'(leak_magnitude);

  // each branch's pilot magnitude in turn, from the leak magnitudes of cycles 2 to 5
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_magnitude <= '0;
    end else if (measure_2 || measure_4) begin
      pilot_magnitude <= 12'(leak_magnitude);
    end
  end

  // A pilot counts as present from an eighth of the reference, because a present pilot's 16-slot average can dip
  // to a fifth of its mean on data.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      main_low <= 1'b0;
      main_present <= 1'b0;
      reference_kept <= '0;
    end else if (measure_3) begin
      main_low <= segment_locked & ({pilot_level_sum, 3'b0} < {3'b0, reference_level});
      main_present <= segment_locked & ({pilot_level_sum, 3'b0} >= {3'b0, reference_level});
      reference_kept <= reference_level;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fade_low <= 1'b0;
      other_low <= 1'b0;
      absent <= 1'b0;
      other_seen <= 1'b0;
      other_back <= 1'b0;
    end else if (measure_5) begin
      fade_low <= main_low & ({pilot_level_sum, 3'b0} >= {3'b0, reference_kept});
      other_low <= main_present & ({pilot_level_sum, 3'b0} < {3'b0, reference_kept});
      absent <= main_low & ({pilot_level_sum, 3'b0} < {3'b0, reference_kept});
      other_seen <= {pilot_level_sum, 3'b0} >= {3'b0, reference_kept};
      other_back <= {pilot_level_sum, 1'b0} >= {1'b0, reference_kept};
    end
  end

  // fade counts, the faded branch's set to 127 at a handover
  always_comb begin
    if (fade_low) begin
      fade_count_next = (fade_count == 10'd1023) ? fade_count : fade_count + 1'b1;
    end else if (fade_count != 10'd0) begin
      fade_count_next = fade_count - 1'b1;
    end else begin
      fade_count_next = fade_count;
    end
  end

  always_comb begin
    if (other_low) begin
      other_count_next = (other_count == 7'd127) ? other_count : other_count + 1'b1;
    end else if (absent || (other_faded && !other_back)) begin
      // held while both are absent, and while faded until the pilot is back at half of r
      other_count_next = other_count;
    end else if (other_count != 7'd0) begin
      other_count_next = other_count - 1'b1;
    end else begin
      other_count_next = other_count;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fade_count <= '0;
      other_count <= '0;
    end else if (slot_ending && faded) begin
      fade_count <= 10'(other_count_next);
      other_count <= 7'd127;
    end else if (slot_ending && hand_back) begin
      fade_count <= 10'(other_count_next);
      other_count <= (fade_count_next > 10'd127) ? 7'd127 : fade_count_next[6:0];
    end else if (slot_ending && branch_switch) begin
      // the other branch's flag is kept while unlocked, and a change of branch leaves it with the other antenna
      fade_count <= fade_count_next;
      other_count <= '0;
    end else if (slot_ending) begin
      fade_count <= fade_count_next;
      other_count <= other_count_next;
    end
  end

  // h for a handover, from eight vectoring steps on the other reference that turn 2487 / 32 the opposite way. The
  // reference is final from cycle 5 and holds in a faded slot, so it is cut to its length in cycle 5 and the steps
  // start in cycle 6 of every slot, and a faded slot keeps the result, rounded, in its cycle 5, a cycle ahead of the
  // first product's operand.
  assign reference_largest = (reference_real ^ {19{reference_real[18]}}) | (reference_imag ^ {19{reference_imag[18]}});

  always_comb begin
    reference_length = '0;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (reference_largest[bit_index]) begin
        reference_length = 5'(bit_index + 1);
      end
    end
  end

  // The folded reference cut to 11 bits of magnitude is registered a cycle before the load, which keeps its shifter
  // apart from the steps' shifter and the load strobe off both.
  assign folded = reference_real[18];
  assign vector_cut_next = (reference_length > 5'd11) ? 3'(reference_length - 5'd11) : 3'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vector_cut <= '0;
      vector_real_load <= '0;
      vector_imag_load <= '0;
    end else if (measure_5) begin
      vector_cut <= vector_cut_next;
      vector_real_load <= 14'($signed(reference_real ^ {19{folded}}) >>> vector_cut_next);
      vector_imag_load <= 14'($signed(reference_imag ^ {19{folded}}) >>> vector_cut_next);
    end
  end

  assign vector_load = frame_6;
  assign vector_down = vector_imag[13];

  always_comb begin
    if (vector_down) begin
      vector_real_next = vector_real - (vector_imag >>> vector_step);
      vector_imag_next = vector_imag + (vector_real >>> vector_step);
      turn_real_next = turn_real + (turn_imag >>> vector_step);
      turn_imag_next = turn_imag - (turn_real >>> vector_step);
    end else begin
      vector_real_next = vector_real + (vector_imag >>> vector_step);
      vector_imag_next = vector_imag - (vector_real >>> vector_step);
      turn_real_next = turn_real - (turn_imag >>> vector_step);
      turn_imag_next = turn_imag + (turn_real >>> vector_step);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vector_real <= '0;
      vector_imag <= '0;
      turn_real <= '0;
      turn_imag <= '0;
      vector_angle <= '0;
      vector_step <= '0;
      vector_running <= 1'b0;
    end else if (vector_load) begin
      vector_real <= vector_real_load;
      vector_imag <= vector_imag_load;
      turn_real <= folded ? -14'sd2487 : 14'sd2487;
      turn_imag <= '0;
      vector_angle <= folded ? 10'd512 : 10'd0;
      vector_step <= '0;
      vector_running <= 1'b1;
    end else if (vector_running) begin
      vector_real <= vector_real_next;
      vector_imag <= vector_imag_next;
      turn_real <= turn_real_next;
      turn_imag <= turn_imag_next;
      vector_angle <= vector_down ? vector_angle - arctangent : vector_angle + arctangent;
      vector_step <= vector_step + 3'd1;
      vector_running <= vector_step != 3'd7;
    end
  end

  // arctangent of each step in 1,024ths of a turn, rounded
  always_comb begin
    case (vector_step)
      3'd0: arctangent = 10'd128;
      3'd1: arctangent = 10'd76;
      3'd2: arctangent = 10'd40;
      3'd3: arctangent = 10'd20;
      3'd4: arctangent = 10'd10;
      3'd5: arctangent = 10'd5;
      3'd6: arctangent = 10'd3;
      default: arctangent = 10'd1;
    endcase
  end

  assign turn_real_final = turn_real + 14'sd16;
  assign turn_imag_final = turn_imag + 14'sd16;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      direction_real <= '0;
      direction_imag <= '0;
    end else if (measure_5 && handing) begin
      if (!framed) begin
        direction_real <= 11'(direction(turn_real_final));
        direction_imag <= 11'(direction(turn_imag_final));
      end else if (branch) begin
        direction_real <= record_a_real;
        direction_imag <= record_a_imag;
      end else begin
        direction_real <= record_b_real;
        direction_imag <= record_b_imag;
      end
    end
  end

  // With a record the NCO also turns by the quarter turns nearest to the angle from the record to a trusted Q, and
  // the loop pulls the rest from within 45 degrees. The averages and references turn with it at the end of the slot.
  assign record_angle = branch ? record_a_angle : record_b_angle;
  assign turn_quarters = 2'((vector_angle - record_angle + 10'd128) >> 8);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      turns <= '0;
    end else if (cycle_4) begin
      turns <= (handing && framed && settled) ? turn_quarters : 2'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      direction_angle <= '0;
    end else if (frame_6 && handing) begin
      direction_angle <= framed ? record_angle : vector_angle;
    end
  end

  // the turn goes with the handover even when the lock drops in its slot, which keeps lock_next off these wide selects
  assign turn_now = turns;
  assign phase_turn = turn_now;

  // the turn goes to the weight generator through the next slot, as the tags do
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_turned <= 1'b0;
    end else if (slot_ending) begin
      frame_turned <= turns != 2'd0;
    end
  end

  // Q is trusted once it is loaded from the sum of 128 slots of the other branch's pilot, because one 16-slot
  // average at the clear can lie more than 45 degrees off the pilot on data. The window counts the slots after one
  // in which the other pilot was present, also while its flag is still set. It holds over the other slots of a
  // flag and restarts while the flag's count is at its limit, in the acquisition branch's faded slot and at a change
  // of branch.
  assign trusted = reference_slots[7];
  assign window_counted = ~faded & (~other_faded | other_seen);
  assign window_restart = faded | (other_faded & (other_count == 7'd127));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_slots <= '0;
      settled <= 1'b0;
    end else begin
      if (slot_active && slot_cycle == 4'd0) begin
        settled <= trusted;
      end
      if (slot_ending && branch_switch) begin
        reference_slots <= '0;
      end else if (cycle_4 && window_counted && !trusted) begin
        reference_slots <= reference_slots + 8'd1;
      end else if (cycle_4 && !window_counted && window_restart) begin
        reference_slots <= '0;
      end
    end
  end

  // window sum of the other branch's pilot pairs, imaginary in cycle 3 and real in cycle 4
  assign window_start = reference_slots == 8'd0;
  assign window_load = window_counted & (reference_slots == 8'd127);
  assign window_operand = cycle_3 ? window_imag : window_real;
  assign window_sum = (window_start ? 18'sd0 : window_operand) + 18'(pair_sum);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_imag <= '0;
      window_real <= '0;
    end else if (cycle_3 && window_counted && !trusted) begin
      window_imag <= window_sum;
    end else if (cycle_4 && window_counted && !trusted) begin
      window_real <= window_sum;
    end
  end

  // a pair times -j raised to the turns
  function automatic logic signed [18:0] turned_real(input logic signed [18:0] real_part,
                                                     input logic signed [18:0] imag_part, input logic [1:0] count);
    case (count)
      2'd0: turned_real = real_part;
      2'd1: turned_real = imag_part;
      2'd2: turned_real = -real_part;
      default: turned_real = -imag_part;
    endcase
  endfunction

  function automatic logic signed [18:0] turned_imag(input logic signed [18:0] real_part,
                                                     input logic signed [18:0] imag_part, input logic [1:0] count);
    case (count)
      2'd0: turned_imag = imag_part;
      2'd1: turned_imag = -real_part;
      2'd2: turned_imag = -imag_part;
      default: turned_imag = real_part;
    endcase
  endfunction

  // rounded part of h, at most 127
  function automatic logic signed [7:0] direction(input logic signed [13:0] value);
    logic signed [8:0] whole;
    whole = 9'(value >>> 5);
    if (whole > 9'sd127) begin
      direction = 8'sd127;
    end else if (whole < -9'sd128) begin
      direction = -8'sd128;
    end else begin
      direction = whole[7:0];
    end
  endfunction

  // weight generator strobes of the slot before
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accept_seen <= 1'b0;
      swap_seen <= 1'b0;
    end else if (frame_11) begin
      accept_seen <= freeze_accepted;
      swap_seen <= estimate_swapped;
    end
  end

  // reference levels at the start of the slot
  assign own_level = {1'b0, 11'(own_real >>> 8) ^ {11{own_real[18]}}} +
    {1'b0, 11'(own_imag >>> 8) ^ {11{own_imag[18]}}};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      level_own <= '0;
      level_other <= '0;
    end else if (slot_active && slot_cycle == 4'd0) begin
      level_own <= own_level;
      level_other <= reference_level;
    end
  end

  // The records of an accepted freeze go in service at the swap of its estimate. At that swap, in referenced mode,
  // with neither branch faded and Q trusted, a reference level of the other branch above twice the acquisition
  // branch's hands the acquisition back.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hand_back <= 1'b0;
    end else if (cycle_1) begin
      hand_back <= swap_seen & referenced & (framed | pending_valid) & settled & ~faded & ~other_faded &
        (level_other > {level_own[10:0], 1'b0}) & ~level_own[11];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_a_real <= '0;
      record_a_imag <= '0;
      record_b_real <= '0;
      record_b_imag <= '0;
      record_a_angle <= '0;
      record_b_angle <= '0;
      framed <= 1'b0;
    end else if (slot_ending && !lock_next) begin
      framed <= 1'b0;
    end else if (cycle_1 && swap_seen && pending_valid) begin
      record_a_angle <= pending_a_angle;
      record_b_angle <= pending_b_angle;
      record_a_real <= pending_a_real;
      record_a_imag <= pending_a_imag;
      record_b_real <= pending_b_real;
      record_b_imag <= pending_b_imag;
      framed <= 1'b1;
    end
  end

  // At an accepted freeze the acquisition branch's record is the loop's target and the frame level is taken in
  // direct mode. The record engine starts on the other reference only while that branch is present and Q has
  // settled on it, and otherwise its record in service is kept.
  assign record_kept = other_faded | ~settled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      record_level <= '0;
      engine_target_b <= 1'b0;
    end else if (slot_ending && (!lock_next || turns != 2'd0)) begin
      pending_valid <= 1'b0;
    end else if (cycle_1 && swap_seen) begin
      pending_valid <= 1'b0;
    end else if (cycle_1 && accept_seen) begin
      pending_valid <= framed | ~record_kept;
      engine_target_b <= ~branch;
      if (!referenced) begin
        record_level <= level_own;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_a_real <= '0;
      pending_a_imag <= '0;
      pending_b_real <= '0;
      pending_b_imag <= '0;
      pending_a_angle <= '0;
      pending_b_angle <= '0;
    end else if (cycle_1 && accept_seen && !swap_seen) begin
      if (branch) begin
        pending_b_real <= referenced ? direction_real : 11'sd128;
        pending_b_imag <= referenced ? direction_imag : 11'sd0;
        pending_b_angle <= referenced ? direction_angle : 10'd0;
        if (record_kept) begin
          pending_a_real <= record_a_real;
          pending_a_imag <= record_a_imag;
          pending_a_angle <= record_a_angle;
        end
      end else begin
        pending_a_real <= referenced ? direction_real : 11'sd128;
        pending_a_imag <= referenced ? direction_imag : 11'sd0;
        pending_a_angle <= referenced ? direction_angle : 10'd0;
        if (record_kept) begin
          pending_b_real <= record_b_real;
          pending_b_imag <= record_b_imag;
          pending_b_angle <= record_b_angle;
        end
      end
    end else if (engine_state == ENGINE_VECTOR && cycle_3) begin
      if (engine_target_b) begin
        pending_b_angle <= vector_angle;
      end else begin
        pending_a_angle <= vector_angle;
      end
    end else if (engine_state == ENGINE_IMAG) begin
      if (engine_target_b) begin
        pending_b_imag <= rotated;
      end else begin
        pending_a_imag <= rotated;
      end
    end else if (engine_state == ENGINE_REAL) begin
      if (engine_target_b) begin
        pending_b_real <= rotated;
      end else begin
        pending_a_real <= rotated;
      end
    end
  end

  // Record engine, m = h G / 256 with G = floor(2^(16 - cut) N / x) limited to 256..2047 and N = (1686 L) >> 10, from the
  // vectoring that loads Q in cycle 6 of the accepted freeze's slot. x and h are taken in cycle 3 of the next slot,
  // the division takes twelve cycles, the first of which only tests for a quotient of 2048 or more, and the two
  // products follow, so the pending record is complete within two slots.
  assign level_scaled = 13'((23'(record_level) * 23'd1686) >> 10);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_numerator <= '0;
    end else if (frame_6) begin
      engine_numerator <= level_scaled;
    end
  end

  assign trial = 30'(remainder) - 30'(divisor);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      engine_state <= ENGINE_IDLE;
      engine_step <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      gain_full <= 1'b0;
      unit_real <= '0;
      unit_imag <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (cycle_1 && accept_seen && !swap_seen && !record_kept) begin
            engine_state <= ENGINE_ARMED;
          end
        end
        ENGINE_ARMED: begin
          if (frame_6) begin
            engine_state <= ENGINE_VECTOR;
          end
        end
        ENGINE_VECTOR: begin
          if (cycle_3) begin
            engine_state <= ENGINE_DIVIDE;
            engine_step <= '0;
            remainder <= 29'(engine_numerator) << (5'd16 - {2'b0, vector_cut});
            divisor <= {vector_real[13:0], 11'b0};
            quotient <= '0;
            gain_full <= 1'b0;
            unit_real <= direction(turn_real_final);
            unit_imag <= direction(turn_imag_final);
          end
        end
        ENGINE_DIVIDE: begin
          if (engine_step == 4'd0) begin
            gain_full <= !trial[29];
          end else if (!trial[29]) begin
            remainder <= trial[28:0];
            quotient <= {quotient[8:0], 1'b1};
          end else begin
            quotient <= {quotient[8:0], 1'b0};
          end
          divisor <= divisor >> 1;
          engine_step <= engine_step + 4'd1;
          if (engine_step == 4'd11) begin
            engine_state <= ENGINE_PRODUCT;
          end
        end
        ENGINE_PRODUCT: begin
          engine_state <= ENGINE_REAL;
        end
        ENGINE_REAL: begin
          engine_state <= ENGINE_IMAG;
        end
        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // A gain of at least 1, so that a branch above the frame level keeps its own level. It is registered with the
  // last quotient bit, which keeps the limits off the multiplier.
  assign quotient_final = {quotient, ~trial[29]};

  always_comb begin
    if (gain_full) begin
      gain_next = 11'd2047;
    end else if (quotient_final < 11'd256) begin
      gain_next = 11'd256;
    end else begin
      gain_next = quotient_final;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gain <= '0;
    end else if (engine_state == ENGINE_DIVIDE && engine_step == 4'd11) begin
      gain <= gain_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rotation <= '0;
    end else if (engine_state == ENGINE_PRODUCT) begin
      rotation <= 20'(unit_real) * $signed({9'b0, gain});
    end else if (engine_state == ENGINE_REAL) begin
      rotation <= 20'(unit_imag) * $signed({9'b0, gain});
    end
  end

  assign rotated = record_part(rotation);

  // a record part rounded and limited to -1024..1023
  function automatic logic signed [10:0] record_part(input logic signed [19:0] value);
    logic signed [12:0] whole;
    whole = 13'((value + 20'sd128) >>> 8);
    if (whole > 13'sd1023) begin
      record_part = 11'sd1023;
    end else if (whole < -13'sd1024) begin
      record_part = -11'sd1024;
    end else begin
      record_part = whole[10:0];
    end
  endfunction

  // Error and level of the next slot against h, from the final averages of the next acquisition branch. Four
  // products in cycles 7 to 10, each on h's part registered a cycle ahead, Re summed in cycles 8 and 9 and Im in
  // cycles 10 and 11.
  assign part = leak[10:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      part_reference <= '0;
    end else if (frame_6 || frame_8) begin
      part_reference <= direction_real;
    end else if (frame_7 || frame_9) begin
      part_reference <= direction_imag;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else if (frame_7 || frame_8 || frame_9 || frame_10) begin
      product <= 22'(part) * 22'(part_reference);
    end
  end

  // Re, then Im, of the part times the conjugate of h. Im stays in the accumulator until cycle 1 of the next slot,
  // and the level is kept from Re.
  assign accumulated = frame_11 ? frame_sum - 23'(product) : frame_sum + 23'(product);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_sum <= '0;
    end else if (frame_8 || frame_10) begin
      frame_sum <= 23'(product);
    end else if (frame_9 || frame_11) begin
      frame_sum <= accumulated;
    end
  end

  // h's scale of 2^7 taken out, saturated to the error's width
  assign frame_imag_shifted = 16'(frame_sum >>> 7);
  assign frame_real_shifted = 15'(frame_sum >>> 8);

  always_comb begin
    if (frame_imag_shifted > 16'sd1023) begin
      frame_error = 11'sd1023;
    end else if (frame_imag_shifted < -16'sd1024) begin
      frame_error = -11'sd1024;
    end else begin
      frame_error = frame_imag_shifted[10:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_level <= '0;
    end else if (frame_10) begin
      if (frame_real_shifted > 15'sd1023) begin
        frame_level <= 11'sd1023;
      end else if (frame_real_shifted < -15'sd1024) begin
        frame_level <= -11'sd1024;
      end else begin
        frame_level <= frame_real_shifted[10:0];
      end
    end
  end

  assign pilot_level = referenced ? frame_level : direct_level;

  // View of the acquisition branch, Re(c conj h) while referenced, on the on-time sample in cycle 0 and the middle
  // one in cycle 1. Each product is taken on h's low seven bits and its high four bits apart, since a full 10 x 11
  // bit product after the sample select does not fit the cycle, and the four parts are summed in the next cycle.
  // The sample select is decoded a cycle ahead into one flop for each branch and sample, because the branch and the
  // loop's strobes are heavily loaded. The on-time flops are set in cycle 11 and held through idle cycles.
  assign branch_next = branch ^ (branch_switch | handover);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      view_a_0 <= 1'b1;
      view_b_0 <= 1'b0;
      view_a_1 <= 1'b0;
      view_b_1 <= 1'b0;
    end else if (frame_11) begin
      view_a_0 <= ~branch_next;
      view_b_0 <= branch_next;
      view_a_1 <= 1'b0;
      view_b_1 <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd0) begin
      view_a_0 <= 1'b0;
      view_b_0 <= 1'b0;
      view_a_1 <= ~branch;
      view_b_1 <= branch;
    end
  end

  assign view_real_operand = ({10{view_a_0}} & derot_a_i0) | ({10{view_b_0}} & derot_b_i0) |
    ({10{view_a_1}} & derot_a_i1) | ({10{view_b_1}} & derot_b_i1);
  assign view_imag_operand = ({10{view_a_0}} & derot_a_q0) | ({10{view_b_0}} & derot_b_q0) |
    ({10{view_a_1}} & derot_a_q1) | ({10{view_b_1}} & derot_b_q1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      view_real_low <= '0;
      view_imag_low <= '0;
      view_real_high <= '0;
      view_imag_high <= '0;
    end else begin
      view_real_low <= 18'(view_real_operand) * $signed({11'b0, direction_real[6:0]});
      view_imag_low <= 18'(view_imag_operand) * $signed({11'b0, direction_imag[6:0]});
      view_real_high <= 14'(view_real_operand) * 14'($signed(direction_real[10:7]));
      view_imag_high <= 14'(view_imag_operand) * 14'($signed(direction_imag[10:7]));
    end
  end

  assign view_sum = 22'(view_real_low) + 22'(view_imag_low) + (22'(view_real_high) <<< 7) + (22'(view_imag_high) <<< 7) +
    22'sd64;
  assign view_shifted = 15'(view_sum >>> 7);

  always_comb begin
    if (view_shifted > 15'sd511) begin
      view_saturated = 10'h1ff;
    end else if (view_shifted < -15'sd512) begin
      view_saturated = 10'h200;
    end else begin
      view_saturated = view_shifted[9:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      view_i0 <= '0;
      view_i1 <= '0;
    end else if (cycle_1) begin
      view_i0 <= referenced ? view_saturated : main_i0;
    end else if (cycle_2) begin
      view_i1 <= referenced ? view_saturated : main_i1;
    end
  end

endmodule
