// Register file on the core clock: control, status, template staging and commit, and event counters.
module saale_regs
  import saale_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       op_valid,
  input  logic                       op_write,
  input  logic [7:0]                 op_addr,
  input  logic [31:0]                op_wdata,
  input  logic                       op_full_strobe,
  output logic                       op_done,
  output logic [31:0]                op_rdata,
  output logic                       op_error,
  output logic                       ctrl_enable,
  output logic [SECTOR_W-1:0]        ctrl_sector,
  output logic [XING_W-1:0]          ctrl_row_offset,
  output logic                       ctrl_written,
  input  logic                       status_active,
  input  logic [XING_W-1:0]          status_xing,
  input  logic [2:0]                 drop_count,
  input  logic [3:0]                 window_drops,
  input  logic [3:0]                 bad_rows,
  input  logic [3:0]                 dup_rows,
  input  logic [1:0]                 lost_count,
  input  logic [1:0]                 result_count,
  output logic [1:0]                 tpl_op_valid,      // 0 the north copy, 1 the south copy
  output logic                       tpl_op_read,
  output logic [TADDR_W-1:0]         tpl_op_addr,
  output logic [1:0]                 tpl_op_hyp,
  input  logic [1:0]                 tpl_op_done,
  output logic [SRAM_W-1:0]          stage_word,
  input  logic [1:0]                 readback_load,
  input  logic [1:0][SRAM_W-1:0]     readback_word
);

  localparam int NUM_WORDS    = SRAM_W / 32;
  localparam int NUM_COUNTERS = 6;
  localparam int COUNT_W      = 16;

  // REGISTER WORDS
  localparam logic [5:0] CTRL_WORD   = 6'h00;
  localparam logic [5:0] STATUS_WORD = 6'h01;
  localparam logic [5:0] COMMIT_WORD = 6'h02;
  localparam logic [5:0] STAGE_WORD  = 6'h08;
  localparam logic [5:0] COUNT_WORD  = 6'h10;

  // DECODE
  logic [5:0] word;
  logic       is_ctrl;
  logic       is_status;
  logic       is_commit;
  logic       is_stage;
  logic       is_count;
  logic       mapped;
  logic       write_ok;
  logic       hyp_ok;
  logic       writing;
  logic       commit_start;

  assign word      = op_addr[7:2];
  assign is_ctrl   = (word == CTRL_WORD);
  assign is_status = (word == STATUS_WORD);
  assign is_commit = (word == COMMIT_WORD);
  assign is_stage  = (word[5:3] == STAGE_WORD[5:3]);
  assign is_count  = (word >= COUNT_WORD) && (word < COUNT_WORD + 6'(NUM_COUNTERS));
  assign mapped    = (op_addr[1:0] == 2'b00)
                  && (is_ctrl || is_status || is_commit || is_stage || is_count);
  assign write_ok  = mapped && op_full_strobe && (!is_commit || hyp_ok);
  assign hyp_ok    = (op_wdata[9:8] < 2'(NUM_HYP));
  assign writing   = op_valid && op_write && write_ok;

  assign commit_start = writing && is_commit;

  // CONTROL
  logic [12:0] ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl         <= '0;
      ctrl_written <= 1'b0;
    end else begin
      if (writing && is_ctrl) begin
        ctrl <= op_wdata[12:0] & 13'h1FF1;
      end
      ctrl_written <= writing && is_ctrl;
    end
  end

  assign ctrl_enable     = ctrl[0];
  assign ctrl_sector     = ctrl[7:4];
  assign ctrl_row_offset = ctrl[12:8];

  // COMMIT
  logic       commit_copy;
  logic [1:0] waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tpl_op_addr  <= '0;
      tpl_op_hyp   <= '0;
      tpl_op_read  <= 1'b0;
      commit_copy  <= 1'b0;
      tpl_op_valid <= '0;
      waiting      <= '0;
    end else begin
      if (commit_start) begin
        tpl_op_addr <= op_wdata[7:0];
        tpl_op_hyp  <= op_wdata[9:8];
        tpl_op_read <= op_wdata[16];
        commit_copy <= op_wdata[17];
      end
      tpl_op_valid <= '0;
      if (commit_start) begin
        tpl_op_valid <= op_wdata[16] ? {op_wdata[17], !op_wdata[17]} : 2'b11;
        waiting      <= op_wdata[16] ? {op_wdata[17], !op_wdata[17]} : 2'b11;
      end else begin
        waiting <= waiting & ~tpl_op_done;
      end
    end
  end

  // STAGING WORD
  // One clock gate a word; the gates open in reset so that the word clears.
  logic [NUM_WORDS-1:0][31:0] stage;
  logic [SRAM_W-1:0]          loaded_word;
  logic                       loading;

  assign loading     = |readback_load;
  assign loaded_word = readback_load[1] ? readback_word[1] : readback_word[0];

  for (genvar k = 0; k < NUM_WORDS; k++) begin : g_stage
    logic        store;
    logic        gated_clk;
    logic [31:0] value;

    assign store = !rst_n || loading || (writing && is_stage && (word[2:0] == 3'(k)));

    saale_clock_gate u_gate (
      .clk       (clk),
      .enable    (store),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (loading) begin
        value <= loaded_word[32*k +: 32];
      end else begin
        value <= op_wdata;
      end
    end

    assign stage[k] = value;
  end

  assign stage_word = stage;

  // COUNTERS
  // A clear and events in the same cycle leave zero.
  logic [NUM_COUNTERS-1:0][3:0]         events;
  logic [NUM_COUNTERS-1:0][COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events[0] <= 4'(drop_count);
      events[1] <= window_drops;
      events[2] <= bad_rows;
      events[3] <= dup_rows;
      events[4] <= 4'(lost_count);
      events[5] <= 4'(result_count);
    end
  end

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_count
    logic [COUNT_W:0] sum;

    assign sum = {1'b0, count[i]} + (COUNT_W + 1)'(events[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (writing && is_count && (word == COUNT_WORD + 6'(i))) begin
        count[i] <= '0;
      end else if (sum[COUNT_W]) begin
        count[i] <= '1;
      end else begin
        count[i] <= sum[COUNT_W-1:0];
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[12:0] = ctrl;
    end
    if (is_status) begin
      read_data[5:0] = {status_xing, status_active};
    end
    if (is_commit) begin
      read_data[17:0] = {commit_copy, tpl_op_read, 6'b0, tpl_op_hyp, tpl_op_addr};
    end
    if (is_stage) begin
      read_data = stage[word[2:0]];
    end
    if (is_count) begin
      read_data[COUNT_W-1:0] = count[3'(word - COUNT_WORD)];
    end
    if (!mapped) begin
      read_data = '0;
    end
  end

  // ANSWER
  // A commit is answered once every copy it started has reported.
  logic answer;

  assign answer = (op_valid && !commit_start)
               || ((waiting != '0) && ((waiting & ~tpl_op_done) == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_done <= 1'b0;
    end else begin
      op_done <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      op_rdata <= op_write ? '0 : read_data;
      op_error <= op_write ? !write_ok : !mapped;
    end
  end

endmodule
