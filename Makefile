KIT ?= asap7
LEVEL_asap7 := ddc_asap7
LEVEL_sg13g2 := ddc_sg13g2
LEVELS := ddc_asap7 ddc_sg13g2
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

export TMPDIR := /tmp

.PHONY: help coeffs cases model-check model-test model bench mutants coverage early four-state formal scan-flush signoff ci

help:
	@echo "targets: coeffs cases model-check model-test bench mutants coverage four-state formal ci signoff"
	@echo "flow:    make KIT=asap7|sg13g2 synth floorplan place cts_trial; make ci-flow"

# reference model and generated files
coeffs:
	$(PYTHON) model/gen_coeffs.py

cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/check_alias.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_coeffs.py --check
	$(PYTHON) model/gen_cases.py --check

model: model-test model-check

# sign-off groups that need only the sources
bench:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

mutants:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/$$level.mutants || exit 1; done

coverage:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/$$level.coverage || exit 1; done

# own simulation checks: no unknown control output after reset (Icarus), and a flush of every scan chain
four-state:
	tests/four_state/run.sh

scan-flush:
	DB=$(DB) tests/scan/run.sh $(KIT)

# own proofs: the output shift loaded one edge late changes no port value (tests/formal/shift_load.sv), the
# saturation counts stop at 0xFFFF, keep a clear's own event and reset (tests/formal/sat_count.sv), and the reply
# queue never overflows (tests/formal/reply_room.sv)
formal:
	tests/formal/run.sh

# constraints and taps of each level on its globally placed database
early:
	$(SIGNOFF) run signoff/ddc_asap7.toml -j $(SIGNOFF_JOBS) --early build/flow/asap7/3_1_global_place.odb --out build/signoff/ddc_asap7.early
	$(SIGNOFF) run signoff/ddc_sg13g2.toml -j $(SIGNOFF_JOBS) --early build/flow/sg13g2/3_1_global_place.odb --out build/signoff/ddc_sg13g2.early

# the test command of continuous integration
ci: model
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory coverage
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory KIT=asap7 views-check
	$(MAKE) --no-print-directory KIT=sg13g2 views-check
	$(MAKE) --no-print-directory -j2 ci-flow
	$(MAKE) --no-print-directory early

# both levels from a clean checkout to GDS and views, side by side (ASAP7 at eight threads, IHP at four), the
# whole sign-off run of each, then the own checks, the scan flush, the read-back of the committed views, the
# hand-off folders, the four-state check, the proofs and the ASAP7 DRC over the whole die; every step runs even
# after one fails, and the target fails at the end; each kit's wall time per stage goes to
# build/flow/KIT/stage_times.txt
THREADS_asap7 := 8
THREADS_sg13g2 := 4
# both kits go from fill through the ECO stage (flow/eco.tcl, flow/eco_route.tcl) to final
ECO_asap7 := 1
ECO_sg13g2 := 1

.PHONY: signoff-kits signoff-kit-asap7 signoff-kit-sg13g2
signoff-kits: signoff-kit-asap7 signoff-kit-sg13g2
signoff-kit-asap7 signoff-kit-sg13g2:
	$(MAKE) --no-print-directory KIT=$(patsubst signoff-kit-%,%,$@) THREADS=$(THREADS_$(patsubst signoff-kit-%,%,$@)) \
		ECO=$(ECO_$(patsubst signoff-kit-%,%,$@)) signoff-flow

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-kits || failed=1; \
	$(MAKE) --no-print-directory own-checks-all || failed=1; \
	for kit in asap7 sg13g2; do \
		$(MAKE) --no-print-directory KIT=$$kit DB=build/flow/$$kit/6_final.odb scan-flush || failed=1; \
		$(MAKE) --no-print-directory KIT=$$kit views-check || failed=1; \
		$(MAKE) --no-print-directory KIT=$$kit handoff || failed=1; \
	done; \
	$(MAKE) --no-print-directory four-state || failed=1; \
	$(MAKE) --no-print-directory formal || failed=1; \
	$(MAKE) --no-print-directory drc-coverage || failed=1; \
	test $$failed -eq 0

