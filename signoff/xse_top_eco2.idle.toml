include = "signoff/xse_top_eco2.common.toml"

# idle load for the power account, in a run of its own with --only power; the window is the
# power script's, which the account compares with its own
[power]
workload = "test=idle"
from_ns = 8454
to_ns = 56933
