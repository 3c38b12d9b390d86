module derotator (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       slot_active,
  input  logic [3:0] slot_cycle,
  input  logic [9:0] raw_i0,
  input  logic [9:0] raw_q0,
  input  logic [9:0] raw_i1,
  input  logic [9:0] raw_q1,
  input  logic [8:0] trig_magnitude,
  input  logic       trig_negative,
  output logic [9:0] derot_i0,
  output logic [9:0] derot_q0,
  output logic [9:0] derot_i1,
  output logic [9:0] derot_q1
);

  logic [3:0]         cycle;
  logic               select_i0;
  logic               select_q0;
  logic               select_i1;
  logic               select_q1;
  logic [9:0]         operand;
  logic [9:0]         operand_held;
  logic [8:0]         magnitude_held;
  logic               negative_held;
  logic signed [18:0] product_next;
  logic signed [18:0] product;
  logic               product_subtract;
  logic signed [19:0] addend;
  logic signed [19:0] base;
  logic signed [19:0] accumulated;
  logic               accumulate;
  logic               load;
  logic signed [19:0] real_sum;
  logic signed [19:0] imag_sum;
  logic signed [19:0] rounding_input;
  logic signed [19:0] rounded;
  logic signed [10:0] shifted;
  logic [9:0]         saturated;
  logic [9:0]         real_0;
  logic [9:0]         imag_0;
  logic [9:0]         real_1;
  logic               multiply;
  logic               subtract_term;

  // A local copy of the slot cycle keeps the sequencer's counter off the arithmetic paths. It equals slot_cycle
  // in cycles 1 to 11 and is never in that range outside a slot.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= '0;
    end else begin
      cycle <= slot_active ? slot_cycle + 4'd1 : 4'd0;
    end
  end

  // operands in cycles 1 to 8: i0 c0, q0 c0, q0 s0, i0 s0, i1 c1, q1 c1, q1 s1, i1 s1
  // The operand select is decoded a cycle ahead into one flop for each sample. The operand and the NCO's sine or
  // cosine are registered before the multiply, which keeps the samples' and the NCO's distant outputs off it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_i0 <= 1'b0;
      select_q0 <= 1'b0;
      select_i1 <= 1'b0;
      select_q1 <= 1'b0;
    end else begin
      select_i0 <= slot_active && (slot_cycle == 4'd0 || slot_cycle == 4'd3);
      select_q0 <= slot_active && (slot_cycle == 4'd1 || slot_cycle == 4'd2);
      select_i1 <= slot_active && (slot_cycle == 4'd4 || slot_cycle == 4'd7);
      select_q1 <= slot_active && (slot_cycle == 4'd5 || slot_cycle == 4'd6);
    end
  end

  assign operand = ({10{select_i0}} & raw_i0)
                 | ({10{select_q0}} & raw_q0)
                 | ({10{select_i1}} & raw_i1)
                 | ({10{select_q1}} & raw_q1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_held <= '0;
      magnitude_held <= '0;
      negative_held <= 1'b0;
    end else begin
      operand_held <= operand;
      magnitude_held <= trig_magnitude;
      negative_held <= trig_negative;
    end
  end

  // products in cycles 2 to 9
  assign multiply = (cycle >= 4'd2) & (cycle <= 4'd9);
  assign subtract_term = (cycle == 4'd5) | (cycle == 4'd9);
  assign product_next = $signed(operand_held) * $signed({1'b0, magnitude_held});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product <= '0;
      product_subtract <= 1'b0;
    end else if (multiply) begin
      product <= product_next;
      product_subtract <= negative_held ^ subtract_term;
    end
  end

  // accumulation in cycles 3 to 10 on one adder, real parts in odd cycles and imaginary parts in even cycles
  assign accumulate = (cycle >= 4'd3) & (cycle <= 4'd10);
  assign load = (cycle == 4'd3) | (cycle == 4'd4) | (cycle == 4'd7) | (cycle == 4'd8);
  assign base = load ? 20'sd0 : (cycle[0] ? real_sum : imag_sum);
  assign addend = 20'(product) ^ {20{product_subtract}};
  assign accumulated = base + addend + 20'(product_subtract);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      real_sum <= '0;
      imag_sum <= '0;
    end else if (accumulate && cycle[0]) begin
      real_sum <= accumulated;
    end else if (accumulate && !cycle[0]) begin
      imag_sum <= accumulated;
    end
  end

  // rounding and saturation: real sums in cycles 6 and 10, imaginary sums in cycles 7 and 11
  assign rounding_input = cycle[0] ? imag_sum : real_sum;
  assign rounded = rounding_input + 20'sd256;
  assign shifted = rounded[19:9];

  always_comb begin
    if (shifted > 11'sd511) begin
      saturated = 10'd511;
    end else if (shifted < -11'sd512) begin
      saturated = 10'h200;
    end else begin
      saturated = shifted[9:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      real_0 <= '0;
      imag_0 <= '0;
      real_1 <= '0;
    end else if (cycle == 4'd6) begin
      real_0 <= saturated;
    end else if (cycle == 4'd7) begin
      imag_0 <= saturated;
    end else if (cycle == 4'd10) begin
      real_1 <= saturated;
    end
  end

  // outputs for the next slot, the last imaginary sum straight from its rounding
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      derot_i0 <= '0;
      derot_q0 <= '0;
      derot_i1 <= '0;
      derot_q1 <= '0;
    end else if (cycle == 4'd11) begin
      derot_i0 <= real_0;
      derot_q0 <= imag_0;
      derot_i1 <= real_1;
      derot_q1 <= saturated;
    end
  end

endmodule
