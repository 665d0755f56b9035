# Shared body of the wideband and narrowband modes, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_wb -period 1000.0 [get_ports clk_wb]
create_clock -name clk_nb -period 1356.3 [get_ports clk_nb]
create_clock -name clk_orx -period $::orx_period [get_ports clk_orx]
create_clock -name pclk -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 30.0 [get_clocks clk_wb]
set_clock_uncertainty -setup 40.7 [get_clocks clk_nb]
set_clock_uncertainty -setup $::orx_uncertainty [get_clocks clk_orx]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_wb clk_nb clk_orx pclk}]

# Mode
# Functional mode: test_mode and scan_en are held low, which stops the scan
# clock leg and the scan shift path, and scan_clk itself is held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]

# The other PLL leg is switched off in this mode, so its clock stops at its own gate
set_case_analysis 0 [get_pins -of_objects [get_cells "*${::idle_leg_gate}*"] -filter "direction == input && name == ENA"]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Modem and feed-through inputs
set core_outside [at_mean_arrival $::rate_clock]
set modem_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core_outside -max $::modem_input_delay $modem_inputs
set_input_delay {*}$core_outside -min 0.0 $modem_inputs
set_input_delay {*}$core_outside -max $::stream_port_delay [get_ports {ft_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {ft_in[*]}]

# DAC and feed-through outputs
set stream_outputs [get_ports {dac_data[*] dac_valid ft_out[*]}]
set_output_delay {*}$core_outside -max $::stream_port_delay $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# Feedback, against the clk_orx pin
set feedback_inputs [get_ports {orx_data[*] orx_valid}]
set_input_delay -clock clk_orx -max [expr {0.5 * $::orx_period}] $feedback_inputs
set_input_delay -clock clk_orx -min 0.0 $feedback_inputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# In the functional modes the tester holds scan_in, which reaches only SI
# pins that scan_en deselects: it keeps a bound on its wire delay only.
# scan_out needs no bound: test_mode, held at 0, closes the AND2 at the end
# of each chain, so the port is constant and no path reaches it.
set_max_delay $::rate_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# Asynchronous resets
# Both resets assert asynchronously and release through synchronizers, so
# only a bound on their wire delay is kept.
set_max_delay 1000.0 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock-domain crossings
# Every crossing goes through a synchronizer, a Gray-coded pointer or a
# handshake that holds its data stable, so each pair keeps a bound of one
# period of the faster clock instead of a single-cycle check.
foreach {launch capture bound} [list \
    $::rate_clock pclk $::rate_period \
    pclk $::rate_clock $::rate_period \
    $::rate_clock clk_orx $::rate_period \
    clk_orx $::rate_clock $::rate_period \
    $::rate_clock $::idle_leg_clock 1000.0 \
    $::idle_leg_clock $::rate_clock 1000.0 \
    pclk $::idle_leg_clock $::idle_leg_period \
    $::idle_leg_clock pclk $::idle_leg_period] {
    # crossing bound between asynchronous clocks, no hold check
    set_max_delay $bound -from [get_clocks $launch] -to [get_clocks $capture] -ignore_clock_latency
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
