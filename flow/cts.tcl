# clock tree stage, second session: timing repair after the tree with both
# corners loaded; the tree itself is built and tuned in flow/cts_tree.tcl
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

read_stage cts_tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
note_scheduled [schedule_sinks [read_schedule $::env(SCHEDULE_FILE)]]
set branches [find_branches]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# scan_en is left free so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
set scan_en_free 1

# timing repair
estimate_parasitics -placement
set before [lmap inst [$block getInsts] {$inst getName}]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
if {[catch {detailed_placement} error]} {
    write_db $::env(DB_DIR)/cts_failed.odb
    error $error
}
check_placement -verbose
global_connect
source [file join [file dirname [info script]] .. scripts check_supplies.tcl]

# reports
estimate_parasitics -placement
report_stage_timing cts
report_hold_buffers $reports/cts_hold_buffers.rpt $before
report_figures $reports/cts_repaired.rpt $branches

write_db $::env(DB_DIR)/cts.odb
