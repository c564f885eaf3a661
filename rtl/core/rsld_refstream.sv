// Reference streamer

module rsld_refstream #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE,
  parameter int TIMEOUT = 8192
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  rsld_pkg::core_config_t cfg,

  input  logic [8:0]             next_pass,
  input  logic [4:0]             next_group,
  input  logic                   group_load,
  input  logic                   seq_frame_start,
  input  logic                   group_wanted,
  input  logic [8:0]             frame_rows,

  output logic                   ref_ready,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  r_enter,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  r_leave,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][11:0] r_sum,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][23:0] r_recip,
  output logic                   ref_missing,
  output logic                   frame_depth,

  output logic                   ref_req_valid,
  input  logic                   ref_req_ready,
  output logic [8:0]             ref_req_row,
  input  logic                   ref_rsp_valid,
  input  logic [31:0]            ref_rsp_data,
  input  logic [8:0]             ref_rsp_row,
  input  logic                   ref_rsp_last,
  input  logic                   ref_abort
);

  import rsld_pkg::*;

  localparam int D = positions(VARIANT);
  localparam int L = lanes(VARIANT);
  localparam int PIXEL_SLOTS = 11;
  localparam int SUM_SLOTS   = 6;
  localparam int LW = $clog2(L + 1);
  localparam int TW = $clog2(TIMEOUT + 1);
  localparam int MW = $clog2(D + TURNAROUND + 2);

  // Local settings and response port
  // The shell drives cfg and the response port from far across the die, so both are
  // registered on arrival. Rows are fetched whenever the reference is loaded, calibration
  // mode included, so that a frame that turns depth on finds its first rows in the ring.
  // Depth itself is chosen at the sequencer's frame start and holds for the frame, and the
  // peak stage takes the same choice. A lost reference turns depth off at once, and an
  // abort drops the rows and the fill in progress.
  logic        depth_enable;
  logic        depth_enable_next;
  logic        depth_choice;
  logic        depth_choice_next;
  logic        usable;
  logic        usable_next;
  logic        response_valid;
  logic [31:0] response_data;
  logic [8:0]  response_row;
  logic        response_last;
  logic        abort;

  assign usable_next       = cfg.ref_loaded && !abort;
  assign depth_choice_next = cfg.ref_loaded && (seq_frame_start ? !cfg.calibration : depth_choice);
  assign depth_enable_next = depth_choice_next && !abort;

  assign frame_depth = depth_choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_enable   <= 1'b0;
      depth_choice   <= 1'b0;
      usable         <= 1'b0;
      response_valid <= 1'b0;
      response_data  <= '0;
      response_row   <= '0;
      response_last  <= 1'b0;
      abort          <= 1'b0;
    end else begin
      depth_enable   <= depth_enable_next;
      depth_choice   <= depth_choice_next;
      usable         <= usable_next;
      response_valid <= ref_rsp_valid;
      response_data  <= ref_rsp_data;
      response_row   <= ref_rsp_row;
      response_last  <= ref_rsp_last;
      abort          <= ref_abort;
    end
  end

  // Row ring tags
  logic [PIXEL_SLOTS-1:0]      pixel_valid;
  logic [8:0]                  pixel_tag [PIXEL_SLOTS];
  logic [SUM_SLOTS-1:0]        sum_valid;
  logic [8:0]                  sum_tag [SUM_SLOTS];

  // Pass seen by the slot search, one cycle behind next_pass
  logic [8:0]  scan_pass;
  logic [8:0]  prefetch_row;
  logic        pass_changed;
  logic signed [10:0] pass_now;
  logic signed [10:0] pass_low_pixel;
  logic signed [10:0] pass_low_sum;

  assign pass_changed = scan_pass != next_pass;
  assign pass_now     = 11'(scan_pass);

  // The lowest rows that the pass needs are registered with the pass, so that each tag test
  // below is two compares side by side instead of a subtraction followed by a compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pass      <= '0;
      pass_low_pixel <= -11'sd9;
      pass_low_sum   <= -11'sd4;
      prefetch_row   <= 9'd1;
    end else begin
      scan_pass      <= next_pass;
      pass_low_pixel <= $signed(11'(next_pass)) - 11'sd9;
      pass_low_sum   <= $signed(11'(next_pass)) - 11'sd4;
      prefetch_row   <= (next_pass + 1'b1 < frame_rows) ? next_pass + 1'b1 : 9'd0;
    end
  end

  // rows from pass - 9 (pixels) or pass - 4 (sums) to pass, and the prefetch row
  function automatic logic pixel_needed(logic [8:0] row);
    return (row <= scan_pass && $signed({2'b00, row}) >= pass_low_pixel) || row == prefetch_row;
  endfunction

  function automatic logic sum_needed(logic [8:0] row);
    return (row <= scan_pass && $signed({2'b00, row}) >= pass_low_sum) || row == prefetch_row;
  endfunction

  function automatic logic [4:0] pixel_first(logic [PIXEL_SLOTS-1:0] hits);
    logic [4:0] hit;
    hit = 5'h10;
    for (int i = PIXEL_SLOTS - 1; i >= 0; i--) begin
      if (hits[i]) hit = 5'(i);
    end
    return hit;
  endfunction

  function automatic logic [3:0] sum_first(logic [SUM_SLOTS-1:0] hits);
    logic [3:0] hit;
    hit = 4'h8;
    for (int i = SUM_SLOTS - 1; i >= 0; i--) begin
      if (hits[i]) hit = 4'(i);
    end
    return hit;
  endfunction

  function automatic logic [PIXEL_SLOTS-1:0] pixel_hits(logic [8:0] row);
    logic [PIXEL_SLOTS-1:0] hits;
    for (int i = 0; i < PIXEL_SLOTS; i++) hits[i] = pixel_valid[i] && pixel_tag[i] == row;
    return hits;
  endfunction

  function automatic logic [SUM_SLOTS-1:0] sum_hits(logic [8:0] row);
    logic [SUM_SLOTS-1:0] hits;
    for (int i = 0; i < SUM_SLOTS; i++) hits[i] = sum_valid[i] && sum_tag[i] == row;
    return hits;
  endfunction

  // Ring memories
  logic [4:0]  pixel_memory [PIXEL_SLOTS * 640];
  logic [26:0] sum_memory [SUM_SLOTS * 640];

  logic        write_enable;
  logic [12:0] pixel_write_address;
  logic [11:0] sum_write_address;
  logic [12:0] pixel_read_address;
  logic [11:0] sum_read_address;
  logic [4:0]  pixel_read;
  logic [26:0] sum_read;
  logic [4:0]  write_pixel;
  logic [26:0] write_sum;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      pixel_memory[pixel_write_address] <= write_pixel;
      sum_memory[sum_write_address]     <= write_sum;
    end
    pixel_read <= pixel_memory[pixel_read_address];
    sum_read   <= sum_memory[sum_read_address];
  end

  function automatic logic [12:0] pixel_address(logic [3:0] slot, logic [9:0] column);
    return {slot, 9'd0} + {2'd0, slot, 7'd0} + 13'(column);
  endfunction

  function automatic logic [11:0] sum_address(logic [2:0] slot, logic [9:0] column);
    return {slot, 9'd0} + {2'd0, slot, 7'd0} + 12'(column);
  endfunction

  // Fetch rows, one in flight
  typedef enum logic [1:0] { F_SCAN, F_REQUEST, F_RECEIVE } fetch_state_t;

  fetch_state_t fetch_state;
  logic [3:0]   scan_index;
  logic [8:0]   fetch_row;
  logic [3:0]   fetch_pixel_slot;
  logic [2:0]   fetch_sum_slot;
  logic [9:0]   fetch_count;
  logic [TW-1:0] fetch_timer;
  logic         fetch_enable;
  logic [2:0]   scan_hold;

  logic signed [10:0] scan_value;
  logic [8:0]         scan_row;
  logic               scan_skip;
  logic               scan_needs_sum;
  logic [8:0]         match_row;
  logic               match_skip;
  logic               match_needs_sum;
  logic [PIXEL_SLOTS-1:0] match_pixel;
  logic [SUM_SLOTS-1:0]   match_sum;
  logic               scan_missing;
  logic [4:0]         scan_pixel_hit;
  logic [3:0]         scan_sum_hit;
  logic [3:0]         pixel_victim;
  logic [2:0]         sum_victim;
  logic [PIXEL_SLOTS-1:0] pixel_free;
  logic [SUM_SLOTS-1:0]   sum_free;
  logic               pick_missing;
  logic [8:0]         pick_row;
  logic [3:0]         pick_pixel_slot;
  logic [2:0]         pick_sum_slot;

  assign fetch_enable = usable;

  // The search runs in three stages: candidate row, tag compares with the free slots,
  // then the slot choice. A candidate a few cycles old is still a row that was wanted,
  // so fetching it is safe. The scan waits after every tag change and every pass change
  // until the stages have caught up, so that a victim is never a row of the new pass.
  always_comb begin
    scan_value = (scan_index == 4'd10) ? 11'(prefetch_row) : pass_now - 11'sd9 + 11'(scan_index);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_row        <= '0;
      scan_skip       <= 1'b1;
      scan_needs_sum  <= 1'b0;
      match_row       <= '0;
      match_skip      <= 1'b1;
      match_needs_sum <= 1'b0;
      match_pixel     <= '0;
      match_sum       <= '0;
      pixel_free      <= '1;
      sum_free        <= '1;
    end else begin
      scan_row        <= scan_value[8:0];
      scan_skip       <= scan_value < 0;
      // pass - 9 + index reaches pass - 4 from index 5 on; the prefetch row is compared
      scan_needs_sum  <= (scan_index == 4'd10) ? $signed({2'b00, prefetch_row}) >= pass_low_sum
                                               : scan_index >= 4'd5;

      match_row       <= scan_row;
      match_skip      <= scan_skip;
      match_needs_sum <= scan_needs_sum;
      match_pixel     <= pixel_hits(scan_row);
      match_sum       <= sum_hits(scan_row);
      for (int i = 0; i < PIXEL_SLOTS; i++) pixel_free[i] <= !pixel_valid[i] || !pixel_needed(pixel_tag[i]);
      for (int i = 0; i < SUM_SLOTS; i++) sum_free[i] <= !sum_valid[i] || !sum_needed(sum_tag[i]);
    end
  end

  always_comb begin
    // a row that is half present is written back into its own slot
    scan_pixel_hit = pixel_first(match_pixel);
    scan_sum_hit   = sum_first(match_sum);

    scan_missing = !match_skip && (scan_pixel_hit == 5'h10 || (match_needs_sum && scan_sum_hit == 4'h8));

    pixel_victim = '0;
    for (int i = PIXEL_SLOTS - 1; i >= 0; i--) begin
      if (pixel_free[i]) pixel_victim = 4'(i);
    end
    if (scan_pixel_hit != 5'h10) pixel_victim = scan_pixel_hit[3:0];

    sum_victim = '0;
    for (int i = SUM_SLOTS - 1; i >= 0; i--) begin
      if (sum_free[i]) sum_victim = 3'(i);
    end
    if (scan_sum_hit != 4'h8) sum_victim = scan_sum_hit[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_missing    <= 1'b0;
      pick_row        <= '0;
      pick_pixel_slot <= '0;
      pick_sum_slot   <= '0;
    end else begin
      pick_missing    <= scan_missing;
      pick_row        <= match_row;
      pick_pixel_slot <= pixel_victim;
      pick_sum_slot   <= sum_victim;
    end
  end

  assign ref_req_valid = (fetch_state == F_REQUEST);
  assign ref_req_row   = fetch_row;

  // The row compare is registered with the response. fetch_row changes only when
  // the fetch leaves F_SCAN, and a response is taken only in F_RECEIVE, which
  // comes at least one F_REQUEST cycle later, so the registered compare always
  // holds the row of the fetch in progress when it is used.
  logic response_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) response_hit <= 1'b0;
    else        response_hit <= ref_rsp_row == fetch_row;
  end

  logic response_match;
  assign response_match = (fetch_state == F_RECEIVE) && response_valid && response_hit;

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && fetch_state == F_RECEIVE && response_valid && response_hit != (response_row == fetch_row))
      $fatal(1, "refstream: registered response row compare is stale");
  end
`endif

  // Step the write addresses along with fetch_count instead of multiplying the slot out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable        <= 1'b0;
      pixel_write_address <= '0;
      sum_write_address   <= '0;
      write_pixel         <= '0;
      write_sum           <= '0;
    end else begin
      write_enable <= response_match && fetch_count < 10'd640;
      write_pixel  <= response_data[31:27];
      write_sum    <= response_data[26:0];
      if (fetch_state == F_REQUEST) begin
        pixel_write_address <= pixel_address(fetch_pixel_slot, 10'd0);
        sum_write_address   <= sum_address(fetch_sum_slot, 10'd0);
      end else if (write_enable) begin
        pixel_write_address <= pixel_write_address + 1'b1;
        sum_write_address   <= sum_write_address + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state      <= F_SCAN;
      scan_index       <= '0;
      scan_hold        <= '1;
      fetch_row        <= '0;
      fetch_pixel_slot <= '0;
      fetch_sum_slot   <= '0;
      fetch_count      <= '0;
      fetch_timer      <= '0;
      pixel_valid      <= '0;
      sum_valid        <= '0;
      for (int i = 0; i < PIXEL_SLOTS; i++) pixel_tag[i] <= '0;
      for (int i = 0; i < SUM_SLOTS; i++) sum_tag[i] <= '0;
    end else begin
      case (fetch_state)
        F_SCAN: begin
          scan_index <= (scan_index == 4'd10) ? 4'd0 : scan_index + 1'b1;
          if (scan_hold != '0) scan_hold <= scan_hold - 1'b1;
          if (fetch_enable && pick_missing && scan_hold == '0) begin
            fetch_row        <= pick_row;
            fetch_pixel_slot <= pick_pixel_slot;
            fetch_sum_slot   <= pick_sum_slot;
            pixel_valid[pick_pixel_slot] <= 1'b0;
            sum_valid[pick_sum_slot]     <= 1'b0;
            fetch_state      <= F_REQUEST;
          end
        end

        F_REQUEST: begin
          fetch_count <= '0;
          fetch_timer <= '0;
          if (ref_req_ready) fetch_state <= F_RECEIVE;
        end

        F_RECEIVE: begin
          fetch_timer <= fetch_timer + 1'b1;
          if (response_match) begin
            fetch_count <= fetch_count + 1'b1;
            if (response_last) begin
              // a row with a missing word is asked for again
              if (fetch_count == 10'd639) begin
                pixel_valid[fetch_pixel_slot] <= 1'b1;
                pixel_tag[fetch_pixel_slot]   <= fetch_row;
                sum_valid[fetch_sum_slot]     <= 1'b1;
                sum_tag[fetch_sum_slot]       <= fetch_row;
                fetch_state                   <= F_SCAN;
                scan_index                    <= 4'd1;
                scan_hold                     <= '1;
              end else begin
                fetch_state <= F_REQUEST;
              end
            end
          end else if (fetch_timer == TW'(TIMEOUT)) begin
            fetch_state <= F_REQUEST;
          end
        end

        default: fetch_state <= F_SCAN;
      endcase

      if (pass_changed) scan_hold <= '1;

      // drop everything on an hram reset or while depth is off
      if (abort || !fetch_enable) begin
        pixel_valid <= '0;
        sum_valid   <= '0;
        fetch_state <= F_SCAN;
        scan_index  <= 4'd1;
        scan_hold   <= '1;
      end
    end
  end

  // Group fill, one lane every two cycles
  logic        filled;
  logic [8:0]  filled_pass;
  logic [4:0]  filled_group;
  logic        filling;
  logic        load_seen;
  logic [LW-1:0] issue_lane;
  logic        issue_phase;
  logic [LW-1:0] output_count;
  logic [9:0]  issue_column;
  logic [4:0]  enter_slot, leave_slot;
  logic [3:0]  centre_slot;
  logic        rows_ready;
  logic        fill_disabled;

  function automatic logic [9:0] group_base(logic [4:0] group);
    logic [9:0] sum;
    sum = '0;
    for (int i = 0; i < 6; i++) begin
      if (L[i]) sum = sum + (10'(group) << i);
    end
    return sum;
  endfunction

  // Look the rows up in three stages, a result counts only for the pass it was made for
  logic [8:0]  leave_row, centre_row;
  logic        row_enable;
  logic [PIXEL_SLOTS-1:0] enter_hits, leave_hits;
  logic [SUM_SLOTS-1:0]   centre_hits;
  logic [8:0]  hits_pass;
  logic        hits_enable;
  logic [8:0]  lookup_pass;
  logic        lookup_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_row     <= '0;
      centre_row    <= '0;
      row_enable    <= 1'b0;
      enter_hits    <= '0;
      leave_hits    <= '0;
      centre_hits   <= '0;
      hits_pass     <= '1;
      hits_enable   <= 1'b0;
      enter_slot    <= 5'h10;
      leave_slot    <= 5'h10;
      centre_slot   <= 4'h8;
      lookup_pass   <= '1;
      lookup_enable <= 1'b0;
    end else begin
      leave_row     <= next_pass - 9'd9;
      centre_row    <= next_pass - 9'd4;
      row_enable    <= depth_enable;

      enter_hits    <= pixel_hits(scan_pass);
      leave_hits    <= pixel_hits(leave_row);
      centre_hits   <= sum_hits(centre_row);
      hits_pass     <= scan_pass;
      hits_enable   <= row_enable;

      enter_slot    <= pixel_first(enter_hits);
      leave_slot    <= pixel_first(leave_hits);
      centre_slot   <= sum_first(centre_hits);
      lookup_pass   <= hits_pass;
      lookup_enable <= hits_enable;
    end
  end

  assign rows_ready = !lookup_enable ||
                      (enter_slot != 5'h10 &&
                       (lookup_pass < 9'd9 || leave_slot != 5'h10) &&
                       (lookup_pass < 9'd4 || centre_slot != 4'h8));

  logic        fill_start;
  logic [4:0]  drain_count;
  logic        target_moved;
  logic [12:0] use_enter_base, use_leave_base;
  logic [11:0] use_centre_base;
  logic        use_leave, use_centre;

  // a change of depth_enable at a frame start also calls for new vectors
  assign target_moved = filled_pass != next_pass || filled_group != next_group ||
                        fill_disabled == depth_enable;
  assign fill_start   = !filling && !load_seen && (!filled || target_moved) && rows_ready &&
                        lookup_pass == next_pass && lookup_enable == depth_enable &&
                        (drain_count == '0);

  // lane reads
  logic        lane_issue;
  logic [9:0]  lane_column;
  logic        lane_enter_ok, lane_leave_ok, lane_centre_in, lane_centre_use;

  always_comb begin
    lane_column     = issue_column;
    lane_enter_ok   = !fill_disabled && lane_column < 10'd640;
    lane_leave_ok   = lane_enter_ok && use_leave;
    lane_centre_in  = !fill_disabled && use_centre && lane_column >= 10'd4 && lane_column < 10'd644;
    lane_centre_use = lane_centre_in && lane_column >= 10'd8 && lane_column <= 10'd639;
    lane_issue      = filling && issue_lane != LW'(L);

    pixel_read_address = (issue_phase ? use_leave_base : use_enter_base) + 13'(lane_column);
    sum_read_address   = use_centre_base + 12'(lane_column);
  end

  // read results, one stage behind the issue
  logic        read_phase;
  logic        read_active;
  logic        read_enter_ok, read_leave_ok, read_centre_in, read_centre_use;
  logic [4:0]  held_enter;
  logic [26:0] held_sum;
  logic        held_enter_ok, held_centre_in, held_centre_use;

  logic        square_valid;
  logic [4:0]  square_enter, square_leave;
  logic signed [11:0] square_sr;
  logic [14:0] square_srr;
  logic        square_use;
  logic signed [23:0] sr_squared;

  logic        dev_valid, dev_usable;
  logic [20:0] dev_value;
  logic [21:0] dev_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled       <= 1'b0;
      drain_count  <= '0;
      filled_pass  <= '0;
      filled_group <= '0;
      filling      <= 1'b0;
      load_seen    <= 1'b0;
      issue_lane   <= '0;
      issue_phase  <= 1'b0;
      issue_column <= '0;
      fill_disabled <= 1'b0;
      use_enter_base  <= '0;
      use_leave_base  <= '0;
      use_centre_base <= '0;
      use_leave    <= 1'b0;
      use_centre   <= 1'b0;
      read_active  <= 1'b0;
      read_phase   <= 1'b0;
      read_enter_ok <= 1'b0;
      read_leave_ok <= 1'b0;
      read_centre_in <= 1'b0;
      read_centre_use <= 1'b0;
      held_enter   <= '0;
      held_sum     <= '0;
      held_enter_ok <= 1'b0;
      held_centre_in <= 1'b0;
      held_centre_use <= 1'b0;
      square_valid <= 1'b0;
      square_enter <= '0;
      square_leave <= '0;
      square_sr    <= '0;
      square_srr   <= '0;
      square_use   <= 1'b0;
    end else begin
      // give next_pass one cycle to advance after a load
      load_seen <= group_load;
      if (group_load) filled <= 1'b0;

      if (fill_start) begin
        filling         <= 1'b1;
        filled          <= 1'b0;
        filled_pass     <= next_pass;
        filled_group    <= next_group;
        issue_lane      <= '0;
        issue_phase     <= 1'b0;
        issue_column    <= group_base(next_group);
        fill_disabled   <= !depth_enable;
        use_enter_base  <= pixel_address(enter_slot[3:0], 10'd0);
        use_leave_base  <= pixel_address(leave_slot[3:0], 10'd0);
        // the centre sums are read four columns behind, the base takes the offset
        use_centre_base <= sum_address(centre_slot[2:0], 10'd0) - 12'd4;
        use_leave       <= next_pass >= 9'd9;
        use_centre      <= next_pass >= 9'd4;
      end else if (lane_issue) begin
        issue_phase <= !issue_phase;
        if (issue_phase) begin
          issue_lane   <= issue_lane + 1'b1;
          issue_column <= issue_column + 1'b1;
        end
      end else if (filling && output_count == LW'(L)) begin
        filling <= 1'b0;
        filled  <= !target_moved;
      end

      // a target that moves during a fill restarts it once the pipeline is empty
      if (drain_count != '0) drain_count <= drain_count - 1'b1;
      if ((filling && target_moved && !group_load) || abort) begin
        filling     <= 1'b0;
        filled      <= 1'b0;
        drain_count <= '1;
      end

      read_active <= lane_issue;
      read_phase  <= issue_phase;
      if (lane_issue && !issue_phase) begin
        read_enter_ok   <= lane_enter_ok;
        read_centre_in  <= lane_centre_in;
        read_centre_use <= lane_centre_use;
      end
      if (lane_issue && issue_phase) read_leave_ok <= lane_leave_ok;

      // enter pixel and sums arrive after phase 0, leave pixel after phase 1
      square_valid <= 1'b0;
      if (read_active && !read_phase) begin
        held_enter      <= pixel_read;
        held_sum        <= sum_read;
        held_enter_ok   <= read_enter_ok;
        held_centre_in  <= read_centre_in;
        held_centre_use <= read_centre_use;
      end
      if (read_active && read_phase) begin
        square_valid <= 1'b1;
        square_enter <= held_enter_ok ? held_enter : 5'd0;
        square_leave <= read_leave_ok ? pixel_read : 5'd0;
        square_sr    <= held_centre_in ? held_sum[26:15] : 12'sd0;
        square_srr   <= held_centre_in ? held_sum[14:0] : 15'd0;
        square_use   <= held_centre_use;
      end
    end
  end

  // DR = 81*SRR - SR^2 and the range check
  logic signed [24:0] dev_full;
  logic               square_stage_valid;
  logic [4:0]         square_stage_enter, square_stage_leave;
  logic signed [11:0] square_stage_sr;
  logic [14:0]        square_stage_srr;
  logic               square_stage_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) square_stage_valid <= 1'b0;
    else        square_stage_valid <= square_valid;
  end

  always_ff @(posedge clk) begin
    sr_squared         <= square_sr * square_sr;
    square_stage_enter <= square_enter;
    square_stage_leave <= square_leave;
    square_stage_sr    <= square_sr;
    square_stage_srr   <= square_srr;
    square_stage_use   <= square_use;
  end

  always_comb begin
    dev_full = 25'({square_stage_srr, 6'd0}) + 25'({square_stage_srr, 4'd0}) + 25'(square_stage_srr) -
               25'(sr_squared);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dev_valid <= 1'b0;
    else        dev_valid <= square_stage_valid;
  end

  always_ff @(posedge clk) begin
    dev_usable <= square_stage_use &&
                  square_stage_sr >= 12'(SUM_MIN) && square_stage_sr <= 12'(SUM_MAX) &&
                  square_stage_srr <= 15'(SQ_MAX) && dev_full >= 0;
    dev_value  <= dev_full[20:0];
    dev_tag    <= {square_stage_enter, square_stage_leave, square_stage_sr};
  end

  logic        recip_valid;
  logic [23:0] recip_value;
  logic [21:0] recip_tag;

  rsld_recip #(.TAG_W(22)) u_recip (
    .clk, .rst_n,
    .in_valid(dev_valid), .in_usable(dev_usable), .in_dev(dev_value), .in_tag(dev_tag),
    .out_valid(recip_valid), .out_recip(recip_value), .out_tag(recip_tag)
  );

  // Shift finished lanes in from the top, lane 0 ends up lowest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
    end else begin
      if (fill_start) output_count <= '0;
      if (recip_valid && filling) output_count <= output_count + 1'b1;
      if (!filling) output_count <= '0;
    end
  end

  // The vectors sit next to their lanes all over the die and have no reset,
  // because a lane loads them only once a whole group has been shifted in. The
  // shift enable goes through a registered fan-out tree, because one enable
  // cannot reach every lane in a cycle, and the word entering the top lane
  // waits two cycles to match.
  localparam int LANE_GROUPS = (L + 3) / 4;

  logic [LANE_GROUPS-1:0] shift_group;
  logic [L-1:0] shift_lane;
  logic [21:0]  tag_early, tag_late;
  logic [23:0]  recip_early, recip_late;

  rsld_fanout #(.W(1), .BRANCHES(3), .LEAVES(LANE_GROUPS)) u_shift_tree (
    .clk, .d(recip_valid && filling), .q(shift_group));

  for (genvar k = 0; k < L; k++) begin : g_shift
    assign shift_lane[k] = shift_group[k / 4];
  end

  always_ff @(posedge clk) begin
    tag_early   <= recip_tag;
    recip_early <= recip_value;
    tag_late    <= tag_early;
    recip_late  <= recip_early;
  end

  always_ff @(posedge clk) begin
    if (shift_lane[L-1]) begin
      r_enter[L-1] <= tag_late[21:17];
      r_leave[L-1] <= tag_late[16:12];
      r_sum[L-1]   <= tag_late[11:0];
      r_recip[L-1] <= recip_late;
    end
    for (int k = 0; k < L - 1; k++) begin
      if (shift_lane[k]) begin
        r_enter[k] <= r_enter[k+1];
        r_leave[k] <= r_leave[k+1];
        r_sum[k]   <= r_sum[k+1];
        r_recip[k] <= r_recip[k+1];
      end
    end
  end

  // Register the ready flag, which otherwise reaches every lane through the
  // sequencer's load. It drops a cycle early on a load, an abort or a change of
  // depth_enable. After a load or a frame start the target moves and the flag is
  // stale for one cycle, while group_load or seq_frame_start holds the sequencer.
  logic ready_now;

  assign ready_now = filled && !filling && !target_moved && !load_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ref_ready <= 1'b0;
    else        ref_ready <= ready_now && !group_load && !abort && (fill_disabled != depth_enable_next);
  end

`ifndef SYNTHESIS
  // Check that the registered flag never runs ahead of the state. Skip the check in
  // reset, because a flop that saw no reset edge keeps its random start value until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && ref_ready && !ready_now && !group_load && !seq_frame_start)
      $fatal(1, "refstream: registered ready set while the group is not ready");
  end
`endif

  // Late reference row, counted only while the sequencer wants a group in a frame
  logic [MW-1:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count  <= '0;
      ref_missing <= 1'b0;
    end else begin
      if (group_load || seq_frame_start) wait_count <= '0;
      else if (group_wanted && !ready_now && wait_count != '1) wait_count <= wait_count + 1'b1;

      if (seq_frame_start) ref_missing <= 1'b0;
      else if (depth_enable && group_wanted && !rows_ready && wait_count > MW'(D + TURNAROUND))
        ref_missing <= 1'b1;
    end
  end

endmodule
