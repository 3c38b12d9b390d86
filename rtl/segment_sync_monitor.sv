module segment_sync_monitor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic        tag_segment_locked,
  input  logic [9:0]  tag_symbol_index,
  input  logic [9:0]  derot_a_i0,
  input  logic [9:0]  derot_a_q0,
  input  logic [9:0]  derot_b_i0,
  input  logic [9:0]  derot_b_q0,
  input  logic [15:0] threshold,
  input  logic [3:0]  lock_count,
  input  logic        restart,
  output logic        segment_lost
);

  logic signed [13:0] averages [4];
  logic signed [13:0] average;
  logic signed [13:0] leaked;
  logic signed [13:0] base;
  logic signed [13:0] updated;
  logic signed [13:0] last_updated;
  logic signed [9:0]  value;
  logic signed [13:0] scaled;
  logic signed [13:0] term;
  logic [1:0]         part;
  logic [13:0]        magnitude;
  logic               magnitude_negative;
  logic [15:0]        total;
  logic               total_cycle;
  logic               total_first;
  logic [3:0]         low_segments;
  logic [3:0]         low_next;
  logic               low;
  logic               fresh;
  logic               sync_symbol;
  logic               last_sync_symbol;
  logic               negative;
  logic               symbol_zero;
  logic               update_cycle;
  logic               update_stage;
  logic               total_stage;
  logic               compare_stage;
  logic               count_stage;
  logic               slot_ending;

  // symbol of the slot, decoded a cycle after the tag changes at the end of cycle 11
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_symbol <= 1'b0;
      last_sync_symbol <= 1'b0;
      negative <= 1'b0;
      symbol_zero <= 1'b0;
    end else begin
      sync_symbol <= tag_segment_locked & (tag_symbol_index < 10'd4);
      last_sync_symbol <= tag_segment_locked & (tag_symbol_index == 10'd3);
      negative <= (tag_symbol_index == 10'd1) | (tag_symbol_index == 10'd2);
      symbol_zero <= tag_symbol_index == 10'd0;
    end
  end

  // the four parts in cycles 1 to 4, their magnitudes summed in cycles 2 to 5
  // The part, its sample and its average, leaked and not, are taken a cycle ahead, which keeps the sequencer's
  // counter and the derotators' distant outputs off the update. The average read ahead is never the one written in
  // that cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_cycle <= 1'b0;
      total_cycle <= 1'b0;
      total_first <= 1'b0;
      part <= '0;
      value <= '0;
      average <= '0;
      leaked <= '0;
    end else begin
      update_cycle <= slot_active & (slot_cycle <= 4'd3);
      total_cycle <= slot_active & (slot_cycle >= 4'd1) & (slot_cycle <= 4'd4);
      total_first <= slot_cycle == 4'd1;
      part <= slot_cycle[1:0];
      average <= averages[slot_cycle[1:0]];
      leaked <= averages[slot_cycle[1:0]] - (averages[slot_cycle[1:0]] >>> 2);
      case (slot_cycle[1:0])
        2'd0: value <= derot_a_i0;
        2'd1: value <= derot_a_q0;
        2'd2: value <= derot_b_i0;
        default: value <= derot_b_q0;
      endcase
    end
  end

  assign update_stage = update_cycle & sync_symbol;
  assign total_stage = total_cycle & last_sync_symbol;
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

  for (genvar index = 0; index < 4; index++) begin : parts
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        averages[index] <= '0;
      end else if (update_stage && part == index) begin
        averages[index] <= updated;
      end
    end
  end

  // metric over both branches
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_updated <= '0;
    end else if (update_stage) begin
      last_updated <= updated;
    end
  end

  // |x| added as ~x + 1 for a negative x, the same way
  assign magnitude_negative = last_updated[13];
  assign magnitude = magnitude_negative ? ~last_updated : last_updated;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      total <= '0;
    end else if (total_stage) begin
      total <= (total_first ? 16'd0 : total) + {2'b0, magnitude} + 16'(magnitude_negative);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      low <= 1'b0;
    end else if (compare_stage) begin
      low <= {2'b0, total[15:2]} < threshold;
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
