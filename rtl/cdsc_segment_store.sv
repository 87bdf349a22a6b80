module cdsc_segment_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   cfg_window_log2,

  input  logic [3:0]   residency_peer,
  input  logic [19:0]  residency_seq,
  output logic         resident_hit,
  output logic [3:0]   resident_slot,
  output logic         filling_hit,
  output logic [3:0]   filling_slot,

  input  logic         verify_valid,
  input  logic         verify_open,
  input  logic [1:0]   verify_macro,
  input  logic [7:0]   verify_row,
  output logic [63:0]  verify_read_data,

  input  logic         insert_valid,
  input  logic         park_valid,
  input  logic [63:0]  dec_fingerprint,
  input  logic [3:0]   dec_peer,
  input  logic [19:0]  dec_seq,
  input  logic [5:0]   dec_offset,
  input  logic [3:0]   dec_slot,
  input  logic         dec_allocate,

  input  logic [15:0]  park_slot_named,
  output logic         slot_free_valid,
  output logic [3:0]   slot_free_index,
  output logic [15:0]  slot_resident,

  input  logic         park_verify_valid,
  input  logic [3:0]   park_verify_slot,
  input  logic [5:0]   park_verify_offset,
  output logic         park_verify_grant,

  input  logic [3:0]   refill_slot,
  output logic [3:0]   refill_slot_peer,
  output logic [19:0]  refill_slot_seq,
  input  logic         refill_issue,
  input  logic [3:0]   refill_issue_slot,
  output logic         refill_issue_ready,
  input  logic         refill_beat_valid,
  output logic         refill_beat_ready,
  input  logic [255:0] refill_beat_data,

  output logic [15:0]  spill_held,
  input  logic         spill_start,
  input  logic [3:0]   spill_peer,
  output logic         spill_reading,
  output logic [4:0]   spill_read_count,
  output logic         spill_beat_valid,
  input  logic         spill_beat_ready,
  output logic [255:0] spill_beat_data
);

  logic [15:0]       slot_filling;
  logic [15:0]       slot_retired;
  logic [15:0]       slot_retire;
  logic [15:0][3:0]  slot_peer;
  logic [15:0][19:0] slot_seq;
  logic [15:0]       slot_clock;
  logic [15:0]       slot_allocate;
  logic [15:0]       slot_complete;
  logic [15:0]       tag_match;
  logic [15:0]       resident_match;
  logic [15:0]       filling_match;
  logic [3:0]        slot_pointer;
  logic [15:0]       slot_available;
  logic [31:0]       available_doubled;
  logic [15:0]       available_rotated;
  logic [3:0]        available_step;
  logic              available_found;

  logic              segment_close;
  logic [15:0]       ring_mask;
  logic              retire_valid;
  logic [3:0]        retire_peer;
  logic [15:0]       retire_ring;
  logic [15:0]       spill_hold;
  logic [15:0]       spill_hold_set;
  logic [3:0]        refill_write_slot;
  logic              release_valid;
  logic [3:0]        release_slot;
  logic              release_held;
  logic [3:0]        release_peer;

  logic         lookup_resident;
  logic         lookup_open;
  logic [7:0]   read_select;
  logic [255:0] resident_read_data;
  logic [255:0] open_read_data;

  logic [3:0][3:0] issued_slot;
  logic [1:0]      issued_write_pointer;
  logic [1:0]      issued_read_pointer;
  logic [2:0]      issued_count;
  logic [3:0]      refill_beat_count;
  logic [1:0]      refill_buffer_count;
  logic [255:0]    refill_buffer_head;
  logic [255:0]    refill_buffer_tail;
  logic            refill_push;
  logic            refill_pop;
  logic            refill_write;
  logic            refill_head_load;
  logic            refill_tail_load;
  logic            refill_head_clock;
  logic            refill_tail_clock;
  logic            refill_last_beat;

  logic [3:0] resident_enable;
  logic       resident_write;
  logic [7:0] resident_address;

  logic         insert_pending;
  logic         insert_request;
  logic         insert_write;
  logic         spill_read;
  logic         spill_in_flight;
  logic [1:0]   spill_buffer_count;
  logic [255:0] spill_buffer_tail;
  logic         spill_pop;
  logic         spill_head_load;
  logic         spill_tail_load;
  logic         spill_head_clock;
  logic         spill_tail_clock;
  logic [3:0]   open_enable;
  logic [7:0]   open_address;

  // slot tags
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_allocate[slot] = park_valid & dec_allocate & (dec_slot == 4'(slot));
      slot_complete[slot] = refill_write & refill_last_beat & (refill_write_slot == 4'(slot));
    end
  end

  for (genvar slot = 0; slot < 16; slot++) begin : gen_slot
    cdsc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_allocate[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    always_ff @(posedge slot_clock[slot]) begin
      slot_peer[slot] <= dec_peer;
      slot_seq[slot] <= dec_seq;
    end
  end

  // window retirement
  // the insert that closes segment n of a peer moves its window on, and the
  // segment with the ring position of n + 1 leaves it. its slot keeps its
  // data for parked hits but lookups no longer find it, so a sequence number
  // that comes round after 2^20 segments cannot hit it. WINDOW_LOG2 is at
  // most 16, so the ring position is in bits 15:0
  assign segment_close = insert_valid & (dec_offset == 6'd63);
  assign ring_mask = ~(16'hffff << cfg_window_log2);

  // the close is registered to keep the incrementer off the compare. a slot
  // found in the cycle between still holds its own segment's data
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= segment_close;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_close) begin
      retire_peer <= dec_peer;
      retire_ring <= dec_seq[15:0] + 16'd1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_retire[slot] = retire_valid & (slot_peer[slot] == retire_peer) & (slot_filling[slot] | slot_resident[slot]) & (((slot_seq[slot][15:0] ^ retire_ring) & ring_mask) == 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_filling <= 16'd0;
      slot_resident <= 16'd0;
      slot_retired <= 16'd0;
    end else begin
      slot_filling <= (slot_filling | slot_allocate) & ~slot_complete;
      slot_resident <= (slot_resident & ~slot_allocate) | slot_complete;
      slot_retired <= (slot_retired | slot_retire) & ~slot_allocate;
    end
  end

  // spill hold
  // the spill of segment n must wait while the refill of n - W, which reads
  // the same ring position, is under way. when n closes, that refill is the
  // only retired slot of the peer still filling, so that slot holds the
  // peer's spill until its last beat is written
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      spill_hold_set[slot] = segment_close & (slot_peer[slot] == dec_peer) & slot_filling[slot] & slot_retired[slot];
    end
  end

  // the end of a refill releases its hold a cycle later, which keeps the
  // refill write decision off these registers. a hold set on a slot in the
  // cycle its refill ends is released by the same registered end
  assign refill_write_slot = issued_slot[issued_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= refill_write & refill_last_beat;
    end
  end

  always_ff @(posedge clk) begin
    release_slot <= refill_write_slot;
  end

  assign release_held = release_valid & spill_hold[release_slot];
  assign release_peer = slot_peer[release_slot];

  // spill_held rises with the history's queue bit for the closed segment
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_hold <= 16'd0;
      spill_held <= 16'd0;
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (spill_hold_set[slot]) begin
          spill_hold[slot] <= 1'b1;
        end else if (release_valid && release_slot == 4'(slot)) begin
          spill_hold[slot] <= 1'b0;
        end
      end
      for (int peer = 0; peer < 16; peer++) begin
        if ((|spill_hold_set) && dec_peer == 4'(peer)) begin
          spill_held[peer] <= 1'b1;
        end else if (release_held && release_peer == 4'(peer)) begin
          spill_held[peer] <= 1'b0;
        end
      end
    end
  end

  // residency check
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      tag_match[slot] = (slot_peer[slot] == residency_peer) & (slot_seq[slot] == residency_seq);
    end
  end

  assign resident_match = tag_match & slot_resident & ~slot_retired;
  assign filling_match = tag_match & slot_filling & ~slot_retired;
  assign resident_hit = |resident_match;
  assign filling_hit = |filling_match;

  // a segment is held by one slot at most, so the matches are one-hot
  always_comb begin
    resident_slot = 4'd0;
    filling_slot = 4'd0;
    for (int slot = 0; slot < 16; slot++) begin
      resident_slot = resident_slot | (resident_match[slot] ? slot[3:0] : 4'd0);
      filling_slot = filling_slot | (filling_match[slot] ? slot[3:0] : 4'd0);
    end
  end

  // next slot for a refill, round robin
  assign slot_available = ~slot_filling & ~park_slot_named & ~slot_allocate;
  assign available_doubled = {slot_available, slot_available} >> slot_pointer;
  assign available_rotated = available_doubled[15:0];

  always_comb begin
    available_found = 1'b0;
    available_step = 4'd0;
    for (int step = 15; step >= 0; step--) begin
      if (available_rotated[step]) begin
        available_found = 1'b1;
        available_step = step[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_pointer <= 4'd0;
      slot_free_valid <= 1'b0;
      slot_free_index <= 4'd0;
    end else begin
      if (park_valid && dec_allocate) begin
        slot_pointer <= dec_slot + 4'd1;
      end
      slot_free_valid <= available_found;
      slot_free_index <= slot_pointer + available_step;
    end
  end

  assign refill_slot_peer = slot_peer[refill_slot];
  assign refill_slot_seq = slot_seq[refill_slot];

  // refill slots in address order
  assign refill_issue_ready = (issued_count != 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_write_pointer <= 2'd0;
      issued_read_pointer <= 2'd0;
      issued_count <= 3'd0;
      refill_beat_count <= 4'd0;
    end else begin
      if (refill_issue) begin
        issued_slot[issued_write_pointer] <= refill_issue_slot;
        issued_write_pointer <= issued_write_pointer + 2'd1;
      end
      if (refill_write) begin
        refill_beat_count <= refill_beat_count + 4'd1;
      end
      if (refill_write && refill_last_beat) begin
        issued_read_pointer <= issued_read_pointer + 2'd1;
      end
      issued_count <= issued_count + {2'd0, refill_issue} - {2'd0, refill_write & refill_last_beat};
    end
  end

  // refill beat buffer, two beats
  assign refill_beat_ready = (refill_buffer_count != 2'd2);
  assign refill_push = refill_beat_valid & refill_beat_ready;
  assign refill_pop = (refill_buffer_count != 2'd0) & ~lookup_resident;
  assign refill_last_beat = (refill_beat_count == 4'd15);

  // a beat that arrives with no refill issued is dropped
  assign refill_write = refill_pop & (issued_count != 3'd0);

  assign refill_head_load = (refill_push & ((refill_buffer_count == 2'd0) | ((refill_buffer_count == 2'd1) & refill_pop))) | (refill_pop & (refill_buffer_count == 2'd2));
  assign refill_tail_load = refill_push & (refill_buffer_count == 2'd1) & ~refill_pop;

  cdsc_clock_gate u_refill_head_gate (
    .clk         (clk),
    .enable      (refill_head_load),
    .test_enable (scan_en),
    .gated_clk   (refill_head_clock)
  );

  cdsc_clock_gate u_refill_tail_gate (
    .clk         (clk),
    .enable      (refill_tail_load),
    .test_enable (scan_en),
    .gated_clk   (refill_tail_clock)
  );

  always_ff @(posedge refill_head_clock) begin
    refill_buffer_head <= (refill_buffer_count == 2'd2) ? refill_buffer_tail : refill_beat_data;
  end

  always_ff @(posedge refill_tail_clock) begin
    refill_buffer_tail <= refill_beat_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_buffer_count <= 2'd0;
    end else begin
      refill_buffer_count <= refill_buffer_count + {1'b0, refill_push} - {1'b0, refill_pop};
    end
  end

  // resident macros, lookup verify first, then refill write, then parked-hit verify
  // a parked read waits for any lookup verify read, open macros too, because
  // read_select serves one read a cycle
  assign lookup_resident = verify_valid & ~verify_open;
  assign park_verify_grant = park_verify_valid & ~verify_valid & (refill_buffer_count == 2'd0);

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      resident_enable[macro] = (lookup_resident & (verify_macro == 2'(macro))) | refill_write | (park_verify_grant & (park_verify_offset[1:0] == 2'(macro)));
    end
  end

  assign resident_write = refill_write;

  always_comb begin
    if (lookup_resident) begin
      resident_address = verify_row;
    end else if (refill_pop) begin
      resident_address = {refill_write_slot, refill_beat_count};
    end else begin
      resident_address = {park_verify_slot, park_verify_offset[5:2]};
    end
  end

  cdsc_sram_256x64 u_resident_m0 (
    .clk        (clk),
    .enable     (resident_enable[0]),
    .write      (resident_write),
    .address    (resident_address),
    .write_data (refill_buffer_head[63:0]),
    .read_data  (resident_read_data[63:0])
  );

  cdsc_sram_256x64 u_resident_m1 (
    .clk        (clk),
    .enable     (resident_enable[1]),
    .write      (resident_write),
    .address    (resident_address),
    .write_data (refill_buffer_head[127:64]),
    .read_data  (resident_read_data[127:64])
  );

  cdsc_sram_256x64 u_resident_m2 (
    .clk        (clk),
    .enable     (resident_enable[2]),
    .write      (resident_write),
    .address    (resident_address),
    .write_data (refill_buffer_head[191:128]),
    .read_data  (resident_read_data[191:128])
  );

  cdsc_sram_256x64 u_resident_m3 (
    .clk        (clk),
    .enable     (resident_enable[3]),
    .write      (resident_write),
    .address    (resident_address),
    .write_data (refill_buffer_head[255:192]),
    .read_data  (resident_read_data[255:192])
  );

  // open macros, lookup verify first, then insert write, then spill read
  assign lookup_open = verify_valid & verify_open;
  assign insert_request = insert_valid | insert_pending;
  assign insert_write = insert_request & ~lookup_open;
  assign spill_read = spill_reading & ({1'b0, spill_in_flight} + spill_buffer_count < 2'd2) & ~lookup_open & ~insert_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= insert_request & ~insert_write;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      open_enable[macro] = (lookup_open & (verify_macro == 2'(macro))) | (insert_write & (dec_offset[1:0] == 2'(macro))) | spill_read;
    end
  end

  always_comb begin
    if (lookup_open) begin
      open_address = verify_row;
    end else if (insert_write) begin
      open_address = {dec_peer, dec_offset[5:2]};
    end else begin
      open_address = {spill_peer, spill_read_count[3:0]};
    end
  end

  cdsc_sram_256x64 u_open_m0 (
    .clk        (clk),
    .enable     (open_enable[0]),
    .write      (insert_write),
    .address    (open_address),
    .write_data (dec_fingerprint),
    .read_data  (open_read_data[63:0])
  );

  cdsc_sram_256x64 u_open_m1 (
    .clk        (clk),
    .enable     (open_enable[1]),
    .write      (insert_write),
    .address    (open_address),
    .write_data (dec_fingerprint),
    .read_data  (open_read_data[127:64])
  );

  cdsc_sram_256x64 u_open_m2 (
    .clk        (clk),
    .enable     (open_enable[2]),
    .write      (insert_write),
    .address    (open_address),
    .write_data (dec_fingerprint),
    .read_data  (open_read_data[191:128])
  );

  cdsc_sram_256x64 u_open_m3 (
    .clk        (clk),
    .enable     (open_enable[3]),
    .write      (insert_write),
    .address    (open_address),
    .write_data (dec_fingerprint),
    .read_data  (open_read_data[255:192])
  );

  // verify read data, selected one-hot to keep the path after the macros short
  always_ff @(posedge clk) begin
    if (verify_valid) begin
      read_select[3:0] <= verify_open ? 4'b0000 : 4'b0001 << verify_macro;
      read_select[7:4] <= verify_open ? 4'b0001 << verify_macro : 4'b0000;
    end else if (park_verify_grant) begin
      read_select[3:0] <= 4'b0001 << park_verify_offset[1:0];
      read_select[7:4] <= 4'b0000;
    end
  end

  always_comb begin
    verify_read_data = 64'd0;
    for (int macro = 0; macro < 4; macro++) begin
      verify_read_data = verify_read_data | (resident_read_data[macro * 64 +: 64] & {64{read_select[macro]}}) | (open_read_data[macro * 64 +: 64] & {64{read_select[4 + macro]}});
    end
  end

  // spill reads, one beat of four macros each
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_reading <= 1'b0;
      spill_read_count <= 5'd0;
      spill_in_flight <= 1'b0;
    end else begin
      spill_in_flight <= spill_read;
      if (spill_start) begin
        spill_reading <= 1'b1;
        spill_read_count <= 5'd0;
      end else if (spill_read) begin
        spill_reading <= (spill_read_count != 5'd15);
        spill_read_count <= spill_read_count + 5'd1;
      end
    end
  end

  // spill beat buffer, two beats with the read in flight counted
  assign spill_pop = spill_beat_valid & spill_beat_ready;
  assign spill_head_load = (spill_in_flight & ((spill_buffer_count == 2'd0) | ((spill_buffer_count == 2'd1) & spill_pop))) | (spill_pop & (spill_buffer_count == 2'd2));
  assign spill_tail_load = spill_in_flight & (spill_buffer_count == 2'd1) & ~spill_pop;

  cdsc_clock_gate u_spill_head_gate (
    .clk         (clk),
    .enable      (spill_head_load),
    .test_enable (scan_en),
    .gated_clk   (spill_head_clock)
  );

  cdsc_clock_gate u_spill_tail_gate (
    .clk         (clk),
    .enable      (spill_tail_load),
    .test_enable (scan_en),
    .gated_clk   (spill_tail_clock)
  );

  always_ff @(posedge spill_head_clock) begin
    spill_beat_data <= (spill_buffer_count == 2'd2) ? spill_buffer_tail : open_read_data;
  end

  always_ff @(posedge spill_tail_clock) begin
    spill_buffer_tail <= open_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_buffer_count <= 2'd0;
    end else begin
      spill_buffer_count <= spill_buffer_count + {1'b0, spill_in_flight} - {1'b0, spill_pop};
    end
  end

  assign spill_beat_valid = (spill_buffer_count != 2'd0);

endmodule
