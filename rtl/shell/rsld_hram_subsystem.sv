// HyperRAM subsystem and reference loader

module rsld_hram_subsystem #(
  parameter int RESET_WAIT     = 7500,
  parameter int TRAINING_READS = 16
) (
  input  logic        osc_clk,
  input  logic        hram_arst_n,
  // The lock is an asynchronous reset here and a synchronized level in the PHY sequencer.
  /* verilator lint_off SYNCASYNCNET */
  output logic        hram_pll_lock,
  /* verilator lint_on SYNCASYNCNET */

  output logic        hram_ck_p,
  output logic        hram_ck_n,
  output logic        hram_cs_n,
  output logic        hram_reset_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq,

  output logic        flash_cs_n,
  output logic        flash_cclk,
  inout  wire  [3:0]  flash_dq,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        reload,
  input  logic [23:0] flash_base,
  output logic        ref_loaded,
  output logic        ref_crc_error,
  output logic        ref_header_error,
  output logic        loader_busy,
  output logic        read_training_error,
  output logic [18:0] hram_read,
  input  logic        spi_start,
  input  logic        spi_keep_cs,
  input  logic [7:0]  spi_tx,
  output logic [7:0]  spi_rx,
  output logic        spi_busy,
  output logic        spi_refused,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ref_req_valid,
  output logic        ref_req_ready,
  input  logic [8:0]  ref_req_row,
  output logic        ref_rsp_valid,
  output logic [31:0] ref_rsp_data,
  output logic [8:0]  ref_rsp_row,
  output logic        ref_rsp_last,
  output logic        ref_abort
);

  localparam int BURST_BEATS     = 128;
  localparam int BURSTS_PER_ROW  = 5;

  // The training burst sits after the last row of the largest reference.
  localparam logic [21:0] TRAINING_ADDRESS = 22'(480 * 1280);
  localparam int          SETTLE_CYCLES    = 8;

  logic sclk;
  logic hram_rst_n;
  logic phy_ready, phy_ready_sync;
  logic controller_ready;

  logic [3:0]  phy_cs_n;
  logic [1:0]  phy_ck_enable;
  logic [31:0] phy_dq_out;
  logic        phy_dq_drive;
  logic [3:0]  phy_rwds_out;
  logic        phy_rwds_drive;
  logic        phy_read_window;
  logic [2:0]  phy_read_select;
  logic        phy_dqs_pause;
  logic        phy_dll_update_n;
  logic        phy_burst_detect;
  logic        phy_device_reset_n;
  logic        phy_rd_valid;
  logic [31:0] phy_rd_data;

  rsld_hram_phy u_phy (
    .osc_clk, .arst_n(hram_arst_n), .pll_lock(hram_pll_lock), .sclk, .phy_ready,
    .cs_n(phy_cs_n), .ck_enable(phy_ck_enable), .dq_out(phy_dq_out), .dq_drive(phy_dq_drive),
    .rwds_out(phy_rwds_out), .rwds_drive(phy_rwds_drive), .read_window(phy_read_window),
    .read_select(phy_read_select), .dqs_pause(phy_dqs_pause), .dll_update_n(phy_dll_update_n),
    .burst_detect(phy_burst_detect), .rd_valid(phy_rd_valid), .rd_data(phy_rd_data),
    .device_reset_n(phy_device_reset_n),
    .hram_ck_p, .hram_ck_n, .hram_cs_n, .hram_reset_n, .hram_rwds, .hram_dq
  );

  // hram reset, also on PLL unlock
  // The request and the lock have their own synchronizers so that either one asserts the
  // reset by itself, even when the other is already low.
  logic request_rst_n, lock_rst_n;

  rsld_reset_sync u_hram_reset (.clk(sclk), .arst_n(hram_arst_n), .rst_n(request_rst_n));
  rsld_reset_sync u_lock_reset (.clk(sclk), .arst_n(hram_pll_lock), .rst_n(lock_rst_n));

  assign hram_rst_n = request_rst_n && lock_rst_n;
  rsld_sync_bit u_phy_ready (.clk(sclk), .rst_n(hram_rst_n), .d(phy_ready), .q(phy_ready_sync));

  // Crossings, with the FIFO levels that are not needed left open
  /* verilator lint_off PINCONNECTEMPTY */
  logic        request_valid, request_ready;
  logic [8:0]  request_row;
  logic        response_push, response_ready;
  logic [41:0] response_word, response_out;
  logic        load_valid, load_ready, load_pull;
  logic [53:0] load_word, load_out;
  logic [8:0]  load_count;
  logic        hram_up, hram_up_level, hram_up_ctrl, hram_up_core, hram_up_core_seen;
  logic        trained, training_failed;
  logic [2:0]  done_tag, done_tag_ctrl;

  // The row port must close the moment the hram side resets, not two core
  // cycles later through the FIFO's own handshake, or a row taken in between
  // is lost. Its write side therefore also takes the hram reset.
  logic request_write_rst_n;

  rsld_reset_sync u_request_reset (
    .clk(core_clk), .arst_n(core_rst_n && hram_rst_n), .rst_n(request_write_rst_n)
  );

  rsld_async_fifo #(.WIDTH(9), .DEPTH_LOG2(2)) u_request_fifo (
    .wr_clk(core_clk), .wr_rst_n(request_write_rst_n), .wr_valid(ref_req_valid), .wr_ready(ref_req_ready),
    .wr_data(ref_req_row), .wr_free(),
    .rd_clk(sclk), .rd_rst_n(hram_rst_n), .rd_valid(request_valid), .rd_ready(request_ready),
    .rd_data(request_row), .rd_count()
  );

  rsld_async_fifo #(.WIDTH(42), .DEPTH_LOG2(5)) u_response_fifo (
    .wr_clk(sclk), .wr_rst_n(hram_rst_n), .wr_valid(response_push), .wr_ready(response_ready),
    .wr_data(response_word), .wr_free(),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(ref_rsp_valid), .rd_ready(1'b1),
    .rd_data(response_out), .rd_count()
  );

  assign {ref_rsp_last, ref_rsp_row, ref_rsp_data} = response_out;

  rsld_async_fifo #(.WIDTH(54), .DEPTH_LOG2(8)) u_load_fifo (
    .wr_clk(ctrl_clk), .wr_rst_n(ctrl_rst_n), .wr_valid(load_valid), .wr_ready(load_ready),
    .wr_data(load_word), .wr_free(),
    .rd_clk(sclk), .rd_rst_n(hram_rst_n), .rd_valid(), .rd_ready(load_pull),
    .rd_data(load_out), .rd_count(load_count)
  );

  // Send HyperRAM up from a register, because the controller's state decode
  // behind it can pass through a reset state for a moment as several state bits change
  always_ff @(posedge sclk or negedge hram_rst_n) begin
    if (!hram_rst_n) hram_up_level <= 1'b0;
    else             hram_up_level <= hram_up;
  end

  rsld_sync_bit u_up_ctrl (.clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(hram_up_level), .q(hram_up_ctrl));
  rsld_sync_bit u_training_ctrl (
    .clk(ctrl_clk), .rst_n(ctrl_rst_n), .d(training_failed), .q(read_training_error)
  );
  rsld_sync_bit u_up_core (.clk(core_clk), .rst_n(core_rst_n), .d(hram_up_level), .q(hram_up_core));

  rsld_bus_sync #(.WIDTH(3)) u_done_tag (
    .src_clk(sclk), .src_rst_n(hram_rst_n), .src_data(done_tag),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_data(done_tag_ctrl), .dst_update()
  );

  logic [15:0] missed_bursts;

  rsld_bus_sync #(.WIDTH(19)) u_read_sync (
    .src_clk(sclk), .src_rst_n(hram_rst_n), .src_data({phy_read_select, missed_bursts}),
    .dst_clk(ctrl_clk), .dst_rst_n(ctrl_rst_n), .dst_data(hram_read), .dst_update()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Abort outstanding rows when the hram domain drops
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hram_up_core_seen <= 1'b0;
      ref_abort         <= 1'b0;
    end else begin
      hram_up_core_seen <= hram_up_core;
      ref_abort         <= hram_up_core_seen && !hram_up_core;
    end
  end

  // Read pulse training
  // Write one burst of a known pattern, read it TRAINING_READS times at each READCLKSEL setting,
  // and keep the middle of the first run of settings where every read had BURSTDET, all beats
  // and the right data. A training without a passing setting runs once more before it fails.
  // The controller moves READCLKSEL under PAUSE before the next burst.
  typedef enum logic [2:0] {
    T_WRITE, T_READ, T_WAIT, T_SETTLE, T_PICK, T_DONE, T_FAILED
  } training_t;

  localparam int RW = $clog2(TRAINING_READS + 1);

  training_t   training;
  logic [2:0]  read_select;
  logic [RW-1:0] training_count;
  logic [7:0]  passing;
  logic        read_good;
  logic [6:0]  training_beat;
  logic [6:0]  pattern_beat;
  logic [3:0]  settle_count;
  logic [2:0]  run_first, run_last;
  logic        run_found;
  logic        training_retried;
  logic [2:0]  alternate_select;
  logic        burst_missed;
  logic [2:0]  checked_select;

  logic        cmd_valid, cmd_ready, cmd_write;
  logic [21:0] cmd_address;
  logic        rd_valid, rd_done, rd_short;
  logic [31:0] rd_data;
  logic        write_pull;
  logic [31:0] write_data;

  // A byte lane swap or a stuck DQ line changes this word.
  function automatic logic [31:0] training_word(input logic [6:0] beat);
    return {~{1'b0, beat}, {1'b0, beat}, {1'b0, beat} ^ 8'h5A, {1'b0, beat} ^ 8'hA5};
  endfunction

  // find the first run of passing settings
  always_comb begin
    logic in_run;
    run_first = '0;
    run_last  = '0;
    run_found = 1'b0;
    in_run    = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (passing[i] && !run_found) begin
        run_first = 3'(i);
        run_found = 1'b1;
        in_run    = 1'b1;
      end
      if (passing[i] && in_run) run_last = 3'(i);
      if (!passing[i])          in_run   = 1'b0;
    end
  end

  always_ff @(posedge sclk or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      training         <= T_WRITE;
      trained          <= 1'b0;
      training_failed  <= 1'b0;
      training_retried <= 1'b0;
      read_select      <= '0;
      alternate_select <= '0;
      training_count   <= '0;
      passing          <= '1;
      read_good        <= 1'b1;
      training_beat    <= '0;
      pattern_beat     <= '0;
      settle_count     <= '0;
    end else begin
      if (write_pull && !trained) pattern_beat <= pattern_beat + 1'b1;

      case (training)
        T_WRITE: if (cmd_ready) training <= T_READ;

        T_READ: begin
          read_good     <= 1'b1;
          training_beat <= '0;
          if (cmd_ready) training <= T_WAIT;
        end

        T_WAIT: begin
          if (rd_valid) begin
            training_beat <= training_beat + 1'b1;
            if (rd_data != training_word(training_beat)) read_good <= 1'b0;
          end
          if (rd_done) begin
            if (rd_short) read_good <= 1'b0;
            settle_count <= '0;
            training     <= T_SETTLE;
          end
        end

        // BURSTDET is read once the pulse has closed and passed its synchronizer
        T_SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 4'(SETTLE_CYCLES - 1)) begin
            if (!read_good || !phy_burst_detect) passing[read_select] <= 1'b0;
            training_count <= training_count + 1'b1;
            training       <= T_READ;
            if (training_count == RW'(TRAINING_READS - 1)) begin
              training_count <= '0;
              if (read_select == 3'd7) training    <= T_PICK;
              else                     read_select <= read_select + 1'b1;
            end
          end
        end

        // The alternate is the setting above the middle, or the middle itself in a run of one.
        T_PICK: begin
          if (run_found) begin
            read_select <= 3'((4'(run_first) + 4'(run_last)) >> 1);
            alternate_select <= (run_first == run_last) ? run_first :
                                3'(((4'(run_first) + 4'(run_last)) >> 1) + 4'd1);
            trained          <= 1'b1;
            training         <= T_DONE;
          end else if (!training_retried) begin
            training_retried <= 1'b1;
            passing          <= '1;
            read_select      <= '0;
            training         <= T_WRITE;
          end else begin
            training_failed <= 1'b1;
            training        <= T_FAILED;
          end
        end

        // Swap to the alternate on a burst without BURSTDET at the setting in use. A miss of a
        // burst read before the last swap took effect is only counted.
        T_DONE: begin
          if (burst_missed && checked_select == read_select) begin
            read_select      <= alternate_select;
            alternate_select <= read_select;
          end
        end

        default: ;
      endcase
    end
  end

  // Watch BURSTDET after every read burst
  // It is taken 8 cycles after READ falls, before the next burst can raise READ again.
  logic       window_seen;
  logic [3:0] check_count;

  assign burst_missed = trained && check_count == 4'd1 && !phy_burst_detect;

  always_ff @(posedge sclk or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      window_seen    <= 1'b0;
      check_count    <= '0;
      checked_select <= '0;
      missed_bursts  <= '0;
    end else begin
      window_seen <= phy_read_window;
      if (check_count != '0) check_count <= check_count - 1'b1;

      if (window_seen && !phy_read_window) begin
        check_count    <= 4'(SETTLE_CYCLES);
        checked_select <= phy_read_select;
      end

      if (burst_missed && missed_bursts != '1) missed_bursts <= missed_bursts + 1'b1;
    end
  end

  // Burst scheduler, reads ahead of writes
  logic        read_active;
  logic [8:0]  read_row;
  logic [2:0]  read_burst;
  logic        read_issued;
  logic        read_broken;
  logic [6:0]  read_beat;
  logic        write_issued;
  logic        write_last_seen;
  logic [1:0]  write_id;

  logic [8:0]  load_row;
  logic [9:0]  load_column;
  assign load_row    = load_out[50:42];
  assign load_column = load_out[41:32];

  always_comb begin
    cmd_valid   = 1'b0;
    cmd_write   = 1'b0;
    cmd_address = '0;
    if (!trained) begin
      cmd_valid   = training == T_WRITE || training == T_READ;
      cmd_write   = training == T_WRITE;
      cmd_address = TRAINING_ADDRESS;
    end else if (!read_issued && !write_issued) begin
      if (read_active) begin
        cmd_valid   = 1'b1;
        cmd_address = {3'd0, read_row, 10'd0} + {5'd0, read_row, 8'd0} + {11'd0, read_burst, 8'd0};
      end else if (load_count >= 9'(BURST_BEATS)) begin
        cmd_valid   = 1'b1;
        cmd_write   = 1'b1;
        cmd_address = {3'd0, load_row, 10'd0} + {5'd0, load_row, 8'd0} + {11'd0, load_column, 1'b0};
      end
    end
  end

  assign hram_up        = controller_ready && trained;
  assign request_ready  = hram_up && !read_active;
  assign response_push  = rd_valid && !read_broken && trained;
  assign load_pull      = write_pull && trained;
  assign write_data     = trained ? load_out[31:0] : training_word(pattern_beat);
  assign response_word  = {read_burst == 3'(BURSTS_PER_ROW - 1) && read_beat == 7'(BURST_BEATS - 1),
                           read_row, rd_data};

  always_ff @(posedge sclk or negedge hram_rst_n) begin
    if (!hram_rst_n) begin
      read_active     <= 1'b0;
      read_row        <= '0;
      read_burst      <= '0;
      read_issued     <= 1'b0;
      read_broken     <= 1'b0;
      read_beat       <= '0;
      write_issued    <= 1'b0;
      write_last_seen <= 1'b0;
      write_id        <= '0;
      done_tag        <= '0;
    end else begin
      if (request_valid && request_ready) begin
        read_active <= 1'b1;
        read_row    <= request_row;
        read_burst  <= '0;
        read_broken <= 1'b0;
        read_beat   <= '0;
      end

      if (cmd_valid && cmd_ready && trained) begin
        read_issued  <= !cmd_write;
        write_issued <= cmd_write;
      end

      // forward beats, drop the rest of a row that lost a word
      if (rd_valid && trained) begin
        read_beat <= read_beat + 1'b1;
        if (!response_ready) read_broken <= 1'b1;
      end

      if (rd_done && trained) begin
        read_issued <= 1'b0;
        read_beat   <= '0;
        if (rd_short) read_broken <= 1'b1;
        read_burst  <= read_burst + 1'b1;
        if (read_burst == 3'(BURSTS_PER_ROW - 1)) read_active <= 1'b0;
      end

      // note the image's last word, report it once its burst is written
      if (load_pull && load_out[53]) begin
        write_last_seen <= 1'b1;
        write_id        <= load_out[52:51];
      end

      if (write_issued && cmd_ready) begin
        write_issued    <= 1'b0;
        write_last_seen <= 1'b0;
        if (write_last_seen) done_tag <= {1'b1, write_id};
      end
    end
  end

  rsld_hram_ctrl #(.BURST_BEATS(BURST_BEATS), .RESET_WAIT(RESET_WAIT)) u_ctrl (
    .clk(sclk), .rst_n(hram_rst_n), .phy_ready(phy_ready_sync), .ready(controller_ready),
    .read_select,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address,
    .wr_pull(write_pull), .wr_data(write_data),
    .rd_valid, .rd_data, .rd_done, .rd_short,
    .phy_cs_n, .phy_ck_enable, .phy_dq_out, .phy_dq_drive, .phy_rwds_out, .phy_rwds_drive,
    .phy_read_window, .phy_read_select, .phy_dqs_pause, .phy_dll_update_n, .phy_device_reset_n,
    .phy_rd_valid, .phy_rd_data
  );

  // Flash loader in ctrl
  logic flash_mosi, flash_miso;

  rsld_flash_loader u_loader (
    .clk(ctrl_clk), .rst_n(ctrl_rst_n),
    .reload, .flash_base, .hram_up(hram_up_ctrl), .hram_done_tag(done_tag_ctrl),
    .ref_loaded, .ref_crc_error, .ref_header_error, .loader_busy,
    .spi_start, .spi_keep_cs, .spi_tx, .spi_rx, .spi_busy, .spi_refused,
    .word_valid(load_valid), .word_ready(load_ready), .word_data(load_word),
    .flash_cs_n, .flash_cclk, .flash_mosi, .flash_miso
  );

  // Each flash pin has its own buffer. MISO read straight from the inout
  // port is lost in synthesis, which turns the port into an output.
  /* verilator lint_off PINCONNECTEMPTY */
  BB u_mosi_pad (.I(flash_mosi), .T(1'b0), .O(), .B(flash_dq[0]));
  BB u_miso_pad (.I(1'b0), .T(1'b1), .O(flash_miso), .B(flash_dq[1]));
  BB u_wp_pad   (.I(1'b1), .T(1'b0), .O(), .B(flash_dq[2]));
  BB u_hold_pad (.I(1'b1), .T(1'b0), .O(), .B(flash_dq[3]));
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
