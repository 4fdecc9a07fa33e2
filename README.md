# Assemblage-DDC

Release 1.1 is commit 8a398f9, signed off by run release-1.1: `make signoff` from a clean clone of that commit, then `signoff run signoff/NAME.toml --release` on both levels (runs/release.rst). Its layouts are those of release 1.0 (commit bb48991, run release-1.0), rebuilt with every database's SHA-256 unchanged; it adds to `make signoff` the proof that the one surviving mutant changes no port value and the ASAP7 DRC deck on every window of the die.

A triple-band GNSS direct-RF digital down-converter. It takes four 8-bit samples per clock from the converter back end, mixes each band (E1, E5, E6) with its own LO at a multiple of Fs/16, decimates by 16 through three multiplierless half-bands and a channel FIR, and delivers complex 8-bit I and Q per band at one sample per four clocks, with a valid and a time mark at a latency that is equal across bands. Configuration is in-band on a 32-bit command stream with replies on a 32-bit response stream. One flat SystemVerilog RTL is hardened on ASAP7 at 1.0 GHz and on IHP SG13G2 at 166 MHz.

![ASAP7 routed layout without the M8 and M9 grid, E1 to E6 lanes north to south](runs/ddc_asap7_route.png)

Both levels are signed off in run release-1.1: the whole `signoff run` ends in SIGNOFF PASS on ASAP7 and on IHP SG13G2, with the modes `func` and `shift` at the slow, typical and fast corners, and the own checks, the scan flush of the final netlists, the read-back of the committed views and the four-state check pass on both. Both layouts go through the ECO stage as their last layout stage (hold repair on extracted parasitics, port registers moved nearer the mean clock arrival, and on ASAP7 the Vt recovery).

The RTL is frozen at 45f7a73 (runs/rtl_freeze.rst). The outline follows its cell area at 60% (ASAP7) and 58% (IHP) utilization: the ASAP7 die is 179.28 x 89.64 um (16,071 um2) and the IHP die 2,010.96 x 1,005.48 um (2.022 mm2).

## Targets and measured results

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

Closed: specification, interface, design review table, integration notes and hand-off views (`make KIT=asap7 handoff`, LEF and Liberty committed in views/), bit-exact model and cases, RTL (frozen), testbench (11 runs on RTL and on both netlists, and a gate bench on RTL for the clock gates), coverage (100%, in CI), mutants, scan and clock tree, routing, the ECO stage on both kits (runs/eco.rst), ASAP7 leakage recovery, GDS and views on both kits, whole sign-off with SIGNOFF PASS on both levels, own checks, scan flush through all eight chains of both final netlists, read-back of the committed views, four-state check, ASAP7 DRC on every window, proof that the surviving shift mutant changes no port value. Wall time per stage: runs/make_signoff.rst.

Open, with what is known:

- The ASAP7 DRC deck has judged every one of the die's 162 windows, all clean, over the 15 draws of `make drc-coverage` in run release-1.1 (and in run drc-coverage-1.0 on the release-1.0 layout; runs/drc_coverage.rst). About 15,000 markers in 14 to 20 rule classes that stock blocks also break are not judged, and the kits' density rules are not run.
- The ECO stage lays every signal wire again, because the detailed router does not read a routed database's own wires back faithfully (runs/eco.rst): an ECO costs one more detailed route (ASAP7 21 minutes at 8 threads, IHP 24 minutes at 4).
- The gate bench that catches clock gates held open runs in sign-off's coverage and mutants checks only; a `--release` counts the design's own bench alone, which leaves control mutants at 90% (tb/README.rst). One mutant of the second draw (E1's shift loaded one edge late) survives sign-off's mutation check; `make formal` proves that it changes no port value, which sign-off's own one-minute proof leaves undecided (tb/README.rst).
- The ASAP7 grid has M8 only as a ring, not as horizontal straps between the M9 straps (runs/asap7_power_grid.rst).
- Placed cells exceed the plan's estimate on both kits (above).
- No clock-path transition limit is set in the SDC, so the own clock-slew check is not applicable; sign-off's clock check limits clock-pin slew.
- The three SPEF files of each kit's hand-off come from the kit's one set of extraction rules and are the same.

signoff/pending is empty.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model checks, `signoff run --only lock,design,bench,mutants` and `--only coverage` on both levels, the four-state Icarus check, the proof of `make formal`, the read-back of the committed views of both kits, the flow through global placement on both kits with the flow's own constraint, supply, floorplan and scan checks, and `signoff run --early` on both placed databases (18 minutes in a clean clone with an empty HOME on baecd55, whose code is release 1.1's).

`make signoff` rebuilds both levels from a clean checkout to GDS and views, the ECO stage included (ASAP7 at 8 threads and IHP at 4, side by side), runs the whole sign-off of each with `--record`, then the own checks, the scan flush of both final netlists, the read-back of the committed views (`make KIT=asap7 views-check`, runs/views_check.rst), the hand-off folders, the four-state check, `make formal` and `make drc-coverage` (the ASAP7 DRC deck on every window, runs/drc_coverage.rst); wall time per stage is in runs/make_signoff.rst (2 h 13 min in run release-1.1, of which 25 minutes are the DRC draws). `make signoff RUN=NAME` names the run in the hand-off manifests. Other targets: `make cases`, `make model-check`, `make bench`, `make KIT=asap7 synth floorplan place cts global_route detail_route fill eco final views` (and `KIT=sg13g2`), `make KIT=asap7 own-checks`, `make KIT=asap7 scan-flush`, `make four-state`, `make formal`, `make drc-coverage`, `make pictures`. The views stage writes the LEF, Liberty and SPEF for the slow, typical and fast corners, the final netlist and the SDC of each mode to build/flow/KIT/views/; `make KIT=asap7 handoff` collects them with the GDS and a manifest into build/handoff/KIT/, and `make KIT=asap7 views-commit` renews the LEF and Liberty committed under views/KIT/, which sign-off holds to the built ones.

Tools the project needs, all on the machine image: `signoff` (the project's sign-off), Yosys with read_slang, SymbiYosys with ABC, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the ASAP7 and IHP SG13G2 kits with OpenROAD-flow-scripts' platform files. `.ci/run` installs the Debian and Python packages it uses.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, FIR coefficient table |
| rtl/ | RTL, one module per file; rtl/asap7/ and rtl/sg13g2/ hold the kit wrappers |
| model/ | reference model, FIR design rule, case generator, alias check |
| tests/cases/ | generated stimulus and expected outputs |
| tests/scan/, tests/four_state/, tests/formal/ | scan flush, four-state check and the shift-mutant proof |
| tb/ | top-level testbench |
| constraints/ | SDC per kit and mode |
| flow/ | synthesis and physical design scripts, make rules |
| designs/, signoff/ | design descriptions, sign-off configurations and own checks per level |
| runs/ | runs table, run records, layout pictures, sign-off figures |
