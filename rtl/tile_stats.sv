// Gradients, tile sums and tile means of the log luma, written to the tile statistics memories.
module tile_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BEAT WITH ITS LOG LUMA
  input  logic         luma_valid,
  input  logic         luma_tuser,
  input  logic         luma_tlast,
  input  logic [11:0]  luma_x,
  input  logic [11:0]  luma_y,
  input  logic         luma_bad,
  input  logic         luma_extra,
  input  logic [15:0]  luma_l0,
  input  logic [15:0]  luma_l1,
  input  logic [11:0]  luma_width,
  input  logic [11:0]  luma_height,
  input  logic [15:0]  luma_exposure,
  input  logic [8:0]   luma_smooth,
  input  logic [15:0]  luma_gain_min,
  input  logic [15:0]  luma_gain_max,
  input  logic [3:0]   luma_epoch,

  // LINE BUFFER LB0 AND LB1
  output logic [1:0]   lb_ce,
  output logic [1:0]   lb_we,
  output logic [7:0]   lb_addr0,
  output logic [7:0]   lb_addr1,
  output logic [127:0] lb_wdata,             // both macros
  input  logic [127:0] lb_rdata0,
  input  logic [127:0] lb_rdata1,

  // TILE ACCUMULATORS TA0 AND TA1
  output logic         ta_ce,                // both macros
  output logic         ta_we,
  output logic [5:0]   ta_addr,
  output logic [27:0]  ta_wdata0,
  output logic [27:0]  ta_wdata1,
  input  logic [27:0]  ta_rdata0,
  input  logic [27:0]  ta_rdata1,

  // TILE STATISTICS TS0 AND TS1
  output logic [1:0]   ts_ce,                // writes only
  output logic [7:0]   ts_addr,
  output logic [127:0] ts_wdata,

  // FRAME STATISTICS DONE
  output logic         stats_done,
  output logic [11:0]  stats_width,
  output logic [11:0]  stats_height,
  output logic [15:0]  stats_exposure,
  output logic [8:0]   stats_smooth,
  output logic [15:0]  stats_gain_min,
  output logic [15:0]  stats_gain_max,
  output logic [3:0]   stats_epoch
);

  // ABSOLUTE DIFFERENCE
  function automatic logic [15:0] abs_diff(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // FRAME STATE AT THE INPUT
  // Work in flight is cancelled when its frame turns out malformed. Once the last beat of a good frame
  // is in, everything in flight is marked protected, so a cancel caused by the next frame spares it.
  logic        frame_complete_q;
  logic        beat_active;
  logic [11:0] height_less_one;
  logic        last_frame_line;
  logic        complete;
  logic        cancel;

  assign height_less_one = luma_height - 12'd1;
  assign last_frame_line = luma_y == height_less_one;
  assign beat_active = luma_valid & ~luma_extra & ~luma_bad;
  assign complete = beat_active & luma_tlast & last_frame_line;
  assign cancel = luma_valid & (luma_bad | (luma_tuser & ~frame_complete_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_complete_q <= 1'b0;
    end else if (luma_valid & luma_tuser) begin
      frame_complete_q <= 1'b0;
    end else if (complete) begin
      frame_complete_q <= 1'b1;
    end
  end

  // LINE BUFFER READ
  // The first beat of each group of four reads the previous line's word; line 0 reads nothing.
  logic       group_start;
  logic [1:0] line_read;

  assign group_start = beat_active & (luma_x[2:1] == 2'd0) & (luma_y != 12'd0);
  assign line_read[0] = group_start & ~luma_x[3];
  assign line_read[1] = group_start & luma_x[3];

  // LINE BUFFER WRITE
  // A finished word waits in a holding register while its macro is being read. The wait is at most
  // two cycles, at a line end with a one-beat last word, and the next word takes at least three.
  logic [2:0]   lane_load;
  logic [2:0]   lane_clk;
  logic [31:0]  lane_word [3];
  logic         word_end;
  logic         hold_clk;
  logic         hold_valid_q;
  logic         hold_macro_q;
  logic [7:0]   hold_addr_q;
  logic [127:0] hold_data_q;
  logic [127:0] word;
  logic [1:0]   line_write;

  for (genvar j = 0; j < 3; j++) begin : lane
    logic [31:0] lane_q;

    assign lane_load[j] = beat_active & (luma_x[2:1] == j);

    clock_gate lane_gate (
      .clk         (clk),
      .enable      (lane_load[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );

    always_ff @(posedge lane_clk[j]) begin
      lane_q <= {luma_l1, luma_l0};
    end

    assign lane_word[j] = lane_q;
    assign word[32*j +: 32] = lane_load[j] ? {luma_l1, luma_l0} : lane_word[j];
  end

  assign word[127:96] = {luma_l1, luma_l0};
  assign word_end = beat_active & ((luma_x[2:1] == 2'd3) | luma_tlast);

  clock_gate hold_gate (
    .clk         (clk),
    .enable      (word_end),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_macro_q <= luma_x[3];
    hold_addr_q <= luma_x[11:4];
    hold_data_q <= word;
  end

  assign line_write[0] = hold_valid_q & ~hold_macro_q & ~line_read[0];
  assign line_write[1] = hold_valid_q & hold_macro_q & ~line_read[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= word_end | (hold_valid_q & ~(line_write[0] | line_write[1]));
    end
  end

  assign lb_ce = line_read | line_write;
  assign lb_we = line_write;
  assign lb_addr0 = line_write[0] ? hold_addr_q : luma_x[11:4];
  assign lb_addr1 = line_write[1] ? hold_addr_q : luma_x[11:4];
  assign lb_wdata = hold_data_q;

  // BEAT PIPELINE
  // Stage 1 forms dx while the line buffer is read, stage 2 forms dy, stage 3 forms G and stage 4 adds
  // into the tile column sums. A stage loads only when a beat enters it, so the stage after it still
  // holds the previous beat, whose pixel 1 is finished with the next beat's pixel 0.
  typedef struct packed {
    logic       tlast;
    logic       line_start;
    logic       column_start;
    logic [5:0] column;
    logic [5:0] row;
    logic       first_line;                  // first line of the tile row
    logic       last_line;                   // last line of the tile row
    logic       last_row;
    logic       frame_end;
  } place_t;

  logic [3:0] valid_q;
  logic [3:0] protect_q;
  logic [3:0] keep;
  logic [3:0] entering;
  logic [3:0] stage_clk;
  place_t     place_in;

  assign keep = ~({4{cancel}} & ~protect_q);
  assign entering = {valid_q[2:0] & keep[2:0], beat_active};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      protect_q <= '0;
    end else begin
      valid_q <= entering;
      protect_q <= {protect_q[2:0], 1'b0} | {4{complete}};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gate
    clock_gate stage_gate (
      .clk         (clk),
      .enable      (entering[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  assign place_in.tlast = luma_tlast;
  assign place_in.line_start = luma_x == 12'd0;
  assign place_in.column_start = luma_x[5:0] == 6'd0;
  assign place_in.column = luma_x[11:6];
  assign place_in.row = luma_y[11:6];
  assign place_in.first_line = luma_y[5:0] == 6'd0;
  assign place_in.last_line = (luma_y[5:0] == 6'd63) | last_frame_line;
  assign place_in.last_row = luma_y[11:6] == height_less_one[11:6];
  assign place_in.frame_end = luma_tlast & last_frame_line;

  // STAGE 1
  logic [15:0] s1_l0;
  logic [15:0] s1_l1;
  logic [7:0]  s1_select;                    // one-hot macro and lane of the word above
  logic        s1_line0;
  place_t      s1_place;
  logic [15:0] s1_dx0;
  logic [15:0] s1_dx1;
  logic [16:0] s1_sum;

  always_ff @(posedge stage_clk[0]) begin
    s1_l0 <= luma_l0;
    s1_l1 <= luma_l1;
    s1_select <= 8'd1 << luma_x[3:1];
    s1_line0 <= luma_y == 12'd0;
    s1_place <= place_in;
  end

  // STAGE 2
  logic [15:0] s2_l0;
  logic [15:0] s2_l1;
  logic [15:0] s2_dx0;
  logic [15:0] s2_dx1;                       // previous beat's pixel 1
  logic [16:0] s2_sum;
  logic [7:0]  s2_select;
  logic        s2_line0;
  place_t      s2_place;
  logic [15:0] above0;
  logic [15:0] above1;
  logic [15:0] s2_dy0;
  logic [15:0] s2_dy1;

  assign s1_dx0 = abs_diff(s1_l1, s1_l0);
  assign s1_dx1 = abs_diff(s1_l0, s2_l1);
  assign s1_sum = {1'b0, s1_l0} + {1'b0, s1_l1};

  always_ff @(posedge stage_clk[1]) begin
    s2_l0 <= s1_l0;
    s2_l1 <= s1_l1;
    s2_dx0 <= s1_dx0;
    s2_dx1 <= s1_dx1;
    s2_sum <= s1_sum;
    s2_select <= s1_select;
    s2_line0 <= s1_line0;
    s2_place <= s1_place;
  end

  always_comb begin
    above0 = 16'd0;
    above1 = 16'd0;
    for (int k = 0; k < 4; k++) begin
      above0 = above0 | ({16{s2_select[k]}} & lb_rdata0[32*k +: 16]) | ({16{s2_select[k+4]}} & lb_rdata1[32*k +: 16]);
      above1 = above1 | ({16{s2_select[k]}} & lb_rdata0[32*k+16 +: 16]) | ({16{s2_select[k+4]}} & lb_rdata1[32*k+16 +: 16]);
    end
  end

  assign s2_dy0 = s2_line0 ? 16'd0 : abs_diff(s2_l0, above0);
  assign s2_dy1 = s2_line0 ? 16'd0 : abs_diff(s2_l1, above1);

  // STAGE 3
  // The previous beat's dy of pixel 1 is still in stage 4. At a line end pixel 1 has no right neighbour,
  // so its G is dy/2 and goes with the beat itself.
  logic [15:0] s3_dx0;
  logic [15:0] s3_dy0;
  logic [15:0] s3_dx1;
  logic [15:0] s3_dy1;
  logic [16:0] s3_sum;
  place_t      s3_place;
  logic [16:0] s3_g0_twice;
  logic [16:0] s3_g1_twice;
  logic [15:0] s3_g_carry;
  logic [15:0] s3_g_tail;
  logic [15:0] s4_dy1;

  always_ff @(posedge stage_clk[2]) begin
    s3_dx0 <= s2_dx0;
    s3_dy0 <= s2_dy0;
    s3_dx1 <= s2_dx1;
    s3_dy1 <= s2_dy1;
    s3_sum <= s2_sum;
    s3_place <= s2_place;
  end

  assign s3_g0_twice = {1'b0, s3_dx0} + {1'b0, s3_dy0};
  assign s3_g1_twice = {1'b0, s3_dx1} + {1'b0, s4_dy1};
  assign s3_g_carry = s3_place.line_start ? 16'd0 : s3_g1_twice[16:1];
  assign s3_g_tail = s3_place.tlast ? {1'b0, s3_dy1[15:1]} : 16'd0;

  // STAGE 4
  logic [16:0] s4_sum;
  logic [15:0] s4_g0;
  logic [15:0] s4_g_tail;
  logic [15:0] s4_g_carry;
  place_t      s4_place;

  always_ff @(posedge stage_clk[3]) begin
    s4_sum <= s3_sum;
    s4_g0 <= s3_g0_twice[16:1];
    s4_g_tail <= s3_g_tail;
    s4_g_carry <= s3_g_carry;
    s4_dy1 <= s3_dy1;
    s4_place <= s3_place;
  end

  // TILE COLUMN SUMS
  // A column's G sum is final only when the next beat brings its last pixel's right neighbour, so a
  // column closes at the first beat of the next column (event A) or at the line end (event B). Both
  // can happen on one beat when the last column is a single beat wide.
  logic        column_clk;
  logic [21:0] column_l_q;
  logic [21:0] column_g_q;
  logic [21:0] kept_l;
  logic [21:0] kept_g;
  logic [15:0] kept_carry;
  logic [21:0] carried_g;
  logic [21:0] next_l;
  logic [21:0] next_g;
  logic        event_a;
  logic        event_b;

  clock_gate column_gate (
    .clk         (clk),
    .enable      (valid_q[3]),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  assign kept_l = s4_place.column_start ? 22'd0 : column_l_q;
  assign kept_g = s4_place.column_start ? 22'd0 : column_g_q;
  assign kept_carry = s4_place.column_start ? 16'd0 : s4_g_carry;
  assign carried_g = column_g_q + {6'd0, s4_g_carry};
  assign next_l = kept_l + {5'd0, s4_sum};
  assign next_g = kept_g + {6'd0, kept_carry} + {6'd0, s4_g0} + {6'd0, s4_g_tail};

  always_ff @(posedge column_clk) begin
    column_l_q <= next_l;
    column_g_q <= next_g;
  end

  assign event_a = valid_q[3] & keep[3] & s4_place.column_start & ~s4_place.line_start;
  assign event_b = valid_q[3] & keep[3] & s4_place.tlast;

  // COLUMN EVENTS
  // Two slots hold closed columns until the sequencer has served them in place. A new event never
  // finds its slot busy: events of one line are 32 beats apart except the last pair, and a service
  // takes at most 21 cycles.
  typedef struct packed {
    logic [21:0] sum_l;
    logic [21:0] sum_g;
    logic [5:0]  column;
    logic [5:0]  row;
    logic        first_line;
    logic        last_line;
    logic        last_row;
    logic        frame_end;
  } column_t;

  logic    slot_a_clk;
  logic    slot_b_clk;
  column_t slot_a_q;
  column_t slot_b_q;
  logic    slot_a_valid_q;
  logic    slot_b_valid_q;
  logic    slot_a_protect_q;
  logic    slot_b_protect_q;
  logic    slot_a_take;
  logic    slot_b_take;
  logic    release_a;
  logic    release_b;
  logic    serve_done;

  clock_gate slot_a_gate (
    .clk         (clk),
    .enable      (event_a),
    .test_enable (scan_en),
    .gated_clk   (slot_a_clk)
  );

  clock_gate slot_b_gate (
    .clk         (clk),
    .enable      (event_b),
    .test_enable (scan_en),
    .gated_clk   (slot_b_clk)
  );

  always_ff @(posedge slot_a_clk) begin
    slot_a_q.sum_l <= column_l_q;
    slot_a_q.sum_g <= carried_g;
    slot_a_q.column <= s4_place.column - 6'd1;
    slot_a_q.row <= s4_place.row;
    slot_a_q.first_line <= s4_place.first_line;
    slot_a_q.last_line <= s4_place.last_line;
    slot_a_q.last_row <= s4_place.last_row;
    slot_a_q.frame_end <= 1'b0;
  end

  always_ff @(posedge slot_b_clk) begin
    slot_b_q.sum_l <= next_l;
    slot_b_q.sum_g <= next_g;
    slot_b_q.column <= s4_place.column;
    slot_b_q.row <= s4_place.row;
    slot_b_q.first_line <= s4_place.first_line;
    slot_b_q.last_line <= s4_place.last_line;
    slot_b_q.last_row <= s4_place.last_row;
    slot_b_q.frame_end <= s4_place.frame_end;
  end

  assign slot_a_take = slot_a_valid_q & ~(cancel & ~slot_a_protect_q);
  assign slot_b_take = slot_b_valid_q & ~(cancel & ~slot_b_protect_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_a_valid_q <= 1'b0;
      slot_b_valid_q <= 1'b0;
      slot_a_protect_q <= 1'b0;
      slot_b_protect_q <= 1'b0;
    end else begin
      slot_a_valid_q <= event_a | (slot_a_take & ~release_a);
      slot_b_valid_q <= event_b | (slot_b_take & ~release_b);
      slot_a_protect_q <= (event_a ? protect_q[3] : slot_a_protect_q) | complete;
      slot_b_protect_q <= (event_b ? protect_q[3] : slot_b_protect_q) | complete;
    end
  end

  // SEQUENCER
  // Per closed column: read TA (skipped on the first line of a tile row), add, write back (skipped on
  // the last line). On the last line the totals are divided into tile means
  // instead, by four bits of the reciprocal a cycle, and every fourth tile or the row's last one writes a
  // TS word. The served slot's place is copied when its service starts, so the slot multiplexer stays
  // off the TA, TS and adder paths.
  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    ADD,
    STORE,
    MEAN,
    FLUSH
  } state_t;

  typedef struct packed {
    logic [5:0] column;
    logic [5:0] row;
    logic       first_line;
    logic       last_line;
    logic       last_row;
    logic       frame_end;
  } served_t;

  state_t      state_q;
  state_t      state_next;
  logic        serve_b_q;
  column_t     chosen;
  served_t     served_q;
  logic        serve_protect;
  logic        abort;
  logic        busy;
  logic        take;
  logic        flush;
  logic        mean_last;
  logic        mean_restart;
  logic [2:0]  mean_step_q;
  logic        mean_half_q;

  assign chosen = slot_a_take ? slot_a_q : slot_b_q;
  assign serve_protect = serve_b_q ? slot_b_protect_q : slot_a_protect_q;
  assign busy = state_q != IDLE;
  assign abort = busy & cancel & ~serve_protect;
  assign take = (state_q == IDLE) & (slot_a_take | slot_b_take);
  assign mean_last = (state_q == MEAN) & (mean_step_q == 3'd6);
  assign mean_restart = (state_q == STORE) | (mean_last & ~mean_half_q);
  assign flush = (served_q.column[1:0] == 2'd3) | serve_b_q;

  always_comb begin
    state_next = state_q;
    if (abort) begin
      state_next = IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            state_next = READ;
          end
        end
        READ: state_next = WAIT;
        WAIT: state_next = ADD;
        ADD: state_next = STORE;
        STORE: begin
          if (served_q.last_line) begin
            state_next = MEAN;
          end else begin
            state_next = IDLE;
          end
        end
        MEAN: begin
          if (mean_last & mean_half_q) begin
            if (flush) begin
              state_next = FLUSH;
            end else begin
              state_next = IDLE;
            end
          end
        end
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      serve_b_q <= 1'b0;
      mean_step_q <= 3'd0;
      mean_half_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (take) begin
        serve_b_q <= ~slot_a_take;
      end
      if (state_q == STORE) begin
        mean_step_q <= 3'd0;
        mean_half_q <= 1'b0;
      end else if (state_q == MEAN) begin
        mean_step_q <= mean_last ? 3'd0 : mean_step_q + 3'd1;
        if (mean_last) begin
          mean_half_q <= 1'b1;
        end
      end
    end
  end

  // SERVED PLACE
  logic       served_clk;
  logic [7:0] ts_addr_q;

  clock_gate served_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (served_clk)
  );

  always_ff @(posedge served_clk) begin
    served_q.column <= chosen.column;
    served_q.row <= chosen.row;
    served_q.first_line <= chosen.first_line;
    served_q.last_line <= chosen.last_line;
    served_q.last_row <= chosen.last_row;
    served_q.frame_end <= chosen.frame_end;
  end

  // The TS address settles during READ, long before the only write in FLUSH.
  always_ff @(posedge clk) begin
    if (state_q == READ) begin
      ts_addr_q <= 8'({served_q.row[5:1], 4'd0} - {4'd0, served_q.row[5:1]} + {5'd0, served_q.column[5:2]});
    end
  end

  // MEMORY CONTROLS
  // The enables come from registers loaded with the next state. They are still gated by abort, so that
  // nothing is written in the cycle in which the frame turns out malformed.
  logic       ta_read_q;
  logic       ta_store_q;
  logic       ts_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_read_q <= 1'b0;
      ta_store_q <= 1'b0;
      ts_write_q <= 1'b0;
    end else begin
      ta_read_q <= (state_next == READ) & ~chosen.first_line;
      ta_store_q <= state_next == STORE;
      ts_write_q <= state_next == FLUSH;
    end
  end

  // TA ACCESS
  // The totals registers take the slot's sums when a service starts, so the add after the TA read has
  // no slot multiplexer in front of it. For the second mean the G total moves into the L register.
  logic        totals_clk;
  logic [27:0] total_l_q;
  logic [27:0] total_g_q;

  assign serve_done = ((state_q == STORE) & ~served_q.last_line) | (mean_last & mean_half_q & ~flush) | (state_q == FLUSH);
  assign release_a = ~serve_b_q & serve_done;
  assign release_b = serve_b_q & serve_done;
  assign ta_ce = ~abort & (ta_read_q | (ta_store_q & ~served_q.last_line));
  assign ta_we = ta_store_q;
  assign ta_addr = served_q.column;
  assign ta_wdata0 = total_l_q;
  assign ta_wdata1 = total_g_q;

  clock_gate totals_gate (
    .clk         (clk),
    .enable      (take | (state_q == ADD) | (mean_last & ~mean_half_q)),
    .test_enable (scan_en),
    .gated_clk   (totals_clk)
  );

  always_ff @(posedge totals_clk) begin
    if (state_q == IDLE) begin
      total_l_q <= {6'd0, chosen.sum_l};
      total_g_q <= {6'd0, chosen.sum_g};
    end else if (state_q == ADD) begin
      total_l_q <= (served_q.first_line ? 28'd0 : ta_rdata0) + total_l_q;
      total_g_q <= (served_q.first_line ? 28'd0 : ta_rdata1) + total_g_q;
    end else begin
      total_l_q <= total_g_q;
    end
  end

  // TILE MEAN
  // mean = min(65535, (S * R + 2^23) >> 24), four bits of R a cycle from the low end; the four bits
  // retired each cycle are shifted out, which keeps the floor exact. Step 6 only reads the result.
  logic        mean_clk;
  logic [27:0] accumulator_q;
  logic [23:0] digits_q;
  logic [23:0] reciprocal;
  logic [31:0] partial;
  logic [15:0] mean;
  logic        mean_l_clk;
  logic [15:0] mean_l_q;
  logic [23:0] reciprocal_column_q;
  logic [23:0] reciprocal_row_q;
  logic [23:0] reciprocal_corner_q;

  always_comb begin
    if (serve_b_q) begin
      reciprocal = served_q.last_row ? reciprocal_corner_q : reciprocal_column_q;
    end else begin
      reciprocal = served_q.last_row ? reciprocal_row_q : 24'd4096;
    end
  end

  assign partial = {4'd0, accumulator_q} + total_l_q * digits_q[3:0];
  assign mean = (accumulator_q[27:16] != 12'd0) ? 16'hFFFF : accumulator_q[15:0];

  clock_gate mean_gate (
    .clk         (clk),
    .enable      ((state_q == STORE) | (state_q == MEAN)),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (mean_restart) begin
      accumulator_q <= 28'd8388608;
      digits_q <= reciprocal;
    end else begin
      accumulator_q <= partial[31:4];
      digits_q <= {4'd0, digits_q[23:4]};
    end
  end

  clock_gate mean_l_gate (
    .clk         (clk),
    .enable      (mean_last & ~mean_half_q),
    .test_enable (scan_en),
    .gated_clk   (mean_l_clk)
  );

  always_ff @(posedge mean_l_clk) begin
    mean_l_q <= mean;
  end

  // TS WORD
  logic [3:0] tile_clk;

  for (genvar j = 0; j < 4; j++) begin : tile
    logic [31:0] tile_q;

    clock_gate tile_gate (
      .clk         (clk),
      .enable      (mean_last & mean_half_q & (served_q.column[1:0] == 2'(j))),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[j])
    );

    always_ff @(posedge tile_clk[j]) begin
      tile_q <= {mean, mean_l_q};
    end

    assign ts_wdata[32*j +: 32] = tile_q;
  end

  assign ts_ce[0] = ~abort & ts_write_q & ~served_q.row[0];
  assign ts_ce[1] = ~abort & ts_write_q & served_q.row[0];
  assign ts_addr = ts_addr_q;

  // RECIPROCALS
  // R(count) = (2^24 + count/2) / count for the last column, the last row and the corner; a full tile
  // uses 4096. They are formed at each frame start by restoring division, but only once no protected
  // work is left, because the previous frame's last means still need the old values.
  logic        protect_any;
  logic        restart;
  logic        divide_request_q;
  logic        divide_start;
  logic        divide_busy_q;
  logic        divide_clk;
  logic [1:0]  divide_part_q;
  logic [4:0]  divide_step_q;
  logic [6:0]  tile_width_q;
  logic [6:0]  tile_height_q;
  logic [12:0] count;
  logic [12:0] divisor_q;
  logic [11:0] remainder_q;
  logic [24:0] quotient_q;
  logic [12:0] trial;
  logic        fits;
  logic        divide_store;
  logic [2:0]  reciprocal_clk;

  assign protect_any = (|(valid_q & protect_q)) | (slot_a_valid_q & slot_a_protect_q) | (slot_b_valid_q & slot_b_protect_q);
  assign restart = luma_valid & luma_tuser;
  assign divide_start = divide_request_q & ~protect_any & ~restart;
  assign divide_store = divide_busy_q & (divide_step_q == 5'd25);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_request_q <= 1'b0;
      divide_busy_q <= 1'b0;
    end else begin
      divide_request_q <= restart | (divide_request_q & ~divide_start);
      if (restart) begin
        divide_busy_q <= 1'b0;
      end else if (divide_start) begin
        divide_busy_q <= 1'b1;
      end else if (divide_store & (divide_part_q == 2'd2)) begin
        divide_busy_q <= 1'b0;
      end
    end
  end

  always_comb begin
    case (divide_part_q)
      2'd0: count = {tile_width_q, 6'd0};
      2'd1: count = {tile_height_q, 6'd0};
      default: count = tile_width_q * tile_height_q;
    endcase
  end

  assign trial = {remainder_q, quotient_q[24]};
  assign fits = trial >= divisor_q;

  clock_gate divide_gate (
    .clk         (clk),
    .enable      (divide_start | divide_busy_q),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (divide_start) begin
      tile_width_q <= (luma_width[5:0] == 6'd0) ? 7'd64 : {1'b0, luma_width[5:0]};
      tile_height_q <= (luma_height[5:0] == 6'd0) ? 7'd64 : {1'b0, luma_height[5:0]};
      divide_part_q <= 2'd0;
      divide_step_q <= 5'd0;
    end else if (divide_step_q == 5'd0) begin
      divisor_q <= count;
      remainder_q <= 12'd0;
      quotient_q <= {1'b1, 12'd0, count[12:1]};
      divide_step_q <= 5'd1;
    end else begin
      remainder_q <= fits ? 12'(trial - divisor_q) : trial[11:0];
      quotient_q <= {quotient_q[23:0], fits};
      if (divide_store) begin
        divide_part_q <= divide_part_q + 2'd1;
        divide_step_q <= 5'd0;
      end else begin
        divide_step_q <= divide_step_q + 5'd1;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : reciprocal_gate
    clock_gate store_gate (
      .clk         (clk),
      .enable      (divide_store & (divide_part_q == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (reciprocal_clk[k])
    );
  end

  always_ff @(posedge reciprocal_clk[0]) begin
    reciprocal_column_q <= {quotient_q[22:0], fits};
  end

  always_ff @(posedge reciprocal_clk[1]) begin
    reciprocal_row_q <= {quotient_q[22:0], fits};
  end

  always_ff @(posedge reciprocal_clk[2]) begin
    reciprocal_corner_q <= {quotient_q[22:0], fits};
  end

  // FRAME PARAMETERS FOR THE ENGINE
  // A copy is taken with the frame's last beat, because the next frame's TUSER may arrive before the
  // last means are written, and it moves to the outputs with stats_done.
  logic        finish;
  logic        ending_clk;
  logic        done_clk;
  logic [84:0] ending_q;
  logic [84:0] done_q;
  logic        stats_done_q;

  assign finish = ~abort & (state_q == FLUSH) & served_q.frame_end;

  clock_gate ending_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (ending_clk)
  );

  clock_gate done_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge ending_clk) begin
    ending_q <= {luma_epoch, luma_gain_max, luma_gain_min, luma_smooth, luma_exposure, luma_height, luma_width};
  end

  always_ff @(posedge done_clk) begin
    done_q <= ending_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_done_q <= 1'b0;
    end else begin
      stats_done_q <= finish;
    end
  end

  assign stats_done = stats_done_q;
  assign stats_width = done_q[11:0];
  assign stats_height = done_q[23:12];
  assign stats_exposure = done_q[39:24];
  assign stats_smooth = done_q[48:40];
  assign stats_gain_min = done_q[64:49];
  assign stats_gain_max = done_q[80:65];
  assign stats_epoch = done_q[84:81];

endmodule
