`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_HALF = 3.643;
  localparam real ADC_HALF = 23.234;

  // The interface document's Memory BIST section gives 2,560 cycles of test and bist_done about 2,570 cycles
  // after bist_en rises. The bound allows ten cycles over that figure for the pin synchronizer and the collars.
  localparam int TEST_CYCLES = 2560;
  localparam int DONE_CYCLES = 2580;
  localparam int WATCHDOG_CYCLES = 4000;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic bist_en = 1'b0;

  wire [7:0] sym_data;
  wire       sym_valid;
  wire       sym_sync;
  wire       bist_done;
  wire       bist_fail;
  wire       spi_miso;
  wire       vcxo_pwm;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;

  kencur_dfe dut (
    .adc_a_data (10'd0),
    .adc_b_data (10'd0),
    .adc_clk    (adc_clk),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_sync   (sym_sync),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .vcxo_pwm   (vcxo_pwm)
  );

  int  errors = 0;
  int  cycles = 0;
  int  done_cycle = -1;
  bit  expect_fail;

  initial begin
    expect_fail = $test$plusargs("expect_fail");
    $display("core_clk at %0.3f ns, adc_clk at %0.3f ns", 2 * CORE_HALF, 2 * ADC_HALF);

    rst_n = 1'b0;
    repeat (64) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (64) @(posedge core_clk);

    // start, counting core cycles from the edge that first sees bist_en high
    @(negedge core_clk);
    bist_en = 1'b1;
    while (bist_done !== 1'b1 && cycles < WATCHDOG_CYCLES) begin
      @(posedge core_clk);
      #1;
      cycles++;
      if (bist_done !== 1'b0 && bist_done !== 1'b1) begin
        $display("ERROR bist_done is %b after %0d cycles", bist_done, cycles);
        errors++;
        break;
      end
    end
    done_cycle = cycles;
    $display("cycles from bist_en to bist_done: %0d", done_cycle);

    if (bist_done !== 1'b1) begin
      $display("ERROR bist_done did not rise within %0d cycles", WATCHDOG_CYCLES);
      errors++;
    end else if (done_cycle < TEST_CYCLES || done_cycle > DONE_CYCLES) begin
      $display("ERROR bist_done rose after %0d cycles, outside %0d to %0d", done_cycle, TEST_CYCLES, DONE_CYCLES);
      errors++;
    end

    // bist_fail is judged while bist_done is high, and both must hold
    if (bist_done === 1'b1) begin
      repeat (32) begin
        if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
          $display("ERROR bist_done %b bist_fail %b, %0d cycles after bist_done rose", bist_done, bist_fail,
                   cycles - done_cycle);
          errors++;
          break;
        end
        @(posedge core_clk);
        #1;
        cycles++;
      end
    end

    if (expect_fail) begin
      $display("bist_done %b bist_fail %b with a stuck bit planted", bist_done, bist_fail);
    end else begin
      $display("bist_done %b bist_fail %b on fault-free memories", bist_done, bist_fail);
    end
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
