# ============================================================================
# setup_figures.tcl
# Setup slack apart from latches, and latch borrowing
# ============================================================================

# ----------------------------------------------------------------------------
# Endpoints other than latches
# ----------------------------------------------------------------------------
# A latch that borrows reads a setup slack of exactly 0, so the worst slack
# of the design hides every other endpoint while one latch borrows. This
# gives the worst setup slack of each other kind of endpoint, in ns, as a
# dict from kind to {slack endpoint}: flops (clock gates and recovery checks
# with them), macros, ports and bounds (set_max_delay).
proc endpoint_slacks {args} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
        if {[$end is_latch_check]} continue
        set pin [$end pin]
        if {[$end is_output_delay]} {
            set kind ports
        } elseif {[$end is_path_delay]} {
            set kind bounds
        } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            set kind macros
        } else {
            set kind flops
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack [get_full_name $pin]]
        }
    }
    if {![dict size $worst]} {
        error "setup figures: no timed endpoint apart from latches"
    }
    return $worst
}

# Worst of the dict above, as {slack endpoint}
proc register_slack {slacks} {
    lindex [lsort -real -index 0 [dict values $slacks]] 0
}

# ----------------------------------------------------------------------------
# Latch borrowing
# ----------------------------------------------------------------------------
# Each latch's worst path is read from the timer's full report, which gives
# the time borrowed from the endpoint and the most that the latch may borrow
# (its open phase less the latency difference, setup and CRPR, or the
# user's bound). Returns {latches least largest}, where least is the latch
# with the smallest margin and largest the one that borrows most, each as
# {name borrowed most}. Every latch must give both figures.
proc latch_borrowing {args} {
    set pins [all_registers -level_sensitive -data_pins]
    if {![llength $pins]} {
        return [list 0 {} {}]
    }

    # with_output_to_variable caught nothing of the report in openroad
    sta::redirect_string_begin
    set failed [catch {
        report_checks -path_delay max -to $pins -format full -digits 4 \
            -group_path_count [llength $pins] -endpoint_path_count 1 {*}$args
    } message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "latch borrowing: $message"
    }

    set latches 0
    set least {}
    set largest {}
    foreach path [lrange [split [string map {"\nStartpoint: " \x01} "\n$text"] \x01] 1 end] {
        if {![regexp {\nEndpoint: (\S+)\s+\(\w+ level-sensitive latch} $path -> name]} {
            error "latch borrowing: a path to [llength $pins] latch data pins ends elsewhere"
        }
        if {![regexp {\n(?:user )?max time borrow\s+(-?[0-9.]+)} $path -> most]} {
            error "latch borrowing: no max time borrow for $name"
        }
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+time borrowed from endpoint} $path -> borrowed] &&
            ![regexp {\nactual time borrow\s+(-?[0-9.]+)} $path -> borrowed]} {
            error "latch borrowing: no time borrowed for $name"
        }
        incr latches
        set margin [expr {$most - $borrowed}]
        if {$least eq "" || $margin < [lindex $least 2] - [lindex $least 1]} {
            set least [list $name $borrowed $most]
        }
        if {$largest eq "" || $borrowed > [lindex $largest 1]} {
            set largest [list $name $borrowed $most]
        }
    }
    if {$latches != [llength $pins]} {
        error "latch borrowing: $latches paths read for [llength $pins] latch data pins"
    }
    return [list $latches $least $largest]
}
