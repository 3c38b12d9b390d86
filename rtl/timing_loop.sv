module timing_loop (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic        tag_segment_locked,
  input  logic [9:0]  view_i0,
  input  logic [9:0]  view_i1,
  input  logic [3:0]  timing_shift,
  output logic [11:0] duty
);

  localparam logic signed [23:0] LIMIT_HIGH = 24'sh7fffff;
  localparam logic signed [23:0] LIMIT_LOW = -24'sh800000;

  logic signed [9:0]  on_time;
  logic signed [9:0]  mid;
  logic signed [9:0]  previous_on_time;
  logic signed [9:0]  previous_mid;
  logic signed [10:0] difference;
  logic signed [10:0] step;
  logic signed [23:0] integrator;
  logic signed [24:0] integrator_sum;
  logic signed [17:0] average;
  logic signed [24:0] control_sum;
  logic signed [24:0] control;
  logic signed [25:0] duty_wide;
  logic               cycle_3;
  logic               cycle_4;
  logic               cycle_5;
  logic               cycle_6;
  logic               cycle_7;
  logic               stage_1;
  logic               stage_2;
  logic               stage_3;
  logic               stage_4;
  logic               stage_5;

  // Stage strobes are decoded from the slot cycle a cycle ahead, which keeps the sequencer's counter, far away
  // and heavily loaded, off the enables of the loop registers.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_3 <= 1'b0;
      cycle_4 <= 1'b0;
      cycle_5 <= 1'b0;
      cycle_6 <= 1'b0;
      cycle_7 <= 1'b0;
    end else begin
      cycle_3 <= slot_active & (slot_cycle == 4'd2);
      cycle_4 <= slot_active & (slot_cycle == 4'd3);
      cycle_5 <= slot_active & (slot_cycle == 4'd4);
      cycle_6 <= slot_active & (slot_cycle == 4'd5);
      cycle_7 <= slot_active & (slot_cycle == 4'd6);
    end
  end

  // the view's middle sample is registered in cycle 2, so the loop starts in cycle 3
  assign stage_1 = cycle_3;
  assign stage_2 = cycle_4;
  assign stage_3 = cycle_5 & tag_segment_locked;
  assign stage_4 = cycle_6 & tag_segment_locked;
  assign stage_5 = cycle_7 & tag_segment_locked;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      on_time <= '0;
      mid <= '0;
    end else if (stage_1) begin
      on_time <= view_i0;
      mid <= view_i1;
    end
  end

  // sign gardner error: the mid sample weighted by the direction of the on-time step
  assign difference = 11'(on_time) - 11'(previous_on_time);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
      previous_on_time <= '0;
      previous_mid <= '0;
    end else if (stage_2) begin
      if (difference > 11'sd0) begin
        step <= 11'(previous_mid);
      end else if (difference < 11'sd0) begin
        step <= -11'(previous_mid);
      end else begin
        step <= '0;
      end
      previous_on_time <= on_time;
      previous_mid <= mid;
    end
  end

  // integral and smoothed proportional paths
  assign integrator_sum = 25'(integrator) + 25'(step);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      integrator <= '0;
      average <= '0;
    end else if (stage_3) begin
      if (integrator_sum[24] == integrator_sum[23]) begin
        integrator <= integrator_sum[23:0];
      end else if (integrator_sum[24]) begin
        integrator <= LIMIT_LOW;
      end else begin
        integrator <= LIMIT_HIGH;
      end
      average <= average + 18'(step) - (average >>> 6);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control_sum <= '0;
    end else if (stage_4) begin
      control_sum <= 25'(integrator) + (25'(average) <<< 4);
    end
  end

  // duty around mid scale
  assign control = control_sum >>> timing_shift;
  assign duty_wide = 26'(control) + 26'sd2048;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      duty <= 12'd2048;
    end else if (stage_5) begin
      if (duty_wide < 26'sd0) begin
        duty <= 12'd0;
      end else if (duty_wide > 26'sd4095) begin
        duty <= 12'd4095;
      end else begin
        duty <= duty_wide[11:0];
      end
    end
  end

endmodule
