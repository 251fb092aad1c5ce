// Sector splice into the assembly banks, with the CRC-16 guard check of every sector.
module rrd_splice
  import rrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // media beats, held back for a blocked buffer beat
  input  logic                      media_valid,
  input  logic [ASM_SLOT_WIDTH-1:0] media_slot,
  input  logic [2:0]                media_sector,
  input  logic [4:0]                media_beat,
  input  logic [BEAT_WIDTH-1:0]     media_data,
  input  logic                      media_last,
  input  logic [15:0]               media_guard,
  output logic                      media_hold,

  // banks with a host DMA read waiting
  input  logic [BANKS-1:0]          bank_reading,

  // buffer beats
  input  logic                      buffer_valid,
  output logic                      buffer_ready,
  input  logic [ASM_SLOT_WIDTH-1:0] buffer_slot,
  input  logic [2:0]                buffer_sector,
  input  logic [4:0]                buffer_beat,
  input  logic [BEAT_WIDTH-1:0]     buffer_data,
  input  logic                      buffer_error,
  input  logic                      buffer_last,
  input  logic [15:0]               buffer_guard,

  // bank writes, never two to one bank
  output logic                      media_write,
  output logic [BANK_WIDTH-1:0]     media_write_bank,
  output logic [ROW_WIDTH-1:0]      media_write_row,
  output logic [BEAT_WIDTH-1:0]     media_write_data,
  output logic                      buffer_write,
  output logic [BANK_WIDTH-1:0]     buffer_write_bank,
  output logic [ROW_WIDTH-1:0]      buffer_write_row,
  output logic [BEAT_WIDTH-1:0]     buffer_write_data,

  // sectors landed
  output logic                      media_done,
  output logic [ASM_SLOT_WIDTH-1:0] media_done_slot,
  output logic [2:0]                media_done_sector,
  output logic                      media_done_bad,
  output logic                      buffer_done,
  output logic [ASM_SLOT_WIDTH-1:0] buffer_done_slot,
  output logic [2:0]                buffer_done_sector,
  output logic                      buffer_done_bad,

  output logic                      error_guard
);

  localparam logic [15:0] CRC_INITIAL = 16'hFFFF;

  // CRC-16 over one beat, bytes in order and each byte most significant bit
  // first, one bit at a time. Used only at elaboration.
  function automatic logic [15:0] crc_serial(input logic [15:0] crc, input logic [BEAT_WIDTH-1:0] data);
    logic [15:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < BEAT_WIDTH / 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        value = {value[14:0], 1'b0} ^ ((value[15] ^ data[8 * byte_index + bit_index]) ? 16'h1021 : 16'h0000);
      end
    end
    return value;
  endfunction

  // CRC MATRICES
  // The update is linear, so each bit of the next CRC is the XOR of fixed
  // bits of the beat (the data term) and of the running value (the state
  // term). The masks are found by running the serial CRC on unit vectors, and
  // each bit then synthesizes as one balanced XOR tree.
  typedef logic [15:0][BEAT_WIDTH-1:0] data_matrix_t;
  typedef logic [15:0][15:0]           state_matrix_t;

  function automatic data_matrix_t data_matrix();
    data_matrix_t matrix;
    logic [15:0]  column;
    for (int i = 0; i < BEAT_WIDTH; i++) begin
      column = crc_serial(16'h0000, BEAT_WIDTH'(1) << i);
      for (int j = 0; j < 16; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  function automatic state_matrix_t state_matrix();
    state_matrix_t matrix;
    logic [15:0]   column;
    for (int i = 0; i < 16; i++) begin
      column = crc_serial(16'(1) << i, '0);
      for (int j = 0; j < 16; j++) begin
        matrix[j][i] = column[j];
      end
    end
    return matrix;
  endfunction

  localparam data_matrix_t  DATA_MATRIX  = data_matrix();
  localparam state_matrix_t STATE_MATRIX = state_matrix();

  function automatic logic [15:0] data_term(input logic [BEAT_WIDTH-1:0] data);
    logic [15:0] term;
    for (int j = 0; j < 16; j++) begin
      term[j] = ^(data & DATA_MATRIX[j]);
    end
    return term;
  endfunction

  function automatic logic [15:0] state_term(input logic [15:0] crc);
    logic [15:0] term;
    for (int j = 0; j < 16; j++) begin
      term[j] = ^(crc & STATE_MATRIX[j]);
    end
    return term;
  endfunction

  // MEDIA WRITE
  // A media beat in this register has the first claim on its bank, so the
  // register drains in every cycle. The media path holds a beat back while a
  // host DMA read waits for its bank.
  logic                      media_clk;

  rrd_clock_gate u_media_gate (
    .clk         (clk),
    .enable      (media_valid),
    .test_enable (scan_en),
    .gated_clk   (media_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_write <= 1'b0;
    end else begin
      media_write <= media_valid;
    end
  end

  always_ff @(posedge media_clk) begin
    media_write_bank <= media_slot[2:1];
    media_write_row  <= {media_slot[0], media_sector, media_beat};
    media_write_data <= media_data;
  end

  // BUFFER WRITE
  // A buffer beat waits while the media beat of the same cycle uses its bank.
  // The media path then holds its next beat for a cycle, so that the bank is
  // free for the buffer beat at the next edge. Without the hold, a media return
  // into the bank kept the buffer beat, and every buffer beat behind it, for
  // up to a whole return. A host DMA read that waits for the bank goes first,
  // once, and the buffer beat writes at the next edge, so a burst into the
  // other slot of a unit being streamed takes turns with that unit's reads,
  // and neither waits more than a cycle for the other.
  logic                      buffer_held;
  logic [ASM_SLOT_WIDTH-1:0] buffer_write_slot;
  logic                      buffer_blocked;
  logic                      read_first;
  logic                      buffer_yielded;
  logic                      buffer_go;
  logic                      buffer_load;
  logic                      buffer_clk;
  logic [2:0]                buffer_held_sector;
  logic [4:0]                buffer_held_beat;
  logic                      buffer_held_error;
  logic                      buffer_held_last;
  logic [15:0]               buffer_held_guard;

  assign buffer_write_bank = buffer_write_slot[2:1];
  assign media_hold        = buffer_held && media_write && media_write_bank == buffer_write_bank;
  assign read_first        = buffer_held && bank_reading[buffer_write_bank] && !buffer_yielded;
  assign buffer_blocked    = media_hold || read_first;
  assign buffer_go         = buffer_held && !buffer_blocked;
  assign buffer_ready      = !buffer_held || buffer_go;
  assign buffer_load       = buffer_valid && buffer_ready;
  assign buffer_write      = buffer_go;

  rrd_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_held    <= 1'b0;
      buffer_yielded <= 1'b0;
    end else begin
      if (buffer_ready) begin
        buffer_held <= buffer_valid;
      end
      buffer_yielded <= !buffer_go && (read_first || buffer_yielded);
    end
  end

  always_ff @(posedge buffer_clk) begin
    buffer_write_slot  <= buffer_slot;
    buffer_write_row   <= {buffer_slot[0], buffer_sector, buffer_beat};
    buffer_write_data  <= buffer_data;
    buffer_held_sector <= buffer_sector;
    buffer_held_beat   <= buffer_beat;
    buffer_held_error  <= buffer_error;
    buffer_held_last   <= buffer_last;
    buffer_held_guard  <= buffer_guard;
  end

  // DATA TERMS
  // Registered beside the write, when the beat leaves for its bank, so the CRC
  // state loop below holds only the state term.
  logic                      media_term_valid;
  logic [15:0]               media_term;
  logic [ASM_SLOT_WIDTH-1:0] media_term_slot;
  logic [2:0]                media_term_sector;
  logic                      media_term_first;
  logic                      media_term_last;
  logic [15:0]               media_term_guard;
  logic                      buffer_term_valid;
  logic [15:0]               buffer_term;
  logic [ASM_SLOT_WIDTH-1:0] buffer_term_slot;
  logic [2:0]                buffer_term_sector;
  logic                      buffer_term_first;
  logic                      buffer_term_error;
  logic                      buffer_term_last;
  logic [15:0]               buffer_term_guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_term_valid  <= 1'b0;
      buffer_term_valid <= 1'b0;
    end else begin
      media_term_valid  <= media_valid;
      buffer_term_valid <= buffer_go;
    end
  end

  always_ff @(posedge media_clk) begin
    media_term        <= data_term(media_data);
    media_term_slot   <= media_slot;
    media_term_sector <= media_sector;
    media_term_first  <= media_beat == 5'd0;
    media_term_last   <= media_last;
    media_term_guard  <= media_guard;
  end

  always_ff @(posedge clk) begin
    if (buffer_go) begin
      buffer_term        <= data_term(buffer_write_data);
      buffer_term_slot   <= buffer_write_slot;
      buffer_term_sector <= buffer_held_sector;
      buffer_term_first  <= buffer_held_beat == 5'd0;
      buffer_term_error  <= buffer_held_error;
      buffer_term_last   <= buffer_held_last;
      buffer_term_guard  <= buffer_held_guard;
    end
  end

  // RUNNING CRC
  // Media returns one sector at a time. Buffer bursts of different read IDs
  // interleave beat by beat, so each ID keeps its own CRC and error flag. The
  // first beat of a sector starts from the initial value, so the state needs
  // no reset.
  logic [15:0] media_crc;
  logic [15:0] media_crc_next;
  logic [15:0] buffer_crc [ASM_SLOTS];
  logic        buffer_failed [ASM_SLOTS];
  logic [15:0] buffer_crc_next;
  logic        buffer_failed_next;

  assign media_crc_next     = state_term(media_term_first ? CRC_INITIAL : media_crc) ^ media_term;
  assign buffer_crc_next    = state_term(buffer_term_first ? CRC_INITIAL : buffer_crc[buffer_term_slot]) ^ buffer_term;
  assign buffer_failed_next = buffer_term_error || (!buffer_term_first && buffer_failed[buffer_term_slot]);

  always_ff @(posedge clk) begin
    if (media_term_valid) begin
      media_crc <= media_crc_next;
    end
  end

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_buffer_crc
    always_ff @(posedge clk) begin
      if (buffer_term_valid && buffer_term_slot == ASM_SLOT_WIDTH'(k)) begin
        buffer_crc[k]    <= buffer_crc_next;
        buffer_failed[k] <= buffer_failed_next;
      end
    end
  end

  // SECTOR CHECK
  logic media_mismatch;
  logic buffer_mismatch;

  assign media_mismatch  = media_crc_next != media_term_guard;
  assign buffer_mismatch = buffer_crc_next != buffer_term_guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      media_done  <= 1'b0;
      buffer_done <= 1'b0;
      error_guard <= 1'b0;
    end else begin
      media_done  <= media_term_valid && media_term_last;
      buffer_done <= buffer_term_valid && buffer_term_last;
      error_guard <= (media_term_valid && media_term_last && media_mismatch)
                     || (buffer_term_valid && buffer_term_last && buffer_mismatch);
    end
  end

  always_ff @(posedge clk) begin
    media_done_slot    <= media_term_slot;
    media_done_sector  <= media_term_sector;
    media_done_bad     <= media_mismatch;
    buffer_done_slot   <= buffer_term_slot;
    buffer_done_sector <= buffer_term_sector;
    buffer_done_bad    <= buffer_mismatch || buffer_failed_next;
  end

endmodule
