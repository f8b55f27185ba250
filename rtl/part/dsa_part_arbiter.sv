// ----------------------------------------------------------------------------
// dsa_part_arbiter.sv
// Bank arbitration with bounded background wait
// ----------------------------------------------------------------------------

module dsa_part_arbiter (
  input  logic           clk,
  input  logic           rst_n,

  // Operand reads
  input  logic           request_valid,
  input  logic [7:0]     request_row,

  // Result writes and merge reads
  input  logic           result_valid,
  input  logic           result_write,
  input  logic [7:0]     result_row,
  input  logic [1:0]     result_halves,
  input  logic [511:0]   result_data_lo,
  input  logic [511:0]   result_data_hi,
  output logic           result_grant,

  // Memory-port beats
  input  logic           memory_valid,
  input  logic           memory_write,
  input  logic [7:0]     memory_row,
  input  logic           memory_half,
  input  logic [511:0]   memory_data,
  output logic           memory_grant,

  // Page clearing
  input  logic           clear_valid,
  input  logic [7:0]     clear_row,
  output logic           clear_grant,

  // Bank macros
  output logic [1:0]     bank_enable,
  output logic [1:0]     bank_write,
  output logic [7:0]     bank_row,
  output logic [1023:0]  bank_wdata,

  // Request intake hold
  output logic           drop_ready
);

  localparam int SOURCES   = 3;
  localparam int AGE_LIMIT = 4;

  // Background choice from registered state only
  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] winner;
  logic [SOURCES-1:0] granted;
  logic [1:0]         rotate;

  assign pending = {clear_valid, memory_valid, result_valid};

  always_comb begin
    winner = '0;
    for (int offset = SOURCES - 1; offset >= 0; offset--) begin
      if (pending[(32'(rotate) + offset) % SOURCES]) begin
        winner = '0;
        winner[(32'(rotate) + offset) % SOURCES] = 1'b1;
      end
    end
  end

  assign granted      = request_valid ? '0 : winner;
  assign result_grant = granted[0];
  assign memory_grant = granted[1];
  assign clear_grant  = granted[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 2'd0;
    end else if (granted[0]) begin
      rotate <= 2'd1;
    end else if (granted[1]) begin
      rotate <= 2'd2;
    end else if (granted[2]) begin
      rotate <= 2'd0;
    end
  end

  // Waiting age per source
  logic [2:0]         age [SOURCES];
  logic [SOURCES-1:0] aged;

  for (genvar s = 0; s < SOURCES; s++) begin : g_age
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[s] <= 3'd0;
      end else if (pending[s] && !granted[s]) begin
        age[s] <= (age[s] == 3'd7) ? 3'(AGE_LIMIT) : age[s] + 3'd1;
      end else begin
        age[s] <= 3'd0;
      end
    end

    assign aged[s] = (age[s] == 3'(AGE_LIMIT));
  end

  // One dropped request slot every four cycles of wait
  assign drop_ready = |aged;

  // Bank controls
  always_comb begin
    bank_enable = 2'b00;
    bank_write  = 2'b00;
    bank_row    = request_row;
    if (request_valid) begin
      bank_enable = 2'b11;
    end else if (winner[0]) begin
      bank_enable = result_halves;
      bank_write  = {2{result_write}};
      bank_row    = result_row;
    end else if (winner[1]) begin
      bank_enable = memory_half ? 2'b10 : 2'b01;
      bank_write  = {2{memory_write}};
      bank_row    = memory_row;
    end else if (winner[2]) begin
      bank_enable = 2'b11;
      bank_write  = 2'b11;
      bank_row    = clear_row;
    end
  end

  // Write data follows the background winner
  assign bank_wdata[511:0]    = (result_data_lo & {512{winner[0]}}) | (memory_data & {512{winner[1]}});
  assign bank_wdata[1023:512] = (result_data_hi & {512{winner[0]}}) | (memory_data & {512{winner[1]}});

endmodule
