# Bad input for make path-groups: the mission-mode constraints with every path launched
# by the bus clock cut, which must leave the bus group empty and its endpoints in no group.
source constraints/rce_func.sdc
set_false_path -from [get_clocks hclk]
