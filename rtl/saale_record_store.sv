// Kept records of one tile, four crossings deep, with the tile's fetch pointer and template credits.
module saale_record_store
  import saale_pkg::*;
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
  input  logic                  end_valid,     // crossing of end_bank has ended on the bus
  input  logic [1:0]            end_bank,
  input  logic                  alloc_valid,   // a bank starts a new crossing
  input  logic [1:0]            alloc_bank,
  input  logic [3:0][ORDER_W-1:0] bank_order,
  input  logic                  close_valid,   // close report of the tile
  input  logic [ORDER_W-1:0]    close_order,
  input  logic [NUM_SLOTS-1:0]  close_mask,
  input  logic                  credit,        // tpl_credit of the tile
  input  logic                  drop_credit,
  input  logic                  grant,
  output logic                  request,
  output logic                  drop,          // head record leaves as lost, without a template
  output logic [TADDR_W-1:0]    head_taddr,
  output logic [TRACK_ID_W-1:0] head_id,
  output logic [N_W-1:0]        head_n,
  output logic [1:0]            head_bank
);

  localparam int NUM_BANKS = 4;
  localparam int ENTRY_W   = TADDR_W + TRACK_ID_W;
  localparam int CREDIT_W  = $clog2(TPL_ENTRIES + 1);
  localparam int DROPS     = 2;               // drop buffer entries of the tile
  localparam int DROP_CREDIT_W = $clog2(DROPS + 1);

  // ENTRIES
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0][ENTRY_W-1:0] entry;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]              filled;
  logic [NUM_BANKS-1:0]                             ended;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0]              lost;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
      logic               load;
      logic               gated_clk;
      logic [ENTRY_W-1:0] value;

      assign load = write_valid && (write_bank == 2'(b)) && (write_slot == SLOT_W'(s));

      saale_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= {write_taddr, write_id};
      end

      assign entry[b][s] = value;
    end
  end

  // FETCH POINTER
  logic [1:0]          read_bank;
  logic [SLOT_W-1:0]   read_slot;
  logic [1:0]          read_bank_next;
  logic [SLOT_W-1:0]   read_slot_next;
  logic                head_valid;
  logic                leave;
  logic                advance;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic [DROP_CREDIT_W-1:0] drop_credits;
  logic [DROP_CREDIT_W-1:0] drop_credits_next;

  assign head_valid = (read_slot < SLOT_W'(NUM_SLOTS)) && filled[read_bank][read_slot];
  assign advance    = grant || drop;

  // A bank is released only once its crossing has ended, also after its
  // last slot was fetched, so that a late end never marks a bank that has
  // already been reused.
  assign leave = !head_valid && ended[read_bank];

  always_comb begin
    read_bank_next = read_bank;
    read_slot_next = read_slot;
    if (leave) begin
      read_bank_next = read_bank + 2'd1;
      read_slot_next = '0;
    end else if (advance) begin
      read_slot_next = read_slot + 1'b1;
    end
  end

  always_comb begin
    drop_credits_next = drop_credits;
    if (drop_credit && !drop) begin
      drop_credits_next = drop_credits + 1'b1;
    end else if (drop && !drop_credit) begin
      drop_credits_next = drop_credits - 1'b1;
    end
  end

  always_comb begin
    credits_next = credits;
    if (credit && !grant) begin
      credits_next = credits + 1'b1;
    end else if (grant && !credit) begin
      credits_next = credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank    <= '0;
      read_slot    <= '0;
      credits      <= CREDIT_W'(TPL_ENTRIES);
      drop_credits <= DROP_CREDIT_W'(DROPS);
    end else begin
      read_bank    <= read_bank_next;
      read_slot    <= read_slot_next;
      credits      <= credits_next;
      drop_credits <= drop_credits_next;
    end
  end

  // SLOT STATE
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] filled_next;
  logic [NUM_BANKS-1:0]                ended_next;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] lost_next;

  // A close report marks the slots of its crossing's bank. The marks are
  // cleared when the bank is given to a new crossing, since a report can
  // also come after the bank has been released. A bank given to a new
  // crossing in the cycle of a report still holds its old tag, and is never
  // the bank of the report's crossing, so the report skips it.
  always_comb begin
    filled_next = filled;
    ended_next  = ended;
    lost_next   = lost;
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic taken;
      taken = alloc_valid && (alloc_bank == 2'(b));
      if (taken) begin
        lost_next[b] = '0;
      end
      if (close_valid && !taken && (bank_order[b] == close_order)) begin
        lost_next[b] = lost_next[b] | close_mask;
      end
      if (leave && (read_bank == 2'(b))) begin
        filled_next[b] = '0;
        ended_next[b]  = 1'b0;
      end
      if (end_valid && (end_bank == 2'(b))) begin
        ended_next[b] = 1'b1;
      end
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (write_valid && (write_bank == 2'(b)) && (write_slot == SLOT_W'(s))) begin
          filled_next[b][s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      ended  <= '0;
      lost   <= '0;
    end else begin
      filled <= filled_next;
      ended  <= ended_next;
      lost   <= lost_next;
    end
  end

  // HEAD RECORD
  // The request and the head record are registered from the next state, so
  // the fetch unit's round-robin starts from flops. A record written in the
  // cycle that it becomes the head is taken from the write port.
  logic               head_written;
  logic [ENTRY_W-1:0] head_next;

  assign head_written = write_valid && (write_bank == read_bank_next) && (write_slot == read_slot_next);
  assign head_next    = head_written ? {write_taddr, write_id} : entry[read_bank_next][read_slot_next];

  logic head_filled_next;
  logic head_lost_next;

  assign head_filled_next = (read_slot_next < SLOT_W'(NUM_SLOTS)) && filled_next[read_bank_next][read_slot_next];
  assign head_lost_next   = lost_next[read_bank_next][read_slot_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      drop    <= 1'b0;
    end else begin
      request <= head_filled_next && !head_lost_next && (credits_next != '0);
      drop    <= head_filled_next && head_lost_next && (drop_credits_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    {head_taddr, head_id} <= head_next;
    head_n                <= {read_slot_next, 3'(TILE)};
    head_bank             <= read_bank_next;
  end

endmodule
