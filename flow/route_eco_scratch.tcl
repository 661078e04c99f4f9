# ------------------------------------------------------------------------------
# route_eco_scratch.tcl    route only what a route ECO changed, and splice it in
# ------------------------------------------------------------------------------

# Sourced by flow/route_eco.tcl. tls_eco::scratch_route writes the patched
# design as DEF and runs flow/route_eco_scratch.py in a session of its own, in
# which every net that keeps its wires is held as special wiring and only the
# changed nets and the nets whose wires cross a changed cell are routed. The
# wires of those nets are then copied into this session's database, path by
# path. It returns the number of nets copied, or -1 when the scratch session
# failed, in which case this database is left as it was.

namespace eval tls_eco {
    # Wires on these layers that cross a changed cell (its outline grown by
    # scratch_halo um) are taken up and routed again with the changed nets:
    # held wires over a new cell's pins would leave them without access.
    variable scratch_layers {M1 M2 M3}
    variable scratch_halo   0.1
    variable scratch_dir    [file dirname [file normalize [info script]]]
}

# Copy the wire of src_net (another database) to dst_net of this block,
# mapping layers, vias, rules and pins by name.
proc tls_eco::copy_wire {src_net dst_net} {
    set block [$dst_net getBlock]
    set tech  [[ord::get_db] getTech]
    set src_wire [$src_net getWire]
    if {$src_wire eq "NULL"} {
        utl::error FLW 985 "Scratch route: net [$src_net getName] has no wire to copy."
    }
    set old [$dst_net getWire]
    if {$old ne "NULL"} {
        odb::dbWire_destroy $old
    }
    set wire [odb::dbWire_create $dst_net]
    set dec [odb::dbWireDecoder]
    set enc [odb::dbWireEncoder]
    $dec begin $src_wire
    $enc begin $wire
    set jids [dict create]
    # A rectangle is stored as four offsets from the path's last point. The
    # decoder gives them only through references, which Tcl cannot pass, and
    # the wire's shape at that index is empty, so they are read from the
    # wire's data at the rectangle's index.
    # A path opens on the next opcode, which may name its rule.
    set pending {}
    set shapes 0
    while {1} {
        set op [$dec next]
        if {$op == $::odb::dbWireDecoder_RULE} {
            set rule [$dec getRule]
            set ndr  [$block findNonDefaultRule [[$rule getNonDefaultRule] getName]]
            if {$ndr eq "NULL"} {
                utl::error FLW 986 "Scratch route: rule [[$rule getNonDefaultRule] getName] is not in this block."
            }
            set dst_rule [$ndr getLayerRule [$tech findLayer [[$rule getLayer] getName]]]
            lappend pending $dst_rule
            $enc {*}$pending
            set pending {}
            continue
        }
        if {[llength $pending]} {
            $enc {*}$pending
            set pending {}
        }
        switch -- $op {
            0 {
                set pending [list newPath [$tech findLayer [[$dec getLayer] getName]] [$dec getWireType]]
            }
            1 {
                set pending [list newPath [dict get $jids [$dec getJunctionValue]] [$dec getWireType]]
            }
            2 {
                set pending [list newPathShort [dict get $jids [$dec getJunctionValue]] \
                                 [$tech findLayer [[$dec getLayer] getName]] [$dec getWireType]]
            }
            4 {
                dict set jids [$dec getJunctionId] [$enc addPoint {*}[$dec getPoint]]
                incr shapes
            }
            5 {
                dict set jids [$dec getJunctionId] [$enc addPoint {*}[$dec getPoint_ext]]
                incr shapes
            }
            6 {
                set via [$block findVia [[$dec getVia] getName]]
                if {$via eq "NULL"} {
                    utl::error FLW 987 "Scratch route: via [[$dec getVia] getName] is not in this block."
                }
                dict set jids [$dec getJunctionId] [$enc addVia $via]
                incr shapes
            }
            7 {
                dict set jids [$dec getJunctionId] [$enc addTechVia [$tech findVia [[$dec getTechVia] getName]]]
                incr shapes
            }
            8 {
                set index [$dec getJunctionId]
                $enc addRect [$src_wire getData $index] [$src_wire getData [expr {$index + 1}]] \
                    [$src_wire getData [expr {$index + 2}]] [$src_wire getData [expr {$index + 3}]]
                incr shapes
            }
            9 {
                set iterm [$dec getITerm]
                set inst [$block findInst [[$iterm getInst] getName]]
                $enc addITerm [$inst findITerm [[$iterm getMTerm] getName]]
            }
            10 {
                $enc addBTerm [$block findBTerm [[$dec getBTerm] getName]]
            }
            12 {
                break
            }
            default {
                utl::error FLW 988 "Scratch route: net [$src_net getName] has wire opcode $op, which is not copied."
            }
        }
    }
    $enc end
    return $shapes
}

# Route the nets in reroute (whose wires are already removed) with the cells
# in changed placed, holding every other wire.
proc tls_eco::scratch_route {changed reroute} {
    variable scratch_layers
    variable scratch_halo
    set base $::env(RESULTS_DIR)/5_3_route_eco_scratch
    set file [open $base.cells w]
    puts $file [join $changed \n]
    close $file
    set file [open $base.nets w]
    puts $file [join $reroute \n]
    close $file
    file delete -force $base.odb $base.routed
    write_def $base.def
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    variable scratch_dir
    set script $scratch_dir/route_eco_scratch.py
    set start [clock seconds]
    set status [catch {
        exec env TLS_SCRATCH_DEF=$base.def TLS_SCRATCH_NETS=$base.nets TLS_SCRATCH_CELLS=$base.cells \
            TLS_SCRATCH_LAYERS=$scratch_layers TLS_SCRATCH_HALO=$scratch_halo \
            TLS_SCRATCH_ROUTED=$base.routed TLS_SCRATCH_ODB=$base.odb \
            TLS_SCRATCH_DRC=$::env(REPORTS_DIR)/5_3_route_eco_scratch_drc.rpt \
            $openroad -python -exit $script > $base.log 2>@1
    } message]
    set seconds [expr {[clock seconds] - $start}]
    if {$status || ![file exists $base.odb] || ![file exists $base.routed]} {
        note "ECO scratch route failed after $seconds s (see [file tail $base.log]): $message"
        return -1
    }
    set file [open $base.routed]
    set routed [split [string trim [read $file]] \n]
    close $file
    note "ECO scratch route: [llength $routed] nets routed in $seconds s"

    set scratch [odb::dbDatabase_create]
    odb::read_db $scratch $base.odb
    set scratch_block [[$scratch getChip] getBlock]
    set block [ord::get_db_block]
    set shapes 0
    foreach name $routed {
        set src [$scratch_block findNet $name]
        set dst [$block findNet $name]
        if {$src eq "NULL" || $dst eq "NULL"} {
            utl::error FLW 989 "Scratch route: net $name is missing from one of the databases."
        }
        incr shapes [copy_wire $src $dst]
    }
    odb::dbDatabase_destroy $scratch
    note "ECO scratch route: wires of [llength $routed] nets copied ($shapes points, vias and rectangles)"
    return [llength $routed]
}
