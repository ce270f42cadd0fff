# CORNER
# A routed level is read from the kit's extraction at the matching RC corner.
# A placed one has the platform's nominal wire RC, which max RC takes 11% up
# and min RC 11% down, about as far as the kit's extraction corners lie from
# it.
switch $corner {
  slow {
    set corner_text "slow, 1.08 V, 125 C, max RC"
    set corner_libs $::env(FLAT_SLOW_LIBS)
    set rc_scale 1.11
    set rc_corner max
  }
  fast {
    set corner_text "fast, 1.32 V, -40 C, min RC"
    set corner_libs $::env(FLAT_FAST_LIBS)
    set rc_scale 0.89
    set rc_corner min
  }
  default {
    error "unknown corner $corner"
  }
}
