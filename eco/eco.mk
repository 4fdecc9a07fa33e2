# ECOs on the released databases: make KIT=asap7|sg13g2 ECO_NAME=NAME eco
ECO_NAME ?= sat_count
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_OUT := $(ECO_BUILD)/$(KIT)
ECO_LEVEL := ddc_$(KIT)_eco_$(ECO_NAME)
ECO_PATCHES := $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/tests.patch)
ECO_ENV := KIT=$(KIT) THREADS=$(THREADS) FLOW_OUT=$(ECO_OUT) DESIGN_JSON=$(ECO_SOURCE)/designs/$(FLOW_LEVEL).json \
	RELEASED=$(FLOW_OUT) ECO_DIR=$(ECO_DIR)

ECO_SOURCE_FILES := $(shell find rtl tb model tests designs -type f 2>/dev/null | LC_ALL=C sort)
ECO_SOURCE_HASH := $(call flow_hash,eco-source $(ECO_NAME),$(ECO_PATCHES) $(ECO_SOURCE_FILES) eco/source.py)
ECO_SOURCE_STAMP := $(ECO_BUILD)/source.$(ECO_SOURCE_HASH).stamp
# synthesis reads only the rtl, so bench and model changes leave it and the stages after it as they are
ECO_RTL_FILES := $(filter rtl/%,$(ECO_SOURCE_FILES)) designs/$(FLOW_LEVEL).json
ECO_SYNTH_HASH := $(call flow_hash,eco-synth $(ECO_NAME) $(KIT),$(wildcard $(ECO_DIR)/rtl.patch) $(ECO_RTL_FILES) eco/source.py $(FLOW_SETTINGS) flow/synth.tcl flow/synth_odb.tcl)
ECO_SYNTH_STAMP := $(ECO_OUT)/1_synth.$(ECO_SYNTH_HASH).stamp

# one stage with its wall time in the ECO's stage_times.txt: $(call eco_timed,STAGE,COMMAND)
eco_timed = ( start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status, $(THREADS) threads, $$(date -u +%FT%TZ)" >> $(ECO_OUT)/stage_times.txt; exit $$status )

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SOURCE_STAMP):
	mkdir -p $(ECO_BUILD)
	rm -f $(ECO_BUILD)/source.*.stamp
	$(PYTHON) eco/source.py --out $(ECO_SOURCE) $(foreach patch,$(ECO_PATCHES),--patch $(patch))
	touch $@

# the patched rtl through the release's own synthesis script; the sources are an order-only prerequisite, since
# the stamp's key holds the rtl's content and a change of the bench or model alone must not redo synthesis
$(ECO_SYNTH_STAMP): | $(ECO_SOURCE_STAMP)
	mkdir -p $(ECO_OUT)
	rm -f $(ECO_OUT)/1_synth.*.stamp
	$(call eco_timed,1_synth,$(ECO_ENV) yosys -q -l $(ECO_OUT)/1_synth.log -c flow/synth.tcl)
	touch $@

# the changed registers' cones copied into the released final database, placed, stitched and clocked, with the
# changed nets' wires destroyed for routing; ECO_RELEASED holds the released 6_final.odb and 1_synth.v
ECO_RELEASED ?= $(FLOW_OUT)
# cut points (reuse.py): with "on", the patched cones take released nets that cec proves equal instead of copies of
# their gates. Both kits copy every cone gate: the new loads on the released write decode cost setup at the
# placement estimate of the repair stage (ASAP7 -101 ps with cut points against -8 ps without, IHP -0.338 ns
# against +0.033 ns; runs/eco_sat_count.rst)
ECO_REUSE_asap7 := off
ECO_REUSE_sg13g2 := off
# IHP: the ECO's cells placed again by timing-driven global placement among the locked released cells (place.tcl);
# ASAP7's ECO cells keep edit.py's placement, which met every target there (run eco-sat-count-asap7-4)
ECO_PLACE_sg13g2 := $(ECO_DIR)/place.tcl
ECO_NETLIST_SCRIPTS := $(ECO_DIR)/netlist.py $(ECO_DIR)/changed.py $(ECO_DIR)/reuse.py $(ECO_DIR)/edit.py $(ECO_DIR)/check.py \
	$(ECO_PLACE_$(KIT))
