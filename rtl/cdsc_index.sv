module cdsc_index (
  input  logic         clk,
  input  logic         reset,

  input  logic         index_read_valid,
  input  logic [8:0]   index_read_set,
  output logic [255:0] index_read_data,

  input  logic         insert_valid,
  input  logic [63:0]  dec_fingerprint,
  input  logic [3:0]   dec_peer,
  input  logic [19:0]  dec_seq,
  input  logic [5:0]   dec_offset,
  input  logic [3:0]   dec_hit_ways,
  input  logic [3:0]   dec_valid_ways,

  output logic         sweep_active
);

  logic         insert_pending;
  logic         insert_request;
  logic         insert_write;
  logic         sweep_write;
  logic [7:0]   sweep_address;
  logic [1:0]   round_robin;
  logic [1:0]   insert_way;
  logic [3:0]   insert_way_select;
  logic         read_high;
  logic [63:0]  insert_entry;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [63:0]  macro_write_data;
  logic [3:0]   enable_low;
  logic [3:0]   enable_high;
  logic [255:0] read_data_low;
  logic [255:0] read_data_high;

  // inserts and the sweep yield to lookup reads
  assign insert_request = insert_valid | insert_pending;
  assign insert_write = insert_request & ~index_read_valid & ~sweep_active;
  assign sweep_write = sweep_active & ~index_read_valid;

  // the decision fields stay unchanged until the next decision, so only the request is kept
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_pending <= 1'b0;
    end else begin
      insert_pending <= insert_request & ~insert_write;
    end
  end

  // sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweep_write) begin
      sweep_active <= (sweep_address != 8'd255);
      sweep_address <= sweep_address + 8'd1;
    end
  end

  // way choice
  always_comb begin
    if (dec_hit_ways[0]) begin
      insert_way = 2'd0;
    end else if (dec_hit_ways[1]) begin
      insert_way = 2'd1;
    end else if (dec_hit_ways[2]) begin
      insert_way = 2'd2;
    end else if (dec_hit_ways[3]) begin
      insert_way = 2'd3;
    end else if (!dec_valid_ways[0]) begin
      insert_way = 2'd0;
    end else if (!dec_valid_ways[1]) begin
      insert_way = 2'd1;
    end else if (!dec_valid_ways[2]) begin
      insert_way = 2'd2;
    end else if (!dec_valid_ways[3]) begin
      insert_way = 2'd3;
    end else begin
      insert_way = round_robin;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= 2'd0;
    end else if (insert_write) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  assign insert_way_select = 4'b0001 << insert_way;

  // macro access
  assign insert_entry = {1'b1, dec_peer, dec_seq, dec_offset, dec_fingerprint[41:9]};
  assign macro_write = ~index_read_valid;
  assign macro_address = index_read_valid ? index_read_set[7:0] : (insert_write ? dec_fingerprint[7:0] : sweep_address);
  assign macro_write_data = sweep_active ? 64'd0 : insert_entry;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      enable_low[way] = (index_read_valid & ~index_read_set[8]) | (insert_write & insert_way_select[way] & ~dec_fingerprint[8]) | sweep_write;
      enable_high[way] = (index_read_valid & index_read_set[8]) | (insert_write & insert_way_select[way] & dec_fingerprint[8]) | sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    if (index_read_valid) begin
      read_high <= index_read_set[8];
    end
  end

  cdsc_sram_256x64 u_index_w0_lo (
    .clk        (clk),
    .enable     (enable_low[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_low[63:0])
  );

  cdsc_sram_256x64 u_index_w0_hi (
    .clk        (clk),
    .enable     (enable_high[0]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_high[63:0])
  );

  cdsc_sram_256x64 u_index_w1_lo (
    .clk        (clk),
    .enable     (enable_low[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_low[127:64])
  );

  cdsc_sram_256x64 u_index_w1_hi (
    .clk        (clk),
    .enable     (enable_high[1]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_high[127:64])
  );

  cdsc_sram_256x64 u_index_w2_lo (
    .clk        (clk),
    .enable     (enable_low[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_low[191:128])
  );

  cdsc_sram_256x64 u_index_w2_hi (
    .clk        (clk),
    .enable     (enable_high[2]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_high[191:128])
  );

  cdsc_sram_256x64 u_index_w3_lo (
    .clk        (clk),
    .enable     (enable_low[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_low[255:192])
  );

  cdsc_sram_256x64 u_index_w3_hi (
    .clk        (clk),
    .enable     (enable_high[3]),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (read_data_high[255:192])
  );

  assign index_read_data = read_high ? read_data_high : read_data_low;

endmodule
