include = "signoff/slot_cache.limits.toml"
design = "designs/slot_cache.json"

# the flow variant whose layout is judged (make's SLOT_VARIANT); synthesis is shared
[vars]
variant = "base"

[files]
synth = "build/slot_flow/results/asap7/slot_cache/base/1_2_yosys.v"
odb = "build/slot_flow/results/asap7/slot_cache/$variant/6_final.odb"
gds = "build/slot_flow/results/asap7/slot_cache/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slot_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slot_cache.shift.sdc"]

# port budgets of the budget documents; outputs other than scan are held 30 ps past the mean arrival
[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["update_*", "flush_valid"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["resp_*", "flush_done"]
modes = ["func"]
output_ns = [-0.030, 0.720]

[[timing.port]]
name = ["init_done"]
modes = ["func"]
output_ns = [-0.030, 0.300]

[[timing.port]]
name = ["line_req_valid", "line_req_write", "line_req_addr*", "line_req_beat*", "line_req_data*", "fill_credit"]
modes = ["func"]
output_ns = [-0.030, 0.450]

[[timing.port]]
name = ["line_req_credit", "fill_valid", "fill_addr*", "fill_beat*", "fill_data*"]
modes = ["func"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the top's clock branch and repeaters
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slot cache has no reset synchronizer for test_mode to bypass; the port keeps the partitions' test interface alike"

# feed points where the top's via stacks land on the M5 straps of u_slot_cache, under the top's M8 straps
# 10.8 um apart; printed from the top's floorplan by scripts/ir_hier.py --sources.
[power]
sources.VDD = [["M5", 3.972, 5.492], ["M5", 3.972, 16.292], ["M5", 3.972, 27.092], ["M5", 3.972, 37.892], ["M5", 3.972, 48.692], ["M5", 3.972, 59.492], ["M5", 3.972, 70.292], ["M5", 3.972, 81.092], ["M5", 3.972, 91.892], ["M5", 3.972, 102.692], ["M5", 3.972, 113.492], ["M5", 3.972, 124.292], ["M5", 9.372, 5.492], ["M5", 9.372, 16.292], ["M5", 9.372, 27.092], ["M5", 9.372, 37.892], ["M5", 9.372, 48.692], ["M5", 9.372, 59.492], ["M5", 9.372, 70.292], ["M5", 9.372, 81.092], ["M5", 9.372, 91.892], ["M5", 9.372, 102.692], ["M5", 9.372, 113.492], ["M5", 9.372, 124.292], ["M5", 14.772, 5.492], ["M5", 14.772, 16.292], ["M5", 14.772, 27.092], ["M5", 14.772, 37.892], ["M5", 14.772, 48.692], ["M5", 14.772, 59.492], ["M5", 14.772, 70.292], ["M5", 14.772, 81.092], ["M5", 14.772, 91.892], ["M5", 14.772, 102.692], ["M5", 14.772, 113.492], ["M5", 14.772, 124.292], ["M5", 20.172, 5.492], ["M5", 20.172, 16.292], ["M5", 20.172, 27.092], ["M5", 20.172, 37.892], ["M5", 20.172, 48.692], ["M5", 20.172, 59.492], ["M5", 20.172, 70.292], ["M5", 20.172, 81.092], ["M5", 20.172, 91.892], ["M5", 20.172, 102.692], ["M5", 20.172, 113.492], ["M5", 20.172, 124.292], ["M5", 25.572, 5.492], ["M5", 25.572, 16.292], ["M5", 25.572, 27.092], ["M5", 25.572, 37.892], ["M5", 25.572, 48.692], ["M5", 25.572, 59.492], ["M5", 25.572, 70.292], ["M5", 25.572, 81.092], ["M5", 25.572, 91.892], ["M5", 25.572, 102.692], ["M5", 25.572, 113.492], ["M5", 25.572, 124.292], ["M5", 30.972, 5.492], ["M5", 30.972, 16.292], ["M5", 30.972, 27.092], ["M5", 30.972, 37.892], ["M5", 30.972, 48.692], ["M5", 30.972, 59.492], ["M5", 30.972, 70.292], ["M5", 30.972, 81.092], ["M5", 30.972, 91.892], ["M5", 30.972, 102.692], ["M5", 30.972, 113.492], ["M5", 30.972, 124.292], ["M5", 36.372, 5.492], ["M5", 36.372, 16.292], ["M5", 36.372, 27.092], ["M5", 36.372, 37.892], ["M5", 36.372, 48.692], ["M5", 36.372, 59.492], ["M5", 36.372, 70.292], ["M5", 36.372, 81.092], ["M5", 36.372, 91.892], ["M5", 36.372, 102.692], ["M5", 36.372, 113.492], ["M5", 36.372, 124.292], ["M5", 41.772, 5.492], ["M5", 41.772, 16.292], ["M5", 41.772, 27.092], ["M5", 41.772, 37.892], ["M5", 41.772, 48.692], ["M5", 41.772, 59.492], ["M5", 41.772, 70.292], ["M5", 41.772, 81.092], ["M5", 41.772, 91.892], ["M5", 41.772, 102.692], ["M5", 41.772, 113.492], ["M5", 41.772, 124.292], ["M5", 47.172, 5.492], ["M5", 47.172, 16.292], ["M5", 47.172, 27.092], ["M5", 47.172, 37.892], ["M5", 47.172, 48.692], ["M5", 47.172, 59.492], ["M5", 47.172, 70.292], ["M5", 47.172, 81.092], ["M5", 47.172, 91.892], ["M5", 47.172, 102.692], ["M5", 47.172, 113.492], ["M5", 47.172, 124.292], ["M5", 52.572, 5.492], ["M5", 52.572, 16.292], ["M5", 52.572, 27.092], ["M5", 52.572, 37.892], ["M5", 52.572, 48.692], ["M5", 52.572, 59.492], ["M5", 52.572, 70.292], ["M5", 52.572, 81.092], ["M5", 52.572, 91.892], ["M5", 52.572, 102.692], ["M5", 52.572, 113.492], ["M5", 52.572, 124.292], ["M5", 57.972, 5.492], ["M5", 57.972, 16.292], ["M5", 57.972, 27.092], ["M5", 57.972, 37.892], ["M5", 57.972, 48.692], ["M5", 57.972, 59.492], ["M5", 57.972, 70.292], ["M5", 57.972, 81.092], ["M5", 57.972, 91.892], ["M5", 57.972, 102.692], ["M5", 57.972, 113.492], ["M5", 57.972, 124.292], ["M5", 63.372, 5.492], ["M5", 63.372, 16.292], ["M5", 63.372, 27.092], ["M5", 63.372, 37.892], ["M5", 63.372, 48.692], ["M5", 63.372, 59.492], ["M5", 63.372, 70.292], ["M5", 63.372, 81.092], ["M5", 63.372, 91.892], ["M5", 63.372, 102.692], ["M5", 63.372, 113.492], ["M5", 63.372, 124.292], ["M5", 68.772, 5.492], ["M5", 68.772, 16.292], ["M5", 68.772, 27.092], ["M5", 68.772, 37.892], ["M5", 68.772, 48.692], ["M5", 68.772, 59.492], ["M5", 68.772, 70.292], ["M5", 68.772, 81.092], ["M5", 68.772, 91.892], ["M5", 68.772, 102.692], ["M5", 68.772, 113.492], ["M5", 68.772, 124.292], ["M5", 74.172, 5.492], ["M5", 74.172, 16.292], ["M5", 74.172, 27.092], ["M5", 74.172, 37.892], ["M5", 74.172, 48.692], ["M5", 74.172, 59.492], ["M5", 74.172, 70.292], ["M5", 74.172, 81.092], ["M5", 74.172, 91.892], ["M5", 74.172, 102.692], ["M5", 74.172, 113.492], ["M5", 74.172, 124.292], ["M5", 79.572, 5.492], ["M5", 79.572, 16.292], ["M5", 79.572, 27.092], ["M5", 79.572, 37.892], ["M5", 79.572, 48.692], ["M5", 79.572, 59.492], ["M5", 79.572, 70.292], ["M5", 79.572, 81.092], ["M5", 79.572, 91.892], ["M5", 79.572, 102.692], ["M5", 79.572, 113.492], ["M5", 79.572, 124.292], ["M5", 84.972, 5.492], ["M5", 84.972, 16.292], ["M5", 84.972, 27.092], ["M5", 84.972, 37.892], ["M5", 84.972, 48.692], ["M5", 84.972, 59.492], ["M5", 84.972, 70.292], ["M5", 84.972, 81.092], ["M5", 84.972, 91.892], ["M5", 84.972, 102.692], ["M5", 84.972, 113.492], ["M5", 84.972, 124.292], ["M5", 90.372, 5.492], ["M5", 90.372, 16.292], ["M5", 90.372, 27.092], ["M5", 90.372, 37.892], ["M5", 90.372, 48.692], ["M5", 90.372, 59.492], ["M5", 90.372, 70.292], ["M5", 90.372, 81.092], ["M5", 90.372, 91.892], ["M5", 90.372, 102.692], ["M5", 90.372, 113.492], ["M5", 90.372, 124.292]]
sources.VSS = [["M5", 3.78, 2.292], ["M5", 3.78, 13.092], ["M5", 3.78, 23.892], ["M5", 3.78, 34.692], ["M5", 3.78, 45.492], ["M5", 3.78, 56.292], ["M5", 3.78, 67.092], ["M5", 3.78, 77.892], ["M5", 3.78, 88.692], ["M5", 3.78, 99.492], ["M5", 3.78, 110.292], ["M5", 3.78, 121.092], ["M5", 3.78, 131.892], ["M5", 9.18, 2.292], ["M5", 9.18, 13.092], ["M5", 9.18, 23.892], ["M5", 9.18, 34.692], ["M5", 9.18, 45.492], ["M5", 9.18, 56.292], ["M5", 9.18, 67.092], ["M5", 9.18, 77.892], ["M5", 9.18, 88.692], ["M5", 9.18, 99.492], ["M5", 9.18, 110.292], ["M5", 9.18, 121.092], ["M5", 9.18, 131.892], ["M5", 14.58, 2.292], ["M5", 14.58, 13.092], ["M5", 14.58, 23.892], ["M5", 14.58, 34.692], ["M5", 14.58, 45.492], ["M5", 14.58, 56.292], ["M5", 14.58, 67.092], ["M5", 14.58, 77.892], ["M5", 14.58, 88.692], ["M5", 14.58, 99.492], ["M5", 14.58, 110.292], ["M5", 14.58, 121.092], ["M5", 14.58, 131.892], ["M5", 19.98, 2.292], ["M5", 19.98, 13.092], ["M5", 19.98, 23.892], ["M5", 19.98, 34.692], ["M5", 19.98, 45.492], ["M5", 19.98, 56.292], ["M5", 19.98, 67.092], ["M5", 19.98, 77.892], ["M5", 19.98, 88.692], ["M5", 19.98, 99.492], ["M5", 19.98, 110.292], ["M5", 19.98, 121.092], ["M5", 19.98, 131.892], ["M5", 25.38, 2.292], ["M5", 25.38, 13.092], ["M5", 25.38, 23.892], ["M5", 25.38, 34.692], ["M5", 25.38, 45.492], ["M5", 25.38, 56.292], ["M5", 25.38, 67.092], ["M5", 25.38, 77.892], ["M5", 25.38, 88.692], ["M5", 25.38, 99.492], ["M5", 25.38, 110.292], ["M5", 25.38, 121.092], ["M5", 25.38, 131.892], ["M5", 30.78, 2.292], ["M5", 30.78, 13.092], ["M5", 30.78, 23.892], ["M5", 30.78, 34.692], ["M5", 30.78, 45.492], ["M5", 30.78, 56.292], ["M5", 30.78, 67.092], ["M5", 30.78, 77.892], ["M5", 30.78, 88.692], ["M5", 30.78, 99.492], ["M5", 30.78, 110.292], ["M5", 30.78, 121.092], ["M5", 30.78, 131.892], ["M5", 36.18, 2.292], ["M5", 36.18, 13.092], ["M5", 36.18, 23.892], ["M5", 36.18, 34.692], ["M5", 36.18, 45.492], ["M5", 36.18, 56.292], ["M5", 36.18, 67.092], ["M5", 36.18, 77.892], ["M5", 36.18, 88.692], ["M5", 36.18, 99.492], ["M5", 36.18, 110.292], ["M5", 36.18, 121.092], ["M5", 36.18, 131.892], ["M5", 41.58, 2.292], ["M5", 41.58, 13.092], ["M5", 41.58, 23.892], ["M5", 41.58, 34.692], ["M5", 41.58, 45.492], ["M5", 41.58, 56.292], ["M5", 41.58, 67.092], ["M5", 41.58, 77.892], ["M5", 41.58, 88.692], ["M5", 41.58, 99.492], ["M5", 41.58, 110.292], ["M5", 41.58, 121.092], ["M5", 41.58, 131.892], ["M5", 46.98, 2.292], ["M5", 46.98, 13.092], ["M5", 46.98, 23.892], ["M5", 46.98, 34.692], ["M5", 46.98, 45.492], ["M5", 46.98, 56.292], ["M5", 46.98, 67.092], ["M5", 46.98, 77.892], ["M5", 46.98, 88.692], ["M5", 46.98, 99.492], ["M5", 46.98, 110.292], ["M5", 46.98, 121.092], ["M5", 46.98, 131.892], ["M5", 52.38, 2.292], ["M5", 52.38, 13.092], ["M5", 52.38, 23.892], ["M5", 52.38, 34.692], ["M5", 52.38, 45.492], ["M5", 52.38, 56.292], ["M5", 52.38, 67.092], ["M5", 52.38, 77.892], ["M5", 52.38, 88.692], ["M5", 52.38, 99.492], ["M5", 52.38, 110.292], ["M5", 52.38, 121.092], ["M5", 52.38, 131.892], ["M5", 57.78, 2.292], ["M5", 57.78, 13.092], ["M5", 57.78, 23.892], ["M5", 57.78, 34.692], ["M5", 57.78, 45.492], ["M5", 57.78, 56.292], ["M5", 57.78, 67.092], ["M5", 57.78, 77.892], ["M5", 57.78, 88.692], ["M5", 57.78, 99.492], ["M5", 57.78, 110.292], ["M5", 57.78, 121.092], ["M5", 57.78, 131.892], ["M5", 63.18, 2.292], ["M5", 63.18, 13.092], ["M5", 63.18, 23.892], ["M5", 63.18, 34.692], ["M5", 63.18, 45.492], ["M5", 63.18, 56.292], ["M5", 63.18, 67.092], ["M5", 63.18, 77.892], ["M5", 63.18, 88.692], ["M5", 63.18, 99.492], ["M5", 63.18, 110.292], ["M5", 63.18, 121.092], ["M5", 63.18, 131.892], ["M5", 68.58, 2.292], ["M5", 68.58, 13.092], ["M5", 68.58, 23.892], ["M5", 68.58, 34.692], ["M5", 68.58, 45.492], ["M5", 68.58, 56.292], ["M5", 68.58, 67.092], ["M5", 68.58, 77.892], ["M5", 68.58, 88.692], ["M5", 68.58, 99.492], ["M5", 68.58, 110.292], ["M5", 68.58, 121.092], ["M5", 68.58, 131.892], ["M5", 73.98, 2.292], ["M5", 73.98, 13.092], ["M5", 73.98, 23.892], ["M5", 73.98, 34.692], ["M5", 73.98, 45.492], ["M5", 73.98, 56.292], ["M5", 73.98, 67.092], ["M5", 73.98, 77.892], ["M5", 73.98, 88.692], ["M5", 73.98, 99.492], ["M5", 73.98, 110.292], ["M5", 73.98, 121.092], ["M5", 73.98, 131.892], ["M5", 79.38, 2.292], ["M5", 79.38, 13.092], ["M5", 79.38, 23.892], ["M5", 79.38, 34.692], ["M5", 79.38, 45.492], ["M5", 79.38, 56.292], ["M5", 79.38, 67.092], ["M5", 79.38, 77.892], ["M5", 79.38, 88.692], ["M5", 79.38, 99.492], ["M5", 79.38, 110.292], ["M5", 79.38, 121.092], ["M5", 79.38, 131.892], ["M5", 84.78, 2.292], ["M5", 84.78, 13.092], ["M5", 84.78, 23.892], ["M5", 84.78, 34.692], ["M5", 84.78, 45.492], ["M5", 84.78, 56.292], ["M5", 84.78, 67.092], ["M5", 84.78, 77.892], ["M5", 84.78, 88.692], ["M5", 84.78, 99.492], ["M5", 84.78, 110.292], ["M5", 84.78, 121.092], ["M5", 84.78, 131.892], ["M5", 90.18, 2.292], ["M5", 90.18, 13.092], ["M5", 90.18, 23.892], ["M5", 90.18, 34.692], ["M5", 90.18, 45.492], ["M5", 90.18, 56.292], ["M5", 90.18, 67.092], ["M5", 90.18, 77.892], ["M5", 90.18, 88.692], ["M5", 90.18, 99.492], ["M5", 90.18, 110.292], ["M5", 90.18, 121.092], ["M5", 90.18, 131.892]]

# the project's models: a write replaces the word, and a read during a write returns the old word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"
