# the clustering after the swap with a leaf size one smaller
s/^set after \[insert_ungated_leaves core_clk \$ungated_leaf_size\]/set after [insert_ungated_leaves core_clk [expr {$ungated_leaf_size - 1}]]/
