# TREE BUILDER
# The builder spends skew on timing unless -max_skew bounds it, so the bound comes from the tree settings.
set tree_tool_options [list -max_skew $::clock_max_skew]
