source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]

read_stage place
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set property [odb::dbIntProperty_find $block scan_chains_planned]
if {$property eq "NULL"} {
    error "no planned chain count from scan insertion in the database"
}
set chain_count [$property getValue]
set scan_ports [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]
if {[llength $scan_ports] != $chain_count} {
    error "[llength $scan_ports] scan_in ports for $chain_count planned chains"
}

# clock roots
foreach {clock mux_name} {clk_core u_clock_mux_core.u_cell clk_cfg u_clock_mux_cfg.u_cell} {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
        error "no clock mux $mux_name"
    }
    set root_net($clock) [[$mux findITerm X] getNet]
    set net_domain([$root_net($clock) getName]) $clock
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_domain {net} {
    global net_domain
    if {$net eq "NULL"} {
        error "unconnected clock input on the way to a clock root"
    }
    set name [$net getName]
    if {[info exists net_domain($name)]} {
        return $net_domain($name)
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
        set input CLK
    } elseif {[regexp {__(clk)?buf_\d+$} $master]} {
        set input A
    } else {
        error "clock net $name is driven by [$inst getName] ($master), which leads to neither tree"
    }
    set net_domain($name) [clock_domain [[$inst findITerm $input] getNet]]
    return $net_domain($name)
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan registers
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists is_scan($master_name)]} {
        set is_scan($master_name) [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
    }
    if {!$is_scan($master_name)} {
        continue
    }
    set name [$inst getName]
    lassign [center $inst] x($name) y($name)
    set domain($name) [clock_domain [[$inst findITerm CLK] getNet]]
    set timing($name) late
    lappend registers $name
}
if {[llength $registers] < $chain_count} {
    error "[llength $registers] scan registers for $chain_count chains"
}

# early registers, behind the early capture gates of the schedule
# A shift path from a register on the mean to an early one gains hold, so
# these end each chain. Single registers of the schedule keep their place,
# since a small offset costs a shift path no more hold than the repair of
# both modes restores.
foreach entry [read_schedule $::env(SCHEDULE_FILE)] {
    lassign $entry sink planned
    if {![string match */GCLK $sink] || $planned >= 0} {
        continue
    }
    set gate [find_instance [lindex [split $sink /] 0]]
    set found 0
    foreach iterm [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
        set name [[$iterm getInst] getName]
        if {[info exists timing($name)]} {
            set timing($name) early
            incr found
        }
    }
    if {!$found} {
        error "no scan register behind $sink"
    }
}

# register classes in chain order
# clk_cfg is balanced to the mean clk_core arrival, so its registers count
# as late and go ahead of the clk_core ones.
set classes {cfg late early}
foreach class $classes {
    set members($class) {}
}
foreach name $registers {
    if {$domain($name) eq "clk_core"} {
        lappend members($timing($name)) $name
    } elseif {$timing($name) eq "late"} {
        lappend members(cfg) $name
    } else {
        error "register $name is an early clk_cfg register, which no chain segment takes"
    }
}

# shares of each chain
set total [llength $registers]
set early_total [llength $members(early)]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set length($k) [expr {$total / $chain_count + ($k < $total % $chain_count)}]
    set share($k,early) [expr {$early_total / $chain_count + ($k < $early_total % $chain_count)}]
    lappend chains $k
}

# clk_cfg registers head as few chains as possible, starting from the side
# of the core where they sit
if {[llength $members(cfg)]} {
    set cfg_x [mean [lmap name $members(cfg) {set x($name)}]]
    set core [$block getCoreArea]
    if {$cfg_x > [um [expr {([$core xMin] + [$core xMax]) / 2}]]} {
        set chains [lreverse $chains]
    }
}
set remaining [llength $members(cfg)]
set planned_lockups 0
foreach k $chains {
    set share($k,cfg) [expr {min($remaining, $length($k) - $share($k,early))}]
    set share($k,late) [expr {$length($k) - $share($k,cfg) - $share($k,early)}]
    incr remaining -$share($k,cfg)
    if {$share($k,cfg) > 0 && $share($k,cfg) < $length($k)} {
        incr planned_lockups
    }
}

