// ----------------------------------------------------------------------------
// dsa_csr.sv
// AXI4-Lite control registers, counters and error log
// ----------------------------------------------------------------------------

module dsa_csr (
  input  logic            clk,
  input  logic            aclk,
  input  logic            rst_n,
  input  logic            entry_rst_n,
  input  logic            aresetn,
  input  logic            core_done,
  input  logic [3:0]      part_done,

  // AXI4-Lite slave
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic [2:0]      axi_awprot,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  input  logic [2:0]      axi_arprot,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,

  // Core status and events
  input  logic [3:0][5:0] free_count,
  input  logic            count_fault,
  input  logic            count_fill,
  input  logic            count_spill,
  input  logic            count_request,
  input  logic            count_retry,
  input  logic            part_error,
  input  logic [1:0]      part_error_source,
  input  logic [1:0]      part_error_code,
  input  logic [4:0]      part_error_warp,
  input  logic            ls_error,

  // Threadgroup release command
  output logic            rel_valid,
  output logic [5:0]      rel_vpage,
  input  logic            rel_busy
);

  localparam logic [31:0] ID_VALUE = 32'h0D5A_0100;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CTRL       = 10'h001;
  localparam logic [9:0] REG_CMD        = 10'h002;
  localparam logic [9:0] REG_TG_RELEASE = 10'h003;
  localparam logic [9:0] REG_STATUS     = 10'h004;
  localparam logic [9:0] REG_FREE0      = 10'h008;
  localparam logic [9:0] REG_FREE1      = 10'h009;
  localparam logic [9:0] REG_FREE2      = 10'h00A;
  localparam logic [9:0] REG_FREE3      = 10'h00B;
  localparam logic [9:0] REG_CNT_FAULT  = 10'h010;
  localparam logic [9:0] REG_CNT_FILL   = 10'h011;
  localparam logic [9:0] REG_CNT_SPILL  = 10'h012;
  localparam logic [9:0] REG_CNT_LS     = 10'h013;
  localparam logic [9:0] REG_CNT_RETRY  = 10'h014;
  localparam logic [9:0] REG_ERR_LOG    = 10'h018;
  localparam logic [9:0] REG_ERR_INFO   = 10'h019;

  // ==========================================================================
  // aclk domain
  // ==========================================================================

  logic        ares1;
  logic        ares2;
  logic        aw_full;
  logic [9:0]  aw_addr;
  logic        w_full;
  logic [6:0]  w_data;
  logic        ar_full;
  logic [9:0]  ar_addr;
  logic        exec;
  logic        act_pending;
  logic [6:0]  act_data;
  logic        act_sel_cmd;
  logic        ctrl_enable;
  logic        tick;
  logic        axi_open;
  logic [6:0]  strobed;
  logic [9:0]  w_reg;
  logic        aw_next;
  logic        w_next;
  logic        ar_next;
  logic        read_go;
  logic        act_error;
  logic        read_only;
  logic        prot_unused;

  // aresetn pipeline
  always_ff @(posedge aclk) begin
    ares1 <= aresetn;
    ares2 <= ares1;
  end

  // Readiness needs both domains out of reset
  assign axi_open = ares2 && core_done && entry_rst_n;

  // Only bits 8 and 5:0 are used, and unstrobed bytes count as zero
  assign strobed[5:0] = axi_wstrb[0] ? axi_wdata[5:0] : 6'd0;
  assign strobed[6]   = axi_wstrb[1] && axi_wdata[8];

  // Write address and data holding
  assign exec    = aw_full && w_full && !axi_bvalid && !act_pending;
  assign aw_next = (aw_full && !exec) || (axi_awvalid && axi_awready);
  assign w_next  = (w_full && !exec) || (axi_wvalid && axi_wready);

  always_ff @(posedge aclk) begin
    if (!ares2) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      aw_full     <= aw_next;
      w_full      <= w_next;
      axi_awready <= axi_open && !aw_next;
      axi_wready  <= axi_open && !w_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid && axi_awready) begin
      aw_addr <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      w_data <= strobed;
    end
  end

  // Write decode and response
  assign w_reg     = aw_addr;
  assign read_only = w_reg == REG_ID || w_reg == REG_STATUS || (w_reg >= REG_FREE0 && w_reg <= REG_FREE3)
                     || (w_reg >= REG_CNT_FAULT && w_reg <= REG_CNT_RETRY) || w_reg == REG_ERR_LOG || w_reg == REG_ERR_INFO;
  assign prot_unused = ^{axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0], axi_wdata[31:8], axi_wdata[7:6], axi_wstrb[3:2]};

  always_ff @(posedge aclk) begin
    if (!ares2) begin
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
      act_pending <= 1'b0;
      act_sel_cmd <= 1'b0;
      act_data    <= '0;
      ctrl_enable <= 1'b1;
    end else begin
      if (exec) begin
        act_data    <= w_data;
        act_sel_cmd <= w_reg == REG_CMD;
        if (w_reg == REG_CMD || w_reg == REG_TG_RELEASE) begin
          act_pending <= 1'b1;
        end else begin
          axi_bvalid <= 1'b1;
          axi_bresp  <= (read_only || w_reg == REG_CTRL) ? RESP_OKAY : RESP_DECERR;
          if (w_reg == REG_CTRL) begin
            ctrl_enable <= w_data[0];
          end
        end
      end else if (act_pending) begin
        act_pending <= 1'b0;
        axi_bvalid  <= 1'b1;
        axi_bresp   <= act_error ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // aclk toggle seen by the clk-side phase flop
  always_ff @(posedge aclk) begin
    if (!ares2) begin
      tick <= 1'b0;
    end else begin
      tick <= !tick;
    end
  end

  // Read address holding
  assign read_go = ar_full && !axi_rvalid;
  assign ar_next = (ar_full && !read_go) || (axi_arvalid && axi_arready);

  always_ff @(posedge aclk) begin
    if (!ares2) begin
      ar_full     <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      ar_full     <= ar_next;
      axi_arready <= axi_open && !ar_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_arvalid && axi_arready) begin
      ar_addr <= axi_araddr[11:2];
    end
  end

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic        tick_seen;
  logic        first_half;
  logic        act;
  logic        core_live;
  logic        clear_counters;
  logic        clear_errors;
  logic [4:0][3:0][7:0] cnt_byte;
  logic [4:0][3:0][7:0] byte_next;
  logic [4:0][2:0]      byte_full;
  logic [4:0][3:0]      byte_carry;
  logic [4:0]  event_r;
  logic        err_valid;
  logic [7:0]  err_count;
  logic [7:0]  err_code;
  logic [4:0]  err_warp;
  logic        perr_r;
  logic [1:0]  perr_source_r;
  logic [1:0]  perr_code_r;
  logic [4:0]  perr_warp_r;
  logic        lerr_r;

  // Phase flop, high in the clk cycle that starts an aclk cycle
  always_ff @(posedge clk) begin
    tick_seen  <= tick;
    first_half <= tick == tick_seen;
  end

  // Each AXI command acts in exactly one clk cycle
  assign act       = act_pending && first_half;
  assign core_live = entry_rst_n && core_done;

  // This flop answers the aclk side and is kept out of the core reset, so its verdict survives it
  always_ff @(posedge clk) begin
    if (act) begin
      act_error <= !core_live || (!act_sel_cmd && act_data[6] && rel_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
      clear_errors   <= 1'b0;
      rel_valid      <= 1'b0;
      rel_vpage      <= '0;
    end else begin
      clear_counters <= act && core_live && act_sel_cmd && act_data[0];
      clear_errors   <= act && core_live && act_sel_cmd && act_data[1];
      rel_valid      <= act && core_live && !act_sel_cmd && act_data[6] && !rel_busy;
      rel_vpage      <= act_data[5:0];
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_r <= '0;
    end else begin
      event_r <= {count_retry, count_request, count_spill, count_fill, count_fault} & {5{ctrl_enable}};
    end
  end

  // Each counter is split in bytes. A byte takes the carry from flops that tell
  // whether the lower bytes are all ones, so no carry chain is longer than 8 bits.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      byte_carry[i][0] = event_r[i];
      for (int k = 1; k < 4; k++) begin
        byte_carry[i][k] = byte_carry[i][k - 1] && byte_full[i][k - 1];
      end
      for (int k = 0; k < 4; k++) begin
        byte_next[i][k] = cnt_byte[i][k] + 8'(byte_carry[i][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      cnt_byte  <= '0;
      byte_full <= '0;
    end else begin
      cnt_byte <= byte_next;
      for (int i = 0; i < 5; i++) begin
        for (int k = 0; k < 3; k++) begin
          byte_full[i][k] <= byte_next[i][k] == 8'hFF;
        end
      end
    end
  end

  // Error log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perr_r        <= 1'b0;
      perr_source_r <= '0;
      perr_code_r   <= '0;
      perr_warp_r   <= '0;
      lerr_r        <= 1'b0;
    end else begin
      perr_r        <= part_error;
      perr_source_r <= part_error_source;
      perr_code_r   <= part_error_code;
      perr_warp_r   <= part_error_warp;
      lerr_r        <= ls_error;
    end
  end

  logic [8:0] err_sum;

  assign err_sum = {1'b0, err_count} + 9'(perr_r) + 9'(lerr_r);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_errors) begin
      err_valid <= 1'b0;
      err_count <= '0;
      err_code  <= '0;
      err_warp  <= '0;
    end else begin
      err_count <= err_sum[8] ? 8'hFF : err_sum[7:0];
      if (!err_valid && perr_r) begin
        err_valid <= 1'b1;
        err_code  <= {perr_source_r, 4'd0, perr_code_r};
        err_warp  <= perr_warp_r;
      end else if (!err_valid && lerr_r) begin
        err_valid <= 1'b1;
        err_code  <= 8'h03;
        err_warp  <= '0;
      end
    end
  end

  // ==========================================================================
  // Register read, clk-domain sources over the synchronous path
  // ==========================================================================

  logic [31:0] read_value;
  logic        read_hit;

  always_comb begin
    read_value = '0;
    read_hit   = 1'b1;
    case (ar_addr)
      REG_ID:         read_value = ID_VALUE;
      REG_CTRL:       read_value = {31'd0, ctrl_enable};
      REG_CMD:        read_value = '0;
      REG_TG_RELEASE: read_value = '0;
      REG_STATUS:     read_value = {24'd0, part_done, 3'd0, core_done};
      REG_FREE0:      read_value = {26'd0, free_count[0]};
      REG_FREE1:      read_value = {26'd0, free_count[1]};
      REG_FREE2:      read_value = {26'd0, free_count[2]};
      REG_FREE3:      read_value = {26'd0, free_count[3]};
      REG_CNT_FAULT:  read_value = cnt_byte[0];
      REG_CNT_FILL:   read_value = cnt_byte[1];
      REG_CNT_SPILL:  read_value = cnt_byte[2];
      REG_CNT_LS:     read_value = cnt_byte[3];
      REG_CNT_RETRY:  read_value = cnt_byte[4];
      REG_ERR_LOG:    read_value = {err_valid, 7'd0, err_count, 8'd0, err_code};
      REG_ERR_INFO:   read_value = {27'd0, err_warp};
      default:        read_hit   = 1'b0;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!ares2) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
      axi_rdata  <= '0;
    end else if (read_go) begin
      axi_rvalid <= 1'b1;
      axi_rresp  <= read_hit ? RESP_OKAY : RESP_DECERR;
      axi_rdata  <= read_value;
    end else if (axi_rvalid && axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
