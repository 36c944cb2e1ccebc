# Layout tool hooks

# Close the ends within reach when some cannot meet
proc hook_setup_repair {} {
    set_opt_config -close_reachable 1
}
