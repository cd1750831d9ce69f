# hand-off views of the final database
export HANDOFF_DB ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
export HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_GDS ?= $(HANDOFF_DB:%.odb=%.gds)
HANDOFF := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_LABELS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift
corner_ss_100C_1v60 := slow
corner_ff_n40C_1v95 := fast
# MODE_LABEL of a file name, split
view_mode = $(firstword $(subst _, ,$(1)))
view_label = $(patsubst $(call view_mode,$(1))_%,%,$(1))
WRITE_VIEW := $(OPENROAD) -threads 4 scripts/write_views.tcl
VIEW_INPUTS := $(HANDOFF_DB) scripts/write_views.tcl flow/common.tcl
TIMING_INPUTS := $(VIEW_INPUTS) scripts/standalone_sdc.tcl constraints/bpd_common.sdc constraints/bpd_func.sdc \
    constraints/bpd_shift.sdc $(ADDITIONAL_LIBS)

.PHONY: handoff handoff-gds handoff-lef handoff-netlist handoff-sdc handoff-lib handoff-spef handoff-pins
handoff: handoff-gds handoff-lef handoff-netlist handoff-sdc handoff-lib handoff-spef handoff-pins
handoff-gds: $(HANDOFF).gds
handoff-lef: $(HANDOFF).lef
handoff-netlist: $(HANDOFF).v
handoff-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LABELS:%=$(HANDOFF)_$(mode)_%.sdc))
handoff-lib: $(HANDOFF_LABELS:%=$(HANDOFF)_%.lib)
handoff-spef: $(HANDOFF_LABELS:%=$(HANDOFF)_%.spef)
handoff-pins: $(HANDOFF_DIR)/pins.rst

$(HANDOFF).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF).lef: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=abstract $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_lef.log

$(HANDOFF).v $(HANDOFF)_pg.v &: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=netlist $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_netlist.log

