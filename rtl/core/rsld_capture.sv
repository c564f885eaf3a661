// Sensor capture

module rsld_capture #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE
) (
  // sensor, pclk domain
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [9:0]  sensor_data,
  input  logic        sensor_hsync,
  input  logic        sensor_vsync,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  rsld_pkg::core_config_t cfg,
  output logic        bin_valid,
  output logic [11:0] bin_pixel,
  output logic [9:0]  bin_col,
  output logic [8:0]  bin_row,
  output logic [7:0]  bin_frame,
  output logic [8:0]  bin_rows,
  output logic        bin_sof,
  output logic        bin_replaced,
  output logic        bin_abort,

  // IR packets, usb domain
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  output logic        ir_valid,
  input  logic        ir_ready,
  output logic [31:0] ir_data,
  output logic        ir_last,

  output logic [15:0] lines_replaced,
  output logic        capture_synced,
  output logic [3:0][9:0] frames_ir_lost
);

  import rsld_pkg::*;

  localparam bit RANGE       = (VARIANT == VARIANT_RANGE);
  localparam int SENSOR_COLS = RANGE ? 1280 : 640;
  localparam int ROW_SHIFT   = RANGE ? 1 : 0;
  localparam int IR_WORDS    = 320;

  // binned FIFO word kinds
  localparam logic [1:0] KIND_PIXEL  = 2'd0;
  localparam logic [1:0] KIND_LAST   = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_ABORT  = 2'd3;

  // settings and control crossings

  logic [25:0] cfg_core;
  logic [25:0] cfg_pclk;
  logic        cfg_update_unused;
  logic        cfg_rest_unused;

  assign cfg_rest_unused = ^{cfg};

  assign cfg_core = {cfg.run, cfg.rows, cfg.line_pclk};

  rsld_bus_sync #(.WIDTH(26)) u_cfg_sync (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_data(cfg_core),
    .dst_clk(pclk), .dst_rst_n(pclk_rst_n), .dst_data(cfg_pclk), .dst_update(cfg_update_unused)
  );

  logic resync_core;
  logic resync_pclk;

  rsld_pulse_sync u_resync (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_pulse(resync_core),
    .dst_clk(pclk), .dst_rst_n(pclk_rst_n), .dst_pulse(resync_pclk)
  );

  logic drop_pclk;
  logic drop_core;

  rsld_pulse_sync u_drop (
    .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_pulse(drop_pclk),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_pulse(drop_core)
  );

  logic       locked;
  logic       locked_core;
  logic       alive;
  logic       alive_core;
  logic [3:0] activity;
  logic       activity_core;
  logic       lost;
  logic       lost_q;

  rsld_sync_bit u_locked_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(locked), .q(locked_core));
  rsld_sync_bit u_alive_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(alive), .q(alive_core));
  rsld_sync_bit u_activity_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(activity[3]), .q(activity_core));

  // Register the sensor pins three times more on the way to the logic, since the
  // I/O registers sit on the left edge and VSYNC alone fans out to most of the frame
  // state. The last stage drives the logic and the two before it carry the inputs
  // across the die, one register to the next. All of them move together, so the
  // capture timing only shifts by three PCLKs.
  logic [9:0] data_pass, data_near;
  logic       hsync_pass, hsync_near;
  logic       vsync_pass, vsync_near;
  logic [9:0] data_in;
  logic       hsync_in;
  logic       vsync_in;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      data_pass  <= '0;
      hsync_pass <= 1'b0;
      vsync_pass <= 1'b0;
      data_near  <= '0;
      hsync_near <= 1'b0;
      vsync_near <= 1'b0;
      data_in    <= '0;
      hsync_in   <= 1'b0;
      vsync_in   <= 1'b0;
    end else begin
      data_pass  <= sensor_data;
      hsync_pass <= sensor_hsync;
      vsync_pass <= sensor_vsync;
      data_near  <= data_pass;
      hsync_near <= hsync_pass;
      vsync_near <= vsync_pass;
      data_in    <= data_near;
      hsync_in   <= hsync_near;
      vsync_in   <= vsync_near;
    end
  end

  // frame and line timing

  logic hsync_q;
  logic vsync_q;
  logic hsync_rise;
  logic hsync_fall;
  logic vsync_rise;

  assign hsync_rise = hsync_in && !hsync_q;
  assign hsync_fall = !hsync_in && hsync_q;
  assign vsync_rise = vsync_in && !vsync_q;

  logic        frame_on;
  logic        lines_on;
  logic [7:0]  frame_count;
  logic [7:0]  frame_id;
  logic [8:0]  row_last;
  logic [9:0]  line_last;
  logic [15:0] line_period;
  logic [16:0] drop_limit;
  logic [9:0]  line_count;
  logic        line_zero;
  logic        lines_open;
  logic [16:0] since_start;
  logic        drop_due;
  logic [19:0] since_vsync;
  logic [19:0] first_offset;
  logic [20:0] first_wait;
  logic        first_due;
  logic        offset_known;
  logic        first_dropped;
  logic        first_dropped_last;
  logic        row_skip;

  // settings taken at frame start
  logic        cfg_run;
  logic [8:0]  cfg_rows;
  logic [15:0] cfg_line;
  logic [8:0]  row_last_cfg;

  assign {cfg_run, cfg_rows, cfg_line} = cfg_pclk;
  assign row_last_cfg = (cfg_rows < 9'd16) ? 9'd15 : (cfg_rows > 9'(ROWS_MAX)) ? 9'(ROWS_MAX - 1) : cfg_rows - 1'b1;
  assign line_last    = RANGE ? {row_last, 1'b1} : {1'b0, row_last};

  // The wide compares of the slot decisions are made a cycle early on the next counter
  // values and kept as flags, so every decision starts from registers. drop_due is
  // exact only while line_count is not zero and first_due only while it is zero, which
  // is where each one is used.
  logic [17:0] start_step;
  logic [16:0] start_first;         // since_vsync - first_offset, a register
  logic [19:0] since_vsync_next;
  logic [19:0] first_offset_next;
  logic [16:0] start_drop;
  logic        learn_offset;
  logic        frame_first;
  logic        frame_learned;
  logic [20:0] wait_kept;
  logic [20:0] wait_learned;
  logic [20:0] first_wait_now;

  // Start the count in the first cycle of a frame from a value prepared for either
  // outcome of the offset learning. It turns negative in the cycle in which since_vsync
  // reaches first_offset + line_period / 2.
  assign first_wait_now = !frame_first ? first_wait : frame_learned ? wait_learned : wait_kept;
  assign first_due      = first_wait_now[20];

  // line slots, real or passed without a line start
  logic slot_real;
  logic slot_dropped;
  logic slot_first_dropped;
  logic slot_any;
  logic slot_new_row;
  logic [9:0] slot_line;
  logic [8:0] slot_row;

  assign slot_line = line_count;
  assign slot_row  = 9'(line_count >> ROW_SHIFT);

  always_comb begin
    slot_real          = lines_on && hsync_rise && lines_open;
    slot_first_dropped = lines_on && !slot_real && line_zero && offset_known && first_due;
    slot_dropped       = lines_on && !slot_real && lines_open
                         && ((!line_zero && drop_due) || slot_first_dropped);
    slot_any           = slot_real || slot_dropped;
    slot_new_row       = RANGE ? !line_count[0] : 1'b1;
  end

  // attributes of the current line
  logic       line_bin;
  logic       line_odd;
  logic [8:0] line_row;
  logic [9:0] line_index;

  // pixel counter
  logic [10:0] pixel_count;
  logic [10:0] pixel_index;
  logic        pixel_valid;

  assign pixel_index = hsync_rise ? 11'd0 : pixel_count;
  assign pixel_valid = hsync_in && (pixel_index < 11'(SENSOR_COLS));

  // cut and replay requests
  logic cut;
  logic abort_pending;
  logic marker_pending;
  logic marker_run;
  logic replay_start;
  logic replay_active;
  logic emit_clash;
  logic emit_lost;
  logic emit_last_sent;
  logic short_line;
  logic bin_room;

  assign short_line = hsync_fall && line_bin && (pixel_count < 11'(SENSOR_COLS));
  assign cut = frame_on && (vsync_rise || resync_pclk || short_line || emit_clash || emit_lost);
  assign replay_start = slot_dropped && (slot_new_row || !row_skip);

  // next values of the line timers
  assign start_step   = 18'(since_start) + 18'd1;
  assign since_vsync_next  = vsync_rise ? 20'd1 : (since_vsync != '1) ? since_vsync + 1'b1 : since_vsync;
  assign first_offset_next = learn_offset ? since_vsync : first_offset;
  assign start_drop   = since_start - 17'(line_period);
  assign learn_offset = slot_real && line_zero;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      hsync_q            <= 1'b0;
      vsync_q            <= 1'b0;
      locked             <= 1'b0;
      alive              <= 1'b0;
      activity           <= '0;
      frame_on           <= 1'b0;
      lines_on           <= 1'b0;
      frame_count        <= '0;
      frame_id           <= '0;
      row_last           <= 9'd15;
      line_period        <= 16'd1640;
      drop_limit         <= 17'd2460;
      line_count         <= '0;
      line_zero          <= 1'b1;
      lines_open         <= 1'b1;
      since_start        <= '0;
      drop_due           <= 1'b0;
      since_vsync        <= '0;
      first_offset       <= '0;
      start_first        <= '0;
      first_wait         <= 21'd819;  // 1640 / 2 - 1 at since_vsync 0
      frame_first        <= 1'b0;
      frame_learned      <= 1'b0;
      wait_kept          <= '0;
      wait_learned       <= '0;
      offset_known       <= 1'b0;
      first_dropped      <= 1'b0;
      first_dropped_last <= 1'b0;
      row_skip           <= 1'b0;
      line_bin           <= 1'b0;
      line_odd           <= 1'b0;
      line_row           <= '0;
      line_index         <= '0;
      pixel_count        <= '0;
      abort_pending      <= 1'b0;
      marker_pending     <= 1'b0;
      marker_run         <= 1'b0;
      drop_pclk          <= 1'b0;
    end else begin
      hsync_q  <= hsync_in;
      vsync_q  <= vsync_in;
      alive    <= 1'b1;
      activity <= activity + 1'b1;
      drop_pclk <= 1'b0;

      // count pixels of the line
      if (hsync_rise)                            pixel_count <= 11'd1;
      else if (hsync_in && pixel_count != '1)    pixel_count <= pixel_count + 1'b1;

      // time since the last line slot and since VSYNC
      if (since_start != '1) since_start <= start_step[16:0];
      if (since_vsync != '1) since_vsync <= since_vsync + 1'b1;
      drop_due <= (start_step >= 18'(drop_limit));

      // The difference is formed from the next values of both counters, so the
      // first dropped slot starts from a register.
      start_first <= 17'(since_vsync_next - first_offset_next);

      // count down to the first line slot
      first_wait    <= first_due ? first_wait_now : first_wait_now - 1'b1;
      frame_first   <= vsync_rise;
      frame_learned <= vsync_rise && learn_offset;
      wait_kept     <= {1'b0, first_offset + 20'(cfg_line >> 1)} - 21'd2;
      wait_learned  <= {1'b0, since_vsync + 20'(cfg_line >> 1)} - 21'd2;

      // end of line
      if (hsync_fall) line_bin <= 1'b0;

      // line slots
      if (slot_any) begin
        line_count <= line_count + 1'b1;
        line_zero  <= 1'b0;
        lines_open <= (line_count != line_last);
        line_index <= slot_line;
        if (slot_new_row) row_skip <= 1'b0;
      end

      if (slot_real) begin
        since_start <= 17'd1;
        drop_due    <= (drop_limit <= 17'd1);
        line_bin    <= !(row_skip && !slot_new_row);
        line_odd    <= RANGE ? slot_line[0] : 1'b0;
        line_row    <= slot_row;
      end

      // learn where line 0 sits after VSYNC
      if (learn_offset) begin
        first_offset <= since_vsync;
        offset_known <= 1'b1;
      end

      if (slot_dropped) begin
        drop_pclk <= 1'b1;
        if (replay_start) row_skip <= 1'b1;
        if (slot_first_dropped) begin
          since_start   <= start_first;
          drop_due      <= (start_first >= drop_limit);
          first_dropped <= 1'b1;
        end else begin
          since_start <= start_drop;
          drop_due    <= (start_drop >= drop_limit);
        end
      end

      // Finish the binned frame at its last pixel, and the line slots once that pixel is
      // sent and the last slot has passed. A replayed last row can end the binned frame
      // before the last sensor line starts, and that line still owes its IR_ROW.
      if (emit_last_sent) frame_on <= 1'b0;
      if ((emit_last_sent || !frame_on) && !lines_open) lines_on <= 1'b0;

      // send control words first
      if (abort_pending) begin
        if (bin_room) abort_pending <= 1'b0;
      end else if (marker_pending && bin_room) begin
        marker_pending <= 1'b0;
      end

      // cut the frame
      if (cut) begin
        frame_on      <= 1'b0;
        lines_on      <= 1'b0;
        line_bin      <= 1'b0;
        abort_pending <= 1'b1;
      end

      // lose lock until the next VSYNC
      if (resync_pclk) begin
        locked   <= 1'b0;
        lines_on <= 1'b0;
      end

      // frame start
      if (vsync_rise) begin
        locked       <= 1'b1;
        frame_count  <= frame_count + 1'b1;
        frame_id     <= frame_count;
        frame_on     <= cfg_run;
        lines_on     <= cfg_run;
        marker_pending <= 1'b1;
        marker_run   <= cfg_run;
        row_last     <= row_last_cfg;
        line_period  <= cfg_line;
        drop_limit   <= 17'(cfg_line) + 17'(cfg_line >> 1);
        line_count   <= '0;
        line_zero    <= 1'b1;
        lines_open   <= 1'b1;
        since_vsync  <= 20'd1;
        row_skip     <= 1'b0;
        line_bin     <= 1'b0;
        first_dropped      <= 1'b0;
        first_dropped_last <= first_dropped;

        // Forget the learned VSYNC offset after two frames in a row that lost line 0,
        // because a longer vertical blanking looks exactly like that.
        if (first_dropped && first_dropped_last) offset_known <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // check the slot decisions against the full-width compares
  logic [9:0] lines_needed;

  assign lines_needed = line_last + 1'b1;

  always_ff @(posedge pclk) begin
    if (pclk_rst_n) begin
      if (slot_real != (lines_on && hsync_rise && (line_count < lines_needed)))
        $fatal(1, "capture: early line-count compare is stale");
      if (start_first != 17'(since_vsync - first_offset))
        $fatal(1, "capture: registered VSYNC-offset difference is stale");
      if (slot_first_dropped != (lines_on && !slot_real && (line_count == '0) && offset_known
                                 && (since_vsync >= first_offset + 20'(line_period >> 1))))
        $fatal(1, "capture: early VSYNC-offset compare is stale");
      if (slot_dropped != (lines_on && !slot_real && (line_count < lines_needed)
                           && (((line_count != '0) && (since_start >= drop_limit)) || slot_first_dropped)))
        $fatal(1, "capture: early drop compare is stale");
    end
  end
`endif

  // pixel stage

  logic        stage_valid;
  logic [10:0] stage_index;
  logic [9:0]  stage_data;
  logic        stage_bin;
  logic        stage_odd;
  logic [8:0]  stage_row;
  logic        stage_first;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      stage_valid <= 1'b0;
      stage_index <= '0;
      stage_data  <= '0;
      stage_bin   <= 1'b0;
      stage_odd   <= 1'b0;
      stage_row   <= '0;
      stage_first <= 1'b0;
    end else begin
      stage_valid <= pixel_valid;
      stage_index <= pixel_index;
      stage_data  <= data_in;
      stage_bin   <= (slot_real ? !(row_skip && !slot_new_row) : line_bin) && frame_on && !cut;
      stage_odd   <= slot_real ? (RANGE ? slot_line[0] : 1'b0) : line_odd;
      stage_row   <= slot_real ? slot_row : line_row;
      stage_first <= slot_real && !cut;
    end
  end

  // binning

  logic        emit_valid;
  logic [11:0] emit_pixel;
  logic [9:0]  emit_col;
  logic [8:0]  emit_row;
  logic        emit_replaced;

  logic        live_valid;
  logic [11:0] live_pixel;
  logic [9:0]  live_col;
  logic [8:0]  live_row;

  if (RANGE) begin : g_range_bin
    logic [10:0] pair_memory [640];
    logic [10:0] pair_q;
    logic [9:0]  first_pixel;
    logic [10:0] pair_sum;

    assign pair_sum = 11'(first_pixel) + 11'(stage_data);

    // store pair sums of even lines
    always_ff @(posedge pclk) begin
      if (stage_valid && stage_bin && stage_odd && !stage_index[0])
        pair_q <= pair_memory[stage_index[10:1]];
      if (stage_valid && stage_bin && !stage_odd && stage_index[0])
        pair_memory[stage_index[10:1]] <= pair_sum;
    end

    always_ff @(posedge pclk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        first_pixel <= '0;
        live_valid  <= 1'b0;
        live_pixel  <= '0;
        live_col    <= '0;
        live_row    <= '0;
      end else begin
        if (stage_valid && !stage_index[0]) first_pixel <= stage_data;
        live_valid <= stage_valid && stage_bin && stage_odd && stage_index[0] && !cut;
        live_pixel <= 12'(pair_q) + 12'(pair_sum);
        live_col   <= stage_index[10:1];
        live_row   <= stage_row;
      end
    end
  end else begin : g_fast_bin
    always_ff @(posedge pclk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        live_valid <= 1'b0;
        live_pixel <= '0;
        live_col   <= '0;
        live_row   <= '0;
      end else begin
        live_valid <= stage_valid && stage_bin && !cut;
        live_pixel <= {stage_data, 2'b00};
        live_col   <= stage_index[9:0];
        live_row   <= stage_row;
      end
    end
  end

  // replacement rows

  logic [11:0] previous_memory [640];
  logic [11:0] previous_q;
  logic [9:0]  replay_col;
  logic [8:0]  replay_row;
  logic        replay_read;
  logic        replay_fetch;
  logic [9:0]  replay_fetch_col;
  logic [8:0]  replay_fetch_row;
  logic        replay_out;
  logic [9:0]  replay_out_col;
  logic [8:0]  replay_out_row;
  logic [11:0] replay_out_pixel;

  assign replay_read = replay_active && !cut;

  always_ff @(posedge pclk) begin
    if (replay_read) previous_q <= previous_memory[replay_col];
    if (emit_valid)  previous_memory[emit_col] <= emit_pixel;
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      replay_active    <= 1'b0;
      replay_col       <= '0;
      replay_row       <= '0;
      replay_fetch     <= 1'b0;
      replay_fetch_col <= '0;
      replay_fetch_row <= '0;
      replay_out       <= 1'b0;
      replay_out_col   <= '0;
      replay_out_row   <= '0;
      replay_out_pixel <= '0;
    end else begin
      replay_fetch     <= replay_read;
      replay_fetch_col <= replay_col;
      replay_fetch_row <= replay_row;

      // register the block RAM output
      replay_out       <= replay_fetch && !cut;
      replay_out_col   <= replay_fetch_col;
      replay_out_row   <= replay_fetch_row;
      replay_out_pixel <= (replay_fetch_row == '0) ? 12'd0 : previous_q;

      if (replay_read) begin
        replay_col <= replay_col + 1'b1;
        if (replay_col == 10'd639) replay_active <= 1'b0;
      end

      if (cut) replay_active <= 1'b0;

      if (replay_start && !cut) begin
        replay_active <= 1'b1;
        replay_col    <= '0;
        replay_row    <= slot_row;
      end
    end
  end

  // merge live and replayed pixels
  always_comb begin
    emit_clash    = live_valid && replay_out;
    emit_valid    = (live_valid || replay_out) && frame_on;
    emit_replaced = replay_out;
    if (replay_out) begin
      emit_pixel = replay_out_pixel;
      emit_col   = replay_out_col;
      emit_row   = replay_out_row;
    end else begin
      emit_pixel = live_pixel;
      emit_col   = live_col;
      emit_row   = live_row;
    end
  end

  // binned FIFO

  logic        fifo_wr_valid;
  logic [33:0] fifo_wr_data;
  logic [9:0]  fifo_wr_free;
  logic        fifo_wr_ready_unused;
  logic        fifo_free_unused;

  assign fifo_free_unused = ^{fifo_wr_free[1:0]};
  logic        emit_is_last;

  assign emit_is_last = (emit_row == row_last) && (emit_col == 10'd639);

  // Decide on room from last cycle's free count, so that a cut never waits on the pointer
  // arithmetic. Four words cover the two writes still in flight.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) bin_room <= 1'b0;
    else             bin_room <= (fifo_wr_free[9:2] != '0);
  end

  logic        word_valid;
  logic [33:0] word_data;

  always_comb begin
    word_valid     = 1'b0;
    word_data      = '0;
    emit_lost      = 1'b0;
    emit_last_sent = 1'b0;
    if (abort_pending) begin
      word_valid = bin_room;
      word_data  = {KIND_ABORT, 32'd0};
      emit_lost  = emit_valid;
    end else if (marker_pending) begin
      word_valid = bin_room;
      word_data  = {KIND_MARKER, 14'd0, row_last, marker_run, frame_id};
      emit_lost  = emit_valid;
    end else if (emit_valid && !emit_clash) begin
      word_valid     = bin_room;
      word_data      = {emit_is_last ? KIND_LAST : KIND_PIXEL, emit_replaced, emit_row, emit_col, emit_pixel};
      emit_lost      = !bin_room;
      emit_last_sent = bin_room && emit_is_last;
    end
  end

  // write the FIFO from a register
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      fifo_wr_valid <= 1'b0;
      fifo_wr_data  <= '0;
    end else begin
      fifo_wr_valid <= word_valid;
      fifo_wr_data  <= word_data;
    end
  end

  logic        fifo_rd_valid;
  logic [33:0] fifo_rd_data;
  logic [9:0]  fifo_rd_count_unused;

  rsld_async_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) u_bin_fifo (
    .wr_clk(pclk), .wr_rst_n(pclk_rst_n),
    .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready_unused), .wr_data(fifo_wr_data),
    .wr_free(fifo_wr_free),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n),
    .rd_valid(fifo_rd_valid), .rd_ready(1'b1), .rd_data(fifo_rd_data),
    .rd_count(fifo_rd_count_unused)
  );

  // IR packets

  if (RANGE) begin : g_ir
    logic        ir_wr_valid;
    logic        ir_wr_ready;
    logic [32:0] ir_wr_data;
    logic        ir_word_valid;
    logic        ir_word_counted;
    logic        ir_word_vsync;
    logic        ir_write_failed;
    logic [32:0] ir_word_data;
    logic [11:0] ir_wr_free;
    logic [11:0] ir_rd_count_unused;
    logic [32:0] ir_rd_data;

    logic        packet_open;
    logic        frame_drop;
    logic        closing;
    logic [8:0]  word_count;
    logic [23:0] word_low;
    logic        header_now;
    logic        word_now;
    logic        close_now;
    logic        cut_line;
    logic [31:0] header_word;
    logic [31:0] data_word;
    logic [31:0] close_word;

    // A cut in the cycle of a line's first pixel still sends the line's header, and the
    // packet then closes at once, because that pixel belongs to the line.
    assign header_now  = stage_valid && stage_first && lines_on && !frame_drop;

    // Judge the room one cycle early and against 384 free words rather than 321, which
    // needs no comparator after the FIFO's own pointer arithmetic. The FIFO holds
    // several lines because the bridge can take a whole depth row first.
    logic ir_room;
    logic ir_free_unused;

    assign ir_free_unused = ^{ir_wr_free[6:0]};

    always_ff @(posedge pclk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) ir_room <= 1'b0;
      else             ir_room <= |ir_wr_free[11:9] || (ir_wr_free[8] && ir_wr_free[7]);
    end
    assign word_now    = stage_valid && packet_open && !closing && (stage_index[1:0] == 2'd3);
    assign close_now   = packet_open && closing;
    assign cut_line    = (hsync_fall && pixel_count < 11'(SENSOR_COLS)) || resync_pclk || vsync_rise;
    assign header_word = {PKT_IR_ROW, frame_id, 6'd0, line_index};
    assign data_word   = {stage_data[9:2], word_low};

    // keep the pixels of a part word, which sit at the top of word_low
    always_comb begin
      case (stage_index[1:0])
        2'd1:    close_word = {24'd0, word_low[23:16]};
        2'd2:    close_word = {16'd0, word_low[23:8]};
        2'd3:    close_word = {8'd0, word_low};
        default: close_word = '0;
      endcase
    end

    always_comb begin
      ir_word_valid = 1'b0;
      ir_word_data  = '0;
      if (header_now && ir_room) begin
        ir_word_valid = 1'b1;
        ir_word_data  = {1'b0, header_word};
      end else if (word_now) begin
        ir_word_valid = 1'b1;
        ir_word_data  = {word_count == 9'(IR_WORDS - 1), data_word};
      end else if (close_now) begin
        ir_word_valid = 1'b1;
        ir_word_data  = {1'b1, close_word};
      end
    end

    // Write the FIFO from a register to keep the VSYNC decode off the memory inputs.
    // The FIFO can only refuse a packet word when its read side restarts, and that is
    // now seen a cycle after the word was counted. The packet then ends there, the word
    // counted in the meantime is dropped, and a VSYNC in either cycle still clears
    // frame_drop, so the FIFO gets the same words as with an unregistered write.
    assign ir_write_failed = ir_wr_valid && ir_word_counted && !ir_wr_ready;

    always_ff @(posedge pclk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        ir_wr_valid     <= 1'b0;
        ir_wr_data      <= '0;
        ir_word_counted <= 1'b0;
        ir_word_vsync   <= 1'b0;
      end else begin
        ir_wr_valid     <= ir_word_valid && !ir_write_failed;
        ir_wr_data      <= ir_word_data;
        ir_word_counted <= (word_now || close_now) && packet_open && !ir_write_failed;
        ir_word_vsync   <= vsync_rise;
      end
    end

    always_ff @(posedge pclk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        packet_open <= 1'b0;
        frame_drop  <= 1'b0;
        closing     <= 1'b0;
        word_count  <= '0;
        word_low    <= '0;
      end else begin
        if (stage_valid) word_low <= {stage_data[9:2], word_low[23:8]};

        // open a packet only when all of it fits
        if (header_now) begin
          if (ir_room) begin
            packet_open <= 1'b1;
            word_count  <= '0;
          end else begin
            frame_drop <= 1'b1;
          end
        end

        if (word_now) begin
          word_count <= word_count + 1'b1;
          if (word_count == 9'(IR_WORDS - 1)) packet_open <= 1'b0;
        end

        // Close a line that ended early or was cut with one word that holds its last pixels
        // and carries the last flag early. The usb side fills the rest of the packet with
        // zeros, so the next line can open its own packet in the following cycle however soon
        // it starts.
        closing <= (packet_open || (header_now && ir_room)) && !close_now && (closing || cut_line);
        if (close_now) packet_open <= 1'b0;

        // a packet word that found the FIFO closed ends the packet and the IR frame
        if (ir_write_failed) begin
          packet_open <= 1'b0;
          if (!ir_word_vsync) frame_drop <= 1'b1;
        end

        if (vsync_rise) frame_drop <= 1'b0;
      end
    end

    // count the IR_ROW packets of this frame that the FIFO refused
    logic       line_refused;
    logic       packet_failed;
    logic [9:0] refused_count;
    logic [9:0] failed_count;
    logic [9:0] lost_count;

    assign line_refused  = stage_valid && stage_first && lines_on && (frame_drop || !ir_room);
    assign packet_failed = ir_write_failed && !ir_word_vsync;

    // Count the two causes apart and add the counts afterwards, which keeps the adder
    // off the path from the cut decision. The sum steps exactly as one shared count would.
    always_ff @(posedge pclk or negedge pclk_rst_n) begin
      if (!pclk_rst_n) begin
        refused_count <= '0;
        failed_count  <= '0;
      end else if (vsync_rise) begin
        refused_count <= '0;
        failed_count  <= '0;
      end else begin
        if (line_refused)  refused_count <= refused_count + 1'b1;
        if (packet_failed) failed_count  <= failed_count + 1'b1;
      end
    end

    assign lost_count = refused_count + failed_count;

    // Send the count with the low bits of its frame number. The counts and the frame number
    // change in the same cycle at VSYNC, so a snapshot never pairs a count with the wrong
    // frame. The core keeps an entry for each of the last four frames, because a frame's
    // FRAME_END can leave after the next frame has started.
    logic [11:0] lost_core;
    logic        lost_update_unused;

    rsld_bus_sync #(.WIDTH(12)) u_ir_lost_sync (
      .src_clk(pclk), .src_rst_n(pclk_rst_n), .src_data({frame_id[1:0], lost_count}),
      .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_data(lost_core), .dst_update(lost_update_unused)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) frames_ir_lost <= '0;
      else             frames_ir_lost[lost_core[11:10]] <= lost_core[9:0];
    end

    logic ir_rd_valid;
    logic ir_rd_ready;

    rsld_async_fifo #(.WIDTH(33), .DEPTH_LOG2(11)) u_ir_fifo (
      .wr_clk(pclk), .wr_rst_n(pclk_rst_n),
      .wr_valid(ir_wr_valid), .wr_ready(ir_wr_ready), .wr_data(ir_wr_data),
      .wr_free(ir_wr_free),
      .rd_clk(usb_clk), .rd_rst_n(usb_rst_n),
      .rd_valid(ir_rd_valid), .rd_ready(ir_rd_ready), .rd_data(ir_rd_data),
      .rd_count(ir_rd_count_unused)
    );

    // Complete a packet with zero words on the usb side after a cut word, after a pclk
    // reset empties the FIFO part way through a packet, and after a clock loss once the
    // FIFO has run dry, so that the bridge never waits on a packet cut short.
    logic       alive_usb;
    logic       lost_usb;
    logic       usb_padding;
    logic       usb_skip;
    logic [8:0] usb_word;
    logic       usb_in_packet;
    logic       usb_at_end;
    logic       usb_complete;

    rsld_sync_bit u_alive_usb_sync (
      .clk(usb_clk), .rst_n(usb_rst_n), .d(alive), .q(alive_usb));
    rsld_sync_bit u_lost_usb_sync (
      .clk(usb_clk), .rst_n(usb_rst_n), .d(lost_q), .q(lost_usb));

    // Take no FIFO word while pclk is in reset, since the FIFO is being flushed.
    assign usb_in_packet = (usb_word != '0);
    assign usb_at_end    = (usb_word == 9'(IR_WORDS));
    assign usb_complete  = usb_in_packet && !usb_padding && (!alive_usb || (lost_usb && !ir_rd_valid));
    assign ir_valid      = usb_padding || (ir_rd_valid && alive_usb && !usb_skip);
    assign ir_data       = usb_padding ? 32'd0 : ir_rd_data[31:0];
    assign ir_last       = usb_at_end;
    assign ir_rd_ready   = usb_skip || (ir_ready && alive_usb && !usb_padding);

    always_ff @(posedge usb_clk or negedge usb_rst_n) begin
      if (!usb_rst_n) begin
        usb_padding <= 1'b0;
        usb_skip    <= 1'b0;
        usb_word    <= '0;
      end else begin
        // count words after the header
        if (ir_valid && ir_ready) usb_word <= usb_at_end ? 9'd0 : usb_word + 1'b1;

        if (ir_valid && ir_ready && usb_at_end) usb_padding <= 1'b0;
        else if (ir_valid && ir_ready && ir_rd_data[32] && !usb_padding) usb_padding <= 1'b1;
        else if (usb_complete) usb_padding <= 1'b1;

        // A packet completed on a clock loss still owes its remaining words and its closing
        // word, which pclk writes when its clock returns. Drop them up to that closing word.
        if (!alive_usb)                                  usb_skip <= 1'b0;
        else if (usb_complete)                           usb_skip <= 1'b1;
        else if (usb_skip && ir_rd_valid && ir_rd_data[32]) usb_skip <= 1'b0;
      end
    end

`ifndef SYNTHESIS
    // check the packet framing on both sides of the FIFO
    always_ff @(posedge pclk) begin
      if (pclk_rst_n && header_now && packet_open)
        $fatal(1, "capture: IR_ROW header while a packet is open");
    end

    always_ff @(posedge usb_clk) begin
      if (usb_rst_n && !usb_padding && ir_valid && ir_ready) begin
        if (!usb_in_packet && (ir_rd_data[32] || ir_rd_data[31:24] != PKT_IR_ROW))
          $fatal(1, "capture: IR word %09h taken in the place of a header", ir_rd_data);
        if (usb_at_end && !ir_rd_data[32])
          $fatal(1, "capture: IR packet without its last flag");
      end
    end
`endif
  end else begin : g_no_ir
    logic ir_side_unused;

    assign ir_side_unused = ^{usb_clk, usb_rst_n, ir_ready, line_index, stage_odd, stage_first, stage_index[10]};
    assign ir_valid       = 1'b0;
    assign ir_data        = '0;
    assign ir_last        = 1'b0;
    assign frames_ir_lost = '0;
  end

  // stream decode and clock loss

  logic       activity_seen;
  logic [7:0] idle_count;
  logic       alive_q;
  logic       in_frame;
  logic       waiting;
  logic       loss_event;
  logic [1:0] word_kind;

  assign lost       = (idle_count == '1);
  assign loss_event = (lost && !lost_q) || (!alive_core && alive_q);
  assign resync_core = lost && !lost_q;
  assign word_kind  = fifo_rd_data[33:32];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      activity_seen  <= 1'b0;
      idle_count     <= '0;
      lost_q         <= 1'b0;
      alive_q        <= 1'b0;
      in_frame       <= 1'b0;
      waiting        <= 1'b1;
      bin_valid      <= 1'b0;
      bin_pixel      <= '0;
      bin_col        <= '0;
      bin_row        <= '0;
      bin_frame      <= '0;
      bin_rows       <= 9'd16;
      bin_sof        <= 1'b0;
      bin_replaced   <= 1'b0;
      bin_abort      <= 1'b0;
      lines_replaced <= '0;
      capture_synced <= 1'b0;
    end else begin
      activity_seen <= activity_core;
      lost_q        <= lost;
      alive_q       <= alive_core;
      bin_valid     <= 1'b0;
      bin_sof       <= 1'b0;
      bin_abort     <= 1'b0;

      // watch PCLK through a slow toggle
      if (activity_core != activity_seen) idle_count <= '0;
      else if (!lost)                     idle_count <= idle_count + 1'b1;

      if (drop_core) lines_replaced <= lines_replaced + 1'b1;

      if (loss_event) begin
        if (in_frame) bin_abort <= 1'b1;
        in_frame <= 1'b0;
        waiting  <= 1'b1;
      end else if (fifo_rd_valid) begin
        case (word_kind)
          KIND_MARKER: begin
            waiting   <= 1'b0;
            in_frame  <= fifo_rd_data[8];
            bin_frame <= fifo_rd_data[7:0];
            bin_rows  <= fifo_rd_data[17:9] + 1'b1;
          end
          KIND_ABORT: begin
            if (in_frame) bin_abort <= 1'b1;
            in_frame <= 1'b0;
          end
          default: begin
            if (in_frame) begin
              bin_valid    <= 1'b1;
              bin_pixel    <= fifo_rd_data[11:0];
              bin_col      <= fifo_rd_data[21:12];
              bin_row      <= fifo_rd_data[30:22];
              bin_replaced <= fifo_rd_data[31];
              bin_sof      <= (fifo_rd_data[30:12] == '0);
              if (word_kind == KIND_LAST) in_frame <= 1'b0;
            end
          end
        endcase
      end

      capture_synced <= locked_core && alive_core && !lost && !waiting;
    end
  end

endmodule
