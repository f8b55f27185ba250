// ----------------------------------------------------------------------------
// dsa_link_rx.sv
// Crossing link receiver, one direction
// ----------------------------------------------------------------------------

module dsa_link_rx #(
  parameter int REQUEST_SLOTS = 2
) (
  input  logic          clk,
  input  logic          rst_n,

  // Link
  input  logic          link_valid,
  input  logic          link_response,
  input  logic          link_last,
  input  logic [7:0]    link_head,
  input  logic [127:0]  link_data,
  output logic          link_credit,

  // Oldest request, to the near arbiters
  output logic          req_valid,
  output logic          req_high,
  output logic          req_write,
  output logic [4:0]    req_page,
  output logic [3:0]    req_beat,
  output logic [15:0]   req_mask,
  output logic [5:0]    req_tag,
  output logic [511:0]  req_wdata,
  input  logic          req_taken,

  // Responses, always accepted
  output logic          rsp_valid,
  output logic          rsp_high,
  output logic [5:0]    rsp_tag,
  output logic [511:0]  rsp_rdata
);

  localparam int SLOT_BITS = $clog2(REQUEST_SLOTS);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         in_valid;
  logic         in_response;
  logic         in_last;
  logic [7:0]   in_head;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_response <= 1'b0;
      in_last     <= 1'b0;
      in_head     <= '0;
    end else begin
      in_valid    <= link_valid;
      in_response <= link_response;
      in_last     <= link_last;
      in_head     <= link_head;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= link_data;
  end

  // --------------------------------------------------------------------------
  // Flit position within the message
  // --------------------------------------------------------------------------

  logic [1:0] position;
  logic       single;
  logic [6:0] first_head;

  assign single = position == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= in_last ? 2'd0 : position + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && single) begin
      first_head <= in_head[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Request slots, filled in order
  // --------------------------------------------------------------------------

  logic [511:0]         slot_data  [REQUEST_SLOTS];
  logic [31:0]          slot_head  [REQUEST_SLOTS];
  logic                 slot_write [REQUEST_SLOTS];
  logic [REQUEST_SLOTS-1:0] slot_full;
  logic [SLOT_BITS-1:0] slot_wr;
  logic [SLOT_BITS-1:0] slot_rd;
  logic                 req_flit;
  logic                 req_end;

  assign req_flit = in_valid && !in_response;
  assign req_end  = req_flit && in_last;

  always_ff @(posedge clk) begin
    if (req_flit) begin
      slot_data[slot_wr][128*position +: 128] <= in_data;
      slot_head[slot_wr][8*position +: 8]     <= in_head;
    end
    if (req_end) begin
      slot_write[slot_wr] <= !single;
      if (single) begin
        slot_head[slot_wr] <= in_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full   <= '0;
      slot_wr     <= '0;
      slot_rd     <= '0;
      link_credit <= 1'b0;
    end else begin
      link_credit <= req_taken;
      if (req_end) begin
        slot_full[slot_wr] <= 1'b1;
        slot_wr            <= slot_wr + SLOT_BITS'(1);
      end
      if (req_taken) begin
        slot_full[slot_rd] <= 1'b0;
        slot_rd            <= slot_rd + SLOT_BITS'(1);
      end
    end
  end

  assign req_valid = slot_full[slot_rd];
  assign req_write = slot_write[slot_rd];
  assign req_wdata = slot_data[slot_rd];
  assign req_high  = slot_head[slot_rd][0];
  assign req_tag   = slot_head[slot_rd][6:1];
  assign req_page  = slot_head[slot_rd][11:7];
  assign req_beat  = slot_head[slot_rd][15:12];
  assign req_mask  = slot_head[slot_rd][31:16];

  // --------------------------------------------------------------------------
  // Responses leave with their last flit
  // --------------------------------------------------------------------------

  logic [383:0] gather;
  logic [6:0]   rsp_head;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (in_valid && in_response && !in_last && position == 2'(c)) begin
        gather[128*c +: 128] <= in_data;
      end
    end
  end

  assign rsp_head  = single ? in_data[6:0] : first_head;
  assign rsp_valid = in_valid && in_response && in_last;
  assign rsp_high  = rsp_head[0];
  assign rsp_tag   = rsp_head[6:1];
  // A write acknowledgement carries zero data, as the partition sends it
  assign rsp_rdata = single ? '0 : {in_data, gather};

endmodule
