`timescale 1ns/1ps

module saale_tb;
  import saale_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_COMMIT      = 8'h08;
  localparam logic [7:0] REG_STAGE       = 8'h20;
  localparam logic [7:0] REG_CNT         = 8'h40;   // six counters from here
  localparam int CNT_RECORD_DROP = 0;
  localparam int CNT_ROW_WINDOW  = 1;
  localparam int CNT_ROW_BAD     = 2;
  localparam int CNT_ROW_DUP     = 3;
  localparam int CNT_TRACK_LOST  = 4;
  localparam int CNT_RESULT      = 5;
  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;    // bench marker, not an AXI code

  localparam int XING_CYCLES  = 25;
  localparam int RING         = 256;
  localparam int ENTRIES      = 32;
  localparam int MAX_RECORDS  = NUM_LANES * XING_CYCLES;
  localparam int MAX_BEATS    = 320;
  localparam int LATENCY_MAX  = 48;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES  = 8;
  localparam int MAX_CASES    = 1024;
  localparam int RESET_SETTLE = 6;           // pin to core, through synchroniser and reset pipeline
  localparam int SELECT_SLACK = 4;           // record pins to the selection stage

  // CLOCKS
  real period_ns     = 1.0;
  real axi_period_ns = 2.0;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;                                   // odd phase against clk
    forever #(axi_period_ns / 2.0) axi_clk = ~axi_clk;
  end

  // DUT
  logic                          rst_n = 1'b0;
  logic                          axi_rst_n = 1'b0;
  logic [NUM_LANES*REC_W-1:0]    trk_in = '0;
  logic [NUM_LANES*REC_W-1:0]    trk_out;
  logic [NUM_TILES-1:0]          win_valid = '0;
  logic [NUM_TILES*BEAT_W-1:0]   win_data = '0;
  logic [1:0]                    res_valid;
  logic [2*RES_W-1:0]            res_data;
  logic [7:0]                    s_axi_awaddr = '0;
  logic                          s_axi_awvalid = 1'b0;
  logic                          s_axi_awready;
  logic [31:0]                   s_axi_wdata = '0;
  logic [3:0]                    s_axi_wstrb = '0;
  logic                          s_axi_wvalid = 1'b0;
  logic                          s_axi_wready;
  logic [1:0]                    s_axi_bresp;
  logic                          s_axi_bvalid;
  logic                          s_axi_bready = 1'b1;
  logic [7:0]                    s_axi_araddr = '0;
  logic                          s_axi_arvalid = 1'b0;
  logic                          s_axi_arready;
  logic [31:0]                   s_axi_rdata;
  logic [1:0]                    s_axi_rresp;
  logic                          s_axi_rvalid;
  logic                          s_axi_rready = 1'b1;
  logic [NUM_CHAINS-1:0]         scan_out;

  saale_tcl dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .trk_in        (trk_in),
    .trk_out       (trk_out),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CHECK BOOKKEEPING
  int    errors = 0;
  int    cycle = 0;                          // clk cycles since time zero
  string test_name = "workload";

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0d] %s", cycle, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // FIT ARITHMETIC

  function automatic logic [RES_W-1:0] pack_result(
      input logic lost, input logic linked, input int crossing, input int n,
      input longint amplitude, input longint residual, input longint linked_energy,
      input longint neutral_energy, input logic [11:0] track_id, input int hyp);
    logic [RES_W-1:0] result = '0;
    result[RES_LOST]                            = lost;
    result[RES_LINKED]                          = linked;
    result[RES_XING_LSB +: XING_W]              = XING_W'(crossing);
    result[RES_N_LSB +: N_W]                    = N_W'(n);
    result[RES_AMP_LSB +: AMP_W]                = AMP_W'(amplitude);
    result[RES_RESID_LSB +: RESID_W]            = RESID_W'(residual);
    result[RES_LINK_E_LSB +: SUM_E_W]           = SUM_E_W'(linked_energy);
    result[RES_NEUT_E_LSB +: SUM_E_W]           = SUM_E_W'(neutral_energy);
    result[RES_ID_LSB +: RES_ID_W]              = track_id[RES_ID_W-1:0];
    result[RES_HYP_LSB +: HYP_W]                = HYP_W'(hyp);
    return result;
  endfunction

  function automatic logic [RES_W-1:0] fit_track(
      input logic [NUM_ROWS*50-1:0] rows, input logic [SRAM_W-1:0] words [NUM_HYP],
      input int crossing, input int n, input logic [11:0] track_id);
    longint sum_ee = 0;
    longint sum_e = 0;
    longint amplitude [NUM_HYP];
    longint residual [NUM_HYP];
    longint thresh [NUM_HYP];
    longint linked_energy;
    int     hyp = 0;
    logic   linked;

    for (int i = 0; i < NUM_CRYSTALS; i++) begin
      longint e = longint'(rows[10*i +: 10]);
      sum_ee += e * e;
      sum_e  += e;
    end

    for (int h = 0; h < NUM_HYP; h++) begin
      longint s = 0;
      longint recip = longint'(words[h][TPL_RECIP_LSB +: RECIP_W]);
      longint d;
      for (int i = 0; i < NUM_CRYSTALS; i++)
        s += longint'(words[h][8*i +: 8]) * longint'(rows[10*i +: 10]);
      amplitude[h] = (s * recip + 65536) >>> 17;
      if (amplitude[h] > 65535) amplitude[h] = 65535;
      d = 1024 * sum_ee - amplitude[h] * s;
      if (d <= 0) residual[h] = 0;
      else begin
        residual[h] = (d + 512) >>> 10;
        if (residual[h] > 64'd16777215) residual[h] = 16777215;
      end
      thresh[h] = longint'(words[h][TPL_THRESH_LSB +: THRESH_W]);
    end

    for (int h = 1; h < NUM_HYP; h++)
      if (residual[h] < residual[hyp]) hyp = h;

    linked = residual[hyp] <= 256 * thresh[hyp];
    linked_energy = 0;
    if (linked) begin
      linked_energy = (amplitude[hyp] + 2) >>> 2;
      if (linked_energy > sum_e) linked_energy = sum_e;
    end
    return pack_result(1'b0, linked, crossing, n, amplitude[hyp], residual[hyp], linked_energy,
                       sum_e - linked_energy, track_id, hyp);
  endfunction

  function automatic logic [RES_W-1:0] lost_result(input int crossing, input int n,
                                                   input logic [11:0] track_id);
    return pack_result(1'b1, 1'b0, crossing, n, 0, 0, 0, 0, track_id, 0);
  endfunction

  // TEMPLATES

  logic [SRAM_W-1:0] tpl_model [NUM_HYP][256];
  bit                legal_templates = 0;    // no stored odd reciprocal
  bit                tpl_written [NUM_HYP][256];   // since power-on, before which the SRAM word is undefined
  bit                tpl_blocked [256];
  int                tpl_last_use [256];
  int                pool [$];              // addresses the stimulus may use

  function automatic void set_template(int hyp, int addr, logic [SRAM_W-1:0] word);
    tpl_model[hyp][addr] = word;
    tpl_written[hyp][addr] = 1;
  endfunction

  function automatic bit template_known(int addr);
    for (int h = 0; h < NUM_HYP; h++) if (!tpl_written[h][addr]) return 0;
    return 1;
  endfunction

  function automatic logic [SRAM_W-1:0] random_template();
    logic [SRAM_W-1:0] word = '0;
    int fractions [NUM_CRYSTALS];
    int spread = 2 + $urandom_range(23);
    int left = 256;
    longint q = 0;
    int kind = $urandom_range(legal_templates ? 8 : 9);
    int crystals [NUM_CRYSTALS];

    foreach (fractions[i]) fractions[i] = 0;
    foreach (crystals[i]) crystals[i] = i;
    crystals.shuffle();
    if (kind == 0) begin
      foreach (fractions[i]) fractions[i] = (i < 6) ? 11 : 10;
    end else begin
      while (left > 0) begin
        int i = crystals[$urandom_range(spread - 1)];
        int step = 1 + $urandom_range(39);
        if (step > left) step = left;
        if (step > 255 - fractions[i]) step = 255 - fractions[i];
        fractions[i] += step;
        left -= step;
      end
    end
    foreach (fractions[i]) begin
      word[8*i +: 8] = 8'(fractions[i]);
      q += longint'(fractions[i]) * fractions[i];
    end

    // legal reciprocal mostly, a stored odd value sometimes
    word[TPL_RECIP_LSB +: RECIP_W]   = (kind == 9) ? 16'($urandom) : 16'(((64'd1 << 28) + q) / (2 * q));
    word[TPL_THRESH_LSB +: THRESH_W] = ($urandom_range(3) == 0) ? 16'($urandom) : 16'($urandom_range(4095));
    word[SRAM_W-1:TPL_W]             = (SRAM_W - TPL_W)'($urandom);
    return word;
  endfunction

  function automatic logic [9:0] random_et();
    case ($urandom_range(9))
      0:       return 10'd0;
      1:       return 10'd1023;
      2, 3:    return 10'($urandom_range(7));
      default: return 10'($urandom);
    endcase
  endfunction

  // FIT VECTORS

  int                num_cases = 0;
  int                case_addr [MAX_CASES];
  logic [11:0]       case_id [MAX_CASES];
  logic [249:0]      case_rows [MAX_CASES];
  logic [RES_W-1:0]  case_expect [MAX_CASES];
  int                next_case = 0;

  // STIMULUS KNOBS AND SCHEDULE RINGS

  bit  traffic = 0;
  int  knob_sector = 5;
  int  knob_other_sector = -1;               // -1: any other sector, else a sector or a second one
  int  knob_other_sector2 = -1;
  int  knob_tracks = 40;
  int  knob_others = 20;
  int  knob_record_mode = 0;                 // 0 random, 1 own records in the last 10 cycles, 2 in the first
  int  knob_row_mode = 0;                    // 0 random, 1 row-major, 2 and 3 buffered tracks last,
                                             // 4 slot after slot in the last cycles, 5 random in the first,
                                             // 6 slots 1 and 3 completed together after slot 0
  int  knob_lost_share = 0;                  // percent of tracks with one row held back
  int  knob_half_lost = 0;                   // every so many crossings, no rows on the first streams
  int  knob_lost_streams = NUM_TILES / 2;    // streams without rows in those crossings
  int  knob_whole_tracks = -1;               // own records of the other crossings, -1 as knob_tracks
  int  knob_mix_orders = 0;                  // choose the orders above at random
  int  knob_lost_slots [2] = '{0, 0};       // slots that send rows 0 to 3 only, even and odd crossings
  int  knob_row_modes [2] = '{-1, -1};      // row orders of even and odd crossings, -1 as knob_row_mode
  int  knob_triplets = 0;                    // late, lost and early crossings in turn
  bit  knob_vary_triplets = 0;               // tracks, orders and ends of the triplets at random
  int  knob_errors = 0;
  int  knob_extra_records = 0;
  bit  knob_vectors = 0;
  bit  knob_serial_ids = 0;                  // track identifiers unique over 40 crossings
  int  bench_ro = 12;                        // ROW_OFFSET in effect
  int  fresh_addr = 0;                       // own records take this address until fresh_until
  int  fresh_until = -1;

  // CROSSING NUMBERS ON THE BUS
  // Lane 0 carries the crossing's index, cycle / XING_CYCLES, until a test renumbers: from crossing
  // renumber_from[k] on it counts up from renumber_first[k] as a bunch-crossing number, which wraps
  // at ORBIT. The scoreboard keeps the index, and the bus, the rows and the results the number.
  localparam int ORBIT = 3564;
  int renumber_from [$];
  int renumber_first [$];

  function automatic int bus_crossing(int crossing);
    for (int k = renumber_from.size() - 1; k >= 0; k--)
      if (crossing >= renumber_from[k]) return (renumber_first[k] + crossing - renumber_from[k]) % ORBIT;
    return crossing;
  endfunction

  function automatic string crossing_name(int crossing);
    if (bus_crossing(crossing) == crossing) return $sformatf("%0d", crossing);
    return $sformatf("%0d (number %0d on the bus)", crossing, bus_crossing(crossing));
  endfunction

  logic [REC_W-1:0]  rec_ring [RING][NUM_LANES];
  int                rec_case_ring [RING][NUM_LANES];
  logic [BEAT_W-1:0] beat_ring [RING][NUM_TILES];
  bit                beat_used [RING][NUM_TILES];

  // CROSSING SCOREBOARD

  int                ent_crossing [ENTRIES];
  bit                ent_open [ENTRIES];
  int                ent_judge [ENTRIES];
  int                ent_ro [ENTRIES];
  bit                ent_full [ENTRIES];     // planned clean at 40 tracks
  bit                plan_full [ENTRIES];    // the same, until the crossing starts
  bit                ent_sharp [ENTRIES];    // every tile's last track completes in one cycle
  bit                plan_sharp [ENTRIES];
  int                ent_role [ENTRIES];     // in a triplet: 0 late, 1 lost, 2 early, else -1
  int                plan_role [ENTRIES];
  int                ent_rec_count [ENTRIES];
  int                ent_rec_cycle [ENTRIES][MAX_RECORDS];
  logic [REC_W-1:0]  ent_rec_word [ENTRIES][MAX_RECORDS];
  logic [SRAM_W-1:0] ent_rec_tpl [ENTRIES][MAX_RECORDS][NUM_HYP];
  bit                ent_rec_known [ENTRIES][MAX_RECORDS];   // every template word written
  int                ent_rec_case [ENTRIES][MAX_RECORDS];
  int                ent_beat_count [ENTRIES];
  int                ent_beat_cycle [ENTRIES][MAX_BEATS];
  int                ent_beat_stream [ENTRIES][MAX_BEATS];
  logic [BEAT_W-1:0] ent_beat_data [ENTRIES][MAX_BEATS];
  int                ent_res_count [ENTRIES][64];
  logic [RES_W-1:0]  ent_res_data [ENTRIES][64];
  int                ent_res_cycle [ENTRIES][64];

  // selection events: CTRL writes and core resets, in issue order
  int                ev_issue [$];
  int                ev_done [$];
  logic [31:0]       ev_value [$];
  bit                ev_reset [$];

  int  reset_release = -1000;               // last core reset release at the pin
  bit  core_in_reset = 1;
  int  core_reset_start = 0;

  // counters, from the model and from what was seen
  int  expect_count [6];
  bit  counters_exact = 0;
  int  seen_results = 0;
  int  seen_lost = 0;

  // figures
  int  worst_latency = 0;
  int  judged_crossings = 0;
  int  certain_crossings = 0;
  int  full_crossings = 0;
  int  min_full_results = 1000;
  int  kept_results = 0;
  int  sharp_crossings = 0;
  int  ordered_tiles = 0;
  int  ordered_pairs = 0;                  // fits of one tile judged by the order their rows completed in
  int  close_pairs = 0;                    // of those, the later slot completed within a track's reads
  int  vector_tiles [NUM_TILES];
  int  unknown_fits = 0;                   // fits whose template fields were not judged
  int  role_worst [3];                     // worst latency of late, lost and early crossings
  int  role_crossings [3];
  int  early_wait = 0;                     // an early crossing's fit, last row to its result
  int  early_first_wait = 0;               // the same for slot 0

  // STIMULUS PLANNING

  function automatic int pick_address();
    int free [$];
    foreach (pool[i]) if (!tpl_blocked[pool[i]]) free.push_back(pool[i]);
    if (free.size() == 0) return pool[0];
    return free[$urandom_range(free.size() - 1)];
  endfunction

  function automatic bit place_beat(int at, int stream, logic [BEAT_W-1:0] beat);
    if (at <= cycle || beat_used[at % RING][stream]) return 0;
    beat_used[at % RING][stream] = 1;
    beat_ring[at % RING][stream] = beat;
    return 1;
  endfunction

  function automatic logic [BEAT_W-1:0] make_beat(int crossing, int n, int row, logic [49:0] ets);
    logic [BEAT_W-1:0] beat = '0;
    beat[49:0]                      = ets;
    beat[BEAT_ROW_LSB +: ROW_W]     = ROW_W'(row);
    beat[BEAT_N_LSB +: N_W]         = N_W'(n);
    beat[BEAT_XING_LSB +: XING_W]   = XING_W'(crossing);
    return beat;
  endfunction

  function automatic logic [49:0] random_row();
    logic [49:0] ets;
    for (int j = 0; j < NUM_COLS; j++) ets[10*j +: 10] = random_et();
    return ets;
  endfunction

  // free slot of a stream in [first, last], searched from the given end
  function automatic int free_slot(int stream, int first, int last, bit from_end);
    for (int k = 0; k <= last - first; k++) begin
      int at = from_end ? last - k : first + k;
      if (at > cycle && !beat_used[at % RING][stream]) return at;
    end
    return -1;
  endfunction

  function automatic void plan_crossing(int crossing);
    int start = XING_CYCLES * crossing;
    int number = bus_crossing(crossing);
    int ro = (bench_ro > 25) ? 25 : bench_ro;
    bit half_lost = knob_half_lost > 0 && crossing % knob_half_lost == 0;
    int own = (knob_whole_tracks >= 0 && !half_lost) ? knob_whole_tracks : knob_tracks;
    int others = knob_others;
    int kind [MAX_RECORDS];
    int positions [$];
    int numbered = 0;
    int tracks;
    int record_mode = knob_record_mode;
    int row_mode = knob_row_mode;
    int held [MAX_TRACKS];
    logic [49:0] rows [MAX_TRACKS][NUM_ROWS];
    int ent = crossing % ENTRIES;
    int role = (knob_triplets != 0) ? crossing % 3 : -1;
    int row_count = NUM_ROWS;
    int gap = 0;

    if (knob_mix_orders != 0) begin
      record_mode = ($urandom_range(3) == 0) ? 1 : 0;
      row_mode = $urandom_range(5) < 3 ? $urandom_range(3) : 0;
    end
    if (knob_row_modes[crossing % 2] >= 0) row_mode = knob_row_modes[crossing % 2];

    // TRIPLETS
    // The late crossing has its buffered tracks complete last, the lost one sends rows 0 to 3
    // of every track in its last 20 cycles, and the early one sends its rows in slot order
    // from its first cycle. The records of the early crossing come first on the bus.
    case (role)
      0: begin
        record_mode = 1;
        row_mode = 2;
        if (knob_vary_triplets) begin
          own = MAX_TRACKS - NUM_TILES * $urandom_range(2);
          record_mode = $urandom_range(1);
          row_mode = 2 + $urandom_range(1);
          gap = $urandom_range(4);
        end
      end
      1: begin
        record_mode = 0;
        row_mode = 4;
        row_count = NUM_ROWS - 1;
        if (knob_vary_triplets) begin
          record_mode = $urandom_range(2);
          gap = $urandom_range(5);
        end
      end
      2: begin
        record_mode = 2;
        row_mode = 4;
      end
      default: ;
    endcase
    if (knob_vectors) begin
      own = num_cases - next_case;
      if (own > MAX_TRACKS) own = MAX_TRACKS;
    end
    if (knob_extra_records != 0 && $urandom_range(3) == 0) own += 1 + $urandom_range(knob_extra_records - 1);
    if (own + others > MAX_RECORDS) others = MAX_RECORDS - own;
    if (record_mode == 1 && own > 40) record_mode = 0;

    // RECORDS
    foreach (kind[p]) kind[p] = 0;
    if (record_mode == 2) begin
      for (int p = 0; p < own + others && p < MAX_RECORDS; p++) kind[p] = (p < own) ? 1 : 2;
    end else if (record_mode == 1) begin
      for (int p = 60; p < MAX_RECORDS; p++) positions.push_back(p);
      positions.shuffle();
      for (int i = 0; i < own; i++) kind[positions[i]] = 1;
      positions.delete();
      for (int p = 0; p < 60; p++) positions.push_back(p);
      positions.shuffle();
      for (int i = 0; i < others && i < 60; i++) kind[positions[i]] = 2;
    end else begin
      for (int p = 0; p < MAX_RECORDS; p++) positions.push_back(p);
      positions.shuffle();
      for (int i = 0; i < own + others; i++) kind[positions[i]] = (i < own) ? 1 : 2;
    end

    for (int p = 0; p < MAX_RECORDS; p++) begin
      logic [REC_W-1:0] word;
      int at = start + p / NUM_LANES;
      int lane = p % NUM_LANES;
      int addr;
      int sector;
      logic [11:0] track_id;
      if (kind[p] == 0) continue;
      word = {$urandom, $urandom};
      sector = knob_sector;
      if (kind[p] == 2) begin
        sector = knob_other_sector;
        if (sector < 0) sector = (knob_sector + 1 + $urandom_range(14)) % 16;
        else if (knob_other_sector2 >= 0 && $urandom_range(1) == 0) sector = knob_other_sector2;
      end
      // Other sectors take pool addresses as well, because the select run keeps them once
      // CTRL names their sector, and an address never written has no defined SRAM word.
      addr = pick_address();
      track_id = knob_serial_ids ? 12'(crossing * MAX_RECORDS + p) : 12'($urandom);
      rec_case_ring[at % RING][lane] = -1;
      if (kind[p] == 1 && knob_vectors) begin
        addr = case_addr[next_case];
        track_id = case_id[next_case];
        rec_case_ring[at % RING][lane] = next_case;
        for (int r = 0; r < NUM_ROWS; r++) rows[numbered][r] = case_rows[next_case][50*r +: 50];
        next_case++;
      end else if (kind[p] == 1 && numbered < MAX_TRACKS) begin
        for (int r = 0; r < NUM_ROWS; r++) rows[numbered][r] = random_row();
      end
      if (kind[p] == 1) numbered++;
      tpl_last_use[addr] = start + 24;
      word[REC_VALID] = 1'b1;
      word[REC_XING_LSB +: XING_W] = XING_W'(number);
      word[REC_SECTOR_LSB +: SECTOR_W] = SECTOR_W'(sector);
      word[REC_TADDR_LSB +: TADDR_W] = TADDR_W'(addr);
      word[REC_ID_LSB +: TRACK_ID_W] = track_id;
      rec_ring[at % RING][lane] = word;
    end

    // ROWS
    tracks = (own > MAX_TRACKS) ? MAX_TRACKS : own;
    foreach (held[n]) begin
      held[n] = -1;
      if (knob_lost_share > 0 && $urandom_range(99) < knob_lost_share) held[n] = $urandom_range(NUM_ROWS - 1);
      if (half_lost && n % NUM_TILES < knob_lost_streams) held[n] = NUM_ROWS;
      if (knob_lost_slots[crossing % 2] & (1 << (n / NUM_TILES))) held[n] = NUM_ROWS - 1;
    end
    for (int s = 0; s < NUM_TILES; s++) begin
      int order_n [$];
      int order_r [$];
      int slots [$];
      int count;
      int first_slot;
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        int n = 8 * slot + s;
        if (n >= tracks) continue;
        for (int r = 0; r < row_count; r++) begin
          order_n.push_back(n);
          order_r.push_back(r);
        end
      end
      count = order_n.size();
      if (count == 0) continue;

      if (row_mode == 0 || row_mode == 5) begin
        int perm [$];
        int tmp_n [$];
        int tmp_r [$];
        for (int i = 0; i < count; i++) perm.push_back(i);
        perm.shuffle();
        foreach (perm[i]) begin
          tmp_n.push_back(order_n[perm[i]]);
          tmp_r.push_back(order_r[perm[i]]);
        end
        order_n = tmp_n;
        order_r = tmp_r;
      end else if (row_mode == 6) begin
        // Slot 0 comes whole and frees the first template entry for slot 3, while slot 1 waits
        // in the second. Slot 2 completes first of the rest, and the last rows of slots 1 and 3
        // arrive while it is read, so both are ready when it ends.
        int pattern_slot [$] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 3, 3, 3, 3, 2, 2, 2, 2, 4, 4, 4, 4, 4, 2, 1, 3};
        int pattern_row [$]  = '{0, 1, 2, 3, 4, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 4, 4, 4, 4};
        order_n.delete();
        order_r.delete();
        foreach (pattern_slot[i]) begin
          int n = 8 * pattern_slot[i] + s;
          if (n >= tracks || pattern_row[i] >= row_count) continue;
          order_n.push_back(n);
          order_r.push_back(pattern_row[i]);
        end
      end else if (row_mode != 4) begin
        // late tracks: row-major over all, or slots 0 to 2 (mode 2) or 2 to 4 (mode 3) last
        int tmp_n [$];
        int tmp_r [$];
        int late_first = (row_mode == 2) ? 0 : 2;
        int late_last = (row_mode == 2) ? 2 : 4;
        if (row_mode != 1) begin
          for (int i = 0; i < count; i++) begin
            int slot = order_n[i] / 8;
            if (slot < late_first || slot > late_last) begin
              tmp_n.push_back(order_n[i]);
              tmp_r.push_back(order_r[i]);
            end
          end
        end
        for (int r = 0; r < NUM_ROWS; r++)
          for (int i = 0; i < count; i++) begin
            int slot = order_n[i] / 8;
            if (order_r[i] != r) continue;
            if (row_mode == 1 || (slot >= late_first && slot <= late_last)) begin
              tmp_n.push_back(order_n[i]);
              tmp_r.push_back(order_r[i]);
            end
          end
        order_n = tmp_n;
        order_r = tmp_r;
      end

      for (int p = 0; p < XING_CYCLES; p++) begin
        int at = start + ro + p;
        if (at > cycle && !beat_used[at % RING][s]) slots.push_back(at);
      end
      for (int k = 0; k < gap && slots.size() > count; k++) void'(slots.pop_back());
      if (row_mode == 0) begin
        slots.shuffle();
        while (slots.size() > count) void'(slots.pop_back());
        slots.sort();
      end else if (row_mode == 5) begin
        while (slots.size() > count) void'(slots.pop_back());
      end else begin
        while (slots.size() > count) void'(slots.pop_front());
      end
      first_slot = count - slots.size();     // beats beyond the free slots are not sent
      foreach (slots[i]) begin
        int n = order_n[first_slot + i];
        int r = order_r[first_slot + i];
        if (held[n] == r || held[n] == NUM_ROWS) continue;
        void'(place_beat(slots[i], s, make_beat(number, n, r, rows[n][r])));
      end
    end

    plan_full[ent] = (own == MAX_TRACKS) && knob_errors == 0 && !knob_vectors && knob_lost_share == 0
                     && knob_half_lost == 0 && role != 1 && knob_lost_slots[crossing % 2] == 0;
    plan_role[ent] = role;
    plan_sharp[ent] = row_mode == 4 && tracks > 0 && tracks <= 3 * NUM_TILES && tracks % NUM_TILES == 0
                      && knob_errors == 0 && knob_lost_share == 0 && knob_half_lost == 0
                      && knob_lost_slots[crossing % 2] == 0;
    if (knob_errors != 0) begin
      int injections = 1 + $urandom_range(knob_errors - 1);
      for (int i = 0; i < injections; i++) inject_error(number, start, ro, tracks, rows);
    end
  endfunction

  function automatic void inject_error(int crossing, int start, int ro, int tracks,
                                       logic [49:0] rows [MAX_TRACKS][NUM_ROWS]);
    int n = (tracks > 0) ? $urandom_range(tracks - 1) : 0;
    int r = $urandom_range(NUM_ROWS - 1);
    int s = n % NUM_TILES;
    int at;
    int open = start + ro;
    if (tracks == 0) return;                 // rows of no track were planned
    case ($urandom_range(7))
      0: begin
        // lost row: take one beat of the window away
        for (int p = 0; p < XING_CYCLES; p++) begin
          at = open + p;
          if (beat_used[at % RING][s] && at > cycle
              && beat_ring[at % RING][s][BEAT_XING_LSB +: XING_W] == XING_W'(crossing)) begin
            beat_used[at % RING][s] = 0;
            break;
          end
        end
      end
      1: begin
        // repeated row with other ETs; the first copy stays
        at = free_slot(s, open, open + 24, 1);
        if (at >= 0) void'(place_beat(at, s, make_beat(crossing, n, r, random_row())));
      end
      2: begin
        // misrouted row
        int other = (s + 1 + $urandom_range(6)) % NUM_TILES;
        at = free_slot(other, open, open + 24, $urandom_range(1));
        if (at >= 0) void'(place_beat(at, other, make_beat(crossing, n, r, random_row())));
      end
      3: begin
        // bad n
        int bad_n = 40 + $urandom_range(23);
        at = free_slot(bad_n % 8, open, open + 24, $urandom_range(1));
        if (at >= 0) void'(place_beat(at, bad_n % 8, make_beat(crossing, bad_n, r, random_row())));
      end
      4: begin
        // bad row number
        at = free_slot(s, open, open + 24, $urandom_range(1));
        if (at >= 0) void'(place_beat(at, s, make_beat(crossing, n, 5 + $urandom_range(2), random_row())));
      end
      5: begin
        // early row, in the previous crossing's window
        at = free_slot(s, open - 25, open - 1, 1);
        if (at >= 0) void'(place_beat(at, s, make_beat(crossing, n, r, rows[n][r])));
      end
      6: begin
        // late row, in the next crossing's window
        at = free_slot(s, open + 25, open + 49, 0);
        if (at >= 0) void'(place_beat(at, s, make_beat(crossing, n, r, rows[n][r])));
      end
      default: begin
        // a second lost row somewhere else
        int other = $urandom_range(NUM_TILES - 1);
        for (int p = XING_CYCLES - 1; p >= 0; p--) begin
          at = open + p;
          if (beat_used[at % RING][other] && at > cycle
              && beat_ring[at % RING][other][BEAT_XING_LSB +: XING_W] == XING_W'(crossing)) begin
            beat_used[at % RING][other] = 0;
            break;
          end
        end
      end
    endcase
  endfunction

  // JUDGEMENT OF A CROSSING

  function automatic int event_before(int limit);
    for (int e = ev_issue.size() - 1; e >= 0; e--)
      if (ev_issue[e] <= limit) return e;
    return -1;
  endfunction

  function automatic logic [RES_W-1:0] expected_track(int ent, int crossing, int rec, int n,
                                                      bit present [MAX_TRACKS][NUM_ROWS],
                                                      logic [49:0] rows [MAX_TRACKS][NUM_ROWS]);
    logic [NUM_ROWS*50-1:0] ets;
    logic [SRAM_W-1:0] words [NUM_HYP];
    logic [11:0] track_id = ent_rec_word[ent][rec][REC_ID_LSB +: TRACK_ID_W];
    for (int r = 0; r < NUM_ROWS; r++) begin
      if (!present[n][r]) return lost_result(crossing, n, track_id);
      ets[50*r +: 50] = rows[n][r];
    end
    for (int h = 0; h < NUM_HYP; h++) words[h] = ent_rec_tpl[ent][rec][h];
    return fit_track(ets, words, crossing, n, track_id);
  endfunction

  function automatic void judge(int ent);
    int crossing = ent_crossing[ent];
    int number = bus_crossing(crossing);
    int start = XING_CYCLES * crossing;
    int ro = ent_ro[ent];
    int e = event_before(start + 24);
    logic [31:0] new_value = (e >= 0 && !ev_reset[e]) ? ev_value[e] : 32'h0;
    logic [31:0] old_value = (e >= 1 && !ev_reset[e - 1]) ? ev_value[e - 1] : 32'h0;
    int done = (e >= 0 && ev_done[e] >= 0) ? ev_done[e] : 32'h3fffffff;
    bit certain = (e < 0) || (done + 1 < start);
    bit settled = 0;                         // written during the crossing, yet its selection is known
    int kept_records = 0;
    bit subset = 0;
    int list [2][$];
    int kmin [2];
    int kmax [2];
    bit alt_ok [2];
    bit present [MAX_TRACKS][NUM_ROWS];
    logic [49:0] rows [MAX_TRACKS][NUM_ROWS];
    int window_rows = 0;
    int bad_rows = 0;
    int dup_rows = 0;
    int last_row = -1;
    int row_done [MAX_TRACKS];
    int received = 0;
    int last_result = -1;
    int lost_tracks = 0;
    bit kept;
    bit any_ok = 0;
    string first_mismatch = "";
    int wrong [2] = '{0, 0};                 // results unlike the reference, each alternative

    judged_crossings++;

    // core resets that overlap the crossing's life leave only a subset to check
    for (int r = 0; r < ev_issue.size(); r++)
      if (ev_reset[r] && ev_issue[r] - 3 <= ent_judge[ent]
          && (ev_done[r] < 0 || ev_done[r] + RESET_SETTLE >= start - 3)) subset = 1;

    // candidate lists: alternative 0 the earlier settings, 1 the settings written
    for (int a = 0; a < 2; a++) begin
      logic [31:0] value = (certain || a == 1) ? new_value : old_value;
      for (int i = 0; i < ent_rec_count[ent]; i++)
        if (ent_rec_word[ent][i][REC_SECTOR_LSB +: SECTOR_W] == value[7:4]) list[a].push_back(i);
    end
    if (certain) begin
      kept = new_value[0];
      kmin[0] = kept ? ((list[0].size() > MAX_TRACKS) ? MAX_TRACKS : list[0].size()) : 0;
      kmax[0] = kmin[0];
      alt_ok[0] = 1;
      alt_ok[1] = 0;
    end else begin
      int issue = ev_issue[e];
      bit old_active = old_value[0];
      kmin[0] = 0;
      kmax[0] = 0;
      foreach (list[0][i]) begin
        int at = ent_rec_cycle[ent][list[0][i]];
        if (old_active && issue - SELECT_SLACK >= start && at <= issue - SELECT_SLACK) kmin[0]++;
        if (old_active && at <= done) kmax[0]++;
      end
      // A write issued after the crossing's start leaves its kept flag to the settings before;
      // with those settled before the start and no kept record near the write, all is known.
      settled = issue >= start + SELECT_SLACK && (e == 0 || (ev_done[e - 1] >= 0 && ev_done[e - 1] + 1 < start))
                && kmin[0] == kmax[0];
      kept_records = kmin[0];
      if (kmin[0] > MAX_TRACKS) kmin[0] = MAX_TRACKS;
      if (kmax[0] > MAX_TRACKS) kmax[0] = MAX_TRACKS;
      alt_ok[0] = 1;
      alt_ok[1] = issue < start + SELECT_SLACK;
      kmin[1] = new_value[0] ? ((list[1].size() > MAX_TRACKS) ? MAX_TRACKS : list[1].size()) : 0;
      kmax[1] = kmin[1];
      kept = settled ? old_active : 1;
    end

    // rows, taken as if the crossing is kept
    foreach (present[n, r]) present[n][r] = 0;
    foreach (row_done[n]) row_done[n] = -1;
    for (int i = 0; i < ent_beat_count[ent]; i++) begin
      logic [BEAT_W-1:0] beat = ent_beat_data[ent][i];
      int n = int'(beat[BEAT_N_LSB +: N_W]);
      int r = int'(beat[BEAT_ROW_LSB +: ROW_W]);
      if (beat[BEAT_XING_LSB +: XING_W] != XING_W'(number) || !kept) window_rows++;
      else if (n >= MAX_TRACKS || r >= NUM_ROWS || n % NUM_TILES != ent_beat_stream[ent][i]) bad_rows++;
      else if (present[n][r]) dup_rows++;
      else begin
        present[n][r] = 1;
        rows[n][r] = beat[49:0];
        last_row = ent_beat_cycle[ent][i];
        row_done[n] = last_row;
      end
    end

    // results against each alternative
    for (int n = 0; n < 64; n++) begin
      if (ent_res_count[ent][n] == 0) continue;
      if (ent_res_count[ent][n] > 1)
        fail($sformatf("crossing %0d: %0d results for track %0d", crossing, ent_res_count[ent][n], n));
      received = (n + 1 > received) ? n + 1 : received;
      if (ent_res_cycle[ent][n] > last_result) last_result = ent_res_cycle[ent][n];
      if (ent_res_data[ent][n][RES_LOST]) lost_tracks++;
    end
    for (int a = 0; a < 2; a++) begin
      if (!alt_ok[a]) continue;
      for (int n = 0; n < 64; n++) begin
        logic [RES_W-1:0] want;
        if (ent_res_count[ent][n] == 0) begin
          if (!subset && n < received) alt_ok[a] = 0;
          continue;
        end
        if (n >= kmax[a] || n >= list[a].size()) begin
          alt_ok[a] = 0;
          if (first_mismatch == "")
            first_mismatch = $sformatf("track %0d not kept: %h", n, ent_res_data[ent][n]);
          continue;
        end
        want = expected_track(ent, number, list[a][n], n, present, rows);
        if (!ent_rec_known[ent][list[a][n]] && !want[RES_LOST]) begin
          logic [RES_W-1:0] mask = '0;
          mask[RES_LOST] = 1'b1;
          mask[RES_XING_LSB +: XING_W] = '1;
          mask[RES_N_LSB +: N_W] = '1;
          mask[RES_ID_LSB +: RES_ID_W] = '1;
          if (a == 0) unknown_fits++;
          want = (want & mask) | (ent_res_data[ent][n] & ~mask);
        end
        if (ent_res_data[ent][n] != want) begin
          alt_ok[a] = 0;
          wrong[a]++;
          if (first_mismatch == "")
            first_mismatch = $sformatf("track %0d: result %h, expected %h", n, ent_res_data[ent][n], want);
        end
        if (ent_rec_case[ent][list[a][n]] >= 0) begin
          int index = ent_rec_case[ent][list[a][n]];
          logic [RES_W-1:0] vector = case_expect[ent_rec_case[ent][list[a][n]]];
          if (a == 0) vector_tiles[n % NUM_TILES]++;
          if (index % NUM_TILES != n % NUM_TILES)
            fail($sformatf("case %0d went to tile %0d, the file meant tile %0d", index, n % NUM_TILES,
                           index % NUM_TILES));
          vector[RES_XING_LSB +: XING_W] = XING_W'(number);
          vector[RES_N_LSB +: N_W] = N_W'(n);
          if (vector != want)
            fail($sformatf("case %0d: bench fit %h, vector file %h", ent_rec_case[ent][list[a][n]], want, vector));
          if (vector != ent_res_data[ent][n])
            fail($sformatf("case %0d: result %h, vector file %h", ent_rec_case[ent][list[a][n]],
                           ent_res_data[ent][n], vector));
        end
      end
      if (!subset && (received < kmin[a] || received > kmax[a])) begin
        alt_ok[a] = 0;
        if (first_mismatch == "")
          first_mismatch = $sformatf("%0d results, expected %0d to %0d", received, kmin[a], kmax[a]);
      end
      any_ok |= alt_ok[a];
    end
    if (!any_ok) begin
      string how = certain ? "certain" : "selection uncertain";
      if (subset) how = {how, ", core reset"};
      if (certain && wrong[0] > 1) first_mismatch = $sformatf("%s, and %0d more", first_mismatch, wrong[0] - 1);
      fail($sformatf("crossing %s (%s): %s", crossing_name(crossing), how, first_mismatch));
    end

    // counters and latency of crossings whose selection is certain
    if ((certain || settled) && !subset) begin
      int drop = 0;
      certain_crossings++;
      if (certain && kept && list[0].size() > MAX_TRACKS) drop = list[0].size() - MAX_TRACKS;
      if (settled && kept && kept_records > MAX_TRACKS) drop = kept_records - MAX_TRACKS;
      expect_count[CNT_RECORD_DROP] += drop;
      expect_count[CNT_ROW_WINDOW]  += window_rows;
      expect_count[CNT_ROW_BAD]     += bad_rows;
      expect_count[CNT_ROW_DUP]     += dup_rows;
      expect_count[CNT_TRACK_LOST]  += lost_tracks;
      expect_count[CNT_RESULT]      += received;
      if (received > 0) begin
        int last_record = ent_rec_cycle[ent][list[0][received - 1]];
        int t = (last_record > last_row) ? last_record : last_row;
        int latency;
        if (lost_tracks > 0 && t < start + ro + 24) t = start + ro + 24;
        latency = last_result - t;
        if (latency > worst_latency) worst_latency = latency;
        if (ent_role[ent] >= 0) begin
          role_crossings[ent_role[ent]]++;
          if (latency > role_worst[ent_role[ent]]) role_worst[ent_role[ent]] = latency;
        end
        if (ent_role[ent] == 2)
          for (int n = 0; n < received; n++)
            if (ent_res_count[ent][n] == 1 && !ent_res_data[ent][n][RES_LOST] && row_done[n] >= 0) begin
              int delay = ent_res_cycle[ent][n] - row_done[n];
              if (delay > early_wait) early_wait = delay;
              if (n < NUM_TILES && delay > early_first_wait) early_first_wait = delay;
            end
        if (latency > LATENCY_MAX)
          fail($sformatf("crossing %0d: last result %0d cycles after its last input", crossing, latency));
      end
      if (ent_full[ent]) begin
        full_crossings++;
        if (received - lost_tracks < min_full_results) min_full_results = received - lost_tracks;
      end
      if (any_ok) check_order(ent, received, list[0], row_done);
    end else begin
      counters_exact = 0;
    end
    kept_results += received;
    ent_open[ent] = 0;
  endfunction

  // A tile whose rows of the crossing were all accepted before the crossing's first record of
  // that tile appeared cannot have started the crossing earlier, so its results leave in slot order.
  function automatic void check_order(int ent, int received, int list [$], int row_done [MAX_TRACKS]);
    int crossing = ent_crossing[ent];

    // slot order within a tile
    for (int t = 0; t < NUM_TILES && t < received; t++) begin
      int first_record = ent_rec_cycle[ent][list[t]];
      bit early = 1;
      for (int n = t; n < received; n += NUM_TILES)
        if (ent_res_count[ent][n] != 1 || ent_res_data[ent][n][RES_LOST] || row_done[n] < 0
            || row_done[n] >= first_record) early = 0;
      if (!early) continue;
      ordered_tiles++;
      for (int n = t + NUM_TILES; n < received; n += NUM_TILES)
        if (ent_res_cycle[ent][n] <= ent_res_cycle[ent][n - NUM_TILES])
          fail($sformatf("crossing %0d, tile %0d: track %0d left in cycle %0d, track %0d in cycle %0d; rows all in before cycle %0d (Results)",
                         crossing, t, n - NUM_TILES, ent_res_cycle[ent][n - NUM_TILES], n, ent_res_cycle[ent][n],
                         first_record));
    end

    // A tile picks the oldest of its ready tracks, and a track's template is fetched before those
    // of later slots, so a fit whose rows were all in before a later slot's leaves first.
    for (int a = 0; a < received; a++) begin
      if (ent_res_count[ent][a] != 1 || ent_res_data[ent][a][RES_LOST] || row_done[a] < 0) continue;
      for (int b = a + NUM_TILES; b < received; b += NUM_TILES) begin
        if (ent_res_count[ent][b] != 1 || ent_res_data[ent][b][RES_LOST] || row_done[b] <= row_done[a]) continue;
        ordered_pairs++;
        if (row_done[b] - row_done[a] <= NUM_ROWS) close_pairs++;
        if (ent_res_cycle[ent][b] <= ent_res_cycle[ent][a])
          fail($sformatf("crossing %0d, tile %0d: track %0d left in cycle %0d, before track %0d in cycle %0d; their rows were all in by cycles %0d and %0d (Results)",
                         crossing, a % NUM_TILES, b, ent_res_cycle[ent][b], a, ent_res_cycle[ent][a], row_done[b],
                         row_done[a]));
      end
    end

    // every tile's last track done in one cycle: eight results, two a cycle, four cycles in a row
    if (ent_sharp[ent] && received >= NUM_TILES) begin
      int first = 32'h7fffffff;
      int per_cycle [4];
      bit whole = 1;
      foreach (per_cycle[k]) per_cycle[k] = 0;
      for (int n = received - NUM_TILES; n < received; n++) begin
        if (ent_res_count[ent][n] != 1 || ent_res_data[ent][n][RES_LOST]) whole = 0;
        else if (ent_res_cycle[ent][n] < first) first = ent_res_cycle[ent][n];
      end
      if (!whole) return;
      sharp_crossings++;
      for (int n = received - NUM_TILES; n < received; n++) begin
        int k = ent_res_cycle[ent][n] - first;
        if (k < 4) per_cycle[k]++;
        else fail($sformatf("crossing %0d: track %0d left %0d cycles after the first of the eight last tracks (Results)",
                            crossing, n, k));
      end
      foreach (per_cycle[k])
        if (per_cycle[k] != 2)
          fail($sformatf("crossing %0d: %0d of the eight last tracks left in cycle %0d, not two (Results)",
                         crossing, per_cycle[k], first + k));
    end
  endfunction

  // LOST RESULTS BEHIND EARLIER FITS
  // A lost track is found at the earliest when the close of its window reaches the sequencer,
  // FOUND_MIN cycles after the window's last cycle at the pins, and a fit reaches the pins at
  // least FIT_MIN cycles after its start (the stages of the specification's latency count).
  // A fit that leaves less than FOUND_MIN + FIT_MIN cycles after the window of a lost track of
  // its tile was therefore started before that track was found, and has to leave first.
  localparam int FOUND_MIN = 5;
  localparam int FIT_MIN   = 18;
  localparam int LOST_KEPT = 8;              // lost results remembered a tile

  int lost_window [NUM_TILES][LOST_KEPT];
  int lost_cycle [NUM_TILES][LOST_KEPT];
  int lost_crossing [NUM_TILES][LOST_KEPT];
  int lost_n [NUM_TILES][LOST_KEPT];
  int lost_next [NUM_TILES];
  int last_fit [NUM_TILES];
  int lost_behind_fits = 0;                  // lost results that left after such a fit

  function automatic void forget_lost();
    foreach (lost_cycle[t, k]) lost_cycle[t][k] = -1;
    foreach (last_fit[t]) last_fit[t] = -1000;
  endfunction

  function automatic void check_lost_order(int ent, int n, bit lost);
    int tile = n % NUM_TILES;
    int window_end = XING_CYCLES * ent_crossing[ent] + ent_ro[ent] + XING_CYCLES - 1;
    int e = event_before(XING_CYCLES * ent_crossing[ent] + XING_CYCLES - 1);

    // The window is known only when no CTRL write or reset came near the crossing.
    if (e >= 0 && (ev_done[e] < 0 || ev_done[e] + 2 * XING_CYCLES > XING_CYCLES * ent_crossing[ent])) return;

    if (lost) begin
      int k = lost_next[tile];
      if (last_fit[tile] - FIT_MIN < window_end + FOUND_MIN) lost_behind_fits++;
      lost_window[tile][k] = window_end;
      lost_cycle[tile][k] = cycle;
      lost_crossing[tile][k] = ent_crossing[ent];
      lost_n[tile][k] = n;
      lost_next[tile] = (k + 1) % LOST_KEPT;
      return;
    end

    last_fit[tile] = cycle;
    for (int k = 0; k < LOST_KEPT; k++)
      if (lost_cycle[tile][k] >= 0 && lost_cycle[tile][k] < cycle
          && cycle - FIT_MIN < lost_window[tile][k] + FOUND_MIN)
        fail($sformatf("tile %0d: fit %0d/%0d left in cycle %0d, after lost track %0d/%0d in cycle %0d, which cannot be found before cycle %0d (Results)",
                       tile, ent_crossing[ent], n, cycle, lost_crossing[tile][k], lost_n[tile][k], lost_cycle[tile][k],
                       lost_window[tile][k] + FOUND_MIN));
  endfunction

  // CORE CYCLE: SAMPLE, JUDGE, PLAN, DRIVE

  logic [NUM_LANES*REC_W-1:0] trk_in_last;
  int drive_cycles = 0;

  // Two live crossings can carry one number after a jump back, and are then told apart by the
  // track identifier.
  function automatic int result_entry(logic [RES_W-1:0] result);
    int found [$];
    for (int ent = 0; ent < ENTRIES; ent++)
      if (ent_open[ent] && XING_W'(bus_crossing(ent_crossing[ent])) == result[RES_XING_LSB +: XING_W])
        found.push_back(ent);
    if (found.size() == 0) return -1;
    foreach (found[k])
      for (int i = 0; i < ent_rec_count[found[k]]; i++)
        if (ent_rec_word[found[k]][i][REC_ID_LSB +: RES_ID_W] == result[RES_ID_LSB +: RES_ID_W]) return found[k];
    return found[0];
  endfunction

  task automatic take_result(logic [RES_W-1:0] result);
    int crossing = int'(result[RES_XING_LSB +: XING_W]);
    int n = int'(result[RES_N_LSB +: N_W]);
    int ent = result_entry(result);
    seen_results++;
    if (result[RES_LOST]) seen_lost++;
    if (ent < 0) begin
      fail($sformatf("result for crossing %0d (low bits), n %0d, with no live crossing: %h", crossing, n, result));
      return;
    end
    if (XING_CYCLES * ent_crossing[ent] < reset_release && cycle > reset_release + RESET_SETTLE)
      fail($sformatf("result of crossing %0d after a core reset: %h", ent_crossing[ent], result));
    check_lost_order(ent, n, result[RES_LOST]);
    ent_res_count[ent][n]++;
    ent_res_data[ent][n] = result;
    ent_res_cycle[ent][n] = cycle;
  endtask

  task automatic core_cycle();
    int crossing = cycle / XING_CYCLES;
    int ro = (bench_ro > 25) ? 25 : bench_ro;

    // outputs of this cycle
    if (drive_cycles > 2 && trk_out !== trk_in_last)
      fail($sformatf("trk_out %h, expected %h", trk_out, trk_in_last));
    if (!rst_n && cycle - core_reset_start > RESET_SETTLE && res_valid !== 2'b00)
      fail($sformatf("res_valid %b %0d cycles into a core reset", res_valid, cycle - core_reset_start));
    if (reset_release >= 0 && (!core_in_reset || cycle - core_reset_start <= RESET_SETTLE)) begin
      for (int k = 0; k < 2; k++) begin
        if (res_valid[k] === 1'b1) take_result(res_data[RES_W*k +: RES_W]);
        else if (res_valid[k] !== 1'b0 && cycle > reset_release + 2 && reset_release > 0)
          fail($sformatf("res_valid[%0d] is %b", k, res_valid[k]));
      end
    end

    // crossing start: open its entry and plan the next crossing
    if (cycle % XING_CYCLES == 0) begin
      int ent = crossing % ENTRIES;
      if (ent_open[ent]) judge(ent);
      ent_open[ent] = 1;
      ent_crossing[ent] = crossing;
      ent_ro[ent] = ro;
      ent_judge[ent] = XING_CYCLES * crossing + ro + 24 + LATENCY_MAX + 30;
      ent_full[ent] = plan_full[ent];
      plan_full[ent] = 0;
      ent_sharp[ent] = plan_sharp[ent];
      plan_sharp[ent] = 0;
      ent_role[ent] = plan_role[ent];
      plan_role[ent] = -1;
      ent_rec_count[ent] = 0;
      ent_beat_count[ent] = 0;
      for (int n = 0; n < 64; n++) ent_res_count[ent][n] = 0;
      if (traffic) plan_crossing(crossing + 1);
    end
    for (int ent = 0; ent < ENTRIES; ent++)
      if (ent_open[ent] && ent_judge[ent] == cycle) judge(ent);

    // track bus
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [REC_W-1:0] word = rec_ring[cycle % RING][lane];
      if (!word[REC_VALID]) word = {$urandom, $urandom} & ~64'h1;
      else if (lane != 0 && $urandom_range(3) == 0) word[REC_XING_LSB +: XING_W] = XING_W'($urandom);
      if (word[REC_VALID] && cycle < fresh_until && word[REC_SECTOR_LSB +: SECTOR_W] == SECTOR_W'(knob_sector))
        word[REC_TADDR_LSB +: TADDR_W] = TADDR_W'(fresh_addr);
      if (lane == 0) word[REC_XING_LSB +: XING_W] = XING_W'(bus_crossing(crossing));
      trk_in[REC_W*lane +: REC_W] = word;
      if (word[REC_VALID]) begin
        int ent = crossing % ENTRIES;
        int i = ent_rec_count[ent];
        int addr = int'(word[REC_TADDR_LSB +: TADDR_W]);
        ent_rec_cycle[ent][i] = cycle;
        ent_rec_word[ent][i] = word;
        ent_rec_case[ent][i] = rec_case_ring[cycle % RING][lane];
        for (int h = 0; h < NUM_HYP; h++) ent_rec_tpl[ent][i][h] = tpl_model[h][addr];
        ent_rec_known[ent][i] = template_known(addr);
        ent_rec_count[ent] = i + 1;
      end
      rec_ring[cycle % RING][lane] = '0;
      rec_case_ring[cycle % RING][lane] = -1;
    end
    trk_in_last = trk_in;

    // window rows
    for (int s = 0; s < NUM_TILES; s++) begin
      win_valid[s] = beat_used[cycle % RING][s];
      win_data[BEAT_W*s +: BEAT_W] = beat_used[cycle % RING][s] ? beat_ring[cycle % RING][s]
                                                                  : {$urandom, $urandom};
      if (beat_used[cycle % RING][s] && cycle >= ro) begin
        int ent = ((cycle - ro) / XING_CYCLES) % ENTRIES;
        int i = ent_beat_count[ent];
        if (i < MAX_BEATS) begin
          ent_beat_cycle[ent][i] = cycle;
          ent_beat_stream[ent][i] = s;
          ent_beat_data[ent][i] = beat_ring[cycle % RING][s];
          ent_beat_count[ent] = i + 1;
        end
      end
      beat_used[cycle % RING][s] = 0;
    end
    drive_cycles++;
  endtask

  initial begin
    foreach (rec_ring[i, l]) begin
      rec_ring[i][l] = '0;
      rec_case_ring[i][l] = -1;
    end
    foreach (beat_used[i, s]) beat_used[i][s] = 0;
    foreach (ent_open[i]) begin
      ent_open[i] = 0;
      plan_full[i] = 0;
      plan_sharp[i] = 0;
      plan_role[i] = -1;
      ent_role[i] = -1;
    end
    forever begin
      @(negedge clk);
      core_cycle();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_crossing_start();
    do @(negedge clk); while (cycle % XING_CYCLES != 0);
  endtask

  // AXI4-LITE MASTER

  int axi_timeout = 3000;

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    int waited = 0;
    @(negedge axi_clk);
    s_axi_awaddr  = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    s_axi_wvalid  = 1'b1;
    resp = ABORTED;
    forever begin
      bit aw_now;
      bit w_now;
      bit b_now;
      logic [1:0] b_resp;
      #(axi_period_ns / 4.0);
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      w_now  = s_axi_wvalid && s_axi_wready === 1'b1;
      b_now  = s_axi_bvalid === 1'b1;
      b_resp = s_axi_bresp;
      if (b_now && !(aw_done && w_done) && axi_rst_n)
        fail($sformatf("write response before the write was taken (address %h)", addr));
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      if (aw_now) begin aw_done = 1; s_axi_awvalid = 1'b0; end
      if (w_now) begin w_done = 1; s_axi_wvalid = 1'b0; end
      if (b_now && aw_done && w_done) begin
        resp = b_resp;
        return;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("write to %h not answered", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done = 0;
    int waited = 0;
    @(negedge axi_clk);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    resp = ABORTED;
    data = '0;
    forever begin
      bit ar_now;
      bit r_now;
      logic [31:0] r_data;
      logic [1:0] r_resp;
      #(axi_period_ns / 4.0);
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      r_now  = s_axi_rvalid === 1'b1;
      r_data = s_axi_rdata;
      r_resp = s_axi_rresp;
      if (r_now && !ar_done && axi_rst_n)
        fail($sformatf("read data before the read was taken (address %h)", addr));
      @(negedge axi_clk);
      if (!axi_rst_n) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (ar_now) begin ar_done = 1; s_axi_arvalid = 1'b0; end
      if (r_now && ar_done) begin
        data = r_data;
        resp = r_resp;
        return;
      end
      if (++waited > axi_timeout) begin
        fail($sformatf("read of %h not answered", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== OKAY) fail($sformatf("write %h to %h answered %b", data, addr, resp));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, want));
  endtask

  task automatic ctrl_write(input logic [31:0] value);
    logic [1:0] resp;
    int e = ev_issue.size();
    ev_issue.push_back(cycle);
    ev_done.push_back(-1);
    ev_value.push_back(value);
    ev_reset.push_back(0);
    axi_write(REG_CTRL, value, 4'hF, resp);
    ev_done[e] = cycle;
    if (resp !== OKAY) fail($sformatf("CTRL write %h answered %b", value, resp));
    bench_ro = int'(value[12:8]);
  endtask

  function automatic logic [31:0] ctrl_value(bit enable, int sector, int ro);
    return (32'(ro) << 8) | (32'(sector) << 4) | 32'(enable);
  endfunction

  task automatic load_template(int hyp, int addr, logic [SRAM_W-1:0] word);
    for (int k = 0; k < 8; k++) write_reg(REG_STAGE + 8'(4 * k), word[32*k +: 32]);
    write_reg(REG_COMMIT, 32'(addr) | (32'(hyp) << 8));
    set_template(hyp, addr, word);
  endtask

  task automatic read_template(int hyp, int addr, int copy, output logic [SRAM_W-1:0] word);
    logic [31:0] data;
    write_reg(REG_COMMIT, 32'(addr) | (32'(hyp) << 8) | (32'h1 << 16) | (32'(copy) << 17));
    for (int k = 0; k < 8; k++) begin
      read_reg(REG_STAGE + 8'(4 * k), data);
      word[32*k +: 32] = data;
    end
  endtask

  task automatic load_pool(int count, int first);
    pool.delete();
    for (int a = first; a < first + count; a++) begin
      for (int h = 0; h < NUM_HYP; h++) load_template(h, a, random_template());
      pool.push_back(a);
    end
  endtask

  // RESETS

  task automatic core_reset(int length);
    int e = ev_issue.size();
    @(negedge clk);
    rst_n = 1'b0;
    core_in_reset = 1;
    core_reset_start = cycle;
    ev_issue.push_back(cycle);
    ev_done.push_back(-1);
    ev_value.push_back(32'h0);
    ev_reset.push_back(1);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    reset_release = cycle;
    forget_lost();
    ev_done[e] = cycle + RESET_SETTLE;
    bench_ro = 0;
    core_in_reset = 0;
    seen_results = 0;
    seen_lost = 0;
    counters_exact = 0;
  endtask

  task automatic axi_reset(int length);
    @(negedge axi_clk);
    axi_rst_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (length) begin
      @(negedge axi_clk);
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
          || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        if (length > 3) check_axi_quiet();
    end
    axi_rst_n = 1'b1;
  endtask

  int axi_reset_cycles = 0;
  always @(negedge axi_clk) axi_reset_cycles = axi_rst_n ? 0 : axi_reset_cycles + 1;

  function automatic void check_axi_quiet();
    if (axi_reset_cycles > 3 && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                                 s_axi_bresp, s_axi_rresp, s_axi_rdata} !== '0)
      fail("AXI outputs not zero during the AXI reset");
  endfunction

  // both resets from time zero, or together later
  task automatic both_resets(int core_length, int axi_length);
    fork
      core_reset(core_length);
      axi_reset(axi_length);
    join
  endtask

  // counters to zero in a quiet period, model with them
  task automatic restart_counters();
    for (int k = 0; k < 6; k++) write_reg(REG_CNT + 8'(4 * k), 32'h0);
    foreach (expect_count[k]) expect_count[k] = 0;
    seen_results = 0;
    seen_lost = 0;
    counters_exact = 1;
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    string names [6] = '{"CNT_RECORD_DROP", "CNT_ROW_WINDOW", "CNT_ROW_BAD", "CNT_ROW_DUP",
                         "CNT_TRACK_LOST", "CNT_RESULT"};
    for (int k = 0; k < 6; k++) begin
      int want = -1;
      read_reg(REG_CNT + 8'(4 * k), value);
      if (k == CNT_RESULT) want = seen_results;
      else if (k == CNT_TRACK_LOST) want = seen_lost;
      else if (counters_exact) want = expect_count[k];
      if (want > 65535) want = 65535;
      if (counters_exact && k >= CNT_TRACK_LOST && expect_count[k] != want)
        fail($sformatf("%s: %s model %0d, results seen %0d", what, names[k], expect_count[k], want));
      if (want >= 0 && value !== 32'(want))
        fail($sformatf("%s: %s reads %0d, expected %0d", what, names[k], value, want));
      $display("%s: %s = %0d", what, names[k], value);
    end
  endtask

  // COMMON SEQUENCES

  // ROW_OFFSET is changed with ENABLE at 0 only
  task automatic start_traffic(int sector, int ro);
    knob_sector = sector;
    if (bench_ro != ro) begin
      ctrl_write(ctrl_value(0, sector, ro));
      wait_cycles(2 * XING_CYCLES);
    end
    ctrl_write(ctrl_value(1, sector, ro));
    traffic = 1;
  endtask

  // stop planning and let every live crossing be judged
  task automatic drain();
    traffic = 0;
    wait_cycles(7 * XING_CYCLES);
  endtask

  task automatic change_offset(int sector, int ro);
    drain();
    ctrl_write(ctrl_value(0, sector, ro));
    wait_cycles(2 * XING_CYCLES);
    start_traffic(sector, ro);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_in_reset = 1;
    ev_issue.push_back(0);
    ev_done.push_back(-1);
    ev_value.push_back(32'h0);
    ev_reset.push_back(1);
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
    fork
      begin @(negedge clk); rst_n = 1'b1; reset_release = cycle; ev_done[0] = cycle + RESET_SETTLE; core_in_reset = 0; end
      begin @(negedge axi_clk); axi_rst_n = 1'b1; end
    join
    wait_cycles(8);
  endtask

  // WINDOW BUFFER COLLISIONS
  // Each register file model counts a read and a write of one entry on one
  // edge and prints a failure line. They are judged from the release of the
  // power-on reset, since random starts can enable both ports before it.
`ifdef FAKEREGFILE_64X64_CHECK
  int collisions_counted = 0;

  initial begin
    wait (reset_release >= 0);
    fakeregfile_64x64_check::judge = 1;
    if (fakeregfile_64x64_check::copies != NUM_TILES)
      fail($sformatf("collision check in %0d window buffers", fakeregfile_64x64_check::copies));
  end

  always @(negedge clk) begin
    if (fakeregfile_64x64_check::collisions != collisions_counted) begin
      errors += fakeregfile_64x64_check::collisions - collisions_counted;
      collisions_counted = fakeregfile_64x64_check::collisions;
    end
  end
