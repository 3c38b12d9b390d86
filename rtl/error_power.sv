module error_power (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              start,
  input  logic signed [9:0] error,
  output logic [15:0]       power
);

  logic [8:0]  magnitude;
  logic        active;
  logic [3:0]  count;
  logic [17:0] multiplicand;
  logic [8:0]  multiplier;
  logic [25:0] leak;
  logic [25:0] addend;
  logic [13:0] low_next;
  logic [12:0] square_low;
  logic [12:0] square_high;
  logic        square_carry;
  logic [25:0] sum;

  assign magnitude = 9'(error[9] ? -error : error);

  // e^2 by shift and add over nine cycles onto the leaked sum
  // The square is kept as two 13-bit halves with the carry between them registered, so no adder is wider than 13
  // bits. The leak sum - sum / 256 is added as sum + ~(sum / 256) + 1 in the same form, in every cycle that the unit
  // is idle. Starts come at least a slot of 12 cycles apart and a square takes 10, so the cycle before a start is
  // always idle, and the start itself only loads the operands and the count.
  assign leak = ~(sum >> 8);
  assign addend = active ? (multiplier[0] ? 26'(multiplicand) : 26'd0) : leak;
  assign low_next = 14'(active ? square_low : sum[12:0]) + 14'(addend[12:0]) + 14'(!active);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active       <= 1'b0;
      count        <= '0;
      multiplicand <= '0;
      multiplier   <= '0;
      sum          <= '0;
    end else if (start) begin
      active       <= 1'b1;
      count        <= 4'd9;
      multiplicand <= 18'(magnitude);
      multiplier   <= magnitude;
    end else if (active) begin
      if (count != 4'd0) begin
        multiplicand <= multiplicand << 1;
        multiplier   <= multiplier >> 1;
        count        <= count - 4'd1;
      end else begin
        sum    <= {square_high + 13'(square_carry), square_low};
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      square_low   <= '0;
      square_high  <= '0;
      square_carry <= 1'b0;
    end else if (!active) begin
      square_low   <= low_next[12:0];
      square_high  <= sum[25:13] + addend[25:13];
      square_carry <= low_next[13];
    end else if (count != 4'd0) begin
      square_low   <= low_next[12:0];
      square_high  <= square_high + addend[25:13] + 13'(square_carry);
      square_carry <= low_next[13];
    end
  end

  assign power = 16'(sum >> 12);

endmodule
