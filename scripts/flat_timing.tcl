# ============================================================================
# flat_timing.tcl
# Flat setup and hold of the top, one mode and corner
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
link_design $::env(FLAT_TOP)

set blocks [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)" *] {
    get_full_name $cell
}]
puts "flat blocks [llength $blocks]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach path $::env(FLAT_BLOCK_PATHS) {
    if {$path ni $blocks} {
        error "no instance $path of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
    }
    read_spef -path $path $::env(FLAT_BLOCK_SPEF)
}
foreach block $blocks {
    puts "flat block $block [expr {$block in $::env(FLAT_BLOCK_PATHS) ? "spef" : "none"}]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's SDC cannot name the SRAMs, which the lane's SDC derates by 10%
# because they have a typical view only. The same derate is applied here.
foreach cell $::env(FLAT_TYPICAL_CELLS) {
    set typical [get_lib_cells -quiet */$cell]
    if {$typical eq ""} {
        error "no Liberty cell $cell"
    }
    set_timing_derate -early 0.90 -cell_delay $typical
    set_timing_derate -late  1.10 -cell_delay $typical
}

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver without parasitics passes only where its net has no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set dangling 0
set bare {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend bare $name
        continue
    }
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![get_property $load is_hierarchical]} {
                lappend loads $load
            }
        }
    }
    if {[llength $loads]} {
        lappend bare $name
    } else {
        incr dangling
    }
}
puts "flat unannotated_dangling $dangling"
puts "flat unannotated_loaded [llength $bare]"
foreach name [lrange $bare 0 19] {
    puts "flat unannotated $name"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

puts "flat setup_wns [ns [sta::worst_slack_cmd max]]"
puts "flat setup_tns [ns [sta::total_negative_slack_cmd max]]"
puts "flat hold_wns [ns [sta::worst_slack_cmd min]]"
puts "flat hold_tns [ns [sta::total_negative_slack_cmd min]]"
puts "flat setup_failing [sta::endpoint_violation_count max]"
puts "flat hold_failing [sta::endpoint_violation_count min]"
puts "flat endpoints [sta::endpoint_count]"

set out $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $out.hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end \
    -digits 3 > $out.setup_failing.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end \
    -digits 3 > $out.hold_failing.rpt

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
check_setup -verbose > $out.check_setup.rpt
set unconstrained 0
set findings 0
set file [open $out.check_setup.rpt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
        puts "flat check_setup $count $what"
        incr findings $count
        if {[string match "unconstrained endpoint*" $what]} {
            set unconstrained $count
        }
    } elseif {[regexp {^(Warning|Error)} $line]} {
        puts "flat check_setup 1 $line"
        incr findings
    }
}
close $file
puts "flat unconstrained $unconstrained"
puts "flat check_setup_findings $findings"

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# Arrival of the rising edge midway between early and late, as the port
# budgets take it, grouped into the top's own registers, each block's
# registers, and macros (the SRAMs), which the tree does not balance.
# A clock pin that its clock never reaches reads INF and -INF, as the store's
# latches do in shift with their gates held shut, or 0 where a constant
# holds it. Such pins are counted apart and never averaged, and a group of
# them alone is reported as empty.
proc owner {pin blocks} {
    set name [get_full_name $pin]
    set group top
    foreach block $blocks {
        if {[string first "$block/" $name] == 0} {
            set group $block
            break
        }
    }
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        append group ":macro"
    }
    return $group
}

proc finite {value} {
    regexp {^-?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$} $value
}

proc reaches {clock pin} {
    foreach reaching [get_property $pin clocks] {
        if {[get_name $reaching] eq [get_name $clock]} {
            return 1
        }
    }
    return 0
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    set unreached {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set group [owner $pin $blocks]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[reaches $clock $pin] && [finite $early] && [finite $late]} {
            dict lappend arrivals $group [expr {($early + $late) / 2}]
        } else {
            dict incr unreached $group
        }
    }
    dict for {group times} $arrivals {
        set sorted [lsort -real $times]
        set count [llength $sorted]
        set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
        set low [lindex $sorted 0]
        set high [lindex $sorted end]
        puts [format "flat arrival %s %s %d %.3f %.3f %.3f %.3f" $clock_name $group \
            $count $mean $low $high [expr {$high - $low}]]
    }
    dict for {group count} $unreached {
        puts "flat unreached $clock_name $group $count"
    }
}

puts "flat done"
