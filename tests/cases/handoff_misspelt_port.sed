# rpt_ready misspelt in the core clock's input delays
s/^\(set_input_delay -clock core_clk .*\) rpt_ready}\]$/\1 rpt_redy}]/
