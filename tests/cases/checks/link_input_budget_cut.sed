s/^set link_input_budget [0-9]*$/set link_input_budget 500/
