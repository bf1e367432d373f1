# TREE SKEW
# The layout tool's tree builder spends skew on data paths unless a limit
# bounds it. The limit keeps port registers within the 300 ps of the mean
# clock arrival that port budgets allow.
lappend cts_tool_args -max_skew 0.25
