source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] schedule.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sram [$db findMaster $::env(SRAM_MASTER)]
set macro_width [um [$sram getWidth]]
set macro_height [um [$sram getHeight]]

# cell area after scan replacement
# every flop outside the reset synchronizers becomes its scan twin, named
# with an s in front of the function
set cell_area 0.0
set scan_growth 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_count
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__)(df.*)$} $name -> library function]
            && ![string match "u_reset_sync*" [$inst getName]]} {
        set twin [$db findMaster ${library}s$function]
        if {$twin ne "NULL"} {
            set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
            set scan_growth [expr {$scan_growth + $twin_area - $area}]
        }
    }
}
set macro_area [expr {$macro_count * $macro_width * $macro_height}]

# outline
# row S sets the width, its macros with a channel on either side of each and
# channels rounded up to whole sites. The height gives the utilization with
# well taps counted as cells, one tap every two tap distances along a row.
set halo $::env(MACRO_HALO)
set channel [expr {ceil($::env(MACRO_CHANNEL) / $site_width) * $site_width}]
set south_row [llength [lsearch -all [lmap inst [sram_instances] {$inst getName}] *u_hist*]]
set core_width [expr {$south_row * $macro_width + ($south_row + 1) * $channel}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_distance 14
set tap_density [expr {[um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set keepout_area [expr {$macro_count * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set needed [expr {$cell_area + $scan_growth + $macro_area - $tap_density * $keepout_area}]
set core_height [expr {$needed / ($core_width * ($utilization - $tap_density))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
# The die area is a goal of the limits, so the outline stays within it: where
# the netlist asks for more at the start utilization, the core keeps the
# tallest whole number of rows inside the goal and the utilization rises
# instead. The mends of commits ba9c96a and a73ea84 added about 1,000 cells,
# and the height that the utilization gave put the die at 5.718 mm2 (run 17).
set goal_height [expr {floor(($::env(DIE_AREA_MAX) / $die_width - 2 * $margin_y) / $row_height) * $row_height}]
if {$core_height > $goal_height} {
    puts [format "outline: %.2f um of core height for %.0f%% utilization, held to %.2f um by the die-area goal" \
        $core_height $::env(CORE_UTILIZATION) $goal_height]
    set core_height $goal_height
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: die %.2f x %.2f um, %.4f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# macros
# row S holds the history macros along the south edge and row M the averaging
# banks with u_base at its east end. Top edges sit
# 0.8 um above a multiple of 6.9 um, where the macro pins route cleanly.
proc on_grid_top {lowest_bottom} {
    set grid $::env(MACRO_GRID)
    set offset $::env(MACRO_GRID_OFFSET)
    set steps [expr {ceil(($lowest_bottom + $::macro_height - $offset) / $grid)}]
    return [expr {$steps * $grid + $offset}]
}

set column_pitch [expr {$macro_width + $channel}]
set south_top [on_grid_top [expr {$core_y0 + $::env(MACRO_CHANNEL)}]]
set south_bottom [expr {$south_top - $macro_height}]
set middle_top [on_grid_top [expr {$south_top + $::env(MACRO_ROW_GAP)}]]
set middle_bottom [expr {$middle_top - $macro_height}]

# Row M spreads its three macros with equal channels, because the nets from
# the logic band to the port 0 pins low on each macro's west face, and to
# row S, run down between them and need far more than one channel's tracks.
set middle_gap [expr {floor(($core_width - 3 * $macro_width) / 4.0 / $site_width) * $site_width}]
set placement {}
for {set column 0} {$column < $south_row} {incr column} {
    lappend placement u_hist$column [expr {$core_x0 + $channel + $column * $column_pitch}] $south_bottom
}
foreach name {u_avg0 u_avg1 u_base} column {0 1 2} {
    lappend placement $name [expr {$core_x0 + $middle_gap + $column * ($macro_width + $middle_gap)}] $middle_bottom
}
foreach {name x y} $placement {
    set inst [find_sram *$name*]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
if {[llength $placement] / 3 != $macro_count} {
    error "placed [expr {[llength $placement] / 3}] of $macro_count macros"
}

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# channels between macros, and between macros and the core edge, take no
# logic from the global placer, as the routes into the macro pins pass there.
# Repair buffers may still be legalized into them.
proc keep_channel_clear {x0 y0 x1 y1} {
    if {$x1 - $x0 < 2 * $::env(MACRO_CHANNEL) || $y1 - $y0 < 2 * $::env(MACRO_CHANNEL)} {
        create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    }
}

foreach y [list $south_bottom $middle_bottom] {
    set edges [list $core_x0]
    foreach inst [lsort -real -index 0 [lmap inst [sram_instances] {
            lassign [$inst getLocation] x y0
            if {$y0 != [dbu $y]} continue
            list [um $x] $inst}]] {
        lappend edges [lindex $inst 0] [expr {[lindex $inst 0] + $macro_width}]
    }
    lappend edges $core_x1
    foreach {left right} $edges {
        keep_channel_clear $left $y $right [expr {$y + $macro_height}]
    }
}
keep_channel_clear $core_x0 $core_y0 $core_x1 $south_bottom
keep_channel_clear $core_x0 $south_top $core_x1 $middle_bottom

# pins
proc place_pin_row {names edge layer pitch centre} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    set track [expr {$edge in {north south} ? 0.46 : 0.68}]
    set track_offset [expr {$track / 2.0}]
    set first [expr {round(($first - $track_offset) / $track) * $track + $track_offset}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch $edge {
            north {set location [list $along [um [$die yMax]]]}
            south {set location [list $along [um [$die yMin]]]}
            west {set location [list [um [$die xMin]] $along]}
        }
        set size [expr {$edge eq "west" ? {1.0 0.3} : {0.28 1.0}}]
        place_pin -pin_name $name -layer $layer -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc ports_of {bases} {
    set found {}
    foreach base $bases {
        set bits [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name ne $base && ![string match "$base\\\[*\\\]" $name]} continue
            set name
        }]
        if {![llength $bits]} {
            error "no port $base"
        }
        lappend found {*}[lsort -dictionary $bits]
    }
    return $found
}

set north [ports_of {smp_data smp_tag smp_valid smp_turn beam_dump res_phase res_charge res_bucket res_valid}]
set west [ports_of {clk_cfg rst_cfg_n}]
lappend west {*}[lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match cfg_* $name]} continue
    set name
}]]
set south [ports_of {scan_in scan_mode rst_core_n clk_core clk_scan scan_en scan_out}]

set die_centre [expr {$die_width / 2.0}]
set band_centre [expr {($middle_top + $halo + $core_y1) / 2.0}]
place_pin_row $north north $::env(IO_PLACER_V) $::env(NORTH_PIN_PITCH) $die_centre
place_pin_row $west west $::env(IO_PLACER_H) [expr {8 * 0.68}] $band_centre
place_pin_row $south south $::env(IO_PLACER_V) [expr {4 * 0.46}] $die_centre

set placed [concat $north $west $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] has no side"
    }
}

# clock muxes at their pins
proc clock_mux_of {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match *mux2* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no clock mux on $port"
}

proc place_on_row {inst x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]
                && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
            set site_dbu [[$row getSite] getWidth]
            set column [expr {([dbu $x] - [$box xMin]) / $site_dbu}]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[$box xMin] + $column * $site_dbu}] [$box yMin]
            $inst setPlacementStatus FIRM
            return
        }
    }
    error "no row at $x $y for [$inst getName]"
}

