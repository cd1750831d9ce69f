# scan stitching, clock tree, routing and the final database

export SCHEDULE_FILE := $(CURDIR)/constraints/bpd_schedule.csv
export CTS_GATE_SINKS ?= 10
export CTS_LEAF_SINKS ?= 14
export CTS_NET_LOAD ?= 200
export CTS_LEAF_LOAD ?= 45
# A leaf driver more than this and 0.1 ns below the latest unpadded one
# gets a pad (tree stage) or a step of its pad (route stage). At 0.4 ns an
# unpadded leaf could sit 0.5 ns below, and with its registers' spread the
# skew reached 0.537 ns at the gate and 0.673 ns after routing (run 15's
# routed trial: u_result.res_valid on an unpadded leaf 0.095 ns earlier
# routed, the latest sink 0.04 ns later); the post-route rounds step only
# existing pads, so the tree keeps 0.1 ns for that move.
export CTS_BALANCE_WINDOW ?= 0.3
export CTS_TRUNKS ?= 48
export CTS_ROOT_FANOUT ?= 12
# a trunk longer than this gets a repeater half-way: clkbuf_16 ends on 1,650
# um of met3 and met4 came to 0.55 ns of slew at ss (limit 0.5), and the
# longest core trunk is about 1,470 um
# sink slew target of the clock nets above the leaves at ss, and the wire
# length factor for a net that passes a macro (drive_upper_nets)
export CTS_DRIVE_SLEW ?= 0.38
export CTS_DETOUR_FACTOR ?= 1.35
# 1: a branch with capture gates near a hub is rooted at its common point
# on the hub's split trunk, within CTS_BRANCH_HUB_REACH um of the hub
export CTS_BRANCH_HUB ?= 1
export CTS_BRANCH_HUB_REACH ?= 400
# a leg of such a branch farther than this (um) from the common point is
# driven by an inverter pair
export CTS_LEG_PAIR ?= 400
# 1: the u_avg branch's taps hang from a tap trim and its legs from leg
# taps; 0: taps and near legs hang from the root trim (both for the hub
# origin only)
export CTS_TAP_TRIM ?= 1
# origin of a branch with capture gates near a hub (build_origin_branch):
# hub, at its common point on the hub's split trunk (run 13); trunk, a
# trunk of its own from the core mux as an inverter pair; split, an
# inverter on the west split trunk's first inverter below the channel
export CTS_BRANCH_ORIGIN ?= split
# 1: the core tree's trunk splits after the mux into a west and an east
# trunk through the middle row's channels, to one hub each at the south edge
# of the logic band; 0: one spine round the middle row to one hub above the
# mux (runs 5 to 11)
export CTS_SPLIT ?= 1
# repeater pitch (um) on the clk_scan branch to the clk_cfg mux
export CTS_SCAN_REPEAT ?= 600
# roots that a split trunk drives without root drivers
export CTS_HUB_FANOUT ?= 24
# edge: split hubs at the south edge of the logic band; centroid: at the
# mean height of their top buffers
export CTS_HUB_PLACE ?= edge
# 1: a top buffer within CTS_MERGE_DISTANCE um of its hub moves to the hub
# and drives its trunk and loads itself, one stage where a root and a top
# were two (tree trials of release 1.1: latest leaf driver 3.10 ns against
# 3.39 ns, mean 2.79 ns against 3.05 ns, at the tree stage)
export CTS_MERGE_TOPS ?= 1
export CTS_MERGE_DISTANCE ?= 2000
export CTS_INSERTION_LIMIT ?= 3.5
export HOLD_MARGIN ?= 0.1
# repair rounds of the post-route stage, each on extracted parasitics; the
# stage stops at the first round that leaves nothing (run 9 took five, its
# first three made before the spine split and the clock drive steps)
export ECO_ROUNDS ?= 5
# leaf drivers of the post-route stage lie within this window below the
# latest and 0.1 ns more; the registers of a leaf add up to 0.1 ns, so the
# tree stage's 0.4 ns would leave up to 0.6 ns of skew, the limit
export ECO_BALANCE_WINDOW ?= 0.3
# percent of the slew and capacitance limits that the post-route repair keeps
# free; it judges the wires it adds on placement estimates
export ECO_SLEW_MARGIN ?= 10
# a net that breaks the slew limit on the extracted parasitics and is routed
# at least this far (um) gets a buffer half-way along its route, ahead of
# the post-route slew repair
export ECO_DETOUR_LENGTH ?= 400
# a clock leaf whose sinks see more than this at ss is split: the limit is
# 150 ps at tt, and run 5 read 0.275 ns at ss on a clock pin at 161 ps at tt
# (1.71 times), so 0.24 ns stands for about 140 ps at tt
export ECO_CLOCK_SLEW ?= 0.24
# a register farther than this (um) from its clock gate copy moves to a
# nearer copy of the same gate (flow/eco_gate_regroup.tcl): run 17's
# latest unscheduled sink hung 100 and 115 um from its copy
export ECO_GATE_REACH ?= 60
# the cell library's shapes, for the abutments that break npc.2
export NPC_SCRIPT := $(CURDIR)/scripts/npc_pairs.py
export NPC_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export PYTHON_EXE ?= python3
# pins that the post-route router found without an access point (run 6)
export ECO_ACCESS_PINS := $(CURDIR)/flow/eco_access_pins.txt
export ROUTE_ADJUSTMENTS ?= met1 0.45 met2 0.35 met3 0.15 met4 0.15
export CTS_INPUT := stitch
FINAL_DIR := $(FLOW_BUILD)/final
# Thread counts: two runs side by side take 7 each of the 15 cores in the
# tree, detailed routing and the post-route rounds, and the route stage's
# global routing and repairs keep 4 (the incremental global route after
# the timing repair ended with congestion, GRT-0116, on 12 threads where
# runs on 4 converged). A run repeats only with the counts it was made with.
CTS_THREADS ?= 7
ROUTE_THREADS ?= 7
# threads of the route stage's global routing and repairs
export ROUTE_GR_THREADS ?= 4

