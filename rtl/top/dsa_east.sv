// ----------------------------------------------------------------------------
// dsa_east.sv
// East column units and crossing link end
// ----------------------------------------------------------------------------

module dsa_east (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_open,

  // Page control of partitions 1 and 3, and of the relay for 0 and 2
  output logic [3:0]        pg_cmd_valid,
  output logic [3:0]        pg_cmd_send,
  input  logic [3:0]        pg_cmd_done,
  input  logic [3:0]        pg_cmd_ready,
  output logic [3:0][2:0]   pg_cmd_op,
  output logic [3:0][4:0]   pg_cmd_warp,
  output logic [3:0][3:0]   pg_cmd_vpage,
  output logic [3:0][4:0]   pg_cmd_page,
  input  logic [3:0]        pg_evt_valid,
  output logic [3:0]        pg_evt_ready,
  input  logic [3:0][2:0]   pg_evt_op,
  input  logic [3:0][4:0]   pg_evt_warp,
  input  logic [3:0][3:0]   pg_evt_vpage,
  input  logic [3:0][4:0]   pg_evt_page,
  output logic [3:0]        pg_evt_done,

  // Memory ports of partitions 1 and 3
  output logic [1:0]        mem_req_valid,
  input  logic [1:0]        mem_req_ready,
  output logic [1:0]        mem_req_write,
  output logic [1:0][4:0]   mem_req_page,
  output logic [1:0][3:0]   mem_req_beat,
  output logic [1:0][15:0]  mem_req_mask,
  output logic [1:0][511:0] mem_req_wdata,
  output logic [1:0][6:0]   mem_req_tag,
  input  logic [1:0]        mem_rsp_valid,
  input  logic [1:0][6:0]   mem_rsp_tag,
  input  logic [1:0][511:0] mem_rsp_rdata,

  // L1 links
  output logic              l1_spill_valid,
  output logic              l1_spill_last,
  output logic              l1_spill_type,
  output logic [255:0]      l1_spill_data,
  input  logic              l1_spill_credit,
  input  logic              l1_spill_req_credit,
  input  logic              l1_fill_valid,
  input  logic              l1_fill_last,
  input  logic [255:0]      l1_fill_data,
  output logic              l1_fill_credit,

  // Link to the west strip
  input  logic              eastward_valid,
  input  logic              eastward_response,
  input  logic              eastward_last,
  input  logic [7:0]        eastward_head,
  input  logic [127:0]      eastward_data,
  output logic              eastward_credit,
  output logic              westward_valid,
  output logic              westward_response,
  output logic              westward_last,
  output logic [7:0]        westward_head,
  output logic [127:0]      westward_data,
  input  logic              westward_credit,

  // Load/store crossbar
  input  logic              ls_need_valid,
  input  logic              ls_need_fill,
  input  logic [5:0]        ls_need_vpage,
  output logic              ls_need_taken,
  output logic              xl_valid,
  output logic [5:0]        xl_vpage,
  output logic [6:0]        xl_ppn,
  output logic              xl_write,
  output logic              xl_resident,
  output logic              vic_valid,
  output logic [5:0]        vic_vpage,
  output logic [1:0]        vic_part,
  input  logic              vic_ack,
  input  logic              vic_refuse,
  input  logic              ls_free_valid,
  input  logic [6:0]        ls_free_ppn,
  output logic              ls_free_taken,

  // Status, counting and error log
  output logic [3:0][5:0]   free_count,
  output logic              count_fault,
  output logic              count_fill,
  output logic              count_spill,
  output logic              part_error,
  output logic [1:0]        part_error_source,
  output logic [1:0]        part_error_code,
  output logic [4:0]        part_error_warp
);

  // --------------------------------------------------------------------------
  // Landing flops for the west strip and the far partitions
  // --------------------------------------------------------------------------

  // Everything arriving from across the die enters a plain flop first
  localparam logic [3:0] FAR = 4'b0101;

  logic [3:0]      land_cmd_done;
  logic [3:0]      land_evt_valid;
  logic [3:0][2:0] land_evt_op;
  logic [3:0][4:0] land_evt_warp;
  logic [3:0][3:0] land_evt_vpage;
  logic [3:0][4:0] land_evt_page;
  logic            land_need_valid;
  logic            land_need_fill;
  logic [5:0]      land_need_vpage;
  logic            land_vic_ack;
  logic            land_vic_refuse;
  logic            land_free_valid;
  logic [6:0]      land_free_ppn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_cmd_done   <= '0;
      land_evt_valid  <= '0;
      land_need_valid <= 1'b0;
      land_vic_ack    <= 1'b0;
      land_vic_refuse <= 1'b0;
      land_free_valid <= 1'b0;
    end else begin
      land_cmd_done   <= pg_cmd_done;
      land_evt_valid  <= pg_evt_valid;
      land_need_valid <= ls_need_valid;
      land_vic_ack    <= vic_ack;
      land_vic_refuse <= vic_refuse;
      land_free_valid <= ls_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_evt_op     <= pg_evt_op;
    land_evt_warp   <= pg_evt_warp;
    land_evt_vpage  <= pg_evt_vpage;
    land_evt_page   <= pg_evt_page;
    land_need_fill  <= ls_need_fill;
    land_need_vpage <= ls_need_vpage;
    land_free_ppn   <= ls_free_ppn;
  end

  logic [3:0]      evt_valid;
  logic [3:0][2:0] evt_op;
  logic [3:0][4:0] evt_warp;
  logic [3:0][3:0] evt_vpage;
  logic [3:0][4:0] evt_page;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      evt_valid[q] = FAR[q] ? land_evt_valid[q] : pg_evt_valid[q];
      evt_op[q]    = FAR[q] ? land_evt_op[q]    : pg_evt_op[q];
      evt_warp[q]  = FAR[q] ? land_evt_warp[q]  : pg_evt_warp[q];
      evt_vpage[q] = FAR[q] ? land_evt_vpage[q] : pg_evt_vpage[q];
      evt_page[q]  = FAR[q] ? land_evt_page[q]  : pg_evt_page[q];
    end
  end

  // --------------------------------------------------------------------------
  // Page allocator
  // --------------------------------------------------------------------------

  logic        spill_valid;
  logic [6:0]  spill_ppn;
  logic [15:0] spill_key;
  logic        spill_ready;
  logic        copy_valid;
  logic [6:0]  copy_ppn;
  logic        copy_taken;
  logic        fill_valid;
  logic [6:0]  fill_ppn;
  logic [15:0] fill_key;
  logic        fill_ready;
  logic        filled_valid;
  logic [6:0]  filled_ppn;
  logic [15:0] filled_key;
  logic        filled_taken;

  dsa_alloc u_alloc (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_open     (core_open),
    .pg_cmd_valid  (pg_cmd_valid),
    .pg_cmd_ready  (pg_cmd_ready),
    .pg_cmd_op     (pg_cmd_op),
    .pg_cmd_warp   (pg_cmd_warp),
    .pg_cmd_vpage  (pg_cmd_vpage),
    .pg_cmd_page   (pg_cmd_page),
    .pg_cmd_send   (pg_cmd_send),
    .pg_cmd_done   (land_cmd_done),
    .pg_evt_valid  (evt_valid),
    .pg_evt_ready  (pg_evt_ready),
    .pg_evt_op     (evt_op),
    .pg_evt_warp   (evt_warp),
    .pg_evt_vpage  (evt_vpage),
    .pg_evt_page   (evt_page),
    .pg_evt_done   (pg_evt_done),
    .ls_need_valid (land_need_valid),
    .ls_need_fill  (land_need_fill),
    .ls_need_vpage (land_need_vpage),
    .ls_need_taken (ls_need_taken),
    .xl_valid      (xl_valid),
    .xl_vpage      (xl_vpage),
    .xl_ppn        (xl_ppn),
    .xl_write      (xl_write),
    .xl_resident   (xl_resident),
    .vic_valid     (vic_valid),
    .vic_vpage     (vic_vpage),
    .vic_part      (vic_part),
    .vic_ack       (land_vic_ack),
    .vic_refuse    (land_vic_refuse),
    .ls_free_valid (land_free_valid),
    .ls_free_ppn   (land_free_ppn),
    .ls_free_taken (ls_free_taken),
    .spill_valid   (spill_valid),
    .spill_ppn     (spill_ppn),
    .spill_key     (spill_key),
    .spill_ready   (spill_ready),
    .copy_valid    (copy_valid),
    .copy_ppn      (copy_ppn),
    .copy_taken    (copy_taken),
    .fill_valid    (fill_valid),
    .fill_ppn      (fill_ppn),
    .fill_key      (fill_key),
    .fill_ready    (fill_ready),
    .filled_valid  (filled_valid),
    .filled_ppn    (filled_ppn),
    .filled_key    (filled_key),
    .filled_taken  (filled_taken),
    .free_count    (free_count),
    .count_fault   (count_fault),
    .count_fill    (count_fill),
    .count_spill   (count_spill),
    .error_valid   (part_error),
    .error_source  (part_error_source),
    .error_code    (part_error_code),
    .error_warp    (part_error_warp)
  );

  // --------------------------------------------------------------------------
  // Spill/fill engine
  // --------------------------------------------------------------------------

  logic              mreq_valid;
  logic [1:0]        mreq_part;
  logic              mreq_write;
  logic [4:0]        mreq_page;
  logic [3:0]        mreq_beat;
  logic [511:0]      mreq_wdata;
  logic [6:0]        mreq_tag;
  logic              mreq_grant;
  logic [3:0]        mrsp_valid;
  logic [3:0][6:0]   mrsp_tag;
  logic [511:0]      near_rdata;
  logic              tx_req_hold;
  logic [3:0]        rx_rsp_chunk;
  logic [127:0]      rx_rsp_data;

  dsa_spill u_spill (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .core_open           (core_open),
    .spill_valid         (spill_valid),
    .spill_ppn           (spill_ppn),
    .spill_key           (spill_key),
    .spill_ready         (spill_ready),
    .copy_valid          (copy_valid),
    .copy_ppn            (copy_ppn),
    .copy_taken          (copy_taken),
    .fill_valid          (fill_valid),
    .fill_ppn            (fill_ppn),
    .fill_key            (fill_key),
    .fill_ready          (fill_ready),
    .filled_valid        (filled_valid),
    .filled_ppn          (filled_ppn),
    .filled_key          (filled_key),
    .filled_taken        (filled_taken),
    .mreq_valid          (mreq_valid),
    .mreq_part           (mreq_part),
    .mreq_write          (mreq_write),
    .mreq_page           (mreq_page),
    .mreq_beat           (mreq_beat),
    .mreq_wdata          (mreq_wdata),
    .mreq_tag            (mreq_tag),
    .mreq_grant          (mreq_grant),
    .mreq_hold           (tx_req_hold),
    .mrsp_valid          (mrsp_valid),
    .mrsp_tag            (mrsp_tag),
    .mrsp_rdata          (near_rdata),
    .mrsp_chunk          (rx_rsp_chunk),
    .mrsp_chunk_data     (rx_rsp_data),
    .l1_spill_valid      (l1_spill_valid),
    .l1_spill_last       (l1_spill_last),
    .l1_spill_type       (l1_spill_type),
    .l1_spill_data       (l1_spill_data),
    .l1_spill_credit     (l1_spill_credit),
    .l1_spill_req_credit (l1_spill_req_credit),
    .l1_fill_valid       (l1_fill_valid),
    .l1_fill_last        (l1_fill_last),
    .l1_fill_data        (l1_fill_data),
    .l1_fill_credit      (l1_fill_credit)
  );

  // --------------------------------------------------------------------------
  // Link end
  // --------------------------------------------------------------------------

  logic             tx_req_taken;
  logic             reserve_valid;
  logic             reserve_room;
  logic [1:0]       ls_rsp;
  logic [1:0][5:0]  ls_rsp_tag;
  logic             rx_req_valid;
  logic             rx_req_high;
  logic             rx_req_write;
  logic [4:0]       rx_req_page;
  logic [3:0]       rx_req_beat;
  logic [15:0]      rx_req_mask;
  logic [5:0]       rx_req_tag;
  logic [511:0]     rx_req_wdata;
  logic             rx_req_taken;
  logic             rx_rsp_valid;
  logic             rx_rsp_high;
  logic [5:0]       rx_rsp_tag;

  // Responses tagged 0 in bit 6 belong to the load/store crossbar in the west
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      ls_rsp[n]     = mem_rsp_valid[n] && !mem_rsp_tag[n][6];
      ls_rsp_tag[n] = mem_rsp_tag[n][5:0];
    end
  end

  dsa_link_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (mreq_valid && !mreq_part[0]),
    .req_high      (mreq_part[1]),
    .req_write     (mreq_write),
    .req_page      (mreq_page),
    .req_beat      (mreq_beat),
    .req_mask      (16'hffff),
    .req_tag       (mreq_tag[5:0]),
    .req_wdata     (mreq_wdata),
    .req_taken     (tx_req_taken),
    .req_hold      (tx_req_hold),
    .reserve_valid (reserve_valid),
    .reserve_high  (rx_req_high),
    .reserve_write (rx_req_write),
    .reserve_room  (reserve_room),
    .rsp_valid     (ls_rsp),
    .rsp_tag       (ls_rsp_tag),
    .rsp_rdata     (mem_rsp_rdata),
    .link_valid    (westward_valid),
    .link_response (westward_response),
    .link_last     (westward_last),
    .link_head     (westward_head),
    .link_data     (westward_data),
    .link_credit   (westward_credit)
  );

  dsa_link_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_valid    (eastward_valid),
    .link_response (eastward_response),
    .link_last     (eastward_last),
    .link_head     (eastward_head),
    .link_data     (eastward_data),
    .link_credit   (eastward_credit),
    .req_valid     (rx_req_valid),
    .req_high      (rx_req_high),
    .req_write     (rx_req_write),
    .req_page      (rx_req_page),
    .req_beat      (rx_req_beat),
    .req_mask      (rx_req_mask),
    .req_tag       (rx_req_tag),
    .req_wdata     (rx_req_wdata),
    .req_taken     (rx_req_taken),
    .rsp_valid     (rx_rsp_valid),
    .rsp_high      (rx_rsp_high),
    .rsp_tag       (rx_rsp_tag),
    .rsp_chunk     (rx_rsp_chunk),
    .rsp_data      (rx_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Memory port arbiters of partitions 1 and 3
  // --------------------------------------------------------------------------

  logic [1:0] ls_grant;
  logic [1:0] sp_grant;

  for (genvar n = 0; n < 2; n++) begin : g_mem
    dsa_mem_arb u_arb (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .ls_valid      (rx_req_valid && rx_req_high == 1'(n) && reserve_room),
      .ls_write      (rx_req_write),
      .ls_page       (rx_req_page),
      .ls_beat       (rx_req_beat),
      .ls_mask       (rx_req_mask),
      .ls_wdata      (rx_req_wdata),
      .ls_tag        ({1'b0, rx_req_tag}),
      .ls_grant      (ls_grant[n]),
      .sp_valid      (mreq_valid && mreq_part == 2'(2 * n + 1)),
      .sp_write      (mreq_write),
      .sp_page       (mreq_page),
      .sp_beat       (mreq_beat),
      .sp_wdata      (mreq_wdata),
      .sp_tag        (mreq_tag),
      .sp_grant      (sp_grant[n]),
      .mem_req_valid (mem_req_valid[n]),
      .mem_req_ready (mem_req_ready[n]),
      .mem_req_write (mem_req_write[n]),
      .mem_req_page  (mem_req_page[n]),
      .mem_req_beat  (mem_req_beat[n]),
      .mem_req_mask  (mem_req_mask[n]),
      .mem_req_wdata (mem_req_wdata[n]),
      .mem_req_tag   (mem_req_tag[n])
    );
  end

  assign mreq_grant    = (|sp_grant) || tx_req_taken;
  assign rx_req_taken  = |ls_grant;
  assign reserve_valid = |ls_grant;

  // Spill/fill responses: partitions 1 and 3 here, 0 and 2 over the link
  always_comb begin
    mrsp_valid[1] = mem_rsp_valid[0] && mem_rsp_tag[0][6];
    mrsp_valid[3] = mem_rsp_valid[1] && mem_rsp_tag[1][6];
    mrsp_valid[0] = rx_rsp_valid && !rx_rsp_high;
    mrsp_valid[2] = rx_rsp_valid && rx_rsp_high;
    mrsp_tag[1]   = mem_rsp_tag[0];
    mrsp_tag[3]   = mem_rsp_tag[1];
    mrsp_tag[0]   = {1'b1, rx_rsp_tag};
    mrsp_tag[2]   = {1'b1, rx_rsp_tag};
    near_rdata    = ({512{mrsp_valid[1]}} & mem_rsp_rdata[0]) | ({512{mrsp_valid[3]}} & mem_rsp_rdata[1]);
  end

endmodule
