# The partition box has no Liberty area here, which the hierarchy cost
# estimate needs. Give it a nominal cost, since it is kept whole anyway.
setattr -mod -set gate_cost_equivalent 1 =sdi_channel
setattr -mod -set keep_hierarchy 1 =sdi_channel

# FLOORPLAN GROUPS
# The floorplan places these units by their instance names, so they keep
# their hierarchy even where they fall under the size threshold.
setattr -mod -set keep_hierarchy 1 channel_port fs_pass_stage ring_node {$paramod*deskew_fifo*}
