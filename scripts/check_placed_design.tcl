# ------------------------------------------------------------------------------
# check_placed_design.tcl    placed database against floorplan and scan targets
# ------------------------------------------------------------------------------

# Run from the project root with openroad -exit. CHECK_RESULTS, CHECK_LOGS,
# CHECK_ODB and CHECK_CHAINS point the check at another run, database or chain
# file, and CHECK_REPORTS sends its reports to another folder. CHECK_KEY names
# the design's rows in signoff/pending (KEY.ITEM), under which a failing item
# is reported as open.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set results    [setting CHECK_RESULTS build/flow/results/asap7/tls_record_engine/base]
set logs       [setting CHECK_LOGS build/flow/logs/asap7/tls_record_engine/base]
set placed_odb [setting CHECK_ODB $results/3_place.odb]
set synth_odb  $results/1_synth.odb
set config     flow/config.mk
set func_sdc   constraints/tls_record_engine.func.sdc
set reports    [setting CHECK_REPORTS $results]
set path_file  $reports/[file rootname [file tail $placed_odb]]_worst_paths.rpt

# The clock tree step reorders the chains into a file of its own, so every
# database from 4_cts on goes with that file and the placed one with the
# placement's.
if {[regexp {^[4-6]_} [file tail $placed_odb]]} {
    set chain_file [setting CHECK_CHAINS $results/scan_chains_cts.txt]
} else {
    set chain_file [setting CHECK_CHAINS $results/scan_chains.txt]
}

set platform   $::env(FLOW_HOME)/platforms/asap7

set utilization_target    0.52
set utilization_tolerance 0.01
set aspect_target         1.5
set aspect_tolerance      0.01
set macro_halo            2.0
set channel_width         18.0
set m4_pitch              0.048
set slack_target          -50.0

set failures 0
set opens    0

# Listed misses. A row whose item passes is stale and fails the check, as in
# the sign-off command's own list.
set pending_key [setting CHECK_KEY tls_record_engine.check_placed_design]
array set listed {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason] && [string first "$pending_key." $key] == 0} {
            set listed([string range $key [string length "$pending_key."] end]) $reason
        }
    }
    close $handle
}
array set reported {}

proc report {item passed detail} {
    set ::reported($item) $passed
    if {$passed} {
        puts "PASS  $item: $detail"
    } elseif {[info exists ::listed($item)]} {
        puts "OPEN  $item: $detail (signoff/pending: $::listed($item))"
        incr ::opens
    } else {
        puts "FAIL  $item: $detail"
        incr ::failures
    }
}

# A check that stops with an error fails, with the error as its detail.
proc check {item body} {
    if {[catch {uplevel 1 $body} message]} {
        report $item 0 "could not run: $message"
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach file [list $placed_odb $synth_odb $chain_file $config $func_sdc] {
    if {![file exists $file]} {
        report "inputs" 0 "$file is missing"
        puts "RESULT: FAIL ($failures)"
        exit 1
    }
}

define_corners slow fast
foreach vt {LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_*.lib*] {
        if {![string match *FAKE* $lib]} {
            read_liberty -corner slow $lib
        }
    }
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_*.lib*] {
        if {![string match *FAKE* $lib]} {
            read_liberty -corner fast $lib
        }
    }
}
read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
read_db $placed_odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macros $inst
    }
}

proc bank_of {inst} {
    if {[regexp {(?:^|\.)(u_[a-z_0-9]+)\.u_ram$} [$inst getName] -> bank]} {
        return $bank
    }
    return ""
}

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

