package compactor_pkg;

  // sizing
  // 4 to 12; 4 comes nearest the planned cell counts
  localparam int WAVES = 4;
  localparam int WAVE_BITS = 4;

  // record
  localparam int RECORD_BITS = 320;
  localparam int PAYLOAD_BYTES = 32;
  localparam int PAYLOAD_BITS = 256;
  localparam int ADDRESS_BITS = 40;
  localparam int LAYOUTS = 16;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;
  localparam logic [1:0] KIND_INVALID = 2'd3;

  // header fields, as bit offsets into the record
  localparam int KIND_LSB = 256;
  localparam int WAVE_LSB = 260;
  localparam int LAYOUT_LSB = 264;

  // lines and banks
  localparam int BANKS = 4;
  localparam int LINE_BYTES = 64;
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;
  localparam int TAG_BITS = 32;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;

  // admission: a bank must report at least this many free slots
  // The decision that admits a record at edge a reads a report that holds
  // allocations up to edge a-3, and records allocate at their edge 5, so the
  // eight records accepted at edges a-7 to a can each take one slot unseen.
  localparam int ADMIT_FREE_SLOTS = 8;

  // scan chains per level
  localparam int BANK_CHAINS = 25;
  localparam int TOP_CHAINS = 18;
  localparam int ALL_CHAINS = TOP_CHAINS + BANKS * BANK_CHAINS;

endpackage
