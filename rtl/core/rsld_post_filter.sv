// Small-region test and 3x3 median

module rsld_post_filter (
  input  logic        clk,
  input  logic        rst_n,

  // items from the input queue
  input  logic        in_valid,
  output logic        in_pop,
  input  logic [33:0] in_item,

  // filtered pixels and frame events, one per cycle at most
  output logic        out_valid,
  output logic        out_event,
  output logic [1:0]  out_kind,
  output logic [22:0] out_payload,
  output logic [8:0]  out_row,
  output logic [9:0]  out_col,
  output logic        out_pixel_valid,
  output logic [11:0] out_dsub,
  output logic [7:0]  out_conf,
  output logic [3:0]  out_reason,

  // holds the peak stage's next frame or bottom border row
  output logic        row_hold
);

  import rsld_pkg::*;

  localparam logic [1:0] ITEM_PIXEL = 2'd0;
  localparam logic [1:0] ITEM_START = 2'd1;
  localparam logic [1:0] ITEM_END   = 2'd2;
  localparam logic [1:0] ITEM_ABORT = 2'd3;

  localparam logic [7:0]  NO_BEST = 8'hFF;
  localparam logic [11:0] NO_DSUB = 12'hFFF;
  localparam int FLUSH_ROWS = 3;

  typedef struct packed {
    logic        valid;
    logic        event_item;
    logic [1:0]  kind;
    logic [22:0] payload;
    logic [9:0]  x;
    logic [9:0]  y;
    logic        pad;
    logic        cut;
    logic [2:0]  y_clipped;
    logic        region_row_real;
    logic        median_row_real;
    logic [7:0]  best;
    logic [19:0] data;
  } step_t;

  // ------------------------------------------------------------------
  // Step sequencer
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    MODE_RUN, MODE_PAD, MODE_FLUSH, MODE_FINISH, MODE_END, MODE_ABORT
  } mode_t;

  mode_t      mode;
  logic [9:0] x, y;
  logic [9:0] real_rows;
  logic       frame_open;
  logic [1:0] flush_left;
  logic       flush_wait;
  step_t      step;

  logic [1:0]  item_kind;
  logic [11:0] item_dsub;
  logic [7:0]  item_best, item_conf;
  logic [3:0]  item_reason;

  assign item_kind   = in_item[33:32];
  assign item_dsub   = in_item[31:20];
  assign item_best   = in_item[19:12];
  assign item_conf   = in_item[11:4];
  assign item_reason = in_item[3:0];

  always_comb begin
    in_pop = 1'b0;
    if (mode == MODE_RUN && in_valid) begin
      in_pop = !(item_kind == ITEM_START && frame_open);
    end
  end

  always_comb begin
    step                 = '0;
    step.x               = x;
    step.y               = y;
    step.pad             = x >= 10'd640;
    step.y_clipped       = (y > 10'd4) ? 3'd4 : y[2:0];
    step.region_row_real = (y >= 10'd2) && (y - 10'd2 < real_rows);
    step.median_row_real = (y >= 10'd3) && (y - 10'd3 < real_rows);
    step.best            = NO_BEST;
    step.payload         = in_item[22:0];

    case (mode)
      MODE_RUN: begin
        if (in_valid && in_pop) begin
          if (item_kind == ITEM_PIXEL) begin
            step.valid = frame_open;
            if (item_reason == REASON_VALID) begin
              step.best = item_best;
              step.data = {item_dsub, item_conf};
            end else begin
              step.data = {16'd0, item_reason};
            end
          end else if (item_kind == ITEM_START) begin
            step.valid      = 1'b1;
            step.event_item = 1'b1;
            step.kind       = ITEM_START;
          end else if (frame_open && x == 0 && item_kind == ITEM_ABORT) begin
            step.valid      = 1'b1;
            step.event_item = 1'b1;
            step.kind       = ITEM_ABORT;
          end
        end else if (in_valid && item_kind == ITEM_START && frame_open && x == 0) begin
          step.valid      = 1'b1;
          step.event_item = 1'b1;
          step.kind       = ITEM_ABORT;
        end
      end

      // A row that a cut interrupts is completed with steps that carry no
      // pixel, and the pixels that those steps emit are sent as border pixels.
      MODE_PAD, MODE_FLUSH, MODE_FINISH: begin
        step.valid = !flush_wait;
        step.cut   = mode == MODE_FINISH;
      end

      MODE_END: begin
        step.valid      = 1'b1;
        step.event_item = 1'b1;
        step.kind       = ITEM_END;
      end

      MODE_ABORT: begin
        step.valid      = 1'b1;
        step.event_item = 1'b1;
        step.kind       = ITEM_ABORT;
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= MODE_RUN;
      x          <= '0;
      y          <= '0;
      real_rows  <= '1;
      frame_open <= 1'b0;
      flush_left <= '0;
    end else begin
      case (mode)
        MODE_RUN: begin
          if (in_valid) begin
            case (item_kind)
              ITEM_PIXEL: begin
                if (frame_open) begin
                  x <= x + 1'b1;
                  if (x == 10'd639) mode <= MODE_PAD;
                end
              end

              // a start inside a frame cuts the open frame first
              ITEM_START: begin
                if (!frame_open) begin
                  frame_open <= 1'b1;
                  x          <= '0;
                  y          <= '0;
                  real_rows  <= '1;
                end else if (x == 0) begin
                  frame_open <= 1'b0;
                end else begin
                  mode <= MODE_FINISH;
                end
              end

              ITEM_END: begin
                if (frame_open) begin
                  if (x == 0) begin
                    mode       <= MODE_FLUSH;
                    real_rows  <= y;
                    flush_left <= 2'(FLUSH_ROWS);
                  end else begin
                    mode <= MODE_FINISH;
                  end
                end
              end

              default: begin
                if (frame_open) begin
                  if (x == 0) frame_open <= 1'b0;
                  else        mode <= MODE_FINISH;
                end
              end
            endcase
          end
        end

        MODE_PAD, MODE_FLUSH, MODE_FINISH: begin
          if (x == 10'd642) begin
            x <= '0;
            y <= y + 1'b1;
            if (mode == MODE_PAD) begin
              mode <= MODE_RUN;
            end else if (mode == MODE_FINISH) begin
              mode <= MODE_ABORT;
            end else begin
              flush_left <= flush_left - 1'b1;
              if (flush_left == 2'd1) mode <= MODE_END;
            end
          end else if (!flush_wait) begin
            x <= x + 1'b1;
          end
        end

        default: begin
          frame_open <= 1'b0;
          mode       <= MODE_RUN;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Row pacing
  // ------------------------------------------------------------------

  // No sensor paces the seven rows that follow the last matching row, the peak stage's four
  // bottom border rows and the three flush rows. Each of them starts only when the longest
  // spacing of two matching rows in the frame has passed since the previous row started, so
  // the bridge FIFO takes them at the row rate. Row 5 is left out of the spacing, because
  // row 4 starts with its border pixels right after the top border rows.
  localparam int SPACING_W = 14;

  logic [SPACING_W-1:0] since_row, row_period;
  logic [9:0]           body_last;
  logic [8:0]           item_rows;
  logic                 frame_begin, row_start, row_due;

  assign item_rows   = in_item[9:1];
  assign frame_begin = mode == MODE_RUN && in_valid && item_kind == ITEM_START && !frame_open;
  assign row_start   = step.valid && !step.event_item && x == 10'd0;
  assign flush_wait  = mode == MODE_FLUSH && x == 10'd0 && !row_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_row  <= '1;
      row_period <= '0;
      body_last  <= '0;
      row_due    <= 1'b1;
      row_hold   <= 1'b0;
    end else begin
      if (row_start)            since_row <= SPACING_W'(1);
      else if (since_row != '1) since_row <= since_row + 1'b1;

      // measure the matching rows from row 6 to row rows-5
      if (frame_begin) begin
        row_period <= '0;
        body_last  <= 10'(item_rows) - 10'd5;
      end else if (row_start && y >= 10'd6 && y <= body_last && since_row > row_period) begin
        row_period <= since_row;
      end

      // hold the peak stage from the last matching row on, and through the flush
      row_due  <= since_row >= row_period;
      row_hold <= frame_open && y >= body_last && (!row_due || mode != MODE_RUN);
    end
  end

  // ------------------------------------------------------------------
  // Region line store: rows y-1..y-4 of best, rows y-1..y-2 of data
  // ------------------------------------------------------------------

  step_t s0, s1, s2, s3, s4;
  logic [71:0] region_line [640];
  logic [71:0] region_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0 <= '0;
      s1 <= '0;
    end else begin
      s0 <= step;
      s1 <= s0;
    end
  end

  logic s0_access, s1_access;
  assign s0_access = s0.valid && !s0.event_item && !s0.pad;
  assign s1_access = s1.valid && !s1.event_item && !s1.pad;

  always_ff @(posedge clk) begin
    if (s0_access) region_read <= region_line[s0.x];
    if (s1_access) region_line[s1.x] <= {s1.best, region_read[71:48], s1.data, region_read[39:20]};
  end

  // Rows above row 0 still hold the previous frame, so they are masked by y.
  logic [4:0][7:0] column;
  logic [19:0]     column_centre;

  always_comb begin
    column[0] = s1.best;
    for (int k = 1; k < 5; k++) begin
      column[k] = (32'(s1.y_clipped) < k) ? NO_BEST : region_read[71 - 8*(k-1) -: 8];
    end
    if (s1.pad) column = {5{NO_BEST}};
    column_centre = region_read[19:0];
  end

  // window columns, index 4 newest
  logic [4:0][4:0][7:0] window;
  logic [2:0][19:0]     centre_data;
  logic                 s1_step;

  assign s1_step = s1.valid && !s1.event_item;

  always_ff @(posedge clk) begin
    if (s1_step) begin
      window      <= {column, window[4:1]};
      centre_data <= {column_centre, centre_data[2:1]};
    end
  end

  // ------------------------------------------------------------------
  // Support count
  // ------------------------------------------------------------------

  logic [23:0] support;
  logic [7:0]  centre_best_s3, centre_best_s4;
  logic [19:0] centre_data_s3, centre_data_s4;
  logic [4:0]  count_s4;
  logic [4:0]  region_min, region_min_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s2 <= s1;
      s3 <= s2;
      s4 <= s3;
    end
  end

  logic [23:0] support_next;

  for (genvar c = 0; c < 5; c++) begin : g_support_col
    for (genvar k = 0; k < 5; k++) begin : g_support_row
      localparam int INDEX = c * 5 + k - ((c * 5 + k > 12) ? 1 : 0);
      if (!(c == 2 && k == 2)) begin : g_neighbour
        logic [8:0] difference;
        assign difference = {1'b0, window[c][k]} - {1'b0, window[2][2]};
        assign support_next[INDEX] = (difference == 9'd0) || (difference == 9'd1) ||
                                     (difference == 9'h1FF);
      end
    end
  end

  always_ff @(posedge clk) begin
    support        <= support_next;
    centre_best_s3 <= window[2][2];
    centre_data_s3 <= centre_data[0];
  end

  always_ff @(posedge clk) begin
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 24; i++) total = total + 5'(support[i]);
    count_s4       <= total;
    centre_best_s4 <= centre_best_s3;
    centre_data_s4 <= centre_data_s3;
  end

  // take region_min with the frame's start event
  assign region_min_next = s4.payload[22:18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) region_min <= '0;
    else if (s4.valid && s4.event_item && s4.kind == ITEM_START) region_min <= region_min_next;
  end

  // ------------------------------------------------------------------
  // Region decision
  // ------------------------------------------------------------------

  step_t       r0;
  logic [11:0] region_code;
  logic [7:0]  region_side;

  always_ff @(posedge clk or negedge rst_n) begin
    logic centre_valid, kept, column_real;
    if (!rst_n) begin
      r0          <= '0;
      region_code <= NO_DSUB;
      region_side <= '0;
    end else begin
      centre_valid = centre_best_s4 != NO_BEST;
      kept         = centre_valid && (count_s4 >= region_min);
      column_real  = (s4.x >= 10'd2) && (s4.x <= 10'd641);
      r0 <= s4;
      if (!(s4.region_row_real && column_real)) begin
        region_code <= NO_DSUB;
        region_side <= '0;
      end else if (kept) begin
        region_code <= centre_data_s4[19:8];
        region_side <= centre_data_s4[7:0];
      end else begin
        region_code <= NO_DSUB;
        region_side <= {4'd0, centre_valid ? REASON_REGION : centre_data_s4[3:0]};
      end
    end
  end

  // ------------------------------------------------------------------
  // Median line store: rows y-3..y-4 of codes, row y-3 of side data
  // ------------------------------------------------------------------

  step_t       m1, m2;
  logic [31:0] median_line [640];
  logic [31:0] median_read;
  logic [11:0] region_code_m1;
  logic [7:0]  region_side_m1;
  logic        r0_access, m1_access;
  logic [9:0]  r0_address, m1_address;

  assign r0_address = r0.x - 10'd2;
  assign m1_address = m1.x - 10'd2;
  assign r0_access  = r0.valid && !r0.event_item && (r0.x >= 10'd2) && (r0.x <= 10'd641);
  assign m1_access  = m1.valid && !m1.event_item && (m1.x >= 10'd2) && (m1.x <= 10'd641);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) m1 <= '0;
    else        m1 <= r0;
  end

  always_ff @(posedge clk) begin
    region_code_m1 <= region_code;
    region_side_m1 <= region_side;
    if (r0_access) median_read <= median_line[r0_address];
    if (m1_access) median_line[m1_address] <= {region_code_m1, median_read[31:20], region_side_m1};
  end

  logic [2:0][11:0] median_column;

  always_comb begin
    if (m1_access) median_column = {median_read[19:8], median_read[31:20], region_code_m1};
    else           median_column = {3{NO_DSUB}};
  end

  // median window columns, index 2 newest, row 0 newest
  logic [2:0][2:0][11:0] median_window;
  logic [1:0][7:0]       median_side;
  logic                  m1_step;

  assign m1_step = m1.valid && !m1.event_item;

  always_ff @(posedge clk) begin
    if (m1_step) begin
      median_window <= {median_column, median_window[2:1]};
      median_side   <= {median_read[7:0], median_side[1]};
    end
  end

  // ------------------------------------------------------------------
  // Median network
  // ------------------------------------------------------------------

  function automatic logic [11:0] min2(logic [11:0] a, logic [11:0] b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [11:0] max2(logic [11:0] a, logic [11:0] b);
    return (a < b) ? b : a;
  endfunction

  localparam int MEDIAN_STAGES = 7;

  // step fields alongside the network
  step_t [MEDIAN_STAGES-1:0] median_meta;
  logic  [MEDIAN_STAGES-1:0][11:0] median_centre;
  logic  [MEDIAN_STAGES-1:0][7:0]  median_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2          <= '0;
      median_meta <= '0;
    end else begin
      m2          <= m1;
      median_meta <= {median_meta[MEDIAN_STAGES-2:0], m2};
    end
  end

  always_ff @(posedge clk) begin
    median_centre <= {median_centre[MEDIAN_STAGES-2:0], median_window[1][1]};
    median_carry  <= {median_carry[MEDIAN_STAGES-2:0], median_side[0]};
  end

  // Invalid neighbours take the centre value. Each stage below holds at most
  // two compares in series.
  logic [2:0][2:0][11:0] value_s1;
  logic [2:0][11:0]      pair_low_s2, pair_high_s2, third_s2;
  logic [2:0][11:0]      low_s3, mid_s3, high_s3;

  for (genvar col = 0; col < 3; col++) begin : g_column
    for (genvar row = 0; row < 3; row++) begin : g_substitute
      always_ff @(posedge clk) begin
        value_s1[col][row] <= (median_window[col][row] == NO_DSUB) ? median_window[1][1] :
                                                                      median_window[col][row];
      end
    end

    // sort the pair, then place the third value
    always_ff @(posedge clk) begin
      pair_low_s2[col]  <= min2(value_s1[col][0], value_s1[col][1]);
      pair_high_s2[col] <= max2(value_s1[col][0], value_s1[col][1]);
      third_s2[col]     <= value_s1[col][2];
      low_s3[col]       <= min2(pair_low_s2[col], third_s2[col]);
      high_s3[col]      <= max2(pair_high_s2[col], third_s2[col]);
      mid_s3[col]       <= max2(pair_low_s2[col], min2(pair_high_s2[col], third_s2[col]));
    end
  end

  // largest low, smallest high, middle pair
  logic [11:0] low_s4, high_s4, mid_low_s4, mid_high_s4, mid_third_s4;

  always_ff @(posedge clk) begin
    low_s4       <= max2(max2(low_s3[0], low_s3[1]), low_s3[2]);
    high_s4      <= min2(min2(high_s3[0], high_s3[1]), high_s3[2]);
    mid_low_s4   <= min2(mid_s3[0], mid_s3[1]);
    mid_high_s4  <= max2(mid_s3[0], mid_s3[1]);
    mid_third_s4 <= mid_s3[2];
  end

  // median of the middles, then the final three
  logic [11:0] low_s5, high_s5, mid_s5;
  logic [11:0] final_low_s6, final_high_s6, final_third_s6;
  logic [11:0] median_s7;

  always_ff @(posedge clk) begin
    low_s5         <= low_s4;
    high_s5        <= high_s4;
    mid_s5         <= max2(mid_low_s4, min2(mid_high_s4, mid_third_s4));
    final_low_s6   <= min2(low_s5, mid_s5);
    final_high_s6  <= max2(low_s5, mid_s5);
    final_third_s6 <= high_s5;
    median_s7      <= max2(final_low_s6, min2(final_high_s6, final_third_s6));
  end

  // ------------------------------------------------------------------
  // Output
  // ------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  step_t       last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] last_centre;
  logic [7:0]  last_side;
  logic        last_real;
  logic        last_no_reference;

  assign last        = median_meta[MEDIAN_STAGES-1];
  assign last_centre = median_centre[MEDIAN_STAGES-1];
  assign last_side   = median_carry[MEDIAN_STAGES-1];
  assign last_real   = last.median_row_real && (last.x >= 10'd3) && (last.x <= 10'd642);

  assign last_no_reference = last_centre == NO_DSUB && last_side[3:0] == REASON_NO_REFERENCE;

  assign out_valid       = last.valid && (last.event_item || last_real);
  assign out_event       = last.event_item;
  assign out_kind        = last.kind;
  assign out_payload     = last.payload;
  assign out_row         = 9'(last.y - 10'd3);
  assign out_col         = last.x - 10'd3;
  // A pixel emitted while a cut row is completed has a window that reaches
  // past the last pixel of the frame, so it is sent with reason 1, like the border.
  // A pixel that read reason 9 keeps it, because that rule comes first.
  assign out_pixel_valid = last_centre != NO_DSUB && !last.cut;
  assign out_dsub        = median_s7;
  assign out_conf        = (last_centre != NO_DSUB && !last.cut) ? last_side : 8'd0;
  assign out_reason      = (last.cut && !last_no_reference) ? REASON_BORDER :
                           (last_centre != NO_DSUB) ? REASON_VALID : last_side[3:0];

endmodule
