`timescale 1ns/1ps

module scan_tb;

  // scan shift at 25 MHz on core_clk
  localparam real SCAN_HALF = 20.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 256;

  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire [7:0] sym_data;
  wire       sym_valid;
  wire       sym_sync;
  wire       bist_done;
  wire       bist_fail;
  wire       spi_miso;
  wire       vcxo_pwm;

  always #(SCAN_HALF) core_clk = ~core_clk;

  kencur_dfe dut (
    .adc_a_data ({6'd0, scan_in[3:0]}),
    .adc_b_data ({6'd0, scan_in[7:4]}),
    .adc_clk    (1'b0),
    .sym_data   (sym_data),
    .sym_valid  (sym_valid),
    .sym_sync   (sym_sync),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .bist_en    (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .spi_sclk   (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .vcxo_pwm   (vcxo_pwm)
  );

  int         length [CHAINS];
  int         cycles = 0;
  int         errors = 0;
  logic [7:0] sent [MAX_CYCLES];
  logic [7:0] seen [MAX_CYCLES];
  logic [15:0] lfsr [CHAINS];
  int         given;
  int         wrong;
  int         first_wrong;
  int         measured;

  // cycles after which the pattern agrees, searched only when the reported length does not
  function automatic int measured_length(input int chain);
    bit agrees;
    for (int delay = 1; delay + WINDOW / 2 <= cycles; delay++) begin
      agrees = 1'b1;
      for (int cycle = delay; cycle <= cycles && agrees; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      cycles = length[chain] + WINDOW > cycles ? length[chain] + WINDOW : cycles;
      lfsr[chain] = 16'hace1 ^ (16'h1111 * (chain + 1));
    end
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN FAIL chains longer than the bench holds");
      $finish;
    end
    $display("shift %0d cycles of core_clk at %0.1f ns through %0d chains, from scan_en rising", cycles, 2 * SCAN_HALF,
             CHAINS);

    // a pseudo-random pattern of its own on each chain, so that a crossed or inverted chain shows
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      end
    end

    // rst_n drives every register directly in test mode
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(SCAN_HALF / 2);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // The outputs are read a quarter cycle after each rising edge, where the falling-edge flops at the end of a
    // chain already show the bit that they took half a cycle after the last rising-edge flop.
    #(SCAN_HALF / 2);
    scan_en = 1'b1;
    scan_in = sent[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge core_clk);
      #(SCAN_HALF / 2);
      seen[cycle] = sym_data;
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("chain %0d length %0d, %0d bits out as shifted in", chain, length[chain],
                 cycles - length[chain] + 1);
      end else begin
        $display("chain %0d length %0d in the report: %0d of %0d bits wrong, first at cycle %0d (%b for %b)",
                 chain, length[chain], wrong, cycles - length[chain] + 1, first_wrong, seen[first_wrong][chain],
                 sent[first_wrong - length[chain]][chain]);
        measured = measured_length(chain);
        if (measured < 0) begin
          $display("chain %0d pattern never came out", chain);
        end else begin
          $display("chain %0d pattern out after %0d cycles", chain, measured);
        end
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains wrong", errors);
    end
    $finish;
  end

endmodule
