# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TEST CONTROL
# Shift is held on at the scan flops only. The clock gates' SE pins stay free, because OpenSTA passes no
# clock edge through a gate whose SE is held at 1, and the registers behind the gates would be left unclocked.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
# reset pipeline bypassed
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Queue and pair banks have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
# Every port takes half of its clock period. Budgets count from the mean clock arrival at the registers,
# so at_mean_arrival must follow the clocks, drivers, loads, case analysis and derates.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]
set half_period 5000

# Core ports
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {ren_valid ren_wide ren_op_class ren_psrc ren_rob_word} \
    {c0_credit c0_cmp_valid c0_cmp_pair c0_cmp_fault c1_credit c1_cmp_valid c1_cmp_pair c1_cmp_fault} \
    {rst_n scan_en test_mode} $core_chain_inputs]]
set_input_delay {*}$core -max $half_period $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {ren_ready c0_q_valid c0_q_data c1_q_valid c1_q_data rob_valid rob_word rob_fault} \
    $core_chain_outputs]]
set_output_delay {*}$core -max $half_period $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB ports
set bus_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hmastlock ahb_hready ahb_hwdata hresetn scan_in[15]}]
set_input_delay {*}$ahb -max $half_period $bus_inputs
set_input_delay {*}$ahb -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp scan_out[15]}]
set_output_delay {*}$ahb -max $half_period $bus_outputs
set_output_delay {*}$ahb -min 0 $bus_outputs

# CLOCK DOMAIN CROSSINGS
# Paths from hclk to clk end in the first stages of the CONTROL bit and read request synchronizers, or in
# the snapshot register, which takes the held counter index only after a synchronized request. They keep
# the functional bound of one clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No fixed phase between the clocks, so hold is not checked
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Paths from clk to hclk end in the first stages of the acknowledge and core reset synchronizers, or in
# the read data register, which takes the held snapshot only after a synchronized acknowledge. They keep
# the functional bound of one clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No fixed phase between the clocks, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