ECO_NETLIST_HASH := $(call flow_hash,$(ECO_SYNTH_HASH)$(if $(filter off,$(ECO_REUSE_$(KIT))), reuse-off),$(wildcard $(ECO_RELEASED)/6_final.odb $(ECO_RELEASED)/1_synth.v) $(ECO_NETLIST_SCRIPTS) $(FLOW_SETTINGS))
ECO_NETLIST_STAMP := $(ECO_OUT)/5_1_eco_netlist.$(ECO_NETLIST_HASH).stamp
ECO_PYTHON_OPENROAD := openroad -python -exit -no_init -threads $(THREADS)

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST_STAMP)

$(ECO_NETLIST_STAMP): $(ECO_SYNTH_STAMP) $(if $(filter $(FLOW_OUT),$(ECO_RELEASED)),$(FINAL_STAMP))
	@test -f $(ECO_RELEASED)/6_final.odb -a -f $(ECO_RELEASED)/1_synth.v || { echo "no released 6_final.odb and 1_synth.v in $(ECO_RELEASED)"; exit 1; }
	rm -f $(ECO_OUT)/5_1_eco_netlist.*.stamp
	$(call eco_timed,5_1_eco_registers,$(PYTHON) $(ECO_DIR)/changed.py --kit $(KIT) --released $(ECO_RELEASED)/1_synth.v \
		--changed $(ECO_OUT)/1_synth.v --out $(ECO_OUT)/5_1_eco_netlist.registers --folder $(ECO_OUT))
	mkdir -p $(ECO_OUT)/reuse
	$(if $(filter off,$(ECO_REUSE_$(KIT))),echo "# cut points off for $(KIT): every gate of the changed cones is copied" \
		> $(ECO_OUT)/5_1_eco_netlist.reuse,$(call eco_timed,5_1_eco_reuse,$(PYTHON) $(ECO_DIR)/reuse.py --kit $(KIT) \
		--released $(ECO_RELEASED)/1_synth.v --changed $(ECO_OUT)/1_synth.v --registers $(ECO_OUT)/5_1_eco_netlist.registers \
		--out $(ECO_OUT)/5_1_eco_netlist.reuse --folder $(ECO_OUT)/reuse))
	$(call eco_timed,5_1_eco_netlist,$(ECO_PYTHON_OPENROAD) $(ECO_DIR)/edit.py --kit $(KIT) --released $(ECO_RELEASED)/6_final.odb \
		--netlist $(ECO_OUT)/1_synth.v --changed $(ECO_OUT)/5_1_eco_netlist.registers --reuse $(ECO_OUT)/5_1_eco_netlist.reuse --out $(ECO_OUT) \
		> $(ECO_OUT)/5_1_eco_netlist.log 2>&1 || { tail -20 $(ECO_OUT)/5_1_eco_netlist.log; false; })
	$(if $(ECO_PLACE_$(KIT)),$(call eco_timed,5_1_eco_place,$(ECO_ENV) $(OPENROAD) -log $(ECO_OUT)/5_1_eco_place.log \
		$(ECO_PLACE_$(KIT)) > /dev/null || { tail -20 $(ECO_OUT)/5_1_eco_place.log; false; }))
	$(call eco_timed,5_1_eco_check,{ $(ECO_PYTHON_OPENROAD) $(ECO_DIR)/check.py --kit $(KIT) --released $(ECO_RELEASED)/6_final.odb \
		--eco $(ECO_OUT)/5_1_eco_netlist.odb --chains $(ECO_OUT)/5_1_eco_netlist.chains --nets $(ECO_OUT)/5_1_eco_netlist.nets \
		> $(ECO_OUT)/5_1_eco_check.log 2>&1; result=$$?; grep '^eco check\|^FAIL' $(ECO_OUT)/5_1_eco_check.log; test $$result -eq 0; })
	touch $@

