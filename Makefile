# Dryas-CRX build

THREADS ?= 4
INTERP_ORDER ?= 2
DESIGN_JSON ?= design.json
BUILD ?= build/crx
SDC := constraints/crx_func.sdc
FUNC_SDC := constraints/crx_func.sdc
SHIFT_SDC := constraints/crx_shift.sdc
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

# scripts of the metal-only repairs on a finished database
ANTENNA_SCRIPTS := eco/antenna.tcl eco/held_route.tcl eco/outputs.tcl flow/stream.py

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
	$(call stage,place,$(BUILD)/pdn/crx.odb flow/place.tcl flow/scan_chains.tcl flow/spares.tcl flow/load.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/place IN_DB=$(BUILD)/pdn/crx.odb SDC=$(SDC) $(OPENROAD) flow/place.tcl)

groute: place
	$(call stage,groute,$(BUILD)/place/crx.odb flow/groute.tcl flow/load.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/groute IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl)

# back end, both modes at three corners
BACKEND_THREADS ?= 8

cts: place
	$(call stage,cts,$(BUILD)/place/crx.odb flow/cts.tcl flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/cts IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl)

route: cts
	$(call stage,route,$(BUILD)/cts/crx.odb flow/route.tcl flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/route IN_DB=$(BUILD)/cts/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl)

eco: route
	$(call stage,eco,$(BUILD)/route/crx.odb flow/eco.tcl flow/eco_procs.tcl flow/eco_route.tcl flow/electrical.tcl scripts/port_registers.tcl flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/eco IN_DB=$(BUILD)/route/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco.tcl)

finish: eco
	$(call stage,finish,$(BUILD)/eco/crx.odb flow/finish.tcl flow/stream.py flow/picture.py flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/finish IN_DB=$(BUILD)/eco/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/finish.tcl)

gds: finish

# antenna repair of the base in metal
# The SRAM inputs that read over the antenna limit with the macros' own metal
# are routed again on the finished base, which stays as release 1.2's digest
# holds it. The repaired database, netlist and GDS are the base's signed-off
# ones (signoff/crx.toml).
.PHONY: antenna

antenna: finish
	$(call stage,antenna,$(BUILD)/finish/crx.odb eco/antenna_stage.tcl $(ANTENNA_SCRIPTS) flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/antenna IN_DB=$(BUILD)/finish/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) eco/antenna_stage.tcl)

# metal revision 1
# The ECO joins spare cells on the base's finished database and writes
# revision 1's database, netlist and GDS into a build folder of its own. The
# patched copy of the RTL is synthesized again as equivalence's reference.
# base-digest runs between gds and the ECO. It has no prerequisite of its own,
# so that it can read a finished database in another build folder.
ECO_BUILD ?= build/crx_eco1

.PHONY: eco1 eco1-synth eco1-finish

eco1-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/src/design.json

eco1: gds base-digest eco1-synth
	@$(MAKE) --no-print-directory eco1-finish BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD)

eco1-finish:
	$(call stage,finish,$(BASE_BUILD)/finish/crx.odb eco/metal1.tcl eco/metal1_joins.tcl eco/antenna_stage.tcl $(ANTENNA_SCRIPTS) flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  { OUT_DIR=$(BUILD)/finish IN_DB=$(BASE_BUILD)/finish/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) eco/metal1.tcl \
	  && OUT_DIR=$(BUILD)/finish IN_DB=$(BUILD)/finish/crx.odb TIMING_REPORT=antenna_timing.rpt SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) \
	  $(OPENROAD) eco/antenna_stage.tcl; })

# revision 2
# Revision 1's function with three repairs, laid out again by the base's stages
# at the frozen outline in a build folder of its own. Its sources are revision
# 1's patched copy, with the paths of design.json moved to this folder, and
# eco/rev2.patch applied (rtl, model, bench and cases).
REV2_BUILD ?= build/crx_rev2
REV2_PATCH := eco/rev2.patch
REV2_SIGNOFF_OUT ?= build/signoff/crx_rev2
REV2_STAGES := rev2-synth rev2-floorplan rev2-pdn rev2-place rev2-groute rev2-cts rev2-route rev2-eco rev2-finish
REV2_MAKE = $(MAKE) --no-print-directory BUILD=$(REV2_BUILD) DESIGN_JSON=$(REV2_BUILD)/src/design.json

.PHONY: rev2 rev2-src rev2-patch rev2-bench $(REV2_STAGES)

