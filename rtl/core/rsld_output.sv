// Depth output and bridge framing

module rsld_output #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE
) (
  input  logic                     clk,
  input  logic                     rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsld_pkg::core_config_t   cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     pk_valid,
  input  logic [8:0]               pk_row,
  input  logic [9:0]               pk_col,
  input  logic [11:0]              pk_dsub,
  input  logic [7:0]               pk_best,
  input  logic [7:0]               pk_conf,
  input  logic [3:0]               pk_reason,
  input  logic                     pk_frame_start,
  input  logic [7:0]               pk_frame,
  input  logic                     pk_frame_end,
  input  logic                     pk_frame_abort,
  output logic                     pk_hold,
  input  logic [3:0]               frames_replaced,
  input  logic [3:0][9:0]          frames_ir_lost,

  output logic                     depth_row_toggle,
  output logic [15:0]              frame_count,
  output logic [15:0]              frames_discarded,

  input  logic                     usb_clk,
  input  logic                     usb_rst_n,
  input  logic                     ir_valid,
  output logic                     ir_ready,
  input  logic [31:0]              ir_data,
  input  logic                     ir_last,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [31:0]              out_data,
  output logic                     out_last
);

  import rsld_pkg::*;

  // 4,096 words (8 EBR) in both variants
  localparam int FIFO_LOG2   = 12;
  localparam int ROW_WORDS   = 641;
  localparam int FRAME_WORDS = 2;

  localparam logic [1:0] ITEM_PIXEL = 2'd0;
  localparam logic [1:0] ITEM_START = 2'd1;
  localparam logic [1:0] ITEM_END   = 2'd2;
  localparam logic [1:0] ITEM_ABORT = 2'd3;

  // ------------------------------------------------------------------
  // Input checks
  // ------------------------------------------------------------------

  logic        in_frame;
  logic [8:0]  expect_row;
  logic [9:0]  expect_col;
  logic [31:0] depth_a_next;
  logic signed [15:0] depth_b_next;
  logic        queue_write;
  logic [33:0] queue_word;
  logic [5:0]  queue_free;

  // The peak stage puts the frame's row count on pk_row and its depth
  // enable on pk_reason while pk_frame_start is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame     <= 1'b0;
      expect_row   <= '0;
      expect_col   <= '0;
      depth_a_next <= '0;
      depth_b_next <= '0;
      queue_write  <= 1'b0;
      queue_word   <= '0;
    end else begin
      queue_write <= 1'b0;

      if (pk_frame_start) begin
        in_frame     <= 1'b1;
        expect_row   <= '0;
        expect_col   <= '0;
        depth_a_next <= cfg.depth_a;
        depth_b_next <= cfg.depth_b;
        queue_write  <= 1'b1;
        queue_word   <= {ITEM_START, 9'd0, cfg.region_min, pk_frame, pk_row, pk_reason == REASON_NO_REFERENCE};
      end else if (in_frame && (pk_frame_end || pk_frame_abort)) begin
        in_frame    <= 1'b0;
        queue_write <= 1'b1;
        queue_word  <= {pk_frame_abort ? ITEM_ABORT : ITEM_END, 32'd0};
      end else if (in_frame && pk_valid) begin
        queue_write <= 1'b1;
        if (pk_row == expect_row && pk_col == expect_col && queue_free > 6'd2) begin
          queue_word <= {ITEM_PIXEL, pk_dsub, pk_best, pk_conf, pk_reason};
          if (pk_col == 10'd639) begin
            expect_col <= '0;
            expect_row <= expect_row + 1'b1;
          end else begin
            expect_col <= expect_col + 1'b1;
          end
        end else begin
          in_frame   <= 1'b0;
          queue_word <= {ITEM_ABORT, 32'd0};
        end
      end
    end
  end

  logic        item_valid, item_pop;
  logic [33:0] item;

  rsld_post_fifo #(.WIDTH(34), .DEPTH_LOG2(5)) u_queue (
    .clk, .rst_n,
    .wr_valid(queue_write), .wr_data(queue_word), .free(queue_free),
    .rd_valid(item_valid), .rd_ready(item_pop), .rd_data(item)
  );

  // ------------------------------------------------------------------
  // Region test and median
  // ------------------------------------------------------------------

  logic        filter_valid, filter_event, filter_pixel_valid;
  logic [1:0]  filter_kind;
  logic [22:0] filter_payload;
  logic [8:0]  filter_row;
  logic [9:0]  filter_col;
  logic [11:0] filter_dsub;
  logic [7:0]  filter_conf;
  logic [3:0]  filter_reason;

  rsld_post_filter u_filter (
    .clk, .rst_n,
    .in_valid(item_valid), .in_pop(item_pop), .in_item(item),
    .out_valid(filter_valid), .out_event(filter_event), .out_kind(filter_kind),
    .out_payload(filter_payload), .out_row(filter_row), .out_col(filter_col),
    .out_pixel_valid(filter_pixel_valid), .out_dsub(filter_dsub),
    .out_conf(filter_conf), .out_reason(filter_reason), .row_hold(pk_hold)
  );

  // ------------------------------------------------------------------
  // Depth division
  // ------------------------------------------------------------------

  typedef struct packed {
    logic        event_item;
    logic [1:0]  kind;
    logic [22:0] payload;
    logic [8:0]  row;
    logic [9:0]  col;
    logic        divide;
    logic        saturate;
    logic [7:0]  conf;
    logic [3:0]  reason;
  } depth_side_t;

  logic [31:0]        depth_a;
  logic signed [15:0] depth_b;
  depth_side_t        divide_side, divided_side;
  logic               divide_valid;
  logic [15:0]        divide_remainder, divide_low, divide_denominator;
  logic [15:0]        quotient;

  // take A and B with the frame's start event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_a <= '0;
      depth_b <= '0;
    end else if (filter_valid && filter_event && filter_kind == ITEM_START) begin
      depth_a <= depth_a_next;
      depth_b <= depth_b_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    logic signed [16:0] denominator;
    if (!rst_n) begin
      divide_valid       <= 1'b0;
      divide_side        <= '0;
      divide_remainder   <= '0;
      divide_low         <= '0;
      divide_denominator <= '0;
    end else begin
      denominator = $signed({5'd0, filter_dsub}) + 17'(depth_b);

      divide_valid           <= filter_valid;
      divide_side.event_item <= filter_event;
      divide_side.kind       <= filter_kind;
      divide_side.payload    <= filter_payload;
      divide_side.row        <= filter_row;
      divide_side.col        <= filter_col;
      divide_side.divide     <= 1'b0;
      divide_side.saturate   <= 1'b0;
      divide_side.conf       <= '0;
      divide_side.reason     <= filter_reason;

      if (filter_pixel_valid) begin
        if (denominator <= 0) begin
          divide_side.reason <= REASON_DEPTH_RANGE;
        end else begin
          divide_side.divide   <= 1'b1;
          divide_side.conf     <= filter_conf;
          divide_side.saturate <= depth_a[31:16] >= denominator[15:0];
        end
      end

      divide_remainder   <= (depth_a[31:16] < denominator[15:0]) ? depth_a[31:16] : '0;
      divide_low         <= depth_a[15:0];
      divide_denominator <= denominator[15:0];
    end
  end

  logic divided_valid;

  rsld_post_delay #(.WIDTH(1), .STAGES(16)) u_valid_delay (
    .clk, .rst_n, .d(divide_valid), .q(divided_valid)
  );

  rsld_divide #(.DEN_W(16), .Q_W(16), .SIDE_W($bits(depth_side_t))) u_divide (
    .clk,
    .remainder_in(divide_remainder), .dividend_low(divide_low),
    .denominator(divide_denominator), .side_in(divide_side),
    .quotient(quotient), .side_out(divided_side)
  );

  // ------------------------------------------------------------------
  // Output words
  // ------------------------------------------------------------------

  logic        word_valid;
  logic [44:0] word_item;

  always_ff @(posedge clk or negedge rst_n) begin
    logic [31:0] word;
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_item  <= '0;
    end else begin
      if (divided_side.divide) word = {divided_side.saturate ? 16'hFFFF : quotient, divided_side.conf, 8'd0};
      else                     word = {24'd0, divided_side.reason, 4'd0};

      word_valid <= divided_valid;
      if (divided_side.event_item) begin
        word_item <= {divided_side.kind, 20'd0, divided_side.payload};
      end else begin
        word_item <= {ITEM_PIXEL, divided_side.col == 10'd0, divided_side.col == 10'd639,
                      divided_side.row, word};
      end
    end
  end

  // ------------------------------------------------------------------
  // Framing into the bridge FIFO
  // ------------------------------------------------------------------

  logic        skid_valid, skid_pop;
  logic [44:0] skid;
  // The skid queue gains at most one word a row over the filter's three pad
  // steps, so its free count is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  skid_free;
  /* verilator lint_on UNUSEDSIGNAL */

  rsld_post_fifo #(.WIDTH(45), .DEPTH_LOG2(4)) u_skid (
    .clk, .rst_n,
    .wr_valid(word_valid), .wr_data(word_item), .free(skid_free),
    .rd_valid(skid_valid), .rd_ready(skid_pop), .rd_data(skid)
  );

  logic [1:0]  skid_kind;
  logic        skid_first, skid_last;
  logic [8:0]  skid_row;
  logic [31:0] skid_word;

  assign skid_kind  = skid[44:43];
  assign skid_first = skid[42];
  assign skid_last  = skid[41];
  assign skid_row   = skid[40:32];
  assign skid_word  = skid[31:0];

  logic        fifo_wr_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] fifo_wr_data;
  logic [FIFO_LOG2:0] fifo_wr_free;

  logic        frame_open, discarding, row_open, second_word, depth_disabled;
  logic [7:0]  frame_number;
  logic [15:0] rows_sent;
  logic [31:0] pending_word;
  logic        row_fits, frame_fits, starts_row;
  logic [15:0] status;

  // The FIFO's free count comes straight from a Gray decode, so it is
  // registered before any compare, and the compares allow for the two words
  // that can be written meanwhile. Space for FRAME_END is always kept, so a
  // free count of zero inside a frame means the usb side was reset, which
  // empties the FIFO and refuses words for many cycles.
  logic [FIFO_LOG2:0] free_q;
  logic               closed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q     <= '0;
      row_fits   <= 1'b0;
      frame_fits <= 1'b0;
    end else begin
      free_q     <= fifo_wr_free;
      row_fits   <= free_q >= (FIFO_LOG2+1)'(ROW_WORDS + FRAME_WORDS + 2);
      frame_fits <= free_q >= (FIFO_LOG2+1)'(2 * FRAME_WORDS + 2);
    end
  end

  assign closed = free_q == 0;
  assign starts_row = skid_first && !row_open && frame_open && !discarding;

  always_comb begin
    status    = '0;
    status[0] = skid_kind == ITEM_END && !discarding;
    status[1] = frames_replaced[frame_number[1:0]];
    status[2] = discarding;
    status[3] = skid_kind == ITEM_ABORT;
    status[4] = depth_disabled;
    status[5] = frames_ir_lost[frame_number[1:0]] != '0;
    status[15:6] = frames_ir_lost[frame_number[1:0]];
  end

  // Headers are written without popping the item, so a packet's first word
  // and its item leave the skid queue on consecutive cycles.
  always_comb begin
    fifo_wr_valid = 1'b0;
    fifo_wr_data  = '0;
    skid_pop      = 1'b0;

    if (second_word) begin
      fifo_wr_valid = 1'b1;
      fifo_wr_data  = {1'b1, pending_word};
      skid_pop      = 1'b1;
    end else if (frame_open && closed) begin
      skid_pop = 1'b0;
    end else if (skid_valid) begin
      case (skid_kind)
        ITEM_PIXEL: begin
          if (starts_row && row_fits) begin
            fifo_wr_valid = 1'b1;
            fifo_wr_data  = {1'b0, PKT_DEPTH_ROW, frame_number, 7'd0, skid_row};
          end else begin
            fifo_wr_valid = row_open;
            fifo_wr_data  = {skid_last, skid_word};
            skid_pop      = 1'b1;
          end
        end

        ITEM_START: begin
          fifo_wr_valid = frame_fits;
          fifo_wr_data  = {1'b0, PKT_FRAME_START, skid[17:10], 4'(VARIANT), 3'b000, skid[9:1]};
          skid_pop      = !frame_fits;
        end

        default: begin
          fifo_wr_valid = frame_open;
          fifo_wr_data  = {1'b0, PKT_FRAME_END, frame_number, status};
          skid_pop      = !frame_open;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open       <= 1'b0;
      discarding       <= 1'b0;
      row_open         <= 1'b0;
      second_word      <= 1'b0;
      depth_disabled   <= 1'b0;
      frame_number     <= '0;
      rows_sent        <= '0;
      pending_word     <= '0;
      depth_row_toggle <= 1'b0;
      frame_count      <= '0;
      frames_discarded <= '0;
    end else if (second_word) begin
      second_word <= 1'b0;
    end else if (frame_open && closed) begin
      // The usb side was reset, which emptied the FIFO and this frame's
      // FRAME_START with it, so the rest of the frame goes without FRAME_END.
      frame_open <= 1'b0;
      row_open   <= 1'b0;
      discarding <= 1'b1;
      if (!discarding) frames_discarded <= frames_discarded + 1'b1;
    end else if (skid_valid) begin
      case (skid_kind)
        ITEM_PIXEL: begin
          if (starts_row) begin
            if (row_fits) begin
              row_open <= 1'b1;
            end else begin
              discarding       <= 1'b1;
              frames_discarded <= frames_discarded + 1'b1;
            end
          end else if (row_open) begin
            if (skid_last) begin
              row_open         <= 1'b0;
              rows_sent        <= rows_sent + 1'b1;
              depth_row_toggle <= !depth_row_toggle;
            end
          end
          if (skid_word[7:4] == REASON_NO_REFERENCE) depth_disabled <= 1'b1;
        end

        ITEM_START: begin
          frame_count    <= frame_count + 1'b1;
          frame_number   <= skid[17:10];
          depth_disabled <= skid[0];
          rows_sent      <= '0;
          discarding     <= 1'b0;
          row_open       <= 1'b0;
          frame_open     <= frame_fits;
          second_word    <= frame_fits;
          pending_word   <= {16'd0, 8'(positions(VARIANT)), skid[17:10]};
          if (!frame_fits) frames_discarded <= frames_discarded + 1'b1;
        end

        default: begin
          frame_open   <= 1'b0;
          row_open     <= 1'b0;
          second_word  <= frame_open;
          pending_word <= {16'd0, rows_sent};
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Clock crossing
  // ------------------------------------------------------------------

  logic        depth_valid, depth_ready, depth_pull;
  logic [32:0] depth_data;
  logic [FIFO_LOG2:0] depth_count;

  rsld_async_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_LOG2)) u_bridge_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n),
    .wr_valid(fifo_wr_valid), .wr_ready(fifo_wr_ready), .wr_data(fifo_wr_data),
    .wr_free(fifo_wr_free),
    .rd_clk(usb_clk), .rd_rst_n(usb_rst_n),
    .rd_valid(depth_valid), .rd_ready(depth_pull), .rd_data(depth_data),
    .rd_count(depth_count)
  );

  // ------------------------------------------------------------------
  // Packet merge, usb domain
  // ------------------------------------------------------------------

  typedef enum logic [1:0] {SOURCE_NONE, SOURCE_DEPTH, SOURCE_IR} source_t;

  source_t source;
  logic    last_was_ir;
  logic    accept;
  logic    depth_whole;
  logic [FIFO_LOG2:0] depth_needed;

  // Start a depth packet only when all of it is in the FIFO, so an IR packet
  // never waits behind a row that the core is still writing. The test is
  // registered and holds only while the head word stays in place.
  assign depth_needed = (depth_data[31:24] == PKT_DEPTH_ROW) ? (FIFO_LOG2+1)'(ROW_WORDS) :
                                                               (FIFO_LOG2+1)'(FRAME_WORDS);

  // The count is registered first, less the word popped in the cycle it was
  // taken, because it comes straight from a Gray decode. Its zero test is
  // split around the register, nibble compares before it and their AND
  // after it, so neither the count path nor the merge path takes all of it.
  localparam int NIBBLES = (FIFO_LOG2 + 4) / 4;

  logic [FIFO_LOG2:0]   count_q;
  logic [4*NIBBLES-1:0] count_nibbles;
  logic [NIBBLES-1:0]   nibble_zero;
  logic                 count_zero;
  logic                 popped_q;

  assign count_nibbles = (4*NIBBLES)'(depth_count);
  assign count_zero = &nibble_zero;

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      count_q     <= '0;
      nibble_zero <= '1;
      popped_q    <= 1'b0;
      depth_whole <= 1'b0;
    end else begin
      count_q     <= depth_count;
      for (int i = 0; i < NIBBLES; i++) nibble_zero[i] <= count_nibbles[4*i +: 4] == 4'd0;
      popped_q    <= depth_ready && depth_valid;
      depth_whole <= depth_valid && !depth_ready &&
                     count_q - (FIFO_LOG2+1)'(popped_q) >= depth_needed;
    end
  end

  // A depth packet was whole when it started, so an empty FIFO in the middle
  // of it means the core side was reset. The packet is then completed with
  // zero words to keep the host's packet framing.
  logic [9:0]  depth_left;
  logic        depth_final;
  logic        padding;
  logic        pad_word;
  logic        fresh;
  logic        merge_valid;
  logic [32:0] merge_word;

  // Merged words wait in a two-entry hold queue whose ready comes from its
  // registered count alone. The FIFO read logic and the merge state therefore
  // never see out_ready, and the port registers load only from the queue.
  logic [1:0]       hold_count;
  logic             hold_write_slot, hold_read_slot;
  logic [1:0][32:0] hold_word;
  logic             hold_pop;

  assign accept      = !hold_count[1];
  assign pad_word    = source == SOURCE_DEPTH && !fresh && (padding || (!depth_valid && count_zero));
  assign depth_ready = accept && source == SOURCE_DEPTH && !pad_word;
  assign ir_ready    = accept && source == SOURCE_IR;
  assign merge_valid = (accept && pad_word) || (depth_ready && depth_valid) || (ir_ready && ir_valid);

  // The FIFO gets a shorter ready without the empty test. It ignores its
  // ready while it shows no word, and it hides a word that it holds only
  // while it is being flushed. Padding never starts before a packet's first
  // word, so fresh is left out as well.
  assign depth_pull  = accept && source == SOURCE_DEPTH && !padding;

  // Select the word without its valid, because a slot that is written but
  // not counted is never read.
  always_comb begin
    if (source != SOURCE_DEPTH) merge_word = {ir_last, ir_data};
    else if (pad_word)          merge_word = {depth_final, 32'd0};
    else                        merge_word = depth_data;
  end

  // Pick the next packet a cycle before its first word moves. A source that
  // loses its head word in that cycle was reset, and the packet is dropped
  // before any of it is sent. depth_final is depth_left == 1, kept in a
  // register of its own.
  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      source      <= SOURCE_NONE;
      fresh       <= 1'b0;
      last_was_ir <= 1'b0;
      depth_left  <= '0;
      depth_final <= 1'b0;
      padding     <= 1'b0;
    end else begin
      if (source == SOURCE_NONE) begin
        if (depth_whole && depth_valid && (!ir_valid || last_was_ir)) begin
          source      <= SOURCE_DEPTH;
          fresh       <= 1'b1;
          depth_left  <= 10'(depth_needed);
          depth_final <= 1'b0;
        end else if (ir_valid) begin
          source <= SOURCE_IR;
          fresh  <= 1'b1;
        end
      end else if (fresh) begin
        if (merge_valid) fresh <= 1'b0;
        else if (source == SOURCE_DEPTH ? (!depth_valid && count_zero) : !ir_valid) begin
          source <= SOURCE_NONE;
          fresh  <= 1'b0;
        end
      end

      if (accept && pad_word) begin
        padding     <= 1'b1;
        depth_left  <= depth_left - 1'b1;
        depth_final <= depth_left == 10'd2;
        if (depth_final) begin
          source      <= SOURCE_NONE;
          last_was_ir <= 1'b0;
          padding     <= 1'b0;
        end
      end else if (depth_ready && depth_valid) begin
        depth_left  <= depth_left - 1'b1;
        depth_final <= depth_left == 10'd2;
        if (depth_data[32]) begin
          source      <= SOURCE_NONE;
          last_was_ir <= 1'b0;
        end
      end else if (ir_ready && ir_valid) begin
        if (ir_last) begin
          source      <= SOURCE_NONE;
          last_was_ir <= 1'b1;
        end
      end
    end
  end

  // Hold queue and port registers
  assign hold_pop = hold_count != 2'd0 && (!out_valid || out_ready);

  always_ff @(posedge usb_clk or negedge usb_rst_n) begin
    if (!usb_rst_n) begin
      hold_count      <= '0;
      hold_write_slot <= 1'b0;
      hold_read_slot  <= 1'b0;
      hold_word       <= '0;
      out_valid       <= 1'b0;
      out_data        <= '0;
      out_last        <= 1'b0;
    end else begin
      if (accept) hold_word[hold_write_slot] <= merge_word;
      if (merge_valid) hold_write_slot <= !hold_write_slot;
      hold_count <= hold_count + 2'(merge_valid) - 2'(hold_pop);

      if (hold_pop) begin
        hold_read_slot       <= !hold_read_slot;
        out_valid            <= 1'b1;
        {out_last, out_data} <= hold_word[hold_read_slot];
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
