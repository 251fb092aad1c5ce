module rrd_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [7:0]  apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  import rrd_tb_pkg::*;

  localparam int WAIT_LIMIT = 200;

  typedef enum bit [1:0] {IDLE, SETUP, ACCESS} phase_t;

  rrd_random random = null;
  phase_t phase = IDLE;
  bit busy = 0;
  bit request = 0;
  bit request_write = 0;
  bit [7:0] request_address = 0;
  bit [31:0] request_data = 0;
  int idle_left = 0;
  bit done = 0;
  bit done_abandoned = 0;
  bit [31:0] done_data = 0;
  bit done_error = 0;
  int done_waits = 0;
  int waits = 0;
  realtime done_time = 0.0;
  longint unsigned accesses = 0;

  initial random = new(12);

  // ACCESS
  // idle < 0 draws the idle cycles before the setup phase. Waits counts the access cycles
  // with pready low. An access that presetn cuts short comes back abandoned.
  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] wdata, input int idle,
                        output bit [31:0] rdata, output bit error, output int wait_cycles, output bit abandoned);
    while (busy) begin @(posedge pclk); #0.1; end
    busy = 1;
    request_write = write;
    request_address = address;
    request_data = wdata;
    idle_left = idle < 0 ? random.range(0, cfg.apb_idle_max) : idle;
    done = 0;
    request = 1;
    while (!done) begin @(posedge pclk); #0.1; end
    rdata = done_data;
    error = done_error;
    wait_cycles = done_waits;
    abandoned = done_abandoned;
    busy = 0;
  endtask

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_paddr <= '0;
      apb_pwdata <= '0;
      if (phase != IDLE) begin
        done_abandoned = 1;
        done_data = 0;
        done_error = 0;
        done_waits = waits;
        done_time = $realtime;
        done = 1;
      end
      phase = IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (request && idle_left > 0) idle_left--;
          else if (request) begin
            request = 0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= request_write;
            apb_paddr <= request_address;
            apb_pwdata <= request_write ? request_data : 32'(random.next());
            phase = SETUP;
          end else begin
            apb_paddr <= 8'(random.next());
            apb_pwdata <= 32'(random.next());
            apb_pwrite <= 1'(random.next());
          end
        end
        SETUP: begin
          apb_penable <= 1'b1;
          waits = 0;
          phase = ACCESS;
        end
        ACCESS: begin
          if (apb_pready) begin
            if ($isunknown(apb_pslverr) || (!request_write && $isunknown(apb_prdata)))
              sb.fail($sformatf("APB response unknown at address %h", request_address));
            done_data = apb_prdata;
            done_error = apb_pslverr;
            done_waits = waits;
            done_abandoned = 0;
            done_time = $realtime;
            done = 1;
            accesses++;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            phase = IDLE;
          end else if (waits == WAIT_LIMIT) begin
            sb.fail($sformatf("APB access to %h not done after %0d cycles", request_address, WAIT_LIMIT));
            done_data = 0;
            done_error = 1;
            done_waits = waits;
            done_abandoned = 1;
            done = 1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            phase = IDLE;
          end else begin
            waits++;
          end
        end
      endcase
    end
  end

endmodule
