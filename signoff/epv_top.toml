include = "signoff/epv_top.limits.toml"
design = "design.json"

# the flow variants whose layouts are judged (make's TOP_VARIANT and SLOT_VARIANT); synthesis is shared
[vars]
views = "build/top_flow/views"
variant = "base"
slot_variant = "base"

[files]
synth = "build/top_flow/results/asap7/epv_top/base/1_2_yosys.v"
odb = "build/top_flow/results/asap7/epv_top/$variant/6_final.odb"
gds = "build/top_flow/results/asap7/epv_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/epv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/epv_top.shift.sdc"]

# hardened partitions, by the views written from their own layouts one corner a session, and their whole
# sign-off runs as make signoff writes them (the levels check)
[[macro]]
name = "cipher_lane"
lef = "$views/cipher_lane.lef"
gds = "build/lane_flow/results/asap7/cipher_lane/base/6_final.gds"
lib = { slow = "$views/cipher_lane_slow.lib", typical = "$views/cipher_lane_typ.lib", fast = "$views/cipher_lane_fast.lib" }
report = "build/signoff_full/cipher_lane/report.json"

[[macro]]
name = "slot_cache"
lef = "$views/slot_cache.lef"
gds = "build/slot_flow/results/asap7/slot_cache/$slot_variant/6_final.gds"
lib = { slow = "$views/slot_cache_slow.lib", typical = "$views/slot_cache_typ.lib", fast = "$views/slot_cache_fast.lib" }
report = "build/signoff_full/slot_cache/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# status format
[[allow]]
what = "constant_output"
names = ["status_data[47]", "status_data[46]", "status_data[45]", "status_data[44]", "status_data[43]", "status_data[42]", "status_data[41]", "status_data[40]", "status_data[39]", "status_data[38]", "status_data[37]", "status_data[36]", "status_data[35]", "status_data[34]", "status_data[33]", "status_data[32]", "status_data[15]", "status_data[14]", "status_data[13]", "status_data[12]", "status_data[11]", "status_data[10]", "status_data[9]", "status_data[8]", "status_data[7]", "status_data[6]"]
reason = "bits 47 to 32 and 15 to 8 of a status are reserved and zero, and bits 7 and 6 of its lane number are zero with four lanes"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "each partition stitches its two chains in its own flow, and the top's six are stitched by location after global placement"

# register port between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_front_end.cross_req", "u_register_file.cross_ack", "u_register_file.clk_alive"]
reason = "the port's four-phase request and acknowledge, and the level that tells the cfg_clk side that clk is out of reset, each pass a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_front_end.u_request.q"]
to = ["u_register_file.u_access.q"]
reason = "write flag, address and data are held from the request's launch until its acknowledge falls, and are taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.u_read.q"]
to = ["u_register_front_end.reg_rdata", "u_register_front_end.reg_err"]
reason = "read data and error are held while the acknowledge is high, and are taken when the synchronized acknowledge rises"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_clk_reset.stage1", "u_clk_reset.stage2"]
reason = "reset_sync asserts at once and releases two clk edges after the pin"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset.stage2"]
reason = "reset_sync asserts at once and releases two cfg_clk edges after the pin"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "cfg_rst_n"]
reason = "test_mode bypasses both reset synchronizers, so that the tester drives the resets directly while the chains shift"
