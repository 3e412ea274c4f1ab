include = "signoff/cipher_lane.limits.toml"
design = "designs/cipher_lane.json"

[files]
synth = "build/lane_flow/results/asap7/cipher_lane/base/1_2_yosys.v"
odb = "build/lane_flow/results/asap7/cipher_lane/base/6_final.odb"
gds = "build/lane_flow/results/asap7/cipher_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cipher_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cipher_lane.shift.sdc"]

# written port budgets, against the mean clock arrival at the lane's registers; every input but
# scan_in comes from a top register, which changes it no earlier than 15 ps after that arrival, and
# scan_in keeps 0 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.015, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.015, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the synchronizer stages for a scan flop and stitches two chains after global placement"

# The S-box tables read the state register, and synthesis maps each table to a ROM with the register
# moved to its output, so the netlist holds u_engine.u_round.g_sbox[*].u_sbox.out_byte in its place
[[retimed]]
registers = ["u_engine.state*"]
reason = "Yosys turns each S-box case table into a ROM and moves the state register through it to the ROM's output, 128 flops for 128"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer for test_mode to bypass; the port keeps the partitions' test interface alike"

# feed points where the top's via stacks land on the M5 straps of u_lane0, under the top's M8 straps
# 10.8 um apart; printed from the top's floorplan by scripts/ir_hier.py --sources.
# The mirrored lanes of the south row get the same pitch at other heights.
[power]
sources.VDD = [["M5", 3.972, 6.04], ["M5", 3.972, 16.84], ["M5", 3.972, 27.64], ["M5", 3.972, 38.44], ["M5", 3.972, 49.24], ["M5", 9.372, 6.04], ["M5", 9.372, 16.84], ["M5", 9.372, 27.64], ["M5", 9.372, 38.44], ["M5", 9.372, 49.24], ["M5", 14.772, 6.04], ["M5", 14.772, 16.84], ["M5", 14.772, 27.64], ["M5", 14.772, 38.44], ["M5", 14.772, 49.24], ["M5", 20.172, 6.04], ["M5", 20.172, 16.84], ["M5", 20.172, 27.64], ["M5", 20.172, 38.44], ["M5", 20.172, 49.24], ["M5", 25.572, 6.04], ["M5", 25.572, 16.84], ["M5", 25.572, 27.64], ["M5", 25.572, 38.44], ["M5", 25.572, 49.24], ["M5", 30.972, 6.04], ["M5", 30.972, 16.84], ["M5", 30.972, 27.64], ["M5", 30.972, 38.44], ["M5", 30.972, 49.24], ["M5", 36.372, 6.04], ["M5", 36.372, 16.84], ["M5", 36.372, 27.64], ["M5", 36.372, 38.44], ["M5", 36.372, 49.24], ["M5", 41.772, 6.04], ["M5", 41.772, 16.84], ["M5", 41.772, 27.64], ["M5", 41.772, 38.44], ["M5", 41.772, 49.24], ["M5", 47.172, 6.04], ["M5", 47.172, 16.84], ["M5", 47.172, 27.64], ["M5", 47.172, 38.44], ["M5", 47.172, 49.24], ["M5", 52.572, 6.04], ["M5", 52.572, 16.84], ["M5", 52.572, 27.64], ["M5", 52.572, 38.44], ["M5", 52.572, 49.24], ["M5", 57.972, 6.04], ["M5", 57.972, 16.84], ["M5", 57.972, 27.64], ["M5", 57.972, 38.44], ["M5", 57.972, 49.24], ["M5", 63.372, 6.04], ["M5", 63.372, 16.84], ["M5", 63.372, 27.64], ["M5", 63.372, 38.44], ["M5", 63.372, 49.24], ["M5", 68.772, 6.04], ["M5", 68.772, 16.84], ["M5", 68.772, 27.64], ["M5", 68.772, 38.44], ["M5", 68.772, 49.24], ["M5", 74.172, 6.04], ["M5", 74.172, 16.84], ["M5", 74.172, 27.64], ["M5", 74.172, 38.44], ["M5", 74.172, 49.24], ["M5", 79.572, 6.04], ["M5", 79.572, 16.84], ["M5", 79.572, 27.64], ["M5", 79.572, 38.44], ["M5", 79.572, 49.24], ["M5", 84.972, 6.04], ["M5", 84.972, 16.84], ["M5", 84.972, 27.64], ["M5", 84.972, 38.44], ["M5", 84.972, 49.24], ["M5", 90.372, 6.04], ["M5", 90.372, 16.84], ["M5", 90.372, 27.64], ["M5", 90.372, 38.44], ["M5", 90.372, 49.24]]
sources.VSS = [["M5", 3.78, 2.84], ["M5", 3.78, 13.64], ["M5", 3.78, 24.44], ["M5", 3.78, 35.24], ["M5", 3.78, 46.04], ["M5", 3.78, 56.84], ["M5", 9.18, 2.84], ["M5", 9.18, 13.64], ["M5", 9.18, 24.44], ["M5", 9.18, 35.24], ["M5", 9.18, 46.04], ["M5", 9.18, 56.84], ["M5", 14.58, 2.84], ["M5", 14.58, 13.64], ["M5", 14.58, 24.44], ["M5", 14.58, 35.24], ["M5", 14.58, 46.04], ["M5", 14.58, 56.84], ["M5", 19.98, 2.84], ["M5", 19.98, 13.64], ["M5", 19.98, 24.44], ["M5", 19.98, 35.24], ["M5", 19.98, 46.04], ["M5", 19.98, 56.84], ["M5", 25.38, 2.84], ["M5", 25.38, 13.64], ["M5", 25.38, 24.44], ["M5", 25.38, 35.24], ["M5", 25.38, 46.04], ["M5", 25.38, 56.84], ["M5", 30.78, 2.84], ["M5", 30.78, 13.64], ["M5", 30.78, 24.44], ["M5", 30.78, 35.24], ["M5", 30.78, 46.04], ["M5", 30.78, 56.84], ["M5", 36.18, 2.84], ["M5", 36.18, 13.64], ["M5", 36.18, 24.44], ["M5", 36.18, 35.24], ["M5", 36.18, 46.04], ["M5", 36.18, 56.84], ["M5", 41.58, 2.84], ["M5", 41.58, 13.64], ["M5", 41.58, 24.44], ["M5", 41.58, 35.24], ["M5", 41.58, 46.04], ["M5", 41.58, 56.84], ["M5", 46.98, 2.84], ["M5", 46.98, 13.64], ["M5", 46.98, 24.44], ["M5", 46.98, 35.24], ["M5", 46.98, 46.04], ["M5", 46.98, 56.84], ["M5", 52.38, 2.84], ["M5", 52.38, 13.64], ["M5", 52.38, 24.44], ["M5", 52.38, 35.24], ["M5", 52.38, 46.04], ["M5", 52.38, 56.84], ["M5", 57.78, 2.84], ["M5", 57.78, 13.64], ["M5", 57.78, 24.44], ["M5", 57.78, 35.24], ["M5", 57.78, 46.04], ["M5", 57.78, 56.84], ["M5", 63.18, 2.84], ["M5", 63.18, 13.64], ["M5", 63.18, 24.44], ["M5", 63.18, 35.24], ["M5", 63.18, 46.04], ["M5", 63.18, 56.84], ["M5", 68.58, 2.84], ["M5", 68.58, 13.64], ["M5", 68.58, 24.44], ["M5", 68.58, 35.24], ["M5", 68.58, 46.04], ["M5", 68.58, 56.84], ["M5", 73.98, 2.84], ["M5", 73.98, 13.64], ["M5", 73.98, 24.44], ["M5", 73.98, 35.24], ["M5", 73.98, 46.04], ["M5", 73.98, 56.84], ["M5", 79.38, 2.84], ["M5", 79.38, 13.64], ["M5", 79.38, 24.44], ["M5", 79.38, 35.24], ["M5", 79.38, 46.04], ["M5", 79.38, 56.84], ["M5", 84.78, 2.84], ["M5", 84.78, 13.64], ["M5", 84.78, 24.44], ["M5", 84.78, 35.24], ["M5", 84.78, 46.04], ["M5", 84.78, 56.84], ["M5", 90.18, 2.84], ["M5", 90.18, 13.64], ["M5", 90.18, 24.44], ["M5", 90.18, 35.24], ["M5", 90.18, 46.04], ["M5", 90.18, 56.84]]

# the slot cache's SRAMs, which the top-level bench simulates around the lane
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
