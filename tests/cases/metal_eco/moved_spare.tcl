# Moved spare
# spoils: change
# expect: was resized or moved

set block [ord::get_db_block]

# Take the first spare input off its tie net, and shift that spare one site to the right
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        break
    }
}
foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
        set tie [$iterm getNet]
    }
}
foreach iterm [$tie getITerms] {
    if {[$iterm isInputSignal]} {
        break
    }
}
set spare [$iterm getInst]
$tie setDoNotTouch 0
$iterm disconnect
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 54}] $y
puts "case: [$spare getName] moved from $x to [expr {$x + 54}]"
