# the block's configuration with the power taken over the workload's mixed traffic window alone, between the
# bench's power_window FIGURE lines: a second power figure, which the power goal does not use
include = ["signoff/offing_rse.toml"]

[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
