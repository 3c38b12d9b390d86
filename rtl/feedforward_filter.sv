module feedforward_filter (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               slot_active,
  input  logic [3:0]         slot_cycle,
  input  logic signed [11:0] u,
  input  logic               taps_swapped,
  input  logic               restart,
  input  logic [15:0]        ff_rescale,
  input  logic signed [9:0]  error,
  input  logic               error_adapt,
  input  logic               initial_steps,
  input  logic [7:0]         cfg_ff_step,
  output logic signed [26:0] partial
);

  localparam int MAIN_TAP = 9;
  localparam logic [15:0] UNIT = 16'd8192;
  localparam logic [4:0] RESCALE_SHIFT = 5'd10;
  localparam int DC_SHIFT = 11;

  // what the update stages carry along with their operands
  typedef struct packed {
    logic               valid;
    logic [3:0]         tap;
    logic signed [15:0] coefficient;
    logic               rescale;
    logic               restart;
    logic               write;
    logic [4:0]         shift;
  } update_control_t;

  logic signed [22:0] dc_sum;
  logic signed [11:0] dc_trim;
  logic signed [12:0] dc_trim_next;
  logic signed [11:0] dc_mean;
  logic signed [12:0] difference_u;
  logic signed [11:0] centred;
  logic [13:1][11:0]  line;
  logic [13:0][11:0]  inputs;
  logic [11:0][15:0]  coefficients;

  logic               valid_1;
  logic [3:0]         tap_1;
  logic signed [15:0] coefficient_1;
  logic signed [11:0] input_1;
  logic signed [15:0] operand_a;
  logic signed [12:0] operand_b;
  logic               rescale_1;
  logic               restart_1;
  logic               write_1;
  logic               initial_1;
  logic [3:0]         step_selected;
  logic signed [9:0]  update_error;
  logic               update_adapt;

  logic               valid_2;
  logic [3:0]         tap_2;
  logic signed [15:0] coefficient_2;
  logic signed [16:0] term_part_3;
  logic signed [16:0] term_part_2;
  logic signed [16:0] term_part_1;
  logic signed [16:0] term_part_0;
  logic signed [17:0] update_part_3;
  logic signed [17:0] update_part_2;
  logic signed [17:0] update_part_1;
  logic signed [17:0] update_part_0;
  logic               rescale_2;
  logic               restart_2;
  logic               write_2;
  logic [4:0]         update_shift;
  logic               valid_3;
  logic [3:0]         tap_3;
  logic signed [19:0] term_high;
  logic signed [20:0] term_low;
  logic signed [25:0] sum;
  logic signed [25:0] sum_next;

  update_control_t [8:3] control;
  logic signed [20:0] update_high;
  logic signed [20:0] update_low;
  logic signed [28:0] update_product;
  logic signed [29:0] update_scaled;
  logic signed [18:0] update;
  logic signed [19:0] difference;
  logic signed [19:0] saturated;
  logic signed [15:0] result;

  // pilot removed as the running mean of u, since the data are zero-mean
  assign dc_mean = dc_sum[22:DC_SHIFT];
  assign difference_u = 13'(u) - 13'(dc_mean);

  always_comb begin
    if (difference_u > 13'sd2047) begin
      centred = 12'sd2047;
    end else if (difference_u < -13'sd2048) begin
      centred = -12'sd2048;
    end else begin
      centred = difference_u[11:0];
    end
  end

  assign inputs = {line, centred};

  // input line and mean, taken as the slot ends
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line <= '0;
      dc_sum <= '0;
    end else if (slot_active && slot_cycle == 4'd11) begin
      line <= {line[12:1], centred};
      dc_sum <= dc_sum + 23'(difference_u);
    end
  end

  // residual DC from the error of two symbols back, taken as the slot ends, so Q of the next slot uses it
  assign dc_trim_next = 13'(dc_trim) + 13'(update_error);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dc_trim <= '0;
    end else if (slot_active && slot_cycle == 4'd11) begin
      if (restart) begin
        dc_trim <= '0;
      end else if (update_adapt) begin
        if (dc_trim_next > 13'sd2047) begin
          dc_trim <= 12'sd2047;
        end else if (dc_trim_next < -13'sd2048) begin
          dc_trim <= -12'sd2048;
        end else begin
          dc_trim <= dc_trim_next[11:0];
        end
      end
    end
  end

  // select coefficient k and x_k, and the update operands e and x_k+2 (or f_k and the rescale), in cycle k
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_1       <= 1'b0;
      tap_1         <= '0;
      coefficient_1 <= '0;
      input_1       <= '0;
      operand_a     <= '0;
      operand_b     <= '0;
      rescale_1     <= 1'b0;
      restart_1     <= 1'b0;
      write_1       <= 1'b0;
      initial_1     <= 1'b0;
    end else begin
      valid_1       <= slot_active;
      tap_1         <= slot_cycle;
      coefficient_1 <= coefficients[slot_cycle];
      input_1       <= inputs[slot_cycle];
      operand_a     <= taps_swapped ? coefficients[slot_cycle] : 16'(update_error);
      operand_b     <= taps_swapped ? 13'({1'b0, ff_rescale[15:4]}) : 13'(signed'(inputs[slot_cycle + 4'd2]));
      rescale_1     <= taps_swapped;
      restart_1     <= restart;
      write_1       <= slot_active && (taps_swapped || update_adapt);
      initial_1     <= initial_steps;
    end
  end

  // error of two symbols back for the next slot, taken as the slot ends
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_error <= '0;
      update_adapt <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd11) begin
      update_error <= error;
      update_adapt <= error_adapt;
    end
  end

  // step in use, tracking when the initial field is 0
  assign step_selected = initial_1 && cfg_ff_step[7:4] != 4'd0 ? cfg_ff_step[7:4] : cfg_ff_step[3:0];

  // products
  // f x is formed as two halves, 256 f_high x + f_low x, with f_high the upper byte of f (signed) and f_low the
  // lower byte (unsigned), so floor(f x / 32) = 8 f_high x + floor(f_low x / 32). Each half is summed from the
  // products of two nibbles in the stage after them, because a byte multiply does not fit in one cycle on the
  // routed chip. The update product is formed on the four nibbles of its first operand in the same way.

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_2         <= 1'b0;
      tap_2           <= '0;
      coefficient_2   <= '0;
      term_part_3     <= '0;
      term_part_2     <= '0;
      term_part_1     <= '0;
      term_part_0     <= '0;
      update_part_3   <= '0;
      update_part_2   <= '0;
      update_part_1   <= '0;
      update_part_0   <= '0;
      rescale_2       <= 1'b0;
      restart_2       <= 1'b0;
      write_2         <= 1'b0;
      update_shift    <= '0;
    end else begin
      valid_2         <= valid_1;
      tap_2           <= tap_1;
      coefficient_2   <= coefficient_1;
      term_part_3     <= $signed(coefficient_1[15:12]) * input_1;
      term_part_2     <= $signed({1'b0, coefficient_1[11:8]}) * input_1;
      term_part_1     <= $signed({1'b0, coefficient_1[7:4]}) * input_1;
      term_part_0     <= $signed({1'b0, coefficient_1[3:0]}) * input_1;
      update_part_3   <= $signed(operand_a[15:12]) * operand_b;
      update_part_2   <= $signed({1'b0, operand_a[11:8]}) * operand_b;
      update_part_1   <= $signed({1'b0, operand_a[7:4]}) * operand_b;
      update_part_0   <= $signed({1'b0, operand_a[3:0]}) * operand_b;
      rescale_2       <= rescale_1;
      restart_2       <= restart_1;
      write_2         <= write_1;
      update_shift    <= rescale_1 ? RESCALE_SHIFT : 5'(step_selected) + 5'd2;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_3   <= 1'b0;
      tap_3     <= '0;
      term_high <= '0;
      term_low  <= '0;
    end else begin
      valid_3   <= valid_2;
      tap_3     <= tap_2;
      term_high <= (20'(term_part_3) <<< 4) + 20'(term_part_2);
      term_low  <= (21'(term_part_1) <<< 4) + 21'(term_part_0);
    end
  end

  // accumulate
  // As Q is taken the sum is loaded with 32 - b for the next slot, so Q needs no adder of its own. Reset loads 32
  // for the first slot.
  assign sum_next = sum + (26'(term_high) <<< 3) + 26'(term_low >>> 5);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sum <= 26'sd32;
    end else if (valid_3) begin
      sum <= (tap_3 == 4'd11) ? 26'sd32 - 26'(dc_trim) : sum_next;
    end
  end

  // Q, with 32 to round the slicer's division by 64
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial <= '0;
    end else if (valid_3 && tap_3 == 4'd11) begin
      partial <= 27'(sum_next);
    end
  end

  // update stages
  // Coefficient k is written eight cycles after it is read, before the next slot reads it 12 cycles after.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control <= '0;
    end else begin
      control[3].valid       <= valid_2;
      control[3].tap         <= tap_2;
      control[3].coefficient <= coefficient_2;
      control[3].rescale     <= rescale_2;
      control[3].restart     <= restart_2;
      control[3].write       <= write_2;
      control[3].shift       <= update_shift;
      control[8:4]           <= control[7:3];
    end
  end

  // parts added in pairs, then the halves
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_high    <= '0;
      update_low     <= '0;
      update_product <= '0;
    end else begin
      update_high    <= (21'(update_part_3) <<< 4) + 21'(update_part_2);
      update_low     <= (21'(update_part_1) <<< 4) + 21'(update_part_0);
      update_product <= (29'(update_high) <<< 8) + 29'(update_low);
    end
  end

  // round the update as R(v, s) = ((2 v >> s) + 1) >> 1, the shift and the addition in stages of their own
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_scaled <= '0;
      update        <= '0;
    end else begin
      update_scaled <= (30'(update_product) <<< 1) >>> control[4].shift;
      update        <= 19'((update_scaled + 30'sd1) >>> 1);
    end
  end

  // new coefficient, saturated in a stage of its own
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference <= '0;
    end else begin
      difference <= control[6].rescale ? 20'(update) : 20'(control[6].coefficient) - 20'(update);
    end
  end

  always_comb begin
    if (difference > 20'sd32767) begin
      saturated = 20'sd32767;
    end else if (difference < -20'sd32768) begin
      saturated = -20'sd32768;
    end else begin
      saturated = difference;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result <= '0;
    end else begin
      result <= saturated[15:0];
    end
  end

  // coefficient write
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficients           <= '0;
      coefficients[MAIN_TAP] <= UNIT;
    end else if (control[8].valid && control[8].write) begin
      if (control[8].restart) begin
        coefficients[control[8].tap] <= (control[8].tap == 4'(MAIN_TAP)) ? UNIT : '0;
      end else begin
        coefficients[control[8].tap] <= result;
      end
    end
  end

endmodule
