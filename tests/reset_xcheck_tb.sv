// Four-state reset bench: no control output of mre_top is unknown once the resets have acted.
`timescale 1ns/1ps

module reset_xcheck_tb;

  import mre_pkg::*;

  localparam int RESET_CORE_CYCLES = 12;
  localparam int CLEAR_LIMIT = 400;          // core cycles from release to desc_ready
  localparam int AHB_LIMIT = 400;            // fab cycles for one transfer, the clear included
  localparam int DESCRIPTORS = 16;
  localparam int TAIL_CYCLES = 200;

  logic                    core_clk = 1'b0;
  logic                    fab_clk = 1'b0;
  logic                    core_rst_n;
  logic                    fab_rst_n;
  logic                    desc_valid = 1'b0;
  logic                    desc_ready;
  logic [DESC_WIDTH-1:0]   desc_data = '0;
  logic [3:0]              copy_valid;
  logic [3:0]              copy_ready = 4'hF;
  logic [3:0]              copy_last;
  logic [3:0]              copy_error;
  logic                    ahb_hsel = 1'b0;
  logic [31:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = 2'b00;
  logic                    ahb_hwrite = 1'b0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  wire                     ahb_hready;
  wire                     ahb_hreadyout;
  wire                     ahb_hresp;
  wire [31:0]              ahb_hrdata;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Bus ready is the slave's own in its data phase and the default slave's
  // high otherwise, as an interconnect gives it.
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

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
    .copy0_port    (),
    .copy0_header  (),
    .copy0_tagged  (),
    .copy0_handle  (),
    .copy0_last    (copy_last[0]),
    .copy0_error   (copy_error[0]),
    .copy1_valid   (copy_valid[1]),
    .copy1_ready   (copy_ready[1]),
    .copy1_port    (),
    .copy1_header  (),
    .copy1_tagged  (),
    .copy1_handle  (),
    .copy1_last    (copy_last[1]),
    .copy1_error   (copy_error[1]),
    .copy2_valid   (copy_valid[2]),
    .copy2_ready   (copy_ready[2]),
    .copy2_port    (),
    .copy2_header  (),
    .copy2_tagged  (),
    .copy2_handle  (),
    .copy2_last    (copy_last[2]),
    .copy2_error   (copy_error[2]),
    .copy3_valid   (copy_valid[3]),
    .copy3_ready   (copy_ready[3]),
    .copy3_port    (),
    .copy3_header  (),
    .copy3_tagged  (),
    .copy3_handle  (),
    .copy3_last    (copy_last[3]),
    .copy3_error   (copy_error[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.42 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  // OUTPUT WATCH
  // Outputs are sampled at the falling edge of their own clock. desc_ready,
  // the copy valids and the AHB outputs are held from the fourth rising edge
  // after the resets are asserted, when the interface has every port closed.
  // copy_last and copy_error qualify a copy only while its valid is high, so
  // they are held from the release of the resets on. Each output's first and
  // last unknown sample is reported.
  localparam int CORE_OUTPUTS = 13;
  localparam int FAB_OUTPUTS = 2;

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [FAB_OUTPUTS-1:0]  fab_outputs;
  string                   core_names [CORE_OUTPUTS];
  string                   fab_names [FAB_OUTPUTS];
  int                      core_unknown [CORE_OUTPUTS];
  int                      fab_unknown [FAB_OUTPUTS];
  real                     core_last [CORE_OUTPUTS];
  real                     fab_last [FAB_OUTPUTS];
  string                   core_last_phase [CORE_OUTPUTS];
  string                   fab_last_phase [FAB_OUTPUTS];
  logic                    core_watch = 1'b0;
  logic                    fab_watch = 1'b0;
  int                      core_samples = 0;
  int                      fab_samples = 0;
  string                   phase = "reset";

  assign core_outputs = {copy_error, copy_last, copy_valid, desc_ready};
  assign fab_outputs = {ahb_hresp, ahb_hreadyout};

  initial begin
    core_names[0] = "desc_ready";
    for (int n = 0; n < 4; n++) begin
      core_names[1 + n] = $sformatf("copy%0d_valid", n);
      core_names[5 + n] = $sformatf("copy%0d_last", n);
      core_names[9 + n] = $sformatf("copy%0d_error", n);
    end
    fab_names[0] = "ahb_hreadyout";
    fab_names[1] = "ahb_hresp";
    for (int i = 0; i < CORE_OUTPUTS; i++) core_unknown[i] = 0;
    for (int i = 0; i < FAB_OUTPUTS; i++) fab_unknown[i] = 0;
  end

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (i >= 5 && phase == "reset") continue;
        if ($isunknown(core_outputs[i])) begin
          if (core_unknown[i] == 0) begin
            $display("  unknown: %s = %b first at %0.2f ns (%s)", core_names[i], core_outputs[i], $realtime, phase);
          end
          core_unknown[i]++;
          core_last[i] = $realtime;
          core_last_phase[i] = phase;
        end
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_watch) begin
      fab_samples++;
      for (int i = 0; i < FAB_OUTPUTS; i++) begin
        if ($isunknown(fab_outputs[i])) begin
          if (fab_unknown[i] == 0) begin
            $display("  unknown: %s = %b first at %0.2f ns (%s)", fab_names[i], fab_outputs[i], $realtime, phase);
          end
          fab_unknown[i]++;
          fab_last[i] = $realtime;
          fab_last_phase[i] = phase;
        end
      end
    end
  end

  initial begin
    repeat (4) @(posedge core_clk);
    core_watch = 1'b1;
  end

  initial begin
    repeat (4) @(posedge fab_clk);
    fab_watch = 1'b1;
  end

  // AHB READ
  // One transfer: the address phase at the next edge with the bus ready,
  // then the data phase until the slave ends it.
  int failures = 0;

  task automatic ahb_read(input logic [31:0] address);
    int waited;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hready !== 1'b1 && waited < AHB_LIMIT);
    data_phase = 1'b1;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_LIMIT);
    #0.1;
    data_phase = 1'b0;
    if (waited >= AHB_LIMIT) begin
      failures++;
      $display("  read of 0x%05h did not end within %0d fab_clk cycles (%s)", address, AHB_LIMIT, phase);
    end
  endtask

  // SEQUENCE
  // Both resets are asserted shortly after time zero with the clocks
  // running, so the synchronisers see a falling edge, and released apart.
  initial begin
    int waited;
    int unknown_outputs;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    phase = "clear";

    // During the clear: a hub register, then a lookup register, which waits.
    fork
      begin
        ahb_read(32'h0000_0000);
        ahb_read(32'h0000_1000);
      end
      begin
        waited = 0;
        while (desc_ready !== 1'b1 && waited < CLEAR_LIMIT) begin
          @(posedge core_clk);
          waited++;
        end
      end
    join
    if (desc_ready !== 1'b1) begin
      failures++;
      $display("  desc_ready did not rise within %0d core_clk cycles of the release", CLEAR_LIMIT);
    end
    phase = "after the clear";

    // After the clear: descriptors that miss, and reads of every table kind.
    fork
      for (int d = 0; d < DESCRIPTORS; d++) begin
        @(negedge core_clk);
        desc_valid = 1'b1;
        desc_data = {48'(d), 4'(d), 20'(d * 7), 24'(d * 13)};
        waited = 0;
        do begin
          @(posedge core_clk);
          waited++;
        end while (desc_ready !== 1'b1 && waited < CLEAR_LIMIT);
        @(negedge core_clk);
        desc_valid = 1'b0;
      end
      begin
        ahb_read(32'h0001_0000);
        ahb_read(32'h0001_0004);
        ahb_read(32'h0002_0000);
        ahb_read(32'h0002_0800);
        ahb_read(32'h0002_3C10);
        ahb_read(32'h0000_1010);
      end
    join
    repeat (TAIL_CYCLES) @(posedge core_clk);

    // REPORT
    unknown_outputs = 0;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (core_unknown[i] > 0) begin
        unknown_outputs++;
        $display("  unknown: %s in %0d of %0d core_clk samples, last at %0.2f ns (%s)", core_names[i], core_unknown[i],
                 core_samples, core_last[i], core_last_phase[i]);
      end
    end
    for (int i = 0; i < FAB_OUTPUTS; i++) begin
      if (fab_unknown[i] > 0) begin
        unknown_outputs++;
        $display("  unknown: %s in %0d of %0d fab_clk samples, last at %0.2f ns (%s)", fab_names[i], fab_unknown[i],
                 fab_samples, fab_last[i], fab_last_phase[i]);
      end
    end
    $display("reset_xcheck_tb: %0d core_clk and %0d fab_clk samples, %0d control outputs unknown in some",
             core_samples, fab_samples, unknown_outputs);
    if (unknown_outputs == 0 && failures == 0 && core_samples > 0 && fab_samples > 0) begin
      $display("reset_xcheck_tb: PASS");
    end else begin
      $display("reset_xcheck_tb: FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50000;
    $display("reset_xcheck_tb: FAIL: watchdog at %0.2f ns", $realtime);
    $finish;
  end

endmodule
