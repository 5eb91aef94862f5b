# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

# Every scan flop of the level joins one of the chains in SCAN_CHAINS, all on
# the clock port SCAN_CLOCK. The flops are sorted into vertical columns of
# 20 um from west to east and cut into chains of equal length. Each chain
# runs out east on every second of its columns and back west on the others,
# up one column and down the next, so that it starts and ends at the south
# end of its west column, near the scan pins. The tie that holds each
# scan_out low in the RTL gives way to the chain's last flop.
set block [ord::get_db_block]
set db    [ord::get_db]
set column_width [ord::microns_to_dbu 20.0]
set chains  $::env(SCAN_CHAINS)
set clock   $::env(SCAN_CLOCK)
set buffer  [$db findMaster sky130_fd_sc_hd__buf_2]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A A_N} {
            set found [[$driver getInst] findITerm $pin]
            if {$found ne "NULL"} { set next $found; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Net on a pin, made if the pin is open
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Single load of a net if it is a buffer, else ""
proc lone_buffer {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {__buf_} [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# ----------------------------------------------------------------------------
# Scan flops and their clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock} {
        error "scan flop [$inst getName] is clocked from '$source', not $clock"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend flops [list $inst $column $key $x]
}
if {[llength $flops] < [llength $chains]} {
    error "only [llength $flops] scan flops for [llength $chains] chains"
}
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $order_file "# Scan chain order of $::env(DESIGN_NAME), written by flow/scripts/scan_stitch.tcl"
puts $order_file "# chain position instance (position 0 is next to scan_in)"

set count [llength $flops]
set first 0
foreach chain $chains {
    set index [lsearch -exact $chains $chain]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set members [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # Out on the first, third, ... column and back on the others; the way
    # back ends going down
    set columns [lsort -integer -unique [lmap member $members { lindex $member 1 }]]
    set out  {}
    set back {}
    foreach {even odd} $columns {
        lappend out $even
        if {$odd ne ""} { set back [linsert $back 0 $odd] }
    }
    set step 0
    foreach column $out {
        set place($column) [list $step [expr {$step % 2 ? -1 : 1}]]
        incr step
    }
    foreach column $back {
        set place($column) [list $step [expr {($step - [llength $out] - [llength $back]) % 2 ? -1 : 1}]]
        incr step
    }
    set walk {}
    foreach member $members {
        lassign $member inst column key x
        lassign $place($column) step sign
        set y [expr {abs($key)}]
        lappend walk [list $inst $step [expr {$sign * $y}] $x]
    }
    set members [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $walk]]]
    array unset place

    # Chain input, behind the port buffer if there is one
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set port_buffer [lone_buffer $net]
    if {$port_buffer ne ""} {
        set net [pin_net [$port_buffer findITerm X] "scan_in_${chain}_buffered"]
    }

    set position 0
    foreach member $members {
        set inst [lindex $member 0]
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [pin_net [$inst findITerm Q] "scan_q_[$inst getId]"]
        puts $order_file "$chain $position [$inst getName]"
        incr position
    }

    # The tie low on scan_out gives way to the last flop's Q. Only the pin
    # on the way to the port moves, since the tie can serve other loads.
    set tie_net [$scan_out getNet]
    set sink ""
    set tie ""
    for {set depth 0} {$depth < 8 && $tie eq ""} {incr depth} {
        set driver ""
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set tie $driver
        } elseif {[regexp {__buf_} [[$inst getMaster] getName]]} {
            set sink [$inst findITerm A]
            set tie_net [$sink getNet]
        } else {
            error "scan_out\[$chain\] is driven by [$inst getName], not a tie"
        }
    }
    if {$tie eq ""} { error "no tie found behind scan_out\[$chain\]" }

    if {$sink eq ""} {
        set last_flop [lindex $members end 0]
        set port_net [odb::dbNet_create $block "scan_out_$chain"]
        $scan_out disconnect
        $scan_out connect $port_net
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        $driver setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $port_net
    } else {
        $sink disconnect
        $sink connect $net
    }

    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie_inst [$tie getInst]
        odb::dbNet_destroy $tie_net
        set used 0
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie_inst }
    }
    puts "Scan chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $order_file

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Walk each chain back from scan_out through Q and SCD; it must reach its
# scan_in and hold exactly the flops written to the order file.
set walked 0
foreach chain $chains {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set ended ""
    for {set step 0} {$step <= $count + 16} {incr step} {
        if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
            set ended scan_in
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
            if {[string match *sync_first* [$inst getName]]} {
                error "chain $chain passes a synchronizer's first stage, [$inst getName]"
            }
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__buf_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    if {$ended ne "scan_in"} {
        error "chain $chain does not lead back from scan_out\[$chain\] to scan_in\[$chain\]"
    }
    incr walked $length
}
if {$walked != $count} {
    error "chains hold $walked flops, $count scan flops placed"
}
puts "Scan chains checked: $walked flops in [llength $chains] chains"
