// ----------------------------------------------------------------------------
// dsa_link_rx.sv
// Crossing link receiver, one direction
// ----------------------------------------------------------------------------

module dsa_link_rx (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Link
  input  logic          link_valid,
  input  logic          link_response,
  input  logic          link_last,
  input  logic [7:0]    link_head,
  input  logic [127:0]  link_data,
  output logic          link_credit,

  // Request slot, to the near arbiters
  output logic          req_valid,
  output logic          req_high,
  output logic          req_write,
  output logic [4:0]    req_page,
  output logic [3:0]    req_beat,
  output logic [15:0]   req_mask,
  output logic [5:0]    req_tag,
  output logic [511:0]  req_wdata,
  input  logic          req_taken,

  // Responses, always accepted, data written chunk by chunk at the destination
  output logic          rsp_valid,
  output logic          rsp_high,
  output logic [5:0]    rsp_tag,
  output logic [3:0]    rsp_chunk,
  output logic [127:0]  rsp_data
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         in_valid;
  logic         in_response;
  logic         in_last;
  logic [7:0]   in_head;
  logic [127:0] in_data;

  // Landing flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_response <= 1'b0;
      in_last     <= 1'b0;
    end else begin
      in_valid    <= link_valid;
      in_response <= link_response;
      in_last     <= link_last;
    end
  end

  always_ff @(posedge clk) begin
    in_head <= link_head;
    in_data <= link_data;
  end

  // --------------------------------------------------------------------------
  // Flit position within the message
  // --------------------------------------------------------------------------

  logic [1:0] position;
  logic       single;
  logic [6:0] first_head;

  assign single = position == 2'd0 && in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= in_last ? 2'd0 : position + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd0) begin
      first_head <= in_head[6:0];
    end
  end

  // --------------------------------------------------------------------------
  // Request slot, one message, returned as credit when taken
  // --------------------------------------------------------------------------

  logic        req_flit;
  logic        req_end;
  logic [31:0] slot_head;

  assign req_flit = in_valid && !in_response;
  assign req_end  = req_flit && in_last;

  for (genvar c = 0; c < 4; c++) begin : g_slot
    logic         chunk_clk;
    logic [127:0] chunk_data;

    dsa_clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (req_flit && !single && position == 2'(c)),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_data <= in_data;
    end

    assign req_wdata[128*c +: 128] = chunk_data;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (req_flit && position == 2'(b)) begin
        slot_head[8*b +: 8] <= in_head;
      end
    end
    if (req_end) begin
      req_write <= !single;
      if (single) begin
        slot_head <= in_data[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      link_credit <= 1'b0;
    end else begin
      link_credit <= req_taken;
      if (req_end) begin
        req_valid <= 1'b1;
      end else if (req_taken) begin
        req_valid <= 1'b0;
      end
    end
  end

  assign req_high = slot_head[0];
  assign req_tag  = slot_head[6:1];
  assign req_page = slot_head[11:7];
  assign req_beat = slot_head[15:12];
  assign req_mask = slot_head[31:16];

  // --------------------------------------------------------------------------
  // Responses leave with their last flit
  // --------------------------------------------------------------------------

  logic [6:0] rsp_head;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rsp_chunk[c] = in_valid && in_response && !single && position == 2'(c);
    end
  end

  assign rsp_head  = single ? in_data[6:0] : first_head;
  assign rsp_valid = in_valid && in_response && in_last;
  assign rsp_high  = rsp_head[0];
  assign rsp_tag   = rsp_head[6:1];
  assign rsp_data  = in_data;

endmodule
