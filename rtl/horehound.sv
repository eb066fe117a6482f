// Local tone mapper: video path, tile statistics, gain engine, registers and the ten SRAM macros.
module horehound #(
  parameter int TABLE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // VIDEO IN
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [95:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // VIDEO OUT
  output logic        m_axis_tvalid,
  output logic [71:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,            // not used, every beat is a single transfer
  input  logic [3:0]  ahb_hprot,             // not used
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,               // stitched by the flow
  output logic [7:0]  scan_out
);

  // RESET SYNCHRONIZER
  // rst_n is asynchronous and passes two flops. hresetn is released on hclk, as AHB-Lite requires, and is the
  // synchronous reset of the hclk registers without a synchronizer.
  logic core_rst_n;

  reset_sync core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // CORE RESET COPIES
  // Each unit takes its reset from its own copy, one edge after the synchronizer, so no path runs from the
  // synchronizer to every register in one cycle. Each copy has a kept block of its own, because synthesis
  // merges identical registers. The TREADY register loads from the synchronizer at the same edge as the copies,
  // so TREADY falls one edge before the units enter reset and rises as they leave it. The bridge's core half
  // also stays on the synchronizer.
  logic input_stage_rst_n;
  logic registers_rst_n;
  logic tables_rst_n;
  logic luma_rst_n;
  logic statistics_rst_n;
  logic engine_rst_n;
  logic interpolator_rst_n;
  logic delay_line_rst_n;
  logic apply_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    input_stage_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    registers_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    tables_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    luma_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    statistics_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    engine_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    interpolator_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    delay_line_rst_n <= core_rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    apply_rst_n <= core_rst_n;
  end

  // AHB SLAVE AND BRIDGE
  logic        bridge_request;
  logic        bridge_write;
  logic [9:0]  bridge_word;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic        core_in_reset;
  logic        access;
  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  ahb_slave #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) slave (
    .clk            (hclk),
    .rst_n          (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_word    (bridge_word),
    .bridge_wdata   (bridge_wdata),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata),
    .core_in_reset  (core_in_reset)
  );

  reg_bridge bridge (
    .hclk          (hclk),
    .hclk_rst_n    (hresetn),
    .request       (bridge_request),
    .request_write (bridge_write),
    .request_word  (bridge_word),
    .request_wdata (bridge_wdata),
    .request_done  (bridge_done),
    .request_error (bridge_error),
    .request_rdata (bridge_rdata),
    .core_in_reset (core_in_reset),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  // CORE REGISTERS AND POWER TABLES
  logic        table_write_enable;
  logic        table_write_exponent;
  logic [6:0]  table_write_index;
  logic [15:0] table_write_data;
  logic        table_read_exponent;
  logic [6:0]  table_read_index;
  logic [15:0] table_read_data;
  logic        frame_start;
  logic        commit;
  logic        invalidate;
  logic        active_enable;
  logic [11:0] active_width;
  logic [11:0] active_height;
  logic [15:0] active_exposure;
  logic [15:0] active_gain_min;
  logic [15:0] active_gain_max;
  logic [15:0] active_luma_floor;
  logic [15:0] active_cr;
  logic [15:0] active_cg;
  logic [15:0] active_cb;
  logic [8:0]  active_smooth;
  logic        set_frame_error;
  logic        set_extra_lines;
  logic        set_late_update;
  logic        grid_valid_q;
  logic        engine_busy;
  logic        engine_done;
  logic [6:0]  mtab_index;
  logic [4:0]  etab_index;
  logic [15:0] mtab_value;
  logic [15:0] etab_value;

  core_regs #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) registers (
    .clk                  (clk),
    .rst_n                (registers_rst_n),
    .scan_en              (scan_en),
    .access               (access),
    .access_write         (access_write),
    .access_word          (access_word),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .table_write_enable   (table_write_enable),
    .table_write_exponent (table_write_exponent),
    .table_write_index    (table_write_index),
    .table_write_data     (table_write_data),
    .table_read_exponent  (table_read_exponent),
    .table_read_index     (table_read_index),
    .table_read_data      (table_read_data),
    .frame_start          (frame_start),
    .commit               (commit),
    .invalidate           (invalidate),
    .active_enable        (active_enable),
    .active_width         (active_width),
    .active_height        (active_height),
    .active_exposure      (active_exposure),
    .active_gain_min      (active_gain_min),
    .active_gain_max      (active_gain_max),
    .active_luma_floor    (active_luma_floor),
    .active_cr            (active_cr),
    .active_cg            (active_cg),
    .active_cb            (active_cb),
    .active_smooth        (active_smooth),
    .set_frame_error      (set_frame_error),
    .set_extra_lines      (set_extra_lines),
    .set_late_update      (set_late_update),
    .grid_valid           (grid_valid_q),
    .update_busy          (engine_busy)
  );

  power_tables #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) tables (
    .clk            (clk),
    .rst_n          (tables_rst_n),
    .scan_en        (scan_en),
    .write_enable   (table_write_enable),
    .write_exponent (table_write_exponent),
    .write_index    (table_write_index),
    .write_data     (table_write_data),
    .read_exponent  (table_read_exponent),
    .read_index     (table_read_index),
    .read_data      (table_read_data),
    .commit         (commit),
    .mtab_index     (mtab_index),
    .etab_index     (etab_index),
    .mtab_value     (mtab_value),
    .etab_value     (etab_value)
  );

  // GRID STATE
  // An invalidating commit clears the grid at the end of the cycle after the TUSER handshake. The frame
  // bundle takes the state as it will be after that edge, so the TUSER frame already sees the cleared grid.
  logic [3:0] epoch_q;
  logic [3:0] committed_epoch;
  logic       committed_grid_valid;

  always_ff @(posedge clk) begin
    if (!registers_rst_n) begin
      epoch_q <= 4'd0;
      grid_valid_q <= 1'b0;
    end else if (invalidate) begin
      epoch_q <= epoch_q + 4'd1;
      grid_valid_q <= 1'b0;
    end else if (engine_done) begin
      grid_valid_q <= 1'b1;
    end
  end

  assign committed_epoch = epoch_q + {3'd0, invalidate};
  assign committed_grid_valid = grid_valid_q & ~invalidate;

  // VIDEO INPUT
  logic        beat_valid;
  logic [95:0] beat_data;
  logic        beat_tuser;
  logic        beat_tlast;
  logic [11:0] beat_x;
  logic [11:0] beat_y;
  logic        beat_bad;
  logic        beat_extra;
  logic [5:0]  beat_column;
  logic [7:0]  beat_weight_x0;
  logic [7:0]  beat_weight_x1;
  logic [5:0]  beat_row;
  logic [7:0]  beat_weight_y;
  logic        frame_enable;
  logic        frame_grid_valid;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [15:0] frame_exposure;
  logic [8:0]  frame_smooth;
  logic [15:0] frame_gain_min;
  logic [15:0] frame_gain_max;
  logic [15:0] frame_luma_floor;
  logic [15:0] frame_cr;
  logic [15:0] frame_cg;
  logic [15:0] frame_cb;
  logic [3:0]  frame_epoch;

  video_in input_stage (
    .clk               (clk),
    .rst_n             (input_stage_rst_n),
    .ready_rst_n       (core_rst_n),
    .scan_en           (scan_en),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .active_enable     (active_enable),
    .active_width      (active_width),
    .active_height     (active_height),
    .active_exposure   (active_exposure),
    .active_smooth     (active_smooth),
    .active_gain_min   (active_gain_min),
    .active_gain_max   (active_gain_max),
    .active_luma_floor (active_luma_floor),
    .active_cr         (active_cr),
    .active_cg         (active_cg),
    .active_cb         (active_cb),
    .grid_valid        (committed_grid_valid),
    .epoch             (committed_epoch),
    .frame_start       (frame_start),
    .set_frame_error   (set_frame_error),
    .set_extra_lines   (set_extra_lines),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_tuser        (beat_tuser),
    .beat_tlast        (beat_tlast),
    .beat_x            (beat_x),
    .beat_y            (beat_y),
    .beat_bad          (beat_bad),
    .beat_extra        (beat_extra),
    .beat_column       (beat_column),
    .beat_weight_x0    (beat_weight_x0),
    .beat_weight_x1    (beat_weight_x1),
    .beat_row          (beat_row),
    .beat_weight_y     (beat_weight_y),
    .frame_enable      (frame_enable),
    .frame_grid_valid  (frame_grid_valid),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .frame_exposure    (frame_exposure),
    .frame_smooth      (frame_smooth),
    .frame_gain_min    (frame_gain_min),
    .frame_gain_max    (frame_gain_max),
    .frame_luma_floor  (frame_luma_floor),
    .frame_cr          (frame_cr),
    .frame_cg          (frame_cg),
    .frame_cb          (frame_cb),
    .frame_epoch       (frame_epoch)
  );

  // LUMA AND TILE STATISTICS
  logic        luma_valid;
  logic        luma_tuser;
  logic        luma_tlast;
  logic [11:0] luma_x;
  logic [11:0] luma_y;
  logic        luma_bad;
  logic        luma_extra;
  logic [15:0] luma_l0;
  logic [15:0] luma_l1;
  logic [11:0] luma_width;
  logic [11:0] luma_height;
  logic [15:0] luma_exposure;
  logic [8:0]  luma_smooth;
  logic [15:0] luma_gain_min;
  logic [15:0] luma_gain_max;
  logic [3:0]  luma_epoch;

  luma_log luma (
    .clk              (clk),
    .rst_n            (luma_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_tuser       (beat_tuser),
    .beat_tlast       (beat_tlast),
    .beat_x           (beat_x),
    .beat_y           (beat_y),
    .beat_bad         (beat_bad),
    .beat_extra       (beat_extra),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_exposure   (frame_exposure),
    .frame_smooth     (frame_smooth),
    .frame_gain_min   (frame_gain_min),
    .frame_gain_max   (frame_gain_max),
    .frame_luma_floor (frame_luma_floor),
    .frame_cr         (frame_cr),
    .frame_cg         (frame_cg),
    .frame_cb         (frame_cb),
    .frame_epoch      (frame_epoch),
    .luma_valid       (luma_valid),
    .luma_tuser       (luma_tuser),
    .luma_tlast       (luma_tlast),
    .luma_x           (luma_x),
    .luma_y           (luma_y),
    .luma_bad         (luma_bad),
    .luma_extra       (luma_extra),
    .luma_l0          (luma_l0),
    .luma_l1          (luma_l1),
    .luma_width       (luma_width),
    .luma_height      (luma_height),
    .luma_exposure    (luma_exposure),
    .luma_smooth      (luma_smooth),
    .luma_gain_min    (luma_gain_min),
    .luma_gain_max    (luma_gain_max),
    .luma_epoch       (luma_epoch)
  );

  logic [1:0]   lb_ce;
  logic [1:0]   lb_we;
  logic [7:0]   lb_addr0;
  logic [7:0]   lb_addr1;
  logic [127:0] lb_wdata;
  logic [127:0] lb_rdata0;
  logic [127:0] lb_rdata1;
  logic         ta_ce;
  logic         ta_we;
  logic [5:0]   ta_addr;
  logic [27:0]  ta_wdata0;
  logic [27:0]  ta_wdata1;
  logic [27:0]  ta_rdata0;
  logic [27:0]  ta_rdata1;
  logic [1:0]   stats_ts_ce;
  logic [7:0]   stats_ts_addr;
  logic [127:0] stats_ts_wdata;
  logic         stats_done;
  logic [11:0]  stats_width;
  logic [11:0]  stats_height;
  logic [15:0]  stats_exposure;
  logic [8:0]   stats_smooth;
  logic [15:0]  stats_gain_min;
  logic [15:0]  stats_gain_max;
  logic [3:0]   stats_epoch;

  tile_stats statistics (
    .clk            (clk),
    .rst_n          (statistics_rst_n),
    .scan_en        (scan_en),
    .luma_valid     (luma_valid),
    .luma_tuser     (luma_tuser),
    .luma_tlast     (luma_tlast),
    .luma_x         (luma_x),
    .luma_y         (luma_y),
    .luma_bad       (luma_bad),
    .luma_extra     (luma_extra),
    .luma_l0        (luma_l0),
    .luma_l1        (luma_l1),
    .luma_width     (luma_width),
    .luma_height    (luma_height),
    .luma_exposure  (luma_exposure),
    .luma_smooth    (luma_smooth),
    .luma_gain_min  (luma_gain_min),
    .luma_gain_max  (luma_gain_max),
    .luma_epoch     (luma_epoch),
    .lb_ce          (lb_ce),
    .lb_we          (lb_we),
    .lb_addr0       (lb_addr0),
    .lb_addr1       (lb_addr1),
    .lb_wdata       (lb_wdata),
    .lb_rdata0      (lb_rdata0),
    .lb_rdata1      (lb_rdata1),
    .ta_ce          (ta_ce),
    .ta_we          (ta_we),
    .ta_addr        (ta_addr),
    .ta_wdata0      (ta_wdata0),
    .ta_wdata1      (ta_wdata1),
    .ta_rdata0      (ta_rdata0),
    .ta_rdata1      (ta_rdata1),
    .ts_ce          (stats_ts_ce),
    .ts_addr        (stats_ts_addr),
    .ts_wdata       (stats_ts_wdata),
    .stats_done     (stats_done),
    .stats_width    (stats_width),
    .stats_height   (stats_height),
    .stats_exposure (stats_exposure),
    .stats_smooth   (stats_smooth),
    .stats_gain_min (stats_gain_min),
    .stats_gain_max (stats_gain_max),
    .stats_epoch    (stats_epoch)
  );

  // GAIN ENGINE
  // An update starts only for the current epoch, and never in the cycle of an invalidating commit.
  logic         engine_start;
  logic [1:0]   engine_ts_ce;
  logic [1:0]   engine_ts_we;
  logic [7:0]   engine_ts_addr0;
  logic [7:0]   engine_ts_addr1;
  logic [127:0] engine_ts_wdata;
  logic [127:0] ts_rdata0;
  logic [127:0] ts_rdata1;
  logic [1:0]   cl_ce;
  logic [1:0]   cl_we;
  logic [7:0]   cl_addr0;
  logic [7:0]   cl_addr1;
  logic [63:0]  cl_wdata0;
  logic [63:0]  cl_wdata1;
  logic [63:0]  cl_rdata0;
  logic [63:0]  cl_rdata1;
  logic [1:0]   engine_gg_req;
  logic [1:0]   engine_gg_we;
  logic [7:0]   engine_gg_addr0;
  logic [7:0]   engine_gg_addr1;
  logic [63:0]  engine_gg_wdata;
  logic [1:0]   engine_gg_grant;
  logic [63:0]  gg_rdata0;
  logic [63:0]  gg_rdata1;

  assign engine_start = stats_done & (stats_epoch == epoch_q) & ~invalidate;

  gain_engine #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) engine (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .scan_en    (scan_en),
    .start      (engine_start),
    .abort      (invalidate),
    .width      (stats_width),
    .height     (stats_height),
    .exposure   (stats_exposure),
    .gain_min   (stats_gain_min),
    .gain_max   (stats_gain_max),
    .smooth     (stats_smooth),
    .grid_valid (grid_valid_q),
    .busy       (engine_busy),
    .done       (engine_done),
    .ts_ce      (engine_ts_ce),
    .ts_we      (engine_ts_we),
    .ts_addr0   (engine_ts_addr0),
    .ts_addr1   (engine_ts_addr1),
    .ts_wdata   (engine_ts_wdata),
    .ts_rdata0  (ts_rdata0),
    .ts_rdata1  (ts_rdata1),
    .cl_ce      (cl_ce),
    .cl_we      (cl_we),
    .cl_addr0   (cl_addr0),
    .cl_addr1   (cl_addr1),
    .cl_wdata0  (cl_wdata0),
    .cl_wdata1  (cl_wdata1),
    .cl_rdata0  (cl_rdata0),
    .cl_rdata1  (cl_rdata1),
    .gg_req     (engine_gg_req),
    .gg_we      (engine_gg_we),
    .gg_addr0   (engine_gg_addr0),
    .gg_addr1   (engine_gg_addr1),
    .gg_wdata   (engine_gg_wdata),
    .gg_grant   (engine_gg_grant),
    .gg_rdata0  (gg_rdata0),
    .gg_rdata1  (gg_rdata1),
    .mtab_index (mtab_index),
    .etab_index (etab_index),
    .mtab_value (mtab_value),
    .etab_value (etab_value)
  );

  // LATE UPDATE
  // A frame is late when its TUSER beat comes while the update of the frame before is running, or still waits for
  // the last tile row's means. frame_end marks the end of a good frame's last line, a cycle after it is accepted.
  logic frame_end;
  logic stats_pending_q;
  logic late_update_q;

  assign frame_end = beat_valid & beat_tlast & ~beat_bad & ~beat_extra & (beat_y == frame_height - 12'd1);

  always_ff @(posedge clk) begin
    if (!registers_rst_n) begin
      stats_pending_q <= 1'b0;
    end else if (frame_end) begin
      stats_pending_q <= 1'b1;
    end else if (stats_done) begin
      stats_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!registers_rst_n) begin
      late_update_q <= 1'b0;
    end else begin
      late_update_q <= frame_start & (engine_busy | stats_pending_q | frame_end);
    end
  end

  assign set_late_update = late_update_q;

  // GAIN INTERPOLATION
  logic [1:0]  interp_gg_ce;
  logic [7:0]  interp_gg_addr0;
  logic [7:0]  interp_gg_addr1;
  logic [15:0] component_gain [6];

  gain_interp interpolator (
    .clk              (clk),
    .rst_n            (interpolator_rst_n),
    .beat_valid       (beat_valid),
    .beat_tuser       (beat_tuser),
    .beat_column      (beat_column),
    .beat_weight_x0   (beat_weight_x0),
    .beat_weight_x1   (beat_weight_x1),
    .beat_row         (beat_row),
    .beat_weight_y    (beat_weight_y),
    .frame_enable     (frame_enable),
    .frame_grid_valid (frame_grid_valid),
    .frame_height     (frame_height),
    .frame_exposure   (frame_exposure),
    .interp_gg_ce     (interp_gg_ce),
    .interp_gg_addr0  (interp_gg_addr0),
    .interp_gg_addr1  (interp_gg_addr1),
    .gg_rdata0        (gg_rdata0),
    .gg_rdata1        (gg_rdata1),
    .gain             (component_gain)
  );

  // DELAY LINE AND APPLY
  logic        delayed_valid;
  logic [95:0] delayed_data;
  logic        delayed_tuser;
  logic        delayed_tlast;

  pixel_delay delay_line (
    .clk       (clk),
    .rst_n     (delay_line_rst_n),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_data   (beat_data),
    .in_tuser  (beat_tuser),
    .in_tlast  (beat_tlast),
    .out_valid (delayed_valid),
    .out_data  (delayed_data),
    .out_tuser (delayed_tuser),
    .out_tlast (delayed_tlast)
  );

  gain_apply apply (
    .clk           (clk),
    .rst_n         (apply_rst_n),
    .scan_en       (scan_en),
    .in_valid      (delayed_valid),
    .in_data       (delayed_data),
    .in_tuser      (delayed_tuser),
    .in_tlast      (delayed_tlast),
    .gain          (component_gain),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // LINE BUFFER
  sram_256x128 LB0 (
    .clk   (clk),
    .ce    (lb_ce[0]),
    .we    (lb_we[0]),
    .addr  (lb_addr0),
    .wdata (lb_wdata),
    .rdata (lb_rdata0)
  );

  sram_256x128 LB1 (
    .clk   (clk),
    .ce    (lb_ce[1]),
    .we    (lb_we[1]),
    .addr  (lb_addr1),
    .wdata (lb_wdata),
    .rdata (lb_rdata1)
  );

  // TILE ACCUMULATORS
  sram_64x28 TA0 (
    .clk   (clk),
    .ce    (ta_ce),
    .we    (ta_we),
    .addr  (ta_addr),
    .wdata (ta_wdata0),
    .rdata (ta_rdata0)
  );

  sram_64x28 TA1 (
    .clk   (clk),
    .ce    (ta_ce),
    .we    (ta_we),
    .addr  (ta_addr),
    .wdata (ta_wdata1),
    .rdata (ta_rdata1)
  );

  // TILE STATISTICS
  // The engine owns both macros while it is busy, and tile_stats only ever writes them.
  logic [1:0]   ts_ce;
  logic [1:0]   ts_we;
  logic [7:0]   ts_addr0;
  logic [7:0]   ts_addr1;
  logic [127:0] ts_wdata;

  assign ts_ce = engine_busy ? engine_ts_ce : stats_ts_ce;
  assign ts_we = engine_busy ? engine_ts_we : stats_ts_ce;
  assign ts_addr0 = engine_busy ? engine_ts_addr0 : stats_ts_addr;
  assign ts_addr1 = engine_busy ? engine_ts_addr1 : stats_ts_addr;
  assign ts_wdata = engine_busy ? engine_ts_wdata : stats_ts_wdata;

  sram_256x128 TS0 (
    .clk   (clk),
    .ce    (ts_ce[0]),
    .we    (ts_we[0]),
    .addr  (ts_addr0),
    .wdata (ts_wdata),
    .rdata (ts_rdata0)
  );

  sram_256x128 TS1 (
    .clk   (clk),
    .ce    (ts_ce[1]),
    .we    (ts_we[1]),
    .addr  (ts_addr1),
    .wdata (ts_wdata),
    .rdata (ts_rdata1)
  );

  // COARSE LEVELS
  sram_256x64 CL0 (
    .clk   (clk),
    .ce    (cl_ce[0]),
    .we    (cl_we[0]),
    .addr  (cl_addr0),
    .wdata (cl_wdata0),
    .rdata (cl_rdata0)
  );

  sram_256x64 CL1 (
    .clk   (clk),
    .ce    (cl_ce[1]),
    .we    (cl_we[1]),
    .addr  (cl_addr1),
    .wdata (cl_wdata1),
    .rdata (cl_rdata1)
  );

  // GAIN GRID
  // The interpolator reads first. An engine request in the same cycle is refused and retried by the engine.
  logic [1:0] gg_ce;
  logic [1:0] gg_we;
  logic [7:0] gg_addr0;
  logic [7:0] gg_addr1;

  assign engine_gg_grant = engine_gg_req & ~interp_gg_ce;
  assign gg_ce = interp_gg_ce | engine_gg_grant;
  assign gg_we = engine_gg_we & engine_gg_grant;
  assign gg_addr0 = interp_gg_ce[0] ? interp_gg_addr0 : engine_gg_addr0;
  assign gg_addr1 = interp_gg_ce[1] ? interp_gg_addr1 : engine_gg_addr1;

  sram_256x64 GG0 (
    .clk   (clk),
    .ce    (gg_ce[0]),
    .we    (gg_we[0]),
    .addr  (gg_addr0),
    .wdata (engine_gg_wdata),
    .rdata (gg_rdata0)
  );

  sram_256x64 GG1 (
    .clk   (clk),
    .ce    (gg_ce[1]),
    .we    (gg_we[1]),
    .addr  (gg_addr1),
    .wdata (engine_gg_wdata),
    .rdata (gg_rdata1)
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
