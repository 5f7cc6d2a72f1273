s/"flop_inputs_low": \["CLK", "D", "SE", "SI"\]/"flop_inputs_low": ["CLK", "D", "SE", "SI", "RESET"]/
