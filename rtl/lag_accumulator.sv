module lag_accumulator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [8:0]  sum,
  input  logic [8:0]  difference,
  input  logic [7:0]  single,
  input  logic [2:0]  select,
  input  logic        negate,
  output logic [16:0] total
);

  logic [8:0]  operand;
  logic [16:0] extended;
  logic [16:0] base;

  // One-hot select of the sum, the difference or the single chip. No select gives a zero operand, which holds
  // the total.
  assign operand = ({9{select[0]}} & sum)
                 | ({9{select[1]}} & difference)
                 | ({9{select[2]}} & {single[7], single});

  // subtraction as the inverted operand plus a carry in
  assign extended = {{8{operand[8] ^ negate}}, operand ^ {9{negate}}};

  // each lag starts at 1 so that the upper 16 bits round half up
  assign base = clear ? 17'd1 : total;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
    end else begin
      total <= base + extended + {16'd0, negate};
    end
  end

endmodule
