# ============================================================================
# meco_route.tcl   Route only the nets that the change touched
# ============================================================================
# Runs on the patched DEF in a session of its own. Every other signal net
# becomes a special net whose shapes are its routed wires, so the router
# treats them as fixed metal and leaves them as they are. The routed nets
# are then spliced back into the patched DEF by def_splice.py.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/$memory.lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set touched {}
set file [open $::env(TOUCHED_NETS)]
while {[gets $file name] >= 0} {
    if {$name ne ""} { dict set touched $name 1 }
}
close $file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
    if {$wire eq "NULL"} continue

    set swire [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
}
puts "meco route: $held nets held as fixed metal ($shapes shapes), [dict size $touched] to route"

# Clock gap
# With MECO_CLOCK_GAP set, which the speed grade's build sets, the tracks
# beside the clock trunks' wires on Metal3 to Metal5 are blocked for this
# route. At LANES = 3 the change's long strobe wires otherwise ran beside
# clock trunks and added up to 41 fF to one of them, which skewed the slot
# strobes' clocks by 0.13 ns. The leaf nets, which drive registers and
# SRAMs, stay open, since blocking them too left the skip flag's gates
# long detours round the coefficient write.
proc clock_trunk {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {sdfrbpq|dfrbp|dllrq|RM_IHPSG13} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

if {[info exists ::env(MECO_CLOCK_GAP)] && $::env(MECO_CLOCK_GAP) == 1} {
    set gaps 0
    foreach net [$block getNets] {
        if {![clock_trunk $net]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni {Metal3 Metal4 Metal5}} continue
                set gap [$layer getPitch]
                odb::dbObstruction_create $block $layer [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                    [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]
                incr gaps
            }
        }
    }
    puts "meco route: $gaps clock trunk wires kept one track apart"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The change stays on the signal layers of the base, Metal2 to Metal5.
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(XPIC_ROOT)/flow/fastroute.tcl

global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1 \
    -output_drc $::env(OUT_DRC)

set unrouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "meco route: no net $name"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "meco route: $name has no wire"
        incr unrouted
    }
}
if {$unrouted} {
    error "meco route: $unrouted touched nets have no wire"
}

# Only the routed nets are taken from this DEF. The held wires go first,
# since some of their patches have no form as special wiring.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $::env(OUT_DEF)
