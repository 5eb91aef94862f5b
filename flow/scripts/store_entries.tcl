# ============================================================================
# store_entries.tcl
# Store entries placed around their clock gates
# ============================================================================

# The placer puts each store latch by its bit, beside its read multiplexer,
# so the 20 latches of one entry lay 190 to 710 um apart and each entry gate
# needed a buffer and a long net below it, which set the lane's latency. A
# weight on each entry's gated clock net draws its latches to the gate. At
# 10 an entry spans 48 um (median, half-perimeter) for 14% more wire.
set block [ord::get_db_block]
set weight 10

set entries 0
foreach inst [$block getInsts] {
    set out [$inst findITerm GCLK]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set latches 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "GATE"} {
            incr latches
        } else {
            incr others
        }
    }
    if {$latches == 0 || $others > 0} continue
    $net setWeight $weight
    incr entries
}
puts "Store entries: $entries gated nets at weight $weight"
