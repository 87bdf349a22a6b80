module cdsc_lookup (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   cfg_window_log2,

  input  logic         req_valid,
  input  logic         req_provisional,
  input  logic [63:0]  req_fingerprint,
  input  logic [3:0]   req_peer,
  input  logic [11:0]  req_length,
  input  logic [10:0]  req_chunk_id,
  input  logic [10:0]  req_age,
  input  logic         held_commit,
  input  logic         held_drop,

  output logic         index_read_valid,
  output logic [8:0]   index_read_set,
  input  logic [255:0] index_read_data,
  input  logic         sweep_active,

  output logic [3:0]   lookup_peer,
  input  logic [19:0]  lookup_open_seq,
  input  logic [5:0]   lookup_fill,
  output logic [3:0]   insert_check_peer,
  output logic [5:0]   insert_check_offset,
  input  logic         insert_blocked,

  output logic [3:0]   residency_peer,
  output logic [19:0]  residency_seq,
  input  logic         resident_hit,
  input  logic [3:0]   resident_slot,
  input  logic         filling_hit,
  input  logic [3:0]   filling_slot,
  output logic         verify_valid,
  output logic         verify_open,
  output logic [1:0]   verify_macro,
  output logic [7:0]   verify_row,
  input  logic [63:0]  verify_read_data,
  input  logic         slot_free_valid,
  input  logic [3:0]   slot_free_index,

  input  logic         park_free_valid,
  input  logic [5:0]   park_free_index,

  output logic         dec_valid,
  output logic [10:0]  dec_chunk_id,
  output logic [11:0]  dec_length,
  output logic [3:0]   dec_peer,
  output logic [1:0]   dec_kind,
  output logic         dec_parked,
  output logic [5:0]   dec_park_index,
  output logic [19:0]  dec_seq,
  output logic [5:0]   dec_offset,
  output logic [10:0]  dec_age,
  output logic [63:0]  dec_fingerprint,
  output logic [3:0]   dec_hit_ways,
  output logic [3:0]   dec_valid_ways,
  output logic [3:0]   dec_slot,
  output logic         dec_allocate,
  output logic         insert_valid,
  output logic         park_valid,

  output logic         count_chunk,
  output logic         count_parked
);

  localparam logic [1:0]  KIND_LITERAL = 2'd1;
  localparam logic [1:0]  KIND_NEW = 2'd2;
  localparam logic [1:0]  KIND_REFERENCE = 2'd3;
  localparam logic [10:0] AGE_CUTOFF = 11'd1015;
  localparam logic [10:0] AGE_LIMIT = 11'd2047;

  logic        stage7_valid;
  logic        stage7_commit;
  logic        stage7_drop;
  logic        stage7_clock;
  logic        stage7_provisional;
  logic [63:0] stage7_fingerprint;
  logic [3:0]  stage7_peer;
  logic [11:0] stage7_length;
  logic [10:0] stage7_chunk_id;
  logic [10:0] stage7_age;

  logic        stage8_valid;
  logic        stage8_commit;
  logic        stage8_drop;
  logic        stage8_clock;
  logic        stage8_provisional;
  logic        stage8_swept;
  logic [63:0] stage8_fingerprint;
  logic [3:0]  stage8_peer;
  logic [11:0] stage8_length;
  logic [10:0] stage8_chunk_id;
  logic [10:0] stage8_age;

  logic [3:0]  way_valid;
  logic [3:0]  way_match;
  logic [19:0] way_seq;
  logic [5:0]  way_offset;

  logic        stage9_valid;
  logic        stage9_commit;
  logic        stage9_drop;
  logic        stage9_clock;
  logic        stage9_provisional;
  logic        stage9_hit;
  logic [3:0]  stage9_hit_ways;
  logic [3:0]  stage9_valid_ways;
  logic [19:0] stage9_hit_seq;
  logic [5:0]  stage9_hit_offset;
  logic [19:0] stage9_open_seq;
  logic [5:0]  stage9_fill;
  logic [63:0] stage9_fingerprint;
  logic [3:0]  stage9_peer;
  logic [11:0] stage9_length;
  logic [10:0] stage9_chunk_id;
  logic [10:0] stage9_age;

  logic [19:0] window_mask;
  logic [19:0] window_distance;
  logic        in_window;
  logic        open_match;
  logic        closed_segment;
  logic        verify_next;

  logic        stage10_valid;
  logic        stage10_commit;
  logic        stage10_drop;
  logic        stage10_verify;
  logic        stage10_clock;
  logic        stage10_provisional;
  logic        stage10_parkable;
  logic        stage10_join;
  logic [3:0]  stage10_join_slot;
  logic [3:0]  stage10_hit_ways;
  logic [3:0]  stage10_valid_ways;
  logic [19:0] stage10_hit_seq;
  logic [5:0]  stage10_hit_offset;
  logic [19:0] stage10_open_seq;
  logic [5:0]  stage10_fill;
  logic [63:0] stage10_fingerprint;
  logic [3:0]  stage10_peer;
  logic [11:0] stage10_length;
  logic [10:0] stage10_chunk_id;
  logic [10:0] stage10_age;

  logic        stage11_valid;
  logic        stage11_commit;
  logic        stage11_drop;
  logic        stage11_verify;
  logic        stage11_clock;
  logic        stage11_provisional;
  logic        stage11_parkable;
  logic        stage11_join;
  logic [3:0]  stage11_join_slot;
  logic [3:0]  stage11_hit_ways;
  logic [3:0]  stage11_valid_ways;
  logic [19:0] stage11_hit_seq;
  logic [5:0]  stage11_hit_offset;
  logic [19:0] stage11_open_seq;
  logic [5:0]  stage11_fill;
  logic [63:0] stage11_fingerprint;
  logic [3:0]  stage11_peer;
  logic [11:0] stage11_length;
  logic [10:0] stage11_chunk_id;
  logic [10:0] stage11_age;

  logic        held_valid;
  logic        held_load;
  logic        held_clock;
  logic        held_age_clock;
  logic        held_verified;
  logic        held_parkable;
  logic        held_join;
  logic [3:0]  held_join_slot;
  logic [3:0]  held_hit_ways;
  logic [3:0]  held_valid_ways;
  logic [19:0] held_seq;
  logic [5:0]  held_offset;
  logic [63:0] held_fingerprint;
  logic [3:0]  held_peer;
  logic [11:0] held_length;
  logic [10:0] held_chunk_id;
  logic [10:0] held_age;
  logic [10:0] held_age_next;

  logic        verify_equal;
  logic        fresh_verified;
  logic        fresh_use_hit;
  logic        commit_now;
  logic        fresh_now;
  logic        decide;
  logic        decision_clock;
  logic        choice_verified;
  logic        choice_parkable;
  logic        choice_join;
  logic [3:0]  choice_join_slot;
  logic [19:0] choice_seq;
  logic [5:0]  choice_offset;
  logic [10:0] choice_age;
  logic        age_in_time;
  logic        park_possible;
  logic        new_possible;
  logic        make_reference;
  logic        make_park;
  logic        make_new;
  logic [1:0]  choice_kind;

  // edge 7, request at the index columns
  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_valid <= 1'b0;
      stage7_commit <= 1'b0;
      stage7_drop <= 1'b0;
    end else begin
      stage7_valid <= req_valid;
      stage7_commit <= held_commit;
      stage7_drop <= held_drop;
    end
  end

  cdsc_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (stage7_clock)
  );

  // age as it will be at the decision edge
  always_ff @(posedge stage7_clock) begin
    stage7_provisional <= req_provisional;
    stage7_fingerprint <= req_fingerprint;
    stage7_peer <= req_peer;
    stage7_length <= req_length;
    stage7_chunk_id <= req_chunk_id;
    stage7_age <= (req_age > AGE_LIMIT - 11'd6) ? AGE_LIMIT : req_age + 11'd6;
  end

  assign index_read_valid = stage7_valid;
  assign index_read_set = stage7_fingerprint[8:0];

  // edge 8, index read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage8_valid <= 1'b0;
      stage8_commit <= 1'b0;
      stage8_drop <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
      stage8_commit <= stage7_commit;
      stage8_drop <= stage7_drop;
    end
  end

  cdsc_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage7_valid),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  // words not yet swept read as invalid, which is what the sweep will leave there
  always_ff @(posedge stage8_clock) begin
    stage8_provisional <= stage7_provisional;
    stage8_swept <= ~sweep_active;
    stage8_fingerprint <= stage7_fingerprint;
    stage8_peer <= stage7_peer;
    stage8_length <= stage7_length;
    stage8_chunk_id <= stage7_chunk_id;
    stage8_age <= stage7_age;
  end

  // edge 9, tag and peer compare
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = index_read_data[way * 64 + 63] & stage8_swept;
      way_match[way] = way_valid[way] & (index_read_data[way * 64 + 59 +: 4] == stage8_peer) & (index_read_data[way * 64 +: 33] == stage8_fingerprint[41:9]);
    end
  end

  // an insert replaces a valid way of the same tag and peer, so at most one way matches
  always_comb begin
    way_seq = 20'd0;
    way_offset = 6'd0;
    for (int way = 0; way < 4; way++) begin
      way_seq = way_seq | (index_read_data[way * 64 + 39 +: 20] & {20{way_match[way]}});
      way_offset = way_offset | (index_read_data[way * 64 + 33 +: 6] & {6{way_match[way]}});
    end
  end

  assign lookup_peer = stage8_peer;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage9_valid <= 1'b0;
      stage9_commit <= 1'b0;
      stage9_drop <= 1'b0;
    end else begin
      stage9_valid <= stage8_valid;
      stage9_commit <= stage8_commit;
      stage9_drop <= stage8_drop;
    end
  end

  cdsc_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (stage8_valid),
    .test_enable (scan_en),
    .gated_clk   (stage9_clock)
  );

  always_ff @(posedge stage9_clock) begin
    stage9_provisional <= stage8_provisional;
    stage9_hit <= |way_match;
    stage9_hit_ways <= way_match;
    stage9_valid_ways <= way_valid;
    stage9_hit_seq <= way_seq;
    stage9_hit_offset <= way_offset;
    stage9_open_seq <= lookup_open_seq;
    stage9_fill <= lookup_fill;
    stage9_fingerprint <= stage8_fingerprint;
    stage9_peer <= stage8_peer;
    stage9_length <= stage8_length;
    stage9_chunk_id <= stage8_chunk_id;
    stage9_age <= stage8_age;
  end

  // edge 10, window and residency check
  assign window_mask = ~(20'hfffff << cfg_window_log2);
  assign window_distance = stage9_open_seq - stage9_hit_seq;
  assign in_window = ((window_distance & ~window_mask) == 20'd0);
  assign open_match = (stage9_hit_seq == stage9_open_seq) & (stage9_hit_offset < stage9_fill);
  assign closed_segment = (stage9_hit_seq != stage9_open_seq);
  assign verify_next = stage9_valid & stage9_hit & in_window & (open_match | resident_hit);

  assign residency_peer = stage9_peer;
  assign residency_seq = stage9_hit_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage10_valid <= 1'b0;
      stage10_commit <= 1'b0;
      stage10_drop <= 1'b0;
      stage10_verify <= 1'b0;
    end else begin
      stage10_valid <= stage9_valid;
      stage10_commit <= stage9_commit;
      stage10_drop <= stage9_drop;
      stage10_verify <= verify_next;
    end
  end

  cdsc_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (stage9_valid),
    .test_enable (scan_en),
    .gated_clk   (stage10_clock)
  );

  always_ff @(posedge stage10_clock) begin
    stage10_provisional <= stage9_provisional;
    stage10_parkable <= stage9_hit & in_window & closed_segment & ~resident_hit;
    stage10_join <= filling_hit;
    stage10_join_slot <= filling_slot;
    stage10_hit_ways <= stage9_hit_ways;
    stage10_valid_ways <= stage9_valid_ways;
    stage10_hit_seq <= stage9_hit_seq;
    stage10_hit_offset <= stage9_hit_offset;
    stage10_open_seq <= stage9_open_seq;
    stage10_fill <= stage9_fill;
    stage10_fingerprint <= stage9_fingerprint;
    stage10_peer <= stage9_peer;
    stage10_length <= stage9_length;
    stage10_chunk_id <= stage9_chunk_id;
    stage10_age <= stage9_age;
    verify_open <= open_match;
    verify_macro <= stage9_hit_offset[1:0];
    verify_row <= {open_match ? stage9_peer : resident_slot, stage9_hit_offset[5:2]};
  end

  assign verify_valid = stage10_verify;

  // edge 11, verify read
  always_ff @(posedge clk) begin
    if (reset) begin
      stage11_valid <= 1'b0;
      stage11_commit <= 1'b0;
      stage11_drop <= 1'b0;
      stage11_verify <= 1'b0;
    end else begin
      stage11_valid <= stage10_valid;
      stage11_commit <= stage10_commit;
      stage11_drop <= stage10_drop;
      stage11_verify <= stage10_verify;
    end
  end

  cdsc_clock_gate u_stage11_gate (
    .clk         (clk),
    .enable      (stage10_valid),
    .test_enable (scan_en),
    .gated_clk   (stage11_clock)
  );

  always_ff @(posedge stage11_clock) begin
    stage11_provisional <= stage10_provisional;
    stage11_parkable <= stage10_parkable;
    stage11_join <= stage10_join;
    stage11_join_slot <= stage10_join_slot;
    stage11_hit_ways <= stage10_hit_ways;
    stage11_valid_ways <= stage10_valid_ways;
    stage11_hit_seq <= stage10_hit_seq;
    stage11_hit_offset <= stage10_hit_offset;
    stage11_open_seq <= stage10_open_seq;
    stage11_fill <= stage10_fill;
    stage11_fingerprint <= stage10_fingerprint;
    stage11_peer <= stage10_peer;
    stage11_length <= stage10_length;
    stage11_chunk_id <= stage10_chunk_id;
    stage11_age <= stage10_age;
  end

  // edge 12, full compare
  assign verify_equal = (verify_read_data == stage11_fingerprint);
  assign fresh_verified = stage11_verify & verify_equal;
  assign fresh_use_hit = fresh_verified | stage11_parkable;

  // commits and drops travel with the requests, so they meet the held result in stream order
  assign commit_now = stage11_commit & held_valid;
  assign fresh_now = stage11_valid & ~stage11_provisional;
  assign decide = commit_now | fresh_now;
  assign held_load = stage11_valid & stage11_provisional;

  assign held_age_next = (held_age == AGE_LIMIT) ? AGE_LIMIT : held_age + 11'd1;

  assign choice_verified = commit_now ? held_verified : fresh_verified;
  assign choice_parkable = commit_now ? held_parkable : stage11_parkable;
  assign choice_join = commit_now ? held_join : stage11_join;
  assign choice_join_slot = commit_now ? held_join_slot : stage11_join_slot;
  assign choice_age = commit_now ? held_age_next : stage11_age;

  always_comb begin
    if (commit_now) begin
      choice_seq = held_seq;
      choice_offset = held_offset;
    end else if (fresh_use_hit) begin
      choice_seq = stage11_hit_seq;
      choice_offset = stage11_hit_offset;
    end else begin
      choice_seq = stage11_open_seq;
      choice_offset = stage11_fill;
    end
  end

  // spill check on the open position
  assign insert_check_peer = commit_now ? held_peer : stage11_peer;
  assign insert_check_offset = commit_now ? held_offset : stage11_fill;

  // cutoff, spill check, sweep and park space, judged at the commit
  assign age_in_time = (choice_age <= AGE_CUTOFF);
  assign park_possible = choice_parkable & age_in_time & park_free_valid & (choice_join | slot_free_valid);
  assign new_possible = ~choice_parkable & age_in_time & ~insert_blocked;
  assign make_reference = ~sweep_active & choice_verified;
  assign make_park = ~sweep_active & park_possible;
  assign make_new = ~sweep_active & ~choice_verified & new_possible;

  always_comb begin
    if (make_reference || make_park) begin
      choice_kind = KIND_REFERENCE;
    end else if (make_new) begin
      choice_kind = KIND_NEW;
    end else begin
      choice_kind = KIND_LITERAL;
    end
  end

  // held provisional result
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (stage11_drop || commit_now) begin
      held_valid <= 1'b0;
    end
  end

  cdsc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_verified <= fresh_verified;
    held_parkable <= stage11_parkable;
    held_join <= stage11_join;
    held_join_slot <= stage11_join_slot;
    held_hit_ways <= stage11_hit_ways;
    held_valid_ways <= stage11_valid_ways;
    held_seq <= fresh_use_hit ? stage11_hit_seq : stage11_open_seq;
    held_offset <= fresh_use_hit ? stage11_hit_offset : stage11_fill;
    held_fingerprint <= stage11_fingerprint;
    held_peer <= stage11_peer;
    held_length <= stage11_length;
    held_chunk_id <= stage11_chunk_id;
  end

  cdsc_clock_gate u_held_age_gate (
    .clk         (clk),
    .enable      (held_load | held_valid),
    .test_enable (scan_en),
    .gated_clk   (held_age_clock)
  );

  always_ff @(posedge held_age_clock) begin
    held_age <= held_load ? stage11_age : held_age_next;
  end

  // decision register
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      insert_valid <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      dec_valid <= decide;
      insert_valid <= decide & make_new;
      park_valid <= decide & make_park;
    end
  end

  cdsc_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decide | reset),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    if (reset) begin
      dec_kind <= KIND_LITERAL;
      dec_parked <= 1'b0;
    end else begin
      dec_kind <= choice_kind;
      dec_parked <= make_park;
    end
  end

  always_ff @(posedge decision_clock) begin
    dec_chunk_id <= commit_now ? held_chunk_id : stage11_chunk_id;
    dec_length <= commit_now ? held_length : stage11_length;
    dec_peer <= commit_now ? held_peer : stage11_peer;
    dec_fingerprint <= commit_now ? held_fingerprint : stage11_fingerprint;
    dec_hit_ways <= commit_now ? held_hit_ways : stage11_hit_ways;
    dec_valid_ways <= commit_now ? held_valid_ways : stage11_valid_ways;
    dec_seq <= choice_seq;
    dec_offset <= choice_offset;
    dec_age <= choice_age;
    dec_park_index <= park_free_index;
    dec_slot <= choice_join ? choice_join_slot : slot_free_index;
    dec_allocate <= ~choice_join;
  end

  assign count_chunk = dec_valid;
  assign count_parked = park_valid;

endmodule