.PHONY: stitch cts route final
stitch: $(DB_DIR)/stitch.odb
cts: $(DB_DIR)/cts.odb
route: $(DB_DIR)/route.odb
final: $(FINAL_DIR)/$(DESIGN_NAME).gds

# scan chains
$(STAMPS)/stitch: FORCE $(STAMPS)/place
	$(call stamp,flow/stitch.tcl flow/schedule.tcl constraints/bpd_schedule.csv $(STAGE_SCRIPTS) constraints/bpd_common.sdc constraints/bpd_func.sdc $(STAMPS)/place)

$(DB_DIR)/stitch.odb: $(STAMPS)/stitch | $(DB_DIR)/place.odb
	@mkdir -p $(LOGS) $(REPORT_DIR)
	$(OPENROAD) -threads 4 flow/stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

# clock tree and timing repair
$(STAMPS)/cts: FORCE $(STAMPS)/stitch
	$(call stamp,flow/cts_tree.tcl flow/cts.tcl flow/clock_tree.tcl flow/schedule.tcl constraints/bpd_schedule.csv scripts/check_supplies.tcl \
	    $(STAGE_SCRIPTS) constraints/bpd_common.sdc constraints/bpd_func.sdc $(STAMPS)/stitch,$(CTS_GATE_SINKS) $(CTS_LEAF_SINKS) $(CTS_NET_LOAD) $(CTS_LEAF_LOAD) $(CTS_BALANCE_WINDOW) $(CTS_TRUNKS) $(CTS_ROOT_FANOUT) $(CTS_DRIVE_SLEW) $(CTS_DETOUR_FACTOR) $(CTS_BRANCH_HUB) $(CTS_BRANCH_HUB_REACH) $(CTS_LEG_PAIR) $(CTS_TAP_TRIM) $(CTS_BRANCH_ORIGIN) $(ROUTE_ADJUSTMENTS) $(CTS_SPLIT) $(CTS_SCAN_REPEAT) $(CTS_HUB_FANOUT) $(CTS_HUB_PLACE) $(CTS_MERGE_TOPS) $(CTS_MERGE_DISTANCE) $(HOLD_MARGIN) threads $(CTS_THREADS))

