set global_placement_options {-random_seed 1}

# The tree builder spends skew on timing unless -max_skew bounds it.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# The repair stage pads only the ends that miss the margin, not those that
# meet it narrowly.
set repair_options {-hold_missed_only}
