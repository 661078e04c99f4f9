# ------------------------------------------------------------------------------
# clock_balance.tcl    delay early clock-gate branches to the latest one
# ------------------------------------------------------------------------------

# The tree builder balances gated against free branches coarsely, which left
# about 110 ps between the branches' mean arrivals. Each early branch gets
# buffers ahead of its clock gate (or ahead of the free register tree's root),
# so that every branch's mean arrival comes near the latest branch's.
set block [ord::get_db_block]

# Clock gate or free-tree root above a clock pin, through buffers
proc branch_of {iterm} {
    set net [$iterm getNet]
    set last_input ""
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [list root $last_input]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list gate [$inst findITerm CLK]]
        }
        set last_input [$inst findITerm A]
        set net [$last_input getNet]
    }
    return ""
}

proc branch_means {} {
    set sums [dict create]
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set branch [branch_of $iterm]
        if {$branch eq ""} {
            continue
        }
        set key [[lindex $branch 1] getName]
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $sums $key]} {
            lassign [dict get $sums $key] iterm_of total count
            dict set sums $key [list $iterm_of [expr {$total + $arrival}] [expr {$count + 1}]]
        } else {
            dict set sums $key [list [lindex $branch 1] $arrival 1]
        }
    }
    return $sums
}

# Buffers ahead of a branch's clock gate or root
proc delay_branch {iterm count tag} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set net    [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set name   clock_balance_${tag}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Two passes: measure, delay the early branches, measure again
# ------------------------------------------------------------------------------

# A BUFx4 ahead of a clock gate adds about 24 ps at the slow corner (measured
# on this tree). The target is the latest branch's mean at the first pass and
# stays fixed, so the second pass only tops up branches that are still early.
set step_ps 24.0
set added   0
set target  ""

for {set pass 0} {$pass < 2} {incr pass} {
    set means [dict create]
    set latest 0.0
    set lowest ""
    dict for {key value} [branch_means] {
        lassign $value iterm total count
        set mean [expr {$total / $count}]
        dict set means $key [list $iterm $mean]
        set latest [expr {max($latest, $mean)}]
        set lowest [expr {$lowest eq "" ? $mean : min($lowest, $mean)}]
    }
    if {$target eq ""} {
        set target $latest
    }
    dict for {key value} $means {
        lassign $value iterm mean
        set buffers [expr {int(round(($target - $mean) / $step_ps))}]
        if {$buffers > 0} {
            delay_branch $iterm $buffers ${pass}_$added
            incr added $buffers
        }
    }
    utl::info FLW 951 [format "Clock balance pass %d: branch means %.1f to %.1f ps, target %.1f, %d buffers in all." \
        $pass $lowest $latest $target $added]
    estimate_parasitics -placement
}
