// Top level of the multicast replication engine: hub, stations, copy buffers and partitions.
module mre_top
  import mre_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        fab_clk,
  input  logic                        core_rst_n,
  input  logic                        fab_rst_n,

  // DESCRIPTORS
  input  logic                        desc_valid,
  output logic                        desc_ready,
  input  logic [DESC_WIDTH-1:0]       desc_data,

  // COPY BUS 0
  output logic                        copy0_valid,
  input  logic                        copy0_ready,
  output logic [3:0]                  copy0_port,
  output logic [HEADER_WIDTH-1:0]     copy0_header,
  output logic                        copy0_tagged,
  output logic [HANDLE_WIDTH-1:0]     copy0_handle,
  output logic                        copy0_last,
  output logic                        copy0_error,

  // COPY BUS 1
  output logic                        copy1_valid,
  input  logic                        copy1_ready,
  output logic [3:0]                  copy1_port,
  output logic [HEADER_WIDTH-1:0]     copy1_header,
  output logic                        copy1_tagged,
  output logic [HANDLE_WIDTH-1:0]     copy1_handle,
  output logic                        copy1_last,
  output logic                        copy1_error,

  // COPY BUS 2
  output logic                        copy2_valid,
  input  logic                        copy2_ready,
  output logic [3:0]                  copy2_port,
  output logic [HEADER_WIDTH-1:0]     copy2_header,
  output logic                        copy2_tagged,
  output logic [HANDLE_WIDTH-1:0]     copy2_handle,
  output logic                        copy2_last,
  output logic                        copy2_error,

  // COPY BUS 3
  output logic                        copy3_valid,
  input  logic                        copy3_ready,
  output logic [3:0]                  copy3_port,
  output logic [HEADER_WIDTH-1:0]     copy3_header,
  output logic                        copy3_tagged,
  output logic [HANDLE_WIDTH-1:0]     copy3_handle,
  output logic                        copy3_last,
  output logic                        copy3_error,

  // AHB-LITE SLAVE
  input  logic                        ahb_hsel,
  input  logic [31:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                  ahb_hburst,             // every beat is a single transfer
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata,

  // SCAN
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,                // [24:20] stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  logic                 core_sync_reset;
  logic                 fab_reset;
  logic                 core_reset_fab;
  logic                 partition_reset;
  logic                 top_reset;
  logic                 port_open;
  logic                 port_open_next;
  logic                 lookup_desc_ready;
  logic                 lookup_desc_valid;

  // lookup side of the job bus and table access
  logic [SLICES-1:0]    lookup_job_valid;
  logic                 lookup_job_kind;
  logic [JOB_WIDTH-1:0] lookup_job_data;
  logic [SLICES-1:0]    lookup_job_credit;
  logic [SLICES-1:0]    lookup_drain_done;
  logic                 tbl_req_valid;
  logic                 tbl_req_write;
  logic [2:0]           tbl_req_target;
  logic [11:0]          tbl_req_addr;
  logic [63:0]          tbl_req_wdata;
  logic                 tbl_req_parity_invert;
  logic                 lookup_rsp_valid;
  logic [31:0]          lookup_rsp_data;

  // centre station outputs
  logic [SLICES-1:0]    centre_job_valid;
  logic                 centre_job_kind;
  logic [JOB_WIDTH-1:0] centre_job_data;
  logic                 station_rsp_valid;
  logic [31:0]          station_rsp_data;

  // side station outputs
  logic [1:0]           west_job_valid;
  logic                 west_job_kind;
  logic [JOB_WIDTH-1:0] west_job_data;
  logic [1:0]           west_job_credit;
  logic [1:0]           west_drain_done;
  logic                 west_rsp_valid;
  logic [31:0]          west_rsp_data;
  logic [1:0]           east_job_valid;
  logic                 east_job_kind;
  logic [JOB_WIDTH-1:0] east_job_data;
  logic [1:0]           east_job_credit;
  logic [1:0]           east_drain_done;
  logic                 east_rsp_valid;
  logic [31:0]          east_rsp_data;

  // slice returns and copy buses
  logic [SLICES-1:0]             slice_job_credit;
  logic [SLICES-1:0]             slice_drain_done;
  logic [SLICES-1:0]             slice_rsp_valid;
  logic [SLICES-1:0][31:0]       slice_rsp_data;
  logic [SLICES-1:0]             slice_copy_valid;
  logic [SLICES-1:0]             slice_copy_ready;
  logic [SLICES-1:0][3:0]        slice_copy_port;
  logic [SLICES-1:0][COPY_FIELDS_WIDTH-1:0] slice_copy_fields;
  logic [SLICES-1:0]             slice_copy_tagged;
  logic [SLICES-1:0][HANDLE_WIDTH-1:0] slice_copy_handle;
  logic [SLICES-1:0]             slice_copy_last;
  logic [SLICES-1:0]             slice_copy_error;

  // RESETS
  mre_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_sync_reset)
  );

  mre_reset_pipeline u_reset_pipeline (
    .core_clk        (core_clk),
    .sync_reset      (core_sync_reset),
    .partition_reset (partition_reset),
    .top_reset       (top_reset),
    .port_open       (port_open),
    .port_open_next  (port_open_next)
  );

  mre_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .reset_n_in (fab_rst_n),
    .reset_out  (fab_reset)
  );

  // The fabric side sees a core reset from its start, not only through the
  // core side's core_up flag, which falls later.
  mre_reset_sync u_core_reset_fab_sync (
    .clk        (fab_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset_fab)
  );

  // HUB
  mre_hub u_hub (
    .fab_clk               (fab_clk),
    .fab_reset             (fab_reset),
    .core_reset_fab        (core_reset_fab),
    .core_clk              (core_clk),
    .core_reset            (top_reset),
    .port_open             (port_open),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .tbl_req_valid         (tbl_req_valid),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_target        (tbl_req_target),
    .tbl_req_addr          (tbl_req_addr),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_req_parity_invert (tbl_req_parity_invert),
    .lookup_rsp_valid      (lookup_rsp_valid),
    .lookup_rsp_data       (lookup_rsp_data),
    .station_rsp_valid     (station_rsp_valid),
    .station_rsp_data      (station_rsp_data)
  );

  // DESCRIPTOR PORT
  assign desc_ready = lookup_desc_ready & port_open;
  assign lookup_desc_valid = desc_valid & port_open;

  // BROADCAST STATIONS
  mre_station_centre u_station_centre (
    .core_clk         (core_clk),
    .core_reset       (partition_reset),
    .lookup_job_valid (lookup_job_valid),
    .lookup_job_kind  (lookup_job_kind),
    .lookup_job_data  (lookup_job_data),
    .job_valid        (centre_job_valid),
    .job_kind         (centre_job_kind),
    .job_data         (centre_job_data),
    .west_job_credit  (west_job_credit),
    .west_drain_done  (west_drain_done),
    .west_rsp_valid   (west_rsp_valid),
    .west_rsp_data    (west_rsp_data),
    .east_job_credit  (east_job_credit),
    .east_drain_done  (east_drain_done),
    .east_rsp_valid   (east_rsp_valid),
    .east_rsp_data    (east_rsp_data),
    .job_credit       (lookup_job_credit),
    .drain_done       (lookup_drain_done),
    .rsp_valid        (station_rsp_valid),
    .rsp_data         (station_rsp_data)
  );

  mre_station_side u_station_west (
    .core_clk         (core_clk),
    .core_reset       (partition_reset),
    .centre_job_valid (centre_job_valid[1:0]),
    .centre_job_kind  (centre_job_kind),
    .centre_job_data  (centre_job_data),
    .job_valid        (west_job_valid),
    .job_kind         (west_job_kind),
    .job_data         (west_job_data),
    .slice_job_credit (slice_job_credit[1:0]),
    .slice_drain_done (slice_drain_done[1:0]),
    .slice_rsp_valid  (slice_rsp_valid[1:0]),
    .slice_rsp_data   (slice_rsp_data[1:0]),
    .job_credit       (west_job_credit),
    .drain_done       (west_drain_done),
    .rsp_valid        (west_rsp_valid),
    .rsp_data         (west_rsp_data)
  );

  mre_station_side u_station_east (
    .core_clk         (core_clk),
    .core_reset       (partition_reset),
    .centre_job_valid (centre_job_valid[3:2]),
    .centre_job_kind  (centre_job_kind),
    .centre_job_data  (centre_job_data),
    .job_valid        (east_job_valid),
    .job_kind         (east_job_kind),
    .job_data         (east_job_data),
    .slice_job_credit (slice_job_credit[3:2]),
    .slice_drain_done (slice_drain_done[3:2]),
    .slice_rsp_valid  (slice_rsp_valid[3:2]),
    .slice_rsp_data   (slice_rsp_data[3:2]),
    .job_credit       (east_job_credit),
    .drain_done       (east_drain_done),
    .rsp_valid        (east_rsp_valid),
    .rsp_data         (east_rsp_data)
  );

  // PARTITIONS, WEST TO EAST
  mre_slice u_slice0 (
    .core_clk       (core_clk),
    .core_reset     (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .job_valid      (west_job_valid[0]),
    .job_kind       (west_job_kind),
    .job_data       (west_job_data),
    .job_credit     (slice_job_credit[0]),
    .drain_done     (slice_drain_done[0]),
    .tbl_rsp_valid  (slice_rsp_valid[0]),
    .tbl_rsp_data   (slice_rsp_data[0]),
    .copy_valid     (slice_copy_valid[0]),
    .copy_ready     (slice_copy_ready[0]),
    .copy_port      (slice_copy_port[0]),
    .copy_fields    (slice_copy_fields[0]),
    .copy_tagged    (slice_copy_tagged[0]),
    .copy_handle    (slice_copy_handle[0]),
    .copy_last      (slice_copy_last[0]),
    .copy_error     (slice_copy_error[0])
  );

  mre_slice u_slice1 (
    .core_clk       (core_clk),
    .core_reset     (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .job_valid      (west_job_valid[1]),
    .job_kind       (west_job_kind),
    .job_data       (west_job_data),
    .job_credit     (slice_job_credit[1]),
    .drain_done     (slice_drain_done[1]),
    .tbl_rsp_valid  (slice_rsp_valid[1]),
    .tbl_rsp_data   (slice_rsp_data[1]),
    .copy_valid     (slice_copy_valid[1]),
    .copy_ready     (slice_copy_ready[1]),
    .copy_port      (slice_copy_port[1]),
    .copy_fields    (slice_copy_fields[1]),
    .copy_tagged    (slice_copy_tagged[1]),
    .copy_handle    (slice_copy_handle[1]),
    .copy_last      (slice_copy_last[1]),
    .copy_error     (slice_copy_error[1])
  );

  mre_lookup u_lookup (
    .core_clk              (core_clk),
    .core_reset            (partition_reset),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:8]),
    .scan_out              (scan_out[11:8]),
    .desc_valid            (lookup_desc_valid),
    .desc_ready            (lookup_desc_ready),
    .desc_data             (desc_data),
    .job_valid             (lookup_job_valid),
    .job_kind              (lookup_job_kind),
    .job_data              (lookup_job_data),
    .job_credit            (lookup_job_credit),
    .drain_done            (lookup_drain_done),
    .tbl_req_valid         (tbl_req_valid),
    .tbl_req_write         (tbl_req_write),
    .tbl_req_target        (tbl_req_target),
    .tbl_req_addr          (tbl_req_addr),
    .tbl_req_wdata         (tbl_req_wdata),
    .tbl_req_parity_invert (tbl_req_parity_invert),
    .tbl_rsp_valid         (lookup_rsp_valid),
    .tbl_rsp_data          (lookup_rsp_data)
  );

  mre_slice u_slice2 (
    .core_clk       (core_clk),
    .core_reset     (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .job_valid      (east_job_valid[0]),
    .job_kind       (east_job_kind),
    .job_data       (east_job_data),
    .job_credit     (slice_job_credit[2]),
    .drain_done     (slice_drain_done[2]),
    .tbl_rsp_valid  (slice_rsp_valid[2]),
    .tbl_rsp_data   (slice_rsp_data[2]),
    .copy_valid     (slice_copy_valid[2]),
    .copy_ready     (slice_copy_ready[2]),
    .copy_port      (slice_copy_port[2]),
    .copy_fields    (slice_copy_fields[2]),
    .copy_tagged    (slice_copy_tagged[2]),
    .copy_handle    (slice_copy_handle[2]),
    .copy_last      (slice_copy_last[2]),
    .copy_error     (slice_copy_error[2])
  );

  mre_slice u_slice3 (
    .core_clk       (core_clk),
    .core_reset     (partition_reset),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .job_valid      (east_job_valid[1]),
    .job_kind       (east_job_kind),
    .job_data       (east_job_data),
    .job_credit     (slice_job_credit[3]),
    .drain_done     (slice_drain_done[3]),
    .tbl_rsp_valid  (slice_rsp_valid[3]),
    .tbl_rsp_data   (slice_rsp_data[3]),
    .copy_valid     (slice_copy_valid[3]),
    .copy_ready     (slice_copy_ready[3]),
    .copy_port      (slice_copy_port[3]),
    .copy_fields    (slice_copy_fields[3]),
    .copy_tagged    (slice_copy_tagged[3]),
    .copy_handle    (slice_copy_handle[3]),
    .copy_last      (slice_copy_last[3]),
    .copy_error     (slice_copy_error[3])
  );

  // COPY-BUS RETIMING BUFFERS
  mre_copy_buffer u_copy_buffer0 (
    .core_clk     (core_clk),
    .core_reset   (partition_reset),
    .scan_en      (scan_en),
    .port_open_next (port_open_next),
    .slice_valid  (slice_copy_valid[0]),
    .slice_port   (slice_copy_port[0]),
    .slice_fields (slice_copy_fields[0]),
    .slice_tagged (slice_copy_tagged[0]),
    .slice_handle (slice_copy_handle[0]),
    .slice_last   (slice_copy_last[0]),
    .slice_error  (slice_copy_error[0]),
    .slice_ready  (slice_copy_ready[0]),
    .copy_valid   (copy0_valid),
    .copy_ready   (copy0_ready),
    .copy_port    (copy0_port),
    .copy_header  (copy0_header),
    .copy_tagged  (copy0_tagged),
    .copy_handle  (copy0_handle),
    .copy_last    (copy0_last),
    .copy_error   (copy0_error)
  );

  mre_copy_buffer u_copy_buffer1 (
    .core_clk     (core_clk),
    .core_reset   (partition_reset),
    .scan_en      (scan_en),
    .port_open_next (port_open_next),
    .slice_valid  (slice_copy_valid[1]),
    .slice_port   (slice_copy_port[1]),
    .slice_fields (slice_copy_fields[1]),
    .slice_tagged (slice_copy_tagged[1]),
    .slice_handle (slice_copy_handle[1]),
    .slice_last   (slice_copy_last[1]),
    .slice_error  (slice_copy_error[1]),
    .slice_ready  (slice_copy_ready[1]),
    .copy_valid   (copy1_valid),
    .copy_ready   (copy1_ready),
    .copy_port    (copy1_port),
    .copy_header  (copy1_header),
    .copy_tagged  (copy1_tagged),
    .copy_handle  (copy1_handle),
    .copy_last    (copy1_last),
    .copy_error   (copy1_error)
  );

  mre_copy_buffer u_copy_buffer2 (
    .core_clk     (core_clk),
    .core_reset   (partition_reset),
    .scan_en      (scan_en),
    .port_open_next (port_open_next),
    .slice_valid  (slice_copy_valid[2]),
    .slice_port   (slice_copy_port[2]),
    .slice_fields (slice_copy_fields[2]),
    .slice_tagged (slice_copy_tagged[2]),
    .slice_handle (slice_copy_handle[2]),
    .slice_last   (slice_copy_last[2]),
    .slice_error  (slice_copy_error[2]),
    .slice_ready  (slice_copy_ready[2]),
    .copy_valid   (copy2_valid),
    .copy_ready   (copy2_ready),
    .copy_port    (copy2_port),
    .copy_header  (copy2_header),
    .copy_tagged  (copy2_tagged),
    .copy_handle  (copy2_handle),
    .copy_last    (copy2_last),
    .copy_error   (copy2_error)
  );

  mre_copy_buffer u_copy_buffer3 (
    .core_clk     (core_clk),
    .core_reset   (partition_reset),
    .scan_en      (scan_en),
    .port_open_next (port_open_next),
    .slice_valid  (slice_copy_valid[3]),
    .slice_port   (slice_copy_port[3]),
    .slice_fields (slice_copy_fields[3]),
    .slice_tagged (slice_copy_tagged[3]),
    .slice_handle (slice_copy_handle[3]),
    .slice_last   (slice_copy_last[3]),
    .slice_error  (slice_copy_error[3]),
    .slice_ready  (slice_copy_ready[3]),
    .copy_valid   (copy3_valid),
    .copy_ready   (copy3_ready),
    .copy_port    (copy3_port),
    .copy_header  (copy3_header),
    .copy_tagged  (copy3_tagged),
    .copy_handle  (copy3_handle),
    .copy_last    (copy3_last),
    .copy_error   (copy3_error)
  );

  // TOP SCAN CHAINS
  // The flow stitches the top's own chains onto these bits.
  assign scan_out[TOP_SCAN_CHAINS-1:20] = '0;

endmodule
