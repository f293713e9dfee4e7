// Window buffer, one kit register file holding both crossing banks.
module saale_win_ram
  import saale_pkg::*;
(
  input  logic              clk,
  input  logic              write_enable,
  input  logic [5:0]        write_address,
  input  logic [BEAT_W-1:0] write_data,
  input  logic              read_enable,
  input  logic [5:0]        read_address,
  output logic [BEAT_W-1:0] read_data
);

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wdata_in  (write_data),
    .wmask_in  ({BEAT_W{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
