module cmd_skid (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        take,
  output logic [31:0] head_data,
  output logic        head_valid
);

  logic [31:0] input_data;
  logic        input_valid;
  logic        input_taken;
  logic        incoming;

  logic [31:0] slot0;
  logic [31:0] slot1;
  logic        slot0_full;
  logic        slot1_full;
  logic        shift;
  logic        load_slot0;
  logic        load_slot1;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        ready_next;

  // input register
  always_ff @(posedge clk) begin
    input_data <= cmd_data;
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

  assign incoming = input_valid & input_taken;

  // head of queue, input register when both slots are empty
  assign head_valid = slot0_full | incoming;
  assign head_data = slot0_full ? slot0 : input_data;

  // two slots, shifted towards slot0
  assign shift = take & slot0_full;
  assign load_slot0 = incoming & ((~slot0_full & ~take) | (slot0_full & ~slot1_full & take));
  assign load_slot1 = incoming & ((slot0_full & ~slot1_full & ~take) | (slot1_full & take));

  always_ff @(posedge clk) begin
    if (slot1_full & shift) begin
      slot0 <= slot1;
    end else if (load_slot0) begin
      slot0 <= input_data;
    end
    if (load_slot1) begin
      slot1 <= input_data;
    end
  end

  assign fill = {1'b0, slot0_full} + {1'b0, slot1_full};
  assign fill_next = fill + {1'b0, incoming} - {1'b0, take};

  // Two slots cover every word in flight. Because cmd_ready is a register, it
  // falls one edge after the decoder stops at the earliest, and by then the word
  // in the input register and the word taken at that edge both need a slot.
  // cmd_ready therefore stays high only while the next fill leaves room for the
  // word that may be taken at this edge and for one more.
  assign ready_next = (fill_next == 2'd0) | ((fill_next == 2'd1) & ~cmd_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot0_full <= 1'b0;
      slot1_full <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      slot0_full <= fill_next != 2'd0;
      slot1_full <= fill_next == 2'd2;
      cmd_ready <= ready_next;
    end
  end

endmodule