rev2-src: eco-src
	@mkdir -p $(REV2_BUILD)
	@hash=$$( { sha256sum $(ECO_BUILD)/src.sha256 $(REV2_PATCH); echo '$(REV2_BUILD)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(REV2_BUILD)/src/design.json ] && [ "$$(cat $(REV2_BUILD)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "rev2-src: inputs unchanged"; \
	else \
	  rm -rf $(REV2_BUILD)/src $(REV2_BUILD)/src.sha256; mkdir -p $(REV2_BUILD)/src; \
	  cp -r $(ECO_BUILD)/src/. $(REV2_BUILD)/src/ || exit 1; \
	  sed -i 's#$(ECO_BUILD)/src/#$(REV2_BUILD)/src/#g' $(REV2_BUILD)/src/design.json; \
	  if grep -q '^+++ ' $(REV2_PATCH); then \
	    patch -p1 -s --forward --batch --no-backup-if-mismatch -r - -d $(REV2_BUILD)/src < $(REV2_PATCH) \
	      || { echo "rev2-src: $(REV2_PATCH) does not apply"; exit 1; }; \
	  fi; \
	  echo $$hash > $(REV2_BUILD)/src.sha256; \
	  echo "rev2-src: $(REV2_PATCH) applied in $(REV2_BUILD)/src"; \
	fi

# The patch again from a tree that holds revision 2's sources (REV2_TREE)
rev2-patch: eco-src
	eco/make_patch.sh $(REV2_TREE) $(ECO_BUILD)/src $(REV2_PATCH) $(REV2_BUILD)/src

rev2-bench: rev2-src
	signoff run signoff/crx_rev2.toml --only lock,design,bench -j $(THREADS) --out build/bench-rev2

rev2-synth: rev2-src
	@$(REV2_MAKE) synth

rev2-floorplan rev2-pdn rev2-place rev2-groute rev2-cts rev2-route rev2-eco rev2-finish: rev2-synth
	@$(REV2_MAKE) $(patsubst rev2-%,%,$@)

rev2: rev2-finish

# continuous integration of revision 2, through placement, with the floorplan
# check held to the base's targets
.PHONY: rev2-flow-ci rev2-early

rev2-flow-ci: rev2-place
	IN_DB=$(REV2_BUILD)/place/crx.odb SDC=$(SDC) $(OPENROAD) flow/ci_checks.tcl
	ODB=$(REV2_BUILD)/place/crx.odb SYNTH_REPORT=$(REV2_BUILD)/synth/cells.rpt $(OPENROAD) scripts/check_floorplan.tcl

rev2-early:
	signoff run signoff/crx_rev2.toml --early $(REV2_BUILD)/place/crx.odb -j $(THREADS) --out build/signoff-early-rev2

# revision 3
# Revision 2's function with the trace's and snapshot's SRAM write address and
# data left without reset, laid out again by the base's stages at the frozen
# outline. Its sources are revision 2's, with the paths of design.json moved
# to this folder and eco/rev3.patch applied.
REV3_BUILD ?= build/crx_rev3
REV3_PATCH := eco/rev3.patch
REV3_SIGNOFF_OUT ?= build/signoff/crx_rev3
REV3_STAGES := rev3-synth rev3-floorplan rev3-pdn rev3-place rev3-groute rev3-cts rev3-route rev3-eco rev3-finish
REV3_MAKE = $(MAKE) --no-print-directory BUILD=$(REV3_BUILD) DESIGN_JSON=$(REV3_BUILD)/src/design.json

.PHONY: rev3 rev3-src rev3-patch rev3-bench $(REV3_STAGES)

rev3-src: rev2-src
	@mkdir -p $(REV3_BUILD)
	@hash=$$( { sha256sum $(REV2_BUILD)/src.sha256 $(REV3_PATCH); echo '$(REV3_BUILD)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(REV3_BUILD)/src/design.json ] && [ "$$(cat $(REV3_BUILD)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "rev3-src: inputs unchanged"; \
	else \
	  rm -rf $(REV3_BUILD)/src $(REV3_BUILD)/src.sha256; mkdir -p $(REV3_BUILD)/src; \
	  cp -r $(REV2_BUILD)/src/. $(REV3_BUILD)/src/ || exit 1; \
	  sed -i 's#$(REV2_BUILD)/src/#$(REV3_BUILD)/src/#g' $(REV3_BUILD)/src/design.json; \
	  patch -p1 -s --forward --batch --no-backup-if-mismatch -r - -d $(REV3_BUILD)/src < $(REV3_PATCH) \
	    || { echo "rev3-src: $(REV3_PATCH) does not apply"; exit 1; }; \
	  echo $$hash > $(REV3_BUILD)/src.sha256; \
	  echo "rev3-src: $(REV3_PATCH) applied in $(REV3_BUILD)/src"; \
	fi

# The patch again from a tree that holds revision 3's sources (REV3_TREE)
rev3-patch: rev2-src
	eco/make_patch.sh $(REV3_TREE) $(REV2_BUILD)/src $(REV3_PATCH) $(REV3_BUILD)/src

rev3-bench: rev3-src
	signoff run signoff/crx_rev3.toml --only lock,design,bench -j $(THREADS) --out build/bench-rev3

# Skewed reset trees against the bridge's holding registers and the trace's
# and snapshot's SRAM writes on revision 3's sources. The fault targets run
# the same bench on revision 1's, which must fail on every case, and on
# revision 2's, which must fail on the two running captures alone.
RESET_SKEW_SOURCES ?= $(REV3_BUILD)/src

.PHONY: reset-skew reset-skew-fault reset-skew-fault-rev2

reset-skew: rev3-src
	scripts/reset_skew.sh $(RESET_SKEW_SOURCES)

reset-skew-fault: eco-src rev3-src
	scripts/reset_skew.sh --fault $(ECO_BUILD)/src $(REV3_BUILD)/src/tb/crx_reset_skew_tb.sv

reset-skew-fault-rev2: rev3-src
	scripts/reset_skew.sh --fault-rev2 $(REV2_BUILD)/src $(REV3_BUILD)/src/tb/crx_reset_skew_tb.sv

rev3-synth: rev3-src
	@$(REV3_MAKE) synth

rev3-floorplan rev3-pdn rev3-place rev3-groute rev3-cts rev3-route rev3-eco rev3-finish: rev3-synth
	@$(REV3_MAKE) $(patsubst rev3-%,%,$@)

rev3: rev3-finish

# continuous integration of revision 3, as of revision 2
.PHONY: rev3-flow-ci rev3-early

rev3-flow-ci: rev3-place
	IN_DB=$(REV3_BUILD)/place/crx.odb SDC=$(SDC) $(OPENROAD) flow/ci_checks.tcl
	ODB=$(REV3_BUILD)/place/crx.odb SYNTH_REPORT=$(REV3_BUILD)/synth/cells.rpt $(OPENROAD) scripts/check_floorplan.tcl

rev3-early:
	signoff run signoff/crx_rev3.toml --early $(REV3_BUILD)/place/crx.odb -j $(THREADS) --out build/signoff-early-rev3

# compact layout
# A second layout of revision 1's function in a smaller die. It has stage
# entries and settings of its own and shares only the base scripts that take
# every figure from the database or the common settings.
COMPACT_BUILD ?= build/crx_compact
COMPACT_SIGNOFF_OUT ?= build/signoff/crx_compact
COMPACT_OUTLINE ?=
COMPACT_STAGES := compact-synth compact-floorplan compact-pdn compact-place compact-groute compact-cts compact-route compact-eco compact-finish
COMPACT_SETTINGS := flow/compact/settings.tcl flow/settings.tcl

.PHONY: compact $(COMPACT_STAGES) region-budget congestion-map

# The speed grade runs these stages too, with its own sources, clock period
# and settings (DERIVATIVE=crx_150).
DERIVED_SRC ?= eco-src
DERIVED_JSON ?= $(ECO_BUILD)/src/design.json
DERIVATIVE ?= compact
CLK_PERIOD_PS ?=
export DERIVATIVE

$(COMPACT_STAGES): BUILD = $(COMPACT_BUILD)
compact-synth: DESIGN_JSON = $(DERIVED_JSON)

compact-synth: $(DERIVED_SRC)
	$(call stage,synth,$(RTL_FILES) flow/synth.tcl flow/settings.tcl flow/abc_delay.script,order=$(INTERP_ORDER) files=$(RTL_FILES)$(if $(CLK_PERIOD_PS), period=$(CLK_PERIOD_PS)),\
	  OUT_DIR=$(BUILD)/synth INTERP_ORDER=$(INTERP_ORDER) RTL_FILES="$(RTL_FILES)" CLK_PERIOD_PS=$(CLK_PERIOD_PS) yosys -c flow/synth.tcl)

compact-floorplan: compact-synth
	$(call stage,floorplan,$(BUILD)/synth/crx.v flow/compact/floorplan.tcl $(COMPACT_SETTINGS),outline=$(COMPACT_OUTLINE),\
	  OUT_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/crx.v COMPACT_OUTLINE="$(COMPACT_OUTLINE)" $(OPENROAD) flow/compact/floorplan.tcl)

compact-pdn: compact-floorplan
	$(call stage,pdn,$(BUILD)/floorplan/crx.odb flow/pdn.tcl flow/settings.tcl,,\
	  OUT_DIR=$(BUILD)/pdn IN_DB=$(BUILD)/floorplan/crx.odb $(OPENROAD) flow/pdn.tcl)

compact-place: compact-pdn
	$(call stage,place,$(BUILD)/pdn/crx.odb flow/compact/place.tcl flow/scan_chains.tcl flow/spares.tcl flow/load.tcl $(COMPACT_SETTINGS) $(SDC),,\
	  OUT_DIR=$(BUILD)/place IN_DB=$(BUILD)/pdn/crx.odb SDC=$(SDC) $(OPENROAD) flow/compact/place.tcl)

compact-groute: compact-place
	$(call stage,groute,$(BUILD)/place/crx.odb flow/groute.tcl flow/load.tcl flow/settings.tcl $(SDC),,\
	  OUT_DIR=$(BUILD)/groute IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl)

compact-cts: compact-place
	$(call stage,cts,$(BUILD)/place/crx.odb flow/cts.tcl flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/cts IN_DB=$(BUILD)/place/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/cts.tcl)

compact-route: compact-cts
	$(call stage,route,$(BUILD)/cts/crx.odb flow/route.tcl flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/route IN_DB=$(BUILD)/cts/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/route.tcl)

compact-eco: compact-route
	$(call stage,eco,$(BUILD)/route/crx.odb flow/eco.tcl flow/eco_procs.tcl flow/eco_route.tcl flow/electrical.tcl scripts/port_registers.tcl flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/eco IN_DB=$(BUILD)/route/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/eco.tcl)

compact-finish: compact-eco
	$(call stage,finish,$(BUILD)/eco/crx.odb flow/finish.tcl flow/stream.py flow/picture.py flow/load_corners.tcl flow/settings.tcl $(SDC) $(SHIFT_SDC),,\
	  OUT_DIR=$(BUILD)/finish IN_DB=$(BUILD)/eco/crx.odb SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(BACKEND_THREADS) $(OPENROAD) flow/finish.tcl)

compact: compact-finish

# 150 MHz speed grade
# Revision 1's function on revision 1's footprint at a clk period of 6.666 ns.
# Its sources are revision 1's patched copy with grade/crx_150.patch applied to
# rtl/ alone, and its function-mode SDC is the base's with the period changed.
# The compact stages build it in a folder of its own.
GRADE_BUILD ?= build/crx_150
GRADE_PATCH := grade/crx_150.patch
GRADE_SDC := $(GRADE_BUILD)/constraints/crx_func.sdc
GRADE_PERIOD := 6.666
GRADE_SIGNOFF_OUT ?= build/signoff/crx_150
GRADE_THREADS := 7
GRADE_MAKE = $(MAKE) --no-print-directory COMPACT_BUILD=$(GRADE_BUILD) DERIVATIVE=crx_150 \
  DERIVED_SRC=grade-src DERIVED_JSON=$(GRADE_BUILD)/src/design.json SDC=$(GRADE_SDC) CLK_PERIOD_PS=6666 \
  BACKEND_THREADS=$(GRADE_THREADS)

.PHONY: grade grade-src grade-synth grade-place grade-groute grade-cts grade-route grade-eco grade-finish

grade-src: eco-src
	@mkdir -p $(GRADE_BUILD)/constraints
	@hash=$$( { sha256sum $(ECO_BUILD)/src.sha256 $(GRADE_PATCH) $(FUNC_SDC); echo '$(GRADE_BUILD) $(GRADE_PERIOD)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(GRADE_BUILD)/src/design.json ] && [ "$$(cat $(GRADE_BUILD)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "grade-src: inputs unchanged"; \
	else \
	  rm -rf $(GRADE_BUILD)/src $(GRADE_BUILD)/src.sha256; mkdir -p $(GRADE_BUILD)/src; \
	  cp -r $(ECO_BUILD)/src/. $(GRADE_BUILD)/src/ || exit 1; \
	  if grep -q '^+++ ' $(GRADE_PATCH); then \
	    grep '^+++ ' $(GRADE_PATCH) | grep -qv '^+++ b/rtl/' && { echo "grade-src: $(GRADE_PATCH) touches files outside rtl/"; exit 1; }; \
	    patch -p1 -s --forward --batch --no-backup-if-mismatch -r - -d $(GRADE_BUILD)/src < $(GRADE_PATCH) \
	      || { echo "grade-src: $(GRADE_PATCH) does not apply"; exit 1; }; \
	  fi; \
	  sed -i 's#$(ECO_BUILD)/src/#$(GRADE_BUILD)/src/#g' $(GRADE_BUILD)/src/design.json; \
	  { echo "# Generated by make grade-src from $(FUNC_SDC), with clk at $(GRADE_PERIOD) ns"; \
	    sed 's/^set clk_period 7\.407$$/set clk_period $(GRADE_PERIOD)/' $(FUNC_SDC); } > $(GRADE_SDC); \
	  [ "$$(grep -c '^set clk_period $(GRADE_PERIOD)$$' $(GRADE_SDC))" = 1 ] || { echo "grade-src: no clk period in $(FUNC_SDC)"; exit 1; }; \
	  echo $$hash > $(GRADE_BUILD)/src.sha256; \
	  echo "grade-src: $(GRADE_PATCH) applied in $(GRADE_BUILD)/src"; \
	fi

grade-synth grade-place grade-groute grade-cts grade-route grade-eco grade-finish:
	@$(GRADE_MAKE) compact-$(patsubst grade-%,%,$@)

grade: grade-finish

# continuous integration of the grade, through placement, with the floorplan
# check held to its outline and loop regions
.PHONY: grade-flow-ci grade-check-floorplan grade-early checks-150 views-150

grade-flow-ci: grade-place
	IN_DB=$(GRADE_BUILD)/place/crx.odb SDC=$(GRADE_SDC) $(OPENROAD) flow/ci_checks.tcl
	@$(MAKE) --no-print-directory grade-check-floorplan

grade-check-floorplan:
	FLOORPLAN_LAYOUT=crx_150 ODB=$(GRADE_BUILD)/place/crx.odb SYNTH_REPORT=$(GRADE_BUILD)/synth/cells.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl

grade-early:
	signoff run signoff/crx_150.toml --early $(GRADE_BUILD)/place/crx.odb -j $(THREADS) --out build/signoff-early-150

# The grade's patch again from a tree whose rtl/ holds the grade's sources
# (GRADE_TREE), and the equivalence of every module it changes against
# revision 1's, with its fault case
.PHONY: grade-patch grade-formal grade-formal-fault grade-bench

grade-patch: eco-src
	grade/make_patch.sh $(GRADE_TREE) $(ECO_BUILD)/src

grade-formal: grade-src
	INTERP_ORDER=$(INTERP_ORDER) grade/formal.sh $(ECO_BUILD)/src $(GRADE_BUILD)/src $(GRADE_BUILD)/formal

grade-formal-fault: grade-src
	INTERP_ORDER=$(INTERP_ORDER) grade/formal.sh $(ECO_BUILD)/src $(GRADE_BUILD)/src $(GRADE_BUILD)/formal-fault fault

grade-bench: grade-src
	signoff run signoff/crx_150.toml --only lock,design,bench -j $(THREADS) --out build/bench-150

# The grade's pins, supply straps and size against revision 1's, from an
# abstract of each finished database, or from LEF files given in
# FOOTPRINT_REF_LEF and FOOTPRINT_LEF. footprint-fault moves a pin of a copy of
# the reference by one routing track and must see the comparison fail.
FOOTPRINT_REF ?= $(ECO_BUILD)/finish/crx.odb
FOOTPRINT_DB ?= $(GRADE_BUILD)/finish/crx.odb
FOOTPRINT_REF_LEF ?=
FOOTPRINT_LEF ?=
FOOTPRINT_FAULT_PINS ?= 'smp_i[0]' 'act_cmd[0]'

.PHONY: footprint footprint-fault

footprint:
	@CHECK_FOOTPRINT_REF=$(or $(FOOTPRINT_REF_LEF),$(FOOTPRINT_REF)) scripts/footprint.sh $(or $(FOOTPRINT_LEF),$(FOOTPRINT_DB))

footprint-fault:
	@scripts/footprint.sh --fault $(or $(FOOTPRINT_REF_LEF),$(FOOTPRINT_REF)) $(FOOTPRINT_FAULT_PINS)

# continuous integration of the compact layout, through placement, with the
# floorplan check held to the compact's outline and regions
.PHONY: compact-flow-ci compact-check-floorplan

compact-flow-ci: compact-place
	IN_DB=$(COMPACT_BUILD)/place/crx.odb SDC=$(SDC) $(OPENROAD) flow/ci_checks.tcl
	@$(MAKE) --no-print-directory compact-check-floorplan

compact-check-floorplan:
	FLOORPLAN_LAYOUT=compact ODB=$(COMPACT_BUILD)/place/crx.odb SYNTH_REPORT=$(COMPACT_BUILD)/synth/cells.rpt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# cell area by region, on the base's or the compact's databases
REGION_DATABASE ?= $(COMPACT_BUILD)/place/crx.odb
REGION_OUTLINES ?=

region-budget:
	@ODB=$(REGION_DATABASE) OUTLINES="$(REGION_OUTLINES)" $(OPENROAD) scripts/region_budget.tcl

# global-route congestion map of a placed database
CONGESTION_DATABASE ?= $(COMPACT_BUILD)/place/crx.odb
CONGESTION_OUT ?= $(dir $(CONGESTION_DATABASE))congestion

congestion-map:
	@mkdir -p $(CONGESTION_OUT)
	@IN_DB=$(CONGESTION_DATABASE) SDC=$(SDC) OUT_DIR=$(CONGESTION_OUT) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init scripts/congestion_map.tcl > $(CONGESTION_OUT)/congestion.log 2>&1 \
	  || { tail -5 $(CONGESTION_OUT)/congestion.log; echo "FAIL congestion-map: see $(CONGESTION_OUT)/congestion.log"; exit 1; }
	@$(PYTHON) scripts/congestion_picture.py $(CONGESTION_OUT)/routing.csv $(CONGESTION_OUT)/outline.txt $(CONGESTION_OUT)/congestion.png \
	  | tee $(CONGESTION_OUT)/summary.txt
	@echo "congestion-map: $(CONGESTION_OUT)/congestion.png, database $(CONGESTION_DATABASE)"

# layout digests
# The finished base is compared with the digest of r18's layout committed in
# eco/, since revision 1 is made on it and its own sign-off only compares with
# the base of the same run. The compact layout is compared with the digest of
# r24's, since the speed grade shares its floorplan and placement scripts.
# DIGEST_OUT keeps the canonical text for a diff. A digest is written only with
# DIGEST_RUN, the run that made the database.
BASE_DIGEST := eco/base_layout.digest
COMPACT_DIGEST := eco/compact_layout.digest
REV2_DIGEST := eco/rev2_layout.digest
REV3_DIGEST := eco/rev3_layout.digest
DIGEST_DB ?= $(BUILD)/finish/crx.odb
DIGEST_OUT ?= $(BUILD)/digest
DIGEST_RUN ?=
LAYOUT_DIGESTS := base-digest compact-digest rev2-digest rev3-digest

base-digest base-digest-write base-digest-fault: DIGEST_FILE = $(BASE_DIGEST)
base-digest base-digest-write base-digest-fault: DIGEST_LAYOUT = base
compact-digest compact-digest-write compact-digest-fault: BUILD = $(COMPACT_BUILD)
compact-digest compact-digest-write compact-digest-fault: DIGEST_FILE = $(COMPACT_DIGEST)
compact-digest compact-digest-write compact-digest-fault: DIGEST_LAYOUT = compact layout
rev2-digest rev2-digest-write rev2-digest-fault: BUILD = $(REV2_BUILD)
rev2-digest rev2-digest-write rev2-digest-fault: DIGEST_FILE = $(REV2_DIGEST)
rev2-digest rev2-digest-write rev2-digest-fault: DIGEST_LAYOUT = revision 2 layout
rev3-digest rev3-digest-write rev3-digest-fault: BUILD = $(REV3_BUILD)
rev3-digest rev3-digest-write rev3-digest-fault: DIGEST_FILE = $(REV3_DIGEST)
rev3-digest rev3-digest-write rev3-digest-fault: DIGEST_LAYOUT = revision 3 layout

.PHONY: $(LAYOUT_DIGESTS) $(LAYOUT_DIGESTS:=-write) $(LAYOUT_DIGESTS:=-fault)

$(LAYOUT_DIGESTS):
	@mkdir -p $(DIGEST_OUT)
	@log=$(DIGEST_OUT)/$(subst -,_,$@).log; \
	  ODB=$(DIGEST_DB) DIGEST=$(DIGEST_FILE) TEXT=$(DIGEST_OUT)/layout.txt DIGEST_NAME=$@ \
	  $(OPENROAD) scripts/layout_digest.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) $@:|^  $@:' $$log \
	    || { tail -3 $$log; echo "FAIL $@: no verdict, see $$log"; exit 1; }; \
	  [ $$status -eq 0 ] || exit 1; \
	  grep -q '^PASS $@:' $$log || { echo "FAIL $@: no PASS verdict"; exit 1; }

$(LAYOUT_DIGESTS:=-write):
	@mkdir -p $(DIGEST_OUT)
	@log=$(DIGEST_OUT)/$(subst -,_,$@).log; \
	  ODB=$(DIGEST_DB) DIGEST=$(DIGEST_FILE) TEXT=$(DIGEST_OUT)/layout.txt WRITE=1 DIGEST_NAME=$@ \
	  DIGEST_RUN=$(DIGEST_RUN) REGENERATE="make $@ DIGEST_DB=$(DIGEST_DB) DIGEST_RUN=$(DIGEST_RUN)" \
	  $(OPENROAD) scripts/layout_digest.tcl > $$log 2>&1 \
	  || { tail -3 $$log; echo "FAIL $@: see $$log"; exit 1; }; \
	  grep '^wrote ' $$log

# The comparison on a copy with every placed instance one site east. It must
# fail in every chunk of the instances, and name them.
$(LAYOUT_DIGESTS:=-fault):
	@mkdir -p $(DIGEST_OUT)/fault
	@rm -f $(DIGEST_OUT)/fault/crx.odb
	@ODB=$(DIGEST_DB) OUT=$(DIGEST_OUT)/fault/crx.odb $(OPENROAD) scripts/move_one_site.tcl > $(DIGEST_OUT)/fault/move.log 2>&1 \
	  || { tail -3 $(DIGEST_OUT)/fault/move.log; echo "FAIL $@: no moved copy of $(DIGEST_DB)"; exit 1; }
	@grep '^moved ' $(DIGEST_OUT)/fault/move.log
	@out=$(DIGEST_OUT)/fault/$(subst -,_,$(@:-fault=)).out; \
	if $(MAKE) --no-print-directory $(@:-fault=) DIGEST_DB=$(DIGEST_OUT)/fault/crx.odb DIGEST_OUT=$(DIGEST_OUT)/fault \
	  > $$out 2>&1; then \
	  cat $$out; echo "FAIL $@: the $(DIGEST_LAYOUT) moved by one site passes"; exit 1; \
	fi; \
	grep -E '^FAIL $(@:-fault=): .* instances \([0-9]+ lines, digest [0-9]+, ([0-9]+) of \1 chunks differ' $$out \
	  || { cat $$out; echo "FAIL $@: the moved instances were not found in every chunk"; exit 1; }
	@echo "PASS $@: the $(DIGEST_LAYOUT) moved by one site fails the comparison"

# hand-off views, each corner's timing model in a session of its own
# The SPEF of each corner is sign-off's own extraction, so make signoff runs
# first. RUN names the layout in the generated files. The views are revision
# 1's; VIEW_BUILD=build/crx SIGNOFF_OUT=build/signoff/crx gives the base's,
# and make views-compact the compact layout's.
VIEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES ?= func shift
VIEW_BUILD ?= $(ECO_BUILD)
VIEWS_OUT ?= $(VIEW_BUILD)/views
SIGNOFF_OUT ?= build/signoff/crx_eco1
RUN ?= $(notdir $(VIEW_BUILD))
MODEL_DIR ?= $(VIEWS_OUT)
VIEW_LOGS ?= $(VIEWS_OUT)/check
VIEW_SDC ?= $(FUNC_SDC)
VIEW_SESSION = OUT_DIR=$(VIEWS_OUT) IN_DB=$(VIEW_BUILD)/finish/crx.odb RUN=$(RUN) FUNC_SDC=$(VIEW_SDC)
STA := sta -no_init -no_splash -exit

.PHONY: eco1-picture eco1-links eco1-kept eco1-spares eco1-trace views views-check views-fault views-abstract-check power-table pin-table scan-table clock-table model-table ir-table corner-figures trunk-picture integration-tables splice-tables

views:
	@for file in $(VIEW_BUILD)/finish/crx.odb $(VIEW_BUILD)/finish/crx.gds $(VIEW_BUILD)/finish/crx.v \
	  $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_OUT)/parasitics/$(corner).spef); do \
	  [ -s $$file ] || { echo "FAIL views: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT)/check
	@rm -rf $(VIEWS_OUT)/check/* $(VIEWS_OUT)/fault $(VIEWS_OUT)/tables $(VIEWS_OUT)/crx.* $(VIEWS_OUT)/crx_*
	cp $(VIEW_BUILD)/finish/crx.gds $(VIEW_BUILD)/finish/crx.v $(VIEWS_OUT)/
	@for corner in $(VIEW_CORNERS); do \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(VIEWS_OUT)/crx_$$corner.spef || exit 1; \
	done
	@echo "views: abstract"; VIEW=abstract $(VIEW_SESSION) $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/check/abstract.log 2>&1 \
	  || { tail -5 $(VIEWS_OUT)/check/abstract.log; echo "FAIL views: abstract"; exit 1; }
	@grep '^abstract:' $(VIEWS_OUT)/check/abstract.log
	@for corner in $(VIEW_CORNERS); do \
	  for view in reference model early; do \
	    echo "views: $$view $$corner"; \
	    VIEW=$$view CORNER=$$corner $(VIEW_SESSION) $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/check/$${view}_$$corner.log 2>&1 \
	      || { tail -5 $(VIEWS_OUT)/check/$${view}_$$corner.log; echo "FAIL views: $$view $$corner"; exit 1; }; \
	  done; \
	done
	@echo "views: layout $(RUN) in the headers"; \
	sed -i "1i # Generated by flow/views.tcl (write_abstract_lef) from $(VIEW_BUILD)/finish/crx.odb, layout $(RUN)." \
	  $(VIEWS_OUT)/crx.lef || exit 1; \
	sed -i "1i // Copied by make views from $(VIEW_BUILD)/finish/crx.v, layout $(RUN)." $(VIEWS_OUT)/crx.v || exit 1; \
	for lib in $(VIEWS_OUT)/crx_*.lib; do \
	  sed -i -e "1i /* Generated by flow/views.tcl (write_timing_model) from $(VIEW_BUILD)/finish/crx.odb and $(SIGNOFF_OUT)/parasitics, layout $(RUN). */" \
	    -e 's/^  comment  *: "";$$/  comment : "layout $(RUN)";/' $$lib || exit 1; \
	  grep -q '^  comment : "layout $(RUN)";$$' $$lib || { echo "FAIL views: $$lib has no comment to name the layout in"; exit 1; }; \
	done
	@VIEW=abstract_check LEF=$(VIEWS_OUT)/crx.lef $(VIEW_SESSION) $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/check/abstract_check.log 2>&1 \
	  || { tail -5 $(VIEWS_OUT)/check/abstract_check.log; echo "FAIL views: abstract check of $(VIEWS_OUT)/crx.lef with its header"; exit 1; }
	@grep '^PASS' $(VIEWS_OUT)/check/abstract_check.log
	@for mode in $(VIEW_MODES); do \
	  echo "views: sdc $$mode"; \
	  VIEW=sdc MODE=$$mode $(VIEW_SESSION) $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/check/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS_OUT)/check/sdc_$$mode.log; echo "FAIL views: sdc $$mode"; exit 1; }; \
	  VIEW=sdc_check MODE=$$mode OUT_DIR=$(VIEWS_OUT) $(STA) flow/views.tcl > $(VIEWS_OUT)/check/sdc_check_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS_OUT)/check/sdc_check_$$mode.log; echo "FAIL views: sdc $$mode in sta"; exit 1; }; \
	  grep -E '^(PASS|FAIL) ' $(VIEWS_OUT)/check/sdc_check_$$mode.log; \
	done
	@$(MAKE) --no-print-directory views-check

