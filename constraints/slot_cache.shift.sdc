source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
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

# test controls, held on while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load at the top's clock branch and repeaters
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n lookup_* update_* flush_valid line_req_credit fill_valid fill_addr* fill_beat* fill_data* scan_in*}]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]
# each output but scan_out holds its value 30 ps past the mean arrival, as in the functional mode
# (clean_3's flat timing in this mode: up to 50.9 ps, resp_nonce; the fastest output leaves 43.4 ps
# of hold slack at the fast corner with no budget, clean_4)
set held 30

# every port against the tester clock
set inputs [get_ports {rst_n lookup_* update_* flush_valid line_req_credit fill_valid fill_addr* fill_beat* fill_data*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {init_done resp_* flush_done line_req_valid line_req_write line_req_addr* line_req_beat* line_req_data* fill_credit}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min -$held $outputs

# scan chains, with the top's wiring from and to its pins beyond the tester's 4 ns; the flat design
# leaves scan_in up to 24.4 ps less slack than a 4300 ps budget did (bounds_1), so theirs is 4340 ps
set_input_delay {*}$outside -max 4340 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
