// ----------------------------------------------------------------------------
// dsa_part_collector.sv
// Row collector, output registers and response pins
// ----------------------------------------------------------------------------

module dsa_part_collector
  import dsa_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Bank read data
  input  logic [1023:0]  bank_rdata,

  // Operand status in the bank cycle
  input  logic           status_valid,
  input  logic [4:0]     status_tag,
  input  status_e        status,
  input  logic           status_data,

  // Memory response in the bank cycle
  input  logic           response_valid,
  input  logic           response_read,
  input  logic           response_half,
  input  logic [6:0]     response_tag,

  // Operand response pins
  output logic           q_opd_valid,
  output logic [4:0]     q_opd_tag,
  output logic [1:0]     q_opd_status,
  output logic [511:0]   q_opd_lo,
  output logic [511:0]   q_opd_hi,

  // Memory response pins
  output logic           mem_rsp_valid,
  output logic [6:0]     mem_rsp_tag,
  output logic [511:0]   mem_rsp_rdata
);

  // Bank cycle record
  logic       issue_operand;
  logic [4:0] issue_tag;
  logic [1:0] issue_status;
  logic       issue_memory;
  logic [6:0] issue_memory_tag;
  logic       issue_half;
  logic [1:0] issue_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_operand    <= 1'b0;
      issue_tag        <= 5'd0;
      issue_status     <= 2'd0;
      issue_memory     <= 1'b0;
      issue_memory_tag <= 7'd0;
      issue_half       <= 1'b0;
      issue_keep       <= 2'b00;
    end else begin
      issue_operand    <= status_valid;
      issue_tag        <= status_tag;
      issue_status     <= status;
      issue_memory     <= response_valid;
      issue_memory_tag <= response_tag;
      issue_half       <= response_half;
      issue_keep[0]    <= (status_valid && status_data) || (response_valid && response_read && !response_half);
      issue_keep[1]    <= (status_valid && status_data) || (response_valid && response_read && response_half);
    end
  end

  // Collector capture
  logic          collect_operand;
  logic [4:0]    collect_tag;
  logic [1:0]    collect_status;
  logic          collect_memory;
  logic [6:0]    collect_memory_tag;
  logic          collect_half;
  logic [1023:0] collect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_operand    <= 1'b0;
      collect_tag        <= 5'd0;
      collect_status     <= 2'd0;
      collect_memory     <= 1'b0;
      collect_memory_tag <= 7'd0;
      collect_half       <= 1'b0;
    end else begin
      collect_operand    <= issue_operand;
      collect_tag        <= issue_tag;
      collect_status     <= issue_status;
      collect_memory     <= issue_memory;
      collect_memory_tag <= issue_memory_tag;
      collect_half       <= issue_half;
    end
  end

  // Unread or discarded halves become zero here
  always_ff @(posedge clk) begin
    collect_data[511:0]    <= bank_rdata[511:0] & {512{issue_keep[0]}};
    collect_data[1023:512] <= bank_rdata[1023:512] & {512{issue_keep[1]}};
  end

  // Output registers
  logic          output_operand;
  logic [4:0]    output_tag;
  logic [1:0]    output_status;
  logic          output_memory;
  logic [6:0]    output_memory_tag;
  logic          output_half;
  logic [1023:0] output_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_operand    <= 1'b0;
      output_tag        <= 5'd0;
      output_status     <= 2'd0;
      output_memory     <= 1'b0;
      output_memory_tag <= 7'd0;
      output_half       <= 1'b0;
    end else begin
      output_operand    <= collect_operand;
      output_tag        <= collect_tag;
      output_status     <= collect_status;
      output_memory     <= collect_memory;
      output_memory_tag <= collect_memory_tag;
      output_half       <= collect_half;
    end
  end

  always_ff @(posedge clk) begin
    output_data <= collect_data;
  end

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_opd_valid   <= 1'b0;
      q_opd_tag     <= 5'd0;
      q_opd_status  <= 2'd0;
      mem_rsp_valid <= 1'b0;
      mem_rsp_tag   <= 7'd0;
    end else begin
      q_opd_valid   <= output_operand;
      q_opd_tag     <= output_tag;
      q_opd_status  <= output_status;
      mem_rsp_valid <= output_memory;
      mem_rsp_tag   <= output_memory_tag;
    end
  end

  always_ff @(posedge clk) begin
    q_opd_lo      <= output_data[511:0];
    q_opd_hi      <= output_data[1023:512];
    mem_rsp_rdata <= output_half ? output_data[1023:512] : output_data[511:0];
  end

endmodule
