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

  // GAINS OF THE BEAT IN DELAY STAGE 9
  output logic [15:0] gain [6]               // one copy per component, pixel 0 in 0 to 2
);

  localparam logic [7:0] FULL_WEIGHT = 8'd128;
  localparam logic [23:0] ROUNDING = 24'd64;
  localparam logic [15:0] UNITY_GAIN = 16'h1000;
  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  // CARRY-SAVE LEVELS
  // An interpolation sums two 16 x 8 products and the rounding constant, 17 rows in all. Each level replaces
  // every three rows by a sum and a carry row, and six levels leave two.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // VALID CHAIN
  // valid_q[k] belongs to the beat in pixel stage k + 1.
  logic [7:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[6:0], beat_valid};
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

  // The even macro holds the lower row of the pair when the pair starts on an odd row. Each column gets its own
  // copy of both weights to keep the fanout off the product path. The copies have blocks of their own with
  // keep, because synthesis merges identical registers.
  logic [7:0]  weight_even;
  logic [7:0]  weight_odd;
  logic        s4_use_grid;
  logic [15:0] s4_fixed_gain;
  logic [7:0]  s4_weight_x0;
  logic [7:0]  s4_weight_x1;
  logic [7:0]  s4_weight_even [2];
  logic [7:0]  s4_weight_odd [2];
  logic [15:0] s4_even [2];
  logic [15:0] s4_odd [2];

  assign weight_even = s1_odd_top[2] ? s1_weight_y[2] : FULL_WEIGHT - s1_weight_y[2];
  assign weight_odd = s1_odd_top[2] ? FULL_WEIGHT - s1_weight_y[2] : s1_weight_y[2];

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      s4_use_grid <= s1_use_grid[2];
      s4_fixed_gain <= s1_fixed_gain[2];
      s4_weight_x0 <= s1_weight_x0[2];
      s4_weight_x1 <= s1_weight_x1[2];
      s4_even[0] <= even_column0;
      s4_even[1] <= even_column1;
      s4_odd[0] <= odd_column0;
      s4_odd[1] <= odd_column1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : column_weight
    logic [7:0] even_q;
    logic [7:0] odd_q;

    (* keep *) always_ff @(posedge clk) begin
      if (valid_q[2]) begin
        even_q <= weight_even;
        odd_q <= weight_odd;
      end
    end

    assign s4_weight_even[k] = even_q;
    assign s4_weight_odd[k] = odd_q;
  end

  // STAGE 5: VERTICAL PRODUCTS IN CARRY-SAVE FORM
  // A weight is at most 128, so its eight bits give the eight rows of each product.
  logic        s5_use_grid;
  logic [15:0] s5_fixed_gain;
  logic [7:0]  s5_weight_x0;
  logic [7:0]  s5_weight_x1;
  logic [23:0] s5_sum [2];
  logic [23:0] s5_carry [2];

  for (genvar k = 0; k < 2; k++) begin : vertical
    for (genvar l = 0; l <= LEVELS; l++) begin : level
      logic [23:0] rows [rows_after(l)];

      if (l == 0) begin : partial
        for (genvar i = 0; i < 8; i++) begin : row
          assign rows[i] = {8'd0, s4_even[k] & {16{s4_weight_even[k][i]}}} << i;
          assign rows[8 + i] = {8'd0, s4_odd[k] & {16{s4_weight_odd[k][i]}}} << i;
        end
        assign rows[16] = ROUNDING;
      end else begin : reduce
        localparam int ABOVE = rows_after(l - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : adder
          logic [23:0] a;
          logic [23:0] b;
          logic [23:0] c;

          assign a = level[l-1].rows[3*g];
          assign b = level[l-1].rows[3*g+1];
          assign c = level[l-1].rows[3*g+2];
          assign rows[2*g] = a ^ b ^ c;
          assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : pass
          assign rows[r - GROUPS] = level[l-1].rows[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      s5_use_grid <= s4_use_grid;
      s5_fixed_gain <= s4_fixed_gain;
      s5_weight_x0 <= s4_weight_x0;
      s5_weight_x1 <= s4_weight_x1;
      s5_sum[0] <= vertical[0].level[LEVELS].rows[0];
      s5_carry[0] <= vertical[0].level[LEVELS].rows[1];
      s5_sum[1] <= vertical[1].level[LEVELS].rows[0];
      s5_carry[1] <= vertical[1].level[LEVELS].rows[1];
    end
  end

  // STAGE 6: VERTICAL SUMS
  // The upper half is formed for both carries from the lower half, which keeps the carry chain at 12 bits.
  // Each horizontal product gets its own kept copy of its operands.
  logic [15:0] vertical_value [2];
  logic        s6_use_grid;
  logic [15:0] s6_fixed_gain;
  logic [7:0]  s6_left_weight [2];
  logic [7:0]  s6_right_weight [2];
  logic [15:0] s6_left [2];
  logic [15:0] s6_right [2];

  for (genvar k = 0; k < 2; k++) begin : vertical_sum
    logic [12:0] low;
    logic [11:0] high;
    logic [11:0] high_plus_one;
    logic [23:0] total;

    assign low = {1'b0, s5_sum[k][11:0]} + {1'b0, s5_carry[k][11:0]};
    assign high = s5_sum[k][23:12] + s5_carry[k][23:12];
    assign high_plus_one = s5_sum[k][23:12] + s5_carry[k][23:12] + 12'd1;
    assign total = {low[12] ? high_plus_one : high, low[11:0]};
    assign vertical_value[k] = total[22:7];
  end

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      s6_use_grid <= s5_use_grid;
      s6_fixed_gain <= s5_fixed_gain;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : operands
    logic [15:0] left_q;
    logic [15:0] right_q;

    (* keep *) always_ff @(posedge clk) begin
      if (valid_q[4]) begin
        left_q <= vertical_value[0];
        right_q <= vertical_value[1];
      end
    end

    assign s6_left[p] = left_q;
    assign s6_right[p] = right_q;
  end

  always_ff @(posedge clk) begin
    if (valid_q[4]) begin
      s6_left_weight[0] <= FULL_WEIGHT - s5_weight_x0;
      s6_right_weight[0] <= s5_weight_x0;
      s6_left_weight[1] <= FULL_WEIGHT - s5_weight_x1;
      s6_right_weight[1] <= s5_weight_x1;
    end
  end

  // STAGE 7: HORIZONTAL PRODUCTS IN CARRY-SAVE FORM
  logic        s7_use_grid;
  logic [15:0] s7_fixed_gain;
  logic [23:0] s7_sum [2];
  logic [23:0] s7_carry [2];

  for (genvar p = 0; p < 2; p++) begin : horizontal
    for (genvar l = 0; l <= LEVELS; l++) begin : level
      logic [23:0] rows [rows_after(l)];

      if (l == 0) begin : partial
        for (genvar i = 0; i < 8; i++) begin : row
          assign rows[i] = {8'd0, s6_left[p] & {16{s6_left_weight[p][i]}}} << i;
          assign rows[8 + i] = {8'd0, s6_right[p] & {16{s6_right_weight[p][i]}}} << i;
        end
        assign rows[16] = ROUNDING;
      end else begin : reduce
        localparam int ABOVE = rows_after(l - 1);
        localparam int GROUPS = ABOVE / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : adder
          logic [23:0] a;
          logic [23:0] b;
          logic [23:0] c;

          assign a = level[l-1].rows[3*g];
          assign b = level[l-1].rows[3*g+1];
          assign c = level[l-1].rows[3*g+2];
          assign rows[2*g] = a ^ b ^ c;
          assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : pass
          assign rows[r - GROUPS] = level[l-1].rows[r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[5]) begin
      s7_use_grid <= s6_use_grid;
      s7_fixed_gain <= s6_fixed_gain;
      s7_sum[0] <= horizontal[0].level[LEVELS].rows[0];
      s7_carry[0] <= horizontal[0].level[LEVELS].rows[1];
      s7_sum[1] <= horizontal[1].level[LEVELS].rows[0];
      s7_carry[1] <= horizontal[1].level[LEVELS].rows[1];
    end
  end

  // STAGE 8: HORIZONTAL HALF SUMS
  // The sum is cut at bit 12, and the upper half takes the lower half's carry in the next stage, so that no
  // stage holds a carry chain longer than 12 bits.
  logic        s8_use_grid;
  logic [15:0] s8_fixed_gain;
  logic [5:0]  s8_low [2];
  logic [11:0] s8_high [2];

  always_ff @(posedge clk) begin
    if (valid_q[6]) begin
      s8_use_grid <= s7_use_grid;
      s8_fixed_gain <= s7_fixed_gain;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : horizontal_half
    logic [12:0] low;

    assign low = {1'b0, s7_sum[p][11:0]} + {1'b0, s7_carry[p][11:0]};

    always_ff @(posedge clk) begin
      if (valid_q[6]) begin
        s8_low[p] <= low[12:7];
        s8_high[p] <= s7_sum[p][23:12] + s7_carry[p][23:12];
      end
    end
  end

  // STAGE 9: HORIZONTAL SUMS AND FRAME GAIN SELECTION
  // Every multiplier of the apply stage gets its own copy of its pixel's gain.
  logic [15:0] pixel_gain [2];

  for (genvar p = 0; p < 2; p++) begin : horizontal_sum
    logic [11:0] high;

    assign high = s8_high[p] + {11'd0, s8_low[p][5]};
    assign pixel_gain[p] = s8_use_grid ? {high[10:0], s8_low[p][4:0]} : s8_fixed_gain;
  end

  for (genvar j = 0; j < 6; j++) begin : gain_copy
    logic [15:0] gain_q;

    (* keep *) always_ff @(posedge clk) begin
      if (valid_q[7]) begin
        gain_q <= pixel_gain[j / 3];
      end
    end

    assign gain[j] = gain_q;
  end

  // CHECKS
  miss_one_word : assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && use_grid && miss_low && miss_high));

endmodule
