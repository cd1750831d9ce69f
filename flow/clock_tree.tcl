# clock tree construction, shared by the tree stage

set clock_cell sky130_fd_sc_hd__clkbuf_16
set clock_cell_leg sky130_fd_sc_hd__clkbuf_4
set gate_sinks $::env(CTS_GATE_SINKS)
set leaf_sinks $::env(CTS_LEAF_SINKS)
set net_load_ff $::env(CTS_NET_LOAD)
set leaf_load_ff $::env(CTS_LEAF_LOAD)
set clock_count 0
set no_new_clock_cells 0
set core_hub_nets {}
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

# the rows of macros: the south row's top edge and the middle row's
# bottom edge bound the gap between them
proc macro_row_edges {} {
    set south_top {}
    set middle_bottom {}
    foreach macro [sram_instances] {
        set box [$macro getBBox]
        if {$south_top eq {} || [$box yMax] < $south_top} {
            set south_top [$box yMax]
        }
        if {$middle_bottom eq {} || [$box yMin] > $middle_bottom} {
            set middle_bottom [$box yMin]
        }
    }
    return [list $south_top $middle_bottom]
}

proc macro_gap_y {} {
    lassign [macro_row_edges] south_top middle_bottom
    return [expr {($south_top + $middle_bottom) / 2}]
}

# the middle row's macros from west to east, as {x_min x_max}
proc middle_row_spans {} {
    set middle_bottom [lindex [macro_row_edges] 1]
    set spans {}
    foreach macro [sram_instances] {
        set box [$macro getBBox]
        if {[$box yMin] == $middle_bottom} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return [lsort -integer -index 0 $spans]
}

# hub x positions: the centres of the channels between the middle row's
# macros with CTS_SPLIT, else the mux
proc core_hubs {mux_x} {
    if {!$::env(CTS_SPLIT)} {
        return [list $mux_x]
    }
    set hubs {}
    set spans [middle_row_spans]
    for {set k 1} {$k < [llength $spans]} {incr k} {
        lappend hubs [expr {([lindex $spans $k-1 1] + [lindex $spans $k 0]) / 2}]
    }
    return $hubs
}

# A chain of buffers along a path of waypoints from a net's driver to one
# load pin, one buffer at every step um along the path, counted from the
# driver, none within half a step of the load.
proc buffer_along {load waypoints step prefix} {
    set net [$load getNet]
    set points [list [location [net_driver $net]]]
    foreach point $waypoints {
        lappend points $point
    }
    lappend points [location $load]
    set spots {}
    set walked 0.0
    set next [dbu $step]
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points $k-1] x0 y0
        lassign [lindex $points $k] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        while {$next <= $walked + $length} {
            set f [expr {double($next - $walked) / max($length, 1)}]
            lappend spots [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
            set next [expr {$next + [dbu $step]}]
        }
        set walked [expr {$walked + $length}]
    }
    while {[llength $spots] && [path_left $points [lindex $spots end]] < [dbu [expr {$step / 2.0}]]} {
        set spots [lrange $spots 0 end-1]
    }
    set loads [list $load]
    set buffers {}
    foreach spot [lreverse $spots] {
        set buffer [drive $::clock_cell $prefix $loads]
        $buffer setLocation [expr {round([lindex $spot 0])}] [expr {round([lindex $spot 1])}]
        set loads [list [$buffer findITerm A]]
        lappend buffers $buffer
    }
    [lindex $loads 0] connect $net
    puts [format "%s: %d buffers along %.0f um" $prefix [llength $buffers] [um $walked]]
    return [lreverse $buffers]
}

