module field_sync_detector_tb;

  localparam int MAX_SLOTS = 1 << 21;

  logic               clock = 1'b0;
  logic               reset_n = 1'b0;
  logic               slot_active = 1'b0;
  logic [3:0]         slot_cycle = 4'd0;
  logic [9:0]         view_i0 = '0;
  logic signed [10:0] pilot_level = '0;
  logic [15:0]        threshold = '0;
  logic               restart = 1'b0;
  logic               declared;
  logic [23:0]        inputs [MAX_SLOTS];

  field_sync_detector dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .slot_active (slot_active),
    .slot_cycle  (slot_cycle),
    .view_i0     (view_i0),
    .pilot_level (pilot_level),
    .threshold   (threshold),
    .restart     (restart),
    .declared    (declared)
  );

  always #5 clock = !clock;

  // one word a slot: restart in bit 21, pilot level in bits 20 to 10, on-time sample in bits 9 to 0
  initial begin
    string  input_path;
    string  log_path;
    integer slots;
    integer value;
    integer log_file;
    if (!$value$plusargs("inputs=%s", input_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("slots=%d", slots) || !$value$plusargs("threshold=%d", value)) begin
      $fatal(1, "missing plusargs");
    end
    if (slots > MAX_SLOTS) begin
      $fatal(1, "too many slots");
    end
    threshold = 16'(value);
    $readmemh(input_path, inputs, 0, slots - 1);
    log_file = $fopen(log_path, "w");
    repeat (3) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);

    for (int slot = 0; slot < slots; slot++) begin
      view_i0 = inputs[slot][9:0];
      pilot_level = inputs[slot][20:10];
      restart = inputs[slot][21];
      for (int cycle = 0; cycle < 12; cycle++) begin
        slot_active = 1'b1;
        slot_cycle = 4'(cycle);
        @(negedge clock);
      end

      // idle cycles between some slots, in which nothing may change
      slot_active = 1'b0;
      slot_cycle = 4'd0;
      repeat (slot % 3) @(negedge clock);
      if (declared) begin
        $fwrite(log_file, "declared %0d\n", slot);
      end
    end
    $fwrite(log_file, "slots %0d\n", slots);
    $fclose(log_file);
    $finish;
  end

endmodule
