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

  localparam int STAGES = 6;
  localparam int SIDE_BITS = 28;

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
  // The fields wait in a pending copy from the TUSER beat at the input until that beat reaches the stage
  // that uses them: the floor at stage 3, the statistics fields at the output. If a malformed frame
  // brings two TUSER beats into the pipeline at once, the older frame's last beats take the newer fields.
  logic        take_frame;
  logic        floor_frame;
  logic        show_frame;
  logic        take_clk;
  logic        floor_clk;
  logic        show_clk;
  logic [15:0] pending_floor_q;
  logic [84:0] pending_q;
  logic [15:0] floor_q;
  logic [84:0] shown_q;

  assign take_frame = beat_valid & beat_tuser;
  assign floor_frame = valid_q[0] & side_q[0][0];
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
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;
    logic [3:0][21:0] part;
    logic [3:0][21:0] part_q;
    logic [33:0] weighted;
    logic [15:0] luma_q;
    logic [15:0] floored;
    logic [3:0]  exponent;
    logic [15:0] shifted;
    logic [3:0]  exponent_q;
    logic [14:0] fraction_q;
    logic [11:0] base;
    logic [7:0]  step;
    logic [3:0]  exponent_t_q;
    logic [11:0] base_q;
    logic [7:0]  step_q;
    logic [9:0]  remainder_q;
    logic [17:0] slope;
    logic [3:0]  exponent_s_q;
    logic [11:0] base_s_q;
    logic [7:0]  slope_q;
    logic [16:0] log_sum;
    logic [15:0] log_q;

    assign red = beat_data[48*p +: 16];
    assign green = beat_data[48*p+16 +: 16];
    assign blue = beat_data[48*p+32 +: 16];

    // STAGE 1: PARTIAL PRODUCTS BY NIBBLE
    for (genvar k = 0; k < 4; k++) begin : nibble
      assign part[k] = frame_cr * red[4*k +: 4] + frame_cg * green[4*k +: 4] + frame_cb * blue[4*k +: 4];
    end

    always_ff @(posedge stage_clk[0]) begin
      part_q <= part;
    end

    // STAGE 2: LUMA AND SATURATION
    assign weighted = {12'd0, part_q[0]} + {8'd0, part_q[1], 4'd0} + {4'd0, part_q[2], 8'd0} + {part_q[3], 12'd0};

    always_ff @(posedge stage_clk[1]) begin
      luma_q <= (weighted[33:32] != 2'd0) ? 16'hFFFF : weighted[31:16];
    end

    // STAGE 3: FLOOR, LEADING ONE AND NORMALIZATION
    assign floored = (luma_q < floor_q) ? floor_q : luma_q;

    always_comb begin
      exponent = 4'd0;
      for (int k = 1; k < 16; k++) begin
        if (floored[k]) begin
          exponent = k[3:0];
        end
      end
    end

    assign shifted = floored << (4'd15 - exponent);

    always_ff @(posedge stage_clk[2]) begin
      exponent_q <= exponent;
      fraction_q <= shifted[14:0];
    end

    // STAGE 4: TABLE
    log_table table_read (
      .index (fraction_q[14:10]),
      .base  (base),
      .step  (step)
    );

    always_ff @(posedge stage_clk[3]) begin
      exponent_t_q <= exponent_q;
      base_q <= base;
      step_q <= step;
      remainder_q <= fraction_q[9:0];
    end

    // STAGE 5: SLOPE
    assign slope = step_q * remainder_q + 18'd512;

    always_ff @(posedge stage_clk[4]) begin
      exponent_s_q <= exponent_t_q;
      base_s_q <= base_q;
      slope_q <= slope[17:10];
    end

    // STAGE 6: SUM
    // Luma of 65531 and above interpolates to exactly 65536, one past U4.12, so the sum saturates.
    assign log_sum = {1'b0, exponent_s_q, base_s_q} + {9'd0, slope_q};

    always_ff @(posedge stage_clk[5]) begin
      log_q <= log_sum[16] ? 16'hFFFF : log_sum[15:0];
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
