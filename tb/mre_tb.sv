`timescale 1ns/1ps

module mre_tb;

  // CASE FILES
  localparam int MAX_OPS = 4096;
  localparam int MAX_DESCS = 4096;
  localparam int MAX_COPIES = 32768;
  localparam int QUEUE_SIZE = 64;

  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_READ_RANGE = 8'd3;
  localparam logic [7:0] OP_DESC = 8'd4;
  localparam logic [7:0] OP_DESC_WAIT = 8'd5;
  localparam logic [7:0] OP_IDLE_WAIT = 8'd6;
  localparam logic [7:0] OP_READY = 8'd7;
  localparam logic [7:0] OP_CYCLES = 8'd8;
  localparam logic [7:0] OP_CORE_RESET = 8'd9;
  localparam logic [7:0] OP_CORE_RELEASE = 8'd10;
  localparam logic [7:0] OP_FAB_RESET = 8'd11;
  localparam logic [7:0] OP_POLL = 8'd12;
  localparam logic [7:0] OP_AHB_SYNC = 8'd13;
  localparam logic [7:0] OP_RATE = 8'd14;
  localparam logic [7:0] OP_LATENCY = 8'd15;
  localparam logic [7:0] OP_FAB_CYCLES = 8'd16;
  localparam logic [7:0] OP_CLEAR_WAIT = 8'd17;
  localparam logic [7:0] OP_BLOCK_WAIT = 8'd18;
  localparam logic [7:0] OP_CORE_PULSE = 8'd19;
  localparam logic [7:0] OP_FAB_STOP = 8'd20;

  localparam int F_ERROR = 0;
  localparam int F_MARK = 1;
  localparam int F_UNBOUND = 2;
  localparam int F_PIPELINED = 3;
  localparam int F_EITHER = 4;
  localparam int F_CUT = 5;
  localparam int F_SIZE = 6;
  localparam int F_HOLD_LOW = 11;
  localparam int F_BUS_COUNT = 12;
  localparam int F_SAME_COUNT = 13;
  localparam int F_AFTER_RISE = 14;
  localparam int F_UP_RULE = 15;

  localparam int READY_ON = 0;
  localparam int READY_STALL = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  localparam int CLASS_FIXED = 0;
  localparam int CLASS_HASH = 1;
  localparam int CLASS_SLICE = 2;

  localparam int TRANSFER_BOUND = 64;  // fab_clk cycles from address phase to the end of the data phase
  localparam int GATE_EDGE = 4;        // first core_clk edge after a core_rst_n fall with no transfer
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_EDGE = 264;     // core_clk edge after a core_rst_n rise at which desc_ready is first high
  localparam int UP_EDGE = 23;         // first core_clk edge after a core_rst_n rise at which core_up may be high
  localparam int SET_EDGE = 24;        // core_clk edge after a core_rst_n rise at which the core side sets core_up
  localparam int REFUSED_EDGES = 5;    // fab_clk edges after a restart that still refuse the core side
  localparam int HUB_WAITS = 1;        // wait states of a transfer that the fabric side serves alone
  localparam int RELEASE_WAITS = 2;    // the same, address phase at the first fab_clk edge after fab_rst_n rises
  localparam int DRAIN_SLACK = 16;     // copies per bus that may still follow a reported drain marker
  localparam real FAB_PERIOD = 2.5;
  localparam real PULSE_SLACK = 0.025; // ns that a swept address phase may lie past its target
  localparam real UP_MARGIN = 0.1;     // ns from core_clk edge 24 within which a fab_clk edge may miss core_up
  localparam real STOP_FALL_PHASE = 0.1;  // ns from a core_clk edge to the fall of a pulse in a fab_clk stop

  logic [127:0] op_mem [MAX_OPS];
  logic [383:0] desc_mem [MAX_DESCS];
  logic [191:0] copy_mem [MAX_COPIES];

  // CLOCKS AND RESETS
  real core_period;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.84;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock stops only after a falling edge, and its next rising edge comes at
  // fab_restart_time, so no phase is ever shorter than half a period.
  bit fab_hold = 0;
  bit fab_stopped = 0;
  realtime fab_restart_time = 0.0;

  initial begin
    #0.37;
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      if (fab_hold) begin
        fab_stopped = 1;
        wait (!fab_hold);
        fab_stopped = 0;
        #(fab_restart_time - FAB_PERIOD / 2.0 - $realtime);
      end
    end
  end

  // DUT
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [95:0]   desc_data = '0;
  logic          copy_valid [4];
  logic          copy_ready [4];
  logic [3:0]    copy_port [4];
  logic [175:0]  copy_header [4];
  logic          copy_tagged [4];
  logic [47:0]   copy_handle [4];
  logic          copy_last [4];
  logic          copy_error [4];
  logic          ahb_hsel = 1'b0;
  logic [31:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = 3'd0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [24:0]   scan_out;

  initial begin
    for (int n = 0; n < 4; n++)
      copy_ready[n] = 1'b1;
  end

  mre_top dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .copy0_valid   (copy_valid[0]),
    .copy0_ready   (copy_ready[0]),
    .copy0_port    (copy_port[0]),
    .copy0_header  (copy_header[0]),
    .copy0_tagged  (copy_tagged[0]),
    .copy0_handle  (copy_handle[0]),
    .copy0_last    (copy_last[0]),
    .copy0_error   (copy_error[0]),
    .copy1_valid   (copy_valid[1]),
    .copy1_ready   (copy_ready[1]),
    .copy1_port    (copy_port[1]),
    .copy1_header  (copy_header[1]),
    .copy1_tagged  (copy_tagged[1]),
    .copy1_handle  (copy_handle[1]),
    .copy1_last    (copy_last[1]),
    .copy1_error   (copy_error[1]),
    .copy2_valid   (copy_valid[2]),
    .copy2_ready   (copy_ready[2]),
    .copy2_port    (copy_port[2]),
    .copy2_header  (copy_header[2]),
    .copy2_tagged  (copy_tagged[2]),
    .copy2_handle  (copy_handle[2]),
    .copy2_last    (copy_last[2]),
    .copy2_error   (copy_error[2]),
    .copy3_valid   (copy_valid[3]),
    .copy3_ready   (copy_ready[3]),
    .copy3_port    (copy_port[3]),
    .copy3_header  (copy_header[3]),
    .copy3_tagged  (copy_tagged[3]),
    .copy3_handle  (copy_handle[3]),
    .copy3_last    (copy_last[3]),
    .copy3_error   (copy_error[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (25'd0),
    .scan_out      (scan_out)
  );

  // ERRORS
  int errors = 0;
  string pulse_text = "";

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s%s", $realtime, text, pulse_text);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // FABRIC CLOCK PHASES
  realtime fab_rise_time = -1.0;
  realtime fab_fall_time = -1.0;

  always @(fab_clk) begin
    if (fab_clk === 1'b1) begin
      if (fab_fall_time >= 0.0 && $realtime - fab_fall_time < FAB_PERIOD / 2.0 - 0.001)
        fail($sformatf("fab_clk low for %0.3f ns", $realtime - fab_fall_time));
      fab_rise_time = $realtime;
    end else begin
      if (fab_rise_time >= 0.0 && ($realtime - fab_rise_time < FAB_PERIOD / 2.0 - 0.001
                                   || $realtime - fab_rise_time > FAB_PERIOD / 2.0 + 0.001))
        fail($sformatf("fab_clk high for %0.3f ns", $realtime - fab_rise_time));
      fab_fall_time = $realtime;
    end
  end

  // CASE ACCESS
  function automatic logic [95:0] desc_word(input int d);
    return desc_mem[d][95:0];
  endfunction

  function automatic logic [47:0] desc_handle(input int d);
    return desc_mem[d][95:48];
  endfunction

  function automatic int desc_class(input int d);
    return int'(desc_mem[d][103:96]);
  endfunction

  function automatic int slot_start(input int d, input int alt, input int n);
    logic [31:0] slot;
    slot = desc_mem[d][104 + 32 * (alt * 4 + n) +: 32];
    return int'(slot[19:0]);
  endfunction

  function automatic int slot_count(input int d, input int alt, input int n);
    logic [31:0] slot;
    slot = desc_mem[d][104 + 32 * (alt * 4 + n) +: 32];
    return int'(slot[24:20]);
  endfunction

  // RANDOM SOURCE
  int unsigned seed = 1;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CORE SIDE STATE
  longint cyc = 0;
  int taken_count = 0;
  int taken_idx [MAX_DESCS];
  realtime desc_taken_time [MAX_DESCS];
  longint desc_taken_cyc [MAX_DESCS];
  longint last_copy_cyc [4][MAX_DESCS];
  logic [1:0] hash_choice [MAX_DESCS];

  bit drv_active = 0;
  int drv_first = 0;
  int drv_cur = 0;
  int drv_end = 0;
  int unsigned drv_gap = 0;
  int drv_wait = 0;
  int unsigned drv_random = 32'h1234_5678;

  int ready_mode [4];
  int unsigned ready_param [4];
  int unsigned ready_random [4];
  int burst_left [4];

  int sb_ptr [4];
  int sb_pos [4];
  logic [1:0] sb_alive [4];
  bit sb_started [4];

  bit prev_offer [4];
  logic [230:0] prev_copy [4];

  int quiet_cycles = 0;
  int blocked_cycles = 0;
  int bus_copies [4];
  int bus_error_copies [4];
  int drain_taken = 0;  // descriptors taken before the address phase of the last DRAIN write
  int stall_taken = -1;  // descriptors of a burst taken before a stalled bus stopped the engine
  int outcome_count [4];  // update-window resolutions: none, old, new, either
  longint copies_seen = 0;

  bit rst_window = 1;
  bit startup = 1;  // outputs are not judged before the start-up reset has closed the gates
  int edges_since_fall = -4;  // the start-up reset has no falling edge
  int released_edges = -1;
  bit core_down = 1;  // HUB_STATUS must read core_up 0 for an address phase while this is set
  bit core_up_read = 0;
  int fall_count = 0;
  realtime up_time = -1.0;  // core_clk edge SET_EDGE after the last rise
  int up_fab_edges = 0;     // fab_clk edges since then
  realtime up_gap = 0.0;    // from that core_clk edge to the first of them

  realtime mark_addr_time = -1.0;
  realtime mark_end_time = -1.0;

  logic [47:0] latency_handle = '0;
  bit latency_armed = 0;
  longint latency_cyc = -1;

  initial begin
    for (int i = 0; i < 4; i++)
      outcome_count[i] = 0;
    for (int n = 0; n < 4; n++) begin
      ready_mode[n] = READY_ON;
      ready_param[n] = 0;
      ready_random[n] = 32'h9E37_79B9 * (n + 1);
      burst_left[n] = 0;
      bus_copies[n] = 0;
      bus_error_copies[n] = 0;
      sb_ptr[n] = 0;
      sb_pos[n] = 0;
      sb_alive[n] = 2'b01;
      sb_started[n] = 0;
      prev_offer[n] = 0;
    end
  end

  always @(negedge core_rst_n) begin
    rst_window = 1;
    edges_since_fall = 0;
    released_edges = -1;
    core_down = 1;
    core_up_read = 0;
    fall_count++;
    up_time = -1.0;
    up_fab_edges = 0;
  end

  // SCOREBOARD
  function automatic logic [1:0] initial_alive(input int d);
    int cls;
    realtime taken;
    logic [1:0] alive;
    cls = desc_class(d);
    taken = desc_taken_time[d];
    if (cls == CLASS_FIXED)
      return 2'b01;
    if (cls == CLASS_HASH) begin
      if (mark_addr_time < 0.0 || taken < mark_addr_time)
        alive = 2'b01;
      else if (mark_end_time >= 0.0 && taken > mark_end_time)
        alive = 2'b10;
      else
        alive = 2'b11;
      return alive & hash_choice[d];
    end
    if (mark_end_time >= 0.0 && taken > mark_end_time)
      return 2'b10;
    return 2'b11;
  endfunction

  function automatic logic [1:0] empty_alts(input int d, input int n, input logic [1:0] alive);
    logic [1:0] result;
    for (int a = 0; a < 2; a++)
      result[a] = alive[a] && slot_count(d, a, n) == 0;
    return result;
  endfunction

  task automatic finish_desc(input int n, input int d, input logic [1:0] chosen);
    if (desc_class(d) == CLASS_HASH) begin
      hash_choice[d] &= chosen;
      if (hash_choice[d] == 2'b00)
        fail($sformatf("descriptor %0d: bus %0d and an earlier bus saw different hash entries", d, n));
    end
    if (desc_class(d) != CLASS_FIXED)
      outcome_count[chosen]++;
    last_copy_cyc[n][d] = cyc;
    sb_ptr[n]++;
    sb_started[n] = 0;
    sb_pos[n] = 0;
  endtask

  task automatic take_copy(input int n, input logic [182:0] got, input logic [47:0] handle);
    int d;
    logic [1:0] match;
    logic [182:0] expected;
    copies_seen++;
    bus_copies[n]++;
    if (got[182])
      bus_error_copies[n]++;
    forever begin
      if (sb_ptr[n] >= taken_count) begin
        fail($sformatf("bus %0d: copy port %0d handle %h with no descriptor outstanding", n, got[179:176], handle));
        return;
      end
      d = taken_idx[sb_ptr[n]];
      if (!sb_started[n]) begin
        sb_alive[n] = initial_alive(d);
        sb_started[n] = 1;
        sb_pos[n] = 0;
      end
      if (handle == desc_handle(d)) begin
        match = 2'b00;
        for (int a = 0; a < 2; a++)
          if (sb_alive[n][a] && sb_pos[n] < slot_count(d, a, n))
            match[a] = copy_mem[slot_start(d, a, n) + sb_pos[n]][182:0] == got;
        if (match == 2'b00) begin
          if (sb_pos[n] < slot_count(d, 0, n))
            expected = copy_mem[slot_start(d, 0, n) + sb_pos[n]][182:0];
          else
            expected = '0;
          fail($sformatf("bus %0d descriptor %0d copy %0d: got port %0d tagged %0d last %0d error %0d header %h, expected port %0d tagged %0d last %0d error %0d header %h (%0d copies expected)",
                         n, d, sb_pos[n], got[179:176], got[180], got[181], got[182], got[175:0],
                         expected[179:176], expected[180], expected[181], expected[182], expected[175:0],
                         slot_count(d, 0, n)));
          match = sb_alive[n];
        end else if (match == 2'b10 && desc_class(d) == CLASS_SLICE && (mark_addr_time < 0.0 || $realtime < mark_addr_time)) begin
          fail($sformatf("bus %0d descriptor %0d: copy built from a table word before its write", n, d));
        end
        sb_alive[n] = match;
        sb_pos[n]++;
        if (got[181])
          finish_desc(n, d, match);
        return;
      end
      if (sb_pos[n] == 0 && empty_alts(d, n, sb_alive[n]) != 2'b00) begin
        finish_desc(n, d, empty_alts(d, n, sb_alive[n]));
      end else begin
        fail($sformatf("bus %0d: copy of handle %h while descriptor %0d (handle %h) has %0d of %0d copies",
                       n, handle, d, desc_handle(d), sb_pos[n], slot_count(d, 0, n)));
        return;
      end
    end
  endtask

  function automatic int copies_owed(input int n, input int limit);
    int d;
    int count;
    int total;
    total = 0;
    for (int j = sb_ptr[n]; j < limit; j++) begin
      d = taken_idx[j];
      count = slot_count(d, 0, n) < slot_count(d, 1, n) ? slot_count(d, 0, n) : slot_count(d, 1, n);
      if (j == sb_ptr[n] && sb_started[n])
        count -= sb_pos[n];
      if (count > 0)
        total += count;
    end
    return total;
  endfunction

  task automatic settle_buses();
    int d;
    for (int n = 0; n < 4; n++) begin
      while (sb_ptr[n] < taken_count) begin
        d = taken_idx[sb_ptr[n]];
        if (!sb_started[n]) begin
          sb_alive[n] = initial_alive(d);
          sb_started[n] = 1;
          sb_pos[n] = 0;
        end
        if (sb_pos[n] == 0 && empty_alts(d, n, sb_alive[n]) != 2'b00) begin
          finish_desc(n, d, empty_alts(d, n, sb_alive[n]));
        end else begin
          fail($sformatf("bus %0d descriptor %0d: %0d of %0d copies arrived", n, d, sb_pos[n], slot_count(d, 0, n)));
          finish_desc(n, d, sb_alive[n]);
        end
      end
    end
  endtask

  task automatic flush_buses();
    for (int n = 0; n < 4; n++) begin
      sb_ptr[n] = taken_count;
      sb_started[n] = 0;
      sb_pos[n] = 0;
      prev_offer[n] = 0;
      bus_copies[n] = 0;
      bus_error_copies[n] = 0;
    end
    drv_active = 0;
    latency_armed = 0;
  endtask

  // CORE CLOCK PROCESS
  always @(posedge core_clk) begin
    bit offer;
    logic [230:0] fields;
    bit any_valid;
    cyc++;

    // reset gate and table clear
    if (rst_window) begin
      edges_since_fall++;
      if (core_rst_n)
        released_edges++;
      else
        released_edges = -1;
      if (released_edges + 1 == UP_EDGE)
        core_down = 0;
      if (released_edges + 1 == SET_EDGE)
        up_time = $realtime;
      if (edges_since_fall == GATE_EDGE)
        flush_buses();
    end

    any_valid = 0;
    for (int n = 0; n < 4; n++) begin
      fields = {copy_error[n], copy_last[n], copy_tagged[n], copy_port[n], copy_header[n], copy_handle[n]};
      if (copy_valid[n] === 1'b1)
        any_valid = 1;
      if (startup && edges_since_fall < GATE_EDGE)
        continue;
      if (rst_window && edges_since_fall >= GATE_EDGE) begin
        if (copy_valid[n] !== 1'b0)
          fail($sformatf("bus %0d: copy valid %b at core_clk edge %0d after the core reset fall", n, copy_valid[n], edges_since_fall));
        prev_offer[n] = 0;
        continue;
      end
      if (prev_offer[n] && (copy_valid[n] !== 1'b1 || fields !== prev_copy[n]))
        fail($sformatf("bus %0d: copy changed while offered and not taken", n));
      if (latency_armed && copy_valid[n] === 1'b1 && copy_handle[n] == latency_handle && latency_cyc < 0)
        latency_cyc = cyc;
      if (copy_valid[n] === 1'b1 && copy_ready[n])
        take_copy(n, {copy_error[n], copy_last[n], copy_tagged[n], copy_port[n], copy_header[n]}, copy_handle[n]);
      prev_offer[n] = copy_valid[n] === 1'b1 && !copy_ready[n];
      prev_copy[n] = fields;
    end
    quiet_cycles = any_valid ? 0 : quiet_cycles + 1;

    // descriptor handshake
    blocked_cycles = desc_valid && desc_ready === 1'b0 ? blocked_cycles + 1 : 0;
    if (rst_window && edges_since_fall >= GATE_EDGE) begin
      if (desc_ready !== 1'b0) begin
        if (core_rst_n && released_edges >= CLEAR_CYCLES) begin
          if (lookup_access_open())
            $display("NOTE desc_ready count not checked: it rose at core_clk edge %0d after the core_rst_n rise, behind an access to the lookup that waited for the clear",
                     released_edges + 1);
          else if (released_edges + 1 != READY_EDGE)
            fail($sformatf("desc_ready rose at core_clk edge %0d after the core_rst_n rise, expected edge %0d",
                           released_edges + 1, READY_EDGE));
          rst_window = 0;
          startup = 0;
        end
        else
          fail($sformatf("desc_ready %b at core_clk edge %0d after the core reset fall, %0d after its release",
                         desc_ready, edges_since_fall, released_edges));
      end
    end else if (startup) begin
    end else if (desc_valid && desc_ready === 1'b1) begin
      taken_idx[taken_count] = drv_cur;
      desc_taken_time[drv_cur] = $realtime;
      desc_taken_cyc[drv_cur] = cyc;
      hash_choice[drv_cur] = 2'b11;
      taken_count++;
      quiet_cycles = 0;
      drv_cur++;
      drv_wait = 0;
      if (drv_cur >= drv_end)
        drv_active = 0;
      else if (drv_gap == 32'hFFFF_FFFF)
        drv_wait = (next_random(drv_random) % 2 == 0) ? 0 : int'(next_random(drv_random) % 7);
      else
        drv_wait = int'(drv_gap);
    end else if (desc_ready !== 1'b0 && desc_ready !== 1'b1 && !rst_window) begin
      fail("desc_ready unknown");
    end

    // next descriptor
    offer = 0;
    if (drv_active) begin
      if (drv_wait > 0 && !(desc_valid && desc_ready !== 1'b1))
        drv_wait--;
      else
        offer = 1;
    end
    if (desc_valid && desc_ready !== 1'b1 && drv_active)
      offer = 1;
    desc_valid <= offer;
    desc_data <= offer ? desc_word(drv_cur) : {next_random(drv_random), next_random(drv_random), next_random(drv_random)};

    // copy bus ready
    for (int n = 0; n < 4; n++) begin
      case (ready_mode[n])
        READY_STALL: copy_ready[n] <= 1'b0;
        READY_RANDOM: copy_ready[n] <= (next_random(ready_random[n]) % 256) < ready_param[n];
        READY_BURSTS: begin
          if (burst_left[n] == 0) begin
            if (copy_ready[n])
              burst_left[n] = 1 + int'(next_random(ready_random[n]) % 200);
            else
              burst_left[n] = 1 + int'(next_random(ready_random[n]) % 40);
            copy_ready[n] <= !copy_ready[n];
          end else begin
            burst_left[n]--;
          end
        end
        default: copy_ready[n] <= 1'b1;
      endcase
    end
  end

  // AHB MASTER AND BUS
  logic [7:0]  q_op [QUEUE_SIZE];
  logic [15:0] q_flags [QUEUE_SIZE];
  logic [31:0] q_addr [QUEUE_SIZE];
  logic [31:0] q_b [QUEUE_SIZE];
  logic [31:0] q_c [QUEUE_SIZE];
  int q_head = 0;
  int q_tail = 0;
  int done_count = 0;
  bit paused = 0;
  bit ap_valid = 0;
  int ap_slot = 0;
  bit dp_valid = 0;
  int dp_slot = 0;
  longint dp_start = 0;
  bit dp_after_release = 0;
  bit release_edge = 0;
  bit data_sel = 0;
  bit prev_error_wait = 0;
  longint fcyc = 0;
  int fab_reset_edges = -4;  // the start-up reset has no falling edge
  int transfer_count = 0;
  int cut_count = 0;
  longint longest_transfer = 0;
  logic [31:0] last_rdata;
  bit last_error;
  realtime fab_edge_time = 0.0;
  bit dp_core_down = 0;
  int dp_falls = 0;

  // swept core_rst_n pulses
  int pulse_first = -1;      // queue index of the transfer placed against the pulse
  bit pulse_after_rise = 0;
  realtime pulse_target = 0.0;
  realtime pulse_fall = 0.0;
  realtime pulse_rise = 0.0;
  int pulse_count [2] = '{0, 0};  // by transfer placement: after the fall, after the rise
  realtime pulse_min_offset [2] = '{1.0e9, 1.0e9};
  realtime pulse_max_offset [2] = '{-1.0e9, -1.0e9};
  int pulse_error_count [2] = '{0, 0};
  bit dp_pulse = 0;

  // fab_clk stops around a core_rst_n pulse
  int restart_edges = 1 << 20;  // fab_clk edges since the last restart
  int stop_first = -1;          // queue index of the first transfer after the restart
  int stop_edge = 0;            // restart edge placed for its address phase
  int stop_count = 0;
  int stop_min_edge = 1 << 20;
  int stop_max_edge = 0;
  int stop_refused = 0;         // core-side transfers at restart edges 1 to REFUSED_EDGES
  int stop_refused_error = 0;
  int stop_later_okay = 0;      // core-side transfers at later restart edges that ended OKAY
  int up_reads = 0;
  int up_reads_set = 0;
  int up_reads_open = 0;        // fab_clk edge too close to core_clk edge 24 to fix the value
  bit dp_stop = 0;
  int dp_restart_edge = 0;
  int dp_up_edges = 0;
  realtime dp_up_gap = 0.0;

  assign ahb_hready = data_sel ? ahb_hreadyout : 1'b1;

  function automatic bit queue_empty();
    return q_head == q_tail;
  endfunction

  task automatic present_next();
    int slot;
    if (paused || q_head == q_tail || !fab_rst_n) begin
      ap_valid = 0;
      ahb_hsel <= transfer_count % 3 == 1;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 32'h0003_FFFD;
      ahb_hwrite <= 1'b1;
      ahb_hsize <= 3'd0;
      return;
    end
    slot = q_head % QUEUE_SIZE;
    ap_valid = 1;
    ap_slot = slot;
    ahb_hsel <= 1'b1;
    ahb_htrans <= transfer_count % 2 == 0 ? 2'b10 : 2'b11;
    ahb_hburst <= transfer_count % 4 == 3 ? 3'd1 : 3'd0;
    ahb_haddr <= q_addr[slot];
    ahb_hwrite <= q_op[slot] == OP_WRITE;
    ahb_hsize <= q_flags[slot][F_SIZE] ? q_flags[slot][10:8] : 3'd2;
  endtask

  // hub registers and the low word of a hash entry
  function automatic bit fabric_served(input int slot);
    logic [17:0] addr;
    addr = q_addr[slot][17:0];
    if (q_flags[slot][F_SIZE] && q_flags[slot][10:8] != 3'd2)
      return 0;
    if (addr == 18'h00000 || addr == 18'h00004 || addr == 18'h00008)
      return 1;
    return addr[17:14] == 4'b0100 && addr[2:0] == 3'b000 && q_op[slot] == OP_WRITE;
  endfunction

  // a hash or lookup register access in its data phase can hold desc_ready after the clear
  function automatic bit lookup_access_open();
    logic [17:0] addr;
    if (!dp_valid)
      return 0;
    addr = q_addr[dp_slot][17:0];
    return addr[17:12] == 6'h01 || (addr[17:14] == 4'b0100 && !fabric_served(dp_slot));
  endfunction

  // HUB_STATUS after a fab_clk restart: 0 up to edge REFUSED_EDGES, then 1 from the second
  // fab_clk edge after core_clk edge SET_EDGE
  task automatic check_up_rule(input bit value, input string what);
    up_reads++;
    if (value)
      up_reads_set++;
    if (dp_restart_edge <= REFUSED_EDGES) begin
      if (value)
        fail($sformatf("%s returned core_up 1 with its address phase at fab_clk edge %0d after the restart",
                       what, dp_restart_edge));
    end else if (dp_up_edges >= 3 || (dp_up_edges == 2 && dp_up_gap >= UP_MARGIN)) begin
      if (!value)
        fail($sformatf("%s returned core_up 0 with its address phase at fab_clk edge %0d after the restart, fab_clk edge %0d after core_clk edge %0d",
                       what, dp_restart_edge, dp_up_edges, SET_EDGE));
    end else if (dp_up_edges <= 1) begin
      if (value)
        fail($sformatf("%s returned core_up 1 with its address phase at fab_clk edge %0d after the restart, fab_clk edge %0d after core_clk edge %0d",
                       what, dp_restart_edge, dp_up_edges, SET_EDGE));
    end else begin
      up_reads_open++;
    end
  endtask

  // COPIES and REWRITE_PARITY_ERRORS against the copies seen on the slice's bus
  task automatic check_bus_count(input logic [31:0] addr, input logic [31:0] data, input string what);
    int n;
    int seen;
    n = int'(addr[13:12]);
    seen = addr[11:0] == 12'hC18 ? bus_error_copies[n] : bus_copies[n];
    if (data != seen)
      fail($sformatf("%s returned %0d, but bus %0d carried %0d such copies", what, data, n, seen));
  endtask

  // drain_done read as set: jobs taken before the last DRAIN write must have left their walks
  task automatic check_drain(input logic [31:0] addr, input logic [31:0] data, input string what);
    int owed;
    if (!((addr[17:0] == 18'h01000 && data[2]) || (addr[17:0] == 18'h01004 && data[0])))
      return;
    for (int n = 0; n < 4; n++) begin
      owed = copies_owed(n, drain_taken);
      if (owed > DRAIN_SLACK)
        fail($sformatf("%s shows drain_done while bus %0d still owes %0d copies of descriptors taken before the DRAIN write",
                       what, n, owed));
    end
  endtask

  task automatic complete(input int slot, input longint cycles, input bit after_release);
    logic [31:0] data;
    bit error;
    logic [15:0] flags;
    string what;
    data = ahb_hrdata;
    error = ahb_hresp;
    flags = q_flags[slot];
    what = $sformatf("%s 0x%05h", q_op[slot] == OP_WRITE ? "write" : "read", q_addr[slot]);
    last_rdata = data;
    last_error = error;
    if (!flags[F_UNBOUND] && cycles > longest_transfer)
      longest_transfer = cycles;
    if (!flags[F_UNBOUND] && cycles > TRANSFER_BOUND)
      fail($sformatf("%s took %0d fab_clk cycles", what, cycles));
    if (!error && fabric_served(slot) && cycles - 1 != (after_release ? RELEASE_WAITS : HUB_WAITS))
      fail($sformatf("%s: %0d wait states, expected %0d%s", what, cycles - 1, after_release ? RELEASE_WAITS : HUB_WAITS,
                     after_release ? " with its address phase at the first fab_clk edge after fab_rst_n rises" : ""));
    if (error && !prev_error_wait)
      fail($sformatf("%s: ERROR without its first cycle", what));
    if (!error && prev_error_wait)
      fail($sformatf("%s: first ERROR cycle followed by OKAY", what));
    if (flags[F_MARK])
      mark_end_time = $realtime;
    if (flags[F_EITHER] && error) begin
    end else if (flags[F_ERROR]) begin
      if (!error)
        fail($sformatf("%s ended OKAY, expected ERROR", what));
    end else if (error) begin
      fail($sformatf("%s ended with ERROR", what));
    end else if (q_op[slot] == OP_READ && ((data ^ q_b[slot]) & q_c[slot]) != 0) begin
      fail($sformatf("%s returned 0x%08h, expected 0x%08h under mask 0x%08h", what, data, q_b[slot], q_c[slot]));
    end else if (q_op[slot] == OP_READ_RANGE && (data < q_b[slot] || data > q_c[slot])) begin
      fail($sformatf("%s returned %0d, expected %0d to %0d", what, data, q_b[slot], q_c[slot]));
    end else if (q_op[slot] == OP_WRITE && !fabric_served(slot) && data != '0) begin
      fail($sformatf("%s ended with ahb_hrdata 0x%08h, expected zero", what, data));
    end
    if (flags[F_BUS_COUNT] && !error)
      check_bus_count(q_addr[slot], data, what);
    if (q_op[slot] != OP_WRITE && !error)
      check_drain(q_addr[slot], data, what);
    if (q_op[slot] == OP_READ && q_addr[slot][17:0] == 18'h00008 && !error) begin
      if (dp_core_down && data[0])
        fail($sformatf("%s returned core_up 1 with its address phase before core_clk edge %0d after the core_rst_n rise",
                       what, UP_EDGE));
      if (core_up_read && !data[0])
        fail($sformatf("%s returned core_up 0 after it had read 1 with no core reset between", what));
      if (data[0] && !dp_core_down && dp_falls == fall_count)
        core_up_read = 1;
    end
    if (flags[F_UP_RULE] && q_op[slot] == OP_READ && !error)
      check_up_rule(data[0], what);
    if (dp_pulse && error)
      pulse_error_count[pulse_after_rise]++;
    if (dp_stop && !fabric_served(slot)) begin
      if (dp_restart_edge <= REFUSED_EDGES) begin
        stop_refused++;
        if (error)
          stop_refused_error++;
      end else if (!error) begin
        stop_later_okay++;
      end
    end
    done_count++;
  endtask

  always @(posedge fab_clk) begin
    fcyc++;
    fab_edge_time = $realtime;
    restart_edges++;
    if (restart_edges == 1 && ($realtime < fab_restart_time - 0.001 || $realtime > fab_restart_time + 0.001))
      fail($sformatf("fab_clk restarted at %0.3f ns, placed for %0.3f ns", $realtime, fab_restart_time));
    if (up_time >= 0.0 && $realtime > up_time) begin
      up_fab_edges++;
      if (up_fab_edges == 1)
        up_gap = $realtime - up_time;
    end
    if (!fab_rst_n) begin
      fab_reset_edges++;
      if (fab_reset_edges >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("ahb_hreadyout low or ERROR while fab_rst_n is low");
      if (dp_valid) begin
        if (!q_flags[dp_slot][F_CUT])
          fail($sformatf("transfer to 0x%05h cut by the fabric reset", q_addr[dp_slot]));
        cut_count++;
        done_count++;
      end
      dp_valid = 0;
      data_sel <= 1'b0;
      prev_error_wait = 0;
      present_next();
    end else begin
      release_edge = fab_reset_edges != 0;
      fab_reset_edges = 0;
      if (ahb_hready === 1'b1) begin
        if (dp_valid)
          complete(dp_slot, fcyc - dp_start, dp_after_release);
        else if (data_sel && ahb_hresp !== 1'b0)
          fail("ERROR response to an IDLE transfer");
        dp_valid = 0;
        data_sel <= ahb_hsel;
        if (ap_valid) begin
          dp_valid = 1;
          dp_slot = ap_slot;
          dp_start = fcyc;
          dp_after_release = release_edge;
          dp_core_down = core_down;
          dp_falls = fall_count;
          dp_pulse = q_head == pulse_first;
          if (dp_pulse)
            check_pulse_phase();
          dp_restart_edge = restart_edges;
          dp_up_edges = up_fab_edges;
          dp_up_gap = up_gap;
          dp_stop = q_head == stop_first;
          if (dp_stop)
            check_stop_edge();
          q_head++;
          transfer_count++;
          ahb_hwdata <= q_b[ap_slot];
          if (q_flags[ap_slot][F_MARK])
            mark_addr_time = $realtime;
          if (q_op[ap_slot] == OP_WRITE && q_addr[ap_slot][17:0] == 18'h01004)
            drain_taken = taken_count;
        end else begin
          ahb_hwdata <= 32'hDEAD_BEEF;
        end
        present_next();
      end else if (ahb_hready !== 1'b0) begin
        fail("ahb_hreadyout unknown");
      end else if (!dp_valid) begin
        fail("wait state on an IDLE transfer");
      end else if (!q_flags[dp_slot][F_UNBOUND] && fcyc - dp_start > TRANSFER_BOUND) begin
        // End the run here, so that a transfer that never ends fails at once instead of at the watchdog.
        fail($sformatf("%s 0x%05h still waiting after %0d fab_clk cycles",
                       q_op[dp_slot] == OP_WRITE ? "write" : "read", q_addr[dp_slot], TRANSFER_BOUND));
        $finish;
      end
      prev_error_wait = ahb_hresp === 1'b1 && ahb_hready === 1'b0;
    end
  end

  task automatic enqueue(input logic [127:0] word);
    int slot;
    wait (q_tail - q_head < QUEUE_SIZE - 1);
    slot = q_tail % QUEUE_SIZE;
    q_op[slot] = word[127:120];
    q_flags[slot] = word[119:104];
    q_addr[slot] = word[95:64];
    q_b[slot] = word[63:32];
    q_c[slot] = word[31:0];
    q_tail++;
  endtask

  task automatic ahb_sync();
    longint start;
    start = fcyc;
    while (done_count != q_tail) begin
      @(posedge fab_clk);
      if (fcyc - start > 20000) begin
        fail("AHB transfers do not end");
        $finish;
      end
    end
  endtask

  task automatic ahb_op(input logic [127:0] word, input bit queue_only);
    enqueue(word);
    if (queue_only || word[104 + F_PIPELINED])
      return;
    ahb_sync();
  endtask

  task automatic release_bus();
    paused = 0;
    if (!ap_valid)
      present_next();
  endtask

  // CORE RESET PULSES
  function automatic realtime next_fab_edge(input realtime at);
    return fab_edge_time + FAB_PERIOD * $ceil((at - fab_edge_time) / FAB_PERIOD - 1.0e-6);
  endfunction

  task automatic check_pulse_phase();
    realtime offset;
    offset = $realtime - (pulse_after_rise ? pulse_rise : pulse_fall);
    if (offset < pulse_min_offset[pulse_after_rise])
      pulse_min_offset[pulse_after_rise] = offset;
    if (offset > pulse_max_offset[pulse_after_rise])
      pulse_max_offset[pulse_after_rise] = offset;
    if (offset < pulse_target - 0.001 || offset > pulse_target + PULSE_SLACK + 0.001)
      fail($sformatf("address phase %0.3f ns after the core_rst_n %s, placed for %0.3f ns",
                     offset, pulse_after_rise ? "rise" : "fall", pulse_target));
  endtask

  // The fall lies phase_ps after a core_clk edge, and the first queued transfer has its address phase
  // target_ps after the fall, or after the rise. The clocks drift 20 ps a core cycle against each
  // other, so the pulse waits for the core_clk edge that gives that fab_clk phase.
  task automatic core_pulse(input int width_ps, input int phase_ps, input int target_ps, input bit after_rise);
    realtime width;
    realtime fall;
    realtime rise;
    realtime address_edge;
    realtime present;
    int tries;
    width = real'(width_ps) / 1000.0;
    pulse_target = real'(target_ps) / 1000.0;
    pulse_after_rise = after_rise;
    tries = 0;
    forever begin
      @(posedge core_clk);
      fall = $realtime + 3 * core_period + real'(phase_ps) / 1000.0;
      rise = fall + width;
      address_edge = next_fab_edge((after_rise ? rise : fall) + pulse_target);
      if (address_edge - (after_rise ? rise : fall) - pulse_target < PULSE_SLACK)
        break;
      tries++;
      if (tries > 1000) begin
        fail($sformatf("no core_clk edge gives a fab_clk edge %0d ps after the core_rst_n %s",
                       target_ps, after_rise ? "rise" : "fall"));
        release_bus();
        return;
      end
    end
    present = after_rise ? rise : address_edge - FAB_PERIOD + 0.3;
    pulse_count[after_rise]++;
    pulse_first = q_head;
    pulse_text = $sformatf("; last core_rst_n pulse %0d ps wide, falling %0d ps after a core_clk edge, first transfer %0d ps after the %s",
                           width_ps, phase_ps, target_ps, after_rise ? "rise" : "fall");
    fork
      begin
        #(fall - $realtime);
        core_rst_n = 1'b0;
        pulse_fall = $realtime;
        #(width);
        core_rst_n = 1'b1;
        pulse_rise = $realtime;
      end
      begin
        #(present - $realtime);
        release_bus();
      end
    join
  endtask

  // FABRIC CLOCK STOPS
  task automatic check_stop_edge();
    if (restart_edges < stop_min_edge)
      stop_min_edge = restart_edges;
    if (restart_edges > stop_max_edge)
      stop_max_edge = restart_edges;
    if (restart_edges != stop_edge)
      fail($sformatf("address phase at fab_clk edge %0d after the restart, placed for edge %0d", restart_edges, stop_edge));
  endtask

  // The bus is idle when fab_clk stops. core_rst_n pulses low during the stop, fab_clk restarts
  // delay_ps after the rise, and the first queued transfer has its address phase at restart edge first_edge.
  task automatic fab_stop(input int width_ps, input int delay_ps, input int first_edge);
    fab_hold = 1;
    wait (fab_stopped);
    @(posedge core_clk);
    #(STOP_FALL_PHASE);
    core_rst_n = 1'b0;
    #(real'(width_ps) / 1000.0);
    core_rst_n = 1'b1;
    fab_restart_time = $realtime + real'(delay_ps) / 1000.0;
    stop_first = q_head;
    stop_edge = first_edge;
    stop_count++;
    restart_edges = 0;
    pulse_text = $sformatf("; last fab_clk stop with a core_rst_n pulse %0d ps wide, restart %0d ps after the rise, first transfer at restart edge %0d",
                           width_ps, delay_ps, first_edge);
    if (first_edge <= 1)
      release_bus();
    fab_hold = 0;
    if (first_edge > 1) begin
      repeat (first_edge - 1) @(posedge fab_clk);
      #0.3;
      release_bus();
    end
  endtask

  // WAITS
  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic desc_wait();
    longint start;
    start = cyc;
    while (drv_active) begin
      @(posedge core_clk);
      if (cyc - start > 200000) begin
        fail("descriptors are not taken");
        $finish;
      end
    end
  endtask

  task automatic idle_wait();
    longint start;
    desc_wait();
    start = cyc;
    while (quiet_cycles < 64) begin
      @(posedge core_clk);
      if (cyc - start > 200000) begin
        fail("copy buses do not go idle");
        $finish;
      end
    end
    settle_buses();
  endtask

  task automatic start_descs(input int first, input int count, input int unsigned gap);
    desc_wait();
    if (count == 0)
      return;
    if (desc_class(first) != CLASS_FIXED) begin
      mark_addr_time = -1.0;
      mark_end_time = -1.0;
    end
    drv_first = first;
    drv_cur = first;
    drv_end = first + count;
    drv_gap = gap;
    drv_wait = 0;
    drv_active = 1;
  endtask

  task automatic poll(input logic [31:0] addr, input logic [31:0] value, input logic [31:0] mask, input bit unbound);
    logic [127:0] word;
    for (int i = 0; i < 2000; i++) begin
      word = '0;
      word[127:120] = OP_READ;
      word[104 + F_EITHER] = 1'b1;
      word[104 + F_UNBOUND] = unbound;
      word[95:64] = addr;
      ahb_op(word, 0);
      if (!last_error && ((last_rdata ^ value) & mask) == 0)
        return;
    end
    fail($sformatf("poll of 0x%05h for 0x%08h under 0x%08h timed out", addr, value, mask));
  endtask

  task automatic clear_wait();
    longint start;
    start = cyc;
    while (rst_window) begin
      @(posedge core_clk);
      if (cyc - start > 5000) begin
        fail("table clear does not end");
        $finish;
      end
    end
    poll(32'h0000_0008, 32'h1, 32'h1, 1);
    poll(32'h0000_1000, 32'h0, 32'h1, 0);
  endtask

  task automatic print_figure(input string name, input longint numerator, input longint denominator);
    if (denominator <= 0)
      fail($sformatf("no data for figure %s", name));
    else if (numerator % denominator == 0)
      $display("FIGURE %s %0d", name, numerator / denominator);
    else
      $display("FIGURE %s %0.3f", name, real'(numerator) / real'(denominator));
  endtask

  // RUNS
  bit ended = 0;
  string test_name;
  string case_name;
  int pc;

  task automatic queue_following(input int count);
    for (int i = 0; i < count; i++) begin
      pc++;
      ahb_op(op_mem[pc], 1);
    end
  endtask

  initial begin
    logic [127:0] word;
    logic [7:0] code;
    logic [15:0] flags;
    logic [7:0] count_arg;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    longint start;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      case_name = $sformatf("%s_%0d", test_name, seed);
    else
      case_name = test_name;
    drv_random ^= seed * 32'h0101_0101;
    for (int n = 0; n < 4; n++)
      ready_random[n] ^= seed;
    for (int i = 0; i < MAX_OPS; i++)
      op_mem[i] = {8'hFF, 120'd0};
    $readmemh({"tests/cases/", case_name, ".ops.hex"}, op_mem);
    $readmemh({"tests/cases/", case_name, ".desc.hex"}, desc_mem);
    $readmemh({"tests/cases/", case_name, ".copy.hex"}, copy_mem);
    if (op_mem[0][127:120] == 8'hFF) begin
      $display("BENCH FAIL no case tests/cases/%s.ops.hex", case_name);
      $finish;
    end
    $display("case %s, core_clk period %0.3f ns", case_name, core_period);

    // both resets at start
    #7.1;
    fab_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;

    for (pc = 0; pc < MAX_OPS && !ended; pc++) begin
      word = op_mem[pc];
      code = word[127:120];
      flags = word[119:104];
      count_arg = word[103:96];
      a = word[95:64];
      b = word[63:32];
      c = word[31:0];
      case (code)
        OP_END: begin
          desc_wait();
          ahb_sync();
          idle_wait();
          ended = 1;
        end
        OP_WRITE, OP_READ, OP_READ_RANGE:
          ahb_op(word, 0);
        OP_DESC:
          start_descs(int'(a), int'(b), c);
        OP_DESC_WAIT:
          desc_wait();
        OP_IDLE_WAIT:
          idle_wait();
        OP_READY:
          for (int n = 0; n < 4; n++)
            if (count_arg[n]) begin
              ready_mode[n] = int'(a);
              ready_param[n] = b;
              burst_left[n] = 0;
            end
        OP_CYCLES:
          wait_core(int'(a));
        OP_FAB_CYCLES:
          repeat (a) @(posedge fab_clk);
        OP_AHB_SYNC:
          ahb_sync();
        OP_POLL:
          poll(a, b, c, 0);
        OP_CLEAR_WAIT:
          clear_wait();
        OP_BLOCK_WAIT: begin
          start = cyc;
          while (blocked_cycles < int'(a) && cyc - start < 20000)
            @(posedge core_clk);
          if (blocked_cycles < int'(a))
            fail($sformatf("descriptors still taken %0d cycles after the stall began: no full job queue", cyc - start));
          if (flags[F_SAME_COUNT]) begin
            if (stall_taken < 0)
              stall_taken = drv_cur - drv_first;
            else if (drv_cur - drv_first != stall_taken)
              fail($sformatf("%0d descriptors taken before the engine stopped, %0d in the first such stall",
                             drv_cur - drv_first, stall_taken));
          end
        end
        OP_CORE_RESET: begin
          if (c != 0) begin
            wait (dp_valid);
            repeat (c) @(posedge fab_clk);
            #0.4;
          end else begin
            @(posedge core_clk);
            #0.2;
          end
          core_rst_n = 1'b0;
          if (!flags[F_HOLD_LOW]) begin
            #(real'(a) / 1000.0);
            core_rst_n = 1'b1;
          end
        end
        OP_CORE_PULSE: begin
          paused = 1;
          ahb_sync();
          queue_following(int'(count_arg));
          core_pulse(int'(a), int'(b), int'(c), flags[F_AFTER_RISE]);
          ahb_sync();
        end
        OP_FAB_STOP: begin
          ahb_sync();
          paused = 1;
          queue_following(int'(count_arg));
          fab_stop(int'(a), int'(b), int'(c));
          ahb_sync();
        end
        OP_CORE_RELEASE: begin
          paused = 1;
          queue_following(int'(count_arg));
          @(posedge fab_clk);
          #0.9;
          core_rst_n = 1'b1;
          release_bus();
          ahb_sync();
        end
        OP_FAB_RESET: begin
          if (c != 0) begin
            wait (dp_valid);
            repeat (c) @(posedge fab_clk);
          end else begin
            @(posedge fab_clk);
          end
          if (b != 0)
            #(real'(b) / 1000.0);
          else
            #0.6;
          fab_rst_n = 1'b0;
          paused = 1;
          queue_following(int'(count_arg));
          repeat (a) @(posedge fab_clk);
          #0.9;
          fab_rst_n = 1'b1;
          release_bus();
          ahb_sync();
        end
        OP_LATENCY: begin
          idle_wait();
          latency_handle = desc_handle(int'(a));
          latency_armed = 1;
          latency_cyc = -1;
          start_descs(int'(a), 1, 0);
          idle_wait();
          latency_armed = 0;
          if (latency_cyc < 0) begin
            fail("no copy for the latency descriptor");
          end else begin
            print_figure("first_copy_latency_cycles", latency_cyc - 1 - desc_taken_cyc[a], 1);
            if (latency_cyc - 1 - desc_taken_cyc[a] > 15)
              fail("first copy later than the specification's 15 cycles");
          end
        end
        OP_RATE: begin
          start_descs(int'(a), int'(b), 0);
          idle_wait();
          if (count_arg == 0) begin
            print_figure("full_fanout_cycles_per_descriptor",
                         last_copy_cyc[0][a + b - 1] - last_copy_cyc[0][a + 8], longint'(b) - 9);
            if (last_copy_cyc[0][a + b - 1] - last_copy_cyc[0][a + 8] > 16 * (longint'(b) - 9))
              fail("full fan-out slower than one descriptor every 16 cycles");
          end else begin
            if (count_arg == 1)
              print_figure("single_copy_cycles_per_descriptor",
                           desc_taken_cyc[a + b - 1] - desc_taken_cyc[a + 16], longint'(b) - 17);
            if (desc_taken_cyc[a + b - 1] - desc_taken_cyc[a + 16] > longint'(b) - 17)
              fail($sformatf("single-copy groups slower than one descriptor a cycle: %0d cycles for %0d",
                             desc_taken_cyc[a + b - 1] - desc_taken_cyc[a + 16], b - 17));
          end
        end
        default: begin
          fail($sformatf("unknown operation %0d at %0d", code, pc));
          $finish;
        end
      endcase
    end
    if (ended) begin
      $display("%0d descriptors taken, %0d copies checked, %0d AHB transfers, %0d core_clk cycles",
               taken_count, copies_seen, done_count, cyc);
      $display("longest bounded transfer %0d fab_clk cycles, %0d cut by a fabric reset", longest_transfer, cut_count);
      if (pulse_count[0] > 0)
        $display("%0d core_rst_n pulses with a transfer %0.3f to %0.3f ns after the fall, %0d of them ended ERROR",
                 pulse_count[0], pulse_min_offset[0], pulse_max_offset[0], pulse_error_count[0]);
      if (pulse_count[1] > 0)
        $display("%0d core_rst_n pulses with a transfer %0.3f to %0.3f ns after the rise, %0d of them ended ERROR",
                 pulse_count[1], pulse_min_offset[1], pulse_max_offset[1], pulse_error_count[1]);
      if (stop_count > 0) begin
        $display("%0d fab_clk stops around a core_rst_n pulse, first transfer at restart edges %0d to %0d",
                 stop_count, stop_min_edge, stop_max_edge);
        $display("first core-side transfer after the restart: %0d of %0d at edges 1 to %0d ended ERROR, %0d at later edges ended OKAY",
                 stop_refused_error, stop_refused, REFUSED_EDGES, stop_later_okay);
        $display("%0d HUB_STATUS reads after a restart, %0d read core_up 1, %0d too close to core_clk edge %0d to judge",
                 up_reads, up_reads_set, up_reads_open, SET_EDGE);
      end
      if (outcome_count[1] + outcome_count[2] + outcome_count[3] > 0)
        $display("update window outcomes per bus: old %0d, new %0d, either %0d",
                 outcome_count[1], outcome_count[2], outcome_count[3]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
    end else begin
      fail("case has no end");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
