include = "signoff/xse_top.common.toml"

# the bench must fail on a reference input that lacks the matching of packets to their frame
# and precinct
[[fault]]
patch = "tests/faults/packet_frame_at_queue_pop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/late_at_last_start_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_first_packet_freed.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ended_start_matched_by_index.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/next_packet_skips_wait.patch"
fails = "bench"

# the cut frames must fail on a block whose second production of a precinct reads a
# line or a high-pass row that the first production or the cut line has replaced
[[fault]]
patch = "tests/faults/redo_reads_odd_line.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/redo_high_pass_from_store.patch"
fails = "bench"

# full load: the workload run's own window
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
