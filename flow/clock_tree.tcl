# clock tree construction, shared by the tree stage

set clock_cell sky130_fd_sc_hd__clkbuf_16
set clock_cell_leg sky130_fd_sc_hd__clkbuf_4
set gate_sinks $::env(CTS_GATE_SINKS)
set leaf_sinks $::env(CTS_LEAF_SINKS)
set net_load_ff $::env(CTS_NET_LOAD)
set leaf_load_ff $::env(CTS_LEAF_LOAD)
set clock_count 0
set own_leaf_rows [dict create]

# slowest last
set delay_ladder {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc place_buffer {master_name prefix x y} {
    set name clock_${prefix}_[incr ::clock_count]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [location $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc input_iterms {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

# Clock nets are held to met3 and met4, which the macros block, so a net
# from above the macro rows to a sink among them runs round a macro, up to
# 3 mm for 0.6 mm of spread. No group mixes the two sides.
proc macro_rows_top {} {
    if {![info exists ::macro_rows_top]} {
        set ::macro_rows_top 0
        foreach macro [sram_instances] {
            set ::macro_rows_top [expr {max($::macro_rows_top, [[$macro getBBox] yMax])}]
        }
    }
    return $::macro_rows_top
}

proc split_by_side {iterms} {
    set above {}
    set below {}
    foreach iterm $iterms {
        if {[lindex [location $iterm] 1] < [macro_rows_top]} {
            lappend below $iterm
        } else {
            lappend above $iterm
        }
    }
    return [list $above $below]
}

# groups of nearly equal size by recursive cuts across the wider spread
proc partition {iterms groups} {
    if {[llength $iterms] <= 1} {
        return [list $iterms]
    }
    lassign [split_by_side $iterms] above below
    if {[llength $above] && [llength $below]} {
        set below_groups [expr {max(1, round(double($groups) * [llength $below] / [llength $iterms]))}]
        set above_groups [expr {max(1, $groups - $below_groups)}]
        return [concat [partition $above $above_groups] [partition $below $below_groups]]
    }
    if {$groups <= 1} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $keyed]
    set left_groups [expr {$groups / 2}]
    set count [expr {round(double([llength $iterms]) * $left_groups / $groups)}]
    set left [lmap entry [lrange $sorted 0 [expr {$count - 1}]] {lindex $entry 2}]
    set right [lmap entry [lrange $sorted $count end] {lindex $entry 2}]
    return [concat [partition $left $left_groups] [partition $right [expr {$groups - $left_groups}]]]
}

proc cluster {iterms size} {
    return [partition $iterms [expr {int(ceil(double([llength $iterms]) / $size))}]]
}

# estimated load of a net driven from the middle of its pins: pins at 5 fF
# and 0.2 fF per um of wire, the wire taken as 0.7 of a star
proc net_load {iterms} {
    lassign [centroid $iterms] x y
    set star 0.0
    foreach iterm $iterms {
        lassign [location $iterm] ix iy
        set star [expr {$star + abs($ix - $x) + abs($iy - $y)}]
    }
    return [expr {5.0 * [llength $iterms] + 0.2 * 0.7 * [um $star]}]
}

# groups whose nets stay under the load limit
proc split_by_load {iterms {limit {}}} {
    if {$limit eq {}} {
        set limit $::net_load_ff
    }
    lassign [split_by_side $iterms] above below
    if {[llength $above] && [llength $below]} {
        return [concat [split_by_load $above $limit] [split_by_load $below $limit]]
    }
    if {[llength $iterms] <= 1 || [net_load $iterms] <= $limit} {
        return [list $iterms]
    }
    set found {}
    foreach half [partition $iterms 2] {
        lappend found {*}[split_by_load $half $limit]
    }
    return $found
}

# leaf groups of at most a count of sinks and a load
proc leaf_groups {iterms size} {
    set found {}
    foreach group [cluster $iterms $size] {
        lappend found {*}[split_by_load $group $::leaf_load_ff]
    }
    return $found
}

# a buffer at the middle of its loads, driving them on a new net
proc drive {master_name prefix loads} {
    lassign [centroid $loads] x y
    set buffer [place_buffer $master_name $prefix $x $y]
    set net [odb::dbNet_create [ord::get_db_block] [$buffer getName]]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# Every gate is copied until each copy drives at most GATE_SINKS registers
# near it, so the gates are the leaves of the tree.
proc build_gate_leaves {gate prefix} {
    set net [[$gate findITerm GCLK] getNet]
    set groups [leaf_groups [input_iterms $net] $::gate_sinks]
    set copies [list [$gate findITerm CLK]]
    lassign [centroid [lindex $groups 0]] x y
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    foreach group [lrange $groups 1 end] {
        lassign [centroid $group] x y
        set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] \
            "[$gate getName]_copy[llength $copies]"]
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        foreach iterm [$gate getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {GATE SCE CLK} && [$iterm getNet] ne "NULL"} {
                [$copy findITerm $pin] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create [ord::get_db_block] "[$copy getName]_clk"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend copies [$copy findITerm CLK]
    }
    set ::gate_copies([$gate getName]) [lmap iterm $copies {$iterm getInst}]
    return $copies
}

# gates and registers on a root net, down to the leaves
proc build_leaves {root_net prefix} {
    set top {}
    set ungated {}
    set own [dict create]
    foreach iterm [input_iterms $root_net] {
        set inst [$iterm getInst]
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend top {*}[build_gate_leaves $inst $prefix]
        } elseif {[dict exists $::own_leaf_rows [$inst getName]]} {
            dict lappend own [dict get $::own_leaf_rows [$inst getName]] $iterm
        } else {
            lappend ungated $iterm
        }
    }
    foreach group [leaf_groups $ungated $::leaf_sinks] {
        set leaf [drive $::clock_cell ${prefix}_leaf $group]
        lappend top [$leaf findITerm A]
    }
    dict for {row iterms} $own {
        set leaf [drive $::clock_cell_leg ${prefix}_scheduled $iterms]
        lappend top [$leaf findITerm A]
    }
    foreach iterm $top {
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect $root_net
        }
    }
    return $top
}

# Levels are added from the leaves up while nets stay under the load limit,
# up to CTS_TRUNKS buffers. Stopping at many trunks saves the upper levels,
# which at this spread drive only two or three buffers each. The
# configuration tree gives each top buffer a root beside its mux, and the
# roots hang on a buffer behind a trim cell that brings clk_cfg to the
# clk_core arrival.
proc build_upper {iterms root_net prefix with_delay} {
    set limit $::net_load_ff
    while {[llength $iterms] > $::env(CTS_TRUNKS)} {
        set groups [split_by_load $iterms]
        if {[llength $groups] == [llength $iterms]} {
            set limit [expr {$limit * 1.5}]
            set ::net_load_ff $limit
            continue
        }
        set next {}
        foreach group $groups {
            set buffer [drive $::clock_cell ${prefix}_tree $group]
            lappend next [$buffer findITerm A]
        }
        set iterms $next
    }
    set ::net_load_ff $::env(CTS_NET_LOAD)
    if {!$with_delay} {
        # The mux sits between two macros of the south row, so one trunk
        # takes the clock north past the macro rows. There root drivers of
        # CTS_ROOT_FANOUT drive the roots, each with a trunk of its own to
        # one top buffer.
        lassign [location [net_driver $root_net]] x y
        set hub_y [expr {[macro_rows_top] + [dbu 30]}]
        set roots {}
        set trunks {}
        foreach iterm $iterms {
            set root [build_trunk $iterm $root_net $prefix [list $x $hub_y]]
            lappend roots [$root findITerm A]
            lappend trunks [[$root findITerm X] getNet]
        }
        set drivers {}
        set count [expr {int(ceil(double([llength $roots]) / $::env(CTS_ROOT_FANOUT)))}]
        for {set k 0} {$k < $count} {incr k} {
            set chunk [lrange $roots [expr {$k * $::env(CTS_ROOT_FANOUT)}] [expr {($k + 1) * $::env(CTS_ROOT_FANOUT) - 1}]]
            set driver [drive $::clock_cell ${prefix}_root_driver $chunk]
            $driver setLocation [expr {round($x)}] [expr {round($hub_y)}]
            lappend drivers [$driver findITerm A]
        }
        set spine [drive $::clock_cell ${prefix}_spine $drivers]
        $spine setLocation [expr {round($x)}] [expr {round($y)}]
        [$spine findITerm A] connect $root_net
        lappend trunks [[$spine findITerm X] getNet]
        return [list {} $trunks]
    }
    lassign [location [net_driver $root_net]] x y
    set roots {}
    foreach iterm $iterms {
        set root [build_trunk $iterm $root_net $prefix]
        lappend roots [$root findITerm A]
    }
    set trunks [lmap iterm $roots {[[$iterm getInst] findITerm X] getNet}]
    # at most CTS_ROOT_FANOUT roots on one net, as in the core tree: the
    # delay buffer alone gave 40 root inputs 0.55 ns of slew at ss
    if {[llength $roots] > $::env(CTS_ROOT_FANOUT)} {
        set drivers {}
        set count [expr {int(ceil(double([llength $roots]) / $::env(CTS_ROOT_FANOUT)))}]
        for {set k 0} {$k < $count} {incr k} {
            set chunk [lrange $roots [expr {$k * $::env(CTS_ROOT_FANOUT)}] \
                [expr {($k + 1) * $::env(CTS_ROOT_FANOUT) - 1}]]
            set driver [drive $::clock_cell ${prefix}_root_driver $chunk]
            $driver setLocation [expr {round($x)}] [expr {round($y)}]
            lappend drivers [$driver findITerm A]
        }
        set roots $drivers
    }
    set delay [drive $::clock_cell ${prefix}_delay $roots]
    $delay setLocation [expr {round($x)}] [expr {round($y)}]
    set trim [drive [lindex $::delay_ladder 3] ${prefix}_trim [list [$delay findITerm A]]]
    [$trim findITerm A] connect $root_net
    return [list $trim $trunks]
}

# a root beside the mux, or at another origin, for one load, with a
# repeater half-way where the trunk is long
proc build_trunk {load root_net prefix {origin {}}} {
    lassign [location [net_driver $root_net]] x y
    if {$origin ne {}} {
        lassign $origin x y
    }
    lassign [location $load] load_x load_y
    set length [um [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    if {$length > $::env(CTS_TRUNK_REPEAT)} {
        set repeater [drive $::clock_cell ${prefix}_repeater [list $load]]
        $repeater setLocation [expr {round(($x + $load_x) / 2)}] [expr {round(($y + $load_y) / 2)}]
        set load [$repeater findITerm A]
    }
    set root [drive $::clock_cell ${prefix}_root [list $load]]
    $root setLocation [expr {round($x)}] [expr {round($y)}]
    return $root
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The macros get a branch of their own from the mux: a root beside the mux
# for each macro port, over a trunk to the port. There a buffer drives a tap
# among the gates of the registers that capture the port, and a leg to the
# macro pin, a trim cell driving a buffer at the pin. The leg passes as many
# stages as the gates but drives less, so its trim can bring the pin just
# ahead of the capture registers. A trim cell ahead of each root brings the branch to
# the mean arrival of the rest of the tree, and one buffer beside the mux
# drives the trims.
proc build_macro_branch {macro_pins capture_gates root_net} {
    set by_port [dict create]
    set legs [dict create]
    foreach iterm $macro_pins {
        set buffer [drive $::clock_cell_leg macro_leg [list $iterm]]
        set trim [drive [lindex $::delay_ladder 3] macro_trim [list [$buffer findITerm A]]]
        dict set by_port [pin_name $iterm] {}
        dict set legs [pin_name $iterm] [list $iterm $trim]
    }
    foreach gate $capture_gates {
        lassign [capture_macro $gate] macro port
        foreach copy $::gate_copies([$gate getName]) {
            dict lappend by_port "[$macro getName]/clk$port" [$copy findITerm CLK]
        }
    }
    lassign [location [net_driver $root_net]] x y
    set fanout [place_buffer $::clock_cell macro_fanout $x $y]
    set fanout_net [odb::dbNet_create [ord::get_db_block] [$fanout getName]]
    $fanout_net setSigType CLOCK
    [$fanout findITerm X] connect $fanout_net
    [$fanout findITerm A] connect $root_net
    set branches {}
    set trunks {}
    dict for {port loads} $by_port {
        lassign [dict get $legs $port] pin leg_trim
        set ends [list [$leg_trim findITerm A]]
        if {[llength $loads]} {
            lappend ends [[drive $::clock_cell macro_tap $loads] findITerm A]
        }
        set load [lindex $ends 0]
        if {[llength $ends] > 1} {
            set load [[drive $::clock_cell macro_end $ends] findITerm A]
        }
        set root [build_trunk $load $root_net macro]
        lappend trunks [[$root findITerm X] getNet]
        set root_trim [drive [lindex $::delay_ladder 3] macro_root_trim [list [$root findITerm A]]]
        $root_trim setLocation [expr {round($x)}] [expr {round($y)}]
        [$root_trim findITerm A] connect $fanout_net
        set registers {}
        foreach gate $capture_gates {
            lassign [capture_macro $gate] macro gate_port
            if {"[$macro getName]/clk$gate_port" eq $port} {
                lappend registers {*}[capture_registers [list $gate]]
            }
        }
        lappend branches [list $pin $leg_trim $root_trim $registers]
    }
    return [list $branches $trunks]
}

# clock gates whose registers take a macro output into D
proc capture_gates {} {
    set gates [dict create]
    foreach pair [read_capture_registers] {
        set driver [[net_driver [[lindex $pair 0] getNet]] getInst]
        if {[string match *__sdlclkp_* [[$driver getMaster] getName]]} {
            dict set gates [$driver getName] $driver
        }
    }
    return [dict values $gates]
}

# the macro and port whose output a gate's registers capture
proc capture_macro {gate} {
    foreach register [capture_registers [list $gate]] {
        set d [[[$register getInst] findITerm D] getNet]
        foreach iterm [$d getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                regexp {dout(\d)} [[$iterm getMTerm] getName] -> port
                return [list [$iterm getInst] $port]
            }
        }
    }
    error "no macro output reaches the registers of [$gate getName]"
}

# register clock pins below a set of gates, through leaves and copies
proc capture_registers {gates} {
    set found {}
    foreach gate $gates {
        foreach copy $::gate_copies([$gate getName]) {
            lappend found {*}[clock_sinks_below [[$copy findITerm GCLK] getNet]]
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc unscheduled_registers {domain skip} {
    array set skipped {}
    foreach iterm $skip {
        set skipped([[$iterm getInst] getName]) 1
    }
    return [lmap pin [all_registers -clock $domain -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[info exists skipped([[$iterm getInst] getName])] || [[[$iterm getInst] getMaster] isBlock]
            || [is_scheduled $iterm]} continue
        set iterm
    }]
}

proc step_delay {cell direction {steps 1}} {
    set step [lsearch $::delay_ladder [[$cell getMaster] getName]]
    set next [expr {$step + $direction * $steps}]
    set next [expr {min(max($next, 0), [llength $::delay_ladder] - 1)}]
    if {$next == $step} {
        return 0
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder $next]]
    return 1
}

# Arrivals are tuned without the OCV derates, which the constraints restore
# afterwards. The root trim brings each port's capture registers to the mean
# of the rest of the clk_core registers, and the leg trim brings the macro
# pin just ahead of them. A port without capture registers follows the
# mean.
proc tune_branch {branches} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set branch_registers {}
    foreach branch $branches {
        lappend branch_registers {*}[lindex $branch 3]
    }
    for {set round 1} {$round <= 16} {incr round} {
        estimate_clock_parasitics
        set reference [lindex [arrival_stats [unscheduled_registers clk_core $branch_registers]] 1]
        set changed 0
        set worst 0.0
        set tuned {}
        foreach branch $branches {
            lassign $branch pin leg_trim root_trim registers
            if {[llength $registers]} {
                set captured [mean [lmap iterm $registers {sta_arrival $iterm}]]
                set root_error [expr {$captured - $reference}]
                lassign [trim $root_trim $root_error 0.1] root_trim step
                incr changed $step
            } else {
                set captured $reference
                set root_error 0.0
                set step 0
            }
            set leg_error [expr {[sta_arrival $pin] - ($captured - 0.05)}]
            if {!$step} {
                lassign [trim $leg_trim $leg_error 0.08] leg_trim step
                incr changed $step
            }
            set worst [expr {max($worst, abs($root_error), abs($leg_error))}]
            lappend tuned [list $pin $leg_trim $root_trim $registers]
        }
        set branches $tuned
        puts [format "branch round %d: mean %.3f, worst error %.3f" $round $reference $worst]
        if {!$changed} {
            break
        }
    }
}

# one step of a trim cell against an arrival error: {cell changed}. Once
# the ladder ends, a delay cell goes in front of it and takes the steps.
# Ladder steps are coarse and not all of equal delay, so each reversal of
# direction widens the tolerance and leaves single steps only.
proc trim {cell error tolerance} {
    set name [$cell getName]
    if {![info exists ::trim_reversals($name)]} {
        set ::trim_reversals($name) 0
        set ::trim_direction($name) 0
    }
    set tolerance [expr {$tolerance * (1 + $::trim_reversals($name))}]
    set direction [expr {$error < -$tolerance ? 1 : ($error > $tolerance ? -1 : 0)}]
    if {!$direction} {
        return [list $cell 0]
    }
    if {$direction == -$::trim_direction($name)} {
        incr ::trim_reversals($name)
    }
    set ::trim_direction($name) $direction
    set steps [expr {$::trim_reversals($name) ? 1 : max(1, int(abs($error) / 0.2))}]
    if {[step_delay $cell $direction $steps]} {
        return [list $cell 1]
    }
    if {$direction > 0} {
        return [list [delay_pin [$cell findITerm A] trim] 1]
    }
    return [list $cell 0]
}

# the delay cell ahead of the configuration roots brings the clk_cfg mean to
# the clk_core mean
proc tune_cfg {cfg_delay} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    for {set round 1} {$round <= 10} {incr round} {
        estimate_clock_parasitics
        set reference [lindex [arrival_stats [unscheduled_registers clk_core {}]] 1]
        set cfg [lindex [arrival_stats [unscheduled_registers clk_cfg {}]] 1]
        puts [format "round %d: clk_cfg mean %.3f against %.3f" $round $cfg $reference]
        lassign [trim $cfg_delay [expr {$cfg - $reference}] 0.1] cfg_delay changed
        if {!$changed} {
            break
        }
    }
}

# In the shift mode clk_scan drives both trees, which are balanced from
# their muxes, so clk_scan must reach both muxes together. The core mux sits
# beside the clk_scan pin and the configuration mux on the west edge, so the
# branch to the core mux is delayed. A probe clock on clk_scan measures the
# two mux inputs and is removed afterwards.
proc tune_scan {core_mux cfg_mux} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    unset_case_analysis [get_ports clk_scan]
    create_clock -name scan_probe -period 40 [get_ports clk_scan]
    set_propagated_clock [get_clocks scan_probe]
    set core_pin [get_pins [$core_mux getName]/A1]
    set cfg_pin [get_pins [$cfg_mux getName]/A1]
    set delay [delay_pin [$core_mux findITerm A1] scan_delay]
    for {set round 1} {$round <= 12} {incr round} {
        estimate_clock_parasitics
        set core [get_property $core_pin arrival_max_rise]
        set cfg [get_property $cfg_pin arrival_max_rise]
        puts [format "round %d: clk_scan at the core mux %.3f, at the configuration mux %.3f" $round $core $cfg]
        lassign [trim $delay [expr {$core - $cfg}] 0.1] delay changed
        if {!$changed} {
            break
        }
    }
    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports clk_scan]
}

