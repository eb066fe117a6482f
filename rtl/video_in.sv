// Input register, beat positions, frame checks and the frame state that travels with each frame.
module video_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_rst_n,           // core reset synchronizer output, for TREADY alone
  input  logic        scan_en,

  // VIDEO INPUT
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // ACTIVE FRAME STATE, WITH A COMMIT OF THIS CYCLE APPLIED
  input  logic        active_enable,
  input  logic [11:0] active_width,
  input  logic [11:0] active_height,
  input  logic [15:0] active_exposure,
  input  logic [8:0]  active_smooth,
  input  logic [15:0] active_gain_min,
  input  logic [15:0] active_gain_max,
  input  logic [15:0] active_luma_floor,
  input  logic [15:0] active_cr,
  input  logic [15:0] active_cg,
  input  logic [15:0] active_cb,
  input  logic        grid_valid,
  input  logic [3:0]  epoch,

  // FRAME CONTROL AND STATUS
  output logic        frame_start,           // accepted TUSER beat, same cycle as the handshake
  output logic        set_frame_error,
  output logic        set_extra_lines,

  // BEAT IN THE INPUT REGISTER
  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic        beat_tuser,
  output logic        beat_tlast,
  output logic [11:0] beat_x,                // pixel 0, clamped to W-2
  output logic [11:0] beat_y,                // clamped to H-1
  output logic        beat_bad,
  output logic        beat_extra,

  // GRID POSITION OF THE BEAT
  output logic [5:0]  beat_column,           // left tile column of the gain interpolation
  output logic [7:0]  beat_weight_x0,        // pixel 0, 0 to 128
  output logic [7:0]  beat_weight_x1,        // pixel 1, 0 to 128
  output logic [5:0]  beat_row,              // upper tile row
  output logic [7:0]  beat_weight_y,         // 0 to 128

  // FRAME BUNDLE
  output logic        frame_enable,
  output logic        frame_grid_valid,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [15:0] frame_exposure,
  output logic [8:0]  frame_smooth,
  output logic [15:0] frame_gain_min,
  output logic [15:0] frame_gain_max,
  output logic [15:0] frame_luma_floor,
  output logic [15:0] frame_cr,
  output logic [15:0] frame_cg,
  output logic [15:0] frame_cb,
  output logic [3:0]  frame_epoch
);

  // READY AND HANDSHAKE
  logic tready_q;
  logic accept;

  // tready_q loads from the synchronizer output at the edge at which the rest of the unit loads its reset copy,
  // so TREADY is already low at the first edge at which the unit is in reset. It is kept, because it equals the
  // units' reset copies and would be merged into one of them.
  (* keep *) always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= 1'b1;
    end
  end

  assign s_axis_tready = tready_q;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign frame_start = accept & s_axis_tuser;

  // INPUT REGISTER
  logic        data_clk;
  logic        in_valid_q;
  logic [95:0] in_data_q;
  logic        in_tuser_q;
  logic        in_tlast_q;

  clock_gate data_gate (
    .clk         (clk),
    .enable      (s_axis_tvalid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data_q <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  // Kept, because it equals the TUSER copies below and would be merged into one of them.
  (* keep *) always_ff @(posedge clk) begin
    in_tuser_q <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    in_tlast_q <= s_axis_tlast;
  end

  // FRAME BUNDLE
  // The commit of a TUSER beat acts in the cycle that the beat spends in the input register, and the active
  // inputs already show it then. Only the grid state changes between frame starts, so it alone is held here.
  logic       started_q;
  logic       take_grid;
  logic       held_grid_valid;
  logic [3:0] held_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_grid <= 1'b1;
    end else begin
      take_grid <= frame_start | ~started_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_grid) begin
      held_grid_valid <= grid_valid;
      held_epoch <= epoch;
    end
  end

  assign frame_enable = active_enable;
  assign frame_grid_valid = take_grid ? grid_valid : held_grid_valid;
  assign frame_width = active_width;
  assign frame_height = active_height;
  assign frame_exposure = active_exposure;
  assign frame_smooth = active_smooth;
  assign frame_gain_min = active_gain_min;
  assign frame_gain_max = active_gain_max;
  assign frame_luma_floor = active_luma_floor;
  assign frame_cr = active_cr;
  assign frame_cg = active_cg;
  assign frame_cb = active_cb;
  assign frame_epoch = take_grid ? epoch : held_epoch;

  // POSITION OF THE NEXT BEAT
  // x_next and y_next are the raw position that the next beat takes unless it carries TUSER. Both saturate.
  // They are formed from the beat in the input register rather than from the ports, so that the handshake and
  // the port flags reach no adder.
  logic [11:0] x_state;
  logic [11:0] y_state;
  logic [11:0] x_next;
  logic [11:0] y_next;
  logic [11:0] x_step;
  logic [11:0] y_step;
  logic [11:0] x_next_clamped;
  logic [11:0] y_next_clamped;
  logic        x_next_past_end;
  logic        x_next_not_last;
  logic        y_next_extra;
  logic [11:0] width_less_two;
  logic [11:0] height_less_one;

  assign x_step = (x_state == 12'd4094) ? x_state : x_state + 12'd2;
  assign y_step = (y_state == 12'd4095) ? y_state : y_state + 12'd1;

  always_comb begin
    x_next = x_state;
    y_next = y_state;
    if (in_valid_q) begin
      if (in_tuser_q) begin
        x_next = in_tlast_q ? 12'd0 : 12'd2;
        y_next = in_tlast_q ? 12'd1 : 12'd0;
      end else begin
        x_next = in_tlast_q ? 12'd0 : x_step;
        y_next = in_tlast_q ? y_step : y_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_state <= 12'd0;
      y_state <= 12'd0;
    end else begin
      x_state <= x_next;
      y_state <= y_next;
    end
  end

  // LIMITS OF THE CURRENT FRAME
  // The limits are registered from the frame bundle, so they lag a commit by one cycle. The only beat that can
  // meet the old limits is the one after the TUSER beat, at x 0 or 2 and y 0 or 1, and its clamps and checks
  // come out the same for every legal size.
  logic [11:0] width_less_one;

  always_ff @(posedge clk) begin
    width_less_two <= frame_width - 12'd2;
    width_less_one <= frame_width - 12'd1;
    height_less_one <= frame_height - 12'd1;
  end

  assign x_next_past_end = x_next > width_less_two;
  assign x_next_not_last = x_next != width_less_two;
  assign y_next_extra = y_next > height_less_one;
  assign x_next_clamped = x_next_past_end ? width_less_two : x_next;
  assign y_next_clamped = y_next_extra ? height_less_one : y_next;

  // GRID POSITION OF THE NEXT BEAT
  // With P = 2x - 63 the tile index is (x - 32) >> 6 and the weight 2((x - 32) & 63) + 1, so both come from bit
  // slices. A pixel past the line end sits at x = W - 1, whose tile is always the one before the last.
  logic [5:0]  column_last;
  logic [5:0]  row_last;
  logic        single_row;
  logic [5:0]  column_raw;
  logic [5:0]  row_raw;
  logic [7:0]  end_weight_x;
  logic [7:0]  end_weight_y;
  logic [5:0]  next_column;
  logic [7:0]  next_weight_x0;
  logic [7:0]  next_weight_x1;
  logic [5:0]  next_row;
  logic [7:0]  next_weight_y;

  assign column_last = width_less_one[11:6];
  assign row_last = height_less_one[11:6];
  assign single_row = row_last == 6'd0;
  assign column_raw = x_next[11:6] - {5'd0, ~x_next[5]};
  assign row_raw = y_next[11:6] - {5'd0, ~y_next[5]};
  assign end_weight_x = width_less_one[5] ? 8'd128 : {2'b01, width_less_one[4:0], 1'b1};
  assign end_weight_y = height_less_one[5] ? 8'd128 : {2'b01, height_less_one[4:0], 1'b1};

  always_comb begin
    if (x_next_past_end) begin
      next_column = column_last - 6'd1;
      next_weight_x0 = end_weight_x;
      next_weight_x1 = end_weight_x;
    end else if (x_next[11:5] == 7'd0) begin
      next_column = 6'd0;
      next_weight_x0 = 8'd0;
      next_weight_x1 = 8'd0;
    end else if (column_raw >= column_last) begin
      next_column = column_last - 6'd1;
      next_weight_x0 = 8'd128;
      next_weight_x1 = 8'd128;
    end else begin
      next_column = column_raw;
      next_weight_x0 = {1'b0, ~x_next[5], x_next[4:0], 1'b1};
      next_weight_x1 = {1'b0, ~x_next[5], x_next[4:1], 2'b11};
    end

    if (single_row || y_next[11:5] == 7'd0) begin
      next_row = 6'd0;
      next_weight_y = 8'd0;
    end else if (y_next_extra) begin
      next_row = row_last - 6'd1;
      next_weight_y = end_weight_y;
    end else if (row_raw >= row_last) begin
      next_row = row_last - 6'd1;
      next_weight_y = 8'd128;
    end else begin
      next_row = row_raw;
      next_weight_y = {1'b0, ~y_next[5], y_next[4:0], 1'b1};
    end
  end

  // FRAME CHECKS
  logic beat_bad_q;
  logic early_tuser_q;
  logic line_error;

  assign line_error = ~y_next_extra & (x_next_past_end | (s_axis_tlast & x_next_not_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      beat_bad_q <= 1'b0;
      early_tuser_q <= 1'b0;
    end else if (accept) begin
      if (s_axis_tuser) begin
        started_q <= 1'b1;
        beat_bad_q <= s_axis_tlast;
        early_tuser_q <= started_q & ~y_next_extra;
      end else begin
        beat_bad_q <= beat_bad_q | ~started_q | line_error;
        early_tuser_q <= 1'b0;
      end
    end
  end

  // BEAT POSITION
  logic [11:0] beat_x_q;
  logic [11:0] beat_y_q;
  logic        beat_extra_q;
  logic [5:0]  beat_column_q;
  logic [7:0]  beat_weight_x0_q;
  logic [7:0]  beat_weight_x1_q;
  logic [5:0]  beat_row_q;
  logic [7:0]  beat_weight_y_q;

  // TUSER copies that clear the position outputs, one per group of outputs, so that the clear stays a short path
  // into the interpolator's read logic. Each has a kept block of its own, because synthesis merges identical
  // registers.
  logic tuser_position;
  logic tuser_grid;
  logic tuser_weight;

  (* keep *) always_ff @(posedge clk) begin
    tuser_position <= s_axis_tuser;
  end

  (* keep *) always_ff @(posedge clk) begin
    tuser_grid <= s_axis_tuser;
  end

  (* keep *) always_ff @(posedge clk) begin
    tuser_weight <= s_axis_tuser;
  end

  // These load in every cycle, because every user qualifies them with beat_valid, and a TUSER beat clears
  // them at the outputs. That keeps the handshake and TUSER off the position logic.
  always_ff @(posedge clk) begin
    beat_x_q <= x_next_clamped;
    beat_y_q <= y_next_clamped;
    beat_extra_q <= y_next_extra;
    beat_column_q <= next_column;
    beat_weight_x0_q <= next_weight_x0;
    beat_weight_x1_q <= next_weight_x1;
    beat_row_q <= next_row;
    beat_weight_y_q <= next_weight_y;
  end

  // OUTPUTS
  assign beat_valid = in_valid_q;
  assign beat_data = in_data_q;
  assign beat_tuser = in_tuser_q;
  assign beat_tlast = in_tlast_q;
  assign beat_x = tuser_position ? 12'd0 : beat_x_q;
  assign beat_y = tuser_position ? 12'd0 : beat_y_q;
  assign beat_column = tuser_grid ? 6'd0 : beat_column_q;
  assign beat_weight_x0 = tuser_weight ? 8'd0 : beat_weight_x0_q;
  assign beat_weight_x1 = tuser_weight ? 8'd0 : beat_weight_x1_q;
  assign beat_row = tuser_grid ? 6'd0 : beat_row_q;
  assign beat_weight_y = tuser_grid ? 8'd0 : beat_weight_y_q;
  assign beat_bad = beat_bad_q;
  assign beat_extra = ~tuser_position & beat_extra_q;

  assign set_frame_error = in_valid_q & (beat_bad_q | early_tuser_q);
  assign set_extra_lines = in_valid_q & beat_extra;

endmodule
