include = ["signoff/vds.limits.toml", "signoff/vds.modes.toml", "signoff/vds.common.toml"]
design = "build/vds_eco_b/design.json"
patience = 4

[files]
synth = "build/vds_eco_b/synth/vds_synth.v"
odb = "build/vds_eco_b/final/vds_final.odb"
gds = "build/vds_eco_b/final/vds_final.gds"

# FROZEN BASE
[frozen]
start = "build/vds/final/vds_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_ahb_regs.balance*", "u_steer.u_balance_sync.stage*", "u_alloc.queue1_more_free*"]
reason = "the ECO is made on the routed base, whose ports, pins, outline and clock tree stay as they are; the new flops of the change hang on existing leaves of their own clock"

# DISTURBANCE
# At most 1.5% of the base's 49,549 instances are added, moved or removed
[[goal]]
figure = "disturbance_pct"
value = "(cells_added + cells_moved + cells_removed) * 100.0 / 49549"
max = 1.5

[[goal]]
figure = "cells_resized"

# CROSSINGS, HCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.balance*"]
to = ["u_steer.u_balance_sync.stage1*"]
reason = "CONTROL.BALANCE is a static setting with its own two-flop synchronizer into clk"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
         "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the slave does not need: bursts are taken beat by beat, protection and locking are ignored, SEQ and NONSEQ are treated alike, and CONTROL has three bits"
