`timescale 1ns / 1ps

module reset_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_mc = 1'b0;
  always #0.5 clk_core = ~clk_core;
  always #0.625 clk_mc = ~clk_mc;

  // IDLE INPUTS
  logic rst_core_n = 1'b0;
  logic rst_mc_n = 1'b0;

  logic         up_req_ready;
  logic         up_rsp_valid;
  logic [1:0]   up_rsp_kind;
  logic [7:0]   up_rsp_tag;
  logic [1:0]   up_rsp_status;
  logic [255:0] up_rsp_data;
  logic         up_rsp_last;
  logic         dn_req_valid;
  logic         dn_req_write;
  logic [7:0]   dn_req_tag;
  logic [29:0]  dn_req_addr;
  logic [255:0] dn_req_data;
  logic [13:0]  dn_req_mac;
  logic         dn_req_last;
  logic         dn_rsp_ready;
  logic         sb_valid;
  logic [1:0]   sb_event;
  logic [29:0]  sb_addr;
  logic         sb_lost;
  logic [9:0]   scan_out;

  mie_top dut (
    .clk_core      (clk_core),
    .clk_mc        (clk_mc),
    .rst_core_n    (rst_core_n),
    .rst_mc_n      (rst_mc_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .up_req_valid  (1'b0),
    .up_req_ready  (up_req_ready),
    .up_req_opcode (2'd0),
    .up_req_tag    (8'd0),
    .up_req_addr   (30'd0),
    .up_req_data   (256'd0),
    .up_req_last   (1'b0),
    .up_rsp_valid  (up_rsp_valid),
    .up_rsp_ready  (1'b1),
    .up_rsp_kind   (up_rsp_kind),
    .up_rsp_tag    (up_rsp_tag),
    .up_rsp_status (up_rsp_status),
    .up_rsp_data   (up_rsp_data),
    .up_rsp_last   (up_rsp_last),
    .dn_req_valid  (dn_req_valid),
    .dn_req_ready  (1'b1),
    .dn_req_write  (dn_req_write),
    .dn_req_tag    (dn_req_tag),
    .dn_req_addr   (dn_req_addr),
    .dn_req_data   (dn_req_data),
    .dn_req_mac    (dn_req_mac),
    .dn_req_last   (dn_req_last),
    .dn_rsp_valid  (1'b0),
    .dn_rsp_ready  (dn_rsp_ready),
    .dn_rsp_tag    (8'd0),
    .dn_rsp_data   (256'd0),
    .dn_rsp_mac    (14'd0),
    .dn_rsp_last   (1'b0),
    .sb_valid      (sb_valid),
    .sb_event      (sb_event),
    .sb_addr       (sb_addr),
    .sb_lost       (sb_lost)
  );

  // CHECKS
  // Every one-bit output is sampled at each falling edge of its own clock from the release on.
  // The clk_core window covers the 300 cycles of initialization with room to spare.
  localparam int CORE_CYCLES = 1000;
  localparam int MC_CYCLES = 800;
  localparam int CORE_OUTPUTS = 5;
  localparam int MC_OUTPUTS = 4;

  string core_names [CORE_OUTPUTS] = '{"up_req_ready", "up_rsp_valid", "up_rsp_last", "sb_valid", "sb_lost"};
  string mc_names [MC_OUTPUTS] = '{"dn_req_valid", "dn_req_write", "dn_req_last", "dn_rsp_ready"};
  int    core_unknown [CORE_OUTPUTS];
  int    core_first [CORE_OUTPUTS];
  int    mc_unknown [MC_OUTPUTS];
  int    mc_first [MC_OUTPUTS];

  task automatic note(inout int count, inout int first, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (count == 0)
        first = cycle;
      count++;
    end
  endtask

  task automatic check_core;
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      note(core_unknown[0], core_first[0], up_req_ready, cycle);
      note(core_unknown[1], core_first[1], up_rsp_valid, cycle);
      note(core_unknown[2], core_first[2], up_rsp_last, cycle);
      note(core_unknown[3], core_first[3], sb_valid, cycle);
      note(core_unknown[4], core_first[4], sb_lost, cycle);
    end
  endtask

  task automatic check_mc;
    for (int cycle = 0; cycle < MC_CYCLES; cycle++) begin
      @(negedge clk_mc);
      note(mc_unknown[0], mc_first[0], dn_req_valid, cycle);
      note(mc_unknown[1], mc_first[1], dn_req_write, cycle);
      note(mc_unknown[2], mc_first[2], dn_req_last, cycle);
      note(mc_unknown[3], mc_first[3], dn_rsp_ready, cycle);
    end
  endtask

  task automatic report(input string name, input string clock, input int count, input int first, input int cycles);
    if (count == 0)
      $display("PASS %s: known in all %0d %s cycles after reset", name, cycles, clock);
    else
      $display("FAIL %s: X or Z in %0d of %0d %s cycles after reset, first in cycle %0d", name, count, cycles,
               clock, first);
  endtask

  // SEQUENCE
  // Both resets are held for the specification's minimum of 20 ns, 16 cycles of clk_mc and 20 of
  // clk_core, and released together between clock edges.
  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++)
      core_unknown[index] = 0;
    for (int index = 0; index < MC_OUTPUTS; index++)
      mc_unknown[index] = 0;

    #20;
    rst_core_n = 1'b1;
    rst_mc_n = 1'b1;
    fork
      check_core();
      check_mc();
    join

    for (int index = 0; index < CORE_OUTPUTS; index++)
      report(core_names[index], "clk_core", core_unknown[index], core_first[index], CORE_CYCLES);
    for (int index = 0; index < MC_OUTPUTS; index++)
      report(mc_names[index], "clk_mc", mc_unknown[index], mc_first[index], MC_CYCLES);
    $display("RESET SIMULATION DONE");
    $finish;
  end

endmodule