place_on_row [clock_mux_of clk_core] $die_centre [expr {$core_y0 + $row_height}]
set cfg_pin_y [um [[[$block findBTerm clk_cfg] getBBox] yMin]]
place_on_row [clock_mux_of clk_cfg] [expr {$core_x0 + 2 * $row_height}] $cfg_pin_y

# well taps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME)

# figures
set cells_now 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cells_now [expr {$cells_now + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
report_figure $report cell_area_um2 [format %.0f $cell_area]
report_figure $report scan_growth_um2 [format %.0f $scan_growth]
report_figure $report macro_area_um2 [format %.0f $macro_area]
report_figure $report core_um [format "%.2f x %.2f" $core_width $core_height]
report_figure $report die_um [format "%.2f x %.2f" $die_width $die_height]
report_figure $report aspect_ratio [format %.2f [expr {$core_width / $core_height}]]
report_figure $report row_s_bottom_top_um [format "%.2f %.2f" $south_bottom $south_top]
report_figure $report row_m_bottom_top_um [format "%.2f %.2f" $middle_bottom $middle_top]
report_figure $report utilization_pct [format %.1f [expr {100 * $cells_now / ($core_width * $core_height)}]]
# read-capture registers of the synthesized netlist, one for each macro
# port that reaches them, which the clock checks must find again
report_figure $report capture_pairs [llength [read_capture_registers]]
report_figure $report planned_after_scan_pct [format %.1f [expr {100 * ($cells_now + $scan_growth) / ($core_width * $core_height)}]]
close $report

write_db $::env(DB_DIR)/floorplan.odb
