# post-route stage: repair on extracted parasitics in rounds, each of three
# sessions. The repair session repairs and routes globally; the routing
# session routes in detail from the repair session's database; the report
# session extracts the result again and counts what is left. Up to
# ECO_ROUNDS rounds run while a slew or capacitance violator or a negative
# setup or hold slack is left.
#
# On a routed block the router can stop with DRT-1231 at a pin of a net that
# the repair never touched (run 5, twice, at RESET_B pins of the coefficient
# registers). Routing over a stopped attempt left wires that the next attempt
# could not clear (2,945 markers for 64 iterations), so each attempt starts
# again from the repair session's database, with the wires of every pin
# reported so far removed. Nets that the router leaves open (DRT-0206) are
# treated the same way.

set db_dir $::env(DB_DIR)
set logs [file join [file dirname $db_dir] logs]
file mkdir $logs

proc session {script log settings} {
    foreach {name value} $settings {
        set ::env($name) $value
    }
    puts "[clock format [clock seconds] -format %H:%M:%S] $script, log $log"
    set failed [catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script >& $log}]
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^(left:|DRC markers|nets to reroute|clock leaf|clock leaves|cfg round|npc.2|sram|hold delay|pad round|\[ERROR)} $line]} {
            puts "  $line"
        }
    }
    return [list $failed $text]
}

# Pins that the router reported without an access point in earlier runs, and
# in earlier rounds of this one, start each round with their nets' wires
# removed, which saves a stopped attempt each.
set pins {}
if {[file exists $::env(ECO_ACCESS_PINS)]} {
    set channel [open $::env(ECO_ACCESS_PINS)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend pins [string trim $line]
        }
    }
    close $channel
}

# ECO_FIRST_ROUND restarts a run at a later round, from the routed database
# of the round before it
set first [expr {[info exists ::env(ECO_FIRST_ROUND)] ? $::env(ECO_FIRST_ROUND) : 1}]
set input [expr {$first > 1 ? "$db_dir/eco_route_[expr {$first - 1}].odb" : "$db_dir/route.odb"}]
for {set round $first} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set groute $db_dir/eco_groute_$round.odb
    set routed $db_dir/eco_route_$round.odb
    lassign [session flow/eco_repair.tcl $logs/eco_repair_$round.log \
        [list ECO_ROUND $round ECO_INPUT_ODB $input ECO_OUTPUT_ODB $groute]] failed
    if {$failed} {
        error "repair session of round $round failed, see $logs/eco_repair_$round.log"
    }

    set clear $db_dir/eco_clear_$round.txt
    set channel [open $clear w]
    foreach pin $pins {
        puts $channel $pin
    }
    close $channel
    for {set attempt 1} {1} {incr attempt} {
        lassign [session flow/eco_route.tcl $logs/eco_route_${round}_$attempt.log \
            [list ECO_GROUTE_ODB $groute ECO_CLEAR_PINS_FILE $clear ECO_OUTPUT_ODB $routed]] failed text
        if {!$failed} {
            break
        }
        # a pin without access point, or nets that the router left open
        # (DRT-0206 after the iterations, run 6: tree nets of clk_cfg)
        set found {}
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
            lappend found $pin
        }
        if {[string match {*DRT-0206*} $text]} {
            foreach {match net} [regexp -all -inline -line {^Error: (\S+) \d+ pin not visited} $text] {
                lappend found net:$net
            }
        }
        set found [lmap entry $found {
            if {$entry in $pins} continue
            set entry
        }]
        if {![llength $found] || $attempt >= 8} {
            error "routing session of round $round failed, see $logs/eco_route_${round}_$attempt.log"
        }
        lappend pins {*}$found
        set channel [open $clear a]
        foreach entry $found {
            puts $channel $entry
        }
        close $channel
        puts "  attempt $attempt stopped ([join $found {, }]); the next starts again from the repair session's database"
    }

    set result $db_dir/eco_result_$round.txt
    lassign [session flow/eco_report.tcl $logs/eco_report_$round.log \
        [list ECO_ROUND $round ECO_INPUT_ODB $routed ECO_RESULT $result]] failed
    if {$failed} {
        error "report session of round $round failed, see $logs/eco_report_$round.log"
    }
    set channel [open $result]
    set left [string trim [read $channel]]
    close $channel
    # each round's routed database stays, to be signed off on its own
    # when a later round does worse
    file delete $groute
    set input $routed
    if {$left == 0} {
        break
    }
}
file copy -force $input $db_dir/eco.odb
