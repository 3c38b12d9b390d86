module branch_delay (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               test_enable,

  input  logic               slot_active,
  input  logic [3:0]         slot_cycle,
  input  logic signed [13:0] filter_out,
  input  logic [5:0]         delay,
  output logic signed [13:0] delayed
);

  localparam int STAGES = 32;

  logic              shift;
  logic              line_clock;
  logic signed [13:0] line [STAGES];
  logic signed [13:0] selected;

  // the line moves once a slot, as the combiner takes the filter output
  assign shift = slot_active && (slot_cycle == 4'd11);

  clock_gate gate (
    .clock_in    (clock),
    .enable      (shift),
    .test_enable (test_enable),
    .clock_out   (line_clock)
  );

  always_ff @(posedge line_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        line[stage] <= '0;
      end
    end else begin
      line[0] <= filter_out;
      for (int stage = 1; stage < STAGES; stage++) begin
        line[stage] <= line[stage - 1];
      end
    end
  end

  // a delay of 0 passes the filter output itself, and D from 1 to 32 takes the output of D slots before
  always_comb begin
    if (delay == 6'd0) begin
      selected = filter_out;
    end else begin
      selected = line[5'(delay - 6'd1)];
    end
  end

  // The selection is registered in every cycle, so that the combiner's sum starts from a flop. The filter output,
  // the line and the delay all hold from cycle 9 to cycle 11 of a slot, so the value taken in cycle 10 is the one
  // the combiner reads at the end of cycle 11.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delayed <= '0;
    end else begin
      delayed <= selected;
    end
  end

endmodule
