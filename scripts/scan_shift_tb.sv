`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 2
);

  // CLOCKS
  // Shift runs both clocks at 100 MHz. In each 10 ns period clk_core rises at 5 ns and clk_mc at
  // 7.5 ns, and the chains are driven at 1 ns and sampled at 4 ns, clear of both edges.
  logic clk_core = 1'b0;
  logic clk_mc = 1'b0;
  always #5 clk_core = ~clk_core;
  initial begin
    #2.5;
    forever #5 clk_mc = ~clk_mc;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .clk_core (clk_core),
    .clk_mc   (clk_mc),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // STIMULUS AND RESPONSE
  int unsigned cycles;
  bit          stimulus [];          // chain * cycles + cycle
  bit          response [];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // The shortest delay d at which scan_out repeats scan_in, with parity p, in every cycle from d on.
  // It is searched up to half the run, so the checked stretch is always longer than the chain.
  function automatic void measure(int chain);
    for (int delay = 0; delay <= (cycles - 64) / 2; delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++)
          match = response[chain * cycles + cycle] == (stimulus[chain * cycles + cycle - delay] ^ parity[0]);
        if (match) begin
          $display("SCAN chain %0d returned after %0d cycles parity %0d", chain, delay, parity);
          return;
        end
      end
    end
    $display("SCAN chain %0d never returned", chain);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles");
    stimulus = new[CHAINS * cycles];
    response = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 * (chain + 1);

    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain * cycles + cycle] = next_bit(chain);
        scan_in[chain] = stimulus[chain * cycles + cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain * cycles + cycle] = scan_out[chain] === 1'b1;
      #7;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      measure(chain);
    $finish;
  end

endmodule
