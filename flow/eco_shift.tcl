# post-route stage: hold endpoints of the shift mode on the extracted
# parasitics, for the repair session, which times only the functional mode.
# Writes each endpoint below ECO_SHIFT_MARGIN with its slack.

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(ECO_SHIFT_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SHIFT_SPEF_PREFIX)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set channel [open $::env(ECO_SHIFT_RESULT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_SHIFT_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $channel
puts "shift hold endpoints below the margin: $count"
