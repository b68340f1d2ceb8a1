# CLOCKS
# The 900 MHz grade. The core ports and the crossing bounds scale with the core period, and the AHB
# budgets stay in ps.
set core_period 1111
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# BOUNDARY DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# TEST CONTROL
# Scan shift runs at 100 MHz only and capture is not at speed, so both pins are held here. Shift paths
# and the clock gates' test enables are timed and hold-repaired with vds_shift.sdc.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Queue and pair banks have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, so at_mean_arrival must follow the clocks,
# drivers, loads, case analysis and derates. It adds a reference pin when the flow sources this file again
# after clock tree synthesis with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]

# Rename interface
set rename_inputs [get_ports {ren_valid ren_wide ren_op_class ren_psrc ren_rob_word}]
set_input_delay {*}$core -max [expr {0.448 * $core_period}] $rename_inputs
set_input_delay {*}$core -min 0 $rename_inputs
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports ren_ready]
set_output_delay {*}$core -min 0 [get_ports ren_ready]

# Cluster interfaces
set cluster_inputs [get_ports {c0_credit c0_cmp_valid c0_cmp_pair c0_cmp_fault c1_credit c1_cmp_valid c1_cmp_pair c1_cmp_fault}]
set_input_delay {*}$core -max [expr {0.448 * $core_period}] $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set queue_outputs [get_ports {c0_q_valid c0_q_data c1_q_valid c1_q_data}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $queue_outputs
set_output_delay {*}$core -min 0 $queue_outputs

# ROB report interface
set report_outputs [get_ports {rob_valid rob_word rob_fault}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $report_outputs
set_output_delay {*}$core -min 0 $report_outputs

# Core reset
set_input_delay {*}$core -max [expr {0.448 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AHB-Lite interface
set bus_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hburst ahb_hprot ahb_hmastlock ahb_hready ahb_hwdata}]
set_input_delay {*}$ahb -max 1000 $bus_inputs
set_input_delay {*}$ahb -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp}]
set_output_delay {*}$ahb -max 1000 $bus_outputs
set_output_delay {*}$ahb -min 0 $bus_outputs

# AHB reset
set_input_delay {*}$ahb -max 1000 [get_ports hresetn]
set_input_delay {*}$ahb -min 0 [get_ports hresetn]

# SCAN PORTS
# Chains 0 to 14 run on clk and chain 15 on hclk, each at half its clock period. scan_en and test_mode
# take the same budget on clk, although case analysis holds both in this mode.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat $core_chain_inputs {scan_en test_mode}]]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]

set_input_delay {*}$ahb -max 1250 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb -max 1250 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[15]}]

# CLOCK DOMAIN CROSSINGS
# Paths from hclk to clk end in the first stages of the CONTROL bit and read request synchronizers, or in
# the snapshot register, which takes the held counter index only after a synchronized request. One clk
# period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# No fixed phase between the clocks, so hold is not checked
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Paths from clk to hclk end in the first stages of the acknowledge and core reset synchronizers, or in
# the read data register, which takes the held snapshot only after a synchronized acknowledge. One clk
# period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No fixed phase between the clocks, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
