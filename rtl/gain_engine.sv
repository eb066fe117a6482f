// Tile-grid gain update, run in vertical blanking from the tile statistics of one frame.
module gain_engine #(
  parameter int TABLE_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // START, ABORT AND FRAME PARAMETERS
  input  logic         start,                // parameters below are sampled in the cycle after start
  input  logic         abort,
  input  logic [11:0]  width,
  input  logic [11:0]  height,
  input  logic [15:0]  exposure,
  input  logic [15:0]  gain_min,
  input  logic [15:0]  gain_max,
  input  logic [8:0]   smooth,
  input  logic         grid_valid,
  output logic         busy,
  output logic         done,

  // TILE STATISTICS TS0 AND TS1
  output logic [1:0]   ts_ce,
  output logic [1:0]   ts_we,
  output logic [7:0]   ts_addr0,
  output logic [7:0]   ts_addr1,
  output logic [127:0] ts_wdata,             // both macros
  input  logic [127:0] ts_rdata0,
  input  logic [127:0] ts_rdata1,

  // COARSE LEVELS CL0 AND CL1
  output logic [1:0]   cl_ce,
  output logic [1:0]   cl_we,
  output logic [7:0]   cl_addr0,
  output logic [7:0]   cl_addr1,
  output logic [63:0]  cl_wdata0,
  output logic [63:0]  cl_wdata1,
  input  logic [63:0]  cl_rdata0,
  input  logic [63:0]  cl_rdata1,

  // GAIN GRID GG0 AND GG1, SHARED WITH THE INTERPOLATOR
  output logic [1:0]   gg_req,
  output logic [1:0]   gg_we,
  output logic [7:0]   gg_addr0,
  output logic [7:0]   gg_addr1,
  output logic [63:0]  gg_wdata,             // both macros
  input  logic [1:0]   gg_grant,
  input  logic [63:0]  gg_rdata0,
  input  logic [63:0]  gg_rdata1,

  // ACTIVE POWER TABLES
  output logic [6:0]   mtab_index,
  output logic [4:0]   etab_index,
  input  logic [15:0]  mtab_value,
  input  logic [15:0]  etab_value
);

  localparam int TAG_WIDTH = 28;

  // LEVEL LAYOUT IN CL
  // Row stride in words, and the first word of each level in CL0 and CL1; index 0 is level 1.
  function automatic logic [7:0] stride_of(input logic [1:0] index);
    case (index)
      2'd0:    stride_of = 8'd15;
      2'd1:    stride_of = 8'd8;
      default: stride_of = 8'd4;
    endcase
  endfunction

  function automatic logic [7:0] base_of(input logic [1:0] index, input logic macro);
    case (index)
      2'd0:    base_of = 8'd0;
      2'd1:    base_of = macro ? 8'd120 : 8'd135;
      default: base_of = macro ? 8'd152 : 8'd175;
    endcase
  endfunction

  // Bits of a level's row address that are the same for every row: {mask, value}. Under a stride of 8 or 4 the low
  // bits are those of base_of, and levels 1 and 2 have a fixed top bit. Their register bits hold a constant, for which
  // synthesis keeps no flop, so the row address is read with these bits as constants (row_addr_read); from any
  // register state the RTL and the netlist then give the same address.
  function automatic logic [15:0] row_fixed(input logic [1:0] index, input logic macro);
    logic [7:0] all_ones;
    logic [7:0] any_one;
    all_ones = 8'hff;
    any_one = 8'h00;
    for (int r = 0; r < 16; r++) begin
      all_ones = all_ones & (base_of(index, macro) + 8'(r) * stride_of(index));
      any_one = any_one | (base_of(index, macro) + 8'(r) * stride_of(index));
    end
    row_fixed = {~(all_ones ^ any_one), all_ones};
  endfunction

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_TILES,                             // level 0 terms, level 1 means
    PHASE_LEVELS,                            // terms of level k, means of level k+1
    PHASE_FINAL,                             // upsampling and product chain
    PHASE_GRID                               // smoothing into the gain grid
  } phase_t;

  phase_t      phase;
  logic        in_tiles;                     // one-hot copies of the phase
  logic        in_levels;
  logic        in_final;
  logic        in_grid;
  logic [1:0]  level;
  logic        busy_q;
  logic        done_q;
  logic        tiles_idle;
  logic        levels_idle;
  logic        final_idle;
  logic        tiles_end;
  logic        levels_end;
  logic        final_end;
  logic        grid_end;
  logic        enter_tiles;
  logic        enter_levels;
  logic        enter_final;
  logic        enter_grid;
  logic        halt;
  logic        start_q;
  logic        abort_q;
  logic        grid_valid_seen;

  // START AND ABORT
  // Both are registered before any use, because they arrive late from the frame start logic. The
  // outputs still act on an abort from the cycle after its pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      start_q <= start;
      abort_q <= abort;
    end
  end

  always_ff @(posedge clk) begin
    grid_valid_seen <= grid_valid;
  end

  // ENGINE CLOCK
  logic eclk;

  clock_gate engine_gate (
    .clk         (clk),
    .enable      (start_q || busy_q),
    .test_enable (scan_en),
    .gated_clk   (eclk)
  );

  // PASS SEQUENCE
  assign halt = abort_q || start_q;
  // Pass entries load only pointers and constants. Every register they start is also cleared by halt, which
  // takes priority, so start and abort stay out of these terms.
  assign enter_tiles = phase == PHASE_SETUP;
  assign enter_levels = (in_tiles && tiles_end) || (in_levels && levels_end && level != 2'd3);
  assign enter_final = in_levels && levels_end && level == 2'd3;
  assign enter_grid = in_final && final_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      level <= 2'd0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (abort_q) begin
        phase <= PHASE_IDLE;
        busy_q <= 1'b0;
      end else if (start_q) begin
        phase <= PHASE_SETUP;
        busy_q <= 1'b1;
      end else begin
        case (phase)
          PHASE_SETUP: begin
            phase <= PHASE_TILES;
          end
          PHASE_TILES: begin
            if (tiles_end) begin
              phase <= PHASE_LEVELS;
              level <= 2'd1;
            end
          end
          PHASE_LEVELS: begin
            if (levels_end) begin
              if (level == 2'd3) begin
                phase <= PHASE_FINAL;
              end else begin
                level <= level + 2'd1;
              end
            end
          end
          PHASE_FINAL: begin
            if (final_end) begin
              phase <= PHASE_GRID;
            end
          end
          PHASE_GRID: begin
            if (grid_end) begin
              phase <= PHASE_IDLE;
              busy_q <= 1'b0;
              done_q <= 1'b1;
            end
          end
          default: begin
            phase <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      in_tiles <= 1'b0;
      in_levels <= 1'b0;
      in_final <= 1'b0;
      in_grid <= 1'b0;
    end else begin
      if (enter_tiles) begin
        in_tiles <= 1'b1;
      end
      if (enter_levels) begin
        in_tiles <= 1'b0;
        in_levels <= 1'b1;
      end
      if (enter_final) begin
        in_levels <= 1'b0;
        in_final <= 1'b1;
      end
      if (enter_grid) begin
        in_final <= 1'b0;
        in_grid <= 1'b1;
      end
      if (in_grid && grid_end) begin
        in_grid <= 1'b0;
      end
    end
  end

  assign busy = (start_q || busy_q) && !abort_q;
  assign done = done_q && !abort_q;

  // FRAME PARAMETERS
  logic [5:0]  tile_cols;
  logic [5:0]  tile_rows;
  logic [15:0] exposure_q;
  logic [15:0] gain_min_q;
  logic [15:0] gain_max_q;
  logic [8:0]  smooth_lane [4];              // one copy per gain of a word
  logic        grid_valid_q;
  logic        grid_valid_capture;           // copy for the capture stage of the grid pass

  always_ff @(posedge eclk) begin
    if (start_q) begin
      tile_cols <= 6'((width + 12'd63) >> 6);
      tile_rows <= 6'((height + 12'd63) >> 6);
      exposure_q <= exposure;
      gain_min_q <= gain_min;
      gain_max_q <= gain_max;
      grid_valid_q <= grid_valid_seen;
    end
  end

  (* keep *) always_ff @(posedge eclk) begin
    if (start_q) begin
      grid_valid_capture <= grid_valid_seen;
    end
  end

  // Register copies are each kept in a block of their own, because synthesis merges equal registers.
  for (genvar s = 0; s < 4; s++) begin : g_smooth_copy
    logic [8:0] factor;

    (* keep *) always_ff @(posedge eclk) begin
      if (start_q) begin
        factor <= smooth;
      end
    end

    assign smooth_lane[s] = factor;
  end

  // LEVEL SIZES
  logic [3:0] tile_words;                    // TS and GG words of a tile row
  logic [4:0] tile_pairs;                    // pairs of tile rows
  logic [4:0] level_cols [3];
  logic [4:0] level_rows [3];

  // Limits of the final pass, formed from the sizes above well before that pass starts.
  logic [5:0] tile_last;
  logic [5:0] row_last;
  logic [4:0] col_limit [3];                 // n - 1 and n - 2 of each level
  logic [4:0] col_clamp [3];
  logic [3:0] col_last_word [3];
  logic       col_one [3];
  logic       col_three [3];
  logic [4:0] row_limit [3];
  logic [4:0] row_clamp [3];
  logic       row_one [3];

  always_ff @(posedge eclk) begin
    tile_last <= tile_cols - 6'd1;
    row_last <= tile_rows - 6'd1;
    for (int k = 0; k < 3; k++) begin
      col_limit[k] <= level_cols[k] - 5'd1;
      col_clamp[k] <= level_cols[k] - 5'd2;
      col_last_word[k] <= 4'((level_cols[k] - 5'd1) >> 1);
      col_one[k] <= level_cols[k] == 5'd1;
      col_three[k] <= level_cols[k] >= 5'd3;
      row_limit[k] <= level_rows[k] - 5'd1;
      row_clamp[k] <= level_rows[k] - 5'd2;
      row_one[k] <= level_rows[k] == 5'd1;
    end
  end

  always_ff @(posedge eclk) begin
    if (phase == PHASE_SETUP) begin
      tile_words <= 4'((7'(tile_cols) + 7'd3) >> 2);
      tile_pairs <= 5'((7'(tile_rows) + 7'd1) >> 1);
      level_cols[0] <= 5'((7'(tile_cols) + 7'd1) >> 1);
      level_rows[0] <= 5'((7'(tile_rows) + 7'd1) >> 1);
      level_cols[1] <= 5'((7'(tile_cols) + 7'd3) >> 2);
      level_rows[1] <= 5'((7'(tile_rows) + 7'd3) >> 2);
      level_cols[2] <= 5'((7'(tile_cols) + 7'd7) >> 3);
      level_rows[2] <= 5'((7'(tile_rows) + 7'd7) >> 3);
    end
  end

  // SRAM REQUESTS
  // Every engine access leaves from these registers. Writes formed by a pipeline have priority, and a
  // sequencer that meets one on its macro waits a cycle.
  logic [1:0]   ts_ce_q;
  logic [1:0]   ts_we_q;
  logic [7:0]   ts_addr_q [2];
  logic [127:0] ts_wdata_q;
  logic [1:0]   cl_ce_q;
  logic [1:0]   cl_we_q;
  logic [7:0]   cl_addr_q [2];
  logic [63:0]  cl_wdata_q [2];

  logic [1:0]   ts_next_ce;
  logic [1:0]   ts_next_we;
  logic [7:0]   ts_next_addr [2];
  logic [1:0]   cl_next_ce;
  logic [1:0]   cl_next_we;
  logic [7:0]   cl_next_addr [2];
  logic [1:0]   cl_next_load;
  logic [63:0]  cl_next_wdata [2];

  // POWER LAW
  logic [15:0]          law_value;
  logic [1:0]           law_level;
  logic [TAG_WIDTH-1:0] law_tag;
  logic                 law_valid;
  logic [8:0]           law_pipe;
  logic [15:0]          law_phi;
  logic [TAG_WIDTH-1:0] law_tag_out;
  logic                 law_out_valid;
  logic [15:0]          out_l;
  logic [7:0]           out_addr;
  logic [1:0]           out_slot;
  logic                 out_row;
  logic                 out_last;
  logic                 law_empty;

  logic [TAG_WIDTH-1:0] law_tag_read;
  logic [TAG_WIDTH-1:0] law_tag_capture;
  logic [TAG_WIDTH-1:0] law_tag_shared;
  logic [TAG_WIDTH-1:0] law_tag_part;
  logic [TAG_WIDTH-1:0] law_tag_pair;

  power_law #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .TAG_WIDTH   (TAG_WIDTH)
  ) law (
    .clk        (eclk),
    .value      (law_value),
    .level      (law_level),
    .tag_in     (law_tag),
    .mtab_index (mtab_index),
    .etab_index (etab_index),
    .tag_out    (law_tag_read)
  );

  // The table product MTAB * ETAB is formed by the last multiplier of the product chain, which the
  // final pass alone uses otherwise. The table values arrive late, so they are captured as they are and
  // the triple is formed a cycle later.
  logic [15:0] table_mantissa;
  logic [15:0] table_exponent;

  always_ff @(posedge eclk) begin
    table_mantissa <= mtab_value;
    table_exponent <= etab_value;
    law_tag_capture <= law_tag_read;
    law_tag_shared <= law_tag_capture;
    law_tag_part <= law_tag_shared;
    law_tag_pair <= law_tag_part;
    law_tag_out <= law_tag_pair;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      law_pipe <= 9'd0;
    end else begin
      law_pipe <= {law_pipe[7:0], law_valid};
    end
  end

  assign law_out_valid = law_pipe[8];
  assign law_empty = !law_valid && law_pipe == 9'd0;
  assign {out_l, out_addr, out_slot, out_row, out_last} = law_tag_out;

  // TILE PASS: READER
  // A word pair (tile rows 2p and 2p+1, four columns) is read from TS0 and TS1 at once. The next pair is
  // read when at most three tiles of the current one are left, so its data lands just after them.
  logic [4:0] reader_pair;
  logic [3:0] reader_word;
  logic       reader_more;
  logic [1:0] reader_pipe;
  logic       reader_go;
  logic [7:0] reader_ts_addr;
  logic [2:0] reader_cols;
  logic       reader_bottom;

  logic [7:0] item_ts_addr;
  logic [7:0] item_cl_addr;
  logic [2:0] item_cols;
  logic       item_bottom;
  logic       item_odd;
  logic       item_second;                   // column 4w+1 exists
  logic       item_fourth;                   // column 4w+3 exists

  logic       walker_active;
  logic       walker_row;
  logic [1:0] walker_slot;
  logic [2:0] walker_cols;
  logic       walker_bottom;
  logic [7:0] walker_ts_addr;
  logic [3:0] walker_left;                   // tiles of the pair not yet started
  logic       walker_last;
  logic       pair_bottom;                   // copy of walker_bottom for the level 1 means
  logic       tiles_ts_write [2];

  always_comb begin
    reader_ts_addr = 8'({reader_pair, 4'd0} - 9'(reader_pair)) + 8'(reader_word);
    reader_cols = (tile_cols - {reader_word, 2'b00} >= 6'd4) ? 3'd4 : 3'(tile_cols - {reader_word, 2'b00});
    reader_bottom = {reader_pair, 1'b1} < tile_rows;
    walker_last = 3'(walker_slot) == walker_cols - 3'd1;
  end

  for (genvar m = 0; m < 2; m++) begin : g_tiles_write
    assign tiles_ts_write[m] = in_tiles && law_out_valid && out_last && out_row == 1'(m);
  end

  assign reader_go = in_tiles && reader_more && reader_pipe == 2'd0
                     && !tiles_ts_write[0] && !tiles_ts_write[1]
                     && (!walker_active || walker_left[3:2] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      reader_more <= 1'b0;
      reader_pipe <= 2'd0;
      walker_active <= 1'b0;
    end else begin
      reader_pipe <= {reader_pipe[0], reader_go};
      if (enter_tiles) begin
        reader_pair <= 5'd0;
        reader_word <= 4'd0;
        reader_more <= 1'b1;
      end else if (reader_go) begin
        if (reader_word == tile_words - 4'd1) begin
          reader_word <= 4'd0;
          reader_pair <= reader_pair + 5'd1;
          reader_more <= reader_pair != tile_pairs - 5'd1;
        end else begin
          reader_word <= reader_word + 4'd1;
        end
      end
      if (reader_pipe[1]) begin
        walker_active <= 1'b1;
        walker_row <= 1'b0;
        walker_slot <= 2'd0;
        walker_cols <= item_cols;
        walker_bottom <= item_bottom;
        walker_ts_addr <= item_ts_addr;
        walker_left <= item_bottom ? {item_cols, 1'b0} : {1'b0, item_cols};
      end else if (walker_active) begin
        walker_left <= walker_left - 4'd1;
        if (walker_last) begin
          if (!walker_row && walker_bottom) begin
            walker_row <= 1'b1;
            walker_slot <= 2'd0;
          end else begin
            walker_active <= 1'b0;
          end
        end else begin
          walker_slot <= walker_slot + 2'd1;
        end
      end
    end
  end

  (* keep *) always_ff @(posedge eclk) begin
    if (reader_pipe[1]) begin
      pair_bottom <= item_bottom;
    end
  end

  always_ff @(posedge eclk) begin
    if (reader_go) begin
      item_ts_addr <= reader_ts_addr;
      item_cl_addr <= 8'({reader_pair[4:1], 4'd0} - 8'(reader_pair[4:1])) + 8'(reader_word);
      item_cols <= reader_cols;
      item_bottom <= reader_bottom;
      item_odd <= reader_pair[0];
      item_second <= {reader_word, 2'b01} < tile_cols;
      item_fourth <= {reader_word, 2'b11} < tile_cols;
    end
  end

  // TILE PASS: LEVEL 1 MEANS
  // The L values of a word pair are registered before the column sums, because TS data leaves a register
  // next to the macro.
  logic        gather_valid;
  logic [15:0] gather_top [4];
  logic [15:0] gather_bottom [4];
  logic        gather_odd;
  logic [7:0]  gather_addr;
  logic        gather_second;
  logic        gather_fourth;
  logic        build_valid;
  logic [17:0] build_column [4];
  logic        build_odd;
  logic [7:0]  build_addr;
  logic [17:0] build_sum [2];
  logic        mean_valid;
  logic        mean_odd;
  logic [7:0]  mean_addr;
  logic [63:0] mean_word;
  logic        tiles_cl_write [2];

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      gather_valid <= 1'b0;
      build_valid <= 1'b0;
      mean_valid <= 1'b0;
    end else begin
      gather_valid <= walker_active && !walker_row && walker_slot == 2'd0;
      build_valid <= gather_valid;
      mean_valid <= build_valid;
    end
  end

  always_ff @(posedge eclk) begin
    if (walker_active && !walker_row && walker_slot == 2'd0) begin
      for (int s = 0; s < 4; s++) begin
        gather_top[s] <= ts_rdata0[32*s +: 16];
        gather_bottom[s] <= pair_bottom ? ts_rdata1[32*s +: 16] : ts_rdata0[32*s +: 16];
      end
      gather_odd <= item_odd;
      gather_addr <= item_cl_addr;
      gather_second <= item_second;
      gather_fourth <= item_fourth;
    end
  end

  // Column pairs of the clamped right tile are picked, and the rounding added, a stage before the sum.
  always_ff @(posedge eclk) begin
    build_column[0] <= 18'(gather_top[0]) + 18'(gather_bottom[0]) + 18'd2;
    build_column[1] <= gather_second ? 18'(gather_top[1]) + 18'(gather_bottom[1]) : 18'(gather_top[0]) + 18'(gather_bottom[0]);
    build_column[2] <= 18'(gather_top[2]) + 18'(gather_bottom[2]) + 18'd2;
    build_column[3] <= gather_fourth ? 18'(gather_top[3]) + 18'(gather_bottom[3]) : 18'(gather_top[2]) + 18'(gather_bottom[2]);
    build_odd <= gather_odd;
    build_addr <= gather_addr;
  end

  assign build_sum[0] = build_column[0] + build_column[1];
  assign build_sum[1] = build_column[2] + build_column[3];

  always_ff @(posedge eclk) begin
    if (build_valid) begin
      mean_odd <= build_odd;
      mean_addr <= build_addr;
      mean_word <= {16'd0, build_sum[1][17:2], 16'd0, build_sum[0][17:2]};
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_build_write
    assign tiles_cl_write[m] = in_tiles && mean_valid && mean_odd == 1'(m);
  end

  // LEVEL PASS: SEQUENCER
  // Items are one word column of a pair of level rows (2q in CL0, 2q+1 in CL1). For each item the pair
  // itself is read (shared read, one item ahead, so that the right neighbours are at hand) and then the
  // rows 2q+2 from CL0 and 2q-1 from CL1 (far read). Items are launched at least four cycles apart, the
  // rate of the power law for four entries.
  typedef enum logic [1:0] {
    STEP_FIRST,
    STEP_SHARED,
    STEP_FAR,
    STEP_END
  } step_t;

  step_t      step;
  logic [3:0] shared_pair;
  logic [3:0] shared_word;
  logic [7:0] shared_offset;
  logic [3:0] far_pair;
  logic [3:0] far_word;
  logic [7:0] far_offset;
  logic [1:0] far_gap;
  logic [2:0] level_pipe;
  logic [2:0] level_pipe_far;
  logic       shared_go;
  logic       far_go;
  logic       far_last;
  logic       level_ports_free;

  logic [4:0] lv_cols;
  logic [4:0] lv_rows;
  logic [3:0] lv_last_word;
  logic [3:0] lv_last_pair;
  logic [1:0] entry_index;
  logic [7:0] lv_stride;
  logic [7:0] lv_base0;
  logic [7:0] lv_base1;
  logic       nx_stride_8;                   // the next level's stride is 8 words
  logic [7:0] nx_base0;
  logic [7:0] nx_base1;
  logic       lv_build;

  logic       means_pending;
  logic       means_macro;
  logic [7:0] means_addr;
  logic [63:0] means_data;
  logic       means_go;
  logic       level_cl_write [2];

  // Constants of the level about to run are registered at pass entry, so that no address or end test
  // starts from the level register.
  assign entry_index = in_tiles ? 2'd0 : level;

  always_ff @(posedge eclk) begin
    if (enter_levels) begin
      lv_cols <= level_cols[entry_index];
      lv_rows <= level_rows[entry_index];
      lv_last_word <= 4'((level_cols[entry_index] - 5'd1) >> 1);
      lv_last_pair <= 4'((level_rows[entry_index] - 5'd1) >> 1);
      lv_stride <= stride_of(entry_index);
      lv_base0 <= base_of(entry_index, 1'b0);
      lv_base1 <= base_of(entry_index, 1'b1);
      nx_stride_8 <= stride_of(entry_index + 2'd1) == 8'd8;
      nx_base0 <= base_of(entry_index + 2'd1, 1'b0);
      nx_base1 <= base_of(entry_index + 2'd1, 1'b1);
      lv_build <= entry_index != 2'd2;
    end
  end

  assign level_ports_free = !level_cl_write[0] && !level_cl_write[1];
  assign means_go = in_levels && means_pending && !level_cl_write[means_macro];
  assign shared_go = in_levels && !means_pending && level_ports_free
                     && (step == STEP_FIRST || step == STEP_SHARED);
  assign far_go = in_levels && !means_pending && level_ports_free && step == STEP_FAR && far_gap == 2'd0;
  assign far_last = far_word == lv_last_word && far_pair == lv_last_pair;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      step <= STEP_END;
      far_gap <= 2'd0;
      level_pipe <= 3'd0;
    end else begin
      level_pipe <= {level_pipe[1:0], shared_go || far_go};
      if (far_gap != 2'd0) begin
        far_gap <= far_gap - 2'd1;
      end
      if (enter_levels) begin
        step <= STEP_FIRST;
        shared_pair <= 4'd0;
        shared_word <= 4'd0;
        shared_offset <= 8'd0;
        far_pair <= 4'd0;
        far_word <= 4'd0;
        far_offset <= 8'd0;
      end else begin
        if (shared_go) begin
          step <= STEP_FAR;
          if (step == STEP_FIRST) begin
            step <= STEP_SHARED;
          end
          if (shared_word == lv_last_word) begin
            shared_word <= 4'd0;
            shared_pair <= shared_pair + 4'd1;
            shared_offset <= shared_offset + lv_stride;
          end else begin
            shared_word <= shared_word + 4'd1;
          end
        end
        if (far_go) begin
          if (far_last) begin
            step <= STEP_END;
          end else begin
            step <= STEP_SHARED;
          end
          far_gap <= 2'd3;
          if (far_word == lv_last_word) begin
            far_word <= 4'd0;
            far_pair <= far_pair + 4'd1;
            far_offset <= far_offset + lv_stride;
          end else begin
            far_word <= far_word + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge eclk) begin
    level_pipe_far <= {level_pipe_far[1:0], far_go};
  end

  // LEVEL PASS: ITEM FLAGS, HELD FROM THE FAR READ TO ITS DATA
  logic       flag_first;
  logic       flag_last;
  logic       flag_second;                   // entry 2w+1 exists
  logic       flag_right;                    // entry 2w+2 exists
  logic       flag_bottom;                   // row 2q+1 exists
  logic       flag_down;                     // row 2q+2 exists
  logic       flag_up;                       // row 2q-1 exists
  logic [7:0] flag_offset;
  logic       flag_odd_word;
  logic       flag_means_macro;
  logic [7:0] flag_means_addr;
  logic       means_flag_second;             // copies of flag_second and flag_bottom for the means
  logic       means_flag_bottom;

  always_ff @(posedge eclk) begin
    if (far_go) begin
      flag_first <= far_word == 4'd0;
      flag_last <= far_word == lv_last_word;
      flag_right <= 5'({far_word, 1'b0} + 5'd2) < lv_cols;
      flag_down <= 5'({far_pair, 1'b0} + 5'd2) < lv_rows;
      flag_up <= far_pair != 4'd0;
      flag_offset <= far_offset + 8'(far_word);
      flag_odd_word <= far_word[0];
      flag_means_macro <= far_pair[0];
      flag_means_addr <= (far_pair[0] ? nx_base1 : nx_base0) + (nx_stride_8 ? {2'b0, far_pair[3:1], 3'd0} : {3'b0, far_pair[3:1], 2'd0})
                         + 8'(far_word[3:1]);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_flag_copy
    logic second;
    logic bottom;

    (* keep *) always_ff @(posedge eclk) begin
      if (far_go) begin
        second <= {far_word, 1'b1} < lv_cols;
      end
    end

    (* keep *) always_ff @(posedge eclk) begin
      if (far_go) begin
        bottom <= {far_pair, 1'b1} < lv_rows;
      end
    end
  end

  assign flag_second = g_flag_copy[0].second;
  assign flag_bottom = g_flag_copy[0].bottom;
  assign means_flag_second = g_flag_copy[1].second;
  assign means_flag_bottom = g_flag_copy[1].bottom;

  // LEVEL PASS: SHARED WORDS
  logic        arrive_shared;
  logic        arrive_far;
  logic        launch;
  logic [31:0] current_top;                  // {L of entry 2w+1, L of entry 2w}
  logic [31:0] current_bottom;
  logic [31:0] next_top;
  logic [31:0] next_bottom;
  logic [15:0] previous_top;                 // L of entry 2w-1
  logic [15:0] previous_bottom;

  // The operands of the differences are picked as the far words arrive, and the item is launched a cycle
  // later. The next shared word arrives in that cycle at the earliest, so the current words still belong
  // to the item.
  assign arrive_shared = in_levels && level_pipe[2] && !level_pipe_far[2];
  assign arrive_far = in_levels && level_pipe[2] && level_pipe_far[2];

  always_ff @(posedge eclk) begin
    if (arrive_shared) begin
      previous_top <= current_top[31:16];
      previous_bottom <= current_bottom[31:16];
      current_top <= next_top;
      current_bottom <= next_bottom;
      next_top <= {cl_rdata0[47:32], cl_rdata0[15:0]};
      next_bottom <= {cl_rdata1[47:32], cl_rdata1[15:0]};
    end
  end

  // LEVEL PASS: DIFFERENCES
  // Entries 0 and 1 are row 2q, entries 2 and 3 row 2q+1. Clamped neighbours fall back on the entry's own row.
  logic [15:0] own [4];
  logic [15:0] left [4];
  logic [15:0] right [4];
  logic [15:0] up [4];
  logic [15:0] down [4];
  logic [15:0] far_up [2];                   // row 2q-1, straight from CL1
  logic [15:0] far_down [2];                 // row 2q+2, straight from CL0
  logic [15:0] operand_left [4];
  logic [15:0] operand_right [4];
  logic [15:0] operand_up [4];
  logic [15:0] operand_down [4];
  logic [15:0] means_second_top;
  logic [31:0] means_bottom_row;
  logic [15:0] means_second_bottom;

  always_comb begin
    own[0] = current_top[15:0];
    own[1] = current_top[31:16];
    own[2] = current_bottom[15:0];
    own[3] = current_bottom[31:16];
    far_up[0] = cl_rdata1[15:0];
    far_up[1] = cl_rdata1[47:32];
    far_down[0] = cl_rdata0[15:0];
    far_down[1] = cl_rdata0[47:32];

    left[0] = flag_first ? own[0] : previous_top;
    right[0] = flag_second ? own[1] : own[0];
    left[1] = own[0];
    right[1] = flag_right ? next_top[15:0] : own[1];
    left[2] = flag_first ? own[2] : previous_bottom;
    right[2] = flag_second ? own[3] : own[2];
    left[3] = own[2];
    right[3] = flag_right ? next_bottom[15:0] : own[3];

    for (int e = 0; e < 2; e++) begin
      up[e] = flag_up ? far_up[e] : own[e];
      down[e] = flag_bottom ? own[e + 2] : own[e];
      up[e + 2] = own[e];
      down[e + 2] = flag_down ? far_down[e] : own[e + 2];
    end

    means_bottom_row = means_flag_bottom ? current_bottom : current_top;
    means_second_top = means_flag_second ? current_top[31:16] : current_top[15:0];
    means_second_bottom = means_flag_second ? means_bottom_row[31:16] : means_bottom_row[15:0];
  end

  logic        diff_valid;
  logic [16:0] diff_across [4];
  logic [16:0] diff_down [4];
  logic [15:0] diff_own [4];
  logic [7:0]  diff_offset;
  logic        diff_bottom;
  logic        absolute_valid;
  logic [15:0] absolute_across [4];
  logic [15:0] absolute_down [4];
  logic [15:0] absolute_own [4];
  logic [7:0]  absolute_offset;
  logic        absolute_bottom;
  logic [16:0] means_top;
  logic [16:0] means_bottom;
  logic [17:0] means_value;
  logic        means_valid;
  logic        means_odd_word;
  logic        means_last;
  logic        means_macro_held;
  logic [7:0]  means_addr_held;
  logic [15:0] means_low;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      launch <= 1'b0;
      diff_valid <= 1'b0;
      absolute_valid <= 1'b0;
      means_valid <= 1'b0;
    end else begin
      launch <= arrive_far;
      diff_valid <= launch;
      absolute_valid <= diff_valid;
      means_valid <= launch && lv_build;
    end
  end

  always_ff @(posedge eclk) begin
    if (arrive_far) begin
      for (int e = 0; e < 4; e++) begin
        operand_left[e] <= left[e];
        operand_right[e] <= right[e];
        operand_up[e] <= up[e];
        operand_down[e] <= down[e];
      end
    end
  end

  // Differences are used in the cycle after launch only, so these registers load every cycle.
  always_ff @(posedge eclk) begin
    for (int e = 0; e < 4; e++) begin
      diff_across[e] <= {1'b0, operand_right[e]} - {1'b0, operand_left[e]};
      diff_down[e] <= {1'b0, operand_down[e]} - {1'b0, operand_up[e]};
      diff_own[e] <= own[e];
    end
    diff_offset <= flag_offset;
    diff_bottom <= flag_bottom;
    means_top <= 17'(current_top[15:0]) + 17'(means_second_top);
    means_bottom <= 17'(means_bottom_row[15:0]) + 17'(means_second_bottom);
    means_odd_word <= flag_odd_word;
    means_last <= flag_last;
    means_macro_held <= flag_means_macro;
    means_addr_held <= flag_means_addr;
  end

  // LEVEL PASS: ABSOLUTE DIFFERENCES
  // The magnitudes are registered before their sum, because the difference stage has no room for either.
  always_ff @(posedge eclk) begin
    for (int e = 0; e < 4; e++) begin
      absolute_across[e] <= 16'((diff_across[e] ^ {17{diff_across[e][16]}}) + 17'(diff_across[e][16]));
      absolute_down[e] <= 16'((diff_down[e] ^ {17{diff_down[e][16]}}) + 17'(diff_down[e][16]));
      absolute_own[e] <= diff_own[e];
    end
    absolute_offset <= diff_offset;
    absolute_bottom <= diff_bottom;
  end

  // LEVEL PASS: GRADIENTS, FED TO THE POWER LAW ONE ENTRY A CYCLE
  logic [15:0] grad [4];
  logic [15:0] grad_own [4];
  logic [7:0]  grad_offset;
  logic        grad_bottom;
  logic        feed_active;
  logic [1:0]  feed_index;
  logic [16:0] magnitude [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      magnitude[e] = 17'(absolute_across[e]) + 17'(absolute_down[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      feed_active <= 1'b0;
      feed_index <= 2'd0;
    end else begin
      if (absolute_valid) begin
        feed_active <= 1'b1;
        feed_index <= 2'd0;
      end else if (feed_active) begin
        feed_index <= feed_index + 2'd1;
        if (feed_index == 2'd3) begin
          feed_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge eclk) begin
    if (absolute_valid) begin
      for (int e = 0; e < 4; e++) begin
        grad[e] <= magnitude[e][16:1];
        grad_own[e] <= absolute_own[e];
      end
      grad_offset <= absolute_offset;
      grad_bottom <= absolute_bottom;
    end
  end

  // LEVEL PASS: NEXT LEVEL MEANS
  assign means_value = 18'(means_top) + 18'(means_bottom) + 18'd2;

  // Two items give one word of level k+1. Its write waits for a cycle in which no term is written to the same macro.
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      means_pending <= 1'b0;
    end else begin
      if (means_valid && (means_odd_word || means_last)) begin
        means_pending <= 1'b1;
      end else if (means_go) begin
        means_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge eclk) begin
    if (means_valid) begin
      if (!means_odd_word) begin
        means_low <= means_value[17:2];
      end
      means_macro <= means_macro_held;
      means_addr <= means_addr_held;
      means_data <= {16'd0, means_value[17:2], 16'd0, means_odd_word ? means_low : means_value[17:2]};
    end
  end

  // LEVEL PASS: TERM WRITE-BACK
  logic [31:0] term_half;

  for (genvar m = 0; m < 2; m++) begin : g_level_write
    assign level_cl_write[m] = in_levels && law_out_valid && out_last && out_row == 1'(m);
  end

  always_ff @(posedge eclk) begin
    if (in_levels && law_out_valid && !out_slot[0]) begin
      term_half <= {law_phi, out_l};
    end
  end

  // POWER LAW INPUT
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      law_valid <= 1'b0;
    end else begin
      law_valid <= (in_tiles && walker_active) || (in_levels && feed_active);
    end
  end

  always_ff @(posedge eclk) begin
    if (in_tiles) begin
      law_value <= walker_row ? ts_rdata1[32*walker_slot + 16 +: 16] : ts_rdata0[32*walker_slot + 16 +: 16];
      law_level <= 2'd0;
      law_tag <= {walker_row ? ts_rdata1[32*walker_slot +: 16] : ts_rdata0[32*walker_slot +: 16],
                  walker_ts_addr, walker_slot, walker_row, walker_last};
    end else begin
      law_value <= grad[feed_index];
      law_level <= level;
      law_tag <= {grad_own[feed_index], grad_offset, feed_index, feed_index[1],
                  feed_index[0] && (!feed_index[1] || grad_bottom)};
    end
  end

  // FINAL PASS: SEQUENCER
  // Per level and per CL macro, a window holds two words (four entries) of the level row that the tile row
  // reads from that macro. Each tile row starts with three cycles that load the first word of every level.
  // The second word is loaded by the first three tiles, and a tile whose left neighbour moves to the next
  // word shifts the window and loads the word after it. These shifts fall on different tiles for the three
  // levels (columns 4m+1, 8m+2 and 16m+4), so one CL read a cycle suffices.
  typedef enum logic [2:0] {
    SWEEP_FIRST,
    SWEEP_INIT,
    SWEEP_PRELOAD,
    SWEEP_TILES,
    SWEEP_END
  } sweep_t;

  sweep_t     sweep;
  logic [5:0] sweep_row;
  logic [5:0] sweep_col;
  logic [1:0] sweep_level;
  logic [3:0] window_word [3];

  logic [5:0] param_row;
  logic       param_load;
  logic [4:0] upper_calc [3];
  logic       single_calc [3];
  logic [4:0] weight_calc [3];
  logic [4:0] next_upper [3];
  logic       next_single [3];
  logic [4:0] next_weight [3];
  logic [7:0] row_addr_calc [3][2];
  logic [7:0] row_addr [3][2];
  logic [7:0] row_addr_read [3][2];          // row_addr with the bits that row_fixed gives as constants
  logic       row_top [3];                   // macro of the upper row of the pair
  logic       row_single [3];
  logic [4:0] row_weight [3];

  logic [3:0] col_word [3];
  logic       col_odd [3];
  logic       col_single [3];
  logic [4:0] col_weight [3];
  logic       col_shift [3];
  logic [3:0] col_read_word [3];
  logic [3:0] col_word_calc [3];
  logic       col_odd_calc [3];
  logic [4:0] col_weight_calc [3];
  logic [3:0] col_read_calc [3];

  logic       tile_go;
  logic       tile_ts_read;
  logic       tile_cl_read;
  logic [7:0] tile_cl_addr [2];
  logic [2:0] tile_preload;
  logic [127:0] ts_word;
  logic [2:0] tile_load_second;
  logic [7:0] tile_ts_addr;
  logic       final_ts_write [2];

  // Row pair of each level for the next tile row. Past the last row the pair is clamped to (n-2, n-1) with
  // full weight on n-1. The upper row and weight are registered first, the addresses formed when the row starts.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic signed [7:0] position;
      position = 8'sd2 * $signed({2'b0, param_row}) + 8'sd1 - (8'sd2 <<< k);
      single_calc[k] = row_one[k];
      if (row_one[k] || position < 0) begin
        upper_calc[k] = 5'd0;
        weight_calc[k] = 5'd0;
      end else begin
        upper_calc[k] = 5'(position >>> (k + 2));
        weight_calc[k] = 5'(position & ((8'sd4 <<< k) - 8'sd1));
        if (upper_calc[k] >= row_limit[k]) begin
          upper_calc[k] = row_clamp[k];
          weight_calc[k] = 5'd4 << k;
        end
      end
    end
  end

  always_ff @(posedge eclk) begin
    for (int k = 0; k < 3; k++) begin
      next_upper[k] <= upper_calc[k];
      next_single[k] <= single_calc[k];
      next_weight[k] <= weight_calc[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [4:0] lower;
      logic [4:0] even_row;
      logic [4:0] odd_row;
      lower = next_single[k] ? next_upper[k] : next_upper[k] + 5'd1;
      even_row = next_upper[k][0] ? lower : next_upper[k];
      odd_row = next_upper[k][0] ? next_upper[k] : lower;
      row_addr_calc[k][0] = base_of(2'(k), 1'b0) + 8'(even_row[4:1]) * stride_of(2'(k));
      row_addr_calc[k][1] = base_of(2'(k), 1'b1) + 8'(odd_row[4:1]) * stride_of(2'(k));
    end
  end

  // Column pair of each level for the tile after the current one, so that the current tile's pair comes from
  // registers. Tile c+1 sits at 2c + 3 - 2^k in units of 2^-(k+1).
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic signed [7:0] position;
      logic [4:0]        left_col;
      logic [3:0]        last_word;
      position = 8'sd2 * $signed({2'b0, sweep_col}) + 8'sd3 - (8'sd2 <<< k);
      if (col_one[k] || position < 0) begin
        left_col = 5'd0;
        col_weight_calc[k] = 5'd0;
      end else begin
        left_col = 5'(position >>> (k + 2));
        col_weight_calc[k] = 5'(position & ((8'sd4 <<< k) - 8'sd1));
        if (left_col >= col_limit[k]) begin
          left_col = col_clamp[k];
          col_weight_calc[k] = 5'd4 << k;
        end
      end
      last_word = col_last_word[k];
      col_word_calc[k] = left_col[4:1];
      col_odd_calc[k] = left_col[0];
      col_read_calc[k] = (left_col[4:1] == last_word) ? last_word : left_col[4:1] + 4'd1;
      if (sweep != SWEEP_TILES || sweep_col == tile_last) begin
        col_word_calc[k] = 4'd0;
        col_odd_calc[k] = 1'b0;
        col_weight_calc[k] = 5'd0;
        col_read_calc[k] = (last_word == 4'd0) ? 4'd0 : 4'd1;
      end
      col_single[k] = col_one[k];
      col_shift[k] = col_word[k] != window_word[k];
    end
  end

  always_ff @(posedge eclk) begin
    if (sweep != SWEEP_TILES || tile_go) begin
      for (int k = 0; k < 3; k++) begin
        col_word[k] <= col_word_calc[k];
        col_odd[k] <= col_odd_calc[k];
        col_weight[k] <= col_weight_calc[k];
        col_read_word[k] <= col_read_calc[k];
      end
    end
  end

  assign tile_ts_read = sweep_col[1:0] == 2'd0;
  assign tile_go = in_final && sweep == SWEEP_TILES && !(tile_ts_read && final_ts_write[sweep_row[0]]);
  assign tile_ts_addr = 8'({sweep_row[5:1], 4'd0} - 9'(sweep_row[5:1])) + 8'(sweep_col[5:2]);
  assign param_row = (sweep == SWEEP_FIRST || sweep == SWEEP_INIT) ? 6'd0 : sweep_row + 6'd1;
  assign param_load = in_final && (sweep == SWEEP_INIT || (tile_go && sweep_col == tile_last));

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 2; j++) begin
        logic [15:0] fixed;
        fixed = row_fixed(2'(k), 1'(j));
        row_addr_read[k][j] = (row_addr[k][j] & ~fixed[15:8]) | fixed[7:0];
      end
    end
  end

  always_comb begin
    tile_preload = 3'd0;
    tile_load_second = 3'd0;
    tile_cl_read = 1'b0;
    tile_cl_addr[0] = row_addr_read[0][0];
    tile_cl_addr[1] = row_addr_read[0][1];
    if (in_final && sweep == SWEEP_PRELOAD) begin
      tile_preload[sweep_level] = 1'b1;
      tile_cl_read = 1'b1;
      tile_cl_addr[0] = row_addr_read[sweep_level][0];
      tile_cl_addr[1] = row_addr_read[sweep_level][1];
    end else if (tile_go) begin
      for (int k = 0; k < 3; k++) begin
        if (sweep_col == 6'(k) && col_three[k]) begin
          tile_load_second[k] = 1'b1;
          tile_cl_read = 1'b1;
          tile_cl_addr[0] = row_addr_read[k][0] + 8'd1;
          tile_cl_addr[1] = row_addr_read[k][1] + 8'd1;
        end else if (col_shift[k]) begin
          tile_load_second[k] = 1'b1;
          tile_cl_read = 1'b1;
          tile_cl_addr[0] = row_addr_read[k][0] + 8'(col_read_word[k]);
          tile_cl_addr[1] = row_addr_read[k][1] + 8'(col_read_word[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      sweep <= SWEEP_END;
    end else begin
      if (enter_final) begin
        sweep <= SWEEP_FIRST;
        sweep_row <= 6'd0;
      end else if (in_final) begin
        case (sweep)
          SWEEP_FIRST: begin
            sweep <= SWEEP_INIT;
          end
          SWEEP_INIT: begin
            sweep <= SWEEP_PRELOAD;
            sweep_level <= 2'd0;
          end
          SWEEP_PRELOAD: begin
            sweep_level <= sweep_level + 2'd1;
            if (sweep_level == 2'd2) begin
              sweep <= SWEEP_TILES;
              sweep_col <= 6'd0;
              for (int k = 0; k < 3; k++) begin
                window_word[k] <= 4'd0;
              end
            end
          end
          SWEEP_TILES: begin
            if (tile_go) begin
              for (int k = 0; k < 3; k++) begin
                window_word[k] <= col_word[k];
              end
              if (sweep_col == tile_last) begin
                sweep_col <= 6'd0;
                sweep_level <= 2'd0;
                if (sweep_row == row_last) begin
                  sweep <= SWEEP_END;
                end else begin
                  sweep <= SWEEP_PRELOAD;
                  sweep_row <= sweep_row + 6'd1;
                end
              end else begin
                sweep_col <= sweep_col + 6'd1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge eclk) begin
    if (param_load) begin
      for (int k = 0; k < 3; k++) begin
        row_addr[k][0] <= row_addr_calc[k][0];
        row_addr[k][1] <= row_addr_calc[k][1];
        row_top[k] <= next_upper[k][0];
        row_single[k] <= next_single[k];
        row_weight[k] <= next_weight[k];
      end
    end
  end

  // FINAL PASS: READ AND TILE DESCRIPTORS, HELD UNTIL THE READ DATA ARRIVES
  // Weights are kept in sixteenths for every level: w*2^(4-B) over 16 gives the same floor as w over 2^B.
  logic [2:0] load_first [3];
  logic [2:0] load_second [3];
  logic       load_top [2];
  logic       load_single [2];
  logic [4:0] load_weight [4];
  logic [5:0] tile_valid;
  logic       desc_odd [6][3];
  logic       desc_shift [6][3];
  logic       desc_single [6][3];
  logic [4:0] desc_weight [6][3];
  logic [1:0] desc_slot [3];
  logic       desc_macro [3];
  logic       desc_odd_right [3];            // copy of the last desc_odd for the right pick
  logic [15:0] desc_base;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      tile_valid <= 6'd0;
      for (int k = 0; k < 3; k++) begin
        load_first[k] <= 3'd0;
        load_second[k] <= 3'd0;
      end
    end else begin
      tile_valid <= {tile_valid[4:0], tile_go};
      for (int k = 0; k < 3; k++) begin
        load_first[k] <= {load_first[k][1:0], tile_preload[k]};
        load_second[k] <= {load_second[k][1:0], tile_load_second[k]};
      end
    end
  end

  always_ff @(posedge eclk) begin
    load_top[0] <= 1'b0;
    load_single[0] <= 1'b0;
    load_weight[0] <= 5'd0;
    for (int k = 0; k < 3; k++) begin
      if (tile_preload[k] || tile_load_second[k]) begin
        load_top[0] <= row_top[k];
        load_single[0] <= row_single[k];
        load_weight[0] <= row_weight[k] << (2 - k);
      end
    end
    load_top[1] <= load_top[0];
    load_single[1] <= load_single[0];
    for (int d = 1; d < 4; d++) begin
      load_weight[d] <= load_weight[d - 1];
    end

    for (int k = 0; k < 3; k++) begin
      desc_odd[0][k] <= col_odd[k];
      desc_shift[0][k] <= tile_go && col_shift[k];
      desc_single[0][k] <= col_single[k];
      desc_weight[0][k] <= col_weight[k] << (2 - k);
    end
    for (int d = 1; d < 6; d++) begin
      for (int k = 0; k < 3; k++) begin
        desc_odd[d][k] <= desc_odd[d - 1][k];
        desc_shift[d][k] <= desc_shift[d - 1][k];
        desc_single[d][k] <= desc_single[d - 1][k];
        desc_weight[d][k] <= desc_weight[d - 1][k];
      end
    end
    desc_slot[0] <= sweep_col[1:0];
    desc_macro[0] <= sweep_row[0];
    for (int d = 1; d < 3; d++) begin
      desc_slot[d] <= desc_slot[d - 1];
      desc_macro[d] <= desc_macro[d - 1];
    end
    desc_base <= ts_word[32*desc_slot[2] + 16 +: 16];
  end

  (* keep *) always_ff @(posedge eclk) begin
    for (int k = 0; k < 3; k++) begin
      desc_odd_right[k] <= desc_odd[4][k];
    end
  end

  assign ts_word = desc_macro[2] ? ts_rdata1 : ts_rdata0;

  // FINAL PASS: VERTICAL INTERPOLATION OF LOADED WORDS
  // A loaded word pair (rows i0 and i1 of one level) is interpolated along the rows at once, so the
  // windows hold terms already interpolated for the tile row.
  // lerp(a, b, w) = a + ((w*(b-a) + 8) >> 4) is formed as ((a << 4) + w*(b-a) + 8) >> 4, with the product
  // and the sum in separate stages. A weight of 16 has no other bit set, so its term is ORed in.
  logic [31:0] cl_terms [2];
  logic [2:0]  capture_first;
  logic [2:0]  capture_second;
  logic [2:0]  vertical_first;
  logic [2:0]  vertical_second;
  logic [2:0]  blend_first;
  logic [2:0]  blend_second;
  logic [1:0]  lane_top;                    // row selects, one copy per entry
  logic [1:0]  lane_single;
  logic [15:0] captured_upper [2];
  logic [15:0] captured_lower [2];
  logic [15:0] vertical_upper [2];
  logic [16:0] vertical_step [2];
  logic [1:0][4:0] vertical_weight;          // one copy per entry
  logic [15:0] blend_upper [2];
  logic [21:0] blend_product [2];
  logic [15:0] vertical_term [2];
  logic [31:0] window_first [3];             // {entry 2m+1, entry 2m}
  logic [31:0] window_second [3];            // {entry 2m+3, entry 2m+2}

  assign cl_terms[0] = {cl_rdata0[63:48], cl_rdata0[31:16]};
  assign cl_terms[1] = {cl_rdata1[63:48], cl_rdata1[31:16]};

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      capture_first <= 3'd0;
      capture_second <= 3'd0;
      vertical_first <= 3'd0;
      vertical_second <= 3'd0;
      blend_first <= 3'd0;
      blend_second <= 3'd0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        capture_first[k] <= load_first[k][2];
        capture_second[k] <= load_second[k][2];
      end
      vertical_first <= capture_first;
      vertical_second <= capture_second;
      blend_first <= vertical_first;
      blend_second <= vertical_second;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_vertical
    logic [15:0]        upper_term;
    logic [15:0]        lower_term;
    logic signed [23:0] blend;

    logic               top_select;
    logic               single_select;
    logic [4:0]         weight;

    (* keep *) always_ff @(posedge eclk) begin
      top_select <= load_top[1];
    end

    (* keep *) always_ff @(posedge eclk) begin
      single_select <= load_single[1];
    end

    (* keep *) always_ff @(posedge eclk) begin
      weight <= load_weight[3];
    end

    assign lane_top[e] = top_select;
    assign lane_single[e] = single_select;
    assign vertical_weight[e] = weight;
    assign upper_term = lane_top[e] ? cl_terms[1][16*e +: 16] : cl_terms[0][16*e +: 16];
    assign lower_term = lane_single[e] ? upper_term : (lane_top[e] ? cl_terms[0][16*e +: 16] : cl_terms[1][16*e +: 16]);
    assign blend = ($signed({8'd0, blend_upper[e]}) <<< 4) + $signed({{2{blend_product[e][21]}}, blend_product[e]}) + 24'sd8;
    assign vertical_term[e] = 16'(blend >>> 4);

    always_ff @(posedge eclk) begin
      captured_upper[e] <= upper_term;
      captured_lower[e] <= lower_term;
      vertical_upper[e] <= captured_upper[e];
      vertical_step[e] <= {1'b0, captured_lower[e]} - {1'b0, captured_upper[e]};
      blend_upper[e] <= vertical_upper[e];
      blend_product[e] <= 22'($signed({1'b0, vertical_weight[e][3:0]}) * $signed(vertical_step[e]))
                          | (vertical_weight[e][4] ? {vertical_step[e][16], vertical_step[e], 4'd0} : 22'd0);
    end
  end


  // FINAL PASS: WINDOWS AND HORIZONTAL INTERPOLATION
  logic [15:0] pick_left [3];
  logic [15:0] pick_right [3];
  logic [15:0] select_left [3];
  logic [16:0] select_step [3];
  logic [4:0]  select_weight [3];
  logic [15:0] scale_left [3];
  logic [21:0] scale_product [3];
  logic [15:0] base_delay [4];
  logic [15:0] term [3];
  logic [15:0] term_base;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [31:0] view;
      view = desc_shift[5][k] ? window_second[k] : window_first[k];
      pick_left[k] = desc_odd[5][k] ? view[31:16] : view[15:0];
      if (desc_single[5][k]) begin
        pick_right[k] = view[15:0];
      end else if (desc_odd_right[k]) begin
        pick_right[k] = window_second[k][15:0];
      end else begin
        pick_right[k] = view[31:16];
      end
    end
  end

  always_ff @(posedge eclk) begin
    for (int k = 0; k < 3; k++) begin
      if (blend_first[k]) begin
        window_first[k] <= {vertical_term[1], vertical_term[0]};
      end else if (tile_valid[5] && desc_shift[5][k]) begin
        window_first[k] <= window_second[k];
      end
      if (blend_second[k]) begin
        window_second[k] <= {vertical_term[1], vertical_term[0]};
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_horizontal
    logic signed [23:0] blend;

    assign blend = ($signed({8'd0, scale_left[k]}) <<< 4) + $signed({{2{scale_product[k][21]}}, scale_product[k]}) + 24'sd8;

    always_ff @(posedge eclk) begin
      select_left[k] <= pick_left[k];
      select_step[k] <= {1'b0, pick_right[k]} - {1'b0, pick_left[k]};
      select_weight[k] <= desc_weight[5][k];
      scale_left[k] <= select_left[k];
      scale_product[k] <= 22'($signed({1'b0, select_weight[k][3:0]}) * $signed(select_step[k]))
                          | (select_weight[k][4] ? {select_step[k][16], select_step[k], 4'd0} : 22'd0);
      term[k] <= 16'(blend >>> 4);
    end
  end

  always_ff @(posedge eclk) begin
    base_delay[0] <= desc_base;
    base_delay[1] <= base_delay[0];
    base_delay[2] <= base_delay[1];
    base_delay[3] <= base_delay[2];
    term_base <= base_delay[3];
  end

  logic [17:0] final_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      final_valid <= 18'd0;
    end else begin
      final_valid <= {final_valid[16:0], tile_valid[5]};
    end
  end

  // FINAL PASS: PRODUCT CHAIN
  // Each 16x16 product takes three stages: 16x4 partial products, pair sums with the rounding constant, then
  // the saturated total. A partial product adds two radix-4 picks of {0, f, 2f, 3f}, with 3f formed a stage
  // early from the factor that is known first. The last product also serves the power law and takes
  // registered inputs only.
  logic [15:0] chain_digits [4];
  logic [15:0] chain_factor [4];
  logic [17:0] chain_triple [4];
  logic [19:0] chain_part [4][4];
  logic [23:0] chain_pair [4][2];
  logic [15:0] chain_value [4];
  logic [32:0] chain_sum [4];
  logic [15:0] carry_second [3];
  logic [15:0] carry_third [6];
  logic [17:0] second_triple;
  logic [17:0] third_triple;
  logic [17:0] base_triple;
  logic [17:0] exposure_triple;
  logic [15:0] shared_digits;
  logic [15:0] shared_factor;
  logic [17:0] shared_triple;
  logic [15:0] gain_ceiling;
  logic [15:0] gain_value;
  logic        gain_over;
  logic        gain_under;
  logic [15:0] gain_bounded;

  assign chain_digits[0] = term[0];
  assign chain_digits[1] = chain_value[0];
  assign chain_digits[2] = chain_value[1];
  assign chain_digits[3] = shared_digits;
  assign chain_factor[0] = term_base;
  assign chain_factor[1] = carry_second[2];
  assign chain_factor[2] = carry_third[5];
  assign chain_factor[3] = shared_factor;
  assign chain_triple[0] = base_triple;
  assign chain_triple[1] = second_triple;
  assign chain_triple[2] = third_triple;
  assign chain_triple[3] = shared_triple;
  assign law_phi = chain_value[3];

  function automatic logic [17:0] radix_pick(input logic [1:0] digit, input logic [15:0] factor, input logic [17:0] triple);
    case (digit)
      2'd0:    radix_pick = 18'd0;
      2'd1:    radix_pick = 18'(factor);
      2'd2:    radix_pick = {1'b0, factor, 1'b0};
      default: radix_pick = triple;
    endcase
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_chain
    assign chain_sum[i] = 33'(chain_pair[i][0]) + {1'b0, chain_pair[i][1], 8'd0};

    always_ff @(posedge eclk) begin
      for (int n = 0; n < 4; n++) begin
        chain_part[i][n] <= 20'(radix_pick(chain_digits[i][4*n +: 2], chain_factor[i], chain_triple[i]))
                            + {radix_pick(chain_digits[i][4*n + 2 +: 2], chain_factor[i], chain_triple[i]), 2'd0};
      end
      chain_pair[i][0] <= 24'(chain_part[i][0]) + {chain_part[i][1], 4'd0} + 24'd2048;
      chain_pair[i][1] <= 24'(chain_part[i][2]) + {chain_part[i][3], 4'd0};
      chain_value[i] <= (chain_sum[i][32:28] != 5'd0) ? 16'hFFFF : chain_sum[i][27:12];
    end
  end

  always_ff @(posedge eclk) begin
    base_triple <= 18'(base_delay[3]) + {1'b0, base_delay[3], 1'b0};
    carry_second[0] <= term[1];
    for (int d = 1; d < 3; d++) begin
      carry_second[d] <= carry_second[d - 1];
    end
    second_triple <= 18'(carry_second[1]) + {1'b0, carry_second[1], 1'b0};
    carry_third[0] <= term[2];
    for (int d = 1; d < 6; d++) begin
      carry_third[d] <= carry_third[d - 1];
    end
    third_triple <= 18'(carry_third[4]) + {1'b0, carry_third[4], 1'b0};
    exposure_triple <= 18'(exposure_q) + {1'b0, exposure_q, 1'b0};
    if (in_final) begin
      shared_digits <= chain_value[2];
      shared_factor <= exposure_q;
      shared_triple <= exposure_triple;
    end else begin
      shared_digits <= table_mantissa;
      shared_factor <= table_exponent;
      shared_triple <= 18'(table_exponent) + {1'b0, table_exponent, 1'b0};
    end
    gain_ceiling <= (gain_max_q < gain_min_q) ? gain_min_q : gain_max_q;
    gain_value <= chain_value[3];
    gain_over <= chain_value[3] > gain_max_q;
    gain_under <= chain_value[3] < gain_min_q;
    if (gain_over) begin
      gain_bounded <= gain_ceiling;
    end else if (gain_under) begin
      gain_bounded <= gain_min_q;
    end else begin
      gain_bounded <= gain_value;
    end
  end

  // FINAL PASS: RESULTS BACK INTO TS
  logic [5:0] result_row;
  logic [5:0] result_col;
  logic       result_last;
  logic [7:0] result_addr;

  assign result_last = result_col[1:0] == 2'd3 || result_col == tile_last;
  assign result_addr = 8'({result_row[5:1], 4'd0} - 9'(result_row[5:1])) + 8'(result_col[5:2]);

  for (genvar m = 0; m < 2; m++) begin : g_final_write
    assign final_ts_write[m] = in_final && final_valid[17] && result_last && result_row[0] == 1'(m);
  end

  always_ff @(posedge clk) begin
    if (enter_final) begin
      result_row <= 6'd0;
      result_col <= 6'd0;
    end else if (final_valid[17]) begin
      if (result_col == tile_last) begin
        result_col <= 6'd0;
        result_row <= result_row + 6'd1;
      end else begin
        result_col <= result_col + 6'd1;
      end
    end
  end

  // GRID PASS
  // Words of GG0 and GG1 are read in turn, one read request at a time, and flow through six stages to the
  // write (capture, difference, partial products, partial sums, product, gain). Each macro holds its own
  // read request.
  // A grant is registered and used in the next cycle, in which that macro gets no request, so a refused read
  // or write is simply presented again. Reads leave one a cycle, so words arrive one at a time.
  // At most six words are between read and write, so an arriving word always finds the capture stage
  // free or leaving.
  localparam int GRID_STAGES = 6;
  localparam int LAST = GRID_STAGES - 1;

  logic [4:0]  grid_pair;
  logic [3:0]  grid_word;
  logic        grid_macro;
  logic        grid_more;
  logic        grid_bottom;
  logic [2:0]  grid_count;
  logic        grid_room;
  logic        ahead_valid;                  // next request
  logic        ahead_macro;
  logic [7:0]  ahead_addr;
  logic [3:0]  ahead_mask;
  logic        ahead_fill;
  logic        ahead_move;
  logic [1:0]  request_valid;                // read request of each macro
  logic [7:0]  request_addr [2];
  logic [3:0]  request_mask [2];
  logic [1:0]  request_take;
  logic [1:0]  request_load;
  logic [1:0]  request_next_valid;
  logic [7:0]  request_next_addr [2];
  logic [2:0]  request_count;
  logic [1:0]  read_issue;
  logic [1:0]  read_sent;                    // read presented in the previous cycle
  logic [1:0]  read_go;
  logic        write_go;
  logic [1:0]  write_here;
  logic [1:0]  write_issue;
  logic [1:0]  sent;                         // request on each macro in the previous cycle
  logic        write_sent;                   // write presented in the previous cycle
  logic        write_granted;                // grant of the macro of that write
  logic [1:0]  granted;
  logic        arrive_valid;
  logic        arrive_macro;
  logic [7:0]  arrive_addr;
  logic [3:0]  arrive_mask;
  logic [3:0]  arrive_lane;                  // capture selects, one copy per gain
  logic        stage_valid [GRID_STAGES];
  logic        stage_macro [GRID_STAGES];
  logic [7:0]  stage_addr [GRID_STAGES];
  logic [3:0]  stage_mask [LAST];
  logic        stage_free [GRID_STAGES + 1];
  logic        stage_load [GRID_STAGES];
  logic [15:0] capture_phi [4];
  logic [15:0] capture_previous [4];
  logic [16:0] smooth_delta [4];             // Phi - previous gain
  logic [16:0] smooth_delta_high [4];        // copy for the upper multiplier
  logic [18:0] smooth_part [4][4];           // difference times SMOOTH bits 2j+1:2j
  logic [20:0] smooth_low [4];
  logic [20:0] smooth_high [4];
  logic [24:0] smooth_product [4];
  logic        smooth_nonzero [3][4];
  logic        smooth_negative [3][4];
  logic [15:0] smooth_base [4][4];
  logic [63:0] smooth_gain;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_here[m] = stage_valid[LAST] && stage_macro[LAST] == 1'(m);
    end
    grid_bottom = {grid_pair, 1'b1} < tile_rows;
  end

  // Room is judged as if every request were granted and no write went.
  assign request_count = 3'(request_valid[0]) + 3'(request_valid[1]);
  assign grid_room = 4'(grid_count) + 4'(request_count) < 4'(GRID_STAGES);
  // The last stage cannot change while its write is presented, so the grant of its macro is picked as it
  // is registered and the stage enables start from two flops.
  assign write_go = write_sent && write_granted;
  assign ahead_move = ahead_valid && request_take[ahead_macro] && grid_room;
  assign ahead_fill = grid_more && (!ahead_valid || ahead_move);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_go[m] = read_sent[m] && (!grid_valid_q || granted[m]);
      request_take[m] = !request_valid[m] || read_go[m];
      request_load[m] = ahead_move && ahead_macro == 1'(m);
      request_next_valid[m] = request_load[m] || (request_valid[m] && !read_go[m]);
      request_next_addr[m] = request_load[m] ? ahead_addr : request_addr[m];
    end
    read_issue[0] = request_valid[0] && !read_sent[0] && !write_here[0] && !sent[0];
    read_issue[1] = request_valid[1] && !read_sent[1] && !write_here[1] && !sent[1] && !read_issue[0];
  end

  always_comb begin
    stage_free[GRID_STAGES] = write_go;
    for (int t = LAST; t >= 0; t--) begin
      stage_free[t] = !stage_valid[t] || stage_free[t + 1];
    end
    stage_load[0] = arrive_valid;
    for (int t = 1; t < GRID_STAGES; t++) begin
      stage_load[t] = stage_valid[t - 1] && stage_free[t];
    end
  end

  assign grid_end = in_grid && !grid_more && !ahead_valid && request_valid == 2'b00 && grid_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      grid_more <= 1'b0;
      grid_count <= 3'd0;
      ahead_valid <= 1'b0;
      request_valid <= 2'b00;
      read_sent <= 2'b00;
      sent <= 2'b00;
      write_sent <= 1'b0;
      write_granted <= 1'b0;
      granted <= 2'b00;
      arrive_valid <= 1'b0;
      for (int t = 0; t < GRID_STAGES; t++) begin
        stage_valid[t] <= 1'b0;
      end
    end else begin
      if (enter_grid) begin
        grid_pair <= 5'd0;
        grid_word <= 4'd0;
        grid_macro <= 1'b0;
        grid_more <= 1'b1;
      end else if (in_grid && ahead_fill) begin
        if (!grid_macro && grid_bottom) begin
          grid_macro <= 1'b1;
        end else begin
          grid_macro <= 1'b0;
          if (grid_word == tile_words - 4'd1) begin
            grid_word <= 4'd0;
            grid_pair <= grid_pair + 5'd1;
            grid_more <= grid_pair != tile_pairs - 5'd1;
          end else begin
            grid_word <= grid_word + 4'd1;
          end
        end
      end
      grid_count <= grid_count + 3'(read_go != 2'b00) - 3'(write_go);
      if (in_grid && ahead_fill) begin
        ahead_valid <= 1'b1;
      end else if (ahead_move) begin
        ahead_valid <= 1'b0;
      end
      request_valid <= {2{in_grid}} & request_next_valid;
      read_sent <= read_issue;
      sent <= gg_req;
      write_sent <= (gg_req & gg_we) != 2'b00;
      write_granted <= gg_grant[stage_macro[LAST]];
      granted <= gg_grant;
      arrive_valid <= read_go != 2'b00;
      for (int t = 0; t < GRID_STAGES; t++) begin
        if (stage_load[t]) begin
          stage_valid[t] <= 1'b1;
        end else if (stage_free[t + 1]) begin
          stage_valid[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge eclk) begin
    if (ahead_fill) begin
      ahead_macro <= grid_macro;
      ahead_addr <= 8'({grid_pair, 4'd0} - 9'(grid_pair)) + 8'(grid_word);
      for (int g = 0; g < 4; g++) begin
        ahead_mask[g] <= {grid_word, 2'(g)} < tile_cols;
      end
    end
    for (int m = 0; m < 2; m++) begin
      request_addr[m] <= request_next_addr[m];
      if (request_load[m]) begin
        request_mask[m] <= ahead_mask;
      end
    end
    arrive_macro <= read_sent[1];
    arrive_addr <= read_sent[1] ? request_addr[1] : request_addr[0];
    arrive_mask <= read_sent[1] ? request_mask[1] : request_mask[0];
  end

  for (genvar g = 0; g < 4; g++) begin : g_capture_copy
    logic select;

    (* keep *) always_ff @(posedge eclk) begin
      select <= read_sent[1];
    end

    assign arrive_lane[g] = select;
  end

  for (genvar g = 0; g < 4; g++) begin : g_delta_copy
    logic [16:0] value;

    (* keep *) always_ff @(posedge eclk) begin
      if (stage_load[1]) begin
        value <= {1'b0, capture_phi[g]} - {1'b0, capture_previous[g]};
      end
    end

    assign smooth_delta_high[g] = value;
  end

  // GRID PASS: STAGES
  // step = floor(d * SMOOTH / 256) on the signed difference. When it is zero the gain still moves one LSB
  // toward Phi. An invalid grid takes Phi as the previous gain, so that Phi itself is written.
  always_ff @(posedge eclk) begin
    if (stage_load[0]) begin
      for (int g = 0; g < 4; g++) begin
        logic [15:0] phi;
        phi = arrive_lane[g] ? ts_rdata1[32*g +: 16] : ts_rdata0[32*g +: 16];
        capture_phi[g] <= phi;
        capture_previous[g] <= !grid_valid_capture ? phi : (arrive_lane[g] ? gg_rdata1[16*g +: 16] : gg_rdata0[16*g +: 16]);
      end
      stage_macro[0] <= arrive_macro;
      stage_addr[0] <= arrive_addr;
      stage_mask[0] <= arrive_mask;
    end

    if (stage_load[1]) begin
      for (int g = 0; g < 4; g++) begin
        smooth_delta[g] <= {1'b0, capture_phi[g]} - {1'b0, capture_previous[g]};
        smooth_base[0][g] <= capture_previous[g];
      end
      stage_macro[1] <= stage_macro[0];
      stage_addr[1] <= stage_addr[0];
      stage_mask[1] <= stage_mask[0];
    end

    // SMOOTH[8] is set only for 256, whose other bits are clear, so four times the difference is ORed
    // into the top partial product.
    if (stage_load[2]) begin
      for (int g = 0; g < 4; g++) begin
        smooth_part[g][0] <= 19'($signed(smooth_delta[g]) * $signed({1'b0, smooth_lane[g][1:0]}));
        smooth_part[g][1] <= 19'($signed(smooth_delta[g]) * $signed({1'b0, smooth_lane[g][3:2]}));
        smooth_part[g][2] <= 19'($signed(smooth_delta_high[g]) * $signed({1'b0, smooth_lane[g][5:4]}));
        smooth_part[g][3] <= 19'($signed(smooth_delta_high[g]) * $signed({1'b0, smooth_lane[g][7:6]}))
                             | (smooth_lane[g][8] ? {smooth_delta_high[g], 2'd0} : 19'd0);
        smooth_nonzero[0][g] <= smooth_delta[g] != 17'd0;
        smooth_negative[0][g] <= smooth_delta[g][16];
        smooth_base[1][g] <= smooth_base[0][g];
      end
      stage_macro[2] <= stage_macro[1];
      stage_addr[2] <= stage_addr[1];
      stage_mask[2] <= stage_mask[1];
    end

    if (stage_load[3]) begin
      for (int g = 0; g < 4; g++) begin
        smooth_low[g] <= {{2{smooth_part[g][0][18]}}, smooth_part[g][0]} + {smooth_part[g][1], 2'd0};
        smooth_high[g] <= {{2{smooth_part[g][2][18]}}, smooth_part[g][2]} + {smooth_part[g][3], 2'd0};
        smooth_nonzero[1][g] <= smooth_nonzero[0][g];
        smooth_negative[1][g] <= smooth_negative[0][g];
        smooth_base[2][g] <= smooth_base[1][g];
      end
      stage_macro[3] <= stage_macro[2];
      stage_addr[3] <= stage_addr[2];
      stage_mask[3] <= stage_mask[2];
    end

    if (stage_load[4]) begin
      for (int g = 0; g < 4; g++) begin
        smooth_product[g] <= {{4{smooth_low[g][20]}}, smooth_low[g]} + {smooth_high[g], 4'd0};
        smooth_nonzero[2][g] <= smooth_nonzero[1][g];
        smooth_negative[2][g] <= smooth_negative[1][g];
        smooth_base[3][g] <= smooth_base[2][g];
      end
      stage_macro[4] <= stage_macro[3];
      stage_addr[4] <= stage_addr[3];
      stage_mask[4] <= stage_mask[3];
    end

    if (stage_load[5]) begin
      for (int g = 0; g < 4; g++) begin
        logic [15:0] stepped;
        logic [15:0] nudged;
        stepped = smooth_base[3][g] + smooth_product[g][23:8];
        nudged = smooth_base[3][g] + {{15{smooth_negative[2][g]}}, smooth_nonzero[2][g]};
        if (!stage_mask[4][g]) begin
          smooth_gain[16*g +: 16] <= 16'd0;
        end else if (smooth_product[g][24:8] == 17'd0) begin
          smooth_gain[16*g +: 16] <= nudged;
        end else begin
          smooth_gain[16*g +: 16] <= stepped;
        end
      end
      stage_macro[5] <= stage_macro[4];
      stage_addr[5] <= stage_addr[4];
    end
  end

  // REQUEST REGISTERS
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ts_next_ce[m] = 1'b0;
      ts_next_we[m] = 1'b0;
      ts_next_addr[m] = ts_addr_q[m];
      cl_next_ce[m] = 1'b0;
      cl_next_we[m] = 1'b0;
      cl_next_addr[m] = cl_addr_q[m];
      cl_next_load[m] = 1'b0;
      cl_next_wdata[m] = cl_wdata_q[m];
      if (in_tiles) begin
        if (tiles_ts_write[m]) begin
          ts_next_ce[m] = 1'b1;
          ts_next_we[m] = 1'b1;
          ts_next_addr[m] = out_addr;
        end else if (reader_go) begin
          ts_next_ce[m] = 1'b1;
          ts_next_addr[m] = reader_ts_addr;
        end
        if (tiles_cl_write[m]) begin
          cl_next_ce[m] = 1'b1;
          cl_next_we[m] = 1'b1;
          cl_next_addr[m] = mean_addr;
          cl_next_load[m] = 1'b1;
          cl_next_wdata[m] = mean_word;
        end
      end else if (in_levels) begin
        if (level_cl_write[m]) begin
          cl_next_ce[m] = 1'b1;
          cl_next_we[m] = 1'b1;
          cl_next_addr[m] = (m == 0 ? lv_base0 : lv_base1) + out_addr;
          cl_next_load[m] = 1'b1;
          cl_next_wdata[m] = {law_phi, out_l, term_half};
        end else if (means_go && means_macro == 1'(m)) begin
          cl_next_ce[m] = 1'b1;
          cl_next_we[m] = 1'b1;
          cl_next_addr[m] = means_addr;
          cl_next_load[m] = 1'b1;
          cl_next_wdata[m] = means_data;
        end else if (shared_go) begin
          cl_next_ce[m] = 1'b1;
          cl_next_addr[m] = (m == 0 ? lv_base0 : lv_base1) + shared_offset + 8'(shared_word);
        end else if (far_go) begin
          cl_next_ce[m] = 1'b1;
          if (m == 0) begin
            cl_next_addr[m] = lv_base0 + far_offset + 8'(far_word)
                              + ((5'({far_pair, 1'b0} + 5'd2) < lv_rows) ? lv_stride : 8'd0);
          end else begin
            cl_next_addr[m] = lv_base1 + far_offset + 8'(far_word) - ((far_pair != 4'd0) ? lv_stride : 8'd0);
          end
        end
      end else if (in_final) begin
        if (final_ts_write[m]) begin
          ts_next_ce[m] = 1'b1;
          ts_next_we[m] = 1'b1;
          ts_next_addr[m] = result_addr;
        end else if (tile_go && tile_ts_read && sweep_row[0] == 1'(m)) begin
          ts_next_ce[m] = 1'b1;
          ts_next_addr[m] = tile_ts_addr;
        end
        if (tile_cl_read) begin
          cl_next_ce[m] = 1'b1;
          cl_next_addr[m] = tile_cl_addr[m];
        end
      end else if (in_grid) begin
        ts_next_ce[m] = request_next_valid[m];
        ts_next_addr[m] = request_next_addr[m];
      end
    end
  end

  // An abort clears the enables at once, so no access leaves in the cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n || halt || abort) begin
      ts_ce_q <= 2'b00;
      ts_we_q <= 2'b00;
      cl_ce_q <= 2'b00;
      cl_we_q <= 2'b00;
    end else begin
      ts_ce_q <= ts_next_ce;
      ts_we_q <= ts_next_we;
      cl_ce_q <= cl_next_ce;
      cl_we_q <= cl_next_we;
    end
  end

  always_ff @(posedge eclk) begin
    for (int m = 0; m < 2; m++) begin
      ts_addr_q[m] <= ts_next_addr[m];
      cl_addr_q[m] <= cl_next_addr[m];
      if (cl_next_load[m]) begin
        cl_wdata_q[m] <= cl_next_wdata[m];
      end
    end
    // Each slot is written under its own compare, because Yosys turns a part-select with a variable base on
    // the left into a read with a negative base, which Verilator returns as zero for every slot but 0.
    if (in_tiles && law_out_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (out_slot == 2'(s)) begin
          ts_wdata_q[32*s +: 32] <= {law_phi, out_l};
        end
      end
    end else if (in_final && final_valid[17]) begin
      for (int s = 0; s < 4; s++) begin
        if (result_col[1:0] == 2'(s)) begin
          ts_wdata_q[32*s +: 32] <= {16'd0, gain_bounded};
        end
      end
    end
  end

  // PASS ENDS
  assign tiles_idle = !reader_more && reader_pipe == 2'd0 && !walker_active && law_empty && !gather_valid && !build_valid && !mean_valid;
  assign levels_idle = step == STEP_END && level_pipe == 3'd0 && !launch && !diff_valid && !absolute_valid
                       && !feed_active && law_empty && !means_valid && !means_pending;
  assign final_idle = sweep == SWEEP_END && tile_valid == 6'd0 && final_valid == 18'd0;

  // A pass ends a cycle after it is found idle, so that the wide idle terms stop at a register. Nothing
  // starts in an idle pass, so it is still idle when the next one is entered.
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      tiles_end <= 1'b0;
      levels_end <= 1'b0;
      final_end <= 1'b0;
    end else begin
      tiles_end <= in_tiles && tiles_idle && !tiles_end;
      levels_end <= in_levels && levels_idle && !levels_end;
      final_end <= in_final && final_idle && !final_end;
    end
  end

  // OUTPUTS
  assign ts_ce = ts_ce_q;
  assign ts_we = ts_we_q;
  assign ts_addr0 = ts_addr_q[0];
  assign ts_addr1 = ts_addr_q[1];
  assign ts_wdata = ts_wdata_q;
  assign cl_ce = cl_ce_q;
  assign cl_we = cl_we_q;
  assign cl_addr0 = cl_addr_q[0];
  assign cl_addr1 = cl_addr_q[1];
  assign cl_wdata0 = cl_wdata_q[0];
  assign cl_wdata1 = cl_wdata_q[1];

  for (genvar m = 0; m < 2; m++) begin : g_grid_ports
    assign write_issue[m] = write_here[m] && !sent[m];
    assign gg_req[m] = !abort_q && (write_issue[m] || (read_issue[m] && grid_valid_q));
    assign gg_we[m] = write_here[m];
  end

  assign gg_addr0 = write_here[0] ? stage_addr[LAST] : request_addr[0];
  assign gg_addr1 = write_here[1] ? stage_addr[LAST] : request_addr[1];
  assign gg_wdata = smooth_gain;

endmodule
