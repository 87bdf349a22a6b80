module cdsc_history (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [30:0] cfg_hist_base,
  input  logic [4:0]  cfg_window_log2,

  input  logic [3:0]  lookup_peer,
  output logic [19:0] lookup_open_seq,
  output logic [5:0]  lookup_fill,

  input  logic        insert_valid,
  input  logic [3:0]  dec_peer,
  input  logic [19:0] dec_seq,
  input  logic [5:0]  dec_offset,
  input  logic [3:0]  insert_check_peer,
  input  logic [5:0]  insert_check_offset,
  output logic        insert_blocked,

  input  logic [15:0] spill_held,
  output logic        spill_start,
  output logic [3:0]  spill_peer,
  input  logic        spill_reading,
  input  logic [4:0]  spill_read_count,
  output logic        spill_req_valid,
  input  logic        spill_req_ready,
  output logic [39:0] spill_req_addr,
  input  logic        spill_done,

  input  logic [3:0]  refill_check_peer,
  input  logic [19:0] refill_check_seq,
  output logic        refill_blocked,
  output logic [39:0] refill_address
);

  typedef enum logic [1:0] {
    SPILL_IDLE,
    SPILL_SEQ,
    SPILL_ADDRESS,
    SPILL_REQUEST
  } spill_state_t;

  logic [15:0][19:0] open_seq;
  logic [15:0][5:0]  fill;
  logic [15:0]       peer_clock;
  logic [15:0]       peer_enable;
  logic [19:0]       next_open_seq;
  logic [5:0]        next_fill;
  logic              segment_close;
  logic [15:0]       spill_pending;
  logic [15:0]       spill_eligible;
  spill_state_t      spill_state;
  logic [19:0]       closed_seq;
  logic [19:0]       spill_seq;
  logic [19:0]       spill_ring;
  logic [30:0]       spill_base;
  logic [19:0]       refill_ring;
  logic [3:0]        spill_pointer;
  logic [31:0]       pending_doubled;
  logic [15:0]       pending_rotated;
  logic [3:0]        pending_step;
  logic              pending_found;
  logic              spill_can_start;
  logic [3:0]        outstanding_valid;
  logic [3:0][3:0]   outstanding_peer;
  logic [3:0][19:0]  outstanding_seq;
  logic [1:0]        outstanding_write_pointer;
  logic [1:0]        outstanding_read_pointer;
  logic [3:0]        outstanding_match;

  // position of a segment in its peer's ring, in 512-byte units
  function automatic logic [19:0] ring_index(
    input logic [4:0]  window_log2,
    input logic [3:0]  peer,
    input logic [19:0] seq
  );
    logic [19:0] seq_mask;
    seq_mask = ~(20'hfffff << window_log2);
    return ({16'd0, peer} << window_log2) | (seq & seq_mask);
  endfunction

  // per-peer state at the lookup
  assign lookup_open_seq = open_seq[lookup_peer];
  assign lookup_fill = fill[lookup_peer];

  // an insert lands at (dec_seq, dec_offset), the peer's open position
  assign segment_close = (dec_offset == 6'd63);
  assign next_fill = dec_offset + 6'd1;
  assign next_open_seq = segment_close ? dec_seq + 20'd1 : dec_seq;

  for (genvar peer = 0; peer < 16; peer++) begin : gen_peer
    assign peer_enable[peer] = reset | (insert_valid & (dec_peer == 4'(peer)));

    cdsc_clock_gate u_peer_gate (
      .clk         (clk),
      .enable      (peer_enable[peer]),
      .test_enable (scan_en),
      .gated_clk   (peer_clock[peer])
    );

    always_ff @(posedge peer_clock[peer]) begin
      if (reset) begin
        open_seq[peer] <= 20'd0;
        fill[peer] <= 6'd0;
      end else begin
        open_seq[peer] <= next_open_seq;
        fill[peer] <= next_fill;
      end
    end
  end

  // spill queue, at most one segment a peer
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_pending <= 16'd0;
    end else begin
      for (int peer = 0; peer < 16; peer++) begin
        if (insert_valid && segment_close && dec_peer == 4'(peer)) begin
          spill_pending[peer] <= 1'b1;
        end else if (spill_start && spill_peer == 4'(peer)) begin
          spill_pending[peer] <= 1'b0;
        end
      end
    end
  end

  // round robin over waiting peers, passing over a peer whose spill is held
  // by a refill of the same ring position, which completes on its own
  assign spill_eligible = spill_pending & ~spill_held;
  assign pending_doubled = {spill_eligible, spill_eligible} >> spill_pointer;
  assign pending_rotated = pending_doubled[15:0];

  always_comb begin
    pending_found = 1'b0;
    pending_step = 4'd0;
    for (int step = 15; step >= 0; step--) begin
      if (pending_rotated[step]) begin
        pending_found = 1'b1;
        pending_step = step[3:0];
      end
    end
  end

  assign spill_can_start = pending_found & ~(&outstanding_valid) & ~spill_reading;
  assign closed_seq = open_seq[spill_peer] - 20'd1;

  // a spill leaves the queue when its reads start, so refills and inserts always see it queued or outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_state <= SPILL_IDLE;
      spill_pointer <= 4'd0;
      spill_start <= 1'b0;
      spill_req_valid <= 1'b0;
    end else begin
      spill_start <= 1'b0;
      case (spill_state)
        SPILL_IDLE: begin
          if (spill_can_start) begin
            spill_peer <= spill_pointer + pending_step;
            spill_pointer <= spill_pointer + pending_step + 4'd1;
            spill_state <= SPILL_SEQ;
          end
        end
        SPILL_SEQ: begin
          spill_seq <= closed_seq;
          spill_ring <= ring_index(cfg_window_log2, spill_peer, closed_seq);
          spill_state <= SPILL_ADDRESS;
        end
        SPILL_ADDRESS: begin
          spill_base <= cfg_hist_base + {11'd0, spill_ring};
          spill_req_valid <= 1'b1;
          spill_start <= 1'b1;
          spill_state <= SPILL_REQUEST;
        end
        default: begin
          if (spill_req_ready) begin
            spill_req_valid <= 1'b0;
            spill_state <= SPILL_IDLE;
          end
        end
      endcase
    end
  end

  // spills waiting for their write response
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding_valid <= 4'd0;
      outstanding_write_pointer <= 2'd0;
      outstanding_read_pointer <= 2'd0;
    end else begin
      if (spill_start) begin
        outstanding_valid[outstanding_write_pointer] <= 1'b1;
        outstanding_peer[outstanding_write_pointer] <= spill_peer;
        outstanding_seq[outstanding_write_pointer] <= spill_seq;
        outstanding_write_pointer <= outstanding_write_pointer + 2'd1;
      end
      if (spill_done && outstanding_valid[outstanding_read_pointer]) begin
        outstanding_valid[outstanding_read_pointer] <= 1'b0;
        outstanding_read_pointer <= outstanding_read_pointer + 2'd1;
      end
    end
  end

  // inserts over words that the spill has not read
  assign insert_blocked = spill_pending[insert_check_peer] | (spill_reading & (spill_peer == insert_check_peer) & (spill_read_count <= {1'b0, insert_check_offset[5:2]}));

  // refills wait for the write response of their segment's spill
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      outstanding_match[entry] = outstanding_valid[entry] & (outstanding_peer[entry] == refill_check_peer) & (outstanding_seq[entry] == refill_check_seq);
    end
  end

  assign refill_blocked = (|outstanding_match) | (spill_pending[refill_check_peer] & (open_seq[refill_check_peer] == refill_check_seq + 20'd1));

  // the ring index is registered so that the base adder has a cycle of its own, and the address follows the checked segment by one cycle
  always_ff @(posedge clk) begin
    refill_ring <= ring_index(cfg_window_log2, refill_check_peer, refill_check_seq);
  end

  assign spill_req_addr = {spill_base, 9'd0};
  assign refill_address = {cfg_hist_base + {11'd0, refill_ring}, 9'd0};

endmodule
