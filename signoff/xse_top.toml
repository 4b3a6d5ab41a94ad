include = "signoff/xse_top.common.toml"

# full load: the workload run's own window
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# the cut-window sweep must fail on a block that closes a precinct whose middle start
# comes two cycles after the cut, where the specification requires the middle coding
[[fault]]
patch = "tests/faults/cut_edge_start_codes_closed.patch"
fails = "bench"

# the next frame's packet in the half of the ended frame's last precinct
[[fault]]
patch = "tests/faults/next_packet_skips_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ended_start_matched_by_index.patch"
fails = "bench"
