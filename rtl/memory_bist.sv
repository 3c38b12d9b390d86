module memory_bist (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        bist_en,

  output logic        bist_mode,
  output logic        bist_request,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_pattern,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [10:0] sram_fail,

  output logic        bist_done,
  output logic        bist_fail,
  output logic [10:0] bist_fail_map
);

  // march elements w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0 up
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // the collar flags a mismatch four cycles after the read, so the result is taken a few cycles later
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  logic       bist_en_sync;
  logic       clock_enable;
  logic       gated_clock;
  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;
  logic [2:0] drain_count;
  logic       drain_end;
  logic       descending;
  logic       two_operations;
  logic       operation_write;
  logic       element_end;
  logic       address_end;

  synchronizer bist_en_synchronizer (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (bist_en),
    .data_out (bist_en_sync)
  );

  // the controller clock runs while the pin and the mode differ or a test is under way
  assign clock_enable = (bist_en_sync ^ bist_mode) | (state != IDLE);

  clock_gate controller_clock_gate (
    .clock_in    (clock),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .clock_out   (gated_clock)
  );

  // march sequencing
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign two_operations  = (element != 3'd0) & (element != ELEMENT_LAST);
  assign operation_write = (element == 3'd0) | second_operation;
  assign address_end     = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end     = address_end & (second_operation | ~two_operations);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_mode        <= 1'b0;
      state            <= IDLE;
      element          <= '0;
      address          <= '0;
      second_operation <= 1'b0;
      drain_count      <= '0;
    end else begin
      bist_mode <= bist_en_sync;

      case (state)
        IDLE: begin
          if (bist_en_sync && !bist_mode) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state            <= MARCH;
          element          <= 3'd0;
          address          <= 8'd0;
          second_operation <= 1'b0;
        end

        MARCH: begin
          if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;

            if (element_end) begin
              element     <= element + 3'd1;
              address     <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              drain_count <= '0;

              if (element == ELEMENT_LAST) begin
                state <= DRAIN;
              end
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;

          if (drain_count == DRAIN_CYCLES) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // the pin falling ends a test at once
      if (!bist_en_sync) begin
        state <= IDLE;
      end
    end
  end

  // registered collar drive
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_request <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= '0;
      bist_pattern <= 1'b0;
      bist_expect  <= 1'b0;
      bist_clear   <= 1'b0;
    end else begin
      bist_request <= bist_en_sync & (state == MARCH);
      bist_write   <= operation_write;
      bist_address <= address;
      bist_pattern <= operation_write ? element[0] : ~element[0];
      bist_expect  <= ~operation_write;
      bist_clear   <= bist_en_sync & (state == CLEAR);
    end
  end

  // the last drain cycle, known a cycle ahead so that the results' load waits only for the pin
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_end <= 1'b0;
    end else begin
      drain_end <= bist_en_sync && state == DRAIN && drain_count == DRAIN_CYCLES - 3'd1;
    end
  end

  // results stay until the next start or core reset
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= '0;
    end else if (state == CLEAR) begin
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_fail_map <= '0;
    end else if (drain_end && bist_en_sync) begin
      bist_done     <= 1'b1;
      bist_fail     <= |sram_fail;
      bist_fail_map <= sram_fail;
    end
  end

endmodule
