source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls, held on while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drive and load at the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n job_announce job_valid job_decrypt job_key* job_frame* job_nonce* in_valid in_data* out_credit scan_in*}]
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# Every input but scan_in comes from a top register through a repeater, and the top clocks that
# register at most 20 ps ahead of the lane's mean arrival, so the input changes no earlier than
# 15 ps after it at the fast corner. scan_in comes straight from the top's pins.
set earliest 15
# The top captures the lane's outputs later than the lane's mean arrival: in clean_3's flat timing,
# shift mode, the lanes alone held up to 75.0 ps more than flat (out_last, slow corner). This mode's
# larger hold uncertainty leaves the lane's fastest output 24.6 ps of hold slack at the fast corner
# with no budget (clean_4), so each output but scan_out holds its value 10 ps past the mean arrival,
# which the lane meets without delay cells (see the functional mode).
set held 10

# reset
set_input_delay {*}$outside -max 6000 [get_ports rst_n]
set_input_delay {*}$outside -min $earliest [get_ports rst_n]

# job interface
set job_inputs [get_ports {job_announce job_valid job_decrypt job_key* job_frame* job_nonce*}]
set_input_delay {*}$outside -max 6000 $job_inputs
set_input_delay {*}$outside -min $earliest $job_inputs
set_output_delay {*}$outside -max 6000 [get_ports job_taken]
set_output_delay {*}$outside -min -$held [get_ports job_taken]

# page input
set_input_delay {*}$outside -max 6000 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min $earliest [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 6000 [get_ports in_credit]
set_output_delay {*}$outside -min -$held [get_ports in_credit]

# page output and completion
set page_outputs [get_ports {out_valid out_data* out_last done_valid done_tag_ok}]
set_output_delay {*}$outside -max 6000 $page_outputs
set_output_delay {*}$outside -min -$held $page_outputs
set_input_delay {*}$outside -max 6000 [get_ports out_credit]
set_input_delay {*}$outside -min $earliest [get_ports out_credit]

# scan chains
set_input_delay {*}$outside -max 6000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
