module cdsc_park_queue #(
  parameter int PARK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        park_valid,
  input  logic [5:0]  dec_park_index,
  input  logic [63:0] dec_fingerprint,
  input  logic [19:0] dec_seq,
  input  logic [5:0]  dec_offset,
  input  logic [3:0]  dec_slot,
  input  logic        dec_allocate,
  output logic        park_free_valid,
  output logic [5:0]  park_free_index,
  output logic [15:0] park_slot_named,
  input  logic [15:0] slot_resident,

  output logic        park_verify_valid,
  output logic [3:0]  park_verify_slot,
  output logic [5:0]  park_verify_offset,
  input  logic        park_verify_grant,
  input  logic [63:0] verify_read_data,

  output logic [3:0]  refill_slot,
  input  logic [3:0]  refill_slot_peer,
  input  logic [19:0] refill_slot_seq,
  output logic [3:0]  refill_check_peer,
  output logic [19:0] refill_check_seq,
  input  logic        refill_blocked,
  input  logic [39:0] refill_address,
  output logic        refill_req_valid,
  input  logic        refill_req_ready,
  output logic [39:0] refill_req_addr,
  output logic        refill_issue,
  output logic [3:0]  refill_issue_slot,
  input  logic        refill_issue_ready,

  input  logic        park_read_valid,
  input  logic [5:0]  park_read_index,
  output logic        park_read_verified,
  output logic [19:0] park_read_seq,
  output logic [5:0]  park_read_offset
);

  logic [PARK_DEPTH-1:0]       entry_valid;
  logic [PARK_DEPTH-1:0]       entry_checked;
  logic [PARK_DEPTH-1:0]       entry_verified;
  logic [PARK_DEPTH-1:0][63:0] entry_fingerprint;
  logic [PARK_DEPTH-1:0][19:0] entry_seq;
  logic [PARK_DEPTH-1:0][5:0]  entry_offset;
  logic [PARK_DEPTH-1:0][3:0]  entry_slot;
  logic [PARK_DEPTH-1:0]       entry_clock;
  logic [PARK_DEPTH-1:0]       entry_allocate;
  logic [PARK_DEPTH-1:0]       entry_free;
  logic [PARK_DEPTH-1:0]       entry_checked_now;
  logic [PARK_DEPTH-1:0]       entry_valid_next;
  logic [PARK_DEPTH-1:0]       entry_eligible;
  logic [PARK_DEPTH-1:0]       eligible_first;
  logic                        free_found;
  logic [5:0]                  free_index;
  logic                        eligible_found;
  logic [5:0]                  eligible_index;
  logic [3:0]                  eligible_slot;
  logic [5:0]                  eligible_offset;

  logic       free_pending;
  logic [5:0] free_pending_index;
  logic       read_clock;

  logic       verify_load;
  logic       verify_clock;
  logic [5:0] verify_entry;
  logic       in_flight_valid;
  logic [5:0] in_flight_entry;
  logic       verify_equal;

  logic [15:0][3:0] refill_queue;
  logic [3:0]       queue_write_pointer;
  logic [3:0]       queue_read_pointer;
  logic [4:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;
  logic             candidate_valid;
  logic             candidate_settled;
  logic [30:0]      refill_base;
  logic [3:0]       candidate_slot;
  logic             candidate_clock;

  // entry events
  always_comb begin
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      entry_allocate[entry] = park_valid & (dec_park_index == 6'(entry));
      entry_free[entry] = free_pending & (free_pending_index == 6'(entry));
      entry_checked_now[entry] = in_flight_valid & (in_flight_entry == 6'(entry)) & entry_valid[entry] & ~entry_free[entry] & ~entry_allocate[entry];
    end
  end

  for (genvar entry = 0; entry < PARK_DEPTH; entry++) begin : gen_entry
    cdsc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_allocate[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      entry_fingerprint[entry] <= dec_fingerprint;
      entry_seq[entry] <= dec_seq;
      entry_offset[entry] <= dec_offset;
      entry_slot[entry] <= dec_slot;
    end
  end

  assign entry_valid_next = (entry_valid | entry_allocate) & ~entry_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // a verification result is kept only for the entry that asked for it
  always_ff @(posedge clk) begin
    entry_checked <= (entry_checked & ~entry_allocate) | entry_checked_now;
    entry_verified <= (entry_verified & ~entry_allocate & ~entry_checked_now) | (entry_checked_now & {PARK_DEPTH{verify_equal}});
  end

  // lowest free entry for the next park
  always_comb begin
    logic seen;
    seen = 1'b0;
    free_index = 6'd0;
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      free_index = free_index | ((!entry_valid_next[entry] && !seen) ? entry[5:0] : 6'd0);
      seen = seen | !entry_valid_next[entry];
    end
    free_found = seen;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      park_free_valid <= 1'b0;
      park_free_index <= 6'd0;
    end else begin
      park_free_valid <= free_found;
      park_free_index <= free_index;
    end
  end

  // slots that parked hits wait on
  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      park_slot_named[slot] = 1'b0;
      for (int entry = 0; entry < PARK_DEPTH; entry++) begin
        park_slot_named[slot] = park_slot_named[slot] | (entry_valid[entry] & (entry_slot[entry] == 4'(slot)));
      end
    end
  end

  // verification of parked hits, lowest entry first
  always_comb begin
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      entry_eligible[entry] = entry_valid[entry] & ~entry_checked[entry] & slot_resident[entry_slot[entry]] & ~(in_flight_valid & (in_flight_entry == 6'(entry)));
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      eligible_first[entry] = entry_eligible[entry] & ~seen;
      seen = seen | entry_eligible[entry];
    end
  end

  always_comb begin
    eligible_found = |entry_eligible;
    eligible_index = 6'd0;
    eligible_slot = 4'd0;
    eligible_offset = 6'd0;
    for (int entry = 0; entry < PARK_DEPTH; entry++) begin
      eligible_index = eligible_index | (eligible_first[entry] ? entry[5:0] : 6'd0);
      eligible_slot = eligible_slot | (eligible_first[entry] ? entry_slot[entry] : 4'd0);
      eligible_offset = eligible_offset | (eligible_first[entry] ? entry_offset[entry] : 6'd0);
    end
  end

  assign verify_load = ~park_verify_valid & eligible_found;

  cdsc_clock_gate u_verify_gate (
    .clk         (clk),
    .enable      (verify_load),
    .test_enable (scan_en),
    .gated_clk   (verify_clock)
  );

  always_ff @(posedge verify_clock) begin
    verify_entry <= eligible_index;
    park_verify_slot <= eligible_slot;
    park_verify_offset <= eligible_offset;
  end

  // a request whose entry is freed is withdrawn, and a result for a freed entry is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      park_verify_valid <= 1'b0;
      in_flight_valid <= 1'b0;
    end else begin
      if (verify_load) begin
        park_verify_valid <= 1'b1;
      end else if (park_verify_grant || !entry_valid_next[verify_entry]) begin
        park_verify_valid <= 1'b0;
      end
      in_flight_valid <= park_verify_valid & park_verify_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (park_verify_valid && park_verify_grant) begin
      in_flight_entry <= verify_entry;
    end
  end

  assign verify_equal = (verify_read_data == entry_fingerprint[in_flight_entry]);

  // egress read port
  cdsc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (park_read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    park_read_verified <= entry_valid[park_read_index] & entry_verified[park_read_index];
    park_read_seq <= entry_seq[park_read_index];
    park_read_offset <= entry_offset[park_read_index];
    free_pending_index <= park_read_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_pending <= 1'b0;
    end else begin
      free_pending <= park_read_valid;
    end
  end

  // refill requests in park order
  assign queue_push = park_valid & dec_allocate;
  assign queue_pop = ~candidate_valid & (queue_count != 5'd0);
  assign refill_slot = refill_queue[queue_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
      queue_count <= 5'd0;
    end else begin
      if (queue_push) begin
        refill_queue[queue_write_pointer] <= dec_slot;
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
      queue_count <= queue_count + {4'd0, queue_push} - {4'd0, queue_pop};
    end
  end

  cdsc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_slot <= refill_slot;
    refill_check_peer <= refill_slot_peer;
    refill_check_seq <= refill_slot_seq;
  end

  // refill address, once the segment's spill is acknowledged
  assign refill_issue = refill_req_valid & refill_req_ready;
  assign refill_issue_slot = candidate_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_settled <= 1'b0;
      refill_req_valid <= 1'b0;
    end else begin
      candidate_settled <= candidate_valid & ~refill_issue;
      if (queue_pop) begin
        candidate_valid <= 1'b1;
      end else if (refill_issue) begin
        candidate_valid <= 1'b0;
      end
      if (refill_issue) begin
        refill_req_valid <= 1'b0;
      end else if (candidate_settled && !refill_req_valid && !refill_blocked && refill_issue_ready) begin
        refill_req_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_settled && !refill_req_valid) begin
      refill_base <= refill_address[39:9];
    end
  end

  assign refill_req_addr = {refill_base, 9'd0};

endmodule
