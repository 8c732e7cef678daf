module tb_scan_quiet (
  input logic        clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic [15:0] scan_out
);
  // The functional constraints cut setup from scan_in[15:1], because no
  // register takes scan data while scan_en is low. Those inputs toggle here
  // in every functional test, so a register that took them would fail the
  // bench's own checks, on the RTL and on the stitched netlist alike.
  logic [15:0] noise = 16'hace1;

  always @(negedge clk)
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};

  initial
    force vp8_inter_tb.dut.scan_in = {noise[15:1], 1'b0};

  // functional mode, as the constraints assume it
  always @(posedge clk) begin
    if (test_mode !== 1'b0 || scan_en !== 1'b0)
      $error("scan quiet: test_mode %b, scan_en %b in a functional test", test_mode, scan_en);
    if (scan_out !== 16'h0000)
      $error("scan quiet: scan_out %h with scan_en low", scan_out);
  end
endmodule

bind vp8_inter tb_scan_quiet scan_quiet (
  .clk       (clk),
  .test_mode (test_mode),
  .scan_en   (scan_en),
  .scan_out  (scan_out)
);
