module mie_tb_protocol (
  input  logic         clk_core,
  input  logic         clk_mc,
  input  logic         rst_core_n,
  input  logic         rst_mc_n,
  input  logic         up_req_valid,
  input  logic         up_req_ready,
  input  logic         up_rsp_valid,
  input  logic         up_rsp_ready,
  input  logic [1:0]   up_rsp_kind,
  input  logic [7:0]   up_rsp_tag,
  input  logic [1:0]   up_rsp_status,
  input  logic [255:0] up_rsp_data,
  input  logic         up_rsp_last,
  input  logic         dn_req_valid,
  input  logic         dn_req_ready,
  input  logic         dn_req_write,
  input  logic [7:0]   dn_req_tag,
  input  logic [29:0]  dn_req_addr,
  input  logic [255:0] dn_req_data,
  input  logic [13:0]  dn_req_mac,
  input  logic         dn_req_last,
  input  logic         dn_rsp_valid,
  input  logic         dn_rsp_ready,
  input  logic         sb_valid,
  output logic         core_armed
);

  import mie_tb_pkg::*;

  logic mc_armed;
  int core_low_edges;
  int mc_low_edges;
  int since_core_release;
  bit core_initialized;
  bit burst_open;
  logic [7:0] burst_tag;

  initial begin
    core_armed = 1'b0;
    mc_armed = 1'b0;
    core_low_edges = 0;
    mc_low_edges = 0;
    since_core_release = 0;
    core_initialized = 0;
    burst_open = 0;
    burst_tag = '0;
  end

  // CORE DOMAIN RESET WINDOW
  always @(posedge clk_core) begin
    bit quiet;

    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges >= CORE_RESET_GRACE) begin
        core_armed <= 1'b1;
      end
      core_initialized = 0;
      since_core_release = 0;
      burst_open = 0;
    end else begin
      core_low_edges = 0;
      if (core_armed && !core_initialized) begin
        since_core_release++;
        if (up_req_ready) begin
          core_initialized = 1;
        end else if (since_core_release == INIT_CYCLES + CORE_RESET_GRACE) begin
          fail($sformatf("up_req_ready still low %0d cycles after the core reset ended", since_core_release));
        end
      end
    end

    quiet = core_armed && ((!rst_core_n && core_low_edges > CORE_RESET_GRACE) || (rst_core_n && !core_initialized));
    if (quiet && up_req_ready) begin
      fail("up_req_ready high while the core side is in reset or initializing");
    end
    if (quiet && up_rsp_valid) begin
      fail("up_rsp_valid high while the core side is in reset or initializing");
    end
    if (quiet && sb_valid) begin
      fail("sb_valid high while the core side is in reset or initializing");
    end

    // Two beats of a read data response on consecutive accepted beats
    if (rst_core_n && core_armed && up_rsp_valid && up_rsp_ready) begin
      if (burst_open) begin
        if (up_rsp_kind != KIND_DATA || up_rsp_tag != burst_tag || !up_rsp_last) begin
          fail($sformatf("read data response of tag %0d cut by kind %0d tag %0d", burst_tag, up_rsp_kind, up_rsp_tag));
        end
        burst_open = 0;
      end else if (up_rsp_kind == KIND_DATA && !up_rsp_last) begin
        burst_open = 1;
        burst_tag = up_rsp_tag;
      end else if (up_rsp_kind != KIND_DATA && !up_rsp_last) begin
        fail($sformatf("response kind %0d of tag %0d without last", up_rsp_kind, up_rsp_tag));
      end
    end
  end

  // CHANNEL DOMAIN RESET WINDOW
  always @(posedge clk_mc) begin
    if (!rst_mc_n) begin
      mc_low_edges++;
      if (mc_low_edges >= MC_RESET_GRACE) begin
        mc_armed <= 1'b1;
      end
      if (mc_armed && mc_low_edges > MC_RESET_GRACE && dn_req_valid) begin
        fail("dn_req_valid high while the channel side is in reset");
      end
      if (mc_armed && mc_low_edges > MC_RESET_GRACE && dn_rsp_ready) begin
        fail("dn_rsp_ready high while the channel side is in reset");
      end
    end else begin
      mc_low_edges = 0;
    end
  end

  // HANDSHAKES
  up_rsp_held: assert property (@(posedge clk_core) disable iff (!rst_core_n || !core_armed)
    up_rsp_valid && !up_rsp_ready |=> up_rsp_valid && $stable(up_rsp_kind) && $stable(up_rsp_tag) &&
                                      $stable(up_rsp_status) && $stable(up_rsp_data) && $stable(up_rsp_last))
    else fail("up_rsp_ beat dropped or changed before it was accepted");

  dn_req_held: assert property (@(posedge clk_mc) disable iff (!rst_mc_n || !mc_armed)
    dn_req_valid && !dn_req_ready |=> dn_req_valid && $stable(dn_req_write) && $stable(dn_req_tag) &&
                                      $stable(dn_req_addr) && $stable(dn_req_data) && $stable(dn_req_mac) &&
                                      $stable(dn_req_last))
    else fail("dn_req_ beat dropped or changed before it was accepted");

endmodule
