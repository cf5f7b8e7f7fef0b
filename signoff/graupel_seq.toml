include = "signoff/graupel_seq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/graupel_seq.v"
def = "build/flow/results/ihp-sg13g2/graupel_seq/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/graupel_seq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
