source [file dirname [info script]]/global_place_post.tcl
source [file dirname [info script]]/spares.tcl
