# --------------------------------------------------------------------
# scan_chain_long.jq
# Chain description with one flip-flop too many in chain 5
# --------------------------------------------------------------------

# Chain 5 claims a flip-flop that the netlist does not have, so its scan
# output follows its input one shift earlier than described.
.chains |= map(if .chain == 5 then
  .length += 1 | .elements += [{"name": "absent", "kind": "flop", "inverting": false}]
else . end)
| .groups |= map(if .group == 1 then .flops += 1 else . end)
