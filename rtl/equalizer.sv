module equalizer #(
  parameter int FEEDBACK_TAPS = 120,
  localparam int LANES = FEEDBACK_TAPS / 12,
  localparam int MEMORIES = (LANES + 1) / 2
) (
  input  logic                clock,
  input  logic                reset_n,

  input  logic                slot_active,
  input  logic [3:0]          slot_cycle,
  input  logic signed [11:0]  u,
  input  logic                u_segment_locked,
  input  logic [9:0]          u_symbol_index,
  input  logic                u_field_sync_segment,
  input  logic                u_relock,
  input  logic                u_taps_swapped,
  input  logic [15:0]         ff_rescale,

  input  logic [7:0]          cfg_ff_step,
  input  logic [7:0]          cfg_fb_step,
  input  logic                cfg_adapt_enable,
  input  logic                cfg_training_enable,

  output logic                symbol_strobe,
  output logic [7:0]          symbol_soft,
  output logic                symbol_sync,
  output logic [15:0]         error_power,
  output logic                clear_done,

  input  logic                bist_mode,
  input  logic                bist_request,
  input  logic                bist_write,
  input  logic [7:0]          bist_address,
  input  logic                bist_pattern,
  input  logic                bist_expect,
  input  logic                bist_clear,
  output logic [MEMORIES-1:0] bist_fail
);

  localparam int MAIN_TAP = 9;

  // symbol tag: locked, first symbol of a segment, trained, known level negative
  typedef struct packed {
    logic locked;
    logic first;
    logic train;
    logic negative;
  } symbol_tag_t;

  logic [3:0]                    issue_word;
  logic [6:1]                    token_valid;
  logic [6:1][3:0]               token_word;
  logic [9:7]                    tail;
  logic                          slot_end;
  logic                          history_shift;
  logic                          step_load;
  logic                          write_pending;

  logic [3:0]                    clear_count;
  logic                          clear_active;

  logic                          restart_armed;
  logic                          restart_armed_next;
  logic                          restart;
  logic                          initial_steps;
  logic                          last_chip;
  logic                          fb_initial;
  logic [3:0]                    fb_step;
  logic                          feedback_restart;

  logic [MEMORIES-1:0][31:0]     memory_read_data;
  logic [MEMORIES-1:0][31:0]     memory_write_data;
  logic                          write_request;
  logic [7:0]                    write_address;

  logic [FEEDBACK_TAPS:0][2:0]   history;
  logic signed [15:0]            tap_one;
  logic [LANES-1:0][18:0]        lane_product;
  logic [LANES-1:0]              lane_carry;
  logic [3:0][13:0]              magnitudes;
  logic                          step_adapt;
  logic [13:0]                   difference_upper_sum;
  logic [13:0]                   difference_upper_carry;
  logic [13:0]                   difference_lower;
  logic                          difference_lower_carry;
  logic signed [26:0]            partial;

  logic                          train_in;
  logic                          known_negative_in;
  symbol_tag_t                   tag_in;
  symbol_tag_t [MAIN_TAP-1:0]    tag_line;
  symbol_tag_t                   tag_main;

  logic                          hold_clear;
  logic                          hold_armed;
  logic                          hold;

  logic [2:0]                    decision;
  logic signed [9:0]             error;
  logic                          error_adapt;

  // word 11 - c is read in slot cycle c, so word 0 with tap 1 comes last
  assign issue_word = 4'd11 - slot_cycle;
  assign slot_end = slot_active && slot_cycle == 4'd11;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= '0;
      token_word  <= '0;
      tail        <= '0;
    end else begin
      token_valid <= {token_valid[5:1], slot_active};
      token_word  <= {token_word[5:1], issue_word};
      tail        <= {tail[8:7], token_valid[6] && token_word[6] == 4'd0};
    end
  end

  assign history_shift = token_valid[3] && token_word[3] == 4'd0;
  assign step_load = token_valid[4] && token_word[4] == 4'd0;

  // clear words 0 to 11 after reset
  // The lanes' write data stay zero from reset until the first slot, so the clear writes zero.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clear_count <= '0;
    end else if (clear_count != 4'd15) begin
      clear_count <= clear_count + 4'd1;
    end
  end

  assign clear_active = clear_count < 4'd12;
  assign clear_done = clear_count == 4'd15;

  // The first swap after a reset or a relock follows a closed eye, so it restarts the coefficients from a unit
  // main tap instead of rescaling what the equalizer learned before.
  assign restart_armed_next = (restart_armed && !u_taps_swapped) || u_relock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_armed <= 1'b1;
    end else if (slot_end) begin
      restart_armed <= restart_armed_next;
    end
  end

  assign restart = restart_armed && u_taps_swapped;

  // initial or tracking steps
  // The flag changes as the slot ends, so all updates of a slot use one pair of steps.
  assign last_chip = train_in && u_symbol_index == 10'd514;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      initial_steps <= 1'b1;
    end else if (slot_end) begin
      initial_steps <= restart_armed_next || (initial_steps && !last_chip);
    end
  end

  // An initial step of 0 selects the tracking step, so that one 4-bit value gives a single step throughout.
  assign fb_initial = initial_steps && cfg_fb_step[7:4] != 4'd0;
  assign fb_step = fb_initial ? cfg_fb_step[7:4] : cfg_fb_step[3:0];

  // the lanes write zero over the words of the restarting slot, from cycle 4 to 15
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      feedback_restart <= 1'b0;
    end else if (token_valid[3] && token_word[3] == 4'd11) begin
      feedback_restart <= restart;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= token_valid[4] && (step_adapt || feedback_restart);
    end
  end

  assign write_request = clear_active || write_pending;
  assign write_address = {4'd0, clear_active ? clear_count : token_word[5]};

  // coefficient memories, two lanes each
  if (MEMORIES > 0) begin : g_coef_0
    sram_2p_256x32 coef_0 (
      .clock         (clock),
      .reset_n       (reset_n),
      .read_request  (slot_active),
      .read_address  ({4'd0, issue_word}),
      .read_data     (memory_read_data[0]),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (memory_write_data[0]),
      .bist_mode     (bist_mode),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[0])
    );
  end

  if (MEMORIES > 1) begin : g_coef_1
    sram_2p_256x32 coef_1 (
      .clock         (clock),
      .reset_n       (reset_n),
      .read_request  (slot_active),
      .read_address  ({4'd0, issue_word}),
      .read_data     (memory_read_data[1]),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (memory_write_data[1]),
      .bist_mode     (bist_mode),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[1])
    );
  end

  if (MEMORIES > 2) begin : g_coef_2
    sram_2p_256x32 coef_2 (
      .clock         (clock),
      .reset_n       (reset_n),
      .read_request  (slot_active),
      .read_address  ({4'd0, issue_word}),
      .read_data     (memory_read_data[2]),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (memory_write_data[2]),
      .bist_mode     (bist_mode),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[2])
    );
  end

  if (MEMORIES > 3) begin : g_coef_3
    sram_2p_256x32 coef_3 (
      .clock         (clock),
      .reset_n       (reset_n),
      .read_request  (slot_active),
      .read_address  ({4'd0, issue_word}),
      .read_data     (memory_read_data[3]),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (memory_write_data[3]),
      .bist_mode     (bist_mode),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[3])
    );
  end

  if (MEMORIES > 4) begin : g_coef_4
    sram_2p_256x32 coef_4 (
      .clock         (clock),
      .reset_n       (reset_n),
      .read_request  (slot_active),
      .read_address  ({4'd0, issue_word}),
      .read_data     (memory_read_data[4]),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (memory_write_data[4]),
      .bist_mode     (bist_mode),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[4])
    );
  end

  if (MEMORIES > 5) begin : g_coef_5
    sram_2p_256x32 coef_5 (
      .clock         (clock),
      .reset_n       (reset_n),
      .read_request  (slot_active),
      .read_address  ({4'd0, issue_word}),
      .read_data     (memory_read_data[5]),
      .write_request (write_request),
      .write_address (write_address),
      .write_data    (memory_write_data[5]),
      .bist_mode     (bist_mode),
      .bist_request  (bist_request),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_expect   (bist_expect),
      .bist_clear    (bist_clear),
      .bist_fail     (bist_fail[5])
    );
  end

  // feedback lanes
  // With an odd lane count the last lane holds 12 consecutive taps in the low halves of the last memory.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int MEMORY = lane / 2;
    localparam int HALF = lane % 2;
    localparam int STRIDE = (LANES % 2 == 1 && lane == LANES - 1) ? 1 : 2;
    localparam int LEAD = 2 / STRIDE;
    localparam int FIRST_TAP = (STRIDE == 1) ? 12 * lane + 1 : 24 * MEMORY + 1 + HALF;

    logic [11+LEAD:0][2:0] window;
    logic [15:0]           coefficient;
    logic [15:0]           write_data;

    for (genvar i = 0; i < 12 + LEAD; i++) begin : g_window
      if (FIRST_TAP - 2 + STRIDE * i < 0) begin : g_none
        assign window[i] = 3'd0;
      end else begin : g_entry
        assign window[i] = history[FIRST_TAP - 2 + STRIDE * i];
      end
    end

    equalizer_lane #(
      .TAP_ONE (lane == 0),
      .STRIDE  (STRIDE)
    ) lane_unit (
      .clock         (clock),
      .reset_n       (reset_n),
      .word          (token_word[3]),
      .window        (window),
      .read_data     (memory_read_data[MEMORY][16*HALF +: 16]),
      .magnitudes    (magnitudes),
      .restart       (feedback_restart),
      .coefficient   (coefficient),
      .product       (lane_product[lane]),
      .carry         (lane_carry[lane]),
      .write_data    (write_data)
    );

    assign memory_write_data[MEMORY][16*HALF +: 16] = write_data;

    if (lane == 0) begin : g_tap_one
      assign tap_one = coefficient;
    end
  end

  if (LANES % 2 == 1) begin : g_unused_half
    assign memory_write_data[MEMORIES-1][31:16] = '0;
  end

  decision_history #(
    .TAPS (FEEDBACK_TAPS)
  ) decisions (
    .clock   (clock),
    .reset_n (reset_n),
    .shift   (history_shift),
    .newest  (decision),
    .history (history)
  );

  feedback_step steps (
    .clock           (clock),
    .reset_n         (reset_n),
    .error           (error),
    .error_adapt     (error_adapt),
    .load_magnitudes (history_shift),
    .load            (step_load),
    .cfg_fb_step     (fb_step),
    .magnitudes      (magnitudes),
    .adapt           (step_adapt)
  );

  feedback_sum #(
    .LANES (LANES)
  ) feedback (
    .clock       (clock),
    .reset_n     (reset_n),
    .products    (lane_product),
    .carries     (lane_carry),
    .partial     (partial),
    .accumulate  (token_valid[6]),
    .first       (token_word[6] == 4'd11),
    .last        (token_word[6] == 4'd0),
    .upper_sum   (difference_upper_sum),
    .upper_carry (difference_upper_carry),
    .lower       (difference_lower),
    .lower_carry (difference_lower_carry)
  );

  feedforward_filter feedforward (
    .clock        (clock),
    .reset_n      (reset_n),
    .slot_active  (slot_active),
    .slot_cycle   (slot_cycle),
    .u            (u),
    .taps_swapped (u_taps_swapped),
    .restart      (restart),
    .ff_rescale   (ff_rescale),
    .error        (error),
    .error_adapt  (error_adapt),
    .initial_steps(initial_steps),
    .cfg_ff_step  (cfg_ff_step),
    .partial      (partial)
  );

  // tags wait for their symbol at the main feedforward tap
  training_sequence training (
    .clock               (clock),
    .reset_n             (reset_n),
    .advance             (slot_end),
    .segment_locked      (u_segment_locked),
    .symbol_index        (u_symbol_index),
    .field_sync_segment  (u_field_sync_segment),
    .relock              (u_relock),
    .cfg_training_enable (cfg_training_enable),
    .train               (train_in),
    .known_negative      (known_negative_in)
  );

  assign tag_in.locked = u_segment_locked;
  assign tag_in.first = u_segment_locked && u_symbol_index == 10'd0;
  assign tag_in.train = train_in;
  assign tag_in.negative = known_negative_in;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_line <= '0;
      tag_main <= '0;
    end else if (slot_end) begin
      tag_line <= {tag_line[MAIN_TAP-2:0], tag_in};
      tag_main <= tag_line[MAIN_TAP-1];
    end
  end

  // A closed eye after the eye was open stops adaptation from decisions, so the coefficients wait for the next
  // swap or the known symbols instead of following wrong decisions.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_clear <= 1'b0;
    end else if (slot_end) begin
      hold_clear <= u_taps_swapped || u_relock;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_armed <= 1'b0;
    end else if (tail[9]) begin
      if (hold_clear) begin
        hold_armed <= 1'b0;
      end else if (error_power[15:7] == 9'd0) begin
        hold_armed <= 1'b1;
      end
    end
  end

  assign hold = hold_armed && error_power[15:8] != 8'd0;

  slicer slicer_unit (
    .clock            (clock),
    .reset_n          (reset_n),
    .load_multiples   (step_load),
    .coefficient_one  (tap_one),
    .load_partial     (tail[7]),
    .upper_sum        (difference_upper_sum),
    .upper_carry      (difference_upper_carry),
    .lower            (difference_lower),
    .lower_carry      (difference_lower_carry),
    .load_input       (tail[8]),
    .decide           (tail[9]),
    .symbol_locked    (tag_main.locked),
    .symbol_first     (tag_main.first),
    .train            (tag_main.train),
    .known            ({tag_main.negative, 2'd2}),
    .cfg_adapt_enable (cfg_adapt_enable),
    .hold             (hold),
    .decision         (decision),
    .error            (error),
    .error_adapt      (error_adapt),
    .symbol_strobe    (symbol_strobe),
    .symbol_soft      (symbol_soft),
    .symbol_sync      (symbol_sync)
  );

  error_power mean_square (
    .clock   (clock),
    .reset_n (reset_n),
    .start   (symbol_strobe),
    .error   (error),
    .power   (error_power)
  );

endmodule
