source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

read_stage cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
note_scheduled [schedule_sinks [read_schedule $::env(SCHEDULE_FILE)]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# capacity kept back on the lower layers, where pin access and the rails
# crowd the tracks, so the detailed router starts from spread routes
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# scan_en is left free so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# The 48 root trunks leave their root drivers side by side at the bottom of
# the logic band, and at double width and spacing they overflow there, so
# only the spine from the mux and the clk_cfg trunks keep the trunk rule.
set plain_trunks 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match clock_core_root_* [$net getName]]} {
        $net setNonDefaultRule NULL
        incr plain_trunks
    }
}
puts "root trunks on the default rule: $plain_trunks"

# The tree's cells stay where the tree stage put them while the repairs and
# the antenna diodes are legalized: a moved clock cell leaves its nets to be routed
# again in the incremental sessions, through a block that is full by then.
# In run 5 the spine, 995 um from the mux to the root drivers, came back
# from them with about 5,300 um of guides and 0.9 pF.
proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# runs a command with the tree's cells locked
proc around_clock {command} {
    set locked {}
    foreach inst [clock_cells] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    uplevel 1 $command
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "clock cells held in place: [llength $locked]"
}

# global route
# Global routing must end without overflow: routing on with it (run 11)
# cost 1.6 ns of setup on the detoured nets. The router stops with an error
# when overflow remains after its iterations.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair with global-route parasitics
# The leaf pads stay as the tree stage set them on placement estimates.
# Setting them again here, between the incremental sessions of global
# routing, left the parasitics inconsistent (EST-0104) in every form tried.
estimate_parasitics -global_routing
report_figures $reports/route_clock.rpt [find_branches]
global_route -start_incremental
repair_design
around_clock detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
set before [lmap inst [$block getInsts] {$inst getName}]
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
around_clock detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
global_connect

# antennas, against the margin the SRAM pins need
around_clock {repair_antennas -iterations 5 -ratio_margin 30}
check_placement -verbose
check_antennas -report_file $reports/route_antennas_global.rpt

estimate_parasitics -global_routing
report_stage_timing global_route
write_db $::env(DB_DIR)/global_route.odb
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
    exit
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# a last antenna round where the routed wires still break the rule
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/route_antennas.rpt] > 0} {incr round} {
    around_clock {repair_antennas -ratio_margin 10}
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# filler
# The last antenna repair places its diodes without the tie cells' padding
# (run 12's trial: a diode beside a conb_1 failed the padding check here), so
# the padding is dropped for the filler and its check; the post-route stage
# finds every abutment that breaks npc.2 from the cells' shapes and mends it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DB_DIR)/route.odb