$(DB_DIR)/cts.odb: $(STAMPS)/cts | $(DB_DIR)/stitch.odb
	CORNERS=slow THREADS=$(CTS_THREADS) $(OPENROAD) -threads $(CTS_THREADS) flow/cts_tree.tcl 2>&1 | tee $(LOGS)/cts_tree.log
	THREADS=$(CTS_THREADS) $(OPENROAD) -threads $(CTS_THREADS) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# routing
$(STAMPS)/route: FORCE $(STAMPS)/cts
	$(call stamp,flow/route.tcl flow/route_tune.tcl flow/clock_tree.tcl flow/schedule.tcl scripts/check_clock.tcl scripts/clock_session.tcl scripts/clock_slew.tcl scripts/clock_slew_shift.tcl constraints/bpd_schedule.csv $(STAGE_SCRIPTS) constraints/bpd_common.sdc constraints/bpd_func.sdc constraints/bpd_shift.sdc $(STAMPS)/cts,$(ROUTE_ADJUSTMENTS) $(HOLD_MARGIN) $(ROUTE_GR_THREADS) threads $(ROUTE_THREADS))

$(DB_DIR)/route.odb: $(STAMPS)/route | $(DB_DIR)/cts.odb
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

# repair on extracted parasitics
.PHONY: eco
eco: $(DB_DIR)/eco.odb

$(STAMPS)/eco: FORCE $(STAMPS)/route
	$(call stamp,flow/eco.tcl flow/eco_common.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_report.tcl flow/eco_shift.tcl flow/eco_detour.tcl flow/eco_clock_drive.tcl flow/eco_gate_regroup.tcl flow/eco_access_pins.txt scripts/npc_pairs.py constraints/bpd_shift.sdc \
	    flow/clock_tree.tcl flow/schedule.tcl $(STAGE_SCRIPTS) constraints/bpd_common.sdc constraints/bpd_func.sdc $(STAMPS)/route,$(ROUTE_ADJUSTMENTS) $(HOLD_MARGIN) $(ECO_ROUNDS) $(ECO_BALANCE_WINDOW) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_SLEW) $(ECO_DETOUR_LENGTH) $(ECO_GATE_REACH) threads $(ROUTE_THREADS))

$(DB_DIR)/eco.odb: $(STAMPS)/eco | $(DB_DIR)/route.odb
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# final database, netlist and GDS
# FINAL_INPUT=route builds them from the routed database without the
# post-route repair, as run 5 had to
FINAL_INPUT ?= eco
$(FINAL_DIR)/$(DESIGN_NAME).odb: $(DB_DIR)/$(FINAL_INPUT).odb flow/final.tcl
	@mkdir -p $(@D)
	FINAL_INPUT_ODB=$< FINAL_ODB=$@ FINAL_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v $(OPENROAD) -threads 4 flow/final.tcl 2>&1 \
	    | tee $(LOGS)/final.log

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb scripts/stream_gds.py scripts/layout_def.tcl $(ADDITIONAL_LEFS)
	python3 scripts/stream_gds.py --odb $< --gds $@ --work $(FINAL_DIR)/stream \
	    --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS:%=--lef %) \
	    --merge $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	    $(ADDITIONAL_GDS:%=--merge %) 2>&1 | tee $(LOGS)/gds.log

# scan shift simulation on a gate-level netlist
.PHONY: scan-sim
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
scan-sim:
	@mkdir -p $(LOGS)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(REPORT_DIR)/scan_chains.txt \
	    --work $(FLOW_BUILD)/scan_sim 2>&1 | tee $(LOGS)/scan_sim.log

