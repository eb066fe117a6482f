// Core-side registers: staged and active parameters, commit, status and the table port.
module core_regs #(
  parameter int TABLE_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // BRIDGE
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic        access_done,        // three cycles after access
  output logic [31:0] access_rdata,

  // TABLE PORT
  output logic        table_write_enable,
  output logic        table_write_exponent,
  output logic [6:0]  table_write_index,
  output logic [15:0] table_write_data,
  output logic        table_read_exponent,
  output logic [6:0]  table_read_index,
  input  logic [15:0] table_read_data,

  // FRAME START AND COMMIT
  input  logic        frame_start,           // accepted TUSER beat, same cycle as the handshake
  output logic        commit,                // cycle after the TUSER beat
  output logic        invalidate,            // with commit

  // ACTIVE PARAMETERS, WITH A COMMIT OF THIS CYCLE ALREADY APPLIED
  output logic        active_enable,
  output logic [11:0] active_width,
  output logic [11:0] active_height,
  output logic [15:0] active_exposure,
  output logic [15:0] active_gain_min,
  output logic [15:0] active_gain_max,
  output logic [15:0] active_luma_floor,
  output logic [15:0] active_cr,
  output logic [15:0] active_cg,
  output logic [15:0] active_cb,
  output logic [8:0]  active_smooth,

  // STATUS
  input  logic        set_frame_error,
  input  logic        set_extra_lines,
  input  logic        set_late_update,
  input  logic        grid_valid,
  input  logic        update_busy
);

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] FRAME_COUNT_WORD = 10'h002;
  localparam logic [9:0] WIDTH_WORD = 10'h004;
  localparam logic [9:0] HEIGHT_WORD = 10'h005;
  localparam logic [9:0] EXPOSURE_WORD = 10'h006;
  localparam logic [9:0] SMOOTH_WORD = 10'h007;
  localparam logic [9:0] GAIN_MIN_WORD = 10'h008;
  localparam logic [9:0] GAIN_MAX_WORD = 10'h009;
  localparam logic [9:0] LUMA_FLOOR_WORD = 10'h00A;
  localparam logic [9:0] LUMA_CR_WORD = 10'h00B;
  localparam logic [9:0] LUMA_CG_WORD = 10'h00C;
  localparam logic [9:0] LUMA_CB_WORD = 10'h00D;
  localparam logic [9:0] MTAB_WORD = 10'h040;
  localparam logic [9:0] ETAB_WORD = 10'h100;

  localparam logic [11:0] WIDTH_RESET = 12'd1920;
  localparam logic [11:0] HEIGHT_RESET = 12'd1080;
  localparam logic [15:0] EXPOSURE_RESET = 16'h1000;
  localparam logic [8:0]  SMOOTH_RESET = 9'd64;
  localparam logic [15:0] GAIN_MIN_RESET = 16'h0400;
  localparam logic [15:0] GAIN_MAX_RESET = 16'h4000;
  localparam logic [15:0] LUMA_FLOOR_RESET = 16'd16;
  localparam logic [15:0] LUMA_CR_RESET = 16'd17217;
  localparam logic [15:0] LUMA_CG_RESET = 16'd44433;
  localparam logic [15:0] LUMA_CB_RESET = 16'd3886;

  // REQUEST STAGE
  // The bridge's held word and data come from hclk, so they enter this domain only through
  // registers loaded by access.
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      request_write <= access_write;
      request_word <= access_word;
      request_wdata <= access_wdata;
    end
  end

  // DECODE
  logic mtab_hit;
  logic etab_hit;
  logic write_strobe;

  assign mtab_hit = (request_word >= MTAB_WORD) && (request_word < MTAB_WORD + 10'(TABLE_DEPTH));
  assign etab_hit = (request_word >= ETAB_WORD) && (request_word < ETAB_WORD + 10'd32);
  assign write_strobe = request_valid && request_write;

  // WRITE CLAMPS
  logic [31:0] even_width;
  logic [11:0] clamped_width;
  logic [11:0] clamped_height;
  logic [8:0]  clamped_smooth;

  assign even_width = {request_wdata[31:1], 1'b0};

  always_comb begin
    if (even_width < 32'd128) begin
      clamped_width = 12'd128;
    end else if (even_width > 32'd3840) begin
      clamped_width = 12'd3840;
    end else begin
      clamped_width = even_width[11:0];
    end

    if (request_wdata < 32'd64) begin
      clamped_height = 12'd64;
    end else if (request_wdata > 32'd2160) begin
      clamped_height = 12'd2160;
    end else begin
      clamped_height = request_wdata[11:0];
    end

    if (request_wdata > 32'd256) begin
      clamped_smooth = 9'd256;
    end else begin
      clamped_smooth = request_wdata[8:0];
    end
  end

  // STAGED REGISTERS
  logic        staged_enable;
  logic [11:0] staged_width;
  logic [11:0] staged_height;
  logic [15:0] staged_exposure;
  logic [8:0]  staged_smooth;
  logic [15:0] staged_gain_min;
  logic [15:0] staged_gain_max;
  logic [15:0] staged_luma_floor;
  logic [15:0] staged_cr;
  logic [15:0] staged_cg;
  logic [15:0] staged_cb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_enable <= 1'b0;
      staged_width <= WIDTH_RESET;
      staged_height <= HEIGHT_RESET;
      staged_exposure <= EXPOSURE_RESET;
      staged_smooth <= SMOOTH_RESET;
      staged_gain_min <= GAIN_MIN_RESET;
      staged_gain_max <= GAIN_MAX_RESET;
      staged_luma_floor <= LUMA_FLOOR_RESET;
      staged_cr <= LUMA_CR_RESET;
      staged_cg <= LUMA_CG_RESET;
      staged_cb <= LUMA_CB_RESET;
    end else if (write_strobe) begin
      case (request_word)
        CTRL_WORD: staged_enable <= request_wdata[0];
        WIDTH_WORD: staged_width <= clamped_width;
        HEIGHT_WORD: staged_height <= clamped_height;
        EXPOSURE_WORD: staged_exposure <= request_wdata[15:0];
        SMOOTH_WORD: staged_smooth <= clamped_smooth;
        GAIN_MIN_WORD: staged_gain_min <= request_wdata[15:0];
        GAIN_MAX_WORD: staged_gain_max <= request_wdata[15:0];
        LUMA_FLOOR_WORD: staged_luma_floor <= request_wdata[15:0];
        LUMA_CR_WORD: staged_cr <= request_wdata[15:0];
        LUMA_CG_WORD: staged_cg <= request_wdata[15:0];
        LUMA_CB_WORD: staged_cb <= request_wdata[15:0];
        default: ;
      endcase
    end
  end

  // COMMIT
  // The copy happens at the edge after the TUSER beat, so frame_start from the ports only reaches the few
  // registers below. A write landing at the copy edge is left out of the copy, and a COMMIT or invalidating
  // write at that edge carries over to the next frame start.
  logic commit_pending;
  logic invalidating;
  logic commit_write;
  logic invalidating_write;
  logic pending_next;
  logic invalidating_next;
  logic commit_q;
  logic invalidate_q;
  logic frame_start_q;

  assign commit_write = write_strobe && (request_word == CTRL_WORD) && request_wdata[1];
  assign invalidating_write = write_strobe && (request_word == WIDTH_WORD || request_word == HEIGHT_WORD || mtab_hit || etab_hit);
  assign pending_next = (commit_pending && !commit_q) || commit_write;
  assign invalidating_next = (invalidating && !commit_q) || invalidating_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      invalidating <= 1'b0;
      commit_q <= 1'b0;
      invalidate_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      commit_pending <= pending_next;
      invalidating <= invalidating_next;
      commit_q <= frame_start && pending_next;
      invalidate_q <= frame_start && pending_next && invalidating_next;
      frame_start_q <= frame_start;
    end
  end

  assign commit = commit_q;
  assign invalidate = invalidate_q;

  // COMMIT SELECTS
  // Copies of commit_q, one per group of parameters, so that no select fans out to all of them. Each copy
  // is kept in a block of its own because synthesis merges identical registers.
  logic select_size;
  logic select_gain;
  logic select_floor;
  logic select_red;
  logic select_green;
  logic select_blue;

  (* keep *) always_ff @(posedge clk) begin
    select_size <= rst_n && frame_start && pending_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    select_gain <= rst_n && frame_start && pending_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    select_floor <= rst_n && frame_start && pending_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    select_red <= rst_n && frame_start && pending_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    select_green <= rst_n && frame_start && pending_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    select_blue <= rst_n && frame_start && pending_next;
  end

  // ACTIVE REGISTERS
  logic        active_clk;
  logic        held_enable;
  logic [11:0] held_width;
  logic [11:0] held_height;
  logic [15:0] held_exposure;
  logic [8:0]  held_smooth;
  logic [15:0] held_gain_min;
  logic [15:0] held_gain_max;
  logic [15:0] held_luma_floor;
  logic [15:0] held_cr;
  logic [15:0] held_cg;
  logic [15:0] held_cb;

  clock_gate active_gate (
    .clk         (clk),
    .enable      (!rst_n || commit_q),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      held_enable <= 1'b0;
      held_width <= WIDTH_RESET;
      held_height <= HEIGHT_RESET;
      held_exposure <= EXPOSURE_RESET;
      held_smooth <= SMOOTH_RESET;
      held_gain_min <= GAIN_MIN_RESET;
      held_gain_max <= GAIN_MAX_RESET;
      held_luma_floor <= LUMA_FLOOR_RESET;
      held_cr <= LUMA_CR_RESET;
      held_cg <= LUMA_CG_RESET;
      held_cb <= LUMA_CB_RESET;
    end else begin
      held_enable <= staged_enable;
      held_width <= staged_width;
      held_height <= staged_height;
      held_exposure <= staged_exposure;
      held_smooth <= staged_smooth;
      held_gain_min <= staged_gain_min;
      held_gain_max <= staged_gain_max;
      held_luma_floor <= staged_luma_floor;
      held_cr <= staged_cr;
      held_cg <= staged_cg;
      held_cb <= staged_cb;
    end
  end

  // In the commit cycle the outputs already show the staged values that the copy takes at its end.
  assign active_enable = select_size ? staged_enable : held_enable;
  assign active_width = select_size ? staged_width : held_width;
  assign active_height = select_size ? staged_height : held_height;
  assign active_exposure = select_gain ? staged_exposure : held_exposure;
  assign active_smooth = select_gain ? staged_smooth : held_smooth;
  assign active_gain_min = select_gain ? staged_gain_min : held_gain_min;
  assign active_gain_max = select_gain ? staged_gain_max : held_gain_max;
  assign active_luma_floor = select_floor ? staged_luma_floor : held_luma_floor;
  assign active_cr = select_red ? staged_cr : held_cr;
  assign active_cg = select_green ? staged_cg : held_cg;
  assign active_cb = select_blue ? staged_cb : held_cb;

  // STATUS AND FRAME COUNT
  // A set pulse wins over a write-one-to-clear in the same cycle.
  logic [2:0]  sticky;
  logic [2:0]  sticky_clear;
  logic [31:0] frame_count;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;

  assign sticky_clear = (write_strobe && request_word == STATUS_WORD) ? request_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 3'b000;
      count_low <= 16'd0;
      count_high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | {set_late_update, set_extra_lines, set_frame_error};
      if (frame_start_q) begin
        count_low <= count_low + 16'd1;
        low_full <= count_low == 16'hFFFE;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end
  end

  // The count is two 16-bit halves, and low_full marks a low half of all ones ahead of the increment, so that
  // the carry never runs through all 32 bits in one cycle.
  assign frame_count = {count_high, count_low};

  // TABLE PORT
  logic [6:0] table_index;

  assign table_index = etab_hit ? 7'(request_word - ETAB_WORD) : 7'(request_word - MTAB_WORD);
  assign table_write_enable = write_strobe && (mtab_hit || etab_hit);
  assign table_write_exponent = etab_hit;
  assign table_write_index = table_index;
  assign table_write_data = request_wdata[15:0];
  assign table_read_exponent = etab_hit;
  assign table_read_index = table_index;

  // READ-BACK
  // Register values are taken in the decode cycle; table entries arrive two cycles later.
  logic [31:0] read_value;
  logic [31:0] read_q;
  logic        table_read_q;
  logic [1:0]  done_delay;

  always_comb begin
    case (request_word)
      CTRL_WORD: read_value = {30'd0, commit_pending, staged_enable};
      STATUS_WORD: read_value = {21'd0, commit_pending, update_busy, grid_valid, 5'd0, sticky};
      FRAME_COUNT_WORD: read_value = frame_count;
      WIDTH_WORD: read_value = {20'd0, staged_width};
      HEIGHT_WORD: read_value = {20'd0, staged_height};
      EXPOSURE_WORD: read_value = {16'd0, staged_exposure};
      SMOOTH_WORD: read_value = {23'd0, staged_smooth};
      GAIN_MIN_WORD: read_value = {16'd0, staged_gain_min};
      GAIN_MAX_WORD: read_value = {16'd0, staged_gain_max};
      LUMA_FLOOR_WORD: read_value = {16'd0, staged_luma_floor};
      LUMA_CR_WORD: read_value = {16'd0, staged_cr};
      LUMA_CG_WORD: read_value = {16'd0, staged_cg};
      LUMA_CB_WORD: read_value = {16'd0, staged_cb};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      read_q <= read_value;
      table_read_q <= mtab_hit || etab_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay <= 2'b00;
    end else begin
      done_delay <= {done_delay[0], request_valid};
    end
  end

  assign access_done = done_delay[1];
  assign access_rdata = table_read_q ? {16'd0, table_read_data} : read_q;

endmodule
