s/^set_input_delay {\*}\$vclk_edge -max 400 \$request_in$/set_input_delay {*}$vclk_edge -max 390 $request_in/
