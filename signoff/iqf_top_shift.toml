include = "signoff/iqf_top.toml"

# power and drop in shift, from the shift run's chains at 25 MHz
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"

# each partition's own power in shift, from the shift configuration's run of the partition (power_mw), which
# make signoff-shift compares with this figure
[power.macro_mw]
iqf_link = 11.065
