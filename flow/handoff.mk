# hand-off views of the final database
export HANDOFF_DB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
export HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_LABELS := ss_100C_1v60 ff_n40C_1v95
WRITE_VIEW := $(OPENROAD) -threads 4 scripts/write_views.tcl
VIEW_INPUTS := $(HANDOFF_DB) scripts/write_views.tcl flow/common.tcl
TIMING_INPUTS := $(VIEW_INPUTS) constraints/bpd_common.sdc constraints/bpd_func.sdc $(ADDITIONAL_LIBS)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-sdc handoff-lib handoff-spef handoff-pins
handoff: handoff-gds handoff-lef handoff-netlist handoff-sdc handoff-lib handoff-spef handoff-pins
handoff-gds: $(HANDOFF).gds
handoff-lef: $(HANDOFF).lef
handoff-netlist: $(HANDOFF).v
handoff-sdc: $(HANDOFF).sdc
handoff-lib: $(HANDOFF_LABELS:%=$(HANDOFF)_%.lib)
handoff-spef: $(HANDOFF_LABELS:%=$(HANDOFF)_%.spef)
handoff-pins: $(HANDOFF_DIR)/pins.rst

$(HANDOFF).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF).lef: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=abstract $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_lef.log

$(HANDOFF).v $(HANDOFF)_pg.v &: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=netlist $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_netlist.log

$(HANDOFF).sdc: $(TIMING_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=sdc $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_sdc.log

# one extraction serves both corners
$(HANDOFF_LABELS:%=$(HANDOFF)_%.spef) &: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=spef $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_spef.log

# one corner per session
$(HANDOFF)_ss_100C_1v60.lib: HANDOFF_CORNER := slow
$(HANDOFF)_ff_n40C_1v95.lib: HANDOFF_CORNER := fast
$(HANDOFF)_%.lib: $(HANDOFF)_%.spef $(TIMING_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$(HANDOFF_CORNER) $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_lib_$*.log

$(HANDOFF_DIR)/pins.rst: $(HANDOFF_DB) scripts/pin_table.tcl flow/common.tcl
	@mkdir -p $(@D) $(LOGS)
	$(OPENROAD) -threads 4 scripts/pin_table.tcl 2>&1 | tee $(LOGS)/handoff_pins.log

# clock checks on the routed database, with its extracted parasitics
check-clock-route: $(HANDOFF_DB) $(HANDOFF)_ss_100C_1v60.spef
	@mkdir -p $(LOGS)
	CLOCK_DB=$< CLOCK_STAGE=route CLOCK_SPEF=$(HANDOFF)_ss_100C_1v60.spef $(OPENROAD) -threads 4 scripts/check_clock.tcl 2>&1 \
	    | tee $(LOGS)/check_clock_route.log
