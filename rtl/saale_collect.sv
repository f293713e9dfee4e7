// Result queues of the tiles and their round-robin merge onto the two output lanes.
module saale_collect
  import saale_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [NUM_TILES-1:0]            tile_valid,
  input  logic [NUM_TILES-1:0][RES_W-1:0] tile_data,
  output logic [NUM_TILES-1:0]            res_credit,
  output logic [1:0]                      res_valid,
  output logic [2*RES_W-1:0]              res_data,
  output logic [1:0]                      result_count,
  output logic [1:0]                      lost_count
);

  localparam int RES_QUEUE = 2;
  localparam int TILE_W    = $clog2(NUM_TILES);

  // QUEUES
  logic [NUM_TILES-1:0][RES_W-1:0] head;
  logic [NUM_TILES-1:0]            waiting;
  logic [NUM_TILES-1:0]            take;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_queue
    logic [RES_QUEUE-1:0][RES_W-1:0] entry;
    logic                            write_slot;
    logic                            read_slot;
    logic [1:0]                      count;

    for (genvar e = 0; e < RES_QUEUE; e++) begin : g_entry
      logic             gated_clk;
      logic [RES_W-1:0] value;

      saale_clock_gate u_gate (
        .clk       (clk),
        .enable    (tile_valid[t] && (write_slot == 1'(e))),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= tile_data[t];
      end

      assign entry[e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= 1'b0;
        read_slot  <= 1'b0;
        count      <= '0;
      end else begin
        write_slot <= write_slot ^ tile_valid[t];
        read_slot  <= read_slot ^ take[t];
        count      <= count + 2'(tile_valid[t]) - 2'(take[t]);
      end
    end

    assign head[t]    = entry[read_slot];
    assign waiting[t] = (count != '0);
  end

  // LANE ARBITER
  // The first two waiting queues from the round-robin pointer on, one
  // result a tile a cycle, so a tile's results keep their order.
  logic [TILE_W-1:0] next;
  logic [TILE_W-1:0] first;
  logic [TILE_W-1:0] second;
  logic              first_found;
  logic              second_found;

  always_comb begin
    first        = '0;
    second       = '0;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (waiting[TILE_W'(int'(next) + k)]) begin
        if (!first_found) begin
          first       = TILE_W'(int'(next) + k);
          first_found = 1'b1;
        end else if (!second_found) begin
          second       = TILE_W'(int'(next) + k);
          second_found = 1'b1;
        end
      end
    end
  end

  always_comb begin
    take = '0;
    if (first_found) begin
      take[first] = 1'b1;
    end
    if (second_found) begin
      take[second] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next <= '0;
    end else if (second_found) begin
      next <= second + 1'b1;
    end else if (first_found) begin
      next <= first + 1'b1;
    end
  end

  // OUTPUT REGISTERS
  // The granted queue heads go straight to the output registers, to keep the
  // latency bound's margin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit   <= '0;
      res_valid    <= '0;
      result_count <= '0;
      lost_count   <= '0;
    end else begin
      res_credit   <= take;
      res_valid    <= {second_found, first_found};
      result_count <= 2'(first_found) + 2'(second_found);
      lost_count   <= 2'(first_found && head[first][RES_LOST])
                    + 2'(second_found && head[second][RES_LOST]);
    end
  end

  always_ff @(posedge clk) begin
    res_data <= {head[second], head[first]};
  end

endmodule
