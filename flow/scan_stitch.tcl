# ------------------------------------------------------------------------------
# scan_stitch.tcl    scan chains ordered by location, one group per domain
# ------------------------------------------------------------------------------

# Chains 0 to 7 hold the clk flops in eight strips from west to east, chain 8
# the apb_pclk flops. A chain runs north along the west half of its strip and
# back south along the east half, so both ends lie near the south pins.
# QN drives the next SI, so every link inverts. The chain file records the
# parity of each flop for the shift simulation.

set block [ord::get_db_block]

set chain_file  $::env(SCAN_CHAINS_FILE)
set scan_en_net [[$block findBTerm scan_en] getNet]
set domains    {{clk 0 8} {apb_pclk 8 1}}

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through clock gates, buffers and inverters to
# its port.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$source'."
    }
    dict lappend flops $source $inst
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $inst $x $y]
}

# Splits a list of {inst x y} into count strips by x, each in a U from south to
# north and back.
proc order_chains {entries count} {
    set entries [lsort -integer -index 1 $entries]
    set total   [llength $entries]
    set chains  {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $entries $first $last]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order {}
        foreach entry [concat $up $down] {
            lappend order [lindex $entry 0]
        }
        lappend chains $order
    }
    return $chains
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_bterm {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 932 "Port $name is missing."
    }
    return $bterm
}

# Every switching port gets a buffer of its own, as the other ports got from
# buffer_ports before the chains existed.
proc port_buffer {block bterm name input output} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
}

proc attach_scan_in {block bterm index iterm} {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $port_net
    }
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    port_buffer $block $bterm scan_in_${index}_port_buffer $port_net $net
    $iterm disconnect
    $iterm connect $net
}

# The scan output was tied low in the RTL. Its tie goes once it drives nothing.
# An AND with scan_en holds the output low in function, because the last flop
# of a chain is often an unreset datapath flop that would show X after reset.
proc attach_scan_out {block bterm index net scan_en_net} {
    set old [$bterm getNet]
    set port_net [odb::dbNet_create $block scan_out_${index}_buffered]
    set gated    [odb::dbNet_create $block scan_out_${index}_gated]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] scan_out_${index}_gate]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $gated
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 2160}]
    $gate setPlacementStatus PLACED
    $bterm disconnect
    $bterm connect $port_net
    port_buffer $block $bterm scan_out_${index}_port_buffer $gated $port_net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set sinks   0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$sinks == 0} {
        foreach driver $drivers {
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $old
    }
}

set out [open $chain_file w]
puts $out "# generated by flow/scan_stitch.tcl"
puts $out "# chain index clock length parity: shift parity from scan_in to scan_out"
puts $out "# then one line per flop: position, parity of its stored value, instance"

foreach domain $domains {
    lassign $domain clock first_chain count
    set entries {}
    foreach inst [dict get $flops $clock] {
        lappend entries [location $inst]
    }
    if {[llength $entries] < $count} {
        utl::error FLW 933 "Only [llength $entries] scan flops on $clock for $count chains."
    }

    set chain $first_chain
    foreach order [order_chains $entries $count] {
        set scan_in  [port_bterm $block "scan_in\[$chain\]"]
        set scan_out [port_bterm $block "scan_out\[$chain\]"]

        attach_scan_in $block $scan_in $chain [[lindex $order 0] findITerm SI]
        for {set position 1} {$position < [llength $order]} {incr position} {
            set previous [lindex $order [expr {$position - 1}]]
            set si [[lindex $order $position] findITerm SI]
            $si disconnect
            $si connect [output_net $block $previous]
        }
        attach_scan_out $block $scan_out $chain [output_net $block [lindex $order end]] $scan_en_net

        set length [llength $order]
        puts $out "chain $chain $clock $length [expr {$length % 2}]"
        for {set position 0} {$position < $length} {incr position} {
            puts $out "  $position [expr {$position % 2}] [[lindex $order $position] getName]"
        }
        utl::info FLW 934 "Scan chain $chain on $clock: $length flops."
        incr chain
    }
}
close $out