# after the netlist stage: setup repair on placement estimates, the held-wire route of every net without wires,
# setup and hold repair on extracted parasitics, the held-wire route of the nets that it changed, and fill, which
# on ASAP7 first swaps cells of the last setup misses to a faster Vt on parasitics extracted from the routed
# layout; each stage is keyed by the stage before it and by its own scripts
ECO_STAGE_ENV = $(ECO_ENV) ECO_STAGE=$(1) ECO_FROM=$(2)
ECO_ROUTE_SCRIPTS := $(addprefix $(ECO_DIR)/,route_clear.py route_rounds.py route.py route_splice.py route_wires.py)
ECO_REPAIR_HASH := $(call flow_hash,$(ECO_NETLIST_HASH),$(ECO_DIR)/repair.tcl)
ECO_ROUTE_HASH := $(call flow_hash,$(ECO_REPAIR_HASH),$(ECO_ROUTE_SCRIPTS))
ECO_REPAIR_EXTRACTED_HASH := $(call flow_hash,$(ECO_ROUTE_HASH),$(ECO_DIR)/repair.tcl $(ECO_DIR)/extract.tcl)
ECO_ROUTE_REPAIR_HASH := $(call flow_hash,$(ECO_REPAIR_EXTRACTED_HASH),$(ECO_ROUTE_SCRIPTS))
ECO_FILL_HASH := $(call flow_hash,$(ECO_ROUTE_REPAIR_HASH),$(ECO_DIR)/fill.tcl $(ECO_DIR)/extract.tcl $(ECO_DIR)/route_compare.py)
ECO_FINAL_HASH := $(call flow_hash,$(ECO_FILL_HASH),flow/final.tcl)
ECO_VIEWS_HASH := $(call flow_hash,$(ECO_FINAL_HASH) $(VIEW_MODES),flow/views.tcl flow/views_sdc.tcl)

ECO_REPAIR_STAMP := $(ECO_OUT)/5_2_eco_repair.$(ECO_REPAIR_HASH).stamp
ECO_ROUTE_STAMP := $(ECO_OUT)/5_3_eco_route.$(ECO_ROUTE_HASH).stamp
ECO_REPAIR_EXTRACTED_STAMP := $(ECO_OUT)/5_4_eco_repair.$(ECO_REPAIR_EXTRACTED_HASH).stamp
ECO_ROUTE_REPAIR_STAMP := $(ECO_OUT)/5_5_eco_route.$(ECO_ROUTE_REPAIR_HASH).stamp
ECO_FILL_STAMP := $(ECO_OUT)/5_6_eco_fill.$(ECO_FILL_HASH).stamp
ECO_FINAL_STAMP := $(ECO_OUT)/6_final.$(ECO_FINAL_HASH).stamp
ECO_VIEWS_STAMP := $(ECO_OUT)/views/views.$(ECO_VIEWS_HASH).stamp

.PHONY: eco eco-repair eco-route eco-fill eco-final eco-views

eco-repair: $(ECO_REPAIR_STAMP)
eco-route: $(ECO_ROUTE_REPAIR_STAMP)
eco-fill: $(ECO_FILL_STAMP)
eco-final: $(ECO_FINAL_STAMP)
eco-views: $(ECO_VIEWS_STAMP)
eco: $(ECO_VIEWS_STAMP)

# $(call eco_repair,STAGE,FROM,PARASITICS,ADDED CELL LISTS,CHANGED NET LISTS)
eco_repair = $(call eco_timed,$(1),$(call ECO_STAGE_ENV,$(1),$(2)) ECO_PARASITICS=$(3) ECO_ADDED="$(4)" ECO_CHANGED="$(5)" \
	$(OPENROAD) -log $(ECO_OUT)/$(1).log $(ECO_DIR)/repair.tcl)

# $(call eco_route,STAGE,FROM,NET LISTS,CELL LISTS): the listed nets, and the released nets whose wiring on the
# pin layers lies over the listed cells, routed in a scratch session where every other net is held as special
# wiring, and their wires spliced into the database; a held net that a violation names is routed in the next round
ECO_PIN_LAYERS_asap7 := M1 V1 M2 --outline-layers M2
ECO_PIN_LAYERS_sg13g2 := Metal1 Via1 Metal2
eco_route = $(call eco_timed,$(1)_clear,$(ECO_ENV) $(ECO_PYTHON_OPENROAD) $(ECO_DIR)/route_clear.py --eco $(ECO_OUT)/$(2).odb \
		--cells $(4) --nets $(3) --layers $(ECO_PIN_LAYERS_$(KIT)) --out $(ECO_OUT)/$(1).nets) && \
	$(call eco_timed,$(1),$(ECO_ENV) $(ECO_PYTHON_OPENROAD) $(ECO_DIR)/route_rounds.py --eco $(ECO_OUT)/$(2).odb --def $(ECO_OUT)/$(2).def \
		--nets $(ECO_OUT)/$(1).nets --out $(ECO_OUT)/$(1)_scratch.odb --threads $(THREADS) > $(ECO_OUT)/$(1).log 2>&1 \
		|| { tail -20 $(ECO_OUT)/$(1).log; false; }) && \
	$(call eco_timed,$(1)_splice,$(ECO_ENV) $(ECO_PYTHON_OPENROAD) $(ECO_DIR)/route_splice.py --eco $(ECO_OUT)/$(2).odb \
		--scratch $(ECO_OUT)/$(1)_scratch.odb --nets $(ECO_OUT)/$(1).nets --out $(ECO_OUT)/$(1).odb \
		> $(ECO_OUT)/$(1)_splice.log 2>&1 || { tail -20 $(ECO_OUT)/$(1)_splice.log; false; })

