// ----------------------------------------------------------------------------
// dsa_link_tx.sv
// Crossing link sender, one direction
// ----------------------------------------------------------------------------

module dsa_link_tx #(
  parameter int RESPONSE_SLOTS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Requests for the far partitions, held by their source
  input  logic              req_valid,
  input  logic              req_high,
  input  logic              req_write,
  input  logic [4:0]        req_page,
  input  logic [3:0]        req_beat,
  input  logic [15:0]       req_mask,
  input  logic [5:0]        req_tag,
  input  logic [511:0]      req_wdata,
  output logic              req_taken,
  output logic              req_hold,

  // Response slots for the near partitions
  input  logic              reserve_valid,
  input  logic              reserve_high,
  input  logic              reserve_write,
  output logic              reserve_room,
  input  logic [1:0]        rsp_valid,
  input  logic [1:0][5:0]   rsp_tag,
  input  logic [1:0][511:0] rsp_rdata,

  // Link
  output logic              link_valid,
  output logic              link_response,
  output logic              link_last,
  output logic [7:0]        link_head,
  output logic [127:0]      link_data,
  input  logic              link_credit
);

  localparam int SLOT_BITS = $clog2(RESPONSE_SLOTS);
  localparam int HELD_BITS = $clog2(RESPONSE_SLOTS + 1);

  // --------------------------------------------------------------------------
  // Write flags of reserved responses, in order per near partition
  // --------------------------------------------------------------------------

  // A reservation is booked a cycle after its grant, which keeps the grant off
  // the counters
  logic                           booked;
  logic                           booked_high;
  logic                           booked_write;
  logic [1:0][RESPONSE_SLOTS-1:0] flag_bits;
  logic [1:0][HELD_BITS-1:0]      flag_count;
  logic [1:0]                     flag_head;
  logic [1:0]                     flag_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked       <= 1'b0;
      booked_high  <= 1'b0;
      booked_write <= 1'b0;
    end else begin
      booked       <= reserve_valid;
      booked_high  <= reserve_high;
      booked_write <= reserve_write;
    end
  end

  assign flag_push[0] = booked && !booked_high;
  assign flag_push[1] = booked && booked_high;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      flag_head[h] = flag_bits[h][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_bits  <= '0;
      flag_count <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < RESPONSE_SLOTS; i++) begin
          if (rsp_valid[h] && i < RESPONSE_SLOTS - 1) begin
            flag_bits[h][i] <= flag_bits[h][i + 1];
          end
          if (flag_push[h] && HELD_BITS'(i) == flag_count[h] - HELD_BITS'(rsp_valid[h])) begin
            flag_bits[h][i] <= booked_write;
          end
        end
        if (flag_push[h] && !rsp_valid[h]) begin
          flag_count[h] <= flag_count[h] + HELD_BITS'(1);
        end else if (rsp_valid[h] && !flag_push[h]) begin
          flag_count[h] <= flag_count[h] - HELD_BITS'(1);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response heads in arrival order, up to two written per cycle
  // --------------------------------------------------------------------------

  logic [6:0]           queue_head  [RESPONSE_SLOTS];
  logic                 queue_write [RESPONSE_SLOTS];
  logic [SLOT_BITS-1:0] queue_rd;
  logic [SLOT_BITS-1:0] queue_wr;
  logic [HELD_BITS-1:0] queue_count;
  logic [HELD_BITS-1:0] held;
  logic                 read_held;
  logic                 load_req;
  logic                 load_rsp;
  logic                 read_done;
  logic [1:0]           push_count;

  assign push_count = 2'(rsp_valid[0]) + 2'(rsp_valid[1]);

  always_ff @(posedge clk) begin
    if (rsp_valid[0]) begin
      queue_head[queue_wr]  <= {rsp_tag[0], 1'b0};
      queue_write[queue_wr] <= flag_head[0];
    end
    if (rsp_valid[1]) begin
      queue_head[queue_wr + SLOT_BITS'(rsp_valid[0])]  <= {rsp_tag[1], 1'b1};
      queue_write[queue_wr + SLOT_BITS'(rsp_valid[0])] <= flag_head[1];
    end
  end

  // A reservation is held until its response starts to leave. Only one read
  // may be reserved at a time, because its data has one register. The next
  // read response can only arrive after the last chunk of this one has left,
  // because a response comes at least three cycles after its grant.
  assign reserve_room = held + HELD_BITS'(booked) < HELD_BITS'(RESPONSE_SLOTS)
                        && (reserve_write || !(read_held || (booked && !booked_write)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_rd    <= '0;
      queue_wr    <= '0;
      queue_count <= '0;
      held        <= '0;
      read_held   <= 1'b0;
    end else begin
      queue_wr    <= queue_wr + SLOT_BITS'(push_count);
      queue_count <= queue_count + HELD_BITS'(push_count) - HELD_BITS'(load_rsp);
      held        <= held + HELD_BITS'(booked) - HELD_BITS'(load_rsp);
      if (load_rsp) begin
        queue_rd <= queue_rd + SLOT_BITS'(1);
      end
      if (booked && !booked_write) begin
        read_held <= 1'b1;
      end else if (read_done) begin
        read_held <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data, one register shared by both near partitions
  // --------------------------------------------------------------------------

  logic         store_load;
  logic         store_clk;
  logic [511:0] store;
  logic [1:0]   rsp_read;

  assign rsp_read[0] = rsp_valid[0] && !flag_head[0];
  assign rsp_read[1] = rsp_valid[1] && !flag_head[1];
  assign store_load  = |rsp_read;

  dsa_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_load),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store <= rsp_read[1] ? rsp_rdata[1] : rsp_rdata[0];
  end

  // --------------------------------------------------------------------------
  // Request credit, one receiver slot
  // --------------------------------------------------------------------------

  logic credit_in;
  logic credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= link_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b1;
    end else begin
      if (load_req) begin
        credit <= 1'b0;
      end else if (credit_in) begin
        credit <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Message choice, alternating when both wait
  // --------------------------------------------------------------------------

  // The response side looks at a request waiting in the previous cycle only,
  // which keeps the request decision off the data select.
  logic [1:0] left;
  logic       idle;
  logic       req_ok;
  logic       rsp_ok;
  logic       rsp_turn;
  logic       req_waiting;

  assign idle      = left == 2'd0;
  assign req_ok    = req_valid && (credit || credit_in);
  assign rsp_ok    = queue_count != '0;
  assign load_rsp  = idle && rsp_ok && (rsp_turn || !req_waiting);
  assign load_req  = idle && req_ok && !load_rsp;
  assign req_taken = load_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_turn    <= 1'b0;
      req_waiting <= 1'b0;
    end else begin
      req_waiting <= req_ok && !load_req;
      if (load_rsp) begin
        rsp_turn <= 1'b0;
      end else if (load_req) begin
        rsp_turn <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Serializer. Chunk i of a data message goes on flit i with head byte i. The
  // data is read straight from the held source, the head word is kept here. A single-flit message carries its whole
  // head word in data bits [31:0].
  // --------------------------------------------------------------------------

  logic [31:0]  req_head;
  logic [6:0]   rsp_head;
  logic         rsp_long;
  logic [1:0]   chunk;
  logic         from_rsp;
  logic [127:0] req_chunk;
  logic [127:0] rsp_chunk;
  logic         last_flit;
  logic [23:0]  rest_head;

  assign req_head  = {req_mask, req_beat, req_page, req_tag, req_high};
  assign rsp_head  = queue_head[queue_rd];
  assign rsp_long  = !queue_write[queue_rd];
  assign chunk     = 2'd0 - left;
  assign from_rsp  = idle ? load_rsp : link_response;
  assign req_chunk = req_wdata[128*chunk +: 128];
  assign rsp_chunk = store[128*chunk +: 128];
  assign req_hold  = !idle && !link_response;
  assign last_flit = left == 2'd1;
  assign read_done = load_rsp && rsp_long;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left          <= '0;
      link_valid    <= 1'b0;
      link_response <= 1'b0;
      link_last     <= 1'b0;
      link_head     <= '0;
      rest_head     <= '0;
    end else begin
      link_valid <= load_req || load_rsp || !idle;
      if (load_rsp) begin
        left          <= rsp_long ? 2'd3 : 2'd0;
        link_response <= 1'b1;
        link_last     <= !rsp_long;
        link_head     <= {1'b0, rsp_head};
        rest_head     <= '0;
      end else if (load_req) begin
        left          <= req_write ? 2'd3 : 2'd0;
        link_response <= 1'b0;
        link_last     <= !req_write;
        link_head     <= req_head[7:0];
        rest_head     <= req_head[31:8];
      end else if (!idle) begin
        left      <= left - 2'd1;
        link_last <= last_flit;
        link_head <= rest_head[7:0];
        rest_head <= {8'd0, rest_head[23:8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_rsp && !rsp_long) begin
      link_data <= {121'd0, rsp_head};
    end else if (load_req && !req_write) begin
      link_data <= {96'd0, req_head};
    end else if (from_rsp) begin
      link_data <= rsp_chunk;
    end else begin
      link_data <= req_chunk;
    end
  end

  // Checks start after a reset of two cycles or more. Flops start at random
  // before that, the reset stages included.
  logic reset_low;
  logic reset_seen;

  initial begin
    reset_low  = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // Read data never lands on a response still being sent
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && store_load) begin
      assert (!((load_rsp && rsp_long) || (link_response && left[1])))
        else $error("read response overwrites the one being sent");
    end
  end

endmodule
