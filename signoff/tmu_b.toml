# ============================================================================
# tmu_b.toml  Sign-off configuration of revision B, north strip ceded
# ============================================================================

include        = "signoff/tmu_b.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "axi_clk"]]
# About 90,000 cells and ten SRAMs: each tool's time-out is tripled.
patience       = 3

[files]
synth = "build/synth/suva_tmu.v"
odb   = "build/tmu_b/results/sky130hd/suva_tmu/base/6_final.odb"
gds   = "build/tmu_b/results/sky130hd/suva_tmu/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/platform/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these inputs to 0.04 ns, the top of their characterization tables, so the SDC holds them to its design-wide 1.5 ns"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it, and scan_out is tied low in the RTL"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "other"
from   = ["aresetn"]
to     = ["u_axi_slave.s_axi_bvalid", "u_axi_slave.s_axi_rvalid"]
modes  = ["func"]
reason = "the AXI slave's two valid flops are cleared by aresetn AND the AXI reset synchronizer's output (interface, section 6.2): the clear asserts asynchronously with aresetn and is released only when the synchronizer's output rises on an aclk edge, so the release is timed as recovery and removal from that register; the bench's test=axi_reset checks both valids at every change while aresetn is low"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-stage synchronizer in their own clock domain"


# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0 (interface, section 4.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot"]
reason = "accesses are whole 32-bit words, so the byte-address bits are ignored, and the protection inputs are ignored (interface, sections 2.1 and 4.1)"

# ============================================================================
# Power
# ============================================================================

