// Shifts a stimulus through every scan chain of the layout netlist and prints what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;                // 25 MHz tester clock

  logic tester_clock = 1'b0;

  `include "harness.svh"

  logic [CHAINS-1:0] stimulus [CYCLES];

  always #(PERIOD / 2) tester_clock = ~tester_clock;

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period from the edges that
  // shift.
  initial begin
    string path;
    if (!$value$plusargs("stimulus=%s", path)) begin
      $fatal(1, "no +stimulus= file");
    end
    $readmemb(path, stimulus);
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge tester_clock);
      $display("OUT %0d %b", cycle, scan_out);
      if (cycle > SNAPSHOT - SNAPSHOTS && cycle <= SNAPSHOT) begin
        show_chains(cycle);
      end
      if (cycle < CYCLES) begin
        scan_in = stimulus[cycle];
      end
    end
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
