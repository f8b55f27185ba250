// ----------------------------------------------------------------------------
// dsa_part_reset_tb.sv
// Unknown control outputs of the partition after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dsa_part_reset_tb;

  localparam real PERIOD_NS     = 1.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  READY_EDGE    = 3;
  localparam int  CHECK_CYCLES  = 400;
  localparam int  TRAFFIC_START = 20;

  // ==========================================================================
  // Clock and partition
  // ==========================================================================
  logic          clk;
  logic          rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Valid, strobe and ready inputs
  logic          q_req_valid;
  logic          q_res_valid;
  logic          q_rel_valid;
  logic          mem_req_valid;
  logic          pg_cmd_valid;
  logic          pg_evt_ready;

  // Request fields, known only while their valid is high
  logic  [4:0]   q_req_warp;
  logic  [6:0]   q_req_reg;
  logic  [4:0]   q_req_tag;
  logic          mem_req_write;
  logic  [4:0]   mem_req_page;
  logic  [3:0]   mem_req_beat;
  logic  [6:0]   mem_req_tag;

  // Control and qualified outputs
  wire           q_req_ready;
  wire           q_opd_valid;
  wire  [4:0]    q_opd_tag;
  wire  [1:0]    q_opd_status;
  wire           q_res_ready;
  wire           q_rel_ready;
  wire           mem_req_ready;
  wire           mem_rsp_valid;
  wire  [6:0]    mem_rsp_tag;
  wire           pg_cmd_ready;
  wire           pg_evt_valid;

  // Data outputs, not checked
  wire  [3:0]    scan_out;
  wire  [511:0]  q_opd_lo;
  wire  [511:0]  q_opd_hi;
  wire  [511:0]  mem_rsp_rdata;
  wire  [2:0]    pg_evt_op;
  wire  [4:0]    pg_evt_warp;
  wire  [3:0]    pg_evt_vpage;
  wire  [4:0]    pg_evt_page;

  // Other data inputs stay unknown throughout
  dsa_part u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'bx),
    .scan_out      (scan_out),
    .q_req_valid   (q_req_valid),
    .q_req_ready   (q_req_ready),
    .q_req_warp    (q_req_warp),
    .q_req_reg     (q_req_reg),
    .q_req_tag     (q_req_tag),
    .q_opd_valid   (q_opd_valid),
    .q_opd_tag     (q_opd_tag),
    .q_opd_status  (q_opd_status),
    .q_opd_lo      (q_opd_lo),
    .q_opd_hi      (q_opd_hi),
    .q_res_valid   (q_res_valid),
    .q_res_ready   (q_res_ready),
    .q_res_warp    (5'bx),
    .q_res_reg     (7'bx),
    .q_res_half    (1'bx),
    .q_res_mask    (16'bx),
    .q_res_data    (512'bx),
    .q_rel_valid   (q_rel_valid),
    .q_rel_ready   (q_rel_ready),
    .q_rel_warp    (5'bx),
    .q_rel_pages   (16'bx),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_page  (mem_req_page),
    .mem_req_beat  (mem_req_beat),
    .mem_req_mask  (16'bx),
    .mem_req_wdata (512'bx),
    .mem_req_tag   (mem_req_tag),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_tag   (mem_rsp_tag),
    .mem_rsp_rdata (mem_rsp_rdata),
    .pg_cmd_valid  (pg_cmd_valid),
    .pg_cmd_ready  (pg_cmd_ready),
    .pg_cmd_op     (3'bx),
    .pg_cmd_warp   (5'bx),
    .pg_cmd_vpage  (4'bx),
    .pg_cmd_page   (5'bx),
    .pg_evt_valid  (pg_evt_valid),
    .pg_evt_ready  (pg_evt_ready),
    .pg_evt_op     (pg_evt_op),
    .pg_evt_warp   (pg_evt_warp),
    .pg_evt_vpage  (pg_evt_vpage),
    .pg_evt_page   (pg_evt_page)
  );

  // ==========================================================================
  // Outputs judged in every cycle
  // ==========================================================================
  localparam int CONTROLS = 8;

  string         control_names [CONTROLS];
  logic          control_values [CONTROLS];

`define CONTROL(index, name, value) \
  assign control_values[index] = value; \
  initial control_names[index] = name;

  `CONTROL(0, "q_req_ready",   q_req_ready)
  `CONTROL(1, "q_opd_valid",   q_opd_valid)
  `CONTROL(2, "q_res_ready",   q_res_ready)
  `CONTROL(3, "q_rel_ready",   q_rel_ready)
  `CONTROL(4, "mem_req_ready", mem_req_ready)
  `CONTROL(5, "mem_rsp_valid", mem_rsp_valid)
  `CONTROL(6, "pg_cmd_ready",  pg_cmd_ready)
  `CONTROL(7, "pg_evt_valid",  pg_evt_valid)

`undef CONTROL

  // ==========================================================================
  // Fields judged with their own valid
  // ==========================================================================

  // From an all-unknown start the tag and status outputs are unknown while
  // idle, because their flops load without a valid. They are judged only in
  // cycles with their valid high, where the interface defines them.
  localparam int FIELDS = 3;

  string         field_names [FIELDS];
  string         qualifier_names [FIELDS];
  logic [6:0]    field_values [FIELDS];
  logic          qualifiers [FIELDS];

`define FIELD(index, name, value, qualifier_name, qualifier) \
  assign field_values[index] = 7'(value); \
  assign qualifiers[index]   = qualifier; \
  initial begin \
    field_names[index]     = name; \
    qualifier_names[index] = qualifier_name; \
  end

  //     Field                              Valid
  `FIELD(0, "q_opd_tag",    q_opd_tag,      "q_opd_valid",   q_opd_valid)
  `FIELD(1, "q_opd_status", q_opd_status,   "q_opd_valid",   q_opd_valid)
  `FIELD(2, "mem_rsp_tag",  mem_rsp_tag,    "mem_rsp_valid", mem_rsp_valid)

`undef FIELD

  // ==========================================================================
  // Traffic after reset
  // ==========================================================================

  // Warp 31 lies outside the warp slots and is answered ERROR
  localparam int REQUESTS = 4;

  logic [4:0]    request_warps [REQUESTS] = '{5'd0, 5'd3, 5'd31, 5'd7};
  logic [6:0]    request_registers [REQUESTS] = '{7'd0, 7'd9, 7'd1, 7'd127};
  bit            traffic_done;

  // Inputs change at the falling edge, ready outputs are stable then
  task automatic send_request(logic [4:0] warp, logic [6:0] register, logic [4:0] tag);
    @(negedge clk);
    q_req_valid = 1'b1;
    q_req_warp  = warp;
    q_req_reg   = register;
    q_req_tag   = tag;
    while (q_req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    q_req_valid = 1'b0;
    q_req_warp  = 'x;
    q_req_reg   = 'x;
    q_req_tag   = 'x;
  endtask

  task automatic send_memory_read(logic [4:0] page, logic [3:0] beat, logic [6:0] tag);
    @(negedge clk);
    mem_req_valid = 1'b1;
    mem_req_write = 1'b0;
    mem_req_page  = page;
    mem_req_beat  = beat;
    mem_req_tag   = tag;
    while (mem_req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    mem_req_valid = 1'b0;
    mem_req_write = 1'bx;
    mem_req_page  = 'x;
    mem_req_beat  = 'x;
    mem_req_tag   = 'x;
  endtask

  task automatic drive_traffic();
    repeat (TRAFFIC_START) @(posedge clk);
    for (int index = 0; index < REQUESTS; index++)
      send_request(request_warps[index], request_registers[index], 5'(index + 1));
    send_memory_read(5'd0, 4'd0, 7'h15);
    send_memory_read(5'd31, 4'd15, 7'h6a);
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
    rst_n         = 1'b0;
    q_req_valid   = 1'b0;
    q_res_valid   = 1'b0;
    q_rel_valid   = 1'b0;
    mem_req_valid = 1'b0;
    pg_cmd_valid  = 1'b0;
    pg_evt_ready  = 1'b0;
    q_req_warp    = 'x;
    q_req_reg     = 'x;
    q_req_tag     = 'x;
    mem_req_write = 1'bx;
    mem_req_page  = 'x;
    mem_req_beat  = 'x;
    mem_req_tag   = 'x;
    traffic_done  = 1'b0;

    // Low at the first RESET_CYCLES rising edges
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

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
