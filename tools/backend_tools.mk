# CLOCK TREE
# The router's own limit on skew; without it the tree builder spends skew on timing.
export CTS_TOOL_ARGS := -max_skew 0.15

# VIEWS
# Timing models and the abstract come from the router, one corner to a session.
views_layout = $(layout)

# HAND-OFF NETLIST
# The finished database is proved equal to the RTL in a folder of its own, so that the proof of the placed
# netlist that CI keeps is left as it is. The done file stands only after a passing proof.
HANDOFF_PROOF_DIR = $(BUILD)/equivalence_final
HANDOFF_PROOF = $(HANDOFF_PROOF_DIR)/eqcheck.done
prove_handoff = $(MAKE) --no-print-directory EQUIVALENCE_STAGE=11_finish EQUIVALENCE_DIR=$(HANDOFF_PROOF_DIR) equivalence

# ECO ROUTING
# The router cures antennas with metal bridges alone under this option, so the ECO adds no cell.
export ECO_ROUTE_ARGS := -bridge_antennas
