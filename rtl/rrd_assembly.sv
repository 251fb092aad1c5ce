// Assembly buffer of four 128-bit banks holding eight unit slots, with per-bank arbitration.
module rrd_assembly
  import rrd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,

  // slot allocation
  output logic                                  slot_free,
  output logic [ASM_SLOT_WIDTH-1:0]             free_slot,
  input  logic                                  take_valid,
  input  logic                                  fill_valid,
  input  logic [ASM_SLOT_WIDTH-1:0]             fill_slot,
  input  unit_info_t                            fill_info,
  input  logic [ASM_SLOTS-1:0]                  slot_claimed,

  // slot state
  output logic [ASM_SLOTS-1:0]                  slot_valid,
  output unit_info_t [ASM_SLOTS-1:0]            slot_info,
  output logic [ASM_SLOTS-1:0]                  slot_complete,
  output logic [ASM_SLOTS-1:0]                  slot_filling,
  output logic [ASM_SLOTS-1:0][7:0]             slot_bad,
  output logic [ASM_SLOTS-1:0]                  slot_reading,

  // splice writes
  input  logic                                  media_write,
  input  logic [BANK_WIDTH-1:0]                 media_write_bank,
  input  logic [ROW_WIDTH-1:0]                  media_write_row,
  input  logic [BEAT_WIDTH-1:0]                 media_write_data,
  input  logic                                  buffer_write,
  input  logic [BANK_WIDTH-1:0]                 buffer_write_bank,
  input  logic [ROW_WIDTH-1:0]                  buffer_write_row,
  input  logic [BEAT_WIDTH-1:0]                 buffer_write_data,

  // sectors landed
  input  logic                                  media_done,
  input  logic [ASM_SLOT_WIDTH-1:0]             media_done_slot,
  input  logic [2:0]                            media_done_sector,
  input  logic                                  media_done_bad,
  input  logic                                  buffer_done,
  input  logic [ASM_SLOT_WIDTH-1:0]             buffer_done_slot,
  input  logic [2:0]                            buffer_done_sector,
  input  logic                                  buffer_done_bad,

  // host DMA reads
  input  logic                                  read_valid,
  output logic                                  read_ready,
  output logic [BANKS-1:0]                      bank_reading,
  input  logic [BANK_WIDTH-1:0]                 read_bank,
  input  logic [ROW_WIDTH-1:0]                  read_row,
  output logic                                  read_data_valid,
  output logic [BEAT_WIDTH-1:0]                 read_data,
  input  logic                                  delivered_valid,
  input  logic [ASM_SLOT_WIDTH-1:0]             delivered_slot
);

  // Slot s lives in bank s[2:1], in the half of the bank given by s[0].

  // SLOT STATE
  // A slot is reserved when a unit takes it and valid once the unit's fields
  // fill it, in the same cycle for an all-fresh unit and two cycles later for
  // a media unit, whose beats may already arrive while it is reserved. It is
  // freed when the unit's last beat has left on the host stream.
  logic [ASM_SLOTS-1:0]  take_select;
  logic [ASM_SLOTS-1:0]  fill_select;
  logic [ASM_SLOTS-1:0]  reserved;
  logic [ASM_SLOTS-1:0]  free_select;
  logic [ASM_SLOTS-1:0]  media_select;
  logic [ASM_SLOTS-1:0]  buffer_select;
  logic [7:0]            media_sector_bit;
  logic [7:0]            buffer_sector_bit;
  logic                  read_grant;
  logic                  read_main_valid;
  logic [BANK_WIDTH-1:0] read_main_bank;
  logic [ROW_WIDTH-1:0]  read_main_row;

  always_comb begin
    take_select   = '0;
    fill_select   = '0;
    free_select   = '0;
    media_select  = '0;
    buffer_select = '0;
    take_select[free_slot]          = take_valid;
    fill_select[fill_slot]          = fill_valid;
    free_select[delivered_slot]     = delivered_valid;
    media_select[media_done_slot]   = media_done;
    buffer_select[buffer_done_slot] = buffer_done;
  end

  assign media_sector_bit  = 8'd1 << media_done_sector;
  assign buffer_sector_bit = 8'd1 << buffer_done_sector;

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_slot
    logic       info_clk;
    unit_info_t info_q;
    logic [7:0] landed_q;
    logic [7:0] bad_q;
    logic [7:0] landed_set;
    logic [7:0] bad_set;

    assign landed_set = (media_select[k] ? media_sector_bit : 8'd0) | (buffer_select[k] ? buffer_sector_bit : 8'd0);
    assign bad_set    = (media_select[k] && media_done_bad ? media_sector_bit : 8'd0)
                        | (buffer_select[k] && buffer_done_bad ? buffer_sector_bit : 8'd0);

    rrd_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (fill_select[k]),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q <= fill_info;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[k] <= 1'b0;
        reserved[k]   <= 1'b0;
        landed_q      <= '0;
        bad_q         <= '0;
      end else begin
        reserved[k] <= (reserved[k] || take_select[k]) && !fill_select[k];
        if (fill_select[k]) begin
          slot_valid[k] <= 1'b1;
          landed_q      <= '0;
          bad_q         <= '0;
        end else begin
          if (free_select[k]) begin
            slot_valid[k] <= 1'b0;
          end
          landed_q <= landed_q | landed_set;
          bad_q    <= bad_q | bad_set;
        end
      end
    end

    assign slot_info[k]     = info_q;
    assign slot_bad[k]      = bad_q;
    assign slot_complete[k] = slot_valid[k] && landed_q == info_q.requested;
    assign slot_filling[k]  = reserved[k] || (slot_valid[k] && landed_q != info_q.requested);
    assign slot_reading[k]  = slot_valid[k] && (info_q.fresh & ~landed_q) != 8'd0;
  end

  // ALLOCATION
  // A unit being streamed has its bank before a media return and shares it
  // with buffer beats, so a unit filling beside it would hold the media link
  // for the whole stream, or slow it. A new unit goes to a bank with both
  // slots free, else beside a unit still filling, else beside a complete unit
  // that the host DMA has not started (it then waits while this one fills). A
  // slot beside a unit that the host DMA claims (one being streamed, or one
  // of the two oldest complete units) is not offered. The new unit waits
  // until that unit has been streamed, which frees the whole bank.
  logic [ASM_SLOTS-1:0]      vacant;
  logic [ASM_SLOTS-1:0]      partner_vacant;
  logic [ASM_SLOTS-1:0]      partner_filling;
  logic [ASM_SLOTS-1:0]      partner_claimed;
  logic [ASM_SLOTS-1:0]      empty_bank;
  logic [ASM_SLOTS-1:0]      beside_filling;
  logic [ASM_SLOTS-1:0]      beside_waiting;
  logic [ASM_SLOTS-1:0]      choice;
  logic [ASM_SLOTS-1:0]      choice_first;
  logic [ASM_SLOT_WIDTH-1:0] choice_index;

  assign vacant = ~slot_valid & ~reserved & ~take_select;

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_partner
    assign partner_vacant[k]    = vacant[k ^ 1];
    assign partner_filling[k]   = slot_filling[k ^ 1];
    assign partner_claimed[k]   = slot_claimed[k ^ 1];
  end

  assign empty_bank     = vacant & partner_vacant;
  assign beside_filling = vacant & partner_filling;
  assign beside_waiting = vacant & ~partner_claimed;
  assign choice         = (empty_bank != '0) ? empty_bank
                          : (beside_filling != '0) ? beside_filling
                          : beside_waiting;
  assign choice_first   = choice & ~(choice - ASM_SLOTS'(1));
  assign choice_index   = {|choice_first[7:4], |{choice_first[7:6], choice_first[3:2]},
                           |{choice_first[7], choice_first[5], choice_first[3], choice_first[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
      free_slot <= '0;
    end else begin
      slot_free <= beside_waiting != '0;
      free_slot <= choice_index;
    end
  end

  // READ SKID
  logic                      read_spare_valid;
  logic [BANK_WIDTH-1:0]     read_spare_bank;
  logic [ROW_WIDTH-1:0]      read_spare_row;
  logic                      read_accept;
  logic                      read_advance;

  assign read_accept  = read_valid && read_ready;
  assign read_advance = !read_main_valid || read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_main_valid  <= 1'b0;
      read_spare_valid <= 1'b0;
      read_ready       <= 1'b0;
    end else begin
      if (read_advance) begin
        read_main_valid  <= read_spare_valid || read_accept;
        read_spare_valid <= 1'b0;
        read_ready       <= 1'b1;
      end else if (read_accept) begin
        read_spare_valid <= 1'b1;
        read_ready       <= 1'b0;
      end else begin
        read_ready       <= !read_spare_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      read_main_bank <= read_spare_valid ? read_spare_bank : read_bank;
      read_main_row  <= read_spare_valid ? read_spare_row : read_row;
    end
    if (!read_advance && read_accept) begin
      read_spare_bank <= read_bank;
      read_spare_row  <= read_row;
    end
  end

  // BANKS
  // The splice never sends two writes to one bank, and a read takes a bank
  // only in a cycle in which neither write uses it. A read waiting for its
  // bank holds a media return into the other slot of that bank (rrd_media)
  // and goes once before a buffer beat into it (rrd_splice), so a fill beside
  // a unit being streamed, from either source, never holds its reads back.
  logic [BANKS-1:0]                 media_hit;
  logic [BANKS-1:0]                 buffer_hit;
  logic [BANKS-1:0]                 read_hit;
  logic [BANKS-1:0][BEAT_WIDTH-1:0] bank_read_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  select_q;
    logic                  write_q;
    logic [ROW_WIDTH-1:0]  address_q;
    logic [BEAT_WIDTH-1:0] data_q;
    logic                  data_clk;

    assign media_hit[b]  = media_write && media_write_bank == BANK_WIDTH'(b);
    assign buffer_hit[b] = buffer_write && buffer_write_bank == BANK_WIDTH'(b);
    assign read_hit[b]   = read_main_valid && read_main_bank == BANK_WIDTH'(b) && !media_hit[b] && !buffer_hit[b];
    assign bank_reading[b] = read_main_valid && read_main_bank == BANK_WIDTH'(b);

    rrd_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (media_hit[b] || buffer_hit[b]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        select_q <= media_hit[b] || buffer_hit[b] || read_hit[b];
        write_q  <= media_hit[b] || buffer_hit[b];
        assert (!(media_hit[b] && buffer_hit[b]));
      end
    end

    // The address loads in every cycle, since it is ignored while the bank is
    // not selected.
    always_ff @(posedge clk) begin
      address_q <= media_hit[b] ? media_write_row : buffer_hit[b] ? buffer_write_row : read_main_row;
    end

    always_ff @(posedge data_clk) begin
      data_q <= media_hit[b] ? media_write_data : buffer_write_data;
    end

    rrd_sram_512x64 u_sram_lo (
      .clk        (clk),
      .test_mode  (test_mode),
      .select     (select_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (data_q[63:0]),
      .write_mask ('1),
      .read_data  (bank_read_data[b][63:0])
    );

    rrd_sram_512x64 u_sram_hi (
      .clk        (clk),
      .test_mode  (test_mode),
      .select     (select_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (data_q[127:64]),
      .write_mask ('1),
      .read_data  (bank_read_data[b][127:64])
    );
  end

  assign read_grant = |read_hit;

  // READ RETURN
  // A read granted at one edge is at the macro on the next, in its capture
  // register on the one after, and leaves through the bank mux a cycle later.
  logic [2:0]            return_valid;
  logic [BANK_WIDTH-1:0] return_bank [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid    <= '0;
      read_data_valid <= 1'b0;
    end else begin
      return_valid    <= {return_valid[1:0], read_grant};
      read_data_valid <= return_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    return_bank[0] <= read_main_bank;
    return_bank[1] <= return_bank[0];
    return_bank[2] <= return_bank[1];
    read_data      <= bank_read_data[return_bank[2]];
  end

endmodule
