module carrier_nco (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic [27:0] frequency,
  input  logic [1:0]  phase_turn,
  output logic [8:0]  trig_magnitude,
  output logic        trig_negative
);

  logic [31:0] phase;
  logic [31:0] frequency_extended;
  logic [16:0] second_low;
  logic [15:0] second_high;
  logic        second_carry;
  logic [31:0] phase_step;
  logic        phase_carry;
  logic [9:0]  phase_1;
  logic        select_sine_0;
  logic        select_cosine_1;
  logic        select_sine_1;
  logic [9:0]  lookup_phase;
  logic [7:0]  table_index;
  logic [8:0]  table_magnitude;
  logic        lookup;

  assign frequency_extended = {{4{frequency[27]}}, frequency};
  assign second_low = {1'b0, phase[15:0]} + {1'b0, frequency_extended[15:0]};
  assign second_high = phase[31:16] + frequency_extended[31:16] + {15'd0, second_carry};

  // A handover can turn the phase by quarter turns at the end of its slot.
  // Two samples a slot. The phase moves on after its last lookup in cycle 2 and before the acquisition loads the
  // next frequency word in cycle 4. The addition takes two cycles, the low half in cycle 2 and the high half with
  // its carry in cycle 3, because a 32-bit carry from the acquisition's frequency register does not fit in one cycle.
  assign phase_step = {frequency_extended[30:0], 1'b0};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase[15:0] <= '0;
      phase_carry <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd2) begin
      {phase_carry, phase[15:0]} <= {1'b0, phase[15:0]} + {1'b0, phase_step[15:0]};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase[31:16] <= '0;
    end else if (slot_active && slot_cycle == 4'd3) begin
      phase[31:16] <= phase[31:16] + phase_step[31:16] + {15'd0, phase_carry};
    end else if (slot_active && slot_cycle == 4'd11) begin
      phase[31:30] <= phase[31:30] + phase_turn;
    end
  end

  // phase of sample 1, also added in two halves, in cycles 0 and 1
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_carry <= 1'b0;
    end else if (slot_active && slot_cycle == 4'd0) begin
      second_carry <= second_low[16];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_1 <= '0;
    end else if (slot_active && slot_cycle == 4'd1) begin
      phase_1 <= second_high[15:6];
    end
  end

  // cos 0 in cycle 0, sin 0 in cycle 2, cos 1 in cycle 4, sin 1 in cycle 6
  // The selects of cycles 2, 4 and 6 are decoded a cycle ahead. Cycle 0 follows an idle cycle or cycle 11, so
  // it is the case in which none of them is set.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_sine_0 <= 1'b0;
      select_cosine_1 <= 1'b0;
      select_sine_1 <= 1'b0;
    end else begin
      select_sine_0 <= slot_active && (slot_cycle == 4'd1);
      select_cosine_1 <= slot_active && (slot_cycle == 4'd3);
      select_sine_1 <= slot_active && (slot_cycle == 4'd5);
    end
  end

  always_comb begin
    if (select_sine_0) begin
      lookup_phase = phase[31:22];
    end else if (select_cosine_1) begin
      lookup_phase = phase_1 + 10'd256;
    end else if (select_sine_1) begin
      lookup_phase = phase_1;
    end else begin
      lookup_phase = phase[31:22] + 10'd256;
    end
  end

  assign lookup = slot_active & ~slot_cycle[0] & (slot_cycle <= 4'd6);
  assign table_index = lookup_phase[8] ? ~lookup_phase[7:0] : lookup_phase[7:0];

  sine_table quarter_wave (
    .index     (table_index),
    .magnitude (table_magnitude)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      trig_magnitude <= '0;
      trig_negative <= 1'b0;
    end else if (lookup) begin
      trig_magnitude <= table_magnitude;
      trig_negative <= lookup_phase[9];
    end
  end

endmodule
