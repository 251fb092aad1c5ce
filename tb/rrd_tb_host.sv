module rrd_tb_host (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hs_tvalid,
  output logic         hs_tready,
  input  logic [127:0] hs_tdata,
  input  logic         hs_tlast,
  input  logic [2:0]   hs_tid,
  input  logic [33:0]  hs_tuser,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [31:0]  cpl_data
);

  import rrd_tb_pkg::*;

  rrd_random stream_random = null;
  rrd_random completion_random = null;
  longint unsigned beats = 0;
  int pattern = 0;                             // cycle within the ready pattern

  initial begin
    stream_random = new(10);
    completion_random = new(11);
  end

  // The stream is taken before the completions of the same edge, so a completion that
  // arrives together with the last beat of its descriptor is caught.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      hs_tready <= 1'b0;
      cpl_ready <= 1'b0;
    end else begin
      if (sb.host_cycles_check) sb.host_ready(hs_tready, cycle);
      if (hs_tvalid && hs_tready) begin
        beats++;
        if (cfg.hs_beats > 0) cfg.hs_beats--;
        sb.hs_beat(hs_tdata, hs_tlast, hs_tid, hs_tuser, cycle);
      end
      if (cpl_valid && cpl_ready) sb.completion(cpl_data, cycle);
      if (cfg.hs_on > 0) begin
        hs_tready <= pattern < cfg.hs_on && cfg.hs_beats != 0;
        pattern = (pattern + 1) % (cfg.hs_on + cfg.hs_off);
      end else begin
        hs_tready <= stream_random.chance(cfg.hs_ready) && cfg.hs_beats != 0;
      end
      cpl_ready <= completion_random.chance(cfg.cpl_ready);
    end
  end

endmodule
