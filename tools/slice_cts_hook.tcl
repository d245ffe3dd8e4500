# tree limits of the slice
# the tree builder spends skew on timing unless a limit bounds it, so the plan's skew is given here with a
# reserve for routing. leaves may reach 55 ps at SS, which keeps the tree at six levels and under 60 ps at TT.
lappend clock_tree_options -max_skew $clock_skew_limit -max_slew $clock_slew_limit
