include = "signoff/sdi_gateway.limits.toml"
design = "designs/sdi_gateway.json"
patience = 4

[files]
synth = "build/sdi_gateway/synth/sdi_gateway.v"
odb = "build/sdi_gateway/final/sdi_gateway.odb"
gds = "build/sdi_gateway/final/sdi_gateway.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "sdi_channel"
lef = "build/sdi_channel/views/sdi_channel.lef"
gds = "build/sdi_channel/final/sdi_channel.gds"
lib = { slow = "build/sdi_channel/views/sdi_channel_slow.lib", typical = "build/sdi_channel/views/sdi_channel_typ.lib", fast = "build/sdi_channel/views/sdi_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sdi_gateway.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdi_gateway.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
