// Bridge host model and packet checker

`timescale 1ns/1ps

module bridge_host (
  input  wire        clk,
  inout  wire [31:0] data,
  inout  wire [3:0]  be,
  output logic       txe_n,
  output logic       rxf_n,
  input  wire        wr_n,
  input  wire        rd_n,
  input  wire        oe_n,
  input  wire        reset_n
);

  localparam logic [7:0] FRAME_START = 8'hA1;
  localparam logic [7:0] DEPTH_ROW   = 8'hA2;
  localparam logic [7:0] IR_ROW      = 8'hA3;
  localparam logic [7:0] FRAME_END   = 8'hA4;
  localparam logic [7:0] REG_DATA    = 8'hB1;
  localparam logic [31:0] BORDER_WORD = 32'h0000_0010;   // depth word with reason 1

  localparam int MAX_WORDS = 8 * 1024 * 1024;

  // bus drive
  logic [31:0] data_out;
  logic        drive;
  assign data = drive ? data_out : 'z;
  assign be   = drive ? 4'hf : 'z;

  real tco_ns = 1.0;
  int  tco_ps;

  // Stall settings, in percent per cycle and longest stall in cycles. Every
  // TXE# stall lasts at least two edges, which the bridge write rule needs.
  int txe_stall_pct = 5;
  int txe_stall_max = 20;
  int txe_refuse_pml = 0;
  int txe_long_every = 0;
  int txe_long_min = 200;
  int txe_long_max = 2000;
  int rxf_stall_pct = 5;
  int rxf_stall_max = 20;
  int txe_stall_left;
  int rxf_stall_left;
  bit txe_hold;
  bit verbose = 1;
  bit compare = 1;

  // host commands
  logic [31:0] command_queue [$];
  logic [31:0] reply [int];

  // expected stream
  logic [31:0] expected [];
  int          expected_words;
  int          expected_at [longint];
  bit          consumed [longint];
  bit          lenient [int];

  // rules for frames that a directed test disturbs
  bit          pad_allowed [int];
  bit          disabled_allowed [int];
  bit          judged [int];
  logic [31:0] judged_words [longint];
  int          judged_count [longint];
  int          padded_bytes [longint];
  int          remap_below = -1;
  int          remap_offset;
  int          words_dropped;
  realtime     first_take_after;
  realtime     first_take_time = -1.0;

  // results
  int      passed;
  int      failed;
  int      violations;
  int      words_in;
  int      words_out;
  int      offers_refused;
  int      refusals;
  int      long_stalls;
  int      packets;
  int      matched [string];
  int      mismatched [string];
  int      depth_rows [int];
  logic [15:0] end_status [int];
  logic [31:0] end_rows [int];
  realtime last_row_time [int];
  realtime start_time [int];
  int      frame_order [$];

  // packet being received
  logic [31:0] packet [641];
  int          packet_length;
  int          packet_fill;

  // bus values present at the coming edge
  logic        wr_n_seen;
  logic        rd_n_seen;
  logic        oe_n_seen;
  logic        oe_n_before;
  logic [31:0] data_seen;
  logic [3:0]  be_seen;
  bit          wr_released;
  bit          rd_released;

  task automatic violation(input string text);
    violations++;
    $display("host: %0.3f us PROTOCOL VIOLATION: %s", $realtime / 1000.0, text);
    if (violations >= 20) $fatal(1, "host: too many protocol violations");
  endtask

  function automatic int payload_length(input logic [7:0] kind);
    case (kind)
      FRAME_START: return 1;
      DEPTH_ROW:   return 640;
      IR_ROW:      return 320;
      FRAME_END:   return 1;
      REG_DATA:    return 1;
      default:     return -1;
    endcase
  endfunction

  // Key a packet by type, frame and row. FRAME_START and FRAME_END ignore their low half.
  function automatic longint packet_key(input logic [31:0] header);
    if (header[31:24] == FRAME_START || header[31:24] == FRAME_END)
      return longint'({header[31:16], 16'h0});
    return longint'(header);
  endfunction

  // Load and index the expected words
  initial begin
    string name;
    int file;
    int index;
    int length;
    logic [31:0] word;
    int bytes [4];

    void'($value$plusargs("txe_stall_pct=%d", txe_stall_pct));
    void'($value$plusargs("txe_stall_max=%d", txe_stall_max));
    void'($value$plusargs("txe_refuse_pml=%d", txe_refuse_pml));
    void'($value$plusargs("txe_long_every=%d", txe_long_every));
    void'($value$plusargs("txe_long_min=%d", txe_long_min));
    void'($value$plusargs("txe_long_max=%d", txe_long_max));
    if (txe_long_min < 2 || txe_long_max < txe_long_min) $fatal(1, "host: bad long stall range");
    void'($value$plusargs("rxf_stall_pct=%d", rxf_stall_pct));
    void'($value$plusargs("rxf_stall_max=%d", rxf_stall_max));
    void'($value$plusargs("verbose=%d", verbose));
    if ($value$plusargs("usb_tco_ps=%d", tco_ps)) tco_ns = tco_ps / 1000.0;

    if ($value$plusargs("expected=%s", name)) begin
      file = $fopen(name, "rb");
      if (file == 0) $fatal(1, "host: cannot open %s", name);
      expected = new[MAX_WORDS];
      forever begin
        for (int i = 0; i < 4; i++) bytes[i] = $fgetc(file);
        if (bytes[0] < 0) break;
        if (bytes[3] < 0) $fatal(1, "host: %s is not a whole number of words", name);
        expected[expected_words] = {8'(bytes[3]), 8'(bytes[2]), 8'(bytes[1]), 8'(bytes[0])};
        expected_words++;
      end
      $fclose(file);

      index = 0;
      while (index < expected_words) begin
        word = expected[index];
        length = payload_length(word[31:24]);
        if (length < 0 || word[31:24] == REG_DATA)
          $fatal(1, "host: expected word %0d (%08h) is not a packet header", index, word);
        if (index + length >= expected_words)
          $fatal(1, "host: expected stream ends inside a packet");
        if (expected_at.exists(packet_key(word)))
          $fatal(1, "host: expected packet %08h appears twice", word);
        expected_at[packet_key(word)] = index;
        index += length + 1;
      end
      $display("host: %0d expected words in %0d packets", expected_words, expected_at.num());
    end
  end

  // Sample what the FPGA drives half a cycle before each edge
  always @(negedge clk) begin
    wr_n_seen = wr_n;
    rd_n_seen = rd_n;
    oe_n_seen = oe_n;
    data_seen = data;
    be_seen   = be;
    wr_released = 1'b0;
    rd_released = 1'b0;
  end

  // A strobe that rises between the sample and the edge was released by a reset, so no word moves
  always @(posedge wr_n) if (clk === 1'b0) wr_released = 1'b1;
  always @(posedge rd_n) if (clk === 1'b0) rd_released = 1'b1;

  // Bus cycle at each rising edge
  initial begin
    txe_n = 1'b1;
    rxf_n = 1'b1;
    drive = 1'b0;
    oe_n_before = 1'b1;
    wr_n_seen = 1'b1;
    rd_n_seen = 1'b1;
    oe_n_seen = 1'b1;
    forever begin
      @(posedge clk);

      // rule checks on the values present at this edge
      if (reset_n === 1'b1) begin
        if (!oe_n_seen && !wr_n_seen) violation("usb_oe_n and usb_wr_n asserted together");
        if (!wr_n_seen && !oe_n_before) violation("usb_wr_n asserted with no idle edge after usb_oe_n");
        if (!rd_n_seen && oe_n_seen) violation("usb_rd_n asserted without usb_oe_n");
      end
      oe_n_before = oe_n_seen;

      // FPGA to host
      if (!wr_n_seen && !wr_released && !txe_n) begin
        if (be_seen != 4'hf) violation($sformatf("usb_be %h on a data word", be_seen));
        if (drive) violation("FPGA wrote while the host drives the bus");
        words_in++;
        receive_word(data_seen);
      end
      if (!wr_n_seen && !wr_released && txe_n && reset_n === 1'b1) offers_refused++;

      // host to FPGA
      if (!oe_n_seen && !rd_n_seen && !rd_released && !rxf_n) begin
        if (command_queue.size() == 0) violation("FPGA read with no word offered");
        else begin
          void'(command_queue.pop_front());
          words_out++;
          if (first_take_time < 0.0 && $realtime >= first_take_after) first_take_time = $realtime;
        end
      end

      #(tco_ns);
      update_outputs();
    end
  end

  task automatic update_outputs();
    bit stalled;

    if (reset_n !== 1'b1) begin
      txe_n = 1'b1;
      rxf_n = 1'b1;
      drive = 1'b0;
      return;
    end

    // random stalls towards the FPGA, shortest refusals and long stalls
    if (txe_stall_left > 0) txe_stall_left--;
    if (txe_stall_left == 0) begin
      if ($urandom_range(99) < txe_stall_pct) begin
        txe_stall_left = $urandom_range(txe_stall_max > 2 ? txe_stall_max : 2, 2);
      end else if (txe_refuse_pml > 0 && $urandom_range(999) < txe_refuse_pml) begin
        txe_stall_left = 2;
      end else if (txe_long_every > 0 && $urandom_range(txe_long_every - 1) == 0) begin
        txe_stall_left = $urandom_range(txe_long_max, txe_long_min);
        long_stalls++;
      end
      if (txe_stall_left > 0) refusals++;
    end
    txe_n = (txe_stall_left > 0) || txe_hold;

    if (rxf_stall_left > 0) rxf_stall_left--;
    else if ($urandom_range(99) < rxf_stall_pct) rxf_stall_left = $urandom_range(rxf_stall_max, 1);
    stalled = rxf_stall_left > 0;
    rxf_n = stalled || (command_queue.size() == 0);

    // host drives the bus while the FPGA holds usb_oe_n low
    drive = !oe_n_seen;
    data_out = (command_queue.size() > 0) ? command_queue[0] : 32'h0;
  endtask

  // Report the write traffic after the summary
  final begin
    $display("host: %0d words taken, %0d offers refused in %0d stalls, %0d of them long", words_in,
             offers_refused, refusals, long_stalls);
  end

  // Packet assembly
  task automatic receive_word(input logic [31:0] word);
    if (packet_length == 0) begin
      packet_length = payload_length(word[31:24]) + 1;
      if (packet_length == 0) begin
        failed++;
        $display("host: %0.3f us FAIL word %08h is not a packet header", $realtime / 1000.0, word);
        return;
      end
      packet_fill = 0;
    end
    packet[packet_fill] = word;
    packet_fill++;
    if (packet_fill == packet_length) begin
      packet_length = 0;
      if (packet[0][31:24] != REG_DATA) packets++;
      renumber_packet();
      finish_packet();
    end
  endtask

  // Drop a packet that a usb reset cut, since the FPGA starts again with a header
  task automatic restart_parser();
    if (packet_length != 0) begin
      $display("host: %0.3f us dropped %0d words of packet %08h cut by the usb reset",
               $realtime / 1000.0, packet_fill, packet[0]);
      words_dropped += packet_fill;
    end else begin
      $display("host: %0.3f us usb reset between packets", $realtime / 1000.0);
    end
    packet_length = 0;
    packet_fill = 0;
  endtask

  // Frame numbers restart at 0 after a pclk reset. Map them back onto the sensor frames.
  task automatic renumber_packet();
    logic [7:0] number;
    if (remap_below < 0 || packet[0][31:24] == REG_DATA) return;
    number = packet[0][23:16];
    if (int'(number) >= remap_below) return;
    packet[0][23:16] = number + 8'(remap_offset);
    if (packet[0][31:24] == FRAME_START) packet[1][7:0] = packet[1][7:0] + 8'(remap_offset);
  endtask

  task automatic finish_packet();
    logic [31:0] header;
    logic [7:0]  kind;
    int          frame;
    int          length;
    header = packet[0];
    kind   = header[31:24];
    frame  = header[23:16];
    length = payload_length(kind) + 1;

    case (kind)
      REG_DATA: begin
        reply[header[15:0]] = packet[1];
        return;
      end
      FRAME_START: begin
        frame_order.push_back(frame);
        depth_rows[frame] = 0;
        start_time[frame] = $realtime;
      end
      DEPTH_ROW: begin
        if (depth_rows.exists(frame)) depth_rows[frame]++;
        last_row_time[frame] = $realtime;
      end
      FRAME_END: begin
        end_status[frame] = header[15:0];
        end_rows[frame] = packet[1];
      end
      default: ;
    endcase

    compare_packet(length);
  endtask

  // Compare a packet with the expected one of the same key
  task automatic compare_packet(input int length);
    longint key;
    int start;
    int bad;
    int frame;
    logic [31:0] header;
    header = packet[0];
    frame = header[23:16];
    key = packet_key(header);

    if (expected_words == 0 || !compare) begin
      report(header, "received");
      return;
    end

    // Keep the depth packets of a judged frame for the directed test, word i under {key, i}
    if (judged.exists(frame) && header[31:24] != IR_ROW) begin
      if (expected_at.exists(key)) consumed[key] = 1'b1;
      judged_count[key] = judged_count.exists(key) ? judged_count[key] + 1 : 1;
      for (int i = 0; i < length; i++) judged_words[{key[31:0], 16'(i)}] = packet[i];
      report(header, "kept for the directed test");
      return;
    end

    if (lenient.exists(frame) && header[31:24] == FRAME_END) begin
      if (expected_at.exists(key)) consumed[key] = 1'b1;
      report(header, "checked by the directed test");
      return;
    end

    if (!expected_at.exists(key) || consumed.exists(key)) begin
      failed += length;
      $display("host: %0.3f us FAIL unexpected %s packet %08h", $realtime / 1000.0,
               consumed.exists(key) ? "repeated" : "unknown", header);
      return;
    end
    consumed[key] = 1'b1;

    start = expected_at[key];
    if (disturbed_packet_ok(key, start, length)) return;

    bad = 0;
    for (int i = 0; i < length; i++) begin
      if (packet[i] === expected[start + i]) begin
        passed++;
      end else begin
        failed++;
        bad++;
        if (bad <= 4) describe_mismatch(header, i, packet[i], expected[start + i]);
      end
    end
    if (bad == 0) begin
      matched[kind_name(header[31:24])]++;
      report(header, $sformatf("%0d words match", length));
    end else begin
      mismatched[kind_name(header[31:24])]++;
      report(header, $sformatf("FAIL %0d of %0d words differ", bad, length));
    end
  endtask

  // A row packet that differs can still be right in a disturbed frame: a matching start followed
  // by zero padding (a cut line or row), or depth words that read reason 9 (reference lost).
  function automatic bit disturbed_packet_ok(input longint key, input int start, input int length);
    logic [31:0] header;
    logic [7:0]  got;
    logic [7:0]  want;
    int          frame;
    int          first_bad;
    int          disabled;
    bit          same;
    bit          zeros;
    header = packet[0];
    frame  = header[23:16];
    if (header[31:24] != DEPTH_ROW && header[31:24] != IR_ROW) return 1'b0;

    same = 1'b1;
    for (int i = 1; i < length; i++) same &= packet[i] === expected[start + i];
    if (same) return 1'b0;

    if (pad_allowed.exists(frame)) begin
      first_bad = -1;
      zeros = 1'b1;
      for (int i = 0; i < 4 * (length - 1); i++) begin
        got  = packet[1 + i / 4][8 * (i % 4) +: 8];
        want = expected[start + 1 + i / 4][8 * (i % 4) +: 8];
        if (first_bad < 0 && got !== want) first_bad = i;
        if (first_bad >= 0 && got !== 8'h00) zeros = 1'b0;
      end
      if (zeros) begin
        padded_bytes[key] = first_bad;
        passed += length;
        matched[kind_name(header[31:24])]++;
        if (header[31:24] == IR_ROW)
          $display("host: %0.3f us IR_ROW frame %0d line %0d: padded with zeros from payload byte %0d",
                   $realtime / 1000.0, frame, header[15:0], first_bad);
        else
          $display("host: %0.3f us DEPTH_ROW frame %0d row %0d: padded with zeros from payload byte %0d",
                   $realtime / 1000.0, frame, header[15:0], first_bad);
        return 1'b1;
      end

      // The last DEPTH_ROW before a cut in the middle of a row: a matching start,
      // then border words (reason 1) from the first pixel whose filter window
      // reaches past the cut.
      if (header[31:24] == DEPTH_ROW) begin
        first_bad = -1;
        zeros = 1'b1;
        for (int i = 1; i < length; i++) begin
          if (first_bad < 0 && packet[i] !== expected[start + i]) first_bad = i;
          if (first_bad >= 0 && packet[i] !== BORDER_WORD) zeros = 1'b0;
        end
        if (zeros) begin
          padded_bytes[key] = 4 * (first_bad - 1);
          passed += length;
          matched[kind_name(header[31:24])]++;
          $display("host: %0.3f us DEPTH_ROW frame %0d row %0d: border words from column %0d after the cut",
                   $realtime / 1000.0, frame, header[15:0], first_bad - 1);
          return 1'b1;
        end
      end
    end

    if (disabled_allowed.exists(frame) && header[31:24] == DEPTH_ROW) begin
      disabled = 0;
      for (int i = 1; i < length; i++) begin
        if (packet[i] === expected[start + i]) continue;
        if (packet[i] !== {24'd0, 4'd9, 4'd0}) return 1'b0;
        disabled++;
      end
      passed += length;
      matched[kind_name(header[31:24])]++;
      $display("host: %0.3f us DEPTH_ROW frame %0d row %0d: %0d words read reason 9, the rest match",
               $realtime / 1000.0, frame, header[15:0], disabled);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic describe_mismatch(input logic [31:0] header, input int index,
                                   input logic [31:0] got, input logic [31:0] want);
    if (header[31:24] == DEPTH_ROW && index > 0)
      $display("host:   column %0d got depth %0d conf %0d reason %0d, expected depth %0d conf %0d reason %0d",
               index - 1, got[31:16], got[15:8], got[7:4], want[31:16], want[15:8], want[7:4]);
    else
      $display("host:   word %0d got %08h expected %08h", index, got, want);
  endtask

  function automatic string kind_name(input logic [7:0] kind);
    case (kind)
      FRAME_START: return "FRAME_START";
      DEPTH_ROW:   return "DEPTH_ROW";
      IR_ROW:      return "IR_ROW";
      FRAME_END:   return "FRAME_END";
      default:     return "other";
    endcase
  endfunction

  // Packets matched and failed, by type
  task automatic show_totals();
    string names [4] = '{"FRAME_START", "DEPTH_ROW", "IR_ROW", "FRAME_END"};
    foreach (names[i])
      $display("host: %-11s %0d matched, %0d differ", names[i],
               matched.exists(names[i]) ? matched[names[i]] : 0,
               mismatched.exists(names[i]) ? mismatched[names[i]] : 0);
  endtask

  task automatic report(input logic [31:0] header, input string text);
    string name;
    case (header[31:24])
      FRAME_START: name = $sformatf("FRAME_START frame %0d", header[23:16]);
      DEPTH_ROW:   name = $sformatf("DEPTH_ROW frame %0d row %0d", header[23:16], header[15:0]);
      IR_ROW:      name = $sformatf("IR_ROW frame %0d line %0d", header[23:16], header[15:0]);
      FRAME_END:   name = $sformatf("FRAME_END frame %0d status %04h", header[23:16], header[15:0]);
      default:     name = $sformatf("packet %08h", header);
    endcase
    if (verbose || header[31:24] != IR_ROW || text.substr(0, 3) == "FAIL")
      $display("host: %0.3f us %s: %s", $realtime / 1000.0, name, text);
  endtask

  // Count expected packets that never arrived
  task automatic count_missing();
    int shown;
    logic [31:0] header;
    int length;
    if (!compare) return;
    foreach (expected_at[key]) begin
      header = expected[expected_at[key]];
      if (consumed.exists(key) || lenient.exists(int'(header[23:16]))) continue;
      length = payload_length(header[31:24]) + 1;
      failed += length;
      shown++;
      if (shown <= 8) $display("host: FAIL packet %08h never arrived", header);
    end
    if (shown > 8) $display("host: FAIL %0d packets never arrived in all", shown);
  endtask

  // Register access
  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    command_queue.push_back({8'h01, 8'h00, address});
    command_queue.push_back(value);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, output bit ok,
                          input realtime limit = 200000.0);
    realtime start;
    reply.delete(int'(address));
    command_queue.push_back({8'h02, 8'h00, address});
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit) begin
      @(posedge clk);
      if (reply.exists(int'(address))) begin
        value = reply[int'(address)];
        ok = 1'b1;
        return;
      end
    end
    $display("host: %0.3f us no REG_DATA for address %03h within %0.1f us", $realtime / 1000.0, address,
             limit / 1000.0);
  endtask

  // Wait until every queued command word has been taken
  task automatic drain_commands(input realtime limit, output bit ok);
    realtime start;
    start = $realtime;
    while (command_queue.size() > 0 && $realtime - start < limit) @(posedge clk);
    ok = command_queue.size() == 0;
  endtask

endmodule
