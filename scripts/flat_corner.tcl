# CORNER
# The platform gives one nominal wire RC. Max RC takes it 11% up and min RC
# 11% down, about as far as the sign-off extraction's corners lie from it.
switch $corner {
  slow {
    set corner_text "slow, 1.08 V, 125 C, max RC"
    set corner_libs $::env(FLAT_SLOW_LIBS)
    set rc_scale 1.11
  }
  fast {
    set corner_text "fast, 1.32 V, -40 C, min RC"
    set corner_libs $::env(FLAT_FAST_LIBS)
    set rc_scale 0.89
  }
  default {
    error "unknown corner $corner"
  }
}
