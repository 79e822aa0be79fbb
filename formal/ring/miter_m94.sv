// Mutant 94 against the patched ring node of the configurations that ship
// Same inputs, from the same start of zeros, every output equal in every cycle,
// for any input sequence (rst and clear included, so no assumption on the reset
// synchronizer).
module miter_m94 (
  input logic       clk,
  input logic       rst,
  input logic       clear,
  input logic [7:0] ring_in_data,
  input logic       ring_in_valid,
  input logic       ack_tgl,
  input logic [7:0] ack_code,
  input logic [23:0] ack_data
);
  logic [7:0]   a_data, b_data;
  logic         a_valid, b_valid, a_tgl, b_tgl;
  logic [1:0]   a_op, b_op, a_branch, b_branch;
  logic [7:0]   a_addr, b_addr;
  logic [23:0]  a_rdata, b_rdata, a_word, b_word;
  logic [109:0] a_taps, b_taps;

  imc_ring_node_ref a (
    .clk(clk), .rst(rst), .clear(clear), .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ack_tgl(ack_tgl), .ack_code(ack_code), .ack_data(ack_data),
    .ring_out_data(a_data), .ring_out_valid(a_valid), .req_tgl(a_tgl), .req_op(a_op),
    .req_addr(a_addr), .req_data(a_rdata), .stage_taps(a_taps), .stage_word(a_word), .stage_branch(a_branch));

  imc_ring_node_m94 b (
    .clk(clk), .rst(rst), .clear(clear), .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid),
    .ack_tgl(ack_tgl), .ack_code(ack_code), .ack_data(ack_data),
    .ring_out_data(b_data), .ring_out_valid(b_valid), .req_tgl(b_tgl), .req_op(b_op),
    .req_addr(b_addr), .req_data(b_rdata), .stage_taps(b_taps), .stage_word(b_word), .stage_branch(b_branch));

  always @(posedge clk) begin
    assert ({a_data, a_valid, a_tgl, a_op, a_addr, a_rdata, a_taps, a_word, a_branch}
            == {b_data, b_valid, b_tgl, b_op, b_addr, b_rdata, b_taps, b_word, b_branch});
  end
endmodule
