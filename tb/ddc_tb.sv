`timescale 1ns / 1ps

module ddc_tb;

  localparam int BANDS = 3;
  localparam int FIR_TAPS = 22;
  localparam logic [31:0] ID_VALUE = {16'h0DDC, 8'(FIR_TAPS), 8'h02};
  localparam int LATENCY = 34;
  localparam int REFILL = 128;
  localparam int FIRST_OUTPUT_EDGE = 37;
  localparam int MAX_SETS = 40;
  localparam int MAX_LINES = 1024;
  localparam int MAX_WORDS = 4096;
  localparam int MARK_HISTORY = 128;
  localparam int MAX_FAILURES = 10;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int ERR_OPCODE = 1;
  localparam int ERR_LENGTH = 2;
  localparam int ERR_ADDRESS = 3;
  localparam int ERR_READ_ONLY = 4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;
  localparam logic [7:0] ADDR_E1_SAT_COUNT = 8'h18;
  localparam int COUNT_LIMIT = 16'hffff;
  localparam logic [31:0] CONFIG_MASK = 32'h0000_07f1;
  localparam logic [31:0] FLAG_MASK = 32'h0000_003f;
  localparam logic [31:0] LIVE_BIT = 32'h0000_0100;

  localparam int STIM_ZERO = 0;
  localparam int STIM_FILE = 1;
  localparam int STIM_CONST = 2;
  localparam int STIM_RANDOM = 3;
  localparam int STIM_ODD = 4;

  localparam int CASE_NOISE = 0;
  localparam int CASE_ALTERNATING = 1;
  localparam int CASE_FULLSCALE = 2;
  localparam int CASE_ROUNDING = 3;
  localparam int CASE_BOUNDARY = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  // a band start must complete this early to count every sample of a case
  localparam int EARLY_START_WORD = 280;

  typedef struct packed {
    int enable;
    int lo;
    int shift;
    int start;
    int switch_word;
    int live_word;
    int stim;
    int level;
    int set;
    int must_done;
  } band_record_t;

  typedef struct packed {
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] test_value;
    logic [31:0] test_mask;
    int flags_band;
    int must;
    int may;
    int due;
    int serial;
    int timed;
    int packet;
    int count_band;
    int count_low;
    int count_high;
  } reply_t;

  typedef struct packed {
    logic [31:0] word;
    int gap;
  } command_t;

  // clock, reset and ports
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] adc_data = '0;
  logic adc_mark = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic rsp_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire [7:0] e1_i, e1_q, e5_i, e5_q, e6_i, e6_q;
  wire e1_valid, e1_mark, e5_valid, e5_mark, e6_valid, e6_mark;
  wire cmd_ready;
  wire [31:0] rsp_data;
  wire rsp_valid;
  wire [7:0] scan_out;

  gnss_ddc dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_mark(adc_mark),
    .e1_i(e1_i),
    .e1_q(e1_q),
    .e1_valid(e1_valid),
    .e1_mark(e1_mark),
    .e5_i(e5_i),
    .e5_q(e5_q),
    .e5_valid(e5_valid),
    .e5_mark(e5_mark),
    .e6_i(e6_i),
    .e6_q(e6_q),
    .e6_valid(e6_valid),
    .e6_mark(e6_mark),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .rsp_data(rsp_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [7:0] band_i [BANDS];
  logic [7:0] band_q [BANDS];
  logic band_valid [BANDS];
  logic band_mark [BANDS];

  always_comb begin
    band_i[0] = e1_i;
    band_q[0] = e1_q;
    band_valid[0] = e1_valid;
    band_mark[0] = e1_mark;
    band_i[1] = e5_i;
    band_q[1] = e5_q;
    band_valid[1] = e5_valid;
    band_mark[1] = e5_mark;
    band_i[2] = e6_i;
    band_q[2] = e6_q;
    band_valid[2] = e6_valid;
    band_mark[2] = e6_mark;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // edge bookkeeping
  int edge_count = 0;
  int reset_edge = -NEVER;
  int release_edge = 0;
  int quiet_from = NEVER;
  int quiet_until = -NEVER;
  bit in_reset = 1'b0;
  bit reset_effect_due = 1'b0;
  // nothing is judged before the first reset has acted, since a netlist starts from random contents
  bit checking = 1'b0;
  bit modeling = 1'b0;
  bit arm_at_reset = 1'b1;
  bit random_inputs = 1'b0;
  bit mark_history [MARK_HISTORY];
  int first_accept_edge = -1;

  // failures and end of run
  string test_name = "";
  int failures = 0;
  int watchdog_edges = 100000;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (edge %0d)", reason, edge_count);
  endfunction

  function automatic void finish_run();
    if (failures > 0) begin
      $display("BENCH FAIL %0d mismatches in test %s", failures, test_name);
      $error("ddc_tb: %0d mismatches", failures);
    end else begin
      $display("ddc_tb: test %s ran %0d clocks", test_name, edge_count);
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // pseudo-random numbers, xorshift32
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // requantizer and the constant-level chain at k = 0
  function automatic longint requantize(longint value, int shift, int width, output bit saturated);
    longint magnitude;
    longint rounded;
    longint high;
    longint low;
    if (shift > 0) begin
      magnitude = ((value < 0) ? -value : value) + (longint'(1) <<< (shift - 1));
      magnitude = magnitude >>> shift;
      rounded = (value < 0) ? -magnitude : magnitude;
    end else begin
      rounded = value;
    end
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    saturated = (rounded > high) || (rounded < low);
    if (rounded > high) return high;
    if (rounded < low) return low;
    return rounded;
  endfunction

  function automatic int level_chain(int level, int shift, output int flags);
    longint value;
    bit saturated;
    flags = 0;
    value = requantize(longint'(level) * 256, 4, 12, saturated);
    flags |= saturated ? 1 : 0;
    value = requantize(value * 32, 4, 13, saturated);
    flags |= saturated ? 2 : 0;
    value = requantize(value * 32, 4, 14, saturated);
    flags |= saturated ? 4 : 0;
    value = requantize(value * 512, 8, 15, saturated);
    flags |= saturated ? 8 : 0;
    value = requantize(value * 16384, 14, 15, saturated);
    flags |= saturated ? 16 : 0;
    value = requantize(value, 7 - shift, 8, saturated);
    flags |= saturated ? 32 : 0;
    return int'(value);
  endfunction

  // cases and expected data
  function automatic string case_name(int index);
    case (index)
      CASE_NOISE: return "noise";
      CASE_ALTERNATING: return "alternating";
      CASE_FULLSCALE: return "fullscale";
      CASE_ROUNDING: return "rounding";
      default: return "boundary";
    endcase
  endfunction

  function automatic int case_words(int index);
    case (index)
      CASE_NOISE: return 4096;
      CASE_ALTERNATING: return 2048;
      CASE_FULLSCALE: return 2048;
      CASE_ROUNDING: return 1024;
      default: return 3972;
    endcase
  endfunction

  function automatic bit case_has_set(int index, int lo, int shift);
    case (index)
      CASE_NOISE:
        return shift == 2 || (lo == 6 && shift == 3) || (lo == 13 && shift == 1)
            || (lo == 5 && shift == 7) || (lo == 10 && shift == 0);
      CASE_ALTERNATING:
        return (shift == 0 && (lo == 0 || lo == 4 || lo == 7 || lo == 8 || lo == 9 || lo == 12))
            || (lo == 8 && shift == 1);
      CASE_FULLSCALE:
        return (lo == 0 && shift == 0) || (lo == 0 && shift == 1) || (lo == 4 && shift == 0)
            || (lo == 8 && shift == 0) || (lo == 8 && shift == 3) || (lo == 2 && shift == 0);
      CASE_ROUNDING:
        return (lo == 0 && shift == 7) || (lo == 1 && shift == 7) || (lo == 15 && shift == 7)
            || (lo == 8 && shift == 5);
      default:
        return (lo == 0 && shift == 0) || (lo == 0 && shift == 7) || (lo == 1 && shift == 2) || (lo == 4 && shift == 2)
            || (lo == 8 && shift == 2);
    endcase
  endfunction

  logic [35:0] load_buffer [MAX_WORDS];
  logic [32:0] stim_words [MAX_WORDS];
  int stim_length = 0;
  int stim_loaded_case = -1;
  logic [15:0] expect_iq [MAX_SETS][MAX_LINES];
  int set_case [MAX_SETS];
  int set_lo [MAX_SETS];
  int set_shift [MAX_SETS];
  int set_flags [MAX_SETS];
  int set_lines [MAX_SETS];
  int set_count = 0;
  bit expect_event [MAX_SETS][MAX_LINES];
  int set_events [MAX_SETS];

  // lines_wanted below zero takes any number of lines
  function automatic int read_hex(string path, int lines_wanted, logic [35:0] line_limit);
    int handle;
    int lines;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    $fclose(handle);
    for (int line = 0; line < MAX_WORDS; line++) load_buffer[line] = '1;
    $readmemh(path, load_buffer);
    lines = 0;
    while (lines < MAX_WORDS && load_buffer[lines] != '1) begin
      if (load_buffer[lines] > line_limit) begin
        fail($sformatf("%s line %0d out of range", path, lines + 1));
        return -1;
      end
      lines++;
    end
    if (lines != lines_wanted && (lines_wanted >= 0 || lines == 0)) begin
      fail($sformatf("%s has %0d lines, expected %0d", path, lines, lines_wanted));
      return -1;
    end
    return lines;
  endfunction

  function automatic int find_set(int index, int lo, int shift);
    for (int set = 0; set < set_count; set++)
      if (set_case[set] == index && set_lo[set] == lo && set_shift[set] == shift) return set;
    return -1;
  endfunction

  function automatic void load_case(int index);
    string base;
    int lines;
    int lo;
    int shift;
    base = $sformatf("tests/cases/%s", case_name(index));
    if (stim_loaded_case != index) begin
      lines = read_hex({base, "_adc.hex"}, case_words(index), 36'h1_ffff_ffff);
      if (lines < 0) finish_run();
      for (int word = 0; word < MAX_WORDS; word++) stim_words[word] = (word < lines) ? load_buffer[word][32:0] : '0;
      stim_length = lines;
      stim_loaded_case = index;
    end
    for (int entry = 0; entry < 128; entry++) begin
      lo = entry / 8;
      shift = entry % 8;
      if (!case_has_set(index, lo, shift) || find_set(index, lo, shift) >= 0) continue;
      if (set_count >= MAX_SETS) begin
        fail("too many expected sets");
        finish_run();
      end
      lines = read_hex($sformatf("%s_k%0d_s%0d.hex", base, lo, shift), case_words(index) / 4, 36'hffff);
      if (lines < 0) finish_run();
      for (int line = 0; line < MAX_LINES; line++) expect_iq[set_count][line] = (line < lines) ? load_buffer[line][15:0] : '0;
      set_lines[set_count] = lines;
      lines = read_hex($sformatf("%s_k%0d_s%0d_flags.hex", base, lo, shift), 1, 36'h3f);
      if (lines < 0) finish_run();
      set_flags[set_count] = int'(load_buffer[0]);
      lines = read_hex($sformatf("%s_k%0d_s%0d_count.hex", base, lo, shift), -1, 36'hffff);
      if (lines < 0) finish_run();
      set_events[set_count] = int'(load_buffer[0]);
      if (lines != set_events[set_count] + 1) begin
        fail($sformatf("%s_k%0d_s%0d_count.hex lists %0d samples for a count of %0d", base, lo, shift, lines - 1,
                       set_events[set_count]));
        finish_run();
      end
      if ((set_events[set_count] != 0) != ((set_flags[set_count] & 32) != 0)) begin
        fail($sformatf("%s k=%0d s=%0d: count %0d with flags %02h", base, lo, shift, set_events[set_count],
                       set_flags[set_count]));
        finish_run();
      end
      for (int line = 0; line < MAX_LINES; line++) expect_event[set_count][line] = 1'b0;
      for (int line = 1; line < lines; line++) begin
        if (load_buffer[line] >= 36'(set_lines[set_count])
            || (line > 1 && load_buffer[line] <= load_buffer[line - 1])) begin
          fail($sformatf("%s_k%0d_s%0d_count.hex line %0d out of order", base, lo, shift, line + 1));
          finish_run();
        end
        expect_event[set_count][int'(load_buffer[line])] = 1'b1;
      end
      set_case[set_count] = index;
      set_lo[set_count] = lo;
      set_shift[set_count] = shift;
      set_count++;
    end
  endfunction

  // stimulus of the current reset epoch
  int stim_kind = STIM_ZERO;
  int stim_case = CASE_NOISE;
  int stim_level = 0;
  int stim_from_word = NEVER;
  int mark_percent = 0;
  bit forced_mark [MAX_WORDS];

  function automatic int word_at(int edge_number);
    return edge_number - release_edge - 1;
  endfunction

  function automatic int word_now();
    return word_at(edge_count);
  endfunction

  function automatic bit mark_at(int word);
    if (word < 0) return 1'b0;
    return mark_history[word % MARK_HISTORY];
  endfunction

  // register model
  logic [31:0] model_scratch = '0;
  logic [31:0] model_config [BANDS];
  int sticky_must [BANDS];
  int sticky_may [BANDS];
  int last_clear_word [BANDS][6];
  band_record_t current_record [BANDS];
  band_record_t pending_record [BANDS][4];
  int pending_count [BANDS];
  bit have_header = 1'b0;
  logic [31:0] header_word = '0;
  reply_t reply_queue [$];
  int packet_count = 0;
  int reply_words_expected = 0;
  int reply_words_taken = 0;
  int last_packet_edge = 0;
  int last_cmd_stall_edge = -NEVER;
  int cmd_stalls = 0;
  int words_pushed = 0;
  int words_loaded = 0;
  int test_expect_reads = 0;
  logic [31:0] test_expect_value = '0;
  logic [31:0] test_expect_mask = '0;

  // saturation counts, each a range that is exact wherever every event is known
  int count_low [BANDS];
  int count_high [BANDS];
  int event_edge [BANDS];
  int event_must [BANDS];
  int event_may [BANDS];
  int clear_edge [BANDS];
  bit count_read_since_clear [BANDS];
  int events_since_read [BANDS];
  int count_read_edge [BANDS];
  int count_event_edge [BANDS];

  // coverage kept by the model and the checker
  int start_phase_seen [BANDS][4];
  int checked_outputs_by_lo [16];
  int marks_delivered [BANDS][4];
  int marks_suppressed = 0;
  int marks_without_valid = 0;
  int flags_confirmed = 0;
  int timed_replies = 0;
  int ready_returns = 0;
  int words_in_reset = 0;
  int error_codes_seen [5];
  int counts_exact = 0;
  int counts_exact_nonzero = 0;
  int clears_with_event = 0;
  int events_lost_to_clear = 0;
  int reads_at_event_edge = 0;
  int reset_loads_checked = 0;

  function automatic band_record_t stopped_record();
    band_record_t record;
    record = '0;
    record.live_word = NEVER;
    record.set = -1;
    return record;
  endfunction

  function automatic void promote(int band, int word);
    while (pending_count[band] > 0 && pending_record[band][0].switch_word <= word) begin
      current_record[band] = pending_record[band][0];
      for (int slot = 0; slot < 3; slot++) pending_record[band][slot] = pending_record[band][slot + 1];
      pending_count[band]--;
    end
  endfunction

  function automatic bit band_live(int band, int word);
    promote(band, word);
    return current_record[band].enable != 0 && word >= current_record[band].live_word;
  endfunction

  function automatic int possible_flags(int band, int word);
    band_record_t record;
    int flags;
    record = current_record[band];
    if (record.enable == 0) return 0;
    case (record.stim)
      STIM_FILE: return (word < stim_length) ? set_flags[record.set] : 0;
      STIM_CONST: begin
        if (record.lo != 0) return 6'h3f;
        void'(level_chain(record.level, record.shift, flags));
        return flags;
      end
      STIM_RANDOM: return 6'h3f;
      // -128 on odd samples is a level of -64 with a tone at Fs/2, which saturates no stage at k = 0 and s = 0
      STIM_ODD: return (record.lo == 0 && record.shift == 0) ? 0 : 6'h3f;
      default: return 0;
    endcase
  endfunction

  // a constant level of -128 meets C = -256 or S = 256 in some word phase
  function automatic int mixer_saturating_phases(int lo, int level);
    int phases;
    int index;
    phases = 0;
    if (level != -128) return 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int position = 0; position < 4; position++) begin
        index = (lo * (4 * phase + position)) % 16;
        if (index == 4 || index == 8) phases |= 1 << phase;
      end
    end
    return phases;
  endfunction

  // flags that a constant level keeps setting, so a read shows them after any clear
  function automatic int continuous_flags(int band, int word);
    band_record_t record;
    int flags;
    int result;
    record = current_record[band];
    result = 0;
    if (record.enable == 0 || record.stim != STIM_CONST) return 0;
    if (mixer_saturating_phases(record.lo, record.level) == 4'hf && word >= record.start + 8
        && word - last_clear_word[band][0] >= 1)
      result |= 1;
    if (record.lo == 0) begin
      void'(level_chain(record.level, record.shift, flags));
      if ((flags & 32) != 0 && word >= record.live_word + 8 && word - last_clear_word[band][5] >= 8)
        result |= 32;
    end
    return result;
  endfunction

  function automatic void count_reset();
    for (int band = 0; band < BANDS; band++) begin
      count_low[band] = 0;
      count_high[band] = 0;
      event_edge[band] = -NEVER;
      clear_edge[band] = -NEVER;
      count_read_since_clear[band] = 1'b0;
      events_since_read[band] = 0;
      count_read_edge[band] = -NEVER;
      count_event_edge[band] = -NEVER;
    end
  endfunction

  // a sample on the port after edge x is counted at edge x + 2, the edge that also sets sat_out
  function automatic void schedule_event(int band, int sample);
    band_record_t record;
    int flags;
    record = current_record[band];
    event_edge[band] = edge_count + 2;
    event_must[band] = 0;
    event_may[band] = 0;
    case (record.stim)
      STIM_FILE: begin
        if (record.set >= 0 && sample < set_lines[record.set]) event_must[band] = expect_event[record.set][sample];
        event_may[band] = event_must[band];
      end
      STIM_CONST: begin
        if (record.lo == 0) begin
          void'(level_chain(record.level, record.shift, flags));
          event_must[band] = (flags & 32) != 0 ? 1 : 0;
          event_may[band] = event_must[band];
        end else begin
          event_may[band] = 1;
        end
      end
      STIM_RANDOM: event_may[band] = 1;
      STIM_ODD: event_may[band] = (record.lo == 0 && record.shift == 0) ? 0 : 1;
      default: event_may[band] = 0;
    endcase
  endfunction

  // counts at this edge, before the command words that it accepts are processed
  function automatic void count_edge();
    int must;
    int may;
    for (int band = 0; band < BANDS; band++) begin
      must = (event_edge[band] == edge_count) ? event_must[band] : 0;
      may = (event_edge[band] == edge_count) ? event_may[band] : 0;
      if (must != 0) count_event_edge[band] = edge_count;
      if (clear_edge[band] == edge_count) begin
        if (count_read_since_clear[band] && edge_count - count_read_edge[band] <= 3)
          events_lost_to_clear += events_since_read[band];
        if (must != 0) clears_with_event++;
        count_low[band] = must;
        count_high[band] = may;
        count_read_since_clear[band] = 1'b0;
      end else begin
        count_low[band] = (count_low[band] + must > COUNT_LIMIT) ? COUNT_LIMIT : count_low[band] + must;
        count_high[band] = (count_high[band] + may > COUNT_LIMIT) ? COUNT_LIMIT : count_high[band] + may;
      end
      events_since_read[band] += must;
    end
  endfunction

  function automatic void model_reset();
    model_scratch = '0;
    for (int band = 0; band < BANDS; band++) begin
      model_config[band] = '0;
      sticky_must[band] = 0;
      sticky_may[band] = 0;
      for (int bit_index = 0; bit_index < 6; bit_index++) last_clear_word[band][bit_index] = -NEVER;
      current_record[band] = stopped_record();
      pending_count[band] = 0;
    end
    have_header = 1'b0;
    reply_queue.delete();
    words_loaded = words_pushed;
    test_expect_reads = 0;
    count_reset();
  endfunction

  function automatic bit mapped(logic [7:0] address);
    return address == ADDR_ID || address == ADDR_SCRATCH || (address >= 8'h10 && address <= 8'h15)
           || is_count(address);
  endfunction

  function automatic bit is_count(logic [7:0] address);
    return address >= ADDR_E1_SAT_COUNT && address < ADDR_E1_SAT_COUNT + BANDS;
  endfunction

  function automatic void push_reply(logic [31:0] value, logic [31:0] mask, int flags_band, int must, int may,
                                     int due, bit with_test, int count_band = -1);
    reply_t reply;
    reply.value = value;
    reply.mask = mask;
    reply.test_value = with_test ? test_expect_value : '0;
    reply.test_mask = with_test ? test_expect_mask : '0;
    reply.flags_band = flags_band;
    reply.must = must;
    reply.may = may;
    reply.due = due;
    reply.serial = words_pushed;
    reply.timed = 0;
    reply.packet = packet_count;
    reply.count_band = count_band;
    reply.count_low = (count_band >= 0) ? count_low[count_band] : 0;
    reply.count_high = (count_band >= 0) ? count_high[count_band] : 0;
    reply_queue.push_back(reply);
    words_pushed++;
    reply_words_expected++;
  endfunction

  function automatic bit take_test_expectation();
    if (test_expect_reads == 0) return 1'b0;
    test_expect_reads--;
    return 1'b1;
  endfunction

  function automatic void start_band(int band, logic [31:0] data, int word);
    band_record_t record;
    record = stopped_record();
    record.enable = data[0] ? 1 : 0;
    record.lo = int'(data[7:4]);
    record.shift = int'(data[10:8]);
    record.start = word;
    record.switch_word = word + 3;
    record.live_word = word + REFILL;
    while (record.live_word % 4 != 1) record.live_word++;
    if (record.enable == 0) record.live_word = NEVER;
    record.stim = stim_kind;
    record.level = stim_level;
    if (record.enable != 0 && stim_kind == STIM_FILE) begin
      record.set = find_set(stim_case, record.lo, record.shift);
      if (record.set < 0)
        fail($sformatf("bench: no expected data for %s k=%0d s=%0d", case_name(stim_case), record.lo, record.shift));
    end
    if (record.enable != 0) start_phase_seen[band][word % 4]++;
    if (pending_count[band] >= 4) fail("bench: too many configuration writes in flight");
    else begin
      pending_record[band][pending_count[band]] = record;
      pending_count[band]++;
    end
  endfunction

  function automatic void process_packet(logic [31:0] header, logic [31:0] data, int edge_number);
    int opcode;
    bit length;
    logic [7:0] tag;
    logic [7:0] address;
    int error;
    int band;
    int word;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] mask;
    int must;
    int may;
    opcode = int'(header[31:28]);
    length = header[27];
    tag = header[23:16];
    address = header[7:0];
    word = word_at(edge_number);
    packet_count++;
    last_packet_edge = edge_number;
    if (opcode != OP_WRITE && opcode != OP_READ) error = ERR_OPCODE;
    else if ((opcode == OP_WRITE) != length) error = ERR_LENGTH;
    else if (!mapped(address)) error = ERR_ADDRESS;
    else if (opcode == OP_WRITE && (address == ADDR_ID || is_count(address))) error = ERR_READ_ONLY;
    else error = 0;
    error_codes_seen[error]++;
    status = {header[31:28], (error == 0 && opcode == OP_READ) ? 1'b1 : 1'b0, 3'b000, tag, 8'(error), address};
    band = (int'(address) - 16) / 2;
    push_reply(status, '1, -1, 0, 0, edge_number + 2, 1'b0);
    if (error == 0 && opcode == OP_READ && is_count(address)) begin
      band = int'(address - ADDR_E1_SAT_COUNT);
      if (count_event_edge[band] == edge_number) reads_at_event_edge++;
      if (count_low[band] == count_high[band]) begin
        counts_exact++;
        if (count_low[band] != 0) counts_exact_nonzero++;
      end
      count_read_since_clear[band] = 1'b1;
      events_since_read[band] = 0;
      count_read_edge[band] = edge_number;
      push_reply(32'(count_low[band]), 32'hffff_0000, -1, 0, 0, edge_number + 3, take_test_expectation(), band);
    end else if (error == 0 && opcode == OP_READ) begin
      mask = '1;
      must = 0;
      may = 0;
      if (address == ADDR_ID) value = ID_VALUE;
      else if (address == ADDR_SCRATCH) value = model_scratch;
      else if (address[0] == 1'b0) value = model_config[band];
      else begin
        value = band_live(band, word) ? LIVE_BIT : '0;
        mask = ~FLAG_MASK;
        must = sticky_must[band] | continuous_flags(band, word);
        may = sticky_may[band] | possible_flags(band, word) | must;
      end
      push_reply(value, mask, (address >= 8'h10 && address[0]) ? band : -1, must, may, edge_number + 3,
                 take_test_expectation());
    end
    if (error == 0 && opcode == OP_WRITE) begin
      if (address == ADDR_SCRATCH) model_scratch = data;
      else if (address[0] == 1'b0) begin
        model_config[band] = data & CONFIG_MASK;
        start_band(band, data, word);
      end else begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          if (data[bit_index]) begin
            sticky_must[band] &= ~(1 << bit_index);
            sticky_may[band] &= ~(1 << bit_index);
            last_clear_word[band][bit_index] = word;
          end
        end
        if (data[5]) clear_edge[band] = edge_number + 1;
      end
    end
  endfunction

  function automatic void command_word(logic [31:0] word, int edge_number);
    if (!have_header) begin
      header_word = word;
      if (word[27]) have_header = 1'b1;
      else process_packet(word, '0, edge_number);
    end else begin
      have_header = 1'b0;
      process_packet(header_word, word, edge_number);
    end
  endfunction

  function automatic void reply_transfer(logic [31:0] data);
    reply_t reply;
    int flags;
    if (reply_queue.size() == 0) begin
      fail($sformatf("reply word %08h with no reply outstanding", data));
      return;
    end
    reply = reply_queue.pop_front();
    reply_words_taken++;
    if ((data & reply.mask) != (reply.value & reply.mask))
      fail($sformatf("reply word of packet %0d: got %08h, expected %08h (mask %08h)", reply.packet, data,
                     reply.value, reply.mask));
    if ((data & reply.test_mask) != (reply.test_value & reply.test_mask))
      fail($sformatf("reply word of packet %0d: got %08h, test expects %08h (mask %08h)", reply.packet, data,
                     reply.test_value, reply.test_mask));
    if (reply.count_band >= 0 && (int'(data[15:0]) < reply.count_low || int'(data[15:0]) > reply.count_high))
      fail($sformatf("band %0d saturation count %0d, expected %0d to %0d", reply.count_band, data[15:0],
                     reply.count_low, reply.count_high));
    if (reply.flags_band >= 0) begin
      flags = int'(data & FLAG_MASK);
      if ((flags & ~reply.may) != 0 || (flags & reply.must) != reply.must)
        fail($sformatf("band %0d flags %02h, expected at least %02h and at most %02h", reply.flags_band, flags,
                       reply.must, reply.may));
      else flags_confirmed |= reply.must;
    end
  endfunction

  // edge monitor: handshakes, reset and marks as the dut samples them
  bit cmd_taken = 1'b0;
  bit rsp_taken = 1'b0;
  bit rsp_shown = 1'b0;
  logic [31:0] rsp_shown_data = '0;
  bit ready_at_edge = 1'b0;

  // the sample that each band loads at edge F + 2 of a reset, if that is one of its valid edges
  bit reset_load_due [BANDS];
  bit reset_load_known [BANDS];
  logic [15:0] reset_load_value [BANDS];

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (edge_count > watchdog_edges) begin
      fail("watchdog: run took too many clocks");
      finish_run();
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge = edge_count;
        quiet_from = edge_count + 2;
        quiet_until = NEVER;
        reset_effect_due = 1'b1;
        have_header = 1'b0;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
      quiet_until = edge_count + 1;
      first_accept_edge = -1;
      for (int slot = 0; slot < MARK_HISTORY; slot++) mark_history[slot] = 1'b0;
    end

    rsp_taken = rsp_valid && rsp_ready;
    ready_at_edge = rsp_ready;
    if (rsp_taken && modeling) reply_transfer(rsp_data);
    if (reset_effect_due && edge_count == reset_edge + 2) begin
      reset_effect_due = 1'b0;
      for (int band = 0; band < BANDS; band++) begin
        reset_load_due[band] = band_live(band, word_now()) && word_now() % 4 == 1;
        reset_load_known[band] = expected_sample(band, word_now(), reset_load_value[band]);
      end
      model_reset();
      if (arm_at_reset) begin
        arm_at_reset = 1'b0;
        checking = 1'b1;
        modeling = 1'b1;
      end
    end

    count_edge();
    cmd_taken = cmd_valid && cmd_ready;
    if (cmd_taken && modeling && !in_reset && !reset_effect_due) command_word(cmd_data, edge_count);
    if (cmd_taken && modeling && (in_reset || reset_effect_due)) words_in_reset++;
    if (cmd_taken && first_accept_edge < 0 && !in_reset) first_accept_edge = edge_count;
    if (cmd_valid && !cmd_ready && !in_reset && edge_count > release_edge + 2) begin
      last_cmd_stall_edge = edge_count;
      cmd_stalls++;
    end

    if (!in_reset && edge_count > release_edge) mark_history[word_now() % MARK_HISTORY] = adc_mark;
  end

  // output checks, once the outputs of the last edge have settled
  bit hold_armed [BANDS];
  logic [7:0] last_i [BANDS];
  logic [7:0] last_q [BANDS];
  int valid_count [BANDS];
  int count_from = NEVER;
  int count_to = NEVER;
  int mark_words [$];
  int mark_next [BANDS];
  int latency_low = NEVER;
  int latency_high = -NEVER;
  bit collect_marks = 1'b0;

  // cmd_ready after a reply frees its place
  bit ready_shown = 1'b1;
  int ready_due = -NEVER;

  function automatic void check_ready_return();
    bit loaded;
    bit last_word;
    if (edge_count == ready_due) begin
      if (cmd_ready !== 1'b1)
        fail($sformatf("cmd_ready low after edge t + 1, with the last word of a reply loaded at edge t = %0d",
                       ready_due - 1));
      else ready_returns++;
    end
    loaded = rsp_valid && (!rsp_shown || rsp_ready);
    last_word = reply_queue.size() == 1
                || (reply_queue.size() > 1 && reply_queue[1].packet != reply_queue[0].packet);
    if (!ready_shown && loaded && last_word) ready_due = edge_count + 1;
    ready_shown = cmd_ready;
  endfunction

  function automatic void check_reply_port();
    if (!rsp_valid && rsp_data != '0) fail($sformatf("rsp_data %08h while rsp_valid is low", rsp_data));
    if (rsp_valid && reply_queue.size() == 0) fail("rsp_valid with no reply outstanding");
    if (rsp_shown && !rsp_taken && (!rsp_valid || rsp_data != rsp_shown_data))
      fail($sformatf("reply word %08h withdrawn or changed to %08h without a transfer", rsp_shown_data, rsp_data));

    // a reply word is loaded at its edge (a + 2 for a status word, a + 3 for a value word) when every word ahead
    // of it was loaded by the edge before and rsp_ready is high at its edge, and never earlier
    if (rsp_valid && (!rsp_shown || rsp_taken) && reply_queue.size() > 0) begin
      if (reply_queue[0].serial != words_loaded)
        fail($sformatf("bench: reply word %0d loaded, expected word %0d", reply_queue[0].serial, words_loaded));
      if (edge_count < reply_queue[0].due)
        fail($sformatf("reply word of packet %0d loaded at edge %0d, before its edge %0d", reply_queue[0].packet,
                       edge_count, reply_queue[0].due));
      words_loaded = reply_queue[0].serial + 1;
    end
    foreach (reply_queue[index]) begin
      if (edge_count == reply_queue[index].due - 1)
        reply_queue[index].timed = (words_loaded == reply_queue[index].serial) ? 1 : 0;
      if (edge_count == reply_queue[index].due && reply_queue[index].timed != 0 && ready_at_edge) begin
        if (words_loaded <= reply_queue[index].serial)
          fail($sformatf("reply word of packet %0d not loaded at edge %0d, with every word ahead of it loaded",
                         reply_queue[index].packet, edge_count));
        else timed_replies++;
      end
    end
    rsp_shown = rsp_valid;
    rsp_shown_data = rsp_data;
  endfunction

  // the sample due on a valid edge of a live band, where the bench knows it
  function automatic bit expected_sample(int band, int word, output logic [15:0] want);
    band_record_t record;
    int sample;
    int flags;
    promote(band, word);
    record = current_record[band];
    sample = (word - FIRST_OUTPUT_EDGE) / 4;
    want = '0;
    case (record.stim)
      STIM_FILE: begin
        if (record.set >= 0 && sample < set_lines[record.set]) want = expect_iq[record.set][sample];
        return 1'b1;
      end
      STIM_CONST: begin
        if (record.lo != 0) return 1'b0;
        want = {8'(level_chain(record.level, record.shift, flags)), 8'h00};
        return 1'b1;
      end
      STIM_RANDOM: return 1'b0;
      STIM_ODD: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // in reset the port registers hold, except at edge F + 2 on a valid edge of a live band, which loads its sample
  // while valid is driven low
  function automatic void check_reset_hold(int band);
    bit changed;
    changed = band_i[band] !== last_i[band] || band_q[band] !== last_q[band];
    if (hold_armed[band] && edge_count == reset_edge + 2 && reset_load_due[band]) begin
      if (reset_load_known[band] && {band_i[band], band_q[band]} !== reset_load_value[band])
        fail($sformatf("band %0d at edge F + 2 of a reset: got I %02h Q %02h, expected I %02h Q %02h", band,
                       band_i[band], band_q[band], reset_load_value[band][15:8], reset_load_value[band][7:0]));
      else if (reset_load_known[band] && changed) reset_loads_checked++;
    end else if (hold_armed[band] && changed) begin
      fail($sformatf("band %0d output changed at edge F + %0d of a reset", band, edge_count - reset_edge));
    end
    hold_armed[band] = 1'b1;
    last_i[band] = band_i[band];
    last_q[band] = band_q[band];
  endfunction

  function automatic void check_band(int band, int word);
    band_record_t record;
    bit live;
    bit want_valid;
    bit want_mark;
    bit data_known;
    logic [15:0] want;
    int sample;
    live = band_live(band, word);
    record = current_record[band];
    want_valid = live && (word % 4 == 1);
    want_mark = live && mark_at(word - LATENCY);
    if (band_valid[band] !== want_valid)
      fail($sformatf("band %0d valid %0b at word %0d, expected %0b", band, band_valid[band], word, want_valid));
    if (band_mark[band] !== want_mark)
      fail($sformatf("band %0d mark %0b at word %0d, expected %0b", band, band_mark[band], word, want_mark));
    if (mark_at(word - LATENCY) && !live) marks_suppressed++;
    if (want_mark && band_mark[band]) begin
      marks_delivered[band][word % 4]++;
      if (!want_valid) marks_without_valid++;
    end
    if (want_valid) schedule_event(band, (word - FIRST_OUTPUT_EDGE) / 4);
    if (want_valid && band_valid[band]) begin
      sample = (word - FIRST_OUTPUT_EDGE) / 4;
      data_known = expected_sample(band, word, want);
      if (record.stim == STIM_FILE) checked_outputs_by_lo[record.lo]++;
      if (data_known && {band_i[band], band_q[band]} !== want)
        fail($sformatf("band %0d sample %0d (k=%0d s=%0d): got I %02h Q %02h, expected I %02h Q %02h", band, sample,
                       record.lo, record.shift, band_i[band], band_q[band], want[15:8], want[7:0]));
    end
    if (!band_valid[band] && hold_armed[band] && (band_i[band] !== last_i[band] || band_q[band] !== last_q[band]))
      fail($sformatf("band %0d output changed at word %0d without valid", band, word));
    hold_armed[band] = 1'b1;
    last_i[band] = band_i[band];
    last_q[band] = band_q[band];

    // flag model
    sticky_may[band] |= possible_flags(band, word);
    if (record.enable != 0 && record.stim == STIM_FILE && record.start <= EARLY_START_WORD
        && word >= stim_length && record.must_done == 0) begin
      sticky_must[band] |= set_flags[record.set];
      current_record[band].must_done = 1;
    end

    // throughput and latency
    if (word >= count_from && word < count_to && band_valid[band]) valid_count[band]++;
    if (collect_marks && band_mark[band]) begin
      if (mark_next[band] >= mark_words.size()) fail($sformatf("band %0d mark with no converter mark", band));
      else begin
        latency_low = (word - mark_words[mark_next[band]] < latency_low) ? word - mark_words[mark_next[band]]
                                                                         : latency_low;
        latency_high = (word - mark_words[mark_next[band]] > latency_high) ? word - mark_words[mark_next[band]]
                                                                           : latency_high;
        mark_next[band]++;
      end
    end
  endfunction

  function automatic void check_outputs();
    int word;
    if (edge_count >= quiet_from && edge_count <= quiet_until) begin
      if (cmd_ready !== 1'b0) fail("cmd_ready high in reset");
      if (rsp_valid !== 1'b0) fail("rsp_valid high in reset");
      if (rsp_data !== '0) fail("rsp_data not zero in reset");
      for (int band = 0; band < BANDS; band++) begin
        if (band_valid[band] !== 1'b0) fail($sformatf("band %0d valid high in reset", band));
        if (band_mark[band] !== 1'b0) fail($sformatf("band %0d mark high in reset", band));
        check_reset_hold(band);
      end
      rsp_shown = 1'b0;
      ready_shown = 1'b1;
      ready_due = -NEVER;
      return;
    end
    word = word_now();

    // the bands run on at edges F and F + 1, and the replies in flight are discarded
    if (in_reset || reset_effect_due) begin
      rsp_shown = 1'b0;
      ready_shown = 1'b1;
      ready_due = -NEVER;
      for (int band = 0; band < BANDS; band++) check_band(band, word);
      return;
    end
    if (word == 1 && cmd_ready !== 1'b1) fail("cmd_ready not high after edge E + 2");
    if (collect_marks && mark_at(word)) mark_words.push_back(word);
    check_ready_return();
    check_reply_port();
    for (int band = 0; band < BANDS; band++) check_band(band, word);
  endfunction

  // command driver
  command_t command_queue [$];
  bit presenting = 1'b0;
  int gap_left = -1;
  int cmd_hold_in_reset = 2;
  bit flushed_in_reset = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  event tick;

  function automatic void drive_command();
    int edges_low;
    if (random_inputs) begin
      cmd_valid = random_below(2) == 1;
      cmd_data = random32();
      presenting = 1'b0;
      return;
    end
    if (presenting && cmd_taken) begin
      presenting = 1'b0;
      void'(command_queue.pop_front());
      gap_left = -1;
    end
    if (!rst_n || in_reset) begin
      edges_low = in_reset ? edge_count - reset_edge + 1 : 0;
      if (!flushed_in_reset && (!presenting || edges_low >= cmd_hold_in_reset)) begin
        presenting = 1'b0;
        command_queue.delete();
        gap_left = -1;
        flushed_in_reset = 1'b1;
      end
    end else begin
      flushed_in_reset = 1'b0;
    end
    if (!presenting && command_queue.size() > 0 && (rst_n || !flushed_in_reset)) begin
      if (gap_left < 0) gap_left = command_queue[0].gap;
      if (gap_left == 0) presenting = 1'b1;
      else gap_left--;
    end
    cmd_valid = presenting;
    cmd_data = presenting ? command_queue[0].word : random32();
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_LOW: rsp_ready = 1'b0;
      READY_RANDOM: rsp_ready = random_below(100) < ready_percent;
      READY_TOGGLE: rsp_ready = ~rsp_ready;
      default: rsp_ready = 1'b1;
    endcase
    if (random_inputs) rsp_ready = random_below(2) == 1;
  endfunction

  function automatic void drive_converter();
    int word;
    logic [32:0] value;
    word = (in_reset || !rst_n) ? -1 : edge_count - release_edge;
    value = '0;
    case (stim_kind)
      STIM_FILE: value = (word >= 0 && word < stim_length) ? stim_words[word] : '0;
      STIM_CONST: value = {1'b0, {4{8'(stim_level)}}};
      STIM_RANDOM: value = {1'b0, random32()};
      STIM_ODD: value = (word >= stim_from_word) ? {1'b0, 8'(stim_level), 8'h00, 8'(stim_level), 8'h00} : '0;
      default: value = '0;
    endcase
    if (stim_kind != STIM_FILE) begin
      value[32] = mark_percent > 0 && random_below(100) < mark_percent;
      if (word >= 0 && word < MAX_WORDS && forced_mark[word]) value[32] = 1'b1;
    end
    if (random_inputs) begin
      // scan_en stays low, since the interface holds it low in functional mode and a netlist would shift
      value = {random_below(2) == 1, random32()};
      scan_in = 8'(random32());
    end
    adc_data = value[31:0];
    adc_mark = value[32];
  endfunction

  always @(negedge clk) begin
    if (failures >= MAX_FAILURES) finish_run();
    if (checking) check_outputs();
    drive_command();
    drive_ready();
    drive_converter();
    -> tick;
  end


  // test tasks
  int next_tag = 1;

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_word(int word);
    while (word_now() < word) @(tick);
  endtask

  function automatic logic [31:0] header(int opcode, bit length, logic [7:0] address, int ignored = 0);
    logic [31:0] word;
    word = {4'(opcode), length, 3'(ignored), 8'(next_tag), 8'(ignored >> 3), address};
    next_tag = (next_tag + 37) % 256;
    return word;
  endfunction

  function automatic void send(logic [31:0] word, int gap = 0);
    command_t command;
    command.word = word;
    command.gap = gap;
    command_queue.push_back(command);
  endfunction

  function automatic void send_write(logic [7:0] address, logic [31:0] data, int gap = 0);
    send(header(OP_WRITE, 1'b1, address), gap);
    send(data);
  endfunction

  function automatic void send_read(logic [7:0] address, int gap = 0);
    send(header(OP_READ, 1'b0, address), gap);
  endfunction

  function automatic void expect_next_read(logic [31:0] value, logic [31:0] mask = '1, int reads = 1);
    test_expect_reads = reads;
    test_expect_value = value;
    test_expect_mask = mask;
  endfunction

  function automatic logic [7:0] config_address(int band);
    return 8'(16 + 2 * band);
  endfunction

  function automatic logic [7:0] status_address(int band);
    return 8'(17 + 2 * band);
  endfunction

  function automatic logic [7:0] count_address(int band);
    return 8'(ADDR_E1_SAT_COUNT + band);
  endfunction

  task automatic read_all_counts();
    for (int band = 0; band < BANDS; band++) read_reg(count_address(band));
  endtask

  function automatic logic [31:0] config_value(int lo, int shift, bit enable = 1'b1);
    return {21'b0, 3'(shift), 4'(lo), 3'b000, enable};
  endfunction

  function automatic int last_live_word(int band);
    if (pending_count[band] > 0) return pending_record[band][pending_count[band] - 1].live_word;
    return current_record[band].live_word;
  endfunction

  task automatic wait_idle(int limit = 2000);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || presenting || have_header || reply_queue.size() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("command path not idle after %0d clocks (%0d replies outstanding)", limit,
                       reply_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    send_write(address, data);
    wait_idle();
  endtask

  task automatic read_reg(logic [7:0] address);
    send_read(address);
    wait_idle();
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] value, logic [31:0] mask = '1);
    wait_idle();
    expect_next_read(value, mask);
    send_read(address);
    wait_idle();
  endtask

  // the data word of a write is accepted at the given word, with the path idle
  task automatic write_at_word(logic [7:0] address, logic [31:0] data, int word);
    wait_idle();
    if (word_now() > word - 3) begin
      fail($sformatf("bench: write planned for word %0d, now %0d", word, word_now()));
      return;
    end
    wait_word(word - 3);
    send_write(address, data);
    wait_idle();
    if (word_at(last_packet_edge) != word)
      fail($sformatf("write accepted at word %0d, planned %0d with the path idle", word_at(last_packet_edge), word));
  endtask

  function automatic int next_in_phase(int phase, int earliest);
    int word;
    word = (word_now() + 4 > earliest) ? word_now() + 4 : earliest;
    while (word % 4 != phase) word++;
    return word;
  endfunction

  task automatic write_in_phase(logic [7:0] address, logic [31:0] data, int phase, int earliest = 0);
    wait_idle();
    write_at_word(address, data, next_in_phase(phase, earliest));
  endtask

  task automatic start_config(int band, int lo, int shift);
    wait_idle();
    write_reg(config_address(band), config_value(lo, shift));
  endtask

  task automatic wait_live(int band);
    int limit;
    limit = edge_count + 400;
    while (!band_live(band, word_now())) begin
      @(tick);
      if (edge_count > limit) begin
        fail($sformatf("bench: band %0d never became live", band));
        finish_run();
      end
    end
  endtask

  task automatic check_first_accept_at_e3();
    if (first_accept_edge != release_edge + 3)
      fail($sformatf("first command word after reset accepted at E + %0d, expected E + 3",
                     first_accept_edge - release_edge));
  endtask

  // rst_n low for exactly the given number of clocks from this falling clock edge
  task automatic pulse_reset(int cycles = 3, int hold = 2);
    cmd_hold_in_reset = hold;
    rst_n = 1'b0;
    repeat (cycles) @(tick);
    rst_n = 1'b1;
  endtask

  task automatic begin_epoch(int kind, int index = CASE_NOISE, int level = 0);
    stim_kind = kind;
    stim_case = index;
    stim_level = level;
    stim_from_word = NEVER;
    if (kind == STIM_FILE) load_case(index);
  endtask

  // every case starts at word 0, so passes are separated by a reset
  task automatic reset_into(int kind, int index = CASE_NOISE, int level = 0);
    wait_idle();
    @(tick);
    pulse_reset(3);
    begin_epoch(kind, index, level);
    wait_cycles(2);
  endtask

  task automatic read_all_status();
    for (int band = 0; band < BANDS; band++) read_reg(status_address(band));
  endtask

  // three bands started in the leading zeros, flags compared after the tail
  task automatic case_pass(int index, int lo0, int shift0, int lo1, int shift1, int lo2, int shift2);
    reset_into(STIM_FILE, index);
    start_config(0, lo0, shift0);
    start_config(1, lo1, shift1);
    start_config(2, lo2, shift2);
    for (int band = 0; band < BANDS; band++) read_reg(config_address(band));
    read_all_status();
    wait_word(case_words(index) + 4);
    for (int band = 0; band < BANDS; band++) begin
      if (current_record[band].start > EARLY_START_WORD) fail("bench: band started too late for a case pass");
      read_expect(status_address(band), LIVE_BIT | set_flags[current_record[band].set]);
    end
    for (int band = 0; band < BANDS; band++)
      read_expect(count_address(band), 32'(set_events[current_record[band].set]));
  endtask

  // runs
  task automatic run_workload();
    int start;
    int lowest;
    real rate;
    reset_into(STIM_FILE, CASE_NOISE);
    start_config(0, 3, 2);
    start_config(1, 6, 3);
    start_config(2, 13, 1);
    for (int band = 0; band < BANDS; band++) read_reg(config_address(band));
    read_all_status();

    // throughput window once every band is live
    start = 0;
    for (int band = 0; band < BANDS; band++) if (last_live_word(band) > start) start = last_live_word(band);
    while (start % 4 != 0) start++;
    count_from = start;
    count_to = start + 2048;
    wait_word(start);
    collect_marks = 1'b1;
    $display("FIGURE workload_window_start_ns %0d", int'($realtime));
    wait_word(count_to);
    $display("FIGURE workload_window_end_ns %0d", int'($realtime));
    wait_word(4096 + 4);
    collect_marks = 1'b0;
    for (int band = 0; band < BANDS; band++)
      read_expect(status_address(band), LIVE_BIT | set_flags[current_record[band].set]);

    lowest = valid_count[0];
    for (int band = 1; band < BANDS; band++) if (valid_count[band] < lowest) lowest = valid_count[band];
    rate = real'(lowest) / real'(count_to - count_from);
    $display("FIGURE outputs_per_band_per_cycle %.4f", rate);
    for (int band = 0; band < BANDS; band++)
      if (mark_next[band] == 0) fail($sformatf("band %0d delivered no mark", band));
    if (latency_high < latency_low) fail("no mark latency measured");
    else $display("FIGURE band_latency_spread_cycles %0d", latency_high - latency_low);
    $display("workload: %0d outputs on the slowest band over %0d clocks, mark latency %0d to %0d clocks", lowest,
             count_to - count_from, latency_low, latency_high);
    if (lowest * 4 != count_to - count_from) fail("fewer than one output per four clocks on some band");
  endtask

  task automatic run_lo_sweep();
    int lo_table [BANDS][6];
    int shift_table [BANDS][6];
    lo_table[0] = '{0, 3, 6, 9, 12, 15};
    lo_table[1] = '{1, 4, 7, 10, 13, 5};
    lo_table[2] = '{2, 5, 8, 11, 14, 10};
    shift_table[0] = '{2, 2, 2, 2, 2, 2};
    shift_table[1] = '{2, 2, 2, 2, 2, 7};
    shift_table[2] = '{2, 2, 2, 2, 2, 0};
    reset_into(STIM_FILE, CASE_NOISE);

    // six segments a band, each restart in a different phase of the valid period
    for (int segment = 0; segment < 6; segment++) begin
      for (int band = 0; band < BANDS; band++) begin
        write_in_phase(config_address(band), config_value(lo_table[band][segment], shift_table[band][segment]),
                       (segment + band) % 4, 40 + 592 * segment + 16 * band);
        read_reg(config_address(band));
        read_reg(status_address(band));
        read_reg(count_address(band));
      end
    end
    wait_word(4096 + 4);
    read_all_status();
    read_all_counts();

    for (int lo = 0; lo < 16; lo++)
      if (checked_outputs_by_lo[lo] < 64)
        fail($sformatf("LO multiple %0d checked on %0d outputs only", lo, checked_outputs_by_lo[lo]));
    for (int band = 0; band < BANDS; band++)
      for (int phase = 0; phase < 4; phase++)
        if (start_phase_seen[band][phase] == 0) fail($sformatf("band %0d never started in phase %0d", band, phase));
  endtask

  task automatic run_alternating();
    case_pass(CASE_ALTERNATING, 0, 0, 4, 0, 7, 0);
    case_pass(CASE_ALTERNATING, 8, 0, 9, 0, 12, 0);
    case_pass(CASE_ALTERNATING, 8, 1, 12, 0, 4, 0);
    for (int lo = 0; lo < 16; lo++)
      if ((lo == 0 || lo == 4 || lo == 7 || lo == 8 || lo == 9 || lo == 12) && checked_outputs_by_lo[lo] < 256)
        fail($sformatf("alternating k=%0d checked on %0d outputs only", lo, checked_outputs_by_lo[lo]));
  endtask

  task automatic run_saturation();
    int flags;

    // write one to clear, bit by bit, on a band that stays live
    case_pass(CASE_FULLSCALE, 0, 0, 0, 1, 4, 0);

    // a write to a count is refused and leaves it
    for (int band = 0; band < BANDS; band++) write_reg(count_address(band), 32'hffff_ffff);
    for (int band = 0; band < BANDS; band++) write_reg(count_address(band), 32'h0);
    for (int band = 0; band < BANDS; band++)
      read_expect(count_address(band), 32'(set_events[current_record[band].set]));

    // only a clear of sat_out clears the count
    flags = set_flags[current_record[1].set];
    write_reg(status_address(1), 32'h0);
    read_expect(status_address(1), LIVE_BIT | flags);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ((flags & (1 << bit_index)) == 0) continue;
      write_reg(status_address(1), 32'(1 << bit_index));
      flags &= ~(1 << bit_index);
      read_expect(status_address(1), LIVE_BIT | flags);
      read_expect(count_address(1), (bit_index < 5) ? 32'(set_events[current_record[1].set]) : 32'h0);
    end
    write_reg(status_address(0), 32'hffff_ffff);
    read_expect(status_address(0), LIVE_BIT);
    read_expect(config_address(0), config_value(0, 0));

    case_pass(CASE_FULLSCALE, 8, 0, 8, 3, 2, 0);
    case_pass(CASE_ROUNDING, 0, 7, 1, 7, 15, 7);
    case_pass(CASE_ROUNDING, 8, 5, 15, 7, 0, 7);

    // a level of -128 puts every stage at its lowest value, and at k = 8 it saturates the mixer on every clock
    reset_into(STIM_CONST, CASE_NOISE, -128);
    start_config(0, 8, 0);
    start_config(1, 0, 0);
    start_config(2, 0, 3);
    for (int band = 0; band < BANDS; band++) wait_live(band);
    wait_cycles(16);
    read_expect(status_address(0), LIVE_BIT | 32'h1, 32'h101);
    read_expect(status_address(1), LIVE_BIT);
    read_expect(status_address(2), LIVE_BIT | 32'h20);
    read_all_counts();

    // a clear while events continue leaves the flag set
    wait_idle();
    send_write(status_address(0), 32'h1);
    expect_next_read(LIVE_BIT | 32'h1, 32'h101);
    send_read(status_address(0));
    wait_idle();
    write_reg(status_address(2), 32'h20);
    wait_cycles(12);
    read_expect(status_address(2), LIVE_BIT | 32'h20);
    read_reg(count_address(2));

    // E6 counts every output sample: a read and a clear back to back, from each word phase
    for (int phase = 0; phase < 4; phase++) begin
      wait_idle();
      while (word_now() % 4 != phase) @(tick);
      send_read(count_address(2));
      send_write(status_address(2), 32'h20);
      send_read(count_address(2), 2 + phase);
      wait_idle();
      wait_cycles(9);
      read_reg(count_address(2));
    end
    $display("saturation: %0d exact count reads, %0d of them nonzero, %0d clears with an event at their edge",
             counts_exact, counts_exact_nonzero, clears_with_event);
    $display("saturation: %0d events lost between a read and its clear, %0d reads at the edge of an event",
             events_lost_to_clear, reads_at_event_edge);
    if (clears_with_event == 0) fail("no clear met an event at its edge");
    if (events_lost_to_clear == 0) fail("no event fell between a count read and its clear");
    if (reads_at_event_edge == 0) fail("no count read fell at the edge of an event");

    // a restart and a stop leave the count
    start_config(2, 0, 3);
    read_reg(count_address(2));
    wait_live(2);
    wait_cycles(16);
    read_reg(count_address(2));

    // stale contents of a stopped band never set a flag
    write_reg(config_address(0), config_value(8, 0, 1'b0));
    wait_cycles(8);
    write_reg(status_address(0), 32'h3f);
    read_expect(status_address(0), 32'h0);
    wait_cycles(64);
    read_expect(status_address(0), 32'h0);

    // refill over saturating stale contents never sets a flag
    start_config(0, 0, 0);
    for (int poll = 0; poll < 12; poll++) begin
      read_expect(status_address(0), 32'h0, FLAG_MASK);
      wait_cycles(8);
    end
    wait_live(0);
    wait_cycles(64);
    read_expect(status_address(0), LIVE_BIT);

    // a write of ones anywhere else leaves a band's flags alone
    for (int band = 0; band < BANDS; band++) write_reg(config_address(band), 32'h0);
    wait_cycles(8);
    read_all_counts();
    if (count_low[2] == 0 || count_low[2] != count_high[2]) fail("bench: E6 count not known after its stop");
    for (int band = 0; band < BANDS; band++) isolate_status(band);

    // the new LO mixes word a + 1: -128 on odd samples from that word on saturates only the old k = 8
    for (int band = 0; band < BANDS; band++) begin
      begin_epoch(STIM_ODD, CASE_NOISE, -128);
      start_config(band, 8, 0);
      wait_cycles(8);
      write_reg(status_address(band), 32'h3f);
      stim_from_word = next_in_phase(band, 0) + 1;
      write_at_word(config_address(band), config_value(0, 0), stim_from_word - 1);
      wait_cycles(64);
      read_expect(status_address(band), 32'h0, FLAG_MASK);
      write_reg(config_address(band), config_value(0, 0, 1'b0));
    end

    // every value on every sample position, the FIR's positive limit, noise at sigma 60, and
    // FIR sums at a rounding threshold, with k = 0 at s = 0 and at s = 7 once on every band
    case_pass(CASE_BOUNDARY, 0, 7, 1, 2, 0, 0);
    case_pass(CASE_BOUNDARY, 0, 0, 0, 7, 8, 2);
    case_pass(CASE_BOUNDARY, 4, 2, 0, 0, 0, 7);
    if (flags_confirmed != 6'h3f) fail($sformatf("saturation confirmed only for flags %02h", flags_confirmed));
    if (counts_exact_nonzero < 20) fail($sformatf("only %0d nonzero counts read exactly", counts_exact_nonzero));

    // every count carries into its top nibble at 0xEFF after 3,840 events; the stop at 0xFFFF, 65,535 events
    // deep, is proved by make formal instead, since this bench also runs on both netlists
    reset_into(STIM_CONST, CASE_NOISE, -128);
    for (int band = 0; band < BANDS; band++) start_config(band, 0, 3);
    wait_word(15600);
    read_all_counts();
    for (int band = 0; band < BANDS; band++)
      if (count_low[band] <= 16'h0f00 || count_low[band] != count_high[band])
        fail($sformatf("bench: band %0d count %0d to %0d, not exactly past 0xF00", band, count_low[band],
                       count_high[band]));

  endtask

  task automatic isolate_status(int band);
    begin_epoch(STIM_CONST, CASE_NOISE, -128);
    start_config(band, 8, 0);
    wait_cycles(16);
    write_reg(config_address(band), config_value(8, 0, 1'b0));
    begin_epoch(STIM_ZERO);
    read_expect(status_address(band), 32'h1, FLAG_MASK);
    write_reg(ADDR_SCRATCH, 32'hffff_ffff);
    write_reg(ADDR_ID, 32'hffff_ffff);
    write_reg(8'h02, 32'hffff_ffff);
    write_reg(config_address(band), 32'hffff_fffe);
    for (int other = 0; other < BANDS; other++) begin
      if (other == band) continue;
      write_reg(status_address(other), 32'hffff_ffff);
      write_reg(config_address(other), 32'hffff_ffff);
    end
    read_expect(status_address(band), 32'h1, FLAG_MASK);
    for (int other = 0; other < BANDS; other++) write_reg(config_address(other), 32'h0);
    write_reg(status_address(band), 32'hffff_ffff);
    read_expect(status_address(band), 32'h0);
  endtask

  function automatic void force_marks(int first, int last);
    for (int word = first; word <= last; word++) if (word >= 0 && word < MAX_WORDS) forced_mark[word] = 1'b1;
  endfunction

  task automatic run_marks();
    int live_word;
    int restart_word;
    reset_into(STIM_ZERO);
    mark_percent = 20;

    // marks around E5's live edge, E6's stop and E1's restart
    live_word = 200 + REFILL;
    while (live_word % 4 != 1) live_word++;
    force_marks(live_word - LATENCY - 3, live_word - LATENCY + 3);
    force_marks(450 + 3 - LATENCY - 3, 450 + 3 - LATENCY + 3);
    restart_word = 622;
    force_marks(restart_word + 3 - LATENCY - 3, restart_word + 3 - LATENCY + 3);
    live_word = restart_word + REFILL;
    while (live_word % 4 != 1) live_word++;
    force_marks(live_word - LATENCY - 3, live_word - LATENCY + 3);

    start_config(0, 1, 0);
    write_at_word(config_address(1), config_value(9, 4), 200);
    write_at_word(config_address(2), config_value(3, 1), 250);
    write_at_word(config_address(2), config_value(3, 1, 1'b0), 450);
    write_at_word(config_address(2), config_value(14, 2), 563);
    write_at_word(config_address(0), config_value(1, 0), restart_word);
    write_at_word(config_address(1), config_value(9, 4), 1000);
    wait_word(1240);

    for (int band = 0; band < BANDS; band++)
      for (int phase = 0; phase < 4; phase++)
        if (marks_delivered[band][phase] == 0) fail($sformatf("band %0d: no mark in word phase %0d", band, phase));
    if (marks_suppressed == 0) fail("no mark fell on a stopped or refilling band");
    if (marks_without_valid == 0) fail("no mark fell in a cycle without valid");
    $display("marks: %0d delivered without valid, %0d suppressed on stopped or refilling bands", marks_without_valid,
             marks_suppressed);
  endtask

  function automatic void send_mixed_packet(int choice, logic [31:0] data);
    case (choice % 8)
      0: send_write(ADDR_SCRATCH, data);
      1: send_read(ADDR_SCRATCH);
      2: send_read(ADDR_ID);
      3: send_read(status_address(choice % 3));
      4: send_write(config_address(choice % 3), data & ~32'h1);
      5: begin
        send(header(7, 1'b1, config_address(0)));
        send({4'(OP_WRITE), 1'b1, 3'b0, 8'h00, 8'h00, config_address(0)});
      end
      6: send_write(status_address(choice % 3), data);
      default: send_read(8'h40);
    endcase
  endfunction

  task automatic run_commands();
    int stalls;
    int released;
    int recovery;
    reset_into(STIM_ZERO);

    // reset values and reply latency, one packet at a time
    read_expect(count_address(0), 32'h0);
    check_first_accept_at_e3();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SCRATCH, 32'h0);
    for (int band = 0; band < BANDS; band++) begin
      read_expect(config_address(band), 32'h0);
      read_expect(status_address(band), 32'h0);
      read_expect(count_address(band), 32'h0);
    end

    // scratch
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      write_reg(ADDR_SCRATCH, 32'h1 << bit_index);
      read_expect(ADDR_SCRATCH, 32'h1 << bit_index);
    end
    write_reg(ADDR_SCRATCH, 32'hffff_ffff);
    read_expect(ADDR_SCRATCH, 32'hffff_ffff);
    write_reg(ADDR_SCRATCH, 32'ha5c3_5a3c);
    read_expect(ADDR_SCRATCH, 32'ha5c3_5a3c);

    // reserved bits
    for (int band = 0; band < BANDS; band++) begin
      write_reg(config_address(band), 32'hffff_fffe);
      read_expect(config_address(band), 32'h0000_07f0);
      write_reg(status_address(band), 32'hffff_ffff);
      read_expect(status_address(band), 32'h0);
      write_reg(config_address(band), 32'h0);
    end

    // error replies, each one status word with no effect
    write_reg(ADDR_ID, 32'h1234_5678);
    read_expect(ADDR_ID, ID_VALUE);
    for (int band = 0; band < BANDS; band++) begin
      write_reg(count_address(band), 32'h0000_ffff);
      read_expect(count_address(band), 32'h0);
    end
    send(header(OP_WRITE, 1'b0, ADDR_SCRATCH));
    send(header(OP_WRITE, 1'b0, ADDR_ID));
    send(header(OP_WRITE, 1'b0, 8'h33));
    send(header(OP_READ, 1'b1, ADDR_SCRATCH));
    send(header(OP_WRITE, 1'b1, ADDR_SCRATCH));
    send(header(OP_READ, 1'b1, 8'h77));
    send(header(OP_WRITE, 1'b1, config_address(0)));
    wait_idle();
    read_expect(ADDR_SCRATCH, 32'ha5c3_5a3c);
    read_expect(config_address(0), 32'h0);
    for (int address = 2; address < 256; address += (address < 32) ? 1 : 37) begin
      if (mapped(8'(address))) continue;
      send_read(8'(address));
      send_write(8'(address), 32'h0000_0031);
      wait_idle();
    end
    read_expect(ADDR_SCRATCH, 32'ha5c3_5a3c);

    // reserved opcodes, with a data word that decodes as a configuration write
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == OP_WRITE || opcode == OP_READ) continue;
      send(header(opcode, 1'b0, config_address(0)));
      wait_idle();
      send(header(opcode, 1'b1, config_address(0)));
      send({4'(OP_WRITE), 1'b1, 3'b0, 8'h5a, 8'h00, config_address(0)});
      expect_next_read(32'h0);
      send_read(config_address(0));
      wait_idle();
      send(header(opcode, 1'b1, 8'h99));
      send(32'hffff_ffff);
      wait_idle();
    end
    read_expect(config_address(0), 32'h0);
    for (int code = 0; code < 5; code++)
      if (error_codes_seen[code] == 0) fail($sformatf("error code %0d never produced", code));

    // ignored header bits, and tags
    send(header(OP_READ, 1'b0, ADDR_SCRATCH, 32'h7ff));
    wait_idle();
    send(header(OP_WRITE, 1'b1, ADDR_SCRATCH, 32'h5a5));
    send(32'h0bad_cafe);
    wait_idle();
    read_expect(ADDR_SCRATCH, 32'h0bad_cafe);
    for (int tag = 0; tag < 256; tag += 51) begin
      next_tag = tag;
      read_reg(ADDR_ID);
    end

    // reads during refill and the live bit at its edge
    start_config(0, 3, 1);
    read_expect(config_address(0), config_value(3, 1));
    while (word_now() < last_live_word(0) - 20) read_reg(status_address(0));
    for (int poll = 0; poll < 16; poll++) send_read(status_address(0), 1 + poll % 2);
    wait_idle();

    // a restart with the same value, read back through its last live edges
    write_in_phase(config_address(0), config_value(3, 1), 1);
    for (int poll = 0; poll < 4; poll++) send_read(status_address(0), 1);
    wait_idle();
    wait_word(last_live_word(0) - 8);
    for (int poll = 0; poll < 16; poll++) send_read(status_address(0), 1 + poll % 2);
    wait_idle();

    // status write, back-to-back writes and a stop
    wait_live(0);
    write_reg(status_address(0), 32'h3f);
    wait_cycles(20);
    send_write(config_address(1), config_value(5, 0));
    send_write(config_address(1), config_value(6, 2));
    send_read(config_address(1));
    wait_idle();
    read_expect(config_address(1), config_value(6, 2));
    write_reg(config_address(0), config_value(3, 1, 1'b0));
    read_expect(status_address(0), 32'h0);
    wait_live(1);
    read_expect(status_address(1), LIVE_BIT);
    write_reg(config_address(1), config_value(0, 0, 1'b0));

    // back-to-back packets with the reply path blocked, then released
    ready_mode = READY_LOW;
    stalls = cmd_stalls;
    for (int packet = 0; packet < 32; packet++) send_mixed_packet(packet * 5 + 3, random32());
    wait_cycles(60);
    if (cmd_stalls == stalls) fail("cmd_ready never fell with the reply path blocked");
    ready_mode = READY_HIGH;
    wait_idle();
    read_all_status();

    // a write stream at full rate, one word per clock
    wait_cycles(10);
    stalls = cmd_stalls;
    for (int packet = 0; packet < 48; packet++) send_write(ADDR_SCRATCH, 32'h100 + packet);
    wait_idle();
    if (cmd_stalls != stalls) fail($sformatf("write stream at full rate stalled on %0d clocks", cmd_stalls - stalls));
    read_expect(ADDR_SCRATCH, 32'h100 + 47);

    // blocked in the middle of a stream, then one word per clock again
    for (int packet = 0; packet < 80; packet++) send_write(ADDR_SCRATCH, 32'h200 + packet);
    wait_cycles(24);
    ready_mode = READY_LOW;
    wait_cycles(30);
    ready_mode = READY_HIGH;
    released = edge_count;
    while (command_queue.size() > 0) @(tick);
    recovery = last_cmd_stall_edge - released;
    $display("commands: one word per clock again %0d clocks after the reply path was released", recovery);
    if (recovery > 16)
      fail($sformatf("command stream not back to one word per clock %0d clocks after release", recovery));
    wait_idle();
    read_expect(ADDR_SCRATCH, 32'h200 + 79);
    $display("commands: reply latency checked on %0d reply words", timed_replies);
    if (timed_replies < 100) fail("reply latency checked on too few words");
    $display("commands: cmd_ready return checked %0d times", ready_returns);
    if (ready_returns == 0) fail("cmd_ready never checked after a reply freed its place");
  endtask

  function automatic void send_random_packet();
    int gap;
    int opcode;
    logic [31:0] data;
    gap = (random_below(10) < 7) ? 0 : random_below(4);
    data = random32();
    case (random_below(16))
      0, 1: send_write(ADDR_SCRATCH, data, gap);
      2, 3: send_read(ADDR_SCRATCH, gap);
      4: send_read(ADDR_ID, gap);
      5: send_read(config_address(random_below(3)), gap);
      6: send_read(status_address(random_below(3)), gap);
      7: send_write(config_address(random_below(2)), data & ~32'h1, gap);
      8: send_write(status_address(random_below(3)), data, gap);
      9: begin
        opcode = random_below(14);
        opcode = (opcode < 1) ? 0 : opcode + 2;
        send(header(opcode, data[0], config_address(0), int'(random32())), gap);
        if (data[0]) send({4'(OP_WRITE), 1'b1, 3'b0, 8'h00, 8'h00, config_address(random_below(3))});
      end
      10: send(header(OP_WRITE, 1'b0, ADDR_SCRATCH), gap);
      11: begin
        send(header(OP_READ, 1'b1, ADDR_SCRATCH), gap);
        send(data);
      end
      12: begin
        send_read(8'(8'h20 + random_below(200)), gap);
        send_write(8'(8'h20 + random_below(200)), data);
      end
      13: send_read(count_address(2), gap);
      14: send_read(status_address(2), gap);
      default: begin
        if (random_below(8) == 0) send_write(config_address(2), config_value(0, 3, random_below(3) != 0), gap);
        else send_read(count_address(random_below(3)), gap);
      end
    endcase
  endfunction

  // E6 saturates every output sample while it runs, so that a read sampled at a wrong edge shows in its count,
  // flags or live bit
  task automatic run_backpressure();
    int modes [6];
    int percents [6];
    modes = '{READY_RANDOM, READY_TOGGLE, READY_RANDOM, READY_RANDOM, READY_TOGGLE, READY_HIGH};
    percents = '{50, 0, 90, 15, 0, 100};
    reset_into(STIM_CONST, CASE_NOISE, -128);
    start_config(2, 0, 3);
    for (int phase = 0; phase < 6; phase++) begin
      ready_mode = modes[phase];
      ready_percent = percents[phase];
      for (int packet = 0; packet < 120; packet++) begin
        send_random_packet();
        while (command_queue.size() > 8) @(tick);
      end
      while (command_queue.size() > 0) @(tick);
    end
    ready_mode = READY_HIGH;
    wait_idle();
    read_reg(ADDR_SCRATCH);
    $display("backpressure: %0d packets, %0d reply words expected, %0d taken", packet_count, reply_words_expected,
             reply_words_taken);
    if (reply_words_expected != reply_words_taken) fail("reply words lost or repeated");
    $display("backpressure: cmd_ready return checked %0d times", ready_returns);
    if (ready_returns < 20) fail("cmd_ready return checked too rarely");
  endtask

  task automatic check_last_accept(int word);
    if (word_at(last_packet_edge) != word)
      fail($sformatf("bench: last packet accepted at word %0d, planned %0d", word_at(last_packet_edge), word));
  endtask

  // each packet takes effect at the edges counted from its edge a, whatever the reply path holds
  task automatic run_held_replies();
    // E1 saturates every output sample from k = 133 and counts at k = 135, 139 and so on; four count reads at
    // k = 155 to 158 wait behind the reply stream that rsp_ready holds from k = 154 to 192
    reset_into(STIM_CONST, CASE_NOISE, 100);
    write_at_word(config_address(0), config_value(0, 7), 3);
    wait_word(152);
    ready_mode = READY_LOW;
    wait_word(153);
    expect_next_read(32'h6, '1, 4);
    for (int read = 0; read < 4; read++) send_read(count_address(0));
    wait_word(191);
    ready_mode = READY_HIGH;
    wait_idle();
    check_last_accept(158);

    // E1 is live from k = 133: status reads at k = 131 and 132 behind two held replies read the live bit 0, and a
    // stop written at k = 151 and 152 behind two held replies leaves valid and mark low after k = 155
    reset_into(STIM_ZERO);
    force_marks(112, 130);
    write_at_word(config_address(0), config_value(13, 4), 4);
    wait_word(124);
    ready_mode = READY_LOW;
    wait_word(127);
    expect_next_read(32'h0, '1, 4);
    send_read(ADDR_SCRATCH);
    send_read(ADDR_SCRATCH);
    send_read(status_address(0));
    send_read(status_address(0));
    wait_word(134);
    ready_mode = READY_HIGH;
    check_last_accept(132);
    wait_word(143);
    ready_mode = READY_LOW;
    wait_word(147);
    send_read(ADDR_SCRATCH);
    send_read(ADDR_ID);
    send_write(config_address(0), 32'h0);
    wait_word(163);
    ready_mode = READY_HIGH;
    wait_idle();
    check_last_accept(152);
    read_expect(status_address(0), 32'h0);

    // the header of a two-word packet accepted behind two held replies, and its data word at k = 63, the edge
    // at which rsp_ready rises: its status word is due at k = 65
    reset_into(STIM_ZERO);
    ready_mode = READY_LOW;
    for (int packet = 0; packet < 3; packet++) send_write(ADDR_SCRATCH, 32'h4000 + packet);
    wait_word(60);
    send(header(7, 1'b1, config_address(0)));
    send({4'(OP_WRITE), 1'b1, 3'b0, 8'h00, 8'h00, config_address(0)});
    wait_word(61);
    ready_mode = READY_HIGH;
    wait_idle();
    check_last_accept(63);
    read_expect(config_address(0), 32'h0);
    read_expect(ADDR_SCRATCH, 32'h4002);
  endtask

  // rst_n sampled low first at a chosen edge after a packet's header
  task automatic reset_in_packet(int kind, int offset, int hold);
    int header_edge;
    write_reg(ADDR_SCRATCH, 32'hc0de_0000 + offset);
    @(tick);
    header_edge = edge_count + 2;
    case (kind)
      0: send_write(ADDR_SCRATCH, 32'h1111_0000 + offset);
      1: send_write(config_address(0), config_value(7, 1));
      2: send_read(ADDR_SCRATCH);
      default: begin
        send(header(OP_WRITE, 1'b1, config_address(1)));
        send(config_value(4, 2), 2);
      end
    endcase
    while (edge_count < header_edge + offset - 1) @(tick);
    pulse_reset(3, hold);
    expect_next_read(32'h0);
    send_read(ADDR_SCRATCH);
    wait_idle();
    check_first_accept_at_e3();
    read_expect(config_address(0), 32'h0);
    read_expect(config_address(1), 32'h0);
  endtask

  task automatic run_reset_traffic();
    int pending_data;
    int pending_header;
    reset_into(STIM_ZERO);
    mark_percent = 25;

    // rst_n falling in each clock of a packet
    for (int kind = 0; kind < 4; kind++)
      for (int offset = -1; offset <= 6; offset++) reset_in_packet(kind, offset, 1 + (offset + 1) % 3);

    // a word pending with cmd_valid high and cmd_ready low
    pending_data = 0;
    pending_header = 0;
    for (int prefix = 0; prefix < 4; prefix++) begin
      for (int delay = 0; delay < 2; delay++) begin
        ready_mode = READY_LOW;
        for (int packet = 0; packet < prefix; packet++) send_read(ADDR_ID);
        for (int packet = 0; packet < 16; packet++) send_write(ADDR_SCRATCH, 32'h3000 + packet);
        while (!(presenting && !cmd_ready)) @(tick);
        wait_cycles(delay);
        if (have_header) pending_data++;
        else pending_header++;
        pulse_reset(3, 2);
        ready_mode = READY_HIGH;
        expect_next_read(32'h0);
        send_read(ADDR_SCRATCH);
        wait_idle();
        check_first_accept_at_e3();
      end
    end
    $display("reset_traffic: reset with a data word pending %0d times, with a header pending %0d times", pending_data,
             pending_header);
    $display("reset_traffic: %0d command words accepted at edges F to F + 2 and discarded", words_in_reset);
    if (words_in_reset == 0) fail("no command word was accepted in the reset window");
    if (pending_data == 0) fail("no reset fell with a data word pending and cmd_ready low");

    // rst_n falling in each clock of the valid period, bands live on noise
    begin_epoch(STIM_FILE, CASE_NOISE);
    for (int phase = 0; phase < 4; phase++) begin
      start_config(0, 2, 2);
      start_config(2, 11, 2);
      wait_live(0);
      wait_live(2);

      // the case's noise reaches the outputs from word 433
      wait_word(440);
      while ((word_now() + 1) % 4 != phase) @(tick);
      pulse_reset(3, 2);
      expect_next_read(32'h0);
      send_read(status_address(0));
      wait_idle();
      check_first_accept_at_e3();
      read_expect(status_address(2), 32'h0);
      read_expect(config_address(2), 32'h0);
    end

    // rst_n falling in each clock of the valid period with E1 and E6 counting every sample, a count read first
    begin_epoch(STIM_CONST, CASE_NOISE, -128);
    for (int phase = 0; phase < 4; phase++) begin
      start_config(0, 0, 3);
      start_config(2, 0, 4);
      wait_live(0);
      wait_live(2);
      wait_cycles(8 + 4 * phase);
      read_all_counts();
      if (count_low[0] == 0 || count_low[2] == 0) fail("bench: no count before the reset");
      send_write(ADDR_SCRATCH, 32'h55);
      send_read(count_address(2));
      while ((word_now() + 1) % 4 != phase) @(tick);
      pulse_reset(3, 2);
      expect_next_read(32'h0);
      send_read(count_address(phase % 2 == 0 ? 0 : 2));
      wait_idle();
      check_first_accept_at_e3();
      read_all_counts();
    end
    begin_epoch(STIM_ZERO);
    $display("reset_traffic: %0d new samples checked at edge F + 2", reset_loads_checked);
    if (reset_loads_checked == 0) fail("no new sample loaded at edge F + 2 of a reset");

    // rst_n edges away from the clock edge
    start_config(1, 5, 5);
    wait_live(1);
    for (int step = 0; step < 4; step++) begin
      send_write(ADDR_SCRATCH, 32'h77);
      @(posedge clk);
      #(period_ns * (0.15 + 0.2 * step));
      rst_n = 1'b0;
      #(period_ns * 3.0);
      rst_n = 1'b1;
      @(tick);
      read_expect(ADDR_SCRATCH, 32'h0);
      read_expect(config_address(1), 32'h0);
    end
  endtask

  task automatic random_phase(int clocks);
    checking = 1'b0;
    modeling = 1'b0;
    random_inputs = 1'b1;
    for (int band = 0; band < BANDS; band++) hold_armed[band] = 1'b0;
    repeat (clocks) begin
      @(tick);
      if (random_below(40) == 0) rst_n = ~rst_n;
    end
    random_inputs = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
  endtask

  task automatic check_after_random_reset(bit traffic);
    ready_mode = traffic ? READY_RANDOM : READY_HIGH;
    read_expect(count_address(traffic ? 2 : 1), 32'h0);
    check_first_accept_at_e3();
    read_reg(ADDR_ID);
    read_expect(ADDR_SCRATCH, 32'h0);
    for (int band = 0; band < BANDS; band++) begin
      read_expect(config_address(band), 32'h0);
      read_expect(status_address(band), 32'h0);
      read_expect(count_address(band), 32'h0);
    end
    wait_cycles(150);
    for (int band = 0; band < BANDS; band++) read_expect(status_address(band), 32'h0);
    ready_mode = READY_HIGH;
    start_config(0, 6, 2);
    start_config(1, 12, 0);
    wait_live(0);
    wait_live(1);
    wait_cycles(40);
    read_expect(status_address(2), 32'h0);
  endtask

  task automatic run_reset_random();
    // no reset has acted: random inputs from the first clock
    checking = 1'b0;
    modeling = 1'b0;
    rst_n = 1'b1;
    random_phase(300);
    ready_mode = READY_HIGH;
    stim_kind = STIM_ZERO;
    mark_percent = 0;
    wait_cycles(2);
    arm_at_reset = 1'b1;
    pulse_reset(3, 1);
    check_after_random_reset(1'b0);

    // again, with converter traffic, commands and reply back-pressure running into the reset
    random_phase(200);
    stim_kind = STIM_RANDOM;
    mark_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int packet = 0; packet < 6; packet++) send_write(ADDR_SCRATCH, random32());
    wait_cycles(2);
    arm_at_reset = 1'b1;
    pulse_reset(3, 2);
    check_after_random_reset(1'b1);
    wait_cycles(100);
  endtask

  initial begin
    int seed;
    for (int band = 0; band < BANDS; band++) begin
      current_record[band] = stopped_record();
      pending_count[band] = 0;
      hold_armed[band] = 1'b0;
      mark_next[band] = 0;
      valid_count[band] = 0;
      model_config[band] = '0;
      sticky_must[band] = 0;
      sticky_may[band] = 0;
      last_i[band] = '0;
      last_q[band] = '0;
      for (int phase = 0; phase < 4; phase++) begin
        start_phase_seen[band][phase] = 0;
        marks_delivered[band][phase] = 0;
      end
      for (int bit_index = 0; bit_index < 6; bit_index++) last_clear_word[band][bit_index] = -NEVER;
    end
    count_reset();
    for (int lo = 0; lo < 16; lo++) checked_outputs_by_lo[lo] = 0;
    for (int code = 0; code < 5; code++) error_codes_seen[code] = 0;
    for (int word = 0; word < MAX_WORDS; word++) forced_mark[word] = 1'b0;
    for (int slot = 0; slot < MARK_HISTORY; slot++) mark_history[slot] = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9e37_79b9 ^ 32'(seed * 7919 + 1);

    if (test_name == "reset_random") begin
      watchdog_edges = 4000;
      run_reset_random();
      wait_idle();
      finish_run();
    end

    // power-on reset
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    case (test_name)
      "workload": begin
        watchdog_edges = 6000;
        run_workload();
      end
      "lo_sweep": begin
        watchdog_edges = 6000;
        run_lo_sweep();
      end
      "alternating": begin
        watchdog_edges = 8000;
        run_alternating();
      end
      "saturation": begin
        watchdog_edges = 290000;
        run_saturation();
      end
      "marks": begin
        watchdog_edges = 3000;
        run_marks();
      end
      "commands": begin
        watchdog_edges = 8000;
        run_commands();
      end
      "backpressure": begin
        watchdog_edges = 12000;
        run_backpressure();
      end
      "reset_traffic": begin
        watchdog_edges = 8000;
        run_reset_traffic();
      end
      "held_replies": begin
        watchdog_edges = 2000;
        run_held_replies();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle();
    wait_cycles(8);
    finish_run();
  end

endmodule