# one mode at one corner per session, on that corner's parasitics
$(HANDOFF)_%.sdc: $(HANDOFF_LABELS:%=$(HANDOFF)_%.spef) $(TIMING_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=sdc HANDOFF_MODE=$(call view_mode,$*) HANDOFF_CORNER=$(corner_$(call view_label,$*)) \
	    $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_sdc_$*.log

# one extraction a corner, each in a session of its own
$(HANDOFF)_%.spef: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=spef HANDOFF_CORNER=$(corner_$*) $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_spef_$*.log

# one corner per session, from that corner's functional constraints
$(HANDOFF)_%.lib: $(HANDOFF)_%.spef $(HANDOFF)_func_%.sdc $(TIMING_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$(corner_$*) $(WRITE_VIEW) 2>&1 | tee $(LOGS)/handoff_lib_$*.log

$(HANDOFF_DIR)/pins.rst: $(HANDOFF_DB) scripts/pin_table.tcl flow/common.tcl
	@mkdir -p $(@D) $(LOGS)
	$(OPENROAD) -threads 4 scripts/pin_table.tcl 2>&1 | tee $(LOGS)/handoff_pins.log

# clock checks on the routed database, with its extracted parasitics
check-clock-route: $(HANDOFF_DB) $(HANDOFF)_ss_100C_1v60.spef $(REPORT_DIR)/offsets_route_ff_n40C_1v95.csv
	@mkdir -p $(LOGS)
	CLOCK_DB=$< CLOCK_STAGE=route CLOCK_SPEF=$(HANDOFF)_ss_100C_1v60.spef $(OPENROAD) -threads 4 scripts/check_clock.tcl 2>&1 \
	    | tee $(LOGS)/check_clock_route.log
	$(call fast_offsets,$(REPORT_DIR)/offsets_route_ff_n40C_1v95.csv)

# read-back comparisons of the views with the database that they came from;
# CHECK_VIEWS and CHECK_DIR point them at other copies of the views
CHECK_VIEWS ?= $(HANDOFF)
CHECK_DIR ?= $(HANDOFF_DIR)/check
REFERENCE_DIR := $(HANDOFF_DIR)/reference
CHECK_TIMING := $(OPENROAD) -threads 1 scripts/check_views.tcl
SOURCE_SDC_func := $(SDC_FILE)
SOURCE_SDC_shift := $(SHIFT_SDC_FILE)
# run a step into its log, and show the end of the log when it fails
logged = > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

.PHONY: handoff-check handoff-check-abstract handoff-check-netlist handoff-check-lib handoff-check-sdc handoff-check-bad
handoff-check: handoff-check-abstract handoff-check-netlist handoff-check-lib handoff-check-sdc

# abstract against a def of the database
$(REFERENCE_DIR)/$(DESIGN_NAME).def: $(HANDOFF_DB) scripts/check_views.tcl
	@mkdir -p $(@D)
	CHECK_STEP=def CHECK_OUT=$@ $(CHECK_TIMING) $(call logged,$@.log)

handoff-check-abstract: $(CHECK_VIEWS).lef $(REFERENCE_DIR)/$(DESIGN_NAME).def
	python3 scripts/check_views.py abstract --lef $< --def $(REFERENCE_DIR)/$(DESIGN_NAME).def

# the sign-off command's equivalence check, pointed at the netlist
handoff-check-netlist: $(CHECK_VIEWS).v
	@mkdir -p $(CHECK_DIR)
	signoff run scripts/handoff_equiv.toml --only equiv -j 4 -D netlist=$(abspath $<) \
	    -D odb=$(abspath $(HANDOFF_DB)) --out $(CHECK_DIR)/equiv

# timing models: a few arcs, the slowest among them, against static timing
$(CHECK_DIR)/arcs_%.txt: $(CHECK_VIEWS)_%.lib scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py pick-arcs --lib $< --out $@

$(CHECK_DIR)/arcs_%.csv: $(CHECK_DIR)/arcs_%.txt $(HANDOFF)_func_%.sdc $(HANDOFF)_%.spef scripts/check_views.tcl \
        scripts/standalone_sdc.tcl
	CHECK_STEP=arcs CHECK_CORNER=$(corner_$*) CHECK_VIEW=$(HANDOFF)_func_$*.sdc CHECK_SPEF=$(HANDOFF)_$*.spef \
	    CHECK_ARCS=$< CHECK_OUT=$@ $(CHECK_TIMING) $(call logged,$@.log)

handoff-check-lib-%: $(CHECK_DIR)/arcs_%.csv $(REFERENCE_DIR)/source_func_%.sdc
	python3 scripts/check_views.py liberty --lib $(CHECK_VIEWS)_$*.lib --measured $< \
	    --constraints $(REFERENCE_DIR)/source_func_$*.sdc

handoff-check-lib: $(HANDOFF_LABELS:%=handoff-check-lib-%)

.PRECIOUS: $(CHECK_DIR)/arcs_%.txt $(CHECK_DIR)/arcs_%.csv $(CHECK_DIR)/read_%.sdc $(REFERENCE_DIR)/source_%.sdc

# constraints: re-read on the database and compared with the mode's own
$(REFERENCE_DIR)/source_%.sdc: $(HANDOFF_LABELS:%=$(HANDOFF)_%.spef) scripts/check_views.tcl scripts/standalone_sdc.tcl \
        constraints/bpd_common.sdc constraints/bpd_func.sdc constraints/bpd_shift.sdc
	@mkdir -p $(@D)
	CHECK_STEP=sdc_source CHECK_CORNER=$(corner_$(call view_label,$*)) CHECK_SOURCE=$(SOURCE_SDC_$(call view_mode,$*)) \
	    CHECK_SPEF=$(HANDOFF)_$(call view_label,$*).spef CHECK_OUT=$@ $(CHECK_TIMING) $(call logged,$@.log)

# the view on the database at its corner, for the slack through each port
$(CHECK_DIR)/read_%.sdc: $(CHECK_VIEWS)_%.sdc $(HANDOFF_LABELS:%=$(HANDOFF)_%.spef) scripts/check_views.tcl \
        scripts/standalone_sdc.tcl
	@mkdir -p $(@D)
	CHECK_STEP=sdc_read CHECK_CORNER=$(corner_$(call view_label,$*)) CHECK_VIEW=$< \
	    CHECK_SPEF=$(HANDOFF)_$(call view_label,$*).spef CHECK_OUT=$@ $(CHECK_TIMING) $(call logged,$@.log)

handoff-check-sdc-%: $(REFERENCE_DIR)/source_%.sdc $(CHECK_DIR)/read_%.sdc
	python3 scripts/check_views.py sdc --view $(CHECK_VIEWS)_$*.sdc --source $< --source-log $<.log \
	    --arrivals $<.arrivals --source-slacks $<.slacks --read $(CHECK_DIR)/read_$*.sdc \
	    --read-slacks $(CHECK_DIR)/read_$*.sdc.slacks --log $(CHECK_DIR)/read_$*.sdc.log

handoff-check-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LABELS:%=handoff-check-sdc-$(mode)_%))

