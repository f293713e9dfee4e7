// Register stages for a strobed bus crossing the floorplan.
module saale_pipe #(
  parameter int VALID_W = 1,
  parameter int DATA_W  = 1,
  parameter int STAGES  = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [VALID_W-1:0] in_valid,
  input  logic [DATA_W-1:0]  in_data,
  output logic [VALID_W-1:0] out_valid,
  output logic [DATA_W-1:0]  out_data
);

  logic [STAGES:0][VALID_W-1:0] valid;
  logic [STAGES:0][DATA_W-1:0]  data;

  assign valid[0] = in_valid;
  assign data[0]  = in_data;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[s] <= '0;
      end else begin
        valid[s] <= valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      data[s] <= data[s-1];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_data  = data[STAGES];

endmodule
