// Template buffer, one clock-gated entry a fetched template.
module saale_tile_template
  import saale_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             test_mode,
  input  logic                                             tpl_valid,
  input  logic [XING_W-1:0]                                tpl_xing,
  input  logic [ORDER_W-1:0]                               tpl_order,
  input  logic [N_W-1:0]                                   tpl_n,
  input  logic [TRACK_ID_W-1:0]                            tpl_id,
  input  logic [NUM_HYP*TPL_W-1:0]                         tpl_data,
  input  logic [TPL_ENTRIES-1:0]                           release_mask,
  output logic                                             tpl_credit,
  output logic [TPL_ENTRIES-1:0]                           entry_valid,
  output logic [TPL_ENTRIES-1:0][TPL_ENTRIES-1:0]          entry_older,   // [i][j] set when i was loaded before j
  output logic [TPL_ENTRIES-1:0][XING_W-1:0]               entry_xing,
  output logic [TPL_ENTRIES-1:0][ORDER_W-1:0]              entry_order,
  output logic [TPL_ENTRIES-1:0][N_W-1:0]                  entry_n,
  output logic [TPL_ENTRIES-1:0][TRACK_ID_W-1:0]           entry_id,
  output logic [TPL_ENTRIES-1:0][NUM_HYP*TPL_W-1:0]        entry_data
);

  localparam int PAIRS   = TPL_ENTRIES * (TPL_ENTRIES - 1) / 2;
  localparam int COUNT_W = $clog2(TPL_ENTRIES + 1);

  function automatic int pair_index(int first, int second);
    return first * TPL_ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // ALLOCATION
  logic [TPL_ENTRIES-1:0] valid_q;
  logic [TPL_ENTRIES-1:0] load;

  always_comb begin
    load = '0;
    for (int e = TPL_ENTRIES - 1; e >= 0; e--) begin
      if (!valid_q[e]) begin
        load    = '0;
        load[e] = tpl_valid;
      end
    end
  end

  // ENTRY STORAGE
  for (genvar e = 0; e < TPL_ENTRIES; e++) begin : g_entry
    logic                      entry_clk;
    logic [XING_W-1:0]         xing_q;
    logic [ORDER_W-1:0]        order_q;
    logic [N_W-1:0]            n_q;
    logic [TRACK_ID_W-1:0]     id_q;
    logic [NUM_HYP*TPL_W-1:0]  data_q;

    saale_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      xing_q  <= tpl_xing;
      order_q <= tpl_order;
      n_q     <= tpl_n;
      id_q    <= tpl_id;
      data_q  <= tpl_data;
    end

    assign entry_xing[e]  = xing_q;
    assign entry_order[e] = order_q;
    assign entry_n[e]     = n_q;
    assign entry_id[e]    = id_q;
    assign entry_data[e]  = data_q;
  end

  // AGE ORDER
  logic [PAIRS-1:0] before_q;   // per pair i < j, set when i was loaded before j

  always_comb begin
    entry_older = '0;
    for (int i = 0; i < TPL_ENTRIES; i++) begin
      for (int j = i + 1; j < TPL_ENTRIES; j++) begin
        entry_older[i][j] = before_q[pair_index(i, j)];
        entry_older[j][i] = !before_q[pair_index(i, j)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_q <= '0;
    end else begin
      for (int i = 0; i < TPL_ENTRIES; i++) begin
        for (int j = i + 1; j < TPL_ENTRIES; j++) begin
          if (load[j]) begin
            before_q[pair_index(i, j)] <= 1'b1;
          end
          if (load[i]) begin
            before_q[pair_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // VALID AND CREDITS
  // Two entries can free in one cycle (a lost track and the end of a fit), and the
  // block counts one pulse an entry, so surplus frees wait in a small counter.
  logic [COUNT_W-1:0] pending_q;
  logic [COUNT_W-1:0] owed;

  always_comb begin
    owed = pending_q;
    for (int e = 0; e < TPL_ENTRIES; e++) begin
      owed = owed + COUNT_W'(release_mask[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      pending_q  <= '0;
      tpl_credit <= 1'b0;
    end else begin
      valid_q    <= (valid_q & ~release_mask) | load;
      pending_q  <= owed - COUNT_W'(owed != '0);
      tpl_credit <= owed != '0;
    end
  end

  assign entry_valid = valid_q;

endmodule
