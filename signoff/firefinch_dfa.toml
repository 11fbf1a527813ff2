include = ["signoff/firefinch_dfa.limits.toml", "flow/firefinch_dfa/power_sources.toml"]
design = "design.json"
related_clocks = [["clk", "ctrl_clk"]]
# The top's drc, lvs and timing sessions run with four partitions flattened in.
patience = 3

[files]
synth = "build/topflow/results/asap7/firefinch_dfa/base/1_2_yosys.v"
odb = "build/topflow/results/asap7/firefinch_dfa/base/6_final.odb"
gds = "build/topflow/results/asap7/firefinch_dfa/base/6_final.gds"

# The scan ports carry no functional path, since scan_en holds every scan mux.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
modes = ["func"]
reason = "control reset pin, asserted asynchronously and released through reset_sync on ctrl_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronisers, so the tester drives the resets directly"

[[mode]]
name = "func"
sdc = ["constraints/firefinch_dfa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firefinch_dfa_shift.sdc"]

# The hardened partition: the views that the top was built with, copied from the
# partition's flow by make abstract-firefinch_dfa, and its routed layout.
[[macro]]
name = "lookup_partition"
lef = "build/topflow/abstract/lookup_partition.lef"
gds = "build/flow/results/asap7/lookup_partition/base/6_final.gds"
lib = { slow = "build/topflow/abstract/lookup_partition_slow.lib", typical = "build/topflow/abstract/lookup_partition_typical.lib", fast = "build/topflow/abstract/lookup_partition_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[fault]]
name = "xcheck_unreset"
patch = "tests/faults/xcheck_unreset.patch"
command = "python3 scripts/xcheck.py"
says = "XCHECK FAIL"

[[fault]]
name = "scan_mixed_clocks"
build = "FAULT_DB_IN=build/topflow/results/asap7/firefinch_dfa/base/6_final.odb FAULT_DB_OUT=build/topflow/results/asap7/firefinch_dfa/base/6_final.odb openroad -exit -no_init tests/faults/scan_mixed_clocks.tcl"
command = "make check-scan-clocks-firefinch_dfa"
says = "mixes clk and ctrl_clk"
needs = ["build/topflow/results/asap7/firefinch_dfa/base/6_final.odb"]
