# Clock tree bounds in the tree builder's own options, read by each level's config.mk
# $(1) skew bound and $(2) sink slew bound, in ps
tree_bounds = -max_skew $(1) -max_sink_slew $(2)
# $(1) slew aim at the register clock pins, in ps, where the default aim would make the
# leaf clusters smaller than the leaf buffers can drive
leaf_slew = -max_slew $(1)
