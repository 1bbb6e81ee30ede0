// Job queue of a replication slice, with one clock gate per entry.
module mre_slice_queue
  import mre_pkg::*;
#(
  parameter int ENTRIES = JOB_QUEUE_DEPTH - 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 push,
  input  logic [JOB_WIDTH-1:0] push_job,
  input  logic                 pop,
  output logic                 empty,
  output logic                 full,
  output logic [JOB_WIDTH-1:0] head_job
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ENTRIES - 1);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [ENTRIES-1:0]     read_select;  // one-hot twin of read_index, for the head select
  logic [COUNT_WIDTH-1:0] count;
  logic [JOB_WIDTH-1:0]   entry_job [ENTRIES];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      read_select <= ENTRIES'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign full = (count == COUNT_WIDTH'(ENTRIES));

  // STORAGE
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                 entry_clk;
    logic [JOB_WIDTH-1:0] job;

    mre_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_index == INDEX_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job <= push_job;
    end

    assign entry_job[i] = job;
  end

  // The head is an AND-OR over the entries under the one-hot select, so the
  // bitmap bank's address is not behind a decode of the binary index
  // (the routed slice missed setup by 4.8 ps on read_index to the bank's
  // address, run 2026-12-22-slice-5).
  always_comb begin
    head_job = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_job = head_job | ({JOB_WIDTH{read_select[i]}} & entry_job[i]);
    end
  end

  // CHECK ARMING
  logic [15:0] check_arm;         // read by the assertions only
  logic        checks_armed;

  always_ff @(posedge clk) begin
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
  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
      assert (read_select == ENTRIES'(1) << read_index);
    end
  end

endmodule
