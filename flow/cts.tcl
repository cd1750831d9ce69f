source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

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

# the core mux drives every root of the tree and of the early branch
$core_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
set cfg_net [[$cfg_mux findITerm X] getNet]

# clk_scan reaches the core mux beside its pin and the configuration mux on
# the west edge over a buffer half-way
set scan_pin [[$block findBTerm clk_scan] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net clk_scan \
    -location [list [um [$scan_pin xMin]] [expr {[um [$scan_pin yMax]] + 5}]] \
    -buffer_name clk_scan_input -net_name clk_scan_buffered
set cfg_mux_box [$cfg_mux getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[[$cfg_mux findITerm A1] getNet] getName] \
    -load_pins [get_pins u_clock_mux_cfg.u_cell/A1] \
    -location [list [expr {([um [$scan_pin xMin]] + [um [$cfg_mux_box xMin]]) / 2}] \
        [expr {([um [$scan_pin yMax]] + [um [$cfg_mux_box yMin]]) / 2}]] \
    -buffer_name clk_scan_cfg -net_name clk_scan_cfg

# offset sinks off the tree
# The macro clock pins and the gates of the read-capture registers get an
# early branch of their own, so they leave the root net before the tree is
# built.
set schedule [read_schedule $::env(SCHEDULE_FILE)]
set macro_pins {}
set capture_gates {}
foreach entry $schedule {
    lassign $entry name planned reason
    lassign [split $name /] inst_name pin_name
    set inst [find_instance $inst_name]
    if {$pin_name eq "GCLK"} {
        lappend capture_gates $inst
        [$inst findITerm CLK] disconnect
    } else {
        lappend macro_pins [$inst findITerm $pin_name]
        [$inst findITerm $pin_name] disconnect
    }
}

# leaves
# Clock gates are copied until no copy drives more than CTS_GATE_SINKS
# registers, and registers without an enable get leaf buffers of
# CTS_LEAF_SINKS, so gates and leaf buffers form one level and no branch
# needs delay padding.
set core_top [build_leaves $core_net core]
set cfg_top [build_leaves $cfg_net cfg]

# upper levels and the trunks
lassign [build_upper $core_top $core_net core 0] core_delay core_trunks
lassign [build_upper $cfg_top $cfg_net cfg 1] cfg_delay cfg_trunks

# early branch
foreach gate $capture_gates {
    build_gate_leaves $gate early
}
lassign [build_early $macro_pins $capture_gates $core_net] early_delay early_trunks

# double width and spacing on the trunks
create_ndr -name clock_trunk -width {met3:0.6 met4:0.6} -spacing {met3:0.6 met4:0.6}
foreach net [concat $core_trunks $cfg_trunks $early_trunks] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
global_connect
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# balance and schedule
balance_leaves [concat $macro_pins [capture_registers $capture_gates]]
set planned [lindex [lindex $schedule 0] 1]
tune_schedule $macro_pins $capture_gates $early_delay $cfg_delay $planned
read_sdc $::env(SDC_FILE)
detailed_placement

# scan_en is left free so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

# timing repair
estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_figures $reports/cts_tree.rpt $macro_pins $capture_gates
write_db $::env(DB_DIR)/cts_tree.odb
if {[info exists ::env(CTS_TREE_ONLY)]} {
    exit
}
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
report_figures $reports/cts_repaired.rpt $macro_pins $capture_gates

write_db $::env(DB_DIR)/cts.odb
