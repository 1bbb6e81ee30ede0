// Register hub: AHB-Lite slave on fab_clk and table requests on core_clk.
module mre_hub (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        core_reset_fab,   // core_rst_n synchronised on fab_clk
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        port_open,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // TABLE REQUEST TO THE LOOKUP
  output logic        tbl_req_valid,
  output logic        tbl_req_write,
  output logic [2:0]  tbl_req_target,
  output logic [11:0] tbl_req_addr,
  output logic [63:0] tbl_req_wdata,
  output logic        tbl_req_parity_invert,

  // RESPONSES
  input  logic        lookup_rsp_valid,
  input  logic [31:0] lookup_rsp_data,
  input  logic        station_rsp_valid,
  input  logic [31:0] station_rsp_data
);

  logic        request;
  logic        request_write;
  logic [2:0]  request_target;
  logic [11:0] request_addr;
  logic [63:0] request_wdata;
  logic        request_parity_invert;
  logic        acknowledge;
  logic        core_busy;
  logic        core_up;
  logic [31:0] response_data;

  // FABRIC SIDE
  mre_hub_fabric u_fabric (
    .fab_clk               (fab_clk),
    .fab_reset             (fab_reset),
    .core_reset_fab        (core_reset_fab),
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
    .request               (request),
    .request_write         (request_write),
    .request_target        (request_target),
    .request_addr          (request_addr),
    .request_wdata         (request_wdata),
    .request_parity_invert (request_parity_invert),
    .acknowledge           (acknowledge),
    .core_busy             (core_busy),
    .core_up               (core_up),
    .response_data         (response_data)
  );

  // CORE SIDE
  mre_hub_core u_core (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .port_open             (port_open),
    .request               (request),
    .request_write         (request_write),
    .request_target        (request_target),
    .request_addr          (request_addr),
    .request_wdata         (request_wdata),
    .request_parity_invert (request_parity_invert),
    .acknowledge           (acknowledge),
    .core_busy             (core_busy),
    .core_up               (core_up),
    .response_data         (response_data),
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

endmodule