$(ECO_REPAIR_STAMP): $(ECO_NETLIST_STAMP)
	rm -f $(ECO_OUT)/5_2_eco_repair.*.stamp
	$(call eco_repair,5_2_eco_repair,5_1_eco_netlist,placement,$(ECO_OUT)/5_1_eco_netlist.cells,$(ECO_OUT)/5_1_eco_netlist.nets)
	touch $@

$(ECO_ROUTE_STAMP): $(ECO_REPAIR_STAMP)
	rm -f $(ECO_OUT)/5_3_eco_route.*.stamp
	$(call eco_route,5_3_eco_route,5_2_eco_repair,$(ECO_OUT)/5_1_eco_netlist.nets $(ECO_OUT)/5_2_eco_repair.nets,\
		$(ECO_OUT)/5_1_eco_netlist.cells $(ECO_OUT)/5_2_eco_repair.cells)
	touch $@

$(ECO_REPAIR_EXTRACTED_STAMP): $(ECO_ROUTE_STAMP)
	rm -f $(ECO_OUT)/5_4_eco_repair.*.stamp
	$(call eco_timed,5_4_eco_extract,$(call ECO_STAGE_ENV,5_4_eco_repair,5_3_eco_route) \
		$(OPENROAD) -log $(ECO_OUT)/5_4_eco_extract.log $(ECO_DIR)/extract.tcl)
	$(call eco_repair,5_4_eco_repair,5_3_eco_route,extracted,\
		$(ECO_OUT)/5_1_eco_netlist.cells $(ECO_OUT)/5_2_eco_repair.cells,$(ECO_OUT)/5_3_eco_route.nets)
	touch $@

$(ECO_ROUTE_REPAIR_STAMP): $(ECO_REPAIR_EXTRACTED_STAMP)
	rm -f $(ECO_OUT)/5_5_eco_route.*.stamp
	$(call eco_route,5_5_eco_route,5_4_eco_repair,$(ECO_OUT)/5_4_eco_repair.nets,$(ECO_OUT)/5_4_eco_repair.cells)
	touch $@

# every net but the routed ones keeps the released wiring, shape for shape, before the fill goes in
$(ECO_FILL_STAMP): $(ECO_ROUTE_REPAIR_STAMP)
	rm -f $(ECO_OUT)/5_6_eco_fill.*.stamp
	sort -u $(ECO_OUT)/5_3_eco_route.nets $(ECO_OUT)/5_5_eco_route.nets > $(ECO_OUT)/5_6_eco_fill.routed
	$(call eco_timed,5_6_eco_compare,$(ECO_ENV) $(ECO_PYTHON_OPENROAD) $(ECO_DIR)/route_compare.py \
		--reference $(ECO_RELEASED)/6_final.odb --result $(ECO_OUT)/5_5_eco_route.odb --nets $(ECO_OUT)/5_6_eco_fill.routed \
		--report $(ECO_OUT)/5_6_eco_compare.txt > $(ECO_OUT)/5_6_eco_compare.log 2>&1 || { tail -5 $(ECO_OUT)/5_6_eco_compare.log; false; })
	$(if $(filter asap7,$(KIT)),$(call eco_timed,5_6_eco_extract,$(call ECO_STAGE_ENV,5_6_eco_fill,5_5_eco_route) \
		$(OPENROAD) -log $(ECO_OUT)/5_6_eco_extract.log $(ECO_DIR)/extract.tcl))
	$(call eco_timed,5_6_eco_fill,$(call ECO_STAGE_ENV,5_6_eco_fill,5_5_eco_route) \
		$(OPENROAD) -log $(ECO_OUT)/5_6_eco_fill.log $(ECO_DIR)/fill.tcl)
	touch $@

# final database, DEF, GDS and SPEF by the release's own final stage
$(ECO_FINAL_STAMP): $(ECO_FILL_STAMP)
	rm -f $(ECO_OUT)/6_final.*.stamp
	$(call eco_timed,6_final,$(ECO_ENV) FINAL_SOURCE=5_6_eco_fill $(OPENROAD) -log $(ECO_OUT)/6_final.log flow/final.tcl)
	touch $@

