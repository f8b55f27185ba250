// ----------------------------------------------------------------------------
// dsa_part_map.sv
// Register page translation map in flops
// ----------------------------------------------------------------------------

module dsa_part_map
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Request port
  input  logic [8:0]  request_key,
  output page_state_e request_state,
  output logic [4:0]  request_page,

  // Result port
  input  logic [8:0]  result_key,
  output page_state_e result_state,
  output logic [4:0]  result_page,

  // Control port
  input  logic [8:0]  control_key,
  output page_state_e control_state,
  output logic [4:0]  control_page,

  // Entry update
  input  logic        write_valid,
  input  logic [8:0]  write_key,
  input  page_state_e write_state,
  input  logic [4:0]  write_page,
  input  logic        write_owed,

  // Entries in transit for the releasing warp
  input  logic [4:0]  release_warp,
  output logic [15:0] release_transit,

  // Fills owed to refused reads
  input  logic                               owe_valid,
  input  logic [8:0]                         owe_key,
  input  logic                               owe_phase,
  output logic [WARP_SLOTS*VPAGES_PER_WARP-1:0] owed,
  output logic [WARP_SLOTS*VPAGES_PER_WARP-1:0] owed_phase
);

  localparam int ENTRIES = WARP_SLOTS * VPAGES_PER_WARP;

  page_state_e state [ENTRIES];
  logic [4:0]  page  [ENTRIES];

  // Padded views for 9-bit keys. They take the entries as whole arrays, so
  // that no tool reads the map as one memory with a read port for each use
  // of an entry.
  page_state_e state_view [512];
  logic [4:0]  page_view  [512];

  assign state_view[0:ENTRIES-1] = state;
  assign page_view[0:ENTRIES-1]  = page;

  for (genvar i = ENTRIES; i < 512; i++) begin : g_unused
    assign state_view[i] = PAGE_UNMAPPED;
    assign page_view[i]  = 5'd0;
  end

  // Read ports
  assign request_state = state_view[request_key];
  assign request_page  = page_view[request_key];
  assign result_state  = state_view[result_key];
  assign result_page   = page_view[result_key];
  assign control_state = state_view[control_key];
  assign control_page  = page_view[control_key];

  // Clearing, spilling or filling, by warp
  logic [15:0] warp_transit [32];

  for (genvar w = 0; w < 32; w++) begin : g_transit
    for (genvar v = 0; v < VPAGES_PER_WARP; v++) begin : g_vpage
      if (w < WARP_SLOTS) begin : g_used
        assign warp_transit[w][v] = (state[w*VPAGES_PER_WARP+v] == PAGE_CLEARING)
                                 || (state[w*VPAGES_PER_WARP+v] == PAGE_SPILLING)
                                 || (state[w*VPAGES_PER_WARP+v] == PAGE_FILLING);
      end else begin : g_unused
        assign warp_transit[w][v] = 1'b0;
      end
    end
  end

  assign release_transit = warp_transit[release_warp];

  // Entry state and page
  // A SPILLED entry has no page, so its page field holds whether a fill is
  // owed to it and the round it belongs to. Any later write of the entry
  // ends the debt. A read that owes the entry saw a write of the same cycle
  // by forwarding, so a SPILLED write takes the debt with it, and the spill
  // itself owes the fill when a recorded read was refused while it waited.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic written;
    logic owing;

    assign written     = write_valid && (write_key == 9'(i));
    assign owing       = owe_valid && (owe_key == 9'(i));
    assign owed[i]       = (state[i] == PAGE_SPILLED) && page[i][1];
    assign owed_phase[i] = page[i][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= PAGE_UNMAPPED;
      end else if (written) begin
        state[i] <= write_state;
      end
    end

    always_ff @(posedge clk) begin
      if (written && (write_state == PAGE_SPILLED)) begin
        page[i] <= {3'd0, owing || write_owed, owe_phase};
      end else if (written) begin
        page[i] <= write_page;
      end else if (owing && (state[i] == PAGE_SPILLED) && !page[i][1]) begin
        page[i] <= {3'd0, 1'b1, owe_phase};
      end
    end
  end

endmodule
