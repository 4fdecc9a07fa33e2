# Assemblage-DDC

Release 1.3 is commit 6fef88b, signed off by run release-1.3: one `make signoff` in a clean clone of that commit, then `signoff run signoff/NAME.toml --release` on both levels (runs/release.rst). The scripts and patches of the sat_count ECO, by which release 1.2 was made, stay in eco/ outside the build and CI and run at commit b426376.

Earlier releases, each from one `make signoff` in a clean clone (runs/release.rst): 1.2 is commit b426376 (run release-1.2, the ECO sat_count on the release 1.1 layouts), 1.1 is commit 8a398f9 (run release-1.1) and 1.0 is commit bb48991 (run release-1.0).

A triple-band GNSS direct-RF digital down-converter. It takes four 8-bit samples per clock from the converter back end, mixes each band (E1, E5, E6) with its own LO at a multiple of Fs/16, decimates by 16 through three multiplierless half-bands and a channel FIR, and delivers complex 8-bit I and Q per band at one sample per four clocks, with a valid and a time mark at a latency that is equal across bands. Configuration is in-band on a 32-bit command stream with replies on a 32-bit response stream. One flat SystemVerilog RTL is hardened on ASAP7 at 1.0 GHz and on IHP SG13G2 at 166 MHz.

![ASAP7 routed layout without the M8 and M9 grid, E1 to E6 lanes north to south](runs/ddc_asap7_route.png)

The RTL was frozen at 45f7a73, and every later change is listed with its reason in runs/rtl_freeze.rst. The outline was sized from the frozen cell area at 60% (ASAP7) and 58% (IHP) utilization and is locked: the ASAP7 die is 179.28 x 89.64 um (16,071 um2) and the IHP die 2,010.96 x 1,005.48 um (2.022 mm2).

## Targets and measured results

Figures of the 1.3 columns come from run release-1.3 on 6fef88b: the whole `signoff run` of each level with `--record` in `make signoff` (runs/signoff.csv), the own checks, the scan flush, the read-back of the committed views, the four-state check, the proofs and `make drc-coverage` of the same run, and `--release` on both levels after it. The 1.2 columns are those of the ECO levels in run release-1.2 (runs/release.rst).

