// Resets the design from an unknown state and watches its control outputs for unknown values.
`timescale 1ns/1ps

module xsim_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real APB_PERIOD  = 20.0;
  localparam real RESET_NS    = 200.0;          // ten pclk and 26 clk cycles, over the 62 ns minimum
  localparam int  IDLE_CYCLES = 600;            // the index clear takes 512 after release
  localparam int  WAIT_CYCLES = 200;
  localparam real LIMIT_NS    = 20000.0;

  `include "harness.svh"

  logic core_checking = 1'b0;
  logic apb_checking  = 1'b0;

  initial clk = 1'b0;
  initial pclk = 1'b0;
  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // CHECKS
  // Outputs are sampled at the falling edge, half a period from the edges that move them.
  always @(negedge clk) if (core_checking) check_clk();
  always @(negedge pclk) if (apb_checking) check_pclk();

  initial begin
    #(LIMIT_NS);
    $display("XSIM FAIL watchdog at %0t", $time);
    report_checks();
    $display("XSIM DONE");
    $finish;
  end

  // PARTNERS
  // Inputs change at the falling edge. An output seen high there, and a moment later for the
  // combinational apb_pready, holds until the next rising edge, which takes the transfer.
  `define WAIT_HIGH(clock, signal) \
    for (int cycle = 0; cycle <= WAIT_CYCLES; cycle++) begin \
      #0.1; \
      if (signal === 1'b1) break; \
      if (cycle == WAIT_CYCLES) $display("XSIM FAIL %s stayed low for %0d cycles", `"signal`", WAIT_CYCLES); \
      @(negedge clock); \
    end \
    @(negedge clock);

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    `WAIT_HIGH(pclk, apb_pready)
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // CRC-16 (0x1021, from 0xFFFF) of a sector of zeros
  function automatic logic [15:0] zero_sector_guard();
    logic [15:0] guard = 16'hffff;
    for (int bit_index = 0; bit_index < 512 * 8; bit_index++) begin
      guard = {guard[14:0], 1'b0} ^ (guard[15] ? 16'h1021 : 16'h0000);
    end
    return guard;
  endfunction

  // SEQUENCE
  initial begin
    int cycles;
    logic [63:0] media_tag;

    clear_inputs();
    #(RESET_NS);

    // Released between edges of both clocks, since the periods share no edge here.
    #(CORE_PERIOD / 4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    $display("XSIM STEP resets released at %0t", $time);
    fork
      @(negedge clk) core_checking = 1'b1;
      @(negedge pclk) apb_checking = 1'b1;
    join_none

    cpl_ready    = 1'b1;
    hs_tready    = 1'b1;
    mt_ready     = 1'b1;
    bm_arready   = 1'b1;
    iu_rel_ready = 1'b1;

    // IDLE THROUGH THE INDEX CLEAR
    // The first rising edge after the release is edge 1, and the falling edge after edge n shows
    // its outputs.
    cycles = 0;
    while (cycles < IDLE_CYCLES) begin
      @(negedge clk);
      cycles++;
      if (rd_ready === 1'b1 && cycles < IDLE_CYCLES) begin
        $display("XSIM STEP rd_ready rose at clk edge %0d after the release", cycles);
        repeat (IDLE_CYCLES - cycles) @(negedge clk);
        cycles = IDLE_CYCLES;
      end
    end
    if (rd_ready !== 1'b1) $display("XSIM FAIL rd_ready low %0d cycles after release", IDLE_CYCLES);

    // REGISTERS
    apb_access(1'b1, 8'h0c, 32'hffff_ffff);
    apb_access(1'b0, 8'h00, 32'h0);
    apb_access(1'b0, 8'h04, 32'h0);

    // DESCRIPTOR OF NO UNIT
    @(negedge clk);
    rd_valid = 1'b1;
    rd_desc  = '0;
    `WAIT_HIGH(clk, rd_ready)
    rd_valid = 1'b0;
    `WAIT_HIGH(clk, cpl_valid)
    $display("XSIM STEP completion of an empty descriptor at %0t", $time);

    // DESCRIPTOR OF ONE UNIT
    // Sector 8 alone, a miss in the cleared index. Its one stale sector returns as zeros with a
    // good guard and is streamed to the host.
    @(negedge clk);
    rd_valid       = 1'b1;
    rd_desc        = '0;
    rd_desc[39:0]  = 40'd8;
    rd_desc[55:40] = 16'd1;
    rd_desc[74:59] = 16'h1234;
    `WAIT_HIGH(clk, rd_ready)
    rd_valid = 1'b0;
    for (int cycle = 0; cycle < WAIT_CYCLES && mt_valid !== 1'b1; cycle++) @(negedge clk);
    if (mt_valid !== 1'b1) $display("XSIM FAIL no map-table request");
    media_tag = mt_req >> 45;
    @(negedge clk);
    $display("XSIM STEP map-table request at %0t", $time);

    for (int beat = 0; beat < 32; beat++) begin
      mr_valid  = 1'b1;
      mr_data   = '0;
      mr_tag    = media_tag;
      mr_sector = '0;
      mr_last   = beat == 31;
      mr_guard  = beat == 31 ? zero_sector_guard() : '0;
      `WAIT_HIGH(clk, mr_ready)
    end
    mr_valid = 1'b0;
    mr_last  = 1'b0;
    for (int beat = 0; beat < 32; beat++) begin
      `WAIT_HIGH(clk, hs_tvalid)
    end
    `WAIT_HIGH(clk, cpl_valid)
    $display("XSIM STEP unit streamed and completed at %0t", $time);

    // EVICT OF AN EMPTY WAY
    @(negedge clk);
    iu_valid     = 1'b1;
    iu_data      = '0;
    iu_data[1:0] = 2'd3;
    `WAIT_HIGH(clk, iu_ready)
    iu_valid = 1'b0;

    repeat (50) @(posedge clk);
    apb_access(1'b0, 8'h08, 32'h0);
    repeat (20) @(posedge clk);

    report_checks();
    $display("XSIM DONE");
    $finish;
  end

endmodule