# Each corner's models against the full timing of that corner, in a plain
# OpenSTA. MODEL_DIR points the check at other copies of the models. Both
# layouts keep the cell name crx, so each model must also name the layout
# whose timing it is checked against.
views-check:
	@mkdir -p $(VIEW_LOGS)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  for model in $(MODEL_DIR)/crx_$$corner.lib $(MODEL_DIR)/crx_$${corner}_early.lib; do \
	    grep -q '^  comment : "layout $(RUN)";$$' $$model \
	      || { echo "FAIL $$corner: $$model does not name the layout $(RUN)"; status=1; }; \
	  done; \
	  VIEW=check CORNER=$$corner OUT_DIR=$(VIEWS_OUT) MODEL_DIR=$(MODEL_DIR) $(STA) flow/views.tcl \
	    > $(VIEW_LOGS)/check_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |^  ' $(VIEW_LOGS)/check_$$corner.log \
	    || { echo "FAIL $$corner: no verdict, see $(VIEW_LOGS)/check_$$corner.log"; status=1; }; \
	done; exit $$status

# the compact layout's views, from its own finished database and sign-off run
.PHONY: views-compact views-rev2 views-rev3 views-150

views-compact:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(COMPACT_BUILD) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) RUN=crx_compact

views-rev2:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(REV2_BUILD) SIGNOFF_OUT=$(REV2_SIGNOFF_OUT) RUN=crx_rev2

