module segment_sync_monitor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic        tag_segment_locked,
  input  logic [9:0]  tag_symbol_index,
  input  logic signed [6:0] sync_offset,
  input  logic [9:0]  view_i0,
  input  logic [15:0] threshold,
  input  logic [3:0]  lock_count,
  input  logic        restart,
  output logic        segment_lost
);

  logic signed [13:0] average;
  logic signed [13:0] leaked;
  logic signed [13:0] base;
  logic signed [13:0] updated;
  logic signed [9:0]  value;
  logic signed [13:0] scaled;
  logic signed [13:0] term;
  logic [13:0]        magnitude;
  logic [13:0]        metric;
  logic [3:0]         low_segments;
  logic [3:0]         low_next;
  logic               low;
  logic               fresh;
  logic               sync_symbol;
  logic               last_sync_symbol;
  logic               negative;
  logic               symbol_zero;
  logic               update_stage;
  logic               metric_stage;
  logic               compare_stage;
  logic               count_stage;
  logic               slot_ending;
  logic signed [10:0] difference;
  logic [9:0]         position;

  // position in the acquisition branch's segment, sync_offset symbols after the tag's
  assign difference = $signed({1'b0, tag_symbol_index}) - 11'(sync_offset);

  always_comb begin
    if (difference < 11'sd0) begin
      position = 10'(difference + 11'sd832);
    end else if (difference > 11'sd831) begin
      position = 10'(difference - 11'sd832);
    end else begin
      position = difference[9:0];
    end
  end

  // symbol of the slot, decoded a cycle after the tag changes at the end of cycle 11
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_symbol <= 1'b0;
      last_sync_symbol <= 1'b0;
      negative <= 1'b0;
      symbol_zero <= 1'b0;
    end else begin
      sync_symbol <= tag_segment_locked & (position < 10'd4);
      last_sync_symbol <= tag_segment_locked & (position == 10'd3);
      negative <= (position == 10'd1) | (position == 10'd2);
      symbol_zero <= position == 10'd0;
    end
  end

  // the view's on-time sample is registered in cycle 1 and taken in cycle 2
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      value <= '0;
      leaked <= '0;
    end else if (slot_active && slot_cycle == 4'd2) begin
      value <= view_i0;
      leaked <= average - (average >>> 2);
    end
  end

  assign update_stage = slot_active & (slot_cycle == 4'd3) & sync_symbol;
  assign metric_stage = slot_active & (slot_cycle == 4'd4) & last_sync_symbol;
  assign compare_stage = slot_active & (slot_cycle == 4'd6);
  assign count_stage = slot_active & (slot_cycle == 4'd7);
  assign slot_ending = slot_active & (slot_cycle == 4'd11);

  // Each symbol of the sync adds its sample to the average, and symbol 0 also applies the leak, which gives
  // avg + (s0 - s1 - s2 + s3) - avg / 4 at symbol 3. After a relock symbol 0 discards the old average and the
  // samples count four times, which loads four times the sum.
  // A negative term is added as ~t + 1, with the 1 as the adder's carry.
  assign scaled = fresh ? 14'(value) <<< 2 : 14'(value);
  assign term = negative ? ~scaled : scaled;

  always_comb begin
    if (!symbol_zero) begin
      base = average;
    end else if (fresh) begin
      base = '0;
    end else begin
      base = leaked;
    end
  end

  assign updated = base + term + 14'(negative);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      average <= '0;
    end else if (update_stage) begin
      average <= updated;
    end
  end

  // half the magnitude of the real average, |x| taken as ~x + 1 for a negative x
  assign magnitude = average[13] ? ~average : average;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      metric <= '0;
    end else if (metric_stage) begin
      metric <= magnitude + 14'(average[13]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      low <= 1'b0;
    end else if (compare_stage) begin
      low <= {3'b0, metric[13:1]} < threshold;
    end
  end

  // low segments in a row
  assign low_next = (low_segments == 4'd15) ? 4'd15 : low_segments + 4'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      low_segments <= '0;
      segment_lost <= 1'b0;
    end else if (slot_ending && restart) begin
      low_segments <= '0;
    end else if (count_stage) begin
      segment_lost <= last_sync_symbol & low & (low_next >= lock_count);
      if (last_sync_symbol) begin
        low_segments <= low ? low_next : 4'd0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fresh <= 1'b0;
    end else if (slot_ending && restart) begin
      fresh <= 1'b1;
    end else if (slot_ending && last_sync_symbol) begin
      fresh <= 1'b0;
    end
  end

endmodule
