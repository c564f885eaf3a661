// Correlator

module rsld_correlator #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // group loads
  output logic [8:0]           next_pass,
  output logic [4:0]           next_group,
  output logic                 group_load,
  output logic                 seq_frame_start,
  output logic                 group_wanted,
  output logic [8:0]           frame_rows,

  input  logic                 scene_ready,
  input  logic [7:0]           scene_frame,
  input  logic [8:0]           scene_rows,
  input  logic                 scene_new_frame,
  input  logic                 scene_abort,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  s_enter,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  s_leave,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][11:0] s_sum,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][20:0] s_dev,

  input  logic                 ref_ready,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  r_enter,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  r_leave,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][11:0] r_sum,
  input  logic [rsld_pkg::lanes(VARIANT)-1:0][23:0] r_recip,

  // results
  output logic                 res_valid,
  output logic [8:0]           res_row,
  output logic [9:0]           res_col,
  output logic [7:0]           res_best,
  output logic signed [23:0]   res_kb,
  output logic signed [23:0]   res_kl,
  output logic signed [23:0]   res_kr,
  output logic signed [23:0]   res_k2,
  output logic [20:0]          res_dev,
  output logic                 res_frame_start,
  output logic [7:0]           res_frame,
  output logic                 res_frame_end,
  output logic                 res_frame_abort,
  output logic [15:0]          pass_overruns
);

  import rsld_pkg::*;

  localparam int D  = positions(VARIANT);
  localparam int L  = lanes(VARIANT);
  localparam int G  = groups(VARIANT);
  localparam int AW = $clog2(G * D);
  localparam int PW = $clog2(D);
  localparam int RESULT_W = 8 + 4 * 24 + 21;
  localparam int STAGES = 28;

  // sequencer
  logic          load_next, load_lanes;
  logic          issue_valid, issue_first, issue_last;
  logic [7:0]    issue_position;
  logic [AW-1:0] issue_addr;
  logic [8:0]    issue_pass;
  logic [9:0]    issue_column;
  logic          issue_pass0, issue_skip, issue_group0;
  logic          issue_frame_first, issue_frame_last, issue_abort;
  logic [7:0]    issue_frame;

  rsld_sequencer #(.D(D), .L(L), .G(G), .TURNAROUND(turnaround(VARIANT))) u_sequencer (
    .clk, .rst_n,
    .scene_ready, .ref_ready, .scene_frame, .scene_rows, .scene_new_frame, .scene_abort,
    .next_pass, .next_group, .group_load, .seq_frame_start, .load_next, .load_lanes, .group_wanted, .frame_rows,
    .issue_valid, .issue_position, .issue_first, .issue_last, .issue_addr,
    .issue_pass, .issue_column, .issue_pass0, .issue_skip, .issue_group0,
    .issue_frame_first, .issue_frame_last, .issue_frame, .issue_abort,
    .pass_overruns
  );

  // shared control pipeline, entry s describes the position at lane stage s
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [7:0] position;
    logic       group0;
    logic [8:0] pass;
    logic [9:0] column;
    logic       frame_first;
    logic       frame_last;
    logic [7:0] frame;
    logic       abort_marker;
  } stage_t;

  stage_t issue;
  stage_t [STAGES-1:0] stage;

  assign issue = {issue_valid, issue_first, issue_last, issue_position, issue_group0,
                  issue_pass, issue_column, issue_frame_first, issue_frame_last,
                  issue_frame, issue_abort};

  // Take the sequencer's outputs two cycles late everywhere in the correlator.
  // The lanes get them through a registered fan-out tree, because one route
  // cannot cross the die in a cycle. The stage pipeline and the return stores
  // take the local copy below, so every lane keeps its timing against them.
  stage_t issue_early, issue_late;
  logic   load_early, load_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_early <= '0;
      issue_late  <= '0;
      load_early  <= 1'b0;
      load_late   <= 1'b0;
    end else begin
      issue_early <= issue;
      issue_late  <= issue_early;
      load_early  <= load_next;
      load_late   <= load_early;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) stage[s] <= '0;
    end else begin
      stage[0] <= issue_late;
      for (int s = 1; s < STAGES; s++) stage[s] <= stage[s-1];
    end
  end

  // chain and tree wiring, index j is lane j - 8, entries 0 to 7 are the previous group
  logic [L-1:0][9:0]          pixel_out, pixel_in;
  logic [L-1:0][12:0]         centre_out, centre_in;
  logic [L-1:0][22:0]         recip_out, recip_in;
  wire logic signed [12:0]    c_all      [L+8];
  wire logic signed [13:0]    pair_all   [L+8];
  wire logic signed [14:0]    quad_all   [L+8];
  wire logic signed [12:0]    c_late_all [L+8];
  logic [L:0][RESULT_W-1:0]   result;

  assign result[L] = '0;

  // return the pixel chain tail, read address runs two cycles ahead of lane 0
  logic [9:0]    pixel_return [D];
  logic [9:0]    pixel_return_q;
  logic [PW-1:0] pixel_read_addr;

  always_ff @(posedge clk) begin
    if (stage[0].valid) pixel_return[stage[0].position[PW-1:0]] <= pixel_out[L-1];
    pixel_return_q <= pixel_return[pixel_read_addr];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pixel_read_addr <= '0;
    else if (load_late)
      pixel_read_addr <= '0;
    else if (pixel_read_addr != PW'(D - 1))
      pixel_read_addr <= pixel_read_addr + PW'(1);
  end

  // Columns left of 0 hold zero reference pixels, so group 0 takes zeros instead of the return data.
  assign pixel_in[0] = issue_late.group0 ? '0 : pixel_return_q;

  // return the centre and reciprocal chain tails through one store
  logic [35:0]   centre_return [D];
  logic [35:0]   centre_return_q;
  logic [PW-1:0] centre_read_addr;
  logic [12:0]   centre_tail [11];
  logic [22:0]   recip_return [11];

  always_ff @(posedge clk) begin
    centre_tail[0] <= centre_out[L-1];
    for (int i = 1; i < 11; i++) centre_tail[i] <= centre_tail[i-1];
  end

  always_ff @(posedge clk) begin
    if (stage[18].valid)
      centre_return[stage[18].position[PW-1:0]] <= {centre_tail[10], recip_out[L-1]};
    centre_return_q <= centre_return[centre_read_addr];
  end

  always_ff @(posedge clk) begin
    centre_read_addr <= (stage[4].position == '0) ? '0 : PW'(stage[4].position - 8'd1);
  end

  always_ff @(posedge clk) begin
    recip_return[0] <= centre_return_q[22:0];
    for (int i = 1; i < 11; i++) recip_return[i] <= recip_return[i-1];
  end

  assign centre_in[0] = stage[6].group0 ? '0 : centre_return_q[35:23];
  assign recip_in[0]  = stage[17].group0 ? '0 : recip_return[10];

  // neighbour links
  for (genvar k = 1; k < L; k++) begin : g_links
    assign pixel_in[k]  = pixel_out[k-1];
    assign centre_in[k] = centre_out[k-1];
    assign recip_in[k]  = recip_out[k-1];
  end

  // delay the last eight column sums of a group for lanes 0 to 7 of the next
  logic [8*13-1:0] c_delay [D];
  logic [8*13-1:0] c_delay_q;
  logic [8*13-1:0] c_delay_in;
  logic [PW-1:0]   c_delay_read_addr;

  for (genvar j = 0; j < 8; j++) begin : g_delay_in
    assign c_delay_in[j*13 +: 13] = c_all[L + j];
  end

  always_ff @(posedge clk) begin
    c_delay_read_addr <= stage[0].position[PW-1:0];
    if (stage[3].valid) c_delay[stage[3].position[PW-1:0]] <= c_delay_in;
    c_delay_q <= c_delay[c_delay_read_addr];
  end

  // rebuild the partial sums of the previous group
  logic signed [12:0] c_previous      [8];
  logic signed [13:0] pair_previous   [2:7];
  logic signed [14:0] quad_previous   [4:7];
  logic signed [12:0] c_previous4     [8];
  logic signed [12:0] c_previous5     [8];
  logic signed [12:0] c_late_previous [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) c_previous[j] <= $signed(c_delay_q[j*13 +: 13]);
    for (int j = 2; j < 8; j++) pair_previous[j] <= 14'(c_previous[j]) + 14'(c_previous[j-1]);
    for (int j = 4; j < 8; j++) quad_previous[j] <= 15'(pair_previous[j]) + 15'(pair_previous[j-2]);
    for (int j = 0; j < 8; j++) begin
      c_previous4[j]     <= c_previous[j];
      c_previous5[j]     <= c_previous4[j];
      c_late_previous[j] <= c_previous5[j];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_previous
    assign c_all[j]      = c_previous[j];
    assign c_late_all[j] = c_late_previous[j];
    if (j >= 2) begin : g_pair
      assign pair_all[j] = pair_previous[j];
    end else begin : g_pair_none
      assign pair_all[j] = '0;
    end
    if (j >= 4) begin : g_quad
      assign quad_all[j] = quad_previous[j];
    end else begin : g_quad_none
      assign quad_all[j] = '0;
    end
  end

  // lane control through the tree, taken two stages early from the pipeline
  localparam int LANE_GROUPS = (L + 3) / 4;
  localparam int CONTROL_W = AW + 18;

  logic [LANE_GROUPS-1:0][CONTROL_W-1:0] group_control;

  rsld_fanout #(.W(CONTROL_W), .BRANCHES(3), .LEAVES(LANE_GROUPS)) u_control_tree (
    .clk,
    .d ({load_lanes, issue_valid, issue_addr, issue_pass0, issue_skip,
         stage[3].first, stage[3].group0, stage[14].first,
         stage[20].valid, stage[20].first, stage[20].last, stage[20].position}),
    .q (group_control)
  );

  // lanes
  for (genvar k = 0; k < L; k++) begin : g_lane
    logic          lane_load, lane_valid, lane_pass0, lane_skip;
    logic [AW-1:0] lane_addr;
    logic          sum_first, sum_group0, recip_first;
    logic          key_valid, key_first, key_last;
    logic [7:0]    key_position;

    assign {lane_load, lane_valid, lane_addr, lane_pass0, lane_skip, sum_first, sum_group0, recip_first,
            key_valid, key_first, key_last, key_position} = group_control[k / 4];

    rsld_lane #(.D(D), .G(G), .LOW_LANE(k < 8)) u_lane (
      .clk,
      .load_next    (lane_load),
      .issue_valid  (lane_valid),
      .issue_addr   (lane_addr),
      .issue_pass0  (lane_pass0),
      .issue_skip   (lane_skip),
      .sum_first,
      .sum_group0,
      .recip_first,
      .key_valid,
      .key_first,
      .key_last,
      .key_position,
      .s_enter      (s_enter[k]),
      .s_leave      (s_leave[k]),
      .s_sum        (s_sum[k]),
      .s_dev        (s_dev[k]),
      .r_enter      (r_enter[k]),
      .r_leave      (r_leave[k]),
      .r_sum        (r_sum[k]),
      .r_recip      (r_recip[k]),
      .pixel_in     (pixel_in[k]),
      .pixel_out    (pixel_out[k]),
      .centre_in    (centre_in[k]),
      .centre_out   (centre_out[k]),
      .recip_in     (recip_in[k]),
      .recip_out    (recip_out[k]),
      .c_left1      (c_all[k + 7]),
      .pair_left2   (pair_all[k + 6]),
      .quad_left4   (quad_all[k + 4]),
      .c_left8      (c_late_all[k]),
      .c_out        (c_all[k + 8]),
      .pair_out     (pair_all[k + 8]),
      .quad_out     (quad_all[k + 8]),
      .c_late_out   (c_late_all[k + 8]),
      .result_in    (result[k + 1]),
      .result_out   (result[k])
    );
  end

  // result chain output
  rsld_result_chain #(.L(L)) u_result_chain (
    .clk, .rst_n,
    .capture             (stage[27].valid && stage[27].last),
    .capture_pass        (stage[27].pass),
    .capture_column      (stage[27].column),
    .capture_frame_first (stage[27].frame_first),
    .capture_frame_last  (stage[27].frame_last),
    .capture_frame       (stage[27].frame),
    .abort_marker        (stage[27].abort_marker),
    .chain_head          (result[0]),
    .res_valid, .res_row, .res_col, .res_best,
    .res_kb, .res_kl, .res_kr, .res_k2, .res_dev,
    .res_frame_start, .res_frame, .res_frame_end, .res_frame_abort
  );

endmodule