views-rev3:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(REV3_BUILD) SIGNOFF_OUT=$(REV3_SIGNOFF_OUT) RUN=crx_rev3

views-150:
	@$(MAKE) --no-print-directory views VIEW_BUILD=$(GRADE_BUILD) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) RUN=crx_150 VIEW_SDC=$(GRADE_SDC)

# The check on a copy of one corner's models with the late arcs of one pin
# scaled. It must fail.
FAULT_CORNER ?= slow_1p08V_125C
FAULT_PIN ?= act_cmd[7]
FAULT_SCALE ?= 1.01

views-fault:
	VIEW=fault CORNER=$(FAULT_CORNER) FAULT_PIN='$(FAULT_PIN)' FAULT_SCALE=$(FAULT_SCALE) OUT_DIR=$(VIEWS_OUT) \
	  $(STA) flow/views.tcl
	@$(MAKE) --no-print-directory views-check MODEL_DIR=$(VIEWS_OUT)/fault VIEW_LOGS=$(VIEWS_OUT)/fault \
	  VIEW_CORNERS=$(FAULT_CORNER)

# The abstract's check alone on a given LEF, against the finished database.
# Release 1.0's abstract must fail it, since its TopMetal1 obstruction covers
# the supply pins.
ABSTRACT_LEF ?= $(VIEWS_OUT)/crx.lef

