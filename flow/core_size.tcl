# Core size from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set flop_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flop_count
        set flop_area [expr {$flop_area + $area}]
    }
}

# Add the scan flops, lockup latches and taps to come
proc master_area {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $pattern [$master getName]]} {
                return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
    error "core_size: no master matches $pattern"
}
set scan_area [expr {$flop_count * [master_area SDFHx1_ASAP7_75t_*] - $flop_area + 2 * [master_area DLLx1_ASAP7_75t_*]}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $scan_area + $macro_area) / $target)}]
set tap_area [expr {($side / $row_height) * ($side / 25.0 + 2) * [master_area $::env(TAP_CELL_NAME)]}]
set side [expr {sqrt(($cell_area + $scan_area + $tap_area + $macro_area) / $target)}]

# Snap the core to whole rows and sites, or take the outline frozen at RTL freeze
set height [expr {ceil($side / $row_height) * $row_height}]
set width [expr {ceil($side / $site_width) * $site_width}]
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) ne ""} {
    puts [format "core_size: %.3f um sized at %s%% utilization, held at the frozen %.3f um" $side \
        $::env(TARGET_UTILIZATION) $::env(CORE_SIDE)]
    set height $::env(CORE_SIDE)
    set width $::env(CORE_SIDE)
}
set margin $::env(CORE_MARGIN)
set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "core_size: cells %.1f um2, scan %.1f um2, taps %.1f um2, macros %.1f um2, %d flops" \
    $cell_area $scan_area $tap_area $macro_area $flop_count]
puts [format "core_size: %.3f by %.3f um, %.2f%% utilization at sizing" $width $height \
    [expr {100.0 * ($cell_area + $scan_area + $tap_area + $macro_area) / ($width * $height)}]]
