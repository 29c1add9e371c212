set global_placement_options {-random_seed 1}
