# Threshold voltage swaps on a routed design

# The same cell in another threshold voltage, or an empty string
proc vt_twin {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base current] || $current eq $flavour} {
        return ""
    }
    if {[get_lib_cells -quiet */$base$flavour] eq ""} {
        return ""
    }
    return $base$flavour
}

proc vt_worst {min_max} {
    return [expr {[sta::worst_slack_cmd $min_max] * 1e12}]
}

# The cells on the worst paths to the endpoints below a slack, in ps, launching flop first.
# find_timing_paths takes the slack in the constraints' unit, ps: a limit given in seconds there
# reads as no slack at all, so that only failing paths were found.
proc vt_path_cells {min_max limit} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay $min_max -slack_max $limit \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
                lappend cells [get_full_name $cell]
            }
        }
    }
    return $cells
}

# Swap the cells of the failing paths to a faster or slower flavour, one at a time, keeping a swap
# only where it leaves the other check's worst slack above its floor (ps). The footprint and pins
# do not change between flavours, so every wire stays as routed.
proc vt_repair {min_max limit flavour other floor} {
    set kept 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set cells [vt_path_cells $min_max $limit]
        if {[llength $cells] == 0} {
            break
        }
        set swapped 0
        foreach name $cells {
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            set twin [vt_twin $master $flavour]
            if {$twin eq ""} {
                continue
            }
            set before_other [vt_worst $other]
            replace_cell $cell $twin
            set after_other [vt_worst $other]
            if {$after_other < $floor && $after_other < $before_other} {
                replace_cell $cell $master
            } else {
                incr swapped
            }
        }
        incr kept $swapped
        puts "vt_swap: $min_max pass $pass, [llength $cells] cells on failing paths, $swapped swapped to $flavour, worst [format %.2f [vt_worst $min_max]] ps"
        if {$swapped == 0} {
            break
        }
    }
    return $kept
}
