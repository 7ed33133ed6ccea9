include = "signoff/leman_vps.limits.toml"
design = "design.json"
patience = 4

# The tile's results folder; CI points it at its own tile run.
[vars]
tile_work = "build/vps_tile"

[files]
synth = "build/leman_vps/results/asap7/leman_vps/base/1_2_yosys.v"
odb = "build/leman_vps/results/asap7/leman_vps/base/6_final.odb"
gds = "build/leman_vps/results/asap7/leman_vps/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/leman_vps.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/leman_vps.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "vps_tile"
lef = "$tile_work/results/asap7/vps_tile/base/vps_tile.lef"
gds = "$tile_work/results/asap7/vps_tile/base/6_final.gds"
lib = { slow = "$tile_work/views/vps_tile_ss.lib", typical = "$tile_work/views/vps_tile_tt.lib", fast = "$tile_work/views/vps_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are added in the layout, which continues each chain from its last tile over the top's own flops to scan_out"
