module cdsc_chunker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_peer,
  output logic        beat_valid,
  output logic        beat_start,
  output logic [2:0]  beat_start_lane,
  output logic        end_valid,
  output logic        end_provisional,
  output logic [2:0]  end_lane,
  output logic [11:0] end_length,
  output logic [10:0] end_chunk_id,
  output logic [3:0]  end_peer,
  output logic [10:0] end_age,
  output logic        chunk_commit,
  output logic        chunk_drop
);

  localparam int LANES = 8;
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 2048;
  localparam int CUT_THRESHOLD = 21;
  localparam int AGE_LIMIT = 2047;

  // ages are counted at the edge that loads the end registers, three edges
  // after the chunk's first beat was loaded into the ingress register
  localparam logic [10:0] START_AGE = 11'd3;

  // low 32 bits of splitmix64 output i, in bits 32i+31 to 32i
  function automatic logic [8191:0] gear_table();
    logic [63:0] z;
    for (int i = 0; i < 256; i++) begin
      z = 64'(i + 1) * 64'h9E3779B97F4A7C15;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      gear_table[32*i +: 32] = z[31:0] ^ z[62:31];
    end
  endfunction

  localparam logic [8191:0] GEAR = gear_table();

  // sum of four 32-bit words in carry-save form, {carry, sum}
  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c,
                                           logic [31:0] d);
    logic [31:0] partial_sum;
    logic [31:0] partial_carry;
    partial_sum   = a ^ b ^ c;
    partial_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {((partial_sum & partial_carry) | (partial_sum & d) | (partial_carry & d)) << 1,
            partial_sum ^ partial_carry ^ d};
  endfunction

  // edge 1: gear values of lanes 0 to 6, and the weighted sums of lanes 0 to 3
  // and of lanes 4 to 7 in carry-save form, which take two adder levels off
  // the hash loop at edge 2; lane k of a lane vector is in bits 32k+31 to 32k
  logic                 gear_valid;
  logic [3:0]           gear_peer;
  logic [LANES*32-1:0]  gear_next;
  logic [63:0]          low_next;
  logic [63:0]          high_next;
  logic [32*LANES-33:0] gear;
  logic [31:0]          low_sum;
  logic [31:0]          low_carry;
  logic [31:0]          high_sum;
  logic [31:0]          high_carry;
  logic                 gear_clock;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      gear_next[32*k +: 32] = GEAR[32*in_data[8*k +: 8] +: 32];
    end
  end

  assign low_next  = compress(gear_next[31:0] << 3, gear_next[63:32] << 2, gear_next[95:64] << 1,
                              gear_next[127:96]);
  assign high_next = compress(gear_next[159:128] << 3, gear_next[191:160] << 2,
                              gear_next[223:192] << 1, gear_next[255:224]);

  cdsc_clock_gate u_gear_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gear_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      gear_valid <= 1'b0;
    end else begin
      gear_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    gear_peer <= in_peer;
  end

  // lane 7 is used only through the high sum
  always_ff @(posedge gear_clock) begin
    gear       <= gear_next[32*LANES-33:0];
    low_sum    <= low_next[31:0];
    low_carry  <= low_next[63:32];
    high_sum   <= high_next[31:0];
    high_carry <= high_next[63:32];
  end

  // edge 2: hash after each lane of the beat; the running hash is held here
  // so that back-to-back beats close their loop in one cycle
  logic                hash_valid;
  logic [3:0]          hash_peer;
  logic [31:0]         hash;
  logic [LANES*32-1:0] lane_hash;
  logic [LANES*12-1:0] lane_top;
  logic                lane_clock;

  // lanes 0 to 2 add their own gear values, lanes 3 to 6 the low sum and
  // the gear values from lane 4 on, lane 7 the low and high sums
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hash[32*k +: 32] = hash << (k + 1);
      if (k >= 3) begin
        lane_hash[32*k +: 32] = lane_hash[32*k +: 32] + (low_sum << (k - 3))
                                + (low_carry << (k - 3));
      end
      if (k == LANES - 1) begin
        lane_hash[32*k +: 32] = lane_hash[32*k +: 32] + high_sum + high_carry;
      end
      for (int j = 0; j < LANES - 1; j++) begin
        if (j <= k && k < LANES - 1 && (k < 3 || j >= 4)) begin
          lane_hash[32*k +: 32] = lane_hash[32*k +: 32] + (gear[32*j +: 32] << (k - j));
        end
      end
    end
  end

  cdsc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (gear_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
      hash       <= '0;
    end else begin
      hash_valid <= gear_valid;
      if (gear_valid) begin
        hash <= lane_hash[32*(LANES-1) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    hash_peer <= gear_peer;
  end

  // only bits 31:20 take part in the cut rule
  always_ff @(posedge lane_clock) begin
    for (int k = 0; k < LANES; k++) begin
      lane_top[12*k +: 12] <= lane_hash[32*k+20 +: 12];
    end
  end

  // edge 3: chunk state
  logic [10:0] chunk_bytes;
  logic [10:0] chunk_id;
  logic [10:0] chunk_age;
  logic [3:0]  last_peer;

  // cut rules 1 and 2
  logic [LANES-1:0] lane_cut;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_cut[k] = hash_valid
                    & ((lane_top[12*k +: 12] < 12'(CUT_THRESHOLD)
                        & chunk_bytes >= 11'(MIN_LENGTH - 1 - k))
                       | chunk_bytes == 11'(MAX_LENGTH - 1 - k));
    end
  end

  // first cut lane
  logic       cut;
  logic [2:0] cut_lane;

  always_comb begin
    cut = |lane_cut;
    cut_lane = 3'd0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (lane_cut[k]) begin
        cut_lane = 3'(k);
      end
    end
  end

  // next-beat lookahead: the beat behind this one is in the gear stage
  logic [3:0] peer_now;
  logic       peer_change;
  logic       next_idle;

  assign peer_now    = hash_valid ? hash_peer : last_peer;
  assign peer_change = gear_valid & (gear_peer != peer_now);
  assign next_idle   = ~gear_valid;

  // chunk ends
  logic                chunk_open;
  logic                start_lane0;
  logic                beat_end;
  logic [LANES*12-1:0] lane_length;
  logic                end_next;
  logic [2:0]          end_lane_next;
  logic                held;

  assign chunk_open  = chunk_bytes != 11'd0;
  assign start_lane0 = hash_valid & ~chunk_open;
  assign beat_end    = hash_valid & ~cut & chunk_bytes >= 11'(MIN_LENGTH - LANES)
                       & (peer_change | next_idle);
  assign end_next      = cut | beat_end;
  assign end_lane_next = cut ? cut_lane : 3'(LANES - 1);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_length[12*k +: 12] = {1'b0, chunk_bytes} + 12'(k + 1);
    end
  end

  // a chunk of 64 bytes or more is left open across an idle gap only after
  // a provisional end was sent for it
  assign held = ~hash_valid & chunk_bytes >= 11'(MIN_LENGTH);

  // next chunk state
  logic        new_start;
  logic [10:0] bytes_next;
  logic [10:0] age_now;
  logic [10:0] age_next;

  assign new_start = start_lane0 | (cut & cut_lane != 3'(LANES - 1));
  assign age_now   = chunk_open ? chunk_age : START_AGE;

  always_comb begin
    if (peer_change) begin
      bytes_next = 11'd0;
    end else if (~hash_valid) begin
      bytes_next = chunk_bytes;
    end else if (cut) begin
      bytes_next = {8'd0, ~cut_lane};
    end else begin
      bytes_next = chunk_bytes + 11'(LANES);
    end
  end

  always_comb begin
    if (cut & cut_lane != 3'(LANES - 1)) begin
      age_next = START_AGE + 11'd1;
    end else if (age_now == 11'(AGE_LIMIT)) begin
      age_next = age_now;
    end else begin
      age_next = age_now + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_bytes <= '0;
      chunk_id    <= '1;
      last_peer   <= '0;
    end else begin
      if (hash_valid) begin
        last_peer <= hash_peer;
      end
      chunk_bytes <= bytes_next;
      if (new_start) begin
        chunk_id <= chunk_id + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_age <= age_next;
  end

  // edge 3 outputs
  logic end_clock;

  cdsc_clock_gate u_end_gate (
    .clk         (clk),
    .enable      (end_next),
    .test_enable (scan_en),
    .gated_clk   (end_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid   <= 1'b0;
      beat_start   <= 1'b0;
      end_valid    <= 1'b0;
      chunk_commit <= 1'b0;
      chunk_drop   <= 1'b0;
    end else begin
      beat_valid   <= hash_valid;
      beat_start   <= new_start;
      end_valid    <= end_next;
      chunk_commit <= held & gear_valid & peer_change;
      chunk_drop   <= held & gear_valid & ~peer_change;
    end
  end

  always_ff @(posedge clk) begin
    beat_start_lane <= start_lane0 ? 3'd0 : cut_lane + 3'd1;
  end

  always_ff @(posedge end_clock) begin
    end_provisional <= next_idle & ~cut;
    end_lane        <= end_lane_next;
    end_length      <= lane_length[12*end_lane_next +: 12];
    end_chunk_id    <= chunk_id;
    end_peer        <= hash_peer;
    end_age         <= age_now;
  end

endmodule