views-abstract-check:
	@VIEW=abstract_check LEF=$(ABSTRACT_LEF) $(VIEW_SESSION) $(OPENROAD) flow/views.tcl \
	  || { echo "FAIL views: abstract check of $(ABSTRACT_LEF)"; exit 1; }

# Generated tables of the integration notes, from the finished database, the
# views and the sign-off report of one layout. splice-tables copies whatever
# tables there are into doc/integration.rst.
TABLES_OUT ?= $(VIEWS_OUT)/tables

pin-table:
	@mkdir -p $(TABLES_OUT)
	ODB=$(VIEW_BUILD)/finish/crx.odb RUN=$(RUN) OUT_DIR=$(TABLES_OUT) $(OPENROAD) scripts/pin_table.tcl

scan-table:
	@mkdir -p $(TABLES_OUT)
	ODB=$(VIEW_BUILD)/finish/crx.odb RUN=$(RUN) OUT_DIR=$(TABLES_OUT) $(OPENROAD) scripts/scan_table.tcl

clock-table:
	@mkdir -p $(TABLES_OUT)
	$(PYTHON) scripts/integration_figures.py clocks $(VIEWS_OUT)/check $(RUN) $(VIEW_CORNERS) > $(TABLES_OUT)/clock_insertion.rst.new \
	  && mv $(TABLES_OUT)/clock_insertion.rst.new $(TABLES_OUT)/clock_insertion.rst || { rm -f $(TABLES_OUT)/clock_insertion.rst.new; exit 1; }

