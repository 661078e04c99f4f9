# ------------------------------------------------------------------------------
# open_clock_gates.tcl    clock gates of the shift mode, timed as open
# ------------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, as it is
# in the shift mode, so every register behind a gate would go untimed. Such a
# gate passes the clock over its CLK to GCLK arc whatever its enable, so SE is
# set to 0 in this session alone, which times those registers over the same
# clock path. Sourced after the mode's SDC by the views, the views check and
# the clock report, never by the flow or by sign-off.
set open_gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name=~ICG*"] -filter "name==SE"]
if {[llength $open_gate_pins] == 0} {
    puts "FAIL open_clock_gates: no clock gate SE pin found"
    exit 1
}
suppress_message STA 1521
set_case_analysis 0 $open_gate_pins
puts "open_clock_gates: SE held at 0 on [llength $open_gate_pins] clock gates"
