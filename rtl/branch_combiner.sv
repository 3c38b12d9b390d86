module branch_combiner (
  input  logic              clock,
  input  logic              reset_n,

  input  logic              slot_active,
  input  logic [3:0]        slot_cycle,
  input  logic [4:0]        cfg_window_lead,
  input  logic              segment_locked,
  input  logic [9:0]        symbol_index,
  input  logic              field_sync_segment,
  input  logic              relock,
  input  logic signed [13:0] mf_a_out,
  input  logic signed [13:0] mf_b_out,
  input  logic              taps_swapped,
  input  logic              faded_a,
  input  logic              faded_b,
  input  logic              hold_a,
  input  logic              hold_b,
  input  logic [9:0]        factor_a,
  input  logic [9:0]        factor_b,

  output logic signed [11:0] u,
  output logic              u_segment_locked,
  output logic [9:0]        u_symbol_index,
  output logic              u_field_sync_segment,
  output logic              u_relock,
  output logic              u_taps_swapped
);

  // (22 - lead) / 2 slots to the reference tap of a window at offset 0, and 16 more in the delay lines
  localparam int DEPTH = 28;
  localparam logic [4:0] DELAY_CENTRE = 5'd16;

  typedef struct packed {
    logic       segment_locked;
    logic [9:0] symbol_index;
    logic       field_sync_segment;
    logic       relock;
  } tag_t;

  logic              slot_end;
  tag_t              tag_in;
  tag_t [DEPTH-1:0]  tag_line;
  logic [4:0]        select;
  tag_t              tag_out;
  logic signed [14:0] sum;
  logic signed [14:0] halved;
  logic              faded_a_q;
  logic              faded_b_q;
  logic              single;
  logic signed [13:0] kept;
  logic [9:0]        factor;
  logic signed [19:0] product_low;
  logic signed [19:0] product_high;
  logic signed [23:0] product_rounded;
  logic signed [16:0] scaled;
  logic signed [16:0] combined;

  assign slot_end = slot_active && (slot_cycle == 4'd11);

  // half of the sum, rounded half up
  assign sum = mf_a_out + mf_b_out + 15'sd1;
  assign halved = sum >>> 1;

  // While one branch is faded, or held out after a fade, the other passes alone, scaled by its factor (Q4.6) and
  // halved like the sum. The product is taken in cycle 10, when the delayed outputs are already valid, as two half
  // products that cycle 11 adds, since one 14 x 11 multiply in cycle 10 missed setup at global route. The fade flags
  // come from the front end across the die and change only at the end of cycle 0, and the factors and holds only at
  // a slot's end, so all are registered here ahead of the multiplier, which sees the same values in cycle 10.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      faded_a_q <= 1'b0;
      faded_b_q <= 1'b0;
      factor <= '0;
    end else begin
      faded_a_q <= faded_a | (hold_b & ~faded_b);
      faded_b_q <= faded_b | (hold_a & ~faded_a);
      factor <= faded_a_q ? factor_b : factor_a;
    end
  end

  assign single = faded_a_q ^ faded_b_q;
  assign kept = faded_a_q ? mf_b_out : mf_a_out;
  assign product_rounded = (24'(product_high) <<< 5) + 24'(product_low) + 24'sd64;
  assign scaled = 17'(product_rounded >>> 7);
  assign combined = single ? scaled : 17'(halved);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_low <= '0;
      product_high <= '0;
    end else if (slot_active && slot_cycle == 4'd10) begin
      product_low <= kept * $signed({1'b0, factor[4:0]});
      product_high <= kept * $signed({1'b0, factor[9:5]});
    end
  end

  // The delayed filter outputs of a slot carry the symbol whose pair came (22 - lead) / 2 + 16 slots earlier, so the
  // tag waits that long on top of the filter's own slot. A lead above 22 adds nothing to the 16.
  assign select = (cfg_window_lead[4:1] > 4'd11) ? DELAY_CENTRE : DELAY_CENTRE + 5'd11 - {1'b0, cfg_window_lead[4:1]};
  assign tag_out = tag_line[select];

  assign tag_in.segment_locked = segment_locked;
  assign tag_in.symbol_index = symbol_index;
  assign tag_in.field_sync_segment = field_sync_segment;
  assign tag_in.relock = relock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_line <= '0;
      u <= '0;
      u_segment_locked <= 1'b0;
      u_symbol_index <= '0;
      u_field_sync_segment <= 1'b0;
      u_relock <= 1'b0;
      u_taps_swapped <= 1'b0;
    end else if (slot_end) begin
      tag_line <= {tag_line[DEPTH-2:0], tag_in};

      if (combined > 17'sd2047) begin
        u <= 12'sd2047;
      end else if (combined < -17'sd2048) begin
        u <= -12'sd2048;
      end else begin
        u <= combined[11:0];
      end
      u_segment_locked <= tag_out.segment_locked;
      u_symbol_index <= tag_out.symbol_index;
      u_field_sync_segment <= tag_out.field_sync_segment;
      u_relock <= tag_out.relock;
      u_taps_swapped <= taps_swapped;
    end
  end

endmodule
