# ----------------------------------------------------------------------------
# hmt_tile.common.toml  Tile settings shared by the sign-off of each release
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow"

# Every port is registered in the tile and again in the spine. The budgets are
# the spine's part of each path, derived in the functional SDC.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Power and drop over the pixel stream of the workload run alone, which the
# bench marks by its first and last accepted beat; the run's reset and
# configuration before it would more than halve the average.
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"
