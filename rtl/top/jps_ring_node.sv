// Register ring node of the cluster, in the ring_clk domain.
// Every byte is copied to ring_out one cycle later. A request with hop count 0
// is answered in its own frame: reads put the register in the data byte, and
// writes to ERROR or CONTROL are handed to the core domain by a request and
// acknowledge handshake whose held data stays stable until it completes.
module jps_ring_node #(
  parameter int ENGINES = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] in_data,
  input  logic       in_valid,
  output logic [7:0] out_data,
  output logic       out_valid,

  input  logic       core_rst_n,
  input  logic       core_block_open,
  input  logic [3:0] core_error,
  input  logic       core_pause,

  output logic       request,
  output logic       held_target,
  output logic [3:0] held_data,
  input  logic       acknowledge
);

  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE_DONE = 3'd2;
  localparam logic [2:0] OP_READ_DATA = 3'd3;
  localparam logic [2:0] OP_REFUSED = 3'd4;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;

  localparam logic [7:0] CLUSTER_ID = 8'h4A;

  logic [1:0] position;
  logic       armed;
  logic       for_node;
  logic       is_read;
  logic       write_taken;
  logic [7:0] address;
  logic       request_q;
  logic       waiting;
  logic [7:0] out_data_q;
  logic       out_valid_q;

  logic       acknowledge_sync;
  logic       core_running;
  logic       block_open;
  logic [3:0] error;
  logic       pause;
  logic       busy;
  logic       refuse;
  logic [2:0] operation;
  logic [4:0] hop;
  logic       is_request;
  logic [7:0] register_value;
  logic [7:0] byte_out;
  logic       transfer_start;

  // synchronizers
  jps_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  jps_sync #(
    .WIDTH (7)
  ) u_level_sync (
    .clk (clk),
    .d   ({core_pause, core_error, core_block_open, core_rst_n}),
    .q   ({pause, error, block_open, core_running})
  );

  assign busy = request_q | acknowledge_sync | waiting;

  // Writes are refused while a transfer is pending (STATUS bit 2) or the
  // core is in reset (STATUS bit 1), so no request goes to a core in reset.
  assign refuse = busy | ~core_running;

  // register read
  always_comb begin
    case (address)
      ADDRESS_ID: register_value = CLUSTER_ID;
      ADDRESS_CONFIG: register_value = {4'd0, 4'(ENGINES)};
      ADDRESS_STATUS: register_value = {5'd0, busy, ~core_running, block_open};
      ADDRESS_ERROR: register_value = {4'd0, error};
      ADDRESS_CONTROL: register_value = {7'd0, pause};
      default: register_value = 8'd0;
    endcase
  end

  // Byte rewrite. The refusal is decided on the header, before the address
  // arrives, so every write to this node is refused while a transfer is
  // pending or the core is in reset.
  assign operation = in_data[7:5];
  assign hop = in_data[4:0];
  assign is_request = operation == OP_WRITE || operation == OP_READ;

  always_comb begin
    byte_out = in_data;
    if (position == 2'd0 && is_request) begin
      if (hop != 5'd0) begin
        byte_out = {operation, hop - 5'd1};
      end else if (operation == OP_READ) begin
        byte_out = {OP_READ_DATA, hop};
      end else if (refuse) begin
        byte_out = {OP_REFUSED, hop};
      end else begin
        byte_out = {OP_WRITE_DONE, hop};
      end
    end else if (position == 2'd2 && for_node && is_read) begin
      byte_out = register_value;
    end
  end

  assign transfer_start = in_valid && armed && position == 2'd2 && for_node && write_taken
                          && (address == ADDRESS_ERROR || address == ADDRESS_CONTROL);

  // Frame position. After reset the node waits for an idle cycle, so the
  // rest of a frame cut by the reset is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      position <= 2'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
    end else if (!armed || !in_valid) begin
      armed <= armed | ~in_valid;
      position <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= 1'b1;
      out_data_q <= byte_out;
      if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  // request decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for_node <= 1'b0;
      is_read <= 1'b0;
      write_taken <= 1'b0;
    end else if (in_valid && armed && position == 2'd0) begin
      for_node <= is_request && hop == 5'd0;
      is_read <= operation == OP_READ;
      write_taken <= operation == OP_WRITE && !refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position == 2'd1) begin
      address <= in_data;
    end
  end

  // handshake, ring side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      waiting <= 1'b1;
    end else begin
      if (!acknowledge_sync) begin
        waiting <= 1'b0;
      end
      if (transfer_start) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end
    end
  end

  // Held data carries no reset, because a ring reset may cut a request that
  // the core still acts on.
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      held_target <= address == ADDRESS_CONTROL;
      held_data <= in_data[3:0];
    end
  end

  assign out_data = out_data_q;
  assign out_valid = out_valid_q;
  assign request = request_q;

endmodule
