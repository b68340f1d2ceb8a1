include = ["signoff/vds_900.limits.toml", "signoff/vds.common.toml"]
design = "build/vds_900/design.json"
patience = 4

[files]
synth = "build/vds_900/synth/vds_synth.v"
odb = "build/vds_900/final/vds_final.odb"
gds = "build/vds_900/final/vds_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vds_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vds_900_shift.sdc"]

[timing]
max_delay_ns = 1.111                 # every crossing between clk and hclk is bounded to one clk period

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
         "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that the slave does not need: bursts are taken beat by beat, protection and locking are ignored, SEQ and NONSEQ are treated alike, and CONTROL has two bits"
