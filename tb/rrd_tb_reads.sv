module rrd_tb_reads (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [95:0] rd_desc,
  input  logic        cpl_valid,
  input  logic        cpl_ready
);

  import rrd_model_pkg::*;
  import rrd_tb_pkg::*;

  rrd_random random = null;
  rrd_desc pending [$];
  rrd_desc current = null;
  int generated = 0;

  initial random = new(1);

  function automatic void send(rrd_desc d);
    pending.push_back(d);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && current == null;
  endfunction

  // RANDOM DESCRIPTORS
  function automatic rrd_desc generate_one();
    bit pool = random.chance(cfg.read_pool);
    int length = random.range(1, cfg.read_units_max);
    bit [36:0] start;
    bit [39:0] first;
    int count;
    if (random.range(0, 999) < cfg.read_long) length = random.range(20, 48);
    if (pool) start = cfg.pool_unit(random.range(0, cfg.write_units - 1)) - 37'(random.range(0, 1));
    else start = cfg.miss_base + 37'(random.range(0, 1 << 22));
    first = {start, 3'd0};
    count = length * 8;
    if (random.chance(cfg.read_unaligned)) begin
      int head = random.range(0, 7);
      int tail = random.range(0, 7);
      first = first + 40'(head);
      count = count - head - tail;
      if (count < 1) count = 1;
    end
    if (random.range(0, 999) < cfg.read_empty) count = 0;
    generated++;
    return sb.make_desc(first, 16'(count), 3'(random.range(0, 7)));
  endfunction

  // LINK
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      rd_valid <= 1'b0;
      rd_desc <= '0;
      current = null;
      pending.delete();
    end else begin
      if (checks_on && rd_ready && !(cpl_valid && cpl_ready) && sb.accepted_outstanding() >= 32)
        sb.fail("rd_ready high with 32 descriptors outstanding");
      if (rd_valid && rd_ready) begin
        sb.desc_accepted(current, cycle);
        current = null;
      end
      if (current == null && pending.size() == 0 && cfg.read_auto && sb.outstanding() < cfg.read_outstanding)
        pending.push_back(generate_one());
      if (current == null && pending.size() != 0 && pending[0].not_before <= cycle &&
          !random.chance(cfg.descriptor_gap)) begin
        current = pending.pop_front();
        rd_valid <= 1'b1;
        rd_desc <= descriptor(current.first, current.count, current.queue, current.tag, 21'(random.next()));
      end else if (current == null) begin
        rd_valid <= 1'b0;
        rd_desc <= {random.next(), random.next()};
      end
    end
  end

endmodule