`else
  initial fail("window buffer collision check not built (FAKEREGFILE_64X64_CHECK)");
`endif

  // template commits to addresses that no live track uses
  bit committing = 0;
  int commits_done = 0;

  // The staging word is rewritten every eighth commit only, so that COMMIT writes come some
  // 60 cycles apart; eight STAGE writes per commit would space them about 200 cycles apart.
  task automatic commit_loop();
    int queue [$];
    logic [SRAM_W-1:0] word;
    while (committing) begin
      if (queue.size() < 12) begin
        int a = pick_address();
        if (!tpl_blocked[a]) begin
          tpl_blocked[a] = 1;
          queue.push_back(a);
        end
      end
      if (queue.size() > 0 && tpl_last_use[queue[0]] + 3 * XING_CYCLES + LATENCY_MAX < cycle) begin
        int a = queue.pop_front();
        int hyp = $urandom_range(NUM_HYP - 1);
        if (commits_done % 8 == 0) begin
          word = random_template();
          for (int k = 0; k < 8; k++) write_reg(REG_STAGE + 8'(4 * k), word[32*k +: 32]);
        end
        write_reg(REG_COMMIT, 32'(a) | (32'(hyp) << 8));
        set_template(hyp, a, word);
        tpl_blocked[a] = 0;
        commits_done++;
      end else begin
        wait_cycles(4);
      end
    end
    foreach (queue[i]) tpl_blocked[queue[i]] = 0;
  endtask

  // TESTS

  task automatic test_workload();
    int start_cycle;
    load_pool(40, 16);
    restart_counters();
    start_traffic(5, 12);
    knob_tracks = 40;
    knob_others = 24;
    knob_mix_orders = 1;
    committing = 1;
    fork
      commit_loop();
    join_none
    start_cycle = cycle;
    wait_cycles(80 * XING_CYCLES);
    committing = 0;
    drain();
    wait_cycles(60);
    check_counters("workload");
    $display("workload: %0d crossings judged, %0d at full load, %0d template commits, %0d cycles",
             judged_crossings, full_crossings, commits_done, cycle - start_cycle);
    if (full_crossings < 60) fail($sformatf("only %0d full crossings", full_crossings));
    $display("FIGURE tracks_per_crossing %0d", min_full_results);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (min_full_results < MAX_TRACKS) fail($sformatf("%0d tracks a crossing", min_full_results));
    if (worst_latency > LATENCY_MAX) fail($sformatf("latency %0d cycles", worst_latency));
  endtask

  task automatic test_latency();
    int phase_worst [4];
    load_pool(8, 40);
    restart_counters();
    knob_tracks = 40;
    knob_others = 0;

    // buffered tracks last, all tiles together, records late; ROW_OFFSET 12
    start_traffic(3, 12);
    for (int mode = 1; mode <= 3; mode++) begin
      knob_row_mode = mode;
      knob_record_mode = mode % 2;
      wait_cycles(6 * XING_CYCLES);
    end
    knob_row_mode = 0;
    knob_record_mode = 1;
    wait_cycles(6 * XING_CYCLES);

    // rows a whole crossing behind the records, three crossings live
    phase_worst[0] = worst_latency;
    change_offset(3, 25);
    for (int mode = 0; mode <= 3; mode++) begin
      knob_row_mode = mode;
      knob_record_mode = (mode == 2) ? 1 : 0;
      knob_others = (mode == 2) ? 30 : 20;
      wait_cycles(6 * XING_CYCLES);
    end
    phase_worst[1] = worst_latency;

    // offsets above 25 act as 25
    change_offset(3, 31);
    knob_row_mode = 2;
    knob_others = 20;
    wait_cycles(6 * XING_CYCLES);

    // rows before records
    change_offset(3, 0);
    knob_mix_orders = 1;
    wait_cycles(10 * XING_CYCLES);
    drain();
    check_counters("latency");
    $display("latency: worst %0d cycles over %0d crossings (ROW_OFFSET 12: %0d, 25: %0d)",
             worst_latency, certain_crossings, phase_worst[0], phase_worst[1]);
  endtask

  task automatic test_errors();
    load_pool(8, 60);
    restart_counters();
    knob_tracks = 38;
    knob_others = 10;
    knob_errors = 4;
    knob_extra_records = 6;
    start_traffic(9, 14);
    wait_cycles(36 * XING_CYCLES);

    // again with three crossings live
    change_offset(9, 25);
    knob_errors = 4;
    wait_cycles(20 * XING_CYCLES);

    // clean crossings after the errors
    knob_errors = 0;
    knob_extra_records = 0;
    knob_tracks = 40;
    wait_cycles(10 * XING_CYCLES);
    drain();
    check_counters("errors");
    if (expect_count[CNT_ROW_WINDOW] == 0 || expect_count[CNT_ROW_BAD] == 0 || expect_count[CNT_ROW_DUP] == 0
        || expect_count[CNT_TRACK_LOST] == 0 || expect_count[CNT_RECORD_DROP] == 0)
      fail("an error kind was never provoked");
    $display("errors: worst latency %0d cycles", worst_latency);
  endtask

  task automatic test_select();
    int sector = 5;
    load_pool(8, 80);
    knob_tracks = 40;
    knob_others = 40;
    knob_other_sector = 10;
    knob_mix_orders = 1;
    start_traffic(sector, 10);
    wait_cycles(3 * XING_CYCLES);

    // CTRL written in every cycle of a record burst
    for (int k = 0; k < 34; k++) begin
      wait_crossing_start();
      wait_cycles(k);
      sector = (sector == 5) ? 10 : 5;
      ctrl_write(ctrl_value(1, sector, 10));
      wait_cycles(3 * XING_CYCLES);
    end

    // core reset released in every cycle of a record burst
    for (int k = 0; k < 27; k++) begin
      wait_crossing_start();
      wait_cycles(k + 4);
      core_reset(CORE_RESET_CYCLES + 5);
      ctrl_write(ctrl_value(0, sector, 10));
      ctrl_write(ctrl_value(1, sector, 10));
      wait_cycles(3 * XING_CYCLES);
    end
    drain();
    check_counters("select");
    $display("select: %0d crossings judged, %0d certain, %0d results", judged_crossings, certain_crossings,
             kept_results);
  endtask

  // AXI reset while a commit waits for an SRAM cycle
  // In the crossing after one without rows both fetch sets start with a burst of some 20
  // fetches, and a commit issued at its start waits that long. The AXI reset is asserted for
  // its minimum length in every cycle from the commit's presentation to its answer. The
  // transfer presented in the first cycle after the reset is a CTRL write, a template
  // read-back or a CTRL read in turn, and every transfer after the reset must be carried out.
  // A commit taken by the core before the reset writes both copies, so the copies agree and
  // hold the old or the new word.
  task automatic commit_meets_axi_reset();
    localparam int ADDR = 210;               // rewritten in every trial
    localparam int REF_ADDR = 211;           // read back first after the reset
    localparam int RO = 0;
    logic [31:0] data;
    logic [1:0] resp;
    logic [SRAM_W-1:0] word;
    logic [SRAM_W-1:0] back [2];
    string first_names [3] = '{"CTRL write", "template read-back", "CTRL read"};
    int sector = 7;
    int idle_latency;
    int busy_latency = 0;
    int phase = 0;
    int last_delay;
    int trials = 0;
    int waiting [3] = '{0, 0, 0};            // trials whose commit was in flight at the reset
    string lost [3] = '{"", "", ""};         // delays with wrong data after the reset

    // answer time without traffic
    drain();
    for (int h = 0; h < NUM_HYP; h++) load_template(h, REF_ADDR, random_template());
    word = random_template();
    for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), word[32*j +: 32]);
    idle_latency = cycle;
    write_reg(REG_COMMIT, 32'(ADDR));
    idle_latency = cycle - idle_latency;
    set_template(0, ADDR, word);
    for (int h = 1; h < NUM_HYP; h++) load_template(h, ADDR, random_template());

    // full load, every tile without rows in every third crossing
    knob_tracks = 40;
    knob_others = 20;
    knob_mix_orders = 0;
    knob_record_mode = 2;
    knob_row_mode = 4;
    knob_half_lost = 3;
    knob_lost_streams = NUM_TILES;
    ctrl_write(ctrl_value(0, sector, RO));
    wait_cycles(2 * XING_CYCLES);
    start_traffic(sector, RO);
    wait_cycles(4 * XING_CYCLES);

    // issue cycle with the longest wait
    for (int k = 0; k < 6; k++) begin
      int issue;
      word = random_template();
      for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), word[32*j +: 32]);
      do wait_crossing_start(); while ((cycle / XING_CYCLES) % knob_half_lost != 1);
      wait_cycles(k);
      issue = cycle;
      write_reg(REG_COMMIT, 32'(ADDR));
      set_template(0, ADDR, word);
      if (cycle - issue > busy_latency) begin
        busy_latency = cycle - issue;
        phase = k;
      end
    end
    $display("resets: COMMIT answered after %0d cycles idle, %0d at full load when issued %0d cycles into the crossing after one without rows",
             idle_latency, busy_latency, phase);
    if (busy_latency < idle_latency + 10)
      fail($sformatf("COMMIT at full load answered after %0d cycles, idle after %0d: it never waited for SRAM cycles",
                     busy_latency, idle_latency));

    // AXI reset in every cycle of the commit, each first transfer
    last_delay = (busy_latency + 1) / 2 + 1;
    for (int delay = 1; delay <= last_delay; delay++)
      for (int first = 0; first < 3; first++) begin
        int hyp = (delay + first) % NUM_HYP;
        int ref_hyp = delay % NUM_HYP;
        logic [SRAM_W-1:0] old_word = tpl_model[hyp][ADDR];
        logic [1:0] commit_resp;
        string what;
        word = random_template();
        for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), word[32*j +: 32]);
        do wait_crossing_start(); while ((cycle / XING_CYCLES) % knob_half_lost != 1);
        wait_cycles(phase);
        fork
          axi_write(REG_COMMIT, 32'(ADDR) | (32'(hyp) << 8), 4'hF, commit_resp);
          begin
            repeat (delay) @(negedge axi_clk);
            axi_reset(AXI_RESET_CYCLES);
          end
        join
        trials++;
        what = $sformatf("AXI reset %0d cycles into a COMMIT, %s first", delay, first_names[first]);

        // first transfer after the reset
        if (first == 1) begin
          read_template(ref_hyp, REF_ADDR, delay % 2, back[0]);
          if (back[0] !== tpl_model[ref_hyp][REF_ADDR]) begin
            lost[first] = {lost[first], $sformatf(" %0d", delay)};
            fail($sformatf("%s: copy %0d at %0d reads %h, stored %h", what, delay % 2, REF_ADDR, back[0],
                           tpl_model[ref_hyp][REF_ADDR]));
          end
        end else if (first == 2) begin
          axi_read(REG_CTRL, data, resp);
          if (resp !== OKAY || data !== ctrl_value(1, sector, RO)) begin
            lost[first] = {lost[first], $sformatf(" %0d", delay)};
            fail($sformatf("%s: CTRL reads %h, %b, holds %h", what, data, resp, ctrl_value(1, sector, RO)));
          end
        end
        sector = (sector == 7) ? 8 : 7;
        knob_sector = sector;
        ctrl_write(ctrl_value(1, sector, RO));
        axi_read(REG_CTRL, data, resp);
        if (resp !== OKAY || data !== ctrl_value(1, sector, RO)) begin
          if (first == 0) lost[first] = {lost[first], $sformatf(" %0d", delay)};
          fail($sformatf("%s: CTRL reads %h, %b after writing %h", what, data, resp, ctrl_value(1, sector, RO)));

          // Written again so that the next trials keep their tracks and the load.
          ctrl_write(ctrl_value(1, sector, RO));
        end

        // the commit
        for (int copy = 0; copy < 2; copy++) read_template(hyp, ADDR, copy, back[copy]);
        if (back[0] !== back[1] || (back[0] !== old_word && back[0] !== word))
          fail($sformatf("%s: copies %h and %h, old word %h, new word %h", what, back[0], back[1], old_word, word));
        if (commit_resp !== ABORTED && (commit_resp !== OKAY || back[0] !== word))
          fail($sformatf("%s: COMMIT answered %b before the reset, copy 0 reads %h, written %h", what, commit_resp,
                         back[0], word));
        if (commit_resp === ABORTED && back[0] === word) waiting[first]++;
        set_template(hyp, ADDR, back[0]);
      end
    $display("resets: %0d AXI resets 1 to %0d cycles into a COMMIT at full load; the commit in flight at %0d, %0d and %0d of them with a CTRL write, a read-back and a CTRL read first",
             trials, last_delay, waiting[0], waiting[1], waiting[2]);
    foreach (waiting[k]) begin
      if (lost[k] != "") $display("resets: %s first, wrong data after the AXI reset at delays%s", first_names[k], lost[k]);
      if (waiting[k] == 0) fail($sformatf("no AXI reset met a COMMIT in flight with a %s first", first_names[k]));
    end

    // traffic as before
    knob_record_mode = 0;
    knob_row_mode = 0;
    knob_half_lost = 0;
    knob_lost_streams = NUM_TILES / 2;
    knob_mix_orders = 1;
    knob_sector = 7;
    change_offset(7, 20);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    logic [SRAM_W-1:0] copy0;
    logic [SRAM_W-1:0] copy1;
    logic [SRAM_W-1:0] old_word;
    logic [SRAM_W-1:0] new_word;

    load_pool(8, 100);
    knob_tracks = 40;
    knob_others = 20;
    knob_mix_orders = 1;
    start_traffic(7, 20);
    wait_cycles(5 * XING_CYCLES + $urandom_range(24));

    // core reset alone at its minimum, an access in the first cycle after
    core_reset(CORE_RESET_CYCLES);
    axi_read(REG_CTRL, data, resp);
    if (resp !== OKAY || data !== 32'h0) fail($sformatf("CTRL after core reset: %h, %b", data, resp));
    start_traffic(7, 20);
    wait_cycles(5 * XING_CYCLES);

    // core reset in every cycle of a write and of a read
    for (int k = 0; k < 24; k++) begin
      logic [31:0] value = $urandom;
      fork
        axi_write(REG_STAGE + 8'h4, value, 4'hF, resp);
        begin wait_cycles(k); core_reset(CORE_RESET_CYCLES); end
      join
      if (resp !== OKAY && resp !== SLVERR) fail($sformatf("write cut by core reset answered %b", resp));
      expect_reg(REG_STAGE + 8'h4, 32'h0, "staging word after core reset");
      write_reg(REG_STAGE + 8'h8, value);
      fork
        axi_read(REG_STAGE + 8'h8, data, resp);
        begin wait_cycles(k); core_reset(CORE_RESET_CYCLES); end
      join
      if (!(resp === OKAY && data === value) && !(resp === SLVERR && data === 32'h0))
        fail($sformatf("read cut by core reset (delay %0d): %h, %b", k, data, resp));
    end

    // core reset during a commit: the address is written again before use
    for (int k = 0; k < 30; k += 3) begin
      for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), $urandom);
      fork
        axi_write(REG_COMMIT, 32'd200, 4'hF, resp);
        begin wait_cycles(k); core_reset(CORE_RESET_CYCLES); end
      join
      if (resp !== OKAY && resp !== SLVERR) fail($sformatf("commit cut by core reset answered %b", resp));
    end

    // AXI reset alone in mid-traffic, an access in the first cycle after
    start_traffic(7, 20);
    wait_cycles(4 * XING_CYCLES);
    fork
      axi_read(REG_STATUS, data, resp);
      begin wait_cycles($urandom_range(3)); axi_reset(AXI_RESET_CYCLES); end
    join
    axi_read(REG_CTRL, data, resp);
    if (resp !== OKAY || data !== ctrl_value(1, 7, 20))
      fail($sformatf("CTRL after AXI reset: %h, %b", data, resp));
    wait_cycles(3 * XING_CYCLES);

    // AXI reset between the two copies' writes of a commit, at full load
    read_template(0, 201, 0, old_word);
    load_template(0, 201, old_word);
    for (int d = 0; d < 16; d++) begin
      new_word = random_template();
      for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), new_word[32*j +: 32]);
      fork
        axi_write(REG_COMMIT, 32'd201, 4'hF, resp);
        begin
          repeat (d) @(negedge axi_clk);
          axi_reset(AXI_RESET_CYCLES);
        end
      join
      read_template(0, 201, 0, copy0);
      read_template(0, 201, 1, copy1);
      if (copy0 !== copy1 || (copy0 !== old_word && copy0 !== new_word))
        fail($sformatf("commit cut by AXI reset after %0d cycles: copies %h and %h", d, copy0, copy1));
      old_word = copy0;
    end
    set_template(0, 201, old_word);

    // AXI reset while a commit waits at full load, an access in the first cycle after
    commit_meets_axi_reset();

    // both resets together at their minimum, an access in the first cycle after
    both_resets(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    axi_read(REG_STAGE, data, resp);
    if (resp !== OKAY || data !== 32'h0) fail($sformatf("STAGE0 after both resets: %h, %b", data, resp));

    // core reset ending after the AXI reset, and the reverse
    fork
      core_reset(CORE_RESET_CYCLES + 9);
      axi_reset(AXI_RESET_CYCLES);
    join
    axi_write(REG_STAGE + 8'hC, 32'h5a5a_0ff0, 4'hF, resp);
    if (resp !== OKAY) fail($sformatf("write after both resets answered %b", resp));
    fork
      core_reset(CORE_RESET_CYCLES);
      axi_reset(AXI_RESET_CYCLES + 7);
    join
    axi_read(REG_STAGE + 8'hC, data, resp);
    if (resp !== OKAY || data !== 32'h0) fail($sformatf("STAGE3 after both resets: %h, %b", data, resp));

    // reset between two closes
    // The empty kept crossing A takes record bank 0, and the core is reset after A's close
    // reaches the tiles and before the next close. Crossing B is kept before any close follows
    // the reset, so it takes bank 0 while the bank's tag still names A. B's tracks are fitted.
    drain();
    for (int k = 0; k < 4; k++) begin
      int ro = 4 + 5 * k;
      int start_a;
      int start_b;
      core_reset(CORE_RESET_CYCLES);
      ctrl_write(ctrl_value(1, 7, ro));
      wait_crossing_start();
      start_a = cycle;
      wait_cycles(ro + 36);
      core_reset(start_a + 3 * XING_CYCLES - 3 - cycle - 1);

      // B is planned at the next start, before the write returns
      bench_ro = ro;
      traffic = 1;
      ctrl_write(ctrl_value(1, 7, ro));
      start_b = start_a + 4 * XING_CYCLES;
      if (cycle + 2 >= start_b)
        fail($sformatf("CTRL write after a reset done in cycle %0d, crossing B starts in %0d", cycle, start_b));
      traffic = 0;
      wait_cycles(7 * XING_CYCLES);
    end

    // stale bank tags
    // Crossings X to X+3 take the four record banks after a core reset, and selection stops.
    // After a second reset selection resumes at crossing K = X+34, and K+j is the first
    // crossing with tracks. The close of K+j-2, unkept or without tracks, names the old tag of
    // bank j and marks all its slots, and K+j takes bank j after that. The allocation clears
    // the marks, so the tracks of K+j are fitted. ROW_OFFSET 12 keeps every close away from an
    // allocation's cycle.
    for (int j = 0; j < 4; j++) begin
      int start_k;
      core_reset(CORE_RESET_CYCLES);
      ctrl_write(ctrl_value(1, 7, 12));
      wait_crossing_start();
      start_k = cycle + 34 * XING_CYCLES;
      wait_cycles(3 * XING_CYCLES + 2);
      ctrl_write(ctrl_value(0, 7, 12));
      wait_cycles(start_k - 3 * XING_CYCLES - cycle);
      core_reset(CORE_RESET_CYCLES);
      wait_cycles(start_k - XING_CYCLES - 5 - cycle);
      bench_ro = 12;
      knob_tracks = (j == 0) ? MAX_TRACKS : 0;
      traffic = 1;
      wait_cycles(7);
      ctrl_write(ctrl_value(1, 7, 12));
      if (cycle + 2 >= start_k)
        fail($sformatf("CTRL write done in cycle %0d, crossing K starts in %0d", cycle, start_k));
      for (int i = 1; i <= j; i++) begin
        wait_cycles(start_k + (i - 1) * XING_CYCLES - 5 - cycle);
        if (i == j) knob_tracks = MAX_TRACKS;
      end
      wait_cycles(4 * XING_CYCLES);
      drain();
    end
    knob_tracks = MAX_TRACKS;

    // long reset
    // The core is reset midway between the closes of crossings P-1 and P and held for 30
    // crossings. After it the first crossing kept, B = P+31, has the low bits of P-1, the
    // last close before the reset, and takes its record bank before the first close after
    // the reset. B's tracks are fitted. The CTRL write after the reset lands some 12 cycles
    // into crossing B-1, so ROW_OFFSET stays below that and the window of B-1 is not cut
    // short by the write.
    for (int k = 0; k < 3; k++) begin
      int ro = 3 + 3 * k;
      int start_b;
      core_reset(CORE_RESET_CYCLES);
      bench_ro = ro;
      ctrl_write(ctrl_value(0, 7, ro));
      wait_crossing_start();
      wait_cycles(ro + 12);
      start_b = cycle - ro - 12 + 31 * XING_CYCLES;
      core_reset(start_b - XING_CYCLES - 3 - cycle - 1);
      bench_ro = ro;
      traffic = 1;
      ctrl_write(ctrl_value(1, 7, ro));
      if (cycle + 2 >= start_b)
        fail($sformatf("CTRL write after a long reset done in cycle %0d, crossing B starts in %0d", cycle, start_b));
      wait_cycles(start_b + 2 - cycle);
      traffic = 0;
      wait_cycles(7 * XING_CYCLES);
    end

    // traffic again, exact
    wait_cycles(2 * XING_CYCLES);
    restart_counters();
    start_traffic(7, 20);
    wait_cycles(8 * XING_CYCLES);
    drain();
    check_counters("resets");
    $display("resets: %0d crossings judged, %0d certain, last core reset released at %0d",
             judged_crossings, certain_crossings, reset_release);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [SRAM_W-1:0] word;
    logic [SRAM_W-1:0] back;
    int first_crossing;
    int last_crossing;
    int rows_sent;

    // reset values
    expect_reg(REG_CTRL, 32'h0, "CTRL reset value");
    expect_reg(REG_COMMIT, 32'h0, "COMMIT reset value");
    for (int k = 0; k < 8; k++) expect_reg(REG_STAGE + 8'(4 * k), 32'h0, "STAGE reset value");
    for (int k = 0; k < 6; k++) expect_reg(REG_CNT + 8'(4 * k), 32'h0, "counter reset value");
    first_crossing = cycle / XING_CYCLES;
    read_reg(REG_STATUS, data);
    last_crossing = cycle / XING_CYCLES;
    if (data[0] !== 1'b0 || data[31:6] !== '0
        || (data[5:1] !== 5'(first_crossing) && data[5:1] !== 5'(last_crossing) && data[5:1] !== 5'(first_crossing - 1)))
      fail($sformatf("STATUS after reset: %h, crossings %0d to %0d", data, first_crossing, last_crossing));

    // unmapped, unaligned and partial writes
    for (int a = 0; a < 256; a += 4) begin
      bit mapped = a == 0 || a == 4 || a == 8 || (a >= 'h20 && a < 'h58);
      if (mapped) continue;
      axi_read(8'(a), data, resp);
      if (resp !== SLVERR || data !== 32'h0) fail($sformatf("read of unmapped %h: %h, %b", a, data, resp));
      axi_write(8'(a), 32'hffff_ffff, 4'hF, resp);
      if (resp !== SLVERR) fail($sformatf("write to unmapped %h answered %b", a, resp));
    end
    for (int k = 0; k < 8; k++) begin
      logic [7:0] addr = 8'(32 + 4 * k) | 8'(1 + k % 3);
      axi_write(addr, 32'hdead_beef, 4'hF, resp);
      if (resp !== SLVERR) fail($sformatf("unaligned write %h answered %b", addr, resp));
      axi_read(addr, data, resp);
      if (resp !== SLVERR || data !== 32'h0) fail($sformatf("unaligned read %h: %h, %b", addr, data, resp));
      axi_write(REG_STAGE + 8'(4 * k), 32'h1234_5678, 4'(1 << (k % 4)) | 4'(k & 4), resp);
      if (resp !== SLVERR) fail($sformatf("partial write to STAGE%0d answered %b", k, resp));
    end
    axi_write(REG_CTRL, 32'h1ff1, 4'h7, resp);
    if (resp !== SLVERR) fail("partial write to CTRL not refused");
    axi_write(REG_CTRL + 8'h2, 32'h1ff1, 4'hF, resp);
    if (resp !== SLVERR) fail("unaligned write to CTRL not refused");
    for (int k = 0; k < 8; k++) expect_reg(REG_STAGE + 8'(4 * k), 32'h0, "STAGE after refused writes");
    expect_reg(REG_CTRL, 32'h0, "CTRL after refused writes");

    // access rules
    write_reg(REG_CTRL, 32'hffff_fff0);
    expect_reg(REG_CTRL, 32'h0000_1ff0, "CTRL fields");
    write_reg(REG_CTRL, 32'h0);
    for (int k = 0; k < 8; k++) write_reg(REG_STAGE + 8'(4 * k), 32'h0101_0101 * (k + 1) ^ 32'hf0f0_f0f0);
    for (int k = 0; k < 8; k++)
      expect_reg(REG_STAGE + 8'(4 * k), 32'h0101_0101 * (k + 1) ^ 32'hf0f0_f0f0, "STAGE read back");
    write_reg(REG_STATUS, 32'hffff_ffff);
    read_reg(REG_STATUS, data);
    if (data[0] !== 1'b0) fail("STATUS written");

    // commit and read back both copies, all bits of the word
    word = random_template();
    word[SRAM_W-1:TPL_W] = 24'ha5c3_96;
    load_template(1, 255, word);
    expect_reg(REG_COMMIT, 32'h0000_01ff, "COMMIT after a commit");
    read_template(1, 255, 0, back);
    if (back !== word) fail($sformatf("copy 0: %h, written %h", back, word));
    read_template(1, 255, 1, back);
    if (back !== word) fail($sformatf("copy 1: %h, written %h", back, word));
    expect_reg(REG_COMMIT, 32'h0003_01ff, "COMMIT after a read-back");
    load_template(0, 255, ~word);
    write_reg(REG_COMMIT, 32'hffff_fcff);                 // read of copy 1, HYP 0
    expect_reg(REG_COMMIT, 32'h0003_00ff, "COMMIT fields");
    for (int k = 0; k < 8; k++) expect_reg(REG_STAGE + 8'(4 * k), ~word[32*k +: 32], "read-back of HYP 0");

    // HYP at or above NUM_HYP
    for (int hyp = NUM_HYP; hyp < 4; hyp++)
      for (int read = 0; read < 2; read++) begin
        axi_write(REG_COMMIT, 32'hee | (32'(hyp) << 8) | (32'(read) << 16), 4'hF, resp);
        if (resp !== SLVERR) fail($sformatf("COMMIT with HYP %0d answered %b", hyp, resp));
        expect_reg(REG_COMMIT, 32'h0003_00ff, "COMMIT after a refused one");
        for (int k = 0; k < 8; k++)
          expect_reg(REG_STAGE + 8'(4 * k), ~word[32*k +: 32], "staging word after a refused COMMIT");
      end
    read_template(1, 255, 0, back);
    if (back !== word) fail("template changed by a refused COMMIT");

    // a write and a read presented together: the write goes first
    for (int k = 0; k < 6; k++) begin
      logic [7:0] addr = (k < 4) ? REG_STAGE + 8'(4 * k) : REG_CTRL;
      logic [31:0] value = (k < 4) ? $urandom : 32'(k) << 4;
      logic [1:0] write_resp;
      fork
        axi_write(addr, value, 4'hF, write_resp);
        axi_read(addr, data, resp);
      join
      if (write_resp !== OKAY || resp !== OKAY || data !== value)
        fail($sformatf("write and read of %h together: read %h, wrote %h", addr, data, value));
    end
    write_reg(REG_CTRL, 32'h0);

    // several events of one counter in one cycle, and saturation
    knob_tracks = 40;
    knob_others = 0;
    knob_sector = 2;
    load_pool(4, 120);
    ctrl_write(ctrl_value(0, 2, 12));
    restart_counters();
    wait_crossing_start();
    traffic = 1;
    wait_cycles(4 * XING_CYCLES);
    traffic = 0;
    wait_cycles(6 * XING_CYCLES);
    rows_sent = expect_count[CNT_ROW_WINDOW];
    check_counters("counters, ENABLE 0");
    if (rows_sent < 400) fail($sformatf("only %0d rows outside windows", rows_sent));

    // a clear meeting events: the count after the clear lies between the bounds
    start_traffic(2, 5);
    wait_cycles(4 * XING_CYCLES);
    for (int k = 0; k < 8; k++) begin
      int clear_issue = seen_results;
      int clear_done;
      int low;
      int high;
      write_reg(REG_CNT + 8'h14, 32'h0);
      clear_done = seen_results;
      wait_cycles($urandom_range(40));
      low = seen_results - clear_done;
      read_reg(REG_CNT + 8'h14, data);
      high = seen_results - clear_issue;
      if (int'(data) < low - 2 || int'(data) > high + 2)
        fail($sformatf("CNT_RESULT cleared under traffic reads %0d, bounds %0d to %0d", data, low, high));
    end
    drain();
    counters_exact = 0;

    // saturation under eight events a cycle
    write_reg(REG_CTRL, 32'h0);
    ev_issue.push_back(cycle);
    ev_done.push_back(cycle);
    ev_value.push_back(32'h0);
    ev_reset.push_back(0);
    wait_cycles(3 * XING_CYCLES);
    write_reg(REG_CNT + 8'h4, 32'h0);
    knob_tracks = 40;
    traffic = 1;
    wait_cycles(8300);
    traffic = 0;
    wait_cycles(6 * XING_CYCLES);
    expect_reg(REG_CNT + 8'h4, 32'h0000_ffff, "CNT_ROW_WINDOW saturated");
    write_reg(REG_CNT + 8'h4, 32'h0);
    expect_reg(REG_CNT + 8'h4, 32'h0, "CNT_ROW_WINDOW cleared");
  endtask

  task automatic read_vectors();
    int file = $fopen("tests/cases/fit_vectors.txt", "r");
    string line;
    if (file == 0) begin
      fail("cannot open tests/cases/fit_vectors.txt");
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if (line.substr(0, 0) == "T") begin
        int hyp;
        int addr;
        logic [SRAM_W-1:0] word;
        if ($sscanf(line, "T %d %h %h", hyp, addr, word) != 3) fail({"bad line: ", line});
        else load_template(hyp, addr, word);
      end else if (line.substr(0, 0) == "C") begin
        int addr;
        logic [11:0] track_id;
        logic [49:0] rows [NUM_ROWS];
        logic [RES_W-1:0] expect_value;
        if ($sscanf(line, "C %h %h %h %h %h %h %h %h", addr, track_id, rows[0], rows[1], rows[2], rows[3],
                    rows[4], expect_value) != 8)
          fail({"bad line: ", line});
        else if (num_cases < MAX_CASES) begin
          case_addr[num_cases] = addr;
          case_id[num_cases] = track_id;
          for (int r = 0; r < NUM_ROWS; r++) case_rows[num_cases][50*r +: 50] = rows[r];
          case_expect[num_cases] = expect_value;
          num_cases++;
        end
      end
    end
    $fclose(file);
  endtask

  task automatic test_vectors();
    read_vectors();
    $display("fit vectors: %0d cases", num_cases);
    if (num_cases < 100) fail("too few fit vectors");
    pool.delete();
    pool.push_back(0);
    restart_counters();
    knob_vectors = 1;
    knob_others = 12;
    knob_mix_orders = 1;
    start_traffic(11, 7);
    while (next_case < num_cases) wait_cycles(XING_CYCLES);
    drain();
    check_counters("fit vectors");
    if (seen_results != num_cases) fail($sformatf("%0d results for %0d cases", seen_results, num_cases));
    for (int t = 0; t < NUM_TILES; t++) begin
      $display("fit vectors: tile %0d checked %0d cases", t, vector_tiles[t]);
      if (vector_tiles[t] < num_cases / NUM_TILES - NUM_SLOTS) fail($sformatf("tile %0d took %0d cases", t, vector_tiles[t]));
    end
  endtask

  // Crossings kept one in two: the first kept one follows one whose late rows run into it,
  // and selection ends before the next start while its slots 3 and 4 still wait for templates.
  task automatic test_enable();
    int sector = 6;
    int offsets [4] = '{4, 12, 25, 19};
    int latest = 0;
    load_pool(8, 140);
    knob_tracks = 40;
    knob_others = 12;
    knob_other_sector = 9;
    knob_other_sector2 = 3;
    knob_record_mode = 2;
    knob_row_mode = 2;
    knob_sector = sector;
    foreach (offsets[i]) begin
      ctrl_write(ctrl_value(0, sector, offsets[i]));
      wait_cycles(2 * XING_CYCLES);
      if (i == 0) restart_counters();
      traffic = 1;
      for (int k = 0; k < 6; k++) begin
        wait_crossing_start();
        wait_cycles(SELECT_SLACK + k);
        ctrl_write(ctrl_value(1, sector, offsets[i]));
        wait_crossing_start();
        wait_cycles(2 * SELECT_SLACK + MAX_TRACKS / NUM_LANES);
        // ENABLE off, or a sector without records
        ctrl_write((k % 3 == 2) ? ctrl_value(1, 7, offsets[i]) : ctrl_value(0, sector, offsets[i]));
        if (cycle % XING_CYCLES > latest) latest = cycle % XING_CYCLES;
      end
      drain();
    end
    check_counters("enable");
    $display("enable: %0d crossings judged, %0d certain, CTRL writes done by cycle %0d of a crossing",
             judged_crossings, certain_crossings, latest);
    if (certain_crossings < 50) fail($sformatf("only %0d crossings certain", certain_crossings));
    if (expect_count[CNT_ROW_WINDOW] < 500) fail("too few rows outside kept windows");

    // pause at ROW_OFFSET 24
    // Crossings X to X+3 take the four record banks after a core reset, and selection pauses
    // until crossing X+34. At this offset the close of a crossing reaches the record stores
    // in the cycle in which the crossing two later takes its bank, so the close of the unkept
    // X+32 meets X+34 taking bank 0, whose old tag still names X. Every track of X+34 and
    // later is fitted.
    begin
      int start_x;
      knob_record_mode = 0;
      knob_row_mode = 0;
      core_reset(CORE_RESET_CYCLES);
      ctrl_write(ctrl_value(1, sector, 24));
      wait_crossing_start();
      start_x = cycle;
      wait_cycles(3 * XING_CYCLES + 2);
      ctrl_write(ctrl_value(0, sector, 24));
      wait_cycles(start_x + 33 * XING_CYCLES - 5 - cycle);
      traffic = 1;
      wait_cycles(7);
      ctrl_write(ctrl_value(1, sector, 24));
      if (cycle + 2 >= start_x + 34 * XING_CYCLES)
        fail($sformatf("CTRL write done in cycle %0d, crossing X+34 starts in %0d", cycle, start_x + 34 * XING_CYCLES));
      wait_cycles(3 * XING_CYCLES);
      drain();
    end
  endtask

  task automatic test_order();
    load_pool(8, 160);
    restart_counters();
    knob_others = 8;

    // three tracks a tile, the last slot's rows in the window's last five cycles on every stream
    knob_tracks = 3 * NUM_TILES;
    knob_record_mode = 2;
    knob_row_mode = 4;
    start_traffic(4, 12);
    wait_cycles(12 * XING_CYCLES);
    knob_tracks = 2 * NUM_TILES;
    wait_cycles(6 * XING_CYCLES);

    // rows before the records: each tile's results in slot order
    change_offset(4, 0);
    knob_tracks = 3 * NUM_TILES;
    knob_record_mode = 1;
    knob_row_mode = 5;
    wait_cycles(12 * XING_CYCLES);

    // lost tracks among ready ones, several a tile
    change_offset(4, 14);
    knob_tracks = 40;
    knob_record_mode = 0;
    knob_row_mode = 0;
    knob_lost_share = 40;
    wait_cycles(40 * XING_CYCLES);

    // a lost track found while four fits of its tile wait
    // Records come late, every tile loses slot 3 of the even crossings and slots 3 and 4 of
    // the odd ones, and rows come slot after slot. At a close a tile then finds its lost track
    // with four fits started and not yet sent, and the lost result must follow them. Which
    // tiles get there depends on the traffic before, so two pairs of row orders are run.
    change_offset(4, 14);
    knob_lost_share = 0;
    knob_record_mode = 1;
    knob_lost_slots = '{5'b01000, 5'b11000};
    knob_row_modes = '{3, 2};
    wait_cycles(30 * XING_CYCLES);
    knob_lost_slots = '{5'b11000, 5'b11000};
    knob_row_modes = '{4, 2};
    wait_cycles(30 * XING_CYCLES);
    drain();
    knob_lost_slots = '{0, 0};
    knob_row_modes = '{-1, -1};
    check_counters("order");
    $display("order: %0d crossings with eight tiles finishing together, %0d tiles in slot order, %0d lost",
             sharp_crossings, ordered_tiles, expect_count[CNT_TRACK_LOST]);
    if (sharp_crossings < 12) fail($sformatf("only %0d crossings with eight tiles finishing together", sharp_crossings));
    if (ordered_tiles < 60) fail($sformatf("only %0d tiles with all rows in early", ordered_tiles));
  endtask

  // A template entry that frees and is loaded again holds a younger track than the entries
  // beside it. Every third crossing sends its rows in row mode 6, so that on every tile slot 3
  // is loaded into the entry of slot 0 while slot 1 waits, and both become ready in one cycle.
  // Slot 1 has to leave first. Two crossings without tracks of their own follow each one: with
  // only one, slot 4 still holds the first entry when the next slot 0 is fetched, and the
  // reloaded entry is then the second, whose index order happens to match the age order.
  task automatic test_age();
    localparam int SPACING = 3;
    localparam int CROSSINGS = 12 * SPACING;
    int pairs_before;
    int close_before;
    load_pool(8, 190);
    restart_counters();
    knob_tracks = 40;
    knob_others = 8;
    knob_whole_tracks = 0;
    knob_half_lost = SPACING;
    knob_lost_streams = 0;
    knob_record_mode = 2;
    knob_row_mode = 6;
    knob_mix_orders = 0;
    knob_lost_share = 0;
    pairs_before = ordered_pairs;
    close_before = close_pairs;
    change_offset(6, 20);
    wait_cycles(CROSSINGS * XING_CYCLES);
    drain();
    knob_whole_tracks = -1;
    knob_half_lost = 0;
    knob_lost_streams = NUM_TILES / 2;
    knob_row_mode = 0;
    knob_record_mode = 0;
    check_counters("age");
    $display("age: %0d pairs of fits judged by the order their rows completed in, %0d within five cycles",
             ordered_pairs - pairs_before, close_pairs - close_before);
    if (close_pairs - close_before < (CROSSINGS / SPACING - 1) * 2 * NUM_TILES)
      fail($sformatf("only %0d pairs of fits completed within five cycles", close_pairs - close_before));
  endtask

  // COMMIT answered with both copies written: the tiles of the north set drop their tracks
  // at the close of every third crossing and fetch back to back, while the copies are read
  // right away and new tracks take the word.
  task automatic test_commit();
    localparam int TRIALS = 24;
    localparam int FIRST_ADDR = 200;
    localparam int RO = 0;
    logic [SRAM_W-1:0] word;
    logic [SRAM_W-1:0] back [2];
    load_pool(8, 180);
    for (int a = FIRST_ADDR; a < FIRST_ADDR + TRIALS; a++)
      for (int h = 0; h < NUM_HYP; h++) load_template(h, a, random_template());
    restart_counters();
    knob_tracks = 40;
    knob_whole_tracks = 4 * NUM_TILES;
    knob_others = 16;
    knob_half_lost = 3;
    start_traffic(12, RO);
    wait_cycles(3 * XING_CYCLES);
    for (int k = 0; k < TRIALS; k++) begin
      int addr = FIRST_ADDR + k;
      int hyp = k % NUM_HYP;
      int issue;
      word = random_template();
      for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), word[32*j +: 32]);
      do wait_crossing_start(); while ((cycle / XING_CYCLES) % knob_half_lost != 0);
      wait_cycles(RO + 16 + (k % 12));
      issue = cycle;
      write_reg(REG_COMMIT, 32'(addr) | (32'(hyp) << 8));
      set_template(hyp, addr, word);
      fresh_addr = addr;
      fresh_until = cycle + 16;
      for (int copy = 0; copy < 2; copy++) begin
        read_template(hyp, addr, copy, back[copy]);
        if (back[copy] !== word)
          fail($sformatf("COMMIT to %0d answered after %0d cycles, copy %0d reads %h, written %h",
                         addr, cycle - issue, copy, back[copy], word));
      end
    end
    drain();

    // read-back in the north set's close burst
    // With 40 tracks and rows slot after slot in the crossing after a lost one, the north set
    // fetches for about 20 cycles from the close, so a read-back issued then waits that long
    // for its SRAM cycle. STAGE holds another word beforehand, and its first read follows the
    // answer by about 20 cycles.
    knob_whole_tracks = -1;
    knob_record_mode = 2;
    knob_row_mode = 4;
    start_traffic(12, RO);
    wait_cycles(3 * XING_CYCLES);
    for (int k = 0; k < 12; k++) begin
      int addr = FIRST_ADDR + k;
      int hyp = k % NUM_HYP;
      int copy = k % 2;
      int issue;
      logic [SRAM_W-1:0] held = random_template();
      for (int j = 0; j < 8; j++) write_reg(REG_STAGE + 8'(4 * j), held[32*j +: 32]);
      do wait_crossing_start(); while ((cycle / XING_CYCLES) % knob_half_lost != 1);
      wait_cycles((k / 2) % 6);
      issue = cycle;
      read_template(hyp, addr, copy, back[copy]);
      if (back[copy] !== tpl_model[hyp][addr])
        fail($sformatf("read-back of copy %0d at %0d in the close burst (cycle %0d of the crossing) reads %h, stored %h",
                       copy, addr, issue % XING_CYCLES, back[copy], tpl_model[hyp][addr]));
    end
    drain();
    check_counters("commit");
  endtask

  // many lost tracks at full load: half the tiles' tracks in every other crossing, then a share
  // of all tracks in mixed orders, then late records and rows with half or all of the tiles lost
  task automatic test_lost();
    load_pool(8, 100);
    restart_counters();
    knob_tracks = 40;
    knob_others = 16;
    knob_half_lost = 2;
    start_traffic(13, 6);
    wait_cycles(24 * XING_CYCLES);
    change_offset(13, 14);
    knob_half_lost = 0;
    knob_lost_share = 40;
    knob_mix_orders = 1;
    wait_cycles(40 * XING_CYCLES);

    // records and rows late, half the tiles without rows in every other crossing
    // Slots 2 to 4 of a tile can still wait for templates at the close, so three records of
    // the tile are dropped and the third waits for a drop credit.
    change_offset(13, 0);
    knob_lost_share = 0;
    knob_mix_orders = 0;
    knob_half_lost = 2;
    knob_row_mode = 2;
    knob_record_mode = 1;
    wait_cycles(24 * XING_CYCLES);

    // the same with every tile's tracks lost in every other crossing
    knob_lost_streams = NUM_TILES;
    wait_cycles(24 * XING_CYCLES);

    // a lost crossing between a late and an early one, rows a whole crossing behind
    change_offset(13, 25);
    knob_half_lost = 0;
    knob_lost_streams = NUM_TILES / 2;
    knob_row_mode = 0;
    knob_record_mode = 0;
    knob_triplets = 1;
    clear_role_figures();
    wait_cycles(8 * 3 * XING_CYCLES);
    drain();
    report_triplets("a lost crossing between a late and an early one");

    // Rows as early as records, so that the lost crossing's records can still be fetched at
    // its close. The late crossing varies in tracks, order and end, and the lost one in its
    // records and end, so that the close meets the tile's template entries, fetches and drops
    // at different points while the late fits run.
    change_offset(13, 0);
    knob_vary_triplets = 1;
    clear_role_figures();
    wait_cycles(24 * 3 * XING_CYCLES);
    drain();
    report_triplets("five lost tracks a tile ahead of an early crossing");
    knob_triplets = 0;
    knob_vary_triplets = 0;

    check_counters("lost");
    $display("lost: %0d lost tracks, worst latency %0d", expect_count[CNT_TRACK_LOST], worst_latency);
  endtask

  function automatic void clear_role_figures();
    foreach (role_worst[k]) begin
      role_worst[k] = 0;
      role_crossings[k] = 0;
    end
    early_wait = 0;
    early_first_wait = 0;
  endfunction

  function automatic void report_triplets(string phase);
    int worst = 0;
    foreach (role_worst[k]) if (role_worst[k] > worst) worst = role_worst[k];
    $display("lost: %s: worst latency %0d (late %0d, lost %0d, early %0d) over %0d, %0d and %0d crossings",
             phase, worst, role_worst[0], role_worst[1], role_worst[2], role_crossings[0], role_crossings[1],
             role_crossings[2]);
    $display("lost: %s: an early fit left at most %0d cycles after its last row, slot 0 at most %0d",
             phase, early_wait, early_first_wait);
    foreach (role_crossings[k])
      if (role_crossings[k] < 6) fail($sformatf("%s: only %0d crossings of role %0d judged", phase, role_crossings[k], k));
  endfunction

  // AXI RESET IN THE READY CYCLE
  // The idle slave raises its readies in the cycle after it has seen the valids. An AXI reset in
  // that cycle makes the master drop its valids at once (AMBA AXI, A3.1.2), so at the edge that
  // ends the cycle the readies are high and the valids low, and no transfer takes place (A3.2.1).
  bit watch_answers = 0;

  always @(posedge axi_clk)
    if (watch_answers && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail($sformatf("%s high with no transfer taken", (s_axi_bvalid === 1'b1) ? "BVALID" : "RVALID"));

  task automatic cut_in_ready_cycle(bit read, logic [7:0] addr, logic [31:0] value, real delay, string what);
    logic ready;
    @(negedge axi_clk);
    if (read) begin
      s_axi_araddr  = addr;
      s_axi_arvalid = 1'b1;
    end else begin
      s_axi_awaddr  = addr;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end
    @(posedge axi_clk);
    watch_answers = 1;

    // At a delay of zero the valids fall 1 ps after the edge: on the edge itself they race with the
    // slave's sampling, and Verilator lets the bench's change win.
    #((delay > 0.0) ? delay : 0.001);
    axi_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    #(axi_period_ns - ((delay > 0.0) ? delay : 0.001) - 0.0625);
    ready = read ? s_axi_arready : (s_axi_awready & s_axi_wready);
    if (ready !== 1'b1)
      fail($sformatf("%s, AXI reset %0.3f ns into the ready cycle: ready %b at the edge that ends it",
                     what, delay, ready));
    @(posedge axi_clk);

    // at least 8 cycles from the assertion
    repeat (AXI_RESET_CYCLES + 1) begin
      @(negedge axi_clk);
      check_axi_quiet();
    end
    axi_rst_n = 1'b1;
    repeat (12) @(negedge axi_clk);
    watch_answers = 0;
  endtask

  // A write of STAGE0, a read of STAGE1 and a CTRL write, each cut in its ready cycle 0 to 1.875 ns
  // after the edge, 125 ps apart, while tracks flow. Every other CTRL write keeps the value, so that
  // only the stop of selection would show, through the crossings' results.
  task automatic test_ready_reset();
    localparam int SECTOR = 3;
    localparam int RO = 9;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] resp;
    int carried [3] = '{0, 0, 0};
    int errors_before = errors;
    int judged_before = judged_crossings;

    legal_templates = 1;
    load_pool(8, 230);
    drain();
    knob_tracks = 40;
    knob_others = 20;
    knob_mix_orders = 1;
    restart_counters();
    start_traffic(SECTOR, RO);
    wait_cycles(3 * XING_CYCLES);

    for (int k = 0; k < 16; k++) begin
      real delay = 0.125 * k;
      logic [31:0] old_value = $urandom;
      logic [31:0] new_value = ~old_value;
      logic [31:0] cut_ctrl = ctrl_value(k % 2 == 0, SECTOR, RO);
      int errors_trial = errors;

      // write
      write_reg(REG_STAGE, old_value);
      repeat (8) @(negedge axi_clk);
      cut_in_ready_cycle(0, REG_STAGE, new_value, delay, "STAGE0 write");
      read_reg(REG_STAGE, data);
      if (data !== old_value) begin
        carried[0]++;
        fail($sformatf("STAGE0 write cut %0.3f ns into its ready cycle was carried out: STAGE0 reads %h, held %h",
                       delay, data, old_value));
      end

      // the write presented again: one answer
      axi_write(REG_STAGE, new_value, 4'hF, resp);
      watch_answers = 1;
      repeat (16) @(negedge axi_clk);
      watch_answers = 0;
      if (resp !== OKAY) fail($sformatf("STAGE0 write after the reset answered %b", resp));
      expect_reg(REG_STAGE, new_value, "STAGE0 written again after the reset");

      // read
      write_reg(REG_STAGE + 8'h4, old_value);
      repeat (8) @(negedge axi_clk);
      cut_in_ready_cycle(1, REG_STAGE + 8'h4, 32'h0, delay, "STAGE1 read");
      axi_read(REG_STAGE + 8'h4, data, resp);
      if (resp !== OKAY || data !== old_value) begin
        carried[1]++;
        fail($sformatf("read after a STAGE1 read cut %0.3f ns into its ready cycle: %h, %b, held %h", delay, data, resp,
                       old_value));
      end
      write_reg(REG_STAGE + 8'h4, new_value);
      expect_reg(REG_STAGE + 8'h4, new_value, "STAGE1 written after the cut read");

      // CTRL write
      repeat (8) @(negedge axi_clk);
      cut_in_ready_cycle(0, REG_CTRL, cut_ctrl, delay, "CTRL write");
      read_reg(REG_CTRL, data);
      read_reg(REG_STATUS, status);
      if (data !== ctrl_value(1, SECTOR, RO) || status[0] !== 1'b1) begin
        carried[2]++;
        fail($sformatf("CTRL write of %h cut %0.3f ns into its ready cycle was carried out: CTRL reads %h, STATUS %h",
                       cut_ctrl, delay, data, status));
        ctrl_write(ctrl_value(1, SECTOR, RO));
      end
      wait_cycles(2 * XING_CYCLES);
      $display("ready_reset: AXI reset %0.3f ns into the ready cycle: %0d failures", delay, errors - errors_trial);
    end
    drain();
    check_counters("ready_reset");
    $display("ready_reset: 16 delays; STAGE0 writes carried out %0d, STAGE1 reads answered wrongly %0d, CTRL writes of ENABLE 0 carried out %0d of 8; %0d crossings judged, %0d failures",
             carried[0], carried[1], carried[2], judged_crossings - judged_before, errors - errors_before);
    legal_templates = 0;
  endtask

  // CROSSING NUMBERS THAT DO NOT FOLLOW ONE ANOTHER
  // Lane 0 may carry any new number at a crossing start (Saale-TCL interface, Track bus): the
  // bunch-crossing number wraps at 3564, so the bus carries 10, 11, 0, 1 once an orbit. Every
  // track's rows come within its window, so every track is fitted.
  localparam int NUMBERS_SECTOR = 6;

  // Selection is off over the change of numbering, so that only the jumps of a phase are met
  // under load.
  task automatic restart_numbers(int number, int ro, output int first);
    drain();
    knob_sector = NUMBERS_SECTOR;
    ctrl_write(ctrl_value(0, NUMBERS_SECTOR, ro));
    first = cycle / XING_CYCLES + 2;
    renumber_from.push_back(first);
    renumber_first.push_back(number);
    wait_cycles(XING_CYCLES * (first + 1) - cycle);
    ctrl_write(ctrl_value(1, NUMBERS_SECTOR, ro));
    traffic = 1;
  endtask

  task automatic jump_numbers(int crossing, int number);
    if (crossing < cycle / XING_CYCLES + 2) fail($sformatf("jump at crossing %0d planned too late", crossing));
    renumber_from.push_back(crossing);
    renumber_first.push_back(number);
  endtask

  task automatic numbers_phase(string phase, int first, int last, int errors_before);
    wait_cycles(XING_CYCLES * (last + 1) - cycle);
    drain();
    $display("crossing_numbers: %s: crossings %0d to %0d carry %0d to %0d, %0d failures", phase, first, last,
             bus_crossing(first), bus_crossing(last), errors - errors_before);
  endtask

  task automatic test_crossing_numbers();
    int first;
    int errors_before;
    legal_templates = 1;
    knob_serial_ids = 1;
    load_pool(8, 240);
    restart_counters();

    // orbit wrap: 16 records in the first four cycles, rows slot after slot in the last ten of the window
    errors_before = errors;
    knob_tracks = 16;
    knob_others = 0;
    knob_mix_orders = 0;
    knob_record_mode = 2;
    knob_row_mode = 4;
    restart_numbers(ORBIT - 10, 10, first);
    numbers_phase("orbit wrap, 16 tracks with late rows, ROW_OFFSET 10", first, first + 14, errors_before);

    // the wrap at full load
    errors_before = errors;
    knob_tracks = 40;
    knob_others = 20;
    knob_record_mode = 0;
    knob_row_mode = 0;
    knob_mix_orders = 1;
    restart_numbers(ORBIT - 6, 12, first);
    numbers_phase("orbit wrap at full load, ROW_OFFSET 12", first, first + 12, errors_before);

    // jumps by an even step at full load
    errors_before = errors;
    restart_numbers(0, 5, first);
    jump_numbers(first + 6, 9);
    numbers_phase("5 to 9 at full load, ROW_OFFSET 5", first, first + 12, errors_before);
    errors_before = errors;
    restart_numbers(10, 5, first);
    jump_numbers(first + 7, 24);
    numbers_phase("16 to 24 at full load, ROW_OFFSET 5", first, first + 13, errors_before);

    // back to the number of the crossing before last
    errors_before = errors;
    restart_numbers(17, 14, first);
    jump_numbers(first + 5, 20);
    numbers_phase("20, 21, 20 at full load, ROW_OFFSET 14", first, first + 11, errors_before);

    check_counters("crossing_numbers");
    ctrl_write(ctrl_value(0, NUMBERS_SECTOR, 0));
    jump_numbers(cycle / XING_CYCLES + 2, cycle / XING_CYCLES + 2);
    legal_templates = 0;
    knob_serial_ids = 0;
    knob_mix_orders = 0;
  endtask

  // MAIN

  initial begin
    int seed = 1;
    real timeout_ns = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (vector_tiles[t]) vector_tiles[t] = 0;
    foreach (expect_count[k]) expect_count[k] = 0;
    foreach (tpl_written[h, a]) tpl_written[h][a] = 0;
    forget_lost();
    foreach (lost_next[t]) lost_next[t] = 0;
    foreach (tpl_blocked[a]) begin
      tpl_blocked[a] = 0;
      tpl_last_use[a] = -1000;
    end
    if (!$value$plusargs("timeout_ns=%f", timeout_ns)) timeout_ns = 120000.0;
    fork
      begin
        #(timeout_ns);
        fail($sformatf("watchdog after %0.0f ns", timeout_ns));
        finish_bench();
      end
    join_none

    power_on();

    // tests of one run, separated by commas, in turn
    begin
      string tests [$];
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      foreach (tests[i]) begin
        case (tests[i])
          "workload":         test_workload();
          "latency":          test_latency();
          "errors":           test_errors();
          "select":           test_select();
          "resets":           test_resets();
          "registers":        test_registers();
          "vectors":          test_vectors();
          "enable":           test_enable();
          "order":            test_order();
          "age":              test_age();
          "commit":           test_commit();
          "lost":             test_lost();
          "ready_reset":      test_ready_reset();
          "crossing_numbers": test_crossing_numbers();
          default:            fail({"unknown test ", tests[i]});
        endcase
      end
    end
    $display("%s: %0d cycles, %0d crossings judged, worst latency %0d", test_name, cycle, judged_crossings,
             worst_latency);
    $display("%s: %0d lost results behind fits started before they were found", test_name, lost_behind_fits);
    if (unknown_fits > 0)
      $display("%s: %0d fits on never written templates, judged on lost, crossing, n and ID only", test_name,
               unknown_fits);
`ifdef FAKEREGFILE_64X64_CHECK
    $display("%s: %0d window buffers checked, %0d reads, %0d of them on the edge of a write to their entry",
             test_name, fakeregfile_64x64_check::copies, fakeregfile_64x64_check::reads,
             fakeregfile_64x64_check::collisions);
`endif
    finish_bench();
  end

endmodule
