module ddc_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  lookup_address,
  output logic        lookup_mapped,
  output logic        lookup_read_only,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  output logic [2:0]  band_enable,
  output logic [11:0] band_lo,
  output logic [8:0]  band_shift,
  output logic [2:0]  band_config_write,
  input  logic [17:0] band_sat_event,
  input  logic [2:0]  band_live
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_E1_CONFIG = 8'h10;
  localparam logic [7:0] ADDRESS_E1_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_E5_CONFIG = 8'h12;
  localparam logic [7:0] ADDRESS_E5_STATUS = 8'h13;
  localparam logic [7:0] ADDRESS_E6_CONFIG = 8'h14;
  localparam logic [7:0] ADDRESS_E6_STATUS = 8'h15;
  localparam logic [7:0] ADDRESS_E1_SAT_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_E5_SAT_COUNT = 8'h19;
  localparam logic [7:0] ADDRESS_E6_SAT_COUNT = 8'h1A;

  localparam logic [31:0] ID_VALUE = {16'h0DDC, 8'(ddc_coeff_pkg::FIR_TAPS), 8'h02};

  logic [31:0] scratch;
  logic [17:0] sat_flags;
  logic [17:0] sat_event;

  logic        scratch_write;
  logic [2:0]  config_write;
  logic [2:0]  status_write;
  logic [17:0] sat_clear;

  logic [15:0] sat_count [3];
  logic [11:0] sat_count_full;
  logic [2:0]  sat_count_clear;
  logic [2:0]  sat_count_event;
  logic [11:0] count_step;
  logic [15:0] count_view [3];
  logic [2:0]  count_event;
  logic [2:0]  count_clear;

  logic [31:0] config_word [3];
  logic [31:0] status_word [3];

  // saturation events
  always_ff @(posedge clk) begin
    if (rst) begin
      sat_event <= '0;
    end else begin
      sat_event <= band_sat_event;
    end
  end

  // write decode
  assign scratch_write = write_enable & (write_address == ADDRESS_SCRATCH);
  assign config_write[0] = write_enable & (write_address == ADDRESS_E1_CONFIG);
  assign config_write[1] = write_enable & (write_address == ADDRESS_E5_CONFIG);
  assign config_write[2] = write_enable & (write_address == ADDRESS_E6_CONFIG);
  assign status_write[0] = write_enable & (write_address == ADDRESS_E1_STATUS);
  assign status_write[1] = write_enable & (write_address == ADDRESS_E5_STATUS);
  assign status_write[2] = write_enable & (write_address == ADDRESS_E6_STATUS);

  // scratch and band configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      band_enable <= '0;
      band_lo <= '0;
      band_shift <= '0;
      band_config_write <= '0;
    end else begin
      for (int band = 0; band < 3; band++) begin
        if (config_write[band]) begin
          band_enable[band] <= write_data[0];
          band_lo[4 * band +: 4] <= write_data[7:4];
          band_shift[3 * band +: 3] <= write_data[10:8];
        end
      end
      band_config_write <= config_write;
    end
  end

  // sticky flags, an event in the same clock as its clear wins
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      sat_clear[6 * band +: 6] = status_write[band] ? write_data[5:0] : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_flags <= '0;
    end else begin
      sat_flags <= (sat_flags & ~sat_clear) | sat_event;
    end
  end

  // output-stage saturation counts (bit 5 of each band's events and flags, sat_out)
  // each event adds one up to 0xFFFF; a write of one to sat_out clears the count at the same edge as the
  // flag, and an event at that edge leaves the count at 1, as the flag stays set
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      count_event[band] = sat_event[6 * band + 5];
      count_clear[band] = sat_clear[6 * band + 5];
    end
  end

  // The clear comes from the write decode late in the cycle, so it is taken into a register of its own
  // (sat_count_clear) together with that edge's event (sat_count_event); until the next edge the count reads as
  // that event alone, and at the next edge the count register restarts from that event plus the new one. A read
  // therefore sees the count that the interface defines at every edge, while the clear drives one flop per band
  // and no count bit.
  //
  // Each count steps a nibble at a time: a nibble steps on an event while the count is below 0xFFFF and every
  // nibble under it is 0xF. sat_count_full[4 * band + nibble] is a register that equals "that nibble of the
  // band's count register is 0xF" at every edge: 0 after reset and after a restart, and at each step of its
  // nibble whether the nibble was 0xE. No path then holds more than one nibble's carry, however synthesis maps
  // the logic; as one 16-bit increment, the release's synthesis script mapped the carry as a ripple of about 20
  // gates, which missed the 6.024 ns clock on IHP by 2.2 ns.
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        count_step[4 * band + nibble] = count_event[band] && !(&sat_count_full[4 * band +: 4])
            && ((sat_count_full[4 * band +: 4] | ~((4'd1 << nibble) - 4'd1)) == 4'hF);
      end
      count_view[band] = sat_count_clear[band] ? {15'd0, sat_count_event[band]} : sat_count[band];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int band = 0; band < 3; band++) sat_count[band] <= '0;
      sat_count_full <= '0;
      sat_count_clear <= '0;
      sat_count_event <= '0;
    end else begin
      sat_count_clear <= count_clear;
      sat_count_event <= count_event;
      for (int band = 0; band < 3; band++) begin
        if (sat_count_clear[band]) begin
          sat_count[band] <= {14'd0, sat_count_event[band] & count_event[band], sat_count_event[band] ^ count_event[band]};
          sat_count_full[4 * band +: 4] <= 4'd0;
        end else begin
          for (int nibble = 0; nibble < 4; nibble++) begin
            if (count_step[4 * band + nibble]) begin
              sat_count[band][4 * nibble +: 4] <= sat_count[band][4 * nibble +: 4] + 4'd1;
              sat_count_full[4 * band + nibble] <= sat_count[band][4 * nibble +: 4] == 4'hE;
            end
          end
        end
      end
    end
  end

  // read view
  // band_live is read straight from the lane's own register, with no capture
  // flop here, so that a read sees the band live from its first live edge.
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      config_word[band] = {21'd0, band_shift[3 * band +: 3], band_lo[4 * band +: 4], 3'd0, band_enable[band]};
      status_word[band] = {23'd0, band_live[band], 2'd0, sat_flags[6 * band +: 6]};
    end
  end

  always_comb begin
    lookup_mapped = 1'b1;
    lookup_read_only = 1'b0;
    read_data = '0;
    case (lookup_address)
      ADDRESS_ID: begin
        read_data = ID_VALUE;
        lookup_read_only = 1'b1;
      end
      ADDRESS_SCRATCH: read_data = scratch;
      ADDRESS_E1_CONFIG: read_data = config_word[0];
      ADDRESS_E1_STATUS: read_data = status_word[0];
      ADDRESS_E5_CONFIG: read_data = config_word[1];
      ADDRESS_E5_STATUS: read_data = status_word[1];
      ADDRESS_E6_CONFIG: read_data = config_word[2];
      ADDRESS_E6_STATUS: read_data = status_word[2];
      ADDRESS_E1_SAT_COUNT: begin
        read_data = {16'd0, count_view[0]};
        lookup_read_only = 1'b1;
      end
      ADDRESS_E5_SAT_COUNT: begin
        read_data = {16'd0, count_view[1]};
        lookup_read_only = 1'b1;
      end
      ADDRESS_E6_SAT_COUNT: begin
        read_data = {16'd0, count_view[2]};
        lookup_read_only = 1'b1;
      end
      default: lookup_mapped = 1'b0;
    endcase
  end

endmodule
