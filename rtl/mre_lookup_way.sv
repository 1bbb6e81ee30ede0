// One hash way: bucket hash, bank address register, bank and compare stage.
module mre_lookup_way
  import mre_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic [KEY_WIDTH-1:0]   lookup_key,      // stage 0
  input  logic                   lookup,          // stage 0 holds a descriptor
  input  logic                   access,          // stage 0 holds a table access to this way
  input  logic                   access_write,
  input  logic [7:0]             access_bucket,
  input  logic                   clear,
  input  logic [7:0]             clear_bucket,
  input  logic [63:0]            write_data,      // stage 1
  input  logic [KEY_WIDTH-1:0]   stage1_key,      // stage 1
  input  logic                   stage1_lookup,   // stage 1 holds a descriptor
  input  logic                   compare,         // stage 2 holds a descriptor
  output logic [63:0]            read_data,       // stage 2, valid only after a read
  output logic                   hit,             // stage 3
  output logic                   parity_error,    // stage 3
  output logic [GROUP_WIDTH-1:0] group            // stage 3
);

  // BUCKET HASH
  // Bucket bit j is the XOR of the key bits whose power of x has bit j set modulo the polynomial,
  // written as one reduction per bit so that it maps to a balanced tree.
  function automatic logic [7:0][KEY_WIDTH-1:0] hash_masks(input logic [7:0] polynomial);
    logic [7:0] remainder;
    remainder = 8'd1;
    for (int i = 0; i < KEY_WIDTH; i++) begin
      for (int j = 0; j < 8; j++) begin
        hash_masks[j][i] = remainder[j];
      end
      remainder = {remainder[6:0], 1'b0} ^ (remainder[7] ? polynomial : 8'd0);
    end
  endfunction

  localparam logic [7:0][KEY_WIDTH-1:0] HASH_MASK = hash_masks(HASH_POLYNOMIAL[WAY]);

  logic [7:0] bucket;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bucket[j] = ^(lookup_key & HASH_MASK[j]);
    end
  end

  // BANK ADDRESS
  logic       bank_enable;
  logic       bank_write;
  logic [7:0] bank_address;

  always_ff @(posedge core_clk) begin
    bank_enable <= clear | lookup | access;
    bank_write <= clear | (access & access_write);
    if (clear) begin
      bank_address <= clear_bucket;
    end else if (access) begin
      bank_address <= access_bucket;
    end else begin
      bank_address <= bucket;
    end
  end

  // BANK
  mre_sram_hash u_bank (
    .clk        (core_clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // COMPARE KEY
  // Each way keeps its own copy of the key beside its compare, because one
  // register driving all eight across the lookup missed setup once routed.
  logic                 key_clk;
  logic [KEY_WIDTH-1:0] compare_key;

  mre_clock_gate u_key_gate (
    .clk       (core_clk),
    .enable    (stage1_lookup),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    compare_key <= stage1_key;
  end

  // COMPARE
  // Hit and parity are qualified here so that a bank left idle, whose output is unknown, reads as neither.
  always_ff @(posedge core_clk) begin
    hit <= compare & read_data[ENTRY_VALID_BIT] & (read_data[ENTRY_KEY_LSB +: KEY_WIDTH] == compare_key);
    parity_error <= compare & (^read_data[ENTRY_PARITY_BIT:0]);
    group <= read_data[ENTRY_GROUP_LSB +: GROUP_WIDTH];
  end

endmodule
