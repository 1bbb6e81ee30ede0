// AHB-Lite slave, hub registers and request side of the table-access crossing.
module mre_hub_fabric
  import mre_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_reset,        // mre_reset_sync output, asserts asynchronously
  input  logic        core_reset_fab,   // core_rst_n through an mre_reset_sync on fab_clk

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,        // [31:18] not decoded
  input  logic [1:0]  ahb_htrans,       // SEQ served as NONSEQ
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // REQUEST TO THE CORE SIDE
  output logic        request,
  output logic        request_write,
  output logic [2:0]  request_target,
  output logic [11:0] request_addr,
  output logic [63:0] request_wdata,
  output logic        request_parity_invert,

  // STATUS FROM THE CORE SIDE
  input  logic        acknowledge,      // core_clk
  input  logic        core_busy,        // core_clk
  input  logic        core_up,          // core_clk
  input  logic [31:0] response_data     // held while acknowledge is high
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_4531;
  localparam int DOWN_SETTLE = 2;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_ERROR
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_busy_sync;
  logic        core_up_sync;
  logic        core_down;
  logic [1:0]  down_settle;
  logic        core_ready;
  logic        core_up_status;
  logic        capture;
  logic [17:0] capture_addr;
  logic        capture_write;
  logic        capture_size_ok;
  logic        pending;
  logic        looked;           // a core-side transfer has had its first look at core_ready
  logic        reset_capture;
  logic        hreadyout_reg;
  logic        hresp_reg;
  logic        parity_invert;
  logic [31:0] staging;
  logic [2:0]  settle_count;
  logic        link_ready;
  logic        link_free;

  logic [11:0] offset;
  logic        page_hub;
  logic        page_lookup;
  logic        page_hash;
  logic        page_slice;
  logic        hub_register;
  logic        lookup_register;
  logic        slice_word;
  logic        format_ok;
  logic        decode_error;
  logic        staging_write;
  logic        local_access;
  logic        core_refused;
  logic [31:0] hub_read_data;
  logic [2:0]  target;
  logic [11:0] target_addr;

  // SYNCHRONISERS
  // Left out of reset so that they hold true samples in the first cycle
  // after a fabric reset.
  mre_sync u_acknowledge_sync (
    .clk      (fab_clk),
    .reset    (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mre_sync u_core_busy_sync (
    .clk      (fab_clk),
    .reset    (1'b0),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  mre_sync u_core_up_sync (
    .clk      (fab_clk),
    .reset    (1'b0),
    .async_in (core_up),
    .sync_out (core_up_sync)
  );

  // CORE RESET ON THE FABRIC SIDE
  // core_up falls only at the fourth core_clk edge of a core reset and then
  // crosses two stages, and a short reset has ended by then. The fabric side
  // therefore also sees core_rst_n through its own reset synchroniser, which
  // sets at once. The transfer control reads it through a two-stage mre_sync
  // and treats the core side as down for DOWN_SETTLE more cycles after that
  // releases: the release comes at least four fab_clk edges after the rise
  // of core_rst_n, and with the settle cycles at least 12.5 ns after the
  // fall, by when the fall of core_up (10.9 ns at most) has crossed.
  // HUB_STATUS reads the reset synchroniser itself, so that a read in the
  // first cycle after even the shortest reset returns 0. Only the read data
  // register takes it there.
  mre_sync u_core_down_sync (
    .clk      (fab_clk),
    .reset    (1'b0),
    .async_in (core_reset_fab),
    .sync_out (core_down)
  );

  always_ff @(posedge fab_clk) begin
    if (core_down) begin
      down_settle <= 2'(DOWN_SETTLE);
    end else if (down_settle != 2'd0) begin
      down_settle <= down_settle - 2'd1;
    end
  end

  assign core_ready = core_up_sync & ~core_down & down_settle == 2'd0;
  assign core_up_status = core_ready & ~core_reset_fab;

  // ADDRESS PHASE CAPTURE
  assign capture = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge fab_clk) begin
    if (capture) begin
      capture_addr <= ahb_haddr[17:0];
      capture_write <= ahb_hwrite;
      capture_size_ok <= ahb_hsize == 3'd2;
    end
  end

  // ADDRESS DECODE
  assign offset = capture_addr[11:0];
  assign page_hub = capture_addr[17:12] == 6'h00;
  assign page_lookup = capture_addr[17:12] == 6'h01;
  assign page_hash = capture_addr[17:14] == 4'b0100;
  assign page_slice = capture_addr[17:14] == 4'b1000;

  assign hub_register = page_hub & (offset == 12'h000 | offset == 12'h004 | offset == 12'h008);
  assign lookup_register = page_lookup & (offset == 12'h000 | offset == 12'h004 | offset == 12'h010 |
                                          offset == 12'h014 | offset == 12'h018 | offset == 12'h01C);
  assign slice_word = page_slice & (offset[11:10] != 2'b11 | offset == 12'hC00 | offset == 12'hC04 |
                                    offset == 12'hC10 | offset == 12'hC14 | offset == 12'hC18);

  assign format_ok = capture_size_ok & offset[1:0] == 2'b00;
  assign decode_error = ~format_ok | ~(hub_register | lookup_register | page_hash | slice_word);

  // The low word of a hash entry stays in the hub until its high word is written.
  assign staging_write = page_hash & ~capture_addr[2] & capture_write;
  assign local_access = hub_register | staging_write;
  assign core_refused = ~local_access & ~core_ready;

  always_comb begin
    case (offset[3:2])
      2'd0:    hub_read_data = ID_VALUE;
      2'd1:    hub_read_data = {31'd0, parity_invert};
      default: hub_read_data = {31'd0, core_up_status};
    endcase
  end

  // REQUEST FIELDS
  always_comb begin
    if (page_hash) begin
      target = TARGET_HASH;
      target_addr = capture_addr[13:2];
    end else if (page_lookup) begin
      target = TARGET_LOOKUP_REGS;
      target_addr = {2'b00, capture_addr[11:2]};
    end else begin
      target = TARGET_SLICE0 | {1'b0, capture_addr[13:12]};
      target_addr = {2'b00, capture_addr[11:2]};
    end
  end

  // LINK SETTLE
  // A request cut by a fabric reset can still reach the core side and make it
  // busy. No request is raised until acknowledge and busy have both read low
  // for seven cycles, longer than that round trip.
  assign link_free = link_ready & ~acknowledge_sync & ~core_busy_sync;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      settle_count <= '0;
      link_ready <= 1'b0;
    end else begin
      if (acknowledge_sync | core_busy_sync) begin
        settle_count <= '0;
      end else if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_count == 3'd7) begin
        link_ready <= 1'b1;
      end
    end
  end

  // TRANSFER CONTROL
  // In reset the pending flag keeps sampling the bus. A transfer taken in
  // the cycles after fab_rst_n rises is held with hreadyout low and served
  // once the synchronised reset ends.
  // A core-side transfer is refused whenever core_ready is low, but raises
  // its request only at its second look. core_ready at the first look comes
  // from samples taken before the address phase, and misses a core reset
  // that fell while fab_clk was stopped.
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      pending <= capture | pending & reset_capture;
      // A capture is held only while its data phase waits. A power-up value
      // goes at the first edge at which the bus shows HREADY high.
      reset_capture <= capture | reset_capture & ~ahb_hready;
      hreadyout_reg <= ~(capture | pending & reset_capture);
      hresp_reg <= 1'b0;
      request <= 1'b0;
      looked <= 1'b0;
      parity_invert <= 1'b0;
      staging <= '0;
      state <= STATE_IDLE;
    end else begin
      reset_capture <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (!pending) begin
            hresp_reg <= 1'b0;
            hreadyout_reg <= ~capture;
            pending <= capture;
            looked <= 1'b0;
          end else if (decode_error | core_refused) begin
            hresp_reg <= 1'b1;
            pending <= 1'b0;
            state <= STATE_ERROR;
          end else if (local_access) begin
            if (staging_write) begin
              staging <= ahb_hwdata;
            end
            if (capture_write & hub_register & offset[3:2] == 2'd1) begin
              parity_invert <= ahb_hwdata[0];
            end
            hreadyout_reg <= 1'b1;
            pending <= 1'b0;
          end else if (!looked) begin
            looked <= 1'b1;
          end else if (link_free) begin
            request <= 1'b1;
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          if (!core_ready) begin
            request <= 1'b0;
            hresp_reg <= 1'b1;
            pending <= 1'b0;
            state <= STATE_ERROR;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            hreadyout_reg <= 1'b1;
            pending <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          hreadyout_reg <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST DATA
  always_ff @(posedge fab_clk) begin
    if (state == STATE_IDLE && pending && !decode_error && !core_refused && !local_access && looked && link_free) begin
      request_write <= capture_write;
      request_target <= target;
      request_addr <= target_addr;
      request_wdata <= page_hash ? {ahb_hwdata, staging} : {32'd0, ahb_hwdata};
      request_parity_invert <= parity_invert;
    end
  end

  // READ DATA
  always_ff @(posedge fab_clk) begin
    if (!fab_reset) begin
      if (state == STATE_IDLE && pending && !decode_error && local_access && !capture_write) begin
        ahb_hrdata <= hub_read_data;
      end else if (state == STATE_ACCESS && core_ready && acknowledge_sync) begin
        ahb_hrdata <= response_data;
      end
    end
  end

  // BUS OUTPUTS
  assign ahb_hreadyout = fab_reset ? ~reset_capture : hreadyout_reg;
  assign ahb_hresp = hresp_reg & ~fab_reset;

endmodule
