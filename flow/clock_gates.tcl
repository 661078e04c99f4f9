# ------------------------------------------------------------------------------
# clock_gates.tcl    widely spread clock gates cloned per sink cluster
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set gate_mode   $::env(CLOCK_GATE_CLONES)
set diameter    [expr {[info exists ::env(CLOCK_GATE_DIAMETER)] ? $::env(CLOCK_GATE_DIAMETER) : 60.0}]
set least_sinks 16

# The tree builder moves every gate to the centre of its sinks' bounding box
# before it builds, so the two modes that only move gates (centre of the sinks,
# centre of the core) are undone there. They are kept to repeat trials G2, G3.
if {$gate_mode ni {1 centre root}} {
    utl::error FLW 985 "CLOCK_GATE_CLONES must be 1, centre or root, not $gate_mode."
}

proc sink_box {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                 [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc sink_centre {sinks} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

# Halves at the median of the longer side until every cluster fits
proc split_sinks {sinks reach least} {
    lassign [sink_box $sinks] x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {max($width, $height) <= $reach || [llength $sinks] < 2 * $least} {
        return [list $sinks]
    }
    set axis  [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach iterm $sinks {
        lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
    }
    set sorted [lsort -real -index 0 $keyed]
    set half   [expr {[llength $sorted] / 2}]
    set low    {}
    set high   {}
    foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
        lappend low [lindex $entry 1]
    }
    foreach entry [lrange $sorted $half end] {
        lappend high [lindex $entry 1]
    }
    return [concat [split_sinks $low $reach $least] [split_sinks $high $reach $least]]
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Gates and their sinks
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set core        [$block getCoreArea]
set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set reach       [expr {$diameter * $dbu}]
set cloned      0
set clones      0

foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }

    if {$gate_mode eq "centre"} {
        place_at $gate [sink_centre $sinks]
        continue
    }
    if {$gate_mode eq "root"} {
        place_at $gate $core_centre
        continue
    }

    set clusters [split_sinks $sinks $reach $least_sinks]
    if {[llength $clusters] < 2} {
        continue
    }

    # First cluster keeps the gate
    place_at $gate [sink_centre [lindex $clusters 0]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block [$gated getName]_clone_$index]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        foreach iterm $cluster {
            $iterm disconnect
            $iterm connect $output
        }
        place_at $clone [sink_centre $cluster]
        incr clones
    }
    incr cloned
    lassign [sink_box $sinks] x0 y0 x1 y1
    utl::info FLW 986 [format "Clock gate %s: %d sinks over %.0f x %.0f um in %d clusters." \
        [$gate getName] [llength $sinks] [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}] [llength $clusters]]
}

switch $gate_mode {
    centre  { utl::info FLW 987 "Clock gates moved to the centre of their sinks: [llength $gates]" }
    root    { utl::info FLW 987 "Clock gates moved to the centre of the core: [llength $gates]" }
    default {
        utl::info FLW 987 [format "Clock gates cloned: %d of %d, %d copies added (diameter %.0f um)." \
            $cloned [llength $gates] $clones $diameter]
    }
}

# ------------------------------------------------------------------------------
# Legalise
# ------------------------------------------------------------------------------

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
