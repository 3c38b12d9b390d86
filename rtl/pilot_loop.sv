module pilot_loop (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               slot_active,
  input  logic [3:0]         slot_cycle,
  input  logic [9:0]         main_i0,
  input  logic [9:0]         main_q0,
  input  logic [9:0]         main_i1,
  input  logic [9:0]         main_q1,
  input  logic [9:0]         other_i0,
  input  logic [9:0]         other_q0,
  input  logic [9:0]         other_i1,
  input  logic [9:0]         other_q1,
  input  logic [2:0]         pilot_shift,
  input  logic [3:0]         proportional_shift,
  input  logic [3:0]         integral_shift,
  input  logic               branch_switch,
  input  logic               segment_locked,
  output logic [27:0]        frequency,
  output logic [27:0]        frequency_estimate,
  output logic signed [10:0] pilot_level,
  output logic               carrier_locked,
  output logic               other_stronger,
  output logic               faded,
  output logic               other_faded,
  output logic               fade_guard
);

  localparam logic signed [27:0] LIMIT_HIGH = 28'sh7ffffff;
  localparam logic signed [27:0] LIMIT_LOW = -28'sh8000000;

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
  logic [18:0]        reference_real_magnitude;
  logic [18:0]        reference_imag_magnitude;
  logic [18:0]        reference_largest;
  logic [4:0]         reference_length;
  logic [4:0]         reference_length_next;
  logic signed [25:0] reference_source;
  logic signed [7:0]  reference_scaled;
  logic signed [7:0]  scaled_real;
  logic signed [7:0]  scaled_imag;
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
  logic               main_present;
  logic               other_low;
  logic [6:0]         other_count;
  logic signed [10:0] part;
  logic signed [7:0]  part_reference;
  logic signed [18:0] product;
  logic signed [18:0] reference_operand;
  logic signed [18:0] reference_next;
  logic signed [19:0] accumulated;
  logic signed [19:0] fallback_sum;
  logic signed [12:0] fallback_imag_shifted;
  logic signed [11:0] fallback_real_shifted;
  logic signed [10:0] fallback_error;
  logic signed [10:0] fallback_level;
  logic signed [10:0] loop_level;
  logic               fallback_5;
  logic               fallback_6;
  logic               fallback_7;
  logic               fallback_8;
  logic               fallback_9;
  logic               fallback_10;
  logic               fallback_11;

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

  assign slot_ending = slot_active & (slot_cycle == 4'd11);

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
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      leak <= '0;
      average_base <= '0;
      pair_sum <= '0;
    end else if ((slot_active && slot_cycle == 4'd0) || cycle_1 || cycle_2 || cycle_3) begin
      leak <= leak_source >>> pilot_shift;
      average_base <= leak_source;
      pair_sum <= 11'($signed(pair_first)) + 11'($signed(pair_second));
    end else if (fallback_6 || fallback_9) begin
      leak <= other_real >>> pilot_shift;
    end else if (fallback_7 || fallback_8) begin
      leak <= other_imag >>> pilot_shift;
    end
  end

  // the imaginary leak is the phase error, and half the real leak is the slicing level
  assign average_next = average_base + 18'(pair_sum) - leak;

  // A new acquisition branch brings its own averages along, so they swap at the end of the slot.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_imag <= '0;
      error <= '0;
    end else if (slot_ending && branch_switch) begin
      pilot_imag <= other_imag;
    end else if (cycle_1) begin
      pilot_imag <= average_next;
      error <= faded ? fallback_error : leak[10:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pilot_real <= '0;
      pilot_level <= '0;
    end else if (slot_ending && branch_switch) begin
      pilot_real <= other_real;
    end else if (cycle_2) begin
      pilot_real <= average_next;
      pilot_level <= leak[11:1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_imag <= '0;
    end else if (slot_ending && branch_switch) begin
      other_imag <= pilot_imag;
    end else if (cycle_3) begin
      other_imag <= average_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_real <= '0;
    end else if (slot_ending && branch_switch) begin
      other_real <= pilot_real;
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
      level_sum <= (carrier_first ? 19'sd0 : level_sum) + 19'(loop_level);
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
    end else if (slot_ending && branch_switch) begin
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

  // fallback strobes for cycles 5 to 11
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fallback_5 <= 1'b0;
      fallback_6 <= 1'b0;
      fallback_7 <= 1'b0;
      fallback_8 <= 1'b0;
      fallback_9 <= 1'b0;
      fallback_10 <= 1'b0;
      fallback_11 <= 1'b0;
    end else begin
      fallback_5 <= slot_active & (slot_cycle == 4'd4);
      fallback_6 <= slot_active & (slot_cycle == 4'd5);
      fallback_7 <= slot_active & (slot_cycle == 4'd6);
      fallback_8 <= slot_active & (slot_cycle == 4'd7);
      fallback_9 <= slot_active & (slot_cycle == 4'd8);
      fallback_10 <= slot_active & (slot_cycle == 4'd9);
      fallback_11 <= slot_active & (slot_cycle == 4'd10);
    end
  end

  // A branch is faded from its count of 32 while the segment and carrier are locked, from the start of the slot
  // on. The acquisition branch's flag then holds while its count stays at 32, even if the carrier lock is lost on
  // the fallback loop, because clearing it would hand the loop back to that branch's noise. Only the other branch's count rises while the acquisition branch is present, so when both counts are high
  // the acquisition branch has returned and the other one is faded.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      faded <= 1'b0;
      other_faded <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd0) begin
      faded <= segment_locked & (carrier_locked | faded) & (fade_count >= 10'd32) & (other_count < 7'd32);
      other_faded <= segment_locked & carrier_locked & (other_count >= 7'd32);
    end
  end

  assign fade_guard = fade_count >= 10'd16;

  // reference of the other branch's pilot, averaged over 256 slots while neither branch is faded, from the
  // start-of-slot parts in the leak, imaginary part in cycle 3 and real part in cycle 4
  assign reference_leak_real = 11'(reference_real >>> 8);
  assign reference_leak_imag = 11'(reference_imag >>> 8);
  assign reference_operand = cycle_3 ? reference_imag : reference_real;
  assign reference_next = reference_operand + 19'(leak) - 19'(reference_operand >>> 8);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_imag <= '0;
      reference_real <= '0;
    end else if (cycle_3 && !faded && !other_faded) begin
      reference_imag <= reference_next;
    end else if (cycle_4 && !faded && !other_faded) begin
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

  // low: the acquisition branch's pilot below an eighth of the reference's, and the other's at least half of it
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
    end else if (measure_5) begin
      fade_low <= main_low & ({pilot_level_sum, 1'b0} >= {1'b0, reference_kept});
      other_low <= main_present & ({pilot_level_sum, 3'b0} < {3'b0, reference_kept});
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fade_count <= '0;
    end else if (slot_ending) begin
      if (fade_low) begin
        fade_count <= (fade_count == 10'd1023) ? fade_count : fade_count + 1'b1;
      end else if (fade_count != 10'd0) begin
        fade_count <= fade_count - 1'b1;
      end
    end
  end

  // the other branch's count, limited to 127
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      other_count <= '0;
    end else if (slot_ending) begin
      if (other_low) begin
        other_count <= (other_count == 7'd127) ? other_count : other_count + 1'b1;
      end else if (other_count != 7'd0) begin
        other_count <= other_count - 1'b1;
      end
    end
  end

  // The fallback error and level of the next slot are formed from this slot's final averages and reference: the
  // reference scaled so that its larger part lies in [64, 128) in cycles 5 to 7, then four products in cycles 7 to
  // 10, Re summed in cycles 8 and 9 and Im in cycles 10 and 11.
  assign reference_real_magnitude = reference_real ^ {19{reference_real[18]}};
  assign reference_imag_magnitude = reference_imag ^ {19{reference_imag[18]}};
  assign reference_largest = reference_real_magnitude | reference_imag_magnitude;

  always_comb begin
    reference_length_next = '0;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      if (reference_largest[bit_index]) begin
        reference_length_next = 5'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_length <= '0;
    end else if (fallback_5) begin
      reference_length <= reference_length_next;
    end
  end

  assign reference_source = fallback_6 ? 26'(reference_real) <<< 7 : 26'(reference_imag) <<< 7;
  assign reference_scaled = 8'(reference_source >>> reference_length);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scaled_real <= '0;
      scaled_imag <= '0;
    end else if (fallback_6) begin
      scaled_real <= reference_scaled;
    end else if (fallback_7) begin
      scaled_imag <= reference_scaled;
    end
  end

  // products of the other branch's final parts, in the leak, with the scaled reference
  assign part = leak[10:0];
  assign part_reference = (fallback_7 || fallback_9) ? scaled_real : scaled_imag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
    end else if (fallback_7 || fallback_8 || fallback_9 || fallback_10) begin
      product <= 19'(part) * 19'(part_reference);
    end
  end

  // Re, then Im, of the part times the conjugate reference. Im stays in the accumulator until cycle 8 of the next
  // slot, and the level is kept from Re.
  assign accumulated = fallback_11 ? fallback_sum - 20'(product) : fallback_sum + 20'(product);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fallback_sum <= '0;
    end else if (fallback_8 || fallback_10) begin
      fallback_sum <= 20'(product);
    end else if (fallback_9 || fallback_11) begin
      fallback_sum <= accumulated;
    end
  end

  // the reference's scale of 2^7 taken out, saturated to the error's width
  assign fallback_imag_shifted = 13'(fallback_sum >>> 7);
  assign fallback_real_shifted = 12'(fallback_sum >>> 8);

  always_comb begin
    if (fallback_imag_shifted > 13'sd1023) begin
      fallback_error = 11'sd1023;
    end else if (fallback_imag_shifted < -13'sd1024) begin
      fallback_error = -11'sd1024;
    end else begin
      fallback_error = fallback_imag_shifted[10:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fallback_level <= '0;
    end else if (fallback_10) begin
      if (fallback_real_shifted > 12'sd1023) begin
        fallback_level <= 11'sd1023;
      end else if (fallback_real_shifted < -12'sd1024) begin
        fallback_level <= -11'sd1024;
      end else begin
        fallback_level <= fallback_real_shifted[10:0];
      end
    end
  end

  assign loop_level = faded ? fallback_level : pilot_level;

endmodule
