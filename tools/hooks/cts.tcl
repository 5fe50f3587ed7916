# the tree builder trades skew for slack unless it is bounded
lappend tree_options -max_skew 0.25
