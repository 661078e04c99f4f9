# ------------------------------------------------------------------------------
# views_flat.tcl    port slacks of the flat final design, one corner
# ------------------------------------------------------------------------------

# Environment: CHECK_CORNER (SS or FF), CHECK_MODE (func or shift), CHECK_ODB,
# CHECK_SDC, CHECK_SPEF, CHECK_PINS (reference pins, one a line) and CHECK_OUT.
foreach name {CHECK_CORNER CHECK_MODE CHECK_ODB CHECK_SDC CHECK_SPEF CHECK_PINS CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL views_flat: $name is not set"
        exit 1
    }
}

set corner  $::env(CHECK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

suppress_message STA 1212
suppress_message ORD 2056

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_MODE) eq "shift"} {
    source [file join [file dirname [info script]] open_clock_gates.tcl]
}

# The parasitics are read after the constraints, so that the port loads are in
# the reduced nets.
read_spef $::env(CHECK_SPEF)

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Port slacks and reference pin arrivals
# ------------------------------------------------------------------------------

proc number {value} {
    if {[string is double -strict $value] && abs($value) < 1e20} { return [format %.4f $value] }
    return INF
}

# A port held by case analysis starts no path, although the timer still gives
# it a slack from its arrival alone.
proc slacks {port} {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} { return {CONST CONST} }
    return [list [number [get_property $port slack_max]] [number [get_property $port slack_min]]]
}

set out [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
    set direction [get_property $port direction]
    puts $out [join [list port [get_full_name $port] $direction {*}[slacks $port]] \t]
}

set pins [open $::env(CHECK_PINS)]
foreach name [split [string trim [read $pins]] \n] {
    set pin [get_pins $name]
    puts $out [join [list reference $name \
        [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]]] \t]
}
close $pins
puts $out end
close $out
