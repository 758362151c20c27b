# 830 MHz revision, repair margins
# Sign-off's extraction read the routed slice about 10 ps slower than the
# layout tool's, so setup repair aims 15 ps above the new period
set eco_setup_margin 15

# Sign-off read the routed engine 37 ps slower than the layout tool did
# (+26.9 against +64.2 ps at 1.25 ns), so its repair aims 45 ps above
if {$level eq "engine"} {
  set eco_setup_margin 45
}
set eco_hold_margin 5

# Sign-off read the engine's scan input scan_in[96] at -4.6 ps of hold after
# a round that aimed at 5 and read +7.6 there, so the engine's round keeps
# 20 ps in hand
if {$level eq "engine"} {
  set eco_hold_margin 20
}

# A round may change at most this share of the level's cells
set eco_change_limit_pct 3.0
