// Window rows from the router: input registers, window and format checks, and delivery to the tiles.
module saale_window
  import saale_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [NUM_TILES-1:0]             win_valid,
  input  logic [NUM_TILES*BEAT_W-1:0]      win_data,
  input  logic                             window_open,
  input  logic [XING_W-1:0]                window_xing,
  input  logic [ORDER_W-1:0]               window_order,
  input  logic                             close_valid,
  input  logic [ORDER_W-1:0]               close_order,
  input  logic [NUM_TILES-1:0]             dup_row,
  output logic [NUM_TILES-1:0]             tile_valid,
  output logic [NUM_TILES-1:0][BEAT_W-1:0] tile_data,
  output logic [NUM_TILES-1:0]             tile_close,
  output logic [NUM_TILES-1:0][ORDER_W-1:0] tile_close_order,
  output logic [3:0]                       window_drops,
  output logic [3:0]                       bad_rows,
  output logic [3:0]                       dup_rows
);

  // ROW PIPELINE
  // Two stages after the input register, so that each row meets the window
  // state of its own bus cycle, which comes from the south strip.
  logic [NUM_TILES-1:0]             in_valid;
  logic [NUM_TILES-1:0][BEAT_W-1:0] in_data;
  logic [NUM_TILES-1:0]             mid_valid;
  logic [NUM_TILES-1:0][BEAT_W-1:0] mid_data;
  logic [NUM_TILES-1:0]             row_valid;
  logic [NUM_TILES-1:0][BEAT_W-1:0] row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid  <= '0;
      mid_valid <= '0;
      row_valid <= '0;
    end else begin
      in_valid  <= win_valid;
      mid_valid <= in_valid;
      row_valid <= mid_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data  <= win_data;
    mid_data <= in_data;
    row_data <= mid_data;
  end

  // WINDOW STATE
  logic               open;
  logic [XING_W-1:0]  open_xing;
  logic [ORDER_W-1:0] open_order;
  logic               close;
  logic [ORDER_W-1:0] closed_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open  <= 1'b0;
      close <= 1'b0;
    end else begin
      open  <= window_open;
      close <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_xing    <= window_xing;
    open_order   <= window_order;
    closed_order <= close_order;
  end

  // ROW CHECKS
  logic [NUM_TILES-1:0] in_window;
  logic [NUM_TILES-1:0] well_formed;
  logic [NUM_TILES-1:0] accept;
  logic [NUM_TILES-1:0] outside;
  logic [NUM_TILES-1:0] malformed;

  for (genvar s = 0; s < NUM_TILES; s++) begin : g_check
    logic [N_W-1:0]   row_n;
    logic [ROW_W-1:0] row_index;

    assign row_n     = row_data[s][BEAT_N_LSB +: N_W];
    assign row_index = row_data[s][BEAT_ROW_LSB +: ROW_W];

    assign in_window[s]   = open && (row_data[s][BEAT_XING_LSB +: XING_W] == open_xing);
    assign well_formed[s] = (row_n < N_W'(MAX_TRACKS))
                         && (row_index < ROW_W'(NUM_ROWS))
                         && (row_n[2:0] == 3'(s));
    assign accept[s]      = row_valid[s] && in_window[s] && well_formed[s];
    assign outside[s]     = row_valid[s] && !in_window[s];
    assign malformed[s]   = row_valid[s] && in_window[s] && !well_formed[s];
  end

  // TILE REGISTERS
  // A row goes to its tile with the crossing's order in place of its
  // crossing number, since the tiles pick the buffer bank by the order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
      tile_close <= '0;
    end else begin
      tile_valid <= accept;
      tile_close <= {NUM_TILES{close}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_TILES; s++) begin
      tile_data[s] <= row_data[s];
      tile_data[s][BEAT_XING_LSB +: ORDER_W] <= open_order;
    end
    tile_close_order <= {NUM_TILES{closed_order}};
  end

  // DROP COUNTS
  logic [NUM_TILES-1:0] dup_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_seen     <= '0;
      window_drops <= '0;
      bad_rows     <= '0;
      dup_rows     <= '0;
    end else begin
      dup_seen     <= dup_row;
      window_drops <= 4'($countones(outside));
      bad_rows     <= 4'($countones(malformed));
      dup_rows     <= 4'($countones(dup_seen));
    end
  end

endmodule
