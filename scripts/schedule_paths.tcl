source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow schedule.tcl]
package require csv

# merged summary of the corner tables
if {[info exists ::env(SCHEDULE_PATHS_SUMMARY)]} {
    set order {}
    foreach file $::env(SCHEDULE_PATHS_SUMMARY) {
        set channel [open $file]
        gets $channel
        while {[gets $channel line] >= 0} {
            lassign [::csv::split $line] group side mode corner check slack paths
            set key [list $group $side]
            if {![info exists figures($key)]} {
                lappend order $key
            }
            dict set figures($key) $mode,$check [format "%7s %5d" $slack $paths]
        }
        close $channel
    }
    set columns {func,setup func,hold shift,setup shift,hold}
    puts [format "%-28s %-18s %-13s %-13s %-13s %-13s" group side "setup ss" "hold ff" "shift setup" "shift hold"]
    foreach key $order {
        set line [format "%-28s %-18s" {*}$key]
        foreach column $columns {
            set value [expr {[dict exists $figures($key) $column] ? [dict get $figures($key) $column] : "-"}]
            append line [format " %-13s" $value]
        }
        puts $line
    }
    exit
}

set label $::env(SCHEDULE_PATHS_LABEL)
set mode $::env(SCHEDULE_PATHS_MODE)
set corner $::env(SCHEDULE_PATHS_CORNER)
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]

# one corner per session, with the constraints' own derates
set ::env(CORNERS) $corner
read_libraries
read_db $::env(SCHEDULE_PATHS_DB)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
if {$::env(SCHEDULE_PATHS_SPEF) ne ""} {
    read_spef $::env(SCHEDULE_PATHS_SPEF)
    set parasitics "extracted ($::env(SCHEDULE_PATHS_SPEF))"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "$::env(SCHEDULE_PATHS_DB), $mode mode at $label, $parasitics"

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [plain_name [get_full_name $cell]] $cell
}

# names hold bus brackets, which the patterns mean literally
proc match_registers {name patterns} {
    set found {}
    set counts {}
    foreach pattern $patterns {
        set matched [dict filter $::registers key [string map {[ \\[ ] \\]} $pattern]]
        if {![dict size $matched]} {
            error "$name: no register matches $pattern"
        }
        lappend counts "$pattern [dict size $matched]"
        set found [dict merge $found $matched]
    }
    puts "$name: [dict size $found] registers ([join $counts {, }])"
    return [dict values $found]
}

proc pins_of {cells pattern} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[regexp "^($pattern)\$" [get_property $pin lib_pin_name]]} {
            lappend found $pin
        }
    }
    return $found
}

