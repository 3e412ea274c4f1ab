source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they take twice the derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# test controls, held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load at the top's clock branch and repeaters
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n lookup_* update_* flush_valid line_req_credit fill_valid fill_addr* fill_beat* fill_data* scan_in*}]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]
# The top captures the slot cache's outputs later than its mean arrival: in clean_3's flat timing the
# slot cache alone held up to 55.1 ps more than flat (resp_nonce, slow corner; line_req_data 51.9 ps).
# Its fastest output leaves 40.6 ps of hold slack at the fast corner with no budget (resp_nonce,
# clean_4); a 50 ps budget delayed line_req_data by about 100 ps at the slow corner in clean_5. Each
# output but scan_out holds its value 30 ps past the mean arrival, which the slot cache meets
# without delay cells; the rest is the top's to hold at its capture side.
set held 30

# reset, from the top's clk reset register through its reset buffers; the flat design leaves rst_n
# 144.2 ps less setup slack than a 400 ps budget did (clean_9: the register's clock 529.4 ps and
# 442.9 ps of buffers on the way at the slow corner), so the budget is 560 ps
set_input_delay {*}$outside -max 560 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# lookup from the tracker's lookup register, which also loads the tracker's entries; the flat design
# leaves lookup_frame up to 36.1 ps less slack than a 490 ps budget did (bounds_1, whose top clocks the
# slot cache's clock pin 28 ps earlier than clean_8's), so the budget is 530 ps
set lookup_inputs [get_ports lookup_*]
set_input_delay {*}$outside -max 530 $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs

# updates and flush from the tracker in the middle of the band
set tracker_inputs [get_ports {update_* flush_valid}]
set_input_delay {*}$outside -max 250 $tracker_inputs
set_input_delay {*}$outside -min 0 $tracker_inputs

# responses decoded by the top's tracker and dispatch logic before they are registered; resp_valid
# leaves 29.4 ps less than 700 ps to the slot cache in the flat design (clean_3)
set tracker_outputs [get_ports {resp_* flush_done}]
set_output_delay {*}$outside -max 720 $tracker_outputs
set_output_delay {*}$outside -min -$held $tracker_outputs

# tag clear status to the command interface at the west end
set_output_delay {*}$outside -max 300 [get_ports init_done]
set_output_delay {*}$outside -min -$held [get_ports init_done]

# line requests and fills at the serializer below the south edge. The requests enter the serializer's
# request buffer and beat logic, not a register beside the pin: the flat design leaves them up to
# 249.9 ps less than a 200 ps budget did (line_req_beat, clean_3), so the budget is 450 ps. The fills
# arrive up to 61.9 ps later than 150 ps (fill_data), so theirs is 210 ps.
set serializer_outputs [get_ports {line_req_valid line_req_write line_req_addr* line_req_beat* line_req_data* fill_credit}]
set_output_delay {*}$outside -max 450 $serializer_outputs
set_output_delay {*}$outside -min -$held $serializer_outputs
set serializer_inputs [get_ports {line_req_credit fill_valid fill_addr* fill_beat* fill_data*}]
set_input_delay {*}$outside -max 210 $serializer_inputs
set_input_delay {*}$outside -min 0 $serializer_inputs

# scan chains, straight from and to the top's pins
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
