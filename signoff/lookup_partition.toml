include = "signoff/lookup_partition.limits.toml"
design = "designs/lookup_partition.json"

# The flow's work area; an ECO's copy is judged with -D work=build/ecowork
[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/lookup_partition/base/1_2_yosys.v"
odb = "$work/results/asap7/lookup_partition/base/6_final.odb"
gds = "$work/results/asap7/lookup_partition/base/6_final.gds"

# Every partition port is registered on both sides, so the cycle is split
# between the top's launch and wire and the partition's own capture.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/lookup_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lookup_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The match record's reserved bits are zero, and the top fills in its partition field.
[[allow]]
what = "constant_output"
names = ["match_data[16]", "match_data[17]", "match_data[18]", "match_data[19]", "match_data[20]",
         "match_data[21]", "match_data[22]", "match_data[24]", "match_data[25]"]
reason = "bits 16 to 22 of a match record are reserved and zero, and bits 24 and 25 carry the partition number, which the top inserts"

# Macros of the top's bench, which tests the partition in place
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
