# hand-off: whole paths through the partitions
# The block's own constraints bound its share of each partition budget at
# the partitions' pins, for the block's repairs, and end the paths at the
# partitions' inputs there. The block's layout meets those budgets (make
# partition-budgets in the block's sign-off). A user times the block's whole
# paths through the partitions' timing views instead, as the block's flat
# timing does, so this file leaves the bounds out.
set ::whole_paths 1
