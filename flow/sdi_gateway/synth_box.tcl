# The partition box has no Liberty area here, which the hierarchy cost
# estimate needs. Give it a nominal cost, since it is kept whole anyway.
setattr -mod -set gate_cost_equivalent 1 =sdi_channel
setattr -mod -set keep_hierarchy 1 =sdi_channel
