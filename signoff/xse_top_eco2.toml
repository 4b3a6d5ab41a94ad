include = "signoff/xse_top_eco2.common.toml"

# full load: the workload run's own window
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
