module lock_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       slot_active,
  input  logic [3:0] slot_cycle,
  input  logic       declared,
  input  logic       pairing_slip,
  input  logic       pairing_settled,
  input  logic       carrier_locked,
  input  logic       fade_guard,
  input  logic       branch_switch,
  input  logic       segment_lost,
  input  logic       force_relock,
  input  logic       handover,
  input  logic       branch,
  input  logic       faded_a,
  input  logic       faded_b,
  input  logic       freeze_accepted,
  input  logic       estimate_swapped,
  input  logic [5:0] path_offset_a,
  input  logic [5:0] path_offset_b,
  input  logic [8:0] cfg_field_segments,
  input  logic [7:0] cfg_reference_lag,
  input  logic [3:0] cfg_lock_count,
  output logic       restart_detector,
  output logic       restart_monitor,
  output logic       tag_segment_locked,
  output logic [9:0] tag_symbol_index,
  output logic       tag_field_sync_segment,
  output logic       tag_store_freeze,
  output logic       tag_relock,
  output logic       locked,
  output logic       lock_next,
  output logic       field_locked,
  output logic [7:0] relock_count,
  output logic signed [6:0] sync_offset
);

  localparam logic [9:0] END_SYMBOL = 10'd514;
  localparam logic [9:0] LAST_SYMBOL = 10'd831;
  // the freeze pair is the last one stored, which puts the reference path at lag P
  localparam logic [9:0] FREEZE_SYMBOL = 10'd643;

  logic       force_pending;
  logic       force_taken;
  logic       commit;
  logic [9:0] freeze_index;
  logic [8:0] field_last;
  logic [8:0] field_counter;
  logic [3:0] field_miss;
  logic [3:0] field_miss_next;
  logic       field_seen;
  logic       freeze_armed;
  logic       locked_kept;
  logic       consistent;
  logic       valid;
  logic       overdue;
  logic       confirmed;
  logic       replace;
  logic       rejected;
  logic       candidate_valid;
  logic [9:0] candidate_index;
  logic [8:0] candidate_segment;
  logic       accepted;
  logic       relock;
  logic       locked_next;
  logic [9:0] index_next;
  logic       segment_start;
  logic       missed;
  logic       field_locked_kept;
  logic       field_locked_next;
  logic       predicted_next;
  logic       armed_next;
  logic       freeze_next;
  logic [9:0] pn_end;
  logic signed [5:0] path_a;
  logic signed [5:0] path_b;
  logic       absent_a;
  logic       absent_b;
  logic       timing_branch;
  logic       timing_next;
  logic signed [6:0] path_step;

  assign commit = slot_active & (slot_cycle == 4'd11);

  // configuration derived once a slot
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      freeze_index <= '0;
      field_last <= '0;
      pn_end <= END_SYMBOL;
    end else if (slot_active && slot_cycle == 4'd0) begin
      freeze_index <= FREEZE_SYMBOL - {3'b0, cfg_reference_lag[7:1]};
      field_last <= cfg_field_segments - 1'b1;
      pn_end <= END_SYMBOL + 10'($signed(sync_offset));
    end
  end

  // force relock waits for the next commit
  assign force_taken = force_pending | force_relock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      force_pending <= 1'b0;
    end else if (commit) begin
      force_pending <= 1'b0;
    end else if (force_relock) begin
      force_pending <= 1'b1;
    end
  end

  // a pairing or branch change also restarts the field-sync detector, whose chips move to another sample
  assign restart_detector = commit & (force_taken | pairing_slip | branch_switch);

  // lock decision
  assign locked_kept = locked & ~segment_lost & ~pairing_slip & ~force_taken;
  assign consistent = locked_kept & tag_segment_locked & (tag_symbol_index == pn_end)
                    & (tag_field_sync_segment | ~field_locked);
  assign valid = declared & pairing_settled & carrier_locked & ~fade_guard & ~pairing_slip & ~force_taken;

  // A declaration off the current timing replaces a held lock only when the field syncs have stopped, when the
  // predicted one was missed in its segment, or when one field earlier a declaration came at the same position.
  assign overdue = tag_field_sync_segment & ~field_seen & (tag_symbol_index > pn_end);
  assign confirmed = candidate_valid & (candidate_index == tag_symbol_index) & (candidate_segment == field_counter);
  assign replace = ~locked_kept | ~field_locked | overdue | confirmed;
  assign accepted = valid & (consistent | replace);
  assign rejected = valid & ~consistent & ~replace;
  assign relock = accepted & ~consistent;
  assign locked_next = locked_kept | accepted;
  assign lock_next = locked_next;
  assign restart_monitor = commit & (relock | handover);

  // next symbol index
  always_comb begin
    if (relock) begin
      index_next = END_SYMBOL + 10'd1;
    end else if (tag_symbol_index == LAST_SYMBOL) begin
      index_next = '0;
    end else begin
      index_next = tag_symbol_index + 10'd1;
    end
  end

  // field prediction at segment starts
  assign segment_start = locked_next & (index_next == 10'd0);
  assign missed = tag_field_sync_segment & ~field_seen;
  assign field_miss_next = (field_miss == 4'd15) ? 4'd15 : field_miss + 4'd1;
  assign field_locked_kept = locked_kept & field_locked;

  always_comb begin
    if (accepted) begin
      field_locked_next = 1'b1;
    end else if (segment_start && missed && field_miss_next >= cfg_lock_count) begin
      field_locked_next = 1'b0;
    end else begin
      field_locked_next = field_locked_kept;
    end
  end

  always_comb begin
    if (segment_start) begin
      predicted_next = (field_counter == field_last) & field_locked_next;
    end else if (relock) begin
      predicted_next = 1'b0;
    end else begin
      predicted_next = tag_field_sync_segment;
    end
  end

  assign armed_next = accepted | (freeze_armed & ~segment_start);
  assign freeze_next = locked_next & armed_next & (index_next == freeze_index);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      field_locked <= 1'b0;
      field_counter <= '0;
      field_miss <= '0;
      field_seen <= 1'b0;
      freeze_armed <= 1'b0;
      relock_count <= '0;
    end else if (commit) begin
      locked <= locked_next;
      field_locked <= field_locked_next;
      if (relock && relock_count != 8'd255) begin
        relock_count <= relock_count + 1'b1;
      end
      if (accepted) begin
        field_counter <= '0;
        field_miss <= '0;
        field_seen <= 1'b1;
        freeze_armed <= ~freeze_next;
      end else if (segment_start) begin
        if (missed) begin
          field_miss <= field_miss_next;
        end
        field_seen <= 1'b0;
        freeze_armed <= 1'b0;
        if (field_counter == field_last) begin
          field_counter <= '0;
        end else begin
          field_counter <= field_counter + 1'b1;
        end
      end else if (locked_next && freeze_next) begin
        freeze_armed <= 1'b0;
      end
    end
  end

  // position of the last declaration that was not taken
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_index <= '0;
      candidate_segment <= '0;
    end else if (commit) begin
      if (accepted) begin
        candidate_valid <= 1'b0;
      end else if (rejected) begin
        candidate_valid <= 1'b1;
        candidate_index <= tag_symbol_index;
        candidate_segment <= field_counter;
      end
    end
  end

  // Path offsets in service, taken at the swap of an estimate. A branch flagged at the accepted freeze keeps its
  // own, since its estimate holds only noise.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      path_a <= '0;
      path_b <= '0;
      absent_a <= 1'b0;
      absent_b <= 1'b0;
    end else if (commit) begin
      if (estimate_swapped && !absent_a) begin
        path_a <= path_offset_a;
      end
      if (estimate_swapped && !absent_b) begin
        path_b <= path_offset_b;
      end
      if (freeze_accepted) begin
        absent_a <= faded_a;
        absent_b <= faded_b;
      end
    end
  end

  // The tag timing belongs to the branch of the last relock. After a handover to the other branch that branch's
  // path lies sync_offset symbols after the tag's, and a return to the timing branch puts it back at 0.
  assign timing_next = relock ? branch : timing_branch;
  assign path_step = branch ? {path_a[5], path_a} - {path_b[5], path_b} : {path_b[5], path_b} - {path_a[5], path_a};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      timing_branch <= 1'b0;
      sync_offset <= '0;
    end else if (commit) begin
      timing_branch <= timing_next;
      if (!locked_next) begin
        sync_offset <= '0;
      end else if (handover) begin
        sync_offset <= (timing_next == branch) ? path_step : 7'sd0;
      end else if (relock) begin
        sync_offset <= '0;
      end
    end
  end

  // tag of the next pair, zero while unlocked
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_segment_locked <= 1'b0;
      tag_symbol_index <= '0;
      tag_field_sync_segment <= 1'b0;
      tag_store_freeze <= 1'b0;
      tag_relock <= 1'b0;
    end else if (commit) begin
      tag_segment_locked <= locked_next;
      tag_symbol_index <= locked_next ? index_next : 10'd0;
      tag_field_sync_segment <= locked_next & predicted_next;
      tag_store_freeze <= freeze_next;
      tag_relock <= relock;
    end
  end

endmodule