# register groups
set groups {
    "map read launch" {u_tables.slot_bank[16]* u_tables.g_slot[16].*}
    "map read capture" {u_tables.tbl_rdata[*}
    "dump launch" {u_correct.s5_c[*}
    "dump capture" {u_calib_acc.dump_stats[*}
    "bucket" {u_input.bucket[*}
    "s2_e" {u_correct.s2_e[*}
    "accumulators" {u_calib_acc.accumulator[*}
}
foreach {group patterns} $groups {
    set cells($group) [match_registers $group $patterns]
}
set average_word [match_registers "average word" {u_tables.average_word[*}]
set update_words [match_registers "update words" {u_tables.update_word[* u_tables.update_word_*}]

# the operands are the registers that reach the accumulators' data pins
set accumulators [lmap cell $cells(accumulators) {get_full_name $cell}]
set cells(operands) {}
foreach cell [get_fanin -to [pins_of $cells(accumulators) D] -flat -startpoints_only -only_cells] {
    set name [plain_name [get_full_name $cell]]
    if {[dict exists $registers $name] && [get_full_name $cell] ni $accumulators} {
        lappend cells(operands) $cell
    }
}
if {![llength $cells(operands)]} {
    error "operands: no register reaches the accumulators"
}
set stems {}
foreach cell $cells(operands) {
    dict incr stems [regsub {[[$].*} [plain_name [get_full_name $cell]] ""]
}
puts "operands: [llength $cells(operands)] registers ([join [lmap {stem count} $stems {string cat $stem " " $count}] {, }])"

# worst path of a group: one row
set rows {}
proc worst {group side args} {
    global mode label check delay rows
    # an empty pin list would time the whole design
    foreach {option objects} $args {
        if {![llength $objects]} {
            error "$group, $side: nothing to time $option"
        }
    }
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {$mode eq "func"} {
        set paths [lmap path $paths {
            if {[string match */SCD [get_full_name [get_property $path endpoint]]]} {
                continue
            }
            set path
        }]
    }
    if {![llength $paths]} {
        error "$group, $side: no $check path in $mode mode"
    }
    set worst_slack ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "$group, $side: slack $slack to [get_full_name [get_property $path endpoint]]"
        }
        if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set worst_path $path
        }
    }
    set from [plain_name [get_full_name [get_property $worst_path startpoint]]]
    set to [plain_name [get_full_name [get_property $worst_path endpoint]]]
    lappend rows [list $group $side $mode $label $check [format %.3f $worst_slack] [llength $paths] $from $to]
    puts [format "%-28s %-18s %s %s %8.3f %6d  %s -> %s" $group $side $mode $check $worst_slack [llength $paths] $from $to]
}

# Case analysis on SCE leaves the SCD checks in functional timing. They
# come out as in shift, so the functional rows leave them to shift mode.
set data_pins [dict get {func D shift SCD} $mode]
set scan_inputs [pins_of [all_registers -cells] SCD]

proc worst_from {group side cells} {
    if {$::mode eq "func"} {
        worst $group $side -from $cells
    } else {
        worst $group $side -from $cells -to $::scan_inputs
    }
}

# read-capture registers of each macro port, by the flow's one capture
# query (through repair buffers, inverters and the bank mux)
set port_captures [dict create]
foreach pair [read_capture_registers] {
    lassign $pair register macro_pin
    dict lappend port_captures "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]" \
        [dict get $::registers [plain_name [[$register getInst] getName]]]
}

# sram ports
set port_inputs {0 {csb0|web0|wmask0\[\d+\]|addr0\[\d+\]|din0\[\d+\]} 1 {csb1|addr1\[\d+\]}}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_instances]] {
    set macro [$inst getName]
    set cell [get_cells $macro]
    set short [lindex [split $macro .] end-1]
    foreach port {0 1} {
        set group "$short port $port"
        if {$mode eq "func"} {
            worst $group into -to [pins_of $cell [dict get $port_inputs $port]]
        }
        set capture {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[regexp "^dout$port\\\[" [[$iterm getMTerm] getName]] && $net ne "NULL"} {
                incr loaded [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
            }
        }
        set key "[$inst getName]/clk$port"
        if {[dict exists $port_captures $key]} {
            set capture [lsort -unique [dict get $port_captures $key]]
        }
        if {![llength $capture]} {
            # the averaging and history banks leave dout0 open
            if {$loaded} {
                error "$group: dout$port has loads but no read-capture register"
            }
            puts "$group: dout$port open"
            continue
        }
        puts "$group: [llength $capture] read-capture registers"
        if {$mode eq "func"} {
            worst $group read -from [pins_of $cell clk$port] -through [pins_of $cell [format {dout%d\[\d+\]} $port]] \
                -to [pins_of $capture D]
        } else {
            worst $group "into capture" -to [pins_of $capture SCD]
        }
        worst_from $group "capture onward" $capture
    }
}

# averaging loops: read, average to update, write back
if {$mode eq "func"} {
    foreach bank {u_avg0 u_avg1} {
        set cell [get_cells u_tables.$bank.u_macro]
        worst "$bank loop" "read half" -from [pins_of $cell clk1] -through [pins_of $cell {dout1\[\d+\]}] \
            -to [pins_of $average_word D]
        worst "$bank loop" "average to update" -from $average_word -to [pins_of $update_words D]
        worst "$bank loop" "write back" -to [pins_of $cell {din0\[\d+\]|addr0\[\d+\]}]
    }
}

# register groups, each timed on both sides
foreach group [concat [dict keys $groups] operands] {
    worst $group into -to [pins_of $cells($group) $data_pins]
    worst_from $group from $cells($group)
}

# launch to capture
if {$mode eq "func"} {
    foreach {group launch capture} {
        "map read" "map read launch" "map read capture"
        "calibration dump" "dump launch" "dump capture"
        "s2_e from bucket" "bucket" "s2_e"
        "accumulators" "accumulators" "accumulators"
        "operands" "operands" "accumulators"
    } {
        worst $group segment -from $cells($launch) -to [pins_of $cells($capture) D]
    }
}

set exists [file exists $::env(SCHEDULE_PATHS_OUT)]
set channel [open $::env(SCHEDULE_PATHS_OUT) a]
if {!$exists} {
    puts $channel "group,side,mode,corner,check,worst_slack_ns,paths,worst_from,worst_to"
}
foreach row $rows {
    puts $channel [::csv::join $row]
}
close $channel
puts "[llength $rows] rows to $::env(SCHEDULE_PATHS_OUT)"
