// Depth camera common definitions

package rsld_pkg;

  // variant select
  localparam int VARIANT_RANGE = 0;
  localparam int VARIANT_FAST  = 1;

  function automatic int positions(int variant);
    return (variant == VARIANT_RANGE) ? 160 : 120;
  endfunction

  function automatic int lanes(int variant);
    return (variant == VARIANT_RANGE) ? 34 : 38;
  endfunction

  function automatic int groups(int variant);
    return (640 + lanes(variant) - 1) / lanes(variant);
  endfunction

  // Pass cycles beyond groups x D that fit in one sensor row. Fast keeps the
  // 2,190-PCLK line of the sensor, 2,053 core cycles, over a 2,040-cycle pass.
  function automatic int turnaround(int variant);
    return (variant == VARIANT_RANGE) ? 32 : 13;
  endfunction

  // matching grid
  localparam int ROWS_MAX   = 480;
  localparam int TURNAROUND = 32;

  // ranking key
  localparam int KEY_W   = 24;   // ranking key code, signed

  localparam logic signed [KEY_W-1:0] KEY_INVALID = {1'b1, {(KEY_W-1){1'b0}}};

  localparam int SUM_MIN = -1296;
  localparam int SUM_MAX = 1215;
  localparam int SQ_MAX  = 20736;

  // reference word fields
  typedef struct packed {
    logic signed [4:0]  pixel;   // [31:27]
    logic signed [11:0] sum;     // [26:15]
    logic [14:0]        square;  // [14:0]
  } ref_word_t;

  // reciprocal of DR, value = mant * 2^(-18-exp)
  typedef struct packed {
    logic        valid;
    logic [4:0]  exp;
    logic [17:0] mant;
  } recip_t;

  // invalidation reasons in the output word
  typedef enum logic [3:0] {
    REASON_VALID       = 4'd0,
    REASON_BORDER      = 4'd1,
    REASON_NO_CANDIDATE= 4'd2,
    REASON_TEXTURE     = 4'd3,
    REASON_CORRELATION = 4'd4,
    REASON_CONFIDENCE  = 4'd5,
    REASON_SEARCH_EDGE = 4'd6,
    REASON_REGION      = 4'd7,
    REASON_DEPTH_RANGE = 4'd8,
    REASON_NO_REFERENCE= 4'd9
  } reason_t;

  // bridge packet types, header bits [31:24]
  localparam logic [7:0] PKT_FRAME_START = 8'hA1;
  localparam logic [7:0] PKT_DEPTH_ROW   = 8'hA2;
  localparam logic [7:0] PKT_IR_ROW      = 8'hA3;
  localparam logic [7:0] PKT_FRAME_END   = 8'hA4;
  localparam logic [7:0] PKT_REG_DATA    = 8'hB1;

  // host commands, bits [31:24] of the first word
  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ  = 8'h02;

  // core settings, held stable in the core domain, taken at frame start
  typedef struct packed {
    logic        run;            // capture and output enabled
    logic        ref_loaded;     // reference-loaded flag
    logic        calibration;    // calibration mode
    logic [8:0]  rows;           // matching rows per frame, 16 to 480
    logic [15:0] line_pclk;      // nominal sensor line period in PCLK
    logic [31:0] depth_a;        // depth numerator
    logic signed [15:0] depth_b; // disparity offset in sixteenths
    logic [20:0] texture_min;    // DS threshold
    logic [7:0]  ncc_min;        // NCC squared threshold, x/256
    logic [7:0]  confidence_min;
    logic [4:0]  region_min;     // supporting neighbours in 5x5
  } core_config_t;

  // core status, sampled by the register file
  typedef struct packed {
    logic [15:0] frame_count;     // frames started
    logic [15:0] frames_discarded;
    logic [15:0] lines_replaced;  // dropped lines replaced, running count
    logic [15:0] pass_overruns;   // passes that started late on the sensor
    logic        capture_synced;  // capture locked to VSYNC
    logic        streamer_error;  // reference row missing or late
  } core_status_t;

endpackage
