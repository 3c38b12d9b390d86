module estimate_statistics (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        start,
  input  logic [7:0]  result_words,
  input  logic        lag_free_ahead,
  input  logic        finished,
  input  logic [7:0]  reference_lag,
  input  logic [4:0]  window_lead,
  input  logic [3:0]  noise_margin,
  input  logic [3:0]  window_threshold,

  output logic        lag_request,
  output logic        lag_write,
  output logic [7:0]  address,
  output logic [63:0] write_data,
  input  logic [63:0] lag_read_data,

  output logic        estimate_done,
  output logic [7:0]  peak_lag,
  output logic [15:0] peak_power,
  output logic [15:0] noise_power,
  output logic [7:0]  window_offset,
  output logic [7:0]  window_clamps,
  output logic [5:0]  path_offset
);

  localparam logic [7:0] ALL_WORDS = 8'd128;
  localparam logic [7:0] SUMMARY_WORD = 8'd192;
  localparam logic [7:0] WINDOW_TAPS = 8'd24;
  localparam logic [4:0] DIVIDE_STEPS = 5'd31;

  // the window search covers lags P-32 to P+32, 33 result words from the one that holds P-32 or P-33
  localparam logic [7:0] RANGE_HALF = 8'd32;
  localparam logic [7:0] RANGE_LAGS = 8'd64;
  localparam logic [7:0] RANGE_WORDS = 8'd33;
  // lags from a path to the first null of its main lobe, kept after the strongest path and before an earlier one
  localparam logic [7:0] PATH_MARGIN = 8'd4;
  localparam logic [7:0] LAST_TAP = 8'd23;

  // The noise pass reads each result word twice, once four words ahead to mark path lags and once to sum it, so
  // that every lag within 8 of a path lag is known before the lag is summed.
  localparam logic [6:0] GUARD_WORDS = 7'd4;
  localparam logic [7:0] PRIMING_WORDS = 8'd8;

  typedef enum logic [3:0] {
    IDLE,
    PEAK,
    THRESHOLD,
    WINDOW,
    NOISE,
    DIVIDE,
    SUBTRACT,
    ADD_BACK,
    SUMMARY,
    DONE
  } state_t;

  state_t state;

  logic [7:0]  next_word;
  logic [1:0]  spacing;
  logic        issue;
  logic [1:0]  issue_pipe;
  logic        priming;
  logic        probe_turn;
  logic        issue_probe;
  logic [1:0]  probe_pipe;
  logic        component_probe;
  logic        component_active;
  logic [1:0]  component;
  logic [15:0] component_value;
  logic [15:0] rounded;
  logic [10:0] magnitude;
  logic        in_flight;

  logic        s1_valid;
  logic        s1_probe;
  logic        s1_imaginary;
  logic [10:0] s1_magnitude;
  logic [21:0] square;
  logic        s2_valid;
  logic        s2_probe;
  logic        s2_imaginary;
  logic [21:0] s2_square;
  logic [21:0] partial;
  logic        s3_valid;
  logic        s3_probe;
  logic [22:0] s3_power;
  logic [7:0]  lag;

  logic [22:0] peak;
  logic [7:0]  peak_lag_work;
  logic [22:0] threshold;
  logic [7:0]  window_start;
  logic [7:0]  window_position;
  logic [17:0] path_flags;
  logic        near_path;
  logic        noise_lag;
  logic [30:0] total;
  logic [7:0]  count;
  logic [7:0]  remainder;
  logic [8:0]  shifted;
  logic [9:0]  trial;
  logic [4:0]  divide_step;
  logic [3:0]  shift_step;
  logic [30:0] energy;
  logic [23:0] difference;
  logic [15:0] noise_floor;
  logic [15:0] noise_value;

  // window search
  logic [7:0]  range_position;
  logic        in_range;
  logic [22:0] range_peak;
  logic [7:0]  range_lag;
  logic [22:0] even_peak;
  logic [5:0]  even_position;
  logic [22:0] window_level;
  logic [6:0]  range_first_word;
  logic        window_pass_end;
  logic [7:0]  strongest_k;
  logic [7:0]  strongest_offset;
  logic [7:0]  lowest_offset;
  logic [7:0]  fit_sum;
  logic [7:0]  fit_position;
  logic [7:0]  end_sum;
  logic [7:0]  end_position;
  logic        earlier_path;
  logic        earlier_found;
  logic [7:0]  earlier_lag;
  logic [7:0]  earlier_sum;
  logic [7:0]  earlier_offset;
  logic [7:0]  chosen_offset;
  logic [7:0]  offset_work;
  logic [7:0]  peak_position;
  logic        clamped;

  // read-back of result words, one every four cycles
  assign issue = (spacing == 2'd0) && (
    ((state == PEAK) && (next_word < result_words) && (lag_free_ahead || finished)) ||
    ((state == WINDOW) && (next_word < RANGE_WORDS)) ||
    ((state == NOISE) && (priming || (next_word < ALL_WORDS))));

  assign issue_probe = (state == NOISE) && (priming || probe_turn);

  assign window_pass_end = (state == WINDOW) && (next_word == RANGE_WORDS) && !in_flight;

  assign in_flight = (issue_pipe != 2'b00) || component_active || s1_valid || s2_valid || s3_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      next_word <= '0;
      spacing <= '0;
      divide_step <= '0;
      shift_step <= '0;
      priming <= 1'b0;
      probe_turn <= 1'b0;
    end else begin
      if (issue) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
      // the noise pass primes on the words from 124 to 3, then alternates a probe four words ahead and a sum
      if (issue && (state == NOISE)) begin
        if (priming) begin
          if (next_word == PRIMING_WORDS - 8'd1) begin
            priming <= 1'b0;
            probe_turn <= 1'b1;
            next_word <= '0;
          end else begin
            next_word <= next_word + 8'd1;
          end
        end else if (probe_turn) begin
          probe_turn <= 1'b0;
        end else begin
          probe_turn <= 1'b1;
          next_word <= next_word + 8'd1;
        end
      end else if (issue) begin
        next_word <= next_word + 8'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= PEAK;
            next_word <= '0;
          end
        end
        PEAK: begin
          if ((next_word == ALL_WORDS) && !in_flight) begin
            state <= THRESHOLD;
            next_word <= '0;
            shift_step <= '0;
          end
        end
        // a fixed 16 cycles, so that the estimate time does not depend on the margin
        THRESHOLD: begin
          shift_step <= shift_step + 4'd1;
          if (shift_step == 4'd15) begin
            state <= WINDOW;
          end
        end
        WINDOW: begin
          if (window_pass_end) begin
            state <= NOISE;
            next_word <= '0;
            priming <= 1'b1;
          end
        end
        NOISE: begin
          if ((next_word == ALL_WORDS) && !priming && !in_flight) begin
            state <= DIVIDE;
            divide_step <= '0;
          end
        end
        DIVIDE: begin
          divide_step <= divide_step + 5'd1;
          if (divide_step == DIVIDE_STEPS - 5'd1) begin
            state <= SUBTRACT;
          end
        end
        SUBTRACT: begin
          state <= ADD_BACK;
        end
        ADD_BACK: begin
          state <= SUMMARY;
        end
        SUMMARY: begin
          state <= DONE;
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // components of the word arrive three cycles after the read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_pipe <= '0;
      probe_pipe <= '0;
      component_active <= 1'b0;
      component_probe <= 1'b0;
      component <= '0;
    end else begin
      issue_pipe <= {issue_pipe[0], issue};
      probe_pipe <= {probe_pipe[0], issue && issue_probe};
      if (issue_pipe[1]) begin
        component_active <= 1'b1;
        component_probe <= probe_pipe[1];
        component <= '0;
      end else if (component_active) begin
        component <= component + 2'd1;
        if (component == 2'd3) begin
          component_active <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    case (component)
      2'd0: component_value = lag_read_data[63:48];
      2'd1: component_value = lag_read_data[47:32];
      2'd2: component_value = lag_read_data[31:16];
      default: component_value = lag_read_data[15:0];
    endcase
  end

  // r(x) = floor((x + 8) / 16), at most 2,044 in size
  assign rounded = component_value + 16'd8;
  assign magnitude = rounded[15] ? 11'(~rounded[14:4] + 11'd1) : rounded[14:4];

  // each cross product appears twice in a square, so it is summed once at double weight
  always_comb begin
    square = '0;
    for (int i = 0; i < 11; i++) begin
      square = square + (22'(s1_magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 11; j++) begin
        square = square + (22'(s1_magnitude[i] & s1_magnitude[j]) << (i + j + 1));
      end
    end
  end

  // lag power Q
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
      s1_probe <= 1'b0;
      s1_imaginary <= 1'b0;
      s1_magnitude <= '0;
      s2_valid <= 1'b0;
      s2_probe <= 1'b0;
      s2_imaginary <= 1'b0;
      s2_square <= '0;
      partial <= '0;
      s3_valid <= 1'b0;
      s3_probe <= 1'b0;
      s3_power <= '0;
    end else begin
      s1_valid <= component_active;
      s1_probe <= component_probe;
      s1_imaginary <= component[0];
      s1_magnitude <= magnitude;
      s2_valid <= s1_valid;
      s2_probe <= s1_probe;
      s2_imaginary <= s1_imaginary;
      s2_square <= square;
      if (s2_valid && !s2_imaginary) begin
        partial <= s2_square;
      end
      s3_valid <= s2_valid && s2_imaginary;
      s3_probe <= s2_probe;
      s3_power <= {1'b0, partial} + {1'b0, s2_square};
    end
  end

  // every pass visits its lags in order, the window pass from the word that holds P-32
  assign range_first_word = 7'((reference_lag - RANGE_HALF) >> 1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lag <= '0;
    end else if ((state == IDLE) || window_pass_end) begin
      lag <= '0;
    end else if (state == THRESHOLD) begin
      lag <= {range_first_word, 1'b0};
    end else if (s3_valid && !s3_probe) begin
      lag <= lag + 8'd1;
    end
  end

  // Window search: the strongest lag in P-32 to P+32, or the earliest lag ahead of its window that can join it.
  // Such a lag puts the window start 4 lags before it, and may do so while the strongest lag keeps 4 lags after it.
  assign range_position = lag - reference_lag + RANGE_HALF;
  assign in_range = range_position <= RANGE_LAGS;
  assign earlier_path = (range_position >= fit_position) && (range_position < end_position) &&
    (s3_power > window_level);
  assign earlier_sum = earlier_lag - reference_lag + {3'd0, window_lead} - PATH_MARGIN;
  assign earlier_offset = ($signed(earlier_sum) < -$signed(RANGE_HALF)) ? -RANGE_HALF : {earlier_sum[7:1], 1'b0};
  assign chosen_offset = earlier_found ? earlier_offset : strongest_offset;
  assign peak_position = peak_lag_work - reference_lag + RANGE_HALF;
  assign clamped = peak_position > RANGE_LAGS;

  // range positions of the earliest lag whose window keeps the strongest lag's margin, and of the first lag of the
  // strongest lag's own window, settled during the threshold state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      strongest_k <= '0;
      strongest_offset <= '0;
      lowest_offset <= '0;
      fit_sum <= '0;
      fit_position <= '0;
      end_sum <= '0;
      end_position <= '0;
    end else if (state == THRESHOLD) begin
      strongest_k <= range_lag - reference_lag;
      strongest_offset <= {strongest_k[7:1], 1'b0};
      lowest_offset <= strongest_k + {3'd0, window_lead} + PATH_MARGIN - LAST_TAP;
      fit_sum <= ((lowest_offset + 8'd1) & 8'hfe) - {3'd0, window_lead} + PATH_MARGIN + RANGE_HALF;
      fit_position <= fit_sum[7] ? 8'd0 : fit_sum;
      end_sum <= strongest_offset - {3'd0, window_lead} + RANGE_HALF;
      end_position <= end_sum[7] ? 8'd0 : end_sum;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      range_peak <= '0;
      range_lag <= '0;
      even_peak <= '0;
      even_position <= '0;
      window_level <= '0;
      earlier_found <= 1'b0;
      earlier_lag <= '0;
      offset_work <= '0;
      window_start <= '0;
    end else begin
      if (start) begin
        range_peak <= '0;
        range_lag <= reference_lag;
        earlier_found <= 1'b0;
      end else if (s3_valid && (state == PEAK) && in_range && (s3_power > range_peak)) begin
        range_peak <= s3_power;
        range_lag <= lag;
      end
      // the path offset comes from the strongest even lag, whose on-time samples carry the segment sync
      if (start) begin
        even_peak <= '0;
        even_position <= RANGE_HALF[6:1];
      end else if (s3_valid && (state == PEAK) && in_range && !range_position[0] && (s3_power > even_peak)) begin
        even_peak <= s3_power;
        even_position <= range_position[6:1];
      end
      if (state == PEAK) begin
        window_level <= range_peak;
      end else if ((state == THRESHOLD) && (shift_step < window_threshold)) begin
        window_level <= window_level >> 1;
      end
      if (s3_valid && (state == WINDOW) && earlier_path && !earlier_found) begin
        earlier_found <= 1'b1;
        earlier_lag <= lag;
      end
      // offsets are even, so that every window start keeps the parity of P - lead
      if (window_pass_end) begin
        offset_work <= chosen_offset;
      end
      if (state == NOISE) begin
        window_start <= reference_lag - {3'd0, window_lead} + offset_work;
      end
    end
  end

  // A lag at or above the threshold holds a path. Noise lags lie outside the branch's own window and more than 8
  // lags from any path lag. The flags hold lags 2n-8 to 2n+9 while word n is summed.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      path_flags <= '0;
    end else if (s3_valid && s3_probe) begin
      path_flags <= {path_flags[16:0], !(s3_power < threshold)};
    end
  end

  assign near_path = lag[0] ? (path_flags[16:0] != 17'd0) : (path_flags[17:1] != 17'd0);
  assign window_position = lag - window_start;
  assign noise_lag = (window_position >= WINDOW_TAPS) && !near_path;

  assign shifted = {remainder, total[30]};
  assign trial = {1'b0, shifted} - {2'd0, count};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak <= '0;
      peak_lag_work <= '0;
      total <= '0;
      count <= '0;
      energy <= '0;
      remainder <= '0;
      threshold <= '0;
    end else begin
      if (state == PEAK) begin
        threshold <= peak;
      end else if ((state == THRESHOLD) && (shift_step < noise_margin)) begin
        threshold <= threshold >> 1;
      end
      if (start) begin
        peak <= '0;
        peak_lag_work <= '0;
        total <= '0;
        count <= '0;
        energy <= '0;
        remainder <= '0;
      end else if (s3_valid && (state == PEAK)) begin
        if (s3_power > peak) begin
          peak <= s3_power;
          peak_lag_work <= lag;
        end
      end else if (s3_valid && !s3_probe && (state == NOISE)) begin
        if (noise_lag) begin
          total <= total + {8'd0, s3_power};
          count <= count + 8'd1;
        end else begin
          energy <= energy + {8'd0, s3_power};
        end
      end else if ((state == DIVIDE) && (count != 8'd0)) begin
        // restoring division, the quotient shifts into the total
        if (!trial[9]) begin
          remainder <= trial[7:0];
          total <= {total[29:0], 1'b1};
        end else begin
          remainder <= shifted[7:0];
          total <= {total[29:0], 1'b0};
        end
      end
    end
  end

  // The sidelobe power floor(E / 2^12) - floor(E / 2^14) is taken off the mean in two steps, so that it needs no
  // register of its own. The quotient lies below 2^23 because every noise lag lies below the peak.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      difference <= '0;
    end else if (state == SUBTRACT) begin
      difference <= {1'b0, total[22:0]} - {5'd0, energy[30:12]};
    end else if (state == ADD_BACK) begin
      difference <= difference + {7'd0, energy[30:14]};
    end
  end

  // floor of the noise power at 2^-15 of the path energy
  assign noise_floor = energy[30:15];

  always_comb begin
    if (count == 8'd0) begin
      noise_value = 16'hffff;
    end else if (difference[23] || (difference < {8'd0, noise_floor})) begin
      noise_value = noise_floor;
    end else if (difference[22:16] != 7'd0) begin
      noise_value = 16'hffff;
    end else begin
      noise_value = difference[15:0];
    end
  end

  // memory access
  assign lag_request = issue || (state == SUMMARY);
  assign lag_write = (state == SUMMARY);
  always_comb begin
    if (state == SUMMARY) begin
      address = SUMMARY_WORD;
    end else if (state == WINDOW) begin
      address = 8'd64 + {1'b0, range_first_word + next_word[6:0]};
    end else if ((state == NOISE) && priming) begin
      address = 8'd64 + {1'b0, next_word[6:0] - GUARD_WORDS};
    end else if ((state == NOISE) && probe_turn) begin
      address = 8'd64 + {1'b0, next_word[6:0] + GUARD_WORDS};
    end else begin
      address = 8'd64 + next_word;
    end
  end

  assign write_data = {peak[22:7], noise_value, peak_lag_work, count, offset_work, 7'd0, clamped};

  // summary outputs
  assign estimate_done = (state == DONE);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak_lag <= '0;
      peak_power <= '0;
      noise_power <= '0;
      window_offset <= '0;
      window_clamps <= '0;
      path_offset <= '0;
    end else if (state == DONE) begin
      peak_lag <= peak_lag_work;
      peak_power <= peak[22:7];
      noise_power <= noise_value;
      window_offset <= offset_work;
      path_offset <= even_position - RANGE_HALF[6:1];
      if (clamped && window_clamps != 8'd255) begin
        window_clamps <= window_clamps + 8'd1;
      end
    end
  end

endmodule
