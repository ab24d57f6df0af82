# the core clock's arrival taken 0.1 ns late on the maximum input delays
/^set_input_delay -clock core_clk -max / { $5 = sprintf("%.4f", $5 + 0.1) }
{ print }
