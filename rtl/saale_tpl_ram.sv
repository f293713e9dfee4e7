// One template table, one kit SRAM macro.
module saale_tpl_ram
  import saale_pkg::*;
(
  input  logic               clk,
  input  logic               enable,
  input  logic               write,
  input  logic [TADDR_W-1:0] address,
  input  logic [SRAM_W-1:0]  write_word,
  output logic [SRAM_W-1:0]  read_word
);

  fakeram7_256x256 u_sram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_word),
    .rd_out  (read_word)
  );

endmodule
