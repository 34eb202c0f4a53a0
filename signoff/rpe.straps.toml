# No bump sources: the analysis then feeds each rail over its M9 straps, the block's supply pins,
# which measures the drop of the block's own grid alone
