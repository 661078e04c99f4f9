# ------------------------------------------------------------------------------
# check_footprints_test.tcl    the route ECO's footprint check on good and bad input
# ------------------------------------------------------------------------------

# Loads the procedures of flow/route_eco.tcl (and nothing else of it) and a
# routed database (env ECO_TEST_DB), then
#   1. swaps one LVT buffer to its SLVT twin: the check must pass, and
#   2. swaps one buffer to a larger drive, another outline: the check must fail.
# Prints PASS only if both hold. Usage:
#   ECO_TEST_DB=<odb> openroad -no_init -exit tests/eco/check_footprints_test.tcl

set script [file join [file dirname [info script]] .. .. flow route_eco.tcl]
set input  [open $script r]
set text   [read $input]
close $input

# Evaluate only the namespace and procedure definitions of the script.
set command ""
foreach line [split $text "\n"] {
    append command $line "\n"
    if {![info complete $command]} { continue }
    if {[regexp {^\s*(proc|namespace eval)\s} $command]} {
        eval $command
    }
    set command ""
}
if {[info procs tls_eco::check_footprints] eq ""} {
    puts "FAIL: tls_eco::check_footprints not found in $script"
    exit 1
}
if {![info exists ::env(ECO_TEST_DB)] || ![file exists $::env(ECO_TEST_DB)]} {
    puts "FAIL: no database in ECO_TEST_DB"
    exit 1
}
read_db $::env(ECO_TEST_DB)
set tls_eco::block  [ord::get_db_block]
set tls_eco::report [file join [pwd] check_footprints_test.rpt]
set db [ord::get_db]

proc first_inst {pattern} {
    foreach inst [$tls_eco::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { return $inst }
    }
    return NULL
}

set before [lindex [tls_eco::snapshot] 0]
set status 0

# 1. A flavour swap passes.
set inst [first_inst BUFx2_ASAP7_75t_L]
$inst swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
if {[catch {tls_eco::check_footprints $before} message]} {
    puts "FAIL: the check refused a flavour swap: $message"
    set status 1
} else {
    puts "ok: flavour swap of [$inst getName] accepted"
}

# 2. A change of outline fails.
set inst [first_inst BUFx2_ASAP7_75t_L]
$inst swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
if {[catch {tls_eco::check_footprints $before} message]} {
    puts "ok: outline change of [$inst getName] refused: $message"
} else {
    puts "FAIL: the check passed a change from BUFx2 to BUFx4"
    set status 1
}

if {$status == 0} { puts "PASS" }
exit $status
