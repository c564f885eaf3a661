// Ranking key pipeline

module rsld_key (
  input  logic               clk,

  // stage 7
  input  logic signed [15:0] w,
  input  logic signed [11:0] scene_sum,
  input  logic signed [11:0] ref_sum,
  input  logic               position_ok,

  // stage 18
  input  logic               recip_valid,
  input  logic [4:0]         recip_exp,
  input  logic [17:0]        recip_mant,

  // stage 23
  output logic signed [23:0] key,
  output logic               key_invalid
);

  localparam logic signed [23:0] KEY_INVALID = rsld_pkg::KEY_INVALID;

  // SS*SR in a multiplier, W scaled by 81 in logic beside it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] sum_product;
  /* verilator lint_on UNUSEDSIGNAL */

  rsld_multiplier #(.A_SIGNED(1'b1), .B_SIGNED(1'b1)) u_sum_product (
    .clk,
    .a       (18'(scene_sum)),
    .b       (18'(ref_sum)),
    .product (sum_product)
  );

  logic signed [15:0] w_in;
  logic               ok_in;

  always_ff @(posedge clk) begin
    w_in  <= w;
    ok_in <= position_ok;
  end

  logic signed [22:0] w81, w81_out;
  logic               ok8, ok8_out;

  always_ff @(posedge clk) begin
    w81     <= (23'(w_in) <<< 6) + (23'(w_in) <<< 4) + 23'(w_in);
    ok8     <= ok_in;
    w81_out <= w81;
    ok8_out <= ok8;
  end

  logic signed [23:0] sum_product_out;

  assign sum_product_out = $signed(sum_product[23:0]);

  // The numerator wraps to 22 bits like the model. Only sums that do not belong to their pixels can reach that.
  logic signed [21:0] num;
  logic               ok9;

  always_ff @(posedge clk) begin
    num <= 22'(24'(w81_out) - sum_product_out);
    ok9 <= ok8_out;
  end

  // take the magnitude
  logic [21:0] magnitude;
  logic        negative10, zero10, ok10;

  always_ff @(posedge clk) begin
    magnitude  <= (num ^ {22{num[21]}}) + 22'(num[21]);
    negative10 <= num[21];
    zero10     <= (num == '0);
    ok10       <= ok9;
  end

  // find the leading one
  logic [4:0]  lead;
  logic [21:0] magnitude11;
  logic        negative11, zero11, ok11;

  always_comb begin
    lead = '0;
    for (int i = 0; i < 22; i++)
      if (magnitude[i]) lead = 5'(i);
  end

  logic [4:0] exp_a11;

  always_ff @(posedge clk) begin
    exp_a11     <= lead;
    magnitude11 <= magnitude;
    negative11  <= negative10;
    zero11      <= zero10;
    ok11        <= ok10;
  end

  // normalize to an 18-bit mantissa
  logic [17:0] mant_a;
  logic [4:0]  exp_a12;
  logic        negative12, zero12, ok12;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] aligned;
  /* verilator lint_on UNUSEDSIGNAL */

  assign aligned = magnitude11 << (5'd21 - exp_a11);

  always_ff @(posedge clk) begin
    mant_a     <= aligned[21:4];
    exp_a12    <= exp_a11;
    negative12 <= negative11;
    zero12     <= zero11;
    ok12       <= ok11;
  end

  // square the mantissa
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] square;
  /* verilator lint_on UNUSEDSIGNAL */

  rsld_multiplier u_square (
    .clk,
    .a       (mant_a),
    .b       (mant_a),
    .product (square)
  );

  logic [2:0][4:0] exp_a_d;
  logic [2:0]      negative_a_d, zero_a_d, ok_a_d;

  always_ff @(posedge clk) begin
    exp_a_d      <= {exp_a_d[1:0], exp_a12};
    negative_a_d <= {negative_a_d[1:0], negative12};
    zero_a_d     <= {zero_a_d[1:0], zero12};
    ok_a_d       <= {ok_a_d[1:0], ok12};
  end

  logic [4:0] exp_a13;
  logic       negative13, zero13, ok13;

  assign exp_a13    = exp_a_d[2];
  assign negative13 = negative_a_d[2];
  assign zero13     = zero_a_d[2];
  assign ok13       = ok_a_d[2];

  // renormalize the square
  logic [17:0] mant_s;
  logic        t_high14;
  logic [4:0]  exp_a14;
  logic        negative14, zero14, ok14;

  always_ff @(posedge clk) begin
    mant_s     <= square[35] ? square[35:18] : square[34:17];
    t_high14   <= square[35];
    exp_a14    <= exp_a13;
    negative14 <= negative13;
    zero14     <= zero13;
    ok14       <= ok13;
  end

  // multiply by the reciprocal mantissa
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] scaled;
  /* verilator lint_on UNUSEDSIGNAL */

  rsld_multiplier u_scaled (
    .clk,
    .a       (mant_s),
    .b       (recip_mant),
    .product (scaled)
  );

  logic signed [7:0] field_in, field_raw, field15;
  logic              negative_s_in, zero_s_in, ok_s_in;
  logic              negative_s_raw, zero_s_raw, ok_s_raw;
  logic              negative15, zero15, ok15;

  always_ff @(posedge clk) begin
    // EK + 22 is 2*ea + (t - 34) + (u - 34) - er + 21, and u joins later.
    field_in      <= 8'sd21 + 8'({exp_a14, 1'b0}) + 8'(t_high14) - 8'(recip_exp);
    negative_s_in <= negative14;
    zero_s_in     <= zero14;
    ok_s_in       <= ok14 & recip_valid;

    field_raw      <= field_in;
    negative_s_raw <= negative_s_in;
    zero_s_raw     <= zero_s_in;
    ok_s_raw       <= ok_s_in;

    field15    <= field_raw;
    negative15 <= negative_s_raw;
    zero15     <= zero_s_raw;
    ok15       <= ok_s_raw;
  end

  // form the exponent field
  logic signed [7:0] field;
  logic [16:0]       mant_k;
  logic              saturate;
  logic [5:0]        code_field;
  logic [16:0]       code_mant;
  logic              negative16, ok16;

  assign field    = field15 + 8'(scaled[35]);
  assign mant_k   = scaled[35] ? scaled[34:18] : scaled[33:17];
  assign saturate = field > 8'sd63;

  // A zero numerator clears the code, so its key comes out as 0.
  always_ff @(posedge clk) begin
    if (zero15) begin
      code_field <= '0;
      code_mant  <= '0;
    end else begin
      code_field <= saturate ? 6'h3F : field[5:0];
      code_mant  <= saturate ? 17'h1FFFF : mant_k;
    end
    negative16 <= negative15;
    ok16       <= ok15;
  end

  // apply the sign
  always_ff @(posedge clk) begin
    if (!ok16)
      key <= KEY_INVALID;
    else
      key <= ({1'b0, code_field, code_mant} ^ {24{negative16}}) + 24'(negative16);
    key_invalid <= !ok16;
  end

endmodule
