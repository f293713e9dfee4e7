// Core reset synchroniser and its distribution to the tiles and units.
module saale_reset
  import saale_pkg::*;
#(
  parameter int NUM_UNITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,          // pin, asynchronous
  output logic [NUM_TILES-1:0] tile_rst_n,
  output logic [NUM_UNITS-1:0] unit_rst_n
);

  logic sync_rst_n;
  logic column_rst_n;   // middle of the column

  saale_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    column_rst_n <= sync_rst_n;
  end

  // LEAF COPIES
  // One register per tile and per unit, all at the same depth, so that every
  // part leaves reset on the same edge.
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    logic leaf_rst_n;

    always_ff @(posedge clk) begin
      leaf_rst_n <= column_rst_n;
    end

    assign tile_rst_n[t] = leaf_rst_n;
  end

  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    logic leaf_rst_n;

    always_ff @(posedge clk) begin
      leaf_rst_n <= column_rst_n;
    end

    assign unit_rst_n[u] = leaf_rst_n;
  end

endmodule
