`timescale 1ns / 1ps

module ddc_gate_tb;

  localparam int BANDS = 3;
  localparam int GROUPS = 3;
  localparam int GATES = BANDS * GROUPS;

  typedef struct packed {
    int from_edge;
    bit enable;
  } enable_change_t;

  ddc_tb bench ();

  // gates found by the probes
  int probes_found [GATES] = '{default: 0};
  int gate_edges [GATES] = '{default: 0};
  int edges_seen [GATES] = '{default: 0};
  bit test_enable_reported [GATES + 1] = '{default: 1'b0};
  bit inventory_done = 1'b0;

  function automatic string band_name(int band);
    case (band)
      0: return "E1";
      1: return "E5";
      default: return "E6";
    endcase
  endfunction

  function automatic string group_name(int group);
    case (group)
      0: return "full-rate";
      1: return "half-rate";
      default: return "quarter-rate";
    endcase
  endfunction

  function automatic string gate_name(int gate);
    if (gate < 0) return "unlisted";
    return {band_name(gate / GROUPS), " ", group_name(gate % GROUPS)};
  endfunction

  function automatic bit path_has(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // a gate is known by its lane and group instance names, which the flattened netlists keep
  function automatic int register_gate(string path);
    int band;
    int group;
    band = -1;
    group = -1;
    if (path_has(path, "u_lane_e1")) band = 0;
    if (path_has(path, "u_lane_e5")) band = 1;
    if (path_has(path, "u_lane_e6")) band = 2;
    if (path_has(path, "u_gate_full")) group = 0;
    if (path_has(path, "u_gate_half")) group = 1;
    if (path_has(path, "u_gate_quarter")) group = 2;
    if (band < 0 || group < 0) return -1;
    probes_found[band * GROUPS + group]++;
    return band * GROUPS + group;
  endfunction

  function automatic void count_edge(int gate);
    if (gate >= 0) gate_edges[gate]++;
  endfunction

  function automatic void test_enable_high(int gate, string path);
    if (test_enable_reported[gate + 1]) return;
    test_enable_reported[gate + 1] = 1'b1;
    bench.fail($sformatf("%s clock gate test enable not low in a functional run (%s)", gate_name(gate), path));
  endfunction

  // every band gate must carry exactly one probe, or the run ends here
  function automatic void check_inventory();
    bit missing;
    missing = 1'b0;
    inventory_done = 1'b1;
    for (int gate = 0; gate < GATES; gate++) begin
      if (probes_found[gate] != 1) begin
        bench.fail($sformatf("%s clock gate found by %0d probes, expected 1", gate_name(gate), probes_found[gate]));
        missing = 1'b1;
      end
    end
    if (missing) bench.finish_run();
  endfunction

  // gate state of each band, from the bench's register model
  bit armed = 1'b0;
  bit settled_enable [BANDS] = '{default: 1'b0};
  bit model_enable [BANDS] = '{default: 1'b0};
  enable_change_t changes [BANDS][$];
  int stopped_checks = 0;
  int running_checks = 0;
  int starts = 0;

  function automatic bit gate_enable(int band, int edge_number);
    while (changes[band].size() > 0 && changes[band][0].from_edge <= edge_number) begin
      settled_enable[band] = changes[band][0].enable;
      changes[band].delete(0);
    end
    return settled_enable[band];
  endfunction

  function automatic void check_edge(int edge_number);
    bit enable;
    bit wanted;
    int word;
    int gate;
    int count;
    word = edge_number - bench.release_edge - 1;
    for (int band = 0; band < BANDS; band++) begin
      enable = gate_enable(band, edge_number);
      for (int group = 0; group < GROUPS; group++) begin
        gate = band * GROUPS + group;
        count = gate_edges[gate] - edges_seen[gate];
        case (group)
          0: wanted = enable;
          1: wanted = enable && word % 2 == 1;
          default: wanted = enable && word % 4 == 0;
        endcase
        if (!enable && count != 0)
          bench.fail($sformatf("%s clock: %0d edges at edge %0d while the band is stopped", gate_name(gate), count,
                               edge_number));
        else if (enable && count != int'(wanted))
          bench.fail($sformatf("%s clock: %0d edges at word %0d of a running band, expected %0d", gate_name(gate),
                               count, word, wanted));
      end
      if (enable) running_checks++;
      else stopped_checks++;
    end
  endfunction

  // a write accepted at edge a reaches the gate enable register at a + 2, so the gated edges change from a + 3
  function automatic void follow_writes(int edge_number);
    enable_change_t change;
    for (int band = 0; band < BANDS; band++) begin
      if (bench.model_config[band][0] == model_enable[band]) continue;
      model_enable[band] = bench.model_config[band][0];
      change.from_edge = edge_number + 3;
      change.enable = model_enable[band];
      changes[band].push_back(change);
      if (change.enable) starts++;
    end
  endfunction

  always @(negedge bench.clk) begin
    int edge_number;
    edge_number = bench.edge_count;
    if (!inventory_done) check_inventory();
    if (!bench.modeling) armed = 1'b0;
    else if (armed) check_edge(edge_number);

    // reset acts at edge F + 2 and every gate is closed from F + 3
    if (bench.modeling && edge_number == bench.reset_edge + 2) begin
      armed = 1'b1;
      for (int band = 0; band < BANDS; band++) begin
        settled_enable[band] = 1'b0;
        model_enable[band] = 1'b0;
        changes[band].delete();
      end
    end else if (armed) begin
      follow_writes(edge_number);
    end
    for (int gate = 0; gate < GATES; gate++) edges_seen[gate] = gate_edges[gate];
  end

  // a run whose checks never met a stopped band, or never a running one after a start, proves nothing
  final begin
    if (stopped_checks == 0 || (starts > 0 && running_checks == 0))
      $error("ddc_gate_tb: gate checks on %0d stopped and %0d running band edges after %0d starts", stopped_checks,
             running_checks, starts);
  end

endmodule


module gate_probe (
  input wire clock,
  input wire gated_clock,
  input wire test_enable
);

  string path;
  int gate = -1;

  initial begin
    path = $sformatf("%m");
    gate = ddc_gate_tb.register_gate(path);
  end

  always @(posedge gated_clock) ddc_gate_tb.count_edge(gate);

  // the bench holds scan_en low in every run, so every run is functional
  always @(posedge clock) begin
    if (ddc_gate_tb.bench.scan_en === 1'b0 && test_enable !== 1'b0) ddc_gate_tb.test_enable_high(gate, path);
  end

endmodule
