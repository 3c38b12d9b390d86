module pairing_detector (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       slot_active,
  input  logic [3:0] slot_cycle,
  input  logic [9:0] view_i0,
  input  logic [9:0] view_i1,
  input  logic       locked,
  input  logic       other_stronger,
  input  logic       handover,
  output logic       pairing_slip,
  output logic       pairing_settled,
  output logic       branch_switch,
  output logic       branch
);

  logic [9:0]         magnitude_0;
  logic [9:0]         magnitude_1;
  logic signed [10:0] difference;
  logic [10:0]        total;
  logic signed [20:0] difference_sum;
  logic [20:0]        total_sum;
  logic [9:0]         window_count;
  logic               second_ahead;
  logic               window_end;
  logic               stage_1;
  logic               stage_2;
  logic               stage_3;
  logic               stage_7;
  logic               closing;
  logic               ahead;
  logic               decide;
  logic               slot_ending;

  // stage strobes decoded a cycle ahead, off the sequencer's counter, from cycle 3 when the view's middle sample is
  // in
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
      stage_3 <= 1'b0;
      stage_7 <= 1'b0;
    end else begin
      stage_1 <= slot_active & (slot_cycle == 4'd2);
      stage_2 <= slot_active & (slot_cycle == 4'd3);
      stage_3 <= slot_active & (slot_cycle == 4'd4);
      stage_7 <= slot_active & (slot_cycle == 4'd6);
    end
  end

  assign slot_ending = slot_active & (slot_cycle == 4'd11);

  // on-time magnitudes of the real part
  assign magnitude_0 = view_i0[9] ? 10'(-view_i0) : view_i0;
  assign magnitude_1 = view_i1[9] ? 10'(-view_i1) : view_i1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference <= '0;
      total <= '0;
    end else if (stage_1) begin
      difference <= $signed({1'b0, magnitude_1}) - $signed({1'b0, magnitude_0});
      total <= {1'b0, magnitude_0} + {1'b0, magnitude_1};
    end
  end

  // window sums, cleared after the decision
  assign window_end = (window_count == 10'd1023);
  assign second_ahead = difference_sum > $signed({6'b0, total_sum[20:6]});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference_sum <= '0;
      total_sum <= '0;
    end else if (stage_2) begin
      difference_sum <= difference_sum + 21'(difference);
      total_sum <= total_sum + 21'(total);
    end else if (stage_3 && window_end) begin
      difference_sum <= '0;
      total_sum <= '0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_count <= '0;
    end else if (stage_3) begin
      window_count <= window_count + 1'b1;
    end
  end

  // The window's last slot decides in cycle 7, once the pilot magnitudes of the window are compared.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      closing <= 1'b0;
      ahead <= 1'b0;
    end else if (stage_3) begin
      closing <= window_end & ~locked;
      ahead <= second_ahead;
    end
  end

  assign decide = stage_7 & closing;

  // Decisions while unlocked. A slip leaves the pairing unsettled until a whole window keeps it, so that no field
  // sync is accepted while the correlator store still holds samples of the old pairing. A change of branch
  // leaves it unsettled too, and the new branch's next window decides its pairing.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pairing_settled <= 1'b0;
    end else if (decide) begin
      pairing_settled <= ~ahead & ~other_stronger;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pairing_slip <= 1'b0;
      branch_switch <= 1'b0;
    end else if (decide) begin
      pairing_slip <= ahead & ~other_stronger;
      branch_switch <= other_stronger;
    end else if (slot_ending) begin
      pairing_slip <= 1'b0;
      branch_switch <= 1'b0;
    end
  end

  // acquisition branch, 0 for a and 1 for b, changed by the window while unlocked or by a handover while locked
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      branch <= 1'b0;
    end else if (slot_ending && (branch_switch || handover)) begin
      branch <= ~branch;
    end
  end

endmodule
