# tree limits of the top
# as in the slice, the tree builder's own skew and slew limits bound the tree, with a reserve for routing.
lappend clock_tree_options -max_skew $clock_skew_limit -max_slew $clock_slew_limit