model-table:
	@mkdir -p $(TABLES_OUT)
	$(PYTHON) scripts/integration_figures.py models $(VIEWS_OUT)/check $(RUN) $(VIEW_CORNERS) > $(TABLES_OUT)/model_check.rst.new \
	  && mv $(TABLES_OUT)/model_check.rst.new $(TABLES_OUT)/model_check.rst || { rm -f $(TABLES_OUT)/model_check.rst.new; exit 1; }

ir-table:
	@mkdir -p $(TABLES_OUT)
	$(PYTHON) scripts/integration_figures.py ir $(SIGNOFF_OUT)/report.json $(RUN) > $(TABLES_OUT)/ir_drop.rst.new \
	  && mv $(TABLES_OUT)/ir_drop.rst.new $(TABLES_OUT)/ir_drop.rst || { rm -f $(TABLES_OUT)/ir_drop.rst.new; exit 1; }

# Power by cell class from sign-off's per-instance table, and the SRAMs'
# access power, which that table leaves out, estimated from the datasheets
power-table:
	@mkdir -p $(TABLES_OUT)
	ODB=$(SIGNOFF_OUT)/layout/final.odb POWER=$(SIGNOFF_OUT)/power/instances.tsv RUN=$(RUN) \
	  $(OPENROAD) scripts/power_table.tcl > $(TABLES_OUT)/power_table.log
	{ echo ".. Generated by scripts/power_table.tcl from $(SIGNOFF_OUT)/power/instances.tsv. Rerun make integration-tables to refresh it."; \
	  echo; sed -n '/^Power by cell class/,$$p' $(TABLES_OUT)/power_table.log; } > $(TABLES_OUT)/power_classes.rst
	sed '/^Clock-tree buffers by size/,$$d' $(TABLES_OUT)/power_classes.rst > $(TABLES_OUT)/power_summary.rst
	$(PYTHON) scripts/sram_power.py $(SIGNOFF_OUT) $(RUN) > $(TABLES_OUT)/sram_power.txt
	{ echo ".. Generated by scripts/sram_power.py from $(SIGNOFF_OUT)/activity. Rerun make integration-tables to refresh it."; \
	  echo; cat $(TABLES_OUT)/sram_power.txt; } > $(TABLES_OUT)/sram_power.rst

# the layout picture with the clock trunk drawn over it
trunk-picture:
	@mkdir -p $(TABLES_OUT)
	ODB=$(VIEW_BUILD)/finish/crx.odb OUT=$(TABLES_OUT)/trunk_segments.txt $(OPENROAD) scripts/trunk_segments.tcl > $(TABLES_OUT)/trunk_picture.log 2>&1
	klayout -zz -r scripts/trunk_picture.py -rd gds=$(VIEW_BUILD)/finish/crx.gds -rd segments=$(TABLES_OUT)/trunk_segments.txt \
	  -rd out=$(TABLES_OUT)/crx_trunk.png -rd width=1200 >> $(TABLES_OUT)/trunk_picture.log 2>&1
	@echo "trunk-picture: $(TABLES_OUT)/crx_trunk.png"

# the layout picture with revision 1's wires and spares drawn over it
eco1-picture:
	@mkdir -p $(TABLES_OUT)
	ODB=$(ECO_BUILD)/finish/crx.odb REPORT=$(ECO_BUILD)/finish/metal1.rpt OUT=$(TABLES_OUT)/eco1_segments.txt \
	  $(OPENROAD) eco/wires.tcl > $(TABLES_OUT)/eco1_picture.log 2>&1
	klayout -zz -r scripts/trunk_picture.py -rd gds=$(ECO_BUILD)/finish/crx.gds -rd segments=$(TABLES_OUT)/eco1_segments.txt \
	  -rd out=$(TABLES_OUT)/crx_eco1.png -rd width=1200 >> $(TABLES_OUT)/eco1_picture.log 2>&1
	@echo "eco1-picture: $(TABLES_OUT)/crx_eco1.png"

# the spare cells that revision 1 joined
eco1-spares:
	@ODB=$(ECO_BUILD)/finish/crx.odb $(OPENROAD) eco/spares.tcl > $(ECO_BUILD)/spares.log 2>&1 \
	  || { tail -3 $(ECO_BUILD)/spares.log; echo "FAIL eco1-spares"; exit 1; }
	@sed -n '/^spares joined/,$$p' $(ECO_BUILD)/spares.log

# revision 1's slack in each mode and corner against the base's, each change
# over 5 ps traced to the ECO's wires
ECO1_SIGNOFF_OUT ?= build/signoff/crx_eco1

eco1-trace:
	$(PYTHON) eco/slack_table.py $(BASE_SIGNOFF_OUT)/report.json $(ECO1_SIGNOFF_OUT)/report.json
	$(PYTHON) eco/trace_changes.py $(BUILD) $(BASE_SIGNOFF_OUT) $(ECO_BUILD) $(ECO1_SIGNOFF_OUT)

# the wires that revision 1 keeps from the base
eco1-kept:
	@BASE_DB=$(BUILD)/finish/crx.odb ODB=$(ECO_BUILD)/finish/crx.odb REPORT="$(ECO_BUILD)/finish/metal1.rpt $(ECO_BUILD)/finish/antenna_repair.rpt" \
	  $(OPENROAD) eco/kept.tcl > $(ECO_BUILD)/kept.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) kept' $(ECO_BUILD)/kept.log || { tail -3 $(ECO_BUILD)/kept.log; echo "FAIL kept: no verdict"; exit 1; }; \
	  exit $$status

