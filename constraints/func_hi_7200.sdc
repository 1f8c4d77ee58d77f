# clocks
# the DDR5-7200 speed grade runs clk_mc_hi at 900 MHz, with the port budgets and setup uncertainty
# taken as the same shares of the clk_mc period as in func_hi
create_clock -name clk_mc_hi -period 1111 [get_ports clk_mc_hi]
create_clock -name clk_mc_lo -period 1666 [get_ports clk_mc_lo]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]
set combine_out [get_pins -of_objects [get_cells u_clk_mux/u_combine] -filter "direction == output"]
create_generated_clock -name clk_mc -source [get_ports clk_mc_hi] -master_clock clk_mc_hi -divide_by 1 $combine_out

set_clock_uncertainty -setup 33.3 [get_clocks {clk_mc_hi clk_mc}]
set_clock_uncertainty -setup 50 [get_clocks clk_mc_lo]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional operation, with the test clock and shift path off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the clk_mc_lo gate is held off so that the mux passes clk_mc_hi, because a hi gate enable held at 1 would read to the timer as a gate that passes no rising edge
set_case_analysis 0 [get_pins u_clk_mux/u_lo_gate/u_cell/ENA]

set mc_period 1111
set hi_period 1111
source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] functional.sdc]
