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

  // QUEUES
  // Each queue holds two results in a head and a tail register, so the oldest
  // result always comes from the head, without a read pointer.
  logic [NUM_TILES-1:0][RES_W-1:0] head;
  logic [NUM_TILES-1:0]            waiting;
  logic [NUM_TILES-1:0]            take;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_queue
    logic [1:0]       count;
    logic [1:0]       next_count;
    logic [RES_W-1:0] head_value;
    logic [RES_W-1:0] tail;
    logic             queued;
    logic             load_head;
    logic             load_tail;
    logic             head_clk;
    logic             tail_clk;

    assign next_count = count + 2'(tile_valid[t]) - 2'(take[t]);
    assign load_head  = take[t] ? (count == 2'd2 || tile_valid[t]) : (count == 2'd0 && tile_valid[t]);
    assign load_tail  = tile_valid[t] && (take[t] ? count == 2'd2 : count == 2'd1);

    saale_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (load_head),
      .test_mode (test_mode),
      .gated_clk (head_clk)
    );

    saale_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (load_tail),
      .test_mode (test_mode),
      .gated_clk (tail_clk)
    );

    // A full queue moves its tail up; otherwise the tile's result goes in.
    always_ff @(posedge head_clk) begin
      head_value <= (count == 2'd2) ? tail : tile_data[t];
    end

    always_ff @(posedge tail_clk) begin
      tail <= tile_data[t];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count  <= '0;
        queued <= 1'b0;
      end else begin
        count  <= next_count;
        queued <= (next_count != '0);
      end
    end

    assign head[t]    = head_value;
    assign waiting[t] = queued;
  end

  // LANE ARBITER
  // The first two waiting queues from the round-robin pointer on, one
  // result a tile a cycle, so a tile's results keep their order. The pointer
  // is kept as the mask of tiles at or after it. The waiting tiles from the
  // pointer on, followed by all waiting tiles, list them in round-robin
  // order, so the first two set bits of that list are the grants. The
  // second repeats the first only when one tile waits.
  logic [NUM_TILES-1:0]   upper;
  logic [2*NUM_TILES-1:0] order;
  logic [2*NUM_TILES-1:0] seen;
  logic [2*NUM_TILES-1:0] seen_twice;
  logic [NUM_TILES-1:0]   first;
  logic [NUM_TILES-1:0]   second;
  logic                   first_found;
  logic                   second_found;

  assign order = {waiting, waiting & upper};

  always_comb begin
    for (int i = 0; i < 2 * NUM_TILES; i++) begin
      seen[i] = |(order & (2*NUM_TILES)'((1 << i) - 1));
    end
    for (int i = 0; i < 2 * NUM_TILES; i++) begin
      seen_twice[i] = |(order & seen & (2*NUM_TILES)'((1 << i) - 1));
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      first[t] = (order[t] & ~seen[t]) | (order[t + NUM_TILES] & ~seen[t + NUM_TILES]);
      second[t] = (order[t] & seen[t] & ~seen_twice[t])
                | (order[t + NUM_TILES] & seen[t + NUM_TILES] & ~seen_twice[t + NUM_TILES]);
    end
    second = second & ~first;
  end

  assign first_found  = |first;
  assign second_found = |second;
  assign take         = first | second;

  // The pointer moves past the last grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (first_found) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        upper[t] <= |((second_found ? second : first) & NUM_TILES'((1 << t) - 1));
      end
    end
  end

  // OUTPUT REGISTERS
  // The granted queue heads go straight to the output registers, to keep the
  // latency bound's margin.
  logic [RES_W-1:0] first_head;
  logic [RES_W-1:0] second_head;

  always_comb begin
    first_head  = '0;
    second_head = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      first_head  = first_head | ({RES_W{first[t]}} & head[t]);
      second_head = second_head | ({RES_W{second[t]}} & head[t]);
    end
  end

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
      lost_count   <= 2'(first_head[RES_LOST]) + 2'(second_head[RES_LOST]);
    end
  end

  always_ff @(posedge clk) begin
    res_data <= {second_head, first_head};
  end

endmodule
