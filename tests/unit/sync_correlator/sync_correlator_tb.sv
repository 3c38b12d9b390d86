module sync_correlator_tb;

  localparam int MAX_SLOTS = 32768;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        slot_active = 1'b0;
  logic [3:0]  slot_cycle = '0;
  logic [9:0]  derot_i0 = '0;
  logic [9:0]  derot_q0 = '0;
  logic [9:0]  derot_i1 = '0;
  logic [9:0]  derot_q1 = '0;
  logic        store_freeze = 1'b0;
  logic        reestimation_busy = 1'b0;
  logic [7:0]  cfg_reference_lag = '0;
  logic [4:0]  cfg_window_lead = '0;
  logic [3:0]  cfg_noise_margin = '0;
  logic [3:0]  cfg_window_threshold = '0;
  logic        estimate_ready;
  logic [7:0]  peak_lag;
  logic [15:0] peak_power;
  logic [15:0] noise_power;
  logic [7:0]  window_offset;
  logic [7:0]  window_clamps;
  logic [5:0]  path_offset;
  logic        estimate_read = 1'b0;
  logic [7:0]  estimate_address = '0;
  logic [63:0] estimate_data;
  logic        span_bist_fail;
  logic        lag_bist_fail;

  logic [71:0] slots [MAX_SLOTS];
  int          slot_count;
  int          cycle = 0;
  int          output_file;
  logic [15:0] random = 16'hace1;
  int          burst = 0;
  int          sweep = -1;
  logic        ready_before = 1'b0;
  logic        pending_valid [5];
  logic [7:0]  pending_address [5];
  int          pending_cycle [5];

  sync_correlator dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (1'b0),
    .slot_active       (slot_active),
    .slot_cycle        (slot_cycle),
    .derot_i0          (derot_i0),
    .derot_q0          (derot_q0),
    .derot_i1          (derot_i1),
    .derot_q1          (derot_q1),
    .store_freeze      (store_freeze),
    .reestimation_busy (reestimation_busy),
    .cfg_reference_lag (cfg_reference_lag),
    .cfg_window_lead   (cfg_window_lead),
    .cfg_noise_margin  (cfg_noise_margin),
    .cfg_window_threshold (cfg_window_threshold),
    .estimate_ready    (estimate_ready),
    .peak_lag          (peak_lag),
    .peak_power        (peak_power),
    .noise_power       (noise_power),
    .window_offset     (window_offset),
    .window_clamps     (window_clamps),
    .path_offset       (path_offset),
    .estimate_read     (estimate_read),
    .estimate_address  (estimate_address),
    .estimate_data     (estimate_data),
    .span_bist_mode    (1'b0),
    .span_bist_request (1'b0),
    .span_bist_write   (1'b0),
    .span_bist_address (8'd0),
    .span_bist_pattern (1'b0),
    .span_bist_expect  (1'b0),
    .span_bist_clear   (1'b0),
    .span_bist_fail    (span_bist_fail),
    .lag_bist_mode     (1'b0),
    .lag_bist_request  (1'b0),
    .lag_bist_write    (1'b0),
    .lag_bist_address  (8'd0),
    .lag_bist_pattern  (1'b0),
    .lag_bist_expect   (1'b0),
    .lag_bist_clear    (1'b0),
    .lag_bist_fail     (lag_bist_fail)
  );

  always #5 clock = !clock;

  // slot driver, cycle 0 is the first cycle of the first slot
  initial begin
    string slot_path;
    string output_path;
    if (!$value$plusargs("slots=%s", slot_path)) begin
      $fatal(1, "no slot file");
    end
    if (!$value$plusargs("output=%s", output_path)) begin
      $fatal(1, "no output file");
    end
    if (!$value$plusargs("count=%d", slot_count) || (slot_count > MAX_SLOTS)) begin
      $fatal(1, "no slot count");
    end
    $readmemh(slot_path, slots, 0, slot_count - 1);
    output_file = $fopen(output_path, "w");
    for (int index = 0; index < 5; index++) begin
      pending_valid[index] = 1'b0;
    end
    // inputs change on the falling edge, away from the sampling edge
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);
    for (int slot = 0; slot < slot_count; slot++) begin
      cfg_reference_lag = slots[slot][71:64];
      cfg_window_lead = slots[slot][60:56];
      cfg_noise_margin = slots[slot][51:48];
      cfg_window_threshold = slots[slot][55:52];
      store_freeze = slots[slot][45];
      reestimation_busy = slots[slot][44];
      derot_i0 = slots[slot][39:30];
      derot_q0 = slots[slot][29:20];
      derot_i1 = slots[slot][19:10];
      derot_q1 = slots[slot][9:0];
      for (int step = 0; step < 12; step++) begin
        slot_active = 1'b1;
        slot_cycle = 4'(step);
        @(negedge clock);
      end
      slot_active = 1'b0;
      slot_cycle = '0;
      for (int idle = 0; idle < int'(slots[slot][43:40]); idle++) begin
        @(negedge clock);
      end
    end
    $fwrite(output_file, "end %0d\n", cycle);
    $fclose(output_file);
    $finish;
  end

  // cycle count, estimate events and read-port traffic
  always @(posedge clock) begin
    if (reset_n && (slot_active || (cycle > 0))) begin
      cycle <= cycle + 1;
    end
  end

  always @(posedge clock) begin
    if (reset_n) begin
      if (estimate_ready && !ready_before) begin
        $fwrite(output_file, "ready %0d %0d %0d %0d %0d %0d %0d\n", cycle, peak_lag, peak_power, noise_power,
                $signed(window_offset), window_clamps, $signed(path_offset));
        sweep <= 64;
      end
      if (!estimate_ready && ready_before) begin
        $fwrite(output_file, "busy %0d\n", cycle);
      end
      ready_before <= estimate_ready;

      random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};

      // bursts of up to 16 reads with one free cycle between them, none in the cycle of a freeze, as the weight
      // generator keeps that cycle free
      if (store_freeze && slot_active && (slot_cycle >= 4'd10)) begin
        estimate_read <= 1'b0;
      end else if (burst > 0) begin
        estimate_read <= 1'b1;
        if ((sweep >= 64) && (sweep <= 192)) begin
          estimate_address <= 8'(sweep);
          sweep <= sweep + 1;
        end else begin
          estimate_address <= 8'd64 + 8'(random[6:0]) + 8'(random[7]);
        end
        burst <= burst - 1;
      end else begin
        estimate_read <= 1'b0;
        if (random[3:0] == 4'd0) begin
          burst <= 1 + int'(random[11:8]);
        end else if ((sweep >= 64) && (sweep <= 192)) begin
          burst <= 16;
        end
      end

      // data returns four cycles after the request
      if (estimate_read && estimate_ready) begin
        pending_valid[0] <= 1'b1;
      end else begin
        pending_valid[0] <= 1'b0;
      end
      pending_address[0] <= estimate_address;
      pending_cycle[0] <= cycle;
      for (int index = 1; index < 5; index++) begin
        pending_valid[index] <= pending_valid[index - 1];
        pending_address[index] <= pending_address[index - 1];
        pending_cycle[index] <= pending_cycle[index - 1];
      end
      if (pending_valid[3]) begin
        $fwrite(output_file, "read %0d %0d %016x\n", pending_cycle[3], pending_address[3], estimate_data);
      end
    end
  end

endmodule
