// Track sequencer, picks the oldest ready template and reads its window rows.
module saale_tile_sequencer
  import saale_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [1:0]                                    bank_valid,
  input  logic [1:0][ORDER_W-1:0]                       bank_order,
  input  logic [1:0][NUM_SLOTS*NUM_ROWS-1:0]            bank_present,
  input  logic [1:0]                                    bank_closed,
  input  logic [TPL_ENTRIES-1:0]                        entry_valid,
  input  logic [TPL_ENTRIES-1:0][TPL_ENTRIES-1:0]       entry_older,
  input  logic [TPL_ENTRIES-1:0][XING_W-1:0]            entry_xing,
  input  logic [TPL_ENTRIES-1:0][ORDER_W-1:0]           entry_order,
  input  logic [TPL_ENTRIES-1:0][N_W-1:0]               entry_n,
  input  logic [TPL_ENTRIES-1:0][TRACK_ID_W-1:0]        entry_id,
  input  logic [TPL_ENTRIES-1:0][NUM_HYP*TPL_W-1:0]     entry_data,
  input  logic                                          fit_room,
  input  logic                                          lost_room,
  input  logic                                          drop_valid,
  input  logic [XING_W-1:0]                             drop_xing,
  input  logic [N_W-1:0]                                drop_n,
  input  logic [TRACK_ID_W-1:0]                         drop_id,
  output logic                                          drop_credit,
  output logic [TPL_ENTRIES-1:0]                        release_mask,
  output logic                                          issue,
  output logic                                          issue_fit,
  output logic                                          read_enable,
  output logic [5:0]                                    read_address,
  output logic                                          read_first,
  output logic                                          read_last,
  output logic [NUM_HYP-1:0][NUM_COLS-1:0][FRAC_W-1:0]  read_frac,
  output logic [NUM_HYP-1:0][RECIP_W-1:0]               read_recip,
  output logic [NUM_HYP-1:0][THRESH_W-1:0]              read_thresh,
  output logic [XING_W-1:0]                             read_xing,
  output logic [N_W-1:0]                                read_n,
  output logic [TRACK_ID_W-1:0]                         read_id,
  output logic                                          lost_valid,
  output logic [XING_W-1:0]                             lost_xing,
  output logic [N_W-1:0]                                lost_n,
  output logic [TRACK_ID_W-1:0]                         lost_id
);

  localparam int INDEX_W = $clog2(TPL_ENTRIES);

  logic [ROW_W-1:0]   row_q;
  logic [INDEX_W-1:0] current_q;
  logic               port_free;

  assign port_free = !read_enable || row_q == ROW_W'(NUM_ROWS - 1);

  // READINESS
  logic [TPL_ENTRIES-1:0] fit_ready;
  logic [TPL_ENTRIES-1:0] lost_ready;
  logic [TPL_ENTRIES-1:0] candidate;
  logic [TPL_ENTRIES-1:0][4:0] base;   // buffer entry of row 0 within the bank

  always_comb begin
    for (int e = 0; e < TPL_ENTRIES; e++) begin
      logic               bank;
      logic [SLOT_W-1:0]  slot;
      logic [ORDER_W-1:0] distance;
      logic               same;
      logic               newer;
      logic               complete;
      bank     = entry_order[e][0];
      slot     = SLOT_W'(entry_n[e] >> $clog2(NUM_TILES));
      base[e]  = 5'(slot * NUM_ROWS);
      distance = bank_order[bank] - entry_order[e];
      same     = bank_valid[bank] && distance == '0;
      // the bank already holds a later crossing: (tag - order) mod 32 in 1 to 15
      newer    = bank_valid[bank] && distance != '0 && !distance[ORDER_W-1];
      complete = &bank_present[bank][base[e] +: NUM_ROWS];
      fit_ready[e]  = same && complete;
      lost_ready[e] = (same && bank_closed[bank] && !complete) || newer;
      candidate[e]  = entry_valid[e]
                      && !(read_enable && current_q == INDEX_W'(e))
                      && (lost_ready[e] || (fit_ready[e] && port_free));
    end
  end

  // OLDEST FIRST
  // An older candidate blocks only while its own queue has a free place, so
  // a lost track waiting for one takes no read cycles from the fits behind
  // it. Fits share one queue and the read port, so they keep their order.
  logic [TPL_ENTRIES-1:0] pickable;
  logic [TPL_ENTRIES-1:0] pick;
  logic [INDEX_W-1:0]     picked;
  logic                   issue_lost;

  always_comb begin
    picked = '0;
    for (int e = 0; e < TPL_ENTRIES; e++) begin
      pickable[e] = candidate[e] && (fit_ready[e] ? fit_room : lost_room);
    end
    for (int e = 0; e < TPL_ENTRIES; e++) begin
      pick[e] = pickable[e];
      for (int other = 0; other < TPL_ENTRIES; other++) begin
        if (other != e && pickable[other] && entry_older[other][e]) begin
          pick[e] = 1'b0;
        end
      end
      if (pick[e]) begin
        picked = INDEX_W'(e);
      end
    end
  end

  // DROPPED RECORDS
  // Records that the block flagged lost at the close come without a
  // template. They wait here and take a cycle in which no entry is picked.
  localparam int DROPS   = 2;
  localparam int DROP_W  = XING_W + N_W + TRACK_ID_W;

  logic [DROPS-1:0][DROP_W-1:0] drop_q;
  logic [DROPS-1:0]             drop_full;
  logic                         drop_head;
  logic                         drop_tail;
  logic                         issue_drop;

  assign issue_drop = lost_room && drop_full[drop_head] && !(|pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_full   <= '0;
      drop_head   <= 1'b0;
      drop_tail   <= 1'b0;
      drop_credit <= 1'b0;
    end else begin
      if (issue_drop) begin
        drop_full[drop_head] <= 1'b0;
      end
      if (drop_valid) begin
        drop_full[drop_tail] <= 1'b1;
      end
      drop_head   <= drop_head ^ issue_drop;
      drop_tail   <= drop_tail ^ drop_valid;
      drop_credit <= issue_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      drop_q[drop_tail] <= {drop_xing, drop_n, drop_id};
    end
  end

  assign issue_fit  = |(pick & fit_ready);
  assign issue_lost = |(pick & lost_ready);
  assign issue      = issue_fit || issue_lost || issue_drop;

  // ROW READS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      row_q       <= '0;
    end else if (issue_fit) begin
      read_enable <= 1'b1;
      row_q       <= '0;
    end else if (read_enable) begin
      read_enable <= !read_last;
      row_q       <= read_last ? '0 : row_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_fit) begin
      current_q    <= picked;
      read_address <= {entry_order[picked][0], base[picked]};
    end else if (read_enable) begin
      read_address <= read_address + 1'b1;
    end
  end

  assign read_first = row_q == '0;
  assign read_last  = row_q == ROW_W'(NUM_ROWS - 1);

  // ENTRY FIELDS FOR THE FIT
  // The last read hands the fractions of row 4, R and H to the fit, so the entry frees there.
  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      for (int c = 0; c < NUM_COLS; c++) begin
        read_frac[h][c] = entry_data[current_q][h * TPL_W + FRAC_W * (NUM_COLS * row_q + c) +: FRAC_W];
      end
      read_recip[h]  = entry_data[current_q][h * TPL_W + TPL_RECIP_LSB +: RECIP_W];
      read_thresh[h] = entry_data[current_q][h * TPL_W + TPL_THRESH_LSB +: THRESH_W];
    end
  end

  assign read_xing = entry_xing[current_q];
  assign read_n    = entry_n[current_q];
  assign read_id   = entry_id[current_q];

  always_comb begin
    release_mask = issue_lost ? pick : '0;
    if (read_enable && read_last) begin
      release_mask[current_q] = 1'b1;
    end
  end

  // LOST TRACKS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
    end else begin
      lost_valid <= issue_lost || issue_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_lost) begin
      lost_xing <= entry_xing[picked];
      lost_n    <= entry_n[picked];
      lost_id   <= entry_id[picked];
    end else if (issue_drop) begin
      {lost_xing, lost_n, lost_id} <= drop_q[drop_head];
    end
  end

endmodule