# The chip grid feeds the block where its met5 straps meet the west and east
# edges and its met4 straps the south and north edges. make power-sources
# writes this list from the floorplan database.
[power]
sources.VPWR = [
    ["met4", 62.42, 0.50], ["met4", 62.42, 1305.10], ["met4", 116.82, 0.50],
    ["met4", 116.82, 1305.10], ["met4", 171.22, 0.50], ["met4", 171.22, 1305.10],
    ["met4", 225.62, 0.50], ["met4", 225.62, 1305.10], ["met4", 280.02, 0.50],
    ["met4", 280.02, 1305.10], ["met4", 334.42, 0.50], ["met4", 334.42, 1305.10],
    ["met4", 388.82, 0.50], ["met4", 388.82, 1305.10], ["met4", 443.22, 0.50],
    ["met4", 443.22, 1305.10], ["met4", 497.62, 0.50], ["met4", 497.62, 1305.10],
    ["met4", 552.02, 0.50], ["met4", 552.02, 1305.10], ["met4", 606.42, 0.50],
    ["met4", 606.42, 1305.10], ["met4", 660.82, 0.50], ["met4", 660.82, 1305.10],
    ["met4", 715.22, 0.50], ["met4", 715.22, 1305.10], ["met4", 769.62, 0.50],
    ["met4", 769.62, 1305.10], ["met4", 824.02, 0.50], ["met4", 824.02, 1305.10],
    ["met4", 878.42, 0.50], ["met4", 878.42, 1305.10], ["met4", 932.82, 0.50],
    ["met4", 932.82, 1305.10], ["met4", 987.22, 0.50], ["met4", 987.22, 1305.10],
    ["met4", 1041.62, 0.50], ["met4", 1041.62, 1305.10], ["met4", 1096.02, 0.50],
    ["met4", 1096.02, 1305.10], ["met4", 1150.42, 0.50], ["met4", 1150.42, 1305.10],
    ["met4", 1204.82, 0.50], ["met4", 1204.82, 1305.10], ["met4", 1259.22, 0.50],
    ["met4", 1259.22, 1305.10], ["met4", 1313.62, 0.50], ["met4", 1313.62, 1305.10],
    ["met4", 1368.02, 0.50], ["met4", 1368.02, 1305.10], ["met4", 1422.42, 0.50],
    ["met4", 1422.42, 1305.10], ["met4", 1476.82, 0.50], ["met4", 1476.82, 1305.10],
    ["met4", 1531.22, 0.50], ["met4", 1531.22, 1305.10], ["met4", 1585.62, 0.50],
    ["met4", 1585.62, 1305.10], ["met4", 1640.02, 0.50], ["met4", 1640.02, 1305.10],
    ["met4", 1694.42, 0.50], ["met4", 1694.42, 1305.10], ["met4", 1748.82, 0.50],
    ["met4", 1748.82, 1305.10], ["met4", 1803.22, 0.50], ["met4", 1803.22, 1305.10],
    ["met4", 1857.62, 0.50], ["met4", 1857.62, 1305.10], ["met4", 1912.02, 0.50],
    ["met4", 1912.02, 1305.10], ["met4", 1966.42, 0.50], ["met4", 1966.42, 1305.10],
    ["met4", 2020.82, 0.50], ["met4", 2020.82, 1305.10], ["met4", 2075.22, 0.50],
    ["met4", 2075.22, 1305.10], ["met4", 2129.62, 0.50], ["met4", 2129.62, 1305.10],
    ["met4", 2184.02, 0.50], ["met4", 2184.02, 1305.10], ["met4", 2238.42, 0.50],
    ["met4", 2238.42, 1305.10], ["met4", 2292.82, 0.50], ["met4", 2292.82, 1305.10],
    ["met4", 2347.22, 0.50], ["met4", 2347.22, 1305.10], ["met4", 2401.62, 0.50],
    ["met4", 2401.62, 1305.10], ["met4", 2456.02, 0.50], ["met4", 2456.02, 1305.10],
    ["met4", 2510.42, 0.50], ["met4", 2510.42, 1305.10], ["met4", 2564.82, 0.50],
    ["met4", 2564.82, 1305.10], ["met4", 2619.22, 0.50], ["met4", 2619.22, 1305.10],
    ["met4", 2673.62, 0.50], ["met4", 2673.62, 1305.10], ["met4", 2728.02, 0.50],
    ["met4", 2728.02, 1305.10], ["met4", 2782.42, 0.50], ["met4", 2782.42, 1305.10],
    ["met4", 2836.82, 0.50], ["met4", 2836.82, 1305.10], ["met4", 2891.22, 0.50],
    ["met4", 2891.22, 1305.10], ["met4", 2945.62, 0.50], ["met4", 2945.62, 1305.10],
    ["met4", 3000.02, 0.50], ["met4", 3000.02, 1305.10], ["met4", 3054.42, 0.50],
    ["met4", 3054.42, 1305.10], ["met5", 0.50, 46.24], ["met5", 0.50, 100.64],
    ["met5", 0.50, 155.04], ["met5", 0.50, 209.44], ["met5", 0.50, 263.84],
    ["met5", 0.50, 318.24], ["met5", 0.50, 372.64], ["met5", 0.50, 427.04],
    ["met5", 0.50, 481.44], ["met5", 0.50, 535.84], ["met5", 0.50, 590.24],
    ["met5", 0.50, 644.64], ["met5", 0.50, 699.04], ["met5", 0.50, 753.44],
    ["met5", 0.50, 807.84], ["met5", 0.50, 862.24], ["met5", 0.50, 916.64],
    ["met5", 0.50, 971.04], ["met5", 0.50, 1025.44], ["met5", 0.50, 1079.84],
    ["met5", 0.50, 1134.24], ["met5", 0.50, 1188.64], ["met5", 0.50, 1243.04],
    ["met5", 3127.96, 46.24], ["met5", 3127.96, 100.64], ["met5", 3127.96, 155.04],
    ["met5", 3127.96, 209.44], ["met5", 3127.96, 263.84], ["met5", 3127.96, 318.24],
    ["met5", 3127.96, 372.64], ["met5", 3127.96, 427.04], ["met5", 3127.96, 481.44],
    ["met5", 3127.96, 535.84], ["met5", 3127.96, 590.24], ["met5", 3127.96, 644.64],
    ["met5", 3127.96, 699.04], ["met5", 3127.96, 753.44], ["met5", 3127.96, 807.84],
    ["met5", 3127.96, 862.24], ["met5", 3127.96, 916.64], ["met5", 3127.96, 971.04],
    ["met5", 3127.96, 1025.44], ["met5", 3127.96, 1079.84], ["met5", 3127.96, 1134.24],
    ["met5", 3127.96, 1188.64], ["met5", 3127.96, 1243.04],
]
sources.VGND = [
    ["met4", 35.22, 0.50], ["met4", 35.22, 1305.10], ["met4", 89.62, 0.50],
    ["met4", 89.62, 1305.10], ["met4", 144.02, 0.50], ["met4", 144.02, 1305.10],
    ["met4", 198.42, 0.50], ["met4", 198.42, 1305.10], ["met4", 252.82, 0.50],
    ["met4", 252.82, 1305.10], ["met4", 307.22, 0.50], ["met4", 307.22, 1305.10],
    ["met4", 361.62, 0.50], ["met4", 361.62, 1305.10], ["met4", 416.02, 0.50],
    ["met4", 416.02, 1305.10], ["met4", 470.42, 0.50], ["met4", 470.42, 1305.10],
    ["met4", 524.82, 0.50], ["met4", 524.82, 1305.10], ["met4", 579.22, 0.50],
    ["met4", 579.22, 1305.10], ["met4", 633.62, 0.50], ["met4", 633.62, 1305.10],
    ["met4", 688.02, 0.50], ["met4", 688.02, 1305.10], ["met4", 742.42, 0.50],
    ["met4", 742.42, 1305.10], ["met4", 796.82, 0.50], ["met4", 796.82, 1305.10],
    ["met4", 851.22, 0.50], ["met4", 851.22, 1305.10], ["met4", 905.62, 0.50],
    ["met4", 905.62, 1305.10], ["met4", 960.02, 0.50], ["met4", 960.02, 1305.10],
    ["met4", 1014.42, 0.50], ["met4", 1014.42, 1305.10], ["met4", 1068.82, 0.50],
    ["met4", 1068.82, 1305.10], ["met4", 1123.22, 0.50], ["met4", 1123.22, 1305.10],
    ["met4", 1177.62, 0.50], ["met4", 1177.62, 1305.10], ["met4", 1232.02, 0.50],
    ["met4", 1232.02, 1305.10], ["met4", 1286.42, 0.50], ["met4", 1286.42, 1305.10],
    ["met4", 1340.82, 0.50], ["met4", 1340.82, 1305.10], ["met4", 1395.22, 0.50],
    ["met4", 1395.22, 1305.10], ["met4", 1449.62, 0.50], ["met4", 1449.62, 1305.10],
    ["met4", 1504.02, 0.50], ["met4", 1504.02, 1305.10], ["met4", 1558.42, 0.50],
    ["met4", 1558.42, 1305.10], ["met4", 1612.82, 0.50], ["met4", 1612.82, 1305.10],
    ["met4", 1667.22, 0.50], ["met4", 1667.22, 1305.10], ["met4", 1721.62, 0.50],
    ["met4", 1721.62, 1305.10], ["met4", 1776.02, 0.50], ["met4", 1776.02, 1305.10],
    ["met4", 1830.42, 0.50], ["met4", 1830.42, 1305.10], ["met4", 1884.82, 0.50],
    ["met4", 1884.82, 1305.10], ["met4", 1939.22, 0.50], ["met4", 1939.22, 1305.10],
    ["met4", 1993.62, 0.50], ["met4", 1993.62, 1305.10], ["met4", 2048.02, 0.50],
    ["met4", 2048.02, 1305.10], ["met4", 2102.42, 0.50], ["met4", 2102.42, 1305.10],
    ["met4", 2156.82, 0.50], ["met4", 2156.82, 1305.10], ["met4", 2211.22, 0.50],
    ["met4", 2211.22, 1305.10], ["met4", 2265.62, 0.50], ["met4", 2265.62, 1305.10],
    ["met4", 2320.02, 0.50], ["met4", 2320.02, 1305.10], ["met4", 2374.42, 0.50],
    ["met4", 2374.42, 1305.10], ["met4", 2428.82, 0.50], ["met4", 2428.82, 1305.10],
    ["met4", 2483.22, 0.50], ["met4", 2483.22, 1305.10], ["met4", 2537.62, 0.50],
    ["met4", 2537.62, 1305.10], ["met4", 2592.02, 0.50], ["met4", 2592.02, 1305.10],
    ["met4", 2646.42, 0.50], ["met4", 2646.42, 1305.10], ["met4", 2700.82, 0.50],
    ["met4", 2700.82, 1305.10], ["met4", 2755.22, 0.50], ["met4", 2755.22, 1305.10],
    ["met4", 2809.62, 0.50], ["met4", 2809.62, 1305.10], ["met4", 2864.02, 0.50],
    ["met4", 2864.02, 1305.10], ["met4", 2918.42, 0.50], ["met4", 2918.42, 1305.10],
    ["met4", 2972.82, 0.50], ["met4", 2972.82, 1305.10], ["met4", 3027.22, 0.50],
    ["met4", 3027.22, 1305.10], ["met4", 3081.62, 0.50], ["met4", 3081.62, 1305.10],
    ["met5", 0.50, 19.04], ["met5", 0.50, 73.44], ["met5", 0.50, 127.84],
    ["met5", 0.50, 182.24], ["met5", 0.50, 236.64], ["met5", 0.50, 291.04],
    ["met5", 0.50, 345.44], ["met5", 0.50, 399.84], ["met5", 0.50, 454.24],
    ["met5", 0.50, 508.64], ["met5", 0.50, 563.04], ["met5", 0.50, 617.44],
    ["met5", 0.50, 671.84], ["met5", 0.50, 726.24], ["met5", 0.50, 780.64],
    ["met5", 0.50, 835.04], ["met5", 0.50, 889.44], ["met5", 0.50, 943.84],
    ["met5", 0.50, 998.24], ["met5", 0.50, 1052.64], ["met5", 0.50, 1107.04],
    ["met5", 0.50, 1161.44], ["met5", 0.50, 1215.84], ["met5", 0.50, 1270.24],
    ["met5", 3127.96, 19.04], ["met5", 3127.96, 73.44], ["met5", 3127.96, 127.84],
    ["met5", 3127.96, 182.24], ["met5", 3127.96, 236.64], ["met5", 3127.96, 291.04],
    ["met5", 3127.96, 345.44], ["met5", 3127.96, 399.84], ["met5", 3127.96, 454.24],
    ["met5", 3127.96, 508.64], ["met5", 3127.96, 563.04], ["met5", 3127.96, 617.44],
    ["met5", 3127.96, 671.84], ["met5", 3127.96, 726.24], ["met5", 3127.96, 780.64],
    ["met5", 3127.96, 835.04], ["met5", 3127.96, 889.44], ["met5", 3127.96, 943.84],
    ["met5", 3127.96, 998.24], ["met5", 3127.96, 1052.64], ["met5", 3127.96, 1107.04],
    ["met5", 3127.96, 1161.44], ["met5", 3127.96, 1215.84], ["met5", 3127.96, 1270.24],
]

