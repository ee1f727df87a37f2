# the layout tool evens out the standing clock trees once the grade's clock plan has moved registers onto the
# macros' leaves, within the tree's skew bound; rounds that cost setup slack are not kept
repair_clock_tree -max_skew $::cts_max_skew