# clock checks after the tree and on the routed database
.PHONY: check-clock-tree check-clock-route
check-clock-tree: $(DB_DIR)/cts.odb $(REPORT_DIR)/offsets_tree_ff_n40C_1v95.csv
	@mkdir -p $(LOGS)
	CLOCK_DB=$< CLOCK_STAGE=cts CLOCK_SPEF= $(OPENROAD) -threads 4 scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock_cts.log
	$(call fast_offsets,$(REPORT_DIR)/offsets_tree_ff_n40C_1v95.csv)

# the scheduled rows at ff, beside the check at ss
define fast_offsets
@awk -F, '$$1 == "reference" { printf "ff_n40C_1v95: clk_core mean %s ns\n", $$5 } \
	    $$1 == "scheduled" { printf "ff_n40C_1v95: %s planned %+.3f, offset %+.3f (%+.3f to %+.3f)\n", $$2, $$(NF-3), $$(NF-2), $$(NF-1), $$NF }' $(1)
endef

# the schedule check on a damaged copy of the table, with every planned
# offset moved by 0.2 ns: passes only when the check fails on the schedule
BAD_SCHEDULE := $(FLOW_BUILD)/bad_schedule.csv
.PHONY: check-clock-bad
check-clock-bad: $(DB_DIR)/cts.odb
	@mkdir -p $(LOGS)
	awk -F, -v OFS=, 'NR == 1 { print; next } NF { $$2 = sprintf("%+.3f", $$2 + 0.2) } { print }' $(SCHEDULE_FILE) > $(BAD_SCHEDULE)
	@test $$(awk 'END { print NR }' $(BAD_SCHEDULE)) -gt 1 || { echo "no schedule rows to damage"; exit 1; }
	SCHEDULE_FILE=$(BAD_SCHEDULE) CLOCK_DB=$< CLOCK_STAGE=bad CLOCK_SPEF= $(OPENROAD) -threads 4 scripts/check_clock.tcl \
	    > $(LOGS)/check_clock_bad.log 2>&1 && { echo "the check passed a damaged schedule"; exit 1; } || true
	@grep '^FAIL schedule' $(LOGS)/check_clock_bad.log || { echo "the check did not fail on the schedule"; tail -n 20 $(LOGS)/check_clock_bad.log; exit 1; }
	@echo "check-clock-bad: the damaged schedule fails the check"

# the clock check on the global route's parasitics, which the route stage
# runs as its gate before detailed routing
.PHONY: check-clock-global check-clock-global-bad
check-clock-global: $(DB_DIR)/global_route.odb
	@mkdir -p $(LOGS)
	CLOCK_DB=$< CLOCK_STAGE=global_route CLOCK_SPEF=global_routing $(OPENROAD) -threads 4 scripts/check_clock.tcl 2>&1 \
	    | tee $(LOGS)/check_clock_global_route.log

