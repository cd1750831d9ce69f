# the clock slew reading of the shift mode, for the clock check: the same
# database, parasitics and corner as the check, with the shift mode's
# constraints (clk_scan through both tree muxes). Prints one "reading" line
# and one "over" or "unread" line for each sink above CLOCK_SLEW_MARGIN or
# without a slew; the check fails when the reading line is missing.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow schedule.tcl]
source [file join [file dirname [info script]] clock_session.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
set parasitics [open_clock_session slow $::env(CLOCK_DB) [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]]
damage_clock_driver
if {[llength [get_clocks -quiet clk_scan]] != 1} {
    error "the shift mode's constraints define no clk_scan"
}
lassign [clock_slew_reading $::env(CLOCK_SLEW_MARGIN)] count worst worst_pin over unread
foreach entry $over {
    puts [concat over $entry]
}
foreach line $unread {
    puts "unread $line"
}
puts [list reading $count $worst $worst_pin $parasitics]
