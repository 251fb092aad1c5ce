module rrd_tb_media (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mt_valid,
  output logic         mt_ready,
  input  logic [63:0]  mt_req,
  output logic         mr_valid,
  input  logic         mr_ready,
  output logic [127:0] mr_data,
  output logic [7:0]   mr_tag,
  output logic [2:0]   mr_sector,
  output logic         mr_last,
  output logic [15:0]  mr_guard
);

  import rrd_model_pkg::*;
  import rrd_tb_pkg::*;

  localparam bit [23:0] STRAY_SERIAL = 24'hFFFFFF;

  rrd_random random = null;
  rrd_random ready_random = null;
  rrd_random return_random = null;
  rrd_media_request pending [$];
  rrd_media_request active = null;
  bit returning = 0;                           // a return is chosen and on the link
  int choice = 0;
  media_tag_t stray_tags [$];
  bit [7:0] stray_masks [$];
  bit stray = 0;
  bit [36:0] unit = 0;
  media_tag_t tag = 0;
  bit [23:0] serial = 0;
  bit [7:0] left = 0;
  int sector = 0;
  int beat = 0;
  bit starting = 0;
  bit [15:0] guard = 0;
  int gap = 0;
  bit request_seen = 0;
  longint unsigned request_rise = 0;

  initial begin
    random = new(4);
    ready_random = new(5);
    return_random = new(6);
  end

  // A return of a tag that no unit waits for.
  function automatic void send_stray(media_tag_t stray_tag, bit [7:0] mask);
    stray_tags.push_back(stray_tag);
    stray_masks.push_back(mask);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !returning && stray_tags.size() == 0;
  endfunction

  function automatic int lowest(bit [7:0] mask);
    for (int s = 0; s < 8; s++) if (mask[s]) return s;
    return -1;
  endfunction

  function automatic void start_sector();
    guard = media_guard(unit, 3'(sector), serial);
    if (!stray && return_random.range(0, 999) < cfg.media_guard_error) begin
      active.bad[sector] = 1'b1;
      guard ^= 16'h0001 << return_random.range(0, 15);
    end
  endfunction

  function automatic int pick();
    int choice = -1;
    int ready [$];
    if (cfg.media_hold) return -1;
    foreach (pending[i]) if (pending[i].ready_at <= cycle) ready.push_back(i);
    if (ready.size() == 0) return -1;
    if (cfg.media_any_order) return ready[return_random.range(0, ready.size() - 1)];
    foreach (ready[i]) if (choice < 0 || pending[ready[i]].ready_at < pending[choice].ready_at) choice = ready[i];
    return choice;
  endfunction

  // Requests are taken before the returns of the same edge, so a media tag offered again
  // together with the first beat that frees it is caught.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      mt_ready <= 1'b0;
      request_seen = 0;
      mr_valid <= 1'b0;
      mr_data <= '0;
      mr_tag <= '0;
      mr_sector <= '0;
      mr_last <= 1'b0;
      mr_guard <= '0;
      pending.delete();
      stray_tags.delete();
      stray_masks.delete();
      active = null;
      returning = 0;
      stray = 0;
      gap = 0;
    end else begin
      // map-table requests
      if (mt_valid && !request_seen) begin
        request_seen = 1;
        request_rise = cycle;
      end
      if (mt_valid && mt_ready) begin
        automatic rrd_media_request r = sb.media_request(mt_req, request_rise, cycle);
        r.ready_at = cycle + longint'(random.range(cfg.media_latency_min, cfg.media_latency_max));
        pending.push_back(r);
        request_seen = 0;
      end
      mt_ready <= ready_random.chance(cfg.mt_ready);

      // media returns
      if (mr_valid && mr_ready) begin
        if (starting && !stray) sb.media_started(active, cycle);
        starting = 0;
        if (beat == 31) begin
          if (!stray && active.bad[sector]) sb.error_must[ERR_GUARD] = 1'b1;
          left[sector] = 1'b0;
          beat = 0;
          if (left == 0) begin
            if (stray) sb.error_must[ERR_MEDIA_TAG] = 1'b1;
            else sb.media_finished(active, cycle);
            active = null;
            returning = 0;
            stray = 0;
            if (return_random.chance(cfg.media_gap)) gap = return_random.range(1, 20);
          end else begin
            sector = lowest(left);
            start_sector();
          end
        end else begin
          beat++;
        end
      end

      // The choice is made in two steps on a flag, because one simulator mis-optimised a
      // handle tested again inside the branch that had just set it.
      choice = -1;
      if (!returning) begin
        if (gap > 0) gap--;
        else if (stray_tags.size() != 0) choice = -2;
        else choice = pick();
      end
      if (choice == -2) begin
        stray = 1;
        active = new();
        tag = stray_tags.pop_front();
        left = stray_masks.pop_front();
        unit = 37'(return_random.next());
        serial = STRAY_SERIAL;
      end else if (choice >= 0) begin
        active = pending[choice];
        pending.delete(choice);
        unit = active.unit;
        tag = active.tag;
        serial = 24'(active.serial);
        left = active.mask;
      end
      if (choice != -1) begin
        returning = 1;
        sector = lowest(left);
        beat = 0;
        starting = 1;
        start_sector();
      end

      // A beat that is not yet offered may be held back, so that a return lasts long.
      if (returning && cfg.media_beat_gap > 0 && !(mr_valid && !mr_ready) && return_random.chance(cfg.media_beat_gap)) begin
        mr_valid <= 1'b0;
      end else if (returning) begin
        mr_valid <= 1'b1;
        mr_data <= media_beat(unit, 3'(sector), 5'(beat), serial);
        mr_tag <= tag;
        mr_sector <= 3'(sector);
        mr_last <= beat == 31;
        mr_guard <= beat == 31 ? guard : 16'(mix64({serial, 8'(sector), 8'(beat)}));
      end else begin
        mr_valid <= 1'b0;
        mr_data <= {return_random.next(), return_random.next()};
        mr_tag <= media_tag_t'(return_random.next());
        mr_sector <= 3'(return_random.next());
        mr_last <= 1'(return_random.next());
        mr_guard <= 16'(return_random.next());
      end
    end
  end

endmodule
