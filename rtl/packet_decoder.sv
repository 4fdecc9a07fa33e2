module packet_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] head_data,
  input  logic        head_valid,
  input  logic        lookup_mapped,
  input  logic        lookup_read_only,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        reply_push,
  output logic [31:0] reply_status,
  output logic        reply_has_value
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  localparam logic [7:0] ERROR_NONE = 8'h00;
  localparam logic [7:0] ERROR_OPCODE = 8'h01;
  localparam logic [7:0] ERROR_LENGTH = 8'h02;
  localparam logic [7:0] ERROR_UNMAPPED = 8'h03;
  localparam logic [7:0] ERROR_READ_ONLY = 8'h04;

  logic       take;
  logic       pending;
  logic [3:0] header_opcode;
  logic [7:0] header_tag;
  logic [7:0] header_address;
  logic       header_mapped;
  logic       header_read_only;

  logic [3:0] opcode;
  logic       length;
  logic [7:0] tag;
  logic [7:0] address;
  logic       mapped;
  logic       read_only;
  logic       is_write;
  logic       is_read;
  logic [7:0] error;

  // every accepted word is decoded in the cycle after the edge that accepts it; cmd_input keeps a place
  // free in the reply queue for each word that may push a reply
  assign take = head_valid;
  assign reply_push = take & (pending | ~head_data[27]);

  // held header of a two-word packet
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (take) begin
      pending <= ~pending & head_data[27];
    end
  end

  always_ff @(posedge clk) begin
    if (take & ~pending) begin
      header_opcode <= head_data[31:28];
      header_tag <= head_data[23:16];
      header_address <= head_data[7:0];
      header_mapped <= lookup_mapped;
      header_read_only <= lookup_read_only;
    end
  end

  // header of the packet that ends with this word
  assign opcode = pending ? header_opcode : head_data[31:28];
  assign length = pending | head_data[27];
  assign tag = pending ? header_tag : head_data[23:16];
  assign address = pending ? header_address : head_data[7:0];
  assign mapped = pending ? header_mapped : lookup_mapped;
  assign read_only = pending ? header_read_only : lookup_read_only;

  // first error in order of priority
  assign is_write = opcode == OPCODE_WRITE;
  assign is_read = opcode == OPCODE_READ;

  always_comb begin
    if (~is_write & ~is_read) begin
      error = ERROR_OPCODE;
    end else if (is_write != length) begin
      error = ERROR_LENGTH;
    end else if (~mapped) begin
      error = ERROR_UNMAPPED;
    end else if (is_write & read_only) begin
      error = ERROR_READ_ONLY;
    end else begin
      error = ERROR_NONE;
    end
  end

  // a write without error ends on its data word and uses the held address
  assign write_enable = reply_push & is_write & (error == ERROR_NONE);
  assign write_address = header_address;
  assign write_data = head_data;

  assign reply_has_value = is_read & (error == ERROR_NONE);
  assign reply_status = {opcode, reply_has_value, 3'b000, tag, error, address};

endmodule
