# The routed clock trees evened out on extracted wires, with this layout tool's own command.
# The tree builder balances on estimated wires. Once routed, the long nets of the east branches
# carried up to a third more capacitance than estimated and the west's upper-layer trunks less
# resistance, so the east end came about 0.2 ns after the west. The command resizes and adds tree
# cells, reroutes what it touched and extracts again, round by round, keeping a round only where
# the skew falls. Its skew counts the memories' early clocks, so the limit of 0.1 ns is never met
# and all four rounds run; the memories' lead stays in its window by the own clock check.
repair_clock_tree -max_skew 0.1 -no_timing -judge_by skew -rounds 4 -more_rounds \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
