module equalizer_lane #(
  parameter bit TAP_ONE = 1'b0,
  parameter int STRIDE = 2,
  localparam int LEAD = 2 / STRIDE
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic [3:0]               word,
  input  logic [11+LEAD:0][2:0]    window,
  input  logic [15:0]              read_data,
  input  logic [3:0][13:0]         magnitudes,
  input  logic                     restart,
  output logic signed [15:0]       coefficient,
  output logic signed [18:0]       product,
  output logic                     carry,
  output logic signed [15:0]       write_data
);

  logic [3:0]         word_q;
  logic [2:0]         compute_next;
  logic [2:0]         compute_decision;
  logic [2:0]         update_next;
  logic               next_negative;
  logic [1:0]         next_magnitude;
  logic signed [18:0] next_wide;
  logic signed [18:0] next_shifted;
  logic               next_base_negative;
  logic signed [18:0] shifted;
  logic signed [18:0] base;
  logic               negative;
  logic               base_negative;
  logic signed [18:0] sum;
  logic               step_negative;
  logic [13:0]        selected;
  logic signed [16:0] step;
  logic [8:0]         lower_sum;
  logic [8:0]         upper_coefficient;
  logic [8:0]         upper_step;
  logic [8:0]         upper_sum;
  logic [8:0]         upper_sum_carry;
  logic signed [16:0] updated;

  // the update of word w uses the decision that word w + LEAD computed with, selected LEAD cycles earlier
  if (STRIDE == 2) begin : g_pairs
    assign update_next = (word == 4'd11) ? window[12] : compute_decision;
  end else begin : g_single
    logic [2:0] compute_earlier;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        compute_earlier <= '0;
      end else begin
        compute_earlier <= compute_decision;
      end
    end

    always_comb begin
      case (word)
        4'd11:   update_next = window[13];
        4'd10:   update_next = window[12];
        default: update_next = compute_earlier;
      endcase
    end
  end

  // product c (2m + 1) with the sign of the level, operands taken with the read data
  // The lane forms (a ^ s) + (b ^ t) + s. The missing carry t leaves as it is formed, so the sum over the lanes
  // counts the carries while the products are registered.
  assign compute_next = window[word];
  assign next_negative = compute_next[2];
  assign next_magnitude = compute_next[1:0];
  assign next_wide = 19'(signed'(read_data));

  always_comb begin
    case (next_magnitude)
      2'd0:    next_shifted = '0;
      2'd1:    next_shifted = next_wide <<< 1;
      2'd2:    next_shifted = next_wide <<< 2;
      default: next_shifted = next_wide <<< 3;
    endcase
  end

  assign next_base_negative = next_negative ^ (next_magnitude == 2'd3);

  // step magnitude of the decision two symbols back, selected a cycle ahead of the update
  assign selected = magnitudes[update_next[1:0]];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      coefficient      <= '0;
      word_q           <= '0;
      compute_decision <= '0;
      shifted          <= '0;
      base             <= '0;
      step             <= '0;
      step_negative    <= 1'b0;
    end else begin
      coefficient      <= read_data;
      word_q           <= word;
      compute_decision <= compute_next;
      shifted          <= next_negative ? ~next_shifted : next_shifted;
      base             <= next_base_negative ? ~next_wide : next_wide;
      step             <= {{3{selected[13] ^ update_next[2]}}, selected ^ {14{update_next[2]}}};
      step_negative    <= update_next[2];
    end
  end

  assign negative = compute_decision[2];
  assign base_negative = negative ^ (compute_decision[1:0] == 2'd3);
  assign sum = shifted + base + 19'(negative);
  assign carry = base_negative && !(TAP_ONE && word_q == 4'd0);

  // coefficient update, a carry select at bit 8
  // The upper sum with a carry in is formed as ~(~a + ~b), which equals a + b + 1, so that synthesis keeps the two
  // upper adders apart instead of sharing one adder behind the carry.
  assign lower_sum = 9'(coefficient[7:0]) + 9'(step[7:0]) + 9'(step_negative);
  assign upper_coefficient = {coefficient[15], coefficient[15:8]};
  assign upper_step = step[16:8];
  assign upper_sum = upper_coefficient + upper_step;
  assign upper_sum_carry = ~(~upper_coefficient + ~upper_step);
  assign updated = {lower_sum[8] ? upper_sum_carry : upper_sum, lower_sum[7:0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product       <= '0;
      write_data    <= '0;
    end else begin
      if (TAP_ONE && word_q == 4'd0) begin
        product <= '0;
      end else begin
        product <= sum;
      end
      if (restart) begin
        write_data <= '0;
      end else if (updated > 17'sd32767) begin
        write_data <= 16'sd32767;
      end else if (updated < -17'sd32768) begin
        write_data <= -16'sd32768;
      end else begin
        write_data <= updated[15:0];
      end
    end
  end

endmodule
