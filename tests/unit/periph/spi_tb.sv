`timescale 1ns/1ps

module spi_tb;

  localparam real CORE_HALF = 3.643;
  localparam real ADC_HALF = 23.234;
  localparam real SCLK_HALF = 25.0;
  localparam real MOSI_DELAY = 22.0;
  localparam real CS_SETUP = 28.0;
  localparam real CS_HIGH_MIN = 25.0;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic core_clock_run = 1'b1;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic adc_clock;
  logic spi_clock;
  logic core_rst_n;
  logic datapath_rst_n;
  logic capture_rst_n;
  logic spi_rst_n;
  logic spi_frame_rst_n;

  logic        core_ready;
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        write_discarded;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic        read_acknowledge;
  logic [15:0] read_data;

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

  logic [15:0] status_word [0:17];

  int errors = 0;
  int force_relock_cycles = 0;
  realtime last_edge_time = 0.0;
  realtime datapath_reset_time = 0.0;
  realtime lock_count_change_time = 0.0;
  bit corrupt = 0;

  always #(CORE_HALF) if (core_clock_run) core_clk = ~core_clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;

  clock_reset_control clocks (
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

  spi_port port (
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
    .segment_locked        (status_word[0][0]),
    .field_locked          (status_word[0][1]),
    .clear_done            (status_word[0][2]),
    .port_open             (status_word[0][3]),
    .bist_done             (status_word[0][4]),
    .bist_fail             (status_word[0][5]),
    .carrier_locked        (status_word[0][6]),
    .acquisition_branch    (status_word[0][7]),
    .bist_fail_map         (status_word[14][10:0]),
    .relock_count          (status_word[1][7:0]),
    .skipped_field_syncs   (status_word[2][7:0]),
    .swap_count            (status_word[3][7:0]),
    .swap_boundary_last    (status_word[4][2:0]),
    .swap_boundary_worst   (status_word[5][2:0]),
    .swap_late_count       (status_word[6][7:0]),
    .peak_a_power          (status_word[7]),
    .peak_b_power          (status_word[8]),
    .noise_a_power         (status_word[9]),
    .noise_b_power         (status_word[10]),
    .peak_a_lag            (status_word[11][7:0]),
    .peak_b_lag            (status_word[11][15:8]),
    .window_offsets        (status_word[15]),
    .window_clamps         (status_word[16]),
    .window_moves          (status_word[17][7:0]),
    .error_power           (status_word[12]),
    .nco_frequency         (status_word[13]),
    .pwm_duty              (status_word[13] ^ 16'hffff)
  );

  always @(negedge datapath_rst_n) begin
    datapath_reset_time = $realtime;
  end

  always @(cfg_lock_count) begin
    lock_count_change_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (force_relock) begin
      force_relock_cycles = force_relock_cycles + 1;
    end
  end

  // model master: mosi and spi_cs_n move 22 ns after a rising edge, miso is sampled at the next rising edge
  task automatic frame(input bit read, input logic [6:0] address, input logic [15:0] data, input int edges,
                       input real cs_hold, output logic [15:0] received);
    logic [31:0] bits;
    received = 16'h0000;
    bits = {read, address, data, 8'h00};
    if (read) begin
      bits = {read, address, 24'h000000};
    end
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    #(CS_SETUP);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      if (read && edge_number >= 17 && edge_number <= 32) begin
        received = {received[14:0], spi_miso};
      end
      if ((!read || edge_number <= 16 || edge_number > 32) && edge_number > 1 && spi_miso !== 1'b0) begin
        $display("FAIL: miso active outside the read data at edge %0d", edge_number);
        errors++;
      end
      spi_sclk = 1'b1;
      last_edge_time = $realtime;
      if (edge_number == edges) begin
        #(cs_hold);
        spi_cs_n = 1'b1;
        #(SCLK_HALF - cs_hold);
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
      end else begin
        #(MOSI_DELAY);
        spi_mosi = (edge_number < 32) ? bits[31 - edge_number] : 1'b0;
        #(SCLK_HALF - MOSI_DELAY);
        spi_sclk = 1'b0;
        #(SCLK_HALF);
      end
    end
    #(CS_HIGH_MIN);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame(1'b0, address, data, 24, SCLK_HALF, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    frame(1'b1, address, 16'h0000, 32, SCLK_HALF, data);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected) begin
      $display("FAIL: %s: register %02h reads %04h, expected %04h", what, address, value, expected);
      errors++;
    end
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL: %s", what);
      errors++;
    end
  endtask

  logic [6:0] config_address [0:11];
  logic [15:0] config_reset [0:11];
  logic [15:0] config_mask [0:11];
  logic [15:0] value;
  logic [15:0] corrupt_bit;

  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
    end
    corrupt_bit = corrupt ? 16'h0004 : 16'h0000;

    config_address = '{7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18, 7'h19, 7'h1A, 7'h1B};
    config_reset   = '{16'd64, 16'd8, 16'd2, 16'd313, 16'd400, 16'd48, 16'd4, 16'h86f4, 16'h008a, 16'h008a, 16'd5, 16'd5};
    config_mask    = '{16'h00ff, 16'h001f, 16'h0003, 16'h01ff, 16'hffff, 16'hffff, 16'h000f, 16'hffff, 16'h00ff,
                       16'h00ff, 16'h000f, 16'h000f};

    for (int index = 0; index < 18; index++) begin
      status_word[index] = 16'h1111 * index + 16'h0f0f;
    end
    status_word[0] = 16'h00eb;

    // an edge on every reset at the start, so the asynchronous resets act
    #(1.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;

    // first frame at the earliest time after rst_n
    #(200.0);
    rst_n = 1'b1;
    #(1000.0 - CS_SETUP);
    write_register(7'h10, 16'h005a ^ corrupt_bit);
    expect_register(7'h10, 16'h005a, "first frame after rst_n");
    write_register(7'h10, 16'd64);

    // identity and reset values
    expect_register(7'h00, 16'hdfe1, "id");
    expect_register(7'h01, 16'h0018, "control reset value");
    expect_register(7'h02, 16'h00eb, "status");
    for (int index = 0; index < 12; index++) begin
      expect_register(config_address[index], config_reset[index], "configuration reset value");
    end

    // every configuration register, back to back
    for (int index = 0; index < 12; index++) begin
      write_register(config_address[index], 16'hffff);
    end
    for (int index = 0; index < 12; index++) begin
      expect_register(config_address[index], config_mask[index], "configuration all ones");
    end
    for (int index = 0; index < 12; index++) begin
      write_register(config_address[index], 16'h5a5a + index);
      read_register(config_address[index], value);
      expect_true(value === ((16'h5a5a + index) & config_mask[index]), "configuration write then read");
    end
    expect_true(cfg_noise_margin === 4'((16'h5a5a + 10) & 16'h000f), "noise margin output");
    expect_true(cfg_window_threshold === 4'((16'h5a5a + 11) & 16'h000f), "window threshold output");
    expect_true(cfg_field_segments === 9'h05d, "field segments output");

    // status registers follow their inputs
    expect_register(7'h20, status_word[1] & 16'h00ff, "relock count");
    expect_register(7'h21, status_word[2] & 16'h00ff, "skipped field syncs");
    expect_register(7'h22, status_word[3] & 16'h00ff, "swap count");
    expect_register(7'h23, status_word[4] & 16'h0007, "swap boundary last");
    expect_register(7'h24, status_word[5] & 16'h0007, "swap boundary worst");
    expect_register(7'h25, status_word[6] & 16'h00ff, "swap late count");
    expect_register(7'h26, status_word[7], "peak a power");
    expect_register(7'h27, status_word[8], "peak b power");
    expect_register(7'h28, status_word[9], "noise a power");
    expect_register(7'h29, status_word[10], "noise b power");
    expect_register(7'h2A, status_word[11] & 16'h00ff, "peak a lag");
    expect_register(7'h2B, status_word[11] >> 8, "peak b lag");
    expect_register(7'h2C, status_word[12], "error power");
    expect_register(7'h2D, status_word[13], "nco frequency");
    expect_register(7'h2E, status_word[13] ^ 16'hffff, "pwm duty");
    expect_register(7'h2F, status_word[15], "window offsets");
    expect_register(7'h30, status_word[16], "window clamps");
    expect_register(7'h31, status_word[17] & 16'h00ff, "window moves");
    expect_register(7'h03, status_word[14] & 16'h07ff, "bist fail map");

    // read-only and unmapped addresses
    write_register(7'h00, 16'h1234);
    expect_register(7'h00, 16'hdfe1, "id ignores writes");
    write_register(7'h26, 16'h1234);
    expect_register(7'h26, status_word[7], "status ignores writes");
    write_register(7'h7f, 16'h1234);
    expect_register(7'h7f, 16'h0000, "unmapped address");
    expect_register(7'h0f, 16'h0000, "unmapped address");

    // aborted write and read frames
    write_register(7'h13, 16'h0100);
    frame(1'b0, 7'h13, 16'h0111, 20, SCLK_HALF, value);
    frame(1'b0, 7'h13, 16'h0111, 23, 1.0, value);
    expect_register(7'h13, 16'h0100, "aborted write");
    frame(1'b1, 7'h13, 16'h0000, 12, SCLK_HALF, value);
    frame(1'b1, 7'h13, 16'h0000, 20, SCLK_HALF, value);
    expect_register(7'h13, 16'h0100, "read after an aborted read");

    // spi_cs_n rising 1 ns after the last edge
    frame(1'b0, 7'h14, 16'hbeef, 24, 1.0, value);
    frame(1'b1, 7'h14, 16'h0000, 32, 1.0, value);
    expect_true(value === 16'hbeef, "early spi_cs_n on write and read");
    frame(1'b0, 7'h15, 16'h1357, 24, 1.0, value);
    frame(1'b0, 7'h16, 16'h0009, 24, 1.0, value);
    frame(1'b1, 7'h15, 16'h0000, 32, 1.0, value);
    expect_true(value === 16'h1357, "back to back with early spi_cs_n");
    expect_register(7'h16, 16'h0009, "back to back with early spi_cs_n");

    // a write reaches its register within 40 ns of the last edge
    write_register(7'h16, 16'h000c);
    expect_true(cfg_lock_count === 4'hc && lock_count_change_time > last_edge_time
                && lock_count_change_time - last_edge_time <= 40.0, "write latency");
    $display("register written %0.1f ns after the last edge", lock_count_change_time - last_edge_time);

    // edges beyond the frame are ignored
    frame(1'b0, 7'h17, 16'h2468, 31, SCLK_HALF, value);
    expect_register(7'h17, 16'h2468, "long write frame");
    frame(1'b1, 7'h17, 16'h0000, 40, SCLK_HALF, value);
    expect_true(value === 16'h2468, "long read frame");

    // force_relock is a single-cycle pulse that reads back as zero
    force_relock_cycles = 0;
    write_register(7'h01, 16'h001c);
    #(100.0);
    expect_true(force_relock_cycles == 1, "force_relock pulse");
    expect_register(7'h01, 16'h0018, "force_relock reads zero");

    // core soft reset set and cleared, frames still served
    write_register(7'h01, 16'h0019);
    expect_true(datapath_rst_n === 1'b0 && core_rst_n === 1'b1, "core soft reset asserts datapath reset only");
    expect_true(datapath_reset_time > last_edge_time && datapath_reset_time - last_edge_time <= 40.0,
                "soft reset latency");
    $display("datapath reset %0.1f ns after the last edge", datapath_reset_time - last_edge_time);
    write_register(7'h18, 16'h0005);
    expect_register(7'h18, 16'h0005, "write during core soft reset");
    expect_true(datapath_rst_n === 1'b0, "datapath held in soft reset");
    write_register(7'h01, 16'h0018);
    #(30.0);
    expect_true(datapath_rst_n === 1'b1, "core soft reset released");

    // capture soft reset
    write_register(7'h01, 16'h001a);
    #(100.0);
    expect_true(capture_rst_n === 1'b0 && datapath_rst_n === 1'b1, "capture soft reset asserts capture reset only");
    expect_register(7'h01, 16'h001a, "control with capture soft reset");
    write_register(7'h01, 16'h0010);
    #(150.0);
    expect_true(capture_rst_n === 1'b1, "capture soft reset released");
    expect_true(cfg_training_enable === 1'b0 && cfg_adapt_enable === 1'b1, "enable bits");

    // rst_n in the middle of a frame
    fork
      frame(1'b0, 7'h10, 16'h0077, 24, SCLK_HALF, value);
      begin
        #(400.0);
        rst_n = 1'b0;
        #(100.0);
        rst_n = 1'b1;
      end
    join
    #(1000.0);
    expect_register(7'h10, 16'd64, "rst_n during a frame");
    expect_register(7'h01, 16'h0018, "rst_n clears control");

    // writes while core_clk is stopped after rst_n are discarded and flagged
    rst_n = 1'b0;
    #(20.0);
    core_clock_run = 1'b0;
    #(20.0);
    rst_n = 1'b1;
    #(1000.0);
    write_register(7'h10, 16'h0033);
    write_register(7'h11, 16'h0003);
    read_register(7'h00, value);
    expect_true(value === 16'h0000, "read before the core left reset returns zero");
    core_clock_run = 1'b1;
    #(100.0);
    expect_register(7'h10, 16'd64, "discarded write");
    expect_register(7'h11, 16'd8, "discarded write");
    expect_register(7'h02, 16'h01eb, "discarded write flag");
    write_register(7'h02, 16'h00ff);
    expect_register(7'h02, 16'h01eb, "flag ignores a write of zero");
    write_register(7'h02, 16'h0100);
    expect_register(7'h02, 16'h00eb, "flag cleared by writing one");
    write_register(7'h10, 16'h0044);
    expect_register(7'h10, 16'h0044, "write after the flag");

    if (errors == 0) begin
      $display("PASS spi_tb");
    end else begin
      $display("FAIL spi_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("FAIL spi_tb: watchdog");
    $finish;
  end

endmodule
