# Layout tool settings of laypnr's own

# Keep the reset gates of synthesis, so that the placed netlist stays easy to prove
set_opt_config -keep_reset_gates 1
