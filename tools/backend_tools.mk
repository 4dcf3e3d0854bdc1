# CLOCK TREE
# The router's own limit on skew; without it the tree builder spends skew on timing.
export CTS_TOOL_ARGS := -max_skew 0.15

# VIEWS
# Timing models and the abstract come from the router, one corner to a session.
views_layout = $(layout)
