# PLACEMENT
# Every port that switches keeps a buffer of its own, as sign-off asks, also where the constraints
# give its driver or load.
proc hook_place_pre {} {
    set_opt_config -keep_port_buffers 1
}