# every comparison must fail on a damaged copy of its view
BAD_DIR := $(HANDOFF_DIR)/bad
BAD_CHECKS := abstract netlist lib sdc
handoff-check-bad: handoff-lef handoff-netlist handoff-lib handoff-sdc
	@rm -rf $(BAD_DIR)
	python3 scripts/damage_views.py --views $(HANDOFF) --out $(BAD_DIR)/$(DESIGN_NAME)
	@passed=""; for check in $(BAD_CHECKS); do \
	    if $(MAKE) -s --no-print-directory -k handoff-check-$$check CHECK_VIEWS=$(BAD_DIR)/$(DESIGN_NAME) \
	            CHECK_DIR=$(BAD_DIR)/check > $(BAD_DIR)/$$check.log 2>&1; then \
	        echo "handoff-check-$$check passed on a damaged view"; passed="$$passed $$check"; \
	    else \
	        echo "handoff-check-$$check fails on the damaged view:"; \
	        grep -E '^(FAIL|ERROR|SIGNOFF)|^    ' $(BAD_DIR)/$$check.log \
	            | grep -vE '^    (ok |no arc|no hold arc|arcs to)' | head -n 16 || true; \
	    fi; \
	done; test -z "$$passed"

# the clock schedule table for integration: offsets after the tree (placement
# estimate) and on the routed database (extracted), at each corner
SCHEDULE_TREE_DB ?= $(DB_DIR)/cts.odb
SCHEDULE_DOC ?= doc/schedule.rst
# the run and commit whose databases are measured, named in the document
SCHEDULE_SOURCE ?=
OFFSETS := $(foreach stage,tree route,$(HANDOFF_LABELS:%=$(REPORT_DIR)/offsets_$(stage)_%.csv))

$(REPORT_DIR)/offsets_tree_%.csv: $(SCHEDULE_TREE_DB) scripts/clock_offsets.tcl scripts/clock_session.tcl flow/schedule.tcl $(SCHEDULE_FILE)
	@mkdir -p $(@D)
	OFFSET_DB=$< OFFSET_CORNER=$(corner_$*) OFFSET_SPEF= OFFSET_OUT=$@ \
	    $(OPENROAD) -threads 1 scripts/clock_offsets.tcl $(call logged,$@.log)

$(REPORT_DIR)/offsets_route_%.csv: $(HANDOFF_DB) $(HANDOFF)_%.spef scripts/clock_offsets.tcl scripts/clock_session.tcl flow/schedule.tcl $(SCHEDULE_FILE)
	@mkdir -p $(@D)
	OFFSET_DB=$< OFFSET_CORNER=$(corner_$*) OFFSET_SPEF=$(HANDOFF)_$*.spef OFFSET_OUT=$@ \
	    $(OPENROAD) -threads 1 scripts/clock_offsets.tcl $(call logged,$@.log)

.PHONY: schedule-table
schedule-table: $(OFFSETS) scripts/schedule_table.py
	python3 scripts/schedule_table.py --schedule $(SCHEDULE_FILE) --reports $(REPORT_DIR) --out $(SCHEDULE_DOC) \
	    $(if $(SCHEDULE_SOURCE),--source "$(SCHEDULE_SOURCE)")

# worst slack on both sides of the macro ports, the loops and the register
# groups that a skew schedule would move: setup at ss, hold at ff, one
# session for each mode and corner. An empty SCHEDULE_PATHS_SPEF times on
# the placement estimate; a % in it stands for the corner label.
SCHEDULE_PATHS_DB ?= $(HANDOFF_DB)
SCHEDULE_PATHS_SPEF ?= $(HANDOFF)_%.spef
SCHEDULE_PATHS := $(HANDOFF_LABELS:%=$(REPORT_DIR)/schedule_paths_%.csv)

$(REPORT_DIR)/schedule_paths_%.csv: $(SCHEDULE_PATHS_DB) $(SCHEDULE_PATHS_SPEF) scripts/schedule_paths.tcl flow/common.tcl \
        flow/schedule.tcl constraints/bpd_common.sdc constraints/bpd_func.sdc constraints/bpd_shift.sdc $(ADDITIONAL_LIBS)
	@mkdir -p $(@D) $(LOGS)
	rm -f $@
	for mode in func shift; do \
	    SCHEDULE_PATHS_DB=$(SCHEDULE_PATHS_DB) SCHEDULE_PATHS_SPEF=$(subst %,$*,$(SCHEDULE_PATHS_SPEF)) \
	        SCHEDULE_PATHS_LABEL=$* SCHEDULE_PATHS_CORNER=$(corner_$*) SCHEDULE_PATHS_MODE=$$mode SCHEDULE_PATHS_OUT=$@ \
	        $(OPENROAD) -threads 4 scripts/schedule_paths.tcl 2>&1 | tee $(LOGS)/schedule_paths_$*_$$mode.log; \
	done

.PHONY: schedule-paths
schedule-paths: $(SCHEDULE_PATHS)
	SCHEDULE_PATHS_SUMMARY="$^" $(OPENROAD) -no_splash -threads 1 scripts/schedule_paths.tcl | tee $(REPORT_DIR)/schedule_paths.txt
