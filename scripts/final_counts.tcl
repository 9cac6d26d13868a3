# Final cell counts

set failures 0
proc result {item passed detail} {
    global failures
    if {$passed} {
        puts "final_counts: PASS $item $detail"
    } else {
        puts "final_counts: FAIL $item $detail"
        incr failures
    }
}

# Exit 2 when the figures cannot be measured, so that a run that could not be made never reads as a check.
proc give_up {detail} {
    puts "final_counts: could not run: $detail"
    exit 2
}

proc master_area {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Treat taps, fill and decap as physical-only, by name or by LEF class
proc physical_only {master} {
    return [expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
                  [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# A Tcl error is reported as a run that could not be made, never as a failed item.
if {[catch {

# Read the inputs
foreach name {FINAL_DATABASE SYNTH_DATABASE TARGET_UTILIZATION} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach file [list $::env(FINAL_DATABASE) $::env(SYNTH_DATABASE)] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
set target $::env(TARGET_UTILIZATION)
if {![string is double -strict $target] || $target <= 0 || $target >= 100} {
    give_up "TARGET_UTILIZATION is '$target'"
}

# Take the limits from the plan
# The SLVT limit is given in Cunner-ILM plan, Power and threshold targets, and the floor that the
# macro row sets on the core side in Cunner-ILM plan, Floorplan, Outline.
set slvt_limit 35.0
set macro_floor 259.2

# Measure the synthesized netlist
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_DATABASE)
if {[$synth_db getChip] eq "NULL" || [[$synth_db getChip] getBlock] eq "NULL"} {
    give_up "$::env(SYNTH_DATABASE) holds no design"
}
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [$synth_block getDbUnitsPerMicron]
set synth_cells 0
set synth_area 0.0
set synth_flop_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr synth_cells
    set size [master_area $master $synth_dbu]
    set synth_area [expr {$synth_area + $size}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        set synth_flop_area [expr {$synth_flop_area + $size}]
    }
}
if {$synth_cells == 0 || $synth_flop_area == 0.0} {
    give_up "$::env(SYNTH_DATABASE) holds $synth_cells cells and no flops"
}
puts [format "final_counts: synthesized %s, %d cells, %.1f um2" $::env(SYNTH_DATABASE) $synth_cells $synth_area]

# Read the final database
read_db $::env(FINAL_DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(FINAL_DATABASE) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
puts "final_counts: final $::env(FINAL_DATABASE)"

# Sort the instances by kind and threshold
# Spare cells (spare_*) are counted apart and left out of every figure below, because they are added
# after sizing and hold no logic of the design until an ECO uses them.
array set count {logic 0 tap 0 fill 0 decap 0 macro 0 L 0 R 0 SL 0 SRAM 0 all_SL 0 spare 0 spare_flop 0}
array set area {logic 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0 scan 0.0 spare 0.0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [master_area $master $dbu]
    if {[$master isBlock]} {
        incr count(macro)
        set area(macro) [expr {$area(macro) + $size}]
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr count(spare)
        if {[$master isSequential]} {
            incr count(spare_flop)
        }
        set area(spare) [expr {$area(spare) + $size}]
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    if {$vt eq "SL"} {
        incr count(all_SL)
    }
    if {[physical_only $master]} {
        switch -regexp -- $name {
            {^FILLER} { set kind fill }
            {^DECAP} { set kind decap }
            default { set kind tap }
        }
        incr count($kind)
        set area($kind) [expr {$area($kind) + $size}]
        continue
    }
    incr count(logic)
    incr count($vt)
    set area(logic) [expr {$area(logic) + $size}]
    if {[regexp {^(SDF|DLL)} $name]} {
        set area(scan) [expr {$area(scan) + $size}]
    }
}
if {[llength $unknown] > 0} {
    give_up "[llength $unknown] standard cells with no ASAP7 threshold suffix, such as [lsort -unique [lrange $unknown 0 9]]"
}
if {$count(logic) == 0 || $count(macro) == 0} {
    give_up "$count(logic) standard cells and $count(macro) macros in the final database"
}
set physical [expr {$count(tap) + $count(fill) + $count(decap)}]
set standard [expr {$count(logic) + $physical}]
puts [format "final_counts: %d standard cells, of which %d physical-only (%d taps, %d fill, %d decap), and %d macros" \
    $standard $physical $count(tap) $count(fill) $count(decap) $count(macro)]
puts [format "final_counts: thresholds without physical-only cells: %d LVT, %d RVT, %d SLVT, %d SRAM" \
    $count(L) $count(R) $count(SL) $count(SRAM)]
puts [format "final_counts: spares: %d instances, %d of them flops, %.1f um2, left out of the counts, SLVT share and utilization" \
    $count(spare) $count(spare_flop) $area(spare)]

# Check the SLVT share
# The checked share counts only cells with logic. Fill and decap come in every threshold and would
# dilute or inflate the share, so the share over every standard cell is printed beside it.
set slvt_share [expr {100.0 * $count(SL) / $count(logic)}]
set slvt_share_all [expr {100.0 * $count(all_SL) / $standard}]
result slvt_share [expr {$slvt_share <= $slvt_limit}] \
    [format "%.1f%% (%d SLVT of %d cells without taps, fill and decap), limit %.0f%%; %.1f%% of all %d standard cells" \
        $slvt_share $count(SL) $count(logic) $slvt_limit $slvt_share_all $standard]

# Print the outline
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "final_counts: die %.3f %.3f %.3f %.3f um, %.3f by %.3f um" [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]] [microns [$die dx]] [microns [$die dy]]]
puts [format "final_counts: core %.3f %.3f %.3f %.3f um, %.3f by %.3f um, %.1f um2" [microns [$core xMin]] \
    [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] $core_width $core_height $core_area]

# Find the row and site
set rows [$block getRows]
if {[llength $rows] == 0} {
    give_up "the final database has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Derive the outline as the plan does
# The sizing area is the synthesized netlist with its flops as inserted for scan, and the taps as placed.
set sizing_area [expr {$synth_area - $synth_flop_area + $area(scan) + $area(tap)}]
set derived_side [expr {sqrt(($sizing_area + $area(macro)) / ($target / 100.0))}]
set side [expr {max($derived_side, $macro_floor)}]
set expected_width [expr {ceil($side / $site_width - 1e-6) * $site_width}]
set expected_height [expr {ceil($side / $row_height - 1e-6) * $row_height}]
puts [format "final_counts: sizing area %.1f um2 (synthesized %.1f, flops %.1f as synthesized and %.1f with scan, taps %.1f), macros %.1f um2" \
    $sizing_area $synth_area $synth_flop_area $area(scan) $area(tap) $area(macro)]
puts [format "final_counts: side sqrt((%.1f + %.1f) / %.2f) = %.3f um against the %.1f um macro floor" \
    $sizing_area $area(macro) [expr {$target / 100.0}] $derived_side $macro_floor]

# Check the outline
# The flow sizes the core from an estimate of the taps, so its outline may differ from the one derived
# from the placed taps by up to a row in either direction.
set width_off [expr {$core_width - $expected_width}]
set height_off [expr {$core_height - $expected_height}]
set tolerance [expr {$row_height + 1e-6}]
set sites_off [expr {round($width_off / $site_width)}]
set rows_off [expr {round($height_off / $row_height)}]
result outline [expr {abs($width_off) <= $tolerance && abs($height_off) <= $tolerance}] \
    [format "core %.3f by %.3f um, derived %.3f by %.3f um, width %+.3f um (%+d %s), height %+.3f um (%+d %s), within %.2f um" \
        $core_width $core_height $expected_width $expected_height $width_off $sites_off \
        [expr {abs($sites_off) == 1 ? "site" : "sites"}] $height_off $rows_off \
        [expr {abs($rows_off) == 1 ? "row" : "rows"}] $row_height]

# Check the utilization
# The sizing figure must stay at the target. A tenth of a point is allowed for the outline tolerance
# above. The final figure grows with the tree, repair and hold buffers and has no bound in the plan.
set sizing_utilization [expr {100.0 * ($sizing_area + $area(macro)) / $core_area}]
set final_utilization [expr {100.0 * ($area(logic) + $area(macro)) / $core_area}]
set final_with_taps [expr {100.0 * ($area(logic) + $area(tap) + $area(macro)) / $core_area}]
set growth [expr {$area(logic) + $area(tap) - $sizing_area}]
result utilization [expr {$sizing_utilization <= $target + 0.1}] \
    [format "final %.2f%% (cells %.1f um2 and macros %.1f um2 over %.1f um2), %.2f%% with taps; sizing %.2f%% against %s%%; cells grew by %.1f um2 (%+.1f%%) since sizing" \
        $final_utilization $area(logic) $area(macro) $core_area $final_with_taps $sizing_utilization $target \
        $growth [expr {100.0 * $growth / $sizing_area}]]

} message]} {
    give_up "script error: $message"
}

if {$failures > 0} {
    puts "final_counts: $failures items failed"
    exit 1
}
puts "final_counts: every item passed"
exit 0
