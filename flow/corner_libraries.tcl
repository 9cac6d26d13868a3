# Libraries of one corner

# Read one corner's cell libraries of the dates that the platform and sign-off read, the register
# libraries as the flow copies them, and the macros
proc read_corner_libraries {corner} {
    foreach vt {RVT LVT SLVT} {
        foreach kind {AO INVBUF OA SIMPLE} {
            set date [expr {$kind eq "INVBUF" ? 220122 : 211120}]
            set found [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib.gz]
            if {[llength $found] != 1} {
                error "corner_libraries: [llength $found] $kind $vt libraries at $corner"
            }
            read_liberty [lindex $found 0]
        }
        read_liberty $::env(FLOW_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach library $::env(ADDITIONAL_LIBS) {
        read_liberty $library
    }
}
