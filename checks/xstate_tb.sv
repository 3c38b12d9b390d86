`timescale 1ns/1ps

module xstate_tb;

  localparam real CORE_HALF = 3.643;
  localparam real ADC_HALF = 23.234;
  localparam real SPI_HALF = 25.0;
  localparam int RESET_CYCLES = 160;
  localparam int RUN_CYCLES = 600;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n = 1'b1;

  wire [7:0] sym_data;
  wire       sym_valid;
  wire       sym_sync;
  wire       bist_done;
  wire       bist_fail;
  wire       spi_miso;
  wire       vcxo_pwm;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(ADC_HALF) adc_clk = ~adc_clk;
  always #(SPI_HALF) spi_sclk = ~spi_sclk;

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
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .vcxo_pwm   (vcxo_pwm)
  );

  // control outputs, sym_data whatever sym_valid says
  wire [13:0] control = {sym_data, sym_valid, sym_sync, bist_done, bist_fail, spi_miso, vcxo_pwm};

  string names [14] = '{"sym_data[7]", "sym_data[6]", "sym_data[5]", "sym_data[4]", "sym_data[3]", "sym_data[2]",
                        "sym_data[1]", "sym_data[0]", "sym_valid", "sym_sync", "bist_done", "bist_fail",
                        "spi_miso", "vcxo_pwm"};

  logic        watching = 1'b0;
  logic [13:0] seen_unknown = '0;

  task automatic look(input string moment);
    for (int index = 0; index < 14; index++) begin
      if (control[13 - index] !== 1'b0 && control[13 - index] !== 1'b1 && !seen_unknown[index]) begin
        seen_unknown[index] = 1'b1;
        $display("output %s is %b at %0.1f ns (%s)", names[index], control[13 - index], $realtime, moment);
      end
    end
  endtask

  // every change of an output and every core clock edge after the reset
  always @(control) begin
    if (watching) begin
      look("after reset");
    end
  end

  always @(posedge core_clk) begin
    if (watching) begin
      look("after reset");
    end
  end

  initial begin
    $display("reset for %0d cycles, outputs watched for %0d cycles after it, core_clk at %0.3f ns", RESET_CYCLES,
             RUN_CYCLES, 2 * CORE_HALF);
    repeat (16) @(posedge core_clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);

    // reset is asserted asynchronously in every domain, so the outputs must be known before it ends
    look("at the end of reset");
    #1;
    rst_n = 1'b1;
    watching = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    if (seen_unknown == '0) begin
      $display("cycles %0d after reset, every control output known", RUN_CYCLES);
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL %0d control outputs unknown", $countones(seen_unknown));
    end
    $finish;
  end

endmodule
