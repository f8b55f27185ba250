// ----------------------------------------------------------------------------
// dsa_part.sv
// Register storage partition for one quadrant
// ----------------------------------------------------------------------------

module dsa_part
  import dsa_pkg::*;
#(
  parameter int WARP_SLOTS = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,

  // Operand request
  input  logic          q_req_valid,
  output logic          q_req_ready,
  input  logic [4:0]    q_req_warp,
  input  logic [6:0]    q_req_reg,
  input  logic [4:0]    q_req_tag,
  input  logic          q_req_again,

  // Operand response
  output logic          q_opd_valid,
  output logic [4:0]    q_opd_tag,
  output logic [1:0]    q_opd_status,
  output logic [511:0]  q_opd_lo,
  output logic [511:0]  q_opd_hi,

  // Result
  input  logic          q_res_valid,
  output logic          q_res_ready,
  input  logic [4:0]    q_res_warp,
  input  logic [6:0]    q_res_reg,
  input  logic          q_res_half,
  input  logic [15:0]   q_res_mask,
  input  logic [511:0]  q_res_data,

  // Release
  input  logic          q_rel_valid,
  output logic          q_rel_ready,
  input  logic [4:0]    q_rel_warp,
  input  logic [15:0]   q_rel_pages,

  // Memory port
  input  logic          mem_req_valid,
  output logic          mem_req_ready,
  input  logic          mem_req_write,
  input  logic [4:0]    mem_req_page,
  input  logic [3:0]    mem_req_beat,
  input  logic [15:0]   mem_req_mask,
  input  logic [511:0]  mem_req_wdata,
  input  logic [6:0]    mem_req_tag,
  output logic          mem_rsp_valid,
  output logic [6:0]    mem_rsp_tag,
  output logic [511:0]  mem_rsp_rdata,

  // Page-control command
  input  logic          pg_cmd_valid,
  output logic          pg_cmd_ready,
  input  logic [2:0]    pg_cmd_op,
  input  logic [4:0]    pg_cmd_warp,
  input  logic [3:0]    pg_cmd_vpage,
  input  logic [4:0]    pg_cmd_page,

  // Page-control event
  output logic          pg_evt_valid,
  input  logic          pg_evt_ready,
  output logic [2:0]    pg_evt_op,
  output logic [4:0]    pg_evt_warp,
  output logic [3:0]    pg_evt_vpage,
  output logic [4:0]    pg_evt_page,

  // Crossbar records, counted against this partition's
  input  logic [3:0]    pg_ls_records
);

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic entry_rst_n;
  logic logic_rst_n;
  logic reset_done;

  dsa_part_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .entry_rst_n (entry_rst_n),
    .logic_rst_n (logic_rst_n),
    .reset_done  (reset_done)
  );

  // ==========================================================================
  // Translation map
  // ==========================================================================

  logic [8:0]  request_map_key;
  page_state_e request_map_state;
  logic [4:0]  request_map_page;
  logic [8:0]  result_map_key;
  page_state_e result_map_state;
  logic [4:0]  result_map_page;
  logic [8:0]  control_map_key;
  page_state_e control_map_state;
  logic [4:0]  control_map_page;

  logic        update_valid;
  logic [8:0]  update_key;
  page_state_e update_state;
  logic [4:0]  update_page;
  logic        update_owed;

  logic        pending_valid;
  logic [4:0]  pending_warp;
  logic [15:0] pending_pages;
  logic [15:0] release_transit;
  logic        owe_valid;
  logic [8:0]  owe_key;
  logic        owe_phase;
  logic [WARP_SLOTS*VPAGES_PER_WARP-1:0] owed;
  logic [WARP_SLOTS*VPAGES_PER_WARP-1:0] owed_phase;

  dsa_part_map #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_map (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .request_key        (request_map_key),
    .request_state      (request_map_state),
    .request_page       (request_map_page),
    .result_key         (result_map_key),
    .result_state       (result_map_state),
    .result_page        (result_map_page),
    .control_key        (control_map_key),
    .control_state      (control_map_state),
    .control_page       (control_map_page),
    .write_valid        (update_valid),
    .write_key          (update_key),
    .write_state        (update_state),
    .write_page         (update_page),
    .write_owed         (update_owed),
    .release_warp       (pending_warp),
    .release_transit    (release_transit),
    .owe_valid          (owe_valid),
    .owe_key            (owe_key),
    .owe_phase          (owe_phase),
    .owed               (owed),
    .owed_phase         (owed_phase)
  );

  // ==========================================================================
  // Operand requests
  // ==========================================================================

  logic        drop_ready;
  logic        hazard_valid;
  logic [4:0]  hazard_warp;
  logic [6:0]  hazard_reg;
  logic        hazard_hit;
  logic        request_read;
  logic [7:0]  request_row;
  logic        status_valid;
  logic [4:0]  status_tag;
  status_e     status;
  logic        status_data;
  logic        fill_want;
  logic [8:0]  fill_key;
  logic        read_refused;
  logic        read_answered;
  logic [4:0]  record_warp;
  logic [3:0]  record_vpage;
  logic        record_again;
  logic        record_resident;
  logic        hold_requests;
  logic        hold_results;
  logic        hit_waiting;

  dsa_part_request #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_request (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .reset_done      (reset_done),
    .entry_rst_n     (entry_rst_n),
    .q_req_valid     (q_req_valid),
    .q_req_ready     (q_req_ready),
    .q_req_warp      (q_req_warp),
    .q_req_reg       (q_req_reg),
    .q_req_tag       (q_req_tag),
    .q_req_again     (q_req_again),
    .drop_ready      (drop_ready),
    .hold            (hold_requests),
    .map_key         (request_map_key),
    .map_state       (request_map_state),
    .map_page        (request_map_page),
    .update_valid    (update_valid),
    .update_key      (update_key),
    .update_state    (update_state),
    .update_page     (update_page),
    .hazard_valid    (hazard_valid),
    .hazard_warp     (hazard_warp),
    .hazard_reg      (hazard_reg),
    .hazard_hit      (hazard_hit),
    .read_valid      (request_read),
    .read_row        (request_row),
    .status_valid    (status_valid),
    .status_tag      (status_tag),
    .status          (status),
    .status_data     (status_data),
    .fill_want       (fill_want),
    .fill_key        (fill_key),
    .refused         (read_refused),
    .answered        (read_answered),
    .record_warp     (record_warp),
    .record_vpage    (record_vpage),
    .record_again    (record_again),
    .record_resident (record_resident)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  logic          result_change_want;
  logic          result_change_write;
  logic [8:0]    result_change_key;
  page_state_e   result_change_state;
  pg_evt_e       result_change_event;
  logic          result_change_grant;
  logic          spill_valid;
  logic [8:0]    spill_key;
  logic          spill_busy;
  logic          spill_waiting;
  logic          spill_owed;
  logic [8:0]    release_key;
  logic          release_busy;
  logic          release_waiting;
  logic          pending_stalled;
  logic          result_op_valid;
  logic          result_op_write;
  logic [7:0]    result_op_row;
  logic [1:0]    result_op_halves;
  logic [511:0]  result_op_lo;
  logic [511:0]  result_op_hi;
  logic          result_op_grant;
  logic [1023:0] bank_rdata;

  dsa_part_result #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_result (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .reset_done      (reset_done),
    .entry_rst_n     (entry_rst_n),
    .q_res_valid     (q_res_valid),
    .q_res_ready     (q_res_ready),
    .hold            (hold_results),
    .hit_waiting     (hit_waiting),
    .q_res_warp      (q_res_warp),
    .q_res_reg       (q_res_reg),
    .q_res_half      (q_res_half),
    .q_res_mask      (q_res_mask),
    .q_res_data      (q_res_data),
    .map_key         (result_map_key),
    .map_state       (result_map_state),
    .map_page        (result_map_page),
    .update_valid    (update_valid),
    .update_key      (update_key),
    .update_state    (update_state),
    .update_page     (update_page),
    .change_want     (result_change_want),
    .change_write    (result_change_write),
    .change_key      (result_change_key),
    .change_state    (result_change_state),
    .change_event    (result_change_event),
    .change_grant    (result_change_grant),
    .hazard_valid    (hazard_valid),
    .hazard_warp     (hazard_warp),
    .hazard_reg      (hazard_reg),
    .hazard_hit      (hazard_hit),
    .spill_valid     (spill_valid),
    .spill_key       (spill_key),
    .spill_busy      (spill_busy),
    .spill_waiting   (spill_waiting),
    .release_valid   (pending_valid),
    .release_warp    (pending_warp),
    .release_pages   (pending_pages),
    .release_key     (release_key),
    .release_busy    (release_busy),
    .release_waiting (release_waiting),
    .op_valid        (result_op_valid),
    .op_write        (result_op_write),
    .op_row          (result_op_row),
    .op_halves       (result_op_halves),
    .op_data_lo      (result_op_lo),
    .op_data_hi      (result_op_hi),
    .op_grant        (result_op_grant),
    .bank_rdata      (bank_rdata)
  );

  // ==========================================================================
  // Releases
  // ==========================================================================

  logic        look_release;
  logic [8:0]  look_key;
  page_state_e look_state;
  logic [4:0]  look_page;
  logic        release_change_want;
  logic        release_change_write;
  logic [8:0]  release_change_key;
  logic [4:0]  release_change_page;
  pg_evt_e     release_change_event;
  logic        release_change_grant;

  dsa_part_release #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_release (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .reset_done    (reset_done),
    .entry_rst_n   (entry_rst_n),
    .q_rel_valid   (q_rel_valid),
    .q_rel_ready   (q_rel_ready),
    .q_rel_warp    (q_rel_warp),
    .q_rel_pages   (q_rel_pages),
    .current_key   (release_key),
    .look_release  (look_release),
    .look_key      (look_key),
    .look_state    (look_state),
    .look_page     (look_page),
    .update_valid  (update_valid),
    .update_key    (update_key),
    .update_state  (update_state),
    .update_page   (update_page),
    .busy          (release_busy),
    .waiting       (release_waiting),
    .transit       (release_transit),
    .change_want   (release_change_want),
    .change_write  (release_change_write),
    .change_key    (release_change_key),
    .change_page   (release_change_page),
    .change_event  (release_change_event),
    .change_grant  (release_change_grant),
    .pending_valid (pending_valid),
    .pending_warp  (pending_warp),
    .pending_pages (pending_pages),
    .stalled       (pending_stalled)
  );

  // ==========================================================================
  // Refused read records
  // ==========================================================================

  // Only a release writes an entry UNMAPPED, and its records end with it
  logic update_unmap;
  logic update_resident;

  assign update_unmap    = update_valid && (update_state == PAGE_UNMAPPED);
  assign update_resident = update_valid && (update_state == PAGE_RESIDENT);

  dsa_part_replay #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_replay (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .refused        (read_refused),
    .answered       (read_answered),
    .read_warp      (record_warp),
    .read_vpage     (record_vpage),
    .read_again     (record_again),
    .read_resident  (record_resident),
    .release_valid  (pending_valid),
    .release_warp   (pending_warp),
    .release_pages  (pending_pages),
    .unmap_valid    (update_unmap),
    .resident_valid (update_resident),
    .update_key     (update_key),
    .shared         (pg_ls_records),
    .check_key      (spill_key),
    .check_owed     (spill_owed),
    .hit_waiting    (hit_waiting),
    .hold_requests  (hold_requests),
    .hold_results   (hold_results)
  );

  // ==========================================================================
  // Page control
  // ==========================================================================

  logic       clear_valid;
  logic [7:0] clear_row;
  logic       clear_grant;

  dsa_part_control #(
    .WARP_SLOTS (WARP_SLOTS)
  ) u_control (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .reset_done       (reset_done),
    .entry_rst_n      (entry_rst_n),
    .pg_cmd_valid     (pg_cmd_valid),
    .pg_cmd_ready     (pg_cmd_ready),
    .pg_cmd_op        (pg_cmd_op),
    .pg_cmd_warp      (pg_cmd_warp),
    .pg_cmd_vpage     (pg_cmd_vpage),
    .pg_cmd_page      (pg_cmd_page),
    .pg_evt_valid     (pg_evt_valid),
    .pg_evt_ready     (pg_evt_ready),
    .pg_evt_op        (pg_evt_op),
    .pg_evt_warp      (pg_evt_warp),
    .pg_evt_vpage     (pg_evt_vpage),
    .pg_evt_page      (pg_evt_page),
    .map_key          (control_map_key),
    .map_state        (control_map_state),
    .map_page         (control_map_page),
    .release_look_key (release_key),
    .look_release     (look_release),
    .look_key         (look_key),
    .look_state       (look_state),
    .look_page        (look_page),
    .update_valid     (update_valid),
    .update_key       (update_key),
    .update_state     (update_state),
    .update_page      (update_page),
    .update_owed      (update_owed),
    .release_want     (release_change_want),
    .release_write    (release_change_write),
    .release_key      (release_change_key),
    .release_page     (release_change_page),
    .release_event    (release_change_event),
    .release_grant    (release_change_grant),
    .result_want      (result_change_want),
    .result_write     (result_change_write),
    .result_key       (result_change_key),
    .result_state     (result_change_state),
    .result_event     (result_change_event),
    .result_grant     (result_change_grant),
    .fill_want        (fill_want),
    .fill_key         (fill_key),
    .owe_valid        (owe_valid),
    .owe_key          (owe_key),
    .owe_phase        (owe_phase),
    .owed             (owed),
    .owed_phase       (owed_phase),
    .spill_valid      (spill_valid),
    .spill_key        (spill_key),
    .spill_busy       (spill_busy),
    .spill_waiting    (spill_waiting),
    .spill_owed       (spill_owed),
    .pending_valid    (pending_valid),
    .pending_warp     (pending_warp),
    .pending_pages    (pending_pages),
    .pending_stalled  (pending_stalled),
    .clear_valid      (clear_valid),
    .clear_row        (clear_row),
    .clear_grant      (clear_grant)
  );

  // ==========================================================================
  // Memory port
  // ==========================================================================

  logic         memory_op_valid;
  logic         memory_op_write;
  logic [7:0]   memory_op_row;
  logic         memory_op_half;
  logic [511:0] memory_op_data;
  logic         memory_op_grant;
  logic         response_valid;
  logic         response_read;
  logic         response_half;
  logic [6:0]   response_tag;

  dsa_part_memory u_memory (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .reset_done     (reset_done),
    .entry_rst_n    (entry_rst_n),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req_write  (mem_req_write),
    .mem_req_page   (mem_req_page),
    .mem_req_beat   (mem_req_beat),
    .mem_req_mask   (mem_req_mask),
    .mem_req_wdata  (mem_req_wdata),
    .mem_req_tag    (mem_req_tag),
    .op_valid       (memory_op_valid),
    .op_write       (memory_op_write),
    .op_row         (memory_op_row),
    .op_half        (memory_op_half),
    .op_data        (memory_op_data),
    .op_grant       (memory_op_grant),
    .bank_rdata     (bank_rdata),
    .response_valid (response_valid),
    .response_read  (response_read),
    .response_half  (response_half),
    .response_tag   (response_tag)
  );

  // ==========================================================================
  // Bank arbitration and banks
  // ==========================================================================

  logic [1:0]    bank_enable;
  logic [1:0]    bank_write;
  logic [7:0]    bank_row;
  logic [1023:0] bank_wdata;

  dsa_part_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .request_valid  (request_read),
    .request_row    (request_row),
    .result_valid   (result_op_valid),
    .result_write   (result_op_write),
    .result_row     (result_op_row),
    .result_halves  (result_op_halves),
    .result_data_lo (result_op_lo),
    .result_data_hi (result_op_hi),
    .result_grant   (result_op_grant),
    .memory_valid   (memory_op_valid),
    .memory_write   (memory_op_write),
    .memory_row     (memory_op_row),
    .memory_half    (memory_op_half),
    .memory_data    (memory_op_data),
    .memory_grant   (memory_op_grant),
    .clear_valid    (clear_valid),
    .clear_row      (clear_row),
    .clear_grant    (clear_grant),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .bank_wdata     (bank_wdata),
    .drop_ready     (drop_ready)
  );

  dsa_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_row),
    .wdata (bank_wdata[127:0]),
    .rdata (bank_rdata[127:0])
  );

  dsa_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_row),
    .wdata (bank_wdata[255:128]),
    .rdata (bank_rdata[255:128])
  );

  dsa_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_row),
    .wdata (bank_wdata[383:256]),
    .rdata (bank_rdata[383:256])
  );

  dsa_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_row),
    .wdata (bank_wdata[511:384]),
    .rdata (bank_rdata[511:384])
  );

  dsa_sram_256x128 u_bank4 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_row),
    .wdata (bank_wdata[639:512]),
    .rdata (bank_rdata[639:512])
  );

  dsa_sram_256x128 u_bank5 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_row),
    .wdata (bank_wdata[767:640]),
    .rdata (bank_rdata[767:640])
  );

  dsa_sram_256x128 u_bank6 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_row),
    .wdata (bank_wdata[895:768]),
    .rdata (bank_rdata[895:768])
  );

  dsa_sram_256x128 u_bank7 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_row),
    .wdata (bank_wdata[1023:896]),
    .rdata (bank_rdata[1023:896])
  );

  // ==========================================================================
  // Collector and response pins
  // ==========================================================================

  dsa_part_collector u_collector (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .bank_rdata     (bank_rdata),
    .status_valid   (status_valid),
    .status_tag     (status_tag),
    .status         (status),
    .status_data    (status_data),
    .response_valid (response_valid),
    .response_read  (response_read),
    .response_half  (response_half),
    .response_tag   (response_tag),
    .q_opd_valid    (q_opd_valid),
    .q_opd_tag      (q_opd_tag),
    .q_opd_status   (q_opd_status),
    .q_opd_lo       (q_opd_lo),
    .q_opd_hi       (q_opd_hi),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_tag    (mem_rsp_tag),
    .mem_rsp_rdata  (mem_rsp_rdata)
  );

endmodule
