include = "signoff/alderney_ave.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