check "utilization" {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $synth_odb
    set area 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
    set ratio [expr {$area / $core_area}]
    report "utilization" [expr {abs($ratio - $utilization_target) <= $utilization_tolerance}] \
        [format "synthesized %.0f um2 with SRAMs over a core of %.0f um2 is %.1f%%, target %.0f%% +- %.0f" \
             $area $core_area [expr {100 * $ratio}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

check "aspect" {
    set aspect [expr {($core_x2 - $core_x1) / ($core_y2 - $core_y1)}]
    report "aspect" [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
        [format "core %.2f x %.2f um is %.3f:1, target %.1f:1" \
             [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $aspect $aspect_target]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set plan {
    u_ctx_iv    R0 west
    u_ctx_state MY west
    u_key       R0 west
    u_ctx_hash  R0 east
    u_ctx_ekj0  MY east
    u_ctx_block R0 east
    u_hkey      MY east
}

check "macro count" {
    report "macro count" [expr {[llength $macros] == 7}] "[llength $macros] fakeram_256x128, 7 expected"
}

check "macro orientation" {
    set wrong {}
    foreach inst $macros {
        set bank [bank_of $inst]
        set index [lsearch -exact $plan $bank]
        if {$index < 0 || [$inst getOrient] ne [lindex $plan [expr {$index + 1}]]} {
            lappend wrong "$bank [$inst getOrient]"
        }
    }
    report "macro orientation" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "not as planned: [join $wrong {, }]" : "R0 and MY as planned, pins toward the channels"}]
}

check "macro row" {
    set wrong {}
    set order {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x1 [microns [$box xMin]]
        set y1 [microns [$box yMin]]
        set y2 [microns [$box yMax]]
        set gap [expr {$core_y2 - $y2}]
        if {$gap < -1e-6 || $gap >= $m4_pitch} {
            lappend wrong [format "%s top %.3f um below the core" [bank_of $inst] $gap]
        }
        if {abs($y1 / $m4_pitch - round($y1 / $m4_pitch)) > 1e-6} {
            lappend wrong [format "%s at y %.3f off the M4 tracks" [bank_of $inst] $y1]
        }
        set sites [expr {($x1 - $core_x1) / 0.054}]
        if {abs($sites - round($sites)) > 1e-6} {
            lappend wrong [format "%s at x %.3f off the sites" [bank_of $inst] $x1]
        }
        lappend order [list [bank_of $inst] $x1]
    }
    set names {}
    foreach entry [lsort -real -index 1 $order] {
        lappend names [lindex $entry 0]
    }
    set expected {}
    foreach {bank orientation group} $plan {
        lappend expected $bank
    }
    if {$names ne $expected} {
        lappend wrong "west to east $names, expected $expected"
    }
    report "macro row" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong {; }] : "north row flush with the core, on sites and M4 tracks, banks 3 4 5 west and 0 1 2 6 east"}]
}

check "macro halos" {
    set wrong {}
    foreach inst $macros {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend wrong "[bank_of $inst] has no halo"
            continue
        }
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {[microns $side] < $macro_halo - 1e-6} {
                lappend wrong [format "%s halo %.2f um" [bank_of $inst] [microns $side]]
                break
            }
        }
    }
    report "macro halos" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong {, }] : "every SRAM keeps $macro_halo um"}]
}

check "macro keep-out" {
    set boxes {}
    set halo [ord::microns_to_dbu $macro_halo]
    foreach inst $macros {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach keep $boxes {
            lassign $keep x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                incr inside
                break
            }
        }
    }
    report "macro keep-out" [expr {$inside == 0}] "$inside cells inside an SRAM or its halo"
}

check "macro channels" {
    set spans {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend spans [list [microns [$box xMin]] [microns [$box xMax]] [bank_of $inst]]
    }
    set spans [lsort -real -index 0 $spans]
    set wrong {}
    set gaps {}
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
        if {$gap < 0.054} {
            continue
        }
        lappend gaps [format %.1f $gap]
        if {$gap < $channel_width - 1e-6} {
            lappend wrong [format "%.1f um between %s and %s" $gap [lindex $spans [expr {$i - 1}] 2] [lindex $spans $i 2]]
        }
    }
    set edges [format "%.1f and %.1f" [expr {[lindex $spans 0 0] - $core_x1}] [expr {$core_x2 - [lindex $spans end 1]}]]
    report "macro channels" [expr {![llength $wrong] && [llength $gaps] == 3}] \
        [expr {[llength $wrong] ? [join $wrong {, }] : "pairs back to back, gaps $gaps um, core edges $edges um"}]
}

