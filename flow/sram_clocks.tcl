# ------------------------------------------------------------------------------
# sram_clocks.tcl    SRAM clock pins hung on the ungated register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from a net of
# the ungated register tree, so the SRAM is clocked with the registers.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# True when a net is fed from the clk port through buffers alone
proc ungated_from_clk {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "clk"}]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Ungated nets of the register tree and their arrival
# ------------------------------------------------------------------------------

# Every net of the tree that clk reaches through buffers alone can feed an
# SRAM's buffer, if its driver stands within 60 um of the SRAM's clock pin.
# The SRAM clock is aimed 40 ps ahead of the mean arrival at the registers:
# the SRAM inputs need 50 ps of hold, and their setup has room to pay for it.
# The net chosen is the latest one that does not overshoot, counting the wire
# at 0.5 ps/um and 24 ps for each buffer, and BUFx4 stages make up the rest.
set wire_ps_per_um 0.5
set buffer_ps      24.0
set lead_ps        40.0
set reach_um       60.0

set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![ungated_from_clk $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lassign [$driver getLocation] x y
            set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
            lappend candidates [list $net $x $y $arrival]
        }
    }
}
if {[llength $candidates] == 0} {
    utl::error FLW 943 "No ungated net of the clk tree found."
}

set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
}
set mean   [expr {$total / $count}]
set target [expr {$mean - $lead_ps}]
utl::info FLW 945 [format "Mean clk arrival at %d register clock pins: %.1f ps." $count $mean]

# ------------------------------------------------------------------------------
# One buffer per SRAM
# ------------------------------------------------------------------------------

set index 0
foreach entry $::tls_sram_clocks {
    lassign $entry name old_net
    set sram  [$block findInst $name]
    set iterm [$sram findITerm clk]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best      ""
    set best_time 0.0
    set nearest   ""
    foreach candidate $candidates {
        lassign $candidate net x y arrival
        set dist     [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        set estimate [expr {$arrival + $wire_ps_per_um * $dist + $buffer_ps}]
        if {$estimate > $target + $buffer_ps / 2} {
            continue
        }
        if {$nearest eq "" || $dist < $nearest_dist} {
            set nearest      $net
            set nearest_dist $dist
            set nearest_time $estimate
        }
        if {$dist <= $reach_um && ($best eq "" || $estimate > $best_time)} {
            set best      $net
            set best_time $estimate
            set best_dist $dist
        }
    }

    # With no early enough net in reach, the nearest early one
    if {$best eq ""} {
        set best      $nearest
        set best_time $nearest_time
        set best_dist $nearest_dist
    }
    if {$best eq ""} {
        utl::error FLW 946 "No net of the clk tree is early enough for $name."
    }
    set stages [expr {max(0, int(round(($target - $best_time) / $buffer_ps)))}]

    # Delay stages, then the SRAM's own buffer
    set box [$sram getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + 2500}]
    } else {
        set x [expr {[$box xMin] - 2500 - [$buffer getWidth]}]
    }
    set feed $best
    for {set stage 0} {$stage < $stages} {incr stage} {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] sram_clock_delay_${index}_$stage]
        set next  [odb::dbNet_create $block sram_clock_delay_${index}_${stage}_net]
        $next setSigType CLOCK
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $next
        $delay setLocation $x [expr {int($pin_y)}]
        $delay setPlacementStatus PLACED
        set feed $next
    }

    set inst [odb::dbInst_create $block $buffer sram_clock_buffer_$index]
    set net  [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $iterm connect $net

    $inst setLocation $x [expr {int($pin_y)}]
    $inst setPlacementStatus PLACED
    utl::info FLW 944 [format "%s clocked from %s at %.0f um through %d delay stages, estimated %.1f ps." \
        $name [$best getName] $best_dist $stages [expr {$best_time + $stages * $buffer_ps}]]
    incr index
}
