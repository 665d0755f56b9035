# The power check on the wideband part of the rate_switch run
# The window is input samples 400 to 2900 of its first wideband segment, as
# `make mode-activity` prints it, for comparison with power_narrowband.toml.
include = "signoff/typhoon_dpd.toml"
name = "typhoon_dpd"

[power]
mode = "wideband"
workload = "test=rate_switch"
from_ns = 3661
to_ns = 6161
