// Four-state run stimulus

`timescale 1ns/1ps

module four_state_stimulus #(
  parameter VARIANT = 0
) (
  output reg        osc_50m,
  output reg        sensor_pclk,
  output reg [9:0]  sensor_d,
  output reg        sensor_hsync,
  output reg        sensor_vsync,
  output reg        usb_clk,
  inout      [31:0] usb_data,
  inout      [3:0]  usb_be,
  output reg        usb_txe_n,
  output reg        usb_rxf_n,
  output reg        usb_wakeup_n,
  input             usb_wr_n,
  input             usb_rd_n,
  input             usb_oe_n,
  input             usb_reset_n
);

  localparam PIXELS = VARIANT == 0 ? 1280 : 640;
  localparam LINES_PER_ROW = VARIANT == 0 ? 2 : 1;
  localparam HSYNC_START = 8;
  localparam VSYNC_LINES = 2;

  // settings, changed with plusargs
  integer rows = 16;
  integer line_pclk = VARIANT == 0 ? 1640 : 2190;
  integer frames = 1;
  integer blank_lines = 3;
  integer sensor_start_us = 25;
  integer status_every_us = 50;

  initial begin
    if ($value$plusargs("rows=%d", rows)) ;
    if ($value$plusargs("line_pclk=%d", line_pclk)) ;
    if ($value$plusargs("frames=%d", frames)) ;
    if ($value$plusargs("blank_lines=%d", blank_lines)) ;
    if ($value$plusargs("sensor_start_us=%d", sensor_start_us)) ;
    $display("stimulus: %0d frames of %0d rows, %0d lines of %0d PCLK each, %0d blanking lines, sensor from %0d us",
             frames, rows, LINES_PER_ROW * rows, line_pclk, blank_lines, sensor_start_us);
  end

  // clocks at their nominal rates
  initial begin
    osc_50m = 1'b0;
    forever #10.0 osc_50m = !osc_50m;
  end

  initial begin
    usb_clk = 1'b0;
    forever #5.0 usb_clk = !usb_clk;
  end

  initial begin
    sensor_pclk = 1'b0;
    forever #(1000.0 / 96.0 / 2.0) sensor_pclk = !sensor_pclk;
  end

  // host command words: read ID, FRAME_ROWS, LASER_PULSE of 20 us after 10 us,
  // then CONTROL with run, laser request and calibration mode, and read STATUS
  reg [31:0] commands [0:255];
  integer    command_count = 0;
  integer    command_next = 0;

  task queue(input [31:0] word);
    begin
      commands[command_count] = word;
      command_count = command_count + 1;
    end
  endtask

  initial begin
    queue(32'h02000000);
    queue(32'h01000038);
    queue(rows);
    queue(32'h01000040);
    queue({16'd20, 16'd10});
    queue(32'h01000008);
    queue(32'h00000007);
    queue(32'h02000010);
  end

  // read STATUS now and then, so that commands and REG_DATA meet the stream
  initial begin
    #(sensor_start_us * 1000.0);
    forever begin
      #(status_every_us * 1000.0);
      if (command_count < 256) queue(32'h02000010);
    end
  end

  // Host side of the bridge. It samples at each rising edge and changes its
  // own outputs 1 ns later. Every refusal lasts two edges, as the bus rules ask.
  wire [31:0] host_word = command_next < command_count ? commands[command_next] : 32'd0;
  assign usb_data = usb_oe_n ? 32'bz : host_word;
  assign usb_be   = usb_oe_n ? 4'bz : 4'hf;

  integer edges = 0;
  integer taken_words = 0;
  integer unknown_words = 0;
  integer unknown_headers = 0;
  integer remaining = 0;
  integer frames_ended = 0;
  integer packets [0:255];
  integer index;
  reg [7:0] kind;
  reg       take_command, take_word;

  initial begin
    usb_txe_n = 1'b1;
    usb_rxf_n = 1'b1;
    usb_wakeup_n = 1'b1;
    for (index = 0; index < 256; index = index + 1) packets[index] = 0;
  end

  always @(posedge usb_clk) begin
    take_command = usb_oe_n === 1'b0 && usb_rd_n === 1'b0 && usb_rxf_n === 1'b0;
    take_word = usb_wr_n === 1'b0 && usb_txe_n === 1'b0;

    // words from the FPGA, parsed by packet length
    if (take_word) begin
      taken_words = taken_words + 1;
      if (^usb_data === 1'bx) unknown_words = unknown_words + 1;
      if (remaining > 0)
        remaining = remaining - 1;
      else begin
        kind = usb_data[31:24];
        packets[kind] = packets[kind] + 1;
        case (kind)
          8'hA1: remaining = 1;
          8'hA2: remaining = 640;
          8'hA3: remaining = 320;
          8'hA4: remaining = 1;
          8'hB1: remaining = 1;
          default: begin
            unknown_headers = unknown_headers + 1;
            if (unknown_headers <= 5)
              $display("host: %0.3f us unknown packet header %h", $realtime / 1000.0, usb_data);
          end
        endcase
        if (kind == 8'hA4) frames_ended = frames_ended + 1;
        if (kind == 8'hA1 || kind == 8'hA4)
          $display("host: %0.3f us %0s %h", $realtime / 1000.0, kind == 8'hA1 ? "FRAME_START" : "FRAME_END", usb_data);
      end
    end

    #1.0;
    if (take_command) command_next = command_next + 1;
    edges = edges + 1;
    usb_rxf_n = !(usb_reset_n === 1'b1 && command_next < command_count);
    usb_txe_n = !(usb_reset_n === 1'b1 && edges % 64 >= 2);
  end

  // Sensor lines with pseudo-random pixels, changed after the falling PCLK
  // edge. The sensor starts at a fixed time and does not wait for
  // sensor_reset_n, which the FPGA does not need.
  reg [15:0] noise = 16'hace1;
  integer frame, slot, column, line;

  initial begin
    sensor_d = 10'd0;
    sensor_hsync = 1'b0;
    sensor_vsync = 1'b0;
    #(sensor_start_us * 1000.0);
    @(negedge sensor_pclk);
    for (frame = 0; frame < frames; frame = frame + 1) begin
      $display("stimulus: %0.3f us frame %0d starts", $realtime / 1000.0, frame);
      for (slot = 0; slot < blank_lines + LINES_PER_ROW * rows; slot = slot + 1) begin
        line = slot - blank_lines;
        for (column = 0; column < line_pclk; column = column + 1) begin
          sensor_vsync = slot < VSYNC_LINES;
          if (line >= 0 && column >= HSYNC_START && column < HSYNC_START + PIXELS) begin
            noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
            sensor_hsync = 1'b1;
            sensor_d = noise[9:0];
          end else begin
            sensor_hsync = 1'b0;
            sensor_d = 10'd0;
          end
          @(negedge sensor_pclk);
        end
      end
    end
    sensor_hsync = 1'b0;
    sensor_vsync = 1'b0;
    sensor_d = 10'd0;
    $display("stimulus: %0.3f us all %0d frames sent", $realtime / 1000.0, frames);
  end

  // summary for the testbench
  task report;
    begin
      $display("host: %0d words taken, FRAME_START %0d, DEPTH_ROW %0d, IR_ROW %0d, FRAME_END %0d, REG_DATA %0d",
               taken_words, packets[8'hA1], packets[8'hA2], packets[8'hA3], packets[8'hA4], packets[8'hB1]);
      $display("host: %0d of %0d commands read, %0d words with unknown data bits, %0d unknown headers",
               command_next, command_count, unknown_words, unknown_headers);
    end
  endtask

endmodule