# shift-mode hold of revision 1's new chain links at the fast corner
eco1-links:
	@CORNER=fast_1p32V_m40C ODB=$(ECO_BUILD)/finish/crx.odb SPEF=build/signoff/crx_eco1/parasitics/fast_1p32V_m40C.spef \
	  $(OPENROAD) eco/links.tcl > $(ECO_BUILD)/links.log 2>&1 || { tail -3 $(ECO_BUILD)/links.log; echo "FAIL eco1-links"; exit 1; }
	@grep '^link' $(ECO_BUILD)/links.log

# worst hold at each port group and clock slew, at each corner
corner-figures:
	@mkdir -p $(TABLES_OUT)
	@rm -f $(TABLES_OUT)/corner_figures.txt
	@for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner ODB=$(VIEW_BUILD)/finish/crx.odb SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    $(OPENROAD) scripts/corner_figures.tcl > $(TABLES_OUT)/corner_figures_$$corner.log 2>&1 \
	    || { tail -5 $(TABLES_OUT)/corner_figures_$$corner.log; echo "FAIL corner-figures: $$corner"; exit 1; }; \
	  grep -E '^(hold|slew) ' $(TABLES_OUT)/corner_figures_$$corner.log | sed "s/^/$$corner /" >> $(TABLES_OUT)/corner_figures.txt; \
	done
	@cat $(TABLES_OUT)/corner_figures.txt

integration-tables: pin-table scan-table clock-table model-table ir-table power-table
	$(PYTHON) scripts/integration_figures.py splice doc/integration.rst $(TABLES_OUT)

splice-tables:
	$(PYTHON) scripts/integration_figures.py splice doc/integration.rst $(TABLES_OUT)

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

# Metal revision 1 sources: a copy of the frozen RTL, model, bench and cases with
# eco/rev1.patch applied. The copy's design.json names its files under
# build/crx_eco1/src, since sign-off reads every path from the project's root.
ECO_PATCH := eco/rev1.patch
ECO_SOURCES = $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' | LC_ALL=C sort) design.json

.PHONY: eco-src eco-patch eco-bench

eco-src:
	@mkdir -p $(ECO_BUILD)
	@hash=$$( { sha256sum $(ECO_SOURCES) $(ECO_PATCH); echo '$(ECO_BUILD)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO_BUILD)/src/design.json ] && [ "$$(cat $(ECO_BUILD)/src.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "eco-src: inputs unchanged"; \
	else \
	  rm -rf $(ECO_BUILD)/src $(ECO_BUILD)/src.sha256; mkdir -p $(ECO_BUILD)/src; \
	  tar cf - --exclude=__pycache__ rtl model tb tests design.json | tar xf - -C $(ECO_BUILD)/src || exit 1; \
	  patch -p1 -s --forward --batch --no-backup-if-mismatch -r - -d $(ECO_BUILD)/src < $(ECO_PATCH) \
	    || { echo "eco-src: $(ECO_PATCH) does not apply"; exit 1; }; \
	  sed -i 's#build/crx_eco1/src/#$(ECO_BUILD)/src/#g' $(ECO_BUILD)/src/design.json; \
	  echo $$hash > $(ECO_BUILD)/src.sha256; \
	  echo "eco-src: $(ECO_PATCH) applied in $(ECO_BUILD)/src"; \
	fi

# The patch again from a tree that holds the revision 1 sources (ECO_TREE).
eco-patch:
	eco/make_patch.sh $(ECO_TREE)

# testbench on the RTL, through the sign-off command
bench:
	signoff run signoff/crx.toml --only lock,design,bench -j $(THREADS) --out build/bench-rtl

eco-bench: eco-src
	signoff run signoff/crx_eco1.toml --only lock,design,bench -j $(THREADS) --out build/bench-eco1

# continuous integration
ci:
	THREADS=$(THREADS) scripts/ci.sh

# Sign-off from a clean checkout: every level's flow, the digests, the command
# on every level and the project's own checks, in two lanes of pinned threads
# (scripts/release.sh). Wall times by step go to build/release/times.txt.
SIGNOFF_FLAGS ?=

signoff: eco-src grade-src
	scripts/release.sh $(SIGNOFF_FLAGS)

# The project's own checks, beside the sign-off command. Each takes the newest
# database or netlist unless CHECK_DATABASE or CHECK_NETLIST names one.
CHECK_DATABASE ?=
CHECK_NETLIST ?=
BASE_SIGNOFF_OUT ?= build/signoff/crx

.PHONY: checks power-sources scan-shift reset-x reset-domains loop-filter-slack clock-tree-figures netlist-latency

checks:
	CHECK_BUILD=$(BUILD) CHECK_SIGNOFF=$(BASE_SIGNOFF_OUT) CHECK_DATABASE=$(CHECK_DATABASE) CHECK_NETLIST=$(CHECK_NETLIST) \
	  scripts/run_checks.sh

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

# The strict antenna check on one GDS (ANTENNA_GDS; by default the GDS of the
# base's newest database, as make checks takes it), and once on release 1.2's
# finished base, which it must fail on the SRAM inputs that the antenna stage
# routes again.
ANTENNA_GDS ?=

.PHONY: antenna-strict antenna-strict-fault antenna-kept

# the wires that the base's antenna repair keeps from release 1.2
antenna-kept:
	@BASE_DB=$(BUILD)/finish/crx.odb ODB=$(BUILD)/antenna/crx.odb REPORT=$(BUILD)/antenna/antenna_repair.rpt \
	  $(OPENROAD) eco/kept.tcl > $(BUILD)/antenna/kept.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) kept' $(BUILD)/antenna/kept.log || { tail -3 $(BUILD)/antenna/kept.log; echo "FAIL kept: no verdict"; exit 1; }; \
	  exit $$status

antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS)

antenna-strict-fault:
	@out=build/antenna_fault; mkdir -p $$out; \
	if CHECK_OUT=$$out scripts/antenna_strict.sh $(BUILD)/finish/crx.gds > $$out/fault.out 2>&1; then \
	  cat $$out/fault.out; echo "FAIL antenna_strict_fault: release 1.2's finished base passes"; exit 1; \
	fi; \
	grep -E '^FAILS  Ant\.b_Metal3 .* in u_trace\.u_trace\.u_macro ' $$out/fault.out \
	  || { cat $$out/fault.out; echo "FAIL antenna_strict_fault: no trace SRAM gate over the limit"; exit 1; }; \
	echo "PASS antenna_strict_fault: release 1.2's finished base fails, $$(grep -c '^FAILS' $$out/fault.out) gates over the limit"

# The order-3 interpolator's own testbench on one source tree (INTERP3_SRC),
# which must print its pass line. INTERP3_BENCH can name another tree's
# bench, for example revision 3's on revision 1's RTL.
INTERP3_SRC ?= $(REV3_BUILD)/src
INTERP3_BENCH ?= $(INTERP3_SRC)/tb/crx_interp_tb.sv

.PHONY: interp3-check interp3-check-fault

interp3-check: rev3-src
	scripts/interp3_check.sh $(INTERP3_SRC) $(INTERP3_BENCH)

