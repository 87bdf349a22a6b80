module cdsc_delay_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_peer,
  output logic        delayed_valid,
  output logic [3:0]  delayed_peer,
  output logic [63:0] delayed_data
);

  // a beat loaded into the ingress register at edge t is loaded into the
  // output registers at edge t + DELAY
  localparam int DELAY = 1017;

  // the read word reaches the output through two more registers on its way
  // east; reads stay on even edges only while that count is even
  localparam int READ_STAGE = DELAY - 2;

  // reads are prepared three stages ahead of the read stage, so the read
  // pair lags the write pair by this much
  localparam logic [8:0] READ_LAG = 9'((READ_STAGE - 3) / 2);

  // sideband: valid and peer of every beat
  logic [DELAY:1]       valid_stage;
  logic [DELAY:1][3:0]  peer_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[DELAY-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    peer_stage <= {peer_stage[DELAY-1:1], in_peer};
  end

  // pair assembly: first beat of a pair in the low half, second in the high
  logic        first_beat;
  logic [63:0] pair_low;
  logic [63:0] pair_high;
  logic        low_clock;
  logic        high_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_beat <= 1'b1;
    end else begin
      first_beat <= ~first_beat;
    end
  end

  cdsc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (first_beat & in_valid),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  cdsc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (~first_beat & in_valid),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge low_clock) begin
    pair_low <= in_data;
  end

  always_ff @(posedge high_clock) begin
    pair_high <= in_data;
  end

  // macro control: a write in the cycles that follow a second beat, a read
  // in the others, each to the macro given by the pair's low bit
  logic [8:0] write_pair;
  logic [8:0] read_pair;
  logic       write_needed;
  logic       read_needed;
  logic [1:0] ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;
  logic       read_select;

  assign read_pair    = write_pair - READ_LAG;
  assign write_needed = in_valid | valid_stage[1];
  assign read_needed  = valid_stage[READ_STAGE-3] | valid_stage[READ_STAGE-4];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair <= '0;
      ram_enable <= '0;
    end else if (first_beat) begin
      ram_enable <= {read_pair[0], ~read_pair[0]} & {2{read_needed}};
    end else begin
      write_pair <= write_pair + 9'd1;
      ram_enable <= {write_pair[0], ~write_pair[0]} & {2{write_needed}};
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= ~first_beat;
    if (first_beat) begin
      ram_address <= read_pair[8:1];
      read_select <= read_pair[0];
    end else begin
      ram_address <= write_pair[8:1];
    end
  end

  // delay line macros
  logic [127:0] read_word0;
  logic [127:0] read_word1;
  logic [127:0] read_word;

  cdsc_sram_256x128 u_delay_m0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({pair_high, pair_low}),
    .read_data  (read_word0)
  );

  cdsc_sram_256x128 u_delay_m1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({pair_high, pair_low}),
    .read_data  (read_word1)
  );

  // the macro output is unknown except in the cycle after a read, so it is
  // taken only into registers whose gate enables follow the valid bits
  assign read_word = read_select ? read_word1 : read_word0;

  // second beat of the pair waits one cycle
  logic [63:0] read_high;
  logic        read_high_clock;

  cdsc_clock_gate u_read_high_gate (
    .clk         (clk),
    .enable      (first_beat & valid_stage[READ_STAGE-2]),
    .test_enable (scan_en),
    .gated_clk   (read_high_clock)
  );

  always_ff @(posedge read_high_clock) begin
    read_high <= read_word[127:64];
  end

  // west to east crossing, loaded only for valid beats
  logic [63:0] read_data;
  logic [63:0] crossing_data;
  logic        read_clock;
  logic        crossing_clock;
  logic        output_clock;

  cdsc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (valid_stage[READ_STAGE-1]),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  cdsc_clock_gate u_crossing_gate (
    .clk         (clk),
    .enable      (valid_stage[READ_STAGE]),
    .test_enable (scan_en),
    .gated_clk   (crossing_clock)
  );

  cdsc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_stage[DELAY-1]),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= first_beat ? read_word[63:0] : read_high;
  end

  always_ff @(posedge crossing_clock) begin
    crossing_data <= read_data;
  end

  always_ff @(posedge output_clock) begin
    delayed_data <= crossing_data;
  end

  assign delayed_valid = valid_stage[DELAY];
  assign delayed_peer  = peer_stage[DELAY];

endmodule
