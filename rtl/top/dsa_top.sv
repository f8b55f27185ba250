// ----------------------------------------------------------------------------
// dsa_top.sv
// Register and threadgroup storage allocator, top level
// ----------------------------------------------------------------------------

module dsa_top (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,

  // Quadrant 0
  input  logic         q0_req_valid,
  output logic         q0_req_ready,
  input  logic [4:0]   q0_req_warp,
  input  logic [6:0]   q0_req_reg,
  input  logic [4:0]   q0_req_tag,
  input  logic         q0_req_again,
  output logic         q0_opd_valid,
  output logic [4:0]   q0_opd_tag,
  output logic [1:0]   q0_opd_status,
  output logic [511:0] q0_opd_lo,
  output logic [511:0] q0_opd_hi,
  input  logic         q0_res_valid,
  output logic         q0_res_ready,
  input  logic [4:0]   q0_res_warp,
  input  logic [6:0]   q0_res_reg,
  input  logic         q0_res_half,
  input  logic [15:0]  q0_res_mask,
  input  logic [511:0] q0_res_data,
  input  logic         q0_rel_valid,
  output logic         q0_rel_ready,
  input  logic [4:0]   q0_rel_warp,
  input  logic [15:0]  q0_rel_pages,

  // Quadrant 1
  input  logic         q1_req_valid,
  output logic         q1_req_ready,
  input  logic [4:0]   q1_req_warp,
  input  logic [6:0]   q1_req_reg,
  input  logic [4:0]   q1_req_tag,
  input  logic         q1_req_again,
  output logic         q1_opd_valid,
  output logic [4:0]   q1_opd_tag,
  output logic [1:0]   q1_opd_status,
  output logic [511:0] q1_opd_lo,
  output logic [511:0] q1_opd_hi,
  input  logic         q1_res_valid,
  output logic         q1_res_ready,
  input  logic [4:0]   q1_res_warp,
  input  logic [6:0]   q1_res_reg,
  input  logic         q1_res_half,
  input  logic [15:0]  q1_res_mask,
  input  logic [511:0] q1_res_data,
  input  logic         q1_rel_valid,
  output logic         q1_rel_ready,
  input  logic [4:0]   q1_rel_warp,
  input  logic [15:0]  q1_rel_pages,

  // Quadrant 2
  input  logic         q2_req_valid,
  output logic         q2_req_ready,
  input  logic [4:0]   q2_req_warp,
  input  logic [6:0]   q2_req_reg,
  input  logic [4:0]   q2_req_tag,
  input  logic         q2_req_again,
  output logic         q2_opd_valid,
  output logic [4:0]   q2_opd_tag,
  output logic [1:0]   q2_opd_status,
  output logic [511:0] q2_opd_lo,
  output logic [511:0] q2_opd_hi,
  input  logic         q2_res_valid,
  output logic         q2_res_ready,
  input  logic [4:0]   q2_res_warp,
  input  logic [6:0]   q2_res_reg,
  input  logic         q2_res_half,
  input  logic [15:0]  q2_res_mask,
  input  logic [511:0] q2_res_data,
  input  logic         q2_rel_valid,
  output logic         q2_rel_ready,
  input  logic [4:0]   q2_rel_warp,
  input  logic [15:0]  q2_rel_pages,

  // Quadrant 3
  input  logic         q3_req_valid,
  output logic         q3_req_ready,
  input  logic [4:0]   q3_req_warp,
  input  logic [6:0]   q3_req_reg,
  input  logic [4:0]   q3_req_tag,
  input  logic         q3_req_again,
  output logic         q3_opd_valid,
  output logic [4:0]   q3_opd_tag,
  output logic [1:0]   q3_opd_status,
  output logic [511:0] q3_opd_lo,
  output logic [511:0] q3_opd_hi,
  input  logic         q3_res_valid,
  output logic         q3_res_ready,
  input  logic [4:0]   q3_res_warp,
  input  logic [6:0]   q3_res_reg,
  input  logic         q3_res_half,
  input  logic [15:0]  q3_res_mask,
  input  logic [511:0] q3_res_data,
  input  logic         q3_rel_valid,
  output logic         q3_rel_ready,
  input  logic [4:0]   q3_rel_warp,
  input  logic [15:0]  q3_rel_pages,

  // Load/store
  input  logic         ls_req_valid,
  output logic         ls_req_ready,
  input  logic         ls_req_op,
  input  logic [5:0]   ls_req_vpage,
  input  logic [3:0]   ls_req_beat,
  input  logic [15:0]  ls_req_mask,
  input  logic [511:0] ls_req_wdata,
  input  logic [5:0]   ls_req_tag,
  input  logic         ls_req_again,
  output logic         ls_rsp_valid,
  output logic [5:0]   ls_rsp_tag,
  output logic [1:0]   ls_rsp_status,
  output logic [511:0] ls_rsp_rdata,

  // L1 spill link
  output logic         l1_spill_valid,
  output logic         l1_spill_last,
  output logic         l1_spill_type,
  output logic [255:0] l1_spill_data,
  input  logic         l1_spill_credit,
  input  logic         l1_spill_req_credit,

  // L1 fill link
  input  logic         l1_fill_valid,
  input  logic         l1_fill_last,
  input  logic [255:0] l1_fill_data,
  output logic         l1_fill_credit,

  // AXI4-Lite control
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic       top_rst_n;
  logic       east_rst_n;
  logic       entry_rst_n;
  logic [3:0] part_rst_n;
  logic [3:0] part_done;
  logic       core_done;
  logic       core_open;

  dsa_reset_pipe u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .top_rst_n   (top_rst_n),
    .east_rst_n  (east_rst_n),
    .entry_rst_n (entry_rst_n),
    .part_rst_n  (part_rst_n),
    .part_done   (part_done),
    .core_done   (core_done),
    .core_open   (core_open)
  );

  // --------------------------------------------------------------------------
  // Partition-side nets
  // --------------------------------------------------------------------------

  logic [3:0]         mem_req_valid;
  logic [3:0]         mem_req_ready;
  logic [3:0]         mem_req_write;
  logic [3:0][4:0]    mem_req_page;
  logic [3:0][3:0]    mem_req_beat;
  logic [3:0][15:0]   mem_req_mask;
  logic [3:0][511:0]  mem_req_wdata;
  logic [3:0][6:0]    mem_req_tag;
  logic [3:0]         mem_rsp_valid;
  logic [3:0][6:0]    mem_rsp_tag;
  logic [3:0][511:0]  mem_rsp_rdata;
  logic [3:0]         pg_cmd_valid;
  logic [3:0]         pg_cmd_ready;
  logic [3:0][2:0]    pg_cmd_op;
  logic [3:0][4:0]    pg_cmd_warp;
  logic [3:0][3:0]    pg_cmd_vpage;
  logic [3:0][4:0]    pg_cmd_page;
  logic [3:0]         pg_evt_valid;
  logic [3:0]         pg_evt_ready;
  logic [3:0][2:0]    pg_evt_op;
  logic [3:0][4:0]    pg_evt_warp;
  logic [3:0][3:0]    pg_evt_vpage;
  logic [3:0][4:0]    pg_evt_page;
  logic [3:0]         ls_records;

  // Allocator side of the page control ports, partitions 0 and 2 through the west relay
  logic [3:0]         alloc_cmd_valid;
  logic [3:0]         alloc_cmd_ready;
  logic [3:0][2:0]    alloc_cmd_op;
  logic [3:0][4:0]    alloc_cmd_warp;
  logic [3:0][3:0]    alloc_cmd_vpage;
  logic [3:0][4:0]    alloc_cmd_page;
  logic [3:0]         alloc_cmd_send;
  logic [3:0]         alloc_cmd_done;
  logic [3:0]         alloc_evt_valid;
  logic [3:0]         alloc_evt_ready;
  logic [3:0][2:0]    alloc_evt_op;
  logic [3:0][4:0]    alloc_evt_warp;
  logic [3:0][3:0]    alloc_evt_vpage;
  logic [3:0][4:0]    alloc_evt_page;
  logic [3:0]         alloc_evt_done;
  logic               far_unused;

  for (genvar n = 1; n < 4; n += 2) begin : g_near
    assign pg_cmd_valid[n]    = alloc_cmd_valid[n];
    assign pg_cmd_op[n]       = alloc_cmd_op[n];
    assign pg_cmd_warp[n]     = alloc_cmd_warp[n];
    assign pg_cmd_vpage[n]    = alloc_cmd_vpage[n];
    assign pg_cmd_page[n]     = alloc_cmd_page[n];
    assign pg_evt_ready[n]    = alloc_evt_ready[n];
    assign alloc_cmd_ready[n] = pg_cmd_ready[n];
    assign alloc_evt_valid[n] = pg_evt_valid[n];
    assign alloc_evt_op[n]    = pg_evt_op[n];
    assign alloc_evt_warp[n]  = pg_evt_warp[n];
    assign alloc_evt_vpage[n] = pg_evt_vpage[n];
    assign alloc_evt_page[n]  = pg_evt_page[n];
    assign alloc_cmd_done[n]  = 1'b0;
  end

  assign alloc_cmd_ready[0] = 1'b0;
  assign alloc_cmd_ready[2] = 1'b0;

  assign far_unused = ^{alloc_cmd_valid[2], alloc_cmd_valid[0], alloc_evt_ready[2], alloc_evt_ready[0],
                        alloc_cmd_send[3], alloc_cmd_send[1], alloc_evt_done[3], alloc_evt_done[1]};

  // Scan is inserted later; the top chains are tied off here
  logic scan_unused;

  assign scan_out[17:16] = 2'b00;
  assign scan_unused     = ^scan_in[17:16];

  // --------------------------------------------------------------------------
  // Partition 0
  // --------------------------------------------------------------------------

  dsa_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .q_req_valid    (q0_req_valid),
    .q_req_ready    (q0_req_ready),
    .q_req_warp     (q0_req_warp),
    .q_req_reg      (q0_req_reg),
    .q_req_tag      (q0_req_tag),
    .q_req_again    (q0_req_again),
    .q_opd_valid    (q0_opd_valid),
    .q_opd_tag      (q0_opd_tag),
    .q_opd_status   (q0_opd_status),
    .q_opd_lo       (q0_opd_lo),
    .q_opd_hi       (q0_opd_hi),
    .q_res_valid    (q0_res_valid),
    .q_res_ready    (q0_res_ready),
    .q_res_warp     (q0_res_warp),
    .q_res_reg      (q0_res_reg),
    .q_res_half     (q0_res_half),
    .q_res_mask     (q0_res_mask),
    .q_res_data     (q0_res_data),
    .q_rel_valid    (q0_rel_valid),
    .q_rel_ready    (q0_rel_ready),
    .q_rel_warp     (q0_rel_warp),
    .q_rel_pages    (q0_rel_pages),
    .mem_req_valid  (mem_req_valid[0]),
    .mem_req_ready  (mem_req_ready[0]),
    .mem_req_write  (mem_req_write[0]),
    .mem_req_page   (mem_req_page[0]),
    .mem_req_beat   (mem_req_beat[0]),
    .mem_req_mask   (mem_req_mask[0]),
    .mem_req_wdata  (mem_req_wdata[0]),
    .mem_req_tag    (mem_req_tag[0]),
    .mem_rsp_valid  (mem_rsp_valid[0]),
    .mem_rsp_tag    (mem_rsp_tag[0]),
    .mem_rsp_rdata  (mem_rsp_rdata[0]),
    .pg_cmd_valid   (pg_cmd_valid[0]),
    .pg_cmd_ready   (pg_cmd_ready[0]),
    .pg_cmd_op      (pg_cmd_op[0]),
    .pg_cmd_warp    (pg_cmd_warp[0]),
    .pg_cmd_vpage   (pg_cmd_vpage[0]),
    .pg_cmd_page    (pg_cmd_page[0]),
    .pg_evt_valid   (pg_evt_valid[0]),
    .pg_evt_ready   (pg_evt_ready[0]),
    .pg_evt_op      (pg_evt_op[0]),
    .pg_evt_warp    (pg_evt_warp[0]),
    .pg_evt_vpage   (pg_evt_vpage[0]),
    .pg_evt_page    (pg_evt_page[0]),
    .pg_ls_records  (ls_records)
  );

  // --------------------------------------------------------------------------
  // Partition 1
  // --------------------------------------------------------------------------

  dsa_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .q_req_valid    (q1_req_valid),
    .q_req_ready    (q1_req_ready),
    .q_req_warp     (q1_req_warp),
    .q_req_reg      (q1_req_reg),
    .q_req_tag      (q1_req_tag),
    .q_req_again    (q1_req_again),
    .q_opd_valid    (q1_opd_valid),
    .q_opd_tag      (q1_opd_tag),
    .q_opd_status   (q1_opd_status),
    .q_opd_lo       (q1_opd_lo),
    .q_opd_hi       (q1_opd_hi),
    .q_res_valid    (q1_res_valid),
    .q_res_ready    (q1_res_ready),
    .q_res_warp     (q1_res_warp),
    .q_res_reg      (q1_res_reg),
    .q_res_half     (q1_res_half),
    .q_res_mask     (q1_res_mask),
    .q_res_data     (q1_res_data),
    .q_rel_valid    (q1_rel_valid),
    .q_rel_ready    (q1_rel_ready),
    .q_rel_warp     (q1_rel_warp),
    .q_rel_pages    (q1_rel_pages),
    .mem_req_valid  (mem_req_valid[1]),
    .mem_req_ready  (mem_req_ready[1]),
    .mem_req_write  (mem_req_write[1]),
    .mem_req_page   (mem_req_page[1]),
    .mem_req_beat   (mem_req_beat[1]),
    .mem_req_mask   (mem_req_mask[1]),
    .mem_req_wdata  (mem_req_wdata[1]),
    .mem_req_tag    (mem_req_tag[1]),
    .mem_rsp_valid  (mem_rsp_valid[1]),
    .mem_rsp_tag    (mem_rsp_tag[1]),
    .mem_rsp_rdata  (mem_rsp_rdata[1]),
    .pg_cmd_valid   (pg_cmd_valid[1]),
    .pg_cmd_ready   (pg_cmd_ready[1]),
    .pg_cmd_op      (pg_cmd_op[1]),
    .pg_cmd_warp    (pg_cmd_warp[1]),
    .pg_cmd_vpage   (pg_cmd_vpage[1]),
    .pg_cmd_page    (pg_cmd_page[1]),
    .pg_evt_valid   (pg_evt_valid[1]),
    .pg_evt_ready   (pg_evt_ready[1]),
    .pg_evt_op      (pg_evt_op[1]),
    .pg_evt_warp    (pg_evt_warp[1]),
    .pg_evt_vpage   (pg_evt_vpage[1]),
    .pg_evt_page    (pg_evt_page[1]),
    .pg_ls_records  (ls_records)
  );

  // --------------------------------------------------------------------------
  // Partition 2
  // --------------------------------------------------------------------------

  dsa_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .q_req_valid    (q2_req_valid),
    .q_req_ready    (q2_req_ready),
    .q_req_warp     (q2_req_warp),
    .q_req_reg      (q2_req_reg),
    .q_req_tag      (q2_req_tag),
    .q_req_again    (q2_req_again),
    .q_opd_valid    (q2_opd_valid),
    .q_opd_tag      (q2_opd_tag),
    .q_opd_status   (q2_opd_status),
    .q_opd_lo       (q2_opd_lo),
    .q_opd_hi       (q2_opd_hi),
    .q_res_valid    (q2_res_valid),
    .q_res_ready    (q2_res_ready),
    .q_res_warp     (q2_res_warp),
    .q_res_reg      (q2_res_reg),
    .q_res_half     (q2_res_half),
    .q_res_mask     (q2_res_mask),
    .q_res_data     (q2_res_data),
    .q_rel_valid    (q2_rel_valid),
    .q_rel_ready    (q2_rel_ready),
    .q_rel_warp     (q2_rel_warp),
    .q_rel_pages    (q2_rel_pages),
    .mem_req_valid  (mem_req_valid[2]),
    .mem_req_ready  (mem_req_ready[2]),
    .mem_req_write  (mem_req_write[2]),
    .mem_req_page   (mem_req_page[2]),
    .mem_req_beat   (mem_req_beat[2]),
    .mem_req_mask   (mem_req_mask[2]),
    .mem_req_wdata  (mem_req_wdata[2]),
    .mem_req_tag    (mem_req_tag[2]),
    .mem_rsp_valid  (mem_rsp_valid[2]),
    .mem_rsp_tag    (mem_rsp_tag[2]),
    .mem_rsp_rdata  (mem_rsp_rdata[2]),
    .pg_cmd_valid   (pg_cmd_valid[2]),
    .pg_cmd_ready   (pg_cmd_ready[2]),
    .pg_cmd_op      (pg_cmd_op[2]),
    .pg_cmd_warp    (pg_cmd_warp[2]),
    .pg_cmd_vpage   (pg_cmd_vpage[2]),
    .pg_cmd_page    (pg_cmd_page[2]),
    .pg_evt_valid   (pg_evt_valid[2]),
    .pg_evt_ready   (pg_evt_ready[2]),
    .pg_evt_op      (pg_evt_op[2]),
    .pg_evt_warp    (pg_evt_warp[2]),
    .pg_evt_vpage   (pg_evt_vpage[2]),
    .pg_evt_page    (pg_evt_page[2]),
    .pg_ls_records  (ls_records)
  );

  // --------------------------------------------------------------------------
  // Partition 3
  // --------------------------------------------------------------------------

  dsa_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .q_req_valid    (q3_req_valid),
    .q_req_ready    (q3_req_ready),
    .q_req_warp     (q3_req_warp),
    .q_req_reg      (q3_req_reg),
    .q_req_tag      (q3_req_tag),
    .q_req_again    (q3_req_again),
    .q_opd_valid    (q3_opd_valid),
    .q_opd_tag      (q3_opd_tag),
    .q_opd_status   (q3_opd_status),
    .q_opd_lo       (q3_opd_lo),
    .q_opd_hi       (q3_opd_hi),
    .q_res_valid    (q3_res_valid),
    .q_res_ready    (q3_res_ready),
    .q_res_warp     (q3_res_warp),
    .q_res_reg      (q3_res_reg),
    .q_res_half     (q3_res_half),
    .q_res_mask     (q3_res_mask),
    .q_res_data     (q3_res_data),
    .q_rel_valid    (q3_rel_valid),
    .q_rel_ready    (q3_rel_ready),
    .q_rel_warp     (q3_rel_warp),
    .q_rel_pages    (q3_rel_pages),
    .mem_req_valid  (mem_req_valid[3]),
    .mem_req_ready  (mem_req_ready[3]),
    .mem_req_write  (mem_req_write[3]),
    .mem_req_page   (mem_req_page[3]),
    .mem_req_beat   (mem_req_beat[3]),
    .mem_req_mask   (mem_req_mask[3]),
    .mem_req_wdata  (mem_req_wdata[3]),
    .mem_req_tag    (mem_req_tag[3]),
    .mem_rsp_valid  (mem_rsp_valid[3]),
    .mem_rsp_tag    (mem_rsp_tag[3]),
    .mem_rsp_rdata  (mem_rsp_rdata[3]),
    .pg_cmd_valid   (pg_cmd_valid[3]),
    .pg_cmd_ready   (pg_cmd_ready[3]),
    .pg_cmd_op      (pg_cmd_op[3]),
    .pg_cmd_warp    (pg_cmd_warp[3]),
    .pg_cmd_vpage   (pg_cmd_vpage[3]),
    .pg_cmd_page    (pg_cmd_page[3]),
    .pg_evt_valid   (pg_evt_valid[3]),
    .pg_evt_ready   (pg_evt_ready[3]),
    .pg_evt_op      (pg_evt_op[3]),
    .pg_evt_warp    (pg_evt_warp[3]),
    .pg_evt_vpage   (pg_evt_vpage[3]),
    .pg_evt_page    (pg_evt_page[3]),
    .pg_ls_records  (ls_records)
  );

  // --------------------------------------------------------------------------
  // Link between the west strip and the east column
  // --------------------------------------------------------------------------

  logic         eastward_valid;
  logic         eastward_response;
  logic         eastward_last;
  logic [7:0]   eastward_head;
  logic [127:0] eastward_data;
  logic         eastward_credit;
  logic         westward_valid;
  logic         westward_response;
  logic         westward_last;
  logic [7:0]   westward_head;
  logic [127:0] westward_data;
  logic         westward_credit;

  // Narrow traffic between the load/store crossbar, the allocator and the registers
  logic            ls_need_valid;
  logic            ls_need_fill;
  logic [5:0]      ls_need_vpage;
  logic            ls_need_taken;
  logic            xl_valid;
  logic [5:0]      xl_vpage;
  logic [6:0]      xl_ppn;
  logic            xl_write;
  logic            xl_resident;
  logic            vic_valid;
  logic [5:0]      vic_vpage;
  logic [1:0]      vic_part;
  logic            vic_ack;
  logic            vic_refuse;
  logic            ls_free_valid;
  logic [6:0]      ls_free_ppn;
  logic            ls_free_taken;
  logic [3:0][5:0] free_count;
  logic            count_fault;
  logic            count_fill;
  logic            count_spill;
  logic            part_error;
  logic [1:0]      part_error_source;
  logic [1:0]      part_error_code;
  logic [4:0]      part_error_warp;

  // --------------------------------------------------------------------------
  // West strip
  // --------------------------------------------------------------------------

  dsa_west u_west (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (top_rst_n),
    .entry_rst_n       (entry_rst_n),
    .aresetn           (aresetn),
    .scan_en           (scan_en),
    .core_done         (core_done),
    .core_open         (core_open),
    .part_done         (part_done),
    .ls_req_valid      (ls_req_valid),
    .ls_req_ready      (ls_req_ready),
    .ls_req_op         (ls_req_op),
    .ls_req_vpage      (ls_req_vpage),
    .ls_req_beat       (ls_req_beat),
    .ls_req_mask       (ls_req_mask),
    .ls_req_wdata      (ls_req_wdata),
    .ls_req_tag        (ls_req_tag),
    .ls_req_again      (ls_req_again),
    .ls_rsp_valid      (ls_rsp_valid),
    .ls_rsp_tag        (ls_rsp_tag),
    .ls_rsp_status     (ls_rsp_status),
    .ls_rsp_rdata      (ls_rsp_rdata),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .mem_req_valid     ({mem_req_valid[2], mem_req_valid[0]}),
    .mem_req_ready     ({mem_req_ready[2], mem_req_ready[0]}),
    .mem_req_write     ({mem_req_write[2], mem_req_write[0]}),
    .mem_req_page      ({mem_req_page[2], mem_req_page[0]}),
    .mem_req_beat      ({mem_req_beat[2], mem_req_beat[0]}),
    .mem_req_mask      ({mem_req_mask[2], mem_req_mask[0]}),
    .mem_req_wdata     ({mem_req_wdata[2], mem_req_wdata[0]}),
    .mem_req_tag       ({mem_req_tag[2], mem_req_tag[0]}),
    .mem_rsp_valid     ({mem_rsp_valid[2], mem_rsp_valid[0]}),
    .mem_rsp_tag       ({mem_rsp_tag[2], mem_rsp_tag[0]}),
    .mem_rsp_rdata     ({mem_rsp_rdata[2], mem_rsp_rdata[0]}),
    .pg_cmd_valid      ({pg_cmd_valid[2], pg_cmd_valid[0]}),
    .pg_cmd_ready      ({pg_cmd_ready[2], pg_cmd_ready[0]}),
    .pg_cmd_op         ({pg_cmd_op[2], pg_cmd_op[0]}),
    .pg_cmd_warp       ({pg_cmd_warp[2], pg_cmd_warp[0]}),
    .pg_cmd_vpage      ({pg_cmd_vpage[2], pg_cmd_vpage[0]}),
    .pg_cmd_page       ({pg_cmd_page[2], pg_cmd_page[0]}),
    .pg_evt_valid      ({pg_evt_valid[2], pg_evt_valid[0]}),
    .pg_evt_ready      ({pg_evt_ready[2], pg_evt_ready[0]}),
    .pg_evt_op         ({pg_evt_op[2], pg_evt_op[0]}),
    .pg_evt_warp       ({pg_evt_warp[2], pg_evt_warp[0]}),
    .pg_evt_vpage      ({pg_evt_vpage[2], pg_evt_vpage[0]}),
    .pg_evt_page       ({pg_evt_page[2], pg_evt_page[0]}),
    .ls_records        (ls_records),
    .far_cmd_send      ({alloc_cmd_send[2], alloc_cmd_send[0]}),
    .far_cmd_op        ({alloc_cmd_op[2], alloc_cmd_op[0]}),
    .far_cmd_warp      ({alloc_cmd_warp[2], alloc_cmd_warp[0]}),
    .far_cmd_vpage     ({alloc_cmd_vpage[2], alloc_cmd_vpage[0]}),
    .far_cmd_page      ({alloc_cmd_page[2], alloc_cmd_page[0]}),
    .far_cmd_done      ({alloc_cmd_done[2], alloc_cmd_done[0]}),
    .far_evt_send      ({alloc_evt_valid[2], alloc_evt_valid[0]}),
    .far_evt_op        ({alloc_evt_op[2], alloc_evt_op[0]}),
    .far_evt_warp      ({alloc_evt_warp[2], alloc_evt_warp[0]}),
    .far_evt_vpage     ({alloc_evt_vpage[2], alloc_evt_vpage[0]}),
    .far_evt_page      ({alloc_evt_page[2], alloc_evt_page[0]}),
    .far_evt_done      ({alloc_evt_done[2], alloc_evt_done[0]}),
    .eastward_valid    (eastward_valid),
    .eastward_response (eastward_response),
    .eastward_last     (eastward_last),
    .eastward_head     (eastward_head),
    .eastward_data     (eastward_data),
    .eastward_credit   (eastward_credit),
    .westward_valid    (westward_valid),
    .westward_response (westward_response),
    .westward_last     (westward_last),
    .westward_head     (westward_head),
    .westward_data     (westward_data),
    .westward_credit   (westward_credit),
    .ls_need_valid     (ls_need_valid),
    .ls_need_fill      (ls_need_fill),
    .ls_need_vpage     (ls_need_vpage),
    .ls_need_taken     (ls_need_taken),
    .xl_valid          (xl_valid),
    .xl_vpage          (xl_vpage),
    .xl_ppn            (xl_ppn),
    .xl_write          (xl_write),
    .xl_resident       (xl_resident),
    .vic_valid         (vic_valid),
    .vic_vpage         (vic_vpage),
    .vic_part          (vic_part),
    .vic_ack           (vic_ack),
    .vic_refuse        (vic_refuse),
    .ls_free_valid     (ls_free_valid),
    .ls_free_ppn       (ls_free_ppn),
    .ls_free_taken     (ls_free_taken),
    .free_count        (free_count),
    .count_fault       (count_fault),
    .count_fill        (count_fill),
    .count_spill       (count_spill),
    .part_error        (part_error),
    .part_error_source (part_error_source),
    .part_error_code   (part_error_code),
    .part_error_warp   (part_error_warp)
  );

  // --------------------------------------------------------------------------
  // East column
  // --------------------------------------------------------------------------

  dsa_east u_east (
    .clk                 (clk),
    .rst_n               (east_rst_n),
    .scan_en             (scan_en),
    .core_open           (core_open),
    .pg_cmd_valid        (alloc_cmd_valid),
    .pg_cmd_send         (alloc_cmd_send),
    .pg_cmd_done         (alloc_cmd_done),
    .pg_cmd_ready        (alloc_cmd_ready),
    .pg_cmd_op           (alloc_cmd_op),
    .pg_cmd_warp         (alloc_cmd_warp),
    .pg_cmd_vpage        (alloc_cmd_vpage),
    .pg_cmd_page         (alloc_cmd_page),
    .pg_evt_valid        (alloc_evt_valid),
    .pg_evt_ready        (alloc_evt_ready),
    .pg_evt_op           (alloc_evt_op),
    .pg_evt_warp         (alloc_evt_warp),
    .pg_evt_vpage        (alloc_evt_vpage),
    .pg_evt_page         (alloc_evt_page),
    .pg_evt_done         (alloc_evt_done),
    .mem_req_valid       ({mem_req_valid[3], mem_req_valid[1]}),
    .mem_req_ready       ({mem_req_ready[3], mem_req_ready[1]}),
    .mem_req_write       ({mem_req_write[3], mem_req_write[1]}),
    .mem_req_page        ({mem_req_page[3], mem_req_page[1]}),
    .mem_req_beat        ({mem_req_beat[3], mem_req_beat[1]}),
    .mem_req_mask        ({mem_req_mask[3], mem_req_mask[1]}),
    .mem_req_wdata       ({mem_req_wdata[3], mem_req_wdata[1]}),
    .mem_req_tag         ({mem_req_tag[3], mem_req_tag[1]}),
    .mem_rsp_valid       ({mem_rsp_valid[3], mem_rsp_valid[1]}),
    .mem_rsp_tag         ({mem_rsp_tag[3], mem_rsp_tag[1]}),
    .mem_rsp_rdata       ({mem_rsp_rdata[3], mem_rsp_rdata[1]}),
    .l1_spill_valid      (l1_spill_valid),
    .l1_spill_last       (l1_spill_last),
    .l1_spill_type       (l1_spill_type),
    .l1_spill_data       (l1_spill_data),
    .l1_spill_credit     (l1_spill_credit),
    .l1_spill_req_credit (l1_spill_req_credit),
    .l1_fill_valid       (l1_fill_valid),
    .l1_fill_last        (l1_fill_last),
    .l1_fill_data        (l1_fill_data),
    .l1_fill_credit      (l1_fill_credit),
    .eastward_valid      (eastward_valid),
    .eastward_response   (eastward_response),
    .eastward_last       (eastward_last),
    .eastward_head       (eastward_head),
    .eastward_data       (eastward_data),
    .eastward_credit     (eastward_credit),
    .westward_valid      (westward_valid),
    .westward_response   (westward_response),
    .westward_last       (westward_last),
    .westward_head       (westward_head),
    .westward_data       (westward_data),
    .westward_credit     (westward_credit),
    .ls_need_valid       (ls_need_valid),
    .ls_need_fill        (ls_need_fill),
    .ls_need_vpage       (ls_need_vpage),
    .ls_need_taken       (ls_need_taken),
    .xl_valid            (xl_valid),
    .xl_vpage            (xl_vpage),
    .xl_ppn              (xl_ppn),
    .xl_write            (xl_write),
    .xl_resident         (xl_resident),
    .vic_valid           (vic_valid),
    .vic_vpage           (vic_vpage),
    .vic_part            (vic_part),
    .vic_ack             (vic_ack),
    .vic_refuse          (vic_refuse),
    .ls_free_valid       (ls_free_valid),
    .ls_free_ppn         (ls_free_ppn),
    .ls_free_taken       (ls_free_taken),
    .free_count          (free_count),
    .count_fault         (count_fault),
    .count_fill          (count_fill),
    .count_spill         (count_spill),
    .part_error          (part_error),
    .part_error_source   (part_error_source),
    .part_error_code     (part_error_code),
    .part_error_warp     (part_error_warp)
  );

endmodule
