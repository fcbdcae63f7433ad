0,/variable_2 : constrained_pin_transition;/s//variable_2 : total_output_net_capacitance;/
