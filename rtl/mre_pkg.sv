// Shared sizes and field positions of the replication engine.
package mre_pkg;

  // SIZES
  localparam int DESC_WIDTH = 96;
  localparam int HANDLE_WIDTH = 48;
  localparam int GROUP_WIDTH = 10;
  localparam int ECT_WIDTH = 4;
  localparam int ISID_WIDTH = 24;
  localparam int NICKNAME_WIDTH = 20;
  localparam int KEY_WIDTH = 48;
  localparam int WAYS = 8;
  localparam int SLICES = 4;
  localparam int PORTS_PER_SLICE = 16;
  localparam int HEADER_WIDTH = 176;
  localparam int COPY_FIELDS_WIDTH = 108;             // header bits that vary, slice to copy buffer
  localparam int JOB_QUEUE_DEPTH = 16;                // jobs per slice queue, 8 to 16 accepted
  localparam int CLEAR_CYCLES = 256;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int LOOKUP_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4 * SLICE_SCAN_CHAINS + LOOKUP_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  // BUCKET HASH
  // Way W's bucket is the key, read as a polynomial over GF(2) with bit i the coefficient of x^i,
  // modulo its own irreducible polynomial of degree 8 (x^8 implied). Distinct polynomials keep
  // keys that collide in one way apart in the others.
  localparam logic [7:0] HASH_POLYNOMIAL [WAYS] = '{8'h1D, 8'h2B, 8'h5F, 8'h63, 8'h65, 8'h69, 8'h71, 8'h87};

  // DESCRIPTOR FIELDS
  localparam int DESC_ISID_LSB = 0;
  localparam int DESC_NICKNAME_LSB = 24;
  localparam int DESC_ECT_LSB = 44;
  localparam int DESC_HANDLE_LSB = 48;

  // JOB BUS
  localparam int JOB_WIDTH = 107;
  localparam logic JOB_KIND_JOB = 1'b0;
  localparam logic JOB_KIND_ACCESS = 1'b1;

  // job fields
  localparam int JOB_GROUP_LSB = 0;
  localparam int JOB_ECT_LSB = 10;
  localparam int JOB_ISID_LSB = 14;
  localparam int JOB_NICKNAME_LSB = 38;
  localparam int JOB_HANDLE_LSB = 58;
  localparam int JOB_MARKER_BIT = 106;

  // access fields
  localparam int ACCESS_WRITE_BIT = 0;
  localparam int ACCESS_OFFSET_LSB = 1;
  localparam int ACCESS_OFFSET_WIDTH = 10;
  localparam int ACCESS_WDATA_LSB = 11;
  localparam int ACCESS_PARITY_INVERT_BIT = 43;

  // TABLE REQUEST TARGETS
  localparam logic [2:0] TARGET_HASH = 3'd0;
  localparam logic [2:0] TARGET_LOOKUP_REGS = 3'd1;
  localparam logic [2:0] TARGET_SLICE0 = 3'd4;

  // HASH ENTRY
  localparam int ENTRY_KEY_LSB = 0;
  localparam int ENTRY_GROUP_LSB = 48;
  localparam int ENTRY_VALID_BIT = 58;
  localparam int ENTRY_PARITY_BIT = 59;

  // REWRITE ENTRY
  localparam int REWRITE_VID_LSB = 0;
  localparam int REWRITE_PCP_LSB = 12;
  localparam int REWRITE_DEI_BIT = 15;
  localparam int REWRITE_TAGGED_BIT = 16;
  localparam int REWRITE_PARITY_BIT = 31;

  // CHECKS
  // A module's assertions arm once its reset has been high for six edges in a
  // row. A random power-up state of the reset pipeline fakes that only by rare
  // chance, so gate simulation from random starts does not trip them.
  localparam logic [15:0] CHECK_ARMED = 16'hA5C3;
  localparam logic [15:0] CHECK_RESET_EDGES = 16'd5;

  // HEADER CONSTANTS
  localparam logic [15:0] BTAG_TPID = 16'h88A8;
  localparam logic [15:0] ITAG_TPID = 16'h88E7;

endpackage
