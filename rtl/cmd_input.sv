module cmd_input (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  reply_held,
  input  logic        reply_push,
  output logic [31:0] word_data,
  output logic        word_valid
);

  // places in the reply queue of rsp_path
  localparam int REPLY_DEPTH = 4;

  logic        input_valid;
  logic        input_taken;
  logic [3:0]  claimed;
  logic        ready_next;

  // input register; the decoder takes its word in the next cycle, whatever the reply path holds
  always_ff @(posedge clk) begin
    word_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_taken <= 1'b0;
    end else begin
      input_valid <= cmd_valid;
      input_taken <= cmd_ready;
    end
  end

  assign word_valid = input_valid & input_taken;

  // Every accepted word may push one reply, one edge after the edge that accepts it. cmd_ready is a
  // register, so a word accepted at the next edge t + 1 pushes at t + 2. The places claimed after edge t
  // are the replies held before t (one that leaves at t still counts, which keeps rsp_ready off this
  // path), the push at t, and a word that cmd_ready may accept at t (cmd_valid is not read, so that
  // every command input meets a register first). cmd_ready stays high only while one more word fits; a
  // reply that leaves at t is counted free from t + 1, so cmd_ready is high after t + 1.
  assign claimed = {1'b0, reply_held} + {3'b000, reply_push} + {3'b000, cmd_ready};
  assign ready_next = claimed < 4'(REPLY_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

endmodule
