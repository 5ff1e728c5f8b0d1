# ============================================================================
# egress_sched_r2.bumps.toml : supply bumps over release 2.0's die
# ============================================================================

# Feed points of the 30 um bump grid on the M9 straps of the die of
# 527.9 x 90.7 um, as written by the power grid stage
# (flow/egress_sched/pdn.tcl) to build/r2/build/egress_sched/power_sources.toml.
power.sources.VDD = [
  ["M9", 10.000, 15.000],
  ["M9", 16.000, 15.000],
  ["M9", 22.000, 15.000],
  ["M9", 10.000, 75.000],
  ["M9", 16.000, 75.000],
  ["M9", 22.000, 75.000],
  ["M9", 40.000, 45.000],
  ["M9", 46.000, 45.000],
  ["M9", 52.000, 45.000],
  ["M9", 70.000, 15.000],
  ["M9", 76.000, 15.000],
  ["M9", 82.000, 15.000],
  ["M9", 70.000, 75.000],
  ["M9", 76.000, 75.000],
  ["M9", 82.000, 75.000],
  ["M9", 100.000, 45.000],
  ["M9", 106.000, 45.000],
  ["M9", 112.000, 45.000],
  ["M9", 130.000, 15.000],
  ["M9", 136.000, 15.000],
  ["M9", 142.000, 15.000],
  ["M9", 130.000, 75.000],
  ["M9", 136.000, 75.000],
  ["M9", 142.000, 75.000],
  ["M9", 160.000, 45.000],
  ["M9", 166.000, 45.000],
  ["M9", 172.000, 45.000],
  ["M9", 190.000, 15.000],
  ["M9", 196.000, 15.000],
  ["M9", 202.000, 15.000],
  ["M9", 190.000, 75.000],
  ["M9", 196.000, 75.000],
  ["M9", 202.000, 75.000],
  ["M9", 220.000, 45.000],
  ["M9", 226.000, 45.000],
  ["M9", 232.000, 45.000],
  ["M9", 250.000, 15.000],
  ["M9", 256.000, 15.000],
  ["M9", 262.000, 15.000],
  ["M9", 250.000, 75.000],
  ["M9", 256.000, 75.000],
  ["M9", 262.000, 75.000],
  ["M9", 280.000, 45.000],
  ["M9", 286.000, 45.000],
  ["M9", 292.000, 45.000],
  ["M9", 310.000, 15.000],
  ["M9", 316.000, 15.000],
  ["M9", 322.000, 15.000],
  ["M9", 310.000, 75.000],
  ["M9", 316.000, 75.000],
  ["M9", 322.000, 75.000],
  ["M9", 340.000, 45.000],
  ["M9", 346.000, 45.000],
  ["M9", 352.000, 45.000],
  ["M9", 370.000, 15.000],
  ["M9", 376.000, 15.000],
  ["M9", 382.000, 15.000],
  ["M9", 370.000, 75.000],
  ["M9", 376.000, 75.000],
  ["M9", 382.000, 75.000],
  ["M9", 400.000, 45.000],
  ["M9", 406.000, 45.000],
  ["M9", 412.000, 45.000],
  ["M9", 430.000, 15.000],
  ["M9", 436.000, 15.000],
  ["M9", 442.000, 15.000],
  ["M9", 430.000, 75.000],
  ["M9", 436.000, 75.000],
  ["M9", 442.000, 75.000],
  ["M9", 460.000, 45.000],
  ["M9", 466.000, 45.000],
  ["M9", 472.000, 45.000],
  ["M9", 490.000, 15.000],
  ["M9", 496.000, 15.000],
  ["M9", 502.000, 15.000],
  ["M9", 490.000, 75.000],
  ["M9", 496.000, 75.000],
  ["M9", 502.000, 75.000],
  ["M9", 520.000, 45.000],
  ["M9", 526.000, 45.000],
]
power.sources.VSS = [
  ["M9", 7.000, 45.000],
  ["M9", 13.000, 45.000],
  ["M9", 19.000, 45.000],
  ["M9", 37.000, 15.000],
  ["M9", 43.000, 15.000],
  ["M9", 49.000, 15.000],
  ["M9", 37.000, 75.000],
  ["M9", 43.000, 75.000],
  ["M9", 49.000, 75.000],
  ["M9", 67.000, 45.000],
  ["M9", 73.000, 45.000],
  ["M9", 79.000, 45.000],
  ["M9", 97.000, 15.000],
  ["M9", 103.000, 15.000],
  ["M9", 109.000, 15.000],
  ["M9", 97.000, 75.000],
  ["M9", 103.000, 75.000],
  ["M9", 109.000, 75.000],
  ["M9", 127.000, 45.000],
  ["M9", 133.000, 45.000],
  ["M9", 139.000, 45.000],
  ["M9", 157.000, 15.000],
  ["M9", 163.000, 15.000],
  ["M9", 169.000, 15.000],
  ["M9", 157.000, 75.000],
  ["M9", 163.000, 75.000],
  ["M9", 169.000, 75.000],
  ["M9", 187.000, 45.000],
  ["M9", 193.000, 45.000],
  ["M9", 199.000, 45.000],
  ["M9", 217.000, 15.000],
  ["M9", 223.000, 15.000],
  ["M9", 229.000, 15.000],
  ["M9", 217.000, 75.000],
  ["M9", 223.000, 75.000],
  ["M9", 229.000, 75.000],
  ["M9", 247.000, 45.000],
  ["M9", 253.000, 45.000],
  ["M9", 259.000, 45.000],
  ["M9", 277.000, 15.000],
  ["M9", 283.000, 15.000],
  ["M9", 289.000, 15.000],
  ["M9", 277.000, 75.000],
  ["M9", 283.000, 75.000],
  ["M9", 289.000, 75.000],
  ["M9", 307.000, 45.000],
  ["M9", 313.000, 45.000],
  ["M9", 319.000, 45.000],
  ["M9", 337.000, 15.000],
  ["M9", 343.000, 15.000],
  ["M9", 349.000, 15.000],
  ["M9", 337.000, 75.000],
  ["M9", 343.000, 75.000],
  ["M9", 349.000, 75.000],
  ["M9", 367.000, 45.000],
  ["M9", 373.000, 45.000],
  ["M9", 379.000, 45.000],
  ["M9", 397.000, 15.000],
  ["M9", 403.000, 15.000],
  ["M9", 409.000, 15.000],
  ["M9", 397.000, 75.000],
  ["M9", 403.000, 75.000],
  ["M9", 409.000, 75.000],
  ["M9", 427.000, 45.000],
  ["M9", 433.000, 45.000],
  ["M9", 439.000, 45.000],
  ["M9", 457.000, 15.000],
  ["M9", 463.000, 15.000],
  ["M9", 469.000, 15.000],
  ["M9", 457.000, 75.000],
  ["M9", 463.000, 75.000],
  ["M9", 469.000, 75.000],
  ["M9", 487.000, 45.000],
  ["M9", 493.000, 45.000],
  ["M9", 499.000, 45.000],
  ["M9", 517.000, 15.000],
  ["M9", 523.000, 15.000],
  ["M9", 517.000, 75.000],
  ["M9", 523.000, 75.000],
]
