# Stage hook for the swing analysis. The stage stops where its first repair
# would start and leaves its database in SWING_DB, and the stage's own hook
# (SWING_HOOK) runs as usual up to there.
proc repair_timing_helper {args} {
  write_db $::env(SWING_DB)
  exit 0
}

proc repair_design_helper {args} {
  write_db $::env(SWING_DB)
  exit 0
}

source $::env(VU_FLOW)/hooks/$::env(SWING_HOOK)
