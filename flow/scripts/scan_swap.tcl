# ============================================================================
# scan_swap.tcl
# Swap every flip-flop for its scan twin
# ============================================================================

# Each sky130_fd_sc_hd__df* and edf* cell has a twin of the same drive with an
# s in front, whose extra pins are SCD (scan data) and SCE (scan enable).
# SCE goes to scan_en now, and SCD is left for the stitching after the first
# global placement. A synchronizer's first stage (sync_first) is no scan
# flop, so that no chain can end or pass there.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} continue
    if {[string match *sync_first* [$inst getName]]} continue
    lappend flops $inst
}

set swapped 0
foreach inst $flops {
    set name   [$inst getName]
    set master [$db findMaster [regsub {__} [[$inst getMaster] getName] {__s}]]
    if {$master eq "NULL"} {
        error "no scan twin for $name ([[$inst getMaster] getName])"
    }

    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $links {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan swap: $swapped flip-flops replaced by scan flip-flops"
