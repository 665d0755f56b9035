# Wideband mode: the core runs on clk_wb
set ::rate_clock clk_wb
set ::idle_leg_clock clk_nb
set ::idle_leg_gate u_leg_nb
set ::idle_leg_period 1356.3
set ::rate_period 1000.0
set ::orx_uncertainty 60.0
set ::orx_period 2000.0
set ::modem_input_delay 400.0
set ::stream_port_delay 450.0

source [file join [file dirname [info script]] rate_mode.tcl]