# path length from a spot to the end of a path (Manhattan, along the waypoints)
proc path_left {points spot} {
    lassign $spot sx sy
    set best {}
    set after 0.0
    for {set k [expr {[llength $points] - 1}]} {$k > 0} {incr k -1} {
        lassign [lindex $points $k-1] x0 y0
        lassign [lindex $points $k] x1 y1
        if {$sx >= min($x0, $x1) - 1 && $sx <= max($x0, $x1) + 1 && $sy >= min($y0, $y1) - 1 && $sy <= max($y0, $y1) + 1} {
            return [expr {$after + abs($x1 - $sx) + abs($y1 - $sy)}]
        }
        set after [expr {$after + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $after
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
        # Each top buffer hangs from a root at the hub nearest to it, with a
        # trunk of its own. With CTS_SPLIT the hubs sit at the south edge of the logic
        # band above the two row-M channels, and a split buffer in the gap
        # between the macro rows, above the mux, drives each hub's root
        # drivers through its channel, so no trunk runs round a macro. Without
        # it one hub sits above the mux and a spine beside the mux drives it,
        # the tree of runs 5 to 11, whose spine ran round u_avg1.
        lassign [location [net_driver $root_net]] x y
        set hub_y [expr {[macro_rows_top] + [dbu 30]}]
        set hubs [core_hubs $x]
        set by_hub [dict create]
        foreach hub_x $hubs {
            dict set by_hub $hub_x {}
        }
        foreach iterm $iterms {
            set ix [lindex [location $iterm] 0]
            set nearest [lindex $hubs 0]
            foreach hub_x $hubs {
                if {abs($ix - $hub_x) < abs($ix - $nearest)} {
                    set nearest $hub_x
                }
            }
            dict lappend by_hub $nearest $iterm
        }
        set trunks {}
        set ::core_hub_nets {}
        dict for {hub_x tops} $by_hub {
            # With CTS_HUB_PLACE centroid a split hub sits straight north of
            # its channel at the mean height of its top buffers, which
            # shortens the longest root trunks.
            set hub_y [expr {[macro_rows_top] + [dbu 30]}]
            if {[llength $hubs] > 1 && $::env(CTS_HUB_PLACE) eq "centroid" && [llength $tops]} {
                set hub_y [expr {max($hub_y, round([lindex [centroid $tops] 1]))}]
            }
            set roots {}
            foreach iterm $tops {
                # With CTS_MERGE_TOPS a top buffer within CTS_MERGE_DISTANCE
                # um of its hub moves to the hub and drives its trunk and
                # its loads itself, one stage where a root and a top were
                # two.
                set top [$iterm getInst]
                lassign [location $iterm] top_x top_y
                set distance [um [expr {abs($top_x - $hub_x) + abs($top_y - $hub_y)}]]
                if {[llength $hubs] > 1 && $::env(CTS_MERGE_TOPS) && $distance <= $::env(CTS_MERGE_DISTANCE)} {
                    $top setLocation [expr {round($hub_x)}] [expr {round($hub_y)}]
                    lappend roots $iterm
                    lappend trunks [[$top findITerm X] getNet]
                    continue
                }
                set root [build_trunk $iterm $root_net $prefix [list $hub_x $hub_y]]
                lappend roots [$root findITerm A]
                lappend trunks [[$root findITerm X] getNet]
            }
            # A split trunk drives up to CTS_HUB_FANOUT roots itself,
            # which saves a level; more take root drivers of
            # CTS_ROOT_FANOUT, as the spine always did.
            set drivers $roots
            if {[llength $hubs] == 1 || [llength $roots] > $::env(CTS_HUB_FANOUT)} {
                set drivers {}
                set count [expr {int(ceil(double([llength $roots]) / $::env(CTS_ROOT_FANOUT)))}]
                for {set k 0} {$k < $count} {incr k} {
                    set chunk [lrange $roots [expr {$k * $::env(CTS_ROOT_FANOUT)}] [expr {($k + 1) * $::env(CTS_ROOT_FANOUT) - 1}]]
                    set driver [drive $::clock_cell ${prefix}_root_driver $chunk]
                    $driver setLocation [expr {round($hub_x)}] [expr {round($hub_y)}]
                    lappend drivers [$driver findITerm A]
                }
            }
            if {[llength $hubs] > 1} {
                # The split trunks start beside the mux, which then drives
                # only cells beside it: with their heads in the gap between
                # the macro rows, 500 um north, the mux2_8 drove that wire
                # and four inverter inputs at 0.51 ns of slew on the global
                # route (a trial of release 1.1), over the gate's 0.40 ns.
                set head [drive $::clock_cell ${prefix}_split $drivers]
                $head setLocation [expr {round($x)}] [expr {round($y + [dbu 10])}]
            } else {
                set head [drive $::clock_cell ${prefix}_spine $drivers]
                $head setLocation [expr {round($x)}] [expr {round($y)}]
            }
            [$head findITerm A] connect $root_net
            set head_net [[$head findITerm X] getNet]
            lappend trunks $head_net
            lappend ::core_hub_nets [list $hub_x $hub_y $head_net]
            puts [format "hub at %.1f um: %d top buffers, %d loads on [$head getName]" [um $hub_x] [llength $tops] [llength $drivers]]
        }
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

# a root beside the mux, or at another origin, for one load; its trunk's
# drive is set by drive_upper_nets
proc build_trunk {load root_net prefix {origin {}}} {
    lassign [location [net_driver $root_net]] x y
    if {$origin ne {}} {
        lassign $origin x y
    }
    lassign [location $load] load_x load_y
    set root [drive $::clock_cell ${prefix}_root [list $load]]
    $root setLocation [expr {round($x)}] [expr {round($y)}]
    return $root
}

# a net's driving pin, or {}, and its input pins
# the outermost delay cell that the tuning put ahead of a cell, or the cell
proc outer_trim {cell} {
    while {1} {
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} {
            return $cell
        }
        set driver [[net_driver $net] getInst]
        if {![string match clock_trim_* [$driver getName]]} {
            return $cell
        }
        set cell $driver
    }
}

proc net_pins {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [list $driver $loads]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

# The macros get branches of their own. A branch's root sits among the
# gates of the registers that capture its port, where it drives taps among
# them and a leg to the macro pin, a trim cell driving a buffer at the pin.
# The leg passes as many stages as the gates but drives less, so its trim
# can bring the pin to its place against the capture registers. Ports
# whose capture registers share a gate share one branch: u_tables.
# average_word takes dout1 of u_avg0 or u_avg1 through the bank mux, so its
# gate hangs from the branch that both u_avg port 1 legs share. A trim cell
# at the branch's origin drives the trunk to the root and brings the branch
# to the mean arrival of the rest of the tree. A branch without capture
# registers whose root lies level with the middle row or above it takes its
# origin at the nearest hub of the core tree, on the hub's split trunk; the
# others take theirs beside the mux, behind one buffer there that drives
# their trims, so that the trims do not load the mux. A branch
# with capture gates rooted at a hub came 0.2 to 1.0 ns after the mean
# (tree trials of release 1.1): the hub is reached only after the split
# trunk, and the branch's stages follow it.
proc build_macro_branch {macro_pins capture_gates root_net} {
    set legs [dict create]
    set group_of [dict create]
    foreach iterm $macro_pins {
        set buffer [drive $::clock_cell_leg macro_leg [list $iterm]]
        set trim [drive [lindex $::delay_ladder 3] macro_trim [list [$buffer findITerm A]]]
        dict set legs [pin_name $iterm] [list $iterm $trim]
        dict set group_of [pin_name $iterm] [pin_name $iterm]
    }
    foreach gate $capture_gates {
        set ports [dict get $::gate_ports [$gate getName]]
        set first [dict get $group_of [lindex $ports 0]]
        foreach port [lrange $ports 1 end] {
            set other [dict get $group_of $port]
            dict for {name group} $group_of {
                if {$group eq $other} {
                    dict set group_of $name $first
                }
            }
        }
    }
    # With a branch ahead of the hub, a macro's other port whose pin has a
    # row of its own joins the branch of its captured port, so that both
    # ports of the u_avg macros come at their plan, planned equal: on a
    # branch of its own from the hub, u_avg0's port 0 stayed on the mean
    # against its -0.15 ns (a trial of release 1.1).
    if {$::env(CTS_BRANCH_ORIGIN) ne "hub"} {
        set gated [dict create]
        foreach gate $capture_gates {
            foreach port [dict get $::gate_ports [$gate getName]] {
                dict set gated [dict get $group_of $port] 1
            }
        }
        foreach macro [sram_instances] {
            set port0 [pin_name [$macro findITerm clk0]]
            set port1 [pin_name [$macro findITerm clk1]]
            if {[dict exists $gated [dict get $group_of $port1]] && ![dict exists $gated [dict get $group_of $port0]]
                    && [planned_offset [$macro findITerm clk0] {}] ne {}} {
                dict set group_of $port0 [dict get $group_of $port1]
            }
        }
    }
    set groups [dict create]
    dict for {name group} $group_of {
        dict lappend groups $group $name
    }
    lassign [location [net_driver $root_net]] x y
    set fanout [place_buffer $::clock_cell macro_fanout $x $y]
    set fanout_net [odb::dbNet_create [ord::get_db_block] [$fanout getName]]
    $fanout_net setSigType CLOCK
    [$fanout findITerm X] connect $fanout_net
    [$fanout findITerm A] connect $root_net
    set branches {}
    set trunks {}
    dict for {group ports} $groups {
        set gates {}
        foreach gate $capture_gates {
            if {[dict get $group_of [lindex [dict get $::gate_ports [$gate getName]] 0]] eq $group} {
                lappend gates $gate
            }
        }
        set pins {}
        set leg_trims {}
        set ends {}
        foreach port $ports {
            lassign [dict get $legs $port] pin leg_trim
            lappend pins $pin
            lappend leg_trims $leg_trim
            lappend ends [$leg_trim findITerm A]
        }
        set loads {}
        foreach gate $gates {
            foreach copy $::gate_copies([$gate getName]) {
                lappend loads [$copy findITerm CLK]
            }
        }
        # A branch with capture gates whose legs and gates lie level with
        # the middle row or above it, near a hub of the split tree, is
        # rooted at their common point on that hub's split trunk: its root
        # trim there drives the legs' trims and one tap for each gate, the
        # taps beside it at the common point, so that the legs and the gates
        # branch from one place. Its stages after the hub (root trim, tap,
        # gate) match the core tree's (top buffer, level buffer, gate). Run
        # 12's shared u_avg port 1 branch, fed from a trim beside the mux,
        # routed its trunk 1,763 um round u_avg1 and came 0.9 ns late, with
        # the gates of g_capture_average 0.8 ns after average_word's on
        # taps of their own.
        if {[llength $gates] && $::env(CTS_BRANCH_HUB) && [llength $::core_hub_nets] > 1} {
            # the common point of the captured ports' legs and the gates
            set captured_ends {}
            foreach pin $pins end $ends {
                if {[lsearch [concat {*}[dict values $::gate_ports]] [pin_name $pin]] >= 0} {
                    lappend captured_ends $end
                }
            }
            lassign [centroid [concat $captured_ends $loads]] common_x common_y
            set nearest {}
            foreach hub $::core_hub_nets {
                if {$nearest eq {} || abs($common_x - [lindex $hub 0]) < abs($common_x - [lindex $nearest 0])} {
                    set nearest $hub
                }
            }
            lassign $nearest hub_x hub_y hub_net
            if {$common_y > [lindex [macro_row_edges] 1] && [um [expr {abs($common_x - $hub_x)}]] <= $::env(CTS_BRANCH_HUB_REACH)
                    && $::env(CTS_BRANCH_ORIGIN) ne "hub"} {
                lassign [build_origin_branch $pins $leg_trims $ends $gates $common_x $common_y $hub_x $hub_net $root_net] \
                    branch branch_trunks
                lappend branches $branch
                lappend trunks {*}$branch_trunks
                continue
            }
            if {$common_y > [lindex [macro_row_edges] 1] && [um [expr {abs($common_x - $hub_x)}]] <= $::env(CTS_BRANCH_HUB_REACH)} {
                set taps [lmap tap [gate_taps $gates $common_x $common_y] {$tap findITerm A}]
                # The taps hang from a tap trim, which steps the gates
                # later against the legs, and each leg from a leg tap of its
                # own, so that the root trim drives only cells beside it.
                # Without them the far leg, 750 um off on the root's net,
                # took a repeater and came 0.3 ns late against its capture
                # registers (a trial of release 1.1).
                # With CTS_TAP_TRIM 0 the taps and the near legs' trims hang
                # from the root trim itself, a stage less on each side, and
                # the taps take delay cells ahead of them as their trims.
                if {$::env(CTS_TAP_TRIM)} {
                    set tap_trim [drive $::clock_cell macro_tap_trim $taps]
                    $tap_trim setLocation [expr {round($common_x)}] [expr {round($common_y)}]
                    set root_loads [list [$tap_trim findITerm A]]
                    set tap_trims [list $tap_trim]
                } else {
                    set root_loads $taps
                    set tap_trims [lmap tap $taps {$tap getInst}]
                }
                # A leg tap whose leg lies more than CTS_LEG_PAIR um away
                # becomes an inverter pair, the second half-way: the far
                # leg's net, 774 um on placement, took 1.9 times that on
                # the global route along u_avg1's top edge and came 0.45 ns
                # later there than on the tree stage's estimate (a trial of
                # release 1.1).
                set far_legs {}
                foreach end $ends {
                    lassign [location $end] end_x end_y
                    set far [expr {[um [expr {abs($end_x - $common_x) + abs($end_y - $common_y)}]] > $::env(CTS_LEG_PAIR)}]
                    if {!$far && !$::env(CTS_TAP_TRIM)} {
                        lappend root_loads $end
                        continue
                    }
                    set leg_tap [drive $::clock_cell macro_leg_tap [list $end]]
                    $leg_tap setLocation [expr {round($common_x)}] [expr {round($common_y)}]
                    lappend root_loads [$leg_tap findITerm A]
                    if {$far} {
                        lappend far_legs [$leg_tap findITerm X] $end
                    }
                }
                set root_trim [drive $::clock_cell macro_root_trim $root_loads]
                $root_trim setLocation [expr {round($common_x)}] [expr {round($common_y)}]
                [$root_trim findITerm A] connect $hub_net
                foreach {output end} $far_legs {
                    drive_pair [$output getNet] $output [list $end]
                }
                lappend trunks [[$root_trim findITerm X] getNet]
                lappend branches [list $pins $leg_trims $root_trim [capture_registers $gates] $tap_trims]
                puts [format "macro branch %s: root trim at the common point %.0f %.0f um on the split trunk of the hub at %.0f um, %d gates" \
                    [join $ports " "] [um $common_x] [um $common_y] [um $hub_x] [llength $gates]]
                continue
            }
        }
        # one tap for each group of gate copies under the load limit: one
        # tap for the twelve copies of the shared u_avg branch, spread over
        # 1.3 mm, left its registers 0.8 ns behind its pins
        if {[llength $loads]} {
            foreach group [split_by_load $loads] {
                lappend ends [[drive $::clock_cell macro_tap $group] findITerm A]
            }
        }
        # The root drives the legs and taps itself over its trunk, with a
        # repeater half-way where the trunk is long, and the mux drives the
        # root trims: with a buffer beside the mux ahead of the trims and an
        # end buffer ahead of the legs and taps, the branches came up to
        # 0.48 ns after the mean of the split tree, which has a stage less.
        lassign [centroid $ends] end_x end_y
        set origin [list $x $y]
        # a branch whose root lies level with the middle row or above it is
        # fed from the mux itself: behind the buffer beside the mux, the
        # shared u_avg branch and the u_base port 1 branch came 0.28 to
        # 0.30 ns after the mean at their fastest trims (tree trials of
        # release 1.1)
        set feed [expr {$end_y > [lindex [macro_row_edges] 1] ? $root_net : $fanout_net}]
        if {[llength $::core_hub_nets] > 1 && ![llength $gates] && $end_y > [lindex [macro_row_edges] 1]} {
            set nearest {}
            foreach hub $::core_hub_nets {
                if {$nearest eq {} || abs($end_x - [lindex $hub 0]) < abs($end_x - [lindex $nearest 0])} {
                    set nearest $hub
                }
            }
            lassign $nearest hub_x hub_y feed
            set origin [list $hub_x $hub_y]
        }
        # The root sits among its legs and taps and drives them on a short
        # net; its trim sits at the origin and drives the trunk, whose drive
        # drive_upper_nets sets. The trim stays a
        # clkbuf_16, and delay cells go in front of it when the branch must
        # come later. A root at the origin that drove its trunk and the
        # spread legs and taps on one net saw 1.17 ns of slew at a tap after
        # global routing (run 12's first trial).
        lassign $origin origin_x origin_y
        set root [drive $::clock_cell macro_root $ends]
        lappend trunks [[$root findITerm X] getNet]
        set loads [list [$root findITerm A]]
        set root_trim [drive [lindex $::delay_ladder 0] macro_root_trim $loads]
        $root_trim setLocation [expr {round($origin_x)}] [expr {round($origin_y)}]
        [$root_trim findITerm A] connect $feed
        lappend branches [list $pins $leg_trims $root_trim [capture_registers $gates]]
        puts [format "macro branch %s: root at %.0f %.0f um, %d gates" [join $ports " "] \
            [um [lindex $origin 0]] [um [lindex $origin 1]] [llength $gates]]
    }
    return [list $branches $trunks]
}

# one tap at a common point for each group of a gate's copies under the
# load limit
proc gate_taps {gates common_x common_y} {
    set taps {}
    foreach gate $gates {
        set copies [lmap copy $::gate_copies([$gate getName]) {$copy findITerm CLK}]
        foreach group [split_by_load $copies] {
            set tap [drive $::clock_cell macro_tap $group]
            $tap setLocation [expr {round($common_x)}] [expr {round($common_y)}]
            lappend taps $tap
        }
    }
    return $taps
}

# A branch with capture gates rooted ahead of the hub (CTS_BRANCH_ORIGIN):
# its common point is reached by an origin no later than the split trunk
# reaches the hub, and after that point the branch has fewer stages than
# the core tree after the hub. Run 13's branch at the common point on the
# hub's split trunk came about 0.2 ns after its plan with every trim at the
# fastest cell: it started where the core tree's top buffers start and then
# had a stage more on each side (root trim and tap trim, root trim and leg
# tap).
#   trunk  a trunk of its own from the core mux: an inverter pair, the first
#          beside the mux, the second half-way to the common point; the
#          branch's root trim is delay cells ahead of the first inverter, as
#          on the other mux-fed branches
#   split  an inverter on the west split trunk's first inverter where the
#          trunk enters the channel below the common point (hooked there by
#          hook_split_origins once the drive step has made the split trunk
#          an inverter pair; until then a buffer on the split trunk there)
# After the common point the pins hang from their leg trims and pin buffers
# (every leg the same two stages, the trims at the pins), and each gate's
# copies from taps at the common point with a delay cell ahead of each tap
# as the gates' trim; the taps themselves keep the strongest cell. A leg
# trim can only make its pin later, so the difference between capture and
# pin comes from the gates' side.
proc build_origin_branch {pins leg_trims ends gates common_x common_y hub_x hub_net root_net} {
    set block [ord::get_db_block]
    set form $::env(CTS_BRANCH_ORIGIN)
    if {$form eq "trunk"} {
        lassign [location [net_driver $root_net]] origin_x origin_y
    } elseif {$form eq "split"} {
        set origin_x $hub_x
        set origin_y [expr {[lindex [macro_row_edges] 1] - [dbu 10]}]
    } else {
        error "CTS_BRANCH_ORIGIN $form: trunk, split or hub"
    }
    set origin [place_buffer $::clock_cell macro_origin_$form $origin_x $origin_y]
    set common_net [new_clock_net [$origin getName]]
    [$origin findITerm X] connect $common_net
    [$origin findITerm A] connect [expr {$form eq "trunk" ? $root_net : $hub_net}]
    set taps [gate_taps $gates $common_x $common_y]
    foreach tap $taps {
        [$tap findITerm A] connect $common_net
        # the gates' trim: a delay cell ahead of the tap, which the tuning
        # steps, and takes out where the gates must come earlier
        set delay [delay_pin [$tap findITerm A] trim]
        $delay swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder 0]]
        $delay setLocation [expr {round($common_x)}] [expr {round($common_y)}]
    }
    # Each leg hangs from a leg tap at the common point, which drives the
    # leg's wire to its trim at the pin, so that every leg has the same
    # stages (leg tap, leg trim, pin buffer) as the gates (delay cell, tap,
    # gate). With the legs' ends on the common net, the far leg (774 um)
    # put the common net over its slew target and took copies and a
    # repeater of the origin; with the leg trims at the common point, a
    # trim at clkbuf_2 drove the far leg's wire at 0.98 ns and took a
    # repeater (trials of release 1.1).
    foreach end $ends {
        set leg_tap [drive $::clock_cell macro_leg_tap [list $end]]
        $leg_tap setLocation [expr {round($common_x)}] [expr {round($common_y)}]
        [$leg_tap findITerm A] connect $common_net
    }
    set trunks [list $common_net]
    if {$form eq "trunk"} {
        # the origin becomes the inverter pair now: it keeps its name, by
        # which the branch is found again
        set origin_name [$origin getName]
        lassign [net_pins $common_net] driver loads
        drive_pair $common_net $driver $loads
        set origin [$block findInst $origin_name]
        lappend trunks [[$origin findITerm Y] getNet]
    }
    puts [format "macro branch %s: origin %s (%s) at %.0f %.0f um, common point %.0f %.0f um, %d taps" \
        [join [lmap pin $pins {pin_name $pin}] " "] [$origin getName] $form [um $origin_x] [um $origin_y] \
        [um $common_x] [um $common_y] [llength $taps]]
    set root_trim [expr {$form eq "trunk" ? $origin : {}}]
    return [list [list $pins $leg_trims $root_trim [capture_registers $gates] \
        [lmap tap $taps {outer_trim $tap}] $taps] $trunks]
}

# A split-form origin, built as a buffer on the west split trunk, moves to
# the split trunk's first inverter once the drive step has made that trunk
# an inverter pair, and becomes an inverter itself: it then starts one
# stage before the hub, as the pair's second inverter does.
proc hook_split_origins {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_macro_origin_split_* [$inst getName]]} {
            continue
        }
        if {[string match *__clkinv_* [[$inst getMaster] getName]]} {
            continue
        }
        set input [$inst findITerm A]
        set driver [[net_driver [$input getNet]] getInst]
        set master [[$driver getMaster] getName]
        # behind a repeater that the drive step put on the split trunk the
        # origin moves to the repeater's input, beside it: a stage before the
        # hub again, as a buffer
        if {[string match clock_drive_repeater_* [$driver getName]]} {
            set source [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $source
            puts "split origin [$inst getName]: beside the repeater [$driver getName] on [$source getName]"
            incr moved
            continue
        }
        if {![string match *__clkinv_* $master]} {
            puts "split origin [$inst getName]: the split trunk is driven by $master, left on it"
            continue
        }
        set inner [[$driver findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set name [$inst getName]
        lassign [$inst getLocation] x y
        $input disconnect
        [$inst findITerm X] disconnect
        odb::dbInst_destroy $inst
        # a clkinv_8, half the load of a clkinv_16 on the split trunk's
        # first inverter, whose net took a repeater with a clkinv_16 on it;
        # the drive step makes it a clkinv_16 if its own net needs one
        set inverter [new_clock_cell sky130_fd_sc_hd__clkinv_8 $name $x $y]
        [$inverter findITerm A] connect $inner
        [$inverter findITerm Y] connect $output
        puts "split origin $name: a clkinv_8 on [$inner getName], beside [$driver getName]"
        incr moved
    }
    return $moved
}

# clock gates whose registers capture macro read data, and the macro ports
# that each gate's registers capture (::gate_ports)
proc capture_gates {} {
    set gates [dict create]
    set ::gate_ports [dict create]
    foreach pair [read_capture_registers] {
        lassign $pair register macro_pin
        set driver [[net_driver [$register getNet]] getInst]
        if {[string match *__sdlclkp_* [[$driver getMaster] getName]]} {
            dict set gates [$driver getName] $driver
            set ports [expr {[dict exists $::gate_ports [$driver getName]] ? [dict get $::gate_ports [$driver getName]] : {}}]
            if {[pin_name $macro_pin] ni $ports} {
                dict lappend ::gate_ports [$driver getName] [pin_name $macro_pin]
            }
        }
    }
    return [dict values $gates]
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

# A macro root trim drives its branch's trunk, so it stays a clkbuf_16, and
# delay cells go in front of it instead: trims of clkbuf_8 and clkbuf_4
# left 0.64 to 0.87 ns of slew at the roots after global routing (tree
# trials of release 1.1).
proc step_delay {cell direction {steps 1}} {
    set step [lsearch $::delay_ladder [[$cell getMaster] getName]]
    # an inverter pair's first inverter, in place of a root trim, keeps its cell
    if {$step < 0} {
        return 0
    }
    set next [expr {$step + $direction * $steps}]
    set slowest [expr {[llength $::delay_ladder] - 1}]
    if {[string match clock_macro_root_trim_* [$cell getName]] || [regexp {^clock_macro_tap_[0-9]+$} [$cell getName]]} {
        set slowest 0
    }
    set next [expr {min(max($next, 0), max($slowest, $step))}]
    if {$next == $step} {
        return 0
    }
    set before [expr {$direction > 0 ? [load_slew $cell] : 0.0}]
    set master [$cell getMaster]
    $cell swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder $next]]
    # A slower step is a weaker driver: one that takes a load of the cell
    # over 0.45 ns of slew (10% under the 0.5 ns limit) is taken back. In run 15's routed trial the
    # first post-route round stepped the delay cell ahead of a macro
    # branch's root trim from clkbuf_2 to clkbuf_1, 3 um from the trim's
    # clkinv_16, whose input then read 0.77 ns against the 0.5 ns limit.
    if {$direction > 0} {
        set after [load_slew $cell]
        if {$after > $::step_slew_limit && $after > $before} {
            $cell swapMaster $master
            puts [format "step: %s kept at %s, %s would put its load at %.3f ns of slew" [$cell getName] \
                [$master getName] [lindex $::delay_ladder $next] $after]
            return 0
        }
    }
    return 1
}

# the worst slew at the inputs that a cell drives, every delay computed
set step_slew_limit 0.45
proc load_slew {cell} {
    sta::find_delays
    set worst 0.0
    foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [input_iterms [$iterm getNet]] {
            set pin [sta_pin $load]
            if {$pin ne ""} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# Arrivals are tuned without the OCV derates, which the constraints restore
# afterwards. The root trim brings a branch's capture registers to the mean
# of the rest of the clk_core registers, or to their planned offset from it
# where the schedule names them, and each leg trim brings its macro pin to
# its planned offset, or just ahead of the capture registers where the pin
# has no row. A branch without capture registers follows the mean.
proc tune_branch {branches} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set branch_registers {}
    foreach branch $branches {
        lappend branch_registers {*}[lindex $branch 3]
    }
    set best [dict create]
    for {set round 1} {$round <= 16} {incr round} {
        estimate_clock_parasitics
        set reference [lindex [arrival_stats [unscheduled_registers clk_core $branch_registers]] 1]
        set changed 0
        set worst 0.0
        set tuned {}
        foreach branch $branches {
            lassign $branch pins leg_trims root_trim registers tap_trims taps
            # an origin-form branch is placed by search_origin_branch after
            # these rounds; the trunk form's root trim steps here first
            if {[llength $taps] && $root_trim eq {}} {
                lappend tuned $branch
                continue
            }
            if {[llength $taps]} {
                lassign [tune_origin_branch $branch $reference $best] branch branch_changed branch_worst best
                incr changed $branch_changed
                set worst [expr {max($worst, $branch_worst)}]
                lappend tuned $branch
                continue
            }
            set step 0
            set root_error 0.0
            set captured $reference
            if {[llength $registers]} {
                set captured [mean [lmap iterm $registers {sta_arrival $iterm}]]
                set planned [mean [lmap iterm $registers {planned_offset $iterm 0.0}]]
                set root_error [expr {$captured - $reference - $planned}]
                lassign [trim $root_trim $root_error 0.05] root_trim step
                incr changed $step
            }
            set worst [expr {max($worst, abs($root_error))}]
            # A planned pin keeps its planned distance from its capture
            # registers, so that a branch which cannot reach the mean misses
            # its row but not the capture window.
            set capture_plan [expr {[llength $registers] ? [mean [lmap iterm $registers {planned_offset $iterm 0.0}]] : 0.0}]
            set tuned_legs {}
            set fastest_late 0.0
            foreach pin $pins leg_trim $leg_trims {
                set planned [planned_offset $pin {}]
                set target [expr {$planned eq {} ? $captured - 0.05 : $captured + $planned - $capture_plan}]
                set leg_error [expr {[sta_arrival $pin] - $target}]
                if {!$step} {
                    lassign [step_leg $leg_trim $leg_error best] leg_trim leg_step
                    incr changed $leg_step
                }
                set worst [expr {max($worst, abs($leg_error))}]
                lappend tuned_legs $leg_trim
                if {[lsearch $::delay_ladder [[$leg_trim getMaster] getName]] == 0} {
                    set fastest_late [expr {max($fastest_late, $leg_error)}]
                }
            }
            # a leg late with its trim at the fastest cell takes the gates
            # later by the tap trim, which keeps capture minus pin
            if {[llength $tap_trims] && !$step && $fastest_late > 0.05} {
                set stepped_trims {}
                foreach tap_trim $tap_trims {
                    lassign [trim $tap_trim [expr {-$fastest_late}] 0.05 1] tap_trim tap_step
                    incr changed $tap_step
                    lappend stepped_trims $tap_trim
                }
                set tap_trims $stepped_trims
            }
            lappend tuned [list $pins $tuned_legs $root_trim $registers $tap_trims]
        }
        set branches $tuned
        puts [format "branch round %d: mean %.3f, worst error %.3f" $round $reference $worst]
        if {!$changed} {
            break
        }
    }

    # The ladder's steps are uneven, so a leg trim can end a step past its
    # best one once its tolerance has widened (run 12's first tree put the
    # u_avg1 port 1 pin 0.59 ns late): it goes back to the step that came
    # nearest its target, unless a delay cell has gone in ahead of it.
    dict for {name state} $best {
        lassign $state error cell master
        set current {}
        foreach branch $branches {
            foreach leg [lindex $branch 1] {
                if {[$leg getName] eq $name} {
                    set current $leg
                }
            }
        }
        if {$current ne {} && [[$cell getMaster] getName] ne $master} {
            $cell swapMaster [[ord::get_db] findMaster $master]
            puts [format "branch: %s back to %s (%.3f ns from its target)" $name $master $error]
        }
    }
    foreach branch $branches {
        if {[llength [lindex $branch 5]]} {
            search_origin_branch $branch $branch_registers
        }
    }
}

# one single step of a leg trim against its error, the step that came
# nearest kept in the caller's best: {leg_trim changed}. Single steps: the
# slow end of the ladder moves up to 0.5 ns a step, and a leg sent there in
# one jump ended 0.68 ns late behind a delay cell in run 12's first tree.
proc step_leg {leg_trim leg_error best_name} {
    upvar 1 $best_name best
    set name [$leg_trim getName]
    if {![dict exists $best $name] || abs($leg_error) < [lindex [dict get $best $name] 0]} {
        dict set best $name [list [expr {abs($leg_error)}] $leg_trim [[$leg_trim getMaster] getName]]
    }
    return [trim $leg_trim $leg_error 0.05 1]
}

# One round of an origin-form branch against the reference mean:
# {branch changed worst best}. The gates of each tap take their planned
# offset (the mean plan of their registers) by the delay cells ahead of the
# tap; each pin takes its plan against its capture registers (or 0.05 ns
# before them where it has no row) by its leg trim; the trunk form's root
# trim, ahead of the origin's first inverter, brings the earliest of the
# pins and the gates to its plan, since the legs and taps can only add
# delay once their trims are at the fastest cell.
proc tune_origin_branch {branch reference best} {
    lassign $branch pins leg_trims root_trim registers tap_trims taps
    set changed 0
    set worst 0.0
    set by_tap [dict create]
    foreach iterm $registers {
        set tap [tap_above $iterm]
        if {$tap ne {}} {
            dict lappend by_tap [$tap getName] $iterm
        }
    }
    set gate_errors {}
    set tap_errors [dict create]
    foreach tap $taps {
        if {![dict exists $by_tap [$tap getName]]} {
            continue
        }
        set below [dict get $by_tap [$tap getName]]
        set error [expr {[mean [lmap iterm $below {sta_arrival $iterm}]] - $reference
            - [mean [lmap iterm $below {planned_offset $iterm 0.0}]]}]
        dict set tap_errors [$tap getName] $error
        lappend gate_errors $error
    }
    set captured [expr {[llength $registers] ? [mean [lmap iterm $registers {sta_arrival $iterm}]] : $reference}]
    set capture_plan [expr {[llength $registers] ? [mean [lmap iterm $registers {planned_offset $iterm 0.0}]] : 0.0}]
    # each pin against its plan from the reference, for the root trim, and
    # against its capture registers, for its leg trim
    set pin_errors {}
    set leg_errors {}
    foreach pin $pins {
        set planned [planned_offset $pin {}]
        set absolute [expr {$planned eq {} ? $capture_plan - 0.05 : $planned}]
        lappend pin_errors [expr {[sta_arrival $pin] - $reference - $absolute}]
        set relative [expr {$planned eq {} ? -0.05 : $planned - $capture_plan}]
        lappend leg_errors [expr {[sta_arrival $pin] - $captured - $relative}]
    }
    set step 0
    if {$root_trim ne {}} {
        set earliest [tcl::mathfunc::min {*}$gate_errors {*}$pin_errors]
        lassign [trim $root_trim $earliest 0.05] root_trim step
        incr changed $step
        set worst [expr {max($worst, abs($earliest))}]
    }
    set tuned_legs {}
    foreach pin $pins leg_trim $leg_trims leg_error $leg_errors {
        set worst [expr {max($worst, abs($leg_error))}]
        if {!$step} {
            lassign [step_leg $leg_trim $leg_error best] leg_trim leg_step
            incr changed $leg_step
        }
        lappend tuned_legs $leg_trim
    }
    set tuned_trims {}
    foreach tap $taps {
        set tap_trim [outer_trim $tap]
        if {!$step && [dict exists $tap_errors [$tap getName]]} {
            set error [dict get $tap_errors [$tap getName]]
            set worst [expr {max($worst, abs($error))}]
            lassign [trim $tap_trim $error 0.05 1] tap_trim tap_step
            incr changed $tap_step
        }
        lappend tuned_trims [outer_trim $tap]
    }
    if {$root_trim ne {}} {
        set origin [branch_head [lindex $leg_trims 0]]
        set root_trim [outer_trim $origin]
    }
    puts [format "origin branch: pins %s, gates %s; leg trims %s, gate trims %s, root %s" \
        [join [lmap error $pin_errors {format %+.3f $error}] " "] [join [lmap error $gate_errors {format %+.3f $error}] " "] \
        [join [lmap cell $tuned_legs {string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]}] " "] \
        [join [lmap cell $tuned_trims {string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]}] " "] \
        [expr {$root_trim eq {} ? "none" : [string map {sky130_fd_sc_hd__ ""} [[$root_trim getMaster] getName]]}]]
    return [list [list $pins $tuned_legs $root_trim $registers $tuned_trims $taps] $changed $worst $best]
}

