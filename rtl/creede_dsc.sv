module creede_dsc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rclk,
  input  logic         rrst_n,

  input  logic         s_axis_tvalid,
  input  logic [63:0]  s_axis_tdata,
  input  logic [3:0]   s_axis_tid,

  output logic         m_axis_tvalid,
  output logic [63:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tid,
  output logic [31:0]  m_axis_tuser,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // nearest to the planned instance count, see the design plan, section Size
  localparam int PARK_DEPTH = 16;

  // reset synchronizers
  logic rst_n_synced;
  logic rrst_n_synced;
  logic rrst_n_core_synced;
  logic core_reset;
  logic reg_reset;
  logic system_reset;

  cdsc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_synced)
  );

  cdsc_sync u_reg_reset_sync (
    .clk      (rclk),
    .async_in (rrst_n),
    .sync_out (rrst_n_synced)
  );

  cdsc_sync u_system_reset_sync (
    .clk      (clk),
    .async_in (rrst_n),
    .sync_out (rrst_n_core_synced)
  );

  // scan_mode gives the reset pins direct control of every domain
  assign core_reset = scan_mode ? !rst_n : !rst_n_synced;
  assign reg_reset = scan_mode ? !rrst_n : !rrst_n_synced;

  // system reset
  // both resets are the system reset only if the later came within
  // SYSTEM_WINDOW cycles of the earlier, so that a reset of one domain keeps
  // its own effect while the other is held: the resets are apart when the
  // one held alone in the cycle before both were had been held for all of
  // the last SYSTEM_WINDOW cycles. the flops cannot tell when the resets fell
  // at power-up, so both held for SYSTEM_HOLD cycles count too
  localparam int SYSTEM_WINDOW = 16;
  localparam int SYSTEM_HOLD = 128;

  logic                     reg_held;
  logic                     both_reset;
  logic [SYSTEM_WINDOW-1:0] core_history;
  logic [SYSTEM_WINDOW-1:0] reg_history;
  logic [SYSTEM_HOLD-1:0]   both_history;
  logic                     resets_apart;
  logic                     apart;

  assign reg_held = scan_mode ? !rrst_n : !rrst_n_core_synced;
  assign both_reset = core_reset && reg_held;
  assign apart = both_history[0] ? resets_apart : &core_history || &reg_history;

  always_ff @(posedge clk) begin
    core_history <= {core_history[SYSTEM_WINDOW-2:0], core_reset};
    reg_history <= {reg_history[SYSTEM_WINDOW-2:0], reg_held};
    both_history <= {both_history[SYSTEM_HOLD-2:0], both_reset};
    if (!both_reset) begin
      resets_apart <= 1'b0;
    end else begin
      resets_apart <= apart;
    end
  end

  assign system_reset = both_reset && (scan_mode || !apart || &both_history);

  // chains are stitched by the flow
  assign scan_out = '0;

  // ingress and chunking
  logic        chunker_valid;
  logic [63:0] chunker_data;
  logic [3:0]  chunker_peer;
  logic        fingerprint_valid;
  logic [63:0] fingerprint_data;
  logic        delay_valid;
  logic [63:0] delay_data;
  logic [3:0]  delay_peer;

  cdsc_ingress u_ingress (
    .clk               (clk),
    .reset             (core_reset),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tid        (s_axis_tid),
    .chunker_valid     (chunker_valid),
    .chunker_data      (chunker_data),
    .chunker_peer      (chunker_peer),
    .fingerprint_valid (fingerprint_valid),
    .fingerprint_data  (fingerprint_data),
    .delay_valid       (delay_valid),
    .delay_data        (delay_data),
    .delay_peer        (delay_peer)
  );

  logic        beat_valid;
  logic        beat_start;
  logic [2:0]  beat_start_lane;
  logic        end_valid;
  logic        end_provisional;
  logic [2:0]  end_lane;
  logic [11:0] end_length;
  logic [10:0] end_chunk_id;
  logic [3:0]  end_peer;
  logic [10:0] end_age;
  logic        chunk_commit;
  logic        chunk_drop;

  cdsc_chunker u_chunker (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .in_valid        (chunker_valid),
    .in_data         (chunker_data),
    .in_peer         (chunker_peer),
    .beat_valid      (beat_valid),
    .beat_start      (beat_start),
    .beat_start_lane (beat_start_lane),
    .end_valid       (end_valid),
    .end_provisional (end_provisional),
    .end_lane        (end_lane),
    .end_length      (end_length),
    .end_chunk_id    (end_chunk_id),
    .end_peer        (end_peer),
    .end_age         (end_age),
    .chunk_commit    (chunk_commit),
    .chunk_drop      (chunk_drop)
  );

  logic        req_valid;
  logic        req_provisional;
  logic [63:0] req_fingerprint;
  logic [3:0]  req_peer;
  logic [11:0] req_length;
  logic [10:0] req_chunk_id;
  logic [10:0] req_age;
  logic        held_commit;
  logic        held_drop;

  cdsc_fingerprint u_fingerprint (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .in_valid        (fingerprint_valid),
    .in_data         (fingerprint_data),
    .beat_valid      (beat_valid),
    .beat_start      (beat_start),
    .beat_start_lane (beat_start_lane),
    .end_valid       (end_valid),
    .end_provisional (end_provisional),
    .end_lane        (end_lane),
    .end_length      (end_length),
    .end_chunk_id    (end_chunk_id),
    .end_peer        (end_peer),
    .end_age         (end_age),
    .chunk_commit    (chunk_commit),
    .chunk_drop      (chunk_drop),
    .req_valid       (req_valid),
    .req_provisional (req_provisional),
    .req_fingerprint (req_fingerprint),
    .req_peer        (req_peer),
    .req_length      (req_length),
    .req_chunk_id    (req_chunk_id),
    .req_age         (req_age),
    .held_commit     (held_commit),
    .held_drop       (held_drop)
  );

  // delay line
  logic        delayed_valid;
  logic [3:0]  delayed_peer;
  logic [63:0] delayed_data;

  cdsc_delay_line u_delay_line (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .in_valid      (delay_valid),
    .in_data       (delay_data),
    .in_peer       (delay_peer),
    .delayed_valid (delayed_valid),
    .delayed_peer  (delayed_peer),
    .delayed_data  (delayed_data)
  );

  // configuration from the register block
  logic [30:0] cfg_hist_base;
  logic [4:0]  cfg_window_log2;

  // lookup
  logic         index_read_valid;
  logic [8:0]   index_read_set;
  logic [255:0] index_read_data;
  logic         sweep_active;
  logic [3:0]   lookup_peer;
  logic [19:0]  lookup_open_seq;
  logic [5:0]   lookup_fill;
  logic [3:0]   insert_check_peer;
  logic [5:0]   insert_check_offset;
  logic         insert_blocked;
  logic [3:0]   residency_peer;
  logic [19:0]  residency_seq;
  logic         resident_hit;
  logic [3:0]   resident_slot;
  logic         filling_hit;
  logic [3:0]   filling_slot;
  logic         verify_valid;
  logic         verify_open;
  logic [1:0]   verify_macro;
  logic [7:0]   verify_row;
  logic [63:0]  verify_read_data;
  logic         slot_free_valid;
  logic [3:0]   slot_free_index;
  logic         park_free_valid;
  logic [5:0]   park_free_index;
  logic         dec_valid;
  logic [10:0]  dec_chunk_id;
  logic [11:0]  dec_length;
  logic [3:0]   dec_peer;
  logic [1:0]   dec_kind;
  logic         dec_parked;
  logic [5:0]   dec_park_index;
  logic [19:0]  dec_seq;
  logic [5:0]   dec_offset;
  logic [10:0]  dec_age;
  logic [63:0]  dec_fingerprint;
  logic [3:0]   dec_hit_ways;
  logic [3:0]   dec_valid_ways;
  logic [3:0]   dec_slot;
  logic         dec_allocate;
  logic         insert_valid;
  logic         park_valid;
  logic         count_chunk;
  logic         count_parked;

  cdsc_lookup u_lookup (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .cfg_window_log2     (cfg_window_log2),
    .req_valid           (req_valid),
    .req_provisional     (req_provisional),
    .req_fingerprint     (req_fingerprint),
    .req_peer            (req_peer),
    .req_length          (req_length),
    .req_chunk_id        (req_chunk_id),
    .req_age             (req_age),
    .held_commit         (held_commit),
    .held_drop           (held_drop),
    .index_read_valid    (index_read_valid),
    .index_read_set      (index_read_set),
    .index_read_data     (index_read_data),
    .sweep_active        (sweep_active),
    .lookup_peer         (lookup_peer),
    .lookup_open_seq     (lookup_open_seq),
    .lookup_fill         (lookup_fill),
    .insert_check_peer   (insert_check_peer),
    .insert_check_offset (insert_check_offset),
    .insert_blocked      (insert_blocked),
    .residency_peer      (residency_peer),
    .residency_seq       (residency_seq),
    .resident_hit        (resident_hit),
    .resident_slot       (resident_slot),
    .filling_hit         (filling_hit),
    .filling_slot        (filling_slot),
    .verify_valid        (verify_valid),
    .verify_open         (verify_open),
    .verify_macro        (verify_macro),
    .verify_row          (verify_row),
    .verify_read_data    (verify_read_data),
    .slot_free_valid     (slot_free_valid),
    .slot_free_index     (slot_free_index),
    .park_free_valid     (park_free_valid),
    .park_free_index     (park_free_index),
    .dec_valid           (dec_valid),
    .dec_chunk_id        (dec_chunk_id),
    .dec_length          (dec_length),
    .dec_peer            (dec_peer),
    .dec_kind            (dec_kind),
    .dec_parked          (dec_parked),
    .dec_park_index      (dec_park_index),
    .dec_seq             (dec_seq),
    .dec_offset          (dec_offset),
    .dec_age             (dec_age),
    .dec_fingerprint     (dec_fingerprint),
    .dec_hit_ways        (dec_hit_ways),
    .dec_valid_ways      (dec_valid_ways),
    .dec_slot            (dec_slot),
    .dec_allocate        (dec_allocate),
    .insert_valid        (insert_valid),
    .park_valid          (park_valid),
    .count_chunk         (count_chunk),
    .count_parked        (count_parked)
  );

  cdsc_index u_index (
    .clk              (clk),
    .reset            (core_reset),
    .index_read_valid (index_read_valid),
    .index_read_set   (index_read_set),
    .index_read_data  (index_read_data),
    .insert_valid     (insert_valid),
    .dec_fingerprint  (dec_fingerprint),
    .dec_peer         (dec_peer),
    .dec_seq          (dec_seq),
    .dec_offset       (dec_offset),
    .dec_hit_ways     (dec_hit_ways),
    .dec_valid_ways   (dec_valid_ways),
    .sweep_active     (sweep_active)
  );

  // segment store, history and park queue
  logic [15:0]  park_slot_named;
  logic [15:0]  slot_resident;
  logic [15:0]  spill_held;
  logic         park_verify_valid;
  logic [3:0]   park_verify_slot;
  logic [5:0]   park_verify_offset;
  logic         park_verify_grant;
  logic [3:0]   refill_slot;
  logic [3:0]   refill_slot_peer;
  logic [19:0]  refill_slot_seq;
  logic         refill_issue;
  logic [3:0]   refill_issue_slot;
  logic         refill_issue_ready;
  logic         refill_beat_valid;
  logic         refill_beat_ready;
  logic [255:0] refill_beat_data;
  logic         spill_start;
  logic [3:0]   spill_peer;
  logic         spill_reading;
  logic [4:0]   spill_read_count;
  logic         spill_beat_valid;
  logic         spill_beat_ready;
  logic [255:0] spill_beat_data;
  logic         spill_req_valid;
  logic         spill_req_ready;
  logic [39:0]  spill_req_addr;
  logic         spill_done;
  logic [3:0]   refill_check_peer;
  logic [19:0]  refill_check_seq;
  logic         refill_blocked;
  logic [39:0]  refill_address;
  logic         refill_req_valid;
  logic         refill_req_ready;
  logic [39:0]  refill_req_addr;
  logic         park_read_valid;
  logic [5:0]   park_read_index;
  logic         park_read_verified;
  logic [19:0]  park_read_seq;
  logic [5:0]   park_read_offset;

  cdsc_segment_store u_segment_store (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .cfg_window_log2    (cfg_window_log2),
    .residency_peer     (residency_peer),
    .residency_seq      (residency_seq),
    .resident_hit       (resident_hit),
    .resident_slot      (resident_slot),
    .filling_hit        (filling_hit),
    .filling_slot       (filling_slot),
    .verify_valid       (verify_valid),
    .verify_open        (verify_open),
    .verify_macro       (verify_macro),
    .verify_row         (verify_row),
    .verify_read_data   (verify_read_data),
    .insert_valid       (insert_valid),
    .park_valid         (park_valid),
    .dec_fingerprint    (dec_fingerprint),
    .dec_peer           (dec_peer),
    .dec_seq            (dec_seq),
    .dec_offset         (dec_offset),
    .dec_slot           (dec_slot),
    .dec_allocate       (dec_allocate),
    .park_slot_named    (park_slot_named),
    .slot_free_valid    (slot_free_valid),
    .slot_free_index    (slot_free_index),
    .slot_resident      (slot_resident),
    .park_verify_valid  (park_verify_valid),
    .park_verify_slot   (park_verify_slot),
    .park_verify_offset (park_verify_offset),
    .park_verify_grant  (park_verify_grant),
    .refill_slot        (refill_slot),
    .refill_slot_peer   (refill_slot_peer),
    .refill_slot_seq    (refill_slot_seq),
    .refill_issue       (refill_issue),
    .refill_issue_slot  (refill_issue_slot),
    .refill_issue_ready (refill_issue_ready),
    .refill_beat_valid  (refill_beat_valid),
    .refill_beat_ready  (refill_beat_ready),
    .refill_beat_data   (refill_beat_data),
    .spill_held         (spill_held),
    .spill_start        (spill_start),
    .spill_peer         (spill_peer),
    .spill_reading      (spill_reading),
    .spill_read_count   (spill_read_count),
    .spill_beat_valid   (spill_beat_valid),
    .spill_beat_ready   (spill_beat_ready),
    .spill_beat_data    (spill_beat_data)
  );

  cdsc_history u_history (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .cfg_hist_base       (cfg_hist_base),
    .cfg_window_log2     (cfg_window_log2),
    .lookup_peer         (lookup_peer),
    .lookup_open_seq     (lookup_open_seq),
    .lookup_fill         (lookup_fill),
    .insert_valid        (insert_valid),
    .dec_peer            (dec_peer),
    .dec_seq             (dec_seq),
    .dec_offset          (dec_offset),
    .insert_check_peer   (insert_check_peer),
    .insert_check_offset (insert_check_offset),
    .insert_blocked      (insert_blocked),
    .spill_held          (spill_held),
    .spill_start         (spill_start),
    .spill_peer          (spill_peer),
    .spill_reading       (spill_reading),
    .spill_read_count    (spill_read_count),
    .spill_req_valid     (spill_req_valid),
    .spill_req_ready     (spill_req_ready),
    .spill_req_addr      (spill_req_addr),
    .spill_done          (spill_done),
    .refill_check_peer   (refill_check_peer),
    .refill_check_seq    (refill_check_seq),
    .refill_blocked      (refill_blocked),
    .refill_address      (refill_address)
  );

  cdsc_park_queue #(
    .PARK_DEPTH (PARK_DEPTH)
  ) u_park_queue (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .park_valid         (park_valid),
    .dec_park_index     (dec_park_index),
    .dec_fingerprint    (dec_fingerprint),
    .dec_seq            (dec_seq),
    .dec_offset         (dec_offset),
    .dec_slot           (dec_slot),
    .dec_allocate       (dec_allocate),
    .park_free_valid    (park_free_valid),
    .park_free_index    (park_free_index),
    .park_slot_named    (park_slot_named),
    .slot_resident      (slot_resident),
    .park_verify_valid  (park_verify_valid),
    .park_verify_slot   (park_verify_slot),
    .park_verify_offset (park_verify_offset),
    .park_verify_grant  (park_verify_grant),
    .verify_read_data   (verify_read_data),
    .refill_slot        (refill_slot),
    .refill_slot_peer   (refill_slot_peer),
    .refill_slot_seq    (refill_slot_seq),
    .refill_check_peer  (refill_check_peer),
    .refill_check_seq   (refill_check_seq),
    .refill_blocked     (refill_blocked),
    .refill_address     (refill_address),
    .refill_req_valid   (refill_req_valid),
    .refill_req_ready   (refill_req_ready),
    .refill_req_addr    (refill_req_addr),
    .refill_issue       (refill_issue),
    .refill_issue_slot  (refill_issue_slot),
    .refill_issue_ready (refill_issue_ready),
    .park_read_valid    (park_read_valid),
    .park_read_index    (park_read_index),
    .park_read_verified (park_read_verified),
    .park_read_seq      (park_read_seq),
    .park_read_offset   (park_read_offset)
  );

  // history port
  logic axi_drained;
  logic core_in_reset;
  logic count_spill;
  logic count_refill;
  logic count_axi_error;

  cdsc_axi_master u_axi_master (
    .clk               (clk),
    .core_reset        (core_reset),
    .system_reset      (system_reset),
    .scan_en           (scan_en),
    .axi_drained       (axi_drained),
    .spill_req_valid   (spill_req_valid),
    .spill_req_ready   (spill_req_ready),
    .spill_req_addr    (spill_req_addr),
    .spill_beat_valid  (spill_beat_valid),
    .spill_beat_ready  (spill_beat_ready),
    .spill_beat_data   (spill_beat_data),
    .spill_done        (spill_done),
    .refill_req_valid  (refill_req_valid),
    .refill_req_ready  (refill_req_ready),
    .refill_req_addr   (refill_req_addr),
    .refill_beat_valid (refill_beat_valid),
    .refill_beat_ready (refill_beat_ready),
    .refill_beat_data  (refill_beat_data),
    .count_spill       (count_spill),
    .count_refill      (count_refill),
    .count_axi_error   (count_axi_error),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  // egress
  logic count_new;
  logic count_reference;
  logic count_literal;

  cdsc_egress u_egress (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .delayed_valid      (delayed_valid),
    .delayed_peer       (delayed_peer),
    .delayed_data       (delayed_data),
    .dec_valid          (dec_valid),
    .dec_chunk_id       (dec_chunk_id),
    .dec_length         (dec_length),
    .dec_kind           (dec_kind),
    .dec_parked         (dec_parked),
    .dec_park_index     (dec_park_index),
    .dec_seq            (dec_seq),
    .dec_offset         (dec_offset),
    .dec_age            (dec_age),
    .park_read_valid    (park_read_valid),
    .park_read_index    (park_read_index),
    .park_read_verified (park_read_verified),
    .park_read_seq      (park_read_seq),
    .park_read_offset   (park_read_offset),
    .cfg_window_log2    (cfg_window_log2),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tid         (m_axis_tid),
    .m_axis_tuser       (m_axis_tuser),
    .count_new          (count_new),
    .count_reference    (count_reference),
    .count_literal      (count_literal)
  );

  // status bit 0 leaves a flop of its own, so the crossing cannot glitch
  always_ff @(posedge clk) begin
    core_in_reset <= core_reset || !axi_drained;
  end

  // register port
  cdsc_regs u_regs (
    .clk                  (clk),
    .rclk                 (rclk),
    .core_reset           (core_reset),
    .system_reset         (system_reset),
    .reg_reset            (reg_reset),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .core_in_reset_status (core_in_reset),
    .sweep_active         (sweep_active),
    .count_chunk          (count_chunk),
    .count_new            (count_new),
    .count_reference      (count_reference),
    .count_literal        (count_literal),
    .count_parked         (count_parked),
    .count_spill          (count_spill),
    .count_refill         (count_refill),
    .count_axi_error      (count_axi_error),
    .cfg_hist_base        (cfg_hist_base),
    .cfg_window_log2      (cfg_window_log2)
  );

endmodule
