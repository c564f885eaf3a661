// Reference streamer testbench

`timescale 1ns/1ps

module tb_refstream;

  import rsld_pkg::*;

  parameter int    VARIANT = VARIANT_RANGE;
  parameter string CASES = "build/refpath/cases";
  parameter int    ROWS = 20;
  parameter int    DEBUG = 0;

  localparam int D = positions(VARIANT);
  localparam int L = lanes(VARIANT);
  localparam int G = groups(VARIANT);
  localparam int GAP = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5.555 clk = !clk;

  core_config_t cfg;
  logic [8:0]  next_pass = '0;
  logic [4:0]  next_group = '0;
  logic        group_load = 1'b0;
  logic        seq_frame_start = 1'b0;
  logic        group_wanted = 1'b0;
  logic        ref_ready;
  logic [L-1:0][4:0]  r_enter;
  logic [L-1:0][4:0]  r_leave;
  logic [L-1:0][11:0] r_sum;
  logic [L-1:0][23:0] r_recip;
  logic        ref_missing;
  logic        ref_req_valid;
  logic        ref_req_ready = 1'b0;
  logic [8:0]  ref_req_row;
  logic        ref_rsp_valid = 1'b0;
  logic [31:0] ref_rsp_data = '0;
  logic [8:0]  ref_rsp_row = '0;
  logic        ref_rsp_last = 1'b0;
  logic        ref_abort = 1'b0;
  logic        frame_depth;

  rsld_refstream #(.VARIANT(VARIANT)) dut (
    .clk, .rst_n, .cfg,
    .next_pass, .next_group, .group_load, .seq_frame_start, .group_wanted, .frame_rows(9'(ROWS)),
    .ref_ready, .r_enter, .r_leave, .r_sum, .r_recip, .ref_missing, .frame_depth,
    .ref_req_valid, .ref_req_ready, .ref_req_row,
    .ref_rsp_valid, .ref_rsp_data, .ref_rsp_row, .ref_rsp_last, .ref_abort
  );

  logic [31:0] image [ROWS * 640];
  logic [45:0] expected [ROWS * G * L];

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Row server standing in for the HyperRAM side
  // Every testbench process drives and samples on the falling edge, so a handshake seen
  // there completes at the next rising edge.
  int  requests = 0;
  int  serve_latency = 300;
  int  stale_words = 0;
  logic pause_server = 1'b0;
  logic drop_current = 1'b0;

  task automatic send_word(input int row, input logic [31:0] data, input logic last);
    ref_rsp_valid = 1'b1;
    ref_rsp_row   = 9'(row);
    ref_rsp_data  = data;
    ref_rsp_last  = last;
    @(negedge clk);
    ref_rsp_valid = 1'b0;
    ref_rsp_last  = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    forever begin
      int row;
      @(negedge clk);
      ref_req_ready = 1'b1;
      while (!ref_req_valid) @(negedge clk);
      row = ref_req_row;
      requests++;
      @(negedge clk);
      ref_req_ready = 1'b0;
      repeat (serve_latency) @(negedge clk);
      while (pause_server) @(negedge clk);

      // a stale burst of another row comes first when asked for
      for (int i = 0; i < stale_words; i++) send_word(row + 1, 32'hDEAD0000 | i, i == stale_words - 1);
      stale_words = 0;

      // words at about the HyperRAM rate, a short gap after every burst
      for (int i = 0; i < 640; i++) begin
        if (drop_current) break;
        send_word(row, image[row * 640 + i], i == 639);
        if (i % 128 == 127) repeat (20) @(negedge clk);
      end
      drop_current = 1'b0;
    end
  end

  // fetch log and the longest fill after a load
  logic measure_fill = 1'b0;
  int fill_cycles = 0;
  int fill_worst = 0;
  logic fill_open = 1'b0;

  always @(negedge clk) begin
    if (group_load) begin
      fill_open   = 1'b1;
      fill_cycles = 0;
    end else if (fill_open) begin
      fill_cycles++;
      if (ref_ready) begin
        fill_open = 1'b0;
        if (measure_fill && fill_cycles > fill_worst) fill_worst = fill_cycles;
      end
    end
    if (DEBUG != 0 && dut.fetch_state == 0 && dut.fetch_enable && dut.pick_missing && dut.scan_hold == 0)
      $display("%0t fetch row %0d for pass %0d into pixel slot %0d, sum slot %0d", $time, dut.pick_row,
               next_pass, dut.pick_pixel_slot, dut.pick_sum_slot);
  end

  // Sequencer standing in for the correlator
  int late_loads = 0;
  int wrong_lanes = 0;
  int loads = 0;
  int zero_errors = 0;

  task automatic compare(input int pass, input int group, input logic disabled);
    for (int k = 0; k < L; k++) begin
      logic [45:0] seen, want;
      seen = {r_enter[k], r_leave[k], r_sum[k], r_recip[k]};
      want = disabled ? 46'd0 : expected[(pass * G + group) * L + k];
      if (seen !== want) begin
        if (wrong_lanes < 8)
          $display("pass %0d group %0d lane %0d: got %h want %h", pass, group, k, seen, want);
        wrong_lanes++;
      end
    end
  endtask

  // run one frame, counting loads that found the vectors late
  task automatic run_frame(input logic disabled, input logic count_late, input int start_wait);
    int budget;
    @(negedge clk);
    seq_frame_start = 1'b1;
    next_pass       = '0;
    next_group      = '0;
    @(negedge clk);
    seq_frame_start = 1'b0;
    repeat (start_wait) @(negedge clk);
    for (int pass = 0; pass < ROWS; pass++) begin
      for (int group = 0; group < G; group++) begin
        budget = 0;
        group_wanted = 1'b1;
        while (!ref_ready) begin
          @(negedge clk);
          budget++;
        end
        if (budget > 0 && count_late && !(pass == 0 && group == 0)) begin
          late_loads++;
          if (late_loads < 5) $display("late load: pass %0d group %0d by %0d cycles", pass, group, budget);
        end
        compare(pass, group, disabled);
        loads++;
        group_load = 1'b1;
        @(negedge clk);
        group_load   = 1'b0;
        group_wanted = 1'b0;
        if (group == G - 1) begin
          next_group = '0;
          next_pass  = (pass == ROWS - 1) ? 9'd0 : 9'(pass + 1);
        end else begin
          next_group = 5'(group + 1);
        end
        repeat (D - 1) @(negedge clk);
        if (group == G - 1) repeat (GAP) @(negedge clk);
      end
    end
  endtask

  initial begin
    int requests_before;
    int wrong_before;

    $readmemh({CASES, "/stream_image.hex"}, image);
    $readmemh({CASES, (VARIANT == VARIANT_RANGE) ? "/stream_expected_range.hex" : "/stream_expected_fast.hex"},
              expected);

    cfg = '0;
    cfg.run          = 1'b1;
    cfg.ref_loaded = 1'b1;
    cfg.rows         = 9'(ROWS);

    #1 rst_n = 1'b0;
    #100 rst_n = 1'b1;
    $display("tb_refstream: variant %0d, D %0d, L %0d, G %0d, %0d rows", VARIANT, D, L, G, ROWS);

    // first frame, reference rows fetched on demand
    $display("frame 1: cold start");
    run_frame(1'b0, 1'b0, 0);
    check("frame 1 vectors match the golden", wrong_lanes == 0);

    // steady frames must never hold a load back
    $display("frames 2 and 3: steady state");
    wrong_before = wrong_lanes;
    measure_fill = 1'b1;
    run_frame(1'b0, 1'b1, 200);
    run_frame(1'b0, 1'b1, 200);
    measure_fill = 1'b0;
    $display("longest wait from a load to the next ready: %0d cycles of %0d", fill_worst, D);
    check("frames 2 and 3 vectors match the golden", wrong_lanes == wrong_before);
    check("next group ready within D cycles of a load", fill_worst < D);
    check("no load waited in steady state", late_loads == 0);
    check("ref_missing stays low in steady state", !ref_missing);

    // stale responses of another row are dropped
    $display("frame 4: stale responses and an abort");
    wrong_before = wrong_lanes;
    stale_words = 200;
    fork
      run_frame(1'b0, 1'b0, 200);
      begin
        repeat (8 * G * D) @(negedge clk);
        stale_words = 100;
        repeat (5 * G * D) @(negedge clk);
        drop_current = 1'b1;
        @(negedge clk);
        ref_abort = 1'b1;
        @(negedge clk);
        ref_abort = 1'b0;

        // abort a group that is ready and not yet loaded, inside a pass
        repeat (3 * G * D) @(negedge clk);
        @(posedge group_load);
        while (next_group == 5'(G - 1)) @(posedge group_load);
        @(negedge clk);
        while (!ref_ready) @(negedge clk);
        ref_abort = 1'b1;
        @(negedge clk);
        ref_abort = 1'b0;
        repeat (2) @(negedge clk);
        check("ready drops after an abort of a ready group", !ref_ready);
      end
    join
    check("frame 4 vectors match after stale words and aborts", wrong_lanes == wrong_before);

    // a long stall raises ref_missing
    $display("frame 5: reference stalled");
    wrong_before = wrong_lanes;
    fork
      run_frame(1'b0, 1'b0, 200);
      begin
        repeat (6 * G * D) @(negedge clk);
        pause_server = 1'b1;
        drop_current = 1'b1;
        @(negedge clk);
        ref_abort = 1'b1;
        @(negedge clk);
        ref_abort = 1'b0;
        repeat (3 * G * D) @(negedge clk);
        check("ref_missing set by a stalled reference", ref_missing);
        pause_server = 1'b0;
      end
    join
    check("frame 5 vectors match after the stall", wrong_lanes == wrong_before);
    seq_frame_start = 1'b1;
    @(negedge clk);
    seq_frame_start = 1'b0;
    @(negedge clk);
    check("ref_missing clears at the next frame start", !ref_missing);

    // depth disabled: no requests, invalid centres, the pipeline keeps its pace
    $display("frame 6: depth disabled");
    cfg.ref_loaded = 1'b0;
    repeat (400) @(negedge clk);
    requests_before = requests;
    wrong_before    = wrong_lanes;
    late_loads      = 0;
    run_frame(1'b1, 1'b1, 0);
    check("no requests with depth disabled", requests == requests_before);
    check("vectors are zero with depth disabled", wrong_lanes == wrong_before);
    check("no load waited with depth disabled", late_loads == 0);
    check("ref_missing stays low with depth disabled", !ref_missing);

    // back on, rows fetched between frames are not late
    $display("frame 7: depth enabled again");
    cfg.ref_loaded = 1'b1;
    repeat (4 * D) @(negedge clk);
    check("ref_missing stays low while rows are fetched between frames", !ref_missing);
    wrong_before = wrong_lanes;
    run_frame(1'b0, 1'b0, 0);
    check("frame 7 vectors match the golden", wrong_lanes == wrong_before);

    $display("tb_refstream: %0d loads, %0d wrong lane vectors, %0d requests", loads, wrong_lanes, requests);
    $display("tb_refstream variant %0d: %0d passed, %0d failed", VARIANT, passed, failed);
    if (failed == 0 && passed > 0) $display("RESULT PASS");
    else                           $display("RESULT FAIL");
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("tb_refstream: time limit reached");
    $display("RESULT FAIL");
    $finish;
  end

endmodule
