# Used spare with a floating input
# expect: used

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Take input A off the first spare that the used list names
# The case needs a database on which a metal-only change has used a spare.
set name ""
if {[info exists ::env(SPARES_USED)] && [file readable $::env(SPARES_USED)]} {
    set listing [open $::env(SPARES_USED)]
    while {[gets $listing line] >= 0} {
        if {[regexp {^spare_\d+_[a-z]+\d?$} [string trim $line]]} {
            set name [string trim $line]
            break
        }
    }
    close $listing
}
set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
if {$inst eq "NULL"} {
    puts "case: FAIL no used spare named in SPARES_USED"
    exit 1
}
set pin NULL
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK}} {
        set pin $iterm
        break
    }
}
$inst setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
puts "case: $name/[[$pin getMTerm] getName] left unconnected"
write_db $::env(CASE_DATABASE)
