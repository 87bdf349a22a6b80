module cdsc_fingerprint (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [2:0]  beat_start_lane,
  input  logic        end_valid,
  input  logic        end_provisional,
  input  logic [2:0]  end_lane,
  input  logic [11:0] end_length,
  input  logic [10:0] end_chunk_id,
  input  logic [3:0]  end_peer,
  input  logic [10:0] end_age,
  input  logic        chunk_commit,
  input  logic        chunk_drop,
  output logic        req_valid,
  output logic        req_provisional,
  output logic [63:0] req_fingerprint,
  output logic [3:0]  req_peer,
  output logic [11:0] req_length,
  output logic [10:0] req_chunk_id,
  output logic [10:0] req_age,
  output logic        held_commit,
  output logic        held_drop
);

  localparam int LANES = 8;
  localparam int AGE_LIMIT = 2047;

  // reflected forms of 0x04C11DB7 (crc-32) and 0x1EDC6F41 (crc-32c)
  localparam logic [31:0] CRC32_POLY  = 32'hEDB88320;
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;

  // matrices over gf(2) are kept column by column, column j in bits
  // 32j+31 to 32j
  typedef logic [32*32-1:0]    state_matrix_t;
  typedef logic [64*32-1:0]    data_matrix_t;
  typedef logic [LANES*32-1:0] start_table_t;

  // register after a number of bit steps with zero data; a negative count
  // runs it backwards, which works because both polynomials have bit 31 set
  function automatic logic [31:0] crc_steps(logic [31:0] poly, logic [31:0] state, int steps);
    logic [31:0] value;
    logic        low;
    value = state;
    for (int i = 0; i < steps; i++) begin
      value = (value >> 1) ^ (value[0] ? poly : 32'd0);
    end
    for (int i = 0; i < -steps; i++) begin
      low = value[31];
      value = value ^ (low ? poly : 32'd0);
      value = {value[30:0], low};
    end
    return value;
  endfunction

  // column j is the image of state bit j after a number of bytes
  function automatic state_matrix_t state_matrix(logic [31:0] poly, int bytes);
    for (int j = 0; j < 32; j++) begin
      state_matrix[32*j +: 32] = crc_steps(poly, 32'd1 << j, 8 * bytes);
    end
  endfunction

  // column 8k+i is the share of data bit i of lane k in the state after the beat
  function automatic data_matrix_t data_matrix(logic [31:0] poly);
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 8; i++) begin
        data_matrix[32*(8*k + i) +: 32] = crc_steps(poly, 32'd1 << i, 8 * (LANES - k));
      end
    end
  endfunction

  // initial state of a chunk that starts at lane l, taken to the end of the beat
  function automatic start_table_t start_table(logic [31:0] poly);
    for (int l = 0; l < LANES; l++) begin
      start_table[32*l +: 32] = crc_steps(poly, 32'hFFFFFFFF, 8 * (LANES - l));
    end
  endfunction

  function automatic logic [31:0] apply_state(state_matrix_t matrix, logic [31:0] state);
    logic [31:0] result;
    result = '0;
    for (int j = 0; j < 32; j++) begin
      result = result ^ (state[j] ? matrix[32*j +: 32] : 32'd0);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_data(data_matrix_t matrix, logic [63:0] data);
    logic [31:0] result;
    result = '0;
    for (int j = 0; j < 64; j++) begin
      result = result ^ (data[j] ? matrix[32*j +: 32] : 32'd0);
    end
    return result;
  endfunction

  localparam state_matrix_t CRC32_BEAT   = state_matrix(CRC32_POLY, LANES);
  localparam state_matrix_t CRC32_BACK1  = state_matrix(CRC32_POLY, -1);
  localparam state_matrix_t CRC32_BACK2  = state_matrix(CRC32_POLY, -2);
  localparam state_matrix_t CRC32_BACK4  = state_matrix(CRC32_POLY, -4);
  localparam data_matrix_t  CRC32_DATA   = data_matrix(CRC32_POLY);
  localparam start_table_t  CRC32_START  = start_table(CRC32_POLY);
  localparam state_matrix_t CRC32C_BEAT  = state_matrix(CRC32C_POLY, LANES);
  localparam state_matrix_t CRC32C_BACK1 = state_matrix(CRC32C_POLY, -1);
  localparam state_matrix_t CRC32C_BACK2 = state_matrix(CRC32C_POLY, -2);
  localparam state_matrix_t CRC32C_BACK4 = state_matrix(CRC32C_POLY, -4);
  localparam data_matrix_t  CRC32C_DATA  = data_matrix(CRC32C_POLY);
  localparam start_table_t  CRC32C_START = start_table(CRC32C_POLY);

  // edges 1 to 3: hold the data until the chunker has placed its cut
  logic        valid_edge1;
  logic        valid_edge2;
  logic [63:0] data_edge1;
  logic [63:0] data_edge2;
  logic [63:0] data_edge3;
  logic        data_clock1;
  logic        data_clock2;
  logic        data_clock3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_edge1 <= 1'b0;
      valid_edge2 <= 1'b0;
    end else begin
      valid_edge1 <= in_valid;
      valid_edge2 <= valid_edge1;
    end
  end

  cdsc_clock_gate u_data_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock1)
  );

  cdsc_clock_gate u_data_gate2 (
    .clk         (clk),
    .enable      (valid_edge1),
    .test_enable (scan_en),
    .gated_clk   (data_clock2)
  );

  cdsc_clock_gate u_data_gate3 (
    .clk         (clk),
    .enable      (valid_edge2),
    .test_enable (scan_en),
    .gated_clk   (data_clock3)
  );

  always_ff @(posedge data_clock1) begin
    data_edge1 <= in_data;
  end

  always_ff @(posedge data_clock2) begin
    data_edge2 <= data_edge1;
  end

  always_ff @(posedge data_clock3) begin
    data_edge3 <= data_edge2;
  end

  // edge 4: data terms of the new chunk's lanes and of the ending chunk's lanes
  logic [63:0] new_bits;
  logic [63:0] new_state_next;
  logic [63:0] old_terms_next;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      new_bits[8*k +: 8] = {8{beat_start & (3'(k) >= beat_start_lane)}};
    end
  end

  assign new_state_next[31:0]  = CRC32_START[32*beat_start_lane +: 32]
                                 ^ apply_data(CRC32_DATA, data_edge3 & new_bits);
  assign new_state_next[63:32] = CRC32C_START[32*beat_start_lane +: 32]
                                 ^ apply_data(CRC32C_DATA, data_edge3 & new_bits);
  assign old_terms_next[31:0]  = apply_data(CRC32_DATA, data_edge3 & ~new_bits);
  assign old_terms_next[63:32] = apply_data(CRC32C_DATA, data_edge3 & ~new_bits);

  logic        terms_valid;
  logic        terms_start;
  logic        terms_end;
  logic        terms_commit;
  logic        terms_drop;
  logic [63:0] new_state;
  logic [63:0] old_terms;
  logic        terms_provisional;
  logic [2:0]  terms_back;
  logic [11:0] terms_length;
  logic [10:0] terms_chunk_id;
  logic [3:0]  terms_peer;
  logic [10:0] terms_age;
  logic        terms_clock;
  logic        terms_end_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      terms_valid  <= 1'b0;
      terms_start  <= 1'b0;
      terms_end    <= 1'b0;
      terms_commit <= 1'b0;
      terms_drop   <= 1'b0;
    end else begin
      terms_valid  <= beat_valid;
      terms_start  <= beat_start;
      terms_end    <= end_valid;
      terms_commit <= chunk_commit;
      terms_drop   <= chunk_drop;
    end
  end

  cdsc_clock_gate u_terms_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (terms_clock)
  );

  always_ff @(posedge terms_clock) begin
    new_state <= new_state_next;
    old_terms <= old_terms_next;
  end

  cdsc_clock_gate u_terms_end_gate (
    .clk         (clk),
    .enable      (end_valid),
    .test_enable (scan_en),
    .gated_clk   (terms_end_clock)
  );

  // the age gains the three edges to the request register
  always_ff @(posedge terms_end_clock) begin
    terms_provisional <= end_provisional;
    terms_back        <= ~end_lane;
    terms_length      <= end_length;
    terms_chunk_id    <= end_chunk_id;
    terms_peer        <= end_peer;
    terms_age         <= end_age > 11'(AGE_LIMIT - 3) ? 11'(AGE_LIMIT) : end_age + 11'd3;
  end

  // edge 5: chunk state, and the end state taken back by one byte
  logic [63:0] crc_state;
  logic [63:0] crc_beat;
  logic [63:0] end_state_next;
  logic        state_clock;

  assign crc_beat[31:0]  = apply_state(CRC32_BEAT, crc_state[31:0]) ^ old_terms[31:0];
  assign crc_beat[63:32] = apply_state(CRC32C_BEAT, crc_state[63:32]) ^ old_terms[63:32];

  assign end_state_next[31:0]  = terms_back[0] ? apply_state(CRC32_BACK1, crc_beat[31:0])
                                               : crc_beat[31:0];
  assign end_state_next[63:32] = terms_back[0] ? apply_state(CRC32C_BACK1, crc_beat[63:32])
                                               : crc_beat[63:32];

  cdsc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (terms_valid),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    crc_state <= terms_start ? new_state : crc_beat;
  end

  logic        fold_end;
  logic        fold_commit;
  logic        fold_drop;
  logic [63:0] end_state;
  logic        fold_provisional;
  logic [2:1]  fold_back;
  logic [11:0] fold_length;
  logic [10:0] fold_chunk_id;
  logic [3:0]  fold_peer;
  logic [10:0] fold_age;
  logic        fold_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_end    <= 1'b0;
      fold_commit <= 1'b0;
      fold_drop   <= 1'b0;
    end else begin
      fold_end    <= terms_end;
      fold_commit <= terms_commit;
      fold_drop   <= terms_drop;
    end
  end

  cdsc_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (terms_end),
    .test_enable (scan_en),
    .gated_clk   (fold_clock)
  );

  always_ff @(posedge fold_clock) begin
    end_state        <= end_state_next;
    fold_provisional <= terms_provisional;
    fold_back        <= terms_back[2:1];
    fold_length      <= terms_length;
    fold_chunk_id    <= terms_chunk_id;
    fold_peer        <= terms_peer;
    fold_age         <= terms_age;
  end

  // edge 6: take the end state back by two and four bytes, final xor, length
  logic [63:0] back2;
  logic [63:0] back4;
  logic        request_clock;

  assign back2[31:0]  = fold_back[1] ? apply_state(CRC32_BACK2, end_state[31:0])
                                     : end_state[31:0];
  assign back2[63:32] = fold_back[1] ? apply_state(CRC32C_BACK2, end_state[63:32])
                                     : end_state[63:32];
  assign back4[31:0]  = fold_back[2] ? apply_state(CRC32_BACK4, back2[31:0]) : back2[31:0];
  assign back4[63:32] = fold_back[2] ? apply_state(CRC32C_BACK4, back2[63:32]) : back2[63:32];

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid   <= 1'b0;
      held_commit <= 1'b0;
      held_drop   <= 1'b0;
    end else begin
      req_valid   <= fold_end;
      held_commit <= fold_commit;
      held_drop   <= fold_drop;
    end
  end

  cdsc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fold_end),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_provisional <= fold_provisional;
    req_fingerprint <= ~back4 ^ {52'd0, fold_length};
    req_peer        <= fold_peer;
    req_length      <= fold_length;
    req_chunk_id    <= fold_chunk_id;
    req_age         <= fold_age;
  end

endmodule
