module ddc_control (
  input  logic        clk,
  input  logic        rst,                 // synchronous, active high, from reset_sync
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [2:0]  band_enable,         // bit 0 E1, bit 1 E5, bit 2 E6
  output logic [11:0] band_lo,             // 4 bits per band, E1 in 3:0
  output logic [8:0]  band_shift,          // 3 bits per band, E1 in 2:0
  output logic [2:0]  band_config_write,   // one-cycle pulse in the first cycle the new value is on band_*
  input  logic [17:0] band_sat_event,      // 6 one-cycle event pulses per band, E1 in 5:0, bit order as the status register
  input  logic [2:0]  band_live            // status bit live
);

  logic [31:0] head_data;
  logic        head_valid;
  logic [2:0]  reply_held;
  logic        lookup_mapped;
  logic        lookup_read_only;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        reply_push;
  logic [31:0] reply_status;
  logic        reply_has_value;

  cmd_input u_input (
    .clk        (clk),
    .rst        (rst),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .reply_held (reply_held),
    .reply_push (reply_push),
    .word_data  (head_data),
    .word_valid (head_valid)
  );

  packet_decoder u_decoder (
    .clk              (clk),
    .rst              (rst),
    .head_data        (head_data),
    .head_valid       (head_valid),
    .lookup_mapped    (lookup_mapped),
    .lookup_read_only (lookup_read_only),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .reply_push       (reply_push),
    .reply_status     (reply_status),
    .reply_has_value  (reply_has_value)
  );

  // a successful read is a one-word packet, and its register is looked up from the head word
  ddc_regs u_regs (
    .clk               (clk),
    .rst               (rst),
    .lookup_address    (head_data[7:0]),
    .lookup_mapped     (lookup_mapped),
    .lookup_read_only  (lookup_read_only),
    .read_data         (read_data),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .band_enable       (band_enable),
    .band_lo           (band_lo),
    .band_shift        (band_shift),
    .band_config_write (band_config_write),
    .band_sat_event    (band_sat_event),
    .band_live         (band_live)
  );

  rsp_path u_rsp (
    .clk            (clk),
    .rst            (rst),
    .push           (reply_push),
    .push_status    (reply_status),
    .push_value     (read_data),
    .push_has_value (reply_has_value),
    .held           (reply_held),
    .rsp_data       (rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready)
  );

endmodule