$(ECO_VIEWS_STAMP): $(ECO_FINAL_STAMP)
	mkdir -p $(ECO_OUT)/views
	rm -f $(ECO_OUT)/views/views.*.stamp
	for corner in $(VIEW_CORNERS); do \
		$(call eco_timed,views_$$corner,$(ECO_ENV) VIEW_CORNER=$$corner $(OPENROAD) -log $(ECO_OUT)/views/views_$$corner.log flow/views.tcl) || exit 1; \
	done
	for entry in $(VIEW_MODES); do \
		mode=$${entry%%=*}; \
		$(call eco_timed,views_$$mode,$(ECO_ENV) VIEW_MODE=$$mode VIEW_SDC="$$(echo $${entry#*=} | tr , ' ')" $(OPENROAD) -log $(ECO_OUT)/views/views_$$mode.log flow/views_sdc.tcl) || exit 1; \
	done
	touch $@

# sign-off of the ECO level, its own checks, scan flush with the renewed chain list, views and hand-off
ECO_SIGNOFF_OUT := build/signoff/$(ECO_LEVEL).full
ECO_CHECKS_OUT := build/checks/$(KIT)_eco_$(ECO_NAME)
ECO_HANDOFF_OUT := build/handoff/$(KIT)_eco_$(ECO_NAME)
ECO_VIEWS_COMMITTED := views/$(KIT)_eco_$(ECO_NAME)

.PHONY: eco-signoff eco-own-checks eco-scan-flush eco-views-commit eco-views-check eco-handoff eco-four-state eco-picture

eco-signoff: $(ECO_VIEWS_STAMP)
	$(call eco_timed,signoff_run,$(SIGNOFF) run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_JOBS) --record --out $(ECO_SIGNOFF_OUT))

# the floorplan that the utilization check reads beside the database is the released one, which the ECO keeps
eco-own-checks:
	ln -sfn $(abspath $(FLOW_OUT)/2_floorplan.odb) $(ECO_OUT)/2_floorplan.odb
	$(MAKE) --no-print-directory KIT=$(KIT) DB=$(ECO_OUT)/6_final.odb CHECKS_OUT=$(ECO_CHECKS_OUT) own-checks

eco-scan-flush:
	DB=$(ECO_OUT)/6_final.odb CHAINS=$(ECO_OUT)/5_1_eco_netlist.chains OUT=build/scan_flush/$(KIT)_eco_$(ECO_NAME) \
		tests/scan/run.sh $(KIT)

eco-views-commit:
	mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(ECO_OUT)/views/gnss_ddc.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/views/gnss_ddc_$(corner).lib) $(ECO_VIEWS_COMMITTED)/

eco-views-check:
	$(MAKE) --no-print-directory KIT=$(KIT) VIEWS_CHECK_DIR=$(ECO_VIEWS_COMMITTED) \
		DESIGN_JSON=$(ECO_SOURCE)/designs/$(FLOW_LEVEL).json VIEWS_CHECK_OUT=$(ECO_CHECKS_OUT)/views views-check

eco-handoff:
	$(MAKE) --no-print-directory KIT=$(KIT) FLOW_OUT=$(ECO_OUT) FLOW_LEVEL=$(ECO_LEVEL) HANDOFF_OUT=$(ECO_HANDOFF_OUT) \
		HANDOFF_VIEWS= RUN="$(RUN), ECO $(ECO_NAME) on the databases of run release-1.1" handoff

# no unknown control output after reset, on the patched rtl
eco-four-state: $(ECO_SOURCE_STAMP)
	RTL_DIR=$(ECO_SOURCE)/rtl OUT=build/four_state/eco_$(ECO_NAME) tests/four_state/run.sh

# the routed ECO layout with the ECO's cells marked, for the run record
eco-picture:
	$(PYTHON_EXE) eco/picture.py $(KIT) $(ECO_OUT)/6_final.def runs/$(ECO_LEVEL)_route.png --width 900 \
		--cells $(ECO_OUT)/5_1_eco_netlist.cells $(ECO_OUT)/5_2_eco_repair.cells $(ECO_OUT)/5_4_eco_repair.cells \
		--hide $(if $(filter asap7,$(KIT)),M9 M8 V8,TopMetal1 TopVia1)
