`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MOST_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [0:MOST_CYCLES-1];
  int cycles;
  string pattern_file;
  string output_file;
  int handle;

  // functional inputs idle, shift mode held
  creede_dsc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .rclk          (rclk),
    .rrst_n        (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (64'd0),
    .s_axis_tid    (4'd0),
    .m_axis_tvalid (),
    .m_axis_tdata  (),
    .m_axis_tid    (),
    .m_axis_tuser  (),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awsize    (),
    .axi_awburst   (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_bresp     (2'd0),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arsize    (),
    .axi_arburst   (),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks in phase at the shift period; line k of the output is scan_out after k rising edges
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)
        || !$value$plusargs("outputs=%s", output_file) || cycles > MOST_CYCLES) begin
      $fatal(1, "scan_shift_tb needs +cycles=N (at most %0d), +patterns=FILE and +outputs=FILE", MOST_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    handle = $fopen(output_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(handle, "%b", scan_out);
      scan_in = pattern[cycle];
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      rclk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      rclk = 1'b0;
    end
    $fdisplay(handle, "%b", scan_out);
    $fclose(handle);
    $finish;
  end

endmodule