# The delay cells directly ahead of a cell, outermost first.
proc chain_ahead {cell} {
    set chain {}
    set inst $cell
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [[net_driver $net] getInst]
        if {![string match clock_trim_* [$driver getName]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set inst $driver
    }
    return $chain
}

# takes a delay cell out, its loads back on its input net: the loads
proc remove_delay_cell {delay} {
    set loads [input_iterms [[$delay findITerm X] getNet]]
    set source [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    foreach load $loads {
        $load disconnect
    }
    [$delay findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    foreach load $loads {
        $load connect $source
    }
    return $loads
}

# Makes the delay cells ahead of a cell the given masters, outermost
# first: the cells there are taken out and new ones put in.
proc set_chain_ahead {cell masters} {
    foreach delay [chain_ahead $cell] {
        remove_delay_cell $delay
    }
    foreach master $masters {
        set delay [delay_pin [$cell findITerm A] trim]
        $delay swapMaster [[ord::get_db] findMaster $master]
    }
}

proc short_master {cell} {
    return [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
}

# An origin-form branch's trims by search: the ladder's steps are uneven
# and, at the slow end, 0.4 ns apart (clkdlybuf4s25_2 to s50_2), so single
# steps swung the gates and the near pin by 0.4 ns on the global route and
# never settled (a trial of release 1.1). Each element, the gates of each
# tap and then each pin, is tried with every form of its trim and keeps the
# one nearest its target, on parasitics estimated afresh for each try:
# a tap with no delay cell, one of the ladder, a clkbuf_16 and one of the
# ladder, or a clkdlybuf4s25_2 and one of the ladder's faster cells ahead
# of it; a pin with its leg trim at each step of the ladder, alone or
# behind a clkbuf_16 or a clkdlybuf4s25_2. The near u_avg pin needed
# 0.9 ns of delay, where the ladder alone steps by 0.4 ns. The gates' target is their
# registers' planned offset from the reference mean; a pin's is its plan,
# or 0.05 ns before its capture registers where it has no row. Where no
# cell may be added (the route stage), each cell of the element's chain is
# tried at each step of the ladder in turn. The post-route rounds leave
# the branch as routed: a step there deletes the extracted parasitics of
# the stepped cell's nets (the leg's wire among them), which they do not
# read again.
set origin_search 1
proc search_origin_branch {branch branch_registers} {
    if {[info exists ::env(ECO_ROUND)]} {
        puts "origin branch: left as routed in the post-route rounds"
        return
    }
    if {!$::origin_search} {
        puts "origin branch: searched on the global route only"
        return
    }
    lassign $branch pins leg_trims root_trim registers tap_trims taps
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set fast {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s15_2}
    set allow [expr {!$::no_new_clock_cells}]
    estimate_clock_parasitics
    set reference [lindex [arrival_stats [unscheduled_registers clk_core $branch_registers]] 1]
    set by_tap [dict create]
    foreach iterm $registers {
        set tap [tap_above $iterm]
        if {$tap ne {}} {
            dict lappend by_tap [$tap getName] $iterm
        }
    }
    set tries 0
    # the gates of each tap
    foreach tap $taps {
        if {![dict exists $by_tap [$tap getName]]} {
            continue
        }
        set below [dict get $by_tap [$tap getName]]
        set target [expr {$reference + [mean [lmap iterm $below {planned_offset $iterm 0.0}]]}]
        set measure [list apply {{below target} {
            estimate_clock_parasitics
            expr {[mean [lmap iterm $below {sta_arrival $iterm}]] - $target}
        }} $below $target]
        if {$allow} {
            set options [list {}]
            foreach master $::delay_ladder {
                lappend options [list $master]
            }
            foreach master $::delay_ladder {
                lappend options [list sky130_fd_sc_hd__clkbuf_16 $master]
            }
            foreach master $fast {
                lappend options [list sky130_fd_sc_hd__clkdlybuf4s25_2 $master]
            }
            set best {}
            foreach option $options {
                set_chain_ahead $tap $option
                set error [{*}$measure]
                incr tries
                if {$option eq {}} {
                    puts [format "origin branch: tap %s, gates %+.3f ns from their plan with no delay cell" [$tap getName] $error]
                }
                if {$best eq {} || abs($error) < abs([lindex $best 1])} {
                    set best [list $option $error]
                }
            }
            set_chain_ahead $tap [lindex $best 0]
        } else {
            set best [search_masters [chain_ahead $tap] $measure tries]
        }
        puts [format "origin branch: tap %s, gates %+.3f ns from their plan with %s" [$tap getName] [lindex $best 1] \
            [expr {[llength [chain_ahead $tap]] ? [join [lmap cell [chain_ahead $tap] {short_master $cell}] " + "] : "no delay cell"}]]
    }
    # each pin, against its plan or its capture registers
    estimate_clock_parasitics
    set captured [expr {[llength $registers] ? [mean [lmap iterm $registers {sta_arrival $iterm}]] : $reference}]
    foreach pin $pins leg_trim $leg_trims {
        set planned [planned_offset $pin {}]
        set target [expr {$planned eq {} ? $captured - 0.05 : $reference + $planned}]
        set measure [list apply {{pin target} {
            estimate_clock_parasitics
            expr {[sta_arrival $pin] - $target}
        }} $pin $target]
        if {$allow} {
            set best {}
            foreach ahead [list {} [list sky130_fd_sc_hd__clkbuf_16] [list sky130_fd_sc_hd__clkdlybuf4s25_2]] {
                set_chain_ahead $leg_trim $ahead
                foreach master $::delay_ladder {
                    $leg_trim swapMaster [[ord::get_db] findMaster $master]
                    set error [{*}$measure]
                    incr tries
                    if {$ahead eq {} && $master eq [lindex $::delay_ladder 0]} {
                        puts [format "origin branch: pin %s %+.3f ns from its target with its trim at the fastest cell" \
                            [pin_name $pin] $error]
                    }
                    if {$best eq {} || abs($error) < abs([lindex $best 2])} {
                        set best [list $ahead $master $error]
                    }
                }
            }
            set_chain_ahead $leg_trim [lindex $best 0]
            $leg_trim swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            set best [list {} [lindex $best 2]]
        } else {
            set best [search_masters [concat [chain_ahead $leg_trim] [list $leg_trim]] $measure tries]
        }
        puts [format "origin branch: pin %s %+.3f ns from its target with %s" [pin_name $pin] [lindex $best 1] \
            [join [lmap cell [concat [chain_ahead $leg_trim] [list $leg_trim]] {short_master $cell}] " + "]]
    }
    puts "origin branch: $tries tries"
}

# each cell of a chain at each step of the ladder (or of the masters
# given) in turn, the nearest kept: {{} error}
proc search_masters {cells measure tries_name {good 0.03} {masters {}}} {
    if {![llength $masters]} {
        set masters $::delay_ladder
    }
    upvar 1 $tries_name tries
    set error [{*}$measure]
    if {abs($error) <= $good} {
        return [list {} $error]
    }
    foreach cell $cells {
        set best [list [[$cell getMaster] getName] $error]
        foreach master $masters {
            $cell swapMaster [[ord::get_db] findMaster $master]
            set error [{*}$measure]
            incr tries
            if {abs($error) < abs([lindex $best 1])} {
                set best [list $master $error]
            }
        }
        $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        set error [lindex $best 1]
    }
    return [list {} $error]
}

# rows that a macro branch builds: a macro pin's row, or a row whose sinks
# sit on a branch; tune_schedule leaves them to tune_branch
proc rows_off_branches {schedule branch_registers} {
    set on [dict create]
    foreach iterm $branch_registers {
        dict set on [[$iterm getInst] getName] 1
    }
    set rows {}
    foreach entry $schedule {
        set branch 0
        foreach iterm [lindex $entry 3] {
            if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $on [[$iterm getInst] getName]]} {
                set branch 1
            }
        }
        if {!$branch} {
            lappend rows $entry
        }
    }
    return $rows
}

# one step of a trim cell against an arrival error: {cell changed}. Once
# the ladder ends, a delay cell goes in front of it and takes the steps.
# Ladder steps are coarse and not all of equal delay, so each reversal of
# direction widens the tolerance and leaves single steps only.
proc trim {cell error tolerance {single 0}} {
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
    set steps [expr {$::trim_reversals($name) || $single ? 1 : max(1, int(abs($error) / 0.2))}]
    if {[step_delay $cell $direction $steps]} {
        return [list $cell 1]
    }
    # the post-route rounds put no cell on a clock net
    if {$direction > 0 && !$::no_new_clock_cells} {
        # a new delay cell starts at the fastest step where the error is
        # small: at clkbuf_2 it put 0.42 ns ahead of the trunk-form origin
        # for an error of 0.22 ns, and the root trim swung between the two
        # for the rest of the tuning (a trial of release 1.1)
        set delay [delay_pin [$cell findITerm A] trim]
        if {abs($error) < 0.3} {
            $delay swapMaster [[ord::get_db] findMaster [lindex $::delay_ladder 0]]
        }
        # the new cell carries the trim's reversals, so that adding and
        # taking out a delay cell counts as a reversal like any step
        set ::trim_reversals([$delay getName]) $::trim_reversals($name)
        set ::trim_direction([$delay getName]) $direction
        return [list $delay 1]
    }
    # A delay cell that has stepped to the fastest cell and must go faster
    # is taken out again in the tree stage: one left at clkbuf_16 ahead of
    # the shared u_avg branch's root trim held the branch about 0.1 ns late
    # (a trial of release 1.1).
    if {$direction < 0 && !$::no_new_clock_cells && [string match clock_trim_* $name]} {
        set loads [remove_delay_cell $cell]
        set owner [[[lindex $loads 0] getInst] getName]
        set ::trim_reversals($owner) $::trim_reversals($name)
        set ::trim_direction($owner) $direction
        return [list [[lindex $loads 0] getInst] 1]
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
    return $cfg_delay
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
    # the delay cell of an earlier tuning is stepped again
    set delay [[net_driver [[$core_mux findITerm A1] getNet]] getInst]
    if {![string match clock_scan_delay_* [$delay getName]] && $::no_new_clock_cells} {
        error "no clk_scan delay cell ahead of the core mux"
    }
    if {![string match clock_scan_delay_* [$delay getName]]} {
        set delay [delay_pin [$core_mux findITerm A1] scan_delay]
    }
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
# global-route parasitics before the last hold repair, and the parasitics
# are estimated again before each reading. A master step or a connection
# deletes the parasitics of the nets on the cell's pins, which the timer
# then reads without their wire: with the global route's estimate kept
# while the masters stepped (run 13), a step of a delay cell on the core
# mux's net took that net's 0.27 ns of wire out of every clk_core arrival,
# so the route stage's tuning read the mean 0.27 ns early (2.480 against
# the gate's 2.747 ns on the same route, a trial of release 1.1), and
# stepping 325 pads one step slower read the mean 25 ps earlier instead of
# 4 ps later. Estimated again, both readings equal a fresh session's.
set clock_parasitics placement
proc estimate_clock_parasitics {} {
    if {$::clock_parasitics eq "placement"} {
        estimate_parasitics -placement
    } elseif {$::clock_parasitics eq "global_routing"} {
        estimate_parasitics -global_routing
    }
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

# the root trim or origin above a clock cell of a macro branch, or {}
proc branch_head {inst} {
    while {![regexp {^(clock_macro_(root_trim|origin_[a-z]+)_[0-9]+)(_copy[0-9]+)*$} [$inst getName] -> base]} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set inst [[net_driver [$input getNet]] getInst]
        if {[string match *mux* [[$inst getMaster] getName]]} {
            return {}
        }
    }
    # a copy that the drive step made beside a head belongs to its branch
    return [[ord::get_db_block] findInst $base]
}

# the tap of an origin-form branch above a register's clock pin, through
# the gate, its leaves and copies, or {}
proc tap_above {iterm} {
    set inst [[net_driver [$iterm getNet]] getInst]
    while {![regexp {^(clock_macro_tap_[0-9]+)(_copy[0-9]+)*$} [$inst getName] -> base]} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set inst [[net_driver [$input getNet]] getInst]
        if {[string match clock_macro_origin_* [$inst getName]] || [string match *mux* [[$inst getMaster] getName]]} {
            return {}
        }
    }
    return [[ord::get_db_block] findInst $base]
}

# the macro branches of a built tree: {pins leg_trims root_trim registers},
# the pins that share a root trim in one branch
proc find_branches {} {
    set captured [dict create]
    foreach pair [read_capture_registers] {
        lassign $pair register pin
        dict lappend captured [pin_name $pin] $register
    }
    set by_root [dict create]
    foreach macro [sram_instances] {
        foreach port {0 1} {
            set pin [$macro findITerm clk$port]
            set buffer [[net_driver [$pin getNet]] getInst]
            set leg_trim [[net_driver [[$buffer findITerm A] getNet]] getInst]
            # up through the root, its copies and the trunk's repeaters to
            # the root trim
            set root_trim [branch_head $leg_trim]
            if {$root_trim eq {}} {
                error "no macro root trim or origin above [pin_name $pin]"
            }
            dict lappend by_root [$root_trim getName] [list $pin $leg_trim $root_trim]
        }
    }
    set branches {}
    dict for {name legs} $by_root {
        set pins {}
        set leg_trims {}
        set registers [dict create]
        foreach leg $legs {
            lassign $leg pin leg_trim root_trim
            lappend pins $pin
            lappend leg_trims $leg_trim
            if {[dict exists $captured [pin_name $pin]]} {
                foreach register [dict get $captured [pin_name $pin]] {
                    dict set registers [[$register getInst] getName] $register
                }
            }
        }
        # a branch rooted ahead of the hub: the taps whose head is its
        # origin, each with the delay cells ahead of it, and the root trim
        # of the trunk form (the delay cells ahead of its first inverter)
        if {[string match clock_macro_origin_* $name]} {
            set taps {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {[regexp {^clock_macro_tap_[0-9]+$} [$inst getName]]} {
                    set head [branch_head $inst]
                    if {$head ne {} && [$head getName] eq $name} {
                        lappend taps $inst
                    }
                }
            }
            set origin [[ord::get_db_block] findInst $name]
            set root [expr {[string match clock_macro_origin_trunk_* $name] ? [outer_trim $origin] : {}}]
            lappend branches [list $pins $leg_trims $root [dict values $registers] \
                [lmap tap $taps {outer_trim $tap}] $taps]
            continue
        }
        # the tap trim, or the taps on the root trim with the delay cells
        # ahead of them
        set tap_trims {}
        set root_output [$root_trim findITerm [expr {[$root_trim findITerm X] ne "NULL" ? "X" : "Y"}]]
        foreach iterm [input_iterms [$root_output getNet]] {
            set inst [$iterm getInst]
            while {[string match clock_trim_* [$inst getName]]} {
                set inst [[lindex [input_iterms [[$inst findITerm X] getNet]] 0] getInst]
            }
            if {[string match clock_macro_tap_* [$inst getName]]} {
                lappend tap_trims [outer_trim $inst]
            }
        }
        # The root trim stays a clkbuf_16 and the tree stage's delay cells
        # ahead of it take its steps, so the outermost of them is the cell
        # that the later stages step: with the trim itself, which has no step,
        # the post-route rounds of run 12 left the shared u_avg branch 0.91
        # ns off in every round.
        lappend branches [list $pins $leg_trims [outer_trim $root_trim] [dict values $registers] $tap_trims]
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
        set unpadded {}
        dict for {driver values} $by_driver {
            dict set means $driver [mean $values]
            if {![info exists padded([$driver getName])]} {
                lappend unpadded [mean $values]
            }
        }
        set sorted [lsort -real [dict values $means]]
        # The latest unpadded driver sets the target: a pad that overshoots
        # steps back instead of raising it (run 12's second post-route round
        # took the latest driver from 3.241 to 3.390 ns so, round by round).
        set latest [expr {[llength $unpadded] ? [tcl::mathfunc::max {*}$unpadded] : [lindex $sorted end]}]
        set target [expr {$latest - $::env(CTS_BALANCE_WINDOW)}]
        puts [format "balance round %d: driver means %.3f to %.3f, target %.3f" $round [lindex $sorted 0] [lindex $sorted end] $target]
        set changed 0
        dict for {driver value} $means {
            set name [$driver getName]
            if {$value < $target - 0.1} {
                if {![info exists padded($name)] && $::no_new_clock_cells} {
                    continue
                } elseif {![info exists padded($name)]} {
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
                    if {$error < -0.04 && !$::no_new_clock_cells} {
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

    # A row still more than 0.04 ns off has its pad tried at every step of
    # the ladder: at the light load of a leaf buffer the ladder is not in
    # order of delay (clkbuf_1 and clkbuf_2 come before clkbuf_16 there),
    # and the bucket row stayed 0.10 ns late with its pad at clkbuf_2 in a
    # trial of release 1.1.
    set tries 0
    set searched [dict create]
    # (not in the post-route rounds, which do not read their extraction
    # again after a step)
    if {[info exists ::env(ECO_ROUND)]} {
        set schedule {}
    }
    foreach entry $schedule {
        lassign $entry name planned reason sinks
        set by_driver [dict create]
        foreach iterm $sinks {
            dict lappend by_driver [[[net_driver [$iterm getNet]] getInst] getName] $iterm
        }
        dict for {driver_name iterms} $by_driver {
            if {![dict exists $pads $driver_name] || [dict exists $searched $driver_name]} {
                continue
            }
            dict set searched $driver_name 1
            set measure [list apply {{iterms planned} {
                estimate_clock_parasitics
                expr {[mean [lmap iterm $iterms {sta_arrival $iterm}]]
                    - [lindex [arrival_stats [unscheduled_registers clk_core {}]] 1] - $planned}
            }} $iterms $planned]
            set pad [dict get $pads $driver_name]
            set driver [[ord::get_db_block] findInst $driver_name]
            set result [search_masters [list $pad] $measure tries 0.04]
            # an own leaf's buffer is sized too, which moves its registers
            # by up to 0.06 ns where the ladder has no step
            if {abs([lindex $result 1]) > 0.04 && [string match clock_*_scheduled_* $driver_name]} {
                set result [search_masters [list $driver] $measure tries 0.04 \
                    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}]
                set result [search_masters [list $pad] $measure tries 0.04]
            }
            puts [format "schedule: %s with %s ahead of %s, %+.3f ns from the plan" $name [short_master $pad] \
                [short_master $driver] [lindex $result 1]]

            # A pad at its fastest step still adds about 0.1 ns: in run 16 five
            # copies of the map read's gate came 0.13 to 0.19 ns after their
            # plan with clkbuf_2 pads. Such a pad is taken out while the tree
            # may change, and kept where the row then comes further from the plan.
            set error [lindex $result 1]
            if {$error > 0.04 && !$::no_new_clock_cells} {
                set master [[$pad getMaster] getName]
                set load [lindex [remove_delay_cell $pad] 0]
                set without [{*}$measure]
                if {abs($without) < abs($error)} {
                    dict unset pads $driver_name
                    puts [format "schedule: %s without its pad, %+.3f ns from the plan" $name $without]
                } else {
                    set pad [delay_pin $load balance]
                    $pad swapMaster [[ord::get_db] findMaster $master]
                    dict set pads $driver_name $pad
                    puts [format "schedule: %s keeps its pad, %+.3f ns without it" $name $without]
                }
            }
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

# The figures are read as the clock check reads them: derates at 1.0, the
# stage's own parasitics estimated afresh; the constraints (and scan_en
# left free, where the session frees it) are restored afterwards.
set scan_en_free 0
proc report_figures {file branches} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    estimate_clock_parasitics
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
    set captured [dict create]
    foreach pair [read_capture_registers] {
        lassign $pair register pin
        dict lappend captured [pin_name $pin] $register
    }
    foreach branch $branches {
        foreach pin [lindex $branch 0] {
            set arrival [sta_arrival $pin]
            if {[dict exists $captured [pin_name $pin]]} {
                lassign [arrival_stats [dict get $captured [pin_name $pin]]] low mean high
                set detail [format "capture %+.3f to %+.3f" [expr {$low - $arrival}] [expr {$high - $arrival}]]
            } else {
                set detail "no capture registers"
            }
            report_figure $channel [plain_name [pin_name $pin]] [format "%.3f %+.3f %s" $arrival [expr {$arrival - $reference}] $detail]
        }
    }
    close $channel
    read_sdc $::env(SDC_FILE)
    if {$::scan_en_free} {
        unset_case_analysis [get_ports scan_en]
    }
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

# Clock drive, finished in the tree stage
# Every clock net above the leaf level (split trunks, top buffers' trunks,
# macro branch trunks and roots, clk_cfg trunks, the clk_scan branch) is
# sized here so that its sinks see at most CTS_DRIVE_SLEW at ss. The
# post-route rounds add no cell to a clock net, so a drive left short here
# stays short: in run 12 the post-route stage's repeater on a top buffer's
# trunk (clock_core_tree_267, 1,339 um routed, 0.53 ns at its sinks) took
# its leaf group from 3.014 to 3.241 ns. The slew is read on placement
# estimates with the clock wire's resistance and capacitance per micron
# raised by CTS_DETOUR_FACTOR for a net whose pins' box overlaps a macro,
# which is the same as a route that much longer (run 12: the shared u_avg
# trunk routed 1,763 um for 1,310 um, 1.35 times). A net over the target
# gets, in this order: a copy of its driver beside it taking the loads on
# the far side, where the loads lie round the driver; an inverter pair in
# place of its buffer, the first at the driver and the second half-way to
# the loads, where the loads lie away from it (an inverter pair is the
# buffer's two stages with the wire cut in two, where a repeater adds a
# stage, about 0.19 ns), and the second inverter doubled where that is not
# enough; a clkbuf_16 repeater half-way, where none of these is allowed or
# enough. Trims and pads keep their cells, so that their steps stay as
# tuned; a macro branch's root trim, which stays a clkbuf_16 with delay
# cells ahead of it, may become a pair. The clk_cfg trunks are sized like
# the others: their placement reading (0.41 to 0.59 ns) is a single
# clkbuf_16 into 1.0 to 1.7 mm of wire (0.22 to 0.37 pF at met3's
# 0.215 fF/um), the global route read them at 0.44 to 0.62 ns in a trial
# of release 1.1, and an inverter pair on the longest read 0.405 ns at its
# second inverter and 0.241 ns at its sink on placement estimates, so the
# zero slew of run 13's trial a at cells added on them is not seen with
# this flow.

# the clock wire's resistance and capacitance per micron from the platform
proc clock_wire_rc {} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_wire_rc -clock -layer (\S+)} $text -> layer]} {
        error "no clock wire layer in setRC.tcl"
    }
    if {![regexp -line "^set_layer_rc -layer $layer -capacitance (\\S+) -resistance (\\S+)" $text -> c r]} {
        error "no resistance and capacitance for $layer in setRC.tcl"
    }
    return [list $r $c]
}

proc clock_cell_input {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set pin [[$iterm getMTerm] getName]
    set name [$master getName]
    if {$pin in {A A0 A1} && [regexp {__(clkbuf|clkinv|clkdlybuf4s\d+|buf|inv|mux2)_} $name]} {
        return 1
    }
    return [expr {$pin eq "CLK" && [string match *__sdlclkp_* $name]}]
}

# clock nets that drive a clock cell: {net driver loads}
proc upper_clock_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
            continue
        }
        set driver {}
        set loads {}
        set upper 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[clock_cell_input $iterm]} {
                    set upper 1
                }
            }
        }
        if {$upper && $driver ne ""} {
            lappend found [list $net $driver $loads]
        }
    }
    return $found
}

