// Two-clock test top level

module rsld_top (
  input  logic clk_a,
  input  logic clk_b,
  input  logic din,
  output logic dout,
  input  logic pin_reg,
  input  logic [1:0] usb_data,
  input  logic usb_wakeup_n,
  output logic flash_cs_n,
  inout  wire  [1:0] flash_dq
);

  rsld_unit u_unit ();

endmodule

module rsld_unit;

  rsld_async_fifo #(.WIDTH(1), .DEPTH_LOG2(1)) u_fifo ();
  rsld_bus_sync #(.WIDTH(2)) u_snap ();
  rsld_sync_bit u_level ();

endmodule
