// Core side of the table-access crossing and the core_up flag.
module mre_hub_core (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        port_open,

  // REQUEST FROM THE FABRIC SIDE
  input  logic        request,                 // fab_clk
  input  logic        request_write,           // held while request is high
  input  logic [2:0]  request_target,
  input  logic [11:0] request_addr,
  input  logic [63:0] request_wdata,
  input  logic        request_parity_invert,

  // STATUS TO THE FABRIC SIDE
  output logic        acknowledge,
  output logic        core_busy,
  output logic        core_up,
  output logic [31:0] response_data,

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

  localparam int UP_DELAY = 16;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        armed;
  logic        start;
  logic        response;
  logic [31:0] response_merged;
  logic [3:0]  up_count;

  // REQUEST SYNCHRONISER
  // Not reset, so that a request raised before a core reset is still seen
  // high afterwards and is not taken as a new one.
  mre_sync u_request_sync (
    .clk      (core_clk),
    .reset    (1'b0),
    .async_in (request),
    .sync_out (request_sync)
  );

  // HANDSHAKE
  // After reset a request is served only once request_sync has read low, and
  // only while core_up is high. The fabric side can raise a request in the
  // first cycles of a core reset, before it has seen the reset, and then ends
  // that transfer with ERROR; core_up is low from the fourth edge of the
  // reset until 16 cycles after it, long after the fabric side has dropped
  // such a request.
  assign start = state == STATE_IDLE && request_sync && armed && core_up;
  assign response = lookup_rsp_valid | station_rsp_valid;
  assign response_merged = ({32{lookup_rsp_valid}} & lookup_rsp_data) | ({32{station_rsp_valid}} & station_rsp_data);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      core_busy <= 1'b0;
      tbl_req_valid <= 1'b0;
    end else begin
      tbl_req_valid <= start;
      if (!request_sync) begin
        armed <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            core_busy <= 1'b1;
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (response && port_open) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // CHECK ARMING
  logic [15:0] check_arm;         // read by the assertions only
  logic        checks_armed;

  always_ff @(posedge core_clk) begin
    if (check_arm != mre_pkg::CHECK_ARMED) begin
      if (!core_reset) begin
        check_arm <= '0;
      end else if (check_arm == mre_pkg::CHECK_RESET_EDGES) begin
        check_arm <= mre_pkg::CHECK_ARMED;
      end else begin
        check_arm <= check_arm + 16'd1;
      end
    end
  end

  assign checks_armed = !core_reset && check_arm == mre_pkg::CHECK_ARMED;

  // SINGLE ACCESS CHECK
  always_ff @(posedge core_clk) begin
    if (checks_armed) begin
      assert (!(response && state != STATE_WAIT));
    end
  end

  // HELD DATA
  always_ff @(posedge core_clk) begin
    if (start) begin
      tbl_req_write <= request_write;
      tbl_req_target <= request_target;
      tbl_req_addr <= request_addr;
      tbl_req_wdata <= request_wdata;
      tbl_req_parity_invert <= request_parity_invert;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == STATE_WAIT && response) begin
      response_data <= response_merged;
    end
  end

  // CORE UP FLAG
  // Held low for UP_DELAY cycles after the port gate opens, so that even the
  // shortest core reset reads low on the fabric side.
  always_ff @(posedge core_clk) begin
    if (!port_open) begin
      up_count <= '0;
      core_up <= 1'b0;
    end else if (up_count != 4'(UP_DELAY - 1)) begin
      up_count <= up_count + 4'd1;
    end else begin
      core_up <= 1'b1;
    end
  end

endmodule
