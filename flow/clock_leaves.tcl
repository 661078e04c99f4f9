# ------------------------------------------------------------------------------
# clock_leaves.tcl    gated roots beside their gates, far sinks split off
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Gated tree roots
# ------------------------------------------------------------------------------

# The tree builder puts a gated tree's root buffer at the centre of its sinks.
# In run R9 one root stood 58 um from its ICGx1, whose slow edge at SS was
# balanced against delay buffers that are much faster at FF, and the branch
# missed hold by 8 ps at FF. Each root moves beside its gate, so the weak gate
# drives one short wire and the buffer drives the distance.
set root_gap 10.0
set moved    0

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {(abs($root_x - $gate_x) + abs($root_y - $gate_y)) / double($dbu)}]
    if {$distance <= $root_gap} {
        continue
    }
    $root setLocation $gate_x $gate_y
    incr moved
    utl::info FLW 971 [format "Root %s moved %.1f um to its gate %s." [$root getName] $distance [$inst getName]]
}
utl::info FLW 972 "Gated roots moved beside their gates: $moved"

# ------------------------------------------------------------------------------
# Leaf buffers
# ------------------------------------------------------------------------------

# The tree builder leaves a gated tree's last buffers at the taps of its
# H-tree, which in run R11 stood up to 75 um from the centre of their sinks.
# One leaf of 16 flops 36 to 52 um from its BUFx24 gave 15 clock pins a slew
# of up to 70 ps at TT against 60. Each leaf buffer whose sinks are all flop
# clock pins moves to their centre, and the stronger buffer above it drives
# the distance.
set leaf_gap   15.0
set leaf_moved 0

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks {}
    set leaf  1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set leaf 0
        }
        lappend sinks $iterm
    }
    if {!$leaf || [llength $sinks] < 2} {
        continue
    }
    set centre_x 0.0
    set centre_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
    }
    set centre_x [expr {round($centre_x / [llength $sinks])}]
    set centre_y [expr {round($centre_y / [llength $sinks])}]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
    if {$distance <= $leaf_gap} {
        continue
    }
    [$driver getInst] setLocation $centre_x $centre_y
    incr leaf_moved
    utl::info FLW 977 [format "Leaf buffer %s moved %.1f um to the centre of its %d sinks." \
        [[$driver getInst] getName] $distance [llength $sinks]]
}
utl::info FLW 978 "Leaf buffers moved to their sinks: $leaf_moved"

# ------------------------------------------------------------------------------
# Far sinks
# ------------------------------------------------------------------------------

# In run R9 one sink lay 147 um from its leaf buffer, and its clock pin's slew
# at TT was 107 ps against 60. The next farthest, at 105 um, met the limit.
# The sinks beyond two thirds of the reach move to a new buffer halfway
# between the leaf's driver and their centre. In run R20 a leaf of six flops
# whose buffer had moved to their centre still reached one outlying flop
# 96.7 um away, at 73.9 ps at TT, while leaves of eight flops at up to 82 um
# met the limit. A variant of the flow may give leaves, whose sinks are all
# flop clock pins, a shorter reach in TLS_LEAF_REACH (um); without it every
# net has the same reach.
set clock_reach  100.0
set leaf_reach   $clock_reach
if {[info exists ::env(TLS_LEAF_REACH)] && $::env(TLS_LEAF_REACH) ne ""} {
    set leaf_reach $::env(TLS_LEAF_REACH)
}
set clock_buffer BUFx12_ASAP7_75t_L
set split        0
utl::info FLW 979 [format "Far-sink reach %.1f um, %.1f um on leaves." $clock_reach $leaf_reach]

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        continue
    }
    set sinks {}
    set leaf  1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
            if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
    }
    if {[llength $sinks] < 2} {
        continue
    }
    set reach [expr {($leaf ? $leaf_reach : $clock_reach) * $dbu}]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far      {}
    set farthest 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > 2.0 * $reach / 3.0} {
            lappend far $iterm
        }
    }
    if {$farthest <= $reach || [llength $far] == [llength $sinks]} {
        continue
    }

    set centre_x 0.0
    set centre_y 0.0
    set pins     {}
    foreach iterm $far {
        lassign [$iterm getAvgXY] ok x y
        set centre_x [expr {$centre_x + $x}]
        set centre_y [expr {$centre_y + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set buffer_x [expr {($driver_x + $centre_x / [llength $far]) / 2.0 / $dbu}]
    set buffer_y [expr {($driver_y + $centre_y / [llength $far]) / 2.0 / $dbu}]
    incr split
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$net getName]] \
        -load_pins $pins -location [list $buffer_x $buffer_y] \
        -buffer_name clock_split_$split -net_name clock_split_net_$split
    utl::info FLW 973 [format "Leaf %s: farthest sink %.1f um away, %d of %d sinks on clock_split_%d." \
        [$net getName] [expr {$farthest / $dbu}] [llength $far] [llength $sinks] $split]
}
utl::info FLW 974 "Far clock leaves split: $split"
