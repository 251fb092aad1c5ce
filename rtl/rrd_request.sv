// Map-table request link, two port registers in turn with a short queue behind them.
module rrd_request
  import rrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push_valid,
  input  logic [UNIT_WIDTH-1:0] push_unit,
  input  logic [7:0]            push_mask,
  input  logic [TAG_WIDTH-1:0]  push_tag,
  output logic                  request_room,
  output logic                  sent_valid,
  output logic [TRACKER_ENTRY_WIDTH-1:0] sent_tag,

  output logic                  mt_valid,
  input  logic                  mt_ready,
  output logic [63:0]           mt_req
);

  localparam int REQUEST_BITS = UNIT_WIDTH + 8 + TAG_WIDTH;
  localparam int CAPACITY     = 4;                   // two port registers and two queued

  // PORT REGISTERS
  // The register under the pointer drives the port. A transfer only flips the
  // pointer and empties that register, so mt_ready, which arrives late, loads
  // four flops. The other register is refilled behind it in the next cycle.
  logic [1:0]              port_valid;
  logic [REQUEST_BITS-1:0] port_request [2];
  logic                    pointer;
  logic                    transfer;
  logic                    front_valid;
  logic                    back_valid;

  assign front_valid = port_valid[pointer];
  assign back_valid  = port_valid[!pointer];
  assign transfer    = front_valid && mt_ready;

  // QUEUE
  // Requests wait here while both port registers are full. A push goes to a
  // port register only when nothing waits ahead of it.
  logic [REQUEST_BITS-1:0] queued [2];
  logic                    queue_read;
  logic                    queue_write;
  logic [1:0]              queue_count;
  logic                    refill;
  logic                    refill_target;
  logic                    refill_from_queue;
  logic [REQUEST_BITS-1:0] pushed;
  logic [REQUEST_BITS-1:0] refill_request;
  logic [2:0]              occupancy;

  assign pushed            = {push_tag, push_mask, push_unit};
  assign refill_target     = front_valid ? !pointer : pointer;
  assign refill            = !back_valid && (queue_count != 2'd0 || push_valid);
  assign refill_from_queue = queue_count != 2'd0;
  assign refill_request    = refill_from_queue ? queued[queue_read] : pushed;
  assign occupancy         = 3'(port_valid[0]) + 3'(port_valid[1]) + 3'(queue_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= '0;
      pointer      <= 1'b0;
      queue_read   <= 1'b0;
      queue_write  <= 1'b0;
      queue_count  <= '0;
      request_room <= 1'b0;
      sent_valid   <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        port_valid[i] <= (port_valid[i] && !(transfer && pointer == 1'(i))) || (refill && refill_target == 1'(i));
      end
      pointer <= pointer ^ transfer;

      queue_read  <= queue_read ^ (refill && refill_from_queue);
      queue_write <= queue_write ^ (push_valid && !(refill && !refill_from_queue));
      queue_count <= queue_count + 2'(push_valid && !(refill && !refill_from_queue)) - 2'(refill && refill_from_queue);

      request_room <= occupancy + 3'(push_valid) < 3'(CAPACITY);
      sent_valid   <= transfer;
      assert (!push_valid || request_room);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      port_request[refill_target] <= refill_request;
    end
    if (push_valid && !(refill && !refill_from_queue)) begin
      queued[queue_write] <= pushed;
    end
    sent_tag <= port_request[pointer][UNIT_WIDTH + 8 +: TRACKER_ENTRY_WIDTH];
  end

  assign mt_valid = front_valid;
  assign mt_req   = {{(64 - REQUEST_BITS){1'b0}}, port_request[pointer]};

endmodule
