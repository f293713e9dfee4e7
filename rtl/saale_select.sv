// Track bus register, record selection and numbering, and the row window of each crossing.
module saale_select
  import saale_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [NUM_LANES*REC_W-1:0]           trk_in,
  output logic [NUM_LANES*REC_W-1:0]           trk_out,
  input  logic                                 ctrl_enable,
  input  logic [SECTOR_W-1:0]                  ctrl_sector,
  input  logic [XING_W-1:0]                    ctrl_row_offset,
  input  logic                                 ctrl_written,
  output logic                                 status_active,
  output logic [XING_W-1:0]                    status_xing,
  output logic                                 window_open,      // open window of a kept crossing
  output logic [XING_W-1:0]                    window_xing,
  output logic [ORDER_W-1:0]                   window_order,
  output logic                                 close_valid,
  output logic [ORDER_W-1:0]                   close_order,
  output logic [NUM_TILES-1:0]                 rec_valid,
  output logic [NUM_TILES-1:0][SLOT_W-1:0]     rec_slot,
  output logic [NUM_TILES-1:0][TADDR_W-1:0]    rec_taddr,
  output logic [NUM_TILES-1:0][TRACK_ID_W-1:0] rec_id,
  output logic [1:0]                           rec_bank,
  output logic                                 alloc_valid,
  output logic [1:0]                           alloc_bank,
  output logic [XING_W-1:0]                    alloc_xing,
  output logic [ORDER_W-1:0]                   alloc_order,
  output logic                                 end_valid,
  output logic [1:0]                           end_bank,
  output logic [2:0]                           drop_count
);

  localparam int PHASE_W    = 6;
  localparam int PHASE_MAX  = 2**PHASE_W - 1;
  localparam int XING_CYCLES = 25;
  localparam int OFFSET_MAX = 25;

  // BUS REGISTER
  // trk_out is the bus's output register, which the floorplan holds beside
  // the bus ports. The fields that the selection decodes in the next cycle
  // (each lane's valid bit and sector, and the crossing number) are
  // registered a second time, from the same bus word, in head_*, which the
  // placer puts beside the decode. Read from trk_out, the decode's paths ran
  // from the ports up to the selection, back to the ports and up again
  // (block-route-16: -77.8 ps at SS from trk_out[2] to a_kept[1]). The
  // record fields that are only copied (template address and track id) are
  // still read from trk_out.
  logic [NUM_LANES-1:0]               head_valid;
  logic [NUM_LANES-1:0][SECTOR_W-1:0] head_sector;
  logic [XING_W-1:0]                  head_xing;

  always_ff @(posedge clk) begin
    trk_out   <= trk_in;
    head_xing <= trk_in[REC_XING_LSB +: XING_W];
    for (int l = 0; l < NUM_LANES; l++) begin
      head_valid[l]  <= trk_in[REC_W*l + REC_VALID];
      head_sector[l] <= trk_in[REC_W*l + REC_SECTOR_LSB +: SECTOR_W];
    end
  end

  // CROSSING START
  // Crossing numbers need not follow one another, so the tiles and the
  // record banks tell crossings apart, and judge their age, by the order
  // in which they started.
  logic [XING_W-1:0]  xing;
  logic [XING_W-1:0]  last_xing;
  logic               live;          // previous cycle was out of reset
  logic               start;
  logic [ORDER_W-1:0] order;
  logic [ORDER_W-1:0] last_order;

  assign xing        = head_xing;
  assign start       = live && (xing != last_xing);
  assign status_xing = xing;
  assign order       = start ? last_order + 1'b1 : last_order;

  always_ff @(posedge clk) begin
    last_xing <= xing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live       <= 1'b0;
      last_order <= '0;
    end else begin
      live       <= 1'b1;
      last_order <= order;
    end
  end

  // SELECTION STATE
  logic active;
  logic active_now;
  logic current_kept;      // crossing on the bus was kept
  logic kept_now;

  assign active_now = !ctrl_written && (start ? ctrl_enable : active);
  assign kept_now   = start ? active_now : current_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      current_kept <= 1'b0;
    end else begin
      active       <= active_now;
      current_kept <= kept_now;
    end
  end

  assign status_active = active;

  // KEPT RECORDS
  logic [NUM_LANES-1:0] lane_kept;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign lane_kept[l] = active_now
                       && head_valid[l]
                       && (head_sector[l] == ctrl_sector);
  end

  logic [NUM_LANES-1:0]                 a_kept;
  logic [NUM_LANES-1:0][TADDR_W-1:0]    a_taddr;
  logic [NUM_LANES-1:0][TRACK_ID_W-1:0] a_id;
  logic                                 a_start;
  logic                                 a_kept_start;
  logic                                 a_end;
  logic [XING_W-1:0]                    a_xing;
  logic [ORDER_W-1:0]                   a_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_kept       <= '0;
      a_start      <= 1'b0;
      a_kept_start <= 1'b0;
      a_end        <= 1'b0;
    end else begin
      a_kept       <= lane_kept;
      a_start      <= start;
      a_kept_start <= start && active_now;
      a_end        <= start && current_kept;
    end
  end

  always_ff @(posedge clk) begin
    a_xing  <= xing;
    a_order <= order;
    for (int l = 0; l < NUM_LANES; l++) begin
      a_taddr[l] <= trk_out[REC_W*l + REC_TADDR_LSB +: TADDR_W];
      a_id[l]    <= trk_out[REC_W*l + REC_ID_LSB +: TRACK_ID_W];
    end
  end

  // NUMBERING
  logic [N_W-1:0]                  base;
  logic [N_W-1:0]                  base_now;
  logic [NUM_LANES-1:0][N_W-1:0]   lane_n;
  logic [NUM_LANES-1:0]            lane_take;
  logic [N_W-1:0]                  total;
  logic [2:0]                      drops;

  assign base_now = a_start ? '0 : base;

  always_comb begin
    total = base_now;
    drops = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_n[l]    = total;
      lane_take[l] = a_kept[l] && (total < N_W'(MAX_TRACKS));
      drops        = drops + 3'(a_kept[l] && (total >= N_W'(MAX_TRACKS)));
      total        = total + N_W'(a_kept[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base       <= '0;
      drop_count <= '0;
    end else begin
      base       <= (total > N_W'(MAX_TRACKS)) ? N_W'(MAX_TRACKS) : total;
      drop_count <= drops;
    end
  end

  // RECORDS TO TILES
  // Consecutive numbers go to different tiles, so a tile gets at most one
  // record a cycle.
  logic [NUM_TILES-1:0]                 tile_take;
  logic [NUM_TILES-1:0][SLOT_W-1:0]     tile_slot;
  logic [NUM_TILES-1:0][TADDR_W-1:0]    tile_taddr;
  logic [NUM_TILES-1:0][TRACK_ID_W-1:0] tile_id;

  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      tile_take[t]  = 1'b0;
      tile_slot[t]  = '0;
      tile_taddr[t] = '0;
      tile_id[t]    = '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_take[l] && (lane_n[l][2:0] == 3'(t))) begin
          tile_take[t]  = 1'b1;
          tile_slot[t]  = lane_n[l][N_W-1:3];
          tile_taddr[t] = a_taddr[l];
          tile_id[t]    = a_id[l];
        end
      end
    end
  end

  // BANKS
  // Each kept crossing takes the next of four record banks in turn.
  logic [1:0] current_bank;
  logic [1:0] next_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_bank <= '0;
      next_bank    <= '0;
      rec_valid    <= '0;
      alloc_valid  <= 1'b0;
      end_valid    <= 1'b0;
    end else begin
      if (a_kept_start) begin
        current_bank <= next_bank;
        next_bank    <= next_bank + 2'd1;
      end
      rec_valid   <= tile_take;
      alloc_valid <= a_kept_start;
      end_valid   <= a_end;
    end
  end

  always_ff @(posedge clk) begin
    rec_slot   <= tile_slot;
    rec_taddr  <= tile_taddr;
    rec_id     <= tile_id;
    rec_bank   <= a_kept_start ? next_bank : current_bank;
    alloc_bank <= next_bank;
    alloc_xing <= a_xing;
    alloc_order <= a_order;
    end_bank   <= current_bank;
  end

  // ROW WINDOW
  // The window of crossing c covers bus cycles start(c) + offset to
  // start(c) + offset + 24. With the offset above zero it runs into the next
  // crossing, so the previous crossing's age and kept flag are tracked too.
  logic [PHASE_W-1:0] phase;            // cycles since the current start
  logic [PHASE_W-1:0] age;              // cycles since the previous start
  logic [PHASE_W-1:0] phase_now;
  logic [PHASE_W-1:0] age_now;
  logic [PHASE_W-1:0] phase_step;
  logic [PHASE_W-1:0] age_step;
  logic               previous_kept;
  logic               previous_kept_now;
  logic [XING_W-1:0]  previous_xing;
  logic [XING_W-1:0]  previous_xing_now;
  logic [ORDER_W-1:0] previous_order;
  logic [ORDER_W-1:0] previous_order_now;
  logic [PHASE_W-1:0] offset;
  logic [PHASE_W-1:0] offset_end;
  logic               current_open;
  logic               previous_open;
  logic               open_now;
  logic [XING_W-1:0]  open_xing;
  logic [ORDER_W-1:0] open_order;
  logic               current_seen;     // crossing on the bus started out of reset
  logic               current_seen_now;
  logic               previous_seen;
  logic               previous_seen_now;
  logic               current_passing;
  logic               previous_passing;
  logic               passing_now;
  logic [ORDER_W-1:0] passing_order;
  logic               passing;          // window of any crossing, kept or not
  logic [ORDER_W-1:0] passing_window_order;

  assign phase_step        = (phase == PHASE_W'(PHASE_MAX)) ? phase : phase + 1'b1;
  assign age_step          = (age == PHASE_W'(PHASE_MAX)) ? age : age + 1'b1;
  assign phase_now         = start ? '0 : phase_step;
  assign age_now           = start ? phase_step : age_step;
  assign previous_kept_now = start ? current_kept : previous_kept;
  assign previous_xing_now = start ? last_xing : previous_xing;
  assign previous_order_now = start ? last_order : previous_order;

  assign current_open  = kept_now && (phase_now >= offset) && (phase_now <= offset_end);
  assign previous_open = previous_kept_now && (phase_now < offset) && (age_now <= offset_end);
  assign open_now      = current_open || previous_open;
  assign open_xing     = current_open ? xing : previous_xing_now;
  assign open_order    = current_open ? order : previous_order_now;

  // Every window closes, kept or not, so that a tile's bank tag follows the
  // bus and cannot alias an old crossing after a long pause in selection.
  assign current_seen_now  = start || current_seen;
  assign previous_seen_now = start ? current_seen : previous_seen;
  assign current_passing   = current_seen_now && (phase_now >= offset) && (phase_now <= offset_end);
  assign previous_passing  = previous_seen_now && (phase_now < offset) && (age_now <= offset_end);
  assign passing_now       = current_passing || previous_passing;
  assign passing_order     = current_passing ? order : previous_order_now;

  always_ff @(posedge clk) begin
    phase         <= phase_now;
    age           <= age_now;
    previous_xing <= previous_xing_now;
    previous_order <= previous_order_now;
    offset        <= (ctrl_row_offset > XING_W'(OFFSET_MAX)) ? PHASE_W'(OFFSET_MAX)
                                                             : PHASE_W'(ctrl_row_offset);
    offset_end    <= offset + PHASE_W'(XING_CYCLES - 1);
    window_xing   <= open_xing;
    window_order  <= open_order;
    passing_window_order <= passing_order;
    close_order   <= passing_window_order;
  end

  // A window closes in the first bus cycle that no longer belongs to it, so
  // its close follows its last possible row by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_kept <= 1'b0;
      current_seen  <= 1'b0;
      previous_seen <= 1'b0;
      window_open   <= 1'b0;
      passing       <= 1'b0;
      close_valid   <= 1'b0;
    end else begin
      previous_kept <= previous_kept_now;
      current_seen  <= current_seen_now;
      previous_seen <= previous_seen_now;
      window_open   <= open_now;
      passing       <= passing_now;
      close_valid   <= passing && !(passing_now && (passing_order == passing_window_order));
    end
  end

endmodule
