// ----------------------------------------------------------------------------
// dsa_pkg.sv
// Shared constants and encodings of the allocator
// ----------------------------------------------------------------------------

package dsa_pkg;

  // Page numbering
  localparam int PARTITIONS      = 4;
  localparam int LOCAL_PAGES     = 32;
  localparam int VPAGES_PER_WARP = 16;
  localparam int BANKS           = 8;
  localparam int BANK_BITS       = 128;
  localparam int HALF_BITS       = 512;
  localparam int LANES_PER_HALF  = 16;
  localparam int BEATS_PER_PAGE  = 16;
  localparam int LINK_BEATS      = 32;
  localparam int TG_VPAGES       = 64;
  localparam int REG_RESERVE     = 3;

  // Map entry state
  typedef enum logic [2:0] {
    PAGE_UNMAPPED = 3'd0,
    PAGE_CLEARING = 3'd1,
    PAGE_RESIDENT = 3'd2,
    PAGE_SPILLING = 3'd3,
    PAGE_SPILLED  = 3'd4,
    PAGE_FILLING  = 3'd5
  } page_state_e;

  // Response status
  typedef enum logic [1:0] {
    STATUS_OK    = 2'd0,
    STATUS_RETRY = 2'd1,
    STATUS_ERROR = 2'd2
  } status_e;

  // Page-control commands, top to partition
  typedef enum logic [2:0] {
    CMD_NONE   = 3'd0,
    CMD_GRANT  = 3'd1,
    CMD_SPILL  = 3'd2,
    CMD_FILLED = 3'd3,
    CMD_CLEAR  = 3'd4
  } pg_cmd_e;

  // Page-control events, partition to top
  typedef enum logic [2:0] {
    EVT_ERROR        = 3'd0,
    EVT_FAULT        = 3'd1,
    EVT_FILL         = 3'd2,
    EVT_SPILL_ACK    = 3'd3,
    EVT_SPILL_REFUSE = 3'd4,
    EVT_FREE         = 3'd5,
    EVT_DROP         = 3'd6,
    EVT_CLEARED      = 3'd7
  } pg_evt_e;

  // Error codes carried in the event's vpage field
  localparam logic [3:0] ERR_RESULT_DROPPED  = 4'd1;
  localparam logic [3:0] ERR_RELEASE_DROPPED = 4'd2;

  // Page kinds in the owner table and the L1 page key
  typedef enum logic [1:0] {
    KIND_REGISTER    = 2'd0,
    KIND_THREADGROUP = 2'd1,
    KIND_TILE        = 2'd2
  } page_kind_e;

  // L1 spill link beat types
  localparam logic LINK_SPILL_BEAT   = 1'b0;
  localparam logic LINK_FILL_REQUEST = 1'b1;

  // Lowest set bit of up to 256, as {found, index}, by a tree of 2:1 muxes
  function automatic logic [8:0] lowest_set(input logic [255:0] bits);
    logic       found [256];
    logic [7:0] index [256];
    for (int i = 0; i < 256; i++) begin
      found[i] = bits[i];
      index[i] = 8'(i);
    end
    for (int width = 256; width > 1; width = width / 2) begin
      for (int j = 0; j < width / 2; j++) begin
        index[j] = found[2 * j] ? index[2 * j] : index[2 * j + 1];
        found[j] = found[2 * j] || found[2 * j + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

endpackage
