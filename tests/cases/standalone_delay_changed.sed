s/^set_input_delay {\*}\$vclk_edge -max \$request_budget \$request_in$/set_input_delay {*}$vclk_edge -max [expr {$request_budget - 10}] $request_in/
