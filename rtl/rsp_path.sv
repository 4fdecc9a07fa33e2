module rsp_path (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [31:0] push_status,
  input  logic [31:0] push_value,
  input  logic        push_has_value,
  output logic [2:0]  held,
  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready
);

  // four entries: at full rate, one-word replies claim three places at an edge, counting the reply that
  // leaves there (cmd_input)
  localparam int DEPTH = 4;

  logic [31:0] entry_status [DEPTH];
  logic [31:0] entry_value [DEPTH];
  logic [DEPTH-1:0] entry_has_value;
  logic [2:0]  write_count;
  logic [2:0]  read_count;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        second_word;

  logic        head_full;
  logic        head_last;
  logic [31:0] head_word;
  logic        load;
  logic        advance;
  logic        finish;

  // reply queue, one entry per packet, in order; a read's value is sampled at its push
  always_ff @(posedge clk) begin
    if (push) begin
      entry_status[write_index] <= push_status;
      entry_value[write_index] <= push_value;
      entry_has_value[write_index] <= push_has_value;
    end
  end

  // counts of pushed and finished replies, one bit wider than the index, so that held comes from registers alone
  // and rsp_ready reaches only the read count's enable
  assign write_index = write_count[1:0];
  assign read_index = read_count[1:0];
  assign held = write_count - read_count;

  assign head_full = held != 3'd0;
  assign head_last = second_word | ~entry_has_value[read_index];
  assign head_word = ~head_full ? 32'd0 : second_word ? entry_value[read_index] : entry_status[read_index];

  // output registers
  // rsp_ready is not registered. It drives the load enable directly, which
  // makes every word on the port transfer exactly once.
  assign load = rsp_ready | ~rsp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else if (load) begin
      rsp_valid <= head_full;
      rsp_data <= head_word;
    end
  end

  // queue pointers; an entry is held until the last word of its reply is loaded onto rsp_data
  assign advance = load & head_full;
  assign finish = advance & head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 3'd0;
      read_count <= 3'd0;
      second_word <= 1'b0;
    end else begin
      if (push) begin
        write_count <= write_count + 3'd1;
      end
      if (finish) begin
        read_count <= read_count + 3'd1;
      end
      if (advance) begin
        second_word <= ~finish;
      end
    end
  end

endmodule
