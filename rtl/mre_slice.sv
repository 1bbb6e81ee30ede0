// Replication slice: job queue, bitmap fetch, port walk and copy bus for 16 egress ports.
module mre_slice
  import mre_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,      // stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic                         job_valid,
  input  logic                         job_kind,
  input  logic [JOB_WIDTH-1:0]         job_data,
  output logic                         job_credit,
  output logic                         drain_done,
  output logic                         tbl_rsp_valid,
  output logic [31:0]                  tbl_rsp_data,
  output logic                         copy_valid,
  input  logic                         copy_ready,
  output logic [3:0]                   copy_port,
  output logic [COPY_FIELDS_WIDTH-1:0] copy_fields,
  output logic                         copy_tagged,
  output logic [HANDLE_WIDTH-1:0]      copy_handle,
  output logic                         copy_last,
  output logic                         copy_error
);

  // The job input register holds the last of the credits the lookup grants.
  localparam int QUEUE_ENTRIES = JOB_QUEUE_DEPTH - 1;

  // slice register words, offset[9:2] within 0xC00 to 0xFFC
  localparam logic [7:0] REG_BSA_LOW = 8'h00;
  localparam logic [7:0] REG_BSA_HIGH = 8'h01;
  localparam logic [7:0] REG_COPIES = 8'h04;
  localparam logic [7:0] REG_BITMAP_PARITY_ERRORS = 8'h05;
  localparam logic [7:0] REG_REWRITE_PARITY_ERRORS = 8'h06;

  typedef struct packed {
    logic [HANDLE_WIDTH-1:0]   handle;
    logic [NICKNAME_WIDTH-1:0] nickname;
    logic [ISID_WIDTH-1:0]     isid;
    logic [ECT_WIDTH-1:0]      ect;
  } job_info_t;

  function automatic logic [15:0] lowest_bit(input logic [15:0] bits);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      lowest_bit[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
  endfunction

  function automatic logic [3:0] port_of(input logic [15:0] onehot);
    port_of = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        port_of = port_of | 4'(i);
      end
    end
  endfunction

  function automatic logic only_one(input logic [15:0] bits);
    logic any;
    logic many;
    any = 1'b0;
    many = 1'b0;
    for (int i = 0; i < 16; i++) begin
      many = many || (any && bits[i]);
      any = any || bits[i];
    end
    only_one = any && !many;
  endfunction

  assign scan_out = '0;

  // PIN REGISTERS
  logic                           reset_q;
  logic                           copy_ready_q;
  logic                           in_valid;
  logic [JOB_WIDTH-1:0]           in_job;
  logic                           access_valid;
  logic                           access_write;
  logic [ACCESS_OFFSET_WIDTH-1:0] access_offset;
  logic [31:0]                    access_wdata;
  logic                           access_parity_invert;
  logic                           job_arrival;
  logic                           access_arrival;
  logic                           in_clk;
  logic                           access_clk;
  logic                           in_leaves;

  assign job_arrival = job_valid && job_kind == JOB_KIND_JOB;
  assign access_arrival = job_valid && job_kind == JOB_KIND_ACCESS;

  always_ff @(posedge core_clk) begin
    reset_q <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      copy_ready_q <= 1'b0;
      in_valid <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      copy_ready_q <= copy_ready;
      in_valid <= job_arrival || (in_valid && !in_leaves);
      access_valid <= access_arrival;
    end
  end

  mre_clock_gate u_in_gate (
    .clk       (core_clk),
    .enable    (job_arrival),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_job <= job_data;
  end

  mre_clock_gate u_access_gate (
    .clk       (core_clk),
    .enable    (access_arrival),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= job_data[ACCESS_WRITE_BIT];
    access_offset <= job_data[ACCESS_OFFSET_LSB +: ACCESS_OFFSET_WIDTH];
    access_wdata <= job_data[ACCESS_WDATA_LSB +: 32];
    access_parity_invert <= job_data[ACCESS_PARITY_INVERT_BIT];
  end

  // ACCESS DECODE
  logic access_bitmap;
  logic access_rewrite;
  logic access_register;
  logic access_sram_read;

  assign access_bitmap = access_valid && !access_offset[9];
  assign access_rewrite = access_valid && access_offset[9:8] == 2'b10;
  assign access_register = access_valid && access_offset[9:8] == 2'b11;
  assign access_sram_read = (access_bitmap || access_rewrite) && !access_write;

  // TABLE CLEAR
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == 8'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // JOB QUEUE
  logic                 queue_empty;
  logic                 queue_full;
  logic [JOB_WIDTH-1:0] queue_head;
  logic                 queue_push;
  logic                 fetch;
  logic                 fetch_room;
  logic                 fetch_from_queue;
  logic                 fetch_from_input;
  logic [JOB_WIDTH-1:0] fetch_job;

  assign fetch_job = queue_empty ? in_job : queue_head;
  assign fetch = (in_valid || !queue_empty) && fetch_room && !access_bitmap && !clearing;
  assign fetch_from_queue = fetch && !queue_empty;
  assign fetch_from_input = fetch && queue_empty;
  assign queue_push = in_valid && !fetch_from_input && (!queue_full || fetch_from_queue);
  assign in_leaves = fetch_from_input || queue_push;

  mre_slice_queue #(
    .ENTRIES (QUEUE_ENTRIES)
  ) u_queue (
    .clk      (core_clk),
    .reset    (reset_q),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_job (in_job),
    .pop      (fetch_from_queue),
    .empty    (queue_empty),
    .full     (queue_full),
    .head_job (queue_head)
  );

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      job_credit <= 1'b0;
    end else begin
      job_credit <= fetch;
    end
  end

  // BITMAP FETCH
  logic                   fetch_valid;
  logic                   fetch_marker;
  logic                   fetch_bank;
  logic                   fetch_half;
  job_info_t              fetch_info;
  logic                   fetch_clk;
  logic [GROUP_WIDTH-1:0] fetch_group;
  logic                   fetch_read;

  assign fetch_group = fetch_job[JOB_GROUP_LSB +: GROUP_WIDTH];
  assign fetch_read = fetch && !fetch_job[JOB_MARKER_BIT];

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
    end
  end

  mre_clock_gate u_fetch_gate (
    .clk       (core_clk),
    .enable    (fetch),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_marker <= fetch_job[JOB_MARKER_BIT];
    fetch_bank <= fetch_group[9];
    fetch_half <= fetch_group[0];
    fetch_info.handle <= fetch_job[JOB_HANDLE_LSB +: HANDLE_WIDTH];
    fetch_info.nickname <= fetch_job[JOB_NICKNAME_LSB +: NICKNAME_WIDTH];
    fetch_info.isid <= fetch_job[JOB_ISID_LSB +: ISID_WIDTH];
    fetch_info.ect <= fetch_job[JOB_ECT_LSB +: ECT_WIDTH];
  end

  // BITMAP BANKS
  logic [1:0]  bitmap_enable;
  logic        bitmap_write;
  logic [7:0]  bitmap_address;
  logic [33:0] bitmap_write_data;
  logic [33:0] bitmap_read_data [2];
  logic [33:0] access_bitmap_word;

  assign access_bitmap_word = {^access_wdata[31:16] ^ access_parity_invert, access_wdata[31:16],
                               ^access_wdata[15:0] ^ access_parity_invert, access_wdata[15:0]};

  always_comb begin
    if (clearing) begin
      bitmap_enable = 2'b11;
      bitmap_write = 1'b1;
      bitmap_address = clear_address;
    end else if (access_bitmap) begin
      bitmap_enable = {access_offset[8], !access_offset[8]};
      bitmap_write = access_write;
      bitmap_address = access_offset[7:0];
    end else begin
      bitmap_enable = {fetch_read && fetch_group[9], fetch_read && !fetch_group[9]};
      bitmap_write = 1'b0;
      bitmap_address = fetch_group[8:1];
    end
  end

  assign bitmap_write_data = clearing ? '0 : access_bitmap_word;

  for (genvar b = 0; b < 2; b++) begin : g_bitmap
    mre_sram_bitmap u_bank (
      .clk        (core_clk),
      .enable     (bitmap_enable[b]),
      .write      (bitmap_write),
      .address    (bitmap_address),
      .write_data (bitmap_write_data),
      .read_data  (bitmap_read_data[b])
    );
  end

  // BITMAP LANDING
  logic [33:0] landing_word;
  logic [16:0] landing_half;
  logic [15:0] landing_bits;
  logic        landing_parity_ok;
  logic        landing_valid;
  logic        landing_single;
  logic        bitmap_parity_error;

  assign landing_word = fetch_bank ? bitmap_read_data[1] : bitmap_read_data[0];
  assign landing_half = fetch_half ? landing_word[33:17] : landing_word[16:0];
  assign landing_bits = landing_half[15:0];
  assign landing_parity_ok = !(^landing_half);
  assign landing_single = only_one(landing_bits);

  // Jobs with an empty bitmap or bad parity are dropped here, so they cost the walk no cycle.
  assign landing_valid = fetch_valid && (fetch_marker || (landing_parity_ok && |landing_bits));

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      bitmap_parity_error <= 1'b0;
    end else begin
      bitmap_parity_error <= fetch_valid && !fetch_marker && !landing_parity_ok;
    end
  end

  // WALK CONTROL
  logic        walk_valid;
  logic        walk_marker;
  logic        walk_single;
  logic        walk_fresh;
  logic [15:0] walk_bits;
  job_info_t   walk_info;
  logic        next_valid;
  logic        next_marker;
  logic        next_single;
  logic [15:0] next_bits;
  job_info_t   next_info;
  logic        walk_go;
  logic        walk_issue;
  logic        walk_done;
  logic        walk_free;
  logic        walk_held;
  logic        next_load;
  logic [15:0] walk_lowest;
  logic [15:0] walk_remaining;
  logic [3:0]  walk_port;

  assign walk_go = copy_ready_q && !access_rewrite;
  assign walk_issue = walk_valid && !walk_marker && walk_go;
  assign walk_done = walk_valid && (walk_marker || (walk_single && walk_go));
  assign walk_free = !walk_valid || walk_done;
  assign walk_held = walk_valid && !walk_done;
  assign next_load = next_valid ? walk_free : !walk_free;
  assign walk_lowest = lowest_bit(walk_bits);
  assign walk_remaining = walk_bits & ~walk_lowest;
  assign walk_port = port_of(walk_lowest);

  // A fetch is started only if its bitmap finds a free register even when the walk then stalls.
  assign fetch_room = !((walk_held && next_valid) || (walk_held && fetch_valid) || (next_valid && fetch_valid));

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      walk_valid <= 1'b0;
      next_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      if (walk_free) begin
        walk_valid <= next_valid || landing_valid;
      end
      if (next_load) begin
        next_valid <= landing_valid;
      end else if (walk_free) begin
        next_valid <= 1'b0;
      end
      drain_done <= walk_valid && walk_marker;
    end
  end

  // WALK REGISTER
  always_ff @(posedge core_clk) begin
    if (walk_free) begin
      walk_fresh <= 1'b1;
      if (next_valid) begin
        walk_marker <= next_marker;
        walk_bits <= next_bits;
        walk_single <= next_single;
      end else begin
        walk_marker <= fetch_marker;
        walk_bits <= landing_bits;
        walk_single <= landing_single;
      end
    end else if (walk_issue) begin
      walk_fresh <= 1'b0;
      walk_bits <= walk_remaining;
      walk_single <= only_one(walk_remaining);
    end
  end

  always_ff @(posedge core_clk) begin
    if (next_load) begin
      next_marker <= fetch_marker;
      next_bits <= landing_bits;
      next_single <= landing_single;
    end
  end

  // JOB INFO
  logic walk_info_clk;
  logic next_info_clk;

  mre_clock_gate u_walk_info_gate (
    .clk       (core_clk),
    .enable    (walk_free && (next_valid || fetch_valid)),
    .scan_en   (scan_en),
    .gated_clk (walk_info_clk)
  );

  always_ff @(posedge walk_info_clk) begin
    walk_info <= next_valid ? next_info : fetch_info;
  end

  mre_clock_gate u_next_info_gate (
    .clk       (core_clk),
    .enable    (next_load && fetch_valid),
    .scan_en   (scan_en),
    .gated_clk (next_info_clk)
  );

  always_ff @(posedge next_info_clk) begin
    next_info <= fetch_info;
  end

  // REWRITE BANK
  logic        rewrite_enable;
  logic        rewrite_write;
  logic [7:0]  rewrite_address;
  logic [31:0] rewrite_write_data;
  logic [31:0] rewrite_read_data;
  logic        access_rewrite_parity;

  assign access_rewrite_parity = ^access_wdata[16:0] ^ access_parity_invert;

  always_comb begin
    if (clearing) begin
      rewrite_enable = 1'b1;
      rewrite_write = 1'b1;
      rewrite_address = clear_address;
    end else if (access_rewrite) begin
      rewrite_enable = 1'b1;
      rewrite_write = access_write;
      rewrite_address = access_offset[7:0];
    end else begin
      rewrite_enable = walk_issue;
      rewrite_write = 1'b0;
      rewrite_address = {walk_port, walk_info.ect};
    end
  end

  assign rewrite_write_data = clearing ? '0 : {access_rewrite_parity, 14'b0, access_wdata[16:0]};

  mre_sram_rewrite u_rewrite (
    .clk        (core_clk),
    .enable     (rewrite_enable),
    .write      (rewrite_write),
    .address    (rewrite_address),
    .write_data (rewrite_write_data),
    .read_data  (rewrite_read_data)
  );

  // REWRITE READ STAGE
  logic                      read_valid;
  logic [3:0]                read_port;
  logic                      read_last;
  logic [HANDLE_WIDTH-1:0]   read_handle;
  logic [NICKNAME_WIDTH-1:0] read_nickname;
  logic [ISID_WIDTH-1:0]     read_isid;
  logic                      read_info_clk;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= walk_issue;
    end
  end

  always_ff @(posedge core_clk) begin
    read_port <= walk_port;
    read_last <= walk_single;
  end

  // Reload the job fields only on the first port of a job.
  mre_clock_gate u_read_info_gate (
    .clk       (core_clk),
    .enable    (walk_issue && walk_fresh),
    .scan_en   (scan_en),
    .gated_clk (read_info_clk)
  );

  always_ff @(posedge read_info_clk) begin
    read_handle <= walk_info.handle;
    read_nickname <= walk_info.nickname;
    read_isid <= walk_info.isid;
  end

  // HEADER FIELDS
  // Only the header fields that vary leave the slice: B-DA without its fixed
  // nibble, B-SA and the B-TAG TCI, which an untagged copy carries as well.
  // The copy buffer adds the constants and builds the I-TAG from these.
  logic [31:0]                  bsa_low;
  logic [15:0]                  bsa_high;
  logic [11:0]                  rewrite_vid;
  logic [2:0]                   rewrite_pcp;
  logic                         rewrite_dei;
  logic                         rewrite_tagged;
  logic                         rewrite_parity_error;
  logic [COPY_FIELDS_WIDTH-1:0] fields;

  assign rewrite_vid = rewrite_read_data[REWRITE_VID_LSB +: 12];
  assign rewrite_pcp = rewrite_read_data[REWRITE_PCP_LSB +: 3];
  assign rewrite_dei = rewrite_read_data[REWRITE_DEI_BIT];
  assign rewrite_tagged = rewrite_read_data[REWRITE_TAGGED_BIT];
  assign rewrite_parity_error = ^rewrite_read_data;
  assign fields = {read_nickname, read_isid, bsa_high, bsa_low, rewrite_pcp, rewrite_dei, rewrite_vid};

  // COPY OUTPUT
  logic copy_clk;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      copy_valid <= 1'b0;
      copy_port <= '0;
      copy_tagged <= 1'b0;
      copy_last <= 1'b0;
      copy_error <= 1'b0;
    end else begin
      copy_valid <= read_valid;
      copy_port <= read_valid ? read_port : '0;
      copy_tagged <= read_valid && rewrite_tagged;
      copy_last <= read_valid && read_last;
      copy_error <= read_valid && rewrite_parity_error;
    end
  end

  mre_clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_fields <= fields;
    copy_handle <= read_handle;
  end

  // COUNTERS
  logic [31:0] copies;
  logic [31:0] bitmap_parity_errors;
  logic [31:0] rewrite_parity_errors;

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      copies <= '0;
      bitmap_parity_errors <= '0;
      rewrite_parity_errors <= '0;
    end else begin
      if (copy_valid) begin
        copies <= copies + 1'b1;
      end
      if (bitmap_parity_error) begin
        bitmap_parity_errors <= bitmap_parity_errors + 1'b1;
      end
      if (copy_valid && copy_error) begin
        rewrite_parity_errors <= rewrite_parity_errors + 1'b1;
      end
    end
  end

  // B-SA REGISTER
  logic bsa_write_low;
  logic bsa_write_high;
  logic bsa_low_clk;
  logic bsa_high_clk;

  assign bsa_write_low = access_register && access_write && access_offset[7:0] == REG_BSA_LOW;
  assign bsa_write_high = access_register && access_write && access_offset[7:0] == REG_BSA_HIGH;

  mre_clock_gate u_bsa_low_gate (
    .clk       (core_clk),
    .enable    (reset_q || bsa_write_low),
    .scan_en   (scan_en),
    .gated_clk (bsa_low_clk)
  );

  always_ff @(posedge bsa_low_clk) begin
    if (reset_q) begin
      bsa_low <= '0;
    end else begin
      bsa_low <= access_wdata;
    end
  end

  mre_clock_gate u_bsa_high_gate (
    .clk       (core_clk),
    .enable    (reset_q || bsa_write_high),
    .scan_en   (scan_en),
    .gated_clk (bsa_high_clk)
  );

  always_ff @(posedge bsa_high_clk) begin
    if (reset_q) begin
      bsa_high <= '0;
    end else begin
      bsa_high <= access_wdata[15:0];
    end
  end

  // ACCESS RESPONSE
  logic        response_pending;
  logic        response_rewrite;
  logic        response_bank;
  logic [31:0] register_read_data;
  logic [31:0] response_bitmap;
  logic        response_clk;

  always_comb begin
    case (access_offset[7:0])
      REG_BSA_LOW: register_read_data = bsa_low;
      REG_BSA_HIGH: register_read_data = {16'b0, bsa_high};
      REG_COPIES: register_read_data = copies;
      REG_BITMAP_PARITY_ERRORS: register_read_data = bitmap_parity_errors;
      REG_REWRITE_PARITY_ERRORS: register_read_data = rewrite_parity_errors;
      default: register_read_data = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      response_pending <= 1'b0;
      tbl_rsp_valid <= 1'b0;
    end else begin
      response_pending <= access_sram_read;
      tbl_rsp_valid <= (access_valid && !access_sram_read) || response_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    response_rewrite <= access_rewrite;
    response_bank <= access_offset[8];
  end

  assign response_bitmap = response_bank ? {bitmap_read_data[1][32:17], bitmap_read_data[1][15:0]}
                                          : {bitmap_read_data[0][32:17], bitmap_read_data[0][15:0]};

  mre_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (reset_q || access_valid || response_pending),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (reset_q) begin
      tbl_rsp_data <= '0;
    end else if (response_pending) begin
      if (response_rewrite) begin
        tbl_rsp_data <= rewrite_read_data;
      end else begin
        tbl_rsp_data <= response_bitmap;
      end
    end else if (access_register && !access_write) begin
      tbl_rsp_data <= register_read_data;
    end else begin
      tbl_rsp_data <= '0;
    end
  end

  // CHECKS
  logic [1:0] ready_history;      // sampled copy_ready of the two cycles before, checks only

  always_ff @(posedge core_clk) begin
    ready_history <= {ready_history[0], copy_ready_q};
  end

  // CHECK ARMING
  logic [15:0] check_arm;         // read by the assertions only
  logic        checks_armed;

  always_ff @(posedge core_clk) begin
    if (check_arm != CHECK_ARMED) begin
      if (!reset_q) begin
        check_arm <= '0;
      end else if (check_arm == CHECK_RESET_EDGES) begin
        check_arm <= CHECK_ARMED;
      end else begin
        check_arm <= check_arm + 16'd1;
      end
    end
  end

  assign checks_armed = !reset_q && check_arm == CHECK_ARMED;

  always_ff @(posedge core_clk) begin
    if (checks_armed) begin
      // Credits cover the job input register and the queue, so a job never arrives while both are full.
      assert (!(job_arrival && in_valid && !in_leaves));
      assert (!(access_arrival && (access_valid || response_pending)));
      assert (!(job_valid && clearing));
      assert (!(landing_valid && next_valid && !walk_free));
      // At most two copies follow the first edge that samples copy_ready low.
      assert (!(copy_valid && !copy_ready_q && ready_history == 2'b00));
    end
  end

endmodule
