module acquisition (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic [9:0]  derot_a_i0,
  input  logic [9:0]  derot_a_q0,
  input  logic [9:0]  derot_a_i1,
  input  logic [9:0]  derot_a_q1,
  input  logic [9:0]  derot_b_i0,
  input  logic [9:0]  derot_b_q0,
  input  logic [9:0]  derot_b_i1,
  input  logic [9:0]  derot_b_q1,
  input  logic [7:0]  cfg_reference_lag,
  input  logic [8:0]  cfg_field_segments,
  input  logic [15:0] cfg_segment_threshold,
  input  logic [15:0] cfg_field_threshold,
  input  logic [3:0]  cfg_lock_count,
  input  logic [15:0] cfg_loop_gains,
  input  logic        force_relock,
  input  logic        freeze_accepted,
  input  logic        estimate_swapped,
  input  logic [5:0]  path_offset_a,
  input  logic [5:0]  path_offset_b,
  output logic [27:0] frequency,
  output logic [1:0]  phase_turn,
  output logic        frame_turned,
  output logic        pairing_slip,
  output logic        tag_segment_locked,
  output logic [9:0]  tag_symbol_index,
  output logic        tag_field_sync_segment,
  output logic        tag_store_freeze,
  output logic        tag_relock,
  output logic        segment_locked,
  output logic        field_locked,
  output logic [7:0]  relock_count,
  output logic        carrier_locked,
  output logic        acquisition_branch,
  output logic        faded_a,
  output logic        faded_b,
  output logic [15:0] nco_frequency,
  output logic [15:0] pwm_duty,
  output logic        vcxo_pwm
);

  logic signed [10:0] pilot_level;
  logic [27:0]        frequency_estimate;
  logic               pairing_settled;
  logic               declared;
  logic               segment_lost;
  logic               restart_detector;
  logic               restart_monitor;
  logic [11:0]        duty;
  logic               other_stronger;
  logic               branch_switch;
  logic               handover;
  logic               lock_next;
  logic               fade_guard;
  logic [9:0]         view_i0;
  logic [9:0]         view_i1;
  logic signed [6:0]  sync_offset;

  pilot_loop carrier_loop (
    .clock              (clock),
    .reset_n            (reset_n),
    .slot_active        (slot_active),
    .slot_cycle         (slot_cycle),
    .derot_a_i0         (derot_a_i0),
    .derot_a_q0         (derot_a_q0),
    .derot_a_i1         (derot_a_i1),
    .derot_a_q1         (derot_a_q1),
    .derot_b_i0         (derot_b_i0),
    .derot_b_q0         (derot_b_q0),
    .derot_b_i1         (derot_b_i1),
    .derot_b_q1         (derot_b_q1),
    .pilot_shift        (cfg_loop_gains[2:0]),
    .proportional_shift (cfg_loop_gains[7:4]),
    .integral_shift     (cfg_loop_gains[11:8]),
    .branch_switch      (branch_switch),
    .branch             (acquisition_branch),
    .segment_locked     (segment_locked),
    .lock_next          (lock_next),
    .freeze_accepted    (freeze_accepted),
    .estimate_swapped   (estimate_swapped),
    .frequency          (frequency),
    .frequency_estimate (frequency_estimate),
    .pilot_level        (pilot_level),
    .view_i0            (view_i0),
    .view_i1            (view_i1),
    .carrier_locked     (carrier_locked),
    .other_stronger     (other_stronger),
    .handover           (handover),
    .phase_turn         (phase_turn),
    .frame_turned       (frame_turned),
    .faded_a            (faded_a),
    .faded_b            (faded_b),
    .fade_guard         (fade_guard)
  );

  pairing_detector pairing (
    .clock           (clock),
    .reset_n         (reset_n),
    .slot_active     (slot_active),
    .slot_cycle      (slot_cycle),
    .view_i0         (view_i0),
    .view_i1         (view_i1),
    .locked          (segment_locked),
    .other_stronger  (other_stronger),
    .handover        (handover),
    .pairing_slip    (pairing_slip),
    .pairing_settled (pairing_settled),
    .branch_switch   (branch_switch),
    .branch          (acquisition_branch)
  );

  field_sync_detector field_sync (
    .clock       (clock),
    .reset_n     (reset_n),
    .slot_active (slot_active),
    .slot_cycle  (slot_cycle),
    .view_i0     (view_i0),
    .pilot_level (pilot_level),
    .threshold   (cfg_field_threshold),
    .restart     (restart_detector),
    .declared    (declared)
  );

  segment_sync_monitor segment_sync (
    .clock              (clock),
    .reset_n            (reset_n),
    .slot_active        (slot_active),
    .slot_cycle         (slot_cycle),
    .tag_segment_locked (tag_segment_locked),
    .tag_symbol_index   (tag_symbol_index),
    .sync_offset        (sync_offset),
    .view_i0            (view_i0),
    .threshold          (cfg_segment_threshold),
    .lock_count         (cfg_lock_count),
    .restart            (restart_monitor),
    .segment_lost       (segment_lost)
  );

  lock_control lock (
    .clock                  (clock),
    .reset_n                (reset_n),
    .slot_active            (slot_active),
    .slot_cycle             (slot_cycle),
    .declared               (declared),
    .pairing_slip           (pairing_slip),
    .pairing_settled        (pairing_settled),
    .carrier_locked         (carrier_locked),
    .fade_guard             (fade_guard),
    .branch_switch          (branch_switch),
    .segment_lost           (segment_lost),
    .force_relock           (force_relock),
    .handover               (handover),
    .branch                 (acquisition_branch),
    .faded_a                (faded_a),
    .faded_b                (faded_b),
    .freeze_accepted        (freeze_accepted),
    .estimate_swapped       (estimate_swapped),
    .path_offset_a          (path_offset_a),
    .path_offset_b          (path_offset_b),
    .cfg_field_segments     (cfg_field_segments),
    .cfg_reference_lag      (cfg_reference_lag),
    .cfg_lock_count         (cfg_lock_count),
    .restart_detector       (restart_detector),
    .restart_monitor        (restart_monitor),
    .tag_segment_locked     (tag_segment_locked),
    .tag_symbol_index       (tag_symbol_index),
    .tag_field_sync_segment (tag_field_sync_segment),
    .tag_store_freeze       (tag_store_freeze),
    .tag_relock             (tag_relock),
    .locked                 (segment_locked),
    .lock_next              (lock_next),
    .field_locked           (field_locked),
    .relock_count           (relock_count),
    .sync_offset            (sync_offset)
  );

  timing_loop timing (
    .clock              (clock),
    .reset_n            (reset_n),
    .slot_active        (slot_active),
    .slot_cycle         (slot_cycle),
    .tag_segment_locked (tag_segment_locked),
    .view_i0            (view_i0),
    .view_i1            (view_i1),
    .timing_shift       (cfg_loop_gains[15:12]),
    .duty               (duty)
  );

  pwm_generator vcxo_control (
    .clock   (clock),
    .reset_n (reset_n),
    .duty    (duty),
    .pwm     (vcxo_pwm)
  );

  assign nco_frequency = frequency_estimate[27:12];
  assign pwm_duty = {4'b0, duty};

endmodule
