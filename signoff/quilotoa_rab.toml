include = ["signoff/quilotoa_rab.limits.toml", "signoff/quilotoa_rab.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/quilotoa_rab/1_synth.v"
odb = "build/quilotoa_rab/6_final.odb"
gds = "build/quilotoa_rab/6_final.gds"

[[mode]]
name = "full"
sdc = ["sdc/quilotoa_rab_full.sdc"]

[[mode]]
name = "reduced"
sdc = ["sdc/quilotoa_rab_reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/quilotoa_rab_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the flow after floorplan and global placement"

# Outline at RTL freeze (commit 351731c), from 54% utilization; the plan
# derives it
[[goal]]
figure = "die_area_um2"
max = 41574.0
