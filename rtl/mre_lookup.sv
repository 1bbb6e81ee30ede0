// Lookup partition: hash table search, job buffer, slice credits and table access.
module mre_lookup
  import mre_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic [LOOKUP_SCAN_CHAINS-1:0] scan_in,
  output logic [LOOKUP_SCAN_CHAINS-1:0] scan_out,
  input  logic                          desc_valid,
  output logic                          desc_ready,
  input  logic [DESC_WIDTH-1:0]         desc_data,
  output logic [SLICES-1:0]             job_valid,
  output logic                          job_kind,
  output logic [JOB_WIDTH-1:0]          job_data,
  input  logic [SLICES-1:0]             job_credit,
  input  logic [SLICES-1:0]             drain_done,
  input  logic                          tbl_req_valid,
  input  logic                          tbl_req_write,
  input  logic [2:0]                    tbl_req_target,
  input  logic [11:0]                   tbl_req_addr,
  input  logic [63:0]                   tbl_req_wdata,
  input  logic                          tbl_req_parity_invert,
  output logic                          tbl_rsp_valid,
  output logic [31:0]                   tbl_rsp_data
);

  // Five items can be in flight behind a registered desc_ready (stages 0 to 3 and the one taken at the next
  // edge), so five entries hold them all when no slice has a credit.
  localparam int JOB_BUFFER_DEPTH = 5;
  localparam int RESERVED_WIDTH = $clog2(JOB_BUFFER_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(JOB_QUEUE_DEPTH + 1);
  localparam int MARKER_COUNT_WIDTH = 6;              // markers in flight per slice, buffer and queue included
  localparam int ENTRY_WIDTH = 64;
  localparam int ENTRY_DATA_WIDTH = ENTRY_PARITY_BIT;

  // lookup register indices, address[11:2]
  localparam logic [11:0] REG_LOOKUP_STATUS = 12'h000;
  localparam logic [11:0] REG_DRAIN = 12'h001;
  localparam logic [11:0] REG_DESCRIPTORS = 12'h004;
  localparam logic [11:0] REG_HITS = 12'h005;
  localparam logic [11:0] REG_MISSES = 12'h006;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h007;

  localparam int STATUS_CLEARING_BIT = 0;
  localparam int STATUS_PARITY_ERROR_BIT = 1;
  localparam int STATUS_DRAIN_DONE_BIT = 2;

  assign scan_out = '0;

  // PIN REGISTERS
  logic                          reset;
  logic [SLICES-1:0]             credit_return;
  logic [SLICES-1:0]             drain_report;
  logic                          request;

  always_ff @(posedge core_clk) begin
    reset <= core_reset;
    credit_return <= job_credit;
    drain_report <= drain_done;
    request <= tbl_req_valid;
  end

  // table request, held until answered because only one is outstanding
  logic                          request_clk;
  logic                          request_write;
  logic [2:0]                    request_target;
  logic [11:0]                   request_addr;
  logic [ENTRY_DATA_WIDTH-1:0]   request_wdata;
  logic                          request_parity_invert;
  logic [15:0]                   request_half_select;  // one-hot of {way, high}, for the read-back select

  mre_clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (tbl_req_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= tbl_req_write;
    request_target <= tbl_req_target;
    request_addr <= tbl_req_addr;
    request_wdata <= tbl_req_wdata[ENTRY_DATA_WIDTH-1:0];
    request_parity_invert <= tbl_req_parity_invert;
    request_half_select <= 16'd1 << {tbl_req_addr[11:9], tbl_req_addr[0]};
  end

  // descriptor input register
  logic                          accept;
  logic                          desc_clk;
  logic [DESC_WIDTH-1:0]         desc;

  assign accept = desc_valid & desc_ready;

  mre_clock_gate u_desc_gate (
    .clk       (core_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= desc_data;
  end

  // REQUEST DECODE
  logic                          request_slice;
  logic                          request_hash;
  logic                          request_registers;
  logic [2:0]                    request_way;
  logic [7:0]                    request_bucket;
  logic                          request_high;
  logic [ENTRY_WIDTH-1:0]        request_entry;

  assign request_slice = request_target[2];
  assign request_hash = (request_target == TARGET_HASH);
  assign request_registers = !request_slice && !request_hash;
  assign request_way = request_addr[11:9];
  assign request_bucket = request_addr[8:1];
  assign request_high = request_addr[0];
  assign request_entry = {4'b0000, ^request_wdata ^ request_parity_invert, request_wdata};

  // TABLE CLEAR
  logic                          clearing;
  logic                          clearing_next;
  logic [7:0]                    clear_bucket;

  assign clearing_next = reset || (clearing && clear_bucket != 8'hFF);

  always_ff @(posedge core_clk) begin
    clearing <= clearing_next;
    if (reset) begin
      clear_bucket <= '0;
    end else if (clearing) begin
      clear_bucket <= clear_bucket + 8'd1;
    end
  end

  // SLOTS
  // A table access or a drain marker enters stage 0 at an edge where desc_ready is low, so it never waits
  // for the descriptor stream to pause. A marker also needs room in the job buffer, an access does not.
  logic                          lookup_pending;
  logic                          lookup_pending_next;
  logic                          slice_pending;
  logic                          marker_pending;
  logic                          marker_pending_next;
  logic                          room;
  logic                          access_take;
  logic                          marker_take;
  logic                          drain_write;

  assign access_take = lookup_pending && !desc_ready && !clearing;
  assign marker_take = marker_pending && !desc_ready && !clearing && room && !access_take;
  assign drain_write = access_take && request_registers && request_write && request_addr == REG_DRAIN;

  assign lookup_pending_next = !reset && ((lookup_pending && !access_take) || (request && !request_slice));
  assign marker_pending_next = !reset && ((marker_pending && !marker_take) || drain_write);

  // PIPELINE FLAGS
  // An item is a descriptor or a drain marker and becomes a job or a drop at stage 4.
  logic                          item0;
  logic                          item1;
  logic                          item2;
  logic                          item3;
  logic                          marker0;
  logic                          marker1;
  logic                          marker2;
  logic                          marker3;
  logic                          access0;
  logic                          access1;
  logic                          access2;
  logic                          access3;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      item0 <= 1'b0;
      item1 <= 1'b0;
      item2 <= 1'b0;
      item3 <= 1'b0;
      access0 <= 1'b0;
      access1 <= 1'b0;
      access2 <= 1'b0;
      access3 <= 1'b0;
    end else begin
      item0 <= accept | marker_take;
      item1 <= item0;
      item2 <= item1;
      item3 <= item2;
      access0 <= access_take;
      access1 <= access0;
      access2 <= access1;
      access3 <= access2;
    end
    marker0 <= marker_take;
    marker1 <= marker0;
    marker2 <= marker1;
    marker3 <= marker2;
  end

  // STAGE 1
  // The shared word register carries the key of a descriptor and is the write data of every bank.
  logic                          stage1_clk;
  logic [ENTRY_WIDTH-1:0]        word1;
  logic [HANDLE_WIDTH-1:0]       handle1;

  mre_clock_gate u_stage1_gate (
    .clk       (core_clk),
    .enable    (item0 | access0 | clearing),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (clearing) begin
      word1 <= '0;
    end else if (access0) begin
      word1 <= request_entry;
    end else begin
      word1 <= {{(ENTRY_WIDTH - KEY_WIDTH){1'b0}}, desc[KEY_WIDTH-1:0]};
    end
    handle1 <= desc[DESC_HANDLE_LSB +: HANDLE_WIDTH];
  end

  // STAGE 2
  logic                          stage2_clk;
  logic [KEY_WIDTH-1:0]          key2;
  logic [HANDLE_WIDTH-1:0]       handle2;

  mre_clock_gate u_stage2_gate (
    .clk       (core_clk),
    .enable    (item1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    key2 <= word1[KEY_WIDTH-1:0];
    handle2 <= handle1;
  end

  // STAGE 3
  logic                          stage3_clk;
  logic [KEY_WIDTH-1:0]          key3;
  logic [HANDLE_WIDTH-1:0]       handle3;

  mre_clock_gate u_stage3_gate (
    .clk       (core_clk),
    .enable    (item2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    key3 <= key2;
    handle3 <= handle2;
  end

  // WAYS
  logic [63:0]                   way_read_data [WAYS];
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               way_parity_error;
  logic [GROUP_WIDTH-1:0]        way_group [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    mre_lookup_way #(
      .WAY (w)
    ) u_way (
      .core_clk      (core_clk),
      .scan_en       (scan_en),
      .lookup_key    (desc[KEY_WIDTH-1:0]),
      .lookup        (item0 & !marker0),
      .access        (access0 && request_hash && request_way == 3'(w)),
      .access_write  (request_write),
      .access_bucket (request_bucket),
      .clear         (clearing),
      .clear_bucket  (clear_bucket),
      .write_data    (word1),
      .stage1_key    (word1[KEY_WIDTH-1:0]),
      .stage1_lookup (item1 & !marker1),
      .compare       (item2 & !marker2),
      .read_data     (way_read_data[w]),
      .hit           (way_hit[w]),
      .parity_error  (way_parity_error[w]),
      .group         (way_group[w])
    );
  end

  // WAY SELECT
  logic                          lookup3;
  logic                          any_hit;
  logic                          any_parity_error;
  logic [GROUP_WIDTH-1:0]        hit_group;
  logic                          found;
  logic                          drop;
  logic                          job_in;
  logic [JOB_WIDTH-1:0]          new_job;

  assign lookup3 = item3 & !marker3;
  assign any_hit = |way_hit;
  assign any_parity_error = |way_parity_error;

  // The lowest hitting way gives the group, chosen between neighbouring
  // ways first. The pair and half choices are kept nets, so that synthesis
  // does not join the groups of distant banks and send them across the
  // partition (way 1's group reached the select beside bank 3, and the
  // routed lookup missed setup by 74.1 ps on it, run 2026-12-22-lookup-9).
  (* keep *) logic [WAYS/2-1:0]                  pair_hit;
  (* keep *) logic [WAYS/2-1:0][GROUP_WIDTH-1:0] pair_group;
  (* keep *) logic [1:0]                         half_hit;
  (* keep *) logic [1:0][GROUP_WIDTH-1:0]        half_group;

  for (genvar p = 0; p < WAYS / 2; p++) begin : g_pair_select
    assign pair_hit[p] = way_hit[2*p] | way_hit[2*p+1];
    assign pair_group[p] = way_hit[2*p] ? way_group[2*p] : way_group[2*p+1];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_select
    assign half_hit[h] = pair_hit[2*h] | pair_hit[2*h+1];
    assign half_group[h] = pair_hit[2*h] ? pair_group[2*h] : pair_group[2*h+1];
  end

  always_comb begin
    if (half_hit[0]) begin
      hit_group = half_group[0];
    end else if (half_hit[1]) begin
      hit_group = half_group[1];
    end else begin
      hit_group = '0;
    end
  end

  assign found = lookup3 && any_hit && !any_parity_error;
  assign drop = lookup3 && !found;
  assign job_in = found || (item3 && marker3);

  always_comb begin
    new_job[JOB_GROUP_LSB +: GROUP_WIDTH] = hit_group;
    new_job[JOB_ECT_LSB +: ECT_WIDTH] = key3[DESC_ECT_LSB +: ECT_WIDTH];
    new_job[JOB_ISID_LSB +: ISID_WIDTH] = key3[DESC_ISID_LSB +: ISID_WIDTH];
    new_job[JOB_NICKNAME_LSB +: NICKNAME_WIDTH] = key3[DESC_NICKNAME_LSB +: NICKNAME_WIDTH];
    new_job[JOB_HANDLE_LSB +: HANDLE_WIDTH] = handle3;
    new_job[JOB_MARKER_BIT] = marker3;
  end

  // ISSUE
  // A pending slice access takes the job bus ahead of the job buffer, so traffic cannot starve it.
  logic [SLICES-1:0][CREDIT_WIDTH-1:0] credit;
  logic                          credit_ok;
  logic                          slice_send;
  logic                          issue;
  logic                          buffer_empty;
  logic                          buffer_push;
  logic                          buffer_pop;
  logic [JOB_WIDTH-1:0]          head_job;
  logic [JOB_WIDTH-1:0]          issue_job;
  logic [JOB_WIDTH-1:0]          access_job;

  always_comb begin
    credit_ok = 1'b1;
    for (int n = 0; n < SLICES; n++) begin
      credit_ok = credit_ok && credit[n] != '0;
    end
  end

  assign slice_send = slice_pending && !clearing;
  assign issue = credit_ok && !slice_send && (!buffer_empty || job_in);
  assign buffer_pop = issue && !buffer_empty;
  assign buffer_push = job_in && !(issue && buffer_empty);
  assign issue_job = buffer_empty ? new_job : head_job;

  always_comb begin
    access_job = '0;
    access_job[ACCESS_WRITE_BIT] = request_write;
    access_job[ACCESS_OFFSET_LSB +: ACCESS_OFFSET_WIDTH] = request_addr[ACCESS_OFFSET_WIDTH-1:0];
    access_job[ACCESS_WDATA_LSB +: 32] = request_wdata[31:0];
    access_job[ACCESS_PARITY_INVERT_BIT] = request_parity_invert;
  end

  mre_lookup_job_buffer #(
    .DEPTH (JOB_BUFFER_DEPTH)
  ) u_job_buffer (
    .core_clk (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (buffer_push),
    .push_job (new_job),
    .pop      (buffer_pop),
    .head_job (head_job),
    .empty    (buffer_empty)
  );

  // JOB BUS
  logic                          job_clk;

  mre_clock_gate u_job_gate (
    .clk       (core_clk),
    .enable    (issue | slice_send),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      job_valid <= '0;
      job_kind <= JOB_KIND_JOB;
    end else begin
      job_valid <= slice_send ? SLICES'(1) << request_target[1:0] : {SLICES{issue}};
      job_kind <= slice_send ? JOB_KIND_ACCESS : JOB_KIND_JOB;
    end
  end

  always_ff @(posedge job_clk) begin
    job_data <= slice_send ? access_job : issue_job;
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

  // CREDITS
  for (genvar n = 0; n < SLICES; n++) begin : g_credit
    always_ff @(posedge core_clk) begin
      if (reset) begin
        credit[n] <= CREDIT_WIDTH'(JOB_QUEUE_DEPTH);
      end else begin
        credit[n] <= credit[n] - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return[n]);
      end
    end

    credit_within_depth : assert property (@(posedge core_clk) disable iff (!checks_armed)
      credit[n] <= CREDIT_WIDTH'(JOB_QUEUE_DEPTH));

    credit_no_overflow : assert property (@(posedge core_clk) disable iff (!checks_armed)
      !(credit_return[n] && !issue && credit[n] == CREDIT_WIDTH'(JOB_QUEUE_DEPTH)));

    credit_no_underflow : assert property (@(posedge core_clk) disable iff (!checks_armed)
      !(issue && credit[n] == '0));
  end

  // READY
  // Every item past stage 0 holds a reservation in the job buffer until it issues or drops, so the buffer
  // can take them all when no job issues. desc_ready needs room for stage 0 as well, and counts stage 0 as
  // taken whenever desc_ready is high, which keeps desc_valid out of this path.
  logic [RESERVED_WIDTH-1:0]     reserved;
  logic [RESERVED_WIDTH-1:0]     reserved_next;
  logic                          room_next;

  assign reserved_next = reserved
                       + RESERVED_WIDTH'(item0)
                       - RESERVED_WIDTH'(issue)
                       - RESERVED_WIDTH'(drop);
  assign room_next = reserved_next + RESERVED_WIDTH'(desc_ready | marker_take) < RESERVED_WIDTH'(JOB_BUFFER_DEPTH);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      reserved <= '0;
      room <= 1'b0;
      desc_ready <= 1'b0;
      lookup_pending <= 1'b0;
      slice_pending <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      reserved <= reserved_next;
      room <= room_next;
      desc_ready <= room_next && !clearing_next && !lookup_pending_next && !marker_pending_next;
      lookup_pending <= lookup_pending_next;
      slice_pending <= (slice_pending && !slice_send) || (request && request_slice);
      marker_pending <= marker_pending_next;
    end
  end

  reserved_within_buffer : assert property (@(posedge core_clk) disable iff (!checks_armed)
    reserved + RESERVED_WIDTH'(item0) <= RESERVED_WIDTH'(JOB_BUFFER_DEPTH));

  one_request_outstanding : assert property (@(posedge core_clk) disable iff (!checks_armed)
    !(request && (lookup_pending || slice_pending || access0 || access1 || access2 || access3)));

  // DRAIN
  // Markers are counted until each slice reports them, so a drain started again while an older marker is
  // still on its way completes only after the newer one.
  logic [SLICES-1:0][MARKER_COUNT_WIDTH-1:0] markers_out;
  logic [SLICES-1:0][MARKER_COUNT_WIDTH-1:0] markers_out_next;
  logic                          markers_reported;
  logic                          drain_started;
  logic                          drain_complete;

  always_comb begin
    markers_reported = 1'b1;
    for (int n = 0; n < SLICES; n++) begin
      markers_out_next[n] = markers_out[n] + MARKER_COUNT_WIDTH'(marker_take) - MARKER_COUNT_WIDTH'(drain_report[n]);
      markers_reported = markers_reported && markers_out_next[n] == '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      drain_started <= 1'b0;
      drain_complete <= 1'b0;
    end else begin
      drain_started <= drain_started || drain_write;
      drain_complete <= (drain_started || drain_write) && !marker_pending_next && markers_reported;
    end
  end

  for (genvar n = 0; n < SLICES; n++) begin : g_marker
    always_ff @(posedge core_clk) begin
      if (reset) begin
        markers_out[n] <= '0;
      end else begin
        markers_out[n] <= markers_out_next[n];
      end
    end

    marker_report_expected : assert property (@(posedge core_clk) disable iff (!checks_armed)
      !(drain_report[n] && markers_out[n] == '0));

    marker_count_no_overflow : assert property (@(posedge core_clk) disable iff (!checks_armed)
      !(marker_take && markers_out[n] == '1));
  end

  // STATUS AND COUNTERS
  logic                          hash_parity_error;
  logic                          parity_clear;
  logic [31:0]                   descriptors;
  logic [31:0]                   hits;
  logic [31:0]                   misses;
  logic [31:0]                   parity_errors;
  logic                          descriptors_clk;
  logic                          hits_clk;
  logic                          misses_clk;
  logic                          parity_errors_clk;

  assign parity_clear = access3 && request_registers && request_write && request_addr == REG_LOOKUP_STATUS
                     && request_wdata[STATUS_PARITY_ERROR_BIT];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      hash_parity_error <= 1'b0;
    end else begin
      hash_parity_error <= (hash_parity_error && !parity_clear) || (lookup3 && any_parity_error);
    end
  end

  mre_clock_gate u_descriptors_gate (
    .clk       (core_clk),
    .enable    (reset | lookup3),
    .scan_en   (scan_en),
    .gated_clk (descriptors_clk)
  );

  mre_clock_gate u_hits_gate (
    .clk       (core_clk),
    .enable    (reset | found),
    .scan_en   (scan_en),
    .gated_clk (hits_clk)
  );

  mre_clock_gate u_misses_gate (
    .clk       (core_clk),
    .enable    (reset | (lookup3 & !any_hit & !any_parity_error)),
    .scan_en   (scan_en),
    .gated_clk (misses_clk)
  );

  mre_clock_gate u_parity_errors_gate (
    .clk       (core_clk),
    .enable    (reset | (lookup3 & any_parity_error)),
    .scan_en   (scan_en),
    .gated_clk (parity_errors_clk)
  );

  always_ff @(posedge descriptors_clk) begin
    if (reset) begin
      descriptors <= '0;
    end else begin
      descriptors <= descriptors + 32'd1;
    end
  end

  always_ff @(posedge hits_clk) begin
    if (reset) begin
      hits <= '0;
    end else begin
      hits <= hits + 32'd1;
    end
  end

  always_ff @(posedge misses_clk) begin
    if (reset) begin
      misses <= '0;
    end else begin
      misses <= misses + 32'd1;
    end
  end

  always_ff @(posedge parity_errors_clk) begin
    if (reset) begin
      parity_errors <= '0;
    end else begin
      parity_errors <= parity_errors + 32'd1;
    end
  end

  // RESPONSE
  // A hash access answers at edge 3 with the bank word, a register access at edge 4 behind every earlier
  // descriptor's count.
  logic                          hash_response;
  logic                          register_response;
  logic [31:0]                   hash_read_data;
  logic [31:0]                   register_read_data;
  logic                          response_clk;

  assign hash_response = access2 && request_hash;
  assign register_response = access3 && request_registers;

  // The read-back select is an AND-OR under a one-hot register loaded with
  // request_addr, so no decode of the address lies on the way from the
  // eight banks (the routed lookup missed setup by 71.3 ps on request_addr
  // to tbl_rsp_data through the decode, run 2026-12-22-lookup-7). Each way's
  // term and the OR of neighbouring ways are kept nets, so that synthesis
  // does not pair the words of distant banks and send them across the
  // partition (global routing overflowed across banks 4 and 5 without them).
  (* keep *) logic [WAYS-1:0][31:0]   way_read_back;
  (* keep *) logic [WAYS/2-1:0][31:0] pair_read_back;
  (* keep *) logic [1:0][31:0]        half_read_back;

  for (genvar w = 0; w < WAYS; w++) begin : g_read_back
    assign way_read_back[w] = ({32{request_half_select[2*w]}} & way_read_data[w][31:0])
                            | ({32{request_half_select[2*w+1]}} & way_read_data[w][63:32]);
  end

  for (genvar p = 0; p < WAYS / 2; p++) begin : g_pair_read_back
    assign pair_read_back[p] = way_read_back[2*p] | way_read_back[2*p+1];
  end

  assign half_read_back[0] = pair_read_back[0] | pair_read_back[1];
  assign half_read_back[1] = pair_read_back[2] | pair_read_back[3];
  assign hash_read_data = half_read_back[0] | half_read_back[1];

  // The select always equals the decode of the held address.
  always_ff @(posedge core_clk) begin
    if (checks_armed && hash_response) begin
      assert (request_half_select == 16'd1 << {request_way, request_high});
    end
  end

  always_comb begin
    register_read_data = '0;
    case (request_addr)
      REG_LOOKUP_STATUS: begin
        register_read_data[STATUS_CLEARING_BIT] = clearing;
        register_read_data[STATUS_PARITY_ERROR_BIT] = hash_parity_error;
        register_read_data[STATUS_DRAIN_DONE_BIT] = drain_complete;
      end
      REG_DRAIN: register_read_data[0] = drain_complete;
      REG_DESCRIPTORS: register_read_data = descriptors;
      REG_HITS: register_read_data = hits;
      REG_MISSES: register_read_data = misses;
      REG_PARITY_ERRORS: register_read_data = parity_errors;
      default: register_read_data = '0;
    endcase
  end

  mre_clock_gate u_response_gate (
    .clk       (core_clk),
    .enable    (hash_response | register_response),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      tbl_rsp_valid <= 1'b0;
    end else begin
      tbl_rsp_valid <= hash_response || register_response;
    end
  end

  always_ff @(posedge response_clk) begin
    if (request_write) begin
      tbl_rsp_data <= '0;
    end else if (hash_response) begin
      tbl_rsp_data <= hash_read_data;
    end else begin
      tbl_rsp_data <= register_read_data;
    end
  end

endmodule
