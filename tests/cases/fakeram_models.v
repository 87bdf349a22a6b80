// the kit model ORs write data into the old word, which keeps an unknown word unknown after the index sweep, so these write it
// read data changes 10 ps after the clock, as flop outputs do in the cell models
module fakeram_array #(
  parameter BITS = 64
) (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [7:0]      addr_in,
  input      [BITS-1:0] wd_in,
  output reg [BITS-1:0] rd_out
);

  reg [BITS-1:0] mem [0:255];
  integer word;

  // an unknown enable, write or address may have written any word
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= #0.01 {BITS{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= #0.01 mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= #0.01 mem[addr_in];
      mem[addr_in] <= wd_in;
    end else begin
      rd_out <= #0.01 {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  fakeram_array #(.BITS(64)) u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  fakeram_array #(.BITS(128)) u_array (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
