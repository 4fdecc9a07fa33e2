# Assemblage-DDC

Release 1.2 is commit b426376, signed off by run release-1.2: `make signoff RUN=release-1.2` in a clean clone of that commit with an empty `build/` (exit status 0 after 16,206 s), then `signoff run signoff/NAME.toml --release` on the four levels, each SIGNOFF PASS (runs/release.rst). It adds a per-band count of saturated output samples (E1_SAT_COUNT, E5_SAT_COUNT and E6_SAT_COUNT at 0x18 to 0x1A) and ID revision 0x02, made as an ECO (sat_count) on the release 1.1 layouts of both kits with the released RTL and flow scripts unchanged (runs/eco_sat_count.rst). In that run release 1.1 rebuilds with every database's SHA-256 unchanged, and both ECO levels end in SIGNOFF PASS with every release target met: ddc_asap7_eco_sat_count at setup +37.3 ps and hold +10.2 ps, ddc_sg13g2_eco_sat_count at setup +0.131 ns and hold +0.095 ns; no released cell moves, and every net outside the ECO's route lists keeps its released wiring byte for byte.

Release 1.1 is commit 8a398f9, signed off by run release-1.1: `make signoff` from a clean clone of that commit, then `signoff run signoff/NAME.toml --release` on both levels (runs/release.rst). Its layouts are those of release 1.0 (commit bb48991, run release-1.0), rebuilt with every database's SHA-256 unchanged; it adds to `make signoff` the proof that the one surviving mutant changes no port value and the ASAP7 DRC deck on every window of the die. `make signoff` now rebuilds release 1.1 first and checks every database against the SHA-256 list of run release-1.1 (runs/release-1.1.sha256).

A triple-band GNSS direct-RF digital down-converter. It takes four 8-bit samples per clock from the converter back end, mixes each band (E1, E5, E6) with its own LO at a multiple of Fs/16, decimates by 16 through three multiplierless half-bands and a channel FIR, and delivers complex 8-bit I and Q per band at one sample per four clocks, with a valid and a time mark at a latency that is equal across bands. Configuration is in-band on a 32-bit command stream with replies on a 32-bit response stream. One flat SystemVerilog RTL is hardened on ASAP7 at 1.0 GHz and on IHP SG13G2 at 166 MHz.

![ASAP7 routed layout without the M8 and M9 grid, E1 to E6 lanes north to south](runs/ddc_asap7_route.png)

Both levels are signed off in run release-1.1: the whole `signoff run` ends in SIGNOFF PASS on ASAP7 and on IHP SG13G2, with the modes `func` and `shift` at the slow, typical and fast corners, and the own checks, the scan flush of the final netlists, the read-back of the committed views and the four-state check pass on both. Both layouts go through the ECO stage as their last layout stage (hold repair on extracted parasitics, port registers moved nearer the mean clock arrival, and on ASAP7 the Vt recovery).

The RTL is frozen at 45f7a73 (runs/rtl_freeze.rst). The outline follows its cell area at 60% (ASAP7) and 58% (IHP) utilization: the ASAP7 die is 179.28 x 89.64 um (16,071 um2) and the IHP die 2,010.96 x 1,005.48 um (2.022 mm2).

## Targets and measured results

### Release 1.2: the ECO levels

The ECO is held to exactly the release's limits and targets. Figures of the 1.2 columns come from run release-1.2 on b426376 (runs/release.rst): the whole `signoff run` of each ECO level in `make signoff`, and the own checks, the scan flush and the wiring compare that `make signoff` runs on the same final databases. Every ECO database of that run, from the patched synthesis netlist to the final database and DEF, has the same SHA-256 as in the development runs eco-sat-count-asap7-4 and eco-sat-count-ihp-5 (runs/eco_sat_count.rst). The 1.1 columns are run release-1.1's (below).

