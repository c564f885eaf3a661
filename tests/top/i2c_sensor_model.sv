// Sensor I2C model with bus checks

`timescale 1ns/1ps

module i2c_sensor_model #(
  parameter logic [6:0] ADDRESS = 7'h36
) (
  inout wire scl,
  inout wire sda
);

  typedef enum int {IDLE, DEVICE, REGISTER_HIGH, REGISTER_LOW, WRITING, READING, IGNORING} state_t;

  // open-drain pins
  logic sda_low = 1'b0;
  logic scl_low = 1'b0;

  assign sda = sda_low ? 1'b0 : 1'bz;
  assign scl = scl_low ? 1'b0 : 1'bz;

  // settings from the testbench
  bit      fast;
  realtime stretch_ns = 8000.0;

  // sensor registers, one byte per 16-bit address
  logic [7:0] memory [65536];

  // transfer state
  state_t      state = IDLE;
  bit          bus_busy;
  logic [7:0]  shift;
  logic [7:0]  register_high;
  logic [15:0] pointer;
  logic [7:0]  transmit;
  int          bit_count;
  bit          master_ack;
  bit          first_read;
  bit          stretch_next;
  string       log_text;

  // counts
  int starts;
  int repeated_starts;
  int stops;
  int address_nacks;
  int bytes_written;
  int bytes_read;
  int stretches;
  int periods_timed;
  int violations;

  // shortest and longest figures since the testbench last cleared them
  realtime shortest_low    = 1.0e9;
  realtime shortest_high   = 1.0e9;
  realtime shortest_period = 1.0e9;
  realtime longest_period;

  // edge times
  realtime scl_rise   = -1.0;
  realtime scl_fall   = -1.0;
  realtime sda_change = -1.0;
  realtime start_time = -1.0;
  realtime stop_time  = -1.0;
  realtime drive_time = -1.0;
  realtime period_pending;
  bit      event_since_rise;
  bit      rise_valid;
  bit      stretched;

  initial begin
    for (int i = 0; i < 65536; i++) memory[i] = 8'(i * 37 + (i >> 8) + 5);
  end

  // Limits of the bus standard for the mode that the testbench expects, in ns. The master's bit
  // period is four quarters of 2.5 us or 0.68 us, and its synchronizer may add up to 0.2 us.
  function automatic realtime limit(input string name);
    case (name)
      "low":         return fast ? 1300.0 : 4700.0;
      "high":        return fast ? 600.0  : 4000.0;
      "setup":       return fast ? 100.0  : 250.0;
      "valid":       return fast ? 900.0  : 3450.0;
      "start_hold":  return fast ? 600.0  : 4000.0;
      "start_setup": return fast ? 600.0  : 4700.0;
      "stop_setup":  return fast ? 600.0  : 4000.0;
      "bus_free":    return fast ? 1300.0 : 4700.0;
      "period":      return fast ? 2720.0 : 10000.0;
      "tolerance":   return 200.0;
      default:       return 0.0;
    endcase
  endfunction

  function automatic string mode_name();
    return fast ? "fast mode" : "standard mode";
  endfunction

  task automatic violation(input string text);
    violations++;
    if (violations <= 20)
      $display("i2c: %0.3f us BUS VIOLATION (%s): %s", $realtime / 1000.0, mode_name(), text);
    if (violations == 20) $display("i2c: further violations are counted but not shown");
  endtask

  task automatic clear_figures();
    shortest_low    = 1.0e9;
    shortest_high   = 1.0e9;
    shortest_period = 1.0e9;
    longest_period  = 0.0;
  endtask

  // Start and repeated start
  always @(negedge sda) if (scl === 1'b1) begin
    if (bus_busy) begin
      repeated_starts++;
      if ($realtime - scl_rise < limit("start_setup"))
        violation($sformatf("repeated start %0.3f us after the SCL rise", ($realtime - scl_rise) / 1000.0));
      check_frame_end("repeated start");
      log_text = {log_text, " Sr"};
    end else begin
      starts++;
      if (stop_time >= 0.0 && $realtime - stop_time < limit("bus_free"))
        violation($sformatf("start %0.3f us after the stop", ($realtime - stop_time) / 1000.0));
      log_text = "S";
    end
    bus_busy         = 1'b1;
    start_time       = $realtime;
    event_since_rise = 1'b1;
    state            = DEVICE;
    bit_count        = -1;
    master_ack       = 1'b0;
    sda_low          = 1'b0;
  end

  // Stop
  always @(posedge sda) if (scl === 1'b1 && bus_busy) begin
    stops++;
    if ($realtime - scl_rise < limit("stop_setup"))
      violation($sformatf("stop %0.3f us after the SCL rise", ($realtime - scl_rise) / 1000.0));
    check_frame_end("stop");
    log_text = {log_text, " P"};
    $display("i2c: %0.3f us %s: %s", $realtime / 1000.0, mode_name(), log_text);
    bus_busy         = 1'b0;
    stop_time        = $realtime;
    event_since_rise = 1'b1;
    state            = IDLE;
    sda_low          = 1'b0;
  end

  // A start or stop may only follow a whole byte and its acknowledge, and a read must end with a NACK
  task automatic check_frame_end(input string what);
    if (state != IDLE && state != DEVICE && bit_count != 0)
      violation($sformatf("%s after %0d bits of a byte", what, bit_count));
    if (state == DEVICE && bit_count > 0)
      violation($sformatf("%s after %0d bits of the address byte", what, bit_count));
    if (state == READING && master_ack && !first_read)
      violation($sformatf("%s after the master acknowledged a read byte, so the sensor drives SDA", what));
  endtask

  // SCL rise: low time, data setup, open drain, bit period
  always @(posedge scl) begin
    if (scl_low) violation("SCL high while the sensor holds it low");
    if (bus_busy) begin
      if (scl_fall >= 0.0) begin
        if ($realtime - scl_fall < limit("low"))
          violation($sformatf("SCL low for %0.3f us", ($realtime - scl_fall) / 1000.0));
        if ($realtime - scl_fall < shortest_low) shortest_low = $realtime - scl_fall;
      end
      if (sda_change > scl_fall && $realtime - sda_change < limit("setup"))
        violation($sformatf("SDA setup %0.3f us", ($realtime - sda_change) / 1000.0));
      if (sda_low && sda !== 1'b0) violation("SDA high while the sensor pulls it low");
      period_pending = (rise_valid && !stretched) ? $realtime - scl_rise : -1.0;
    end
    scl_rise         = $realtime;
    event_since_rise = 1'b0;
    stretched        = 1'b0;

    // sample a bit
    if (bus_busy && state != IDLE) begin
      if (bit_count < 8 && state != READING) shift = {shift[6:0], sda === 1'b1 ? 1'b1 : 1'b0};
      if (bit_count == 8 && state == READING) master_ack = sda === 1'b0;
    end
  end

  // SCL fall: high time, start hold, bit period, then the sensor's own drive
  always @(negedge scl) begin
    if (bus_busy) begin
      if (event_since_rise && start_time > scl_rise) begin
        if ($realtime - start_time < limit("start_hold"))
          violation($sformatf("start hold %0.3f us", ($realtime - start_time) / 1000.0));
      end else if (!event_since_rise) begin
        if ($realtime - scl_rise < limit("high"))
          violation($sformatf("SCL high for %0.3f us", ($realtime - scl_rise) / 1000.0));
        if ($realtime - scl_rise < shortest_high) shortest_high = $realtime - scl_rise;
        if (period_pending > 0.0) time_period(period_pending);
      end
      rise_valid = !event_since_rise;
    end
    scl_fall = $realtime;
    if (bus_busy && state != IDLE) next_bit();
  end

  // Bit period of an unstretched clock, against the mode's nominal period
  task automatic time_period(input realtime period);
    periods_timed++;
    if (period < shortest_period) shortest_period = period;
    if (period > longest_period) longest_period = period;
    if (period < limit("period") || period > limit("period") + limit("tolerance"))
      violation($sformatf("SCL period %0.3f us, nominal %0.3f us", period / 1000.0, limit("period") / 1000.0));
  endtask

  // Master changes to SDA come within the data valid time of the SCL fall
  always @(sda) begin
    if (scl !== 1'b1) begin
      sda_change = $realtime;
      if (bus_busy && $realtime != drive_time && scl_fall >= 0.0 && $realtime - scl_fall > limit("valid"))
        violation($sformatf("SDA changed %0.3f us after the SCL fall", ($realtime - scl_fall) / 1000.0));
    end
  end

  task automatic drive_sda(input logic low);
    if (sda_low != low) drive_time = $realtime;
    sda_low = low;
  endtask

  // Byte and acknowledge sequence
  task automatic next_bit();
    bit_count++;

    // acknowledge slot
    if (bit_count == 8) begin
      drive_sda(1'b0);
      case (state)
        DEVICE: begin
          if (shift[7:1] == ADDRESS) begin
            drive_sda(1'b1);
            first_read = shift[0];
            state      = shift[0] ? READING : REGISTER_HIGH;
            log_text   = {log_text, $sformatf(" %02h%s A", shift[7:1], shift[0] ? "r" : "w")};
          end else begin
            address_nacks++;
            state    = IGNORING;
            log_text = {log_text, $sformatf(" %02h%s N", shift[7:1], shift[0] ? "r" : "w")};
          end
        end
        REGISTER_HIGH: begin
          drive_sda(1'b1);
          register_high = shift;
          state         = REGISTER_LOW;
        end
        REGISTER_LOW: begin
          drive_sda(1'b1);
          pointer      = {register_high, shift};
          state        = WRITING;
          stretch_next = stretch_ns > 0.0;
          log_text     = {log_text, $sformatf(" reg %04h", pointer)};
        end
        WRITING: begin
          drive_sda(1'b1);
          memory[pointer] = shift;
          log_text = {log_text, $sformatf(" w%02h", shift)};
          pointer++;
          bytes_written++;
        end
        READING: begin
          bytes_read++;
          log_text = {log_text, $sformatf(" r%02h", transmit)};
        end
        default: ;
      endcase

    // next byte
    end else if (bit_count == 9) begin
      bit_count = 0;
      drive_sda(1'b0);
      if (state == READING) begin
        if (first_read) begin
          first_read = 1'b0;
          transmit   = memory[pointer];
        end else if (master_ack) begin
          pointer++;
          transmit = memory[pointer];
          log_text = {log_text, "A"};
        end else begin
          state    = IGNORING;
          log_text = {log_text, "N"};
        end
      end
      if (stretch_next) begin
        stretch_next = 1'b0;
        stretch();
      end
    end

    if (state == READING && bit_count < 8) drive_sda(!transmit[7 - bit_count]);
  endtask

  // Hold SCL low after the register address, longer than the master's own low phase
  task automatic stretch();
    stretches++;
    fork
      begin
        scl_low = 1'b1;
        #(stretch_ns);
        if (scl !== 1'b0) violation("SCL high while the sensor stretches it");
        stretched = 1'b1;
        scl_low   = 1'b0;
      end
    join_none
  endtask

endmodule