# a delay cell in front of one pin
proc delay_pin {iterm prefix} {
    set net [$iterm getNet]
    lassign [location $iterm] x y
    set cell [place_buffer [lindex $::delay_ladder 3] $prefix $x $y]
    set output [odb::dbNet_create [ord::get_db_block] [$cell getName]]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$cell findITerm X] connect $output
    [$cell findITerm A] connect $net
    return $cell
}

# Trees are tuned on placement estimates after they are built, and again on
# global-route parasitics before the last hold repair.
set clock_parasitics placement
proc estimate_clock_parasitics {} {
    estimate_parasitics -$::clock_parasitics
}

# leaf drivers and the pads already in front of them
proc existing_pads {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_balance_* [$inst getName]]} {
            continue
        }
        foreach iterm [input_iterms [[$inst findITerm X] getNet]] {
            lappend found [[$iterm getInst] getName] $inst
        }
    }
    return $found
}

# the macro branches of a built tree: {pin leg_trim root_trim registers}
proc find_branches {} {
    set captured [dict create]
    foreach pair [read_capture_registers] {
        lassign $pair register pin
        dict lappend captured [pin_name $pin] $register
    }
    set branches {}
    foreach macro [sram_instances] {
        foreach port {0 1} {
            set pin [$macro findITerm clk$port]
            set buffer [[net_driver [$pin getNet]] getInst]
            set leg_trim [[net_driver [[$buffer findITerm A] getNet]] getInst]
            set inst $leg_trim
            while {![string match clock_macro_root_* [$inst getName]] || [string match clock_macro_root_trim_* [$inst getName]]} {
                set inst [[net_driver [[$inst findITerm A] getNet]] getInst]
                if {[string match *mux* [[$inst getMaster] getName]]} {
                    error "no macro root above [pin_name $pin]"
                }
            }
            set root_trim [[net_driver [[$inst findITerm A] getNet]] getInst]
            set registers {}
            if {[dict exists $captured [pin_name $pin]]} {
                set registers [dict get $captured [pin_name $pin]]
            }
            lappend branches [list $pin $leg_trim $root_trim $registers]
        }
    }
    return $branches
}

