module feedback_sum #(
  parameter int LANES = 10
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic [LANES-1:0][18:0]  products,
  input  logic [LANES-1:0]        carries,
  input  logic signed [26:0]      partial,
  input  logic                    accumulate,
  input  logic                    first,
  input  logic                    last,
  output logic [13:0]             upper_sum,
  output logic [13:0]             upper_carry,
  output logic [13:0]             lower,
  output logic                    lower_carry
);

  localparam int GROUPS = (LANES + 3) / 4;

  logic [3:0]                   carry_next;
  logic [3:0]                   carry_count;
  logic signed [GROUPS-1:0][21:0] group_next;
  logic [GROUPS-1:0][21:0]      group;
  logic [6:0][27:0]             operands;
  logic [4:0][55:0]             levels;
  logic [14:0]                  lower_next;

  function automatic logic [55:0] compress(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return {28'((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // sign carries counted as the lanes register their products
  always_comb begin
    carry_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      carry_next = carry_next + 4'(carries[lane]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      carry_count <= '0;
    end else begin
      carry_count <= carry_next;
    end
  end

  // four lanes a group, the carry count in group 0
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = (g == 0) ? 22'(carry_count) : '0;
      for (int member = 0; member < 4; member++) begin
        if (4 * g + member < LANES) begin
          group_next[g] = group_next[g] + 22'(signed'(products[4 * g + member]));
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group <= '0;
    end else begin
      group <= group_next;
    end
  end

  // Q - S accumulated over the 12 words of a slot, in carry-save form
  // The groups are subtracted from the first word on, as ~g + 1, and Q is added with the last word, so the slicer
  // takes P from one adder. Only the lower 14 bits are resolved here, and their carry is kept, so neither this
  // cycle nor the slicer's holds a carry chain longer than 14 bits.
  always_comb begin
    operands = '0;
    for (int g = 0; g < GROUPS; g++) begin
      operands[g] = ~28'(signed'(group[g]));
    end
    operands[3] = first ? 28'd0 : {upper_sum, lower};
    operands[4] = {first ? 14'd0 : upper_carry, 14'(GROUPS)};
    operands[5] = first ? 28'd0 : 28'(lower_carry) << 14;
    operands[6] = last ? 28'(partial) : 28'd0;
  end

  assign levels[0] = compress(operands[0], operands[1], operands[2]);
  assign levels[1] = compress(operands[3], operands[4], operands[5]);
  assign levels[2] = compress(levels[0][27:0], levels[0][55:28], levels[1][27:0]);
  assign levels[3] = compress(levels[1][55:28], operands[6], levels[2][27:0]);
  assign levels[4] = compress(levels[2][55:28], levels[3][27:0], levels[3][55:28]);
  assign lower_next = 15'(levels[4][13:0]) + 15'(levels[4][41:28]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      upper_sum   <= '0;
      upper_carry <= '0;
      lower       <= '0;
      lower_carry <= 1'b0;
    end else if (accumulate) begin
      upper_sum   <= levels[4][27:14];
      upper_carry <= levels[4][55:42];
      lower       <= lower_next[13:0];
      lower_carry <= lower_next[14];
    end
  end

endmodule
