// Pass and group sequencer

module rsld_sequencer #(
  parameter int D = 160,
  parameter int L = 34,
  parameter int G = 19,
  parameter int TURNAROUND = 32,
  localparam int AW = $clog2(G * D)
) (
  input  logic          clk,
  input  logic          rst_n,

  // providers
  input  logic          scene_ready,
  input  logic          ref_ready,
  input  logic [7:0]    scene_frame,
  input  logic [8:0]    scene_rows,
  input  logic          scene_new_frame,
  input  logic          scene_abort,
  output logic [8:0]    next_pass,
  output logic [4:0]    next_group,
  output logic          group_load,
  output logic          seq_frame_start,
  output logic          load_next,
  output logic          load_lanes,
  output logic          group_wanted,
  output logic [8:0]    frame_rows,

  // position issue, one cycle ahead of lane stage 0
  output logic          issue_valid,
  output logic [7:0]    issue_position,
  output logic          issue_first,
  output logic          issue_last,
  output logic [AW-1:0] issue_addr,
  output logic [8:0]    issue_pass,
  output logic [9:0]    issue_column,
  output logic          issue_pass0,
  output logic          issue_skip,
  output logic          issue_group0,
  output logic          issue_frame_first,
  output logic          issue_frame_last,
  output logic [7:0]    issue_frame,
  output logic          issue_abort,

  output logic [15:0]   pass_overruns
);


  logic       in_frame;
  logic       group_zero;
  logic       pending;
  logic [7:0] pending_frame;
  logic [8:0] pending_rows;
  logic [7:0] frame_number;

  logic       abort_now, start_now, last_group, last_pass;
  logic       slot_next, slot_ready, slot_lanes, slot_open;

  // The register half of the slot test is formed a cycle ahead in slot_ready,
  // because the group-load decision through abort_now was the slowest path of
  // the correlator. Only the providers' flags remain in front of load_next.
  // A twin of the decision, load_lanes, loads the fields that go to the lane
  // control tree, so neither copy has to reach both the tree and the stage
  // pipeline in one cycle.
  assign abort_now  = in_frame && (scene_abort || scene_new_frame);
  assign start_now  = !in_frame && pending && !scene_new_frame && !scene_abort;
  assign last_group = (next_group == 5'(G - 1));
  assign last_pass  = (next_pass == frame_rows - 9'd1);
  assign slot_open  = slot_ready && !scene_abort && !scene_new_frame;
  assign load_next  = slot_open && scene_ready && ref_ready;
  assign load_lanes = slot_lanes && !scene_abort && !scene_new_frame && scene_ready && ref_ready;

  // open a slot when the frame goes on, no group loads and the issue ends
  assign slot_next = in_frame && !abort_now && !load_next
                     && (!issue_valid || issue_last || issue_position == 8'(D - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) slot_ready <= 1'b0;
    else        slot_ready <= slot_next;
  end

  // keep the twin apart from slot_ready in synthesis
`ifdef SYNTHESIS
  (* keep *) FD1S3DX u_slot_lanes (.CK(clk), .CD(!rst_n), .D(slot_next), .Q(slot_lanes));
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) slot_lanes <= 1'b0;
    else        slot_lanes <= slot_next;
  end
`endif

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame        <= 1'b0;
      pending         <= 1'b0;
      pending_frame   <= '0;
      pending_rows    <= 9'd16;
      frame_rows      <= 9'd16;
      frame_number    <= '0;
      seq_frame_start <= 1'b0;
      next_pass       <= '0;
      next_group      <= '0;
      group_zero      <= 1'b1;
    end else begin
      seq_frame_start <= start_now;

      if (scene_new_frame) begin
        pending       <= 1'b1;
        pending_frame <= scene_frame;
        pending_rows  <= scene_rows;
      end else if (scene_abort && !in_frame) begin
        pending       <= 1'b0;
      end

      if (abort_now) begin
        in_frame <= 1'b0;
      end else if (start_now) begin
        in_frame     <= 1'b1;
        pending      <= 1'b0;
        frame_rows   <= pending_rows;
        frame_number <= pending_frame;
        next_pass    <= '0;
        next_group   <= '0;
        group_zero   <= 1'b1;
      end else if (load_next) begin
        next_group <= last_group ? 5'd0 : next_group + 5'd1;
        group_zero <= last_group;
        if (last_group) next_pass <= next_pass + 9'd1;
        if (last_group && last_pass) in_frame <= 1'b0;
      end
    end
  end

  // issue positions, groups back to back
  logic [AW-1:0] slot_base;
  logic [9:0]    column_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_load        <= 1'b0;
      issue_valid       <= 1'b0;
      issue_position    <= '0;
      issue_first       <= 1'b0;
      issue_last        <= 1'b0;
      issue_pass        <= '0;
      issue_column      <= '0;
      issue_group0      <= 1'b0;
      issue_frame_first <= 1'b0;
      issue_frame_last  <= 1'b0;
      issue_frame       <= '0;
      issue_abort       <= 1'b0;
      column_base       <= '0;
    end else begin
      group_load  <= load_next;
      issue_abort <= abort_now;

      if (abort_now) begin
        issue_valid <= 1'b0;
      end else if (load_next) begin
        issue_valid       <= 1'b1;
        issue_position    <= '0;
        issue_first       <= 1'b1;
        issue_last        <= (D == 1);
        issue_column      <= group_zero ? '0 : column_base;
        issue_pass        <= next_pass;
        issue_group0      <= group_zero;
        issue_frame_first <= (next_pass == '0) && group_zero;
        issue_frame_last  <= last_pass && last_group;
        issue_frame       <= frame_number;
        column_base       <= (group_zero ? '0 : column_base) + 10'(L);
      end else if (issue_valid && !issue_last) begin
        issue_position <= issue_position + 8'd1;
        issue_first    <= 1'b0;
        issue_last     <= (issue_position == 8'(D - 2));
      end else begin
        issue_valid <= 1'b0;
      end
    end
  end

  // issue the lane fields with the twin decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_addr  <= '0;
      issue_pass0 <= 1'b0;
      issue_skip  <= 1'b0;
      slot_base   <= '0;
    end else if (load_lanes) begin
      issue_addr  <= group_zero ? '0 : slot_base;
      issue_pass0 <= (next_pass == '0);
      issue_skip  <= (next_pass < 9'd9);
      slot_base   <= (group_zero ? '0 : slot_base) + AW'(D);
    end else if (!abort_now && issue_valid && !issue_last) begin
      issue_addr <= issue_addr + AW'(1);
    end
  end

`ifndef SYNTHESIS
  // check the group-0 flag and the slot registers once out of reset
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) checking <= 1'b0;
    else        checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checking && group_zero != (next_group == '0))
      $fatal(1, "sequencer: group-0 flag disagrees with next_group");
    if (checking && slot_ready != (in_frame && !seq_frame_start && !group_load && (!issue_valid || issue_last)))
      $fatal(1, "sequencer: slot register disagrees with the issue state");
    if (checking && slot_lanes != slot_ready)
      $fatal(1, "sequencer: slot registers disagree");
  end
`endif

  // Count a pass that waits more than the turnaround budget for its reference
  // row after its scene rows are ready. A pass that waits for the sensor is
  // normal, because the sensor paces the core, and is not counted. Nor is the
  // first pass of a frame, which waits for the streamer's first rows.
  localparam logic [5:0] WAIT_LIMIT = 6'(TURNAROUND + 1);

  logic       waiting;
  logic       waiting_q;
  logic [5:0] reference_wait;

  // The providers' ready flags reach here combinationally, so the wait is
  // counted one cycle late from a register to keep them off this path.
  assign waiting = slot_open && group_zero && next_pass != '0 && scene_ready && !ref_ready;

  // tell the streamer when a group is wanted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) group_wanted <= 1'b0;
    else        group_wanted <= slot_open;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q      <= 1'b0;
      reference_wait <= '0;
      pass_overruns  <= '0;
    end else begin
      waiting_q <= waiting;

      if (group_load || !in_frame)
        reference_wait <= '0;
      else if (waiting_q && reference_wait != WAIT_LIMIT)
        reference_wait <= reference_wait + 6'd1;

      if (waiting_q && reference_wait == WAIT_LIMIT - 6'd1 && pass_overruns != 16'hFFFF)
        pass_overruns <= pass_overruns + 16'd1;
    end
  end

endmodule
