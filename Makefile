SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# abc hangs with a long TMPDIR when TERM is unset or dumb
export TMPDIR := /tmp

include flow/config.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
export RTL_DIR FLOW_BUILD COEF_WIDTH

VIEWS := $(FLOW_BUILD)/views
STAMPS := $(FLOW_BUILD)/stamps
export DB_DIR := $(FLOW_BUILD)/db
export REPORT_DIR := $(FLOW_BUILD)/reports
LOGS := $(FLOW_BUILD)/logs
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
export NETLIST := $(FLOW_BUILD)/synth/$(DESIGN_NAME).v

OPENROAD := openroad -no_init -exit
STAGE_SCRIPTS := flow/common.tcl flow/config.mk

.PHONY: all synth floorplan pdn scan place check-floorplan views FORCE
all: place

synth: $(NETLIST)
floorplan: $(DB_DIR)/floorplan.odb
pdn: $(DB_DIR)/pdn.odb
scan: $(DB_DIR)/scan.odb
place: $(DB_DIR)/place.odb

# a stage reruns when the content of its inputs changes. Each stamp holds a
# hash of them and of the upstream stamp, and is rewritten only when it differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# run-time views
$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

views: $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS)

# synthesis
$(STAMPS)/synth: FORCE views
	@test -n "$(VERILOG_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(call stamp,$(VERILOG_FILES) $(ADDITIONAL_LIBS) $(ADDITIONAL_LEFS) flow/config.mk,COEF_WIDTH=$(COEF_WIDTH) ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=4 $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	awk '$$1 ~ /^sky130_/ { all++; if ($$1 ~ /sram/) macros++; else if ($$1 ~ /__(buf|clkbuf|conb)_/) other++ } \
	    END { printf "all_cells %d\nmacros %d\nlogic_cells %d\n", all, macros, all - macros - other }' $@ \
	    | tee $(FLOW_BUILD)/synth/cells.txt

# floorplan
$(STAMPS)/floorplan: FORCE $(STAMPS)/synth
	$(call stamp,flow/floorplan.tcl $(STAGE_SCRIPTS) $(STAMPS)/synth)

$(DB_DIR)/floorplan.odb: $(STAMPS)/floorplan | $(NETLIST)
	@mkdir -p $(@D) $(LOGS) $(REPORT_DIR)
	$(OPENROAD) -threads 4 flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# power grid
$(STAMPS)/pdn: FORCE $(STAMPS)/floorplan
	$(call stamp,flow/pdn.tcl $(STAGE_SCRIPTS) $(STAMPS)/floorplan)

$(DB_DIR)/pdn.odb: $(STAMPS)/pdn | $(DB_DIR)/floorplan.odb
	$(OPENROAD) -threads 4 flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

# scan replacement
$(STAMPS)/scan: FORCE $(STAMPS)/pdn
	$(call stamp,flow/scan.tcl $(STAGE_SCRIPTS) $(STAMPS)/pdn)

$(DB_DIR)/scan.odb: $(STAMPS)/scan | $(DB_DIR)/pdn.odb
	$(OPENROAD) -threads 4 flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

# placement
$(STAMPS)/place: FORCE $(STAMPS)/scan
	$(call stamp,flow/place.tcl flow/capture.tcl scripts/check_supplies.tcl $(STAGE_SCRIPTS) constraints/bpd_common.sdc constraints/bpd_func.sdc $(STAMPS)/scan)

$(DB_DIR)/place.odb: $(STAMPS)/place | $(DB_DIR)/scan.odb
	$(OPENROAD) -threads 8 flow/place.tcl 2>&1 | tee $(LOGS)/place.log

include flow/backend.mk
include flow/handoff.mk

# floorplan and scan targets on the placed database
export CHECK_DB ?= $(DB_DIR)/place.odb
check-floorplan:
	@mkdir -p $(LOGS)
	$(OPENROAD) -threads 4 scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# continuous integration
SIGNOFF := signoff run signoff/bpd.toml
.PHONY: ci test-model
test-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

ci: test-model
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	$(MAKE) xcheck
	$(MAKE) place
	$(SIGNOFF) --early $(DB_DIR)/place.odb --out build/signoff/ci-early
	$(MAKE) check-floorplan

# the whole sign-off: the command on the routed design, then the project's
# own checks, each run whatever the others gave
OWN_CHECKS := check-clock-tree check-clock-route check-floorplan-final scan-sim xcheck
.PHONY: signoff check-floorplan-final
check-floorplan-final: $(FINAL_DIR)/$(DESIGN_NAME).odb
	$(MAKE) check-floorplan CHECK_DB=$<

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(LOGS)
	$(SIGNOFF) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || true
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) $$check > $(LOGS)/$$check.out 2>&1; then echo "own check $$check: pass"; \
	    else echo "own check $$check: FAIL (see $(LOGS)/$$check.out)"; fi; \
	done | tee $(LOGS)/own_checks.txt
	@grep -q '^SIGNOFF \(PASS\|OPEN\)' $(LOGS)/signoff.log && ! grep -q FAIL $(LOGS)/own_checks.txt

# pictures of the placed and the routed database for the README
.PHONY: layout-image layout-image-routed
layout-image: $(DB_DIR)/place.odb
	IMAGE_DB=$< IMAGE_DEF=$(FLOW_BUILD)/place.def $(OPENROAD) scripts/layout_def.tcl > $(LOGS)/layout_image.log 2>&1
	IMAGE_DEF=$(FLOW_BUILD)/place.def IMAGE_FILE=runs/layout_placed.png \
	    IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" klayout -zz -r scripts/layout_image.py >> $(LOGS)/layout_image.log 2>&1

layout-image-routed: $(FINAL_DIR)/$(DESIGN_NAME).odb
	IMAGE_DB=$< IMAGE_DEF=$(FLOW_BUILD)/routed.def $(OPENROAD) scripts/layout_def.tcl > $(LOGS)/layout_image.log 2>&1
	IMAGE_DEF=$(FLOW_BUILD)/routed.def IMAGE_FILE=runs/layout_routed.png \
	    IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" klayout -zz -r scripts/layout_image.py >> $(LOGS)/layout_image.log 2>&1

# four-state simulation: no control output unknown after reset
.PHONY: xcheck
xcheck:
	bash scripts/run_xcheck.sh
