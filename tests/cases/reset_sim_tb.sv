`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real RCLK_PERIOD_NS = 8.0;
  localparam real RELEASE_OFFSET_NS = 0.3;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n;
  logic rrst_n;

  wire         m_axis_tvalid;
  wire [63:0]  m_axis_tdata;
  wire [3:0]   m_axis_tid;
  wire [31:0]  m_axis_tuser;
  wire         axi_awvalid;
  wire [39:0]  axi_awaddr;
  wire [7:0]   axi_awlen;
  wire [2:0]   axi_awsize;
  wire [1:0]   axi_awburst;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0]  axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire [39:0]  axi_araddr;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  int reset_rclk_cycles;
  int run_cycles;
  string output_file;
  int handle;
  int clk_edges = 0;
  int rclk_edges = 0;

  // stream and fabric idle: no valid, every ready high, which AXI allows before a valid
  creede_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (64'd0),
    .s_axis_tid    (4'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'd0),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RCLK_PERIOD_NS / 2) rclk = ~rclk;

  // outputs are sampled at the falling edge, half a cycle after the edge that launched them
  always @(negedge clk) begin
    clk_edges++;
    $fdisplay(handle, "clk %0d %b m_axis_tvalid=%b m_axis_tdata=%b m_axis_tid=%b m_axis_tuser=%b", clk_edges, rst_n,
              m_axis_tvalid, m_axis_tdata, m_axis_tid, m_axis_tuser);
    $fdisplay(handle, "clk %0d %b axi_awvalid=%b axi_awaddr=%b axi_awlen=%b axi_awsize=%b axi_awburst=%b", clk_edges, rst_n,
              axi_awvalid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    $fdisplay(handle, "clk %0d %b axi_wvalid=%b axi_wlast=%b axi_wstrb=%b axi_wdata=%b axi_bready=%b", clk_edges, rst_n,
              axi_wvalid, axi_wlast, axi_wstrb, axi_wdata, axi_bready);
    $fdisplay(handle, "clk %0d %b axi_arvalid=%b axi_araddr=%b axi_arlen=%b axi_arsize=%b axi_arburst=%b axi_rready=%b",
              clk_edges, rst_n, axi_arvalid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_rready);
  end

  always @(negedge rclk) begin
    rclk_edges++;
    $fdisplay(handle, "rclk %0d %b reg_ack=%b reg_rdata=%b", rclk_edges, rrst_n, reg_ack, reg_rdata);
  end

  // both resets together from power-up, released between clock edges; zero cycles is a run without reset
  initial begin
    if (!$value$plusargs("reset_rclk_cycles=%d", reset_rclk_cycles) || !$value$plusargs("run_cycles=%d", run_cycles)
        || !$value$plusargs("outputs=%s", output_file)) begin
      $fatal(1, "reset_sim_tb needs +reset_rclk_cycles=N, +run_cycles=N and +outputs=FILE");
    end
    handle = $fopen(output_file, "w");
    rst_n = reset_rclk_cycles == 0;
    rrst_n = reset_rclk_cycles == 0;
    #(reset_rclk_cycles * RCLK_PERIOD_NS + RELEASE_OFFSET_NS);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    #(run_cycles * CLK_PERIOD_NS);
    $fclose(handle);
    $finish;
  end

endmodule
