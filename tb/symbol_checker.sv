module symbol_checker (
  input logic       adc_clk,
  input logic [7:0] sym_data,
  input logic       sym_valid,
  input logic       sym_sync
);

  localparam int SYMBOLS_MAX = 65536;
  localparam int SEGMENT_SYMBOLS = 832;
  localparam int MISMATCHES_SHOWN = 8;

  logic [11:0] expected [SYMBOLS_MAX];
  int          expected_count;
  bit          compare_enable;

  // symbols received since the last restart, with the ADC cycle of each
  logic [7:0]  soft_values [SYMBOLS_MAX];
  longint      arrival [SYMBOLS_MAX];
  realtime     arrival_time [SYMBOLS_MAX];
  int          received;
  int          compared;
  int          mismatches;
  longint      cycle;

  // segment sync spacing, over the symbols below spacing_limit
  int          spacing_limit;
  int          last_sync;
  int          first_sync;
  int          syncs;
  int          regular_run;
  int          irregular_spacings;

  // first sym_sync after the last acquisition: the first one, or the one that ends an irregular spacing
  int          lock_sync;

  // sym_valid must stay low while quiet is set
  bit          quiet;
  string       quiet_reason;
  int          quiet_violations;

  // transmitted level of each expected symbol, coded 0 to 7 for -7 to +7, or LEVEL_UNKNOWN
  localparam logic [3:0] LEVEL_UNKNOWN = 4'hf;
  logic [3:0]  levels [SYMBOLS_MAX];

  // sym_data and sym_sync are zero while sym_valid is low, judged once reset has acted
  bit          idle_check;
  int          idle_violations;

  initial begin
    expected_count = 0;
    compare_enable = 1'b0;
    cycle = 0;
    quiet = 1'b0;
    quiet_reason = "";
    quiet_violations = 0;
    idle_check = 1'b0;
    idle_violations = 0;
    spacing_limit = SYMBOLS_MAX;
    restart();
  end

  task automatic load(input string folder, input int count);
    if (count > SYMBOLS_MAX) begin
      $display("BENCH FAIL %s holds %0d symbols, more than the bench's %0d", folder, count, SYMBOLS_MAX);
      $error("too many symbols");
    end
    if (count > 0) begin
      $readmemh({folder, "/symbols.hex"}, expected, 0, count - 1);
    end
    expected_count = count;
  endtask

  task automatic load_levels(input string folder);
    for (int index = 0; index < SYMBOLS_MAX; index++) begin
      levels[index] = LEVEL_UNKNOWN;
    end
    if (expected_count > 0) begin
      $readmemh({folder, "/levels.hex"}, levels, 0, expected_count - 1);
    end
  endtask

  task automatic restart();
    received = 0;
    compared = 0;
    mismatches = 0;
    last_sync = -1;
    first_sync = -1;
    syncs = 0;
    regular_run = 0;
    irregular_spacings = 0;
    lock_sync = -1;
  endtask

  always @(posedge adc_clk) begin
    cycle = cycle + 1;
    if (idle_check && !sym_valid && (sym_data != 8'h00 || sym_sync)) begin
      idle_violations++;
      if (idle_violations <= MISMATCHES_SHOWN) begin
        $display("sym_data %02h sym_sync %0d with sym_valid low at ADC cycle %0d", sym_data, sym_sync, cycle);
      end
    end
    if (sym_valid) begin
      if (quiet) begin
        quiet_violations++;
        if (quiet_violations <= MISMATCHES_SHOWN) begin
          $display("symbol %02h at ADC cycle %0d while %s", sym_data, cycle, quiet_reason);
        end
      end
      if (received < SYMBOLS_MAX) begin
        soft_values[received] = sym_data;
        arrival[received] = cycle;
        arrival_time[received] = $realtime;
      end
      if (compare_enable && received < expected_count) begin
        compared++;
        if ({sym_sync, sym_data} != expected[received][8:0]) begin
          mismatches++;
          if (mismatches <= MISMATCHES_SHOWN) begin
            $display("mismatch at symbol %0d: expected sync %0d data %02h, got sync %0d data %02h",
                     received, expected[received][8], expected[received][7:0], sym_sync, sym_data);
          end
        end
      end
      if (sym_sync && received < spacing_limit) begin
        if (last_sync >= 0) begin
          if (received - last_sync == SEGMENT_SYMBOLS) begin
            regular_run++;
          end else begin
            irregular_spacings++;
            regular_run = 0;
            lock_sync = received;
            $display("sym_sync spacing %0d symbols at symbol %0d", received - last_sync, received);
          end
        end else begin
          first_sync = received;
          lock_sync = received;
        end
        last_sync = received;
        syncs++;
      end
      received++;
    end
  end

  // symbols per ADC cycle, the least-squares slope of symbol number over arrival cycle
  function automatic real rate(input int first, input int last);
    real count;
    real sum_cycle;
    real sum_number;
    real sum_cycle_squared;
    real sum_product;
    real cycle_offset;
    count = 0.0;
    sum_cycle = 0.0;
    sum_number = 0.0;
    sum_cycle_squared = 0.0;
    sum_product = 0.0;
    cycle_offset = real'(arrival[first]);
    for (int number = first; number <= last; number++) begin
      real centred;
      centred = real'(arrival[number]) - cycle_offset;
      count += 1.0;
      sum_cycle += centred;
      sum_number += real'(number - first);
      sum_cycle_squared += centred * centred;
      sum_product += centred * real'(number - first);
    end
    return (count * sum_product - sum_cycle * sum_number) / (count * sum_cycle_squared - sum_cycle * sum_cycle);
  endfunction

  // distance of a soft symbol from its nearest slicer level (16, 48, 80, 112 in soft units)
  function automatic int slicer_error(input logic [7:0] value);
    int magnitude;
    int level;
    magnitude = $signed(value) < 0 ? -int'($signed(value)) : int'($signed(value));
    level = magnitude >= 96 ? 112 : magnitude >= 64 ? 80 : magnitude >= 32 ? 48 : 16;
    return magnitude - level;
  endfunction

  // nearest slicer level of a soft symbol, coded as the levels
  function automatic logic [3:0] decision(input logic [7:0] value);
    int magnitude;
    int level;
    magnitude = $signed(value) < 0 ? -int'($signed(value)) : int'($signed(value));
    level = magnitude >= 96 ? 7 : magnitude >= 64 ? 5 : magnitude >= 32 ? 3 : 1;
    return 4'($signed(value) < 0 ? (7 - level) / 2 : (7 + level) / 2);
  endfunction

  // symbols in [first, last] decided on another level than the one sent; a symbol with no known level counts
  function automatic int wrong_decisions(input int first, input int last);
    int count;
    count = 0;
    for (int number = first; number <= last; number++) begin
      if (levels[number] == LEVEL_UNKNOWN || decision(soft_values[number]) != levels[number]) begin
        count++;
      end
    end
    return count;
  endfunction

  // mean square distance of the symbols in [first, last] from their nearest slicer levels
  function automatic real slicer_mean_square(input int first, input int last);
    real sum;
    sum = 0.0;
    for (int number = first; number <= last; number++) begin
      int error;
      error = slicer_error(soft_values[number]);
      sum += real'(error * error);
    end
    return sum / real'(last - first + 1);
  endfunction

endmodule
