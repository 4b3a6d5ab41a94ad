include = "signoff/xse_top_eco2.common.toml"

# partial load for the power account, in a run of its own with --only power; the window is the
# power script's, which the account compares with its own
[power]
workload = "test=partial"
from_ns = 506969
to_ns = 1029236
