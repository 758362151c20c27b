# 830 MHz revision, repair margins
# Sign-off's extraction read the routed slice about 10 ps slower than the
# layout tool's, so setup repair aims 15 ps above the new period
set eco_setup_margin 15

# Sign-off read the routed engine 37 ps slower than the layout tool did
# (+26.9 against +64.2 ps at 1.25 ns), so its repair aims 45 ps above
if {$level eq "engine"} {
  set eco_setup_margin 45
}
# Hold repair aims 5 ps above; the inputs' hold budgets take up the
# difference between the two extractions (flow/eco.tcl, Port hold margins)
set eco_hold_margin 5

# A round may change at most this share of the level's cells
set eco_change_limit_pct 3.0
