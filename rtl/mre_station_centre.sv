// Job broadcast and return register above the lookup partition.
module mre_station_centre
  import mre_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,

  // JOBS FROM THE LOOKUP
  input  logic [SLICES-1:0]    lookup_job_valid,
  input  logic                 lookup_job_kind,
  input  logic [JOB_WIDTH-1:0] lookup_job_data,

  // JOBS TO THE SIDE STATIONS
  output logic [SLICES-1:0]    job_valid,
  output logic                 job_kind,
  output logic [JOB_WIDTH-1:0] job_data,

  // RETURNS FROM THE SIDE STATIONS
  input  logic [1:0]           west_job_credit,
  input  logic [1:0]           west_drain_done,
  input  logic                 west_rsp_valid,
  input  logic [31:0]          west_rsp_data,
  input  logic [1:0]           east_job_credit,
  input  logic [1:0]           east_drain_done,
  input  logic                 east_rsp_valid,
  input  logic [31:0]          east_rsp_data,

  // RETURNS TO THE LOOKUP AND THE HUB
  output logic [SLICES-1:0]    job_credit,
  output logic [SLICES-1:0]    drain_done,
  output logic                 rsp_valid,
  output logic [31:0]          rsp_data
);

  logic reset;
  logic [31:0] merged_rsp_data;

  // LOCAL RESET REGISTER
  always_ff @(posedge core_clk) begin
    reset <= core_reset;
  end

  // RESPONSE MERGE
  // One table access is outstanding in the engine, so at most one side
  // carries a response.
  assign merged_rsp_data = ({32{west_rsp_valid}} & west_rsp_data) | ({32{east_rsp_valid}} & east_rsp_data);

  // FLAGS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      job_valid <= '0;
      job_credit <= '0;
      drain_done <= '0;
      rsp_valid <= 1'b0;
    end else begin
      job_valid <= lookup_job_valid;
      job_credit <= {east_job_credit, west_job_credit};
      drain_done <= {east_drain_done, west_drain_done};
      rsp_valid <= west_rsp_valid | east_rsp_valid;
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

  // SINGLE ACCESS CHECK
  always_ff @(posedge core_clk) begin
    if (checks_armed) begin
      assert (!(west_rsp_valid && east_rsp_valid));
    end
  end

  // DATA
  always_ff @(posedge core_clk) begin
    job_kind <= lookup_job_kind;
    job_data <= lookup_job_data;
    rsp_data <= merged_rsp_data;
  end

endmodule
