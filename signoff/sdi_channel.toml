include = "signoff/sdi_channel.limits.toml"
design = "designs/sdi_channel.json"
patience = 4

[files]
synth = "build/sdi_channel/synth/sdi_channel.v"
odb = "build/sdi_channel/final/sdi_channel.odb"
gds = "build/sdi_channel/final/sdi_channel.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sdi_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdi_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
