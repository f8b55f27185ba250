// ----------------------------------------------------------------------------
// dsa_part_request.sv
// Operand request intake, lookup and status
// ----------------------------------------------------------------------------

module dsa_part_request
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_done,
  input  logic        entry_rst_n,

  // Quadrant request
  input  logic        q_req_valid,
  output logic        q_req_ready,
  input  logic [4:0]  q_req_warp,
  input  logic [6:0]  q_req_reg,
  input  logic [4:0]  q_req_tag,
  input  logic        q_req_again,
  input  logic        drop_ready,
  input  logic        hold,

  // Map request port
  output logic [8:0]  map_key,
  input  page_state_e map_state,
  input  logic [4:0]  map_page,

  // Pending map update
  input  logic        update_valid,
  input  logic [8:0]  update_key,
  input  page_state_e update_state,
  input  logic [4:0]  update_page,

  // Result buffer hazard check
  output logic        hazard_valid,
  output logic [4:0]  hazard_warp,
  output logic [6:0]  hazard_reg,
  input  logic        hazard_hit,

  // Bank read
  output logic        read_valid,
  output logic [7:0]  read_row,

  // Status to the collector
  output logic        status_valid,
  output logic [4:0]  status_tag,
  output status_e     status,
  output logic        status_data,

  // Fill start and read records
  output logic        fill_want,
  output logic [8:0]  fill_key,
  output logic        refused,
  output logic        answered,
  output logic [4:0]  record_warp,
  output logic [3:0]  record_vpage,
  output logic        record_again,
  output logic        record_resident
);

  // Pin stage
  logic       pin_valid;
  logic [4:0] pin_warp;
  logic [6:0] pin_reg;
  logic [4:0] pin_tag;
  logic       pin_again;

  // Ready drops with the first reset stage, ahead of the logic
  logic request_open;

  assign q_req_ready = request_open && entry_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid    <= 1'b0;
      request_open <= 1'b0;
    end else begin
      pin_valid    <= q_req_valid && q_req_ready;
      request_open <= reset_done && !drop_ready && !hold;
    end
  end

  always_ff @(posedge clk) begin
    pin_warp  <= q_req_warp;
    pin_reg   <= q_req_reg;
    pin_tag   <= q_req_tag;
    pin_again <= q_req_again;
  end

  // Lookup stage
  logic        look_valid;
  logic [4:0]  look_warp;
  logic [6:0]  look_reg;
  logic [4:0]  look_tag;
  logic        look_again;
  page_state_e look_state;
  logic [4:0]  look_page;
  logic        look_forward;

  assign map_key      = {pin_warp, pin_reg[6:3]};
  assign look_forward = update_valid && (update_key == map_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= pin_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_warp  <= pin_warp;
    look_reg   <= pin_reg;
    look_tag   <= pin_tag;
    look_again <= pin_again;
    look_state <= look_forward ? update_state : map_state;
    look_page  <= look_forward ? update_page : map_page;
  end

  // Arbitration stage
  logic [8:0]  look_key;
  logic        late_forward;
  page_state_e current_state;
  logic [4:0]  current_page;
  logic        warp_ok;
  logic        resident;

  assign look_key      = {look_warp, look_reg[6:3]};
  assign late_forward  = update_valid && (update_key == look_key);
  assign current_state = late_forward ? update_state : look_state;
  assign current_page  = late_forward ? update_page : look_page;
  assign warp_ok       = 32'(look_warp) < WARP_SLOTS;
  assign resident      = warp_ok && (current_state == PAGE_RESIDENT);

  assign hazard_valid = look_valid;
  assign hazard_warp  = look_warp;
  assign hazard_reg   = look_reg;

  // The bank cycle is taken even when the data will be discarded
  assign read_valid = look_valid;
  assign read_row   = {current_page, look_reg[2:0]};

  // A buffered half of the register forces RETRY on an unmapped page too
  always_comb begin
    if (!warp_ok) begin
      status = STATUS_ERROR;
    end else if (hazard_hit) begin
      status = STATUS_RETRY;
    end else if ((current_state == PAGE_UNMAPPED) || resident) begin
      status = STATUS_OK;
    end else begin
      status = STATUS_RETRY;
    end
  end

  assign status_valid = look_valid;
  assign status_tag   = look_tag;
  assign status_data  = resident && !hazard_hit;

  assign fill_want    = look_valid && warp_ok && (current_state == PAGE_SPILLED);
  assign fill_key     = look_key;
  assign refused      = look_valid && (status == STATUS_RETRY);
  assign answered     = look_valid && (status == STATUS_OK);
  assign record_warp  = look_warp;
  assign record_vpage = look_reg[6:3];
  assign record_again    = look_again;
  assign record_resident = resident;

endmodule
