# Design rules around the rerouted nets

# The route session holds every other wire as a special wire, and the detailed router does not check
# corner spacing against special wires. Check the spliced database as sign-off does, with every wire
# regular, in the box around the touched nets' wires. The next round routes again only the touched
# nets that the markers name, and keeps them clear of every marked place.
read_db $::env(METAL_ECO_OUTPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set work $::env(METAL_ECO_WORK)
set_thread_count $::env(NUM_CORES)

source $::env(PROJECT_DIR)/flow/metal_eco_wires.tcl
set touched [read_names $work/touched.txt]

# Box around every touched wire, 2 um wider on each side
set box [wires_box $block $touched]
puts [format "metal_eco: checking (%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $box {expr {$value / double($units)}}]]

if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
drt::check_drc -box $box -output_file $work/check_drc.rpt -marker_name metal_eco_check

# Read the markers that name a touched net
set marked {}
set reroute {}
set findings 0
foreach marker [listed_markers $work/check_drc.rpt $touched] {
    lassign $marker rule layer xa ya xb yb sources
    puts "metal_eco: FAIL $rule on $layer at ($xa, $ya) between [join $sources { and }]"
    set held [lmap source $sources {expr {[dict exists $touched $source] ? [continue] : $source}}]
    lappend marked [list $layer $xa $ya $xb $yb $held]
    incr findings
    foreach source $sources {
        if {[dict exists $touched $source] && [lsearch -exact $reroute $source] < 0} {
            lappend reroute $source
        }
    }
}
if {!$findings} {
    file delete $work/reroute.txt
    puts "metal_eco: no design rule marker names a touched net"
    exit
}

# List the nets and the places for the next round
set listing [open $work/reroute.txt w]
puts $listing [join $reroute "\n"]
close $listing
set listing [open $work/markers.txt a]
foreach entry $marked {
    puts $listing $entry
}
close $listing
write_def $work/checked.def
utl::error FLW 95 "metal_eco: $findings design rule markers name touched nets, [llength $reroute] nets to route again"
