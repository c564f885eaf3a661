// Peak stage

// The variant and most configuration fields are not used here.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module rsld_peak #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  rsld_pkg::core_config_t   cfg,
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  input  logic                     res_valid,
  input  logic [8:0]               res_row,
  input  logic [9:0]               res_col,
  input  logic [7:0]               res_best,
  input  logic signed [23:0]       res_kb,
  input  logic signed [23:0]       res_kl,
  input  logic signed [23:0]       res_kr,
  input  logic signed [23:0]       res_k2,
  input  logic [20:0]              res_dev,
  input  logic                     res_frame_start,
  input  logic [7:0]               res_frame,
  input  logic                     res_frame_end,
  input  logic                     res_frame_abort,
  input  logic [8:0]               frame_rows,
  input  logic                     frame_depth,

  output logic                     pk_valid,
  output logic [8:0]               pk_row,
  output logic [9:0]               pk_col,
  output logic [11:0]              pk_dsub,
  output logic [7:0]               pk_best,
  output logic [7:0]               pk_conf,
  output logic [3:0]               pk_reason,
  output logic                     pk_frame_start,
  output logic [7:0]               pk_frame,
  output logic                     pk_frame_end,
  output logic                     pk_frame_abort,
  input  logic                     pk_hold
);

  import rsld_pkg::*;

  localparam int ROOT_LATENCY      = 19;
  localparam int CONF_LATENCY      = 8;
  localparam int FIT_LATENCY       = 4;
  localparam int THRESHOLD_LATENCY = 10;
  localparam int FIFO_LOG2         = 11;
  localparam int ROW_GAP           = 4;
  localparam int FRAME_GAP         = 2560;
  localparam logic [21:0] ROOT_SATURATED = 22'h1F_FFFF;

  // Settings taken from the configuration
  typedef struct packed {
    logic        depth_enable;
    logic        ref_loaded;
    logic [8:0]  rows;
    logic [20:0] texture_min;
    logic [7:0]  ncc_min;
    logic [7:0]  confidence_min;
  } settings_t;

  // Marker fields
  typedef struct packed {
    logic       close;
    logic       cut;
    logic       start;
    logic [7:0] frame;
    logic       depth_enable;
    logic [8:0] rows;
  } marker_t;

  // Per-item sideband through the root pipeline
  typedef struct packed {
    marker_t    fields;
    logic       epoch;
    logic [7:0] best;
    logic       depth_enable;
    logic       kb_invalid;
    logic       kb_positive;
    logic       texture_low;
    logic       search_edge;
    logic [7:0] confidence_min;
  } side_t;

  // Root inputs of one key
  typedef struct packed {
    logic       zero;
    logic       negative;
    logic [5:0] field;
  } root_side_t;

  // Sign flags of one root
  typedef struct packed {
    logic zero;
    logic negative;
  } root_sign_t;

  // Alignment of one neighbour root
  typedef struct packed {
    root_sign_t sign;
    logic       under;
    logic       over;
    logic [4:0] amount;
  } align_side_t;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  // Register the settings with the results, so that a settings change keeps
  // its place in the result stream.
  logic               result_valid, result_frame_start, result_frame_end, result_frame_abort;
  logic [8:0]         result_row;
  logic [9:0]         result_col;
  logic [7:0]         result_best, result_frame;
  logic signed [23:0] result_kb, result_kl, result_kr, result_k2;
  logic [20:0]        result_dev;
  settings_t          settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid       <= 1'b0;
      result_frame_start <= 1'b0;
      result_frame_end   <= 1'b0;
      result_frame_abort <= 1'b0;
      settings           <= '0;
    end else begin
      result_valid            <= res_valid;
      result_frame_start      <= res_frame_start;
      result_frame_end        <= res_frame_end;
      result_frame_abort      <= res_frame_abort;
      settings.depth_enable   <= frame_depth;
      settings.ref_loaded     <= cfg.ref_loaded;
      settings.rows           <= frame_rows;
      settings.texture_min    <= cfg.texture_min;
      settings.ncc_min        <= cfg.ncc_min;
      settings.confidence_min <= cfg.confidence_min;
    end
  end

  always_ff @(posedge clk) begin
    result_row   <= res_row;
    result_col   <= res_col;
    result_best  <= res_best;
    result_kb    <= res_kb;
    result_kl    <= res_kl;
    result_kr    <= res_kr;
    result_k2    <= res_k2;
    result_dev   <= res_dev;
    result_frame <= res_frame;
  end

  // ------------------------------------------------------------------
  // Frame tracking
  // ------------------------------------------------------------------

  logic       in_frame;
  logic       epoch;
  logic [8:0] expect_row, next_row;
  logic [9:0] expect_col, next_col;
  logic [8:0] frame_last_row;
  logic       expect_at_end;
  logic       frame_depth_enable;
  logic [20:0] frame_texture_min;
  logic [7:0] frame_ncc_min;
  logic [7:0] frame_confidence_min;
  logic       cut_request;
  logic       cut_epoch;
  logic       started_last, taken_last;

  // Compare each arriving result with the expected position, the one after
  // it and the first of a frame, because the expected position moves on with
  // the result taken in the same cycle.
  logic match_current, match_next, match_first;

  always_ff @(posedge clk) begin
    match_current <= (res_row == expect_row) && (res_col == expect_col);
    match_next    <= (res_row == next_row) && (res_col == next_col);
    match_first   <= (res_row == 9'd4) && (res_col == 10'd4);
  end

  logic    position_ok;
  logic    take_pixel, make_marker;
  marker_t marker_now;

  assign position_ok = started_last ? match_first : taken_last ? match_next : match_current;

  always_comb begin
    logic mismatch, cut;

    mismatch = result_valid && !position_ok;
    cut      = cut_request && (cut_epoch == epoch);

    marker_now              = '0;
    marker_now.frame        = result_frame;
    // a start takes the new setting, a close the frame's own after any loss
    marker_now.depth_enable = result_frame_start ? settings.depth_enable : frame_depth_enable;
    marker_now.rows         = settings.rows;

    if (in_frame) begin
      if (result_frame_abort || result_frame_start || mismatch || cut) begin
        marker_now.close = 1'b1;
        marker_now.cut   = 1'b1;
      end else if (result_frame_end) begin
        marker_now.close = 1'b1;
        marker_now.cut   = !expect_at_end;
      end
    end
    marker_now.start = result_frame_start;

    make_marker = marker_now.close || marker_now.start;
    take_pixel  = in_frame && result_valid && !make_marker;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame             <= 1'b0;
      epoch                <= 1'b0;
      expect_row           <= '0;
      expect_col           <= '0;
      next_row             <= '0;
      next_col             <= 10'd1;
      frame_last_row       <= '0;
      expect_at_end        <= 1'b0;
      frame_depth_enable   <= 1'b0;
      frame_texture_min    <= '0;
      frame_ncc_min        <= '0;
      frame_confidence_min <= '0;
      started_last         <= 1'b0;
      taken_last           <= 1'b0;
    end else begin
      started_last <= result_frame_start;
      taken_last   <= take_pixel;

      if (marker_now.close) in_frame <= 1'b0;

      // A frame is complete once the expected position has passed its last
      // pixel and reads row rows-4, column 4. At the frame start that holds
      // only for 8 rows.
      if (result_frame_start) begin
        in_frame             <= 1'b1;
        epoch                <= !epoch;
        expect_row           <= 9'd4;
        expect_col           <= 10'd4;
        next_row             <= 9'd4;
        next_col             <= 10'd5;
        frame_last_row       <= settings.rows - 9'd4;
        expect_at_end        <= settings.rows == 9'd8;
        frame_depth_enable   <= settings.depth_enable;
        frame_texture_min    <= settings.texture_min;
        frame_ncc_min        <= settings.ncc_min;
        frame_confidence_min <= settings.confidence_min;
      end else if (!settings.ref_loaded) begin
        // Mark the rest of the frame as having no reference rather than no candidate,
        // because the streamer drops its rows when the reference is lost.
        frame_depth_enable <= 1'b0;
      end

      if (take_pixel) begin
        expect_row    <= next_row;
        expect_col    <= next_col;
        expect_at_end <= (next_row == frame_last_row) && (next_col == 10'd4);
        if (next_col == 10'd635) begin
          next_col <= 10'd4;
          next_row <= next_row + 1'b1;
        end else begin
          next_col <= next_col + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Item register
  // ------------------------------------------------------------------

  side_t              in_side;
  logic               in_pixel, in_marker;
  logic signed [23:0] in_kb, in_kl, in_kr, in_k2;
  logic [20:0]        in_dev;
  logic [7:0]         in_ncc_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_side   <= '0;
      in_pixel  <= 1'b0;
      in_marker <= 1'b0;
    end else begin
      in_pixel               <= take_pixel;
      in_marker              <= make_marker;
      in_side.fields         <= marker_now;
      in_side.epoch          <= result_frame_start ? !epoch : epoch;
      in_side.best           <= result_best;
      in_side.depth_enable   <= frame_depth_enable;
      in_side.kb_invalid     <= result_kb == KEY_INVALID;
      in_side.kb_positive    <= result_kb > 0;
      in_side.texture_low    <= result_dev < frame_texture_min;
      in_side.search_edge    <= result_kl == KEY_INVALID || result_kr == KEY_INVALID;
      in_side.confidence_min <= frame_confidence_min;
    end
  end

  always_ff @(posedge clk) begin
    in_kb      <= result_kb;
    in_kl      <= result_kl;
    in_kr      <= result_kr;
    in_k2      <= result_k2;
    in_dev     <= result_dev;
    in_ncc_min <= frame_ncc_min;
  end

  // ------------------------------------------------------------------
  // Signed roots
  // ------------------------------------------------------------------

  function automatic root_side_t root_side(logic signed [23:0] key);
    root_side_t result;
    result.field    = 6'((key[23] ? 23'(-key) : key[22:0]) >> 17);
    result.zero     = (key == 0) || (key == KEY_INVALID);
    result.negative = key[23];
    return result;
  endfunction

  // The key's exponent field is EK + 22; an even field means an odd EK - 17,
  // which doubles the mantissa before the root.
  function automatic logic [37:0] root_radicand(logic signed [23:0] key);
    logic [17:0] magnitude;
    logic [17:0] mantissa;
    logic [18:0] doubled;
    magnitude = key[23] ? 18'(-key) : key[17:0];
    mantissa  = {1'b1, magnitude[16:0]};
    doubled   = magnitude[17] ? {1'b0, mantissa} : {mantissa, 1'b0};
    return {1'b0, doubled, 18'b0};
  endfunction

  logic [3:0][23:0]  keys;
  logic [3:0][18:0]  roots;

  assign keys = {in_k2, in_kr, in_kl, in_kb};

  for (genvar k = 0; k < 4; k++) begin : g_root
    rsld_isqrt #(.ROOT_W(19)) u_isqrt (
      .clk, .radicand(root_radicand(keys[k])), .root(roots[k])
    );
  end

  side_t root_side_out;

  rsld_post_delay #(.WIDTH($bits(side_t)), .STAGES(ROOT_LATENCY)) u_root_side (
    .clk, .rst_n, .d(in_side), .q(root_side_out)
  );

  // ------------------------------------------------------------------
  // Shift amounts, formed while the roots are taken
  // ------------------------------------------------------------------

  root_side_t [3:0]  root_fields;
  root_sign_t [3:1]  root_signs;
  logic [3:0][5:0]   root_exponents;
  align_side_t [3:1] align_in, align_out;

  // take the exponent fields
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      root_fields[k] <= root_side(keys[k]);
    end
  end

  // Only exponent differences are used, so the common offset of -29 is left
  // out. The best key's exponent is raised by 3, which turns the left shifts
  // of up to 3 into right shifts of the root with three zero bits appended.
  always_ff @(posedge clk) begin
    root_exponents[0] <= 6'(root_fields[0].field[5:1]) + (root_fields[0].field[0] ? 6'd4 : 6'd3);
    for (int k = 1; k < 4; k++) begin
      root_exponents[k] <= 6'(root_fields[k].field[5:1]) + 6'(root_fields[k].field[0]);
    end
    for (int k = 1; k < 4; k++) begin
      root_signs[k] <= {root_fields[k].zero, root_fields[k].negative};
    end
  end

  // take the exponent differences
  always_ff @(posedge clk) begin
    logic [6:0]  shift;
    align_side_t control;
    for (int k = 1; k < 4; k++) begin
      shift          = 7'(root_exponents[0]) - 7'(root_exponents[k]);
      control.sign   = root_signs[k];
      control.under  = shift[6];
      control.over   = !shift[6] && shift[5:0] >= 6'd22;
      control.amount = shift[4:0];
      align_in[k]   <= control;
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_align
    rsld_post_delay #(.WIDTH($bits(align_side_t)), .STAGES(ROOT_LATENCY - 3)) u_side (
      .clk, .rst_n, .d(align_in[k]), .q(align_out[k])
    );
  end

  // ------------------------------------------------------------------
  // Low-correlation threshold, DS*ncc_min as a key code
  // ------------------------------------------------------------------

  logic [24:0]        product_high, product_high_t2;
  logic [9:0]         product_pair_low, product_pair_high;
  logic [11:0]        product_low;
  logic [28:0]        product;
  logic [4:0][28:0]   normal_value, normal_value_next;
  logic [4:0][4:0]    normal_zeros, normal_zeros_next;
  logic [23:0]        threshold_key;
  logic [THRESHOLD_LATENCY-2:0][23:0] kb_line;
  logic               low_threshold, low_joined;

  // Keep the four low bits out of the multiplier so one MULT18X18D holds it.
  always_ff @(posedge clk) begin
    product_high      <= in_dev[20:4] * in_ncc_min;
    product_pair_low  <= (in_dev[0] ? 10'(in_ncc_min) : 10'd0) + (in_dev[1] ? {1'b0, in_ncc_min, 1'b0} : 10'd0);
    product_pair_high <= (in_dev[2] ? 10'(in_ncc_min) : 10'd0) + (in_dev[3] ? {1'b0, in_ncc_min, 1'b0} : 10'd0);
  end

  always_ff @(posedge clk) begin
    product_low     <= 12'(product_pair_low) + {product_pair_high, 2'b0};
    product_high_t2 <= product_high;
  end

  always_ff @(posedge clk) begin
    product <= {product_high_t2, 4'b0} + 29'(product_low);
  end

  // Normalize in five steps of 16, 8, 4, 2 and 1 leading zeros, one step a cycle.
  for (genvar i = 0; i < 5; i++) begin : g_normalize
    localparam int STEP = 16 >> i;

    logic [28:0] value;
    logic [4:0]  zeros;
    logic        leading;

    if (i == 0) begin : g_first
      assign value = product;
      assign zeros = '0;
    end else begin : g_next
      assign value = normal_value[i-1];
      assign zeros = normal_zeros[i-1];
    end

    assign leading              = value[28 -: STEP] == '0;
    assign normal_value_next[i] = leading ? value << STEP : value;
    assign normal_zeros_next[i] = leading ? zeros | 5'(STEP) : zeros;
  end

  always_ff @(posedge clk) begin
    normal_value <= normal_value_next;
    normal_zeros <= normal_zeros_next;
  end

  // The leading one now sits at bit 28 unless the product is 0. Its original
  // position is 28 - zeros, and the key's exponent field is that plus 14.
  always_ff @(posedge clk) begin
    threshold_key <= !normal_value[4][28] ? '0 :
                     {1'b0, 6'd42 - 6'(normal_zeros[4]), normal_value[4][27:11]};
  end

  always_ff @(posedge clk) begin
    kb_line <= {kb_line[THRESHOLD_LATENCY-3:0], in_kb};
  end

  always_ff @(posedge clk) begin
    logic signed [23:0] kb;
    kb            = kb_line[THRESHOLD_LATENCY-2];
    low_threshold <= (kb <= 0) || (kb < $signed(threshold_key));
  end

  rsld_post_delay #(.WIDTH(1), .STAGES(ROOT_LATENCY - THRESHOLD_LATENCY)) u_low_delay (
    .clk, .rst_n, .d(low_threshold), .q(low_joined)
  );

  // ------------------------------------------------------------------
  // Alignment to the best root
  // ------------------------------------------------------------------

  // Shift the three neighbours right by the biased amount over two cycles. An
  // amount below zero (a left shift of 4 or more) saturates, and so does a
  // left shift of 3 with the root's top bit set. An amount of 22 or more clears.
  logic [18:0]      best_root_s;
  logic [3:1][21:0] partial_s;
  logic [3:1][1:0]  amount_s;
  logic [3:1]       saturate_s, clear_s;
  root_sign_t [3:1] flags_s;
  side_t            side_s;
  logic             low_s;

  always_ff @(posedge clk) begin
    align_side_t control;
    logic [18:0] root;
    best_root_s <= roots[0];
    for (int k = 1; k < 4; k++) begin
      control        = align_out[k];
      root           = roots[k];
      partial_s[k]  <= {root, 3'b0} >> control.amount[2:0];
      amount_s[k]   <= control.amount[4:3];
      saturate_s[k] <= control.under || (!control.over && control.amount == 0 && root[18]);
      clear_s[k]    <= control.over;
      flags_s[k]    <= control.sign;
    end
    side_s <= root_side_out;
    low_s  <= low_joined;
  end

  // finish the shift and saturate
  logic [18:0]      best_root_m;
  logic [3:1][21:0] magnitude_m;
  root_sign_t [3:1] flags_m;
  side_t            side_m;
  logic             low_m;

  always_ff @(posedge clk) begin
    best_root_m <= best_root_s;
    for (int k = 1; k < 4; k++) begin
      if (saturate_s[k])   magnitude_m[k] <= ROOT_SATURATED;
      else if (clear_s[k]) magnitude_m[k] <= '0;
      else                 magnitude_m[k] <= partial_s[k] >> {amount_s[k], 3'b0};
    end
    flags_m <= flags_s;
    side_m  <= side_s;
    low_m   <= low_s;
  end

  // Apply the signs and take 2*vB - vL here, so that no stage of the
  // curvature has two adders in a row.
  logic [18:0]        best_root_a;
  logic signed [22:0] left_a, right_a;
  logic signed [23:0] curvature_a;
  logic [21:0]        second_a;
  side_t              side_a;
  logic               low_a;

  always_ff @(posedge clk) begin
    logic [23:0] twice_best;
    twice_best   = 24'({best_root_m, 1'b0});
    best_root_a <= best_root_m;
    left_a      <= flags_m[1].zero ? '0 :
                   flags_m[1].negative ? -$signed({1'b0, magnitude_m[1]}) : $signed({1'b0, magnitude_m[1]});
    right_a     <= flags_m[2].zero ? '0 :
                   flags_m[2].negative ? -$signed({1'b0, magnitude_m[2]}) : $signed({1'b0, magnitude_m[2]});
    curvature_a <= flags_m[1].zero ? twice_best :
                   flags_m[1].negative ? twice_best + 24'(magnitude_m[1]) : twice_best - 24'(magnitude_m[1]);
    second_a    <= (flags_m[3].zero || flags_m[3].negative) ? '0 : magnitude_m[3];
    side_a      <= side_m;
    low_a       <= low_m;
  end

  // ------------------------------------------------------------------
  // Fit and ratio operands
  // ------------------------------------------------------------------

  logic signed [23:0] difference_d;
  logic signed [24:0] curvature_d;
  logic signed [22:0] spread_d;
  logic [18:0]        best_root_d;
  logic               second_zero_d;
  side_t              side_d;
  logic               low_d;

  always_ff @(posedge clk) begin
    difference_d  <= 24'(left_a) - 24'(right_a);
    curvature_d   <= 25'(curvature_a) - 25'(right_a);
    spread_d      <= $signed({4'b0, best_root_a}) - $signed({1'b0, second_a});
    best_root_d   <= best_root_a;
    second_zero_d <= second_a == 0;
    side_d        <= side_a;
    low_d         <= low_a;
  end

  logic [22:0]        magnitude_e;
  logic [23:0]        curvature_e;
  logic               fit_zero_e, fit_negative_e, fit_positive_e;
  logic [18:0]        ratio_remainder_e, ratio_denominator_e;
  logic               ratio_full_e;
  side_t              side_e;
  logic               low_e;

  always_ff @(posedge clk) begin
    magnitude_e         <= difference_d[23] ? 23'(-difference_d) : difference_d[22:0];
    curvature_e         <= curvature_d[23:0];
    fit_zero_e          <= curvature_d == 0;
    fit_negative_e      <= difference_d < 0;
    fit_positive_e      <= difference_d > 0;
    ratio_remainder_e   <= spread_d > 0 ? spread_d[18:0] : '0;
    ratio_denominator_e <= best_root_d;
    ratio_full_e        <= second_zero_d;
    side_e              <= side_d;
    low_e               <= low_d;
  end

  // For a valid pixel the curvature is at least |n|, so the fit quotient is
  // at most 8 and the divider's remainder starts below its denominator.
  logic [24:0] fit_remainder, fit_denominator;
  logic [3:0]  fit_low;
  logic        fit_zero, fit_negative, fit_positive;
  logic [18:0] ratio_remainder, ratio_denominator;
  logic        ratio_full;
  side_t       side_b;
  logic        low_b;

  always_ff @(posedge clk) begin
    logic [27:0] numerator;
    numerator = {1'b0, magnitude_e, 4'b0} + 28'(curvature_e);

    fit_remainder     <= 25'(numerator[27:4]);
    fit_low           <= numerator[3:0];
    fit_denominator   <= {curvature_e, 1'b0};
    fit_zero          <= fit_zero_e;
    fit_negative      <= fit_negative_e;
    fit_positive      <= fit_positive_e;
    ratio_full        <= ratio_full_e;
    ratio_remainder   <= ratio_remainder_e;
    ratio_denominator <= ratio_denominator_e;
    side_b            <= side_e;
    low_b             <= low_e;
  end

  // ------------------------------------------------------------------
  // Dividers
  // ------------------------------------------------------------------

  logic [3:0] fit_quotient;
  logic [2:0] fit_flags;
  logic [7:0] ratio_quotient;
  logic       ratio_full_c;
  side_t      side_c;
  logic       low_c;

  rsld_divide #(.DEN_W(25), .Q_W(FIT_LATENCY), .SIDE_W(3)) u_fit (
    .clk,
    .remainder_in(fit_remainder), .dividend_low(fit_low), .denominator(fit_denominator),
    .side_in({fit_zero, fit_negative, fit_positive}),
    .quotient(fit_quotient), .side_out(fit_flags)
  );

  rsld_divide #(.DEN_W(19), .Q_W(CONF_LATENCY), .SIDE_W($bits(side_t) + 2)) u_ratio (
    .clk,
    .remainder_in(ratio_remainder), .dividend_low(8'd0), .denominator(ratio_denominator),
    .side_in({side_b, low_b, ratio_full}),
    .quotient(ratio_quotient), .side_out({side_c, low_c, ratio_full_c})
  );

  logic [3:0] fit_quotient_c;
  logic [2:0] fit_flags_c;

  // Carry the item flags on their own reset line, so that a reset clears
  // every item still inside the datapath.
  logic pixel_r, marker_r;

  rsld_post_delay #(.WIDTH(2), .STAGES(ROOT_LATENCY + 6 + CONF_LATENCY + 1)) u_item_delay (
    .clk, .rst_n, .d({in_pixel, in_marker}), .q({pixel_r, marker_r})
  );

  rsld_post_delay #(.WIDTH(7), .STAGES(CONF_LATENCY - FIT_LATENCY)) u_fit_delay (
    .clk, .rst_n, .d({fit_quotient, fit_flags}), .q({fit_quotient_c, fit_flags_c})
  );

  // ------------------------------------------------------------------
  // Pixel result and reason
  // ------------------------------------------------------------------

  logic [11:0] dsub_r;
  logic [7:0]  best_r, confidence_r;
  logic [3:0]  reason_r;
  marker_t     fields_r;
  logic        epoch_r;

  always_ff @(posedge clk) begin
    logic [7:0]  confidence;
    logic [3:0]  step;
    logic signed [12:0] offset;
    logic [3:0]  reason;

    confidence = ratio_full_c ? 8'd255 : ratio_quotient;
    step       = (fit_quotient_c > 4'd8) ? 4'd8 : fit_quotient_c;
    if (fit_flags_c[2])      offset = '0;
    else if (fit_flags_c[0]) offset = -13'($signed({1'b0, step}));
    else if (fit_flags_c[1]) offset = 13'($signed({1'b0, step}));
    else                     offset = '0;

    if (!side_c.depth_enable)                    reason = REASON_NO_REFERENCE;
    else if (side_c.kb_invalid)                  reason = REASON_NO_CANDIDATE;
    else if (side_c.texture_low)                 reason = REASON_TEXTURE;
    else if (low_c || !side_c.kb_positive)       reason = REASON_CORRELATION;
    else if (side_c.search_edge)                 reason = REASON_SEARCH_EDGE;
    else if (confidence < side_c.confidence_min) reason = REASON_CONFIDENCE;
    else                                         reason = REASON_VALID;

    dsub_r       <= 12'($signed({1'b0, side_c.best, 4'b0}) + offset);
    best_r       <= side_c.best;
    confidence_r <= confidence;
    reason_r     <= reason;
    fields_r     <= side_c.fields;
    epoch_r      <= side_c.epoch;
  end

  // ------------------------------------------------------------------
  // Queue write
  // ------------------------------------------------------------------

  logic        fifo_write;
  logic [33:0] fifo_word;
  logic [FIFO_LOG2:0] fifo_free;
  logic        dropping;
  logic        head_valid, head_pop;
  logic        room_low, room_none;

  always_ff @(posedge clk or negedge rst_n) begin
    marker_t fields;

    if (!rst_n) begin
      fifo_write  <= 1'b0;
      fifo_word   <= '0;
      dropping    <= 1'b0;
      cut_request <= 1'b0;
      cut_epoch   <= 1'b0;
    end else begin
      fields = fields_r;
      cut_request <= 1'b0;
      fifo_write  <= 1'b0;

      // Drop the rest of a frame once a pixel finds no room, and turn its
      // closing marker into an abort. The input side is told to cut the frame.
      if (pixel_r) begin
        if (dropping || room_low) begin
          if (!dropping) begin
            cut_request <= 1'b1;
            cut_epoch   <= epoch_r;
          end
          dropping <= 1'b1;
        end else begin
          fifo_write <= 1'b1;
          fifo_word  <= (reason_r == REASON_VALID) ?
                        {2'b00, dsub_r, best_r, confidence_r, reason_r} :
                        {2'b00, 12'd0, best_r, 8'd0, reason_r};
        end
      end else if (marker_r && !room_none) begin
        if (dropping && fields.close) fields.cut = 1'b1;
        dropping   <= 1'b0;
        fifo_write <= 1'b1;
        fifo_word  <= {1'b1, fields, 12'd0};
      end
    end
  end

  // Count the free queue words here, from the writes and pops, and decode
  // the room flags a cycle ahead, because the queue's own count is a
  // subtraction of its pointers. Both counts wrap the same way.
  logic [FIFO_LOG2:0] queue_free;
  logic               queue_pop;
  logic               free_under_four;

  assign queue_pop       = head_valid && head_pop;
  assign free_under_four = queue_free[FIFO_LOG2:2] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_free <= (FIFO_LOG2 + 1)'(1 << FIFO_LOG2);
      room_low   <= 1'b0;
      room_none  <= 1'b0;
    end else begin
      case ({fifo_write, queue_pop})
        2'b10: begin
          queue_free <= queue_free - 1'b1;
          room_low   <= (free_under_four && queue_free[1:0] != 2'd0) || queue_free == 4;
          room_none  <= queue_free == 1;
        end
        2'b01: begin
          queue_free <= queue_free + 1'b1;
          room_low   <= (free_under_four && queue_free[1:0] != 2'd3) || queue_free == '1;
          room_none  <= queue_free == '1;
        end
        default: begin
          room_low   <= free_under_four;
          room_none  <= queue_free == 0;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Pixel queue
  // ------------------------------------------------------------------

  logic [33:0] head;

  rsld_post_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_LOG2)) u_queue (
    .clk, .rst_n,
    .wr_valid(fifo_write), .wr_data(fifo_word), .free(fifo_free),
    .rd_valid(head_valid), .rd_ready(head_pop), .rd_data(head)
  );

  marker_t head_fields;
  logic    head_marker;

  assign head_marker = head[33];
  assign head_fields = head[32:12];

  // ------------------------------------------------------------------
  // Raster emitter
  // ------------------------------------------------------------------

  typedef enum logic [2:0] {
    EMIT_IDLE, EMIT_TOP, EMIT_BODY, EMIT_WAIT_END, EMIT_BOTTOM, EMIT_END, EMIT_GAP
  } emit_state_t;

  emit_state_t state;
  logic [8:0]  row;
  logic [9:0]  col;
  logic [2:0]  row_pause;
  logic [11:0] gap;
  logic [8:0]  rows;
  logic [8:0]  body_last_row, bottom_first_row, bottom_last_row;
  logic        depth_enable;
  logic        pending_start;
  marker_t     pending;

  // Keep the column tests in registers, set wherever the column is set,
  // because they gate the queue pop and the state.
  logic border_col, col_last;

  // A border pixel reads reason 9 once the reference is lost before its place in the
  // raster. The left border of a row takes the reason of the row's first pixel, so it waits
  // for that pixel at the queue head. The bottom rows take the loss from the closing marker.
  logic head_lost;

  assign head_lost = head_valid && !head_marker && head[3:0] == REASON_NO_REFERENCE;

  // The row test is registered from the row and state a cycle old. It is
  // read only at the end of a line, at least 640 cycles after either moved.
  logic band_end;

  // Row pacing
  // The output unit raises pk_hold while the rows after the last matching row wait for the
  // row rate. A frame start and the first pixel of a bottom border row wait while it is high.
  logic start_held, bottom_held;

  assign start_held  = pk_hold && state == EMIT_IDLE;
  assign bottom_held = pk_hold && state == EMIT_BOTTOM && col == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) band_end <= 1'b0;
    else        band_end <= (state == EMIT_TOP && row == 9'd3) ||
                            (state == EMIT_BODY && row == body_last_row) ||
                            (state == EMIT_BOTTOM && row == bottom_last_row);
  end

  always_comb begin
    head_pop = 1'b0;
    if (head_valid && row_pause == 0 && !start_held) begin
      case (state)
        EMIT_IDLE:     head_pop = !pending_start;
        EMIT_BODY:     head_pop = !border_col;
        EMIT_WAIT_END: head_pop = 1'b1;
        default:       head_pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic emit_border, emit_pixel, advance, start_frame, abort_frame, lost;
    /* verilator lint_off UNUSEDSIGNAL */
    marker_t start_fields;
    /* verilator lint_on UNUSEDSIGNAL */

    if (!rst_n) begin
      state            <= EMIT_IDLE;
      row              <= '0;
      col              <= '0;
      border_col       <= 1'b1;
      col_last         <= 1'b0;
      row_pause        <= '0;
      gap              <= '0;
      rows             <= '0;
      body_last_row    <= '0;
      bottom_first_row <= '0;
      bottom_last_row  <= '0;
      depth_enable     <= 1'b0;
      pending_start    <= 1'b0;
      pending          <= '0;
      pk_valid         <= 1'b0;
      pk_row           <= '0;
      pk_col           <= '0;
      pk_dsub          <= '0;
      pk_best          <= '0;
      pk_conf          <= '0;
      pk_reason        <= '0;
      pk_frame_start   <= 1'b0;
      pk_frame         <= '0;
      pk_frame_end     <= 1'b0;
      pk_frame_abort   <= 1'b0;
    end else begin
      emit_border  = 1'b0;
      emit_pixel   = 1'b0;
      start_frame  = 1'b0;
      abort_frame  = 1'b0;
      start_fields = pending;

      pk_valid       <= 1'b0;
      pk_frame_start <= 1'b0;
      pk_frame_end   <= 1'b0;
      pk_frame_abort <= 1'b0;

      if (row_pause != 0) begin
        row_pause <= row_pause - 1'b1;
      end else if (!start_held && !bottom_held) begin
        case (state)
          EMIT_IDLE: begin
            if (pending_start) begin
              start_frame = 1'b1;
            end else if (head_valid && head_marker && head_fields.start) begin
              start_frame  = 1'b1;
              start_fields = head_fields;
            end
          end

          EMIT_TOP, EMIT_BOTTOM: emit_border = 1'b1;

          EMIT_BODY: begin
            if (border_col) begin
              emit_border = head_valid || col >= 10'd4;
            end else if (head_valid) begin
              if (head_marker) abort_frame = 1'b1;
              else             emit_pixel  = 1'b1;
            end
          end

          EMIT_WAIT_END: begin
            if (head_valid) begin
              if (head_marker && head_fields.close && !head_fields.cut) begin
                depth_enable <= depth_enable && head_fields.depth_enable;
                state      <= EMIT_BOTTOM;
                row        <= bottom_first_row;
                col        <= '0;
                border_col <= 1'b1;
                col_last   <= 1'b0;
                if (head_fields.start) begin
                  pending_start <= 1'b1;
                  pending       <= head_fields;
                end
              end else begin
                abort_frame = 1'b1;
              end
            end
          end

          EMIT_END: begin
            pk_frame_end <= 1'b1;
            gap          <= 12'(FRAME_GAP);
            state        <= EMIT_GAP;
          end

          EMIT_GAP: begin
            if (gap == 0) state <= EMIT_IDLE;
            else          gap   <= gap - 1'b1;
          end

          default: state <= EMIT_IDLE;
        endcase
      end

      // start a frame with its top border
      if (start_frame) begin
        pending_start    <= 1'b0;
        rows             <= start_fields.rows;
        body_last_row    <= start_fields.rows - 9'd5;
        bottom_first_row <= start_fields.rows - 9'd4;
        bottom_last_row  <= start_fields.rows - 9'd1;
        depth_enable     <= start_fields.depth_enable;
        pk_frame_start   <= 1'b1;
        pk_frame         <= start_fields.frame;
        pk_row           <= start_fields.rows;
        pk_col           <= '0;
        pk_reason        <= start_fields.depth_enable ? REASON_VALID : REASON_NO_REFERENCE;
        row              <= '0;
        col              <= '0;
        border_col       <= 1'b1;
        col_last         <= 1'b0;
        state            <= EMIT_TOP;
      end

      // cut the frame and keep any start that came with the marker
      if (abort_frame) begin
        pk_frame_abort <= 1'b1;
        gap            <= 12'(FRAME_GAP);
        state          <= EMIT_GAP;
        if (head_marker && head_fields.start) begin
          pending_start <= 1'b1;
          pending       <= head_fields;
        end
      end

      // emit one pixel
      lost = head_lost && state == EMIT_BODY && (emit_pixel || col < 10'd4);
      if (emit_border || emit_pixel) begin
        pk_valid  <= 1'b1;
        pk_row    <= row;
        pk_col    <= col;
        pk_dsub   <= emit_pixel ? head[31:20] : '0;
        pk_best   <= emit_pixel ? head[19:12] : '0;
        pk_conf   <= emit_pixel ? head[11:4] : '0;
        pk_reason <= emit_pixel ? head[3:0] :
                     (depth_enable && !lost) ? REASON_BORDER : REASON_NO_REFERENCE;
        if (lost) depth_enable <= 1'b0;
      end

      // step along the raster, where the next column is a border one after
      // column 2 and from column 635
      advance = emit_border || emit_pixel;
      if (advance) begin
        border_col <= (col < 10'd3) || (col >= 10'd635);
        col_last   <= col == 10'd638;
        if (col_last) begin
          col       <= '0;
          row       <= row + 1'b1;
          row_pause <= 3'(ROW_GAP);
          if (band_end) begin
            case (state)
              EMIT_TOP:  state <= EMIT_BODY;
              EMIT_BODY: state <= EMIT_WAIT_END;
              default:   state <= EMIT_END;
            endcase
          end
        end else begin
          col <= col + 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // check the registered shortcuts against their full forms
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      if (queue_free != fifo_free)
        $fatal(1, "peak: counted queue room differs from the queue");
      if (room_low != (fifo_free <= 3) || room_none != (fifo_free == 0))
        $fatal(1, "peak: early queue room flags are stale");
      if (border_col != ((col < 10'd4) || (col > 10'd635)) || col_last != (col == 10'd639))
        $fatal(1, "peak: registered column tests are stale");
      if (col_last && band_end != ((state == EMIT_TOP && row == 9'd3) ||
                                   (state == EMIT_BODY && row == rows - 9'd5) ||
                                   (state == EMIT_BOTTOM && row == rows - 9'd1)))
        $fatal(1, "peak: registered row test is stale at the end of a line");
      if (position_ok != ((result_row == expect_row) && (result_col == expect_col)))
        $fatal(1, "peak: early position compare is stale");
      if (expect_at_end != ((expect_row == frame_last_row) && (expect_col == 10'd4)))
        $fatal(1, "peak: registered frame end test is stale");
      if (expect_col == 10'd635 ? (next_row != expect_row + 1'b1 || next_col != 10'd4)
                                : (next_row != expect_row || next_col != expect_col + 1'b1))
        $fatal(1, "peak: next expected position is stale");
      if (state != EMIT_IDLE && (body_last_row != rows - 9'd5 || bottom_first_row != rows - 9'd4
                                 || bottom_last_row != rows - 9'd1))
        $fatal(1, "peak: registered row limits are stale");
    end
  end
`endif

endmodule
