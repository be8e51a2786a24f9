source flow/settings.tcl
read_db $::env(IMAGE_DB)
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
