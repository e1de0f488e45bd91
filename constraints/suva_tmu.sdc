# ============================================================================
# suva_tmu.sdc  Clocks, port budgets and derates of Suva-TMU
# ============================================================================

source /opt/signoff/sdc.tcl

if {![info exists tmu_mode]} {
    set tmu_mode flow
}

# ============================================================================
# Clocks
# ============================================================================

# The flow times the functional periods with scan_en and scan_mode free, so
# that repair also covers the scan shift paths.
if {$tmu_mode eq "shift"} {
    set core_period 40.0
    set axi_period  40.0
} else {
    set core_period 12.5
    set axi_period  25.0
}

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name axi_clk  -period $axi_period  [get_ports aclk]

set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -setup 0.750 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk axi_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

if {$tmu_mode eq "func"} {
    # Functional mode: the chip's test controller holds both scan controls low.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$tmu_mode eq "shift"} {
    # Shift mode: scan flops take their scan input and the resets bypass their synchronizers.
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

set core_clock [at_mean_arrival core_clk]
set axi_clock  [at_mean_arrival axi_clk]

set links   [get_ports {link*_data[*] link*_valid link*_eoe}]
set results [get_ports {trg_valid trg_word[*] trg_record[*] trg_record_valid[*]}]
set axi_in  [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                        s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# Scan chain 15 holds the axi_clk flops, chains 0 to 14 the core_clk flops.
set scan_axi_in   [get_ports {scan_in[15]}]
set scan_axi_out  [get_ports {scan_out[15]}]
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

if {$tmu_mode eq "shift"} {
    # ------------------------------------------------------------------------
    # Shift: every port at a quarter of the tester period
    # ------------------------------------------------------------------------

    set budget [expr {0.25 * $core_period}]
    set core_inputs  [concat $links [get_ports {rst_n scan_en scan_mode}] $scan_core_in]
    set axi_inputs   [concat $axi_in [get_ports aresetn] $scan_axi_in]
    set_input_delay  {*}$core_clock -max $budget $core_inputs
    set_input_delay  {*}$core_clock -min 0.0     $core_inputs
    set_input_delay  {*}$axi_clock  -max $budget $axi_inputs
    set_input_delay  {*}$axi_clock  -min 0.0     $axi_inputs
    set_output_delay {*}$core_clock -max $budget [concat $results $scan_core_out]
    set_output_delay {*}$core_clock -min 0.0     [concat $results $scan_core_out]
    set_output_delay {*}$axi_clock  -max $budget [concat $axi_out $scan_axi_out]
    set_output_delay {*}$axi_clock  -min 0.0     [concat $axi_out $scan_axi_out]
} else {
    # ------------------------------------------------------------------------
    # West links, core_clk
    # ------------------------------------------------------------------------

    set_input_delay {*}$core_clock -max 5.0 $links
    set_input_delay {*}$core_clock -min 0.0 $links

    # ------------------------------------------------------------------------
    # East results, core_clk
    # ------------------------------------------------------------------------

    set_output_delay {*}$core_clock -max 4.4 $results
    set_output_delay {*}$core_clock -min 0.0 $results

    # ------------------------------------------------------------------------
    # North AXI4-Lite, axi_clk
    # ------------------------------------------------------------------------

    set_input_delay  {*}$axi_clock -max 11.0 $axi_in
    set_input_delay  {*}$axi_clock -min 0.0  $axi_in
    set_output_delay {*}$axi_clock -max 11.0 $axi_out
    set_output_delay {*}$axi_clock -min 0.0  $axi_out

    # ------------------------------------------------------------------------
    # South resets and scan, a quarter of each clock's period
    # ------------------------------------------------------------------------

    # aresetn also clears the slave's bvalid and rvalid flops asynchronously
    # through an AND with the synchronizer's output. Those clear pins keep
    # the recovery and removal checks from aresetn with this budget, and
    # from the synchronizer within axi_clk, so no exception is set on them.

    set core_budget [expr {0.25 * $core_period}]
    set axi_budget  [expr {0.25 * $axi_period}]
    set core_inputs [concat [get_ports {rst_n scan_en scan_mode}] $scan_core_in]
    set axi_inputs  [concat [get_ports aresetn] $scan_axi_in]
    set_input_delay  {*}$core_clock -max $core_budget $core_inputs
    set_input_delay  {*}$core_clock -min 0.0          $core_inputs
    set_input_delay  {*}$axi_clock  -max $axi_budget  $axi_inputs
    set_input_delay  {*}$axi_clock  -min 0.0          $axi_inputs
    set_output_delay {*}$core_clock -max $core_budget $scan_core_out
    set_output_delay {*}$core_clock -min 0.0          $scan_core_out
    set_output_delay {*}$axi_clock  -max $axi_budget  $scan_axi_out
    set_output_delay {*}$axi_clock  -min 0.0          $scan_axi_out
}

# ============================================================================
# Transition limit
# ============================================================================

# The SRAM views give their address and mask inputs a 0.04 ns limit, the top
# of their characterization tables rather than a device limit. This
# design-wide limit, the cells' own, holds those inputs instead.
set_max_transition 1.5 [current_design]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]
