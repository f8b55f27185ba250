// ----------------------------------------------------------------------------
// dsa_west.sv
// West strip units and crossing link end
// ----------------------------------------------------------------------------

module dsa_west (
  input  logic              clk,
  input  logic              aclk,
  input  logic              rst_n,
  input  logic              entry_rst_n,
  input  logic              aresetn,
  input  logic              scan_en,
  input  logic              core_done,
  input  logic              core_open,
  input  logic [3:0]        part_done,

  // Load/store
  input  logic              ls_req_valid,
  output logic              ls_req_ready,
  input  logic              ls_req_op,
  input  logic [5:0]        ls_req_vpage,
  input  logic [3:0]        ls_req_beat,
  input  logic [15:0]       ls_req_mask,
  input  logic [511:0]      ls_req_wdata,
  input  logic [5:0]        ls_req_tag,
  input  logic              ls_req_again,
  output logic              ls_rsp_valid,
  output logic [5:0]        ls_rsp_tag,
  output logic [1:0]        ls_rsp_status,
  output logic [511:0]      ls_rsp_rdata,

  // AXI4-Lite control
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [11:0]       axi_awaddr,
  input  logic [2:0]        axi_awprot,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [11:0]       axi_araddr,
  input  logic [2:0]        axi_arprot,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // Memory ports of partitions 0 and 2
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

  // Page control of partitions 0 and 2
  output logic [1:0]        pg_cmd_valid,
  input  logic [1:0]        pg_cmd_ready,
  output logic [1:0][2:0]   pg_cmd_op,
  output logic [1:0][4:0]   pg_cmd_warp,
  output logic [1:0][3:0]   pg_cmd_vpage,
  output logic [1:0][4:0]   pg_cmd_page,
  input  logic [1:0]        pg_evt_valid,
  output logic [1:0]        pg_evt_ready,
  input  logic [1:0][2:0]   pg_evt_op,
  input  logic [1:0][4:0]   pg_evt_warp,
  input  logic [1:0][3:0]   pg_evt_vpage,
  input  logic [1:0][4:0]   pg_evt_page,

  // Crossbar records, counted by every partition
  output logic [3:0]        ls_records,

  // Page control relay to the allocator
  input  logic [1:0]        far_cmd_send,
  input  logic [1:0][2:0]   far_cmd_op,
  input  logic [1:0][4:0]   far_cmd_warp,
  input  logic [1:0][3:0]   far_cmd_vpage,
  input  logic [1:0][4:0]   far_cmd_page,
  output logic [1:0]        far_cmd_done,
  output logic [1:0]        far_evt_send,
  output logic [1:0][2:0]   far_evt_op,
  output logic [1:0][4:0]   far_evt_warp,
  output logic [1:0][3:0]   far_evt_vpage,
  output logic [1:0][4:0]   far_evt_page,
  input  logic [1:0]        far_evt_done,

  // Link to the east column
  output logic              eastward_valid,
  output logic              eastward_response,
  output logic              eastward_last,
  output logic [7:0]        eastward_head,
  output logic [127:0]      eastward_data,
  input  logic              eastward_credit,
  input  logic              westward_valid,
  input  logic              westward_response,
  input  logic              westward_last,
  input  logic [7:0]        westward_head,
  input  logic [127:0]      westward_data,
  output logic              westward_credit,

  // Allocator
  output logic              ls_need_valid,
  output logic              ls_need_fill,
  output logic [5:0]        ls_need_vpage,
  input  logic              ls_need_taken,
  input  logic              xl_valid,
  input  logic [5:0]        xl_vpage,
  input  logic [6:0]        xl_ppn,
  input  logic              xl_write,
  input  logic              xl_resident,
  input  logic              vic_valid,
  input  logic [5:0]        vic_vpage,
  input  logic [1:0]        vic_part,
  output logic              vic_ack,
  output logic              vic_refuse,
  output logic              ls_free_valid,
  output logic [6:0]        ls_free_ppn,
  input  logic              ls_free_taken,
  input  logic [3:0][5:0]   free_count,
  input  logic              count_fault,
  input  logic              count_fill,
  input  logic              count_spill,
  input  logic              part_error,
  input  logic [1:0]        part_error_source,
  input  logic [1:0]        part_error_code,
  input  logic [4:0]        part_error_warp
);

  // --------------------------------------------------------------------------
  // Landing flops for the east column
  // --------------------------------------------------------------------------

  // Everything arriving from across the die enters a plain flop first
  logic            land_need_taken;
  logic            land_xl_valid;
  logic [5:0]      land_xl_vpage;
  logic [6:0]      land_xl_ppn;
  logic            land_xl_write;
  logic            land_xl_resident;
  logic            land_vic_valid;
  logic [5:0]      land_vic_vpage;
  logic [1:0]      land_vic_part;
  logic            land_free_taken;
  logic [3:0][5:0] land_free_count;
  logic            land_count_fault;
  logic            land_count_fill;
  logic            land_count_spill;
  logic            land_error;
  logic [1:0]      land_error_source;
  logic [1:0]      land_error_code;
  logic [4:0]      land_error_warp;
  logic [1:0]      land_cmd_send;
  logic [1:0]      land_evt_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_need_taken  <= 1'b0;
      land_xl_valid    <= 1'b0;
      land_vic_valid   <= 1'b0;
      land_free_taken  <= 1'b0;
      land_count_fault <= 1'b0;
      land_count_fill  <= 1'b0;
      land_count_spill <= 1'b0;
      land_error       <= 1'b0;
      land_cmd_send    <= '0;
      land_evt_done    <= '0;
    end else begin
      land_need_taken  <= ls_need_taken;
      land_xl_valid    <= xl_valid;
      land_vic_valid   <= vic_valid;
      land_free_taken  <= ls_free_taken;
      land_count_fault <= count_fault;
      land_count_fill  <= count_fill;
      land_count_spill <= count_spill;
      land_error       <= part_error;
      land_cmd_send    <= far_cmd_send;
      land_evt_done    <= far_evt_done;
    end
  end

  always_ff @(posedge clk) begin
    land_xl_vpage     <= xl_vpage;
    land_xl_ppn       <= xl_ppn;
    land_xl_write     <= xl_write;
    land_xl_resident  <= xl_resident;
    land_vic_vpage    <= vic_vpage;
    land_vic_part     <= vic_part;
    land_free_count   <= free_count;
    land_error_source <= part_error_source;
    land_error_code   <= part_error_code;
    land_error_warp   <= part_error_warp;
    pg_cmd_op         <= far_cmd_op;
    pg_cmd_warp       <= far_cmd_warp;
    pg_cmd_vpage      <= far_cmd_vpage;
    pg_cmd_page       <= far_cmd_page;
  end

  // --------------------------------------------------------------------------
  // Page control relay of partitions 0 and 2
  // --------------------------------------------------------------------------

  // The allocator keeps a command steady until it hears the acceptance, so the
  // landing flops drive the command fields. One event is held here and sent
  // on only with the allocator's credit, which returns when it pops the event.
  logic [1:0] evt_held;
  logic [1:0] evt_credit;
  logic [1:0] evt_take;
  logic [1:0] evt_send;
  logic [1:0] evt_held_next;

  assign evt_take      = pg_evt_valid & pg_evt_ready;
  assign evt_send      = evt_held & evt_credit;
  assign evt_held_next = (evt_held & ~evt_send) | evt_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pg_cmd_valid      <= '0;
      far_cmd_done      <= '0;
      evt_held          <= '0;
      far_evt_send      <= '0;
      evt_credit        <= '1;
      pg_evt_ready      <= '0;
    end else begin
      pg_cmd_valid      <= land_cmd_send | (pg_cmd_valid & ~pg_cmd_ready);
      far_cmd_done      <= pg_cmd_valid & pg_cmd_ready;
      evt_held          <= evt_held_next;
      far_evt_send      <= evt_send;
      evt_credit        <= (evt_credit & ~evt_send) | land_evt_done;
      pg_evt_ready      <= {2{core_open}} & ~evt_held_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      if (evt_take[n]) begin
        far_evt_op[n]    <= pg_evt_op[n];
        far_evt_warp[n]  <= pg_evt_warp[n];
        far_evt_vpage[n] <= pg_evt_vpage[n];
        far_evt_page[n]  <= pg_evt_page[n];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Load/store crossbar
  // --------------------------------------------------------------------------

  logic             mreq_valid;
  logic [1:0]       mreq_part;
  logic             mreq_write;
  logic [4:0]       mreq_page;
  logic [3:0]       mreq_beat;
  logic [15:0]      mreq_mask;
  logic [511:0]     mreq_wdata;
  logic [6:0]       mreq_tag;
  logic             mreq_grant;
  logic [3:0]       mrsp_valid;
  logic [3:0][5:0]  mrsp_tag;
  logic [511:0]     near_rdata;
  logic             tx_req_hold;
  logic [3:0]       rx_rsp_chunk;
  logic [127:0]     rx_rsp_data;
  logic             count_request;
  logic             count_retry;
  logic             ls_error;
  logic             rel_valid;
  logic [5:0]       rel_vpage;
  logic             rel_busy;

  dsa_lsx u_lsx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .core_open       (core_open),
    .ls_req_valid    (ls_req_valid),
    .ls_req_ready    (ls_req_ready),
    .ls_req_op       (ls_req_op),
    .ls_req_vpage    (ls_req_vpage),
    .ls_req_beat     (ls_req_beat),
    .ls_req_mask     (ls_req_mask),
    .ls_req_wdata    (ls_req_wdata),
    .ls_req_tag      (ls_req_tag),
    .ls_req_again    (ls_req_again),
    .ls_rsp_valid    (ls_rsp_valid),
    .ls_rsp_tag      (ls_rsp_tag),
    .ls_rsp_status   (ls_rsp_status),
    .ls_rsp_rdata    (ls_rsp_rdata),
    .mreq_valid      (mreq_valid),
    .mreq_part       (mreq_part),
    .mreq_write      (mreq_write),
    .mreq_page       (mreq_page),
    .mreq_beat       (mreq_beat),
    .mreq_mask       (mreq_mask),
    .mreq_wdata      (mreq_wdata),
    .mreq_tag        (mreq_tag),
    .mreq_grant      (mreq_grant),
    .mreq_hold       (tx_req_hold),
    .mrsp_valid      (mrsp_valid),
    .mrsp_tag        (mrsp_tag),
    .mrsp_rdata      (near_rdata),
    .mrsp_chunk      (rx_rsp_chunk),
    .mrsp_chunk_data (rx_rsp_data),
    .need_valid      (ls_need_valid),
    .need_fill       (ls_need_fill),
    .need_vpage      (ls_need_vpage),
    .need_taken      (land_need_taken),
    .xl_valid        (land_xl_valid),
    .xl_vpage        (land_xl_vpage),
    .xl_ppn          (land_xl_ppn),
    .xl_write        (land_xl_write),
    .xl_resident     (land_xl_resident),
    .vic_valid       (land_vic_valid),
    .vic_vpage       (land_vic_vpage),
    .vic_part        (land_vic_part),
    .vic_ack         (vic_ack),
    .vic_refuse      (vic_refuse),
    .free_valid      (ls_free_valid),
    .free_ppn        (ls_free_ppn),
    .free_taken      (land_free_taken),
    .ls_records      (ls_records),
    .rel_valid       (rel_valid),
    .rel_vpage       (rel_vpage),
    .rel_busy        (rel_busy),
    .count_request   (count_request),
    .count_retry     (count_retry),
    .error_valid     (ls_error)
  );

  // --------------------------------------------------------------------------
  // Link end
  // --------------------------------------------------------------------------

  logic             tx_req_taken;
  logic             reserve_valid;
  logic             reserve_room;
  logic [1:0]       spill_rsp;
  logic [1:0][5:0]  spill_rsp_tag;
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
  logic             mask_unused;

  // Spill/fill writes always carry a full mask
  assign mask_unused = ^rx_req_mask;

  // Responses tagged 1 in bit 6 belong to the spill/fill engine in the east
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      spill_rsp[n]     = mem_rsp_valid[n] && mem_rsp_tag[n][6];
      spill_rsp_tag[n] = mem_rsp_tag[n][5:0];
    end
  end

  dsa_link_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .req_valid     (mreq_valid && mreq_part[0]),
    .req_high      (mreq_part[1]),
    .req_write     (mreq_write),
    .req_page      (mreq_page),
    .req_beat      (mreq_beat),
    .req_mask      (mreq_mask),
    .req_tag       (mreq_tag[5:0]),
    .req_wdata     (mreq_wdata),
    .req_taken     (tx_req_taken),
    .req_hold      (tx_req_hold),
    .reserve_valid (reserve_valid),
    .reserve_high  (rx_req_high),
    .reserve_write (rx_req_write),
    .reserve_room  (reserve_room),
    .rsp_valid     (spill_rsp),
    .rsp_tag       (spill_rsp_tag),
    .rsp_rdata     (mem_rsp_rdata),
    .link_valid    (eastward_valid),
    .link_response (eastward_response),
    .link_last     (eastward_last),
    .link_head     (eastward_head),
    .link_data     (eastward_data),
    .link_credit   (eastward_credit)
  );

  dsa_link_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_valid    (westward_valid),
    .link_response (westward_response),
    .link_last     (westward_last),
    .link_head     (westward_head),
    .link_data     (westward_data),
    .link_credit   (westward_credit),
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
  // Memory port arbiters of partitions 0 and 2
  // --------------------------------------------------------------------------

  logic [1:0] ls_grant;
  logic [1:0] sp_grant;

  for (genvar n = 0; n < 2; n++) begin : g_mem
    dsa_mem_arb u_arb (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .ls_valid      (mreq_valid && mreq_part == 2'(2 * n)),
      .ls_write      (mreq_write),
      .ls_page       (mreq_page),
      .ls_beat       (mreq_beat),
      .ls_mask       (mreq_mask),
      .ls_wdata      (mreq_wdata),
      .ls_tag        (mreq_tag),
      .ls_grant      (ls_grant[n]),
      .sp_valid      (rx_req_valid && rx_req_high == 1'(n) && reserve_room),
      .sp_write      (rx_req_write),
      .sp_page       (rx_req_page),
      .sp_beat       (rx_req_beat),
      .sp_wdata      (rx_req_wdata),
      .sp_tag        ({1'b1, rx_req_tag}),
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

  assign mreq_grant    = (|ls_grant) || tx_req_taken;
  assign rx_req_taken  = |sp_grant;
  assign reserve_valid = |sp_grant;

  // Load/store responses: partitions 0 and 2 here, 1 and 3 over the link
  always_comb begin
    mrsp_valid[0] = mem_rsp_valid[0] && !mem_rsp_tag[0][6];
    mrsp_valid[2] = mem_rsp_valid[1] && !mem_rsp_tag[1][6];
    mrsp_valid[1] = rx_rsp_valid && !rx_rsp_high;
    mrsp_valid[3] = rx_rsp_valid && rx_rsp_high;
    mrsp_tag[0]   = mem_rsp_tag[0][5:0];
    mrsp_tag[2]   = mem_rsp_tag[1][5:0];
    mrsp_tag[1]   = rx_rsp_tag;
    mrsp_tag[3]   = rx_rsp_tag;
    near_rdata    = ({512{mrsp_valid[0]}} & mem_rsp_rdata[0]) | ({512{mrsp_valid[2]}} & mem_rsp_rdata[1]);
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  dsa_csr u_csr (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .entry_rst_n       (entry_rst_n),
    .aresetn           (aresetn),
    .core_done         (core_done),
    .part_done         (part_done),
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
    .free_count        (land_free_count),
    .count_fault       (land_count_fault),
    .count_fill        (land_count_fill),
    .count_spill       (land_count_spill),
    .count_request     (count_request),
    .count_retry       (count_retry),
    .part_error        (land_error),
    .part_error_source (land_error_source),
    .part_error_code   (land_error_code),
    .part_error_warp   (land_error_warp),
    .ls_error          (ls_error),
    .rel_valid         (rel_valid),
    .rel_vpage         (rel_vpage),
    .rel_busy          (rel_busy)
  );

endmodule
