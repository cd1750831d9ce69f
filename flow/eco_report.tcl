# post-route stage, report session of one round: timing and electrical
# figures on the round's routed database, extracted again

source [file join [file dirname [info script]] eco_common.tcl]

set round $::env(ECO_ROUND)
eco_setup $::env(ECO_INPUT_ODB)
read_extracted $::env(ECO_INPUT_ODB) eco_$round
report_stage_timing eco_$round
set channel [open $::env(ECO_RESULT) w]
puts $channel [violations]
close $channel
