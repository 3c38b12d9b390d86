module equalizer_tb #(
  parameter int FEEDBACK_TAPS = 120
);

  localparam int MEMORIES = (FEEDBACK_TAPS / 12 + 1) / 2;
  localparam int MAX_SLOTS = 20000;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        slot_active = 1'b0;
  logic [3:0]  slot_cycle = '0;
  logic [11:0] u = '0;
  logic        u_segment_locked = 1'b0;
  logic [9:0]  u_symbol_index = '0;
  logic        u_field_sync_segment = 1'b0;
  logic        u_relock = 1'b0;
  logic        u_taps_swapped = 1'b0;
  logic [15:0] ff_rescale = 16'd16384;
  logic        symbol_strobe;
  logic [7:0]  symbol_soft;
  logic        symbol_sync;
  logic [15:0] error_power;
  logic        clear_done;
  logic [MEMORIES-1:0] bist_fail;

  logic [51:0] slots [MAX_SLOTS];
  logic [24:0] symbols [MAX_SLOTS];
  logic [31:0] counts [4];
  string       folder;
  int          received = 0;
  int          mismatches = 0;
  int          cycles = 0;

  always #5 clock = ~clock;

  equalizer #(
    .FEEDBACK_TAPS (FEEDBACK_TAPS)
  ) dut (
    .clock                (clock),
    .reset_n              (reset_n),
    .slot_active          (slot_active),
    .slot_cycle           (slot_cycle),
    .u                    (u),
    .u_segment_locked     (u_segment_locked),
    .u_symbol_index       (u_symbol_index),
    .u_field_sync_segment (u_field_sync_segment),
    .u_relock             (u_relock),
    .u_taps_swapped       (u_taps_swapped),
    .ff_rescale           (ff_rescale),
    .cfg_ff_step          (counts[3][15:8]),
    .cfg_fb_step          (counts[3][7:0]),
    .cfg_adapt_enable     (1'b1),
    .cfg_training_enable  (1'b1),
    .symbol_strobe        (symbol_strobe),
    .symbol_soft          (symbol_soft),
    .symbol_sync          (symbol_sync),
    .error_power          (error_power),
    .clear_done           (clear_done),
    .bist_mode            (1'b0),
    .bist_request         (1'b0),
    .bist_write           (1'b0),
    .bist_address         (8'd0),
    .bist_pattern         (1'b0),
    .bist_expect          (1'b0),
    .bist_clear           (1'b0),
    .bist_fail            (bist_fail)
  );

  // every soft symbol, with the error power left by the symbol before it
  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (reset_n && symbol_strobe) begin
      if (received >= int'(counts[1])) begin
        $display("ERROR: " , "symbol %0d is one too many", received);
        mismatches++;
      end else if ({error_power, symbol_sync, symbol_soft} !== symbols[received]) begin
        if (mismatches < 10) begin
          $display("ERROR: " , "symbol %0d: got power %0d sync %0d soft %0d, expected power %0d sync %0d soft %0d", received,
                 error_power, symbol_sync, symbol_soft, symbols[received][24:9], symbols[received][8],
                 symbols[received][7:0]);
        end
        mismatches++;
      end
      received++;
    end
  end

  task automatic restart();
    int waited;
    reset_n = 1'b0;
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    waited = 0;
    while (!clear_done) begin
      @(negedge clock);
      waited++;
      if (waited > 20) begin
        $display("ERROR: " , "clear_done not raised within 20 cycles of reset");
        $finish;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL equalizer: no +vectors folder");
      $finish;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/slots.hex"}, slots);
    $readmemh({folder, "/symbols.hex"}, symbols);
    if (counts[0] == 0 || counts[0] > MAX_SLOTS) begin
      $display("FAIL equalizer: bad slot count %0d", counts[0]);
      $finish;
    end

    @(negedge clock);
    restart();

    // slot word: reset, gap, u, locked, index, field sync, relock, swapped, rescale
    for (int n = 0; n < int'(counts[0]); n++) begin
      if (slots[n][50]) begin
        repeat (30) @(negedge clock);
        restart();
      end
      repeat (int'(slots[n][49:42])) @(negedge clock);
      u                    = slots[n][41:30];
      u_segment_locked     = slots[n][29];
      u_symbol_index       = slots[n][28:19];
      u_field_sync_segment = slots[n][18];
      u_relock             = slots[n][17];
      u_taps_swapped       = slots[n][16];
      ff_rescale           = slots[n][15:0];
      for (int cycle = 0; cycle < 12; cycle++) begin
        slot_active = 1'b1;
        slot_cycle  = 4'(cycle);
        @(negedge clock);
      end
      slot_active = 1'b0;
      slot_cycle  = '0;
    end
    repeat (40) @(negedge clock);

    if (received != int'(counts[1])) begin
      $display("ERROR: " , "received %0d symbols, expected %0d", received, counts[1]);
      mismatches++;
    end
    if (error_power !== counts[2][15:0]) begin
      $display("ERROR: " , "final error power %0d, expected %0d", error_power, counts[2]);
      mismatches++;
    end
    if (mismatches == 0) begin
      $display("PASS equalizer %0d taps: %0d slots, %0d symbols, error power %0d, %0d cycles", FEEDBACK_TAPS,
               counts[0], received, error_power, cycles);
    end else begin
      $display("FAIL equalizer %0d taps: %0d mismatches", FEEDBACK_TAPS, mismatches);
    end
    $finish;
  end

endmodule
