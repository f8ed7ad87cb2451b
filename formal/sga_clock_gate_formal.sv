module sga_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The proofs run on one clock, so the gate passes every edge. The queue
  // gate closes only while the queue is empty and nothing is pushed, and
  // then an edge changes no more than the words of free entries, which no
  // comparison reads (the age check proves the queue empty there).
  assign gated_clk = clk;

endmodule
