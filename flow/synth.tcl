# ============================================================================
# synth.tcl  Yosys synthesis of suva_tmu for both revisions
# ============================================================================

yosys -import

set top      suva_tmu
set out_dir  $::env(SYNTH_DIR)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

read_liberty -lib -overwrite -setattr liberty_cell $cell_lib
foreach sram {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_liberty -lib -overwrite -setattr liberty_cell $sram_dir/${sram}_TT_1p8V_25C.lib
}

read_slang -D SYNTHESIS --keep-hierarchy --top $top {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top
chformal -remove
yosys delete {t:$print}

# ----------------------------------------------------------------------------
# Generic synthesis, one module at a time
# ----------------------------------------------------------------------------

# The AXI slave's response registers stay apart: the RTL loads s_axi_rresp
# and s_axi_bresp alike, and run 018's netlist held one flip-flop for bit 1
# of both, which sign-off's comparison with the RTL could not pair.
yosys proc
set response_flops [list tmu_axi_slave*/w:s_axi_rresp tmu_axi_slave*/w:s_axi_bresp %u %ci1 {t:$dff} %i]
select -assert-count 2 {*}$response_flops
setattr -set keep 1 {*}$response_flops

# The hierarchy is kept through mapping, so that equal registers of separate
# lanes are not merged into one flop that serves the whole die.
# -nordff: no register is merged into a read port of a constant table. Run
# 018's netlist had the register file's address register retimed into the
# read ports of the MAPPED and SETTINGS tables (memory_dff), which left two
# flip-flops without an RTL name, and sign-off's comparison with the RTL
# could not pair them.
synth -top $top -run :fine -nordff
synth -top $top -run fine: -noabc -nordff
opt -purge

# Flops are named after the registers they hold, so that equivalence and
# crossing reports name RTL registers.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
yosys rename -wire -move-to-cell {t:$_*DLATCH*}

# ----------------------------------------------------------------------------
# Mapping to sky130_fd_sc_hd
# ----------------------------------------------------------------------------

# Enable flops, scan flops and clock gates stay out of mapping: scan is
# inserted on the layout, and clock gates stand in the RTL.
set dont_use {}
foreach pattern {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
} {
    lappend dont_use -dont_use $pattern
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints [file join $out_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel

# The flow's area script maps for delay, and full adders are left to it,
# because the stock adder cells cost 1.2 ns at the slow corner.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
    -constr $constraints -D 12500
setundef -zero
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Cell count by module
# ----------------------------------------------------------------------------

tee -q -o [file join $out_dir cells_by_module.rpt] stat -liberty $cell_lib

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

flatten
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped
tee -q -o [file join $out_dir cells.rpt] stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $top.v]
