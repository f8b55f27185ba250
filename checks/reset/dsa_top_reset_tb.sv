// ----------------------------------------------------------------------------
// dsa_top_reset_tb.sv
// Unknown control outputs of the top after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dsa_top_reset_tb;

  localparam real PERIOD_NS    = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  READY_EDGE   = 8;
  localparam int  CHECK_CYCLES = 400;

  // ==========================================================================
  // Clocks and top
  // ==========================================================================
  logic          clk;
  logic          aclk;
  logic          rst_n;
  logic          aresetn;

  // Rising edges of aclk fall on every other rising edge of clk
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk  = 1'b0;
    end
  end

  // Valid, strobe, credit and ready inputs
  logic [3:0]    q_req_valid;
  logic [3:0]    q_res_valid;
  logic [3:0]    q_rel_valid;
  logic          ls_req_valid;
  logic          l1_spill_credit;
  logic          l1_spill_req_credit;
  logic          l1_fill_valid;
  logic          axi_awvalid;
  logic          axi_wvalid;
  logic          axi_bready;
  logic          axi_arvalid;
  logic          axi_rready;

  // Request fields, known only while their valid is high
  logic  [4:0]   q_req_warp [4];
  logic  [6:0]   q_req_reg [4];
  logic  [4:0]   q_req_tag [4];
  logic          ls_req_op;
  logic  [5:0]   ls_req_vpage;
  logic  [3:0]   ls_req_beat;
  logic  [5:0]   ls_req_tag;
  logic  [11:0]  axi_awaddr;
  logic  [2:0]   axi_awprot;
  logic  [31:0]  axi_wdata;
  logic  [3:0]   axi_wstrb;
  logic  [11:0]  axi_araddr;
  logic  [2:0]   axi_arprot;

  // Control and qualified outputs
  wire  [3:0]    q_req_ready;
  wire  [3:0]    q_opd_valid;
  wire  [4:0]    q_opd_tag [4];
  wire  [1:0]    q_opd_status [4];
  wire  [3:0]    q_res_ready;
  wire  [3:0]    q_rel_ready;
  wire           ls_req_ready;
  wire           ls_rsp_valid;
  wire  [5:0]    ls_rsp_tag;
  wire  [1:0]    ls_rsp_status;
  wire           l1_spill_valid;
  wire           l1_spill_last;
  wire           l1_spill_type;
  wire           l1_fill_credit;
  wire           axi_awready;
  wire           axi_wready;
  wire           axi_bvalid;
  wire  [1:0]    axi_bresp;
  wire           axi_arready;
  wire           axi_rvalid;
  wire  [1:0]    axi_rresp;

  // Data outputs, not checked
  wire  [17:0]   scan_out;
  wire  [511:0]  q_opd_lo [4];
  wire  [511:0]  q_opd_hi [4];
  wire  [511:0]  ls_rsp_rdata;
  wire  [255:0]  l1_spill_data;
  wire  [31:0]   axi_rdata;

  // Other data inputs stay unknown throughout
  dsa_top u_dut (
    .clk                    (clk),
    .aclk                   (aclk),
    .rst_n                  (rst_n),
    .aresetn                (aresetn),
    .scan_en                (1'b0),
    .scan_in                (18'bx),
    .scan_out               (scan_out),

    .q0_req_valid           (q_req_valid[0]),
    .q0_req_ready           (q_req_ready[0]),
    .q0_req_warp            (q_req_warp[0]),
    .q0_req_reg             (q_req_reg[0]),
    .q0_req_tag             (q_req_tag[0]),
    .q0_opd_valid           (q_opd_valid[0]),
    .q0_opd_tag             (q_opd_tag[0]),
    .q0_opd_status          (q_opd_status[0]),
    .q0_opd_lo              (q_opd_lo[0]),
    .q0_opd_hi              (q_opd_hi[0]),
    .q0_res_valid           (q_res_valid[0]),
    .q0_res_ready           (q_res_ready[0]),
    .q0_res_warp            (5'bx),
    .q0_res_reg             (7'bx),
    .q0_res_half            (1'bx),
    .q0_res_mask            (16'bx),
    .q0_res_data            (512'bx),
    .q0_rel_valid           (q_rel_valid[0]),
    .q0_rel_ready           (q_rel_ready[0]),
    .q0_rel_warp            (5'bx),
    .q0_rel_pages           (16'bx),

    .q1_req_valid           (q_req_valid[1]),
    .q1_req_ready           (q_req_ready[1]),
    .q1_req_warp            (q_req_warp[1]),
    .q1_req_reg             (q_req_reg[1]),
    .q1_req_tag             (q_req_tag[1]),
    .q1_opd_valid           (q_opd_valid[1]),
    .q1_opd_tag             (q_opd_tag[1]),
    .q1_opd_status          (q_opd_status[1]),
    .q1_opd_lo              (q_opd_lo[1]),
    .q1_opd_hi              (q_opd_hi[1]),
    .q1_res_valid           (q_res_valid[1]),
    .q1_res_ready           (q_res_ready[1]),
    .q1_res_warp            (5'bx),
    .q1_res_reg             (7'bx),
    .q1_res_half            (1'bx),
    .q1_res_mask            (16'bx),
    .q1_res_data            (512'bx),
    .q1_rel_valid           (q_rel_valid[1]),
    .q1_rel_ready           (q_rel_ready[1]),
    .q1_rel_warp            (5'bx),
    .q1_rel_pages           (16'bx),

    .q2_req_valid           (q_req_valid[2]),
    .q2_req_ready           (q_req_ready[2]),
    .q2_req_warp            (q_req_warp[2]),
    .q2_req_reg             (q_req_reg[2]),
    .q2_req_tag             (q_req_tag[2]),
    .q2_opd_valid           (q_opd_valid[2]),
    .q2_opd_tag             (q_opd_tag[2]),
    .q2_opd_status          (q_opd_status[2]),
    .q2_opd_lo              (q_opd_lo[2]),
    .q2_opd_hi              (q_opd_hi[2]),
    .q2_res_valid           (q_res_valid[2]),
    .q2_res_ready           (q_res_ready[2]),
    .q2_res_warp            (5'bx),
    .q2_res_reg             (7'bx),
    .q2_res_half            (1'bx),
    .q2_res_mask            (16'bx),
    .q2_res_data            (512'bx),
    .q2_rel_valid           (q_rel_valid[2]),
    .q2_rel_ready           (q_rel_ready[2]),
    .q2_rel_warp            (5'bx),
    .q2_rel_pages           (16'bx),

    .q3_req_valid           (q_req_valid[3]),
    .q3_req_ready           (q_req_ready[3]),
    .q3_req_warp            (q_req_warp[3]),
    .q3_req_reg             (q_req_reg[3]),
    .q3_req_tag             (q_req_tag[3]),
    .q3_opd_valid           (q_opd_valid[3]),
    .q3_opd_tag             (q_opd_tag[3]),
    .q3_opd_status          (q_opd_status[3]),
    .q3_opd_lo              (q_opd_lo[3]),
    .q3_opd_hi              (q_opd_hi[3]),
    .q3_res_valid           (q_res_valid[3]),
    .q3_res_ready           (q_res_ready[3]),
    .q3_res_warp            (5'bx),
    .q3_res_reg             (7'bx),
    .q3_res_half            (1'bx),
    .q3_res_mask            (16'bx),
    .q3_res_data            (512'bx),
    .q3_rel_valid           (q_rel_valid[3]),
    .q3_rel_ready           (q_rel_ready[3]),
    .q3_rel_warp            (5'bx),
    .q3_rel_pages           (16'bx),

    .ls_req_valid           (ls_req_valid),
    .ls_req_ready           (ls_req_ready),
    .ls_req_op              (ls_req_op),
    .ls_req_vpage           (ls_req_vpage),
    .ls_req_beat            (ls_req_beat),
    .ls_req_mask            (16'bx),
    .ls_req_wdata           (512'bx),
    .ls_req_tag             (ls_req_tag),
    .ls_rsp_valid           (ls_rsp_valid),
    .ls_rsp_tag             (ls_rsp_tag),
    .ls_rsp_status          (ls_rsp_status),
    .ls_rsp_rdata           (ls_rsp_rdata),

    .l1_spill_valid         (l1_spill_valid),
    .l1_spill_last          (l1_spill_last),
    .l1_spill_type          (l1_spill_type),
    .l1_spill_data          (l1_spill_data),
    .l1_spill_credit        (l1_spill_credit),
    .l1_spill_req_credit    (l1_spill_req_credit),
    .l1_fill_valid          (l1_fill_valid),
    .l1_fill_last           (1'bx),
    .l1_fill_data           (256'bx),
    .l1_fill_credit         (l1_fill_credit),

    .axi_awvalid            (axi_awvalid),
    .axi_awready            (axi_awready),
    .axi_awaddr             (axi_awaddr),
    .axi_awprot             (axi_awprot),
    .axi_wvalid             (axi_wvalid),
    .axi_wready             (axi_wready),
    .axi_wdata              (axi_wdata),
    .axi_wstrb              (axi_wstrb),
    .axi_bvalid             (axi_bvalid),
    .axi_bready             (axi_bready),
    .axi_bresp              (axi_bresp),
    .axi_arvalid            (axi_arvalid),
    .axi_arready            (axi_arready),
    .axi_araddr             (axi_araddr),
    .axi_arprot             (axi_arprot),
    .axi_rvalid             (axi_rvalid),
    .axi_rready             (axi_rready),
    .axi_rdata              (axi_rdata),
    .axi_rresp              (axi_rresp)
  );

  // ==========================================================================
  // Outputs judged in every cycle
  // ==========================================================================

  // The spill link's last and type flags are reset flops, so they are held
  // known in every cycle like the valids.
  localparam int CONTROLS = 27;

  string         control_names [CONTROLS];
  logic          control_values [CONTROLS];

`define CONTROL(index, name, value) \
  assign control_values[index] = value; \
  initial control_names[index] = name;

  `CONTROL(0,  "q0_req_ready",   q_req_ready[0])
  `CONTROL(1,  "q0_opd_valid",   q_opd_valid[0])
  `CONTROL(2,  "q0_res_ready",   q_res_ready[0])
  `CONTROL(3,  "q0_rel_ready",   q_rel_ready[0])
  `CONTROL(4,  "q1_req_ready",   q_req_ready[1])
  `CONTROL(5,  "q1_opd_valid",   q_opd_valid[1])
  `CONTROL(6,  "q1_res_ready",   q_res_ready[1])
  `CONTROL(7,  "q1_rel_ready",   q_rel_ready[1])
  `CONTROL(8,  "q2_req_ready",   q_req_ready[2])
  `CONTROL(9,  "q2_opd_valid",   q_opd_valid[2])
  `CONTROL(10, "q2_res_ready",   q_res_ready[2])
  `CONTROL(11, "q2_rel_ready",   q_rel_ready[2])
  `CONTROL(12, "q3_req_ready",   q_req_ready[3])
  `CONTROL(13, "q3_opd_valid",   q_opd_valid[3])
  `CONTROL(14, "q3_res_ready",   q_res_ready[3])
  `CONTROL(15, "q3_rel_ready",   q_rel_ready[3])
  `CONTROL(16, "ls_req_ready",   ls_req_ready)
  `CONTROL(17, "ls_rsp_valid",   ls_rsp_valid)
  `CONTROL(18, "l1_spill_valid", l1_spill_valid)
  `CONTROL(19, "l1_spill_last",  l1_spill_last)
  `CONTROL(20, "l1_spill_type",  l1_spill_type)
  `CONTROL(21, "l1_fill_credit", l1_fill_credit)
  `CONTROL(22, "axi_awready",    axi_awready)
  `CONTROL(23, "axi_wready",     axi_wready)
  `CONTROL(24, "axi_bvalid",     axi_bvalid)
  `CONTROL(25, "axi_arready",    axi_arready)
  `CONTROL(26, "axi_rvalid",     axi_rvalid)

`undef CONTROL

  // ==========================================================================
  // Fields judged with their own valid
  // ==========================================================================

  // From an all-unknown start the tag and status outputs are unknown while
  // idle, because their flops load without a valid. They are judged only in
  // cycles with their valid high, where the interface defines them.
  localparam int FIELDS = 12;

  string         field_names [FIELDS];
  string         qualifier_names [FIELDS];
  logic [5:0]    field_values [FIELDS];
  logic          qualifiers [FIELDS];

`define FIELD(index, name, value, qualifier_name, qualifier) \
  assign field_values[index] = 6'(value); \
  assign qualifiers[index]   = qualifier; \
  initial begin \
    field_names[index]     = name; \
    qualifier_names[index] = qualifier_name; \
  end

  //     Field                                   Valid
  `FIELD(0,  "q0_opd_tag",    q_opd_tag[0],      "q0_opd_valid", q_opd_valid[0])
  `FIELD(1,  "q0_opd_status", q_opd_status[0],   "q0_opd_valid", q_opd_valid[0])
  `FIELD(2,  "q1_opd_tag",    q_opd_tag[1],      "q1_opd_valid", q_opd_valid[1])
  `FIELD(3,  "q1_opd_status", q_opd_status[1],   "q1_opd_valid", q_opd_valid[1])
  `FIELD(4,  "q2_opd_tag",    q_opd_tag[2],      "q2_opd_valid", q_opd_valid[2])
  `FIELD(5,  "q2_opd_status", q_opd_status[2],   "q2_opd_valid", q_opd_valid[2])
  `FIELD(6,  "q3_opd_tag",    q_opd_tag[3],      "q3_opd_valid", q_opd_valid[3])
  `FIELD(7,  "q3_opd_status", q_opd_status[3],   "q3_opd_valid", q_opd_valid[3])
  `FIELD(8,  "ls_rsp_tag",    ls_rsp_tag,        "ls_rsp_valid", ls_rsp_valid)
  `FIELD(9,  "ls_rsp_status", ls_rsp_status,     "ls_rsp_valid", ls_rsp_valid)
  `FIELD(10, "axi_bresp",     axi_bresp,         "axi_bvalid",   axi_bvalid)
  `FIELD(11, "axi_rresp",     axi_rresp,         "axi_rvalid",   axi_rvalid)

`undef FIELD

  // ==========================================================================
  // Traffic after reset
  // ==========================================================================
  localparam int          TRAFFIC_START = 20;
  localparam logic [11:0] ADDRESS_ID    = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL  = 12'h004;

  bit            traffic_done;

  // Inputs change at the falling edge of clk, ready outputs are stable then
  task automatic send_request(int quadrant, logic [4:0] warp, logic [6:0] register, logic [4:0] tag);
    @(negedge clk);
    q_req_valid[quadrant] = 1'b1;
    q_req_warp[quadrant]  = warp;
    q_req_reg[quadrant]   = register;
    q_req_tag[quadrant]   = tag;
    while (q_req_ready[quadrant] !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    q_req_valid[quadrant] = 1'b0;
    q_req_warp[quadrant]  = 'x;
    q_req_reg[quadrant]   = 'x;
    q_req_tag[quadrant]   = 'x;
  endtask

  task automatic send_load(logic [5:0] vpage, logic [3:0] beat, logic [5:0] tag);
    @(negedge clk);
    ls_req_valid = 1'b1;
    ls_req_op    = 1'b0;
    ls_req_vpage = vpage;
    ls_req_beat  = beat;
    ls_req_tag   = tag;
    while (ls_req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    ls_req_valid = 1'b0;
    ls_req_op    = 1'bx;
    ls_req_vpage = 'x;
    ls_req_beat  = 'x;
    ls_req_tag   = 'x;
  endtask

  // Ends at the falling edge of clk in the middle of an aclk cycle
  task automatic aclk_cycle();
    @(posedge aclk);
    @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    aclk_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_awprot  = 3'd0;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    while (axi_awvalid || axi_wvalid) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken    = axi_wvalid && axi_wready === 1'b1;
      aclk_cycle();
      if (address_taken) begin
        axi_awvalid = 1'b0;
        axi_awaddr  = 'x;
        axi_awprot  = 'x;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata  = 'x;
        axi_wstrb  = 'x;
      end
    end
    axi_bready = 1'b1;
    while (axi_bvalid !== 1'b1)
      aclk_cycle();
    aclk_cycle();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address);
    aclk_cycle();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_arprot  = 3'd0;
    while (axi_arready !== 1'b1)
      aclk_cycle();
    aclk_cycle();
    axi_arvalid = 1'b0;
    axi_araddr  = 'x;
    axi_arprot  = 'x;
    axi_rready  = 1'b1;
    while (axi_rvalid !== 1'b1)
      aclk_cycle();
    aclk_cycle();
    axi_rready = 1'b0;
  endtask

  // Warp 31 lies outside the warp slots and is answered ERROR
  task automatic drive_traffic();
    repeat (TRAFFIC_START) @(posedge clk);
    fork
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        automatic int lane = quadrant;
        fork
          begin
            send_request(lane, 5'd0, 7'd0, 5'(2 * lane + 1));
            send_request(lane, 5'd31, 7'd9, 5'(2 * lane + 2));
          end
        join_none
      end
      send_load(6'd0, 4'd0, 6'h2a);
      begin
        axi_write(ADDRESS_CTRL, 32'h1);
        axi_read(ADDRESS_ID);
      end
    join
    wait fork;
    traffic_done = 1'b1;
  endtask

  // ==========================================================================
  // Reset and checks
  // ==========================================================================
  int control_unknown [CONTROLS];
  int control_first [CONTROLS];
  int field_judged [FIELDS];
  int field_unknown [FIELDS];
  int field_first [FIELDS];
  int failures;

  task automatic watch_outputs();
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control_values[index])) begin
          if (control_unknown[index] == 0)
            control_first[index] = cycle;
          control_unknown[index]++;
        end
      end
      for (int index = 0; index < FIELDS; index++) begin
        if (qualifiers[index] === 1'b1) begin
          field_judged[index]++;
          if ($isunknown(field_values[index])) begin
            if (field_unknown[index] == 0)
              field_first[index] = cycle;
            field_unknown[index]++;
          end
        end
      end
    end
  endtask

  initial begin
    rst_n               = 1'b0;
    aresetn             = 1'b0;
    q_req_valid         = '0;
    q_res_valid         = '0;
    q_rel_valid         = '0;
    ls_req_valid        = 1'b0;
    l1_spill_credit     = 1'b0;
    l1_spill_req_credit = 1'b0;
    l1_fill_valid       = 1'b0;
    axi_awvalid         = 1'b0;
    axi_wvalid          = 1'b0;
    axi_bready          = 1'b0;
    axi_arvalid         = 1'b0;
    axi_rready          = 1'b0;
    q_req_warp          = '{default: 'x};
    q_req_reg           = '{default: 'x};
    q_req_tag           = '{default: 'x};
    ls_req_op           = 1'bx;
    ls_req_vpage        = 'x;
    ls_req_beat         = 'x;
    ls_req_tag          = 'x;
    axi_awaddr          = 'x;
    axi_awprot          = 'x;
    axi_wdata           = 'x;
    axi_wstrb           = 'x;
    axi_araddr          = 'x;
    axi_arprot          = 'x;
    traffic_done        = 1'b0;

    // Both low at the first RESET_CYCLES rising edges of clk, which hold
    // half as many of aclk, and released together
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;

    // First edge sampled high, then the ready edge
    @(posedge clk);
    repeat (READY_EDGE) @(posedge clk);

    fork
      drive_traffic();
    join_none
    watch_outputs();

    // Verdict
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (control_unknown[index] != 0) begin
        failures++;
        $display("UNKNOWN %s in %0d of %0d cycles, first at E+%0d", control_names[index],
                 control_unknown[index], CHECK_CYCLES, READY_EDGE + control_first[index]);
      end
    end
    for (int index = 0; index < FIELDS; index++) begin
      $display("JUDGED %s in %0d of %0d cycles, with %s high", field_names[index], field_judged[index],
               CHECK_CYCLES, qualifier_names[index]);
      if (field_unknown[index] != 0) begin
        failures++;
        $display("UNKNOWN %s in %0d of %0d cycles with %s high, first at E+%0d", field_names[index],
                 field_unknown[index], field_judged[index], qualifier_names[index],
                 READY_EDGE + field_first[index]);
      end
      if (field_judged[index] == 0) begin
        failures++;
        $display("UNJUDGED %s: %s never high", field_names[index], qualifier_names[index]);
      end
    end
    if (!traffic_done) begin
      failures++;
      $display("TRAFFIC unfinished after %0d cycles", CHECK_CYCLES);
    end

    if (failures == 0) begin
      $display("RESET PASS (%0d outputs known for %0d cycles from E+%0d, %0d fields known with their valid)",
               CONTROLS, CHECK_CYCLES, READY_EDGE, FIELDS);
    end else begin
      $error("%0d outputs unknown or unjudged after reset", failures);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
