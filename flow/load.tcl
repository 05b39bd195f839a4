# Design loading

source [file dirname [info script]]/settings.tcl

# Read the kit
proc read_kit {} {
    global tech_lef cell_lefs macro_lefs platform
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
}

# Read a checkpoint with its constraints and wire values
proc read_checkpoint {odb} {
    global platform dont_use
    read_kit
    read_db $odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use $dont_use
}
