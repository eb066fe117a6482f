// Luma of both pixels of a beat and its base-2 logarithm in U4.12.
module luma_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BEAT IN THE INPUT REGISTER
  input  logic        beat_valid,
  input  logic [95:0] beat_data,
  input  logic        beat_tuser,
  input  logic        beat_tlast,
  input  logic [11:0] beat_x,
  input  logic [11:0] beat_y,
  input  logic        beat_bad,
  input  logic        beat_extra,

  // FRAME BUNDLE
  input  logic [11:0] frame_width,
  input  logic [11:0] frame_height,
  input  logic [15:0] frame_exposure,
  input  logic [8:0]  frame_smooth,
  input  logic [15:0] frame_gain_min,
  input  logic [15:0] frame_gain_max,
  input  logic [15:0] frame_luma_floor,
  input  logic [15:0] frame_cr,
  input  logic [15:0] frame_cg,
  input  logic [15:0] frame_cb,
  input  logic [3:0]  frame_epoch,

  // BEAT WITH ITS LOG LUMA
  output logic        luma_valid,
  output logic        luma_tuser,
  output logic        luma_tlast,
  output logic [11:0] luma_x,
  output logic [11:0] luma_y,
  output logic        luma_bad,
  output logic        luma_extra,
  output logic [15:0] luma_l0,               // pixel 0, U4.12
  output logic [15:0] luma_l1,               // pixel 1, U4.12

  // FRAME BUNDLE OF THE BEAT ON THE OUTPUT
  output logic [11:0] luma_width,
  output logic [11:0] luma_height,
  output logic [15:0] luma_exposure,
  output logic [8:0]  luma_smooth,
  output logic [15:0] luma_gain_min,
  output logic [15:0] luma_gain_max,
  output logic [3:0]  luma_epoch
);

  localparam int STAGES = 8;
  localparam int SIDE_BITS = 28;
  localparam int FLOOR_STAGE = 4;             // stage that compares the luma with the floor
  localparam int PRODUCT_ROWS = 24;           // three 16-bit multipliers of eight radix-4 digits
  localparam int FIRST_LEVELS = 5;            // carry-save levels before the stage 2 register
  localparam int LAST_LEVELS = 2;
  localparam int SLOPE_ROWS = 6;              // five radix-4 digits of the remainder and the base
  localparam int SLOPE_LEVELS = 3;

  // Each carry-save level turns every full group of three rows into two.
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int k = 0; k < levels; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  localparam int KEPT_ROWS = rows_after(PRODUCT_ROWS, FIRST_LEVELS);

  // VALID CHAIN
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] entering;
  logic [STAGES-1:0] stage_clk;

  assign entering = {valid_q[STAGES-2:0], beat_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= entering;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : gate
    clock_gate stage_gate (
      .clk         (clk),
      .enable      (entering[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // SIDEBAND
  logic [SIDE_BITS-1:0] side_in [STAGES];
  logic [SIDE_BITS-1:0] side_q [STAGES];

  assign side_in[0] = {beat_extra, beat_bad, beat_y, beat_x, beat_tlast, beat_tuser};

  for (genvar s = 1; s < STAGES; s++) begin : link
    assign side_in[s] = side_q[s-1];
  end

  for (genvar s = 0; s < STAGES; s++) begin : side
    logic [SIDE_BITS-1:0] stage_q;

    always_ff @(posedge stage_clk[s]) begin
      stage_q <= side_in[s];
    end

    assign side_q[s] = stage_q;
  end

  // FRAME STATE
  // The coefficients load with the TUSER beat into the entry stage and serve only the stage after it.
  // Beats before the first TUSER after reset see unloaded coefficients, which is harmless because they
  // belong to a malformed frame whose statistics are discarded.
  // The other fields wait in a pending copy until that beat reaches the stage that uses them: the floor
  // at the floor stage, the statistics fields at the output. If a malformed frame brings two TUSER beats
  // into the pipeline at once, the older frame's last beats take the newer fields.
  logic        take_frame;
  logic        floor_frame;
  logic        show_frame;
  logic        take_clk;
  logic        floor_clk;
  logic        show_clk;
  logic [15:0] coefficient_q [3];            // CR, CG, CB
  logic [17:0] coefficient_triple_q [3];
  logic [15:0] pending_floor_q;
  logic [84:0] pending_q;
  logic [15:0] floor_q;
  logic [84:0] shown_q;

  assign take_frame = beat_valid & beat_tuser;
  assign floor_frame = valid_q[FLOOR_STAGE-2] & side_q[FLOOR_STAGE-2][0];
  assign show_frame = valid_q[STAGES-2] & side_q[STAGES-2][0];

  clock_gate take_gate (
    .clk         (clk),
    .enable      (take_frame),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  clock_gate floor_gate (
    .clk         (clk),
    .enable      (floor_frame),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  clock_gate show_gate (
    .clk         (clk),
    .enable      (show_frame),
    .test_enable (scan_en),
    .gated_clk   (show_clk)
  );

  always_ff @(posedge take_clk) begin
    coefficient_q[0] <= frame_cr;
    coefficient_q[1] <= frame_cg;
    coefficient_q[2] <= frame_cb;
    coefficient_triple_q[0] <= {2'd0, frame_cr} + {1'b0, frame_cr, 1'b0};
    coefficient_triple_q[1] <= {2'd0, frame_cg} + {1'b0, frame_cg, 1'b0};
    coefficient_triple_q[2] <= {2'd0, frame_cb} + {1'b0, frame_cb, 1'b0};
    pending_floor_q <= (frame_luma_floor == 16'd0) ? 16'd1 : frame_luma_floor;
    pending_q <= {frame_epoch, frame_gain_max, frame_gain_min, frame_smooth, frame_exposure, frame_height, frame_width};
  end

  always_ff @(posedge floor_clk) begin
    floor_q <= pending_floor_q;
  end

  always_ff @(posedge show_clk) begin
    shown_q <= pending_q;
  end

  // PER PIXEL DATAPATH
  logic [15:0] log_luma [2];

  for (genvar p = 0; p < 2; p++) begin : pixel
    logic [15:0] component_q [3];
    logic [33:0] product_tree [FIRST_LEVELS+1][PRODUCT_ROWS];
    logic [33:0] kept_q [KEPT_ROWS];
    logic [33:0] sum_tree [LAST_LEVELS+1][KEPT_ROWS];
    logic [33:0] sum_q;
    logic [33:0] carry_q;
    logic [33:0] weighted;
    logic [15:0] luma_q;
    logic [15:0] floored;
    logic [3:0]  exponent;
    logic [15:0] floored_q;
    logic [3:0]  exponent_q;
    logic [15:0] shifted;
    logic [11:0] base;
    logic [7:0]  step;
    logic [9:0]  step_triple;
    logic [3:0]  exponent_t_q;
    logic [11:0] base_q;
    logic [7:0]  step_q;
    logic [9:0]  step_triple_q;
    logic [9:0]  remainder_q;
    logic [26:0] slope_tree [SLOPE_LEVELS+1][SLOPE_ROWS];
    logic [26:0] slope_sum_q;
    logic [26:0] slope_carry_q;
    logic [26:0] log_sum;
    logic [15:0] log_q;

    // STAGE 1: ENTRY
    always_ff @(posedge stage_clk[0]) begin
      component_q[0] <= beat_data[48*p +: 16];
      component_q[1] <= beat_data[48*p+16 +: 16];
      component_q[2] <= beat_data[48*p+32 +: 16];
    end

    // STAGE 2: RADIX-4 PICKS AND FIRST CARRY-SAVE LEVELS
    for (genvar c = 0; c < 3; c++) begin : product
      for (genvar j = 0; j < 8; j++) begin : digit
        logic [1:0]  select;
        logic [17:0] pick;

        assign select = component_q[c][2*j +: 2];
        assign pick = ({18{select == 2'd1}} & {2'd0, coefficient_q[c]})
                    | ({18{select == 2'd2}} & {1'b0, coefficient_q[c], 1'b0})
                    | ({18{select == 2'd3}} & coefficient_triple_q[c]);
        assign product_tree[0][8*c+j] = {16'd0, pick} << (2*j);
      end
    end

    for (genvar l = 0; l < FIRST_LEVELS; l++) begin : first_level
      localparam int IN_ROWS = rows_after(PRODUCT_ROWS, l);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [33:0] upper;
        logic [33:0] middle;
        logic [33:0] lower;

        assign upper = product_tree[l][3*g];
        assign middle = product_tree[l][3*g+1];
        assign lower = product_tree[l][3*g+2];
        assign product_tree[l+1][2*g] = upper ^ middle ^ lower;
        assign product_tree[l+1][2*g+1] = ((upper & middle) | (upper & lower) | (middle & lower)) << 1;
      end

      for (genvar k = 3*GROUPS; k < IN_ROWS; k++) begin : pass
        assign product_tree[l+1][k-GROUPS] = product_tree[l][k];
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      for (int k = 0; k < KEPT_ROWS; k++) begin
        kept_q[k] <= product_tree[FIRST_LEVELS][k];
      end
    end

    // STAGE 3: LAST CARRY-SAVE LEVELS
    for (genvar k = 0; k < KEPT_ROWS; k++) begin : kept
      assign sum_tree[0][k] = kept_q[k];
    end

    for (genvar l = 0; l < LAST_LEVELS; l++) begin : last_level
      localparam int IN_ROWS = rows_after(KEPT_ROWS, l);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [33:0] upper;
        logic [33:0] middle;
        logic [33:0] lower;

        assign upper = sum_tree[l][3*g];
        assign middle = sum_tree[l][3*g+1];
        assign lower = sum_tree[l][3*g+2];
        assign sum_tree[l+1][2*g] = upper ^ middle ^ lower;
        assign sum_tree[l+1][2*g+1] = ((upper & middle) | (upper & lower) | (middle & lower)) << 1;
      end

      for (genvar k = 3*GROUPS; k < IN_ROWS; k++) begin : pass
        assign sum_tree[l+1][k-GROUPS] = sum_tree[l][k];
      end
    end

    always_ff @(posedge stage_clk[2]) begin
      sum_q <= sum_tree[LAST_LEVELS][0];
      carry_q <= sum_tree[LAST_LEVELS][1];
    end

    // STAGE 4: LUMA AND SATURATION
    // The carry-save rows drop their carries past bit 33, which is exact because three products stay below 2^34.
    assign weighted = sum_q + carry_q;

    always_ff @(posedge stage_clk[3]) begin
      luma_q <= (weighted[33:32] != 2'd0) ? 16'hFFFF : weighted[31:16];
    end

    // STAGE 5: FLOOR AND LEADING ONE
    assign floored = (luma_q < floor_q) ? floor_q : luma_q;

    always_comb begin
      exponent = 4'd0;
      for (int k = 1; k < 16; k++) begin
        if (floored[k]) begin
          exponent = k[3:0];
        end
      end
    end

    always_ff @(posedge stage_clk[4]) begin
      floored_q <= floored;
      exponent_q <= exponent;
    end

    // STAGE 6: NORMALIZATION AND TABLE
    assign shifted = floored_q << (4'd15 - exponent_q);

    log_table table_read (
      .index       (shifted[14:10]),
      .base        (base),
      .step        (step),
      .step_triple (step_triple)
    );

    always_ff @(posedge stage_clk[5]) begin
      exponent_t_q <= exponent_q;
      base_q <= base;
      step_q <= step;
      step_triple_q <= step_triple;
      remainder_q <= shifted[9:0];
    end

    // STAGE 7: SLOPE IN CARRY-SAVE FORM
    // The rows hold the log sum scaled by 1024: the remainder's radix-4 picks of the step, and the
    // exponent and base with the rounding half in bit 9.
    for (genvar j = 0; j < 5; j++) begin : slope_digit
      logic [1:0] select;
      logic [9:0] pick;

      assign select = remainder_q[2*j +: 2];
      assign pick = ({10{select == 2'd1}} & {2'd0, step_q})
                  | ({10{select == 2'd2}} & {1'b0, step_q, 1'b0})
                  | ({10{select == 2'd3}} & step_triple_q);
      assign slope_tree[0][j] = {17'd0, pick} << (2*j);
    end

    assign slope_tree[0][5] = {1'b0, exponent_t_q, base_q, 10'd512};

    for (genvar l = 0; l < SLOPE_LEVELS; l++) begin : slope_level
      localparam int IN_ROWS = rows_after(SLOPE_ROWS, l);
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : compress
        logic [26:0] upper;
        logic [26:0] middle;
        logic [26:0] lower;

        assign upper = slope_tree[l][3*g];
        assign middle = slope_tree[l][3*g+1];
        assign lower = slope_tree[l][3*g+2];
        assign slope_tree[l+1][2*g] = upper ^ middle ^ lower;
        assign slope_tree[l+1][2*g+1] = ((upper & middle) | (upper & lower) | (middle & lower)) << 1;
      end

      for (genvar k = 3*GROUPS; k < IN_ROWS; k++) begin : pass
        assign slope_tree[l+1][k-GROUPS] = slope_tree[l][k];
      end
    end

    always_ff @(posedge stage_clk[6]) begin
      slope_sum_q <= slope_tree[SLOPE_LEVELS][0];
      slope_carry_q <= slope_tree[SLOPE_LEVELS][1];
    end

    // STAGE 8: SUM
    // Luma of 65531 and above interpolates to exactly 65536, one past U4.12, so the sum saturates.
    assign log_sum = slope_sum_q + slope_carry_q;

    always_ff @(posedge stage_clk[7]) begin
      log_q <= log_sum[26] ? 16'hFFFF : log_sum[25:10];
    end

    assign log_luma[p] = log_q;
  end

  // OUTPUTS
  assign luma_valid = valid_q[STAGES-1];
  assign luma_tuser = side_q[STAGES-1][0];
  assign luma_tlast = side_q[STAGES-1][1];
  assign luma_x = side_q[STAGES-1][13:2];
  assign luma_y = side_q[STAGES-1][25:14];
  assign luma_bad = side_q[STAGES-1][26];
  assign luma_extra = side_q[STAGES-1][27];
  assign luma_l0 = log_luma[0];
  assign luma_l1 = log_luma[1];

  assign luma_width = shown_q[11:0];
  assign luma_height = shown_q[23:12];
  assign luma_exposure = shown_q[39:24];
  assign luma_smooth = shown_q[48:40];
  assign luma_gain_min = shown_q[64:49];
  assign luma_gain_max = shown_q[80:65];
  assign luma_epoch = shown_q[84:81];

endmodule
