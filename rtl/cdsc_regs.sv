module cdsc_regs (
  input  logic        clk,
  input  logic        rclk,
  input  logic        core_reset,
  input  logic        system_reset,
  input  logic        reg_reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_in_reset_status,
  input  logic        sweep_active,

  input  logic        count_chunk,
  input  logic        count_new,
  input  logic        count_reference,
  input  logic        count_literal,
  input  logic        count_parked,
  input  logic        count_spill,
  input  logic        count_refill,
  input  logic        count_axi_error,

  output logic [30:0] cfg_hist_base,
  output logic [4:0]  cfg_window_log2
);

  localparam logic [31:0] BLOCK_ID = 32'h4344_5343;

  localparam logic [30:0] HIST_BASE_RESET   = 31'd0;
  localparam logic [4:0]  WINDOW_LOG2_RESET = 5'd4;
  localparam logic [4:0]  WINDOW_LOG2_MAX   = 5'd16;

  localparam logic [13:0] WORD_ID          = 14'h0000;
  localparam logic [13:0] WORD_STATUS      = 14'h0001;
  localparam logic [13:0] WORD_HIST_BASE   = 14'h0002;
  localparam logic [13:0] WORD_WINDOW_LOG2 = 14'h0003;
  localparam logic [13:0] WORD_SNAPSHOT    = 14'h0004;

  localparam int COUNTERS = 8;

  // request decode
  logic        access;
  logic        write;
  logic [13:0] word;

  assign access = reg_req && !reg_ack;
  assign write  = access && reg_we;
  assign word   = reg_addr[15:2];

  // configuration registers
  logic [30:0] hist_base;
  logic [4:0]  window_log2;
  logic        hist_base_clk;
  logic        window_log2_clk;
  logic        hist_base_write;
  logic        window_log2_write;

  assign hist_base_write   = write && word == WORD_HIST_BASE;
  assign window_log2_write = write && word == WORD_WINDOW_LOG2;

  cdsc_clock_gate u_hist_base_gate (
    .clk         (rclk),
    .enable      (reg_reset || hist_base_write),
    .test_enable (scan_en),
    .gated_clk   (hist_base_clk)
  );

  cdsc_clock_gate u_window_log2_gate (
    .clk         (rclk),
    .enable      (reg_reset || window_log2_write),
    .test_enable (scan_en),
    .gated_clk   (window_log2_clk)
  );

  always_ff @(posedge hist_base_clk) begin
    if (reg_reset) begin
      hist_base <= HIST_BASE_RESET;
    end else begin
      hist_base <= reg_wdata[30:0];
    end
  end

  always_ff @(posedge window_log2_clk) begin
    if (reg_reset) begin
      window_log2 <= WINDOW_LOG2_RESET;
    end else if (reg_wdata > 32'(WINDOW_LOG2_MAX)) begin
      window_log2 <= WINDOW_LOG2_MAX;
    end else begin
      window_log2 <= reg_wdata[4:0];
    end
  end

  // configuration crossing
  // a write lowers the qualifier, the held copy changes two rclk cycles
  // later and the qualifier rises two cycles after that, so the clk side
  // never loads the held copy while it changes. rrst_n runs the same
  // sequence, which gives the held copy the reset values without a reset
  logic        qualifier;
  logic [2:0]  config_wait;
  logic [30:0] held_hist_base;
  logic [4:0]  held_window_log2;
  logic        held_clk;

  always_ff @(posedge rclk) begin
    if (reg_reset || hist_base_write || window_log2_write) begin
      qualifier   <= 1'b0;
      config_wait <= 3'd4;
    end else if (config_wait != 3'd0) begin
      config_wait <= config_wait - 3'd1;
      if (config_wait == 3'd1) begin
        qualifier <= 1'b1;
      end
    end
  end

  cdsc_clock_gate u_held_gate (
    .clk         (rclk),
    .enable      (!reg_reset && config_wait == 3'd3),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_hist_base   <= hist_base;
    held_window_log2 <= window_log2;
  end

  // core copies
  logic qualifier_sync;
  logic core_copy_load;
  logic core_copy_clk;

  cdsc_sync u_qualifier_sync (
    .clk      (clk),
    .async_in (qualifier),
    .sync_out (qualifier_sync)
  );

  assign core_copy_load = core_reset && qualifier_sync;

  cdsc_clock_gate u_core_copy_gate (
    .clk         (clk),
    .enable      (system_reset || core_copy_load),
    .test_enable (scan_en),
    .gated_clk   (core_copy_clk)
  );

  always_ff @(posedge core_copy_clk) begin
    if (system_reset) begin
      cfg_hist_base   <= HIST_BASE_RESET;
      cfg_window_log2 <= WINDOW_LOG2_RESET;
    end else begin
      cfg_hist_base   <= held_hist_base;
      cfg_window_log2 <= held_window_log2;
    end
  end

  // counters
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] counter;

  assign count_event = {count_axi_error, count_refill, count_spill, count_parked,
                        count_literal, count_reference, count_new, count_chunk};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    cdsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (core_reset || count_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[i] = count;
  end

  // snapshot request, rclk side
  // a write that comes while a snapshot is under way asks for one more, so
  // the registers always end up at least as new as the last write
  logic snapshot_request;
  logic snapshot_again;
  logic snapshot_acknowledge_sync;
  logic snapshot_write;
  logic snapshot_idle;
  logic snapshot_copy;

  assign snapshot_write = write && word == WORD_SNAPSHOT;
  assign snapshot_idle  = !snapshot_request && !snapshot_acknowledge_sync;
  assign snapshot_copy  = snapshot_request && snapshot_acknowledge_sync;

  always_ff @(posedge rclk) begin
    if (reg_reset) begin
      snapshot_request <= 1'b0;
      snapshot_again   <= 1'b0;
    end else begin
      if (snapshot_copy) begin
        snapshot_request <= 1'b0;
      end else if (snapshot_idle && (snapshot_write || snapshot_again)) begin
        snapshot_request <= 1'b1;
      end
      snapshot_again <= (snapshot_again || snapshot_write) && !snapshot_idle;
    end
  end

  // snapshot bank, clk side
  logic                      request_sync;
  logic                      snapshot_acknowledge;
  logic                      snapshot_take;
  logic                      bank_clk;
  logic [COUNTERS-1:0][31:0] bank;

  cdsc_sync u_request_sync (
    .clk      (clk),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  // while the core is in reset the snapshot waits
  assign snapshot_take = request_sync && !snapshot_acknowledge && !core_reset;

  // the acknowledge is kept through rst_n alone, so that a handshake under
  // way still completes
  always_ff @(posedge clk) begin
    if (system_reset) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  cdsc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank <= counter;
  end

  // counter registers, rclk side
  logic                      copy_clk;
  logic [COUNTERS-1:0][31:0] counter_copy;

  cdsc_sync u_acknowledge_sync (
    .clk      (rclk),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_sync)
  );

  cdsc_clock_gate u_copy_gate (
    .clk         (rclk),
    .enable      (reg_reset || snapshot_copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (reg_reset) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= bank;
    end
  end

  // status
  logic core_in_reset_sync;
  logic sweep_active_sync;
  logic snapshot_busy;

  cdsc_sync u_core_in_reset_sync (
    .clk      (rclk),
    .async_in (core_in_reset_status),
    .sync_out (core_in_reset_sync)
  );

  cdsc_sync u_sweep_active_sync (
    .clk      (rclk),
    .async_in (sweep_active),
    .sync_out (sweep_active_sync)
  );

  assign snapshot_busy = snapshot_request || snapshot_again;

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    // counter registers, 0x20 to 0x3C
    if (word[13:3] == 11'd1) begin
      read_value = counter_copy[word[2:0]];
    end else begin
      case (word)
        WORD_ID:          read_value = BLOCK_ID;
        WORD_STATUS:      read_value = {28'd0, snapshot_busy, qualifier, sweep_active_sync, core_in_reset_sync};
        WORD_HIST_BASE:   read_value = {1'b0, hist_base};
        WORD_WINDOW_LOG2: read_value = {27'd0, window_log2};
        default:          read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge rclk) begin
    if (reg_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack   <= access;
      reg_rdata <= (access && !reg_we) ? read_value : 32'd0;
    end
  end

endmodule
