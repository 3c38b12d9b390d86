module feedback_step (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic signed [9:0]       error,
  input  logic                    error_adapt,
  input  logic                    load_magnitudes,
  input  logic                    load,
  input  logic [3:0]              cfg_fb_step,
  output logic [3:0][13:0]        magnitudes,
  output logic                    adapt
);

  logic signed [3:0][12:0] multiples;
  logic signed [12:0]      single;
  logic signed [15:0]      scaled [4];

  // e, 3e, 5e and 7e, registered as soon as the error is
  assign single = 13'(error);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      multiples <= '0;
    end else begin
      multiples[0] <= single;
      multiples[1] <= single + (single <<< 1);
      multiples[2] <= single + (single <<< 2);
      multiples[3] <= (single <<< 3) - single;
    end
  end

  // R(2 e (2m + 1), s) = ((4 e (2m + 1) >> s) + 1) >> 1, for the next slot's updates
  // The lanes select their step a cycle before the update, so the magnitudes are loaded a cycle before the flag.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      scaled[m] = (16'(signed'(multiples[m])) <<< 2) >>> cfg_fb_step;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitudes <= '0;
    end else if (load_magnitudes) begin
      for (int m = 0; m < 4; m++) begin
        magnitudes[m] <= 14'((scaled[m] + 16'sd1) >>> 1);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      adapt <= 1'b0;
    end else if (load) begin
      adapt <= error_adapt;
    end
  end

endmodule
