# The power check on the narrowband part of the rate_switch run
# The window is input samples 700 to 3200 of its narrowband segment, as
# `make mode-activity` prints it, the loud part of tests/cases/rate_switch.hex.
include = "signoff/typhoon_dpd.toml"
name = "typhoon_dpd"

[power]
mode = "narrowband"
workload = "test=rate_switch"
from_ns = 8080
to_ns = 11470
