# ------------------------------------------------------------------------------
# scratch_route_test.tcl    the route ECO's scratch route on a small routed block
# ------------------------------------------------------------------------------

# Reads a detailed-routed database (env ECO_TEST_DB), puts a BUFx2 in front of
# one sink of each of four nets of four or more pins, places the new cells with
# every other cell locked, removes the four nets' wires and routes them through
# tls_eco::scratch_route (flow/route_eco_scratch.tcl). Writes eco_out.odb in
# RESULTS_DIR and exits 1 unless the scratch route returned and the design is
# routed. scripts/route_eco_check.py then compares the wires (make
# eco-scratch-test). The flow's environment (LEF files, routing layers,
# FASTROUTE_TCL, NUM_CORES, RESULTS_DIR, REPORTS_DIR) must be set.

namespace eval tls_eco {}
proc tls_eco::note {text} {
    puts "ECO: $text"
}
source [file join [file dirname [file normalize [info script]]] .. .. flow route_eco_scratch.tcl]

read_db $::env(ECO_TEST_DB)
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set changed {}
set nets {}
foreach net [$block getNets] {
    if {[llength $changed] == 4} { break }
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 4} { continue }
    set sink ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set sink $iterm }
    }
    if {$sink eq ""} { continue }
    set index [expr {[llength $changed] + 1}]
    set inst [odb::dbInst_create $block $buffer eco_test_buf_$index]
    lassign [$sink getAvgXY] ok x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new [odb::dbNet_create $block eco_test_net_$index]
    $sink disconnect
    $sink connect $new
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER  { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
    odb::dbWire_destroy [$net getWire]
    lappend changed eco_test_buf_$index
    lappend nets [$net getName] eco_test_net_$index
}
if {[llength $changed] != 4} {
    puts "FAIL: four nets of four or more pins not found"
    exit 1
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set routed [tls_eco::scratch_route $changed $nets]
if {$routed < [llength $nets]} {
    puts "FAIL: the scratch route returned $routed"
    exit 1
}
if {![design_is_routed]} {
    puts "FAIL: unrouted nets after the copy"
    exit 1
}
write_db $::env(RESULTS_DIR)/eco_out.odb
puts "scratch route: $routed nets routed and copied"
