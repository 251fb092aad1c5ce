// Core half of the register crossing and the core-domain registers.
module rrd_reg_cdc
  import rrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // synchronized core reset
  input  logic                  apb_reset_n,    // APB reset port

  // crossing from the APB domain
  input  logic                  core_request,
  input  logic [2:0]            core_address,
  input  logic                  core_write,
  input  logic [31:0]           core_write_data,
  output logic                  core_acknowledge,
  output logic [31:0]           core_read_data,

  // status
  input  logic                  clear_running,
  input  logic [7:0]            tracker_in_use,
  input  logic [5:0]            landing_open,
  input  logic [3:0]            release_count,

  // events
  input  logic [ERROR_BITS-1:0] error_event,
  input  logic                  count_unit,
  input  logic                  count_hit,
  input  logic                  count_corrected,

  output logic [1:0]            inject,
  input  logic                  inject_applied,
  output logic                  irq
);

  localparam logic [2:0] ADDR_STATUS     = 3'd1;
  localparam logic [2:0] ADDR_ERROR      = 3'd2;
  localparam logic [2:0] ADDR_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] ADDR_CORRECTED  = 3'd4;
  localparam logic [2:0] ADDR_UNITS      = 3'd5;
  localparam logic [2:0] ADDR_HITS       = 3'd6;
  localparam logic [2:0] ADDR_INJECT     = 3'd7;

  // CROSSING RESET
  // The core half of the handshake also restarts with the APB domain. The
  // APB reset enters as data through a synchronizer and holds the request
  // low from a clk edge on, so that access never falls between edges, where
  // the core registers could take part of a write.
  logic apb_running;

  rrd_sync u_apb_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_reset_n),
    .q     (apb_running)
  );

  // HANDSHAKE
  logic request_seen;
  logic request;
  logic access;

  rrd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_request),
    .q     (request_seen)
  );

  assign request = request_seen && apb_running;
  assign access  = request && !core_acknowledge;

  // Address and data from the APB domain are stable while the request is high
  logic write_access;

  assign write_access = access && core_write;

  // COUNTER STEP
  // Three pieces, each carry taken from the pieces below as they stand, so
  // that no carry ripples through all 32 bits in one cycle.
  function automatic logic [31:0] count_step(input logic [31:0] value);
    logic carry_middle;
    logic carry_high;
    carry_middle = &value[10:0];
    carry_high   = carry_middle && &value[21:11];
    return {value[31:22] + 10'(carry_high), value[21:11] + 11'(carry_middle), value[10:0] + 11'd1};
  endfunction

  // REGISTERS
  logic [ERROR_BITS-1:0] error;
  logic [ERROR_BITS-1:0] irq_enable;
  logic [31:0]           corrected;
  logic [31:0]           units;
  logic [31:0]           hits;
  logic                  inject_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error          <= '0;
      irq_enable     <= '0;
      corrected      <= '0;
      units          <= '0;
      hits           <= '0;
      inject         <= '0;
      inject_written <= 1'b0;
      irq            <= 1'b0;
    end else begin
      if (write_access && core_address == ADDR_ERROR) begin
        error <= (error & ~core_write_data[ERROR_BITS-1:0]) | error_event;
      end else begin
        error <= error | error_event;
      end

      if (write_access && core_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= core_write_data[ERROR_BITS-1:0];
      end

      if (write_access && core_address == ADDR_CORRECTED) begin
        corrected <= '0;
      end else if (count_corrected) begin
        corrected <= count_step(corrected);
      end

      if (write_access && core_address == ADDR_UNITS) begin
        units <= '0;
      end else if (count_unit) begin
        units <= count_step(units);
      end

      if (write_access && core_address == ADDR_HITS) begin
        hits <= '0;
      end else if (count_hit) begin
        hits <= count_step(hits);
      end

      // A LAND clears the field in the cycle after it took it, so a write in
      // that cycle must survive the clear.
      if (write_access && core_address == ADDR_INJECT) begin
        inject <= core_write_data[1:0];
      end else if (inject_applied && !inject_written) begin
        inject <= '0;
      end
      inject_written <= write_access && core_address == ADDR_INJECT;

      irq <= |(error & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (core_address)
      ADDR_STATUS:     read_value = {4'd0, release_count, 2'd0, landing_open, tracker_in_use, 7'd0, clear_running};
      ADDR_ERROR:      read_value = 32'(error);
      ADDR_IRQ_ENABLE: read_value = 32'(irq_enable);
      ADDR_CORRECTED:  read_value = corrected;
      ADDR_UNITS:      read_value = units;
      ADDR_HITS:       read_value = hits;
      ADDR_INJECT:     read_value = 32'(inject);
      default:         read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request;
    end
  end

  // The read data has no reset. An acknowledge that is already on its way
  // when the core goes into reset still reaches the APB side, which then
  // ends the access with the value that was read.
  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= read_value;
    end
  end

endmodule
