// Core reset distribution from the reset synchroniser to the partitions and the port gate.
module mre_reset_pipeline (
  input  logic core_clk,
  input  logic sync_reset,        // mre_reset_sync output, asserts asynchronously
  output logic partition_reset,   // to every core_reset input
  output logic top_reset,         // mirrors the register at each core_reset input
  output logic port_open,         // gate for desc_ready
  output logic port_open_next     // next state of the gate, registered again beside each copy port
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic any_stage;

  // RESYNCHRONISE AND DISTRIBUTE
  // stage1 can go metastable when the synchroniser output asserts, so
  // nothing but stage2 reads it.
  always_ff @(posedge core_clk) begin
    stage1 <= sync_reset;
    stage2 <= stage1;
    stage3 <= stage2;
    partition_reset <= stage3;
    top_reset <= partition_reset;
  end

  // PORT GATE
  // Closed from the edge after stage2 asserts until the edge after the
  // last reset register has released.
  assign any_stage = stage2 | stage3 | partition_reset | top_reset;
  assign port_open_next = ~any_stage;

  always_ff @(posedge core_clk) begin
    port_open <= port_open_next;
  end

endmodule
