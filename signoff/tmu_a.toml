# ============================================================================
# tmu_a.toml  Sign-off configuration of revision A, full outline
# ============================================================================

include        = "signoff/tmu_a.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/synth/suva_tmu.v"
odb   = "build/tmu_a/results/sky130hd/suva_tmu/base/6_final.odb"
gds   = "build/tmu_a/results/sky130hd/suva_tmu/base/6_final.gds"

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
    ["met4", 62.42, 0.50], ["met4", 62.42, 1381.26], ["met4", 116.82, 1381.26],
    ["met4", 171.22, 1381.26], ["met4", 225.62, 1381.26], ["met4", 280.02, 1381.26],
    ["met4", 334.42, 1381.26], ["met4", 388.82, 1381.26], ["met4", 443.22, 1381.26],
    ["met4", 497.62, 1381.26], ["met4", 552.02, 1381.26], ["met4", 606.42, 1381.26],
    ["met4", 660.82, 1381.26], ["met4", 715.22, 1381.26], ["met4", 769.62, 1381.26],
    ["met4", 824.02, 1381.26], ["met4", 878.42, 1381.26], ["met4", 932.82, 1381.26],
    ["met4", 987.22, 1381.26], ["met4", 1041.62, 1381.26], ["met4", 1096.02, 1381.26],
    ["met4", 1150.42, 1381.26], ["met4", 1204.82, 1381.26], ["met4", 1259.22, 1381.26],
    ["met4", 1313.62, 1381.26], ["met4", 1368.02, 1381.26], ["met4", 1422.42, 1381.26],
    ["met4", 1476.82, 1381.26], ["met4", 1531.22, 1381.26], ["met4", 1585.62, 1381.26],
    ["met4", 1640.02, 1381.26], ["met4", 1694.42, 1381.26], ["met4", 1748.82, 1381.26],
    ["met4", 1803.22, 1381.26], ["met4", 1857.62, 1381.26], ["met4", 1912.02, 1381.26],
    ["met4", 1966.42, 1381.26], ["met4", 2020.82, 1381.26], ["met4", 2075.22, 1381.26],
    ["met4", 2129.62, 1381.26], ["met4", 2184.02, 1381.26], ["met4", 2238.42, 1381.26],
    ["met4", 2292.82, 1381.26], ["met4", 2347.22, 1381.26], ["met4", 2401.62, 1381.26],
    ["met4", 2456.02, 1381.26], ["met4", 2510.42, 1381.26], ["met4", 2564.82, 1381.26],
    ["met4", 2619.22, 1381.26], ["met4", 2673.62, 1381.26], ["met4", 2728.02, 1381.26],
    ["met4", 2782.42, 0.50], ["met4", 2782.42, 1381.26], ["met4", 2836.82, 0.50],
    ["met4", 2836.82, 1381.26], ["met4", 2891.22, 0.50], ["met4", 2891.22, 1381.26],
    ["met4", 2945.62, 0.50], ["met4", 2945.62, 1381.26], ["met4", 3000.02, 0.50],
    ["met4", 3000.02, 1381.26], ["met4", 3054.42, 0.50], ["met4", 3054.42, 1381.26],
    ["met5", 0.50, 114.24], ["met5", 0.50, 168.64], ["met5", 0.50, 223.04],
    ["met5", 0.50, 277.44], ["met5", 0.50, 331.84], ["met5", 0.50, 386.24],
    ["met5", 0.50, 440.64], ["met5", 0.50, 495.04], ["met5", 0.50, 549.44],
    ["met5", 0.50, 603.84], ["met5", 0.50, 658.24], ["met5", 0.50, 712.64],
    ["met5", 0.50, 767.04], ["met5", 0.50, 821.44], ["met5", 0.50, 875.84],
    ["met5", 0.50, 930.24], ["met5", 0.50, 984.64], ["met5", 0.50, 1039.04],
    ["met5", 0.50, 1093.44], ["met5", 0.50, 1147.84], ["met5", 0.50, 1202.24],
    ["met5", 0.50, 1256.64], ["met5", 3127.04, 114.24], ["met5", 3127.04, 168.64],
    ["met5", 3127.04, 223.04], ["met5", 3127.04, 277.44], ["met5", 3127.04, 331.84],
    ["met5", 3127.04, 386.24], ["met5", 3127.04, 440.64], ["met5", 3127.04, 495.04],
    ["met5", 3127.04, 549.44], ["met5", 3127.04, 603.84], ["met5", 3127.04, 658.24],
    ["met5", 3127.04, 712.64], ["met5", 3127.04, 767.04], ["met5", 3127.04, 821.44],
    ["met5", 3127.04, 875.84], ["met5", 3127.04, 930.24], ["met5", 3127.04, 984.64],
    ["met5", 3127.04, 1039.04], ["met5", 3127.04, 1093.44], ["met5", 3127.04, 1147.84],
    ["met5", 3127.04, 1202.24], ["met5", 3127.04, 1256.64],
]
sources.VGND = [
    ["met4", 35.22, 0.50], ["met4", 35.22, 1381.26], ["met4", 89.62, 0.50],
    ["met4", 89.62, 1381.26], ["met4", 144.02, 1381.26], ["met4", 198.42, 1381.26],
    ["met4", 252.82, 1381.26], ["met4", 307.22, 1381.26], ["met4", 361.62, 1381.26],
    ["met4", 416.02, 1381.26], ["met4", 470.42, 1381.26], ["met4", 524.82, 1381.26],
    ["met4", 579.22, 1381.26], ["met4", 633.62, 0.50], ["met4", 633.62, 1381.26],
    ["met4", 688.02, 1381.26], ["met4", 742.42, 1381.26], ["met4", 796.82, 1381.26],
    ["met4", 851.22, 1381.26], ["met4", 905.62, 1381.26], ["met4", 960.02, 1381.26],
    ["met4", 1014.42, 1381.26], ["met4", 1068.82, 1381.26], ["met4", 1123.22, 1381.26],
    ["met4", 1177.62, 0.50], ["met4", 1177.62, 1381.26], ["met4", 1232.02, 1381.26],
    ["met4", 1286.42, 1381.26], ["met4", 1340.82, 1381.26], ["met4", 1395.22, 1381.26],
    ["met4", 1449.62, 1381.26], ["met4", 1504.02, 1381.26], ["met4", 1558.42, 1381.26],
    ["met4", 1612.82, 1381.26], ["met4", 1667.22, 1381.26], ["met4", 1721.62, 1381.26],
    ["met4", 1776.02, 1381.26], ["met4", 1830.42, 1381.26], ["met4", 1884.82, 1381.26],
    ["met4", 1939.22, 1381.26], ["met4", 1993.62, 1381.26], ["met4", 2048.02, 1381.26],
    ["met4", 2102.42, 1381.26], ["met4", 2156.82, 1381.26], ["met4", 2211.22, 1381.26],
    ["met4", 2265.62, 1381.26], ["met4", 2320.02, 1381.26], ["met4", 2374.42, 1381.26],
    ["met4", 2428.82, 1381.26], ["met4", 2483.22, 1381.26], ["met4", 2537.62, 1381.26],
    ["met4", 2592.02, 1381.26], ["met4", 2646.42, 1381.26], ["met4", 2700.82, 1381.26],
    ["met4", 2755.22, 1381.26], ["met4", 2809.62, 0.50], ["met4", 2809.62, 1381.26],
    ["met4", 2864.02, 0.50], ["met4", 2864.02, 1381.26], ["met4", 2918.42, 0.50],
    ["met4", 2918.42, 1381.26], ["met4", 2972.82, 0.50], ["met4", 2972.82, 1381.26],
    ["met4", 3027.22, 0.50], ["met4", 3027.22, 1381.26], ["met4", 3081.62, 0.50],
    ["met4", 3081.62, 1381.26], ["met5", 0.50, 87.04], ["met5", 0.50, 141.44],
    ["met5", 0.50, 195.84], ["met5", 0.50, 250.24], ["met5", 0.50, 304.64],
    ["met5", 0.50, 359.04], ["met5", 0.50, 413.44], ["met5", 0.50, 467.84],
    ["met5", 0.50, 522.24], ["met5", 0.50, 576.64], ["met5", 0.50, 631.04],
    ["met5", 0.50, 685.44], ["met5", 0.50, 739.84], ["met5", 0.50, 794.24],
    ["met5", 0.50, 848.64], ["met5", 0.50, 903.04], ["met5", 0.50, 957.44],
    ["met5", 0.50, 1011.84], ["met5", 0.50, 1066.24], ["met5", 0.50, 1120.64],
    ["met5", 0.50, 1175.04], ["met5", 0.50, 1229.44], ["met5", 0.50, 1283.84],
    ["met5", 3127.04, 87.04], ["met5", 3127.04, 141.44], ["met5", 3127.04, 195.84],
    ["met5", 3127.04, 250.24], ["met5", 3127.04, 304.64], ["met5", 3127.04, 359.04],
    ["met5", 3127.04, 413.44], ["met5", 3127.04, 467.84], ["met5", 3127.04, 522.24],
    ["met5", 3127.04, 576.64], ["met5", 3127.04, 631.04], ["met5", 3127.04, 685.44],
    ["met5", 3127.04, 739.84], ["met5", 3127.04, 794.24], ["met5", 3127.04, 848.64],
    ["met5", 3127.04, 903.04], ["met5", 3127.04, 957.44], ["met5", 3127.04, 1011.84],
    ["met5", 3127.04, 1066.24], ["met5", 3127.04, 1120.64], ["met5", 3127.04, 1175.04],
    ["met5", 3127.04, 1229.44], ["met5", 3127.04, 1283.84],
]
