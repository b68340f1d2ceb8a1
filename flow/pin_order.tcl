# Each group's bits run west to east on the north and south edges and south to north on the west
# and east edges, and its layers alternate from one pin to the next
proc slot_bits {slots fields} {
    set bits {}
    for {set slot 0} {$slot < $slots} {incr slot} {
        foreach {port width} $fields {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits "$port\[[expr {$slot * $width + $bit}]\]"
            }
        }
    }
    return $bits
}

# NORTH
# Rename over the west and centre, ROB report over the pair banks
dict set pin_groups rename edge north
dict set pin_groups rename layers {M5 M7}
dict set pin_groups rename bits [concat \
    [slot_bits 4 {ren_valid 1 ren_wide 1 ren_op_class 4 ren_psrc 24 ren_rob_word 64}] \
    ren_ready]

# M5 carries the supply straps of the pair banks, so the report leaves on M7 alone
dict set pin_groups report edge north
dict set pin_groups report layers {M7}
dict set pin_groups report bits [slot_bits 2 {rob_valid 1 rob_fault 1 rob_word 64}]

# WEST AND EAST
# Beside a bank column M4 is inside the macros' obstruction, so these pins take M6
foreach cluster {0 1} edge {west east} {
    dict set pin_groups cluster$cluster edge $edge
    dict set pin_groups cluster$cluster layers {M6}
    dict set pin_groups cluster$cluster bits [concat \
        [slot_bits 4 [list c${cluster}_q_valid 1 c${cluster}_q_data 46]] \
        [slot_bits 1 [list c${cluster}_credit 3]] \
        [slot_bits 2 [list c${cluster}_cmp_valid 1 c${cluster}_cmp_fault 1 c${cluster}_cmp_pair 8]]]
}

# SOUTH
# AHB to the west, clocks and resets at the centre, test ports to the east
dict set pin_groups bus edge south
dict set pin_groups bus layers {M5 M7}
dict set pin_groups bus bits [concat \
    ahb_hsel ahb_hready ahb_hwrite ahb_hmastlock \
    [slot_bits 1 {ahb_htrans 2 ahb_hsize 3 ahb_hburst 3 ahb_hprot 4 ahb_haddr 12}] \
    [slot_bits 32 {ahb_hwdata 1 ahb_hrdata 1}] \
    ahb_hreadyout ahb_hresp]

dict set pin_groups clocks edge south
dict set pin_groups clocks layers {M5 M7}
dict set pin_groups clocks bits {hresetn hclk clk rst_n}

dict set pin_groups test edge south
dict set pin_groups test layers {M5 M7}
dict set pin_groups test bits [concat test_mode scan_en [slot_bits 16 {scan_in 1 scan_out 1}]]
