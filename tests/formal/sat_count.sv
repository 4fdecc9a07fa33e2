// Proof on the register block of release 1.2 that each band's saturation count stops at 0xFFFF, that a clear
// with an event at its edge leaves 1, and that reset gives 0. The count is watched through the block's read
// port, so the checker holds what software reads and does not depend on internal names. The bench cannot
// reach 0xFFFF, which takes 65,535 events, so the stop is covered here alone.

module sat_count_check #(
  parameter int BAND = 0
) (
  input wire        clk,
  input wire        rst,
  input wire [7:0]  lookup_address,
  input wire        lookup_mapped,
  input wire        lookup_read_only,
  input wire [31:0] read_data,
  input wire        write_enable,
  input wire [7:0]  write_address,
  input wire [31:0] write_data,
  input wire        sat_out_event
);

  localparam logic [7:0] COUNT_ADDRESS = 8'h18 + BAND;
  localparam logic [7:0] STATUS_ADDRESS = 8'h11 + 2 * BAND;

  // the block takes band_sat_event through one register, reset like its flags
  reg       event_pending;
  reg [1:0] edges = 2'd0;

  // what held at the last edge
  reg        watched;
  reg [15:0] count_before;
  reg        reset_at_edge;
  reg        clear_at_edge;
  reg        event_at_edge;

  wire watching = lookup_address == COUNT_ADDRESS;

  always @(posedge clk) begin
    event_pending <= rst ? 1'b0 : sat_out_event;
    if (edges != 2'd2) edges <= edges + 2'd1;
    watched <= watching;
    count_before <= read_data[15:0];
    reset_at_edge <= rst;
    clear_at_edge <= write_enable && write_address == STATUS_ADDRESS && write_data[5];
    event_at_edge <= event_pending;
  end

  always @(*) begin
    if (watching) begin
      assert (lookup_mapped && lookup_read_only);
      assert (read_data[31:16] == 16'd0);
    end

    if (edges == 2'd2 && watched && watching) begin
      if (reset_at_edge) begin
        assert (read_data == 32'd0);
      end else if (clear_at_edge) begin
        assert (read_data == {31'd0, event_at_edge});
      end else if (count_before == 16'hFFFF) begin
        assert (read_data == 32'h0000_FFFF);
      end else begin
        assert (read_data == {16'd0, count_before + {15'd0, event_at_edge}});
      end
    end
  end

endmodule

// the register block with every input free
module sat_count_proof (
  input wire        clk,
  input wire        rst,
  input wire [7:0]  lookup_address,
  input wire        write_enable,
  input wire [7:0]  write_address,
  input wire [31:0] write_data,
  input wire [17:0] band_sat_event,
  input wire [2:0]  band_live
);

  wire        lookup_mapped;
  wire        lookup_read_only;
  wire [31:0] read_data;

  ddc_regs dut (
    .clk               (clk),
    .rst               (rst),
    .lookup_address    (lookup_address),
    .lookup_mapped     (lookup_mapped),
    .lookup_read_only  (lookup_read_only),
    .read_data         (read_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .band_enable       (),
    .band_lo           (),
    .band_shift        (),
    .band_config_write (),
    .band_sat_event    (band_sat_event),
    .band_live         (band_live)
  );

  for (genvar band = 0; band < 3; band++) begin : g_band
    sat_count_check #(.BAND(band)) u_check (
      .clk              (clk),
      .rst              (rst),
      .lookup_address   (lookup_address),
      .lookup_mapped    (lookup_mapped),
      .lookup_read_only (lookup_read_only),
      .read_data        (read_data),
      .write_enable     (write_enable),
      .write_address    (write_address),
      .write_data       (write_data),
      .sat_out_event    (band_sat_event[6 * band + 5])
    );
  end

endmodule

// Each count keeps a register per nibble that equals "the nibble is 0xF" (sat_count_full). Bound into the block,
// this checker takes that as the start state's only constraint and asserts that it holds at every edge after,
// so the proof covers every state that reset reaches (reset clears counts and flags alike) and the count at
// 0xFFFF is reached at the first edge. From a start state without the constraint the proof fails at its third
// edge (a count at 0xFFFF with a flag clear steps on), and from a reset alone the stuck copy's 0xFFFF lies
// 65,535 events deep, beyond the engine's reach.
module sat_count_flags (
  input wire        clk,
  input wire [11:0] full,
  input wire [15:0] count0,
  input wire [15:0] count1,
  input wire [15:0] count2
);

  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  wire [47:0] counts = {count2, count1, count0};
  wire [11:0] nibble_full;
  for (genvar index = 0; index < 12; index++) begin : g_nibble
    assign nibble_full[index] = &counts[4 * index +: 4];
  end

  always @(*) begin
    if (!started) begin
      assume (full == nibble_full);
    end else begin
      assert (full == nibble_full);
    end
  end

endmodule

bind ddc_regs sat_count_flags u_flags (
  .clk    (clk),
  .full   (sat_count_full),
  .count0 (sat_count[0]),
  .count1 (sat_count[1]),
  .count2 (sat_count[2])
);