# Leaf drivers whose registers come early are padded towards the late ones
# by a delay cell in front of their clock pin. The late ones set the target,
# so insertion does not grow, and the skew left is the spread of the late
# group.
proc balance_leaves {early} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    array set padded [existing_pads]
    for {set round 1} {$round <= 8} {incr round} {
        estimate_clock_parasitics
        set by_driver [dict create]
        foreach iterm [unscheduled_registers clk_core $early] {
            dict lappend by_driver [[net_driver [$iterm getNet]] getInst] [sta_arrival $iterm]
        }
        set means [dict create]
        dict for {driver values} $by_driver {
            dict set means $driver [mean $values]
        }
        set sorted [lsort -real [dict values $means]]
        set target [expr {[lindex $sorted end] - $::env(CTS_BALANCE_WINDOW)}]
        puts [format "balance round %d: driver means %.3f to %.3f, target %.3f" $round [lindex $sorted 0] [lindex $sorted end] $target]
        set changed 0
        dict for {driver value} $means {
            set name [$driver getName]
            if {$value < $target - 0.1} {
                if {![info exists padded($name)]} {
                    set pin [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
                    set padded($name) [delay_pin $pin balance]
                    incr changed
                } else {
                    incr changed [step_delay $padded($name) 1]
                }
            } elseif {$value > $target + 0.15 && [info exists padded($name)]} {
                incr changed [step_delay $padded($name) -1]
            }
        }
        if {!$changed} {
            break
        }
    }
    puts "balance: [array size padded] leaf drivers padded"
}