check "macro placement" {
    if {[catch {check_placement -verbose} message]} {
        report "macro placement" 0 "check_placement: $message"
    } else {
        report "macro placement" 1 "check_placement finds no overlap, off-grid or off-row cell"
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

check "pins" {
    set die_x1 [$die xMin]
    set die_y1 [$die yMin]
    set die_x2 [$die xMax]
    set die_y2 [$die yMax]
    set wrong {}
    set spans [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp {^(pay_|desc_)} $name]} {
            set edge west
            set layers {M4 M6}
        } elseif {[regexp {^seg_} $name]} {
            set edge east
            set layers {M4 M6}
        } elseif {[regexp {^(apb_|irq$|clk$|rst_n$|scan_|test_mode$)} $name]} {
            set edge south
            set layers {M5 M7}
        } else {
            lappend wrong "$name belongs to no interface"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name is not placed"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set on_edge [dict get [dict create \
                    west  [expr {[$box xMin] == $die_x1}] \
                    east  [expr {[$box xMax] == $die_x2}] \
                    south [expr {[$box yMin] == $die_y1}]] $edge]
                if {!$on_edge || [lsearch -exact $layers $layer] < 0} {
                    lappend wrong "$name on $layer away from the $edge edge"
                }
                set along [expr {$edge eq "south" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                dict lappend spans $edge $along
            }
        }
    }
    foreach edge {west east south} {
        set values [lsort -integer [dict get $spans $edge]]
        set middle [expr {([lindex $values 0] + [lindex $values end]) / 2.0}]
        if {$edge eq "south"} {
            set centre [expr {($die_x1 + $die_x2) / 2.0}]
            set length [expr {$die_x2 - $die_x1}]
        } else {
            set centre [expr {($die_y1 + $die_y2) / 2.0}]
            set length [expr {$die_y2 - $die_y1}]
        }
        if {abs($middle - $centre) > 0.02 * $length} {
            lappend wrong [format "%s pins centred %.1f um off the edge centre" $edge [microns [expr {$middle - $centre}]]]
        }
    }
    report "pins" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : "west pay_/desc_ and east seg_ on M4/M6, south APB, clocks, resets and test on M5/M7, each group centred"}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_synchronizer {name} {
    return [regexp {\.(stage1|sync_out|stage1_n|stage2_n|stage3_n)(\$|$)} $name]
}

# The driving pin of a net, looking back through buffers. Inverters are counted.
proc source_of {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "" $inverters]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverters]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $inverters]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^AND2} $master]
                  && [lrange [source_of [[$inst findITerm B] getNet]] 0 1] eq {port scan_en}} {
            # The gate that holds a scan output low in function
            set net [[$inst findITerm A] getNet]
        } else {
            return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inverters]
        }
    }
    return [list none "" $inverters]
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The source of the net at an output port, looking back through buffers.
proc port_source {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return [list none "" 0]
    }
    return [source_of [$bterm getNet]]
}

set chains {}
check "chain file" {
    set handle [open $chain_file]
    set chain ""
    set unparsed {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^chain (\d+) (\S+) (\d+) ([01])$} $line -> index clock length parity]} {
            set chain [dict create index $index clock $clock length $length parity $parity flops {} parities {}]
            lappend chains $chain
            continue
        }
        if {$chain ne "" && [regexp {^\s+(\d+) ([01]) (\S+)$} $line -> position parity name]} {
            set last [lindex $chains end]
            dict lappend last flops $name
            dict lappend last parities $parity
            lset chains end $last
            continue
        }
        lappend unparsed $line
    }
    close $handle
    report "chain file" [expr {![llength $unparsed] && [llength $chains]}] \
        [expr {[llength $unparsed] ? "unparsed: [lindex $unparsed 0]" : "[llength $chains] chains read from [file tail $chain_file]"}]
}

check "chain count" {
    set indices {}
    set wrong {}
    foreach chain $chains {
        lappend indices [dict get $chain index]
        set expected [expr {[dict get $chain index] == 8 ? "apb_pclk" : "clk"}]
        if {[dict get $chain clock] ne $expected} {
            lappend wrong "chain [dict get $chain index] on [dict get $chain clock]"
        }
        if {[llength [dict get $chain flops]] != [dict get $chain length]} {
            lappend wrong "chain [dict get $chain index] lists [llength [dict get $chain flops]] of [dict get $chain length] flops"
        }
    }
    if {[lsort -integer $indices] ne {0 1 2 3 4 5 6 7 8}} {
        lappend wrong "chains [lsort -integer $indices], expected 0 to 8"
    }
    report "chain count" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong {; }] : "chains 0 to 7 on clk, 8 on apb_pclk"}]
}