# regions: each class is cut west to east into its shares
foreach class $classes {
    set sorted [lmap pair [lsort -real -index 1 [lmap name $members($class) {list $name $x($name)}]] {
        lindex $pair 0
    }]
    set start 0
    for {set k 0} {$k < $chain_count} {incr k} {
        set end [expr {$start + $share($k,$class)}]
        set region($k,$class) [lrange $sorted $start [expr {$end - 1}]]
        set start $end
    }
}

# serpentine over bands of rows, starting at the corner nearest the entry
# The band height balances the passes across the region against the zigzag
# within a band.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc serpentine {names entry} {
    global x y row_height
    if {![llength $names]} {
        return {}
    }
    set xs [lmap name $names {set x($name)}]
    set ys [lmap name $names {set y($name)}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set band [expr {sqrt(3.0 * ($right - $left) * ($top - $bottom) / [llength $names])}]
    set band [expr {max(1, round($band / $row_height)) * $row_height}]

    lassign $entry entry_x entry_y
    set downward [expr {abs($entry_y - $top) < abs($entry_y - $bottom)}]
    set eastward [expr {abs($entry_x - $left) < abs($entry_x - $right)}]

    array set bands {}
    foreach name $names {
        lappend bands([expr {int(($y($name) - $bottom) / $band)}]) [list $name $x($name)]
    }
    set indices [lsort -integer [array names bands]]
    if {$downward} {
        set indices [lreverse $indices]
    }
    set order {}
    foreach index $indices {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach pair [lsort -real $direction -index 1 $bands($index)] {
            lappend order [lindex $pair 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in($k) [$block findBTerm "scan_in\[$k\]"]
    set scan_out($k) [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in($k) eq "NULL" || $scan_out($k) eq "NULL"} {
        error "no scan_in or scan_out port for chain $k"
    }
    set entry [pin_center $scan_in($k)]
    set order($k) {}
    foreach class $classes {
        set part [serpentine $region($k,$class) $entry]
        lappend order($k) {*}$part
        if {[llength $part]} {
            set last [lindex $part end]
            set entry [list $x($last) $y($last)]
        }
    }
}

# order checks
set stitched 0
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    if {![llength $order($k)]} {
        error "chain $k is empty"
    }
    set previous {}
    foreach name $order($k) {
        if {$previous ne {} && $timing($previous) eq "early" && $timing($name) eq "late"} {
            error "chain $k: early register $previous shifts into late register $name"
        }
        set previous $name
    }
    incr stitched [llength $order($k)]
    lappend lengths [llength $order($k)]
}
if {$stitched != $total || [llength [lsort -unique [concat {*}[lmap k [array names order] {set order($k)}]]]] != $total} {
    error "$stitched of $total scan registers placed in chains"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chain lengths $lengths differ by more than one"
}

# cells and nets
proc place_cell {name master location} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign $location x y
    set x [expr {min(max([dbu $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([dbu $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

set link_count 0
proc output_net {inst} {
    global link_count
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net scan_link_[incr link_count]]
    }
    return [$iterm getNet]
}

# scan enable behind its port buffer
set enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $enable_loads] != 1} {
    error "scan_en drives [llength $enable_loads] pins, expected its port buffer only"
}
set enable_net [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]

# stitching
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockup_count 0
set added {}
for {set k 0} {$k < $chain_count} {incr k} {
    set buffer [place_cell scan_in${k}_input $buffer_master [pin_center $scan_in($k)]]
    lappend added $buffer
    [$buffer findITerm A] connect [$scan_in($k) getNet]
    set previous_net [new_net scan_in${k}_buffered]
    [$buffer findITerm X] connect $previous_net

    set elements($k) {}
    set previous {}
    foreach name $order($k) {
        set inst [$block findInst $name]
        # the latch opens while the launching clock is low, so the bit
        # leaves half a cycle after the launch edge
        if {$previous ne {} && $domain($previous) ne $domain($name)} {
            lassign [center [$block findInst $previous]] from_x from_y
            lassign [center $inst] to_x to_y
            set latch_name scan_lockup_${k}_[llength $elements($k)]
            set latch [place_cell $latch_name $latch_master \
                [list [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]]]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $root_net($domain($previous))
            set previous_net [new_net ${latch_name}_q]
            [$latch findITerm Q] connect $previous_net
            lappend added $latch
            lappend elements($k) [list $latch_name lockup $domain($previous) late]
            incr lockup_count
        }
        [$inst findITerm SCD] connect $previous_net
        [$inst findITerm SCE] connect $enable_net
        set previous_net [output_net $inst]
        lappend elements($k) [list $name flop $domain($name) $timing($name)]
        set previous $name
    }

    # the port buffer of scan_out takes the last register instead of its tie
    set driver [driver_of [$scan_out($k) getNet]]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "scan_out\[$k\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match *__conb_* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}
if {$lockup_count != $planned_lockups} {
    error "$lockup_count lockup latches, $planned_lockups planned"
}

# electrical repair
# repair_design passes over nets under case analysis, so the test controls
# are freed while it runs. The new port buffers are held, so that their long
# nets are buffered rather than the buffers upsized. The lockup latches stay
# free, because a buffer may be needed ahead of them.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
set held [lmap inst $added {expr {[string match *__buf_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 1
}
repair_design
foreach inst $held {
    $inst setDoNotTouch 0
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement} error]} {
    write_db $::env(DB_DIR)/stitch_failed.odb
    error $error
}
check_placement -verbose
global_connect

# every scan pin connected
set loose {}
foreach name $registers {
    set inst [$block findInst $name]
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend loose $name/$pin
        }
    }
}
if {[llength $loose]} {
    error "[llength $loose] scan pins left unconnected: [lrange $loose 0 4]"
}

# chain reports
proc distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

set reports $::env(REPORT_DIR)
set listing [open $reports/scan_chains.txt w]
set report [open $reports/scan_chains.rpt w]
puts $report [format "%-5s %9s %6s %7s %13s %14s %9s" chain registers lockup clk_cfg clk_core_late \
    clk_core_early wire_um]
set total_wire 0.0
for {set k 0} {$k < $chain_count} {incr k} {
    set point [pin_center $scan_in($k)]
    set wire 0.0
    set position 0
    foreach element $elements($k) {
        lassign $element name kind clock when
        puts $listing "$k $position $name $kind $clock $when"
        incr position
        set next [center [$block findInst $name]]
        set wire [expr {$wire + [distance $point $next]}]
        set point $next
    }
    set wire [expr {$wire + [distance $point [pin_center $scan_out($k)]]}]
    set total_wire [expr {$total_wire + $wire}]
    puts $report [format "%-5d %9d %6d %7d %13d %14d %9.0f" $k [llength $order($k)] \
        [expr {[llength $elements($k)] - [llength $order($k)]}] $share($k,cfg) $share($k,late) \
        $share($k,early) $wire]
}
close $listing

puts $report ""
puts $report [format "%-5s %-50s %s" chain "first register" "last register"]
for {set k 0} {$k < $chain_count} {incr k} {
    puts $report [format "%-5d %-50s %s" $k [lindex $order($k) 0] [lindex $order($k) end]]
}

puts $report ""
report_figure $report scan_chains_stitched $chain_count
report_figure $report scan_registers $stitched
report_figure $report scan_lockup_latches $lockup_count
report_figure $report scan_wire_estimate_um [format %.0f $total_wire]
close $report

odb::dbIntProperty_create $block scan_chains_stitched $chain_count
odb::dbIntProperty_create $block scan_lockup_latches $lockup_count

write_db $::env(DB_DIR)/stitch.odb
