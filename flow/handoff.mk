# hand-off views of one kit, collected from the views stage; HANDOFF_VIEWS= takes the views as they are built
HANDOFF_VIEWS ?= $(VIEWS_STAMP)
HANDOFF_OUT := build/handoff/$(KIT)
# the commit, marked -dirty when a tracked file differs from it; runs/signoff.csv is left out, since the
# whole sign-off run of make signoff (--record) rewrites it before the hand-off is collected
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv' 2>/dev/null | grep -q . && echo -dirty)
RUN ?= $(HANDOFF_COMMIT)
VIEWS_BUILT := $(FLOW_OUT)/views
VIEWS_COMMITTED := views/$(KIT)
VIEWS_CHECK_DIR ?= $(VIEWS_COMMITTED)
VIEWS_CHECK_OUT = build/checks/$(KIT)/views

.PHONY: handoff views-commit views-check

handoff: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)
	cp $(FLOW_OUT)/6_final.gds $(HANDOFF_OUT)/gnss_ddc.gds
	cp $(VIEWS_BUILT)/gnss_ddc.lef $(VIEWS_BUILT)/gnss_ddc.v $(HANDOFF_OUT)/
	for corner in $(VIEW_CORNERS); do \
		cp $(VIEWS_BUILT)/gnss_ddc_$$corner.lib $(VIEWS_BUILT)/gnss_ddc_$$corner.spef $(HANDOFF_OUT)/ || exit 1; \
	done
	for entry in $(VIEW_MODES); do \
		cp $(VIEWS_BUILT)/gnss_ddc_$${entry%%=*}.sdc $(HANDOFF_OUT)/ || exit 1; \
	done
	$(PYTHON) flow/handoff_manifest.py --folder $(HANDOFF_OUT) --level $(FLOW_LEVEL) \
		--commit "$(HANDOFF_COMMIT) $$(git rev-parse HEAD)" --run "$(RUN)" \
		--corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

# the interface views that the repository carries, byte for byte as built
views-commit: $(HANDOFF_VIEWS)
	mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_BUILT)/gnss_ddc.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILT)/gnss_ddc_$(corner).lib) $(VIEWS_COMMITTED)/

# read-back of the committed views against the rtl's ports and the port budgets of each mode
views-check:
	rm -rf $(VIEWS_CHECK_OUT)
	mkdir -p $(VIEWS_CHECK_OUT)
	$(FLOW_ENV) PORTS_JSON=$(VIEWS_CHECK_OUT)/rtl_ports.json yosys -q -l $(VIEWS_CHECK_OUT)/rtl_ports.log -c flow/rtl_ports.tcl
	$(FLOW_ENV) VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
		PORTS_JSON=$(VIEWS_CHECK_OUT)/rtl_ports.json CHECK_OUT=$(VIEWS_CHECK_OUT) \
		$(OPENROAD) -log $(VIEWS_CHECK_OUT)/views_check.log flow/check_views.tcl
