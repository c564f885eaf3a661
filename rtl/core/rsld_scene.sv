// Scene store and provider

module rsld_scene #(
  parameter int VARIANT = rsld_pkg::VARIANT_RANGE
) (
  input  logic        clk,
  input  logic        rst_n,

  // binned stream
  input  logic        bin_valid,
  input  logic [11:0] bin_pixel,
  input  logic [9:0]  bin_col,
  input  logic [8:0]  bin_row,
  input  logic [7:0]  bin_frame,
  input  logic [8:0]  bin_rows,
  input  logic        bin_sof,
  input  logic        bin_replaced,
  input  logic        bin_abort,

  // group loads
  input  logic [8:0]  next_pass,
  input  logic [4:0]  next_group,
  input  logic        group_load,
  input  logic        seq_frame_start,

  output logic        scene_ready,
  output logic [7:0]  scene_frame,
  output logic [8:0]  scene_rows,
  output logic        scene_new_frame,
  output logic        scene_abort,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  s_enter,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][4:0]  s_leave,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][11:0] s_sum,
  output logic [rsld_pkg::lanes(VARIANT)-1:0][20:0] s_dev
);

  import rsld_pkg::*;

  localparam int L     = lanes(VARIANT);
  localparam int G     = groups(VARIANT);
  localparam int ITEMS = L + 8;

  logic replaced_unused;

  assign replaced_unused = bin_replaced;

  // incoming frame

  logic       in_active;
  logic       in_complete;
  logic       in_adopted;
  logic       in_gen;
  logic [7:0] in_id;
  logic [8:0] in_rows;
  logic [8:0] rows_of  [2];
  logic [8:0] last_of  [2];
  logic [8:0] avail_of [2];

  // normalized row buffer halves
  logic [1:0] pp_busy;
  logic [1:0] pp_gen;

  // merger
  logic        merge_active;
  logic        merge_gen;
  logic [7:0]  merge_id;
  logic [8:0]  merge_rows;
  logic [8:0]  merge_row;
  logic        row_busy;
  logic        row_zero;
  logic [15:0] row_slot;
  logic [9:0]  merge_col;
  logic        announced;

  // provider state
  typedef enum logic [1:0] {PROVIDE_IDLE, PROVIDE_BUILD, PROVIDE_READY} provide_state_t;

  provide_state_t provide_state;
  logic [8:0]     build_pass;
  logic [4:0]     build_group;
  logic           build_final;

  // sequencer view
  logic seq_active;
  logic seq_started;
  logic seq_done;

  // The loaded group is the one built, because group_load may come after next_pass moved on
  assign seq_done = seq_active && group_load && (provide_state == PROVIDE_READY) && build_final;

  // stream decisions for this pixel
  logic       new_frame;
  logic       pixel_take;
  logic       row_start;
  logic       row_half;
  logic       cut_incoming;
  logic       cut_merge;
  logic       incoming_is_merge;
  logic       next_gen;
  logic       claim;

  assign next_gen          = !in_gen;
  assign new_frame         = bin_valid && bin_sof;
  assign incoming_is_merge = merge_active && (merge_gen == in_gen) && in_adopted;
  assign row_start         = bin_valid && (bin_col == '0) && (bin_row >= 9'd4);
  assign row_half          = bin_row[0];
  assign claim             = pixel_take && row_start && !new_frame;

  always_comb begin
    pixel_take   = 1'b0;
    cut_incoming = 1'b0;
    cut_merge    = 1'b0;

    // a frame that stops short or is cut by capture
    if ((bin_abort || new_frame) && in_active && !in_complete) begin
      cut_incoming = 1'b1;
      cut_merge    = incoming_is_merge;
    end

    if (new_frame) begin
      pixel_take = 1'b1;

      // the store still holds the frame before last
      if (merge_active && merge_gen == next_gen) cut_merge = 1'b1;
    end else if (bin_valid && in_active && !in_complete && (bin_row < in_rows)) begin
      if (row_start && pp_busy[row_half]) begin
        if (incoming_is_merge || pp_gen[row_half] == in_gen) begin
          cut_incoming = 1'b1;
          cut_merge    = merge_active;
        end else begin
          // The half holds a row of the older frame in the store. That frame is cut, not this one.
          cut_merge  = 1'b1;
          pixel_take = 1'b1;
        end
      end else begin
        pixel_take = 1'b1;
      end
    end
  end

  // normalization

  logic       norm_valid;
  logic [9:0] norm_col;
  logic [8:0] norm_row;
  logic [4:0] norm_value;
  logic       norm_done;
  logic [8:0] norm_done_row;
  logic       norm_tag;
  logic       take_gen;

  assign take_gen = new_frame ? next_gen : in_gen;

  rsld_normalize u_normalize (
    .clk, .rst_n,
    .in_valid(pixel_take), .in_pixel(bin_pixel), .in_col(bin_col), .in_row(bin_row),
    .in_tag(take_gen),
    .out_valid(norm_valid), .out_col(norm_col), .out_row(norm_row), .out_value(norm_value),
    .out_done(norm_done), .out_done_row(norm_done_row), .out_tag(norm_tag)
  );

  // two normalized rows, one per half
  logic [4:0] pp_memory [2048];
  logic [4:0] pp_q;
  logic       merge_go;

  // read the row buffer a cycle ahead of the store
  always_ff @(posedge clk) begin
    if (norm_valid) pp_memory[{norm_row[0], norm_col}] <= norm_value;
    if (merge_go) pp_q <= pp_memory[{merge_row[0], merge_col}];
  end

  // scene store, one 16-row word per column

  logic [79:0] store_memory [640];
  logic [79:0] store_q;
  logic        store_read;
  logic [9:0]  store_read_col;
  logic        store_write;
  logic [9:0]  store_write_col;
  logic [79:0] store_write_word;

  always_ff @(posedge clk) begin
    if (store_read)  store_q <= store_memory[store_read_col];
    if (store_write) store_memory[store_write_col] <= store_write_word;
  end

  // frame control

  logic row_ready;
  logic row_ready_q;
  logic overwrite_ok;
  logic row_last_write;

  // Start a row a cycle after its conditions held, to keep the row compares off the
  // merger controls. A start is dropped when the row began or the frame ended meanwhile.
  assign overwrite_ok = (merge_row < 9'd16) || (seq_started && (merge_row <= next_pass + 9'd6));
  assign row_ready    = row_ready_q && merge_active && !row_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) row_ready_q <= 1'b0;
    else        row_ready_q <= merge_active && !row_busy && (merge_row < merge_rows)
                               && (merge_row < avail_of[merge_gen]) && overwrite_ok;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_active       <= 1'b0;
      in_complete     <= 1'b0;
      in_adopted      <= 1'b0;
      in_gen          <= 1'b0;
      in_id           <= '0;
      in_rows         <= 9'd16;
      rows_of[0]      <= 9'd16;
      rows_of[1]      <= 9'd16;
      last_of[0]      <= 9'd15;
      last_of[1]      <= 9'd15;
      avail_of[0]     <= '0;
      avail_of[1]     <= '0;
      pp_busy         <= '0;
      pp_gen          <= '0;
      merge_active    <= 1'b0;
      merge_gen       <= 1'b0;
      merge_id        <= '0;
      merge_rows      <= 9'd16;
      merge_row       <= '0;
      row_busy        <= 1'b0;
      row_zero        <= 1'b0;
      row_slot        <= '0;
      announced       <= 1'b0;
      seq_active      <= 1'b0;
      seq_started     <= 1'b0;
      scene_frame     <= '0;
      scene_rows      <= 9'd16;
      scene_new_frame <= 1'b0;
      scene_abort     <= 1'b0;
    end else begin
      scene_new_frame <= 1'b0;
      scene_abort     <= 1'b0;

      // rows that left the pipeline
      for (int g = 0; g < 2; g++) begin
        if (norm_done && norm_tag == 1'(g)) begin
          if (norm_done_row == last_of[g])  avail_of[g] <= rows_of[g];
          else if (norm_done_row >= 9'd2)   avail_of[g] <= norm_done_row - 9'd1;
        end
      end

      // claim a buffer half when a row starts
      if (claim) begin
        pp_busy[row_half] <= 1'b1;
        pp_gen[row_half]  <= in_gen;
      end

      if (pixel_take && !new_frame && bin_col == 10'd639 && bin_row == in_rows - 1'b1)
        in_complete <= 1'b1;

      // merger rows
      if (row_ready) begin
        row_busy <= 1'b1;
        row_zero <= (merge_row < 9'd2) || (merge_row > merge_rows - 9'd3);
        row_slot <= 16'd1 << merge_row[3:0];
      end

      if (row_last_write) begin
        row_busy  <= 1'b0;
        merge_row <= merge_row + 1'b1;
        if (!row_zero) pp_busy[merge_row[0]] <= 1'b0;
      end

      // announce the frame once row 0 is in the store
      if (merge_active && !announced && !seq_active && merge_row != '0) begin
        announced       <= 1'b1;
        seq_active      <= 1'b1;
        seq_started     <= 1'b0;
        scene_new_frame <= 1'b1;
        scene_frame     <= merge_id;
        scene_rows      <= merge_rows;
      end

      if (seq_active && (seq_frame_start || group_load)) seq_started <= 1'b1;

      // sequencer finished the frame
      if (seq_done) begin
        seq_active   <= 1'b0;
        merge_active <= 1'b0;
      end

      // incoming frame cut or dropped
      if (cut_incoming) begin
        in_active <= 1'b0;
        for (int h = 0; h < 2; h++) if (pp_gen[h] == in_gen) pp_busy[h] <= 1'b0;
      end

      // frame in the store cut
      if (cut_merge) begin
        merge_active <= 1'b0;
        row_busy     <= 1'b0;
        for (int h = 0; h < 2; h++)
          if (pp_gen[h] == merge_gen && !(claim && row_half == 1'(h))) pp_busy[h] <= 1'b0;
        if (seq_active) begin
          seq_active  <= 1'b0;
          scene_abort <= 1'b1;
        end
      end

      // new incoming frame
      if (new_frame) begin
        in_active          <= 1'b1;
        in_complete        <= 1'b0;
        in_adopted         <= 1'b0;
        in_gen             <= next_gen;
        in_id              <= bin_frame;
        in_rows            <= bin_rows;
        rows_of[next_gen]  <= bin_rows;
        last_of[next_gen]  <= bin_rows - 1'b1;
        avail_of[next_gen] <= '0;
        for (int h = 0; h < 2; h++) if (pp_gen[h] == next_gen) pp_busy[h] <= 1'b0;
      end

      // adopt the incoming frame once the store is free
      if (!merge_active && !seq_active && in_active && !in_adopted && !cut_incoming && !new_frame) begin
        merge_active <= 1'b1;
        merge_gen    <= in_gen;
        merge_id     <= in_id;
        merge_rows   <= in_rows;
        merge_row    <= '0;
        row_busy     <= 1'b0;
        announced    <= 1'b0;
        in_adopted   <= 1'b1;
      end
    end
  end

  // provider

  localparam int P_STAGES = 10;

  logic [P_STAGES-1:0] item_valid;

  logic [6:0]         issue_index;
  logic [6:0]         lane_count;
  logic signed [10:0] issue_col;
  logic signed [10:0] first_col;
  logic               issue_in_range;
  logic               issue_active;
  logic               issue_go;
  logic               request_match;
  logic               build_start;
  logic               lane_push;
  logic               lane_push_q;
  logic               push_late;

  // group start column g*L
  function automatic logic [9:0] group_base(logic [4:0] group);
    logic [9:0] sum;
    sum = '0;
    for (int i = 0; i < 6; i++) if (((L >> i) & 1) == 1) sum = sum + (10'(group) << i);
    return sum;
  endfunction

  function automatic logic in_store(logic signed [10:0] col);
    return (col >= 0) && (col <= 11'sd639);
  endfunction

  logic               read_item;
  logic [6:0]         read_index;
  logic signed [10:0] read_col;
  logic               read_in_range;

  assign request_match = (next_pass == build_pass) && (next_group == build_group);
  assign first_col     = $signed({1'b0, group_base(next_group)}) - 11'sd8;
  assign build_start   = (provide_state == PROVIDE_IDLE) && seq_active && merge_active
                         && (next_pass < merge_row) && (item_valid == '0) && !read_item;

  // share the read port, provider first

  // Decide the port a cycle ahead, so that the enable and address of every store EBR
  // come from registers. A provider read waits while a merger column is in its data
  // stage, because that column is written back in the read cycle and an EBR read that
  // meets a write from the other port returns unknown data. The merger waits for the
  // provider, so a read waits two cycles at most.
  logic read_merge;
  logic read_zero;
  logic merge_read_done;
  logic merge_stage;

  assign issue_go = issue_active && !(merge_stage && issue_in_range);
  assign merge_go = row_busy && !merge_read_done && !issue_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read <= 1'b0;
      read_item  <= 1'b0;
      read_merge <= 1'b0;
    end else begin
      store_read <= (issue_go && issue_in_range) || merge_go;
      read_item  <= issue_go;
      read_merge <= merge_go && !cut_merge;
    end
  end

  // zero the border columns and rows
  always_ff @(posedge clk) begin
    read_zero <= row_zero || merge_col < 10'd2 || merge_col > 10'd637;
  end

  // register the address and the provider item
  always_ff @(posedge clk) begin
    store_read_col <= issue_active ? 10'(issue_col) : merge_col;
    read_index     <= issue_index;
    read_col       <= issue_col;
    read_in_range  <= issue_in_range;
  end

  // merger read, data and write stages
  logic [9:0] merge_stage_col;
  logic       merge_write;
  logic [9:0] merge_write_col;
  logic [4:0] merge_value;

  // Register the value and the word, because both EBR outputs are slow.
  always_ff @(posedge clk) begin
    merge_value     <= read_zero ? 5'd0 : pp_q;
    merge_write_col <= merge_stage_col;
    for (int j = 0; j < 16; j++)
      store_write_word[5*j +: 5] <= row_slot[j] ? merge_value : store_q[5*j +: 5];
  end

  assign store_write     = merge_write && merge_active;
  assign store_write_col = merge_write_col;
  assign row_last_write  = store_write && (merge_write_col == 10'd639);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_col       <= '0;
      merge_read_done <= 1'b0;
      merge_stage     <= 1'b0;
      merge_stage_col <= '0;
      merge_write     <= 1'b0;
    end else begin
      merge_stage     <= read_merge && !cut_merge;
      merge_stage_col <= store_read_col;
      merge_write     <= merge_stage && !cut_merge;
      if (row_ready) begin
        merge_col       <= '0;
        merge_read_done <= 1'b0;
      end else if (merge_go) begin
        merge_col       <= merge_col + 1'b1;
        merge_read_done <= (merge_col == 10'd639);
      end
    end
  end

  // build control

  // Issue goes on without the request check. An item read in the cycle that the request
  // moves is not pushed, because the state has left BUILD by then, and the next build
  // waits until the pipeline is empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      provide_state  <= PROVIDE_IDLE;
      build_pass     <= '0;
      build_group    <= '0;
      build_final    <= 1'b0;
      issue_index    <= '0;
      issue_col      <= '0;
      issue_in_range <= 1'b0;
      issue_active   <= 1'b0;
      lane_count     <= '0;
    end else begin
      case (provide_state)
        PROVIDE_IDLE: begin
          if (build_start) begin
            provide_state  <= PROVIDE_BUILD;
            build_pass     <= next_pass;
            build_group    <= next_group;
            build_final    <= (next_pass == merge_rows - 1'b1) && (next_group == 5'(G - 1));
            issue_index    <= '0;
            issue_col      <= first_col;
            issue_in_range <= in_store(first_col);
            issue_active   <= 1'b1;
            lane_count     <= '0;
          end
        end
        PROVIDE_BUILD: begin
          if (issue_go) begin
            issue_index    <= issue_index + 1'b1;
            issue_col      <= issue_col + 11'sd1;
            issue_in_range <= in_store(issue_col + 11'sd1);
            if (issue_index == 7'(ITEMS - 1)) issue_active <= 1'b0;
          end
          if (lane_push) lane_count <= lane_count + 1'b1;
          if (lane_push && lane_count == 7'(L - 1)) provide_state <= PROVIDE_READY;
        end
        default: begin
          if (group_load) provide_state <= PROVIDE_IDLE;
        end
      endcase

      // the request moved or the frame ended
      if (provide_state != PROVIDE_IDLE && (!request_match || !seq_active || cut_merge)) begin
        provide_state <= PROVIDE_IDLE;
        issue_active  <= 1'b0;
      end
    end
  end

  // Register the ready flag, which otherwise reaches every lane through the
  // sequencer's load. It drops a cycle early on a load and on a cut. After a load
  // or a frame start the request moves and the flag is stale for one cycle, while
  // group_load or seq_frame_start holds the sequencer.
  logic ready_now;

  assign ready_now = (provide_state == PROVIDE_READY) && request_match && seq_active && !lane_push_q && !push_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) scene_ready <= 1'b0;
    else        scene_ready <= ready_now && !group_load && !cut_merge;
  end

`ifndef SYNTHESIS
  // Skip the checks in reset, because a flop that saw no reset edge keeps its random
  // start value until the first clock edge.

  // check that the registered flag never runs ahead of the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && scene_ready && !ready_now && !group_load && !seq_frame_start)
      $fatal(1, "scene: registered ready set while the group is not ready");
  end

  // check that no store read meets a write of its column
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n && store_read && store_write && store_read_col == store_write_col)
      $fatal(1, "scene: store read and write of column %0d in one cycle", store_write_col);
  end
`endif

  // provider datapath

  logic [6:0]          item_index [P_STAGES];
  logic                item_range [P_STAGES];
  logic signed [10:0]  item_col   [P_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) item_valid <= '0;
    else        item_valid <= {item_valid[P_STAGES-2:0], read_item};
  end

  always_ff @(posedge clk) begin
    item_index[0] <= read_index;
    item_range[0] <= read_in_range;
    item_col[0]   <= read_col;
    for (int i = 1; i < P_STAGES; i++) begin
      item_index[i] <= item_index[i-1];
      item_range[i] <= item_range[i-1];
      item_col[i]   <= item_col[i-1];
    end
  end

  // rotate field j to row p-9+j
  logic [3:0]  slot_base;
  logic [79:0] word_1;
  logic [79:0] rotate_a;
  logic [79:0] rotate_b;

  assign slot_base = 4'(build_pass - 9'd9);

  // register the block RAM output
  always_ff @(posedge clk) begin
    word_1 <= item_range[0] ? store_q : '0;
  end

  function automatic logic [79:0] rotate_fields(logic [79:0] word, int fields);
    return (word >> (5 * fields)) | (word << (80 - 5 * fields));
  endfunction

  always_ff @(posedge clk) begin
    rotate_a <= slot_base[1] ? rotate_fields(slot_base[0] ? rotate_fields(word_1, 1) : word_1, 2)
                             : (slot_base[0] ? rotate_fields(word_1, 1) : word_1);
  end

  always_ff @(posedge clk) begin
    rotate_b <= slot_base[3] ? rotate_fields(slot_base[2] ? rotate_fields(rotate_a, 4) : rotate_a, 8)
                             : (slot_base[2] ? rotate_fields(rotate_a, 4) : rotate_a);
  end

  // column sums over rows p-8 to p
  function automatic logic [8:0] square(logic [4:0] value);
    logic signed [4:0] s;
    logic [4:0]        magnitude;
    s = $signed(value);
    magnitude = (s < 0) ? 5'(-s) : 5'(s);
    case (magnitude)
      5'd0:  return 9'd0;    5'd1:  return 9'd1;    5'd2:  return 9'd4;    5'd3:  return 9'd9;
      5'd4:  return 9'd16;   5'd5:  return 9'd25;   5'd6:  return 9'd36;   5'd7:  return 9'd49;
      5'd8:  return 9'd64;   5'd9:  return 9'd81;   5'd10: return 9'd100;  5'd11: return 9'd121;
      5'd12: return 9'd144;  5'd13: return 9'd169;  5'd14: return 9'd196;  5'd15: return 9'd225;
      default: return 9'd256;
    endcase
  endfunction

  logic [4:0]  enter_4, leave_4;
  logic [4:0]  field_4 [9];
  logic [8:0]  square_4 [9];

  always_ff @(posedge clk) begin
    enter_4 <= rotate_b[45 +: 5];
    leave_4 <= (build_pass >= 9'd9) ? rotate_b[0 +: 5] : 5'd0;
    for (int j = 0; j < 9; j++) begin
      field_4[j]  <= rotate_b[5*(j+1) +: 5];
      square_4[j] <= square(rotate_b[5*(j+1) +: 5]);
    end
  end

  logic signed [7:0] pair_5 [5];
  logic [10:0]       pair_square_5 [5];
  logic [4:0]        enter_5, leave_5;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      pair_5[j]        <= 8'($signed(field_4[2*j])) + 8'($signed(field_4[2*j+1]));
      pair_square_5[j] <= 11'(square_4[2*j]) + 11'(square_4[2*j+1]);
    end
    pair_5[4]        <= 8'($signed(field_4[8]));
    pair_square_5[4] <= 11'(square_4[8]);
    enter_5 <= enter_4;
    leave_5 <= leave_4;
  end

  logic signed [8:0] column_sum_6;
  logic [11:0]       column_square_6;
  logic [4:0]        enter_6, leave_6;

  always_ff @(posedge clk) begin
    column_sum_6    <= 9'(pair_5[0]) + 9'(pair_5[1]) + 9'(pair_5[2]) + 9'(pair_5[3]) + 9'(pair_5[4]);
    column_square_6 <= 12'(pair_square_5[0]) + 12'(pair_square_5[1]) + 12'(pair_square_5[2])
                     + 12'(pair_square_5[3]) + 12'(pair_square_5[4]);
    enter_6 <= enter_5;
    leave_6 <= leave_5;
  end

  // nine-column window along the group
  logic signed [8:0]  sum_taps    [9];
  logic [11:0]        square_taps [9];
  logic signed [11:0] window_sum;
  logic [14:0]        window_square;
  logic signed [11:0] window_sum_next;
  logic [14:0]        window_square_next;
  logic [4:0]         enter_7, leave_7;

  always_comb begin
    if (item_index[6] == '0) begin
      window_sum_next    = 12'(column_sum_6);
      window_square_next = 15'(column_square_6);
    end else if (item_index[6] < 7'd9) begin
      window_sum_next    = window_sum + 12'(column_sum_6);
      window_square_next = window_square + 15'(column_square_6);
    end else begin
      window_sum_next    = window_sum + 12'(column_sum_6) - 12'(sum_taps[8]);
      window_square_next = window_square + 15'(column_square_6) - 15'(square_taps[8]);
    end
  end

  always_ff @(posedge clk) begin
    if (item_valid[6]) begin
      window_sum    <= window_sum_next;
      window_square <= window_square_next;
      sum_taps[0]    <= column_sum_6;
      square_taps[0] <= column_square_6;
      for (int i = 1; i < 9; i++) begin
        sum_taps[i]    <= sum_taps[i-1];
        square_taps[i] <= square_taps[i-1];
      end
    end
    enter_7 <= enter_6;
    leave_7 <= leave_6;
  end

  // mask the sums outside the matching area
  logic               centre_ok_7;
  logic signed [11:0] sum_8;
  logic [14:0]        square_sum_8;
  logic [4:0]         enter_8, leave_8;

  always_ff @(posedge clk) begin
    if (item_valid[6])
      centre_ok_7 <= (item_col[6] >= 11'sd8) && (item_col[6] <= 11'sd639) && (build_pass >= 9'd8);
    sum_8        <= centre_ok_7 ? window_sum : 12'sd0;
    square_sum_8 <= centre_ok_7 ? window_square : 15'd0;
    enter_8      <= enter_7;
    leave_8      <= leave_7;
  end

  // SS squared in the second MULT18X18D
  logic signed [11:0] sum_9;
  logic signed [23:0] sum_squared_9;
  logic [20:0]        square_x81_9;
  logic [4:0]         enter_9, leave_9;

  always_ff @(posedge clk) begin
    sum_9         <= sum_8;
    sum_squared_9 <= sum_8 * sum_8;
    square_x81_9  <= {square_sum_8, 6'd0} + {2'd0, square_sum_8, 4'd0} + 21'(square_sum_8);
    enter_9       <= enter_8;
    leave_9       <= leave_8;
  end

  logic [20:0] deviation_9;
  logic        extra_unused;

  assign extra_unused = ^{sum_squared_9[23:21], norm_row[8:1]};
  assign deviation_9  = square_x81_9 - 21'(sum_squared_9);
  assign lane_push    = item_valid[9] && (item_index[9] >= 7'd8) && (provide_state == PROVIDE_BUILD);

  // Register the push and its word before the lane vectors, because the push
  // enables every lane register across the correlator and its route is long.
  logic [4:0]  enter_q, leave_q;
  logic [11:0] sum_q;
  logic [20:0] deviation_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_push_q <= 1'b0;
    else        lane_push_q <= lane_push;
  end

  always_ff @(posedge clk) begin
    enter_q     <= enter_9;
    leave_q     <= leave_9;
    sum_q       <= sum_9;
    deviation_q <= deviation_9;
  end

  // Send the push through a registered fan-out tree, because the vectors sit
  // next to their lanes across the die and one enable cannot reach them all in a
  // cycle. The tree takes the push before its register, so the lanes shift a
  // cycle after lane_push_q, and the word entering the top lane waits to match.
  localparam int LANE_GROUPS = (L + 3) / 4;

  logic [LANE_GROUPS-1:0] push_group;
  logic [L-1:0]           push_lane;
  logic [4:0]   enter_late, leave_late;
  logic [11:0]  sum_late;
  logic [20:0]  deviation_late;

  rsld_fanout #(.W(1), .BRANCHES(3), .LEAVES(LANE_GROUPS)) u_push_tree (.clk, .d(lane_push), .q(push_group));

  for (genvar k = 0; k < L; k++) begin : g_push
    assign push_lane[k] = push_group[k / 4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) push_late <= 1'b0;
    else        push_late <= lane_push_q;
  end

  always_ff @(posedge clk) begin
    enter_late     <= enter_q;
    leave_late     <= leave_q;
    sum_late       <= sum_q;
    deviation_late <= deviation_q;
  end

  // fill lanes from the top
  always_ff @(posedge clk) begin
    if (push_lane[L-1]) begin
      s_enter[L-1] <= enter_late;
      s_leave[L-1] <= leave_late;
      s_sum[L-1]   <= sum_late;
      s_dev[L-1]   <= deviation_late;
    end
    for (int k = 0; k < L - 1; k++) begin
      if (push_lane[k]) begin
        s_enter[k] <= s_enter[k+1];
        s_leave[k] <= s_leave[k+1];
        s_sum[k]   <= s_sum[k+1];
        s_dev[k]   <= s_dev[k+1];
      end
    end
  end

endmodule