# Revision 3's unit bench on revision 1's interpolator, which must fail it
interp3-check-fault: rev3-src
	@out=build/interp3_check/fault.out; mkdir -p build/interp3_check; \
	if scripts/interp3_check.sh $(ECO_BUILD)/src $(REV3_BUILD)/src/tb/crx_interp_tb.sv > $$out 2>&1; then \
	  cat $$out; echo "FAIL interp3_check_fault: revision 1's interpolator passes"; exit 1; \
	fi; \
	grep -E '^FAIL crx_interp order 3: [0-9]+ of [0-9]+ interpolants differ' $$out \
	  || { cat $$out; echo "FAIL interp3_check_fault: no count of differing interpolants"; exit 1; }; \
	echo "PASS interp3_check_fault: revision 1's interpolator fails the bench"

# Metal revision 1's own checks, on its finished database and netlist,
# sign-off's extraction of that layout, the patched copy of the sources and
# its own sign-off configuration. Scan shift compares the chains with the
# base's, and the floorplan check runs on the finished database, the only one
# with used spare flops. Revision 1 keeps the base's floorplan, so its start
# utilization comes from the base's synthesis. The results go to a folder of
# their own, beside the base's.
ECO1_BUILD ?= $(ECO_BUILD)
ECO1_CHECKS ?= build/checks_eco1

.PHONY: checks-eco1

checks-eco1:
	CHECK_BUILD=$(ECO1_BUILD) CHECK_OUT=$(ECO1_CHECKS) CHECK_SIGNOFF=$(ECO1_SIGNOFF_OUT) \
	  CHECK_DESIGN=$(ECO1_BUILD)/src/design.json CHECK_CONFIG=signoff/crx_eco1.toml \
	  CHECK_DATABASE=$(ECO1_BUILD)/finish/crx.odb CHECK_NETLIST=$(ECO1_BUILD)/finish/crx.v \
	  CHECK_BASE_DATABASE=$(BUILD)/finish/crx.odb CHECK_SYNTH_REPORT=$(BUILD)/synth/cells.rpt \
	  CHECK_FLOORPLAN=1 scripts/run_checks.sh

# The compact layout's own checks, on its finished database and netlist,
# sign-off's extraction of that layout, revision 1's patched copy and its own
# sign-off configuration. The floorplan check and the clock figures hold it to
# its own outline, start utilization and regions, from its own synthesis.
# Every layer is new, so scan shift has no base chains to compare with.
COMPACT_CHECKS ?= build/checks_compact

.PHONY: checks-compact

checks-compact:
	CHECK_BUILD=$(COMPACT_BUILD) CHECK_OUT=$(COMPACT_CHECKS) CHECK_SIGNOFF=$(COMPACT_SIGNOFF_OUT) \
	  CHECK_DESIGN=$(ECO_BUILD)/src/design.json CHECK_CONFIG=signoff/crx_compact.toml \
	  CHECK_DATABASE=$(COMPACT_BUILD)/finish/crx.odb CHECK_NETLIST=$(COMPACT_BUILD)/finish/crx.v \
	  CHECK_BASE_DATABASE= CHECK_SYNTH_REPORT=$(COMPACT_BUILD)/synth/cells.rpt \
	  CHECK_FLOORPLAN=1 FLOORPLAN_LAYOUT=compact scripts/run_checks.sh

# Revision 2's own checks, on its finished database and netlist, its own
# sign-off extraction, its sources and sign-off configuration. It is a new run
# at the base's outline, so the floorplan check holds it to the base's targets
# from its own synthesis, and scan shift has no base chains to compare with.
REV2_CHECKS ?= build/checks_rev2

.PHONY: checks-rev2

checks-rev2:
	CHECK_BUILD=$(REV2_BUILD) CHECK_OUT=$(REV2_CHECKS) CHECK_SIGNOFF=$(REV2_SIGNOFF_OUT) \
	  CHECK_DESIGN=$(REV2_BUILD)/src/design.json CHECK_CONFIG=signoff/crx_rev2.toml \
	  CHECK_DATABASE=$(REV2_BUILD)/finish/crx.odb CHECK_NETLIST=$(REV2_BUILD)/finish/crx.v \
	  CHECK_BASE_DATABASE= CHECK_SYNTH_REPORT=$(REV2_BUILD)/synth/cells.rpt \
	  CHECK_FLOORPLAN=1 scripts/run_checks.sh

# Revision 3's own checks, as revision 2's
REV3_CHECKS ?= build/checks_rev3

.PHONY: checks-rev3

checks-rev3:
	CHECK_BUILD=$(REV3_BUILD) CHECK_OUT=$(REV3_CHECKS) CHECK_SIGNOFF=$(REV3_SIGNOFF_OUT) \
	  CHECK_DESIGN=$(REV3_BUILD)/src/design.json CHECK_CONFIG=signoff/crx_rev3.toml \
	  CHECK_DATABASE=$(REV3_BUILD)/finish/crx.odb CHECK_NETLIST=$(REV3_BUILD)/finish/crx.v \
	  CHECK_BASE_DATABASE= CHECK_SYNTH_REPORT=$(REV3_BUILD)/synth/cells.rpt \
	  CHECK_FLOORPLAN=1 scripts/run_checks.sh

# The speed grade's own checks, on its finished database and netlist, its own
# sign-off extraction, its sources and SDC, with the floorplan check held to
# its outline and loop regions and its footprint compared with revision 1's.
GRADE_CHECKS ?= build/checks_150

checks-150:
	CHECK_BUILD=$(GRADE_BUILD) CHECK_OUT=$(GRADE_CHECKS) CHECK_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
	  CHECK_DESIGN=$(GRADE_BUILD)/src/design.json CHECK_CONFIG=signoff/crx_150.toml CHECK_SDC=$(GRADE_SDC) \
	  CHECK_DATABASE=$(GRADE_BUILD)/finish/crx.odb CHECK_NETLIST=$(GRADE_BUILD)/finish/crx.v \
	  CHECK_BASE_DATABASE= CHECK_SYNTH_REPORT=$(GRADE_BUILD)/synth/cells.rpt \
	  CHECK_FLOORPLAN=1 FLOORPLAN_LAYOUT=crx_150 CHECK_FOOTPRINT=1 CHECK_FOOTPRINT_REF=$(ECO_BUILD)/finish/crx.odb CHECK_LEVEL=crx_150 \
	  scripts/run_checks.sh

# The flow's slack in every mode and corner against a sign-off run of the
# same layout, on sign-off's SPEF and on the flow's own extraction.
SCENES_DATABASE ?= $(VIEW_BUILD)/finish/crx.odb

.PHONY: scenes-check

scenes-check:
	@mkdir -p $(BUILD)/scenes_check; rm -f $(BUILD)/scenes_check/scenes_check.txt
	IN_DB=$(SCENES_DATABASE) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) SIGNOFF_OUT=$(SIGNOFF_OUT) OUT_DIR=$(BUILD)/scenes_check \
	  $(OPENROAD) scripts/scenes_check.tcl > $(BUILD)/scenes_check.log 2>&1; status=$$?; \
	  cat $(BUILD)/scenes_check/scenes_check.txt 2>/dev/null \
	  || { tail -5 $(BUILD)/scenes_check.log; echo "FAIL scenes-check: no table, see $(BUILD)/scenes_check.log"; }; \
	  exit $$status
