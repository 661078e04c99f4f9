# ------------------------------------------------------------------------------
# scan_insert.tcl    swap flops for SDFH scan flops, synchronizers excluded
# ------------------------------------------------------------------------------

# The flow's own scan_replace crashes on ASAP7, so the swap is done in odb.
# SDFH has D, SI, SE, CLK and QN, and swapMaster refuses a master with more
# pins, so each flop is rebuilt under its own name with D, CLK and QN carried
# over. SE goes to scan_en now. SI is tied to the flop's own QN until the
# chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    utl::error FLW 921 "Port scan_en has no net."
}

# sync_2ff names its flops stage1 and sync_out, reset_sync stage1_n to stage3_n.
proc is_synchronizer {name} {
    return [regexp {\.(stage1|sync_out|stage1_n|stage2_n|stage3_n)(\$|$)} $name]
}

proc connect_by_name {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 922 "[$inst getName] has no pin $pin."
    }
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped      0
set synchronizer 0
set others       {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[is_synchronizer [$inst getName]]} {
        incr synchronizer
        continue
    }
    if {[string match ICG* $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
        lappend others "[$inst getName] ($master)"
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        utl::error FLW 923 "No SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]."
    }

    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            connect_by_name $inst $pin $net
        }
    }
    connect_by_name $inst SE $scan_en_net
    if {[dict get $nets QN] ne "NULL"} {
        connect_by_name $inst SI [dict get $nets QN]
    } else {
        connect_by_name $inst SI $scan_en_net
    }
    incr swapped
}

utl::info FLW 925 "Scan: $swapped flops swapped to SDFH, $synchronizer synchronizer flops kept."
if {[llength $others]} {
    utl::error FLW 926 "Flops with no scan twin: [join [lrange $others 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The exceptions named the old flops and lost them with the swap, so the
# constraints are read afresh for the floorplan's SDC.
sta::clear_sta
read_sdc $::env(TLS_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
