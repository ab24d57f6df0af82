kind = "block"
kit = "ihp-sg13g2"

# stream budgets after the ECO, with the measurement engine at the east end
[[timing.port]]
name = ["aid_*", "rpt_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# disturbance, at most 3% of the base's instances: the base holds 56,524 instances with fill
# and tap cells left out, as the ECO's disturbance script counts them, and 3% of that is 1,695.72, so each
# count is held to 1,695 (written by eco/eco_limits.py from the base's final database)
[[goal]]
figure = "cells_added"
max = 1695

[[goal]]
figure = "cells_resized"
max = 1695

[[goal]]
figure = "cells_moved"
max = 1695

[[goal]]
figure = "cells_disturbed"
value = "cells_added + cells_resized + cells_moved"
max = 1695

# what the ECO keeps from the base
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# the base's die, 3,832 x 958 um
[[goal]]
figure = "die_area_um2"
min = 3671055
max = 3671057
