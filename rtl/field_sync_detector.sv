module field_sync_detector (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              slot_active,
  input  logic [3:0]        slot_cycle,
  input  logic [9:0]        view_i0,
  input  logic signed [10:0] pilot_level,
  input  logic [15:0]       threshold,
  input  logic              restart,
  output logic              declared
);

  // chips 502 to 510 of the PN511, chip 510 in bit 0
  localparam logic [8:0] END_PATTERN = 9'h00e;

  logic signed [11:0] sliced;
  logic               chip;
  logic [8:0]         history;
  logic [9:0]         history_next;
  logic [7:0]         score;
  logic [7:0]         score_next;
  logic [8:0]         local_chips;
  logic [8:0]         local_next;
  logic [5:0]         mismatch;
  logic [5:0]         mismatch_next;
  logic               tracking;
  logic               check;
  logic               predicted;
  logic               start_tracking;
  logic               abort;
  logic               ending;
  logic               found;
  logic               slice_stage;
  logic               update_stage;
  logic               slot_ending;

  assign slice_stage = slot_active & (slot_cycle == 4'd3);
  assign update_stage = slot_active & (slot_cycle == 4'd4);
  assign slot_ending = slot_active & (slot_cycle == 4'd11);

  // chip decision against the pilot level
  assign sliced = 12'($signed(view_i0)) - 12'(pilot_level);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip <= 1'b0;
    end else if (slice_stage) begin
      chip <= ~sliced[11];
    end
  end

  // searching: a passing recurrence check loads the tracker
  assign history_next = {history[8:0], chip};
  assign check = history_next[0] ^ history_next[2] ^ history_next[3] ^ history_next[5] ^ history_next[6]
               ^ history_next[8] ^ history_next[9];
  assign start_tracking = ~tracking & ~check;

  // tracking: local generator against the received chips
  assign predicted = local_chips[1] ^ local_chips[2] ^ local_chips[4] ^ local_chips[5] ^ local_chips[7]
                   ^ local_chips[8];
  assign local_next = {local_chips[7:0], predicted};

  always_comb begin
    if (predicted != chip) begin
      mismatch_next = (mismatch > 6'd59) ? 6'd63 : mismatch + 6'd4;
      score_next = (score < 8'd3) ? 8'd0 : score - 8'd3;
    end else begin
      mismatch_next = (mismatch == 6'd0) ? 6'd0 : mismatch - 6'd1;
      score_next = (score > 8'd253) ? 8'd255 : score + 8'd2;
    end
  end

  assign abort = tracking & (mismatch_next >= 6'd32);
  assign ending = tracking & ~abort & (local_next == END_PATTERN);
  assign found = ending & ({8'b0, score_next} >= threshold);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history <= '0;
      score <= '0;
      tracking <= 1'b0;
      local_chips <= '0;
      mismatch <= '0;
      declared <= 1'b0;
    end else if (slot_ending && restart) begin
      score <= '0;
      tracking <= 1'b0;
    end else if (update_stage) begin
      history <= history_next[8:0];
      declared <= found;
      if (tracking) begin
        local_chips <= local_next;
        mismatch <= mismatch_next;
        score <= score_next;
        if (abort || ending) begin
          tracking <= 1'b0;
          score <= '0;
        end
      end else if (start_tracking) begin
        tracking <= 1'b1;
        local_chips <= history_next[8:0];
        mismatch <= '0;
      end
    end
  end

endmodule