| target | limit | ASAP7 1.2 | ASAP7 1.3 | IHP 1.2 | IHP 1.3 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| release verdict (`--release`) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (design bench alone: mutants 100% / 85%) | SIGNOFF PASS | SIGNOFF PASS (design bench alone: mutants 100% / 85%) |
| clock, functional | 1.0 GHz / 166 MHz | 1.000 ns | 1.000 ns | 6.024 ns | 6.024 ns |
| outputs per band per cycle | at least 0.25 | 0.25 | 0.25 | 0.25 | 0.25 |
| band latency spread | 0 cycles | 0 | 0 | 0 | 0 |
| coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% |
| mutants caught, all / control | 85% / 70% | 100% / 90% | 100% / 95% (design bench alone 100% / 85%) | 100% / 90% | 100% / 95% (design bench alone 100% / 85%) |
| setup slack, func, slow corner | not negative (ASAP7 goal +30 ps) | +37.3 ps | +38.5 ps | +0.131 ns | +0.205 ns |
| hold slack, fast corner, both modes | not negative (ASAP7 goal +10 ps) | +10.2 ps | +16.6 ps | +0.095 ns | +0.094 ns |
| clock insertion, slow corner | 350 ps / 2.7 ns | 310.4 ps | 300.2 ps | 2.129 ns | 2.166 ns |
| port registers from mean arrival, worst corner | 50 ps / 0.3 ns (ASAP7 goal 35 ps, insertion at most 330 ps) | 27.7 ps | 25.1 ps (23.2 / 23.8 / 25.1 at SS / TT / FF) | 0.177 ns | 0.127 ns (-0.127 / +0.090 / +0.087 at slow / typical / fast) |
| clock-pin slew, typical | 60 ps / 150 ps | -- | 41.7 ps | -- | 97.5 ps |
| detailed route violations | none | 0 | 0 | 0 | 0 |
| DRC | no marker (ASAP7: none beyond a stock block's classes) | 0 judged, all 162 windows over 17 draws | 0 judged, all 162 windows over 22 draws (`make drc-coverage`, runs/drc_coverage.rst) | 0 | 0 |
| LVS | match | pass | pass (no deck: wiring traced to cell pins) | pass | pass |
| static IR drop | 2% / 3% | 1.30% | 0.99% | 0.15% | 0.17% |
| workload power | recorded | 28.27 mW | 28.24 mW | 137.3 mW | 137.5 mW |
| leakage, TT 25 C | recorded | 0.0134 mW | 0.0138 mW | 0.018 mW | 0.018 mW |
| ASAP7 Vt mix | SLVT at most 32%, RVT at least 30% | 0.03% SLVT, 96.75% RVT | 0.15% SLVT, 97.09% RVT | one Vt | one Vt |
| utilization at the floorplan | 60% / 58%, within 1 point | -- | 60.21% | -- | 57.75% |
| die area | 16,070 to 16,071 um2 / 2,021,900 to 2,022,000 um2 | 16,071 | 16,071 | 2,021,980 | 2,021,980 |
| placed cells | plan 45,000 / 29,000 | 60,989 | 60,897 | 72,563 | 72,327 |
| synthesized cells, size check | 135,000 / 87,000 | -- | 59,059 | -- | 65,226 without buffers |
| TopMetal2 | empty, TM2.bR | -- | -- | 0 shapes | 0 shapes |
| scan chains, flush of all 8 | every bit | 1276/1277, pass | 1283 each, pass (1795 edges) | 1272/1273, pass | 1279 each, pass (1791 edges) |
| committed views read back | pins, directions, arcs | pass | pass | pass | pass |
| no unknown control output after reset | Icarus, four-state | pass | pass | pass | pass |
| proofs: shift mutant, count stop, reply queue bound | proof, copies that must fail do | proved | proved, each copy fails (`make formal`) | same RTL | same RTL |

The placed cell counts exceed the plan on both kits at every FIR length. The channel FIRs hold about 55% of each lane, so `FIR_TAPS` is 22, the shortest length that meets the specification's 48 dB alias rejection (runs/first_placement.rst). The locked ceilings (with the 1.5x synthesis allowance) are met.

## Status

Release 1.3 is signed off: in run release-1.3 both levels gave SIGNOFF PASS, in the whole run of `make signoff` and at `--release`, and every other step of `make signoff` passed (the table above). No item of any level is listed in signoff/pending.

Open, with what is known:

- Mutant 96 of the default draw (a count that passes 0xFFFF) survives the bench, since no run counts to 0xFFFF; `make formal` runs it as a copy of the register block that fails the proof. A saturation run that counts on to 0xFFFF caught it, but took the bench from about 67,100 to about 314,000 clocks, which sign-off repeats on both netlists (tb/README.rst).
- At a `--release`, which counts the design's own bench alone, control mutants stand at 85% (bar 70%); the gate bench catches the rest.
- About 15,000 ASAP7 DRC markers in rule classes that stock blocks also break are not judged, and the kits' density rules are not run.
- The ECO stage of the flow lays every signal wire again, because the detailed router does not read a routed database's own wires back faithfully (runs/eco.rst).
- One mutant of the second draw (E1's shift loaded one edge late) survives sign-off's mutation check; `make formal` proves that it changes no port value (tb/README.rst).
- The ASAP7 grid has M8 only as a ring, not as horizontal straps between the M9 straps (runs/asap7_power_grid.rst).
- Placed cells exceed the plan's estimate on both kits (above).
- No clock-path transition limit is set in the SDC, so the own clock-slew check is not applicable; sign-off's clock check limits clock-pin slew.
- The three SPEF files of each kit's hand-off come from the kit's one set of extraction rules and are the same.
- The lock check is not applicable in a clone placed where the specification's lock does not lie beside it (it ran and passed in run release-1.3).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model checks, `signoff run --only lock,design,bench,mutants` and `--only coverage` on both levels, the four-state Icarus check, the three proofs of `make formal` with the copies that must fail, the read-back of the committed views of both kits, the flow through global placement on both kits with the flow's own constraint, supply, floorplan and scan checks, and `signoff run --early` on both placed databases (34 minutes in a clean clone with an empty HOME on 1f143a5, with the release runs sharing the machine).

`make signoff` builds both levels from a clean checkout to GDS and views (ASAP7 at 8 threads and IHP at 4, side by side), runs the whole sign-off of each with `--record`, then the own checks, the scan flush, the read-back of the committed views, the hand-off folders, the four-state check, `make formal` and `make drc-coverage` on the ASAP7 layout. Wall time per stage is in runs/make_signoff.rst (releases 1.0 to 1.2) and runs/release.rst (release 1.3: 4,381 s for ASAP7 and 5,560 s for IHP to views, side by side, then 1,141 s and 1,761 s of whole sign-off). `make signoff RUN=NAME` names the run in the hand-off manifests. Other targets: `make cases`, `make model-check`, `make bench`, `make KIT=asap7 synth floorplan place cts global_route detail_route fill eco final views` (and `KIT=sg13g2`), `make KIT=asap7 own-checks`, `make KIT=asap7 scan-flush`, `make four-state`, `make formal`, `make drc-coverage`, `make pictures`, `make release-digest` and `make release-check`. The views stage writes the LEF, Liberty and SPEF for the slow, typical and fast corners, the final netlist and the SDC of each mode to build/flow/KIT/views/; `make KIT=asap7 handoff` collects them with the GDS and a manifest into build/handoff/KIT/, and `make KIT=asap7 views-commit` renews the LEF and Liberty committed under views/KIT/, which sign-off holds to the built ones. views/KIT_eco_sat_count/ holds the views of the release 1.2 ECO levels, whose sign-off configurations (signoff/ddc_KIT_eco_sat_count.toml) run at b426376.

Tools the project needs, all on the machine image: `signoff` (the project's sign-off), Yosys with read_slang, SymbiYosys with ABC, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with numpy, and the ASAP7 and IHP SG13G2 kits with OpenROAD-flow-scripts' platform files. `.ci/run` installs the Debian and Python packages it uses.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, FIR coefficient table |
| rtl/ | RTL, one module per file; rtl/asap7/ and rtl/sg13g2/ hold the kit wrappers |
| model/ | reference model, FIR design rule, case generator, alias check |
| tests/cases/ | generated stimulus and expected outputs |
| tests/scan/, tests/four_state/, tests/formal/ | scan flush, four-state check, the proofs of the shift mutant, the counts and the reply queue |
| eco/ | scripts and patches of the ECO of release 1.2, outside the build (eco/README.rst) |
| tb/ | top-level testbench |
| constraints/ | SDC per kit and mode |
| flow/ | synthesis and physical design scripts, make rules |
| designs/, signoff/ | design descriptions, sign-off configurations (released and ECO levels) and own checks |
| runs/ | runs table, run records, layout pictures, sign-off figures |
