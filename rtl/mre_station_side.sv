// Job broadcast and return register above a pair of slices.
module mre_station_side
  import mre_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,

  // JOBS FROM THE CENTRE STATION
  input  logic [1:0]           centre_job_valid,
  input  logic                 centre_job_kind,
  input  logic [JOB_WIDTH-1:0] centre_job_data,

  // JOBS TO THE SLICES
  output logic [1:0]           job_valid,
  output logic                 job_kind,
  output logic [JOB_WIDTH-1:0] job_data,

  // RETURNS FROM THE SLICES
  input  logic [1:0]           slice_job_credit,
  input  logic [1:0]           slice_drain_done,
  input  logic [1:0]           slice_rsp_valid,
  input  logic [1:0][31:0]     slice_rsp_data,

  // RETURNS TO THE CENTRE STATION
  output logic [1:0]           job_credit,
  output logic [1:0]           drain_done,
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
  assign merged_rsp_data = ({32{slice_rsp_valid[0]}} & slice_rsp_data[0]) | ({32{slice_rsp_valid[1]}} & slice_rsp_data[1]);

  // FLAGS
  always_ff @(posedge core_clk) begin
    if (reset) begin
      job_valid <= '0;
      job_credit <= '0;
      drain_done <= '0;
      rsp_valid <= 1'b0;
    end else begin
      job_valid <= centre_job_valid;
      job_credit <= slice_job_credit;
      drain_done <= slice_drain_done;
      rsp_valid <= |slice_rsp_valid;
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
      assert (!(&slice_rsp_valid));
    end
  end

  // DATA
  always_ff @(posedge core_clk) begin
    job_kind <= centre_job_kind;
    job_data <= centre_job_data;
    rsp_data <= merged_rsp_data;
  end

endmodule
