include = "signoff/vps_tile.limits.toml"
design = "designs/vps_tile.json"

[files]
synth = "build/vps_tile/results/asap7/vps_tile/base/1_2_yosys.v"
odb = "build/vps_tile/results/asap7/vps_tile/base/6_final.odb"
gds = "build/vps_tile/results/asap7/vps_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/vps_tile.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/vps_tile.sdc"]
vars = { MODE = "shift" }

# The tile holds no SRAM; these entries give the top-level bench, which tests
# the tile where it stands, its SRAM models.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL declares the ports with outputs tied low"

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
