module cdsc_ingress (
  input  logic        clk,
  input  logic        reset,
  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tid,
  output logic        chunker_valid,
  output logic [63:0] chunker_data,
  output logic [3:0]  chunker_peer,
  output logic        fingerprint_valid,
  output logic [63:0] fingerprint_data,
  output logic        delay_valid,
  output logic [63:0] delay_data,
  output logic [3:0]  delay_peer
);

  // one register copy for each consumer, so that no pin drives the whole
  // west end; keep stops synthesis from merging the copies into one.
  // beats on the pins while reset is asserted are taken as idle

  // chunker copy
  (* keep *)
  always_ff @(posedge clk) begin
    chunker_valid <= s_axis_tvalid & ~reset;
    chunker_data  <= s_axis_tdata;
    chunker_peer  <= s_axis_tid;
  end

  // fingerprint copy
  (* keep *)
  always_ff @(posedge clk) begin
    fingerprint_valid <= s_axis_tvalid & ~reset;
    fingerprint_data  <= s_axis_tdata;
  end

  // delay line copy
  (* keep *)
  always_ff @(posedge clk) begin
    delay_valid <= s_axis_tvalid & ~reset;
    delay_data  <= s_axis_tdata;
    delay_peer  <= s_axis_tid;
  end

endmodule