check "chain membership" {
    set seen [dict create]
    set wrong {}
    foreach chain $chains {
        foreach name [dict get $chain flops] {
            if {[dict exists $seen $name]} {
                lappend wrong "$name in chains [dict get $seen $name] and [dict get $chain index]"
            }
            dict set seen $name [dict get $chain index]
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan_flops
            if {![dict exists $seen [$inst getName]]} {
                lappend wrong "[$inst getName] in no chain"
            }
        } elseif {[string match DFF* $master] && ![is_synchronizer [$inst getName]]} {
            lappend wrong "[$inst getName] is a $master outside the chains"
        }
    }
    dict for {name index} $seen {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            lappend wrong "$name of chain $index is no scan flop"
        }
    }
    report "chain membership" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] problems, first: [join [lrange $wrong 0 4] {; }]" : "$scan_flops scan flops, each in exactly one chain, only synchronizers left out"}]
}

check "chain domains" {
    set wrong {}
    foreach chain $chains {
        foreach name [dict get $chain flops] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set clock [clock_of $inst]
            if {$clock ne [dict get $chain clock]} {
                lappend wrong "$name of chain [dict get $chain index] is clocked from '$clock'"
            }
        }
    }
    report "chain domains" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] flops, first: [join [lrange $wrong 0 2] {; }]" : "no chain mixes clk and apb_pclk"}]
}

check "chain links" {
    set wrong {}
    foreach chain $chains {
        set index [dict get $chain index]
        set flops [dict get $chain flops]
        set previous "port scan_in\[$index\]"
        set broken   0
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "$name missing"
                set broken 1
                break
            }
            lassign [source_of [[$inst findITerm SI] getNet]] kind source inverters
            if {"$kind $source" ne $previous || $inverters % 2} {
                lappend wrong "chain $index: SI of $name comes from $kind $source"
                set broken 1
                break
            }
            set previous "pin $name/QN"
        }
        if {$broken} {
            continue
        }
        lassign [port_source $block "scan_out\[$index\]"] kind source inverters
        if {"$kind $source" ne $previous || $inverters % 2} {
            lappend wrong "chain $index: scan_out\[$index\] comes from $kind $source"
        }
    }
    report "chain links" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "scan_in to SI, QN to SI and QN to scan_out in file order, no inverter added"}]
}

check "chain ends" {
    set wrong {}
    foreach chain $chains {
        foreach name [dict get $chain flops] {
            if {[is_synchronizer $name]} {
                lappend wrong "chain [dict get $chain index] holds synchronizer $name"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[is_synchronizer [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
            lappend wrong "synchronizer [$inst getName] has a scan input"
        }
    }
    report "chain ends" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "no chain starts, passes or ends on a synchronizer"}]
}

check "chain lengths" {
    set lengths {}
    foreach chain $chains {
        if {[dict get $chain clock] eq "clk"} {
            lappend lengths [dict get $chain length]
        }
    }
    set lengths [lsort -integer $lengths]
    report "chain lengths" [expr {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] <= 1}] \
        "clk chains of [lindex $lengths 0] to [lindex $lengths end] flops"
}

check "chain parity" {
    set wrong {}
    foreach chain $chains {
        set position 0
        foreach parity [dict get $chain parities] {
            if {$parity != $position % 2} {
                lappend wrong "chain [dict get $chain index] position $position"
                break
            }
            incr position
        }
        if {[dict get $chain parity] != [dict get $chain length] % 2} {
            lappend wrong "chain [dict get $chain index] end parity"
        }
    }
    report "chain parity" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong {; }] : "one inversion per link, as recorded"}]
}

# ------------------------------------------------------------------------------
# Layers and supply
# ------------------------------------------------------------------------------

