source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# The tree is built and tuned with the slow corner alone loaded, the OCV
# derates at 1.0 while the tuning reads arrivals, as the clock check and
# the gate read them; the timing repair that follows loads both corners in
# a session of its own (flow/cts.tcl).
if {$::env(CORNERS) ne "slow"} {
    error "the tree stage's tuning session loads the slow corner alone (CORNERS=slow), not $::env(CORNERS)"
}
read_stage $::env(CTS_INPUT)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set core_mux [find_instance u_clock_mux_core.u_cell]
set cfg_mux [find_instance u_clock_mux_cfg.u_cell]
set core_net [[$core_mux findITerm X] getNet]

# the core mux drives every root of the tree
$core_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
set cfg_net [[$cfg_mux findITerm X] getNet]

# clk_scan reaches the core mux beside its pin, and the configuration mux on
# the west edge over repeaters every CTS_SCAN_REPEAT um along its path: up
# the south row's middle channel, west along the gap between the macro rows
# and north beside the west edge. One buffer half-way left 1.45 mm to each
# end and the mux input over the slew limit at ss (runs 8 and 11).
set scan_pin [[$block findBTerm clk_scan] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_scan \
    -location [list [um [$scan_pin xMin]] [expr {[um [$scan_pin yMax]] + 5}]] \
    -buffer_name clk_scan_input -net_name clk_scan_buffered
[[$core_mux findITerm A1] getNet] setSigType CLOCK
set cfg_mux_box [$cfg_mux getBBox]
set west_edge [expr {([[$block getCoreArea] xMin] + [lindex [middle_row_spans] 0 0]) / 2}]
set cfg_mux_y [expr {([$cfg_mux_box yMin] + [$cfg_mux_box yMax]) / 2}]
buffer_along [$cfg_mux findITerm A1] [list [list [$scan_pin xMin] [macro_gap_y]] [list $west_edge [macro_gap_y]] \
    [list $west_edge $cfg_mux_y]] $::env(CTS_SCAN_REPEAT) scan_cfg

# macro clock pins and the gates of their capture registers
# They leave the root net for a branch of their own.
set macro_pins {}
foreach macro [sram_instances] {
    foreach pin_name {clk0 clk1} {
        set iterm [$macro findITerm $pin_name]
        $iterm disconnect
        lappend macro_pins $iterm
    }
}
set capture_gates [capture_gates]
foreach gate $capture_gates {
    [$gate findITerm CLK] disconnect
}

# registers of the schedule's register rows, which get leaves of their own
set schedule_entries [read_schedule $::env(SCHEDULE_FILE)]
set own_leaf_rows [dict create]
foreach entry $schedule_entries {
    set sink [lindex $entry 0]
    set pin_name [lindex [split $sink /] end]
    set inst [find_instance [string range $sink 0 end-[expr {[string length $pin_name] + 1}]]]
    if {[[$inst getMaster] isBlock] && $pin_name ni {clk0 clk1}} {
        error "schedule row $sink: a macro row names a clock pin"
    }
    # register rows of one plan and reason share a leaf
    if {$pin_name eq "CLK"} {
        dict set own_leaf_rows [$inst getName] [lrange $entry 1 2]
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macro_entries $entry
    }
}
# the macro pins' plans, which the macro branches are built for
if {[info exists macro_entries]} {
    note_scheduled [schedule_sinks $macro_entries]
}

# leaves
# Clock gates are copied until no copy drives more than CTS_GATE_SINKS
# registers, and registers without an enable get leaf buffers of
# CTS_LEAF_SINKS, so gates and leaf buffers form one level.
set core_top [build_leaves $core_net core]
set cfg_top [build_leaves $cfg_net cfg]
foreach gate $capture_gates {
    build_gate_leaves $gate macro
}

# upper levels, the trunks and the macro branch
lassign [build_upper $core_top $core_net core 0] core_delay core_trunks
lassign [build_upper $cfg_top $cfg_net cfg 1] cfg_delay cfg_trunks
lassign [build_macro_branch $macro_pins $capture_gates $core_net] branches macro_trunks

# double width and spacing on the trunks
# The macro trunks keep the default rule, because they share the channels
# between the macros with the macros' own signals.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net [concat $core_trunks $cfg_trunks] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
global_connect
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# drive of every clock net above the leaves, on the propagated clocks
set reports $::env(REPORT_DIR)
drive_upper_nets $reports/cts_drive.rpt
# the split-form origin of a macro branch moves to the split trunk's first
# inverter, and its nets are sized again
if {[hook_split_origins]} {
    drive_upper_nets $reports/cts_drive_origin.rpt
}
detailed_placement
estimate_parasitics -placement

# balance, macro legs and the two other clocks
# The branches are found again: a root trim may have become an inverter pair.
set branches [find_branches]
set branch_registers {}
foreach branch $branches {
    lappend branch_registers {*}[lindex $branch 3]
}
set schedule [schedule_sinks $schedule_entries]
note_scheduled $schedule
proc tune_tree {} {
    global branches branch_registers schedule cfg_delay core_mux cfg_mux
    balance_leaves $branch_registers
    set free_rows [rows_off_branches $schedule $branch_registers]
    if {[llength $free_rows]} {
        tune_schedule $free_rows
    }
    tune_branch $branches
    set cfg_delay [lindex [tune_cfg $cfg_delay] 0]
    tune_scan $core_mux $cfg_mux
    read_sdc $::env(SDC_FILE)
}
# the origin-form branches are searched on the global route below
set origin_search 0
tune_tree
set origin_search 1
detailed_placement

# The same tuning again on global-route parasitics: placement estimates draw
# a clock net round a macro straight across it, and the routed rows of run
# 12 came up to 0.9 ns off the tree stage's placement figures. This global
# route serves the estimate only; the route stage routes again. Delay cells
# that the tuning adds here have no route and count as short wires.
# It takes the route stage's settings (layer adjustments, pin access,
# iterations), so that its reading predicts the route stage's: the two
# differed by up to 0.45 ns on the far u_avg leg in run 13, when this one
# ran without pin access and with 20 iterations. Overflow is allowed here,
# since the route stage routes again after the repair.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -allow_congestion
set clock_parasitics global_routing
estimate_parasitics -global_routing
array unset ::trim_reversals
array unset ::trim_direction
report_figures $reports/cts_tree_placement.rpt $branches
tune_tree
report_figures $reports/cts_tree_global.rpt $branches
set clock_parasitics placement
detailed_placement

estimate_parasitics -placement
report_figures $reports/cts_tree.rpt $branches
write_db $::env(DB_DIR)/cts_tree.odb
