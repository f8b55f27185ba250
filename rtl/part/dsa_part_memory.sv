// ----------------------------------------------------------------------------
// dsa_part_memory.sv
// Memory port intake, read-merge-write and response issue
// ----------------------------------------------------------------------------

module dsa_part_memory (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           reset_done,
  input  logic           entry_rst_n,

  // Memory request
  input  logic           mem_req_valid,
  output logic           mem_req_ready,
  input  logic           mem_req_write,
  input  logic [4:0]     mem_req_page,
  input  logic [3:0]     mem_req_beat,
  input  logic [15:0]    mem_req_mask,
  input  logic [511:0]   mem_req_wdata,
  input  logic [6:0]     mem_req_tag,

  // Bank operation
  output logic           op_valid,
  output logic           op_write,
  output logic [7:0]     op_row,
  output logic           op_half,
  output logic [511:0]   op_data,
  input  logic           op_grant,
  input  logic [1023:0]  bank_rdata,

  // Response issue
  output logic           response_valid,
  output logic           response_read,
  output logic           response_half,
  output logic [6:0]     response_tag
);

  import dsa_pkg::*;

  logic         held;
  logic         held_write;
  logic [4:0]   held_page;
  logic [3:0]   held_beat;
  logic [15:0]  held_mask;
  logic [511:0] held_data;
  logic [6:0]   held_tag;
  logic         merge_busy;
  logic         accept;
  logic         partial;
  logic         done;
  logic         held_next;

  assign accept    = mem_req_valid && mem_req_ready;
  assign partial   = held_write && (held_mask != 16'hffff);
  assign done      = op_grant && !partial;
  assign held_next = (held && !done) || accept;

  // Operation
  assign op_valid = held && !merge_busy;
  assign op_write = held_write && !partial;
  assign op_row   = {held_page, held_beat[3:1]};
  assign op_half  = held_beat[0];
  assign op_data  = held_data;

  // Response leaves with the final bank cycle
  assign response_valid = done;
  assign response_read  = !held_write;
  assign response_half  = held_beat[0];
  assign response_tag   = held_tag;

  // Ready drops with the first reset stage, ahead of the logic
  logic memory_open;

  assign mem_req_ready = memory_open && entry_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held          <= 1'b0;
      merge_busy    <= 1'b0;
      memory_open   <= 1'b0;
    end else begin
      held          <= held_next;
      merge_busy    <= op_grant && partial;
      memory_open   <= reset_done && !held_next;
    end
  end

  // Request fields and in-place merge
  logic [511:0] old_half;
  logic [511:0] merged;

  assign old_half = held_beat[0] ? bank_rdata[1023:512] : bank_rdata[511:0];

  for (genvar lane = 0; lane < LANES_PER_HALF; lane++) begin : g_lane
    assign merged[32*lane +: 32] = held_mask[lane] ? held_data[32*lane +: 32] : old_half[32*lane +: 32];
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_write <= mem_req_write;
      held_page  <= mem_req_page;
      held_beat  <= mem_req_beat;
      held_mask  <= mem_req_mask;
      held_data  <= mem_req_wdata;
      held_tag   <= mem_req_tag;
    end else if (merge_busy) begin
      held_mask  <= 16'hffff;
      held_data  <= merged;
    end
  end

endmodule