proc pins_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# the macros' boxes, read once: the macros do not move here
proc macro_boxes {} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes [lmap macro [sram_instances] {$macro getBBox}]
    }
    return $::macro_boxes
}

proc passes_macro {iterms} {
    lassign [pins_box $iterms] x0 y0 x1 y1
    foreach box [macro_boxes] {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# worst sink slew of each upper net: {name slew passes}, the nets that pass
# a macro read with the longer wire
proc upper_net_slews {} {
    lassign [clock_wire_rc] r c
    set nets [upper_clock_nets]
    set readings [dict create]
    foreach factor [list 1.0 $::env(CTS_DETOUR_FACTOR)] {
        set_wire_rc -clock -resistance [expr {$r * $factor}] -capacitance [expr {$c * $factor}]
        estimate_parasitics -placement
        # every delay computed before the slews are read: read straight
        # after the estimate, the timer gave the inner nets of the clk_cfg
        # trunks' new inverter pairs 0.000 ns and their outer nets the
        # reading from before the pair, in every pass after the first, so
        # those pairs were never sized and their trunks got repeaters they
        # did not need (0.41 ns in a fresh session and at global route, a
        # trial of release 1.1)
        sta::find_delays
        foreach entry $nets {
            lassign $entry net driver loads
            set passes [passes_macro [concat [list $driver] $loads]]
            if {($factor == 1.0) == $passes} {
                continue
            }
            set worst 0.0
            foreach iterm $loads {
                set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
            }
            dict set readings [$net getName] [list $worst $passes]
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    return $readings
}

# length of the part of a segment that lies over a macro
proc over_macros {x0 y0 x1 y1} {
    set total 0.0
    foreach box [macro_boxes] {
        if {$y0 == $y1} {
            if {$y0 > [$box yMin] && $y0 < [$box yMax]} {
                set total [expr {$total + max(0, min(max($x0, $x1), [$box xMax]) - max(min($x0, $x1), [$box xMin]))}]
            }
        } elseif {$x0 > [$box xMin] && $x0 < [$box xMax]} {
            set total [expr {$total + max(0, min(max($y0, $y1), [$box yMax]) - max(min($y0, $y1), [$box yMin]))}]
        }
    }
    return $total
}

# a point outside the macros, moved to the nearest macro edge plus 5 um
proc off_macros {x y} {
    foreach box [macro_boxes] {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set margin [dbu 5]
            set moves [list \
                [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
                [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
                [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
                [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# the point at a fraction of the way from one point to another along the
# L-shaped path that runs less over the macros
proc along_path {from to fraction} {
    lassign $from x0 y0
    lassign $to x1 y1
    set horizontal_first [expr {[over_macros $x0 $y0 $x1 $y0] + [over_macros $x1 $y0 $x1 $y1]}]
    set vertical_first [expr {[over_macros $x0 $y0 $x0 $y1] + [over_macros $x0 $y1 $x1 $y1]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set walk [expr {$fraction * $length}]
    if {$horizontal_first < $vertical_first} {
        if {$walk <= abs($x1 - $x0)} {
            set point [list [expr {$x0 + ($x1 > $x0 ? $walk : -$walk)}] $y0]
        } else {
            set rest [expr {$walk - abs($x1 - $x0)}]
            set point [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
    } else {
        if {$walk <= abs($y1 - $y0)} {
            set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $walk : -$walk)}]]
        } else {
            set rest [expr {$walk - abs($y1 - $y0)}]
            set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
    }
    return [off_macros {*}$point]
}

proc new_clock_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# a cell whose master the tuning steps
proc tuned_cell {inst} {
    return [regexp {^clock_(.*_trim|trim|balance|scan_delay|cfg_delay)_} [$inst getName]]
}

# the loads on the far side of the driver, by the wider spread
proc far_side {driver loads} {
    lassign [location $driver] dx dy
    lassign [pins_box $loads] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set centre [lindex [list $dx $dy] $axis]
    set low {}
    set high {}
    foreach iterm $loads {
        if {[lindex [location $iterm] $axis] < $centre} {
            lappend low $iterm
        } else {
            lappend high $iterm
        }
    }
    return [expr {[llength $low] > [llength $high] ? [list $low $high] : [list $high $low]}]
}

proc drive_copy {net driver loads {halves 0}} {
    set inst [$driver getInst]
    if {$halves} {
        set sorted [lsort -real -index 0 [lmap iterm $loads {list [lindex [location $iterm] 0] $iterm}]]
        set count [expr {[llength $sorted] / 2}]
        set near [lmap entry [lrange $sorted 0 [expr {$count - 1}]] {lindex $entry 1}]
        set far [lmap entry [lrange $sorted $count end] {lindex $entry 1}]
    } else {
        lassign [far_side $driver $loads] near far
    }
    if {![llength $far] || ![llength $near]} {
        return 0
    }
    lassign [location $driver] x y
    set copy [new_clock_cell [[$inst getMaster] getName] "[$inst getName]_copy[incr ::clock_count]" $x $y]
    set copy_net [new_clock_net [$copy getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "drive: %s copied beside it for %d of %d loads" [$inst getName] [llength $far] [llength $loads]]
    return 1
}

proc drive_pair {net driver loads} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    lassign [location $driver] x y
    lassign [along_path [list $x $y] [centroid $loads] 0.5] mx my
    # a root trim's first inverter keeps the trim's name, by which the
    # branch is found again
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set head_name [expr {[regexp {^clock_macro_(root_trim|origin_[a-z]+|tap)_[0-9]+$} $name] ? $name : "clock_pair_head_[incr ::clock_count]"}]
    set mid [new_clock_cell sky130_fd_sc_hd__clkinv_16 clock_pair_mid_[incr ::clock_count] $mx $my]
    set source [$input getNet]
    $input disconnect
    $driver disconnect
    odb::dbInst_destroy $inst
    set head [new_clock_cell sky130_fd_sc_hd__clkinv_8 $head_name $x $y]
    set inner [new_clock_net "${head_name}_pair"]
    [$head findITerm A] connect $source
    [$head findITerm Y] connect $inner
    [$mid findITerm A] connect $inner
    [$mid findITerm Y] connect $net
    puts [format "drive: %s (%s) becomes an inverter pair, the second at (%.0f, %.0f) for %d loads" $name \
        $master [um $mx] [um $my] [llength $loads]]
    return 1
}

proc drive_repeater {net driver loads} {
    lassign [location $driver] x y
    lassign [pins_box $loads] x0 y0 x1 y1
    set far {}
    set farthest 0
    foreach iterm $loads {
        lassign [location $iterm] lx ly
        set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
    }
    foreach iterm $loads {
        lassign [location $iterm] lx ly
        if {abs($lx - $x) + abs($ly - $y) >= $farthest / 2.0} {
            lappend far $iterm
        }
    }
    lassign [along_path [list $x $y] [centroid $far] 0.5] rx ry
    set repeater [new_clock_cell sky130_fd_sc_hd__clkbuf_16 clock_drive_repeater_[incr ::clock_count] $rx $ry]
    set repeater_net [new_clock_net [$repeater getName]]
    [$repeater findITerm X] connect $repeater_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $repeater_net
    }
    [$repeater findITerm A] connect $net
    puts [format "drive: repeater on %s at (%.0f, %.0f) for %d of %d loads" [$net getName] [um $rx] [um $ry] \
        [llength $far] [llength $loads]]
    return 1
}

# stages between a clock net and the mux or port that starts its tree
proc net_depth {name} {
    set net [[ord::get_db_block] findNet $name]
    set depth 0
    while {$net ne "NULL" && $depth < 64} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || [string match *mux* [[$driver getMaster] getName]]} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        incr depth
    }
    return $depth
}

proc drive_upper_nets {report} {
    set channel [open $report w]
    set fixed [dict create]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set readings [upper_net_slews]
        set over 0
        set changed 0
        # Each net's pins are read afresh, since a change destroys a cell;
        # a net whose driver's input net changed in this pass waits for the
        # next pass's reading.
        set touched [dict create]
        # nets nearest the root first: a net whose driver's input net
        # changed waits for the next pass, and the west split trunk, read
        # after one of its hub's top buffers in every pass, was never
        # sized (a trial of release 1.1)
        foreach name [lsort -command [list apply {{a b} {expr {[net_depth $a] - [net_depth $b]}}}] [dict keys $readings]] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [dict exists $touched $name]} {
                continue
            }
            lassign [net_pins $net] driver loads
            if {$driver eq "" || ![llength $loads]} {
                continue
            }
            lassign [dict get $readings $name] slew passes
            puts $channel [format "pass %d %-40s %-30s %-16s loads %3d macro %d slew %.3f" $pass $name \
                [[$driver getInst] getName] [string map {sky130_fd_sc_hd__ ""} [[[$driver getInst] getMaster] getName]] \
                [llength $loads] $passes $slew]
            # an inverter pair's inner net, half a long trunk from a
            # clkinv_8, keeps 0.06 ns more margin: five such nets read 0.40
            # to 0.46 ns on the global route after 0.38 ns or less on the
            # estimate (a trial of release 1.1)
            set target [expr {[string match *_pair $name] ? $::env(CTS_DRIVE_SLEW) - 0.06 : $::env(CTS_DRIVE_SLEW)}]
            if {$slew <= $target} {
                continue
            }
            incr over
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set done [expr {[dict exists $fixed $name] ? [dict get $fixed $name] : {}}]
            if {[string match *mux* $master]} {
                puts [format "drive: %s from the mux at %.3f ns, left" $name $slew]
                continue
            }
            # a split-form origin is sized once it is an inverter on the
            # split trunk's first inverter (hook_split_origins): made a pair
            # here, it took two stages more (a trial of release 1.1)
            if {[string match clock_macro_origin_split_* [$inst getName]] && ![string match *__clkinv_* $master]} {
                puts [format "drive: %s at %.3f ns, left until its origin is hooked" $name $slew]
                continue
            }
            # A leg tap of an origin-form branch keeps its stage: over its
            # target it moves half-way along its leg once, which shares the
            # leg's wire between the common net and its own.
            if {[regexp {^clock_macro_leg_tap_[0-9]+$} [$inst getName]]} {
                set head [branch_head $inst]
                if {$head ne {} && [string match clock_macro_origin_* [$head getName]]} {
                    if {"moved" ni $done} {
                        lassign [along_path [location $driver] [centroid $loads] 0.5] mx my
                        $inst setLocation [expr {round($mx)}] [expr {round($my)}]
                        puts [format "drive: leg tap %s at %.3f ns moved half-way to (%.0f, %.0f)" [$inst getName] $slew [um $mx] [um $my]]
                        dict lappend fixed $name moved
                        incr changed
                    } else {
                        puts [format "drive: leg tap %s still at %.3f ns after its move, left" [$inst getName] $slew]
                    }
                    continue
                }
            }
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                dict set touched [[$input getNet] getName] 1
            }
            dict set touched $name 1
            lassign [location $driver] dx dy
            lassign [centroid $loads] cx cy
            lassign [pins_box $loads] x0 y0 x1 y1
            set spread [expr {$x1 - $x0 + $y1 - $y0}]
            set away [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {"copy" ni $done && ![tuned_cell $inst] && [llength $loads] > 1 && $away < $spread / 2.0
                    && [string match *clkbuf_16 $master]} {
                incr changed [drive_copy $net $driver $loads]
                dict lappend fixed $name copy
            } elseif {"pair" ni $done && (![tuned_cell $inst] || [string match clock_macro_root_trim_* [$inst getName]])
                    && [string match *clkbuf_16 $master]} {
                incr changed [drive_pair $net $driver $loads]
                dict lappend fixed $name pair
            } elseif {"stronger" ni $done && [string match *clkinv_8 $master]} {
                # a pair's first inverter over its limit becomes a clkinv_16
                $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
                puts [format "drive: %s (clkinv_8) at %.3f ns becomes a clkinv_16" [$inst getName] $slew]
                incr changed
                dict lappend fixed $name stronger
            } elseif {"parallel" ni $done && ("pair" in $done || [regexp {^clock_macro_origin_split_[0-9]+$} [$inst getName]])
                    && [llength $loads] > 1} {
                # the pair's second inverter doubled beside it, each taking
                # half of the loads
                incr changed [drive_copy $net $driver $loads 1]
                dict lappend fixed $name parallel
            } elseif {"repeater" ni $done} {
                incr changed [drive_repeater $net $driver $loads]
                dict lappend fixed $name repeater
            } else {
                puts [format "drive: %s still at %.3f ns after %s" $name $slew [join $done ", "]]
            }
        }
        puts "drive pass $pass: $over nets over $::env(CTS_DRIVE_SLEW) ns, $changed changed"
        if {!$changed} {
            break
        }
    }
    close $channel
}

# masters of the clock cells, to find the cells that a tuning stepped
proc clock_cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clock_* [$inst getName]]} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}
