module sync_correlator #(
  parameter string BRANCH = "a"
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic [9:0]  derot_i0,
  input  logic [9:0]  derot_q0,
  input  logic [9:0]  derot_i1,
  input  logic [9:0]  derot_q1,
  input  logic        store_freeze,
  input  logic        reestimation_busy,
  input  logic [7:0]  cfg_reference_lag,
  input  logic [4:0]  cfg_window_lead,
  input  logic [3:0]  cfg_noise_margin,
  input  logic [3:0]  cfg_window_threshold,

  output logic        estimate_ready,
  output logic [7:0]  peak_lag,
  output logic [15:0] peak_power,
  output logic [15:0] noise_power,
  output logic [7:0]  window_offset,
  output logic [7:0]  window_clamps,
  output logic [5:0]  path_offset,
  input  logic        estimate_read,
  input  logic [7:0]  estimate_address,
  output logic [63:0] estimate_data,

  input  logic        span_bist_mode,
  input  logic        span_bist_request,
  input  logic        span_bist_write,
  input  logic [7:0]  span_bist_address,
  input  logic        span_bist_pattern,
  input  logic        span_bist_expect,
  input  logic        span_bist_clear,
  output logic        span_bist_fail,
  input  logic        lag_bist_mode,
  input  logic        lag_bist_request,
  input  logic        lag_bist_write,
  input  logic [7:0]  lag_bist_address,
  input  logic        lag_bist_pattern,
  input  logic        lag_bist_expect,
  input  logic        lag_bist_clear,
  output logic        lag_bist_fail
);

  logic        gated_clock;
  logic        frozen;
  logic        flush_done;
  logic        estimate_done;
  logic [8:0]  oldest_word;
  logic        oldest_half;
  logic [7:0]  held_reference_lag;
  logic [4:0]  held_window_lead;
  logic [3:0]  held_noise_margin;
  logic [3:0]  held_window_threshold;

  logic        port_request;
  logic [7:0]  port_address;

  logic        store_span_request;
  logic        store_lag_request;
  logic        store_write;
  logic [7:0]  store_address;
  logic [63:0] store_write_data;

  logic        engine_start;
  logic        engine_span_request;
  logic        engine_lag_request;
  logic        engine_lag_write;
  logic [7:0]  engine_address;
  logic [63:0] engine_write_data;
  logic        lag_free_ahead;
  logic [7:0]  result_words;
  logic        finished;

  logic        statistics_lag_request;
  logic        statistics_lag_write;
  logic [7:0]  statistics_address;
  logic [63:0] statistics_write_data;

  logic        span_request;
  logic        span_write;
  logic [7:0]  span_address;
  logic [63:0] span_read_data;
  logic        lag_request;
  logic        lag_write;
  logic [7:0]  lag_address;
  logic [63:0] lag_write_data;
  logic [63:0] lag_read_data;

  // read port, one register ahead of the memory for a latency of four
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_request <= 1'b0;
      port_address <= '0;
    end else begin
      port_request <= estimate_read && estimate_ready;
      port_address <= estimate_address;
    end
  end

  assign estimate_data = lag_read_data;

  sample_store store (
    .clock              (clock),
    .reset_n            (reset_n),
    .slot_active        (slot_active),
    .slot_cycle         (slot_cycle),
    .derot_i0           (derot_i0),
    .derot_q0           (derot_q0),
    .derot_i1           (derot_i1),
    .derot_q1           (derot_q1),
    .store_freeze       (store_freeze),
    .reestimation_busy  (reestimation_busy),
    .cfg_reference_lag  (cfg_reference_lag),
    .cfg_window_lead    (cfg_window_lead),
    .cfg_noise_margin   (cfg_noise_margin),
    .cfg_window_threshold (cfg_window_threshold),
    .lag_port_busy      (port_request),
    .estimate_done      (estimate_done),
    .frozen             (frozen),
    .flush_done         (flush_done),
    .estimate_ready     (estimate_ready),
    .oldest_word        (oldest_word),
    .oldest_half        (oldest_half),
    .held_reference_lag (held_reference_lag),
    .held_window_lead   (held_window_lead),
    .held_noise_margin  (held_noise_margin),
    .held_window_threshold (held_window_threshold),
    .span_request       (store_span_request),
    .lag_request        (store_lag_request),
    .write              (store_write),
    .address            (store_address),
    .write_data         (store_write_data),
    .span_read_data     (span_read_data),
    .lag_read_data      (lag_read_data)
  );

  // the estimate logic runs only between an accepted freeze and the end of its estimate
  clock_gate estimate_clock_gate (
    .clock_in    (clock),
    .enable      (frozen),
    .test_enable (test_enable),
    .clock_out   (gated_clock)
  );

  correlation_engine engine (
    .clock          (gated_clock),
    .reset_n        (reset_n),
    .frozen         (frozen),
    .flush_done     (flush_done),
    .oldest_word    (oldest_word),
    .oldest_half    (oldest_half),
    .estimate_done  (estimate_done),
    .start          (engine_start),
    .span_request   (engine_span_request),
    .lag_request    (engine_lag_request),
    .lag_write      (engine_lag_write),
    .address        (engine_address),
    .write_data     (engine_write_data),
    .span_read_data (span_read_data),
    .lag_read_data  (lag_read_data),
    .lag_free_ahead (lag_free_ahead),
    .result_words   (result_words),
    .finished       (finished)
  );

  estimate_statistics statistics (
    .clock          (gated_clock),
    .reset_n        (reset_n),
    .start          (engine_start),
    .result_words   (result_words),
    .lag_free_ahead (lag_free_ahead),
    .finished       (finished),
    .reference_lag  (held_reference_lag),
    .window_lead    (held_window_lead),
    .noise_margin   (held_noise_margin),
    .window_threshold (held_window_threshold),
    .lag_request    (statistics_lag_request),
    .lag_write      (statistics_lag_write),
    .address        (statistics_address),
    .write_data     (statistics_write_data),
    .lag_read_data  (lag_read_data),
    .estimate_done  (estimate_done),
    .peak_lag       (peak_lag),
    .peak_power     (peak_power),
    .noise_power    (noise_power),
    .window_offset  (window_offset),
    .window_clamps  (window_clamps),
    .path_offset    (path_offset)
  );

  // Users of each memory never overlap except the read port and the store, and the store waits for the port.
  assign span_request = store_span_request || engine_span_request;
  assign span_write = store_span_request && store_write;
  assign span_address = store_span_request ? store_address : engine_address;

  assign lag_request = port_request || store_lag_request || engine_lag_request || statistics_lag_request;
  assign lag_write = (store_lag_request && store_write) || (engine_lag_request && engine_lag_write) ||
    statistics_lag_write;

  always_comb begin
    if (port_request) begin
      lag_address = port_address;
    end else if (store_lag_request) begin
      lag_address = store_address;
    end else if (engine_lag_request) begin
      lag_address = engine_address;
    end else begin
      lag_address = statistics_address;
    end
  end

  // The engine is the default writer, so that its state decode stays off the 64 data selects. The statistics
  // never use the memory while the engine does.
  always_comb begin
    if (store_lag_request) begin
      lag_write_data = store_write_data;
    end else if (statistics_lag_write) begin
      lag_write_data = statistics_write_data;
    end else begin
      lag_write_data = engine_write_data;
    end
  end

  // the memories carry the branch in their instance names, which the floorplan looks up
  if (BRANCH == "a") begin : g_branch_a
    sram_1p_256x64 corr_a_span (
      .clock        (clock),
      .reset_n      (reset_n),
      .request      (span_request),
      .write        (span_write),
      .address      (span_address),
      .write_data   (store_write_data),
      .read_data    (span_read_data),
      .bist_mode    (span_bist_mode),
      .bist_request (span_bist_request),
      .bist_write   (span_bist_write),
      .bist_address (span_bist_address),
      .bist_pattern (span_bist_pattern),
      .bist_expect  (span_bist_expect),
      .bist_clear   (span_bist_clear),
      .bist_fail    (span_bist_fail)
    );

    sram_1p_256x64 corr_a_lag (
      .clock        (clock),
      .reset_n      (reset_n),
      .request      (lag_request),
      .write        (lag_write),
      .address      (lag_address),
      .write_data   (lag_write_data),
      .read_data    (lag_read_data),
      .bist_mode    (lag_bist_mode),
      .bist_request (lag_bist_request),
      .bist_write   (lag_bist_write),
      .bist_address (lag_bist_address),
      .bist_pattern (lag_bist_pattern),
      .bist_expect  (lag_bist_expect),
      .bist_clear   (lag_bist_clear),
      .bist_fail    (lag_bist_fail)
    );
  end else begin : g_branch_b
    sram_1p_256x64 corr_b_span (
      .clock        (clock),
      .reset_n      (reset_n),
      .request      (span_request),
      .write        (span_write),
      .address      (span_address),
      .write_data   (store_write_data),
      .read_data    (span_read_data),
      .bist_mode    (span_bist_mode),
      .bist_request (span_bist_request),
      .bist_write   (span_bist_write),
      .bist_address (span_bist_address),
      .bist_pattern (span_bist_pattern),
      .bist_expect  (span_bist_expect),
      .bist_clear   (span_bist_clear),
      .bist_fail    (span_bist_fail)
    );

    sram_1p_256x64 corr_b_lag (
      .clock        (clock),
      .reset_n      (reset_n),
      .request      (lag_request),
      .write        (lag_write),
      .address      (lag_address),
      .write_data   (lag_write_data),
      .read_data    (lag_read_data),
      .bist_mode    (lag_bist_mode),
      .bist_request (lag_bist_request),
      .bist_write   (lag_bist_write),
      .bist_address (lag_bist_address),
      .bist_pattern (lag_bist_pattern),
      .bist_expect  (lag_bist_expect),
      .bist_clear   (lag_bist_clear),
      .bist_fail    (lag_bist_fail)
    );
  end

endmodule