# A scheduled leaf driver that comes before its planned offset from the
# mean of the unscheduled registers gets a pad of its own, stepped until
# its registers sit at the plan. Without a pad, or with its pad at the fast
# end of the ladder, a leaf can come no earlier, which the clock check then
# shows.
proc tune_schedule {schedule} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set pads [existing_pads]
    set best [dict create]
    for {set round 1} {$round <= 12} {incr round} {
        estimate_clock_parasitics
        set reference [lindex [arrival_stats [unscheduled_registers clk_core {}]] 1]
        set changed 0
        set worst 0.0
        foreach entry $schedule {
            lassign $entry name planned reason sinks
            set by_driver [dict create]
            foreach iterm $sinks {
                dict lappend by_driver [[net_driver [$iterm getNet]] getInst] [sta_arrival $iterm]
            }
            dict for {driver values} $by_driver {
                set error [expr {[mean $values] - $reference - $planned}]
                set worst [expr {max($worst, abs($error))}]
                set driver_name [$driver getName]
                if {![dict exists $pads $driver_name]} {
                    if {$error < -0.04} {
                        set pin [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
                        dict set pads $driver_name [delay_pin $pin balance]
                        incr changed
                    }
                    continue
                }
                set pad [dict get $pads $driver_name]
                if {![dict exists $best $driver_name] || abs($error) < [lindex [dict get $best $driver_name] 0]} {
                    dict set best $driver_name [list [expr {abs($error)}] $pad [[$pad getMaster] getName]]
                }
                lassign [trim $pad $error 0.04] pad step
                dict set pads $driver_name $pad
                incr changed $step
            }
        }
        puts [format "schedule round %d: mean %.3f, worst error %.3f, %d steps" $round $reference $worst $changed]
        if {!$changed} {
            break
        }
    }

    # The ladder's steps are uneven, so a pad can end a step past its best
    # one after the tolerance has widened: it goes back to the step that
    # came nearest the plan, unless a delay cell has gone in ahead of it.
    dict for {driver_name state} $best {
        lassign $state error pad master
        if {[dict get $pads $driver_name] eq $pad && [[$pad getMaster] getName] ne $master} {
            $pad swapMaster [[ord::get_db] findMaster $master]
            puts [format "schedule: %s back to %s (%.3f ns from the plan)" [$pad getName] $master $error]
        }
    }
}

