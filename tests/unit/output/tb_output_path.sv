// Output path testbench

`timescale 1ps/1ps

module tb_output_path;

  import rsld_pkg::*;

  parameter int VARIANT = 0;

  localparam int CORE_HALF = 5556;
  localparam int USB_HALF  = 5000;
  localparam int QUIET_CYCLES = 12000;

  logic core_clk = 1'b0;
  logic usb_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic usb_rst_n  = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(USB_HALF)  usb_clk  = !usb_clk;

  core_config_t cfg;

  logic        res_valid = 1'b0;
  logic [8:0]  res_row = '0;
  logic [9:0]  res_col = '0;
  logic [7:0]  res_best = '0;
  logic signed [23:0] res_kb = '0, res_kl = '0, res_kr = '0, res_k2 = '0;
  logic [20:0] res_dev = '0;
  logic        res_frame_start = 1'b0;
  logic [7:0]  res_frame = '0;
  logic        res_frame_end = 1'b0;
  logic        res_frame_abort = 1'b0;

  logic        pk_valid;
  logic [8:0]  pk_row;
  logic [9:0]  pk_col;
  logic [11:0] pk_dsub;
  logic [7:0]  pk_best;
  logic [7:0]  pk_conf;
  logic [3:0]  pk_reason;
  logic        pk_frame_start;
  logic [7:0]  pk_frame;
  logic        pk_frame_end;
  logic        pk_frame_abort;
  logic        pk_hold;

  logic [3:0][9:0] frames_ir_lost = '0;

  logic        depth_row_toggle;
  logic [15:0] frame_count, frames_discarded;

  logic        ir_valid;
  logic        ir_ready;
  logic [31:0] ir_data;
  logic        ir_last;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic        out_last;

  rsld_peak #(.VARIANT(VARIANT)) u_peak (
    .clk(core_clk), .rst_n(core_rst_n), .cfg,
    .res_valid, .res_row, .res_col, .res_best,
    .res_kb, .res_kl, .res_kr, .res_k2, .res_dev,
    .res_frame_start, .res_frame, .res_frame_end, .res_frame_abort, .frame_rows(cfg.rows),
    .frame_depth(cfg.ref_loaded),
    .pk_valid, .pk_row, .pk_col, .pk_dsub, .pk_best, .pk_conf, .pk_reason,
    .pk_frame_start, .pk_frame, .pk_frame_end, .pk_frame_abort, .pk_hold
  );

  // A cut can also be placed at the output unit's input, at points that the peak stage
  // never produces. From the chosen pixel on, the rest of the peak stage's frame is held back.
  logic       cut_armed = 1'b0;
  logic [8:0] cut_row = '0;
  logic [9:0] cut_col = '0;
  int         cut_delay = 1;
  int         cut_left = 0;
  logic       cut_gate = 1'b0;
  logic       cut_pulse = 1'b0;
  logic       output_valid, output_frame_end, output_frame_abort;

  assign output_valid       = pk_valid && !cut_gate;
  assign output_frame_end   = pk_frame_end && !cut_gate;
  assign output_frame_abort = (pk_frame_abort && !cut_gate) || cut_pulse;

  always @(posedge core_clk) begin
    cut_pulse <= 1'b0;
    if (pk_frame_start) cut_gate <= 1'b0;
    if (cut_left != 0) begin
      cut_left  <= cut_left - 1;
      cut_pulse <= cut_left == 1;
    end
    if (cut_armed && output_valid && pk_row == cut_row && pk_col == cut_col) begin
      cut_armed <= 1'b0;
      cut_gate  <= 1'b1;
      cut_left  <= cut_delay - 1;
      cut_pulse <= cut_delay == 1;
      $display("[%0t] output input cut %0d cycles after pixel %0d,%0d", $time, cut_delay, cut_row, cut_col);
    end
  end

  rsld_output #(.VARIANT(VARIANT)) u_output (
    .clk(core_clk), .rst_n(core_rst_n), .cfg,
    .pk_valid(output_valid), .pk_row, .pk_col, .pk_dsub, .pk_best, .pk_conf, .pk_reason,
    .pk_frame_start, .pk_frame, .pk_frame_end(output_frame_end), .pk_frame_abort(output_frame_abort), .pk_hold,
    .frames_replaced(4'b0000), .frames_ir_lost,
    .depth_row_toggle, .frame_count, .frames_discarded,
    .usb_clk, .usb_rst_n,
    .ir_valid, .ir_ready, .ir_data, .ir_last,
    .out_valid, .out_ready, .out_data, .out_last
  );

  // ------------------------------------------------------------------
  // Files and run state
  // ------------------------------------------------------------------

  string stim_path, pk_path, out_path;
  int    stim_file, pk_file, out_file;
  bit    host_enable = 1'b1;
  bit    ir_enable   = 1'b0;
  bit    finishing   = 1'b0;
  longint core_cycle = 0;
  longint last_activity = 0;
  int    out_words = 0;
  int    pixels = 0;

  // a long case raises the time limit with its first stimulus line
  longint limit_us = 2000;

  int  row_toggles = 0;
  logic toggle_seen = 1'b0;

  always @(posedge core_clk) begin
    core_cycle  <= core_cycle + 1;
    toggle_seen <= depth_row_toggle;
    if (core_rst_n && depth_row_toggle != toggle_seen) row_toggles++;
  end

  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) $fatal(1, "no +stim");
    if (!$value$plusargs("pk=%s", pk_path))     $fatal(1, "no +pk");
    if (!$value$plusargs("out=%s", out_path))   $fatal(1, "no +out");
    stim_file = $fopen(stim_path, "r");
    pk_file   = $fopen(pk_path, "w");
    out_file  = $fopen(out_path, "w");
    if (stim_file == 0 || pk_file == 0 || out_file == 0) $fatal(1, "cannot open files");
  end

  bit release_pending = 1'b0;

  task automatic usb_reset(int cycles);
    usb_rst_n = 1'b0;
    $fdisplay(out_file, "# usb_reset %0d", $time);
    repeat (cycles) @(posedge usb_clk);
    usb_rst_n <= 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Correlator side driver
  // ------------------------------------------------------------------

  initial begin
    string line;
    int    command;
    int    count, a, b, c, d, e, f, g, h;
    int    frames = 0;

    cfg = '0;
    cfg.run = 1'b1;
    cfg.rows = 9'd16;
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    usb_rst_n  <= 1'b1;
    repeat (40) @(posedge core_clk);

    while (!$feof(stim_file)) begin
      line = "";
      void'($fgets(line, stim_file));
      if (line.len() < 1) continue;
      count = $sscanf(line, "%c %d %d %d %d %d %d %d %d", command, a, b, c, d, e, f, g, h);
      // Commands that drive the correlator side start on a clock edge and
      // clear the previous pulses. A pending core reset is released on that
      // same edge, so the command lands in the first cycle after the reset.
      if (command == "S" || command == "R" || command == "W" || command == "E" ||
          command == "A" || command == "K" || command == "U") begin
        @(posedge core_clk);
        res_valid       <= 1'b0;
        res_frame_start <= 1'b0;
        res_frame_end   <= 1'b0;
        res_frame_abort <= 1'b0;
        if (release_pending) begin
          core_rst_n      <= 1'b1;
          release_pending = 1'b0;
          $display("[%0t] core reset released", $time);
        end
      end

      case (command)
        "V": if (a != VARIANT) $fatal(1, "stimulus is for variant %0d", a);
        "C": begin
          cfg.ref_loaded     <= a[0];
          cfg.texture_min    <= 21'(b);
          cfg.ncc_min        <= 8'(c);
          cfg.confidence_min <= 8'(d);
          cfg.region_min     <= 5'(e);
          cfg.rows           <= 9'(f);
          cfg.depth_a        <= 32'(g);
          cfg.depth_b        <= 16'(h);
        end
        "S": begin
          res_frame_start <= 1'b1;
          res_frame       <= 8'(a);
          frames++;
          $display("[%0t] frame %0d started (%0d so far)", $time, a, frames);
        end
        "R": begin
          res_valid <= 1'b1;
          res_row   <= 9'(a);
          res_col   <= 10'(b);
          res_best  <= 8'(c);
          res_kb    <= 24'(d);
          res_kl    <= 24'(e);
          res_kr    <= 24'(f);
          res_k2    <= 24'(g);
          res_dev   <= 21'(h);
        end
        "W": repeat (a - 1) @(posedge core_clk);
        "E", "A": begin
          if (command == "E") res_frame_end <= 1'b1;
          else                res_frame_abort <= 1'b1;
          $fdisplay(pk_file, "%s %0d", command == "E" ? "RE" : "RA", $time);
          $display("[%0t] frame %s", $time, command == "E" ? "ended" : "cut");
        end
        "K": begin
          core_rst_n <= 1'b0;
          $fdisplay(pk_file, "K %0d", $time);
          $display("[%0t] core reset for %0d cycles", $time, a);
          repeat (a) @(posedge core_clk);
          release_pending = 1'b1;
        end
        "U": begin
          $display("[%0t] usb reset for %0d cycles", $time, a);
          fork
            usb_reset(a);
          join_none
        end
        "H": begin
          host_enable = a[0];
          $display("[%0t] host %s", $time, a[0] ? "reading" : "stopped");
        end
        "I": ir_enable = a[0];
        "T": limit_us = a;
        "L": frames_ir_lost[a[1:0]] <= 10'(b);
        "X": begin
          cut_row   = 9'(a);
          cut_col   = 10'(b);
          cut_delay = c;
          cut_armed = 1'b1;
        end
        "Q": finishing = 1'b1;
        default: $fatal(1, "bad stimulus line: %s", line);
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Peak stage monitor, as the output unit sees it
  // ------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (output_valid) begin
      $fdisplay(pk_file, "P %0d %0d %0d %0d %0d %0d", pk_row, pk_col, pk_dsub, pk_conf, pk_reason, pk_best);
      pixels++;
      last_activity <= core_cycle;
    end
    if (pk_frame_start)     $fdisplay(pk_file, "FS %0d %0d %0d", pk_frame, pk_row, pk_reason);
    if (output_frame_end)   $fdisplay(pk_file, "FE");
    if (output_frame_abort) $fdisplay(pk_file, "FA");
  end

  // record the filter step that each cut meets
  logic abort_waiting = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && u_output.item_valid && u_output.item[33:32] == 2'd3) begin
      if (!abort_waiting)
        $fdisplay(pk_file, "CUT %0d %0d %0d", int'(u_output.u_filter.mode), u_output.u_filter.x,
                  u_output.u_filter.y);
      abort_waiting <= 1'b1;
    end else begin
      abort_waiting <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Host and IR source, usb side
  // ------------------------------------------------------------------

  logic [15:0] ir_sequence = '0;
  logic [8:0]  ir_index = '0;

  assign ir_valid = ir_enable || ir_index != 0;
  assign ir_data  = (ir_index == 0) ? {8'hA3, 8'h00, ir_sequence} : {ir_sequence, 7'd0, ir_index};
  assign ir_last  = ir_index == 9'd320;

  always @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      ir_index <= '0;
    end else begin
      out_ready <= host_enable && ($urandom_range(0, 9) != 0);

      if (out_valid && out_ready) begin
        $fdisplay(out_file, "%0d %08h %0d", $time, out_data, out_last);
        out_words++;
        last_activity <= core_cycle;
      end

      // IR packets of 321 words, header then {sequence, index}
      if (ir_valid && ir_ready) begin
        if (ir_last) begin
          ir_sequence <= ir_sequence + 1'b1;
          ir_index    <= '0;
        end else begin
          ir_index <= ir_index + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------

  initial begin
    wait (finishing);
    ir_enable = 1'b0;
    host_enable = 1'b1;
    while (core_cycle - last_activity < QUIET_CYCLES) @(posedge core_clk);
    $fdisplay(pk_file, "COUNT %0d %0d %0d", frame_count, frames_discarded, row_toggles);
    $display("[%0t] done: %0d pixels from the peak stage, %0d words out, frame_count %0d, frames_discarded %0d",
             $time, pixels, out_words, frame_count, frames_discarded);
    $fclose(pk_file);
    $fclose(out_file);
    $finish;
  end

  initial begin
    while ($time < limit_us * 64'd1_000_000) #(64'd1_000_000);
    $fatal(1, "time-out");
  end

endmodule
