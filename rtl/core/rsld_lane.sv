// Correlator lane

module rsld_lane #(
  parameter int D = 160,
  parameter int G = 19,
  parameter bit LOW_LANE = 1'b0,   // lanes 0 to 7 see x - d < 4 in group 0
  localparam int AW = $clog2(G * D),
  localparam int RESULT_W = 8 + 4 * 24 + 21
) (
  input  logic                clk,

  // control from the sequencer, stage -1 unless noted
  input  logic                load_next,
  input  logic                issue_valid,
  input  logic [AW-1:0]       issue_addr,
  input  logic                issue_pass0,
  input  logic                issue_skip,
  input  logic                sum_first,       // stage 5
  input  logic                sum_group0,      // stage 5
  input  logic                recip_first,     // stage 16
  input  logic                key_valid,       // stage 22
  input  logic                key_first,       // stage 22
  input  logic                key_last,        // stage 22
  input  logic [7:0]          key_position,    // stage 22

  // group vectors
  input  logic [4:0]          s_enter,
  input  logic [4:0]          s_leave,
  input  logic [11:0]         s_sum,
  input  logic [20:0]         s_dev,
  input  logic [4:0]          r_enter,
  input  logic [4:0]          r_leave,
  input  logic [11:0]         r_sum,
  input  logic [23:0]         r_recip,

  // reference chains, {enter, leave}, {position_ok, SR}, {valid, er, q[16:0]}
  input  logic [9:0]          pixel_in,
  output logic [9:0]          pixel_out,
  input  logic [12:0]         centre_in,
  output logic [12:0]         centre_out,
  input  logic [22:0]         recip_in,
  output logic [22:0]         recip_out,

  // column sums of the neighbours for W
  input  logic signed [12:0]  c_left1,
  input  logic signed [13:0]  pair_left2,
  input  logic signed [14:0]  quad_left4,
  input  logic signed [12:0]  c_left8,
  output logic signed [12:0]  c_out,
  output logic signed [13:0]  pair_out,
  output logic signed [14:0]  quad_out,
  output logic signed [12:0]  c_late_out,

  // result chain, shifts toward lane 0
  input  logic [RESULT_W-1:0] result_in,
  output logic [RESULT_W-1:0] result_out
);

  localparam logic signed [23:0] KEY_INVALID = rsld_pkg::KEY_INVALID;

  // local copies of the control
  logic          load;
  logic          valid0, pass0_0, skip0;
  logic [AW-1:0] addr0;
  logic          sum_load, sum_zero_ok;
  logic          recip_load;
  logic          valid17, first17, last17;
  logic [7:0]    position17;

  rsld_keep_reg #(.W(AW + 17)) u_control (
    .clk,
    .d ({load_next, issue_valid, issue_addr, issue_pass0, issue_skip, sum_first, recip_first,
         key_valid, key_first, key_last, key_position}),
    .q ({load, valid0, addr0, pass0_0, skip0, sum_load, recip_load,
         valid17, first17, last17, position17})
  );

  always_ff @(posedge clk) begin
    sum_zero_ok <= !(sum_group0 && LOW_LANE);
  end

  // capture the group vectors
  logic signed [4:0]  scene_enter, scene_leave;
  logic signed [11:0] scene_sum_next, ref_sum_next;
  logic [20:0]        scene_dev_next;

  // The leading one of q is dropped here and restored in the key pipeline.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        recip_next;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (load) begin
      scene_enter    <= s_enter;
      scene_leave    <= s_leave;
      scene_sum_next <= s_sum;
      scene_dev_next <= s_dev;
      ref_sum_next   <= r_sum;
      recip_next     <= r_recip;
    end
  end

  // pixel chain, stage 0
  logic [9:0] pixel;

  always_ff @(posedge clk) begin
    pixel <= load ? {r_enter, r_leave} : pixel_in;
  end

  assign pixel_out = pixel;

  // centre chain and scene sum, stage 7
  logic [12:0]        centre;
  logic signed [11:0] scene_sum;

  always_ff @(posedge clk) begin
    if (sum_load) begin
      centre    <= {sum_zero_ok, ref_sum_next};
      scene_sum <= scene_sum_next;
    end else begin
      centre    <= centre_in;
    end
  end

  assign centre_out = centre;

  // reciprocal chain, stage 18, where the key pipeline uses it
  logic [22:0] recip;

  always_ff @(posedge clk) begin
    recip <= recip_load ? {recip_next[23:18], recip_next[16:0]} : recip_in;
  end

  assign recip_out = recip;

  // form the two 5x5 products in logic
  function automatic logic signed [9:0] product5(input logic signed [4:0] a,
                                                 input logic signed [4:0] b);
    logic signed [9:0] wide;
    wide = 10'(a);
    return (b[0] ? wide : 10'sd0)
         + (b[1] ? (wide <<< 1) : 10'sd0)
         + (b[2] ? (wide <<< 2) : 10'sd0)
         + (b[3] ? (wide <<< 3) : 10'sd0)
         - (b[4] ? (wide <<< 4) : 10'sd0);
  endfunction

  logic signed [9:0] product_enter, product_leave;
  logic              valid1, skip1;
  logic [AW-1:0]     addr1;

  always_ff @(posedge clk) begin
    product_enter <= product5(scene_enter, $signed(pixel[9:5]));
    product_leave <= product5(scene_leave, $signed(pixel[4:0]));
    valid1        <= valid0;
    skip1         <= skip0;
    addr1         <= addr0;
  end

  // Column sum store, one block RAM per bank of 1024 sums. Each bank's output
  // goes straight into a register of its own, cleared unless the bank holds the
  // address and the pass reads the stored sum, so no multiplexer sits between a
  // block RAM and a register. A sum is read again one pass after it was written,
  // thousands of cycles later, so the store never reads an address in flight.
  localparam int BANK_AW = 10;
  localparam int BANKS   = (G * D + (1 << BANK_AW) - 1) >> BANK_AW;
  localparam int BANK_W  = (BANKS > 1) ? $clog2(BANKS) : 1;

  logic [BANKS-1:0][12:0] bank_data;    // stage 1, block RAM outputs
  logic [BANKS-1:0]       bank_keep;    // stage 1
  logic [BANKS-1:0][12:0] bank_q;       // stage 2
  logic [BANKS-1:0]       bank_write;   // stage 3
  logic signed [12:0]     read_q;
  logic signed [12:0]     c;            // stage 3
  logic signed [10:0]     delta;
  logic                   valid2;
  logic [AW-1:0]          addr2;
  logic [BANK_AW-1:0]     addr3;

  function automatic logic [BANK_W-1:0] bank_of(input logic [AW-1:0] addr);
    return BANK_W'(addr >> BANK_AW);
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [12:0] store [1 << BANK_AW];

    always_ff @(posedge clk) begin
      bank_data[b] <= store[addr0[BANK_AW-1:0]];
    end

    always_ff @(posedge clk) begin
      bank_keep[b]  <= !pass0_0 && (bank_of(addr0) == BANK_W'(b));
      bank_q[b]     <= bank_keep[b] ? bank_data[b] : 13'd0;
      bank_write[b] <= valid2 && (bank_of(addr2) == BANK_W'(b));
    end

    always_ff @(posedge clk) begin
      if (bank_write[b]) store[addr3] <= c;
    end
  end

  always_comb begin
    read_q = '0;
    for (int b = 0; b < BANKS; b++) read_q = read_q | bank_q[b];
  end

  always_ff @(posedge clk) begin
    delta   <= skip1 ? 11'(product_enter) : 11'(product_enter) - 11'(product_leave);
    valid2  <= valid1;
    addr2   <= addr1;
  end

  // add the row products, pass 0 reads no bank and so adds to zero
  always_ff @(posedge clk) begin
    c     <= read_q + 13'(delta);
    addr3 <= addr2[BANK_AW-1:0];
  end

  assign c_out = c;

  // sum nine column sums in a doubling tree
  logic signed [13:0] pair;
  logic signed [14:0] quad;
  logic signed [15:0] octet;
  logic signed [12:0] c4, c5, c6;
  logic signed [15:0] w;

  always_ff @(posedge clk) begin
    pair  <= 14'(c) + 14'(c_left1);
    quad  <= 15'(pair) + 15'(pair_left2);
    octet <= 16'(quad) + 16'(quad_left4);
    c4    <= c;
    c5    <= c4;
    c6    <= c5;
    w     <= octet + 16'(c_left8);
  end

  assign pair_out   = pair;
  assign quad_out   = quad;
  assign c_late_out = c6;

  // ranking key
  logic signed [23:0] key;
  logic               key_invalid;

  rsld_key u_key (
    .clk,
    .w,
    .scene_sum,
    .ref_sum     ($signed(centre[11:0])),
    .position_ok (centre[12]),
    .recip_valid (recip[22]),
    .recip_exp   (recip[21:17]),
    .recip_mant  ({1'b1, recip[16:0]}),
    .key,
    .key_invalid
  );

  // One compare per position serves both neighbours, since K[d] >= K[d+1] is the inverse of K[d+1] > K[d].
  // The compare is registered before the peak decision, because a compare
  // feeding the decision in the same cycle was the slowest path of the lane.
  logic signed [23:0] key18, key19, key20;
  logic               valid18, first18, last18, invalid18;
  logic               valid19, first19, last19, invalid19;
  logic [7:0]         position18, position19;
  logic               rising18, rose19, peak;

  always_ff @(posedge clk) begin
    key18      <= key;
    key19      <= key18;
    key20      <= key19;
    rising18   <= key > key18;
    rose19     <= rising18;
    invalid18  <= key_invalid;
    invalid19  <= invalid18;
    valid18    <= valid17;
    valid19    <= valid18;
    first18    <= first17;
    first19    <= first18;
    last18     <= last17;
    last19     <= last18;
    position18 <= position17;
    position19 <= position18;
  end

  assign peak = valid19 && (first19 ? !invalid19 : rose19) && (last19 || !rising18);

  // register the peak candidate with its raw neighbours
  logic signed [23:0] peak_key, peak_left, peak_right;
  logic               peak_valid, peak_hit, peak_first, peak_last;
  logic [7:0]         peak_position;
  logic               above_best, above_second;
  logic signed [23:0] best_key, best_left, best_right, second_key;
  logic [7:0]         best_position;
  logic               best_none, left_none, right_none, second_none;
  logic               beats_best, beats_second;

  // The compares against the best and second keys are made one stage early.
  // They go stale only when the keys change in between, which needs a peak in
  // the previous cycle, and two peaks of one pixel cannot be adjacent: a peak
  // at d has K[d] >= K[d+1] and one at d+1 needs K[d+1] > K[d]. A first
  // position does not use the compares, and the none flags are read in the
  // update cycle itself, so a reset between compare and use does no harm.
  always_ff @(posedge clk) begin
    peak_key      <= key19;
    peak_left     <= key20;
    peak_right    <= key18;
    peak_hit      <= peak;
    peak_valid    <= valid19;
    peak_first    <= first19 && valid19;
    peak_last     <= last19 && valid19;
    peak_position <= position19;
    above_best    <= key19 > best_key;
    above_second  <= key19 > second_key;
  end

  // track the best and second peaks, flags stand for KEY_INVALID
  assign beats_best   = peak_hit && (peak_first || best_none || above_best);
  assign beats_second = peak_hit && (second_none || above_second);

  always_ff @(posedge clk) begin
    if (peak_valid) begin
      if (peak_first && !peak_hit) begin
        best_none   <= 1'b1;
        left_none   <= 1'b1;
        right_none  <= 1'b1;
        second_none <= 1'b1;
      end else if (beats_best) begin
        best_key      <= peak_key;
        best_left     <= peak_left;
        best_right    <= peak_right;
        best_position <= peak_position;
        best_none     <= 1'b0;
        left_none     <= peak_first;
        right_none    <= peak_last;
        second_key    <= best_key;
        second_none   <= peak_first || best_none;
      end else if (beats_second) begin
        second_key    <= peak_key;
        second_none   <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // check the early compares against a compare made in the update cycle
  always_ff @(posedge clk) begin
    if (peak_valid && peak_hit && !peak_first) begin
      if (!best_none && above_best != (peak_key > best_key))
        $fatal(1, "lane: early best-key compare is stale");
      if (!second_none && above_second != (peak_key > second_key))
        $fatal(1, "lane: early second-key compare is stale");
    end
  end
`endif

  // hold the result and the pixel deviation for the chain
  logic        hold_load, dev_load;
  logic [20:0] scene_dev;

  always_ff @(posedge clk) begin
    hold_load <= peak_last;
    dev_load  <= peak_first;
  end

  always_ff @(posedge clk) begin
    if (dev_load) scene_dev <= scene_dev_next;
  end

  always_ff @(posedge clk) begin
    if (hold_load)
      result_out <= {best_none ? 8'd0 : best_position,
                     best_none ? KEY_INVALID : best_key,
                     left_none ? KEY_INVALID : best_left,
                     right_none ? KEY_INVALID : best_right,
                     second_none ? KEY_INVALID : second_key,
                     scene_dev};
    else
      result_out <= result_in;
  end

endmodule
