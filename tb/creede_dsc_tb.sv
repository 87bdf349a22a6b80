`timescale 1ns/1ps

module creede_dsc_tb;

  localparam int DELAY = 1024;
  localparam int INSERT_CUTOFF = 1003;
  localparam int DECISION_DEADLINE = 1015;
  localparam int MINIMUM_CHUNK = 64;
  localparam int MAXIMUM_CHUNK = 2048;
  localparam int CUT_LIMIT = 21;
  localparam int MOST_OUTSTANDING = 4;
  localparam int SWEEP_WAIT = 300;
  localparam int WORKLOAD_BEATS = 20000;
  localparam bit [31:0] BLOCK_ID = 32'h4344_5343;
  localparam int HISTORY_SIZE = 4096;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam string RUN_NAMES [16] = '{"workload", "reset_resend", "axi_reset", "two_peers", "cutoff", "config", "ready",
                                        "idle_peer", "ff_zeros", "parks", "registers", "vectors", "refill_order",
                                        "seq_wrap", "min_chunks", "retire_peers"};

  localparam int KIND_ANY = 0;
  localparam int KIND_LITERAL = 1;
  localparam int KIND_NEW = 2;
  localparam int KIND_REFERENCE = 3;

  localparam int END_OPEN = 0;
  localparam int END_CONTENT = 1;
  localparam int END_MAXIMUM = 2;
  localparam int END_PEER = 3;

  localparam int STALL_AW = 0;
  localparam int STALL_W = 1;
  localparam int STALL_B = 2;
  localparam int STALL_AR = 3;
  localparam int STALL_R = 4;
  localparam int STALL_SYSTEM = 5;
  localparam int STALL_CORE_FIRST = 6;
  localparam int STALL_REGISTER_FIRST = 7;
  localparam int STALL_CORE_AGAIN = 8;
  localparam int STALL_REGISTER_AGAIN = 9;

  localparam int SYSTEM_RESET_SKEW = 15;
  localparam int SYSTEM_RESET_OVERLAP = 128;
  localparam int POWER_UP_CYCLES = 132;
  localparam int STATUS_READ_SPAN = 30;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0004;
  localparam bit [15:0] ADDRESS_HIST_BASE = 16'h0008;
  localparam bit [15:0] ADDRESS_WINDOW_LOG2 = 16'h000c;
  localparam bit [15:0] ADDRESS_SNAPSHOT = 16'h0010;
  localparam bit [15:0] ADDRESS_CHUNKS = 16'h0020;
  localparam bit [15:0] ADDRESS_NEW = 16'h0024;
  localparam bit [15:0] ADDRESS_REFERENCES = 16'h0028;
  localparam bit [15:0] ADDRESS_LITERALS = 16'h002c;
  localparam bit [15:0] ADDRESS_PARKED = 16'h0030;
  localparam bit [15:0] ADDRESS_SPILLS = 16'h0034;
  localparam bit [15:0] ADDRESS_REFILLS = 16'h0038;
  localparam bit [15:0] ADDRESS_AXI_ERRORS = 16'h003c;

  typedef byte unsigned byte_queue_t[$];

  typedef struct {
    bit        valid;
    bit [3:0]  peer;
    bit [63:0] data;
    int        tag_lane;
    int        tag_kind;
    int        tag_length;
    int        tag_probe;
    int        marker;
  } stimulus_beat_t;

  typedef struct {
    bit        valid;
    bit        taken;
    bit [3:0]  peer;
    bit [63:0] data;
  } history_beat_t;

  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        id;
    bit        check;
    bit [31:0] expected;
    bit [31:0] mask;
  } register_request_t;

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class chunk_record;
    int           peer;
    longint       start_edge;
    int           start_lane;
    longint       end_edge;
    longint       known_edge;
    int           end_kind;
    bit           followed;
    int           length;
    byte unsigned bytes[$];
    bit [31:0]    crc32;
    bit [31:0]    crc32c;
    bit [63:0]    fingerprint;
    int           expect_kind;
    int           expect_length;
    int           probe;
    int           kind_seen;
    bit           left;
  endclass

  class byte_block;
    byte unsigned bytes[$];
  endclass

  typedef byte_block block_queue_t[$];

  class write_burst;
    longint     address;
    longint     ready_edge;
    longint     shown_edge;
    int         beats;
    bit         accepted;
    bit         drained;
    bit         full_strobes;
    bit [255:0] data[16];
  endclass

  class read_burst;
    longint    address;
    longint    ready_edge;
    int        beats;
    bit [15:0] error_beats;
    int        early_last_beat;
    bit        failed;
    bit        wait_write;
    longint    wait_until;
  endclass

  class segment_record;
    longint     address;
    int         peer;
    int         sequence_number;
    bit [255:0] data[16];
  endclass

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rclk = 1'b0;
  logic         rrst_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic [63:0]  s_axis_tdata = '0;
  logic [3:0]   s_axis_tid = '0;
  logic         m_axis_tvalid;
  logic [63:0]  m_axis_tdata;
  logic [3:0]   m_axis_tid;
  logic [31:0]  m_axis_tuser;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  creede_dsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rclk          (rclk),
    .rrst_n        (rrst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real clk_period_ns = 0.943;
  real rclk_period_ns = 8.0;

  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : register_clock
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(1.0 + 0.617 * (phase_seed % 11));
    forever begin
      #(rclk_period_ns / 2.0) rclk = ~rclk;
    end
  end

  // run state
  string        test_name = "workload";
  int           run_chosen = -1;
  longint       run_first [7];
  int           seed = 1;
  longint       edge_count = 0;
  longint       watchdog_limit = 60000;
  int           error_count = 0;
  int           delay_errors = 0;
  int           measured_delay = DELAY;
  random_source stimulus_random;
  random_source axi_random;
  random_source register_random;

  bit [31:0] gear [256];
  bit [31:0] crc32_table [256];
  bit [31:0] crc32c_table [256];

  // reset tracking in the core domain
  bit     core_in_reset = 1'b1;
  bit     system_reset = 1'b0;
  longint reset_fall_edge = 0;
  bit     register_low = 1'b1;
  longint register_fall_edge_clk = 0;
  bit     fall_edges_known = 1'b0;
  longint system_reset_edge = NEVER;
  longint reset_acted_edge = NEVER;
  longint take_from_edge = NEVER;
  bit [30:0] core_hist_base = '0;
  bit [4:0]  core_window_log2 = 5'd4;

  // stimulus
  stimulus_beat_t stimulus_queue[$];
  stimulus_beat_t driven_beat;
  bit             idle_junk = 1'b1;
  longint         marker_edge [int];
  int             tags_dropped = 0;

  // ingress history and chunk reference
  history_beat_t history [HISTORY_SIZE];
  bit [31:0]     gear_hash = '0;
  chunk_record   open_chunk;
  chunk_record   last_closed;
  bit            last_valid_present = 1'b0;
  bit [3:0]      last_valid_peer = '0;
  longint        last_valid_edge = 0;
  longint        chunk_count = 0;
  chunk_record   egress_queue[$];
  chunk_record   closed_log[$];
  bit            keep_closed_log = 1'b0;
  longint        statistics_from_edge = NEVER;
  longint        statistics_to_edge = NEVER;
  longint        statistics_bytes = 0;
  longint        statistics_chunks = 0;
  int            late_fingerprinted = 0;

  // egress and far end
  chunk_record far_store [longint];
  bit          far_started [16];
  bit [19:0]   far_next_sequence [16];
  int          far_next_offset [16];
  bit [19:0]   far_last_sequence [16];
  longint      count_new = 0;
  longint      count_reference = 0;
  longint      count_literal_fingerprinted = 0;
  longint      count_literal_other = 0;
  longint      count_expectations = 0;
  longint      total_new = 0;
  longint      total_reference = 0;
  longint      literal_window_from = NEVER;
  longint      literal_window_to = NEVER;
  longint      measure_from_edge = NEVER;
  longint      measure_to_edge = NEVER;
  longint      measure_beats = 0;
  int          window_marker = 0;
  int          probe_gap [$];
  int          probe_kind [$];

  // axi slave
  write_burst    aw_queue[$];
  write_burst    aw_shown;
  write_burst    b_queue[$];
  read_burst     r_queue[$];
  write_burst    spill_log[$];
  segment_record segment_log[$];
  bit [255:0]    memory [longint];
  bit            b_presenting = 1'b0;
  bit [1:0]      b_present_response = '0;
  bit            r_presenting = 1'b0;
  bit [255:0]    r_present_data = '0;
  bit            r_present_last = 1'b0;
  bit [1:0]      r_present_response = '0;
  bit            previous_awvalid = 1'b0;
  bit            previous_awready = 1'b0;
  bit [39:0]     previous_awaddr = '0;
  bit            previous_wvalid = 1'b0;
  bit            previous_wready = 1'b0;
  bit [255:0]    previous_wdata = '0;
  bit [31:0]     previous_wstrb = '0;
  bit            previous_wlast = 1'b0;
  bit            previous_arvalid = 1'b0;
  bit            previous_arready = 1'b0;
  bit [39:0]     previous_araddr = '0;
  bit            aw_waiting = 1'b0;
  longint        aw_waiting_edge = 0;
  bit [39:0]     aw_waiting_address = '0;
  bit            next_awready = 1'b0;
  bit            next_wready = 1'b0;
  bit            next_arready = 1'b0;
  bit            bready_reported = 1'b0;
  bit            early_w_reported = 1'b0;
  bit            low_address_reported = 1'b0;
  logic          awready_level = 1'b0;
  bit            awready_with_wvalid = 1'b0;
  bit            wready_held = 1'b0;
  int            ready_style = 0;
  int            ready_percent = 100;
  int            ready_run [3];
  bit            ready_level [3];
  bit            aw_hold = 1'b0;
  bit            w_hold = 1'b0;
  bit            ar_hold = 1'b0;
  bit            b_hold = 1'b0;
  bit            r_hold = 1'b0;
  int            w_stall_after = -1;
  int            r_stall_after = -1;
  int            r_bursts_allowed = -1;
  int            b_latency_min = 2;
  int            b_latency_max = 10;
  int            r_latency_min = 4;
  int            r_latency_max = 20;
  int            r_gap_percent = 0;
  bit            inject_bresp_error = 1'b0;
  bit            inject_rresp_error = 1'b0;
  bit            inject_rlast_error = 1'b0;
  longint        spills_counted = 0;
  longint        refill_requests_total = 0;
  longint        last_ar_edge = 0;
  longint        refills_counted = 0;
  longint        axi_errors_counted = 0;
  longint        spill_bursts_total = 0;
  longint        refill_bursts_total = 0;
  longint        refill_done_edge [longint];
  int            drain_b_owed = 0;
  int            drain_r_owed = 0;
  longint        drain_end_edge = 0;
  bit            refill_forbidden = 1'b0;
  bit            refill_wait_write = 1'b0;
  int            refill_wait_cycles = 0;
  int            reads_held = 0;
  int            writes_before_reads = 0;
  longint        last_aw_edge [longint];
  longint        held_read_until = 0;

  // register port
  register_request_t register_queue[$];
  bit [31:0]         register_results [int];
  int                register_next_id = 1;
  longint            rclk_edge = 0;
  bit                register_in_reset = 1'b1;
  longint            register_fall_edge = 0;
  longint            register_release_edge = NEVER;
  bit                register_busy = 1'b0;
  register_request_t register_current;
  longint            register_raise_edge = 0;
  longint            last_ack_edge = -10;
  int                register_first_cycle_id = 0;
  bit                background_reads = 1'b0;
  bit [30:0]         register_hist_base = '0;
  bit [4:0]          register_window_log2 = 5'd4;
  bit                register_config_stable = 1'b1;
  bit                qualifier_expected = 1'b1;
  bit                next_req = 1'b0;
  bit                next_we = 1'b0;
  bit [15:0]         next_addr = '0;
  bit [31:0]         next_wdata = '0;
  bit                status_watch = 1'b0;
  longint            status_read_edge [$];
  bit                status_read_bit [$];

  // vectors of the reference model
  logic [79:0]  vector_stream [65536];
  logic [103:0] vector_expect [8192];
  logic [23:0]  vector_starts [8192];

  // stimulus builder
  byte unsigned build_bytes[$];
  int           build_tag_offset[$];
  int           build_tag_kind[$];
  int           build_tag_length[$];
  int           build_tag_probe[$];
  int           build_marker_offset[$];
  int           build_marker_id[$];
  int           build_gap_offset[$];
  int           build_gap_cycles[$];
  int           planned_set_load [512];

  function automatic void flag_error(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", edge_count, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // tables
  function automatic bit [31:0] gear_value(int index);
    longint unsigned mix;
    mix = 64'(index + 1) * 64'h9e37_79b9_7f4a_7c15;
    mix = (mix ^ (mix >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mix = (mix ^ (mix >> 27)) * 64'h94d0_49bb_1331_11eb;
    mix = mix ^ (mix >> 31);
    return mix[31:0];
  endfunction

  function automatic bit [31:0] crc_entry(int index, bit [31:0] polynomial);
    bit [31:0] value;
    value = 32'(index);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[0] ? (value >> 1) ^ polynomial : value >> 1;
    return value;
  endfunction

  function automatic void build_tables();
    for (int index = 0; index < 256; index++) begin
      gear[index] = gear_value(index);
      crc32_table[index] = crc_entry(index, 32'hedb8_8320);
      crc32c_table[index] = crc_entry(index, 32'h82f6_3b78);
    end
  endfunction

  function automatic bit [63:0] fingerprint_of(byte_queue_t bytes);
    bit [31:0] crc32;
    bit [31:0] crc32c;
    crc32 = '1;
    crc32c = '1;
    foreach (bytes[index]) begin
      crc32 = (crc32 >> 8) ^ crc32_table[crc32[7:0] ^ bytes[index]];
      crc32c = (crc32c >> 8) ^ crc32c_table[crc32c[7:0] ^ bytes[index]];
    end
    return {~crc32c, ~crc32} ^ 64'(bytes.size());
  endfunction

  // the known check values and the zero run that never cuts
  function automatic void self_test();
    byte_queue_t digits;
    bit [63:0] value;
    bit [31:0] zero_hash;
    for (int index = 0; index < 9; index++)
      digits.push_back(byte'(8'h31 + index));
    value = fingerprint_of(digits) ^ 64'd9;
    if (value[31:0] != 32'hcbf4_3926 || value[63:32] != 32'he306_9283)
      flag_error($sformatf("bench CRC tables give %h for 123456789", value));
    if (gear[0] != 32'h7b1d_cdaf)
      flag_error($sformatf("bench Gear table gives %h for byte 0", gear[0]));
    zero_hash = -gear[0];
    if (zero_hash[31:20] < CUT_LIMIT)
      flag_error("a run of zeros cuts by content, so the FF-and-zeros chunks cannot be built");
  endfunction

  // chunk reference
  function automatic void chunk_add(chunk_record chunk, byte unsigned value);
    chunk.bytes.push_back(value);
    chunk.length = chunk.length + 1;
    chunk.crc32 = (chunk.crc32 >> 8) ^ crc32_table[chunk.crc32[7:0] ^ value];
    chunk.crc32c = (chunk.crc32c >> 8) ^ crc32c_table[chunk.crc32c[7:0] ^ value];
  endfunction

  function automatic chunk_record new_chunk(int peer, int lane);
    chunk_record chunk;
    chunk = new();
    chunk.peer = peer;
    chunk.start_edge = edge_count;
    chunk.start_lane = lane;
    chunk.end_edge = -1;
    chunk.known_edge = NEVER;
    chunk.end_kind = END_OPEN;
    chunk.followed = 1'b0;
    chunk.length = 0;
    chunk.crc32 = '1;
    chunk.crc32c = '1;
    chunk.fingerprint = '0;
    chunk.expect_kind = KIND_ANY;
    chunk.expect_length = 0;
    chunk.probe = 0;
    chunk.kind_seen = 0;
    chunk.left = 1'b0;
    chunk_count++;
    return chunk;
  endfunction

  function automatic void close_chunk(int end_kind, longint end_edge, longint known_edge);
    open_chunk.end_kind = end_kind;
    open_chunk.end_edge = end_edge;
    open_chunk.known_edge = known_edge;
    open_chunk.fingerprint = {~open_chunk.crc32c, ~open_chunk.crc32} ^ 64'(open_chunk.length);
    if (open_chunk.expect_length != 0 && open_chunk.length != open_chunk.expect_length)
      flag_error($sformatf("bench stimulus: chunk of peer %0d from cycle %0d is %0d bytes, planned %0d",
                           open_chunk.peer, open_chunk.start_edge, open_chunk.length, open_chunk.expect_length));
    if (open_chunk.left && open_chunk.length >= MINIMUM_CHUNK)
      late_fingerprinted++;
    if (open_chunk.start_edge >= statistics_from_edge && open_chunk.start_edge <= statistics_to_edge
        && end_kind != END_PEER) begin
      statistics_bytes += open_chunk.length;
      statistics_chunks++;
    end
    if (keep_closed_log)
      closed_log.push_back(open_chunk);
    last_closed = open_chunk;
    open_chunk = null;
  endfunction

  function automatic void chunker_reset();
    gear_hash = '0;
    open_chunk = null;
    last_closed = null;
    last_valid_present = 1'b0;
    egress_queue.delete();
  endfunction

  function automatic void chunker_beat(stimulus_beat_t beat);
    bit tag_used;
    tag_used = 1'b0;
    if (last_closed != null && last_closed.end_edge == edge_count - 1 && last_closed.end_kind != END_PEER)
      last_closed.followed = 1'b1;
    if (last_valid_present && beat.peer != last_valid_peer && open_chunk != null)
      close_chunk(END_PEER, last_valid_edge, edge_count);
    for (int lane = 0; lane < 8; lane++) begin
      byte unsigned value;
      value = beat.data[8 * lane +: 8];
      if (open_chunk == null) begin
        open_chunk = new_chunk(beat.peer, lane);
        if (beat.tag_lane == lane) begin
          open_chunk.expect_kind = beat.tag_kind;
          open_chunk.expect_length = beat.tag_length;
          open_chunk.probe = beat.tag_probe;
          tag_used = 1'b1;
        end
        egress_queue.push_back(open_chunk);
      end
      chunk_add(open_chunk, value);
      gear_hash = (gear_hash << 1) + gear[value];
      if (open_chunk.length >= MINIMUM_CHUNK && gear_hash[31:20] < CUT_LIMIT)
        close_chunk(END_CONTENT, edge_count, edge_count);
      else if (open_chunk.length == MAXIMUM_CHUNK)
        close_chunk(END_MAXIMUM, edge_count, edge_count);
    end
    if (beat.tag_lane >= 0 && !tag_used)
      flag_error($sformatf("bench stimulus: no chunk starts in lane %0d of this beat", beat.tag_lane));
    last_valid_present = 1'b1;
    last_valid_peer = beat.peer;
    last_valid_edge = edge_count;
  endfunction

  // reset events
  function automatic void far_end_reset();
    far_store.delete();
    for (int peer = 0; peer < 16; peer++) begin
      far_started[peer] = 1'b0;
      far_next_sequence[peer] = '0;
      far_next_offset[peer] = 0;
      far_last_sequence[peer] = '0;
    end
  endfunction

  function automatic void axi_fabric_reset();
    aw_queue.delete();
    b_queue.delete();
    r_queue.delete();
    b_presenting = 1'b0;
    r_presenting = 1'b0;
    aw_waiting = 1'b0;
    aw_shown = null;
  endfunction

  function automatic void core_reset_event();
    chunker_reset();
    far_end_reset();
    spill_log.delete();
    segment_log.delete();
    foreach (aw_queue[index])
      aw_queue[index].drained = 1'b1;
    drain_b_owed = aw_queue.size() + b_queue.size();
    if (aw_shown != null && aw_shown.beats == 16)
      drain_b_owed++;
    drain_r_owed = r_queue.size();
    count_new = 0;
    count_reference = 0;
    count_literal_fingerprinted = 0;
    count_literal_other = 0;
    spills_counted = 0;
    refills_counted = 0;
    axi_errors_counted = 0;
    literal_window_from = NEVER;
    literal_window_to = NEVER;
    bready_reported = 1'b0;
    early_w_reported = 1'b0;
  endfunction

  function automatic void core_release_event();
    if (system_reset) begin
      core_hist_base = '0;
      core_window_log2 = 5'd4;
    end else if (qualifier_expected) begin
      core_hist_base = register_hist_base;
      core_window_log2 = register_window_log2;
    end
    system_reset = 1'b0;
  endfunction

  // both resets act as the system reset when the later falls within 15 cycles of the earlier, or once they have
  // overlapped for more than 128 cycles. The first rule cannot apply at power-up, where no fall was seen.
  function automatic bit system_reset_due();
    longint overlap_from;
    if (rst_n || rrst_n)
      return 1'b0;
    if (fall_edges_known && reset_fall_edge - register_fall_edge_clk <= SYSTEM_RESET_SKEW
        && register_fall_edge_clk - reset_fall_edge <= SYSTEM_RESET_SKEW)
      return 1'b1;
    overlap_from = reset_fall_edge > register_fall_edge_clk ? reset_fall_edge : register_fall_edge_clk;
    return edge_count - overlap_from > SYSTEM_RESET_OVERLAP;
  endfunction

  function automatic void track_core_reset();
    if (rst_n && rrst_n)
      fall_edges_known = 1'b1;
    if (rrst_n) begin
      register_low = 1'b0;
    end else if (!register_low) begin
      register_low = 1'b1;
      register_fall_edge_clk = edge_count;
    end
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        system_reset = 1'b0;
        reset_fall_edge = edge_count;
        core_reset_event();
      end
      if (!system_reset && system_reset_due()) begin
        system_reset = 1'b1;
        system_reset_edge = edge_count;
        if (reset_acted_edge == NEVER)
          reset_acted_edge = edge_count + 6;
        drain_b_owed = 0;
        drain_r_owed = 0;
        axi_fabric_reset();
      end
      take_from_edge = NEVER;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      take_from_edge = scan_mode ? edge_count : edge_count + 2;
      core_release_event();
    end
  endfunction

  function automatic bit core_active();
    return edge_count >= take_from_edge;
  endfunction

  // ingress
  function automatic stimulus_beat_t idle_beat();
    stimulus_beat_t beat;
    beat.valid = 1'b0;
    beat.peer = '0;
    beat.data = '0;
    beat.tag_lane = -1;
    beat.tag_kind = KIND_ANY;
    beat.tag_length = 0;
    beat.tag_probe = 0;
    beat.marker = 0;
    return beat;
  endfunction

  function automatic void ingress_step();
    stimulus_beat_t beat;
    int slot;
    bit taken;
    beat = driven_beat;
    slot = int'(edge_count % HISTORY_SIZE);
    taken = beat.valid && edge_count >= take_from_edge;
    if (s_axis_tvalid != beat.valid || s_axis_tdata != beat.data || s_axis_tid != beat.peer)
      flag_error("bench: the ingress pins differ from the beat driven");
    history[slot].valid = beat.valid;
    history[slot].taken = taken;
    history[slot].peer = beat.peer;
    history[slot].data = beat.data;
    if (beat.marker != 0)
      marker_edge[beat.marker] = edge_count;
    if (beat.marker != 0 && beat.marker == window_marker) begin
      statistics_from_edge = edge_count;
      measure_from_edge = edge_count + DELAY;
    end
    if (taken)
      chunker_beat(beat);
    else if (beat.tag_lane >= 0)
      tags_dropped++;
  endfunction

  function automatic void drive_stimulus();
    if (stimulus_queue.size() > 0) begin
      driven_beat = stimulus_queue.pop_front();
    end else begin
      driven_beat = idle_beat();
      if (idle_junk) begin
        driven_beat.data = {stimulus_random.next()};
        driven_beat.peer = 4'(stimulus_random.below(16));
      end
    end
  endfunction

  // far end
  function automatic longint far_key(int peer, bit [19:0] sequence_number, bit [5:0] offset);
    return {34'd0, 4'(peer), sequence_number, offset};
  endfunction

  function automatic bit same_bytes(chunk_record first, chunk_record second);
    if (first.length != second.length)
      return 1'b0;
    foreach (first.bytes[index])
      if (first.bytes[index] != second.bytes[index])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic longint segment_address(int peer, bit [19:0] sequence_number);
    longint window;
    window = longint'(1) << core_window_log2;
    return (longint'(core_hist_base) << 9) + (longint'(peer) * window + longint'(sequence_number) % window) * 512;
  endfunction

  function automatic bit address_in_region(bit [39:0] address);
    longint base;
    longint size;
    base = longint'(core_hist_base) << 9;
    size = longint'(16) << (core_window_log2 + 9);
    return address[8:0] == 0 && longint'(address) >= base && longint'(address) < base + size;
  endfunction

  function automatic void match_segments();
    int index;
    index = 0;
    while (index < segment_log.size()) begin
      int found;
      found = -1;
      for (int spill = 0; spill < spill_log.size() && found < 0; spill++)
        if (spill_log[spill].address == segment_log[index].address)
          found = spill;
      if (found >= 0) begin
        for (int beat = 0; beat < 16; beat++)
          if (spill_log[found].data[beat] != segment_log[index].data[beat]) begin
            flag_error($sformatf("spill of peer %0d segment %0d at %h: beat %0d is %h, the far end's fingerprints are %h",
                                 segment_log[index].peer, segment_log[index].sequence_number, segment_log[index].address,
                                 beat, spill_log[found].data[beat], segment_log[index].data[beat]));
            break;
          end
        spill_log.delete(found);
        segment_log.delete(index);
      end else begin
        index++;
      end
    end
  endfunction

  function automatic void far_segment_closed(int peer, bit [19:0] sequence_number);
    segment_record segment;
    segment = new();
    segment.address = segment_address(peer, sequence_number);
    segment.peer = peer;
    segment.sequence_number = int'(sequence_number);
    for (int offset = 0; offset < 64; offset++) begin
      longint key;
      key = far_key(peer, sequence_number, 6'(offset));
      if (!far_store.exists(key))
        return;
      segment.data[offset / 4][64 * (offset % 4) +: 64] = far_store[key].fingerprint;
    end
    segment_log.push_back(segment);
    match_segments();
  endfunction

  function automatic void far_append(chunk_record chunk, bit [19:0] sequence_number, bit [5:0] offset);
    int peer;
    bit [19:0] want_sequence;
    int want_offset;
    peer = chunk.peer;
    want_sequence = far_started[peer] ? far_next_sequence[peer] : 20'd0;
    want_offset = far_started[peer] ? far_next_offset[peer] : 0;
    if (sequence_number != want_sequence || int'(offset) != want_offset)
      flag_error($sformatf("new chunk of peer %0d from cycle %0d at (%0d, %0d), the far end expects (%0d, %0d)",
                           peer, chunk.start_edge, sequence_number, offset, want_sequence, want_offset));
    far_store[far_key(peer, sequence_number, offset)] = chunk;
    far_started[peer] = 1'b1;
    far_last_sequence[peer] = sequence_number;
    if (offset == 6'd63) begin
      far_next_sequence[peer] = sequence_number + 20'd1;
      far_next_offset[peer] = 0;
      far_segment_closed(peer, sequence_number);
    end else begin
      far_next_sequence[peer] = sequence_number;
      far_next_offset[peer] = int'(offset) + 1;
    end
  endfunction

  function automatic longint far_segment_of(int peer, byte_queue_t bytes);
    bit [63:0] fingerprint;
    fingerprint = fingerprint_of(bytes);
    foreach (far_store[key])
      if (far_store[key].peer == peer && far_store[key].fingerprint == fingerprint)
        return segment_address(peer, key[25:6]);
    return -1;
  endfunction

  function automatic void far_reference(chunk_record chunk, bit [19:0] sequence_number, bit [5:0] offset);
    longint key;
    int distance;
    int window;
    key = far_key(chunk.peer, sequence_number, offset);
    window = 1 << core_window_log2;
    if (!far_store.exists(key)) begin
      flag_error($sformatf("reference of peer %0d from cycle %0d to (%0d, %0d), which the far end does not hold",
                           chunk.peer, chunk.start_edge, sequence_number, offset));
      return;
    end
    distance = int'((far_last_sequence[chunk.peer] - sequence_number) & 20'hf_ffff);
    if (distance >= window)
      flag_error($sformatf("reference of peer %0d from cycle %0d to segment %0d, outside the window of %0d ending at %0d",
                           chunk.peer, chunk.start_edge, sequence_number, window, far_last_sequence[chunk.peer]));
    if (!same_bytes(far_store[key], chunk))
      flag_error($sformatf("reference of peer %0d from cycle %0d (%0d bytes) to (%0d, %0d), which holds other bytes (%0d bytes)",
                           chunk.peer, chunk.start_edge, chunk.length, sequence_number, offset, far_store[key].length));
  endfunction

  // egress
  function automatic string kind_name(int kind);
    case (kind)
      KIND_LITERAL: return "literal";
      KIND_NEW: return "new";
      KIND_REFERENCE: return "reference";
      default: return $sformatf("kind %0d", kind);
    endcase
  endfunction

  function automatic void check_chunk_start(chunk_record chunk);
    int kind;
    bit [2:0] lane;
    bit [19:0] sequence_number;
    bit [5:0] offset;
    bit ended;
    kind = int'(m_axis_tuser[5:4]);
    lane = m_axis_tuser[3:1];
    sequence_number = m_axis_tuser[25:6];
    offset = m_axis_tuser[31:26];
    ended = chunk.end_kind != END_OPEN;
    chunk.left = 1'b1;
    chunk.kind_seen = kind;
    if (!m_axis_tuser[0])
      flag_error($sformatf("no start bit where the chunk of peer %0d from cycle %0d lane %0d starts",
                           chunk.peer, chunk.start_edge, chunk.start_lane));
    if (int'(lane) != chunk.start_lane)
      flag_error($sformatf("start lane %0d for the chunk of peer %0d from cycle %0d, which starts in lane %0d",
                           lane, chunk.peer, chunk.start_edge, chunk.start_lane));
    if (kind == 0) begin
      flag_error($sformatf("kind 0 on the start of the chunk of peer %0d from cycle %0d", chunk.peer, chunk.start_edge));
    end else if (kind == KIND_LITERAL) begin
      if (sequence_number != 0 || offset != 0)
        flag_error($sformatf("literal from cycle %0d carries sequence %0d offset %0d", chunk.start_edge, sequence_number, offset));
      if (ended && chunk.length >= MINIMUM_CHUNK)
        count_literal_fingerprinted++;
      else
        count_literal_other++;
    end else if (!ended) begin
      flag_error($sformatf("%s for the chunk of peer %0d from cycle %0d, which had not ended", kind_name(kind),
                           chunk.peer, chunk.start_edge));
    end else if (chunk.length < MINIMUM_CHUNK) begin
      flag_error($sformatf("%s for the %0d-byte chunk of peer %0d from cycle %0d", kind_name(kind), chunk.length,
                           chunk.peer, chunk.start_edge));
    end else if (chunk.known_edge - chunk.start_edge > DECISION_DEADLINE - 1) begin
      flag_error($sformatf("%s for the chunk of peer %0d from cycle %0d, whose end was known only at cycle %0d",
                           kind_name(kind), chunk.peer, chunk.start_edge, chunk.known_edge));
    end else begin
      if (kind == KIND_NEW && chunk.end_kind == END_CONTENT && chunk.followed
          && chunk.end_edge - chunk.start_edge > INSERT_CUTOFF)
        flag_error($sformatf("new for the chunk of peer %0d from cycle %0d, which ended %0d cycles later",
                             chunk.peer, chunk.start_edge, chunk.end_edge - chunk.start_edge));
      if (kind == KIND_NEW) begin
        count_new++;
        total_new++;
        far_append(chunk, sequence_number, offset);
      end else begin
        count_reference++;
        total_reference++;
        far_reference(chunk, sequence_number, offset);
      end
    end
    if (ended && chunk.length >= MINIMUM_CHUNK && kind != KIND_LITERAL && chunk.known_edge >= literal_window_from
        && chunk.known_edge + 12 <= literal_window_to)
      flag_error($sformatf("%s for the chunk of peer %0d from cycle %0d, decided during the index sweep",
                           kind_name(kind), chunk.peer, chunk.start_edge));
    if (chunk.expect_kind != KIND_ANY) begin
      count_expectations++;
      if (kind != chunk.expect_kind)
        flag_error($sformatf("%s for the %0d-byte chunk of peer %0d from cycle %0d, the case requires %s",
                             kind_name(kind), chunk.length, chunk.peer, chunk.start_edge, kind_name(chunk.expect_kind)));
    end
    if (chunk.probe != 0) begin
      probe_gap.push_back(chunk.probe);
      probe_kind.push_back(kind);
    end
  endfunction

  function automatic void report_delay(string message);
    delay_errors++;
    if (delay_errors == 1)
      measured_delay = 0;
    if (measured_delay == 0) begin
      for (int distance = 960; distance <= 1100 && measured_delay == 0; distance++) begin
        history_beat_t other;
        other = history[int'((edge_count - distance) % HISTORY_SIZE)];
        if (m_axis_tvalid && other.taken && other.data == m_axis_tdata && other.peer == m_axis_tid)
          measured_delay = distance;
      end
      if (measured_delay != 0)
        flag_error($sformatf("%s; the egress beat is the ingress beat of %0d cycles before", message, measured_delay));
      else if (delay_errors <= 5)
        flag_error(message);
    end else if (delay_errors <= 5) begin
      flag_error(message);
    end
  endfunction

  function automatic void egress_step();
    longint source;
    history_beat_t expected;
    source = edge_count - DELAY;
    if (edge_count <= reset_fall_edge + 5)
      return;
    if (!m_axis_tvalid && (m_axis_tdata != 0 || m_axis_tid != 0 || m_axis_tuser != 0))
      flag_error("m_axis_tdata, m_axis_tid or m_axis_tuser is not zero while m_axis_tvalid is low");
    expected.valid = 1'b0;
    expected.taken = 1'b0;
    if (source >= take_from_edge && source >= 0)
      expected = history[int'(source % HISTORY_SIZE)];
    if (!expected.taken) begin
      if (m_axis_tvalid)
        report_delay($sformatf("egress beat where the ingress had none in cycle %0d", source));
      return;
    end
    if (!m_axis_tvalid || m_axis_tdata != expected.data || m_axis_tid != expected.peer) begin
      report_delay($sformatf("egress valid %0d peer %0d data %h, the ingress of cycle %0d was peer %0d data %h",
                             m_axis_tvalid, m_axis_tid, m_axis_tdata, source, expected.peer, expected.data));
      return;
    end
    if (edge_count >= measure_from_edge && edge_count <= measure_to_edge)
      measure_beats++;
    if (egress_queue.size() > 0 && egress_queue[0].start_edge == source) begin
      chunk_record chunk;
      chunk = egress_queue.pop_front();
      check_chunk_start(chunk);
    end else if (m_axis_tuser != 0) begin
      flag_error($sformatf("m_axis_tuser %h on the beat of cycle %0d, where no chunk starts", m_axis_tuser, source));
    end
    if (egress_queue.size() > 0 && egress_queue[0].start_edge < source)
      flag_error("bench: a chunk start was passed by");
  endfunction

  // axi slave
  function automatic bit [255:0] memory_read(longint word);
    if (memory.exists(word))
      return memory[word];
    return {8{32'(word) * 32'h9e37_79b1 ^ 32'h5bd1_e995}};
  endfunction

  function automatic bit ready_choice(int channel);
    if (ready_style == 1)
      return ((edge_count + longint'(channel)) % 2) == 0;
    if (ready_style >= 2) begin
      if (ready_run[channel] <= 0) begin
        ready_level[channel] = !ready_level[channel];
        if (ready_style == 3 && !ready_level[channel])
          ready_run[channel] = axi_random.range(40, 240);
        else
          ready_run[channel] = axi_random.range(1, 24);
      end
      ready_run[channel]--;
      return ready_level[channel];
    end
    return axi_random.chance(ready_percent);
  endfunction

  function automatic void refill_order_check(bit [39:0] address);
    foreach (aw_queue[index])
      if (aw_queue[index].address == longint'(address) && aw_queue[index].shown_edge < edge_count)
        flag_error($sformatf("refill AR to %h while the spill to that address still sends W", address));
    foreach (b_queue[index])
      if (b_queue[index].address == longint'(address))
        flag_error($sformatf("refill AR to %h before the B of the spill to that address", address));
    if (aw_shown != null && aw_shown.beats == 16 && aw_shown.address == longint'(address))
      flag_error($sformatf("refill AR to %h while the spill AW to that address waits", address));
  endfunction

  // the spill of segment n waits while a refill of segment n - W, which reads the same ring slot, is under way
  function automatic void spill_order_check(bit [39:0] address);
    bit waiting;
    waiting = axi_arvalid && axi_araddr == address;
    foreach (r_queue[index])
      if (r_queue[index].address == longint'(address))
        waiting = 1'b1;
    if (waiting)
      flag_error($sformatf("spill AW to %h while a refill of that address waits for its data", address));
  endfunction

  function automatic void spill_wait_response(write_burst burst);
    burst.ready_edge = edge_count + longint'(axi_random.range(b_latency_min, b_latency_max));
    b_queue.push_back(burst);
  endfunction

  function automatic void w_handshake();
    write_burst burst;
    longint word;
    burst = aw_queue[0];
    if (axi_wlast != (burst.beats == 15))
      flag_error($sformatf("axi_wlast is %0d on beat %0d of the burst to %h", axi_wlast, burst.beats + 1, burst.address));
    if (axi_wstrb != '1) begin
      burst.full_strobes = 1'b0;
      if (axi_wstrb != 0 || !burst.drained)
        flag_error($sformatf("axi_wstrb %h on beat %0d of the burst to %h outside a drain", axi_wstrb, burst.beats + 1,
                             burst.address));
    end
    word = (burst.address >> 5) + longint'(burst.beats);
    if (axi_wstrb != 0) begin
      bit [255:0] stored;
      stored = memory_read(word);
      for (int lane = 0; lane < 32; lane++)
        if (axi_wstrb[lane])
          stored[8 * lane +: 8] = axi_wdata[8 * lane +: 8];
      memory[word] = stored;
    end
    burst.data[burst.beats] = axi_wdata;
    burst.beats++;
    if (burst.beats == 16) begin
      void'(aw_queue.pop_front());
      if (burst.accepted)
        spill_wait_response(burst);
      foreach (r_queue[index])
        if (r_queue[index].wait_write && r_queue[index].address == burst.address) begin
          r_queue[index].wait_write = 1'b0;
          writes_before_reads++;
        end
      if (!burst.drained && burst.full_strobes) begin
        spill_log.push_back(burst);
        match_segments();
      end
    end
  endfunction

  // a burst is followed from the first cycle of its AW, since its W beats may come before the AW is accepted
  function automatic void aw_show();
    write_burst burst;
    burst = new();
    burst.address = longint'(axi_awaddr);
    burst.shown_edge = edge_count;
    burst.beats = 0;
    burst.accepted = 1'b0;
    burst.drained = core_in_reset;
    burst.full_strobes = 1'b1;
    if (axi_awlen != 8'd15 || axi_awsize != 3'd5 || axi_awburst != 2'd1)
      flag_error($sformatf("AW to %h with len %0d size %0d burst %0d", axi_awaddr, axi_awlen, axi_awsize, axi_awburst));
    if (!core_in_reset && !address_in_region(axi_awaddr))
      flag_error($sformatf("spill AW to %h, outside the 512-byte slots of the history region at %h", axi_awaddr,
                           longint'(core_hist_base) << 9));
    aw_queue.push_back(burst);
    aw_shown = burst;
    if (core_in_reset)
      drain_b_owed++;
  endfunction

  function automatic void aw_handshake();
    write_burst burst;
    int outstanding;
    if (aw_shown == null)
      aw_show();
    burst = aw_shown;
    aw_shown = null;
    burst.accepted = 1'b1;
    last_aw_edge[burst.address] = edge_count;
    spill_bursts_total++;
    if (burst.beats == 16)
      spill_wait_response(burst);
    outstanding = b_queue.size();
    foreach (aw_queue[index])
      if (aw_queue[index].accepted)
        outstanding++;
    if (outstanding > MOST_OUTSTANDING)
      flag_error("more than four spill bursts wait for B");
  endfunction

  function automatic void ar_handshake();
    read_burst burst;
    burst = new();
    burst.address = longint'(axi_araddr);
    burst.ready_edge = edge_count + longint'(axi_random.range(r_latency_min, r_latency_max));
    burst.beats = 0;
    burst.error_beats = '0;
    burst.early_last_beat = -1;
    burst.failed = 1'b0;
    burst.wait_write = refill_wait_write;
    burst.wait_until = edge_count + longint'(refill_wait_cycles);
    if (refill_wait_write) begin
      reads_held++;
      held_read_until = burst.wait_until;
    end
    if (axi_arlen != 8'd15 || axi_arsize != 3'd5 || axi_arburst != 2'd1)
      flag_error($sformatf("AR to %h with len %0d size %0d burst %0d", axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    if (refill_forbidden)
      flag_error($sformatf("refill AR to %h while every segment that the case hits is resident", axi_araddr));
    if (!core_in_reset && !address_in_region(axi_araddr))
      flag_error($sformatf("refill AR to %h, outside the 512-byte slots of the history region at %h", axi_araddr,
                           longint'(core_hist_base) << 9));
    if (inject_rresp_error) begin
      burst.error_beats = 16'h0820;
      inject_rresp_error = 1'b0;
    end
    if (inject_rlast_error) begin
      burst.early_last_beat = 7;
      inject_rlast_error = 1'b0;
    end
    r_queue.push_back(burst);
    refill_requests_total++;
    last_ar_edge = edge_count;
    if (core_in_reset)
      drain_r_owed++;
    if (r_queue.size() > MOST_OUTSTANDING)
      flag_error("more than four refill bursts wait for R");
  endfunction

  function automatic void remember_axi();
    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_awaddr = axi_awaddr;
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_wdata = axi_wdata;
    previous_wstrb = axi_wstrb;
    previous_wlast = axi_wlast;
    previous_arvalid = axi_arvalid;
    previous_arready = axi_arready;
    previous_araddr = axi_araddr;
  endfunction

  function automatic void axi_step();
    // address bits below the 512-byte slot, valid or not
    if (edge_count >= reset_acted_edge && !low_address_reported
        && (axi_awaddr[8:0] != 0 || axi_araddr[8:0] != 0)) begin
      flag_error($sformatf("axi_awaddr[8:0] is %h and axi_araddr[8:0] %h, both must be zero once reset has acted",
                           axi_awaddr[8:0], axi_araddr[8:0]));
      low_address_reported = 1'b1;
    end

    // nothing is judged before the power-up reset has acted
    if (reset_acted_edge == NEVER || (core_in_reset && system_reset)) begin
      if (reset_acted_edge != NEVER && edge_count > system_reset_edge + 4
          && (axi_awvalid || axi_wvalid || axi_arvalid))
        flag_error("an AXI valid output is high during the system reset");
      axi_fabric_reset();
      next_awready = 1'b0;
      next_wready = 1'b0;
      next_arready = 1'b0;
      remember_axi();
      return;
    end

    // refill order
    if (axi_arvalid && !(previous_arvalid && !previous_arready))
      refill_order_check(axi_araddr);

    // responses, which count only outside a drain, one error for each B and for each refill burst
    if (axi_bvalid && axi_bready) begin
      void'(b_queue.pop_front());
      b_presenting = 1'b0;
      if (drain_b_owed > 0) begin
        drain_b_owed--;
        drain_end_edge = edge_count;
      end else if (core_active()) begin
        spills_counted++;
        if (axi_bresp != 0)
          axi_errors_counted++;
      end
    end
    // the master leaves its own reset a few cycles after the drain takes the last response owed
    if (core_active() && edge_count > take_from_edge && drain_b_owed + drain_r_owed == 0
        && edge_count > drain_end_edge + 4 && !axi_bready && !bready_reported) begin
      flag_error("axi_bready is low while the master is out of reset");
      bready_reported = 1'b1;
    end
    if (axi_rvalid && axi_rready) begin
      read_burst burst;
      burst = r_queue[0];
      r_presenting = 1'b0;
      if (axi_rresp != 0 || axi_rlast != (burst.beats == 15))
        burst.failed = 1'b1;
      burst.beats++;
      if (burst.beats == 16) begin
        void'(r_queue.pop_front());
        refill_bursts_total++;
        refill_done_edge[burst.address] = edge_count;
        if (r_bursts_allowed > 0)
          r_bursts_allowed--;
        if (drain_r_owed > 0) begin
          drain_r_owed--;
          drain_end_edge = edge_count;
        end else if (core_active()) begin
          refills_counted++;
          if (burst.failed)
            axi_errors_counted++;
        end
      end
    end

    // write address shown
    if (axi_awvalid && !(previous_awvalid && !previous_awready)) begin
      if (!core_in_reset)
        spill_order_check(axi_awaddr);
      aw_show();
    end

    // write data, which may come before its AW is accepted but never before the cycle after its AW is valid
    if (axi_wvalid && !early_w_reported) begin
      if (aw_queue.size() == 0) begin
        flag_error("axi_wvalid is high with no AW of its burst shown");
        early_w_reported = 1'b1;
      end else if (aw_queue[0].beats == 0 && aw_queue[0].shown_edge >= edge_count) begin
        flag_error($sformatf("the first W beat of the burst to %h is in the cycle in which its AW becomes valid",
                             aw_queue[0].address));
        early_w_reported = 1'b1;
      end
    end
    if (previous_wvalid && !previous_wready
        && (!axi_wvalid || axi_wdata != previous_wdata || axi_wstrb != previous_wstrb || axi_wlast != previous_wlast))
      flag_error("the W channel changed while it waited for axi_wready");
    if (axi_wvalid && axi_wready && aw_queue.size() > 0)
      w_handshake();

    // write address handshake, held through a drain as well
    if (previous_awvalid && !previous_awready && (!axi_awvalid || axi_awaddr != previous_awaddr))
      flag_error("the AW channel changed while it waited for axi_awready");
    if (core_in_reset && edge_count > reset_fall_edge + 3 && axi_awvalid && !previous_awvalid)
      flag_error($sformatf("new AW to %h while rst_n is asserted", axi_awaddr));
    if (axi_awvalid && axi_awready)
      aw_handshake();

    // read address
    if (!core_in_reset && previous_arvalid && !previous_arready && (!axi_arvalid || axi_araddr != previous_araddr))
      flag_error("the AR channel changed while it waited for axi_arready");
    if (core_in_reset && edge_count > reset_fall_edge + 3 && axi_arvalid && !previous_arvalid)
      flag_error($sformatf("new AR to %h while rst_n is asserted", axi_araddr));

    // the master resets only once the drain has taken every response owed for bursts sent before it
    if (edge_count > reset_fall_edge + 3 && drain_b_owed + drain_r_owed > 0
        && ((axi_awvalid && !previous_awvalid) || (axi_arvalid && !previous_arvalid)))
      flag_error($sformatf("new address while the drain still owes %0d B and %0d R bursts", drain_b_owed, drain_r_owed));
    if (axi_arvalid && axi_arready)
      ar_handshake();

    if (axi_awvalid && !axi_awready) begin
      if (!aw_waiting) begin
        aw_waiting = 1'b1;
        aw_waiting_edge = edge_count;
        aw_waiting_address = axi_awaddr;
      end
    end else begin
      aw_waiting = 1'b0;
    end

    // next cycle
    next_awready = ready_choice(0) && !aw_hold;
    next_wready = ready_choice(1) && aw_queue.size() > 0;
    next_wready = (next_wready || wready_held) && !w_hold;
    if (aw_queue.size() > 0 && w_stall_after >= 0 && aw_queue[0].beats >= w_stall_after)
      next_wready = 1'b0;
    next_arready = ready_choice(2) && !ar_hold;
    if (!b_presenting && b_queue.size() > 0 && b_queue[0].ready_edge <= edge_count && !b_hold) begin
      b_presenting = 1'b1;
      b_present_response = inject_bresp_error ? 2'b10 : 2'b00;
      inject_bresp_error = 1'b0;
    end
    if (!r_presenting && r_queue.size() > 0 && r_queue[0].ready_edge <= edge_count && !r_hold
        && !(r_stall_after >= 0 && r_queue[0].beats >= r_stall_after) && r_bursts_allowed != 0
        && !(r_queue[0].wait_write && r_queue[0].wait_until > edge_count)
        && !axi_random.chance(r_gap_percent)) begin
      read_burst burst;
      burst = r_queue[0];
      r_presenting = 1'b1;
      r_present_data = memory_read((burst.address >> 5) + longint'(burst.beats));
      r_present_last = burst.beats == 15 || burst.beats == burst.early_last_beat;
      r_present_response = burst.error_beats[burst.beats] ? 2'b10 : 2'b00;
    end
    remember_axi();
  endfunction

  // a slave that can raise axi_awready only in a cycle in which axi_wvalid is high
  assign axi_awready = awready_level && (!awready_with_wvalid || axi_wvalid);

  function automatic bit axi_quiet();
    return aw_queue.size() == 0 && b_queue.size() == 0 && r_queue.size() == 0 && !axi_awvalid && !axi_arvalid
           && !axi_wvalid;
  endfunction

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    track_core_reset();
    ingress_step();
    egress_step();
    axi_step();
    drive_stimulus();
    s_axis_tvalid <= driven_beat.valid;
    s_axis_tdata <= driven_beat.data;
    s_axis_tid <= driven_beat.peer;
    awready_level <= next_awready;
    axi_wready <= next_wready;
    axi_arready <= next_arready;
    axi_bvalid <= b_presenting;
    axi_bresp <= b_presenting ? b_present_response : 2'b00;
    axi_rvalid <= r_presenting;
    axi_rdata <= r_presenting ? r_present_data : '0;
    axi_rlast <= r_presenting && r_present_last;
    axi_rresp <= r_presenting ? r_present_response : 2'b00;
    if (edge_count > watchdog_limit) begin
      $display("BENCH FAIL watchdog: the run passed %0d cycles", watchdog_limit);
      $finish;
    end
  end

  // register port
  function automatic void register_model_reset();
    register_hist_base = '0;
    register_window_log2 = 5'd4;
    register_config_stable = 1'b1;
    qualifier_expected = 1'b0;
  endfunction

  function automatic void register_model_write(bit [15:0] address, bit [31:0] data);
    if ((address & 16'hfffc) == ADDRESS_HIST_BASE) begin
      register_hist_base = data[30:0];
      register_config_stable = 1'b0;
    end
    if ((address & 16'hfffc) == ADDRESS_WINDOW_LOG2) begin
      register_window_log2 = data > 32'd16 ? 5'd16 : data[4:0];
      register_config_stable = 1'b0;
    end
  endfunction

  function automatic register_request_t background_request();
    register_request_t request;
    int choice;
    choice = status_watch ? 4 : register_random.below(4);
    request.write = 1'b0;
    request.data = '0;
    request.id = 0;
    request.check = 1'b1;
    request.mask = '1;
    case (choice)
      0: begin
        request.address = ADDRESS_ID | 16'(register_random.below(4));
        request.expected = BLOCK_ID;
      end
      1: begin
        request.address = ADDRESS_HIST_BASE;
        request.expected = {1'b0, register_hist_base};
        request.check = register_config_stable;
      end
      2: begin
        request.address = ADDRESS_WINDOW_LOG2;
        request.expected = {27'd0, register_window_log2};
        request.check = register_config_stable;
      end
      3: begin
        request.address = ADDRESS_SNAPSHOT;
        request.expected = '0;
      end
      default: begin
        request.address = ADDRESS_STATUS;
        request.check = 1'b0;
      end
    endcase
    return request;
  endfunction

  function automatic void register_issue(register_request_t request);
    register_current = request;
    register_busy = 1'b1;
    register_raise_edge = rclk_edge;
    if (rclk_edge == register_release_edge + 1)
      register_first_cycle_id = request.id;
    next_req = 1'b1;
    next_we = request.write;
    next_addr = request.address;
    next_wdata = request.data;
  endfunction

  function automatic void register_step();
    if (!rrst_n) begin
      if (!register_in_reset) begin
        register_in_reset = 1'b1;
        register_fall_edge = rclk_edge;
        if (register_busy && register_current.id != 0)
          register_results[register_current.id] = 32'hdead_0000;
        register_busy = 1'b0;
        register_model_reset();
      end
      register_release_edge = NEVER;
      if (rclk_edge >= register_fall_edge + 3 && reg_ack)
        flag_error("reg_ack is high while rrst_n is asserted");
      next_req = 1'b0;
      return;
    end
    if (register_in_reset) begin
      register_in_reset = 1'b0;
      register_release_edge = rclk_edge;
    end
    // the qualifier is low during rrst_n and rises four cycles after it
    if (rclk_edge == register_release_edge + 4)
      qualifier_expected = 1'b1;
    if (reg_ack) begin
      if (!register_busy) begin
        flag_error("reg_ack without a request");
      end else begin
        if (rclk_edge < register_raise_edge + 2)
          flag_error("reg_ack in the cycle in which reg_req rose");
        if (register_current.write) begin
          if (reg_rdata != 0)
            flag_error($sformatf("reg_rdata %h on the acknowledge of a write", reg_rdata));
          register_model_write(register_current.address, register_current.data);
        end else if (register_current.check
                     && (reg_rdata & register_current.mask) != (register_current.expected & register_current.mask)) begin
          flag_error($sformatf("register %h reads %h, expected %h under mask %h", register_current.address, reg_rdata,
                               register_current.expected, register_current.mask));
        end
        if (register_current.id != 0)
          register_results[register_current.id] = reg_rdata;
        if (status_watch && !register_current.write && (register_current.address & 16'hfffc) == ADDRESS_STATUS) begin
          status_read_edge.push_back(edge_count);
          status_read_bit.push_back(reg_rdata[0]);
        end
        register_busy = 1'b0;
      end
      if (last_ack_edge == rclk_edge - 1)
        flag_error("reg_ack is high in two cycles in a row");
      last_ack_edge = rclk_edge;
    end
    if (register_busy && rclk_edge > register_raise_edge + 100) begin
      flag_error($sformatf("no reg_ack for the request to %h", register_current.address));
      if (register_current.id != 0)
        register_results[register_current.id] = 32'hdead_0000;
      register_busy = 1'b0;
    end
    if (!register_busy && rclk_edge >= register_release_edge + 1) begin
      if (register_queue.size() > 0)
        register_issue(register_queue.pop_front());
      else if (background_reads)
        register_issue(background_request());
      else
        next_req = 1'b0;
    end
  endfunction

  always @(posedge rclk) begin
    rclk_edge = rclk_edge + 1;
    register_step();
    reg_req <= next_req;
    reg_we <= next_we;
    reg_addr <= next_addr;
    reg_wdata <= next_wdata;
  end

  task automatic register_transfer(bit write, bit [15:0] address, bit [31:0] data, bit check, bit [31:0] expected,
                                   bit [31:0] mask, output bit [31:0] value);
    register_request_t request;
    int id;
    id = register_next_id;
    register_next_id++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.id = id;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    register_queue.push_back(request);
    while (!register_results.exists(id))
      @(posedge rclk);
    value = register_results[id];
    register_results.delete(id);
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] ignored;
    register_transfer(1'b1, address, data, 1'b0, '0, '0, ignored);
  endtask

  task automatic register_read(bit [15:0] address, output bit [31:0] value);
    register_transfer(1'b0, address, '0, 1'b0, '0, '0, value);
  endtask

  task automatic register_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] ignored;
    register_transfer(1'b0, address, '0, 1'b1, expected, mask, ignored);
  endtask

  task automatic wait_qualifier();
    bit [31:0] status;
    int polls;
    polls = 0;
    repeat (2) @(posedge rclk);
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (!status[2] && polls < 40);
    if (!status[2])
      flag_error("STATUS bit 2 did not rise after a configuration write");
    repeat (2) @(posedge rclk);
    qualifier_expected = 1'b1;
    register_config_stable = 1'b1;
  endtask

  task automatic take_snapshot();
    bit [31:0] status;
    int polls;
    polls = 0;
    register_write(ADDRESS_SNAPSHOT, 32'h1);
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[3] && polls < 100);
    if (status[3])
      flag_error("STATUS bit 3 stayed high after a snapshot");
  endtask

  // a snapshot write and status reads, queued so that each request follows the previous acknowledge
  task automatic snapshot_polls(int writes, int polls, output bit [31:0] status [$]);
    int ids [$];
    for (int index = 0; index < writes + polls; index++) begin
      register_request_t request;
      request.write = index < writes;
      request.address = index < writes ? ADDRESS_SNAPSHOT : ADDRESS_STATUS;
      request.data = 32'h1;
      request.id = register_next_id;
      request.check = 1'b0;
      request.expected = '0;
      request.mask = '0;
      register_next_id++;
      ids.push_back(request.id);
      register_queue.push_back(request);
    end
    status.delete();
    foreach (ids[index]) begin
      while (!register_results.exists(ids[index]))
        @(posedge rclk);
      if (index >= writes)
        status.push_back(register_results[ids[index]]);
      register_results.delete(ids[index]);
    end
  endtask

  task automatic expect_counters(longint chunks, longint new_chunks, longint references, longint literals, longint parked,
                                 longint spills, longint refills, longint errors);
    register_expect(ADDRESS_CHUNKS, 32'(chunks));
    register_expect(ADDRESS_NEW, 32'(new_chunks));
    register_expect(ADDRESS_REFERENCES, 32'(references));
    register_expect(ADDRESS_LITERALS, 32'(literals));
    register_expect(ADDRESS_PARKED, 32'(parked));
    register_expect(ADDRESS_SPILLS, 32'(spills));
    register_expect(ADDRESS_REFILLS, 32'(refills));
    register_expect(ADDRESS_AXI_ERRORS, 32'(errors));
  endtask

  task automatic wait_register_idle();
    while (register_busy || register_queue.size() > 0)
      @(posedge rclk);
  endtask

  // resets
  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic core_reset_pulse(int cycles);
    assert_core_reset();
    repeat (cycles) @(negedge clk);
    release_core_reset();
  endtask

  task automatic system_reset_pulse(int cycles);
    @(negedge clk);
    rrst_n = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rrst_n = 1'b1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  task automatic register_reset_pulse(int cycles);
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (cycles) @(negedge rclk);
    rrst_n = 1'b1;
  endtask

  // the block cannot see when the two resets fell at power-up, so it takes them as the system reset only after
  // they have been held together for more than 128 cycles
  task automatic power_up();
    rst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (POWER_UP_CYCLES) @(negedge clk);
    rrst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_stimulus_done();
    while (stimulus_queue.size() > 0)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_marker(int id);
    while (!marker_edge.exists(id))
      @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_stimulus_done();
    wait_cycles(DELAY + 40);
  endtask

  task automatic wait_axi_quiet(int limit);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < limit) begin
      @(posedge clk);
      waited++;
      quiet = axi_quiet() ? quiet + 1 : 0;
    end
    if (quiet < 16)
      flag_error($sformatf("the AXI port did not go quiet in %0d cycles (%0d AW, %0d B, %0d R owed)", limit,
                           aw_queue.size(), b_queue.size(), r_queue.size()));
  endtask

  task automatic axi_normal();
    ready_style = 0;
    ready_percent = 100;
    aw_hold = 1'b0;
    w_hold = 1'b0;
    ar_hold = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    w_stall_after = -1;
    r_stall_after = -1;
    r_bursts_allowed = -1;
    b_latency_min = 2;
    b_latency_max = 10;
    r_latency_min = 4;
    r_latency_max = 20;
    r_gap_percent = 0;
    refill_wait_write = 1'b0;
  endtask

  // stimulus builder
  function automatic byte unsigned random_byte();
    return byte'(stimulus_random.below(256));
  endfunction

  function automatic byte_queue_t slice(byte_queue_t bytes, int first, int count);
    byte_queue_t part;
    for (int index = first; index < first + count; index++)
      part.push_back(bytes[index]);
    return part;
  endfunction

  function automatic byte_queue_t natural_chunk();
    byte_queue_t bytes;
    bit [31:0] hash;
    bit cut;
    hash = '0;
    cut = 1'b0;
    while (!cut) begin
      byte unsigned value;
      value = random_byte();
      bytes.push_back(value);
      hash = (hash << 1) + gear[value];
      cut = (bytes.size() >= MINIMUM_CHUNK && hash[31:20] < CUT_LIMIT) || bytes.size() == MAXIMUM_CHUNK;
    end
    return bytes;
  endfunction

  // random bytes with no content cut before length, and one at length when cut_at_end is set
  function automatic byte_queue_t shaped_bytes(int length, bit cut_at_end);
    byte_queue_t bytes;
    bit [31:0] hash_after [MAXIMUM_CHUNK + 1];
    int position;
    for (int index = 0; index < length; index++)
      bytes.push_back(random_byte());
    hash_after[0] = '0;
    position = 0;
    while (position < length) begin
      bit [31:0] hash;
      bit cut;
      bit last;
      hash = (hash_after[position] << 1) + gear[bytes[position]];
      cut = position + 1 >= MINIMUM_CHUNK && hash[31:20] < CUT_LIMIT;
      last = position + 1 == length;
      if (cut && (!last || !cut_at_end)) begin
        bytes[position] = random_byte();
      end else if (last && cut_at_end && !cut && length < MAXIMUM_CHUNK) begin
        int found;
        found = -1;
        for (int value = 0; value < 256 && found < 0; value++) begin
          bit [31:0] trial;
          trial = (hash_after[position] << 1) + gear[value];
          if (trial[31:20] < CUT_LIMIT)
            found = value;
        end
        if (found >= 0) begin
          bytes[position] = byte'(found);
        end else begin
          bytes[position - 1] = random_byte();
          position = position - 1;
        end
      end else begin
        hash_after[position + 1] = hash;
        position = position + 1;
      end
    end
    return bytes;
  endfunction

  function automatic byte_queue_t sized_chunk(int length);
    return shaped_bytes(length, 1'b1);
  endfunction

  function automatic byte_queue_t uncut_bytes(int length);
    return shaped_bytes(length, 1'b0);
  endfunction

  function automatic byte_queue_t ff_zero_chunk(int length);
    byte_queue_t bytes;
    for (int index = 0; index < length; index++)
      bytes.push_back(index < 4 ? 8'hff : 8'h00);
    return bytes;
  endfunction

  function automatic block_queue_t fresh_chunks(int count, int shortest, int longest);
    block_queue_t blocks;
    for (int index = 0; index < count; index++) begin
      byte_block block;
      block = new();
      block.bytes = sized_chunk(stimulus_random.range(shortest, longest));
      blocks.push_back(block);
    end
    return blocks;
  endfunction

  function automatic void plan_reset();
    foreach (planned_set_load[index])
      planned_set_load[index] = 0;
  endfunction

  function automatic void build_tag(int kind, int length, int probe);
    build_tag_offset.push_back(build_bytes.size());
    build_tag_kind.push_back(kind);
    build_tag_length.push_back(length);
    build_tag_probe.push_back(probe);
  endfunction

  function automatic void build_raw(byte_queue_t bytes);
    foreach (bytes[index])
      build_bytes.push_back(bytes[index]);
  endfunction

  function automatic void build_chunk(byte_queue_t bytes, int kind);
    build_tag(kind, bytes.size(), 0);
    build_raw(bytes);
  endfunction

  // a new chunk counts toward its index set, and a later reference is required only while the set has not overflowed
  function automatic void plan_insert(byte_queue_t bytes);
    bit [63:0] fingerprint;
    fingerprint = fingerprint_of(bytes);
    planned_set_load[fingerprint[8:0]]++;
  endfunction

  function automatic void build_new(byte_queue_t bytes);
    plan_insert(bytes);
    build_chunk(bytes, KIND_NEW);
  endfunction

  function automatic void build_reference(byte_queue_t bytes);
    bit [63:0] fingerprint;
    fingerprint = fingerprint_of(bytes);
    build_chunk(bytes, planned_set_load[fingerprint[8:0]] <= 4 ? KIND_REFERENCE : KIND_ANY);
  endfunction

  function automatic void build_split(byte_queue_t bytes, int kind, int split, int gap, int probe);
    bit [63:0] fingerprint;
    fingerprint = fingerprint_of(bytes);
    if (kind == KIND_NEW)
      planned_set_load[fingerprint[8:0]]++;
    if (kind == KIND_REFERENCE && planned_set_load[fingerprint[8:0]] > 4)
      kind = KIND_ANY;
    build_tag(kind, bytes.size(), probe);
    build_raw(slice(bytes, 0, split));
    build_gap(gap);
    build_raw(slice(bytes, split, bytes.size() - split));
  endfunction

  function automatic void build_gap(int cycles);
    if (build_bytes.size() % 8 != 0)
      flag_error("bench stimulus: a gap inside a beat");
    build_gap_offset.push_back(build_bytes.size());
    build_gap_cycles.push_back(cycles);
  endfunction

  function automatic void build_marker(int id);
    build_marker_offset.push_back(build_bytes.size());
    build_marker_id.push_back(id);
  endfunction

  function automatic void stimulus_idle(int cycles);
    for (int index = 0; index < cycles; index++) begin
      stimulus_beat_t beat;
      beat = idle_beat();
      if (idle_junk) begin
        beat.data = {stimulus_random.next()};
        beat.peer = 4'(stimulus_random.below(16));
      end
      stimulus_queue.push_back(beat);
    end
  endfunction

  function automatic int build_flush(int peer);
    int beats;
    int tag_index;
    int marker_index;
    int gap_index;
    tag_index = 0;
    marker_index = 0;
    gap_index = 0;
    while (build_bytes.size() % 8 != 0)
      build_bytes.push_back(random_byte());
    beats = build_bytes.size() / 8;
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      stimulus_beat_t beat;
      while (gap_index < build_gap_offset.size() && build_gap_offset[gap_index] <= 8 * beat_index) begin
        stimulus_idle(build_gap_cycles[gap_index]);
        gap_index++;
      end
      beat = idle_beat();
      beat.valid = 1'b1;
      beat.peer = 4'(peer);
      for (int lane = 0; lane < 8; lane++)
        beat.data[8 * lane +: 8] = build_bytes[8 * beat_index + lane];
      while (tag_index < build_tag_offset.size() && build_tag_offset[tag_index] < 8 * beat_index + 8) begin
        if (beat.tag_lane >= 0)
          flag_error("bench stimulus: two chunk starts planned in one beat");
        beat.tag_lane = build_tag_offset[tag_index] % 8;
        beat.tag_kind = build_tag_kind[tag_index];
        beat.tag_length = build_tag_length[tag_index];
        beat.tag_probe = build_tag_probe[tag_index];
        tag_index++;
      end
      while (marker_index < build_marker_offset.size() && build_marker_offset[marker_index] < 8 * beat_index + 8) begin
        beat.marker = build_marker_id[marker_index];
        marker_index++;
      end
      stimulus_queue.push_back(beat);
    end
    while (gap_index < build_gap_offset.size()) begin
      stimulus_idle(build_gap_cycles[gap_index]);
      gap_index++;
    end
    if (tag_index < build_tag_offset.size() || marker_index < build_marker_offset.size())
      flag_error("bench stimulus: a chunk tag or marker lies past the last beat");
    build_bytes.delete();
    build_tag_offset.delete();
    build_tag_kind.delete();
    build_tag_length.delete();
    build_tag_probe.delete();
    build_marker_offset.delete();
    build_marker_id.delete();
    build_gap_offset.delete();
    build_gap_cycles.delete();
    return beats;
  endfunction

  // one beat of another peer ends the chunk before it
  function automatic void separator(int peer);
    byte_queue_t bytes;
    for (int index = 0; index < 8; index++)
      bytes.push_back(random_byte());
    build_raw(bytes);
    void'(build_flush(peer));
  endfunction

  function automatic void flush_all(int peer);
    void'(build_flush(peer));
  endfunction

  function automatic void junk_traffic(int peer, int beats);
    int total;
    total = 0;
    while (total < beats) begin
      byte_queue_t bytes;
      bytes = natural_chunk();
      build_raw(bytes);
      total += bytes.size() / 8;
    end
    flush_all(peer);
  endfunction

  task automatic clear_stimulus();
    @(negedge clk);
    stimulus_queue.delete();
  endtask

  task automatic throttle();
    while (stimulus_queue.size() > 3000)
      @(posedge clk);
  endtask

  // runs
  task automatic test_workload();
    byte_block history_chunks [3][$];
    int total_beats;
    int last_peer;
    int gaps [$];
    longint window_start;
    int latency;
    int newest_new;
    int oldest_literal;
    real bytes_per_cycle;
    watchdog_limit = edge_count + 40000;
    ready_percent = 80;
    b_latency_min = 6;
    b_latency_max = 40;
    r_latency_min = 12;
    r_latency_max = 60;
    r_gap_percent = 15;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);

    // sustained stream of new data, repeats of recent and closed segments, and other peers' chunks
    total_beats = 0;
    last_peer = -1;
    window_marker = 1;
    build_marker(1);
    while (total_beats < WORKLOAD_BEATS) begin
      int peer;
      int target;
      peer = stimulus_random.below(3);
      if (peer == last_peer)
        peer = (peer + 1) % 3;
      target = stimulus_random.range(512, 3072);
      while (build_bytes.size() < target) begin
        int choice;
        int size;
        byte_block block;
        choice = stimulus_random.below(100);
        size = history_chunks[peer].size();
        if (choice < 50 || size < 8) begin
          block = new();
          block.bytes = natural_chunk();
          history_chunks[peer].push_back(block);
        end else if (choice < 68 || size <= 64) begin
          block = history_chunks[peer][size - 1 - stimulus_random.below(size < 64 ? size : 64)];
        end else if (choice < 90) begin
          block = history_chunks[peer][stimulus_random.below(size - 64)];
        end else begin
          int other;
          other = (peer + 1 + stimulus_random.below(2)) % 3;
          if (history_chunks[other].size() > 0) begin
            block = history_chunks[other][stimulus_random.below(history_chunks[other].size())];
          end else begin
            block = new();
            block.bytes = natural_chunk();
          end
        end
        build_chunk(block.bytes, KIND_ANY);
      end
      total_beats += build_flush(peer);
      last_peer = peer;
      throttle();
    end
    wait_marker(1);
    window_start = marker_edge[1];
    statistics_to_edge = window_start + total_beats - 1;
    measure_to_edge = window_start + DELAY + total_beats - 1;

    // insert cutoff probes, the last two with a held refill that lands as the probe ends
    gaps = '{1001, 1002, 1003, 1004, 1005, 1003, 1004};
    foreach (gaps[index]) begin
      bit contention;
      contention = index >= 5;
      if (contention) begin
        r_hold = 1'b1;
        build_chunk(history_chunks[0][stimulus_random.below(history_chunks[0].size() - 64)].bytes, KIND_ANY);
        flush_all(0);
        separator(13);
      end
      build_split(sized_chunk(128), gaps[index] <= INSERT_CUTOFF ? KIND_NEW : KIND_LITERAL, 64, gaps[index] - 15,
                  gaps[index]);
      if (contention)
        build_marker(100 + index);
      build_chunk(sized_chunk(64), KIND_ANY);
      flush_all(15);
      separator(14);
      if (contention) begin
        wait_marker(100 + index);
        r_hold = 1'b0;
      end
    end
    wait_drained();
    wait_axi_quiet(4000);

    // figures
    bytes_per_cycle = 8.0 * real'(measure_beats) / real'(measure_to_edge - measure_from_edge + 1);
    newest_new = 0;
    oldest_literal = 0;
    foreach (probe_gap[index]) begin
      if (probe_kind[index] == KIND_NEW && probe_gap[index] > newest_new)
        newest_new = probe_gap[index];
      if (probe_kind[index] != KIND_NEW && (oldest_literal == 0 || probe_gap[index] < oldest_literal))
        oldest_literal = probe_gap[index];
    end
    latency = newest_new > 0 ? DECISION_DEADLINE - newest_new : DECISION_DEADLINE - 1000;
    if (probe_gap.size() != gaps.size())
      flag_error($sformatf("%0d of %0d cutoff probes reached the egress", probe_gap.size(), gaps.size()));
    if (count_new == 0 || count_reference == 0 || spill_bursts_total == 0 || refill_bursts_total == 0)
      flag_error($sformatf("the workload made %0d new, %0d references, %0d spills, %0d refills; each must be above zero",
                           count_new, count_reference, spill_bursts_total, refill_bursts_total));
    $display("workload: %0d new, %0d references, %0d literals of 64 bytes or more, %0d other literals", count_new,
             count_reference, count_literal_fingerprinted, count_literal_other);
    $display("workload: %0d spills, %0d refills, newest new probe %0d, oldest literal probe %0d", spill_bursts_total,
             refill_bursts_total, newest_new, oldest_literal);
    $display("FIGURE stream_bytes_per_cycle %.3f", bytes_per_cycle);
    $display("FIGURE stream_delay_cycles %0d", delay_errors == 0 ? DELAY : measured_delay);
    $display("FIGURE decision_latency_max %0d", latency);
    $display("FIGURE average_chunk_bytes %.1f", statistics_chunks > 0 ? real'(statistics_bytes) / real'(statistics_chunks) : 0.0);
  endtask

  task automatic test_reset_resend();
    block_queue_t sent;
    block_queue_t fresh;
    watchdog_limit = edge_count + 9000;
    wait_cycles(SWEEP_WAIT);

    // 48 new chunks, of which 18 to 47 are still in the delay line at the reset
    sent = fresh_chunks(48, 96, 136);
    foreach (sent[index]) begin
      if (index == 18)
        build_marker(10);
      build_new(sent[index].bytes);
    end
    flush_all(0);
    junk_traffic(2, 1500);
    wait_marker(10);
    while (edge_count < marker_edge[10] + DELAY - 14)
      @(posedge clk);
    assert_core_reset();
    repeat (40) @(negedge clk);
    release_core_reset();
    literal_window_from = take_from_edge;
    literal_window_to = take_from_edge + 240;

    // after the sweep, five new chunks and then resends that must not hit stale words
    wait_cycles(SWEEP_WAIT);
    clear_stimulus();
    plan_reset();
    fresh = fresh_chunks(5, 64, 100);
    foreach (fresh[index])
      build_new(fresh[index].bytes);
    for (int index = 18; index < 26; index++)
      build_new(sent[index].bytes);
    build_new(sent[2].bytes);
    build_reference(sent[18].bytes);
    flush_all(0);
    separator(1);
    wait_drained();

    // in scan mode the reset is taken from its pin, so the first beat after it is taken
    scan_mode = 1'b1;
    junk_traffic(3, 300);
    wait_cycles(100);
    core_reset_pulse(20);
    wait_stimulus_done();
    wait_drained();
    scan_mode = 1'b0;
  endtask

  task automatic axi_reset_case(int stall);
    block_queue_t first;
    block_queue_t second;
    block_queue_t third;
    int waited;
    bit reached;
    wait_cycles(SWEEP_WAIT);
    clear_stimulus();
    axi_normal();
    plan_reset();

    // a spilled segment, then a hit on it that refills
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(1);
    stimulus_idle(150);
    wait_stimulus_done();
    if (stall == STALL_AR)
      ar_hold = 1'b1;
    if (stall == STALL_R)
      r_stall_after = 5;
    if (stall == STALL_W || stall == STALL_SYSTEM || stall >= STALL_CORE_FIRST)
      r_hold = 1'b1;
    build_chunk(first[5].bytes, KIND_ANY);
    flush_all(1);
    separator(6);
    stimulus_idle(60);
    wait_stimulus_done();

    // a spill whose B is held, for the case of the design review
    if (stall == STALL_W || stall >= STALL_CORE_FIRST) begin
      b_hold = 1'b1;
      third = fresh_chunks(64, 64, 64);
      foreach (third[index])
        build_new(third[index].bytes);
      flush_all(3);
      stimulus_idle(100);
      wait_stimulus_done();
    end

    // the spill that the reset meets, with three W beats taken while its AW waits
    if (stall == STALL_AW) begin
      aw_hold = 1'b1;
      w_stall_after = 3;
    end
    if (stall == STALL_W || stall == STALL_SYSTEM)
      w_stall_after = 6;
    if (stall >= STALL_CORE_FIRST)
      w_stall_after = 5;
    if (stall == STALL_B)
      b_hold = 1'b1;
    second = fresh_chunks(64, 64, 64);
    foreach (second[index])
      build_new(second[index].bytes);
    flush_all(2);
    build_marker(50 + stall);
    junk_traffic(4, 2500);
    wait_marker(50 + stall);
    waited = 0;
    reached = 1'b0;
    while (!reached && waited < 4000) begin
      @(posedge clk);
      waited++;
      case (stall)
        STALL_AW: reached = aw_waiting;
        STALL_W: reached = aw_queue.size() > 0 && aw_queue[0].beats == 6 && r_queue.size() > 0 && b_queue.size() > 0;
        STALL_B: reached = b_queue.size() > 0 && b_queue[0].ready_edge < edge_count;
        STALL_AR: reached = axi_arvalid && ar_hold;
        STALL_R: reached = r_queue.size() > 0 && r_queue[0].beats == 5;
        STALL_CORE_FIRST, STALL_REGISTER_FIRST, STALL_CORE_AGAIN, STALL_REGISTER_AGAIN:
          reached = aw_queue.size() > 0 && aw_queue[0].accepted && aw_queue[0].beats == 5 && r_queue.size() > 0
                    && b_queue.size() > 0;
        default: reached = aw_queue.size() > 0 && aw_queue[0].beats == 6 && r_queue.size() > 0;
      endcase
    end
    if (!reached)
      flag_error($sformatf("bench: the stall of case %0d was never reached", stall));
    wait_cycles(3);
    if (stall == STALL_SYSTEM) begin
      system_reset_pulse(80);
      axi_normal();
    end else if (stall == STALL_CORE_FIRST) begin
      assert_core_reset();
      wait_cycles(axi_random.range(100, 200));
      register_reset_pulse(axi_random.range(3, 10));
      repeat (12) @(posedge rclk);
      release_core_reset();
      axi_normal();
      wait_axi_quiet(3000);
    end else if (stall == STALL_REGISTER_FIRST) begin
      @(negedge rclk);
      rrst_n = 1'b0;
      wait_cycles(axi_random.range(100, 200));
      core_reset_pulse(axi_random.range(8, 100));
      wait_cycles(20);
      @(negedge rclk);
      rrst_n = 1'b1;
      axi_normal();
      wait_axi_quiet(3000);
    end else if (stall == STALL_CORE_AGAIN) begin
      // rst_n asserted again within 16 cycles of its release, long after rrst_n fell
      @(negedge rclk);
      rrst_n = 1'b0;
      wait_cycles(axi_random.range(90, 200));
      assert_core_reset();
      wait_cycles(axi_random.range(8, 12));
      @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(axi_random.range(3, 10));
      assert_core_reset();
      wait_cycles(axi_random.range(8, 100));
      @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(axi_random.range(20, 100));
      @(negedge rclk);
      rrst_n = 1'b1;
      repeat (3) @(posedge clk);
      axi_normal();
      wait_axi_quiet(3000);
    end else if (stall == STALL_REGISTER_AGAIN) begin
      // rrst_n pulsed, then asserted again a few cycles after its release, long after rst_n fell
      assert_core_reset();
      wait_cycles(axi_random.range(100, 200));
      register_reset_pulse(3);
      wait_cycles(axi_random.range(2, 6));
      @(negedge clk);
      rrst_n = 1'b0;
      repeat (3) @(negedge rclk);
      rrst_n = 1'b1;
      repeat (12) @(posedge rclk);
      release_core_reset();
      axi_normal();
      wait_axi_quiet(3000);
    end else begin
      assert_core_reset();
      wait_cycles(60);
      axi_normal();
      wait_axi_quiet(3000);
      wait_cycles(20);
      release_core_reset();
    end

    // after resets that overlap without acting as the system reset, the next spill is a whole burst of its segment
    if (stall >= STALL_CORE_FIRST) begin
      wait_cycles(SWEEP_WAIT);
      spill_after_resets(5, "the overlapping resets");
    end
  endtask

  // a new segment of the peer, closed and spilled, must reach the far end whole
  task automatic spill_after_resets(int peer, string name);
    clear_stimulus();
    plan_reset();
    new_segment(peer);
    separator(6);
    wait_drained();
    wait_axi_quiet(2000);
    if (spill_log.size() != 0 || segment_log.size() != 0)
      flag_error($sformatf("after %s %0d spills and %0d far-end segments are unmatched", name, spill_log.size(),
                           segment_log.size()));
  endtask

  // 64 new 64-byte chunks of the peer, which close its segment
  task automatic new_segment(int peer);
    block_queue_t blocks;
    blocks = fresh_chunks(64, 64, 64);
    foreach (blocks[index])
      build_new(blocks[index].bytes);
    flush_all(peer);
  endtask

  // a spill whose B is held, made from a fresh index
  task automatic held_response_spill(int peer);
    int waited;
    wait_cycles(SWEEP_WAIT);
    clear_stimulus();
    axi_normal();
    plan_reset();
    b_hold = 1'b1;
    new_segment(peer);
    stimulus_idle(100);
    wait_stimulus_done();
    waited = 0;
    while ((b_queue.size() == 0 || aw_queue.size() != 0) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (b_queue.size() != 1 || aw_queue.size() != 0)
      flag_error($sformatf("bench: %0d spills wait for W and %0d for B, one B was planned", aw_queue.size(),
                           b_queue.size()));
  endtask

  task automatic status_watch_start();
    status_read_edge.delete();
    status_read_bit.delete();
    status_watch = 1'b1;
    background_reads = 1'b1;
  endtask

  task automatic status_watch_stop();
    background_reads = 1'b0;
    wait_register_idle();
    status_watch = 1'b0;
  endtask

  // STATUS reads whose whole sampling span lies between the two edges must show bit 0 high
  function automatic int status_reads_high(longint from_edge, longint to_edge, string name);
    int checked;
    checked = 0;
    foreach (status_read_edge[index])
      if (status_read_edge[index] - STATUS_READ_SPAN >= from_edge && status_read_edge[index] <= to_edge) begin
        checked++;
        if (!status_read_bit[index])
          flag_error($sformatf("STATUS bit 0 reads 0 at cycle %0d, %s", status_read_edge[index], name));
      end
    return checked;
  endfunction

  task automatic wait_drain_done(int limit);
    int waited;
    waited = 0;
    while (drain_b_owed + drain_r_owed > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (drain_b_owed + drain_r_owed > 0)
      flag_error($sformatf("the drain still owes %0d B and %0d R bursts after %0d cycles", drain_b_owed, drain_r_owed,
                           limit));
  endtask

  // STATUS bit 0 stays high through the shortest rst_n, three cycles, while a B is held, and through a second
  // rst_n that falls from three cycles before to the edge that takes the last B of the drain before it
  task automatic status_drain_cases();
    longint first_fall;
    longint second_fall;
    longint last_response;
    longint release_edge;
    int checked;
    for (int trial = 0; trial < 2; trial++) begin
      held_response_spill(6);
      status_watch_start();
      wait_cycles(40 + 5 * trial);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      first_fall = reset_fall_edge;
      wait_cycles(150);
      b_hold = 1'b0;
      wait_drain_done(200);
      last_response = drain_end_edge;
      wait_cycles(100);
      status_watch_stop();
      checked = status_reads_high(first_fall + 3, last_response, "while the drain of a short rst_n waits for B");
      if (checked < 3)
        flag_error($sformatf("bench: %0d STATUS reads fell inside the drain of the short rst_n", checked));
    end

    for (int lead = 0; lead < 4; lead++) begin
      held_response_spill(7);
      status_watch_start();
      wait_cycles(40);
      assert_core_reset();
      wait_cycles(20);
      first_fall = reset_fall_edge;
      release_core_reset();
      wait_cycles(100 + lead);
      @(negedge clk);
      if (lead == 0) begin
        b_hold = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b0;
        repeat (lead - 1) @(negedge clk);
        b_hold = 1'b0;
      end
      wait_drain_done(100);
      second_fall = reset_fall_edge;
      last_response = drain_end_edge;
      if (last_response - second_fall != lead)
        flag_error($sformatf("bench: the last B was taken %0d cycles after rst_n fell, %0d were planned",
                             last_response - second_fall, lead));
      wait_cycles(40);
      release_core_reset();
      release_edge = take_from_edge - 2;
      wait_cycles(100);
      status_watch_stop();
      if (second_fall + 1 <= last_response)
        checked = status_reads_high(first_fall + 3, release_edge, "across a drain and the rst_n that follows it");
      else
        checked = status_reads_high(first_fall + 3, last_response, "during a drain after rst_n")
                  + status_reads_high(second_fall + 3, release_edge, "during the rst_n that follows a drain");
      if (checked < 3)
        flag_error($sformatf("bench: %0d STATUS reads fell inside the drain and the second rst_n", checked));
    end
    wait_axi_quiet(1000);
    register_expect(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0001);
  endtask

  // a B held across rst_n keeps the master draining after the core is released, while a new segment closes
  task automatic drain_after_release_case();
    block_queue_t second;
    longint spills_before;
    held_response_spill(1);
    spills_before = spill_bursts_total;
    core_reset_pulse(20);
    wait_cycles(SWEEP_WAIT);
    plan_reset();

    // the next segment closes during the drain, so its spill waits for the held B
    second = fresh_chunks(64, 64, 64);
    foreach (second[index])
      build_new(second[index].bytes);
    flush_all(2);
    separator(5);
    stimulus_idle(200);
    wait_stimulus_done();
    register_expect(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0001);
    if (spill_bursts_total != spills_before)
      flag_error("a spill AW was sent while the master drained");
    b_hold = 1'b0;
    wait_axi_quiet(2000);
    register_expect(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0001);

    // the spill made after the drain, then a refill of it
    build_reference(second[7].bytes);
    build_reference(second[40].bytes);
    flush_all(2);
    separator(5);
    wait_drained();
    wait_axi_quiet(2000);
  endtask

  // rst_n handed to rrst_n at one instant while a B is held, then rst_n asserted again within 15 cycles of the
  // fall of rrst_n with the fabric reset: the system reset clears the master, which then spills again
  task automatic reset_handoff_case();
    held_response_spill(3);
    wait_cycles(20);
    assert_core_reset();
    wait_cycles(axi_random.range(20, 40));
    @(negedge clk);
    rst_n = 1'b1;
    rrst_n = 1'b0;
    wait_cycles(axi_random.range(2, 12));
    assert_core_reset();
    wait_cycles(axi_random.range(100, 130));
    if (!system_reset)
      flag_error("bench: the handed-over resets are not taken as the system reset");
    b_hold = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (3) @(posedge clk);
    axi_normal();
    wait_cycles(SWEEP_WAIT);
    register_expect(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_0001);
    spill_after_resets(4, "the handed-over resets");
  endtask

  task automatic test_axi_reset();
    block_queue_t first;
    watchdog_limit = edge_count + 56000;
    for (int stall = STALL_AW; stall <= STALL_REGISTER_AGAIN; stall++)
      axi_reset_case(stall);
    drain_after_release_case();
    status_drain_cases();
    reset_handoff_case();

    // the master works after the resets
    wait_cycles(SWEEP_WAIT);
    clear_stimulus();
    plan_reset();
    ready_percent = 70;
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(1);
    stimulus_idle(200);
    for (int index = 0; index < 6; index++)
      build_reference(first[7 * index + 3].bytes);
    flush_all(1);
    separator(2);
  endtask

  task automatic test_two_peers();
    block_queue_t file;
    watchdog_limit = edge_count + 9000;
    ready_percent = 85;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    file = fresh_chunks(72, 64, 120);
    foreach (file[index])
      build_new(file[index].bytes);
    flush_all(3);
    foreach (file[index])
      build_new(file[index].bytes);
    flush_all(5);
    foreach (file[index])
      build_reference(file[index].bytes);
    flush_all(3);
    foreach (file[index])
      build_reference(file[index].bytes);
    flush_all(5);
    for (int index = 0; index < 12; index++) begin
      build_reference(file[5 * index].bytes);
      flush_all(3);
      build_reference(file[5 * index].bytes);
      flush_all(5);
    end
    separator(6);
  endtask

  task automatic test_cutoff();
    int lengths [3];
    watchdog_limit = edge_count + 26000;
    ready_percent = 70;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);

    // one probe a cycle of t1 - t0 across the cutoff, half of them with a provisional lookup in the gap
    for (int gap = INSERT_CUTOFF - 5; gap <= INSERT_CUTOFF + 6; gap++) begin
      build_split(sized_chunk(gap % 2 == 1 ? 125 : 128), gap <= INSERT_CUTOFF ? KIND_NEW : KIND_LITERAL,
                  gap % 3 == 0 ? 8 : 64, gap - 15, gap);
      build_new(sized_chunk(64));
      flush_all(6);
      separator(8);
      throttle();
    end

    // chunks that end after their start left, one past the age limit, must not take a position
    lengths = '{1100, 2131, 2948};
    foreach (lengths[index]) begin
      build_split(sized_chunk(256), KIND_LITERAL, 16, lengths[index] - 31, 0);
      build_new(sized_chunk(64));
      build_new(sized_chunk(72));
      flush_all(7);
      separator(8);
    end
  endtask

  task automatic test_config();
    block_queue_t first;
    block_queue_t second;
    block_queue_t third;
    block_queue_t fourth;
    int first_read;
    watchdog_limit = edge_count + 16000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);

    // written values reach the core at the next rst_n (base 0x123, a window of two segments)
    register_write(ADDRESS_HIST_BASE, 32'h8000_0123);
    register_write(ADDRESS_WINDOW_LOG2, 32'd20);
    wait_qualifier();
    register_expect(ADDRESS_HIST_BASE, 32'h0000_0123);
    register_expect(ADDRESS_WINDOW_LOG2, 32'd16);
    register_write(ADDRESS_WINDOW_LOG2, 32'd1);
    wait_qualifier();
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();

    // writes in traffic change the registers, not the core
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(2);
    separator(9);
    register_write(ADDRESS_HIST_BASE, 32'h0000_0456);
    register_write(ADDRESS_WINDOW_LOG2, 32'd3);
    wait_qualifier();
    register_expect(ADDRESS_HIST_BASE, 32'h0000_0456);
    register_expect(ADDRESS_WINDOW_LOG2, 32'd3);
    wait_stimulus_done();
    wait_cycles(100);

    // rrst_n alone in traffic, with a read in the first cycle after it
    second = fresh_chunks(64, 64, 64);
    foreach (second[index])
      build_new(second[index].bytes);
    flush_all(3);
    junk_traffic(4, 400);
    wait_cycles(200);
    background_reads = 1'b0;
    wait_register_idle();
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (5) @(negedge rclk);
    first_read = register_next_id;
    register_next_id++;
    register_queue.push_back('{1'b0, ADDRESS_ID, 32'd0, first_read, 1'b1, BLOCK_ID, 32'hffff_ffff});
    rrst_n = 1'b1;
    while (!register_results.exists(first_read))
      @(posedge rclk);
    if (register_first_cycle_id != first_read)
      flag_error("bench: the read was not raised in the first cycle after rrst_n");
    register_expect(ADDRESS_HIST_BASE, 32'd0);
    register_expect(ADDRESS_WINDOW_LOG2, 32'd4);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_0005);
    background_reads = 1'b1;
    wait_stimulus_done();
    wait_cycles(200);

    // the next rst_n takes the reset values that the registers now hold
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(2);
    separator(5);
    wait_stimulus_done();
    wait_cycles(200);

    // back to a window of two, then repeats inside and outside it
    register_write(ADDRESS_HIST_BASE, 32'h0000_0123);
    register_write(ADDRESS_WINDOW_LOG2, 32'd1);
    wait_qualifier();
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    first = fresh_chunks(64, 64, 64);
    second = fresh_chunks(64, 64, 64);
    third = fresh_chunks(10, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    foreach (second[index])
      build_new(second[index].bytes);
    foreach (third[index])
      build_new(third[index].bytes);
    flush_all(2);
    separator(5);
    stimulus_idle(100);
    build_new(first[3].bytes);
    build_reference(second[3].bytes);
    flush_all(2);
    separator(5);
    fourth = fresh_chunks(60, 64, 64);
    foreach (fourth[index])
      build_new(fourth[index].bytes);
    flush_all(2);
    separator(5);
    stimulus_idle(100);
    build_reference(third[7].bytes);
    build_new(second[8].bytes);
    flush_all(2);
    separator(5);
    wait_drained();

    // the system reset gives the reset values
    system_reset_pulse(80);
    register_expect(ADDRESS_HIST_BASE, 32'd0);
    register_expect(ADDRESS_WINDOW_LOG2, 32'd4);
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(2);
    separator(5);
  endtask

  // the slave holds axi_wready high and takes the AW only in a cycle with a W beat, so a master that waits for
  // axi_awready before its first W beat never spills
  task automatic write_first_case();
    block_queue_t first;
    longint spills_before;
    int waited;
    wready_held = 1'b1;
    awready_with_wvalid = 1'b1;
    spills_before = spills_counted;
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(0);
    separator(2);
    wait_stimulus_done();
    waited = 0;
    while (spills_counted == spills_before && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (spills_counted == spills_before)
      flag_error($sformatf("no spill completed in 2000 cycles while axi_awready rose only with axi_wvalid (%0d, %0d)",
                           axi_awvalid, axi_wvalid));
    wready_held = 1'b0;
    awready_with_wvalid = 1'b0;
    wait_axi_quiet(2000);

    // the spilled segment comes back whole
    build_reference(first[kept_chunk(first, 8, 40)].bytes);
    flush_all(0);
    separator(2);
    stimulus_idle(200);
    wait_stimulus_done();
    wait_axi_quiet(2000);
  endtask

  // the slave takes all 16 W beats of a spill and raises axi_awready only long after axi_wlast, while the next
  // segment closes, so the next spill's address waits behind the AW on the pins
  task automatic late_address_case();
    block_queue_t first;
    block_queue_t second;
    longint first_address;
    longint second_address;
    longint accepted_edge;
    first_address = segment_address(8, 20'd0);
    second_address = segment_address(9, 20'd0);
    aw_hold = 1'b1;
    first = fresh_chunks(64, 64, 64);
    second = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(8);
    foreach (second[index])
      build_new(second[index].bytes);
    flush_all(9);
    separator(10);
    wait_stimulus_done();
    wait_cycles(60);
    if (aw_shown == null || aw_shown.address != first_address || aw_shown.beats != 16 || aw_queue.size() != 0)
      flag_error($sformatf("bench: the spill to %h did not send its 16 W beats while its AW waited", first_address));
    aw_hold = 1'b0;
    wait_axi_quiet(2000);

    // both bursts accepted in order, the second as soon as the first is taken
    if (!last_aw_edge.exists(first_address) || !last_aw_edge.exists(second_address)) begin
      flag_error($sformatf("the spills to %h and %h were not both accepted", first_address, second_address));
    end else begin
      accepted_edge = last_aw_edge[first_address];
      if (last_aw_edge[second_address] <= accepted_edge)
        flag_error($sformatf("the spill AW to %h was accepted before the one to %h that waited on the pins",
                             second_address, first_address));
      else if (last_aw_edge[second_address] > accepted_edge + 2)
        flag_error($sformatf("bench: the spill to %h was not waiting behind the AW to %h", second_address,
                             first_address));
    end

    // both segments come back from DRAM whole
    build_reference(first[kept_chunk(first, 8, 40)].bytes);
    build_reference(first[kept_chunk(first, 41, 63)].bytes);
    flush_all(8);
    build_reference(second[kept_chunk(second, 8, 40)].bytes);
    build_reference(second[kept_chunk(second, 41, 63)].bytes);
    flush_all(9);
    separator(10);
    wait_drained();
    wait_axi_quiet(2000);
    if (spill_log.size() != 0 || segment_log.size() != 0)
      flag_error($sformatf("after the late AW %0d spills and %0d far-end segments are unmatched", spill_log.size(),
                           segment_log.size()));
  endtask

  task automatic test_ready();
    block_queue_t first;
    block_queue_t sent [2];
    watchdog_limit = edge_count + 40000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    write_first_case();
    late_address_case();

    // a refill waits for the B of its segment's spill
    b_hold = 1'b1;
    first = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(1);
    stimulus_idle(100);
    wait_stimulus_done();
    if (b_queue.size() != 1)
      flag_error($sformatf("bench: %0d spills wait for B, one was planned", b_queue.size()));
    build_reference(first[2].bytes);
    build_reference(first[9].bytes);
    build_reference(first[30].bytes);
    flush_all(1);
    separator(2);
    wait_stimulus_done();
    wait_cycles(250);
    b_hold = 1'b0;

    // ready on alternate cycles, sparse, in bursts, and low for long stretches with slow responses
    for (int style = 0; style < 4; style++) begin
      ready_style = style == 0 ? 1 : style == 1 ? 0 : style;
      ready_percent = 30;
      b_latency_min = 1;
      b_latency_max = style == 3 ? 300 : 60;
      r_latency_min = 1;
      r_latency_max = style == 3 ? 300 : 80;
      r_gap_percent = 40;
      for (int side = 0; side < 2; side++) begin
        block_queue_t blocks;
        blocks = fresh_chunks(64, 64, 64);
        foreach (blocks[index]) begin
          build_chunk(blocks[index].bytes, KIND_ANY);
          sent[side].push_back(blocks[index]);
        end
        flush_all(3 + side);
      end
      for (int side = 0; side < 2; side++) begin
        build_chunk(sent[side][stimulus_random.below(64)].bytes, KIND_ANY);
        build_chunk(sent[side][stimulus_random.below(sent[side].size())].bytes, KIND_ANY);
        flush_all(3 + side);
        separator(6);
      end
      throttle();
    end
    wait_drained();
    wait_axi_quiet(6000);
    axi_normal();

    // from a fresh index and empty resident slots
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    resident_slot_cases();
  endtask

  // a chunk of the list whose index set holds at most four inserts, so its entry is never replaced
  function automatic int kept_chunk(block_queue_t blocks, int first, int last);
    for (int index = first; index <= last; index++) begin
      bit [63:0] fingerprint;
      fingerprint = fingerprint_of(blocks[index].bytes);
      if (planned_set_load[fingerprint[8:0]] <= 4)
        return index;
    end
    flag_error("bench stimulus: every chunk of a segment lies in an overfull index set");
    return first;
  endfunction

  task automatic resident_slot_cases();
    block_queue_t chunks;
    byte_queue_t whole;
    int hits [18];
    int repeats [18];
    int order [$];
    int whole_kind;
    bit [63:0] whole_fingerprint;

    // eighteen closed segments, three for each of six peers, built round robin so that no insert meets a spill
    // segment 0 holds every prefix of one uncut run of 384 bytes from 64 bytes up, each ended by a peer change
    whole = uncut_bytes(384);
    for (int length = 64; length <= 384; length += 8) begin
      byte_block block;
      block = new();
      block.bytes = slice(whole, 0, length);
      chunks.push_back(block);
      build_new(block.bytes);
      flush_all(0);
      separator(15);
    end
    for (int segment = 0; segment < 18; segment++) begin
      while (chunks.size() < 64 * (segment + 1)) begin
        byte_block block;
        block = new();
        block.bytes = sized_chunk(64);
        chunks.push_back(block);
        build_new(block.bytes);
      end
      flush_all(segment % 6);
      throttle();
    end
    stimulus_idle(100);
    wait_stimulus_done();
    wait_axi_quiet(3000);
    foreach (hits[segment]) begin
      hits[segment] = kept_chunk(chunks, 64 * segment + 41, 64 * segment + 63);
      repeats[segment] = kept_chunk(chunks, hits[segment] + 1, 64 * segment + 63);
    end

    // three hits while axi_arready is low, so a refill address waits behind the one on the pins
    ar_hold = 1'b1;
    for (int segment = 1; segment <= 3; segment++) begin
      build_reference(chunks[hits[segment]].bytes);
      flush_all(segment % 6);
    end
    separator(15);
    wait_stimulus_done();
    wait_cycles(150);
    ar_hold = 1'b0;

    // one hit at a time, each refill landing before the next decision, until the sixteen slots are taken
    order = '{4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0};
    foreach (order[index]) begin
      build_reference(chunks[hits[order[index]]].bytes);
      flush_all(order[index] % 6);
      separator(15);
      stimulus_idle(120);
    end
    wait_stimulus_done();
    wait_axi_quiet(2000);

    // every one of them is still resident, so hits on them verify at once and read nothing from the fabric
    refill_forbidden = 1'b1;
    order = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0};
    foreach (order[index]) begin
      build_reference(chunks[repeats[order[index]]].bytes);
      flush_all(order[index] % 6);
    end
    separator(15);
    wait_stimulus_done();
    wait_cycles(60);
    refill_forbidden = 1'b0;

    // refills of two more segments stream while provisional lookups of the uncut run read the resident macros
    // every second cycle, so refill beats wait for the macros and axi_rready falls
    r_hold = 1'b1;
    r_latency_min = 1;
    r_latency_max = 2;
    build_reference(chunks[hits[16]].bytes);
    flush_all(4);
    build_reference(chunks[hits[17]].bytes);
    flush_all(5);
    separator(15);
    stimulus_idle(40);
    whole_fingerprint = fingerprint_of(whole);
    whole_kind = planned_set_load[whole_fingerprint[8:0]] <= 4 ? KIND_REFERENCE : KIND_ANY;
    build_tag(whole_kind, whole.size(), 0);
    for (int beat = 0; beat < whole.size() / 8; beat++) begin
      if (beat == 8)
        build_marker(70);
      build_raw(slice(whole, 8 * beat, 8));
      build_gap(1);
    end
    flush_all(0);
    separator(15);
    wait_marker(70);
    wait_cycles(6);
    r_hold = 1'b0;
    wait_stimulus_done();
    wait_cycles(200);
    axi_normal();

    // the two refilled segments are resident and hold what was spilled
    build_reference(chunks[repeats[16]].bytes);
    flush_all(4);
    build_reference(chunks[repeats[17]].bytes);
    flush_all(5);
    separator(15);
  endtask

  task automatic test_parks();
    block_queue_t sent [4];
    block_queue_t segments;
    longint joined_edge;
    longint requests_before;
    int refilled_hits;
    watchdog_limit = edge_count + 28000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    plan_reset();

    // a refill streams while lookups read the resident macros every eight cycles
    r_latency_min = 2;
    r_latency_max = 6;
    segments = fresh_chunks(128, 64, 64);
    foreach (segments[index])
      build_new(segments[index].bytes);
    flush_all(6);
    stimulus_idle(200);
    build_reference(segments[0].bytes);
    flush_all(6);
    separator(7);
    stimulus_idle(300);
    build_reference(segments[64 + 1].bytes);
    for (int index = 2; index < 40; index++)
      build_reference(segments[index].bytes);
    flush_all(6);
    separator(7);
    stimulus_idle(300);
    for (int index = 2; index < 20; index++)
      build_reference(segments[64 + index].bytes);
    flush_all(6);
    separator(7);
    wait_drained();
    axi_normal();

    // five closed segments for each of four peers, the last close with its spill held so inserts are refused
    for (int round = 0; round < 5; round++) begin
      for (int peer = 0; peer < 4; peer++) begin
        block_queue_t blocks;
        blocks = fresh_chunks(64, 64, 64);
        foreach (blocks[index]) begin
          plan_insert(blocks[index].bytes);
          build_chunk(blocks[index].bytes, round < 4 ? KIND_NEW : KIND_ANY);
          sent[peer].push_back(blocks[index]);
        end
        flush_all(peer);
      end
      throttle();
    end
    wait_stimulus_done();
    w_hold = 1'b1;
    for (int peer = 0; peer < 4; peer++) begin
      block_queue_t blocks;
      blocks = fresh_chunks(24, 64, 64);
      foreach (blocks[index]) begin
        plan_insert(blocks[index].bytes);
        build_chunk(blocks[index].bytes, KIND_ANY);
      end
      flush_all(peer);
    end
    stimulus_idle(100);
    wait_stimulus_done();
    w_hold = 1'b0;
    stimulus_idle(300);
    wait_stimulus_done();

    // a slot named by parked hits is not given to another refill: sixteen segments wait for their refills, hits
    // on twelve of them join, and once the data has landed hits on four new segments look for a slot
    r_bursts_allowed = 0;
    refill_done_edge.delete();
    requests_before = refill_requests_total;
    for (int segment = 0; segment < 4; segment++)
      for (int peer = 0; peer < 4; peer++) begin
        build_chunk(sent[peer][kept_chunk(sent[peer], 64 * segment + 1, 64 * segment + 9)].bytes, KIND_ANY);
        flush_all(peer);
      end
    wait_drained();
    joined_edge = edge_count;
    for (int segment = 0; segment < 3; segment++)
      for (int peer = 0; peer < 4; peer++) begin
        build_reference(sent[peer][kept_chunk(sent[peer], 64 * segment + 10, 64 * segment + 19)].bytes);
        flush_all(peer);
      end
    separator(5);
    wait_stimulus_done();
    wait_cycles(30);
    r_bursts_allowed = -1;
    wait_axi_quiet(3000);
    if (refill_requests_total - requests_before != 16)
      flag_error($sformatf("%0d refills for sixteen parked segments and twelve hits that join them",
                           refill_requests_total - requests_before));
    r_bursts_allowed = 0;
    for (int peer = 0; peer < 4; peer++) begin
      build_chunk(sent[peer][kept_chunk(sent[peer], 64 * 4 + 1, 64 * 4 + 9)].bytes, KIND_ANY);
      flush_all(peer);
    end

    // the joined segments are still resident
    for (int segment = 0; segment < 3; segment++)
      for (int peer = 0; peer < 4; peer++) begin
        byte_queue_t bytes;
        bytes = sent[peer][kept_chunk(sent[peer], 64 * segment + 20, 64 * segment + 63)].bytes;
        if (refill_done_edge.exists(far_segment_of(peer, bytes)))
          build_reference(bytes);
        else
          build_chunk(bytes, KIND_ANY);
        flush_all(peer);
      end
    separator(5);
    wait_stimulus_done();
    if (edge_count + 20 >= joined_edge + DELAY - 8)
      flag_error("bench: the hits on the joined segments came after the joined hits left");
    wait_drained();
    r_bursts_allowed = -1;
    wait_axi_quiet(3000);

    // sixteen parked hits on one segment and one on each of fifteen others, then only the first refill returns
    // while hits on four more segments look for a slot
    r_bursts_allowed = 0;
    for (int index = 0; index < 16; index++)
      build_reference(sent[0][index].bytes);
    flush_all(0);
    for (int segment = 0; segment < 4; segment++)
      for (int peer = 0; peer < 4; peer++)
        if (segment > 0 || peer > 0) begin
          build_chunk(sent[peer][64 * segment + 3].bytes, KIND_ANY);
          flush_all(peer);
        end
    stimulus_idle(200);
    build_marker(60);
    separator(5);
    stimulus_idle(10);
    for (int peer = 0; peer < 4; peer++) begin
      build_chunk(sent[peer][64 * 4 + 3].bytes, KIND_ANY);
      flush_all(peer);
      stimulus_idle(4);
    end
    separator(5);
    wait_marker(60);
    r_bursts_allowed = 1;
    wait_cycles(100);
    r_bursts_allowed = -1;

    // a run of hits on one segment while no refill data returns
    r_hold = 1'b1;
    for (int index = 0; index < 60; index++)
      build_chunk(sent[1][index].bytes, KIND_ANY);
    flush_all(1);
    separator(5);
    wait_stimulus_done();
    wait_cycles(DELAY + 100);
    r_hold = 1'b0;

    // the same hits once the refills have landed
    stimulus_idle(400);
    wait_stimulus_done();
    wait_axi_quiet(3000);
    refill_done_edge.delete();
    for (int segment = 0; segment < 5; segment++)
      for (int peer = 0; peer < 4; peer++) begin
        build_chunk(sent[peer][64 * segment + 3].bytes, KIND_ANY);
        flush_all(peer);
      end
    separator(5);

    // a parked hit whose refill lands long before its egress leaves as a reference
    wait_stimulus_done();
    wait_axi_quiet(1000);
    refilled_hits = expect_refilled(0, 3);
    wait_drained();
    if (refilled_hits == 0)
      flag_error("bench: no parked hit of the last case was refilled in time");
    parked_verify_cases();
    named_slot_case();
  endtask

  // expect a reference for every parked chunk of the peers whose refill has landed well before its egress
  function automatic int expect_refilled(int first_peer, int last_peer);
    int marked;
    marked = 0;
    foreach (egress_queue[index]) begin
      chunk_record chunk;
      longint address;
      chunk = egress_queue[index];
      if (chunk.end_kind == END_OPEN || chunk.length < MINIMUM_CHUNK || chunk.peer < first_peer
          || chunk.peer > last_peer)
        continue;
      address = far_segment_of(chunk.peer, chunk.bytes);
      if (address < 0 || !refill_done_edge.exists(address))
        continue;
      if (chunk.start_edge + DELAY - edge_count > 200 && planned_set_load[chunk.fingerprint[8:0]] <= 4) begin
        chunk.expect_kind = KIND_REFERENCE;
        marked++;
      end
    end
    return marked;
  endfunction

  task automatic wait_refill_request(longint requests_before);
    int waited;
    waited = 0;
    while (refill_requests_total == requests_before && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (refill_requests_total == requests_before)
      flag_error("no refill AR for a parked hit");
  endtask

  // a parked hit is verified once its refill lands, even when a lookup reads the open macros beside it
  task automatic parked_verify_cases();
    block_queue_t closed [6];
    block_queue_t open;
    int offsets [9];
    int hit;
    int verified;
    longint requests_before;
    longint address;
    longint refill_span;
    watchdog_limit = edge_count + 24000;
    wait_axi_quiet(3000);
    axi_normal();
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();

    // four closed segments for each of peers 1 to 5, more than the resident slots, and 20 chunks of peer 11 that
    // stay in its open segment
    for (int peer = 1; peer <= 5; peer++)
      closed[peer] = fresh_chunks(256, 64, 64);
    for (int segment = 0; segment < 4; segment++)
      for (int peer = 1; peer <= 5; peer++) begin
        for (int index = 64 * segment; index < 64 * segment + 64; index++)
          build_new(closed[peer][index].bytes);
        flush_all(peer);
        throttle();
      end
    open = fresh_chunks(20, 64, 64);
    foreach (open[index])
      build_new(open[index].bytes);
    flush_all(11);
    separator(8);
    wait_drained();
    wait_axi_quiet(3000);

    // the edges from a refill's AR to its 16th R beat, timed on one parked hit
    r_latency_min = 30;
    r_latency_max = 30;
    refill_done_edge.delete();
    requests_before = refill_requests_total;
    hit = kept_chunk(closed[1], 72, 104);
    address = far_segment_of(1, closed[1][hit].bytes);
    separator(8);
    build_reference(closed[1][hit].bytes);
    flush_all(1);
    separator(8);
    wait_refill_request(requests_before);
    wait_cycles(100);
    refill_span = 46;
    if (refill_done_edge.exists(address))
      refill_span = refill_done_edge[address] - last_ar_edge;
    else
      flag_error($sformatf("bench: the refill of %h that times the trials did not land", address));

    // one parked hit, or two on one segment, and a lookup of an open-segment chunk decided a set number of cycles
    // after the edge that takes the refill's 16th R beat
    offsets = '{4, 5, 6, 7, 8, 6, 7, 8, 9};
    foreach (offsets[trial]) begin
      int peer;
      int segment;
      int lookup;
      int idle;
      longint landed;
      peer = trial < 5 ? 1 + trial : trial - 3;
      segment = trial < 5 ? 0 : 1;
      hit = kept_chunk(closed[peer], 64 * segment + 8, 64 * segment + 40);
      lookup = kept_chunk(open, trial, 19);
      address = far_segment_of(peer, closed[peer][hit].bytes);
      requests_before = refill_requests_total;
      separator(8);
      build_reference(closed[peer][hit].bytes);
      flush_all(peer);
      if (trial >= 5) begin
        separator(8);
        build_reference(closed[peer][kept_chunk(closed[peer], hit + 1, 64 * segment + 63)].bytes);
        flush_all(peer);
      end
      separator(8);
      wait_refill_request(requests_before);

      // the lookup's last beat is on the pins 12 cycles before its decision
      idle = int'(last_ar_edge + refill_span + offsets[trial] - 12 - 7 - (edge_count + 2));
      if (idle < 0 || stimulus_queue.size() != 0)
        flag_error($sformatf("bench: the lookup of trial %0d cannot be placed (%0d idle cycles)", trial, idle));
      stimulus_idle(idle < 0 ? 0 : idle);
      build_tag(KIND_REFERENCE, 64, 0);
      build_raw(slice(open[lookup].bytes, 0, 56));
      build_marker(200 + trial);
      build_raw(slice(open[lookup].bytes, 56, 8));
      flush_all(11);
      separator(8);
      wait_stimulus_done();
      wait_cycles(40);
      landed = refill_done_edge.exists(address) ? refill_done_edge[address] : -1;
      if (marker_edge[200 + trial] + 12 != landed + offsets[trial])
        flag_error($sformatf("bench: trial %0d decides its lookup at cycle %0d, the refill of %h landed at %0d",
                             trial, marker_edge[200 + trial] + 12, address, landed));
    end
    wait_drained();

    // parked hits of five peers among back-to-back lookups of open-segment chunks, with refills of varied latency
    r_latency_min = 10;
    r_latency_max = 60;
    refill_done_edge.delete();
    for (int round = 0; round < 2; round++) begin
      for (int peer = 1; peer <= 5; peer++) begin
        hit = kept_chunk(closed[peer], 64 * (round + 2) + stimulus_random.range(8, 40), 64 * (round + 2) + 63);
        build_chunk(closed[peer][hit].bytes, KIND_ANY);
        flush_all(peer);
      end
      for (int index = 0; index < 16; index++)
        build_reference(open[stimulus_random.below(20)].bytes);
      flush_all(11);
    end
    separator(8);
    wait_stimulus_done();
    wait_axi_quiet(2000);
    verified = expect_refilled(1, 5);
    if (verified != 10)
      flag_error($sformatf("bench: %0d of the ten parked hits of the random case were refilled in time", verified));
    wait_drained();
  endtask

  // every slot is taken, fifteen by refills that the fabric holds back and one by a segment whose data has just
  // landed, with eight parked hits still to be verified against it. A hit on another segment decided then finds
  // no slot and leaves as a literal, and the eight leave as references
  task automatic named_slot_case();
    block_queue_t closed [7];
    int hit_peer [$];
    int hit_segment [$];
    int waiting [$];
    int hit;
    int waited;
    longint requests_before;
    longint waited_address;
    longint landed;
    longint decided;
    watchdog_limit = edge_count + 32000;
    wait_axi_quiet(3000);
    axi_normal();
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();

    // five closed segments for each of peers 1 to 5 and one of peer 6, built round robin so that no insert meets
    // a spill
    for (int peer = 1; peer <= 6; peer++)
      closed[peer] = fresh_chunks(peer == 6 ? 64 : 320, 64, 64);
    for (int segment = 0; segment < 5; segment++)
      for (int peer = 1; peer <= 5; peer++) begin
        for (int index = 64 * segment; index < 64 * segment + 64; index++)
          build_new(closed[peer][index].bytes);
        flush_all(peer);
        throttle();
      end
    foreach (closed[6][index])
      build_new(closed[6][index].bytes);
    flush_all(6);
    separator(8);
    wait_drained();
    wait_axi_quiet(3000);
    for (int segment = 0; segment < 5; segment++)
      for (int peer = 1; peer <= 5; peer++)
        if (segment > 0 || peer > 1) begin
          hit_peer.push_back(peer);
          hit_segment.push_back(segment);
        end

    // nine refills that land and are left unnamed move the round-robin pointer on, so the waited-on segment does
    // not take the first slot
    for (int index = 15; index < 24; index++) begin
      build_reference(closed[hit_peer[index]][kept_chunk(closed[hit_peer[index]], 64 * hit_segment[index] + 1,
                                                         64 * hit_segment[index] + 9)].bytes);
      flush_all(hit_peer[index]);
    end
    separator(8);
    wait_drained();
    wait_axi_quiet(3000);

    // sixteen parked hits take every slot, segment 0 of peer 1 first, and leave before any data returns
    r_bursts_allowed = 0;
    refill_done_edge.delete();
    requests_before = refill_requests_total;
    waited_address = segment_address(1, 20'd0);
    build_chunk(closed[1][kept_chunk(closed[1], 1, 9)].bytes, KIND_LITERAL);
    flush_all(1);
    for (int index = 0; index < 15; index++) begin
      build_chunk(closed[hit_peer[index]][kept_chunk(closed[hit_peer[index]], 64 * hit_segment[index] + 1,
                                                     64 * hit_segment[index] + 9)].bytes, KIND_LITERAL);
      flush_all(hit_peer[index]);
    end
    separator(8);
    wait_drained();
    if (r_queue.size() == 0 || r_queue[0].address != waited_address)
      flag_error($sformatf("bench: the first refill outstanding is not the one to %h", waited_address));

    // eight hits join the refill of segment 0 of peer 1
    for (int index = 10; index < 64 && waiting.size() < 8; index++) begin
      bit [63:0] fingerprint;
      fingerprint = fingerprint_of(closed[1][index].bytes);
      if (planned_set_load[fingerprint[8:0]] <= 4)
        waiting.push_back(index);
    end
    foreach (waiting[index])
      build_reference(closed[1][waiting[index]].bytes);
    flush_all(1);
    separator(8);
    wait_stimulus_done();
    wait_cycles(30);

    // the refill returns all but its 16th beat, which is held until the hit on peer 6 is on the pins
    r_bursts_allowed = 1;
    r_stall_after = 15;
    waited = 0;
    while (!(r_queue.size() > 0 && r_queue[0].beats == 15) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      flag_error("bench: the first fifteen beats of the held refill did not arrive");
    hit = kept_chunk(closed[6], 8, 63);
    build_tag(KIND_LITERAL, 64, 0);
    build_raw(slice(closed[6][hit].bytes, 0, 56));
    build_marker(300);
    build_raw(slice(closed[6][hit].bytes, 56, 8));
    flush_all(6);
    separator(8);
    wait_marker(300);
    wait_cycles(1);
    r_stall_after = -1;
    wait_stimulus_done();
    wait_cycles(40);

    // the hit is decided after the slot is resident and while some of the eight still wait
    landed = refill_done_edge.exists(waited_address) ? refill_done_edge[waited_address] : -1;
    decided = marker_edge[300] + 12;
    if (decided < landed + 4 || decided > landed + 16)
      flag_error($sformatf("bench: the hit on peer 6 is decided at cycle %0d, the refill of %h landed at %0d",
                           decided, waited_address, landed));
    wait_drained();
    r_bursts_allowed = -1;
    wait_axi_quiet(3000);
    if (refill_requests_total - requests_before != 16)
      flag_error($sformatf("%0d refills for sixteen slots, the hit that found none must not read",
                           refill_requests_total - requests_before));
  endtask

  task automatic test_idle_peer();
    int gaps [$];
    int cuts [$];
    block_queue_t ended;
    block_queue_t continued;
    watchdog_limit = edge_count + 17000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    plan_reset();

    // chunks ended by a peer change after an idle gap
    gaps = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 20, 24, 32};
    foreach (gaps[index]) begin
      byte_block block;
      block = new();
      block.bytes = uncut_bytes(64 + 8 * stimulus_random.below(20));
      ended.push_back(block);
      build_new(block.bytes);
      flush_all(1 + index % 2);
      stimulus_idle(gaps[index]);
    end

    // the same peer after an idle gap goes on with the chunk
    cuts = '{1, 3, 9, 17};
    foreach (cuts[index]) begin
      byte_block block;
      block = new();
      block.bytes = sized_chunk(200);
      continued.push_back(block);
      build_split(block.bytes, KIND_NEW, 80, cuts[index], 0);
      flush_all(3);
      separator(4);
    end
    foreach (continued[index]) begin
      build_split(continued[index].bytes, KIND_REFERENCE, 80, cuts[index] + 2, 0);
      flush_all(3);
      separator(4);
    end

    // repeats of the gap-ended chunks
    foreach (gaps[index]) begin
      if (index % 3 == 0) begin
        build_reference(ended[index].bytes);
        flush_all(1 + index % 2);
        stimulus_idle(gaps[index]);
      end
    end

    // a new peer on every beat for longer than the delay, with some new chunks among them
    for (int index = 0; index < 1200; index++) begin
      if (index % 100 == 50) begin
        build_new(sized_chunk(64));
        flush_all(7);
      end
      separator(8 + index % 2);
    end

    // the other peer's beat lands 1,003 cycles after the chunk's first beat
    foreach (cuts[index]) begin
      build_split(uncut_bytes(128), KIND_NEW, 64, INSERT_CUTOFF - 16 - cuts[index], 0);
      flush_all(5);
      stimulus_idle(cuts[index]);
      separator(6);
    end

    // held results older than the age limit, committed by another peer and dropped by the same peer
    build_chunk(uncut_bytes(128), KIND_LITERAL);
    flush_all(1);
    stimulus_idle(2100);
    separator(2);
    build_split(sized_chunk(128), KIND_LITERAL, 64, 2100, 0);
    flush_all(1);
    separator(2);
  endtask

  task automatic test_ff_zeros();
    int lengths [$];
    int order [$];
    watchdog_limit = edge_count + 6000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    lengths = '{64, 72, 128, 576, 1088, 1600, 2048, 136, 584};
    foreach (lengths[index]) begin
      build_new(ff_zero_chunk(lengths[index]));
      flush_all(1);
      separator(2);
    end
    order = '{5, 0, 3, 8, 1, 6, 4, 2, 7, 0, 4};
    foreach (order[index]) begin
      build_reference(ff_zero_chunk(lengths[order[index]]));
      flush_all(1);
      if (index % 2 == 1)
        stimulus_idle(3 + index);
      separator(2);
    end
  endtask

  task automatic test_registers();
    block_queue_t first;
    block_queue_t second;
    bit [31:0] status;
    bit sweep_seen;
    int polls;
    longint saved [8];
    bit [31:0] polls_seen [$];
    watchdog_limit = edge_count + 18000;
    wait_cycles(SWEEP_WAIT);

    // identity, reset values, address decoding
    repeat (40) @(posedge rclk);
    for (int index = 0; index < 4; index++)
      register_expect(ADDRESS_ID | 16'(index), BLOCK_ID);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_000f);
    register_expect(ADDRESS_HIST_BASE, 32'd0);
    register_expect(ADDRESS_WINDOW_LOG2, 32'd4);
    register_expect(ADDRESS_SNAPSHOT, 32'd0);
    for (int address = ADDRESS_CHUNKS; address <= ADDRESS_AXI_ERRORS; address += 4)
      register_expect(16'(address), 32'd0);
    register_write(16'h1008, 32'hffff_ffff);
    register_write(ADDRESS_CHUNKS, 32'h1234_5678);
    register_write(16'h0014, 32'hffff_ffff);
    register_expect(16'h0014, 32'd0);
    register_expect(16'h0018, 32'd0);
    register_expect(16'h001c, 32'd0);
    register_expect(16'h0040, 32'd0);
    register_expect(16'h0100, 32'd0);
    register_expect(16'h1008, 32'd0);
    register_expect(16'hfffc, 32'd0);
    register_expect(ADDRESS_HIST_BASE, 32'd0);
    register_expect(ADDRESS_CHUNKS, 32'd0);

    // configuration registers
    register_write(ADDRESS_HIST_BASE, 32'hffff_ffff);
    wait_qualifier();
    register_expect(ADDRESS_HIST_BASE, 32'h7fff_ffff);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_000f);
    register_write(ADDRESS_WINDOW_LOG2, 32'd31);
    wait_qualifier();
    register_expect(ADDRESS_WINDOW_LOG2, 32'd16);
    register_write(ADDRESS_WINDOW_LOG2, 32'd3);
    wait_qualifier();
    register_expect(ADDRESS_WINDOW_LOG2, 32'd3);
    register_write(ADDRESS_WINDOW_LOG2, 32'd4);
    register_write(ADDRESS_HIST_BASE, 32'd0);
    wait_qualifier();

    // requests back to back
    for (int index = 0; index < 8; index++)
      register_queue.push_back('{1'b0, ADDRESS_ID | 16'(index % 4), 32'd0, 0, 1'b1, BLOCK_ID, 32'hffff_ffff});
    wait_register_idle();

    // traffic with known counts and three errors (a B, a refill burst with two bad beats and one whose
    // axi_rlast comes early), and two parks of which one is not verified in time
    plan_reset();
    first = fresh_chunks(64, 64, 64);
    inject_bresp_error = 1'b1;
    foreach (first[index])
      build_new(first[index].bytes);
    flush_all(1);
    stimulus_idle(200);
    wait_stimulus_done();
    inject_rresp_error = 1'b1;
    build_reference(first[9].bytes);
    flush_all(1);
    separator(7);
    wait_stimulus_done();
    wait_cycles(1500);
    build_reference(first[10].bytes);
    flush_all(1);
    separator(7);
    second = fresh_chunks(64, 64, 64);
    foreach (second[index])
      build_new(second[index].bytes);
    flush_all(2);
    stimulus_idle(200);
    wait_stimulus_done();
    inject_rlast_error = 1'b1;
    r_hold = 1'b1;
    build_chunk(second[4].bytes, KIND_LITERAL);
    flush_all(2);
    separator(7);
    wait_drained();
    r_hold = 1'b0;
    wait_axi_quiet(3000);
    if (late_fingerprinted != 0)
      flag_error("bench: a chunk of 64 bytes or more ended after its start left");
    if (spills_counted != 2 || refills_counted != 2 || axi_errors_counted != 3)
      flag_error($sformatf("bench: the case made %0d spills, %0d refills and %0d errors, planned 2, 2 and 3",
                           spills_counted, refills_counted, axi_errors_counted));
    saved = '{count_new + count_reference + count_literal_fingerprinted, count_new, count_reference,
              count_literal_fingerprinted, 2, spills_counted, refills_counted, axi_errors_counted};
    take_snapshot();
    expect_counters(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5], saved[6], saved[7]);

    // lone snapshots at varied rclk phases
    // with none under way, the request and the two synchronizers take three rclk cycles, so bit 3 is high on
    // the first status read after the write and low on the second
    for (int round = 0; round < 8; round++) begin
      repeat (3 + round) @(posedge rclk);
      snapshot_polls(1, 2, polls_seen);
      if (!polls_seen[0][3] || polls_seen[1][3])
        flag_error($sformatf("STATUS bit 3 read %b, %b after a lone snapshot, expected 1, 0", polls_seen[0][3],
                             polls_seen[1][3]));
      register_expect(ADDRESS_CHUNKS + 16'(4 * round), 32'(saved[round]));
    end

    // snapshots back to back and in the first cycles after one completes
    snapshot_polls(2, 8, polls_seen);
    if (polls_seen[7][3])
      flag_error("STATUS bit 3 stayed high after two snapshots back to back");
    snapshot_polls(1, 2, polls_seen);
    snapshot_polls(1, 8, polls_seen);
    if (polls_seen[7][3])
      flag_error("STATUS bit 3 stayed high after a snapshot that followed another");
    expect_counters(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5], saved[6], saved[7]);

    // rrst_n clears the counter registers, not the counts
    register_reset_pulse(4);
    repeat (4) @(posedge rclk);
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0);
    register_expect(ADDRESS_HIST_BASE, 32'd0);
    register_expect(ADDRESS_STATUS, 32'h0000_0004, 32'h0000_000f);
    take_snapshot();
    expect_counters(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5], saved[6], saved[7]);

    // status, counters and a snapshot while rst_n is asserted
    assert_core_reset();
    repeat (6) @(posedge rclk);
    register_expect(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_0001);
    expect_counters(saved[0], saved[1], saved[2], saved[3], saved[4], saved[5], saved[6], saved[7]);
    register_write(ADDRESS_SNAPSHOT, 32'h1);
    repeat (10) @(posedge rclk);
    register_expect(ADDRESS_STATUS, 32'h0000_0009, 32'h0000_0009);
    register_expect(ADDRESS_NEW, 32'(saved[1]));
    release_core_reset();
    sweep_seen = 1'b0;
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      sweep_seen |= status[1];
      polls++;
    end while ((status[3] || status[1] || status[0]) && polls < 200);
    if (!sweep_seen)
      flag_error("STATUS bit 1 was never seen high during the index sweep");
    if (status[3:0] != 4'b0100)
      flag_error($sformatf("STATUS is %h long after rst_n", status));
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0);

    // a snapshot written just before rst_n completes once the reset ends
    register_write(ADDRESS_SNAPSHOT, 32'h1);
    assert_core_reset();
    repeat (12) @(posedge rclk);
    release_core_reset();
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      polls++;
    end while (status[3] && polls < 100);
    if (status[3])
      flag_error("STATUS bit 3 stayed high after a snapshot that met rst_n");
    take_snapshot();
    expect_counters(0, 0, 0, 0, 0, 0, 0, 0);

    // a B with an error, held across rst_n and taken by the drain after rst_n rises, counts nowhere
    held_response_spill(3);
    inject_bresp_error = 1'b1;
    core_reset_pulse(20);
    wait_cycles(50);
    b_hold = 1'b0;
    wait_drain_done(200);
    if (drain_end_edge <= take_from_edge)
      flag_error("bench: the held B was taken before rst_n rose");
    wait_axi_quiet(2000);
    if (spills_counted != 0 || axi_errors_counted != 0)
      flag_error($sformatf("bench: the drain case made %0d spills and %0d errors, planned none", spills_counted,
                           axi_errors_counted));
    take_snapshot();
    expect_counters(count_new + count_reference + count_literal_fingerprinted, count_new, count_reference,
                    count_literal_fingerprinted, 0, spills_counted, refills_counted, axi_errors_counted);
  endtask

  task automatic test_vectors();
    int     file;
    int     lines;
    int     chunks;
    int     start_count;
    int     compared;
    longint first_edge;
    chunk_record started [$];
    string  names [3];
    watchdog_limit = edge_count + 9000;
    foreach (vector_stream[index])
      vector_stream[index] = '1;
    foreach (vector_expect[index])
      vector_expect[index] = '1;
    foreach (vector_starts[index])
      vector_starts[index] = '1;
    names = '{"tests/cases/chunk_stream.hex", "tests/cases/chunk_expect.hex", "tests/cases/chunk_starts.hex"};
    foreach (names[index]) begin
      file = $fopen(names[index], "r");
      if (file == 0) begin
        flag_error($sformatf("%s cannot be read", names[index]));
        return;
      end
      $fclose(file);
    end
    $readmemh("tests/cases/chunk_stream.hex", vector_stream);
    $readmemh("tests/cases/chunk_expect.hex", vector_expect);
    $readmemh("tests/cases/chunk_starts.hex", vector_starts);
    lines = 0;
    while (lines < 65536 && vector_stream[lines][71:64] == 8'h00)
      lines++;
    chunks = 0;
    while (chunks < 8192 && vector_expect[chunks][87:84] == 4'h0)
      chunks++;
    start_count = 0;
    while (start_count < 8192 && vector_starts[start_count][7:4] == 4'h0)
      start_count++;
    if (lines == 0 || chunks == 0 || start_count == 0)
      flag_error($sformatf("the vectors hold %0d cycles, %0d chunks and %0d starts", lines, chunks, start_count));

    // the stream, from the reset state of the chunker
    keep_closed_log = 1'b1;
    wait_cycles(SWEEP_WAIT);
    for (int line = 0; line < lines; line++) begin
      stimulus_beat_t beat;
      beat = idle_beat();
      if (vector_stream[line][79:76] > 4'd1)
        flag_error($sformatf("line %0d of chunk_stream.hex has valid %h", line, vector_stream[line][79:76]));
      beat.valid = vector_stream[line][76];
      beat.peer = vector_stream[line][75:72];
      beat.data = vector_stream[line][63:0];
      if (line == 0)
        beat.marker = 1;
      stimulus_queue.push_back(beat);
    end
    wait_drained();
    first_edge = marker_edge[1];

    // fingerprinted chunks against the model
    compared = 0;
    foreach (closed_log[index]) begin
      chunk_record chunk;
      bit [103:0] seen;
      chunk = closed_log[index];
      seen = {16'(chunk.start_edge - first_edge), 4'h0, 4'(chunk.start_lane), 16'(chunk.length), chunk.fingerprint};
      if (chunk.length >= MINIMUM_CHUNK) begin
        if (compared >= chunks)
          flag_error($sformatf("chunk %h of the bench is not in chunk_expect.hex", seen));
        else if (vector_expect[compared] != seen)
          flag_error($sformatf("chunk %0d: the bench has %h, chunk_expect.hex %h", compared, seen, vector_expect[compared]));
        compared++;
      end
    end
    if (compared != chunks)
      flag_error($sformatf("the bench ended %0d fingerprinted chunks, chunk_expect.hex holds %0d", compared, chunks));

    // every chunk start, the open last chunk too
    foreach (closed_log[index])
      started.push_back(closed_log[index]);
    if (open_chunk != null)
      started.push_back(open_chunk);
    if (started.size() != start_count)
      flag_error($sformatf("the bench found %0d chunk starts, chunk_starts.hex holds %0d", started.size(), start_count));
    foreach (started[index])
      if (index < start_count
          && vector_starts[index] != {16'(started[index].start_edge - first_edge), 4'h0, 4'(started[index].start_lane)})
        flag_error($sformatf("chunk start %0d: the bench has cycle %0d lane %0d, chunk_starts.hex %h", index,
                             started[index].start_edge - first_edge, started[index].start_lane, vector_starts[index]));
    $display("vectors: %0d cycles, %0d fingerprinted chunks and %0d starts compared", lines, compared, started.size());
  endtask

  // the same length, index set and partial tag (fingerprint bits 41:0) with other bits 63:42
  // only bytes 0 to 7 change, and the cut after byte 63 depends on bytes 32 to 63 alone, so the cuts stay
  function automatic byte_queue_t partial_twin(byte_queue_t bytes);
    bit [63:0]   base;
    bit [63:0]   pivot_value [42];
    bit [63:0]   pivot_mask [42];
    bit          pivot_used [42];
    byte_queue_t twin;
    bit [63:0]   twin_fingerprint;
    base = fingerprint_of(bytes);
    foreach (pivot_used[index])
      pivot_used[index] = 1'b0;

    // the fingerprint is affine in the bytes, so flipped bits that cancel on bits 41:0 are found by elimination
    for (int position = 0; position < 64; position++) begin
      byte_queue_t trial;
      bit [63:0] value;
      bit [63:0] mask;
      trial = bytes;
      trial[position / 8] = trial[position / 8] ^ 8'(1 << (position % 8));
      value = fingerprint_of(trial) ^ base;
      mask = 64'd1 << position;
      for (int row = 41; row >= 0; row--) begin
        if (!value[row])
          continue;
        if (!pivot_used[row]) begin
          pivot_used[row] = 1'b1;
          pivot_value[row] = value;
          pivot_mask[row] = mask;
          break;
        end
        value = value ^ pivot_value[row];
        mask = mask ^ pivot_mask[row];
      end
      if (value[41:0] == 0 && value[63:42] != 0) begin
        twin = bytes;
        for (int flip = 0; flip < 64; flip++)
          if (mask[flip])
            twin[flip / 8] = twin[flip / 8] ^ 8'(1 << (flip % 8));
        twin_fingerprint = fingerprint_of(twin);
        if (twin_fingerprint[41:0] != base[41:0] || twin_fingerprint == base)
          flag_error("bench stimulus: the twin chunk does not share only the partial tag");
        return twin;
      end
    end
    flag_error("bench stimulus: no twin chunk was found");
    return bytes;
  endfunction

  // a fresh chunk whose index set holds fewer than four planned inserts
  function automatic byte_queue_t spread_chunk(int length, bit cut_at_end);
    byte_queue_t bytes;
    bit [63:0] fingerprint;
    for (int tries = 0; tries < 100; tries++) begin
      bytes = shaped_bytes(length, cut_at_end);
      fingerprint = fingerprint_of(bytes);
      if (planned_set_load[fingerprint[8:0]] < 4)
        return bytes;
    end
    flag_error("bench stimulus: every index set is full");
    return bytes;
  endfunction

  task automatic configure_window(int window_log2);
    register_write(ADDRESS_HIST_BASE, 32'h0000_0200);
    register_write(ADDRESS_WINDOW_LOG2, 32'(window_log2));
    wait_qualifier();
    core_reset_pulse(40);
    wait_cycles(SWEEP_WAIT);
    plan_reset();
  endtask

  task automatic test_refill_order();
    block_queue_t closed;
    block_queue_t filling;
    block_queue_t other;
    byte_queue_t twin;
    int hits [$];
    int twin_offset;
    longint other_address;
    watchdog_limit = edge_count + 9000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);

    // a window of two segments, the smallest in which a closed segment can be hit
    configure_window(1);

    // segment 0 of peer 2 closed and spilled, segment 1 of peer 2 and segment 0 of peer 3 one insert short
    closed = fresh_chunks(64, 64, 64);
    foreach (closed[index])
      build_new(closed[index].bytes);
    filling = fresh_chunks(63, 64, 64);
    foreach (filling[index])
      build_new(filling[index].bytes);
    flush_all(2);
    other = fresh_chunks(63, 64, 64);
    foreach (other[index])
      build_new(other[index].bytes);
    flush_all(3);
    separator(9);
    stimulus_idle(100);
    wait_stimulus_done();
    wait_axi_quiet(3000);

    // a twin of one word of segment 0 and three of its chunks park, and the memory holds their refill's data
    // until the spill to the same ring slot is written, or for 800 cycles
    twin_offset = kept_chunk(closed, 8, 63);
    twin = partial_twin(closed[twin_offset].bytes);
    for (int index = 8; index < 64 && hits.size() < 3; index++)
      if (index != twin_offset && kept_chunk(closed, index, index) == index)
        hits.push_back(index);
    refill_wait_write = 1'b1;
    refill_wait_cycles = 800;
    build_chunk(twin, KIND_LITERAL);
    foreach (hits[index])
      build_reference(closed[hits[index]].bytes);
    build_new(sized_chunk(64));
    flush_all(2);
    stimulus_idle(40);

    // segment 2 takes the ring slot of segment 0 and holds the twin at the offset of its original, since
    // segment 0 has left the window; then peer 3 closes its segment
    for (int offset = 0; offset < 64; offset++)
      if (offset == twin_offset)
        build_new(twin);
      else
        build_new(sized_chunk(64));
    flush_all(2);
    build_new(sized_chunk(64));
    flush_all(3);
    separator(9);
    wait_stimulus_done();
    refill_wait_write = 1'b0;
    wait_drained();
    wait_axi_quiet(3000);

    // another peer's spill is not kept behind the one that waits
    other_address = segment_address(3, 20'd0);
    if (reads_held != 1)
      flag_error($sformatf("bench: %0d refills were held, one was planned", reads_held));
    if (!last_aw_edge.exists(other_address) || last_aw_edge[other_address] >= held_read_until)
      flag_error($sformatf("the spill of peer 3 to %h waited behind the held refill", other_address));
    $display("refill_order: %0d spill writes served ahead of the held refill", writes_before_reads);
  endtask

  // a close retires only its own peer's slots, so with W = 4 segments 0 and 1 of peers 0 to 7 stay resident in all
  // sixteen slots while peer 8 closes segments 3 and 4, which move its window past ring positions 0 and 1
  task automatic test_retire_peers();
    block_queue_t kept [8];
    block_queue_t closing;
    int first_hit [16];
    int second_hit [16];
    watchdog_limit = edge_count + 24000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    configure_window(2);

    // peer 8 closes segments 0 to 2 and stops one insert short of closing segment 3
    closing = fresh_chunks(320, 64, 64);
    for (int segment = 0; segment < 4; segment++) begin
      for (int chunk = 64 * segment; chunk < 64 * segment + 64 && chunk < 255; chunk++)
        build_new(closing[chunk].bytes);
      flush_all(8);
      stimulus_idle(40);
    end

    // peers 0 to 7 close segments 0 and 1, built round robin so that no insert meets a spill
    for (int peer = 0; peer < 8; peer++)
      kept[peer] = fresh_chunks(128, 64, 64);
    for (int segment = 0; segment < 2; segment++)
      for (int peer = 0; peer < 8; peer++) begin
        for (int chunk = 64 * segment; chunk < 64 * segment + 64; chunk++)
          build_new(kept[peer][chunk].bytes);
        flush_all(peer);
        throttle();
      end
    separator(15);
    stimulus_idle(100);
    wait_stimulus_done();
    wait_axi_quiet(3000);

    // one hit at a time, each refill landing before the next decision, until the sixteen slots are taken
    for (int segment = 0; segment < 16; segment++) begin
      int peer;
      int first;
      peer = segment % 8;
      first = 64 * (segment / 8);
      first_hit[segment] = kept_chunk(kept[peer], first + 8, first + 40);
      second_hit[segment] = kept_chunk(kept[peer], first_hit[segment] + 1, first + 63);
      build_reference(kept[peer][first_hit[segment]].bytes);
      flush_all(peer);
      separator(15);
      stimulus_idle(120);
    end
    wait_stimulus_done();
    wait_axi_quiet(3000);

    // peer 8 closes segments 3 and 4
    build_new(closing[255].bytes);
    flush_all(8);
    stimulus_idle(40);
    for (int chunk = 256; chunk < 320; chunk++)
      build_new(closing[chunk].bytes);
    flush_all(8);
    separator(15);
    stimulus_idle(40);
    wait_stimulus_done();

    // hits on all sixteen segments verify against their slots and read nothing from the fabric
    refill_forbidden = 1'b1;
    for (int segment = 0; segment < 16; segment++) begin
      build_reference(kept[segment % 8][second_hit[segment]].bytes);
      flush_all(segment % 8);
    end
    separator(15);
    wait_drained();
    refill_forbidden = 1'b0;
    wait_axi_quiet(3000);

    // sixteen chunks parked and sixteen refills in all, after 21 spills
    take_snapshot();
    expect_counters(count_new + count_reference + count_literal_fingerprinted, count_new, count_reference,
                    count_literal_fingerprinted, 16, 21, 16, 0);
  endtask

  // sequence deposit, made by an enclosing bench, since this one never reaches inside the design
  event      deposit_request;
  int        deposit_peer = 0;
  bit [19:0] deposit_sequence = '0;
  bit        deposit_done = 1'b0;

  function automatic void far_end_jump(int peer, bit [19:0] sequence_number);
    longint keys [$];
    foreach (far_store[key])
      if (far_store[key].peer == peer)
        keys.push_back(key);
    foreach (keys[index])
      far_store.delete(keys[index]);
    far_started[peer] = 1'b1;
    far_next_sequence[peer] = sequence_number;
    far_next_offset[peer] = 0;
    far_last_sequence[peer] = sequence_number - 20'd1;
  endfunction

  // the run needs a deposit: with no chunk of peer 5 in flight and the AXI port quiet, the enclosing bench sets
  // the peer's open segment from 2 to 0xfffff at the lookup (u_history.open_seq[5]) and at the egress
  // (u_egress.g_peer[5].open_seq), in place of the 2^20 - 3 segments between, which take about 5 x 10^8 cycles
  // it then sets every peer's open segment to 0xffff0 in the same way (deposit_peer 16)
  task automatic test_seq_wrap();
    block_queue_t first;
    block_queue_t second;
    block_queue_t third;
    block_queue_t fourth;
    int hit;
    int stale;
    int fresh;
    watchdog_limit = edge_count + 18000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    configure_window(1);

    // segment 0 of peer 5 closes, a hit refills it into a resident slot, and segment 1 closes
    first = fresh_chunks(64, 64, 64);
    second = fresh_chunks(64, 64, 64);
    foreach (first[index])
      build_new(first[index].bytes);
    for (int index = 0; index < 3; index++)
      build_new(second[index].bytes);
    flush_all(5);
    separator(9);
    stimulus_idle(100);
    wait_stimulus_done();
    wait_axi_quiet(3000);
    hit = kept_chunk(first, 8, 40);
    build_reference(first[hit].bytes);
    flush_all(5);
    separator(9);
    stimulus_idle(100);
    wait_stimulus_done();
    wait_axi_quiet(3000);
    for (int index = 3; index < 64; index++)
      build_new(second[index].bytes);
    flush_all(5);
    separator(9);
    wait_drained();
    wait_axi_quiet(3000);

    // the deposit, and a far end that has dropped the peer's old segments
    deposit_peer = 5;
    deposit_sequence = 20'hf_ffff;
    deposit_done = 1'b0;
    -> deposit_request;
    wait_cycles(4);
    if (!deposit_done) begin
      flag_error("seq_wrap needs the sequence deposit of an enclosing bench, which this bench alone cannot make");
      return;
    end
    far_end_jump(5, 20'hf_ffff);

    // the sequence number wraps, and segment 0 of the second pass closes and is spilled
    third = fresh_chunks(64, 64, 64);
    fourth = fresh_chunks(64, 64, 64);
    foreach (third[index])
      build_new(third[index].bytes);
    flush_all(5);
    stimulus_idle(40);
    foreach (fourth[index])
      build_new(fourth[index].bytes);
    flush_all(5);
    separator(9);
    stimulus_idle(100);
    wait_stimulus_done();
    wait_axi_quiet(3000);

    // segment 0 is back in the window: a chunk of the first pass is never verified against the first pass's
    // fingerprints, and one of the second pass is verified against its own
    stale = kept_chunk(first, 8, 63);
    fresh = kept_chunk(fourth, 8, 63);
    build_chunk(first[stale].bytes, KIND_LITERAL);
    build_reference(fourth[fresh].bytes);
    flush_all(5);
    separator(9);
    wait_drained();
    wait_axi_quiet(3000);

    // every peer's open segment deposited to 0xffff0, then minimum chunks, so every place of the decision queue
    // carries high sequence bits
    deposit_peer = 16;
    deposit_sequence = 20'hf_fff0;
    deposit_done = 1'b0;
    -> deposit_request;
    wait_cycles(4);
    if (!deposit_done) begin
      flag_error("bench: the second deposit was not made");
      return;
    end
    for (int peer = 0; peer < 16; peer++)
      far_end_jump(peer, 20'hf_fff0);
    minimum_stream(384);
  endtask

  // 64-byte chunks at full rate, each ended by the next beat's peer, so a decision record waits for every
  // eighth cycle of the delay; a third of them after the first 128 are repeats of the same peer's chunks
  task automatic minimum_stream(int chunks);
    block_queue_t sent [16];
    longint checked_before;
    checked_before = count_expectations;
    for (int index = 0; index < chunks; index++) begin
      int peer;
      peer = index % 16;
      if (index < 128 || index % 3 != 0) begin
        byte_block block;
        block = new();
        block.bytes = spread_chunk(64, 1'b0);
        sent[peer].push_back(block);
        build_new(block.bytes);
      end else begin
        build_reference(sent[peer][stimulus_random.below(sent[peer].size())].bytes);
      end
      void'(build_flush(peer));
    end
    separator(0);
    wait_drained();
    if (count_expectations - checked_before != chunks)
      flag_error($sformatf("%0d of %0d minimum chunks were checked", count_expectations - checked_before, chunks));
  endtask

  task automatic test_min_chunks();
    watchdog_limit = edge_count + 9000;
    background_reads = 1'b1;
    wait_cycles(SWEEP_WAIT);
    plan_reset();
    minimum_stream(384);

    // the counters agree with every decision
    take_snapshot();
    expect_counters(count_new + count_reference + count_literal_fingerprinted, count_new, count_reference,
                    count_literal_fingerprinted, 0, 0, 0, 0);
  endtask

  task automatic end_checks(string name);
    wait_drained();
    wait_axi_quiet(6000);
    background_reads = 1'b0;
    wait_register_idle();
    if (egress_queue.size() != 0)
      flag_error($sformatf("%0d chunk starts never reached the egress", egress_queue.size()));
    foreach (spill_log[index])
      flag_error($sformatf("spill to %h matches no segment that the far end completed", spill_log[index].address));
    foreach (segment_log[index])
      flag_error($sformatf("segment %0d of peer %0d was completed at the far end but never spilled to %h",
                           segment_log[index].sequence_number, segment_log[index].peer, segment_log[index].address));
    $display("run %s: %0d cycles, %0d chunks, %0d new, %0d references, %0d cases checked, %0d spills, %0d refills",
             name, edge_count - run_first[0], chunk_count - run_first[1], total_new - run_first[2],
             total_reference - run_first[3], count_expectations - run_first[4], spill_bursts_total - run_first[5],
             refill_bursts_total - run_first[6]);
  endtask

  // the next run of a list starts from a system reset and the bench's own defaults
  task automatic restart_bench();
    axi_normal();
    wready_held = 1'b0;
    awready_with_wvalid = 1'b0;
    status_watch = 1'b0;
    background_reads = 1'b0;
    refill_forbidden = 1'b0;
    inject_bresp_error = 1'b0;
    inject_rresp_error = 1'b0;
    inject_rlast_error = 1'b0;
    keep_closed_log = 1'b0;
    closed_log.delete();
    marker_edge.delete();
    refill_done_edge.delete();
    probe_gap.delete();
    probe_kind.delete();
    late_fingerprinted = 0;
    window_marker = 0;
    statistics_from_edge = NEVER;
    statistics_to_edge = NEVER;
    measure_from_edge = NEVER;
    measure_to_edge = NEVER;
    scan_mode = 1'b0;
    for (int channel = 0; channel < 3; channel++) begin
      ready_run[channel] = 0;
      ready_level[channel] = 1'b0;
    end
    plan_reset();
    clear_stimulus();
    system_reset_pulse(80);
  endtask

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL after %0d errors", error_count);
    $finish;
  endtask

  initial begin : run
    string names;
    int started;
    started = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus_random = new(64'(seed) * 3 + 1);
    axi_random = new(64'(seed) * 5 + 2);
    register_random = new(64'(seed) * 7 + 3);
    build_tables();
    self_test();
    foreach (history[index]) begin
      history[index].valid = 1'b0;
      history[index].taken = 1'b0;
      history[index].peer = '0;
      history[index].data = '0;
    end
    for (int channel = 0; channel < 3; channel++) begin
      ready_run[channel] = 0;
      ready_level[channel] = 1'b0;
    end
    far_end_reset();
    plan_reset();
    driven_beat = idle_beat();
    register_current = '{1'b0, 16'd0, 32'd0, 0, 1'b0, 32'd0, 32'd0};
    power_up();

    // a list of runs joined by + runs one after another
    names = test_name;
    while (names.len() > 0) begin
      string name;
      int cut;
      int chosen;
      cut = 0;
      while (cut < names.len() && names[cut] != "+")
        cut++;
      name = names.substr(0, cut - 1);
      names = cut + 1 < names.len() ? names.substr(cut + 1, names.len() - 1) : "";
      chosen = -1;
      foreach (RUN_NAMES[run])
        if (name == RUN_NAMES[run])
          chosen = run;
      if (chosen < 0) begin
        flag_error($sformatf("no run is named %s", name));
        break;
      end
      if (started > 0)
        restart_bench();
      started++;
      run_first = '{edge_count, chunk_count, total_new, total_reference, count_expectations, spill_bursts_total,
                    refill_bursts_total};
      run_chosen = chosen;
      wait (run_chosen < 0);
      end_checks(name);
    end
    finish_run();
  end

  // each run is a process of its own, because Verilator inlines every task into its caller and one process
  // that holds all the runs takes minutes to compile
  for (genvar run = 0; run < $size(RUN_NAMES); run++) begin : g_run
    initial forever begin
      wait (run_chosen == run);
      case (RUN_NAMES[run])
        "workload": test_workload();
        "reset_resend": test_reset_resend();
        "axi_reset": test_axi_reset();
        "two_peers": test_two_peers();
        "cutoff": test_cutoff();
        "config": test_config();
        "ready": test_ready();
        "idle_peer": test_idle_peer();
        "ff_zeros": test_ff_zeros();
        "parks": test_parks();
        "registers": test_registers();
        "vectors": test_vectors();
        "refill_order": test_refill_order();
        "seq_wrap": test_seq_wrap();
        "min_chunks": test_min_chunks();
        "retire_peers": test_retire_peers();
      endcase
      run_chosen = -1;
    end
  end

endmodule
