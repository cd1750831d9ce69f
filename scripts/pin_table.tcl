source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc number {value} {
    set text [format %.3f $value]
    return [string trimright [string trimright $text 0] .]
}

proc rst_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# signal pins
set edges {north west south east}
foreach edge $edges {
    set found($edge) {}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "$name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set size "[number [um [expr {[$box xMax] - [$box xMin]}]]] x [number [um [expr {[$box yMax] - [$box yMin]}]]]"
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } else {
        error "$name is not on the die edge"
    }
    lappend found($edge) [list $name $along $layer $size]
}

if {![llength [concat {*}[lmap edge $edges {set found($edge)}]]]} {
    error "no signal pins in $::env(HANDOFF_DB)"
}

set summary {}
set rows {}
foreach edge $edges {
    set pins [lsort -real -index 1 $found($edge)]
    if {![llength $pins]} continue
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
    set sizes [lsort -unique [lmap pin $pins {lindex $pin 3}]]
    set steps {}
    for {set index 1} {$index < [llength $pins]} {incr index} {
        lappend steps [number [expr {[lindex $pins $index 1] - [lindex $pins $index-1 1]}]]
    }
    set steps [lsort -real -unique $steps]
    set pitch [expr {[llength $steps] == 1 ? [lindex $steps 0] : "[lindex $steps 0] to [lindex $steps end]"}]
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    lappend summary [list $edge [llength $pins] [join $layers ", "] [join $sizes ", "] $pitch \
        "$axis [number [lindex $pins 0 1]] to [number [lindex $pins end 1]]"]
    foreach pin $pins {
        lappend rows [list [lindex $pin 0] $edge [number [lindex $pin 1]]]
    }
}

set core [$block getCoreArea]
set table {}
lappend table "Outline" [rst_table {Area "Lower left (um)" "Upper right (um)" "Size (um)"} [lmap {name box} [list Die $die Core $core] {
    list $name "[number [um [$box xMin]]], [number [um [$box yMin]]]" \
        "[number [um [$box xMax]]], [number [um [$box yMax]]]" \
        "[number [um [$box dx]]] x [number [um [$box dy]]]"
}]] ""
lappend table "Signal pins by edge" [rst_table {Edge Pins Layer "Size (um)" "Pitch (um)" "Span (um)"} $summary] ""
lappend table "Signal pins, centre x on the north and south edges and y on the west edge" \
    [rst_table {Port Edge "Centre (um)"} $rows] ""

# supply straps
set straps {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "no supply port $net_name"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list $net_name [[$box getTechLayer] getName] \
                [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
    }
}
if {![llength $straps]} {
    error "the supply ports have no pin shapes"
}
set rows {}
foreach strap [lsort -real -index 4 $straps] {
    lassign $strap net_name layer x0 x1 y0 y1
    lappend rows [list $net_name $layer [number $y0] [number $y1] [number [expr {$y1 - $y0}]] [number $x0] [number $x1]]
}
lappend table "Supply pins" \
    [rst_table {Net Layer "y from (um)" "y to (um)" "Width (um)" "x from (um)" "x to (um)"} $rows]

file mkdir $::env(HANDOFF_DIR)
set output [open $::env(HANDOFF_DIR)/pins.rst w]
puts $output [join $table \n]
close $output
puts "$::env(HANDOFF_DIR)/pins.rst: [llength $rows] supply pin shapes, [tcl::mathop::+ {*}[lmap entry $summary {lindex $entry 1}]] signal pins"
