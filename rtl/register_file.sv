module register_file (
  input  logic        clock,
  input  logic        reset_n,

  output logic        core_ready,
  input  logic        write_toggle,
  input  logic [6:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        write_discarded,
  input  logic        read_toggle,
  input  logic [6:0]  read_address,
  output logic        read_acknowledge,
  output logic [15:0] read_data,

  output logic        soft_reset_core,
  output logic        soft_reset_capture,
  output logic        force_relock,
  output logic        cfg_training_enable,
  output logic        cfg_adapt_enable,
  output logic [7:0]  cfg_reference_lag,
  output logic [4:0]  cfg_window_lead,
  output logic [1:0]  cfg_swap_boundary,
  output logic [8:0]  cfg_field_segments,
  output logic [15:0] cfg_segment_threshold,
  output logic [15:0] cfg_field_threshold,
  output logic [3:0]  cfg_lock_count,
  output logic [15:0] cfg_loop_gains,
  output logic [7:0]  cfg_ff_step,
  output logic [7:0]  cfg_fb_step,
  output logic [3:0]  cfg_noise_margin,
  output logic [3:0]  cfg_window_threshold,

  input  logic        segment_locked,
  input  logic        field_locked,
  input  logic        carrier_locked,
  input  logic        acquisition_branch,
  input  logic        clear_done,
  input  logic        port_open,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [10:0] bist_fail_map,
  input  logic [7:0]  relock_count,
  input  logic [7:0]  skipped_field_syncs,
  input  logic [7:0]  swap_count,
  input  logic [2:0]  swap_boundary_last,
  input  logic [2:0]  swap_boundary_worst,
  input  logic [7:0]  swap_late_count,
  input  logic [15:0] peak_a_power,
  input  logic [15:0] peak_b_power,
  input  logic [15:0] noise_a_power,
  input  logic [15:0] noise_b_power,
  input  logic [7:0]  peak_a_lag,
  input  logic [7:0]  peak_b_lag,
  input  logic [15:0] window_offsets,
  input  logic [15:0] window_clamps,
  input  logic [7:0]  window_moves,
  input  logic [15:0] error_power,
  input  logic [15:0] nco_frequency,
  input  logic [15:0] pwm_duty
);

  // register map
  localparam logic [6:0] ID                  = 7'h00;
  localparam logic [6:0] CONTROL             = 7'h01;
  localparam logic [6:0] STATUS              = 7'h02;
  localparam logic [6:0] BIST_FAIL_MAP       = 7'h03;
  localparam logic [6:0] REFERENCE_LAG       = 7'h10;
  localparam logic [6:0] WINDOW_LEAD         = 7'h11;
  localparam logic [6:0] SWAP_BOUNDARY       = 7'h12;
  localparam logic [6:0] FIELD_SEGMENTS      = 7'h13;
  localparam logic [6:0] SEGMENT_THRESHOLD   = 7'h14;
  localparam logic [6:0] FIELD_THRESHOLD     = 7'h15;
  localparam logic [6:0] LOCK_COUNT          = 7'h16;
  localparam logic [6:0] LOOP_GAINS          = 7'h17;
  localparam logic [6:0] FF_STEP             = 7'h18;
  localparam logic [6:0] FB_STEP             = 7'h19;
  localparam logic [6:0] NOISE_MARGIN        = 7'h1A;
  localparam logic [6:0] WINDOW_THRESHOLD    = 7'h1B;
  localparam logic [6:0] RELOCK_COUNT        = 7'h20;
  localparam logic [6:0] SKIPPED_FIELD_SYNCS = 7'h21;
  localparam logic [6:0] SWAP_COUNT          = 7'h22;
  localparam logic [6:0] SWAP_BOUNDARY_LAST  = 7'h23;
  localparam logic [6:0] SWAP_BOUNDARY_WORST = 7'h24;
  localparam logic [6:0] SWAP_LATE_COUNT     = 7'h25;
  localparam logic [6:0] PEAK_A_POWER        = 7'h26;
  localparam logic [6:0] PEAK_B_POWER        = 7'h27;
  localparam logic [6:0] NOISE_A_POWER       = 7'h28;
  localparam logic [6:0] NOISE_B_POWER       = 7'h29;
  localparam logic [6:0] PEAK_A_LAG          = 7'h2A;
  localparam logic [6:0] PEAK_B_LAG          = 7'h2B;
  localparam logic [6:0] ERROR_POWER         = 7'h2C;
  localparam logic [6:0] NCO_FREQUENCY       = 7'h2D;
  localparam logic [6:0] PWM_DUTY            = 7'h2E;
  localparam logic [6:0] WINDOW_OFFSETS      = 7'h2F;
  localparam logic [6:0] WINDOW_CLAMPS       = 7'h30;
  localparam logic [6:0] WINDOW_MOVES        = 7'h31;

  localparam logic [15:0] CHIP_ID = 16'hDFE1;

  // reset values
  localparam logic [7:0]  REFERENCE_LAG_RESET     = 8'd64;
  localparam logic [4:0]  WINDOW_LEAD_RESET       = 5'd8;
  localparam logic [1:0]  SWAP_BOUNDARY_RESET     = 2'd2;
  localparam logic [8:0]  FIELD_SEGMENTS_RESET    = 9'd313;
  localparam logic [15:0] SEGMENT_THRESHOLD_RESET = 16'd400;
  localparam logic [15:0] FIELD_THRESHOLD_RESET   = 16'd48;
  localparam logic [3:0]  LOCK_COUNT_RESET        = 4'd4;
  localparam logic [15:0] LOOP_GAINS_RESET        = 16'h86F4;
  localparam logic [7:0]  FF_STEP_RESET           = 8'h8A;
  localparam logic [7:0]  FB_STEP_RESET           = 8'h8A;
  localparam logic [3:0]  NOISE_MARGIN_RESET      = 4'd5;
  localparam logic [3:0]  WINDOW_THRESHOLD_RESET  = 4'd5;

  logic        write_toggle_sync;
  logic        write_seen;
  logic        write_strobe;
  logic [6:0]  write_address_held;
  logic [15:0] write_data_held;
  logic        read_toggle_sync;
  logic        read_seen;
  logic        read_strobe;
  logic [6:0]  read_address_held;
  logic        discarded_sync;
  logic        discarded_seen;
  logic        discarded_event;
  logic        write_discarded_status;
  logic        write_control;
  logic        write_status;
  logic [63:0][15:0] read_values;
  logic [63:0]       read_select;
  logic              read_select_valid;
  logic [15:0]       read_value;

  // handshake from the spi domain
  synchronizer write_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_toggle),
    .data_out (write_toggle_sync)
  );

  synchronizer read_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (read_toggle),
    .data_out (read_toggle_sync)
  );

  synchronizer discarded_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (write_discarded),
    .data_out (discarded_sync)
  );

  // take held address and data when a toggle arrives
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_ready         <= 1'b0;
      write_seen         <= 1'b0;
      write_strobe       <= 1'b0;
      write_address_held <= '0;
      write_data_held    <= '0;
      read_seen          <= 1'b0;
      read_strobe        <= 1'b0;
      read_address_held  <= '0;
      discarded_seen     <= 1'b0;
    end else begin
      core_ready     <= 1'b1;
      write_seen     <= write_toggle_sync;
      write_strobe   <= write_toggle_sync ^ write_seen;
      read_seen      <= read_toggle_sync;
      read_strobe    <= read_toggle_sync ^ read_seen;
      discarded_seen <= discarded_sync;

      if (write_toggle_sync ^ write_seen) begin
        write_address_held <= write_address;
        write_data_held    <= write_data;
      end

      if (read_toggle_sync ^ read_seen) begin
        read_address_held <= read_address;
      end
    end
  end

  assign discarded_event = discarded_sync & ~discarded_seen;

  assign write_control = write_strobe & (write_address_held == CONTROL);
  assign write_status  = write_strobe & (write_address_held == STATUS);

  // control, force_relock clears itself after one cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      soft_reset_core     <= 1'b0;
      soft_reset_capture  <= 1'b0;
      force_relock        <= 1'b0;
      cfg_training_enable <= 1'b1;
      cfg_adapt_enable    <= 1'b1;
    end else begin
      force_relock <= write_control & write_data_held[2];

      if (write_control) begin
        soft_reset_core     <= write_data_held[0];
        soft_reset_capture  <= write_data_held[1];
        cfg_training_enable <= write_data_held[3];
        cfg_adapt_enable    <= write_data_held[4];
      end
    end
  end

  // a new discarded write outweighs a clear in the same cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_discarded_status <= 1'b0;
    end else begin
      write_discarded_status <= discarded_event | (write_discarded_status & ~(write_status & write_data_held[8]));
    end
  end

  // configuration
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_reference_lag     <= REFERENCE_LAG_RESET;
      cfg_window_lead       <= WINDOW_LEAD_RESET;
      cfg_swap_boundary     <= SWAP_BOUNDARY_RESET;
      cfg_field_segments    <= FIELD_SEGMENTS_RESET;
      cfg_segment_threshold <= SEGMENT_THRESHOLD_RESET;
      cfg_field_threshold   <= FIELD_THRESHOLD_RESET;
      cfg_lock_count        <= LOCK_COUNT_RESET;
      cfg_loop_gains        <= LOOP_GAINS_RESET;
      cfg_ff_step           <= FF_STEP_RESET;
      cfg_fb_step           <= FB_STEP_RESET;
      cfg_noise_margin      <= NOISE_MARGIN_RESET;
      cfg_window_threshold  <= WINDOW_THRESHOLD_RESET;
    end else if (write_strobe) begin
      case (write_address_held)
        REFERENCE_LAG:     cfg_reference_lag     <= write_data_held[7:0];
        WINDOW_LEAD:       cfg_window_lead       <= write_data_held[4:0];
        SWAP_BOUNDARY:     cfg_swap_boundary     <= write_data_held[1:0];
        FIELD_SEGMENTS:    cfg_field_segments    <= write_data_held[8:0];
        SEGMENT_THRESHOLD: cfg_segment_threshold <= write_data_held;
        FIELD_THRESHOLD:   cfg_field_threshold   <= write_data_held;
        LOCK_COUNT:        cfg_lock_count        <= write_data_held[3:0];
        LOOP_GAINS:        cfg_loop_gains        <= write_data_held;
        FF_STEP:           cfg_ff_step           <= write_data_held[7:0];
        FB_STEP:           cfg_fb_step           <= write_data_held[7:0];
        NOISE_MARGIN:      cfg_noise_margin      <= write_data_held[3:0];
        WINDOW_THRESHOLD:  cfg_window_threshold  <= write_data_held[3:0];
        default:           ;
      endcase
    end
  end

  // read multiplexer, a registered one-hot select ahead of an and-or
  // The registers lie across the chip, so the address is decoded in the cycle of the strobe and the data are taken
  // one cycle later. The extra cycle leaves the read well inside the frame's turnaround.
  always_comb begin
    read_values = '0;
    read_values[ID[5:0]]                  = CHIP_ID;
    read_values[CONTROL[5:0]]             = {11'd0, cfg_adapt_enable, cfg_training_enable, 1'b0, soft_reset_capture,
                                             soft_reset_core};
    read_values[STATUS[5:0]]              = {7'd0, write_discarded_status, acquisition_branch, carrier_locked,
                                             bist_fail, bist_done, port_open, clear_done, field_locked,
                                             segment_locked};
    read_values[BIST_FAIL_MAP[5:0]]       = {5'd0, bist_fail_map};
    read_values[REFERENCE_LAG[5:0]]       = {8'd0, cfg_reference_lag};
    read_values[WINDOW_LEAD[5:0]]         = {11'd0, cfg_window_lead};
    read_values[SWAP_BOUNDARY[5:0]]       = {14'd0, cfg_swap_boundary};
    read_values[FIELD_SEGMENTS[5:0]]      = {7'd0, cfg_field_segments};
    read_values[SEGMENT_THRESHOLD[5:0]]   = cfg_segment_threshold;
    read_values[FIELD_THRESHOLD[5:0]]     = cfg_field_threshold;
    read_values[LOCK_COUNT[5:0]]          = {12'd0, cfg_lock_count};
    read_values[LOOP_GAINS[5:0]]          = cfg_loop_gains;
    read_values[FF_STEP[5:0]]             = {8'd0, cfg_ff_step};
    read_values[FB_STEP[5:0]]             = {8'd0, cfg_fb_step};
    read_values[NOISE_MARGIN[5:0]]        = {12'd0, cfg_noise_margin};
    read_values[WINDOW_THRESHOLD[5:0]]    = {12'd0, cfg_window_threshold};
    read_values[RELOCK_COUNT[5:0]]        = {8'd0, relock_count};
    read_values[SKIPPED_FIELD_SYNCS[5:0]] = {8'd0, skipped_field_syncs};
    read_values[SWAP_COUNT[5:0]]          = {8'd0, swap_count};
    read_values[SWAP_BOUNDARY_LAST[5:0]]  = {13'd0, swap_boundary_last};
    read_values[SWAP_BOUNDARY_WORST[5:0]] = {13'd0, swap_boundary_worst};
    read_values[SWAP_LATE_COUNT[5:0]]     = {8'd0, swap_late_count};
    read_values[PEAK_A_POWER[5:0]]        = peak_a_power;
    read_values[PEAK_B_POWER[5:0]]        = peak_b_power;
    read_values[NOISE_A_POWER[5:0]]       = noise_a_power;
    read_values[NOISE_B_POWER[5:0]]       = noise_b_power;
    read_values[PEAK_A_LAG[5:0]]          = {8'd0, peak_a_lag};
    read_values[PEAK_B_LAG[5:0]]          = {8'd0, peak_b_lag};
    read_values[ERROR_POWER[5:0]]         = error_power;
    read_values[NCO_FREQUENCY[5:0]]       = nco_frequency;
    read_values[PWM_DUTY[5:0]]            = pwm_duty;
    read_values[WINDOW_OFFSETS[5:0]]      = window_offsets;
    read_values[WINDOW_CLAMPS[5:0]]       = window_clamps;
    read_values[WINDOW_MOVES[5:0]]        = {8'd0, window_moves};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_select       <= '0;
      read_select_valid <= 1'b0;
    end else begin
      read_select_valid <= read_strobe;
      if (read_strobe) begin
        read_select <= read_address_held[6] ? 64'd0 : 64'd1 << read_address_held[5:0];
      end
    end
  end

  always_comb begin
    read_value = '0;
    for (int address = 0; address < 64; address++) begin
      read_value = read_value | (read_values[address] & {16{read_select[address]}});
    end
  end

  // the acknowledge toggles with the data, and the spi side synchronizes it before use
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data        <= '0;
      read_acknowledge <= 1'b0;
    end else if (read_select_valid) begin
      read_data        <= read_value;
      read_acknowledge <= read_seen;
    end
  end

endmodule
