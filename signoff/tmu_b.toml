# ============================================================================
# tmu_b.toml  Sign-off configuration of revision B, north strip ceded
# ============================================================================

include        = "signoff/tmu_b.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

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

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "scan_mode bypasses both synchronizers, so the tester drives the synchronous resets from the pins and holds them inactive while it shifts"

# ============================================================================
# Power
# ============================================================================

# The chip grid feeds the block where its met5 straps meet the west and east
# edges and its met4 straps the south and north edges. make power-sources
# writes this list from the floorplan database.
[power]
sources.VPWR = [
    ["met4", 62.42, 0.50], ["met4", 62.42, 1332.30], ["met4", 2782.42, 0.50],
    ["met4", 2782.42, 1332.30], ["met4", 2836.82, 0.50], ["met4", 2836.82, 1332.30],
    ["met4", 2891.22, 0.50], ["met4", 2891.22, 1332.30], ["met4", 2945.62, 0.50],
    ["met4", 2945.62, 1332.30], ["met4", 3000.02, 0.50], ["met4", 3000.02, 1332.30],
    ["met4", 3054.42, 0.50], ["met4", 3054.42, 1332.30], ["met5", 0.50, 114.24],
    ["met5", 0.50, 168.64], ["met5", 0.50, 223.04], ["met5", 0.50, 277.44],
    ["met5", 0.50, 331.84], ["met5", 0.50, 386.24], ["met5", 0.50, 440.64],
    ["met5", 0.50, 495.04], ["met5", 0.50, 549.44], ["met5", 0.50, 603.84],
    ["met5", 0.50, 658.24], ["met5", 0.50, 712.64], ["met5", 0.50, 767.04],
    ["met5", 0.50, 821.44], ["met5", 0.50, 875.84], ["met5", 0.50, 930.24],
    ["met5", 0.50, 984.64], ["met5", 0.50, 1039.04], ["met5", 0.50, 1093.44],
    ["met5", 0.50, 1147.84], ["met5", 0.50, 1202.24], ["met5", 0.50, 1256.64],
    ["met5", 3127.04, 114.24], ["met5", 3127.04, 168.64], ["met5", 3127.04, 223.04],
    ["met5", 3127.04, 277.44], ["met5", 3127.04, 331.84], ["met5", 3127.04, 386.24],
    ["met5", 3127.04, 440.64], ["met5", 3127.04, 495.04], ["met5", 3127.04, 549.44],
    ["met5", 3127.04, 603.84], ["met5", 3127.04, 658.24], ["met5", 3127.04, 712.64],
    ["met5", 3127.04, 767.04], ["met5", 3127.04, 821.44], ["met5", 3127.04, 875.84],
    ["met5", 3127.04, 930.24], ["met5", 3127.04, 984.64], ["met5", 3127.04, 1039.04],
    ["met5", 3127.04, 1093.44], ["met5", 3127.04, 1147.84], ["met5", 3127.04, 1202.24],
    ["met5", 3127.04, 1256.64],
]
sources.VGND = [
    ["met4", 35.22, 0.50], ["met4", 35.22, 1332.30], ["met4", 89.62, 0.50],
    ["met4", 89.62, 1332.30], ["met4", 633.62, 0.50], ["met4", 633.62, 1332.30],
    ["met4", 1177.62, 0.50], ["met4", 1177.62, 1332.30], ["met4", 1721.62, 1332.30],
    ["met4", 2755.22, 1332.30], ["met4", 2809.62, 0.50], ["met4", 2809.62, 1332.30],
    ["met4", 2864.02, 0.50], ["met4", 2864.02, 1332.30], ["met4", 2918.42, 0.50],
    ["met4", 2918.42, 1332.30], ["met4", 2972.82, 0.50], ["met4", 2972.82, 1332.30],
    ["met4", 3027.22, 0.50], ["met4", 3027.22, 1332.30], ["met4", 3081.62, 0.50],
    ["met4", 3081.62, 1332.30], ["met5", 0.50, 87.04], ["met5", 0.50, 141.44],
    ["met5", 0.50, 195.84], ["met5", 0.50, 250.24], ["met5", 0.50, 304.64],
    ["met5", 0.50, 359.04], ["met5", 0.50, 413.44], ["met5", 0.50, 467.84],
    ["met5", 0.50, 522.24], ["met5", 0.50, 576.64], ["met5", 0.50, 631.04],
    ["met5", 0.50, 685.44], ["met5", 0.50, 739.84], ["met5", 0.50, 794.24],
    ["met5", 0.50, 848.64], ["met5", 0.50, 903.04], ["met5", 0.50, 957.44],
    ["met5", 0.50, 1011.84], ["met5", 0.50, 1066.24], ["met5", 0.50, 1120.64],
    ["met5", 0.50, 1175.04], ["met5", 0.50, 1229.44], ["met5", 3127.04, 87.04],
    ["met5", 3127.04, 141.44], ["met5", 3127.04, 195.84], ["met5", 3127.04, 250.24],
    ["met5", 3127.04, 304.64], ["met5", 3127.04, 359.04], ["met5", 3127.04, 413.44],
    ["met5", 3127.04, 467.84], ["met5", 3127.04, 522.24], ["met5", 3127.04, 576.64],
    ["met5", 3127.04, 631.04], ["met5", 3127.04, 685.44], ["met5", 3127.04, 739.84],
    ["met5", 3127.04, 794.24], ["met5", 3127.04, 848.64], ["met5", 3127.04, 903.04],
    ["met5", 3127.04, 957.44], ["met5", 3127.04, 1011.84], ["met5", 3127.04, 1066.24],
    ["met5", 3127.04, 1120.64], ["met5", 3127.04, 1175.04], ["met5", 3127.04, 1229.44],
]
