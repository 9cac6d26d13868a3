# Timing at the touched nets

source $::env(PROJECT_DIR)/flow/metal_eco_sta.tcl
set block [ord::get_db_block]

foreach corner {slow fast} {
    puts "metal_eco: $::env(METAL_ECO_MODE) $corner, worst slack"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}

# Worst setup and hold slack through every pin of each touched net that this database holds
set listing [open $::env(METAL_ECO_WORK)/touched.txt]
while {[gets $listing name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "metal_eco: $name is not in this database"
        continue
    }
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        puts [format "metal_eco: %s %s on %s setup %s hold %s" $::env(METAL_ECO_MODE) $pin_name $name \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
close $listing
