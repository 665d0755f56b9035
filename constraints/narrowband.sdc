# Narrowband mode: the core runs on clk_nb
set ::rate_clock clk_nb
set ::idle_leg_clock clk_wb
set ::idle_leg_gate u_leg_wb
set ::idle_leg_period 1000.0
set ::rate_period 1356.3
set ::orx_uncertainty 81.4
set ::orx_period 2712.6
set ::modem_input_delay 540.0
set ::stream_port_delay 610.0

source [file join [file dirname [info script]] rate_mode.tcl]
