// Depth core

module rsld_core #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE
) (
  // sensor, pclk domain, from the input registers
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic [9:0]  sensor_data,
  input  logic        sensor_hsync,
  input  logic        sensor_vsync,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  rsld_pkg::core_config_t cfg,
  output rsld_pkg::core_status_t status,
  output logic [7:0]  core_variant,
  output logic        depth_row_toggle,

  // reference rows, core domain
  output logic        ref_req_valid,
  input  logic        ref_req_ready,
  output logic [8:0]  ref_req_row,
  input  logic        ref_rsp_valid,
  input  logic [31:0] ref_rsp_data,
  input  logic [8:0]  ref_rsp_row,
  input  logic        ref_rsp_last,
  input  logic        ref_abort,

  // bridge stream, usb domain
  input  logic        usb_clk,
  input  logic        usb_rst_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last
);

  import rsld_pkg::*;

  localparam int L = lanes(VARIANT);

  // local resets, one register per unit
  logic core_rst_n_capture, core_rst_n_scene, core_rst_n_refstream;
  logic core_rst_n_correlator, core_rst_n_peak, core_rst_n_output, core_rst_n_local;

  rsld_reset_local u_rst_capture    (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_capture));
  rsld_reset_local u_rst_scene      (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_scene));
  rsld_reset_local u_rst_refstream  (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_refstream));
  rsld_reset_local u_rst_correlator (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_correlator));
  rsld_reset_local u_rst_peak       (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_peak));
  rsld_reset_local u_rst_output     (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_output));
  rsld_reset_local u_rst_local      (.clk(core_clk), .arst_n(core_rst_n), .rst_n(core_rst_n_local));

  // register the variant so the shell never sees a constant from the core,
  // which would make its netlist differ between the variants
  always_ff @(posedge core_clk or negedge core_rst_n_local) begin
    if (!core_rst_n_local) core_variant <= 8'hFF;
    else             core_variant <= 8'(VARIANT);
  end

  // binned scene stream
  logic        bin_valid;
  logic [11:0] bin_pixel;
  logic [9:0]  bin_col;
  logic [8:0]  bin_row;
  logic [7:0]  bin_frame;

  // Capture takes the frame height at VSYNC and every later unit takes it from the
  // frame, so a FRAME_ROWS write never gives two units different heights for one frame.
  logic [8:0]  bin_rows;
  logic        bin_sof;
  logic        bin_replaced;
  logic        bin_abort;

  // IR packets
  logic        ir_valid;
  logic        ir_ready;
  logic [31:0] ir_data;
  logic        ir_last;

  // group loads
  logic [8:0]  next_pass;
  logic [4:0]  next_group;
  logic        group_load;
  logic        seq_frame_start;
  logic        group_wanted;
  logic [8:0]  frame_rows;

  logic                   scene_ready;
  logic [7:0]             scene_frame;
  logic [8:0]             scene_rows;
  logic                   scene_new_frame;
  logic                   scene_abort;
  logic [L-1:0][4:0]      s_enter;
  logic [L-1:0][4:0]      s_leave;
  logic [L-1:0][11:0]     s_sum;
  logic [L-1:0][20:0]     s_dev;

  logic                   ref_ready;
  logic [L-1:0][4:0]      r_enter;
  logic [L-1:0][4:0]      r_leave;
  logic [L-1:0][11:0]     r_sum;
  logic [L-1:0][23:0]     r_recip;
  logic                   ref_missing;
  logic                   frame_depth;

  // correlator results
  logic        res_valid;
  logic [8:0]  res_row;
  logic [9:0]  res_col;
  logic [7:0]  res_best;
  logic signed [23:0] res_kb, res_kl, res_kr, res_k2;
  logic [20:0] res_dev;
  logic        res_frame_start;
  logic [7:0]  res_frame;
  logic        res_frame_end;
  logic        res_frame_abort;
  logic [15:0] pass_overruns;

  // peak stage output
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

  logic [15:0] lines_replaced;
  logic [15:0] frames_discarded;
  logic [15:0] frame_count;
  logic        capture_synced;

  // note which of the last four frames had a replaced row, for FRAME_END
  logic [3:0] frames_replaced;
  logic [3:0][9:0] frames_ir_lost;

  always_ff @(posedge core_clk or negedge core_rst_n_local) begin
    if (!core_rst_n_local) begin
      frames_replaced <= '0;
    end else if (bin_valid) begin
      if (bin_sof)           frames_replaced[bin_frame[1:0]] <= bin_replaced;
      else if (bin_replaced) frames_replaced[bin_frame[1:0]] <= 1'b1;
    end
  end

  rsld_capture #(.VARIANT(VARIANT)) u_capture (
    .pclk, .pclk_rst_n, .sensor_data, .sensor_hsync, .sensor_vsync,
    .core_clk, .core_rst_n(core_rst_n_capture), .cfg,
    .bin_valid, .bin_pixel, .bin_col, .bin_row, .bin_frame, .bin_rows, .bin_sof,
    .bin_replaced, .bin_abort,
    .usb_clk, .usb_rst_n,
    .ir_valid, .ir_ready, .ir_data, .ir_last,
    .lines_replaced, .capture_synced, .frames_ir_lost
  );

  rsld_scene #(.VARIANT(VARIANT)) u_scene (
    .clk(core_clk), .rst_n(core_rst_n_scene),
    .bin_valid, .bin_pixel, .bin_col, .bin_row, .bin_frame, .bin_rows, .bin_sof,
    .bin_replaced, .bin_abort,
    .next_pass, .next_group, .group_load, .seq_frame_start,
    .scene_ready, .scene_frame, .scene_rows, .scene_new_frame, .scene_abort,
    .s_enter, .s_leave, .s_sum, .s_dev
  );

  rsld_refstream #(.VARIANT(VARIANT)) u_refstream (
    .clk(core_clk), .rst_n(core_rst_n_refstream), .cfg,
    .next_pass, .next_group, .group_load, .seq_frame_start, .group_wanted, .frame_rows,
    .ref_ready, .r_enter, .r_leave, .r_sum, .r_recip, .ref_missing, .frame_depth,
    .ref_req_valid, .ref_req_ready, .ref_req_row,
    .ref_rsp_valid, .ref_rsp_data, .ref_rsp_row, .ref_rsp_last, .ref_abort
  );

  rsld_correlator #(.VARIANT(VARIANT)) u_correlator (
    .clk(core_clk), .rst_n(core_rst_n_correlator),
    .next_pass, .next_group, .group_load, .seq_frame_start, .group_wanted, .frame_rows,
    .scene_ready, .scene_frame, .scene_rows, .scene_new_frame, .scene_abort,
    .s_enter, .s_leave, .s_sum, .s_dev,
    .ref_ready, .r_enter, .r_leave, .r_sum, .r_recip,
    .res_valid, .res_row, .res_col, .res_best,
    .res_kb, .res_kl, .res_kr, .res_k2, .res_dev,
    .res_frame_start, .res_frame, .res_frame_end, .res_frame_abort,
    .pass_overruns
  );

  // The peak stage samples the sequencer's height and the streamer's depth choice at its
  // frame start, which comes during the first pass, long before the sequencer can start
  // another frame.
  rsld_peak #(.VARIANT(VARIANT)) u_peak (
    .clk(core_clk), .rst_n(core_rst_n_peak), .cfg,
    .res_valid, .res_row, .res_col, .res_best,
    .res_kb, .res_kl, .res_kr, .res_k2, .res_dev,
    .res_frame_start, .res_frame, .res_frame_end, .res_frame_abort, .frame_rows,
    .frame_depth,
    .pk_valid, .pk_row, .pk_col, .pk_dsub, .pk_best, .pk_conf, .pk_reason,
    .pk_frame_start, .pk_frame, .pk_frame_end, .pk_frame_abort, .pk_hold
  );

  rsld_output #(.VARIANT(VARIANT)) u_output (
    .clk(core_clk), .rst_n(core_rst_n_output), .cfg,
    .pk_valid, .pk_row, .pk_col, .pk_dsub, .pk_best, .pk_conf, .pk_reason,
    .pk_frame_start, .pk_frame, .pk_frame_end, .pk_frame_abort, .pk_hold, .frames_replaced, .frames_ir_lost,
    .depth_row_toggle, .frame_count, .frames_discarded,
    .usb_clk, .usb_rst_n,
    .ir_valid, .ir_ready, .ir_data, .ir_last,
    .out_valid, .out_ready, .out_data, .out_last
  );

  // status
  always_ff @(posedge core_clk or negedge core_rst_n_local) begin
    if (!core_rst_n_local) begin
      status <= '0;
    end else begin
      status.frame_count      <= frame_count;
      status.frames_discarded <= frames_discarded;
      status.lines_replaced   <= lines_replaced;
      status.pass_overruns    <= pass_overruns;
      status.capture_synced   <= capture_synced;
      status.streamer_error   <= ref_missing;
    end
  end

endmodule
