// Window buffer, one kit register file holding both crossing banks.
module saale_win_ram
  import saale_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              write_enable,
  input  logic [5:0]        write_address,
  input  logic [BEAT_W-1:0] write_data,
  input  logic              read_enable,
  input  logic [5:0]        read_address,
  output logic [BEAT_W-1:0] read_data
);

  // WRITE HOLD
  // The kit does not state what the register file returns when one entry is
  // read and written on the same edge, so a row that meets the read is held
  // for a cycle. The held row is written first in the next cycle, which is
  // safe because the read never stays on one entry for two cycles.
  logic              held_q;
  logic [5:0]        held_address_q;
  logic [BEAT_W-1:0] held_data_q;
  logic              held_free;
  logic              row_meets_read;
  logic              row_write;
  logic              row_hold;

  assign held_free      = held_q && !(read_enable && held_address_q == read_address);
  assign row_meets_read = read_enable && write_address == read_address;
  assign row_write      = write_enable && !held_free && !row_meets_read;
  assign row_hold       = write_enable && (held_free || row_meets_read);

  // A held row that still meets the read can only be followed by a row that
  // meets it too if both are for the same entry, and then the later row wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= 1'b0;
    end else begin
      held_q <= row_hold || (held_q && !held_free);
    end
  end

  always_ff @(posedge clk) begin
    if (row_hold) begin
      held_address_q <= write_address;
      held_data_q    <= write_data;
    end
  end

  // REGISTER FILE
  logic              port_enable;
  logic [5:0]        port_address;
  logic [BEAT_W-1:0] port_data;

  assign port_enable  = held_free || row_write;
  assign port_address = held_free ? held_address_q : write_address;
  assign port_data    = held_free ? held_data_q : write_data;

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (port_address),
    .wen_in    (port_enable),
    .ren_in    (read_enable),
    .wdata_in  (port_data),
    .wmask_in  ({BEAT_W{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
