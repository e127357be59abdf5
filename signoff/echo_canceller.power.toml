# ==============================================================================
# echo_canceller.power.toml: sign-off power in the workload's peak window
# ==============================================================================

# Power is averaged over the workload's last 40 sample periods, in which every
# lane of all four channels sweeps over a full history. That is the
# specification's peak case of all four channels adapting both stages at full
# step on full-scale, uncorrelated data. The bench prints both ends of the window.
[power]
workload = "test=workload"
from_ns  = "adapt_start_ns"
to_ns    = "adapt_end_ns"
