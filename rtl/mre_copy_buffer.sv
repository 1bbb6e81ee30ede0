// Copy-bus retiming buffer between a slice and its copy port.
module mre_copy_buffer
  import mre_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  input  logic                         port_open_next,   // gate state for the next cycle

  // COPIES FROM THE SLICE
  input  logic                         slice_valid,
  input  logic [3:0]                   slice_port,
  input  logic [COPY_FIELDS_WIDTH-1:0] slice_fields,
  input  logic                         slice_tagged,
  input  logic [HANDLE_WIDTH-1:0]      slice_handle,
  input  logic                         slice_last,
  input  logic                         slice_error,
  output logic                         slice_ready,

  // COPY PORT
  output logic                         copy_valid,
  input  logic                         copy_ready,
  output logic [3:0]                   copy_port,
  output logic [HEADER_WIDTH-1:0]      copy_header,
  output logic                         copy_tagged,
  output logic [HANDLE_WIDTH-1:0]      copy_handle,
  output logic                         copy_last,
  output logic                         copy_error
);

  // The slice may still deliver three copies after slice_ready falls: the one
  // on the bus and two more after it samples the low. Ready is computed one
  // edge before it is seen, so with one copy held in steady flow the buffer
  // needs 1 + 1 + 3 entries to keep ready high at one copy a cycle.
  localparam int IN_FLIGHT = 3;
  localparam int DEPTH = 5;
  localparam int READY_LIMIT = DEPTH - IN_FLIGHT - 1;
  localparam int FIFO_DEPTH = DEPTH - 1;

  // A copy is kept as the header fields that vary, as the slice sends them.
  // The I-TAG repeats the PCP, DEI and I-SID of these, and is rebuilt at the port.
  localparam int COPY_WIDTH = 4 + COPY_FIELDS_WIDTH + 1 + HANDLE_WIDTH + 1 + 1;

  logic                  reset;
  logic [COPY_WIDTH-1:0] slice_copy;
  logic [COPY_WIDTH-1:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_clk;
  logic [FIFO_DEPTH-1:0] entry_load;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [2:0]            fifo_count;
  logic [2:0]            fifo_count_next;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic                  fifo_push;
  logic                  fifo_pop;
  logic [COPY_WIDTH-1:0] head_data;
  logic [COPY_WIDTH-1:0] head_data_next;
  logic                  head_valid;
  logic                  head_valid_next;
  logic                  head_free;
  logic                  head_load;
  logic                  head_clk;
  logic                  pop;
  logic [2:0]            occupancy_next;

  // LOCAL RESET REGISTER
  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // COPY WORD
  assign slice_copy = {slice_port, slice_fields, slice_tagged, slice_handle, slice_last, slice_error};

  // PORT HANDSHAKE
  // The valid output is its own register, equal to the head's valid and the port gate of the
  // reset pipeline, so the port is driven from beside it and not across the strip.
  always_ff @(posedge core_clk) begin
    copy_valid <= head_valid_next & port_open_next;
  end

  assign pop = copy_valid & copy_ready;
  assign head_free = ~head_valid | pop;

  // ENTRY SELECTION
  // A copy goes straight to the head when the head frees and nothing waits,
  // otherwise it joins the FIFO behind the waiting copies.
  assign fifo_empty = fifo_count == 3'd0;
  assign fifo_full = fifo_count == 3'(FIFO_DEPTH);
  assign fifo_pop = head_free & ~fifo_empty;
  assign fifo_push = slice_valid & ~(head_free & fifo_empty);
  assign head_load = head_free & (slice_valid | ~fifo_empty);
  assign head_valid_next = head_valid & ~pop | head_load;
  assign head_data_next = fifo_empty ? slice_copy : fifo_data[read_pointer];

  always_comb begin
    fifo_count_next = fifo_count;
    if (fifo_push & ~fifo_pop) begin
      fifo_count_next = fifo_count + 3'd1;
    end else if (fifo_pop & ~fifo_push) begin
      fifo_count_next = fifo_count - 3'd1;
    end
  end

  assign occupancy_next = fifo_count_next + {2'b00, head_valid_next};

  // POINTERS AND FLAGS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
      slice_ready <= 1'b0;
    end else begin
      if (fifo_push) begin
        write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      fifo_count <= fifo_count_next;
      head_valid <= head_valid_next;
      slice_ready <= occupancy_next <= 3'(READY_LIMIT);
    end
  end

  // FIFO ENTRIES
  // Every copy from the slice is written into the entry at the write
  // pointer, which is free whenever one arrives, and the pointer moves only
  // when the copy stays. The entry gates thus do not wait for copy_ready,
  // whose port budget left them 17.2 ps short at SS (run 2026-12-22-top-5).
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    assign entry_load[i] = slice_valid & (write_pointer == 3'(i));

    mre_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [COPY_WIDTH-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= slice_copy;
    end

    assign fifo_data[i] = entry;
  end

  // HEAD REGISTER
  mre_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_data_next;
  end

  // LAST AND ERROR
  // These two leave the head in registers of their own with a reset, so that
  // they are known from reset on, before the first copy.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      copy_last <= 1'b0;
      copy_error <= 1'b0;
    end else if (head_load) begin
      copy_last <= head_data_next[1];
      copy_error <= head_data_next[0];
    end
  end

  // HEADER REBUILD
  logic [COPY_FIELDS_WIDTH-1:0] head_fields;
  logic [47:0]                  backbone_da;
  logic [47:0]                  backbone_sa;
  logic [15:0]                  tag_control;
  logic [47:0]                  service_tag;

  logic                         stored_last;
  logic                         stored_error;

  assign {copy_port, head_fields, copy_tagged, copy_handle, stored_last, stored_error} = head_data;
  assign backbone_da = {head_fields[107:104], 4'h3, head_fields[103:64]};
  assign backbone_sa = head_fields[63:16];
  assign tag_control = head_fields[15:0];
  assign service_tag = {ITAG_TPID, tag_control[15:12], 4'b0000, backbone_da[23:0]};

  always_comb begin
    if (copy_tagged) begin
      copy_header = {backbone_da, backbone_sa, BTAG_TPID, tag_control, service_tag};
    end else begin
      copy_header = {backbone_da, backbone_sa, service_tag, 32'd0};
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

  // OVERFLOW CHECK
  always_ff @(posedge core_clk) begin
    if (checks_armed) begin
      assert (!(fifo_push && fifo_full && !fifo_pop));
    end
  end

endmodule
