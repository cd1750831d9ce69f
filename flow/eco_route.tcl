# post-route stage, routing session of one round: detailed routing of what
# the repair session changed, antenna repair, filler, written as the round's
# routed database

source [file join [file dirname [info script]] eco_common.tcl]

eco_setup $::env(ECO_GROUTE_ODB)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set start_masters [instance_masters]

# nets whose pins the router found without an access point, and nets it
# left open, in an earlier attempt on the same database lose their wires
# before this one
set pins [open $::env(ECO_CLEAR_PINS_FILE)]
foreach pin [split [string trim [read $pins]] "\n"] {
    if {$pin eq ""} {
        continue
    }
    if {[string match net:* $pin]} {
        set net [$block findNet [string range $pin 4 end]]
    } else {
        set iterm [$block findITerm $pin]
        set term [expr {$iterm ne "NULL" ? $iterm : [$block findBTerm $pin]}]
        set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    if {$net eq "NULL"} {
        puts "$pin is not in this design"
        continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts "wire removed for pin access: [$net getName]"
        odb::dbWire_destroy [$net getWire]
    }
}
close $pins

proc route_detail {} {
    file delete $::reports/eco_drc.rpt
    detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
route_detail

# antennas of the rerouted nets
# The diodes are legalized around the cells already placed, whose wires
# would otherwise be routed again.
set antenna_round 0
while {[check_antennas -report_file $reports/eco_antennas.rpt] > 0 && [incr antenna_round] <= 3} {
    with_unchanged_locked $start_masters {repair_antennas -ratio_margin 10}
    route_detail
}

# the antenna repair places its diodes without the tie cells' padding, so
# the padding is dropped for the filler and its check, as in the route
# stage; the next round's npc.2 step finds any abutment that breaks the rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# markers of the last detailed route
if {![file exists $reports/eco_drc.rpt]} {
    error "no DRC report from detailed routing"
}
set report [open $reports/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "DRC markers: $markers"
if {$markers > 0} {
    write_db $::env(DB_DIR)/eco_failed.odb
    error "detailed routing ends with $markers DRC markers"
}
write_db $::env(ECO_OUTPUT_ODB)
