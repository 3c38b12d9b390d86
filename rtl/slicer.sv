module slicer (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               load_multiples,
  input  logic signed [15:0] coefficient_one,
  input  logic               load_partial,
  input  logic [13:0]        upper_sum,
  input  logic [13:0]        upper_carry,
  input  logic [13:0]        lower,
  input  logic               lower_carry,
  input  logic               load_input,
  input  logic               decide,
  input  logic               symbol_locked,
  input  logic               symbol_first,
  input  logic               train,
  input  logic [2:0]         known,
  input  logic               cfg_adapt_enable,
  input  logic               hold,
  output logic [2:0]         decision,
  output logic signed [9:0]  error,
  output logic               error_adapt,
  output logic               symbol_strobe,
  output logic [7:0]         symbol_soft,
  output logic               symbol_sync
);

  logic signed [3:0][18:0] multiples;
  logic signed [18:0]      one;
  logic signed [27:0]      difference;
  logic signed [20:0]      total;
  logic signed [18:0]      multiple;
  logic signed [18:0]      operand;
  logic                    operand_carry;
  logic [11:0]             feedback_lower;
  logic [10:0]             total_upper;
  logic [10:0]             operand_upper;
  logic [10:0]             feedback_upper;
  logic [10:0]             feedback_upper_carry;
  logic signed [21:0]      feedback;
  logic signed [15:0]      scaled;
  logic signed [13:0]      slicer_input;
  logic [4:0]              level_source;
  logic [1:0]              magnitude;
  logic [2:0]              level;
  logic [2:0]              target;
  logic signed [14:0]      target_value;
  logic signed [14:0]      distance;
  logic signed [11:0]      rounded;

  // c1, 3 c1, 5 c1 and 7 c1 for the next slicer input
  assign one = 19'(coefficient_one);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      multiples <= '0;
    end else if (load_multiples) begin
      multiples[0] <= one;
      multiples[1] <= one + (one <<< 1);
      multiples[2] <= one + (one <<< 2);
      multiples[3] <= (one <<< 3) - one;
    end
  end

  // P = sat21(Q - S), and tap 1's multiple for the newest decision
  // Q - S arrives in carry-save form above bit 14, so P needs a 14-bit adder. The decision register already holds d
  // of the last slot as P is taken, so the multiple is selected then and the cycle of y holds only the subtraction.
  assign difference = {upper_sum + upper_carry + 14'(lower_carry), lower};
  assign multiple = multiples[decision[1:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total         <= '0;
      operand       <= '0;
      operand_carry <= 1'b0;
    end else if (load_partial) begin
      if (difference > 28'sd1048575) begin
        total <= 21'sd1048575;
      end else if (difference < -28'sd1048576) begin
        total <= -21'sd1048576;
      end else begin
        total <= difference[20:0];
      end
      operand       <= decision[2] ? multiple : ~multiple;
      operand_carry <= !decision[2];
    end
  end

  // y = sat14(floor((P - c1 d) / 64)), the sum a carry select at bit 11
  // The upper sum with a carry in is formed as ~(~a + ~b), which equals a + b + 1, so that synthesis keeps the two
  // upper adders apart instead of sharing one adder behind the carry.
  assign feedback_lower = 12'(total[10:0]) + 12'(operand[10:0]) + 12'(operand_carry);
  assign total_upper = {total[20], total[20:11]};
  assign operand_upper = {{3{operand[18]}}, operand[18:11]};
  assign feedback_upper = total_upper + operand_upper;
  assign feedback_upper_carry = ~(~total_upper + ~operand_upper);
  assign feedback = {feedback_lower[11] ? feedback_upper_carry : feedback_upper, feedback_lower[10:0]};
  assign scaled = 16'(feedback >>> 6);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slicer_input <= '0;
    end else if (load_input) begin
      if (scaled > 16'sd8191) begin
        slicer_input <= 14'sd8191;
      end else if (scaled < -16'sd8192) begin
        slicer_input <= -14'sd8192;
      end else begin
        slicer_input <= scaled[13:0];
      end
    end
  end

  // level 2 floor(y / 256) + 1 clamped to +-7, as {sign, magnitude}
  assign level_source = slicer_input[13] ? ~slicer_input[12:8] : slicer_input[12:8];
  assign magnitude = (level_source[4:2] != 3'd0) ? 2'd3 : level_source[1:0];
  assign level = {slicer_input[13], magnitude};
  assign target = train ? known : level;
  assign target_value = target[2] ? -15'({target[1:0], 8'd128}) : 15'({target[1:0], 8'd128});
  assign distance = 15'(slicer_input) - target_value;
  assign rounded = 12'((15'(slicer_input) + 15'sd4) >>> 3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decision      <= '0;
      error         <= '0;
      error_adapt   <= 1'b0;
      symbol_strobe <= 1'b0;
      symbol_soft   <= '0;
      symbol_sync   <= 1'b0;
    end else begin
      symbol_strobe <= decide && symbol_locked;
      if (decide) begin
        decision    <= target;
        error_adapt <= symbol_locked && cfg_adapt_enable && (train || !hold);
        symbol_sync <= symbol_first;
        if (distance > 15'sd511) begin
          error <= 10'sd511;
        end else if (distance < -15'sd511) begin
          error <= -10'sd511;
        end else begin
          error <= distance[9:0];
        end
        if (rounded > 12'sd127) begin
          symbol_soft <= 8'h7f;
        end else if (rounded < -12'sd128) begin
          symbol_soft <= 8'h80;
        end else begin
          symbol_soft <= rounded[7:0];
        end
      end
    end
  end

endmodule
