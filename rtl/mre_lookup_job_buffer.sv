// Job buffer between way select and the job bus, one clock gate per entry.
module mre_lookup_job_buffer
  import mre_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input  logic                 core_clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [JOB_WIDTH-1:0] push_job,
  input  logic                 pop,
  output logic [JOB_WIDTH-1:0] head_job,
  output logic                 empty
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [JOB_WIDTH-1:0]   entry [DEPTH];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [JOB_WIDTH-1:0] job;

    mre_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (push && write_index == INDEX_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job <= push_job;
    end

    assign entry[i] = job;
  end

  assign head_job = entry[read_index];
  assign empty = (count == '0);

  // POINTERS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // CHECK ARMING
  logic [15:0] check_arm;         // read by the assertions only
  logic        checks_armed;

  always_ff @(posedge core_clk) begin
    if (check_arm != CHECK_ARMED) begin
      if (!reset) begin
        check_arm <= '0;
      end else if (check_arm == CHECK_RESET_EDGES) begin
        check_arm <= CHECK_ARMED;
      end else begin
        check_arm <= check_arm + 16'd1;
      end
    end
  end

  assign checks_armed = !reset && check_arm == CHECK_ARMED;

  // CHECKS
  never_overflows : assert property (@(posedge core_clk) disable iff (!checks_armed)
    !(push && !pop && count == COUNT_WIDTH'(DEPTH)));

  never_underflows : assert property (@(posedge core_clk) disable iff (!checks_armed)
    !(pop && empty));

endmodule