# ASAP7 DRC over the whole die: sign-off's drc check judges 36 of the die's 162 windows of 10 um, drawn by
# --seed with more weight on windows with more signal wires; the first 15 draws (0 is the whole run's) together
# judge every window of the release-1.0 layout (runs/drc_coverage.rst), the next two the windows (9,0) and (15,8)
# that the first 15 missed on the ASAP7 ECO layout of release 1.2, and the last five the windows (8,0), (13,0),
# (14,0), (15,0) and (17,0) that the first 17 missed on the layout of release 1.3. Five at a time, three cores each; the table
# of the first draw that judged each window goes to build/signoff/drc_coverage/drc_windows.txt, and the target
# fails on a draw that fails and on a window that no draw judged
DRC_SEEDS := 0 2 3 10 13 15 20 42 75 91 116858 184801 202052 244751 299962 182460 21031 213578 122479 174666 103847 39333
DRC_CONFIG ?= signoff/ddc_asap7.toml
DRC_JOBS ?= 5
DRC_COVERAGE_OUT ?= build/signoff/drc_coverage
# the locked outline of ddc_asap7, in um
DRC_DIE_asap7 := 179.28 89.64

.PHONY: drc-coverage
drc-coverage:
	mkdir -p $(DRC_COVERAGE_OUT)
	$(MAKE) --no-print-directory -j$(DRC_JOBS) $(foreach seed,$(DRC_SEEDS),drc-seed-$(seed))
	$(PYTHON_EXE) flow/drc_windows.py --die $(DRC_DIE_asap7) \
		$(foreach seed,$(DRC_SEEDS),--run $(seed) $(DRC_COVERAGE_OUT)/seed$(seed)/drc) \
		--table $(DRC_COVERAGE_OUT)/drc_windows.txt

drc-seed-%:
	$(SIGNOFF) run $(DRC_CONFIG) --only drc --seed $* -j 3 --out $(DRC_COVERAGE_OUT)/seed$* \
		> $(DRC_COVERAGE_OUT)/seed$*.log 2>&1 || { tail -5 $(DRC_COVERAGE_OUT)/seed$*.log; exit 1; }
	@tail -1 $(DRC_COVERAGE_OUT)/seed$*.log

# every database of a release's build by SHA-256, and the check of a rebuild against that list
RELEASE_DIGEST := runs/release-1.3.sha256
RELEASE_DIGEST_FILES := 1_synth.v 1_synth.odb 2_floorplan.odb 3_1_global_place.odb 3_1_global_place.chains 3_place.odb \
	4_cts.odb 5_1_global_route.odb 5_route.odb 5_3_fill.odb 5_4_eco_global_route.odb 5_4_eco.odb 6_final.odb 6_final.def

.PHONY: release-digest release-check release-check-kit
release-digest:
	( echo "# SHA-256 of every database of run $(RUN), written by make release-digest RUN=$(RUN)"; \
	  for kit in asap7 sg13g2; do sha256sum $(foreach file,$(RELEASE_DIGEST_FILES),build/flow/$$kit/$(file)) || exit 1; done ) \
		> $(RELEASE_DIGEST)

release-check:
	sha256sum --check --strict $(RELEASE_DIGEST)

release-check-kit:
	grep ' build/flow/$(KIT)/' $(RELEASE_DIGEST) | sha256sum --check --strict -

# the routed layout pictures in runs/, from each kit's final DEF, with the grid's top layers and cell outlines left out
.PHONY: pictures
pictures:
	$(PYTHON_EXE) flow/layout_picture.py asap7 build/flow/asap7/6_final.def runs/ddc_asap7_route.png --width 900 --hide M9 M8 V8
	$(PYTHON_EXE) flow/layout_picture.py sg13g2 build/flow/sg13g2/6_final.def runs/ddc_sg13g2_route.png --width 900 --hide TopMetal1 TopVia1

-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include signoff/checks.mk