# The gate on the database as it is, which must pass the port and slew
# verdicts, then on a copy of the schedule with the macro pins' plans alone
# moved by 0.2 ns, so that each planned capture minus pin moves, and on a
# copy in memory with one clock driver made a clkbuf_1: passes only when
# the port verdict turns from pass to fail with the rows, and the slew
# verdict from pass to fail.
BAD_PORT_SCHEDULE := $(FLOW_BUILD)/bad_port_schedule.csv
check-clock-global-bad: $(DB_DIR)/global_route.odb
	@mkdir -p $(LOGS) $(FLOW_BUILD)/bad_port
	cp $(REPORT_DIR)/floorplan.rpt $(FLOW_BUILD)/bad_port/
	CLOCK_DB=$< CLOCK_STAGE=global_route CLOCK_SPEF=global_routing REPORT_DIR=$(FLOW_BUILD)/bad_port \
	    $(OPENROAD) -threads 4 scripts/check_clock.tcl > $(LOGS)/check_clock_global_real.log 2>&1 || true
	@grep '^PASS port_capture' $(LOGS)/check_clock_global_real.log || { echo "the ports do not pass with the real schedule on this database"; exit 1; }
	@grep '^PASS clock_slew ' $(LOGS)/check_clock_global_real.log || { echo "the clock slew does not pass on this database"; exit 1; }
	@grep '^PASS clock_slew_shift ' $(LOGS)/check_clock_global_real.log || { echo "the shift mode's clock slew does not pass on this database"; exit 1; }
	awk -F, -v OFS=, 'NR == 1 { print; next } $$1 ~ /\/clk[01]$$/ { $$2 = sprintf("%+.3f", $$2 + 0.2) } { print }' \
	    $(SCHEDULE_FILE) > $(BAD_PORT_SCHEDULE)
	@cmp -s $(SCHEDULE_FILE) $(BAD_PORT_SCHEDULE) && { echo "no macro pin rows to damage"; exit 1; } || true
	SCHEDULE_FILE=$(BAD_PORT_SCHEDULE) CLOCK_DB=$< CLOCK_STAGE=global_route CLOCK_SPEF=global_routing \
	    REPORT_DIR=$(FLOW_BUILD)/bad_port $(OPENROAD) -threads 4 scripts/check_clock.tcl \
	    > $(LOGS)/check_clock_global_bad.log 2>&1 && { echo "the gate passed a damaged schedule"; exit 1; } || true
	@grep '^FAIL port_capture' $(LOGS)/check_clock_global_bad.log || { echo "the gate did not fail on the ports"; tail -n 20 $(LOGS)/check_clock_global_bad.log; exit 1; }
	@grep '^FAIL schedule' $(LOGS)/check_clock_global_bad.log || { echo "the gate did not fail on the rows"; exit 1; }
	CLOCK_DAMAGE_SLEW=1 CLOCK_DB=$< CLOCK_STAGE=global_route CLOCK_SPEF=global_routing REPORT_DIR=$(FLOW_BUILD)/bad_port \
	    $(OPENROAD) -threads 4 scripts/check_clock.tcl > $(LOGS)/check_clock_global_slew_bad.log 2>&1 \
	    && { echo "the gate passed a clock net over the slew limit"; exit 1; } || true
	@grep '^damaged copy' $(LOGS)/check_clock_global_slew_bad.log
	@grep '^FAIL clock_slew ' $(LOGS)/check_clock_global_slew_bad.log || { echo "the gate did not fail on the clock slew"; tail -n 20 $(LOGS)/check_clock_global_slew_bad.log; exit 1; }
	@grep '^FAIL clock_slew_shift ' $(LOGS)/check_clock_global_slew_bad.log || { echo "the gate did not fail on the shift mode's clock slew"; tail -n 20 $(LOGS)/check_clock_global_slew_bad.log; exit 1; }
	@echo "check-clock-global-bad: the ports pass with the real schedule and fail with the damaged one; both modes' slew verdicts fail on one clock net made weak"

# the capture window check on a copy with one capture register moved out
# of its window: passes only when the check fails on the capture verdict
.PHONY: check-capture-bad
check-capture-bad: $(DB_DIR)/cts.odb
	@mkdir -p $(LOGS)
	CLOCK_DAMAGE_CAPTURE=1 CLOCK_DB=$< CLOCK_STAGE=capture_bad CLOCK_SPEF= $(OPENROAD) -threads 4 scripts/check_clock.tcl \
	    > $(LOGS)/check_capture_bad.log 2>&1 && { echo "the check passed a damaged copy"; exit 1; } || true
	@grep '^FAIL capture ' $(LOGS)/check_capture_bad.log || { echo "the check did not fail on the capture windows"; tail -n 20 $(LOGS)/check_capture_bad.log; exit 1; }
	@echo "check-capture-bad: the moved capture register fails the check"
