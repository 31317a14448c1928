# Tile constraints, lbist mode

# Core clock
set clk_period 888.8
create_clock -name core_clk -period $clk_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode is off in functional capture.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in this mode, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set cluster_ports [get_ports {obs_in[*] cp_out[*] chan_out[*] chan_se}]
set spine_ports [get_ports {core_clk core_rst_n map_* cmd_* sig_* scan_en test_mode}]
set scan_ports [get_ports {scan_in[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 $cluster_ports
set_load 3 $spine_ports
set_load 3 $scan_ports

# Reference for every port budget
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Cluster edge
set_input_delay {*}$outside -max 400 [get_ports {obs_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {obs_in[*]}]
set_output_delay {*}$outside -max 350 [get_ports {cp_out[*] chan_out[*] chan_se}]
set_output_delay {*}$outside -min 0 [get_ports {cp_out[*] chan_out[*] chan_se}]

# Spine edge
# Both ends of a spine path are registers beside the pins, so each side gets 40% of the period and
# the last 20% covers the setup uncertainty and the skew between the top's tree and the tile's.
set spine_budget [expr {0.4 * $clk_period}]
set spine_inputs [get_ports {core_rst_n map_* cmd_* scan_en test_mode}]
set spine_outputs [get_ports {sig_valid sig_data[*]}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan chains
# Nothing captures the chains in this mode, but each chain ends in a lockup latch that opens at
# mid-period, so scan_out gets half the spine budget to leave the latch its half cycle.
set_input_delay {*}$outside -max $spine_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$spine_budget / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
