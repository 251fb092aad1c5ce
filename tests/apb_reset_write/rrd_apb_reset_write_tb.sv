`timescale 1ns/1ps

// Register crossing with routed delays, under an APB reset swept across a core-register write.
module rrd_apb_reset_write_tb;
  import rrd_pkg::*;

  localparam real CORE_PERIOD  = 7.692;
  localparam real APB_PERIOD   = 20.0;
  localparam real RESET_LENGTH = 62.0;
  localparam real STEP         = 0.05;
  localparam int  STEPS        = 480;   // offsets 0.05 to 24.0 ns, three clk cycles
  localparam int  WAIT_LIMIT   = 100;

  localparam logic [7:0] ADDR_ERROR      = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] ADDR_CORRECTED  = 8'h10;
  localparam logic [7:0] ADDR_UNITS      = 8'h14;
  localparam logic [7:0] ADDR_HITS       = 8'h18;
  localparam logic [7:0] ADDR_INJECT     = 8'h1C;

  localparam logic [ERROR_BITS-1:0] ERROR_SET = 10'h2A5;
  localparam int CORRECTED_SET = 5;
  localparam int UNITS_SET     = 3;
  localparam int HITS_SET      = 7;

  // CLOCKS
  // Both clocks start together at the beginning of each trial, so every trial has the same phase.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit   clocks_on = 0;

  initial forever begin
    wait (clocks_on);
    while (clocks_on) begin
      #(CORE_PERIOD / 2) clk = 1'b1;
      #(CORE_PERIOD / 2) clk = 1'b0;
    end
  end

  initial forever begin
    wait (clocks_on);
    while (clocks_on) begin
      #(APB_PERIOD / 2) pclk = 1'b1;
      #(APB_PERIOD / 2) pclk = 1'b0;
    end
  end

  // PORTS
  logic                  rst_n = 1'b0;
  logic                  presetn = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  apb_psel = 1'b0;
  logic                  apb_pwrite = 1'b0;
  logic [7:0]            apb_paddr = '0;
  logic [31:0]           apb_pwdata = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;
  logic                  apb_irq;
  logic [ERROR_BITS-1:0] error_event = '0;
  logic                  count_unit = 1'b0;
  logic                  count_hit = 1'b0;
  logic                  count_corrected = 1'b0;
  logic [1:0]            inject;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;

  rrd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  rrd_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // APB SLAVE
  logic        core_request;
  logic [2:0]  slave_address;
  logic        slave_write;
  logic [31:0] slave_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_irq;

  rrd_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .core_request     (core_request),
    .core_address     (slave_address),
    .core_write       (slave_write),
    .core_write_data  (slave_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_irq         (core_irq)
  );

  // ROUTED DELAYS
  // The request itself is not delayed, since it passes a synchronizer.
  wire [2:0]  core_address;
  wire        core_write;
  wire [31:0] core_write_data;
  wire        crossing_presetn;

  assign #0.3 core_address[2]    = slave_address[2];
  assign #2.0 core_address[1:0]  = slave_address[1:0];
  assign #2.5 core_write         = slave_write;
  assign #0.3 core_write_data    = slave_write_data;
  assign #1.0 crossing_presetn   = presetn;

  // CORE HALF
  rrd_reg_cdc u_reg_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .apb_reset_n      (crossing_presetn),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .clear_running    (1'b0),
    .tracker_in_use   (8'd0),
    .landing_open     (6'd0),
    .release_count    (4'd0),
    .error_event      (error_event),
    .count_unit       (count_unit),
    .count_hit        (count_hit),
    .count_corrected  (count_corrected),
    .inject           (inject),
    .inject_applied   (1'b0),
    .irq              (core_irq)
  );

  // WRITE EDGE
  // The edge at which the core takes the write of INJECT, seen in the trial without a reset.
  realtime trial_start = 0.0;
  realtime inject_time = -1.0;

  always @(inject) begin
    if (inject == 2'd1 && inject_time < 0.0) inject_time = $realtime - trial_start;
  end

  // APB MASTER
  // Signals change 0.1 ns after a pclk edge. An access that presetn cuts short comes back abandoned.
  int errors = 0;

  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int waits;
    read_data = '0;
    error = 1'b0;
    abandoned = 1'b0;

    @(posedge pclk);
    #0.1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = write ? data : '0;

    waits = 0;
    @(posedge pclk);
    #0.1;
    while (presetn && !apb_pready && waits < WAIT_LIMIT) begin
      @(posedge pclk);
      #0.1;
      waits++;
    end

    if (!presetn) begin
      abandoned = 1'b1;
    end else if (!apb_pready) begin
      $display("BENCH ERROR APB access to %h not done after %0d cycles", address, WAIT_LIMIT);
      errors++;
      error = 1'b1;
    end else begin
      read_data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      #0.1;
    end
    apb_psel = 1'b0;
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, data, read_data, error, abandoned);
    if (error || abandoned) begin
      $display("BENCH ERROR write of %h to %h: error %0d, abandoned %0d", data, address, error, abandoned);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, '0, data, error, abandoned);
    if (error || abandoned || $isunknown(data)) begin
      $display("BENCH ERROR read of %h: data %h, error %0d, abandoned %0d", address, data, error, abandoned);
      errors++;
    end
  endtask

  // CORE EVENTS
  task automatic pulse_events();
    @(negedge clk);
    error_event = ERROR_SET;
    @(negedge clk);
    error_event = '0;
    repeat (CORRECTED_SET) begin
      count_corrected = 1'b1;
      @(negedge clk);
      count_corrected = 1'b0;
    end
    repeat (UNITS_SET) begin
      count_unit = 1'b1;
      @(negedge clk);
      count_unit = 1'b0;
    end
    repeat (HITS_SET) begin
      count_hit = 1'b1;
      @(negedge clk);
      count_hit = 1'b0;
    end
  endtask

  // TRIAL
  // Both domains are reset with the clocks stopped, and the clocks then start together. The
  // registers get known values, IRQ_ENABLE is written, and the write of 1 to INJECT starts.
  // presetn falls at the given offset ahead of the write edge, unless the offset is negative.
  task automatic trial(input real offset, output bit failed, output logic [31:0] inject_read);
    logic [31:0] value;
    bit write_error;
    bit abandoned;
    logic [31:0] unused;
    realtime fall;

    failed = 1'b0;

    clocks_on = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    #(2 * APB_PERIOD);
    trial_start = $realtime;
    clocks_on = 1;

    #(3 * APB_PERIOD + 0.5);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    pulse_events();
    apb_write(ADDR_IRQ_ENABLE, 32'h3FF);

    fork
      apb_access(1'b1, ADDR_INJECT, 32'h1, unused, write_error, abandoned);
      if (offset >= 0.0) begin
        fall = trial_start + inject_time - offset;
        if (fall > $realtime) #(fall - $realtime);
        presetn = 1'b0;
        #RESET_LENGTH;
        presetn = 1'b1;
      end
    join

    repeat (6) @(posedge pclk);

    apb_read(ADDR_IRQ_ENABLE, value);
    if (value !== 32'h3FF) begin
      $display("BENCH ERROR offset %.2f ns: IRQ_ENABLE reads %h, expected 000003ff", offset, value);
      failed = 1'b1;
    end

    apb_read(ADDR_INJECT, inject_read);
    if (offset < 0.0 ? inject_read !== 32'h1 : inject_read !== 32'h0 && inject_read !== 32'h1) begin
      $display("BENCH ERROR offset %.2f ns: INJECT reads %h", offset, inject_read);
      failed = 1'b1;
    end

    apb_read(ADDR_ERROR, value);
    if (value !== 32'(ERROR_SET)) begin
      $display("BENCH ERROR offset %.2f ns: ERROR reads %h, expected %h", offset, value, 32'(ERROR_SET));
      failed = 1'b1;
    end

    apb_read(ADDR_CORRECTED, value);
    if (value !== CORRECTED_SET) begin
      $display("BENCH ERROR offset %.2f ns: CORRECTED reads %h, expected %h", offset, value, CORRECTED_SET);
      failed = 1'b1;
    end

    apb_read(ADDR_UNITS, value);
    if (value !== UNITS_SET) begin
      $display("BENCH ERROR offset %.2f ns: UNITS reads %h, expected %h", offset, value, UNITS_SET);
      failed = 1'b1;
    end

    apb_read(ADDR_HITS, value);
    if (value !== HITS_SET) begin
      $display("BENCH ERROR offset %.2f ns: HITS reads %h, expected %h", offset, value, HITS_SET);
      failed = 1'b1;
    end

    if (offset < 0.0 && (write_error || abandoned)) begin
      $display("BENCH ERROR write of INJECT without reset: error %0d, abandoned %0d", write_error, abandoned);
      failed = 1'b1;
    end
  endtask

  // SWEEP
  // Offsets with the same outcome are reported as one range.
  string failing = "";
  int    failures = 0;

  initial begin
    bit failed;
    logic [31:0] inject_read;
    real offset;
    string outcome;
    string previous;
    real first;

    trial(-1.0, failed, inject_read);
    if (failed || inject_time < 0.0) begin
      $display("BENCH ERROR the write of INJECT without reset did not complete");
      $display("BENCH FAIL");
      $finish;
    end
    $display("- write edge %.3f ns after the clocks start", inject_time);

    previous = "";
    first = STEP;
    for (int step = 1; step <= STEPS + 1; step++) begin
      offset = step * STEP;
      if (step <= STEPS) begin
        trial(offset, failed, inject_read);
        if (failed) begin
          failures++;
          failing = {failing, $sformatf(" %.2f", offset)};
          outcome = "failed";
        end else if (inject_read == 32'h1) begin
          outcome = "write taken";
        end else begin
          outcome = "write not taken";
        end
      end else begin
        outcome = "";
      end
      if (outcome != previous && previous != "") begin
        $display("- offsets %.2f to %.2f ns: %s", first, offset - STEP, previous);
      end
      if (outcome != previous) first = offset;
      previous = outcome;
    end

    if (failures == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("- %0d failing offsets, %0d access errors", failures, errors);
      $display("BENCH FAIL offsets%s", failing);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
