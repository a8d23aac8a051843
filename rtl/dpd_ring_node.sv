// ============================================================
// dpd_ring_node.sv  Ring packet forwarding and register access
// ============================================================
module dpd_ring_node #(
  parameter logic [7:0] RING_NODE = 8'h10
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        main_reset_pin_n,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data
);

  localparam int STAGES = 16;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  localparam logic [3:0] STATUS_DONE    = 4'd0;
  localparam logic [3:0] STATUS_BUSY    = 4'd1;
  localparam logic [3:0] STATUS_REFUSED = 4'd2;
  localparam logic [3:0] STATUS_FAILED  = 4'd3;

  // ------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------

  logic main_reset_released;
  logic acknowledge_synced;
  logic main_in_reset;

  dpd_sync #(
    .WIDTH (1)
  ) u_main_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (main_reset_pin_n),
    .q     (main_reset_released)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (access_acknowledge),
    .q     (acknowledge_synced)
  );

  assign main_in_reset = ~main_reset_released;

  // ------------------------------------------------------------
  // Delay line
  // ------------------------------------------------------------

  // Stage 1 is the input register and stage 16 the output register,
  // so a byte leaves exactly 16 cycles after it arrives.
  logic [STAGES:1] stage_valid;
  logic [7:0]      stage_data [STAGES:1];

  // Byte index of stage 2, counted over each run of valid bytes
  logic [2:0] stage2_index;
  logic [2:0] stage1_index;
  logic       last_byte;

  assign stage1_index = stage_valid[2] ? stage2_index + 3'd1 : 3'd0;
  assign last_byte    = stage_valid[1] & (stage1_index == 3'd7);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], ring_in_valid};
    end
  end

  always_ff @(posedge ring_clk) begin
    stage2_index <= stage1_index;
  end

  // ------------------------------------------------------------
  // Packet decode
  // ------------------------------------------------------------

  // With the last byte in stage 1, byte b of the packet sits in
  // stage 8 - b.
  logic [1:0] packet_op;
  logic       packet_answered;
  logic       packet_to_node;
  logic       wants_access;
  logic       node_busy;
  logic       issue;
  logic       issued;

  assign packet_op       = stage_data[7][1:0];
  assign packet_answered = stage_data[7][2];
  assign packet_to_node  = stage_data[8] == RING_NODE;
  assign wants_access    = last_byte & packet_to_node & ~packet_answered & (packet_op == OP_WRITE | packet_op == OP_READ);
  assign node_busy       = issued | access_request | acknowledge_synced;
  assign issue           = wants_access & ~main_in_reset & ~node_busy;

  // ------------------------------------------------------------
  // Held access
  // ------------------------------------------------------------

  // No reset: these change only while no access is in flight, and a
  // whole cycle before the request rises, which the crossing's bound
  // relies on.
  always_ff @(posedge ring_clk) begin
    if (issue) begin
      access_write      <= packet_op == OP_WRITE;
      access_address    <= {stage_data[5], stage_data[6]};
      access_write_data <= {stage_data[1], stage_data[2], stage_data[3], stage_data[4]};
    end
  end

  // ------------------------------------------------------------
  // Answer timing
  // ------------------------------------------------------------

  // Byte 1 of a decoded packet reaches stage 15 eight cycles after
  // the decision, when the answer is written into the line.
  logic       answer_pending;
  logic [2:0] answer_count;
  logic       answer_due;
  logic       answer_refused;
  logic       answer_busy;
  logic       answer_read;

  assign answer_due = answer_pending & (answer_count == 3'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      answer_pending <= 1'b0;
      answer_count   <= 3'd0;
      answer_refused <= 1'b0;
      answer_busy    <= 1'b0;
      answer_read    <= 1'b0;
    end else if (wants_access) begin
      answer_pending <= 1'b1;
      answer_count   <= 3'd7;
      answer_refused <= main_in_reset;
      answer_busy    <= ~main_in_reset & node_busy;
      answer_read    <= packet_op == OP_READ;
    end else if (answer_due) begin
      answer_pending <= 1'b0;
    end else if (answer_pending) begin
      answer_count <= answer_count - 3'd1;
    end
  end

  // ------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------

  logic access_done;
  logic access_reset_seen;
  logic taking_answer;

  assign taking_answer = access_request & acknowledge_synced;

  // A main reset drops the request within four cycles, well inside
  // the shortest main reset, so the access is never performed later.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      issued            <= 1'b0;
      access_request    <= 1'b0;
      access_done       <= 1'b0;
      access_reset_seen <= 1'b0;
    end else if (issue) begin
      issued            <= 1'b1;
      access_done       <= 1'b0;
      access_reset_seen <= 1'b0;
    end else begin
      issued <= 1'b0;
      if (issued & ~main_in_reset) begin
        access_request <= 1'b1;
      end else if (taking_answer | main_in_reset | answer_due) begin
        access_request <= 1'b0;
      end
      if (taking_answer) begin
        access_done <= 1'b1;
      end
      if (main_in_reset) begin
        access_reset_seen <= 1'b1;
      end
    end
  end

  held_before_request: assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    $rose(access_request) |-> $stable({access_write, access_address, access_write_data})
  );

  logic [31:0] read_data;

  always_ff @(posedge ring_clk) begin
    if (taking_answer) begin
      read_data <= access_read_data;
    end
  end

  // ------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------

  logic [3:0] answer_status;
  logic [7:0] answer_command;
  logic       answer_data;

  always_comb begin
    if (answer_refused) begin
      answer_status = STATUS_REFUSED;
    end else if (answer_busy) begin
      answer_status = STATUS_BUSY;
    end else if (access_reset_seen | main_in_reset | ~access_done) begin
      answer_status = STATUS_FAILED;
    end else begin
      answer_status = STATUS_DONE;
    end
  end

  assign answer_command = {answer_status, stage_data[15][3], 1'b1, stage_data[15][1:0]};
  assign answer_data    = answer_due & answer_read & (answer_status == STATUS_DONE);

  // Bytes 4 to 7 sit in stages 12 to 9 while byte 1 leaves stage 15.
  always_ff @(posedge ring_clk) begin
    stage_data[1] <= ring_in_data;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
    if (answer_due) begin
      stage_data[16] <= answer_command;
    end
    if (answer_data) begin
      stage_data[13] <= read_data[7:0];
      stage_data[12] <= read_data[15:8];
      stage_data[11] <= read_data[23:16];
      stage_data[10] <= read_data[31:24];
    end
  end

  assign ring_out_valid = stage_valid[STAGES];
  assign ring_out_data  = stage_data[STAGES];

endmodule
