module mie_tb_sideband (
  input  logic        clk_core,
  input  logic        armed,
  input  logic        sb_valid,
  input  logic [1:0]  sb_event,
  input  logic [29:0] sb_addr,
  input  logic        sb_lost
);

  import mie_tb_pkg::*;

  always @(posedge clk_core) begin
    if (armed && sb_valid) begin
      model.event_seen(sb_event, sb_addr, sb_lost);
    end
  end

endmodule
