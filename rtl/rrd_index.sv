// Four-way open-write index with SEC-DED protection, held-slot bits and post-reset clear.
module rrd_index
  import rrd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  output logic                    clear_running,

  // lookup reads
  input  logic                    lookup_read,
  input  logic [SET_WIDTH-1:0]    lookup_set,
  output logic                    lookup_allowed,

  // update reads and writes
  input  logic                    update_read,
  input  logic                    update_write,
  input  logic                    update_held_write,  // held bit only, else the entry
  input  logic                    update_held,
  input  logic [SET_WIDTH-1:0]    update_set,
  input  logic [1:0]              update_way,
  input  index_entry_t            update_entry,       // stable from the cycle before the write
  input  logic [1:0]              update_inject,

  // read result, in the third cycle after the request
  output index_entry_t [WAYS-1:0] way_entry,
  output logic [WAYS-1:0]         way_corrected,
  output logic [WAYS-1:0]         way_uncorrectable,
  output logic [WAYS-1:0]         way_held,

  // write at the SRAM pins in this cycle
  output logic                    written,
  output logic [SET_WIDTH-1:0]    written_set
);

  // HSIAO CODE
  // Each data column is odd weight: all 35 weight-3 columns and 13 weight-5
  // columns chosen to keep every row at 24 or 25 data bits.
  localparam logic [ENTRY_BITS-1:0] CHECK_ROW [CHECK_BITS] = '{
    48'h3fb844b12cb7,
    48'h57d88952555b,
    48'h8df912649a6d,
    48'heafa2388e38e,
    48'hf36c3c0f03f0,
    48'hfc77c00ffc00,
    48'hff87fff00000
  };

  function automatic logic [CHECK_BITS-1:0] check_bits(input logic [ENTRY_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    for (int row = 0; row < CHECK_BITS; row++) begin
      check[row] = ^(data & CHECK_ROW[row]);
    end
    return check;
  endfunction

  // CLEAR AFTER RESET
  logic [SET_WIDTH-1:0] clear_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_running <= 1'b1;
      clear_set     <= '0;
    end else if (clear_running) begin
      clear_set <= clear_set + 1'b1;
      if (clear_set == SET_WIDTH'(SETS - 1)) begin
        clear_running <= 1'b0;
      end
    end
  end

  // ENCODE
  // The entry is encoded a cycle ahead of its write, so that only the
  // injection flip lies between this register and the SRAM data registers.
  logic [WORD_BITS-1:0] encoded;
  logic [WORD_BITS-1:0] inject_flip;

  always_ff @(posedge clk) begin
    encoded <= {check_bits(update_entry), update_entry};
  end

  assign inject_flip = update_inject[1] ? WORD_BITS'(3'b110) :
                       update_inject[0] ? WORD_BITS'(3'b010) : '0;

  // PORT ARBITRATION
  // Update accesses and the clear take the cycle, lookups wait. Word bit 55
  // is the held bit of slot {way, set}, outside the code. Entry writes mask
  // it off and held-bit writes mask off the entry. The clear writes both.
  assign lookup_allowed = !clear_running && !update_read && !update_write;

  logic [WAYS-1:0]      select_next;
  logic [WAYS-1:0]      write_next;
  logic [SET_WIDTH-1:0] address_next;
  logic [WORD_BITS:0]   word_next;
  logic                 entry_mask_next;
  logic                 held_mask_next;

  always_comb begin
    select_next     = '0;
    write_next      = '0;
    address_next    = lookup_set;
    word_next       = {update_held, encoded ^ inject_flip};
    entry_mask_next = !update_held_write;
    held_mask_next  = update_held_write;
    if (clear_running) begin
      select_next     = '1;
      write_next      = '1;
      address_next    = clear_set;
      word_next       = '0;
      entry_mask_next = 1'b1;
      held_mask_next  = 1'b1;
    end else if (update_write) begin
      select_next[update_way] = 1'b1;
      write_next[update_way]  = 1'b1;
      address_next            = update_set;
    end else if (update_read) begin
      select_next  = '1;
      address_next = update_set;
    end else if (lookup_read) begin
      select_next = '1;
    end
  end

  // WAYS
  logic [WAYS-1:0]      write_q;
  logic [SET_WIDTH-1:0] address_q [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                 select_q;
    logic [WORD_BITS:0]   word_q;
    logic                 entry_mask_q;
    logic                 held_mask_q;
    logic [63:0]          read_data;
    logic [WORD_BITS-1:0] stored;
    logic [CHECK_BITS-1:0] syndrome;
    logic [ENTRY_BITS-1:0] flip;
    logic                 check_error;

    // SRAM input registers, placed at the pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_q     <= 1'b0;
        write_q[way] <= 1'b0;
      end else begin
        select_q     <= select_next[way];
        write_q[way] <= write_next[way];
      end
    end

    // Address, data and mask are qualified by select and need no reset
    always_ff @(posedge clk) begin
      address_q[way] <= address_next;
      word_q         <= word_next;
      entry_mask_q   <= entry_mask_next;
      held_mask_q    <= held_mask_next;
    end

    rrd_sram_512x64 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .select     (select_q),
      .write      (write_q[way]),
      .address    (address_q[way]),
      .write_data ({{(63 - WORD_BITS){1'b0}}, word_q}),
      .write_mask ({{(63 - WORD_BITS){entry_mask_q}}, held_mask_q, {WORD_BITS{entry_mask_q}}}),
      .read_data  (read_data)
    );

    // Correction and detection
    assign stored   = read_data[WORD_BITS-1:0];
    assign syndrome = check_bits(stored[ENTRY_BITS-1:0]) ^ stored[WORD_BITS-1:ENTRY_BITS];

    always_comb begin
      for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
        logic [CHECK_BITS-1:0] column;
        for (int row = 0; row < CHECK_BITS; row++) begin
          column[row] = CHECK_ROW[row][bit_index];
        end
        flip[bit_index] = syndrome == column;
      end
    end

    assign check_error = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;

    assign way_held[way]          = read_data[WORD_BITS];
    assign way_entry[way]         = stored[ENTRY_BITS-1:0] ^ flip;
    assign way_corrected[way]     = |flip || check_error;
    assign way_uncorrectable[way] = syndrome != '0 && !(|flip) && !check_error;
  end

  assign written     = |write_q;
  assign written_set = address_q[0];

endmodule