check "routing layers" {
    set handle [open $config]
    set text [read $handle]
    close $handle
    set wrong {}
    if {![regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $text -> low] || $low ne "M1"} {
        lappend wrong "MIN_ROUTING_LAYER is not M1"
    }
    if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $text -> high] || $high ne "M7"} {
        lappend wrong "MAX_ROUTING_LAYER is not M7"
    }
    # Wire length per technology layer, by the layer's index; M8, M9 and Pad are
    # the top three.
    set tech   [[ord::get_db] getTech]
    set upper  {}
    foreach name {M8 M9 Pad} {
        lappend upper [[$tech findLayer $name] getNumber] $name
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set lengths [drt::route_layer_lengths $wire]
            foreach {number name} $upper {
                if {[lindex $lengths $number] > 0} {
                    lappend wrong "[$net getName] routes on $name"
                }
            }
        }
    }
    report "routing layers" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "signals M1 to M7, no signal wire above M7"}]
}

check "supply pins" {
    set wrong {}
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "M9"} {
                        lappend wrong "[$net getName] pin on $layer"
                    }
                }
            }
            lappend found [$net getName]
        }
    }
    if {[lsort -unique $found] ne {VDD VSS}} {
        lappend wrong "supply pins on [lsort -unique $found]"
    }
    report "supply pins" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [join [lrange [lsort -unique $wrong] 0 4] {; }] : "VDD and VSS pins on M9 only"}]
}

check "supply grid" {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set vdd [check_power_grid -net VDD]
    set vss [check_power_grid -net VSS]
    report "supply grid" [expr {$vdd && $vss}] "check_power_grid VDD $vdd, VSS $vss (1 is connected)"
}

# ------------------------------------------------------------------------------
# Flow logs
# ------------------------------------------------------------------------------

check "flow logs" {
    set stages {2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
                3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp}
    set wrong {}
    foreach stage $stages {
        set file $logs/$stage.log
        if {![file exists $file]} {
            lappend wrong "$stage.log missing"
            continue
        }
        set handle [open $file]
        set number 0
        while {[gets $handle line] >= 0} {
            incr number
            if {[regexp {There are (\d+) unconstrained endpoints} $line -> count] && $count > 0} {
                lappend wrong "$stage:$number $count unconstrained endpoints"
            }
            if {[regexp {STA-\d+.*(matched|not found)} $line]} {
                lappend wrong "$stage:$number [string trim $line]"
            }
            if {[regexp {(ERROR|WARNING) (MPL|DPL)-\d+} $line]} {
                lappend wrong "$stage:$number [string trim $line]"
            }
            if {[regexp {Placement violations (\d+)} $line -> count] && $count > 0} {
                lappend wrong "$stage:$number $count placement violations"
            }
            if {[regexp {(ERROR|WARNING) (PDN|PSM)-\d+} $line]} {
                lappend wrong "$stage:$number [string trim $line]"
            }
        }
        close $handle
    }
    report "flow logs" [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] findings, first: [join [lrange $wrong 0 4] {; }]" : "no unconstrained endpoint, unmatched constraint, macro, placement or supply message"}]
}

# ------------------------------------------------------------------------------
# Constraints and timing
# ------------------------------------------------------------------------------

check "constraints" {
    read_sdc $func_sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set report_file [file join [file dirname $path_file] check_setup.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $report_file
    set handle [open $report_file]
    set text [string trim [read $handle]]
    close $handle
    report "constraints" [expr {$text eq ""}] \
        [expr {$text eq "" ? "check_setup finds no unconstrained endpoint, unclocked register or loop" : "check_setup: [lindex [split $text \n] 0] (see $report_file)"}]
}

check "setup slack" {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    report_checks -path_delay max -group_path_count 20 -scenes slow -format full_clock_expanded > $path_file
    report "setup slack" [expr {$slack >= $slack_target}] \
        [format "func slow corner worst %.1f ps, target %.0f ps (paths in %s)" $slack $slack_target $path_file]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach item [array names listed] {
    if {![info exists reported($item)]} {
        report "pending" 0 "row $pending_key.$item names no item of this check"
    } elseif {$reported($item)} {
        report "pending" 0 "row $pending_key.$item is listed, but the item passes"
    }
}

if {$failures} {
    puts "RESULT: FAIL ($failures items)"
    exit 1
}
if {$opens} {
    puts "RESULT: OPEN ($opens items listed in signoff/pending)"
    exit 0
}
puts "RESULT: PASS"
