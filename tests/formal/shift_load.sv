// Proof that a lane's output shift may load one edge later than the RTL loads it without any port noticing.
//
// lane_sequencer loads shift from the register at an edge that samples config_write high and holds it at every
// other edge. A copy of the design in which shift instead loads at every edge that samples config_write low
// (and holds at the edges that sample it high) takes each new value one edge late. shift reaches the ports only
// through output_requantizer: its port register loads only when output_load is high, and the saturation event
// of that stage is sat_event[5] <= saturated_output & valid_next, where valid_next is output_load. The two
// copies therefore give the same port values at every edge if shift equals the late copy at every edge at which
// output_load is high. shift_load_check holds that, in every lane, from the first edge at which the lane's reset
// is high; the proof runs on the whole control path of the block with every input free.

module shift_load_check (
  input wire                             clk,
  input wire                             rst,
  input wire                             config_write,
  input wire                             output_load,
  input wire [ddc_pkg::SHIFT_WIDTH-1:0] band_shift,
  input wire [ddc_pkg::SHIFT_WIDTH-1:0] shift
);

  reg [ddc_pkg::SHIFT_WIDTH-1:0] late_shift;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      late_shift <= '0;
      reset_seen <= 1'b1;
`ifndef SHADOW_STUCK
    end else if (!config_write) begin
      late_shift <= band_shift;
`endif
    end
  end

  always @(*) begin
    if (reset_seen && output_load) assert (late_shift == shift);
  end

endmodule

bind lane_sequencer shift_load_check u_shift_load_check (
  .clk          (clk),
  .rst          (rst),
  .config_write (config_write),
  .output_load  (output_load),
  .band_shift   (band_shift),
  .shift        (shift)
);

// the block with every input free and its outputs unread, so that only the checks' cones stay
module shift_load_proof (
  input wire        clk,
  input wire        rst_n,
  input wire [31:0] adc_data,
  input wire        adc_mark,
  input wire [31:0] cmd_data,
  input wire        cmd_valid,
  input wire        rsp_ready,
  input wire        scan_en,
  input wire [7:0]  scan_in
);

  gnss_ddc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_mark  (adc_mark),
    .e1_i      (),
    .e1_q      (),
    .e1_valid  (),
    .e1_mark   (),
    .e5_i      (),
    .e5_q      (),
    .e5_valid  (),
    .e5_mark   (),
    .e6_i      (),
    .e6_q      (),
    .e6_valid  (),
    .e6_mark   (),
    .cmd_data  (cmd_data),
    .cmd_valid (cmd_valid),
    .cmd_ready (),
    .rsp_data  (),
    .rsp_valid (),
    .rsp_ready (rsp_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  ()
  );

endmodule
