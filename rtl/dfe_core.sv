module dfe_core #(
  parameter int FEEDBACK_TAPS = 96
) (
  input  logic       core_clk,
  input  logic       adc_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_en,
  input  logic [9:0] adc_a_data,
  input  logic [9:0] adc_b_data,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic [7:0] sym_data,
  output logic       sym_valid,
  output logic       sym_sync,
  output logic       spi_miso,
  output logic       vcxo_pwm,
  output logic       bist_done,
  output logic       bist_fail
);

  localparam int MEMORIES = (FEEDBACK_TAPS / 12 + 1) / 2;

  // clocks and resets
  logic adc_clock;
  logic spi_clock;
  logic core_rst_n;
  logic datapath_rst_n;
  logic capture_rst_n;
  logic spi_rst_n;
  logic spi_frame_rst_n;

  // register file
  logic        soft_reset_core;
  logic        soft_reset_capture;
  logic        force_relock;
  logic        cfg_training_enable;
  logic        cfg_adapt_enable;
  logic [7:0]  cfg_reference_lag;
  logic [4:0]  cfg_window_lead;
  logic [1:0]  cfg_swap_boundary;
  logic [8:0]  cfg_field_segments;
  logic [15:0] cfg_segment_threshold;
  logic [15:0] cfg_field_threshold;
  logic [3:0]  cfg_lock_count;
  logic [15:0] cfg_loop_gains;
  logic [7:0]  cfg_ff_step;
  logic [7:0]  cfg_fb_step;
  logic [3:0]  cfg_noise_margin;
  logic [3:0]  cfg_window_threshold;

  // spi handshake
  logic        core_ready;
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        write_discarded;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic        read_acknowledge;
  logic [15:0] read_data;

  // sample ports and slot
  logic       port_open;
  logic       sample_read;
  logic [9:0] sample_a_i;
  logic [9:0] sample_a_q;
  logic [3:0] count_a;
  logic [9:0] sample_b_i;
  logic [9:0] sample_b_q;
  logic [3:0] count_b;
  logic       clear_done;
  logic       pairing_slip;
  logic       slot_start;
  logic       slot_active;
  logic [3:0] slot_cycle;
  logic [9:0] raw_a_i0;
  logic [9:0] raw_a_q0;
  logic [9:0] raw_a_i1;
  logic [9:0] raw_a_q1;
  logic [9:0] raw_b_i0;
  logic [9:0] raw_b_q0;
  logic [9:0] raw_b_i1;
  logic [9:0] raw_b_q1;

  // carrier and derotated pairs
  logic [27:0] frequency;
  logic [1:0]  phase_turn;
  logic        frame_turned;
  logic [8:0]  trig_magnitude;
  logic        trig_negative;
  logic [9:0]  derot_a_i0;
  logic [9:0]  derot_a_q0;
  logic [9:0]  derot_a_i1;
  logic [9:0]  derot_a_q1;
  logic [9:0]  derot_b_i0;
  logic [9:0]  derot_b_q0;
  logic [9:0]  derot_b_i1;
  logic [9:0]  derot_b_q1;

  // tag and acquisition status
  logic        tag_segment_locked;
  logic [9:0]  tag_symbol_index;
  logic        tag_field_sync_segment;
  logic        tag_store_freeze;
  logic        freeze_open;
  logic        store_freeze_open;
  logic        tag_relock;
  logic        segment_locked;
  logic        field_locked;
  logic [7:0]  relock_count;
  logic        carrier_locked;
  logic        acquisition_branch;
  logic        faded_a;
  logic        faded_b;
  logic        hold_a;
  logic        hold_b;
  logic [15:0] nco_frequency;
  logic [15:0] pwm_duty;
  logic        pwm_out;

  // correlators
  logic        reestimation_busy;
  logic        estimate_a_ready;
  logic [7:0]  peak_a_lag;
  logic [15:0] peak_a_power;
  logic [15:0] noise_a_power;
  logic        estimate_a_read;
  logic [63:0] estimate_a_data;
  logic        estimate_b_ready;
  logic [7:0]  peak_b_lag;
  logic [15:0] peak_b_power;
  logic [15:0] noise_b_power;
  logic        estimate_b_read;
  logic [7:0]  estimate_address;
  logic [63:0] estimate_b_data;

  // weight generator and tap banks
  logic        tap_a_write_valid;
  logic [5:0]  tap_a_write_address;
  logic [63:0] tap_a_write_data;
  logic        tap_a_write_ready;
  logic        tap_a_bank_active;
  logic        tap_a_read_valid;
  logic [3:0]  tap_a_read_word;
  logic [63:0] tap_a_read_data;
  logic        tap_b_write_valid;
  logic [5:0]  tap_b_write_address;
  logic [63:0] tap_b_write_data;
  logic        tap_b_write_ready;
  logic        tap_b_bank_active;
  logic        tap_b_read_valid;
  logic [3:0]  tap_b_read_word;
  logic [63:0] tap_b_read_data;
  logic        tap_a_swap_request;
  logic        tap_b_swap_request;
  logic [5:0]  swap_a_point;
  logic [5:0]  swap_b_point;
  logic [9:0]  filter_a_index;
  logic [9:0]  filter_b_index;
  logic        tap_a_swap_done;
  logic        tap_b_swap_done;
  logic [5:0]  delay_a;
  logic [5:0]  delay_b;
  logic        freeze_accepted;
  logic        estimate_swapped;
  logic        taps_switched;
  logic [9:0]  factor_a;
  logic [9:0]  factor_b;
  logic [7:0]  window_a_offset;
  logic [7:0]  window_b_offset;
  logic [7:0]  window_a_clamps;
  logic [7:0]  window_b_clamps;
  logic [5:0]  path_a_offset;
  logic [5:0]  path_b_offset;
  logic [15:0] window_offsets;
  logic [7:0]  window_moves;
  logic [15:0] ff_rescale;
  logic [7:0]  skipped_field_syncs;
  logic [7:0]  swap_count;
  logic [2:0]  swap_boundary_last;
  logic [2:0]  swap_boundary_worst;
  logic [7:0]  swap_late_count;

  // matched filters, combiner and equalizer
  logic [13:0] mf_a_out;
  logic [13:0] mf_b_out;
  logic [13:0] mf_a_delayed;
  logic [13:0] mf_b_delayed;
  logic        taps_a_swapped;
  logic        taps_b_swapped;
  logic        clear_a_done;
  logic        clear_b_done;
  logic        clear_equalizer_done;
  logic [11:0] u;
  logic        u_segment_locked;
  logic [9:0]  u_symbol_index;
  logic        u_field_sync_segment;
  logic        u_relock;
  logic        u_taps_swapped;
  logic        symbol_strobe;
  logic [7:0]  symbol_soft;
  logic        symbol_sync;
  logic [15:0] error_power;

  // symbol bus before the test multiplexers
  logic [7:0] functional_sym_data;
  logic       functional_sym_valid;
  logic       functional_sym_sync;

  // memory bist
  logic        bist_mode;
  logic        bist_request;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_pattern;
  logic        bist_expect;
  logic        bist_clear;
  logic [10:0] sram_fail;
  logic [10:0] bist_fail_map;
  logic [MEMORIES-1:0] coef_fail;
  logic        bist_done_out;
  logic        bist_fail_out;

  clock_reset_control clock_reset (
    .core_clk           (core_clk),
    .adc_clk            (adc_clk),
    .spi_sclk           (spi_sclk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .spi_cs_n           (spi_cs_n),
    .soft_reset_core    (soft_reset_core),
    .soft_reset_capture (soft_reset_capture),
    .adc_clock          (adc_clock),
    .spi_clock          (spi_clock),
    .core_rst_n         (core_rst_n),
    .datapath_rst_n     (datapath_rst_n),
    .capture_rst_n      (capture_rst_n),
    .spi_rst_n          (spi_rst_n),
    .spi_frame_rst_n    (spi_frame_rst_n)
  );

  // register access
  spi_port spi (
    .spi_clock        (spi_clock),
    .spi_rst_n        (spi_rst_n),
    .spi_frame_rst_n  (spi_frame_rst_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .core_ready       (core_ready),
    .write_toggle     (write_toggle),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_discarded  (write_discarded),
    .read_toggle      (read_toggle),
    .read_address     (read_address),
    .read_acknowledge (read_acknowledge),
    .read_data        (read_data)
  );

  register_file registers (
    .clock                 (core_clk),
    .reset_n               (core_rst_n),
    .core_ready            (core_ready),
    .write_toggle          (write_toggle),
    .write_address         (write_address),
    .write_data            (write_data),
    .write_discarded       (write_discarded),
    .read_toggle           (read_toggle),
    .read_address          (read_address),
    .read_acknowledge      (read_acknowledge),
    .read_data             (read_data),
    .soft_reset_core       (soft_reset_core),
    .soft_reset_capture    (soft_reset_capture),
    .force_relock          (force_relock),
    .cfg_training_enable   (cfg_training_enable),
    .cfg_adapt_enable      (cfg_adapt_enable),
    .cfg_reference_lag     (cfg_reference_lag),
    .cfg_window_lead       (cfg_window_lead),
    .cfg_swap_boundary     (cfg_swap_boundary),
    .cfg_field_segments    (cfg_field_segments),
    .cfg_segment_threshold (cfg_segment_threshold),
    .cfg_field_threshold   (cfg_field_threshold),
    .cfg_lock_count        (cfg_lock_count),
    .cfg_loop_gains        (cfg_loop_gains),
    .cfg_ff_step           (cfg_ff_step),
    .cfg_fb_step           (cfg_fb_step),
    .cfg_noise_margin      (cfg_noise_margin),
    .cfg_window_threshold  (cfg_window_threshold),
    .segment_locked        (segment_locked),
    .field_locked          (field_locked),
    .carrier_locked        (carrier_locked),
    .acquisition_branch    (acquisition_branch),
    .clear_done            (clear_done),
    .port_open             (port_open),
    .bist_done             (bist_done_out),
    .bist_fail             (bist_fail_out),
    .bist_fail_map         (bist_fail_map),
    .relock_count          (relock_count),
    .skipped_field_syncs   (skipped_field_syncs),
    .swap_count            (swap_count),
    .swap_boundary_last    (swap_boundary_last),
    .swap_boundary_worst   (swap_boundary_worst),
    .swap_late_count       (swap_late_count),
    .peak_a_power          (peak_a_power),
    .peak_b_power          (peak_b_power),
    .noise_a_power         (noise_a_power),
    .noise_b_power         (noise_b_power),
    .peak_a_lag            (peak_a_lag),
    .peak_b_lag            (peak_b_lag),
    .window_offsets        (window_offsets),
    .window_clamps         ({window_b_clamps, window_a_clamps}),
    .window_moves          (window_moves),
    .error_power           (error_power),
    .nco_frequency         (nco_frequency),
    .pwm_duty              (pwm_duty)
  );

  // sample capture
  adc_capture capture_a (
    .adc_clock     (adc_clock),
    .capture_rst_n (capture_rst_n),
    .adc_data      (adc_a_data),
    .clock         (core_clk),
    .reset_n       (datapath_rst_n),
    .test_mode     (test_mode),
    .port_open     (port_open),
    .sample_read   (sample_read),
    .sample_i      (sample_a_i),
    .sample_q      (sample_a_q),
    .sample_count  (count_a)
  );

  adc_capture capture_b (
    .adc_clock     (adc_clock),
    .capture_rst_n (capture_rst_n),
    .adc_data      (adc_b_data),
    .clock         (core_clk),
    .reset_n       (datapath_rst_n),
    .test_mode     (test_mode),
    .port_open     (port_open),
    .sample_read   (sample_read),
    .sample_i      (sample_b_i),
    .sample_q      (sample_b_q),
    .sample_count  (count_b)
  );

  assign clear_done = clear_a_done & clear_b_done & clear_equalizer_done;

  slot_sequencer slots (
    .clock        (core_clk),
    .reset_n      (datapath_rst_n),
    .clear_done   (clear_done),
    .pairing_slip (pairing_slip),
    .count_a      (count_a),
    .count_b      (count_b),
    .sample_a_i   (sample_a_i),
    .sample_a_q   (sample_a_q),
    .sample_b_i   (sample_b_i),
    .sample_b_q   (sample_b_q),
    .sample_read  (sample_read),
    .slot_start   (slot_start),
    .slot_active  (slot_active),
    .slot_cycle   (slot_cycle),
    .port_open    (port_open),
    .raw_a_i0     (raw_a_i0),
    .raw_a_q0     (raw_a_q0),
    .raw_a_i1     (raw_a_i1),
    .raw_a_q1     (raw_a_q1),
    .raw_b_i0     (raw_b_i0),
    .raw_b_q0     (raw_b_q0),
    .raw_b_i1     (raw_b_i1),
    .raw_b_q1     (raw_b_q1)
  );

  // carrier recovery and derotation
  carrier_nco nco (
    .clock          (core_clk),
    .reset_n        (datapath_rst_n),
    .slot_active    (slot_active),
    .slot_cycle     (slot_cycle),
    .frequency      (frequency),
    .phase_turn     (phase_turn),
    .trig_magnitude (trig_magnitude),
    .trig_negative  (trig_negative)
  );

  derotator derotator_a (
    .clock          (core_clk),
    .reset_n        (datapath_rst_n),
    .slot_active    (slot_active),
    .slot_cycle     (slot_cycle),
    .raw_i0         (raw_a_i0),
    .raw_q0         (raw_a_q0),
    .raw_i1         (raw_a_i1),
    .raw_q1         (raw_a_q1),
    .trig_magnitude (trig_magnitude),
    .trig_negative  (trig_negative),
    .derot_i0       (derot_a_i0),
    .derot_q0       (derot_a_q0),
    .derot_i1       (derot_a_i1),
    .derot_q1       (derot_a_q1)
  );

  derotator derotator_b (
    .clock          (core_clk),
    .reset_n        (datapath_rst_n),
    .slot_active    (slot_active),
    .slot_cycle     (slot_cycle),
    .raw_i0         (raw_b_i0),
    .raw_q0         (raw_b_q0),
    .raw_i1         (raw_b_i1),
    .raw_q1         (raw_b_q1),
    .trig_magnitude (trig_magnitude),
    .trig_negative  (trig_negative),
    .derot_i0       (derot_b_i0),
    .derot_q0       (derot_b_q0),
    .derot_i1       (derot_b_i1),
    .derot_q1       (derot_b_q1)
  );

  acquisition acquisition (
    .clock                  (core_clk),
    .reset_n                (datapath_rst_n),
    .slot_active            (slot_active),
    .slot_cycle             (slot_cycle),
    .derot_a_i0             (derot_a_i0),
    .derot_a_q0             (derot_a_q0),
    .derot_a_i1             (derot_a_i1),
    .derot_a_q1             (derot_a_q1),
    .derot_b_i0             (derot_b_i0),
    .derot_b_q0             (derot_b_q0),
    .derot_b_i1             (derot_b_i1),
    .derot_b_q1             (derot_b_q1),
    .cfg_reference_lag      (cfg_reference_lag),
    .cfg_field_segments     (cfg_field_segments),
    .cfg_segment_threshold  (cfg_segment_threshold),
    .cfg_field_threshold    (cfg_field_threshold),
    .cfg_lock_count         (cfg_lock_count),
    .cfg_loop_gains         (cfg_loop_gains),
    .force_relock           (force_relock),
    .freeze_accepted        (freeze_accepted),
    .estimate_swapped       (estimate_swapped),
    .path_offset_a          (path_a_offset),
    .path_offset_b          (path_b_offset),
    .frequency              (frequency),
    .phase_turn             (phase_turn),
    .frame_turned           (frame_turned),
    .pairing_slip           (pairing_slip),
    .tag_segment_locked     (tag_segment_locked),
    .tag_symbol_index       (tag_symbol_index),
    .tag_field_sync_segment (tag_field_sync_segment),
    .tag_store_freeze       (tag_store_freeze),
    .tag_relock             (tag_relock),
    .segment_locked         (segment_locked),
    .field_locked           (field_locked),
    .relock_count           (relock_count),
    .carrier_locked         (carrier_locked),
    .acquisition_branch     (acquisition_branch),
    .faded_a                (faded_a),
    .faded_b                (faded_b),
    .nco_frequency          (nco_frequency),
    .pwm_duty               (pwm_duty),
    .vcxo_pwm               (pwm_out)
  );

  // channel estimation
  assign store_freeze_open = tag_store_freeze & freeze_open;

  sync_correlator #(
    .BRANCH ("a")
  ) correlator_a (
    .clock              (core_clk),
    .reset_n            (datapath_rst_n),
    .test_enable        (scan_en),
    .slot_active        (slot_active),
    .slot_cycle         (slot_cycle),
    .derot_i0           (derot_a_i0),
    .derot_q0           (derot_a_q0),
    .derot_i1           (derot_a_i1),
    .derot_q1           (derot_a_q1),
    .store_freeze       (store_freeze_open),
    .reestimation_busy  (reestimation_busy),
    .cfg_reference_lag  (cfg_reference_lag),
    .cfg_window_lead    (cfg_window_lead),
    .cfg_noise_margin   (cfg_noise_margin),
    .cfg_window_threshold (cfg_window_threshold),
    .estimate_ready     (estimate_a_ready),
    .peak_lag           (peak_a_lag),
    .peak_power         (peak_a_power),
    .noise_power        (noise_a_power),
    .window_offset      (window_a_offset),
    .window_clamps      (window_a_clamps),
    .path_offset        (path_a_offset),
    .estimate_read      (estimate_a_read),
    .estimate_address   (estimate_address),
    .estimate_data      (estimate_a_data),
    .span_bist_mode     (bist_mode),
    .span_bist_request  (bist_request),
    .span_bist_write    (bist_write),
    .span_bist_address  (bist_address),
    .span_bist_pattern  (bist_pattern),
    .span_bist_expect   (bist_expect),
    .span_bist_clear    (bist_clear),
    .span_bist_fail     (sram_fail[0]),
    .lag_bist_mode      (bist_mode),
    .lag_bist_request   (bist_request),
    .lag_bist_write     (bist_write),
    .lag_bist_address   (bist_address),
    .lag_bist_pattern   (bist_pattern),
    .lag_bist_expect    (bist_expect),
    .lag_bist_clear     (bist_clear),
    .lag_bist_fail      (sram_fail[1])
  );

  sync_correlator #(
    .BRANCH ("b")
  ) correlator_b (
    .clock              (core_clk),
    .reset_n            (datapath_rst_n),
    .test_enable        (scan_en),
    .slot_active        (slot_active),
    .slot_cycle         (slot_cycle),
    .derot_i0           (derot_b_i0),
    .derot_q0           (derot_b_q0),
    .derot_i1           (derot_b_i1),
    .derot_q1           (derot_b_q1),
    .store_freeze       (store_freeze_open),
    .reestimation_busy  (reestimation_busy),
    .cfg_reference_lag  (cfg_reference_lag),
    .cfg_window_lead    (cfg_window_lead),
    .cfg_noise_margin   (cfg_noise_margin),
    .cfg_window_threshold (cfg_window_threshold),
    .estimate_ready     (estimate_b_ready),
    .peak_lag           (peak_b_lag),
    .peak_power         (peak_b_power),
    .noise_power        (noise_b_power),
    .window_offset      (window_b_offset),
    .window_clamps      (window_b_clamps),
    .path_offset        (path_b_offset),
    .estimate_read      (estimate_b_read),
    .estimate_address   (estimate_address),
    .estimate_data      (estimate_b_data),
    .span_bist_mode     (bist_mode),
    .span_bist_request  (bist_request),
    .span_bist_write    (bist_write),
    .span_bist_address  (bist_address),
    .span_bist_pattern  (bist_pattern),
    .span_bist_expect   (bist_expect),
    .span_bist_clear    (bist_clear),
    .span_bist_fail     (sram_fail[2]),
    .lag_bist_mode      (bist_mode),
    .lag_bist_request   (bist_request),
    .lag_bist_write     (bist_write),
    .lag_bist_address   (bist_address),
    .lag_bist_pattern   (bist_pattern),
    .lag_bist_expect    (bist_expect),
    .lag_bist_clear     (bist_clear),
    .lag_bist_fail      (sram_fail[3])
  );

  weight_generator weights (
    .clock               (core_clk),
    .reset_n             (datapath_rst_n),
    .test_enable         (scan_en),
    .slot_active         (slot_active),
    .slot_cycle          (slot_cycle),
    .segment_locked      (tag_segment_locked),
    .symbol_index        (tag_symbol_index),
    .field_sync_segment  (tag_field_sync_segment),
    .store_freeze        (tag_store_freeze),
    .relock              (tag_relock),
    .faded_a             (faded_a),
    .faded_b             (faded_b),
    .acquisition_branch  (acquisition_branch),
    .frame_turned        (frame_turned),
    .cfg_reference_lag   (cfg_reference_lag),
    .cfg_window_lead     (cfg_window_lead),
    .cfg_swap_boundary   (cfg_swap_boundary),
    .estimate_ready_a    (estimate_a_ready),
    .estimate_ready_b    (estimate_b_ready),
    .noise_power_a       (noise_a_power),
    .noise_power_b       (noise_b_power),
    .window_offset_a     (window_a_offset),
    .window_offset_b     (window_b_offset),
    .estimate_read_a     (estimate_a_read),
    .estimate_read_b     (estimate_b_read),
    .estimate_address    (estimate_address),
    .estimate_data_a     (estimate_a_data),
    .estimate_data_b     (estimate_b_data),
    .tap_write_valid_a   (tap_a_write_valid),
    .tap_write_address_a (tap_a_write_address),
    .tap_write_data_a    (tap_a_write_data),
    .tap_write_ready_a   (tap_a_write_ready),
    .tap_bank_active_a   (tap_a_bank_active),
    .tap_read_valid_a    (tap_a_read_valid),
    .tap_read_word_a     (tap_a_read_word),
    .tap_read_data_a     (tap_a_read_data),
    .tap_write_valid_b   (tap_b_write_valid),
    .tap_write_address_b (tap_b_write_address),
    .tap_write_data_b    (tap_b_write_data),
    .tap_write_ready_b   (tap_b_write_ready),
    .tap_bank_active_b   (tap_b_bank_active),
    .tap_read_valid_b    (tap_b_read_valid),
    .tap_read_word_b     (tap_b_read_word),
    .tap_read_data_b     (tap_b_read_data),
    .tap_swap_request_a  (tap_a_swap_request),
    .tap_swap_request_b  (tap_b_swap_request),
    .swap_point_a        (swap_a_point),
    .swap_point_b        (swap_b_point),
    .tap_swap_done_a     (tap_a_swap_done),
    .tap_swap_done_b     (tap_b_swap_done),
    .delay_a             (delay_a),
    .delay_b             (delay_b),
    .taps_switched       (taps_switched),
    .factor_a            (factor_a),
    .factor_b            (factor_b),
    .hold_a              (hold_a),
    .hold_b              (hold_b),
    .freeze_accepted     (freeze_accepted),
    .estimate_swapped    (estimate_swapped),
    .reestimation_busy   (reestimation_busy),
    .ff_rescale          (ff_rescale),
    .swap_count          (swap_count),
    .swap_late_count     (swap_late_count),
    .swap_boundary_last  (swap_boundary_last),
    .swap_boundary_worst (swap_boundary_worst),
    .skipped_field_syncs (skipped_field_syncs),
    .freeze_open         (freeze_open),
    .window_offsets      (window_offsets),
    .window_moves        (window_moves)
  );

  // Each filter swaps where its index reads zero, which is its swap point after the boundary: the index it gets is
  // the slot's symbol index less that point.
  assign filter_a_index = tag_symbol_index - {4'd0, swap_a_point};
  assign filter_b_index = tag_symbol_index - {4'd0, swap_b_point};

  // matched filters and combining
  matched_filter #(
    .BRANCH ("a")
  ) matched_filter_a (
    .clock             (core_clk),
    .reset_n           (datapath_rst_n),
    .test_enable       (scan_en),
    .slot_start        (slot_start),
    .slot_active       (slot_active),
    .slot_cycle        (slot_cycle),
    .derot_i0          (derot_a_i0),
    .derot_q0          (derot_a_q0),
    .derot_i1          (derot_a_i1),
    .derot_q1          (derot_a_q1),
    .segment_locked    (tag_segment_locked),
    .symbol_index      (filter_a_index),
    .cfg_window_lead   (cfg_window_lead),
    .tap_write_valid   (tap_a_write_valid),
    .tap_write_address (tap_a_write_address),
    .tap_write_data    (tap_a_write_data),
    .tap_write_ready   (tap_a_write_ready),
    .tap_bank_active   (tap_a_bank_active),
    .tap_swap_request  (tap_a_swap_request),
    .tap_swap_done     (tap_a_swap_done),
    .tap_read_valid    (tap_a_read_valid),
    .tap_read_word     (tap_a_read_word),
    .tap_read_data     (tap_a_read_data),
    .mf_out            (mf_a_out),
    .taps_swapped      (taps_a_swapped),
    .clear_done        (clear_a_done),
    .taps_bist_mode    (bist_mode),
    .taps_bist_request (bist_request),
    .taps_bist_write   (bist_write),
    .taps_bist_address (bist_address),
    .taps_bist_pattern (bist_pattern),
    .taps_bist_expect  (bist_expect),
    .taps_bist_clear   (bist_clear),
    .taps_bist_fail    (sram_fail[4])
  );

  matched_filter #(
    .BRANCH ("b")
  ) matched_filter_b (
    .clock             (core_clk),
    .reset_n           (datapath_rst_n),
    .test_enable       (scan_en),
    .slot_start        (slot_start),
    .slot_active       (slot_active),
    .slot_cycle        (slot_cycle),
    .derot_i0          (derot_b_i0),
    .derot_q0          (derot_b_q0),
    .derot_i1          (derot_b_i1),
    .derot_q1          (derot_b_q1),
    .segment_locked    (tag_segment_locked),
    .symbol_index      (filter_b_index),
    .cfg_window_lead   (cfg_window_lead),
    .tap_write_valid   (tap_b_write_valid),
    .tap_write_address (tap_b_write_address),
    .tap_write_data    (tap_b_write_data),
    .tap_write_ready   (tap_b_write_ready),
    .tap_bank_active   (tap_b_bank_active),
    .tap_swap_request  (tap_b_swap_request),
    .tap_swap_done     (tap_b_swap_done),
    .tap_read_valid    (tap_b_read_valid),
    .tap_read_word     (tap_b_read_word),
    .tap_read_data     (tap_b_read_data),
    .mf_out            (mf_b_out),
    .taps_swapped      (taps_b_swapped),
    .clear_done        (clear_b_done),
    .taps_bist_mode    (bist_mode),
    .taps_bist_request (bist_request),
    .taps_bist_write   (bist_write),
    .taps_bist_address (bist_address),
    .taps_bist_pattern (bist_pattern),
    .taps_bist_expect  (bist_expect),
    .taps_bist_clear   (bist_clear),
    .taps_bist_fail    (sram_fail[5])
  );

  branch_delay delay_line_a (
    .clock       (core_clk),
    .reset_n     (datapath_rst_n),
    .test_enable (scan_en),
    .slot_active (slot_active),
    .slot_cycle  (slot_cycle),
    .filter_out  (mf_a_out),
    .delay       (delay_a),
    .delayed     (mf_a_delayed)
  );

  branch_delay delay_line_b (
    .clock       (core_clk),
    .reset_n     (datapath_rst_n),
    .test_enable (scan_en),
    .slot_active (slot_active),
    .slot_cycle  (slot_cycle),
    .filter_out  (mf_b_out),
    .delay       (delay_b),
    .delayed     (mf_b_delayed)
  );

  branch_combiner combiner (
    .clock                (core_clk),
    .reset_n              (datapath_rst_n),
    .slot_active          (slot_active),
    .slot_cycle           (slot_cycle),
    .cfg_window_lead      (cfg_window_lead),
    .segment_locked       (tag_segment_locked),
    .symbol_index         (tag_symbol_index),
    .field_sync_segment   (tag_field_sync_segment),
    .relock               (tag_relock),
    .mf_a_out             (mf_a_delayed),
    .mf_b_out             (mf_b_delayed),
    .taps_swapped         (taps_switched),
    .faded_a              (faded_a),
    .faded_b              (faded_b),
    .hold_a               (hold_a),
    .hold_b               (hold_b),
    .factor_a             (factor_a),
    .factor_b             (factor_b),
    .u                    (u),
    .u_segment_locked     (u_segment_locked),
    .u_symbol_index       (u_symbol_index),
    .u_field_sync_segment (u_field_sync_segment),
    .u_relock             (u_relock),
    .u_taps_swapped       (u_taps_swapped)
  );

  // equalization
  equalizer #(
    .FEEDBACK_TAPS (FEEDBACK_TAPS)
  ) equalizer (
    .clock                (core_clk),
    .reset_n              (datapath_rst_n),
    .slot_active          (slot_active),
    .slot_cycle           (slot_cycle),
    .u                    (u),
    .u_segment_locked     (u_segment_locked),
    .u_symbol_index       (u_symbol_index),
    .u_field_sync_segment (u_field_sync_segment),
    .u_relock             (u_relock),
    .u_taps_swapped       (u_taps_swapped),
    .ff_rescale           (ff_rescale),
    .cfg_ff_step          (cfg_ff_step),
    .cfg_fb_step          (cfg_fb_step),
    .cfg_adapt_enable     (cfg_adapt_enable),
    .cfg_training_enable  (cfg_training_enable),
    .symbol_strobe        (symbol_strobe),
    .symbol_soft          (symbol_soft),
    .symbol_sync          (symbol_sync),
    .error_power          (error_power),
    .clear_done           (clear_equalizer_done),
    .bist_mode            (bist_mode),
    .bist_request         (bist_request),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_pattern         (bist_pattern),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear),
    .bist_fail            (coef_fail)
  );

  // unbuilt coefficient memories read as passing
  assign sram_fail[10:6] = 5'(coef_fail);

  // symbol bus
  symbol_output symbols (
    .core_clk       (core_clk),
    .datapath_rst_n (datapath_rst_n),
    .adc_clock      (adc_clock),
    .capture_rst_n  (capture_rst_n),
    .test_mode      (test_mode),
    .symbol_strobe  (symbol_strobe),
    .symbol_soft    (symbol_soft),
    .symbol_sync    (symbol_sync),
    .sym_data       (functional_sym_data),
    .sym_valid      (functional_sym_valid),
    .sym_sync       (functional_sym_sync)
  );

  // memory test
  memory_bist bist (
    .clock         (core_clk),
    .reset_n       (core_rst_n),
    .scan_enable   (scan_en),
    .bist_en       (bist_en),
    .bist_mode     (bist_mode),
    .bist_request  (bist_request),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .sram_fail     (sram_fail),
    .bist_done     (bist_done_out),
    .bist_fail     (bist_fail_out),
    .bist_fail_map (bist_fail_map)
  );

  assign bist_done = bist_done_out;
  assign bist_fail = bist_fail_out;
  assign vcxo_pwm = pwm_out;

  // scan chain outputs share the symbol pins in test mode
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    scan_output_mux data_mux (
      .functional (functional_sym_data[bit_index]),
      .test_mode  (test_mode),
      .pin        (sym_data[bit_index])
    );
  end

  assign sym_valid = functional_sym_valid & ~test_mode;
  assign sym_sync = functional_sym_sync & ~test_mode;

endmodule
