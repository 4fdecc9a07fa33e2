// Proof that the reply queue of rsp_path never takes a push while its four entries are held, with every input
// of the command path free, reset included. Overflow would overwrite a held reply; the bench sees that only
// as a wrong reply word, so the bound is proved here on the queue itself.

module reply_room_proof (
  input wire        clk,
  input wire        reset,
  input wire [31:0] cmd_data,
  input wire        cmd_valid,
  input wire        rsp_ready,
  input wire [17:0] band_sat_event,
  input wire [2:0]  band_live
);

  reg  started = 1'b0;
  wire rst = !started || reset;

  wire        cmd_ready;
  wire [31:0] rsp_data;
  wire        rsp_valid;
  wire [2:0]  band_enable;
  wire [11:0] band_lo;
  wire [8:0]  band_shift;
  wire [2:0]  band_config_write;

  always @(posedge clk) started <= 1'b1;

  ddc_control dut (
    .clk               (clk),
    .rst               (rst),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .band_enable       (band_enable),
    .band_lo           (band_lo),
    .band_shift        (band_shift),
    .band_config_write (band_config_write),
    .band_sat_event    (band_sat_event),
    .band_live         (band_live)
  );

  // queue bound
  always @(*) begin
    if (started) begin
      assert (dut.u_rsp.held <= 3'd4);
      assert (!(dut.u_rsp.held == 3'd4 && dut.u_rsp.push && !dut.u_rsp.finish));
    end
  end

endmodule
