// Reads the gain grid and forms the two pixel gains of every beat by bilinear interpolation.
module gain_interp (
  input  logic        clk,
  input  logic        rst_n,

  // BEAT IN THE INPUT REGISTER
  input  logic        beat_valid,
  input  logic        beat_tuser,
  input  logic [5:0]  beat_column,
  input  logic [7:0]  beat_weight_x0,
  input  logic [7:0]  beat_weight_x1,
  input  logic [5:0]  beat_row,
  input  logic [7:0]  beat_weight_y,

  // FRAME BUNDLE
  input  logic        frame_enable,
  input  logic        frame_grid_valid,
  input  logic [11:0] frame_height,
  input  logic [15:0] frame_exposure,

  // GG READ PORT
  output logic [1:0]  interp_gg_ce,
  output logic [7:0]  interp_gg_addr0,
  output logic [7:0]  interp_gg_addr1,
  input  logic [63:0] gg_rdata0,
  input  logic [63:0] gg_rdata1,

  // GAINS OF THE BEAT IN DELAY STAGE 8
  output logic [15:0] gain0,
  output logic [15:0] gain1
);

  localparam logic [7:0] FULL_WEIGHT = 8'd128;
  localparam logic [23:0] ROUNDING = 24'd64;
  localparam logic [15:0] UNITY_GAIN = 16'h1000;

  // WEIGHTED GAIN
  // A weight is at most 128, so the full weight is a shift and the product needs only a 16 x 7 multiplier.
  function automatic logic [23:0] weighted(input logic [15:0] gain, input logic [7:0] weight);
    weighted = weight[7] ? {1'b0, gain, 7'd0} : gain * weight[6:0];
  endfunction

  // VALID CHAIN
  // valid_q[k] belongs to the beat in pixel stage k + 1.
  logic [6:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:0], beat_valid};
    end
  end

  // WORD LOOKUP
  // Two word slots per macro hold eight consecutive tile columns, column c in lane c mod 8. Within a line the
  // column moves by at most one per beat and every line starts at column 0, so a beat misses at most one word.
  // A TUSER beat misses on every word, so a frame never uses a word read before its own start.
  logic        use_grid;
  logic        single_row;
  logic [1:0]  tag_valid_q;
  logic [5:0]  tag_row_q [2];
  logic [3:0]  tag_word_q [2];
  logic [3:0]  word_low;
  logic [3:0]  word_high;
  logic        need_high;
  logic        hit_low;
  logic        hit_high;
  logic        miss_low;
  logic        miss_high;
  logic        issue;
  logic [3:0]  issue_word;

  assign use_grid = frame_enable & frame_grid_valid;
  assign single_row = frame_height <= 12'd64;

  assign word_low = beat_column[5:2];
  assign word_high = word_low + 4'd1;
  assign need_high = beat_column[1:0] == 2'd3;

  assign hit_low = tag_valid_q[word_low[0]] & ~beat_tuser
                 & (tag_row_q[word_low[0]] == beat_row) & (tag_word_q[word_low[0]] == word_low);
  assign hit_high = tag_valid_q[word_high[0]] & ~beat_tuser
                  & (tag_row_q[word_high[0]] == beat_row) & (tag_word_q[word_high[0]] == word_high);
  assign miss_low = ~hit_low;
  assign miss_high = need_high & ~hit_high;
  assign issue = beat_valid & use_grid & (miss_low | miss_high);
  assign issue_word = miss_low ? word_low : word_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 2'b00;
    end else if (beat_valid) begin
      if (beat_tuser) begin
        tag_valid_q <= 2'b00;
      end
      if (issue) begin
        tag_valid_q[issue_word[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_row_q[issue_word[0]] <= beat_row;
      tag_word_q[issue_word[0]] <= issue_word;
    end
  end

  // GG READ
  // GG0 holds the even row of the pair and GG1 the odd one, 15 words a row pair.
  logic [4:0] half_row_even;
  logic [4:0] half_row_odd;
  logic [8:0] row_base_even;
  logic [8:0] row_base_odd;

  assign half_row_even = beat_row[5:1] + {4'd0, beat_row[0]};
  assign half_row_odd = beat_row[5:1];
  assign row_base_even = {half_row_even, 4'd0} - {4'd0, half_row_even};
  assign row_base_odd = {half_row_odd, 4'd0} - {4'd0, half_row_odd};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interp_gg_ce <= 2'b00;
    end else begin
      interp_gg_ce <= {issue & ~single_row, issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      interp_gg_addr0 <= row_base_even[7:0] + {4'd0, issue_word};
      interp_gg_addr1 <= row_base_odd[7:0] + {4'd0, issue_word};
    end
  end

  // Read data arrives in the cycle the issuing beat is in stage 3.
  logic [2:0] fill_q;
  logic [2:0] fill_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 3'b000;
    end else begin
      fill_q <= {fill_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= {fill_slot_q[1:0], issue_word[0]};
  end

  // WORD SLOTS
  logic [63:0] slot_even_q [2];
  logic [63:0] slot_odd_q [2];

  always_ff @(posedge clk) begin
    if (fill_q[2]) begin
      slot_even_q[fill_slot_q[2]] <= gg_rdata0;
      slot_odd_q[fill_slot_q[2]] <= gg_rdata1;
    end
  end

  // STAGES 1 TO 3: BEAT STATE DURING THE READ
  logic        s1_use_grid [3];
  logic        s1_single_row [3];
  logic [15:0] s1_fixed_gain [3];
  logic [7:0]  s1_weight_x0 [3];
  logic [7:0]  s1_weight_x1 [3];
  logic [7:0]  s1_weight_y [3];
  logic        s1_odd_top [3];
  logic [7:0]  s1_lane_select0 [3];
  logic [7:0]  s1_lane_select1 [3];

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      s1_use_grid[0] <= use_grid;
      s1_single_row[0] <= single_row;
      s1_fixed_gain[0] <= frame_enable ? frame_exposure : UNITY_GAIN;
      s1_weight_x0[0] <= beat_weight_x0;
      s1_weight_x1[0] <= beat_weight_x1;
      s1_weight_y[0] <= beat_weight_y;
      s1_odd_top[0] <= beat_row[0];
      s1_lane_select0[0] <= 8'd1 << beat_column[2:0];
      s1_lane_select1[0] <= 8'd1 << (beat_column[2:0] + 3'd1);
    end
    for (int k = 1; k < 3; k++) begin
      if (valid_q[k - 1]) begin
        s1_use_grid[k] <= s1_use_grid[k - 1];
        s1_single_row[k] <= s1_single_row[k - 1];
        s1_fixed_gain[k] <= s1_fixed_gain[k - 1];
        s1_weight_x0[k] <= s1_weight_x0[k - 1];
        s1_weight_x1[k] <= s1_weight_x1[k - 1];
        s1_weight_y[k] <= s1_weight_y[k - 1];
        s1_odd_top[k] <= s1_odd_top[k - 1];
        s1_lane_select0[k] <= s1_lane_select0[k - 1];
        s1_lane_select1[k] <= s1_lane_select1[k - 1];
      end
    end
  end

  // STAGE 4: GRID GAINS
  // A word being filled in this cycle is taken straight from the read data. The odd row is forced to zero in a
  // frame of one tile row, whose GG1 words are never read.
  logic [15:0] lane_even [8];
  logic [15:0] lane_odd [8];
  logic [15:0] even_column0;
  logic [15:0] even_column1;
  logic [15:0] odd_column0;
  logic [15:0] odd_column1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (fill_q[2] && (fill_slot_q[2] == i[2])) begin
        lane_even[i] = gg_rdata0[16*(i%4) +: 16];
        lane_odd[i] = gg_rdata1[16*(i%4) +: 16];
      end else begin
        lane_even[i] = slot_even_q[i/4][16*(i%4) +: 16];
        lane_odd[i] = slot_odd_q[i/4][16*(i%4) +: 16];
      end
    end

    even_column0 = '0;
    even_column1 = '0;
    odd_column0 = '0;
    odd_column1 = '0;
    for (int i = 0; i < 8; i++) begin
      even_column0 = even_column0 | (lane_even[i] & {16{s1_lane_select0[2][i]}});
      even_column1 = even_column1 | (lane_even[i] & {16{s1_lane_select1[2][i]}});
      odd_column0 = odd_column0 | (lane_odd[i] & {16{s1_lane_select0[2][i] & ~s1_single_row[2]}});
      odd_column1 = odd_column1 | (lane_odd[i] & {16{s1_lane_select1[2][i] & ~s1_single_row[2]}});
    end
  end

  // The even macro holds the lower row of the pair when the pair starts on an odd row. Each product gets its own
  // copy of the weight to keep the fanout off the multiplier path.
  logic [7:0]  weight_even;
  logic [7:0]  weight_odd;
  logic        s4_use_grid;
  logic [15:0] s4_fixed_gain;
  logic [7:0]  s4_weight_x0;
  logic [7:0]  s4_weight_x1;
  logic [7:0]  s4_weight_even0;
  logic [7:0]  s4_weight_even1;
  logic [7:0]  s4_weight_odd0;
  logic [7:0]  s4_weight_odd1;
  logic [15:0] s4_even0;
  logic [15:0] s4_even1;
  logic [15:0] s4_odd0;
  logic [15:0] s4_odd1;

  assign weight_even = s1_odd_top[2] ? s1_weight_y[2] : FULL_WEIGHT - s1_weight_y[2];
  assign weight_odd = s1_odd_top[2] ? FULL_WEIGHT - s1_weight_y[2] : s1_weight_y[2];

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      s4_use_grid <= s1_use_grid[2];
      s4_fixed_gain <= s1_fixed_gain[2];
      s4_weight_x0 <= s1_weight_x0[2];
      s4_weight_x1 <= s1_weight_x1[2];
      s4_weight_even0 <= weight_even;
      s4_weight_even1 <= weight_even;
      s4_weight_odd0 <= weight_odd;
      s4_weight_odd1 <= weight_odd;
      s4_even0 <= even_column0;
      s4_even1 <= even_column1;
      s4_odd0 <= odd_column0;
      s4_odd1 <= odd_column1;
    end
  end

  // STAGE 5: VERTICAL PRODUCTS
  logic        s5_use_grid;
  logic [15:0] s5_fixed_gain;
  logic [7:0]  s5_weight_x0;
  logic [7:0]  s5_weight_x1;
  logic [23:0] s5_even_product0;
  logic [23:0] s5_even_product1;
  logic [23:0] s5_odd_product0;
  logic [23:0] s5_odd_product1;

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      s5_use_grid <= s4_use_grid;
      s5_fixed_gain <= s4_fixed_gain;
      s5_weight_x0 <= s4_weight_x0;
      s5_weight_x1 <= s4_weight_x1;
      s5_even_product0 <= weighted(s4_even0, s4_weight_even0);
      s5_even_product1 <= weighted(s4_even1, s4_weight_even1);
      s5_odd_product0 <= weighted(s4_odd0, s4_weight_odd0);
      s5_odd_product1 <= weighted(s4_odd1, s4_weight_odd1);
    end
  end

  // STAGE 6: VERTICAL SUMS
  // Each horizontal product gets its own copy of its operands, which keeps the fanout off the multiplier path.
  logic [23:0] vertical_sum0;
  logic [23:0] vertical_sum1;
  logic        s6_use_grid;
  logic [15:0] s6_fixed_gain;
  logic [7:0]  s6_left_weight0;
  logic [7:0]  s6_right_weight0;
  logic [7:0]  s6_left_weight1;
  logic [7:0]  s6_right_weight1;
  logic [15:0] s6_left0;
  logic [15:0] s6_right0;
  logic [15:0] s6_left1;
  logic [15:0] s6_right1;

  assign vertical_sum0 = s5_even_product0 + s5_odd_product0 + ROUNDING;
  assign vertical_sum1 = s5_even_product1 + s5_odd_product1 + ROUNDING;

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      s6_use_grid <= s5_use_grid;
      s6_fixed_gain <= s5_fixed_gain;
      s6_left_weight0 <= FULL_WEIGHT - s5_weight_x0;
      s6_right_weight0 <= s5_weight_x0;
      s6_left_weight1 <= FULL_WEIGHT - s5_weight_x1;
      s6_right_weight1 <= s5_weight_x1;
      s6_left0 <= vertical_sum0[22:7];
      s6_right0 <= vertical_sum1[22:7];
      s6_left1 <= vertical_sum0[22:7];
      s6_right1 <= vertical_sum1[22:7];
    end
  end

  // STAGE 7: HORIZONTAL PRODUCTS
  logic        s7_use_grid;
  logic [15:0] s7_fixed_gain;
  logic [23:0] s7_left_product0;
  logic [23:0] s7_right_product0;
  logic [23:0] s7_left_product1;
  logic [23:0] s7_right_product1;

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      s7_use_grid <= s6_use_grid;
      s7_fixed_gain <= s6_fixed_gain;
      s7_left_product0 <= weighted(s6_left0, s6_left_weight0);
      s7_right_product0 <= weighted(s6_right0, s6_right_weight0);
      s7_left_product1 <= weighted(s6_left1, s6_left_weight1);
      s7_right_product1 <= weighted(s6_right1, s6_right_weight1);
    end
  end

  // STAGE 8: HORIZONTAL SUMS AND FRAME GAIN SELECTION
  logic [23:0] horizontal_sum0;
  logic [23:0] horizontal_sum1;
  logic [15:0] gain0_q;
  logic [15:0] gain1_q;

  assign horizontal_sum0 = s7_left_product0 + s7_right_product0 + ROUNDING;
  assign horizontal_sum1 = s7_left_product1 + s7_right_product1 + ROUNDING;

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      gain0_q <= s7_use_grid ? horizontal_sum0[22:7] : s7_fixed_gain;
      gain1_q <= s7_use_grid ? horizontal_sum1[22:7] : s7_fixed_gain;
    end
  end

  assign gain0 = gain0_q;
  assign gain1 = gain1_q;

  // CHECKS
  miss_one_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && use_grid && miss_low && miss_high));

endmodule
