# route stage, clock tuning session: the tree tuned again on the global
# route's parasitics with the slow corner alone loaded and the OCV derates
# at 1.0, as the gate and the clock check read it. Master steps only: the
# pads of the leaves, the schedule's pads, the macro branches' trims (root,
# tap and leg trims), the clk_cfg trim and the clk_scan delay. It writes
# the steps, its last clk_core mean and the tuned copy of the database,
# which the route stage makes and checks.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

if {$::env(CORNERS) ne "slow"} {
    error "the clock tuning session loads the slow corner alone (CORNERS=slow), not $::env(CORNERS)"
}
read_libraries
read_db $::env(ROUTE_TUNE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
note_scheduled [schedule_sinks [read_schedule $::env(SCHEDULE_FILE)]]
estimate_parasitics -global_routing
set figures_name [expr {[info exists ::env(ROUTE_TUNE_NAME)] ? $::env(ROUTE_TUNE_NAME) : "route_clock"}]
report_figures $reports/$figures_name.rpt [find_branches]

# The parasitics are estimated again from the global route before each
# reading (estimate_clock_parasitics): a master step deletes the
# parasitics of the nets on the stepped cell's pins.
set no_new_clock_cells 1
set clock_parasitics global_routing
set masters_before [clock_cell_masters]
set route_branches [find_branches]
set route_branch_registers {}
foreach branch $route_branches {
    lappend route_branch_registers {*}[lindex $branch 3]
}
# With ROUTE_TUNE_BRANCH_ONLY set, the session searches the origin-form
# branch alone (the u_avg branch ahead of the hub), on the route that the
# timing repair and its incremental global route left: in run 14's
# candidate the repair moved its far pin 0.06 ns earlier after the search
# had placed it, to 0.089 ns from its plan.
if {[info exists ::env(ROUTE_TUNE_BRANCH_ONLY)] && $::env(ROUTE_TUNE_BRANCH_ONLY) eq "1"} {
    set searched 0
    foreach branch $route_branches {
        if {[llength [lindex $branch 5]]} {
            search_origin_branch $branch $route_branch_registers
            incr searched
        }
    }
    puts "origin-form branches searched again: $searched"
} else {
    balance_leaves $route_branch_registers
    set route_schedule [schedule_sinks [read_schedule $::env(SCHEDULE_FILE)]]
    set free_rows [rows_off_branches $route_schedule $route_branch_registers]
    if {[llength $free_rows]} {
        tune_schedule $free_rows
    }
    tune_branch $route_branches
    set cfg_trim {}
    foreach inst [$block getInsts] {
        if {[string match clock_cfg_delay_* [$inst getName]]} {
            set cfg_trim [[net_driver [[$inst findITerm A] getNet]] getInst]
        }
    }
    if {$cfg_trim eq {}} {
        error "no clk_cfg delay buffer"
    }
    tune_cfg $cfg_trim
    tune_scan [find_instance u_clock_mux_core.u_cell] [find_instance u_clock_mux_cfg.u_cell]
}
read_sdc $::env(SDC_FILE)
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -global_routing
report_figures $reports/${figures_name}_tuned.rpt [find_branches]

set channel [open $::env(ROUTE_TUNE_STEPS) w]
dict for {name master} [clock_cell_masters] {
    if {![dict exists $masters_before $name]} {
        error "the tuning added the clock cell $name"
    }
    if {[dict get $masters_before $name] ne $master} {
        puts $channel "step $name $master"
    }
}
# the last reading, as report_figures took it (derates at 1.0): the
# constraints it restored carry the 1.05 late derate, which read the mean
# 0.14 ns later than the gate in a trial of release 1.1
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [arrival_stats [unscheduled_registers clk_core {}]] low reference high count
puts $channel [format "mean %.4f" $reference]
close $channel
write_db $::env(ROUTE_TUNED_ODB)
