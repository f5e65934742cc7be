# laypnr spends skew on timing unless -max_skew bounds it.
clock_tree_synthesis -max_skew $::clock_skew_limit
