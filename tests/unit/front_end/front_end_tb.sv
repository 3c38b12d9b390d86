`timescale 1ps / 1ps

module front_end_tb;

  localparam int CORE_PERIOD = 7286;
  localparam int MAX_LINES = 80000;

  logic        core_clk;
  logic        adc_clk;
  logic        rst_n;
  logic        clear_done;
  logic        force_relock;
  logic        adc_running;
  logic [9:0]  adc_a_data;
  logic [9:0]  adc_b_data;
  logic [39:0] lines [MAX_LINES];
  logic [15:0] weight_events [MAX_LINES];
  logic        freeze_accepted;
  logic        estimate_swapped;
  logic [5:0]  path_offset_a;
  logic [5:0]  path_offset_b;

  logic        core_rst_n;
  logic        datapath_rst_n;
  logic        capture_rst_n;

  logic [9:0]  sample_a_i;
  logic [9:0]  sample_a_q;
  logic [9:0]  sample_b_i;
  logic [9:0]  sample_b_q;
  logic [3:0]  count_a;
  logic [3:0]  count_b;
  logic        sample_read;
  logic        slot_start;
  logic        slot_active;
  logic [3:0]  slot_cycle;
  logic        port_open;
  logic [9:0]  raw_a_i0;
  logic [9:0]  raw_a_q0;
  logic [9:0]  raw_a_i1;
  logic [9:0]  raw_a_q1;
  logic [9:0]  raw_b_i0;
  logic [9:0]  raw_b_q0;
  logic [9:0]  raw_b_i1;
  logic [9:0]  raw_b_q1;
  logic [8:0]  trig_magnitude;
  logic        trig_negative;
  logic [27:0] frequency;
  logic [1:0]  phase_turn;
  logic        frame_turned;
  logic        pairing_slip;
  logic [9:0]  derot_a_i0;
  logic [9:0]  derot_a_q0;
  logic [9:0]  derot_a_i1;
  logic [9:0]  derot_a_q1;
  logic [9:0]  derot_b_i0;
  logic [9:0]  derot_b_q0;
  logic [9:0]  derot_b_i1;
  logic [9:0]  derot_b_q1;
  logic        tag_segment_locked;
  logic [9:0]  tag_symbol_index;
  logic        tag_field_sync_segment;
  logic        tag_store_freeze;
  logic        tag_relock;
  logic        segment_locked;
  logic        field_locked;
  logic [7:0]  relock_count;
  logic        carrier_locked;
  logic        acquisition_branch;
  logic        faded_a;
  logic        faded_b;
  logic [15:0] nco_frequency;
  logic [15:0] pwm_duty;
  logic        vcxo_pwm;
  logic        faded_a_before;
  logic        faded_b_before;

  logic [7:0]  cfg_reference_lag;
  logic [8:0]  cfg_field_segments;
  logic [15:0] cfg_segment_threshold;
  logic [15:0] cfg_field_threshold;
  logic [3:0]  cfg_lock_count;
  logic [15:0] cfg_loop_gains;

  integer adc_period;
  integer line_count;
  integer force_slot;
  integer slot_number;
  integer log_file;
  integer pwm_high;
  integer pwm_cycles;
  string  adc_path;
  string  log_path;
  string  events_path;

  // resets as the chip's clock and reset control builds them
  reset_synchronizer core_reset (
    .clock       (core_clk),
    .reset_in_n  (rst_n),
    .bypass      (1'b0),
    .reset_out_n (core_rst_n)
  );

  reset_synchronizer datapath_reset (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .bypass      (1'b0),
    .reset_out_n (datapath_rst_n)
  );

  reset_synchronizer capture_reset (
    .clock       (adc_clk),
    .reset_in_n  (rst_n),
    .bypass      (1'b0),
    .reset_out_n (capture_rst_n)
  );

  adc_capture capture_a (
    .adc_clock     (adc_clk),
    .capture_rst_n (capture_rst_n),
    .adc_data      (adc_a_data),
    .clock         (core_clk),
    .reset_n       (datapath_rst_n),
    .test_mode     (1'b0),
    .port_open     (port_open),
    .sample_read   (sample_read),
    .sample_i      (sample_a_i),
    .sample_q      (sample_a_q),
    .sample_count  (count_a)
  );

  adc_capture capture_b (
    .adc_clock     (adc_clk),
    .capture_rst_n (capture_rst_n),
    .adc_data      (adc_b_data),
    .clock         (core_clk),
    .reset_n       (datapath_rst_n),
    .test_mode     (1'b0),
    .port_open     (port_open),
    .sample_read   (sample_read),
    .sample_i      (sample_b_i),
    .sample_q      (sample_b_q),
    .sample_count  (count_b)
  );

  slot_sequencer sequencer (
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
    .path_offset_a          (path_offset_a),
    .path_offset_b          (path_offset_b),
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
    .vcxo_pwm               (vcxo_pwm)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // the adc clock stops after the edge that writes the last sample
  initial begin
    adc_clk = 1'b0;
    adc_running = 1'b1;
    adc_period = 46468;
    void'($value$plusargs("adc_period=%d", adc_period));
    #(adc_period / 3);
    while (adc_running) begin
      #(adc_period / 2) adc_clk = 1'b1;
      #(adc_period - adc_period / 2) adc_clk = 1'b0;
    end
  end

  // ddr samples: I before the rising edge, Q before the falling edge, line 0 at edge 1 after rst_n
  initial begin
    adc_a_data = '0;
    adc_b_data = '0;
    @(posedge rst_n);
    for (int line = 0; line < line_count; line++) begin
      @(negedge adc_clk);
      #(adc_period / 4);
      adc_a_data = lines[line][39:30];
      adc_b_data = lines[line][19:10];
      @(posedge adc_clk);
      #(adc_period / 4);
      adc_a_data = lines[line][29:20];
      adc_b_data = lines[line][9:0];
    end
    @(posedge adc_clk);
    adc_running = 1'b0;
  end

  // weight generator strobes in cycle 11 of a slot and the correlators' path offsets from the end of that slot, from
  // the events file
  assign freeze_accepted = slot_active && slot_cycle == 4'd11 && weight_events[slot_number][13];
  assign estimate_swapped = slot_active && slot_cycle == 4'd11 && weight_events[slot_number][12];

  always @(posedge core_clk) begin
    if (slot_active && slot_cycle == 4'd11) begin
      path_offset_a <= weight_events[slot_number][11:6];
      path_offset_b <= weight_events[slot_number][5:0];
    end
  end

  // slot log: outputs presented in each slot, the slip request of the slot, and the status
  always @(posedge core_clk) begin
    if (slot_active && slot_cycle == 4'd0) begin
      $fwrite(log_file, "slot %0d %h %h %h %h %h %h %h %h %0d %0d %0d %0d %0d\n", slot_number,
              derot_a_i0, derot_a_q0, derot_a_i1, derot_a_q1, derot_b_i0, derot_b_q0, derot_b_i1, derot_b_q1,
              tag_segment_locked, tag_symbol_index, tag_field_sync_segment, tag_store_freeze, tag_relock);
    end
    if (slot_active && slot_cycle == 4'd11) begin
      $fwrite(log_file, "slip %0d %0d %0d %0d %0d\n", slot_number, pairing_slip, faded_a, faded_b, frame_turned);
      slot_number <= slot_number + 1;
    end
    if (slot_active && slot_cycle == 4'd5 && slot_number == force_slot) begin
      force_relock <= 1'b1;
    end else begin
      force_relock <= 1'b0;
    end
    // the fade flags are registered in cycle 0, so both change together and only into cycle 1
    faded_a_before <= faded_a;
    faded_b_before <= faded_b;
    if ((faded_a !== faded_a_before || faded_b !== faded_b_before) && slot_cycle != 4'd1 && datapath_rst_n) begin
      $fwrite(log_file, "flags %0d %0d %0d %0d\n", slot_number, slot_cycle, faded_a, faded_b);
    end
    if (datapath_rst_n) begin
      pwm_cycles <= pwm_cycles + 1;
      pwm_high <= pwm_high + (vcxo_pwm ? 1 : 0);
    end
  end

  initial begin
    slot_number = 0;
    faded_a_before = 1'b0;
    faded_b_before = 1'b0;
    pwm_high = 0;
    pwm_cycles = 0;
    force_relock = 1'b0;
    clear_done = 1'b0;
    rst_n = 1'b0;
    cfg_reference_lag = 8'd64;
    cfg_field_segments = 9'd313;
    cfg_segment_threshold = 16'd400;
    cfg_field_threshold = 16'd48;
    cfg_lock_count = 4'd4;
    cfg_loop_gains = 16'h86f4;
    force_slot = -1;
    path_offset_a = '0;
    path_offset_b = '0;
    for (int slot = 0; slot < MAX_LINES; slot++) begin
      weight_events[slot] = 16'h0000;
    end
    if ($value$plusargs("events=%s", events_path)) begin
      $readmemh(events_path, weight_events);
    end
    if (!$value$plusargs("adc=%s", adc_path)) begin
      $fatal(1, "no +adc file");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log file");
    end
    if (!$value$plusargs("lines=%d", line_count)) begin
      $fatal(1, "no +lines count");
    end
    void'($value$plusargs("field_segments=%d", cfg_field_segments));
    void'($value$plusargs("reference_lag=%d", cfg_reference_lag));
    void'($value$plusargs("segment_threshold=%d", cfg_segment_threshold));
    void'($value$plusargs("field_threshold=%d", cfg_field_threshold));
    void'($value$plusargs("lock_count=%d", cfg_lock_count));
    void'($value$plusargs("loop_gains=%d", cfg_loop_gains));
    void'($value$plusargs("force_slot=%d", force_slot));
    $readmemh(adc_path, lines);
    log_file = $fopen(log_path, "w");

    // release just after a rising edge, so that the next rising edge is edge 1
    #(5 * CORE_PERIOD);
    @(posedge adc_clk);
    #1000;
    rst_n = 1'b1;

    // the post-reset clear of the other units ends some cycles later
    repeat (40) @(posedge core_clk);
    clear_done = 1'b1;

    // run until every line is in and the last slots are out
    wait (!adc_running);
    repeat (200) @(posedge core_clk);
    $fwrite(log_file, "status %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", segment_locked, field_locked, relock_count,
            nco_frequency, pwm_duty, carrier_locked, acquisition_branch, pwm_high, pwm_cycles);
    $fclose(log_file);
    $finish;
  end

endmodule
