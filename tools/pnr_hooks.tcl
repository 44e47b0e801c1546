# TREE BUILDER
# The builder spends skew on timing unless -max_skew bounds it, so the bound comes from the tree settings.
set tree_tool_options [list -max_skew $::clock_max_skew]

# LATE CHANGE
# The router's incremental step places the cells that an edit added and routes the nets whose pins changed,
# fillers giving way, and returns overflow, violations and slack. Its first call opens the session.
proc begin_change {} {
    follow_edits
}

proc finish_change {} {
    return [follow_edits -detailed]
}
