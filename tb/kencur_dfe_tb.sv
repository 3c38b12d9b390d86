module kencur_dfe_tb;

  localparam int SEGMENT_SYMBOLS = 832;
  localparam int PORT_OPEN_EDGE = 514;
  localparam int COUNTS_MAX = 64;
  localparam int SETUP_MAX = 64;
  localparam realtime ADC_PERIOD = 46.468ns;
  localparam realtime SPI_IDLE_AFTER_RESET = 1000.0ns;

  // register map of the specification
  localparam logic [6:0] REGISTER_ID = 7'h00;
  localparam logic [6:0] REGISTER_CONTROL = 7'h01;
  localparam logic [6:0] REGISTER_STATUS = 7'h02;
  localparam logic [6:0] REGISTER_BIST_FAIL_MAP = 7'h03;
  localparam logic [6:0] REGISTER_REFERENCE_LAG = 7'h10;
  localparam logic [6:0] REGISTER_SWAP_BOUNDARY = 7'h12;
  localparam logic [6:0] REGISTER_FIELD_SEGMENTS = 7'h13;
  localparam logic [6:0] REGISTER_FIELD_THRESHOLD = 7'h15;
  localparam logic [6:0] REGISTER_NOISE_MARGIN = 7'h1A;
  localparam logic [6:0] REGISTER_RELOCK_COUNT = 7'h20;
  localparam logic [6:0] REGISTER_SWAP_COUNT = 7'h22;
  localparam logic [6:0] REGISTER_SWAP_BOUNDARY_LAST = 7'h23;
  localparam logic [6:0] REGISTER_SWAP_BOUNDARY_WORST = 7'h24;
  localparam logic [6:0] REGISTER_PEAK_A_POWER = 7'h26;
  localparam logic [6:0] REGISTER_PEAK_B_POWER = 7'h27;
  localparam logic [6:0] REGISTER_NOISE_A_POWER = 7'h28;
  localparam logic [6:0] REGISTER_NOISE_B_POWER = 7'h29;
  localparam logic [6:0] REGISTER_PWM_DUTY = 7'h2E;
  localparam logic [6:0] REGISTER_WINDOW_OFFSETS = 7'h2F;
  localparam logic [6:0] REGISTER_WINDOW_MOVES = 7'h31;
  localparam logic [6:0] REGISTER_UNUSED = 7'h7F;
  localparam logic [15:0] ID_VALUE = 16'hDFE1;
  localparam logic [15:0] CONTROL_RESET_VALUE = 16'h0018;
  localparam logic [15:0] FIELD_SEGMENTS_RESET_VALUE = 16'h0139;
  localparam logic [15:0] REFERENCE_LAG_RESET_VALUE = 16'h0040;
  localparam int CONTROL_SOFT_RESET_CORE = 0;
  localparam int CONTROL_SOFT_RESET_CAPTURE = 1;
  localparam int CONTROL_FORCE_RELOCK = 2;
  localparam int STATUS_SEGMENT_LOCKED = 0;
  localparam int STATUS_BIST_DONE = 4;
  localparam int STATUS_BIST_FAIL = 5;
  localparam int STATUS_WRITE_DISCARDED = 8;
  localparam int BIST_CYCLES_MIN = 2560;
  localparam int BIST_CYCLES_MAX = 3000;

  // vcxo_pwm: a 12-bit counter on core_clk, half duty until the timing loop runs
  localparam int PWM_PERIOD = 4096;
  localparam int PWM_RESET_DUTY = 2048;

  // STATUS bits that a case's counts.hex may give: segment_locked, field_locked
  localparam logic [15:0] STATUS_CASE_MASK = 16'h0003;

  // symbols compared before a reset in mid-traffic, and after the BIST
  localparam int TRAFFIC_SYMBOLS = 1000;
  localparam int BIST_SYMBOLS = 600;

  // symbols received before the SPI limits are tested
  localparam int SPI_AFTER_SYMBOLS = 400;

  // symbols that the pipeline still sends after segment lock drops (interface specification, Symbol bus)
  localparam int PIPELINE_SYMBOLS = 48;

  // Mean square distance from the nearest slicer level in the segment after a swap, in soft symbol units. The
  // levels' mean square is 5,376, so 54 is a slicer SNR of 20 dB, and input with no eye gives about 85.
  localparam real SLICER_MEAN_SQUARE_MAX = 54.0;

  // Wrong decisions in a segment of valid symbols. The host's trellis and Reed-Solomon decoders reach the threshold
  // of visibility at a slicer SNR of about 15 dB in white noise, where about 18% of the decisions are wrong. The bar
  // keeps the 5 dB margin of SLICER_MEAN_SQUARE_MAX: white noise at 20 dB leaves 2.5% wrong.
  localparam int WRONG_DECISIONS_MAX = 20;

  // field syncs that field_syncs.hex may list
  localparam int FIELD_SYNCS_MAX = 16;

  // The front end flags a fade of the acquisition antenna about 75 symbols after it begins, and until then the
  // symbols come at the other antenna's share of the level (interface specification, Valid soft symbols). Wrong
  // decisions among the first 160 symbols of a fade, about twice that delay, are not counted.
  localparam int FADE_START_SYMBOLS = 160;

  // Without a fade the segment-sync monitor drops the lock five to seven segments after a timing jump.
  localparam int JUMP_DROP_SEGMENTS = 8;

  // A jump that brings the path earlier relocks at the second field sync after it (front-end section, Lock and
  // tag), so within two fields.
  localparam int JUMP_RELOCK_FIELDS = 2;

  // The force_relock write of relock_fade stops the SPI polls this many ADC cycles before its line, more than one
  // pass of the polls (four read frames of about 36 cycles), so that it starts at that line's rising edge. The
  // timed writes of writes.hex do the same.
  localparam int FORCE_LEAD_CYCLES = 256;

  // register writes that writes.hex may hold, each as its ADC line and then its address and data
  localparam int TIMED_WRITES_MAX = 4;

  // lines that fade.hex may hold, and the bus falling quiet for this many ADC cycles as a loss of lock
  localparam int FADE_EVENTS_MAX = 4;
  localparam int QUIET_CYCLES = SEGMENT_SYMBOLS;
  localparam int STATUS_CARRIER_LOCKED = 6;

  // the swap is seen over SPI up to a frame pair after it happened
  localparam int SWAP_SETTLE_SYMBOLS = 64;

  // Design review S2: after every swap but the first, the combination of two antennas whose strong paths lie 1.4 us
  // apart must beat branch A alone by this much. The common window gives about 0 dB, two equal branches 3 dB.
  localparam real DIVERSITY_GAIN_DB = 1.0;
  localparam int ALONE_MAX = 16;

  // WINDOW_OFFSETS after the first swap: early_lock both windows at offset 20 (delays of 6 slots), pre_echo
  // branch A's window at offset -8 (a delay of 20 slots) and branch B's at 0
  localparam logic [15:0] EARLY_LOCK_OFFSETS = 16'h1414;
  localparam logic [15:0] PRE_ECHO_OFFSETS = 16'h00F8;

  // early_branch: acquisition on branch B, and branch A's window at offset -22, a delay of 27 slots
  localparam logic [15:0] EARLY_BRANCH_OFFSETS = 16'h00EA;
  localparam int STATUS_ACQUISITION_BRANCH = 7;

  // weak_precursor: branch B's earlier path just below the window level leaves both windows at offset 0
  localparam logic [15:0] WEAK_PRECURSOR_OFFSETS = 16'h0000;

  // moving_paths: branch B's window at offset 4 after the first swap, then one move to offset 14
  localparam logic [15:0] MOVING_PATHS_OFFSETS = 16'h0400;
  localparam logic [15:0] MOVING_PATHS_FINAL_OFFSETS = 16'h0E00;

  // Both antennas of echo_noise carry the same thermal noise, so both noise estimates must agree within this
  // factor. Each averages over about 230 independent noise lags, so the ratio of two spreads by about 9%, and 1.5
  // lies more than four times that away.
  localparam real NOISE_RATIO_MAX = 1.5;

  // field-sync segment: last PN511 index, and the freeze at index 643 - P/2 for a reference lag P
  localparam int PN511_LAST_INDEX = 514;
  localparam int FREEZE_INDEX_BASE = 643;
  localparam int SYMBOLS_LIMIT = 65536;

  // pins
  logic       core_clk;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic       bist_en;
  logic       adc_clk;
  logic [9:0] adc_a_data;
  logic [9:0] adc_b_data;
  wire  [7:0] sym_data;
  wire        sym_valid;
  wire        sym_sync;
  wire        bist_done;
  wire        bist_fail;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        vcxo_pwm;

  adc_source adc (
    .rst_n      (rst_n),
    .adc_clk    (adc_clk),
    .adc_a_data (adc_a_data),
    .adc_b_data (adc_b_data)
  );

  spi_master spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  symbol_checker symbols (
    .adc_clk   (adc_clk),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_sync  (sym_sync)
  );

  kencur_dfe dut (
    .adc_a_data (adc_a_data),
    .adc_b_data (adc_b_data),
    .adc_clk    (adc_clk),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_sync   (sym_sync),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .vcxo_pwm   (vcxo_pwm)
  );

  string       test;
  string       cases [$];
  string       folder;
  real         period_ns;
  realtime     core_half_period;
  bit          core_clock_running;
  logic [39:0] counts [COUNTS_MAX];
  logic [23:0] setup [SETUP_MAX];
  int          failures;
  string       first_failure;
  realtime     release_time;
  longint      release_cycle;
  int          swap_symbols [$];
  int          watchdog_generation;

  // SWAP_BOUNDARY written once the first swap is seen, or -1
  int          boundary_after_first_swap = -1;

  // WINDOW_OFFSETS once the first swap has switched both branches, or -1
  int          offsets_after_first_swap;

  // fade cases: fade.hex, and the symbol at which carrier_locked was first read low after the first swap, or -1
  logic [31:0] fade_events [FADE_EVENTS_MAX];
  bit          poll_carrier;
  int          carrier_lost_symbol;

  // relock_fade: the ADC line at which the force_relock write starts, or -1, and the symbol received then
  int          force_line;
  int          force_symbol;

  // single_path: writes.hex, and the next of its writes to start
  logic [31:0] timed_writes [2 * TIMED_WRITES_MAX];
  int          timed_write_count;
  int          timed_write_next;

  // vcxo_pwm periods and widths in core clock cycles, from the first rising edge after rst_n
  bit          pwm_check;
  longint      pwm_cycle;
  longint      pwm_last_rise;
  logic        pwm_previous;
  int          pwm_width;
  int          pwm_periods;
  int          pwm_first_width;
  int          pwm_period_violations;

  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    failures = 0;
    first_failure = "";
    pwm_check = 1'b0;
    pwm_period_violations = 0;
    core_clock_running = 1'b1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.286;
    end
    core_half_period = period_ns * 1.0ns / 2.0;
    $display("run %s, core_clk period %0.3f ns", test, period_ns);

    // core clock at the period that sign-off passes, stopped only where a run says so
    core_clk = 1'b0;
    fork
      forever begin
        #(core_half_period);
        core_clk = core_clock_running ? ~core_clk : 1'b0;
      end
    join_none

    // A first reset pulse is released long enough for the reset synchronizers to follow, so that the run's own
    // reset reaches every register as an edge even from a random initial state.
    #1ns;
    rst_n = 1'b0;
    #(4 * ADC_PERIOD);
    rst_n = 1'b1;
    #(4 * ADC_PERIOD);

    // The bench has at most twelve runs, so several runs play further cases of their theme, each from its own
    // rst_n. run_case has one call, because the simulator copies a task into each place that calls it.
    case (test)
      "workload", "headroom", "split_paths", "moving_paths", "early_lock", "pre_echo", "early_branch",
      "snr_step_slip", "weak_precursor", "false_sync", "early_sync", "lost_a", "lost_b", "far_precursor", "near_precursor", "early_freeze", "echo_noise",
      "fade_a", "equal_near_precursor", "equal_far_precursor", "echo_sync", "fade_weak", "fade_dip", "fade_turn",
      "fade_fields", "fade_jump", "handover_jump", "turn_freeze", "turn_return", "relock_fade", "precursor_near",
      "precursor_weak":
        cases = '{test};
      "single_path":
        cases = '{"single_path", "early_sync", "fade_fields"};
      "fading":
        cases = '{"fading", "split_paths", "moving_paths", "far_precursor", "near_precursor", "fade_dip", "fade_turn"};
      "snr_step":
        cases = '{"snr_step", "snr_step_slip", "lost_a", "lost_b", "weak_precursor", "fade_a", "equal_near_precursor",
                  "equal_far_precursor"};
      "relock":
        cases = '{"relock", "early_lock", "false_sync", "early_freeze", "fade_jump", "handover_jump", "relock_fade"};
      "far_echo":
        cases = '{"far_echo", "pre_echo", "early_branch", "echo_noise", "fade_weak"};
      "short_fields":
        cases = '{"short_fields", "echo_sync", "turn_freeze", "turn_return"};
      default:
        cases = '{};
    endcase
    foreach (cases[index]) begin
      run_case(cases[index]);
    end

    case (test)
      "reset_pin": begin
        run_reset_pin();
        run_reset_in_frame();
      end
      "reset_soft": begin
        run_soft_reset(CONTROL_SOFT_RESET_CORE);
        run_soft_reset(CONTROL_SOFT_RESET_CAPTURE);
        run_capture_release();
      end
      "spi": begin
        run_spi();
        run_frame_reset();
      end
      "bist": run_bist();
      default: begin
        if (cases.size() == 0) begin
          fail($sformatf("unknown run %s", test));
        end
      end
    endcase
    finish();
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      pwm_cycle = 0;
      pwm_last_rise = -1;
      pwm_previous = 1'b0;
      pwm_width = 0;
      pwm_periods = 0;
      pwm_first_width = -1;
    end else begin
      pwm_cycle++;
      if (vcxo_pwm === 1'b1 && pwm_previous !== 1'b1) begin
        if (pwm_check && pwm_last_rise >= 0) begin
          if (pwm_cycle - pwm_last_rise != PWM_PERIOD) begin
            pwm_period_violations++;
            if (pwm_period_violations <= 4) begin
              $display("vcxo_pwm period of %0d core clock cycles", pwm_cycle - pwm_last_rise);
            end
          end
          if (pwm_periods == 0) begin
            pwm_first_width = pwm_width;
          end
          pwm_periods++;
        end
        pwm_last_rise = pwm_cycle;
        pwm_width = 1;
      end else if (vcxo_pwm === 1'b1) begin
        pwm_width++;
      end
      pwm_previous = vcxo_pwm;
    end
  end

  // verdicts

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic check(input bit condition, input string reason);
    if (!condition) begin
      $display("check failed: %s", reason);
      if (failures == 0) begin
        first_failure = reason;
      end
      failures++;
    end
  endtask

  task automatic finish();
    check(symbols.quiet_violations == 0, $sformatf("%0d symbols sent while no symbol may be sent",
                                                   symbols.quiet_violations));
    check(symbols.idle_violations == 0, $sformatf("%0d cycles with sym_valid low and sym_data or sym_sync not zero",
                                                  symbols.idle_violations));
    check(spi.miso_violations == 0, $sformatf("%0d frames with spi_miso high outside read data", spi.miso_violations));
    if (failures > 0) begin
      fail($sformatf("%0d checks failed, first: %s", failures, first_failure));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // a new watchdog replaces the one before, for runs that play more than one case
  task automatic watchdog(input realtime limit);
    int generation;
    watchdog_generation++;
    generation = watchdog_generation;
    fork
      begin
        #(limit);
        if (generation == watchdog_generation) begin
          fail($sformatf("watchdog: run %s not finished after %0.1f us", test, limit / 1.0us));
        end
      end
    join_none
  endtask

  // case files

  task automatic load_case(input string name);
    folder = {"tests/cases/", name};
    for (int index = 0; index < COUNTS_MAX; index++) begin
      counts[index] = '1;
    end
    for (int index = 0; index < SETUP_MAX; index++) begin
      setup[index] = '1;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/setup.hex"}, setup);
    if (counts[0] == '1 || counts[1] == '1 || counts[0] == 0) begin
      fail($sformatf("%s/counts.hex is missing or short", folder));
    end
    adc.load(folder, int'(counts[0]));
    symbols.load(folder, int'(counts[1]));
    symbols.spacing_limit = int'(counts[1]);
    $display("case %s: %0d ADC lines, %0d symbols", name, counts[0], counts[1]);
  endtask

  // resets and setup

  task automatic assert_reset();
    rst_n = 1'b0;
    #1ns;
    symbols.quiet = 1'b1;
    symbols.quiet_reason = "rst_n is low";
    symbols.idle_check = 1'b1;
  endtask

  // released just after a falling edge, so that the next rising edge is edge 1 of the stream
  task automatic release_reset();
    @(negedge adc_clk);
    #1ns;
    rst_n = 1'b1;
    release_time = $realtime;
    release_cycle = symbols.cycle;
    symbols.restart();
    symbols.quiet_reason = "the sample port is closed";
  endtask

  task automatic start_chip();
    assert_reset();
    repeat (8) @(posedge adc_clk);
    release_reset();
  endtask

  task automatic wait_spi_idle_time();
    if ($realtime < release_time + SPI_IDLE_AFTER_RESET) begin
      #(release_time + SPI_IDLE_AFTER_RESET - $realtime);
    end
  endtask

  // the writes of setup.hex, made as the host makes them before the sample port opens; with first_write the
  // first frame writes a register that matters only once samples flow, and reads it back
  task automatic configure(input bit first_write);
    logic [15:0] value;
    wait_spi_idle_time();
    if (first_write) begin
      spi.write(REGISTER_FIELD_SEGMENTS, 16'h0155);
      read_register(REGISTER_FIELD_SEGMENTS, value);
      check(value == 16'h0155, $sformatf("the first write after rst_n reads back as %04h", value));
      if (!setup_writes(REGISTER_FIELD_SEGMENTS)) begin
        spi.write(REGISTER_FIELD_SEGMENTS, FIELD_SEGMENTS_RESET_VALUE);
      end
    end
    for (int index = 0; index < SETUP_MAX && setup[index] != 24'hffffff; index++) begin
      spi.write(setup[index][22:16], setup[index][15:0]);
    end
    $display("setup written by ADC edge %0d", adc.edge_number);
    if (adc.edge_number >= PORT_OPEN_EDGE - 1) begin
      fail($sformatf("setup writes ended at ADC edge %0d, after the sample port opened", adc.edge_number));
    end
  endtask

  function automatic bit setup_writes(input logic [6:0] address);
    for (int index = 0; index < SETUP_MAX && setup[index] != 24'hffffff; index++) begin
      if (setup[index][22:16] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CONTROL as the setup leaves it
  function automatic logic [15:0] control_setting();
    logic [15:0] value;
    value = CONTROL_RESET_VALUE;
    for (int index = 0; index < SETUP_MAX && setup[index] != 24'hffffff; index++) begin
      if (setup[index][22:16] == REGISTER_CONTROL) begin
        value = setup[index][15:0];
      end
    end
    return value;
  endfunction

  // no symbol can be sent before the first sample is taken; the setup is read back once samples flow
  task automatic wait_port_open();
    while (adc.edge_number < PORT_OPEN_EDGE - 1) begin
      @(posedge adc_clk);
    end
    symbols.quiet = 1'b0;
    for (int index = 0; index < SETUP_MAX && setup[index] != 24'hffffff; index++) begin
      expect_register(setup[index][22:16], 16'hffff, setup[index][15:0], "setup write");
    end
  endtask

  task automatic wait_adc_cycles(input int cycles);
    repeat (cycles) @(posedge adc_clk);
  endtask

  task automatic wait_received(input int count);
    while (symbols.received < count && !adc.stream_done()) begin
      @(posedge adc_clk);
    end
    check(symbols.received >= count, $sformatf("stream ended with %0d symbols, %0d awaited", symbols.received, count));
  endtask

  // registers

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value,
                                 input string what);
    logic [15:0] data;
    read_register(address, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %02h reads %04h, expected %04h under mask %04h",
                                                     what, address, data, value, mask));
  endtask

  // end-of-case register values from counts.hex, lines 2 on, AAVVVV each, ended by ffffff
  function automatic bit case_expects(input logic [6:0] address);
    for (int index = 2; index < COUNTS_MAX && counts[index][23:0] != 24'hffffff && counts[index] != '1; index++) begin
      if (counts[index][22:16] == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_case_registers();
    for (int index = 2; index < COUNTS_MAX && counts[index][23:0] != 24'hffffff && counts[index] != '1; index++) begin
      expect_register(counts[index][22:16], counts[index][22:16] == REGISTER_STATUS ? STATUS_CASE_MASK : 16'hffff,
                      counts[index][15:0], {"end of ", folder});
    end
  endtask

  // traffic

  // polls the swap and relock counters until the stream has been played
  task automatic play_stream();
    logic [15:0] swaps;
    logic [15:0] relocks;
    logic [15:0] value;
    swap_symbols.delete();
    offsets_after_first_swap = -1;
    read_register(REGISTER_SWAP_COUNT, swaps);
    read_register(REGISTER_RELOCK_COUNT, relocks);
    while (!adc.stream_done()) begin
      if (force_line >= 0 && force_symbol < 0 && adc.edge_number + FORCE_LEAD_CYCLES > force_line) begin
        while (adc.edge_number <= force_line) begin
          @(posedge adc_clk);
        end
        check(adc.edge_number == force_line + 1, $sformatf("force_relock write started at ADC edge %0d, not %0d",
                                                           adc.edge_number, force_line + 1));
        force_symbol = symbols.received;
        spi.write(REGISTER_CONTROL, control_setting() | (16'h1 << CONTROL_FORCE_RELOCK));
        $display("force_relock written from ADC line %0d, at symbol %0d", force_line, force_symbol);
      end
      while (timed_write_next < timed_write_count &&
             adc.edge_number + FORCE_LEAD_CYCLES > int'(timed_writes[2 * timed_write_next])) begin
        int          line;
        logic [23:0] request;
        line = int'(timed_writes[2 * timed_write_next]);
        request = timed_writes[2 * timed_write_next + 1][23:0];
        while (adc.edge_number <= line) begin
          @(posedge adc_clk);
        end
        check(adc.edge_number == line + 1, $sformatf("write of register 0x%02h started at ADC edge %0d, not %0d",
                                                     request[22:16], adc.edge_number, line + 1));
        spi.write(request[22:16], request[15:0]);
        $display("register 0x%02h written with 0x%04h from ADC line %0d, at symbol %0d", request[22:16],
                 request[15:0], line, symbols.received);
        timed_write_next++;
      end
      read_register(REGISTER_SWAP_COUNT, value);
      if (value != swaps) begin
        swap_symbols.push_back(symbols.received);
        $display("swap count %0d at symbol %0d", value, symbols.received);
        swaps = value;
        if (swap_symbols.size() == 1 && boundary_after_first_swap >= 0) begin
          spi.write(REGISTER_SWAP_BOUNDARY, 16'(boundary_after_first_swap));
        end
      end
      if (swap_symbols.size() != 0 && offsets_after_first_swap < 0 &&
          symbols.received >= swap_symbols[0] + SWAP_SETTLE_SYMBOLS) begin
        read_register(REGISTER_WINDOW_OFFSETS, value);
        offsets_after_first_swap = int'(value);
      end
      read_register(REGISTER_RELOCK_COUNT, value);
      if (value != relocks) begin
        $display("relock count %0d at symbol %0d", value, symbols.received);
        relocks = value;
      end
      if (poll_carrier) begin
        read_register(REGISTER_STATUS, value);
        if (swap_symbols.size() != 0 && !value[STATUS_CARRIER_LOCKED] && carrier_lost_symbol < 0) begin
          carrier_lost_symbol = symbols.received;
          $display("carrier_locked low at symbol %0d", symbols.received);
        end
      end
    end
  endtask

  // the last symbols of the case leave while the bench plays zeros
  task automatic drain();
    int waited;
    waited = 0;
    while (symbols.received < symbols.expected_count && waited < 2000) begin
      @(posedge adc_clk);
      waited++;
    end
  endtask

  task automatic check_compared();
    $display("%0d symbols received, %0d compared with %s/symbols.hex, %0d differ", symbols.received, symbols.compared,
             folder, symbols.mismatches);
    check(symbols.mismatches == 0, $sformatf("%0d of %0d symbols differ from %s/symbols.hex",
                                             symbols.mismatches, symbols.compared, folder));
  endtask

  task automatic check_symbols();
    check_compared();
    check(symbols.received >= symbols.expected_count, $sformatf("%0d symbols received, %0d expected",
                                                               symbols.received, symbols.expected_count));
  endtask

  // sym_sync every 832 symbols, with irregular spacings only where the run allows them
  task automatic check_sync_spacing(input int irregular_allowed, input int regular_at_end);
    check(symbols.syncs > 0, "no sym_sync seen");
    check(symbols.irregular_spacings <= irregular_allowed, $sformatf("%0d sym_sync spacings other than %0d",
                                                                    symbols.irregular_spacings, SEGMENT_SYMBOLS));
    check(symbols.regular_run >= regular_at_end, $sformatf("%0d regular sym_sync spacings at the end, %0d needed",
                                                          symbols.regular_run, regular_at_end));
  endtask

  // Msym/s on the symbol bus, over whole ADC cycles from the first sym_sync to the last symbol of the case
  function automatic real symbol_rate(input realtime adc_period);
    int last;
    last = symbols.expected_count - 1;
    if (symbols.first_sync < 0 || last - symbols.first_sync < 2 * SEGMENT_SYMBOLS) begin
      return 0.0;
    end
    return symbols.rate(symbols.first_sync, last) * 1000.0 / (adc_period / 1.0ns);
  endfunction

  // Every swap after the first keeps the symbols of the following segment near the slicer levels. The first
  // swap follows acquisition, while the equalizer still converges from its cleared taps.
  task automatic check_slicer_after_swaps();
    check(swap_symbols.size() >= 2, "fewer than two swaps, so none after the first to judge");
    for (int index = 1; index < swap_symbols.size(); index++) begin
      int  first;
      int  last;
      real mean_square;
      first = swap_symbols[index] + SWAP_SETTLE_SYMBOLS;
      last = first + SEGMENT_SYMBOLS - 1;
      if (last < symbols.received) begin
        mean_square = symbols.slicer_mean_square(first, last);
        $display("segment after swap %0d: mean square slicer error %0.1f", index + 1, mean_square);
        check(mean_square <= SLICER_MEAN_SQUARE_MAX, $sformatf("mean square slicer error %0.1f after swap %0d",
                                                              mean_square, index + 1));
      end else begin
        check(1'b0, $sformatf("the run ends too soon after swap %0d to judge the slicer error", index + 1));
      end
    end
  endtask

  // the slicer error after each swap but the first against that of branch A alone, which alone.hex gives in
  // hundredths for each swap of the same stream with branch B's samples zero
  task automatic check_diversity_gain();
    logic [31:0] alone [ALONE_MAX];
    for (int index = 0; index < ALONE_MAX; index++) begin
      alone[index] = '1;
    end
    $readmemh({folder, "/alone.hex"}, alone);
    check(swap_symbols.size() >= 2, "fewer than two swaps, so no combination after the first to judge");
    for (int index = 1; index < swap_symbols.size() && index < ALONE_MAX; index++) begin
      int  first;
      real mean_square;
      real alone_square;
      real gain_db;
      first = swap_symbols[index] + SWAP_SETTLE_SYMBOLS;
      if (alone[index] === '1 || alone[index] === 'x || first + SEGMENT_SYMBOLS > symbols.received) begin
        check(1'b0, $sformatf("no slicer error of branch A alone or of the run for swap %0d", index + 1));
      end else begin
        mean_square = symbols.slicer_mean_square(first, first + SEGMENT_SYMBOLS - 1);
        alone_square = real'(alone[index]) / 100.0;
        gain_db = 10.0 * $log10(alone_square / mean_square);
        $display("segment after swap %0d: slicer error %0.1f, branch A alone %0.1f, gain %0.2f dB", index + 1,
                 mean_square, alone_square, gain_db);
        check(gain_db >= DIVERSITY_GAIN_DB, $sformatf("combination %0.2f dB better than branch A alone after swap %0d",
                                                     gain_db, index + 1));
      end
    end
  endtask

  task automatic check_offsets_after_first_swap(input logic [15:0] expected);
    check(offsets_after_first_swap == int'(expected),
          $sformatf("WINDOW_OFFSETS %04h after the first swap, expected %04h", offsets_after_first_swap, expected));
  endtask

  // a configuration register as setup.hex leaves it
  function automatic int setup_setting(input logic [6:0] address, input logic [15:0] reset_value);
    logic [15:0] value;
    value = reset_value;
    for (int index = 0; index < SETUP_MAX && setup[index] != 24'hffffff; index++) begin
      if (setup[index][22:16] == address) begin
        value = setup[index][15:0];
      end
    end
    return int'(value);
  endfunction

  // Bus symbol of index 0 of the first field-sync segment that the equalizer trains on after its restart. The
  // field sync of the last acquisition starts SEGMENT_SYMBOLS before symbols.lock_sync, the next ones follow every
  // FIELD_SEGMENTS segments, and the restart is the first swap after that acquisition. Swaps are seen over SPI up to
  // a frame pair late, so a field-sync segment that starts with the swap still counts.
  function automatic int trained_segment_start();
    return trained_segment_after(symbols.lock_sync);
  endfunction

  // the same for the acquisition whose first sym_sync is lock_sync
  function automatic int trained_segment_after(input int lock_sync);
    int acquisition;
    int fields;
    int restart;
    acquisition = lock_sync - SEGMENT_SYMBOLS;
    fields = setup_setting(REGISTER_FIELD_SEGMENTS, FIELD_SEGMENTS_RESET_VALUE);
    restart = -1;
    foreach (swap_symbols[index]) begin
      if (restart < 0 && swap_symbols[index] >= acquisition) begin
        restart = swap_symbols[index];
      end
    end
    if (lock_sync < 0 || restart < 0 || fields < 2) begin
      return -1;
    end
    for (int field = 1; acquisition + field * fields * SEGMENT_SYMBOLS < SYMBOLS_LIMIT; field++) begin
      if (acquisition + field * fields * SEGMENT_SYMBOLS >= restart - SEGMENT_SYMBOLS / 2) begin
        return acquisition + field * fields * SEGMENT_SYMBOLS;
      end
    end
    return -1;
  endfunction

  // The soft symbols are valid from the symbol after the PN511 of the first trained field sync on, so the 832
  // symbols from there must lie near the slicer levels.
  task automatic check_slicer_after_training();
    int  start;
    int  first;
    int  last;
    real mean_square;
    start = trained_segment_start();
    first = start + PN511_LAST_INDEX + 1;
    last = first + SEGMENT_SYMBOLS - 1;
    if (start < 0 || last >= symbols.received) begin
      check(1'b0, "no trained field-sync segment with a segment of symbols after it");
    end else begin
      mean_square = symbols.slicer_mean_square(first, last);
      $display("symbols %0d to %0d after the first training: mean square slicer error %0.2f", first, last,
               mean_square);
      check(mean_square <= SLICER_MEAN_SQUARE_MAX, $sformatf("mean square slicer error %0.2f after the first training",
                                                            mean_square));
    end
  endtask

  // Peak power: the re-estimation of the trained field sync in both branches, from its freeze to its swap, while
  // the equalizer runs at full rate. Both ends are taken where the bus carries the symbol of that event, which
  // trails it by the pipeline's few slots.
  task automatic report_peak_window();
    logic [15:0] boundary;
    logic [15:0] count;
    int          start;
    int          freeze;
    int          swap;
    longint      cycles;
    start = trained_segment_start();
    read_register(REGISTER_SWAP_BOUNDARY_LAST, boundary);
    read_register(REGISTER_SWAP_COUNT, count);
    freeze = start + FREEZE_INDEX_BASE - setup_setting(REGISTER_REFERENCE_LAG, REFERENCE_LAG_RESET_VALUE) / 2;
    swap = start + int'(boundary[2:0]) * SEGMENT_SYMBOLS;
    if (start < 0 || count < 2 || boundary[2:0] == 0 || swap >= symbols.received) begin
      check(1'b0, $sformatf("no re-estimation after the first one ends with its swap in the run (%0d swaps)", count));
      return;
    end

    // full rate: one symbol in every second ADC cycle, up to the FIFO's jitter
    cycles = symbols.arrival[swap] - symbols.arrival[freeze];
    $display("re-estimation from symbol %0d to %0d, %0d ADC cycles", freeze, swap, cycles);
    check(cycles <= 2 * (swap - freeze) + 4, $sformatf("%0d symbols of the re-estimation took %0d ADC cycles",
                                                        swap - freeze, cycles));
    $display("FIGURE peak_start_ns %0.1f", symbols.arrival_time[freeze] / 1.0ns);
    $display("FIGURE peak_end_ns %0.1f", symbols.arrival_time[swap] / 1.0ns);
  endtask

  // Every whole segment of symbols from the point of validity to the last symbol of the case must lie near the
  // slicer levels, with the bar of one segment after the first training. Symbols after the case's last one come
  // from the zeros that the bench plays and are not judged. Unless judged, the segments are only printed.
  task automatic check_valid_symbols(input bit judged);
    int  start;
    int  last;
    int  segments;
    int  over;
    real worst;
    real mean_square;
    start = trained_segment_start();
    last = symbols.received < symbols.expected_count ? symbols.received : symbols.expected_count;
    segments = 0;
    over = 0;
    worst = 0.0;
    if (start >= 0) begin
      for (int first = start + PN511_LAST_INDEX + 1; first + SEGMENT_SYMBOLS <= last; first += SEGMENT_SYMBOLS) begin
        mean_square = symbols.slicer_mean_square(first, first + SEGMENT_SYMBOLS - 1);
        $display("valid symbols %0d to %0d: mean square slicer error %0.2f", first, first + SEGMENT_SYMBOLS - 1,
                 mean_square);
        segments++;
        if (mean_square > SLICER_MEAN_SQUARE_MAX) begin
          over++;
        end
        if (mean_square > worst) begin
          worst = mean_square;
        end
      end
    end
    check(segments > 0, "no whole segment of valid symbols in the case");
    if (judged) begin
      check(over == 0, $sformatf("%0d of %0d valid segments with a mean square slicer error above %0.0f, worst %0.2f",
                                 over, segments, SLICER_MEAN_SQUARE_MAX, worst));
    end else begin
      $display("valid segments not judged: %0d of %0d above %0.0f, worst %0.2f", over, segments,
               SLICER_MEAN_SQUARE_MAX, worst);
    end
  endtask

  // wrong decisions among the first FADE_START_SYMBOLS of a fade that lie in [first, last]
  function automatic int fade_start_wrong(input int fade_start, input int first, input int last);
    int fade_end;
    fade_end = fade_start + FADE_START_SYMBOLS;
    if (fade_start < 0 || fade_start > last || fade_end <= first) begin
      return 0;
    end
    return symbols.wrong_decisions(fade_start > first ? fade_start : first, fade_end - 1 < last ? fade_end - 1 : last);
  endfunction

  // Every whole segment of symbols from the point of validity of the first acquisition to the last symbol of the
  // case against the transmitted levels of levels.hex. The case allows one acquisition, so a relock does not move
  // the point of validity.
  // The first FADE_START_SYMBOLS of each fade from fade_start and second_fade are left out, and symbols from
  // judged_end on are not judged. With lock_sync the judged symbols start at the point of validity of the lock
  // whose first sym_sync is that symbol, or without restarted at that sym_sync itself.
  task automatic check_wrong_decisions(input bit judged, input int fade_start = -1,
                                       input int judged_end = SYMBOLS_LIMIT, input int second_fade = -1,
                                       input int lock_sync = -1, input bit restarted = 1'b1);
    int start;
    int last;
    int segments;
    int over;
    int worst;
    int total;
    int wrong;
    int left_out;
    if (lock_sync < 0) begin
      start = trained_segment_after(symbols.first_sync);
    end else begin
      start = restarted ? trained_segment_after(lock_sync) : lock_sync - PN511_LAST_INDEX - 1;
    end
    last = symbols.received < symbols.expected_count ? symbols.received : symbols.expected_count;
    segments = 0;
    over = 0;
    worst = 0;
    total = 0;
    if (start >= 0) begin
      for (int first = start + PN511_LAST_INDEX + 1; first + SEGMENT_SYMBOLS <= last && first < judged_end;
           first += SEGMENT_SYMBOLS) begin
        int final_symbol;
        final_symbol = first + SEGMENT_SYMBOLS - 1 < judged_end ? first + SEGMENT_SYMBOLS - 1 : judged_end - 1;
        wrong = symbols.wrong_decisions(first, final_symbol);
        left_out = fade_start_wrong(fade_start, first, final_symbol);
        left_out += fade_start_wrong(second_fade, first, final_symbol);
        wrong -= left_out;
        if (left_out != 0) begin
          $display("valid symbols %0d to %0d: %0d wrong decisions, %0d more at the fade's start", first, final_symbol,
                   wrong, left_out);
        end else begin
          $display("valid symbols %0d to %0d: %0d wrong decisions", first, final_symbol, wrong);
        end
        segments++;
        total += wrong;
        if (wrong > WRONG_DECISIONS_MAX) begin
          over++;
        end
        if (wrong > worst) begin
          worst = wrong;
        end
      end
    end
    $display("wrong decisions: %0d of %0d valid symbols, worst segment %0d", total, segments * SEGMENT_SYMBOLS, worst);
    check(segments > 0, "no whole segment of valid symbols in the case");
    if (judged) begin
      check(over == 0, $sformatf("%0d of %0d valid segments with more than %0d wrong decisions, worst %0d", over,
                                 segments, WRONG_DECISIONS_MAX, worst));
    end else begin
      $display("valid segments not judged: %0d of %0d with more than %0d wrong decisions, worst %0d", over, segments,
               WRONG_DECISIONS_MAX, worst);
    end
  endtask

  // Lock at the first field sync of the stream and every later one estimated. field_syncs.hex gives the ADC line at
  // which each field-sync segment starts, and every one of them ends in time for its swap.
  task automatic check_field_syncs(input logic [15:0] swaps);
    logic [31:0] lines [FIELD_SYNCS_MAX];
    int          count;
    int          spacing;
    longint      first_line;
    for (int index = 0; index < FIELD_SYNCS_MAX; index++) begin
      lines[index] = '1;
    end
    $readmemh({folder, "/field_syncs.hex"}, lines);
    count = 0;
    while (count < FIELD_SYNCS_MAX && lines[count] !== '1 && lines[count] !== 'x) begin
      count++;
    end
    if (count < 2 || symbols.received == 0) begin
      check(1'b0, $sformatf("%0d field syncs listed and %0d symbols received", count, symbols.received));
      return;
    end
    first_line = symbols.arrival[0] - release_cycle - 1;
    $display("first symbol at ADC line %0d, field syncs from line %0d every %0d lines, %0d swaps for %0d field syncs",
             first_line, lines[0], lines[1] - lines[0], swaps, count);
    check(first_line < longint'(lines[1]), $sformatf("first symbol at ADC line %0d, after the second field sync at %0d",
                                                    first_line, lines[1]));
    check(int'(swaps) == count, $sformatf("SWAP_COUNT %0d for %0d field syncs", swaps, count));
    for (int index = 1; index < swap_symbols.size(); index++) begin
      spacing = swap_symbols[index] - swap_symbols[index - 1];
      check(spacing >= (lines[1] - lines[0]) / 2 - SWAP_SETTLE_SYMBOLS &&
            spacing <= (lines[1] - lines[0]) / 2 + SWAP_SETTLE_SYMBOLS,
            $sformatf("swaps %0d and %0d %0d symbols apart", index, index + 1, spacing));
    end
  endtask

  task automatic load_timed_writes();
    for (int index = 0; index < 2 * TIMED_WRITES_MAX; index++) begin
      timed_writes[index] = '1;
    end
    $readmemh({folder, "/writes.hex"}, timed_writes);
    while (timed_write_count < TIMED_WRITES_MAX && timed_writes[2 * timed_write_count + 1] !== '1 &&
           timed_writes[2 * timed_write_count + 1] !== 'x) begin
      timed_write_count++;
    end
    check(timed_write_count != 0, {folder, "/writes.hex gives no write"});
  endtask

  // fade cases: fade.hex gives the ADC line at which the stream's first field-sync segment starts, then the fade's
  // start and the timing jump in stream symbols from there. The chip locks at that field sync, so its segment starts
  // SEGMENT_SYMBOLS before the first sym_sync on the bus, and the stream follows the bus up to the jump.
  task automatic read_fade_events();
    for (int index = 0; index < FADE_EVENTS_MAX; index++) begin
      fade_events[index] = '1;
    end
    $readmemh({folder, "/fade.hex"}, fade_events);
  endtask

  task automatic load_fade_events();
    int fields;
    longint first_line;
    read_fade_events();
    fields = setup_setting(REGISTER_FIELD_SEGMENTS, FIELD_SEGMENTS_RESET_VALUE);
    first_line = symbols.received == 0 ? -1 : symbols.arrival[0] - release_cycle - 1;
    check(fade_events[1] !== '1 && fade_events[1] !== 'x, {folder, "/fade.hex gives no fade"});
    check(first_line >= 0 && first_line < longint'(fade_events[0]) + 2 * fields * SEGMENT_SYMBOLS,
          $sformatf("first symbol at ADC line %0d, not locked at the field sync of line %0d", first_line,
                    fade_events[0]));
  endtask

  function automatic int fade_symbol(input int index);
    if (symbols.first_sync < 0 || fade_events[index] === '1 || fade_events[index] === 'x) begin
      return -1;
    end
    return symbols.first_sync - SEGMENT_SYMBOLS + int'(fade_events[index]);
  endfunction

  // The same for a lock whose first sym_sync is the bus symbol sync. That symbol carries index 0 of the segment
  // whose ADC lines it follows by less than a segment, which fixes the stream position of the lock.
  function automatic int fade_symbol_after(input int index, input int sync);
    longint line;
    int     segment;
    if (sync < 0 || fade_events[index] === '1 || fade_events[index] === 'x) begin
      return -1;
    end
    line = symbols.arrival[sync] - release_cycle - 1 - longint'(fade_events[0]);
    segment = int'(line / (2 * SEGMENT_SYMBOLS));
    return sync - segment * SEGMENT_SYMBOLS + int'(fade_events[index]);
  endfunction

  // fade_fields: an estimate in every field of the fade, seen as a swap within three segments of the start of each
  // field-sync segment after the fade's start, for those that start three segments or more before the case ends
  task automatic check_swaps_in_fade();
    int fields;
    int acquisition;
    int fade;
    int expected;
    int missed;
    fields = setup_setting(REGISTER_FIELD_SEGMENTS, FIELD_SEGMENTS_RESET_VALUE);
    acquisition = symbols.first_sync - SEGMENT_SYMBOLS;
    fade = fade_symbol(1);
    expected = 0;
    missed = 0;
    for (int segment = acquisition + fields * SEGMENT_SYMBOLS;
         segment + 3 * SEGMENT_SYMBOLS <= symbols.expected_count; segment += fields * SEGMENT_SYMBOLS) begin
      bit seen;
      if (segment > fade) begin
        seen = 1'b0;
        foreach (swap_symbols[index]) begin
          if (swap_symbols[index] >= segment && swap_symbols[index] < segment + 3 * SEGMENT_SYMBOLS) begin
            seen = 1'b1;
          end
        end
        expected++;
        if (seen) begin
          $display("field sync at symbol %0d in the fade: swap", segment);
        end else begin
          $display("field sync at symbol %0d in the fade: no swap", segment);
          missed++;
        end
      end
    end
    check(expected > 0, "no field sync in the fade");
    check(missed == 0, $sformatf("%0d of %0d field syncs in the fade without a swap", missed, expected));
  endtask

  // fade_jump: the first symbol after the jump that the bus follows with QUIET_CYCLES without a symbol, up to the
  // end of the stream, or -1
  function automatic int quiet_after(input int first);
    longint stream_end;
    longint next;
    stream_end = release_cycle + adc.line_count;
    for (int number = first; number < symbols.received && number < SYMBOLS_LIMIT; number++) begin
      next = number + 1 < symbols.received ? symbols.arrival[number + 1] : stream_end;
      if (next - symbols.arrival[number] > QUIET_CYCLES) begin
        return number;
      end
    end
    return -1;
  endfunction

  // one case each: bit exact, with the property the case is for

  task automatic run_case(input string name);
    realtime adc_period;
    logic [15:0] value;
    logic [15:0] swaps;
    int failures_before;
    adc_period = name == "headroom" ? ADC_PERIOD / 1.06 : ADC_PERIOD;
    failures_before = failures;

    // the first swap at boundary 3 and the later ones at 2, so that the worst boundary is not the last
    boundary_after_first_swap = name == "single_path" ? 2 : -1;
    adc.period = adc_period;
    load_case(name);
    if (name == "fade_a" || name == "equal_near_precursor" || name == "equal_far_precursor" || name == "fade_dip" ||
        name == "fade_turn" || name == "fade_fields" || name == "fade_jump" || name == "handover_jump" ||
        name == "turn_freeze" || name == "turn_return" || name == "relock_fade" || name == "precursor_near" ||
        name == "precursor_weak") begin
      symbols.load_levels(folder);
    end
    poll_carrier = name == "fade_turn" || name == "turn_freeze" || name == "turn_return";
    carrier_lost_symbol = -1;
    force_line = -1;
    force_symbol = -1;
    timed_write_count = 0;
    timed_write_next = 0;
    if (name == "single_path") begin
      load_timed_writes();
    end
    if (name == "relock_fade") begin
      read_fade_events();
      check(fade_events[3] !== '1 && fade_events[3] !== 'x, {folder, "/fade.hex gives no force_relock"});
      force_line = fade_events[3] === '1 ? -1 : int'(fade_events[3]);
    end
    watchdog(adc_period * (adc.line_count + 4000));
    start_chip();
    pwm_check = 1'b1;
    configure(1'b0);
    symbols.compare_enable = 1'b1;
    wait_port_open();
    play_stream();
    drain();
    check_symbols();

    // the first acquisition counts as one relock
    read_register(REGISTER_SWAP_COUNT, swaps);
    check(swaps != 0 && swap_symbols.size() != 0, "no tap swap");
    read_register(REGISTER_RELOCK_COUNT, value);
    $display("relock count %0d at the end of %s", value, name);
    if (name == "relock") begin
      check(value >= 2, $sformatf("relock count %0d, no relock after the first acquisition", value));
      check_sync_spacing(2, 2);
    end else if (name == "early_freeze") begin
      check(value == 2, $sformatf("relock count %0d, not one relock after the slip", value));
      check_sync_spacing(1, 2);
    end else if (name == "early_lock") begin
      check(value == 2, $sformatf("relock count %0d, not one relock on the main path", value));
      check_sync_spacing(1, 2);
      check_offsets_after_first_swap(EARLY_LOCK_OFFSETS);
    end else if (name == "fade_jump") begin
      check(value <= 2, $sformatf("relock count %0d, more than one relock after the jump", value));
      check_sync_spacing(1, 0);
    end else if (name == "handover_jump") begin
      check(value <= 2, $sformatf("relock count %0d, more than one relock after the jump", value));
      check_sync_spacing(1, 2);
    end else if (name == "relock_fade") begin
      check(value == 2, $sformatf("relock count %0d, not one relock after force_relock", value));
      check_sync_spacing(1, 2);
    end else begin
      check(value == 1, $sformatf("relock count %0d in a case with one acquisition", value));
      check_sync_spacing(0, 2);
    end
    if (name == "single_path" || name == "snr_step" || name == "fading" || name == "relock" || name == "split_paths" ||
        name == "early_lock" || name == "pre_echo" || name == "early_branch") begin
      check_slicer_after_swaps();
    end
    if (name == "early_branch") begin
      check_offsets_after_first_swap(EARLY_BRANCH_OFFSETS);
      expect_register(REGISTER_STATUS, 16'h1 << STATUS_ACQUISITION_BRANCH, 16'h1 << STATUS_ACQUISITION_BRANCH,
                      "acquisition on branch B in early_branch");
    end
    if (name == "pre_echo") begin
      check_offsets_after_first_swap(PRE_ECHO_OFFSETS);
    end
    if (name == "weak_precursor") begin
      check_offsets_after_first_swap(WEAK_PRECURSOR_OFFSETS);
    end
    if (name == "moving_paths") begin
      check_offsets_after_first_swap(MOVING_PATHS_OFFSETS);
      expect_register(REGISTER_WINDOW_MOVES, 16'hffff, 16'h0001, "one window move in moving_paths");
      expect_register(REGISTER_WINDOW_OFFSETS, 16'hffff, MOVING_PATHS_FINAL_OFFSETS, "offsets after the move");
    end
    if (name == "split_paths" || name == "early_lock" || name == "pre_echo") begin
      check_diversity_gain();
    end
    if (name == "snr_step_slip") begin
      check_slicer_after_swaps();
    end
    if (name == "far_echo") begin
      check_noise_estimate();
    end
    if (name == "echo_noise") begin
      check_noise_balance();
    end

    // segment lock held to the end, on either antenna alone too, and through a fade of either
    if (name == "false_sync" || name == "lost_a" || name == "lost_b" || name == "fade_a" || name == "fade_dip" ||
        name == "fade_turn" || name == "fade_fields" || name == "handover_jump" || name == "turn_freeze" ||
        name == "turn_return" || name == "relock_fade") begin
      expect_register(REGISTER_STATUS, 16'h1 << STATUS_SEGMENT_LOCKED, 16'h1 << STATUS_SEGMENT_LOCKED,
                      {"segment lock at the end of ", name});
    end

    // Every segment of valid symbols up to the end of the case. The precursor cases miss the bar, so they are
    // judged on it only with +judge_precursors, which the own check precursor-check gives.
    if (name == "false_sync" || name == "early_sync" || name == "lost_a" || name == "lost_b" ||
        name == "early_freeze" || name == "weak_precursor") begin
      check_valid_symbols(1'b1);
    end
    if (name == "far_precursor" || name == "near_precursor") begin
      check_valid_symbols($test$plusargs("judge_precursors"));
    end

    // Valid symbols decided right, through a fade of the acquisition antenna and on precursors in both branches. The
    // equal precursor cases miss the bar, so they too are judged only with +judge_precursors.
    if (name == "fade_a") begin
      check_wrong_decisions(1'b1);
    end
    if (name == "equal_near_precursor" || name == "equal_far_precursor" || name == "precursor_near" ||
        name == "precursor_weak") begin
      check_wrong_decisions($test$plusargs("judge_precursors"));
    end

    // Fades of the acquisition antenna two fields after the lock, the fade's start left out. A faded antenna is not
    // passed alone while its fade lasts, and one that returns in another phase leaves the carrier locked. A fade
    // of six fields leaves the lock and an estimate in every field. After a timing jump in a lasting fade the lock
    // drops as it would without the fade, or holds with the symbols right.
    if (name == "fade_dip" || name == "fade_turn" || name == "fade_fields") begin
      load_fade_events();
      check_wrong_decisions(1'b1, fade_symbol(1));
    end
    if (name == "fade_turn" || name == "turn_freeze" || name == "turn_return") begin
      check(carrier_lost_symbol < 0, $sformatf("carrier_locked low at symbol %0d", carrier_lost_symbol));
    end
    if (name == "fade_fields") begin
      check_swaps_in_fade();
    end
    if (name == "fade_jump") begin
      int jump;
      int quiet;
      load_fade_events();
      jump = fade_symbol(2);
      quiet = jump < 0 ? -1 : quiet_after(jump);
      $display("timing jump at symbol %0d, bus quiet after symbol %0d", jump, quiet);
      if (jump >= 0 && quiet >= 0 && quiet - jump <= JUMP_DROP_SEGMENTS * SEGMENT_SYMBOLS) begin
        check_wrong_decisions(1'b1, fade_symbol(1), jump);
      end else begin
        check_wrong_decisions(1'b1, fade_symbol(1));
      end
    end

    // Second events close to a handover. Both fades' starts are left out, and the lock must hold through them. A
    // timing jump after a handover relocks as without the fade, with the valid symbols before the jump and from the
    // relock's point of validity judged, or the tags follow the jump and every valid symbol is judged. A relock
    // forced during a fade of the other antenna ends the first lock's judged symbols at the write, and the fade of
    // the acquisition antenna after it is judged from the relock's point of validity.
    if (name == "turn_freeze" || name == "turn_return") begin
      load_fade_events();
      check_wrong_decisions(1'b1, fade_symbol(1), SYMBOLS_LIMIT, fade_symbol(2));
    end
    if (name == "handover_jump") begin
      int jump;
      int realigned;
      logic [15:0] relocks;
      load_fade_events();
      read_register(REGISTER_RELOCK_COUNT, relocks);
      jump = fade_symbol(2);
      realigned = jump >= 0 && symbols.lock_sync > jump ? symbols.lock_sync : -1;
      $display("timing jump at symbol %0d, lock or tag timing again from symbol %0d", jump, realigned);
      if (realigned >= 0) begin
        check(realigned - jump <= JUMP_RELOCK_FIELDS * setup_setting(REGISTER_FIELD_SEGMENTS,
                                                                     FIELD_SEGMENTS_RESET_VALUE) * SEGMENT_SYMBOLS,
              $sformatf("sym_sync timing changed %0d symbols after the jump", realigned - jump));
        check_wrong_decisions(1'b1, fade_symbol(1), jump);
        check_wrong_decisions(1'b1, -1, SYMBOLS_LIMIT, -1, realigned, relocks == 2);
      end else begin
        check_wrong_decisions(1'b1, fade_symbol(1));
      end
    end
    if (name == "relock_fade") begin
      load_fade_events();
      $display("force_relock at symbol %0d, relock's first sym_sync at symbol %0d", force_symbol, symbols.lock_sync);
      check(force_symbol >= 0 && symbols.lock_sync > force_symbol, "no relock after force_relock");
      check_wrong_decisions(1'b1, fade_symbol(1), force_symbol);
      check_wrong_decisions(1'b1, -1, SYMBOLS_LIMIT, fade_symbol_after(2, symbols.lock_sync), symbols.lock_sync);
    end

    // a field sync found in every field under an echo on the acquisition branch
    if (name == "echo_sync") begin
      check_field_syncs(swaps);
    end

    // The eye where the specification makes the soft symbols valid. far_echo's margin is small, so it is judged only
    // with +judge_eye, which the own check eye-check gives, and a miss leaves the other checks of the run in force.
    if (name == "workload" || name == "headroom" || name == "single_path" || name == "fading" || name == "relock" ||
        name == "split_paths" || name == "early_lock" || name == "pre_echo" || name == "early_branch" ||
        (name == "far_echo" && $test$plusargs("judge_eye"))) begin
      check_slicer_after_training();
    end
    if (name == "workload") begin
      report_peak_window();
    end
    expect_case_registers();

    // read after the case's registers, since it plays zeros for two PWM periods
    check_pwm();

    // the worst boundary means something only once a swap has happened
    if (name == "workload") begin
      read_register(REGISTER_SWAP_BOUNDARY_WORST, value);
      $display("FIGURE msym_per_s %0.4f", symbol_rate(adc_period));
      if (swaps != 0) begin
        $display("FIGURE tap_swap_boundary %0d", value[2:0]);
      end
    end
    if (name == "headroom" && symbols.mismatches == 0 && symbols.received >= symbols.expected_count) begin
      $display("FIGURE headroom_msym_per_s %0.4f", symbol_rate(adc_period));
    end
    $display("result of %s: %0d checks failed", name, failures - failures_before);
  endtask

  // Every vcxo_pwm period lasts 4,096 core clock cycles, the first one after rst_n at half duty since the timing
  // loop waits for lock, and a period whose duty PWM_DUTY gives before and after it has that width.
  task automatic check_pwm();
    logic [15:0] duty_first;
    logic [15:0] duty_last;
    int          periods;
    read_register(REGISTER_PWM_DUTY, duty_first);
    periods = pwm_periods;
    while (pwm_periods < periods + 2) begin
      @(posedge core_clk);
    end
    read_register(REGISTER_PWM_DUTY, duty_last);
    $display("vcxo_pwm: %0d periods, the first high for %0d cycles", pwm_periods, pwm_first_width);
    check(pwm_periods > 2, "no vcxo_pwm period seen");
    check(pwm_period_violations == 0, $sformatf("%0d vcxo_pwm periods not %0d cycles long", pwm_period_violations,
                                                 PWM_PERIOD));
    check(pwm_first_width == PWM_RESET_DUTY, $sformatf("first vcxo_pwm period high for %0d cycles", pwm_first_width));
    if (duty_first == duty_last && duty_last[11:0] != 12'd0) begin
      while (vcxo_pwm !== 1'b0) begin
        @(posedge core_clk);
      end
      $display("vcxo_pwm high for %0d cycles at PWM_DUTY %04h", pwm_width, duty_last);
      check(pwm_width == int'(duty_last[11:0]), $sformatf("vcxo_pwm high for %0d cycles at PWM_DUTY %04h", pwm_width,
                                                       duty_last));
    end
  endtask

  // branch a's strong echo lies outside the window and must not count as noise; the model gives the exact values
  task automatic check_noise_estimate();
    logic [15:0] peak_a;
    logic [15:0] noise_a;
    logic [15:0] peak_b;
    logic [15:0] noise_b;
    read_register(REGISTER_PEAK_A_POWER, peak_a);
    read_register(REGISTER_NOISE_A_POWER, noise_a);
    read_register(REGISTER_PEAK_B_POWER, peak_b);
    read_register(REGISTER_NOISE_B_POWER, noise_b);
    $display("peak and noise power: branch a %0d %0d, branch b %0d %0d", peak_a, noise_a, peak_b, noise_b);
    check(case_expects(REGISTER_NOISE_A_POWER) && case_expects(REGISTER_NOISE_B_POWER),
          {folder, "/counts.hex gives no noise power to compare"});
    check(noise_a != 16'hffff && noise_b != 16'hffff, "a noise estimate found no noise lag");
  endtask

  // The same thermal noise on both antennas, and an echo outside the window on branch A, which is no noise.
  task automatic check_noise_balance();
    logic [15:0] noise_a;
    logic [15:0] noise_b;
    real         ratio;
    read_register(REGISTER_NOISE_A_POWER, noise_a);
    read_register(REGISTER_NOISE_B_POWER, noise_b);
    ratio = noise_a > noise_b ? real'(noise_a) / real'(noise_b == 0 ? 1 : noise_b) :
                                real'(noise_b) / real'(noise_a == 0 ? 1 : noise_a);
    $display("noise power: branch a %0d, branch b %0d, ratio %0.2f", noise_a, noise_b, ratio);
    check(noise_a != 16'h0000 && noise_b != 16'h0000 && noise_a != 16'hffff && noise_b != 16'hffff,
          "a noise estimate is missing or found no noise lag");
    check(ratio <= NOISE_RATIO_MAX, $sformatf("noise powers %0d and %0d differ by a factor of %0.2f for equal noise",
                                              noise_a, noise_b, ratio));
  endtask

  // rst_n in mid-traffic, then the same stream again from its first line, bit exact

  task automatic run_reset_pin();
    load_case("workload");
    watchdog(ADC_PERIOD * (2 * adc.line_count + 4000));
    start_chip();
    configure(1'b0);
    symbols.compare_enable = 1'b1;
    wait_port_open();
    wait_received(TRAFFIC_SYMBOLS);
    check_compared();

    // between two ADC edges, with the symbol bus low at once
    @(posedge adc_clk);
    #7ns;
    assert_reset();
    check(sym_valid == 1'b0, "sym_valid high 1 ns after rst_n fell");
    wait_adc_cycles(20);

    // the stream and the setup again from the first line, the first frame 1 us after rst_n
    release_reset();
    configure(1'b1);
    wait_port_open();
    while (symbols.first_sync < 0 && !adc.stream_done()) begin
      @(posedge adc_clk);
    end
    wait_received(symbols.first_sync + 2 * SEGMENT_SYMBOLS + 1);
    check_compared();
    check_sync_spacing(0, 2);
  endtask

  // a soft reset set and cleared over SPI in mid-traffic
  task automatic run_soft_reset(input int control_bit);
    logic [15:0] control;
    logic [15:0] value;
    logic [15:0] relocks;
    logic [15:0] margin;
    logic [15:0] status;
    longint      cleared_cycle;
    int          quiet_cycles;
    string       domain;
    domain = control_bit == CONTROL_SOFT_RESET_CORE ? "core soft reset" : "capture soft reset";

    // lock is regained only at a field sync, so this run takes a case with short fields; one watchdog covers
    // both soft resets
    load_case("soft_reset");
    if (control_bit == CONTROL_SOFT_RESET_CORE) begin
      watchdog(2 * ADC_PERIOD * (adc.line_count + 4000));
    end
    start_chip();
    configure(1'b0);
    symbols.compare_enable = 1'b1;
    wait_port_open();
    wait_received(TRAFFIC_SYMBOLS);
    check_compared();
    symbols.compare_enable = 1'b0;

    // set; the bus is low within 40 ns
    read_register(REGISTER_CONTROL, control);
    read_register(REGISTER_RELOCK_COUNT, relocks);
    read_register(REGISTER_NOISE_MARGIN, margin);
    read_register(REGISTER_STATUS, status);
    write_soft_reset(control | (16'h1 << control_bit), domain);

    // the register file and the SPI port stay out of the soft reset
    expect_register(REGISTER_ID, 16'hffff, ID_VALUE, {"identification during the ", domain});
    expect_register(REGISTER_CONTROL, 16'hffff, control | (16'h1 << control_bit), {domain, " bit set"});
    expect_soft_reset_status(control_bit, relocks, status);
    wait_adc_cycles(200);

    // cleared, a write in the very next frame, then both read back
    spi.deselect_gap = 25.0ns;
    spi.write(REGISTER_CONTROL, control);
    cleared_cycle = symbols.cycle;
    spi.write(REGISTER_NOISE_MARGIN, margin ^ 16'h0001);
    expect_register(REGISTER_CONTROL, 16'hffff, control, {domain, " bit cleared"});
    spi.deselect_gap = 50.0ns;
    expect_after_clear(control_bit, margin, domain);

    // No symbol may follow soon after the clear: nothing sent before the reset survives it, after a capture
    // reset no sample is taken before the port opens again, and after a core reset no symbol is sent
    // before segment lock, which needs more than a segment of samples.
    symbols.quiet_reason = {"no new symbol can exist yet after the ", domain};
    quiet_cycles = control_bit == CONTROL_SOFT_RESET_CORE ? 2 * SEGMENT_SYMBOLS : PORT_OPEN_EDGE - 4;
    while (symbols.cycle < cleared_cycle + quiet_cycles) begin
      @(posedge adc_clk);
    end
    symbols.quiet = 1'b0;

    // recovery: lock again with a regular sym_sync
    symbols.restart();
    while (!adc.stream_done()) begin
      @(posedge adc_clk);
    end
    $display("%0d symbols after the %s, %0d sym_sync, %0d irregular spacings", symbols.received, domain,
             symbols.syncs, symbols.irregular_spacings);
    check(symbols.received > 2 * SEGMENT_SYMBOLS, $sformatf("only %0d symbols after the %s", symbols.received, domain));
    check_sync_spacing(2, 2);
    read_register(REGISTER_STATUS, value);
    check(value[STATUS_SEGMENT_LOCKED], {"segment lock not regained after the ", domain});
  endtask

  // resets of one domain in mid-traffic, and an access in the first cycle after each

  localparam int STATUS_CLEAR_DONE = 2;
  localparam int STATUS_PORT_OPEN = 3;
  localparam logic [15:0] STATUS_LIVE_MASK = 16'h000f;
  localparam logic [15:0] STATUS_CORE_READY = (16'h1 << STATUS_CLEAR_DONE) | (16'h1 << STATUS_PORT_OPEN);
  localparam realtime SPI_PERIOD = 50.0ns;
  localparam int WRITE_EDGES = 24;

  // a CONTROL write that sets a soft reset, returning 40 ns after its last rising edge, by when the reset acts
  task automatic write_soft_reset(input logic [15:0] value, input string domain);
    realtime hold;
    realtime gap;
    hold = spi.select_hold;
    gap = spi.deselect_gap;
    spi.select_hold = 1.0ns;
    spi.deselect_gap = 15.0ns;
    spi.write(REGISTER_CONTROL, value);
    spi.select_hold = hold;
    spi.deselect_gap = gap;
    check(sym_valid == 1'b0, {"sym_valid high 40 ns after the frame that set the ", domain});
    symbols.quiet = 1'b1;
    symbols.quiet_reason = {domain, " is set"};
  endtask

  // The core soft reset returns the units' status to its reset values. Under the capture soft reset the core keeps
  // its state, as read just before it.
  task automatic expect_soft_reset_status(input int control_bit, input logic [15:0] relocks,
                                          input logic [15:0] status);
    if (control_bit == CONTROL_SOFT_RESET_CORE) begin
      expect_register(REGISTER_STATUS, STATUS_LIVE_MASK, 16'h0000, "live STATUS bits during the core soft reset");
      expect_register(REGISTER_RELOCK_COUNT, 16'hffff, 16'h0000, "RELOCK_COUNT during the core soft reset");
    end else begin
      expect_register(REGISTER_STATUS, STATUS_LIVE_MASK, status, "live STATUS bits during the capture soft reset");
      expect_register(REGISTER_RELOCK_COUNT, 16'hffff, relocks, "RELOCK_COUNT during the capture soft reset");
    end
  endtask

  // the write of the first frame after the clear was taken, and the clear sequence has ended
  task automatic expect_after_clear(input int control_bit, input logic [15:0] margin, input string domain);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, margin ^ 16'h0001,
                    {"write in the first frame after the ", domain, " was cleared"});
    spi.write(REGISTER_NOISE_MARGIN, margin);
    expect_register(REGISTER_STATUS, STATUS_CORE_READY, STATUS_CORE_READY,
                    {"clear_done and port_open after the ", domain});
  endtask

  // A capture soft reset alone in mid-traffic, then a core soft reset inside it, cleared first so that the core
  // starts as after rst_n. The capture reset is cleared by a frame whose last rising edge comes 1 ns after a
  // rising edge of adc_clk, so the next edge is edge 1 and the sample taken at edge 514 is line 513 of the case:
  // the case is then bit exact from its first symbol.
  task automatic run_capture_release();
    logic [15:0] control;
    logic [15:0] relocks;
    logic [15:0] status;
    realtime     frame_length;
    realtime     release_edge;
    int          cycles;
    load_case("workload");
    watchdog(ADC_PERIOD * (2 * adc.line_count + 8000));
    start_chip();
    configure(1'b0);
    control = control_setting();
    symbols.compare_enable = 1'b1;
    wait_port_open();
    wait_received(TRAFFIC_SYMBOLS);
    check_compared();
    symbols.compare_enable = 1'b0;

    // capture alone
    read_register(REGISTER_RELOCK_COUNT, relocks);
    read_register(REGISTER_STATUS, status);
    write_soft_reset(control | (16'h1 << CONTROL_SOFT_RESET_CAPTURE), "capture soft reset");
    adc.hold = 1'b1;
    expect_soft_reset_status(CONTROL_SOFT_RESET_CAPTURE, relocks, status);

    // core too, and the core released first
    spi.write(REGISTER_CONTROL, control | (16'h1 << CONTROL_SOFT_RESET_CAPTURE) | (16'h1 << CONTROL_SOFT_RESET_CORE));
    expect_soft_reset_status(CONTROL_SOFT_RESET_CORE, relocks, status);
    spi.write(REGISTER_CONTROL, control | (16'h1 << CONTROL_SOFT_RESET_CAPTURE));
    expect_register(REGISTER_STATUS, STATUS_LIVE_MASK, STATUS_CORE_READY,
                    "STATUS after the core soft reset, the capture side still in reset");

    // capture released at a known edge, and the stream from line 0 there
    frame_length = spi.select_lead + (WRITE_EDGES - 1) * SPI_PERIOD;
    @(posedge adc_clk);
    cycles = int'($ceil((frame_length + 100.0ns) / ADC_PERIOD));
    release_edge = $realtime + cycles * ADC_PERIOD;
    #(release_edge + 1.0ns - frame_length - $realtime);
    fork
      spi.write(REGISTER_CONTROL, control);
      begin
        #(release_edge + 0.5ns - $realtime);
        adc.hold = 1'b0;
        symbols.restart();
        symbols.quiet_reason = "the sample port is closed after the capture soft reset";
      end
    join
    $display("capture soft reset cleared 1 ns after the rising edge of adc_clk at %0.3f us", release_edge / 1.0us);
    symbols.compare_enable = 1'b1;
    wait_port_open();
    play_stream();
    drain();
    check_symbols();
    check_sync_spacing(0, 2);
  endtask

  // rst_n falls in the middle of a write frame in mid-traffic, and the frame is lost. A read while rst_n is low is
  // ignored, with spi_miso low. The first frame 1 us after the release reads the reset values.
  task automatic run_reset_in_frame();
    logic [15:0] value;
    fork
      spi.write(REGISTER_FIELD_SEGMENTS, 16'h0155);
      begin
        repeat (WRITE_EDGES / 2) @(posedge spi_sclk);
        #5ns;
        assert_reset();
      end
    join
    read_register(REGISTER_ID, value);
    check(value == 16'h0000, $sformatf("a read while rst_n is low returned %04h", value));
    wait_adc_cycles(4);
    release_reset();
    wait_spi_idle_time();
    expect_register(REGISTER_FIELD_SEGMENTS, 16'hffff, FIELD_SEGMENTS_RESET_VALUE, "a write cut by rst_n");
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED, 16'h0, "write_discarded after a frame cut by rst_n");
    expect_register(REGISTER_ID, 16'hffff, ID_VALUE, "identification after rst_n");
  endtask

  // spi_cs_n high resets the frame, and the next frame after the shortest gap and lead is taken from its first edge
  task automatic run_frame_reset();
    logic [15:0] original;
    read_register(REGISTER_NOISE_MARGIN, original);
    spi.select_lead = 28.0ns;
    spi.deselect_gap = 25.0ns;
    spi.write_cut(REGISTER_NOISE_MARGIN, 16'h000a, WRITE_EDGES - 1);
    spi.write(REGISTER_NOISE_MARGIN, 16'h0009);
    spi.read_cut(REGISTER_NOISE_MARGIN, 12);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, 16'h0009, "write and read right after aborted frames");
    spi.write_cut(REGISTER_NOISE_MARGIN, 16'h000a, 1);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, 16'h0009, "read right after a frame aborted at its first edge");
    spi.select_lead = 30.0ns;
    spi.deselect_gap = 50.0ns;
    spi.write(REGISTER_NOISE_MARGIN, original);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, original, "restored noise margin");
  endtask

  // SPI frames at the specification's limits, in mid-traffic, with the symbols still bit exact
  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] original;
    load_case("workload");
    watchdog(ADC_PERIOD * (adc.line_count + 4000));

    // a write while the core is still held in reset is discarded and flagged, and a read there returns zero
    core_clock_running = 1'b0;
    start_chip();
    wait_spi_idle_time();
    spi.write(REGISTER_NOISE_MARGIN, 16'h000f);
    read_register(REGISTER_ID, value);
    check(value == 16'h0000, $sformatf("a read before the core left rst_n returned %04h", value));
    core_clock_running = 1'b1;
    wait_adc_cycles(2);
    read_register(REGISTER_NOISE_MARGIN, value);
    check(value != 16'h000f, "a write made before the core left rst_n was taken");
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED, 16'h1 << STATUS_WRITE_DISCARDED,
                    "write_discarded");
    spi.write(REGISTER_STATUS, 16'h0000);
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED, 16'h1 << STATUS_WRITE_DISCARDED,
                    "write_discarded after writing 0");
    spi.write(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED);
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED, 16'h0, "write_discarded cleared");
    spi.write(REGISTER_NOISE_MARGIN, 16'h000f);
    spi.write(REGISTER_CONTROL, control_setting());
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED, 16'h0, "write_discarded after taken writes");
    expect_register(REGISTER_ID, 16'hffff, ID_VALUE, "identification");

    // a configuration register holds every bit written, and keeps it while another register is written, before any
    // stream starts
    spi.write(REGISTER_FIELD_THRESHOLD, 16'h5a5a);
    expect_register(REGISTER_FIELD_THRESHOLD, 16'hffff, 16'h5a5a, "field threshold written and read back");
    spi.write(REGISTER_NOISE_MARGIN, 16'h000f);
    expect_register(REGISTER_FIELD_THRESHOLD, 16'hffff, 16'h5a5a, "field threshold after a write elsewhere");
    spi.write(REGISTER_FIELD_THRESHOLD, 16'ha5a5);
    expect_register(REGISTER_FIELD_THRESHOLD, 16'hffff, 16'ha5a5, "field threshold's other bits");
    spi.write(REGISTER_NOISE_MARGIN, 16'h000f);
    expect_register(REGISTER_FIELD_THRESHOLD, 16'hffff, 16'ha5a5, "field threshold's other bits after a write elsewhere");

    // rst_n returns the registers to their reset values, then the case starts as usual
    start_chip();
    configure(1'b0);
    symbols.compare_enable = 1'b1;
    wait_port_open();
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_WRITE_DISCARDED, 16'h0, "write_discarded after rst_n");

    // the noise margin is taken at a freeze: the workload's first field sync has passed once symbols flow, and these
    // frames end long before the second
    wait_received(SPI_AFTER_SYMBOLS);
    read_register(REGISTER_NOISE_MARGIN, original);

    // read-only and unlisted addresses ignore writes
    spi.write(REGISTER_ID, 16'h1234);
    expect_register(REGISTER_ID, 16'hffff, ID_VALUE, "identification after a write");
    spi.write(REGISTER_UNUSED, 16'hffff);
    expect_register(REGISTER_UNUSED, 16'hffff, 16'h0000, "unlisted address");

    // the shortest lead and gap, and cs_n rising right after the last rising edge
    spi.select_lead = 28.0ns;
    spi.deselect_gap = 25.0ns;
    spi.select_hold = 1.0ns;
    spi.write(REGISTER_NOISE_MARGIN, 16'h0005);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, 16'h0005, "back-to-back write and read at the limits");
    spi.write(REGISTER_NOISE_MARGIN, 16'h0006);
    spi.write(REGISTER_NOISE_MARGIN, 16'h0007);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, 16'h0007, "two writes back to back");
    spi.select_hold = 50.0ns;

    // aborted frames change nothing, and the frame right after each works
    for (int cut = 1; cut < 24; cut += 2) begin
      spi.write_cut(REGISTER_NOISE_MARGIN, 16'h000a, cut);
      expect_register(REGISTER_NOISE_MARGIN, 16'hffff, 16'h0007, $sformatf("write aborted after %0d edges", cut));
    end
    spi.read_cut(REGISTER_ID, 4);
    spi.read_cut(REGISTER_ID, 20);
    expect_register(REGISTER_ID, 16'hffff, ID_VALUE, "read after aborted reads");
    spi.select_lead = 30.0ns;
    spi.deselect_gap = 50.0ns;
    spi.write(REGISTER_NOISE_MARGIN, original);
    expect_register(REGISTER_NOISE_MARGIN, 16'hffff, original, "restored noise margin");

    // the traffic went on undisturbed
    play_stream();
    drain();
    check_symbols();
    check_sync_spacing(0, 2);

    // force_relock reads as zero and drops segment lock, which only a field sync restores, so the bus falls quiet
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_SEGMENT_LOCKED, 16'h1 << STATUS_SEGMENT_LOCKED,
                    "segment lock before force_relock");
    spi.write(REGISTER_CONTROL, control_setting() | (16'h1 << CONTROL_FORCE_RELOCK));
    expect_register(REGISTER_CONTROL, 16'hffff, control_setting(), "CONTROL after force_relock");
    expect_register(REGISTER_STATUS, 16'h1 << STATUS_SEGMENT_LOCKED, 16'h0, "segment lock after force_relock");
    wait_adc_cycles(2 * PIPELINE_SYMBOLS);
    symbols.quiet = 1'b1;
    symbols.quiet_reason = "segment lock is dropped by force_relock";
    wait_adc_cycles(2 * SEGMENT_SYMBOLS);
  endtask

  // memory BIST from the bist_en pin, with the setup written meanwhile, then a core soft reset restores the
  // SRAMs before the sample port opens
  task automatic run_bist();
    int      cycles;
    int      fail_cycles;
    load_case("workload");
    watchdog(ADC_PERIOD * (adc.line_count + 4000));
    start_chip();
    wait_spi_idle_time();
    check(bist_done == 1'b0 && bist_fail == 1'b0, "bist_done or bist_fail high before the test");
    @(posedge core_clk);
    bist_en = 1'b1;
    cycles = 0;
    fail_cycles = 0;
    fork
      configure(1'b0);
      while (bist_done !== 1'b1 && cycles < 2 * BIST_CYCLES_MAX) begin
        @(posedge core_clk);
        cycles++;
        if (bist_fail !== 1'b0) begin
          fail_cycles++;
        end
      end
    join
    $display("bist_done after %0d core clock cycles", cycles);
    check(cycles >= BIST_CYCLES_MIN && cycles <= BIST_CYCLES_MAX, $sformatf("bist_done after %0d cycles", cycles));
    check(fail_cycles == 0, "bist_fail high during the test");
    bist_en = 1'b0;
    spi.write(REGISTER_CONTROL, control_setting() | (16'h1 << CONTROL_SOFT_RESET_CORE));
    spi.write(REGISTER_CONTROL, control_setting());
    check(bist_done == 1'b1 && bist_fail == 1'b0, "bist_done or bist_fail changed after bist_en fell");
    $display("soft reset after the BIST cleared by ADC edge %0d", adc.edge_number);
    if (adc.edge_number >= PORT_OPEN_EDGE - 1) begin
      fail($sformatf("the soft reset after the BIST ended at ADC edge %0d, after the sample port opened",
                     adc.edge_number));
    end

    // the SRAMs serve the datapath again, so the first symbols are bit exact
    symbols.compare_enable = 1'b1;
    wait_port_open();
    expect_register(REGISTER_STATUS, (16'h1 << STATUS_BIST_DONE) | (16'h1 << STATUS_BIST_FAIL),
                    16'h1 << STATUS_BIST_DONE, "BIST status");
    expect_register(REGISTER_BIST_FAIL_MAP, 16'hffff, 16'h0000, "BIST fail map");
    wait_received(BIST_SYMBOLS);
    check_compared();
    check(bist_done == 1'b1 && bist_fail == 1'b0, "bist_done or bist_fail changed in traffic");

    // A second test in mid-traffic passes, since the SRAMs ignore the datapath's requests while bist_en is high.
    // It clears the taps and coefficients, so the symbols after it are not compared.
    symbols.compare_enable = 1'b0;
    @(posedge core_clk);
    bist_en = 1'b1;
    cycles = 0;
    while (bist_done !== 1'b0 && cycles < 16) begin
      @(posedge core_clk);
      cycles++;
    end
    check(bist_done === 1'b0, "bist_done still high after a new start");
    cycles = 0;
    fail_cycles = 0;
    while (bist_done !== 1'b1 && cycles < 2 * BIST_CYCLES_MAX) begin
      @(posedge core_clk);
      cycles++;
      if (bist_fail !== 1'b0) begin
        fail_cycles++;
      end
    end
    $display("bist_done after %0d core clock cycles in traffic", cycles);
    check(cycles >= BIST_CYCLES_MIN - 16 && cycles <= BIST_CYCLES_MAX, $sformatf("bist_done after %0d cycles in traffic",
                                                                             cycles));
    check(fail_cycles == 0 && bist_fail == 1'b0, "bist_fail high in a test in traffic");
    expect_register(REGISTER_BIST_FAIL_MAP, 16'hffff, 16'h0000, "BIST fail map after a test in traffic");
    bist_en = 1'b0;
    spi.write(REGISTER_CONTROL, control_setting() | (16'h1 << CONTROL_SOFT_RESET_CORE));
    spi.write(REGISTER_CONTROL, control_setting());
  endtask

endmodule
