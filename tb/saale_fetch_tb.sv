// Four-state bench of the two template fetch units, for Icarus Verilog.
`timescale 1ns/1ps

// KIT CELL AND RECORD STORE MODELS
// Icarus cannot read the record store, whose packed arrays take variable indices in more than one
// dimension, so each store is a model here: it holds one record in each slot of one bank, walks them
// in slot order and asks for a fetch while it holds a template credit (Saale-TCL specification,
// Record store and Fetch units).

package saale_fetch_tb_records;
  import saale_pkg::*;

  localparam int BANK     = 2;
  localparam int CROSSING = 19;
  localparam int ORDER    = 11;              // crossing starts counted

  bit present = 0;                           // the records have arrived

  function automatic logic [TADDR_W-1:0] record_address(int tile, int slot);
    return TADDR_W'(16 + 29 * tile + 5 * slot);
  endfunction

  function automatic logic [TRACK_ID_W-1:0] record_id(int tile, int slot);
    return TRACK_ID_W'(12'h5a0 ^ (37 * tile + 101 * slot));
  endfunction
endpackage

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module saale_record_store
  import saale_pkg::*;
  import saale_fetch_tb_records::*;
#(
  parameter int TILE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  write_valid,
  input  logic [SLOT_W-1:0]     write_slot,
  input  logic [1:0]            write_bank,
  input  logic [TADDR_W-1:0]    write_taddr,
  input  logic [TRACK_ID_W-1:0] write_id,
  input  logic                  end_valid,
  input  logic [1:0]            end_bank,
  input  logic                  alloc_valid,
  input  logic [1:0]            alloc_bank,
  input  logic [3:0][ORDER_W-1:0] bank_order,
  input  logic                  close_valid,
  input  logic [ORDER_W-1:0]    close_order,
  input  logic [NUM_SLOTS-1:0]  close_mask,
  input  logic                  credit,
  input  logic                  drop_credit,
  input  logic                  grant,
  output logic                  request,
  output logic                  drop,
  output logic [TADDR_W-1:0]    head_taddr,
  output logic [TRACK_ID_W-1:0] head_id,
  output logic [N_W-1:0]        head_n,
  output logic [1:0]            head_bank
);

  int slot;
  int credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot    <= 0;
      credits <= TPL_ENTRIES;
    end else begin
      if (grant === 1'b1) slot <= slot + 1;
      credits <= credits - ((grant === 1'b1) ? 1 : 0) + ((credit === 1'b1) ? 1 : 0);
    end
  end

  assign request    = rst_n && present && slot < NUM_SLOTS && credits > 0;
  assign drop       = 1'b0;
  assign head_taddr = record_address(TILE, slot);
  assign head_id    = record_id(TILE, slot);
  assign head_n     = N_W'(NUM_TILES * slot + TILE);
  assign head_bank  = 2'(BANK);

endmodule

// BENCH

module saale_fetch_tb;
  import saale_pkg::*;
  import saale_fetch_tb_records::*;

  localparam int HALF    = NUM_TILES / 2;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [%0d] %s", cycle, text);
  endfunction

  // UNITS
  // Unit 0 serves tiles 0 to 3 from the north copy, unit 1 tiles 4 to 7 from the south copy.
  logic [1:0]                           op_valid = '0;
  logic                                 op_read = 1'b0;
  logic [TADDR_W-1:0]                   op_addr = '0;
  logic [1:0]                           op_hyp = '0;
  logic [SRAM_W-1:0]                    stage_word = '0;
  logic                                 alloc_valid = 1'b0;
  logic [NUM_TILES-1:0]                 tpl_credit = '0;
  logic [1:0]                           op_done;

  // unpacked, since Icarus takes a variable index in one packed dimension only
  logic [HALF-1:0]                      tpl_valid [2];
  logic [XING_W-1:0]                    tpl_xing [2];
  logic [ORDER_W-1:0]                   tpl_order [2];
  logic [N_W-1:0]                       tpl_n [2];
  logic [TRACK_ID_W-1:0]                tpl_id [2];
  logic [NUM_HYP*TPL_W-1:0]             tpl_data [2];

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic                                 readback_load;
    logic [SRAM_W-1:0]                    readback_word;
    logic [HALF-1:0]                      drop_valid;
    logic [HALF-1:0][XING_W-1:0]          drop_xing;
    logic [HALF-1:0][N_W-1:0]             drop_n;
    logic [HALF-1:0][TRACK_ID_W-1:0]      drop_id;

    saale_fetch #(
      .FIRST_TILE (HALF * u)
    ) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .rec_valid     ('0),
      .rec_slot      ('0),
      .rec_taddr     ('0),
      .rec_id        ('0),
      .rec_bank      (2'(BANK)),
      .alloc_valid   (alloc_valid),
      .alloc_bank    (2'(BANK)),
      .alloc_xing    (XING_W'(CROSSING)),
      .alloc_order   (ORDER_W'(ORDER)),
      .end_valid     (1'b0),
      .end_bank      (2'd0),
      .tpl_credit    (tpl_credit[HALF*u +: HALF]),
      .close_valid   ('0),
      .close_order   ('0),
      .close_mask    ('0),
      .drop_credit   ('0),
      .drop_valid    (drop_valid),
      .drop_xing     (drop_xing),
      .drop_n        (drop_n),
      .drop_id       (drop_id),
      .tpl_valid     (tpl_valid[u]),
      .tpl_xing      (tpl_xing[u]),
      .tpl_order     (tpl_order[u]),
      .tpl_n         (tpl_n[u]),
      .tpl_id        (tpl_id[u]),
      .tpl_data      (tpl_data[u]),
      .op_valid      (op_valid[u]),
      .op_read       (op_read),
      .op_addr       (op_addr),
      .op_hyp        (op_hyp),
      .stage_word    (stage_word),
      .op_done       (op_done[u]),
      .readback_load (readback_load),
      .readback_word (readback_word)
    );
  end

  // TEMPLATES
  logic [SRAM_W-1:0] words [NUM_TILES][NUM_SLOTS][NUM_HYP];

  task automatic write_template(int unit, int hyp, logic [TADDR_W-1:0] address, logic [SRAM_W-1:0] word);
    int waited = 0;
    @(negedge clk);
    op_read    = 1'b0;
    op_addr    = address;
    op_hyp     = 2'(hyp);
    stage_word = word;
    op_valid[unit] = 1'b1;
    @(negedge clk);
    op_valid[unit] = 1'b0;
    while (op_done[unit] !== 1'b1 && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    if (op_done[unit] !== 1'b1) fail($sformatf("unit %0d: template write to %0d not done", unit, address));
    repeat (2) @(negedge clk);
  endtask

  // DELIVERY CHECK
  // A template goes to one tile a cycle, with the record's crossing, n and identifier and the
  // table words of its address, in slot order. The tile frees its entry three cycles later.
  int delivered [NUM_TILES];
  logic [2:0] taken [NUM_TILES];

  function automatic void take_template(int unit, int t);
    int tile = HALF * unit + t;
    int slot = delivered[tile];
    logic [NUM_HYP*TPL_W-1:0] want;
    delivered[tile]++;
    if (slot >= NUM_SLOTS) begin
      fail($sformatf("tile %0d: template beyond its %0d records", tile, NUM_SLOTS));
      return;
    end
    for (int h = 0; h < NUM_HYP; h++) want[TPL_W*h +: TPL_W] = words[tile][slot][h][TPL_W-1:0];
    if (tpl_n[unit] !== N_W'(NUM_TILES * slot + tile) || tpl_id[unit] !== record_id(tile, slot)
        || tpl_xing[unit] !== XING_W'(CROSSING) || tpl_order[unit] !== ORDER_W'(ORDER) || tpl_data[unit] !== want)
      fail($sformatf("tile %0d, slot %0d: n %0d, id %h, crossing %0d, order %0d; expected n %0d, id %h, crossing %0d, order %0d; words %s",
                     tile, slot, tpl_n[unit], tpl_id[unit], tpl_xing[unit], tpl_order[unit], NUM_TILES * slot + tile,
                     record_id(tile, slot), CROSSING, ORDER, (tpl_data[unit] === want) ? "as written" : "unlike the table"));
  endfunction

  always @(negedge clk) begin
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      tpl_credit[tile] = taken[tile][2];
      taken[tile] = {taken[tile][1:0], 1'b0};
    end
    if (rst_n) begin
      for (int u = 0; u < 2; u++) begin
        if ($isunknown(tpl_valid[u]))
          fail($sformatf("unit %0d: tpl_valid %b", u, tpl_valid[u]));
        else if ($countones(tpl_valid[u]) > 1)
          fail($sformatf("unit %0d: tpl_valid %b, one tile a cycle", u, tpl_valid[u]));
        for (int t = 0; t < HALF; t++)
          if (tpl_valid[u][t] === 1'b1) begin
            take_template(u, t);
            taken[HALF * u + t][0] = 1'b1;
          end
      end
    end
  end

  // MAIN
  initial begin
    int done;
    foreach (delivered[t]) begin
      delivered[t] = 0;
      taken[t] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // both copies, every record's address
    for (int tile = 0; tile < NUM_TILES; tile++)
      for (int slot = 0; slot < NUM_SLOTS; slot++)
        for (int h = 0; h < NUM_HYP; h++) begin
          logic [SRAM_W-1:0] word;
          for (int k = 0; k < SRAM_W / 32; k++) word[32*k +: 32] = $urandom;
          words[tile][slot][h] = word;
          write_template(tile / HALF, h, record_address(tile, slot), word);
        end

    // the bank takes its crossing, then its records arrive in every store
    alloc_valid = 1'b1;
    @(negedge clk);
    alloc_valid = 1'b0;
    present = 1;

    done = 0;
    for (int k = 0; k < TIMEOUT && done < NUM_TILES * NUM_SLOTS; k++) begin
      @(negedge clk);
      done = 0;
      foreach (delivered[t]) done += delivered[t];
    end
    repeat (20) @(negedge clk);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      $display("saale_fetch_tb: tile %0d got %0d of %0d templates", tile, delivered[tile], NUM_SLOTS);
      if (delivered[tile] != NUM_SLOTS) fail($sformatf("tile %0d got %0d of %0d templates", tile, delivered[tile], NUM_SLOTS));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
