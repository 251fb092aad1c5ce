// APB3 register slave, with the APB half of the register crossing.
module rrd_regs
  import rrd_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,          // synchronized APB reset
  input  logic        rst_n,            // core reset port, for the view of the core state
  input  logic        test_mode,

  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // crossing into the core domain
  output logic        core_request,
  output logic [2:0]  core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_irq
);

  localparam logic [31:0] ID_VALUE = {16'h5244, 8'h01, 8'(TRACKER_ENTRIES)};

  // SYNCHRONIZERS
  logic core_out_of_reset;
  logic core_running;
  logic acknowledge;

  rrd_reset_sync u_core_reset_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_out_of_reset)
  );

  // The synchronizer asserts asynchronously, so one flop resamples it
  // before the transfer logic uses it as data. The flop has no APB reset,
  // so that it shows the core state on the first edge after an APB reset.
  always_ff @(posedge pclk) begin
    core_running <= core_out_of_reset;
  end

  rrd_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  rrd_sync u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_irq),
    .q     (apb_irq)
  );

  // DECODE
  // An access starts on apb_psel while none is pending, which is its setup
  // phase. One whose setup phase fell on the last edge of the APB reset
  // starts in its access phase instead, one wait state later, so that the
  // master is answered. apb_penable is therefore not needed.
  logic pending;
  logic start;
  logic local_id;
  logic unmapped;

  assign start    = apb_psel && !pending;
  assign local_id = apb_paddr[7:2] == 6'd0;
  assign unmapped = apb_paddr[7:5] != 3'd0;

  // TRANSFER
  // A core access holds the bus in pending until the acknowledge returns.
  // The request rises only after the previous acknowledge has fallen, which
  // completes the four-phase handshake.
  logic raise_request;

  assign raise_request = pending && core_running && !core_request && !acknowledge && !apb_pready;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending         <= 1'b0;
      core_request    <= 1'b0;
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
      apb_prdata      <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (apb_pready) begin
        apb_prdata <= '0;
      end else if (start && (local_id || unmapped)) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= unmapped;
        apb_prdata  <= local_id && !apb_pwrite ? ID_VALUE : '0;
      end else if (start && !core_running) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (start) begin
        pending <= 1'b1;
      end else if (pending && !core_running) begin
        pending      <= 1'b0;
        core_request <= 1'b0;
        apb_pready   <= 1'b1;
        apb_pslverr  <= 1'b1;
        apb_prdata   <= '0;
      end else if (pending && core_request && acknowledge) begin
        pending      <= 1'b0;
        core_request <= 1'b0;
        apb_pready   <= 1'b1;
        apb_prdata   <= core_write ? '0 : core_read_data;
      end else if (raise_request) begin
        core_request <= 1'b1;
      end
    end
  end

  // HELD FIELDS
  // The APB reset leaves these alone, since the core may still take a
  // request that is already in its synchronizer and must then decode the
  // whole access. The request qualifies them.
  always_ff @(posedge pclk) begin
    if (raise_request) begin
      core_address    <= apb_paddr[4:2];
      core_write      <= apb_pwrite;
      core_write_data <= apb_pwdata;
    end
  end

endmodule
