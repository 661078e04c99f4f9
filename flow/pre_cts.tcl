# ------------------------------------------------------------------------------
# pre_cts.tcl    clock wire RC and SRAM clock pins before the tree
# ------------------------------------------------------------------------------

# The tree is routed on M5 and M6, so its wires are estimated with M5's
# resistance, not the platform's default of 51 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins leave the net here and are
# hung on the register tree by post_cts.tcl.
set ::tls_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 941 "SRAM [$inst getName] has no clock net."
    }
    lappend ::tls_sram_clocks [list [$inst getName] [$net getName]]
    $iterm disconnect
}
utl::info FLW 942 "[llength $::tls_sram_clocks] SRAM clock pins held out of the tree."

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# A trial, off by default (flow/clock_gates.tcl).
if {[info exists ::env(CLOCK_GATE_CLONES)] && $::env(CLOCK_GATE_CLONES) ni {"" 0}} {
    source $::env(TLS_FLOW_DIR)/clock_gates.tcl
}
