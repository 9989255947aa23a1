source [file join $::env(FLOW_SCRIPTS) spares.tcl]
source [file join $::env(FLOW_SCRIPTS) clock_trunk.tcl]
