module matched_filter #(
  parameter string BRANCH = "a"
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,

  input  logic        slot_start,
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic [9:0]  derot_i0,
  input  logic [9:0]  derot_q0,
  input  logic [9:0]  derot_i1,
  input  logic [9:0]  derot_q1,
  input  logic        segment_locked,
  input  logic [9:0]  symbol_index,
  input  logic [4:0]  cfg_window_lead,

  input  logic        tap_write_valid,
  input  logic [5:0]  tap_write_address,
  input  logic [63:0] tap_write_data,
  output logic        tap_write_ready,
  output logic        tap_bank_active,
  input  logic        tap_swap_request,
  output logic        tap_swap_done,
  output logic        tap_read_valid,
  output logic [3:0]  tap_read_word,
  output logic [63:0] tap_read_data,

  output logic [13:0] mf_out,
  output logic        taps_swapped,
  output logic        clear_done,

  input  logic        taps_bist_mode,
  input  logic        taps_bist_request,
  input  logic        taps_bist_write,
  input  logic [7:0]  taps_bist_address,
  input  logic        taps_bist_pattern,
  input  logic        taps_bist_expect,
  input  logic        taps_bist_clear,
  output logic        taps_bist_fail
);

  logic        swap_now;
  logic        slot_swapped;
  logic        first_read;
  logic        first_swap;
  logic        read_bank;
  logic [3:0]  read_word;
  logic [5:0]  clear_address;
  logic [63:0] clear_word;
  logic        write_now;
  logic        memory_request;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  logic        issue_valid;
  logic [2:0]  tag_valid;
  logic [3:0]  tag_word [3];
  logic [2:0]  tag_swapped;
  logic [2:0]  tag_first;
  logic [2:0]  tag_last;

  logic [19:0] newest [2];
  logic        ring_turn;
  logic        ring_clock;
  logic        tail_clock;
  logic [19:0] ring [22];
  logic [19:0] tail [2];
  logic [9:0]  sample_re0;
  logic [9:0]  sample_im0;
  logic [9:0]  sample_re1;
  logic [9:0]  sample_im1;
  logic        first_word;
  logic        last_word;

  logic [63:0] operand_taps;
  logic [39:0] operand_samples;
  logic        operands_valid;
  logic        operands_first;
  logic        operands_last;
  logic        operands_swapped;
  logic signed [13:0] quarters [4][4];
  logic        quarters_valid;
  logic        quarters_first;
  logic        quarters_last;
  logic        quarters_swapped;
  logic signed [17:0] high [4];
  logic signed [17:0] low [4];
  logic        halves_valid;
  logic        halves_first;
  logic        halves_last;
  logic        halves_swapped;
  logic signed [26:0] term_0;
  logic signed [26:0] term_1;
  logic        terms_valid;
  logic        terms_first;
  logic        terms_last;
  logic        terms_swapped;
  logic signed [30:0] pair;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_swapped;
  logic [15:0] accumulator_low;
  logic        accumulator_carry;
  logic [14:0] accumulator_high;
  logic [16:0] low_next;
  logic signed [30:0] accumulator;
  logic        sum_ready;
  logic        sum_swapped;
  logic signed [30:0] rounded;

  // swap before the first read of a boundary slot
  assign swap_now = slot_start && tap_swap_request && segment_locked && (symbol_index == 10'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_bank_active <= 1'b0;
      tap_swap_done <= 1'b0;
      slot_swapped <= 1'b0;
    end else begin
      tap_bank_active <= tap_bank_active ^ swap_now;
      tap_swap_done <= swap_now;
      if (slot_start) begin
        slot_swapped <= swap_now;
      end
    end
  end

  // clear sequence: unit tap at the reference lag in both banks of branch a, zero taps in branch b
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      if (clear_address == 6'd43) begin
        clear_done <= 1'b1;
      end else if (clear_address == 6'd11) begin
        clear_address <= 6'd32;
      end else begin
        clear_address <= clear_address + 6'd1;
      end
    end
  end

  always_comb begin
    clear_word = '0;
    if (BRANCH == "a" && cfg_window_lead < 5'd24 && clear_address[3:0] == cfg_window_lead[4:1]) begin
      if (cfg_window_lead[0]) begin
        clear_word[31:16] = 16'd4096;
      end else begin
        clear_word[63:48] = 16'd4096;
      end
    end
  end

  // memory port: reads in slot cycles, writes outside them
  // The word to read is counted a cycle ahead, off the sequencer's counter. It is 11 in cycle 0, which follows an
  // idle cycle or cycle 11, so the first read of a slot is found without the sequencer's slot_start.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= 4'd11;
    end else if (slot_active && slot_cycle != 4'd11) begin
      read_word <= 4'd10 - slot_cycle;
    end else begin
      read_word <= 4'd11;
    end
  end

  assign first_read = slot_active && (read_word == 4'd11);
  assign first_swap = tap_swap_request && segment_locked && (symbol_index == 10'd0);
  assign read_bank = first_read ? (tap_bank_active ^ first_swap) : tap_bank_active;

  assign tap_write_ready = clear_done && !slot_active;
  assign write_now = tap_write_valid && tap_write_ready;

  always_comb begin
    if (!clear_done) begin
      memory_request = 1'b1;
      memory_write = 1'b1;
      memory_address = clear_address;
      memory_write_data = clear_word;
    end else if (slot_active) begin
      memory_request = 1'b1;
      memory_write = 1'b0;
      memory_address = {read_bank, 1'b0, read_word};
      memory_write_data = tap_write_data;
    end else begin
      memory_request = write_now;
      memory_write = 1'b1;
      memory_address = tap_write_address;
      memory_write_data = tap_write_data;
    end
  end

  // read tags, aligned with the read data three cycles later
  assign issue_valid = slot_active && clear_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= '0;
      tag_swapped <= '0;
      tag_first <= '0;
      tag_last <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_word[stage] <= '0;
      end
    end else begin
      tag_valid <= {tag_valid[1:0], issue_valid};
      tag_swapped <= {tag_swapped[1:0], slot_start ? swap_now : slot_swapped};
      tag_first <= {tag_first[1:0], read_word == 4'd11};
      tag_last <= {tag_last[1:0], read_word == 4'd0};
      tag_word[0] <= read_word;
      tag_word[1] <= tag_word[0];
      tag_word[2] <= tag_word[1];
    end
  end

  assign tap_read_valid = tag_valid[2];
  assign tap_read_word = tag_word[2];
  assign tap_read_data = memory_read_data;
  assign first_word = tag_first[2];
  assign last_word = tag_last[2];

  // the slot's own pair, held for word 11 and for the ring
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      newest[0] <= '0;
      newest[1] <= '0;
    end else if (slot_start) begin
      newest[0] <= {derot_i0, derot_q0};
      newest[1] <= {derot_i1, derot_q1};
    end
  end

  // History ring, newest pair first. It turns by one pair as each of words 10 to 0 arrives, and word 11 puts
  // the slot's own pair in place of the oldest without turning it, so the body and the tail have clocks of their own.
  assign ring_turn = tap_read_valid && !first_word;

  clock_gate ring_gate (
    .clock_in    (clock),
    .enable      (ring_turn),
    .test_enable (test_enable),
    .clock_out   (ring_clock)
  );

  clock_gate tail_gate (
    .clock_in    (clock),
    .enable      (tap_read_valid),
    .test_enable (test_enable),
    .clock_out   (tail_clock)
  );

  always_ff @(posedge ring_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int index = 0; index < 22; index++) begin
        ring[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 20; index++) begin
        ring[index] <= ring[index + 2];
      end
      ring[20] <= tail[0];
      ring[21] <= tail[1];
    end
  end

  always_ff @(posedge tail_clock or negedge reset_n) begin
    if (!reset_n) begin
      tail[0] <= '0;
      tail[1] <= '0;
    end else begin
      tail[0] <= first_word ? newest[0] : ring[0];
      tail[1] <= first_word ? newest[1] : ring[1];
    end
  end

  always_comb begin
    if (first_word) begin
      {sample_re0, sample_im0} = newest[0];
      {sample_re1, sample_im1} = newest[1];
    end else begin
      {sample_re0, sample_im0} = ring[0];
      {sample_re1, sample_im1} = ring[1];
    end
  end

  // Multiplier operands are registered beside the multipliers, because the read data comes from capture flops at
  // the memory's pins and the sample from a select, and neither leaves time for a multiply in the same cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_taps <= '0;
      operand_samples <= '0;
      operands_valid <= 1'b0;
      operands_first <= 1'b0;
      operands_last <= 1'b0;
      operands_swapped <= 1'b0;
    end else begin
      operands_valid <= tap_read_valid;
      operands_first <= first_word;
      operands_last <= last_word;
      operands_swapped <= tag_swapped[2];
      if (tap_read_valid) begin
        operand_taps <= memory_read_data;
        operand_samples <= {sample_re0, sample_im0, sample_re1, sample_im1};
      end
    end
  end

  // Each product w x is formed from the four nibbles of the tap, the upper one signed, and the nibble products are
  // added into two halves, 256 w_high x + w_low x, in the next stage. Neither a 16 x 10 nor an 8 x 10 multiply
  // fits in one cycle on the routed chip. The products and sums load in every cycle without an enable, since only
  // those marked valid are used.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int component = 0; component < 4; component++) begin
        for (int nibble = 0; nibble < 4; nibble++) begin
          quarters[component][nibble] <= '0;
        end
      end
      quarters_valid <= 1'b0;
      quarters_first <= 1'b0;
      quarters_last <= 1'b0;
      quarters_swapped <= 1'b0;
    end else begin
      quarters_valid <= operands_valid;
      quarters_first <= operands_first;
      quarters_last <= operands_last;
      quarters_swapped <= operands_swapped;
      for (int component = 0; component < 4; component++) begin
        quarters[component][3] <= $signed(operand_taps[16 * (3 - component) + 12 +: 4]) *
                                  $signed(operand_samples[10 * (3 - component) +: 10]);
        for (int nibble = 0; nibble < 3; nibble++) begin
          quarters[component][nibble] <= $signed({1'b0, operand_taps[16 * (3 - component) + 4 * nibble +: 4]}) *
                                         $signed(operand_samples[10 * (3 - component) +: 10]);
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int component = 0; component < 4; component++) begin
        high[component] <= '0;
        low[component] <= '0;
      end
      halves_valid <= 1'b0;
      halves_first <= 1'b0;
      halves_last <= 1'b0;
      halves_swapped <= 1'b0;
    end else begin
      halves_valid <= quarters_valid;
      halves_first <= quarters_first;
      halves_last <= quarters_last;
      halves_swapped <= quarters_swapped;
      for (int component = 0; component < 4; component++) begin
        high[component] <= (18'(quarters[component][3]) <<< 4) + 18'(quarters[component][2]);
        low[component] <= (18'(quarters[component][1]) <<< 4) + 18'(quarters[component][0]);
      end
    end
  end

  // real part of each tap's product, Re w Re x - Im w Im x
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      term_0 <= '0;
      term_1 <= '0;
      terms_valid <= 1'b0;
      terms_first <= 1'b0;
      terms_last <= 1'b0;
      terms_swapped <= 1'b0;
    end else begin
      terms_valid <= halves_valid;
      terms_first <= halves_first;
      terms_last <= halves_last;
      terms_swapped <= halves_swapped;
      term_0 <= ((27'(high[0]) - 27'(high[1])) <<< 8) + (27'(low[0]) - 27'(low[1]));
      term_1 <= ((27'(high[2]) - 27'(high[3])) <<< 8) + (27'(low[2]) - 27'(low[3]));
    end
  end

  // the two taps of a word, then the accumulation over the slot's 12 words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair <= '0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_swapped <= 1'b0;
    end else begin
      pair <= 31'(term_0) + 31'(term_1);
      pair_valid <= terms_valid;
      pair_first <= terms_first;
      pair_last <= terms_last;
      pair_swapped <= terms_swapped;
    end
  end

  // The accumulator is kept as two halves with the carry between them registered, and the output stage adds the
  // last carry.
  assign low_next = (pair_first ? 17'd0 : 17'(accumulator_low)) + 17'(pair[15:0]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_low <= '0;
      accumulator_carry <= 1'b0;
      accumulator_high <= '0;
      sum_ready <= 1'b0;
      sum_swapped <= 1'b0;
    end else begin
      sum_ready <= pair_valid && pair_last;
      sum_swapped <= pair_swapped;
      if (pair_valid) begin
        accumulator_low <= low_next[15:0];
        accumulator_carry <= low_next[16];
        if (pair_first) begin
          accumulator_high <= pair[30:16];
        end else begin
          accumulator_high <= accumulator_high + pair[30:16] + 15'(accumulator_carry);
        end
      end
    end
  end

  assign accumulator = {accumulator_high + 15'(accumulator_carry), accumulator_low};

  // output of the slot: round and saturate to 14 bits
  assign rounded = (accumulator + 31'sd1024) >>> 11;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mf_out <= '0;
      taps_swapped <= 1'b0;
    end else if (sum_ready) begin
      if (rounded > 31'sd8191) begin
        mf_out <= 14'sd8191;
      end else if (rounded < -31'sd8192) begin
        mf_out <= -14'sd8192;
      end else begin
        mf_out <= rounded[13:0];
      end
      taps_swapped <= sum_swapped;
    end
  end

  // the memory carries the branch in its instance name, which the floorplan looks up
  if (BRANCH == "a") begin : g_branch_a
    sram_1p_64x64 taps_a (
      .clock        (clock),
      .reset_n      (reset_n),
      .request      (memory_request),
      .write        (memory_write),
      .address      (memory_address),
      .write_data   (memory_write_data),
      .read_data    (memory_read_data),
      .bist_mode    (taps_bist_mode),
      .bist_request (taps_bist_request),
      .bist_write   (taps_bist_write),
      .bist_address (taps_bist_address),
      .bist_pattern (taps_bist_pattern),
      .bist_expect  (taps_bist_expect),
      .bist_clear   (taps_bist_clear),
      .bist_fail    (taps_bist_fail)
    );
  end else begin : g_branch_b
    sram_1p_64x64 taps_b (
      .clock        (clock),
      .reset_n      (reset_n),
      .request      (memory_request),
      .write        (memory_write),
      .address      (memory_address),
      .write_data   (memory_write_data),
      .read_data    (memory_read_data),
      .bist_mode    (taps_bist_mode),
      .bist_request (taps_bist_request),
      .bist_write   (taps_bist_write),
      .bist_address (taps_bist_address),
      .bist_pattern (taps_bist_pattern),
      .bist_expect  (taps_bist_expect),
      .bist_clear   (taps_bist_clear),
      .bist_fail    (taps_bist_fail)
    );
  end

endmodule
