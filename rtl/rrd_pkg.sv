// Sizes, field layouts and the records passed between units.
package rrd_pkg;

  // SIZES
  localparam int TRACKER_ENTRIES = 96;          // planned 96, allowed 32 to 128; places nearest 95,000 instances
  localparam int TRACKER_ENTRY_WIDTH = 7;       // tracker entry number
  localparam int TAG_WIDTH       = 8;           // media tag, tracker entry and its generation bit
  localparam int SCAN_CHAINS     = 32;
  localparam int LANDING_ENTRIES = 32;
  localparam int WAYS            = 4;
  localparam int SETS            = 512;
  localparam int SET_WIDTH       = 9;
  localparam int UNIT_WIDTH      = 37;          // map-unit address
  localparam int TAG_BITS        = UNIT_WIDTH - SET_WIDTH;
  localparam int SLOT_WIDTH      = 11;          // buffer slot
  localparam int ASM_SLOTS       = 8;           // assembly unit slots, two per bank
  localparam int BANKS           = 4;
  localparam int DESC_ENTRIES    = 32;          // outstanding descriptors
  localparam int DESC_ID_WIDTH   = 5;
  localparam int UNIT_INDEX_WIDTH = 14;
  localparam int RELEASE_ENTRIES = 8;
  localparam int BEAT_WIDTH      = 128;
  localparam int ASM_SLOT_WIDTH  = 3;           // assembly slot, also the buffer read ID
  localparam int BANK_WIDTH      = 2;
  localparam int ROW_WIDTH       = 9;           // bank row: slot within bank, sector, beat
  localparam int LANDING_WIDTH   = 5;           // landing entry number
  localparam int UNIT_COUNT_WIDTH = 14;         // units of one descriptor, 0 to 8,193
  localparam int TRACKER_COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1);
  localparam int ENTRY_BITS      = 48;          // index entry under SEC-DED
  localparam int CHECK_BITS      = 7;
  localparam int WORD_BITS       = ENTRY_BITS + CHECK_BITS;

  // UPDATE OPERATIONS
  localparam logic [1:0] OP_NONE  = 2'd0;
  localparam logic [1:0] OP_OPEN  = 2'd1;
  localparam logic [1:0] OP_LAND  = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // ERROR BITS
  localparam int ERR_OPEN_BUSY   = 0;
  localparam int ERR_OPEN_SLOT   = 1;
  localparam int ERR_LAND_ENTRY  = 2;
  localparam int ERR_LAND_WAY    = 3;
  localparam int ERR_OP          = 4;
  localparam int ERR_INDEX       = 5;
  localparam int ERR_GUARD       = 6;
  localparam int ERR_RESP        = 7;
  localparam int ERR_MEDIA_TAG   = 8;
  localparam int ERR_READ_ID     = 9;
  localparam int ERROR_BITS      = 10;

  // INDEX WORD
  // 0 valid, 28:1 tag, 39:29 slot, 47:40 fresh mask, 54:48 check bits, 63:55 zero
  typedef struct packed {
    logic [7:0]            fresh;
    logic [SLOT_WIDTH-1:0] slot;
    logic [TAG_BITS-1:0]   tag;
    logic                  valid;
  } index_entry_t;                              // 48 bits under SEC-DED

  // MAP UNIT, intake to lookup
  typedef struct packed {
    logic [UNIT_WIDTH-1:0]       unit;
    logic [7:0]                  requested;
    logic [DESC_ID_WIDTH-1:0]    desc_id;
    logic [UNIT_INDEX_WIDTH-1:0] unit_index;
    logic [2:0]                  queue;
    logic [15:0]                 command_tag;
  } lookup_unit_t;

  // DESCRIPTOR, intake to completion; a unit count of 0 marks an invalid descriptor
  typedef struct packed {
    logic [DESC_ID_WIDTH-1:0]    desc_id;
    logic [2:0]                  queue;
    logic [15:0]                 command_tag;
    logic [UNIT_COUNT_WIDTH-1:0] unit_count;
  } descriptor_t;

  // LOOKUP DECISION, lookup to tracker
  typedef struct packed {
    logic [UNIT_WIDTH-1:0]       unit;
    logic [7:0]                  requested;
    logic [7:0]                  fresh;        // requested sectors held in the buffer
    logic [SLOT_WIDTH-1:0]       slot;
    logic                        index_error;
    logic [DESC_ID_WIDTH-1:0]    desc_id;
    logic [UNIT_INDEX_WIDTH-1:0] unit_index;
    logic [2:0]                  queue;
    logic [15:0]                 command_tag;
  } decision_t;

  // UNIT IN ASSEMBLY, tracker to assembly slot; the decision less its map-unit address
  typedef struct packed {
    logic [7:0]                  requested;
    logic [7:0]                  fresh;
    logic [SLOT_WIDTH-1:0]       slot;
    logic                        index_error;
    logic [DESC_ID_WIDTH-1:0]    desc_id;
    logic [UNIT_INDEX_WIDTH-1:0] unit_index;
    logic [2:0]                  queue;
    logic [15:0]                 command_tag;
  } unit_info_t;

  // UNIT DELIVERED, host stream to completion
  typedef struct packed {
    logic [DESC_ID_WIDTH-1:0] desc_id;
    logic                     sector_bad;
    logic                     index_error;
  } delivered_t;

endpackage
