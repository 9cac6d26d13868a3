# Layout picture of a metal-only change: the cells around the touched nets, the spares that the change
# uses, and the touched nets' wires coloured by layer, written as an ImageMagick vector drawing (MVG)

read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scale $::env(PICTURE_SCALE)

proc read_lines {file_name} {
    set listing [open $file_name]
    set lines {}
    foreach line [split [read $listing] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    close $listing
    return $lines
}
set touched [read_lines $::env(PICTURE_NETS)]
set used [read_lines $::env(PICTURE_SPARES)]

# The box of the touched wires, 1 um wider on each side
set shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "picture: FAIL touched net $name has no wires"
        exit 1
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    odb::delete_dbWirePathItr $paths
}
set x0 [expr {[tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]] - $units}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]] - $units}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]] + $units}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]] + $units}]

proc pixels {xa ya xb yb} {
    global x0 y1 units scale
    return [format "%d,%d %d,%d" [expr {round(($xa - $x0) * $scale / $units)}] [expr {round(($y1 - $yb) * $scale / $units)}] \
        [expr {round(($xb - $x0) * $scale / $units)}] [expr {round(($y1 - $ya) * $scale / $units)}]]
}

set draw [open $::env(PICTURE_DRAW) w]
set width [expr {round(($x1 - $x0) * $scale / $units)}]
set height [expr {round(($y1 - $y0) * $scale / $units)}]
puts $draw "viewbox 0 0 $width $height"
puts $draw "fill white"
puts $draw "rectangle 0,0 $width,$height"
# Cells, and the used spares filled
puts $draw "fill none\nstroke #c8c8c8\nstroke-width 1"
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
    }
    if {[string match "TAPCELL*" [[$inst getMaster] getName]] || [string match "FILLER*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[lsearch -exact $used [$inst getName]] < 0} {
        puts $draw "rectangle [pixels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        incr cells
    }
}
puts $draw "fill #ffb000\nstroke #a06000\nstroke-width 3"
set spares 0
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    puts $draw "rectangle [pixels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    incr spares
}
# Wires, lower layers first
set colours {M1 #808080 M2 #2060ff M3 #00a040 M4 #e02020 M5 #a020c0 M6 #00a0a0 M7 #806000 via #000000}
foreach {layer colour} $colours {
    puts $draw "fill $colour\nstroke $colour\nstroke-width 1"
    foreach shape $shapes {
        if {[lindex $shape 0] eq $layer} {
            puts $draw "rectangle [pixels {*}[lrange $shape 1 4]]"
        }
    }
}
close $draw
puts [format "picture: %d wire shapes of %d nets, %d cells and %d used spares in (%.1f, %.1f) to (%.1f, %.1f) um" \
    [llength $shapes] [llength $touched] $cells $spares [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
