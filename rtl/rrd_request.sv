// Map-table request link, a short queue whose head is the port register.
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
  output logic [TAG_WIDTH-1:0]  sent_tag,

  output logic                  mt_valid,
  input  logic                  mt_ready,
  output logic [63:0]           mt_req
);

  localparam int DEPTH        = 4;
  localparam int REQUEST_BITS = UNIT_WIDTH + 8 + TAG_WIDTH;

  // Entry 0 drives the port. A push goes to the first place left free after
  // this cycle's transfer, so the queue stays packed towards entry 0.
  logic [DEPTH-1:0]        held;
  logic [REQUEST_BITS-1:0] request [DEPTH];
  logic [REQUEST_BITS-1:0] pushed;
  logic                    transfer;
  logic [DEPTH-1:0]        held_after;
  logic [DEPTH-1:0]        held_next;
  logic [DEPTH-1:0]        place;

  assign pushed     = {push_tag, push_mask, push_unit};
  assign transfer   = held[0] && mt_ready;
  assign held_after = transfer ? (held >> 1) : held;
  assign place      = held_after ^ (held_after << 1 | DEPTH'(1));
  assign held_next  = held_after | (push_valid ? place : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held         <= '0;
      request_room <= 1'b0;
      sent_valid   <= 1'b0;
      sent_tag     <= '0;
    end else begin
      held         <= held_next;
      request_room <= !held_next[DEPTH-1];
      sent_valid   <= transfer;
      sent_tag     <= request[0][REQUEST_BITS-1 -: TAG_WIDTH];
      assert (!push_valid || request_room);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic [REQUEST_BITS-1:0] shifted;

    if (i < DEPTH - 1) begin : g_shift
      assign shifted = request[i+1];
    end else begin : g_last
      assign shifted = request[i];
    end

    always_ff @(posedge clk) begin
      if (push_valid && place[i]) begin
        request[i] <= pushed;
      end else if (transfer) begin
        request[i] <= shifted;
      end
    end
  end

  assign mt_valid = held[0];
  assign mt_req   = {{(64 - REQUEST_BITS){1'b0}}, request[0]};

endmodule
