# Dryas-CRX build

THREADS ?= 4
INTERP_ORDER ?= 2
DESIGN_JSON ?= design.json
BUILD ?= build/crx
SDC := constraints/crx_func.sdc
PYTHON ?= python3
export THREADS PDK_ROOT FLOW_HOME

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
TOOLS := $(shell yosys -V; openroad -version)
OPENROAD := openroad -no_init -exit

.PHONY: synth floorplan pdn place groute cts route eco finish gds views flow-ci cellcount check-floorplan model model-check bench ci signoff

# A stage reruns only when the content of its inputs or settings changes.
# $(call stage,NAME,INPUT FILES,SETTINGS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { sha256sum $(2) | cut -d" " -f1; echo '$(3) $(TOOLS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(BUILD)/$(1)/crx.odb -o -f $(BUILD)/$(1)/crx.v ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1)/inputs.sha256; \
	  echo "$(1): running"; start=$$(date +%s); \
	  $(4) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; echo "$(1): failed, see $(BUILD)/$(1)/$(1).log"; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(BUILD)/$(1)/inputs.sha256; \
	fi
endef

# flow stages
synth:
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/abc_delay.script,order=$(INTERP_ORDER) files=$(RTL_FILES),\
	  OUT_DIR=$(BUILD)/synth INTERP_ORDER=$(INTERP_ORDER) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/crx.v flow/floorplan.tcl flow/settings.tcl,,\
	  OUT_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/crx.v $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan/crx.odb flow/pdn.tcl flow/settings.tcl,,\
	  OUT_DIR=$(BUILD)/pdn IN_DB=$(BUILD)/floorplan/crx.odb $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD)/pdn/crx.odb flow/place.tcl flow/scan_chains.tcl flow/load.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/place IN_DB=$(BUILD)/pdn/crx.odb SDC=$(SDC) $(OPENROAD) flow/place.tcl)

groute: place
	$(call stage,groute,$(BUILD)/place/crx.odb flow/groute.tcl flow/load.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/groute IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl)

# back end, at both corners
BACKEND_THREADS ?= 8

cts: place
	$(call stage,cts,$(BUILD)/place/crx.odb flow/cts.tcl flow/load_corners.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/cts IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl)

route: cts
	$(call stage,route,$(BUILD)/cts/crx.odb flow/route.tcl flow/load_corners.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/route IN_DB=$(BUILD)/cts/crx.odb SDC=$(SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,eco,$(BUILD)/route/crx.odb flow/eco.tcl flow/eco_procs.tcl flow/clock_slew.tcl flow/electrical.tcl flow/load_corners.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/eco IN_DB=$(BUILD)/route/crx.odb SDC=$(SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco.tcl)

finish: eco
	$(call stage,finish,$(BUILD)/eco/crx.odb flow/finish.tcl flow/stream.py flow/picture.py flow/load_corners.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/finish IN_DB=$(BUILD)/eco/crx.odb SDC=$(SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/finish.tcl)

gds: finish

# hand-off views, each corner's timing model in a session of its own
VIEW_CORNERS ?= slow fast typ

views: finish
	@mkdir -p $(BUILD)/views
	OUT_DIR=$(BUILD)/views IN_DB=$(BUILD)/finish/crx.odb VIEW=abstract \
	  $(OPENROAD) flow/views.tcl > $(BUILD)/views/abstract.log 2>&1 || { tail -5 $(BUILD)/views/abstract.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $$corner"; \
	  OUT_DIR=$(BUILD)/views IN_DB=$(BUILD)/finish/crx.odb VIEW=$$corner SDC=$(SDC) SPEF=$(BUILD)/finish/crx.spef \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/views/$$corner.log 2>&1 || { tail -5 $(BUILD)/views/$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/finish/crx.gds $(BUILD)/finish/crx.v $(BUILD)/finish/crx.spef constraints/crx_func.sdc constraints/crx_shift.sdc \
	  $(BUILD)/views/
	@status=0; for corner in $(VIEW_CORNERS); do \
	  OUT_DIR=$(BUILD)/views CORNER=$$corner VIEW=check sta -no_init -no_splash -exit flow/views.tcl \
	    > $(BUILD)/views/check_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(BUILD)/views/check_$$corner.log || { echo "FAIL $$corner: no verdict, see $(BUILD)/views/check_$$corner.log"; status=1; }; \
	done; exit $$status

# continuous integration, through placement
flow-ci: place
	IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) $(OPENROAD) flow/ci_checks.tcl
	ODB=$(BUILD)/place/crx.odb SYNTH_REPORT=$(BUILD)/synth/cells.rpt $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	ODB=$(BUILD)/place/crx.odb SYNTH_REPORT=$(BUILD)/synth/cells.rpt $(OPENROAD) scripts/check_floorplan.tcl

# cell count for each interpolator order
cellcount:
	@mkdir -p $(BUILD)/cellcount
	@pids=""; for order in 1 2 3; do \
	  mkdir -p $(BUILD)/cellcount/order$$order; \
	  OUT_DIR=$(BUILD)/cellcount/order$$order INTERP_ORDER=$$order RTL_FILES="$(RTL_FILES)" \
	    yosys -c flow/synth.tcl > $(BUILD)/cellcount/order$$order/yosys.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "cellcount: a synthesis failed, see $(BUILD)/cellcount/order*/yosys.log"; exit 1; fi
	$(PYTHON) flow/cellcount.py $(BUILD)/cellcount/order1 $(BUILD)/cellcount/order2 $(BUILD)/cellcount/order3 \
	  > $(BUILD)/cellcount/cellcount.rst
	@cat $(BUILD)/cellcount/cellcount.rst

# reference model and its generated test cases
model:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# testbench on the RTL, through the sign-off command
bench:
	signoff run signoff/crx.toml --only lock,design,bench -j $(THREADS) --out build/bench-rtl

# continuous integration
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Sign-off from a clean checkout: the command, then the project's own checks,
# which run even when the command fails.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff: gds
	@status=0; \
	signoff run signoff/crx.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# The project's own checks, beside the sign-off command. Each takes the newest
# database or netlist unless CHECK_DATABASE or CHECK_NETLIST names one.
CHECK_DATABASE ?=
CHECK_NETLIST ?=

.PHONY: checks power-sources scan-shift reset-x reset-domains loop-filter-slack clock-tree-figures netlist-latency

checks:
	CHECK_DATABASE=$(CHECK_DATABASE) CHECK_NETLIST=$(CHECK_NETLIST) scripts/run_checks.sh

scan-shift:
	scripts/scan_shift.sh $(CHECK_DATABASE)

reset-x:
	scripts/reset_x.sh $(CHECK_NETLIST)

reset-domains:
	scripts/reset_domains.sh

loop-filter-slack:
	scripts/loop_filter_slack.sh $(CHECK_DATABASE)

clock-tree-figures:
	scripts/clock_tree_figures.sh $(CHECK_DATABASE)

power-sources:
	scripts/power_sources.sh --write $(BUILD)/pdn/crx.odb

netlist-latency:
	scripts/netlist_latency.sh $(CHECK_NETLIST)
