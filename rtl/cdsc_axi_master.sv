module cdsc_axi_master (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         system_reset,
  input  logic         scan_en,
  output logic         axi_drained,

  input  logic         spill_req_valid,
  output logic         spill_req_ready,
  input  logic [39:0]  spill_req_addr,
  input  logic         spill_beat_valid,
  output logic         spill_beat_ready,
  input  logic [255:0] spill_beat_data,
  output logic         spill_done,

  input  logic         refill_req_valid,
  output logic         refill_req_ready,
  input  logic [39:0]  refill_req_addr,
  output logic         refill_beat_valid,
  input  logic         refill_beat_ready,
  output logic [255:0] refill_beat_data,

  output logic         count_spill,
  output logic         count_refill,
  output logic         count_axi_error,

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
  input  logic         axi_rlast
);

  localparam logic [2:0] BURSTS_IN_FLIGHT = 3'd4;

  // every burst is 16 beats of 32 bytes, incrementing
  assign axi_awlen   = 8'd15;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_arlen   = 8'd15;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

  // mode
  // core_reset alone drains the port before the master resets, and
  // system_reset clears it at once because the fabric is in reset too
  logic running;
  logic draining;
  logic halted;
  logic admit;
  logic clear;
  logic drain_done;
  logic running_next;
  logic draining_next;

  assign halted      = !running && !draining;
  assign admit       = running && !core_reset;
  assign clear       = system_reset || halted;
  // low only while a drain is under way
  assign axi_drained = !draining;

  always_comb begin
    running_next  = running;
    draining_next = draining;
    if (system_reset) begin
      running_next  = 1'b0;
      draining_next = 1'b0;
    end else if (running && core_reset) begin
      running_next  = 1'b0;
      draining_next = 1'b1;
    end else if (draining && drain_done) begin
      draining_next = 1'b0;
    end else if (halted && !core_reset) begin
      running_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    running  <= running_next;
    draining <= draining_next;
  end

  // response inputs
  // each ready output is sampled beside its response, because a response
  // counts only if ready was high in the cycle it arrived
  logic         b_valid_reg;
  logic [1:0]   b_resp_reg;
  logic         b_ready_reg;
  logic         r_valid_reg;
  logic [255:0] r_data_reg;
  logic [1:0]   r_resp_reg;
  logic         r_last_reg;
  logic         r_ready_reg;
  logic         b_taken;
  logic         r_taken;

  always_ff @(posedge clk) begin
    b_valid_reg <= axi_bvalid;
    b_resp_reg  <= axi_bresp;
    b_ready_reg <= axi_bready;
    r_valid_reg <= axi_rvalid;
    r_data_reg  <= axi_rdata;
    r_resp_reg  <= axi_rresp;
    r_last_reg  <= axi_rlast;
    r_ready_reg <= axi_rready;
  end

  assign b_taken = b_valid_reg && b_ready_reg;
  assign r_taken = r_valid_reg && r_ready_reg;

  // write address channel
  // each ready input reaches its output registers only through the enable
  // of their clock gates, so it needs no wide select tree
  logic        spill_accept;
  logic        aw_load;
  logic        aw_issued;
  logic        aw_hold_valid;
  logic [39:9] aw_hold_addr;
  logic        aw_hold_clk;
  logic [2:0]  spill_outstanding;

  assign spill_req_ready = admit && !aw_hold_valid && spill_outstanding != BURSTS_IN_FLIGHT;
  assign spill_accept    = spill_req_valid && spill_req_ready;
  assign aw_load         = !axi_awvalid || axi_awready;

  always_ff @(posedge clk) begin
    if (clear) begin
      axi_awvalid   <= 1'b0;
      aw_hold_valid <= 1'b0;
      aw_issued     <= 1'b0;
    end else begin
      aw_issued <= admit && aw_load && (aw_hold_valid || spill_accept);
      if (!admit) begin
        aw_hold_valid <= 1'b0;
        if (axi_awready) begin
          axi_awvalid <= 1'b0;
        end
      end else if (aw_load) begin
        axi_awvalid   <= aw_hold_valid || spill_accept;
        aw_hold_valid <= 1'b0;
      end else if (spill_accept) begin
        aw_hold_valid <= 1'b1;
      end
    end
  end

  // the address reloads whenever the register is free, valid or not
  logic        aw_out_clk;
  logic [39:9] aw_addr;

  cdsc_clock_gate u_aw_out_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_out_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    aw_addr <= aw_hold_valid ? aw_hold_addr : spill_req_addr[39:9];
  end

  // bursts are 512-byte aligned
  assign axi_awaddr = {aw_addr, 9'd0};

  cdsc_clock_gate u_aw_hold_gate (
    .clk         (clk),
    .enable      (spill_accept),
    .test_enable (scan_en),
    .gated_clk   (aw_hold_clk)
  );

  always_ff @(posedge aw_hold_clk) begin
    aw_hold_addr <= spill_req_addr[39:9];
  end

  // spill bursts from request to write response
  always_ff @(posedge clk) begin
    if (clear) begin
      spill_outstanding <= 3'd0;
    end else begin
      spill_outstanding <= spill_outstanding + 3'(spill_accept) - 3'(b_taken)
                           - 3'(!admit && aw_hold_valid);
    end
  end

  // write data channel
  // a beat is taken only for a burst whose address is on the pins, and never
  // waits for awready, since a slave may wait for wvalid before it accepts
  // the address. while draining, the rest of such a burst goes out with zero
  // strobes
  logic         w_granted;
  logic         w_fill;
  logic         w_in_valid;
  logic         w_in_last;
  logic [2:0]   w_credit;
  logic [3:0]   w_beat;
  logic         w_load;
  logic         w_hold_valid;
  logic [255:0] w_hold_data;
  logic         w_hold_full_strobe;
  logic         w_hold_last;
  logic         w_hold_clk;

  assign w_granted        = w_credit != 3'd0 || aw_issued;
  assign spill_beat_ready = admit && !w_hold_valid && w_granted;
  assign w_fill           = !admit && !halted && !w_hold_valid && w_granted;
  assign w_in_valid       = (spill_beat_valid && spill_beat_ready) || w_fill;
  assign w_in_last        = w_beat == 4'd15;
  assign w_load           = !axi_wvalid || axi_wready;

  always_ff @(posedge clk) begin
    if (clear) begin
      w_credit <= 3'd0;
      w_beat   <= 4'd0;
    end else begin
      w_credit <= w_credit + 3'(aw_issued) - 3'(w_in_valid && w_in_last);
      if (w_in_valid) begin
        w_beat <= w_beat + 4'd1;
      end
    end
  end

  // next word for the output registers
  logic         w_next_full_strobe;
  logic         w_next_last;
  logic [255:0] w_next_data;

  assign w_next_full_strobe = w_hold_valid ? w_hold_full_strobe : admit;
  assign w_next_last        = w_hold_valid ? w_hold_last : w_in_last;
  assign w_next_data        = w_hold_valid ? w_hold_data : spill_beat_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      axi_wvalid   <= 1'b0;
      axi_wlast    <= 1'b0;
      w_hold_valid <= 1'b0;
    end else begin
      if (w_load) begin
        axi_wvalid <= w_hold_valid || w_in_valid;
        axi_wlast  <= w_next_last;
      end
      w_hold_valid <= (w_hold_valid || w_in_valid) && !w_load;
    end
  end

  // one gate for each 32 data bits and their strobes, so that each sits
  // beside its group of pins
  for (genvar g = 0; g < 8; g++) begin : g_w_out
    logic        w_out_clk;
    logic [3:0]  strobe;
    logic [31:0] data;

    cdsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_load || clear),
      .test_enable (scan_en),
      .gated_clk   (w_out_clk)
    );

    always_ff @(posedge w_out_clk) begin
      if (clear) begin
        strobe <= 4'd0;
      end else begin
        strobe <= {4{w_next_full_strobe}};
      end
      data <= w_next_data[32*g +: 32];
    end

    assign axi_wstrb[4*g +: 4]   = strobe;
    assign axi_wdata[32*g +: 32] = data;
  end

  cdsc_clock_gate u_w_hold_gate (
    .clk         (clk),
    .enable      (w_in_valid),
    .test_enable (scan_en),
    .gated_clk   (w_hold_clk)
  );

  always_ff @(posedge w_hold_clk) begin
    w_hold_data        <= spill_beat_data;
    w_hold_full_strobe <= admit;
    w_hold_last        <= w_in_last;
  end

  // write responses
  always_ff @(posedge clk) begin
    if (system_reset) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= running_next || draining_next;
    end
  end

  // read address channel
  logic        refill_accept;
  logic        ar_load;
  logic        ar_hold_valid;
  logic [39:9] ar_hold_addr;
  logic        ar_hold_clk;
  logic [2:0]  refill_outstanding;

  assign refill_req_ready = admit && !ar_hold_valid && refill_outstanding != BURSTS_IN_FLIGHT;
  assign refill_accept    = refill_req_valid && refill_req_ready;
  assign ar_load          = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (clear) begin
      axi_arvalid   <= 1'b0;
      ar_hold_valid <= 1'b0;
    end else if (!admit) begin
      ar_hold_valid <= 1'b0;
      if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end else if (ar_load) begin
      axi_arvalid   <= ar_hold_valid || refill_accept;
      ar_hold_valid <= 1'b0;
    end else if (refill_accept) begin
      ar_hold_valid <= 1'b1;
    end
  end

  logic        ar_out_clk;
  logic [39:9] ar_addr;

  cdsc_clock_gate u_ar_out_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_out_clk)
  );

  always_ff @(posedge ar_out_clk) begin
    ar_addr <= ar_hold_valid ? ar_hold_addr : refill_req_addr[39:9];
  end

  assign axi_araddr = {ar_addr, 9'd0};

  cdsc_clock_gate u_ar_hold_gate (
    .clk         (clk),
    .enable      (refill_accept),
    .test_enable (scan_en),
    .gated_clk   (ar_hold_clk)
  );

  always_ff @(posedge ar_hold_clk) begin
    ar_hold_addr <= refill_req_addr[39:9];
  end

  // read beats
  logic [3:0] r_beat;
  logic       r_burst_end;
  logic       r_error_seen;
  logic       read_error;
  logic       write_error;
  logic       error_deferred;

  assign r_burst_end = r_taken && r_beat == 4'd15;
  assign read_error  = r_burst_end && (r_error_seen || r_resp_reg != 2'd0 || !r_last_reg);
  assign write_error = b_taken && b_resp_reg != 2'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      r_beat             <= 4'd0;
      r_error_seen       <= 1'b0;
      refill_outstanding <= 3'd0;
    end else begin
      if (r_taken) begin
        r_beat       <= r_beat + 4'd1;
        r_error_seen <= !r_burst_end && (r_error_seen || r_resp_reg != 2'd0 || r_last_reg);
      end
      refill_outstanding <= refill_outstanding + 3'(refill_accept) - 3'(r_burst_end)
                            - 3'(!admit && ar_hold_valid);
    end
  end

  // refill buffer, two beats
  // r_data_reg cannot be held, so axi_rready rises only when the buffer can
  // take every beat that may still arrive. this limits reads to two beats
  // in three cycles
  logic         r_in;
  logic         r_consume;
  logic         r_out_load;
  logic         r_hold_valid;
  logic [255:0] r_hold_data;
  logic         r_hold_clk;
  logic         r_out_clk;
  logic [2:0]   r_pending;
  logic         r_room;

  assign r_in       = admit && r_taken;
  assign r_consume  = refill_beat_valid && refill_beat_ready;
  assign r_out_load = !refill_beat_valid || r_consume;
  assign r_pending  = 3'(refill_beat_valid) + 3'(r_hold_valid) + 3'(r_in) + 3'(axi_rready);
  assign r_room     = r_pending <= 3'd1 + 3'(r_consume);

  always_ff @(posedge clk) begin
    if (clear || !admit) begin
      refill_beat_valid <= 1'b0;
      r_hold_valid      <= 1'b0;
    end else begin
      if (r_out_load) begin
        refill_beat_valid <= r_hold_valid || r_in;
      end
      if (r_hold_valid) begin
        r_hold_valid <= !r_consume || r_in;
      end else begin
        r_hold_valid <= r_in && refill_beat_valid && !r_consume;
      end
    end
  end

  cdsc_clock_gate u_r_hold_gate (
    .clk         (clk),
    .enable      (r_in),
    .test_enable (scan_en),
    .gated_clk   (r_hold_clk)
  );

  always_ff @(posedge r_hold_clk) begin
    r_hold_data <= r_data_reg;
  end

  cdsc_clock_gate u_r_out_gate (
    .clk         (clk),
    .enable      (r_out_load && (r_hold_valid || r_in)),
    .test_enable (scan_en),
    .gated_clk   (r_out_clk)
  );

  always_ff @(posedge r_out_clk) begin
    refill_beat_data <= r_hold_valid ? r_hold_data : r_data_reg;
  end

  always_ff @(posedge clk) begin
    if (system_reset) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= draining_next || (running_next && r_room);
    end
  end

  // drain completion
  assign drain_done = spill_outstanding == 3'd0 && refill_outstanding == 3'd0 && w_credit == 3'd0
                      && !w_hold_valid && !axi_wvalid;

  // core pulses
  // a write error and a read error in one cycle are counted over two cycles
  always_ff @(posedge clk) begin
    if (clear || !admit) begin
      spill_done      <= 1'b0;
      count_spill     <= 1'b0;
      count_refill    <= 1'b0;
      count_axi_error <= 1'b0;
      error_deferred  <= 1'b0;
    end else begin
      spill_done      <= b_taken;
      count_spill     <= b_taken;
      count_refill    <= r_burst_end;
      count_axi_error <= write_error || read_error || error_deferred;
      error_deferred  <= (write_error && read_error) || (error_deferred && (write_error || read_error));
    end
  end

endmodule
