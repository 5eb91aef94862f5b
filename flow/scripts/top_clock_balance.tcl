# ============================================================================
# top_clock_balance.tcl
# Delay ctrl_clk to the lanes' register arrival
# ============================================================================

# A lane's registers see the top's tree to the lane's clock pin plus the
# lane's own tree, which its view gives as insertion delay. The control
# registers would see ctrl_clk about 2.8 ns earlier at the slow corner. Clock
# delay cells go in at the root of ctrl_clk until the control registers'
# mean arrival is nearest the lanes' one. The port budgets then count from
# one arrival for both domains.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Middle of the rise latency range of a clock at one corner
proc latency_middle {clock corner args} {
    with_output_to_variable text {
        report_clock_latency -clock $clock -scenes $corner {*}$args
    }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> low high]} {
        error "no latency of $clock at $corner in: $text"
    }
    return [expr {($low + $high) / 2.0}]
}

proc report_balance {label} {
    foreach corner {slow fast} {
        puts [format "balance %-8s %-4s lanes %.3f ns, control %.3f ns" $label $corner \
            [latency_middle clk $corner -include_internal_latency] \
            [latency_middle ctrl_clk $corner]]
    }
}

report_balance before
set target [latency_middle clk slow -include_internal_latency]
set root_net [get_nets -of_objects [get_ports ctrl_clk]]
set arrival [latency_middle ctrl_clk slow]
set added 0

# Long delay cells first, while the gap exceeds their delay, then the last
# kind while the gap exceeds half of its delay. The first cell of each kind
# measures its delay.
set kinds $::env(CLOCK_DELAY_CELLS)
foreach delay_cell $kinds {
    set share [expr {$delay_cell eq [lindex $kinds end] ? 0.5 : 1.0}]
    set step 0.0
    while {$target - $arrival > $step * $share && $added < 24} {
        insert_buffer -net $root_net -buffer_cell $delay_cell \
            -buffer_name ctrl_clk_delay_$added -net_name ctrl_clk_delay_$added
        estimate_parasitics -placement
        set later [latency_middle ctrl_clk slow]
        set step [expr {$later - $arrival}]
        set arrival $later
        incr added
        puts [format "balance: %s, control at %.3f ns against %.3f ns" $delay_cell $arrival $target]
    }
}
report_balance after

# Port budgets on the balanced tree, then timing repair
source [file join [file dirname [info script]] post_cts.tcl]
