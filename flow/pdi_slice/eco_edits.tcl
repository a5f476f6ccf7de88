# Edits of the routed slice ahead of the ECO's repair
source [file join [file dirname [info script]] eco_sram_clocks.tcl]
source [file join [file dirname [info script]] eco_sram_buffers.tcl]
source [file join [file dirname [info script]] eco_port_buffers.tcl]
