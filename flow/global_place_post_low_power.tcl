source [file dirname [info script]]/isolation.tcl
source [file dirname [info script]]/global_place_post_spares.tcl
