module mie_tb_scoreboard (
  input  logic         clk_core,
  input  logic         armed,
  input  logic         up_rsp_valid,
  output logic         up_rsp_ready,
  input  logic [1:0]   up_rsp_kind,
  input  logic [7:0]   up_rsp_tag,
  input  logic [1:0]   up_rsp_status,
  input  logic [255:0] up_rsp_data,
  input  logic         up_rsp_last
);

  import mie_tb_pkg::*;

  initial begin
    up_rsp_ready = 1'b0;
  end

  always @(posedge clk_core) begin
    if (armed && up_rsp_valid && up_rsp_ready) begin
      model.response_beat(up_rsp_kind, int'(up_rsp_tag), up_rsp_status, up_rsp_data, up_rsp_last);
    end
    up_rsp_ready <= $urandom_range(99) < response_ready_percent;
  end

endmodule
