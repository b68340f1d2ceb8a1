freeze: worst paths of the netlist-freeze database
===================================================

The database that both late changes start from is the final database of run route5 (``build/vds/final/vds_final.odb``), with the parasitics that the repair stage extracted after its last routing. ``make worst-paths`` times it as sign-off does, one openroad session a corner, the ``func`` constraints and 5% OCV. The script is ``scripts/worst_paths.tcl``, and the figures below are its output (72 s on 4 threads).

Ten worst setup paths at SS
---------------------------

::

    slack ps levels wire %  end in       start -> end
        19.0     16   11.7  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[7]_reg/D
        19.8     16   11.8  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[12]_reg/D
        20.1     16   11.8  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[8]_reg/D
        20.7     16   11.7  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[4]_reg/D
        21.0     16   11.7  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[5]_reg/D
        21.1     16   11.7  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[11]_reg/D
        22.2     16   11.7  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[9]_reg/D
        22.9     16   11.5  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[50]_reg/D
        23.4     16   11.7  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[6]_reg/D
        24.2     16   11.2  u_pair_sb    u_pair_sb.head[0]_reg/QN -> u_pair_sb.rob_word[15]_reg/D

Five worst hold paths at FF
---------------------------

::

    slack ps levels wire %  end in       start -> end
         3.8      2   12.5  u_intake     ren_psrc[68] -> u_intake.spare_psrc[68]_reg/D
         4.6      3    4.3  queue bank   u_queue0.w_data[81]_reg/QN -> u_queue0.u_bank1.u_macro/wdata_in[35]
         4.7      3    6.0  queue bank   u_queue0.w_data[60]_reg/QN -> u_queue0.u_bank1.u_macro/wdata_in[14]
         4.7      0    0.2  u_loc_table  u_loc_table.g_entry[71].g_held.held[0]_reg/QN -> u_loc_table.g_entry[65].g_held.held[0]_reg/SI
         4.9      3    5.3  pair bank    u_pair_sb.w_data[126]_reg/QN -> u_pair_sb.u_bank1.u_macro/wdata_in[62]

Worst setup slack of each endpoint group at SS
----------------------------------------------

::

    group              objects slack ps levels wire %  start -> end
    A                     1356    407.9     17    8.5  u_steer.s_table_location[7]_reg/QN -> u_alloc.hold[3][7]_reg/D
    A loop                1356    411.2     11   19.8  u_alloc.hold[0][1]_reg/QN -> u_alloc.hold[1][68]_reg/D
    S                      924    344.9     17   15.6  u_steer.previous_location[4]_reg/QN -> u_loc_table.g_entry[40].g_held.held[0]_reg/D
    queue bank write       416    749.0      3    0.8  u_queue0.w_data[105]_reg/QN -> u_queue0.u_bank2.u_macro/wdata_in[13]
    queue bank read        368    636.3      6    1.5  u_queue0.u_bank2.u_macro/rdata_out[37] -> u_queue0.q_data[37]_reg/D
    pair bank write        284    709.3      3    3.7  u_pair_sb.w_data[46]_reg/QN -> u_pair_sb.u_bank0.u_macro/wdata_in[46]
    pair bank read         256    691.5      3    5.3  u_pair_sb.u_bank3.u_macro/rdata_out[12] -> u_pair_sb.rob_word[76]_reg/D
    ren inputs             376    130.6      7    3.9  ren_valid[0] -> u_intake.spare_psrc[92]_reg/D
    ren_ready                1    463.4      3    3.1  u_intake.ren_ready_reg/QN -> ren_ready
    rob outputs            132    368.9      2    5.2  u_pair_sb.rob_fault[0]_reg/QN -> rob_fault[0]
    c0 inputs               23     63.3     13    0.9  c0_credit[1] -> u_queue0.credits[3]_reg/D
    c0 outputs             188    329.0      2    1.0  u_queue0.q_valid[0]_reg/QN -> c0_q_valid[0]
    c1 inputs               23     53.6     12    0.7  c1_credit[1] -> u_queue1.credits[0]_reg/D
    c1 outputs             188    352.1      2    5.9  u_queue1.q_valid[2]_reg/QN -> c1_q_valid[2]
    ahb inputs              60    697.5     11    4.9  ahb_haddr[3] -> u_ahb_regs.ahb_hrdata[26]_reg/D
    ahb outputs             34   1114.2      3    2.6  u_ahb_regs.ahb_hreadyout_reg/QN -> ahb_hreadyout
    rst_n                    1    435.1      2    1.4  rst_n -> rst_pin_n_reg/D
    hresetn                  1   1183.1      4    6.0  hresetn -> u_ahb_regs.ahb_hrdata[8]_reg/D
    clk to hclk              2   1023.7      1    2.4  rst_core_reg/QN -> u_ahb_regs.u_core_rst_sync.stage1_reg/D
    hclk to clk              2    708.7      5    4.3  u_ahb_regs.index[1]_reg/QN -> u_perf.snapshot[30]_reg/D

Levels count the cells after the launching register or bank. The wire share is the net delay over the data arrival from the launching clock pin.

What limits them
----------------

- The ten worst paths are one cone: the scoreboard's head select from ``head[0]`` to the report register, 16 cell levels with 11 to 12% of the delay in wires. Six of its 16 cells are placement buffers on the head pointer's fanout, about 413 ps of the 1,150 ps data delay (read from a separate report of the worst path on run route4's database, which this cone shares). Logic depth and fanout limit it, not wire.
- A and S hold the reserve for the late changes that the repair stage gave them (run route5). A's worst path comes from the steering registers through 17 levels, and S's through 17 levels with 15.6% wire.
- The credit inputs are the slimmest port groups, 54 to 63 ps inside the 560 ps input budget.
- Hold at FF is set by one rename input whose register went to a faster threshold in the reserve repair (+3.8 ps) and by the bank write pins. At FF the bank's write clock arrives about 38 ps after the W register's gated clock, and the bank's hold time is 50 ps, so repair brought each such path to its 5 ps margin and no further.

What we would try next: the head pointer drives the select of 512 report bits through a buffer tree. A one-hot copy of ``head[0]`` per report slot, registered beside the report register, would take the fanout out of the path. The credit inputs' 12 to 13 levels go into the credit counter update. Registering the credits at the edge, as the completions are, would remove them from the budget at the cost of one cycle of credit return, which the interface would have to state. Neither is needed to meet the limits, so neither was made.

Not run: shift mode (timed by sign-off only), and any corner other than SS for setup and FF for hold.