| target | limit | ASAP7 1.1 | ASAP7 1.2 | IHP 1.1 | IHP 1.2 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| release verdict (`--release`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| setup slack, func, slow corner | not negative (ASAP7 goal +30 ps) | +38.9 ps | +37.3 ps | +0.153 ns | +0.131 ns |
| hold slack, fast corner, both modes | not negative (ASAP7 goal +10 ps) | +12.2 ps | +10.2 ps | +0.086 ns | +0.095 ns |
| clock insertion, slow corner | 350 ps / 2.7 ns | 309.9 ps | 310.4 ps | 2.129 ns | 2.129 ns |
| port registers from mean arrival, worst corner | 50 ps / 0.3 ns (ASAP7 goal 35 ps) | 28.0 ps | 27.7 ps | 0.186 ns | 0.177 ns |
| detailed route violations | none | 0 | 0 | 0 | 0 |
| DRC | no marker | 0 judged, all 162 windows | 0 judged, all 162 windows over 17 draws (`make drc-coverage` on the ECO layout) | 0 | 0 |
| LVS | match | pass | pass | pass | pass |
| static IR drop | 2% / 3% | 1.30% | 1.30% | 0.15% | 0.15% |
| workload power | recorded | 28.10 mW | 28.27 mW | 136.3 mW | 137.3 mW |
| leakage, TT 25 C | recorded | 0.0133 mW | 0.0134 mW | 0.017 mW | 0.018 mW |
| ASAP7 Vt mix | SLVT at most 32%, RVT at least 30% | 0.03% SLVT, 96.74% RVT | 0.03% SLVT, 96.75% RVT | one Vt | one Vt |
| placed cells | plan 45,000 / 29,000 | 60,403 | 60,989 | 71,851 | 72,563 |
| cells added, removed, resized, moved (frozen) | moved: none | -- | 725, 139, 3, 0 | -- | 851, 142, 0, 0 |
| nets rerouted (frozen) | goal from the route lists | -- | 1,725 (goal 1,775) | -- | 1,772 (goal 1,816) |
| every other net's wiring as released | shape for shape | -- | 59,392 nets, byte for byte | -- | 70,337 nets, byte for byte |
| scan chains within one, flush of all 8 | every bit | 1268/1269, pass | 1276/1277, pass | 1264/1265, pass | 1272/1273, pass |
| coverage, mutants on the patched RTL | 90%; 85% / 70% | 100%; 100% / 100% | 100%; 100% / 90% (design bench alone 100% / 80%) | 100%; 100% / 100% | 100%; 100% / 90% (design bench alone 100% / 80%) |
| count stops at 0xFFFF, clear with event gives 1, reset gives 0 | proof | -- | proved (`make formal`, RTL) | -- | same RTL |
| no unknown control output after reset | four-state | pass | pass (patched RTL) | pass | pass (patched RTL) |

### Release 1.1

Figures come from run release-1.1 on 8a398f9 (runs/release.rst, runs/README.rst) unless the run column names another; each is the same in run release-1.0 on bb48991. Sign-off figures come from the whole `signoff run` of each level in `make signoff` (runs/signoff.csv), own-check figures from the own checks that `make signoff` runs on the same final databases (runs/own_checks.rst).

| target | limit | ASAP7 | IHP SG13G2 | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release-1.1, whole runs |
| release verdict (`--release`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | release-1.1 |
| clock, functional | 1.0 GHz / 166 MHz | 1.000 ns | 6.024 ns | constraints |
| outputs per band per cycle | at least 0.25 | 0.25 | 0.25 | sign-off bench, `+test=workload` |
| band latency spread | 0 cycles | 0 | 0 | sign-off bench, `+test=workload` |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 100% / 100% (design bench alone 100% / 90%) | 100% / 100% (design bench alone 100% / 90%) | sign-off mutants |
| setup slack, func, slow corner | not negative | +38.9 ps | +0.153 ns | sign-off slack |
| hold slack, fast corner, both modes | not negative (ASAP7 goal +10 ps) | +12.2 ps | +0.086 ns | sign-off slack |
| clock insertion, slow corner | 350 ps / 2.7 ns | 309.9 ps | 2.129 ns | own check clock_insertion |
| port registers from mean arrival, worst corner | 50 ps / 0.3 ns (ASAP7 goal 35 ps) | 28.0 ps (24.0 / 25.5 / 28.0 at SS / TT / FF) | 0.186 ns | sign-off clocks |
| clock-pin slew, typical | 60 ps / 150 ps | 39.9 ps | 100.8 ps | sign-off clocks |
| global route overflow | none | 0 | 0 | global route stage |
| detailed route violations | none | 0 | 0 | sign-off routing |
| DRC | no marker (ASAP7: none beyond a stock block's classes) | 0 judged, all 162 windows over 15 draws | 0 | sign-off drc; ASAP7 `make drc-coverage` in release-1.1 (runs/drc_coverage.rst) |
| LVS | match | pass (no deck: wiring traced to cell pins) | pass | sign-off lvs |
| static IR drop | 2% / 3% | 1.30% | 0.15% | sign-off ir |
| workload power | recorded | 28.10 mW | 136.3 mW | sign-off power |
| leakage, TT 25 C | recorded | 0.0133 mW (0.0868 before recovery) | 0.017 mW | own check vt_mix (ASAP7), sign-off power (IHP) |
| ASAP7 Vt mix | SLVT at most 32%, RVT at least 30% | 0.03% SLVT, 96.74% RVT | one Vt | own check vt_mix |
| utilization at the floorplan | 60% / 58%, within 1 point | 59.79% | 57.31% | own check utilization |
| die area | 16,070 to 16,071 um2 / 2,021,900 to 2,022,000 um2 | 16,071 | 2,021,980 | sign-off goals |
| placed cells | plan 45,000 / 29,000 | 60,403 | 71,851 | sign-off placement |
| synthesized cells, size check | 135,000 / 87,000 | 58,548 | 64,826 without buffers | sign-off size |
| TopMetal2 | empty, TM2.bR | -- | 0 shapes | own check topmetal2_spacing |
| scan flush, 8 chains of the final netlist | every bit | pass | pass | `make scan-flush` in `make signoff` |
| committed views read back | pins, directions, arcs | pass | pass | `make views-check` in `make signoff` |
| no unknown control output after reset | Icarus, four-state | pass | pass | `make four-state` |
| surviving shift mutant changes no port value | proof | proved (RTL, ASAP7 wrappers) | same RTL | `make formal` in release-1.1 (tb/README.rst) |

The placed cell counts exceed the plan on both kits at every FIR length. The channel FIRs hold about 55% of each lane, so `FIR_TAPS` is 22, the shortest length that meets the specification's 48 dB alias rejection (runs/first_placement.rst). The locked ceilings (with the 1.5x synthesis allowance) are met.

## Status

Release 1.2, closed: the specification and interface of the counts (release 1.2 rows in the table of requests that meet), the RTL patch (counts that step by nibbles with a flag register per nibble, and the clear taken into a register of its own) and the patched model and bench (count checks on the saturation run, read and clear back to back, writes to the counts, the ID, counts after reset), coverage and mutants of both ECO levels (100%; 30 of 30 and 18 of 20), the proof of the counts' stop, clear and reset at the block's read port with copies that must fail (`make formal`), the ECO as make stages on both kits (eco/README.rst) with no released cell moved, eight or nine new flip-flops in each of the eight chains, new flip-flops on ungated leaves (one new ASAP7 and seven new IHP leaf buffers), on IHP the ECO's cells placed again by global placement among the locked released cells, setup and hold repair on the ECO's own cells and nets, Vt swaps of the last ASAP7 setup misses, the held-wire route that keeps every other net's wiring byte for byte on both kits (review finding C1), both ECO levels signed off with every release target met (SIGNOFF PASS in run release-1.2 and with `--release`), their views and hand-off folders, the design review rows C1 to C7 (doc/design_review.rst) and the integration notes.

Release 1.2, open:

- The lock check is not applicable in run release-1.2's clean clone, which has no copy of the specification's lock beside it; it passed on the four levels in the working checkout on the same locked files (runs/release.rst).
- ASAP7 hold at the fast corner is +10.2 ps, 0.2 ps over the +10 ps goal; IHP setup is +0.131 ns on released paths, 22 ps under release 1.1's.
- The two mutants that survive the patched bench (a count that passes 0xFFFF, and E5's third nibble flag loaded on the wrong edges) lie in states no run reaches; `make formal` runs each as a copy of the block that fails the proof. At a `--release`, which counts the design's own bench alone, control mutants of the ECO levels stand at 80% (bar 70%).
- The interface's row for a status read at the edge of an event (release 1.1) and the row for a count read at an event's edge (release 1.2) are worded from different edges and are not reconciled.

Release 1.1:

Closed: specification, interface, design review table, integration notes and hand-off views (`make KIT=asap7 handoff`, LEF and Liberty committed in views/), bit-exact model and cases, RTL (frozen), testbench (11 runs on RTL and on both netlists, and a gate bench on RTL for the clock gates), coverage (100%, in CI), mutants, scan and clock tree, routing, the ECO stage on both kits (runs/eco.rst), ASAP7 leakage recovery, GDS and views on both kits, whole sign-off with SIGNOFF PASS on both levels, own checks, scan flush through all eight chains of both final netlists, read-back of the committed views, four-state check, ASAP7 DRC on every window, proof that the surviving shift mutant changes no port value. Wall time per stage: runs/make_signoff.rst.

Open, with what is known:

- The ASAP7 DRC deck has judged every one of the die's 162 windows, all clean, over the 15 draws of `make drc-coverage` in run release-1.1 (and in run drc-coverage-1.0 on the release-1.0 layout; runs/drc_coverage.rst). About 15,000 markers in 14 to 20 rule classes that stock blocks also break are not judged, and the kits' density rules are not run.
- The ECO stage lays every signal wire again, because the detailed router does not read a routed database's own wires back faithfully (runs/eco.rst): an ECO costs one more detailed route (ASAP7 21 minutes at 8 threads, IHP 24 minutes at 4).
- The gate bench that catches clock gates held open runs in sign-off's coverage and mutants checks only; a `--release` counts the design's own bench alone, which leaves control mutants at 90% (tb/README.rst). One mutant of the second draw (E1's shift loaded one edge late) survives sign-off's mutation check; `make formal` proves that it changes no port value, which sign-off's own one-minute proof leaves undecided (tb/README.rst).
- The ASAP7 grid has M8 only as a ring, not as horizontal straps between the M9 straps (runs/asap7_power_grid.rst).
- Placed cells exceed the plan's estimate on both kits (above).
- No clock-path transition limit is set in the SDC, so the own clock-slew check is not applicable; sign-off's clock check limits clock-pin slew.
- The three SPEF files of each kit's hand-off come from the kit's one set of extraction rules and are the same.

No item of any level is listed in signoff/pending (the file went with its last row, the IHP ECO level's setup, in b426376).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model checks, `signoff run --only lock,design,bench,mutants` and `--only coverage` on both released levels, the model checks of the patched copy and `--only lock,design,bench,mutants,coverage` on both ECO levels (`make eco-function`, after `make eco-source`), the four-state Icarus check on the released and the patched RTL, both proofs of `make formal` with the copies that must fail, the read-back of the committed views of both kits, the flow through global placement on both kits with the flow's own constraint, supply, floorplan and scan checks, and `signoff run --early` on both placed databases (22 minutes in a clean clone with an empty HOME on b426376, while the release run shared the machine; 18 minutes on release 1.1).

`make signoff` rebuilds both released levels from a clean checkout to GDS and views (ASAP7 at 8 threads and IHP at 4, side by side), runs the whole sign-off of each with `--record`, checks every database against the SHA-256 list of run release-1.1 (`make release-check`), then on each kit makes the sat_count ECO (`make KIT=asap7 ECO_NAME=sat_count eco`, stages in eco/README.rst) and runs the whole sign-off of the ECO level; after both kits it runs the own checks, the scan flush, the read-back of the committed views and the hand-off folder of all four levels, the four-state check on both RTLs, `make formal`, and `make drc-coverage` on the released and the ECO ASAP7 layouts. Wall time per stage of the released levels is in runs/make_signoff.rst (2 h 13 min in run release-1.1; 4 h 30 min in run release-1.2, with the ECOs and four `--release` runs sharing the machine), and of the ECO stages in runs/eco_sat_count.rst. `make signoff RUN=NAME` names the run in the hand-off manifests. Other targets: `make cases`, `make model-check`, `make bench`, `make KIT=asap7 synth floorplan place cts global_route detail_route fill eco final views` (and `KIT=sg13g2`), `make KIT=asap7 own-checks`, `make KIT=asap7 scan-flush`, `make four-state`, `make formal`, `make drc-coverage`, `make pictures`, and for the ECO `make eco-source`, `make KIT=asap7 eco-synth eco-netlist eco-repair eco-route eco-fill eco-final eco-views eco-signoff eco-own-checks eco-scan-flush eco-views-commit eco-views-check eco-handoff eco-picture`. The views stage writes the LEF, Liberty and SPEF for the slow, typical and fast corners, the final netlist and the SDC of each mode to build/flow/KIT/views/; `make KIT=asap7 handoff` collects them with the GDS and a manifest into build/handoff/KIT/, and `make KIT=asap7 views-commit` renews the LEF and Liberty committed under views/KIT/, which sign-off holds to the built ones (views/KIT_eco_sat_count/ for the ECO levels).

Tools the project needs, all on the machine image: `signoff` (the project's sign-off), Yosys with read_slang, SymbiYosys with ABC, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the ASAP7 and IHP SG13G2 kits with OpenROAD-flow-scripts' platform files. `.ci/run` installs the Debian and Python packages it uses.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, FIR coefficient table |
| rtl/ | RTL, one module per file; rtl/asap7/ and rtl/sg13g2/ hold the kit wrappers |
| model/ | reference model, FIR design rule, case generator, alias check |
| tests/cases/ | generated stimulus and expected outputs |
| tests/scan/, tests/four_state/, tests/formal/ | scan flush, four-state check, the shift-mutant proof and the proof of the counts |
| eco/ | ECO patches, scripts and make rules (eco/README.rst) |
| tb/ | top-level testbench |
| constraints/ | SDC per kit and mode |
| flow/ | synthesis and physical design scripts, make rules |
| designs/, signoff/ | design descriptions, sign-off configurations (released and ECO levels) and own checks |
| runs/ | runs table, run records, layout pictures, sign-off figures |
