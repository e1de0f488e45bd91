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
    ["met4", 62.42, 0.50], ["met4", 62.42, 1305.10], ["met4", 1748.82, 0.50],
    ["met4", 1748.82, 1305.10], ["met4", 1803.22, 0.50], ["met4", 1803.22, 1305.10],
    ["met4", 1857.62, 0.50], ["met4", 1857.62, 1305.10], ["met4", 1912.02, 0.50],
    ["met4", 1912.02, 1305.10], ["met4", 1966.42, 0.50], ["met4", 1966.42, 1305.10],
    ["met4", 2020.82, 0.50], ["met4", 2020.82, 1305.10], ["met4", 2075.22, 1305.10],
    ["met5", 0.50, 100.64], ["met5", 0.50, 155.04], ["met5", 0.50, 209.44],
    ["met5", 0.50, 263.84], ["met5", 0.50, 318.24], ["met5", 0.50, 372.64],
    ["met5", 0.50, 427.04], ["met5", 0.50, 481.44], ["met5", 0.50, 535.84],
    ["met5", 0.50, 590.24], ["met5", 0.50, 644.64], ["met5", 0.50, 699.04],
    ["met5", 0.50, 753.44], ["met5", 0.50, 807.84], ["met5", 0.50, 862.24],
    ["met5", 0.50, 916.64], ["met5", 0.50, 971.04], ["met5", 0.50, 1025.44],
    ["met5", 0.50, 1079.84], ["met5", 0.50, 1134.24], ["met5", 0.50, 1188.64],
    ["met5", 0.50, 1243.04], ["met5", 3128.42, 100.64], ["met5", 3128.42, 155.04],
    ["met5", 3128.42, 209.44], ["met5", 3128.42, 263.84], ["met5", 3128.42, 318.24],
    ["met5", 3128.42, 372.64], ["met5", 3128.42, 427.04], ["met5", 3128.42, 481.44],
    ["met5", 3128.42, 535.84], ["met5", 3128.42, 590.24], ["met5", 3128.42, 644.64],
    ["met5", 3128.42, 699.04], ["met5", 3128.42, 753.44], ["met5", 3128.42, 807.84],
    ["met5", 3128.42, 862.24], ["met5", 3128.42, 916.64], ["met5", 3128.42, 971.04],
    ["met5", 3128.42, 1025.44], ["met5", 3128.42, 1079.84], ["met5", 3128.42, 1134.24],
    ["met5", 3128.42, 1188.64], ["met5", 3128.42, 1243.04],
]
sources.VGND = [
    ["met4", 35.22, 0.50], ["met4", 35.22, 1305.10], ["met4", 89.62, 0.50],
    ["met4", 89.62, 1305.10], ["met4", 633.62, 0.50], ["met4", 633.62, 1305.10],
    ["met4", 1177.62, 0.50], ["met4", 1177.62, 1305.10], ["met4", 1721.62, 0.50],
    ["met4", 1721.62, 1305.10], ["met4", 1776.02, 0.50], ["met4", 1776.02, 1305.10],
    ["met4", 1830.42, 0.50], ["met4", 1830.42, 1305.10], ["met4", 1884.82, 0.50],
    ["met4", 1884.82, 1305.10], ["met4", 1939.22, 0.50], ["met4", 1939.22, 1305.10],
    ["met4", 1993.62, 0.50], ["met4", 1993.62, 1305.10], ["met4", 2048.02, 0.50],
    ["met4", 2048.02, 1305.10], ["met4", 2592.02, 0.50], ["met4", 2592.02, 1305.10],
    ["met5", 0.50, 73.44], ["met5", 0.50, 127.84], ["met5", 0.50, 182.24],
    ["met5", 0.50, 236.64], ["met5", 0.50, 291.04], ["met5", 0.50, 345.44],
    ["met5", 0.50, 399.84], ["met5", 0.50, 454.24], ["met5", 0.50, 508.64],
    ["met5", 0.50, 563.04], ["met5", 0.50, 617.44], ["met5", 0.50, 671.84],
    ["met5", 0.50, 726.24], ["met5", 0.50, 780.64], ["met5", 0.50, 835.04],
    ["met5", 0.50, 889.44], ["met5", 0.50, 943.84], ["met5", 0.50, 998.24],
    ["met5", 0.50, 1052.64], ["met5", 0.50, 1107.04], ["met5", 0.50, 1161.44],
    ["met5", 0.50, 1215.84], ["met5", 3128.42, 73.44], ["met5", 3128.42, 127.84],
    ["met5", 3128.42, 182.24], ["met5", 3128.42, 236.64], ["met5", 3128.42, 291.04],
    ["met5", 3128.42, 345.44], ["met5", 3128.42, 399.84], ["met5", 3128.42, 454.24],
    ["met5", 3128.42, 508.64], ["met5", 3128.42, 563.04], ["met5", 3128.42, 617.44],
    ["met5", 3128.42, 671.84], ["met5", 3128.42, 726.24], ["met5", 3128.42, 780.64],
    ["met5", 3128.42, 835.04], ["met5", 3128.42, 889.44], ["met5", 3128.42, 943.84],
    ["met5", 3128.42, 998.24], ["met5", 3128.42, 1052.64], ["met5", 3128.42, 1107.04],
    ["met5", 3128.42, 1161.44], ["met5", 3128.42, 1215.84],
]