# leaf drivers of the scheduled sinks
proc scheduled_drivers {schedule} {
    set drivers [dict create]
    foreach entry $schedule {
        foreach iterm [lindex $entry 3] {
            dict set drivers [[[net_driver [$iterm getNet]] getInst] getName] [lindex $entry 0]
        }
    }
    return $drivers
}

proc arrival_stats {iterms} {
    set values [lmap iterm $iterms {sta_arrival $iterm}]
    return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc report_figures {file branches} {
    set channel [open $file w]
    set unscheduled [unscheduled_registers clk_core {}]
    lassign [arrival_stats $unscheduled] low reference high count
    report_figure $channel clk_core_sinks $count
    report_figure $channel clk_core_min_ns [format %.3f $low]
    report_figure $channel clk_core_mean_ns [format %.3f $reference]
    report_figure $channel clk_core_max_ns [format %.3f $high]
    report_figure $channel clk_core_skew_ns [format %.3f [expr {$high - $low}]]
    lassign [arrival_stats [unscheduled_registers clk_cfg {}]] low mean high count
    report_figure $channel clk_cfg_sinks $count
    report_figure $channel clk_cfg_mean_ns [format %.3f $mean]
    report_figure $channel clk_cfg_mean_offset_ns [format %.3f [expr {$mean - $reference}]]
    foreach branch $branches {
        lassign $branch pin leg_trim root_trim registers
        set arrival [sta_arrival $pin]
        if {[llength $registers]} {
            lassign [arrival_stats $registers] low mean high
            set detail [format "capture %+.3f to %+.3f" [expr {$low - $arrival}] [expr {$high - $arrival}]]
        } else {
            set detail "no capture registers"
        }
        report_figure $channel [plain_name [pin_name $pin]] [format "%.3f %s" $arrival $detail]
    }
    close $channel
}

proc report_hold_buffers {file before} {
    array set existed {}
    foreach name $before {
        set existed($name) 1
    }
    set hold_count 0
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![info exists existed([$inst getName])] && [string match hold* [$inst getName]]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
        }
    }
    set channel [open $file w]
    report_figure $channel hold_buffers $hold_count
    report_figure $channel hold_buffer_area_um2 [format %.1f $hold_area]
    report_figure $channel cell_area_um2 [format %.1f $cell_area]
    report_figure $channel hold_buffer_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
    close $channel
}
